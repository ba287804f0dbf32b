# Times in ps, capacitances in fF.

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

# CLK_CORE
create_clock -name clk_core -period 941.2 [get_ports clk_core]
set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]

# DIVIDED CLOCKS
# Each is made on the output of its bypass mux, one cell after the divider register,
# because a generated clock on the register's own output stops the tree builder. With
# scan_mode at 0 each mux passes only its divider, so the pin carries one clock. The
# source is the clk_core port, so the divider's clock-to-output counts in the latency.
create_generated_clock -name clk_tbl -source [get_ports clk_core] -master_clock clk_core \
  -divide_by 2 [get_pins u_clock_gen.u_tbl_mux.u_cell/Y]
create_generated_clock -name clk_mnt -source [get_ports clk_core] -master_clock clk_core \
  -divide_by 4 [get_pins u_clock_gen.u_mnt_mux.u_cell/Y]
# The bypass delay feeds only the mux inputs that scan_mode deselects here. Its arc is
# cut so that clk_core does not stand beside the divider outputs at the muxes, where the
# timer would look for a gating check.
set_disable_timing [get_cells u_clock_gen.u_bypass_delay.u_cell]
set_clock_uncertainty -setup 40 [get_clocks clk_tbl]
set_clock_uncertainty -hold 8 [get_clocks clk_tbl]
set_clock_uncertainty -setup 80 [get_clocks clk_mnt]
set_clock_uncertainty -hold 8 [get_clocks clk_mnt]

# MAINTENANCE PHASE
# The generator's mnt_phase register loads only on source edges where clk_tbl falls, so it
# never changes at the clk_tbl edge where the timer puts the hold check of mnt_edge_next,
# which is clocked at the leaves. The assertion mnt_phase_holds_at_tbl_edge in the
# generator checks this in every simulation. Setup stays timed.
set_false_path -hold -from [get_cells u_clock_gen.mnt_phase*] -to [get_cells u_clock_gen.mnt_edge_next*]

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The fakeram views are typical only, so the SRAMs get 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {fakeram_256x128/* fakeram_256x64/*}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {fakeram_256x128/* fakeram_256x64/*}]

# SCAN
# Functional mode: the clock muxes select clk_core and the dividers.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take their data input and clock gates follow their enable.
set_case_analysis 0 [get_ports scan_en]
# Functional mode: the test controller holds scan_clk low.
set_case_analysis 0 [get_ports scan_clk]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]

# INGRESS
set rx_inputs [get_ports {rx*_tvalid rx*_tdata* rx*_tkeep* rx*_tuser* rx*_tlast}]
set_input_delay {*}$core -max 425 $rx_inputs
set_input_delay {*}$core -min 0 $rx_inputs
set_output_delay {*}$core -max 470 [get_ports rx*_tready]
set_output_delay {*}$core -min 0 [get_ports rx*_tready]

# EGRESS
set tx_outputs [get_ports {tx*_tvalid tx*_tdata* tx*_tkeep* tx*_tuser* tx*_tlast}]
set_output_delay {*}$core -max 470 $tx_outputs
set_output_delay {*}$core -min 0 $tx_outputs
set_input_delay {*}$core -max 425 [get_ports tx*_tready]
set_input_delay {*}$core -min 0 [get_ports tx*_tready]

# RESETS AND CHAINS
# The resets come from the chip's clk_core registers and get the ingress budget. The
# chains get the ingress and egress budgets too, so that no port is left open.
set core_control [get_ports {rst_core_n rst_tbl_n rst_mnt_n scan_in*}]
set_input_delay {*}$core -max 425 $core_control
set_input_delay {*}$core -min 0 $core_control
set_output_delay {*}$core -max 470 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# The chip drives and reads the chains only in shift, where the shift constraints time
# their setup. Here a chain input only reaches SI pins, whose flops take D, and a chain
# output shows the last flop of its chain, which may sit in a lane at the far north edge.
# Hold stays timed, since the ports still toggle.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
