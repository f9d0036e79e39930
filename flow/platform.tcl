# ============================================================================
# platform.tcl : ASAP7 views, corners and stage procedures
# ============================================================================

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM
set build_dir    $::env(PNR_DIR)
set design       $::env(DESIGN)

set_thread_count $::env(THREADS)

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# Synthesis may mix every Vt, so all three are loaded. The steps up to the
# clock tree work at the slow corner; repair after the tree loads the slow
# and fast corners together. The SRAMs have one view, read for each corner.
# A partition view whose name ends in a corner is read for that corner only.
# The files of each corner are kept for scenes of a second mode.
proc read_libraries {{corners slow}} {
  global lib_dir
  set several [expr {[llength $corners] > 1}]
  if {$several} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set kit    [dict get {slow SS typical TT fast FF} $corner]
    set option [expr {$several ? [list -corner $corner] : {}}]
    set files {}
    foreach vt {LVT RVT SLVT} {
      lappend files \
        $lib_dir/asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
        $lib_dir/asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz \
        $lib_dir/asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib
    }
    lappend files $lib_dir/fakeram_256x128.lib $lib_dir/fakeregfile_64x64.lib
    if {[info exists ::env(EXTRA_LIB)]} {
      foreach file $::env(EXTRA_LIB) {
        if {[string match *_$corner.lib $file] ||
            ![regexp {_(slow|typical|fast)\.lib$} $file]} {
          lappend files $file
        }
      }
    }
    foreach file $files {
      read_liberty {*}$option $file
    }
    dict set ::library_files $corner $files
  }
}

proc read_layouts {} {
  global platform_dir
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
}

# Wire values; M8 and M9 get the extraction rules' resistance, which the
# platform leaves out and without which the grid cannot be analysed, and
# M7's capacitance, since no signal runs there
proc set_wire_values {} {
  global platform_dir
  source $platform_dir/setRC.tcl
  set_layer_rc -layer M8 -resistance 8.4E-03 -capacitance 1.47030E-01
  set_layer_rc -layer M9 -resistance 8.9E-03 -capacitance 1.47030E-01
}

# Cells that the steps may add or size to
proc set_cell_choice {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
}

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
proc open_stage {stage {corners slow}} {
  global build_dir
  read_libraries $corners
  read_db $build_dir/$stage.odb
  read_sdc $::env(SDC)
  set_wire_values
  set_cell_choice
}

# Behind the tree the clocks are propagated, and the constraints are read
# again so that port delays count from the registers' mean clock arrival.
# Clock wires are estimated on M5, which has 19 ohm/um against the
# platform's 51.
proc use_clock_tree {} {
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  set_wire_rc -clock -layer M5
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

# Centre of a cell, pin or port shape
proc center {object} {
  set box [$object getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Input pins on a net
proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# A clock net, and a buffer placed at a location between two nets, for the
# clock tree stage's own branches
proc clock_net_create {name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  $net setSigType CLOCK
  return $net
}

proc clock_buffer_create {master name location input output} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}$location
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $inst
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A macro's y, lowered by less than a track pitch so that every signal pin
# on a horizontal layer lies on a track of that layer; the router reaches
# no pin between tracks. The macros here have their pins on one layer, all
# at one phase of its pitch.
proc y_on_pin_tracks {master y} {
  set block [ord::get_db_block]
  set pin_y {}
  set layer NULL
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        if {[[$box getTechLayer] getDirection] eq "HORIZONTAL"} {
          set layer [$box getTechLayer]
          lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        }
      }
    }
  }
  if {$layer eq "NULL"} {
    return $y
  }
  lassign [[$block findTrackGrid $layer] getGridPatternY 0] origin count step
  set lowered [expr {[dbu $y] - ([dbu $y] + [lindex $pin_y 0] - $origin) % $step}]
  foreach offset $pin_y {
    if {($lowered + $offset - $origin) % $step != 0} {
      error "the pins of [$master getName] lie at more than one phase of the $step track pitch"
    }
  }
  return [microns $lowered]
}

# ----------------------------------------------------------------------------
# Placed timing at the slow corner
# ----------------------------------------------------------------------------
# Ideal clocks and placement wires; the constraints carry the 5% on-chip
# variation of sign-off
proc report_placed_timing {name} {
  global build_dir
  file mkdir $build_dir/reports
  estimate_parasitics -placement
  set report $build_dir/reports/$name.timing.rpt
  report_checks -path_delay max -group_path_count 5 -format end > $report
  report_checks -path_delay max -group_path_count 5 -fields {fanout capacitance slew} >> $report
  report_checks -path_delay min -group_path_count 5 -format end >> $report
  set channel [open $report a]
  foreach command {{report_worst_slack -max} {report_worst_slack -min} report_tns report_design_area} {
    with_output_to_variable text {eval $command}
    puts -nonewline $channel $text
    puts -nonewline $text
  }
  close $channel
}

# ----------------------------------------------------------------------------
# Timing behind the tree, at each corner loaded
# ----------------------------------------------------------------------------
# Setup and hold at every corner, the clock tree's skew and latency, and the
# design area. Every line that the run table needs starts with "summary".
proc report_corner_timing {name} {
  global build_dir
  file mkdir $build_dir/reports
  set report $build_dir/reports/$name.timing.rpt
  set channel [open $report w]
  foreach scene [sta::scenes] {
    set corner [$scene name]
    foreach {side label} {max setup min hold} {
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -group_path_count 5 -format end
      }
      puts $channel "$label, $corner\n$text"
      with_output_to_variable text {
        report_checks -path_delay $side -scenes $corner -fields {fanout capacitance slew}
      }
      puts $channel $text
    }
    with_output_to_variable skew {report_clock_skew -scenes $corner -digits 1}
    with_output_to_variable latency {report_clock_latency -scenes $corner -digits 1}
    with_output_to_variable internal {
      report_clock_latency -scenes $corner -include_internal_latency -digits 1
    }
    puts $channel "clock tree, $corner\n$skew\n$latency"
    puts $channel "clock tree with the macros' own tree delay, $corner\n$internal"
  }
  foreach {label command} {
    "setup worst slack" {report_worst_slack -max -digits 1}
    "setup total slack" {report_tns -max -digits 1}
    "hold worst slack"  {report_worst_slack -min -digits 1}
    "hold total slack"  {report_tns -min -digits 1}
    "area"              report_design_area
  } {
    with_output_to_variable text {eval $command}
    set line "summary $name $label: [string trim $text]"
    puts $channel $line
    puts $line
  }
  close $channel
}
