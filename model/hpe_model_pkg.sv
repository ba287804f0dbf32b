package hpe_model_pkg;

  // WIRE VALUES
  localparam logic [15:0] ETHERTYPE_VLAN   = 16'h8100;
  localparam logic [15:0] ETHERTYPE_IPV4   = 16'h0800;
  localparam logic [15:0] ETHERTYPE_IPV6   = 16'h86dd;
  localparam logic [15:0] ETHERTYPE_CONFIG = 16'h88b5;
  localparam logic [15:0] VXLAN_PORT       = 16'd4789;
  localparam logic [15:0] LIST_END         = 16'hffff;

  // TABLE SIZES
  localparam int FLOW_ENTRIES   = 2048;
  localparam int TUNNEL_ENTRIES = 256;
  localparam int FLOOD_WORDS    = 256;
  localparam int LANES          = 8;

  // COMMANDS
  localparam logic [7:0] OPCODE_READ   = 8'd1;
  localparam logic [7:0] OPCODE_WRITE  = 8'd2;
  localparam logic [7:0] OPCODE_INSERT = 8'd3;
  localparam logic [7:0] OPCODE_DELETE = 8'd4;

  localparam logic [7:0] TABLE_FLOW     = 8'd0;
  localparam logic [7:0] TABLE_TUNNEL   = 8'd1;
  localparam logic [7:0] TABLE_FLOOD    = 8'd2;
  localparam logic [7:0] TABLE_REGISTER = 8'd3;

  localparam logic [7:0] STATUS_DONE      = 8'd0;
  localparam logic [7:0] STATUS_FULL      = 8'd1;
  localparam logic [7:0] STATUS_NOT_FOUND = 8'd2;
  localparam logic [7:0] STATUS_BAD       = 8'd3;

  // REGISTERS
  localparam int REGISTER_SRC_MAC        = 'h00;
  localparam int REGISTER_SRC_IPV4       = 'h01;
  localparam int REGISTER_SRC_IPV6       = 'h02;
  localparam int REGISTER_EXCEPTION_PORT = 'h03;
  localparam int REGISTER_AGE_CONTROL    = 'h04;
  localparam int REGISTER_STATUS         = 'h05;
  localparam int REGISTER_MALFORMED      = 'h10;
  localparam int REGISTER_LOST           = 'h11;
  localparam int REGISTER_EXCEPTIONS     = 'h12;
  localparam int REGISTER_WINDOWS        = 'h13;
  localparam int REGISTER_COPIES         = 'h14;

  localparam int COUNTER_MALFORMED  = 0;
  localparam int COUNTER_LOST       = 1;
  localparam int COUNTER_EXCEPTIONS = 2;
  localparam int COUNTER_WINDOWS    = 3;
  localparam int COUNTER_COPIES     = 4;

  typedef enum int {
    KIND_TUNNEL    = 0,
    KIND_LOCAL     = 1,
    KIND_EXCEPTION = 2,
    KIND_REPLY     = 3,
    KIND_RELEASE   = 4
  } copy_kind_e;

  typedef enum int {
    WINDOW_VXLAN,
    WINDOW_CONFIG,
    WINDOW_EXCEPTION,
    WINDOW_MALFORMED
  } window_kind_e;

  typedef enum int {
    ACTION_TUNNEL = 0,
    ACTION_LOCAL  = 1,
    ACTION_FLOOD  = 2,
    ACTION_DROP   = 3
  } action_e;

  typedef struct {
    window_kind_e kind;
    int length;                  // valid bytes from byte 0
    int offset;                  // inner Ethernet header
    logic [23:0] vni;
    logic [47:0] inner_dmac;
    logic [47:0] inner_smac;
    logic [71:0] key;
    logic [15:0] entropy;
  } parse_t;

  typedef struct {
    logic [47:0] src_mac;
    logic [31:0] src_ipv4;
    logic [127:0] src_ipv6;
    logic [15:0] exception_port;
  } globals_t;

  // HASHES
  function automatic logic [15:0] crc16(logic [119:0] bits, int width, logic [15:0] polynomial, logic [15:0] start);
    logic [15:0] crc;
    logic feedback;
    crc = start;
    for (int i = width - 1; i >= 0; i--) begin
      feedback = crc[15] ^ bits[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ polynomial;
    end
    return crc;
  endfunction

  function automatic logic [9:0] key_hash_a(logic [71:0] key);
    logic [15:0] crc;
    crc = crc16({48'h0, key}, 72, 16'h1021, 16'hffff);
    return crc[9:0];
  endfunction

  function automatic logic [9:0] key_hash_b(logic [71:0] key);
    logic [15:0] crc;
    crc = crc16({48'h0, key}, 72, 16'h8005, 16'h0000);
    return crc[9:0];
  endfunction

  function automatic int place_a(logic [71:0] key);
    return {1'b0, key_hash_a(key)};
  endfunction

  function automatic int place_b(logic [71:0] key);
    return {1'b1, key_hash_b(key)};
  endfunction

  function automatic logic [15:0] entropy_port(logic [47:0] inner_dmac, logic [47:0] inner_smac, logic [23:0] vni);
    logic [15:0] crc;
    crc = crc16({inner_dmac, inner_smac, vni}, 120, 16'h1021, 16'h1d0f);
    return {2'b11, crc[13:0]};
  endfunction

  function automatic logic [15:0] ipv4_checksum(logic [7:0] header[20]);
    logic [31:0] sum;
    sum = 0;
    for (int i = 0; i < 20; i += 2)
      sum += {header[i], header[i + 1]};
    while (sum[31:16] != 0)
      sum = sum[15:0] + sum[31:16];
    return ~sum[15:0];
  endfunction

  // WINDOW AS RECEIVED
  class hpe_window;
    logic [127:0] data[$];
    logic [15:0] keep[$];
    logic [31:0] user;           // first beat
    int lane;
    longint accepted;            // cycle of the tlast beat

    function logic [7:0] octet(int n);
      logic [127:0] beat;
      beat = data[n / 16];
      return beat[8 * (n % 16) +: 8];
    endfunction

    function logic [15:0] field16(int n);
      return {octet(n), octet(n + 1)};
    endfunction

    function logic [47:0] field48(int n);
      return {octet(n), octet(n + 1), octet(n + 2), octet(n + 3), octet(n + 4), octet(n + 5)};
    endfunction

    function bit kept(int n);
      logic [15:0] mask;
      mask = keep[n / 16];
      return mask[n % 16];
    endfunction

    function int valid_length();
      int n;
      n = 0;
      while (n < 16 * data.size() && kept(n))
        n++;
      return n;
    endfunction

    function logic [15:0] handle();
      return user[15:0];
    endfunction

    function logic [15:0] source();
      return user[31:16];
    endfunction
  endclass

  // PARSER
  function automatic parse_t parse(hpe_window window);
    parse_t result;
    logic [15:0] ethertype;
    logic [7:0] first;
    int n;

    result.kind = WINDOW_EXCEPTION;
    result.length = 0;
    result.offset = 0;
    result.vni = 0;
    result.inner_dmac = 0;
    result.inner_smac = 0;
    result.key = 0;
    result.entropy = 0;

    if (window.data.size() != 8) begin
      result.kind = WINDOW_MALFORMED;
      return result;
    end
    result.length = window.valid_length();

    ethertype = window.field16(12);
    if (ethertype == ETHERTYPE_CONFIG && result.length >= 14) begin
      result.kind = WINDOW_CONFIG;
      return result;
    end

    n = 14;
    if (ethertype == ETHERTYPE_VLAN) begin
      ethertype = window.field16(16);
      n = 18;
    end

    first = window.octet(n);
    if (ethertype == ETHERTYPE_IPV4) begin
      if (first[7:4] != 4 || first[3:0] < 5)
        return result;
      if (window.octet(n + 9) != 8'd17)
        return result;
      if (window.octet(n + 6) & 8'h3f)
        return result;
      if (window.octet(n + 7) != 0)
        return result;
      n += 4 * first[3:0];
    end else if (ethertype == ETHERTYPE_IPV6) begin
      if (first[7:4] != 6 || window.octet(n + 6) != 8'd17)
        return result;
      n += 40;
    end else begin
      return result;
    end

    if (window.field16(n + 2) != VXLAN_PORT)
      return result;
    n += 8;

    first = window.octet(n);
    if (!first[3])
      return result;
    result.vni = {window.octet(n + 4), window.octet(n + 5), window.octet(n + 6)};
    n += 8;

    result.offset = n;
    if (result.length < n + 14)
      return result;
    result.inner_dmac = window.field48(n);
    result.inner_smac = window.field48(n + 6);
    result.key = {result.vni, result.inner_dmac};
    result.entropy = entropy_port(result.inner_dmac, result.inner_smac, result.vni);
    result.kind = WINDOW_VXLAN;
    return result;
  endfunction

  // COPY BEFORE RENDERING
  class hpe_copy;
    copy_kind_e kind;
    hpe_window window;
    parse_t parse;
    logic [11:0] destination;
    logic [255:0] entry;         // tunnel entry
    bit last;
    logic [7:0] reply[64];
    bit reply_free;              // data of a table entry never written

    function string describe();
      string text;
      case (kind)
        KIND_TUNNEL:    text = "tunnel copy";
        KIND_LOCAL:     text = "local copy";
        KIND_EXCEPTION: text = "exception copy";
        KIND_REPLY:     text = "reply";
        default:        text = "release beat";
      endcase
      text = $sformatf("%s to %0d of handle %04h", text, destination, window.handle());
      if (last)
        text = {text, " (last)"};
      return text;
    endfunction
  endclass

  // COPY AS SEEN ON THE EGRESS
  class hpe_frame;
    logic [127:0] data[$];
    logic [127:0] care[$];       // data bits that are compared
    logic [15:0] keep[$];
    logic [31:0] user;
    logic [31:0] user_care;
    longint started;             // cycle of the first beat

    function void from_bytes(logic [7:0] bytes[$]);
      int beats;
      beats = (bytes.size() + 15) / 16;
      for (int b = 0; b < beats; b++) begin
        logic [127:0] beat;
        logic [127:0] mask;
        logic [15:0] valid;
        beat = 0;
        mask = 0;
        valid = 0;
        for (int i = 0; i < 16; i++)
          if (16 * b + i < bytes.size()) begin
            beat[8 * i +: 8] = bytes[16 * b + i];
            mask[8 * i +: 8] = 8'hff;
            valid[i] = 1'b1;
          end
        data.push_back(beat);
        care.push_back(mask);
        keep.push_back(valid);
      end
    endfunction

    function string show();
      string text;
      text = $sformatf("%0d beats, tuser %08h", data.size(), user);
      foreach (data[b])
        text = {text, $sformatf("\n      beat %0d keep %04h data %032h", b, keep[b], data[b])};
      return text;
    endfunction
  endclass

  // RENDERING
  function automatic void push_bytes(ref logic [7:0] bytes[$], input logic [127:0] value, input int count);
    for (int i = count - 1; i >= 0; i--)
      bytes.push_back(value[8 * i +: 8]);
  endfunction

  function automatic hpe_frame render(hpe_copy copy, globals_t globals);
    hpe_frame frame;
    logic [7:0] bytes[$];
    logic [7:0] ip[20];
    logic [15:0] checksum;
    logic [1:0] kind_bits;
    logic [11:0] destination;
    int inner;

    frame = new;
    frame.user_care = 32'hffff_ffff;
    inner = copy.parse.length - copy.parse.offset;
    destination = copy.destination;
    kind_bits = copy.kind[1:0];

    case (copy.kind)
      KIND_TUNNEL: begin
        push_bytes(bytes, copy.entry[47:0], 6);
        push_bytes(bytes, globals.src_mac, 6);
        if (copy.entry[64]) begin
          push_bytes(bytes, ETHERTYPE_VLAN, 2);
          push_bytes(bytes, copy.entry[63:48], 2);
        end
        if (copy.entry[65]) begin
          push_bytes(bytes, ETHERTYPE_IPV6, 2);
          push_bytes(bytes, {4'h6, 8'h00, 4'h0, copy.parse.entropy}, 4);
          push_bytes(bytes, 16 + inner, 2);
          push_bytes(bytes, 8'd17, 1);
          push_bytes(bytes, copy.entry[79:72], 1);
          push_bytes(bytes, globals.src_ipv6, 16);
          push_bytes(bytes, copy.entry[255:128], 16);
        end else begin
          push_bytes(bytes, ETHERTYPE_IPV4, 2);
          ip = '{8'h45, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h40, 8'h00, 8'h00, 8'd17,
                 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00, 8'h00};
          {ip[2], ip[3]} = 16'(36 + inner);
          ip[8] = copy.entry[79:72];
          {ip[12], ip[13], ip[14], ip[15]} = globals.src_ipv4;
          {ip[16], ip[17], ip[18], ip[19]} = copy.entry[159:128];
          checksum = ipv4_checksum(ip);
          {ip[10], ip[11]} = checksum;
          foreach (ip[i])
            bytes.push_back(ip[i]);
        end
        push_bytes(bytes, copy.parse.entropy, 2);
        push_bytes(bytes, VXLAN_PORT, 2);
        push_bytes(bytes, 16 + inner, 2);
        push_bytes(bytes, 16'h0000, 2);
        push_bytes(bytes, 32'h0800_0000, 4);
        push_bytes(bytes, {copy.parse.vni, 8'h00}, 4);
        for (int n = copy.parse.offset; n < copy.parse.length; n++)
          bytes.push_back(copy.window.octet(n));
        frame.from_bytes(bytes);
      end

      KIND_LOCAL: begin
        for (int n = copy.parse.offset; n < copy.parse.length; n++)
          bytes.push_back(copy.window.octet(n));
        frame.from_bytes(bytes);
      end

      KIND_EXCEPTION: begin
        destination = globals.exception_port[11:0];
        foreach (copy.window.data[b]) begin
          frame.data.push_back(copy.window.data[b]);
          frame.care.push_back({128{1'b1}});
          frame.keep.push_back(copy.window.keep[b]);
        end
      end

      KIND_REPLY: begin
        destination = 0;
        foreach (copy.reply[i])
          bytes.push_back(copy.reply[i]);
        frame.from_bytes(bytes);
        if (copy.reply_free)
          for (int b = 1; b < 4; b++)
            for (int i = 0; i < 16; i++)
              if (16 * b + i >= 24 && 16 * b + i < 56)
                frame.care[b][8 * i +: 8] = 8'h00;
      end

      default: begin
        destination = 0;
        kind_bits = 0;
        frame.data.push_back(0);
        frame.care.push_back({128{1'b1}});
        frame.keep.push_back(0);
      end
    endcase

    frame.user = {copy.kind == KIND_RELEASE, copy.last, kind_bits, destination, copy.window.handle()};
    return frame;
  endfunction

  // COMPARISON, EMPTY WHEN EQUAL
  function automatic string compare(hpe_frame expected, hpe_frame seen, bit prefix);
    int beats;
    if (!prefix && seen.data.size() != expected.data.size())
      return $sformatf("%0d beats where %0d are expected", seen.data.size(), expected.data.size());
    if (seen.data.size() > expected.data.size())
      return $sformatf("%0d beats where %0d are expected", seen.data.size(), expected.data.size());
    if ((seen.user ^ expected.user) & expected.user_care)
      return $sformatf("tuser %08h where %08h is expected", seen.user, expected.user);
    foreach (seen.data[b]) begin
      if (seen.keep[b] != expected.keep[b])
        return $sformatf("beat %0d tkeep %04h where %04h is expected", b, seen.keep[b], expected.keep[b]);
      if ((seen.data[b] ^ expected.data[b]) & expected.care[b])
        return $sformatf("beat %0d tdata %032h where %032h is expected", b, seen.data[b], expected.data[b] & expected.care[b]);
    end
    return "";
  endfunction

  // TABLE CHANGE, KEPT TO UNDO IT
  class hpe_change;
    int table_id;
    int address;
    logic [255:0] earlier;
    logic [255:0] later;
    bit known_before;
  endclass

  // WHERE AN OUTCOME COMES FROM
  typedef enum int {
    ORIGIN_OWN,                  // the window's own outcome
    ORIGIN_LOST,                 // lookup or command lost to a table reset
    ORIGIN_MISSED,               // looked up after a table reset
    ORIGIN_CLEARED,              // command carried out after a table reset
    ORIGIN_ABORTED               // command aborted by a maintenance reset
  } origin_e;

  class hpe_outcome;
    hpe_copy copies[$];
    origin_e origin;
    int address;                 // flow entry that hit, else -1
    string problem;              // the model lacks a table value

    function string describe();
      string text;
      case (origin)
        ORIGIN_LOST:    text = "lost to a table reset:";
        ORIGIN_MISSED:  text = "looked up after a table reset:";
        ORIGIN_CLEARED: text = "carried out after a table reset:";
        ORIGIN_ABORTED: text = "aborted by a maintenance reset:";
        default:        text = "";
      endcase
      foreach (copies[i])
        text = {text, (i ? ", " : " "), copies[i].describe()};
      return text;
    endfunction
  endclass

  // TABLES, REGISTERS AND LANE COUNTERS
  class hpe_model;
    logic [127:0] flow[FLOW_ENTRIES];
    bit hit[FLOW_ENTRIES];
    logic [255:0] tunnel[TUNNEL_ENTRIES];
    bit tunnel_known[TUNNEL_ENTRIES];
    logic [63:0] flood[FLOOD_WORDS];
    bit flood_known[FLOOD_WORDS];
    globals_t globals;
    logic [31:0] age_control;
    int unsigned counters[LANES][5];
    string problem;              // set when an evaluation meets a table value never written

    function new();
      foreach (tunnel_known[i])
        tunnel_known[i] = 0;
      foreach (flood_known[i])
        flood_known[i] = 0;
      reset_tables();
      foreach (counters[lane])
        reset_counters(lane);
    endfunction

    // RESETS
    function void reset_tables();
      foreach (flow[i]) begin
        flow[i] = 0;
        hit[i] = 0;
      end
      globals = '{default: 0};
      age_control = 0;
    endfunction

    function void reset_counters(int lane);
      for (int i = 0; i < 5; i++)
        counters[lane][i] = 0;
    endfunction

    // LOOKUP
    function int find(logic [71:0] key);
      int a;
      int b;
      a = place_a(key);
      b = place_b(key);
      if (flow[a][127] && flow[a][71:0] == key)
        return a;
      if (flow[b][127] && flow[b][71:0] == key)
        return b;
      return -1;
    endfunction

    function hpe_copy new_copy(hpe_window window, parse_t parsed, copy_kind_e kind);
      hpe_copy copy;
      copy = new;
      copy.kind = kind;
      copy.window = window;
      copy.parse = parsed;
      copy.destination = 0;
      copy.entry = 0;
      copy.last = 0;
      copy.reply_free = 0;
      foreach (copy.reply[i])
        copy.reply[i] = 0;
      return copy;
    endfunction

    function hpe_outcome release_only(hpe_window window, parse_t parsed);
      hpe_outcome outcome;
      outcome = new;
      outcome.address = -1;
      outcome.copies.push_back(new_copy(window, parsed, KIND_RELEASE));
      outcome.copies[0].last = 1;
      return outcome;
    endfunction

    function hpe_outcome exception_only(hpe_window window, parse_t parsed);
      hpe_outcome outcome;
      outcome = new;
      outcome.address = -1;
      outcome.copies.push_back(new_copy(window, parsed, KIND_EXCEPTION));
      outcome.copies[0].last = 1;
      return outcome;
    endfunction

    function hpe_copy member_copy(hpe_window window, parse_t parsed, logic [15:0] member);
      hpe_copy copy;
      if (member[15]) begin
        copy = new_copy(window, parsed, KIND_TUNNEL);
        copy.destination = {4'h0, member[7:0]};
        copy.entry = tunnel[member[7:0]];
        if (!tunnel_known[member[7:0]])
          problem = $sformatf("tunnel entry %0d was never written", member[7:0]);
      end else begin
        copy = new_copy(window, parsed, KIND_LOCAL);
        copy.destination = member[11:0];
      end
      return copy;
    endfunction

    // COPIES OF A PROCESSED WINDOW; touch sets the hit bit
    function hpe_outcome evaluate(hpe_window window, parse_t parsed, bit touch);
      hpe_outcome outcome;
      logic [127:0] entry;
      logic [63:0] word;
      logic [15:0] member;
      int address;
      int pointer;
      bit done;

      if (parsed.kind == WINDOW_MALFORMED)
        return release_only(window, parsed);
      if (parsed.kind != WINDOW_VXLAN)
        return exception_only(window, parsed);

      address = find(parsed.key);
      if (address < 0)
        return exception_only(window, parsed);
      if (touch)
        hit[address] = 1;

      entry = flow[address];
      problem = "";
      outcome = new;
      outcome.address = address;
      case (entry[73:72])
        ACTION_TUNNEL:
          outcome.copies.push_back(member_copy(window, parsed, {8'h80, entry[81:74]}));
        ACTION_LOCAL:
          outcome.copies.push_back(member_copy(window, parsed, {4'h0, entry[93:82]}));
        ACTION_FLOOD: begin
          pointer = entry[101:94];
          done = 0;
          for (int w = 0; w < 4 && !done; w++) begin
            if (!flood_known[(pointer + w) % FLOOD_WORDS])
              problem = $sformatf("flood word %0d was never written", (pointer + w) % FLOOD_WORDS);
            word = flood[(pointer + w) % FLOOD_WORDS];
            for (int k = 0; k < 4 && !done; k++) begin
              member = word[16 * k +: 16];
              if (member == LIST_END)
                done = 1;
              else if (member != window.source())
                outcome.copies.push_back(member_copy(window, parsed, member));
            end
          end
        end
        default: ;
      endcase

      if (outcome.copies.size() == 0)
        outcome.copies.push_back(new_copy(window, parsed, KIND_RELEASE));
      outcome.copies[$].last = 1;
      outcome.problem = problem;
      return outcome;
    endfunction

    // REGISTER READ
    function bit read_register(int lane, logic [31:0] address, output logic [255:0] value);
      value = 0;
      case (address)
        REGISTER_SRC_MAC:        value = globals.src_mac;
        REGISTER_SRC_IPV4:       value = globals.src_ipv4;
        REGISTER_SRC_IPV6:       value = globals.src_ipv6;
        REGISTER_EXCEPTION_PORT: value = globals.exception_port;
        REGISTER_AGE_CONTROL:    value = age_control;
        REGISTER_STATUS:         value = 0;
        REGISTER_MALFORMED, REGISTER_LOST, REGISTER_EXCEPTIONS, REGISTER_WINDOWS, REGISTER_COPIES:
          value = counters[lane][address - REGISTER_MALFORMED];
        default: return 0;
      endcase
      return 1;
    endfunction

    function bit write_register(logic [31:0] address, logic [255:0] value);
      case (address)
        REGISTER_SRC_MAC:        globals.src_mac = value[47:0];
        REGISTER_SRC_IPV4:       globals.src_ipv4 = value[31:0];
        REGISTER_SRC_IPV6:       globals.src_ipv6 = value[127:0];
        REGISTER_EXCEPTION_PORT: globals.exception_port = value[15:0];
        REGISTER_AGE_CONTROL:    age_control = value[31:0];
        default: return 0;
      endcase
      return 1;
    endfunction

    function hpe_change change_of(int table_id, int address, logic [255:0] earlier, logic [255:0] later, bit known);
      hpe_change change;
      change = new;
      change.table_id = table_id;
      change.address = address;
      change.earlier = earlier;
      change.later = later;
      change.known_before = known;
      return change;
    endfunction

    // CONFIGURATION COMMAND, APPLIED AT ONCE
    function hpe_copy command(hpe_window window, parse_t parsed, int lane, ref hpe_change changes[$]);
      hpe_copy reply;
      logic [7:0] opcode;
      logic [7:0] tag;
      logic [7:0] table_id;
      logic [31:0] address;
      logic [255:0] data;
      logic [255:0] result;
      logic [7:0] status;
      logic [71:0] key;
      int a;
      int b;
      int place;

      opcode = window.octet(14);
      tag = window.octet(15);
      table_id = window.octet(16);
      address = {window.octet(18), window.octet(19), window.octet(20), window.octet(21)};
      for (int i = 0; i < 32; i++)
        data[255 - 8 * i -: 8] = window.octet(24 + i);

      reply = new_copy(window, parsed, KIND_REPLY);
      reply.last = 1;
      status = STATUS_BAD;
      result = 0;

      case (opcode)
        OPCODE_READ: begin
          case (table_id)
            TABLE_FLOW:
              if (address < FLOW_ENTRIES) begin
                result = flow[address];
                status = STATUS_DONE;
              end
            TABLE_TUNNEL:
              if (address < TUNNEL_ENTRIES) begin
                result = tunnel[address];
                reply.reply_free = !tunnel_known[address];
                status = STATUS_DONE;
              end
            TABLE_FLOOD:
              if (address < FLOOD_WORDS) begin
                result = flood[address];
                reply.reply_free = !flood_known[address];
                status = STATUS_DONE;
              end
            TABLE_REGISTER:
              if (read_register(lane, address, result))
                status = STATUS_DONE;
            default: ;
          endcase
        end

        OPCODE_WRITE: begin
          case (table_id)
            TABLE_FLOW:
              if (address < FLOW_ENTRIES) begin
                changes.push_back(change_of(TABLE_FLOW, address, flow[address], data[127:0], 1));
                flow[address] = data[127:0];
                hit[address] = 0;
                status = STATUS_DONE;
              end
            TABLE_TUNNEL:
              if (address < TUNNEL_ENTRIES) begin
                changes.push_back(change_of(TABLE_TUNNEL, address, tunnel[address], data, tunnel_known[address]));
                tunnel[address] = data;
                tunnel_known[address] = 1;
                status = STATUS_DONE;
              end
            TABLE_FLOOD:
              if (address < FLOOD_WORDS) begin
                changes.push_back(change_of(TABLE_FLOOD, address, flood[address], data[63:0], flood_known[address]));
                flood[address] = data[63:0];
                flood_known[address] = 1;
                status = STATUS_DONE;
              end
            TABLE_REGISTER: begin
              logic [255:0] earlier;
              if (read_register(lane, address, earlier) && write_register(address, data)) begin
                changes.push_back(change_of(TABLE_REGISTER, address, earlier, data, 1));
                status = STATUS_DONE;
              end
            end
            default: ;
          endcase
        end

        OPCODE_INSERT, OPCODE_DELETE: begin
          if (table_id == TABLE_FLOW) begin
            key = data[71:0];
            a = place_a(key);
            b = place_b(key);
            place = find(key);
            if (opcode == OPCODE_INSERT) begin
              if (place < 0 && !flow[a][127])
                place = a;
              else if (place < 0 && !flow[b][127])
                place = b;
              if (place < 0) begin
                status = STATUS_FULL;
              end else begin
                changes.push_back(change_of(TABLE_FLOW, place, flow[place], 0, 1));
                flow[place] = data[127:0];
                flow[place][127] = 1'b1;
                flow[place][105:102] = 4'h0;
                changes[$].later = flow[place];
                result = place;
                status = STATUS_DONE;
              end
            end else begin
              if (place < 0) begin
                status = STATUS_NOT_FOUND;
              end else begin
                changes.push_back(change_of(TABLE_FLOW, place, flow[place], 0, 1));
                flow[place][127] = 1'b0;
                changes[$].later = flow[place];
                result = place;
                status = STATUS_DONE;
              end
            end
          end
        end

        default: ;
      endcase

      for (int i = 0; i < 6; i++) begin
        reply.reply[i] = window.octet(6 + i);
        reply.reply[6 + i] = window.octet(i);
      end
      reply.reply[12] = 8'h88;
      reply.reply[13] = 8'hb5;
      reply.reply[14] = opcode | 8'h80;
      reply.reply[15] = tag;
      reply.reply[16] = status;
      for (int i = 0; i < 32; i++)
        reply.reply[24 + i] = result[255 - 8 * i -: 8];
      return reply;
    endfunction

    // An undone write of a tunnel entry or flood word that was never written leaves it unknown again,
    // so that a read of it may show any value.
    function void undo(hpe_change change);
      case (change.table_id)
        TABLE_FLOW:   flow[change.address] = change.earlier[127:0];
        TABLE_TUNNEL: begin
          tunnel[change.address] = change.earlier;
          tunnel_known[change.address] = change.known_before;
        end
        TABLE_FLOOD: begin
          flood[change.address] = change.earlier[63:0];
          flood_known[change.address] = change.known_before;
        end
        default:      void'(write_register(change.address, change.earlier));
      endcase
    endfunction

    function void redo(hpe_change change);
      case (change.table_id)
        TABLE_FLOW:   flow[change.address] = change.later[127:0];
        TABLE_TUNNEL: begin
          tunnel[change.address] = change.later;
          tunnel_known[change.address] = 1;
        end
        TABLE_FLOOD: begin
          flood[change.address] = change.later[63:0];
          flood_known[change.address] = 1;
        end
        default:      void'(write_register(change.address, change.later));
      endcase
    endfunction

    // AGING
    // Visit n of a pass goes to bank n mod 8 and index n div 8.
    function int visit_address(int visit);
      return 256 * (visit % 8) + visit % FLOW_ENTRIES / 8;
    endfunction

    function int sweep_interval();
      return age_control[31:16] < 2 ? 2 : age_control[31:16];
    endfunction

    function void age_sweep(int first, int visits);
      for (int visit = first; visit < first + visits; visit++)
        age_visit(visit_address(visit));
    endfunction

    function void age_visit(int address);
      logic [3:0] limit;
      logic [3:0] age;
      limit = age_control[7:4] == 0 ? 4'd15 : age_control[7:4];
      if (!flow[address][127])
        return;
      if (hit[address]) begin
        flow[address][105:102] = 0;
        hit[address] = 0;
        return;
      end
      age = flow[address][105:102] + 1;
      flow[address][105:102] = age;
      if (age >= limit) begin
        flow[address][127] = 1'b0;
        flow[address][105:102] = 0;
      end
    endfunction
  endclass

endpackage
