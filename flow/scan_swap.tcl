# ============================================================================
# scan_swap.tcl : plain flops replaced by scan flops
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

open_stage 5_pdn
set db    [ord::get_db]
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create $block scan_en]
  [$block findBTerm scan_en] connect $scan_enable
}

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# DFFHQNx<n> becomes SDFHx<n> of the same Vt, under the same name, with the
# same D, CLK and QN nets. SDFH has only QN, so the chains invert. The reset
# synchronizers' first two stages are DFFASRHQN flops, which have no scan
# twin with an asynchronous reset, and stay as they are.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  set name   [$inst getName]
  set nets   [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status   [$inst getPlacementStatus]

  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_inst findITerm $pin] connect $net
    }
  }
  [$scan_inst findITerm SE] connect $scan_enable
  if {$status ne "NONE"} {
    $scan_inst setLocation {*}$location
    $scan_inst setPlacementStatus $status
  }
  incr swapped
}

# ----------------------------------------------------------------------------
# Clock gates
# ----------------------------------------------------------------------------
# Synthesis ties the test enable of the gates it infers low. Every gate takes
# scan_en instead, so that each flop behind a gate is clocked while the chains
# shift, whatever its functional enable holds. Tie cells left without a load
# are removed.
set opened 0
foreach inst [$block getInsts] {
  if {![regexp {^ICGx\d+_ASAP7_75t_} [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set tie [$test_enable getNet]
  if {$tie eq $scan_enable} {
    continue
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1} {
    set driver [[lindex [$tie getITerms] 0] getInst]
    if {[regexp {^TIE} [[$driver getMaster] getName]]} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $tie
    }
  }
}
puts "scan swap: $opened clock gates given scan_en as test enable"

set left 0
foreach inst [$block getInsts] {
  if {[regexp {^DFF} [[$inst getMaster] getName]] && ![regexp {^DFFASRHQN} [[$inst getMaster] getName]]} {
    puts "not swapped: [$inst getName] ([[$inst getMaster] getName])"
    incr left
  }
}
set tied 0
foreach inst [$block getInsts] {
  if {[regexp {^ICGx\d+_ASAP7_75t_} [[$inst getMaster] getName]] && [[$inst findITerm SE] getNet] ne $scan_enable} {
    incr tied
  }
}
if {$tied > 0} {
  error "scan swap: $tied clock gates without scan_en at their test enable"
}
puts "scan swap: $swapped flops swapped, $left plain flops left"

# Supplies of the new cells
global_connect

save_stage 6_scan_swap
