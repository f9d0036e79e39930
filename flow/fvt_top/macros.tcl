# ============================================================================
# macros.tcl : partition copies and queue memories
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fvt_top/settings.tcl

open_stage 1_floorplan
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Each copy sits in its corner, turned so that its ports (east edge, lower
# half of the master) face the die centre and its SRAM row the die edge.
set master      [[ord::get_db] findMaster $partition_master]
set part_width  [microns [$master getWidth]]
set part_height [microns [$master getHeight]]
set die_width   [microns [$die xMax]]
set die_height  [microns [$die yMax]]

foreach {name place} $partitions {
  lassign $place orient column row
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $partition_master} {
    error "no partition copy $name"
  }
  set x [expr {$column eq "west" ? 0.0 : $die_width - $part_width}]
  set y [expr {$row eq "south" ? 0.0 : $die_height - $part_height}]
  place_macro -macro_name $name -location [list $x $y] -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# Queue memories
# ----------------------------------------------------------------------------
# Both 64x64 macros stand at the spine's north end, next to the update and
# expiry ports. Like the SRAMs in the partition they form a mirrored pair,
# MY then R0, whose left-edge pins face a shared channel; the update queue's
# memory is the western one, beside the update ports.
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $regfile_master} {
    continue
  }
  if {[string match *upd* [$inst getName]]} {
    set memories [linsert $memories 0 $inst]
  } else {
    lappend memories $inst
  }
}
if {[llength $memories] != 2} {
  error "expected two $regfile_master, found [llength $memories]"
}

set master [[ord::get_db] findMaster $regfile_master]
set width  [microns [$master getWidth]]
set height [microns [$master getHeight]]
set row_height 0.270
set site_width 0.054
set y [expr {floor(([microns [$core yMax]] - $height) / $row_height) * $row_height}]
set y [y_on_pin_tracks $master $y]
set x [expr {round(($die_width / 2.0 - $regfile_channel / 2.0 - $width) / $site_width) * $site_width}]
place_macro -macro_name [[lindex $memories 0] getName] -location [list $x $y] -orientation MY -exact
set x [expr {$x + $width + $regfile_channel}]
place_macro -macro_name [[lindex $memories 1] getName] -location [list $x $y] -orientation R0 -exact
foreach inst $memories {
  $inst setPlacementStatus FIRM
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-24s %-4s %8.3f %8.3f %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
  }
}

save_stage 2_macros
