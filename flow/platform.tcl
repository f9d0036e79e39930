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
# Synthesis may mix every Vt, so all three are loaded. The steps work at the
# slow corner; a session loads one corner only. The SRAMs have one view.
proc read_libraries {{corner slow}} {
  global lib_dir
  set kit [dict get {slow SS typical TT fast FF} $corner]
  foreach vt {LVT RVT SLVT} {
    foreach file [list \
        asap7sc7p5t_AO_${vt}_${kit}_nldm_211120.lib.gz \
        asap7sc7p5t_INVBUF_${vt}_${kit}_nldm_220122.lib.gz \
        asap7sc7p5t_OA_${vt}_${kit}_nldm_211120.lib.gz \
        asap7sc7p5t_SIMPLE_${vt}_${kit}_nldm_211120.lib.gz \
        asap7sc7p5t_SEQ_${vt}_${kit}_nldm_220123.lib] {
      read_liberty $lib_dir/$file
    }
  }
  read_liberty $lib_dir/fakeram_256x128.lib
  read_liberty $lib_dir/fakeregfile_64x64.lib
  if {[info exists ::env(EXTRA_LIB)]} {
    foreach file $::env(EXTRA_LIB) {
      read_liberty $file
    }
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
proc open_stage {stage} {
  global build_dir
  read_libraries
  read_db $build_dir/$stage.odb
  read_sdc $::env(SDC)
  set_wire_values
  set_cell_choice
}

proc save_stage {stage} {
  global build_dir
  write_db $build_dir/$stage.odb
  write_def $build_dir/$stage.def
}

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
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
