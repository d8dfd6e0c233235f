// Picks the two free conflict-table entries that the next cycle may allocate.
module ct_free_select
  import soldotna_pkg::*;
#(
  parameter int CT_ENTRIES = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic [CT_ENTRIES-1:0] entry_valid,
  input  logic                  use_first,
  input  logic                  use_second,
  output logic [CT_ENTRIES-1:0] first_select,
  output logic                  first_valid,
  output logic [INDEX_BITS-1:0] first_index,
  output logic [CT_ENTRIES-1:0] second_select,
  output logic                  second_valid,
  output logic [INDEX_BITS-1:0] second_index
);

  // Bit i of the result is the OR of the bits below i, built in log steps.
  function automatic logic [CT_ENTRIES-1:0] below(input logic [CT_ENTRIES-1:0] vector);
    logic [CT_ENTRIES-1:0] result;
    result = vector << 1;
    for (int step = 1; step < CT_ENTRIES; step = step * 2) begin
      result = result | (result << step);
    end
    return result;
  endfunction

  function automatic logic [INDEX_BITS-1:0] encode(input logic [CT_ENTRIES-1:0] select);
    logic [INDEX_BITS-1:0] result;
    result = '0;
    for (int entry = 0; entry < CT_ENTRIES; entry++) begin
      if (select[entry]) begin
        result = result | INDEX_BITS'(entry);
      end
    end
    return result;
  endfunction

  // CANDIDATES
  logic [CT_ENTRIES-1:0] available;
  logic [CT_ENTRIES-1:0] candidate_a;
  logic [CT_ENTRIES-1:0] remaining;
  logic [CT_ENTRIES-1:0] candidate_b;

  assign available = ~entry_valid & ~first_select & ~second_select;
  assign candidate_a = available & ~below(available);
  assign remaining = available & ~candidate_a;
  assign candidate_b = remaining & ~below(remaining);

  // NEXT PAIR
  logic                  keep_first;
  logic                  keep_second;
  logic [CT_ENTRIES-1:0] first_next;
  logic [CT_ENTRIES-1:0] second_next;

  assign keep_first = first_valid & ~use_first;
  assign keep_second = second_valid & ~use_second;

  always_comb begin
    if (keep_first) begin
      first_next = first_select;
      second_next = keep_second ? second_select : candidate_a;
    end else if (keep_second) begin
      first_next = second_select;
      second_next = candidate_a;
    end else begin
      first_next = candidate_a;
      second_next = candidate_b;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_select <= '0;
      second_select <= '0;
      first_valid <= 1'b0;
      second_valid <= 1'b0;
      first_index <= '0;
      second_index <= '0;
    end else begin
      first_select <= first_next;
      second_select <= second_next;
      first_valid <= |first_next;
      second_valid <= |second_next;
      first_index <= encode(first_next);
      second_index <= encode(second_next);
    end
  end

endmodule
