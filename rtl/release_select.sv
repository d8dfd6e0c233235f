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
  logic [CT_ENTRIES-1:0] handoff_turn;
  logic [CT_ENTRIES-1:0] ahead_turn;
  logic [CT_ENTRIES-1:0] turn_ready;

  assign waiting = pending & has_waiters;
  assign handoff_candidates = waiting & slot_ready;
  assign free_candidates = pending & ~has_waiters;

  // The entry at the hand-off turn goes first once its slot is ready. Until
  // then the others go ahead in round-robin order of their own.
  assign turn_ready = handoff_turn & handoff_candidates;
  assign handoff_select = (turn_ready != '0) ? turn_ready : first_from(handoff_candidates, ahead_turn);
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

  // HAND-OFF TURNS
  // The turn stays on a waiting entry until that entry is handed off, so an
  // entry whose slot is not ready in one cycle is never passed over. It then
  // moves to the next waiting entry in index order. The turn of the entries
  // that go ahead moves past the last one handed off.
  logic [CT_ENTRIES-1:0] turn_others;
  logic [CT_ENTRIES-1:0] turn_next;
  logic                  turn_holds;

  assign turn_holds = |(handoff_turn & waiting & ~slot_ready);
  assign turn_others = waiting & ~handoff_turn;
  assign turn_next = (turn_others != '0) ? first_from(turn_others, next_of(handoff_turn)) : next_of(handoff_turn);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      handoff_turn <= CT_ENTRIES'(1);
    end else if (!turn_holds) begin
      handoff_turn <= turn_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_turn <= CT_ENTRIES'(1);
    end else if (handoff_valid) begin
      ahead_turn <= next_of(handoff_select);
    end
  end

endmodule
