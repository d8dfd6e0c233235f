// Credits of one VC: flits granted and not yet returned, against the limit.
module credit_pool (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       credit_return,
  input  logic       take,
  input  logic [7:0] limit,
  output logic       available
);

  logic       returned;     // port bit, registered
  logic [7:0] outstanding;  // granted flits whose credit has not come back

  // A grant counts up and a return counts down. A return in the cycle of a
  // grant cancels it, and a return with nothing outstanding is dropped. The
  // limit is read at each grant only, so a changed limit loses no credit.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
      outstanding <= '0;
    end else begin
      returned <= credit_return;
      if (take && !returned) begin
        outstanding <= outstanding + 8'd1;
      end else if (!take && returned && (outstanding != 8'd0)) begin
        outstanding <= outstanding - 8'd1;
      end
    end
  end

  assign available = (outstanding < limit);

endmodule
