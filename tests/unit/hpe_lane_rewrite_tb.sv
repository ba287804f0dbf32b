// Unit testbench of the lane rewrite and egress against a byte-level copy model.
module hpe_lane_rewrite_tb;
  import hpe_pkg::*;

  // CLOCK AND RESET
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  longint cycle = 0;

  always #1 clk = ~clk;

  always @(posedge clk)
    cycle <= cycle + 1;

  // DEVICE UNDER TEST
  logic         cd_valid = 1'b0;
  logic         cd_ready;
  logic [3:0]   cd_slot;
  logic [2:0]   cd_kind;
  logic [11:0]  cd_dest;
  logic         cd_last;
  logic [15:0]  cd_handle;
  logic [6:0]   cd_offset;
  logic [7:0]   cd_length;
  logic [15:0]  cd_sport;
  logic [23:0]  cd_vni;
  logic [255:0] cd_entry;
  logic [23:0]  cd_reply;
  logic [47:0]  src_mac;
  logic [31:0]  src_ipv4;
  logic [127:0] src_ipv6;
  logic [3:0]   rd_a_slot;
  logic [2:0]   rd_a_beat;
  logic [127:0] rd_a_data;
  logic [15:0]  rd_a_keep;
  logic         ob_valid;
  logic         ob_ready;
  logic [127:0] ob_data;
  logic [15:0]  ob_keep;
  logic [31:0]  ob_user;
  logic         ob_last;
  logic         free_valid;
  logic [3:0]   free_slot;
  logic         tx_tvalid;
  logic         tx_tready = 1'b0;
  logic [127:0] tx_tdata;
  logic [15:0]  tx_tkeep;
  logic [31:0]  tx_tuser;
  logic         tx_tlast;
  logic         count_copy;

  hpe_lane_rewrite u_rewrite (.*);
  hpe_lane_egress  u_egress (.*);

  // WINDOW STORE MODEL
  logic [7:0] window_byte [16][128];
  logic       window_keep [16][128];
  logic       slot_busy   [16];

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      rd_a_data[8*i +: 8] = window_byte[rd_a_slot][16*int'(rd_a_beat) + i];
      rd_a_keep[i]        = window_keep[rd_a_slot][16*int'(rd_a_beat) + i];
    end
  end

  // DESCRIPTORS AND EXPECTED BEATS
  typedef struct {
    logic [3:0]   slot;
    logic [2:0]   kind;
    logic [11:0]  dest;
    logic         last;
    logic [15:0]  handle;
    logic [6:0]   offset;
    logic [7:0]   length;
    logic [15:0]  sport;
    logic [23:0]  vni;
    logic [255:0] entry;
    logic [23:0]  reply;
  } descriptor_t;

  typedef struct {
    logic [127:0] data;
    logic [15:0]  keep;
    logic [31:0]  user;
    logic         last;
    int           first;    // first beat of its copy
    int           reads;    // store beats the copy needs
    int           beats;
  } beat_t;

  bit          verbose = 1'b0;
  descriptor_t pending[$];
  beat_t       expected[$];
  int          expected_free[$];
  int          errors = 0;
  int          copies_built = 0;
  int          beats_checked = 0;
  int          cd_gap_percent = 0;
  int          ready_percent = 100;

  function automatic logic [7:0] field_byte(input logic [255:0] value, input int msb);
    return value[msb -: 8];
  endfunction

  // Golden copy following the Copies section of the interface note.
  function automatic void build_copy(input descriptor_t d);
    logic [7:0] bytes[$];
    int         inner;
    int         ip_start;
    int         beats;
    logic [31:0] sum;
    logic [31:0] user;
    beat_t      beat;

    inner = int'(d.length) - int'(d.offset);
    user = {d.kind == 3'd4, d.last, (d.kind == 3'd4) ? 2'd0 : d.kind[1:0],
            (d.kind >= 3'd3) ? 12'h000 : d.dest, d.handle};

    if (d.kind == 3'd2) begin
      for (int b = 0; b < 8; b++) begin
        for (int i = 0; i < 16; i++) begin
          beat.data[8*i +: 8] = window_byte[d.slot][16*b + i];
          beat.keep[i]        = window_keep[d.slot][16*b + i];
        end
        beat.user  = user;
        beat.last  = b == 7;
        beat.first = int'(b == 0);
        beat.reads = 8;
        beat.beats = 8;
        expected.push_back(beat);
      end
      copies_built++;
      return;
    end

    if (d.kind == 3'd4) begin
      beat.data = '0;
      beat.keep = '0;
      beat.user  = user;
      beat.last  = 1'b1;
      beat.first = 1;
      beat.reads = 0;
      beat.beats = 1;
      expected.push_back(beat);
      copies_built++;
      return;
    end

    if (d.kind == 3'd3) begin
      for (int i = 0; i < 6; i++)
        bytes.push_back(window_byte[d.slot][6 + i]);
      for (int i = 0; i < 6; i++)
        bytes.push_back(window_byte[d.slot][i]);
      bytes.push_back(8'h88);
      bytes.push_back(8'hb5);
      bytes.push_back(d.reply[23:16]);
      bytes.push_back(d.reply[15:8]);
      bytes.push_back(d.reply[7:0]);
      repeat (7) bytes.push_back(8'h00);
      for (int i = 0; i < 32; i++)
        bytes.push_back(field_byte(d.entry, 255 - 8*i));
      repeat (8) bytes.push_back(8'h00);
    end else begin
      if (d.kind == 3'd0) begin
        for (int i = 0; i < 6; i++)
          bytes.push_back(field_byte(d.entry, 47 - 8*i));
        for (int i = 0; i < 6; i++)
          bytes.push_back(src_mac[47 - 8*i -: 8]);
        if (d.entry[64]) begin
          bytes.push_back(8'h81);
          bytes.push_back(8'h00);
          bytes.push_back(d.entry[63:56]);
          bytes.push_back(d.entry[55:48]);
        end
        if (d.entry[65]) begin
          bytes.push_back(8'h86);
          bytes.push_back(8'hdd);
          bytes.push_back(8'h60);
          bytes.push_back(8'h00);
          bytes.push_back(d.sport[15:8]);
          bytes.push_back(d.sport[7:0]);
          bytes.push_back(8'((16 + inner) >> 8));
          bytes.push_back(8'(16 + inner));
          bytes.push_back(8'd17);
          bytes.push_back(d.entry[79:72]);
          for (int i = 0; i < 16; i++)
            bytes.push_back(src_ipv6[127 - 8*i -: 8]);
          for (int i = 0; i < 16; i++)
            bytes.push_back(field_byte(d.entry, 255 - 8*i));
        end else begin
          bytes.push_back(8'h08);
          bytes.push_back(8'h00);
          ip_start = bytes.size();
          bytes.push_back(8'h45);
          bytes.push_back(8'h00);
          bytes.push_back(8'((36 + inner) >> 8));
          bytes.push_back(8'(36 + inner));
          bytes.push_back(8'h00);
          bytes.push_back(8'h00);
          bytes.push_back(8'h40);
          bytes.push_back(8'h00);
          bytes.push_back(d.entry[79:72]);
          bytes.push_back(8'd17);
          bytes.push_back(8'h00);
          bytes.push_back(8'h00);
          for (int i = 0; i < 4; i++)
            bytes.push_back(src_ipv4[31 - 8*i -: 8]);
          for (int i = 0; i < 4; i++)
            bytes.push_back(field_byte(d.entry, 159 - 8*i));
          sum = 0;
          for (int i = 0; i < 20; i += 2)
            sum += {16'h0000, bytes[ip_start + i], bytes[ip_start + i + 1]};
          while (sum[31:16] != 0)
            sum = {16'h0000, sum[15:0]} + {16'h0000, sum[31:16]};
          bytes[ip_start + 10] = ~sum[15:8];
          bytes[ip_start + 11] = ~sum[7:0];
        end
        bytes.push_back(d.sport[15:8]);
        bytes.push_back(d.sport[7:0]);
        bytes.push_back(8'h12);
        bytes.push_back(8'hb5);
        bytes.push_back(8'((16 + inner) >> 8));
        bytes.push_back(8'(16 + inner));
        bytes.push_back(8'h00);
        bytes.push_back(8'h00);
        bytes.push_back(8'h08);
        bytes.push_back(8'h00);
        bytes.push_back(8'h00);
        bytes.push_back(8'h00);
        bytes.push_back(d.vni[23:16]);
        bytes.push_back(d.vni[15:8]);
        bytes.push_back(d.vni[7:0]);
        bytes.push_back(8'h00);
      end
      for (int i = int'(d.offset); i < int'(d.length); i++)
        bytes.push_back(window_byte[d.slot][i]);
    end

    beats = (bytes.size() + 15) / 16;
    for (int b = 0; b < beats; b++) begin
      for (int i = 0; i < 16; i++) begin
        if (16*b + i < bytes.size()) begin
          beat.data[8*i +: 8] = bytes[16*b + i];
          beat.keep[i]        = 1'b1;
        end else begin
          beat.data[8*i +: 8] = 8'h00;
          beat.keep[i]        = 1'b0;
        end
      end
      beat.user  = user;
      beat.last  = b == beats - 1;
      beat.first = int'(b == 0);
      beat.reads = (d.kind == 3'd3) ? 1 : (int'(d.length) - 1) / 16 - int'(d.offset) / 16 + 1;
      beat.beats = beats;
      expected.push_back(beat);
    end
    copies_built++;
  endfunction

  // WINDOW GENERATION
  int next_handle = 0;

  task automatic take_slot(output int slot);
    slot = -1;
    while (slot < 0) begin
      for (int s = 0; s < 16; s++)
        if (!slot_busy[s] && slot < 0)
          slot = s;
      if (slot < 0)
        @(posedge clk);
    end
    slot_busy[slot] = 1'b1;
  endtask

  // Window bytes with valid length, then one clear keep bit and noise behind it.
  function automatic void fill_window(input int slot, input int valid_length);
    for (int i = 0; i < 128; i++) begin
      window_byte[slot][i] = 8'($urandom);
      if (i < valid_length)
        window_keep[slot][i] = 1'b1;
      else if (i == valid_length)
        window_keep[slot][i] = 1'b0;
      else
        window_keep[slot][i] = 1'($urandom);
    end
  endfunction

  function automatic logic [255:0] random_entry(input int header_length);
    logic [255:0] entry;
    for (int i = 0; i < 8; i++)
      entry[32*i +: 32] = $urandom;
    entry[64] = header_length == 54 || header_length == 74;
    entry[65] = header_length >= 70;
    return entry;
  endfunction

  function automatic int random_header();
    case ($urandom_range(3))
      0:       return 50;
      1:       return 54;
      2:       return 70;
      default: return 74;
    endcase
  endfunction

  function automatic descriptor_t new_descriptor(input int slot, input int kind, input int offset, input int length);
    descriptor_t d;
    d.slot   = 4'(slot);
    d.kind   = 3'(kind);
    d.dest   = 12'($urandom);
    d.last   = 1'b0;
    d.handle = 16'(next_handle);
    d.offset = 7'(offset);
    d.length = 8'(length);
    d.sport  = 16'($urandom) | 16'hc000;
    d.vni    = 24'($urandom);
    d.entry  = random_entry(random_header());
    d.reply  = {8'h80 | 8'($urandom_range(4)), 8'($urandom), 8'($urandom_range(3))};
    return d;
  endfunction

  task automatic push_window(ref descriptor_t copies[$]);
    copies[copies.size() - 1].last = 1'b1;
    expected_free.push_back(int'(copies[0].slot));
    foreach (copies[i]) begin
      build_copy(copies[i]);
      pending.push_back(copies[i]);
    end
    next_handle++;
  endtask

  // One random window: flood, unicast, exception, reply or release.
  task automatic random_window();
    descriptor_t copies[$];
    int slot;
    int offset;
    int length;
    int choice;
    int count;

    take_slot(slot);
    offset = $urandom_range(94, 50);
    length = $urandom_range(128, offset + 14);
    fill_window(slot, length);
    choice = $urandom_range(99);
    if (choice < 30) begin
      count = $urandom_range(6, 1);
      for (int i = 0; i < count; i++)
        copies.push_back(new_descriptor(slot, ($urandom_range(3) == 0) ? 1 : 0, offset, length));
    end else if (choice < 50) begin
      copies.push_back(new_descriptor(slot, 0, offset, length));
    end else if (choice < 62) begin
      copies.push_back(new_descriptor(slot, 1, offset, length));
    end else if (choice < 77) begin
      copies.push_back(new_descriptor(slot, 2, $urandom_range(127), $urandom_range(255)));
    end else if (choice < 87) begin
      copies.push_back(new_descriptor(slot, 3, $urandom_range(127), $urandom_range(255)));
    end else begin
      copies.push_back(new_descriptor(slot, 4, $urandom_range(127), $urandom_range(255)));
    end
    push_window(copies);
  endtask

  // A flood window whose tunnel copies all have the given beat count.
  task automatic sized_window(input int beats, input int count);
    descriptor_t copies[$];
    int slot;
    int inner;
    int offset;
    int headers[$];
    descriptor_t d;

    do begin
      inner = $urandom_range(78, 14);
      headers = {};
      for (int h = 0; h < 4; h++) begin
        int header_length;
        header_length = (h == 0) ? 50 : (h == 1) ? 54 : (h == 2) ? 70 : 74;
        if ((header_length + inner + 15) / 16 == beats)
          headers.push_back(header_length);
      end
    end while (headers.size() == 0);
    take_slot(slot);
    offset = $urandom_range(128 - inner, 50);
    if (offset > 94)
      offset = 94;
    fill_window(slot, offset + inner);
    for (int i = 0; i < count; i++) begin
      d = new_descriptor(slot, 0, offset, offset + inner);
      d.entry = random_entry(headers[$urandom_range(headers.size() - 1)]);
      copies.push_back(d);
    end
    push_window(copies);
  endtask

  task automatic local_window(input int offset, input int length, input int count);
    descriptor_t copies[$];
    int slot;
    take_slot(slot);
    fill_window(slot, length);
    for (int i = 0; i < count; i++)
      copies.push_back(new_descriptor(slot, 1, offset, length));
    push_window(copies);
  endtask

  task automatic exception_window();
    descriptor_t copies[$];
    int slot;
    take_slot(slot);
    fill_window(slot, $urandom_range(128, 64));
    copies.push_back(new_descriptor(slot, 2, 0, 0));
    push_window(copies);
  endtask

  // DESCRIPTOR DRIVER
  always @(posedge clk) begin
    if (cd_valid && cd_ready && rst_n)
      void'(pending.pop_front());
    if (rst_n && pending.size() != 0 && $urandom_range(99) >= cd_gap_percent) begin
      cd_valid  <= 1'b1;
      cd_slot   <= pending[0].slot;
      cd_kind   <= pending[0].kind;
      cd_dest   <= pending[0].dest;
      cd_last   <= pending[0].last;
      cd_handle <= pending[0].handle;
      cd_offset <= pending[0].offset;
      cd_length <= pending[0].length;
      cd_sport  <= pending[0].sport;
      cd_vni    <= pending[0].vni;
      cd_entry  <= pending[0].entry;
      cd_reply  <= pending[0].reply;
    end else begin
      cd_valid <= 1'b0;
    end
    tx_tready <= $urandom_range(99) < ready_percent;
  end

  // EGRESS MONITOR
  logic         held_valid = 1'b0;
  logic [176:0] held_beat;
  logic         count_expected = 1'b0;
  longint       first_beat_cycle = -1;
  longint       last_beat_cycle = -1;
  int           window_beats = 0;
  int           idle_run = 0;
  int           idle_read_limited = 0;
  int           idle_other = 0;
  int           idle_starved = 0;
  int           longest_idle = 0;
  longint       pending_empty_cycle = -100;

  always @(posedge clk) begin
    beat_t want;
    if (!rst_n) begin
      held_valid = 1'b0;
      count_expected = 1'b0;
    end else begin
      if (held_valid && !(tx_tvalid && {tx_tdata, tx_tkeep, tx_tuser, tx_tlast} == held_beat)) begin
        $display("ERROR cycle %0d: egress changed while stalled", cycle);
        errors++;
      end
      if (count_copy != count_expected) begin
        $display("ERROR cycle %0d: count_copy %0b, expected %0b", cycle, count_copy, count_expected);
        errors++;
      end
      count_expected = tx_tvalid && tx_tready && tx_tlast && !tx_tuser[31];
      held_valid = tx_tvalid && !tx_tready;
      held_beat = {tx_tdata, tx_tkeep, tx_tuser, tx_tlast};
      if (tx_tvalid && tx_tready) begin
        if (expected.size() == 0) begin
          $display("ERROR cycle %0d: unexpected beat", cycle);
          errors++;
        end else begin
          want = expected.pop_front();
          if (tx_tdata !== want.data || tx_tkeep !== want.keep || tx_tuser !== want.user || tx_tlast !== want.last) begin
            if (errors < 10) begin
              $display("ERROR cycle %0d: beat mismatch", cycle);
              $display("  got  data %h keep %h user %h last %b", tx_tdata, tx_tkeep, tx_tuser, tx_tlast);
              $display("  want data %h keep %h user %h last %b", want.data, want.keep, want.user, want.last);
            end
            errors++;
          end
        end
        beats_checked++;
        // idle cycles are expected only ahead of a copy that reads more store beats than it sends
        if (first_beat_cycle >= 0 && idle_run != 0) begin
          if (cycle - pending_empty_cycle < 12) begin
            idle_starved += idle_run;
          end else if (want.first != 0 && want.reads > want.beats) begin
            idle_read_limited += idle_run;
          end else begin
            idle_other += idle_run;
            if (verbose)
              $display("note cycle %0d: %0d idle before beat of kind %0d first %0d reads %0d beats %0d pending %0d", cycle, idle_run, want.user[29:28], want.first, want.reads, want.beats, pending.size());
          end
        end
        if (cycle - pending_empty_cycle >= 12 && idle_run > longest_idle)
          longest_idle = idle_run;
        idle_run = 0;
        if (first_beat_cycle < 0)
          first_beat_cycle = cycle;
        last_beat_cycle = cycle;
        window_beats++;
      end
      if (tx_tready && !tx_tvalid && first_beat_cycle >= 0)
        idle_run++;
      if (pending.size() == 0)
        pending_empty_cycle = cycle;
      if (free_valid) begin
        if (expected_free.size() == 0 || expected_free[0] != int'(free_slot)) begin
          $display("ERROR cycle %0d: slot %0d freed out of order", cycle, free_slot);
          errors++;
        end else begin
          void'(expected_free.pop_front());
        end
        slot_busy[free_slot] = 1'b0;
      end
    end
  end

  // PHASES
  task automatic drain();
    int idle;
    idle = 0;
    while ((pending.size() != 0 || expected.size() != 0 || expected_free.size() != 0) && idle < 5000) begin
      @(posedge clk);
      idle++;
    end
    if (idle >= 5000) begin
      $display("ERROR: no progress, %0d descriptors, %0d beats and %0d slots left",
               pending.size(), expected.size(), expected_free.size());
      errors++;
    end
    repeat (4) @(posedge clk);
  endtask

  task automatic new_registers();
    src_mac  = {16'($urandom), $urandom};
    src_ipv4 = $urandom;
    src_ipv6 = {$urandom, $urandom, $urandom, $urandom};
  endtask

  task automatic start_measure();
    first_beat_cycle = -1;
    last_beat_cycle = -1;
    window_beats = 0;
    idle_run = 0;
    idle_read_limited = 0;
    idle_other = 0;
    idle_starved = 0;
    longest_idle = 0;
  endtask

  // Idle cycles between the first and the last beat of a phase.
  function automatic int measured_gaps();
    return int'(last_beat_cycle - first_beat_cycle + 1) - window_beats;
  endfunction

  // Local copies whose inner frame spans no more store beats than copy beats.
  // The store reader looks one descriptor ahead, so a copy that needs two
  // store beats for its first beat may wait one cycle behind short copies.
  task automatic local_phase();
    int gaps;
    int offset;
    int length;
    int copies;
    drain();
    start_measure();
    copies = copies_built;
    for (int w = 0; w < 40; w++) begin
      do begin
        offset = $urandom_range(94, 50);
        length = $urandom_range(128, offset + 14);
      end while ((length - 1) / 16 - offset / 16 + 1 > (length - offset + 15) / 16);
      local_window(offset, length, $urandom_range(4, 1));
    end
    copies = copies_built - copies;
    drain();
    gaps = measured_gaps();
    $display("local copies: %0d copies, %0d beats in %0d cycles, %0d idle, longest idle run %0d", copies,
             window_beats, last_beat_cycle - first_beat_cycle + 1, gaps, longest_idle);
    if (longest_idle > 1) begin
      $display("ERROR: local copies waited more than one cycle");
      errors++;
    end
  endtask

  // Cycles from the descriptor handshake to the first beat, on an idle unit.
  task automatic latency_probe(input int kind);
    descriptor_t copies[$];
    int slot;
    longint accepted;
    drain();
    take_slot(slot);
    fill_window(slot, 100);
    copies.push_back(new_descriptor(slot, kind, 62, 100));
    push_window(copies);
    while (!(cd_valid && cd_ready))
      @(posedge clk);
    accepted = cycle;
    while (!ob_valid)
      @(posedge clk);
    $display("kind %0d: first beat on ob_valid %0d cycles after the descriptor handshake", kind, cycle - accepted);
  endtask

  // Core reset in the middle of traffic: nothing held may come out afterwards.
  task automatic reset_phase();
    for (int w = 0; w < 12; w++)
      random_window();
    repeat ($urandom_range(60, 5)) @(posedge clk);
    rst_n <= 1'b0;
    repeat (2) @(posedge clk);
    pending.delete();
    expected.delete();
    expected_free.delete();
    for (int i = 0; i < 16; i++)
      slot_busy[i] = 1'b0;
    repeat (3) @(posedge clk);
    rst_n <= 1'b1;
    for (int w = 0; w < 40; w++)
      random_window();
    drain();
  endtask

  task automatic gap_free_phase(input string name, input int beats, input int windows, input int count);
    int gaps;
    drain();
    start_measure();
    for (int w = 0; w < windows; w++) begin
      if (beats == 8 && w % 2 == 1)
        exception_window();
      else
        sized_window(beats, count);
    end
    drain();
    gaps = measured_gaps();
    $display("%s: %0d beats in %0d cycles, %0d idle", name, window_beats,
             last_beat_cycle - first_beat_cycle + 1, gaps);
    if (gaps != 0) begin
      $display("ERROR: %s copies were not back to back", name);
      errors++;
    end
  endtask

  initial begin
    int seed;
    int gaps;
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    verbose = $test$plusargs("verbose");
    for (int s = 0; s < 16; s++)
      slot_busy[s] = 1'b0;
    new_registers();
    repeat (5) @(posedge clk);
    rst_n <= 1'b1;

    // random traffic under backpressure
    cd_gap_percent = 20;
    ready_percent = 60;
    for (int w = 0; w < 400; w++)
      random_window();
    drain();

    new_registers();
    cd_gap_percent = 0;
    ready_percent = 90;
    for (int w = 0; w < 400; w++)
      random_window();
    drain();

    // back to back at full rate
    new_registers();
    ready_percent = 100;
    gap_free_phase("8-beat tunnel and exception copies", 8, 12, 10);
    gap_free_phase("9-beat tunnel copies", 9, 12, 10);
    gap_free_phase("10-beat tunnel copies", 10, 12, 10);
    gap_free_phase("8-beat unicast tunnel copies", 8, 60, 1);
    gap_free_phase("10-beat unicast tunnel copies", 10, 60, 1);
    local_phase();

    start_measure();
    for (int w = 0; w < 400; w++)
      random_window();
    drain();
    gaps = measured_gaps();
    $display("random mix at full rate: %0d beats in %0d cycles, %0d idle: %0d without descriptors, %0d ahead of read-limited copies, %0d other",
             window_beats, last_beat_cycle - first_beat_cycle + 1, gaps, idle_starved, idle_read_limited, idle_other);
    if (longest_idle > 1) begin
      $display("ERROR: a copy of the random mix waited %0d cycles", longest_idle);
      errors++;
    end

    for (int r = 0; r < 20; r++)
      reset_phase();

    cd_gap_percent = 0;
    ready_percent = 100;
    for (int kind = 0; kind < 5; kind++)
      latency_probe(kind);
    drain();

    $display("%0d copies, %0d beats checked", copies_built, beats_checked);
    if (errors == 0 && beats_checked > 0)
      $display("hpe_lane_rewrite_tb: 1 passed, 0 failed");
    else
      $error("hpe_lane_rewrite_tb: 0 passed, 1 failed (%0d errors)", errors);
    $finish;
  end

endmodule
