# ============================================================================
# lean_clock.tcl : balancing runs of the free clock in small buffers
# ============================================================================
# Sourced by cts.tcl after the tree builder. Where the builder delays a
# branch of the free-running clock, it strings buffers of its own sizes one
# after another, each placed apart from the last. Each such run (buffers
# that drive one buffer and nothing else) gives way to stages of
# lean_buffer at the run's start, added until the run's last buffer, which
# keeps its place and size, sees its input arrive as before to within half a
# stage. Buffers that the flow places itself (named clock_*) stay.

proc lean_single_load {inst} {
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} {
    return NULL
  }
  set loads [net_loads $net]
  if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} {
    return NULL
  }
  set load [[lindex $loads 0] getInst]
  if {![string match BUF* [[$load getMaster] getName]] || [string match clock_* [$load getName]]} {
    return NULL
  }
  return $load
}

# Runs of the free-running net: lists of buffers, each driving the next
# alone; the last drives the branch
proc lean_runs {net} {
  set runs {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    # The planned buffers (named clock_*) are no part of a run
    if {[string match clock_* [$inst getName]]} {
      lappend runs {*}[lean_runs [[$inst findITerm Y] getNet]]
      continue
    }
    set run [list $inst]
    set next [lean_single_load $inst]
    while {$next ne "NULL"} {
      lappend run $next
      set inst $next
      set next [lean_single_load $inst]
    }
    if {[llength $run] >= 3} {
      lappend runs $run
    }
    lappend runs {*}[lean_runs [[$inst findITerm Y] getNet]]
  }
  return $runs
}

proc lean_arrival {inst} {
  return [get_property [get_pins [string map {\\ \\\\} [$inst getName]]/A] arrival_max_rise]
}

use_clock_tree
estimate_parasitics -placement
set lean_block [ord::get_db_block]
set lean_runs_found [lean_runs [[$lean_block findBTerm core_clk] getNet]]
set lean_removed 0
set lean_added 0
set lean_index 0
foreach run $lean_runs_found {
  set first [lindex $run 0]
  set last  [lindex $run end]
  set target [lean_arrival $last]
  set input  [[$first findITerm A] getNet]
  set location [$first getLocation]
  set last_name [$last getName]
  # The run's buffers before the last go; its last buffer hangs from the
  # run's input until stages come in front of it
  foreach inst [lrange $run 0 end-1] {
    set out [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $out
    incr lean_removed
  }
  set last [$lean_block findInst $last_name]
  [$last findITerm A] connect $input
  set stages 0
  set net $input
  while {1} {
    estimate_parasitics -placement
    set now [lean_arrival $last]
    if {$now + $lean_step / 2.0 >= $target} {
      break
    }
    [$last findITerm A] disconnect
    set next [clock_net_create clock_lean_${lean_index}_$stages]
    clock_buffer_create $lean_buffer clock_lean_${lean_index}_${stages}_buf $location $net $next
    [$last findITerm A] connect $next
    set net $next
    incr stages
    incr lean_added
  }
  puts [format "lean run %2d: %d buffers to %s replaced by %d stages; its input at %.1f ps, as built %.1f ps" \
    $lean_index [expr {[llength $run] - 1}] $last_name $stages $now $target]
  incr lean_index
}
puts "lean clock: $lean_index runs, $lean_removed buffers replaced by $lean_added stages of $lean_buffer"
