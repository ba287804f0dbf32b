source [file join [file dirname [info script]] common.tcl]

open_stage 5_global_place

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK TREE OF EACH FLOP
# Each flop is traced back through buffers to the clock generator's mux that roots its
# tree. The driver is found by pin direction, since a mux output that is a clock is not
# counted as a signal driver.
set roots [dict create \
  u_clock_gen.u_source_mux.u_cell clk_core \
  u_clock_gen.u_tbl_mux.u_cell clk_tbl \
  u_clock_gen.u_mnt_mux.u_cell clk_mnt]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

proc clock_tree {net} {
  global roots
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return ""
    }
    set inst [$driver getInst]
    if {[dict exists $roots [$inst getName]]} {
      return [dict get $roots [$inst getName]]
    }
    set input [lindex [lmap iterm [$inst getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}] 0]
    set net [$input getNet]
  }
  return ""
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set domain($inst) [clock_tree [[$inst findITerm CLK] getNet]]
    if {$domain($inst) eq ""} {
      error "no clock tree found for [$inst getName]"
    }
    lappend flops $inst
  }
}

# ORDER BY LOCATION
# Each tree is walked in bands across the core, alternate bands in opposite directions,
# clk_tbl first, then clk_core and clk_mnt. The chains are consecutive pieces of that
# walk, so a chain changes tree at most twice.
set core [$block getCoreArea]
set band_height [expr {double([$core dy]) / (3 * $SCAN_CHAINS)}]

proc walk {flops} {
  global band_height core
  set keyed {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    set band [expr {int(($y - [$core yMin]) / $band_height)}]
    set along [expr {$band % 2 ? $x : -$x}]
    lappend keyed [list $band $along $inst]
  }
  return [lmap item [lsort -index 0 -integer [lsort -index 1 -real $keyed]] {lindex $item 2}]
}

# The generator's own registers are clocked at the root of the trees, several hundred ps
# before the leaves, so a leaf flop behind them in a chain would miss hold by that much.
# They end the last chain instead, behind a leaf flop and ahead of the scan output. The
# dividers go first, since their outputs are clock roots and must not also drive the long
# wire to the scan output.
set generator {}
foreach pattern {u_clock_gen.*divider* u_clock_gen.*} {
  foreach inst $flops {
    if {[string match $pattern [$inst getName]] && $domain($inst) eq "clk_core" && $inst ni $generator} {
      lappend generator $inst
    }
  }
}
set order {}
foreach tree {clk_tbl clk_core clk_mnt} {
  lappend order {*}[walk [lmap inst $flops {expr {$domain($inst) eq $tree && $inst ni $generator ? $inst : [continue]}}]]
}
lappend order {*}$generator

# CHAIN ENDS
# A chain must not end on a flop whose data comes from another tree, which is where a
# crossing check looks for a synchronizer. Such a flop trades places with the one before.
proc fed_across {inst} {
  global domain
  set pending [list [[$inst findITerm D] getNet]]
  set seen {}
  while {[llength $pending] && [dict size $seen] < 20000} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      continue
    }
    set source [$driver getInst]
    if {[info exists domain($source)]} {
      if {$domain($source) ne $domain($inst)} {
        return 1
      }
      continue
    }
    foreach iterm [$source getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pending [$iterm getNet]
      }
    }
  }
  return 0
}

# A chain over the limit is stitched anyway and flagged in the summary, where the scan
# check reads it.
set count [llength $order]
set chains {}
set first 0
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set length [expr {$count / $SCAN_CHAINS + ($chain < $count % $SCAN_CHAINS)}]
  set members [lrange $order $first [expr {$first + $length - 1}]]
  for {set back 1} {$back < $length && [fed_across [lindex $members end]]} {incr back} {
    set last [lindex $members end]
    set members [lreplace $members end-1 end $last [lindex $members end-1]]
  }
  lappend chains $members
  incr first $length
}

# STITCHING
proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

proc root_net {tree} {
  global roots
  dict for {name root} $roots {
    if {$root eq $tree} {
      return [[[ord::get_db_block] findInst $name] findITerm Y]
    }
  }
}

set lockup_master [$db findMaster $SCAN_LOCKUP_CELL]
set report [open $build_dir/reports/scan_chains.txt w]
set lockups 0

for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set bit [expr {$SCAN_FIRST_BIT + $chain}]
  set members [lindex $chains $chain]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }
  set previous ""
  set position 0
  foreach inst $members {
    if {$previous ne "" && $domain($previous) ne $domain($inst)} {
      # Lockup latch, transparent while the launching clock is low, so the next tree
      # sees the bit half a cycle late and the trees' skew cannot break hold. Each side
      # of the latch then has half a period, so it stands midway between the two flops.
      set latch [odb::dbInst_create $block $lockup_master "scan_lockup_${chain}_$lockups"]
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[root_net $domain($previous)] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${chain}_${lockups}_q"]
      [$latch findITerm Q] connect $net
      lassign [$previous getLocation] x1 y1
      lassign [$inst getLocation] x2 y2
      $latch setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
      $latch setPlacementStatus PLACED
      puts $report [format "%d %5d lockup %s %s" $chain $position [$latch getName] $domain($previous)]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $report [format "%d %5d flop %s %s" $chain $position [$inst getName] $domain($inst)]
    set previous $inst
    incr position
  }

  # The RTL ties the top's scan outputs low. The port moves to the last flop, and the
  # tie cell goes.
  set scan_out [$block findBTerm "scan_out\[$bit\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $net
  if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]] && [llength [$tie_net getITerms]] == 1} {
    foreach iterm [$tie_net getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tie_net
  }
}
close $report
global_connect

set summary [open $build_dir/reports/scan_summary.txt w]
for {set chain 0} {$chain < $SCAN_CHAINS} {incr chain} {
  set members [lindex $chains $chain]
  set counts {clk_tbl 0 clk_core 0 clk_mnt 0}
  foreach inst $members {
    dict incr counts $domain($inst)
  }
  set line [format "chain %d (scan_in\[%d\]): %d flops, %s%s" $chain [expr {$SCAN_FIRST_BIT + $chain}] \
    [llength $members] $counts [expr {[llength $members] > $SCAN_CHAIN_LIMIT ? ", over the limit of $SCAN_CHAIN_LIMIT" : ""}]]
  puts $summary $line
  puts $line
}
puts $summary "lockup latches: $lockups"
close $summary

save_stage 6_scan_stitch
