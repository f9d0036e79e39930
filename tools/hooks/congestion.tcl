# ============================================================================
# congestion.tcl : congestion estimate after placement, by the router's check
# ============================================================================

check_routability -allow_congestion -report_file $build_dir/reports/7_place.congestion.rpt
