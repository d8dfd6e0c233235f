// Simulation model of the 128x64 one-read one-write register file macro.
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] memory [0:127];
  integer    word;

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in === 1'bx || (wen_in === 1'b1 && ^waddr_in === 1'bx)) begin
      for (word = 0; word < 128; word = word + 1) begin
        memory[word] <= {64{1'bx}};
      end
    end else if (wen_in) begin
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
    end
  end

  // READ PORT
  // A read of the word written at the same edge returns unknown data, because
  // the macro does not define it. The output holds while ren_in is low.
  always @(posedge rclk) begin
    if (ren_in === 1'bx || (ren_in === 1'b1 && ^raddr_in === 1'bx)) begin
      rdata_out <= {64{1'bx}};
    end else if (ren_in) begin
      if (wen_in === 1'b1 && wclk === 1'b1 && waddr_in == raddr_in) begin
        rdata_out <= {64{1'bx}};
      end else begin
        rdata_out <= memory[raddr_in];
      end
    end
  end

endmodule
