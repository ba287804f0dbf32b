// Lookup round trip of every lane, counted in clk_tbl edges from the lane's request register to its result register.
`timescale 1ns / 1ps

module hpe_round_trip_tb;

  localparam int RESET_CYCLES = 32;
  localparam int CLEAR_CYCLES = 1000;  // the banks clear their valid bits in 256 clk_tbl cycles
  localparam int KEYS = 4;             // windows a lane sends, each with another destination
  localparam int PATIENCE = 200;       // clk_core cycles for one answer

  `include "hpe_top_harness.svh"

  // REGISTERS OF EACH LANE'S LOOKUP SIDE
  // Sampled just after every clk_tbl edge. A request is the edge that loads lk_req_valid with
  // its tag, and its answer the edge that loads the result register with the same tag.
  int tbl_edge;
  int issued_edge [LANES][2];
  int trips [LANES][$];

  always @(posedge dut.clk_tbl)
    tbl_edge++;

  `define WATCH_LANE(L) \
    always @(posedge dut.clk_tbl) begin \
      #0.01; \
      if (dut.u_lane``L``.u_lookup.lk_req_valid === 1'b1) \
        issued_edge[L][dut.u_lane``L``.u_lookup.lk_req_tag[0]] = tbl_edge; \
      if (dut.u_lane``L``.u_lookup.result_valid === 1'b1 && dut.u_lane``L``.u_lookup.result_tag[1] === 1'b0) begin \
        if (issued_edge[L][dut.u_lane``L``.u_lookup.result_tag[0]] < 0) \
          $fatal(1, "lane %0d: an answer without a request", L); \
        trips[L].push_back(tbl_edge - issued_edge[L][dut.u_lane``L``.u_lookup.result_tag[0]]); \
        issued_edge[L][dut.u_lane``L``.u_lookup.result_tag[0]] = -1; \
      end \
    end

  `WATCH_LANE(0)
  `WATCH_LANE(1)
  `WATCH_LANE(2)
  `WATCH_LANE(3)
  `WATCH_LANE(4)
  `WATCH_LANE(5)
  `WATCH_LANE(6)
  `WATCH_LANE(7)

  // WINDOWS
  logic [7:0] window [512];

  task automatic send(int lane, int key);
    for (int beat = 0; beat < 8; beat++) begin
      rx_tvalid[lane] = 1'b1;
      for (int i = 0; i < 16; i++)
        rx_tdata[lane][8 * i +: 8] = window[16 * beat + i];
      // The last byte of the inner destination MAC changes the key and so the banks.
      if (beat == 3)
        rx_tdata[lane][8 * 7 +: 8] = window[16 * 3 + 7] + 8'(key);
      rx_tkeep[lane] = '1;
      rx_tuser[lane] = {window[8'h90], window[8'h91], window[8'h92], window[8'h93]};
      rx_tlast[lane] = beat == 7;
      do
        @(posedge clk_core);
      while (!rx_tready[lane]);
      #0.1;
    end
    rx_tvalid[lane] = 1'b0;
  endtask

  // SEQUENCE
  // One lookup in flight in the whole engine at a time, so no two requests meet at a bank.
  initial begin
    string path;
    int limit;
    int worst;
    int count;

    if (!$value$plusargs("window=%s", path))
      $fatal(1, "no +window=FILE");
    if (!$value$plusargs("limit=%d", limit))
      $fatal(1, "no +limit=CYCLES");
    $readmemh(path, window);
    $assertoff(0, dut);

    tbl_edge = 0;
    foreach (issued_edge[lane])
      issued_edge[lane] = '{-1, -1};
    reset_top(RESET_CYCLES);
    repeat (CLEAR_CYCLES) @(posedge clk_core);
    #0.1;

    for (int lane = 0; lane < LANES; lane++) begin
      for (int key = 0; key < KEYS; key++) begin
        int waited;
        send(lane, key);
        waited = 0;
        while (trips[lane].size() < key + 1 && waited < PATIENCE) begin
          @(posedge clk_core);
          waited++;
        end
        if (trips[lane].size() < key + 1)
          $fatal(1, "lane %0d: no lookup answer for window %0d", lane, key);
        repeat (20) @(posedge clk_core);
        #0.1;
      end
    end

    // RESULT
    worst = 0;
    count = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      string line;
      line = $sformatf("lane %0d:", lane);
      foreach (trips[lane][i]) begin
        line = {line, $sformatf(" %0d", trips[lane][i])};
        worst = trips[lane][i] > worst ? trips[lane][i] : worst;
        count++;
      end
      $display("%s clk_tbl cycles", line);
    end
    if (worst > limit) begin
      $display("CHECK lookup_round_trip FAIL: %0d clk_tbl cycles at worst over %0d lookups against %0d", worst, count, limit);
      $fatal(1);
    end
    $display("CHECK lookup_round_trip PASS: %0d clk_tbl cycles at worst over %0d lookups against %0d", worst, count, limit);
    $finish;
  end

endmodule
