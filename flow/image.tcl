# ============================================================================
# image.tcl : coloured layout picture of one level
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(PNR_DIR)
set width        $::env(IMAGE_WIDTH)

read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform_dir/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform_dir/lef/fakeram_256x128.lef
read_lef $platform_dir/lef/fakeregfile_64x64.lef
if {[info exists ::env(EXTRA_LEF)]} {
  foreach file $::env(EXTRA_LEF) {
    read_lef $file
  }
}
read_def $build_dir/$::env(IMAGE_STAGE).def

# ----------------------------------------------------------------------------
# Display
# ----------------------------------------------------------------------------
# Cells, blocks and the grid's top straps. Signal wires, tracks, names and
# the blocks' own obstructions would hide the placement at this scale.
gui::set_display_controls "Layers/*"                     visible false
gui::set_display_controls "Tracks/*"                     visible false
gui::set_display_controls "Nets/*"                       visible false
gui::set_display_controls "Misc/Instances/Names"         visible false
gui::set_display_controls "Misc/Instances/Blockages"     visible false
gui::set_display_controls "Blockages/Placement"          visible false
gui::set_display_controls "Instances/Physical/Fill cell" visible false

# Only VDD is drawn, because with VSS beside it the top's M8 and M9 straps
# cover the spine's cells
set grid_color "#ffb000"
gui::set_display_controls "Nets/Power" visible true
foreach layer $::env(IMAGE_GRID_LAYERS) {
  gui::set_display_controls "Layers/$layer" visible true
  gui::set_display_controls "Layers/$layer" color ${grid_color}c0
}

# Blocks, memories and keep-out by highlight group. The keep-out is the
# top's only hard placement blockage, and the partition's channels beside
# the SRAMs are soft ones.
set partitions [select -type Inst -filter Master=fvt_part -highlight 7]
set srams      [select -type Inst -filter Master=fakeram_256x128 -highlight 0]
set queues     [select -type Inst -filter Master=fakeregfile_64x64 -highlight 0]
set keepouts   [select -type Blockage -filter Soft=False -highlight 3]
gui::clear_selections

# ----------------------------------------------------------------------------
# Legend
# ----------------------------------------------------------------------------
set die        [[ord::get_db_block] getDieArea]
set die_x      [ord::dbu_to_microns [$die xMin]]
set die_y      [ord::dbu_to_microns [$die yMin]]
set die_width  [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]

set entries {}
if {$partitions > 0} {
  lappend entries "#6080ff" "partitions (fvt_part)"
}
if {$srams > 0} {
  lappend entries "#00e000" "256x128 SRAMs"
}
if {$queues > 0} {
  lappend entries "#00e000" "64x64 queue memories"
}
lappend entries "#c0c0c0" "standard cells"
lappend entries $grid_color "VDD straps, [join $::env(IMAGE_GRID_LAYERS) { and }]"
if {$keepouts > 0} {
  lappend entries "#ff40ff" "monitor keep-out"
}

# Title row, then three entries a row under the die, spaced in pixels
set pixel      [expr {$die_width / $width}]
set row_height [expr {28 * $pixel}]
set title      [format "%s, %.1f x %.1f um, %s" $::env(DESIGN) $die_width $die_height $::env(IMAGE_STAGE)]
add_label -position [list [expr {$die_x + 16 * $pixel}] [expr {$die_y - $row_height}]] \
  -anchor "left center" -color white -size 12 $title
set slot 0
foreach {color text} $entries {
  set x [expr {$die_x + (16 + ($slot % 3) * $width / 3) * $pixel}]
  set y [expr {$die_y - ($slot / 3 + 2) * $row_height}]
  add_label -position [list $x $y] -anchor "left center" -color $color -size 12 $text
  incr slot
}
set legend_height [expr {(($slot + 2) / 3 + 1.8) * $row_height}]

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
set area [list $die_x [expr {$die_y - $legend_height}] [expr {$die_x + $die_width}] [expr {$die_y + $die_height}]]
save_image -area $area -width $width $::env(IMAGE)
