source [file join [file dirname [info script]] common.tcl]

open_clocked_stage 7_cts

# TIMING REPAIR
# Setup first, then hold, each over both modes at both corners. Pins are not swapped,
# so every gate keeps its logic and the netlist stays easy to prove against the RTL.
estimate_parasitics -placement

# READY AND EGRESS OUTPUTS
# The top takes the lane's clock-to-output as it stands, and with the SDC's budgets the
# lane left rx_tready 116 ps of slack and 80 ps later than on run lane-11 (lane-13), which
# the top's ready paths could not absorb. The repair aims these outputs at a tighter
# budget, and at the load of the top's wire to its first buffer, which reached 24 fF on
# run top-44 against 5 fF in the SDC. Later stages and sign-off read the SDC's.
foreach scene {func_slow func_fast} {
  set_mode $scene
  set outputs [get_ports {rx_tready tx_tvalid tx_tdata* tx_tkeep* tx_tuser* tx_tlast}]
  set_output_delay {*}[at_mean_arrival clk_core] -max $REPAIR_OUTPUT_DELAY $outputs
  set_load $REPAIR_OUTPUT_LOAD $outputs
}
set_mode func_slow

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
