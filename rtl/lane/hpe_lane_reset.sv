// Lane reset pipelines and the phase of clk_tbl as seen from clk_core.
module hpe_lane_reset (
  input  logic clk_core,
  input  logic clk_tbl,
  input  logic scan_mode,
  input  logic rst_core_n,         // from the top, core domain
  input  logic rst_tbl_n,          // from the top, table domain
  output logic core_rst_n,         // lane core reset
  output logic tbl_rst_n,          // lane table reset
  output logic core_rst_tbl_n,     // copy of the core reset on clk_tbl
  output logic tbl_rst_core_n,     // low while the table side is in or entering reset
  output logic shared_edge_next,   // the next clk_core edge is also a clk_tbl edge
  output logic accept_enable       // ingress may take beats in the next cycle
);

  // TABLE RESET PIPELINE
  logic tbl_stage;

  always_ff @(posedge clk_tbl) begin
    tbl_stage <= rst_tbl_n;
    tbl_rst_n <= tbl_stage;
  end

  // The core side sees the first stage too, so it stops issuing one table
  // cycle before the lookup side enters reset and resumes only after both
  // stages have left it.
  always_ff @(posedge clk_core) begin
    tbl_rst_core_n <= tbl_stage & tbl_rst_n;
  end

  // PHASE
  // A clk_tbl toggle sampled on every clk_core edge changes its sampled value
  // once per table cycle, on the core-only edge. The phase register keeps
  // alternating by itself while the table reset holds the toggle, because the
  // replicate unit's reads go on through a table reset.
  logic tbl_toggle;
  logic toggle_seen;
  logic toggle_last;
  logic toggle_older;
  logic edge_mark;                 // next edge is shared, from the toggle alone
  logic release_mark;              // next edge is core-only, from the toggle alone

  always_ff @(posedge clk_tbl) begin
    if (!tbl_rst_n)
      tbl_toggle <= 1'b0;
    else
      tbl_toggle <= !tbl_toggle;
  end

  always_ff @(posedge clk_core) begin
    toggle_seen <= tbl_toggle;
    toggle_last <= toggle_seen;
    toggle_older <= toggle_last;
  end

  assign edge_mark = toggle_seen ^ toggle_last;
  assign release_mark = toggle_last ^ toggle_older;

  always_ff @(posedge clk_core) begin
    shared_edge_next <= !edge_mark & !shared_edge_next;
  end

  // CORE RESET PIPELINE
  // The lane core reset enters at once but leaves only on a core-only edge
  // found from the toggle, which is known from the first table cycle after a
  // table reset even when the phase register is not.
  logic core_stage;

  always_ff @(posedge clk_core) begin
    core_stage <= rst_core_n;
    core_rst_n <= core_stage & (core_rst_n | release_mark);
  end

  always_ff @(posedge clk_tbl) begin
    core_rst_tbl_n <= core_rst_n;
  end

  // The ingress registers rx_tready, so it is closed from the first stage of
  // the core reset and is low in every cycle of either lane reset.
  assign accept_enable = core_stage & core_rst_n & tbl_rst_core_n;

  // CHECKS
  // Each check starts once its reset has been low for eight edges in a row, after power-up
  // and again after shift mode, which leaves the state undefined. A run from
  // random register values also starts the retimed resets and $past() at random, which
  // can show a reset low for up to five edges before the real one arrives.
  logic [3:0] core_reset_edges;

  initial core_reset_edges = 4'd0;

  always @(posedge clk_core) begin
    if (scan_mode === 1'b1)
      core_reset_edges <= 4'd0;
    else if (!core_reset_edges[3])
      core_reset_edges <= core_rst_n === 1'b1 ? 4'd0 : core_reset_edges + 4'd1;
  end

  a_phase_alternates: assert property (@(posedge clk_core) disable iff (scan_mode === 1'b1 || !core_reset_edges[3] || core_rst_n !== 1'b1)
    shared_edge_next !== $past(shared_edge_next));

  a_core_release_phase: assert property (@(posedge clk_core) disable iff (scan_mode === 1'b1 || !core_reset_edges[3])
    core_rst_n !== 1'b1 || $past(core_rst_n) !== 1'b0 || $past(shared_edge_next) === 1'b0);

endmodule
