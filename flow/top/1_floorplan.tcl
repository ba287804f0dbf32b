source [file join [file dirname [info script]] common.tcl]

# NETLIST
read_libraries
read_lefs
read_verilog $::env(TOP_NETLIST)
link_design $DESIGN_NAME
read_sdc $SDC_FILE

# DIE AND ROWS
floorplan_geometry
initialize_floorplan -site $PLACE_SITE -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $CORE_MARGIN $CORE_MARGIN [expr {$die_width - $CORE_MARGIN}] [expr {$die_height - $CORE_MARGIN}]]
source $::env(TRACKS_TCL)
set_layout_rules

# HOST DMA STRIPES
set block [ord::get_db_block]
set m7 [[[ord::get_db] getTech] findLayer M7]
set tracks [expr {int(($die_width - $M7_OFFSET) / $M7_PITCH) + 1}]
set reserved 0
for {set first 0} {$first < $tracks} {incr first $DMA_PERIOD} {
  set last [expr {min($first + $DMA_TRACKS, $tracks) - 1}]
  set x1 [expr {max(0.0, $M7_OFFSET + ($first - 0.5) * $M7_PITCH)}]
  set x2 [expr {$last == $tracks - 1 ? $die_width : $M7_OFFSET + ($last + 0.5) * $M7_PITCH}]
  odb::dbObstruction_create $block $m7 [ord::microns_to_dbu $x1] 0 \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu $die_height]
  incr reserved [expr {$last - $first + 1}]
}

set summary [open $build_dir/reports/floorplan.txt w]
puts $summary [format "die %.3f x %.3f um, lane %.3f x %.3f um, stack %.3f um, SRAM column %.3f um, SRAM gap %.3f um" \
  $die_width $die_height $lane_width $lane_height $stack_height $column_height $ram_gap]
puts $summary [format "M7 tracks reserved for the DMA bus: %d of %d (%.1f%%)" $reserved $tracks \
  [expr {100.0 * $reserved / $tracks}]]
close $summary

save_stage 1_floorplan
