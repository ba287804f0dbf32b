rtl/lane/lane.vlt
rtl/common/hpe_pkg.sv
rtl/common/hpe_clock_gate.sv
rtl/lane/hpe_lane_reset.sv
rtl/lane/hpe_lane_hash.sv
rtl/lane/hpe_lane_record_fifo.sv
rtl/lane/hpe_lane_ingress.sv
rtl/lane/hpe_window_store.sv
rtl/lane/hpe_lane_parser.sv
rtl/lane/hpe_lane_front.sv
rtl/lane/hpe_lane_rx_slice.sv
rtl/lane/hpe_lane_lookup.sv
rtl/lane/hpe_lane_replicate.sv
rtl/lane/hpe_lane_config.sv
rtl/lane/hpe_lane_rewrite.sv
rtl/lane/hpe_lane_egress.sv
rtl/lane/hpe_lane.sv
tests/unit/hpe_lane_tb.sv
