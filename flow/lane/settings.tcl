# DESIGN
set DESIGN_NAME hpe_lane
set PLACE_SITE asap7sc7p5t
set SDC_FILE constraints/hpe_lane.func.sdc
set SHIFT_SDC_FILE constraints/hpe_lane.shift.sdc

# FLOORPLAN
# The outline was derived from the synthesized area with every flop counted as its scan
# twin, at 58% and near 2:1, and is frozen since the RTL freeze: the top's floorplan,
# its channels and the locked die area are built on it.
set CORE_UTILIZATION 58
set CORE_ASPECT_RATIO 0.5
set LANE_DIE {169.128 85.590}
set CORE_MARGIN 1.08
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M6
set MIN_CLK_ROUTING_LAYER M4
set IO_PLACER_H {M4 M6}
set IO_PLACER_V M5
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25

# POWER GRID
set PDN_RAIL_WIDTH 0.018
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.072
set PDN_M5_PITCH 5.4
set PDN_M5_OFFSET 0.3
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 0.096
set PDN_M6_PITCH 5.4
set PDN_M6_OFFSET 0.513

# SCAN
set SCAN_CHAIN_LIMIT 1200
set SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R
set SCAN_ENABLE scan_en

# PLACEMENT
set PORT_BUFFER_CELL BUFx2_ASAP7_75t_L
set PLACE_DENSITY 0.86
set CELL_PAD_IN_SITES_GLOBAL_PLACEMENT 1
set CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0

# CLOCK TREE
set CTS_BUFFERS {BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_L
set CTS_MAX_SKEW 25

# TIMING REPAIR
set SETUP_MARGIN 20
set HOLD_MARGIN 6
# Output delay in ps and load in fF that the repair stage gives rx_tready and the egress
# outputs, against 490 and 515 ps and 5 fF in the SDC, so that their arcs stay short at the
# loads that the top gives them.
set REPAIR_OUTPUT_DELAY 650
set REPAIR_OUTPUT_LOAD 20

# ECO
set ECO_HOLD_BUFFER BUFx2_ASAP7_75t_L

# FINISH
set FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
