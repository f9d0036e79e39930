# ============================================================================
# settings.tcl : top floorplan, clock, repair and scan settings
# ============================================================================

set partition_master  fvt_part
set regfile_master    fakeregfile_64x64
set spine_width       70.0
set channel_width     10.0
set channel_limit     12.0
set aspect_target     1.2
set regfile_channel   15.0
set macro_halo        1.08
set keepout_size      40.0
set keepout_south     33.0
set keepout_layers    {M1 M2 M3 M4 M5 M6 M7}
set signal_layers     M2-M7
set m7_straps         {2.0 0.544 0.64 10.8}
set top_layer         M7
set place_density     0.60

# Clock tree and repair
set root_gates        {u_descriptor_gate u_order_gate u_return_gate u_update_gate u_event_gate u_counter_gate}
set placed_enables    {}
set clock_macros      {fakeregfile_64x64 fvt_part}
set clock_buffers     {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
# A 40 ps limit saved a fifth of the free-running tree's power, but put the
# partition interfaces 50 to 63 ps apart, over the 50 ps port budgets
set clock_skew        30
set cluster_size      64
set setup_margin      10
set slew_margin       15
set mode_ports        {scan_en test_mode}
# Routing took 10 ps of hold from the repair's figure, and flat timing, with
# the partitions' registers in the mean clock arrival, 8 ps more at the
# descriptor inputs
set hold_margin       25
# Once routed, the tree's plain buffer chains are faster against its gated
# branches than the estimates gave, and scan hops into gated registers lose
# up to 30 ps of hold. The repair on the extracted routes pads them.
set eco_hold_margin   15

# Partition copies: orientation and corner
set partitions {
  u_part_nw {R0   west north}
  u_part_ne {MY   east north}
  u_part_sw {MX   west south}
  u_part_se {R180 east south}
}

# Port sides: pattern, edge, stretch of that edge
set pin_sides {
  desc_*        left   channel
  vrd_*         right  channel
  upd_*         top    spine_west
  exp_*         top    spine_east
  ahb_*         bottom spine
  scan_*        bottom spine
  test_mode     bottom spine
  core_clk      bottom spine
  fabric_clk    bottom spine
  core_rst_n    bottom spine
  fabric_rst_n  bottom spine
}

# Scan chains by clock port: port bits
set scan_chains {
  core_clk   {0 1 2}
  fabric_clk {3}
}

# Partition clock pins on their own branch (flow/block_clock.tcl): a tap
# midway between the two rows of partitions, a relay at each row, and a
# chain of BUFx8 in front of the builder's tree with the stage count whose
# lead of the top's port registers over the pins, at placement, lies nearest
# block_lead. BUFx8 stages keep the lead's ratio between the slow and fast
# corners close to the partitions' own, so that the top-to-partition port
# skew stays under 50 ps at both. Runs of balancing buffers on the
# free-running clock become BUFx2 stages (flow/lean_clock.tcl).
# Lead nearest the partitions' port register insertion at SS (326 to 330 ps in
# their views), since their registers came later than the top's at 314 ps
set block_lead      330
set trunk_buffer    BUFx12_ASAP7_75t_L
set chain_buffer    BUFx8_ASAP7_75t_L
set tap_buffer      BUFx16f_ASAP7_75t_L
set block_relay     BUFx12_ASAP7_75t_L
set block_row       20
# Room between the tap and the keep-out's edge
set tap_clearance   3.0
set lean_buffer     BUFx2_ASAP7_75t_L
set lean_step       20

# Clock buffers stay off the row along the monitor keep-out's edge, whose
# rail the keep-out cuts (flow/cts.tcl)
set clock_clear_rows 1

# The flat design's port delays count from a mean clock arrival that the
# partitions' registers move later than the top's own; the ECO repairs the
# core outputs' hold against a reference later by this much (flow/eco.tcl)
set eco_port_hold_margin 30
set eco_port_hold_ports  {desc_ready vrd_valid vrd_data[*] upd_ready exp_valid exp_data[*]}
