package hpe_tb_pkg;
  import hpe_model_pkg::*;

  typedef struct packed {
    logic [127:0] data;
    logic [15:0] keep;
    logic [31:0] user;
    logic last;
    logic [15:0] gap;            // idle cycles before the beat is offered
  } beat_t;

  // RANDOM NUMBERS
  // A generator of our own keeps the stimulus of a run the same for every simulator seed.
  class hpe_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9e37_79b9_7f4a_7c15;
      if (state == 0)
        state = 1;
    endfunction

    function logic [31:0] next();
      logic [63:0] product;
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      product = state * 64'h2545_f491_4f6c_dd1d;
      return product[63:32];
    endfunction

    function int below(int count);
      return count > 1 ? int'(next() % count) : 0;
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function bit chance(int percent);
      return below(100) < percent;
    endfunction

    function logic [127:0] wide();
      return {next(), next(), next(), next()};
    endfunction

    function logic [47:0] mac();
      logic [47:0] value;
      value = {next(), next()};
      value[40] = 1'b0;
      return value;
    endfunction
  endclass

  // PACKET BEFORE IT IS CUT INTO BEATS
  class hpe_packet;
    logic [7:0] bytes[128];
    bit keep[128];
    logic [31:0] user;
    int beats;                   // beats before and including tlast
    int gap;                     // idle cycles before the first beat
    int beat_gap_percent;        // chance of an idle cycle before later beats

    function new();
      foreach (bytes[i]) begin
        bytes[i] = 0;
        keep[i] = 1;
      end
      user = 0;
      beats = 8;
      gap = 0;
      beat_gap_percent = 0;
    endfunction

    function void put(int n, logic [127:0] value, int count);
      for (int i = 0; i < count; i++)
        bytes[n + i] = value[8 * (count - 1 - i) +: 8];
    endfunction

    function void valid_bytes(int length);
      foreach (keep[i])
        keep[i] = i < length;
    endfunction

    function void to_beats(hpe_random random, ref beat_t beats_out[$]);
      beat_t beat;
      for (int b = 0; b < beats; b++) begin
        for (int i = 0; i < 16; i++) begin
          beat.data[8 * i +: 8] = b < 8 ? bytes[16 * b + i] : random.next();
          beat.keep[i] = b < 8 ? keep[16 * b + i] : random.next() & 1;
        end
        beat.user = b == 0 ? user : random.next();
        beat.last = b == beats - 1;
        beat.gap = b == 0 ? gap : (random.chance(beat_gap_percent) ? random.range(1, 3) : 0);
        beats_out.push_back(beat);
      end
    endfunction
  endclass

  // VXLAN WINDOW DESCRIPTION
  typedef struct {
    bit vlan;
    logic [15:0] tci;
    logic [15:0] ethertype;      // after the tag, if any
    bit ipv6;
    int ihl;
    logic [7:0] version;         // first byte of the IP header
    logic [7:0] protocol;
    logic [7:0] fragment;        // IPv4 byte 6
    logic [7:0] fragment_low;    // IPv4 byte 7
    logic [15:0] udp_port;
    logic [7:0] flags;
    logic [23:0] vni;
    logic [47:0] inner_dmac;
    logic [47:0] inner_smac;
    int length;
    bit holes;
    logic [15:0] handle;
    logic [15:0] source;
  } frame_spec_t;

  function automatic frame_spec_t vxlan_spec(logic [71:0] key, logic [15:0] source, logic [15:0] handle);
    frame_spec_t spec;
    spec.vlan = 0;
    spec.tci = 16'h0123;
    spec.ethertype = ETHERTYPE_IPV4;
    spec.ipv6 = 0;
    spec.ihl = 5;
    spec.version = 8'h45;
    spec.protocol = 8'd17;
    spec.fragment = 8'h40;
    spec.fragment_low = 8'h00;
    spec.udp_port = VXLAN_PORT;
    spec.flags = 8'h08;
    spec.vni = key[71:48];
    spec.inner_dmac = key[47:0];
    spec.inner_smac = 48'h02_00_5e_00_00_01;
    spec.length = 128;
    spec.holes = 0;
    spec.handle = handle;
    spec.source = source;
    return spec;
  endfunction

  function automatic int inner_offset(frame_spec_t spec);
    return (spec.vlan ? 18 : 14) + (spec.ipv6 ? 40 : 4 * spec.ihl) + 16;
  endfunction

  function automatic hpe_packet vxlan_packet(frame_spec_t spec, hpe_random random);
    hpe_packet packet;
    int n;
    packet = new;
    foreach (packet.bytes[i])
      packet.bytes[i] = random.next();

    packet.put(0, random.mac(), 6);
    packet.put(6, random.mac(), 6);
    n = 12;
    if (spec.vlan) begin
      packet.put(12, ETHERTYPE_VLAN, 2);
      packet.put(14, spec.tci, 2);
      n = 16;
    end
    packet.put(n, spec.ipv6 ? ETHERTYPE_IPV6 : spec.ethertype, 2);
    n += 2;

    if (spec.ipv6) begin
      packet.put(n, {spec.version[7:4], 12'h000, 16'h1234}, 4);
      packet.put(n + 4, 16'(128 - n - 40), 2);
      packet.put(n + 6, spec.protocol, 1);
      packet.put(n + 7, 8'd64, 1);
      n += 40;
    end else begin
      packet.put(n, spec.version, 1);
      packet.bytes[n][3:0] = spec.ihl;
      packet.put(n + 1, 8'h00, 1);
      packet.put(n + 2, 16'(128 - n), 2);
      packet.put(n + 6, spec.fragment, 1);
      packet.put(n + 7, spec.fragment_low, 1);
      packet.put(n + 8, 8'd64, 1);
      packet.put(n + 9, spec.protocol, 1);
      n += 4 * (spec.ihl < 5 ? 5 : spec.ihl);
    end

    packet.put(n, 16'hc000 | random.next(), 2);
    packet.put(n + 2, spec.udp_port, 2);
    packet.put(n + 4, 16'(128 - n), 2);
    packet.put(n + 6, 16'h0000, 2);
    n += 8;

    packet.put(n, spec.flags, 1);
    packet.put(n + 4, spec.vni, 3);
    n += 8;

    packet.put(n, spec.inner_dmac, 6);
    packet.put(n + 6, spec.inner_smac, 6);
    packet.put(n + 12, 16'h0800, 2);

    packet.valid_bytes(spec.length);
    if (spec.holes)
      for (int i = spec.length + 1; i < 128; i++)
        packet.keep[i] = random.next() & 1;
    packet.user = {spec.source, spec.handle};
    return packet;
  endfunction

  function automatic hpe_packet command_packet(logic [7:0] opcode, logic [7:0] tag, logic [7:0] table_id,
                                               logic [31:0] address, logic [255:0] data, logic [15:0] handle,
                                               hpe_random random);
    hpe_packet packet;
    packet = new;
    foreach (packet.bytes[i])
      packet.bytes[i] = random.next();
    packet.put(0, random.mac(), 6);
    packet.put(6, random.mac(), 6);
    packet.put(12, ETHERTYPE_CONFIG, 2);
    packet.put(14, opcode, 1);
    packet.put(15, tag, 1);
    packet.put(16, table_id, 1);
    packet.put(17, 8'h00, 1);
    packet.put(18, address, 4);
    packet.put(22, 16'h0000, 2);
    for (int i = 0; i < 32; i++)
      packet.bytes[24 + i] = data[255 - 8 * i -: 8];
    packet.user = {random.next() & 32'h0000_ffff, handle};
    packet.user[31:16] = random.next();
    return packet;
  endfunction

  // TABLE WORDS
  function automatic logic [127:0] flow_entry(logic [71:0] key, action_e action, logic [7:0] tunnel,
                                              logic [11:0] vm_port, logic [7:0] flood);
    logic [127:0] entry;
    entry = 0;
    entry[71:0] = key;
    entry[73:72] = action;
    entry[81:74] = tunnel;
    entry[93:82] = vm_port;
    entry[101:94] = flood;
    entry[127] = 1'b1;
    return entry;
  endfunction

  function automatic logic [255:0] tunnel_entry(bit ipv6, bit vlan, hpe_random random);
    logic [255:0] entry;
    entry = {random.wide(), random.wide()};
    entry[47:0] = random.mac();
    entry[64] = vlan;
    entry[65] = ipv6;
    entry[79:72] = random.range(1, 255);
    return entry;
  endfunction

  function automatic logic [15:0] tunnel_member(int index);
    return 16'h8000 | index[7:0];
  endfunction

  // KEY WITH CHOSEN PLACES, bank_b below zero leaves half B free
  function automatic logic [71:0] key_at(hpe_random random, int bank_a, int low, int high, int bank_b);
    logic [71:0] key;
    logic [9:0] a;
    logic [9:0] b;
    do begin
      key = {random.next(), random.next(), random.next()};
      key[40] = 1'b0;
      a = key_hash_a(key);
      b = key_hash_b(key);
    end while (!((bank_a < 0 || a[9:8] == bank_a) && a[7:0] >= low && a[7:0] <= high
                 && (bank_b < 0 || b[9:8] == bank_b - 4)));
    return key;
  endfunction

  function automatic logic [71:0] key_at_b(hpe_random random, int bank, int index);
    logic [71:0] key;
    do begin
      key = {random.next(), random.next(), random.next()};
      key[40] = 1'b0;
    end while (place_b(key) != 256 * bank + index);
    return key;
  endfunction

  // COMMAND IN FLIGHT
  class hpe_version;
    int index;
    logic [127:0] value;
    longint accepted;
    longint settled;             // the reply has left the egress, -1 before
    bit reset;                   // cleared by a table reset
    bit uncertain;               // a reset may have stopped the write, until a read tells
  endclass

  // A write that a reset may or may not have let through, with its register version if any
  class hpe_doubt;
    hpe_change change;
    hpe_version version;
    longint after;               // a register shown to have landed holds for copies from here, -1 for the read
  endclass

  class hpe_command;
    longint accepted;
    longint settled;
    hpe_change changes[$];
    hpe_version versions[$];
    hpe_doubt doubts[$];         // flow and register writes met by a table reset
    bit modifying;               // changes a flow, tunnel or flood entry
  endclass

  class hpe_expect;
    hpe_window window;
    parse_t parsed;
    hpe_outcome alternatives[$];
    hpe_frame seen[$];
    hpe_command command;
    bit lost_read;               // reads LOST while its count is uncertain
    hpe_doubt doubt;             // write that this read shows to have landed or not
    hpe_outcome before_doubt;
  endclass

  // SCOREBOARD
  class hpe_scoreboard;
    hpe_model model;
    hpe_expect queue[LANES][$];
    bit lenient[LANES];          // in a core reset, where copies may stop at any beat
    hpe_command pending[$];
    hpe_version versions[4][$];
    hpe_version reset_versions[4];
    hpe_command reset_commands[$];  // commands waiting for their reply when the table reset began
    // A window whose own outcome is a release beat looks the same as one lost to a table reset, so
    // LOST may exceed the model's count by this much until the lane reads it.
    int unsigned lost_extra[LANES];
    bit table_zone;
    bit maintenance_zone;
    // Closed windows narrow what a reset leaves open for later ones: each lane loses at most two
    // lookups and one command to a table reset, a lane looks up in window order, so once a window
    // was looked up after the reset every later one was too, and a maintenance reset aborts at most
    // one command in the engine.
    int table_lost[LANES];
    // Writes that a reset may or may not have let through. The model keeps them, and the next read
    // of the place tells which, so traffic must not use these table places meanwhile. Copies may
    // use either value of such a register.
    hpe_doubt uncertain[$];
    bit table_missed[LANES];
    bit table_commands_reset[LANES];
    int aborted_commands;
    longint now;
    int errors;
    int windows_checked;
    int copies_checked;
    int other_outcomes;          // windows that took an outcome other than the first
    int narrowed_windows;        // held windows with outcomes ruled out by earlier ones
    int reset_copies;            // copies seen while a core reset removed their window
    int cut_copies;
    int lost_windows;
    int malformed_windows;

    function new();
      model = new;
      foreach (lenient[lane]) begin
        lenient[lane] = 0;
        lost_extra[lane] = 0;
      end
      for (int r = 0; r < 4; r++)
        void'(push_version(r, 0, -1, 0));
      table_zone = 0;
      maintenance_zone = 0;
      foreach (table_lost[lane]) begin
        table_lost[lane] = 0;
        table_missed[lane] = 0;
        table_commands_reset[lane] = 0;
      end
      aborted_commands = 0;
      now = 0;
      errors = 0;
      windows_checked = 0;
      copies_checked = 0;
      other_outcomes = 0;
      narrowed_windows = 0;
      reset_copies = 0;
      cut_copies = 0;
      lost_windows = 0;
      malformed_windows = 0;
    endfunction

    function void error(string text);
      errors++;
      $display("ERROR cycle %0d: %s", now, text);
      // Flushed at once, because a run killed at the script's time limit loses whatever stdout still holds.
      $fflush;
    endfunction

    function hpe_version push_version(int index, logic [127:0] value, longint accepted, longint settled);
      hpe_version version;
      version = new;
      version.index = index;
      version.value = value;
      version.accepted = accepted;
      version.settled = settled;
      version.reset = 0;
      version.uncertain = 0;
      versions[index].push_back(version);
      while (versions[index].size() > 2 && versions[index][1].settled >= 0 && versions[index][1].settled < now - 50000)
        void'(versions[index].pop_front());
      return version;
    endfunction

    // REGISTER VALUES THAT A COPY STARTED AT THAT CYCLE MAY USE
    // A window held through a table reset may keep the register values from before it.
    function void register_values(int index, longint started, longint accepted, ref logic [127:0] values[$]);
      bit superseded;
      foreach (versions[index][k]) begin
        if (versions[index][k].accepted >= started)
          continue;
        superseded = 0;
        for (int j = k + 1; j < versions[index].size(); j++)
          if (versions[index][j].settled >= 0 && versions[index][j].settled < started
              && !(versions[index][j].reset && accepted <= versions[index][j].settled))
            superseded = 1;
        if (!superseded)
          values.push_back(versions[index][k].value);
      end
    endfunction

    function void globals_at(longint started, longint accepted, ref globals_t choices[$]);
      logic [127:0] mac[$];
      logic [127:0] ipv4[$];
      logic [127:0] ipv6[$];
      logic [127:0] port[$];
      globals_t globals;
      register_values(0, started, accepted, mac);
      register_values(1, started, accepted, ipv4);
      register_values(2, started, accepted, ipv6);
      register_values(3, started, accepted, port);
      foreach (mac[a])
        foreach (ipv4[b])
          foreach (ipv6[c])
            foreach (port[d]) begin
              globals.src_mac = mac[a][47:0];
              globals.src_ipv4 = ipv4[b][31:0];
              globals.src_ipv6 = ipv6[c];
              globals.exception_port = port[d][15:0];
              choices.push_back(globals);
            end
    endfunction

    function string match(hpe_copy copy, hpe_frame seen, bit prefix);
      globals_t choices[$];
      string reason;
      globals_at(seen.started, copy.window.accepted, choices);
      reason = "no register value is possible";
      foreach (choices[i]) begin
        reason = compare(render(copy, choices[i]), seen, prefix);
        if (reason == "")
          return "";
      end
      return reason;
    endfunction

    // ALTERNATIVES FOR A DATA WINDOW
    function void add_outcome(hpe_expect waiting, hpe_outcome outcome);
      if (outcome.problem != "")
        error($sformatf("lane %0d handle %04h: the bench left the model without a value: %s",
                        waiting.window.lane, waiting.window.handle(), outcome.problem));
      waiting.alternatives.push_back(outcome);
    endfunction

    function void add_origin(hpe_expect waiting, hpe_outcome outcome, origin_e origin);
      outcome.origin = origin;
      waiting.alternatives.push_back(outcome);
    endfunction

    function void add_reset_outcomes(hpe_expect waiting);
      if (waiting.parsed.kind == WINDOW_CONFIG) begin
        if (table_zone)
          add_origin(waiting, model.release_only(waiting.window, waiting.parsed), ORIGIN_LOST);
        if (maintenance_zone)
          add_origin(waiting, model.release_only(waiting.window, waiting.parsed), ORIGIN_ABORTED);
        return;
      end
      if (waiting.parsed.kind != WINDOW_VXLAN || !table_zone)
        return;
      add_origin(waiting, model.exception_only(waiting.window, waiting.parsed), ORIGIN_MISSED);
      add_origin(waiting, model.release_only(waiting.window, waiting.parsed), ORIGIN_LOST);
    endfunction

    function bit has_origin(hpe_outcome outcomes[$], origin_e origin);
      foreach (outcomes[a])
        if (outcomes[a].origin == origin)
          return 1;
      return 0;
    endfunction

    function bit only_origin(hpe_outcome outcomes[$], origin_e origin);
      foreach (outcomes[a])
        if (outcomes[a].origin != origin)
          return 0;
      return 1;
    endfunction

    // Drop the outcomes of a held window that the windows closed before it rule out.
    function void narrow(int lane, hpe_expect waiting);
      hpe_outcome kept[$];
      bit drop_own;
      bit drop_lost;
      bit drop_aborted;
      drop_own = 0;
      drop_lost = 0;
      drop_aborted = 0;
      if (waiting.parsed.kind == WINDOW_VXLAN && has_origin(waiting.alternatives, ORIGIN_MISSED)) begin
        drop_own = table_missed[lane];
        drop_lost = table_missed[lane] || table_lost[lane] >= 2;
      end else if (waiting.parsed.kind == WINDOW_CONFIG) begin
        drop_own = table_commands_reset[lane] && has_origin(waiting.alternatives, ORIGIN_CLEARED);
        drop_lost = table_commands_reset[lane];
        drop_aborted = aborted_commands > 0;
      end
      foreach (waiting.alternatives[a])
        if (!(waiting.alternatives[a].origin == ORIGIN_OWN && drop_own
              || waiting.alternatives[a].origin == ORIGIN_LOST && drop_lost
              || waiting.alternatives[a].origin == ORIGIN_ABORTED && drop_aborted))
          kept.push_back(waiting.alternatives[a]);
      if (kept.size() < waiting.alternatives.size())
        narrowed_windows++;
      waiting.alternatives = kept;
    endfunction

    // What a closed window tells of the reset it was held through
    function void learn(int lane, hpe_expect waiting, hpe_outcome survivors[$]);
      if (waiting.parsed.kind == WINDOW_VXLAN) begin
        if (only_origin(survivors, ORIGIN_LOST))
          table_lost[lane]++;
        if (only_origin(survivors, ORIGIN_MISSED))
          table_missed[lane] = 1;
      end else if (waiting.parsed.kind == WINDOW_CONFIG) begin
        if (only_origin(survivors, ORIGIN_LOST) || only_origin(survivors, ORIGIN_CLEARED))
          table_commands_reset[lane] = 1;
        if (only_origin(survivors, ORIGIN_LOST))
          lose_command(waiting.command);
        if (only_origin(survivors, ORIGIN_ABORTED)) begin
          aborted_commands++;
          // the broadcast of a register write that took effect comes before the abort
          mark_uncertain(waiting.command, now);
        end
      end
    endfunction

    function void revert_pending(bit back);
      if (back) begin
        for (int c = pending.size() - 1; c >= 0; c--)
          if (pending[c].modifying)
            for (int i = pending[c].changes.size() - 1; i >= 0; i--)
              if (pending[c].changes[i].table_id != TABLE_REGISTER)
                model.undo(pending[c].changes[i]);
      end else begin
        foreach (pending[c])
          if (pending[c].modifying)
            foreach (pending[c].changes[i])
              if (pending[c].changes[i].table_id != TABLE_REGISTER)
                model.redo(pending[c].changes[i]);
      end
    endfunction

    function bit modifying_pending();
      foreach (pending[c])
        if (pending[c].modifying)
          return 1;
      return 0;
    endfunction

    // INGRESS
    function void window_accepted(int lane, hpe_window window);
      hpe_expect waiting;
      hpe_command command;
      hpe_outcome outcome;
      hpe_copy reply;

      window.lane = lane;
      window.accepted = now;
      waiting = new;
      waiting.window = window;
      waiting.parsed = parse(window);
      model.counters[lane][COUNTER_WINDOWS]++;

      case (waiting.parsed.kind)
        WINDOW_MALFORMED: begin
          model.counters[lane][COUNTER_MALFORMED]++;
          waiting.alternatives.push_back(model.release_only(window, waiting.parsed));
        end

        WINDOW_CONFIG: begin
          command = new;
          command.accepted = now;
          command.settled = -1;
          command.modifying = 0;
          reply = model.command(window, waiting.parsed, lane, command.changes);
          outcome = new;
          outcome.address = -1;
          outcome.copies.push_back(reply);
          waiting.alternatives.push_back(outcome);
          if (window.octet(14) == OPCODE_READ)
            add_doubt(waiting, lane);
          if (window.octet(14) == OPCODE_READ && window.octet(16) == TABLE_REGISTER
              && {window.octet(18), window.octet(19), window.octet(20), window.octet(21)} == REGISTER_LOST
              && lost_extra[lane] > 0) begin
            waiting.lost_read = 1;
            for (int extra = 1; extra <= lost_extra[lane]; extra++) begin
              model.counters[lane][COUNTER_LOST] += 1;
              outcome = new;
              outcome.address = -1;
              outcome.copies.push_back(model.command(window, waiting.parsed, lane, command.changes));
              waiting.alternatives.push_back(outcome);
            end
            model.counters[lane][COUNTER_LOST] -= lost_extra[lane];
          end
          foreach (command.changes[i]) begin
            if (command.changes[i].table_id == TABLE_REGISTER) begin
              if (command.changes[i].address <= REGISTER_EXCEPTION_PORT)
                command.versions.push_back(push_version(command.changes[i].address, command.changes[i].later[127:0], now, -1));
            end else begin
              command.modifying = 1;
            end
          end
          waiting.command = command;
          pending.push_back(command);
          if (command.modifying)
            widen_waiting_windows();
          add_reset_outcomes(waiting);
        end

        default: begin
          add_outcome(waiting, model.evaluate(window, waiting.parsed, 1));
          if (waiting.parsed.kind == WINDOW_VXLAN && modifying_pending()) begin
            revert_pending(1);
            add_outcome(waiting, model.evaluate(window, waiting.parsed, 0));
            revert_pending(0);
          end
          add_reset_outcomes(waiting);
        end
      endcase

      queue[lane].push_back(waiting);
    endfunction

    // A read of a place with an uncertain write may show the entry from before it.
    function void add_doubt(hpe_expect waiting, int lane);
      hpe_change none[$];
      logic [31:0] address;
      address = {waiting.window.octet(18), waiting.window.octet(19), waiting.window.octet(20), waiting.window.octet(21)};
      for (int u = uncertain.size() - 1; u >= 0; u--)
        if (uncertain[u].change.table_id == waiting.window.octet(16) && uncertain[u].change.address == address) begin
          waiting.doubt = uncertain[u];
          waiting.before_doubt = new;
          waiting.before_doubt.address = -1;
          model.undo(uncertain[u].change);
          waiting.before_doubt.copies.push_back(model.command(waiting.window, waiting.parsed, lane, none));
          model.redo(uncertain[u].change);
          waiting.alternatives.push_back(waiting.before_doubt);
          return;
        end
    endfunction

    function hpe_doubt add_uncertain(hpe_change change, hpe_version version);
      hpe_doubt doubt;
      doubt = new;
      doubt.change = change;
      doubt.version = version;
      doubt.after = -1;
      if (version != null)
        version.uncertain = 1;
      uncertain.push_back(doubt);
      return doubt;
    endfunction

    function void drop_uncertain(hpe_doubt doubt);
      foreach (uncertain[u])
        if (uncertain[u] == doubt) begin
          uncertain.delete(u);
          break;
        end
    endfunction

    function void drop_version(hpe_version version);
      foreach (versions[version.index][k])
        if (versions[version.index][k] == version) begin
          versions[version.index].delete(k);
          break;
        end
    endfunction

    // The register version of each register change, in the order push_version gave them
    function hpe_version version_of(hpe_command command, int change);
      int k;
      k = 0;
      for (int i = 0; i < change; i++)
        if (command.changes[i].table_id == TABLE_REGISTER && command.changes[i].address <= REGISTER_EXCEPTION_PORT)
          k++;
      if (command.changes[change].table_id != TABLE_REGISTER || command.changes[change].address > REGISTER_EXCEPTION_PORT
          || k >= command.versions.size())
        return null;
      return command.versions[k];
    endfunction

    // A register write that leaves the value as it was needs no read to tell.
    function bit changes_nothing(hpe_change change);
      logic [255:0] mask;
      if (change.table_id != TABLE_REGISTER)
        return 0;
      case (change.address)
        REGISTER_SRC_MAC:        mask = {48{1'b1}};
        REGISTER_SRC_IPV4:       mask = {32{1'b1}};
        REGISTER_SRC_IPV6:       mask = {128{1'b1}};
        REGISTER_EXCEPTION_PORT: mask = {16{1'b1}};
        default:                 mask = {32{1'b1}};
      endcase
      return ((change.earlier ^ change.later) & mask) == 0;
    endfunction

    function void mark_uncertain(hpe_command command, longint after);
      hpe_doubt doubt;
      if (command == null)
        return;
      foreach (command.changes[i])
        if (!changes_nothing(command.changes[i])) begin
          doubt = add_uncertain(command.changes[i], version_of(command, i));
          doubt.after = after;
        end
    endfunction

    // A command lost to a table reset: flow entries and registers are cleared whether it was carried
    // out before the reset or not, and a tunnel or flood write may have landed.
    function void lose_command(hpe_command command);
      if (command == null)
        return;
      foreach (command.doubts[d]) begin
        drop_uncertain(command.doubts[d]);
        if (command.doubts[d].version != null)
          drop_version(command.doubts[d].version);
        model.undo(command.doubts[d].change);
      end
      command.doubts.delete();
      foreach (command.changes[i])
        if (command.changes[i].table_id == TABLE_TUNNEL || command.changes[i].table_id == TABLE_FLOOD)
          void'(add_uncertain(command.changes[i], null));
    endfunction

    function void resolve_doubt(hpe_expect waiting, hpe_outcome survivors[$]);
      if (waiting.doubt == null)
        return;
      if (survivors.size() == 1 && survivors[0] == waiting.before_doubt) begin
        model.undo(waiting.doubt.change);
        if (waiting.doubt.version != null)
          drop_version(waiting.doubt.version);
      end else if (waiting.doubt.version != null) begin
        waiting.doubt.version.uncertain = 0;
        if (waiting.doubt.version.settled < 0)
          waiting.doubt.version.settled = waiting.doubt.after >= 0 ? waiting.doubt.after : now;
      end
      drop_uncertain(waiting.doubt);
    endfunction

    // A window still waiting may meet the change in either order.
    function void widen_waiting_windows();
      foreach (queue[lane])
        foreach (queue[lane][i])
          if (queue[lane][i].parsed.kind == WINDOW_VXLAN)
            add_outcome(queue[lane][i], model.evaluate(queue[lane][i].window, queue[lane][i].parsed, 0));
    endfunction

    function void settle(hpe_command command);
      command.settled = now;
      foreach (command.versions[i])
        if (!command.versions[i].uncertain)
          command.versions[i].settled = now;
      foreach (command.doubts[d])
        command.doubts[d].after = now;
      foreach (pending[c])
        if (pending[c] == command) begin
          pending.delete(c);
          break;
        end
    endfunction

    // EGRESS
    function void copy_seen(int lane, hpe_frame seen);
      hpe_expect waiting;
      hpe_outcome survivors[$];
      hpe_outcome chosen;
      hpe_outcome first;
      bit some_lost;
      bit all_lost;
      string reason;
      string first_reason;
      int index;

      // The lane counts what leaves its egress, whichever window it belongs to.
      if (!seen.user[31])
        model.counters[lane][COUNTER_COPIES]++;
      if (!seen.user[31] && seen.user[29:28] == KIND_EXCEPTION)
        model.counters[lane][COUNTER_EXCEPTIONS]++;

      if (lenient[lane])
        reset_copies++;
      if (queue[lane].size() == 0) begin
        error($sformatf("lane %0d: copy with no window outstanding:\n    seen %s", lane, seen.show()));
        return;
      end

      waiting = queue[lane][0];
      index = waiting.seen.size();
      if (index == 0)
        narrow(lane, waiting);
      first = waiting.alternatives[0];
      waiting.seen.push_back(seen);
      first_reason = "";
      foreach (waiting.alternatives[a]) begin
        if (index >= waiting.alternatives[a].copies.size())
          reason = "more copies than expected";
        else
          reason = match(waiting.alternatives[a].copies[index], seen, 0);
        if (reason == "")
          survivors.push_back(waiting.alternatives[a]);
        else if (first_reason == "")
          first_reason = reason;
      end

      if (survivors.size() == 0) begin
        error($sformatf("lane %0d handle %04h accepted at cycle %0d: copy %0d is wrong: %s\n    seen %s\n    expected%s",
                        lane, waiting.window.handle(), waiting.window.accepted, index, first_reason, seen.show(),
                        expected_text(waiting, index, seen.started)));
        void'(queue[lane].pop_front());
        return;
      end
      waiting.alternatives = survivors;
      copies_checked++;

      if (seen.user[30]) begin
        chosen = survivors[0];
        if (chosen != first)
          other_outcomes++;
        some_lost = has_origin(survivors, ORIGIN_LOST);
        all_lost = only_origin(survivors, ORIGIN_LOST);
        learn(lane, waiting, survivors);
        if (all_lost) begin
          model.counters[lane][COUNTER_LOST]++;
          lost_windows++;
        end else if (some_lost) begin
          lost_extra[lane]++;
        end
        if (waiting.lost_read) begin
          model.counters[lane][COUNTER_LOST] = {chosen.copies[0].reply[52], chosen.copies[0].reply[53],
                                                chosen.copies[0].reply[54], chosen.copies[0].reply[55]};
          lost_extra[lane] = 0;
        end
        if (waiting.parsed.kind == WINDOW_MALFORMED)
          malformed_windows++;
        resolve_doubt(waiting, survivors);
        if (waiting.command != null)
          settle(waiting.command);
        windows_checked++;
        void'(queue[lane].pop_front());
      end
    endfunction

    function string expected_text(hpe_expect waiting, int index, longint started);
      globals_t choices[$];
      string text;
      text = "";
      globals_at(started, waiting.window.accepted, choices);
      foreach (waiting.alternatives[a]) begin
        text = {text, $sformatf("\n    alternative %0d:%s", a, waiting.alternatives[a].describe())};
        if (index < waiting.alternatives[a].copies.size() && choices.size() > 0)
          text = {text, "\n    ", render(waiting.alternatives[a].copies[index], choices[0]).show()};
      end
      return text;
    endfunction

    // Until a core reset acts, the lane goes on with its copies in order, and the last one may stop
    // at any beat.
    function void cut_copy(int lane, hpe_frame seen);
      hpe_expect waiting;
      int index;
      cut_copies++;
      if (!lenient[lane]) begin
        error($sformatf("lane %0d: copy cut short outside a core reset:\n    seen %s", lane, seen.show()));
        return;
      end
      if (queue[lane].size() == 0) begin
        error($sformatf("lane %0d: cut copy with no window outstanding:\n    seen %s", lane, seen.show()));
        return;
      end
      waiting = queue[lane][0];
      index = waiting.seen.size();
      if (index == 0)
        narrow(lane, waiting);
      foreach (waiting.alternatives[a])
        if (index < waiting.alternatives[a].copies.size() && match(waiting.alternatives[a].copies[index], seen, 1) == "")
          return;
      error($sformatf("lane %0d handle %04h: copy %0d cut by a core reset is no start of an expected copy:\n    seen %s\n    expected%s",
                      lane, waiting.window.handle(), index, seen.show(), expected_text(waiting, index, seen.started)));
    endfunction

    // RESETS
    function void core_reset_begin();
      foreach (lenient[lane])
        lenient[lane] = 1;
    endfunction

    // Every window still held is gone without a copy.
    function void core_reset_end();
      foreach (queue[lane]) begin
        foreach (queue[lane][i])
          if (queue[lane][i].command != null && queue[lane][i].command.settled < 0) begin
            mark_uncertain(queue[lane][i].command, -1);
            settle(queue[lane][i].command);
          end
        queue[lane].delete();
        lenient[lane] = 0;
        lost_extra[lane] = 0;
        model.reset_counters(lane);
      end
    endfunction

    function void table_reset_begin();
      hpe_version version;
      table_zone = 1;
      foreach (table_lost[lane]) begin
        table_lost[lane] = 0;
        table_missed[lane] = 0;
        table_commands_reset[lane] = 0;
      end
      foreach (queue[lane])
        foreach (queue[lane][i])
          add_reset_outcomes(queue[lane][i]);
      for (int r = 0; r < 4; r++) begin
        version = push_version(r, 0, now, -1);
        version.reset = 1;
        reset_versions[r] = version;
      end
      reset_commands = pending;
      foreach (pending[c])
        doubt_cleared_writes(pending[c]);
    endfunction

    // A flow or register write still waiting for its reply may have been carried out before the
    // reset, which clears it, or after the clear sweep. Its register version moves behind the reset.
    function void doubt_cleared_writes(hpe_command command);
      hpe_change change;
      hpe_version version;
      foreach (command.changes[i]) begin
        if (command.changes[i].table_id != TABLE_FLOW && command.changes[i].table_id != TABLE_REGISTER)
          continue;
        change = model.change_of(command.changes[i].table_id, command.changes[i].address, 0,
                                 command.changes[i].later, 1);
        if (changes_nothing(change))
          continue;
        version = version_of(command, i);
        if (version != null) begin
          drop_version(version);
          versions[version.index].push_back(version);
        end
        command.doubts.push_back(add_uncertain(change, version));
      end
    endfunction

    // Commands wait for the clear sweep, so one caught by the reset may still be carried out after it:
    // a read then answers from the cleared tables, and a pending table write lands on them.
    function void table_reset_end();
      hpe_change none[$];
      hpe_outcome outcome;
      hpe_version version;
      table_zone = 0;
      model.reset_tables();
      for (int r = 0; r < 4; r++)
        reset_versions[r].settled = now;
      revert_pending(0);
      foreach (pending[c])
        foreach (pending[c].changes[i])
          if (pending[c].changes[i].table_id == TABLE_REGISTER)
            model.redo(pending[c].changes[i]);

      // A reply seen while the reset was on comes from a command carried out before it, whose
      // register version goes back ahead of the reset.
      foreach (reset_commands[c])
        if (reset_commands[c].settled >= 0) begin
          foreach (reset_commands[c].doubts[d]) begin
            drop_uncertain(reset_commands[c].doubts[d]);
            version = reset_commands[c].doubts[d].version;
            if (version != null) begin
              drop_version(version);
              version.uncertain = 0;
              version.settled = reset_commands[c].settled;
              foreach (versions[version.index][k])
                if (versions[version.index][k] == reset_versions[version.index]) begin
                  versions[version.index].insert(k, version);
                  break;
                end
            end
          end
          reset_commands[c].doubts.delete();
        end
      reset_commands.delete();
      foreach (queue[lane])
        foreach (queue[lane][i])
          if (queue[lane][i].parsed.kind == WINDOW_CONFIG && queue[lane][i].window.octet(14) == OPCODE_READ) begin
            outcome = new;
            outcome.address = -1;
            outcome.origin = ORIGIN_CLEARED;
            outcome.copies.push_back(model.command(queue[lane][i].window, queue[lane][i].parsed, lane, none));
            queue[lane][i].alternatives.push_back(outcome);
          end
    endfunction

    function void maintenance_reset_begin();
      maintenance_zone = 1;
      aborted_commands = 0;
      foreach (queue[lane])
        foreach (queue[lane][i])
          if (queue[lane][i].parsed.kind == WINDOW_CONFIG)
            add_origin(queue[lane][i], model.release_only(queue[lane][i].window, queue[lane][i].parsed), ORIGIN_ABORTED);
    endfunction

    function void maintenance_reset_end();
      maintenance_zone = 0;
    endfunction

    // STATE
    function bit lane_idle(int lane);
      return queue[lane].size() == 0;
    endfunction

    function bit idle();
      foreach (queue[lane])
        if (!lane_idle(lane))
          return 0;
      return 1;
    endfunction

    function void report_waiting();
      foreach (queue[lane])
        foreach (queue[lane][i])
          error($sformatf("lane %0d handle %04h accepted at cycle %0d: %0d copies seen, waiting for%s", lane,
                          queue[lane][i].window.handle(), queue[lane][i].window.accepted, queue[lane][i].seen.size(),
                          queue[lane][i].alternatives[0].describe()));
    endfunction
  endclass

endpackage
