source [file join [file dirname [info script]] common.tcl]

# The database is read without libraries and constraints, so the router works without
# timing. The checker beside it needs about 15 GB, and with timing the stage held 6 GB
# more. Stage 13 times the result on extracted wires.
read_db $build_dir/12_eco.odb
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER \
  -clock $MIN_CLK_ROUTING_LAYER-$MAX_ROUTING_LAYER
set block [ord::get_db_block]
set marker_script [file join [file dirname [info script]] route_markers.tcl]

# SIGN-OFF MARKERS
# The routing sign-off runs OpenROAD's checker, which reads some rules apart from the
# router: two vias of one net joined by a short wire are judged as two line ends that
# face each other, and corner spacing between nets is read more strictly. The layout is
# handed to that checker as DEF, and the nets that it names are read from its report. A
# marker on the line between two of the checker's bands stands in both, and is counted
# once. A report line that is not read, or a count that differs from the checker's own,
# stops the stage.
proc sign_off_markers {name {boxes {}}} {
  set def $::build_dir/$name.def
  set report $::build_dir/reports/$name.rpt
  write_def $def
  file delete $report
  set settings [list MARKER_DEF=$def MARKER_REPORT=$report MARKER_BANDS=$::REROUTE_CHECK_BANDS]
  if {[llength $boxes]} {
    lappend settings "MARKER_BOXES=[join $boxes]"
  }
  set log [exec env {*}$settings openroad -no_init -no_splash -threads [ord::thread_count] \
    -exit $::marker_script 2>@1]
  file delete $def
  if {![regexp {MARKERS (\d+)} $log -> expected]} {
    error "checker gave no marker count"
  }

  set markers 0
  set seen [dict create]
  set nets {}
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file
  for {set index 0} {$index < [llength $lines]} {incr index} {
    set line [lindex $lines $index]
    if {[string trim $line] eq ""} {
      continue
    }
    set sources [lindex $lines [incr index]]
    set box [lindex $lines [incr index]]
    if {![regexp {^violation type: } $line] || ![regexp {^\s*srcs:(.*)$} $sources -> names] || \
        ![regexp {^\s*bbox = } $box]} {
      error "checker report $report, line [expr {$index - 1}] not read: $line"
    }
    incr markers
    dict set seen "$line $sources $box" 1
    foreach source $names {
      if {[string match net:* $source]} {
        lappend nets [string range $source 4 end]
      }
    }
  }
  if {$markers != $expected} {
    error "checker report $report: $markers markers read, $expected counted"
  }
  set nets [lsort -unique $nets]
  set markers [dict size $seen]
  puts "$name: $markers markers on [llength $nets] nets"
  return [list $markers $nets]
}

# BOXES OF ROUTED NETS
# Tiles of REROUTE_TILE um that meet a routed net's wires, widened by REROUTE_MARGIN um,
# joined along each row of tiles.
proc routed_boxes {names} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set tile [ord::microns_to_dbu $::REROUTE_TILE]
  set margin [ord::microns_to_dbu $::REROUTE_MARGIN]
  set columns [expr {[$die dx] / $tile + 1}]
  set rows [expr {[$die dy] / $tile + 1}]
  set marked [dict create]
  foreach name $names {
    set wire [[$block findNet $name] getWire]
    if {$wire eq "NULL"} {
      continue
    }
    set box [$wire getBBox]
    set left [expr {max(0, ([$box xMin] - $margin - [$die xMin]) / $tile)}]
    set right [expr {min($columns - 1, ([$box xMax] + $margin - [$die xMin]) / $tile)}]
    set bottom [expr {max(0, ([$box yMin] - $margin - [$die yMin]) / $tile)}]
    set top [expr {min($rows - 1, ([$box yMax] + $margin - [$die yMin]) / $tile)}]
    for {set row $bottom} {$row <= $top} {incr row} {
      for {set column $left} {$column <= $right} {incr column} {
        dict set marked $row,$column 1
      }
    }
  }
  set boxes {}
  for {set row 0} {$row < $rows} {incr row} {
    set start -1
    for {set column 0} {$column <= $columns} {incr column} {
      set inside [expr {$column < $columns && [dict exists $marked $row,$column]}]
      if {$inside && $start < 0} {
        set start $column
      } elseif {!$inside && $start >= 0} {
        lappend boxes [list [expr {[$die xMin] + $start * $tile}] [expr {[$die yMin] + $row * $tile}] \
          [expr {min([$die xMax], [$die xMin] + $column * $tile)}] \
          [expr {min([$die yMax], [$die yMin] + ($row + 1) * $tile)}]]
        set start -1
      }
    }
  }
  return $boxes
}

# ROUTE AGAIN
# Each round removes the wires of the marked nets and routes them again, with a seed of
# its own, since a route that repeats the last one repeats its markers. The checker then
# looks only around the nets of the round, and after the last round, or once it finds
# nothing there, at the whole die. Supply nets are never taken up.
set rerouted {}
set round 0
set check reroute_0
lassign [sign_off_markers $check] markers names
while {$markers > 0 && $round < $REROUTE_ROUNDS} {
  incr round
  set taken {}
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "checker names net $name, which the design does not have"
    }
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      puts "round $round: supply net $name left as it is"
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    lappend taken $name
  }
  if {![llength $taken]} {
    break
  }
  puts "round $round: [llength $taken] nets routed again"
  lappend rerouted {*}$taken
  global_route -allow_congestion
  detailed_route -output_drc $build_dir/reports/reroute_route_$round.rpt -or_seed $round -verbose 1

  if {$round < $REROUTE_ROUNDS} {
    set check reroute_$round
    lassign [sign_off_markers $check [routed_boxes $taken]] markers names
  }
  if {$round == $REROUTE_ROUNDS || $markers == 0} {
    set check reroute_${round}_die
    lassign [sign_off_markers $check] markers names
  }
}
if {$round > 0 && ![string match *_die $check]} {
  set check reroute_${round}_die
  lassign [sign_off_markers $check] markers names
}
file copy -force $build_dir/reports/$check.rpt $build_dir/reports/reroute_drc.rpt
set rerouted [lsort -unique $rerouted]
puts "[llength $rerouted] nets routed again in $round rounds, $markers markers left"
set file [open $build_dir/reports/reroute_nets.txt w]
puts $file [join $rerouted "\n"]
close $file

check_antennas -report_file $build_dir/reports/antenna_reroute.txt
save_stage 12_reroute

# EXTRACTED WIRES
file delete $build_dir/12_reroute.spef
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  puts "extraction refused: $message"
} else {
  write_spef $build_dir/12_reroute.spef
}
