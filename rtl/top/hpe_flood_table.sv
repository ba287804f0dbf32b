// One copy of the flood table, read in the lane slots of its half.
module hpe_flood_table (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        scan_mode,

  // MAINTENANCE
  input  logic        maint_reserve,   // this cycle ends on a clk_mnt edge: take the slot four edges on
  input  logic        maint_select,    // the reserved slot accesses this table
  input  logic        maint_write,
  input  logic [7:0]  maint_index,
  input  logic [63:0] maint_data,      // held by the engine until the SRAM edge
  output logic        maint_read_ready,
  output logic [63:0] read_data,

  // LANES OF THE HALF
  input  logic [3:0]  slot_strobe,     // from the tunnel copy of the half
  input  logic [3:0]  req_valid,
  input  logic [7:0]  req_index [4],
  output logic [3:0]  rsp_valid,
  output logic [63:0] rsp_data
);

  logic [2:0]  maint_stage;
  logic [3:0]  request_valid;
  logic [7:0]  request_index [4];
  logic        sram_enable;
  logic        sram_write;
  logic        sram_maint;
  logic [7:0]  sram_address;
  logic [3:0]  sram_owner;
  logic [3:0]  read_owner;
  logic        response_clk;

  // MAINTENANCE SLOT
  always_ff @(posedge clk) begin
    if (!rst_n)
      maint_stage <= 3'd0;
    else
      maint_stage <= {maint_stage[1:0], maint_reserve && maint_select};
  end

  // TOP REQUEST REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n)
      request_valid <= 4'd0;
    else
      request_valid <= req_valid;
  end

  always_ff @(posedge clk) begin
    for (int l = 0; l < 4; l++)
      request_index[l] <= req_index[l];
  end

  // SRAM ADDRESS REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      sram_write <= 1'b0;
      sram_maint <= 1'b0;
      sram_owner <= 4'd0;
    end else begin
      sram_enable <= maint_stage[2] || |request_valid;
      sram_write <= maint_stage[2] && maint_write;
      sram_maint <= maint_stage[2];
      sram_owner <= maint_stage[2] ? 4'd0 : request_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (maint_stage[2]) begin
      sram_address <= maint_index;
    end else begin
      sram_address <= 8'd0;
      for (int l = 0; l < 4; l++) begin
        if (request_valid[l])
          sram_address <= request_index[l];
      end
    end
  end

  // SRAM
  hpe_sram_256x64 u_sram (
    .clk        (clk),
    .enable     (sram_enable),
    .write      (sram_write),
    .address    (sram_address),
    .write_data (maint_data),
    .read_data  (read_data)
  );

  // RESPONSE REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_owner <= 4'd0;
      rsp_valid <= 4'd0;
      maint_read_ready <= 1'b0;
    end else begin
      read_owner <= sram_owner;
      rsp_valid <= read_owner;
      maint_read_ready <= sram_maint && !sram_write;
    end
  end

  hpe_clock_gate u_response_gate (
    .clk         (clk),
    .enable      (|read_owner),
    .test_enable (scan_en),
    .gated_clk   (response_clk)
  );

  always_ff @(posedge response_clk) begin
    rsp_data <= read_data;
  end

  // SLOT CHECKS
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

  read_by_owner_or_maintenance: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n) !sram_enable || sram_maint || $countones(sram_owner) == 1);
  reserved_slot_is_free: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n) !(maint_stage[2] && |request_valid));
  one_request_per_slot: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n) $countones(request_valid) <= 1);
  for (genvar l = 0; l < 4; l++) begin : g_slot
    request_in_own_slot: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n) !request_valid[l] || $past(slot_strobe[l], 2));
    read_in_own_slot: assert property (@(posedge clk) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !rst_n) !sram_owner[l] || ($past(slot_strobe[l], 3) && !sram_maint));
  end

endmodule
