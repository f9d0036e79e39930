# ============================================================================
# block_clock.tcl : partition clock pins on a branch of their own
# ============================================================================
# Sourced by cts.tcl where block_lead is set. A partition's clock pin must
# lead the top's own registers by the partition's insertion delay. Left to
# the tree builder, that lead is paid in balancing buffers on every branch to
# the top's registers and gates, which run in every cycle. The pins leave
# the clock net while the builder runs, so that it balances the top's own
# sinks alone. Afterwards the clock entry feeds the pins over a branch of
# placed buffers, and the builder's tree through a chain whose length sets
# the lead.

proc block_clock_centre {items} {
  set sum_x 0
  set sum_y 0
  foreach item $items {
    incr sum_x [lindex $item 0]
    incr sum_y [lindex $item 1]
  }
  list [expr {$sum_x / [llength $items]}] [expr {$sum_y / [llength $items]}]
}

# A point moved inside the core, with room for a buffer
proc block_clock_inside {point} {
  set core [[ord::get_db_block] getCoreArea]
  list [expr {min(max([lindex $point 0], [$core xMin] + [dbu 1.0]), [$core xMax] - [dbu 4.0])}] \
       [expr {min(max([lindex $point 1], [$core yMin] + [dbu 1.0]), [$core yMax] - [dbu 1.0])}]
}

# ----------------------------------------------------------------------------
# Before the builder
# ----------------------------------------------------------------------------
proc block_clock_detach {} {
  set ::block_pins {}
  foreach iterm [net_loads [[[ord::get_db_block] findBTerm core_clk] getNet]] {
    if {[[[$iterm getInst] getMaster] getName] eq $::partition_master} {
      lappend ::block_pins $iterm
    }
  }
  if {[llength $::block_pins] != [dict size $::partitions]} {
    error "block clock: [llength $::block_pins] partition clock pins on core_clk, [dict size $::partitions] partitions"
  }
  foreach iterm $::block_pins {
    $iterm disconnect
  }
  puts "block clock: [llength $::block_pins] partition clock pins left out of the tree"
}

