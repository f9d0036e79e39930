# ============================================================================
# pdn.tcl : top power grid, M7 to M9 straps
# ============================================================================

source $::env(FLOW_DIR)/platform.tcl
source $::env(FLOW_DIR)/fvt_top/settings.tcl

open_stage 4_taps

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Core grid
# ----------------------------------------------------------------------------
# Bumps of each supply stand 50 um apart in a checkerboard, the array centred
# on the die. Under every bump column runs an M9 strap of each net, VDD
# 2.4 um west and VSS 2.4 um east of the column, so each bump lands on its
# own net's strap. M9 and M8 carry power alone and are filled densely: M9
# pairs, 1.6 um wide, every 10 um, five to a column pitch, and M8 pairs every
# 6.4 um, the least pitch that the grid builder takes for a pair. The first
# grid, with M9 pairs every 25 um and M8 pairs every 12.5 um, dropped 2.3% at
# the north end of the spine with the partitions' power on it. M7 straps,
# 0.544 um every 10.8 um, cross every partition's M6 supply pins and take
# 11% of the M7 tracks, the top's only north-south layer over the
# partitions. The spine's rails join M7 through via stacks, whose cuts are
# spread to a 78 nm pitch: at the grid builder's own pitch, V6 cuts stand
# 34 nm apart against the 45 nm that the rules ask. The top's share of the
# static drop is 1.8%.
set die_width    [microns [[[ord::get_db_block] getDieArea] xMax]]
set bump_pitch   50.0
set m9_pitch     10.0
set first_column [expr {($die_width - $bump_pitch * floor($die_width / $bump_pitch)) / 2.0}]
set m9_offset    [expr {fmod($first_column - 2.4 - 0.8 + 2.0 * $bump_pitch, $m9_pitch)}]

define_pdn_grid -name core -voltage_domains CORE -starts_with POWER
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
lassign $m7_straps m7_offset m7_width m7_spacing m7_pitch
add_pdn_stripe -grid core -layer M7 -width $m7_width -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset
add_pdn_stripe -grid core -layer M8 -width 1.6   -spacing 1.6  -pitch 6.4  -offset 3.0
add_pdn_stripe -grid core -layer M9 -width 1.6   -spacing 3.2  -pitch $m9_pitch -offset $m9_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Partitions
# ----------------------------------------------------------------------------
# Their supply pins are M6 straps. pdngen's V6 cuts stand 34 nm apart, under
# the 45 nm that the rules ask, so the cut pitch is set.
define_pdn_grid -name partition -voltage_domains CORE -macro -cells $partition_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch {0.34 0.08}

# ----------------------------------------------------------------------------
# Queue memories
# ----------------------------------------------------------------------------
# Their supply stripes are on M4, under no strap of the core grid, and the
# 8.4 um width of a macro need not hold a pair of the core's M7 straps. M5,
# M6 and M7 straps over each macro, as in the partition's grid, join them
# to the core's M8.
define_pdn_grid -name memory -voltage_domains CORE -macro -cells $regfile_master \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
add_pdn_stripe -grid memory -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 0.5
add_pdn_stripe -grid memory -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4  -offset 0.5
add_pdn_stripe -grid memory -layer M7 -width 0.544 -spacing 0.64  -pitch 4.32 -offset 0.5
add_pdn_connect -grid memory -layers {M4 M5}
add_pdn_connect -grid memory -layers {M5 M6}
add_pdn_connect -grid memory -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid memory -layers {M7 M8}

pdngen
check_power_grid -net VDD
check_power_grid -net VSS

save_stage 5_pdn
