rtl/top/top.vlt
rtl/common/hpe_pkg.sv
rtl/common/hpe_clock_gate.sv
rtl/common/hpe_clock_mux.sv
rtl/common/hpe_clock_delay.sv
rtl/common/hpe_reset_sync.sv
rtl/common/hpe_sram_256x128.sv
rtl/common/hpe_sram_256x64.sv
tb/models/fakeram_256x128.sv
tb/models/fakeram_256x64.sv
rtl/top/hpe_clock_gen.sv
rtl/top/hpe_reset_gen.sv
rtl/top/hpe_flow_bank.sv
rtl/top/hpe_lookup_xbar.sv
rtl/top/hpe_tunnel_table.sv
rtl/top/hpe_flood_table.sv
rtl/top/hpe_maint.sv
rtl/top/hpe_top.sv
tests/unit/top/hpe_top_bench_pkg.sv
tests/unit/top/hpe_lane.sv
tests/unit/hpe_top_tb.sv
