source [file join [file dirname [info script]] common.tcl]

open_clocked_stage 9_repair
source [file join [file dirname [info script]] route_check.tcl]

# GLOBAL ROUTE
# Signal nets take M2 to M7 and clock nets M4 to M7. M8 and M9 carry the supply mesh
# alone, and the reserved M7 tracks are obstructions from the floorplan.
checked_global_route $build_dir/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_scenes global_route_before

# TIMING REPAIR ON THE ROUTES
# No electrical repair here: on the routes it buffered 46,864 nets for length and for
# coupling over the lanes and SRAMs, which no limit asks for, and the buffers overflowed
# the table channels. Slew and load were met after the tree.
global_route -start_incremental
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_pin_swap
repair_hold $HOLD_MARGIN
detailed_placement
check_placement -verbose
checked_global_route $build_dir/reports/congestion_repair.rpt -end_incremental

# ANTENNAS
# The kit's LEF states no antenna rules, so this finds nothing unless it gains them.
if {[check_antennas -report_file $build_dir/reports/antenna_global_route.txt]} {
  repair_antennas -jumper_only
  check_antennas -report_file $build_dir/reports/antenna_global_route.txt
}

save_stage 10_global_route

# REPORTS
estimate_parasitics -global_routing
report_scenes global_route
report_design_area > $build_dir/reports/global_route_area.txt
