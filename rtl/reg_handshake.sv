// Register clock side of the register port handshake.
module reg_handshake (
  input  logic        cfg_clk,
  input  logic        cfg_rst_n,
  input  logic        cfg_req,
  input  logic        cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] cfg_addr,  // bits 1:0 are ignored
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata,

  output logic        request_level,
  output logic        held_write,
  output logic [13:0] held_word,
  output logic [31:0] held_wdata,
  input  logic        acknowledge_level,
  input  logic [31:0] read_data
);

  // RESET REGISTERS
  logic reset_port_n;
  logic reset_n;

  always_ff @(posedge cfg_clk) begin
    reset_port_n <= cfg_rst_n;
    reset_n <= reset_port_n;
  end

  // ACKNOWLEDGE CROSSING
  logic acknowledge_sync;

  sync_2ff #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (cfg_clk),
    .d   (acknowledge_level),
    .q   (acknowledge_sync)
  );

  // REQUEST CAPTURE
  logic request_port;
  logic start;
  logic answer;

  // A new request goes to the core side only once its acknowledge of the
  // previous one has fallen, which also covers an access cut short by a reset
  // of this side alone.
  assign start = request_port && !request_level && !cfg_ack && !acknowledge_sync;
  assign answer = request_level && acknowledge_sync;

  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      request_port <= 1'b0;
      request_level <= 1'b0;
      cfg_ack <= 1'b0;
      cfg_rdata <= '0;
    end else begin
      request_port <= cfg_req;
      if (start) begin
        request_level <= 1'b1;
      end else if (answer) begin
        request_level <= 1'b0;
      end
      if (answer) begin
        cfg_ack <= 1'b1;
        cfg_rdata <= read_data;
      end else if (!request_port) begin
        cfg_ack <= 1'b0;
      end
    end
  end

  // The fields are held from here until the next request, so the core side
  // reads them only after its synchronized request has risen. Write flag and
  // address are reset because they select the core side's write strobes.
  always_ff @(posedge cfg_clk) begin
    if (!reset_n) begin
      held_write <= 1'b0;
      held_word <= '0;
    end else if (start) begin
      held_write <= cfg_write;
      held_word <= cfg_addr[15:2];
    end
  end

  always_ff @(posedge cfg_clk) begin
    if (start) begin
      held_wdata <= cfg_wdata;
    end
  end

endmodule
