include = "signoff/hpe_lane.limits.toml"
design = "designs/hpe_lane.json"
# clk_tbl is the top's divide-by-2 of clk_core, rising on alternate clk_core edges, and
# every path between the two is timed at that relation.
related_clocks = [["clk_core", "clk_tbl"]]
# The constraint audit at SS walks every port and clock pair of the routed lane on one
# thread and did not finish within the default hour.
patience = 3

[files]
synth = "build/synth/hpe_lane/synth.v"
def = "build/lane/12_final.def"
gds = "build/lane/hpe_lane.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpe_lane.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpe_lane.shift.sdc"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from the clk_core tree to the clk_tbl tree"

[[allow]]
what = "unread_input"
names = ["scan_mode"]
reason = "the lane has no clock mux or divider; scan_mode selects scan_clk at the top, and the lane keeps the port so that every level has the same scan ports"

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

# Lane port budgets, derived in the plan from the top's budgets and wires
[[timing.clock]]
name = "scan_clk_tbl"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.100]

[[timing.port]]
name = "rx_tready"
modes = ["func"]
output_ns = [0.0, 0.490]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "tx_tready"
modes = ["func"]
input_ns = [0.0, 0.470]

[[timing.port]]
name = "tx_*"
modes = ["func"]
output_ns = [0.0, 0.515]

[[timing.port]]
name = "rst_core_n"
modes = ["func"]
input_ns = [0.0, 0.445]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.627]
output_ns = [0.0, 0.627]

[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 1.255]
output_ns = [0.0, 1.255]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.333]
output_ns = [0.0, 3.333]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5.0
