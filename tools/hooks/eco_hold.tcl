# ============================================================================
# eco_hold.tcl : hold repair on extracted routes, missed ends only
# ============================================================================

# Without -hold_missed_only the repair also pads ends that already meet the
# margin: 594 buffers at the top against 34 with it, for 33 ends below
repair_timing -hold -hold_margin $eco_hold_margin -hold_missed_only
