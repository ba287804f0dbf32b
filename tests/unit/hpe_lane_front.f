rtl/lane/lane.vlt
rtl/common/hpe_pkg.sv
rtl/common/hpe_clock_gate.sv
rtl/lane/hpe_lane_hash.sv
rtl/lane/hpe_lane_record_fifo.sv
rtl/lane/hpe_lane_ingress.sv
rtl/lane/hpe_window_store.sv
rtl/lane/hpe_lane_parser.sv
rtl/lane/hpe_lane_front.sv
tests/unit/hpe_lane_front_tb.sv
