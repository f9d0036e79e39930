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

set written $::env(OUT).part
write_sdc -digits 4 $written

# The driving cell is written with the slow library's name, which a session
# at another corner does not hold; without it the cell is found in whichever
# library is loaded
set source [open $written]
set sdc [open $::env(OUT) w]
foreach line [split [string trimright [read $source] \n] \n] {
  regsub {^(set_driving_cell) -library \S+} $line {\1} line
  puts $sdc $line
}
close $source
close $sdc
file delete $written
