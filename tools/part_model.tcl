# ============================================================================
# part_model.tcl : timing model of the synthesized partition
# ============================================================================

# The top's synthesis times its paths to and from the partitions by this
# model, so that it needs no layout of the partition
set out $env(OUT)

foreach lib [split [string trim [read [open $out/libraries.txt]]] \n] {
  read_liberty $lib
}
read_verilog $out/synth.v
link_design fvt_part

# Without input drivers, which the model would count into every arc
set ::timing_views 1
read_sdc $env(SDC)

write_timing_model -library_name fvt_part $out/fvt_part.lib
