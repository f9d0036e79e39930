# ============================================================================
# floorplan.tcl : partition die, core and rows
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fvt_part/settings.tcl

read_layouts
read_libraries
read_verilog $::env(NETLIST)
link_design $design
read_sdc $::env(SDC)

# ----------------------------------------------------------------------------
# Area to place
# ----------------------------------------------------------------------------
# Flops are counted at the size of the scan flop that replaces them, so the
# utilization holds once scan is in. Planned: 21,000 cells of about 0.146 um2
# (3,070 um2) and four SRAMs of 16.72 x 84 um (5,618 um2) over 53% give a core
# of 16,400 um2, about 128 um square.
set db    [ord::get_db]
set block [ord::get_db_block]
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
  }
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($cell_area + $macro_area) / $utilization}]

# ----------------------------------------------------------------------------
# Core and die
# ----------------------------------------------------------------------------
set row_height 0.270
set site_width 0.054
set rows  [expr {int(round(sqrt($core_area * $aspect_ratio) / $row_height))}]
set sites [expr {int(ceil($core_area / ($rows * $row_height) / $site_width))}]
set core_width  [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]

# The die height is made an odd multiple of 24 nm (half the M4 pitch) by
# the top margin, so that the M4 pins of the MX and R180 copies at the top
# land on the top's tracks as well as those of the R0 and MY copies.
set die_width  [expr {$core_width + 2 * $core_margin}]
set height_nm  [expr {int(round(($core_height + 2 * $core_margin) * 1000))}]
set extra_nm   [expr {(24 - $height_nm % 48 + 48) % 48}]
set die_height [expr {($height_nm + $extra_nm) / 1000.0}]

initialize_floorplan -site asap7sc7p5t \
  -die_area  [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
                   [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, die %.3f x %.3f um, utilization %.1f%%" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

save_stage 1_floorplan
