// Credit pool of one VC, filled by returns up to its limit.
module credit_pool (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       credit_return,
  input  logic       take,
  input  logic [7:0] limit,
  output logic       available
);

  logic       returned;  // port bit, registered
  logic [7:0] count;

  // A return is kept only if the pool after this cycle's take stays within
  // the limit. Above a lowered limit the pool therefore falls with every take.
  logic [7:0] count_up;
  logic [7:0] count_down;
  logic       below_limit;
  logic       within_limit;

  assign count_up = count + 8'd1;
  assign count_down = count - 8'd1;
  assign below_limit = (count < limit);
  assign within_limit = (count <= limit);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      returned <= 1'b0;
      count <= '0;
    end else begin
      returned <= credit_return;
      if (take) begin
        if (!(returned && within_limit)) begin
          count <= count_down;
        end
      end else if (returned && below_limit) begin
        count <= count_up;
      end
    end
  end

  assign available = (count != '0);

endmodule
