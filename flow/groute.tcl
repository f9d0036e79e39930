# ============================================================================
# groute.tcl : global route and repair on its wires
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

open_stage 10_repair {slow fast}
set_routing_layers -signal $signal_layers
use_clock_tree

# Overflow stops the stage, since detailed routing would not close
global_route -congestion_report_file $build_dir/reports/11_groute.congestion.rpt -verbose
estimate_parasitics -global_routing
report_corner_timing 11_groute.before

# Repair on the routed wires; the routes of the cells that change are
# updated at the end
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# The mode ports are constants here, so the timer gives their nets no slew,
# and a small buffer may drive the scan enable's whole tree. Sign-off holds
# every net to the slew limit, so slews and loads are repaired once more
# with those ports free, and with some margin for the extracted wires.
unset_case_analysis [get_ports $mode_ports]
repair_design -slew_margin $slew_margin -cap_margin $slew_margin
use_clock_tree

repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build_dir/reports/11_groute.congestion.rpt

estimate_parasitics -global_routing
report_corner_timing 11_groute

save_stage 11_groute
