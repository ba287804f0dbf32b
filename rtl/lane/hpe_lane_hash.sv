// Lookup hashes and entropy source port as flat XOR networks of the package CRCs.
module hpe_lane_hash
  import hpe_pkg::crc16_72;
  import hpe_pkg::crc16_120;
(
  input  logic [71:0] key,         // {vni, inner destination MAC}
  input  logic [47:0] inner_smac,
  output logic [9:0]  hash_a,
  output logic [9:0]  hash_b,
  output logic [15:0] sport
);

  // XOR MASKS
  // The CRCs are linear, so each result bit is the parity of a fixed set of
  // input bits plus the CRC of zero data from the initial value. The sets are
  // taken from the package functions at elaboration to keep one definition.
  function automatic logic [71:0] key_mask(input logic [15:0] poly, input logic [3:0] result_bit);
    logic [71:0] mask;
    logic [15:0] crc;
    for (int i = 0; i < 72; i++) begin
      crc = crc16_72(72'd1 << i, poly, 16'h0000);
      mask[i] = crc[result_bit];
    end
    return mask;
  endfunction

  function automatic logic [119:0] entropy_mask(input logic [3:0] result_bit);
    logic [119:0] mask;
    logic [15:0] crc;
    for (int i = 0; i < 120; i++) begin
      crc = crc16_120(120'd1 << i, 16'h1021, 16'h0000);
      mask[i] = crc[result_bit];
    end
    return mask;
  endfunction

  localparam logic [15:0] BASE_A = crc16_72(72'd0, 16'h1021, 16'hffff);
  localparam logic [15:0] BASE_B = crc16_72(72'd0, 16'h8005, 16'h0000);
  localparam logic [15:0] BASE_PORT = crc16_120(120'd0, 16'h1021, 16'h1d0f);

  logic [119:0] entropy_data;

  // Same bit order as entropy_port: {inner_dmac, inner_smac, vni}
  assign entropy_data = {key[47:0], inner_smac, key[71:48]};

  // BANK HASHES
  for (genvar k = 0; k < 10; k++) begin : g_hash
    localparam logic [71:0] MASK_A = key_mask(16'h1021, 4'(k));
    localparam logic [71:0] MASK_B = key_mask(16'h8005, 4'(k));

    assign hash_a[k] = ^(key & MASK_A) ^ BASE_A[k];
    assign hash_b[k] = ^(key & MASK_B) ^ BASE_B[k];
  end

  // SOURCE PORT
  for (genvar k = 0; k < 14; k++) begin : g_port
    localparam logic [119:0] MASK_PORT = entropy_mask(4'(k));

    assign sport[k] = ^(entropy_data & MASK_PORT) ^ BASE_PORT[k];
  end

  assign sport[15:14] = 2'b11;

endmodule
