# ============================================================================
# pins.tcl : top ports by interface and edge
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fvt_top/settings.tcl

open_stage 2_macros
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Stretches of the edges
# ----------------------------------------------------------------------------
# The channel's ends on the west and east edges, the spine's ends on the
# north and south edges, and the north end split either side of the queue
# memories: updates to the west, expiry events to the east.
set die_width  [microns [[$block getDieArea] xMax]]
set part_box   [[$block findInst u_part_sw] getBBox]
set north_box  [[$block findInst u_part_nw] getBBox]
set spine_llx  [microns [$part_box xMax]]
set spine_urx  [expr {$die_width - [microns [$part_box xMax]]}]
set memory_llx $die_width
set memory_urx 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $regfile_master} {
    set memory_llx [expr {min($memory_llx, [microns [[$inst getBBox] xMin]])}]
    set memory_urx [expr {max($memory_urx, [microns [[$inst getBBox] xMax]])}]
  }
}

# Each stretch keeps 1 um from the partitions' edges: a port at a stretch's
# end had its wire run along the partition's edge, beside its M4 pins, and
# broke their spacing
set margin 1.0
set stretch [dict create \
  channel    [list [expr {[microns [$part_box yMax]] + $margin}] [expr {[microns [$north_box yMin]] - $margin}]] \
  spine      [list [expr {$spine_llx + $margin}] [expr {$spine_urx - $margin}]] \
  spine_west [list [expr {$spine_llx + $margin}] $memory_llx] \
  spine_east [list $memory_urx [expr {$spine_urx - $margin}]]]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
foreach {pattern edge part} $pin_sides {
  lassign [dict get $stretch $part] begin end
  set_io_pin_constraint -pin_names [get_ports $pattern] -region $edge:$begin-$end
}
# North and south pins keep off M7, and off the stretches under each pair of
# M7 supply straps, whose via stacks to the rails at the die's edge pass
# through M5; a pin there is shorted or shut in
lassign $m7_straps m7_offset m7_width m7_spacing m7_pitch
set excluded {}
for {set x $m7_offset} {$x < $die_width} {set x [expr {$x + $m7_pitch}]} {
  set begin [expr {max(0.0, $x - 0.2)}]
  set end   [expr {min($die_width, $x + 2 * $m7_width + $m7_spacing + 0.2)}]
  foreach edge {top bottom} {
    lappend excluded -exclude $edge:$begin-$end
  }
}
place_pins -hor_layers {M4 M6} -ver_layers M5 -min_distance 2 -min_distance_in_tracks {*}$excluded

save_stage 3_pins
