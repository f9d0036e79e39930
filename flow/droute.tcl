# ============================================================================
# droute.tcl : detailed route and antenna check
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

open_stage 11_groute {slow fast}
set_routing_layers -signal $signal_layers
use_clock_tree

detailed_route -output_drc $build_dir/reports/12_droute.drc.rpt -verbose 1

# ASAP7's technology LEF has no antenna rules and the kit no diode, so the
# check is kept for a record and must find nothing
set antennas [check_antennas -report_file $build_dir/reports/12_droute.antenna.rpt]
puts "summary 12_droute antenna violations: $antennas"
if {$antennas > 0} {
  error "$antennas antenna violations"
}

save_stage 12_droute
