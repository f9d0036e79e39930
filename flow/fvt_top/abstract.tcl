# ============================================================================
# abstract.tcl : top LEF and timing model of one corner
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fvt_top/settings.tcl

set corner   $::env(CORNER)
set view_dir $::env(VIEW_DIR)
read_libraries $corner
read_db $build_dir/final.odb

# The model is written from the constraints without set_driving_cell, which
# would count the clock ports' driver into every arc. The model writer also
# drops exceptions that name -to, and with them the reset ports' bounds,
# whose removal check would then stand as a hold of 460 ps; in this mode the
# reset ports reach only their synchronizers' asynchronous pins, so the
# bounds are given from the ports alone.
set source [open $::env(SDC)]
set sdc [open $build_dir/abstract_$corner.sdc w]
foreach line [split [read $source] \n] {
  if {[regexp {^\s*set_driving_cell} $line]} {
    continue
  }
  if {[regexp {^\s*set_(max_delay|false_path) .*-from \[get_ports \w+_rst_n\]} $line]} {
    regsub { -to \[all_registers -async_pins\]} $line {} line
  }
  puts $sdc $line
}
close $source
close $sdc
read_sdc $build_dir/abstract_$corner.sdc
set_wire_values

# Extracted wires and the built tree, with port delays from the mean
# clock arrival
extract_parasitics -for_timing -ext_model_file $platform_dir/rcx_patterns.rules
set ::clock_tree_built 1
read_sdc $build_dir/abstract_$corner.sdc
set_propagated_clock [all_clocks]

write_timing_model -library_name fvt_top_$corner -cell_name fvt_top $view_dir/fvt_top_$corner.lib

if {$corner ne "slow"} {
  exit
}

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The bumps land on the M9 straps, so those are the supply pins. The grid
# builder's slivers at the die edge, on M1, M2 and M8, are no place to
# connect the block and are left out.
set block [ord::get_db_block]
set m9    [[ord::get_db_tech] findLayer M9]
foreach name {VDD VSS} {
  set net   [$block findNet $name]
  set bterm [$block findBTerm $name]
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getTechLayer] eq $m9} {
        odb::dbBox_create $bpin $m9 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
  $bpin setPlacementStatus FIRM
}

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
# Every layer in use is closed over the die but for the pins, as in the
# partition's view. The monitor keep-out is then stated again under each of
# its layers, so that the chip sees it by name and place.
write_abstract_lef -bloat_occupied_layers $build_dir/fvt_top.bloated.lef

set keepout {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  dict lappend keepout [[$box getTechLayer] getName] \
    [format "     RECT  %.3f %.3f %.3f %.3f ;" \
       [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set source [open $build_dir/fvt_top.bloated.lef]
set lef [open $view_dir/fvt_top.lef w]
set in_obs 0
foreach line [split [string trimright [read $source] \n] \n] {
  puts $lef $line
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obs 1
  } elseif {[regexp {^\s*END\s*$} $line]} {
    set in_obs 0
  } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer] && [dict exists $keepout $layer]} {
    puts $lef [join [dict get $keepout $layer] \n]
    dict unset keepout $layer
  }
}
close $source
close $lef

if {[dict size $keepout] > 0} {
  error "keep-out layers not in the abstract's obstructions: [dict keys $keepout]"
}
