// Top level of the hairpin engine: eight lanes, the table column, maintenance and clocks.
module hpe_top
  import hpe_pkg::*;
(
  input  logic         clk_core,
  input  logic         scan_clk,
  input  logic         rst_core_n,
  input  logic         rst_tbl_n,
  input  logic         rst_mnt_n,
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [169:0] scan_in,
  output logic [169:0] scan_out,

  // LANE 0
  input  logic         rx0_tvalid,
  output logic         rx0_tready,
  input  logic [127:0] rx0_tdata,
  input  logic [15:0]  rx0_tkeep,
  input  logic [31:0]  rx0_tuser,
  input  logic         rx0_tlast,
  output logic         tx0_tvalid,
  input  logic         tx0_tready,
  output logic [127:0] tx0_tdata,
  output logic [15:0]  tx0_tkeep,
  output logic [31:0]  tx0_tuser,
  output logic         tx0_tlast,

  // LANE 1
  input  logic         rx1_tvalid,
  output logic         rx1_tready,
  input  logic [127:0] rx1_tdata,
  input  logic [15:0]  rx1_tkeep,
  input  logic [31:0]  rx1_tuser,
  input  logic         rx1_tlast,
  output logic         tx1_tvalid,
  input  logic         tx1_tready,
  output logic [127:0] tx1_tdata,
  output logic [15:0]  tx1_tkeep,
  output logic [31:0]  tx1_tuser,
  output logic         tx1_tlast,

  // LANE 2
  input  logic         rx2_tvalid,
  output logic         rx2_tready,
  input  logic [127:0] rx2_tdata,
  input  logic [15:0]  rx2_tkeep,
  input  logic [31:0]  rx2_tuser,
  input  logic         rx2_tlast,
  output logic         tx2_tvalid,
  input  logic         tx2_tready,
  output logic [127:0] tx2_tdata,
  output logic [15:0]  tx2_tkeep,
  output logic [31:0]  tx2_tuser,
  output logic         tx2_tlast,

  // LANE 3
  input  logic         rx3_tvalid,
  output logic         rx3_tready,
  input  logic [127:0] rx3_tdata,
  input  logic [15:0]  rx3_tkeep,
  input  logic [31:0]  rx3_tuser,
  input  logic         rx3_tlast,
  output logic         tx3_tvalid,
  input  logic         tx3_tready,
  output logic [127:0] tx3_tdata,
  output logic [15:0]  tx3_tkeep,
  output logic [31:0]  tx3_tuser,
  output logic         tx3_tlast,

  // LANE 4
  input  logic         rx4_tvalid,
  output logic         rx4_tready,
  input  logic [127:0] rx4_tdata,
  input  logic [15:0]  rx4_tkeep,
  input  logic [31:0]  rx4_tuser,
  input  logic         rx4_tlast,
  output logic         tx4_tvalid,
  input  logic         tx4_tready,
  output logic [127:0] tx4_tdata,
  output logic [15:0]  tx4_tkeep,
  output logic [31:0]  tx4_tuser,
  output logic         tx4_tlast,

  // LANE 5
  input  logic         rx5_tvalid,
  output logic         rx5_tready,
  input  logic [127:0] rx5_tdata,
  input  logic [15:0]  rx5_tkeep,
  input  logic [31:0]  rx5_tuser,
  input  logic         rx5_tlast,
  output logic         tx5_tvalid,
  input  logic         tx5_tready,
  output logic [127:0] tx5_tdata,
  output logic [15:0]  tx5_tkeep,
  output logic [31:0]  tx5_tuser,
  output logic         tx5_tlast,

  // LANE 6
  input  logic         rx6_tvalid,
  output logic         rx6_tready,
  input  logic [127:0] rx6_tdata,
  input  logic [15:0]  rx6_tkeep,
  input  logic [31:0]  rx6_tuser,
  input  logic         rx6_tlast,
  output logic         tx6_tvalid,
  input  logic         tx6_tready,
  output logic [127:0] tx6_tdata,
  output logic [15:0]  tx6_tkeep,
  output logic [31:0]  tx6_tuser,
  output logic         tx6_tlast,

  // LANE 7
  input  logic         rx7_tvalid,
  output logic         rx7_tready,
  input  logic [127:0] rx7_tdata,
  input  logic [15:0]  rx7_tkeep,
  input  logic [31:0]  rx7_tuser,
  input  logic         rx7_tlast,
  output logic         tx7_tvalid,
  input  logic         tx7_tready,
  output logic [127:0] tx7_tdata,
  output logic [15:0]  tx7_tkeep,
  output logic [31:0]  tx7_tuser,
  output logic         tx7_tlast
);

  // CLOCKS AND RESETS
  logic          clk_core_root;
  logic          clk_tbl;
  logic          clk_mnt;
  logic          mnt_edge_next;
  logic          full_reset;
  logic [7:0]    lane_rst_core_n;
  logic [7:0]    lane_rst_tbl_n;
  logic          xbar_rst_n;
  logic          bank_rst_n;
  logic          table_rst_n;
  logic          maint_tbl_rst_n;
  logic          engine_rst_n;
  logic          registers_rst_n;

  // LANE TABLE PORTS
  logic [7:0]    lane_lk_req_valid;
  logic [1:0]    lane_lk_req_tag    [8];
  logic [71:0]   lane_lk_req_key    [8];
  logic [9:0]    lane_lk_req_hash_a [8];
  logic [9:0]    lane_lk_req_hash_b [8];
  logic [7:0]    lane_lk_rsp_valid;
  logic [1:0]    lane_lk_rsp_tag    [8];
  logic [7:0]    lane_lk_rsp_hit;
  logic [29:0]   lane_lk_rsp_fields [8];
  logic [7:0]    lane_tf_slot;
  logic [7:0]    lane_tn_req_valid;
  logic [7:0]    lane_tn_req_index  [8];
  logic [7:0]    lane_tn_rsp_valid;
  logic [255:0]  tn_rsp_data        [2];
  logic [7:0]    lane_fl_req_valid;
  logic [7:0]    lane_fl_req_index  [8];
  logic [7:0]    lane_fl_rsp_valid;
  logic [63:0]   fl_rsp_data        [2];
  logic [7:0]    lane_cf_req_valid;
  logic [7:0]    lane_cf_req_first;
  logic [7:0]    lane_cf_req_last;
  logic [63:0]   lane_cf_req_data   [8];
  logic [7:0]    lane_cf_rsp_valid;
  logic          cf_rsp_first;
  logic          cf_rsp_last;
  logic [63:0]   cf_rsp_data;

  // FLOW BANKS
  logic [7:0]    bank_lookup;
  logic [7:0]    bank_lookup_index  [8];
  logic [7:0]    bank_maint_read;
  logic [7:0]    bank_maint_write;
  logic          bank_maint_age;
  logic          bank_maint_clear_hit;
  logic [7:0]    bank_maint_index;
  logic [7:0]    bank_result_valid;
  logic [7:0]    bank_result_index  [8];
  logic [102:0]  bank_result_entry  [8];
  logic [7:0]    bank_hit_set;
  logic [127:0]  bank_read_data     [8];
  logic [7:0]    bank_read_hit;
  logic [7:0]    bank_clearing;

  // MAINTENANCE PORTS
  logic          flow_write;
  logic [10:0]   flow_write_address;
  logic [127:0]  flow_write_entry;
  logic          flow_write_clear_hit;
  logic          flow_read;
  logic [10:0]   flow_read_address;
  logic          flow_read_age;
  logic          flow_read_ready;
  logic [127:0]  flow_read_entry;
  logic          flow_read_hit;
  logic          table_reserve;
  logic          table_tunnel;
  logic          table_write;
  logic [7:0]    table_index;
  logic [255:0]  table_data;
  logic [1:0]    tunnel_read_ready;
  logic [255:0]  tunnel_read_data   [2];
  logic [1:0]    flood_read_ready;
  logic [63:0]   flood_read_data    [2];
  logic [3:0]    slot_strobe        [2];
  logic [3:0]    tn_rsp_valid       [2];
  logic [3:0]    fl_rsp_valid       [2];

  // Top chains are stitched after synthesis.
  assign scan_out[169:160] = 10'd0;

  // CLOCK GENERATION
  hpe_clock_gen u_clock_gen (
    .clk_core      (clk_core),
    .scan_clk      (scan_clk),
    .scan_mode     (scan_mode),
    .full_reset    (full_reset),
    .clk_core_root (clk_core_root),
    .clk_tbl       (clk_tbl),
    .clk_mnt       (clk_mnt),
    .mnt_edge_next (mnt_edge_next)
  );

  // RESETS
  hpe_reset_gen u_reset_gen (
    .clk_core        (clk_core_root),
    .clk_tbl         (clk_tbl),
    .clk_mnt         (clk_mnt),
    .rst_core_n      (rst_core_n),
    .rst_tbl_n       (rst_tbl_n),
    .rst_mnt_n       (rst_mnt_n),
    .lane_rst_core_n (lane_rst_core_n),
    .lane_rst_tbl_n  (lane_rst_tbl_n),
    .xbar_rst_n      (xbar_rst_n),
    .bank_rst_n      (bank_rst_n),
    .table_rst_n     (table_rst_n),
    .maint_tbl_rst_n (maint_tbl_rst_n),
    .engine_rst_n    (engine_rst_n),
    .registers_rst_n (registers_rst_n),
    .full_reset      (full_reset)
  );

  // LANES
  hpe_lane u_lane0 (
    .clk_core       (clk_core_root),
    .clk_tbl        (clk_tbl),
    .rst_core_n     (lane_rst_core_n[0]),
    .rst_tbl_n      (lane_rst_tbl_n[0]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[19:0]),
    .scan_out       (scan_out[19:0]),
    .rx_tvalid      (rx0_tvalid),
    .rx_tready      (rx0_tready),
    .rx_tdata       (rx0_tdata),
    .rx_tkeep       (rx0_tkeep),
    .rx_tuser       (rx0_tuser),
    .rx_tlast       (rx0_tlast),
    .tx_tvalid      (tx0_tvalid),
    .tx_tready      (tx0_tready),
    .tx_tdata       (tx0_tdata),
    .tx_tkeep       (tx0_tkeep),
    .tx_tuser       (tx0_tuser),
    .tx_tlast       (tx0_tlast),
    .lk_req_valid   (lane_lk_req_valid[0]),
    .lk_req_tag     (lane_lk_req_tag[0]),
    .lk_req_key     (lane_lk_req_key[0]),
    .lk_req_hash_a  (lane_lk_req_hash_a[0]),
    .lk_req_hash_b  (lane_lk_req_hash_b[0]),
    .lk_rsp_valid   (lane_lk_rsp_valid[0]),
    .lk_rsp_tag     (lane_lk_rsp_tag[0]),
    .lk_rsp_hit     (lane_lk_rsp_hit[0]),
    .lk_rsp_action  (lane_lk_rsp_fields[0][1:0]),
    .lk_rsp_tunnel  (lane_lk_rsp_fields[0][9:2]),
    .lk_rsp_vm_port (lane_lk_rsp_fields[0][21:10]),
    .lk_rsp_flood   (lane_lk_rsp_fields[0][29:22]),
    .tf_slot        (lane_tf_slot[0]),
    .tn_req_valid   (lane_tn_req_valid[0]),
    .tn_req_index   (lane_tn_req_index[0]),
    .tn_rsp_valid   (lane_tn_rsp_valid[0]),
    .tn_rsp_data    (tn_rsp_data[0]),
    .fl_req_valid   (lane_fl_req_valid[0]),
    .fl_req_index   (lane_fl_req_index[0]),
    .fl_rsp_valid   (lane_fl_rsp_valid[0]),
    .fl_rsp_data    (fl_rsp_data[0]),
    .cf_req_valid   (lane_cf_req_valid[0]),
    .cf_req_first   (lane_cf_req_first[0]),
    .cf_req_last    (lane_cf_req_last[0]),
    .cf_req_data    (lane_cf_req_data[0]),
    .cf_rsp_valid   (lane_cf_rsp_valid[0]),
    .cf_rsp_first   (cf_rsp_first),
    .cf_rsp_last    (cf_rsp_last),
    .cf_rsp_data    (cf_rsp_data)
  );

  hpe_lane u_lane1 (
    .clk_core       (clk_core_root),
    .clk_tbl        (clk_tbl),
    .rst_core_n     (lane_rst_core_n[1]),
    .rst_tbl_n      (lane_rst_tbl_n[1]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[39:20]),
    .scan_out       (scan_out[39:20]),
    .rx_tvalid      (rx1_tvalid),
    .rx_tready      (rx1_tready),
    .rx_tdata       (rx1_tdata),
    .rx_tkeep       (rx1_tkeep),
    .rx_tuser       (rx1_tuser),
    .rx_tlast       (rx1_tlast),
    .tx_tvalid      (tx1_tvalid),
    .tx_tready      (tx1_tready),
    .tx_tdata       (tx1_tdata),
    .tx_tkeep       (tx1_tkeep),
    .tx_tuser       (tx1_tuser),
    .tx_tlast       (tx1_tlast),
    .lk_req_valid   (lane_lk_req_valid[1]),
    .lk_req_tag     (lane_lk_req_tag[1]),
    .lk_req_key     (lane_lk_req_key[1]),
    .lk_req_hash_a  (lane_lk_req_hash_a[1]),
    .lk_req_hash_b  (lane_lk_req_hash_b[1]),
    .lk_rsp_valid   (lane_lk_rsp_valid[1]),
    .lk_rsp_tag     (lane_lk_rsp_tag[1]),
    .lk_rsp_hit     (lane_lk_rsp_hit[1]),
    .lk_rsp_action  (lane_lk_rsp_fields[1][1:0]),
    .lk_rsp_tunnel  (lane_lk_rsp_fields[1][9:2]),
    .lk_rsp_vm_port (lane_lk_rsp_fields[1][21:10]),
    .lk_rsp_flood   (lane_lk_rsp_fields[1][29:22]),
    .tf_slot        (lane_tf_slot[1]),
    .tn_req_valid   (lane_tn_req_valid[1]),
    .tn_req_index   (lane_tn_req_index[1]),
    .tn_rsp_valid   (lane_tn_rsp_valid[1]),
    .tn_rsp_data    (tn_rsp_data[0]),
    .fl_req_valid   (lane_fl_req_valid[1]),
    .fl_req_index   (lane_fl_req_index[1]),
    .fl_rsp_valid   (lane_fl_rsp_valid[1]),
    .fl_rsp_data    (fl_rsp_data[0]),
    .cf_req_valid   (lane_cf_req_valid[1]),
    .cf_req_first   (lane_cf_req_first[1]),
    .cf_req_last    (lane_cf_req_last[1]),
    .cf_req_data    (lane_cf_req_data[1]),
    .cf_rsp_valid   (lane_cf_rsp_valid[1]),
    .cf_rsp_first   (cf_rsp_first),
    .cf_rsp_last    (cf_rsp_last),
    .cf_rsp_data    (cf_rsp_data)
  );

  hpe_lane u_lane2 (
    .clk_core       (clk_core_root),
    .clk_tbl        (clk_tbl),
    .rst_core_n     (lane_rst_core_n[2]),
    .rst_tbl_n      (lane_rst_tbl_n[2]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[59:40]),
    .scan_out       (scan_out[59:40]),
    .rx_tvalid      (rx2_tvalid),
    .rx_tready      (rx2_tready),
    .rx_tdata       (rx2_tdata),
    .rx_tkeep       (rx2_tkeep),
    .rx_tuser       (rx2_tuser),
    .rx_tlast       (rx2_tlast),
    .tx_tvalid      (tx2_tvalid),
    .tx_tready      (tx2_tready),
    .tx_tdata       (tx2_tdata),
    .tx_tkeep       (tx2_tkeep),
    .tx_tuser       (tx2_tuser),
    .tx_tlast       (tx2_tlast),
    .lk_req_valid   (lane_lk_req_valid[2]),
    .lk_req_tag     (lane_lk_req_tag[2]),
    .lk_req_key     (lane_lk_req_key[2]),
    .lk_req_hash_a  (lane_lk_req_hash_a[2]),
    .lk_req_hash_b  (lane_lk_req_hash_b[2]),
    .lk_rsp_valid   (lane_lk_rsp_valid[2]),
    .lk_rsp_tag     (lane_lk_rsp_tag[2]),
    .lk_rsp_hit     (lane_lk_rsp_hit[2]),
    .lk_rsp_action  (lane_lk_rsp_fields[2][1:0]),
    .lk_rsp_tunnel  (lane_lk_rsp_fields[2][9:2]),
    .lk_rsp_vm_port (lane_lk_rsp_fields[2][21:10]),
    .lk_rsp_flood   (lane_lk_rsp_fields[2][29:22]),
    .tf_slot        (lane_tf_slot[2]),
    .tn_req_valid   (lane_tn_req_valid[2]),
    .tn_req_index   (lane_tn_req_index[2]),
    .tn_rsp_valid   (lane_tn_rsp_valid[2]),
    .tn_rsp_data    (tn_rsp_data[0]),
    .fl_req_valid   (lane_fl_req_valid[2]),
    .fl_req_index   (lane_fl_req_index[2]),
    .fl_rsp_valid   (lane_fl_rsp_valid[2]),
    .fl_rsp_data    (fl_rsp_data[0]),
    .cf_req_valid   (lane_cf_req_valid[2]),
    .cf_req_first   (lane_cf_req_first[2]),
    .cf_req_last    (lane_cf_req_last[2]),
    .cf_req_data    (lane_cf_req_data[2]),
    .cf_rsp_valid   (lane_cf_rsp_valid[2]),
    .cf_rsp_first   (cf_rsp_first),
    .cf_rsp_last    (cf_rsp_last),
    .cf_rsp_data    (cf_rsp_data)
  );

  hpe_lane u_lane3 (
    .clk_core       (clk_core_root),
    .clk_tbl        (clk_tbl),
    .rst_core_n     (lane_rst_core_n[3]),
    .rst_tbl_n      (lane_rst_tbl_n[3]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[79:60]),
    .scan_out       (scan_out[79:60]),
    .rx_tvalid      (rx3_tvalid),
    .rx_tready      (rx3_tready),
    .rx_tdata       (rx3_tdata),
    .rx_tkeep       (rx3_tkeep),
    .rx_tuser       (rx3_tuser),
    .rx_tlast       (rx3_tlast),
    .tx_tvalid      (tx3_tvalid),
    .tx_tready      (tx3_tready),
    .tx_tdata       (tx3_tdata),
    .tx_tkeep       (tx3_tkeep),
    .tx_tuser       (tx3_tuser),
    .tx_tlast       (tx3_tlast),
    .lk_req_valid   (lane_lk_req_valid[3]),
    .lk_req_tag     (lane_lk_req_tag[3]),
    .lk_req_key     (lane_lk_req_key[3]),
    .lk_req_hash_a  (lane_lk_req_hash_a[3]),
    .lk_req_hash_b  (lane_lk_req_hash_b[3]),
    .lk_rsp_valid   (lane_lk_rsp_valid[3]),
    .lk_rsp_tag     (lane_lk_rsp_tag[3]),
    .lk_rsp_hit     (lane_lk_rsp_hit[3]),
    .lk_rsp_action  (lane_lk_rsp_fields[3][1:0]),
    .lk_rsp_tunnel  (lane_lk_rsp_fields[3][9:2]),
    .lk_rsp_vm_port (lane_lk_rsp_fields[3][21:10]),
    .lk_rsp_flood   (lane_lk_rsp_fields[3][29:22]),
    .tf_slot        (lane_tf_slot[3]),
    .tn_req_valid   (lane_tn_req_valid[3]),
    .tn_req_index   (lane_tn_req_index[3]),
    .tn_rsp_valid   (lane_tn_rsp_valid[3]),
    .tn_rsp_data    (tn_rsp_data[0]),
    .fl_req_valid   (lane_fl_req_valid[3]),
    .fl_req_index   (lane_fl_req_index[3]),
    .fl_rsp_valid   (lane_fl_rsp_valid[3]),
    .fl_rsp_data    (fl_rsp_data[0]),
    .cf_req_valid   (lane_cf_req_valid[3]),
    .cf_req_first   (lane_cf_req_first[3]),
    .cf_req_last    (lane_cf_req_last[3]),
    .cf_req_data    (lane_cf_req_data[3]),
    .cf_rsp_valid   (lane_cf_rsp_valid[3]),
    .cf_rsp_first   (cf_rsp_first),
    .cf_rsp_last    (cf_rsp_last),
    .cf_rsp_data    (cf_rsp_data)
  );

  hpe_lane u_lane4 (
    .clk_core       (clk_core_root),
    .clk_tbl        (clk_tbl),
    .rst_core_n     (lane_rst_core_n[4]),
    .rst_tbl_n      (lane_rst_tbl_n[4]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[99:80]),
    .scan_out       (scan_out[99:80]),
    .rx_tvalid      (rx4_tvalid),
    .rx_tready      (rx4_tready),
    .rx_tdata       (rx4_tdata),
    .rx_tkeep       (rx4_tkeep),
    .rx_tuser       (rx4_tuser),
    .rx_tlast       (rx4_tlast),
    .tx_tvalid      (tx4_tvalid),
    .tx_tready      (tx4_tready),
    .tx_tdata       (tx4_tdata),
    .tx_tkeep       (tx4_tkeep),
    .tx_tuser       (tx4_tuser),
    .tx_tlast       (tx4_tlast),
    .lk_req_valid   (lane_lk_req_valid[4]),
    .lk_req_tag     (lane_lk_req_tag[4]),
    .lk_req_key     (lane_lk_req_key[4]),
    .lk_req_hash_a  (lane_lk_req_hash_a[4]),
    .lk_req_hash_b  (lane_lk_req_hash_b[4]),
    .lk_rsp_valid   (lane_lk_rsp_valid[4]),
    .lk_rsp_tag     (lane_lk_rsp_tag[4]),
    .lk_rsp_hit     (lane_lk_rsp_hit[4]),
    .lk_rsp_action  (lane_lk_rsp_fields[4][1:0]),
    .lk_rsp_tunnel  (lane_lk_rsp_fields[4][9:2]),
    .lk_rsp_vm_port (lane_lk_rsp_fields[4][21:10]),
    .lk_rsp_flood   (lane_lk_rsp_fields[4][29:22]),
    .tf_slot        (lane_tf_slot[4]),
    .tn_req_valid   (lane_tn_req_valid[4]),
    .tn_req_index   (lane_tn_req_index[4]),
    .tn_rsp_valid   (lane_tn_rsp_valid[4]),
    .tn_rsp_data    (tn_rsp_data[1]),
    .fl_req_valid   (lane_fl_req_valid[4]),
    .fl_req_index   (lane_fl_req_index[4]),
    .fl_rsp_valid   (lane_fl_rsp_valid[4]),
    .fl_rsp_data    (fl_rsp_data[1]),
    .cf_req_valid   (lane_cf_req_valid[4]),
    .cf_req_first   (lane_cf_req_first[4]),
    .cf_req_last    (lane_cf_req_last[4]),
    .cf_req_data    (lane_cf_req_data[4]),
    .cf_rsp_valid   (lane_cf_rsp_valid[4]),
    .cf_rsp_first   (cf_rsp_first),
    .cf_rsp_last    (cf_rsp_last),
    .cf_rsp_data    (cf_rsp_data)
  );

  hpe_lane u_lane5 (
    .clk_core       (clk_core_root),
    .clk_tbl        (clk_tbl),
    .rst_core_n     (lane_rst_core_n[5]),
    .rst_tbl_n      (lane_rst_tbl_n[5]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[119:100]),
    .scan_out       (scan_out[119:100]),
    .rx_tvalid      (rx5_tvalid),
    .rx_tready      (rx5_tready),
    .rx_tdata       (rx5_tdata),
    .rx_tkeep       (rx5_tkeep),
    .rx_tuser       (rx5_tuser),
    .rx_tlast       (rx5_tlast),
    .tx_tvalid      (tx5_tvalid),
    .tx_tready      (tx5_tready),
    .tx_tdata       (tx5_tdata),
    .tx_tkeep       (tx5_tkeep),
    .tx_tuser       (tx5_tuser),
    .tx_tlast       (tx5_tlast),
    .lk_req_valid   (lane_lk_req_valid[5]),
    .lk_req_tag     (lane_lk_req_tag[5]),
    .lk_req_key     (lane_lk_req_key[5]),
    .lk_req_hash_a  (lane_lk_req_hash_a[5]),
    .lk_req_hash_b  (lane_lk_req_hash_b[5]),
    .lk_rsp_valid   (lane_lk_rsp_valid[5]),
    .lk_rsp_tag     (lane_lk_rsp_tag[5]),
    .lk_rsp_hit     (lane_lk_rsp_hit[5]),
    .lk_rsp_action  (lane_lk_rsp_fields[5][1:0]),
    .lk_rsp_tunnel  (lane_lk_rsp_fields[5][9:2]),
    .lk_rsp_vm_port (lane_lk_rsp_fields[5][21:10]),
    .lk_rsp_flood   (lane_lk_rsp_fields[5][29:22]),
    .tf_slot        (lane_tf_slot[5]),
    .tn_req_valid   (lane_tn_req_valid[5]),
    .tn_req_index   (lane_tn_req_index[5]),
    .tn_rsp_valid   (lane_tn_rsp_valid[5]),
    .tn_rsp_data    (tn_rsp_data[1]),
    .fl_req_valid   (lane_fl_req_valid[5]),
    .fl_req_index   (lane_fl_req_index[5]),
    .fl_rsp_valid   (lane_fl_rsp_valid[5]),
    .fl_rsp_data    (fl_rsp_data[1]),
    .cf_req_valid   (lane_cf_req_valid[5]),
    .cf_req_first   (lane_cf_req_first[5]),
    .cf_req_last    (lane_cf_req_last[5]),
    .cf_req_data    (lane_cf_req_data[5]),
    .cf_rsp_valid   (lane_cf_rsp_valid[5]),
    .cf_rsp_first   (cf_rsp_first),
    .cf_rsp_last    (cf_rsp_last),
    .cf_rsp_data    (cf_rsp_data)
  );

  hpe_lane u_lane6 (
    .clk_core       (clk_core_root),
    .clk_tbl        (clk_tbl),
    .rst_core_n     (lane_rst_core_n[6]),
    .rst_tbl_n      (lane_rst_tbl_n[6]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[139:120]),
    .scan_out       (scan_out[139:120]),
    .rx_tvalid      (rx6_tvalid),
    .rx_tready      (rx6_tready),
    .rx_tdata       (rx6_tdata),
    .rx_tkeep       (rx6_tkeep),
    .rx_tuser       (rx6_tuser),
    .rx_tlast       (rx6_tlast),
    .tx_tvalid      (tx6_tvalid),
    .tx_tready      (tx6_tready),
    .tx_tdata       (tx6_tdata),
    .tx_tkeep       (tx6_tkeep),
    .tx_tuser       (tx6_tuser),
    .tx_tlast       (tx6_tlast),
    .lk_req_valid   (lane_lk_req_valid[6]),
    .lk_req_tag     (lane_lk_req_tag[6]),
    .lk_req_key     (lane_lk_req_key[6]),
    .lk_req_hash_a  (lane_lk_req_hash_a[6]),
    .lk_req_hash_b  (lane_lk_req_hash_b[6]),
    .lk_rsp_valid   (lane_lk_rsp_valid[6]),
    .lk_rsp_tag     (lane_lk_rsp_tag[6]),
    .lk_rsp_hit     (lane_lk_rsp_hit[6]),
    .lk_rsp_action  (lane_lk_rsp_fields[6][1:0]),
    .lk_rsp_tunnel  (lane_lk_rsp_fields[6][9:2]),
    .lk_rsp_vm_port (lane_lk_rsp_fields[6][21:10]),
    .lk_rsp_flood   (lane_lk_rsp_fields[6][29:22]),
    .tf_slot        (lane_tf_slot[6]),
    .tn_req_valid   (lane_tn_req_valid[6]),
    .tn_req_index   (lane_tn_req_index[6]),
    .tn_rsp_valid   (lane_tn_rsp_valid[6]),
    .tn_rsp_data    (tn_rsp_data[1]),
    .fl_req_valid   (lane_fl_req_valid[6]),
    .fl_req_index   (lane_fl_req_index[6]),
    .fl_rsp_valid   (lane_fl_rsp_valid[6]),
    .fl_rsp_data    (fl_rsp_data[1]),
    .cf_req_valid   (lane_cf_req_valid[6]),
    .cf_req_first   (lane_cf_req_first[6]),
    .cf_req_last    (lane_cf_req_last[6]),
    .cf_req_data    (lane_cf_req_data[6]),
    .cf_rsp_valid   (lane_cf_rsp_valid[6]),
    .cf_rsp_first   (cf_rsp_first),
    .cf_rsp_last    (cf_rsp_last),
    .cf_rsp_data    (cf_rsp_data)
  );

  hpe_lane u_lane7 (
    .clk_core       (clk_core_root),
    .clk_tbl        (clk_tbl),
    .rst_core_n     (lane_rst_core_n[7]),
    .rst_tbl_n      (lane_rst_tbl_n[7]),
    .scan_mode      (scan_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in[159:140]),
    .scan_out       (scan_out[159:140]),
    .rx_tvalid      (rx7_tvalid),
    .rx_tready      (rx7_tready),
    .rx_tdata       (rx7_tdata),
    .rx_tkeep       (rx7_tkeep),
    .rx_tuser       (rx7_tuser),
    .rx_tlast       (rx7_tlast),
    .tx_tvalid      (tx7_tvalid),
    .tx_tready      (tx7_tready),
    .tx_tdata       (tx7_tdata),
    .tx_tkeep       (tx7_tkeep),
    .tx_tuser       (tx7_tuser),
    .tx_tlast       (tx7_tlast),
    .lk_req_valid   (lane_lk_req_valid[7]),
    .lk_req_tag     (lane_lk_req_tag[7]),
    .lk_req_key     (lane_lk_req_key[7]),
    .lk_req_hash_a  (lane_lk_req_hash_a[7]),
    .lk_req_hash_b  (lane_lk_req_hash_b[7]),
    .lk_rsp_valid   (lane_lk_rsp_valid[7]),
    .lk_rsp_tag     (lane_lk_rsp_tag[7]),
    .lk_rsp_hit     (lane_lk_rsp_hit[7]),
    .lk_rsp_action  (lane_lk_rsp_fields[7][1:0]),
    .lk_rsp_tunnel  (lane_lk_rsp_fields[7][9:2]),
    .lk_rsp_vm_port (lane_lk_rsp_fields[7][21:10]),
    .lk_rsp_flood   (lane_lk_rsp_fields[7][29:22]),
    .tf_slot        (lane_tf_slot[7]),
    .tn_req_valid   (lane_tn_req_valid[7]),
    .tn_req_index   (lane_tn_req_index[7]),
    .tn_rsp_valid   (lane_tn_rsp_valid[7]),
    .tn_rsp_data    (tn_rsp_data[1]),
    .fl_req_valid   (lane_fl_req_valid[7]),
    .fl_req_index   (lane_fl_req_index[7]),
    .fl_rsp_valid   (lane_fl_rsp_valid[7]),
    .fl_rsp_data    (fl_rsp_data[1]),
    .cf_req_valid   (lane_cf_req_valid[7]),
    .cf_req_first   (lane_cf_req_first[7]),
    .cf_req_last    (lane_cf_req_last[7]),
    .cf_req_data    (lane_cf_req_data[7]),
    .cf_rsp_valid   (lane_cf_rsp_valid[7]),
    .cf_rsp_first   (cf_rsp_first),
    .cf_rsp_last    (cf_rsp_last),
    .cf_rsp_data    (cf_rsp_data)
  );

  // LOOKUP CROSSBAR
  hpe_lookup_xbar u_lookup_xbar (
    .clk                   (clk_tbl),
    .rst_n                 (xbar_rst_n),
    .scan_en               (scan_en),
    .scan_mode             (scan_mode),
    .req_valid             (lane_lk_req_valid),
    .req_tag               (lane_lk_req_tag),
    .req_key               (lane_lk_req_key),
    .req_hash_a            (lane_lk_req_hash_a),
    .req_hash_b            (lane_lk_req_hash_b),
    .rsp_valid             (lane_lk_rsp_valid),
    .rsp_tag               (lane_lk_rsp_tag),
    .rsp_hit               (lane_lk_rsp_hit),
    .rsp_fields            (lane_lk_rsp_fields),
    .maint_write           (flow_write),
    .maint_write_address   (flow_write_address),
    .maint_write_clear_hit (flow_write_clear_hit),
    .maint_read            (flow_read),
    .maint_read_address    (flow_read_address),
    .maint_read_age        (flow_read_age),
    .maint_read_ready      (flow_read_ready),
    .maint_read_entry      (flow_read_entry),
    .maint_read_hit        (flow_read_hit),
    .bank_lookup           (bank_lookup),
    .bank_lookup_index     (bank_lookup_index),
    .bank_maint_read       (bank_maint_read),
    .bank_maint_write      (bank_maint_write),
    .bank_maint_age        (bank_maint_age),
    .bank_maint_clear_hit  (bank_maint_clear_hit),
    .bank_maint_index      (bank_maint_index),
    .bank_result_valid     (bank_result_valid),
    .bank_result_index     (bank_result_index),
    .bank_result_entry     (bank_result_entry),
    .bank_hit_set          (bank_hit_set),
    .bank_read_data        (bank_read_data),
    .bank_read_hit         (bank_read_hit)
  );

  // FLOW BANKS
  hpe_flow_bank u_flow_bank0 (
    .clk             (clk_tbl),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .lookup_read     (bank_lookup[0]),
    .lookup_index    (bank_lookup_index[0]),
    .result_valid    (bank_result_valid[0]),
    .result_index    (bank_result_index[0]),
    .result_entry    (bank_result_entry[0]),
    .hit_set         (bank_hit_set[0]),
    .maint_read      (bank_maint_read[0]),
    .maint_age       (bank_maint_age),
    .maint_write     (bank_maint_write[0]),
    .maint_clear_hit (bank_maint_clear_hit),
    .maint_index     (bank_maint_index),
    .maint_entry     (flow_write_entry),
    .read_data       (bank_read_data[0]),
    .read_hit        (bank_read_hit[0]),
    .clearing        (bank_clearing[0])
  );

  hpe_flow_bank u_flow_bank1 (
    .clk             (clk_tbl),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .lookup_read     (bank_lookup[1]),
    .lookup_index    (bank_lookup_index[1]),
    .result_valid    (bank_result_valid[1]),
    .result_index    (bank_result_index[1]),
    .result_entry    (bank_result_entry[1]),
    .hit_set         (bank_hit_set[1]),
    .maint_read      (bank_maint_read[1]),
    .maint_age       (bank_maint_age),
    .maint_write     (bank_maint_write[1]),
    .maint_clear_hit (bank_maint_clear_hit),
    .maint_index     (bank_maint_index),
    .maint_entry     (flow_write_entry),
    .read_data       (bank_read_data[1]),
    .read_hit        (bank_read_hit[1]),
    .clearing        (bank_clearing[1])
  );

  hpe_flow_bank u_flow_bank2 (
    .clk             (clk_tbl),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .lookup_read     (bank_lookup[2]),
    .lookup_index    (bank_lookup_index[2]),
    .result_valid    (bank_result_valid[2]),
    .result_index    (bank_result_index[2]),
    .result_entry    (bank_result_entry[2]),
    .hit_set         (bank_hit_set[2]),
    .maint_read      (bank_maint_read[2]),
    .maint_age       (bank_maint_age),
    .maint_write     (bank_maint_write[2]),
    .maint_clear_hit (bank_maint_clear_hit),
    .maint_index     (bank_maint_index),
    .maint_entry     (flow_write_entry),
    .read_data       (bank_read_data[2]),
    .read_hit        (bank_read_hit[2]),
    .clearing        (bank_clearing[2])
  );

  hpe_flow_bank u_flow_bank3 (
    .clk             (clk_tbl),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .lookup_read     (bank_lookup[3]),
    .lookup_index    (bank_lookup_index[3]),
    .result_valid    (bank_result_valid[3]),
    .result_index    (bank_result_index[3]),
    .result_entry    (bank_result_entry[3]),
    .hit_set         (bank_hit_set[3]),
    .maint_read      (bank_maint_read[3]),
    .maint_age       (bank_maint_age),
    .maint_write     (bank_maint_write[3]),
    .maint_clear_hit (bank_maint_clear_hit),
    .maint_index     (bank_maint_index),
    .maint_entry     (flow_write_entry),
    .read_data       (bank_read_data[3]),
    .read_hit        (bank_read_hit[3]),
    .clearing        (bank_clearing[3])
  );

  hpe_flow_bank u_flow_bank4 (
    .clk             (clk_tbl),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .lookup_read     (bank_lookup[4]),
    .lookup_index    (bank_lookup_index[4]),
    .result_valid    (bank_result_valid[4]),
    .result_index    (bank_result_index[4]),
    .result_entry    (bank_result_entry[4]),
    .hit_set         (bank_hit_set[4]),
    .maint_read      (bank_maint_read[4]),
    .maint_age       (bank_maint_age),
    .maint_write     (bank_maint_write[4]),
    .maint_clear_hit (bank_maint_clear_hit),
    .maint_index     (bank_maint_index),
    .maint_entry     (flow_write_entry),
    .read_data       (bank_read_data[4]),
    .read_hit        (bank_read_hit[4]),
    .clearing        (bank_clearing[4])
  );

  hpe_flow_bank u_flow_bank5 (
    .clk             (clk_tbl),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .lookup_read     (bank_lookup[5]),
    .lookup_index    (bank_lookup_index[5]),
    .result_valid    (bank_result_valid[5]),
    .result_index    (bank_result_index[5]),
    .result_entry    (bank_result_entry[5]),
    .hit_set         (bank_hit_set[5]),
    .maint_read      (bank_maint_read[5]),
    .maint_age       (bank_maint_age),
    .maint_write     (bank_maint_write[5]),
    .maint_clear_hit (bank_maint_clear_hit),
    .maint_index     (bank_maint_index),
    .maint_entry     (flow_write_entry),
    .read_data       (bank_read_data[5]),
    .read_hit        (bank_read_hit[5]),
    .clearing        (bank_clearing[5])
  );

  hpe_flow_bank u_flow_bank6 (
    .clk             (clk_tbl),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .lookup_read     (bank_lookup[6]),
    .lookup_index    (bank_lookup_index[6]),
    .result_valid    (bank_result_valid[6]),
    .result_index    (bank_result_index[6]),
    .result_entry    (bank_result_entry[6]),
    .hit_set         (bank_hit_set[6]),
    .maint_read      (bank_maint_read[6]),
    .maint_age       (bank_maint_age),
    .maint_write     (bank_maint_write[6]),
    .maint_clear_hit (bank_maint_clear_hit),
    .maint_index     (bank_maint_index),
    .maint_entry     (flow_write_entry),
    .read_data       (bank_read_data[6]),
    .read_hit        (bank_read_hit[6]),
    .clearing        (bank_clearing[6])
  );

  hpe_flow_bank u_flow_bank7 (
    .clk             (clk_tbl),
    .rst_n           (bank_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .lookup_read     (bank_lookup[7]),
    .lookup_index    (bank_lookup_index[7]),
    .result_valid    (bank_result_valid[7]),
    .result_index    (bank_result_index[7]),
    .result_entry    (bank_result_entry[7]),
    .hit_set         (bank_hit_set[7]),
    .maint_read      (bank_maint_read[7]),
    .maint_age       (bank_maint_age),
    .maint_write     (bank_maint_write[7]),
    .maint_clear_hit (bank_maint_clear_hit),
    .maint_index     (bank_maint_index),
    .maint_entry     (flow_write_entry),
    .read_data       (bank_read_data[7]),
    .read_hit        (bank_read_hit[7]),
    .clearing        (bank_clearing[7])
  );

  // TUNNEL AND FLOOD COPIES
  hpe_tunnel_table u_tunnel_table_a (
    .clk              (clk_tbl),
    .rst_n            (table_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .maint_reserve    (table_reserve),
    .maint_select     (table_tunnel),
    .maint_write      (table_write),
    .maint_index      (table_index),
    .maint_data       (table_data),
    .maint_read_ready (tunnel_read_ready[0]),
    .read_data        (tunnel_read_data[0]),
    .slot_strobe      (slot_strobe[0]),
    .req_valid        (lane_tn_req_valid[3:0]),
    .req_index        (lane_tn_req_index[0:3]),
    .rsp_valid        (tn_rsp_valid[0]),
    .rsp_data         (tn_rsp_data[0])
  );

  hpe_flood_table u_flood_table_a (
    .clk              (clk_tbl),
    .rst_n            (table_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .maint_reserve    (table_reserve),
    .maint_select     (!table_tunnel),
    .maint_write      (table_write),
    .maint_index      (table_index),
    .maint_data       (table_data[63:0]),
    .maint_read_ready (flood_read_ready[0]),
    .read_data        (flood_read_data[0]),
    .slot_strobe      (slot_strobe[0]),
    .req_valid        (lane_fl_req_valid[3:0]),
    .req_index        (lane_fl_req_index[0:3]),
    .rsp_valid        (fl_rsp_valid[0]),
    .rsp_data         (fl_rsp_data[0])
  );

  hpe_tunnel_table u_tunnel_table_b (
    .clk              (clk_tbl),
    .rst_n            (table_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .maint_reserve    (table_reserve),
    .maint_select     (table_tunnel),
    .maint_write      (table_write),
    .maint_index      (table_index),
    .maint_data       (table_data),
    .maint_read_ready (tunnel_read_ready[1]),
    .read_data        (tunnel_read_data[1]),
    .slot_strobe      (slot_strobe[1]),
    .req_valid        (lane_tn_req_valid[7:4]),
    .req_index        (lane_tn_req_index[4:7]),
    .rsp_valid        (tn_rsp_valid[1]),
    .rsp_data         (tn_rsp_data[1])
  );

  hpe_flood_table u_flood_table_b (
    .clk              (clk_tbl),
    .rst_n            (table_rst_n),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .maint_reserve    (table_reserve),
    .maint_select     (!table_tunnel),
    .maint_write      (table_write),
    .maint_index      (table_index),
    .maint_data       (table_data[63:0]),
    .maint_read_ready (flood_read_ready[1]),
    .read_data        (flood_read_data[1]),
    .slot_strobe      (slot_strobe[1]),
    .req_valid        (lane_fl_req_valid[7:4]),
    .req_index        (lane_fl_req_index[4:7]),
    .rsp_valid        (fl_rsp_valid[1]),
    .rsp_data         (fl_rsp_data[1])
  );

  assign lane_tf_slot = {slot_strobe[1], slot_strobe[0]};
  assign lane_tn_rsp_valid = {tn_rsp_valid[1], tn_rsp_valid[0]};
  assign lane_fl_rsp_valid = {fl_rsp_valid[1], fl_rsp_valid[0]};

  // MAINTENANCE
  // Both copies of a table hold the same words, so maintenance reads take copy A.
  hpe_maint u_maint (
    .clk_tbl              (clk_tbl),
    .clk_mnt              (clk_mnt),
    .tbl_rst_n            (maint_tbl_rst_n),
    .engine_rst_n         (engine_rst_n),
    .registers_rst_n      (registers_rst_n),
    .mnt_edge_next        (mnt_edge_next),
    .scan_en              (scan_en),
    .scan_mode            (scan_mode),
    .cf_req_valid         (lane_cf_req_valid),
    .cf_req_first         (lane_cf_req_first),
    .cf_req_last          (lane_cf_req_last),
    .cf_req_data          (lane_cf_req_data),
    .cf_rsp_valid         (lane_cf_rsp_valid),
    .cf_rsp_first         (cf_rsp_first),
    .cf_rsp_last          (cf_rsp_last),
    .cf_rsp_data          (cf_rsp_data),
    .flow_write           (flow_write),
    .flow_write_address   (flow_write_address),
    .flow_write_entry     (flow_write_entry),
    .flow_write_clear_hit (flow_write_clear_hit),
    .flow_read            (flow_read),
    .flow_read_address    (flow_read_address),
    .flow_read_age        (flow_read_age),
    .flow_read_ready      (flow_read_ready),
    .flow_read_entry      (flow_read_entry),
    .flow_read_hit        (flow_read_hit),
    .clearing             (|bank_clearing),
    .table_reserve        (table_reserve),
    .table_tunnel         (table_tunnel),
    .table_write          (table_write),
    .table_index          (table_index),
    .table_data           (table_data),
    .tunnel_read_ready    (tunnel_read_ready[0]),
    .tunnel_read_data     (tunnel_read_data[0]),
    .flood_read_ready     (flood_read_ready[0]),
    .flood_read_data      (flood_read_data[0])
  );

endmodule
