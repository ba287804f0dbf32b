# DESIGN
set DESIGN_NAME hpe_top
set PLACE_SITE asap7sc7p5t
set SDC_FILE constraints/hpe_top.func.sdc
set LANE_MASTER hpe_lane
set RAM_MASTERS {fakeram_256x128 fakeram_256x64}

# FLOORPLAN
set EDGE_CHANNEL 12.0
# The grid stops short of the die edge, so that only the M9 straps become supply pins.
set CORE_MARGIN 1.08
set LANE_CHANNEL 12.0
# The two channels of the table column are 30 um wide, over the 12 um limit, because at
# 12 um the crossbar's north-south nets overflow them (Top layout, Floorplan change).
set TABLE_CHANNEL 30.0
set MACRO_HALO 1.0
# Cell-free strip in front of each SRAM's pins, in um.
set RAM_PIN_KEEPOUT 3.0
set CLOCK_GEN_FENCE 8.0
set MIN_ROUTING_LAYER M2
set MAX_ROUTING_LAYER M7
set MIN_CLK_ROUTING_LAYER M4
set IO_PLACER_H {M4 M6}
set IO_PLACER_V M5
set TAP_CELL_NAME TAPCELL_ASAP7_75t_R
set TAPCELL_DISTANCE 25

# SRAM COLUMNS
# North to south. Tunnel copy A stands at the north and copy B at the south, each with
# its two 128-bit halves side by side, and the flow banks fill the middle.
set RAM_COLUMNS {
  west {u_tunnel_table_a.u_sram_low u_flood_table_a u_flow_bank0 u_flow_bank1 u_flow_bank2 u_flow_bank3 u_tunnel_table_b.u_sram_low}
  east {u_tunnel_table_a.u_sram_high u_flow_bank4 u_flow_bank5 u_flow_bank6 u_flow_bank7 u_flood_table_b u_tunnel_table_b.u_sram_high}
}

# HOST DMA RESERVATION
# M7 tracks are counted from the die's west edge, and the first 40 of every 120 go to the
# chip's bus. Starting each period with its reserved part keeps the share at a third or
# more whatever the partial period at the east edge.
set M7_PITCH 0.064
set M7_OFFSET 0.016
set DMA_PERIOD 120
set DMA_TRACKS 40

# POWER GRID
set PDN_RAIL_WIDTH 0.018
set PDN_M5_WIDTH 0.12
set PDN_M5_SPACING 0.96
set PDN_M5_PITCH 2.16
set PDN_M5_OFFSET 0.96
set PDN_M6_WIDTH 0.288
set PDN_M6_SPACING 1.872
set PDN_M6_PITCH 4.32
set PDN_M6_OFFSET 0.96
set PDN_M7_WIDTH 0.544
# Straps that run the die's length need 1 um to their neighbours.
set PDN_MESH_WIDTH 1.5
set PDN_MESH_SPACING 1.0
set PDN_MESH_PITCH 5.0
set PDN_MESH_OFFSET 1.0
# The core grid's straps stop this far from the lanes, in um, so that no M7 strap over a
# lane's edge joins both a top M6 strap and the lane's own.
set LANE_PDN_HALO 1.0
# Top routing on M1 to M6 reaches this far into a lane from its east and west edges, in
# um, for the pins there.
set LANE_PIN_FRINGE 0.2
# Width in um of an M3 keep-out outside each lane's east and west edges. The lane has M3
# at its own edge that its abstract leaves out, and the top's vias just outside stood
# 18 nm from it corner to corner, against the deck's 20 nm (M3.S.6, run top-31).
set LANE_EDGE_M3_KEEPOUT 0.036

# BUMPS AND DROP
# The chip's bumps are assumed on a 50 um grid centred on the die, VDD and VSS alternating
# in both directions, with 16 um pads. The drop estimate takes the SRAM powers of the
# specification and 15 mW for each lane, the plan's figure, until the lane's own run
# gives one.
set BUMP_PITCH 50.0
set BUMP_PAD 16.0
set LANE_POWER_MW 15.0
set RAM_POWER_MW {fakeram_256x128 3.5 fakeram_256x64 2.0}

# SCAN
# Top chains take scan_in and scan_out bits 160 to 169, and the lanes own the rest.
set SCAN_CHAINS 10
set SCAN_FIRST_BIT 160
set SCAN_CHAIN_LIMIT 1200
set SCAN_LOCKUP_CELL DLLx1_ASAP7_75t_R
set GENERATOR_LOCKUP scan_lockup_generator
set SCAN_ENABLE scan_en

