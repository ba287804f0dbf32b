// Egress AXI4-Stream master with a skid register toward the rewrite.
module hpe_lane_egress (
  input  logic         clk,
  input  logic         rst_n,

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
  logic         output_open;

  // The rewrite sees only the skid state, never tx_tready.
  assign ob_ready    = !skid_valid;
  assign output_open = !tx_tvalid || tx_tready;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tvalid  <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_open) begin
      tx_tvalid  <= skid_valid || ob_valid;
      skid_valid <= 1'b0;
    end else if (ob_valid && !skid_valid) begin
      skid_valid <= 1'b1;
    end
  end

  // SKID REGISTER
  always_ff @(posedge clk) begin
    if (!skid_valid) begin
      skid_data <= ob_data;
      skid_keep <= ob_keep;
      skid_user <= ob_user;
      skid_last <= ob_last;
    end
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (output_open && (skid_valid || ob_valid)) begin
      if (skid_valid)
        tx_tdata <= skid_data;
      else
        tx_tdata <= ob_data;
    end
  end

  // Keep, user and last are cleared in reset and load only with a beat, so that no
  // control output of the lane is unknown before its first copy.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_tkeep <= '0;
      tx_tuser <= '0;
      tx_tlast <= 1'b0;
    end else if (output_open && (skid_valid || ob_valid)) begin
      if (skid_valid) begin
        tx_tkeep <= skid_keep;
        tx_tuser <= skid_user;
        tx_tlast <= skid_last;
      end else begin
        tx_tkeep <= ob_keep;
        tx_tuser <= ob_user;
        tx_tlast <= ob_last;
      end
    end
  end

  // COPY COUNT, release beats excluded
  always_ff @(posedge clk) begin
    if (!rst_n)
      count_copy <= 1'b0;
    else
      count_copy <= tx_tvalid && tx_tready && tx_tlast && !tx_tuser[31];
  end

endmodule
