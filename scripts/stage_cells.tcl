proc fail {message} {
  puts stderr "stage_cells: $message"
  exit 1
}

# STAGE DATABASES
# STAGE_DATABASES lists the stage databases of one layout in flow order. Each stage is
# compared with the one before it by instance name.
if {![info exists ::env(STAGE_DATABASES)] || [llength $::env(STAGE_DATABASES)] < 2} {
  fail "STAGE_DATABASES must name at least two stage databases"
}
set databases $::env(STAGE_DATABASES)

# KIND OF A CELL
# Repair and clock-tree cells are told apart by the names that their commands give.
set name_kinds {
  {^clkbuf_}                              {clock buffer}
  {^clkload}                              {clock buffer}
  {^hold[0-9]+$}                          {hold buffer}
  {^(input|output)[0-9]+$}                {port buffer}
  {^(rebuffer|split)[0-9]+$}              {timing buffer}
  {^clone[0-9]+}                          {timing clone}
  {^(load_slew|max_cap|max_length|wire|fanout)[0-9]+$} {electrical buffer}
  {^scan_lockup_}                         {lockup latch}
}
set master_kinds {
  {^(FILLER|DECAP)}                       fill
  {^TAPCELL}                              tap
  {^TIE(HI|LO)}                           tie
  {^ICG}                                  {clock gate}
  {^DLL}                                  {lockup latch}
  {^S?DFF?[HL]}                           flop
}

proc kind_of {name master} {
  foreach {pattern kind} $::master_kinds {
    if {[regexp $pattern $master]} {
      return $kind
    }
  }
  foreach {pattern kind} $::name_kinds {
    if {[regexp $pattern $name]} {
      return $kind
    }
  }
  return logic
}

# READ ONE STAGE
# Returns the core area and a dict of instance name to {master area}.
proc read_stage {path} {
  if {![file readable $path]} {
    fail "cannot read $path"
  }
  ord::clear
  if {[catch {read_db $path} message]} {
    fail "$path is not a readable database ($message)"
  }
  set block [ord::get_db_block]
  if {$block eq "NULL"} {
    fail "$path holds no design"
  }
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set cells [$inst getName] [list [$master getName] \
      [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]]
  }
  return [list $core_area $cells]
}

# PATH OF A HOLD BUFFER
# The chain of buffers around a hold buffer is followed back to the pin that drives it
# and forward to the pins that it feeds, which tells a port path from a scan chain.
proc is_buffer {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc net_driver {net} {
  if {$net eq "NULL"} {
    return none
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "OUTPUT"} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[regexp {^input[0-9]+$} $name]} {
      return port
    }
    if {[is_buffer $inst]} {
      return [net_driver [[$inst findITerm A] getNet]]
    }
    if {[$inst findITerm CLK] ne "NULL"} {
      return register
    }
    return logic
  }
  return none
}

proc net_sinks {net} {
  set sinks {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      lappend sinks port
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst] && ![regexp {^output[0-9]+$} [$inst getName]]} {
      lappend sinks {*}[net_sinks [[$inst findITerm Y] getNet]]
    } elseif {[regexp {^output[0-9]+$} [$inst getName]]} {
      lappend sinks port
    } elseif {[$inst findITerm CLK] ne "NULL"} {
      lappend sinks [[$iterm getMTerm] getName]
    } else {
      lappend sinks logic
    }
  }
  return $sinks
}

proc hold_path {inst} {
  set from [net_driver [[$inst findITerm A] getNet]]
  set sinks [lsort -unique [net_sinks [[$inst findITerm Y] getNet]]]
  if {$from eq "port"} {
    return "input port to register"
  }
  if {$sinks eq "port"} {
    return "register to output port"
  }
  if {$from eq "register" && $sinks eq "SI"} {
    return "scan chain, register to SI"
  }
  if {$sinks eq "SI"} {
    return "scan chain, other to SI"
  }
  return "functional, $from to [join $sinks /]"
}

