# ============================================================================
# abstract.tcl : partition LEF and timing model of one corner
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fvt_part/settings.tcl

set corner $::env(CORNER)
set stage  $::env(VIEW_STAGE)
read_libraries $corner
read_db $build_dir/$stage.odb

# The model is written from the constraints without set_driving_cell, which
# would count the clock port's driver into every arc
set source [open $::env(SDC)]
set sdc [open $build_dir/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {![regexp {^\s*set_driving_cell} $line]} {
    puts $sdc $line
  }
}
close $source
close $sdc
read_sdc $build_dir/abstract_$corner.sdc
set_wire_values

# A routed partition is timed on its extracted wires and built tree, a
# placed one on estimates with ideal clocks
if {[[[[ord::get_db_block] findBTerm core_clk] getNet] getWire] ne "NULL"} {
  extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
  set ::clock_tree_built 1
  read_sdc $build_dir/abstract_$corner.sdc
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}

# One corner is loaded, so the model holds that corner's delays alone
write_timing_model -library_name fvt_part_$corner -cell_name fvt_part $build_dir/fvt_part_$corner.lib

# Every layer in use is closed over the die but for the pins, so the top
# routes over the partition on M7 only
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/fvt_part.lef
}
