source [file join [file dirname [info script]] common.tcl]

open_stage 5_scan_stitch

# ELECTRICAL REPAIR
# Every port gets a buffer of its own, and the scan enable, which reaches every flop, gets
# a tree from the slew and capacitance repair.
estimate_parasitics -placement
buffer_ports -buffer_cell $PORT_BUFFER_CELL
repair_design
repair_tie_fanout -separation 1 TIEHIx1_ASAP7_75t_R/H
repair_tie_fanout -separation 1 TIELOx1_ASAP7_75t_R/L

# LEGAL PLACEMENT
set_placement_padding -global -left $CELL_PAD_IN_SITES_DETAIL_PLACEMENT -right $CELL_PAD_IN_SITES_DETAIL_PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 6_detail_place

# REPORTS
estimate_parasitics -placement
set reports $build_dir/reports
report_design_area > $reports/place_area.txt
report_cell_usage > $reports/place_cells.txt

set summary [open $reports/place_timing.txt w]
foreach clock {clk_core clk_tbl} {
  set worst [lindex [find_timing_paths -path_group $clock -path_delay max -group_path_count 1] 0]
  set failing [find_timing_paths -path_group $clock -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $failing {
    set total [expr {$total + [$end slack]}]
  }
  set line [format "%-8s worst slack %8.1f ps  TNS %10.1f ps  failing endpoints %d" $clock \
    [sta::time_sta_ui [$worst slack]] [sta::time_sta_ui $total] [llength $failing]]
  puts $line
  puts $summary $line
}
close $summary
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {slew cap fanout} -digits 1 > $reports/place_setup.txt
report_checks -path_delay max -group_path_count 200 -endpoint_path_count 1 \
  -format end -digits 1 > $reports/place_setup_ends.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.txt
