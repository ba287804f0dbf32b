# NETS
# The driver is found by pin direction, since a clock gate's or clock mux's output is a
# clock pin, which the database does not count as a signal driver.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# CHAIN ENDS
# A chain must not end on a flop whose data comes from another tree, which is where a
# crossing check looks for a synchronizer. The caller keeps each flop's tree in the
# global array domain.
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

# STITCHING
proc scan_in_net {bit} {
  set block [ord::get_db_block]
  set scan_in [$block findBTerm "scan_in\[$bit\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$bit\]"]
    $scan_in connect $net
  }
  return $net
}

proc output_net {inst} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "scan_[$inst getName]"]
    $iterm connect $net
  }
  return $net
}

# Lockup latch, transparent while the launching clock is low, so the next tree sees the
# bit half a cycle late and the trees' skew cannot break hold. Returns the net of its
# output.
proc lockup_latch {master name input clock output x y} {
  set block [ord::get_db_block]
  set latch [odb::dbInst_create $block $master $name]
  [$latch findITerm D] connect $input
  [$latch findITerm CLK] connect $clock
  set net [odb::dbNet_create $block $output]
  [$latch findITerm Q] connect $net
  $latch setLocation $x $y
  $latch setPlacementStatus PLACED
  return $net
}

# The RTL ties each scan output low. The port moves to the chain's last flop, and the tie
# cell goes.
proc move_scan_out {bit net} {
  set scan_out [[ord::get_db_block] findBTerm "scan_out\[$bit\]"]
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