# ----------------------------------------------------------------------------
# After the builder
# ----------------------------------------------------------------------------
proc block_clock_attach {} {
  set block [ord::get_db_block]
  set port  [$block findBTerm core_clk]
  set port_net [$port getNet]
  set entry [block_clock_inside [center [lindex [$port getBPins] 0]]]

  # Entry buffer, and the builder's tree behind the first chain stage
  set tree_loads [net_loads $port_net]
  set trunk [clock_net_create clock_trunk]
  clock_buffer_create $::trunk_buffer clock_entry $entry $port_net $trunk
  set chain_end [clock_net_create clock_chain_0]
  foreach iterm $tree_loads {
    $iterm disconnect
    $iterm connect $chain_end
  }
  clock_buffer_create $::chain_buffer clock_chain_buf_0 $entry $trunk $chain_end

  # Rows of pins, within block_row of one another
  set blocks [clock_net_create clock_blocks]
  set tap [clock_buffer_create $::tap_buffer clock_blocks_tap $entry $trunk $blocks]
  set rows {}
  foreach iterm $::block_pins {
    lassign [center $iterm] x y
    set index [lsearch -exact [lmap row $rows {
      expr {abs([lindex $row 0 1] - $y) <= [dbu $::block_row]}
    }] 1]
    if {$index < 0} {
      lappend rows [list [list $x $y $iterm]]
    } else {
      lset rows $index end+1 [list $x $y $iterm]
    }
  }

  # The tap stands midway between the two rows, so that it drives both row
  # relays over wires of one length. A placement blockage across the way to
  # one relay (the monitor keep-out, on the spine) would make that wire go
  # round it, so the tap then moves beside the blockage's nearer side, and
  # both wires turn once at the same length.
  if {[llength $rows] != 2} {
    error "block clock: the partition clock pins lie in [llength $rows] rows, not two"
  }
  lassign [block_clock_centre [list \
    [block_clock_centre [lindex $rows 0]] [block_clock_centre [lindex $rows 1]]]] tap_x tap_y
  set row_ys [lmap row $rows {lindex [block_clock_centre $row] 1}]
  set tap_width [[$tap getMaster] getWidth]
  foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
      continue
    }
    set box [$blockage getBBox]
    set across 0
    foreach row_y $row_ys {
      if {[$box yMax] > min($tap_y, $row_y) && [$box yMin] < max($tap_y, $row_y)} {
        set across 1
      }
    }
    if {$across && $tap_x + $tap_width > [$box xMin] && $tap_x < [$box xMax]} {
      set west [expr {[$box xMin] - [dbu $::tap_clearance] - $tap_width}]
      set east [expr {[$box xMax] + [dbu $::tap_clearance]}]
      set tap_x [expr {$tap_x - $west <= $east - $tap_x ? $west : $east}]
      puts [format "block clock: tap moved beside the blockage at %.2f %.2f, to x %.2f" \
        [microns [$box xMin]] [microns [$box yMin]] [microns $tap_x]]
    }
  }
  $tap setLocation $tap_x $tap_y

  # A relay at the centre of each row
  set index 0
  foreach row $rows {
    set location [block_clock_inside [block_clock_centre $row]]
    set net [clock_net_create clock_blocks_row$index]
    clock_buffer_create $::block_relay clock_blocks_row${index}_buf $location $blocks $net
    foreach item $row {
      [lindex $item 2] connect $net
    }
    incr index
  }
  puts "block clock: [llength $::block_pins] pins in [llength $rows] rows"

  # The lead is measured at the top's port registers, those that launch
  # into the partitions' data pins or capture from them, since they alone
  # meet the partitions' port registers
  use_clock_tree
  set inputs {}
  set outputs {}
  foreach name [dict keys $::partitions] {
    foreach pin [get_pins -of_objects [get_cells $name]] {
      if {[sta::is_clock $pin]} {
        continue
      }
      if {[get_property $pin direction] eq "input"} {
        lappend inputs $pin
      } else {
        lappend outputs $pin
      }
    }
  }
  set probes {}
  foreach pin [concat [get_fanin -to $inputs -startpoints_only] [get_fanout -from $outputs -endpoints_only]] {
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq $::partition_master || [get_property $cell is_clock_gate]} {
      continue
    }
    foreach clock [get_pins -of_objects $cell -filter is_register_clock] {
      dict set probes [get_full_name $clock] $clock
    }
  }
  set probes [dict values $probes]
  if {![llength $probes]} {
    error "block clock: no register at the partitions' data pins"
  }
  puts "block clock: [llength $probes] port registers on [llength $inputs] input and [llength $outputs] output pins"

  # The chain grows in front of the builder's tree until the lead passes
  # block_lead, and keeps the stage count whose lead lies nearest it
  set chain_nets [list $chain_end]
  set chain_buffers [list [$block findInst clock_chain_buf_0]]
  set stages 1
  while {1} {
    lassign [block_clock_lead $probes] pins registers lead
    puts [format "block clock: %d chain stages, lead %.1f ps" $stages $lead]
    if {$lead >= $::block_lead} {
      break
    }
    set previous $lead
    set next [clock_net_create clock_chain_$stages]
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect $next
    }
    lappend chain_buffers [clock_buffer_create $::chain_buffer clock_chain_buf_$stages $entry $chain_end $next]
    set chain_end $next
    lappend chain_nets $next
    incr stages
  }
  if {$stages > 1 && $::block_lead - $previous < $lead - $::block_lead} {
    foreach iterm $tree_loads {
      $iterm disconnect
      $iterm connect [lindex $chain_nets end-1]
    }
    odb::dbInst_destroy [lindex $chain_buffers end]
    odb::dbNet_destroy [lindex $chain_nets end]
    incr stages -1
    lassign [block_clock_lead $probes] pins registers lead
  }
  puts [format "block clock: pins at %.1f ps, port registers at %.1f ps, lead %.1f ps against %.1f ps, %d chain stages" \
    $pins $registers $lead $::block_lead $stages]
}

# Mean arrival at the partition clock pins and at the registers given, and
# the lead of the second over the first, on placement parasitics
proc block_clock_lead {probes} {
  estimate_parasitics -placement
  set registers 0.0
  foreach pin $probes {
    set registers [expr {$registers + [get_property $pin arrival_max_rise] / [llength $probes]}]
  }
  set pins 0.0
  foreach iterm $::block_pins {
    set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    set pins [expr {$pins + [get_property [get_pins $name] arrival_max_rise] / [llength $::block_pins]}]
  }
  list $pins $registers [expr {$registers - $pins}]
}
