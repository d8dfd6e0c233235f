    // REGISTER ACCESS
    longint accepted_at_acknowledge;
    longint acknowledge_edge;  // core edge count when cfg_ack of the last access rose

    // With start_now the request rises at once, which must be at a falling edge of cfg_clk.
    task reg_access(input bit write, input bit [15:0] address, input bit [31:0] wdata,
                    output bit [31:0] rdata, input bit start_now = 1'b0);
      int waited;
      rdata = '0;
      if (!start_now) begin
        @(negedge cfg_clk);
        waited = 0;
        while (cfg_ack !== 1'b0 && waited < 64) begin
          @(negedge cfg_clk);
          waited++;
        end
      end
      cfg_req = 1'b1;
      cfg_write = write;
      cfg_addr = address;
      cfg_wdata = wdata;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        if (rst_n === 1'b1 && cfg_rst_n === 1'b1) waited++;
        else waited = 0;
        if (waited > ACK_CYCLES + 1 + ack_late_allowance) begin
          fail($sformatf("no cfg_ack within %0d cycles for address %h", ACK_CYCLES, address));
          finish_run();
        end
      end while (cfg_ack !== 1'b1);
      rdata = cfg_rdata;
      acknowledge_edge = acknowledge_rise_edge;
      accepted_at_acknowledge = model.accepted;
      ack_late_allowance = 0;
      if (trace) $display("trace %0d register %s %h data %h", cycle, write ? "write" : "read", address, write ? wdata : rdata);
      @(negedge cfg_clk);
      cfg_req = 1'b0;
      cfg_write = 1'($urandom);
      cfg_addr = 16'($urandom);
      cfg_wdata = $urandom;
      waited = 0;
      do begin
        @(posedge cfg_clk);
        waited++;
        if (waited > ACK_CYCLES + 1) begin
          fail($sformatf("cfg_ack did not fall for address %h", address));
          finish_run();
        end
      end while (cfg_ack !== 1'b0);
    endtask

    // Model windows cover the crossing, in which either value may be in force.
    task reg_write(bit [15:0] address, bit [31:0] value);
      bit [31:0] unused;
      bit [15:0] word_address = {address[15:2], 2'b00};
      bit known = shadow.exists(word_address);
      bit [31:0] next_value = known ? written_value(word_address, value) : '0;

      if (known && word_address >= REG_LINK_MASK0 && word_address <= REG_CHANNEL_MASK0 + 8) begin
        bit [31:0] saved = shadow[word_address];
        shadow[word_address] = next_value;
        model.masks_next = shadow_masks();
        shadow[word_address] = saved;
        model.mask_window = 1'b1;
      end
      if (known && word_address >= REG_CREDIT_LIMIT0 && word_address <= REG_CREDIT_LIMIT0 + 12) begin
        int l = (word_address - REG_CREDIT_LIMIT0) / 4;
        for (int v = 0; v < VCS; v++) begin
          int now_limit = shadow[word_address][8 * v +: 8];
          int new_limit = next_value[8 * v +: 8];
          model.limit_bound[l][v] = (new_limit > now_limit) ? new_limit : now_limit;
          model.limit_settle[l][v] = 0;
          partner.set_buffer(l, v, model.limit_bound[l][v], 0);
        end
      end
      if (word_address == REG_CONTROL) intake_settle_cycle = 64'h7FFF_FFFF_FFFF_FFFF;

      reg_access(1'b1, address, value, unused);

      if (known) shadow[word_address] = next_value;
      if (known && word_address >= REG_LINK_MASK0 && word_address <= REG_CHANNEL_MASK0 + 8) begin
        model.masks_now = shadow_masks();
        model.masks_next = model.masks_now;
        model.mask_window = 1'b0;
      end
      if (known && word_address >= REG_CREDIT_LIMIT0 && word_address <= REG_CREDIT_LIMIT0 + 12) begin
        int l = (word_address - REG_CREDIT_LIMIT0) / 4;
        for (int v = 0; v < VCS; v++) begin
          model.limit_written(l, v, next_value[8 * v +: 8], cycle);
          partner.set_buffer(l, v, next_value[8 * v +: 8], cycle + 4);
        end
      end
      if (word_address == REG_CONTROL) begin
        intake_enabled = next_value[0];
        intake_settle_cycle = acknowledge_edge + ENABLE_ACCEPT_CYCLES + 1;
        if (intake_enabled && ready_deadline == NO_EDGE) begin
          enable_acknowledge_edge = acknowledge_edge;
          ready_deadline = enable_deadline(acknowledge_edge);
          if (trace) $display("trace %0d intake enabled, cfg_ack at edge %0d, both ports ready by edge %0d", cycle,
                              acknowledge_edge, ready_deadline);
        end
      end
      if (is_counter(word_address)) clear_model_counter(word_address);
    endtask

    // Both ports are ready from the later of the two bounds after rst_n, and a request
    // offered in the cycle before that edge is accepted at it.
    function longint enable_deadline(longint enable_acknowledge);
      longint after_reset = reset_high_cycle + FIRST_ACCEPT_CYCLES + 1;
      longint after_write = enable_acknowledge + ENABLE_ACCEPT_CYCLES + 1;
      return (after_write > after_reset) ? after_write : after_reset;
    endfunction

    function void clear_model_counter(bit [15:0] address);
      case (address)
        REG_ACCEPTED: model.accepted = 0;
        REG_RELEASED: model.released = 0;
        REG_PARKED: begin
          model.parked_min = 0;
          model.parked_max = 0;
        end
        REG_CORRECTED: model.corrected = 0;
        REG_UNCORRECTABLE: model.uncorrectable = 0;
        REG_PROTOCOL_ERRORS: model.protocol_errors = 0;
        default: model.issued[(address - REG_ISSUED0) / 4] = 0;
      endcase
    endfunction

    task reg_read(bit [15:0] address, output bit [31:0] value);
      reg_access(1'b0, address, '0, value);
    endtask

    task reg_expect(bit [15:0] address, bit [31:0] expected, string what);
      bit [31:0] value;
      reg_read(address, value);
      if (value !== expected) fail($sformatf("%s at %h reads %h, expected %h", what, address, value, expected));
    endtask

    task reg_expect_range(bit [15:0] address, longint low, longint high, string what);
      bit [31:0] value;
      reg_read(address, value);
      if (value < low || value > high) begin
        fail($sformatf("%s at %h reads %0d, expected %0d to %0d", what, address, value, low, high));
      end
    endtask
