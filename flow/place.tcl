# ============================================================================
# place.tcl : global placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

open_stage 6_scan_swap
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density
detailed_placement
check_placement -verbose

report_placed_timing 7_place

# Congestion estimate from a trial global route
check_routability -allow_congestion -report_file $build_dir/reports/7_place.congestion.rpt

save_stage 7_place
