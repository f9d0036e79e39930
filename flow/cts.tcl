# ============================================================================
# cts.tcl : clock tree with root gates and macro clocks
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

open_stage 8_scan_stitch
set_routing_layers -signal $signal_layers
set block [ord::get_db_block]

proc is_clock_gate {inst} {
  string match ICG* [[$inst getMaster] getName]
}

# A clock gate, and the gates below it first, at the centre of the sinks
# below it; the sum of their centres and their count are returned
proc centre_gate_tree {gate} {
  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
    set load [$iterm getInst]
    if {[is_clock_gate $load]} {
      lassign [centre_gate_tree $load] x y n
    } else {
      lassign [center $load] x y
      set n 1
    }
    incr sum_x $x
    incr sum_y $y
    incr count $n
  }
  if {$count > 0} {
    $gate setLocation [expr {$sum_x / $count - [[$gate getMaster] getWidth] / 2}] [expr {$sum_y / $count}]
  }
  list $sum_x $sum_y $count
}

# A macro's sink is its clock pin, a cell's its centre
proc sink_point {iterm} {
  set inst [$iterm getInst]
  if {[[$inst getMaster] isBlock]} {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      return [list $x $y]
    }
  }
  center $inst
}

# The macro that covers a point, or NULL
proc macro_at {x y} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return $box
      }
    }
  }
  return NULL
}

# A point over macros moves west, east, south or north past every macro in
# its way, whichever is the shortest move that stays in the core. Of two
# moves alike, the one nearer the core's centre is taken, so that the free
# clock has less far to go.
proc off_macros {x y} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set centre_x [expr {([$core xMin] + [$core xMax]) / 2}]
  set centre_y [expr {([$core yMin] + [$core yMax]) / 2}]
  set step [[[lindex [$block getRows] 0] getSite] getHeight]
  if {[macro_at $x $y] eq "NULL"} {
    return [list $x $y]
  }
  set best {}
  foreach direction {west east south north} {
    set new_x $x
    set new_y $y
    while {[set box [macro_at $new_x $new_y]] ne "NULL"} {
      switch $direction {
        west  { set new_x [expr {[$box xMin] - $step}] }
        east  { set new_x [expr {[$box xMax] + $step}] }
        south { set new_y [expr {[$box yMin] - $step}] }
        north { set new_y [expr {[$box yMax] + $step}] }
      }
    }
    if {$new_x > [$core xMin] && $new_x < [$core xMax] && $new_y > [$core yMin] && $new_y < [$core yMax]} {
      set distance [expr {abs($new_x - $x) + abs($new_y - $y)}]
      set inward [expr {abs($new_x - $centre_x) + abs($new_y - $centre_y)}]
      if {$best eq {} || $distance < [lindex $best 0]
          || ($distance == [lindex $best 0] && $inward < [lindex $best 3])} {
        set best [list $distance $new_x $new_y $inward]
      }
    }
  }
  if {$best eq {}} {
    error "no place off the macros near $x $y"
  }
  lrange $best 1 2
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

# ----------------------------------------------------------------------------
# Root gates
# ----------------------------------------------------------------------------
# Each root gate stands at the centre of the sinks it drives, so that its
# group's tree starts there, and the register that holds its enable stands
# beside it. Placement pulls the gates to the clock port and their enable
# registers to the pipeline valids, which lengthens the gated trees and the
# enable paths, whose check is against the gate's earlier clock. A macro's
# sink is its clock pin. A centre over a macro moves to the nearest free row
# past the macro's edge, and the enable goes on the side of the gate that is
# free. The enables in placed_enables stay where placement put them: the
# enable register is a sink of the free-running tree, and far from the
# clock pin it makes the builder balance every free sink to it.
set moved {}
foreach group $root_gates {
  set gate [$block findInst $group.u_gate.u_icg]
  if {$gate eq "NULL"} {
    error "no root gate $group"
  }

  # The enable register and the inverter or buffer after its QN
  set chain {}
  set driver [driver_of [[$gate findITerm ENA] getNet]]
  while {[regexp {^(INV|BUF)} [[$driver getMaster] getName]]} {
    lappend chain $driver
    set driver [driver_of [[$driver findITerm A] getNet]]
  }
  if {![regexp {^(DFF|SDF)} [[$driver getMaster] getName]]} {
    error "the enable of $group comes from [$driver getName], not a register"
  }
  lappend chain $driver

  set sum_x 0
  set sum_y 0
  set count 0
  foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
    lassign [sink_point $iterm] x y
    incr sum_x $x
    incr sum_y $y
    incr count
  }
  set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]

  # The tree builder moves each clock gate below a root gate to the sinks
  # below it, which leaves the root gate's trunk with lengths it did not
  # plan for. The gates are moved there first, leaf gates before the gates
  # above them, so that the builder sees the trunk it will have to build.
  foreach iterm [net_loads [[$gate findITerm GCLK] getNet]] {
    if {[is_clock_gate [$iterm getInst]]} {
      centre_gate_tree [$iterm getInst]
    }
  }
  lassign [off_macros {*}$target] x y
  set gate_width [[$gate getMaster] getWidth]
  set x [expr {$x - $gate_width / 2}]
  $gate setLocation $x $y
  set chain_width 0
  foreach inst $chain {
    incr chain_width [[$inst getMaster] getWidth]
  }
  if {[lsearch -exact $placed_enables $group] >= 0} {
    # Enable left where placement put it
  } elseif {[macro_at [expr {$x - $chain_width}] $y] ne "NULL"} {
    set x [expr {$x + $gate_width}]
    foreach inst $chain {
      $inst setLocation $x $y
      incr x [[$inst getMaster] getWidth]
    }
  } else {
    foreach inst $chain {
      set x [expr {$x - [[$inst getMaster] getWidth]}]
      $inst setLocation $x $y
    }
  }
  lappend moved $group $gate $chain $target
}
detailed_placement

