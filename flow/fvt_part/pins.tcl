# ============================================================================
# pins.tcl : partition ports on the spine edge
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fvt_part/settings.tcl

open_stage 2_macros
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# The east edge of the R0 master faces the spine in every copy, and its lower
# half lies nearest the die centre. All ports, the clock included, stand
# there on M4, which leaves the window logic between the ports and the banks.
set die    [$block getDieArea]
set core   [$block getCoreArea]
set bottom [microns [$core yMin]]
set middle [expr {[microns [$die yMax]] / 2.0}]

set_io_pin_constraint -pin_names [get_ports *] -region $pin_edge:$bottom-$middle
place_pins -hor_layers $pin_layer -ver_layers M5 -min_distance 2 -min_distance_in_tracks

save_stage 3_pins