# PLACEMENT
set PLACE_DENSITY 0.6
# Highest cell density in the east channel during global placement, in percent.
set EAST_CHANNEL_DENSITY 30
set MID_CHANNEL_DENSITY 30
set LANE_CHANNEL_DENSITY 15
# Cell-free strip in front of each lane's east edge during global placement, in um.
set LANE_PIN_KEEPOUT 3.0
# During global placement the top's cells stay within this distance of the lanes' east
# edge, because a net from further west must cross a lane, which has no horizontal layer.
set TOP_CELL_REACH 40.0
set CELL_PAD_IN_SITES_GLOBAL_PLACEMENT 1
set CELL_PAD_IN_SITES_DETAIL_PLACEMENT 0

# MODES
set MODE_SDC {func constraints/hpe_top.func.sdc shift constraints/hpe_top.shift.sdc}

# CLOCK TREE
# The trunks are built from one SLVT buffer, with a repeater at most every CTS_TRUNK_STEP
# um, in three columns of the east channel. From the port to the northern lane the path
# is 760 um, and LVT buffers every 100 um put the lane's clock pin 50 ps later. The
# register trees take the three largest SLVT buffers, which brought the deepest of them,
# clk_tbl's, 36 ps earlier than LVT cells down to BUFx4.
set CTS_TRUNK_BUFFER BUFx16f_ASAP7_75t_SL
set CTS_TRUNK_STEP 150.0
set CTS_BUFFERS {BUFx12f_ASAP7_75t_SL BUFx16f_ASAP7_75t_SL BUFx24_ASAP7_75t_SL}
set CTS_ROOT_BUFFER BUFx24_ASAP7_75t_SL
set CTS_MAX_SKEW 25
# Greatest spread along y, in um, of the registers behind one clock gate.
set CTS_GATE_SPAN 120.0
# Early groups are brought to the latest within CTS_BALANCE_TOLERANCE ps by the delay
# cells below, each with its delay at SS ahead of a clock buffer, largest first. Only LVT
# buffers, like the lanes' own trees: the HB delay cells are about twice as slow at SS as
# at FF, so a register tree padded with them met the lanes at SS and ran 110 ps ahead of
# them at FF, and the lanes' inputs then took hold buffers that broke setup at SS.
set CTS_BALANCE_TOLERANCE 12
set CTS_DELAY_STEPS {BUFx2_ASAP7_75t_L 20}
# Lag of the top's clk_core registers behind the balance target, in ps (8_cts.tcl).
set CTS_CORE_REGISTER_LAG 40
# The registers behind these ports are clocked PORT_REGISTER_OFFSET ps after their clock's
# mean arrival at SS, less at most CTS_BALANCE_TOLERANCE (8_cts.tcl), inside sign-off's
# 47.1 ps.
set PORT_REGISTER_PORTS {rst_core_n rst_tbl_n rst_mnt_n}
set PORT_REGISTER_OFFSET 30
# Slew at SS over which a clock pin's driver is sized up (common.tcl), which keeps the pins
# within sign-off's 60 ps at TT.
set CLOCK_PIN_SLEW 62
# The generator's cells are SLVT, so that the divided roots follow the source by about
# the 100 ps that the lane's constraints assume between its two clock pins.
set CLOCK_MUX_CELL AO22x2_ASAP7_75t_SL
set DIVIDER_FLOP SDFHx4_ASAP7_75t_SL
set DIVIDER_INVERTER INVx4_ASAP7_75t_SL
set BYPASS_CANDIDATES {HB1xp67 HB2xp67 HB3xp67 HB4xp67 BUFx2 BUFx3 BUFx4}

# TIMING REPAIR
# Hold gets a margin of its own because the fakeram inputs need about 50 ps of hold at
# every corner, which the repair meets with chains of buffers.
set SETUP_MARGIN 20
set HOLD_MARGIN 10
# Delay cells ahead of the generator's leaf registers on the paths from the dividers
# (9_repair.tcl): about 440 ps at SS of the 470 ps that the trees put between them.
set GENERATOR_HOLD_CELL HB4xp67_ASAP7_75t_R
set GENERATOR_HOLD_CELLS 4
# Further hold margin at the inputs that count from the mean-arrival register, in ps
# (common.tcl, port_hold_margin). At 15 ps the lanes' rx_tvalid pins still missed hold
# at FF by 0.5 ps at sign-off (run top-18). With the lanes' ports on registers, 20 ps
# left +11.6 ps of hold at FF and -35.2 ps of setup at SS at those pins (run top-28),
# and 12 ps left +9.3 and -9.7 ps (run top-29).
set PORT_HOLD_MARGIN 6
set PORT_HOLD_PORTS {rx*_tvalid rx*_tdata* rx*_tkeep* rx*_tuser* rx*_tlast tx*_tready rst_core_n rst_tbl_n rst_mnt_n}
# Buffer for the tree of the static scan_mode net into the lanes (9_repair.tcl).
set STATIC_NET_BUFFER BUFx4f_ASAP7_75t_R
# Buffer for a port that the repairs left on logic (common.tcl, buffer_bare_ports).
set PORT_BUFFER BUFx4f_ASAP7_75t_R
# Buffer that the ECO puts midway along a wire still over the slew limit (12_eco.tcl).
set SLEW_BUFFER BUFx6f_ASAP7_75t_SL

