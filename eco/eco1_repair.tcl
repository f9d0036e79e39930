# ============================================================================
# eco1_repair.tcl : timing repair of the patched top, new cells only
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

set eco_dir $::env(ECO_DIR)
source $eco_dir/patch.tcl

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------
# As the release's ECO stage: hold in both modes at once, the shift scenes
# on the functional corners' libraries
set corners {slow fast}
read_libraries $corners
read_db [expr {[info exists ::env(CLOCK_DB)] ? $::env(CLOCK_DB) : "$eco_dir/eco1_patch.odb"}]
set_mode func
read_sdc $::env(SDC)
read_sdc -mode shift $::env(SHIFT_SDC)
foreach corner $corners {
  define_scene shift_$corner -mode shift -liberty [dict get $::library_files $corner]
}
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
set record {}

proc note {line} {
  global record
  lappend record $line
  puts $line
}

set checks {setup max slow hold min fast shift_setup max shift_slow shift_hold min shift_fast}

proc slack_figures {} {
  global checks
  set figures {}
  foreach {label side scene} $checks {
    dict set figures $label [list [worst_slack -$side -scene $scene] \
                                  [total_negative_slack -$side -scene $scene]]
  }
  return $figures
}

# Clock arrival at a counter register of each group, old and new
set probes {}
foreach name {
  {u_counters.count[0][0]$_SDFFE_PP0P_}
  {u_counters.count[6][0]$_SDFFE_PP0P_}
  {u_counters.count[7][0]$_SDFFE_PP0P_}
  {u_counters.count[7][47]$_SDFFE_PP0P_}
  {u_counters.high_q[6][0]$_SDFFE_PP0P_}
  {u_counters.high_q[7][0]$_SDFFE_PP0P_}
  {u_counters.event_q[6]$_SDFF_PP0_}
  {u_counters.event_q[7]$_SDFF_PP0_}
  {u_regs.read_data_q[0]$_DFFE_PP_}
} {
  lappend probes $name
}

proc clock_arrivals {label} {
  global probes
  foreach name $probes {
    set pin [get_pins -quiet "[string map {[ \\[ ] \\]} $name]/CLK"]
    if {$pin eq ""} {
      note "summary eco1 clock $label $name: no such register"
      continue
    }
    note [format "summary eco1 clock %s %s: %.1f ps at SS, %.1f ps at FF" $label $name \
      [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
  }
}

# ----------------------------------------------------------------------------
# Extracted timing before repair
# ----------------------------------------------------------------------------
extract_parasitics -for_timing -ext_model_file $rules
use_clock_trees
# The start's arrivals alone, when asked for
if {[info exists ::env(CLOCK_DB)]} {
  clock_arrivals start
  set channel [open $eco_dir/reports/eco1_clock_start.rpt w]
  puts $channel [join $record \n]
  close $channel
  exit
}
report_corner_timing eco1.before
set before [slack_figures]
clock_arrivals before

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------
# Start cells keep their masters and places, so only the new cells are sized
# and only new buffers are added
set new_names {}
foreach cell [dict get $patch cells] {
  dict set new_names [dict get $cell name] 1
}
foreach register [dict get $patch registers] {
  dict set new_names [string map {[ \\[ ] \\]} [dict get $register name]] 1
}
foreach gate [dict get $patch gates] {
  dict set new_names [dict get $gate name] 1
}
set start_cells {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $new_names $name] && ![string match eco1_* $name]} {
    lappend start_cells $name
    $inst setDoNotTouch 1
  }
}

# The repair legalizes the buffers that it places and shifts unlocked
# neighbours by a site or two, so start cells stay locked throughout
set start_locked {}
foreach name $start_cells {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend start_locked $inst
  }
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}

# One round: repair, legalization of the changed cells, routing of the nets
# they touch, extraction. A round repeats while setup or hold misses.
proc repair_round {round} {
  global block eco_dir rules setup_margin slew_margin eco_hold_margin
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  set pins {}
  foreach net [$block getNets] {
    dict set pins [$net getName] [net_pins $net]
  }

  global_route -start_incremental
  repair_design -slew_margin $slew_margin
  repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
  source [file join $::env(HOOK_DIR) eco_hold.tcl]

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
  note "summary eco1 repair $round cells: [dict size $changed] new or resized, $removed removed"
  set channel [open $eco_dir/reports/repaired_$round.txt w]
  puts $channel [join [lsort [dict keys $changed]] \n]
  close $channel

  # Legalization and routing of the changes
  if {[dict size $changed]} {
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $changed [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement {60 30}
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
    dict for {name net} $touched {
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
    note "summary eco1 repair $round nets: [dict size $touched] touched"

    global_route -end_incremental -congestion_report_file $eco_dir/reports/eco1_repair_$round.congestion.rpt
    detailed_route -output_drc $eco_dir/reports/eco1_repair_$round.drc.rpt -verbose 1

    set antennas [check_antennas -report_file $eco_dir/reports/eco1_repair_$round.antenna.rpt]
    note "summary eco1 repair $round antenna violations: $antennas"
    if {$antennas > 0} {
      error "$antennas antenna violations"
    }
    extract_parasitics -for_timing -ext_model_file $rules
    use_clock_trees
  } else {
    global_route -end_incremental
    note "summary eco1 repair $round nets: none touched"
  }
}

set rounds 0
for {set round 1} {$round <= 3} {incr round} {
  repair_round $round
  set rounds $round
  if {[worst_slack -max -scene slow] >= 0 && [worst_slack -min -scene fast] >= 0 &&
      [worst_slack -min -scene shift_fast] >= 0} {
    break
  }
}
note "summary eco1 repair rounds: $rounds"

# Buffers that the repair added take the patch's prefix, so that the frozen
# check can name every new cell by one pattern
set start_names {}
foreach name $start_cells {
  dict set start_names $name 1
}
set renamed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_names $name] && ![dict exists $new_names $name] && ![string match eco1_* $name]} {
    $inst rename eco1_$name
    incr renamed
  }
}
note "summary eco1 repair buffers: $renamed added"

# ----------------------------------------------------------------------------
# Extracted timing after repair
# ----------------------------------------------------------------------------
report_corner_timing eco1
set after [slack_figures]
foreach {label side scene} $checks {
  lassign [dict get $before $label] wns_before tns_before
  lassign [dict get $after $label] wns_after tns_after
  note [format "summary eco1 %s %s: WNS %.1f -> %.1f ps, TNS %.1f -> %.1f ps" \
    $label $scene $wns_before $wns_after $tns_before $tns_after]
}
clock_arrivals after

foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
foreach inst $start_locked {
  $inst setPlacementStatus PLACED
}

set channel [open $eco_dir/reports/eco1_repair.rpt w]
puts $channel [join $record \n]
close $channel

set build_dir $eco_dir
save_stage 12_eco
