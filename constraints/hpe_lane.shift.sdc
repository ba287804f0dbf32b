# Times in ps, capacitances in fF.

if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}

set role slow
if {[info exists ::SIGNOFF_ROLE]} {
  set role $::SIGNOFF_ROLE
} elseif {[info exists ::env(SIGNOFF_ROLE)]} {
  set role $::env(SIGNOFF_ROLE)
}

# CLOCKS
# The top's source mux sends scan_clk down both lane clock trunks. Each port gets a clock
# of its own, because the two trunks arrive apart and a source latency belongs to a clock.
create_clock -name scan_clk -period 5000 [get_ports clk_core]
create_clock -name scan_clk_tbl -period 5000 [get_ports clk_tbl]

set_clock_uncertainty -setup 100 [get_clocks {scan_clk scan_clk_tbl}]
set_clock_uncertainty -hold 8 [get_clocks {scan_clk scan_clk_tbl}]

# ARRIVAL FROM THE TOP
# The divided roots keep their functional lag in shift, since their bypass muxes take the
# source through a delay equal to the divider's, so both ports keep their functional
# arrivals per corner.
set latency [dict create \
  slow    {clk_core {247 305 290} clk_tbl {331 383 357}} \
  typical {clk_core {190 234 223} clk_tbl {254 290 272}} \
  fast    {clk_core {158 195 186} clk_tbl {205 236 220}}]
set lane_tree {clk_core 230 clk_tbl 130}

foreach {clock port} {scan_clk clk_core scan_clk_tbl clk_tbl} {
  lassign [dict get $latency $role $port] early late nominal
  if {$::clock_tree_built} {
    set_clock_latency -source -early $early [get_clocks $clock]
    set_clock_latency -source -late $late [get_clocks $clock]
  } else {
    set_clock_latency -source $nominal [get_clocks $clock]
    set_clock_latency [dict get $lane_tree $port] [get_clocks $clock]
  }
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN
# Shift mode: the top's clock muxes select scan_clk.
set_case_analysis 1 [get_ports scan_mode]
# Shift mode: every scan flop takes its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set scan [at_mean_arrival scan_clk]

# CHAINS
set_input_delay {*}$scan -max 3333 [get_ports scan_in*]
set_input_delay {*}$scan -min 0 [get_ports scan_in*]
set_output_delay {*}$scan -max 3333 [get_ports scan_out*]
set_output_delay {*}$scan -min 0 [get_ports scan_out*]

# OTHER PORTS
# Data ports and resets still toggle with the flops in shift. They get the same split of
# the scan period.
set data_inputs [get_ports {rx_tvalid rx_tdata* rx_tkeep* rx_tuser* rx_tlast tx_tready lk_rsp_* tf_slot tn_rsp_* fl_rsp_* cf_rsp_* rst_core_n rst_tbl_n}]
set data_outputs [get_ports {rx_tready tx_tvalid tx_tdata* tx_tkeep* tx_tuser* tx_tlast lk_req_* tn_req_* fl_req_* cf_req_*}]
set_input_delay {*}$scan -max 3333 $data_inputs
set_input_delay {*}$scan -min 0 $data_inputs
set_output_delay {*}$scan -max 3333 $data_outputs
set_output_delay {*}$scan -min 0 $data_outputs
