# CLOCK ARRIVALS
proc edge_time {clock edge} {
  set waveform [[get_clocks $clock] waveform]
  return [expr {$edge eq "^" ? [lindex $waveform 0] : [lindex $waveform 1]}]
}

# {clock {early late route}} of the rising arrivals at a pin, in ps.
proc rising_arrivals {pin} {
  set found {}
  set vertex [lindex [$pin vertices] 0]
  foreach delay {min max} {
    set paths [$vertex path_iterator rise $delay]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {\^(?:min|max) (\S+) ([\^v])} [$path tag] -> clock edge]} {
        error "cannot read the clock of a path at [get_full_name $pin]: [$path tag]"
      }
      set time [expr {[$path arrival] * 1e12 - [edge_time $clock $edge]}]
      if {$delay eq "min"} {
        if {![dict exists $found $clock early] || $time < [dict get $found $clock early]} {
          dict set found $clock early $time
        }
      } elseif {![dict exists $found $clock late] || $time > [dict get $found $clock late]} {
        dict set found $clock late $time
        dict set found $clock route [lreverse [$path pins]]
      }
    }
    $paths finish
  }
  set result {}
  dict for {clock values} $found {
    if {![dict exists $values early] || ![dict exists $values late]} {
      error "[get_full_name $pin] has only one of the early and late arrivals of $clock"
    }
    lappend result $clock [list [dict get $values early] [dict get $values late] [dict get $values route]]
  }
  return $result
}

# Arrivals of a pin that is no sink, such as a clock gate's clock pin or a pin of the tree.
proc remember {pin} {
  global clock_latency clock_route clock_known
  set clock_known($pin) 1
  foreach {clock values} [rising_arrivals $pin] {
    set clock_latency($pin,$clock) [lrange $values 0 1]
    set clock_route($pin,$clock) [lindex $values 2]
  }
}

# The lane instance that holds a pin, or top.
proc part_of {pin} {
  if {[regexp {^(u_lane\d+)/} [get_full_name $pin] -> lane]} {
    return $lane
  }
  return top
}

# SINKS AND GATES
# For the rising edge of each clock at every register and SRAM clock pin:
#   clock_latency(PIN,CLOCK)  {early late} in ps from the clock's ideal edge
#   clock_route(PIN,CLOCK)    pins of the late clock path, from the root to PIN
#   clock_sinks(CLOCK)        register and SRAM clock pins of CLOCK
# A clock gate's clock pin goes to clock_gates(CLOCK), as a cell of the tree and no sink.
# So does a divider's, whose output leads within two cells to the root of a generated
# clock.
array unset clock_latency
array unset clock_route
array unset clock_sinks
array unset clock_gates
array unset clock_known
set generated_roots {}
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    foreach source [get_property $clock sources] {
      lappend generated_roots [get_full_name $source]
    }
  }
}
foreach pin [all_registers -clock_pins] {
  set gate 0
  foreach output [get_pins -of_objects [$pin instance] -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      set gate 1
    }
    foreach reached [get_fanout -from $output -flat -levels 2 -trace_arcs all] {
      if {[get_full_name $reached] in $generated_roots} {
        set gate 1
      }
    }
  }
  set clock_known($pin) 1
  foreach {clock values} [rising_arrivals $pin] {
    lassign $values early late path
    set clock_latency($pin,$clock) [list $early $late]
    set clock_route($pin,$clock) $path
    if {$gate} {
      lappend clock_gates($clock) $pin
    } else {
      lappend clock_sinks($clock) $pin
    }
  }
}
foreach clock [array names clock_sinks] {
  puts "clock $clock: [llength $clock_sinks($clock)] sinks, [expr {[info exists clock_gates($clock)] ? [llength $clock_gates($clock)] : 0}] gates"
}
