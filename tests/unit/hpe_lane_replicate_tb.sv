// Self-checking testbench of the lane replicate unit with behavioural tunnel, flood and configuration sides.
module hpe_lane_replicate_tb;
  import hpe_pkg::*;

  parameter int SEED = 1;
  parameter int HELD_WINDOWS = 2;
  parameter int LANE = 1;

  localparam logic [2:0] KIND_TUNNEL    = 3'd0;
  localparam logic [2:0] KIND_LOCAL     = 3'd1;
  localparam logic [2:0] KIND_EXCEPTION = 3'd2;
  localparam logic [2:0] KIND_REPLY     = 3'd3;
  localparam logic [2:0] KIND_RELEASE   = 3'd4;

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
  logic         rs_valid = 1'b0;
  logic         rs_ready;
  logic [3:0]   rs_slot = '0;
  logic [1:0]   rs_kind = '0;
  logic [31:0]  rs_tuser = '0;
  logic [15:0]  rs_sport = '0;
  logic [6:0]   rs_offset = '0;
  logic [7:0]   rs_length = '0;
  logic [23:0]  rs_vni = '0;
  logic         rs_lost = 1'b0;
  logic         rs_hit = 1'b0;
  logic [1:0]   rs_action = '0;
  logic [7:0]   rs_tunnel = '0;
  logic [11:0]  rs_vm_port = '0;
  logic [7:0]   rs_flood = '0;
  logic         tf_slot = 1'b0;
  logic         tn_req_valid;
  logic [7:0]   tn_req_index;
  logic         tn_rsp_valid = 1'b0;
  logic [255:0] tn_rsp_data = '0;
  logic         fl_req_valid;
  logic [7:0]   fl_req_index;
  logic         fl_rsp_valid = 1'b0;
  logic [63:0]  fl_rsp_data = '0;
  logic         config_start;
  logic [3:0]   config_slot;
  logic         config_release;
  logic         config_idle = 1'b1;
  logic         config_done = 1'b0;
  logic         config_abort = 1'b0;
  logic [23:0]  config_reply = '0;
  logic [255:0] config_data = '0;
  logic [11:0]  exception_dest = 12'h5a3;
  logic         cd_valid;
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
  logic         count_lost;
  logic         count_exception;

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

  hpe_lane_replicate #(
    .HELD_WINDOWS (HELD_WINDOWS)
  ) dut (
    .clk_core         (clk_core),
    .clk_tbl          (clk_tbl),
    .scan_mode        (1'b0),
    .core_rst_n       (core_rst_n),
    .core_rst_tbl_n   (core_rst_tbl_n),
    .tbl_rst_core_n   (tbl_rst_core_n),
    .shared_edge_next (shared_edge_next),
    .scan_en          (1'b0),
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
    .rs_flood         (rs_flood),
    .rs_next_flood_valid (1'b0),
    .rs_next_flood    (8'd0),
    .tf_slot          (tf_slot),
    .tn_req_valid     (tn_req_valid),
    .tn_req_index     (tn_req_index),
    .tn_rsp_valid     (tn_rsp_valid),
    .tn_rsp_data      (tn_rsp_data),
    .fl_req_valid     (fl_req_valid),
    .fl_req_index     (fl_req_index),
    .fl_rsp_valid     (fl_rsp_valid),
    .fl_rsp_data      (fl_rsp_data),
    .config_start     (config_start),
    .config_slot      (config_slot),
    .config_release   (config_release),
    .config_idle      (config_idle),
    .config_done      (config_done),
    .config_abort     (config_abort),
    .config_reply     (config_reply),
    .config_data      (config_data),
    .exception_dest   (exception_dest),
    .cd_valid         (cd_valid),
    .cd_ready         (cd_ready),
    .cd_slot          (cd_slot),
    .cd_kind          (cd_kind),
    .cd_dest          (cd_dest),
    .cd_last          (cd_last),
    .cd_handle        (cd_handle),
    .cd_offset        (cd_offset),
    .cd_length        (cd_length),
    .cd_sport         (cd_sport),
    .cd_vni           (cd_vni),
    .cd_entry         (cd_entry),
    .cd_reply         (cd_reply),
    .count_lost       (count_lost),
    .count_exception  (count_exception)
  );

  int   errors = 0;
  logic debug = 1'b0;
  int   core_cycle = 0;
  int   tbl_cycle = 0;

  task automatic fail(input string text);
    errors++;
    if (errors < 20)
      $display("ERROR core cycle %0d: %s", core_cycle, text);
  endtask

  always @(posedge clk_core)
    core_cycle <= core_cycle + 1;

  // TUNNEL AND FLOOD TABLES
  logic [63:0] flood_table [256];
  int          slot_skip_share = 0;   // percent of strobes given to maintenance
  int          tunnel_reads = 0;
  int          flood_reads = 0;
  int          strobe_age = 9;

  function automatic logic [255:0] tunnel_entry(input logic [7:0] index);
    return {8{index, 8'h5c, ~index, 8'ha7}};
  endfunction

  typedef struct {
    logic        tunnel;
    logic [7:0]  index;
    int          due;
  } read_t;

  read_t reads[$];

  always @(posedge clk_tbl) begin
    tbl_cycle <= tbl_cycle + 1;

    // A request seen at this edge was made in the cycle before, and its data
    // is on the port four cycles after that.
    if (tn_req_valid || fl_req_valid) begin
      if (strobe_age != 1)
        fail("tunnel or flood request outside the lane's slot");
    end
    if (tn_req_valid) begin
      read_t r;
      r.tunnel = 1'b1;
      r.index = tn_req_index;
      r.due = tbl_cycle + 3;
      reads.push_back(r);
      tunnel_reads++;
    end
    if (fl_req_valid) begin
      read_t r;
      r.tunnel = 1'b0;
      r.index = fl_req_index;
      r.due = tbl_cycle + 3;
      reads.push_back(r);
      flood_reads++;
    end

    tn_rsp_valid <= 1'b0;
    fl_rsp_valid <= 1'b0;
    tn_rsp_data <= 256'($urandom);
    fl_rsp_data <= 64'($urandom);
    while (reads.size() > 0 && reads[0].due == tbl_cycle) begin
      read_t r;
      r = reads.pop_front();
      if (r.tunnel) begin
        tn_rsp_valid <= 1'b1;
        tn_rsp_data <= tunnel_entry(r.index);
      end else begin
        fl_rsp_valid <= 1'b1;
        fl_rsp_data <= flood_table[r.index];
      end
    end

    // Slot strobe, once every four cycles unless given to maintenance.
    strobe_age <= strobe_age + 1;
    tf_slot <= 1'b0;
    if ((tbl_cycle % 4) == LANE && $urandom_range(99, 0) >= slot_skip_share) begin
      tf_slot <= 1'b1;
      strobe_age <= 0;
    end
  end

  // CONFIGURATION MODEL
  typedef struct {
    logic         lost;
    logic         abort;
    logic [23:0]  reply;
    logic [255:0] data;
  } outcome_t;

  outcome_t outcomes[$];
  logic     outcomes_lost = 1'b0;
  logic [3:0] config_slot_expected[$];
  int         config_timer = 0;

  always @(posedge clk_tbl) begin
    if (!core_rst_tbl_n || !tbl_rst_n) begin
      config_idle <= 1'b1;
      config_done <= 1'b0;
      config_timer <= 0;
    end else if (config_idle && config_start) begin
      config_idle <= 1'b0;
      config_timer <= $urandom_range(30, 4);
      if (config_slot_expected.size() == 0 || config_slot != config_slot_expected[0])
        fail("configuration started for the wrong window");
      else
        void'(config_slot_expected.pop_front());
    end else if (!config_idle && !config_done) begin
      if (config_timer == 0) begin
        config_done <= 1'b1;
        config_abort <= ($urandom_range(9, 0) == 0);
        config_reply <= 24'($urandom);
        config_data <= {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      end
      config_timer <= config_timer - 1;
    end else if (config_done && config_release) begin
      config_done <= 1'b0;
      config_idle <= 1'b1;
    end
    if (config_release && !config_done && !table_resets)
      fail("configuration released while not done");
  end

  // The outcome is noted when the unit takes it: a reply, an abort, or a
  // release after a table reset.
  always @(posedge clk_core) begin
    if (core_rst_n && dut.config_finish) begin
      outcome_t o;
      o.lost = !config_done;
      o.abort = !config_done || config_abort;
      o.reply = config_reply;
      o.data = config_data;
      outcomes.push_back(o);
    end
  end

  // RECORDS AND EXPECTED DESCRIPTORS
  typedef struct packed {
    logic [3:0]  slot;
    logic [1:0]  kind;
    logic [31:0] tuser;
    logic [15:0] sport;
    logic [6:0]  offset;
    logic [7:0]  length;
    logic [23:0] vni;
    logic        lost;
    logic        hit;
    logic [1:0]  action;
    logic [7:0]  tunnel;
    logic [11:0] vm_port;
    logic [7:0]  flood;
  } record_t;

  typedef struct {
    logic [2:0]  kind;
    logic [11:0] dest;
    logic        last;
    logic [3:0]  slot;
    logic [15:0] handle;
    logic [6:0]  offset;
    logic        from_config;
    logic        lost;
  } copy_t;

  record_t source[$];
  copy_t   expected[$];
  int      records_made = 0;
  int      records_taken = 0;
  int      copies_checked = 0;
  int      mix = 0;             // 0 random mix, 1 flood only, 2 unicast tunnel only
  int      lost_expected = 0;
  int      lost_counted = 0;
  int      exceptions_expected = 0;
  int      exceptions_counted = 0;
  int      source_in_list = 0;
  logic    table_resets = 1'b0;

  function automatic logic [15:0] random_member();
    if ($urandom_range(3, 0) != 0)
      return {8'h80, 8'($urandom)};
    return {4'h0, 12'($urandom)};
  endfunction

  // Flood lists of one to sixteen members, some cut short by a terminator.
  // Words 0 to 127 hold tunnel members only, for the rate measurement.
  task automatic fill_flood_table();
    for (int w = 0; w < 256; w++) begin
      logic [63:0] word;
      for (int m = 0; m < 4; m++)
        word[16*m +: 16] = (w < 128) ? {8'h80, 8'($urandom)} : random_member();
      if ((w >= 128 || (w % 4) != 0) && $urandom_range(9, 0) < ((w < 128) ? 3 : 1))
        word[16*$urandom_range(3, 0) +: 16] = MEMBER_END;
      flood_table[w] = word;
    end
  endtask

  function automatic logic [15:0] list_member(input logic [7:0] pointer, input int k);
    return flood_table[8'(pointer + 8'(k / 4))][16*(k % 4) +: 16];
  endfunction

  function automatic record_t make_record();
    record_t r;
    int pick;
    r.slot = 4'($urandom_range(15, 0));
    r.tuser = $urandom;
    r.sport = 16'($urandom);
    r.offset = 7'($urandom_range(94, 50));
    r.length = 8'($urandom_range(128, 64));
    r.vni = 24'($urandom);
    r.lost = 1'b0;
    r.hit = 1'b1;
    r.tunnel = 8'($urandom);
    r.vm_port = 12'($urandom);
    r.flood = 8'($urandom);
    r.kind = WIN_VXLAN;
    r.action = ACT_TUNNEL;
    pick = $urandom_range(99, 0);
    if (mix == 1) begin
      r.action = ACT_FLOOD;
      r.flood = {3'd0, 5'($urandom_range(31, 0))} << 2;
      pick = 100;
    end else if (mix == 2) begin
      pick = 100;
    end
    if (pick < 5)
      r.kind = WIN_MALFORMED;
    else if (pick < 10)
      r.kind = WIN_EXCEPTION;
    else if (pick < 15)
      r.kind = WIN_CONFIG;
    else if (pick < 20)
      r.lost = 1'b1;
    else if (pick < 25)
      r.hit = 1'b0;
    else if (pick < 40)
      r.action = ACT_LOCAL;
    else if (pick < 45)
      r.action = ACT_DROP;
    else if (pick < 70)
      r.action = ACT_FLOOD;
    // The source port is a member of the list in most flood windows.
    if (r.action == ACT_FLOOD && $urandom_range(3, 0) != 0) begin
      int length;
      length = 0;
      while (length < 16 && list_member(r.flood, length) != MEMBER_END)
        length++;
      if (length > 0) begin
        r.tuser[31:16] = list_member(r.flood, $urandom_range(length - 1, 0));
        source_in_list++;
      end
    end
    return r;
  endfunction

  task automatic expect_copies(input record_t r);
    copy_t c;
    c.slot = r.slot;
    c.handle = r.tuser[15:0];
    c.offset = r.offset;
    c.last = 1'b1;
    c.dest = 12'd0;
    c.from_config = 1'b0;
    c.lost = 1'b0;
    c.kind = KIND_RELEASE;
    if (r.kind == WIN_EXCEPTION || (r.kind == WIN_VXLAN && !r.lost && !r.hit)) begin
      c.kind = KIND_EXCEPTION;
      c.dest = exception_dest;
    end else if (r.kind == WIN_CONFIG) begin
      c.from_config = 1'b1;
    end else if (r.kind == WIN_VXLAN && r.lost) begin
      c.lost = 1'b1;
    end else if (r.kind == WIN_VXLAN && r.action == ACT_TUNNEL) begin
      c.kind = KIND_TUNNEL;
      c.dest = {4'd0, r.tunnel};
    end else if (r.kind == WIN_VXLAN && r.action == ACT_LOCAL) begin
      c.kind = KIND_LOCAL;
      c.dest = r.vm_port;
    end else if (r.kind == WIN_VXLAN && r.action == ACT_FLOOD) begin
      int copies;
      copies = 0;
      for (int k = 0; k < 16; k++) begin
        logic [15:0] m;
        m = list_member(r.flood, k);
        if (m == MEMBER_END)
          break;
        if (m == r.tuser[31:16])
          continue;
        c.kind = m[15] ? KIND_TUNNEL : KIND_LOCAL;
        c.dest = m[15] ? {4'd0, m[7:0]} : m[11:0];
        c.last = 1'b0;
        expected.push_back(c);
        copies++;
      end
      if (copies > 0) begin
        expected[$].last = 1'b1;
        return;
      end
      c.kind = KIND_RELEASE;
      c.dest = 12'd0;
      c.last = 1'b1;
    end
    expected.push_back(c);
  endtask

  task automatic present_head();
    rs_valid <= (source.size() > 0);
    if (source.size() > 0)
      {rs_slot, rs_kind, rs_tuser, rs_sport, rs_offset, rs_length, rs_vni, rs_lost, rs_hit,
       rs_action, rs_tunnel, rs_vm_port, rs_flood} <= source[0];
  endtask

  int source_depth = 3;

  always @(posedge clk_core) begin
    if (!core_rst_n) begin
      source.delete();
      expected.delete();
      config_slot_expected.delete();
      outcomes.delete();
      rs_valid <= 1'b0;
    end else begin
      if (rs_valid && rs_ready) begin
        void'(source.pop_front());
        records_taken++;
      end
      // Copies may leave before their record is popped, so the expected
      // copies are queued when the record is made.
      if (source.size() < source_depth) begin
        record_t r;
        r = make_record();
        source.push_back(r);
        records_made++;
        if (r.kind == WIN_CONFIG)
          config_slot_expected.push_back(r.slot);
        expect_copies(r);
      end
      present_head();
    end
  end

  // REWRITE MODEL
  // A descriptor register and a copy register, as in the rewrite, with one
  // beat per cycle while the egress is ready.
  int   tunnel_beats = 10;
  int   egress_share = 100;
  logic desc_valid = 1'b0;
  int   desc_beats = 0;
  int   copy_left = 0;
  logic copy_free;
  logic beat_now;
  int   busy_beats = 0;
  int   idle_beats = 0;
  logic measuring = 1'b0;
  logic egress_ready = 1'b1;

  function automatic int copy_beats(input logic [2:0] kind);
    case (kind)
      KIND_TUNNEL:    return tunnel_beats;
      KIND_LOCAL:     return 5;
      KIND_EXCEPTION: return 8;
      KIND_REPLY:     return 4;
      default:        return 1;
    endcase
  endfunction

  assign beat_now = (copy_left > 0) && egress_ready;
  assign copy_free = (copy_left == 0) || (beat_now && copy_left == 1);
  assign cd_ready = !desc_valid || copy_free;

  always @(posedge clk_core) begin
    egress_ready <= ($urandom_range(99, 0) < egress_share);
    if (!core_rst_n) begin
      desc_valid <= 1'b0;
      copy_left <= 0;
    end else begin
      if (measuring) begin
        if (beat_now)
          busy_beats++;
        else if (egress_ready) begin
          idle_beats++;
          if (debug)
            $display("%0d idle beat, walk state %0d count %0d entries %b", core_cycle, dut.walk_state, dut.walk_count, dut.entry_valid);
        end
      end
      if (beat_now)
        copy_left <= copy_left - 1;
      if (desc_valid && copy_free) begin
        copy_left <= desc_beats;
        desc_valid <= 1'b0;
      end
      if (cd_valid && cd_ready) begin
        desc_valid <= 1'b1;
        desc_beats <= copy_beats(cd_kind);
      end
    end
  end

  // DESCRIPTOR CHECK
  always @(posedge clk_core) begin
    if (core_rst_n) begin
      if (count_lost)
        lost_counted++;
      if (count_exception)
        exceptions_counted++;
    end
    if (core_rst_n && cd_valid && cd_ready) begin
      copy_t c;
      copies_checked++;
      if (debug)
        $display("%0d descriptor kind %0d dest %h last %0d", core_cycle, cd_kind, cd_dest, cd_last);
      if (expected.size() == 0) begin
        fail("descriptor without a window");
      end else begin
        c = expected.pop_front();
        if (c.from_config) begin
          outcome_t o;
          if (outcomes.size() == 0) begin
            fail("configuration descriptor before the configuration answered");
          end else begin
            o = outcomes.pop_front();
            outcomes_lost = o.lost;
            c.kind = o.abort ? KIND_RELEASE : KIND_REPLY;
            if (!o.abort && (cd_entry != o.data || cd_reply != o.reply))
              fail("reply descriptor without the reply");
          end
        end
        if (cd_kind != c.kind || cd_dest != c.dest || cd_last != c.last || cd_slot != c.slot
            || cd_handle != c.handle || cd_offset != c.offset)
          fail($sformatf("descriptor %0d: kind %0d dest %h last %0d slot %0d, expected kind %0d dest %h last %0d slot %0d",
                         copies_checked, cd_kind, cd_dest, cd_last, cd_slot, c.kind, c.dest, c.last, c.slot));
        if (cd_kind == KIND_EXCEPTION)
          exceptions_expected++;
        if (c.lost || (c.from_config && outcomes_lost))
          lost_expected++;
        if (cd_kind == KIND_TUNNEL && cd_entry != tunnel_entry(cd_dest[7:0]))
          fail($sformatf("descriptor %0d carries the wrong tunnel entry", copies_checked));
      end
    end
  end

  // WATCHDOG
  int progress_last = 0;
  int progress_cycle = 0;

  always @(posedge clk_core) begin
    if (copies_checked != progress_last) begin
      progress_last <= copies_checked;
      progress_cycle <= core_cycle;
    end else if (core_cycle - progress_cycle > 5000) begin
      fail("no copy for 5000 cycles");
      $display("%0d passed, %0d failed", 0, 1);
      $error("stalled");
      $finish;
    end
  end

  // STIMULUS
  task automatic run_copies(input int count);
    int target;
    target = copies_checked + count;
    while (copies_checked < target)
      @(posedge clk_core);
  endtask

  task automatic measure(input string name, input int count);
    int tunnel_before;
    int copies_before;
    run_copies(40);
    busy_beats = 0;
    idle_beats = 0;
    tunnel_before = tunnel_reads;
    copies_before = copies_checked;
    measuring = 1'b1;
    run_copies(count);
    measuring = 1'b0;
    $display("%s: %0d beats busy, %0d idle with egress ready, %0d tunnel reads for %0d copies",
             name, busy_beats, idle_beats, tunnel_reads - tunnel_before, copies_checked - copies_before);
    if (idle_beats != 0 && (HELD_WINDOWS > 1 || mix != 1))
      fail($sformatf("%s: copies not back to back", name));
  endtask

  task automatic core_reset();
    repeat ($urandom_range(60, 1)) @(posedge clk_core);
    rst_core_n <= 1'b0;
    repeat (32 + $urandom_range(8, 0)) @(posedge clk_core);
    rst_core_n <= 1'b1;
    repeat (4) @(posedge clk_core);
  endtask

  task automatic table_reset();
    repeat ($urandom_range(20, 1)) @(posedge clk_tbl);
    rst_tbl_n <= 1'b0;
    repeat (16 + $urandom_range(4, 0)) @(posedge clk_tbl);
    rst_tbl_n <= 1'b1;
  endtask

  initial begin
    if ($test$plusargs("trace")) begin
      $dumpfile("hpe_lane_replicate_tb.vcd");
      $dumpvars(0, hpe_lane_replicate_tb);
    end
    void'($urandom(SEED));
    debug = $test$plusargs("debug");
    fill_flood_table();
    mix = 1;
    repeat (40) @(posedge clk_core);
    rst_tbl_n <= 1'b1;
    @(posedge clk_tbl);
    rst_core_n <= 1'b1;

    // Flood windows with 10-beat copies, egress always ready.
    tunnel_beats = 10;
    measure("flood, 10-beat copies", 3000);

    // Unicast tunnel windows with 8-beat copies.
    mix = 2;
    tunnel_beats = 8;
    measure("unicast, 8-beat copies", 2000);

    // Everything, with egress stalls and slots taken by maintenance.
    mix = 0;
    egress_share = 70;
    slot_skip_share = 10;
    run_copies(6000);

    repeat (20) @(posedge clk_core);
    if (lost_counted != lost_expected)
      fail($sformatf("%0d lost windows counted, %0d expected", lost_counted, lost_expected));
    if (exceptions_counted != exceptions_expected)
      fail($sformatf("%0d exception copies counted, %0d expected", exceptions_counted, exceptions_expected));

    // Core resets in mid-traffic and table resets.
    table_resets = 1'b1;
    repeat (8) begin
      core_reset();
      run_copies(300);
      table_reset();
      run_copies(300);
    end
    repeat (200) @(posedge clk_core);
    $display("checked %0d descriptors from %0d records, %0d flood windows with the source in the list",
             copies_checked, records_taken, source_in_list);
    $display("%0d passed, %0d failed", errors == 0 ? 1 : 0, errors == 0 ? 0 : 1);
    if (errors != 0)
      $error("hpe_lane_replicate_tb: %0d errors", errors);
    $finish;
  end

endmodule
