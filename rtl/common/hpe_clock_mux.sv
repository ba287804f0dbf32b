// Clock multiplexer for the scan source and the divider bypass.
module hpe_clock_mux (
  input  logic clk_a,     // select low
  input  logic clk_b,     // select high
  input  logic select,
  output logic clk_out
);

  assign clk_out = select ? clk_b : clk_a;

endmodule
