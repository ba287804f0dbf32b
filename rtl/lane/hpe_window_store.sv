// Window store: slots of eight beats in clock-gated flops, with a free list and two read ports.
module hpe_window_store #(
  parameter int SLOTS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  // ALLOCATION AND RELEASE
  output logic         alloc_valid,
  output logic [3:0]   alloc_slot,
  input  logic         alloc_take,
  input  logic         free_valid,
  input  logic [3:0]   free_slot,

  // WRITE PORT
  input  logic         wr_valid,
  input  logic [3:0]   wr_slot,
  input  logic [2:0]   wr_beat,
  input  logic [127:0] wr_data,
  input  logic [15:0]  wr_keep,

  // READ PORT A
  input  logic [3:0]   rd_a_slot,
  input  logic [2:0]   rd_a_beat,
  output logic [127:0] rd_a_data,
  output logic [15:0]  rd_a_keep,

  // READ PORT B
  input  logic [3:0]   rd_b_slot,
  input  logic [2:0]   rd_b_beat,
  output logic [127:0] rd_b_data,
  output logic [15:0]  rd_b_keep
);

  localparam int BEATS = 8;

  logic [SLOTS-1:0] free_mask;
  logic [SLOTS-1:0] take_mask;
  logic [SLOTS-1:0] release_mask;
  logic [143:0]     beat_word [SLOTS][BEATS];
  logic [143:0]     read_a;
  logic [143:0]     read_b;

  // FREE LIST
  always_comb begin
    alloc_slot = 4'd0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free_mask[s])
        alloc_slot = 4'(s);
    end
  end

  assign alloc_valid = |free_mask;

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      take_mask[s] = alloc_take & (alloc_slot == 4'(s));
      release_mask[s] = free_valid & (free_slot == 4'(s));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_mask <= '1;
    else
      free_mask <= (free_mask & ~take_mask) | release_mask;
  end

  // BEAT REGISTERS
  // Each slot and beat has its own clock gate, so the write data goes straight
  // to the flops without an enable mux.
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    for (genvar b = 0; b < BEATS; b++) begin : g_beat
      logic         write_enable;
      logic         beat_clk;
      logic [143:0] word;

      assign write_enable = wr_valid & (wr_slot == 4'(s)) & (wr_beat == 3'(b));

      hpe_clock_gate u_gate (
        .clk         (clk),
        .enable      (write_enable),
        .test_enable (scan_en),
        .gated_clk   (beat_clk)
      );

      always_ff @(posedge beat_clk) begin
        word <= {wr_keep, wr_data};
      end

      assign beat_word[s][b] = word;
    end
  end

  // READ PORTS
  // A binary beat mux inside each slot, then a one-hot AND-OR across slots.
  always_comb begin
    read_a = '0;
    read_b = '0;
    for (int s = 0; s < SLOTS; s++) begin
      read_a = read_a | (beat_word[s][rd_a_beat] & {144{rd_a_slot == 4'(s)}});
      read_b = read_b | (beat_word[s][rd_b_beat] & {144{rd_b_slot == 4'(s)}});
    end
  end

  assign rd_a_data = read_a[127:0];
  assign rd_a_keep = read_a[143:128];
  assign rd_b_data = read_b[127:0];
  assign rd_b_keep = read_b[143:128];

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

  logic [15:0] free_wide;

  assign free_wide = 16'(free_mask);

  a_take_free: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n)
    !alloc_take || alloc_valid);

  a_release_busy: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n)
    !free_valid || ((free_slot < 4'(SLOTS)) && !free_wide[free_slot]));

  a_write_busy: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n)
    !wr_valid || ((wr_slot < 4'(SLOTS)) && !free_wide[wr_slot]));

endmodule
