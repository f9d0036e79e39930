# ============================================================================
# fvt_undriven_bad.sdc : clock of the undriven enable case
# ============================================================================

create_clock -name core_clk -period 941 [get_ports core_clk]
