// One conflict-table entry: line, owner request state and waiter list.
module ct_entry
  import soldotna_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // ALLOCATION
  // The allocation also enables the line fields' clock gate.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                         alloc,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                         alloc_lane,
  input  logic [LANES-1:0][ADDR_BITS-1:0]    lane_address,
  input  logic [LANES-1:0][LINK_BITS-1:0]    lane_link,
  input  logic [LANES-1:0][SOCKET_BITS-1:0]  lane_socket,
  input  logic [LANES-1:0][CHANNEL_BITS-1:0] lane_channel,
  input  logic [LANES-1:0][TAG_BITS-1:0]     lane_tag,
  input  logic [LANES-1:0][COUNT_BITS-1:0]   lane_count,

  // WAITER LIST
  input  logic                         push,
  input  logic [SLOT_BITS-1:0]         push_slot,
  input  logic [VC_BITS-1:0]           push_vc,
  input  logic                         pop,
  input  logic                         pop_next_valid,
  input  logic [SLOT_BITS-1:0]         pop_next_slot,
  input  logic [VC_BITS-1:0]           pop_next_vc,
  input  logic [WAITER_COUNT_BITS-1:0] waiter_cap,
  input  logic [WAITER_COUNT_BITS-1:0] waiter_cap_less,
  input  logic [WAITER_COUNT_BITS:0]   waiter_cap_more,

  // OWNER REQUEST
  input  logic                         free,
  input  logic                         owner_write,
  input  logic [TAG_BITS-1:0]          owner_tag,
  input  logic [COUNT_BITS-1:0]        owner_count,
  input  logic                         issue,
  input  logic [2:0]                   responses,

  // STATE
  output logic                         valid,
  output logic                         pending,
  output logic                         issued,
  output logic [COUNT_BITS-1:0]        count,
  output logic                         generation,
  output logic [ADDR_BITS-1:0]         address,
  output logic [LINK_BITS-1:0]         link,
  output logic [SOCKET_BITS-1:0]       socket,
  output logic [CHANNEL_BITS-1:0]      channel,
  output logic [TAG_BITS-1:0]          tag,
  output logic [SLOT_BITS-1:0]         head,
  output logic [SLOT_BITS-1:0]         tail,
  output logic [VC_BITS-1:0]           head_vc,
  output logic                         has_waiters,
  output logic                         many_waiters,
  output logic                         at_cap
);

  // LINE FIELDS
  // Address and hash are written only on allocation, so they sit behind a
  // clock gate.
  logic line_clk;

  clock_gate u_line_gate (
    .clk         (clk),
    .enable      (alloc),
    .test_enable (scan_en),
    .gated_clk   (line_clk)
  );

  always_ff @(posedge line_clk) begin
    address <= lane_address[alloc_lane];
    link <= lane_link[alloc_lane];
    socket <= lane_socket[alloc_lane];
    channel <= lane_channel[alloc_lane];
  end

  // OWNER REQUEST
  logic                  valid_next;
  logic                  issued_next;
  logic [COUNT_BITS-1:0] count_next;
  logic [COUNT_BITS:0]   count_left;

  assign count_left = {1'b0, count} - {1'b0, responses};
  assign valid_next = alloc | (valid & ~free);
  assign issued_next = ~alloc & ~pop & (issued | issue);

  always_comb begin
    if (alloc) begin
      count_next = lane_count[alloc_lane];
    end else if (owner_write) begin
      count_next = owner_count;
    end else if (count_left[COUNT_BITS]) begin
      count_next = '0;
    end else begin
      count_next = count_left[COUNT_BITS-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      issued <= 1'b0;
      pending <= 1'b0;
      generation <= 1'b0;
      count <= '0;
    end else begin
      valid <= valid_next;
      issued <= issued_next;
      pending <= valid_next & issued_next & (count_next == '0);
      generation <= generation ^ (alloc | pop);
      count <= count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (alloc) begin
      tag <= lane_tag[alloc_lane];
    end else if (owner_write) begin
      tag <= owner_tag;
    end
  end

  // WAITER LIST
  logic [WAITER_COUNT_BITS-1:0] waiters;
  logic [WAITER_COUNT_BITS-1:0] waiters_next;
  logic                         last_waiter;

  assign last_waiter = (waiters == WAITER_COUNT_BITS'(1));

  always_comb begin
    if (alloc) begin
      waiters_next = '0;
    end else begin
      waiters_next = waiters + WAITER_COUNT_BITS'(push) - WAITER_COUNT_BITS'(pop);
    end
  end

  // The cap is compared for each possible change ahead of the push and pop,
  // which arrive late in the cycle.
  logic cap_if_push;
  logic cap_if_pop;
  logic cap_if_same;
  logic at_cap_next;

  assign cap_if_push = (waiters >= waiter_cap_less);
  assign cap_if_pop = ({1'b0, waiters} >= waiter_cap_more);
  assign cap_if_same = (waiters >= waiter_cap);

  always_comb begin
    if (alloc) begin
      at_cap_next = (waiter_cap == '0);
    end else if (push & ~pop) begin
      at_cap_next = cap_if_push;
    end else if (pop & ~push) begin
      at_cap_next = cap_if_pop;
    end else begin
      at_cap_next = cap_if_same;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      waiters <= '0;
      has_waiters <= 1'b0;
      at_cap <= 1'b0;
    end else begin
      waiters <= waiters_next;
      has_waiters <= (waiters_next != '0);
      at_cap <= at_cap_next;
    end
  end

  // A pop that leaves the list empty and a push in the same cycle make the
  // pushed waiter the head. A pop that leaves others behind takes the new head
  // from the next-pointer array one cycle later.
  always_ff @(posedge clk) begin
    if (push & (~has_waiters | (pop & last_waiter))) begin
      head <= push_slot;
      head_vc <= push_vc;
    end else if (pop_next_valid) begin
      head <= pop_next_slot;
      head_vc <= pop_next_vc;
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      tail <= push_slot;
    end
  end

  assign many_waiters = has_waiters & ~last_waiter;

endmodule
