rtl/lane/lane.vlt
rtl/common/hpe_pkg.sv
rtl/common/hpe_clock_gate.sv
rtl/lane/hpe_lane_reset.sv
rtl/lane/hpe_lane_lookup.sv
tests/unit/hpe_lane_lookup_tb.sv
