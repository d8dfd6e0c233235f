module abstract_faults (req0_valid, req0_ready, req0_data, lnk0_valid, lnk0_vc, cfg_clk, clk, rst_n);
  input req0_valid;
  output req0_ready;
  input [1:0] req0_data;
  output lnk0_valid;
  output [1:0] lnk0_vc;
  input cfg_clk;
  input clk;
  input rst_n;
endmodule
