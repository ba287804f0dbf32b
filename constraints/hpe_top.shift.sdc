# Times in ps, capacitances in fF.

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# SCAN_CLK
# The source mux passes scan_clk to the clk_core trunk and the bypass muxes pass it to
# the divided trunks, so it reaches every flop, the dividers included.
create_clock -name scan_clk -period 5000 [get_ports scan_clk]
set_clock_uncertainty -setup 100 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so the SRAMs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128/* fakeram_256x64/*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x128/* fakeram_256x64/*}]

# SCAN
# Shift mode: the clock muxes select scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Shift mode: the source mux shuts clk_core out, so it is held low here.
set_case_analysis 0 [get_ports clk_core]

# MAINTENANCE PHASE
# In shift mnt_edge_next takes its scan input, so the path from the generator's mnt_phase
# register to its data input carries nothing. The layout flow times shift with scan_en
# free, and would otherwise pad this root-to-leaf path for hold.
set_false_path -hold -from [get_cells u_clock_gen.mnt_phase*] -to [get_cells u_clock_gen.mnt_edge_next*]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# CHAINS
set_input_delay {*}$scan -max 3000 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 3000 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# OTHER PORTS
# Data ports and resets still toggle with the flops in shift, and get the same split of
# the scan period as the chains.
set data_inputs [get_ports {rx*_tvalid rx*_tdata* rx*_tkeep* rx*_tuser* rx*_tlast tx*_tready rst_*_n}]
set data_outputs [get_ports {rx*_tready tx*_tvalid tx*_tdata* tx*_tkeep* tx*_tuser* tx*_tlast}]
set_input_delay {*}$scan -max 3000 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 3000 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs
