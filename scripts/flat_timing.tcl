# ============================================================================
# flat_timing.tcl : top and partition copies timed flat
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source [file dirname [info script]]/timing_procedures.tcl

set mode       $::env(MODE)
set corner     $::env(CORNER)
set check      $::env(CHECK)
set partitions $::env(PARTITIONS)
set side       [dict get {setup max hold min} $check]

foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SDC PART_SDC} {
  if {![file exists $::env($name)]} {
    error "missing file $::env($name)"
  }
}

set report [open $::env(REPORT).part w]
puts $report "session mode $mode corner $corner check $check"
foreach name {TOP_NETLIST PART_NETLIST TOP_SPEF PART_SPEF SDC} {
  puts $report "input [string tolower $name] $::env($name)"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------
# One corner a session, since several in one session mix their latencies.
# The partition is linked from its netlist, so its views are not read.
read_libraries $corner
read_layouts
read_verilog $::env(PART_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design -hier $design

# Linking with the hierarchy gives each copy a module name of its own
set copies {}
foreach cell [get_cells -filter "is_hierarchical == 1" *] {
  if {[regexp "^$::env(PART_DESIGN)(_.*)?\$" [get_property $cell ref_name]]} {
    lappend copies [get_full_name $cell]
  }
}
set copies [lsort $copies]
if {$copies ne [lsort $partitions]} {
  error "the top holds the partition copies {$copies}, not {$partitions}"
}

# ----------------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------------
read_spef $::env(TOP_SPEF)
foreach instance $partitions {
  read_spef -path $instance $::env(PART_SPEF)
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# The derates that the mode's constraints give every cell and net
set derate {cell {early none late none} net {early none late none}}
set channel [open $::env(SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_timing_derate\s+-(early|late)\s+([0-9.]+)\s+-(cell|net)_delay\s*$} $line -> when value kind]} {
    dict set derate $kind $when $value
  }
}
close $channel
puts $report [format "derate cell %s %s net %s %s" \
  [dict get $derate cell early] [dict get $derate cell late] \
  [dict get $derate net early] [dict get $derate net late]]

# The top's constraints are read behind the built tree, so that port delays
# count from the registers' mean arrival
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# The top's constraints derate only its own macros. The partition's derates
# of its macros, which have a typical view only, are taken from its own
# constraints.
set channel [open $::env(PART_SDC)]
foreach line [split [read $channel] \n] {
  if {[regexp {^\s*set_timing_derate\s.*get_lib_cells} $line]} {
    eval $line
  }
}
close $channel

# ----------------------------------------------------------------------------
# Annotation
# ----------------------------------------------------------------------------
puts $report [annotation_lines]

# ----------------------------------------------------------------------------
# Constraint gaps
# ----------------------------------------------------------------------------
with_output_to_variable text {check_setup -verbose}
set gaps 0
foreach line [split $text \n] {
  if {[regexp {^Warning: (.*)} $line -> message]} {
    incr gaps
    puts $report "setup_gap $message"
  }
}
puts $report "setup_gaps $gaps"

# ----------------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------------
proc path_line {class where path} {
  format "slack %s %s %.2f %s %s" $class $where [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
}

# The copy that holds a pin, or top
proc region {name} {
  global partitions
  foreach instance $partitions {
    if {[string match $instance/* $name]} {
      return $instance
    }
  }
  return top
}

# The worst path of the search whose every point lies in one region. A
# path can leave a partition and come back through the top's logic (a
# ready into the dispatch), so the points are read.
proc worst_within {side where from to} {
  for {set count 50} {$count <= 3200} {set count [expr {$count * 4}]} {
    set paths [find_timing_paths -path_delay $side -from $from -to $to \
      -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
    foreach path $paths {
      set within 1
      foreach point [get_property $path points] {
        if {[region [get_full_name [get_property $point pin]]] ne $where} {
          set within 0
          break
        }
      }
      if {$within} {
        return $path
      }
    }
    if {[llength $paths] < $count} {
      break
    }
  }
  return {}
}

set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack] 0]
if {$worst eq ""} {
  error "no timed path"
}
puts $report [path_line all chip $worst]

# Top logic and ports alone
set top_cells [get_cells -filter "is_hierarchical == 0" *]
set top_from [concat $top_cells [all_inputs]]
set top_to [concat $top_cells [all_outputs]]
set path [worst_within $side top $top_from $top_to]
if {$path eq ""} {
  error "no path found within the top"
}
puts $report [path_line within top $path]

# Each copy: into it, out of it, and inside it
foreach instance $partitions {
  set inputs {}
  foreach pin [get_pins -filter "direction == input" $instance/*] {
    if {[get_full_name $pin] ne "$instance/core_clk"} {
      lappend inputs $pin
    }
  }
  set outputs [get_pins -filter "direction == output" $instance/*]
  foreach {class pins} [list into $inputs out_of $outputs] {
    set path [lindex [find_timing_paths -path_delay $side -through $pins -group_path_count 1 -sort_by_slack] 0]
    if {$path ne ""} {
      puts $report [path_line $class $instance $path]
    }
  }
  set cells [get_cells $instance/*]
  set path [worst_within $side $instance $cells $cells]
  if {$path eq ""} {
    error "no path found within $instance"
  }
  puts $report [path_line within $instance $path]
}

# ----------------------------------------------------------------------------
# Clock at the partition ports
# ----------------------------------------------------------------------------
# Functional mode only, where the port budgets apply. Partition side: the
# registers behind its inputs and ahead of its outputs. Top side: the
# registers that launch into its inputs and capture from its outputs.
if {$mode eq "func"} {
  foreach instance $partitions {
    set clock_pin [get_pins $instance/core_clk]
    lassign [rise_arrival core_clk $clock_pin] early late
    puts $report [format "clock_pin %s early %.2f late %.2f slew %.2f" \
      $instance $early $late [get_property $clock_pin slew_max]]

    set inputs [partition_ports $instance input]
    set outputs [partition_ports $instance output]
    foreach {group pins where} [list \
        partition_inputs  [get_fanout -from $inputs -endpoints_only]  inside \
        partition_outputs [get_fanin -to $outputs -startpoints_only]  inside \
        top_inputs        [get_fanin -to $inputs -startpoints_only]   top \
        top_outputs       [get_fanout -from $outputs -endpoints_only] top] {
      lassign [register_clocks $pins $instance $where] clocks gates
      puts $report "port_clock $instance $group [arrival_spread core_clk $clocks] gates $gates"
    }
  }
}

puts $report "complete"
close $report
file rename -force $::env(REPORT).part $::env(REPORT)
