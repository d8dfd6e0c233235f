module soldotna_tb;

  import soldotna_tb_pkg::*;
  import reference_model_pkg::*;

  // CLOCKS
  real period_ns;
  real cfg_period_ns;
  real cfg_phase_ns;
  logic clk;
  logic cfg_clk;
  bit clock_stopped = 1'b0;  // holds clk low from its next falling edge

  initial begin
    period_ns = 1.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever begin
      #(period_ns / 2.0);
      if (clk || !clock_stopped) clk = ~clk;
    end
  end

  // The register clock runs a little slow, so that its edges drift across the core
  // clock's cycles during a run.
  initial begin
    int seed_value;
    seed_value = 1;
    void'($value$plusargs("seed=%d", seed_value));
    cfg_period_ns = 10.0 + 0.01 * (1 + seed_value % 4);
    cfg_phase_ns = 0.11 + 0.07 * (seed_value % 7);
    cfg_clk = 1'b0;
    #(cfg_phase_ns);
    forever #(cfg_period_ns / 2.0) cfg_clk = ~cfg_clk;
  end

  // DUT PORTS
  logic               rst_n;
  logic               cfg_rst_n;
  logic [1:0]         req_valid;
  logic [1:0][111:0]  req_data;
  wire  [1:0]         req_ready;
  wire  [1:0]         rel_valid;
  wire  [23:0]        rel_data;
  wire  [3:0]         lnk_valid;
  wire  [3:0][1:0]    lnk_vc;
  wire  [3:0][111:0]  lnk_data;
  wire  [3:0][2:0]    crd_return;
  wire  [3:0]         rsp_valid;
  wire  [3:0][31:0]   rsp_data;
  logic               cfg_req;
  logic               cfg_write;
  logic [15:0]        cfg_addr;
  logic [31:0]        cfg_wdata;
  wire                cfg_ack;
  wire  [31:0]        cfg_rdata;
  logic               scan_en;
  logic [15:0]        scan_in;
  wire  [15:0]        scan_out;

  soldotna dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .req0_valid  (req_valid[0]),
    .req0_ready  (req_ready[0]),
    .req0_data   (req_data[0]),
    .req1_valid  (req_valid[1]),
    .req1_ready  (req_ready[1]),
    .req1_data   (req_data[1]),
    .rel_valid   (rel_valid),
    .rel_data    (rel_data),
    .lnk0_valid  (lnk_valid[0]),
    .lnk0_vc     (lnk_vc[0]),
    .lnk0_data   (lnk_data[0]),
    .lnk1_valid  (lnk_valid[1]),
    .lnk1_vc     (lnk_vc[1]),
    .lnk1_data   (lnk_data[1]),
    .lnk2_valid  (lnk_valid[2]),
    .lnk2_vc     (lnk_vc[2]),
    .lnk2_data   (lnk_data[2]),
    .lnk3_valid  (lnk_valid[3]),
    .lnk3_vc     (lnk_vc[3]),
    .lnk3_data   (lnk_data[3]),
    .crd0_return (crd_return[0]),
    .crd1_return (crd_return[1]),
    .crd2_return (crd_return[2]),
    .crd3_return (crd_return[3]),
    .rsp0_valid  (rsp_valid[0]),
    .rsp0_data   (rsp_data[0]),
    .rsp1_valid  (rsp_valid[1]),
    .rsp1_data   (rsp_data[1]),
    .rsp2_valid  (rsp_valid[2]),
    .rsp2_data   (rsp_data[2]),
    .rsp3_valid  (rsp_valid[3]),
    .rsp3_data   (rsp_data[3]),
    .cfg_req     (cfg_req),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  link_partner partner (
    .clk        (clk),
    .rst_n      (rst_n),
    .lnk_valid  (lnk_valid),
    .lnk_vc     (lnk_vc),
    .lnk_data   (lnk_data),
    .crd_return (crd_return),
    .rsp_valid  (rsp_valid),
    .rsp_data   (rsp_data)
  );

  // BENCH STATE
  reference_model model;
  string test_name;
  int seed;
  longint cycle;
  longint watchdog_cycles;
  int low_edges;
  bit reset_acted;
  longint reset_high_cycle;
  longint first_ready_edge[2];
  int quiet_edges;
  bit finished;
  bit trace;
  bit core_unchecked = 1'b0;  // the mode change run checks these ports itself
  bit cfg_unchecked = 1'b0;

  // REQUEST DRIVER STATE
  request_record pending[2][$];
  int offer_gap_percent[2];
  bit [13:0] line_serial;

  // INTAKE EXPECTATION
  // After every rst_n both ports must be ready by ready_deadline, which the enabling
  // CONTROL write sets once its cfg_ack has risen.
  localparam longint NO_EDGE = 64'h7FFF_FFFF_FFFF_FFFF;
  bit intake_enabled;
  longint intake_settle_cycle;
  longint ready_deadline;
  bit ready_deadline_checked;
  longint enable_acknowledge_edge;
  longint acknowledge_rise_edge;
  longint cfg_cycle = 0;
  longint acknowledge_rise_cfg_edge;

  // REGISTER PORT STATE
  bit [31:0] shadow[bit [15:0]];
  int cfg_low_edges;
  bit cfg_reset_acted;
  int core_low_cfg_edges;
  bit ack_previous;
  bit req_previous;
  bit [31:0] rdata_held;
  int ack_late_allowance;

  initial begin
    model = new();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    trace = $test$plusargs("trace");
    cycle = 0;
    watchdog_cycles = 200000;
    low_edges = 0;
    reset_acted = 1'b0;
    reset_high_cycle = 0;
    first_ready_edge[0] = 0;
    first_ready_edge[1] = 0;
    quiet_edges = 0;
    finished = 1'b0;
    offer_gap_percent[0] = 0;
    offer_gap_percent[1] = 0;
    line_serial = 14'($urandom);
    acknowledge_rise_edge = 0;
    acknowledge_rise_cfg_edge = 0;
    cfg_low_edges = 0;
    cfg_reset_acted = 1'b0;
    core_low_cfg_edges = 0;
    ack_previous = 1'b0;
    req_previous = 1'b0;
    rdata_held = '0;
    ack_late_allowance = 0;
    shadow_reset();

    // INPUTS AT TIME ZERO
    rst_n = 1'b0;
    cfg_rst_n = 1'b0;
    req_valid = '0;
    req_data = '0;
    cfg_req = 1'b0;
    cfg_write = 1'b0;
    cfg_addr = '0;
    cfg_wdata = '0;
    scan_en = 1'b0;
    scan_in = '0;
  end

  // RUN CONTROL
  function automatic void fail(string message);
    model.fail(message);
  endfunction

  function automatic void finish_run();
    if (finished) return;
    finished = 1'b1;
    $display("cycles %0d, accepted %0d, released %0d, protocol errors %0d", cycle, model.accepted,
             model.released, model.protocol_errors);
    if (model.errors == 0 && partner.errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", model.errors + partner.errors);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  // CORE MONITOR AND DRIVER
  always @(posedge clk) begin
    bit accepted[2];
    accepted[0] = 1'b0;
    accepted[1] = 1'b0;
    cycle = cycle + 1;
    model.cycle = cycle;

    if (core_unchecked) begin
      low_edges = 0;
    end else if (rst_n !== 1'b1) begin
      if (low_edges == 0) begin
        model.reset();
        shadow_reset();
      end
      low_edges++;
      if (low_edges >= RESET_QUIET_EDGE) begin
        reset_acted = 1'b1;
        check_reset_outputs();
      end
    end else begin
      if (low_edges > 0) begin
        low_edges = 0;
        reset_high_cycle = cycle;
        if (trace) $display("trace %0d rst_n sampled high", cycle);
        first_ready_edge[0] = 0;
        first_ready_edge[1] = 0;
        quiet_edges = 0;
      end
      if (reset_acted) monitor_edge(accepted);
    end

    drive_requests(accepted);
    if (model.errors + partner.errors >= model.error_limit) finish_run();
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog expired in test %s", test_name));
      model.report_outstanding(8);
      finish_run();
    end
  end

  function automatic void check_reset_outputs();
    if (req_ready !== 2'b00) fail($sformatf("req ready %b while rst_n is low", req_ready));
    if (rel_valid !== 2'b00 || rel_data !== '0) fail("release outputs not 0 while rst_n is low");
    if (lnk_valid !== '0 || lnk_vc !== '0 || lnk_data !== '0) fail("link outputs not 0 while rst_n is low");
  endfunction

  function automatic bit intake_expected_open();
    return intake_enabled && !model.fatal && cycle >= intake_settle_cycle && cycle >= ready_deadline;
  endfunction

  function automatic bit intake_expected_closed();
    if (model.fatal && cycle > model.fatal_cycle + 2) return 1'b1;
    return !intake_enabled && cycle >= intake_settle_cycle;
  endfunction

  function automatic void monitor_edge(output bit accepted[2]);
    longint since_high = cycle - reset_high_cycle;
    bit [45:0] slot_line[2];

    accepted[0] = 1'b0;
    accepted[1] = 1'b0;

    // UNKNOWN CONTROL OUTPUTS
    if ($isunknown(req_ready)) fail($sformatf("req ready unknown: %b", req_ready));
    if ($isunknown(rel_valid)) fail($sformatf("rel valid unknown: %b", rel_valid));
    if ($isunknown(lnk_valid)) fail($sformatf("link valid unknown: %b", lnk_valid));

    // READY RULES
    for (int p = 0; p < 2; p++) begin
      if (req_ready[p] === 1'b1 && first_ready_edge[p] == 0) first_ready_edge[p] = cycle;
    end
    if (since_high <= DRAIN_CYCLES) begin
      if (req_ready !== 2'b00) fail($sformatf("req ready %b during the drain after rst_n", req_ready));
      if (rel_valid !== 2'b00) fail("release during the drain after rst_n");
      if (lnk_valid !== '0) fail("flit during the drain after rst_n");
    end

    // The deadline can be set a few edges late, once the test has seen cfg_ack, so
    // the first ready edge is kept and judged then.
    if (!ready_deadline_checked && cycle >= ready_deadline) begin
      ready_deadline_checked = 1'b1;
      if (intake_enabled && !model.fatal) begin
        for (int p = 0; p < 2; p++) begin
          if (first_ready_edge[p] == 0 || first_ready_edge[p] > ready_deadline) begin
            fail($sformatf("port %0d not ready at edge %0d, %0d cycles after rst_n and %0d after the enabling cfg_ack",
                           p, ready_deadline, ready_deadline - reset_high_cycle, ready_deadline - enable_acknowledge_edge));
          end
        end
      end
    end
    if (intake_expected_closed() && req_ready !== 2'b00) begin
      fail($sformatf("req ready %b while intake is closed", req_ready));
    end

    // ACCEPTANCE
    for (int p = 0; p < 2; p++) begin
      if (req_valid[p] === 1'b1 && req_ready[p] === 1'b1) begin
        if (pending[p].size() == 0) begin
          fail($sformatf("bench offered on port %0d with nothing pending", p));
        end else begin
          if (trace) $display("trace %0d accept port %0d tag %0d line %h", cycle, p, pending[p][0].tag, pending[p][0].address);
          model.accept(pending[p][0], p, cycle);
          accepted[p] = 1'b1;
        end
      end
    end

    // SNOOP RESPONSES
    for (int c = 0; c < RESPONSE_CHANNELS; c++) begin
      if (rsp_valid[c] === 1'b1 && since_high >= FIRST_ACCEPT_CYCLES) begin
        if (trace) $display("trace %0d response channel %0d data %h", cycle, c, rsp_data[c]);
        model.response(c, rsp_data[c], cycle);
      end
    end

    // FLITS
    for (int l = 0; l < LINKS; l++) begin
      if (lnk_valid[l] === 1'b1) begin
        if ($isunknown(lnk_vc[l]) || $isunknown(lnk_data[l])) begin
          fail($sformatf("link %0d flit has unknown bits", l));
        end else begin
          if (trace) $display("trace %0d flit link %0d vc %0d data %h", cycle, l, lnk_vc[l], lnk_data[l]);
          model.flit(l, lnk_vc[l], lnk_data[l], cycle);
        end
      end
    end

    // CREDIT RETURNS
    for (int l = 0; l < LINKS; l++) begin
      for (int v = 0; v < VCS; v++) begin
        if (crd_return[l][v] === 1'b1) begin
          if (trace) $display("trace %0d credit link %0d vc %0d partner holds %0d", cycle, l, v, partner.occupancy[l][v]);
          model.credit_return(l, v, cycle);
        end
      end
    end
    model.settle_credits(cycle);

    // RELEASES
    if (rel_valid === 2'b10) fail("a single release used slot 1");
    for (int s = 0; s < 2; s++) begin
      slot_line[s] = '0;
      if (rel_valid[s] === 1'b1) begin
        bit [11:0] tag = rel_data[12 * s +: 12];
        if ($isunknown(rel_data[12 * s +: 12])) fail($sformatf("release slot %0d tag unknown", s));
        if (model.tag_owner[tag] != null) slot_line[s] = model.tag_owner[tag].address;
      end
    end
    if (rel_valid === 2'b11 && slot_line[0] == slot_line[1]) fail("two releases of one line in one cycle");
    for (int s = 0; s < 2; s++) begin
      if (rel_valid[s] === 1'b1) begin
        if (trace) $display("trace %0d release slot %0d tag %0d", cycle, s, rel_data[12 * s +: 12]);
        model.release_tag(s, rel_data[12 * s +: 12], cycle);
      end
    end

    // IDLE PORTS ARE READY
    if (model.unissued == 0) quiet_edges++;
    else quiet_edges = 0;
    if (quiet_edges >= 3 && intake_expected_open() && req_ready !== 2'b11) begin
      fail($sformatf("req ready %b with intake open and nothing waiting", req_ready));
    end
  endfunction

  // Valid is held until acceptance, and data is random while valid is low.
  function automatic void drive_requests(bit accepted[2]);
    for (int p = 0; p < 2; p++) begin
      bit keep = (req_valid[p] === 1'b1) && !accepted[p];
      if (accepted[p]) void'(pending[p].pop_front());
      if (pending[p].size() > 0 && (keep || $urandom_range(99, 0) >= offer_gap_percent[p])) begin
        req_valid[p] <= 1'b1;
        req_data[p] <= pending[p][0].word();
      end else begin
        req_valid[p] <= 1'b0;
        req_data[p] <= {$urandom, $urandom, $urandom, $urandom};
      end
    end
  endfunction

  // REGISTER PORT MONITOR
  always @(posedge cfg_clk) cfg_cycle++;
  always @(posedge cfg_ack) acknowledge_rise_edge = cycle;
  always @(posedge cfg_ack) acknowledge_rise_cfg_edge = cfg_cycle;

  always @(posedge cfg_clk) begin
    if (rst_n !== 1'b1) core_low_cfg_edges++;
    else core_low_cfg_edges = 0;

    if (cfg_unchecked) begin
      cfg_low_edges = 0;
      ack_previous = (cfg_ack === 1'b1);
    end else if (cfg_rst_n !== 1'b1) begin
      cfg_low_edges++;
      if (cfg_low_edges >= 4) begin
        cfg_reset_acted = 1'b1;
        if (cfg_ack !== 1'b0) fail("cfg_ack not low during cfg_rst_n");
      end
      ack_previous = 1'b0;
    end else begin
      cfg_low_edges = 0;
      if (cfg_reset_acted) begin
        if ($isunknown(cfg_ack)) fail("cfg_ack unknown");
        if (cfg_ack === 1'b1 && !ack_previous) begin
          if (!req_previous) fail("cfg_ack rose without a request");
          if (core_low_cfg_edges >= 4) fail("cfg_ack rose while rst_n is low");
          if ($isunknown(cfg_rdata)) fail("cfg_rdata unknown at acknowledge");
          rdata_held = cfg_rdata;
        end else if (cfg_ack === 1'b1 && cfg_rdata !== rdata_held) begin
          fail($sformatf("cfg_rdata changed from %h to %h while cfg_ack is high", rdata_held, cfg_rdata));
        end
        if (cfg_ack === 1'b0 && ack_previous && req_previous) fail("cfg_ack fell while cfg_req is high");
      end
      ack_previous = (cfg_ack === 1'b1);
    end
    req_previous = (cfg_req === 1'b1);
  end

  function automatic bit region_valid(bit [31:0] value);
    int sum = int'(value[7:0]) + int'(value[15:8]) + int'(value[23:16]);
    return value[7:0] != 0 && value[15:8] != 0 && value[23:16] != 0 && sum <= QUEUE_FLITS;
  endfunction

  function automatic void shadow_reset();
    shadow.delete();
    shadow[REG_CONTROL] = DEFAULT_CONTROL;
    for (int j = 0; j < 2; j++) shadow[REG_LINK_MASK0 + 4 * j] = DEFAULT_MASKS.link[j];
    for (int j = 0; j < 3; j++) shadow[REG_SOCKET_MASK0 + 4 * j] = DEFAULT_MASKS.socket[j];
    for (int j = 0; j < 3; j++) shadow[REG_CHANNEL_MASK0 + 4 * j] = DEFAULT_MASKS.channel[j];
    shadow[REG_WAITER_CAP] = DEFAULT_WAITER_CAP;
    for (int l = 0; l < LINKS; l++) begin
      shadow[REG_CREDIT_LIMIT0 + 4 * l] = DEFAULT_CREDIT_LIMIT;
      shadow[REG_REGION0 + 4 * l] = DEFAULT_REGION;
    end
    shadow[REG_ECC_INJECT] = '0;
    intake_enabled = DEFAULT_CONTROL[0];
    intake_settle_cycle = 0;
    ready_deadline = NO_EDGE;
    ready_deadline_checked = 1'b0;
    enable_acknowledge_edge = 0;
  endfunction

  function automatic masks_t shadow_masks();
    masks_t masks;
    for (int j = 0; j < 2; j++) masks.link[j] = shadow[REG_LINK_MASK0 + 4 * j];
    for (int j = 0; j < 3; j++) masks.socket[j] = shadow[REG_SOCKET_MASK0 + 4 * j];
    for (int j = 0; j < 3; j++) masks.channel[j] = shadow[REG_CHANNEL_MASK0 + 4 * j];
    return masks;
  endfunction

  function automatic bit is_counter(bit [15:0] address);
    return address >= REG_ACCEPTED && address <= REG_ISSUED0 + 12;
  endfunction

  function automatic bit [31:0] written_value(bit [15:0] address, bit [31:0] value);
    if (address == REG_CONTROL) return value & 32'h1;
    if (address == REG_WAITER_CAP) return value & 32'h1FF;
    if (address >= REG_CREDIT_LIMIT0 && address <= REG_CREDIT_LIMIT0 + 12) return value & 32'hFF_FFFF;
    if (address >= REG_REGION0 && address <= REG_REGION0 + 12) begin
      return region_valid(value) ? (value & 32'hFF_FFFF) : shadow[address];
    end
    if (address == REG_ECC_INJECT) return value & 32'h7_FFFF;
    return value;
  endfunction

  // Status predicted from the model. Intake open waits for the drain and the enable,
  // which is clear after every rst_n.
  function automatic bit [31:0] expected_status();
    bit [31:0] status = '0;
    status[STATUS_FATAL] = model.fatal;
    status[STATUS_DRAIN] = 1'b0;
    status[STATUS_OPEN] = intake_enabled && !model.fatal;
    return status;
  endfunction

  // TEST PROGRAM
  class bench_program;
    `include "register_access.svh"
    `include "bench_tasks.svh"
    `include "tests_traffic.svh"
    `include "tests_order.svh"
    `include "tests_credits.svh"
    `include "tests_errors.svh"
    `include "tests_registers.svh"
    `include "tests_capacity.svh"
    `include "tests_mode.svh"
  endclass

  bench_program program_run;

  // TEST SELECTION
  initial begin
    #1;
    program_run = new();
    case (test_name)
      "workload": program_run.test_workload();
      "latency": program_run.test_latency();
      "order": program_run.test_order();
      "credits": program_run.test_credits();
      "ecc": program_run.test_ecc();
      "errors": program_run.test_errors();
      "regport": program_run.test_regport();
      "core_reset": program_run.test_core_reset();
      "cfg_reset": program_run.test_cfg_reset();
      "random": program_run.test_random();
      "capacity": program_run.test_capacity();
      "xcheck": program_run.test_xcheck();
      "mode_change": program_run.test_mode_change();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
