source [file join [file dirname [info script]] common.tcl]

open_clocked_stage 7_cts

# TIMING REPAIR
# Setup first, then hold, each over both modes at both corners. Pins are not swapped,
# so every gate keeps its logic and the netlist stays easy to prove against the RTL.
estimate_parasitics -placement
set_dont_use [get_lib_cells */HB*]
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_pin_swap
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $HOLD_MARGIN

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

save_stage 8_repair

# REPORTS
estimate_parasitics -placement
report_scenes repair
report_design_area > $build_dir/reports/repair_area.txt
report_cell_usage > $build_dir/reports/repair_cells.txt
