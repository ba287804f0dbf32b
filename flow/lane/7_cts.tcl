source [file join [file dirname [info script]] common.tcl]

open_stage 6_detail_place

# CLOCK TREES
# Both trees are built at the slow corner. The clk_tbl tree serves only the lookup side
# and comes out shallower, which makes up for the later divided root at the lane pin.
clock_tree_synthesis -buf_list $CTS_BUFFERS -root_buf $CTS_ROOT_BUFFER -max_skew $CTS_MAX_SKEW
set_propagated_clock [all_clocks]

# LEGAL PLACEMENT
detailed_placement
check_placement -verbose

save_stage 7_cts

# TIMING WITH THE TREE
# The SDC is read again, so that the top's arrivals become early and late source
# latency and the port delays count from the registers' mean arrival.
set ::clock_tree_built 1
read_sdc $SDC_FILE
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set reports $build_dir/reports
report_clock_latency -digits 1 > $reports/cts_latency.txt
report_clock_skew -digits 1 > $reports/cts_skew.txt
report_clock_skew -hold -digits 1 >> $reports/cts_skew.txt
report_cell_usage > $reports/cts_cells.txt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 1 > $reports/cts_hold.txt
