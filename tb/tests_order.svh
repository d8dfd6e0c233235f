    // Offers a request on an idle port so that it can be accepted at the given edge.
    task offer_at(int port, request_record request, longint sample_edge);
      if (cycle > sample_edge - 2 || pending[port].size() > 0) fail($sformatf("bench missed the offer edge %0d", sample_edge));
      wait_until_cycle(sample_edge - 2);
      send(port, request);
    endtask

    // A line whose first request is issued and waits for responses that the test sends.
    task open_line(int link, int vc, int count, output bit [45:0] line, output request_record head);
      line = address_for_link(link);
      partner.manual_responses(line);
      head = new_request(line, vc, count);
      send(link % 2, head);
      wait_issued(head);
    endtask

    function void respond(request_record request, int channel, longint sample_edge);
      if (!partner.inject(channel, response_word(6'(request.index), request.generation, 25'($urandom)), sample_edge)) begin
        fail($sformatf("bench could not place a response at edge %0d", sample_edge));
      end
    endfunction

    // Sends every missing response of a request on consecutive edges from the given one.
    function void respond_all(request_record request, longint sample_edge);
      for (int k = 0; k < request.count; k++) respond(request, k % RESPONSE_CHANNELS, sample_edge + k / RESPONSE_CHANNELS);
    endfunction

    task test_order();
      bit [45:0] line;
      bit [45:0] hot[$];
      request_record head;
      request_record heads[$];
      request_record held[$];
      request_record others[$];
      request_record late[$];

      watchdog_cycles = 90000;
      start_run();

      // SAME LINE ON BOTH PORTS AT ONE EDGE, LINE IDLE
      for (int k = 0; k < 8; k++) begin
        request_record older;
        request_record newer;
        line = address_for_link(k % LINKS);
        partner.hold_responses(line);
        older = new_request(line, k % 3, 1);
        newer = new_request(line, (k + 1) % 3, partner_count());
        send(0, older);
        send(1, newer);
        wait_accepted(older);
        wait_accepted(newer);
        if (older.accept_cycle != newer.accept_cycle) $display("note: same-edge pair %0d split by ready", k);
        wait_cycles(50);
        partner.release_responses(line);
      end
      wait_quiescent();

      // SAME LINE ON BOTH PORTS AT ONE EDGE, LINE IN FLIGHT
      for (int k = 0; k < 6; k++) begin
        request_record pair[2];
        line = address_for_link(k % LINKS);
        partner.hold_responses(line);
        head = new_request(line, 0, 2);
        send(k % 2, head);
        wait_issued(head);
        pair[0] = new_request(line, 1, partner_count());
        pair[1] = new_request(line, 2, partner_count());
        send(0, pair[0]);
        send(1, pair[1]);
        wait_accepted(pair[1]);
        wait_cycles(50);
        partner.release_responses(line);
      end
      wait_quiescent();
      check_counters("after the same-edge pairs");

      // ONE HOT LINE FROM BOTH PORTS EVERY CYCLE
      line = address_for_link(2);
      for (int k = 0; k < 96; k++) send(k % 2, new_request(line, random_vc(), partner_count()));
      wait_quiescent();

      // LANES HELD BY THE CAP, OTHER LINES FLOW
      reg_write(REG_WAITER_CAP, 2);
      line = address_for_link(0);
      partner.hold_responses(line);
      head = new_request(line, 0, 1);
      send(0, head);
      wait_issued(head);
      for (int k = 0; k < 5; k++) begin
        held.push_back(new_request(line, k % 3, partner_count()));
        send(0, held[k]);
      end
      for (int k = 0; k < 20; k++) begin
        others.push_back(new_request(address_for_link(k % LINKS), k % 3, 0));
        send(1, others[k]);
      end
      foreach (others[k]) wait_released(others[k]);
      wait_cycles(20);
      check_occupancy(1, 2, "with the cap reached");
      for (int k = 0; k < 3; k++) begin
        late.push_back(new_request(line, k % 3, 0));
        send(1, late[k]);
      end
      wait_cycles(40);
      partner.release_responses(line);
      wait_quiescent();

      // A CAP OF ZERO HOLDS SAME-LINE REQUESTS AT LOOKUP
      model.park_floor_check = 1'b0;
      model.handoff_check = 1'b0;
      reg_write(REG_WAITER_CAP, 0);
      line = address_for_link(3);
      partner.hold_responses(line);
      head = new_request(line, 1, 1);
      send(1, head);
      wait_issued(head);
      send(1, new_request(line, 2, 0));
      send(1, new_request(line, 0, 1));
      for (int k = 0; k < 10; k++) send(0, new_request(address_for_link(k % LINKS), 0, 0));
      wait_cycles(60);
      check_occupancy(1, 0, "with a cap of zero");
      partner.release_responses(line);
      wait_quiescent();
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);
      check_counters("after the cap cases");
      model.park_floor_check = 1'b1;
      model.handoff_check = 1'b1;

      // OLDER SAME-LINE REQUESTS BEHIND A HELD LOOKUP
      // One port holds a capped request at lookup with two more behind it, and the other
      // port then offers the line of the second or the third, which must wait for it.
      reg_write(REG_WAITER_CAP, 1);
      for (int variant = 0; variant < 4; variant++) begin
        int holder = variant % 2;
        bit [45:0] shared_line = fresh_address();
        request_record queued_behind[2];
        request_record younger;
        line = address_for_link(variant);
        partner.hold_responses(line);
        head = new_request(line, 0, 1);
        send(holder, head);
        wait_issued(head);
        send(holder, new_request(line, 1, 0));
        send(holder, new_request(line, 2, 0));
        queued_behind[variant / 2] = new_request(shared_line, 1, 0);
        queued_behind[1 - variant / 2] = new_request(fresh_address(), 2, 0);
        send(holder, queued_behind[0]);
        send(holder, queued_behind[1]);
        wait_all_accepted();
        younger = new_request(shared_line, 0, 0);
        send(1 - holder, younger);
        wait_cycles(40);
        if (younger.issued) fail($sformatf("port %0d passed an older request to its line held behind port %0d's lookup", 1 - holder, holder));
        partner.release_responses(line);
        wait_quiescent();
      end
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);

      // WAITER STORE FULL, OTHER LINES FLOW
      reg_write(REG_WAITER_CAP, 64);
      heads.delete();
      for (int h = 0; h < 9; h++) begin
        hot.push_back(address_for_link(h % LINKS));
        partner.hold_responses(hot[h]);
        heads.push_back(new_request(hot[h], h % 3, 1));
        send(h % 2, heads[h]);
      end
      foreach (heads[h]) wait_issued(heads[h]);
      for (int k = 0; k < WAITER_SLOTS; k++) send(k % 2, new_request(hot[k % 9], random_vc(), partner_count()));
      wait_all_accepted();
      wait_cycles(40);
      check_occupancy(9, WAITER_SLOTS, "with the waiter store full");
      for (int k = 0; k < 3; k++) send(0, new_request(hot[k], random_vc(), 0));
      others.delete();
      for (int k = 0; k < 16; k++) begin
        others.push_back(new_request(address_for_link(k % LINKS), k % 3, partner_count()));
        send(1, others[k]);
      end
      foreach (others[k]) wait_released(others[k]);
      check_occupancy(9, WAITER_SLOTS, "with the waiter store still full");
      foreach (hot[h]) partner.release_responses(hot[h]);
      wait_quiescent();
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);
      check_counters("after the full waiter store");

      // LOOKUP IN THE CYCLE IN WHICH THE LINE'S ENTRY COMPLETES
      for (int offset = -6; offset <= 4; offset++) begin
        request_record late_request;
        longint sample_edge;
        open_line(offset & 3, 1, 1, line, head);
        wait_cycles(4);
        sample_edge = cycle + 10;
        respond(head, 0, sample_edge);
        late_request = new_request(line, 0, 0);
        offer_at(1 - (offset & 1), late_request, sample_edge + offset);
        wait_released(late_request);
        partner.automatic_responses(line);
      end

      // POP AND PUSH IN ONE CYCLE, WITH ONE OR TWO WAITERS
      for (int offset = -6; offset <= 4; offset++) begin
        for (int waiters = 1; waiters <= 2; waiters++) begin
          request_record waiter;
          request_record pushed;
          longint sample_edge;
          open_line(offset & 3, 2, 1, line, head);
          for (int k = 0; k < waiters; k++) begin
            waiter = new_request(line, k, 0);
            send(0, waiter);
          end
          wait_accepted(waiter);
          wait_cycles(20);
          sample_edge = cycle + 10;
          respond(head, 1, sample_edge);
          pushed = new_request(line, 1, 0);
          offer_at(1, pushed, sample_edge + offset);
          wait_released(pushed);
          partner.automatic_responses(line);
        end
      end

      // HAND-OFF RIGHT AFTER A PARK
      for (int delay = 0; delay <= 8; delay++) begin
        request_record waiter;
        request_record second;
        longint sample_edge;
        open_line(delay & 3, 1, 1, line, head);
        sample_edge = cycle + 6;
        waiter = new_request(line, 0, 0);
        second = new_request(line, 2, 0);
        respond(head, 2, sample_edge + delay);
        offer_at(0, waiter, sample_edge);
        if (delay % 2 == 1) offer_at(1, second, sample_edge);
        wait_released(waiter);
        if (delay % 2 == 1) wait_released(second);
        partner.automatic_responses(line);
      end

      wait_quiescent();
      check_quiet_registers("at the end of the order run");
    endtask
