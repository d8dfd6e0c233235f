// Flit queue of one link with VC regions, credit pools and checked storage.
module link_queue #(
  /* verilator lint_off UNUSEDPARAM */
  parameter int LINK = 0,
  /* verilator lint_on UNUSEDPARAM */
  parameter int STAGING_DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // INTAKE
  input  logic [1:0]             in_valid,
  input  logic [1:0][1:0]        in_vc,
  input  logic [1:0][111:0]      in_flit,

  // HAND-OFF
  input  logic                   reserve_valid,
  input  logic [1:0]             reserve_vc,
  input  logic                   handoff_valid,
  input  logic [1:0]             handoff_vc,
  input  logic [111:0]           handoff_flit,
  output logic [2:0][7:0]        vc_free,

  // CREDITS AND REGIONS
  input  logic [2:0]             crd_return,
  input  logic [2:0][7:0]        credit_limit,
  input  logic [2:0][7:0]        region_size,

  // ERROR INJECTION
  input  logic                   inject_arm,
  input  logic [6:0]             inject_bit_a,
  input  logic [6:0]             inject_bit_b,
  input  logic                   inject_two,
  output logic                   inject_done,

  // LINK CHANNEL
  output logic                   lnk_valid,
  output logic [1:0]             lnk_vc,
  output logic [111:0]           lnk_data,
  output logic                   issue_valid,
  output logic [5:0]             issue_index,

  // STATUS
  output logic [1:0]             corrected,
  output logic                   uncorrectable,
  output logic                   empty
);

  localparam int STAGED_BITS = $clog2(STAGING_DEPTH + 1);
  localparam int COMMIT_BITS = $clog2(STAGING_DEPTH + 4);

  // VC 3 is carried as VC 2.
  function automatic logic [2:0] vc_select(input logic [1:0] vc);
    vc_select[0] = ~vc[1] & ~vc[0];
    vc_select[1] = ~vc[1] & vc[0];
    vc_select[2] = vc[1];
  endfunction

  function automatic logic [1:0] vc_number(input logic [1:0] vc);
    vc_number = {vc[1], vc[0] & ~vc[1]};
  endfunction

  // STAGING
  logic                   head_valid;
  logic [1:0]             head_vc;
  logic [111:0]           head_flit;
  logic [STAGED_BITS-1:0] staged;

  link_staging #(
    .DEPTH (STAGING_DEPTH)
  ) u_staging (
    .clk           (clk),
    .rst_n         (rst_n),
    .handoff_valid (handoff_valid),
    .handoff_vc    (vc_number(handoff_vc)),
    .handoff_flit  (handoff_flit),
    .in_valid      (in_valid),
    .in_vc         ({vc_number(in_vc[1]), vc_number(in_vc[0])}),
    .in_flit       (in_flit),
    .pop           (head_valid),
    .head_valid    (head_valid),
    .head_vc       (head_vc),
    .head_flit     (head_flit),
    .count         (staged)
  );

  // REGION LAYOUT
  logic [2:0][6:0]  region_first;
  logic [2:0][6:0]  region_last;
  logic [2:0][6:0]  layout_first;
  logic [2:0][6:0]  layout_last;
  logic [6:0]       first_vc1;  // region 0 always starts at address 0
  logic [6:0]       first_vc2;

  assign layout_first[0] = 7'd0;
  assign layout_first[1] = region_size[0][6:0];
  assign layout_first[2] = region_size[0][6:0] + region_size[1][6:0];

  for (genvar vc = 0; vc < 3; vc++) begin : g_layout
    assign layout_last[vc] = layout_first[vc] + region_size[vc][6:0] - 7'd1;
  end

  assign region_first[0] = 7'd0;
  assign region_first[1] = first_vc1;
  assign region_first[2] = first_vc2;

  // TAKES BY THE CONFLICT TABLE
  logic [2:0]  lane0_take;
  logic [2:0]  lane1_take;
  logic [2:0]  reserve_take;
  logic [1:0]  intake_count;
  logic        any_take;

  assign lane0_take = in_valid[0] ? vc_select(in_vc[0]) : 3'b000;
  assign lane1_take = in_valid[1] ? vc_select(in_vc[1]) : 3'b000;
  assign reserve_take = reserve_valid ? vc_select(reserve_vc) : 3'b000;
  assign intake_count = 2'(in_valid[0]) + 2'(in_valid[1]);
  assign any_take = (|in_valid) | reserve_valid;

  // QUEUE STATE
  logic [2:0][7:0]         queued;  // flits written and not yet granted
  logic [2:0]              has_queued;
  logic [COMMIT_BITS-1:0]  commit;  // staged flits plus reserved hand-offs
  logic                    pipe_valid;
  logic [1:0]              pipe_vc;
  logic                    pipe_from_memory;
  logic                    idle;
  logic                    take_layout;

  for (genvar vc = 0; vc < 3; vc++) begin : g_has_queued
    assign has_queued[vc] = (queued[vc] != '0);
  end

  // New region sizes are taken only in a cycle in which nothing is queued,
  // staged or reserved and the conflict table takes no slot.
  assign idle = (commit == '0) && !(|has_queued);
  assign take_layout = idle && !any_take;
  assign empty = idle && !pipe_valid;

  always_ff @(posedge clk) begin
    if (take_layout) begin
      first_vc1 <= layout_first[1];
      first_vc2 <= layout_first[2];
      region_last <= layout_last;
    end
  end

  // CREDITS AND ARBITRATION
  logic [2:0]  credit_available;
  logic [2:0]  head_select;
  logic [2:0]  ready;
  logic [2:0]  grant;
  logic [2:0]  read_select;
  logic [2:0]  bypass_select;
  logic        write_enable;
  logic [2:0]  write_select;

  for (genvar vc = 0; vc < 3; vc++) begin : g_credit
    credit_pool u_credit (
      .clk           (clk),
      .rst_n         (rst_n),
      .credit_return (crd_return[vc]),
      .take          (grant[vc]),
      .limit         (credit_limit[vc]),
      .available     (credit_available[vc])
    );
  end

  // A VC with flits in memory issues from memory. Otherwise the staging head
  // of that VC may go straight to the link, which keeps each VC in order.
  assign head_select = head_valid ? vc_select(head_vc) : 3'b000;
  assign ready = (has_queued | head_select) & credit_available;

  vc_arbiter u_arbiter (
    .clk   (clk),
    .rst_n (rst_n),
    .ready (ready),
    .grant (grant)
  );

  assign read_select = grant & has_queued;
  assign bypass_select = grant & ~has_queued;
  assign write_enable = head_valid && !(|bypass_select);
  assign write_select = write_enable ? vc_select(head_vc) : 3'b000;

  // POINTERS AND COUNTS
  logic [2:0][6:0]  write_pointer;
  logic [2:0][6:0]  read_pointer;
  logic [6:0]       write_address;
  logic [6:0]       read_address;

  for (genvar vc = 0; vc < 3; vc++) begin : g_pointer
    always_ff @(posedge clk) begin
      if (take_layout) begin
        write_pointer[vc] <= layout_first[vc];
      end else if (write_select[vc]) begin
        if (write_pointer[vc] == region_last[vc]) begin
          write_pointer[vc] <= region_first[vc];
        end else begin
          write_pointer[vc] <= write_pointer[vc] + 7'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (take_layout) begin
        read_pointer[vc] <= layout_first[vc];
      end else if (read_select[vc]) begin
        if (read_pointer[vc] == region_last[vc]) begin
          read_pointer[vc] <= region_first[vc];
        end else begin
          read_pointer[vc] <= read_pointer[vc] + 7'd1;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        queued[vc] <= '0;
      end else if (write_select[vc] && !read_select[vc]) begin
        queued[vc] <= queued[vc] + 8'd1;
      end else if (read_select[vc] && !write_select[vc]) begin
        queued[vc] <= queued[vc] - 8'd1;
      end
    end
  end

  always_comb begin
    write_address = write_pointer[0];
    if (head_vc[1]) begin
      write_address = write_pointer[2];
    end else if (head_vc[0]) begin
      write_address = write_pointer[1];
    end
  end

  always_comb begin
    read_address = '0;
    for (int vc = 0; vc < 3; vc++) begin
      read_address = read_address | (read_pointer[vc] & {7{read_select[vc]}});
    end
  end

  // FREE SLOTS
  // A slot is counted from its take until the flit leaves the read pipeline.
  // The sums for every possible take are formed early because the takes
  // arrive late in the cycle.
  logic [2:0][7:0]  free;
  logic [2:0]       leave;

  assign leave = pipe_valid ? vc_select(pipe_vc) : 3'b000;

  for (genvar vc = 0; vc < 3; vc++) begin : g_free
    logic [7:0] free_after_leave;
    logic [1:0] take_count;

    assign free_after_leave = free[vc] + 8'(leave[vc]);
    assign take_count = 2'(lane0_take[vc]) + 2'(lane1_take[vc]) + 2'(reserve_take[vc]);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        free[vc] <= '0;
      end else if (take_layout) begin
        free[vc] <= region_size[vc];
      end else begin
        unique case (take_count)
          2'd0: free[vc] <= free_after_leave;
          2'd1: free[vc] <= free_after_leave - 8'd1;
          2'd2: free[vc] <= free_after_leave - 8'd2;
          default: free[vc] <= free_after_leave - 8'd3;
        endcase
      end
    end
  end

  // STAGING ROOM
  // The next cycle may bring two intake flits and one reservation, so slots
  // are offered only while the staging buffer has room for all three after
  // its own drain. Otherwise a burst on one link would overrun it.
  logic [COMMIT_BITS-1:0]  commit_next;
  logic                    occupied_next;
  logic                    room;

  assign commit_next = commit - COMMIT_BITS'(head_valid) + COMMIT_BITS'(intake_count) + COMMIT_BITS'(reserve_valid);
  assign occupied_next = (staged > STAGED_BITS'(1)) || (|in_valid) || handoff_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit <= '0;
      room <= 1'b0;
    end else begin
      commit <= commit_next;
      room <= (commit_next + COMMIT_BITS'(3)) <= (COMMIT_BITS'(STAGING_DEPTH) + COMMIT_BITS'(occupied_next));
    end
  end

  assign vc_free = room ? free : '0;

  // ENCODE AND INJECT
  logic [63:0]   code_lo;
  logic [63:0]   code_hi;
  logic [127:0]  inject_mask;
  logic          inject_used;  // applied, waiting for the arm to drop
  logic          inject_ready;
  logic [127:0]  write_word;

  secded_encode u_encode_lo (
    .data (head_flit[55:0]),
    .code (code_lo)
  );

  secded_encode u_encode_hi (
    .data (head_flit[111:56]),
    .code (code_hi)
  );

  assign inject_ready = inject_arm && !inject_used;
  assign inject_mask = (128'd1 << inject_bit_a) ^ ({128{inject_two}} & (128'd1 << inject_bit_b));
  assign write_word = {code_hi, code_lo} ^ ({128{inject_ready}} & inject_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject_used <= 1'b0;
      inject_done <= 1'b0;
    end else begin
      inject_used <= inject_arm && (inject_used || (inject_ready && write_enable));
      inject_done <= inject_ready && write_enable;
    end
  end

  // MEMORY
  logic [63:0] read_lo;
  logic [63:0] read_hi;

  sram_128x64_1r1w lo (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[63:0]),
    .read_enable   (|read_select),
    .read_address  (read_address),
    .read_data     (read_lo)
  );

  sram_128x64_1r1w hi (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_enable),
    .write_address (write_address),
    .write_data    (write_word[127:64]),
    .read_enable   (|read_select),
    .read_address  (read_address),
    .read_data     (read_hi)
  );

  // READ PIPELINE
  // Memory grants read at the grant edge and bypass grants hold the flit in
  // a register for the same cycle, so both reach the output one edge later.
  logic [111:0] bypass_flit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pipe_valid <= 1'b0;
      pipe_vc <= '0;
      pipe_from_memory <= 1'b0;
    end else begin
      pipe_valid <= |grant;
      pipe_vc <= {grant[2], grant[1]};
      pipe_from_memory <= |read_select;
    end
  end

  always_ff @(posedge clk) begin
    if (|bypass_select) begin
      bypass_flit <= head_flit;
    end
  end

  // CORRECTION
  logic [55:0]   data_lo;
  logic [55:0]   data_hi;
  logic [1:0]    word_corrected;
  logic [1:0]    word_uncorrectable;
  logic [111:0]  pipe_flit;
  logic [111:0]  pipe_output;

  secded_decode u_decode_lo (
    .code          (read_lo),
    .data          (data_lo),
    .corrected     (word_corrected[0]),
    .uncorrectable (word_uncorrectable[0])
  );

  secded_decode u_decode_hi (
    .code          (read_hi),
    .data          (data_hi),
    .corrected     (word_corrected[1]),
    .uncorrectable (word_uncorrectable[1])
  );

  assign pipe_flit = pipe_from_memory ? {data_hi, data_lo} : bypass_flit;

  always_comb begin
    pipe_output = pipe_flit;
    pipe_output[soldotna_pkg::FLIT_POISON] = pipe_flit[soldotna_pkg::FLIT_POISON] || (pipe_from_memory && (|word_uncorrectable));
  end

  // OUTPUT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lnk_valid <= 1'b0;
      lnk_vc <= '0;
      lnk_data <= '0;
      corrected <= '0;
      uncorrectable <= 1'b0;
    end else begin
      lnk_valid <= pipe_valid;
      if (pipe_valid) begin
        lnk_vc <= pipe_vc;
        lnk_data <= pipe_output;
      end
      corrected <= word_corrected & {2{pipe_from_memory}};
      uncorrectable <= pipe_from_memory && (|word_uncorrectable);
    end
  end

  assign issue_valid = lnk_valid && !lnk_data[soldotna_pkg::FLIT_POISON];
  assign issue_index = lnk_data[soldotna_pkg::FLIT_INDEX_LO +: soldotna_pkg::INDEX_BITS];

endmodule
