    // The partner holds its buffer full, so the VC has no credit until it lets flits go.
    task block_vc(int link, int vc);
      request_record batch[$];
      int limit = shadow[REG_CREDIT_LIMIT0 + 16'(4 * link)][8 * vc +: 8];
      partner.hold_credits(link, vc);
      for (int k = 0; k < limit - partner.occupancy[link][vc]; k++) begin
        batch.push_back(new_request(address_for_link(link), vc, 0));
        send(k % 2, batch[k]);
      end
      foreach (batch[k]) wait_released(batch[k]);
      wait_cycles(8);
    endtask

    function void unblock_vc(int link, int vc);
      partner.release_credits(link, vc);
    endfunction

    // Lets every flit now in the buffer go, and holds those that come later.
    function void return_buffer(int link, int vc);
      partner.return_held(link, vc, partner.occupancy[link][vc] - partner.allowance[link][vc]);
    endfunction

    function int issued_count(request_record batch[$]);
      int count = 0;
      foreach (batch[k]) count += batch[k].issued;
      return count;
    endfunction

    task expect_issued(request_record batch[$], int expected, string what);
      int count = issued_count(batch);
      if (count != expected) fail($sformatf("%s: %0d flits left, expected %0d", what, count, expected));
    endtask

    task queue_requests(int link, int vc, int size, ref request_record batch[$]);
      batch.delete();
      for (int k = 0; k < size; k++) begin
        batch.push_back(new_request(address_for_link(link), vc, 0));
        send(k % 2, batch[k]);
      end
      wait_all_accepted();
    endtask

    // Flits of one link must come on consecutive edges once the first has left.
    function void expect_back_to_back(request_record flits[$], string what);
      for (int k = 1; k < flits.size(); k++) begin
        if (flits[k].flit_cycle != flits[k - 1].flit_cycle + 1) begin
          fail($sformatf("%s: flit %0d left %0d cycles after the one before", what, k,
                         flits[k].flit_cycle - flits[k - 1].flit_cycle));
          return;
        end
      end
    endfunction

    function void expect_acceptance_order(request_record flits[$], string what);
      for (int k = 1; k < flits.size(); k++) begin
        if (flits[k].accept_cycle < flits[k - 1].accept_cycle
            || (flits[k].accept_cycle == flits[k - 1].accept_cycle && flits[k].port < flits[k - 1].port)) begin
          fail($sformatf("%s: tag %0d left before the older tag %0d", what, flits[k - 1].tag, flits[k].tag));
          return;
        end
      end
    endfunction

    // With the partner holding every credit, each link and VC must send exactly its limit.
    task every_vc_to_limit(string when);
      request_record batch[$];
      request_record extra[$];
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) partner.hold_credits(l, v);
      end
      for (int k = 0; k < PARTNER_CREDITS; k++) begin
        for (int l = 0; l < LINKS; l++) begin
          for (int v = 0; v < VCS; v++) begin
            batch.push_back(new_request(address_for_link(l), v, 0));
            send(batch.size() % 2, batch[$]);
          end
        end
      end
      foreach (batch[k]) wait_released(batch[k]);
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) begin
          extra.push_back(new_request(address_for_link(l), v, 0));
          send(extra.size() % 2, extra[$]);
        end
      end
      wait_all_accepted();
      wait_cycles(60);
      expect_issued(extra, 0, $sformatf("one flit past the limit on every VC %s", when));
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) begin
          if (partner.occupancy[l][v] != PARTNER_CREDITS) begin
            fail($sformatf("link %0d VC %0d partner holds %0d flits %s, expected %0d", l, v,
                           partner.occupancy[l][v], when, PARTNER_CREDITS));
          end
          unblock_vc(l, v);
        end
      end
      foreach (extra[k]) wait_released(extra[k]);
    endtask

    // A HAND-OFF BESIDE AN ENTRY THAT CAN GET NO SLOT
    // Link 3's VC 0 region is cut to two flits, which a limit of 0 keeps there, so the entry
    // whose waiter is VC 0 on link 3 is the oldest with waiters and can never be handed off.
    // It must hold back no other entry. Eight hot lines on links 0 to 2 keep a hand-off under
    // way every cycle. The target is the entry that comes last after the blocked one in index
    // order, wrapping to entry 0, so every hot entry lies between them. Hand-offs go oldest
    // first, and a hot line that completed before the target passes it at most once, so the
    // target's waiter must leave before any hot line has been handed off three times after the
    // target's last response, once for that pass and once for a hand-off already under way.
    task handoff_beside_blocked_turn();
      bit [45:0] lines[$];
      bit [45:0] hot[$];
      request_record heads[$];
      request_record parked[$];
      request_record fillers[$];
      request_record blocked;
      request_record blocked_waiter;
      request_record target;
      request_record waiter;
      longint response_edge;
      longint third_edge;
      int third_line;
      int hot_count = 8;
      int farthest;
      int leave_delay = partner.leave_delay;

      model.park_floor_check = 1'b0;
      model.handoff_check = 1'b0;
      reg_write(REG_WAITER_CAP, WAITER_SLOTS);
      reg_write(REG_REGION0 + 12, 32'h0020_3002);
      partner.leave_delay = 1;

      // Blocked line first, then the hot lines and the target
      for (int h = 0; h <= hot_count + 1; h++) begin
        lines.push_back(address_for_link((h == 0) ? 3 : h % 3));
        partner.manual_responses(lines[h]);
        heads.push_back(new_request(lines[h], (h == 0) ? 1 : h % VCS, 1));
        send(h % 2, heads[h]);
      end
      foreach (heads[h]) wait_issued(heads[h]);
      blocked = heads[0];
      farthest = 1;
      for (int h = 1; h < heads.size(); h++) begin
        int distance = (heads[h].index - blocked.index + model.ct_entries) % model.ct_entries;
        int longest = (heads[farthest].index - blocked.index + model.ct_entries) % model.ct_entries;
        if (distance > longest) farthest = h;
      end
      target = heads[farthest];
      for (int h = 1; h < heads.size(); h++) if (h != farthest) hot.push_back(lines[h]);

      // Link 3 VC 0 region full, limit 0
      reg_write(REG_CREDIT_LIMIT0 + 12, 32'h0020_2000);
      for (int k = 0; k < 2; k++) begin
        fillers.push_back(new_request(address_for_link(3), 0, 0));
        send(k % 2, fillers[k]);
      end

      // Waiters
      blocked_waiter = new_request(lines[0], 0, 0);
      send(0, blocked_waiter);
      waiter = new_request(lines[farthest], 1, 0);
      send(1, waiter);
      for (int k = 0; k < 24 * hot_count; k++) begin
        parked.push_back(new_request(hot[k % hot_count], k % VCS, 0));
        send(k % 2, parked[k]);
      end
      wait_all_accepted();
      wait_cycles(20);

      respond(blocked, 0, cycle + 4);
      wait_cycles(12);
      for (int k = 0; k < 120; k++) send(k % 2, new_request(hot[k % hot_count], k % VCS, 0));
      for (int h = 1; h < heads.size(); h++) begin
        if (h != farthest) respond(heads[h], h % RESPONSE_CHANNELS, cycle + 4 + h / RESPONSE_CHANNELS);
      end
      response_edge = cycle + 24;
      respond(target, 0, response_edge);

      // Third hand-off of a hot line after the target's last response
      third_edge = 0;
      third_line = 0;
      for (int h = 0; h < hot_count; h++) begin
        int count = 0;
        for (int k = h; k < parked.size(); k += hot_count) begin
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
        $display("trace %0d hand-off beside a blocked turn: entries %0d and %0d, waiter flit %0d cycles after the last response, third hot hand-off %0d",
                 cycle, blocked.index, target.index, waiter.flit_cycle - response_edge, third_edge - response_edge);
      end
      if (third_edge == 0) begin
        fail("bench hot lines ran dry before the hand-off check");
      end else if (!waiter.issued || waiter.flit_cycle >= third_edge) begin
        fail($sformatf("waiter of tag %0d (entry %0d) not issued before hot line %0d's third hand-off, %0d cycles after the last response, with entry %0d blocked",
                       target.tag, target.index, third_line, third_edge - response_edge, blocked.index));
      end
      if (blocked.released || blocked_waiter.issued) begin
        fail($sformatf("tag %0d (entry %0d) released while its waiter's region is full under a limit of 0", blocked.tag,
                       blocked.index));
      end

      // Limit raised, blocked entry drains
      reg_write(REG_CREDIT_LIMIT0 + 12, DEFAULT_CREDIT_LIMIT);
      wait_released(blocked_waiter);
      wait_quiescent();
      reg_write(REG_REGION0 + 12, DEFAULT_REGION);
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);
      partner.leave_delay = leave_delay;
      foreach (lines[h]) partner.automatic_responses(lines[h]);
      model.park_floor_check = 1'b1;
      model.handoff_check = 1'b1;
    endtask

    // A HAND-OFF SHARING ITS SLOT WITH A HOT LINE
    // The case starts from a core reset, so the block takes its entries from the lowest up:
    // line X entry 0, the new line on link 3 entry 1, hot lines H0 to H5 entries 2 to 7 and
    // the target V entry 8. REGION0 and REGION3 give VC 1 one slot. X completes with a VC 1
    // waiter while the new line's flit holds link 3's only VC 1 slot under a limit of 0, so
    // X's waiter can get no slot. H0 to H4 are on links 1 and 2, and H5 shares link 0's slot
    // with V. Both ports offer to the hot lines every cycle, so one is handed off every cycle.
    //
    // Hand-offs go oldest first among the entries whose waiter has a slot ready. Only the six
    // hot lines can pass V, each once, because a hot line that has been handed off completes
    // again later than V, and X gets no slot under the limit of 0. That is the order rule's
    // share of the bound, six cycles at one hand-off a cycle. The rest is a timing argument.
    // V's own release loop takes at most 7 cycles. While V waits, its slot is taken at most
    // once, by the H5 waiter that is under way when V completes or that passes V, and that
    // waiter holds it from its hand-off until its flit leaves the queue, again at most 7
    // cycles. No intake flit goes to link 0 and its VC 1 limit stays at 32, so nothing else
    // holds V back. V's release and its waiter's flit must therefore come within 20 cycles of
    // V's last response. The hot lines are fed for up to 1000 cycles after that response, so a
    // selection that keeps passing V shows as a wait of about that length.
    task handoff_sharing_one_slot();
      bit [45:0] hot[$];
      request_record heads[$];
      request_record parked[$];
      request_record offered[$];
      request_record blocked;
      request_record blocked_waiter;
      request_record filler;
      request_record target;
      request_record waiter;
      longint response_edge;
      longint release_cycles;
      longint flit_cycles;
      int hot_count = 6;
      int loop_cycles = 7;  // last response to the waiter's flit, alone
      int bound = loop_cycles + hot_count + loop_cycles;
      int feed_limit = 1000;
      int turn = 0;
      int leave_delay = partner.leave_delay;

      partner.leave_delay = 1;

      // Core reset, then one-slot VC 1 regions on links 0 and 3 and link 3 VC 1 stopped
      core_reset(6);
      enable_intake();
      model.park_floor_check = 1'b0;
      model.handoff_check = 1'b0;
      reg_write(REG_WAITER_CAP, WAITER_SLOTS);
      reg_write(REG_REGION0, 32'h0028_0128);
      reg_write(REG_REGION0 + 12, 32'h0028_0128);
      reg_write(REG_CREDIT_LIMIT0 + 12, 32'h0020_0020);

      // Line X, its VC 1 waiter, and a new line in link 3's only VC 1 slot
      blocked = new_request(address_for_link(3), 0, 1);
      partner.manual_responses(blocked.address);
      send(0, blocked);
      wait_issued(blocked);
      blocked_waiter = new_request(blocked.address, 1, 0);
      send(0, blocked_waiter);
      wait_accepted(blocked_waiter);
      filler = new_request(address_for_link(3), 1, 0);
      send(0, filler);
      wait_accepted(filler);
      respond(blocked, 0, cycle + 4);
      wait_cycles(12);

      // Hot lines H0 to H4 on links 1 and 2 and H5 on link 0, then V on link 0
      for (int h = 0; h <= hot_count; h++) begin
        bit [45:0] line = address_for_link((h >= hot_count - 1) ? 0 : 1 + h % 2);
        partner.manual_responses(line);
        heads.push_back(new_request(line, 1, 1));
        if (h < hot_count) hot.push_back(line);
        send(h % 2, heads[h]);
      end
      foreach (heads[h]) wait_issued(heads[h]);
      target = heads.pop_back();

      // V's waiter, two waiters a hot line, and both ports offering to the hot lines
      // The offers queue behind the parks, so that neither port goes idle in between.
      waiter = new_request(target.address, 1, 0);
      send(1, waiter);
      for (int k = 0; k < 2 * hot_count; k++) begin
        parked.push_back(new_request(hot[k % hot_count], 1, 0));
        send(k % 2, parked[k]);
      end
      response_edge = 0;
      while (!(target.released && waiter.issued) && (response_edge == 0 || cycle < response_edge + feed_limit)) begin
        if (response_edge == 0 && waiter.accepted && parked[$].accepted && parked[$ - 1].accepted) begin
          for (int h = 0; h < hot_count; h++) respond(heads[h], h % RESPONSE_CHANNELS, cycle + 4 + h / RESPONSE_CHANNELS);
          response_edge = cycle + 24;
          respond(target, 0, response_edge);
        end
        for (int p = 0; p < 2; p++) begin
          while (pending[p].size() < 2) begin
            offered.push_back(new_request(hot[turn % hot_count], 1, 0));
            send(p, offered[$]);
            turn++;
          end
        end
        wait_cycles(1);
      end

      // Bound from V's last response
      wait_released(target);
      wait_issued(waiter);
      release_cycles = target.release_cycle - response_edge;
      flit_cycles = waiter.flit_cycle - response_edge;
      if (trace) begin
        string entries = "";
        foreach (heads[h]) entries = {entries, $sformatf(" %0d", heads[h].index)};
        $display("trace %0d hand-off sharing one slot: X entry %0d, hot entries%s, V entry %0d, release %0d and waiter flit %0d cycles after the last response",
                 cycle, blocked.index, entries, target.index, release_cycles, flit_cycles);
      end
      if (release_cycles > bound || flit_cycles > bound) begin
        fail($sformatf("tag %0d (entry %0d) released %0d and its waiter issued %0d cycles after its last response, at most %0d allowed, with entry %0d blocked",
                       target.tag, target.index, release_cycles, flit_cycles, bound, blocked.index));
      end
      for (int k = hot_count - 1; k < offered.size(); k += hot_count) begin
        if (offered[k].issued && offered[k].flit_cycle < waiter.flit_cycle && offered[k].index != heads[hot_count - 1].index) begin
          fail($sformatf("bench line H%0d took a new entry on link 0 before the hand-off check", hot_count - 1));
          break;
        end
      end
      if (blocked.released || blocked_waiter.issued) begin
        fail($sformatf("tag %0d (entry %0d) released while its waiter's region is full under a limit of 0", blocked.tag,
                       blocked.index));
      end

      // Limit raised, X's waiter leaves, registers back to their defaults
      reg_write(REG_CREDIT_LIMIT0 + 12, DEFAULT_CREDIT_LIMIT);
      wait_released(blocked_waiter);
      wait_quiescent();
      reg_write(REG_REGION0, DEFAULT_REGION);
      reg_write(REG_REGION0 + 12, DEFAULT_REGION);
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);
      partner.leave_delay = leave_delay;
      partner.automatic_responses(blocked.address);
      partner.automatic_responses(target.address);
      foreach (hot[h]) partner.automatic_responses(hot[h]);
      model.park_floor_check = 1'b1;
      model.handoff_check = 1'b1;
    endtask

    task test_credits();
      request_record batch[$];
      request_record extra[$];
      request_record flits[$];
      request_record head;
      request_record waiter;
      request_record queued[$];
      request_record blocked;
      bit [45:0] line;
      int limits_tried[2] = '{3, 5};
      longint returns = 0;
      longint early_flits = 0;
      longint stopped_flits;

      watchdog_cycles = 90000;
      start_run();
      model.log_flits = 1'b1;

      // POWER-UP WITHOUT ANY CREDIT FROM THE PARTNER
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) begin
          returns += partner.returns_sent[l][v];
          early_flits += partner.flits_received[l][v];
        end
      end
      if (early_flits != 0) fail($sformatf("partner received %0d flits before any request", early_flits));
      if (returns != 0) fail($sformatf("partner returned %0d credits before any flit", returns));
      every_vc_to_limit("after power-up");
      wait_quiescent();

      // ONE VC ALONE, QUEUE FILLED BEFORE THE CREDITS
      block_vc(0, 0);
      queue_requests(0, 0, 24, batch);
      wait_cycles(40);
      expect_issued(batch, 0, "link 0 VC 0 without credits");
      model.flit_log[0].delete();
      partner.return_held(0, 0, 24);
      foreach (batch[k]) wait_released(batch[k]);
      expect_back_to_back(model.flit_log[0], "link 0 VC 0 from a full queue");
      expect_acceptance_order(model.flit_log[0], "link 0 VC 0 order");

      // ONE VC ALONE, CREDITS BEFORE THE REQUESTS
      partner.return_held(0, 0, 24);
      wait_cycles(40);
      model.flit_log[0].delete();
      queue_requests(0, 0, 24, batch);
      foreach (batch[k]) wait_released(batch[k]);
      expect_back_to_back(model.flit_log[0], "link 0 VC 0 at full intake");
      expect_acceptance_order(model.flit_log[0], "link 0 VC 0 order");
      unblock_vc(0, 0);
      wait_quiescent();

      // ROUND ROBIN ACROSS THE THREE VCS
      for (int v = 0; v < VCS; v++) block_vc(1, v);
      batch.delete();
      for (int k = 0; k < 24; k++) begin
        batch.push_back(new_request(address_for_link(1), k % VCS, 0));
        send(k % 2, batch[k]);
      end
      wait_all_accepted();
      wait_cycles(40);
      expect_issued(batch, 0, "link 1 without credits");
      model.flit_log[1].delete();
      for (int v = 0; v < VCS; v++) partner.return_held(1, v, 8);
      foreach (batch[k]) wait_released(batch[k]);
      flits = model.flit_log[1];
      expect_back_to_back(flits, "link 1 with three VCs");
      for (int k = 2; k < flits.size(); k++) begin
        if (flits[k].vc == flits[k - 1].vc || flits[k].vc == flits[k - 2].vc || flits[k - 1].vc == flits[k - 2].vc) begin
          fail($sformatf("link 1 VC order not round-robin at flit %0d (%0d %0d %0d)", k, flits[k - 2].vc,
                         flits[k - 1].vc, flits[k].vc));
          break;
        end
      end
      for (int v = 0; v < VCS; v++) unblock_vc(1, v);
      wait_quiescent();

      // EVERY VC AT LIMITS OF THREE AND FIVE, RETURNS WITH NOTHING OUTSTANDING DROPPED
      // Ten returns reach the idle VC first. Kept, they would let ten more flits go.
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) begin
          foreach (limits_tried[t]) begin
            bit [31:0] limit_value = DEFAULT_CREDIT_LIMIT;
            longint dropped = model.returns_dropped[l][v];
            limit_value[8 * v +: 8] = 8'(limits_tried[t]);
            partner.hold_credits(l, v);
            partner.return_unbacked(l, v, 10);
            reg_write(REG_CREDIT_LIMIT0 + 16'(4 * l), limit_value);
            wait_cycles(20);
            if (model.returns_dropped[l][v] != dropped + 10) begin
              fail($sformatf("link %0d VC %0d returns with nothing outstanding: %0d of 10 certain to be dropped", l, v,
                             model.returns_dropped[l][v] - dropped));
            end
            queue_requests(l, v, limits_tried[t] + 2, batch);
            wait_cycles(40);
            expect_issued(batch, limits_tried[t], $sformatf("link %0d VC %0d with a limit of %0d", l, v, limits_tried[t]));
            partner.return_held(l, v, 2);
            foreach (batch[k]) wait_released(batch[k]);
            unblock_vc(l, v);
            wait_cycles(20);
            reg_write(REG_CREDIT_LIMIT0 + 16'(4 * l), DEFAULT_CREDIT_LIMIT);
          end
        end
      end
      wait_quiescent();

      // VC HELD AT ITS LIMIT
      reg_write(REG_CREDIT_LIMIT0 + 8, 32'h0020_0320);
      partner.hold_credits(2, 1);
      queue_requests(2, 1, 6, batch);
      wait_cycles(60);
      expect_issued(batch, 3, "link 2 VC 1 with a limit of 3");
      partner.return_held(2, 1, 1);
      wait_cycles(40);
      expect_issued(batch, 4, "link 2 VC 1 after one flit came back");
      unblock_vc(2, 1);
      foreach (batch[k]) wait_released(batch[k]);
      wait_cycles(20);
      partner.hold_credits(2, 1);
      queue_requests(2, 1, 5, extra);
      wait_cycles(60);
      expect_issued(extra, 3, "link 2 VC 1 back at its limit after every flit came back");
      unblock_vc(2, 1);
      foreach (extra[k]) wait_released(extra[k]);
      reg_write(REG_CREDIT_LIMIT0 + 8, DEFAULT_CREDIT_LIMIT);
      wait_quiescent();

      // A LOWERED LIMIT STOPS THE VC UNTIL ENOUGH FLITS COME BACK
      // Sixteen flits are outstanding when the limit falls to four. The VC stays stopped
      // until the count is below four, and a limit raised back to sixteen is used at once.
      reg_write(REG_CREDIT_LIMIT0, 32'h0010_2020);
      partner.hold_credits(0, 2);
      queue_requests(0, 2, 40, batch);
      wait_cycles(40);
      expect_issued(batch, 16, "link 0 VC 2 with a limit of 16");
      reg_write(REG_CREDIT_LIMIT0, 32'h0004_2020);
      partner.return_held(0, 2, 12);
      wait_cycles(40);
      expect_issued(batch, 16, "link 0 VC 2 with the limit lowered to 4 and 4 flits outstanding");
      partner.return_held(0, 2, 1);
      wait_cycles(40);
      expect_issued(batch, 17, "link 0 VC 2 with the limit lowered to 4 and 3 flits outstanding");
      return_buffer(0, 2);
      wait_cycles(40);
      expect_issued(batch, 21, "link 0 VC 2 with a limit of 4 after every flit came back");
      reg_write(REG_CREDIT_LIMIT0, 32'h0010_2020);
      wait_cycles(40);
      expect_issued(batch, 33, "link 0 VC 2 after the limit was raised back to 16");
      if (partner.occupancy[0][2] != 16) fail($sformatf("link 0 VC 2 partner holds %0d flits, expected 16", partner.occupancy[0][2]));
      unblock_vc(0, 2);
      foreach (batch[k]) wait_released(batch[k]);
      reg_write(REG_CREDIT_LIMIT0, DEFAULT_CREDIT_LIMIT);
      wait_quiescent();

      // LIMIT CHANGES DURING TRAFFIC
      for (int k = 0; k < 240; k++) send(k % 2, new_request(address_for_link(3), random_vc(), partner_count()));
      wait_cycles(30);
      reg_write(REG_CREDIT_LIMIT0 + 12, 32'h0002_0102);
      wait_cycles(100);
      reg_write(REG_CREDIT_LIMIT0 + 12, 32'h0028_2828);
      wait_cycles(60);
      reg_write(REG_CREDIT_LIMIT0 + 12, 32'h0000_0000);
      wait_cycles(4);
      stopped_flits = model.issued[3];
      wait_cycles(100);
      if (model.issued[3] != stopped_flits) fail($sformatf("link 3 sent %0d flits with every limit at 0", model.issued[3] - stopped_flits));
      reg_write(REG_CREDIT_LIMIT0 + 12, DEFAULT_CREDIT_LIMIT);
      wait_quiescent();

      // REGION FULL WHEN A HAND-OFF ARRIVES
      block_vc(1, 0);
      reg_write(REG_REGION0 + 4, 32'h0020_3002);
      open_line(1, 1, 1, line, head);
      waiter = new_request(line, 0, 0);
      send(0, waiter);
      wait_accepted(waiter);
      wait_cycles(20);
      queued.delete();
      for (int k = 0; k < 2; k++) begin
        queued.push_back(new_request(address_for_link(1), 0, 0));
        send(1, queued[k]);
      end
      wait_cycles(20);
      blocked = new_request(address_for_link(1), 0, 0);
      send(1, blocked);
      extra.delete();
      for (int k = 0; k < 6; k++) begin
        extra.push_back(new_request(address_for_link(2 + k % 2), k % 3, 0));
        send(0, extra[k]);
      end
      foreach (extra[k]) wait_released(extra[k]);
      model.flit_log[1].delete();
      respond(head, 0, cycle + 4);
      wait_cycles(30);
      if (waiter.issued) fail("hand-off issued with no credit");
      for (int k = 0; k < 4; k++) begin
        partner.return_held(1, 0, 1);
        wait_cycles(40);
      end
      wait_released(head);
      wait_released(blocked);
      flits = model.flit_log[1];
      if (flits.size() != 4 || flits[0] != queued[0] || flits[1] != queued[1] || flits[2] != waiter || flits[3] != blocked) begin
        fail("link 1 VC 0 order with a full region is not queued, queued, hand-off, intake");
      end
      partner.automatic_responses(line);
      reg_write(REG_REGION0 + 4, DEFAULT_REGION);
      unblock_vc(1, 0);
      wait_quiescent();

      // REGION SIZE CHANGES WAIT FOR AN EMPTY QUEUE
      block_vc(2, 0);
      queue_requests(2, 0, 3, batch);
      wait_cycles(30);
      reg_write(REG_REGION0 + 8, 32'h0020_3001);
      reg_expect(REG_REGION0 + 8, 32'h0020_3001, "REGION2 after a write to a busy queue");
      queue_requests(2, 0, 2, extra);
      wait_cycles(40);
      check_occupancy(5, 0, "with the old region size in force");
      partner.return_held(2, 0, 5);
      foreach (batch[k]) wait_released(batch[k]);
      foreach (extra[k]) wait_released(extra[k]);
      wait_cycles(20);
      batch.delete();
      for (int k = 0; k < 3; k++) begin
        batch.push_back(new_request(address_for_link(2), 0, 0));
        send(k % 2, batch[k]);
      end
      wait_cycles(60);
      check_occupancy(1, 0, "with a region of one");
      partner.return_held(2, 0, 3);
      foreach (batch[k]) wait_released(batch[k]);
      reg_write(REG_REGION0 + 8, 32'h0020_3000);
      reg_expect(REG_REGION0 + 8, 32'h0020_3001, "REGION2 after a VC 0 size of zero");
      reg_write(REG_REGION0 + 8, 32'h0020_0030);
      reg_expect(REG_REGION0 + 8, 32'h0020_3001, "REGION2 after a VC 1 size of zero");
      reg_write(REG_REGION0 + 8, 32'h0000_3030);
      reg_expect(REG_REGION0 + 8, 32'h0020_3001, "REGION2 after a VC 2 size of zero");
      reg_write(REG_REGION0 + 8, 32'h0040_4001);
      reg_expect(REG_REGION0 + 8, 32'h0020_3001, "REGION2 after sizes adding to 129");
      reg_write(REG_REGION0 + 8, 32'hFF40_3F01);
      reg_expect(REG_REGION0 + 8, 32'h0040_3F01, "REGION2 after sizes adding to 128");
      reg_write(REG_REGION0 + 8, DEFAULT_REGION);
      unblock_vc(2, 0);
      wait_quiescent();

      handoff_beside_blocked_turn();
      handoff_sharing_one_slot();

      // VC 3 LEAVES AS VC 2
      for (int l = 0; l < LINKS; l++) send(l % 2, new_request(address_for_link(l), 3, partner_count()));
      wait_quiescent();
      check_quiet_registers("at the end of the credit run");
    endtask
