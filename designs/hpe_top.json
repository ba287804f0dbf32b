{
  "top": "hpe_top",
  "files": [
    "rtl/common/hpe_pkg.sv",
    "rtl/common/hpe_clock_gate.sv",
    "rtl/common/hpe_clock_mux.sv",
    "rtl/common/hpe_clock_delay.sv",
    "rtl/common/hpe_reset_sync.sv",
    "rtl/common/hpe_sram_256x128.sv",
    "rtl/common/hpe_sram_256x64.sv",
    "rtl/lane/hpe_lane_ingress.sv",
    "rtl/lane/hpe_window_store.sv",
    "rtl/lane/hpe_lane_hash.sv",
    "rtl/lane/hpe_lane_record_fifo.sv",
    "rtl/lane/hpe_lane_parser.sv",
    "rtl/lane/hpe_lane_front.sv",
    "rtl/lane/hpe_lane_rx_slice.sv",
    "rtl/lane/hpe_lane_lookup.sv",
    "rtl/lane/hpe_lane_replicate.sv",
    "rtl/lane/hpe_lane_config.sv",
    "rtl/lane/hpe_lane_rewrite.sv",
    "rtl/lane/hpe_lane_egress.sv",
    "rtl/lane/hpe_lane_reset.sv",
    "rtl/lane/hpe_lane.sv",
    "rtl/top/hpe_clock_gen.sv",
    "rtl/top/hpe_reset_gen.sv",
    "rtl/top/hpe_lookup_xbar.sv",
    "rtl/top/hpe_flow_bank.sv",
    "rtl/top/hpe_tunnel_table.sv",
    "rtl/top/hpe_flood_table.sv",
    "rtl/top/hpe_maint.sv",
    "rtl/top/hpe_top.sv"
  ],
  "inc": [],
  "clocks": [
    {
      "port": "clk_core",
      "period_ns": 0.9412,
      "target_ns": 0.9412
    },
    {
      "port": "scan_clk",
      "period_ns": 5.0,
      "target_ns": 5.0
    }
  ],
  "reset": {
    "port": "rst_core_n",
    "active": "low",
    "sync": true
  },
  "more_resets": [
    {
      "port": "rst_tbl_n",
      "active": "low",
      "sync": true
    },
    {
      "port": "rst_mnt_n",
      "active": "low",
      "sync": true
    }
  ],
  "bench": {
    "top": "hpe_tb",
    "files": [
      "model/hpe_model_pkg.sv",
      "tb/hpe_tb_pkg.sv",
      "tb/hpe_bench_pkg.sv",
      "tb/hpe_tb_if.sv",
      "tb/hpe_tb.sv"
    ],
    "inc": [],
    "data": [
      "tests/cases"
    ],
    "seconds": 40,
    "plusargs": [
      "+test=workload",
      "+test=line_rate",
      "+test=parser",
      "+test=flood",
      "+test=banks",
      "+test=backpressure",
      "+test=config",
      "+test=aging",
      "+test=reset_core",
      "+test=reset_table +verilator+rand+reset+2 +verilator+seed+1",
      "+test=reset_maint",
      "+test=reset_all +verilator+rand+reset+2"
    ]
  },
  "spec": "doc/interface.rst",
  "model": "model/hpe_model_pkg.sv",
  "macros": [
    "fakeram_256x128",
    "fakeram_256x64",
    "hpe_lane"
  ],
  "platform": "asap7",
  "flow": {
    "config": "Makefile",
    "sdc": [
      "constraints/hpe_top.func.sdc"
    ]
  },
  "goal": {
    "figure": "bench_copies_per_kcycle",
    "claimed": null
  },
  "lineage": {
    "kind": "own",
    "documents": []
  }
}
