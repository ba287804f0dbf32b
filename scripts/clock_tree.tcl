source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

# LIMITS
set insertion_limits $::env(INSERTION_LIMITS)
set skew_limit $::env(SKEW_LIMIT)
set insertion_failures {}
set skew_failures {}

# INSERTION DELAY
# The late arrival at each sink, per lane and for the top's own sinks.
puts [format "%-10s %-8s %7s %10s %10s %8s" clock part sinks early_ps late_ps limit]
foreach clock [lsort [array names clock_sinks]] {
  set parts {}
  foreach pin $clock_sinks($clock) {
    lassign $clock_latency($pin,$clock) early late
    set part [part_of $pin]
    if {![dict exists $parts $part]} {
      dict set parts $part [list 0 $early $late $pin]
    }
    lassign [dict get $parts $part] count low high worst
    if {$late > $high} {
      set high $late
      set worst $pin
    }
    dict set parts $part [list [incr count] [expr {min($low, $early)}] $high $worst]
  }
  set limit [expr {[dict exists $insertion_limits $clock] ? [dict get $insertion_limits $clock] : ""}]
  foreach part [lsort -dictionary [dict keys $parts]] {
    lassign [dict get $parts $part] count low high worst
    puts [format "%-10s %-8s %7d %10.1f %10.1f %8s" $clock $part $count $low $high $limit]
    if {$limit ne "" && $high > $limit} {
      lappend insertion_failures [format "%s %.1f ps at %s against %s" $clock $high [get_full_name $worst] $limit]
    }
  }
}

foreach clock [dict keys $insertion_limits] {
  if {![info exists clock_sinks($clock)]} {
    lappend insertion_failures "$clock reaches no sink"
  }
}

# SKEW WITHIN EACH DOMAIN
# The largest late arrival at one sink less the earliest at another, less the pessimism of
# their common path (late less early arrival at the pin where the two paths part), over all
# pairs of sinks of the clock. The clock paths form a tree, so each branching pin compares
# the latest sink of one branch with the earliest of another.
proc node_spread {pin clock} {
  global clock_latency clock_known
  if {![info exists clock_known($pin)]} {
    remember $pin
  }
  if {![info exists clock_latency($pin,$clock)]} {
    error "no arrival of $clock at [get_full_name $pin]"
  }
  lassign $clock_latency($pin,$clock) early late
  return [expr {$late - $early}]
}

# {late late_sink early early_sink skew pair} of the subtree below pin. At a branching pin
# the worst pair takes the latest sink of one branch and the earliest of another, so the two
# latest and two earliest branches are enough.
proc subtree {pin clock} {
  global children clock_latency
  if {![info exists children($pin)]} {
    lassign $clock_latency($pin,$clock) early late
    return [list $late $pin $early $pin -1e9 {}]
  }
  set best [list -1e9 {}]
  set lates {}
  set earlies {}
  set index 0
  foreach child $children($pin) {
    set result [subtree $child $clock]
    if {[lindex $result 4] > [lindex $best 0]} {
      set best [lrange $result 4 5]
    }
    lappend lates [list [lindex $result 0] [lindex $result 1] $index]
    lappend earlies [list [lindex $result 2] [lindex $result 3] $index]
    incr index
  }
  set lates [lrange [lsort -real -decreasing -index 0 $lates] 0 1]
  set earlies [lrange [lsort -real -increasing -index 0 $earlies] 0 1]
  if {$index > 1} {
    set spread [node_spread $pin $clock]
    foreach late $lates {
      foreach early $earlies {
        if {[lindex $late 2] == [lindex $early 2]} {
          continue
        }
        set skew [expr {[lindex $late 0] - [lindex $early 0] - $spread}]
        if {$skew > [lindex $best 0]} {
          set best [list $skew [list [lindex $late 1] [lindex $early 1]]]
        }
      }
    }
  }
  return [list {*}[lrange [lindex $lates 0] 0 1] {*}[lrange [lindex $earlies 0] 0 1] {*}$best]
}

puts ""
puts [format "%-10s %8s %10s  %s" clock skew_ps limit "late sink, early sink"]
foreach clock [lsort [array names clock_sinks]] {
  array unset children
  set roots {}
  foreach pin $clock_sinks($clock) {
    set parent ""
    foreach node $clock_route($pin,$clock) {
      if {$parent eq ""} {
        dict set roots $node 1
      } elseif {![info exists seen($parent,$node)]} {
        set seen($parent,$node) 1
        lappend children($parent) $node
      }
      set parent $node
    }
  }
  array unset seen
  if {[dict size $roots] != 1} {
    error "$clock has [dict size $roots] roots"
  }
  lassign [subtree [lindex [dict keys $roots] 0] $clock] late - early - skew pair
  lassign $pair late_sink early_sink
  if {$late_sink eq ""} {
    puts [format "%-10s %8s %10s  %s" $clock - $skew_limit "one sink"]
    continue
  }
  puts [format "%-10s %8.1f %10s  %s, %s" $clock $skew $skew_limit \
    [get_full_name $late_sink] [get_full_name $early_sink]]
  if {$skew > $skew_limit} {
    lappend skew_failures [format "%s %.1f ps between %s and %s against %s" $clock $skew \
      [get_full_name $late_sink] [get_full_name $early_sink] $skew_limit]
  }
}

# RESULTS
set failed 0
if {[llength $insertion_limits]} {
  if {[llength $insertion_failures]} {
    puts "CHECK clock_tree FAIL $mode $corner insertion: [join $insertion_failures {; }]"
    set failed 1
  } else {
    puts "CHECK clock_tree PASS $mode $corner insertion: every lane and the top within [join $insertion_limits { }] ps"
  }
}
if {[llength $skew_failures]} {
  puts "CHECK clock_tree FAIL $mode $corner skew: [join $skew_failures {; }]"
  set failed 1
} else {
  puts "CHECK clock_tree PASS $mode $corner skew: every clock within $skew_limit ps"
}
exit $failed
