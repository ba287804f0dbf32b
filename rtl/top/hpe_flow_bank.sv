// One flow-table bank: SRAM, lookup result register, hit bits and the clear sweep.
module hpe_flow_bank
  import hpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  // LOOKUP
  input  logic         lookup_read,
  input  logic [7:0]   lookup_index,
  output logic         result_valid,
  output logic [7:0]   result_index,
  output logic [102:0] result_entry,    // {valid, entry bits 101:0}
  input  logic         hit_set,         // a lookup answered from the result hit

  // MAINTENANCE
  input  logic         maint_read,
  input  logic         maint_age,       // the read also takes and clears the hit bit
  input  logic         maint_write,
  input  logic         maint_clear_hit,
  input  logic [7:0]   maint_index,
  input  logic [127:0] maint_entry,     // zero while the bank clears
  output logic [127:0] read_data,
  output logic         read_hit,
  output logic         clearing
);

  logic         sram_enable;
  logic         sram_write;
  logic [7:0]   sram_address;
  logic [127:0] sram_read_data;
  logic [7:0]   clear_index;
  logic         lookup_done;
  logic         lookup_blank;
  logic [7:0]   lookup_index_q;
  logic         maint_read_done;
  logic         maint_age_q;
  logic [7:0]   maint_index_q;
  logic         write_cleared;
  logic [7:0]   write_cleared_index;
  logic [255:0] hit_bits;
  logic         result_clk;
  logic         set_from_earlier_read;
  logic         set_enable;
  logic         age_clear;
  logic         write_clear;
  logic         clear_enable;
  logic [7:0]   clear_address;

  // CLEAR SWEEP
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b1;
      clear_index <= 8'd0;
    end else if (clearing) begin
      clear_index <= clear_index + 8'd1;
      if (clear_index == 8'hff)
        clearing <= 1'b0;
    end
  end

  // SRAM PORT
  // The sweep owns the port while it runs and writes the maintenance entry, which the engine
  // holds at zero from the table reset until its first write. Lookups granted meanwhile answer miss.
  assign sram_enable = clearing || lookup_read || maint_read || maint_write;
  assign sram_write = clearing || maint_write;

  always_comb begin
    if (clearing)
      sram_address = clear_index;
    else if (maint_read || maint_write)
      sram_address = maint_index;
    else
      sram_address = lookup_index;
  end

  hpe_sram_256x128 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (maint_entry),
    .read_data  (sram_read_data)
  );

  // LOOKUP RESULT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_done <= 1'b0;
      result_valid <= 1'b0;
    end else begin
      lookup_done <= lookup_read;
      result_valid <= lookup_done;
    end
  end

  always_ff @(posedge clk) begin
    lookup_blank <= clearing;
    lookup_index_q <= lookup_index;
  end

  hpe_clock_gate u_result_gate (
    .clk         (clk),
    .enable      (lookup_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge result_clk) begin
    result_index <= lookup_index_q;
    result_entry <= {sram_read_data[FE_VALID_BIT] && !lookup_blank, sram_read_data[101:0]};
  end

  // MAINTENANCE READ
  // The hit bit is taken one edge after the SRAM read, together with the set made at that edge
  // by a lookup read one cycle earlier, so the sweep and the lookups see the bank in read order.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      maint_read_done <= 1'b0;
      write_cleared <= 1'b0;
    end else begin
      maint_read_done <= maint_read;
      write_cleared <= maint_write && maint_clear_hit;
    end
  end

  always_ff @(posedge clk) begin
    maint_age_q <= maint_age;
    maint_index_q <= maint_index;
    write_cleared_index <= maint_index;
  end

  assign read_data = sram_read_data;
  assign read_hit = hit_bits[maint_index_q] || (hit_set && result_index == maint_index_q);

  // HIT BITS
  // A lookup that read the entry just before a maintenance write must not mark the new entry,
  // so its set one edge after the write is dropped. Aging never clears together with a command
  // write, so one clear address serves the sweep, aging and writes.
  assign set_from_earlier_read = write_cleared && write_cleared_index == result_index;
  assign set_enable = hit_set && !set_from_earlier_read;
  assign age_clear = maint_read_done && maint_age_q;
  assign write_clear = maint_write && maint_clear_hit;
  assign clear_enable = clearing || age_clear || write_clear;

  always_comb begin
    if (clearing)
      clear_address = clear_index;
    else if (age_clear)
      clear_address = maint_index_q;
    else
      clear_address = maint_index;
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < 256; i++) begin
      if (clear_enable && clear_address == 8'(i))
        hit_bits[i] <= 1'b0;
      else if (set_enable && result_index == 8'(i))
        hit_bits[i] <= 1'b1;
    end
  end

  // PORT CHECKS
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

  lookup_alone: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n) !lookup_read || !(maint_read || maint_write));
  maint_after_clear: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n) !(maint_read || maint_write) || !clearing);
  sweep_writes_zero: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n) !clearing || maint_entry == 128'd0);
  one_clear_at_a_time: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n) !(age_clear && write_clear));

endmodule
