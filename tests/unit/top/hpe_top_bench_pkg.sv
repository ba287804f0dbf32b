// Lane-side drive of the top testbench, shared by the bench and the lane stand-ins.
package hpe_top_bench_pkg;

  logic [7:0]  lk_req_valid = '0;
  logic [1:0]  lk_req_tag    [8];
  logic [71:0] lk_req_key    [8];
  logic [9:0]  lk_req_hash_a [8];
  logic [9:0]  lk_req_hash_b [8];
  logic [7:0]  tn_req_valid = '0;
  logic [7:0]  tn_req_index  [8];
  logic [7:0]  fl_req_valid = '0;
  logic [7:0]  fl_req_index  [8];
  logic [7:0]  cf_req_valid = '0;
  logic [7:0]  cf_req_first = '0;
  logic [7:0]  cf_req_last = '0;
  logic [63:0] cf_req_data   [8];

endpackage
