include = "signoff/hpe_top.limits.toml"
design = "designs/hpe_top.json"
# The constraint audit at SS walks every port and clock pair of the top on one thread,
# and ran out of its hour on run top-18 beside other runs.
patience = 6

[files]
synth = "build/synth/hpe_top/synth.v"
def = "build/top/13_final.def"
gds = "build/top/hpe_top.gds"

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
gds = "build/lane/hpe_lane.gds"
lib = { slow = "build/lane/hpe_lane_slow.lib", fast = "build/lane/hpe_lane_fast.lib", typical = "build/lane/hpe_lane_typical.lib" }

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[crossing]]
scheme = "static"
modes = ["func"]
from = ["scan_in"]
to = ["u_lane*.scan_in"]
reason = "in func scan_en is held at 0, so the lanes' scan flops take their data inputs, and the scan_in ports, which feed only the first scan input of each lane chain, are never captured"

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

# SUPPLY SOURCES
# One feed point on each M9 strap under a bump pad: bumps at a 50 um pitch with 16 um
# pads, VDD and VSS alternating. The lists are written from the layout's bump listing by
# scripts/power_sources.py (make top-power-sources).
[power]
sources.VDD = [
  ["M9", 12.080, 21.090],
  ["M9", 17.080, 21.090],
  ["M9", 22.080, 21.090],
  ["M9", 12.080, 121.090],
  ["M9", 17.080, 121.090],
  ["M9", 22.080, 121.090],
  ["M9", 12.080, 221.090],
  ["M9", 17.080, 221.090],
  ["M9", 22.080, 221.090],
  ["M9", 12.080, 321.090],
  ["M9", 17.080, 321.090],
  ["M9", 22.080, 321.090],
  ["M9", 12.080, 421.090],
  ["M9", 17.080, 421.090],
  ["M9", 22.080, 421.090],
  ["M9", 12.080, 521.090],
  ["M9", 17.080, 521.090],
  ["M9", 22.080, 521.090],
  ["M9", 12.080, 621.090],
  ["M9", 17.080, 621.090],
  ["M9", 22.080, 621.090],
  ["M9", 12.080, 721.090],
  ["M9", 17.080, 721.090],
  ["M9", 22.080, 721.090],
  ["M9", 62.080, 71.090],
  ["M9", 67.080, 71.090],
  ["M9", 72.080, 71.090],
  ["M9", 62.080, 171.090],
  ["M9", 67.080, 171.090],
  ["M9", 72.080, 171.090],
  ["M9", 62.080, 271.090],
  ["M9", 67.080, 271.090],
  ["M9", 72.080, 271.090],
  ["M9", 62.080, 371.090],
  ["M9", 67.080, 371.090],
  ["M9", 72.080, 371.090],
  ["M9", 62.080, 471.090],
  ["M9", 67.080, 471.090],
  ["M9", 72.080, 471.090],
  ["M9", 62.080, 571.090],
  ["M9", 67.080, 571.090],
  ["M9", 72.080, 571.090],
  ["M9", 62.080, 671.090],
  ["M9", 67.080, 671.090],
  ["M9", 72.080, 671.090],
  ["M9", 62.080, 771.090],
  ["M9", 67.080, 771.090],
  ["M9", 72.080, 771.090],
  ["M9", 112.080, 21.090],
  ["M9", 117.080, 21.090],
  ["M9", 122.080, 21.090],
  ["M9", 112.080, 121.090],
  ["M9", 117.080, 121.090],
  ["M9", 122.080, 121.090],
  ["M9", 112.080, 221.090],
  ["M9", 117.080, 221.090],
  ["M9", 122.080, 221.090],
  ["M9", 112.080, 321.090],
  ["M9", 117.080, 321.090],
  ["M9", 122.080, 321.090],
  ["M9", 112.080, 421.090],
  ["M9", 117.080, 421.090],
  ["M9", 122.080, 421.090],
  ["M9", 112.080, 521.090],
  ["M9", 117.080, 521.090],
  ["M9", 122.080, 521.090],
  ["M9", 112.080, 621.090],
  ["M9", 117.080, 621.090],
  ["M9", 122.080, 621.090],
  ["M9", 112.080, 721.090],
  ["M9", 117.080, 721.090],
  ["M9", 122.080, 721.090],
  ["M9", 162.080, 71.090],
  ["M9", 167.080, 71.090],
  ["M9", 172.080, 71.090],
  ["M9", 162.080, 171.090],
  ["M9", 167.080, 171.090],
  ["M9", 172.080, 171.090],
  ["M9", 162.080, 271.090],
  ["M9", 167.080, 271.090],
  ["M9", 172.080, 271.090],
  ["M9", 162.080, 371.090],
  ["M9", 167.080, 371.090],
  ["M9", 172.080, 371.090],
  ["M9", 162.080, 471.090],
  ["M9", 167.080, 471.090],
  ["M9", 172.080, 471.090],
  ["M9", 162.080, 571.090],
  ["M9", 167.080, 571.090],
  ["M9", 172.080, 571.090],
  ["M9", 162.080, 671.090],
  ["M9", 167.080, 671.090],
  ["M9", 172.080, 671.090],
  ["M9", 162.080, 771.090],
  ["M9", 167.080, 771.090],
  ["M9", 172.080, 771.090],
  ["M9", 212.080, 21.090],
  ["M9", 217.080, 21.090],
  ["M9", 222.080, 21.090],
  ["M9", 212.080, 121.090],
  ["M9", 217.080, 121.090],
  ["M9", 222.080, 121.090],
  ["M9", 212.080, 221.090],
  ["M9", 217.080, 221.090],
  ["M9", 222.080, 221.090],
  ["M9", 212.080, 321.090],
  ["M9", 217.080, 321.090],
  ["M9", 222.080, 321.090],
  ["M9", 212.080, 421.090],
  ["M9", 217.080, 421.090],
  ["M9", 222.080, 421.090],
  ["M9", 212.080, 521.090],
  ["M9", 217.080, 521.090],
  ["M9", 222.080, 521.090],
  ["M9", 212.080, 621.090],
  ["M9", 217.080, 621.090],
  ["M9", 222.080, 621.090],
  ["M9", 212.080, 721.090],
  ["M9", 217.080, 721.090],
  ["M9", 222.080, 721.090],
  ["M9", 262.080, 71.090],
  ["M9", 267.080, 71.090],
  ["M9", 272.080, 71.090],
  ["M9", 262.080, 171.090],
  ["M9", 267.080, 171.090],
  ["M9", 272.080, 171.090],
  ["M9", 262.080, 271.090],
  ["M9", 267.080, 271.090],
  ["M9", 272.080, 271.090],
  ["M9", 262.080, 371.090],
  ["M9", 267.080, 371.090],
  ["M9", 272.080, 371.090],
  ["M9", 262.080, 471.090],
  ["M9", 267.080, 471.090],
  ["M9", 272.080, 471.090],
  ["M9", 262.080, 571.090],
  ["M9", 267.080, 571.090],
  ["M9", 272.080, 571.090],
  ["M9", 262.080, 671.090],
  ["M9", 267.080, 671.090],
  ["M9", 272.080, 671.090],
  ["M9", 262.080, 771.090],
  ["M9", 267.080, 771.090],
  ["M9", 272.080, 771.090],
]
sources.VSS = [
  ["M9", 14.580, 71.090],
  ["M9", 19.580, 71.090],
  ["M9", 24.580, 71.090],
  ["M9", 14.580, 171.090],
  ["M9", 19.580, 171.090],
  ["M9", 24.580, 171.090],
  ["M9", 14.580, 271.090],
  ["M9", 19.580, 271.090],
  ["M9", 24.580, 271.090],
  ["M9", 14.580, 371.090],
  ["M9", 19.580, 371.090],
  ["M9", 24.580, 371.090],
  ["M9", 14.580, 471.090],
  ["M9", 19.580, 471.090],
  ["M9", 24.580, 471.090],
  ["M9", 14.580, 571.090],
  ["M9", 19.580, 571.090],
  ["M9", 24.580, 571.090],
  ["M9", 14.580, 671.090],
  ["M9", 19.580, 671.090],
  ["M9", 24.580, 671.090],
  ["M9", 14.580, 771.090],
  ["M9", 19.580, 771.090],
  ["M9", 24.580, 771.090],
  ["M9", 64.580, 21.090],
  ["M9", 69.580, 21.090],
  ["M9", 74.580, 21.090],
  ["M9", 64.580, 121.090],
  ["M9", 69.580, 121.090],
  ["M9", 74.580, 121.090],
  ["M9", 64.580, 221.090],
  ["M9", 69.580, 221.090],
  ["M9", 74.580, 221.090],
  ["M9", 64.580, 321.090],
  ["M9", 69.580, 321.090],
  ["M9", 74.580, 321.090],
  ["M9", 64.580, 421.090],
  ["M9", 69.580, 421.090],
  ["M9", 74.580, 421.090],
  ["M9", 64.580, 521.090],
  ["M9", 69.580, 521.090],
  ["M9", 74.580, 521.090],
  ["M9", 64.580, 621.090],
  ["M9", 69.580, 621.090],
  ["M9", 74.580, 621.090],
  ["M9", 64.580, 721.090],
  ["M9", 69.580, 721.090],
  ["M9", 74.580, 721.090],
  ["M9", 114.580, 71.090],
  ["M9", 119.580, 71.090],
  ["M9", 124.580, 71.090],
  ["M9", 114.580, 171.090],
  ["M9", 119.580, 171.090],
  ["M9", 124.580, 171.090],
  ["M9", 114.580, 271.090],
  ["M9", 119.580, 271.090],
  ["M9", 124.580, 271.090],
  ["M9", 114.580, 371.090],
  ["M9", 119.580, 371.090],
  ["M9", 124.580, 371.090],
  ["M9", 114.580, 471.090],
  ["M9", 119.580, 471.090],
  ["M9", 124.580, 471.090],
  ["M9", 114.580, 571.090],
  ["M9", 119.580, 571.090],
  ["M9", 124.580, 571.090],
  ["M9", 114.580, 671.090],
  ["M9", 119.580, 671.090],
  ["M9", 124.580, 671.090],
  ["M9", 114.580, 771.090],
  ["M9", 119.580, 771.090],
  ["M9", 124.580, 771.090],
  ["M9", 164.580, 21.090],
  ["M9", 169.580, 21.090],
  ["M9", 174.580, 21.090],
  ["M9", 164.580, 121.090],
  ["M9", 169.580, 121.090],
  ["M9", 174.580, 121.090],
  ["M9", 164.580, 221.090],
  ["M9", 169.580, 221.090],
  ["M9", 174.580, 221.090],
  ["M9", 164.580, 321.090],
  ["M9", 169.580, 321.090],
  ["M9", 174.580, 321.090],
  ["M9", 164.580, 421.090],
  ["M9", 169.580, 421.090],
  ["M9", 174.580, 421.090],
  ["M9", 164.580, 521.090],
  ["M9", 169.580, 521.090],
  ["M9", 174.580, 521.090],
  ["M9", 164.580, 621.090],
  ["M9", 169.580, 621.090],
  ["M9", 174.580, 621.090],
  ["M9", 164.580, 721.090],
  ["M9", 169.580, 721.090],
  ["M9", 174.580, 721.090],
  ["M9", 214.580, 71.090],
  ["M9", 219.580, 71.090],
  ["M9", 224.580, 71.090],
  ["M9", 214.580, 171.090],
  ["M9", 219.580, 171.090],
  ["M9", 224.580, 171.090],
  ["M9", 214.580, 271.090],
  ["M9", 219.580, 271.090],
  ["M9", 224.580, 271.090],
  ["M9", 214.580, 371.090],
  ["M9", 219.580, 371.090],
  ["M9", 224.580, 371.090],
  ["M9", 214.580, 471.090],
  ["M9", 219.580, 471.090],
  ["M9", 224.580, 471.090],
  ["M9", 214.580, 571.090],
  ["M9", 219.580, 571.090],
  ["M9", 224.580, 571.090],
  ["M9", 214.580, 671.090],
  ["M9", 219.580, 671.090],
  ["M9", 224.580, 671.090],
  ["M9", 214.580, 771.090],
  ["M9", 219.580, 771.090],
  ["M9", 224.580, 771.090],
  ["M9", 264.580, 21.090],
  ["M9", 269.580, 21.090],
  ["M9", 274.580, 21.090],
  ["M9", 264.580, 121.090],
  ["M9", 269.580, 121.090],
  ["M9", 274.580, 121.090],
  ["M9", 264.580, 221.090],
  ["M9", 269.580, 221.090],
  ["M9", 274.580, 221.090],
  ["M9", 264.580, 321.090],
  ["M9", 269.580, 321.090],
  ["M9", 274.580, 321.090],
  ["M9", 264.580, 421.090],
  ["M9", 269.580, 421.090],
  ["M9", 274.580, 421.090],
  ["M9", 264.580, 521.090],
  ["M9", 269.580, 521.090],
  ["M9", 274.580, 521.090],
  ["M9", 264.580, 621.090],
  ["M9", 269.580, 621.090],
  ["M9", 274.580, 621.090],
  ["M9", 264.580, 721.090],
  ["M9", 269.580, 721.090],
  ["M9", 274.580, 721.090],
]
