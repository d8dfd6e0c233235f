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
      longint stopped_flits;

      watchdog_cycles = 90000;
      start_run();
      model.log_flits = 1'b1;

      // POWER-UP WITHOUT ANY CREDIT FROM THE PARTNER
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) returns += partner.returns_sent[l][v];
      end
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

      // VC 3 LEAVES AS VC 2
      for (int l = 0; l < LINKS; l++) send(l % 2, new_request(address_for_link(l), 3, partner_count()));
      wait_quiescent();
      check_quiet_registers("at the end of the credit run");
    endtask
