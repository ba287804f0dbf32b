// Egress AXI4-Stream master with a skid register toward the rewrite.
module hpe_lane_egress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // BEAT STREAM
  input  logic         ob_valid,
  output logic         ob_ready,
  input  logic [127:0] ob_data,
  input  logic [15:0]  ob_keep,
  input  logic [31:0]  ob_user,
  input  logic         ob_last,

  // EGRESS STREAM
  output logic         tx_tvalid,
  input  logic         tx_tready,
  output logic [127:0] tx_tdata,
  output logic [15:0]  tx_tkeep,
  output logic [31:0]  tx_tuser,
  output logic         tx_tlast,

  output logic         count_copy
);

  logic         skid_valid;
  logic [127:0] skid_data;
  logic [15:0]  skid_keep;
  logic [31:0]  skid_user;
  logic         skid_last;
  logic         beat_waiting;        // a beat in the skid register or from the rewrite
  logic         output_load;
  logic         output_clk;
  logic         next_valid;
  logic         held_valid;
  logic         skid_hold;
  logic         copy_ending;

  // The rewrite sees only the skid state, never tx_tready.
  assign ob_ready     = !skid_valid;
  assign beat_waiting = skid_valid || ob_valid;

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= ob_data;
      skid_keep <= ob_keep;
      skid_user <= ob_user;
      skid_last <= ob_last;
    end
  end

  // OUTPUT REGISTERS
  // An AXI4-Stream master must change its beat in the cycle after a transfer,
  // so tx_tready cannot stop at a single register. It reaches only the enable
  // of the output clock gate and three flops below, and everything else in
  // front of them comes from registers. Keep, user and last are cleared in
  // reset and change only with a beat, so that no control output of the lane is
  // unknown before its first copy.
  assign output_load = ((tx_tready || !tx_tvalid) && beat_waiting) || !rst_n;

  hpe_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (output_load),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    if (skid_valid)
      tx_tdata <= skid_data;
    else
      tx_tdata <= ob_data;
  end

  always_ff @(posedge output_clk) begin
    if (!rst_n) begin
      tx_tkeep <= '0;
      tx_tuser <= '0;
      tx_tlast <= 1'b0;
    end else if (skid_valid) begin
      tx_tkeep <= skid_keep;
      tx_tuser <= skid_user;
      tx_tlast <= skid_last;
    end else begin
      tx_tkeep <= ob_keep;
      tx_tuser <= ob_user;
      tx_tlast <= ob_last;
    end
  end

  // VALID, SKID STATE AND COPY COUNT
  // tx_tready selects between values worked out from registers alone. Release
  // beats are not counted as copies.
  assign next_valid = rst_n && beat_waiting;
  assign held_valid = rst_n && (tx_tvalid || beat_waiting);
  assign skid_hold = rst_n && tx_tvalid && beat_waiting;
  assign copy_ending = rst_n && tx_tvalid && tx_tlast && !tx_tuser[31];

  always_ff @(posedge clk) begin
    tx_tvalid <= tx_tready ? next_valid : held_valid;
    skid_valid <= !tx_tready && skid_hold;
    count_copy <= tx_tready && copy_ending;
  end

endmodule
