# ============================================================================
# macros.tcl : partition SRAM row and pin channels
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fvt_part/settings.tcl

open_stage 1_floorplan
set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Banks
# ----------------------------------------------------------------------------
# The SRAMs of a bank carry its number in their instance name, and within a
# bank the one that sorts first holds ways 0 and 1
set banks [dict create]
foreach inst [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
                [$block getInsts]] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  if {![regexp $sram_bank_key [$inst getName] -> bank]} {
    error "no bank number in [$inst getName]"
  }
  dict lappend banks $bank $inst
}
if {[dict size $banks] != 2 || [llength [concat {*}[dict values $banks]]] != 4} {
  error "expected two banks of two $sram_master, found [lmap inst [concat {*}[dict values $banks]] {$inst getName}]"
}

# ----------------------------------------------------------------------------
# SRAM row along the north edge
# ----------------------------------------------------------------------------
# The north edge of the R0 master faces away from the die centre in every
# copy, and the row starts at the west edge. Each bank is a mirrored pair, MY then R0, with its pins (all on the
# left edge, M4) facing a shared channel. 15 um holds the two halos of 2 um
# and 11 um of rows for the hold buffers that every SRAM input needs; the
# wires of the 534 pins turn up to M5 and M6 over the macros, so the channel
# does not carry them all.
set core     [$block getCoreArea]
set core_llx [microns [$core xMin]]
set core_ury [microns [$core yMax]]
set master   [[ord::get_db] findMaster $sram_master]
set width    [microns [$master getWidth]]
set height   [microns [$master getHeight]]

set row_height 0.270
set y [expr {$core_ury - $height}]
set y [expr {floor(($y - [microns [$core yMin]]) / $row_height) * $row_height + [microns [$core yMin]]}]
set y [y_on_pin_tracks $master $y]
set x $core_llx
set index 0
foreach {bank pair} $banks {
  foreach inst $pair {
    set orient [lindex $sram_orients $index]
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus FIRM
    if {$orient eq "MY"} {
      set channel_llx [expr {$x + $width}]
      set x [expr {$x + $width + $pin_channel}]
    } else {
      set x [expr {$x + $width}]
    }
    incr index
  }

  # A soft blockage keeps logic out of the channel in global placement and
  # leaves its rows to the SRAM inputs' hold buffers, which come later
  create_blockage -region [list $channel_llx $y [expr {$channel_llx + $pin_channel}] $core_ury] \
    -soft
}

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts [format "macro %-40s %-4s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
      [microns [$box xMin]] [microns [$box yMin]]]
  }
}

save_stage 2_macros
