module hpe_tb;
  import hpe_model_pkg::*;
  import hpe_tb_pkg::*;
  import hpe_bench_pkg::*;

  // CLOCKS
  real period_ns;
  logic clk_core;
  logic scan_clk;

  initial begin
    period_ns = 0.9412;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 1'b0;
    forever #(period_ns / 2.0) clk_core = ~clk_core;
  end

  initial begin
    scan_clk = 1'b0;
    forever #2.5 scan_clk = ~scan_clk;
  end

  // PORTS
  hpe_tb_if port (clk_core, scan_clk);
  logic [169:0] scan_out;

  logic rx_tvalid[LANES];
  logic rx_tready[LANES];
  logic [127:0] rx_tdata[LANES];
  logic [15:0] rx_tkeep[LANES];
  logic [31:0] rx_tuser[LANES];
  logic rx_tlast[LANES];

  logic tx_tvalid[LANES];
  logic tx_tready[LANES];
  logic [127:0] tx_tdata[LANES];
  logic [15:0] tx_tkeep[LANES];
  logic [31:0] tx_tuser[LANES];
  logic tx_tlast[LANES];

  hpe_top dut (
    .clk_core(clk_core),
    .scan_clk(scan_clk),
    .rst_core_n(port.rst_core_n),
    .rst_tbl_n(port.rst_tbl_n),
    .rst_mnt_n(port.rst_mnt_n),
    .scan_mode(port.scan_mode),
    .scan_en(port.scan_en),
    .scan_in(port.scan_in),
    .scan_out(scan_out),
    .rx0_tvalid(rx_tvalid[0]),
    .rx0_tready(rx_tready[0]),
    .rx0_tdata(rx_tdata[0]),
    .rx0_tkeep(rx_tkeep[0]),
    .rx0_tuser(rx_tuser[0]),
    .rx0_tlast(rx_tlast[0]),
    .tx0_tvalid(tx_tvalid[0]),
    .tx0_tready(tx_tready[0]),
    .tx0_tdata(tx_tdata[0]),
    .tx0_tkeep(tx_tkeep[0]),
    .tx0_tuser(tx_tuser[0]),
    .tx0_tlast(tx_tlast[0]),
    .rx1_tvalid(rx_tvalid[1]),
    .rx1_tready(rx_tready[1]),
    .rx1_tdata(rx_tdata[1]),
    .rx1_tkeep(rx_tkeep[1]),
    .rx1_tuser(rx_tuser[1]),
    .rx1_tlast(rx_tlast[1]),
    .tx1_tvalid(tx_tvalid[1]),
    .tx1_tready(tx_tready[1]),
    .tx1_tdata(tx_tdata[1]),
    .tx1_tkeep(tx_tkeep[1]),
    .tx1_tuser(tx_tuser[1]),
    .tx1_tlast(tx_tlast[1]),
    .rx2_tvalid(rx_tvalid[2]),
    .rx2_tready(rx_tready[2]),
    .rx2_tdata(rx_tdata[2]),
    .rx2_tkeep(rx_tkeep[2]),
    .rx2_tuser(rx_tuser[2]),
    .rx2_tlast(rx_tlast[2]),
    .tx2_tvalid(tx_tvalid[2]),
    .tx2_tready(tx_tready[2]),
    .tx2_tdata(tx_tdata[2]),
    .tx2_tkeep(tx_tkeep[2]),
    .tx2_tuser(tx_tuser[2]),
    .tx2_tlast(tx_tlast[2]),
    .rx3_tvalid(rx_tvalid[3]),
    .rx3_tready(rx_tready[3]),
    .rx3_tdata(rx_tdata[3]),
    .rx3_tkeep(rx_tkeep[3]),
    .rx3_tuser(rx_tuser[3]),
    .rx3_tlast(rx_tlast[3]),
    .tx3_tvalid(tx_tvalid[3]),
    .tx3_tready(tx_tready[3]),
    .tx3_tdata(tx_tdata[3]),
    .tx3_tkeep(tx_tkeep[3]),
    .tx3_tuser(tx_tuser[3]),
    .tx3_tlast(tx_tlast[3]),
    .rx4_tvalid(rx_tvalid[4]),
    .rx4_tready(rx_tready[4]),
    .rx4_tdata(rx_tdata[4]),
    .rx4_tkeep(rx_tkeep[4]),
    .rx4_tuser(rx_tuser[4]),
    .rx4_tlast(rx_tlast[4]),
    .tx4_tvalid(tx_tvalid[4]),
    .tx4_tready(tx_tready[4]),
    .tx4_tdata(tx_tdata[4]),
    .tx4_tkeep(tx_tkeep[4]),
    .tx4_tuser(tx_tuser[4]),
    .tx4_tlast(tx_tlast[4]),
    .rx5_tvalid(rx_tvalid[5]),
    .rx5_tready(rx_tready[5]),
    .rx5_tdata(rx_tdata[5]),
    .rx5_tkeep(rx_tkeep[5]),
    .rx5_tuser(rx_tuser[5]),
    .rx5_tlast(rx_tlast[5]),
    .tx5_tvalid(tx_tvalid[5]),
    .tx5_tready(tx_tready[5]),
    .tx5_tdata(tx_tdata[5]),
    .tx5_tkeep(tx_tkeep[5]),
    .tx5_tuser(tx_tuser[5]),
    .tx5_tlast(tx_tlast[5]),
    .rx6_tvalid(rx_tvalid[6]),
    .rx6_tready(rx_tready[6]),
    .rx6_tdata(rx_tdata[6]),
    .rx6_tkeep(rx_tkeep[6]),
    .rx6_tuser(rx_tuser[6]),
    .rx6_tlast(rx_tlast[6]),
    .tx6_tvalid(tx_tvalid[6]),
    .tx6_tready(tx_tready[6]),
    .tx6_tdata(tx_tdata[6]),
    .tx6_tkeep(tx_tkeep[6]),
    .tx6_tuser(tx_tuser[6]),
    .tx6_tlast(tx_tlast[6]),
    .rx7_tvalid(rx_tvalid[7]),
    .rx7_tready(rx_tready[7]),
    .rx7_tdata(rx_tdata[7]),
    .rx7_tkeep(rx_tkeep[7]),
    .rx7_tuser(rx_tuser[7]),
    .rx7_tlast(rx_tlast[7]),
    .tx7_tvalid(tx_tvalid[7]),
    .tx7_tready(tx_tready[7]),
    .tx7_tdata(tx_tdata[7]),
    .tx7_tkeep(tx_tkeep[7]),
    .tx7_tuser(tx_tuser[7]),
    .tx7_tlast(tx_tlast[7])
  );

  // BENCH
  hpe_bench bench;

  initial begin
    int seed;
    string test;
    port.rst_core_n = 1'b0;
    port.rst_tbl_n = 1'b0;
    port.rst_mnt_n = 1'b0;
    port.scan_mode = 1'b0;
    port.scan_en = 1'b0;
    port.scan_in = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_tvalid[lane] = 1'b0;
      rx_tdata[lane] = 0;
      rx_tkeep[lane] = 0;
      rx_tuser[lane] = 0;
      rx_tlast[lane] = 1'b0;
      tx_tready[lane] = 1'b1;
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    if (!$value$plusargs("test=%s", test))
      test = "workload";
    bench = new(port, period_ns, seed, test);
    bench.run();
  end

  // MONITORS, THEN SOURCES AND SINKS
  // A source is never reset: it holds its beat until the beat is taken, also through every reset.
  always @(posedge clk_core) begin
    if (bench != null) begin
      bench.begin_cycle(port.rst_core_n, port.rst_tbl_n, port.rst_mnt_n);
      for (int lane = 0; lane < LANES; lane++) begin
        bench.check_ports(lane, rx_tready[lane], tx_tvalid[lane], tx_tready[lane],
                          {tx_tdata[lane], tx_tkeep[lane], tx_tuser[lane], tx_tlast[lane]});
        if (rx_tvalid[lane] && rx_tready[lane])
          bench.ingress(lane, rx_tdata[lane], rx_tkeep[lane], rx_tuser[lane], rx_tlast[lane]);
        if (tx_tvalid[lane] && tx_tready[lane])
          bench.egress(lane, tx_tdata[lane], tx_tkeep[lane], tx_tuser[lane], tx_tlast[lane]);
      end
      bench.end_cycle();

      for (int lane = 0; lane < LANES; lane++) begin
        if (rx_tvalid[lane] && !rx_tready[lane]) begin
        end else if (bench.drive[lane].size() == 0) begin
          rx_tvalid[lane] <= 1'b0;
        end else if (bench.drive[lane][0].gap != 0) begin
          bench.drive[lane][0].gap = bench.drive[lane][0].gap - 1;
          rx_tvalid[lane] <= 1'b0;
        end else begin
          rx_tvalid[lane] <= 1'b1;
          rx_tdata[lane] <= bench.drive[lane][0].data;
          rx_tkeep[lane] <= bench.drive[lane][0].keep;
          rx_tuser[lane] <= bench.drive[lane][0].user;
          rx_tlast[lane] <= bench.drive[lane][0].last;
        end
        tx_tready[lane] <= bench.ready(lane);
      end
    end
  end

endmodule
