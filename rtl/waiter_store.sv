// Waiter store: parked requests, their next pointers and the park write buffer.
module waiter_store
  import soldotna_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // PARK
  output logic                         park_slot_valid,
  output logic [SLOT_BITS-1:0]         park_slot,
  output logic                         park_ready,
  input  logic                         park_valid,
  input  logic [WORD_BITS-1:0]         park_word,
  input  logic [VC_BITS-1:0]           park_vc,
  input  logic                         park_link,
  input  logic [SLOT_BITS-1:0]         park_tail,

  // HAND-OFF
  input  logic                         handoff_read,
  input  logic [SLOT_BITS-1:0]         handoff_slot,
  input  logic [SLOT_BITS-1:0]         pop_slot,
  output logic [SLOT_BITS-1:0]         pop_next_slot,
  output logic [VC_BITS-1:0]           pop_next_vc,
  output logic [REQ_BITS-1:0]          handoff_data,
  output logic                         handoff_uncorrectable,

  // ERROR INJECTION
  input  logic                         inject_arm,
  input  logic [6:0]                   inject_bit_a,
  input  logic [6:0]                   inject_bit_b,
  input  logic                         inject_two,
  output logic                         inject_done,

  // STATUS
  output logic [1:0]                   corrected,
  output logic                         uncorrectable,
  output logic                         parked,
  output logic [WAITER_COUNT_BITS-1:0] waiters_stored
);

  localparam int GROUPS = 16;
  localparam int GROUP_SIZE = WAITER_SLOTS / GROUPS;

  // Index of the lowest set bit, in two levels of sixteen.
  function automatic logic [SLOT_BITS-1:0] lowest(input logic [WAITER_SLOTS-1:0] map);
    logic [GROUPS-1:0]     group_any;
    logic [3:0]            group;
    logic [GROUP_SIZE-1:0] members;
    logic [3:0]            member;
    for (int index = 0; index < GROUPS; index++) begin
      group_any[index] = |map[index * GROUP_SIZE +: GROUP_SIZE];
    end
    group = '0;
    for (int index = GROUPS - 1; index >= 0; index--) begin
      if (group_any[index]) begin
        group = 4'(index);
      end
    end
    members = map[group * GROUP_SIZE +: GROUP_SIZE];
    member = '0;
    for (int index = GROUP_SIZE - 1; index >= 0; index--) begin
      if (members[index]) begin
        member = 4'(index);
      end
    end
    return {group, member};
  endfunction

  // FREE SLOTS
  // The slot for the next park is picked a cycle ahead from the free map.
  logic [WAITER_SLOTS-1:0] free_map;
  logic [WAITER_SLOTS-1:0] park_decode;
  logic [WAITER_SLOTS-1:0] read_decode;
  logic [WAITER_SLOTS-1:0] candidates;

  assign park_decode = WAITER_SLOTS'(1) << park_slot;
  assign read_decode = WAITER_SLOTS'(1) << handoff_slot;
  assign candidates = free_map & ~(park_slot_valid ? park_decode : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      park_slot_valid <= 1'b0;
      park_slot <= '0;
      waiters_stored <= '0;
    end else begin
      free_map <= (free_map & ~(park_valid ? park_decode : '0)) | (handoff_read ? read_decode : '0);
      if (park_valid | ~park_slot_valid) begin
        park_slot_valid <= |candidates;
        park_slot <= lowest(candidates);
      end
      waiters_stored <= waiters_stored + WAITER_COUNT_BITS'(park_valid) - WAITER_COUNT_BITS'(handoff_read);
    end
  end

  // NEXT-POINTER ROWS
  // Row s holds the slot and VC of the waiter parked behind slot s. The write
  // is registered first and each row has its own clock gate.
  localparam int ROW_BITS = SLOT_BITS + VC_BITS;

  logic                 row_write_valid;
  logic [SLOT_BITS-1:0] row_write_row;
  logic [ROW_BITS-1:0]  row_write_data;
  logic [ROW_BITS-1:0]  rows [WAITER_SLOTS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_write_valid <= 1'b0;
    end else begin
      row_write_valid <= park_valid & park_link;
    end
  end

  always_ff @(posedge clk) begin
    row_write_row <= park_tail;
    row_write_data <= {park_slot, park_vc};
  end

  for (genvar row = 0; row < WAITER_SLOTS; row++) begin : g_row
    logic row_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (row_write_valid & (row_write_row == SLOT_BITS'(row))),
      .test_enable (scan_en),
      .gated_clk   (row_clk)
    );

    logic [ROW_BITS-1:0] row_value;

    always_ff @(posedge row_clk) begin
      row_value <= row_write_data;
    end

    assign rows[row] = row_value;
  end

  assign {pop_next_slot, pop_next_vc} = rows[pop_slot];

  // ERROR INJECTION
  logic                 inject_spent;
  logic                 inject_now;
  logic [WORD_BITS-1:0] flip;

  assign inject_now = park_valid & inject_arm & ~inject_spent;
  assign flip = (WORD_BITS'(1) << inject_bit_a) | (inject_two ? (WORD_BITS'(1) << inject_bit_b) : '0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_spent <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_spent <= inject_arm & (inject_spent | inject_now);
      inject_done <= inject_now;
    end
  end

  // PARK WRITE BUFFER
  // A hand-off read takes the port ahead of the buffer. A read of a slot still
  // in the buffer takes the buffered word and drops the entry.
  logic [1:0]           buffer_valid;
  logic [SLOT_BITS-1:0] buffer_slot [2];
  logic [WORD_BITS-1:0] buffer_word [2];
  logic                 write_now;
  logic                 write_entry;
  logic                 fill_entry;
  logic [1:0]           buffer_hit;
  logic [1:0]           buffer_remove;
  logic [1:0]           buffer_fill;
  logic [1:0]           buffer_valid_next;

  assign write_now = ~handoff_read & (|buffer_valid);
  assign write_entry = ~buffer_valid[0];
  assign fill_entry = buffer_valid[0];

  for (genvar entry = 0; entry < 2; entry++) begin : g_buffer
    assign buffer_hit[entry] = handoff_read & buffer_valid[entry] & (buffer_slot[entry] == handoff_slot);
    assign buffer_remove[entry] = buffer_hit[entry] | (write_now & (write_entry == 1'(entry)));
    assign buffer_fill[entry] = park_valid & (fill_entry == 1'(entry));
    assign buffer_valid_next[entry] = (buffer_valid[entry] & ~buffer_remove[entry]) | buffer_fill[entry];

    always_ff @(posedge clk) begin
      if (buffer_fill[entry]) begin
        buffer_slot[entry] <= park_slot;
        buffer_word[entry] <= park_word ^ (inject_now ? flip : '0);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_valid <= '0;
      park_ready <= 1'b0;
      parked <= 1'b0;
    end else begin
      buffer_valid <= buffer_valid_next;
      park_ready <= ~(&buffer_valid_next);
      parked <= park_valid;
    end
  end

  // MEMORIES
  logic                 memory_enable;
  logic [SLOT_BITS-1:0] memory_address;
  logic [WORD_BITS-1:0] memory_write;
  logic [63:0]          read_low;
  logic [63:0]          read_high;

  assign memory_enable = handoff_read | write_now;
  assign memory_address = handoff_read ? handoff_slot : buffer_slot[write_entry];
  assign memory_write = buffer_word[write_entry];

  sram_256x64_1rw lo (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (memory_enable),
    .write_enable (write_now),
    .address      (memory_address),
    .write_data   (memory_write[63:0]),
    .read_data    (read_low)
  );

  sram_256x64_1rw hi (
    .clk          (clk),
    .scan_en      (scan_en),
    .enable       (memory_enable),
    .write_enable (write_now),
    .address      (memory_address),
    .write_data   (memory_write[127:64]),
    .read_data    (read_high)
  );

  // READ PIPELINE
  logic                 read_one;
  logic                 bypass_one;
  logic [WORD_BITS-1:0] bypass_word;
  logic                 read_two;
  logic [WORD_BITS-1:0] read_word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_one <= 1'b0;
      read_two <= 1'b0;
    end else begin
      read_one <= handoff_read;
      read_two <= read_one;
    end
  end

  always_ff @(posedge clk) begin
    bypass_one <= |buffer_hit;
    if (|buffer_hit) begin
      bypass_word <= buffer_hit[0] ? buffer_word[0] : buffer_word[1];
    end
    if (read_one) begin
      read_word <= bypass_one ? bypass_word : {read_high, read_low};
    end
  end

  // CORRECTION
  logic [55:0] data_low;
  logic [55:0] data_high;
  logic        corrected_low;
  logic        corrected_high;
  logic        uncorrectable_low;
  logic        uncorrectable_high;

  secded_decode u_decode_low (
    .code          (read_word[63:0]),
    .data          (data_low),
    .corrected     (corrected_low),
    .uncorrectable (uncorrectable_low)
  );

  secded_decode u_decode_high (
    .code          (read_word[127:64]),
    .data          (data_high),
    .corrected     (corrected_high),
    .uncorrectable (uncorrectable_high)
  );

  assign handoff_data = {data_high, data_low};
  assign handoff_uncorrectable = read_two & (uncorrectable_low | uncorrectable_high);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      corrected <= '0;
      uncorrectable <= 1'b0;
    end else begin
      corrected <= read_two ? {corrected_high, corrected_low} : 2'b00;
      uncorrectable <= handoff_uncorrectable;
    end
  end

endmodule
