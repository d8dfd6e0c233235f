    // MODE CHANGE
    // Runs on a stitched netlist only. The pattern folder holds one file a
    // load (cycles, then scan_in, expected scan_out and the bits to compare,
    // one line a shift cycle) and values.txt with the register values that
    // the loads leave.
    string mode_patterns;
    bit [31:0] mode_values[string];

    task mode_read_values();
      int file;
      string key;
      bit [31:0] value;
      if (!$value$plusargs("mode_patterns=%s", mode_patterns)) begin
        fail("mode change: +mode_patterns=FOLDER is missing");
        finish_run();
      end
      file = $fopen({mode_patterns, "/values.txt"}, "r");
      if (file == 0) begin
        fail($sformatf("mode change: cannot read %s/values.txt", mode_patterns));
        finish_run();
      end
      while ($fscanf(file, "%s %h", key, value) == 2) mode_values[key] = value;
      $fclose(file);
    endtask

    function bit [31:0] mode_value(string key);
      if (!mode_values.exists(key)) begin
        fail($sformatf("mode change: no value %s in the pattern folder", key));
        return '0;
      end
      return mode_values[key];
    endfunction

    // SHIFT
    // Both clocks are forced and rise together at 10 ns, as on a tester. Each
    // cycle falls, drives scan_in, compares scan_out just before the rising
    // edge and stays high. scan_en changes only while both clocks are high.
    task mode_enter();
      core_unchecked = 1'b1;
      cfg_unchecked = 1'b1;
      partner.links_defined = 1'b0;
      partner.power_up_low_edges = 0;
      do @(posedge clk); while (cfg_clk !== 1'b1);
      force clk = 1'b1;
      force cfg_clk = 1'b1;
      #2ns;
      scan_en = 1'b1;
      #3ns;
    endtask

    task mode_load(string name);
      int file;
      int cycles;
      bit [15:0] value_in;
      bit [15:0] expected;
      bit [15:0] care;
      int checked = 0;
      int wrong[16];
      int first_wrong[16];
      string failing = "";

      file = $fopen({mode_patterns, "/", name, ".txt"}, "r");
      if (file == 0 || $fscanf(file, "%d", cycles) != 1) begin
        fail($sformatf("mode change: cannot read load %s", name));
        finish_run();
      end
      for (int c = 0; c < 16; c++) begin
        wrong[c] = 0;
        first_wrong[c] = -1;
      end
      for (int t = 0; t < cycles; t++) begin
        if ($fscanf(file, "%h %h %h", value_in, expected, care) != 3) begin
          fail($sformatf("mode change: load %s ends at cycle %0d of %0d", name, t, cycles));
          finish_run();
        end
        force clk = 1'b0;
        force cfg_clk = 1'b0;
        scan_in = value_in;
        #4ns;
        for (int c = 0; c < 16; c++) begin
          if (care[c]) begin
            checked++;
            if (scan_out[c] !== expected[c]) begin
              if (wrong[c] == 0) first_wrong[c] = t;
              wrong[c]++;
            end
          end
        end
        #1ns;
        force clk = 1'b1;
        force cfg_clk = 1'b1;
        #5ns;
      end
      $fclose(file);

      for (int c = 0; c < 16; c++) begin
        if (wrong[c] > 0) begin
          failing = $sformatf("%s %0d", failing, c);
          $display("MODE scan %s chain %0d: %0d bits differ, the first at shift cycle %0d", name, c, wrong[c],
                   first_wrong[c]);
        end
      end
      if (failing == "") begin
        $display("SCAN %s PASS %0d bits", name, checked);
      end else begin
        $display("SCAN %s FAIL chains%s", name, failing);
        fail($sformatf("scan load %s differs on chains%s", name, failing));
      end
    endtask

    // RETURN TO FUNCTIONAL MODE
    // With both clocks high after the last edge, scan_en falls, the chosen
    // resets fall with it, and the clocks run on from their next fall.
    task mode_return(bit core_reset, bit cfg_reset);
      scan_en = 1'b0;
      if (core_reset) begin
        rst_n = 1'b0;
        core_unchecked = 1'b0;
      end
      if (cfg_reset) begin
        cfg_rst_n = 1'b0;
        cfg_unchecked = 1'b0;
      end
      #2ns;
      release clk;
      release cfg_clk;
    endtask

    // Counts cfg_ack rises while the bench makes no request, and checks that
    // cfg_rdata keeps its shifted value until the first one. The access can
    // be made only after the core reset, so no rise may come during it.
    task mode_watch_acks(int edges, bit check_rdata, bit [31:0] rdata, output int rises);
      bit previous = 1'b0;
      rises = 0;
      repeat (edges) begin
        @(posedge cfg_clk);
        if (cfg_req !== 1'b0) fail("mode change: cfg_req high while the acknowledges are counted");
        if (rises == 0 && check_rdata && cfg_ack === 1'b0 && cfg_rdata !== rdata) begin
          fail($sformatf("cfg_rdata reads %h after the return, the shift left %h", cfg_rdata, rdata));
          check_rdata = 1'b0;
        end
        if (cfg_ack === 1'b1 && !previous) begin
          rises++;
          if (rst_n !== 1'b1) fail("cfg_ack rose during rst_n after the return");
        end
        previous = (cfg_ack === 1'b1);
      end
    endtask

    // Returns with rst_n alone. The register clock side keeps its shifted
    // access, which the core side must make exactly once after the reset.
    task mode_core_reset_alone(bit check_rdata, bit [31:0] rdata, string when);
      int rises;
      mode_return(1'b1, 1'b0);
      fork
        begin
          repeat (8) @(negedge clk);
          rst_n = 1'b1;
        end
        mode_watch_acks(64, check_rdata, rdata, rises);
      join
      cfg_unchecked = 1'b0;
      if (rises != 1) fail($sformatf("cfg_ack rose %0d times without a request %s", rises, when));
    endtask

    task mode_report_intake(request_record probe, string when);
      $display("MODE %s: rst_n high at edge %0d, enable acknowledged at edge %0d, probe accepted at edge %0d",
               when, reset_high_cycle, enable_acknowledge_edge, probe.accept_cycle);
    endtask

    // TRAFFIC
    task mode_traffic(int count, string when);
      bit [45:0] hot[$];
      model.park_floor_check = 1'b0;
      model.handoff_check = 1'b0;
      for (int h = 0; h < 4; h++) hot.push_back(fresh_address());
      for (int k = 0; k < count; k++) begin
        bit [45:0] line = ($urandom_range(9, 0) < 2) ? hot[$urandom_range(3, 0)] : fresh_address();
        send(k % 2, new_request(line, random_vc(), partner_count()));
      end
      wait_quiescent();
      check_counters(when);
    endtask

    // The partner's buffers are below the default limits, so software must
    // write the limits after every reset.
    function void mode_partner_buffers(bit [31:0] limits);
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) partner.set_buffer(l, v, limits[8 * v +: 8], cycle + 1);
      end
    endfunction

    // The last access before a shift is fixed, so that the load can check the
    // handshake and register flops that it pushes out.
    task mode_settle(string load);
      wait_quiescent();
      reg_write(REG_WAITER_CAP, mode_value({"before_", load}));
    endtask

    task test_mode_change();
      request_record probe;
      bit [31:0] value;
      bit [31:0] kept;
      bit [15:0] address;

      watchdog_cycles = 60000;
      model.error_limit = 12;
      mode_read_values();

      // FUNCTIONAL TRAFFIC AFTER POWER-UP
      mode_partner_buffers(mode_value("credit_limit"));
      start_run();
      mode_traffic(300, "after power-up");
      mode_settle("shift_1");

      // SHIFT MODE
      mode_enter();
      for (int k = 1; k <= 7; k++) mode_load($sformatf("shift_%0d", k));

      // RETURN WITH BOTH RESETS
      // cfg_rst_n is sampled low at exactly four edges, and rst_n is first
      // sampled high after the fourth. The access in the first cycle after
      // cfg_rst_n waits for the core reset to end.
      mode_return(1'b1, 1'b1);
      repeat (4) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      fork
        begin
          @(negedge clk);
          rst_n = 1'b1;
        end
        reg_access(1'b1, REG_WAITER_CAP, 32'h0000_0093, value, 1'b1);
      join
      shadow[REG_WAITER_CAP] = 32'h93;
      probe = new_request(fresh_address(), 0, 0);
      enable_intake(probe, 1);
      mode_report_intake(probe, "both resets");
      mode_traffic(300, "after the return with both resets");
      check_quiet_registers("after the return with both resets");
      expect_shadow("after the return with both resets");

      // RST_N ALONE WITH AN ACCESS IN FLIGHT
      mode_settle("access_in_flight");
      mode_enter();
      mode_load("access_in_flight");
      mode_core_reset_alone(1'b1, mode_value("access_in_flight.rdata"), "after a return and rst_n alone");
      address = 16'(mode_value("access_in_flight.address"));
      shadow[address] = written_value(address, mode_value("access_in_flight.wdata"));
      model.masks_now = shadow_masks();
      model.masks_next = model.masks_now;
      reg_expect(address, shadow[address], "register written by the shifted access");
      expect_shadow("after a return and rst_n alone");

      // RST_N ALONE WITH A REQUEST SAMPLED AT THE PORT
      mode_settle("request_at_port");
      mode_enter();
      address = 16'(mode_value("request_at_port.address"));
      value = mode_value("request_at_port.wdata");
      cfg_req = 1'b0;
      cfg_write = 1'b1;
      cfg_addr = address;
      cfg_wdata = value;
      mode_load("request_at_port");
      mode_core_reset_alone(1'b0, '0, "after a return with a request at the port and rst_n alone");
      shadow[address] = written_value(address, value);
      model.masks_now = shadow_masks();
      model.masks_next = model.masks_now;
      reg_expect(address, shadow[address], "register written from the port in the first functional cycle");
      expect_shadow("after a return with a request at the port and rst_n alone");

      // CFG_RST_N ALONE
      // The core side keeps the shifted registers, and its outputs are not
      // defined until rst_n.
      mode_settle("core_kept");
      mode_enter();
      mode_load("core_kept");
      mode_return(1'b0, 1'b1);
      repeat (4) @(posedge cfg_clk);
      @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      reg_access(1'b0, REG_WAITER_CAP, '0, value, 1'b1);
      kept = mode_value("core_kept.030");
      if (value !== kept) fail($sformatf("WAITER_CAP reads %h after cfg_rst_n alone, the shift left %h", value, kept));
      foreach (shadow[register]) begin
        kept = mode_value($sformatf("core_kept.%03h", register));
        reg_expect(register, kept, "register after a return and cfg_rst_n alone");
      end

      // Then rst_n, with the intake enable waiting in it. The partner's
      // buffers are back at the default limits, so no limit is written, and
      // the bound after rst_n is the later one.
      mode_partner_buffers(DEFAULT_CREDIT_LIMIT);
      probe = new_request(fresh_address(), 0, 0);
      @(negedge clk);
      rst_n = 1'b0;
      core_unchecked = 1'b0;
      fork
        begin
          repeat (8) @(negedge clk);
          rst_n = 1'b1;
        end
        begin
          wait_cycles(2);
          reg_write(REG_CONTROL, 32'h1);
        end
        begin
          wait_cycles(2);
          @(posedge cfg_ack);
          offer_at(1, probe, enable_deadline(cycle));
        end
      join
      wait_accepted(probe, 200);
      if (probe.accept_cycle != ready_deadline) begin
        fail($sformatf("tag %0d offered for the first ready edge %0d was accepted at %0d", probe.tag, ready_deadline,
                       probe.accept_cycle));
      end
      mode_report_intake(probe, "cfg_rst_n alone, then rst_n");
      mode_traffic(300, "after cfg_rst_n alone and rst_n");
      check_quiet_registers("after cfg_rst_n alone and rst_n");
      expect_shadow("after cfg_rst_n alone and rst_n");
    endtask
