# ============================================================================
# synth.tcl : gatesyn synthesis of one level
# ============================================================================

set level   $env(LEVEL)
set out     $env(OUT)
set threads $env(THREADS)
file mkdir $out

set_thread_count $threads

# ----------------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------------
# Slow corner (SS, 0.63 V, 100 C). LVT comes first and alone carries the
# flops and clock gates, and SLVT adds faster logic cells only. Macros come
# last, since the first library sets the units. Kit macros are given by name
# and others by path.
set lib_dir $env(FLOW_HOME)/platforms/asap7/lib/NLDM
set libs [list \
  $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
  $lib_dir/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_INVBUF_SLVT_SS_nldm_220122.lib.gz \
  $lib_dir/asap7sc7p5t_SIMPLE_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_AO_SLVT_SS_nldm_211120.lib.gz \
  $lib_dir/asap7sc7p5t_OA_SLVT_SS_nldm_211120.lib.gz]
foreach macro $env(MACRO_LIBS) {
  if {[file exists $macro]} {
    lappend libs $macro
  } else {
    lappend libs $lib_dir/$macro.lib
  }
}
read_liberty {*}$libs

set listing [open $out/libraries.txt w]
puts $listing [join $libs \n]
close $listing

# The platform's bar on the small x1p and xp drives stays, since they crowd
# the routing. DFFHQx4 has no scan twin, so flops map to DFFHQN for the scan
# step to swap into SDFH, and no scan flop comes from synthesis.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_ASAP7_75t_* SDF*_ASAP7_75t_*}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
set read_options {}
foreach box $env(BLACKBOXES) {
  lappend read_options -blackbox $box
}
# The reset synchronizers keep their borders, so that the test-mode bypass
# stays one mux ahead of the logic and the raw reset reaches no other register
if {$level eq "fvt_top"} {
  set_keep_hierarchy -ports fvt_reset_sync
}
read_rtl -top $level {*}$read_options {*}$env(RTL)

# Registers pair by name and polarity with the RTL, so that the equivalence
# checks and the sign-off's RTL check can follow them
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Leaf clock gates on every load enable, single bits too, in the cell that
# the RTL's own gates use. One gate serves each enable, up to 256 bits, with
# a tree of its own behind it: gates split to their cell's drive put six
# times as many sinks on the trees that never stop, which cost most of the
# idle power. Without a limit the queue slots' enables came too late for a gate.
set_clock_gating -cells ICGx1_ASAP7_75t_L -min_bits 1 -max_bits 256 -free_trees

read_sdc -read_dir /opt/signoff $env(SDC)

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
synthesize -stages $out/stages

report_results                 > $out/results.txt
report_estimate -path_count 4  > $out/estimate.txt
report_cell_usage -flat        > $out/cells.txt
report_check_types             > $out/electrical.txt
report_self_check              > $out/self_check.txt

# ----------------------------------------------------------------------------
# Netlist, reference and hints for the equivalence check
# ----------------------------------------------------------------------------
write_netlist $out/synth.v
write_register_record $out/registers.tsv
write_hints $out/hints
write_reference -findings $out/ref.findings $out/ref.v
