// Self-checking testbench of the lane configuration unit against a behavioural maintenance engine.
module hpe_lane_config_tb;
  import hpe_pkg::*;

  parameter int SEED = 1;
  parameter int COMMANDS = 1500;

  // CLOCKS
  logic clk_core = 1'b0;
  logic clk_tbl = 1'b0;

  always #1 clk_core = ~clk_core;

  always @(posedge clk_core)
    clk_tbl <= ~clk_tbl;

  // DUT
  logic         rst_core_n = 1'b0;
  logic         rst_tbl_n = 1'b0;
  logic         core_rst_n;
  logic         tbl_rst_n;
  logic         core_rst_tbl_n;
  logic         tbl_rst_core_n;
  logic         shared_edge_next;
  logic         config_start = 1'b0;
  logic [3:0]   config_slot = '0;
  logic         config_release = 1'b0;
  logic         config_idle;
  logic         config_done;
  logic         config_abort;
  logic [23:0]  config_reply;
  logic [255:0] config_data;
  logic [3:0]   rd_b_slot;
  logic [2:0]   rd_b_beat;
  logic [127:0] rd_b_data;
  logic         cf_req_valid;
  logic         cf_req_first;
  logic         cf_req_last;
  logic [63:0]  cf_req_data;
  logic         cf_rsp_valid = 1'b0;
  logic         cf_rsp_first = 1'b0;
  logic         cf_rsp_last = 1'b0;
  logic [63:0]  cf_rsp_data = '0;
  logic [47:0]  src_mac;
  logic [31:0]  src_ipv4;
  logic [127:0] src_ipv6;
  logic [11:0]  exception_dest;
  logic [4:0]   pulse = '0;

  hpe_lane_reset u_reset (
    .clk_core         (clk_core),
    .clk_tbl          (clk_tbl),
    .scan_mode        (1'b0),
    .rst_core_n       (rst_core_n),
    .rst_tbl_n        (rst_tbl_n),
    .core_rst_n       (core_rst_n),
    .tbl_rst_n        (tbl_rst_n),
    .core_rst_tbl_n   (core_rst_tbl_n),
    .tbl_rst_core_n   (tbl_rst_core_n),
    .shared_edge_next (shared_edge_next),
    .accept_enable    ()
  );

  hpe_lane_config dut (
    .clk_core         (clk_core),
    .clk_tbl          (clk_tbl),
    .scan_mode        (1'b0),
    .core_rst_n       (core_rst_n),
    .tbl_rst_n        (tbl_rst_n),
    .core_rst_tbl_n   (core_rst_tbl_n),
    .shared_edge_next (shared_edge_next),
    .scan_en          (1'b0),
    .config_start     (config_start),
    .config_slot      (config_slot),
    .config_release   (config_release),
    .config_idle      (config_idle),
    .config_done      (config_done),
    .config_abort     (config_abort),
    .config_reply     (config_reply),
    .config_data      (config_data),
    .rd_b_slot        (rd_b_slot),
    .rd_b_beat        (rd_b_beat),
    .rd_b_data        (rd_b_data),
    .cf_req_valid     (cf_req_valid),
    .cf_req_first     (cf_req_first),
    .cf_req_last      (cf_req_last),
    .cf_req_data      (cf_req_data),
    .cf_rsp_valid     (cf_rsp_valid),
    .cf_rsp_first     (cf_rsp_first),
    .cf_rsp_last      (cf_rsp_last),
    .cf_rsp_data      (cf_rsp_data),
    .src_mac          (src_mac),
    .src_ipv4         (src_ipv4),
    .src_ipv6         (src_ipv6),
    .exception_dest   (exception_dest),
    .count_malformed  (pulse[0]),
    .count_lost       (pulse[1]),
    .count_exception  (pulse[2]),
    .count_window     (pulse[3]),
    .count_copy       (pulse[4])
  );

  int errors = 0;
  int core_cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("ERROR core cycle %0d: %s", core_cycle, text);
  endtask

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // WINDOW STORE
  logic [127:0] store [16][8];

  assign rd_b_data = store[rd_b_slot][rd_b_beat];

  function automatic logic [7:0] window_byte(input int slot, input int n);
    return store[slot][n / 16][8*(n % 16) +: 8];
  endfunction

  function automatic logic [63:0] window_word(input int slot, input int first);
    logic [63:0] word;
    for (int i = 0; i < 8; i++)
      word[63 - 8*i -: 8] = window_byte(slot, first + i);
    return word;
  endfunction

  task automatic write_command(input int slot, input logic [7:0] opcode, input logic [7:0] tag,
                               input logic [7:0] table_id, input logic [31:0] address);
    for (int b = 0; b < 8; b++)
      store[slot][b] = {$urandom, $urandom, $urandom, $urandom};
    store[slot][0][8*14 +: 8] = opcode;
    store[slot][0][8*15 +: 8] = tag;
    store[slot][1][8*0 +: 8] = table_id;
    store[slot][1][8*2 +: 8] = address[31:24];
    store[slot][1][8*3 +: 8] = address[23:16];
    store[slot][1][8*4 +: 8] = address[15:8];
    store[slot][1][8*5 +: 8] = address[7:0];
  endtask

  // LANE COUNTERS
  // Pulses on any core edge; the model keeps the exact totals.
  int counted [5];
  int pulse_share = 30;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      pulse <= '0;
      foreach (counted[c])
        counted[c] = 0;
    end else begin
      for (int c = 0; c < 5; c++) begin
        if (pulse[c])
          counted[c]++;
        pulse[c] <= ($urandom_range(99, 0) < pulse_share);
      end
    end
  end

  // MAINTENANCE ENGINE MODEL
  // Commands are checked word by word against the window. Replies, aborts and
  // register broadcasts go out one message at a time.
  logic [63:0]  message_words[$];
  logic [2:0]   message_last[$];
  int           words_seen = 0;
  logic [63:0]  command[5];
  logic         command_ready = 1'b0;
  logic [47:0]  model_mac = '0;
  logic [31:0]  model_ipv4 = '0;
  logic [127:0] model_ipv6 = '0;
  logic [15:0]  model_exception = '0;
  int           commands_sent = 0;
  int           broadcast_share = 3;
  logic         first_word = 1'b1;

  task automatic queue_message(input logic [63:0] words[$]);
    foreach (words[i]) begin
      message_words.push_back(words[i]);
      message_last.push_back({2'b00, i == words.size() - 1});
    end
  endtask

  task automatic queue_broadcast();
    logic [63:0]  words[$];
    logic [255:0] data;
    logic [31:0]  address;
    address = 32'($urandom_range(4, 0));
    data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
    case (address)
      32'd0: begin data = {208'd0, data[47:0]}; model_mac = data[47:0]; end
      32'd1: begin data = {224'd0, data[31:0]}; model_ipv4 = data[31:0]; end
      32'd2: begin data = {128'd0, data[127:0]}; model_ipv6 = data[127:0]; end
      32'd3: begin data = {240'd0, data[15:0]}; model_exception = data[15:0]; end
      default: data = {224'd0, data[31:0]};
    endcase
    words.push_back({CF_UPDATE, OP_WRITE | OP_REPLY, 8'h00, ST_OK, address});
    for (int w = 0; w < 4; w++)
      words.push_back(data[255 - 64*w -: 64]);
    queue_message(words);
  endtask

  logic [255:0] expected_data;
  logic [23:0]  expected_reply;
  logic         expected_abort;
  logic         expected_local;
  int           reply_delay = -1;

  always @(posedge clk_tbl) begin
    cf_rsp_valid <= 1'b0;
    cf_rsp_first <= 1'b0;
    cf_rsp_last <= 1'b0;
    if (!rst_tbl_n) begin
      message_words.delete();
      message_last.delete();
      words_seen = 0;
      reply_delay = -1;
      first_word = 1'b1;
      model_mac = '0;
      model_ipv4 = '0;
      model_ipv6 = '0;
      model_exception = '0;
    end else begin
      if (cf_req_valid) begin
        if (cf_req_first != (words_seen == 0) || cf_req_last != (words_seen == 4))
          fail("command word flags out of place");
        if (words_seen < 5)
          command[words_seen] = cf_req_data;
        words_seen++;
        if (cf_req_last) begin
          words_seen = 0;
          commands_sent++;
          reply_delay = $urandom_range(12, 1);
        end
      end

      if (reply_delay == 0) begin
        logic [63:0]  words[$];
        logic [255:0] data;
        words.delete();
        data = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
        if (expected_abort) begin
          words.push_back({CF_ABORT, command[0][63:56] | OP_REPLY, command[0][55:48], 8'h00, command[0][31:0]});
        end else begin
          words.push_back({CF_REPLY, command[0][63:56] | OP_REPLY, command[0][55:48], expected_reply[7:0], command[0][31:0]});
          for (int w = 0; w < 4; w++)
            words.push_back(data[255 - 64*w -: 64]);
          expected_data = data;
        end
        queue_message(words);
      end
      if (reply_delay >= 0)
        reply_delay--;

      if (message_words.size() == 0 && $urandom_range(99, 0) < broadcast_share)
        queue_broadcast();

      if (message_words.size() > 0) begin
        logic [2:0] last;
        cf_rsp_valid <= 1'b1;
        cf_rsp_data <= message_words.pop_front();
        last = message_last.pop_front();
        cf_rsp_last <= last[0];
        cf_rsp_first <= first_word;
        first_word = last[0];
      end
    end
  end

  // REPLICATE SIDE DRIVER
  // Start and release change only before a core-only edge, as the replicate
  // unit drives them.
  int    done_commands = 0;
  int    local_answers = 0;
  int    counter_at_start [5];
  int    slot_now = 0;
  logic  waiting = 1'b0;
  logic  releasing = 1'b0;
  int    wait_cycles = 0;

  task automatic next_command();
    logic [7:0]  opcode;
    logic [7:0]  tag;
    logic [7:0]  table_id;
    logic [31:0] address;
    int          pick;
    slot_now = $urandom_range(15, 0);
    tag = 8'($urandom);
    pick = $urandom_range(99, 0);
    opcode = 8'($urandom_range(5, 1));
    table_id = 8'($urandom_range(3, 0));
    address = 32'($urandom_range(2047, 0));
    expected_local = 1'b0;
    if (pick < 30) begin
      table_id = TBL_REGISTER;
      address = 32'($urandom_range(24, 0));
      if (pick < 20)
        opcode = OP_READ;
    end
    expected_local = (table_id == TBL_REGISTER) && (address > 32'd5);
    write_command(slot_now, opcode, tag, table_id, address);
    expected_abort = !expected_local && ($urandom_range(9, 0) == 0);
    if (expected_local) begin
      logic [7:0] status;
      status = (opcode == OP_READ && address >= 32'h10 && address <= 32'h14) ? ST_OK : ST_BAD;
      expected_reply = {opcode | OP_REPLY, tag, status};
    end else begin
      expected_reply = {opcode | OP_REPLY, tag, 8'($urandom_range(3, 0))};
    end
  endtask

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      config_start <= 1'b0;
      config_release <= 1'b0;
      waiting = 1'b0;
      releasing = 1'b0;
    end else if (!shared_edge_next) begin
      config_start <= 1'b0;
      config_release <= 1'b0;
      if (config_done && !waiting && !releasing)
        fail("answer without a command");
      if (!tbl_rst_core_n) begin
        waiting = 1'b0;
      end else if (releasing) begin
        releasing = 1'b0;
      end else if (!waiting && config_idle && done_commands < COMMANDS) begin
        next_command();
        config_slot <= 4'(slot_now);
        config_start <= 1'b1;
        waiting = 1'b1;
        wait_cycles = 0;
        foreach (counter_at_start[c])
          counter_at_start[c] = counted[c];
      end else if (waiting && config_done) begin
        check_answer();
        waiting = 1'b0;
        releasing = 1'b1;
        config_release <= 1'b1;
        done_commands++;
      end else if (waiting) begin
        wait_cycles++;
        if (wait_cycles > 400) begin
          fail("no answer to a command");
          waiting = 1'b0;
        end
      end
    end
  end

  task automatic check_answer();
    if (expected_local) begin
      local_answers++;
      if (config_abort || config_reply != expected_reply)
        fail($sformatf("lane answer %h, expected %h", config_reply, expected_reply));
      if (expected_reply[7:0] == ST_OK) begin
        int c;
        c = int'(window_byte(slot_now, 21)) - 16;
        if (config_data[255:32] != '0 || int'(config_data[31:0]) < counter_at_start[c]
            || int'(config_data[31:0]) > counted[c])
          fail($sformatf("counter %0d read as %0d, between %0d and %0d expected",
                         c, config_data[31:0], counter_at_start[c], counted[c]));
      end else if (config_data != '0) begin
        fail("refused lane answer carries data");
      end
    end else begin
      if (command[0] != {window_byte(slot_now, 14), window_byte(slot_now, 15), window_byte(slot_now, 16), 8'h00,
                         window_byte(slot_now, 18), window_byte(slot_now, 19), window_byte(slot_now, 20),
                         window_byte(slot_now, 21)})
        fail("command word 0 does not match the window");
      for (int w = 1; w < 5; w++)
        if (command[w] != window_word(slot_now, 16 + 8*w))
          fail($sformatf("command word %0d does not match the window", w));
      if (config_abort != expected_abort)
        fail("abort not reported as sent");
      if (!expected_abort && (config_reply != expected_reply || config_data != expected_data))
        fail($sformatf("reply %h %h not returned as sent %h %h", config_reply, config_data, expected_reply, expected_data));
    end
  endtask

  // REGISTER COPIES
  always @(posedge clk_core) begin
    if (rst_tbl_n && tbl_rst_n && message_words.size() == 0 && !cf_rsp_valid && !dut.response_valid) begin
      if (src_mac != model_mac || src_ipv4 != model_ipv4 || src_ipv6 != model_ipv6
          || exception_dest != model_exception[11:0])
        fail("lane register copies differ from the last broadcasts");
    end
  end

  // STIMULUS
  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("hpe_lane_config_tb.vcd");
      $dumpvars(0, hpe_lane_config_tb);
    end
    void'($urandom(SEED));
    repeat (40) @(posedge clk_core);
    rst_tbl_n <= 1'b1;
    @(posedge clk_tbl);
    rst_core_n <= 1'b1;

    while (done_commands < COMMANDS / 2)
      @(posedge clk_core);

    // A core reset while a command waits drops its answer; a table reset
    // clears the register copies.
    repeat (10) begin
      while (!(waiting && !expected_local && commands_sent > 0 && reply_delay > 2))
        @(posedge clk_core);
      rst_core_n <= 1'b0;
      repeat (34) @(posedge clk_core);
      rst_core_n <= 1'b1;
      repeat ($urandom_range(200, 20)) @(posedge clk_core);
      @(posedge clk_tbl);
      rst_tbl_n <= 1'b0;
      repeat (17) @(posedge clk_tbl);
      rst_tbl_n <= 1'b1;
    end

    while (done_commands < COMMANDS && core_cycle < 400000)
      @(posedge clk_core);
    repeat (50) @(posedge clk_core);

    if (local_answers < COMMANDS / 10)
      fail("too few lane counter commands");
    $display("%0d commands answered, %0d by the lane, %0d sent to the top", done_commands, local_answers, commands_sent);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0)
      $error("hpe_lane_config_tb: %0d errors", errors);
    $finish;
  end

endmodule
