// Request port with skid buffer, address hash, encoder and lookup register.
module req_intake
  import soldotna_pkg::*;
#(
  parameter int LANE = 0
) (
  input  logic                      clk,
  input  logic                      rst_n,

  // REQUEST PORT
  input  logic                      req_valid,
  output logic                      req_ready,
  input  logic [REQ_BITS-1:0]       req_data,
  input  logic                      intake_open,
  output logic                      accept,
  output logic                      accepted,

  // HASH MASKS
  input  logic [1:0][31:0]          link_mask,
  input  logic [2:0][31:0]          socket_mask,
  input  logic [2:0][31:0]          channel_mask,

  // OTHER LANE
  input  logic                      other_accept,
  input  logic                      other_take,
  input  logic [1:0]                other_occupancy,
  output logic [1:0]                occupancy,

  // QUEUE AHEAD OF LOOKUP
  output logic                      head_valid,
  output logic [ADDR_BITS-1:0]      head_address,
  output logic                      head_load,
  output logic                      skid_valid,
  output logic [ADDR_BITS-1:0]      skid_address,

  // LOOKUP REGISTER
  output logic                      lookup_valid,
  output logic [REQ_BITS-1:0]       lookup_request,
  output logic [2*CHECK_BITS-1:0]   lookup_check,
  output logic [LINK_BITS-1:0]      lookup_link,
  output logic [SOCKET_BITS-1:0]    lookup_socket,
  output logic [CHANNEL_BITS-1:0]   lookup_channel,
  output logic [VC_BITS-1:0]        lookup_vc,
  output logic [1:0]                lookup_ahead,
  input  logic                      lookup_take
);

  localparam int HASH_BITS = LINK_BITS + SOCKET_BITS + CHANNEL_BITS;

  // HASH AT THE PORT
  // The hash is taken before the skid buffer so that a request held there
  // keeps the masks of the cycle in which it was accepted.
  logic [LINK_BITS-1:0]    port_link;
  logic [SOCKET_BITS-1:0]  port_socket;
  logic [CHANNEL_BITS-1:0] port_channel;
  logic [HASH_BITS-1:0]    port_hash;

  addr_hash u_hash (
    .address      (req_data[31:0]),
    .link_mask    (link_mask),
    .socket_mask  (socket_mask),
    .channel_mask (channel_mask),
    .link         (port_link),
    .socket       (port_socket),
    .channel      (port_channel)
  );

  assign port_hash = {port_channel, port_socket, port_link};

  // ORDER AGAINST THE OTHER LANE
  // Each request counts the other lane's requests that were accepted before it
  // and have not finished their lookup. The count stays below four because a
  // lane that holds three requests does not accept.
  logic [1:0] port_ahead;

  assign accept = req_valid & req_ready;
  assign port_ahead = other_occupancy - {1'b0, other_take} + ((LANE == 1) ? {1'b0, other_accept} : 2'd0);

  // SKID BUFFER
  logic                  main_valid;
  logic [REQ_BITS-1:0]   main_request;
  logic [HASH_BITS-1:0]  main_hash;
  logic [1:0]            main_ahead;
  logic                  skid_valid_q;
  logic [REQ_BITS-1:0]   skid_request;
  logic [HASH_BITS-1:0]  skid_hash;
  logic [1:0]            skid_ahead;
  logic                  main_valid_next;
  logic                  skid_valid_next;
  logic                  main_from_skid;
  logic                  main_from_port;
  logic                  skid_from_port;
  logic [1:0]            main_ahead_aged;
  logic [1:0]            skid_ahead_aged;

  assign head_load = main_valid & (~lookup_valid | lookup_take);
  assign main_from_skid = (~main_valid | head_load) & skid_valid_q;
  assign main_from_port = (~main_valid | head_load) & ~skid_valid_q & accept;
  assign skid_from_port = accept & main_valid & ~head_load;
  assign main_valid_next = main_from_skid | main_from_port | (main_valid & ~head_load);
  assign skid_valid_next = skid_from_port | (skid_valid_q & ~head_load);

  assign main_ahead_aged = main_ahead - {1'b0, other_take & (main_ahead != 2'd0)};
  assign skid_ahead_aged = skid_ahead - {1'b0, other_take & (skid_ahead != 2'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid <= 1'b0;
      skid_valid_q <= 1'b0;
      req_ready <= 1'b0;
      accepted <= 1'b0;
    end else begin
      main_valid <= main_valid_next;
      skid_valid_q <= skid_valid_next;
      req_ready <= intake_open & ~skid_valid_next;
      accepted <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (main_from_skid) begin
      main_request <= skid_request;
      main_hash <= skid_hash;
      main_ahead <= skid_ahead_aged;
    end else if (main_from_port) begin
      main_request <= req_data;
      main_hash <= port_hash;
      main_ahead <= port_ahead;
    end else begin
      main_ahead <= main_ahead_aged;
    end
  end

  always_ff @(posedge clk) begin
    if (skid_from_port) begin
      skid_request <= req_data;
      skid_hash <= port_hash;
      skid_ahead <= port_ahead;
    end else begin
      skid_ahead <= skid_ahead_aged;
    end
  end

  assign head_valid = main_valid;
  assign head_address = main_request[REQ_ADDR_LO +: ADDR_BITS];
  assign skid_valid = skid_valid_q;
  assign skid_address = skid_request[REQ_ADDR_LO +: ADDR_BITS];
  assign occupancy = {1'b0, lookup_valid} + {1'b0, main_valid} + {1'b0, skid_valid_q};

  // ENCODE
  logic [63:0]         code_low;
  logic [63:0]         code_high;
  logic [VC_BITS-1:0]  main_vc;

  secded_encode u_encode_low (
    .data (main_request[55:0]),
    .code (code_low)
  );

  secded_encode u_encode_high (
    .data (main_request[111:56]),
    .code (code_high)
  );

  // VC 3 is carried as VC 2
  assign main_vc = (main_request[REQ_VC_LO +: VC_BITS] == 2'd3) ? 2'd2 : main_request[REQ_VC_LO +: VC_BITS];

  // LOOKUP REGISTER
  logic [1:0] lookup_ahead_aged;

  assign lookup_ahead_aged = lookup_ahead - {1'b0, other_take & (lookup_ahead != 2'd0)};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
    end else begin
      lookup_valid <= head_load | (lookup_valid & ~lookup_take);
    end
  end

  logic [WORD_BITS-1:0] lookup_word;

  assign lookup_request = {lookup_word[119:64], lookup_word[55:0]};
  assign lookup_check = {lookup_word[127:120], lookup_word[63:56]};

  always_ff @(posedge clk) begin
    if (head_load) begin
      lookup_word <= {code_high, code_low};
      lookup_link <= main_hash[0 +: LINK_BITS];
      lookup_socket <= main_hash[LINK_BITS +: SOCKET_BITS];
      lookup_channel <= main_hash[LINK_BITS + SOCKET_BITS +: CHANNEL_BITS];
      lookup_vc <= main_vc;
      lookup_ahead <= main_ahead_aged;
    end else begin
      lookup_ahead <= lookup_ahead_aged;
    end
  end

endmodule
