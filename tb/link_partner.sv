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
  int low_edges;

  // CREDIT STATE
  edge_queue credit_due[LINKS][VCS];
  int owed[LINKS][VCS];
  int bonus[LINKS][VCS];
  bit hold[LINKS][VCS];
  int initial_count[LINKS][VCS];
  int initial_left[LINKS][VCS];
  longint initial_start;

  // RESPONSE STATE
  bit slot_valid[RING][RESPONSE_CHANNELS];
  bit [31:0] slot_word[RING][RESPONSE_CHANNELS];
  int response_earliest;
  int response_latest;
  bit manual_line[bit [45:0]];
  bit held_line[bit [45:0]];
  bit [6:0] held_response[bit [45:0]][$];

  initial begin
    cycle = 0;
    low_edges = 0;
    initial_start = 0;
    response_earliest = 4;
    response_latest = 16;
    crd_return = '0;
    rsp_valid = '0;
    rsp_data = '0;
    for (int l = 0; l < LINKS; l++) begin
      for (int v = 0; v < VCS; v++) begin
        owed[l][v] = 0;
        bonus[l][v] = 0;
        hold[l][v] = 1'b0;
        initial_count[l][v] = PARTNER_CREDITS;
        initial_left[l][v] = 0;
        credit_due[l][v] = new();
      end
    end
    for (int s = 0; s < RING; s++) begin
      for (int c = 0; c < RESPONSE_CHANNELS; c++) slot_valid[s][c] = 1'b0;
    end
  end

  // TEST CONTROLS
  function automatic void hold_credits(int link, int vc);
    hold[link][vc] = 1'b1;
  endfunction

  function automatic void release_credits(int link, int vc);
    hold[link][vc] = 1'b0;
  endfunction

  function automatic void give_credits(int link, int vc, int count);
    bonus[link][vc] += count;
  endfunction

  function automatic void drop_owed_credits(int link, int vc);
    owed[link][vc] = 0;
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
    $display("ERROR cycle %0d: link partner response ring is full", cycle);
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
  always @(posedge clk) step();

  function automatic void step();
    longint next_edge;
    int s;
    cycle = cycle + 1;
    next_edge = cycle + 1;

    // RESET
    if (rst_n !== 1'b1) begin
      low_edges++;
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) begin
          owed[l][v] = 0;
          bonus[l][v] = 0;
          hold[l][v] = 1'b0;
          initial_left[l][v] = 0;
        end
      end
      held_line.delete();
      held_response.delete();
    end else if (low_edges > 0) begin
      low_edges = 0;
      initial_start = cycle + DRAIN_CYCLES + 2;
      for (int l = 0; l < LINKS; l++) begin
        for (int v = 0; v < VCS; v++) initial_left[l][v] = initial_count[l][v];
      end
    end

    // FLITS RECEIVED
    for (int l = 0; l < LINKS; l++) begin
      if (lnk_valid[l] === 1'b1) begin
        bit [111:0] word = lnk_data[l];
        bit [45:0] address = word[45:0];
        int vc = (lnk_vc[l] == 2'd3) ? 2 : int'(lnk_vc[l]);
        int count = word[111:109];
        bit [6:0] key = word[62:56];
        credit_due[l][vc].push(cycle + 4);
        if (count > 0 && !word[63] && !manual_line.exists(address)) begin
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
        while (credit_due[l][v].size() > 0 && credit_due[l][v].front() <= next_edge) begin
          credit_due[l][v].pop();
          owed[l][v]++;
        end
        if (bonus[l][v] > 0) begin
          bonus[l][v]--;
          give = 1'b1;
        end else if (initial_left[l][v] > 0 && next_edge >= initial_start && rst_n === 1'b1) begin
          initial_left[l][v]--;
          give = 1'b1;
        end else if (!hold[l][v] && owed[l][v] > 0) begin
          owed[l][v]--;
          give = 1'b1;
        end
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
