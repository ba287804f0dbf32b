source [file join [file dirname [info script]] common.tcl]

if {[file exists $build_dir/12_fix.spef]} {
  open_clocked_stage 12_fix $build_dir/12_fix.spef
} else {
  open_clocked_stage 12_fix placement
}

# FILL
# Plain fillers only: decap cells carry M1 shapes that could meet routed wires.
filler_placement $FILL_CELLS
global_connect
check_placement -verbose
drt::check_drc -output_file $build_dir/reports/final_drc.rpt

save_stage 13_final
write_verilog $build_dir/13_final.v

# EXTRACTED TIMING
# A layout that extraction refuses gets no final timing reports, and its faults stand in
# the DRC report above.
file delete $build_dir/hpe_top.spef
if {[catch {extract_parasitics -ext_model_file $::env(RCX_RULES)} message]} {
  puts "extraction refused: $message"
} else {
  write_spef $build_dir/hpe_top.spef
  read_spef $build_dir/hpe_top.spef
  set reports $build_dir/reports
  report_scenes final
  report_design_area > $reports/final_area.txt
  report_cell_usage > $reports/final_cells.txt
  foreach scene {func_slow func_fast} {
    report_clock_latency -scenes $scene -digits 1 > $reports/final_latency_$scene.txt
    report_clock_skew -scenes $scene -digits 1 > $reports/final_skew_$scene.txt
    report_clock_skew -hold -scenes $scene -digits 1 >> $reports/final_skew_$scene.txt
  }
}
