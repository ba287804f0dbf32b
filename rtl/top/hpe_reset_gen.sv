// Reset retiming and distribution for the core, table and maintenance domains.
module hpe_reset_gen (
  input  logic       clk_core,
  input  logic       clk_tbl,
  input  logic       clk_mnt,
  input  logic       rst_core_n,
  input  logic       rst_tbl_n,
  input  logic       rst_mnt_n,
  output logic [7:0] lane_rst_core_n,
  output logic [7:0] lane_rst_tbl_n,
  output logic       xbar_rst_n,
  output logic       bank_rst_n,
  output logic       table_rst_n,
  output logic       maint_tbl_rst_n,
  output logic       engine_rst_n,      // clk_mnt: maintenance or table reset
  output logic       registers_rst_n,   // clk_mnt: table reset only
  output logic       full_reset         // clk_core: all three resets low, loads the dividers
);

  logic core_retimed_n;
  logic tbl_retimed_n;
  logic mnt_retimed_n;
  logic tbl_in_mnt_retimed_n;

  // RETIMING
  hpe_reset_sync u_core_sync (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .rst_out_n (core_retimed_n)
  );

  hpe_reset_sync u_tbl_sync (
    .clk       (clk_tbl),
    .rst_in_n  (rst_tbl_n),
    .rst_out_n (tbl_retimed_n)
  );

  hpe_reset_sync u_mnt_sync (
    .clk       (clk_mnt),
    .rst_in_n  (rst_mnt_n),
    .rst_out_n (mnt_retimed_n)
  );

  hpe_reset_sync u_tbl_in_mnt_sync (
    .clk       (clk_mnt),
    .rst_in_n  (rst_tbl_n),
    .rst_out_n (tbl_in_mnt_retimed_n)
  );

  // DISTRIBUTION
  always_ff @(posedge clk_core) begin
    lane_rst_core_n <= {8{core_retimed_n}};
  end

  always_ff @(posedge clk_tbl) begin
    lane_rst_tbl_n <= {8{tbl_retimed_n}};
    xbar_rst_n <= tbl_retimed_n;
    bank_rst_n <= tbl_retimed_n;
    table_rst_n <= tbl_retimed_n;
    maint_tbl_rst_n <= tbl_retimed_n;
  end

  always_ff @(posedge clk_mnt) begin
    engine_rst_n <= mnt_retimed_n && tbl_in_mnt_retimed_n;
    registers_rst_n <= tbl_in_mnt_retimed_n;
  end

  // FULL RESET
  // Registered at the clk_core leaves, because the ports are timed to the leaves and the
  // clock generator's dividers sit at the root. It rises only after all three ports have been
  // low for eight edges in a row, when the lanes' core sides and the top's table units are in
  // reset, because the divider load can drop one clk_tbl edge.
  logic [6:0] full_reset_stages;    // all three ports low at each of the last seven edges

  always_ff @(posedge clk_core) begin
    full_reset_stages <= {full_reset_stages[5:0], !rst_core_n && !rst_tbl_n && !rst_mnt_n};
    full_reset <= &full_reset_stages && !rst_core_n && !rst_tbl_n && !rst_mnt_n;
  end

endmodule
