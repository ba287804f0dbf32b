// Header parser that classifies each window as its beats arrive and queues one record per window.
module hpe_lane_parser
  import hpe_pkg::*;
#(
  parameter int SLOTS = 9
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         scan_mode,

  // ACCEPTED BEAT
  input  logic         beat_valid,
  input  logic [3:0]   beat_slot,
  input  logic [2:0]   beat_index,
  input  logic         beat_extra,
  input  logic         beat_last,
  input  logic [127:0] beat_data,
  input  logic [15:0]  beat_keep,
  input  logic [31:0]  beat_user,

  // WINDOW RECORD
  output logic         win_valid,
  input  logic         win_ready,
  output logic [3:0]   win_slot,
  output logic [1:0]   win_kind,
  output logic [71:0]  win_key,
  output logic [9:0]   win_hash_a,
  output logic [9:0]   win_hash_b,
  output logic [15:0]  win_sport,
  output logic [6:0]   win_offset,
  output logic [7:0]   win_length,
  output logic [31:0]  win_tuser
);

  function automatic logic [7:0] beat_byte(input logic [127:0] data, input int lane);
    return data[8*lane +: 8];
  endfunction

  logic        stored_beat;
  logic        first_beat;
  logic        second_beat;

  assign stored_beat = beat_valid & !beat_extra;
  assign first_beat = stored_beat & (beat_index == 3'd0);
  assign second_beat = stored_beat & (beat_index == 3'd1);

  // FIRST BEAT
  logic [23:0] head;             // window bytes 12 to 14
  logic [3:0]  window_slot;
  logic [31:0] window_user;

  always_ff @(posedge clk) begin
    if (first_beat) begin
      head <= {beat_byte(beat_data, 12), beat_byte(beat_data, 13), beat_byte(beat_data, 14)};
      window_slot <= beat_slot;
      window_user <= beat_user;
    end
  end

  // VALID LENGTH
  logic [15:0] keep_run;         // bit i: keep bits 0 to i are all set
  logic [4:0]  keep_prefix;
  logic [7:0]  valid_length;
  logic        keep_unbroken;    // every keep bit so far was set

  // Bit b of the count is the parity of the run bits i with i + 1 a multiple
  // of 2^b. This avoids a sixteen-stage priority chain ahead of the adder.
  always_comb begin
    for (int i = 0; i < 16; i++)
      keep_run[i] = &(beat_keep | ~16'((32'd1 << (i + 1)) - 1));
    for (int b = 0; b < 5; b++) begin
      keep_prefix[b] = 1'b0;
      for (int i = 0; i < 16; i++) begin
        if ((i + 1) % (1 << b) == 0)
          keep_prefix[b] = keep_prefix[b] ^ keep_run[i];
      end
    end
  end

  // While the keep bits are unbroken, every earlier beat counts 16 bytes.
  always_ff @(posedge clk) begin
    if (first_beat || (stored_beat && keep_unbroken)) begin
      valid_length <= {1'b0, beat_index, 4'b0000} + {3'b000, keep_prefix};
      keep_unbroken <= &beat_keep;
    end
  end

  // ETHERNET AND IP HEADERS
  // Everything up to the IP protocol field lies in bytes 12 to 27, so the
  // second beat settles the network layer and the UDP offset.
  logic [15:0] outer_type;
  logic        vlan_tagged;
  logic [15:0] network_type;
  logic [7:0]  ip_byte0;
  logic [7:0]  ip_byte6;
  logic [7:0]  ip_byte7;
  logic [7:0]  ip_byte9;
  logic        ipv4_good;
  logic        ipv6_good;
  logic [6:0]  inner_base;
  logic [6:0]  ip_length;
  logic [6:0]  inner_offset_next;
  logic [7:0]  inner_end_next;
  logic        config_window;
  logic        network_good;
  logic [6:0]  inner_offset;
  logic [7:0]  inner_end;        // inner offset plus the inner Ethernet header

  assign outer_type = head[23:8];
  assign vlan_tagged = (outer_type == ETH_VLAN);
  assign network_type = vlan_tagged ? {beat_byte(beat_data, 0), beat_byte(beat_data, 1)} : outer_type;
  assign ip_byte0 = vlan_tagged ? beat_byte(beat_data, 2) : head[7:0];
  assign ip_byte6 = vlan_tagged ? beat_byte(beat_data, 8) : beat_byte(beat_data, 4);
  assign ip_byte7 = vlan_tagged ? beat_byte(beat_data, 9) : beat_byte(beat_data, 5);
  assign ip_byte9 = vlan_tagged ? beat_byte(beat_data, 11) : beat_byte(beat_data, 7);

  assign ipv4_good = (network_type == ETH_IPV4)
                   & (ip_byte0[7:4] == 4'd4)
                   & (ip_byte0[3:0] >= 4'd5)
                   & (ip_byte9 == IP_UDP)
                   & !ip_byte6[5]
                   & (ip_byte6[4:0] == 5'd0)
                   & (ip_byte7 == 8'd0);
  assign ipv6_good = (network_type == ETH_IPV6)
                   & (ip_byte0[7:4] == 4'd6)
                   & (ip_byte6 == IP_UDP);

  // Ethernet header, optional tag, UDP and VXLAN headers, then the IP header
  assign inner_base = vlan_tagged ? 7'd34 : 7'd30;
  assign ip_length = (network_type == ETH_IPV6) ? 7'd40 : {1'b0, ip_byte0[3:0], 2'b00};
  assign inner_offset_next = inner_base + ip_length;
  assign inner_end_next = 8'(inner_base + 7'd14) + 8'(ip_length);

  always_ff @(posedge clk) begin
    if (second_beat) begin
      config_window <= (outer_type == ETH_CONFIG);
      network_good <= ipv4_good | ipv6_good;
      inner_offset <= inner_offset_next;
      inner_end <= inner_end_next;
    end
  end

  // UDP AND VXLAN FIELDS
  // The beat is rotated by the UDP offset within the beat, so byte j of the
  // UDP header always sits in lane j mod 16. The inner offset lies 16 bytes
  // further and has the same low bits. Each byte is taken in the beat that
  // holds it.
  logic [127:0] rotated;
  logic         port_high_good;
  logic         port_low_good;
  logic         vxlan_i_flag;
  logic [23:0]  vni;
  logic [47:0]  inner_dmac;
  logic [47:0]  inner_smac;

  assign rotated = 128'({beat_data, beat_data} >> {inner_offset[3:0], 3'b000});

  function automatic logic field_beat(input logic [6:0] offset, input logic [4:0] header_byte, input logic [2:0] index);
    return 3'((offset + 7'(header_byte) - 7'd16) >> 4) == index;
  endfunction

  always_ff @(posedge clk) begin
    if (stored_beat) begin
      if (field_beat(inner_offset, 5'd2, beat_index))
        port_high_good <= (beat_byte(rotated, 2) == VXLAN_PORT[15:8]);
      if (field_beat(inner_offset, 5'd3, beat_index))
        port_low_good <= (beat_byte(rotated, 3) == VXLAN_PORT[7:0]);
      if (field_beat(inner_offset, 5'd8, beat_index))
        vxlan_i_flag <= rotated[8*8 + 3];
      for (int j = 0; j < 3; j++) begin
        if (field_beat(inner_offset, 5'(12 + j), beat_index))
          vni[23 - 8*j -: 8] <= beat_byte(rotated, 12 + j);
      end
      for (int j = 0; j < 6; j++) begin
        if (field_beat(inner_offset, 5'(16 + j), beat_index))
          inner_dmac[47 - 8*j -: 8] <= beat_byte(rotated, j);
        if (field_beat(inner_offset, 5'(22 + j), beat_index))
          inner_smac[47 - 8*j -: 8] <= beat_byte(rotated, 6 + j);
      end
    end
  end

  // RECORD
  logic        record_valid;
  logic        record_whole;     // exactly eight beats
  logic [1:0]  record_kind;
  logic [71:0] record_key;
  logic [9:0]  hash_a_next;
  logic [9:0]  hash_b_next;
  logic [15:0] sport_next;
  logic [9:0]  record_hash_a;
  logic [9:0]  record_hash_b;
  logic [15:0] record_sport;

  always_ff @(posedge clk) begin
    if (!rst_n)
      record_valid <= 1'b0;
    else
      record_valid <= beat_valid & beat_last;
  end

  always_ff @(posedge clk) begin
    if (beat_valid && beat_last)
      record_whole <= !beat_extra & (beat_index == 3'd7);
  end

  assign record_key = {vni, inner_dmac};

  always_comb begin
    if (!record_whole)
      record_kind = WIN_MALFORMED;
    else if (config_window && valid_length >= 8'd14)
      record_kind = WIN_CONFIG;
    else if (network_good && port_high_good && port_low_good && vxlan_i_flag && valid_length >= inner_end)
      record_kind = WIN_VXLAN;
    else
      record_kind = WIN_EXCEPTION;
  end

  // HASHES
  // The hashes are registered in every cycle. No key or source MAC byte
  // arrives after beat 6, so in the cycle after the last beat the registers
  // already hold the hashes of the finished fields.
  hpe_lane_hash u_hash (
    .key        (record_key),
    .inner_smac (inner_smac),
    .hash_a     (hash_a_next),
    .hash_b     (hash_b_next),
    .sport      (sport_next)
  );

  always_ff @(posedge clk) begin
    record_hash_a <= hash_a_next;
    record_hash_b <= hash_b_next;
    record_sport <= sport_next;
  end

  // RECORD QUEUE
  localparam int RECORD_BITS = 4 + 2 + 72 + 10 + 10 + 16 + 7 + 8 + 32;

  hpe_lane_record_fifo #(
    .DEPTH (SLOTS),
    .WIDTH (RECORD_BITS)
  ) u_queue (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .scan_mode  (scan_mode),
    .push_valid (record_valid),
    .push_data  ({window_slot, record_kind, record_key, record_hash_a, record_hash_b,
                  record_sport, inner_offset, valid_length, window_user}),
    .pop_valid  (win_valid),
    .pop_ready  (win_ready),
    .pop_data   ({win_slot, win_kind, win_key, win_hash_a, win_hash_b,
                  win_sport, win_offset, win_length, win_tuser})
  );

endmodule
