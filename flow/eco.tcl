# ============================================================================
# eco.tcl : timing repair on the routed, extracted database
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# Hold is repaired in both modes at once. The shift mode opens the scan
# paths and, at the top, the reset pins' bypass of their synchronizers,
# which the functional constraints leave untimed. Its scenes take the
# libraries of the functional corners.
set corners {slow fast}
read_libraries $corners
read_db $build_dir/12_droute.odb
set_mode func
read_sdc $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $::library_files $corner]
}

# A new scene becomes the current one, so the functional mode is taken back
set_mode func
set_wire_values
set_cell_choice

proc use_clock_trees {} {
  use_clock_tree
  set_mode shift
  read_sdc $::env(SHIFT_SDC)
  set_propagated_clock [all_clocks]
  set_mode func
}

set_routing_layers -signal $signal_layers
set block [ord::get_db_block]
set rules $platform_dir/rcx_patterns.rules

# ----------------------------------------------------------------------------
# Figures of the record
# ----------------------------------------------------------------------------
# Setup at the slow corner and hold at the fast one, in each mode: label,
# side, scene
set checks {setup max slow hold min fast shift_setup max shift_slow shift_hold min shift_fast}
set record {}

proc slack_figures {} {
  global checks
  set figures {}
  foreach {label side scene} $checks {
    dict set figures $label [list [worst_slack -$side -scene $scene] \
                                  [total_negative_slack -$side -scene $scene]]
  }
  return $figures
}

# A path class joins the paths whose startpoints and endpoints differ only
# in bit indexes: register or port, then pin
proc pin_class {pin} {
  set name [regsub -all {\[\d+\]} [get_full_name $pin] {[*]}]
  return [regsub {\$_[A-Z0-9_]+_/} $name /]
}

# Classes of the worst path to each of the worst endpoints of every path
# group, worst class first
proc path_classes {name {endpoints 200} {count 5}} {
  global checks
  set lines {}
  foreach {label side scene} $checks {
    set classes {}
    foreach path [find_timing_paths -path_delay $side -scenes $scene -sort_by_slack \
                    -group_path_count $endpoints -endpoint_path_count 1] {
      set class "[pin_class [get_property $path startpoint]] -> [pin_class [get_property $path endpoint]]"
      set slack [get_property $path slack]
      if {[dict exists $classes $class]} {
        lassign [dict get $classes $class] worst paths
        set slack [expr {min($worst, $slack)}]
        dict set classes $class [list $slack [incr paths]]
      } else {
        dict set classes $class [list $slack 1]
      }
    }
    set rank 0
    foreach {class figures} [lsort -real -index {1 0} -stride 2 $classes] {
      lassign $figures worst paths
      lappend lines [format "class %s %s %s %d: %.1f ps, endpoints %d, %s" \
        $name $label $scene [incr rank] $worst $paths $class]
      if {$rank == $count} {
        break
      }
    }
  }
  return $lines
}

proc note {line} {
  global record
  lappend record $line
  puts $line
}

# ----------------------------------------------------------------------------
# Extracted timing before repair
# ----------------------------------------------------------------------------
# The constraints are read again after each extraction, since the port
# delays count from the registers' mean clock arrival on the wires that the
# timer holds when they are read
extract_parasitics -for_timing -ext_model_file $rules
use_clock_trees
report_corner_timing 12_eco.before
set before [slack_figures]
set before_classes [path_classes 12_eco.before]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Cells and net pins are kept, so that new, resized and moved cells and the
# nets they touch are known after the repair
proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [cell_state $inst]
}
set pins {}
foreach net [$block getNets] {
  dict set pins [$net getName] [net_pins $net]
}

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap

# In the flat design at FF the port delays count from the mean clock
# arrival of every register, the partitions' included, which lies later than
# this level's own mean. The output ports' hold is repaired against a
# reference later by eco_port_hold_margin, so that the flat design keeps
# the margin. The constraints are read again right after the repair.
if {[info exists eco_port_hold_margin]} {
  foreach mode {func shift} {
    set_mode $mode
    set_output_delay {*}[at_mean_arrival core_clk] -min [expr {-$eco_port_hold_margin}] -add_delay \
      [get_ports $eco_port_hold_ports]
  }
  set_mode func
}

# Hold repair by the tool set's own hook, which pads only the ends under
# the margin
source [file join $::env(HOOK_DIR) eco_hold.tcl]
if {[info exists eco_port_hold_margin]} {
  use_clock_trees
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [dict get $cells $name] ne [cell_state $inst]} {
    dict set changed $name $inst
  }
}
set removed 0
foreach name [dict keys $cells] {
  if {[$block findInst $name] eq "NULL"} {
    incr removed
  }
}
note "summary 12_eco cells: [dict size $changed] new, resized or moved, $removed removed"

# ----------------------------------------------------------------------------
# Legalization and routing of the changes
# ----------------------------------------------------------------------------
# Every other placed cell is locked around the legalization, so that only
# the changed cells move and the wires of the rest stay valid. A net is
# routed again where its pins changed or a cell on it changed.
if {[dict size $changed]} {
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  set touched {}
  foreach net [$block getNets] {
    set name [$net getName]
    if {![dict exists $pins $name] || [dict get $pins $name] ne [net_pins $net]} {
      dict set touched $name $net
    }
  }
  dict for {name inst} $changed {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] $net
      }
    }
  }
  set destroyed 0
  dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  note "summary 12_eco nets: [dict size $touched] touched, $destroyed with wires left to remove"

  global_route -end_incremental -congestion_report_file $build_dir/reports/12_eco.congestion.rpt
  detailed_route -output_drc $build_dir/reports/12_eco.drc.rpt -verbose 1

  set antennas [check_antennas -report_file $build_dir/reports/12_eco.antenna.rpt]
  note "summary 12_eco antenna violations: $antennas"
  if {$antennas > 0} {
    error "$antennas antenna violations"
  }

  extract_parasitics -for_timing -ext_model_file $rules
  use_clock_trees
} else {
  global_route -end_incremental
  note "summary 12_eco nets: none touched, routes kept"
}

# ----------------------------------------------------------------------------
# Extracted timing after repair
# ----------------------------------------------------------------------------
report_corner_timing 12_eco
set after [slack_figures]

foreach {label side scene} $checks {
  lassign [dict get $before $label] wns_before tns_before
  lassign [dict get $after $label] wns_after tns_after
  note [format "summary 12_eco %s %s: WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps" \
    $label $scene $wns_before $wns_after $tns_before $tns_after]
}
foreach line [concat $before_classes [path_classes 12_eco]] {
  note $line
}

set channel [open $build_dir/reports/12_eco.rpt w]
puts $channel [join $record \n]
close $channel

save_stage 12_eco
