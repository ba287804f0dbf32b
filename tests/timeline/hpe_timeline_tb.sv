module hpe_timeline_tb;
  import hpe_model_pkg::*;
  import hpe_tb_pkg::*;
  import hpe_timeline_pkg::*;

  // CLOCKS AND RESETS
  logic clk_core = 1'b0;
  logic scan_clk = 1'b0;
  logic rst_core_n = 1'b0;
  logic rst_tbl_n = 1'b0;
  logic rst_mnt_n = 1'b0;
  longint cycle = 0;

  always #0.4706 clk_core = ~clk_core;
  always #2.5 scan_clk = ~scan_clk;

  always @(posedge clk_core)
    cycle <= cycle + 1;

  // PORTS
  logic         rx_tvalid[LANES];
  logic         rx_tready[LANES];
  logic [127:0] rx_tdata[LANES];
  logic [15:0]  rx_tkeep[LANES];
  logic [31:0]  rx_tuser[LANES];
  logic         rx_tlast[LANES];
  logic         tx_tvalid[LANES];
  logic [127:0] tx_tdata[LANES];
  logic [15:0]  tx_tkeep[LANES];
  logic [31:0]  tx_tuser[LANES];
  logic         tx_tlast[LANES];
  logic [137:0] scan_out;

`define HPE_LANE_PORTS(n) \
    .rx``n``_tvalid(rx_tvalid[n]), .rx``n``_tready(rx_tready[n]), .rx``n``_tdata(rx_tdata[n]), \
    .rx``n``_tkeep(rx_tkeep[n]), .rx``n``_tuser(rx_tuser[n]), .rx``n``_tlast(rx_tlast[n]), \
    .tx``n``_tvalid(tx_tvalid[n]), .tx``n``_tready(1'b1), .tx``n``_tdata(tx_tdata[n]), \
    .tx``n``_tkeep(tx_tkeep[n]), .tx``n``_tuser(tx_tuser[n]), .tx``n``_tlast(tx_tlast[n])

  hpe_top dut (
    .clk_core   (clk_core),
    .scan_clk   (scan_clk),
    .rst_core_n (rst_core_n),
    .rst_tbl_n  (rst_tbl_n),
    .rst_mnt_n  (rst_mnt_n),
    .scan_mode  (1'b0),
    .scan_en    (1'b0),
    .scan_in    (138'h0),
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

`undef HPE_LANE_PORTS

  // SOURCES AND SINKS
  // A source holds its beat until the lane takes it. Every egress is always ready.
  beat_t drive[LANES][$];
  int copies_out[LANES];
  int windows_in[LANES];
  longint window_start[LANES];
  int counted[LANES];
  longint counted_first[LANES];
  longint counted_last[LANES];
  longint counted_start[LANES];
  bit measuring = 0;
  int skip_per_lane = 0;
  int in_window[LANES];
  int longest_gap[LANES];

  initial begin
    for (int lane = 0; lane < LANES; lane++) begin
      rx_tvalid[lane] = 1'b0;
      rx_tdata[lane] = '0;
      rx_tkeep[lane] = '0;
      rx_tuser[lane] = '0;
      rx_tlast[lane] = 1'b0;
      copies_out[lane] = 0;
      windows_in[lane] = 0;
      counted[lane] = 0;
      in_window[lane] = 0;
      longest_gap[lane] = 0;
    end
  end

  always @(posedge clk_core) begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (tx_tvalid[lane] && tx_tlast[lane])
        copies_out[lane]++;
      if (rx_tvalid[lane] && rx_tready[lane]) begin
        void'(drive[lane].pop_front());
        if (in_window[lane] == 0)
          window_start[lane] = cycle;
        in_window[lane] = rx_tlast[lane] ? 0 : in_window[lane] + 1;
        if (rx_tlast[lane]) begin
          windows_in[lane]++;
          if (measuring && windows_in[lane] > skip_per_lane) begin
            if (counted[lane] == 0)
              counted_first[lane] = window_start[lane];
            else if (window_start[lane] - counted_start[lane] > longest_gap[lane])
              longest_gap[lane] = int'(window_start[lane] - counted_start[lane]);
            counted_start[lane] = window_start[lane];
            counted_last[lane] = cycle;
            counted[lane]++;
          end
        end
      end

      if (rx_tvalid[lane] && !rx_tready[lane]) begin
      end else if (drive[lane].size() == 0) begin
        rx_tvalid[lane] <= 1'b0;
      end else if (drive[lane][0].gap != 0) begin
        drive[lane][0].gap = drive[lane][0].gap - 1;
        rx_tvalid[lane] <= 1'b0;
      end else begin
        rx_tvalid[lane] <= 1'b1;
        rx_tdata[lane] <= drive[lane][0].data;
        rx_tkeep[lane] <= drive[lane][0].keep;
        rx_tuser[lane] <= drive[lane][0].user;
        rx_tlast[lane] <= drive[lane][0].last;
      end
    end
  end

  // STIMULUS HELPERS
  hpe_random random;
  logic [12:0] next_handle[LANES];
  int sent[LANES];
  logic [71:0] keys[$];
  bit place_taken[FLOW_ENTRIES];

  function automatic void send(int lane, hpe_packet packet);
    beat_t beats[$];
    packet.to_beats(random, beats);
    foreach (beats[i])
      drive[lane].push_back(beats[i]);
    sent[lane]++;
  endfunction

  function automatic logic [15:0] handle_of(int lane);
    next_handle[lane]++;
    return {lane[2:0], next_handle[lane]};
  endfunction

  function automatic bit lane_done(int lane);
    return drive[lane].size() == 0 && copies_out[lane] == sent[lane];
  endfunction

  task automatic wait_done();
    bit done;
    do begin
      @(posedge clk_core);
      done = 1;
      for (int lane = 0; lane < LANES; lane++)
        done &= lane_done(lane);
    end while (!done);
  endtask

  function automatic hpe_packet window(int lane, bit deep);
    frame_spec_t spec;
    spec = vxlan_spec(keys[random.below(keys.size())], 16'(random.range(0, 4095)), handle_of(lane));
    spec.inner_smac = random.mac();
    if (deep) begin
      spec.vlan = 1;
      spec.ihl = 15;
    end
    return vxlan_packet(spec, random);
  endfunction

  // RUN
  int seed = 1;
  int windows = 8000;
  int skip = 100;
  string traffic = "line_rate";

  initial begin
    logic [71:0] key;
    int lane;
    real rate;
    real total;
    bit failed;

    failed = 0;
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("windows=%d", windows));
    void'($value$plusargs("skip=%d", skip));
    void'($value$plusargs("traffic=%s", traffic));
    random = new(seed);
    for (int l = 0; l < LANES; l++) begin
      next_handle[l] = 0;
      sent[l] = 0;
    end

    // RESET
    // The flow banks clear their entries in 256 clk_tbl cycles after the table reset.
    repeat (32) @(posedge clk_core);
    rst_core_n <= 1'b1;
    rst_tbl_n <= 1'b1;
    rst_mnt_n <= 1'b1;
    repeat (700) @(posedge clk_core);

    // TABLES
    // 256 flow entries at place A, each a tunnel copy to one of 32 endpoints
    // with an outer IPv4 header and no VLAN tag.
    lane = 0;
    send(lane, command_packet(OPCODE_WRITE, random.next(), TABLE_REGISTER, REGISTER_SRC_MAC, random.mac(), handle_of(lane), random));
    send(lane, command_packet(OPCODE_WRITE, random.next(), TABLE_REGISTER, REGISTER_SRC_IPV4, random.next(), handle_of(lane), random));
    for (int t = 32; t < 64; t++) begin
      lane = t % LANES;
      send(lane, command_packet(OPCODE_WRITE, random.next(), TABLE_TUNNEL, t, tunnel_entry(0, 0, random), handle_of(lane), random));
    end
    for (int k = 0; k < 256; k++) begin
      do
        key = key_at(random, -1, 0, 255, -1);
      while (place_taken[place_a(key)]);
      place_taken[place_a(key)] = 1;
      keys.push_back(key);
      lane = k % LANES;
      send(lane, command_packet(OPCODE_WRITE, random.next(), TABLE_FLOW, place_a(key),
                                flow_entry(key, ACTION_TUNNEL, 32 + k % 32, random.next(), random.next()),
                                handle_of(lane), random));
    end
    wait_done();
    repeat (100) @(posedge clk_core);

    // TRAFFIC
    enabled = 1;
    if (traffic == "line_rate") begin
      // Windows back to back on every lane.
      skip_windows = skip;
      skip_per_lane = skip;
      for (int l = 0; l < LANES; l++)
        windows_in[l] = 0;
      measuring = 1;
      for (int l = 0; l < LANES; l++)
        for (int w = 0; w < windows; w++)
          send(l, window(l, 0));
      wait_done();
      measuring = 0;
      total = 0;
      for (int l = 0; l < LANES; l++) begin
        rate = 1000.0 * counted[l] / (counted_last[l] - counted_first[l] + 1);
        $display("lane %0d: %0d windows in cycles %0d to %0d, %0.3f per kcycle, window starts at most %0d cycles apart",
                 l, counted[l], counted_first[l], counted_last[l], rate, longest_gap[l]);
        total += rate;
        if (longest_gap[l] > 8)
          failed = 1;
      end
      $display("TIMELINE windows_per_kcycle %0.2f", total);
      if (total < 1000.0)
        failed = 1;
    end else begin
      // One window at a time on each lane in turn, after a pause that steps
      // through both clk_tbl phases and every tunnel slot.
      for (int l = 0; l < LANES; l++)
        for (int w = 0; w < windows; w++) begin
          hpe_packet packet;
          packet = window(l, traffic == "deep");
          packet.gap = 20 + w % 16;
          send(l, packet);
          wait_done();
        end
    end
    enabled = 0;
    report();
    if (failed)
      $fatal(1, "TIMELINE FAIL: a lane fell below one window every 8 cycles");
    $finish;
  end

endmodule
