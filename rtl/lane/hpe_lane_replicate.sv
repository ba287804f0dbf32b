// Lane replication: turns result records into copy descriptors, walking flood lists and prefetching tunnel entries.
module hpe_lane_replicate
  import hpe_pkg::*;
#(
  parameter int HELD_WINDOWS = 2
) (
  input  logic         clk_core,
  input  logic         clk_tbl,
  input  logic         core_rst_n,        // lane core reset, core domain
  input  logic         core_rst_tbl_n,    // core reset copy, table domain
  input  logic         tbl_rst_core_n,    // table side in or near reset, core domain
  input  logic         shared_edge_next,
  input  logic         scan_en,
  input  logic         scan_mode,

  // RESULT RECORD
  input  logic         rs_valid,
  output logic         rs_ready,
  input  logic [3:0]   rs_slot,
  input  logic [1:0]   rs_kind,
  input  logic [31:0]  rs_tuser,
  input  logic [15:0]  rs_sport,
  input  logic [6:0]   rs_offset,
  input  logic [7:0]   rs_length,
  input  logic [23:0]  rs_vni,
  input  logic         rs_lost,
  input  logic         rs_hit,
  input  logic [1:0]   rs_action,
  input  logic [7:0]   rs_tunnel,
  input  logic [11:0]  rs_vm_port,
  input  logic [7:0]   rs_flood,
  input  logic         rs_next_flood_valid,
  input  logic [7:0]   rs_next_flood,

  // TUNNEL AND FLOOD PORTS
  input  logic         tf_slot,
  output logic         tn_req_valid,
  output logic [7:0]   tn_req_index,
  input  logic         tn_rsp_valid,
  input  logic [255:0] tn_rsp_data,
  output logic         fl_req_valid,
  output logic [7:0]   fl_req_index,
  input  logic         fl_rsp_valid,
  input  logic [63:0]  fl_rsp_data,

  // CONFIGURATION UNIT
  output logic         config_start,
  output logic [3:0]   config_slot,
  output logic         config_release,
  input  logic         config_idle,
  input  logic         config_done,
  input  logic         config_abort,
  input  logic [23:0]  config_reply,
  input  logic [255:0] config_data,
  input  logic [11:0]  exception_dest,

  // COPY DESCRIPTOR
  output logic         cd_valid,
  input  logic         cd_ready,
  output logic [3:0]   cd_slot,
  output logic [2:0]   cd_kind,
  output logic [11:0]  cd_dest,
  output logic         cd_last,
  output logic [15:0]  cd_handle,
  output logic [6:0]   cd_offset,
  output logic [7:0]   cd_length,
  output logic [15:0]  cd_sport,
  output logic [23:0]  cd_vni,
  output logic [255:0] cd_entry,
  output logic [23:0]  cd_reply,

  // COUNTER PULSES
  output logic         count_lost,
  output logic         count_exception
);

  localparam logic [2:0] KIND_TUNNEL    = 3'd0;
  localparam logic [2:0] KIND_LOCAL     = 3'd1;
  localparam logic [2:0] KIND_EXCEPTION = 3'd2;
  localparam logic [2:0] KIND_REPLY     = 3'd3;
  localparam logic [2:0] KIND_RELEASE   = 3'd4;

  localparam logic [1:0] ENTRY_READY   = 2'd0;
  localparam logic [1:0] ENTRY_WANTED  = 2'd1;
  localparam logic [1:0] ENTRY_READING = 2'd2;

  localparam logic [1:0] BUFFER_EMPTY   = 2'd0;
  localparam logic [1:0] BUFFER_WANTED  = 2'd1;
  localparam logic [1:0] BUFFER_READING = 2'd2;
  localparam logic [1:0] BUFFER_READY   = 2'd3;

  localparam logic [1:0] WALK_IDLE   = 2'd0;
  localparam logic [1:0] WALK_FLOOD  = 2'd1;
  localparam logic [1:0] WALK_CONFIG = 2'd2;

  localparam int WINDOW_BITS = 4 + 16 + 7 + 8 + 16 + 24;

  // READ REQUEST LEVELS TO THE TABLE SIDE
  logic       tunnel_wanted;
  logic       tunnel_wanted_entry;
  logic [7:0] tunnel_wanted_index;
  logic       flood_wanted;
  logic [1:0] flood_wanted_buffer;
  logic [7:0] flood_wanted_index;

  // TABLE SIDE REGISTERS SEEN BY THE CORE
  logic         tunnel_issue_entry;
  logic         tunnel_arrived;
  logic         tunnel_arrived_entry;
  logic         tunnel_arrived_ok;
  logic [255:0] tunnel_data [2];
  logic [1:0]   flood_issue_buffer;
  logic         flood_arrived;
  logic [1:0]   flood_arrived_buffer;
  logic         flood_arrived_ok;
  logic [63:0]  flood_word [3];

  // COPY QUEUE
  // Three entries in copy order and two tunnel entry registers on the table
  // side, taken by tunnel copies in the same order. A release, local copy or
  // reply needs no register, so it never holds back the read of the tunnel
  // copy behind it. An entry leaves when the rewrite takes its descriptor.
  logic [2:0]             entry_valid;
  logic [2:0]             entry_closed;    // last flag known
  logic [2:0]             entry_last;
  logic [2:0]             entry_flood;
  logic [2:0]             entry_reply;
  logic [2:0]             entry_tunnel;
  logic [2:0]             entry_kind [3];
  logic [11:0]            entry_dest [3];
  logic [WINDOW_BITS-1:0] entry_window [3];
  logic [1:0]             queue_head;
  logic [1:0]             queue_tail;
  logic [1:0]             queue_newest;    // entry written before the tail
  logic                   entry_free;
  logic                   cd_take;

  // ENTRY READ VIEWS
  // The indexes of the three-entry arrays here and of the flood word buffers
  // never reach 3. The fourth place repeats the third, so every read has one
  // defined value in simulation and in the netlist.
  logic [3:0]             entry_valid_read;
  logic [3:0]             entry_closed_read;
  logic [3:0]             entry_last_read;
  logic [3:0]             entry_flood_read;
  logic [3:0]             entry_reply_read;
  logic [3:0]             entry_tunnel_read;
  logic [2:0]             entry_kind_read [4];
  logic [11:0]            entry_dest_read [4];
  logic [WINDOW_BITS-1:0] entry_window_read [4];

  for (genvar i = 0; i < 4; i++) begin : g_entry_read
    localparam int SOURCE = (i == 3) ? 2 : i;

    assign entry_valid_read[i] = entry_valid[SOURCE];
    assign entry_closed_read[i] = entry_closed[SOURCE];
    assign entry_last_read[i] = entry_last[SOURCE];
    assign entry_flood_read[i] = entry_flood[SOURCE];
    assign entry_reply_read[i] = entry_reply[SOURCE];
    assign entry_tunnel_read[i] = entry_tunnel[SOURCE];
    assign entry_kind_read[i] = entry_kind[SOURCE];
    assign entry_dest_read[i] = entry_dest[SOURCE];
    assign entry_window_read[i] = entry_window[SOURCE];
  end

  // An entry can be refilled in the cycle its descriptor leaves.
  assign cd_take = cd_valid & cd_ready;
  assign entry_free = !entry_valid_read[queue_tail] | (cd_take & (queue_head == queue_tail));
  assign queue_newest = (queue_tail == 2'd0) ? 2'd2 : queue_tail - 2'd1;

  // TUNNEL ENTRY REGISTERS
  logic [1:0] tunnel_used;
  logic [1:0] tunnel_state [2];
  logic [1:0] tunnel_state_next [2];
  logic [7:0] tunnel_index [2];
  logic       tunnel_head;       // register of the oldest queued tunnel copy
  logic       tunnel_tail;
  logic       tunnel_head_next;
  logic       tunnel_free;
  logic       tunnel_take;

  assign tunnel_take = cd_take & entry_tunnel_read[queue_head];
  assign tunnel_free = !tunnel_used[tunnel_tail] | (tunnel_take & (tunnel_head == tunnel_tail));
  assign tunnel_head_next = tunnel_head ^ tunnel_take;

  logic                   release_pending;   // configuration release waits for a core-only edge

  // HOLD REGISTER
  // One descriptor waits here for a queue entry, so a flood walk can finish
  // and the next window's list can be read one copy earlier.
  logic                   hold_valid;
  logic                   hold_closed;
  logic                   hold_last;
  logic                   hold_flood;
  logic                   hold_reply;
  logic [2:0]             hold_kind;
  logic                   hold_kind_tunnel;
  logic [11:0]            hold_dest;
  logic [WINDOW_BITS-1:0] hold_window;
  logic                   hold_move;
  logic                   new_room;

  assign hold_kind_tunnel = (hold_kind == KIND_TUNNEL);
  assign hold_move = hold_valid & entry_free & (!hold_kind_tunnel | tunnel_free);
  assign new_room = !hold_valid | hold_move;

  // WALK STATE
  // Three flood word buffers: the walk's current word, its next word, and the
  // spare, which reads the next flood window's first word.
  logic [1:0] walk_state;
  logic [3:0] walk_count;       // flood members passed
  logic [1:0] walk_buffer;      // buffer of the current word
  logic [1:0] walk_other;       // buffer of the next word
  logic [1:0] walk_spare;
  logic       tail_open;        // newest descriptor waits for its last flag
  logic [1:0] buffer_state [3];
  logic [1:0] buffer_state_next [3];
  logic [2:0] buffer_stale;     // word read for a walk that has ended
  logic [2:0] buffer_stale_next;
  logic [2:0] buffer_rewant;    // read again once the stale word has landed
  logic [2:0] buffer_rewant_next;
  logic [7:0] buffer_index [3];
  logic [7:0] buffer_index_next [3];
  logic [1:0] flood_windows;    // flood windows from walk start to last descriptor
  logic       phase_step;       // a core edge that no table edge shares
  logic       prefetch_valid;   // prefetch_buffer holds or reads the next list's first word
  logic [1:0] prefetch_buffer;
  logic       prefetch_take;
  logic       prefetch_ready_open;
  logic [2:0] word_has_end;
  logic       next_arriving;    // the walk's next word lands at this edge
  logic       next_open_known;

  assign walk_spare = 2'd3 ^ walk_buffer ^ walk_other;

  // BUFFER READ VIEWS
  logic [1:0]  buffer_state_read [4];
  logic [1:0]  buffer_state_next_read [4];
  logic [3:0]  buffer_stale_read;
  logic [7:0]  buffer_index_next_read [4];
  logic [3:0]  word_has_end_read;
  logic [63:0] flood_word_read [4];

  for (genvar i = 0; i < 4; i++) begin : g_buffer_read
    localparam int SOURCE = (i == 3) ? 2 : i;

    assign buffer_state_read[i] = buffer_state[SOURCE];
    assign buffer_state_next_read[i] = buffer_state_next[SOURCE];
    assign buffer_stale_read[i] = buffer_stale[SOURCE];
    assign buffer_index_next_read[i] = buffer_index_next[SOURCE];
    assign word_has_end_read[i] = word_has_end[SOURCE];
    assign flood_word_read[i] = flood_word[SOURCE];
  end

  assign phase_step = !shared_edge_next;

  // RECORD DECISION
  logic        record_flood;
  logic        record_config;
  logic        single_new;
  logic [2:0]  single_kind;
  logic [11:0] single_dest;
  logic        flood_start;
  logic [1:0]  start_base;
  logic [1:0]  start_other;
  logic [1:0]  start_spare;
  logic        config_begin;
  logic        config_finish;
  logic        config_lost;

  assign record_config = (rs_kind == WIN_CONFIG);
  assign record_flood = (rs_kind == WIN_VXLAN) & !rs_lost & rs_hit & (rs_action == ACT_FLOOD);

  always_comb begin
    single_kind = KIND_RELEASE;
    single_dest = 12'd0;
    case (rs_kind)
      WIN_EXCEPTION: begin
        single_kind = KIND_EXCEPTION;
        single_dest = exception_dest;
      end
      WIN_VXLAN: begin
        if (rs_lost) begin
          single_kind = KIND_RELEASE;
        end else if (!rs_hit) begin
          single_kind = KIND_EXCEPTION;
          single_dest = exception_dest;
        end else if (rs_action == ACT_TUNNEL) begin
          single_kind = KIND_TUNNEL;
          single_dest = {4'd0, rs_tunnel};
        end else if (rs_action == ACT_LOCAL) begin
          single_kind = KIND_LOCAL;
          single_dest = rs_vm_port;
        end
      end
      default: begin
        single_kind = KIND_RELEASE;
      end
    endcase
  end

  assign single_new = (walk_state == WALK_IDLE) & rs_valid & !record_flood & !record_config & new_room;

  // Flood walks and configuration commands start only on a core-only edge,
  // where the table side state they test is settled.
  assign flood_start = (walk_state == WALK_IDLE) & rs_valid & record_flood & phase_step
                     & (flood_windows != 2'(HELD_WINDOWS))
                     & (prefetch_valid | (!flood_wanted & !fl_req_valid));

  // A walk starts on the word read ahead for it, or else on a buffer with no
  // read in flight. Its next word goes to another such buffer where there is one.
  logic [1:0] other_low;
  logic [1:0] other_high;

  always_comb begin
    if (prefetch_valid)
      start_base = prefetch_buffer;
    else if (buffer_state[0] != BUFFER_READING)
      start_base = 2'd0;
    else if (buffer_state[1] != BUFFER_READING)
      start_base = 2'd1;
    else
      start_base = 2'd2;
    other_low = (start_base == 2'd0) ? 2'd1 : 2'd0;
    other_high = (start_base == 2'd2) ? 2'd1 : 2'd2;
    start_other = (buffer_state_read[other_low] == BUFFER_READING) ? other_high : other_low;
    start_spare = 2'd3 ^ start_base ^ start_other;
  end

  // A reply still queued reads its data from the configuration unit, so the
  // next command waits for it to leave, also across a table reset.
  logic reply_queued;

  assign reply_queued = |(entry_valid & entry_reply) | (hold_valid & hold_reply) | release_pending | config_release;

  assign config_begin = (walk_state == WALK_IDLE) & rs_valid & record_config & phase_step
                      & config_idle & tbl_rst_core_n & !config_start & !reply_queued;

  // A table reset drops the command in the configuration unit. It is kept in
  // config_reset_seen, since new_room can stay low for the whole reset.
  logic config_reset_seen;

  assign config_finish = (walk_state == WALK_CONFIG) & phase_step & new_room & !config_start
                       & (config_done | config_reset_seen | !tbl_rst_core_n);
  assign config_lost = !config_done;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      config_reset_seen <= 1'b0;
    else if (config_finish)
      config_reset_seen <= 1'b0;
    else if (walk_state == WALK_CONFIG && !tbl_rst_core_n)
      config_reset_seen <= 1'b1;
  end

  // FLOOD WALK
  // The member leaves the table side flood word register, is compared with the
  // source port and becomes a descriptor in the same core cycle, so a skipped
  // member never costs a tunnel read.
  logic [15:0] member;
  logic        member_end;
  logic        member_source;
  logic        member_take;
  logic        member_final;
  logic        walk_ready;
  logic        walk_take;
  logic        walk_release;
  logic        walk_close;
  logic        walk_step;
  logic        walk_end;
  logic        word_done;
  logic        word_again;
  logic [7:0]  word_again_index;

  assign member = flood_word_read[walk_buffer][16*walk_count[1:0] +: 16];
  assign member_end = (member == MEMBER_END);
  assign member_source = (member == rs_tuser[31:16]);
  assign member_take = !member_end & !member_source;
  assign member_final = member_end | (walk_count == 4'd15);
  assign walk_ready = (walk_state == WALK_FLOOD) & (buffer_state_read[walk_buffer] == BUFFER_READY);

  assign walk_take = walk_ready & member_take & new_room;
  assign walk_release = walk_ready & !member_take & member_final & !tail_open & new_room;
  assign walk_close = walk_ready & tail_open & (member_take | member_final);
  assign walk_step = walk_ready & (member_take ? new_room : (!member_final | tail_open | new_room));
  assign walk_end = walk_step & member_final;

  assign word_done = walk_step & !member_final & (walk_count[1:0] == 2'd3);

  // The word after the next is read as the walk leaves a word only where the
  // next word has landed without the list's end. Otherwise word_open reads it.
  assign next_arriving = phase_step & flood_arrived & flood_arrived_ok & (flood_arrived_buffer == walk_other)
                       & (buffer_state_read[walk_other] == BUFFER_READING) & !buffer_stale_read[walk_other];
  assign next_open_known = ((buffer_state_read[walk_other] == BUFFER_READY) | next_arriving) & !word_has_end_read[walk_other];
  assign word_again = word_done & !walk_count[3] & next_open_known;
  assign word_again_index = rs_flood + {5'd0, walk_count[3:2] + 3'd2};

  // NEW DESCRIPTOR
  logic        new_valid;
  logic [2:0]  new_kind;
  logic [11:0] new_dest;
  logic        new_closed;
  logic        new_flood;
  logic        new_reply;
  logic        new_direct;

  assign new_valid = single_new | walk_take | walk_release | config_finish;
  assign new_direct = new_valid & !hold_valid & entry_free & ((new_kind != KIND_TUNNEL) | tunnel_free);
  assign rs_ready = single_new | walk_end | config_finish;

  always_comb begin
    new_kind = single_kind;
    new_dest = single_dest;
    new_closed = 1'b1;
    new_flood = 1'b0;
    new_reply = 1'b0;
    if (walk_state == WALK_FLOOD) begin
      new_kind = walk_take ? (member[PORT_TUNNEL_BIT] ? KIND_TUNNEL : KIND_LOCAL) : KIND_RELEASE;
      new_dest = !walk_take ? 12'd0 : member[PORT_TUNNEL_BIT] ? {4'd0, member[7:0]} : member[11:0];
      new_closed = member_final;
      new_flood = 1'b1;
    end else if (walk_state == WALK_CONFIG) begin
      new_kind = (config_done && !config_abort) ? KIND_REPLY : KIND_RELEASE;
      new_dest = 12'd0;
      new_reply = config_done & !config_abort;
    end
  end

  // The last flag of the newest descriptor is settled by the next member:
  // cleared by a member that is taken, set by the end of the list.
  logic close_hold;
  logic close_queue;

  assign close_hold = walk_close & hold_valid;
  assign close_queue = walk_close & !hold_valid;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      hold_valid <= 1'b0;
    end else begin
      hold_valid <= new_valid ? !new_direct : (hold_valid & !hold_move);
    end
  end

  always_ff @(posedge clk_core) begin
    if (new_valid && !new_direct) begin
      hold_kind <= new_kind;
      hold_dest <= new_dest;
      hold_closed <= new_closed;
      hold_last <= new_closed;
      hold_flood <= new_flood;
      hold_reply <= new_reply;
    end else if (close_hold) begin
      hold_closed <= 1'b1;
      hold_last <= !member_take;
    end
  end

  logic hold_clk;

  hpe_clock_gate u_hold_gate (
    .clk         (clk_core),
    .enable      (new_valid & !new_direct),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold_window <= {rs_slot, rs_tuser[15:0], rs_offset, rs_length, rs_sport, rs_vni};
  end

  // QUEUE WRITE
  logic                   alloc;
  logic [2:0]             alloc_kind;
  logic [11:0]            alloc_dest;
  logic                   alloc_closed;
  logic                   alloc_last;
  logic                   alloc_flood;
  logic                   alloc_reply;
  logic [WINDOW_BITS-1:0] alloc_window;

  assign alloc = hold_move | new_direct;
  assign alloc_kind = hold_valid ? hold_kind : new_kind;
  assign alloc_dest = hold_valid ? hold_dest : new_dest;
  assign alloc_closed = hold_valid ? (hold_closed | close_hold) : new_closed;
  assign alloc_last = hold_valid ? (close_hold ? !member_take : hold_last) : new_closed;
  assign alloc_flood = hold_valid ? hold_flood : new_flood;
  assign alloc_reply = hold_valid ? hold_reply : new_reply;
  assign alloc_window = hold_valid ? hold_window : {rs_slot, rs_tuser[15:0], rs_offset, rs_length, rs_sport, rs_vni};

  // TUNNEL REGISTER STATE
  logic alloc_tunnel;

  assign alloc_tunnel = alloc & (alloc_kind == KIND_TUNNEL);

  always_comb begin
    for (int r = 0; r < 2; r++) begin
      tunnel_state_next[r] = tunnel_state[r];
      if (phase_step && tn_req_valid && tunnel_issue_entry == 1'(r))
        tunnel_state_next[r] = ENTRY_READING;
      if (phase_step && tunnel_arrived && tunnel_arrived_entry == 1'(r) && tunnel_state[r] == ENTRY_READING)
        tunnel_state_next[r] = tunnel_arrived_ok ? ENTRY_READY : ENTRY_WANTED;
      if (alloc_tunnel && tunnel_tail == 1'(r))
        tunnel_state_next[r] = ENTRY_WANTED;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      tunnel_used <= '0;
      tunnel_head <= 1'b0;
      tunnel_tail <= 1'b0;
      for (int r = 0; r < 2; r++)
        tunnel_state[r] <= ENTRY_READY;
    end else begin
      for (int r = 0; r < 2; r++) begin
        tunnel_state[r] <= tunnel_state_next[r];
        if (alloc_tunnel && tunnel_tail == 1'(r))
          tunnel_used[r] <= 1'b1;
        else if (tunnel_take && tunnel_head == 1'(r))
          tunnel_used[r] <= 1'b0;
      end
      if (alloc_tunnel)
        tunnel_tail <= !tunnel_tail;
      tunnel_head <= tunnel_head_next;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int r = 0; r < 2; r++)
      if (alloc_tunnel && tunnel_tail == 1'(r))
        tunnel_index[r] <= alloc_dest[7:0];
  end

  // QUEUE STATE
  logic [1:0] queue_tail_step;
  logic [1:0] queue_head_step;

  assign queue_tail_step = (queue_tail == 2'd2) ? 2'd0 : queue_tail + 2'd1;
  assign queue_head_step = (queue_head == 2'd2) ? 2'd0 : queue_head + 2'd1;

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      entry_valid <= '0;
      entry_closed <= '0;
      entry_last <= '0;
      entry_flood <= '0;
      entry_reply <= '0;
      entry_tunnel <= '0;
      queue_head <= 2'd0;
      queue_tail <= 2'd0;
    end else begin
      for (int e = 0; e < 3; e++) begin
        if (alloc && queue_tail == 2'(e)) begin
          entry_valid[e] <= 1'b1;
          entry_closed[e] <= alloc_closed;
          entry_last[e] <= alloc_last;
          entry_flood[e] <= alloc_flood;
          entry_reply[e] <= alloc_reply;
          entry_tunnel[e] <= (alloc_kind == KIND_TUNNEL);
        end else if (cd_take && queue_head == 2'(e)) begin
          entry_valid[e] <= 1'b0;
        end
        if (close_queue && queue_newest == 2'(e)) begin
          entry_closed[e] <= 1'b1;
          entry_last[e] <= !member_take;
        end
      end
      if (alloc)
        queue_tail <= queue_tail_step;
      if (cd_take)
        queue_head <= queue_head_step;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int e = 0; e < 3; e++) begin
      if (alloc && queue_tail == 2'(e)) begin
        entry_kind[e] <= alloc_kind;
        entry_dest[e] <= alloc_dest;
      end
    end
  end

  for (genvar e = 0; e < 3; e++) begin : g_window
    logic                   window_clk;
    logic [WINDOW_BITS-1:0] window;

    hpe_clock_gate u_window_gate (
      .clk         (clk_core),
      .enable      (alloc & (queue_tail == 2'(e))),
      .test_enable (scan_en),
      .gated_clk   (window_clk)
    );

    always_ff @(posedge window_clk) begin
      window <= alloc_window;
    end

    assign entry_window[e] = window;
  end

  // WALK CONTROL
  // The next word is read only once the current one has arrived without the
  // list's end, so a list of one word costs the lane one table slot. A word
  // read for a walk that has ended is dropped when it arrives.
  logic       word_open;
  logic [7:0] word_open_index;
  logic       ahead_free;

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      word_has_end[b] = 1'b0;
      for (int m = 0; m < 4; m++)
        word_has_end[b] = word_has_end[b] | (flood_word[b][16*m +: 16] == MEMBER_END);
    end
  end

  // Past the first word, the next buffer may already read the word after, as
  // word_again decided, and is then left alone.
  assign ahead_free = (buffer_state_read[walk_other] == BUFFER_EMPTY) & !buffer_stale_read[walk_other];
  assign word_open = phase_step & flood_arrived & flood_arrived_ok
                   & (walk_state == WALK_FLOOD) & (walk_count[1:0] == 2'd0) & (walk_count[3:2] != 2'd3)
                   & (flood_arrived_buffer == walk_buffer)
                   & (buffer_state_read[walk_buffer] == BUFFER_READING)
                   & !buffer_stale_read[walk_buffer]
                   & !word_has_end_read[walk_buffer]
                   & ((walk_count[3:2] == 2'd0) | ahead_free);
  assign word_open_index = rs_flood + {6'd0, walk_count[3:2]} + 8'd1;

  // The spare reads the next flood window's first word from the start of the
  // walk on, whatever the length of the current list, and keeps it until that
  // walk starts. A walk that starts on it hands the buffer left over to the
  // window after it in the same cycle.
  logic [1:0] prefetch_target;

  assign prefetch_target = flood_start ? start_spare : walk_spare;
  assign prefetch_take = phase_step & rs_next_flood_valid
                       & (buffer_state_read[prefetch_target] == BUFFER_EMPTY) & !buffer_stale_read[prefetch_target]
                       & (flood_start | ((walk_state == WALK_FLOOD) & !prefetch_valid));
  assign prefetch_ready_open = flood_start & prefetch_valid & !word_has_end_read[prefetch_buffer]
                             & ((buffer_state_read[prefetch_buffer] == BUFFER_READY)
                                | (flood_arrived & flood_arrived_ok & (flood_arrived_buffer == prefetch_buffer)
                                   & (buffer_state_read[prefetch_buffer] == BUFFER_READING)
                                   & !buffer_stale_read[prefetch_buffer]));

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      buffer_state_next[b] = buffer_state[b];
      buffer_stale_next[b] = buffer_stale[b];
      buffer_rewant_next[b] = buffer_rewant[b];

      // issue and arrival
      if (phase_step && fl_req_valid && flood_issue_buffer == 2'(b)) begin
        buffer_state_next[b] = BUFFER_READING;
        buffer_stale_next[b] = (buffer_state[b] != BUFFER_WANTED)
                             | ((walk_state != WALK_FLOOD) & !(prefetch_valid & (prefetch_buffer == 2'(b))));
        buffer_rewant_next[b] = 1'b0;
      end
      if (phase_step && flood_arrived && flood_arrived_buffer == 2'(b) && buffer_state[b] == BUFFER_READING) begin
        buffer_stale_next[b] = 1'b0;
        buffer_rewant_next[b] = 1'b0;
        if (buffer_stale[b])
          buffer_state_next[b] = buffer_rewant[b] ? BUFFER_WANTED : BUFFER_EMPTY;
        else
          buffer_state_next[b] = flood_arrived_ok ? BUFFER_READY : BUFFER_WANTED;
      end

      // walk start
      if (flood_start) begin
        if (2'(b) == start_base) begin
          if (!prefetch_valid || buffer_state_next[b] == BUFFER_EMPTY)
            buffer_state_next[b] = BUFFER_WANTED;
        end else if (buffer_state_next[b] == BUFFER_READING) begin
          buffer_stale_next[b] = 1'b1;
          buffer_rewant_next[b] = prefetch_ready_open & (2'(b) == start_other);
        end else if (prefetch_ready_open && 2'(b) == start_other) begin
          buffer_state_next[b] = BUFFER_WANTED;
        end else begin
          buffer_state_next[b] = BUFFER_EMPTY;
        end
      end

      // walk steps
      if (word_open && 2'(b) == walk_other) begin
        if (buffer_state_next[b] == BUFFER_READING) begin
          buffer_stale_next[b] = 1'b1;
          buffer_rewant_next[b] = 1'b1;
        end else begin
          buffer_state_next[b] = BUFFER_WANTED;
        end
      end
      if (word_done && walk_buffer == 2'(b))
        buffer_state_next[b] = word_again ? BUFFER_WANTED : BUFFER_EMPTY;
      if (walk_end && !(prefetch_valid && prefetch_buffer == 2'(b))) begin
        buffer_rewant_next[b] = 1'b0;
        if (buffer_state_next[b] == BUFFER_READING)
          buffer_stale_next[b] = 1'b1;
        else
          buffer_state_next[b] = BUFFER_EMPTY;
      end
      if (prefetch_take && 2'(b) == prefetch_target)
        buffer_state_next[b] = BUFFER_WANTED;
    end
  end

  always_comb begin
    for (int b = 0; b < 3; b++) begin
      buffer_index_next[b] = buffer_index[b];
      if (flood_start && 2'(b) == start_base)
        buffer_index_next[b] = rs_flood;
      if (flood_start && 2'(b) == start_other)
        buffer_index_next[b] = rs_flood + 8'd1;
      if (word_again && 2'(b) == walk_buffer)
        buffer_index_next[b] = word_again_index;
      if (word_open && 2'(b) == walk_other)
        buffer_index_next[b] = word_open_index;
      if (prefetch_take && 2'(b) == prefetch_target)
        buffer_index_next[b] = rs_next_flood;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n)
      prefetch_valid <= 1'b0;
    else if (prefetch_take)
      prefetch_valid <= 1'b1;
    else if (flood_start)
      prefetch_valid <= 1'b0;
  end

  always_ff @(posedge clk_core) begin
    if (prefetch_take)
      prefetch_buffer <= prefetch_target;
    for (int b = 0; b < 3; b++)
      buffer_index[b] <= buffer_index_next[b];
  end

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      walk_state <= WALK_IDLE;
      walk_count <= '0;
      walk_buffer <= 2'd0;
      walk_other <= 2'd1;
      tail_open <= 1'b0;
      flood_windows <= '0;
      buffer_stale <= '0;
      buffer_rewant <= '0;
      for (int b = 0; b < 3; b++)
        buffer_state[b] <= BUFFER_EMPTY;
    end else begin
      buffer_stale <= buffer_stale_next;
      buffer_rewant <= buffer_rewant_next;
      for (int b = 0; b < 3; b++)
        buffer_state[b] <= buffer_state_next[b];

      if (flood_start)
        walk_state <= WALK_FLOOD;
      else if (config_begin)
        walk_state <= WALK_CONFIG;
      else if (walk_end || config_finish)
        walk_state <= WALK_IDLE;

      if (flood_start) begin
        walk_count <= '0;
        walk_buffer <= start_base;
        walk_other <= start_other;
      end else if (walk_step) begin
        walk_count <= walk_count + 4'd1;
        if (word_done) begin
          walk_buffer <= walk_other;
          walk_other <= walk_buffer;
        end
      end

      if (walk_take)
        tail_open <= !member_final;
      else if (walk_close)
        tail_open <= 1'b0;

      flood_windows <= flood_windows + 2'(flood_start) - 2'(cd_take && entry_flood_read[queue_head] && cd_last);
    end
  end

  // READ REQUESTS TO THE TABLE SIDE
  // Each request is a level that the table side issues in the lane's slot.
  // The level moves on once the issue is seen, always on a core-only edge.
  // Flood words are read in walk order: the current word, the next word, then
  // the spare.
  logic       tunnel_pick;
  logic [1:0] flood_pick;
  logic [1:0] walk_buffer_next;
  logic [1:0] walk_other_next;
  logic [1:0] walk_spare_next;
  logic [7:0] tunnel_pick_index;

  assign walk_buffer_next = flood_start ? start_base : word_done ? walk_other : walk_buffer;
  assign walk_other_next = flood_start ? start_other : word_done ? walk_buffer : walk_other;
  assign walk_spare_next = 2'd3 ^ walk_buffer_next ^ walk_other_next;

  // The oldest tunnel copy is read first. Its register is the one left after this
  // edge's take, since the register freed by the take may be written anew at once.
  always_comb begin
    tunnel_pick = (tunnel_state_next[tunnel_head_next] == ENTRY_WANTED) ? tunnel_head_next : !tunnel_head_next;
    if (buffer_state_next_read[walk_buffer_next] == BUFFER_WANTED)
      flood_pick = walk_buffer_next;
    else if (buffer_state_next_read[walk_other_next] == BUFFER_WANTED)
      flood_pick = walk_other_next;
    else
      flood_pick = walk_spare_next;
  end

  // A new entry is written at this edge too, so its index comes from the allocation.
  assign tunnel_pick_index = (alloc_tunnel && tunnel_tail == tunnel_pick) ? alloc_dest[7:0] : tunnel_index[tunnel_pick];

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      tunnel_wanted <= 1'b0;
      flood_wanted <= 1'b0;
    end else if (phase_step) begin
      tunnel_wanted <= (tunnel_state_next[tunnel_pick] == ENTRY_WANTED);
      flood_wanted <= (buffer_state_next_read[flood_pick] == BUFFER_WANTED);
    end
  end

  always_ff @(posedge clk_core) begin
    if (phase_step) begin
      tunnel_wanted_entry <= tunnel_pick;
      tunnel_wanted_index <= tunnel_pick_index;
      flood_wanted_buffer <= flood_pick;
      flood_wanted_index <= buffer_index_next_read[flood_pick];
    end
  end

  // CONFIGURATION HANDSHAKE
  logic release_event;

  assign release_event = (config_finish & config_done & config_abort)
                       | (cd_take & entry_reply_read[queue_head]);

  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      config_start <= 1'b0;
      config_release <= 1'b0;
      release_pending <= 1'b0;
    end else if (phase_step) begin
      config_start <= config_begin;
      config_release <= release_pending | release_event;
      release_pending <= 1'b0;
    end else begin
      release_pending <= release_pending | release_event;
    end
  end

  always_ff @(posedge clk_core) begin
    if (config_begin)
      config_slot <= rs_slot;
  end

  // COPY DESCRIPTOR
  // A tunnel entry is offered in the core cycle after it is registered,
  // before its state is updated on the next core-only edge.
  logic head_arriving;

  assign head_arriving = (tunnel_state[tunnel_head] == ENTRY_READING)
                       & tunnel_arrived
                       & (tunnel_arrived_entry == tunnel_head)
                       & tunnel_arrived_ok;
  assign cd_valid = entry_valid_read[queue_head] & entry_closed_read[queue_head]
                  & (!entry_tunnel_read[queue_head] | (tunnel_state[tunnel_head] == ENTRY_READY) | head_arriving);
  assign cd_kind = entry_kind_read[queue_head];
  assign cd_dest = entry_dest_read[queue_head];
  assign cd_last = entry_last_read[queue_head];
  assign {cd_slot, cd_handle, cd_offset, cd_length, cd_sport, cd_vni} = entry_window_read[queue_head];
  assign cd_entry = entry_reply_read[queue_head] ? config_data : tunnel_data[tunnel_head];
  assign cd_reply = config_reply;

  // COUNTER PULSES
  always_ff @(posedge clk_core) begin
    if (!core_rst_n) begin
      count_lost <= 1'b0;
      count_exception <= 1'b0;
    end else begin
      count_lost <= (single_new & (rs_kind == WIN_VXLAN) & rs_lost) | (config_finish & config_lost);
      count_exception <= cd_take & (cd_kind == KIND_EXCEPTION);
    end
  end

  // TABLE SIDE: REQUEST REGISTERS
  // tf_slot in cycle n allows a request in cycle n+1. The answer is on the
  // port in cycle n+5 and is registered at the edge that ends it.
  logic [3:0] tunnel_flight;
  logic [3:0] tunnel_flight_entry;
  logic [3:0] flood_flight;
  logic [7:0] flood_flight_buffer;      // two bits per stage

  always_ff @(posedge clk_tbl) begin
    if (!core_rst_tbl_n) begin
      tn_req_valid <= 1'b0;
      fl_req_valid <= 1'b0;
      tunnel_flight <= '0;
      flood_flight <= '0;
      tunnel_arrived <= 1'b0;
      flood_arrived <= 1'b0;
    end else begin
      tn_req_valid <= tunnel_wanted & tf_slot;
      fl_req_valid <= flood_wanted & tf_slot;
      tunnel_flight <= {tunnel_flight[2:0], tn_req_valid};
      flood_flight <= {flood_flight[2:0], fl_req_valid};
      tunnel_arrived <= tunnel_flight[3];
      flood_arrived <= flood_flight[3];
    end
  end

  always_ff @(posedge clk_tbl) begin
    tn_req_index <= tunnel_wanted_index;
    tunnel_issue_entry <= tunnel_wanted_entry;
    fl_req_index <= flood_wanted_index;
    flood_issue_buffer <= flood_wanted_buffer;
    tunnel_flight_entry <= {tunnel_flight_entry[2:0], tunnel_issue_entry};
    flood_flight_buffer <= {flood_flight_buffer[5:0], flood_issue_buffer};
    tunnel_arrived_entry <= tunnel_flight_entry[3];
    tunnel_arrived_ok <= tn_rsp_valid;
    flood_arrived_buffer <= flood_flight_buffer[7:6];
    flood_arrived_ok <= fl_rsp_valid;
  end

  // TABLE SIDE: ANSWER REGISTERS
  for (genvar e = 0; e < 2; e++) begin : g_tunnel
    logic tunnel_clk;

    hpe_clock_gate u_tunnel_gate (
      .clk         (clk_tbl),
      .enable      (tunnel_flight[3] & (tunnel_flight_entry[3] == 1'(e))),
      .test_enable (scan_en),
      .gated_clk   (tunnel_clk)
    );

    logic [255:0] data;

    always_ff @(posedge tunnel_clk) begin
      data <= tn_rsp_data;
    end

    assign tunnel_data[e] = data;
  end

  for (genvar b = 0; b < 3; b++) begin : g_flood
    logic flood_clk;

    hpe_clock_gate u_flood_gate (
      .clk         (clk_tbl),
      .enable      (flood_flight[3] & (flood_flight_buffer[7:6] == 2'(b))),
      .test_enable (scan_en),
      .gated_clk   (flood_clk)
    );

    logic [63:0] word;

    always_ff @(posedge flood_clk) begin
      word <= fl_rsp_data;
    end

    assign flood_word[b] = word;
  end

  // CHECKS
  // Each check starts once its reset has been low for eight edges in a row, after power-up
  // and again after shift mode, which leaves the state undefined. A run from
  // random register values also starts the retimed resets and $past() at random, which
  // can show a reset low for up to five edges before the real one arrives.
  logic [3:0] core_reset_edges;
  logic [3:0] core_tbl_reset_edges;

  initial begin
    core_reset_edges = 4'd0;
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
      core_tbl_reset_edges <= 4'd0;
    else if (!core_tbl_reset_edges[3])
      core_tbl_reset_edges <= core_rst_tbl_n === 1'b1 ? 4'd0 : core_tbl_reset_edges + 4'd1;
  end

  a_request_phase: assert property (@(posedge clk_core) disable iff (scan_mode === 1'b1 || !core_reset_edges[3] || core_rst_n !== 1'b1)
    {tunnel_wanted, tunnel_wanted_entry, tunnel_wanted_index, flood_wanted, flood_wanted_buffer,
     flood_wanted_index, config_start, config_slot, config_release}
    === $past({tunnel_wanted, tunnel_wanted_entry, tunnel_wanted_index, flood_wanted, flood_wanted_buffer,
              flood_wanted_index, config_start, config_slot, config_release})
    || !$past(shared_edge_next));

  a_tunnel_in_slot: assert property (@(posedge clk_tbl) disable iff (scan_mode === 1'b1 || !core_tbl_reset_edges[3] || core_rst_tbl_n !== 1'b1)
    !tn_req_valid || $past(tf_slot));

  a_flood_in_slot: assert property (@(posedge clk_tbl) disable iff (scan_mode === 1'b1 || !core_tbl_reset_edges[3] || core_rst_tbl_n !== 1'b1)
    !fl_req_valid || $past(tf_slot));

  a_descriptor_held: assert property (@(posedge clk_core) disable iff (scan_mode === 1'b1 || !core_reset_edges[3] || core_rst_n !== 1'b1)
    !$past(cd_valid && !cd_ready)
    || (cd_valid && {cd_slot, cd_kind, cd_dest, cd_last, cd_handle} === $past({cd_slot, cd_kind, cd_dest, cd_last, cd_handle})));

  a_held_windows: assert property (@(posedge clk_core) disable iff (scan_mode === 1'b1 || !core_reset_edges[3] || core_rst_n !== 1'b1)
    flood_windows <= 2'(HELD_WINDOWS));

endmodule
