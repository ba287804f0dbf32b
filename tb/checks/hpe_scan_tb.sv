// Shift test of every scan chain of a routed netlist, at the lane or the top.
`timescale 1ns / 1ps

module hpe_scan_tb;

  localparam int CHAINS = `SCAN_CHAINS;
`ifdef SCAN_TOP
  localparam string LEVEL = "hpe_top";
`else
  localparam string LEVEL = "hpe_lane";
`endif

  logic              shift_clk;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

  initial begin
    shift_clk = 1'b0;
    forever #2.5 shift_clk = ~shift_clk;
  end

  // DESIGN IN SHIFT MODE
`ifdef SCAN_TOP
  hpe_top dut (
    .clk_core   (1'b0),
    .scan_clk   (shift_clk),
    .rst_core_n (1'b1),
    .rst_tbl_n  (1'b1),
    .rst_mnt_n  (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`else
  hpe_lane dut (
    .clk_core   (shift_clk),
    .clk_tbl    (shift_clk),
    .rst_core_n (1'b1),
    .rst_tbl_n  (1'b1),
    .scan_mode  (1'b1),
    .scan_en    (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );
`endif

  // CHAINS
  // Each line of the chain file gives a chain's number, its length in flops and whether
  // scan_out shows the complement of what went in.
  int length [CHAINS];
  bit invert [CHAINS];
  bit pattern [CHAINS][];
  int longest;

  initial begin
    string path;
    int file;
    int chain;
    int flops;
    int inverted;
    int lines;
    int errors;
    int first_error [CHAINS];

    if (!$value$plusargs("chains=%s", path))
      $fatal(1, "no +chains=FILE");
    file = $fopen(path, "r");
    if (file == 0)
      $fatal(1, "cannot open %s", path);
    lines = 0;
    longest = 0;
    while ($fscanf(file, "%d %d %d", chain, flops, inverted) == 3) begin
      if (chain != lines || chain >= CHAINS)
        $fatal(1, "chain file line %0d names chain %0d", lines, chain);
      length[chain] = flops;
      invert[chain] = inverted[0];
      longest = flops > longest ? flops : longest;
      lines++;
    end
    $fclose(file);
    if (lines != CHAINS)
      $fatal(1, "chain file has %0d chains, the design %0d", lines, CHAINS);

    // SHIFT
    // A random pattern goes in on every chain at once. Each chain's output must repeat its
    // input exactly the chain's length later, and be known from then on.
    foreach (pattern[c]) begin
      pattern[c] = new[longest + 64];
      for (int t = 0; t < longest + 64; t++)
        pattern[c][t] = $urandom_range(1);
      first_error[c] = -1;
    end
    errors = 0;
    scan_in = '0;
    @(negedge shift_clk);
    for (int t = 0; t < longest + 64; t++) begin
      foreach (pattern[c])
        scan_in[c] = pattern[c][t];
      @(posedge shift_clk);
      #1;
      foreach (pattern[c]) begin
        if (t >= length[c] - 1 && scan_out[c] !== (pattern[c][t - length[c] + 1] ^ invert[c])) begin
          errors++;
          if (first_error[c] < 0)
            first_error[c] = t;
        end
      end
      @(negedge shift_clk);
    end

    // RESULT
    foreach (first_error[c]) begin
      if (first_error[c] >= 0)
        $display("chain %0d (%0d flops): scan_out wrong from shift %0d on", c, length[c], first_error[c]);
    end
    if (errors) begin
      $display("CHECK scan_flush FAIL %s: %0d wrong bits at scan_out", LEVEL, errors);
      $fatal(1);
    end
    $display("CHECK scan_flush PASS %s: %0d chains of up to %0d flops shift their pattern through", LEVEL, CHAINS, longest);
    $finish;
  end

endmodule
