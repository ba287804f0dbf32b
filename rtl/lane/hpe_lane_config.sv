// Lane configuration unit: sends in-band commands to the top, answers the lane counters and keeps the lane register copies.
module hpe_lane_config
  import hpe_pkg::*;
(
  input  logic         clk_core,
  input  logic         clk_tbl,
  input  logic         core_rst_n,        // lane core reset, core domain
  input  logic         tbl_rst_n,         // lane table reset, table domain
  input  logic         core_rst_tbl_n,    // core reset copy, table domain
  input  logic         shared_edge_next,
  input  logic         scan_en,
  input  logic         scan_mode,

  // REPLICATE HANDSHAKE
  input  logic         config_start,
  input  logic [3:0]   config_slot,
  input  logic         config_release,
  output logic         config_idle,
  output logic         config_done,
  output logic         config_abort,
  output logic [23:0]  config_reply,      // {opcode | 8'h80, tag, status}
  output logic [255:0] config_data,

  // WINDOW STORE PORT B
  output logic [3:0]   rd_b_slot,
  output logic [2:0]   rd_b_beat,
  input  logic [127:0] rd_b_data,

  // CONFIGURATION PORTS
  output logic         cf_req_valid,
  output logic         cf_req_first,
  output logic         cf_req_last,
  output logic [63:0]  cf_req_data,
  input  logic         cf_rsp_valid,
  input  logic         cf_rsp_first,
  input  logic         cf_rsp_last,
  input  logic [63:0]  cf_rsp_data,

  // LANE REGISTER COPIES
  output logic [47:0]  src_mac,
  output logic [31:0]  src_ipv4,
  output logic [127:0] src_ipv6,
  output logic [11:0]  exception_dest,

  // COUNTER PULSES
  input  logic         count_malformed,
  input  logic         count_lost,
  input  logic         count_exception,
  input  logic         count_window,
  input  logic         count_copy
);

  localparam logic [3:0] STATE_IDLE  = 4'd0;
  localparam logic [3:0] STATE_HEAD  = 4'd1;
  localparam logic [3:0] STATE_WORD0 = 4'd2;
  localparam logic [3:0] STATE_WORD1 = 4'd3;
  localparam logic [3:0] STATE_WORD2 = 4'd4;
  localparam logic [3:0] STATE_WORD3 = 4'd5;
  localparam logic [3:0] STATE_WORD4 = 4'd6;
  localparam logic [3:0] STATE_WAIT  = 4'd7;
  localparam logic [3:0] STATE_DONE  = 4'd8;

  localparam logic [1:0] MESSAGE_REPLY  = 2'd0;
  localparam logic [1:0] MESSAGE_UPDATE = 2'd1;
  localparam logic [1:0] MESSAGE_OTHER  = 2'd2;

  localparam int COUNTERS = 5;

  // Eight window bytes from lane `first` up, byte `first` in the top bits.
  function automatic logic [63:0] window_word(input logic [127:0] data, input int first);
    logic [63:0] word;
    for (int i = 0; i < 8; i++)
      word[63 - 8*i -: 8] = data[8*(first + i) +: 8];
    return word;
  endfunction

  // LANE COUNTERS
  // Core registers read by the table side, so they change only on core-only
  // edges. A pulse on a shared edge is held for the next edge.
  logic [COUNTERS-1:0][31:0] counter;
  logic [COUNTERS-1:0]       counter_pulse;
  logic [COUNTERS-1:0]       counter_held;

  assign counter_pulse = {count_copy, count_window, count_exception, count_lost, count_malformed};

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      counter_held <= '0;
      counter <= '0;
    end else if (!shared_edge_next) begin
      counter_held <= '0;
      for (int c = 0; c < COUNTERS; c++)
        counter[c] <= counter[c] + 32'(counter_pulse[c]) + 32'(counter_held[c]);
    end else begin
      counter_held <= counter_held | counter_pulse;
    end
  end

  // COMMAND FIELDS
  logic [3:0]  state;
  logic        discard;           // the reply belongs to a window lost to a core reset
  logic [7:0]  opcode;
  logic [7:0]  tag;
  logic [7:0]  table_id;
  logic [31:0] address;
  logic        lane_local;
  logic        counter_read;
  logic [31:0] counter_value;
  logic [63:0] command_word;

  assign table_id = rd_b_data[7:0];
  assign address = {rd_b_data[23:16], rd_b_data[31:24], rd_b_data[39:32], rd_b_data[47:40]};
  assign lane_local = (table_id == TBL_REGISTER) & (address > REG_STATUS);
  assign counter_read = (opcode == OP_READ) & (address >= REG_MALFORMED) & (address <= REG_COPIES);

  always_comb begin
    counter_value = counter[0];
    for (int c = 1; c < COUNTERS; c++) begin
      if (address[2:0] == 3'(c))
        counter_value = counter[c];
    end
  end

  always_comb begin
    case (state)
      STATE_WORD0: command_word = {opcode, tag, table_id, 8'h00, address};
      STATE_WORD1: command_word = window_word(rd_b_data, 8);
      STATE_WORD3: command_word = window_word(rd_b_data, 8);
      default:     command_word = window_word(rd_b_data, 0);
    endcase
  end

  always_comb begin
    case (state)
      STATE_HEAD:  rd_b_beat = 3'd0;
      STATE_WORD0: rd_b_beat = 3'd1;
      STATE_WORD1: rd_b_beat = 3'd1;
      STATE_WORD4: rd_b_beat = 3'd3;
      default:     rd_b_beat = 3'd2;
    endcase
  end

  always_ff @(posedge clk_tbl) begin
    if (config_start && state == STATE_IDLE)
      rd_b_slot <= config_slot;
    if (state == STATE_HEAD) begin
      opcode <= rd_b_data[119:112];
      tag <= rd_b_data[127:120];
    end
  end

  // RESPONSE REGISTER
  logic        response_valid;
  logic        response_first;
  logic        response_last;
  logic [63:0] response_data;
  logic [1:0]  message;
  logic [1:0]  message_word;
  logic [2:0]  update_target;     // one-hot MAC, IPv4, IPv6; exception port below
  logic        update_exception;
  logic        reply_header;
  logic        reply_word;
  logic        reply_end;
  logic        abort_word;

  always_ff @(posedge clk_tbl) begin
    if (!tbl_rst_n)
      response_valid <= 1'b0;
    else
      response_valid <= cf_rsp_valid;
  end

  always_ff @(posedge clk_tbl) begin
    response_first <= cf_rsp_first;
    response_last <= cf_rsp_last;
    response_data <= cf_rsp_data;
  end

  assign reply_header = response_valid & response_first & (response_data[63:56] == CF_REPLY) & (state == STATE_WAIT);
  assign abort_word = response_valid & response_first & (response_data[63:56] == CF_ABORT) & (state == STATE_WAIT);
  assign reply_word = response_valid & !response_first & (message == MESSAGE_REPLY) & (state == STATE_WAIT);
  assign reply_end = reply_word & response_last;

  always_ff @(posedge clk_tbl) begin
    if (!tbl_rst_n) begin
      message <= MESSAGE_OTHER;
      message_word <= '0;
      update_target <= '0;
      update_exception <= 1'b0;
    end else if (response_valid && response_first) begin
      message <= (response_data[63:56] == CF_REPLY) ? MESSAGE_REPLY
               : (response_data[63:56] == CF_UPDATE) ? MESSAGE_UPDATE
               : MESSAGE_OTHER;
      message_word <= '0;
      update_target[0] <= (response_data[31:0] == REG_SRC_MAC);
      update_target[1] <= (response_data[31:0] == REG_SRC_IPV4);
      update_target[2] <= (response_data[31:0] == REG_SRC_IPV6);
      update_exception <= (response_data[31:0] == REG_EXCEPTION_PORT);
    end else if (response_valid) begin
      message_word <= message_word + 2'd1;
    end
  end

  // COMMAND STATE
  always_ff @(posedge clk_tbl) begin
    if (!tbl_rst_n) begin
      state <= STATE_IDLE;
      discard <= 1'b0;
      config_abort <= 1'b0;
    end else if (!core_rst_tbl_n) begin
      if (state == STATE_WAIT) begin
        discard <= 1'b1;
        if (abort_word || reply_end)
          state <= STATE_IDLE;
      end else begin
        state <= STATE_IDLE;
      end
    end else begin
      case (state)
        STATE_IDLE: begin
          discard <= 1'b0;
          if (config_start)
            state <= STATE_HEAD;
        end
        STATE_HEAD:  state <= STATE_WORD0;
        STATE_WORD0: begin
          config_abort <= 1'b0;
          state <= lane_local ? STATE_DONE : STATE_WORD1;
        end
        STATE_WORD1: state <= STATE_WORD2;
        STATE_WORD2: state <= STATE_WORD3;
        STATE_WORD3: state <= STATE_WORD4;
        STATE_WORD4: state <= STATE_WAIT;
        STATE_WAIT: begin
          if (abort_word || reply_end) begin
            state <= discard ? STATE_IDLE : STATE_DONE;
            config_abort <= abort_word;
          end
        end
        STATE_DONE: begin
          if (config_release)
            state <= STATE_IDLE;
        end
        default: state <= STATE_IDLE;
      endcase
    end
  end

  assign config_idle = (state == STATE_IDLE);
  assign config_done = (state == STATE_DONE);

  // COMMAND WORDS
  logic sending;

  assign sending = (state == STATE_WORD0 && !lane_local)
                 | (state == STATE_WORD1)
                 | (state == STATE_WORD2)
                 | (state == STATE_WORD3)
                 | (state == STATE_WORD4);

  always_ff @(posedge clk_tbl) begin
    if (!tbl_rst_n || !core_rst_tbl_n)
      cf_req_valid <= 1'b0;
    else
      cf_req_valid <= sending;
  end

  always_ff @(posedge clk_tbl) begin
    cf_req_first <= (state == STATE_WORD0);
    cf_req_last <= (state == STATE_WORD4);
    cf_req_data <= command_word;
  end

  // REPLY
  // Top replies arrive as a header word and four data words, most significant
  // first, and are shifted in. A lane counter answer is loaded whole.
  logic reply_load;
  logic reply_clk;
  logic local_answer;

  assign local_answer = (state == STATE_WORD0) & lane_local & core_rst_tbl_n;
  assign reply_load = reply_word | local_answer;

  hpe_clock_gate u_reply_gate (
    .clk         (clk_tbl),
    .enable      (reply_load),
    .test_enable (scan_en),
    .gated_clk   (reply_clk)
  );

  always_ff @(posedge reply_clk) begin
    if (local_answer)
      config_data <= {224'd0, counter_read ? counter_value : 32'd0};
    else
      config_data <= {config_data[191:0], response_data};
  end

  always_ff @(posedge clk_tbl) begin
    if (local_answer)
      config_reply <= {opcode | OP_REPLY, tag, counter_read ? ST_OK : ST_BAD};
    else if (reply_header)
      config_reply <= response_data[55:32];
  end

  // REGISTER BROADCASTS
  // The third data word is held until the fourth arrives, so every copy sees
  // a register either whole before or whole after the write.
  logic        update_word;
  logic        update_end;
  logic        stage_clk;
  logic [63:0] stage;

  assign update_word = response_valid & !response_first & (message == MESSAGE_UPDATE);
  assign update_end = update_word & response_last;

  hpe_clock_gate u_stage_gate (
    .clk         (clk_tbl),
    .enable      (update_word & (message_word == 2'd2)),
    .test_enable (scan_en),
    .gated_clk   (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage <= response_data;
  end

  logic [3:0] copy_clk;
  logic [3:0] copy_load;

  assign copy_load = {update_end & update_exception, update_end & update_target[2],
                      update_end & update_target[1], update_end & update_target[0]};

  for (genvar r = 0; r < 4; r++) begin : g_copy_gate
    hpe_clock_gate u_copy_gate (
      .clk         (clk_tbl),
      .enable      (copy_load[r] | !tbl_rst_n),
      .test_enable (scan_en),
      .gated_clk   (copy_clk[r])
    );
  end

  always_ff @(posedge copy_clk[0]) begin
    src_mac <= tbl_rst_n ? response_data[47:0] : '0;
  end

  always_ff @(posedge copy_clk[1]) begin
    src_ipv4 <= tbl_rst_n ? response_data[31:0] : '0;
  end

  always_ff @(posedge copy_clk[2]) begin
    src_ipv6 <= tbl_rst_n ? {stage, response_data} : '0;
  end

  always_ff @(posedge copy_clk[3]) begin
    exception_dest <= tbl_rst_n ? response_data[11:0] : '0;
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

  a_counter_phase: assert property (@(posedge clk_core) disable iff (scan_mode === 1'b1 || !core_reset_edges[3] || core_rst_n !== 1'b1)
    counter === $past(counter) || !$past(shared_edge_next));

  a_start_when_idle: assert property (@(posedge clk_tbl) disable iff (scan_mode === 1'b1 || !tbl_reset_edges[3] || !core_tbl_reset_edges[3] || tbl_rst_n !== 1'b1 || core_rst_tbl_n !== 1'b1)
    !config_start || state == STATE_IDLE);

endmodule
