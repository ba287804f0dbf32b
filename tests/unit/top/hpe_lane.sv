// Lane stand-in for the top testbench: table-side requests come from the bench package.
module hpe_lane (
  input  logic         clk_core,
  input  logic         clk_tbl,
  input  logic         rst_core_n,
  input  logic         rst_tbl_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [7:0]   scan_in,     // bits 2:0 carry the lane number in this testbench
  output logic [7:0]   scan_out,
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic [31:0]  rx_tuser,
  input  logic         rx_tlast,
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic [31:0]  tx_tuser,
  output logic         tx_tlast,
  output logic         lk_req_valid,
  output logic [1:0]   lk_req_tag,
  output logic [71:0]  lk_req_key,
  output logic [9:0]   lk_req_hash_a,
  output logic [9:0]   lk_req_hash_b,
  input  logic         lk_rsp_valid,
  input  logic [1:0]   lk_rsp_tag,
  input  logic         lk_rsp_hit,
  input  logic [1:0]   lk_rsp_action,
  input  logic [7:0]   lk_rsp_tunnel,
  input  logic [11:0]  lk_rsp_vm_port,
  input  logic [7:0]   lk_rsp_flood,
  input  logic         tf_slot,
  output logic         tn_req_valid,
  output logic [7:0]   tn_req_index,
  input  logic         tn_rsp_valid,
  input  logic [255:0] tn_rsp_data,
  output logic         fl_req_valid,
  output logic [7:0]   fl_req_index,
  input  logic         fl_rsp_valid,
  input  logic [63:0]  fl_rsp_data,
  output logic         cf_req_valid,
  output logic         cf_req_first,
  output logic         cf_req_last,
  output logic [63:0]  cf_req_data,
  input  logic         cf_rsp_valid,
  input  logic         cf_rsp_first,
  input  logic         cf_rsp_last,
  input  logic [63:0]  cf_rsp_data
);

  logic [2:0] lane;

  assign lane = scan_in[2:0];

  assign scan_out = 8'd0;
  assign rx_tready = 1'b0;
  assign tx_tvalid = 1'b0;
  assign tx_tdata = '0;
  assign tx_tkeep = '0;
  assign tx_tuser = '0;
  assign tx_tlast = 1'b0;

  assign lk_req_valid = hpe_top_bench_pkg::lk_req_valid[lane];
  assign lk_req_tag = hpe_top_bench_pkg::lk_req_tag[lane];
  assign lk_req_key = hpe_top_bench_pkg::lk_req_key[lane];
  assign lk_req_hash_a = hpe_top_bench_pkg::lk_req_hash_a[lane];
  assign lk_req_hash_b = hpe_top_bench_pkg::lk_req_hash_b[lane];
  assign tn_req_valid = hpe_top_bench_pkg::tn_req_valid[lane];
  assign tn_req_index = hpe_top_bench_pkg::tn_req_index[lane];
  assign fl_req_valid = hpe_top_bench_pkg::fl_req_valid[lane];
  assign fl_req_index = hpe_top_bench_pkg::fl_req_index[lane];
  assign cf_req_valid = hpe_top_bench_pkg::cf_req_valid[lane];
  assign cf_req_first = hpe_top_bench_pkg::cf_req_first[lane];
  assign cf_req_last = hpe_top_bench_pkg::cf_req_last[lane];
  assign cf_req_data = hpe_top_bench_pkg::cf_req_data[lane];

endmodule
