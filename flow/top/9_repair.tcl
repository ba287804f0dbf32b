source [file join [file dirname [info script]] common.tcl]

open_clocked_stage 8_cts
report_scenes repair_before

# TIMING REPAIR
# Setup first, then hold, each over both modes at both corners. Pins are not swapped, so
# every gate keeps its logic.
repair_design
repair_timing -setup -setup_margin $SETUP_MARGIN -skip_pin_swap
repair_hold $HOLD_MARGIN
repair_design

# LEGAL PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose

save_stage 9_repair

# REPORTS
estimate_parasitics -placement
report_scenes repair
report_design_area > $build_dir/reports/repair_area.txt
report_cell_usage > $build_dir/reports/repair_cells.txt
