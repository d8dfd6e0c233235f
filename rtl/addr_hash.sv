// Parity hash of the line address into link, home socket and memory channel.
module addr_hash
  import soldotna_pkg::*;
(
  input  logic [31:0]             address,
  input  logic [1:0][31:0]        link_mask,
  input  logic [2:0][31:0]        socket_mask,
  input  logic [2:0][31:0]        channel_mask,
  output logic [LINK_BITS-1:0]    link,
  output logic [SOCKET_BITS-1:0]  socket,
  output logic [CHANNEL_BITS-1:0] channel
);

  for (genvar index = 0; index < LINK_BITS; index++) begin : g_link
    assign link[index] = ^(address & link_mask[index]);
  end

  for (genvar index = 0; index < SOCKET_BITS; index++) begin : g_socket
    assign socket[index] = ^(address & socket_mask[index]);
  end

  for (genvar index = 0; index < CHANNEL_BITS; index++) begin : g_channel
    assign channel[index] = ^(address & channel_mask[index]);
  end

endmodule
