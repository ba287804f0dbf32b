module hpe_timeline_probe
  import hpe_timeline_pkg::*;
#(
  parameter int SLOTS = 9
) (
  input logic         clk_core,
  input logic         clk_tbl,

  // PINS
  input logic         rx_tvalid,
  input logic         rx_tready,
  input logic         rx_tlast,
  input logic         tx_tvalid,
  input logic         tx_tready,
  input logic         tx_tlast,
  input logic [31:0]  tx_tuser,

  // FRONT END
  input logic         alloc_take,
  input logic [3:0]   alloc_slot,
  input logic [SLOTS-1:0] free_mask,
  input logic         beat_valid,
  input logic         beat_extra,
  input logic [2:0]   beat_index,
  input logic [3:0]   beat_slot,
  input logic [6:0]   inner_offset,
  input logic         record_valid,
  input logic [3:0]   record_slot,

  // LOOKUP
  input logic         win_valid,
  input logic         win_ready,
  input logic [1:0]   win_kind,
  input logic [3:0]   win_slot,
  input logic         issue_tag,
  input logic         lk_req_valid,
  input logic         result_valid,
  input logic [1:0]   result_tag,
  input logic         result_take,
  input logic         shared_edge_next,

  // REPLICATION AND REWRITE
  input logic         tn_req_valid,
  input logic         tunnel_issue_entry,
  input logic         tunnel_arrived,
  input logic         tunnel_arrived_entry,
  input logic [74:0]  entry_window_0,
  input logic [74:0]  entry_window_1,
  input logic         cd_valid,
  input logic         cd_ready,
  input logic [3:0]   cd_slot,
  input logic [2:0]   cd_kind,
  input logic [15:0]  cd_handle,
  input logic         free_valid,
  input logic [3:0]   free_slot
);

  typedef longint edges_t[STEPS];

  longint cycle = 0;
  int pin_beat = 0;
  longint pin_starts[$];
  longint last_start = -1;
  longint slot_taken[16];
  edges_t edges[int];
  int copies[int];
  int tunnel_copies[int];
  int beats[int];
  bit freed[int];
  bit sent[int];
  int slot_window[16];
  int tag_window[2];
  int handle_window[int];
  int next_window = 0;
  int windows_finished = 0;

  initial begin
    for (int s = 0; s < 16; s++) begin
      slot_taken[s] = -1;
      slot_window[s] = -1;
    end
  end

  always @(posedge clk_core)
    cycle <= cycle + 1;

  function automatic int entry_window(logic entry);
    return slot_window[entry ? int'(entry_window_1[74:71]) : int'(entry_window_0[74:71])];
  endfunction

  function automatic void finish(int window);
    bit whole;
    whole = 1;
    for (int s = 0; s < STEPS; s++)
      if (edges[window][s] < 0)
        whole = 0;
    if (enabled)
      windows_finished++;
    if (enabled && windows_finished > skip_windows) begin
      if (whole && copies[window] == 1 && tunnel_copies[window] == 1)
        add_window(edges[window], beats[window]);
      else
        windows_other++;
    end
    edges.delete(window);
    copies.delete(window);
    tunnel_copies.delete(window);
    beats.delete(window);
    freed.delete(window);
    sent.delete(window);
  endfunction

  // SAMPLING
  // Every signal is read half a cycle after an edge, when clk_tbl shows whether
  // that edge was also a table edge. A handshake seen here completes at the next
  // edge, and a register seen loaded was loaded at the last one.
  always @(negedge clk_core) begin
    automatic bit table_edge = (clk_tbl === 1'b1);
    automatic int busy;

    // PINS AND SLOTS
    if (rx_tvalid && rx_tready) begin
      if (pin_beat == 0) begin
        if (enabled && last_start >= 0)
          start_gap[int'(cycle + 1 - last_start)]++;
        last_start = cycle + 1;
        pin_starts.push_back(cycle + 1);
      end
      pin_beat = rx_tlast ? 0 : pin_beat + 1;
    end
    if (alloc_take)
      slot_taken[alloc_slot] = cycle + 1;

    // FRONT END
    if (beat_valid && !beat_extra && beat_index == 3'd0) begin
      automatic int window = next_window++;
      automatic edges_t fresh;
      foreach (fresh[s])
        fresh[s] = -1;
      edges[window] = fresh;
      slot_window[beat_slot] = window;
      copies[window] = 0;
      tunnel_copies[window] = 0;
      beats[window] = 0;
      freed[window] = 0;
      sent[window] = 0;
      edges[window][STEP_PINS] = pin_starts.size() > 0 ? pin_starts.pop_front() : -1;
      edges[window][STEP_SLOT_TAKEN] = slot_taken[beat_slot];
      edges[window][STEP_INGRESS] = cycle;
    end
    if (beat_valid && !beat_extra && 3'((inner_offset + 7'd5) >> 4) == beat_index && edges.exists(slot_window[beat_slot])) begin
      // The hash registers load in every cycle, so they hold the key's hashes one edge later.
      edges[slot_window[beat_slot]][STEP_KEY] = cycle + 1;
      edges[slot_window[beat_slot]][STEP_HASH] = cycle + 2;
    end
    if (record_valid && edges.exists(slot_window[record_slot]))
      edges[slot_window[record_slot]][STEP_RECORD] = cycle + 1;

    // LOOKUP
    if (table_edge && lk_req_valid && edges.exists(slot_window[win_slot]))
      edges[slot_window[win_slot]][STEP_REQUEST] = cycle;
    if (win_valid && win_ready && win_kind == 2'd0)
      tag_window[issue_tag] = slot_window[win_slot];
    if (table_edge && result_valid && !result_tag[1] && edges.exists(tag_window[result_tag[0]]))
      edges[tag_window[result_tag[0]]][STEP_RESULT] = cycle;
    if (result_take && !shared_edge_next && edges.exists(tag_window[result_tag[0]]))
      edges[tag_window[result_tag[0]]][STEP_RESULT_TAKEN] = cycle + 1;

    // TUNNEL READ
    if (table_edge && tn_req_valid && edges.exists(entry_window(tunnel_issue_entry))
        && edges[entry_window(tunnel_issue_entry)][STEP_TUNNEL_REQUEST] < 0)
      edges[entry_window(tunnel_issue_entry)][STEP_TUNNEL_REQUEST] = cycle;
    if (table_edge && tunnel_arrived && edges.exists(entry_window(tunnel_arrived_entry)))
      edges[entry_window(tunnel_arrived_entry)][STEP_TUNNEL_ENTRY] = cycle;

    // DESCRIPTOR AND EGRESS
    if (cd_valid && cd_ready && edges.exists(slot_window[cd_slot])) begin
      automatic int window = slot_window[cd_slot];
      edges[window][STEP_DESCRIPTOR] = cycle + 1;
      copies[window]++;
      if (cd_kind == 3'd0)
        tunnel_copies[window]++;
      handle_window[cd_handle] = window;
    end
    if (tx_tvalid && tx_tready && handle_window.exists(tx_tuser[15:0])) begin
      automatic int window = handle_window[tx_tuser[15:0]];
      if (edges.exists(window)) begin
        if (beats[window] == 0)
          edges[window][STEP_FIRST_BEAT] = cycle + 1;
        beats[window]++;
        if (tx_tlast) begin
          edges[window][STEP_LAST_BEAT] = cycle + 1;
          handle_window.delete(tx_tuser[15:0]);
          sent[window] = 1;
          if (freed[window])
            finish(window);
        end
      end
    end

    // RELEASE
    if (free_valid && edges.exists(slot_window[free_slot])) begin
      automatic int window = slot_window[free_slot];
      edges[window][STEP_SLOT_FREED] = cycle + 1;
      freed[window] = 1;
      if (sent[window] || tunnel_copies[window] == 0)
        finish(window);
    end

    if (enabled) begin
      busy = SLOTS - $countones(free_mask);
      slots_busy[busy]++;
    end
  end

endmodule

bind hpe_lane hpe_timeline_probe #(
  .SLOTS (SLOTS)
) u_timeline (
  .clk_core             (clk_core),
  .clk_tbl              (clk_tbl),
  .rx_tvalid            (rx_tvalid),
  .rx_tready            (rx_tready),
  .rx_tlast             (rx_tlast),
  .tx_tvalid            (tx_tvalid),
  .tx_tready            (tx_tready),
  .tx_tlast             (tx_tlast),
  .tx_tuser             (tx_tuser),
  .alloc_take           (u_front.alloc_take),
  .alloc_slot           (u_front.alloc_slot),
  .free_mask            (u_front.u_store.free_mask),
  .beat_valid           (u_front.beat_valid),
  .beat_extra           (u_front.beat_extra),
  .beat_index           (u_front.beat_index),
  .beat_slot            (u_front.beat_slot),
  .inner_offset         (u_front.u_parser.inner_offset),
  .record_valid         (u_front.u_parser.record_valid),
  .record_slot          (u_front.u_parser.window_slot),
  .win_valid            (win_valid),
  .win_ready            (win_ready),
  .win_kind             (win_kind),
  .win_slot             (win_slot),
  .issue_tag            (u_lookup.issue_tag),
  .lk_req_valid         (lk_req_valid),
  .result_valid         (u_lookup.result_valid),
  .result_tag           (u_lookup.result_tag),
  .result_take          (u_lookup.result_take),
  .shared_edge_next     (shared_edge_next),
  .tn_req_valid         (tn_req_valid),
  .tunnel_issue_entry   (u_replicate.tunnel_issue_entry),
  .tunnel_arrived       (u_replicate.tunnel_arrived),
  .tunnel_arrived_entry (u_replicate.tunnel_arrived_entry),
  .entry_window_0       (u_replicate.entry_window[0]),
  .entry_window_1       (u_replicate.entry_window[1]),
  .cd_valid             (cd_valid),
  .cd_ready             (cd_ready),
  .cd_slot              (cd_slot),
  .cd_kind              (cd_kind),
  .cd_handle            (cd_handle),
  .free_valid           (free_valid),
  .free_slot            (free_slot)
);
