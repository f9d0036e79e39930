# ============================================================================
# timing_procedures.tcl : procedures shared by the timing checks
# ============================================================================

# The clock and the mode ports reach every register, so they mark none.
# The chains' ends lie wherever stitching put them, and carry the shift
# period, so the scan ports are left out too.
set port_skip {core_clk scan_en test_mode scan_in scan_out}

# Ports of the partition in one direction, or its pins where it is an
# instance of the top
proc partition_ports {instance direction} {
  global port_skip
  if {$instance eq ""} {
    set pins [expr {$direction eq "input" ? [all_inputs] : [all_outputs]}]
  } else {
    set pins [get_pins -filter "direction == $direction" $instance/*]
  }
  set kept {}
  foreach pin $pins {
    set name [regsub {\[\d+\]$} [lindex [split [get_full_name $pin] /] end] {}]
    if {$name ni $port_skip} {
      lappend kept $pin
    }
  }
  return $kept
}

# Register clock pins of the cells that own the pins, on one side of the
# instance: inside it, or in the top. Clock gates are counted apart.
proc register_clocks {pins instance side} {
  set clocks {}
  set gates {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      continue
    }
    set name [get_full_name $pin]
    if {$instance ne "" && [string match $instance/* $name] != ($side eq "inside")} {
      continue
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell is_clock_gate]} {
      dict set gates [get_full_name $cell] 1
      continue
    }
    foreach clock [get_pins -of_objects $cell -filter is_register_clock] {
      dict set clocks [get_full_name $clock] $clock
    }
  }
  list [dict values $clocks] [dict size $gates]
}

# Early and late arrival of the clock's rising edge at a pin
proc rise_arrival {clock pin} {
  with_output_to_variable text {report_arrival -digits 3 $pin}
  set pattern [format {\(%s \^\) r ([-0-9.]+):([-0-9.]+)} $clock]
  if {![regexp $pattern $text -> early late]} {
    error "no rising arrival of $clock at [get_full_name $pin]"
  }
  list $early $late
}

# Count, earliest early, latest late, and the range of the midpoints,
# each arrival less the reference's midpoint
proc arrival_spread {clock pins {reference 0.0}} {
  if {![llength $pins]} {
    error "no registers to measure"
  }
  set early_min Inf
  set late_max -Inf
  set mid_min Inf
  set mid_max -Inf
  foreach pin $pins {
    lassign [rise_arrival $clock $pin] early late
    set mid [expr {($early + $late) / 2.0 - $reference}]
    set early_min [expr {min($early_min, $early - $reference)}]
    set late_max [expr {max($late_max, $late - $reference)}]
    set mid_min [expr {min($mid_min, $mid)}]
    set mid_max [expr {max($mid_max, $mid)}]
  }
  format "count %d early_min %.2f late_max %.2f mid_min %.2f mid_max %.2f" \
    [llength $pins] $early_min $late_max $mid_min $mid_max
}

# Parasitic annotation: drivers without parasitics whose net has a load,
# the first ten of them by name, and the count of loadless ones
proc annotation_lines {} {
  with_output_to_variable text {report_parasitic_annotation -report_unannotated}
  set lines {}
  set loaded 0
  set loadless 0
  set partial none
  set section none
  foreach line [split $text \n] {
    if {[regexp {^Found \d+ unannotated drivers} $line]} {
      set section unannotated
      continue
    }
    if {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set partial $count
      set section partial
      continue
    }
    if {$section ne "unannotated" || [string trim $line] eq ""} {
      continue
    }
    # A load is a pin one wire away, on another cell or a port
    set pin [get_pins [string trim $line]]
    set cell [get_full_name [get_cells -of_objects $pin]]
    set loads 0
    foreach reached [get_fanout -from $pin -pin_levels 1] {
      if {[string first $cell/ [get_full_name $reached]] != 0} {
        incr loads
      }
    }
    if {$loads} {
      incr loaded
      if {$loaded <= 10} {
        lappend lines "unannotated_driver [get_full_name $pin]"
      }
    } else {
      incr loadless
    }
  }
  lappend lines "annotation unannotated $loaded partial $partial loadless $loadless"
  join $lines \n
}
