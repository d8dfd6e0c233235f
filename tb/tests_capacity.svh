    // Every entry's head gets one response on each channel. The first three come together
    // and the last, on channel 3, three cycles a head later, so that releases never queue
    // and a head that completes early is released well before its last response.
    function void respond_on_every_channel(request_record heads[$], longint first);
      foreach (heads[h]) begin
        for (int c = 0; c < RESPONSE_CHANNELS - 1; c++) respond(heads[h], c, first + h + c);
        respond(heads[h], RESPONSE_CHANNELS - 1, first + 40 + 3 * h);
      end
    endfunction

    // A response whose index differs from a live entry's in bit 5 only, and is out of
    // range, is sent on every channel ahead of the real ones.
    function void respond_with_aliases(request_record heads[$], longint first);
      foreach (heads[h]) begin
        bit [5:0] alias_index = 6'(heads[h].index) ^ 6'd32;
        if (alias_index >= model.ct_entries) begin
          for (int c = 0; c < RESPONSE_CHANNELS; c++) begin
            if (!partner.inject(c, response_word(alias_index, heads[h].generation, 25'($urandom)), first + h + c)) begin
              fail("bench could not place an aliased response");
            end
          end
        end
      end
    endfunction

    // Two intake requests for the waiter's VC arrive near the edge at which its hand-off
    // reserves a slot, with the neighbouring regions full. More requests then fill the
    // waiter's region, so that a slot counted wrongly in the race shows as a wrong
    // number of entries. Intake that wins the last slot leaves the waiter parked.
    task slot_race(int link, int waiter_vc, int offset, int region);
      int head_vc = (waiter_vc + 1) % VCS;
      int other_vc = (waiter_vc + 2) % VCS;
      bit [45:0] line;
      request_record head;
      request_record waiter;
      request_record batch[$];
      request_record late[$];
      longint response_edge;
      bit [31:0] occupancy;

      partner.return_held(link, head_vc, 1);
      open_line(link, head_vc, 1, line, head);
      waiter = new_request(line, waiter_vc, 0);
      send(0, waiter);
      wait_accepted(waiter);
      batch.push_back(new_request(address_for_link(link), waiter_vc, 0));
      for (int k = 0; k < 3; k++) batch.push_back(new_request(address_for_link(link), head_vc, 0));
      for (int k = 0; k < 3; k++) batch.push_back(new_request(address_for_link(link), other_vc, 0));
      foreach (batch[k]) send(k % 2, batch[k]);
      wait_all_accepted();
      wait_cycles(20);
      response_edge = cycle + 8;
      respond(head, 0, response_edge);
      for (int p = 0; p < 2; p++) begin
        late.push_back(new_request(address_for_link(link), waiter_vc, 0));
        offer_at(p, late[p], response_edge + offset);
      end
      wait_cycles(30);
      for (int k = 0; k < region - 2; k++) begin
        late.push_back(new_request(address_for_link(link), waiter_vc, 0));
        send(k % 2, late[$]);
      end
      wait_cycles(40);
      reg_read(REG_OCCUPANCY, occupancy);
      if (occupancy != 32'(region + 6) && occupancy != {7'd0, 9'd1, 10'd0, 6'(region + 7)}) begin
        fail($sformatf("OCCUPANCY reads %h after a slot race on link %0d VC %0d at offset %0d", occupancy, link,
                       waiter_vc, offset));
      end
      partner.return_held(link, waiter_vc, region + 2);
      partner.return_held(link, head_vc, 3);
      partner.return_held(link, other_vc, 3);
      wait_released(waiter);
      foreach (late[p]) wait_released(late[p]);
      foreach (batch[k]) wait_released(batch[k]);
      partner.automatic_responses(line);
    endtask

    task test_capacity();
      int race_regions[2] = '{3, 10};
      bit [45:0] lines[$];
      request_record heads[$];
      request_record batch[$];
      request_record late;

      watchdog_cycles = 90000;
      start_run();

      // EVERY ENTRY WITH ONE TO SIX WAITERS, AS FAR AS THE STORE HOLDS THEM
      for (int round = 1; round <= 6 && model.ct_entries * round <= WAITER_SLOTS; round++) begin
        lines.delete();
        heads.delete();
        for (int h = 0; h < model.ct_entries; h++) begin
          lines.push_back(address_for_link((h + round) % LINKS));
          partner.manual_responses(lines[h]);
          heads.push_back(new_request(lines[h], h % VCS, RESPONSE_CHANNELS));
          send(h % 2, heads[h]);
        end
        foreach (heads[h]) wait_issued(heads[h]);
        for (int k = 0; k < model.ct_entries * round; k++) send(k % 2, new_request(lines[k % model.ct_entries], random_vc(), 0));
        wait_all_accepted();
        late = new_request(fresh_address(), 0, 0);
        send(round % 2, late);
        wait_cycles(40);
        check_occupancy(model.ct_entries, model.ct_entries * round, "with every entry holding waiters");
        if (late.issued) fail("a request took an entry while every entry was in flight");
        respond_with_aliases(heads, cycle + 4);
        respond_on_every_channel(heads, cycle + 60);
        wait_quiescent();
        foreach (lines[h]) partner.automatic_responses(lines[h]);
        check_counters($sformatf("after %0d waiters on every entry", round));
        check_occupancy(0, 0, $sformatf("after %0d waiters on every entry", round));
      end

      // THE CAP ON EVERY ENTRY
      // With a cap of one, a second waiter holds its port, so a request behind it on
      // that port must not issue until the line's head completes.
      reg_write(REG_WAITER_CAP, 1);
      lines.delete();
      heads.delete();
      for (int h = 0; h < model.ct_entries - 1; h++) begin
        lines.push_back(address_for_link(h % LINKS));
        partner.manual_responses(lines[h]);
        heads.push_back(new_request(lines[h], h % VCS, 1));
        send(h % 2, heads[h]);
      end
      foreach (heads[h]) wait_issued(heads[h]);
      foreach (heads[h]) begin
        request_record probe = new_request(address_for_link(h % LINKS), 0, 0);
        send(0, new_request(lines[h], 1, 0));
        send(0, new_request(lines[h], 2, 0));
        send(0, probe);
        wait_cycles(30);
        if (probe.issued) fail($sformatf("a request passed a waiter held by a cap of one on tag %0d's line", heads[h].tag));
        respond(heads[h], 0, cycle + 4);
        wait_released(probe);
      end
      wait_quiescent();
      foreach (lines[h]) partner.automatic_responses(lines[h]);
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);
      check_counters("after the cap on every entry");

      // A FULL REGION ON EVERY LINK AND VC
      // A flit held without credits in a second VC keeps the queue busy, so that a slot
      // counted wrongly by the traffic before a check is still missing when it fills.
      for (int l = 0; l < LINKS; l++) begin
        reg_write(REG_REGION0 + 16'(4 * l), 32'h0008_0808);
        for (int v = 0; v < VCS; v++) begin
          int held_vc = (v + 1) % VCS;
          request_record sentinel;
          block_vc(l, held_vc);
          sentinel = new_request(address_for_link(l), held_vc, 0);
          send(0, sentinel);
          wait_accepted(sentinel);
          batch.delete();
          for (int k = 0; k < 24; k++) begin
            batch.push_back(new_request(address_for_link(l), (k % 4 < 2) ? v : (v + 2) % VCS, partner_count()));
            send(k % 2, batch[k]);
          end
          foreach (batch[k]) wait_released(batch[k]);
          block_vc(l, v);
          queue_requests(l, v, 8, batch);
          for (int k = 0; k < 2; k++) send(k % 2, new_request(address_for_link(l), v, 0));
          wait_cycles(40);
          check_occupancy(9, 0, $sformatf("with a region of eight on link %0d VC %0d", l, v));
          partner.return_held(l, v, 10);
          partner.return_held(l, held_vc, 1);
          wait_quiescent();
          unblock_vc(l, v);
          unblock_vc(l, held_vc);
        end
        reg_write(REG_REGION0 + 16'(4 * l), DEFAULT_REGION);
      end

      // HAND-OFF AND INTAKE MEET IN ONE REGION
      // The waiter's region has three slots, so that the race is for the last free
      // ones, or ten, so that all three take a slot in one cycle. The neighbouring
      // regions of three are full, so a slot taken twice overwrites a queued flit.
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) block_vc(l, v);
        for (int w = 0; w < VCS; w++) begin
          foreach (race_regions[r]) begin
            bit [31:0] region = 32'h0003_0303;
            region[8 * w +: 8] = 8'(race_regions[r]);
            reg_write(REG_REGION0 + 16'(4 * l), region);
            for (int offset = -3; offset <= 3; offset++) slot_race(l, w, offset, race_regions[r]);
          end
        end
        reg_write(REG_REGION0 + 16'(4 * l), DEFAULT_REGION);
        for (int v = 0; v < VCS; v++) unblock_vc(l, v);
      end

      // THE LAST TWO FREE ENTRIES
      // All other entries are held, and both ports offer new lines at one edge after one
      // to four idle cycles, then again with one entry free. Two requests in flight must
      // never carry one entry index.
      lines.delete();
      heads.delete();
      for (int h = 0; h < model.ct_entries - 2; h++) begin
        lines.push_back(address_for_link(h % LINKS));
        partner.manual_responses(lines[h]);
        heads.push_back(new_request(lines[h], h % VCS, 1));
        send(h % 2, heads[h]);
      end
      foreach (heads[h]) wait_issued(heads[h]);
      for (int idle = 1; idle <= 4; idle++) begin
        request_record pair[4];
        longint offer_edge;
        for (int k = 0; k < 4; k++) begin
          pair[k] = new_request(address_for_link((idle + k) % LINKS), k % VCS, 1);
          partner.manual_responses(pair[k].address);
        end
        wait_cycles(idle);
        offer_edge = cycle + 3;
        offer_at(0, pair[0], offer_edge);
        offer_at(1, pair[1], offer_edge);
        wait_issued(pair[0]);
        wait_issued(pair[1]);
        respond(pair[0], 0, cycle + 4);
        wait_released(pair[0]);
        wait_cycles(idle);
        offer_edge = cycle + 3;
        offer_at(0, pair[2], offer_edge);
        offer_at(1, pair[3], offer_edge);
        wait_issued(pair[2]);
        wait_cycles(20);
        if (pair[3].issued) fail("a request took an entry while every entry was in flight");
        respond(pair[1], 0, cycle + 4);
        wait_issued(pair[3]);
        respond(pair[2], 1, cycle + 4);
        respond(pair[3], 2, cycle + 4);
        wait_released(pair[2]);
        wait_released(pair[3]);
        for (int k = 0; k < 4; k++) partner.automatic_responses(pair[k].address);
      end

      // EXACT ISSUE WITH TWO ENTRIES FREE
      // Two new lines for different links are offered on both ports at one edge or up to
      // two cycles apart, in both port orders, each after an idle time of one and of two
      // cycles. Each finds a free entry at its lookup, so each must take it at once and
      // leave as early as on an idle block.
      for (int idle = 1; idle <= 2; idle++) begin
        for (int spacing = 0; spacing <= 2; spacing++) begin
          for (int first_port = 0; first_port < 2; first_port++) begin
            int link = (idle + spacing + first_port) % LINKS;
            request_record early = new_request(address_for_link(link), (spacing + first_port) % VCS, 0);
            request_record later = new_request(address_for_link((link + 1) % LINKS), (idle + spacing) % VCS, 0);
            longint offer_edge;
            wait_cycles(idle);
            offer_edge = cycle + 3;
            offer_at(first_port, early, offer_edge);
            offer_at(1 - first_port, later, offer_edge + spacing);
            wait_released(early);
            wait_released(later);
            expect_empty_issue(early, offer_edge,
                               $sformatf("first of two free entries, port %0d, spacing %0d", first_port, spacing));
            expect_empty_issue(later, offer_edge + spacing,
                               $sformatf("second of two free entries, port %0d, spacing %0d", 1 - first_port, spacing));
            wait_cycles(4);
          end
        end
      end

      foreach (heads[h]) respond(heads[h], h % RESPONSE_CHANNELS, cycle + 4 + h / RESPONSE_CHANNELS);
      wait_quiescent();
      foreach (lines[h]) partner.automatic_responses(lines[h]);

      // DISTINCT LINES TO ONE LINK WHILE HAND-OFFS ARRIVE THERE
      // Both ports send new lines of link 0 for well over twenty cycles while six hot
      // lines of link 0 hand off three waiters each. In the second round VC 1 is stopped
      // by its limit, so its flits go through the memory. Every request must get exactly
      // one flit and one release.
      for (int round = 0; round < 2; round++) begin
        request_record burst[$];
        request_record waiters[$];
        longint first_edge;
        lines.delete();
        heads.delete();
        for (int h = 0; h < 6; h++) begin
          lines.push_back(address_for_link(0));
          partner.manual_responses(lines[h]);
          heads.push_back(new_request(lines[h], h % VCS, 1));
          send(h % 2, heads[h]);
        end
        foreach (heads[h]) wait_issued(heads[h]);
        if (round == 1) reg_write(REG_CREDIT_LIMIT0, 32'h0020_0020);
        for (int k = 0; k < 18; k++) begin
          waiters.push_back(new_request(lines[k % 6], (k + 1) % VCS, 0));
          send(k % 2, waiters[k]);
        end
        wait_all_accepted();
        wait_cycles(20);
        for (int k = 0; k < 80; k++) begin
          burst.push_back(new_request(address_for_link(0), k % VCS, partner_count()));
          send(k % 2, burst[k]);
        end
        first_edge = cycle + 6;
        foreach (heads[h]) respond(heads[h], h % RESPONSE_CHANNELS, first_edge + 3 * h);
        if (round == 1) begin
          wait_cycles(60);
          reg_write(REG_CREDIT_LIMIT0, DEFAULT_CREDIT_LIMIT);
        end
        foreach (burst[k]) wait_released(burst[k]);
        foreach (waiters[k]) wait_released(waiters[k]);
        if (burst[$].accept_cycle - burst[0].accept_cycle < 20) begin
          fail($sformatf("link 0 burst lasted only %0d cycles", burst[$].accept_cycle - burst[0].accept_cycle));
        end
        foreach (lines[h]) partner.automatic_responses(lines[h]);
        wait_quiescent();
        check_counters($sformatf("after new lines and hand-offs on link 0, round %0d", round));
      end

      wait_quiescent();
      check_quiet_registers("at the end of the capacity run");
    endtask
