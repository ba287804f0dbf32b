include = "signoff/hpe_lane.limits.toml"
design = "designs/hpe_lane.json"

[files]
synth = "build/synth/hpe_lane/synth.v"
def = "build/lane/6_final.def"
gds = "build/lane/6_final.gds"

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

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/models/fakeram_256x64.sv"]
