    // STEADY PARKING
    // Both ports offer requests to twelve hot lines every cycle, each to the line with the
    // fewest outstanding requests. Every request expects one snoop response, which the
    // bench sends only while more than half of the store holds waiters, so that the store
    // neither fills nor empties while the window lasts.
    localparam int STEADY_LINES = 12;
    localparam int STEADY_LEVEL = WAITER_SLOTS / 2;
    localparam int STEADY_PARKS = 4 * WAITER_SLOTS;

    bit [45:0] steady_lines[$];
    request_record steady_sent[$];
    bit steady_feeding;
    bit steady_answering;
    bit steady_answer_all;
    bit steady_answered[int];

    function int line_outstanding(bit [45:0] line);
      return model.line_queue.exists(line) ? model.line_queue[line].size() : 0;
    endfunction

    function int steady_stored();
      int stored = 0;
      foreach (steady_lines[h]) begin
        int size = line_outstanding(steady_lines[h]);
        if (size > 1) stored += size - 1;
      end
      return stored;
    endfunction

    task steady_feed();
      while (steady_feeding) begin
        for (int p = 0; p < 2; p++) begin
          while (pending[p].size() < 2) begin
            int best = 0;
            int best_size = 1 << 30;
            foreach (steady_lines[h]) begin
              int size = line_outstanding(steady_lines[h]);
              for (int q = 0; q < 2; q++) begin
                for (int k = 0; k < pending[q].size(); k++) size += (pending[q][k].address == steady_lines[h]);
              end
              if (size < best_size) begin
                best = h;
                best_size = size;
              end
            end
            steady_sent.push_back(new_request(steady_lines[best], random_vc(), 1));
            send(p, steady_sent[$]);
          end
        end
        @(negedge clk);
      end
    endtask

    task steady_answer();
      while (steady_answering) begin
        if (steady_answer_all || steady_stored() > STEADY_LEVEL) begin
          foreach (steady_lines[h]) begin
            if (line_outstanding(steady_lines[h]) > 0) begin
              request_record head = model.line_queue[steady_lines[h]][0];
              if (head.issued && head.responses_left > 0 && !steady_answered.exists(head.id)) begin
                steady_answered[head.id] = 1'b1;
                void'(partner.schedule(response_word(6'(head.index), head.generation, 25'($urandom)), cycle + 2, cycle + 2));
              end
            end
          end
        end
        @(negedge clk);
      end
    endtask

    task steady_parking(output real rate);
      request_record leaders[$];
      longint window_start;
      longint window_end;
      longint first;
      longint last;
      int window_count;
      int least_outstanding;
      int most_outstanding;
      int most_stored;
      int fewest_stored;

      reg_write(REG_WAITER_CAP, WAITER_SLOTS);
      reg_write(REG_PARKED, 0);
      steady_lines.delete();
      steady_sent.delete();
      steady_answered.delete();
      for (int h = 0; h < STEADY_LINES; h++) begin
        steady_lines.push_back(address_for_link(h % LINKS));
        partner.manual_responses(steady_lines[h]);
        leaders.push_back(new_request(steady_lines[h], random_vc(), 1));
        send(h % 2, leaders[h]);
      end
      foreach (leaders[h]) wait_issued(leaders[h]);

      steady_feeding = 1'b1;
      steady_answering = 1'b1;
      steady_answer_all = 1'b0;
      fork
        steady_feed();
        steady_answer();
      join_none
      wait_cycles(250);

      // WINDOW
      window_start = cycle + 1;
      window_count = 0;
      least_outstanding = 1 << 30;
      most_outstanding = 0;
      most_stored = 0;
      fewest_stored = 1 << 30;
      while (window_count < STEADY_PARKS) begin
        int stored;
        @(negedge clk);
        stored = steady_stored();
        if (stored > most_stored) most_stored = stored;
        if (stored < fewest_stored) fewest_stored = stored;
        foreach (steady_lines[h]) begin
          int size = line_outstanding(steady_lines[h]);
          if (size < least_outstanding) least_outstanding = size;
          if (size > most_outstanding) most_outstanding = size;
        end
        window_count = 0;
        foreach (steady_sent[k]) window_count += (steady_sent[k].accepted && steady_sent[k].accept_cycle >= window_start);
        if (cycle > window_start + 8 * STEADY_PARKS) begin
          fail($sformatf("steady parking: %0d requests accepted in %0d cycles", window_count, cycle - window_start));
          break;
        end
      end
      window_end = cycle;
      steady_feeding = 1'b0;

      // Every request of the window went to a line in flight.
      first = window_end;
      last = window_start;
      window_count = 0;
      foreach (steady_sent[k]) begin
        if (steady_sent[k].accepted && steady_sent[k].accept_cycle >= window_start && steady_sent[k].accept_cycle <= window_end) begin
          if (steady_sent[k].predecessor == null) fail($sformatf("steady parking: tag %0d accepted with its line idle", steady_sent[k].tag));
          if (steady_sent[k].accept_cycle < first) first = steady_sent[k].accept_cycle;
          if (steady_sent[k].accept_cycle > last) last = steady_sent[k].accept_cycle;
          window_count++;
        end
      end
      rate = real'(window_count) / real'(last - first + 1);
      $display("steady window edges %0d to %0d: %0d requests, %0d to %0d outstanding a line, %0d to %0d waiters",
               first, last, window_count, least_outstanding, most_outstanding, fewest_stored, most_stored);

      // WINDOW CONDITIONS
      if (least_outstanding < 2) fail($sformatf("steady parking: a line fell to %0d outstanding requests", least_outstanding));
      if (most_outstanding - 1 >= int'(shadow[REG_WAITER_CAP])) begin
        fail($sformatf("steady parking: a line reached %0d waiters, the cap", most_outstanding - 1));
      end
      if (most_stored >= WAITER_SLOTS) fail($sformatf("steady parking: %0d waiters, the store is full", most_stored));
      if (window_count < STEADY_PARKS) fail($sformatf("steady parking: only %0d requests in the window", window_count));

      // Every request accepted behind another has parked, the lines still held.
      wait_all_accepted();
      wait_cycles(20);
      reg_expect(REG_PARKED, 32'(model.parked_max), "PARKED after steady parking");

      steady_answer_all = 1'b1;
      wait_quiescent();
      steady_answering = 1'b0;
      foreach (steady_lines[h]) partner.automatic_responses(steady_lines[h]);
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);
    endtask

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

      // Steady parking
      model.park_floor_check = 1'b0;
      model.handoff_check = 1'b0;
      steady_parking(steady_rate);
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
