// Lookup crossbar between the eight lanes and the eight flow banks.
module hpe_lookup_xbar
  import hpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  // LANE REQUESTS
  input  logic [7:0]   req_valid,
  input  logic [1:0]   req_tag    [8],
  input  logic [71:0]  req_key    [8],
  input  logic [9:0]   req_hash_a [8],
  input  logic [9:0]   req_hash_b [8],

  // LANE RESPONSES
  output logic [7:0]   rsp_valid,
  output logic [1:0]   rsp_tag    [8],
  output logic [7:0]   rsp_hit,
  output logic [29:0]  rsp_fields [8],    // flow entry bits 101:72

  // MAINTENANCE PORT
  input  logic         maint_write,
  input  logic [10:0]  maint_write_address,
  input  logic         maint_write_clear_hit,
  input  logic         maint_read,
  input  logic [10:0]  maint_read_address,
  input  logic         maint_read_age,
  output logic         maint_read_ready,
  output logic [127:0] maint_read_entry,
  output logic         maint_read_hit,

  // FLOW BANKS
  output logic [7:0]   bank_lookup,
  output logic [7:0]   bank_lookup_index [8],
  output logic [7:0]   bank_maint_read,
  output logic [7:0]   bank_maint_write,
  output logic         bank_maint_age,
  output logic         bank_maint_clear_hit,
  output logic [7:0]   bank_maint_index,
  input  logic [7:0]   bank_result_valid,
  input  logic [7:0]   bank_result_index [8],
  input  logic [102:0] bank_result_entry [8],
  output logic [7:0]   bank_hit_set,
  input  logic [127:0] bank_read_data    [8],
  input  logic [7:0]   bank_read_hit
);

  localparam int ENTRIES = 16;    // two per lane, entry 2L+s

  // ENTRIES
  logic [ENTRIES-1:0] entry_valid;
  logic [1:0]         entry_tag     [ENTRIES];
  logic [71:0]        entry_key     [ENTRIES];
  logic [9:0]         entry_hash    [2][ENTRIES];   // half A, half B
  logic [ENTRIES-1:0] entry_pending [2];            // half not answered yet
  logic [ENTRIES-1:0] entry_flying  [2];            // half read granted, answer not back
  logic [ENTRIES-1:0] entry_ripe    [2];            // the bank result holds the read of its grant
  logic [ENTRIES-1:0] entry_hit;
  logic [ENTRIES-1:0] entry_hit_a;
  logic [29:0]        entry_fields  [ENTRIES];

  // ARBITRATION
  logic [ENTRIES-1:0] bank_requests [8];
  logic [ENTRIES-1:0] bank_oldest   [8];
  logic [3:0]         bank_grant    [8];
  logic [ENTRIES-1:0] entry_marked  [2];
  logic [ENTRIES-1:0] entry_older   [ENTRIES];  // entry_older[e][i]: entry i came before entry e

  // ANSWERS
  logic [2:0]         answer_bank   [2][ENTRIES];
  logic [ENTRIES-1:0] answer        [2];
  logic [ENTRIES-1:0] answer_hit    [2];
  logic [ENTRIES-1:0] complete;
  logic [ENTRIES-1:0] merged_hit;
  logic [ENTRIES-1:0] merged_hit_a;
  logic [29:0]        merged_fields [ENTRIES];
  logic [ENTRIES-1:0] responded;
  logic [2:0]         maint_read_bank;
  logic [ENTRIES-1:0] allocate;
  logic [2*ENTRIES-1:0] answer_checked;

  // BANK REQUESTS
  always_comb begin
    for (int b = 0; b < 8; b++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        bank_requests[b][e] = entry_valid[e] && entry_pending[b / 4][e] && !entry_flying[b / 4][e]
                              && entry_hash[b / 4][e][9:8] == 2'(b % 4);
      end
    end
  end

  // GRANTS
  // Each bank serves its oldest waiting request, and the grant drives the SRAM address
  // directly. The maintenance slot wins its bank.
  always_comb begin
    bank_maint_index = maint_read ? maint_read_address[7:0] : maint_write_address[7:0];
    bank_maint_age = maint_read_age;
    bank_maint_clear_hit = maint_write_clear_hit;
    for (int b = 0; b < 8; b++) begin
      bank_maint_read[b] = maint_read && maint_read_address[10:8] == 3'(b);
      bank_maint_write[b] = maint_write && maint_write_address[10:8] == 3'(b);
      bank_grant[b] = 4'd0;
      for (int e = 0; e < ENTRIES; e++) begin
        bank_oldest[b][e] = bank_requests[b][e] && (bank_requests[b] & entry_older[e]) == '0;
        if (bank_oldest[b][e])
          bank_grant[b] = 4'(e);
      end
      bank_lookup[b] = |bank_requests[b] && !bank_maint_read[b] && !bank_maint_write[b];
      bank_lookup_index[b] = entry_hash[b / 4][bank_grant[b]][7:0];
    end
  end

  // AGE ORDER
  // Requests of one cycle are ordered by entry number.
  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (allocate[e])
          entry_older[e][i] <= entry_valid[i] || (allocate[i] && i < e);
        else if (allocate[i])
          entry_older[e][i] <= 1'b0;
      end
    end
  end

  // COMBINING
  // Every waiting request with the granted index goes in flight with the granted one.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        answer_bank[h][e] = {1'(h), entry_hash[h][e][9:8]};
        entry_marked[h][e] = bank_lookup[answer_bank[h][e]] && bank_requests[answer_bank[h][e]][e]
                             && entry_hash[h][e][7:0] == bank_lookup_index[answer_bank[h][e]];
      end
    end
  end

  // ANSWERS AND MERGE
  // A request in flight is answered by the read of the grant that marked it, whose result
  // stands in the bank result register two edges after the grant. Half A wins when both hit.
  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        answer[h][e] = entry_ripe[h][e];
        answer_hit[h][e] = answer[h][e] && bank_result_entry[answer_bank[h][e]][102]
                           && bank_result_entry[answer_bank[h][e]][71:0] == entry_key[e];
      end
    end
    for (int e = 0; e < ENTRIES; e++) begin
      complete[e] = entry_valid[e] && (!entry_pending[0][e] || answer[0][e]) && (!entry_pending[1][e] || answer[1][e]);
      merged_hit[e] = 1'b1;
      merged_hit_a[e] = 1'b1;
      if (answer_hit[0][e]) begin
        merged_fields[e] = bank_result_entry[answer_bank[0][e]][101:72];
      end else if (entry_hit[e] && entry_hit_a[e]) begin
        merged_fields[e] = entry_fields[e];
      end else if (answer_hit[1][e]) begin
        merged_hit_a[e] = 1'b0;
        merged_fields[e] = bank_result_entry[answer_bank[1][e]][101:72];
      end else begin
        merged_hit[e] = entry_hit[e];
        merged_hit_a[e] = 1'b0;
        merged_fields[e] = entry_hit[e] ? entry_fields[e] : 30'd0;
      end
    end
    for (int b = 0; b < 8; b++) begin
      bank_hit_set[b] = 1'b0;
      for (int e = 0; e < ENTRIES; e++) begin
        if (answer_hit[b / 4][e] && answer_bank[b / 4][e] == 3'(b))
          bank_hit_set[b] = 1'b1;
      end
    end
  end

  // RESPONSES
  // One response per lane and cycle; a second complete entry keeps its result for the next cycle.
  always_comb begin
    for (int l = 0; l < 8; l++) begin
      responded[2 * l] = complete[2 * l];
      responded[2 * l + 1] = complete[2 * l + 1] && !complete[2 * l];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (!rst_n)
        rsp_valid[l] <= 1'b0;
      else
        rsp_valid[l] <= complete[2 * l] || complete[2 * l + 1];
    end
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 8; l++) begin
      if (complete[2 * l]) begin
        rsp_tag[l] <= entry_tag[2 * l];
        rsp_hit[l] <= merged_hit[2 * l];
        rsp_fields[l] <= merged_fields[2 * l];
      end else begin
        rsp_tag[l] <= entry_tag[2 * l + 1];
        rsp_hit[l] <= merged_hit[2 * l + 1];
        rsp_fields[l] <= merged_fields[2 * l + 1];
      end
    end
  end

  // ENTRY STATE
  // A new request takes the first free entry of its lane.
  always_comb begin
    for (int e = 0; e < ENTRIES; e++)
      allocate[e] = req_valid[e / 2] && !entry_valid[e] && (e % 2 == 0 || entry_valid[e - 1]);
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (!rst_n) begin
        entry_valid[e] <= 1'b0;
        entry_pending[0][e] <= 1'b0;
        entry_pending[1][e] <= 1'b0;
        entry_flying[0][e] <= 1'b0;
        entry_flying[1][e] <= 1'b0;
        entry_ripe[0][e] <= 1'b0;
        entry_ripe[1][e] <= 1'b0;
      end else if (allocate[e]) begin
        entry_valid[e] <= 1'b1;
        entry_pending[0][e] <= 1'b1;
        entry_pending[1][e] <= 1'b1;
        entry_flying[0][e] <= 1'b0;
        entry_flying[1][e] <= 1'b0;
        entry_ripe[0][e] <= 1'b0;
        entry_ripe[1][e] <= 1'b0;
      end else begin
        if (responded[e])
          entry_valid[e] <= 1'b0;
        for (int h = 0; h < 2; h++) begin
          entry_ripe[h][e] <= entry_flying[h][e] && !answer[h][e];
          if (answer[h][e]) begin
            entry_pending[h][e] <= 1'b0;
            entry_flying[h][e] <= 1'b0;
          end else if (entry_marked[h][e]) begin
            entry_flying[h][e] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int e = 0; e < ENTRIES; e++) begin
      if (allocate[e]) begin
        entry_hit[e] <= 1'b0;
        entry_hit_a[e] <= 1'b0;
      end else begin
        entry_hit[e] <= merged_hit[e];
        entry_hit_a[e] <= merged_hit_a[e];
      end
    end
  end

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    logic request_clk;
    logic answer_clk;

    hpe_clock_gate u_request_gate (
      .clk         (clk),
      .enable      (allocate[e]),
      .test_enable (scan_en),
      .gated_clk   (request_clk)
    );

    logic [1:0]  tag;
    logic [71:0] key;
    logic [9:0]  index_a;
    logic [9:0]  index_b;
    logic [29:0] fields;

    always_ff @(posedge request_clk) begin
      tag <= req_tag[e / 2];
      key <= req_key[e / 2];
      index_a <= req_hash_a[e / 2];
      index_b <= req_hash_b[e / 2];
    end

    assign entry_tag[e] = tag;
    assign entry_key[e] = key;
    assign entry_hash[0][e] = index_a;
    assign entry_hash[1][e] = index_b;

    hpe_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (answer[0][e] || answer[1][e]),
      .test_enable (scan_en),
      .gated_clk   (answer_clk)
    );

    always_ff @(posedge answer_clk) begin
      fields <= merged_fields[e];
    end

    assign entry_fields[e] = fields;
  end

  // MAINTENANCE READ RESULT
  always_ff @(posedge clk) begin
    if (!rst_n)
      maint_read_ready <= 1'b0;
    else
      maint_read_ready <= maint_read;
  end

  always_ff @(posedge clk) begin
    maint_read_bank <= maint_read_address[10:8];
  end

  assign maint_read_entry = bank_read_data[maint_read_bank];
  assign maint_read_hit = bank_read_hit[maint_read_bank];

  // REQUEST CHECKS
  // Each check starts once its reset has been low for eight edges in a row, after power-up
  // and again after shift mode, which leaves the state undefined. A run from
  // random register values also starts the retimed resets and $past() at random, which
  // can show a reset low for up to five edges before the real one arrives.
  logic [3:0] reset_edges;

  initial reset_edges = 4'd0;

  always @(posedge clk) begin
    if (scan_mode === 1'b1)
      reset_edges <= 4'd0;
    else if (!reset_edges[3])
      reset_edges <= rst_n === 1'b1 ? 4'd0 : reset_edges + 4'd1;
  end

  always_comb begin
    for (int h = 0; h < 2; h++) begin
      for (int e = 0; e < ENTRIES; e++) begin
        answer_checked[ENTRIES * h + e] = !entry_ripe[h][e] || (bank_result_valid[answer_bank[h][e]]
                                          && bank_result_index[answer_bank[h][e]] == entry_hash[h][e][7:0]);
      end
    end
  end

  answer_matches_read: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n) &answer_checked);
  for (genvar l = 0; l < 8; l++) begin : g_check
    at_most_two_outstanding: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n)
      !req_valid[l] || !(entry_valid[2 * l] && entry_valid[2 * l + 1]));
  end

endmodule
