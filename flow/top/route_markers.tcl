read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MACRO_LEFS) $::env(LANE_LEF)] {
  read_lef $lef
}
read_def $::env(MARKER_DEF)

# CHECK IN BOXES
# The whole die is checked in horizontal bands, which keeps the checker to about 15 GB
# where the die at once took 19 GB. Between rounds only the boxes in MARKER_BOXES are
# checked. Each box is widened by 1 um, because a marker whose shapes cross the edge of
# a box is found in neither box (4 of 382 markers at eight bands without it), so a
# marker near an edge can stand in two reports.
set block [ord::get_db_block]
set die [$block getDieArea]
set boxes {}
if {[info exists ::env(MARKER_BOXES)]} {
  foreach {x0 y0 x1 y1} $::env(MARKER_BOXES) {
    lappend boxes [list $x0 $y0 $x1 $y1]
  }
} else {
  set bands $::env(MARKER_BANDS)
  set height [expr {([$die dy] + $bands - 1) / $bands}]
  for {set band 0} {$band < $bands} {incr band} {
    set bottom [expr {[$die yMin] + $band * $height}]
    lappend boxes [list [$die xMin] $bottom [$die xMax] [expr {min([$die yMax], $bottom + $height)}]]
  }
}

set report [open $::env(MARKER_REPORT) w]
set total 0
set overlap [ord::microns_to_dbu 1.0]
foreach box $boxes {
  lassign $box x0 y0 x1 y1
  set box [list [expr {max([$die xMin], $x0 - $overlap)}] [expr {max([$die yMin], $y0 - $overlap)}] \
    [expr {min([$die xMax], $x1 + $overlap)}] [expr {min([$die yMax], $y1 + $overlap)}]]
  set box_report $::env(MARKER_REPORT).box
  drt::check_drc -box $box -output_file $box_report
  set category [$block findMarkerCategory DRC]
  set count [expr {$category eq "NULL" ? 0 : [$category getMarkerCount]}]
  puts "box $box: $count markers"
  incr total $count
  set file [open $box_report]
  puts -nonewline $report [read $file]
  close $file
  file delete $box_report
}
close $report
puts "MARKERS $total"
