// Chooses up to two completed entries a cycle, at most one of them a hand-off.
module release_select
  import soldotna_pkg::*;
#(
  parameter int CT_ENTRIES = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CT_ENTRIES-1:0] pending,
  input  logic [CT_ENTRIES-1:0] has_waiters,
  input  logic [CT_ENTRIES-1:0] slot_ready,
  output logic [CT_ENTRIES-1:0] handoff_select,
  output logic                  handoff_valid,
  output logic [CT_ENTRIES-1:0] free_select,
  output logic [CT_ENTRIES-1:0] slot0_select,
  output logic [CT_ENTRIES-1:0] slot1_select
);

  function automatic logic [CT_ENTRIES-1:0] below(input logic [CT_ENTRIES-1:0] vector);
    logic [CT_ENTRIES-1:0] result;
    result = vector << 1;
    for (int step = 1; step < CT_ENTRIES; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [CT_ENTRIES-1:0] lowest(input logic [CT_ENTRIES-1:0] vector);
    return vector & ~below(vector);
  endfunction

  // First set bit at or after the turn, wrapping round to entry 0.
  function automatic logic [CT_ENTRIES-1:0] first_from(input logic [CT_ENTRIES-1:0] vector,
                                                       input logic [CT_ENTRIES-1:0] turn);
    logic [CT_ENTRIES-1:0] upper;
    upper = vector & (turn | below(turn));
    return (upper != '0) ? lowest(upper) : lowest(vector);
  endfunction

  function automatic logic [CT_ENTRIES-1:0] next_of(input logic [CT_ENTRIES-1:0] onehot);
    return {onehot[CT_ENTRIES-2:0], onehot[CT_ENTRIES-1]};
  endfunction

  // CANDIDATES
  // A hand-off needs a free slot in its waiter's VC region, because the slot
  // is reserved in the same cycle.
  logic [CT_ENTRIES-1:0] waiting;
  logic [CT_ENTRIES-1:0] handoff_candidates;
  logic [CT_ENTRIES-1:0] free_candidates;
  logic [CT_ENTRIES-1:0] free_first;
  logic [CT_ENTRIES-1:0] free_second;
  logic [CT_ENTRIES-1:0] free_turn;

  assign waiting = pending & has_waiters;
  assign handoff_candidates = waiting & slot_ready;
  assign free_candidates = pending & ~has_waiters;

  // HAND-OFF ORDER
  // Oldest first: an entry is handed off once no entry that started waiting
  // before it has a slot ready. Entries that start in the same cycle count
  // the lower index as the older.
  logic [CT_ENTRIES-1:0] earlier [CT_ENTRIES];  // earlier[e][j]: j started waiting before e
  logic [CT_ENTRIES-1:0] older_ready;

  for (genvar first = 0; first < CT_ENTRIES; first++) begin : g_order_row
    assign earlier[first][first] = 1'b0;
    for (genvar second = first + 1; second < CT_ENTRIES; second++) begin : g_order_pair
      logic first_older;

      // Decided in the cycle before the later of the two starts to wait, so
      // no reset is needed.
      always_ff @(posedge clk) begin
        if (!(waiting[first] && waiting[second])) begin
          first_older <= !waiting[second];
        end
      end

      assign earlier[second][first] = first_older;
      assign earlier[first][second] = !first_older;
    end
  end

  for (genvar entry = 0; entry < CT_ENTRIES; entry++) begin : g_older_ready
    assign older_ready[entry] = |(handoff_candidates & earlier[entry]);
  end

  assign handoff_select = handoff_candidates & ~older_ready;
  assign handoff_valid = |handoff_candidates;
  assign free_first = first_from(free_candidates, free_turn);
  assign free_second = first_from(free_candidates & ~free_first, free_turn);

  // SLOTS
  // Slot 0 carries the hand-off when there is one, so a single release
  // always leaves on slot 0.
  assign slot0_select = handoff_valid ? handoff_select : free_first;
  assign slot1_select = handoff_valid ? free_first : free_second;
  assign free_select = handoff_valid ? free_first : (free_first | free_second);

  // RELEASE TURN
  // Round robin: the turn moves past the last entry released.
  logic [CT_ENTRIES-1:0] free_last;

  assign free_last = (handoff_valid || (free_second == '0)) ? free_first : free_second;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_turn <= CT_ENTRIES'(1);
    end else if (free_last != '0) begin
      free_turn <= next_of(free_last);
    end
  end

endmodule
