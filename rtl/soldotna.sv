// Memory-interleave request scheduler for one home-agent cluster.
module soldotna #(
  parameter int CT_ENTRIES = 40
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // REQUEST PORTS
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [111:0] req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [111:0] req1_data,

  // RELEASE CHANNEL
  output logic [1:0]   rel_valid,
  output logic [23:0]  rel_data,

  // LINK CHANNELS
  output logic         lnk0_valid,
  output logic [1:0]   lnk0_vc,
  output logic [111:0] lnk0_data,
  output logic         lnk1_valid,
  output logic [1:0]   lnk1_vc,
  output logic [111:0] lnk1_data,
  output logic         lnk2_valid,
  output logic [1:0]   lnk2_vc,
  output logic [111:0] lnk2_data,
  output logic         lnk3_valid,
  output logic [1:0]   lnk3_vc,
  output logic [111:0] lnk3_data,

  // CREDIT RETURNS
  input  logic [2:0]   crd0_return,
  input  logic [2:0]   crd1_return,
  input  logic [2:0]   crd2_return,
  input  logic [2:0]   crd3_return,

  // SNOOP RESPONSES
  input  logic         rsp0_valid,
  input  logic [31:0]  rsp0_data,
  input  logic         rsp1_valid,
  input  logic [31:0]  rsp1_data,
  input  logic         rsp2_valid,
  input  logic [31:0]  rsp2_data,
  input  logic         rsp3_valid,
  input  logic [31:0]  rsp3_data,

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

endmodule
