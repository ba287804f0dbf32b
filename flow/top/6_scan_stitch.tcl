source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] .. scan_stitch.tcl]

open_stage 5_global_place

set db [ord::get_db]
set block [ord::get_db_block]

# CLOCK TREE OF EACH FLOP
# Each flop is traced back through buffers to the clock generator's mux that roots its
# tree.
set roots [dict create \
  u_clock_gen.u_source_mux.u_cell clk_core \
  u_clock_gen.u_tbl_mux.u_cell clk_tbl \
  u_clock_gen.u_mnt_mux.u_cell clk_mnt]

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
# walk, so a chain changes tree at most twice. The clk_core walk runs from the north edge
# down, so that each change of tree links two flops at the same edge of the core. Walked
# the same way, the link from the last clk_core flop in the north to the first clk_mnt flop
# in the south crossed the die, and its lockup latch missed setup at SS by 26 ps.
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

# The dividers are clocked at the root of the trees, several hundred ps before the
# leaves, so a leaf flop behind them in a chain would miss hold by that much. They end the
# last chain instead, behind a leaf flop and ahead of the scan output. The generator's
# other registers are clocked at leaves and join the walk.
set generator {}
foreach inst $flops {
  if {[string match u_clock_gen.*divider* [$inst getName]] && $domain($inst) eq "clk_core"} {
    lappend generator $inst
  }
}
set order {}
foreach tree {clk_tbl clk_core clk_mnt} {
  set walked [walk [lmap inst $flops {expr {$domain($inst) eq $tree && $inst ni $generator ? $inst : [continue]}}]]
  lappend order {*}[expr {$tree eq "clk_core" ? [lreverse $walked] : $walked}]
}
lappend order {*}$generator

# A register clocked at the root must not drive the scan output either, since sign-off
# holds the registers on port paths to the mean arrival. The clk_core leaf flop nearest
# the generator moves behind it, and a lockup latch clocked at the root, which the tree
# keeps there, holds its input for the half period that the leaf comes later.
lassign [[lindex $generator end] getLocation] generator_x generator_y
set tail ""
foreach inst $order {
  if {$domain($inst) ne "clk_core" || $inst in $generator} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {abs($x - $generator_x) + abs($y - $generator_y)}]
  if {$tail eq "" || $distance < $nearest} {
    set tail $inst
    set nearest $distance
  }
}
set order [lsearch -all -inline -not -exact $order $tail]
lappend order $tail

# CHAIN ENDS
# A chain that would end on a flop fed from another tree swaps that flop with the one
# before. A chain over the limit is stitched anyway and flagged in the summary, where the
# scan check reads it.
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
  set net [scan_in_net $bit]
  set previous ""
  set position 0
  foreach inst $members {
    if {$previous ne "" && ($domain($previous) ne $domain($inst) || ($previous in $generator && $inst ni $generator))} {
      # Each side of the latch has half a period, so it stands midway between the two
      # flops. The generator's stands beside the generator, on the root.
      set name [expr {$previous in $generator ? $GENERATOR_LOCKUP : "scan_lockup_${chain}_$lockups"}]
      set clock [[root_net $domain($previous)] getNet]
      lassign [$previous getLocation] x1 y1
      lassign [expr {$previous in $generator ? [$previous getLocation] : [$inst getLocation]}] x2 y2
      set net [lockup_latch $lockup_master $name $net $clock ${name}_q \
        [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]]
      puts $report [format "%d %5d lockup %s %s" $chain $position $name $domain($previous)]
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [output_net $inst]
    puts $report [format "%d %5d flop %s %s" $chain $position [$inst getName] $domain($inst)]
    set previous $inst
    incr position
  }

  move_scan_out $bit $net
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
