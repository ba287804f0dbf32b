name,figure,value
hpe_lane,bench_copies_per_kcycle,800
hpe_lane,bench_cycles,4344
hpe_lane,bench_windows_per_kcycle,1000
hpe_lane,bench_workload_end_ns,4088.6
hpe_lane,bench_workload_start_ns,2670.2
hpe_lane,cell_area_um2,9580.27
hpe_lane,core_area_um2,13930.1
hpe_lane,die_area_um2,14475.7
hpe_lane,excepted_endpoints,32
hpe_lane,exceptions,6
hpe_lane,hold_slack_ns,0.003272
hpe_lane,period_ns,0.9412
hpe_lane,power_mw,6.70517
hpe_lane,setup_slack_ns,0.010781
hpe_lane,synth_cells,40528
hpe_lane,timed_endpoints,67624
hpe_lane,wire_length_um,368349
