// Self-checking testbench of the lane lookup side against a behavioural flow table.
module hpe_lane_lookup_tb;
  import hpe_pkg::*;

  parameter int SEED = 1;
  parameter int WINDOWS = 6000;

  // CLOCKS
  // clk_tbl comes from a divider on clk_core as at the top, so both rise in
  // one simulation step with clk_tbl last.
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
  logic         win_valid = 1'b0;
  logic         win_ready;
  logic [3:0]   win_slot = '0;
  logic [1:0]   win_kind = '0;
  logic [71:0]  win_key = '0;
  logic [9:0]   win_hash_a = '0;
  logic [9:0]   win_hash_b = '0;
  logic [15:0]  win_sport = '0;
  logic [6:0]   win_offset = '0;
  logic [7:0]   win_length = '0;
  logic [31:0]  win_tuser = '0;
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
  logic         rs_valid;
  logic         rs_ready = 1'b0;
  logic [3:0]   rs_slot;
  logic [1:0]   rs_kind;
  logic [31:0]  rs_tuser;
  logic [15:0]  rs_sport;
  logic [6:0]   rs_offset;
  logic [7:0]   rs_length;
  logic [23:0]  rs_vni;
  logic         rs_lost;
  logic         rs_hit;
  logic [1:0]   rs_action;
  logic [7:0]   rs_tunnel;
  logic [11:0]  rs_vm_port;
  logic [7:0]   rs_flood;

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

  hpe_lane_lookup dut (
    .clk_core         (clk_core),
    .clk_tbl          (clk_tbl),
    .scan_mode        (1'b0),
    .core_rst_n       (core_rst_n),
    .tbl_rst_n        (tbl_rst_n),
    .core_rst_tbl_n   (core_rst_tbl_n),
    .tbl_rst_core_n   (tbl_rst_core_n),
    .shared_edge_next (shared_edge_next),
    .scan_en          (1'b0),
    .win_valid        (win_valid),
    .win_ready        (win_ready),
    .win_slot         (win_slot),
    .win_kind         (win_kind),
    .win_key          (win_key),
    .win_hash_a       (win_hash_a),
    .win_hash_b       (win_hash_b),
    .win_sport        (win_sport),
    .win_offset       (win_offset),
    .win_length       (win_length),
    .win_tuser        (win_tuser),
    .lk_req_valid     (lk_req_valid),
    .lk_req_tag       (lk_req_tag),
    .lk_req_key       (lk_req_key),
    .lk_req_hash_a    (lk_req_hash_a),
    .lk_req_hash_b    (lk_req_hash_b),
    .lk_rsp_valid     (lk_rsp_valid),
    .lk_rsp_tag       (lk_rsp_tag),
    .lk_rsp_hit       (lk_rsp_hit),
    .lk_rsp_action    (lk_rsp_action),
    .lk_rsp_tunnel    (lk_rsp_tunnel),
    .lk_rsp_vm_port   (lk_rsp_vm_port),
    .lk_rsp_flood     (lk_rsp_flood),
    .rs_valid         (rs_valid),
    .rs_ready         (rs_ready),
    .rs_slot          (rs_slot),
    .rs_kind          (rs_kind),
    .rs_tuser         (rs_tuser),
    .rs_sport         (rs_sport),
    .rs_offset        (rs_offset),
    .rs_length        (rs_length),
    .rs_vni           (rs_vni),
    .rs_lost          (rs_lost),
    .rs_hit           (rs_hit),
    .rs_action        (rs_action),
    .rs_tunnel        (rs_tunnel),
    .rs_vm_port       (rs_vm_port),
    .rs_flood         (rs_flood)
  );

  // FLOW TABLE MODEL
  // The answer is a fixed function of the key, so the checker can predict it.
  function automatic logic [30:0] answer(input logic [71:0] key);
    return {key[0] ^ key[5], key[9:8], key[17:10], key[29:18], key[37:30]};
  endfunction

  typedef struct {
    logic [71:0] key;
    logic [1:0]  tag;
    int          due;
  } request_t;

  request_t    pending[$];
  int          tbl_cycle = 0;
  int          answer_delay_max = 0;     // 0: every answer at the earliest cycle
  int          late_share = 0;           // percent of answers held past a core reset
  int          round_trip_checks = 0;
  int          round_trip_due[$];
  logic [1:0]  round_trip_tag[$];
  int          errors = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("ERROR tbl cycle %0d: %s", tbl_cycle, text);
  endtask

  always @(posedge clk_tbl) begin
    tbl_cycle <= tbl_cycle + 1;
    lk_rsp_valid <= 1'b0;

    if (!rst_tbl_n) begin
      pending.delete();
    end else begin
      // Requests seen at this edge were made in the cycle before, so the
      // earliest answer is on the port three cycles from now.
      if (lk_req_valid) begin
        request_t r;
        if (pending.size() >= 2)
          fail("third outstanding lookup");
        foreach (pending[i])
          if (pending[i].tag == lk_req_tag)
            fail($sformatf("tag %0d reused while outstanding", lk_req_tag));
        if (lk_req_hash_a != hash_a(lk_req_key) || lk_req_hash_b != hash_b(lk_req_key))
          fail("hashes do not belong to the key");
        r.key = lk_req_key;
        r.tag = lk_req_tag;
        r.due = tbl_cycle + 3 + $urandom_range(answer_delay_max, 0);
        if ($urandom_range(99, 0) < late_share)
          r.due = tbl_cycle + 3 + $urandom_range(40, 20);
        pending.push_back(r);
        if (answer_delay_max == 0) begin
          round_trip_due.push_back(tbl_cycle + 5);
          round_trip_tag.push_back(lk_req_tag);
        end
      end

      // One answer per cycle, chosen at random among those that are due.
      begin
        int ready_index[$];
        ready_index.delete();
        foreach (pending[i])
          if (pending[i].due <= tbl_cycle)
            ready_index.push_back(i);
        if (ready_index.size() > 0) begin
          int pick;
          logic [30:0] a;
          pick = ready_index[$urandom_range(ready_index.size() - 1, 0)];
          a = answer(pending[pick].key);
          lk_rsp_valid <= 1'b1;
          lk_rsp_tag <= pending[pick].tag;
          {lk_rsp_hit, lk_rsp_action, lk_rsp_tunnel, lk_rsp_vm_port, lk_rsp_flood} <= a;
          pending.delete(pick);
        end
      end
    end

    // Round trip from the request register to the result register.
    if (round_trip_due.size() > 0 && round_trip_due[0] == tbl_cycle) begin
      if (!dut.result_valid || dut.result_tag != round_trip_tag[0])
        fail("answer not in the result register five cycles after the request");
      round_trip_checks++;
      void'(round_trip_due.pop_front());
      void'(round_trip_tag.pop_front());
    end
  end

  // WINDOW RECORDS
  typedef struct {
    logic [3:0]  slot;
    logic [1:0]  kind;
    logic [71:0] key;
    logic [15:0] sport;
    logic [6:0]  offset;
    logic [7:0]  length;
    logic [31:0] tuser;
    logic        may_be_lost;
  } record_t;

  record_t source[$];
  record_t expected[$];
  int      made = 0;
  int      checked = 0;
  int      lost = 0;
  int      vxlan_share = 70;
  int      ready_share = 70;

  function automatic record_t make_record();
    record_t r;
    r.slot = 4'($urandom_range(15, 0));
    r.kind = ($urandom_range(99, 0) < vxlan_share) ? WIN_VXLAN : 2'($urandom_range(3, 1));
    r.key = 72'({$urandom, $urandom, $urandom});
    r.sport = 16'($urandom);
    r.offset = 7'($urandom_range(94, 50));
    r.length = 8'($urandom_range(128, 64));
    r.tuser = $urandom;
    r.may_be_lost = 1'b0;
    return r;
  endfunction

  task automatic present_head();
    win_valid <= (source.size() > 0);
    if (source.size() > 0) begin
      win_slot <= source[0].slot;
      win_kind <= source[0].kind;
      win_key <= source[0].key;
      win_hash_a <= hash_a(source[0].key);
      win_hash_b <= hash_b(source[0].key);
      win_sport <= source[0].sport;
      win_offset <= source[0].offset;
      win_length <= source[0].length;
      win_tuser <= source[0].tuser;
    end
  endtask

  // Records are presented like the front end queue, stable while waiting. A
  // table reset may lose the lookup of every window taken before it ends.
  always @(posedge clk_core) begin
    rs_ready <= ($urandom_range(99, 0) < ready_share);
    if (!core_rst_n) begin
      source.delete();
      expected.delete();
      win_valid <= 1'b0;
    end else begin
      if (rs_valid && rs_ready) begin
        record_t r;
        if (expected.size() == 0) begin
          fail("result record without a window");
        end else begin
          r = expected.pop_front();
          checked++;
          if (rs_slot != r.slot || rs_kind != r.kind || rs_tuser != r.tuser || rs_sport != r.sport
              || rs_offset != r.offset || rs_length != r.length || rs_vni != r.key[71:48])
            fail($sformatf("record %0d out of order or changed", checked));
          if (rs_lost) begin
            lost++;
            if (r.kind != WIN_VXLAN || !r.may_be_lost)
              fail($sformatf("record %0d marked lost without a table reset", checked));
          end else if (r.kind == WIN_VXLAN
                       && {rs_hit, rs_action, rs_tunnel, rs_vm_port, rs_flood} != answer(r.key)) begin
            fail($sformatf("record %0d has the wrong lookup result", checked));
          end
        end
      end
      if (win_valid && win_ready)
        expected.push_back(source.pop_front());
      if (!tbl_rst_core_n)
        foreach (expected[i])
          expected[i].may_be_lost = 1'b1;
      if (source.size() < 4 && made < WINDOWS) begin
        source.push_back(make_record());
        made++;
      end
      present_head();
    end
  end

  // STIMULUS
  int windows_at_start;
  int cycles_at_start;
  int core_cycle = 0;

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  task automatic wait_windows(input int count);
    int target;
    target = checked + count;
    while (checked < target && made < WINDOWS)
      @(posedge clk_core);
  endtask

  task automatic core_reset();
    repeat ($urandom_range(40, 1)) @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (32 + $urandom_range(8, 0)) @(posedge clk_core);
    rst_core_n <= 1'b1;
  endtask

  task automatic table_reset();
    repeat ($urandom_range(20, 1)) @(posedge clk_tbl);
    rst_tbl_n <= 1'b0;
    repeat (16 + $urandom_range(4, 0)) @(posedge clk_tbl);
    rst_tbl_n <= 1'b1;
  endtask

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("hpe_lane_lookup_tb.vcd");
      $dumpvars(0, hpe_lane_lookup_tb);
    end
    void'($urandom(SEED));
    repeat (40) @(posedge clk_core);
    rst_tbl_n <= 1'b1;
    @(posedge clk_tbl);
    rst_core_n <= 1'b1;

    // Earliest answers: the round trip is checked on every lookup.
    wait_windows(400);

    // Line rate: VXLAN windows only, results always taken.
    vxlan_share = 100;
    ready_share = 100;
    wait_windows(50);
    windows_at_start = checked;
    cycles_at_start = core_cycle;
    wait_windows(1000);
    $display("lookup rate: %0d windows in %0d clk_core cycles",
             checked - windows_at_start, core_cycle - cycles_at_start);
    if ((core_cycle - cycles_at_start) > 8 * (checked - windows_at_start))
      fail("lookups slower than one window every 8 cycles");

    // Answers in any order.
    vxlan_share = 70;
    ready_share = 70;
    answer_delay_max = 6;
    wait_windows(1500);

    // Resets alone, in mid-traffic. Some answers come back after a core
    // reset has ended and must be dropped.
    late_share = 20;
    repeat (6) begin
      core_reset();
      wait_windows(200);
      table_reset();
      wait_windows(200);
    end

    while (checked < made || source.size() > 0) begin
      if (core_cycle > 400000)
        break;
      @(posedge clk_core);
    end
    repeat (20) @(posedge clk_core);

    if (round_trip_checks < 300)
      fail("too few round trip checks");
    if (lost == 0)
      fail("no lookup was lost to a table reset");
    $display("checked %0d records, %0d lost to table resets, %0d round trips", checked, lost, round_trip_checks);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0)
      $error("hpe_lane_lookup_tb: %0d errors", errors);
    $finish;
  end

endmodule
