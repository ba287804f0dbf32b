source [file join [file dirname [info script]] flat_design.tcl]

# WORST SLACK BY CLOCK
# Each path counts under the clock that captures it, and every clock of the mode gets a row,
# so a clock with no timed path shows as such.
proc clock_of {end} {
  set clock [$end target_clk]
  if {$clock eq "NULL" || $clock eq ""} {
    return unclocked
  }
  return [get_name $clock]
}

set rows {}
foreach clock [all_clocks] {
  foreach check {setup hold} {
    dict set rows [get_name $clock] $check {}
  }
}
foreach {check delay} {setup max hold min} {
  foreach end [find_timing_paths -path_delay $delay -group_path_count 1 -endpoint_path_count 1] {
    set clock [clock_of $end]
    set slack [expr {[$end slack] * 1e12}]
    set worst [expr {[dict exists $rows $clock $check] ? [dict get $rows $clock $check] : {}}]
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      dict set rows $clock $check [list $slack [get_full_name [$end pin]] 0]
    }
  }
  foreach end [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1] {
    set clock [clock_of $end]
    dict set rows $clock $check [lreplace [dict get $rows $clock $check] 2 2 \
      [expr {[lindex [dict get $rows $clock $check] 2] + 1}]]
  }
}

# REPORT
set failures {}
puts [format "%-6s %-4s %-10s %-6s %10s %9s  %s" mode corn clock check slack_ps failing endpoint]
dict for {clock checks} $rows {
  dict for {check worst} $checks {
    if {$worst eq ""} {
      puts [format "%-6s %-4s %-10s %-6s %10s %9s  %s" $mode $corner $clock $check - - "no timed path"]
      continue
    }
    lassign $worst slack endpoint count
    puts [format "%-6s %-4s %-10s %-6s %10.1f %9d  %s" $mode $corner $clock $check $slack $count $endpoint]
    if {$slack < 0} {
      lappend failures [format "%s %s %.1f ps at %s" $clock $check $slack $endpoint]
    }
  }
}

set key flat_timing
if {[llength $failures]} {
  puts "CHECK $key FAIL $mode $corner: [join $failures {; }]"
  exit 1
}
puts "CHECK $key PASS $mode $corner: no negative slack"