# ROUTING
# Gcell edges that the global route may leave one track short for the detailed route.
set ROUTE_SHORT_LIMIT 50

# DETAILED ROUTE
# Iterations of the detailed route, and of the ECO's. Uncapped, the route of the 30 um
# table column still had 8,886 violations after 7 iterations and 31 minutes.
set DETAIL_ROUTE_ITERATIONS 8
# Calls of the detailed route, each after the last has stopped, and the wall time of each
# further call in seconds. Three further calls took a placement from 388 violations to
# 305 in two minutes.
set DETAIL_ROUTE_CALLS 4
set DETAIL_ROUTE_CALL_SECONDS 900
set ECO_ROUTE_ITERATIONS 3

# FILL
# Each threshold flavour has its own fillers, since a row's implant must run on across
# the gaps beside LVT and SLVT cells.
set FILL_CELLS {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_R FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}

# REROUTE
# Rounds of the route after the ECO, each on the nets that the routing sign-off's checker
# still marks, and the horizontal bands in which that checker takes the whole die.
# Between rounds it takes tiles of REROUTE_TILE um around the routed nets, widened by
# REROUTE_MARGIN um for the wires that the router moved to make way. On run top-25 the
# third round took the markers around its nets only from 281 to 259, at 13 minutes a
# round.
set REROUTE_ROUNDS 2
set REROUTE_CHECK_BANDS 8
set REROUTE_TILE 20.0
set REROUTE_MARGIN 2.0

# FIX
# Margins in ps of the repair on the rerouted top (12_fix.tcl). Sign-off read the
# lanes' pins up to 9 ps worse for setup than the flow's timer, and a scan link's hold
# at FF 2 ps better (run top-37).
set FIX_SETUP_MARGIN 15
set FIX_HOLD_MARGIN 5
# Setup slack in ps that the second hold trim seeks at the lanes' input pins after the
# hold repair. On run top-41 sign-off read 151 of them 11 ps short where the flow read
# +0.7 to +6 ps, and both read 28 to 49 ps of hold at FF.
set FIX_TRIM_TARGET 30
# Most ps that the top may spend from a scan_in port to a lane's scan input at SS. Of the
# 5,000 ps shift period the port budget takes 3,000, the lane's own path to its first
# flop 230 and the setup 50, and lane 1's clock arrives 170 ps before the register that
# the port budget counts from, which leaves about 1,550 ps (flat timing of run top-39).
# On run top-43 the chain from scan_in[0] to lane 0 kept 26 plain buffers and 1,356 ps
# once its hold cells were swapped, so the bound stands 150 ps inside that room, and
# flat shift timing judges the rest.
set FIX_SCAN_INPUT_BUDGET 1400
set FIX_SCAN_BUFFER BUFx4f_ASAP7_75t_R
# Hold in ps that the flow must read at a lane's tx_tready pin at FF, and the cell that a
# pin with less gets. A plain buffer adds about 12 ps at FF, which sign-off's 9 ps needs;
# a hold cell left these paths 5 ps of setup at SS (run top-46).
set FIX_READY_HOLD 15
set FIX_READY_BUFFER BUFx2_ASAP7_75t_R

# ECO
# Setup slack in ps that the ECO seeks at the lanes' input pins by taking out or shrinking
# hold cells, and the hold slack that each such pin keeps in every scene (12_eco.tcl,
# trim_port_hold). On run top-31 the routed ingress paths had 28 to 41 ps of hold at FF
# and missed setup at SS by up to 5.7 ps in the flow's timer, which read their setup up to
# 8 ps better than sign-off did on run top-30, and their hold 1.5 ps worse. The hold
# margin is the flow's own (TIMING REPAIR).
set TRIM_SETUP_TARGET 15
set TRIM_HOLD_MARGIN 10
set TRIM_ROUNDS 2
# Hold cells from the slowest to the fastest, which the trim steps down one at a time.
set TRIM_STEPS {HB4xp67 HB3xp67 HB2xp67 HB1xp67 BUFx2}
# Clock buffer that the ECO puts beside a clock pin still over CLOCK_PIN_SLEW behind the
# largest leaf buffer (12_eco.tcl, split_slow_clock_pins).
set CLOCK_SPLIT_BUFFER BUFx4f_ASAP7_75t_SL
