// Lane ingress: AXI4-Stream slave that counts beats into windows and writes them into store slots.
module hpe_lane_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,
  input  logic         accept_enable,  // low while the lookup side is in reset

  // AXI4-STREAM SLAVE
  input  logic         rx_tvalid,
  output logic         rx_tready,
  input  logic [127:0] rx_tdata,
  input  logic [15:0]  rx_tkeep,
  input  logic [31:0]  rx_tuser,
  input  logic         rx_tlast,

  // SLOT ALLOCATION
  input  logic         alloc_valid,
  input  logic [3:0]   alloc_slot,
  output logic         alloc_take,

  // ACCEPTED BEAT, TO THE STORE AND THE PARSER
  output logic         beat_valid,
  output logic [3:0]   beat_slot,
  output logic [2:0]   beat_index,
  output logic         beat_extra,     // ninth beat or later, not stored
  output logic         beat_last,
  output logic [127:0] beat_data,
  output logic [15:0]  beat_keep,
  output logic [31:0]  beat_user,

  // COUNTER PULSES
  output logic         count_window,
  output logic         count_malformed
);

  logic       accept;
  logic [3:0] beat_count;        // beats of the open window, held at 8
  logic [3:0] beat_count_next;
  logic       window_start;
  logic       window_open_next;
  logic       spare_valid;
  logic [3:0] spare_slot;
  logic       spare_valid_next;
  logic       input_clk;

  assign accept = rx_tvalid & rx_tready;
  assign window_start = accept & (beat_count == 4'd0);

  // BEAT COUNT
  always_comb begin
    beat_count_next = beat_count;
    if (accept) begin
      if (rx_tlast)
        beat_count_next = 4'd0;
      else if (beat_count != 4'd8)
        beat_count_next = beat_count + 4'd1;
    end
  end

  assign window_open_next = (beat_count_next != 4'd0);

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_count <= 4'd0;
    else
      beat_count <= beat_count_next;
  end

  // SPARE SLOT
  // One free slot is held ahead of the next window, so the first beat of a
  // window never waits for the free list.
  assign alloc_take = alloc_valid & (!spare_valid | window_start);
  assign spare_valid_next = alloc_take | (spare_valid & !window_start);

  always_ff @(posedge clk) begin
    if (!rst_n)
      spare_valid <= 1'b0;
    else
      spare_valid <= spare_valid_next;
  end

  always_ff @(posedge clk) begin
    if (alloc_take)
      spare_slot <= alloc_slot;
  end

  always_ff @(posedge clk) begin
    if (window_start)
      beat_slot <= spare_slot;
  end

  // READY
  always_ff @(posedge clk) begin
    if (!rst_n)
      rx_tready <= 1'b0;
    else
      rx_tready <= accept_enable & (window_open_next | spare_valid_next);
  end

  // BEAT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
      beat_last <= 1'b0;
      count_window <= 1'b0;
      count_malformed <= 1'b0;
    end else begin
      beat_valid <= accept;
      beat_last <= accept & rx_tlast;
      count_window <= accept & rx_tlast;
      count_malformed <= accept & rx_tlast & (beat_count != 4'd7);
    end
  end

  hpe_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    beat_index <= beat_count[2:0];
    beat_extra <= beat_count[3];
    beat_data <= rx_tdata;
    beat_keep <= rx_tkeep;
    beat_user <= rx_tuser;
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

  a_start_has_slot: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n)
    !window_start || spare_valid);

endmodule
