    // WORKLOAD
    task test_workload();
      request_record batch[$];
      request_record first[$];
      bit [45:0] hot[$];
      real intake_rate;
      real random_rate;
      real park_rate;
      real steady_rate;

      watchdog_cycles = 60000;
      start_run();

      // Distinct lines, links taken in turn.
      for (int k = 0; k < 2000; k++) batch.push_back(new_request(address_for_link(k % LINKS), random_vc(), partner_count()));
      measure_intake(batch, intake_rate);
      wait_quiescent();

      // Distinct lines, links at random.
      batch.delete();
      for (int k = 0; k < 2000; k++) batch.push_back(new_request(fresh_address(), random_vc(), partner_count()));
      measure_intake(batch, random_rate);
      wait_quiescent();
      check_counters("after the intake windows");

      // Park burst over sixteen hot lines whose first requests wait for held responses.
      for (int h = 0; h < 16; h++) begin
        hot.push_back(address_for_link(h % LINKS));
        partner.hold_responses(hot[h]);
        first.push_back(new_request(hot[h], random_vc(), 1 + h % 3));
        send(h % 2, first[h]);
      end
      foreach (first[h]) wait_issued(first[h]);
      batch.delete();
      for (int k = 0; k < 200; k++) batch.push_back(new_request(hot[k % 16], random_vc(), partner_count()));
      measure_intake(batch, park_rate);
      wait_cycles(40);
      check_occupancy(16, 200, "during the park burst");
      reg_expect(REG_PARKED, 200, "PARKED after the park burst");
      foreach (hot[h]) partner.release_responses(hot[h]);
      wait_quiescent();

      // Steady parking over eight hot lines, several times the store's size.
      model.park_floor_check = 1'b0;
      model.handoff_check = 1'b0;
      hot.delete();
      for (int h = 0; h < 8; h++) hot.push_back(address_for_link(h % LINKS));
      batch.delete();
      for (int k = 0; k < 1200; k++) batch.push_back(new_request(hot[k % 8], random_vc(), partner_count()));
      measure_intake(batch, steady_rate);
      wait_quiescent();
      check_quiet_registers("at the end of the workload");

      $display("FIGURE intake_per_cycle %0.3f", intake_rate);
      $display("FIGURE random_intake_per_cycle %0.3f", random_rate);
      $display("FIGURE park_intake_per_cycle %0.3f", park_rate);
      $display("FIGURE steady_park_intake_per_cycle %0.3f", steady_rate);
    endtask

    // LATENCY
    task test_latency();
      int worst_issue = 0;
      int worst_loop = 0;

      watchdog_cycles = 30000;
      start_run();

      // Empty issue on every link and VC.
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) begin
          request_record probe = new_request(address_for_link(l), v, (l + v) % 3);
          send((l + v) % 2, probe);
          wait_released(probe);
          if (probe.flit_cycle - probe.accept_cycle > worst_issue) worst_issue = int'(probe.flit_cycle - probe.accept_cycle);
          wait_cycles(8);
        end
      end

      // Release loop, from the last snoop response to the waiter's flit.
      for (int l = 0; l < LINKS; l++) begin
        for (int w = 0; w < VCS; w++) begin
          bit [45:0] line = address_for_link(l);
          request_record head = new_request(line, (w + 1) % VCS, 1 + (l + w) % 3);
          request_record waiter = new_request(line, w, 0);
          longint last_edge;
          partner.manual_responses(line);
          send(l % 2, head);
          wait_issued(head);
          send(1 - l % 2, waiter);
          wait_accepted(waiter);
          wait_cycles(24);
          last_edge = cycle + 4;
          for (int k = 0; k < head.count; k++) begin
            if (!partner.inject(k, response_word(6'(head.index), head.generation, 25'($urandom)), last_edge - k)) begin
              fail("bench could not place a latency probe response");
            end
          end
          wait_issued(waiter);
          if (waiter.flit_cycle - last_edge > worst_loop) worst_loop = int'(waiter.flit_cycle - last_edge);
          wait_released(waiter);
          partner.automatic_responses(line);
          wait_cycles(8);
        end
      end

      // NEW LINE BESIDE A HAND-OFF
      // A new line for the waiter's link and VC is accepted from three cycles before the
      // head's last response up to the edge that samples it, so that it looks up while
      // the hand-off may reserve its slot. The region is empty, so no admission rule holds
      // the new line, and its flit is written ahead of the waiter's.
      for (int l = 0; l < LINKS; l++) begin
        for (int w = 0; w < VCS; w++) begin
          for (int offset = -3; offset <= 0; offset++) begin
            bit [45:0] line = address_for_link(l);
            request_record head = new_request(line, (w + 1) % VCS, 1);
            request_record waiter = new_request(line, w, 0);
            request_record probe = new_request(address_for_link(l), w, 0);
            longint last_edge;
            partner.manual_responses(line);
            send(0, head);
            wait_issued(head);
            send(1, waiter);
            wait_accepted(waiter);
            wait_cycles(8);
            last_edge = cycle + 8;
            respond(head, 0, last_edge);
            offer_at(l % 2, probe, last_edge + offset);
            wait_released(waiter);
            wait_released(probe);
            expect_empty_issue(probe, last_edge + offset,
                               $sformatf("new line beside a hand-off on link %0d VC %0d, offset %0d", l, w, offset));
            partner.automatic_responses(line);
            wait_cycles(8);
          end
        end
      end

      if (worst_issue > 6) fail($sformatf("empty issue took %0d cycles, at most 6 allowed", worst_issue));
      if (worst_loop > 7) fail($sformatf("release loop took %0d cycles, at most 7 allowed", worst_loop));
      wait_quiescent();
      check_quiet_registers("at the end of the latency run");
      $display("FIGURE release_loop_cycles %0d", worst_loop);
      $display("FIGURE empty_issue_cycles %0d", worst_issue);
    endtask

    // RANDOM TRAFFIC
    task random_register_event();
      int l = $urandom_range(LINKS - 1, 0);
      case ($urandom_range(7, 0))
        0: reg_write(REG_WAITER_CAP, $urandom_range(16, 1));
        1: reg_write(REG_CREDIT_LIMIT0 + 16'(4 * l), {8'd0, 8'($urandom_range(40, 2)), 8'($urandom_range(40, 2)),
                                                    8'($urandom_range(40, 2))});
        2: reg_write(REG_LINK_MASK0 + 16'(4 * $urandom_range(7, 0)), $urandom);
        3: reg_write(REG_REGION0 + 16'(4 * l), {8'd0, 8'($urandom_range(42, 1)), 8'($urandom_range(42, 1)),
                                               8'($urandom_range(42, 1))});
        4: reg_write(REG_REGION0 + 16'(4 * l), {8'($urandom), 8'($urandom_range(80, 0)), 8'($urandom_range(80, 0)),
                                               8'($urandom_range(80, 0))});
        5: begin
          reg_write(REG_CONTROL, 32'h0);
          wait_cycles($urandom_range(120, 20));
          reg_write(REG_CONTROL, 32'h1);
        end
        default: wait_cycles($urandom_range(60, 1));
      endcase
    endtask

    // Caps stay at 16 or below, so twelve warm lines never fill the waiter store.
    task test_random();
      bit [45:0] warm[$];
      bit held[LINKS][VCS];

      watchdog_cycles = 120000;
      start_run();
      model.park_floor_check = 1'b0;
      model.handoff_check = 1'b0;
      for (int h = 0; h < 12; h++) warm.push_back(fresh_address());
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) held[l][v] = 1'b0;
      end

      for (int round = 0; round < 24; round++) begin
        int size = $urandom_range(160, 40);
        partner.response_latest = $urandom_range(60, 6);
        offer_gap_percent[0] = $urandom_range(60, 0);
        offer_gap_percent[1] = $urandom_range(60, 0);
        for (int k = 0; k < size; k++) begin
          bit [45:0] line = ($urandom_range(9, 0) < 4) ? warm[$urandom_range(11, 0)] : fresh_address();
          int count = ($urandom_range(9, 0) < 7) ? 0 : $urandom_range(5, 1);
          send($urandom_range(1, 0), new_request(line, random_vc(), count));
        end
        for (int e = 0; e < 3; e++) begin
          int l = $urandom_range(LINKS - 1, 0);
          int v = $urandom_range(VCS - 1, 0);
          if ($urandom_range(3, 0) == 0) begin
            if (held[l][v]) partner.release_credits(l, v);
            else partner.hold_credits(l, v);
            held[l][v] = !held[l][v];
            wait_cycles($urandom_range(80, 10));
          end else begin
            random_register_event();
          end
        end
        for (int l = 0; l < LINKS; l++) begin
          for (int v = 0; v < VCS; v++) begin
            if (held[l][v] && $urandom_range(1, 0) == 0) begin
              partner.release_credits(l, v);
              held[l][v] = 1'b0;
            end
          end
        end
        wait_cycles($urandom_range(300, 20));
      end

      // Defaults back, every held flit returned, then drain.
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) partner.release_credits(l, v);
        reg_write(REG_CREDIT_LIMIT0 + 16'(4 * l), DEFAULT_CREDIT_LIMIT);
      end
      offer_gap_percent[0] = 0;
      offer_gap_percent[1] = 0;
      wait_quiescent(40000);
      check_quiet_registers("at the end of the random run");
    endtask

    // FOUR-STATE SMOKE RUN
    task test_xcheck();
      bit [45:0] line;
      request_record head;
      watchdog_cycles = 8000;
      start_run();
      for (int k = 0; k < 24; k++) send(k % 2, new_request(address_for_link(k % LINKS), k % 3, partner_count()));
      line = address_for_link(1);
      head = new_request(line, 0, 2);
      send(0, head);
      for (int k = 0; k < 6; k++) send(k % 2, new_request(line, k % 3, k % 2));
      wait_quiescent();
      check_quiet_registers("after the smoke traffic");
    endtask