proc accumulate {name key value} {
  upvar $name table
  if {![dict exists $table $key]} {
    dict set table $key 0.0
  }
  dict set table $key [expr {[dict get $table $key] + $value}]
}

proc placed_area {cells} {
  set area 0.0
  set count 0
  dict for {name cell} $cells {
    lassign $cell master cell_area
    if {[kind_of $name $master] ne "fill"} {
      set area [expr {$area + $cell_area}]
      incr count
    }
  }
  return [list $count $area]
}

# COMPARE THE STAGES
set changes {}
set paths {}
set totals {}
lassign [read_stage [lindex $databases 0]] core_area previous
set first_stage [file rootname [file tail [lindex $databases 0]]]
dict set totals $first_stage [list {*}[placed_area $previous] $core_area]
foreach database [lrange $databases 1 end] {
  lassign [read_stage $database] core_area current
  set stage [file rootname [file tail $database]]
  set block [ord::get_db_block]

  dict for {name cell} $current {
    lassign $cell master area
    set kind [kind_of $name $master]
    if {![dict exists $previous $name]} {
      dict incr changes "$stage|$kind|added"
      accumulate changes "$stage|$kind|area" $area
      if {$kind eq "hold buffer"} {
        set key "$stage|[hold_path [$block findInst $name]]"
        dict incr paths "$key|count"
        accumulate paths "$key|area" $area
      }
      continue
    }
    lassign [dict get $previous $name] old_master old_area
    if {$old_master ne $master} {
      dict incr changes "$stage|$kind|resized"
      accumulate changes "$stage|$kind|area" [expr {$area - $old_area}]
    }
  }
  dict for {name cell} $previous {
    if {![dict exists $current $name]} {
      lassign $cell master area
      set kind [kind_of $name $master]
      dict incr changes "$stage|$kind|removed"
      accumulate changes "$stage|$kind|area" [expr {-$area}]
    }
  }

  dict set totals $stage [list {*}[placed_area $current] $core_area]
  set previous $current
}

# TABLE BY STAGE AND KIND
# Area is in um2 and points are of the core, fill and decap left out of the totals.
lassign [dict get $totals $first_stage] count cell_area core_area
puts [format "%s: %d cells, %.1f um2, %.1f%% of a core of %.1f um2" \
  $first_stage $count $cell_area [expr {100.0 * $cell_area / $core_area}] $core_area]
puts ""
puts [format "%-16s %-18s %7s %7s %7s %9s %7s" stage kind added removed resized area_um2 points]
foreach database [lrange $databases 1 end] {
  set stage [file rootname [file tail $database]]
  lassign [dict get $totals $stage] count cell_area core_area
  set kinds [lsort -unique [lmap key [dict keys $changes "$stage|*"] {lindex [split $key |] 1}]]
  foreach kind $kinds {
    set values {}
    foreach field {added removed resized} {
      lappend values [expr {[dict exists $changes "$stage|$kind|$field"] ? [dict get $changes "$stage|$kind|$field"] : 0}]
    }
    set area [dict get $changes "$stage|$kind|area"]
    puts [format "%-16s %-18s %7d %7d %7d %+9.2f %+7.2f" $stage $kind {*}$values $area \
      [expr {100.0 * $area / $core_area}]]
  }
  puts [format "%-16s %-18s %7d cells %.1f um2, %.1f%% of the core" $stage total $count $cell_area \
    [expr {100.0 * $cell_area / $core_area}]]
}

# HOLD BUFFERS BY PATH
puts ""
puts [format "%-16s %-32s %7s %9s %7s" stage path buffers area_um2 points]
foreach key [lsort [dict keys $paths *|count]] {
  lassign [split $key |] stage path
  set area [dict get $paths "$stage|$path|area"]
  lassign [dict get $totals $stage] count cell_area core_area
  puts [format "%-16s %-32s %7d %+9.2f %+7.2f" $stage $path [dict get $paths $key] $area \
    [expr {100.0 * $area / $core_area}]]
}
