source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]

open_stage 4_global_place

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK TREE OF EACH FLOP
# The port that a clock pin reaches back through buffers, inverters and clock gates.
proc clock_port {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          set input $iterm
          break
        }
      }
    }
    set net [$input getNet]
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    lappend flops $inst
    set domain($inst) [clock_port [[$inst findITerm CLK] getNet]]
  }
}

# CHAINS BY LOCATION
# Each chain takes one horizontal band of the core with an equal share of the flops,
# chain 0 in the south beside the scan ports. Inside a band the clk_core flops come
# first and the clk_tbl flops after them, so the tree changes once, and each tree is
# walked west along the upper half of the band and back east along the lower half, so
# that the chain starts and ends at the east edge where its ports are. The chain starts
# in clk_core because scan_in is timed to it. A first flop on clk_tbl, whose root comes
# about 100 ps later, would need that much hold delay behind every scan input.
proc walk {flops} {
  set keyed [lmap inst $flops {list {*}[$inst getLocation] $inst}]
  set keyed [lsort -index 1 -integer $keyed]
  set half [expr {[llength $keyed] / 2}]
  set lower [lsort -index 0 -integer [lrange $keyed 0 [expr {$half - 1}]]]
  set upper [lsort -index 0 -integer -decreasing [lrange $keyed $half end]]
  return [lmap item [concat $upper $lower] {lindex $item 2}]
}

# One chain for each scan input port that the netlist has.
set chain_count 0
foreach bterm [$block getBTerms] {
  if {[regexp {^scan_in\[[0-9]+\]$} [$bterm getName]]} {
    incr chain_count
  }
}
if {!$chain_count} {
  error "the netlist has no scan_in ports"
}

set by_height [lmap item [lsort -index 1 -integer [lmap inst $flops {list {*}[$inst getLocation] $inst}]] {lindex $item 2}]
set count [llength $by_height]
set bands {}
set first 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$count / $chain_count + ($chain < $count % $chain_count)}]
  lappend bands [lrange $by_height $first [expr {$first + $length - 1}]]
  incr first $length
}

# CHAIN ENDS
# The last flop of the walk that is fed from its own tree moves to the end.
set chains {}
foreach band $bands {
  set table_flops {}
  set core_flops {}
  foreach inst $band {
    if {$domain($inst) eq "clk_tbl"} {
      lappend table_flops $inst
    } else {
      lappend core_flops $inst
    }
  }
  set members [concat [walk $core_flops] [walk $table_flops]]
  set tail_start [expr {[llength $table_flops] ? [llength $core_flops] : 0}]
  set index [expr {[llength $members] - 1}]
  while {$index > $tail_start && [fed_across [lindex $members $index]]} {
    incr index -1
  }
  set last [lindex $members $index]
  lappend chains [concat [lreplace $members $index $index] [list $last]]
}

# STITCHING
set lockup_master [$db findMaster $SCAN_LOCKUP_CELL]
set report [open $build_dir/reports/scan_chains.txt w]
set lockups 0

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set net [scan_in_net $chain]
  set previous ""
  set position 0
  foreach inst $members {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      set clock [[$block findBTerm $domain($previous)] getNet]
      set net [lockup_latch $lockup_master scan_lockup_$chain $net $clock scan_lockup_${chain}_output \
        {*}[$previous getLocation]]
      puts $report [format "%d %4d lockup %s %s" $chain $position scan_lockup_$chain $domain($previous)]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $report [format "%d %4d flop %s %s" $chain $position [$inst getName] $domain($inst)]
    set previous $inst
    incr position
  }

  move_scan_out $chain $net
}
close $report
global_connect

set summary [open $build_dir/reports/scan_summary.txt w]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set table [llength [lmap inst $members {expr {$domain($inst) eq "clk_tbl" ? 1 : [continue]}}]]
  set line [format "chain %d: %d flops (%d clk_tbl, %d clk_core)" $chain [llength $members] \
    $table [expr {[llength $members] - $table}]]
  puts $summary $line
  puts $line
}
puts $summary "lockup latches: $lockups"
close $summary

# CONSTRAINT AND SUPPLY CHECK
# Once the chains are stitched every endpoint must be timed and every supply pin joined.
check_setup -verbose > $build_dir/reports/check_setup.txt
if {[file size $build_dir/reports/check_setup.txt]} {
  error "constraints leave gaps, see $build_dir/reports/check_setup.txt"
}
set open_supplies 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_supplies
    }
  }
}
if {$open_supplies} {
  error "$open_supplies supply pins are not connected"
}

save_stage 5_scan_stitch
