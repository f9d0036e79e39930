# ============================================================================
# view_spef.tcl : parasitics of the final layout by the sign-off rules
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl

read_layouts
read_def $build_dir/final.def

# The extraction rules hold no via resistance, and the technology LEF none
# either. Each cut takes the platform's figure, given there in kilohms; V9
# has none, and only the supply grid reaches it.
set rc [open $platform_dir/setRC.tcl]
foreach line [split [read $rc] \n] {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> layer kilohms]} {
    [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kilohms * 1000.0}]
  }
}
close $rc

define_process_corner -ext_model_index 0 rules
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(OUT)
