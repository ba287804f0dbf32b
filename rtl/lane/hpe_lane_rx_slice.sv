// Ingress register slice of two entries that lands every rx input on a register and registers rx_tready.
module hpe_lane_rx_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         accept_enable,  // low while either lane reset is in progress

  // PORT SIDE
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic [31:0]  rx_tuser,
  input  logic         rx_tlast,

  // INGRESS SIDE
  output logic         out_tvalid,
  input  logic         out_tready,
  output logic [127:0] out_tdata,
  output logic [15:0]  out_tkeep,
  output logic [31:0]  out_tuser,
  output logic         out_tlast
);

  localparam int BEAT_BITS = 1 + 32 + 16 + 128;

  logic                 landing_valid;
  logic [BEAT_BITS-1:0] landing_beat;
  logic                 landing_hold;
  logic                 landing_clk;
  logic                 skid_valid;
  logic                 skid_valid_next;
  logic [BEAT_BITS-1:0] skid_beat;
  logic                 skid_clk;

  // HEAD
  // The skid register holds the older beat whenever both registers are full.
  assign out_tvalid = skid_valid | landing_valid;
  assign {out_tlast, out_tuser, out_tkeep, out_tdata} = skid_valid ? skid_beat : landing_beat;

  // SKID REGISTER
  // A head that is not taken moves to, or stays in, the skid register. The skid
  // register loads the landing register in every cycle while it is empty.
  assign skid_valid_next = out_tvalid & !out_tready;

  always_ff @(posedge clk) begin
    if (!rst_n)
      skid_valid <= 1'b0;
    else
      skid_valid <= skid_valid_next;
  end

  hpe_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      (!skid_valid),
    .test_enable (scan_en),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_beat <= landing_beat;
  end

  // READY
  // rx_tready is high only while the skid register is empty, so a beat taken at
  // the port always finds the landing register free or emptying.
  always_ff @(posedge clk) begin
    if (!rst_n)
      rx_tready <= 1'b0;
    else
      rx_tready <= accept_enable & !skid_valid_next;
  end

  // LANDING REGISTER
  // The port inputs go straight to the data flops, and rx_tvalid only through
  // the select of one multiplexer, so that each pin sees a single register. The
  // reset is folded into the held value, which is taken while rx_tready is low,
  // as it is from the second edge of any reset.
  assign landing_hold = rst_n & landing_valid & skid_valid;

  always_ff @(posedge clk) begin
    landing_valid <= rx_tready ? rx_tvalid : landing_hold;
  end

  hpe_clock_gate u_landing_gate (
    .clk         (clk),
    .enable      (rx_tready),
    .test_enable (scan_en),
    .gated_clk   (landing_clk)
  );

  always_ff @(posedge landing_clk) begin
    landing_beat <= {rx_tlast, rx_tuser, rx_tkeep, rx_tdata};
  end

  // CHECKS
  // Each check starts once its reset has been low for eight edges in a row, after power-up
  // and again after shift mode, which leaves the state undefined. A run from
  // random register values also starts the retimed resets and $past() at random, which
  // can show a reset low for up to five edges before the real one arrives.
  logic [3:0] reset_edges;

  initial reset_edges = 4'd0;

  always @(posedge clk) begin
    if (scan_mode === 1'b1)
      reset_edges <= 4'd0;
    else if (!reset_edges[3])
      reset_edges <= rst_n === 1'b1 ? 4'd0 : reset_edges + 4'd1;
  end

  a_ready_with_room: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n)
    !rx_tready || !skid_valid);

  a_head_stable: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n)
    !$past(out_tvalid && !out_tready && rst_n)
    || (out_tvalid && {out_tlast, out_tuser, out_tkeep, out_tdata} === $past({out_tlast, out_tuser, out_tkeep, out_tdata})));

endmodule
