// Self-checking testbench of the lane front end against a byte-level reference parse.
module hpe_lane_front_tb;
  import hpe_pkg::*;

  parameter int SLOTS = 9;
  parameter int SEED = 1;
  parameter int WINDOWS = 3000;

  // DUT
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         accept_enable = 1'b1;
  logic         rx_tvalid = 1'b0;
  logic         rx_tready;
  logic [127:0] rx_tdata = '0;
  logic [15:0]  rx_tkeep = '0;
  logic [31:0]  rx_tuser = '0;
  logic         rx_tlast = 1'b0;
  logic         win_valid;
  logic         win_ready = 1'b0;
  logic [3:0]   win_slot;
  logic [1:0]   win_kind;
  logic [71:0]  win_key;
  logic [9:0]   win_hash_a;
  logic [9:0]   win_hash_b;
  logic [15:0]  win_sport;
  logic [6:0]   win_offset;
  logic [7:0]   win_length;
  logic [31:0]  win_tuser;
  logic [3:0]   rd_a_slot = '0;
  logic [2:0]   rd_a_beat = '0;
  logic [127:0] rd_a_data;
  logic [15:0]  rd_a_keep;
  logic [3:0]   rd_b_slot = '0;
  logic [2:0]   rd_b_beat = '0;
  logic [127:0] rd_b_data;
  logic [15:0]  rd_b_keep;
  logic         free_valid = 1'b0;
  logic [3:0]   free_slot = '0;
  logic         count_window;
  logic         count_malformed;

  hpe_lane_front #(.SLOTS(SLOTS)) dut (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .scan_mode       (1'b0),
    .accept_enable   (accept_enable),
    .rx_tvalid       (rx_tvalid),
    .rx_tready       (rx_tready),
    .rx_tdata        (rx_tdata),
    .rx_tkeep        (rx_tkeep),
    .rx_tuser        (rx_tuser),
    .rx_tlast        (rx_tlast),
    .win_valid       (win_valid),
    .win_ready       (win_ready),
    .win_slot        (win_slot),
    .win_kind        (win_kind),
    .win_key         (win_key),
    .win_hash_a      (win_hash_a),
    .win_hash_b      (win_hash_b),
    .win_sport       (win_sport),
    .win_offset      (win_offset),
    .win_length      (win_length),
    .win_tuser       (win_tuser),
    .rd_a_slot       (rd_a_slot),
    .rd_a_beat       (rd_a_beat),
    .rd_a_data       (rd_a_data),
    .rd_a_keep       (rd_a_keep),
    .rd_b_slot       (rd_b_slot),
    .rd_b_beat       (rd_b_beat),
    .rd_b_data       (rd_b_data),
    .rd_b_keep       (rd_b_keep),
    .free_valid      (free_valid),
    .free_slot       (free_slot),
    .count_window    (count_window),
    .count_malformed (count_malformed)
  );

  always #5 clk = ~clk;

  // REFERENCE PARSE
  typedef struct {
    logic [1:0]   kind;
    logic [71:0]  key;
    logic [47:0]  smac;
    logic [6:0]   offset;
    logic [7:0]   length;
    logic [31:0]  tuser;
    int           beats;
    logic [127:0] data [8];
    logic [15:0]  keep [8];
    longint       done_cycle;
  } record_t;

  function automatic record_t reference(input logic [127:0] data [$], input logic [15:0] keep [$], input logic [31:0] tuser);
    record_t r;
    logic [7:0] b [128];
    logic       k [128];
    int         length;
    int         l3;
    int         udp;
    int         inner;
    logic [15:0] ether;
    logic        good;

    r.beats = data.size();
    r.tuser = tuser;
    for (int i = 0; i < 128; i++) begin
      b[i] = 8'h00;
      k[i] = 1'b0;
    end
    for (int beat = 0; beat < 8 && beat < data.size(); beat++) begin
      r.data[beat] = data[beat];
      r.keep[beat] = keep[beat];
      for (int lane = 0; lane < 16; lane++) begin
        b[16*beat + lane] = data[beat][8*lane +: 8];
        k[16*beat + lane] = keep[beat][lane];
      end
    end

    length = 0;
    while (length < 128 && k[length])
      length++;
    r.length = 8'(length);
    r.key = '0;
    r.smac = '0;
    r.offset = '0;

    ether = {b[12], b[13]};
    l3 = 14;
    if (ether == 16'h8100) begin
      ether = {b[16], b[17]};
      l3 = 18;
    end
    good = 1'b0;
    udp = 0;
    if (ether == 16'h0800) begin
      good = (b[l3][7:4] == 4) && (b[l3][3:0] >= 5) && (b[l3 + 9] == 17)
             && ((b[l3 + 6] & 8'h3f) == 0) && (b[l3 + 7] == 0);
      udp = l3 + 4 * int'(b[l3][3:0]);
    end else if (ether == 16'h86dd) begin
      good = (b[l3][7:4] == 6) && (b[l3 + 6] == 17);
      udp = l3 + 40;
    end
    inner = udp + 16;
    if (good) begin
      good = ({b[udp + 2], b[udp + 3]} == 16'd4789) && b[udp + 8][3] && (length >= inner + 14);
      r.key = {b[udp + 12], b[udp + 13], b[udp + 14],
               b[inner], b[inner + 1], b[inner + 2], b[inner + 3], b[inner + 4], b[inner + 5]};
      r.smac = {b[inner + 6], b[inner + 7], b[inner + 8], b[inner + 9], b[inner + 10], b[inner + 11]};
      r.offset = 7'(inner);
    end

    if (data.size() != 8)
      r.kind = WIN_MALFORMED;
    else if ({b[12], b[13]} == 16'h88b5 && length >= 14)
      r.kind = WIN_CONFIG;
    else if (good)
      r.kind = WIN_VXLAN;
    else
      r.kind = WIN_EXCEPTION;
    return r;
  endfunction

  // WINDOW GENERATOR
  typedef struct {
    logic [127:0] data [$];
    logic [15:0]  keep [$];
    logic [31:0]  user [$];
  } window_t;

  int unsigned random_state = SEED;

  initial begin
    if ($value$plusargs("seed=%d", random_state))
      $display("seed %0d", random_state);
  end

  function automatic int unsigned pick(input int unsigned range);
    random_state = random_state * 1103515245 + 12345;
    return ((random_state >> 8) ^ (random_state << 7)) % range;
  endfunction

  function automatic logic [7:0] random_byte();
    return 8'(pick(256));
  endfunction

  int scenario_count [16];

  function automatic window_t make_window(input int scenario);
    window_t w;
    logic [7:0] b [192];
    logic       k [192];
    int l3;
    int udp;
    int inner;
    int ihl;
    int beats;
    int length;
    bit ipv6;
    bit vlan;

    for (int i = 0; i < 192; i++) begin
      b[i] = random_byte();
      k[i] = 1'b1;
    end
    vlan = (pick(3) == 0);
    ipv6 = (pick(3) == 0);
    ihl = 5 + pick(11);
    l3 = 14;
    if (vlan) begin
      b[12] = 8'h81;
      b[13] = 8'h00;
      l3 = 18;
    end
    b[l3 - 2] = ipv6 ? 8'h86 : 8'h08;
    b[l3 - 1] = ipv6 ? 8'hdd : 8'h00;
    if (ipv6) begin
      b[l3] = {4'd6, b[l3][3:0]};
      b[l3 + 6] = 8'd17;
      udp = l3 + 40;
    end else begin
      b[l3] = {4'd4, 4'(ihl)};
      b[l3 + 6] = (pick(2) == 0) ? 8'h40 : 8'h00;
      b[l3 + 6][7] = 1'(pick(2));
      b[l3 + 7] = 8'h00;
      b[l3 + 9] = 8'd17;
      udp = l3 + 4 * ihl;
    end
    b[udp + 2] = 8'h12;
    b[udp + 3] = 8'hb5;
    b[udp + 8][3] = 1'b1;
    inner = udp + 16;
    beats = 8;

    case (scenario)
      1: begin
        // wrong UDP port
        if (pick(2) == 0)
          b[udp + 2] = b[udp + 2] ^ (8'd1 << pick(8));
        else
          b[udp + 3] = b[udp + 3] ^ (8'd1 << pick(8));
      end
      2: b[udp + 8][3] = 1'b0;
      3: begin
        // valid length near the end of the inner header, with keep noise behind the first gap
        length = inner + 14 - 3 + pick(6);
        k[length] = 1'b0;
        for (int i = length + 1; i < 128; i++)
          k[i] = 1'(pick(2));
      end
      4: begin
        // configuration window, sometimes behind a tag or short
        b[12] = 8'h88;
        b[13] = 8'hb5;
        if (pick(4) == 0) begin
          b[12] = 8'h81;
          b[13] = 8'h00;
          b[16] = 8'h88;
          b[17] = 8'hb5;
        end
        if (pick(4) == 0) begin
          length = pick(20);
          k[length] = 1'b0;
        end
      end
      5: beats = (pick(8) == 0) ? 13 + pick(8) : 1 + pick(12);
      6: begin
        // broken network layer
        case (pick(7))
          0: b[l3] = {4'(pick(16)), b[l3][3:0]};
          1: if (!ipv6) b[l3] = {4'd4, 4'(pick(5))};
          2: b[ipv6 ? l3 + 6 : l3 + 9] = 8'd6;
          3: if (!ipv6) b[l3 + 6][5] = 1'b1;
          4: if (!ipv6) b[l3 + 6 + pick(2)] = b[l3 + 6] | 8'(1 << pick(5));
          5: begin
            b[l3 - 2] = random_byte();
            b[l3 - 1] = random_byte();
          end
          default: begin
            // second tag
            b[12] = 8'h81;
            b[13] = 8'h00;
            b[16] = (pick(2) == 0) ? 8'h81 : 8'h88;
            b[17] = (b[16] == 8'h81) ? 8'h00 : 8'ha8;
          end
        endcase
      end
      7: begin
        length = pick(129);
        if (length < 128)
          k[length] = 1'b0;
      end
      default: ;
    endcase

    for (int beat = 0; beat < beats; beat++) begin
      logic [127:0] d;
      logic [15:0]  m;
      for (int lane = 0; lane < 16; lane++) begin
        d[8*lane +: 8] = (beat < 12) ? b[(16*beat + lane) % 192] : random_byte();
        m[lane] = k[(16*beat + lane) % 192];
      end
      w.data.push_back(d);
      w.keep.push_back(m);
      w.user.push_back({random_byte(), random_byte(), random_byte(), random_byte()});
    end
    return w;
  endfunction

  // TEST PHASES
  // 0: line rate without gaps, records and slots taken at once
  // 1: random gaps, record backpressure, slow release, accept_enable toggles
  // 2: as 1 with core resets in mid-window
  int     phase = 0;
  longint cycle = 0;
  int     errors = 0;
  int     windows_sent = 0;
  int     records_checked = 0;
  int     resets_done = 0;
  int     kinds_seen [4];
  int     offsets_seen [128];

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("ERROR cycle %0d: %s", cycle, text);
  endtask

  // DRIVER AND MODEL STATE
  window_t      current;
  int           beat_pointer = 0;
  bit           have_window = 1'b0;
  logic [127:0] taken_data [$];
  logic [15:0]  taken_keep [$];
  logic [31:0]  taken_user;
  record_t      expected [$];
  bit           accept_enable_before = 1'b1;
  bit           rst_before = 1'b0;
  bit           window_end_before = 1'b0;
  bit           malformed_before = 1'b0;
  int           since_reset = 0;
  int           reset_left = 32;
  int           enable_low_left = 0;
  int           stall_cycles = 0;
  int           line_cycles = 0;
  int           line_windows = 0;
  int           min_latency = 1000;
  int           max_latency = 0;

  // BACK END STATE
  typedef struct {
    logic [3:0] slot;
    record_t    r;
    int         delay;
  } held_t;

  held_t held [$];
  bit    slot_busy [16];
  int    read_beat = -1;
  bit    waiting = 1'b0;
  int    release_wait = 0;

  function automatic int random_scenario();
    int s;
    s = pick(12);
    if (phase == 0 && s == 5)
      s = 0;
    return (s > 7) ? 0 : s;
  endfunction

  always @(posedge clk) begin
    bit handshake;
    handshake = rx_tvalid && rx_tready;
    cycle <= cycle + 1;

    // READY AND COUNTER RULES
    if (!rst_before && rx_tready)
      fail("rx_tready high in the cycle after reset");
    if (!accept_enable_before && rx_tready)
      fail("rx_tready high after accept_enable was low");
    if (rst_n && since_reset == 2 && accept_enable && accept_enable_before && !rx_tready)
      fail("rx_tready not high two cycles after reset");
    if (rst_before && (count_window != window_end_before || count_malformed != malformed_before))
      fail("count pulse mismatch");
    if (rst_before && $isunknown({rx_tready, win_valid, count_window, count_malformed}))
      fail("unknown control output");
    if (rst_before && win_valid && $isunknown({win_slot, win_kind, win_tuser}))
      fail("unknown record control field");
    window_end_before <= 1'b0;
    malformed_before <= 1'b0;

    if (!rst_n) begin
      expected.delete();
      held.delete();
      foreach (slot_busy[i])
        slot_busy[i] = 1'b0;
      taken_data.delete();
      taken_keep.delete();
      read_beat = -1;
      waiting = 1'b0;
      free_valid <= 1'b0;
      since_reset <= 0;
    end else begin
      since_reset <= since_reset + 1;

      // ACCEPTED BEAT
      if (handshake) begin
        if (taken_data.size() == 0)
          taken_user = rx_tuser;
        taken_data.push_back(rx_tdata);
        taken_keep.push_back(rx_tkeep);
        if (rx_tlast) begin
          record_t r;
          r = reference(taken_data, taken_keep, taken_user);
          r.done_cycle = cycle;
          expected.push_back(r);
          window_end_before <= 1'b1;
          malformed_before <= (r.kind == WIN_MALFORMED);
          taken_data.delete();
          taken_keep.delete();
          if (phase == 0 && since_reset > 100)
            line_windows++;
        end
      end
      if (phase == 0 && since_reset > 100) begin
        line_cycles++;
        if (rx_tvalid && !rx_tready)
          stall_cycles++;
      end

      // RECORD
      if (win_valid && win_ready) begin
        if (expected.size() == 0) begin
          fail("record without a window");
        end else begin
          record_t r;
          held_t   h;
          int      latency;
          r = expected.pop_front();
          latency = int'(cycle - r.done_cycle);
          if (phase == 0 && since_reset > 100) begin
            if (latency < min_latency)
              min_latency = latency;
            if (latency > max_latency)
              max_latency = latency;
          end
          kinds_seen[r.kind]++;
          if (win_kind != r.kind)
            fail($sformatf("kind %0d, expected %0d (%0d beats)", win_kind, r.kind, r.beats));
          if (win_tuser != r.tuser)
            fail("tuser");
          if (r.kind != WIN_MALFORMED && win_length != r.length)
            fail($sformatf("length %0d, expected %0d", win_length, r.length));
          if (r.kind == WIN_VXLAN) begin
            offsets_seen[r.offset]++;
            if (win_key != r.key)
              fail($sformatf("key %h, expected %h", win_key, r.key));
            if (win_offset != r.offset)
              fail($sformatf("offset %0d, expected %0d", win_offset, r.offset));
            if (win_hash_a != hash_a(r.key) || win_hash_b != hash_b(r.key))
              fail("hash");
            if (win_sport != entropy_port(r.key[47:0], r.smac, r.key[71:48]))
              fail("source port");
          end
          if (win_slot >= 4'(SLOTS) || slot_busy[win_slot])
            fail($sformatf("slot %0d already held", win_slot));
          slot_busy[win_slot] = 1'b1;
          h.slot = win_slot;
          h.r = r;
          h.delay = (phase == 0) ? 0 : pick(40);
          held.push_back(h);
          records_checked++;
        end
      end

      // STORE CHECK AND RELEASE
      // Port A reads the even beats and port B the odd ones.
      free_valid <= 1'b0;
      if (read_beat >= 0) begin
        if (read_beat < held[0].r.beats
            && (rd_a_data != held[0].r.data[read_beat] || rd_a_keep != held[0].r.keep[read_beat]))
          fail($sformatf("store port A slot %0d beat %0d", held[0].slot, read_beat));
        if (read_beat + 1 < held[0].r.beats
            && (rd_b_data != held[0].r.data[read_beat + 1] || rd_b_keep != held[0].r.keep[read_beat + 1]))
          fail($sformatf("store port B slot %0d beat %0d", held[0].slot, read_beat + 1));
        read_beat += 2;
        if (read_beat == 8) begin
          read_beat = -1;
          waiting = 1'b1;
          release_wait = held[0].delay;
        end
      end else if (waiting) begin
        if (release_wait == 0) begin
          free_valid <= 1'b1;
          free_slot <= held[0].slot;
          slot_busy[held[0].slot] = 1'b0;
          void'(held.pop_front());
          waiting = 1'b0;
        end else begin
          release_wait--;
        end
      end else if (held.size() != 0) begin
        read_beat = 0;
      end
      if (read_beat >= 0) begin
        rd_a_slot <= held[0].slot;
        rd_a_beat <= 3'(read_beat);
        rd_b_slot <= held[0].slot;
        rd_b_beat <= 3'(read_beat + 1);
      end
    end

    // DRIVER
    if (handshake)
      beat_pointer++;
    if (have_window && beat_pointer == current.data.size())
      have_window = 1'b0;
    if (!have_window && windows_sent < WINDOWS) begin
      int scenario;
      scenario = random_scenario();
      scenario_count[scenario]++;
      current = make_window(scenario);
      beat_pointer = 0;
      have_window = 1'b1;
      windows_sent++;
      if (windows_sent == WINDOWS / 3)
        phase = 1;
      if (windows_sent == 2 * WINDOWS / 3)
        phase = 2;
    end
    if (rx_tvalid && !rx_tready) begin
      // hold the beat until it is taken
    end else if (have_window && (phase == 0 || pick(10) < 7)) begin
      rx_tvalid <= 1'b1;
      rx_tdata <= current.data[beat_pointer];
      rx_tkeep <= current.keep[beat_pointer];
      rx_tuser <= current.user[beat_pointer];
      rx_tlast <= (beat_pointer == current.data.size() - 1);
    end else begin
      rx_tvalid <= 1'b0;
    end

    // RESET, ENABLE AND BACKPRESSURE
    if (reset_left > 0) begin
      reset_left--;
      rst_n <= (reset_left == 0);
    end else if (phase == 2 && since_reset > 40 && pick(300) == 0) begin
      reset_left = 32;
      resets_done++;
      rst_n <= 1'b0;
    end
    if (enable_low_left > 0) begin
      enable_low_left--;
      accept_enable <= (enable_low_left == 0);
    end else if (phase != 0 && pick(200) == 0) begin
      enable_low_left = 1 + pick(20);
      accept_enable <= 1'b0;
    end
    win_ready <= (phase == 0) || (pick(10) < 6);

    accept_enable_before <= accept_enable;
    rst_before <= rst_n;
  end

  // END OF TEST
  initial begin
    wait (windows_sent == WINDOWS && !have_window && expected.size() == 0 && held.size() == 0 && rst_n);
    repeat (20) @(posedge clk);
    $display("windows %0d, records checked %0d, resets %0d", windows_sent, records_checked, resets_done);
    $display("kinds: vxlan %0d, configuration %0d, exception %0d, malformed %0d",
             kinds_seen[0], kinds_seen[1], kinds_seen[2], kinds_seen[3]);
    $display("line rate: %0d windows in %0d cycles, %0d stalled cycles, latency %0d to %0d cycles",
             line_windows, line_cycles, stall_cycles, min_latency, max_latency);
    if (stall_cycles != 0)
      fail("ingress stalled at line rate");
    if (line_windows * 8 < line_cycles - 16)
      fail("line rate below one window per 8 cycles");
    foreach (kinds_seen[i])
      if (kinds_seen[i] == 0)
        fail($sformatf("no record of kind %0d", i));
    for (int offset = 50; offset <= 94; offset += 4)
      if (offsets_seen[offset] == 0)
        fail($sformatf("no VXLAN record with inner offset %0d", offset));
    if (resets_done == 0)
      fail("no reset in mid-traffic");
    if (errors == 0) begin
      $display("1 passed, 0 failed");
      $finish;
    end else begin
      $display("0 passed, 1 failed");
      $fatal(1, "%0d errors", errors);
    end
  end

  initial begin
    #(10 * 400 * WINDOWS);
    $display("0 passed, 1 failed");
    $fatal(1, "timeout with %0d windows sent, %0d records checked", windows_sent, records_checked);
  end

endmodule
