# LIMITS
# {level ps}, the smallest set_max_transition -clock_path of each level's SDC of this mode.
# Every file in constraints/ is read, so that a limit in the lane's constraints is also
# measured on the lanes of the flat design.
set mode $::env(CHECK_MODE)
set limits {}
foreach sdc [lsort [glob -directory constraints *.sdc]] {
  if {![regexp {^(hpe_\w+)\.(\w+)\.sdc$} [file tail $sdc] -> level sdc_mode]} {
    error "cannot tell the level and mode of $sdc"
  }
  set file [open $sdc]
  set text [read $file]
  close $file
  foreach line [split [string map [list "\\\n" " "] $text] "\n"] {
    if {![regexp {^\s*set_max_transition\s} $line] || ![regexp {\s-clock_path\s} $line]} {
      continue
    }
    set value ""
    foreach word [lrange [regexp -all -inline {\S+} $line] 1 end] {
      if {[string is double -strict $word]} {
        set value $word
        break
      }
      if {![string match -* $word]} {
        break
      }
    }
    if {$value eq ""} {
      error "cannot read the limit of $sdc: $line"
    }
    puts "$sdc: clock-path max transition $value ps"
    if {$sdc_mode eq $mode && (![dict exists $limits $level] || $value < [dict get $limits $level])} {
      dict set limits $level $value
    }
  }
}
if {![dict size $limits]} {
  puts "CHECK clock_slew PASS $mode $::env(CHECK_CORNER): no SDC of this mode sets set_max_transition -clock_path, so there is no limit to measure"
  exit 0
}

# SLEW AT EVERY PIN OF THE TREES
# The pins of every clock path from a root to a register, SRAM or clock gate: buffers,
# inverters, gates, muxes and the clock pins themselves.
source [file join [file dirname [info script]] flat_design.tcl]
source [file join [file dirname [info script]] clock_arrivals.tcl]

set tree {}
foreach key [array names clock_route] {
  foreach pin $clock_route($key) {
    dict set tree $pin 1
  }
}

set over {}
set worst {-1e9 {} 0}
set measured 0
foreach pin [dict keys $tree] {
  set name [get_full_name $pin]
  set level [expr {[regexp {^u_lane\d+/} $name] ? "hpe_lane" : "hpe_top"}]
  set limit ""
  foreach candidate [list hpe_top $level] {
    if {[dict exists $limits $candidate] && ($limit eq "" || [dict get $limits $candidate] < $limit)} {
      set limit [dict get $limits $candidate]
    }
  }
  if {$limit eq ""} {
    continue
  }
  set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
  incr measured
  if {$slew - $limit > [lindex $worst 0] - [lindex $worst 2]} {
    set worst [list $slew $name $limit]
  }
  if {$slew > $limit} {
    lappend over [list $slew $name $limit]
  }
}
if {!$measured} {
  error "no clock-tree pin was measured"
}

puts [format "%d clock-tree pins measured" $measured]
foreach item [lrange [lsort -real -decreasing -index 0 $over] 0 19] {
  puts [format "%8.1f ps  %s (limit %s)" {*}$item]
}
lassign $worst slew name limit
set figure [format "worst %.1f ps at %s against %s, over %d pins" $slew $name $limit $measured]
if {[llength $over]} {
  puts "CHECK clock_slew FAIL $mode $corner: [llength $over] pins over their limit, $figure"
  exit 1
}
puts "CHECK clock_slew PASS $mode $corner: $figure"
