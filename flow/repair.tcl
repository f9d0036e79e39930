# ============================================================================
# repair.tcl : setup and hold repair behind the clock tree
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

# Both corners are loaded, so that setup is repaired at the slow one and
# hold at both; the SDC is read again on the built tree
open_stage 9_cts {slow fast}
set_routing_layers -signal $signal_layers
use_clock_tree
estimate_parasitics -placement

report_corner_timing 10_repair.before

repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# The SRAM inputs need about 50 ps of hold at every corner, which the hold
# buffers in their pin channels provide. The margin covers the fall of hold
# slack from global routes to extracted wires, about 8 ps in the partition,
# and a few more picoseconds that flat timing across the levels loses.
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement -verbose

report_corner_timing 10_repair

save_stage 10_repair
