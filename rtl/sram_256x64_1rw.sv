// Single-port 256x64 memory wrapper.
module sram_256x64_1rw (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  // Scan shift must not disturb the array, so the enable is held low.
  logic active;

  assign active = enable & ~scan_en;

  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (active),
    .we_in   (write_enable),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
