    // ECC INJECTION
    function bit [31:0] inject_value(bit target, int link, int first_bit, int second_bit, bit two);
      return {13'd0, two, 7'(second_bit), 7'(first_bit), 2'(link), target, 1'b1};
    endfunction

    // Two bits in one 64-bit codeword cannot be corrected.
    function int codewords_hit(int first_bit, int second_bit, bit two);
      if (!two) return 1;
      return (first_bit / 64 == second_bit / 64) ? 0 : 2;
    endfunction

    // One parked waiter gets the injected word and is handed off after its line's head completes.
    task waiter_injection(int link, int first_bit, int second_bit, bit two);
      bit [45:0] line;
      request_record head;
      request_record waiter;
      bit [31:0] value = inject_value(1'b0, 0, first_bit, second_bit, two);
      int fixed = codewords_hit(first_bit, second_bit, two);

      open_line(link, 1, 1, line, head);
      reg_write(REG_ECC_INJECT, value);
      reg_expect(REG_ECC_INJECT, value, "ECC_INJECT while armed");
      waiter = new_request(line, 2, partner_count());
      if (fixed == 0) begin
        waiter.poison_expected = 1'b1;
        model.poison_candidate[link] = waiter;
      end
      send(0, waiter);
      wait_accepted(waiter);
      wait_cycles(20);
      reg_expect(REG_ECC_INJECT, value & ~32'h1, "ECC_INJECT after the park write");
      respond(head, 0, cycle + 4);
      partner.automatic_responses(line);
      wait_released(head);
      wait_issued(waiter);
      if (fixed == 0) begin
        model.uncorrectable++;
      end else begin
        model.corrected += fixed;
        wait_released(waiter);
      end
      wait_cycles(20);
      reg_expect(REG_CORRECTED, 32'(model.corrected), "CORRECTED after a waiter injection");
      reg_expect(REG_UNCORRECTABLE, 32'(model.uncorrectable), "UNCORRECTABLE after a waiter injection");
    endtask

    // The third queued flit of a VC without credits is the next write into the link's memory.
    task queue_injection(int link, int vc, int first_bit, int second_bit, bit two);
      request_record batch[$];
      request_record target;
      bit [31:0] value = inject_value(1'b1, link, first_bit, second_bit, two);
      int fixed = codewords_hit(first_bit, second_bit, two);

      empty_pool(link, vc);
      queue_requests(link, vc, 2, batch);
      wait_cycles(20);
      reg_write(REG_ECC_INJECT, value);
      target = new_request(address_for_link(link), vc, 0);
      if (fixed == 0) begin
        target.poison_expected = 1'b1;
        model.poison_candidate[link] = target;
      end
      send(1, target);
      wait_accepted(target);
      wait_cycles(20);
      reg_expect(REG_ECC_INJECT, value & ~32'h1, "ECC_INJECT after the queue write");
      partner.give_credits(link, vc, 3);
      foreach (batch[k]) wait_released(batch[k]);
      wait_issued(target);
      if (fixed == 0) begin
        model.uncorrectable++;
      end else begin
        model.corrected += fixed;
        wait_released(target);
      end
      wait_cycles(20);
      reg_expect(REG_CORRECTED, 32'(model.corrected), "CORRECTED after a queue injection");
      reg_expect(REG_UNCORRECTABLE, 32'(model.uncorrectable), "UNCORRECTABLE after a queue injection");
      refill_pool(link, vc);
    endtask

    // A hand-off into a queue that already holds flits of its VC is written to memory.
    task handoff_injection(int link, bit inject, int first_bit, int second_bit, bit two);
      bit [45:0] line;
      request_record head;
      request_record waiter;
      request_record batch[$];
      bit [31:0] value = inject_value(1'b1, link, first_bit, second_bit, two);
      int fixed = inject ? codewords_hit(first_bit, second_bit, two) : 0;

      empty_pool(link, 0);
      open_line(link, 1, 1, line, head);
      waiter = new_request(line, 0, 0);
      send(0, waiter);
      wait_accepted(waiter);
      queue_requests(link, 0, 2, batch);
      wait_cycles(20);
      if (inject) begin
        reg_write(REG_ECC_INJECT, value);
        if (fixed == 0) begin
          waiter.poison_expected = 1'b1;
          model.poison_candidate[link] = waiter;
        end
      end
      respond(head, 0, cycle + 4);
      wait_released(head);
      wait_cycles(30);
      if (inject) reg_expect(REG_ECC_INJECT, value & ~32'h1, "ECC_INJECT after the hand-off write");
      partner.give_credits(link, 0, 3);
      foreach (batch[k]) wait_released(batch[k]);
      wait_issued(waiter);
      if (inject && fixed == 0) begin
        model.uncorrectable++;
      end else begin
        model.corrected += fixed;
        wait_released(waiter);
      end
      wait_cycles(20);
      reg_expect(REG_CORRECTED, 32'(model.corrected), "CORRECTED after a hand-off through a busy queue");
      reg_expect(REG_UNCORRECTABLE, 32'(model.uncorrectable), "UNCORRECTABLE after a hand-off through a busy queue");
      partner.automatic_responses(line);
      refill_pool(link, 0);
    endtask

    // Every codeword bit of one link's memory, two a write, one in each codeword. Each
    // write follows a flit held without credits, so it is never bypassed.
    task queue_sweep(int link);
      request_record batch[$];
      empty_pool(link, 0);
      batch.push_back(new_request(address_for_link(link), 0, 0));
      send(0, batch[0]);
      wait_accepted(batch[0]);
      for (int k = 0; k < 64; k++) begin
        request_record target = new_request(address_for_link(link), 0, 0);
        reg_write(REG_ECC_INJECT, inject_value(1'b1, link, k, 64 + k, 1'b1));
        send(k % 2, target);
        batch.push_back(target);
        wait_accepted(target);
        wait_cycles(6);
        partner.give_credits(link, 0, 1);
      end
      partner.give_credits(link, 0, 1);
      foreach (batch[k]) wait_released(batch[k]);
      model.corrected += 128;
      reg_expect(REG_CORRECTED, 32'(model.corrected), $sformatf("CORRECTED after every bit of link %0d", link));
      refill_pool(link, 0);
    endtask

    // Every codeword bit of the waiter store, two a park, on waiters of one held line.
    task waiter_sweep();
      bit [45:0] line;
      request_record head;
      request_record batch[$];
      reg_write(REG_WAITER_CAP, 64);
      open_line(1, 0, 1, line, head);
      partner.automatic_responses(line);
      for (int k = 0; k < 64; k++) begin
        request_record waiter = new_request(line, k % VCS, 0);
        reg_write(REG_ECC_INJECT, inject_value(1'b0, 0, k, 64 + k, 1'b1));
        send(k % 2, waiter);
        batch.push_back(waiter);
        wait_accepted(waiter);
        wait_cycles(6);
      end
      respond(head, 0, cycle + 4);
      foreach (batch[k]) wait_released(batch[k]);
      model.corrected += 128;
      reg_expect(REG_CORRECTED, 32'(model.corrected), "CORRECTED after every bit of the waiter store");
      reg_write(REG_WAITER_CAP, DEFAULT_WAITER_CAP);
    endtask

    // An injection armed while writes stream into the link's memory is made once.
    task injection_during_writes(int link);
      request_record batch[$];
      empty_pool(link, 0);
      fork
        reg_write(REG_ECC_INJECT, inject_value(1'b1, link, 40, 0, 1'b0));
        begin
          wait_cycles(16);
          for (int k = 0; k < 24; k++) begin
            batch.push_back(new_request(address_for_link(link), 0, 0));
            send(k % 2, batch[k]);
          end
        end
      join
      wait_all_accepted();
      wait_cycles(20);
      partner.give_credits(link, 0, 24);
      foreach (batch[k]) wait_released(batch[k]);
      model.corrected += 1;
      reg_expect(REG_CORRECTED, 32'(model.corrected), "CORRECTED after an injection armed during writes");
      refill_pool(link, 0);
    endtask

    // After a fatal error the ports stay closed until rst_n.
    task expect_fatal_then_reset();
      wait_cycles(100);
      if (!model.fatal) fail("no poisoned flit after an uncorrectable injection");
      reg_expect(REG_STATUS, 32'h1, "STATUS after an uncorrectable error");
      core_reset(6);
      wait_for_intake();
      check_quiet_registers("after rst_n cleared a fatal error");
    endtask

    task test_ecc();
      request_record batch[$];
      bit [31:0] value;

      watchdog_cycles = 80000;
      start_run();

      // CORRECTED WAITER WORDS
      waiter_injection(0, 5, 0, 1'b0);
      waiter_injection(1, 100, 0, 1'b0);
      waiter_injection(2, 63, 64, 1'b1);
      waiter_injection(3, 0, 127, 1'b1);
      waiter_injection(0, 37, 37, 1'b0);

      // CORRECTED QUEUE WORDS
      queue_injection(0, 1, 12, 0, 1'b0);
      queue_injection(1, 2, 90, 3, 1'b0);
      queue_injection(2, 0, 64, 63, 1'b1);
      queue_injection(3, 1, 127, 0, 1'b0);

      // BYPASSED FLITS ARE NEVER INJECTED
      // The armed injection then waits for a write into link 2's memory, which two flits
      // queued without credits make sure of.
      value = inject_value(1'b1, 2, 20, 0, 1'b0);
      reg_write(REG_ECC_INJECT, value);
      batch.delete();
      batch.push_back(new_request(address_for_link(2), 1, 0));
      send(0, batch[0]);
      wait_released(batch[0]);
      wait_cycles(10);
      reg_expect(REG_ECC_INJECT, value, "ECC_INJECT after a bypassed flit");
      for (int k = 0; k < 3; k++) send(1, new_request(address_for_link(1), 1, 0));
      wait_quiescent();
      reg_expect(REG_ECC_INJECT, value, "ECC_INJECT after flits on another link");
      empty_pool(2, 1);
      queue_requests(2, 1, 3, batch);
      wait_cycles(20);
      reg_expect(REG_ECC_INJECT, value & ~32'h1, "ECC_INJECT after flits queued on its link");
      partner.give_credits(2, 1, 3);
      foreach (batch[k]) wait_released(batch[k]);
      refill_pool(2, 1);
      wait_quiescent();
      model.corrected++;
      reg_expect(REG_CORRECTED, 32'(model.corrected), "CORRECTED after a write on the injected link");

      // EVERY BIT OF EVERY STORE
      for (int l = 0; l < LINKS; l++) queue_sweep(l);
      waiter_sweep();
      injection_during_writes(3);

      // HAND-OFFS THROUGH A BUSY QUEUE
      handoff_injection(3, 1'b0, 0, 0, 1'b0);
      handoff_injection(2, 1'b1, 70, 0, 1'b0);
      wait_quiescent();
      check_quiet_registers("after the corrected errors");

      // UNCORRECTABLE WORDS
      queue_injection(1, 0, 9, 33, 1'b1);
      expect_fatal_then_reset();
      waiter_injection(2, 66, 120, 1'b1);
      expect_fatal_then_reset();
      handoff_injection(0, 1'b1, 1, 2, 1'b1);
      expect_fatal_then_reset();
    endtask

    // SNOOP RESPONSE ERRORS
    task test_errors();
      bit [45:0] line;
      request_record head;
      request_record waiter;
      longint sample_edge;

      watchdog_cycles = 40000;
      start_run();

      // IDLE ENTRIES AND BAD INDICES
      sample_edge = cycle + 4;
      for (int i = 0; i < INDEX_SPACE; i++) begin
        if (!partner.inject(i % RESPONSE_CHANNELS, response_word(6'(i), 1'($urandom), 25'($urandom)), sample_edge + i / RESPONSE_CHANNELS)) begin
          fail("bench could not place an idle-entry response");
        end
      end
      wait_cycles(40);
      check_counters("after responses to idle entries");

      // DUPLICATES IN ONE CYCLE
      for (int count = 1; count <= 3; count++) begin
        for (int extra = 1; extra <= RESPONSE_CHANNELS - count; extra++) begin
          open_line(count, 0, count, line, head);
          sample_edge = cycle + 4;
          for (int c = 0; c < count + extra; c++) respond(head, c, sample_edge);
          wait_released(head);
          partner.automatic_responses(line);
        end
      end
      open_line(2, 1, 2, line, head);
      respond(head, 0, cycle + 4);
      respond(head, 1, cycle + 5);
      respond(head, 2, cycle + 5);
      wait_released(head);
      wait_cycles(20);
      check_counters("after duplicate responses");

      // STALE GENERATION
      open_line(1, 2, 2, line, head);
      if (!partner.inject(3, response_word(6'(head.index), !head.generation, 25'($urandom)), cycle + 4)) fail("bench could not place a response");
      respond(head, 0, cycle + 6);
      wait_cycles(30);
      if (head.released) fail("release after one of two responses and a stale one");
      respond(head, 1, cycle + 4);
      wait_released(head);

      // STALE GENERATION AFTER A HAND-OFF
      open_line(0, 0, 1, line, head);
      waiter = new_request(line, 1, 1);
      send(1, waiter);
      wait_accepted(waiter);
      wait_cycles(20);
      respond(head, 0, cycle + 4);
      wait_issued(waiter);
      wait_cycles(2);
      if (!partner.inject(1, response_word(6'(head.index), head.generation, 25'($urandom)), cycle + 4)) fail("bench could not place a response");
      wait_cycles(30);
      if (waiter.released) fail("waiter released by a response to its predecessor's generation");
      respond(waiter, 2, cycle + 4);
      wait_released(waiter);

      // NEIGHBOURING AND ALIASED INDICES ON EVERY CHANNEL
      open_line(3, 1, 1, line, head);
      sample_edge = cycle + 4;
      for (int b = 0; b < 6; b++) begin
        for (int c = 0; c < RESPONSE_CHANNELS; c++) begin
          if (!partner.inject(c, response_word(6'(head.index) ^ (6'd1 << b), head.generation, 25'($urandom)), sample_edge + b)) begin
            fail("bench could not place a response");
          end
        end
      end
      wait_cycles(30);
      if (head.released) fail("release after responses to other entries");
      respond(head, 0, cycle + 4);
      wait_released(head);

      // RESPONSE AFTER THE RELEASE
      wait_cycles(4);
      respond(head, 0, cycle + 4);
      wait_cycles(20);
      wait_quiescent();
      check_quiet_registers("at the end of the error run");
    endtask
