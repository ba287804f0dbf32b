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
create_clock -name clk_core -period 941.2 [get_ports clk_core]
create_clock -name clk_tbl -period 1882.4 [get_ports clk_tbl]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold 8 [get_clocks clk_core]
set_clock_uncertainty -setup 40 [get_clocks clk_tbl]
set_clock_uncertainty -hold 8 [get_clocks clk_tbl]

# ARRIVAL FROM THE TOP
# Early and late arrivals at the lane ports, per corner: the top's part of each tree,
# late with 5% OCV, early less the top's skew and with 5% OCV. clk_tbl comes one divider
# later, and that gap shrinks at the fast corner, so one set of values for every corner
# would overstate hold on crossings. The clk_tbl values give the lane the crossings' margins
# that flat timing of run top-46 with lane-15 read at each lane's clock pins, less 4 ps, with
# the shared path's 24 ps of pessimism (FF) removed: clk_tbl early at least 10 ps (FF) and
# 26 ps (SS) after clk_core late, and clk_tbl late at most 78 ps (FF) and 136 ps (SS) after
# clk_core early.
set latency [dict create \
  slow    {clk_core {247 305 290} clk_tbl {331 383 357}} \
  typical {clk_core {190 234 223} clk_tbl {254 290 272}} \
  fast    {clk_core {158 195 186} clk_tbl {205 236 220}}]

# Before the tree, ideal clocks see the nominal arrival plus the lane's own tree budget,
# because early and late values on an ideal clock would also skew paths within one clock.
set lane_tree {clk_core 230 clk_tbl 130}

foreach clock {clk_core clk_tbl} {
  lassign [dict get $latency $role $clock] early late nominal
  if {$::clock_tree_built} {
    set_clock_latency -source -early $early [get_clocks $clock]
    set_clock_latency -source -late $late [get_clocks $clock]
  } else {
    set_clock_latency -source $nominal [get_clocks $clock]
    set_clock_latency [dict get $lane_tree $clock] [get_clocks $clock]
  }
}

# OCV
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# SCAN
# Functional mode: scan enables and the scan mode are held low.
set_case_analysis 0 [get_ports scan_mode]
# Functional mode: scan flops take their data input and clock gates follow their enable.
set_case_analysis 0 [get_ports scan_en]

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set table [at_mean_arrival clk_tbl]

# INGRESS
set rx_inputs [get_ports {rx_tvalid rx_tdata* rx_tkeep* rx_tuser* rx_tlast}]
set_input_delay {*}$core -max 445 $rx_inputs
set_input_delay {*}$core -min 0 $rx_inputs
set_output_delay {*}$core -max 490 [get_ports rx_tready]
set_output_delay {*}$core -min 0 [get_ports rx_tready]

# EGRESS
set tx_outputs [get_ports {tx_tvalid tx_tdata* tx_tkeep* tx_tuser* tx_tlast}]
set_output_delay {*}$core -max 515 $tx_outputs
set_output_delay {*}$core -min 0 $tx_outputs
set_input_delay {*}$core -max 470 [get_ports tx_tready]
set_input_delay {*}$core -min 0 [get_ports tx_tready]

# TABLE SIDE
set table_inputs [get_ports {lk_rsp_* tf_slot tn_rsp_* fl_rsp_* cf_rsp_* rst_tbl_n}]
set table_outputs [get_ports {lk_req_* tn_req_* fl_req_* cf_req_*}]
set_input_delay {*}$table -max 1255 $table_inputs
set_input_delay {*}$table -min 0 $table_inputs
set_output_delay {*}$table -max 1255 $table_outputs
set_output_delay {*}$table -min 0 $table_outputs

# RESET
# The top drives each lane's rst_core_n from a register of its own on the clk_core tree,
# so the port gets the ingress budget rather than two thirds of the period. At 627 ps the
# lane's first reset register met setup at SS and hold at FF only on a clock taken two
# buffers up the tree, which the port skew limit does not allow.
set_input_delay {*}$core -max 445 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]

# SCAN PORTS
set core_control [get_ports {scan_mode scan_en scan_in*}]
set_input_delay {*}$core -max 627 $core_control
set_input_delay {*}$core -min 0 $core_control
set_output_delay {*}$core -max 627 [get_ports scan_out*]
set_output_delay {*}$core -min 0 [get_ports scan_out*]
# Functional mode holds scan_en at 0, so no flop takes its scan input: the paths from
# scan_in and to scan_out carry no data here, and their setup is timed in shift mode,
# where the chains run. Their hold stays, as at every clocked port. Timed at this
# clock, a chain's first flop needed more hold delay at FF than its setup left at SS.
set_false_path -setup -from [get_ports scan_in*]
set_false_path -setup -to [get_ports scan_out*]
