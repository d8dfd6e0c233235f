// Simulation model of the 256x64 single-port memory macro.
module fakeram_256x64 (
  input             clk,
  input             ce_in,
  input             we_in,
  input      [7:0]  addr_in,
  input      [63:0] wd_in,
  output reg [63:0] rd_out
);

  reg [63:0] memory [0:255];
  integer    word;

  // A write replaces the word and leaves rd_out as it was. The output also
  // holds while ce_in is low.
  always @(posedge clk) begin
    if (ce_in === 1'bx || (ce_in === 1'b1 && (we_in === 1'bx || ^addr_in === 1'bx))) begin
      for (word = 0; word < 256; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
      rd_out <= {64{1'bx}};
    end else if (ce_in && we_in) begin
      memory[addr_in] <= wd_in;
    end else if (ce_in) begin
      rd_out <= memory[addr_in];
    end
  end

endmodule
