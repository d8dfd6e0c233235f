package soldotna_tb_pkg;

  // SIZES
  localparam int LINKS = 4;
  localparam int VCS = 3;
  localparam int RESPONSE_CHANNELS = 4;
  localparam int TAGS = 4096;
  localparam int INDEX_SPACE = 64;
  localparam int WAITER_SLOTS = 256;
  localparam int QUEUE_FLITS = 128;
  localparam int DRAIN_CYCLES = 128;
  localparam int FIRST_ACCEPT_CYCLES = 136;  // rst_n sampled high to both ports ready
  localparam int ENABLE_ACCEPT_CYCLES = 4;  // enabling write's cfg_ack to both ports ready
  localparam int PARTNER_CREDITS = 32;
  localparam int ACK_CYCLES = 16;
  localparam int ACK_RETURN_EDGES = 3;  // core side's access to cfg_ack, in cfg_clk edges
  localparam int CREDIT_LAG = 4;
  localparam int EMPTY_ISSUE_CYCLES = 5;  // acceptance to flit, queue empty
  localparam int RESET_QUIET_EDGE = 4;  // first rst_n low edge that samples outputs at 0

  // REGISTER MAP
  localparam bit [15:0] REG_ID = 16'h000;
  localparam bit [15:0] REG_CONTROL = 16'h004;
  localparam bit [15:0] REG_STATUS = 16'h008;
  localparam bit [15:0] REG_LINK_MASK0 = 16'h010;
  localparam bit [15:0] REG_LINK_MASK1 = 16'h014;
  localparam bit [15:0] REG_SOCKET_MASK0 = 16'h018;
  localparam bit [15:0] REG_CHANNEL_MASK0 = 16'h024;
  localparam bit [15:0] REG_WAITER_CAP = 16'h030;
  localparam bit [15:0] REG_CREDIT_LIMIT0 = 16'h040;
  localparam bit [15:0] REG_REGION0 = 16'h050;
  localparam bit [15:0] REG_ECC_INJECT = 16'h060;
  localparam bit [15:0] REG_ACCEPTED = 16'h080;
  localparam bit [15:0] REG_RELEASED = 16'h084;
  localparam bit [15:0] REG_PARKED = 16'h088;
  localparam bit [15:0] REG_CORRECTED = 16'h08C;
  localparam bit [15:0] REG_UNCORRECTABLE = 16'h090;
  localparam bit [15:0] REG_PROTOCOL_ERRORS = 16'h094;
  localparam bit [15:0] REG_ISSUED0 = 16'h098;
  localparam bit [15:0] REG_OCCUPANCY = 16'h0B0;

  // STATUS BITS
  localparam int STATUS_FATAL = 0;
  localparam int STATUS_DRAIN = 1;
  localparam int STATUS_OPEN = 2;

  // REGISTER DEFAULTS
  localparam bit [31:0] DEFAULT_CONTROL = 32'h0;
  localparam bit [31:0] DEFAULT_WAITER_CAP = 32'd32;
  localparam bit [31:0] DEFAULT_CREDIT_LIMIT = 32'h0020_2020;
  localparam bit [31:0] DEFAULT_REGION = 32'h0020_3030;

  // EDGE LISTS
  // A queue wrapped in a class, because popping an element of an array of queues can
  // empty that whole queue in the Verilator release in use.
  class edge_queue;
    longint items[$];

    function void push(longint value);
      items.push_back(value);
    endfunction

    function int size();
      return items.size();
    endfunction

    function longint front();
      return items[0];
    endfunction

    function void pop();
      void'(items.pop_front());
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  // HASH MASKS
  typedef struct packed {
    bit [1:0][31:0] link;
    bit [2:0][31:0] socket;
    bit [2:0][31:0] channel;
  } masks_t;

  localparam masks_t DEFAULT_MASKS = '{
    link: {32'hAAAA_AAAA, 32'h5555_5555},
    socket: {32'h2492_4924, 32'h9249_2492, 32'h4924_9249},
    channel: {32'h3333_3333, 32'h0F0F_0F0F, 32'h00FF_00FF}
  };

  // Hash result packed as {channel, socket, link}.
  function automatic bit [7:0] hash_of(bit [45:0] address, masks_t masks);
    bit [7:0] result;
    for (int j = 0; j < 2; j++) result[j] = ^(address[31:0] & masks.link[j]);
    for (int j = 0; j < 3; j++) result[2 + j] = ^(address[31:0] & masks.socket[j]);
    for (int j = 0; j < 3; j++) result[5 + j] = ^(address[31:0] & masks.channel[j]);
    return result;
  endfunction

  // REQUEST FORMAT
  function automatic bit [111:0] request_word(bit [45:0] address, bit [11:0] tag, bit [3:0] opcode,
                                              bit [1:0] vc, bit [2:0] count, bit [44:0] attributes);
    return {attributes, count, vc, opcode, tag, address};
  endfunction

  // RESPONSE FORMAT
  function automatic bit [31:0] response_word(bit [5:0] index, bit generation, bit [24:0] status);
    return {status, generation, index};
  endfunction

endpackage
