# ============================================================================
# eco1_patch.tcl : counter 7 cones copied into the routed top
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

set eco_dir $::env(ECO_DIR)
file mkdir $eco_dir/reports

read_libraries {slow fast}
read_db $::env(START_DB)
read_sdc $::env(SDC)
set_wire_values
set_cell_choice
set_routing_layers -signal $signal_layers

set db    [ord::get_db]
set block [ord::get_db_block]
source $eco_dir/patch.tcl
set record {}

proc note {line} {
  global record
  lappend record $line
  puts $line
}

# ----------------------------------------------------------------------------
# Start cells
# ----------------------------------------------------------------------------
# Every start cell keeps its place. Fillers come out to free the sites and go
# back in the fill stage.
set start_status {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
}
set fillers [llength [lsearch -all -glob [dict keys $start_status] FILLER*]]
remove_fillers
note "summary eco1 start: [dict size $start_status] cells, $fillers of them fillers, taken out"

proc net_pins {net} {
  lsort [lmap iterm [$net getITerms] {
    list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
  }]
}
set start_pins {}
foreach net [$block getNets] {
  dict set start_pins [$net getName] [net_pins $net]
}

# The partitions' clock branch keeps three spacings clear of the ECO's
# wires. Routed beside it, they added 1.7 fF to clock_blocks and put the
# south partitions' clock 3.6 ps later, past the 50 ps port register skew.
create_ndr -name eco_clock_space -spacing {M4:M7 *3}
foreach net {clock_trunk clock_blocks clock_blocks_row0 clock_blocks_row1} {
  assign_ndr -ndr eco_clock_space -net $net
}

global_route -start_incremental

# ----------------------------------------------------------------------------
# Nets of the patch
# ----------------------------------------------------------------------------
set scan_enable [[$block findBTerm scan_en] getNet]

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    error "no cell $name in the layout"
  }
  return $inst
}

proc pin_net {inst_name pin} {
  set iterm [[find_inst $inst_name] findITerm $pin]
  if {$iterm eq "NULL"} {
    error "$inst_name has no pin $pin"
  }
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] ${inst_name}_$pin]
    $iterm connect $net
  }
  return $net
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  return $net
}

# An input port's loads sit behind its input buffer, so a new load takes the
# buffered net
proc port_net {name} {
  set net [[[ord::get_db_block] findBTerm $name] getNet]
  set loads [net_loads $net]
  if {[llength $loads] == 1} {
    set buffer [[lindex $loads 0] getInst]
    if {[string match BUF* [[$buffer getMaster] getName]]} {
      return [[$buffer findITerm Y] getNet]
    }
  }
  return $net
}

proc resolve {ref} {
  set kind  [lindex [dict keys $ref] 0]
  set value [dict get $ref $kind]
  switch $kind {
    new   { return [new_net $value] }
    reg   { return [pin_net $value QN] }
    pin   { return [pin_net {*}$value] }
    port  { return [port_net $value] }
    default { error "reference $ref is not handled" }
  }
}

# ----------------------------------------------------------------------------
# Old cones of the changed registers
# ----------------------------------------------------------------------------
# Gates and buffers behind each changed register's D, back to registers,
# clock gates, blocks and ports, are the candidates for the sweep
proc cone_insts {net} {
  set found {}
  set stack [list $net]
  set seen {}
  while {[llength $stack]} {
    set net [lindex $stack end]
    set stack [lrange $stack 0 end-1]
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[$inst isBlock] || [regexp {^(SDF|DFF|ICG|fakeregfile)} $master] || [dict exists $seen [$inst getName]]} {
        continue
      }
      dict set seen [$inst getName] 1
      lappend found $inst
      foreach input [$inst getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          lappend stack [$input getNet]
        }
      }
    }
  }
  return $found
}

set candidates {}
foreach item [dict get $patch rewire] {
  set net [[[find_inst [dict get $item inst]] findITerm D] getNet]
  foreach inst [cone_insts $net] {
    dict set candidates [$inst getName] $inst
  }
}
note "summary eco1 old cones: [dict size $candidates] cells behind [llength [dict get $patch rewire]] changed registers"

