include = "signoff/hpe_top.limits.toml"
design = "designs/hpe_top.json"

[files]
synth = "build/synth/hpe_top/synth.v"
def = "build/top/6_final.def"
gds = "build/top/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/hpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/hpe_top.shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "hpe_lane"
lef = "build/lane/hpe_lane.lef"
gds = "build/lane/6_final.gds"
lib = { slow = "build/lane/hpe_lane_slow.lib", fast = "build/lane/hpe_lane_fast.lib" }

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops, chains and lockup latches are added in the layout flow"

# Budgets of the ports that the specification leaves to the block
[[timing.port]]
name = "rst_*"
modes = ["func"]
input_ns = [0.0, 0.425]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.425]
output_ns = [0.0, 0.470]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
