// Lane lookup side: issues window keys to the flow tables and returns the results in window order.
module hpe_lane_lookup
  import hpe_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_tbl,
  input  logic         core_rst_n,        // lane core reset, core domain
  input  logic         tbl_rst_n,         // lane table reset, table domain
  input  logic         core_rst_tbl_n,    // core reset copy, table domain
  input  logic         tbl_rst_core_n,    // table side in or near reset, core domain
  input  logic         shared_edge_next,
  input  logic         scan_en,
  input  logic         scan_mode,

  // WINDOW RECORD
  input  logic         win_valid,
  output logic         win_ready,
  input  logic [3:0]   win_slot,
  input  logic [1:0]   win_kind,
  input  logic [71:0]  win_key,
  input  logic [9:0]   win_hash_a,
  input  logic [9:0]   win_hash_b,
  input  logic [15:0]  win_sport,
  input  logic [6:0]   win_offset,
  input  logic [7:0]   win_length,
  input  logic [31:0]  win_tuser,

  // LOOKUP PORTS
  output logic         lk_req_valid,
  output logic [1:0]   lk_req_tag,
  output logic [71:0]  lk_req_key,
  output logic [9:0]   lk_req_hash_a,
  output logic [9:0]   lk_req_hash_b,
  input  logic         lk_rsp_valid,
  input  logic [1:0]   lk_rsp_tag,
  input  logic         lk_rsp_hit,
  input  logic [1:0]   lk_rsp_action,
  input  logic [7:0]   lk_rsp_tunnel,
  input  logic [11:0]  lk_rsp_vm_port,
  input  logic [7:0]   lk_rsp_flood,

  // RESULT RECORD
  output logic         rs_valid,
  input  logic         rs_ready,
  output logic [3:0]   rs_slot,
  output logic [1:0]   rs_kind,
  output logic [31:0]  rs_tuser,
  output logic [15:0]  rs_sport,
  output logic [6:0]   rs_offset,
  output logic [7:0]   rs_length,
  output logic [23:0]  rs_vni,
  output logic         rs_lost,
  output logic         rs_hit,
  output logic [1:0]   rs_action,
  output logic [7:0]   rs_tunnel,
  output logic [11:0]  rs_vm_port,
  output logic [7:0]   rs_flood,
  output logic         rs_next_flood_valid,  // the record after the head is a finished flood
  output logic [7:0]   rs_next_flood
);

  localparam int RECORDS = 4;
  localparam int RECORD_BITS = 4 + 2 + 32 + 16 + 7 + 8 + 24;
  localparam int RESULT_BITS = 1 + 2 + 8 + 12 + 8;

  // TABLE SIDE STATE
  logic                   result_valid;      // lane result register
  logic [1:0]             result_tag;
  logic [RESULT_BITS-1:0] result_fields;
  logic [1:0]             tag_busy;
  logic [1:0]             tag_discard;       // answer belongs to a window lost to a core reset

  // ISSUE
  // A lookup is issued from the record at the head of the front end queue. The
  // issue register changes only before a core-only edge, so the request
  // register samples it once, and the record is popped one core cycle after
  // that sample.
  logic       issue_now;
  logic       issue_tag;
  logic       issue_next;
  logic [1:0] tag_free;
  logic [1:0] core_busy;
  logic [1:0] result_return;
  logic       result_take;
  logic       vxlan_head;
  logic       queue_room;
  logic [2:0] fill;
  logic [1:0] head;
  logic [1:0] tail;
  logic       push;
  logic       pop;

  assign vxlan_head = (win_kind == WIN_VXLAN);
  assign queue_room = (fill != 3'(RECORDS));

  assign result_take = result_valid
                     & (result_tag[1] == 1'b0)
                     & !tag_discard[result_tag[0]]
                     & core_busy[result_tag[0]]
                     & tbl_rst_core_n;

  always_comb begin
    for (int t = 0; t < 2; t++) begin
      result_return[t] = result_take & (result_tag[0] == 1'(t));
      tag_free[t] = (!core_busy[t] | result_return[t]) & !tag_discard[t];
    end
  end

  assign issue_next = !issue_now
                    & win_valid
                    & vxlan_head
                    & queue_room
                    & (|tag_free)
                    & tbl_rst_core_n;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      issue_now <= 1'b0;
      issue_tag <= 1'b0;
    end else if (!shared_edge_next) begin
      issue_now <= issue_next;
      issue_tag <= !tag_free[0];
    end
  end

  assign win_ready = queue_room & (vxlan_head ? (issue_now & !shared_edge_next) : 1'b1);
  assign push = win_valid & win_ready;
  assign pop = rs_valid & rs_ready;

  // RECORD QUEUE
  logic [RECORDS-1:0]     entry_done;
  logic [RECORDS-1:0]     entry_lost;
  logic [RECORDS-1:0]     entry_waiting;
  logic [RECORD_BITS-1:0] entry_record [RECORDS];
  logic [RESULT_BITS-1:0] entry_result [RECORDS];
  logic [1:0]             tag_entry [2];
  logic [1:0]             result_entry;

  assign result_entry = tag_entry[result_tag[0]];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      head <= '0;
      tail <= '0;
      fill <= '0;
    end else begin
      if (push)
        tail <= tail + 2'd1;
      if (pop)
        head <= head + 2'd1;
      fill <= fill + 3'(push) - 3'(pop);
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      entry_done <= '0;
      entry_lost <= '0;
      core_busy <= '0;
    end else begin
      for (int e = 0; e < RECORDS; e++) begin
        if (push && tail == 2'(e)) begin
          entry_done[e] <= !vxlan_head;
          entry_lost[e] <= 1'b0;
        end else if (result_take && !shared_edge_next && result_entry == 2'(e)) begin
          entry_done[e] <= 1'b1;
        end else if (!tbl_rst_core_n && entry_waiting[e]) begin
          entry_done[e] <= 1'b1;
          entry_lost[e] <= 1'b1;
        end
      end

      for (int t = 0; t < 2; t++) begin
        if (push && vxlan_head && issue_tag == 1'(t))
          core_busy[t] <= 1'b1;
        else if (!tbl_rst_core_n || (result_return[t] && !shared_edge_next))
          core_busy[t] <= 1'b0;
      end
    end
  end

  always_comb begin
    for (int e = 0; e < RECORDS; e++)
      entry_waiting[e] = !entry_done[e] & ((2'(e) - head) < fill[1:0] | fill[2]);
  end

  always_ff @(posedge clk_core) begin
    if (push && vxlan_head)
      tag_entry[issue_tag] <= tail;
  end

  // Record and result fields are written once each, so every entry has its
  // own gated clocks instead of hold multiplexers.
  for (genvar e = 0; e < RECORDS; e++) begin : g_entry
    logic                   record_clk;
    logic                   result_clk;
    hpe_clock_gate u_record_gate (
      .clk         (clk_core),
      .enable      (push & (tail == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (record_clk)
    );

    hpe_clock_gate u_result_gate (
      .clk         (clk_core),
      .enable      (result_take & !shared_edge_next & (result_entry == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (result_clk)
    );

    logic [RECORD_BITS-1:0] record;
    logic [RESULT_BITS-1:0] result;

    always_ff @(posedge record_clk) begin
      record <= {win_slot, win_kind, win_tuser, win_sport, win_offset, win_length, win_key[71:48]};
    end

    always_ff @(posedge result_clk) begin
      result <= result_fields;
    end

    assign entry_record[e] = record;
    assign entry_result[e] = result;
  end

  // RESULT RECORD
  assign rs_valid = (fill != '0) & entry_done[head];
  assign rs_lost = entry_lost[head];
  assign {rs_slot, rs_kind, rs_tuser, rs_sport, rs_offset, rs_length, rs_vni} = entry_record[head];
  assign {rs_hit, rs_action, rs_tunnel, rs_vm_port, rs_flood} = entry_result[head];

  // NEXT RECORD
  // The replicate unit reads the next flood list under the current walk.
  logic [1:0]             next;
  logic [RECORD_BITS-1:0] next_record;
  logic [RESULT_BITS-1:0] next_result;

  assign next = head + 2'd1;
  assign next_record = entry_record[next];
  assign next_result = entry_result[next];
  assign rs_next_flood = next_result[7:0];
  assign rs_next_flood_valid = (fill > 3'd1) & entry_done[next] & !entry_lost[next]
                             & (next_record[RECORD_BITS-5 -: 2] == WIN_VXLAN)
                             & next_result[RESULT_BITS-1]
                             & (next_result[RESULT_BITS-2 -: 2] == ACT_FLOOD);

  // REQUEST REGISTER
  logic request_clk;

  hpe_clock_gate u_request_gate (
    .clk         (clk_tbl),
    .enable      (issue_now),
    .test_enable (scan_en),
    .gated_clk   (request_clk)
  );

  always_ff @(posedge request_clk) begin
    lk_req_tag <= {1'b0, issue_tag};
    lk_req_key <= win_key;
    lk_req_hash_a <= win_hash_a;
    lk_req_hash_b <= win_hash_b;
  end

  always_ff @(posedge clk_tbl) begin
    if (!tbl_rst_n)
      lk_req_valid <= 1'b0;
    else
      lk_req_valid <= issue_now;
  end

  // RESULT REGISTER
  always_ff @(posedge clk_tbl) begin
    if (!tbl_rst_n)
      result_valid <= 1'b0;
    else
      result_valid <= lk_rsp_valid;
  end

  always_ff @(posedge clk_tbl) begin
    result_tag <= lk_rsp_tag;
    result_fields <= {lk_rsp_hit, lk_rsp_action, lk_rsp_tunnel, lk_rsp_vm_port, lk_rsp_flood};
  end

  // TAGS
  // Tags stay busy until their answer returns, across a core reset, so the top
  // never holds more than two requests of the lane. Only the table reset,
  // which also clears the top's request registers, frees them early.
  logic [1:0] tag_answered;

  always_comb begin
    for (int t = 0; t < 2; t++)
      tag_answered[t] = result_valid & (result_tag == 2'(t));
  end

  always_ff @(posedge clk_tbl) begin
    if (!tbl_rst_n) begin
      tag_busy <= '0;
      tag_discard <= '0;
    end else begin
      for (int t = 0; t < 2; t++) begin
        tag_busy[t] <= (tag_busy[t] & !tag_answered[t]) | (issue_now & (issue_tag == 1'(t)));
        tag_discard[t] <= tag_busy[t] & !tag_answered[t] & (tag_discard[t] | !core_rst_tbl_n);
      end
    end
  end

  // CHECKS
  // Each check starts once its reset has been low for eight edges in a row, after power-up
  // and again after shift mode, which leaves the state undefined. A run from
  // random register values also starts the retimed resets and $past() at random, which
  // can show a reset low for up to five edges before the real one arrives.
  logic [3:0] core_reset_edges;
  logic [3:0] tbl_reset_edges;
  logic [3:0] core_tbl_reset_edges;

  initial begin
    core_reset_edges = 4'd0;
    tbl_reset_edges = 4'd0;
    core_tbl_reset_edges = 4'd0;
  end

  always @(posedge clk_core) begin
    if (scan_mode === 1'b1)
      core_reset_edges <= 4'd0;
    else if (!core_reset_edges[3])
      core_reset_edges <= core_rst_n === 1'b1 ? 4'd0 : core_reset_edges + 4'd1;
  end

  always @(posedge clk_tbl) begin
    if (scan_mode === 1'b1)
      tbl_reset_edges <= 4'd0;
    else if (!tbl_reset_edges[3])
      tbl_reset_edges <= tbl_rst_n === 1'b1 ? 4'd0 : tbl_reset_edges + 4'd1;
  end

  always @(posedge clk_tbl) begin
    if (scan_mode === 1'b1)
      core_tbl_reset_edges <= 4'd0;
    else if (!core_tbl_reset_edges[3])
      core_tbl_reset_edges <= core_rst_tbl_n === 1'b1 ? 4'd0 : core_tbl_reset_edges + 4'd1;
  end

  a_issue_phase: assert property (@(posedge clk_core) disable iff (scan_mode === 1'b1 || !core_reset_edges[3] || core_rst_n !== 1'b1)
    {issue_now, issue_tag} === $past({issue_now, issue_tag}) || !$past(shared_edge_next));

  a_issue_record_stable: assert property (@(posedge clk_core) disable iff (scan_mode === 1'b1 || !core_reset_edges[3] || core_rst_n !== 1'b1)
    !issue_now || !$past(issue_now)
    || (win_valid && {win_key, win_hash_a, win_hash_b} === $past({win_key, win_hash_a, win_hash_b})));

  a_tag_free_at_issue: assert property (@(posedge clk_tbl) disable iff (scan_mode === 1'b1 || !tbl_reset_edges[3] || !core_tbl_reset_edges[3] || tbl_rst_n !== 1'b1 || core_rst_tbl_n !== 1'b1)
    !issue_now || !tag_busy[issue_tag] || tag_answered[issue_tag]);

  a_answer_expected: assert property (@(posedge clk_tbl) disable iff (scan_mode === 1'b1 || !tbl_reset_edges[3] || tbl_rst_n !== 1'b1)
    !result_valid || (result_tag[1] == 1'b0 && tag_busy[result_tag[0]]));

endmodule
