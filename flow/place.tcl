# ============================================================================
# place.tcl : global placement and placed timing
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

open_stage 6_scan_swap
set_routing_layers -signal $signal_layers

global_placement -timing_driven -density $place_density

# Every port that switches meets a buffer, as sign-off asks
buffer_ports
detailed_placement
check_placement -verbose

report_placed_timing 7_place

# Congestion estimate from a trial global route, by the tool set's own hook
source [file join $::env(HOOK_DIR) congestion.tcl]

save_stage 7_place
