# ============================================================================
# fvt_part.func.sdc : partition constraints, functional mode
# ============================================================================

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name core_clk -period 941 [get_ports core_clk]

set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -hold  8  [get_clocks core_clk]

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Scan shift is off, so the clock gates follow their enables
set_case_analysis 0 [get_ports scan_en]
# Test bypasses are off
set_case_analysis 0 [get_ports test_mode]

# ----------------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------------
# Timing views for the top are written with ::timing_views set, because the
# abstract would otherwise count the input driver into every arc
if {![info exists ::timing_views]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 5 [all_outputs]

# ----------------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------------
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The table SRAMs have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram_256x128]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells */fakeram_256x128]

# ----------------------------------------------------------------------------
# Core clock interfaces, 400 ps outside in both directions
# ----------------------------------------------------------------------------
set core [at_mean_arrival core_clk]

# Descriptor lane and verdict return
set_input_delay  {*}$core -max 400 [get_ports {req_valid req_data[*]}]
set_input_delay  {*}$core -min 0   [get_ports {req_valid req_data[*]}]
set_output_delay {*}$core -max 400 [get_ports {req_ready rsp_valid rsp_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {req_ready rsp_valid rsp_data[*]}]

# Update lane and events
set_input_delay  {*}$core -max 400 [get_ports {upd_valid upd_data[*] exp_ready}]
set_input_delay  {*}$core -min 0   [get_ports {upd_valid upd_data[*] exp_ready}]
set_output_delay {*}$core -max 400 [get_ports {upd_ready exp_valid exp_data[*]}]
set_output_delay {*}$core -min 0   [get_ports {upd_ready exp_valid exp_data[*]}]

# Reset, time base, configuration and status
set_input_delay  {*}$core -max 400 [get_ports {rst_n tick_now[*] cfg_*}]
set_input_delay  {*}$core -min 0   [get_ports {rst_n tick_now[*] cfg_*}]
set_output_delay {*}$core -max 400 [get_ports {stat_*}]
set_output_delay {*}$core -min 0   [get_ports {stat_*}]

# Scan
set_input_delay  {*}$core -max 400 [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay  {*}$core -min 0   [get_ports {scan_en test_mode scan_in[*]}]
set_output_delay {*}$core -max 400 [get_ports {scan_out[*]}]
set_output_delay {*}$core -min 0   [get_ports {scan_out[*]}]
