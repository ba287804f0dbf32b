// Clock source selection, table and maintenance dividers, and their scan bypass.
module hpe_clock_gen (
  input  logic clk_core,
  input  logic scan_clk,
  input  logic scan_mode,
  input  logic full_reset,       // clk_core register: all three resets low
  output logic clk_core_root,
  output logic clk_tbl,
  output logic clk_mnt,
  output logic mnt_edge_next    // clk_tbl register: this clk_tbl cycle ends on a clk_mnt edge
);

  logic source_clk;
  logic source_delayed;
  logic tbl_divider;
  logic mnt_divider;
  logic full_reset_seen;
  logic mnt_phase;

  // SOURCE
  hpe_clock_mux u_source_mux (
    .clk_a   (clk_core),
    .clk_b   (scan_clk),
    .select  (scan_mode),
    .clk_out (source_clk)
  );

  assign clk_core_root = source_clk;

  // DIVIDERS
  // Both dividers are loaded with zero on the first source edge that sees the full reset, so
  // clk_mnt rises with clk_tbl from then on. The condition is written so that an unknown start
  // state in a four-state simulation takes the loading branch.
  always_ff @(posedge source_clk) begin
    full_reset_seen <= full_reset;
    if (!full_reset || full_reset_seen) begin
      tbl_divider <= !tbl_divider;
      if (!tbl_divider)
        mnt_divider <= !mnt_divider;
    end else begin
      tbl_divider <= 1'b0;
      mnt_divider <= 1'b0;
    end
  end

  // MAINTENANCE PHASE
  // Updated only on source edges where clk_tbl falls, so clk_tbl samples it away from its own edges.
  always_ff @(posedge source_clk) begin
    if (tbl_divider)
      mnt_phase <= mnt_divider;
  end

  always_ff @(posedge clk_tbl) begin
    mnt_edge_next <= mnt_phase;
  end

  // BYPASS FOR SCAN SHIFT
  hpe_clock_delay u_bypass_delay (
    .clk_in  (source_clk),
    .clk_out (source_delayed)
  );

  hpe_clock_mux u_tbl_mux (
    .clk_a   (tbl_divider),
    .clk_b   (source_delayed),
    .select  (scan_mode),
    .clk_out (clk_tbl)
  );

  hpe_clock_mux u_mnt_mux (
    .clk_a   (mnt_divider),
    .clk_b   (source_delayed),
    .select  (scan_mode),
    .clk_out (clk_mnt)
  );

  // CROSSING CHECKS
  // Quiet through a full reset, since the dividers start from any state. The check starts once
  // the full reset has been high for eight edges in a row, after power-up and again after shift
  // mode, because a run from random register values also starts the decode register and $past()
  // at random.
  logic [3:0] reset_edges;

  initial reset_edges = 4'd0;

  always @(posedge source_clk) begin
    if (scan_mode === 1'b1)
      reset_edges <= 4'd0;
    else if (!reset_edges[3])
      reset_edges <= full_reset === 1'b0 ? 4'd0 : reset_edges + 4'd1;
  end

  mnt_phase_holds_at_tbl_edge: assert property (@(posedge source_clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || full_reset)
    $past(scan_mode || tbl_divider) || mnt_phase == $past(mnt_phase));

endmodule