# ----------------------------------------------------------------------------
# New cells
# ----------------------------------------------------------------------------
set added {}

proc add_inst {master_name name} {
  global added
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "no cell $master_name"
  }
  # Names keep the database's escaped brackets, as the start's do, so that
  # the DEF and the parasitics name them alike
  set inst [odb::dbInst_create [ord::get_db_block] $master [string map {[ \\[ ] \\]} $name]]
  lappend added $inst
  return $inst
}

# Registers, as scan flops of the same drive and Vt, outputs first so that
# the cones can reach them
set registers {}
foreach register [dict get $patch registers] {
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [dict get $register master] -> drive vt]} {
    error "register [dict get $register name] is a [dict get $register master]"
  }
  set inst [add_inst SDFHx${drive}_ASAP7_75t_$vt [dict get $register name]]
  [$inst findITerm QN] connect [new_net eco1_q_[string map {[ _ ] _ . _ $ _} [dict get $register name]]]
  [$inst findITerm SE] connect $scan_enable
  lappend registers $inst
}

# Gates of the cones
foreach cell [dict get $patch cells] {
  set inst [add_inst [dict get $cell master] [dict get $cell name]]
  dict for {pin ref} [dict get $cell pins] {
    [$inst findITerm $pin] connect [resolve $ref]
  }
}

foreach register [dict get $patch registers] {
  set inst [find_inst [dict get $register name]]
  [$inst findITerm D] connect [resolve [dict get $register D]]
  set clock [resolve [dict get $register clock]]
  $clock setSigType CLOCK
  [$inst findITerm CLK] connect $clock
}

# Leaf clock gates under the counters' root gate, tapped where the sibling
# counter's gate is
set gates {}
foreach gate [dict get $patch gates] {
  set inst [add_inst [dict get $gate master] [dict get $gate name]]
  [$inst findITerm ENA] connect [resolve [dict get $gate ENA]]
  [$inst findITerm CLK] connect [resolve [dict get $gate CLK]]
  [$inst findITerm SE] connect $scan_enable
  set gclk [new_net [dict get $gate GCLK]]
  $gclk setSigType CLOCK
  [$inst findITerm GCLK] connect $gclk
  dict set gates [dict get $gate name] [list $inst [dict get $gate sibling]]
}

# Changed registers take their new cones
foreach item [dict get $patch rewire] {
  set iterm [[find_inst [dict get $item inst]] findITerm [dict get $item pin]]
  $iterm disconnect
  $iterm connect [resolve [dict get $item net]]
}

# ----------------------------------------------------------------------------
# Sweep
# ----------------------------------------------------------------------------
# A candidate whose outputs reach no pin and no port any more is removed,
# until none is left
set removed {}
set again 1
while {$again} {
  set again 0
  dict for {name inst} $candidates {
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set net [$iterm getNet]
        if {[llength [net_loads $net]] || [llength [$net getBTerms]]} {
          set live 1
        }
      }
    }
    if {!$live} {
      set nets {}
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] ni {POWER GROUND}} {
          lappend nets [$iterm getNet]
        }
      }
      odb::dbInst_destroy $inst
      lappend removed $name
      dict unset candidates $name
      foreach net $nets {
        if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
          odb::dbNet_destroy $net
        }
      }
      set again 1
      break
    }
  }
}
note "summary eco1 swept: [llength $removed] cells of the old cones"
set channel [open $eco_dir/reports/swept.txt w]
puts $channel [join [lsort $removed] \n]
close $channel

# ----------------------------------------------------------------------------
# Places
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the pins it connects to, start cells
# fixed, new cells as they move, over a few rounds
proc pin_center {iterm} {
  set box [[$iterm getInst] getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

set new_names {}
foreach inst $added {
  dict set new_names [$inst getName] 1
}
set fixed_x 0.0
set fixed_y 0.0
set fixed_count 0
foreach inst $added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach other [$net getITerms] {
      if {![dict exists $new_names [[$other getInst] getName]]} {
        lassign [pin_center $other] x y
        set fixed_x [expr {$fixed_x + $x}]
        set fixed_y [expr {$fixed_y + $y}]
        incr fixed_count
      }
    }
  }
}
set center_x [expr {$fixed_x / $fixed_count}]
set center_y [expr {$fixed_y / $fixed_count}]

