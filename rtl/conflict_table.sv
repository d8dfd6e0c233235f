// Conflict table: same-line lookup, allocation, parking, responses and releases.
module conflict_table
  import soldotna_pkg::*;
#(
  parameter int CT_ENTRIES = 40
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         scan_en,
  input  logic                                         halt,

  // LOOKUP LANES
  input  logic [LANES-1:0]                             head_valid,
  input  logic [LANES-1:0][ADDR_BITS-1:0]              head_address,
  input  logic [LANES-1:0]                             head_load,
  input  logic [LANES-1:0]                             skid_valid,
  input  logic [LANES-1:0][ADDR_BITS-1:0]              skid_address,
  input  logic [LANES-1:0]                             lookup_valid,
  input  logic [LANES-1:0][REQ_BITS-1:0]               lookup_request,
  input  logic [LANES-1:0][2*CHECK_BITS-1:0]           lookup_check,
  input  logic [LANES-1:0][LINK_BITS-1:0]              lookup_link,
  input  logic [LANES-1:0][SOCKET_BITS-1:0]            lookup_socket,
  input  logic [LANES-1:0][CHANNEL_BITS-1:0]           lookup_channel,
  input  logic [LANES-1:0][VC_BITS-1:0]                lookup_vc,
  input  logic [LANES-1:0][1:0]                        lookup_ahead,
  output logic [LANES-1:0]                             lookup_take,
  input  logic [WAITER_COUNT_BITS-1:0]                 waiter_cap,

  // LINK QUEUES
  input  logic [LINKS-1:0][VCS-1:0][7:0]               vc_free,
  output logic [LINKS-1:0][LANES-1:0]                  intake_valid,
  output logic [LANES-1:0][VC_BITS-1:0]                intake_vc,
  output logic [LANES-1:0][FLIT_BITS-1:0]              intake_flit,
  output logic [LINKS-1:0]                             reserve_valid,
  output logic [VC_BITS-1:0]                           reserve_vc,
  output logic [LINKS-1:0]                             handoff_valid,
  output logic [VC_BITS-1:0]                           handoff_vc,
  output logic [FLIT_BITS-1:0]                         handoff_flit,
  input  logic [LINKS-1:0]                             issue_valid,
  input  logic [LINKS-1:0][INDEX_BITS-1:0]             issue_index,

  // SNOOP RESPONSES
  input  logic [RESPONSE_CHANNELS-1:0]                 response_valid,
  input  logic [RESPONSE_CHANNELS-1:0][INDEX_BITS-1:0] response_index,
  input  logic [RESPONSE_CHANNELS-1:0]                 response_generation,
  input  logic [RESPONSE_CHANNELS-1:0][CT_ENTRIES-1:0] response_select,
  output logic [2:0]                                   protocol_errors,

  // WAITER STORE
  input  logic                                         park_slot_valid,
  input  logic [SLOT_BITS-1:0]                         park_slot,
  input  logic                                         park_ready,
  output logic                                         park_valid,
  output logic [WORD_BITS-1:0]                         park_word,
  output logic [VC_BITS-1:0]                           park_vc,
  output logic                                         park_link,
  output logic [SLOT_BITS-1:0]                         park_tail,
  output logic                                         handoff_read,
  output logic [SLOT_BITS-1:0]                         handoff_slot,
  output logic [SLOT_BITS-1:0]                         pop_slot,
  input  logic [SLOT_BITS-1:0]                         pop_next_slot,
  input  logic [VC_BITS-1:0]                           pop_next_vc,
  // The waiter's VC is taken from its next-pointer row, which reserved its
  // region slot, so the VC field of the stored request is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [REQ_BITS-1:0]                          handoff_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                                         handoff_uncorrectable,

  // RELEASES AND STATUS
  output logic [LANES-1:0]                             release_valid,
  output logic [LANES-1:0][TAG_BITS-1:0]               release_tag,
  output logic [INDEX_BITS-1:0]                        entries_busy
);

  function automatic logic [INDEX_BITS-1:0] encode(input logic [CT_ENTRIES-1:0] select);
    logic [INDEX_BITS-1:0] result;
    result = '0;
    for (int entry = 0; entry < CT_ENTRIES; entry++) begin
      if (select[entry]) begin
        result = result | INDEX_BITS'(entry);
      end
    end
    return result;
  endfunction

  // ENTRY STATE
  logic [CT_ENTRIES-1:0]   entry_valid;
  logic [CT_ENTRIES-1:0]   entry_pending;
  logic [CT_ENTRIES-1:0]   entry_issued;
  logic [CT_ENTRIES-1:0]   entry_generation;
  logic [CT_ENTRIES-1:0]   entry_has_waiters;
  logic [CT_ENTRIES-1:0]   entry_many_waiters;
  logic [CT_ENTRIES-1:0]   entry_at_cap;
  logic [COUNT_BITS-1:0]   entry_count [CT_ENTRIES];
  logic [ADDR_BITS-1:0]    entry_address [CT_ENTRIES];
  logic [LINK_BITS-1:0]    entry_link [CT_ENTRIES];
  logic [SOCKET_BITS-1:0]  entry_socket [CT_ENTRIES];
  logic [CHANNEL_BITS-1:0] entry_channel [CT_ENTRIES];
  logic [TAG_BITS-1:0]     entry_tag [CT_ENTRIES];
  logic [SLOT_BITS-1:0]    entry_head [CT_ENTRIES];
  logic [SLOT_BITS-1:0]    entry_tail [CT_ENTRIES];
  logic [VC_BITS-1:0]      entry_head_vc [CT_ENTRIES];

  logic [CT_ENTRIES-1:0]   entry_alloc;
  logic [CT_ENTRIES-1:0]   entry_alloc_lane;
  logic [CT_ENTRIES-1:0]   entry_push;
  logic [CT_ENTRIES-1:0]   entry_pop;
  logic [CT_ENTRIES-1:0]   entry_pop_next;
  logic [CT_ENTRIES-1:0]   entry_free;
  logic [CT_ENTRIES-1:0]   entry_owner_write;
  logic [CT_ENTRIES-1:0]   entry_issue;
  logic [2:0]              entry_responses [CT_ENTRIES];

  // LANE FIELDS
  logic [LANES-1:0][ADDR_BITS-1:0]    lane_address;
  logic [LANES-1:0][TAG_BITS-1:0]     lane_tag;
  logic [LANES-1:0][COUNT_BITS-1:0]   lane_count;
  logic [LANES-1:0][OPCODE_BITS-1:0]  lane_opcode;
  logic [LANES-1:0][ATTR_BITS-1:0]    lane_attributes;
  logic [LANES-1:0][WORD_BITS-1:0]    lane_word;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_fields
    assign lane_address[lane] = lookup_request[lane][REQ_ADDR_LO +: ADDR_BITS];
    assign lane_tag[lane] = lookup_request[lane][REQ_TAG_LO +: TAG_BITS];
    assign lane_count[lane] = lookup_request[lane][REQ_COUNT_LO +: COUNT_BITS];
    assign lane_opcode[lane] = lookup_request[lane][REQ_OPCODE_LO +: OPCODE_BITS];
    assign lane_attributes[lane] = lookup_request[lane][REQ_ATTR_LO +: ATTR_BITS];
    assign lane_word[lane] = {lookup_check[lane][15:8], lookup_request[lane][111:56],
                              lookup_check[lane][7:0], lookup_request[lane][55:0]};
  end

  // AGE
  logic lane1_older;

  assign lane1_older = lookup_valid[0] & lookup_valid[1] & (lookup_ahead[0] != 2'd0);

  // SAME LINE ACROSS LANES
  logic                                same_lookup;
  logic [LANES-1:0][LANES-1:0]         head_same;
  logic [LANES-1:0]                    skid_same;
  logic [LANES-1:0]                    blocked;

  assign same_lookup = (lane_address[0] == lane_address[1]);

  for (genvar lane = 0; lane < LANES; lane++) begin : g_cross
    localparam int OTHER = 1 - lane;

    logic [2:0] ahead;
    logic [2:0] ahead_of_head;
    logic       older_lookup;
    logic       older_head;
    logic       older_skid;

    assign head_same[lane][0] = (head_address[lane] == lane_address[0]);
    assign head_same[lane][1] = (head_address[lane] == lane_address[1]);
    assign skid_same[lane] = (skid_address[OTHER] == lane_address[lane]);

    // The other lane's older requests are its first ones in the order lookup
    // register, head and skid, as many as the ahead count says.
    assign ahead = {1'b0, lookup_ahead[lane]};
    assign ahead_of_head = {2'b00, lookup_valid[OTHER]};
    assign older_lookup = lookup_valid[OTHER] & (ahead != 3'd0);
    assign older_head = head_valid[OTHER] & (ahead > ahead_of_head);
    assign older_skid = skid_valid[OTHER] & (ahead > ahead_of_head + 3'd1);
    assign blocked[lane] = (older_lookup & same_lookup)
                         | (older_head & head_same[OTHER][lane])
                         | (older_skid & skid_same[lane]);
  end

  // HIT
  logic [CT_ENTRIES-1:0] match [LANES];
  logic [CT_ENTRIES-1:0] hit_vector [LANES];
  logic [LANES-1:0]      hit;
  logic [LANES-1:0]      hit_wait;
  logic [LANES-1:0]      hit_has_waiters;
  logic [LANES-1:0][SLOT_BITS-1:0] hit_tail;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_hit
    assign hit_vector[lane] = match[lane] & entry_valid;
    assign hit[lane] = |hit_vector[lane];
    assign hit_wait[lane] = |(hit_vector[lane] & ((entry_pending & ~entry_has_waiters) | entry_at_cap));
    assign hit_has_waiters[lane] = |(hit_vector[lane] & entry_has_waiters);

    always_comb begin
      hit_tail[lane] = '0;
      for (int entry = 0; entry < CT_ENTRIES; entry++) begin
        if (hit_vector[lane][entry]) begin
          hit_tail[lane] = hit_tail[lane] | entry_tail[entry];
        end
      end
    end
  end

  // REGION ROOM
  // A hand-off that may be chosen this cycle takes its region slot first, so
  // intake counts it as taken.
  logic [LINKS-1:0][VCS-1:0] maybe_reserved;
  logic [LINKS-1:0][VCS-1:0] room_one;
  logic [LINKS-1:0][VCS-1:0] room_two;
  logic [LINKS-1:0][VCS-1:0] room_any;
  logic [CT_ENTRIES-1:0]     slot_ready;
  logic [LANES-1:0]          lane_room_one;
  logic [LANES-1:0]          lane_room_two;
  logic                      same_queue;

  always_comb begin
    for (int link = 0; link < LINKS; link++) begin
      for (int vc = 0; vc < VCS; vc++) begin
        maybe_reserved[link][vc] = 1'b0;
        for (int entry = 0; entry < CT_ENTRIES; entry++) begin
          if (entry_pending[entry] & entry_has_waiters[entry]
              & (entry_link[entry] == LINK_BITS'(link)) & (entry_head_vc[entry] == VC_BITS'(vc))) begin
            maybe_reserved[link][vc] = 1'b1;
          end
        end
        room_any[link][vc] = (vc_free[link][vc] != 8'd0);
        room_one[link][vc] = maybe_reserved[link][vc] ? (vc_free[link][vc] >= 8'd2) : room_any[link][vc];
        room_two[link][vc] = maybe_reserved[link][vc] ? (vc_free[link][vc] >= 8'd3) : (vc_free[link][vc] >= 8'd2);
      end
    end
  end

  always_comb begin
    for (int entry = 0; entry < CT_ENTRIES; entry++) begin
      slot_ready[entry] = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        for (int vc = 0; vc < VCS; vc++) begin
          if ((entry_link[entry] == LINK_BITS'(link)) & (entry_head_vc[entry] == VC_BITS'(vc))) begin
            slot_ready[entry] = room_any[link][vc];
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_room_one[lane] = 1'b0;
      lane_room_two[lane] = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        for (int vc = 0; vc < VCS; vc++) begin
          if ((lookup_link[lane] == LINK_BITS'(link)) & (lookup_vc[lane] == VC_BITS'(vc))) begin
            lane_room_one[lane] = room_one[link][vc];
            lane_room_two[lane] = room_two[link][vc];
          end
        end
      end
    end
  end

  assign same_queue = (lookup_link[0] == lookup_link[1]) & (lookup_vc[0] == lookup_vc[1]);

  // FREE ENTRIES
  logic [CT_ENTRIES-1:0] first_select;
  logic                  first_valid;
  logic [INDEX_BITS-1:0] first_index;
  logic [CT_ENTRIES-1:0] second_select;
  logic                  second_valid;
  logic [INDEX_BITS-1:0] second_index;
  logic                  use_first;
  logic                  use_second;

  ct_free_select #(
    .CT_ENTRIES (CT_ENTRIES)
  ) u_free (
    .clk           (clk),
    .rst_n         (rst_n),
    .entry_valid   (entry_valid),
    .use_first     (use_first),
    .use_second    (use_second),
    .first_select  (first_select),
    .first_valid   (first_valid),
    .first_index   (first_index),
    .second_select (second_select),
    .second_valid  (second_valid),
    .second_index  (second_index)
  );

  // LOOKUP DECISION
  // The older lane decides first. The younger lane parks only when the older
  // one does not, and allocates behind it with the second free entry.
  logic [LANES-1:0] park_want;
  logic [LANES-1:0] alloc_want;
  logic [LANES-1:0] alloc_alone;
  logic [LANES-1:0] alloc_behind;
  logic [LANES-1:0] park;
  logic [LANES-1:0] alloc;
  logic [LANES-1:0] uses_second;
  logic [LANES-1:0] lane_older;

  assign lane_older[0] = ~lane1_older;
  assign lane_older[1] = lane1_older;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_decide
    localparam int OTHER = 1 - lane;

    assign park_want[lane] = lookup_valid[lane] & hit[lane] & ~blocked[lane] & ~hit_wait[lane]
                           & park_slot_valid & park_ready;
    assign alloc_want[lane] = lookup_valid[lane] & ~hit[lane] & ~blocked[lane];
    assign alloc_alone[lane] = alloc_want[lane] & first_valid & lane_room_one[lane];
    assign alloc_behind[lane] = alloc_want[lane] & second_valid
                              & (same_queue ? lane_room_two[lane] : lane_room_one[lane]);
    assign uses_second[lane] = lane_older[OTHER] & alloc_alone[OTHER];
    assign park[lane] = park_want[lane] & ~(lane_older[OTHER] & park_want[OTHER]);
    assign alloc[lane] = uses_second[lane] ? alloc_behind[lane] : alloc_alone[lane];
    assign lookup_take[lane] = park[lane] | alloc[lane];
  end

  assign use_first = (alloc[0] & ~uses_second[0]) | (alloc[1] & ~uses_second[1]);
  assign use_second = (alloc[0] & uses_second[0]) | (alloc[1] & uses_second[1]);

  // ALLOCATION
  logic [CT_ENTRIES-1:0]           lane_select [LANES];
  logic [LANES-1:0][INDEX_BITS-1:0] lane_index;
  logic [LANES-1:0]                lane_generation;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_alloc
    assign lane_select[lane] = uses_second[lane] ? second_select : first_select;
    assign lane_index[lane] = uses_second[lane] ? second_index : first_index;
    assign lane_generation[lane] = ~(|(entry_generation & lane_select[lane]));
  end

  assign entry_alloc = (alloc[0] ? lane_select[0] : '0) | (alloc[1] ? lane_select[1] : '0);
  assign entry_alloc_lane = alloc[1] ? lane_select[1] : '0;

  // INTAKE FLITS
  // Link queue lane 0 takes the older request.
  logic [LANES-1:0][FLIT_BITS-1:0] lane_flit;
  logic [LANES-1:0]                out_lane;

  for (genvar lane = 0; lane < LANES; lane++) begin : g_flit
    always_comb begin
      lane_flit[lane] = '0;
      lane_flit[lane][FLIT_ADDR_LO +: ADDR_BITS] = lane_address[lane];
      lane_flit[lane][FLIT_OPCODE_LO +: OPCODE_BITS] = lane_opcode[lane];
      lane_flit[lane][FLIT_SOCKET_LO +: SOCKET_BITS] = lookup_socket[lane];
      lane_flit[lane][FLIT_CHANNEL_LO +: CHANNEL_BITS] = lookup_channel[lane];
      lane_flit[lane][FLIT_INDEX_LO +: INDEX_BITS] = lane_index[lane];
      lane_flit[lane][FLIT_GEN] = lane_generation[lane];
      lane_flit[lane][FLIT_ATTR_LO +: ATTR_BITS] = lane_attributes[lane];
      lane_flit[lane][FLIT_COUNT_LO +: COUNT_BITS] = lane_count[lane];
    end
  end

  assign out_lane[0] = lane1_older;
  assign out_lane[1] = ~lane1_older;

  for (genvar position = 0; position < LANES; position++) begin : g_out
    assign intake_flit[position] = lane_flit[out_lane[position]];
    assign intake_vc[position] = lookup_vc[out_lane[position]];

    for (genvar link = 0; link < LINKS; link++) begin : g_link
      assign intake_valid[link][position] = alloc[out_lane[position]]
                                          & (lookup_link[out_lane[position]] == LINK_BITS'(link));
    end
  end

  // PARKING
  logic park_lane;

  assign park_valid = park[0] | park[1];
  assign park_lane = park[1];
  assign park_word = lane_word[park_lane];
  assign park_vc = lookup_vc[park_lane];
  assign park_tail = hit_tail[park_lane];
  assign park_link = hit_has_waiters[park_lane];
  assign entry_push = (park[0] ? hit_vector[0] : '0) | (park[1] ? hit_vector[1] : '0);

  // MATCH VECTORS
  // Each allocation made while a request waits in its lookup register is
  // compared against that request's line, so the match vector stays current.
  for (genvar lane = 0; lane < LANES; lane++) begin : g_match
    logic [CT_ENTRIES-1:0] fresh;
    logic [CT_ENTRIES-1:0] match_next;

    for (genvar entry = 0; entry < CT_ENTRIES; entry++) begin : g_entry
      assign fresh[entry] = entry_alloc[entry] ? head_same[lane][entry_alloc_lane[entry]]
                                               : (entry_address[entry] == head_address[lane]);
      assign match_next[entry] = head_load[lane] ? fresh[entry]
                                                 : (entry_alloc[entry] ? same_lookup : match[lane][entry]);
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        match[lane] <= '0;
      end else begin
        match[lane] <= match_next;
      end
    end
  end

  // RESPONSES
  // A response counts against the entry only while the count is above zero.
  // Channels are ranked by number so the excess is known per channel.
  logic [CT_ENTRIES-1:0]                   response_hit [RESPONSE_CHANNELS];
  logic [RESPONSE_CHANNELS-1:0]            response_matched;
  logic [RESPONSE_CHANNELS-1:0]            response_taken;
  logic [RESPONSE_CHANNELS-1:0][COUNT_BITS-1:0] response_left;
  logic [2:0]                              errors_next;

  for (genvar channel = 0; channel < RESPONSE_CHANNELS; channel++) begin : g_response
    logic [1:0] rank;

    for (genvar entry = 0; entry < CT_ENTRIES; entry++) begin : g_entry
      assign response_hit[channel][entry] = response_select[channel][entry] & entry_valid[entry] & entry_issued[entry]
                                          & (entry_generation[entry] == response_generation[channel]);
    end

    assign response_matched[channel] = |response_hit[channel];

    always_comb begin
      response_left[channel] = '0;
      for (int entry = 0; entry < CT_ENTRIES; entry++) begin
        if (response_select[channel][entry]) begin
          response_left[channel] = response_left[channel] | entry_count[entry];
        end
      end
      rank = '0;
      for (int lower = 0; lower < channel; lower++) begin
        if (response_matched[lower] & (response_index[lower] == response_index[channel])) begin
          rank = rank + 2'd1;
        end
      end
    end

    assign response_taken[channel] = response_matched[channel] & ({1'b0, rank} < response_left[channel]);
  end

  always_comb begin
    for (int entry = 0; entry < CT_ENTRIES; entry++) begin
      entry_responses[entry] = '0;
      for (int channel = 0; channel < RESPONSE_CHANNELS; channel++) begin
        entry_responses[entry] = entry_responses[entry] + {2'b00, response_hit[channel][entry]};
      end
    end
    errors_next = '0;
    for (int channel = 0; channel < RESPONSE_CHANNELS; channel++) begin
      errors_next = errors_next + {2'b00, response_valid[channel] & ~response_taken[channel]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      protocol_errors <= '0;
    end else begin
      protocol_errors <= errors_next;
    end
  end

  // ISSUE
  always_comb begin
    for (int entry = 0; entry < CT_ENTRIES; entry++) begin
      entry_issue[entry] = 1'b0;
      for (int link = 0; link < LINKS; link++) begin
        if (issue_valid[link] & (issue_index[link] == INDEX_BITS'(entry))) begin
          entry_issue[entry] = 1'b1;
        end
      end
    end
  end

  // RELEASE SELECTION
  // After a fatal error no release or hand-off is started.
  logic [CT_ENTRIES-1:0] release_candidate;
  logic [CT_ENTRIES-1:0] handoff_select;
  logic                  handoff_any;
  logic [CT_ENTRIES-1:0] slot0_select;
  logic [CT_ENTRIES-1:0] slot1_select;

  release_select #(
    .CT_ENTRIES (CT_ENTRIES)
  ) u_release (
    .clk            (clk),
    .rst_n          (rst_n),
    .pending        (release_candidate),
    .has_waiters    (entry_has_waiters),
    .slot_ready     (slot_ready),
    .handoff_select (handoff_select),
    .handoff_valid  (handoff_any),
    .free_select    (entry_free),
    .slot0_select   (slot0_select),
    .slot1_select   (slot1_select)
  );

  assign release_candidate = entry_pending & {CT_ENTRIES{~halt}};
  assign entry_pop = handoff_select;
  assign release_valid[0] = |slot0_select;
  assign release_valid[1] = |slot1_select;

  logic [LINK_BITS-1:0]    selected_link;
  logic [SOCKET_BITS-1:0]  selected_socket;
  logic [CHANNEL_BITS-1:0] selected_channel;
  logic [VC_BITS-1:0]      selected_vc;
  logic [SLOT_BITS-1:0]    selected_head;

  always_comb begin
    release_tag[0] = '0;
    release_tag[1] = '0;
    selected_link = '0;
    selected_socket = '0;
    selected_channel = '0;
    selected_vc = '0;
    selected_head = '0;
    for (int entry = 0; entry < CT_ENTRIES; entry++) begin
      if (slot0_select[entry]) begin
        release_tag[0] = release_tag[0] | entry_tag[entry];
      end
      if (slot1_select[entry]) begin
        release_tag[1] = release_tag[1] | entry_tag[entry];
      end
      if (handoff_select[entry]) begin
        selected_link = selected_link | entry_link[entry];
        selected_socket = selected_socket | entry_socket[entry];
        selected_channel = selected_channel | entry_channel[entry];
        selected_vc = selected_vc | entry_head_vc[entry];
        selected_head = selected_head | entry_head[entry];
      end
    end
  end

  // WAITER READ AND RESERVATION
  assign handoff_read = handoff_any;
  assign handoff_slot = selected_head;
  assign reserve_vc = selected_vc;

  for (genvar link = 0; link < LINKS; link++) begin : g_reserve
    assign reserve_valid[link] = handoff_any & (selected_link == LINK_BITS'(link));
  end

  // NEW HEAD
  // The next-pointer row of the popped waiter is read one cycle after the pop.
  logic                  pop_pending;
  logic [CT_ENTRIES-1:0] pop_entry;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pop_pending <= 1'b0;
    end else begin
      pop_pending <= |(handoff_select & entry_many_waiters);
    end
  end

  always_ff @(posedge clk) begin
    pop_entry <= handoff_select;
    pop_slot <= selected_head;
  end

  assign entry_pop_next = pop_pending ? pop_entry : '0;

  // HAND-OFF PIPELINE
  logic                    stage_one_valid;
  logic [INDEX_BITS-1:0]   stage_one_index;
  logic                    stage_one_generation;
  logic [LINK_BITS-1:0]    stage_one_link;
  logic [SOCKET_BITS-1:0]  stage_one_socket;
  logic [CHANNEL_BITS-1:0] stage_one_channel;
  logic [VC_BITS-1:0]      stage_one_vc;
  logic                    stage_two_valid;
  logic [INDEX_BITS-1:0]   stage_two_index;
  logic                    stage_two_generation;
  logic [LINK_BITS-1:0]    stage_two_link;
  logic [SOCKET_BITS-1:0]  stage_two_socket;
  logic [CHANNEL_BITS-1:0] stage_two_channel;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_one_valid <= 1'b0;
      stage_two_valid <= 1'b0;
    end else begin
      stage_one_valid <= handoff_any;
      stage_two_valid <= stage_one_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_one_index <= encode(handoff_select);
    stage_one_generation <= ~(|(entry_generation & handoff_select));
    stage_one_link <= selected_link;
    stage_one_socket <= selected_socket;
    stage_one_channel <= selected_channel;
    stage_one_vc <= selected_vc;
    stage_two_index <= stage_one_index;
    stage_two_generation <= stage_one_generation;
    stage_two_link <= stage_one_link;
    stage_two_socket <= stage_one_socket;
    stage_two_channel <= stage_one_channel;
    handoff_vc <= stage_one_vc;
  end

  always_comb begin
    handoff_flit = '0;
    handoff_flit[FLIT_ADDR_LO +: ADDR_BITS] = handoff_data[REQ_ADDR_LO +: ADDR_BITS];
    handoff_flit[FLIT_OPCODE_LO +: OPCODE_BITS] = handoff_data[REQ_OPCODE_LO +: OPCODE_BITS];
    handoff_flit[FLIT_SOCKET_LO +: SOCKET_BITS] = stage_two_socket;
    handoff_flit[FLIT_CHANNEL_LO +: CHANNEL_BITS] = stage_two_channel;
    handoff_flit[FLIT_INDEX_LO +: INDEX_BITS] = stage_two_index;
    handoff_flit[FLIT_GEN] = stage_two_generation;
    handoff_flit[FLIT_POISON] = handoff_uncorrectable;
    handoff_flit[FLIT_ATTR_LO +: ATTR_BITS] = handoff_data[REQ_ATTR_LO +: ATTR_BITS];
    handoff_flit[FLIT_COUNT_LO +: COUNT_BITS] = handoff_data[REQ_COUNT_LO +: COUNT_BITS];
  end

  for (genvar link = 0; link < LINKS; link++) begin : g_handoff
    assign handoff_valid[link] = stage_two_valid & (stage_two_link == LINK_BITS'(link));
  end

  // An uncorrectable waiter word leaves poisoned and updates nothing here.
  for (genvar entry = 0; entry < CT_ENTRIES; entry++) begin : g_owner
    assign entry_owner_write[entry] = stage_two_valid & ~handoff_uncorrectable
                                    & (stage_two_index == INDEX_BITS'(entry));
  end

  // CAP BOUNDS
  // A push needs room for one more, and a pop gives one back. A cap of zero
  // never admits a park, so the lower bound may stay at zero.
  logic [WAITER_COUNT_BITS-1:0] waiter_cap_less;
  logic [WAITER_COUNT_BITS:0]   waiter_cap_more;

  assign waiter_cap_less = (waiter_cap == '0) ? '0 : waiter_cap - WAITER_COUNT_BITS'(1);
  assign waiter_cap_more = {1'b0, waiter_cap} + (WAITER_COUNT_BITS + 1)'(1);

  // ENTRIES
  for (genvar entry = 0; entry < CT_ENTRIES; entry++) begin : g_entry
    ct_entry u_entry (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_en         (scan_en),
      .alloc           (entry_alloc[entry]),
      .alloc_lane      (entry_alloc_lane[entry]),
      .lane_address    (lane_address),
      .lane_link       (lookup_link),
      .lane_socket     (lookup_socket),
      .lane_channel    (lookup_channel),
      .lane_tag        (lane_tag),
      .lane_count      (lane_count),
      .push            (entry_push[entry]),
      .push_slot       (park_slot),
      .push_vc         (park_vc),
      .pop             (entry_pop[entry]),
      .pop_next_valid  (entry_pop_next[entry]),
      .pop_next_slot   (pop_next_slot),
      .pop_next_vc     (pop_next_vc),
      .waiter_cap      (waiter_cap),
      .waiter_cap_less (waiter_cap_less),
      .waiter_cap_more (waiter_cap_more),
      .free            (entry_free[entry]),
      .owner_write     (entry_owner_write[entry]),
      .owner_tag       (handoff_data[REQ_TAG_LO +: TAG_BITS]),
      .owner_count     (handoff_data[REQ_COUNT_LO +: COUNT_BITS]),
      .issue           (entry_issue[entry]),
      .responses       (entry_responses[entry]),
      .valid           (entry_valid[entry]),
      .pending         (entry_pending[entry]),
      .issued          (entry_issued[entry]),
      .count           (entry_count[entry]),
      .generation      (entry_generation[entry]),
      .address         (entry_address[entry]),
      .link            (entry_link[entry]),
      .socket          (entry_socket[entry]),
      .channel         (entry_channel[entry]),
      .tag             (entry_tag[entry]),
      .head            (entry_head[entry]),
      .tail            (entry_tail[entry]),
      .head_vc         (entry_head_vc[entry]),
      .has_waiters     (entry_has_waiters[entry]),
      .many_waiters    (entry_many_waiters[entry]),
      .at_cap          (entry_at_cap[entry])
    );
  end

  // OCCUPANCY
  logic [1:0] allocated;
  logic [1:0] freed;

  assign allocated = {1'b0, alloc[0]} + {1'b0, alloc[1]};
  assign freed = {1'b0, release_valid[0] & ~handoff_any} + {1'b0, release_valid[1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries_busy <= '0;
    end else begin
      entries_busy <= entries_busy + INDEX_BITS'(allocated) - INDEX_BITS'(freed);
    end
  end

endmodule
