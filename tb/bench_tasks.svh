    // REQUEST BUILDING
    function request_record new_request(bit [45:0] address, int vc, int count);
      request_record request = new();
      bit [63:0] attributes = {$urandom, $urandom};
      request.address = address;
      request.tag = 12'(model.allocate_tag());
      request.opcode = 4'($urandom);
      request.vc = 2'(vc);
      request.count = 3'(count);
      request.attributes = attributes[44:0];
      return request;
    endfunction

    // A quarter of the requests expect one to three snoop responses.
    function int partner_count();
      return ($urandom_range(3, 0) == 0) ? $urandom_range(3, 1) : 0;
    endfunction

    function int random_vc();
      return ($urandom_range(19, 0) == 0) ? 3 : $urandom_range(2, 0);
    endfunction

    function bit [45:0] fresh_address();
      bit [45:0] address;
      line_serial++;
      address[45:32] = line_serial;
      address[31:0] = $urandom;
      return address;
    endfunction

    // Searches random low bits until the masks in force send the line to the link.
    function bit [45:0] address_for_link(int link);
      bit [45:0] address = fresh_address();
      bit [7:0] hash = hash_of(address, model.masks_now);
      while (hash[1:0] != 2'(link)) begin
        address[31:0] = $urandom;
        hash = hash_of(address, model.masks_now);
      end
      return address;
    endfunction

    function void send(int port, request_record request);
      pending[port].push_back(request);
    endfunction

    // WAITING
    task wait_cycles(int count);
      repeat (count) @(negedge clk);
    endtask

    task wait_until_cycle(longint sample_edge);
      while (cycle < sample_edge) @(negedge clk);
    endtask

    task wait_accepted(request_record request, int limit = 4000);
      longint start = cycle;
      while (!request.accepted) begin
        @(negedge clk);
        if (cycle > start + limit) begin
          fail($sformatf("tag %0d not accepted after %0d cycles", request.tag, limit));
          finish_run();
        end
      end
    endtask

    task wait_issued(request_record request, int limit = 4000);
      longint start = cycle;
      while (!request.issued) begin
        @(negedge clk);
        if (cycle > start + limit) begin
          fail($sformatf("tag %0d (line %h) not issued after %0d cycles", request.tag, request.address, limit));
          model.report_outstanding(8);
          finish_run();
        end
      end
    endtask

    task wait_released(request_record request, int limit = 4000);
      longint start = cycle;
      while (!request.released) begin
        @(negedge clk);
        if (cycle > start + limit) begin
          fail($sformatf("tag %0d (line %h) not released after %0d cycles", request.tag, request.address, limit));
          model.report_outstanding(8);
          finish_run();
        end
      end
    endtask

    task wait_all_accepted(int limit = 20000);
      longint start = cycle;
      while (pending[0].size() > 0 || pending[1].size() > 0) begin
        @(negedge clk);
        if (cycle > start + limit) begin
          fail($sformatf("%0d and %0d requests still pending after %0d cycles", pending[0].size(),
                         pending[1].size(), limit));
          model.report_outstanding(8);
          finish_run();
        end
      end
    endtask

    // Every request gets its flit and release, and the partner has nothing left to send.
    task wait_quiescent(int limit = 20000);
      longint start = cycle;
      while (pending[0].size() > 0 || pending[1].size() > 0 || model.outstanding > model.stranded()
             || partner.response_backlog() > 0) begin
        @(negedge clk);
        if (cycle > start + limit) begin
          fail($sformatf("not quiescent after %0d cycles: %0d outstanding, %0d pending", limit,
                         model.outstanding, pending[0].size() + pending[1].size()));
          model.report_outstanding(8);
          finish_run();
        end
      end
      wait_cycles(12);
    endtask

    task wait_outstanding_zero(int limit = 20000);
      longint start = cycle;
      while (model.outstanding > model.stranded()) begin
        @(negedge clk);
        if (cycle > start + limit) begin
          fail($sformatf("%0d requests still outstanding after %0d cycles", model.outstanding, limit));
          model.report_outstanding(8);
          finish_run();
        end
      end
    endtask

    // An uncontended request is accepted at its offer edge and leaves after exactly the
    // RTL's empty-queue latency.
    function void expect_empty_issue(request_record request, longint offer_edge, string what);
      if (request.accept_cycle != offer_edge) begin
        fail($sformatf("%s: tag %0d accepted at edge %0d, offered at %0d", what, request.tag,
                       request.accept_cycle, offer_edge));
      end else if (request.flit_cycle - request.accept_cycle != EMPTY_ISSUE_CYCLES) begin
        fail($sformatf("%s: tag %0d left %0d cycles after acceptance, expected %0d", what, request.tag,
                       request.flit_cycle - request.accept_cycle, EMPTY_ISSUE_CYCLES));
      end
    endfunction

    // RESET SEQUENCES
    task start_run(bit enable = 1'b1);
      bit [31:0] id;
      rst_n = 1'b0;
      cfg_rst_n = 1'b0;
      repeat (5) @(negedge cfg_clk);
      cfg_rst_n = 1'b1;
      @(negedge clk);
      rst_n = 1'b1;
      if (enable) enable_intake();
      reg_read(REG_ID, id);
      if (id[31:8] != 0 || id[7:0] < 32 || id[7:0] > 48) fail($sformatf("ID reads %h", id));
      else model.ct_entries = id[7:0];
    endtask

    task core_reset(int length);
      @(negedge clk);
      rst_n = 1'b0;
      repeat (length) @(negedge clk);
      rst_n = 1'b1;
    endtask

    // The limits that match the partner's buffers, counting a shrink still to come.
    function bit [31:0] partner_limits(int link);
      bit [31:0] value = '0;
      for (int v = 0; v < VCS; v++) begin
        int size = (partner.buffer_next_edge[link][v] != 0) ? partner.buffer_next[link][v] : partner.buffer_size[link][v];
        value[8 * v +: 8] = 8'(size);
      end
      return value;
    endfunction

    // INTAKE ENABLE
    // Software writes every limit that differs from the partner's buffers, then sets
    // CONTROL. A probe is offered on an idle port in the cycle before the deadline
    // edge and must be accepted at that edge.
    task enable_intake(request_record probe = null, int probe_port = 1);
      longint offer_edge = 0;
      for (int l = 0; l < LINKS; l++) begin
        bit [15:0] address = REG_CREDIT_LIMIT0 + 16'(4 * l);
        bit [31:0] limits = partner_limits(l);
        if (limits != shadow[address]) reg_write(address, limits);
      end

      fork
        reg_write(REG_CONTROL, 32'h1);
        if (probe != null) begin
          @(posedge cfg_ack);
          offer_edge = enable_deadline(cycle);
          offer_at(probe_port, probe, offer_edge);
        end
      join

      if (probe != null) begin
        wait_accepted(probe, 200);
        if (offer_edge != ready_deadline) fail($sformatf("probe offered for edge %0d, deadline %0d", offer_edge, ready_deadline));
        if (probe.accept_cycle != offer_edge) begin
          fail($sformatf("tag %0d offered for the first ready edge %0d after rst_n was accepted at %0d", probe.tag,
                         offer_edge, probe.accept_cycle));
        end
      end
      wait_until_cycle(ready_deadline);
    endtask

    // COUNTERS
    task check_counters(string when);
      reg_expect(REG_ACCEPTED, 32'(model.accepted), {"ACCEPTED ", when});
      reg_expect(REG_RELEASED, 32'(model.released), {"RELEASED ", when});
      reg_expect_range(REG_PARKED, model.parked_min, model.parked_max, {"PARKED ", when});
      reg_expect(REG_CORRECTED, 32'(model.corrected), {"CORRECTED ", when});
      reg_expect(REG_UNCORRECTABLE, 32'(model.uncorrectable), {"UNCORRECTABLE ", when});
      reg_expect(REG_PROTOCOL_ERRORS, 32'(model.protocol_errors), {"PROTOCOL_ERRORS ", when});
      for (int l = 0; l < LINKS; l++) begin
        reg_expect(REG_ISSUED0 + 16'(4 * l), 32'(model.issued[l]), $sformatf("ISSUED%0d %s", l, when));
      end
    endtask

    task check_occupancy(int entries, int waiters, string when);
      reg_expect(REG_OCCUPANCY, {7'd0, 9'(waiters), 10'd0, 6'(entries)}, {"OCCUPANCY ", when});
    endtask

    task check_quiet_registers(string when);
      check_counters(when);
      check_occupancy(0, 0, when);
      reg_expect(REG_STATUS, expected_status(), {"STATUS ", when});
    endtask

    // Sends both ports' share and returns the intake rate from first to last acceptance.
    task measure_intake(request_record batch[$], output real rate);
      longint first = 64'h7FFF_FFFF_FFFF_FFFF;
      longint last = 0;
      foreach (batch[k]) send(k % 2, batch[k]);
      wait_all_accepted();
      foreach (batch[k]) begin
        if (batch[k].accept_cycle < first) first = batch[k].accept_cycle;
        if (batch[k].accept_cycle > last) last = batch[k].accept_cycle;
      end
      rate = real'(batch.size()) / real'(last - first + 1);
    endtask
