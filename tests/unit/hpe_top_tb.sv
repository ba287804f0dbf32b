// Self-checking testbench of the top's table side, with lane stand-ins on the table ports.
module hpe_top_tb;
  import hpe_pkg::*;
  import hpe_top_bench_pkg::*;

  parameter int SEED = 1;

  // PORTS
  logic         clk_core = 1'b0;
  logic         scan_clk = 1'b0;
  logic         rst_core_n = 1'b1;
  logic         rst_tbl_n = 1'b1;
  logic         rst_mnt_n = 1'b1;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [71:0]  scan_in;
  logic [71:0]  scan_out;
  logic [127:0] rx0_tdata = '0;
  logic [15:0]  rx0_tkeep = '0;
  logic [31:0]  rx0_tuser = '0;
  logic         rx0_tvalid = 1'b0, rx0_tlast = 1'b0, tx0_tready = 1'b1;
  logic         rx0_tready, tx0_tvalid, tx0_tlast;
  logic [127:0] tx0_tdata;
  logic [15:0]  tx0_tkeep;
  logic [31:0]  tx0_tuser;
  logic [127:0] rx1_tdata = '0;
  logic [15:0]  rx1_tkeep = '0;
  logic [31:0]  rx1_tuser = '0;
  logic         rx1_tvalid = 1'b0, rx1_tlast = 1'b0, tx1_tready = 1'b1;
  logic         rx1_tready, tx1_tvalid, tx1_tlast;
  logic [127:0] tx1_tdata;
  logic [15:0]  tx1_tkeep;
  logic [31:0]  tx1_tuser;
  logic [127:0] rx2_tdata = '0;
  logic [15:0]  rx2_tkeep = '0;
  logic [31:0]  rx2_tuser = '0;
  logic         rx2_tvalid = 1'b0, rx2_tlast = 1'b0, tx2_tready = 1'b1;
  logic         rx2_tready, tx2_tvalid, tx2_tlast;
  logic [127:0] tx2_tdata;
  logic [15:0]  tx2_tkeep;
  logic [31:0]  tx2_tuser;
  logic [127:0] rx3_tdata = '0;
  logic [15:0]  rx3_tkeep = '0;
  logic [31:0]  rx3_tuser = '0;
  logic         rx3_tvalid = 1'b0, rx3_tlast = 1'b0, tx3_tready = 1'b1;
  logic         rx3_tready, tx3_tvalid, tx3_tlast;
  logic [127:0] tx3_tdata;
  logic [15:0]  tx3_tkeep;
  logic [31:0]  tx3_tuser;
  logic [127:0] rx4_tdata = '0;
  logic [15:0]  rx4_tkeep = '0;
  logic [31:0]  rx4_tuser = '0;
  logic         rx4_tvalid = 1'b0, rx4_tlast = 1'b0, tx4_tready = 1'b1;
  logic         rx4_tready, tx4_tvalid, tx4_tlast;
  logic [127:0] tx4_tdata;
  logic [15:0]  tx4_tkeep;
  logic [31:0]  tx4_tuser;
  logic [127:0] rx5_tdata = '0;
  logic [15:0]  rx5_tkeep = '0;
  logic [31:0]  rx5_tuser = '0;
  logic         rx5_tvalid = 1'b0, rx5_tlast = 1'b0, tx5_tready = 1'b1;
  logic         rx5_tready, tx5_tvalid, tx5_tlast;
  logic [127:0] tx5_tdata;
  logic [15:0]  tx5_tkeep;
  logic [31:0]  tx5_tuser;
  logic [127:0] rx6_tdata = '0;
  logic [15:0]  rx6_tkeep = '0;
  logic [31:0]  rx6_tuser = '0;
  logic         rx6_tvalid = 1'b0, rx6_tlast = 1'b0, tx6_tready = 1'b1;
  logic         rx6_tready, tx6_tvalid, tx6_tlast;
  logic [127:0] tx6_tdata;
  logic [15:0]  tx6_tkeep;
  logic [31:0]  tx6_tuser;
  logic [127:0] rx7_tdata = '0;
  logic [15:0]  rx7_tkeep = '0;
  logic [31:0]  rx7_tuser = '0;
  logic         rx7_tvalid = 1'b0, rx7_tlast = 1'b0, tx7_tready = 1'b1;
  logic         rx7_tready, tx7_tvalid, tx7_tlast;
  logic [127:0] tx7_tdata;
  logic [15:0]  tx7_tkeep;
  logic [31:0]  tx7_tuser;

  always #500 clk_core = !clk_core;

  // Lane stand-ins read their lane number from their scan inputs.
  always_comb begin
    scan_in = '0;
    for (int l = 0; l < 8; l++)
      scan_in[8 * l +: 3] = 3'(l);
  end

  hpe_top dut (.*);

  // RESULTS
  int passed = 0;
  int failed = 0;

  function automatic void check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      if (failed < 40)
        $display("FAIL %0t: %s", $time, what);
    end
  endfunction

  // TABLE CYCLES
  int cycle = 0;

  always @(posedge dut.clk_tbl)
    cycle <= cycle + 1;

  task automatic wait_tbl(input int count);
    repeat (count) @(posedge dut.clk_tbl);
  endtask

  // TABLE MODELS
  logic [127:0] flow_model   [2048];
  logic [255:0] tunnel_model [256];
  logic [63:0]  flood_model  [256];
  logic         model_known  [2048];

  function automatic logic [10:0] place_a(input logic [71:0] key);
    return {1'b0, hash_a(key)};
  endfunction

  function automatic logic [10:0] place_b(input logic [71:0] key);
    return {1'b1, hash_b(key)};
  endfunction

  function automatic logic [127:0] make_entry(input logic [71:0] key, input logic [1:0] action, input logic [7:0] tunnel,
                                              input logic [11:0] vm_port, input logic [7:0] flood);
    logic [127:0] entry;
    entry = '0;
    entry[71:0] = key;
    entry[73:72] = action;
    entry[81:74] = tunnel;
    entry[93:82] = vm_port;
    entry[101:94] = flood;
    return entry;
  endfunction

  function automatic logic [127:0] with_valid(input logic [127:0] entry, input logic [3:0] age);
    logic [127:0] stored;
    stored = entry;
    stored[127] = 1'b1;
    stored[105:102] = age;
    return stored;
  endfunction

  // Expected {hit, fields} of a lookup against the model.
  function automatic logic [30:0] expected_lookup(input logic [71:0] key);
    logic [127:0] entry_a;
    logic [127:0] entry_b;
    entry_a = flow_model[place_a(key)];
    entry_b = flow_model[place_b(key)];
    if (entry_a[127] && entry_a[71:0] == key)
      return {1'b1, entry_a[101:72]};
    if (entry_b[127] && entry_b[71:0] == key)
      return {1'b1, entry_b[101:72]};
    return 31'd0;
  endfunction

  // CONFIGURATION MESSAGES
  typedef struct packed {
    logic [319:0] words;    // word 0 in 319:256
    logic [2:0]   count;
  } message_t;

  message_t replies [8][$];
  message_t updates [8][$];

  for (genvar l = 0; l < 8; l++) begin : g_message
    message_t current;
    always @(posedge dut.clk_tbl) begin
      if (dut.lane_cf_rsp_valid[l]) begin
        if (dut.cf_rsp_first) begin
          current.words = {dut.cf_rsp_data, 256'd0};
          current.count = 3'd1;
        end else begin
          current.words[319 - 64 * current.count -: 64] = dut.cf_rsp_data;
          current.count = current.count + 3'd1;
        end
        if (dut.cf_rsp_last) begin
          if (current.words[319:312] == CF_UPDATE)
            updates[l].push_back(current);
          else
            replies[l].push_back(current);
        end
      end
    end
  end

  // Sends one command on a lane and waits for its reply or abort.
  task automatic command(input int lane, input logic [7:0] opcode, input logic [7:0] table_id, input logic [31:0] address,
                         input logic [255:0] data, output message_t reply);
    logic [63:0] words [5];
    int waited;
    words[0] = {opcode, 8'h5a, table_id, 8'h00, address};
    words[1] = data[255:192];
    words[2] = data[191:128];
    words[3] = data[127:64];
    words[4] = data[63:0];
    for (int w = 0; w < 5; w++) begin
      @(posedge dut.clk_tbl);
      #1;
      cf_req_valid[lane] = 1'b1;
      cf_req_first[lane] = w == 0;
      cf_req_last[lane] = w == 4;
      cf_req_data[lane] = words[w];
    end
    @(posedge dut.clk_tbl);
    #1;
    cf_req_valid[lane] = 1'b0;
    cf_req_first[lane] = 1'b0;
    cf_req_last[lane] = 1'b0;
    waited = 0;
    while (replies[lane].size() == 0 && waited < 4000) begin
      @(posedge dut.clk_tbl);
      waited++;
    end
    check(replies[lane].size() != 0, $sformatf("reply on lane %0d for opcode %0d", lane, opcode));
    reply = '0;
    if (replies[lane].size() != 0)
      reply = replies[lane].pop_front();
    if (reply.words[319:312] == CF_REPLY) begin
      check(reply.count == 3'd5, $sformatf("reply has five words (%0d, %h)", reply.count, reply.words));
      check(reply.words[311:304] == (opcode | OP_REPLY), "reply opcode");
      check(reply.words[303:296] == 8'h5a, "reply tag");
      check(reply.words[287:256] == address, "reply address");
    end
  endtask

  function automatic logic [7:0] status_of(input message_t reply);
    return reply.words[295:288];
  endfunction

  // LOOKUP LANES
  // Mode 0 is off, 1 draws keys from the pool at random, 2 sends the same key on every lane every
  // fourth cycle, 3 sends key_hot from lane 0 every eighth cycle.
  int            lookup_mode = 0;
  logic [71:0]   key_pool [32];
  int            pool_size = 0;
  logic [71:0]   key_lockstep;
  int            latency_min = 1000;
  int            latency_max = 0;
  int            responses = 0;
  logic          check_results = 1'b1;
  int            split_offset = 0;

  logic [3:0]    outstanding [8] = '{default: '0};

  for (genvar l = 0; l < 8; l++) begin : g_lookup
    int          issued_at [4];
    logic [30:0] expected [4];
    logic [71:0] issued_key [4];
    int          unsigned random_state = 32'(SEED * 977 + l * 131 + 7);

    function automatic int unsigned next_random();
      random_state = random_state * 1103515245 + 12345;
      return random_state >> 8;
    endfunction

    always @(posedge dut.clk_tbl) begin
      logic [1:0] tag;
      logic [71:0] key;
      bit issue;
      int latency;
      // response of the cycle that ends at this edge; the lane result register captures it now
      if (dut.lane_lk_rsp_valid[l]) begin
        tag = dut.lane_lk_rsp_tag[l];
        latency = cycle - issued_at[tag];
        check(outstanding[l][tag], $sformatf("lane %0d response to an outstanding tag", l));
        if (check_results)
          check({dut.lane_lk_rsp_hit[l], dut.lane_lk_rsp_fields[l]} == expected[tag],
                $sformatf("lane %0d key %h result %b %h expected %h", l, issued_key[tag], dut.lane_lk_rsp_hit[l],
                          dut.lane_lk_rsp_fields[l], expected[tag]));
        check(latency >= 5, $sformatf("lane %0d answered no earlier than four cycles after the request (%0d)", l, latency));
        if (latency < latency_min)
          latency_min = latency;
        if (latency > latency_max)
          latency_max = latency;
        responses++;
        outstanding[l][tag] = 1'b0;
      end
      issue = 1'b0;
      key = '0;
      case (lookup_mode)
        1: begin
          issue = (next_random() % 3) != 0;
          key = key_pool[next_random() % pool_size];
        end
        2: begin
          issue = cycle % 4 == 0;
          key = key_lockstep;
        end
        3: begin
          issue = l == 0 && cycle % 8 == 0;
          key = key_lockstep;
        end
        4: begin
          if (l < 2) begin
            issue = cycle % 16 == (l == 0 ? 0 : split_offset);
            key = key_lockstep;
          end else begin
            issue = (next_random() % 2) != 0;
            key = key_pool[next_random() % pool_size];
          end
        end
        default: issue = 1'b0;
      endcase
      if ((outstanding[l][0] + outstanding[l][1] + outstanding[l][2] + outstanding[l][3]) >= 2)
        issue = 1'b0;
      tag = 2'd0;
      for (int t = 3; t >= 0; t--) begin
        if (!outstanding[l][t])
          tag = 2'(t);
      end
      lk_req_valid[l] <= issue;
      if (issue) begin
        lk_req_tag[l] <= tag;
        lk_req_key[l] <= key;
        lk_req_hash_a[l] <= hash_a(key);
        lk_req_hash_b[l] <= hash_b(key);
        outstanding[l][tag] = 1'b1;
        issued_at[tag] = cycle;
        expected[tag] = expected_lookup(key);
        issued_key[tag] = key;
      end
    end
  end

  task automatic drain_lookups();
    lookup_mode = 0;
    wait_tbl(40);
    for (int l = 0; l < 8; l++)
      check(outstanding[l] == 4'd0, $sformatf("lane %0d lookups all answered", l));
  endtask

  // TUNNEL AND FLOOD LANES
  // Each lane reads in every slot that its strobe opens, and checks the data four cycles on.
  bit            table_reads = 1'b0;
  int            strobes [8];
  int            table_responses = 0;
  logic [255:0]  tunnel_before [256];
  logic [63:0]   flood_before  [256];

  for (genvar l = 0; l < 8; l++) begin : g_table
    int          expect_at [$];
    logic [7:0]  expect_index [$];
    logic [7:0]  index;
    int          unsigned random_state = 32'(SEED * 31 + l * 17 + 3);

    always @(posedge dut.clk_tbl) begin
      // strobe of the cycle that ends at this edge opens the request register now
      if (dut.lane_tf_slot[l])
        strobes[l]++;
      tn_req_valid[l] <= 1'b0;
      fl_req_valid[l] <= 1'b0;
      if (table_reads && dut.lane_tf_slot[l]) begin
        random_state = random_state * 1103515245 + 12345;
        index = 8'(random_state >> 12) & 8'h0f;
        tn_req_valid[l] <= 1'b1;
        tn_req_index[l] <= index;
        fl_req_valid[l] <= 1'b1;
        fl_req_index[l] <= index;
        expect_at.push_back(cycle + 5);
        expect_index.push_back(index);
      end
      check(dut.lane_tn_rsp_valid[l] == (expect_at.size() != 0 && expect_at[0] == cycle),
            $sformatf("lane %0d tunnel data exactly four cycles after its request", l));
      check(dut.lane_fl_rsp_valid[l] == dut.lane_tn_rsp_valid[l], "flood data with tunnel data");
      if (expect_at.size() != 0 && expect_at[0] == cycle) begin
        check(dut.tn_rsp_data[l / 4] == tunnel_model[expect_index[0]] || dut.tn_rsp_data[l / 4] == tunnel_before[expect_index[0]],
              $sformatf("lane %0d tunnel entry %0d whole", l, expect_index[0]));
        check(dut.fl_rsp_data[l / 4] == flood_model[expect_index[0]] || dut.fl_rsp_data[l / 4] == flood_before[expect_index[0]],
              $sformatf("lane %0d flood word %0d whole", l, expect_index[0]));
        table_responses++;
        void'(expect_at.pop_front());
        void'(expect_index.pop_front());
      end
    end
  end

  // STROBE PATTERN
  // Lanes L and L+4 share a slot, and lane L opens one cycle after lane L-1.
  int half_strobes = 0;

  always @(posedge dut.clk_tbl) begin
    half_strobes <= half_strobes + $countones(dut.lane_tf_slot[3:0]);
    if (dut.table_rst_n) begin
      for (int l = 0; l < 4; l++)
        check(dut.lane_tf_slot[l] == dut.lane_tf_slot[l + 4], "copies share the slot pattern");
      check($countones(dut.lane_tf_slot[3:0]) <= 1, "one slot per cycle");
    end
  end

  // RESETS
  task automatic reset_all();
    rst_core_n = 1'b0;
    rst_tbl_n = 1'b0;
    rst_mnt_n = 1'b0;
    repeat (40) @(posedge clk_core);
    #1;
    rst_core_n = 1'b1;
    rst_tbl_n = 1'b1;
    rst_mnt_n = 1'b1;
  endtask

  task automatic wait_cleared();
    int waited;
    waited = 0;
    while (dut.bank_clearing != 8'd0 && waited < 1000) begin
      wait_tbl(1);
      waited++;
    end
    check(dut.bank_clearing == 8'd0, "clear sweep ends");
  endtask

  // TESTS
  message_t reply;
  logic [71:0] keys [16];
  logic [127:0] entry;
  logic [255:0] data;
  int clear_start;
  int clear_end;
  int half_strobes_before;

  task automatic test_registers();
    int updates_before [8];
    for (int l = 0; l < 8; l++)
      updates_before[l] = updates[l].size();
    command(5, OP_WRITE, TBL_REGISTER, REG_SRC_MAC, 256'h0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0000_0a0b_0c0d_0e0f, reply);
    check(status_of(reply) == ST_OK, "register write status");
    check(reply.words[255:0] == 256'd0, "register write reply data zero");
    for (int l = 0; l < 8; l++) begin
      check(updates[l].size() == updates_before[l] + 1, $sformatf("broadcast on lane %0d", l));
      if (updates[l].size() != 0) begin
        check(updates[l][$].words[255:0] == 256'h0a0b_0c0d_0e0f, "broadcast data");
        check(updates[l][$].words[287:256] == REG_SRC_MAC, "broadcast address");
      end
    end
    command(2, OP_READ, TBL_REGISTER, REG_SRC_MAC, '0, reply);
    check(status_of(reply) == ST_OK && reply.words[255:0] == 256'h0a0b_0c0d_0e0f, "register read back");
    command(2, OP_WRITE, TBL_REGISTER, REG_STATUS, '1, reply);
    check(status_of(reply) == ST_BAD, "status register is read only");
    command(2, OP_READ, TBL_REGISTER, REG_STATUS, '0, reply);
    check(status_of(reply) == ST_OK && reply.words[255:0] == 256'd0, "status read after the sweep");
    command(2, 8'd9, TBL_FLOW, 0, '0, reply);
    check(status_of(reply) == ST_BAD, "bad opcode");
    command(2, OP_READ, 8'd7, 0, '0, reply);
    check(status_of(reply) == ST_BAD, "bad table");
    command(2, OP_READ, TBL_FLOW, 2048, '0, reply);
    check(status_of(reply) == ST_BAD, "bad flow address");
    command(2, OP_INSERT, TBL_TUNNEL, 0, '0, reply);
    check(status_of(reply) == ST_BAD, "insert outside the flow table");
  endtask

  task automatic test_tunnel_flood();
    for (int i = 0; i < 16; i++) begin
      data = {64'(i) * 64'h0101_0101_0101_0101, 64'hfeed_0000 + 64'(i), 64'(SEED), 64'h1234_5678_0000_0000 | 64'(i)};
      command(i % 8, OP_WRITE, TBL_TUNNEL, 32'(i), data, reply);
      check(status_of(reply) == ST_OK, "tunnel write");
      tunnel_model[i] = data;
      tunnel_before[i] = data;
      command((i + 3) % 8, OP_WRITE, TBL_FLOOD, 32'(i), {192'd0, 64'hffff_0000_8000_0000 | 64'(i)}, reply);
      check(status_of(reply) == ST_OK, "flood write");
      flood_model[i] = 64'hffff_0000_8000_0000 | 64'(i);
      flood_before[i] = flood_model[i];
    end
    for (int i = 0; i < 16; i += 5) begin
      command(7, OP_READ, TBL_TUNNEL, 32'(i), '0, reply);
      check(reply.words[255:0] == tunnel_model[i], $sformatf("tunnel read %0d", i));
      command(6, OP_READ, TBL_FLOOD, 32'(i), '0, reply);
      check(reply.words[255:0] == {192'd0, flood_model[i]}, $sformatf("flood read %0d", i));
    end
    command(6, OP_WRITE, TBL_TUNNEL, 256, '0, reply);
    check(status_of(reply) == ST_BAD, "bad tunnel address");
  endtask

  task automatic insert_key(input int lane, input logic [127:0] new_entry, input logic [7:0] status, input logic [10:0] address);
    command(lane, OP_INSERT, TBL_FLOW, 0, {128'd0, new_entry}, reply);
    check(status_of(reply) == status, $sformatf("insert status %0d expected %0d", status_of(reply), status));
    if (status == ST_OK) begin
      check(reply.words[255:0] == {245'd0, address}, $sformatf("insert address %h expected %h", reply.words[10:0], address));
      flow_model[address] = {1'b1, 21'd0, 4'd0, new_entry[101:0]};
    end
  endtask

  task automatic flow_write(input int lane, input logic [10:0] address, input logic [127:0] new_entry);
    command(lane, OP_WRITE, TBL_FLOW, 32'(address), {128'd0, new_entry}, reply);
    check(status_of(reply) == ST_OK, "flow write status");
    flow_model[address] = new_entry;
  endtask

  task automatic test_flow_commands();
    for (int i = 0; i < 16; i++)
      keys[i] = {24'h00_10_00 + 24'(i), 48'h02_00_00_00_00_00 + 48'(i * 7)};
    // keys 0 to 7 go to place A
    for (int i = 0; i < 8; i++)
      insert_key(i, make_entry(keys[i], 2'(i % 4), 8'(i), 12'(100 + i), 8'(i)), ST_OK, place_a(keys[i]));
    // keys 8 to 11 find place A taken by another key and go to place B
    for (int i = 8; i < 12; i++) begin
      flow_write(i % 8, place_a(keys[i]), with_valid(make_entry(keys[i] ^ 72'h1, ACT_DROP, 8'd0, 12'd0, 8'd0), 4'd3));
      insert_key(i % 8, make_entry(keys[i], ACT_LOCAL, 8'(i), 12'(200 + i), 8'(i)), ST_OK, place_b(keys[i]));
    end
    // a second insert of a key overwrites it in place
    insert_key(3, make_entry(keys[9], ACT_TUNNEL, 8'h99, 12'h999, 8'h19), ST_OK, place_b(keys[9]));
    insert_key(4, make_entry(keys[2], ACT_FLOOD, 8'h22, 12'h222, 8'h2), ST_OK, place_a(keys[2]));
    // both places taken by other keys
    flow_write(1, place_a(keys[12]), with_valid(make_entry(keys[12] ^ 72'h2, ACT_DROP, 8'd0, 12'd0, 8'd0), 4'd0));
    flow_write(1, place_b(keys[12]), with_valid(make_entry(keys[12] ^ 72'h4, ACT_DROP, 8'd0, 12'd0, 8'd0), 4'd0));
    insert_key(1, make_entry(keys[12], ACT_LOCAL, 8'd1, 12'd1, 8'd1), ST_FULL, 11'd0);
    // delete from place A and place B, then a missing key
    command(0, OP_DELETE, TBL_FLOW, 0, {128'd0, make_entry(keys[7], 2'd0, 8'd0, 12'd0, 8'd0)}, reply);
    check(status_of(reply) == ST_OK && reply.words[10:0] == place_a(keys[7]), "delete from place A");
    flow_model[place_a(keys[7])] = '0;
    command(0, OP_DELETE, TBL_FLOW, 0, {128'd0, make_entry(keys[11], 2'd0, 8'd0, 12'd0, 8'd0)}, reply);
    check(status_of(reply) == ST_OK && reply.words[10:0] == place_b(keys[11]), "delete from place B");
    flow_model[place_b(keys[11])] = '0;
    command(0, OP_DELETE, TBL_FLOW, 0, {128'd0, make_entry(keys[11], 2'd0, 8'd0, 12'd0, 8'd0)}, reply);
    check(status_of(reply) == ST_NOT_FOUND && reply.words[255:0] == 256'd0, "delete of a missing key");
    // read back every touched entry
    for (int i = 0; i < 13; i++) begin
      command(i % 8, OP_READ, TBL_FLOW, 32'(place_a(keys[i])), '0, reply);
      check(reply.words[127:0] == flow_model[place_a(keys[i])], $sformatf("flow read of place A of key %0d", i));
      command(i % 8, OP_READ, TBL_FLOW, 32'(place_b(keys[i])), '0, reply);
      check(reply.words[127:0] == flow_model[place_b(keys[i])], $sformatf("flow read of place B of key %0d", i));
    end
  endtask

  task automatic test_lookups();
    // one lookup alone
    latency_min = 1000;
    latency_max = 0;
    key_lockstep = keys[1];
    lookup_mode = 3;
    wait_tbl(24);
    drain_lookups();
    check(latency_min == 5 && latency_max == 5, $sformatf("round trip %0d to %0d cycles alone", latency_min, latency_max));
    $display("lookup round trip alone: %0d clk_tbl cycles", latency_max);

    // all lanes on one key, one request per lane every fourth cycle
    for (int k = 0; k < 3; k++) begin
      latency_min = 1000;
      latency_max = 0;
      responses = 0;
      key_lockstep = k == 0 ? keys[4] : (k == 1 ? keys[10] : keys[13]);
      lookup_mode = 2;
      wait_tbl(200);
      drain_lookups();
      check(latency_max == 5 && latency_min == 5, $sformatf("all lanes on key %0d: round trip %0d to %0d", k, latency_min, latency_max));
      check(responses >= 8 * 49, "all lanes answered every request");
      $display("eight lanes on one key (%s): %0d responses, round trip %0d to %0d", k == 0 ? "place A" : (k == 1 ? "place B" : "absent"),
               responses, latency_min, latency_max);
    end

    // two lanes on one key whose halves answer at different times, against traffic on its bank of half A
    pool_size = 0;
    for (int i = 0; pool_size < 16; i++) begin
      logic [71:0] other;
      other = {24'h00_77_00, 48'(i * 13 + 5)};
      if (hash_a(other) >> 8 == hash_a(keys[9]) >> 8 && hash_a(other) != hash_a(keys[9])) begin
        key_pool[pool_size] = other;
        pool_size++;
      end
    end
    key_pool[0] = keys[9] ^ 72'h10_0000;
    for (int offset = 0; offset < 4; offset++) begin
      key_lockstep = offset % 2 == 0 ? keys[9] : keys[3];
      split_offset = offset;
      latency_max = 0;
      responses = 0;
      lookup_mode = 4;
      wait_tbl(400);
      drain_lookups();
      check(responses > 300 && latency_max < 20, $sformatf("split halves at offset %0d", offset));
      $display("two lanes on one key, offset %0d: %0d responses, longest round trip %0d", offset, responses, latency_max);
    end

    // random keys from every lane: shared halves, bank conflicts and combining
    pool_size = 0;
    for (int i = 0; i < 16; i++) begin
      key_pool[pool_size] = keys[i];
      pool_size++;
    end
    for (int i = 0; i < 8; i++) begin
      key_pool[pool_size] = keys[i] ^ 72'h0f_0000_0000_0000_0000;
      pool_size++;
    end
    latency_min = 1000;
    latency_max = 0;
    responses = 0;
    lookup_mode = 1;
    wait_tbl(3000);
    drain_lookups();
    $display("random lookups: %0d responses, round trip %0d to %0d", responses, latency_min, latency_max);
    check(responses > 6000, "random lookups flow");
  endtask

  task automatic test_slots();
    for (int l = 0; l < 8; l++)
      strobes[l] = 0;
    table_reads = 1'b1;
    wait_tbl(400);
    for (int l = 0; l < 8; l++)
      check(strobes[l] == 100, $sformatf("lane %0d has a strobe every fourth cycle (%0d in 400)", l, strobes[l]));
    // maintenance writes while every lane reads in every slot
    half_strobes_before = half_strobes;
    clear_start = cycle;
    for (int i = 0; i < 4; i++) begin
      data = {4{64'hc0de_0000_0000_0000 | 64'(i)}};
      tunnel_before[i] = tunnel_model[i];
      tunnel_model[i] = data;
      command(i, OP_WRITE, TBL_TUNNEL, 32'(i), data, reply);
      flood_before[i + 4] = flood_model[i + 4];
      flood_model[i + 4] = 64'hf100_d000_0000_0000 | 64'(i);
      command(i + 4, OP_WRITE, TBL_FLOOD, 32'(i + 4), {192'd0, flood_model[i + 4]}, reply);
      wait_tbl(8);
      tunnel_before[i] = tunnel_model[i];
      flood_before[i + 4] = flood_model[i + 4];
    end
    wait_tbl(16);
    check(half_strobes - half_strobes_before == (cycle - clear_start) - 8,
          $sformatf("eight maintenance writes take eight slots (%0d strobes in %0d cycles)", half_strobes - half_strobes_before,
                    cycle - clear_start));
    table_reads = 1'b0;
    wait_tbl(10);
    $display("tunnel and flood reads: %0d responses", table_responses);
  endtask

  task automatic test_aging();
    int hot;
    // interval 1, limit 2: an entry without a hit is cleared on its second visit
    command(0, OP_WRITE, TBL_REGISTER, REG_AGE_CONTROL, {224'd0, 16'd1, 8'd0, 4'd2, 3'd0, 1'b1}, reply);
    check(status_of(reply) == ST_OK, "aging enabled");
    key_lockstep = keys[0];
    check_results = 1'b0;
    lookup_mode = 3;
    wait_tbl(3 * 4096 + 200);
    lookup_mode = 0;
    wait_tbl(40);
    command(0, OP_WRITE, TBL_REGISTER, REG_AGE_CONTROL, 256'd0, reply);
    check_results = 1'b1;
    hot = place_a(keys[0]);
    command(1, OP_READ, TBL_FLOW, 32'(hot), '0, reply);
    check(reply.words[127] && reply.words[71:0] == keys[0] && reply.words[105:102] == 4'd0, "entry with hits stays, age zero");
    for (int i = 1; i < 11; i++) begin
      command(2, OP_READ, TBL_FLOW, 32'(place_a(keys[i])), '0, reply);
      check(!reply.words[127] && reply.words[105:102] == 4'd0, $sformatf("entry %0d without hits aged out", i));
      flow_model[place_a(keys[i])][127] = 1'b0;
      flow_model[place_a(keys[i])][105:102] = 4'd0;
    end
    for (int i = 0; i < 2048; i++) begin
      if (i != hot) begin
        flow_model[i][127] = 1'b0;
        flow_model[i][105:102] = 4'd0;
      end
    end
    flow_model[hot][105:102] = 4'd0;
  endtask

  task automatic test_abort();
    int updates_before;
    // a tunnel read in progress when the maintenance reset arrives
    fork
      command(2, OP_READ, TBL_TUNNEL, 3, '0, reply);
      begin
        while (!dut.u_maint.command_valid)
          @(posedge clk_core);
        rst_mnt_n = 1'b0;
        repeat (32) @(posedge clk_core);
        rst_mnt_n = 1'b1;
      end
    join
    check(reply.words[319:312] == CF_ABORT && reply.count == 3'd1, "abort word for the command in progress");
    check(reply.words[311:304] == (OP_READ | OP_REPLY) && reply.words[303:296] == 8'h5a, "abort carries opcode and tag");
    check(dut.u_maint.sweep_address == 11'd0, "sweep restarts at address zero");
    wait_tbl(4);
    check(replies[2].size() == 0, "no reply after the abort");
    // a command sent while the engine is in reset waits for it
    rst_mnt_n = 1'b0;
    fork
      command(3, OP_READ, TBL_TUNNEL, 3, '0, reply);
      begin
        repeat (40) @(posedge clk_core);
        rst_mnt_n = 1'b1;
      end
    join
    check(reply.words[319:312] == CF_REPLY && reply.words[255:0] == tunnel_model[3], "command after the reset is served");
    command(3, OP_READ, TBL_REGISTER, REG_SRC_MAC, '0, reply);
    check(reply.words[47:0] == 48'h0a0b_0c0d_0e0f, "registers kept through the maintenance reset");
    // a reset during a reply lets the reply finish
    updates_before = updates[4].size();
    fork
      command(4, OP_WRITE, TBL_REGISTER, REG_EXCEPTION_PORT, 256'h8005, reply);
      begin
        while (dut.lane_cf_rsp_valid[4] == 1'b0 || updates[4].size() == updates_before)
          @(posedge clk_core);
        while (dut.lane_cf_rsp_valid[4] == 1'b0)
          @(posedge clk_core);
        rst_mnt_n = 1'b0;
        repeat (32) @(posedge clk_core);
        rst_mnt_n = 1'b1;
      end
    join
    check(reply.words[319:312] == CF_REPLY && status_of(reply) == ST_OK, "reply under way finishes");
  endtask

  task automatic test_clear_sweep();
    int served_at;
    int misses;
    // lookups of a present key during the sweep answer miss
    rst_tbl_n = 1'b0;
    repeat (32) @(posedge clk_core);
    rst_tbl_n = 1'b1;
    for (int l = 0; l < 8; l++) begin
      outstanding[l] = '0;
      replies[l].delete();
    end
    while (!dut.bank_rst_n)
      wait_tbl(1);
    clear_start = cycle;
    for (int i = 0; i < 2048; i++)
      flow_model[i] = '0;
    key_lockstep = keys[0];
    lookup_mode = 2;
    fork
      begin
        command(6, OP_READ, TBL_TUNNEL, 5, '0, reply);
        served_at = cycle;
      end
      begin
        while (dut.bank_clearing != 8'd0)
          wait_tbl(1);
        clear_end = cycle;
        lookup_mode = 0;
      end
    join
    drain_lookups();
    misses = responses;
    check(clear_end - clear_start >= 255 && clear_end - clear_start <= 260, $sformatf("sweep takes 256 cycles (%0d)", clear_end - clear_start));
    check(served_at > clear_end, "command waits for the sweep");
    check(reply.words[255:0] == tunnel_model[5], "tunnel table kept through the table reset");
    command(6, OP_READ, TBL_FLOW, 32'(place_a(keys[0])), '0, reply);
    check(reply.words[127:0] == 128'd0, "flow entry cleared");
    command(6, OP_READ, TBL_REGISTER, REG_SRC_MAC, '0, reply);
    check(reply.words[47:0] == 48'd0, "global registers reset by the table reset");
    insert_key(6, make_entry(keys[0], ACT_LOCAL, 8'd5, 12'd55, 8'd5), ST_OK, place_a(keys[0]));
    key_lockstep = keys[0];
    latency_max = 0;
    lookup_mode = 2;
    wait_tbl(40);
    drain_lookups();
    check(latency_max == 5, "lookups after the sweep");
  endtask

  // SEQUENCE
  initial begin
    for (int i = 0; i < 2048; i++)
      flow_model[i] = '0;
    for (int i = 0; i < 256; i++) begin
      tunnel_model[i] = 'x;
      flood_model[i] = 'x;
    end
    for (int l = 0; l < 8; l++)
      strobes[l] = 0;
    reset_all();
    wait_cleared();
    test_registers();
    test_tunnel_flood();
    test_flow_commands();
    test_lookups();
    test_slots();
    test_aging();
    test_abort();
    test_clear_sweep();
    wait_tbl(10);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0)
      $fatal(1, "top testbench failed");
    $finish;
  end

  initial begin
    #200ms;
    $fatal(1, "top testbench timed out");
  end

endmodule
