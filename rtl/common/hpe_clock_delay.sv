// Clock delay element matching the divider clock-to-output on the bypass path.
module hpe_clock_delay (
  input  logic clk_in,
  output logic clk_out
);

  // The layout sizes this buffer, so synthesis must keep the instance.
  assign clk_out = clk_in;

endmodule
