# ============================================================================
# image.tcl : layout picture from a stage's DEF
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set build_dir    $::env(PNR_DIR)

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

# Cells, macros, blockages and pins; wires and tracks would hide the
# placement at this scale
set options {}
foreach {control value} {
  Layers/*             false
  Tracks/*             false
  Misc/Instances/Names false
} {
  lappend options -display_option [list $control $value]
}
save_image -width $::env(IMAGE_WIDTH) {*}$options $::env(IMAGE)