set position {}
foreach inst $added {
  dict set position [$inst getName] [list $center_x $center_y]
}
for {set round 0} {$round < 30} {incr round} {
  set next {}
  foreach inst $added {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || $net eq $scan_enable} {
        continue
      }
      set others [$net getITerms]
      # A wide net pulls little
      if {[llength $others] > 40} {
        continue
      }
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        set other_name [$other_inst getName]
        if {[dict exists $new_names $other_name]} {
          lassign [dict get $position $other_name] x y
        } else {
          lassign [pin_center $other] x y
        }
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr count
      }
    }
    if {$count} {
      dict set next [$inst getName] [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    } else {
      dict set next [$inst getName] [dict get $position [$inst getName]]
    }
  }
  set position $next
}

# ----------------------------------------------------------------------------
# Clock buffers
# ----------------------------------------------------------------------------
# The sinks of each new gate are split by place into groups of at most
# eight, each behind a buffer at its centre, as the leaf clusters of the
# counters' tree are
set clock_buffers_added {}
dict for {name item} $gates {
  lassign $item gate sibling
  set gclk [[$gate findITerm GCLK] getNet]
  set sinks [lsort -real -index 1 [lmap iterm [net_loads $gclk] {
    list $iterm [lindex [dict get $position [[$iterm getInst] getName]] 0]
  }]]
  set groups [expr {([llength $sinks] + 7) / 8}]
  for {set g 0} {$g < $groups} {incr g} {
    set members [lrange $sinks [expr {$g * [llength $sinks] / $groups}] [expr {($g + 1) * [llength $sinks] / $groups - 1}]]
    set buffer [add_inst BUFx4_ASAP7_75t_L ${name}_buffer_$g]
    set leaf [new_net ${name}_leaf_$g]
    $leaf setSigType CLOCK
    [$buffer findITerm A] connect $gclk
    [$buffer findITerm Y] connect $leaf
    set sum_x 0.0
    set sum_y 0.0
    foreach member $members {
      set iterm [lindex $member 0]
      $iterm disconnect
      $iterm connect $leaf
      lassign [dict get $position [[$iterm getInst] getName]] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    dict set position [$buffer getName] [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
    lappend clock_buffers_added [$buffer getName]
  }
  # The gate sits between its buffers
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach buffer_name $clock_buffers_added {
    if {[string match ${name}_buffer_* $buffer_name]} {
      lassign [dict get $position $buffer_name] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  dict set position $name [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
note "summary eco1 clock buffers: [llength $clock_buffers_added] added behind [dict size $gates] new gates"

# ----------------------------------------------------------------------------
# Legalization
# ----------------------------------------------------------------------------
# Start cells are locked, so that only the new cells take free sites
foreach inst $added {
  dict set new_names [$inst getName] 1
}
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
# The placer spreads the new cells into the free sites around their first
# places, start cells held, so that a carry chain keeps its order. Legalizing
# straight from the mean places scattered the chain over the nearest free
# sites and left counter 7's increment 16 ps short after three rounds of
# repair.
global_placement -incremental -timing_driven -keep_resize_below_overflow 0 -density 0.9
detailed_placement -max_displacement {60 30}
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

set moved 0
foreach inst $added {
  lassign [dict get $position [$inst getName]] x y
  lassign [$inst getLocation] placed_x placed_y
  set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
note [format "summary eco1 placed: %d new cells, largest move from the start place %.1f um" \
  [llength $added] [microns $moved]]

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------
# The new flops join one core-domain chain as one run, spliced between the
# two neighbours of that chain that leave the shortest detour
# A link of a chain can pass through buffers that the repair put in
proc next_scan_flop {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return NULL
}

proc chain_of {bit} {
  set block [ord::get_db_block]
  set net [[$block findBTerm scan_in\[$bit\]] getNet]
  set chain {}
  while {1} {
    set next [next_scan_flop $net]
    if {$next eq "NULL"} {
      return $chain
    }
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
}

proc distance {first second} {
  lassign [$first getLocation] x1 y1
  lassign [$second getLocation] x2 y2
  expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# Shift order of the new flops: nearest neighbour from the one nearest the
# mean of all
set order {}
set left $registers
set sum_x 0
set sum_y 0
foreach inst $left {
  lassign [$inst getLocation] x y
  incr sum_x $x
  incr sum_y $y
}
set mean_x [expr {$sum_x / [llength $left]}]
set mean_y [expr {$sum_y / [llength $left]}]
set current [lindex [lsort -integer -index 1 [lmap inst $left {
  lassign [$inst getLocation] x y
  list $inst [expr {abs($x - $mean_x) + abs($y - $mean_y)}]
}]] 0 0]
while {[llength $left]} {
  lappend order $current
  set left [lsearch -all -inline -not -exact $left $current]
  if {![llength $left]} {
    break
  }
  set current [lindex [lsort -integer -index 1 [lmap inst $left {
    list $inst [distance $inst $current]
  }]] 0 0]
}
set run_first [lindex $order 0]
set run_last  [lindex $order end]

set best {}
dict for {port bits} $scan_chains {
  if {$port ne "core_clk"} {
    continue
  }
  foreach bit $bits {
    set chain [chain_of $bit]
    for {set k 0} {$k < [llength $chain] - 1} {incr k} {
      set before [lindex $chain $k]
      set after  [lindex $chain [expr {$k + 1}]]
      set detour [expr {[distance $before $run_first] + [distance $run_last $after] - [distance $before $after]}]
      if {$best eq {} || $detour < [lindex $best 0]} {
        set best [list $detour $bit $before $after [llength $chain]]
      }
    }
  }
}
if {$best eq {}} {
  error "no core-domain chain found to take the new flops"
}
lassign $best detour bit before after length
set link [[$after findITerm SI] getNet]
[$after findITerm SI] disconnect
set previous $link
set run_length 0
set last_inst {}
foreach inst $order {
  [$inst findITerm SI] connect $previous
  set previous [[$inst findITerm QN] getNet]
  if {$last_inst ne {}} {
    incr run_length [distance $last_inst $inst]
  }
  set last_inst $inst
}
[$after findITerm SI] connect $previous
note [format "summary eco1 scan: %d flops into chain %d between %s and %s, %d to %d flops, detour %.1f um" \
  [llength $order] $bit [$before getName] [$after getName] $length [expr {$length + [llength $order]}] [microns $detour]]

# The chain report of the release, with the longer chain
set source [open $::env(START_CHAINS)]
set lines [split [string trim [read $source]] \n]
close $source
set report [open $eco_dir/reports/scan_chains.rpt w]
foreach line $lines {
  if {[regexp {^chain\s+(\d+)\s+(\S+)\s+(\d+) flops\s+(\S+) um\s+(\S+) -> (\S+)$} $line -> number port count wire first last]
      && $number == $bit} {
    set line [format "chain %2d  %-10s %5d flops %7.0f um  %s -> %s" $number $port [expr {$count + [llength $order]}] \
      [expr {$wire + [microns [expr {$detour + $run_length}]]}] $first $last]
  }
  puts $report $line
}
close $report

global_connect

# ----------------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------------
set touched {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {![dict exists $start_pins $name] || [dict get $start_pins $name] ne [net_pins $net]} {
    dict set touched $name $net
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
note "summary eco1 nets: [dict size $touched] with changed pins, $destroyed of them had wires"

global_route -end_incremental -congestion_report_file $eco_dir/reports/eco1.congestion.rpt
detailed_route -output_drc $eco_dir/reports/eco1.drc.rpt -verbose 1

set antennas [check_antennas -report_file $eco_dir/reports/eco1.antenna.rpt]
note "summary eco1 antenna violations: $antennas"

set channel [open $eco_dir/reports/eco1_patch.rpt w]
puts $channel [join $record \n]
close $channel

write_db $eco_dir/eco1_patch.odb
write_def $eco_dir/eco1_patch.def
