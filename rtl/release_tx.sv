// Release channel output register, two tags a cycle.
module release_tx
  import soldotna_pkg::*;
(
  input  logic                           clk,
  input  logic                           rst_n,
  input  logic [LANES-1:0]               release_valid,
  input  logic [LANES-1:0][TAG_BITS-1:0] release_tag,
  output logic [LANES-1:0]               rel_valid,
  output logic [LANES*TAG_BITS-1:0]      rel_data
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rel_valid <= '0;
      rel_data <= '0;
    end else begin
      rel_valid <= release_valid;
      rel_data <= release_tag;
    end
  end

endmodule
