// Round-robin choice of one VC among those ready to issue.
module vc_arbiter (
  input  logic       clk,
  input  logic       rst_n,
  input  logic [2:0] ready,
  output logic [2:0] grant
);

  logic [1:0] last;  // VC granted most recently
  logic [1:0] winner;
  logic       any_ready;

  // PRIORITY ORDER
  // The VC after the last one granted comes first and the last one comes third.
  assign any_ready = |ready;

  always_comb begin
    unique case (last)
      2'd0: begin
        if (ready[1]) begin
          winner = 2'd1;
        end else if (ready[2]) begin
          winner = 2'd2;
        end else begin
          winner = 2'd0;
        end
      end
      2'd1: begin
        if (ready[2]) begin
          winner = 2'd2;
        end else if (ready[0]) begin
          winner = 2'd0;
        end else begin
          winner = 2'd1;
        end
      end
      default: begin
        if (ready[0]) begin
          winner = 2'd0;
        end else if (ready[1]) begin
          winner = 2'd1;
        end else begin
          winner = 2'd2;
        end
      end
    endcase
  end

  assign grant[0] = any_ready && (winner == 2'd0);
  assign grant[1] = any_ready && (winner == 2'd1);
  assign grant[2] = any_ready && (winner == 2'd2);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last <= 2'd2;
    end else if (any_ready) begin
      last <= winner;
    end
  end

endmodule
