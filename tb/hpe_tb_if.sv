interface hpe_tb_if (input logic clk_core, input logic scan_clk);
  logic rst_core_n;
  logic rst_tbl_n;
  logic rst_mnt_n;
  logic scan_mode;
  logic scan_en;
  logic [169:0] scan_in;
endinterface
