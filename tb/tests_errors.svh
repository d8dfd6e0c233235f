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

      block_vc(link, vc);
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
      partner.return_held(link, vc, 3);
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
      unblock_vc(link, vc);
    endtask

    // A hand-off into a queue that already holds flits of its VC is written to memory.
    task handoff_injection(int link, bit inject, int first_bit, int second_bit, bit two);
      bit [45:0] line;
      request_record head;
      request_record waiter;
      request_record batch[$];
      bit [31:0] value = inject_value(1'b1, link, first_bit, second_bit, two);
      int fixed = inject ? codewords_hit(first_bit, second_bit, two) : 0;

      block_vc(link, 0);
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
      partner.return_held(link, 0, 3);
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
      unblock_vc(link, 0);
    endtask

    // Every codeword bit of one link's memory, two a write, one in each codeword. Each
    // write follows a flit held without credits, so it is never bypassed.
    task queue_sweep(int link);
      request_record batch[$];
      block_vc(link, 0);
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
        partner.return_held(link, 0, 1);
      end
      partner.return_held(link, 0, 1);
      foreach (batch[k]) wait_released(batch[k]);
      model.corrected += 128;
      reg_expect(REG_CORRECTED, 32'(model.corrected), $sformatf("CORRECTED after every bit of link %0d", link));
      unblock_vc(link, 0);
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
      block_vc(link, 0);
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
      partner.return_held(link, 0, 24);
      foreach (batch[k]) wait_released(batch[k]);
      model.corrected += 1;
      reg_expect(REG_CORRECTED, 32'(model.corrected), "CORRECTED after an injection armed during writes");
      unblock_vc(link, 0);
    endtask

    // After a fatal error the ports stay closed until rst_n.
    task expect_fatal_then_reset();
      wait_cycles(100);
      if (!model.fatal) fail("no poisoned flit after an uncorrectable injection");
      reg_expect(REG_STATUS, 32'h1, "STATUS after an uncorrectable error");
      core_reset(6);
      enable_intake();
      check_quiet_registers("after rst_n cleared a fatal error");
    endtask

    // Frees the entry that the request holds and gives it to the next request, the only
    // one that can then take an entry.
    task move_entry(request_record holder, request_record next);
      respond(holder, 0, cycle + 4);
      wait_released(holder);
      wait_cycles(4);
      send(0, next);
      wait_accepted(next);
      wait_cycles(8);
    endtask

    // An uncorrectable link-queue word whose entry index decodes to another live entry.
    // Entries a and b have the same generation, and b waits for one response. The
    // partner answers the poisoned flit with the index that it reads, b, at the next
    // edge. Entry b must not be released, the response is not counted, and no release
    // may come two or more cycles after the poisoned flit.
    task poisoned_index_answer(int link, int vc, int entry_a, int entry_b);
      request_record holders[INDEX_SPACE];
      request_record fill[$];
      request_record fillers[2];
      request_record trailing[2];
      request_record waiting;
      request_record target;
      bit [5:0] flipped = 6'(entry_a) ^ 6'(entry_b);
      int flip_bits[$];
      int spare[$];
      bit [31:0] limit_value = DEFAULT_CREDIT_LIMIT;
      longint poison_edge;
      longint errors_before;

      // Every entry is held by a request with one response outstanding, so that each
      // later request takes the one entry freed for it. All of them carry generation 1.
      limit_value[8 * vc +: 8] = 8'd0;
      reg_write(REG_CREDIT_LIMIT0 + 16'(4 * link), limit_value);
      for (int k = 0; k < model.ct_entries; k++) begin
        fill.push_back(new_request(address_for_link((link + 1 + k % 3) % LINKS), k % VCS, 1));
        partner.manual_responses(fill[k].address);
        send(k % 2, fill[k]);
      end
      foreach (fill[k]) wait_issued(fill[k]);
      foreach (fill[k]) begin
        holders[fill[k].index] = fill[k];
        if (fill[k].generation != 1'b1) fail($sformatf("entry %0d generation 0 on its first use after rst_n", fill[k].index));
      end
      for (int i = 0; i < model.ct_entries; i++) begin
        if (holders[i] == null) begin
          fail($sformatf("entry %0d not in use with every entry held", i));
          return;
        end
        if (i != entry_a && i != entry_b && spare.size() < 4) spare.push_back(i);
      end

      // Two flits queued ahead of the target, so that the target is written to memory.
      for (int k = 0; k < 2; k++) begin
        fillers[k] = new_request(address_for_link(link), vc, 0);
        move_entry(holders[spare[k]], fillers[k]);
      end

      // Entry b goes to a new request, so its generation turns to 0 as entry a's will.
      waiting = new_request(address_for_link((link + 1) % LINKS), (vc + 1) % VCS, 1);
      partner.manual_responses(waiting.address);
      move_entry(holders[entry_b], waiting);
      wait_issued(waiting);
      if (waiting.index != entry_b || waiting.generation != 1'b0) begin
        fail($sformatf("waiting request has entry %0d generation %0d, expected entry %0d generation 0",
                       waiting.index, waiting.generation, entry_b));
      end

      // The target's index bits that differ between a and b are flipped in the stored word.
      for (int bit_index = 0; bit_index < 6; bit_index++) begin
        if (flipped[bit_index]) flip_bits.push_back(64 + bit_index);
      end
      reg_write(REG_ECC_INJECT, inject_value(1'b1, link, flip_bits[0], flip_bits[1], 1'b1));
      target = new_request(address_for_link(link), vc, 0);
      target.poison_expected = 1'b1;
      model.poison_candidate[link] = target;
      move_entry(holders[entry_a], target);
      wait_cycles(12);
      reg_expect(REG_ECC_INJECT, inject_value(1'b1, link, flip_bits[0], flip_bits[1], 1'b1) & ~32'h1,
                 "ECC_INJECT after the target's queue write");

      // Two flits queued behind the target leave after it, complete at once, and must
      // get no release.
      for (int k = 0; k < 2; k++) begin
        trailing[k] = new_request(address_for_link(link), vc, 0);
        move_entry(holders[spare[2 + k]], trailing[k]);
      end

      // The queue is let go, and the partner answers the poisoned flit at once.
      errors_before = model.protocol_errors;
      partner.answer_poison = 1'b1;
      fork
        reg_write(REG_CREDIT_LIMIT0 + 16'(4 * link), DEFAULT_CREDIT_LIMIT);
      join_none
      wait_issued(target);
      poison_edge = model.fatal_cycle;
      model.uncorrectable++;
      if (partner.poison_word[61:56] != 6'(entry_b) || partner.poison_word[62] != 1'b0) begin
        fail($sformatf("poisoned flit reads entry %0d generation %0d, expected entry %0d generation 0",
                       partner.poison_word[61:56], partner.poison_word[62], entry_b));
      end

      // Every held entry also gets its response after the poisoned flit.
      for (int i = 0; i < model.ct_entries; i++) begin
        request_record owner = (i == entry_b) ? waiting : holders[i];
        if (owner != null && !owner.released && i != entry_a && !(i inside {spare})) begin
          respond(owner, i % RESPONSE_CHANNELS, poison_edge + 2 + i / RESPONSE_CHANNELS);
        end
      end
      wait_cycles(60);
      wait fork;
      partner.answer_poison = 1'b0;
      if (waiting.released) fail($sformatf("entry %0d released by the answer to a poisoned flit", entry_b));
      foreach (trailing[k]) begin
        if (!trailing[k].issued) $display("note: flit queued behind the poisoned one did not leave");
      end
      if (model.protocol_errors != errors_before) fail("responses after the poisoned flit were counted");
      reg_expect(REG_PROTOCOL_ERRORS, 32'(model.protocol_errors), "PROTOCOL_ERRORS after the poisoned flit's answer");
      reg_expect(REG_UNCORRECTABLE, 32'(model.uncorrectable), "UNCORRECTABLE after the poisoned flit");
      foreach (fill[k]) partner.automatic_responses(fill[k].address);
      partner.automatic_responses(waiting.address);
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
      block_vc(2, 1);
      queue_requests(2, 1, 3, batch);
      wait_cycles(20);
      reg_expect(REG_ECC_INJECT, value & ~32'h1, "ECC_INJECT after flits queued on its link");
      partner.return_held(2, 1, 3);
      foreach (batch[k]) wait_released(batch[k]);
      unblock_vc(2, 1);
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

      // POISONED FLIT ANSWERED WITH ANOTHER LIVE ENTRY'S INDEX
      poisoned_index_answer(2, 1, 5, 6);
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
