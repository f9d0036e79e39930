# ============================================================================
# final.tcl : fill, final database and extracted timing
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

open_stage 12_eco {slow fast}
set_routing_layers -signal $signal_layers

# ----------------------------------------------------------------------------
# Fill
# ----------------------------------------------------------------------------
# Plain fillers only: they carry no metal but the rails, so the routed wires
# stay clear of them
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
global_connect
check_placement -verbose

# ----------------------------------------------------------------------------
# Final database
# ----------------------------------------------------------------------------
# The DEF is written before extraction, which drops the router's patches
save_stage 13_fill
write_db $build_dir/final.odb
write_def $build_dir/final.def
write_verilog $build_dir/final.v

drt::check_drc -output_file $build_dir/reports/13_fill.drc.rpt

# ----------------------------------------------------------------------------
# Extracted timing
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final.spef
use_clock_tree
report_corner_timing 13_fill
