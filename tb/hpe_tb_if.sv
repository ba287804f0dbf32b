interface hpe_tb_if (input logic clk_core);
  logic rst_core_n;
  logic rst_tbl_n;
  logic rst_mnt_n;
endinterface
