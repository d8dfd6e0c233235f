// Shared sizes and field positions of the request scheduler.
package soldotna_pkg;

  // SIZES
  localparam int LINKS = 4;
  localparam int VCS = 3;
  localparam int REQ_BITS = 112;
  localparam int FLIT_BITS = 112;
  localparam int WORD_BITS = 128;
  localparam int ADDR_BITS = 46;
  localparam int TAG_BITS = 12;
  localparam int WAITER_SLOTS = 256;
  localparam int QUEUE_DEPTH = 128;
  localparam int INDEX_BITS = 6;
  localparam int DRAIN_CYCLES = 128;
  localparam int DEFAULT_WAITER_CAP = 32;
  localparam int DEFAULT_CREDIT_LIMIT = 32;

  // REQUEST FIELDS
  localparam int REQ_ADDR_LO = 0;
  localparam int REQ_TAG_LO = 46;
  localparam int REQ_OPCODE_LO = 58;
  localparam int REQ_VC_LO = 62;
  localparam int REQ_COUNT_LO = 64;
  localparam int REQ_ATTR_LO = 67;
  localparam int ATTR_BITS = 45;

  // FLIT FIELDS
  localparam int FLIT_ADDR_LO = 0;
  localparam int FLIT_OPCODE_LO = 46;
  localparam int FLIT_SOCKET_LO = 50;
  localparam int FLIT_CHANNEL_LO = 53;
  localparam int FLIT_INDEX_LO = 56;
  localparam int FLIT_GEN = 62;
  localparam int FLIT_POISON = 63;
  localparam int FLIT_ATTR_LO = 64;
  localparam int FLIT_COUNT_LO = 109;

  // RESPONSE FIELDS
  localparam int RSP_INDEX_LO = 0;
  localparam int RSP_GEN = 6;

  // CORE PIPELINE
  localparam int LANES = 2;
  localparam int LINK_BITS = 2;
  localparam int VC_BITS = 2;
  localparam int SOCKET_BITS = 3;
  localparam int CHANNEL_BITS = 3;
  localparam int OPCODE_BITS = 4;
  localparam int COUNT_BITS = 3;
  localparam int CHECK_BITS = 8;
  localparam int SLOT_BITS = 8;
  localparam int WAITER_COUNT_BITS = 9;
  localparam int RESPONSE_CHANNELS = 4;

endpackage
