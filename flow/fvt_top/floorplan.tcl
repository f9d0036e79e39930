# ============================================================================
# floorplan.tcl : top die, rows and monitor keep-out
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fvt_top/settings.tcl

read_layouts
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Die
# ----------------------------------------------------------------------------
# The partitions fill the four corners. The spine between the columns holds
# the top's own logic (12,000 cells, about 1,800 um2), both 64x64 queue
# macros and the keep-out, and leaves 15 um on each side of the keep-out for
# the south partitions' buses, about 520 wires on M3, M5 and M7. Between
# the rows, a 10 um channel carries the descriptors in from the west edge
# and the verdicts out to the east edge. Partitions of 128 um give 326 x
# 266 um, 6:5.
set master [[ord::get_db] findMaster $partition_master]
set part_width  [microns [$master getWidth]]
set part_height [microns [$master getHeight]]

# The core is the whole die, so the die is a whole number of rows and
# sites. Of the heights near two partitions and 10 um, the one is taken
# whose north partitions' origins lie on a multiple of the M4 pitch, which
# keeps the pins of all four copies on the top's tracks; such heights come
# every 2.16 um, so the channel stays within about 1.1 um of 10 um.
set row_height 0.270
set site_width 0.054
set spine   [expr {round($spine_width / $site_width) * $site_width}]
set part_nm [expr {int(round($part_height * 1000))}]
set best    {}
for {set rows [expr {int(floor((2 * $part_height + $channel_width - 2.2) / $row_height))}]} \
    {$rows * $row_height <= 2 * $part_height + $channel_limit} {incr rows} {
  set height_nm [expr {$rows * 270}]
  set channel   [expr {($height_nm - 2 * $part_nm) / 1000.0}]
  if {($height_nm - $part_nm) % 48 == 0 && $channel > 0 &&
      ($best eq {} || abs($channel - $channel_width) < abs([lindex $best 1] - $channel_width))} {
    set best [list $rows $channel]
  }
}
lassign $best rows channel

set die_width  [expr {2 * $part_width + $spine}]
set die_height [expr {$rows * $row_height}]
initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list 0 0 $die_width $die_height]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: partition %.3f x %.3f um, channel %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $part_width $part_height $channel $die_width $die_height [expr {$die_width / $die_height}]]

# ----------------------------------------------------------------------------
# Monitor keep-out
# ----------------------------------------------------------------------------
# 40 x 40 um on the spine's centre line, 33 um south of the die centre. Its
# rows are cut, so that neither cells nor taps nor rails stand there, and
# every layer up to M7 is blocked; M8 and M9 pass over it.
set block [ord::get_db_block]
set keepout_llx [expr {$die_width / 2.0 - $keepout_size / 2.0}]
set keepout_lly [expr {$die_height / 2.0 - $keepout_south - $keepout_size / 2.0}]
set keepout_urx [expr {$keepout_llx + $keepout_size}]
set keepout_ury [expr {$keepout_lly + $keepout_size}]

set site [[lindex [$block getRows] 0] getSite]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [dbu $keepout_lly] || [$box yMin] >= [dbu $keepout_ury]} {
    continue
  }
  set name    [$row getName]
  set orient  [$row getOrient]
  set x_min   [$box xMin]
  set x_max   [$box xMax]
  set y       [$box yMin]
  set pitch   [$site getWidth]
  odb::dbRow_destroy $row
  set west_sites [expr {([dbu $keepout_llx] - $x_min) / $pitch}]
  set east_start [expr {$x_min + int(ceil(double([dbu $keepout_urx] - $x_min) / $pitch)) * $pitch}]
  set east_sites [expr {($x_max - $east_start) / $pitch}]
  odb::dbRow_create $block ${name}_west $site $x_min $y $orient HORIZONTAL $west_sites $pitch
  odb::dbRow_create $block ${name}_east $site $east_start $y $orient HORIZONTAL $east_sites $pitch
}

create_blockage -region [list $keepout_llx $keepout_lly $keepout_urx $keepout_ury]
foreach layer $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] \
    [dbu $keepout_llx] [dbu $keepout_lly] [dbu $keepout_urx] [dbu $keepout_ury]
}

save_stage 1_floorplan
