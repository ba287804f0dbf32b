// Maintenance engine: configuration commands, table access, aging and in-band replies.
module hpe_maint
  import hpe_pkg::*;
(
  input  logic         clk_tbl,
  input  logic         clk_mnt,
  input  logic         tbl_rst_n,
  input  logic         engine_rst_n,       // clk_mnt: maintenance or table reset
  input  logic         registers_rst_n,    // clk_mnt: table reset only
  input  logic         mnt_edge_next,      // this clk_tbl cycle ends on a clk_mnt edge
  input  logic         scan_en,
  input  logic         scan_mode,

  // LANE COMMANDS AND RESPONSES
  input  logic [7:0]   cf_req_valid,
  input  logic [7:0]   cf_req_first,
  input  logic [7:0]   cf_req_last,
  input  logic [63:0]  cf_req_data [8],
  output logic [7:0]   cf_rsp_valid,
  output logic         cf_rsp_first,
  output logic         cf_rsp_last,
  output logic [63:0]  cf_rsp_data,

  // FLOW BANKS
  output logic         flow_write,
  output logic [10:0]  flow_write_address,
  output logic [127:0] flow_write_entry,
  output logic         flow_write_clear_hit,
  output logic         flow_read,
  output logic [10:0]  flow_read_address,
  output logic         flow_read_age,
  input  logic         flow_read_ready,
  input  logic [127:0] flow_read_entry,
  input  logic         flow_read_hit,
  input  logic         clearing,

  // TUNNEL AND FLOOD TABLES
  output logic         table_reserve,
  output logic         table_tunnel,
  output logic         table_write,
  output logic [7:0]   table_index,
  output logic [255:0] table_data,
  input  logic         tunnel_read_ready,
  input  logic [255:0] tunnel_read_data,
  input  logic         flood_read_ready,
  input  logic [63:0]  flood_read_data
);

  typedef enum logic [1:0] {
    SOURCE_ZERO    = 2'd0,
    SOURCE_READ    = 2'd1,
    SOURCE_VALUE   = 2'd2
  } source_t;

  typedef enum logic [2:0] {
    IDLE      = 3'd0,
    FLOW_READ = 3'd1,
    PLACES    = 3'd2,
    TABLE     = 3'd3,
    BROADCAST = 3'd4,
    SENDING   = 3'd5
  } state_t;

  // TABLE SIDE
  logic [55:0]  buffer_header [8];    // {opcode, tag, table, address}
  logic [255:0] buffer_data   [8];
  logic [2:0]   buffer_count  [8];    // words of the command being received
  logic [7:0]   buffer_complete;
  logic         command_valid;
  logic [2:0]   command_lane;
  logic [2:0]   dispatch_pointer;
  logic [2:0]   dispatch_lane;
  logic         engine_running;
  logic         clearing_seen;
  logic [255:0] read_data;
  logic         read_hit;
  logic         sender_busy;
  logic [2:0]   sender_word;
  logic [7:0]   sender_mask;
  logic         reply_start;
  logic         broadcast_start;
  logic         abort_start;
  logic [255:0] message_data;
  logic [63:0]  message_header;
  logic [63:0]  message_word;
  logic         read_clk;

  // ENGINE
  state_t       state;
  logic [1:0]   step;
  logic         send;
  logic         send_broadcast;
  logic [7:0]   send_status;
  source_t      send_source;
  logic         flow_write_pending;
  logic         flow_read_pending;
  logic         table_start;
  logic [10:0]  result_address;
  logic         place_a_valid;
  logic         place_a_match;
  logic [10:0]  sweep_address;
  logic [10:0]  visit_address;    // bank in the low bits of the sweep count
  logic [15:0]  interval_count;
  logic [1:0]   age_pipe_valid;
  logic [10:0]  age_pipe_address [2];
  logic [47:0]  src_mac;
  logic [31:0]  src_ipv4;
  logic [127:0] src_ipv6;
  logic [15:0]  exception_port;
  logic [31:0]  age_control;

  // COMMAND FIELDS
  logic [55:0]  command_header;
  logic [255:0] command_data;
  logic [7:0]   command_opcode;
  logic [7:0]   command_table;
  logic [31:0]  command_address;
  logic [10:0]  place_a;
  logic [10:0]  place_b;
  logic         command_ok;
  logic [127:0] register_value;
  logic [127:0] reply_value;
  logic         place_b_valid;
  logic         place_b_match;
  logic [127:0] insert_entry;

  // AGING
  logic [15:0]  interval;
  logic [4:0]   age_limit;
  logic         visit_due;
  logic         visit;
  logic         command_start;
  logic         aging_write;
  logic         command_write;
  logic         place_write;
  logic         write_issue;
  logic         write_clk;
  logic [127:0] aged_entry;
  logic [4:0]   next_age;

  // ===================================================================
  // TABLE SIDE (clk_tbl)
  // ===================================================================

  // COMMAND BUFFERS
  // A first word restarts the buffer, and a last word completes it only as the fifth word.
  always_ff @(posedge clk_tbl) begin
    for (int l = 0; l < 8; l++) begin
      if (!tbl_rst_n) begin
        buffer_count[l] <= 3'd0;
        buffer_complete[l] <= 1'b0;
      end else if (cf_req_valid[l] && cf_req_first[l]) begin
        buffer_count[l] <= cf_req_last[l] ? 3'd0 : 3'd1;
        buffer_complete[l] <= 1'b0;
      end else if (cf_req_valid[l] && buffer_count[l] != 3'd0) begin
        if (cf_req_last[l] || buffer_count[l] == 3'd4)
          buffer_count[l] <= 3'd0;
        else
          buffer_count[l] <= buffer_count[l] + 3'd1;
        buffer_complete[l] <= cf_req_last[l] && buffer_count[l] == 3'd4;
      end else if ((reply_start || abort_start) && command_lane == 3'(l)) begin
        buffer_complete[l] <= 1'b0;
      end
    end
  end

  for (genvar l = 0; l < 8; l++) begin : g_buffer_words
    logic [4:0] word_clk;

    for (genvar w = 0; w < 5; w++) begin : g_word
      hpe_clock_gate u_word_gate (
        .clk         (clk_tbl),
        .enable      (cf_req_valid[l] && (w == 0 ? cf_req_first[l] : !cf_req_first[l] && buffer_count[l] == 3'(w))),
        .test_enable (scan_en),
        .gated_clk   (word_clk[w])
      );
    end

    logic [55:0] header;

    always_ff @(posedge word_clk[0]) begin
      header <= {cf_req_data[l][63:40], cf_req_data[l][31:0]};
    end

    assign buffer_header[l] = header;

    for (genvar w = 1; w < 5; w++) begin : g_data
      logic [63:0] word;

      always_ff @(posedge word_clk[w]) begin
        word <= cf_req_data[l];
      end

      assign buffer_data[l][256 - 64 * w +: 64] = word;
    end
  end

  // DISPATCH
  // Round robin among lanes with a complete command, one command at a time, and only while
  // the engine runs and the sender is free. Registers read by the engine change only on a
  // clk_tbl edge that is not a clk_mnt edge.
  always_comb begin
    dispatch_lane = dispatch_pointer;
    for (int i = 7; i >= 0; i--) begin
      if (buffer_complete[3'(dispatch_pointer + 3'(i))])
        dispatch_lane = dispatch_pointer + 3'(i);
    end
  end

  always_ff @(posedge clk_tbl) begin
    if (!tbl_rst_n) begin
      command_valid <= 1'b0;
      command_lane <= 3'd0;
      dispatch_pointer <= 3'd0;
      engine_running <= 1'b0;
      clearing_seen <= 1'b1;
    end else if (!mnt_edge_next) begin
      engine_running <= engine_rst_n;
      clearing_seen <= clearing;
      if (reply_start || abort_start) begin
        command_valid <= 1'b0;
      end else if (!command_valid && !sender_busy && engine_running && |buffer_complete) begin
        command_valid <= 1'b1;
        command_lane <= dispatch_lane;
        dispatch_pointer <= dispatch_lane + 3'd1;
      end
    end
  end

  // READ REGISTER
  hpe_clock_gate u_read_gate (
    .clk         (clk_tbl),
    .enable      (flow_read_ready || tunnel_read_ready || flood_read_ready),
    .test_enable (scan_en),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    if (flow_read_ready) begin
      read_data <= {128'd0, flow_read_entry};
      read_hit <= flow_read_hit;
    end else if (tunnel_read_ready) begin
      read_data <= tunnel_read_data;
    end else if (flood_read_ready) begin
      read_data <= {192'd0, flood_read_data};
    end
  end

  // SENDER
  // The engine holds a message for three clk_mnt cycles, and the sender needs five clk_tbl
  // cycles. An abort is sent for a command whose engine went into reset before its reply.
  assign reply_start = !mnt_edge_next && send && !send_broadcast;
  assign broadcast_start = !mnt_edge_next && send && send_broadcast;
  assign abort_start = !mnt_edge_next && command_valid && !engine_running && !sender_busy;

  assign command_header = buffer_header[command_lane];
  assign command_data = buffer_data[command_lane];

  always_comb begin
    case (send_source)
      SOURCE_READ:  message_data = read_data;
      SOURCE_VALUE: message_data = {128'd0, reply_value};
      default:      message_data = 256'd0;
    endcase
    case (sender_word)
      3'd1:    message_word = message_data[255:192];
      3'd2:    message_word = message_data[191:128];
      3'd3:    message_word = message_data[127:64];
      default: message_word = message_data[63:0];
    endcase
    if (abort_start)
      message_header = {CF_ABORT, command_header[55:48] | OP_REPLY, command_header[47:40], ST_OK, command_header[31:0]};
    else
      message_header = {send_broadcast ? CF_UPDATE : CF_REPLY, command_header[55:48] | OP_REPLY, command_header[47:40],
                        send_status, command_header[31:0]};
  end

  always_ff @(posedge clk_tbl) begin
    if (!tbl_rst_n) begin
      sender_busy <= 1'b0;
      sender_word <= 3'd0;
      cf_rsp_valid <= 8'd0;
    end else if (reply_start || broadcast_start || abort_start) begin
      sender_busy <= !abort_start;
      sender_word <= 3'd1;
      cf_rsp_valid <= broadcast_start ? 8'hff : 8'(1) << command_lane;
    end else if (sender_busy) begin
      sender_busy <= sender_word != 3'd4;
      sender_word <= sender_word + 3'd1;
      cf_rsp_valid <= sender_mask;
    end else begin
      cf_rsp_valid <= 8'd0;
    end
  end

  always_ff @(posedge clk_tbl) begin
    if (reply_start || broadcast_start || abort_start) begin
      sender_mask <= broadcast_start ? 8'hff : 8'(1) << command_lane;
      cf_rsp_first <= 1'b1;
      cf_rsp_last <= abort_start;
      cf_rsp_data <= message_header;
    end else begin
      cf_rsp_first <= 1'b0;
      cf_rsp_last <= sender_word == 3'd4;
      cf_rsp_data <= message_word;
    end
  end

  // ===================================================================
  // ENGINE (clk_mnt)
  // ===================================================================

  // COMMAND DECODE
  assign command_opcode = command_header[55:48];
  assign command_table = command_header[39:32];
  assign command_address = command_header[31:0];
  assign place_a = {1'b0, hash_a(command_data[71:0])};
  assign place_b = {1'b1, hash_b(command_data[71:0])};
  assign insert_entry = {1'b1, 21'd0, 4'd0, command_data[101:0]};

  always_comb begin
    command_ok = 1'b0;
    case (command_opcode)
      OP_READ, OP_WRITE: begin
        case (command_table)
          TBL_FLOW:     command_ok = command_address < 32'd2048;
          TBL_TUNNEL:   command_ok = command_address < 32'd256;
          TBL_FLOOD:    command_ok = command_address < 32'd256;
          TBL_REGISTER: command_ok = command_opcode == OP_READ ? command_address <= REG_STATUS : command_address < REG_STATUS;
          default:      command_ok = 1'b0;
        endcase
      end
      OP_INSERT, OP_DELETE: command_ok = command_table == TBL_FLOW;
      default: command_ok = 1'b0;
    endcase
  end

  always_comb begin
    case (command_address[2:0])
      3'd0:    register_value = {80'd0, src_mac};
      3'd1:    register_value = {96'd0, src_ipv4};
      3'd2:    register_value = src_ipv6;
      3'd3:    register_value = {112'd0, exception_port};
      3'd4:    register_value = {96'd0, age_control};
      default: register_value = {127'd0, clearing_seen};
    endcase
    reply_value = command_table == TBL_REGISTER ? register_value : {117'd0, result_address};
  end

  assign aging_write = age_pipe_valid[1] && read_data[FE_VALID_BIT];
  assign command_write = command_start && command_ok && command_table == TBL_FLOW && command_opcode == OP_WRITE;
  assign place_write = state == PLACES && step == 2'd2
                       && (place_a_match || place_b_match || (command_opcode == OP_INSERT && (!place_a_valid || !place_b_valid)));
  assign write_issue = aging_write || command_write || place_write;

  assign place_b_valid = read_data[FE_VALID_BIT];
  assign place_b_match = read_data[FE_VALID_BIT] && read_data[71:0] == command_data[71:0];

  // TABLE PORTS
  // Each access is a one-cycle request taken in the clk_tbl cycle that fits its SRAM edge:
  // flow writes on the edge after the clk_mnt edge, flow reads and slot reservations on the next.
  assign flow_write = flow_write_pending && !mnt_edge_next;
  assign flow_read = flow_read_pending && mnt_edge_next;
  assign table_reserve = table_start && mnt_edge_next;
  assign table_tunnel = command_table == TBL_TUNNEL;
  assign table_write = command_opcode == OP_WRITE;
  assign table_index = command_address[7:0];
  assign table_data = command_data;

  // AGING
  // The sweep steps through the banks before the indexes and waits at least two clk_mnt
  // cycles between visits, so a visit takes two of every 32 clk_tbl cycles of its bank.
  assign interval = age_control[31:16] < 16'd2 ? 16'd2 : age_control[31:16];
  assign visit_address = {sweep_address[2:0], sweep_address[10:3]};
  assign age_limit = age_control[7:4] == 4'd0 ? 5'd15 : {1'b0, age_control[7:4]};
  assign visit_due = age_control[0] && interval_count >= interval - 16'd1;
  assign command_start = state == IDLE && command_valid && !clearing_seen && age_pipe_valid == 2'd0;
  assign visit = state == IDLE && !command_valid && !clearing_seen && visit_due;
  assign next_age = {1'b0, read_data[FE_AGE_LSB +: 4]} + 5'd1;

  always_comb begin
    aged_entry = read_data[127:0];
    if (read_hit) begin
      aged_entry[FE_AGE_LSB +: 4] = 4'd0;
    end else if (next_age >= age_limit) begin
      aged_entry[FE_VALID_BIT] = 1'b0;
      aged_entry[FE_AGE_LSB +: 4] = 4'd0;
    end else begin
      aged_entry[FE_AGE_LSB +: 4] = next_age[3:0];
    end
  end

  always_ff @(posedge clk_mnt) begin
    if (!engine_rst_n) begin
      sweep_address <= 11'd0;
      interval_count <= 16'd0;
      age_pipe_valid <= 2'd0;
    end else begin
      age_pipe_valid <= {age_pipe_valid[0], visit};
      if (visit) begin
        sweep_address <= sweep_address + 11'd1;
        interval_count <= 16'd0;
      end else if (!age_control[0]) begin
        interval_count <= 16'd0;
      end else if (!visit_due) begin
        interval_count <= interval_count + 16'd1;
      end
    end
  end

  always_ff @(posedge clk_mnt) begin
    age_pipe_address[0] <= visit_address;
    age_pipe_address[1] <= age_pipe_address[0];
  end

  // ENGINE STATE
  always_ff @(posedge clk_mnt) begin
    if (!engine_rst_n) begin
      state <= IDLE;
      step <= 2'd0;
      send <= 1'b0;
      flow_write_pending <= 1'b0;
      flow_read_pending <= 1'b0;
      table_start <= 1'b0;
    end else begin
      send <= 1'b0;
      flow_write_pending <= write_issue;
      flow_read_pending <= visit;
      table_start <= 1'b0;
      step <= step + 2'd1;
      case (state)
        IDLE: begin
          step <= 2'd0;
          if (command_start) begin
            if (!command_ok) begin
              send <= 1'b1;
              state <= SENDING;
            end else if (command_opcode == OP_INSERT || command_opcode == OP_DELETE) begin
              flow_read_pending <= 1'b1;
              state <= PLACES;
            end else begin
              case (command_table)
                TBL_FLOW: begin
                  if (command_opcode == OP_READ) begin
                    flow_read_pending <= 1'b1;
                    state <= FLOW_READ;
                  end else begin
                    send <= 1'b1;
                    state <= SENDING;
                  end
                end
                TBL_REGISTER: begin
                  send <= 1'b1;
                  state <= command_opcode == OP_WRITE ? BROADCAST : SENDING;
                end
                default: begin
                  table_start <= 1'b1;
                  state <= TABLE;
                end
              endcase
            end
          end
        end
        FLOW_READ: begin
          if (step == 2'd1) begin
            send <= 1'b1;
            state <= SENDING;
            step <= 2'd0;
          end
        end
        PLACES: begin
          if (step == 2'd0) begin
            flow_read_pending <= 1'b1;
          end else if (step == 2'd2) begin
            send <= 1'b1;
            state <= SENDING;
            step <= 2'd0;
          end
        end
        TABLE: begin
          if (step == 2'd3) begin
            send <= 1'b1;
            state <= SENDING;
            step <= 2'd0;
          end
        end
        BROADCAST: begin
          if (step == 2'd2) begin
            send <= 1'b1;
            state <= SENDING;
            step <= 2'd0;
          end
        end
        default: begin
          if (step == 2'd1) begin
            state <= IDLE;
            step <= 2'd0;
          end
        end
      endcase
    end
  end

  // MESSAGE AND ACCESS FIELDS
  // The fields hold while the engine is in reset, since a reply that had started
  // before the reset still reads send_source for each of its words.
  always_ff @(posedge clk_mnt) begin
    if (state == IDLE && engine_rst_n) begin
      send_broadcast <= command_ok && command_table == TBL_REGISTER && command_opcode == OP_WRITE;
      send_status <= command_ok ? ST_OK : ST_BAD;
      if (!command_ok)
        send_source <= SOURCE_ZERO;
      else if (command_table == TBL_REGISTER)
        send_source <= SOURCE_VALUE;
      else if (command_opcode == OP_READ)
        send_source <= SOURCE_READ;
      else
        send_source <= SOURCE_ZERO;
    end else if (state == BROADCAST && step == 2'd2) begin
      send_broadcast <= 1'b0;
      send_source <= SOURCE_ZERO;
    end else if (state == PLACES && step == 2'd2) begin
      send_source <= SOURCE_VALUE;
      if (command_opcode == OP_INSERT) begin
        if (place_a_match || (!place_b_match && !place_a_valid)) begin
          result_address <= place_a;
        end else if (place_b_match || !place_b_valid) begin
          result_address <= place_b;
        end else begin
          send_status <= ST_FULL;
          send_source <= SOURCE_ZERO;
        end
      end else begin
        if (place_a_match) begin
          result_address <= place_a;
        end else if (place_b_match) begin
          result_address <= place_b;
        end else begin
          send_status <= ST_NOT_FOUND;
          send_source <= SOURCE_ZERO;
        end
      end
    end
  end

  always_ff @(posedge clk_mnt) begin
    if (visit) begin
      flow_read_address <= visit_address;
      flow_read_age <= 1'b1;
    end else begin
      flow_read_address <= state == PLACES ? place_b : (state == IDLE && command_opcode == OP_READ ? command_address[10:0] : place_a);
      flow_read_age <= 1'b0;
    end
    if (state == PLACES && step == 2'd1) begin
      place_a_valid <= read_data[FE_VALID_BIT];
      place_a_match <= read_data[FE_VALID_BIT] && read_data[71:0] == command_data[71:0];
    end
  end

  // The entry stays zero from the table reset until the first write, because the banks
  // clear with it.
  hpe_clock_gate u_write_gate (
    .clk         (clk_mnt),
    .enable      (write_issue || !engine_rst_n),
    .test_enable (scan_en),
    .gated_clk   (write_clk)
  );

  always_ff @(posedge write_clk) begin
    if (!engine_rst_n) begin
      flow_write_address <= 11'd0;
      flow_write_entry <= 128'd0;
      flow_write_clear_hit <= 1'b0;
    end else if (aging_write) begin
      flow_write_address <= age_pipe_address[1];
      flow_write_entry <= aged_entry;
      flow_write_clear_hit <= 1'b0;
    end else if (place_write) begin
      flow_write_address <= place_a_match || (command_opcode == OP_INSERT && !place_b_match && !place_a_valid) ? place_a : place_b;
      flow_write_entry <= command_opcode == OP_INSERT ? insert_entry : 128'd0;
      flow_write_clear_hit <= 1'b1;
    end else begin
      flow_write_address <= command_address[10:0];
      flow_write_entry <= command_data[127:0];
      flow_write_clear_hit <= 1'b1;
    end
  end

  // GLOBAL REGISTERS
  always_ff @(posedge clk_mnt) begin
    if (!registers_rst_n) begin
      src_mac <= 48'd0;
      src_ipv4 <= 32'd0;
      src_ipv6 <= 128'd0;
      exception_port <= 16'd0;
      age_control <= 32'd0;
    end else if (engine_rst_n && command_start && command_ok && command_table == TBL_REGISTER && command_opcode == OP_WRITE) begin
      case (command_address[2:0])
        3'd0:    src_mac <= command_data[47:0];
        3'd1:    src_ipv4 <= command_data[31:0];
        3'd2:    src_ipv6 <= command_data[127:0];
        3'd3:    exception_port <= command_data[15:0];
        default: age_control <= command_data[31:0];
      endcase
    end
  end

  // CROSSING CHECKS
  // Every clk_tbl register read by the engine holds across the shared edge.
  // Each check starts once its reset has been low for eight edges in a row, after power-up
  // and again after shift mode, which leaves the state undefined. A run from
  // random register values also starts the retimed resets and $past() at random, which
  // can show a reset low for up to five edges before the real one arrives.
  logic [3:0] reset_edges;

  initial reset_edges = 4'd0;

  always @(posedge clk_tbl) begin
    if (scan_mode === 1'b1)
      reset_edges <= 4'd0;
    else if (!reset_edges[3])
      reset_edges <= tbl_rst_n === 1'b1 ? 4'd0 : reset_edges + 4'd1;
  end

  command_valid_holds: assert property (@(posedge clk_tbl) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !tbl_rst_n) !$past(mnt_edge_next) || command_valid == $past(command_valid));
  command_lane_holds: assert property (@(posedge clk_tbl) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !tbl_rst_n) !$past(mnt_edge_next) || command_lane == $past(command_lane));
  read_data_holds: assert property (@(posedge clk_tbl) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !tbl_rst_n) !$past(mnt_edge_next) || {read_hit, read_data} == $past({read_hit, read_data}));
  clearing_holds: assert property (@(posedge clk_tbl) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !tbl_rst_n) !$past(mnt_edge_next) || clearing_seen == $past(clearing_seen));
  running_holds: assert property (@(posedge clk_tbl) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !tbl_rst_n) !$past(mnt_edge_next) || engine_running == $past(engine_running));
  for (genvar l = 0; l < 8; l++) begin : g_buffer
    buffer_holds: assert property (@(posedge clk_tbl) disable iff (scan_mode === 1'b1 || !reset_edges[3] || !tbl_rst_n) !(command_valid && command_lane == 3'(l)) || !cf_req_valid[l]);
  end

endmodule
