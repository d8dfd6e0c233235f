    // REGISTER LISTS
    function void writable_registers(ref bit [15:0] addresses[$]);
      addresses.delete();
      for (int j = 0; j < 8; j++) addresses.push_back(REG_LINK_MASK0 + 16'(4 * j));
      addresses.push_back(REG_WAITER_CAP);
      for (int l = 0; l < LINKS; l++) addresses.push_back(REG_CREDIT_LIMIT0 + 16'(4 * l));
      for (int l = 0; l < LINKS; l++) addresses.push_back(REG_REGION0 + 16'(4 * l));
      addresses.push_back(REG_ECC_INJECT);
    endfunction

    // Values that every writable register accepts without arming an injection.
    function bit [31:0] legal_value(bit [15:0] address, bit [31:0] pattern);
      if (address == REG_WAITER_CAP) return (pattern & 32'hFFFF_FE00) | 32'($urandom_range(256, 0));
      if (address == REG_ECC_INJECT) return pattern & ~32'h1;
      return pattern;
    endfunction

    task expect_shadow(string when);
      foreach (shadow[address]) begin
        bit [31:0] expected = shadow[address];
        reg_expect(address, expected, when);
      end
    endtask

    task restore_defaults();
      bit [15:0] addresses[$];
      writable_registers(addresses);
      foreach (addresses[k]) begin
        bit [31:0] value;
        case (1'b1)
          addresses[k] == REG_WAITER_CAP: value = DEFAULT_WAITER_CAP;
          addresses[k] >= REG_CREDIT_LIMIT0 && addresses[k] < REG_REGION0: value = DEFAULT_CREDIT_LIMIT;
          addresses[k] >= REG_REGION0 && addresses[k] < REG_ECC_INJECT: value = DEFAULT_REGION;
          addresses[k] == REG_ECC_INJECT: value = 0;
          default: begin
            masks_t masks = DEFAULT_MASKS;
            int j = (addresses[k] - REG_LINK_MASK0) / 4;
            value = (j < 2) ? masks.link[j] : (j < 5) ? masks.socket[j - 2] : masks.channel[j - 5];
          end
        endcase
        reg_write(addresses[k], value);
      end
      reg_write(REG_CONTROL, 32'h1);
    endtask

    task regport_traffic(int size, bit [45:0] hot);
      for (int k = 0; k < size; k++) begin
        bit [45:0] line = (k % 5 == 0) ? hot : fresh_address();
        send(k % 2, new_request(line, random_vc(), partner_count()));
      end
    endtask

    // Masks under which the line's link, socket and channel all differ from the given home.
    function masks_t masks_moving(bit [45:0] address, bit [7:0] home);
      masks_t masks;
      bit [7:0] moved;
      do begin
        for (int j = 0; j < 2; j++) masks.link[j] = $urandom;
        for (int j = 0; j < 3; j++) masks.socket[j] = $urandom;
        for (int j = 0; j < 3; j++) masks.channel[j] = $urandom;
        moved = hash_of(address, masks);
      end while (moved[1:0] == home[1:0] || moved[4:2] == home[4:2] || moved[7:5] == home[7:5]);
      return masks;
    endfunction

    task write_masks(masks_t masks);
      for (int j = 0; j < 2; j++) reg_write(REG_LINK_MASK0 + 16'(4 * j), masks.link[j]);
      for (int j = 0; j < 3; j++) reg_write(REG_SOCKET_MASK0 + 16'(4 * j), masks.socket[j]);
      for (int j = 0; j < 3; j++) reg_write(REG_CHANNEL_MASK0 + 16'(4 * j), masks.channel[j]);
    endtask

    function void expect_home(request_record request, bit [7:0] home, string what);
      if (request.flit_hash != home) begin
        fail($sformatf("%s: tag %0d link/socket/channel %0d/%0d/%0d, expected %0d/%0d/%0d", what, request.tag,
                       request.flit_hash[1:0], request.flit_hash[4:2], request.flit_hash[7:5],
                       home[1:0], home[4:2], home[7:5]));
      end
    endfunction

    // REGISTER PORT
    task test_regport();
      bit [15:0] addresses[$];
      bit [15:0] unmapped[$];
      bit [31:0] patterns[$];
      bit [31:0] value;
      bit [45:0] line;
      request_record head;
      request_record batch[$];

      watchdog_cycles = 120000;
      start_run(1'b0);

      // DEFAULTS
      // Intake stays closed after power-up until software enables it.
      expect_shadow("default");
      check_quiet_registers("after reset");
      reg_expect(REG_ID, 32'(model.ct_entries), "ID");
      enable_intake();
      reg_expect(REG_STATUS, expected_status(), "STATUS with intake enabled");

      // DISTINCT VALUES IN EVERY REGISTER
      writable_registers(addresses);
      foreach (addresses[k]) begin
        value = $urandom;
        if (addresses[k] >= REG_REGION0 && addresses[k] < REG_ECC_INJECT) begin
          value = {8'($urandom), 8'($urandom_range(42, 1)), 8'($urandom_range(42, 1)), 8'($urandom_range(42, 1))};
        end
        reg_write(addresses[k], legal_value(addresses[k], value));
      end
      expect_shadow("after distinct writes");

      // PATTERNS
      patterns = '{32'hFFFF_FFFF, 32'h0000_0000, 32'hA5A5_A5A5, 32'h5A5A_5A5A, 32'h0102_0408, $urandom};
      foreach (addresses[k]) begin
        foreach (patterns[p]) begin
          reg_write(addresses[k], legal_value(addresses[k], patterns[p]));
          value = shadow[addresses[k]];
          reg_expect(addresses[k], value, "pattern readback");
        end
      end
      expect_shadow("after the patterns");

      // READ-ONLY REGISTERS IGNORE WRITES
      reg_write(REG_ID, 32'h0);
      reg_write(REG_STATUS, 32'hFFFF_FFFF);
      reg_write(REG_OCCUPANCY, 32'hFFFF_FFFF);
      reg_expect(REG_ID, 32'(model.ct_entries), "ID after a write");
      reg_expect(REG_STATUS, expected_status(), "STATUS after a write");
      reg_expect(REG_OCCUPANCY, 32'h0, "OCCUPANCY after a write");

      // UNMAPPED ADDRESSES
      unmapped = '{16'h000C, 16'h0034, 16'h0038, 16'h003C, 16'h0064, 16'h0068, 16'h007C, 16'h00A8, 16'h00AC,
                   16'h00B4, 16'h00FC, 16'h0100, 16'h0104, 16'h0204, 16'h1010, 16'h1030, 16'h8004, 16'h8060, 16'hFFFC};
      foreach (unmapped[k]) reg_write(unmapped[k], 32'hFFFF_FFFF);
      foreach (unmapped[k]) reg_expect(unmapped[k], 32'h0, "unmapped address");
      expect_shadow("after writes to unmapped addresses");

      // LOW ADDRESS BITS
      reg_write(REG_WAITER_CAP | 16'h1, 32'd17);
      reg_expect(REG_WAITER_CAP | 16'h2, 32'd17, "WAITER_CAP through address bits 1:0");
      reg_expect(REG_LINK_MASK0 | 16'h3, shadow[REG_LINK_MASK0], "LINK_MASK0 through address bits 1:0");
      restore_defaults();
      expect_shadow("after restoring defaults");

      // INTAKE ENABLE
      reg_write(REG_CONTROL, 32'hFFFF_FFFE);
      reg_expect(REG_CONTROL, 32'h0, "CONTROL after disabling intake");
      reg_expect(REG_STATUS, expected_status(), "STATUS with intake disabled");
      batch.delete();
      for (int k = 0; k < 8; k++) begin
        batch.push_back(new_request(fresh_address(), k % 3, 0));
        send(k % 2, batch[k]);
      end
      wait_cycles(100);
      foreach (batch[k]) if (batch[k].accepted) fail("request accepted with intake disabled");
      reg_write(REG_CONTROL, 32'h1);
      wait_quiescent();
      line = fresh_address();
      regport_traffic(400, line);
      wait_cycles(60);
      reg_write(REG_CONTROL, 32'h0);
      wait_cycles(40);
      wait_outstanding_zero();
      if (pending[0].size() + pending[1].size() == 0) fail("intake disable came too late to test");
      reg_expect(REG_OCCUPANCY, 32'h0, "OCCUPANCY with intake disabled and drained");
      reg_write(REG_CONTROL, 32'h1);
      wait_quiescent();
      check_counters("after the intake enable cases");

      // COUNTERS CLEAR ON WRITE
      for (int k = 0; k < 10; k++) reg_write(REG_ACCEPTED + 16'(4 * k), $urandom);
      check_counters("after clearing every counter");
      open_line(1, 0, 2, line, head);
      for (int k = 0; k < 3; k++) send(k % 2, new_request(line, k % 3, 0));
      for (int k = 0; k < 5; k++) begin
        if (!partner.inject(k % RESPONSE_CHANNELS, response_word(6'(40 + k), 1'b0, 25'($urandom)), cycle + 4 + k)) fail("bench could not place a response");
      end
      wait_cycles(50);
      respond_all(head, cycle + 4);
      partner.automatic_responses(line);
      regport_traffic(120, line);
      wait_quiescent();
      check_counters("after counted traffic");

      // A COUNTER CLEARED DURING TRAFFIC
      // The clear lands somewhere between the request and its acknowledge, and once.
      begin
        longint before_write;
        longint at_acknowledge;
        regport_traffic(600, fresh_address());
        wait_cycles(50);
        before_write = model.accepted;
        reg_access(1'b1, REG_ACCEPTED, $urandom, value);
        at_acknowledge = accepted_at_acknowledge;
        wait_quiescent();
        reg_expect_range(REG_ACCEPTED, model.accepted - at_acknowledge, model.accepted - before_write,
                         "ACCEPTED cleared during traffic");
        reg_write(REG_ACCEPTED, 0);
      end

      // HASH MASKS CHANGED DURING TRAFFIC
      regport_traffic(500, fresh_address());
      for (int j = 0; j < 8; j++) reg_write(REG_LINK_MASK0 + 16'(4 * j), $urandom);
      wait_quiescent();
      for (int k = 0; k < 40; k++) send(k % 2, new_request(address_for_link(k % LINKS), k % 3, partner_count()));
      wait_quiescent();
      regport_traffic(300, fresh_address());
      restore_defaults();
      wait_quiescent();

      // A LINE KEEPS THE HOME OF ITS FIRST REQUEST ACROSS A MASK CHANGE
      // Once the write is acknowledged, a request parked behind the line's head still goes
      // to the head's link, socket and channel. After the line's entry is freed, a new
      // request to the line takes the new masks.
      begin
        masks_t moved;
        request_record parked;
        request_record later;
        open_line(0, 1, 1, line, head);
        moved = masks_moving(line, head.flit_hash);
        write_masks(moved);
        parked = new_request(line, 2, 0);
        send(1, parked);
        wait_accepted(parked);
        wait_cycles(20);
        if (parked.issued) fail("request to a line in flight issued before the line's head completed");
        respond(head, 0, cycle + 4);
        wait_released(parked);
        expect_home(parked, head.flit_hash, "request parked across a mask change");
        later = new_request(line, 0, 0);
        send(0, later);
        wait_released(later);
        expect_home(later, hash_of(line, moved), "request to the line after its entry was freed");
        partner.automatic_responses(line);
      end

      // SEVERAL MASKS CHANGED TOGETHER WITH INTAKE DISABLED
      begin
        masks_t moved;
        request_record waiting[$];
        open_line(2, 0, 1, line, head);
        moved = masks_moving(line, head.flit_hash);
        reg_write(REG_CONTROL, 32'h0);
        waiting.push_back(new_request(line, 1, 0));
        for (int k = 0; k < 15; k++) waiting.push_back(new_request(fresh_address(), k % 3, partner_count()));
        foreach (waiting[k]) send(k % 2, waiting[k]);
        write_masks(moved);
        foreach (waiting[k]) begin
          if (waiting[k].accepted) fail($sformatf("tag %0d accepted with intake disabled for the mask writes", waiting[k].tag));
        end
        reg_write(REG_CONTROL, 32'h1);
        foreach (waiting[k]) wait_accepted(waiting[k]);
        wait_cycles(20);
        if (waiting[0].issued) fail("request to a line in flight issued before the line's head completed");
        respond(head, 0, cycle + 4);
        foreach (waiting[k]) wait_released(waiting[k]);
        expect_home(waiting[0], head.flit_hash, "request parked after masks changed together");
        for (int k = 1; k < waiting.size(); k++) begin
          expect_home(waiting[k], hash_of(waiting[k].address, moved), "new line after masks changed together");
        end
        partner.automatic_responses(line);
      end
      restore_defaults();
      wait_quiescent();

      // CAP CHANGES APPLY TO THE NEXT PARK
      reg_write(REG_WAITER_CAP, 1);
      line = address_for_link(2);
      partner.hold_responses(line);
      head = new_request(line, 0, 1);
      send(0, head);
      wait_issued(head);
      for (int k = 0; k < 4; k++) send(0, new_request(line, k % 3, 0));
      wait_cycles(40);
      check_occupancy(1, 1, "with a cap of one");
      reg_write(REG_WAITER_CAP, 3);
      wait_cycles(40);
      check_occupancy(1, 3, "after raising the cap to three");
      partner.release_responses(line);
      wait_quiescent();
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);

      check_quiet_registers("at the end of the register run");
      expect_shadow("at the end of the register run");
    endtask

    // REQUEST CROSSING
    // The cfg_clk edge at which a request leaves for the core side is taken from a plain
    // read, less the acknowledge's own crossing. A netlist simulation can sample cfg_req
    // a cfg_clk cycle later than the RTL does, so a fixed count would misplace a reset.
    task measure_request_edges(output int edges);
      bit [31:0] unused;
      longint start_edge;

      repeat (2) @(negedge cfg_clk);
      start_edge = cfg_cycle;
      reg_access(1'b0, REG_ID, '0, unused, 1'b1);
      edges = int'(acknowledge_rise_cfg_edge - start_edge) - ACK_RETURN_EDGES;
      if (trace) $display("trace %0d register request reaches the core side %0d cfg_clk edges after cfg_req", cycle, edges);
    endtask

    // A READ RACING A CORE RESET
    // The core side reads the register at the third clk edge after the request leaves
    // the cfg_clk side. rst_n is first sampled low a given number of clk edges later, by
    // which time the acknowledge has started crossing. The read must return the value
    // that the register held, whether cfg_ack rises during the reset or after it.
    task read_racing_reset(bit [15:0] address, bit [31:0] value, int delay, int length, output bit acknowledged_in_reset);
      bit [31:0] read_value;
      int request_edges;
      longint read_edge;
      longint low_edge;

      measure_request_edges(request_edges);
      reg_write(address, value);
      repeat (2) @(negedge cfg_clk);
      fork
        reg_access(1'b0, address, '0, read_value, 1'b1);
        begin
          repeat (request_edges) @(posedge cfg_clk);
          read_edge = cycle + 3;
          low_edge = read_edge + delay;
          wait_until_cycle(low_edge - 2);
          core_reset(length);
        end
      join
      acknowledged_in_reset = acknowledge_edge < low_edge + length;
      if (read_value !== value) begin
        fail($sformatf("read of %h returned %h, expected %h: rst_n low %0d cycles after the read for %0d cycles, cfg_ack %0d cycles after rst_n fell",
                       address, read_value, value, delay, length, acknowledge_edge - low_edge));
      end
    endtask

    // A READ ACROSS A RESET WITH CLK STOPPED
    // Read A is made by the core side, and rst_n is sampled low ten edges later. clk is
    // held low from the edge after the reset acts, before the core side can see A's
    // request fall, so A is acknowledged while clk is stopped. Read B starts with clk
    // still stopped and reaches the core side only after the reset, so it must return
    // the reset value and not A's data.
    task read_across_stopped_clock();
      bit [31:0] first_value;
      bit [31:0] second_value;
      int request_edges;
      longint read_edge;
      longint low_edge;

      measure_request_edges(request_edges);
      reg_write(REG_WAITER_CAP, 5);
      reg_expect(REG_WAITER_CAP, 5, "WAITER_CAP before a reset with clk stopped");
      repeat (2) @(negedge cfg_clk);
      fork
        reg_access(1'b0, REG_WAITER_CAP, '0, first_value, 1'b1);
        begin
          repeat (request_edges) @(posedge cfg_clk);
          read_edge = cycle + 3;
          low_edge = read_edge + 10;
          wait_until_cycle(low_edge - 1);
          rst_n = 1'b0;
          wait_until_cycle(low_edge + 3);
          clock_stopped = 1'b1;
        end
      join
      if (acknowledge_edge < low_edge + 3) fail("bench read acknowledged before clk stopped");
      if (first_value !== 5) fail($sformatf("WAITER_CAP read before the reset returned %h, expected 5", first_value));

      fork
        reg_access(1'b0, REG_LINK_MASK0, '0, second_value);
        begin
          repeat (24) @(posedge cfg_clk);
          clock_stopped = 1'b0;
          wait_cycles(8);
          rst_n = 1'b1;
        end
      join
      if (second_value !== DEFAULT_MASKS.link[0]) begin
        fail($sformatf("LINK_MASK0 read started with clk stopped in rst_n returned %h, expected %h", second_value,
                       DEFAULT_MASKS.link[0]));
      end
      reg_expect(REG_WAITER_CAP, DEFAULT_WAITER_CAP, "WAITER_CAP after a reset with clk stopped");
      enable_intake();
    endtask

    // CORE RESET ALONE
    task test_core_reset();
      request_record batch[$];
      request_record aside[$];
      request_record probe;
      request_record late;
      bit [45:0] held_lines[$];
      bit [45:0] line;
      bit [31:0] value;

      watchdog_cycles = 60000;

      // POWER-UP WITH 16 VC0 BUFFERS ON LINK 0
      // The cache offers on both ports from the first cycle after the reset. Nothing may
      // be accepted before the enabling write, and the partner, which keeps every flit,
      // must then receive exactly the 16 that the written limit allows.
      partner.set_buffer(0, 0, 16, 1);
      partner.hold_credits(0, 0);
      for (int k = 0; k < 24; k++) begin
        batch.push_back(new_request(address_for_link(0), 0, 0));
        send(k % 2, batch[k]);
      end
      start_run(1'b0);
      wait_until_cycle(reset_high_cycle + DRAIN_CYCLES + 1);
      reg_expect(REG_CONTROL, 32'h0, "CONTROL after power-up");
      reg_expect(REG_STATUS, 32'h0, "STATUS after power-up with intake closed");
      if (model.accepted != 0) fail($sformatf("%0d requests accepted after power-up before intake was enabled", model.accepted));
      enable_intake();
      for (int p = 0; p < 2; p++) begin
        if (!batch[p].accepted || batch[p].accept_cycle > ready_deadline) begin
          fail($sformatf("port %0d request offered since power-up not accepted by edge %0d", p, ready_deadline));
        end
      end
      wait_all_accepted();
      wait_cycles(60);
      expect_issued(batch, 16, "link 0 VC 0 after power-up with a limit of 16");
      if (partner.occupancy[0][0] != 16) fail($sformatf("link 0 VC 0 partner holds %0d flits, expected 16", partner.occupancy[0][0]));
      unblock_vc(0, 0);
      foreach (batch[k]) wait_released(batch[k]);
      wait_quiescent();

      // MID-TRAFFIC RESET WITH 16 VC0 BUFFERS ON LINK 0
      // Returns trickle back, so link 0 VC 0 stays at its limit of 16 while the other
      // links run. After rst_n the partner lets its flits go within the drain and then
      // keeps every later flit, so a VC reopened at the default limit of 32 would overrun
      // it. The rest of the traffic is set aside, so that port 1 is idle for the probe at
      // the first edge at which both ports must be ready.
      batch.delete();
      partner.hold_credits(0, 0);
      for (int k = 0; k < 96; k++) begin
        batch.push_back(new_request(address_for_link(0), 0, 0));
        send(k % 2, batch[k]);
        send(1 - k % 2, new_request(address_for_link(1 + k % 3), random_vc(), partner_count()));
      end
      for (int k = 0; k < 40; k++) begin
        wait_cycles(6);
        partner.return_held(0, 0, 1);
      end
      wait_cycles(12);
      if (partner.occupancy[0][0] != 16) begin
        fail($sformatf("link 0 VC 0 partner holds %0d flits when rst_n falls, expected 16", partner.occupancy[0][0]));
      end
      core_reset(4);
      for (int p = 0; p < 2; p++) begin
        foreach (pending[p][k]) aside.push_back(pending[p][k]);
        pending[p].delete();
      end
      unblock_vc(0, 0);
      wait_cycles(40);
      if (partner.occupancy[0][0] != 0) fail($sformatf("link 0 VC 0 partner still holds %0d flits in the drain", partner.occupancy[0][0]));
      partner.hold_credits(0, 0);
      batch.delete();
      probe = new_request(address_for_link(0), 0, 0);
      batch.push_back(probe);
      offer_at(0, probe, reset_high_cycle + DRAIN_CYCLES + 1);
      for (int k = 0; k < 23; k++) begin
        batch.push_back(new_request(address_for_link(0), 0, 0));
        send(0, batch[$]);
      end
      wait_cycles(2);
      reg_expect(REG_CONTROL, 32'h0, "CONTROL after rst_n in mid-traffic");
      reg_expect(REG_STATUS, 32'h0, "STATUS after the drain with intake closed");
      if (probe.accepted) fail($sformatf("tag %0d offered in the first cycle after the drain accepted with intake closed", probe.tag));
      if (model.accepted != 0) fail($sformatf("%0d requests accepted after rst_n before intake was enabled", model.accepted));
      late = new_request(address_for_link(0), 0, 0);
      batch.push_back(late);
      enable_intake(late, 1);
      if (probe.accept_cycle > ready_deadline) fail($sformatf("tag %0d offered since the drain accepted after edge %0d", probe.tag, ready_deadline));
      wait_all_accepted();
      wait_cycles(60);
      expect_issued(batch, 16, "link 0 VC 0 after a mid-traffic rst_n with a limit of 16");
      if (partner.occupancy[0][0] != 16) fail($sformatf("link 0 VC 0 partner holds %0d flits, expected 16", partner.occupancy[0][0]));
      unblock_vc(0, 0);
      foreach (batch[k]) wait_released(batch[k]);
      foreach (aside[k]) send(k % 2, aside[k]);
      foreach (aside[k]) wait_released(aside[k]);
      wait_quiescent();
      reg_write(REG_CREDIT_LIMIT0, DEFAULT_CREDIT_LIMIT);
      check_quiet_registers("after the reset with 16 VC0 buffers");

      // A partner buffer of 8 on link 0 VC 0, full when rst_n falls. Its credits come back
      // during the reset and are dropped. The limit returns to its default with rst_n, so
      // software writes it again before it enables intake.
      batch.delete();
      reg_write(REG_CREDIT_LIMIT0, 32'h0020_2008);
      for (int k = 0; k < 8; k++) begin
        batch.push_back(new_request(address_for_link(0), 0, 1));
        partner.hold_responses(batch[k].address);
        send(k % 2, batch[k]);
      end
      for (int k = 0; k < 20; k++) send(k % 2, new_request(address_for_link(1 + k % 3), random_vc(), partner_count()));
      partner.hold_credits(0, 0);
      foreach (batch[k]) wait_issued(batch[k]);
      core_reset(4);
      foreach (batch[k]) partner.release_responses(batch[k].address);
      unblock_vc(0, 0);
      for (int k = 0; k < 2 * INDEX_SPACE; k++) begin
        void'(partner.inject(k % RESPONSE_CHANNELS, response_word(6'(k), 1'(k / INDEX_SPACE), 25'($urandom)),
                             cycle + 20 + k / RESPONSE_CHANNELS));
      end
      @(negedge cfg_clk);
      reg_access(1'b0, REG_STATUS, 0, value, 1'b1);
      if (value !== 32'h2) fail($sformatf("STATUS reads %h during the drain, expected 2", value));
      partner.hold_credits(0, 0);
      batch.delete();
      for (int k = 0; k < 20; k++) begin
        batch.push_back(new_request(address_for_link(0), 0, 0));
        send(k % 2, batch[k]);
      end
      enable_intake();
      expect_shadow("after rst_n");
      wait_cycles(100);
      expect_issued(batch, 8, "link 0 VC 0 after a reset with a partner buffer of 8");
      unblock_vc(0, 0);
      wait_quiescent();
      check_quiet_registers("after rst_n");
      reg_write(REG_CREDIT_LIMIT0, DEFAULT_CREDIT_LIMIT);
      check_counters("after the first reset case");

      // Link 0 is idle with sixteen flits of each VC whose credits the partner never
      // sends. The partner is not reset and sends nothing after the drain, and every
      // link and VC must still issue up to its limit.
      for (int v = 0; v < VCS; v++) begin
        partner.hold_credits(0, v);
        batch.delete();
        for (int k = 0; k < 16; k++) begin
          batch.push_back(new_request(address_for_link(0), v, 0));
          send(k % 2, batch[k]);
        end
        foreach (batch[k]) wait_released(batch[k]);
      end
      wait_cycles(20);
      core_reset(4);
      for (int v = 0; v < VCS; v++) partner.discard_buffer(0, v);
      enable_intake();
      every_vc_to_limit("after rst_n with credits never returned");
      wait_quiescent();
      check_quiet_registers("after rst_n with credits never returned");

      // A long reset with register accesses waiting in it.
      reg_write(REG_LINK_MASK1, 32'h1234_5678);
      for (int k = 0; k < 4; k++) begin
        line = address_for_link(k);
        held_lines.push_back(line);
        partner.hold_responses(line);
        send(k % 2, new_request(line, k % 3, 2));
        for (int w = 0; w < 12; w++) send(w % 2, new_request(line, random_vc(), partner_count()));
      end
      for (int k = 0; k < 60; k++) send(k % 2, new_request(fresh_address(), random_vc(), partner_count()));
      wait_cycles(150);
      reg_write(REG_CONTROL, 32'h0);
      model.park_floor_check = 1'b0;
      model.handoff_check = 1'b0;
      fork
        begin
          core_reset(300);
          foreach (held_lines[k]) partner.release_responses(held_lines[k]);
        end
        begin
          wait_cycles(40);
          reg_expect(REG_LINK_MASK1, DEFAULT_MASKS.link[1], "LINK_MASK1 read during rst_n");
          reg_write(REG_WAITER_CAP, 7);
        end
      join
      enable_intake();
      expect_shadow("after a long rst_n");
      wait_quiescent();
      check_quiet_registers("after a long rst_n");

      // Reads made shortly before rst_n falls, with long and short resets.
      begin
        int in_reset = 0;
        int lengths[2] = '{48, 4};
        foreach (lengths[n]) begin
          for (int delay = 10; delay <= 16; delay += 2) begin
            bit acknowledged;
            if (delay % 4 == 2) read_racing_reset(REG_WAITER_CAP, 32'hB4, delay, lengths[n], acknowledged);
            else read_racing_reset(REG_CREDIT_LIMIT0 + 16'(4 * 2), 32'h00D3_D18C, delay, lengths[n], acknowledged);
            in_reset += acknowledged;
          end
        end
        if (in_reset == 0 || in_reset == 8) fail($sformatf("bench reads racing rst_n: %0d of 8 acknowledged during the reset", in_reset));
        reg_write(REG_CREDIT_LIMIT0 + 16'(4 * 2), DEFAULT_CREDIT_LIMIT);
        enable_intake();
      end
      read_across_stopped_clock();

      // Mid-traffic reset with responses as late as the partner's longest.
      model.park_floor_check = 1'b0;
      model.handoff_check = 1'b0;
      partner.response_latest = 100;
      for (int k = 0; k < 600; k++) begin
        bit [45:0] address = (k % 7 == 0) ? line : fresh_address();
        send(k % 2, new_request(address, random_vc(), partner_count()));
      end
      wait_cycles(180);
      core_reset(4);
      enable_intake();
      wait_quiescent();
      partner.response_latest = 16;
      check_quiet_registers("at the end of the core reset run");
    endtask

    // REGISTER CLOCK RESET ALONE
    task test_cfg_reset();
      bit [45:0] warm[$];
      bit [31:0] value;

      watchdog_cycles = 80000;
      start_run();
      model.park_floor_check = 1'b0;
      model.handoff_check = 1'b0;
      for (int h = 0; h < 8; h++) warm.push_back(fresh_address());
      offer_gap_percent[0] = 30;
      offer_gap_percent[1] = 30;
      for (int k = 0; k < 2400; k++) begin
        bit [45:0] line = ($urandom_range(9, 0) < 3) ? warm[$urandom_range(7, 0)] : fresh_address();
        send(k % 2, new_request(line, random_vc(), partner_count()));
      end

      for (int k = 0; k < 16; k++) begin
        int variant = k % 4;
        bit write = (k / 4) % 2 == 0;
        bit [15:0] address = write ? REG_WAITER_CAP : REG_ID;
        bit [31:0] first_value = 20 + k;
        bit [31:0] second_value = 40 + k;

        // Interrupted access
        @(negedge cfg_clk);
        cfg_req = 1'b1;
        cfg_write = write;
        cfg_addr = address;
        cfg_wdata = first_value;
        case (variant)
          0: repeat (1 + k % 3) @(negedge cfg_clk);
          1, 2: begin
            while (cfg_ack !== 1'b1) @(posedge cfg_clk);
            @(negedge cfg_clk);
            if (variant == 2) begin
              cfg_req = 1'b0;
              @(negedge cfg_clk);
            end
          end
          default: begin
            while (cfg_ack !== 1'b1) @(posedge cfg_clk);
            @(negedge cfg_clk);
            cfg_req = 1'b0;
            while (cfg_ack !== 1'b0) @(posedge cfg_clk);
            @(negedge cfg_clk);
          end
        endcase
        cfg_rst_n = 1'b0;
        cfg_req = 1'b0;
        cfg_addr = 16'($urandom);
        cfg_wdata = $urandom;
        repeat (4 + k % 3) @(negedge cfg_clk);

        // Access in the first cycle after the reset
        cfg_rst_n = 1'b1;
        ack_late_allowance = 48;
        if (write) begin
          reg_access(1'b1, REG_WAITER_CAP, second_value, value, 1'b1);
          shadow[REG_WAITER_CAP] = second_value;
          reg_expect(REG_WAITER_CAP, second_value, "WAITER_CAP after an interrupted write");
        end else begin
          reg_access(1'b0, REG_LINK_MASK1, 0, value, 1'b1);
          if (value !== shadow[REG_LINK_MASK1]) fail($sformatf("LINK_MASK1 reads %h after an interrupted read", value));
        end
        wait_cycles($urandom_range(200, 20));
      end

      offer_gap_percent[0] = 0;
      offer_gap_percent[1] = 0;
      wait_quiescent();
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);
      check_quiet_registers("at the end of the register reset run");
      expect_shadow("at the end of the register reset run");
    endtask
