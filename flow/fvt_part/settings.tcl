# ============================================================================
# settings.tcl : partition floorplan, clock, repair and scan settings
# ============================================================================

# 53.3% holds the outline within its 17,700 um2 goal with the sweep look's
# cells, which put 53% at 17,781 um2
set utilization     0.533
set aspect_ratio    1.0
set core_margin     1.08
set sram_master     fakeram_256x128
set sram_orients    {MY R0 MY R0}
set sram_bank_key   {bank(\d+)_}
set pin_channel     15.0
set macro_halo      2.0
set pin_edge        right
set pin_half        lower
set pin_layer       M4
set signal_layers   M2-M6
set top_layer       M6
set place_density   0.60

# Clock tree and repair
set root_gates      {u_desc_lane_gate u_upd_lane_gate u_window_gate u_writeback_gate u_sweep_gate u_bank_gate u_event_gate}
# The bank gate's enable register, a free-running sink, stays with the logic
# that sets it rather than beside the gate at the SRAM row's far corner
set placed_enables  {u_bank_gate}
set clock_macros    fakeram_256x128
set clock_buffers   {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# At 30 ps or less the tree puts a further level below the window's entry
# gates and the free-running tree grows by a third; at 35 ps the port
# registers stay within 30 ps of one another
set clock_skew      35
set cluster_size    64
set setup_margin    10
set slew_margin     15
set mode_ports      {scan_en test_mode}
set hold_margin     20
set eco_hold_margin 15

# Scan chains by clock port: port bits
set scan_chains {
  core_clk {0 1 2 3 4 5 6 7}
}
