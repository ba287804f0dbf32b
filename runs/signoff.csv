name,figure,value
hpe_lane,bench_aging_longest_gap,8
hpe_lane,bench_aging_windows_per_kcycle,1000
hpe_lane,bench_burst_longest_gap,8
hpe_lane,bench_burst_windows_per_kcycle,1000
hpe_lane,bench_copies_per_kcycle,800
hpe_lane,bench_cycles,17626
hpe_lane,bench_four_member_copies_per_kcycle,800
hpe_lane,bench_mixed_aab_copies_per_kcycle,800
hpe_lane,bench_mixed_ab_copies_per_kcycle,800
hpe_lane,bench_mixed_abb_copies_per_kcycle,800
hpe_lane,bench_one_member_copies_per_kcycle,800
hpe_lane,bench_skipped_member_copies_per_kcycle,800
hpe_lane,bench_source_in_word_copies_per_kcycle,800
hpe_lane,bench_source_in_word_ipv4_copies_per_kcycle,1000
hpe_lane,bench_windows_per_kcycle,1000
hpe_lane,bench_workload_end_ns,4082.9
hpe_lane,bench_workload_start_ns,2662.7
hpe_lane,bench_zero_copy_round_copies_per_kcycle,780.5
hpe_lane,cell_area_um2,12029.7
hpe_lane,core_area_um2,13930.1
hpe_lane,die_area_um2,14475.7
hpe_lane,excepted_endpoints,32
hpe_lane,exceptions,6
hpe_lane,hold_slack_ns,0.002031
hpe_lane,period_ns,0.9412
hpe_lane,power_mw,9.21306
hpe_lane,setup_slack_ns,0.084608
hpe_lane,synth_cells,49517
hpe_lane,timed_endpoints,84912
hpe_lane,wire_length_um,443424
hpe_top,bench_aging_longest_gap,8
hpe_top,bench_aging_windows_per_kcycle,1000
hpe_top,bench_burst_longest_gap,8
hpe_top,bench_burst_windows_per_kcycle,1000
hpe_top,bench_copies_per_kcycle,800
hpe_top,bench_cycles,17626
hpe_top,bench_four_member_copies_per_kcycle,800
hpe_top,bench_mixed_aab_copies_per_kcycle,800
hpe_top,bench_mixed_ab_copies_per_kcycle,800
hpe_top,bench_mixed_abb_copies_per_kcycle,800
hpe_top,bench_one_member_copies_per_kcycle,800
hpe_top,bench_skipped_member_copies_per_kcycle,800
hpe_top,bench_source_in_word_copies_per_kcycle,800
hpe_top,bench_source_in_word_ipv4_copies_per_kcycle,1000
hpe_top,bench_windows_per_kcycle,1000
hpe_top,bench_workload_end_ns,4082.9
hpe_top,bench_workload_start_ns,2662.7
hpe_top,bench_zero_copy_round_copies_per_kcycle,780.5
hpe_top,cell_area_um2,12983.6
hpe_top,core_area_um2,223885
hpe_top,die_area_um2,226209
hpe_top,excepted_endpoints,342
hpe_top,exceptions,11
hpe_top,hold_slack_ns,0.000828
hpe_top,period_ns,0.9412
hpe_top,power_mw,154.656
hpe_top,setup_slack_ns,0.022226
hpe_top,synth_cells,41658
hpe_top,timed_endpoints,57398
hpe_top,wire_length_um,2.54017e+06
