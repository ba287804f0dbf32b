// Smoke testbench of one lane against a behavioural top: unicast, flood and a lane counter read.
module hpe_lane_tb;
  import hpe_pkg::*;

  parameter int SEED = 1;
  parameter int HELD_WINDOWS = 2;
  parameter int LANE = 1;
  parameter int OFFSET = 0;             // clk_core cycles before the line-rate windows
  parameter int CONFLICTS = 0;          // percent of lookups answered up to two cycles late

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_tbl = 1'b0;

  always #1 clk_core = ~clk_core;

  always @(posedge clk_core)
    clk_tbl <= ~clk_tbl;

  // DUT
  logic         rst_core_n = 1'b0;
  logic         rst_tbl_n = 1'b0;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic [127:0] rx_tdata = '0;
  logic [15:0]  rx_tkeep = '0;
  logic [31:0]  rx_tuser = '0;
  logic         rx_tlast = 1'b0;
  logic         tx_tvalid;
  logic         tx_tready = 1'b1;
  logic [127:0] tx_tdata;
  logic [15:0]  tx_tkeep;
  logic [31:0]  tx_tuser;
  logic         tx_tlast;
  logic         lk_req_valid;
  logic [1:0]   lk_req_tag;
  logic [71:0]  lk_req_key;
  logic [9:0]   lk_req_hash_a;
  logic [9:0]   lk_req_hash_b;
  logic         lk_rsp_valid = 1'b0;
  logic [1:0]   lk_rsp_tag = '0;
  logic         lk_rsp_hit = 1'b0;
  logic [1:0]   lk_rsp_action = '0;
  logic [7:0]   lk_rsp_tunnel = '0;
  logic [11:0]  lk_rsp_vm_port = '0;
  logic [7:0]   lk_rsp_flood = '0;
  logic         tf_slot = 1'b0;
  logic         tn_req_valid;
  logic [7:0]   tn_req_index;
  logic         tn_rsp_valid = 1'b0;
  logic [255:0] tn_rsp_data = '0;
  logic         fl_req_valid;
  logic [7:0]   fl_req_index;
  logic         fl_rsp_valid = 1'b0;
  logic [63:0]  fl_rsp_data = '0;
  logic         cf_req_valid;
  logic         cf_req_first;
  logic         cf_req_last;
  logic [63:0]  cf_req_data;
  logic [7:0]   scan_out;

  hpe_lane #(
    .HELD_WINDOWS (HELD_WINDOWS)
  ) dut (
    .clk_core       (clk_core),
    .clk_tbl        (clk_tbl),
    .rst_core_n     (rst_core_n),
    .rst_tbl_n      (rst_tbl_n),
    .scan_mode      (1'b0),
    .scan_in        (8'd0),
    .scan_en        (1'b0),
    .scan_out       (scan_out),
    .rx_tvalid      (rx_tvalid),
    .rx_tready      (rx_tready),
    .rx_tdata       (rx_tdata),
    .rx_tkeep       (rx_tkeep),
    .rx_tuser       (rx_tuser),
    .rx_tlast       (rx_tlast),
    .tx_tvalid      (tx_tvalid),
    .tx_tready      (tx_tready),
    .tx_tdata       (tx_tdata),
    .tx_tkeep       (tx_tkeep),
    .tx_tuser       (tx_tuser),
    .tx_tlast       (tx_tlast),
    .lk_req_valid   (lk_req_valid),
    .lk_req_tag     (lk_req_tag),
    .lk_req_key     (lk_req_key),
    .lk_req_hash_a  (lk_req_hash_a),
    .lk_req_hash_b  (lk_req_hash_b),
    .lk_rsp_valid   (lk_rsp_valid),
    .lk_rsp_tag     (lk_rsp_tag),
    .lk_rsp_hit     (lk_rsp_hit),
    .lk_rsp_action  (lk_rsp_action),
    .lk_rsp_tunnel  (lk_rsp_tunnel),
    .lk_rsp_vm_port (lk_rsp_vm_port),
    .lk_rsp_flood   (lk_rsp_flood),
    .tf_slot        (tf_slot),
    .tn_req_valid   (tn_req_valid),
    .tn_req_index   (tn_req_index),
    .tn_rsp_valid   (tn_rsp_valid),
    .tn_rsp_data    (tn_rsp_data),
    .fl_req_valid   (fl_req_valid),
    .fl_req_index   (fl_req_index),
    .fl_rsp_valid   (fl_rsp_valid),
    .fl_rsp_data    (fl_rsp_data),
    .cf_req_valid   (cf_req_valid),
    .cf_req_first   (cf_req_first),
    .cf_req_last    (cf_req_last),
    .cf_req_data    (cf_req_data),
    .cf_rsp_valid   (1'b0),
    .cf_rsp_first   (1'b0),
    .cf_rsp_last    (1'b0),
    .cf_rsp_data    (64'd0)
  );

  int errors = 0;
  int core_cycle = 0;
  int tbl_cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("ERROR core cycle %0d: %s", core_cycle, text);
  endtask

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // TABLES OF THE BEHAVIOURAL TOP
  // Key k (VNI 0x100 + k, MAC 02:00:00:00:00:k) is a tunnel entry to tunnel
  // k for k below 16, a flood entry to list word 4 * (k - 16) above.
  function automatic logic [71:0] key_of(input int k);
    return {24'h000100 + 24'(k), 40'h0200000000, 8'(k)};
  endfunction

  function automatic logic [255:0] tunnel_entry(input logic [7:0] index, input logic deep);
    logic [255:0] e;
    e = '0;
    e[47:0] = {40'h0a0b0c0d0e, index};
    e[63:48] = 16'h0123;
    e[64] = deep;
    e[65] = deep;
    e[79:72] = 8'd64;
    e[255:128] = {120'h20010db8000000000000000000000, index};
    return e;
  endfunction

  logic [63:0] flood_table [256];
  logic        deep_tunnels = 1'b0;   // IPv6 with VLAN, 10-beat copies

  function automatic logic [15:0] list_member(input int k, input int m);
    return flood_table[8'(4 * (k - 16) + m / 4)][16*(m % 4) +: 16];
  endfunction

  typedef struct {
    logic [71:0] key;
    logic [1:0]  tag;
    int          due;
  } lookup_t;

  typedef struct {
    logic        tunnel;
    logic [7:0]  index;
    int          due;
  } read_t;

  lookup_t lookups[$];
  read_t   reads[$];

  always @(posedge clk_tbl) begin
    tbl_cycle <= tbl_cycle + 1;
    lk_rsp_valid <= 1'b0;
    tn_rsp_valid <= 1'b0;
    fl_rsp_valid <= 1'b0;
    tf_slot <= ((tbl_cycle + 1) % 4) == LANE;

    if (lk_req_valid) begin
      lookup_t l;
      l.key = lk_req_key;
      l.tag = lk_req_tag;
      l.due = tbl_cycle + 3;
      if ($urandom_range(99, 0) < CONFLICTS)
        l.due = l.due + $urandom_range(2, 1);
      if (lookups.size() > 0 && l.due <= lookups[$].due)
        l.due = lookups[$].due + 1;
      lookups.push_back(l);
      if (lk_req_hash_a != hash_a(lk_req_key) || lk_req_hash_b != hash_b(lk_req_key))
        fail("lookup hashes do not belong to the key");
    end
    if (lookups.size() > 0 && lookups[0].due == tbl_cycle) begin
      lookup_t l;
      int k;
      l = lookups.pop_front();
      k = int'(l.key[7:0]);
      lk_rsp_valid <= 1'b1;
      lk_rsp_tag <= l.tag;
      lk_rsp_hit <= (l.key == key_of(k)) && k < 48;
      lk_rsp_action <= (k < 16) ? ACT_TUNNEL : ACT_FLOOD;
      lk_rsp_tunnel <= 8'(k);
      lk_rsp_vm_port <= 12'h0;
      lk_rsp_flood <= 8'(4 * (k - 16));
    end

    if (tn_req_valid || fl_req_valid) begin
      read_t r;
      r.tunnel = tn_req_valid;
      r.index = tn_req_valid ? tn_req_index : fl_req_index;
      r.due = tbl_cycle + 3;
      reads.push_back(r);
      if (tn_req_valid && fl_req_valid) begin
        r.tunnel = 1'b0;
        r.index = fl_req_index;
        reads.push_back(r);
      end
    end
    while (reads.size() > 0 && reads[0].due == tbl_cycle) begin
      read_t r;
      r = reads.pop_front();
      if (r.tunnel) begin
        tn_rsp_valid <= 1'b1;
        tn_rsp_data <= tunnel_entry(r.index, deep_tunnels);
      end else begin
        fl_rsp_valid <= 1'b1;
        fl_rsp_data <= flood_table[r.index];
      end
    end
  end

  // WINDOWS
  // Outer Ethernet, IPv4 and UDP to port 4789, VXLAN, then the inner frame
  // from byte 50 to the end of the 128-byte window.
  typedef logic [7:0] window_t [128];

  function automatic window_t vxlan_window(input int k, input int serial);
    window_t w;
    logic [71:0] key;
    key = key_of(k);
    for (int i = 0; i < 128; i++)
      w[i] = 8'(i * 7 + serial);
    {w[0], w[1], w[2], w[3], w[4], w[5]} = 48'h001122334455;
    {w[12], w[13]} = ETH_IPV4;
    w[14] = 8'h45;
    w[20] = 8'h00;
    w[21] = 8'h00;
    w[23] = IP_UDP;
    {w[36], w[37]} = VXLAN_PORT;
    w[42] = 8'h08;
    {w[46], w[47], w[48]} = key[71:48];
    {w[50], w[51], w[52], w[53], w[54], w[55]} = key[47:0];
    return w;
  endfunction

  function automatic window_t counter_read_window(input logic [31:0] address);
    window_t w;
    for (int i = 0; i < 128; i++)
      w[i] = 8'(i);
    {w[12], w[13]} = ETH_CONFIG;
    w[14] = OP_READ;
    w[15] = 8'h5a;
    w[16] = TBL_REGISTER;
    {w[18], w[19], w[20], w[21]} = address;
    return w;
  endfunction

  typedef struct {
    logic [1:0]  kind;
    logic [11:0] dest;
    logic        last;
    logic        release_beat;
    logic [15:0] handle;
    int          beats;
    int          key;
  } copy_t;

  window_t sent[int];         // by handle
  copy_t   expected[$];
  int      handle_next = 0;
  int      windows_sent = 0;

  task automatic expect_window(input int k, input int handle, input logic [15:0] source);
    copy_t c;
    c.handle = 16'(handle);
    c.key = k;
    c.release_beat = 1'b0;
    c.last = 1'b1;
    c.beats = deep_tunnels ? 10 : 8;
    if (k < 16) begin
      c.kind = COPY_TUNNEL;
      c.dest = 12'(k);
      expected.push_back(c);
    end else begin
      int copies;
      copies = 0;
      for (int m = 0; m < 16; m++) begin
        logic [15:0] member;
        member = list_member(k, m);
        if (member == MEMBER_END)
          break;
        if (member == source)
          continue;
        c.kind = member[15] ? COPY_TUNNEL : COPY_LOCAL;
        c.dest = member[15] ? {4'd0, member[7:0]} : member[11:0];
        c.beats = member[15] ? (deep_tunnels ? 10 : 8) : 5;
        c.last = 1'b0;
        expected.push_back(c);
        copies++;
      end
      if (copies > 0) begin
        expected[$].last = 1'b1;
      end else begin
        c.kind = COPY_TUNNEL;
        c.dest = 12'd0;
        c.release_beat = 1'b1;
        c.beats = 1;
        expected.push_back(c);
      end
    end
  endtask

  // Beats go out back to back while rx_tready allows.
  window_t pending[$];
  logic [31:0] pending_user[$];
  int          beat = 0;

  task automatic queue_window(input window_t w, input logic [15:0] source);
    pending.push_back(w);
    pending_user.push_back({source, 16'(handle_next)});
    sent[handle_next] = w;
    handle_next++;
  endtask

  always @(posedge clk_core) begin
    if (rx_tvalid && rx_tready) begin
      if (rx_tlast) begin
        void'(pending.pop_front());
        void'(pending_user.pop_front());
        windows_sent++;
        beat = 0;
      end else begin
        beat++;
      end
    end
    rx_tvalid <= (pending.size() > 0);
    if (pending.size() > 0) begin
      for (int i = 0; i < 16; i++)
        rx_tdata[8*i +: 8] <= pending[0][16*beat + i];
      rx_tkeep <= '1;
      rx_tuser <= pending_user[0];
      rx_tlast <= (beat == 7);
    end
  end

  // EGRESS CHECK
  int copy_beat = 0;
  logic checking = 1'b1;
  int copies_seen = 0;
  int busy = 0;
  int idle = 0;
  logic measuring = 1'b0;
  logic [31:0] copy_user;
  logic [127:0] reply_beat [4];

  always @(posedge clk_core) begin
    if (measuring) begin
      if (tx_tvalid && tx_tready) begin
        busy++;
      end else begin
        idle++;
        if ($test$plusargs("debug"))
          $display("%0d idle, walk %0d count %0d entries %b hold %0d", core_cycle, dut.u_replicate.walk_state,
                   dut.u_replicate.walk_count, dut.u_replicate.entry_valid, dut.u_replicate.hold_valid);
      end
    end
    if (tx_tvalid && tx_tready) begin
      if (copy_beat == 0)
        copy_user = tx_tuser;
      if (tx_tuser != copy_user)
        fail("tx_tuser changes within a copy");
      if (copy_user[29:28] == COPY_REPLY && copy_beat < 4)
        reply_beat[copy_beat] = tx_tdata;
      if (checking && expected.size() > 0 && expected[0].kind == COPY_TUNNEL && !expected[0].release_beat && copy_beat == 0) begin
        logic [47:0] outer_mac;
        outer_mac = {tx_tdata[7:0], tx_tdata[15:8], tx_tdata[23:16], tx_tdata[31:24], tx_tdata[39:32], tx_tdata[47:40]};
        if (outer_mac != {40'h0a0b0c0d0e, expected[0].dest[7:0]})
          fail($sformatf("copy %0d has outer destination %h", copies_seen, outer_mac));
      end
      copy_beat++;
      if (tx_tlast && !checking) begin
        copies_seen++;
        copy_beat = 0;
      end else if (tx_tlast) begin
        copy_t c;
        if (expected.size() == 0) begin
          fail("copy without a window");
        end else begin
          c = expected.pop_front();
          if (copy_user[15:0] != c.handle || copy_user[27:16] != c.dest || copy_user[29:28] != c.kind
              || copy_user[30] != c.last || copy_user[31] != c.release_beat || copy_beat != c.beats)
            fail($sformatf("copy %0d: tuser %h in %0d beats, expected handle %h dest %h kind %0d last %0d release %0d in %0d beats",
                           copies_seen, copy_user, copy_beat, c.handle, c.dest, c.kind, c.last, c.release_beat, c.beats));
        end
        copies_seen++;
        copy_beat = 0;
      end
    end
  end

  // WINDOW TIMELINE
  // Event times of unicast windows, paired in window order.
  int t_first[$];
  int t_last[$];
  int t_record[$];
  int t_request[$];
  int t_result[$];
  int t_tunnel[$];
  int t_copy_first[$];
  int t_copy_last[$];
  logic timeline = 1'b0;
  int in_window = 0;

  always @(posedge clk_core) begin
    if (timeline) begin
      if (rx_tvalid && rx_tready) begin
        if (in_window == 0)
          t_first.push_back(core_cycle);
        in_window = rx_tlast ? 0 : in_window + 1;
        if (rx_tlast)
          t_last.push_back(core_cycle);
      end
      if (dut.win_valid && dut.win_ready)
        t_record.push_back(core_cycle);
      if (dut.u_lookup.issue_now && !dut.shared_edge_next && dut.u_lookup.win_ready)
        t_request.push_back(core_cycle - 1);
      if (dut.u_lookup.result_take && !dut.shared_edge_next)
        t_result.push_back(core_cycle);
      if (dut.u_replicate.tunnel_arrived && !dut.shared_edge_next)
        t_tunnel.push_back(core_cycle - 1);
      if (tx_tvalid && tx_tready && copy_beat == 0)
        t_copy_first.push_back(core_cycle);
      if (tx_tvalid && tx_tready && tx_tlast)
        t_copy_last.push_back(core_cycle);
    end
  end

  task automatic report_step(input string name, input int times[$]);
    int low;
    int high;
    int n;
    low = 1 << 30;
    high = -(1 << 30);
    n = (times.size() < t_first.size()) ? times.size() : t_first.size();
    for (int i = 20; i < n; i++) begin
      int d;
      d = times[i] - t_first[i];
      if (d < low)
        low = d;
      if (d > high)
        high = d;
    end
    $display("  %-40s %3d %3d", name, low, high);
  endtask

  // WATCHDOG
  int progress_last = 0;
  int progress_cycle = 0;

  always @(posedge clk_core) begin
    if (copies_seen != progress_last) begin
      progress_last <= copies_seen;
      progress_cycle <= core_cycle;
    end else if (core_cycle - progress_cycle > 5000) begin
      fail("no copy for 5000 cycles");
      $display("%0d passed, %0d failed", 0, 1);
      $error("stalled");
      $finish;
    end
  end

  // STIMULUS
  task automatic flood_run(input string name, input int first_key, input int last_key);
    int copies_before;
    for (int n = 0; n < 300; n++) begin
      int k;
      logic [15:0] source;
      k = $urandom_range(last_key, first_key);
      source = (n % 2 == 0) ? list_member(k, $urandom_range(3, 0)) : 16'h0042;
      expect_window(k, handle_next, source);
      queue_window(vxlan_window(k, n), source);
    end
    repeat (400) @(posedge clk_core);
    busy = 0;
    idle = 0;
    copies_before = copies_seen;
    measuring = 1'b1;
    repeat (4000) @(posedge clk_core);
    measuring = 1'b0;
    $display("flood with %s, HELD_WINDOWS %0d: egress busy in %0d of %0d cycles, %0d copies",
             name, HELD_WINDOWS, busy, busy + idle, copies_seen - copies_before);
    wait_drained();
  endtask

  task automatic wait_drained();
    int guard;
    guard = 0;
    while ((pending.size() > 0 || expected.size() > 0) && guard < 200000) begin
      @(posedge clk_core);
      guard++;
    end
    repeat (20) @(posedge clk_core);
  endtask

  int windows_before;
  int cycles_before;
  int stall_cycles;

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("hpe_lane_tb.vcd");
      $dumpvars(0, hpe_lane_tb);
    end
    void'($urandom(SEED));

    // Keys 16 to 31 flood to four tunnel members, keys 32 to 47 to four
    // tunnel members and one VM port, each list from word 4 * (k - 16).
    for (int w = 0; w < 256; w++)
      flood_table[w] = {8'h80, 8'(w * 4 + 3), 8'h80, 8'(w * 4 + 2), 8'h80, 8'(w * 4 + 1), 8'h80, 8'(w * 4)};
    for (int k = 16; k < 48; k++)
      flood_table[4 * (k - 16) + 1] = (k < 32) ? 64'hffffffffffffffff : {48'hffffffffffff, 8'h00, 8'(k)};

    repeat (40) @(posedge clk_core);
    rst_tbl_n <= 1'b1;
    @(posedge clk_tbl);
    rst_core_n <= 1'b1;
    repeat (10) @(posedge clk_core);

    // One unicast and one flood window, checked copy by copy.
    begin
      int h;
      h = handle_next;
      queue_window(vxlan_window(3, 0), 16'h0042);
      expect_window(3, h, 16'h0042);
      h = handle_next;
      queue_window(vxlan_window(36, 1), list_member(36, 1));
      expect_window(36, h, list_member(36, 1));
      wait_drained();
      $display("smoke: %0d copies from 2 windows", copies_seen);
      if (copies_seen != 5)
        fail("smoke windows did not give five copies");
    end

    // Line rate: unicast tunnel windows with 8-beat copies, egress always ready.
    repeat (OFFSET) @(posedge clk_core);
    timeline = 1'b1;
    for (int n = 0; n < 600; n++) begin
      int k;
      k = $urandom_range(15, 0);
      expect_window(k, handle_next, 16'h0042);
      queue_window(vxlan_window(k, n), 16'h0042);
    end
    while (windows_sent < 100)
      @(posedge clk_core);
    windows_before = windows_sent;
    cycles_before = core_cycle;
    stall_cycles = 0;
    while (windows_sent < windows_before + 400) begin
      @(posedge clk_core);
      if (rx_tvalid && !rx_tready)
        stall_cycles++;
    end
    $display("line rate, HELD_WINDOWS %0d: %0d windows in %0d cycles, rx_tready low in %0d cycles",
             HELD_WINDOWS, windows_sent - windows_before, core_cycle - cycles_before, stall_cycles);
    if (core_cycle - cycles_before > 8 * 400)
      fail("unicast windows slower than one every 8 cycles");
    wait_drained();
    timeline = 1'b0;
    $display("window timeline in clk_core cycles from the edge that accepts beat 0 (best, worst):");
    report_step("last beat accepted", t_last);
    report_step("record taken by the lookup side", t_record);
    report_step("lookup request register", t_request);
    report_step("result taken by the core side", t_result);
    report_step("tunnel entry register", t_tunnel);
    report_step("first copy beat on tx", t_copy_first);
    report_step("last copy beat on tx", t_copy_last);

    // Flood windows with 10-beat tunnel copies, the source in the list of
    // every other window.
    deep_tunnels = 1'b1;
    flood_run("tunnel members", 16, 31);
    if (HELD_WINDOWS > 1 && idle != 0)
      fail("flood copies not back to back");

    // Lists that end in a VM port, as in the split-horizon review case.
    flood_run("tunnel and VM members", 32, 47);

    // Each reset alone in mid-traffic. Copies are not checked until the
    // lane has drained, then a unicast window must come out whole.
    deep_tunnels = 1'b0;
    for (int r = 0; r < 2; r++) begin
      checking = 1'b0;
      for (int n = 0; n < 40; n++) begin
        int k;
        k = $urandom_range(47, 0);
        queue_window(vxlan_window(k, n), 16'h0042);
      end
      repeat (150) @(posedge clk_core);
      if (r == 0) begin
        rst_tbl_n <= 1'b0;
        repeat (20) @(posedge clk_tbl);
        rst_tbl_n <= 1'b1;
      end else begin
        rst_core_n <= 1'b0;
        repeat (34) @(posedge clk_core);
        rst_core_n <= 1'b1;
        pending.delete();
        pending_user.delete();
        beat = 0;
      end
      while (pending.size() > 0)
        @(posedge clk_core);
      repeat (2000) @(posedge clk_core);
      expected.delete();
      copy_beat = 0;
      checking = 1'b1;
      expect_window(5, handle_next, 16'h0042);
      queue_window(vxlan_window(5, 0), 16'h0042);
      wait_drained();
    end
    windows_sent = int'(dut.u_config.counter[3]);

    // A lane counter read answered by the lane.
    begin
      copy_t c;
      int windows_so_far;
      windows_so_far = windows_sent;
      c.kind = COPY_REPLY;
      c.dest = 12'd0;
      c.last = 1'b1;
      c.release_beat = 1'b0;
      c.handle = 16'(handle_next);
      c.beats = 4;
      c.key = 0;
      expected.push_back(c);
      queue_window(counter_read_window(REG_WINDOWS), 16'h0042);
      wait_drained();
      if (reply_beat[0][127:112] != 16'h5a81 || reply_beat[1][7:0] != ST_OK
          || {reply_beat[3][39:32], reply_beat[3][47:40], reply_beat[3][55:48], reply_beat[3][63:56]} != 32'(windows_so_far + 1))
        fail($sformatf("counter reply %h %h", reply_beat[1], reply_beat[3]));
    end

    $display("checked %0d copies of %0d windows", copies_seen, windows_sent);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0)
      $error("hpe_lane_tb: %0d errors", errors);
    $finish;
  end

endmodule
