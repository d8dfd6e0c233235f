// Staging buffer that takes up to three flits a cycle and releases one.
module link_staging #(
  parameter int DEPTH = 4
) (
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             handoff_valid,
  input  logic [1:0]                       handoff_vc,
  input  logic [111:0]                     handoff_flit,
  input  logic [1:0]                       in_valid,
  input  logic [1:0][1:0]                  in_vc,
  input  logic [1:0][111:0]                in_flit,
  input  logic                             pop,
  output logic                             head_valid,
  output logic [1:0]                       head_vc,
  output logic [111:0]                     head_flit,
  output logic [$clog2(DEPTH + 1) - 1:0]   count
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  function automatic logic [POINTER_BITS - 1:0] wrap_add(
    input logic [POINTER_BITS - 1:0] pointer,
    input logic [1:0]                step
  );
    logic [POINTER_BITS:0] sum;
    sum = {1'b0, pointer} + (POINTER_BITS + 1)'(step);
    if (sum >= (POINTER_BITS + 1)'(DEPTH)) begin
      sum = sum - (POINTER_BITS + 1)'(DEPTH);
    end
    wrap_add = sum[POINTER_BITS - 1:0];
  endfunction

  // ARRIVALS
  logic [1:0] arrivals;

  assign arrivals = 2'(handoff_valid) + 2'(in_valid[0]) + 2'(in_valid[1]);

  // POINTERS
  logic [POINTER_BITS - 1:0] write_pointer;
  logic [POINTER_BITS - 1:0] read_pointer;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      write_pointer <= wrap_add(write_pointer, arrivals);
      read_pointer <= wrap_add(read_pointer, {1'b0, pop});
      count <= count + COUNT_BITS'(arrivals) - COUNT_BITS'(pop);
    end
  end

  // ENTRIES
  logic [DEPTH - 1:0][1:0]    entry_vc;
  logic [DEPTH - 1:0][111:0]  entry_flit;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic [POINTER_BITS:0] distance;
    logic                  take_handoff;
    logic                  take_lane0;
    logic                  take_lane1;

    // Arrivals are written in order from the write pointer: the hand-off
    // first, then lane 0 ahead of lane 1, which keeps lane order within a VC.
    always_comb begin
      distance = (POINTER_BITS + 1)'(entry + DEPTH) - {1'b0, write_pointer};
      if (distance >= (POINTER_BITS + 1)'(DEPTH)) begin
        distance = distance - (POINTER_BITS + 1)'(DEPTH);
      end
      take_handoff = handoff_valid && (distance == 0);
      take_lane0 = in_valid[0] && (distance == (POINTER_BITS + 1)'(handoff_valid));
      take_lane1 = in_valid[1] && (distance == (POINTER_BITS + 1)'(2'(handoff_valid) + 2'(in_valid[0])));
    end

    always_ff @(posedge clk) begin
      if (take_handoff) begin
        entry_vc[entry] <= handoff_vc;
        entry_flit[entry] <= handoff_flit;
      end else if (take_lane0) begin
        entry_vc[entry] <= in_vc[0];
        entry_flit[entry] <= in_flit[0];
      end else if (take_lane1) begin
        entry_vc[entry] <= in_vc[1];
        entry_flit[entry] <= in_flit[1];
      end
    end
  end

  // HEAD
  assign head_valid = (count != '0);
  assign head_vc = entry_vc[read_pointer];
  assign head_flit = entry_flit[read_pointer];

endmodule
