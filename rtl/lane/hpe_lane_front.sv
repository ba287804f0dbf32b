// Lane front end: ingress, window store and parser.
module hpe_lane_front #(
  parameter int SLOTS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         accept_enable,

  // INGRESS
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic [31:0]  rx_tuser,
  input  logic         rx_tlast,

  // WINDOW RECORD
  output logic         win_valid,
  input  logic         win_ready,
  output logic [3:0]   win_slot,
  output logic [1:0]   win_kind,
  output logic [71:0]  win_key,
  output logic [9:0]   win_hash_a,
  output logic [9:0]   win_hash_b,
  output logic [15:0]  win_sport,
  output logic [6:0]   win_offset,
  output logic [7:0]   win_length,
  output logic [31:0]  win_tuser,

  // STORE READ AND RELEASE
  input  logic [3:0]   rd_a_slot,
  input  logic [2:0]   rd_a_beat,
  output logic [127:0] rd_a_data,
  output logic [15:0]  rd_a_keep,
  input  logic [3:0]   rd_b_slot,
  input  logic [2:0]   rd_b_beat,
  output logic [127:0] rd_b_data,
  output logic [15:0]  rd_b_keep,
  input  logic         free_valid,
  input  logic [3:0]   free_slot,

  // COUNTER PULSES
  output logic         count_window,
  output logic         count_malformed
);

  logic         alloc_valid;
  logic [3:0]   alloc_slot;
  logic         alloc_take;
  logic         beat_valid;
  logic [3:0]   beat_slot;
  logic [2:0]   beat_index;
  logic         beat_extra;
  logic         beat_last;
  logic [127:0] beat_data;
  logic [15:0]  beat_keep;
  logic [31:0]  beat_user;

  hpe_lane_ingress u_ingress (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .scan_mode       (scan_mode),
    .accept_enable   (accept_enable),
    .rx_tvalid       (rx_tvalid),
    .rx_tready       (rx_tready),
    .rx_tdata        (rx_tdata),
    .rx_tkeep        (rx_tkeep),
    .rx_tuser        (rx_tuser),
    .rx_tlast        (rx_tlast),
    .alloc_valid     (alloc_valid),
    .alloc_slot      (alloc_slot),
    .alloc_take      (alloc_take),
    .beat_valid      (beat_valid),
    .beat_slot       (beat_slot),
    .beat_index      (beat_index),
    .beat_extra      (beat_extra),
    .beat_last       (beat_last),
    .beat_data       (beat_data),
    .beat_keep       (beat_keep),
    .beat_user       (beat_user),
    .count_window    (count_window),
    .count_malformed (count_malformed)
  );

  hpe_window_store #(
    .SLOTS (SLOTS)
  ) u_store (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .alloc_valid (alloc_valid),
    .alloc_slot  (alloc_slot),
    .alloc_take  (alloc_take),
    .free_valid  (free_valid),
    .free_slot   (free_slot),
    .wr_valid    (beat_valid & !beat_extra),
    .wr_slot     (beat_slot),
    .wr_beat     (beat_index),
    .wr_data     (beat_data),
    .wr_keep     (beat_keep),
    .rd_a_slot   (rd_a_slot),
    .rd_a_beat   (rd_a_beat),
    .rd_a_data   (rd_a_data),
    .rd_a_keep   (rd_a_keep),
    .rd_b_slot   (rd_b_slot),
    .rd_b_beat   (rd_b_beat),
    .rd_b_data   (rd_b_data),
    .rd_b_keep   (rd_b_keep)
  );

  hpe_lane_parser #(
    .SLOTS (SLOTS)
  ) u_parser (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_mode   (scan_mode),
    .beat_valid  (beat_valid),
    .beat_slot   (beat_slot),
    .beat_index  (beat_index),
    .beat_extra  (beat_extra),
    .beat_last   (beat_last),
    .beat_data   (beat_data),
    .beat_keep   (beat_keep),
    .beat_user   (beat_user),
    .win_valid   (win_valid),
    .win_ready   (win_ready),
    .win_slot    (win_slot),
    .win_kind    (win_kind),
    .win_key     (win_key),
    .win_hash_a  (win_hash_a),
    .win_hash_b  (win_hash_b),
    .win_sport   (win_sport),
    .win_offset  (win_offset),
    .win_length  (win_length),
    .win_tuser   (win_tuser)
  );

endmodule
