// Behavioural model of the kit's integrated clock gate cell.
module ICGx1_ASAP7_75t_R (
  output GCLK,
  input  ENA,
  input  SE,
  input  CLK
);

  reg open_latch;

  // The enable latch is transparent while CLK is low.
  always @(CLK or ENA or SE) begin
    if (!CLK) begin
      open_latch <= ENA | SE;
    end
  end

  assign GCLK = CLK & open_latch;

endmodule
