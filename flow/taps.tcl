# ============================================================================
# taps.tcl : well taps and end caps
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/$design/settings.tcl

open_stage 3_pins
set block [ord::get_db_block]

# Taps take the Vt that most cells have
set count [dict create]
foreach inst [$block getInsts] {
  if {[regexp {_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
    dict incr count $vt
  }
}
set vt [lindex [lsort -stride 2 -index 1 -integer -decreasing $count] 0]
set tap TAPCELL_ASAP7_75t_$vt

# Every cell must lie within 30 um of a tap along both wells. Taps 25 um
# apart in a row, staggered in alternate rows, leave at most 12.5 um.
tapcell -distance 25 -tapcell_master $tap -endcap_master $tap \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

save_stage 4_taps
