# ============================================================================
# fvt_top.shift.sdc : top level constraints, scan shift mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
create_clock -name core_clk   -period 10000 [get_ports core_clk]
create_clock -name fabric_clk -period 10000 [get_ports fabric_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 60 [get_clocks fabric_clk]
set_clock_uncertainty -hold  8  [get_clocks {core_clk fabric_clk}]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is on, so every clock gate is open
set_case_analysis 1 [get_ports scan_en]
# The reset pins bypass their synchronizers and the tester holds them
set_case_analysis 1 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The queue memories have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeregfile_64x64]

# ----------------------------------------------------------------------------
# Core clock interfaces, 3 ns of the 10 ns shift period outside
# ----------------------------------------------------------------------------
set core [at_mean_arrival core_clk]

# Descriptors in, west edge
set_input_delay  {*}$core -max 3000 [get_ports {desc_valid desc_data[*]}]
set_input_delay  {*}$core -min 0    [get_ports {desc_valid desc_data[*]}]
set_output_delay {*}$core -max 3000 [get_ports desc_ready]
set_output_delay {*}$core -min 0    [get_ports desc_ready]

# Verdicts out, east edge
set_input_delay  {*}$core -max 3000 [get_ports vrd_ready]
set_input_delay  {*}$core -min 0    [get_ports vrd_ready]
set_output_delay {*}$core -max 3000 [get_ports {vrd_valid vrd_data[*]}]
set_output_delay {*}$core -min 0    [get_ports {vrd_valid vrd_data[*]}]

# Updates in, north edge
set_input_delay  {*}$core -max 3000 [get_ports {upd_valid upd_data[*]}]
set_input_delay  {*}$core -min 0    [get_ports {upd_valid upd_data[*]}]
set_output_delay {*}$core -max 3000 [get_ports upd_ready]
set_output_delay {*}$core -min 0    [get_ports upd_ready]

# Expiry events out, north edge
set_input_delay  {*}$core -max 3000 [get_ports exp_ready]
set_input_delay  {*}$core -min 0    [get_ports exp_ready]
set_output_delay {*}$core -max 3000 [get_ports {exp_valid exp_data[*]}]
set_output_delay {*}$core -min 0    [get_ports {exp_valid exp_data[*]}]

# Reset, test controls and scan chains 0 to 2 and 4 to 35
set core_chains {0 1 2}
for {set chain 4} {$chain < 36} {incr chain} {
  lappend core_chains $chain
}
set core_scan_in  [get_ports [lmap chain $core_chains {format {scan_in[%d]} $chain}]]
set core_scan_out [get_ports [lmap chain $core_chains {format {scan_out[%d]} $chain}]]

set_input_delay  {*}$core -max 3000 [get_ports {core_rst_n scan_en test_mode}]
set_input_delay  {*}$core -min 0    [get_ports {core_rst_n scan_en test_mode}]
set_input_delay  {*}$core -max 3000 $core_scan_in
set_input_delay  {*}$core -min 0    $core_scan_in
set_output_delay {*}$core -max 3000 $core_scan_out
set_output_delay {*}$core -min 0    $core_scan_out

# ----------------------------------------------------------------------------
# Fabric clock interfaces, 3 ns of the 10 ns shift period outside
# ----------------------------------------------------------------------------
set fabric [at_mean_arrival fabric_clk]

# AHB-Lite slave, south edge
set_input_delay  {*}$fabric -max 3000 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite}]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite}]
set_input_delay  {*}$fabric -max 3000 [get_ports {ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fabric -min 0    [get_ports {ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric -max 3000 [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -min 0    [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]

# Reset and scan chain 3
set_input_delay  {*}$fabric -max 3000 [get_ports {fabric_rst_n scan_in[3]}]
set_input_delay  {*}$fabric -min 0    [get_ports {fabric_rst_n scan_in[3]}]
set_output_delay {*}$fabric -max 3000 [get_ports {scan_out[3]}]
set_output_delay {*}$fabric -min 0    [get_ports {scan_out[3]}]

# ----------------------------------------------------------------------------
# Reset synchronizers
# ----------------------------------------------------------------------------
# test_mode bypasses both reset synchronizers, so the release of their own
# flops reaches no register while the chains shift; removal is not checked
# on their asynchronous pins.
set_false_path -hold -from [get_ports core_rst_n] -to [all_registers -async_pins]
# The same holds for the fabric reset synchronizer
set_false_path -hold -from [get_ports fabric_rst_n] -to [all_registers -async_pins]

# ----------------------------------------------------------------------------
# AHB handshake between the fabric and core clocks
# ----------------------------------------------------------------------------
# The request, address, write flag and write data cross to the core through
# the four-phase handshake, whose two-flop synchronizer makes them
# asynchronous. The functional core period bounds them, as in that mode.
set_max_delay -ignore_clock_latency -from [get_clocks fabric_clk] -to [get_clocks core_clk] 941
# Hold has no meaning between the asynchronous clocks of the handshake
set_false_path -hold -from [get_clocks fabric_clk] -to [get_clocks core_clk]

# The acknowledge, read data and error flag return through the fabric side's
# synchronizer. The functional fabric period bounds them, as in that mode.
set_max_delay -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks fabric_clk] 2000
# Hold has no meaning between the asynchronous clocks of the handshake
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks fabric_clk]
