# ============================================================================
# view_sdc.tcl : constraints of one mode, written out whole
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl

# All three corners are loaded, so that each port budget counts from the
# register that lies nearest the mean clock arrival at every corner
read_libraries {slow typical fast}
read_db $build_dir/final.odb
set_wire_values
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The kit's clock gate view passes no rising edge in OpenSTA 3.1 once SE
# holds the gate open, so a session with the views alone would clock no
# register behind a gate in shift mode. Those SE pins are written at 0,
# where the clock takes the gate's full arc with the open gate's delay.
# OpenSTA warns once a gate (1521) that the pin differs from scan_en.
set held_open {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ ICG*"] -filter "lib_pin_name == SE"] {
  if {[sta::pin_sim_logic_value $pin] eq "1"} {
    lappend held_open $pin
  }
}
if {[llength $held_open]} {
  set_case_analysis 0 $held_open
}

set written $::env(OUT).part
write_sdc -digits 4 $written

# The driving cell is written with the slow library's name, which a session
# at another corner does not hold; without it the cell is found in whichever
# library is loaded. The gates' SE pins get a note for the reader.
set source [open $written]
set sdc [open $::env(OUT) w]
set noted 0
foreach line [split [string trimright [read $source] \n] \n] {
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  if {!$noted && [regexp {^set_case_analysis 0 \[get_pins \{\S+/SE\}\]$} $line] && [llength $held_open]} {
    puts $sdc "# Clock gates that scan_en holds open: SE at 0, so that OpenSTA passes"
    puts $sdc "# the clock through the kit's gate view with the open gate's delay"
    set noted 1
  }
  puts $sdc $line
}
close $source
close $sdc
file delete $written
