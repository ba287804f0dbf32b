package hpe_bench_pkg;
  import hpe_model_pkg::*;
  import hpe_tb_pkg::*;

  // A reset reaches the lanes through two retiming registers and two pipeline registers in its own
  // domain, about ten clk_core cycles for the table reset. Checks of its effect start 12 cycles in.
  localparam int RESET_LATENCY = 12;
  localparam int RESET_CYCLES = 32;
  localparam int ERROR_LIMIT = 12;
  localparam int QUIET_LIMIT = 6000;

  class hpe_bench;
    virtual hpe_tb_if port;
    real period_ns;
    string test;
    int seed;
    hpe_scoreboard board;
    hpe_random random;
    hpe_random ready_random;
    longint cycle;
    longint cycle_limit;
    bit checking;
    bit scanning;
    int quiet_cycles;
    bit moved;

    // SOURCES AND SINKS
    beat_t drive[LANES][$];
    logic [12:0] next_handle[LANES];
    int ready_percent[LANES];
    int stall_per_mille[LANES];
    int stall_longest[LANES];
    int stall_left[LANES];

    // MONITORS
    int core_low;
    int table_low;
    int maintenance_low;
    hpe_window building[LANES];
    hpe_frame forming[LANES];
    bit tx_held[LANES];
    logic [176:0] tx_last_seen[LANES];
    int accepted_windows[LANES];
    int started_copies[LANES];

    // MEASUREMENT
    bit measuring;
    int skip_copies;
    int skip_windows;
    int phase_windows;           // counted windows of the first phase, per lane
    int copies_seen[LANES];
    int copies_counted[LANES];
    longint copy_first[LANES];
    longint copy_last[LANES];
    int windows_seen[LANES];
    int windows_counted[2][LANES];
    longint window_first[2][LANES];
    longint window_last[2][LANES];
    longint window_start[LANES];
    longint window_previous[LANES];  // last beat of the lane's last counted window, -1 before
    int window_gap[LANES];           // longest time between last beats of counted windows
    longint steady_start;
    longint steady_end;

    function new(virtual hpe_tb_if port, real period_ns, int seed, string test);
      this.port = port;
      this.period_ns = period_ns;
      this.test = test;
      this.seed = seed;
      board = new;
      random = new(seed);
      ready_random = new(seed + 1000);
      cycle = 0;
      cycle_limit = 400000;
      checking = 0;
      scanning = 0;
      quiet_cycles = 0;
      moved = 0;
      core_low = 0;
      table_low = 0;
      maintenance_low = 0;
      measuring = 0;
      skip_copies = 0;
      skip_windows = 0;
      phase_windows = 1 << 30;
      steady_start = -1;
      steady_end = -1;
      command_lane = 0;
      feeding = 0;
      sweeping = 0;
      foreach (place_taken[i])
        place_taken[i] = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        command_lanes.push_back(lane);
        next_handle[lane] = 0;
        ready_percent[lane] = 100;
        stall_per_mille[lane] = 0;
        stall_longest[lane] = 1;
        stall_left[lane] = 0;
        building[lane] = null;
        forming[lane] = null;
        tx_held[lane] = 0;
        tx_last_seen[lane] = 0;
        accepted_windows[lane] = 0;
        started_copies[lane] = 0;
        copies_seen[lane] = 0;
        copies_counted[lane] = 0;
        windows_seen[lane] = 0;
        window_previous[lane] = -1;
        window_gap[lane] = 0;
        for (int phase = 0; phase < 2; phase++)
          windows_counted[phase][lane] = 0;
      end
    endfunction

    // EGRESS READY
    function bit ready(int lane);
      if (stall_left[lane] > 0) begin
        stall_left[lane]--;
        return 0;
      end
      if (stall_per_mille[lane] > 0 && ready_random.below(1000) < stall_per_mille[lane]) begin
        stall_left[lane] = ready_random.range(1, stall_longest[lane]) - 1;
        return 0;
      end
      return ready_random.below(100) < ready_percent[lane];
    endfunction

    // CYCLE START, with the reset levels that the design samples at this edge
    function void begin_cycle(logic core_n, logic table_n, logic maintenance_n);
      bit core_began;
      bit core_ended;
      bit table_began;
      bit table_ended;
      bit maintenance_began;
      bit maintenance_ended;

      cycle++;
      board.now = cycle;
      moved = 0;

      // Shift mode clocks every register from scan_clk, so judging starts again after the full
      // reset that follows it.
      if (scanning) begin
        checking = 0;
        core_low = 0;
        table_low = 0;
        maintenance_low = 0;
        return;
      end

      core_began = !core_n && core_low == 0;
      core_ended = core_n && core_low != 0;
      table_began = !table_n && table_low == 0;
      table_ended = table_n && table_low != 0;
      maintenance_began = !maintenance_n && maintenance_low == 0;
      maintenance_ended = maintenance_n && maintenance_low != 0;
      core_low = core_n ? 0 : core_low + 1;
      table_low = table_n ? 0 : table_low + 1;
      maintenance_low = maintenance_n ? 0 : maintenance_low + 1;

      // Nothing is judged before every reset has acted.
      if (!checking && core_low > RESET_LATENCY && table_low > RESET_LATENCY && maintenance_low > RESET_LATENCY) begin
        checking = 1;
        for (int lane = 0; lane < LANES; lane++) begin
          forming[lane] = null;
          building[lane] = null;
        end
        core_began = 1;
        table_began = 1;
        maintenance_began = 1;
      end
      if (!checking)
        return;

      if (core_began)
        board.core_reset_begin();
      if (table_began)
        board.table_reset_begin();
      if (maintenance_began)
        board.maintenance_reset_begin();
      if (core_ended) begin
        for (int lane = 0; lane < LANES; lane++) begin
          if (forming[lane] != null)
            board.cut_copy(lane, forming[lane]);
          forming[lane] = null;
          building[lane] = null;
        end
        board.core_reset_end();
      end
      if (table_ended)
        board.table_reset_end();
      if (maintenance_ended)
        board.maintenance_reset_end();
    endfunction

    // PORT RULES
    function void check_ports(int lane, logic rx_tready, logic tx_tvalid, logic tx_tready, logic [176:0] tx_beat);
      if (checking && (core_low > RESET_LATENCY || table_low > RESET_LATENCY) && rx_tready)
        board.error($sformatf("lane %0d: rx_tready is high %0d cycles into a reset", lane,
                              core_low > table_low ? core_low : table_low));
      if (checking && core_low > RESET_LATENCY && tx_tvalid)
        board.error($sformatf("lane %0d: tx_tvalid is high %0d cycles into a core reset", lane, core_low));
      if (checking && tx_held[lane] && core_low == 0) begin
        if (!tx_tvalid)
          board.error($sformatf("lane %0d: tx_tvalid fell before the beat was taken", lane));
        else if (tx_beat != tx_last_seen[lane])
          board.error($sformatf("lane %0d: tx beat changed before it was taken", lane));
      end
      tx_held[lane] = tx_tvalid && !tx_tready;
      tx_last_seen[lane] = tx_beat;
    endfunction

    // INGRESS TRANSFER
    function void ingress(int lane, logic [127:0] data, logic [15:0] keep, logic [31:0] user, logic last);
      moved = 1;
      void'(drive[lane].pop_front());
      if (!checking)
        return;
      if (building[lane] == null) begin
        building[lane] = new;
        building[lane].user = user;
        window_start[lane] = cycle;
      end
      building[lane].data.push_back(data);
      building[lane].keep.push_back(keep);
      if (last) begin
        accepted_windows[lane]++;
        board.window_accepted(lane, building[lane]);
        if (measuring)
          count_window(lane);
        building[lane] = null;
      end
    endfunction

    // EGRESS TRANSFER
    function void egress(int lane, logic [127:0] data, logic [15:0] keep, logic [31:0] user, logic last);
      moved = 1;
      if (!checking)
        return;
      if (forming[lane] == null) begin
        started_copies[lane]++;
        forming[lane] = new;
        forming[lane].started = cycle;
        forming[lane].user = user;
      end else if (user != forming[lane].user) begin
        board.error($sformatf("lane %0d: tuser changes within a copy, %08h then %08h", lane, forming[lane].user, user));
      end
      forming[lane].data.push_back(data);
      forming[lane].keep.push_back(keep);
      if (last || forming[lane].data.size() > 10) begin
        if (!last)
          board.error($sformatf("lane %0d: copy of more than 10 beats", lane));
        board.copy_seen(lane, forming[lane]);
        if (measuring)
          count_copy(lane, forming[lane]);
        forming[lane] = null;
      end
    endfunction

    // WATCHDOG
    function void end_cycle();
      quiet_cycles = moved || board.idle() ? 0 : quiet_cycles + 1;
      if (checking && quiet_cycles > QUIET_LIMIT) begin
        board.error($sformatf("no beat moved for %0d cycles while copies are outstanding", QUIET_LIMIT));
        board.report_waiting();
        verdict();
      end
      if (cycle > cycle_limit) begin
        board.error($sformatf("the run did not end within %0d cycles", cycle_limit));
        board.report_waiting();
        verdict();
      end
      if (board.errors >= ERROR_LIMIT)
        verdict();
    endfunction

    function void count_window(int lane);
      int phase;
      windows_seen[lane]++;
      if (windows_seen[lane] <= skip_windows)
        return;
      phase = windows_seen[lane] - skip_windows > phase_windows ? 1 : 0;
      if (windows_counted[phase][lane] == 0)
        window_first[phase][lane] = window_start[lane];
      window_last[phase][lane] = cycle;
      windows_counted[phase][lane]++;
      if (window_previous[lane] >= 0 && cycle - window_previous[lane] > window_gap[lane])
        window_gap[lane] = cycle - window_previous[lane];
      window_previous[lane] = cycle;
    endfunction

    function void count_copy(int lane, hpe_frame frame);
      if (frame.user[31])
        return;
      copies_seen[lane]++;
      if (copies_seen[lane] <= skip_copies)
        return;
      if (copies_counted[lane] == 0)
        copy_first[lane] = frame.started;
      copy_last[lane] = cycle;
      copies_counted[lane]++;
      if (steady_start < 0 || frame.started < steady_start)
        steady_start = frame.started;
      if (cycle > steady_end)
        steady_end = cycle;
    endfunction

    function void verdict();
      $display("checked %0d windows and %0d copies in %0d cycles", board.windows_checked, board.copies_checked, cycle);
      $display("%0d malformed windows, %0d lost to a table reset, %0d with another allowed outcome, %0d narrowed by earlier ones",
               board.malformed_windows, board.lost_windows, board.other_outcomes, board.narrowed_windows);
      $display("%0d copies during a core reset, %0d of them cut short", board.reset_copies + board.cut_copies, board.cut_copies);
      if (board.errors == 0)
        $display("BENCH PASS");
      else
        $display("BENCH FAIL: %0d errors in run %s", board.errors, test);
      $finish;
    endfunction

    // RUN
    task run();
      repeat (RESET_CYCLES) @(posedge port.clk_core);
      port.rst_core_n <= 1'b1;
      port.rst_tbl_n <= 1'b1;
      port.rst_mnt_n <= 1'b1;
      repeat (4) @(posedge port.clk_core);

      case (test)
        "workload":     test_workload();
        "line_rate":    test_line_rate();
        "parser":       test_parser();
        "flood":        test_flood();
        "banks":        test_banks();
        "backpressure": test_backpressure();
        "config":       test_config();
        "aging":        test_aging();
        "reset_core":   test_reset_core();
        "reset_table":  test_reset_table();
        "reset_maint":  test_reset_maintenance();
        "reset_all":    test_reset_all();
        default:        board.error($sformatf("no test named %s", test));
      endcase

      wait_idle();
      cycles(200);
      if (!drained())
        board.error("copies arrived after the run had drained");
      verdict();
    endtask

    // STIMULUS HELPERS
    function logic [15:0] handle_of(int lane);
      next_handle[lane]++;
      return {lane[2:0], next_handle[lane]};
    endfunction

    function void send(int lane, hpe_packet packet);
      beat_t beats[$];
      packet.to_beats(random, beats);
      foreach (beats[i])
        drive[lane].push_back(beats[i]);
    endfunction

    function hpe_packet window_of(int lane, logic [71:0] key, logic [15:0] source);
      frame_spec_t spec;
      spec = vxlan_spec(key, source, handle_of(lane));
      spec.inner_smac = random.mac();
      return vxlan_packet(spec, random);
    endfunction

    int command_lane;
    int command_lanes[$];

    function int next_command_lane();
      command_lane = (command_lane + 1) % command_lanes.size();
      return command_lanes[command_lane];
    endfunction

    function void command_on(int lane, logic [7:0] opcode, logic [7:0] table_id, logic [31:0] address,
                                       logic [255:0] data);
      send(lane, command_packet(opcode, random.next(), table_id, address, data, handle_of(lane), random));
    endfunction

    function void command(logic [7:0] opcode, logic [7:0] table_id, logic [31:0] address, logic [255:0] data);
      command_on(next_command_lane(), opcode, table_id, address, data);
    endfunction

    function void write_list(int pointer, logic [15:0] members[$]);
      logic [63:0] word;
      int words;
      if (members.size() < 16)
        members.push_back(LIST_END);
      words = (members.size() + 3) / 4;
      for (int w = 0; w < words; w++) begin
        word = {4{LIST_END}};
        for (int k = 0; k < 4; k++)
          if (4 * w + k < members.size())
            word[16 * k +: 16] = members[4 * w + k];
        command(OPCODE_WRITE, TABLE_FLOOD, (pointer + w) % FLOOD_WORDS, word);
      end
    endfunction

    task cycles(int count);
      repeat (count) @(posedge port.clk_core);
    endtask

    function bit drained();
      for (int lane = 0; lane < LANES; lane++)
        if (drive[lane].size() != 0 || forming[lane] != null || building[lane] != null)
          return 0;
      return board.idle();
    endfunction

    function bit lane_drained(int lane);
      return drive[lane].size() == 0 && forming[lane] == null && building[lane] == null
             && board.lane_idle(lane);
    endfunction

    task wait_idle();
      do
        @(posedge port.clk_core);
      while (!drained());
    endtask

    task wait_lane_idle(int lane);
      do
        @(posedge port.clk_core);
      while (!lane_drained(lane));
    endtask

    task wait_sent(int lane);
      while (drive[lane].size() != 0)
        @(posedge port.clk_core);
    endtask

    // Drive a reset low for the given number of cycles, counted at the port.
    task pulse(bit core, bit table_reset, bit maintenance, int length);
      @(posedge port.clk_core);
      if (core)
        port.rst_core_n <= 1'b0;
      if (table_reset)
        port.rst_tbl_n <= 1'b0;
      if (maintenance)
        port.rst_mnt_n <= 1'b0;
      repeat (length) @(posedge port.clk_core);
      if (core)
        port.rst_core_n <= 1'b1;
      if (table_reset)
        port.rst_tbl_n <= 1'b1;
      if (maintenance)
        port.rst_mnt_n <= 1'b1;
    endtask

    // SCAN SHIFT
    // The source mux switches only while both clocks are low, so that no clock gets a short pulse.
    task both_clocks_low();
      @(negedge port.scan_clk);
      if (port.clk_core)
        @(negedge port.clk_core);
    endtask

    // 100 scan_clk cycles of random scan data with the functional resets held high or low. Then
    // either a full reset asserted before shift mode ends, or, with late_reset, shift mode ends with
    // the resets still high and the full reset follows on clk_core.
    task scan_shift(bit resets_low, bit late_reset = 0);
      scanning = 1;
      both_clocks_low();
      port.scan_mode = 1'b1;
      port.scan_en = 1'b1;
      if (resets_low) begin
        port.rst_core_n = 1'b0;
        port.rst_tbl_n = 1'b0;
        port.rst_mnt_n = 1'b0;
      end
      repeat (100) begin
        @(negedge port.scan_clk);
        port.scan_in = {random.wide(), 10'(random.next())};
      end

      if (late_reset) begin
        both_clocks_low();
        port.scan_en = 1'b0;
        port.scan_mode = 1'b0;
        port.scan_in = '0;
        scanning = 0;
        $display("cycle %0d: shift mode ends with the resets high", cycle);
        repeat (4) @(posedge port.clk_core);
        port.rst_core_n <= 1'b0;
        port.rst_tbl_n <= 1'b0;
        port.rst_mnt_n <= 1'b0;
      end else begin
        @(negedge port.scan_clk);
        port.scan_en = 1'b0;
        port.scan_in = '0;
        port.rst_core_n = 1'b0;
        port.rst_tbl_n = 1'b0;
        port.rst_mnt_n = 1'b0;
        repeat (4) @(negedge port.scan_clk);
        both_clocks_low();
        port.scan_mode = 1'b0;
        scanning = 0;
      end
      repeat (RESET_CYCLES) @(posedge port.clk_core);
      port.rst_core_n <= 1'b1;
      port.rst_tbl_n <= 1'b1;
      port.rst_mnt_n <= 1'b1;
      repeat (4) @(posedge port.clk_core);
    endtask

    // WORLD
    // Tunnels 0 to 15 cycle through the four outer header kinds. Flows are placed at hash A.
    logic [71:0] world_keys[$];
    logic [127:0] world_entries[$];
    logic [15:0] world_sources[$][$];

    function void set_registers();
      command(OPCODE_WRITE, TABLE_REGISTER, REGISTER_SRC_MAC, random.mac());
      command(OPCODE_WRITE, TABLE_REGISTER, REGISTER_SRC_IPV4, random.next());
      command(OPCODE_WRITE, TABLE_REGISTER, REGISTER_SRC_IPV6, random.wide());
      command(OPCODE_WRITE, TABLE_REGISTER, REGISTER_EXCEPTION_PORT, random.chance(50) ? tunnel_member(random.range(0, 255))
                                                                                         : 16'(random.range(0, 4095)));
    endfunction

    function void set_tunnels(int first, int count);
      for (int t = first; t < first + count; t++)
        command(OPCODE_WRITE, TABLE_TUNNEL, t, tunnel_entry(t[1], t[0], random));
    endfunction

    // Explicit writes go to place A, so every key takes a place A of its own.
    bit place_taken[FLOW_ENTRIES];

    function logic [71:0] fresh_key(int bank, int low, int high);
      logic [71:0] key;
      int free_places;

      // A range with no free place would keep the draw below spinning at one simulated time, where
      // neither watchdog can see it, so the run stops here.
      free_places = 0;
      for (int place = 0; place < FLOW_ENTRIES / 2; place++)
        if ((bank < 0 || place / 256 == bank) && place % 256 >= low && place % 256 <= high && !place_taken[place])
          free_places++;
      if (free_places == 0) begin
        board.error($sformatf("no free place A left in bank %0d at indexes %0d to %0d", bank, low, high));
        verdict();
        return key_at(random, bank, low, high, -1);
      end

      do
        key = key_at(random, bank, low, high, -1);
      while (place_taken[place_a(key)]);
      place_taken[place_a(key)] = 1;
      return key;
    endfunction

    function void add_flow(logic [71:0] key, logic [127:0] entry, logic [15:0] sources[$], bit insert);
      world_keys.push_back(key);
      world_entries.push_back(entry);
      world_sources.push_back(sources);
      if (insert)
        command(OPCODE_INSERT, TABLE_FLOW, 0, entry);
      else
        command(OPCODE_WRITE, TABLE_FLOW, place_a(key), entry);
    endfunction

    function void replay_flows();
      foreach (world_keys[i])
        command(OPCODE_INSERT, TABLE_FLOW, 0, world_entries[i]);
    endfunction

    function logic [15:0] some_source();
      return random.chance(50) ? tunnel_member(random.range(0, 255)) : 16'(random.range(0, 4095));
    endfunction

    // Lists at word 8 (six mixed members), 16 (sixteen tunnels), 40 (one member), 48 (VM ports only),
    // 254 (wrapping to word 0) and 60 (empty).
    logic [15:0] list_members[int][$];

    function void standard_lists();
      logic [15:0] members[$];
      members = {tunnel_member(0), tunnel_member(1), tunnel_member(2), tunnel_member(3), 16'h0011, tunnel_member(5)};
      list_members[8] = members;
      members = {};
      for (int i = 0; i < 16; i++)
        members.push_back(tunnel_member((5 * i + 3) % 16));
      list_members[16] = members;
      list_members[40] = {tunnel_member(6)};
      list_members[48] = {16'h0101, 16'h0202, 16'h0303, 16'h0404, 16'h0505};
      list_members[254] = {tunnel_member(8), 16'h0042, tunnel_member(9), tunnel_member(10), tunnel_member(11), 16'h0077};
      members.delete();
      list_members[60] = members;
      foreach (list_members[pointer])
        write_list(pointer, list_members[pointer]);
    endfunction

    function void standard_flows(int count);
      logic [71:0] key;
      logic [127:0] entry;
      logic [15:0] sources[$];
      int pointers[6] = '{8, 16, 40, 48, 254, 60};
      int pointer;
      for (int i = 0; i < count; i++) begin
        key = fresh_key(-1, 0, 255);
        sources = {some_source(), some_source()};
        // fields that the action does not use are random
        case (i % 8)
          0, 1: entry = flow_entry(key, ACTION_TUNNEL, random.range(0, 15), random.next(), random.next());
          2: entry = flow_entry(key, ACTION_LOCAL, random.next(), random.range(0, 4095), random.next());
          7: entry = flow_entry(key, ACTION_DROP, random.next(), random.next(), random.next());
          default: begin
            pointer = random.below(6);
            pointer = pointers[pointer];
            entry = flow_entry(key, ACTION_FLOOD, random.next(), random.next(), pointer);
            foreach (list_members[pointer][m])
              sources.push_back(list_members[pointer][m]);
          end
        endcase
        add_flow(key, entry, sources, random.chance(50));
      end
    endfunction

    task standard_world(int flows);
      set_registers();
      set_tunnels(0, 16);
      standard_lists();
      standard_flows(flows);
      wait_idle();
    endtask

    // Windows of the world's keys with every outer header shape and, now and then, an exception.
    function hpe_packet world_window(int lane, int exception_percent);
      frame_spec_t spec;
      int k;
      int offset;
      k = random.below(world_keys.size());
      spec = vxlan_spec(world_keys[k], world_sources[k][random.below(world_sources[k].size())], handle_of(lane));
      spec.inner_smac = random.mac();
      spec.vlan = random.chance(25);
      spec.ipv6 = random.chance(30);
      spec.ihl = random.chance(20) ? random.range(5, 15) : 5;
      if (spec.ipv6)
        spec.version = 8'h60;
      offset = inner_offset(spec);
      spec.length = random.chance(70) ? 128 : random.range(offset + 14, 128);
      spec.holes = random.chance(20);
      if (random.chance(exception_percent))
        case (random.below(6))
          0: spec.udp_port = 16'd4790;
          1: spec.flags = 8'hf7;
          2: spec.protocol = 8'd6;
          3: spec.length = offset + 13;
          4: spec.inner_dmac = random.mac();
          default: spec.ethertype = 16'h0806;
        endcase
      return vxlan_packet(spec, random);
    endfunction

    function void world_traffic(int lane, int count, int exception_percent);
      for (int i = 0; i < count; i++)
        send(lane, world_window(lane, exception_percent));
    endfunction

    // TESTS

    function real copy_rate();
      real total;
      real rate;
      total = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        rate = 1000.0 * copies_counted[lane] / (copy_last[lane] - copy_first[lane] + 1);
        $display("lane %0d: %0d copies in cycles %0d to %0d, %0.1f per kcycle", lane, copies_counted[lane],
                 copy_first[lane], copy_last[lane], rate);
        total += rate;
      end
      return total;
    endfunction

    function void restart_copy_count(int skip);
      skip_copies = skip;
      for (int lane = 0; lane < LANES; lane++) begin
        copies_seen[lane] = 0;
        copies_counted[lane] = 0;
      end
    endfunction

    // The end of a measured part of the workload, by default held to a copy every 10 cycles per lane
    task finish_copy_part(string figure, string what, real minimum = 800.0);
      real total;
      wait_idle();
      measuring = 0;
      total = copy_rate();
      $display("FIGURE %s %0.1f", figure, total);
      if (total < minimum)
        board.error($sformatf("%0.1f copies per kcycle %s, below the required %0.1f", total, what, minimum));
    endtask

    // All lanes flood 10-beat copies: IPv4 windows of 128 bytes (78 inner bytes) to sixteen IPv6 tunnels
    // with a tag, the window's source being one of the members at a position that moves with every window.
    // Then floods that leave one copy, from a list of one member and from a list of two whose other member
    // is the source.
    task test_workload();
      logic [15:0] members[LANES][$];
      logic [71:0] keys[LANES][2];
      logic [71:0] single_keys[LANES];
      logic [71:0] pair_keys[LANES];
      logic [15:0] pair_sources[LANES];
      logic [15:0] source;
      frame_spec_t spec;
      real total;

      set_registers();
      for (int t = 16; t < 32; t++)
        command(OPCODE_WRITE, TABLE_TUNNEL, t, tunnel_entry(1, 1, random));
      for (int lane = 0; lane < LANES; lane++) begin
        for (int i = 0; i < 16; i++)
          members[lane].push_back(tunnel_member(16 + (5 * i + 3 * lane) % 16));
        write_list(64 + 4 * lane, members[lane]);
        for (int k = 0; k < 2; k++) begin
          keys[lane][k] = fresh_key(-1, 0, 255);
          command(OPCODE_WRITE, TABLE_FLOW, place_a(keys[lane][k]),
                  flow_entry(keys[lane][k], ACTION_FLOOD, random.next(), random.next(), 64 + 4 * lane));
        end
      end
      wait_idle();

      skip_copies = 30;
      measuring = 1;
      for (int w = 0; w < 12; w++)
        for (int lane = 0; lane < LANES; lane++) begin
          spec = vxlan_spec(keys[lane][w % 2], members[lane][(w + lane) % 16], handle_of(lane));
          spec.inner_smac = random.mac();
          send(lane, vxlan_packet(spec, random));
        end
      wait_idle();
      measuring = 0;

      total = copy_rate();
      $display("FIGURE copies_per_kcycle %0.1f", total);
      if (total < 800.0)
        board.error($sformatf("%0.1f copies per kcycle, below the required 800 (a 10-beat copy every 10 cycles per lane)", total));
      $display("FIGURE workload_start_ns %0.1f", steady_start * period_ns);
      $display("FIGURE workload_end_ns %0.1f", steady_end * period_ns);

      // ONE COPY PER WINDOW
      // Lists at words 96 to 103 hold one tunnel, and lists at words 104 to 111 add the source before
      // it on even lanes and after it on odd ones. The source is a tunnel on lanes 0, 1, 4 and 5 and a
      // VM port on the others.
      for (int lane = 0; lane < LANES; lane++) begin
        pair_sources[lane] = lane % 4 < 2 ? tunnel_member(16 + (lane + 8) % 16) : 16'(random.range(0, 4095));
        write_list(96 + lane, {tunnel_member(16 + lane)});
        if (lane % 2)
          write_list(104 + lane, {tunnel_member(16 + lane), pair_sources[lane]});
        else
          write_list(104 + lane, {pair_sources[lane], tunnel_member(16 + lane)});
        single_keys[lane] = fresh_key(-1, 0, 255);
        pair_keys[lane] = fresh_key(-1, 0, 255);
        command(OPCODE_WRITE, TABLE_FLOW, place_a(single_keys[lane]),
                flow_entry(single_keys[lane], ACTION_FLOOD, random.next(), random.next(), 96 + lane));
        command(OPCODE_WRITE, TABLE_FLOW, place_a(pair_keys[lane]),
                flow_entry(pair_keys[lane], ACTION_FLOOD, random.next(), random.next(), 104 + lane));
      end
      wait_idle();

      restart_copy_count(4);
      measuring = 1;
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < 24; w++) begin
          source = w % 2 ? tunnel_member(16 + (lane + 1 + w % 15) % 16) : 16'(random.range(0, 4095));
          send(lane, window_of(lane, single_keys[lane], source));
        end
      finish_copy_part("one_member_copies_per_kcycle", "from one-member lists");

      restart_copy_count(4);
      measuring = 1;
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < 24; w++)
          send(lane, window_of(lane, pair_keys[lane], pair_sources[lane]));
      finish_copy_part("skipped_member_copies_per_kcycle", "from two-member lists that skip the source");

      // SOURCE IN THE FIRST WORD
      source_in_word();
      mixed_lists();
      $display("FIGURE cycles %0d", cycle);
    endtask

    // Lists of two words whose first holds tunnels 32 to 34 and the source of the lane's windows, and
    // whose second starts with the end marker. Each lane has one list for each place of the source,
    // at words 128 + 8 * lane + 2 * place, and its windows take the four in turn. With IPv6 and a tag
    // each window gives three 10-beat copies. Then lists of four tunnels without the source, and the
    // first lists again with tunnels 32 to 34 rewritten as IPv4 without a tag, for 8-beat copies.
    localparam int SOURCE_WORD_WINDOWS = 32;
    logic [15:0] sources[LANES];
    logic [71:0] place_keys[LANES][4];

    task source_in_word();
      logic [71:0] four_keys[LANES];
      logic [15:0] members[$];

      for (int t = 32; t < 36; t++)
        command(OPCODE_WRITE, TABLE_TUNNEL, t, tunnel_entry(1, 1, random));
      for (int lane = 0; lane < LANES; lane++) begin
        sources[lane] = lane % 2 ? 16'(random.range(0, 4095)) : tunnel_member(40 + lane);
        for (int place = 0; place < 4; place++) begin
          members = {tunnel_member(32), tunnel_member(33), tunnel_member(34)};
          members.insert(place, sources[lane]);
          write_list(128 + 8 * lane + 2 * place, members);
          place_keys[lane][place] = fresh_key(-1, 0, 255);
          command(OPCODE_WRITE, TABLE_FLOW, place_a(place_keys[lane][place]),
                  flow_entry(place_keys[lane][place], ACTION_FLOOD, random.next(), random.next(),
                             128 + 8 * lane + 2 * place));
        end
        write_list(192 + 2 * lane, {tunnel_member(32), tunnel_member(33), tunnel_member(34), tunnel_member(35)});
        four_keys[lane] = fresh_key(-1, 0, 255);
        command(OPCODE_WRITE, TABLE_FLOW, place_a(four_keys[lane]),
                flow_entry(four_keys[lane], ACTION_FLOOD, random.next(), random.next(), 192 + 2 * lane));
      end
      wait_idle();

      restart_copy_count(6);
      measuring = 1;
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < SOURCE_WORD_WINDOWS; w++)
          send(lane, window_of(lane, place_keys[lane][(w + lane) % 4], sources[lane]));
      finish_copy_part("source_in_word_copies_per_kcycle", "from lists with the source among four members of a word");

      restart_copy_count(8);
      measuring = 1;
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < SOURCE_WORD_WINDOWS; w++)
          send(lane, window_of(lane, four_keys[lane], sources[lane]));
      finish_copy_part("four_member_copies_per_kcycle", "from lists of four tunnels in a word");

      for (int t = 32; t < 35; t++)
        command(OPCODE_WRITE, TABLE_TUNNEL, t, tunnel_entry(0, 0, random));
      wait_idle();

      restart_copy_count(6);
      measuring = 1;
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < SOURCE_WORD_WINDOWS; w++)
          send(lane, window_of(lane, place_keys[lane][(w + lane) % 4], sources[lane]));
      finish_copy_part("source_in_word_ipv4_copies_per_kcycle", "of 8 beats from lists with the source among four members of a word");
    endtask

    // Windows that take lists of different lengths in turn, with tunnels 32 to 34 rewritten as IPv6
    // with a tag. Letter a stands for the lists of source_in_word (three copies, the places in turn),
    // b for a list of tunnel 32 alone at word 208 + lane, c for tunnels 32 to 34 at word 216 + lane
    // and d for a list that holds only the lane's source at word 224 + lane (a release beat).
    localparam int MIXED_WINDOWS = 48;
    logic [71:0] mixed_keys[LANES][4];

    task mixed_lists();
      logic [15:0] lists[4][$];

      for (int t = 32; t < 35; t++)
        command(OPCODE_WRITE, TABLE_TUNNEL, t, tunnel_entry(1, 1, random));
      for (int lane = 0; lane < LANES; lane++) begin
        lists[1] = {tunnel_member(32)};
        lists[2] = {tunnel_member(32), tunnel_member(33), tunnel_member(34)};
        lists[3] = {sources[lane]};
        for (int letter = 1; letter < 4; letter++) begin
          write_list(200 + 8 * letter + lane, lists[letter]);
          mixed_keys[lane][letter] = fresh_key(-1, 0, 255);
          command(OPCODE_WRITE, TABLE_FLOW, place_a(mixed_keys[lane][letter]),
                  flow_entry(mixed_keys[lane][letter], ACTION_FLOOD, random.next(), random.next(), 200 + 8 * letter + lane));
        end
      end
      wait_idle();

      send_in_order("ab", "mixed_ab_copies_per_kcycle", 800.0);
      send_in_order("aab", "mixed_aab_copies_per_kcycle", 800.0);
      send_in_order("abb", "mixed_abb_copies_per_kcycle", 800.0);
      // three 10-beat copies, a release beat and a 10-beat copy in 41 cycles: 8 x 4 / 41 = 780.49, shown as 780.5
      send_in_order("cdb", "zero_copy_round_copies_per_kcycle", 780.45);
    endtask

    // Counting starts at the third pass through the order, so that whole passes are measured.
    task send_in_order(string order, string figure, real minimum);
      int pass_copies;
      logic [71:0] key;

      pass_copies = 0;
      for (int i = 0; i < order.len(); i++)
        pass_copies += order[i] == "a" || order[i] == "c" ? 3 : order[i] == "b" ? 1 : 0;

      restart_copy_count(2 * pass_copies);
      measuring = 1;
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < MIXED_WINDOWS; w++) begin
          if (order[w % order.len()] == "a")
            key = place_keys[lane][(w + lane) % 4];
          else
            key = mixed_keys[lane][order[w % order.len()] - "a"];
          send(lane, window_of(lane, key, sources[lane]));
        end
      finish_copy_part(figure, $sformatf("from windows in the order %s", order), minimum);
    endtask

    // LINE RATE
    // Four parts, each from idle: unicast tunnel copies of 8 beats on every lane to keys drawn at
    // random from 256 flows over 32 tunnels, which spreads the lookups over every bank, then all
    // lanes to one key, then bursts to one bank at a time, then the random keys with the sweep on.
    localparam int LINE_RATE_KEYS = 256;
    localparam int BANK_KEYS = 64;
    localparam int LINE_RATE_WINDOWS = 3000;

    // The keys come from a generator of their own, so that +key_seed=N (random keys) or
    // +burst_key_seed=N (bursts) tries another sequence with the rest of the run unchanged. Most
    // sequences never stall a lane. Seed 33 is kept because its bank conflicts do stall one where
    // the lane falls short of line rate.
    localparam int LINE_RATE_KEY_SEED = 33;

    // Tunnels 32 to 63 are IPv4 without a tag. With by_bank set, keys 64 * b to 64 * b + 63 have
    // their place A in bank b. The flows of the part before are cleared first, and the draw starts
    // again from the bench seed, so that a part sees the same flows whatever ran before it.
    function void line_rate_flows(ref logic [71:0] keys[LINE_RATE_KEYS], input bit by_bank);
      foreach (place_taken[place])
        if (place_taken[place]) begin
          command(OPCODE_WRITE, TABLE_FLOW, place, 0);
          place_taken[place] = 0;
        end
      random = new(seed);
      set_registers();
      for (int t = 32; t < 64; t++)
        command(OPCODE_WRITE, TABLE_TUNNEL, t, tunnel_entry(0, 0, random));
      foreach (keys[k]) begin
        keys[k] = fresh_key(by_bank ? k / BANK_KEYS : -1, 0, 255);
        command(OPCODE_INSERT, TABLE_FLOW, 0, flow_entry(keys[k], ACTION_TUNNEL, 32 + k % 32, random.next(), random.next()));
      end
    endfunction

    function hpe_random line_rate_keys(string plusarg, int key_seed);
      hpe_random key_random;
      void'($value$plusargs({plusarg, "=%d"}, key_seed));
      key_random = new(key_seed);
      $display("keys from %s %0d", plusarg, key_seed);
      return key_random;
    endfunction

    function void restart_window_count(int skip, int first_phase);
      skip_windows = skip;
      phase_windows = first_phase;
      for (int lane = 0; lane < LANES; lane++) begin
        windows_seen[lane] = 0;
        window_previous[lane] = -1;
        window_gap[lane] = 0;
        for (int phase = 0; phase < 2; phase++)
          windows_counted[phase][lane] = 0;
      end
    endfunction

    // The end of a measured line-rate part, held to a window every 8 cycles per lane
    task finish_window_part(string name);
      real total;
      real rate;
      int longest;

      wait_idle();
      measuring = 0;
      total = 0;
      longest = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        rate = 1000.0 * windows_counted[0][lane] / (window_last[0][lane] - window_first[0][lane] + 1);
        $display("lane %0d: %0d windows in cycles %0d to %0d, %0.2f per kcycle, longest gap %0d cycles", lane,
                 windows_counted[0][lane], window_first[0][lane], window_last[0][lane], rate, window_gap[lane]);
        total += rate;
        if (window_gap[lane] > longest)
          longest = window_gap[lane];
      end
      $display("FIGURE %s_windows_per_kcycle %0.2f", name, total);
      $display("FIGURE %s_longest_gap %0d", name, longest);
      if (total < 1000.0)
        board.error($sformatf("%0.3f windows per kcycle, below the required 1000", total));
      if (longest > 8)
        board.error($sformatf("%0d cycles between two accepted windows of one lane, more than 8", longest));
    endtask

    task test_line_rate();
      line_rate_random();
      line_rate_bursts();
      line_rate_aging();
    endtask

    task line_rate_random();
      logic [71:0] keys[LINE_RATE_KEYS];
      logic [71:0] shared;
      hpe_random key_random;
      real total;
      real phase_total[2];
      real rate[3];
      int counted;
      int longest;

      line_rate_flows(keys, 0);
      shared = fresh_key(-1, 0, 255);
      command(OPCODE_WRITE, TABLE_FLOW, place_a(shared), flow_entry(shared, ACTION_TUNNEL, 40, 0, 0));
      wait_idle();
      key_random = line_rate_keys("key_seed", LINE_RATE_KEY_SEED);

      restart_window_count(4, LINE_RATE_WINDOWS - 4);
      measuring = 1;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int w = 0; w < LINE_RATE_WINDOWS; w++)
          send(lane, window_of(lane, keys[key_random.below(LINE_RATE_KEYS)], 16'(random.range(0, 4095))));
        for (int w = 0; w < 40; w++)
          send(lane, window_of(lane, shared, 16'(random.range(0, 4095))));
      end
      wait_idle();
      measuring = 0;

      total = 0;
      phase_total = '{0.0, 0.0};
      longest = 0;
      for (int lane = 0; lane < LANES; lane++) begin
        for (int phase = 0; phase < 2; phase++) begin
          rate[phase] = 1000.0 * windows_counted[phase][lane] / (window_last[phase][lane] - window_first[phase][lane] + 1);
          phase_total[phase] += rate[phase];
        end
        counted = windows_counted[0][lane] + windows_counted[1][lane];
        rate[2] = 1000.0 * counted / (window_last[1][lane] - window_first[0][lane] + 1);
        $display("lane %0d: %0d windows, %0.1f per kcycle on random keys, %0.1f on the shared key, %0.1f in all, longest gap %0d cycles",
                 lane, counted, rate[0], rate[1], rate[2], window_gap[lane]);
        total += rate[2];
        if (window_gap[lane] > longest)
          longest = window_gap[lane];
      end
      $display("FIGURE windows_per_kcycle %0.2f", total);
      if (total < 1000.0 || phase_total[0] < 1000.0 || phase_total[1] < 1000.0)
        board.error($sformatf("%0.2f windows per kcycle (%0.2f on random keys, %0.2f on one key), below the required 1000",
                              total, phase_total[0], phase_total[1]));
      if (longest > 8)
        board.error($sformatf("%0d cycles between two accepted windows of one lane, more than 8", longest));
    endtask

    // All lanes in step, each sending a burst of windows (+bank_burst=N, 3 by default) to keys of one
    // bank of half A, then a burst to the next bank, round the four. The first 250 windows of a lane
    // (2,000 cycles) are not counted.
    localparam int BURST_KEY_SEED = 2;
    localparam int STEADY_SKIP = 250;

    task line_rate_bursts();
      logic [71:0] keys[LINE_RATE_KEYS];
      hpe_random key_random;
      int burst;
      int bank;

      line_rate_flows(keys, 1);
      wait_idle();
      key_random = line_rate_keys("burst_key_seed", BURST_KEY_SEED);
      burst = 3;
      void'($value$plusargs("bank_burst=%d", burst));
      $display("%0d windows in a row to each bank", burst);

      // every lane's first window is offered in the same cycle
      restart_window_count(STEADY_SKIP, LINE_RATE_WINDOWS);
      measuring = 1;
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < LINE_RATE_WINDOWS; w++) begin
          bank = w / burst % 4;
          send(lane, window_of(lane, keys[BANK_KEYS * bank + key_random.below(BANK_KEYS)], 16'(random.range(0, 4095))));
        end
      finish_window_part("burst");
    endtask

    // The model follows the sweep with one visit per interval from the reply that enables it to the
    // reply that pauses it. Both replies lag their register write by about the same time, so the
    // model visits the same addresses to within one at either end.
    bit sweeping;

    task sweep_mirror();
      int visit;
      visit = 0;
      while (sweeping) begin
        cycles(4 * board.model.sweep_interval());
        if (!sweeping)
          break;
        board.model.age_sweep(visit, 1);
        visit = (visit + 1) % FLOW_ENTRIES;
      end
    endtask

    // The random-key traffic of line_rate with the sweep running at age limit 15, so no key in use
    // ages out. The flow entries are read back once the sweep is paused.
    task line_rate_aging();
      logic [71:0] keys[LINE_RATE_KEYS];
      hpe_random key_random;
      int interval;

      line_rate_flows(keys, 0);
      wait_idle();
      key_random = line_rate_keys("key_seed", LINE_RATE_KEY_SEED);
      interval = 2;
      void'($value$plusargs("age_interval=%d", interval));
      $display("sweep interval %0d clk_mnt cycles", interval);

      command(OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'(interval), 8'h00, 8'hf1});
      wait_idle();
      sweeping = 1;
      fork
        sweep_mirror();
      join_none

      restart_window_count(STEADY_SKIP, LINE_RATE_WINDOWS);
      measuring = 1;
      for (int lane = 0; lane < LANES; lane++)
        for (int w = 0; w < LINE_RATE_WINDOWS; w++)
          send(lane, window_of(lane, keys[key_random.below(LINE_RATE_KEYS)], 16'(random.range(0, 4095))));
      finish_window_part("aging");

      command(OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'(interval), 8'h00, 8'hf0});
      wait_idle();
      sweeping = 0;
      foreach (keys[k])
        command(OPCODE_READ, TABLE_FLOW, place_a(keys[k]), 0);
    endtask

    // HAND-WORKED CASES
    // The model must give exactly the bytes worked out by hand; the design then gets the same window.
    task run_case(string name, int lane);
      logic [7:0] image[0:511];
      hpe_model model;
      hpe_window window;
      hpe_packet packet;
      parse_t parsed;
      hpe_outcome outcome;
      hpe_frame frame;
      hpe_frame expected;
      logic [7:0] bytes[$];
      logic [127:0] flow;
      logic [255:0] tunnel;
      int length;
      int index;
      string reason;

      foreach (image[i])
        image[i] = 0;
      $readmemh({"tests/cases/", name, ".hex"}, image);
      length = image['h80];
      index = image['hc8];
      for (int i = 0; i < 16; i++)
        flow[127 - 8 * i -: 8] = image['hd0 + i];
      for (int i = 0; i < 32; i++)
        tunnel[255 - 8 * i -: 8] = image['he0 + i];

      packet = new;
      foreach (packet.bytes[i])
        packet.bytes[i] = image[i];
      packet.valid_bytes(length);
      for (int i = length + 1; i < 128; i += 3)
        packet.keep[i] = 1;
      packet.user = {image['h90], image['h91], image['h92], image['h93]};

      model = new;
      model.globals.src_mac = {image['ha0], image['ha1], image['ha2], image['ha3], image['ha4], image['ha5]};
      model.globals.src_ipv4 = {image['ha6], image['ha7], image['ha8], image['ha9]};
      for (int i = 0; i < 16; i++)
        model.globals.src_ipv6[127 - 8 * i -: 8] = image['hb0 + i];
      model.globals.exception_port = {image['hc0], image['hc1]};
      model.tunnel[index] = tunnel;
      model.tunnel_known[index] = 1;
      model.flow[place_a(flow[71:0])] = flow;

      window = new;
      for (int b = 0; b < 8; b++) begin
        logic [127:0] data;
        logic [15:0] keep;
        for (int i = 0; i < 16; i++) begin
          data[8 * i +: 8] = packet.bytes[16 * b + i];
          keep[i] = packet.keep[16 * b + i];
        end
        window.data.push_back(data);
        window.keep.push_back(keep);
      end
      window.user = packet.user;
      parsed = parse(window);
      outcome = model.evaluate(window, parsed, 0);
      frame = render(outcome.copies[0], model.globals);

      for (int i = 0; i < {image['h100], image['h101]}; i++)
        bytes.push_back(image['h110 + i]);
      expected = new;
      expected.from_bytes(bytes);
      expected.user = {image['h104], image['h105], image['h106], image['h107]};
      expected.user_care = 32'hffff_ffff;
      reason = outcome.copies.size() == 1 ? compare(expected, frame, 0) : "more than one copy";
      if (reason != "")
        board.error($sformatf("the model disagrees with case %s: %s\n    model %s\n    case  %s", name, reason,
                              frame.show(), expected.show()));

      command_on(lane, OPCODE_WRITE, TABLE_REGISTER, REGISTER_SRC_MAC, model.globals.src_mac);
      command_on(lane, OPCODE_WRITE, TABLE_REGISTER, REGISTER_SRC_IPV4, model.globals.src_ipv4);
      command_on(lane, OPCODE_WRITE, TABLE_REGISTER, REGISTER_SRC_IPV6, model.globals.src_ipv6);
      command_on(lane, OPCODE_WRITE, TABLE_REGISTER, REGISTER_EXCEPTION_PORT, model.globals.exception_port);
      command_on(lane, OPCODE_WRITE, TABLE_TUNNEL, index, tunnel);
      command_on(lane, OPCODE_WRITE, TABLE_FLOW, place_a(flow[71:0]), flow);
      place_taken[place_a(flow[71:0])] = 1;
      wait_idle();
      send(lane, packet);
      wait_idle();
    endtask

    // PARSER
    function void parser_variant(int lane, int variant);
      frame_spec_t spec;
      hpe_packet packet;
      int k;
      int offset;

      k = random.below(world_keys.size());
      spec = vxlan_spec(world_keys[k], world_sources[k][0], handle_of(lane));
      spec.inner_smac = random.mac();
      case (variant)
        0: ;
        1: spec.vlan = 1;
        2: spec.ihl = random.range(6, 15);
        3: begin spec.vlan = 1; spec.ihl = 15; end
        4: begin spec.ipv6 = 1; spec.version = 8'h60; end
        5: begin spec.vlan = 1; spec.ipv6 = 1; spec.version = 8'h6f; end
        6: spec.fragment = 8'h00;
        7: spec.fragment = 8'hc0;
        8: spec.ethertype = 16'h0806;
        9: begin spec.vlan = 1; spec.ethertype = ETHERTYPE_VLAN; end
        10: begin spec.vlan = 1; spec.ethertype = 16'h88a8; end
        11: begin spec.vlan = 1; spec.ethertype = ETHERTYPE_CONFIG; end
        12: spec.version = 8'h55;
        13: spec.ihl = 4;
        14: spec.protocol = 8'd6;
        15: spec.fragment = 8'h20;
        16: spec.fragment_low = 8'h01;
        17: spec.fragment = 8'h41;
        18: begin spec.ipv6 = 1; spec.version = 8'h40; end
        19: begin spec.ipv6 = 1; spec.version = 8'h60; spec.protocol = 8'd6; end
        20: spec.udp_port = 16'd4790;
        21: spec.udp_port = 16'hb512;
        22: spec.flags = 8'h00;
        23: spec.flags = 8'hf7;
        24: spec.flags = 8'hff;
        25: spec.length = inner_offset(spec) + 14;
        26: begin spec.vlan = 1; spec.ipv6 = 1; spec.version = 8'h60; spec.length = inner_offset(spec) + 14; end
        27: spec.length = inner_offset(spec) + 13;
        28: begin spec.length = 0; spec.holes = 1; end
        29: begin spec.length = random.range(inner_offset(spec) + 14, 127); spec.holes = 1; end
        30: begin spec.length = random.range(1, inner_offset(spec) + 13); spec.holes = 1; end
        31: spec.inner_dmac = random.mac();
        32: spec.vni = spec.vni ^ 24'h000001;
        default: ;
      endcase
      packet = vxlan_packet(spec, random);
      case (variant)
        33: packet.beats = random.range(1, 7);
        34: packet.beats = random.range(9, 12);
        35: packet.beats = 1;
        default: ;
      endcase
      send(lane, packet);
    endfunction

    task test_parser();
      hpe_packet packet;
      run_case("ipv4_tunnel", 0);
      run_case("ipv6_vlan_tunnel", 3);
      run_case("local_short", 6);

      standard_world(24);
      for (int round = 0; round < 3; round++)
        for (int variant = 0; variant < 36; variant++)
          parser_variant((variant + round) % LANES, variant);
      for (int lane = 0; lane < LANES; lane++)
        world_traffic(lane, 6, 20);
      wait_idle();

      // long windows among held ones, with the egress slowed down
      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 20;
        for (int w = 0; w < 4; w++) begin
          world_traffic(lane, 2, 0);
          packet = world_window(lane, 0);
          packet.beats = random.range(9, 24);
          send(lane, packet);
        end
        world_traffic(lane, 2, 0);
      end
      wait_idle();
      for (int lane = 0; lane < LANES; lane++)
        ready_percent[lane] = 100;
    endtask

    // FLOOD LISTS
    task test_flood();
      logic [15:0] sixteen[$];
      logic [15:0] mixed[$];
      logic [71:0] key_sixteen;
      logic [71:0] key_one;
      logic [71:0] key_double;
      logic [71:0] key_wrap;
      logic [71:0] key_empty;
      logic [71:0] key_ports;
      logic [71:0] key_four;
      logic [71:0] key_mixed;
      logic [71:0] key_three[LANES];
      logic [15:0] list[$];
      frame_spec_t spec;
      int lane;

      set_registers();
      set_tunnels(0, 16);
      for (int i = 0; i < 16; i++)
        sixteen.push_back(tunnel_member((7 * i + 2) % 16));
      write_list(100, sixteen);
      write_list(120, {tunnel_member(6)});
      write_list(124, {tunnel_member(1), 16'h0010, tunnel_member(1), tunnel_member(2)});
      write_list(254, {tunnel_member(3), 16'h0044, tunnel_member(4), tunnel_member(5), tunnel_member(6), 16'h0123,
                       tunnel_member(7)});
      list.delete();
      write_list(130, list);
      write_list(132, {16'h0001, 16'h0202, 16'h0303, 16'h0404, 16'h0fff});
      write_list(136, {tunnel_member(9), tunnel_member(10), tunnel_member(11), tunnel_member(12)});
      for (int i = 0; i < 12; i++)
        mixed.push_back(tunnel_member(i % 4));
      write_list(140, mixed);

      key_sixteen = fresh_key(-1, 0, 255);
      key_one = fresh_key(-1, 0, 255);
      key_double = fresh_key(-1, 0, 255);
      key_wrap = fresh_key(-1, 0, 255);
      key_empty = fresh_key(-1, 0, 255);
      key_ports = fresh_key(-1, 0, 255);
      key_four = fresh_key(-1, 0, 255);
      key_mixed = fresh_key(-1, 0, 255);
      command(OPCODE_WRITE, TABLE_FLOW, place_a(key_sixteen), flow_entry(key_sixteen, ACTION_FLOOD, 1, 2, 100));
      command(OPCODE_WRITE, TABLE_FLOW, place_a(key_one), flow_entry(key_one, ACTION_FLOOD, 3, 4, 120));
      command(OPCODE_WRITE, TABLE_FLOW, place_a(key_double), flow_entry(key_double, ACTION_FLOOD, 0, 0, 124));
      command(OPCODE_WRITE, TABLE_FLOW, place_a(key_wrap), flow_entry(key_wrap, ACTION_FLOOD, 0, 0, 254));
      command(OPCODE_WRITE, TABLE_FLOW, place_a(key_empty), flow_entry(key_empty, ACTION_FLOOD, 0, 0, 130));
      command(OPCODE_WRITE, TABLE_FLOW, place_a(key_ports), flow_entry(key_ports, ACTION_FLOOD, 0, 0, 132));
      command(OPCODE_WRITE, TABLE_FLOW, place_a(key_four), flow_entry(key_four, ACTION_FLOOD, 0, 0, 136));
      command(OPCODE_WRITE, TABLE_FLOW, place_a(key_mixed), flow_entry(key_mixed, ACTION_FLOOD, 0, 0, 140));
      wait_idle();

      // source at every position of a full list, then a source from outside it
      for (int position = 0; position <= 16; position++) begin
        lane = position % LANES;
        send(lane, window_of(lane, key_sixteen, position < 16 ? sixteen[position] : tunnel_member(200)));
      end

      // the only member, twice the same member, the wrap from word 255 to word 0, an empty list
      for (lane = 0; lane < LANES; lane++) begin
        send(lane, window_of(lane, key_one, tunnel_member(6)));
        send(lane, window_of(lane, key_one, 16'h0006));
        send(lane, window_of(lane, key_double, tunnel_member(1)));
        send(lane, window_of(lane, key_double, 16'h0010));
        send(lane, window_of(lane, key_wrap, lane % 2 ? tunnel_member(7) : 16'h0123));
        send(lane, window_of(lane, key_wrap, tunnel_member(3)));
        send(lane, window_of(lane, key_empty, 16'h0001));
        send(lane, window_of(lane, key_ports, 16'h0303));
        send(lane, window_of(lane, key_ports, 16'h0fff));
        send(lane, window_of(lane, key_four, tunnel_member(12)));
        send(lane, window_of(lane, key_four, tunnel_member(9)));
      end

      // copies of 8, 9 and 10 beats back to back, and shorter ones from shorter windows
      for (lane = 0; lane < LANES; lane++)
        for (int w = 0; w < 4; w++) begin
          spec = vxlan_spec(key_mixed, w == 3 ? tunnel_member(lane % 4) : 16'h0999, handle_of(lane));
          spec.inner_smac = random.mac();
          spec.length = w == 2 ? random.range(64, 127) : 128;
          spec.vlan = w == 1;
          send(lane, vxlan_packet(spec, random));
        end
      wait_idle();

      // all lanes at once, sources anywhere in the list
      for (int w = 0; w < 6; w++)
        for (lane = 0; lane < LANES; lane++)
          send(lane, window_of(lane, key_sixteen, sixteen[random.below(16)]));
      wait_idle();

      // next list read ahead while a list of three words is walked
      for (lane = 0; lane < LANES; lane++) begin
        list.delete();
        for (int i = 0; i < 11; i++)
          list.push_back(tunnel_member((lane + 3 * i) % 16));
        write_list(160 + 4 * lane, list);
        key_three[lane] = fresh_key(-1, 0, 255);
        command(OPCODE_WRITE, TABLE_FLOW, place_a(key_three[lane]), flow_entry(key_three[lane], ACTION_FLOOD, 0, 0, 160 + 4 * lane));
      end
      wait_idle();
      fork
        read_ahead_walks(0, key_four, key_three[0], key_one);
        read_ahead_walks(1, key_four, key_three[1], key_one);
        read_ahead_walks(2, key_four, key_three[2], key_one);
        read_ahead_walks(3, key_four, key_three[3], key_one);
        read_ahead_walks(4, key_four, key_three[4], key_one);
        read_ahead_walks(5, key_four, key_three[5], key_one);
        read_ahead_walks(6, key_four, key_three[6], key_one);
        read_ahead_walks(7, key_four, key_three[7], key_one);
      join
    endtask

    // The copies of the first window fill the copy queue, so the walk of the long list leaves its
    // first word only as room frees, after the second word has landed, and asks then for the third.
    // The last window's lookup ends at a random point of that walk, so the first word of its list is
    // asked for in the same few table slots.
    task read_ahead_walks(int lane, logic [71:0] key_ahead, logic [71:0] key_long, logic [71:0] key_next);
      hpe_packet packet;
      ready_percent[lane] = 70;
      for (int trial = 0; trial < 40; trial++) begin
        send(lane, window_of(lane, key_ahead, 16'h0999));
        send(lane, window_of(lane, key_long, 16'h0999));
        packet = window_of(lane, key_next, 16'h0999);
        packet.gap = random.range(44, 59);
        send(lane, packet);
        wait_lane_idle(lane);
      end
      ready_percent[lane] = 100;
    endtask

    // BANK CONFLICTS
    // Every lane's keys sit in bank 0, some at place B behind a key of place A, one key has entries at
    // both places, and all lanes share one key at the end.
    task test_banks();
      logic [71:0] keys[LANES][3];
      logic [71:0] behind[LANES];
      logic [71:0] both;
      logic [71:0] shared;
      int index;

      set_registers();
      set_tunnels(0, 16);
      for (int lane = 0; lane < LANES; lane++) begin
        for (int k = 0; k < 3; k++) begin
          keys[lane][k] = fresh_key(0, 0, 255);
          command(OPCODE_INSERT, TABLE_FLOW, 0,
                  flow_entry(keys[lane][k], k == 2 ? ACTION_LOCAL : ACTION_TUNNEL, random.range(0, 15), random.next(), 0));
        end
        index = key_hash_a(keys[lane][0]);
        behind[lane] = key_at(random, 0, index[7:0], index[7:0], -1);
      end
      both = fresh_key(0, 0, 255);
      shared = fresh_key(0, 0, 255);
      command(OPCODE_WRITE, TABLE_FLOW, place_a(both), flow_entry(both, ACTION_TUNNEL, 5, 0, 0));
      command(OPCODE_WRITE, TABLE_FLOW, place_b(both), flow_entry(both, ACTION_LOCAL, 0, 12'h0aa, 0));
      command(OPCODE_WRITE, TABLE_FLOW, place_a(shared), flow_entry(shared, ACTION_TUNNEL, 9, 0, 0));
      wait_idle();
      for (int lane = 0; lane < LANES; lane++)
        command(OPCODE_INSERT, TABLE_FLOW, 0, flow_entry(behind[lane], ACTION_LOCAL, 0, 16'(lane), 0));
      wait_idle();

      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 80;
        for (int w = 0; w < 24; w++)
          case (w % 6)
            0, 1, 2: send(lane, window_of(lane, keys[lane][w % 3], some_source()));
            3: send(lane, window_of(lane, behind[(lane + w) % LANES], some_source()));
            4: send(lane, window_of(lane, both, some_source()));
            default: send(lane, window_of(lane, shared, some_source()));
          endcase
      end
      wait_idle();

      for (int lane = 0; lane < LANES; lane++) begin
        ready_percent[lane] = 100;
        for (int w = 0; w < 12; w++)
          send(lane, window_of(lane, shared, some_source()));
      end
      wait_idle();
    endtask

    // EGRESS BACKPRESSURE
    task test_backpressure();
      hpe_packet packet;

      standard_world(24);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane < 4) begin
          stall_per_mille[lane] = 6;
          stall_longest[lane] = 400;
        end else begin
          ready_percent[lane] = 25 + 10 * lane;
        end
        for (int w = 0; w < 30; w++) begin
          packet = world_window(lane, 10);
          packet.gap = random.chance(30) ? random.range(1, 12) : 0;
          packet.beat_gap_percent = 15;
          send(lane, packet);
        end
      end
      wait_idle();

      // one lane held for a long time while the others run
      for (int lane = 0; lane < LANES; lane++) begin
        stall_per_mille[lane] = 0;
        ready_percent[lane] = lane == 2 ? 0 : 100;
        world_traffic(lane, 20, 10);
      end
      cycles(2000);
      ready_percent[2] = 100;
      wait_idle();
    endtask

    // CONFIGURATION
    task counter_reads(int lane);
      for (int address = REGISTER_MALFORMED; address <= REGISTER_COPIES; address++) begin
        command_on(lane, OPCODE_READ, TABLE_REGISTER, address, random.wide());
        wait_lane_idle(lane);
      end
    endtask

    // Command windows with 0 to 56 valid bytes. Under 14 they are exception windows, and from 14 on
    // every command byte counts whatever its tkeep.
    task short_commands();
      hpe_packet packet;
      int lane;
      for (int length = 0; length <= 56; length++) begin
        lane = length % LANES;
        case (length % 4)
          0: packet = command_packet(OPCODE_READ, random.next(), TABLE_REGISTER, random.chance(20) ? 0 : random.range(2, 5),
                                     random.wide(), handle_of(lane), random);
          1: packet = command_packet(OPCODE_WRITE, random.next(), TABLE_FLOOD, 200 + length / 4 % 8,
                                     {random.wide(), random.wide()}, handle_of(lane), random);
          2: packet = command_packet(OPCODE_READ, random.next(), TABLE_FLOOD, 16 + length / 4 % 4, random.wide(),
                                     handle_of(lane), random);
          default: begin
            // one lane only, so that the writes are served in window order
            lane = 3;
            packet = command_packet(OPCODE_WRITE, random.next(), TABLE_REGISTER, REGISTER_SRC_IPV4,
                                    {random.wide(), random.wide()}, handle_of(lane), random);
          end
        endcase
        packet.valid_bytes(length);
        for (int i = length + 1; i < 128; i++)
          packet.keep[i] = random.chance(50);
        send(lane, packet);
      end
      wait_idle();
      for (int word = 200; word < 208; word++)
        command(OPCODE_READ, TABLE_FLOOD, word, 0);
      command(OPCODE_READ, TABLE_REGISTER, REGISTER_SRC_IPV4, 0);
      wait_idle();
    endtask

    task test_config();
      logic [71:0] key;
      logic [71:0] other;
      logic [71:0] twin;
      logic [71:0] moving;
      logic [127:0] entry;
      int place;

      // Flow address 0 is written below with a key whose place A it is, so no world key may take it.
      place_taken[0] = 1;
      standard_world(16);

      // every register
      for (int round = 0; round < 2; round++) begin
        set_registers();
        command(OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL,
                {random.wide(), 16'(random.next()), 8'(random.next()), 4'h5, 3'(random.next()), 1'b0});
        command(OPCODE_WRITE, TABLE_REGISTER, REGISTER_STATUS, random.wide());
        wait_idle();
        for (int address = REGISTER_SRC_MAC; address <= REGISTER_STATUS; address++)
          command(OPCODE_READ, TABLE_REGISTER, address, random.wide());
        wait_idle();
      end
      short_commands();
      foreach (command_lanes[i]) begin
        command(OPCODE_WRITE, TABLE_REGISTER, REGISTER_MALFORMED + i % 5, random.wide());
        command(OPCODE_READ, TABLE_REGISTER, i % 2 ? 32'h06 : 32'h0f, 0);
        command(OPCODE_WRITE, TABLE_REGISTER, i % 2 ? 32'h15 : 32'h8000_0000, random.wide());
      end
      wait_idle();

      // every table, at both ends and out of range
      command(OPCODE_WRITE, TABLE_FLOW, 0, flow_entry(key_at(random, 0, 0, 0, -1), ACTION_LOCAL, 1, 2, 3));
      command(OPCODE_WRITE, TABLE_FLOW, 2047, flow_entry(key_at(random, -1, 0, 255, -1), ACTION_DROP, 4, 5, 6));
      place_taken[2047] = 1;
      command(OPCODE_WRITE, TABLE_TUNNEL, 255, tunnel_entry(1, 0, random));
      command(OPCODE_WRITE, TABLE_TUNNEL, 200, tunnel_entry(0, 1, random));
      command(OPCODE_WRITE, TABLE_FLOOD, 255, {random.next(), random.next()});
      command(OPCODE_WRITE, TABLE_FLOOD, 0, {random.next(), random.next()});
      wait_idle();
      command(OPCODE_READ, TABLE_FLOW, 0, random.wide());
      command(OPCODE_READ, TABLE_FLOW, 2047, 0);
      command(OPCODE_READ, TABLE_TUNNEL, 255, 0);
      command(OPCODE_READ, TABLE_TUNNEL, 200, 0);
      command(OPCODE_READ, TABLE_TUNNEL, 3, 0);
      command(OPCODE_READ, TABLE_FLOOD, 255, 0);
      command(OPCODE_READ, TABLE_FLOOD, 0, 0);
      command(OPCODE_READ, TABLE_FLOOD, 16, 0);
      command(OPCODE_READ, TABLE_FLOW, place_a(world_keys[0]), 0);
      command(OPCODE_READ, TABLE_FLOW, 2048, 0);
      command(OPCODE_WRITE, TABLE_FLOW, 32'h0001_0000, random.wide());
      command(OPCODE_READ, TABLE_TUNNEL, 256, 0);
      command(OPCODE_WRITE, TABLE_FLOOD, 256, random.wide());
      command(OPCODE_READ, 8'd4, 0, 0);
      command(OPCODE_WRITE, 8'd9, 0, 0);
      command(8'd0, TABLE_FLOW, 0, 0);
      command(8'd5, TABLE_TUNNEL, 0, 0);
      command(8'h81, TABLE_REGISTER, 0, 0);
      wait_idle();
      write_list(254, list_members[254]);
      wait_idle();

      // insert and delete
      key = fresh_key(3, 0, 255);
      entry = flow_entry(key, ACTION_TUNNEL, 4, 0, 0);
      entry[105:102] = 4'h9;
      entry[127] = 1'b0;
      command(OPCODE_INSERT, TABLE_FLOW, 0, entry);
      wait_idle();
      place = key_hash_a(key);
      other = key_at(random, 3, place % 256, place % 256, -1);
      command(OPCODE_INSERT, TABLE_FLOW, 0, flow_entry(other, ACTION_LOCAL, 0, 12'h077, 0));
      command(OPCODE_READ, TABLE_FLOW, place_a(key), 0);
      wait_idle();
      command(OPCODE_READ, TABLE_FLOW, place_b(other), 0);
      wait_idle();
      command(OPCODE_INSERT, TABLE_FLOW, 0, flow_entry(other, ACTION_TUNNEL, 7, 0, 0));
      wait_idle();
      for (int lane = 0; lane < LANES; lane++) begin
        send(lane, window_of(lane, key, some_source()));
        send(lane, window_of(lane, other, some_source()));
      end

      twin = fresh_key(2, 0, 255);
      command(OPCODE_WRITE, TABLE_FLOW, place_a(twin), flow_entry(key_at(random, 1, 0, 255, -1), ACTION_DROP, 0, 0, 0));
      command(OPCODE_WRITE, TABLE_FLOW, place_b(twin), flow_entry(key_at(random, 1, 0, 255, -1), ACTION_DROP, 0, 0, 0));
      wait_idle();
      command(OPCODE_INSERT, TABLE_FLOW, 0, flow_entry(twin, ACTION_LOCAL, 0, 12'h0123, 0));
      command(OPCODE_DELETE, TABLE_FLOW, 0, flow_entry(twin, ACTION_LOCAL, 0, 0, 0));
      wait_idle();

      moving = fresh_key(2, 0, 255);
      command(OPCODE_WRITE, TABLE_FLOW, place_b(moving), flow_entry(moving, ACTION_LOCAL, 0, 12'h0321, 0));
      wait_idle();
      command(OPCODE_INSERT, TABLE_FLOW, 0, flow_entry(moving, ACTION_TUNNEL, 2, 0, 0));
      wait_idle();
      command(OPCODE_READ, TABLE_FLOW, place_a(moving), 0);
      command(OPCODE_READ, TABLE_FLOW, place_b(moving), 0);
      for (int lane = 0; lane < LANES; lane++)
        send(lane, window_of(lane, moving, some_source()));
      wait_idle();
      command(OPCODE_DELETE, TABLE_FLOW, 0, flow_entry(moving, ACTION_DROP, 1, 1, 1));
      wait_idle();
      command(OPCODE_DELETE, TABLE_FLOW, 0, flow_entry(moving, ACTION_TUNNEL, 2, 0, 0));
      command(OPCODE_DELETE, TABLE_FLOW, 0, flow_entry(fresh_key(-1, 0, 255), ACTION_TUNNEL, 0, 0, 0));
      for (int lane = 0; lane < LANES; lane++)
        send(lane, window_of(lane, moving, some_source()));
      wait_idle();

      // one key inserted by every lane at once
      twin = fresh_key(1, 0, 255);
      entry = flow_entry(twin, ACTION_LOCAL, 0, 12'h0456, 0);
      for (int lane = 0; lane < LANES; lane++)
        command_on(lane, OPCODE_INSERT, TABLE_FLOW, 0, entry);
      wait_idle();
      command(OPCODE_READ, TABLE_FLOW, place_a(twin), 0);
      command(OPCODE_READ, TABLE_FLOW, place_b(twin), 0);
      wait_idle();

      // lane counters after known traffic, one read at a time per lane
      for (int lane = 0; lane < LANES; lane++) begin
        world_traffic(lane, 8, 30);
        parser_variant(lane, 33);
        parser_variant(lane, 34);
      end
      wait_idle();
      fork
        counter_reads(0);
        counter_reads(1);
        counter_reads(2);
        counter_reads(3);
        counter_reads(4);
        counter_reads(5);
        counter_reads(6);
        counter_reads(7);
      join

      // lookups meet writes of their own entry, copies meet register writes
      command_lanes = {6, 7};
      moving = world_keys[0];
      for (int lane = 0; lane < 6; lane++)
        for (int w = 0; w < 30; w++)
          if (w % 2)
            send(lane, window_of(lane, moving, some_source()));
          else
            send(lane, world_window(lane, 0));
      for (int round = 0; round < 6; round++) begin
        cycles(30);
        command(OPCODE_WRITE, TABLE_FLOW, place_a(moving),
                flow_entry(moving, round % 2 ? ACTION_LOCAL : ACTION_TUNNEL, round, 12'h0200 + round, 0));
        wait_lane_idle(6);
        wait_lane_idle(7);
        command(OPCODE_WRITE, TABLE_REGISTER, round % 2 ? REGISTER_SRC_MAC : REGISTER_SRC_IPV4, random.wide());
        command(OPCODE_WRITE, TABLE_REGISTER, round % 2 ? REGISTER_EXCEPTION_PORT : REGISTER_SRC_IPV6, random.wide() & 128'hffff);
        command(OPCODE_WRITE, TABLE_TUNNEL, random.range(0, 15), tunnel_entry(random.next() & 1, random.next() & 1, random));
        wait_lane_idle(6);
        wait_lane_idle(7);
      end
      wait_idle();
      command_lanes = {0, 1, 2, 3, 4, 5, 6, 7};
    endtask

    // AGING
    // Test entry n takes visit n of a pass (indices 0 and 1 of every bank), where the sweep comes
    // first after a maintenance reset. Until phase 3 the only other entry in the first 1,024 visits
    // is the one at BOUND_VISIT, and the sweep is stopped long before it could come back, so every
    // test entry is visited exactly once per phase. The first three phases write AGE_CONTROL with
    // its unused bits set, which must change nothing.
    localparam int BOUND_VISIT = 48;   // beyond phase 2 at an interval of 2, within it at 1
    bit feeding;
    logic [71:0] fed_keys[$];

    task feeder();
      while (feeding) begin
        for (int lane = 0; lane < 4; lane++)
          if (drive[lane].size() < 24)
            send(lane, window_of(lane, fed_keys[random.below(fed_keys.size())], some_source()));
        @(posedge port.clk_core);
      end
    endtask

    // Banks 0 to 3 take the key at hash A, banks 4 to 7 at hash B.
    function logic [71:0] key_placed(int address);
      if (address < FLOW_ENTRIES / 2)
        return fresh_key(address / 256, address % 256, address % 256);
      return key_at_b(random, address / 256, address % 256);
    endfunction

    task read_aging_entries();
      command_lanes = {4, 5, 6, 7};
      command(OPCODE_READ, TABLE_REGISTER, REGISTER_AGE_CONTROL, 0);
      for (int visit = 0; visit < 16; visit++)
        command(OPCODE_READ, TABLE_FLOW, board.model.visit_address(visit), 0);
      command(OPCODE_READ, TABLE_FLOW, board.model.visit_address(BOUND_VISIT), 0);
      wait_lane_idle(4);
      wait_lane_idle(5);
      wait_lane_idle(6);
      wait_lane_idle(7);
    endtask

    task test_aging();
      logic [71:0] keys[16];
      logic [127:0] entries[16];
      logic [71:0] bound_key;
      logic [71:0] late_keys[$];
      int late_addresses[$];
      logic [127:0] entry;

      set_registers();
      set_tunnels(0, 16);
      for (int visit = 0; visit < 16; visit++) begin
        keys[visit] = key_placed(board.model.visit_address(visit));
        entries[visit] = flow_entry(keys[visit], ACTION_TUNNEL, visit, 0, 0);
        if (visit >= 8 && visit < 12)
          entries[visit][105:102] = 4'd1;
        command(OPCODE_WRITE, TABLE_FLOW, board.model.visit_address(visit), entries[visit]);
      end
      for (int i = 0; i < 8; i++) begin
        fed_keys.push_back(fresh_key(i % 3 + 1, 128, 255));
        command(OPCODE_WRITE, TABLE_FLOW, place_a(fed_keys[i]), flow_entry(fed_keys[i], ACTION_LOCAL, i, i, i));
      end
      wait_idle();

      // entries 12 to 15 are hit, then written again, which clears their hit bits
      for (int lane = 0; lane < LANES; lane++)
        for (int visit = 12; visit < 16; visit++)
          send(lane, window_of(lane, keys[visit], some_source()));
      wait_idle();
      for (int visit = 12; visit < 16; visit++)
        command(OPCODE_WRITE, TABLE_FLOW, board.model.visit_address(visit), entries[visit]);
      wait_idle();

      // phase 1: limit 2, interval 4, entries 4 to 7 kept alive by traffic, paused among the test
      // entries and resumed, which must go on at the next visit
      for (int visit = 4; visit < 8; visit++)
        fed_keys.push_back(keys[visit]);
      feeding = 1;
      fork
        feeder();
      join_none
      cycles(100);
      pulse(0, 0, 1, RESET_CYCLES);
      cycles(4);
      command_on(4, OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'd4, 8'hff, 8'h2f});
      wait_lane_idle(4);
      cycles(100);
      command_on(4, OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'd4, 8'hff, 8'h2e});
      wait_lane_idle(4);
      cycles(200);
      command_on(4, OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'd4, 8'hff, 8'h2f});
      wait_lane_idle(4);
      cycles(500);
      command_on(4, OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'd4, 8'hff, 8'h2e});
      wait_lane_idle(4);
      board.model.age_sweep(0, 16);
      read_aging_entries();

      // phase 2: limit 0 taken as 15, interval 0 taken as 2, with an entry at BOUND_VISIT that the
      // sweep must not reach
      for (int visit = 0; visit < 4; visit++) begin
        entries[visit][105:102] = 4'd14;
        command_on(5, OPCODE_WRITE, TABLE_FLOW, board.model.visit_address(visit), entries[visit]);
      end
      bound_key = key_placed(board.model.visit_address(BOUND_VISIT));
      command_on(5, OPCODE_WRITE, TABLE_FLOW, board.model.visit_address(BOUND_VISIT),
                 flow_entry(bound_key, ACTION_TUNNEL, 0, 0, 0));
      wait_lane_idle(5);
      pulse(0, 0, 1, RESET_CYCLES);
      cycles(4);
      command_on(5, OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'd0, 8'h5a, 8'h0b});
      wait_lane_idle(5);
      cycles(200);
      command_on(5, OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'd0, 8'ha5, 8'h04});
      wait_lane_idle(5);
      board.model.age_sweep(0, 16);
      feeding = 0;
      wait_idle();
      read_aging_entries();

      // aged out entries miss, kept ones still hit
      for (int lane = 0; lane < LANES; lane++)
        for (int visit = 0; visit < 16; visit += 3)
          send(lane, window_of(lane, keys[visit], some_source()));
      wait_idle();

      // phase 3: limit 3 and interval 1 taken as 2 over the whole table, stopped before the sweep
      // comes back to visit 0, with entries at indices 32 * bank + 2 to 32 * bank + 5 of every bank,
      // which the sweep takes from visit 16 in bank 0 to visit 1839 in bank 7
      for (int bank = 0; bank < 8; bank++)
        for (int i = 0; i < 4; i++) begin
          late_addresses.push_back(256 * bank + 32 * bank + 2 + i);
          late_keys.push_back(key_placed(late_addresses[$]));
        end
      foreach (late_keys[k]) begin
        entry = flow_entry(late_keys[k], ACTION_TUNNEL, k / 4, 0, 0);
        entry[105:102] = k % 4 == 0 ? 4'd2 : 4'd0;
        command_on(4 + k % 4, OPCODE_WRITE, TABLE_FLOW, late_addresses[k], entry);
        if (k % 4 >= 2)
          fed_keys.push_back(late_keys[k]);
      end
      wait_idle();
      feeding = 1;
      fork
        feeder();
      join_none
      cycles(100);
      pulse(0, 0, 1, RESET_CYCLES);
      cycles(4);
      command_on(5, OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'd1, 8'h81, 8'h3d});
      wait_lane_idle(5);
      cycles(15600);
      command_on(5, OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'd1, 8'h18, 8'h32});
      wait_lane_idle(5);
      feeding = 0;
      wait_idle();
      board.model.age_sweep(0, FLOW_ENTRIES);
      read_aging_entries();
      foreach (late_addresses[k])
        command_on(4 + k % 4, OPCODE_READ, TABLE_FLOW, late_addresses[k], 0);
      foreach (late_keys[k])
        send(k % 4, window_of(k % 4, late_keys[k], some_source()));
      wait_idle();
      command_lanes = {0, 1, 2, 3, 4, 5, 6, 7};

      // phase 4: an entry at every address, limit 1 and interval 1 taken as 2, for the hit bit of each
      // address
      every_address_aging();
    endtask

    // One key for each place of a half. The hash is affine in the key, so stepping the low 16 key
    // bits in Gray code order moves it by the hash of one bit at a time.
    function void keys_for_every_place(bit half_b, ref logic [71:0] keys[FLOW_ENTRIES]);
      logic [71:0] base;
      logic [9:0] start;
      logic [9:0] step[16];
      logic [9:0] hash;
      bit found[1024];
      int left;
      int flip;

      base = {random.next(), random.next(), random.next()};
      base[40] = 1'b0;
      start = half_b ? key_hash_b(base) : key_hash_a(base);
      for (int k = 0; k < 16; k++)
        step[k] = start ^ (half_b ? key_hash_b(base ^ (72'd1 << k)) : key_hash_a(base ^ (72'd1 << k)));

      hash = start;
      left = 1024;
      for (int j = 1; left > 0; j++) begin
        if (!found[hash]) begin
          found[hash] = 1;
          keys[{half_b, hash}] = base;
          left--;
        end
        flip = 0;
        while (!j[flip])
          flip++;
        base[flip] = !base[flip];
        hash = hash ^ step[flip];
      end
    endfunction

    task look_up_visits(logic [71:0] keys[FLOW_ENTRIES], int first, int last);
      int address;
      for (int visit = first; visit <= last; visit++) begin
        address = board.model.visit_address(visit);
        send(address % LANES, window_of(address % LANES, keys[address], some_source()));
      end
      wait_idle();
    endtask

    // From visit 0 with limit 1 and interval 1 taken as 2. The pause is sent exactly one interval per
    // visit after the enable's reply, so the last visits are made only if the first comes within one
    // interval of the enable.
    task sweep_from_start(int visits);
      pulse(0, 0, 1, RESET_CYCLES);
      cycles(4);
      command_on(5, OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'd1, 8'h00, 8'h11});
      wait_lane_idle(5);
      cycles(4 * board.model.sweep_interval() * visits);
      command_on(5, OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'd1, 8'h00, 8'h10});
      wait_lane_idle(5);
      board.model.age_sweep(0, visits);
    endtask

    // Each address is kept once by its hit bit and cleared once without it. Entries that are not hit
    // go at their first visit, so a few more visits at the start of a pass change nothing.
    task every_address_aging();
      logic [71:0] keys[FLOW_ENTRIES];

      keys_for_every_place(0, keys);
      keys_for_every_place(1, keys);
      foreach (keys[address])
        command(OPCODE_WRITE, TABLE_FLOW, address, flow_entry(keys[address], ACTION_DROP, 0, 0, 0));
      wait_idle();

      // one pass keeps the entries from visit 64 up, which were hit
      look_up_visits(keys, 64, FLOW_ENTRIES - 1);
      sweep_from_start(FLOW_ENTRIES);
      look_up_visits(keys, 64, FLOW_ENTRIES - 1);

      // a short pass keeps the entries of visits 0 to 63, written again and hit
      for (int visit = 0; visit < 64; visit++)
        command(OPCODE_WRITE, TABLE_FLOW, board.model.visit_address(visit),
                flow_entry(keys[board.model.visit_address(visit)], ACTION_DROP, 0, 0, 0));
      wait_idle();
      look_up_visits(keys, 0, 63);
      sweep_from_start(64);
      look_up_visits(keys, 0, 63);

      // two passes clear every entry, hit or not
      sweep_from_start(2 * FLOW_ENTRIES);
      look_up_visits(keys, 0, FLOW_ENTRIES - 1);
    endtask

    // RESETS
    // Each trial waits for a window to complete on lane 0 and asserts the reset a number of cycles
    // later, sweeping that number over successive cycles, so that it falls in every phase of the
    // crossing from clk_core to clk_tbl and clk_mnt.
    task wait_window(int lane);
      int seen;
      seen = accepted_windows[lane];
      while (accepted_windows[lane] == seen)
        @(posedge port.clk_core);
    endtask

    task wait_copies(int lane, int count);
      while (started_copies[lane] < count)
        @(posedge port.clk_core);
    endtask

    task reads_on(int lane, int count);
      for (int i = 0; i < count; i++)
        case (random.below(4))
          0: command_on(lane, OPCODE_READ, TABLE_TUNNEL, random.range(0, 15), 0);
          1: command_on(lane, OPCODE_READ, TABLE_FLOOD, 16 + random.below(4), 0);
          2: command_on(lane, OPCODE_READ, TABLE_REGISTER, random.range(0, 5), 0);
          default: command_on(lane, OPCODE_READ, TABLE_FLOW, place_a(world_keys[random.below(world_keys.size())]), 0);
        endcase
    endtask

    // WRITES OF NEW VALUES ACROSS A RESET
    // A flow entry and a flood list that only these trials use, each read back after the reset and
    // then used by a window. A register is read back and then used by a flood to the four outer
    // header kinds (the standard list at word 8) and by an exception copy.
    localparam int PROBE_WORD = 176;
    localparam int PROBE_TUNNEL = 216;
    logic [71:0] probe_key;
    logic [71:0] probe_list_key;
    logic [71:0] probe_register_key;

    function void probe_setup(int lane);
      probe_key = fresh_key(-1, 0, 255);
      probe_list_key = fresh_key(-1, 0, 255);
      probe_register_key = fresh_key(-1, 0, 255);
      command_on(lane, OPCODE_WRITE, TABLE_FLOW, place_a(probe_key), flow_entry(probe_key, ACTION_TUNNEL, 0, 0, 0));
      command_on(lane, OPCODE_WRITE, TABLE_FLOOD, PROBE_WORD, {{3{16'h0123}}, LIST_END});
      command_on(lane, OPCODE_WRITE, TABLE_TUNNEL, PROBE_TUNNEL, tunnel_entry(0, 0, random));
      probe_list_entry(lane);
    endfunction

    function void probe_list_entry(int lane);
      command_on(lane, OPCODE_WRITE, TABLE_FLOW, place_a(probe_list_key),
                 flow_entry(probe_list_key, ACTION_FLOOD, 0, 0, PROBE_WORD));
    endfunction

    function logic [15:0] probe_member();
      return random.chance(50) ? tunnel_member(random.range(0, 15)) : 16'(random.range(0, 4095));
    endfunction

    // kinds: 0 register, 1 flow entry, 2 flood word, 3 tunnel entry
    function void write_anew(int lane, int kind, int trial);
      int address;
      case (kind)
        0: begin
          address = trial / 3 % 4;
          command_on(lane, OPCODE_WRITE, TABLE_REGISTER, address,
                     address == REGISTER_EXCEPTION_PORT ? {112'd0, some_source()} : random.wide());
        end
        1: command_on(lane, OPCODE_WRITE, TABLE_FLOW, place_a(probe_key),
                      trial % 2 ? flow_entry(probe_key, ACTION_LOCAL, 0, random.range(0, 4095), 0)
                                : flow_entry(probe_key, ACTION_TUNNEL, random.range(0, 15), 0, 0));
        2: command_on(lane, OPCODE_WRITE, TABLE_FLOOD, PROBE_WORD, {LIST_END, probe_member(), probe_member(), probe_member()});
        default: command_on(lane, OPCODE_WRITE, TABLE_TUNNEL, PROBE_TUNNEL, tunnel_entry(trial % 2, trial / 2 % 2, random));
      endcase
    endfunction

    task check_anew(int lane, int kind, int trial, int user);
      case (kind)
        0: command_on(lane, OPCODE_READ, TABLE_REGISTER, trial / 3 % 4, 0);
        1: command_on(lane, OPCODE_READ, TABLE_FLOW, place_a(probe_key), 0);
        2: command_on(lane, OPCODE_READ, TABLE_FLOOD, PROBE_WORD, 0);
        default: command_on(lane, OPCODE_READ, TABLE_TUNNEL, PROBE_TUNNEL, 0);
      endcase
      wait_lane_idle(lane);
      case (kind)
        0: begin
          command_on(lane, OPCODE_WRITE, TABLE_FLOW, place_a(probe_register_key),
                     flow_entry(probe_register_key, ACTION_FLOOD, 0, 0, 8));
          wait_lane_idle(lane);
          send(user, window_of(user, probe_register_key, some_source()));
          send(user, window_of(user, key_at(random, -1, 0, 255, -1), some_source()));
        end
        1: send(user, window_of(user, probe_key, some_source()));
        2: begin
          probe_list_entry(lane);
          wait_lane_idle(lane);
          send(user, window_of(user, probe_list_key, some_source()));
        end
        default: begin
          // one lane of each half, so that both copies of the entry are read
          command_on(lane, OPCODE_WRITE, TABLE_FLOW, place_a(probe_key), flow_entry(probe_key, ACTION_TUNNEL, PROBE_TUNNEL, 0, 0));
          wait_lane_idle(lane);
          send(user, window_of(user, probe_key, some_source()));
          send(user ^ 4, window_of(user ^ 4, probe_key, some_source()));
        end
      endcase
      wait_idle();
    endtask

    // Writes of the three kinds in turn from one lane, each met by a core or maintenance reset
    // one cycle later than the last, with traffic from the first users lanes.
    task anew_sweep(int lane, int users, bit core, bit maintenance);
      probe_setup(lane);
      wait_idle();
      for (int offset = 0; offset < 63; offset++) begin
        write_anew(lane, offset % 3, offset);
        world_traffic(offset % users, 2, 10);
        wait_window(lane);
        cycles(offset);
        pulse(core, 0, maintenance, RESET_CYCLES);
        wait_idle();
        check_anew(lane, offset % 3, offset, offset % users);
      end
    endtask

    task test_reset_core();
      logic [71:0] flood_key;
      int first;
      standard_world(16);
      for (int offset = 0; offset < 16; offset++) begin
        for (int lane = 0; lane < 7; lane++)
          world_traffic(lane, 8, 10);
        reads_on(7, 3);
        wait_window(0);
        wait_window(0);
        cycles(offset);
        fork
          pulse(1, 0, 0, RESET_CYCLES);
          begin
            cycles(RESET_CYCLES - 4);
            for (int lane = 0; lane < LANES; lane++)
              if (drive[lane].size() == 0)
                world_traffic(lane, 1, 0);
            reads_on(7, 1);
          end
        join
        for (int lane = 0; lane < 7; lane++)
          world_traffic(lane, 4, 10);
        reads_on(7, 2);
        wait_idle();
        counter_reads(offset % LANES);
      end

      // in each cycle of a flood's member and tunnel transfers, from the start of copy 4 of 16 on
      // lane 0, with a second flood held behind it
      flood_key = fresh_key(-1, 0, 255);
      command(OPCODE_WRITE, TABLE_FLOW, place_a(flood_key), flow_entry(flood_key, ACTION_FLOOD, 0, 0, 16));
      wait_idle();
      for (int offset = 0; offset < 20; offset++) begin
        first = started_copies[0];
        send(0, window_of(0, flood_key, 16'h0fff));
        send(0, window_of(0, flood_key, tunnel_member(3)));
        for (int lane = 1; lane < 7; lane++)
          world_traffic(lane, 3, 10);
        wait_copies(0, first + 4);
        cycles(offset);
        pulse(1, 0, 0, RESET_CYCLES);
        wait_idle();
      end

      // in each cycle of a command's trip to the top and of its reply, every fourth command a write
      // of a tunnel entry that no traffic uses, read back after the reset
      set_tunnels(200, 8);
      wait_idle();
      for (int offset = 0; offset < 64; offset++) begin
        if (offset % 4 == 1)
          command_on(7, OPCODE_WRITE, TABLE_TUNNEL, 200 + offset / 4 % 8, tunnel_entry(1, 1, random));
        else if (offset % 4 == 3)
          command_on(7, OPCODE_READ, TABLE_REGISTER, REGISTER_MALFORMED + offset / 4 % 5, 0);
        else
          reads_on(7, 1);
        world_traffic(offset % 7, 2, 10);
        wait_window(7);
        cycles(offset);
        pulse(1, 0, 0, RESET_CYCLES);
        wait_idle();
        if (offset % 4 == 1) begin
          command_on(7, OPCODE_READ, TABLE_TUNNEL, 200 + offset / 4 % 8, 0);
          wait_idle();
        end
      end
      counter_reads(7);

      // in every third cycle of a command's trip, a register, flow or flood write of a new value
      anew_sweep(7, 7, 1, 0);
    endtask

    // A table reset on every lane, offset cycles after the last beat of a command behind three tunnel
    // windows. Their copies fill the lane's copy queue, and where the reset meets their tunnel reads
    // they hold it full through the reset. The lead delays the first window, so that trials can put the
    // windows in each phase of each lane's tunnel slot. The command is a register read, a lane counter
    // read or a tunnel write. After the reset commands and windows wait for the clear sweep.
    localparam int SWEEP_TUNNEL = 228;
    localparam int SWEEP_WRITE_TUNNEL = 232;

    task command_reset(logic [71:0] keys[3], int kind, int lead, int offset);
      hpe_packet packet;
      int first;
      foreach (keys[k])
        command_on(0, OPCODE_INSERT, TABLE_FLOW, 0, flow_entry(keys[k], ACTION_TUNNEL, SWEEP_TUNNEL, 0, 0));
      wait_idle();

      first = accepted_windows[0];
      for (int lane = 0; lane < LANES; lane++) begin
        foreach (keys[k]) begin
          packet = window_of(lane, keys[k], 16'h0fff);
          packet.gap = k == 0 ? lead : 0;
          send(lane, packet);
        end
        case (kind)
          0: command_on(lane, OPCODE_READ, TABLE_REGISTER, REGISTER_SRC_MAC, 0);
          1: command_on(lane, OPCODE_READ, TABLE_REGISTER, REGISTER_COPIES, 0);
          default: command_on(lane, OPCODE_WRITE, TABLE_TUNNEL, SWEEP_WRITE_TUNNEL + lane, tunnel_entry(1, 0, random));
        endcase
      end
      while (accepted_windows[0] < first + 4)
        @(posedge port.clk_core);
      cycles(offset);
      fork
        pulse(0, 1, 0, RESET_CYCLES);
        begin
          cycles(RESET_CYCLES - 4);
          command_on(0, OPCODE_INSERT, TABLE_FLOW, 0, flow_entry(keys[0], ACTION_TUNNEL, SWEEP_TUNNEL, 0, 0));
          for (int lane = 0; lane < LANES; lane++) begin
            command_on(lane, OPCODE_READ, TABLE_TUNNEL, SWEEP_TUNNEL, 0);
            send(lane, window_of(lane, keys[0], 16'h0fff));
          end
        end
      join
      wait_idle();
      if (kind == 2) begin
        for (int lane = 0; lane < LANES; lane++)
          command_on(lane, OPCODE_READ, TABLE_TUNNEL, SWEEP_WRITE_TUNNEL + lane, 0);
        wait_idle();
      end
    endtask

    task test_reset_table();
      logic [71:0] sweep_keys[3];
      logic [71:0] late_key;
      logic [127:0] late_entry;
      logic [71:0] unicast_key;
      logic [71:0] flood_key;
      int first;
      int kind;
      int write_kinds[5] = '{-1, 3, 0, 2, 1};

      standard_world(12);
      late_key = fresh_key(2, 0, 255);
      late_entry = flow_entry(late_key, ACTION_LOCAL, 0, 12'h0abc, 0);
      for (int offset = 0; offset < 8; offset++) begin
        // the first trial resets in the middle of an aging sweep
        if (offset == 0)
          command_on(7, OPCODE_WRITE, TABLE_REGISTER, REGISTER_AGE_CONTROL, {16'd1, 8'h00, 8'hf1});
        for (int lane = 0; lane < 6; lane++) begin
          world_traffic(lane, 6, 10);
          send(lane, window_of(lane, late_key, 16'h0001));
        end
        world_traffic(7, 3, 10);
        command_on(7, OPCODE_INSERT, TABLE_FLOW, 0, late_entry);
        reads_on(6, 2);
        wait_window(0);
        cycles(offset);
        fork
          pulse(0, 1, 0, RESET_CYCLES);
          begin
            cycles(RESET_CYCLES - 4);
            for (int lane = 0; lane < 6; lane++) begin
              world_traffic(lane, 1, 0);
              send(lane, window_of(lane, late_key, 16'h0001));
            end
            command_on(7, OPCODE_INSERT, TABLE_FLOW, 0, late_entry);
            command_on(6, OPCODE_READ, TABLE_TUNNEL, 1, 0);
          end
        join

        // traffic through the whole clear sweep (512 cycles) and past the insert that waits for
        // it, then commands and lookups
        for (int lane = 0; lane < 6; lane++)
          for (int w = 0; w < 80; w++)
            if (w % 2)
              send(lane, world_window(lane, 0));
            else
              send(lane, window_of(lane, late_key, 16'h0001));
        wait_lane_idle(7);
        command_on(6, OPCODE_READ, TABLE_FLOW, place_a(world_keys[0]), 0);
        command_on(7, OPCODE_READ, TABLE_FLOW, place_a(late_key), 0);
        for (int lane = 0; lane < 6; lane++)
          send(lane, window_of(lane, late_key, 16'h0001));
        wait_idle();
        command_lanes = {6, 7};
        set_registers();
        replay_flows();
        command_lanes = {0, 1, 2, 3, 4, 5, 6, 7};
        wait_idle();
      end

      // in each cycle of a lookup's round trip, of a flood's member and tunnel transfers (with four
      // windows looked up behind the flood) and of a command's trip, with one unicast and one flood
      // entry written again after every reset
      unicast_key = fresh_key(-1, 0, 255);
      flood_key = fresh_key(-1, 0, 255);
      probe_setup(6);
      for (int trial = 0; trial < 104; trial++) begin
        kind = -1;
        command_on(6, OPCODE_WRITE, TABLE_FLOW, place_a(unicast_key), flow_entry(unicast_key, ACTION_TUNNEL, trial % 16, 0, 0));
        command_on(7, OPCODE_WRITE, TABLE_FLOW, place_a(flood_key), flow_entry(flood_key, ACTION_FLOOD, 0, 0, 16));
        wait_idle();
        if (trial < 28) begin
          for (int lane = 0; lane < 6; lane++)
            for (int w = 0; w < 3; w++)
              send(lane, window_of(lane, w == 1 ? flood_key : unicast_key, 16'h0fff));
          wait_window(0);
          cycles(trial);
        end else if (trial < 48) begin
          first = started_copies[0];
          send(0, window_of(0, flood_key, 16'h0fff));
          for (int w = 0; w < 4; w++)
            send(0, window_of(0, unicast_key, 16'h0fff));
          for (int lane = 1; lane < 6; lane++)
            send(lane, window_of(lane, unicast_key, 16'h0fff));
          wait_copies(0, first + 4);
          cycles(trial - 28);
        end else begin
          // reads and lane counter reads, then writes of a new value to a tunnel entry, a register,
          // a flood word and a flow entry, in turn
          kind = write_kinds[trial % 5];
          if (kind >= 0)
            write_anew(6, kind, trial);
          else if (trial / 5 % 2)
            reads_on(6, 1);
          else
            command_on(6, OPCODE_READ, TABLE_REGISTER, trial / 10 % 2 ? REGISTER_WINDOWS : REGISTER_COPIES, 0);
          send(0, window_of(0, unicast_key, 16'h0fff));
          wait_window(6);
          cycles(trial - 48);
        end
        pulse(0, 1, 0, RESET_CYCLES);
        wait_idle();
        if (kind >= 0)
          check_anew(6, kind, trial, 1);
        if (trial % 8 == 7)
          for (int lane = 0; lane < LANES; lane++)
            command_on(lane, OPCODE_READ, TABLE_REGISTER, REGISTER_LOST, 0);
      end
      wait_idle();

      // just after a command that waits behind three tunnel windows on every lane, with the windows in
      // each phase of the lanes' tunnel slots
      command_on(0, OPCODE_WRITE, TABLE_TUNNEL, SWEEP_TUNNEL, tunnel_entry(0, 0, random));
      foreach (sweep_keys[k])
        sweep_keys[k] = fresh_key(-1, 0, 255);
      for (int trial = 0; trial < 32; trial++)
        command_reset(sweep_keys, trial % 4 % 3, trial / 4, trial % 4);
      set_registers();
      replay_flows();
      wait_idle();

      // counters after lost windows, which only a core reset clears
      fork
        counter_reads(0);
        counter_reads(1);
        counter_reads(2);
        counter_reads(3);
        counter_reads(4);
        counter_reads(5);
        counter_reads(6);
        counter_reads(7);
      join
    endtask

    task test_reset_maintenance();
      logic [255:0] same;
      standard_world(12);
      for (int offset = 0; offset < 16; offset++) begin
        for (int lane = 0; lane < 4; lane++)
          world_traffic(lane, 6, 10);
        for (int lane = 4; lane < LANES; lane++) begin
          reads_on(lane, 2);
          command_on(lane, OPCODE_INSERT, TABLE_FLOW, 0, world_entries[lane]);
          command_on(lane, OPCODE_WRITE, TABLE_TUNNEL, 0, board.model.tunnel[0]);
          command_on(lane, OPCODE_WRITE, TABLE_REGISTER, REGISTER_SRC_MAC, board.model.globals.src_mac);
        end
        wait_window(4);
        cycles(offset);
        fork
          pulse(0, 0, 1, RESET_CYCLES);
          begin
            // the last beat of this command arrives as the reset ends
            cycles(RESET_CYCLES - 8);
            reads_on(5, 1);
          end
        join
        reads_on(6, 2);
        for (int lane = 0; lane < 4; lane++)
          world_traffic(lane, 4, 10);
        wait_idle();
      end

      // in each cycle of one command's trip through the engine, every fourth command a write of a
      // tunnel entry that no traffic uses, read back after the reset
      set_tunnels(200, 8);
      wait_idle();
      for (int offset = 0; offset < 64; offset++) begin
        case (offset % 4)
          0: command_on(5, OPCODE_WRITE, TABLE_TUNNEL, 200 + offset / 4 % 8, tunnel_entry(0, 1, random));
          1: command_on(5, OPCODE_WRITE, TABLE_REGISTER, REGISTER_SRC_IPV4, board.model.globals.src_ipv4);
          2: command_on(5, OPCODE_INSERT, TABLE_FLOW, 0, world_entries[offset % world_entries.size()]);
          default: reads_on(5, 1);
        endcase
        world_traffic(offset % 4, 2, 10);
        wait_window(5);
        cycles(offset);
        pulse(0, 0, 1, RESET_CYCLES);
        wait_idle();
        if (offset % 4 == 0) begin
          command_on(5, OPCODE_READ, TABLE_TUNNEL, 200 + offset / 4 % 8, 0);
          wait_idle();
        end
      end

      // the same with lane 5's egress stopped and 4 to 6 tunnel copies ahead of the command, which
      // fill the lane's copy queue, so that an aborted command waits for room behind them
      for (int trial = 0; trial < 24; trial++) begin
        int ahead;
        int first;
        ahead = 4 + trial % 3;
        ready_percent[5] = 0;
        first = accepted_windows[5];
        for (int w = 0; w < ahead; w++)
          send(5, window_of(5, world_keys[0], some_source()));
        reads_on(5, 1);
        while (accepted_windows[5] < first + ahead + 1)
          @(posedge port.clk_core);
        cycles(8 + trial);
        pulse(0, 0, 1, RESET_CYCLES);
        cycles(40);
        ready_percent[5] = 100;
        wait_idle();
      end

      // in every third cycle of one command's trip through the engine, a register, flow or flood
      // write of a new value
      anew_sweep(5, 4, 0, 1);
    endtask

    task test_reset_all();
      scan_shift(1);
      scan_shift(0);
      standard_world(12);
      for (int offset = 0; offset < 8; offset++) begin
        for (int lane = 0; lane < 6; lane++)
          world_traffic(lane, 6, 10);
        reads_on(6, 2);
        reads_on(7, 2);
        wait_window(offset % 6);
        cycles(offset);
        if (offset < 6) begin
          pulse(1, 1, 1, RESET_CYCLES);
        end else begin
          // overlapping resets that start and end apart
          fork
            pulse(1, 0, 0, RESET_CYCLES + 7);
            begin
              cycles(offset - 3);
              pulse(0, 1, 0, RESET_CYCLES);
            end
            begin
              cycles(5);
              pulse(0, 0, 1, RESET_CYCLES + 20);
            end
          join
        end
        for (int lane = 0; lane < LANES; lane++)
          world_traffic(lane, 2, 10);
        wait_idle();
        set_registers();
        replay_flows();
        wait_idle();
        for (int lane = 0; lane < LANES; lane++)
          world_traffic(lane, 4, 10);
        wait_idle();
        counter_reads(offset);
      end

      // SHIFT WITH THE RESETS HIGH
      // The state after a shift is undefined until the full reset that follows shift mode, and the
      // world is written again after it.
      scan_shift(0, 1);
      set_registers();
      set_tunnels(0, 16);
      standard_lists();
      replay_flows();
      wait_idle();
      for (int lane = 0; lane < LANES; lane++)
        world_traffic(lane, 6, 10);
      wait_idle();
      counter_reads(0);
    endtask
  endclass

endpackage
