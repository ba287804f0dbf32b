// Four-state check that no control output of hpe_top is unknown once the resets end.
`timescale 1ns / 1ps

module hpe_reset_x_tb;

  localparam int RESET_CYCLES = 32;    // minimum length of the Interface specification
  localparam int IDLE_CYCLES = 1000;   // covers the 256 clk_tbl cycles of the bank clear
  localparam int TRAFFIC_CYCLES = 400;

  `include "hpe_top_harness.svh"

  // WINDOW
  logic [7:0] window [512];
  string path;

  initial begin
    if (!$value$plusargs("window=%s", path))
      $fatal(1, "no +window=FILE");
    $readmemh(path, window);
  end

  // CONTROL OUTPUTS
  // Every tvalid, tready, tlast and tuser bit of every lane, and scan_out, after each edge.
  string names [5] = '{"rx_tready", "tx_tvalid", "tx_tlast", "tx_tuser", "scan_out"};
  int unknown [5];
  int last_unknown [5];
  int checked;
  int sent [LANES];
  bit taken [LANES];

  task automatic note(int kind, bit is_unknown, int cycle);
    if (is_unknown) begin
      unknown[kind]++;
      last_unknown[kind] = cycle;
    end
  endtask

  task automatic check_outputs(int cycle);
    for (int lane = 0; lane < LANES; lane++) begin
      note(0, $isunknown(rx_tready[lane]), cycle);
      note(1, $isunknown(tx_tvalid[lane]), cycle);
      note(2, $isunknown(tx_tlast[lane]), cycle);
      note(3, $isunknown(tx_tuser[lane]), cycle);
    end
    note(4, $isunknown(scan_out), cycle);
    checked++;
  endtask

  // SEQUENCE
  // Resets together for the minimum length, idle inputs, then one window on every lane.
  initial begin
    // The design's own assertions compare registers that stay unknown until first written,
    // so they are off in this four-state run. The two-state benches keep them.
    $assertoff(0, dut);
    checked = 0;
    foreach (unknown[kind]) begin
      unknown[kind] = 0;
      last_unknown[kind] = -1;
    end
    foreach (sent[lane])
      sent[lane] = 0;
    reset_top(RESET_CYCLES);

    for (int cycle = 0; cycle < IDLE_CYCLES + TRAFFIC_CYCLES; cycle++) begin
      @(negedge clk_core);
      for (int lane = 0; lane < LANES; lane++)
        taken[lane] = rx_tvalid[lane] && rx_tready[lane];
      @(posedge clk_core);
      #0.1;
      check_outputs(cycle);
      for (int lane = 0; lane < LANES; lane++) begin
        sent[lane] += taken[lane];
        rx_tvalid[lane] = cycle >= IDLE_CYCLES && sent[lane] < 8;
        if (rx_tvalid[lane]) begin
          for (int i = 0; i < 16; i++)
            rx_tdata[lane][8 * i +: 8] = window[16 * sent[lane] + i];
          rx_tkeep[lane] = '1;
          rx_tuser[lane] = {window[8'h90], window[8'h91], window[8'h92], window[8'h93]};
          rx_tlast[lane] = sent[lane] == 7;
        end
      end
    end

    begin
      string found;
      found = "";
      foreach (unknown[kind]) begin
        if (unknown[kind])
          found = {found, $sformatf("%s%s unknown in %0d lane cycles, last at cycle %0d", found == "" ? "" : "; ",
                                    names[kind], unknown[kind], last_unknown[kind])};
      end
      if (found != "") begin
        $display("CHECK reset_unknowns FAIL: %s (of %0d cycles after the resets)", found, checked);
        $fatal(1);
      end
    end
    $display("CHECK reset_unknowns PASS: no control output unknown in %0d cycles after the resets", checked);
    $finish;
  end

endmodule
