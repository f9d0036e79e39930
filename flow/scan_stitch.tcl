# ============================================================================
# scan_stitch.tcl : scan chains stitched by placed location
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

open_stage 7_place
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Clock domain of each scan flop
# ----------------------------------------------------------------------------
# The clock pin is traced back through clock gates, buffers and inverters to
# the clock port, so that no chain mixes domains.
proc clock_port {net} {
  global clock_port_of
  set start [$net getName]
  if {[info exists clock_port_of($start)]} {
    return $clock_port_of($start)
  }
  set port unknown
  while {$net ne "NULL"} {
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      set port [[lindex $bterms 0] getName]
      break
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      break
    }
  }
  set clock_port_of($start) $port
  return $port
}

set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set port [clock_port [[$inst findITerm CLK] getNet]]
    if {![dict exists $scan_chains $port]} {
      error "scan flop [$inst getName] is clocked from $port, which has no chains"
    }
    dict lappend flops $port $inst
  }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------
# The flops of a domain are ordered in a serpentine over horizontal bands
# about two flop spacings high, then cut into chains of equal length.
proc serpentine {insts} {
  set box [[ord::get_db_block] getCoreArea]
  set spacing [expr {sqrt(double([$box dx]) * [$box dy] / [llength $insts])}]
  set band [expr {max(2.0 * $spacing, [dbu 2.16])}]
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set row [expr {int(($y - [$box yMin]) / $band)}]
    set along [expr {$row % 2 ? -$x : $x}]
    lappend keyed [list $row $along $inst]
  }
  set ordered {}
  foreach item [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# A scan output gets a buffer of its own beside its pin, as every port has,
# since the chain's last flop also drives functional logic
proc buffer_output {name net} {
  set block  [ord::get_db_block]
  set label  [string map {[ _ ] {}} $name]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${label}_buffer]
  set driven [odb::dbNet_create $block ${label}_port]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $driven
  set bterm [$block findBTerm $name]
  $bterm connect $driven
  set box [[lindex [$bterm getBPins] 0] getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
}

# A scan output that the netlist ties low is freed, with its tie cell
proc free_output {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    return
  }
  $bterm disconnect
  set loads 0
  set ties {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      lappend ties [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0 && [llength [$net getBTerms]] == 0} {
    foreach tie $ties {
      odb::dbInst_destroy $tie
    }
    odb::dbNet_destroy $net
  }
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# A chain never ends on a synchronizer's first stage: such a flop moves one
# place up its chain.
set report [open $build_dir/reports/scan_chains.rpt w]
dict for {port bits} $scan_chains {
  set ordered [serpentine [dict get $flops $port]]
  set count   [llength $bits]
  set total   [llength $ordered]
  for {set c 0} {$c < $count} {incr c} {
    set bit   [lindex $bits $c]
    set first [expr {$c * $total / $count}]
    set last  [expr {($c + 1) * $total / $count - 1}]
    set chain [lrange $ordered $first $last]
    set end   [expr {[llength $chain] - 1}]
    while {$end > 0 && [string match *stage1* [[lindex $chain $end] getName]]} {
      set chain [lreplace $chain [expr {$end - 1}] $end \
                   [lindex $chain $end] [lindex $chain [expr {$end - 1}]]]
      incr end -1
    }

    set previous [port_net scan_in\[$bit\]]
    set length 0
    set last_location {}
    foreach inst $chain {
      set location [$inst getLocation]
      if {$last_location ne {}} {
        set length [expr {$length + abs([lindex $location 0] - [lindex $last_location 0]) +
                                    abs([lindex $location 1] - [lindex $last_location 1])}]
      }
      set last_location $location
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create [ord::get_db_block] [$inst getName]_scan]
        $output connect $previous
      }
    }
    free_output scan_out\[$bit\]
    buffer_output scan_out\[$bit\] $previous

    puts $report [format "chain %2d  %-10s %5d flops %7.0f um  %s -> %s" $bit $port [llength $chain] \
      [microns $length] [[lindex $chain 0] getName] [[lindex $chain end] getName]]
  }
}
close $report
global_connect

# With the chains in, every endpoint must be constrained and every register
# clocked; the scan inputs were the only open endpoints before
with_output_to_variable problems {
  check_setup -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
if {$problems ne ""} {
  error "constraints are incomplete:\n$problems"
}

# The chains load every flop output with one more pin and wire, so slews,
# loads and setup are repaired once more and the new cells legalized
estimate_parasitics -placement
repair_design
repair_timing -setup -skip_pin_swap
detailed_placement
check_placement -verbose

report_placed_timing 8_scan_stitch

save_stage 8_scan_stitch

# Netlist of the placed, stitched design for the equivalence check
write_verilog $build_dir/8_scan_stitch.v