foreach {group gate chain target} $moved {
  lassign [center $gate] gate_x gate_y
  lassign [center [lindex $chain end]] enable_x enable_y
  puts [format "root gate %-18s %4d sinks, at %7.2f %7.2f (centre %7.2f %7.2f), enable %s %.2f um away%s" \
    $group [expr {[llength [[[$gate findITerm GCLK] getNet] getITerms]] - 1}] \
    [microns $gate_x] [microns $gate_y] [microns [lindex $target 0]] [microns [lindex $target 1]] \
    [[lindex $chain end] getName] [microns [expr {abs($gate_x - $enable_x) + abs($gate_y - $enable_y)}]] \
    [expr {[lsearch -exact $placed_enables $group] >= 0 ? ", where placement put it" : ""}]]
  foreach inst [concat $gate $chain] {
    $inst setPlacementStatus FIRM
  }
}

# ----------------------------------------------------------------------------
# Tree
# ----------------------------------------------------------------------------
# Clusters take up to 64 sinks, so that fewer buffers run above the leaf
# gates. A skew limit of 60 ps saved more idle power, but put the top's
# registers on each partition interface up to 60 ps from the partition's
# port registers, over the 50 ps that the port budgets allow.
set_wire_rc -clock -layer M5
if {[info exists block_lead]} {
  source $::env(FLOW_DIR)/block_clock.tcl
  block_clock_detach
}
clock_tree_synthesis -buf_list $clock_buffers -root_buf [lindex $clock_buffers end] \
  -max_skew $clock_skew -sink_clustering_size $cluster_size

# The row along a placement blockage's edge takes its supply from the ends
# of a rail that the blockage cuts, so clock buffers, which switch in every
# cycle, move clock_clear_rows rows away from it
if {[info exists clock_clear_rows]} {
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set band [expr {$clock_clear_rows * $row_height}]
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    foreach inst [$block getInsts] {
      if {![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      set net [[$inst findITerm Y] getNet]
      if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set cell [$inst getBBox]
      if {[$cell xMax] <= [$box xMin] || [$cell xMin] >= [$box xMax]} {
        continue
      }
      set x [$cell xMin]
      if {[$cell yMin] >= [$box yMax] && [$cell yMin] < [$box yMax] + $band} {
        $inst setLocation $x [expr {[$cell yMin] + $band}]
        puts "clock buffer [$inst getName] moved $clock_clear_rows rows off the blockage's north edge"
      } elseif {[$cell yMax] <= [$box yMin] && [$cell yMax] > [$box yMin] - $band} {
        $inst setLocation $x [expr {[$cell yMin] - $band}]
        puts "clock buffer [$inst getName] moved $clock_clear_rows rows off the blockage's south edge"
      }
    }
  }
}

if {[info exists block_lead]} {
  block_clock_attach
}
if {[info exists lean_buffer]} {
  source $::env(FLOW_DIR)/lean_clock.tcl
}
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
use_clock_tree
estimate_parasitics -placement
report_cts -out_file $build_dir/reports/9_cts.cts.rpt
set report $build_dir/reports/9_cts.clock.rpt
with_output_to_variable skew {report_clock_skew -digits 1}
with_output_to_variable hold_skew {report_clock_skew -hold -digits 1}
with_output_to_variable latency {report_clock_latency -digits 1}
with_output_to_variable internal {report_clock_latency -include_internal_latency -digits 1}
set channel [open $report w]
puts $channel "$skew\n$hold_skew\n$latency\nwith the macros' own tree delay\n$internal"
close $channel
puts "$skew\n$latency"

# The tree builder takes the macros' clock pins as sinks of the register
# tree, a block's pin early by the tree delay of its model. Their latency
# is set against the registers' range.
set channel [open $report a]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni $clock_macros} {
    continue
  }
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin direction] ne "input" || ![sta::is_clock $pin]} {
      continue
    }
    with_output_to_variable text {report_checks -from $pin -path_delay max -format full}
    if {[regexp {([-0-9.]+)\s+[-0-9.]+\s+clock network delay} $text -> arrival]} {
      set line [format "macro clock %-48s latency %6.1f ps" [get_full_name $pin] $arrival]
      puts $channel $line
      puts $line
    }
  }
}
close $channel

report_placed_timing 9_cts

save_stage 9_cts
