# ============================================================================
# view_timing.tcl : one mode of a level's views timed alone
# ============================================================================

set began [clock milliseconds]
set level $::env(LEVEL)
set mode  $::env(MODE)
set label "$level $mode"
set problems 0

proc fail {text} {
  global label problems
  incr problems
  puts "FAIL $label: $text"
}

proc stop {text} {
  global label
  puts "FAIL $label: views not timed, $text"
  exit 1
}

proc seconds {since} {
  format %.1f [expr {([clock milliseconds] - $since) / 1000.0}]
}

# What a step prints; with_output_to_variable would also swallow its errors
proc output {step command} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $command} message]
  set text [sta::redirect_string_end]
  if {$status} {
    stop "$step stopped: $message"
  }
  return $text
}

# Warnings of a step, except those listed, mean that a view does not fit
# the others
proc quiet {step command {expected {}}} {
  foreach line [split [uplevel 1 [list output $step $command]] \n] {
    if {[regexp {^Warning (\d+)} $line -> id] && $id ni $expected} {
      fail "$step: $line"
    }
  }
}

foreach name {NETLIST SPEF SDC} {
  if {![file readable $::env($name)]} {
    stop "no file $::env($name)"
  }
}
if {![llength $::env(LIBS)]} {
  stop "no Liberty files given"
}

# ----------------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------------
# The kit's Liberty warns of its own timing groups (1212), and the fill and
# tap cells have none (198)
quiet "Liberty" {
  foreach file $::env(LIBS) {
    read_liberty $file
  }
} {1212}
quiet "netlist" {
  read_verilog $::env(NETLIST)
  link_design $level
} {198}
quiet "parasitics" {read_spef $::env(SPEF)}
quiet "constraints" {read_sdc $::env(SDC)}

set read [seconds $began]

# A clock gate's SE pin held against the mode's constant is expected (1521)
set start [clock milliseconds]
quiet "timing" {report_checks -path_delay min_max -format end} {1521}
puts "$label: views read in $read s, timed in [seconds $start] s"

# ----------------------------------------------------------------------------
# Endpoints and clocks
# ----------------------------------------------------------------------------
set text [output "check_setup" {
  check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay \
    -no_clock -multiple_clock -generated_clocks -loops
}]
foreach line [split [string trim $text] \n] {
  if {$line ne ""} {
    fail "check_setup: [string trim $line]"
  }
}

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------
# A port is timed when a setup or hold path passes it. An input that the
# mode's case analysis holds, or that drives no cell, has nothing to time.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

set count [dict create timed 0 held 0 unloaded 0]
set held {}
foreach port [concat [all_inputs] [all_outputs]] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  set direction [get_property $port direction]
  set pin [sta::get_port_pin $port]
  set net [[$pin term] net]
  set loads [expr {$net eq "NULL" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
  if {$direction eq "input" && [sta::pin_case_logic_value $pin] in {0 1}} {
    dict incr count held
    lappend held $name
  } elseif {$direction eq "input" && ![llength $loads]} {
    dict incr count unloaded
  } elseif {[get_property $port slack_max] ne "INF" || [get_property $port slack_min] ne "INF"} {
    dict incr count timed
  } elseif {[sta::pin_sim_logic_value $pin] in {0 1}} {
    fail "$direction $name is constant, so untimed"
  } else {
    fail "$direction $name is unconstrained"
  }
}

puts "$label: [dict get $count timed] ports timed, [dict get $count held] held by the mode\
  ([join $held {, }]), [dict get $count unloaded] inputs that drive no cell"
puts "$label: [sta::endpoint_count] endpoints"
puts "$label: worst setup slack [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]],\
  hold [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]]"
puts "$label: [expr {$problems ? "$problems problems" : "every port and endpoint constrained"}]"
exit [expr {$problems ? 1 : 0}]
