module link_partner
  import soldotna_tb_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  wire  [3:0]         lnk_valid,
  input  wire  [3:0][1:0]    lnk_vc,
  input  wire  [3:0][111:0]  lnk_data,
  output logic [3:0][2:0]    crd_return,
  output logic [3:0]         rsp_valid,
  output logic [3:0][31:0]   rsp_data
);

  localparam int RING = 256;

  longint cycle;
  int errors;
  bit trace;

  // POWER-UP
  // The link outputs are undefined until the first rst_n has been low for three
  // cycles, so the partner takes no flit before then. Later resets change nothing.
  int power_up_low_edges;
  bit links_defined;

  // BUFFER AND CREDIT STATE
  // A flit stays in its VC buffer until it may leave, and its credit goes back
  // in the cycle in which it leaves. Nothing is returned without a flit.
  edge_queue leave_due[LINKS][VCS];
  int ready_to_leave[LINKS][VCS];
  int occupancy[LINKS][VCS];
  int buffer_size[LINKS][VCS];
  int buffer_next[LINKS][VCS];
  longint buffer_next_edge[LINKS][VCS];
  bit hold[LINKS][VCS];
  int allowance[LINKS][VCS];
  int unbacked[LINKS][VCS];
  longint returns_sent[LINKS][VCS];
  longint flits_received[LINKS][VCS];
  int leave_delay;

  // RESPONSE STATE
  bit slot_valid[RING][RESPONSE_CHANNELS];
  bit [31:0] slot_word[RING][RESPONSE_CHANNELS];
  int response_earliest;
  int response_latest;
  bit manual_line[bit [45:0]];
  bit held_line[bit [45:0]];
  bit [6:0] held_response[bit [45:0]][$];

  // POISONED FLITS
  bit answer_poison;
  longint poison_edge;
  bit [111:0] poison_word;

  initial begin
    cycle = 0;
    errors = 0;
    trace = $test$plusargs("trace");
    power_up_low_edges = 0;
    links_defined = 1'b0;
    leave_delay = 4;
    response_earliest = 4;
    response_latest = 16;
    answer_poison = 1'b0;
    poison_edge = 0;
    poison_word = '0;
    crd_return = '0;
    rsp_valid = '0;
    rsp_data = '0;
    for (int l = 0; l < LINKS; l++) begin
      for (int v = 0; v < VCS; v++) begin
        leave_due[l][v] = new();
        ready_to_leave[l][v] = 0;
        occupancy[l][v] = 0;
        buffer_size[l][v] = PARTNER_CREDITS;
        buffer_next[l][v] = PARTNER_CREDITS;
        buffer_next_edge[l][v] = 0;
        hold[l][v] = 1'b0;
        allowance[l][v] = 0;
        unbacked[l][v] = 0;
        returns_sent[l][v] = 0;
        flits_received[l][v] = 0;
      end
    end
    for (int s = 0; s < RING; s++) begin
      for (int c = 0; c < RESPONSE_CHANNELS; c++) slot_valid[s][c] = 1'b0;
    end
  end

  function automatic void fail(string message);
    errors++;
    if (errors <= 6) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  // TEST CONTROLS
  function automatic void hold_credits(int link, int vc);
    hold[link][vc] = 1'b1;
    allowance[link][vc] = 0;
  endfunction

  function automatic void release_credits(int link, int vc);
    hold[link][vc] = 1'b0;
    allowance[link][vc] = 0;
  endfunction

  // Lets the given number of held flits leave, now or once they arrive.
  function automatic void return_held(int link, int vc, int count);
    allowance[link][vc] += count;
  endfunction

  // Returns that no flit stands behind, for the rule that drops them.
  function automatic void return_unbacked(int link, int vc, int count);
    unbacked[link][vc] += count;
  endfunction

  // Forgets every flit in the buffer without returning its credit.
  function automatic void discard_buffer(int link, int vc);
    occupancy[link][vc] = 0;
    ready_to_leave[link][vc] = 0;
    leave_due[link][vc].clear();
  endfunction

  // A larger buffer applies at once, a smaller one from the given edge on.
  function automatic void set_buffer(int link, int vc, int size, longint from_edge);
    if (size >= buffer_size[link][vc]) begin
      buffer_size[link][vc] = size;
      buffer_next_edge[link][vc] = 0;
    end else begin
      buffer_next[link][vc] = size;
      buffer_next_edge[link][vc] = from_edge;
    end
  endfunction

  function automatic bit idle_credits();
    for (int l = 0; l < LINKS; l++) begin
      for (int v = 0; v < VCS; v++) begin
        if (occupancy[l][v] != 0 || unbacked[l][v] != 0) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic void hold_responses(bit [45:0] address);
    held_line[address] = 1'b1;
  endfunction

  function automatic void manual_responses(bit [45:0] address);
    manual_line[address] = 1'b1;
  endfunction

  function automatic void automatic_responses(bit [45:0] address);
    if (manual_line.exists(address)) manual_line.delete(address);
  endfunction

  // Held responses are spread from the next free slot on.
  function automatic void release_responses(bit [45:0] address);
    if (held_line.exists(address)) held_line.delete(address);
    if (held_response.exists(address)) begin
      bit [6:0] keys[$] = held_response[address];
      foreach (keys[k]) void'(schedule(response_word(keys[k][5:0], keys[k][6], 25'($urandom)), cycle + 2, cycle + 2));
      held_response.delete(address);
    end
  endfunction

  function automatic int response_backlog();
    int count = 0;
    for (int s = 0; s < RING; s++) begin
      for (int c = 0; c < RESPONSE_CHANNELS; c++) count += slot_valid[s][c];
    end
    return count;
  endfunction

  // Places a response at the first free channel on or after the chosen edge.
  function automatic longint schedule(bit [31:0] word, longint earliest, longint latest);
    longint sample_edge = earliest + $urandom_range(int'(latest - earliest), 0);
    for (int step = 0; step < RING - 8; step++) begin
      int start = $urandom_range(RESPONSE_CHANNELS - 1, 0);
      int s = int'(sample_edge % RING);
      for (int k = 0; k < RESPONSE_CHANNELS; k++) begin
        int c = (start + k) % RESPONSE_CHANNELS;
        if (!slot_valid[s][c]) begin
          slot_valid[s][c] = 1'b1;
          slot_word[s][c] = word;
          return sample_edge;
        end
      end
      sample_edge++;
    end
    fail("link partner response ring is full");
    return -1;
  endfunction

  // Puts a response on one channel at one edge (at least two edges ahead).
  function automatic bit inject(int channel, bit [31:0] word, longint sample_edge);
    int s = int'(sample_edge % RING);
    if (sample_edge < cycle + 2 || sample_edge >= cycle + RING - 1 || slot_valid[s][channel]) return 1'b0;
    slot_valid[s][channel] = 1'b1;
    slot_word[s][channel] = word;
    return 1'b1;
  endfunction

  // PARTNER CYCLE
  // The partner has no reset of its own and keeps running through rst_n.
  always @(posedge clk) step();

  function automatic void step();
    longint next_edge;
    int s;
    cycle = cycle + 1;
    next_edge = cycle + 1;

    // BUFFER SIZES
    for (int l = 0; l < LINKS; l++) begin
      for (int v = 0; v < VCS; v++) begin
        if (buffer_next_edge[l][v] != 0 && cycle >= buffer_next_edge[l][v]) begin
          buffer_size[l][v] = buffer_next[l][v];
          buffer_next_edge[l][v] = 0;
        end
      end
    end

    // LINK OUTPUTS DEFINED
    if (!links_defined) begin
      if (rst_n === 1'b1) power_up_low_edges = 0;
      else power_up_low_edges++;
      links_defined = power_up_low_edges >= RESET_QUIET_EDGE;
      for (int l = 0; l < LINKS; l++) begin
        if (trace && !links_defined && lnk_valid[l] !== 1'b0) begin
          $display("trace %0d power-up link %0d valid %b ignored", cycle, l, lnk_valid[l]);
        end
      end
    end

    // FLITS RECEIVED
    for (int l = 0; l < LINKS; l++) begin
      if (links_defined && lnk_valid[l] === 1'b1) begin
        bit [111:0] word = lnk_data[l];
        bit [45:0] address = word[45:0];
        int vc = (lnk_vc[l] == 2'd3) ? 2 : int'(lnk_vc[l]);
        int count = word[111:109];
        bit [6:0] key = word[62:56];
        occupancy[l][vc]++;
        flits_received[l][vc]++;
        if (occupancy[l][vc] > buffer_size[l][vc]) begin
          fail($sformatf("link %0d VC %0d flit overruns the partner buffer: %0d flits in a buffer of %0d",
                         l, vc, occupancy[l][vc], buffer_size[l][vc]));
        end
        leave_due[l][vc].push(cycle + leave_delay);
        if (word[63]) begin
          poison_edge = cycle;
          poison_word = word;
          if (answer_poison) begin
            for (int k = 0; k < ((count > 0) ? count : 1); k++) begin
              slot_valid[int'(next_edge % RING)][k % RESPONSE_CHANNELS] = 1'b1;
              slot_word[int'(next_edge % RING)][k % RESPONSE_CHANNELS] = response_word(key[5:0], key[6], 25'($urandom));
            end
          end
        end else if (count > 0 && !manual_line.exists(address)) begin
          if (held_line.exists(address)) begin
            for (int k = 0; k < count; k++) held_response[address].push_back(key);
          end else begin
            for (int k = 0; k < count; k++) begin
              void'(schedule(response_word(key[5:0], key[6], 25'($urandom)),
                             cycle + response_earliest, cycle + response_latest));
            end
          end
        end
      end
    end

    // CREDIT RETURNS FOR THE NEXT EDGE
    for (int l = 0; l < LINKS; l++) begin
      for (int v = 0; v < VCS; v++) begin
        bit give = 1'b0;
        while (leave_due[l][v].size() > 0 && leave_due[l][v].front() <= next_edge) begin
          leave_due[l][v].pop();
          ready_to_leave[l][v]++;
        end
        if (unbacked[l][v] > 0) begin
          unbacked[l][v]--;
          give = 1'b1;
        end else if (ready_to_leave[l][v] > 0 && (!hold[l][v] || allowance[l][v] > 0)) begin
          ready_to_leave[l][v]--;
          occupancy[l][v]--;
          if (hold[l][v]) allowance[l][v]--;
          give = 1'b1;
        end
        if (give) returns_sent[l][v]++;
        crd_return[l][v] <= give;
      end
    end

    // RESPONSES FOR THE NEXT EDGE
    s = int'(next_edge % RING);
    for (int c = 0; c < RESPONSE_CHANNELS; c++) begin
      if (slot_valid[s][c]) begin
        rsp_valid[c] <= 1'b1;
        rsp_data[c] <= slot_word[s][c];
        slot_valid[s][c] = 1'b0;
      end else begin
        rsp_valid[c] <= 1'b0;
        rsp_data[c] <= $urandom;
      end
    end
  endfunction

endmodule
