// Two-register retiming of a synchronous reset into one clock domain.
module hpe_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  output logic rst_out_n
);

  logic first_stage;

  always_ff @(posedge clk) begin
    first_stage <= rst_in_n;
    rst_out_n <= first_stage;
  end

endmodule
