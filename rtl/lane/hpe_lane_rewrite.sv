// Copy builder: outer header, inner frame alignment and IPv4 checksum, one beat per cycle.
module hpe_lane_rewrite
  import hpe_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  // COPY DESCRIPTOR
  input  logic         cd_valid,
  output logic         cd_ready,
  input  logic [3:0]   cd_slot,
  input  logic [2:0]   cd_kind,
  input  logic [11:0]  cd_dest,
  input  logic         cd_last,
  input  logic [15:0]  cd_handle,
  input  logic [6:0]   cd_offset,
  input  logic [7:0]   cd_length,
  input  logic [15:0]  cd_sport,
  input  logic [23:0]  cd_vni,
  input  logic [255:0] cd_entry,
  input  logic [23:0]  cd_reply,

  // LANE REGISTERS
  input  logic [47:0]  src_mac,
  input  logic [31:0]  src_ipv4,
  input  logic [127:0] src_ipv6,

  // WINDOW STORE PORT A
  output logic [3:0]   rd_a_slot,
  output logic [2:0]   rd_a_beat,
  input  logic [127:0] rd_a_data,
  input  logic [15:0]  rd_a_keep,

  // BEAT STREAM
  output logic         ob_valid,
  input  logic         ob_ready,
  output logic [127:0] ob_data,
  output logic [15:0]  ob_keep,
  output logic [31:0]  ob_user,
  output logic         ob_last,

  // SLOT RELEASE
  output logic         free_valid,
  output logic [3:0]   free_slot
);

  localparam logic [2:0] KIND_TUNNEL    = 3'd0;
  localparam logic [2:0] KIND_LOCAL     = 3'd1;
  localparam logic [2:0] KIND_EXCEPTION = 3'd2;
  localparam logic [2:0] KIND_REPLY     = 3'd3;

  localparam int HEADER_BYTES = 74;
  localparam int FIFO_DEPTH   = 4;
  localparam int QUEUE_DEPTH  = 2;

  // PIPELINE CONTROL
  logic       advance;
  logic       issue;
  logic       final_beat;
  logic       desc_valid;
  logic       copy_valid;
  logic       copy_free;
  logic       copy_load;
  logic       cd_accept;
  logic       queue_full;

  // cd_ready follows the last beat of the current copy in the same cycle, so
  // that the next copy starts without a gap. It is a few gates from registers.
  assign advance   = !ob_valid || ob_ready;
  assign copy_free = !copy_valid || (issue && final_beat);
  assign copy_load = desc_valid && copy_free;
  assign cd_ready  = (!desc_valid || copy_free) && !queue_full;
  assign cd_accept = cd_valid && cd_ready;

  // DESCRIPTOR REGISTER
  logic         desc_clk;
  logic [2:0]   desc_kind;
  logic [11:0]  desc_dest;
  logic         desc_last;
  logic [15:0]  desc_handle;
  logic [6:0]   desc_offset;
  logic [7:0]   desc_length;
  logic [15:0]  desc_sport;
  logic [23:0]  desc_vni;
  logic [255:0] desc_entry;
  logic [23:0]  desc_reply;

  hpe_clock_gate u_desc_gate (
    .clk         (clk),
    .enable      (cd_accept),
    .test_enable (scan_en),
    .gated_clk   (desc_clk)
  );

  always_ff @(posedge desc_clk) begin
    desc_kind   <= cd_kind;
    desc_dest   <= cd_dest;
    desc_last   <= cd_last;
    desc_handle <= cd_handle;
    desc_offset <= cd_offset;
    desc_length <= cd_length;
    desc_sport  <= cd_sport;
    desc_vni    <= cd_vni;
    desc_entry  <= cd_entry;
    desc_reply  <= cd_reply;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      desc_valid <= 1'b0;
    else if (cd_accept)
      desc_valid <= 1'b1;
    else if (copy_load)
      desc_valid <= 1'b0;
  end

  // COPY SHAPE
  logic         build_tunnel;
  logic         build_local;
  logic         build_exception;
  logic         build_reply;
  logic         build_release;
  logic         build_vlan;
  logic         build_ipv6;
  logic [7:0]   build_ttl;
  logic [7:0]   inner_length;
  logic [15:0]  ip_length;
  logic [15:0]  udp_length;
  logic [2:0]   build_header_beats;
  logic [3:0]   build_header_tail;
  logic [7:0]   build_header_minus_one;
  logic [7:0]   build_bytes_minus_one;
  logic [3:0]   build_shift;
  logic         build_lower_wanted;
  logic [2:0]   build_first_read;
  logic [2:0]   build_final_read;
  logic [3:0]   build_reads;
  logic         build_pair_first;
  logic [2:0]   build_reads_after;
  logic [2:0]   build_pop_beat;
  logic [31:0]  build_user;
  logic [16:0]  build_checksum_source;
  logic [16:0]  build_checksum_target;
  logic [16:0]  build_checksum_rest;
  logic [2:0]   length_final_beat;

  assign build_tunnel    = desc_kind == KIND_TUNNEL;
  assign build_local     = desc_kind == KIND_LOCAL;
  assign build_exception = desc_kind == KIND_EXCEPTION;
  assign build_reply     = desc_kind == KIND_REPLY;
  assign build_release   = desc_kind[2];
  assign build_vlan      = desc_entry[TE_VLAN_BIT];
  assign build_ipv6      = desc_entry[TE_IPV6_BIT];
  assign build_ttl       = desc_entry[TE_TTL_LSB +: 8];

  assign inner_length     = desc_length - {1'b0, desc_offset};
  assign ip_length        = {8'h00, inner_length} + 16'd36;
  assign udp_length       = {8'h00, inner_length} + 16'd16;
  assign length_final_beat = 3'((desc_length - 8'd1) >> 4);

  // header length 50, 54, 70 or 74 as full beats and a tail
  always_comb begin
    build_header_beats     = 3'd0;
    build_header_tail      = 4'd0;
    build_header_minus_one = 8'hff;
    if (build_tunnel) begin
      case ({build_ipv6, build_vlan})
        2'b00:   {build_header_beats, build_header_tail, build_header_minus_one} = {3'd3, 4'd2,  8'd49};
        2'b01:   {build_header_beats, build_header_tail, build_header_minus_one} = {3'd3, 4'd6,  8'd53};
        2'b10:   {build_header_beats, build_header_tail, build_header_minus_one} = {3'd4, 4'd6,  8'd69};
        default: {build_header_beats, build_header_tail, build_header_minus_one} = {3'd4, 4'd10, 8'd73};
      endcase
    end else if (build_reply) begin
      build_header_beats = 3'd4;
    end
  end

  always_comb begin
    if (build_tunnel || build_local)
      build_bytes_minus_one = build_header_minus_one + inner_length;
    else if (build_exception)
      build_bytes_minus_one = 8'd127;
    else if (build_reply)
      build_bytes_minus_one = 8'd63;
    else
      build_bytes_minus_one = 8'd0;
  end

  // alignment of the inner frame against the header tail
  always_comb begin
    build_shift        = 4'd0;
    build_lower_wanted = 1'b1;
    if (build_tunnel || build_local) begin
      build_shift        = desc_offset[3:0] - build_header_tail;
      build_lower_wanted = desc_offset[3:0] >= build_header_tail;
    end
  end

  // store beats read for the copy
  always_comb begin
    build_first_read = 3'd0;
    build_final_read = 3'd0;
    if (build_tunnel || build_local) begin
      build_first_read = desc_offset[6:4];
      build_final_read = length_final_beat;
    end else if (build_exception) begin
      build_final_read = 3'd7;
    end
  end

  assign build_reads       = {1'b0, build_final_read} - {1'b0, build_first_read} + 4'd1;
  assign build_pair_first  = build_lower_wanted && build_final_read != build_first_read && build_shift != 4'd0;
  assign build_reads_after = 3'(build_reads - (build_pair_first ? 4'd2 : 4'd1));
  assign build_pop_beat    = build_tunnel ? build_header_beats : 3'd0;

  assign build_user[15:0]  = desc_handle;
  assign build_user[27:16] = (build_reply || build_release) ? 12'h000 : desc_dest;
  assign build_user[29:28] = build_release ? 2'd0 : desc_kind[1:0];
  assign build_user[30]    = desc_last;
  assign build_user[31]    = build_release;

  // IPv4 checksum words, summed in three parts
  assign build_checksum_source = {1'b0, src_ipv4[31:16]} + {1'b0, src_ipv4[15:0]};
  assign build_checksum_target = {1'b0, desc_entry[TE_DIP_LSB + 16 +: 16]} + {1'b0, desc_entry[TE_DIP_LSB +: 16]};
  assign build_checksum_rest   = 17'h08535 + {1'b0, build_ttl, 8'h00} + {9'h000, desc_length}
                               - {10'h000, desc_offset};

  // OUTER HEADER BYTES
  logic [15:0][7:0]           udp_bytes;
  logic [57:0][7:0]           tail_bytes;
  logic [HEADER_BYTES-1:0][7:0] header_bytes;

  always_comb begin
    udp_bytes     = '0;
    udp_bytes[0]  = desc_sport[15:8];
    udp_bytes[1]  = desc_sport[7:0];
    udp_bytes[2]  = VXLAN_PORT[15:8];
    udp_bytes[3]  = VXLAN_PORT[7:0];
    udp_bytes[4]  = udp_length[15:8];
    udp_bytes[5]  = udp_length[7:0];
    udp_bytes[8]  = 8'h08;
    udp_bytes[12] = desc_vni[23:16];
    udp_bytes[13] = desc_vni[15:8];
    udp_bytes[14] = desc_vni[7:0];
  end

  // EtherType onward, untagged
  always_comb begin
    tail_bytes = '0;
    if (build_ipv6) begin
      tail_bytes[0] = ETH_IPV6[15:8];
      tail_bytes[1] = ETH_IPV6[7:0];
      tail_bytes[2] = 8'h60;
      tail_bytes[4] = desc_sport[15:8];
      tail_bytes[5] = desc_sport[7:0];
      tail_bytes[6] = udp_length[15:8];
      tail_bytes[7] = udp_length[7:0];
      tail_bytes[8] = IP_UDP;
      tail_bytes[9] = build_ttl;
      for (int i = 0; i < 16; i++) begin
        tail_bytes[10 + i] = src_ipv6[127 - 8*i -: 8];
        tail_bytes[26 + i] = desc_entry[TE_DIP_LSB + 127 - 8*i -: 8];
        tail_bytes[42 + i] = udp_bytes[i];
      end
    end else begin
      tail_bytes[0]  = ETH_IPV4[15:8];
      tail_bytes[1]  = ETH_IPV4[7:0];
      tail_bytes[2]  = 8'h45;
      tail_bytes[4]  = ip_length[15:8];
      tail_bytes[5]  = ip_length[7:0];
      tail_bytes[8]  = 8'h40;
      tail_bytes[10] = build_ttl;
      tail_bytes[11] = IP_UDP;
      for (int i = 0; i < 4; i++) begin
        tail_bytes[14 + i] = src_ipv4[31 - 8*i -: 8];
        tail_bytes[18 + i] = desc_entry[TE_DIP_LSB + 31 - 8*i -: 8];
      end
      for (int i = 0; i < 16; i++)
        tail_bytes[22 + i] = udp_bytes[i];
    end
  end

  // Reply bytes 0 to 11 are filled from the stored window in the beat pipeline.
  always_comb begin
    header_bytes = '0;
    if (build_reply) begin
      header_bytes[12] = ETH_CONFIG[15:8];
      header_bytes[13] = ETH_CONFIG[7:0];
      header_bytes[14] = desc_reply[23:16];
      header_bytes[15] = desc_reply[15:8];
      header_bytes[16] = desc_reply[7:0];
      for (int i = 0; i < 32; i++)
        header_bytes[24 + i] = desc_entry[255 - 8*i -: 8];
    end else begin
      for (int i = 0; i < 6; i++) begin
        header_bytes[i]     = desc_entry[TE_DMAC_LSB + 47 - 8*i -: 8];
        header_bytes[6 + i] = src_mac[47 - 8*i -: 8];
      end
      if (build_vlan) begin
        header_bytes[12] = ETH_VLAN[15:8];
        header_bytes[13] = ETH_VLAN[7:0];
        header_bytes[14] = desc_entry[TE_TCI_LSB + 8 +: 8];
        header_bytes[15] = desc_entry[TE_TCI_LSB +: 8];
        for (int i = 0; i < 58; i++)
          header_bytes[16 + i] = tail_bytes[i];
      end else begin
        for (int i = 0; i < 58; i++)
          header_bytes[12 + i] = tail_bytes[i];
      end
    end
  end

  // COPY CONTEXT
  logic                         copy_clk;
  logic [HEADER_BYTES-1:0][7:0] copy_header;
  logic [31:0]                  copy_user;
  logic [16:0]                  copy_checksum_source;
  logic [16:0]                  copy_checksum_target;
  logic [16:0]                  copy_checksum_rest;
  logic                         copy_ipv4;
  logic                         copy_vlan;
  logic                         copy_exception;
  logic                         copy_reply;
  logic                         copy_release;
  logic [3:0]                   copy_shift;
  logic                         copy_reads;
  logic                         copy_pair_first;
  logic [2:0]                   copy_reads_after;
  logic [2:0]                   copy_pop_beat;
  logic [2:0]                   copy_header_beats;
  logic [3:0]                   copy_header_tail;

  hpe_clock_gate u_copy_gate (
    .clk         (clk),
    .enable      (copy_load),
    .test_enable (scan_en),
    .gated_clk   (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    copy_header          <= header_bytes;
    copy_user            <= build_user;
    copy_checksum_source <= build_checksum_source;
    copy_checksum_target <= build_checksum_target;
    copy_checksum_rest   <= build_checksum_rest;
    copy_ipv4            <= build_tunnel && !build_ipv6;
    copy_vlan            <= build_vlan;
    copy_exception       <= build_exception;
    copy_reply           <= build_reply;
    copy_release         <= build_release;
    copy_shift           <= build_shift;
    copy_reads           <= !build_release;
    copy_pair_first      <= build_pair_first;
    copy_reads_after     <= build_reads_after;
    copy_pop_beat        <= build_pop_beat;
    copy_header_beats    <= build_header_beats;
    copy_header_tail     <= build_header_tail;
  end

  // Beat 1 reaches the coarse shift two cycles after the context loads at the
  // earliest, and its copy is still in the context then, so the checksum
  // follows the context through two free-running registers.
  logic [18:0] checksum_sum;
  logic [16:0] checksum_fold;
  logic [15:0] checksum_carry;
  logic [15:0] checksum_value;

  assign checksum_fold  = {1'b0, checksum_sum[15:0]} + {14'h0000, checksum_sum[18:16]};
  assign checksum_carry = checksum_fold[15:0] + {15'h0000, checksum_fold[16]};

  always_ff @(posedge clk) begin
    checksum_sum   <= {2'b00, copy_checksum_source} + {2'b00, copy_checksum_target} + {2'b00, copy_checksum_rest};
    checksum_value <= ~checksum_carry;
  end

  // BEAT SEQUENCER
  // Store beats are popped from the first inner beat on. A misaligned copy
  // pops two beats there, then one per beat through the high half of the
  // window; an aligned copy pops one per beat straight into the low half.
  logic [3:0] beat_index;
  logic [7:0] bytes_left;   // copy bytes still to send, minus one
  logic       pops_started;
  logic [2:0] pops_left;
  logic       first_pop;
  logic [1:0] pop_count;
  logic [2:0] fifo_count;

  assign final_beat = copy_release || bytes_left[7:4] == 4'd0;
  assign first_pop  = !pops_started && copy_reads && beat_index == {1'b0, copy_pop_beat};

  always_comb begin
    if (first_pop)
      pop_count = copy_pair_first ? 2'd2 : 2'd1;
    else if (pops_started && pops_left != 3'd0)
      pop_count = 2'd1;
    else
      pop_count = 2'd0;
  end

  assign issue = copy_valid && advance && fifo_count >= {1'b0, pop_count};

  always_ff @(posedge clk) begin
    if (!rst_n)
      copy_valid <= 1'b0;
    else if (copy_free)
      copy_valid <= desc_valid;
  end

  always_ff @(posedge clk) begin
    if (copy_load) begin
      beat_index   <= 4'd0;
      bytes_left   <= build_bytes_minus_one;
      pops_started <= 1'b0;
    end else if (issue) begin
      beat_index <= beat_index + 4'd1;
      bytes_left <= bytes_left - 8'd16;
      if (first_pop) begin
        pops_started <= 1'b1;
        pops_left    <= copy_reads_after;
      end else if (pop_count != 2'd0) begin
        pops_left <= pops_left - 3'd1;
      end
    end
  end

  // header beat
  logic [15:0][7:0] header_beat;
  logic [15:0]      header_mask;
  logic [15:0]      keep_mask;

  always_comb begin
    header_beat = '0;
    case (beat_index)
      4'd0:    header_beat = copy_header[15:0];
      4'd1:    header_beat = copy_header[31:16];
      4'd2:    header_beat = copy_header[47:32];
      4'd3:    header_beat = copy_header[63:48];
      4'd4:    header_beat[9:0] = copy_header[73:64];
      default: header_beat = '0;
    endcase
  end

  always_comb begin
    for (int i = 0; i < 16; i++) begin
      if (beat_index < {1'b0, copy_header_beats})
        header_mask[i] = 1'b1;
      else if (beat_index == {1'b0, copy_header_beats})
        header_mask[i] = i < int'(copy_header_tail);
      else
        header_mask[i] = 1'b0;
      if (copy_release)
        keep_mask[i] = 1'b0;
      else if (bytes_left[7:4] != 4'd0)
        keep_mask[i] = 1'b1;
      else
        keep_mask[i] = i <= int'(bytes_left[3:0]);
    end
  end

  // STORE READ QUEUE
  logic [3:0] queue_slot  [QUEUE_DEPTH];
  logic [2:0] queue_first [QUEUE_DEPTH];
  logic [2:0] queue_final [QUEUE_DEPTH];
  logic       queue_free  [QUEUE_DEPTH];
  logic       queue_reads [QUEUE_DEPTH];
  logic       queue_write_index;
  logic       queue_read_index;
  logic [1:0] queue_count;
  logic       queue_take;
  logic       queue_push;
  logic       accept_span;
  logic [2:0] accept_final_beat;
  logic [2:0] accept_first;
  logic [2:0] accept_final;

  assign queue_full              = queue_count == 2'(QUEUE_DEPTH);
  assign accept_span             = cd_kind == KIND_TUNNEL || cd_kind == KIND_LOCAL;
  assign accept_final_beat       = 3'((cd_length - 8'd1) >> 4);

  assign accept_first = accept_span ? cd_offset[6:4] : 3'd0;
  assign accept_final = accept_span ? accept_final_beat
                      : (cd_kind == KIND_EXCEPTION) ? 3'd7 : 3'd0;

  always_ff @(posedge clk) begin
    if (queue_push) begin
      queue_slot[queue_write_index]  <= cd_slot;
      queue_first[queue_write_index] <= accept_first;
      queue_final[queue_write_index] <= accept_final;
      queue_free[queue_write_index]  <= cd_last;
      queue_reads[queue_write_index] <= !cd_kind[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write_index <= 1'b0;
      queue_read_index  <= 1'b0;
      queue_count       <= 2'd0;
    end else begin
      if (queue_push)
        queue_write_index <= !queue_write_index;
      if (queue_take)
        queue_read_index <= !queue_read_index;
      queue_count <= queue_count + {1'b0, queue_push} - {1'b0, queue_take};
    end
  end

  // STORE READER
  // The reader runs ahead of the sequencer by up to the FIFO depth, and frees
  // a slot once the last store beat of its last copy is held in the FIFO.
  logic       read_valid;
  logic [3:0] read_slot;
  logic [2:0] read_beat;
  logic [2:0] read_final;
  logic       read_free;
  logic       read_reads;
  logic       read_fire;
  logic       read_done;
  logic       read_open;

  assign read_fire  = read_valid && read_reads && fifo_count != 3'(FIFO_DEPTH);
  assign read_done  = read_valid && (!read_reads || (read_fire && read_beat == read_final));
  assign read_open  = !read_valid || read_done;
  assign queue_take = read_open && queue_count != 2'd0;
  assign queue_push = cd_accept && !(read_open && queue_count == 2'd0);
  assign rd_a_slot  = read_slot;
  assign rd_a_beat  = read_beat;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_valid <= 1'b0;
    else if (read_open)
      read_valid <= queue_count != 2'd0 || cd_accept;
  end

  // An idle reader takes a new descriptor straight from the port. The store
  // address is reset so that it is never unknown.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_slot <= 4'd0;
      read_beat <= 3'd0;
    end else if (queue_take) begin
      read_slot <= queue_slot[queue_read_index];
      read_beat <= queue_first[queue_read_index];
    end else if (read_open) begin
      read_slot <= cd_slot;
      read_beat <= accept_first;
    end else if (read_fire) begin
      read_beat <= read_beat + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (queue_take) begin
      read_final <= queue_final[queue_read_index];
      read_free  <= queue_free[queue_read_index];
      read_reads <= queue_reads[queue_read_index];
    end else if (read_open) begin
      read_final <= accept_final;
      read_free  <= cd_last;
      read_reads <= !cd_kind[2];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_valid <= 1'b0;
    else
      free_valid <= read_done && read_free;
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      free_slot <= 4'd0;
    else if (read_done)
      free_slot <= read_slot;
  end

  // BEAT FIFO
  logic [143:0] fifo_entry [FIFO_DEPTH];
  logic [1:0]   fifo_write_index;
  logic [1:0]   fifo_read_index;
  logic [143:0] fifo_head;
  logic [143:0] fifo_next;
  logic [1:0]   pop;

  for (genvar e = 0; e < FIFO_DEPTH; e++) begin : g_fifo
    logic         entry_clk;
    logic [143:0] entry;

    hpe_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (read_fire && fifo_write_index == 2'(e)),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk)
      entry <= {rd_a_keep, rd_a_data};

    assign fifo_entry[e] = entry;
  end

  assign fifo_head = fifo_entry[fifo_read_index];
  assign fifo_next = fifo_entry[fifo_read_index + 2'd1];
  assign pop       = issue ? pop_count : 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fifo_write_index <= 2'd0;
      fifo_read_index  <= 2'd0;
      fifo_count       <= 3'd0;
    end else begin
      if (read_fire)
        fifo_write_index <= fifo_write_index + 2'd1;
      fifo_read_index <= fifo_read_index + pop;
      fifo_count      <= fifo_count + {2'b00, read_fire} - {1'b0, pop};
    end
  end

  // TWO-BEAT WINDOW
  logic             beat_valid;
  logic [15:0][7:0] beat_low;
  logic [15:0]      beat_low_keep;
  logic [15:0][7:0] beat_high;
  logic [15:0]      beat_high_keep;
  logic [15:0][7:0] beat_header;
  logic [15:0]      beat_header_mask;
  logic [15:0]      beat_keep;
  logic [3:0]       beat_shift;
  logic             beat_exception;
  logic             beat_swap;
  logic             beat_checksum;
  logic             beat_vlan;
  logic [31:0]      beat_user;
  logic             beat_last;

  always_ff @(posedge clk) begin
    if (!rst_n)
      beat_valid <= 1'b0;
    else if (advance)
      beat_valid <= issue;
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      if (pops_started && copy_shift != 4'd0)
        {beat_low_keep, beat_low} <= {beat_high_keep, beat_high};
      else
        {beat_low_keep, beat_low} <= fifo_head;
      if (!pops_started && copy_pair_first)
        {beat_high_keep, beat_high} <= fifo_next;
      else
        {beat_high_keep, beat_high} <= fifo_head;
      beat_header      <= header_beat;
      beat_header_mask <= header_mask;
      beat_keep        <= keep_mask;
      beat_shift       <= copy_shift;
      beat_exception   <= copy_exception;
      beat_swap        <= copy_reply && beat_index == 4'd0;
      beat_checksum    <= copy_ipv4 && beat_index == 4'd1;
      beat_vlan        <= copy_vlan;
      beat_user        <= copy_user;
      beat_last        <= final_beat;
    end
  end

  // COARSE SHIFT
  logic [30:0][7:0] pair;
  logic             shift_valid;
  logic [18:0][7:0] shift_bytes;
  logic [1:0]       shift_fine;
  logic [15:0][7:0] shift_header;
  logic [15:0]      shift_header_mask;
  logic [15:0]      shift_keep_mask;
  logic [15:0]      shift_keep;
  logic [31:0]      shift_user;
  logic             shift_last;

  assign pair = {beat_high[14:0], beat_low};

  always_ff @(posedge clk) begin
    if (!rst_n)
      shift_valid <= 1'b0;
    else if (advance)
      shift_valid <= beat_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      case (beat_shift[3:2])
        2'd0:    shift_bytes <= pair[18:0];
        2'd1:    shift_bytes <= pair[22:4];
        2'd2:    shift_bytes <= pair[26:8];
        default: shift_bytes <= pair[30:12];
      endcase
      shift_fine <= beat_shift[1:0];
      // reply MACs swapped from the stored window, IPv4 checksum on beat 1
      shift_header <= beat_header;
      if (beat_swap)
        shift_header[11:0] <= {beat_low[5:0], beat_low[11:6]};
      if (beat_checksum && beat_vlan)
        shift_header[13:12] <= {checksum_value[7:0], checksum_value[15:8]};
      if (beat_checksum && !beat_vlan)
        shift_header[9:8] <= {checksum_value[7:0], checksum_value[15:8]};
      shift_header_mask <= beat_header_mask;
      shift_keep_mask   <= beat_keep;
      shift_keep        <= beat_exception ? beat_low_keep : beat_keep;
      shift_user        <= beat_user;
      shift_last        <= beat_last;
    end
  end

  // FINE SHIFT AND MERGE
  logic [15:0][7:0] fine_bytes;
  logic [15:0][7:0] merged_bytes;

  always_comb begin
    case (shift_fine)
      2'd0:    fine_bytes = shift_bytes[15:0];
      2'd1:    fine_bytes = shift_bytes[16:1];
      2'd2:    fine_bytes = shift_bytes[17:2];
      default: fine_bytes = shift_bytes[18:3];
    endcase
    for (int i = 0; i < 16; i++) begin
      if (!shift_keep_mask[i])
        merged_bytes[i] = 8'h00;
      else if (shift_header_mask[i])
        merged_bytes[i] = shift_header[i];
      else
        merged_bytes[i] = fine_bytes[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      ob_valid <= 1'b0;
    else if (advance)
      ob_valid <= shift_valid;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ob_data <= merged_bytes;
      ob_keep <= shift_keep;
      ob_user <= shift_user;
      ob_last <= shift_last;
    end
  end

  // PROTOCOL CHECKS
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

  always_ff @(posedge clk) begin
    if (scan_mode !== 1'b1 && reset_edges[3] && rst_n && cd_accept && accept_span)
      assert (cd_length >= 8'(cd_offset) + 8'd14 && cd_offset >= 7'd50)
        else $error("copy descriptor with inner frame outside the window");
    if (scan_mode !== 1'b1 && reset_edges[3] && rst_n && cd_accept)
      assert (cd_kind <= 3'd4)
        else $error("copy descriptor of unknown kind");
  end

endmodule
