// One lane of the hairpin engine, hardened once and placed eight times.
module hpe_lane
  import hpe_pkg::*;
#(
  parameter int HELD_WINDOWS = 3         // flood windows under replication, 1 to 3
) (
  // CLOCKS, RESETS AND SCAN
  input  logic         clk_core,
  input  logic         clk_tbl,
  input  logic         rst_core_n,
  input  logic         rst_tbl_n,
  // Both scan inputs are connected by scan insertion after synthesis.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         scan_mode,
  input  logic [19:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic         scan_en,
  output logic [19:0]  scan_out,

  // INGRESS
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic [31:0]  rx_tuser,
  input  logic         rx_tlast,

  // EGRESS
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic [31:0]  tx_tuser,
  output logic         tx_tlast,

  // LOOKUP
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

  // TUNNEL AND FLOOD
  input  logic         tf_slot,
  output logic         tn_req_valid,
  output logic [7:0]   tn_req_index,
  input  logic         tn_rsp_valid,
  input  logic [255:0] tn_rsp_data,
  output logic         fl_req_valid,
  output logic [7:0]   fl_req_index,
  input  logic         fl_rsp_valid,
  input  logic [63:0]  fl_rsp_data,

  // CONFIGURATION
  output logic         cf_req_valid,
  output logic         cf_req_first,
  output logic         cf_req_last,
  output logic [63:0]  cf_req_data,
  input  logic         cf_rsp_valid,
  input  logic         cf_rsp_first,
  input  logic         cf_rsp_last,
  input  logic [63:0]  cf_rsp_data
);

  // Store slots besides the replication slots. A lookup that waits out every
  // other request in its bank's round robin releases its window's slot by
  // edge 83, so line rate needs eleven slots in all, which unicast traffic
  // fills whatever the split.
  localparam int WAIT_SLOTS = 8;
  localparam int SLOTS = WAIT_SLOTS + HELD_WINDOWS;

  assign scan_out = '0;

  // RESETS AND PHASE
  logic core_rst_n;
  logic tbl_rst_n;
  logic core_rst_tbl_n;
  logic tbl_rst_core_n;
  logic shared_edge_next;
  logic accept_enable;

  hpe_lane_reset u_reset (
    .clk_core         (clk_core),
    .clk_tbl          (clk_tbl),
    .scan_mode        (scan_mode),
    .rst_core_n       (rst_core_n),
    .rst_tbl_n        (rst_tbl_n),
    .core_rst_n       (core_rst_n),
    .tbl_rst_n        (tbl_rst_n),
    .core_rst_tbl_n   (core_rst_tbl_n),
    .tbl_rst_core_n   (tbl_rst_core_n),
    .shared_edge_next (shared_edge_next),
    .accept_enable    (accept_enable)
  );

  // INGRESS SLICE
  logic         slice_tvalid;
  logic         slice_tready;
  logic [127:0] slice_tdata;
  logic [15:0]  slice_tkeep;
  logic [31:0]  slice_tuser;
  logic         slice_tlast;

  hpe_lane_rx_slice u_rx_slice (
    .clk           (clk_core),
    .rst_n         (core_rst_n),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .accept_enable (accept_enable),
    .rx_tvalid     (rx_tvalid),
    .rx_tready     (rx_tready),
    .rx_tdata      (rx_tdata),
    .rx_tkeep      (rx_tkeep),
    .rx_tuser      (rx_tuser),
    .rx_tlast      (rx_tlast),
    .out_tvalid    (slice_tvalid),
    .out_tready    (slice_tready),
    .out_tdata     (slice_tdata),
    .out_tkeep     (slice_tkeep),
    .out_tuser     (slice_tuser),
    .out_tlast     (slice_tlast)
  );

  // FRONT END
  logic         win_valid;
  logic         win_ready;
  logic [3:0]   win_slot;
  logic [1:0]   win_kind;
  logic [71:0]  win_key;
  logic [9:0]   win_hash_a;
  logic [9:0]   win_hash_b;
  logic [15:0]  win_sport;
  logic [6:0]   win_offset;
  logic [7:0]   win_length;
  logic [31:0]  win_tuser;
  logic [3:0]   rd_a_slot;
  logic [2:0]   rd_a_beat;
  logic [127:0] rd_a_data;
  logic [15:0]  rd_a_keep;
  logic [3:0]   rd_b_slot;
  logic [2:0]   rd_b_beat;
  logic [127:0] rd_b_data;
  logic         free_valid;
  logic [3:0]   free_slot;
  logic         count_window;
  logic         count_malformed;

  hpe_lane_front #(
    .SLOTS (SLOTS)
  ) u_front (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .accept_enable   (accept_enable),
    .rx_tvalid       (slice_tvalid),
    .rx_tready       (slice_tready),
    .rx_tdata        (slice_tdata),
    .rx_tkeep        (slice_tkeep),
    .rx_tuser        (slice_tuser),
    .rx_tlast        (slice_tlast),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_slot        (win_slot),
    .win_kind        (win_kind),
    .win_key         (win_key),
    .win_hash_a      (win_hash_a),
    .win_hash_b      (win_hash_b),
    .win_sport       (win_sport),
    .win_offset      (win_offset),
    .win_length      (win_length),
    .win_tuser       (win_tuser),
    .rd_a_slot       (rd_a_slot),
    .rd_a_beat       (rd_a_beat),
    .rd_a_data       (rd_a_data),
    .rd_a_keep       (rd_a_keep),
    .rd_b_slot       (rd_b_slot),
    .rd_b_beat       (rd_b_beat),
    .rd_b_data       (rd_b_data),
    // Command bytes are taken as stored, whatever their keep bits.
    /* verilator lint_off PINCONNECTEMPTY */
    .rd_b_keep       (),
    /* verilator lint_on PINCONNECTEMPTY */
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .count_window    (count_window),
    .count_malformed (count_malformed)
  );

  // LOOKUP
  logic         rs_valid;
  logic         rs_ready;
  logic [3:0]   rs_slot;
  logic [1:0]   rs_kind;
  logic [31:0]  rs_tuser;
  logic [15:0]  rs_sport;
  logic [6:0]   rs_offset;
  logic [7:0]   rs_length;
  logic [23:0]  rs_vni;
  logic         rs_lost;
  logic         rs_hit;
  logic [1:0]   rs_action;
  logic [7:0]   rs_tunnel;
  logic [11:0]  rs_vm_port;
  logic [7:0]   rs_flood;
  logic         rs_next_flood_valid;
  logic [7:0]   rs_next_flood;

  hpe_lane_lookup u_lookup (
    .clk_core         (clk_core),
    .clk_tbl          (clk_tbl),
    .core_rst_n       (core_rst_n),
    .tbl_rst_n        (tbl_rst_n),
    .core_rst_tbl_n   (core_rst_tbl_n),
    .tbl_rst_core_n   (tbl_rst_core_n),
    .shared_edge_next (shared_edge_next),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .win_valid        (win_valid),
    .win_ready        (win_ready),
    .win_slot         (win_slot),
    .win_kind         (win_kind),
    .win_key          (win_key),
    .win_hash_a       (win_hash_a),
    .win_hash_b       (win_hash_b),
    .win_sport        (win_sport),
    .win_offset       (win_offset),
    .win_length       (win_length),
    .win_tuser        (win_tuser),
    .lk_req_valid     (lk_req_valid),
    .lk_req_tag       (lk_req_tag),
    .lk_req_key       (lk_req_key),
    .lk_req_hash_a    (lk_req_hash_a),
    .lk_req_hash_b    (lk_req_hash_b),
    .lk_rsp_valid     (lk_rsp_valid),
    .lk_rsp_tag       (lk_rsp_tag),
    .lk_rsp_hit       (lk_rsp_hit),
    .lk_rsp_action    (lk_rsp_action),
    .lk_rsp_tunnel    (lk_rsp_tunnel),
    .lk_rsp_vm_port   (lk_rsp_vm_port),
    .lk_rsp_flood     (lk_rsp_flood),
    .rs_valid         (rs_valid),
    .rs_ready         (rs_ready),
    .rs_slot          (rs_slot),
    .rs_kind          (rs_kind),
    .rs_tuser         (rs_tuser),
    .rs_sport         (rs_sport),
    .rs_offset        (rs_offset),
    .rs_length        (rs_length),
    .rs_vni           (rs_vni),
    .rs_lost          (rs_lost),
    .rs_hit           (rs_hit),
    .rs_action        (rs_action),
    .rs_tunnel        (rs_tunnel),
    .rs_vm_port       (rs_vm_port),
    .rs_flood         (rs_flood),
    .rs_next_flood_valid (rs_next_flood_valid),
    .rs_next_flood    (rs_next_flood)
  );

  // REPLICATION
  logic         config_start;
  logic [3:0]   config_slot;
  logic         config_release;
  logic         config_idle;
  logic         config_done;
  logic         config_abort;
  logic [23:0]  config_reply;
  logic [255:0] config_data;
  logic [11:0]  exception_dest;
  logic         cd_valid;
  logic         cd_ready;
  logic [3:0]   cd_slot;
  logic [2:0]   cd_kind;
  logic [11:0]  cd_dest;
  logic         cd_last;
  logic [15:0]  cd_handle;
  logic [6:0]   cd_offset;
  logic [7:0]   cd_length;
  logic [15:0]  cd_sport;
  logic [23:0]  cd_vni;
  logic [255:0] cd_entry;
  logic [23:0]  cd_reply;
  logic         count_lost;
  logic         count_exception;

  hpe_lane_replicate #(
    .HELD_WINDOWS (HELD_WINDOWS)
  ) u_replicate (
    .clk_core         (clk_core),
    .clk_tbl          (clk_tbl),
    .core_rst_n       (core_rst_n),
    .core_rst_tbl_n   (core_rst_tbl_n),
    .tbl_rst_core_n   (tbl_rst_core_n),
    .shared_edge_next (shared_edge_next),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .rs_valid         (rs_valid),
    .rs_ready         (rs_ready),
    .rs_slot          (rs_slot),
    .rs_kind          (rs_kind),
    .rs_tuser         (rs_tuser),
    .rs_sport         (rs_sport),
    .rs_offset        (rs_offset),
    .rs_length        (rs_length),
    .rs_vni           (rs_vni),
    .rs_lost          (rs_lost),
    .rs_hit           (rs_hit),
    .rs_action        (rs_action),
    .rs_tunnel        (rs_tunnel),
    .rs_vm_port       (rs_vm_port),
    .rs_flood         (rs_flood),
    .rs_next_flood_valid (rs_next_flood_valid),
    .rs_next_flood    (rs_next_flood),
    .tf_slot          (tf_slot),
    .tn_req_valid     (tn_req_valid),
    .tn_req_index     (tn_req_index),
    .tn_rsp_valid     (tn_rsp_valid),
    .tn_rsp_data      (tn_rsp_data),
    .fl_req_valid     (fl_req_valid),
    .fl_req_index     (fl_req_index),
    .fl_rsp_valid     (fl_rsp_valid),
    .fl_rsp_data      (fl_rsp_data),
    .config_start     (config_start),
    .config_slot      (config_slot),
    .config_release   (config_release),
    .config_idle      (config_idle),
    .config_done      (config_done),
    .config_abort     (config_abort),
    .config_reply     (config_reply),
    .config_data      (config_data),
    .exception_dest   (exception_dest),
    .cd_valid         (cd_valid),
    .cd_ready         (cd_ready),
    .cd_slot          (cd_slot),
    .cd_kind          (cd_kind),
    .cd_dest          (cd_dest),
    .cd_last          (cd_last),
    .cd_handle        (cd_handle),
    .cd_offset        (cd_offset),
    .cd_length        (cd_length),
    .cd_sport         (cd_sport),
    .cd_vni           (cd_vni),
    .cd_entry         (cd_entry),
    .cd_reply         (cd_reply),
    .count_lost       (count_lost),
    .count_exception  (count_exception)
  );

  // CONFIGURATION
  logic [47:0]  src_mac;
  logic [31:0]  src_ipv4;
  logic [127:0] src_ipv6;
  logic         count_copy;

  hpe_lane_config u_config (
    .clk_core         (clk_core),
    .clk_tbl          (clk_tbl),
    .core_rst_n       (core_rst_n),
    .tbl_rst_n        (tbl_rst_n),
    .core_rst_tbl_n   (core_rst_tbl_n),
    .shared_edge_next (shared_edge_next),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .config_start     (config_start),
    .config_slot      (config_slot),
    .config_release   (config_release),
    .config_idle      (config_idle),
    .config_done      (config_done),
    .config_abort     (config_abort),
    .config_reply     (config_reply),
    .config_data      (config_data),
    .rd_b_slot        (rd_b_slot),
    .rd_b_beat        (rd_b_beat),
    .rd_b_data        (rd_b_data),
    .cf_req_valid     (cf_req_valid),
    .cf_req_first     (cf_req_first),
    .cf_req_last      (cf_req_last),
    .cf_req_data      (cf_req_data),
    .cf_rsp_valid     (cf_rsp_valid),
    .cf_rsp_first     (cf_rsp_first),
    .cf_rsp_last      (cf_rsp_last),
    .cf_rsp_data      (cf_rsp_data),
    .src_mac          (src_mac),
    .src_ipv4         (src_ipv4),
    .src_ipv6         (src_ipv6),
    .exception_dest   (exception_dest),
    .count_malformed  (count_malformed),
    .count_lost       (count_lost),
    .count_exception  (count_exception),
    .count_window     (count_window),
    .count_copy       (count_copy)
  );

  // REWRITE AND EGRESS
  logic         ob_valid;
  logic         ob_ready;
  logic [127:0] ob_data;
  logic [15:0]  ob_keep;
  logic [31:0]  ob_user;
  logic         ob_last;

  hpe_lane_rewrite u_rewrite (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .cd_valid   (cd_valid),
    .cd_ready   (cd_ready),
    .cd_slot    (cd_slot),
    .cd_kind    (cd_kind),
    .cd_dest    (cd_dest),
    .cd_last    (cd_last),
    .cd_handle  (cd_handle),
    .cd_offset  (cd_offset),
    .cd_length  (cd_length),
    .cd_sport   (cd_sport),
    .cd_vni     (cd_vni),
    .cd_entry   (cd_entry),
    .cd_reply   (cd_reply),
    .src_mac    (src_mac),
    .src_ipv4   (src_ipv4),
    .src_ipv6   (src_ipv6),
    .rd_a_slot  (rd_a_slot),
    .rd_a_beat  (rd_a_beat),
    .rd_a_data  (rd_a_data),
    .rd_a_keep  (rd_a_keep),
    .ob_valid   (ob_valid),
    .ob_ready   (ob_ready),
    .ob_data    (ob_data),
    .ob_keep    (ob_keep),
    .ob_user    (ob_user),
    .ob_last    (ob_last),
    .free_valid (free_valid),
    .free_slot  (free_slot)
  );

  hpe_lane_egress u_egress (
    .clk        (clk_core),
    .rst_n      (core_rst_n),
    .scan_en    (scan_en),
    .ob_valid   (ob_valid),
    .ob_ready   (ob_ready),
    .ob_data    (ob_data),
    .ob_keep    (ob_keep),
    .ob_user    (ob_user),
    .ob_last    (ob_last),
    .tx_tvalid  (tx_tvalid),
    .tx_tready  (tx_tready),
    .tx_tdata   (tx_tdata),
    .tx_tkeep   (tx_tkeep),
    .tx_tuser   (tx_tuser),
    .tx_tlast   (tx_tlast),
    .count_copy (count_copy)
  );

  // CHECKS
  // Each check starts once its reset has been low for eight edges in a row, after power-up
  // and again after shift mode, which leaves the state undefined. A run from
  // random register values also starts the retimed resets and $past() at random, which
  // can show a reset low for up to five edges before the real one arrives.
  logic [3:0] core_reset_edges;
  logic [3:0] tbl_reset_edges;

  initial begin
    core_reset_edges = 4'd0;
    tbl_reset_edges = 4'd0;
  end

  always @(posedge clk_core) begin
    if (scan_mode === 1'b1)
      core_reset_edges <= 4'd0;
    else if (!core_reset_edges[3])
      core_reset_edges <= core_rst_n === 1'b1 ? 4'd0 : core_reset_edges + 4'd1;
  end

  always @(posedge clk_tbl) begin
    if (scan_mode === 1'b1)
      tbl_reset_edges <= 4'd0;
    else if (!tbl_reset_edges[3])
      tbl_reset_edges <= tbl_rst_n === 1'b1 ? 4'd0 : tbl_reset_edges + 4'd1;
  end

  a_ready_out_of_reset: assert property (@(posedge clk_core) disable iff (scan_mode === 1'b1 || !core_reset_edges[3] || !tbl_reset_edges[3])
    rx_tready !== 1'b1 || (core_rst_n === 1'b1 && tbl_rst_n === 1'b1));

endmodule
