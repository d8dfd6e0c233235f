// Chooses up to two completed entries a cycle, at most one of them a hand-off.
module release_select
  import soldotna_pkg::*;
#(
  parameter int CT_ENTRIES = 40
) (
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

  // CANDIDATES
  // A hand-off needs a free slot in its waiter's VC region, because the slot
  // is reserved in the same cycle.
  logic [CT_ENTRIES-1:0] handoff_candidates;
  logic [CT_ENTRIES-1:0] free_candidates;
  logic [CT_ENTRIES-1:0] free_first;
  logic [CT_ENTRIES-1:0] free_rest;
  logic [CT_ENTRIES-1:0] free_second;

  assign handoff_candidates = pending & has_waiters & slot_ready;
  assign free_candidates = pending & ~has_waiters;

  assign handoff_select = handoff_candidates & ~below(handoff_candidates);
  assign handoff_valid = |handoff_candidates;
  assign free_first = free_candidates & ~below(free_candidates);
  assign free_rest = free_candidates & ~free_first;
  assign free_second = free_rest & ~below(free_rest);

  // SLOTS
  // Slot 0 carries the hand-off when there is one, so a single release
  // always leaves on slot 0.
  assign slot0_select = handoff_valid ? handoff_select : free_first;
  assign slot1_select = handoff_valid ? free_first : free_second;
  assign free_select = handoff_valid ? free_first : (free_first | free_second);

endmodule
