# Shift constraints of scan_block; the scan ports are given no delay
create_clock -name clk -period 10000 [get_ports clk]
set_propagated_clock [get_clocks clk]

set_case_analysis 1 [get_ports scan_en]

set_input_delay  -clock clk -max 3000 [get_ports {d[*]}]
set_input_delay  -clock clk -min 0    [get_ports {d[*]}]
set_output_delay -clock clk -max 3000 [get_ports q]
set_output_delay -clock clk -min 0    [get_ports q]
