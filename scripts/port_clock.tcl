# ============================================================================
# port_clock.tcl : clock arrival at the routed partition's port registers
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/timing_procedures.tcl

set corner $::env(CORNER)

foreach name {NETLIST SPEF SDC} {
  if {![file exists $::env($name)]} {
    error "missing file $::env($name)"
  }
}

set report [open $::env(REPORT).part w]
puts $report "session design $design corner $corner"

# ----------------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------------
read_libraries $corner
read_layouts
read_verilog $::env(NETLIST)
link_design $design
read_spef $::env(SPEF)
puts $report [annotation_lines]

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# ----------------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------------
# Each register's arrival is counted from the clock port's, so that the
# driver that the constraints put on the port drops out, as in the
# partition's timing views
set clock_port [get_ports core_clk]
lassign [rise_arrival core_clk $clock_port] early late
set reference [expr {($early + $late) / 2.0}]
puts $report [format "clock_port early %.2f late %.2f slew %.2f" $early $late [get_property $clock_port slew_max]]

set inputs [partition_ports "" input]
set outputs [partition_ports "" output]
foreach {group pins} [list \
    partition_inputs  [get_fanout -from $inputs -endpoints_only] \
    partition_outputs [get_fanin -to $outputs -startpoints_only] \
    all_registers     [all_registers -clock_pins]] {
  lassign [register_clocks $pins "" inside] clocks gates
  puts $report "port_clock $group [arrival_spread core_clk $clocks $reference] gates $gates"
}

puts $report "complete"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
