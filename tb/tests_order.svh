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

    // A RELEASE BESIDE A FULL STREAM
    // Twenty held lines take the low entries and the target line the next one. Once the
    // twenty are released, port 0 sends new lines to links 0 and 2 and port 1 to links 1
    // and 3, every cycle, so that two entries complete in every cycle. The target must be
    // released within CT_ENTRIES - 1 cycles of the time that it takes alone.
    task release_beside_stream();
      bit [45:0] line;
      request_record single;
      request_record target;
      request_record held[$];
      request_record stream[$];
      longint response_edge;
      int alone_cycles;
      int bound;

      open_line(1, 0, 1, line, single);
      response_edge = cycle + 4;
      respond(single, 0, response_edge);
      wait_released(single);
      alone_cycles = int'(single.release_cycle - response_edge);
      partner.automatic_responses(line);
      wait_quiescent();

      for (int k = 0; k < 20; k++) begin
        line = address_for_link(k % LINKS);
        partner.manual_responses(line);
        held.push_back(new_request(line, k % VCS, 1));
        send(k % 2, held[k]);
      end
      foreach (held[k]) wait_issued(held[k]);
      open_line(1, 0, 1, line, target);
      foreach (held[k]) respond(held[k], k % RESPONSE_CHANNELS, cycle + 4 + k / RESPONSE_CHANNELS);
      foreach (held[k]) wait_released(held[k]);

      for (int k = 0; k < 240; k++) begin
        stream.push_back(new_request(address_for_link(2 * ((k / 2) % 2) + k % 2), k % VCS, 0));
        send(k % 2, stream[k]);
      end
      response_edge = cycle + 40;
      respond(target, 0, response_edge);
      bound = alone_cycles + model.ct_entries - 1;
      wait_until_cycle(response_edge + bound);
      if (pending[0].size() == 0 || pending[1].size() == 0) fail("bench stream ended before the release bound");
      if (!target.released) begin
        fail($sformatf("tag %0d (entry %0d) not released %0d cycles after its last response beside a full stream, %0d alone",
                       target.tag, target.index, bound, alone_cycles));
      end
      if (trace && target.released) begin
        $display("trace %0d release beside a stream after %0d cycles, %0d alone", cycle, target.release_cycle - response_edge,
                 alone_cycles);
      end
      wait_quiescent();
      partner.automatic_responses(line);
      foreach (held[k]) partner.automatic_responses(held[k].address);
    endtask

    // A HAND-OFF BESIDE SIX HOT LINES
    // Seven lines are opened on links 0 to 2, and the one on the highest entry is the
    // target, so that every hot entry is below it and is taken first when both started
    // waiting in one cycle. One request parks behind the target and 24 behind each hot line,
    // enough for a hand-off every cycle until the check is decided. Both ports offer the hot
    // lines in turn every cycle from then on. The partner returns each credit one cycle after
    // its flit. Hand-offs go oldest first, so once the target completes, its waiter must
    // leave before any hot line has been handed off three times, once as a hot line that
    // completed earlier passes it and once more for a hand-off already under way.
    task handoff_beside_hot_lines();
      bit [45:0] hot[$];
      bit [45:0] line;
      request_record heads[$];
      request_record parked[$];
      request_record target;
      request_record waiter;
      longint response_edge;
      longint third_edge;
      int third_line;
      int highest;
      int leave_delay = partner.leave_delay;

      model.park_floor_check = 1'b0;
      model.handoff_check = 1'b0;
      reg_write(REG_WAITER_CAP, WAITER_SLOTS);
      partner.leave_delay = 1;
      for (int h = 0; h < 7; h++) begin
        hot.push_back(address_for_link(h % 3));
        partner.manual_responses(hot[h]);
        heads.push_back(new_request(hot[h], h % VCS, 1));
        send(h % 2, heads[h]);
      end
      foreach (heads[h]) wait_issued(heads[h]);
      highest = 0;
      foreach (heads[h]) if (heads[h].index > heads[highest].index) highest = h;
      target = heads[highest];
      line = hot[highest];
      heads.delete(highest);
      hot.delete(highest);
      waiter = new_request(line, 1, 0);
      send(1, waiter);
      for (int k = 0; k < 144; k++) begin
        parked.push_back(new_request(hot[k % 6], k % VCS, 0));
        send(k % 2, parked[k]);
      end
      wait_all_accepted();
      wait_cycles(20);

      for (int k = 0; k < 120; k++) send(k % 2, new_request(hot[k % 6], k % VCS, 0));
      foreach (heads[h]) respond(heads[h], h % RESPONSE_CHANNELS, cycle + 4 + h / RESPONSE_CHANNELS);
      response_edge = cycle + 24;
      respond(target, 0, response_edge);

      // Third hand-off of a hot line after the target's last response
      third_edge = 0;
      third_line = 0;
      for (int h = 0; h < 6; h++) begin
        int count = 0;
        for (int k = h; k < parked.size(); k += 6) begin
          wait_issued(parked[k], 200);
          if (parked[k].flit_cycle > response_edge) count++;
          if (count == 3) begin
            if (third_edge == 0 || parked[k].flit_cycle < third_edge) begin
              third_edge = parked[k].flit_cycle;
              third_line = h;
            end
            break;
          end
        end
      end
      if (trace && waiter.issued) begin
        $display("trace %0d hand-off beside hot lines: waiter flit %0d cycles after the last response, third hot hand-off %0d",
                 cycle, waiter.flit_cycle - response_edge, third_edge - response_edge);
      end
      if (third_edge == 0) begin
        fail("bench hot lines ran dry before the hand-off check");
      end else if (!waiter.issued || waiter.flit_cycle >= third_edge) begin
        fail($sformatf("waiter of tag %0d (entry %0d) not issued before hot line %0d's third hand-off, %0d cycles after the last response",
                       target.tag, target.index, third_line, third_edge - response_edge));
      end
      wait_quiescent();
      partner.leave_delay = leave_delay;
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);
      partner.automatic_responses(line);
      foreach (hot[h]) partner.automatic_responses(hot[h]);
      model.park_floor_check = 1'b1;
      model.handoff_check = 1'b1;
    endtask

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

      // ANOTHER LINE BEHIND A CAPPED LOOKUP, ITS LINE THEN ON THE OTHER PORT
      // The holder port's lookup register keeps a request at its line's cap, and the port
      // then accepts A for line X. The other port accepts B for X zero to three cycles
      // later. A has not made its lookup, so B must wait for it.
      for (int holder = 0; holder < 2; holder++) begin
        for (int delay = 0; delay <= 3; delay++) begin
          bit [45:0] line_x = fresh_address();
          request_record capped;
          request_record first_x;
          request_record second_x;
          request_record older;
          request_record younger;
          longint offer_edge;
          line = address_for_link(delay);
          partner.hold_responses(line);
          head = new_request(line, 0, 1);
          send(holder, head);
          wait_issued(head);
          send(holder, new_request(line, 1, 0));
          capped = new_request(line, 2, 0);
          send(holder, capped);
          wait_accepted(capped);
          wait_cycles(6);
          first_x = new_request(line_x, 0, 0);
          second_x = new_request(line_x, 1, 0);
          offer_edge = cycle + 4;
          offer_at(holder, first_x, offer_edge);
          offer_at(1 - holder, second_x, offer_edge + delay);
          wait_accepted(first_x);
          wait_accepted(second_x);
          if (first_x.accept_cycle != offer_edge || second_x.accept_cycle != offer_edge + delay) begin
            fail($sformatf("line X pair accepted at %0d and %0d, offered at %0d and %0d", first_x.accept_cycle,
                           second_x.accept_cycle, offer_edge, offer_edge + delay));
          end
          older = (delay == 0 && holder == 1) ? second_x : first_x;
          younger = (older == first_x) ? second_x : first_x;
          wait_cycles(40);
          if (younger.issued) fail($sformatf("port %0d request passed the older one to its line (holder %0d, delay %0d)",
                                             younger.port, holder, delay));
          if (older == first_x && first_x.issued) fail("request behind a capped lookup issued before the cap cleared");
          partner.release_responses(line);
          wait_released(younger);
          if (younger.flit_cycle <= older.flit_cycle || younger.release_cycle <= older.release_cycle) begin
            fail($sformatf("line X order broken: older flit %0d release %0d, younger flit %0d release %0d",
                           older.flit_cycle, older.release_cycle, younger.flit_cycle, younger.release_cycle));
          end
          wait_quiescent();
        end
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

      // A CAP ABOVE THE STORE'S SIZE
      // WAITER_CAP reads back as written, and 511 lets one line fill the whole store.
      reg_write(REG_WAITER_CAP, 32'h1FF);
      reg_expect(REG_WAITER_CAP, 32'h1FF, "WAITER_CAP above 256");
      line = address_for_link(1);
      partner.hold_responses(line);
      head = new_request(line, 2, 1);
      send(1, head);
      wait_issued(head);
      for (int k = 0; k < WAITER_SLOTS + 1; k++) send(k % 2, new_request(line, random_vc(), 0));
      wait_cycles(WAITER_SLOTS + 60);
      check_occupancy(1, WAITER_SLOTS, "with one line under a cap of 511");
      partner.release_responses(line);
      wait_quiescent();
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);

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

      // THREE ENTRIES COMPLETE IN ONE CYCLE
      // Two releases go out a cycle, so one entry is freed a cycle late. A lookup of any
      // of the three lines near that edge must wait for the entry and is never lost.
      for (int target = 0; target < 3; target++) begin
        for (int offset = -4; offset <= 6; offset++) begin
          bit [45:0] three_lines[3];
          request_record three_heads[3];
          request_record late_request;
          longint sample_edge;
          for (int h = 0; h < 3; h++) open_line((h + offset + 4) % LINKS, h, 1, three_lines[h], three_heads[h]);
          wait_cycles(4);
          sample_edge = cycle + 10;
          for (int h = 0; h < 3; h++) respond(three_heads[h], h, sample_edge);
          late_request = new_request(three_lines[target], (target + 1) % VCS, 0);
          offer_at((offset + 4) % 2, late_request, sample_edge + offset);
          wait_released(late_request);
          for (int h = 0; h < 3; h++) begin
            wait_released(three_heads[h]);
            partner.automatic_responses(three_lines[h]);
          end
        end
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
      release_beside_stream();
      handoff_beside_hot_lines();
      check_quiet_registers("at the end of the order run");
    endtask
