// Saturating 32-bit event counter, cleared by a register write.
module event_counter #(
  parameter int STEP_BITS = 1
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 clear,
  input  logic [STEP_BITS-1:0] step,
  output logic [31:0]          count
);

  logic [32:0] sum;

  assign sum = {1'b0, count} + 33'(step);

  // Events of the clearing cycle are kept, so that a count read later covers
  // every event from the write on.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count <= '0;
    end else if (clear) begin
      count <= 32'(step);
    end else if (sum[32]) begin
      count <= '1;
    end else begin
      count <= sum[31:0];
    end
  end

endmodule
