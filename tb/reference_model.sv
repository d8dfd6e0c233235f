package reference_model_pkg;

  import soldotna_tb_pkg::*;

  class request_record;
    int id;
    int port;
    bit [45:0] address;
    bit [11:0] tag;
    bit [3:0] opcode;
    bit [1:0] vc;
    bit [2:0] count;
    bit [44:0] attributes;

    // ACCEPTANCE
    bit accepted;
    longint accept_cycle;
    bit [7:0] hash_first;        // masks in force
    bit [7:0] hash_second;       // masks of a write still crossing
    bit hash_either;
    request_record predecessor;  // last same-line request outstanding at acceptance

    // ISSUE AND COMPLETION
    bit issued;
    longint flit_cycle;
    int link;
    int index;
    bit generation;
    bit [7:0] flit_hash;
    int responses_left;
    longint last_response_cycle;
    bit released;
    longint release_cycle;
    bit poison_expected;
    bit poisoned;

    function new();
      id = 0;
      port = 0;
      address = '0;
      tag = '0;
      opcode = '0;
      vc = '0;
      count = '0;
      attributes = '0;
      accepted = 1'b0;
      accept_cycle = 0;
      hash_first = '0;
      hash_second = '0;
      hash_either = 1'b0;
      predecessor = null;
      issued = 1'b0;
      flit_cycle = 0;
      link = -1;
      index = INDEX_SPACE;
      generation = 1'b0;
      flit_hash = '0;
      responses_left = 0;
      last_response_cycle = 0;
      released = 1'b0;
      release_cycle = 0;
      poison_expected = 1'b0;
      poisoned = 1'b0;
    endfunction

    function bit [111:0] word();
      return request_word(address, tag, opcode, vc, count, attributes);
    endfunction

    function bit [1:0] link_vc();
      return (vc == 2'd3) ? 2'd2 : vc;
    endfunction
  endclass

  typedef request_record request_record_queue[$];

  class reference_model;
    int ct_entries;
    longint cycle;
    int errors;
    int error_limit;
    int next_id;

    // REQUEST STATE
    request_record line_queue[bit [45:0]][$];
    request_record tag_owner[TAGS];
    bit tag_busy[TAGS];
    int tag_cursor;
    request_record entry_owner[INDEX_SPACE];
    bit generation_known[INDEX_SPACE];
    bit generation_last[INDEX_SPACE];
    int outstanding;
    int unissued;

    // CREDITS
    // Each link and VC counts the flits granted and not yet returned. A grant comes one
    // to three cycles before its flit, so kept returns are bounded from both sides and a
    // flit is judged against the fewest flits that can have been outstanding at its grant.
    edge_queue return_edges[LINKS][VCS];
    edge_queue flit_edges[LINKS][VCS];
    edge_queue flit_limits[LINKS][VCS];
    edge_queue flit_history[LINKS][VCS];
    longint history_base[LINKS][VCS];
    longint flits_judged[LINKS][VCS];
    longint kept_min[LINKS][VCS];
    longint kept_max[LINKS][VCS];
    longint returns_dropped[LINKS][VCS];
    int limit_bound[LINKS][VCS];
    int limit_final[LINKS][VCS];
    longint limit_settle[LINKS][VCS];

    // HASH MASKS
    masks_t masks_now;
    masks_t masks_next;
    bit mask_window;

    // COUNTERS
    longint accepted;
    longint released;
    longint parked_min;
    longint parked_max;
    longint corrected;
    longint uncorrectable;
    longint protocol_errors;
    longint issued[LINKS];

    // FATAL ERROR
    bit fatal;
    longint fatal_cycle;
    request_record poison_candidate[LINKS];

    // CHECK SWITCHES
    // A request can sit behind a waiting request of its own port, so that its line drains
    // before its lookup. Tests that hold ports that long clear these checks.
    bit handoff_check;
    bit park_floor_check;
    bit log_flits;
    request_record flit_log[LINKS][$];

    function new();
      error_limit = 6;
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) begin
          return_edges[l][v] = new();
          flit_edges[l][v] = new();
          flit_limits[l][v] = new();
          flit_history[l][v] = new();
        end
      end
      errors = 0;
      next_id = 0;
      tag_cursor = 0;
      ct_entries = 40;
      for (int t = 0; t < TAGS; t++) tag_busy[t] = 1'b0;
      reset();
    endfunction

    function void fail(string message);
      errors++;
      if (errors <= error_limit) $display("ERROR cycle %0d: %s", cycle, message);
    endfunction

    // RESET
    function void reset();
      request_record all[$] = outstanding_requests();
      foreach (all[k]) tag_busy[all[k].tag] = 1'b0;
      line_queue.delete();
      for (int t = 0; t < TAGS; t++) tag_owner[t] = null;
      for (int i = 0; i < INDEX_SPACE; i++) begin
        entry_owner[i] = null;
        generation_known[i] = 1'b0;
        generation_last[i] = 1'b0;
      end
      outstanding = 0;
      unissued = 0;
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) begin
          limit_bound[l][v] = PARTNER_CREDITS;
          return_edges[l][v].clear();
          flit_edges[l][v].clear();
          flit_limits[l][v].clear();
          flit_history[l][v].clear();
          history_base[l][v] = 0;
          flits_judged[l][v] = 0;
          kept_min[l][v] = 0;
          kept_max[l][v] = 0;
          returns_dropped[l][v] = 0;
          limit_final[l][v] = PARTNER_CREDITS;
          limit_settle[l][v] = 0;
        end
        issued[l] = 0;
        poison_candidate[l] = null;
        flit_log[l].delete();
      end
      masks_now = DEFAULT_MASKS;
      masks_next = DEFAULT_MASKS;
      mask_window = 1'b0;
      accepted = 0;
      released = 0;
      parked_min = 0;
      parked_max = 0;
      corrected = 0;
      uncorrectable = 0;
      protocol_errors = 0;
      fatal = 1'b0;
      fatal_cycle = 0;
      handoff_check = 1'b1;
      park_floor_check = 1'b1;
      log_flits = 1'b0;
    endfunction

    // TAGS
    function int allocate_tag();
      for (int step = 0; step < TAGS; step++) begin
        int t = (tag_cursor + step) % TAGS;
        if (!tag_busy[t]) begin
          tag_busy[t] = 1'b1;
          tag_cursor = (t + 1) % TAGS;
          return t;
        end
      end
      fail("bench ran out of tags");
      return 0;
    endfunction

    // ACCEPTANCE
    function void accept(request_record request, int port, longint now);
      request_record earlier[$];
      request.port = port;
      request.accepted = 1'b1;
      request.accept_cycle = now;
      request.hash_first = hash_of(request.address, masks_now);
      request.hash_second = hash_of(request.address, masks_next);
      request.hash_either = mask_window;
      request.id = next_id++;
      if (tag_owner[request.tag] != null) fail($sformatf("bench reused tag %0d", request.tag));
      tag_owner[request.tag] = request;
      if (line_queue.exists(request.address)) earlier = line_queue[request.address];
      request.predecessor = (earlier.size() > 0) ? earlier[$] : null;
      line_queue[request.address].push_back(request);
      accepted++;
      outstanding++;
      unissued++;
      if (request.predecessor != null) parked_max++;
      if (fatal && now > fatal_cycle + 2) begin
        fail($sformatf("port %0d accepted tag %0d after a fatal error", port, request.tag));
      end
    endfunction

    // SNOOP RESPONSES
    // After a fatal error every response sampled after the poisoned flit is dropped
    // without being counted.
    function void response(int channel, bit [31:0] word, longint now);
      int index = word[5:0];
      bit generation = word[6];
      request_record owner;
      if (fatal && now > fatal_cycle) return;
      if (index >= ct_entries) begin
        protocol_errors++;
        return;
      end
      owner = entry_owner[index];
      if (owner == null || owner.generation != generation || owner.responses_left == 0) begin
        protocol_errors++;
        return;
      end
      owner.responses_left--;
      owner.last_response_cycle = now;
    endfunction

    // CREDIT RETURNS
    function void credit_return(int link, int vc, longint now);
      return_edges[link][vc].push(now);
    endfunction

    // A limit write may still be crossing while the flits of the last few edges are judged.
    function void limit_written(int link, int vc, int value, longint now);
      limit_final[link][vc] = value;
      limit_settle[link][vc] = now + 2;
    endfunction

    function longint flits_up_to(int link, int vc, longint last_edge);
      longint count = history_base[link][vc];
      for (int k = 0; k < flit_history[link][vc].size(); k++) begin
        if (flit_history[link][vc].items[k] > last_edge) break;
        count++;
      end
      return count;
    endfunction

    // A return sampled at edge R meets every grant made up to R: those of flits seen up
    // to R + 1 for certain, and those of flits seen up to R + 4 at most. The last edge
    // allows for the port register in front of the count.
    function void judge_return(int link, int vc, longint return_edge);
      longint fewest = flits_up_to(link, vc, return_edge + 1) - kept_max[link][vc];
      longint most = flits_up_to(link, vc, return_edge + 4) - kept_min[link][vc];
      if (fewest >= 1) begin
        kept_min[link][vc]++;
        kept_max[link][vc]++;
      end else if (most >= 1) begin
        kept_max[link][vc]++;
      end else begin
        returns_dropped[link][vc]++;
      end
    endfunction

    // The flit's grant came at edge F - 1 at the latest, so only returns up to F - 2 count.
    function void judge_flit(int link, int vc, int limit);
      longint at_grant = flits_judged[link][vc] - kept_max[link][vc];
      flits_judged[link][vc]++;
      if (at_grant >= limit) begin
        fail($sformatf("link %0d sent VC %0d flit %0d with at least %0d flits outstanding against a limit of %0d",
                       link, vc, flits_judged[link][vc], at_grant, limit));
      end
    endfunction

    // Runs once an edge after the returns and flits of that edge are recorded.
    function void settle_credits(longint now);
      longint judged = now - CREDIT_LAG;
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) begin
          if (limit_settle[l][v] != 0 && now >= limit_settle[l][v]) begin
            limit_bound[l][v] = limit_final[l][v];
            limit_settle[l][v] = 0;
          end
          forever begin
            longint next_return = (return_edges[l][v].size() > 0) ? return_edges[l][v].front() : 64'h7FFF_FFFF_FFFF_FFFF;
            longint next_flit = (flit_edges[l][v].size() > 0) ? flit_edges[l][v].front() - 2 : 64'h7FFF_FFFF_FFFF_FFFF;
            if (next_return <= judged && next_return <= next_flit) begin
              return_edges[l][v].pop();
              judge_return(l, v, next_return);
            end else if (next_flit <= judged) begin
              flit_edges[l][v].pop();
              judge_flit(l, v, int'(flit_limits[l][v].front()));
              flit_limits[l][v].pop();
            end else begin
              break;
            end
          end
          while (flit_history[l][v].size() > 0 && flit_history[l][v].front() <= judged) begin
            flit_history[l][v].pop();
            history_base[l][v]++;
          end
        end
      end
    endfunction

    // FLITS
    function void flit(int link, bit [1:0] vc, bit [111:0] word, longint now);
      bit [45:0] address = word[45:0];
      int index = word[61:56];
      bit generation = word[62];
      bit [7:0] flit_hash = {word[55:53], word[52:50], link[1:0]};
      request_record head;
      string name;

      if (vc == 2'd3) begin
        fail($sformatf("link %0d sent a flit on VC 3", link));
        return;
      end
      flit_edges[link][vc].push(now);
      flit_limits[link][vc].push(limit_bound[link][vc]);
      flit_history[link][vc].push(now);
      issued[link]++;

      if (word[63]) begin
        poisoned_flit(link, now);
        return;
      end
      if (!line_queue.exists(address) || line_queue[address].size() == 0) begin
        fail($sformatf("link %0d sent a flit for line %h, which has no outstanding request", link, address));
        return;
      end
      head = line_queue[address][0];
      name = $sformatf("link %0d flit for tag %0d (line %h)", link, head.tag, address);
      if (head.issued) begin
        fail($sformatf("%s while the line's earlier flit is not released", name));
        return;
      end
      if (head.poison_expected) fail($sformatf("%s left without poison", name));
      if (now <= head.accept_cycle) fail($sformatf("%s left before acceptance", name));

      // FIELDS
      if (word[49:46] != head.opcode) fail($sformatf("%s opcode %h, expected %h", name, word[49:46], head.opcode));
      if (word[108:64] != head.attributes) fail($sformatf("%s attributes %h, expected %h", name, word[108:64], head.attributes));
      if (word[111:109] != head.count) fail($sformatf("%s count %0d, expected %0d", name, word[111:109], head.count));
      if (vc != head.link_vc()) fail($sformatf("%s on VC %0d, expected %0d", name, vc, head.link_vc()));
      if (index >= ct_entries) fail($sformatf("%s entry index %0d out of range", name, index));

      // HASH
      if (!hash_allowed(head, flit_hash)) begin
        fail($sformatf("%s link/socket/channel %0d/%0d/%0d, expected %0d/%0d/%0d", name,
                       link, flit_hash[4:2], flit_hash[7:5],
                       head.hash_first[1:0], head.hash_first[4:2], head.hash_first[7:5]));
      end

      // ENTRY AND GENERATION
      if (entry_owner[index] != null) begin
        fail($sformatf("%s uses entry %0d, which tag %0d still holds", name, index, entry_owner[index].tag));
      end
      if (generation_known[index] && generation == generation_last[index]) begin
        fail($sformatf("%s entry %0d generation %0d did not toggle", name, index, generation));
      end
      if (handoff_check && head.predecessor != null && head.predecessor.issued && head.predecessor.released
          && head.accept_cycle + 24 < head.predecessor.release_cycle) begin
        if (index != head.predecessor.index || flit_hash != head.predecessor.flit_hash) begin
          fail($sformatf("%s is a hand-off but has entry %0d hash %h, expected entry %0d hash %h", name,
                         index, flit_hash, head.predecessor.index, head.predecessor.flit_hash));
        end
      end

      head.issued = 1'b1;
      head.flit_cycle = now;
      head.link = link;
      head.index = index;
      head.generation = generation;
      head.flit_hash = flit_hash;
      head.responses_left = head.count;
      head.last_response_cycle = now;
      unissued--;
      if (index < INDEX_SPACE) begin
        entry_owner[index] = head;
        generation_known[index] = 1'b1;
        generation_last[index] = generation;
      end
      if (log_flits) flit_log[link].push_back(head);
    endfunction

    function bit hash_allowed(request_record head, bit [7:0] flit_hash);
      if (flit_hash == head.hash_first) return 1'b1;
      if (head.hash_either && flit_hash == head.hash_second) return 1'b1;
      if (head.predecessor != null && head.predecessor.issued && flit_hash == head.predecessor.flit_hash) return 1'b1;
      return 1'b0;
    endfunction

    function void poisoned_flit(int link, longint now);
      request_record candidate;
      if (poison_candidate[link] == null) begin
        fail($sformatf("link %0d sent an unexpected poisoned flit", link));
        return;
      end
      candidate = poison_candidate[link];
      poison_candidate[link] = null;
      candidate.poisoned = 1'b1;
      candidate.issued = 1'b1;
      candidate.flit_cycle = now;
      candidate.link = link;
      unissued--;
      if (!fatal) begin
        fatal = 1'b1;
        fatal_cycle = now;
      end
    endfunction

    // RELEASES
    function void release_tag(int slot, bit [11:0] tag, longint now);
      request_record request = tag_owner[tag];
      string name = $sformatf("release slot %0d tag %0d", slot, tag);
      request_record next;
      if (fatal && now >= fatal_cycle + 2) begin
        fail($sformatf("%s sampled %0d cycles after the poisoned flit", name, now - fatal_cycle));
      end
      if (request == null) begin
        fail($sformatf("%s has no outstanding request", name));
        return;
      end
      if (request.poisoned) fail($sformatf("%s belongs to a poisoned flit", name));
      if (!request.issued) fail($sformatf("%s before its flit", name));
      if (request.responses_left != 0) fail($sformatf("%s with %0d responses missing", name, request.responses_left));
      else if (request.count != 0 && request.last_response_cycle >= now) fail($sformatf("%s in the cycle of its last response", name));
      if (line_queue[request.address][0] != request) begin
        fail($sformatf("%s ahead of tag %0d, an earlier request to line %h", name,
                       line_queue[request.address][0].tag, request.address));
        return;
      end
      void'(line_queue[request.address].pop_front());
      if (line_queue[request.address].size() == 0) begin
        line_queue.delete(request.address);
      end else begin
        next = line_queue[request.address][0];
        if (park_floor_check && next.predecessor == request && now > next.accept_cycle + 40) parked_min++;
      end
      request.released = 1'b1;
      request.release_cycle = now;
      released++;
      outstanding--;
      if (request.index < INDEX_SPACE && entry_owner[request.index] == request) entry_owner[request.index] = null;
      tag_owner[tag] = null;
      tag_busy[tag] = 1'b0;
    endfunction

    // QUERIES
    function request_record_queue outstanding_requests();
      request_record all[$];
      bit [45:0] address;
      if (line_queue.first(address)) begin
        do begin
          request_record line[$] = line_queue[address];
          foreach (line[k]) all.push_back(line[k]);
        end while (line_queue.next(address));
      end
      return all;
    endfunction

    function int stranded();
      request_record all[$] = outstanding_requests();
      int count = 0;
      foreach (all[k]) count += all[k].poisoned;
      return count;
    endfunction

    function void report_outstanding(int limit);
      request_record all[$] = outstanding_requests();
      foreach (all[k]) begin
        if (k < limit) begin
          $display("  outstanding tag %0d line %h port %0d accepted %0d issued %0d link %0d entry %0d gen %0d responses left %0d",
                   all[k].tag, all[k].address, all[k].port, all[k].accept_cycle, all[k].issued, all[k].link,
                   all[k].index, all[k].generation, all[k].responses_left);
        end
      end
    endfunction

  endclass

endpackage
