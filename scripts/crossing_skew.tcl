source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

# LIMITS
set skew_limit $::env(CROSSING_SKEW_LIMIT)
set fast_clock clk_core
set slow_clocks {clk_tbl clk_mnt}

# CLOCK PIN OF AN ENDPOINT
# A crossing ends at a register's data or scan pin. The clock pin of that cell gives the
# capture arrival. A path to a clock gate's enable returns nothing: the gate is a cell of the
# tree, high above the registers it feeds, and its own gating check times that path.
proc clock_pin {pin} {
  global clock_known
  set cell [$pin instance]
  foreach output [get_pins -of_objects $cell -filter "direction == output"] {
    if {[sta::is_clock $output]} {
      return ""
    }
  }
  set found ""
  foreach input [get_pins -of_objects $cell -filter "direction == input"] {
    if {[sta::is_clock $input]} {
      set found $input
    }
  }
  if {$found eq ""} {
    error "[get_full_name $pin] has no clock pin"
  }
  if {![info exists clock_known($found)]} {
    remember $found
  }
  return $found
}

# COMMON PATH WITH EACH DIVIDER
# A divided clock's path starts at its divider, which clk_core clocks. A clk_core sink
# shares its path with a divided clock's sinks up to the pin where the sink's route leaves
# the divider's route, and the late less early arrival there is the pessimism that the pair
# does not have.
foreach clock $slow_clocks {
  set root [lindex [get_clocks $clock] 0]
  set divider {}
  foreach source [get_fanin -to [$root sources] -startpoints_only] {
    if {[info exists clock_latency($source,$fast_clock)]} {
      lappend divider $source
    }
  }
  if {[llength $divider] != 1} {
    error "$clock comes from [llength $divider] $fast_clock registers, not one divider"
  }
  set divider_route($clock) $clock_route([lindex $divider 0],$fast_clock)
  foreach node $divider_route($clock) {
    set on_divider($clock,$node) 1
  }
  puts "$clock divider: [get_full_name [lindex $divider 0]]"
}

proc common_spread {pin slow} {
  global clock_route on_divider clock_latency clock_known fast_clock spread_cache
  if {[info exists spread_cache($pin,$slow)]} {
    return $spread_cache($pin,$slow)
  }
  set common ""
  foreach node $clock_route($pin,$fast_clock) {
    if {![info exists on_divider($slow,$node)]} {
      break
    }
    set common $node
  }
  set spread 0.0
  if {$common ne ""} {
    if {![info exists clock_known($common)]} {
      remember $common
    }
    lassign $clock_latency($common,$fast_clock) early late
    set spread [expr {$late - $early}]
  }
  set spread_cache($pin,$slow) $spread
  return $spread
}

# REGISTER PAIRS
# Every endpoint that a path reaches from the other clock, paired with each register of that
# clock in its fan-in. The skew of a pair is the larger of late launch less early capture and
# late capture less early launch, less the common pessimism. A register pair met through a
# second endpoint of the same cell counts once.
set pairs {}
set worst {}
set count 0
set gate_ends 0
foreach slow $slow_clocks {
  foreach {launch capture} [list $fast_clock $slow $slow $fast_clock] {
    set ends [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] \
      -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
    foreach end $ends {
      set endpoint [$end pin]
      set capture_pin [clock_pin $endpoint]
      if {$capture_pin eq ""} {
        incr gate_ends
        continue
      }
      if {![info exists clock_latency($capture_pin,$capture)]} {
        error "$capture does not reach [get_full_name $capture_pin]"
      }
      lassign $clock_latency($capture_pin,$capture) capture_early capture_late
      set part [part_of $endpoint]
      foreach start [get_fanin -to $endpoint -startpoints_only] {
        if {![info exists clock_latency($start,$launch)]} {
          continue
        }
        if {[info exists paired($start,$capture_pin)]} {
          continue
        }
        set paired($start,$capture_pin) 1
        lassign $clock_latency($start,$launch) launch_early launch_late
        set core_pin [expr {$launch eq $fast_clock ? $start : $capture_pin}]
        set spread [common_spread $core_pin $slow]
        set skew [expr {max($launch_late - $capture_early, $capture_late - $launch_early) - $spread}]
        incr count
        set group "$part $launch $capture"
        if {![dict exists $pairs $group] || $skew > [lindex [dict get $pairs $group] 1]} {
          dict set pairs $group [list [expr {[dict exists $pairs $group] ? [lindex [dict get $pairs $group] 0] + 1 : 1}] \
            $skew $start $capture_pin]
        } else {
          dict set pairs $group [lreplace [dict get $pairs $group] 0 0 [expr {[lindex [dict get $pairs $group] 0] + 1}]]
        }
        if {$skew > $skew_limit} {
          lappend worst [list $skew $start $capture_pin]
        }
      }
    }
  }
}
if {!$count} {
  error "no register pair crosses between $fast_clock and $slow_clocks"
}

# REPORT
set report [open $::env(CROSSING_REPORT) w]
set header "Crossing skew of hpe_top, flat, corner $corner, mode $mode, limit $skew_limit ps"
puts $report $header
puts $report [string repeat = [string length $header]]
puts $report ""
puts $report "Skew of a register pair: the larger of late launch less early capture and late"
puts $report "capture less early launch clock arrival, with 5% OCV, less the pessimism of the"
puts $report "path that the two clocks share ahead of the divider."
puts $report ""
puts $report [format "%-8s %-8s %-8s %8s %9s  %s" part launch capture pairs skew_ps "worst pair (launch, capture)"]
set overall {-1e9}
foreach group [lsort -dictionary [dict keys $pairs]] {
  lassign [dict get $pairs $group] number skew start capture_pin
  lassign $group part launch capture
  puts $report [format "%-8s %-8s %-8s %8d %9.1f  %s, %s" $part $launch $capture $number $skew \
    [get_full_name $start] [get_full_name $capture_pin]]
  if {$skew > [lindex $overall 0]} {
    set overall [list $skew $part $start $capture_pin]
  }
}
puts $report ""
puts $report [format "%d pairs, worst %.1f ps in %s" $count [lindex $overall 0] [lindex $overall 1]]
puts $report [format "%d crossing paths end at a clock gate's enable and are left to its gating check" $gate_ends]
if {[llength $worst]} {
  puts $report ""
  puts $report "Pairs over the limit ([llength $worst]), worst first:"
  foreach item [lrange [lsort -real -decreasing -index 0 $worst] 0 199] {
    lassign $item skew start capture_pin
    puts $report [format "%9.1f  %s, %s" $skew [get_full_name $start] [get_full_name $capture_pin]]
  }
}
close $report

set file [open $::env(CROSSING_REPORT)]
puts [read $file]
close $file

lassign $overall skew part start capture_pin
set figure [format "%.1f ps at %s (%s to %s) over %d pairs against %s" $skew $part \
  [get_full_name $start] [get_full_name $capture_pin] $count $skew_limit]
if {[llength $worst]} {
  puts "CHECK crossing_skew FAIL $mode $corner: $figure"
  exit 1
}
puts "CHECK crossing_skew PASS $mode $corner: $figure"
