module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam time HALF_PERIOD = 5ns;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  // DESIGN IN SHIFT MODE
  // Resets stay inactive and every functional input stays low, because the
  // chains must shift whatever the functional logic does.
  soldotna dut (
    .clk         (clk),
    .cfg_clk     (cfg_clk),
    .rst_n       (1'b1),
    .cfg_rst_n   (1'b1),
    .scan_en     (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req0_valid  (1'b0),
    .req0_data   ('0),
    .req0_ready  (),
    .req1_valid  (1'b0),
    .req1_data   ('0),
    .req1_ready  (),
    .rel_valid   (),
    .rel_data    (),
    .lnk0_valid  (),
    .lnk0_vc     (),
    .lnk0_data   (),
    .lnk1_valid  (),
    .lnk1_vc     (),
    .lnk1_data   (),
    .lnk2_valid  (),
    .lnk2_vc     (),
    .lnk2_data   (),
    .lnk3_valid  (),
    .lnk3_vc     (),
    .lnk3_data   (),
    .crd0_return ('0),
    .crd1_return ('0),
    .crd2_return ('0),
    .crd3_return ('0),
    .rsp0_valid  (1'b0),
    .rsp0_data   ('0),
    .rsp1_valid  (1'b0),
    .rsp1_data   ('0),
    .rsp2_valid  (1'b0),
    .rsp2_data   ('0),
    .rsp3_valid  (1'b0),
    .rsp3_data   ('0),
    .cfg_req     (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    ('0),
    .cfg_wdata   ('0),
    .cfg_ack     (),
    .cfg_rdata   ()
  );

  // PATTERN SOURCES
  // One PRBS31 generator per chain (x^31 + x^28 + 1), each from its own seed
  logic [30:0] prbs [CHAINS];

  function automatic logic [30:0] prbs_next(input logic [30:0] state);
    return {state[29:0], state[30] ^ state[27]};
  endfunction

  // SHIFT
  // Both clocks rise together, as on the tester. Each cycle records scan_out
  // while the clocks are low and only then drives the next scan_in bit.
  int cycles;
  int log_file;
  string log_name;

  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan shift: +cycles=N is missing");
    end
    if (!$value$plusargs("log=%s", log_name)) begin
      $fatal(1, "scan shift: +log=FILE is missing");
    end
    log_file = $fopen(log_name, "w");
    if (log_file == 0) begin
      $fatal(1, "scan shift: cannot write %s", log_name);
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      prbs[chain] = 31'h5a5a_1234 + 31'(chain) * 31'h0101_3571;
    end

    #(HALF_PERIOD);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = prbs[chain][30];
        prbs[chain] = prbs_next(prbs[chain]);
      end
      #1ns;
      $fwrite(log_file, "%0d %h %h\n", cycle, scan_in, scan_out);
      #(HALF_PERIOD - 1ns);
      clk = 1'b1;
      cfg_clk = 1'b1;
      #(HALF_PERIOD);
      clk = 1'b0;
      cfg_clk = 1'b0;
    end

    $fclose(log_file);
    $finish;
  end

endmodule
