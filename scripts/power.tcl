# ============================================================================
# power.tcl : standard-cell power of the routed hierarchy, one activity
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl

set out_dir $::env(OUT)
file mkdir $out_dir

# ----------------------------------------------------------------------------
# Design at the typical corner
# ----------------------------------------------------------------------------
# The partition is read as its netlist, so no partition view may be loaded
unset -nocomplain ::env(EXTRA_LIB)
read_libraries typical

foreach netlist $::env(NETLISTS) {
  read_verilog $netlist
}
link_design -hier $::env(TOP)

# ----------------------------------------------------------------------------
# Parasitics, one file for the top and one for every copy of each partition
# ----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
set levels {}
foreach {master spef} $::env(PART_SPEFS) {
  set copies [get_cells -filter "ref_name == $master"]
  if {[llength $copies] == 0} {
    error "no instance of $master in $::env(TOP)"
  }
  foreach copy $copies {
    read_spef -path [get_name $copy] $spef
    lappend levels [get_name $copy]
    puts "parasitics [get_name $copy] $master"
  }
}

read_sdc $::env(SDC)

# Drivers without parasitics, and the loads that each one has; a driver of
# a dangling net has no wire to extract
with_output_to_variable missing {report_parasitic_annotation -report_unannotated}
set channel [open $out_dir/parasitics.rpt w]
puts $channel [string trim $missing]
foreach line [split $missing \n] {
  if {![regexp {^\s+(\S+)$} $line -> name]} {
    continue
  }
  set loads 0
  foreach net [get_nets -quiet -of_objects [get_pins -quiet $name]] {
    incr loads [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]
  }
  puts $channel "driver $name loads $loads"
}
close $channel

# ----------------------------------------------------------------------------
# Activity
# ----------------------------------------------------------------------------
read_saif -scope $::env(SCOPE) $::env(ACTIVITY)
report_activity_annotation -report_unannotated > $out_dir/unannotated.rpt

# ----------------------------------------------------------------------------
# Cells by level and class
# ----------------------------------------------------------------------------
# A cell belongs to the clock network when a clock arrives at one of its
# outputs, as in the tool's own grouping. Physical cells have no Liberty view.
set clock_cells {}
foreach pin [get_pins -hierarchical -filter "direction == output"] {
  if {[get_property $pin clocks] ne ""} {
    dict set clock_cells [get_full_name [get_property $pin instance]] 1
  }
}

set channel [open $out_dir/cells.tsv w]
set standard {}
set physical 0
foreach cell [get_cells -hierarchical -filter "is_hierarchical == false"] {
  set name [get_full_name $cell]
  if {[get_property $cell liberty_cell] in {"" NULL}} {
    incr physical
    continue
  }
  set level $::env(TOP)
  foreach copy $levels {
    if {[string first $copy/ $name] == 0} {
      set level $copy
    }
  }
  if {[get_property $cell is_macro] || [get_property $cell is_memory]} {
    set class macro
  } elseif {[dict exists $clock_cells $name]} {
    set class clock
  } elseif {[get_property $cell is_sequential]} {
    set class register
  } else {
    set class combinational
  }
  puts $channel "$name\t$level\t$class\t[get_property $cell ref_name]"
  if {$class ne "macro"} {
    lappend standard $cell
  }
}
close $channel
puts "cells: [llength $standard] standard, $physical physical only"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------
# The macros' power is taken off the total, so the groups need more digits
# than the default three, which miss a 3 mW sum by more than 2%
report_power -format json -digits 6 > $out_dir/groups.json
report_power -instances $standard -format json -digits 4 > $out_dir/instances.json
report_power
