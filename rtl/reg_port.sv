// Register port with its clock crossing, registers, counters and fatal status.
module reg_port #(
  parameter int CT_ENTRIES = 40
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // REGISTER PORT
  input  logic                  cfg_clk,
  input  logic                  cfg_rst_n,
  input  logic                  cfg_req,
  input  logic                  cfg_write,
  input  logic [15:0]           cfg_addr,
  input  logic [31:0]           cfg_wdata,
  output logic                  cfg_ack,
  output logic [31:0]           cfg_rdata,

  // REGISTER VALUES
  output logic                  intake_enable,
  output logic [1:0][31:0]      link_mask,
  output logic [2:0][31:0]      socket_mask,
  output logic [2:0][31:0]      channel_mask,
  output logic [8:0]            waiter_cap,
  output logic [3:0][2:0][7:0]  credit_limit,
  output logic [3:0][2:0][7:0]  region_size,

  // ERROR INJECTION
  output logic                  inject_arm,
  output logic                  inject_target,
  output logic [1:0]            inject_link,
  output logic [6:0]            inject_bit_a,
  output logic [6:0]            inject_bit_b,
  output logic                  inject_two,
  input  logic                  inject_done,

  // EVENTS AND STATUS
  input  logic [1:0]            accepted,
  input  logic [1:0]            released,
  input  logic                  parked,
  input  logic [3:0]            corrected,
  input  logic [4:0]            uncorrectable,
  input  logic [2:0]            protocol_errors,
  input  logic [3:0]            issued,
  input  logic                  draining,
  input  logic [5:0]            entries_busy,
  input  logic [8:0]            waiters_stored,
  output logic                  fatal
);

  // REGISTER MAP
  localparam int ID_WORD = 'h000 / 4;
  localparam int CONTROL_WORD = 'h004 / 4;
  localparam int STATUS_WORD = 'h008 / 4;
  localparam int LINK_MASK_WORD = 'h010 / 4;
  localparam int SOCKET_MASK_WORD = 'h018 / 4;
  localparam int CHANNEL_MASK_WORD = 'h024 / 4;
  localparam int WAITER_CAP_WORD = 'h030 / 4;
  localparam int CREDIT_LIMIT_WORD = 'h040 / 4;
  localparam int REGION_WORD = 'h050 / 4;
  localparam int ECC_INJECT_WORD = 'h060 / 4;
  localparam int COUNTER_WORD = 'h080 / 4;
  localparam int OCCUPANCY_WORD = 'h0B0 / 4;
  localparam int COUNTERS = 10;

  // HANDSHAKE
  logic         request_level;
  logic         held_write;
  logic [13:0]  held_word;
  logic [31:0]  held_wdata;
  logic         acknowledge_level;
  logic [31:0]  read_data;

  reg_handshake u_handshake (
    .cfg_clk           (cfg_clk),
    .cfg_rst_n         (cfg_rst_n),
    .cfg_req           (cfg_req),
    .cfg_write         (cfg_write),
    .cfg_addr          (cfg_addr),
    .cfg_wdata         (cfg_wdata),
    .cfg_ack           (cfg_ack),
    .cfg_rdata         (cfg_rdata),
    .request_level     (request_level),
    .held_write        (held_write),
    .held_word         (held_word),
    .held_wdata        (held_wdata),
    .acknowledge_level (acknowledge_level),
    .read_data         (read_data)
  );

  logic request_sync;
  logic request_seen;  // synchronized request of the previous cycle
  logic access;
  logic write_strobe;

  sync_2ff #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (clk),
    .d   (request_level),
    .q   (request_sync)
  );

  // One access for each rising edge of the synchronized request, made only
  // with rst_n high. During a core reset the request seen can fall but never
  // rise, so a request that arrives in the reset is served after it and one
  // served before it is not served again. It is kept only while its
  // acknowledge is up, which clears the mismatch that a scan load can leave.
  assign access = request_sync && !request_seen && rst_n;
  assign write_strobe = access && held_write;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen <= request_seen && request_sync && acknowledge_level;
    end else begin
      request_seen <= request_sync;
    end
  end

  // The acknowledge level has no core reset. It falls only once the request
  // has fallen, so the cfg_clk side starts no new request before the core
  // side has seen the last one end, even across a core reset.
  always_ff @(posedge clk) begin
    if (access) begin
      acknowledge_level <= 1'b1;
    end else if (!request_sync) begin
      acknowledge_level <= 1'b0;
    end
  end

  // WRITE DECODE
  // Every register sits in the first 64 words, so one decoded strobe a word
  // serves all writes.
  logic [63:0] write_select;

  assign write_select = (write_strobe && (held_word[13:6] == '0)) ? (64'd1 << held_word[5:0]) : '0;

  // CONFIGURATION REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      // Intake stays closed after every core reset until software has written
      // the credit limits and enabled it (design review row S7).
      intake_enable <= 1'b0;
      link_mask[0] <= 32'h5555_5555;
      link_mask[1] <= 32'hAAAA_AAAA;
      socket_mask[0] <= 32'h4924_9249;
      socket_mask[1] <= 32'h9249_2492;
      socket_mask[2] <= 32'h2492_4924;
      channel_mask[0] <= 32'h00FF_00FF;
      channel_mask[1] <= 32'h0F0F_0F0F;
      channel_mask[2] <= 32'h3333_3333;
      waiter_cap <= 9'(soldotna_pkg::DEFAULT_WAITER_CAP);
    end else begin
      if (write_select[CONTROL_WORD]) begin
        intake_enable <= held_wdata[0];
      end
      for (int index = 0; index < 2; index++) begin
        if (write_select[LINK_MASK_WORD + index]) begin
          link_mask[index] <= held_wdata;
        end
      end
      for (int index = 0; index < 3; index++) begin
        if (write_select[SOCKET_MASK_WORD + index]) begin
          socket_mask[index] <= held_wdata;
        end
        if (write_select[CHANNEL_MASK_WORD + index]) begin
          channel_mask[index] <= held_wdata;
        end
      end
      if (write_select[WAITER_CAP_WORD]) begin
        waiter_cap <= held_wdata[8:0];
      end
    end
  end

  // CREDIT LIMITS AND REGIONS
  // A region write is taken only if every size is at least 1 and the three
  // add up to at most the queue depth.
  logic [9:0] region_total;
  logic       region_valid;

  assign region_total = 10'(held_wdata[7:0]) + 10'(held_wdata[15:8]) + 10'(held_wdata[23:16]);
  assign region_valid = (held_wdata[7:0] != '0) && (held_wdata[15:8] != '0) && (held_wdata[23:16] != '0)
                        && (region_total <= 10'(soldotna_pkg::QUEUE_DEPTH));

  // An accepted size is at most 126, so bit 7 of each size is not stored.
  logic [3:0][2:0][6:0] region;

  for (genvar link = 0; link < 4; link++) begin : g_link
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        credit_limit[link] <= {3{8'(soldotna_pkg::DEFAULT_CREDIT_LIMIT)}};
        region[link] <= {7'd32, 7'd48, 7'd48};
      end else begin
        if (write_select[CREDIT_LIMIT_WORD + link]) begin
          credit_limit[link] <= held_wdata[23:0];
        end
        if (write_select[REGION_WORD + link] && region_valid) begin
          region[link] <= {held_wdata[22:16], held_wdata[14:8], held_wdata[6:0]};
        end
      end
    end

    for (genvar vc = 0; vc < 3; vc++) begin : g_vc
      assign region_size[link][vc] = {1'b0, region[link][vc]};
    end
  end

  // ERROR INJECTION
  logic [18:0] inject;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inject <= '0;
    end else if (write_select[ECC_INJECT_WORD]) begin
      inject <= held_wdata[18:0];
    end else if (inject_done) begin
      inject[0] <= 1'b0;
    end
  end

  assign inject_arm = inject[0];
  assign inject_target = inject[1];
  assign inject_link = inject[3:2];
  assign inject_bit_a = inject[10:4];
  assign inject_bit_b = inject[17:11];
  assign inject_two = inject[18];

  // FATAL STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fatal <= 1'b0;
    end else if (|uncorrectable) begin
      fatal <= 1'b1;
    end
  end

  // EVENT REGISTERS
  // Events are registered once before counting, so that the counter adders
  // see only local paths.
  logic [1:0]  accepted_q;
  logic [1:0]  released_q;
  logic        parked_q;
  logic [3:0]  corrected_q;
  logic [4:0]  uncorrectable_q;
  logic [2:0]  protocol_errors_q;
  logic [3:0]  issued_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      accepted_q <= '0;
      released_q <= '0;
      parked_q <= 1'b0;
      corrected_q <= '0;
      uncorrectable_q <= '0;
      protocol_errors_q <= '0;
      issued_q <= '0;
    end else begin
      accepted_q <= accepted;
      released_q <= released;
      parked_q <= parked;
      corrected_q <= corrected;
      uncorrectable_q <= uncorrectable;
      protocol_errors_q <= protocol_errors;
      issued_q <= issued;
    end
  end

  // COUNTERS
  logic [COUNTERS-1:0][31:0]  counter;
  logic [COUNTERS-1:0][3:0]   step;

  assign step[0] = 4'(accepted_q[0]) + 4'(accepted_q[1]);
  assign step[1] = 4'(released_q[0]) + 4'(released_q[1]);
  assign step[2] = 4'(parked_q);
  assign step[3] = corrected_q;
  assign step[4] = 4'(uncorrectable_q[0]) + 4'(uncorrectable_q[1]) + 4'(uncorrectable_q[2])
                   + 4'(uncorrectable_q[3]) + 4'(uncorrectable_q[4]);
  assign step[5] = 4'(protocol_errors_q);

  for (genvar link = 0; link < 4; link++) begin : g_issued
    assign step[6 + link] = 4'(issued_q[link]);
  end

  for (genvar index = 0; index < COUNTERS; index++) begin : g_counter
    event_counter #(
      .STEP_BITS (4)
    ) u_counter (
      .clk   (clk),
      .rst_n (rst_n),
      .clear (write_select[COUNTER_WORD + index]),
      .step  (step[index]),
      .count (counter[index])
    );
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = '0;
    if (held_word == 14'(ID_WORD)) begin
      read_value = 32'(CT_ENTRIES);
    end
    if (held_word == 14'(CONTROL_WORD)) begin
      read_value = 32'(intake_enable);
    end
    if (held_word == 14'(STATUS_WORD)) begin
      read_value = {29'd0, intake_enable && !draining && !fatal, draining, fatal};
    end
    for (int index = 0; index < 2; index++) begin
      if (held_word == 14'(LINK_MASK_WORD + index)) begin
        read_value = link_mask[index];
      end
    end
    for (int index = 0; index < 3; index++) begin
      if (held_word == 14'(SOCKET_MASK_WORD + index)) begin
        read_value = socket_mask[index];
      end
      if (held_word == 14'(CHANNEL_MASK_WORD + index)) begin
        read_value = channel_mask[index];
      end
    end
    if (held_word == 14'(WAITER_CAP_WORD)) begin
      read_value = 32'(waiter_cap);
    end
    for (int link = 0; link < 4; link++) begin
      if (held_word == 14'(CREDIT_LIMIT_WORD + link)) begin
        read_value = 32'(credit_limit[link]);
      end
      if (held_word == 14'(REGION_WORD + link)) begin
        read_value = 32'(region_size[link]);
      end
    end
    if (held_word == 14'(ECC_INJECT_WORD)) begin
      read_value = 32'(inject);
    end
    for (int index = 0; index < COUNTERS; index++) begin
      if (held_word == 14'(COUNTER_WORD + index)) begin
        read_value = counter[index];
      end
    end
    if (held_word == 14'(OCCUPANCY_WORD)) begin
      read_value = {7'd0, waiters_stored, 10'd0, entries_busy};
    end
  end

  // The read data has no reset. An access made just before the core reset
  // acts can still be answered on the register clock side, and it must see
  // the value that was read, not a cleared one.
  always_ff @(posedge clk) begin
    if (access) begin
      read_data <= read_value;
    end
  end

endmodule
