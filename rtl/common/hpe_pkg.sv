// Shared constants, table formats and hash functions of the hairpin engine.
package hpe_pkg;

  // ETHERTYPES AND PORTS
  localparam logic [15:0] ETH_VLAN   = 16'h8100;
  localparam logic [15:0] ETH_IPV4   = 16'h0800;
  localparam logic [15:0] ETH_IPV6   = 16'h86dd;
  localparam logic [15:0] ETH_CONFIG = 16'h88b5;
  localparam logic [15:0] VXLAN_PORT = 16'd4789;
  localparam logic [7:0]  IP_UDP     = 8'd17;

  // WINDOW
  localparam int WINDOW_BEATS = 8;
  localparam int WINDOW_BYTES = 128;
  localparam int MAX_COPY_BEATS = 10;

  // PORT IDENTIFIERS (source port in tuser, flood members, destinations)
  localparam logic [15:0] MEMBER_END = 16'hffff;  // flood list terminator
  localparam int PORT_TUNNEL_BIT = 15;            // 1: tunnel index, 0: local VM port

  // WINDOW KINDS FROM THE PARSER
  typedef enum logic [1:0] {
    WIN_VXLAN     = 2'd0,
    WIN_CONFIG    = 2'd1,
    WIN_EXCEPTION = 2'd2,
    WIN_MALFORMED = 2'd3
  } window_kind_t;

  // COPY KINDS ON EGRESS (tx_tuser[29:28])
  typedef enum logic [1:0] {
    COPY_TUNNEL    = 2'd0,
    COPY_LOCAL     = 2'd1,
    COPY_EXCEPTION = 2'd2,
    COPY_REPLY     = 2'd3
  } copy_kind_t;

  // FLOW ENTRY, 128 BITS
  localparam int FE_MAC_LSB     = 0;    // [47:0] inner destination MAC
  localparam int FE_VNI_LSB     = 48;   // [71:48] VNI
  localparam int FE_ACTION_LSB  = 72;   // [73:72]
  localparam int FE_TUNNEL_LSB  = 74;   // [81:74]
  localparam int FE_VMPORT_LSB  = 82;   // [93:82]
  localparam int FE_FLOOD_LSB   = 94;   // [101:94]
  localparam int FE_AGE_LSB     = 102;  // [105:102]
  localparam int FE_VALID_BIT   = 127;

  typedef enum logic [1:0] {
    ACT_TUNNEL = 2'd0,
    ACT_LOCAL  = 2'd1,
    ACT_FLOOD  = 2'd2,
    ACT_DROP   = 2'd3
  } action_t;

  // TUNNEL ENTRY, 256 BITS (low half in the first SRAM, high half in the second)
  localparam int TE_DMAC_LSB    = 0;    // [47:0] outer destination MAC
  localparam int TE_TCI_LSB     = 48;   // [63:48] VLAN tag control
  localparam int TE_VLAN_BIT    = 64;   // VLAN tag present
  localparam int TE_IPV6_BIT    = 65;   // outer IPv6, else IPv4
  localparam int TE_TTL_LSB     = 72;   // [79:72] TTL or hop limit
  localparam int TE_DIP_LSB     = 128;  // [255:128] destination address, IPv4 in [159:128]

  // CONFIGURATION COMMANDS
  localparam logic [7:0] OP_READ   = 8'h01;
  localparam logic [7:0] OP_WRITE  = 8'h02;
  localparam logic [7:0] OP_INSERT = 8'h03;
  localparam logic [7:0] OP_DELETE = 8'h04;
  localparam logic [7:0] OP_REPLY  = 8'h80;   // ORed into the opcode of a reply

  localparam logic [7:0] TBL_FLOW     = 8'd0;
  localparam logic [7:0] TBL_TUNNEL   = 8'd1;
  localparam logic [7:0] TBL_FLOOD    = 8'd2;
  localparam logic [7:0] TBL_REGISTER = 8'd3;

  localparam logic [7:0] ST_OK        = 8'd0;
  localparam logic [7:0] ST_FULL      = 8'd1;   // insert: both slots taken
  localparam logic [7:0] ST_NOT_FOUND = 8'd2;   // delete: key absent
  localparam logic [7:0] ST_BAD       = 8'd3;   // unknown opcode, table or address

  // REGISTERS
  localparam logic [31:0] REG_SRC_MAC        = 32'h00;
  localparam logic [31:0] REG_SRC_IPV4       = 32'h01;
  localparam logic [31:0] REG_SRC_IPV6       = 32'h02;
  localparam logic [31:0] REG_EXCEPTION_PORT = 32'h03;
  localparam logic [31:0] REG_AGE_CONTROL    = 32'h04;
  localparam logic [31:0] REG_STATUS         = 32'h05;
  localparam logic [31:0] REG_MALFORMED      = 32'h10;  // lane counters, read from the lane that carries the command
  localparam logic [31:0] REG_LOST           = 32'h11;
  localparam logic [31:0] REG_EXCEPTIONS     = 32'h12;
  localparam logic [31:0] REG_WINDOWS        = 32'h13;
  localparam logic [31:0] REG_COPIES         = 32'h14;

  // CONFIGURATION BUS WORD 0 TYPES (cf_rsp)
  localparam logic [7:0] CF_REPLY  = 8'd0;
  localparam logic [7:0] CF_UPDATE = 8'd1;   // register broadcast to every lane
  localparam logic [7:0] CF_ABORT  = 8'd2;   // command dropped by a maintenance reset

  // HASHES
  // CRC-16, most significant bit first, no reflection and no final inversion.
  function automatic logic [15:0] crc16_72(input logic [71:0] data, input logic [15:0] poly, input logic [15:0] init);
    logic [15:0] crc;
    logic feedback;
    crc = init;
    for (int i = 71; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ poly;
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_120(input logic [119:0] data, input logic [15:0] poly, input logic [15:0] init);
    logic [15:0] crc;
    logic feedback;
    crc = init;
    for (int i = 119; i >= 0; i--) begin
      feedback = crc[15] ^ data[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ poly;
    end
    return crc;
  endfunction

  // key = {vni, inner destination MAC}; result = {bank within the half, index}
  function automatic logic [9:0] hash_a(input logic [71:0] key);
    logic [15:0] crc;
    crc = crc16_72(key, 16'h1021, 16'hffff);
    return crc[9:0];
  endfunction

  function automatic logic [9:0] hash_b(input logic [71:0] key);
    logic [15:0] crc;
    crc = crc16_72(key, 16'h8005, 16'h0000);
    return crc[9:0];
  endfunction

  // UDP source port of a tunnel copy, from {inner destination MAC, inner source MAC, vni}
  function automatic logic [15:0] entropy_port(input logic [47:0] inner_dmac, input logic [47:0] inner_smac, input logic [23:0] vni);
    logic [15:0] crc;
    crc = crc16_120({inner_dmac, inner_smac, vni}, 16'h1021, 16'h1d0f);
    return {2'b11, crc[13:0]};
  endfunction

endpackage
