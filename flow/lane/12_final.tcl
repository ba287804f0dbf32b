source [file join [file dirname [info script]] common.tcl]

open_clocked_stage 11_eco

# FILL
# Plain fillers of each threshold, so that every gap takes the implant of its row
# neighbours. Decap cells carry M1 shapes that could meet routed wires.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/final_drc.rpt

save_stage 12_final

# EXTRACTED TIMING
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $build_dir/hpe_lane.spef
read_spef $build_dir/hpe_lane.spef
report_scenes final
report_design_area > $build_dir/reports/final_area.txt
report_cell_usage > $build_dir/reports/final_cells.txt
report_clock_latency -digits 1 > $build_dir/reports/final_latency.txt
report_clock_skew -digits 1 > $build_dir/reports/final_skew.txt
