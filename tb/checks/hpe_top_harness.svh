// hpe_top with its ports on arrays by lane number, clk_core and the reset, for the body of a check's testbench.
`define HPE_LANE_PORTS(L) \
    .rx``L``_tvalid (rx_tvalid[L]), \
    .rx``L``_tready (rx_tready[L]), \
    .rx``L``_tdata  (rx_tdata[L]), \
    .rx``L``_tkeep  (rx_tkeep[L]), \
    .rx``L``_tuser  (rx_tuser[L]), \
    .rx``L``_tlast  (rx_tlast[L]), \
    .tx``L``_tvalid (tx_tvalid[L]), \
    .tx``L``_tready (tx_tready[L]), \
    .tx``L``_tdata  (tx_tdata[L]), \
    .tx``L``_tkeep  (tx_tkeep[L]), \
    .tx``L``_tuser  (tx_tuser[L]), \
    .tx``L``_tlast  (tx_tlast[L])

  localparam int LANES = 8;

  logic clk_core;
  logic rst_n;
  logic [169:0] scan_out;

  logic         rx_tvalid [LANES];
  logic         rx_tready [LANES];
  logic [127:0] rx_tdata  [LANES];
  logic [15:0]  rx_tkeep  [LANES];
  logic [31:0]  rx_tuser  [LANES];
  logic         rx_tlast  [LANES];
  logic         tx_tvalid [LANES];
  logic         tx_tready [LANES];
  logic [127:0] tx_tdata  [LANES];
  logic [15:0]  tx_tkeep  [LANES];
  logic [31:0]  tx_tuser  [LANES];
  logic         tx_tlast  [LANES];

  initial begin
    clk_core = 1'b0;
    forever #0.4706 clk_core = ~clk_core;
  end

  hpe_top dut (
    .clk_core   (clk_core),
    .scan_clk   (1'b0),
    .rst_core_n (rst_n),
    .rst_tbl_n  (rst_n),
    .rst_mnt_n  (rst_n),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    ('0),
    .scan_out   (scan_out),
    `HPE_LANE_PORTS(0),
    `HPE_LANE_PORTS(1),
    `HPE_LANE_PORTS(2),
    `HPE_LANE_PORTS(3),
    `HPE_LANE_PORTS(4),
    `HPE_LANE_PORTS(5),
    `HPE_LANE_PORTS(6),
    `HPE_LANE_PORTS(7)
  );

  // RESET
  // All three resets together for the given number of clk_core cycles, with idle inputs
  // and every egress ready.
  task automatic reset_top(int cycles);
    rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      rx_tvalid[lane] = 1'b0;
      rx_tdata[lane] = '0;
      rx_tkeep[lane] = '0;
      rx_tuser[lane] = '0;
      rx_tlast[lane] = 1'b0;
      tx_tready[lane] = 1'b1;
    end
    repeat (cycles) @(posedge clk_core);
    #0.1 rst_n = 1'b1;
  endtask
