// Memory-interleave request scheduler for one home-agent cluster.
module soldotna #(
  parameter int CT_ENTRIES = 32
) (
  // CLOCKS AND RESETS
  input  logic         clk,
  input  logic         rst_n,
  input  logic         cfg_clk,
  input  logic         cfg_rst_n,

  // REQUEST PORTS
  input  logic         req0_valid,
  output logic         req0_ready,
  input  logic [111:0] req0_data,
  input  logic         req1_valid,
  output logic         req1_ready,
  input  logic [111:0] req1_data,

  // RELEASE CHANNEL
  output logic [1:0]   rel_valid,
  output logic [23:0]  rel_data,

  // LINK CHANNELS
  output logic         lnk0_valid,
  output logic [1:0]   lnk0_vc,
  output logic [111:0] lnk0_data,
  output logic         lnk1_valid,
  output logic [1:0]   lnk1_vc,
  output logic [111:0] lnk1_data,
  output logic         lnk2_valid,
  output logic [1:0]   lnk2_vc,
  output logic [111:0] lnk2_data,
  output logic         lnk3_valid,
  output logic [1:0]   lnk3_vc,
  output logic [111:0] lnk3_data,

  // CREDIT RETURNS
  input  logic [2:0]   crd0_return,
  input  logic [2:0]   crd1_return,
  input  logic [2:0]   crd2_return,
  input  logic [2:0]   crd3_return,

  // SNOOP RESPONSES
  // Responder status above the generation bit is not read.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic         rsp0_valid,
  input  logic [31:0]  rsp0_data,
  input  logic         rsp1_valid,
  input  logic [31:0]  rsp1_data,
  input  logic         rsp2_valid,
  input  logic [31:0]  rsp2_data,
  input  logic         rsp3_valid,
  input  logic [31:0]  rsp3_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // REGISTER PORT
  input  logic         cfg_req,
  input  logic         cfg_write,
  input  logic [15:0]  cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_ack,
  output logic [31:0]  cfg_rdata,

  // SCAN
  // Chains are stitched in layout, so the RTL reads no scan input.
  input  logic         scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  import soldotna_pkg::*;

  // RESETS
  // The port register is followed by one register per unit, which drives
  // that unit's reset tree.
  logic       rst_port_n;
  logic       rst_in0_n;
  logic       rst_in1_n;
  logic       rst_ct_n;
  logic       rst_ws_n;
  logic [3:0] rst_lq_n;
  logic       rst_rsp_n;
  logic       rst_rel_n;
  logic       rst_reg_n;

  always_ff @(posedge clk) begin
    rst_port_n <= rst_n;
    rst_in0_n <= rst_port_n;
    rst_in1_n <= rst_port_n;
    rst_ct_n <= rst_port_n;
    rst_ws_n <= rst_port_n;
    rst_lq_n <= {4{rst_port_n}};
    rst_rsp_n <= rst_port_n;
    rst_rel_n <= rst_port_n;
    rst_reg_n <= rst_port_n;
  end

  // REGISTER VALUES
  logic                                intake_enable;
  logic [1:0][31:0]                    link_mask;
  logic [2:0][31:0]                    socket_mask;
  logic [2:0][31:0]                    channel_mask;
  logic [WAITER_COUNT_BITS-1:0]        waiter_cap;
  logic [LINKS-1:0][VCS-1:0][7:0]      credit_limit;
  logic [LINKS-1:0][VCS-1:0][7:0]      region_size;
  logic                                inject_arm;
  logic                                inject_target;
  logic [1:0]                          inject_link;
  logic [6:0]                          inject_bit_a;
  logic [6:0]                          inject_bit_b;
  logic                                inject_two;
  logic                                fatal;

  // EVENTS AND STATUS
  logic [LANES-1:0]                    accepted;
  logic                                parked;
  logic [1:0]                          waiter_corrected;
  logic                                waiter_uncorrectable;
  logic [LINKS-1:0][1:0]               link_corrected;
  logic [LINKS-1:0]                    link_uncorrectable;
  logic [3:0]                          corrected_count;
  logic [2:0]                          protocol_errors;
  logic [LINKS-1:0]                    link_valid;
  logic                                draining;
  logic [INDEX_BITS-1:0]               entries_busy;
  logic [WAITER_COUNT_BITS-1:0]        waiters_stored;
  logic                                waiter_inject_done;
  logic [LINKS-1:0]                    link_inject_done;

  // INTAKE LANES
  logic                                intake_open;
  logic [LANES-1:0]                    lane_accept;
  logic [LANES-1:0][1:0]               lane_occupancy;
  logic [LANES-1:0]                    head_valid;
  logic [LANES-1:0][ADDR_BITS-1:0]     head_address;
  logic [LANES-1:0]                    head_load;
  logic [LANES-1:0]                    skid_valid;
  logic [LANES-1:0][ADDR_BITS-1:0]     skid_address;
  logic [LANES-1:0]                    lookup_valid;
  logic [LANES-1:0][REQ_BITS-1:0]      lookup_request;
  logic [LANES-1:0][2*CHECK_BITS-1:0]  lookup_check;
  logic [LANES-1:0][LINK_BITS-1:0]     lookup_link;
  logic [LANES-1:0][SOCKET_BITS-1:0]   lookup_socket;
  logic [LANES-1:0][CHANNEL_BITS-1:0]  lookup_channel;
  logic [LANES-1:0][VC_BITS-1:0]       lookup_vc;
  logic [LANES-1:0][1:0]               lookup_ahead;
  logic [LANES-1:0]                    lookup_take;

  assign intake_open = intake_enable & ~fatal & ~draining;

  req_intake #(
    .LANE (0)
  ) u_in0 (
    .clk             (clk),
    .rst_n           (rst_in0_n),
    .req_valid       (req0_valid),
    .req_ready       (req0_ready),
    .req_data        (req0_data),
    .intake_open     (intake_open),
    .accept          (lane_accept[0]),
    .accepted        (accepted[0]),
    .link_mask       (link_mask),
    .socket_mask     (socket_mask),
    .channel_mask    (channel_mask),
    .other_accept    (lane_accept[1]),
    .other_take      (lookup_take[1]),
    .other_occupancy (lane_occupancy[1]),
    .occupancy       (lane_occupancy[0]),
    .head_valid      (head_valid[0]),
    .head_address    (head_address[0]),
    .head_load       (head_load[0]),
    .skid_valid      (skid_valid[0]),
    .skid_address    (skid_address[0]),
    .lookup_valid    (lookup_valid[0]),
    .lookup_request  (lookup_request[0]),
    .lookup_check    (lookup_check[0]),
    .lookup_link     (lookup_link[0]),
    .lookup_socket   (lookup_socket[0]),
    .lookup_channel  (lookup_channel[0]),
    .lookup_vc       (lookup_vc[0]),
    .lookup_ahead    (lookup_ahead[0]),
    .lookup_take     (lookup_take[0])
  );

  req_intake #(
    .LANE (1)
  ) u_in1 (
    .clk             (clk),
    .rst_n           (rst_in1_n),
    .req_valid       (req1_valid),
    .req_ready       (req1_ready),
    .req_data        (req1_data),
    .intake_open     (intake_open),
    .accept          (lane_accept[1]),
    .accepted        (accepted[1]),
    .link_mask       (link_mask),
    .socket_mask     (socket_mask),
    .channel_mask    (channel_mask),
    .other_accept    (lane_accept[0]),
    .other_take      (lookup_take[0]),
    .other_occupancy (lane_occupancy[0]),
    .occupancy       (lane_occupancy[1]),
    .head_valid      (head_valid[1]),
    .head_address    (head_address[1]),
    .head_load       (head_load[1]),
    .skid_valid      (skid_valid[1]),
    .skid_address    (skid_address[1]),
    .lookup_valid    (lookup_valid[1]),
    .lookup_request  (lookup_request[1]),
    .lookup_check    (lookup_check[1]),
    .lookup_link     (lookup_link[1]),
    .lookup_socket   (lookup_socket[1]),
    .lookup_channel  (lookup_channel[1]),
    .lookup_vc       (lookup_vc[1]),
    .lookup_ahead    (lookup_ahead[1]),
    .lookup_take     (lookup_take[1])
  );

  // CONFLICT TABLE
  logic [LINKS-1:0][VCS-1:0][7:0]                      vc_free;
  logic [LINKS-1:0][LANES-1:0]                         intake_valid;
  logic [LANES-1:0][VC_BITS-1:0]                       intake_vc;
  logic [LANES-1:0][FLIT_BITS-1:0]                     intake_flit;
  logic [LINKS-1:0]                                    reserve_valid;
  logic [VC_BITS-1:0]                                  reserve_vc;
  logic [LINKS-1:0]                                    handoff_valid;
  logic [VC_BITS-1:0]                                  handoff_vc;
  logic [FLIT_BITS-1:0]                                handoff_flit;
  logic [LINKS-1:0]                                    issue_valid;
  logic [LINKS-1:0][INDEX_BITS-1:0]                    issue_index;
  logic [RESPONSE_CHANNELS-1:0]                        response_valid;
  logic [RESPONSE_CHANNELS-1:0][INDEX_BITS-1:0]        response_index;
  logic [RESPONSE_CHANNELS-1:0]                        response_generation;
  logic [RESPONSE_CHANNELS-1:0][CT_ENTRIES-1:0]        response_select;
  logic                                                park_slot_valid;
  logic [SLOT_BITS-1:0]                                park_slot;
  logic                                                park_ready;
  logic                                                park_valid;
  logic [WORD_BITS-1:0]                                park_word;
  logic [VC_BITS-1:0]                                  park_vc;
  logic                                                park_link;
  logic [SLOT_BITS-1:0]                                park_tail;
  logic                                                handoff_read;
  logic [SLOT_BITS-1:0]                                handoff_slot;
  logic [SLOT_BITS-1:0]                                pop_slot;
  logic [SLOT_BITS-1:0]                                pop_next_slot;
  logic [VC_BITS-1:0]                                  pop_next_vc;
  logic [REQ_BITS-1:0]                                 handoff_data;
  logic                                                handoff_uncorrectable;
  logic [LANES-1:0]                                    release_valid;
  logic [LANES-1:0][TAG_BITS-1:0]                      release_tag;

  conflict_table #(
    .CT_ENTRIES (CT_ENTRIES)
  ) u_ct (
    .clk                   (clk),
    .rst_n                 (rst_ct_n),
    .scan_en               (scan_en),
    .halt                  (fatal),
    .head_valid            (head_valid),
    .head_address          (head_address),
    .head_load             (head_load),
    .skid_valid            (skid_valid),
    .skid_address          (skid_address),
    .lookup_valid          (lookup_valid),
    .lookup_request        (lookup_request),
    .lookup_check          (lookup_check),
    .lookup_link           (lookup_link),
    .lookup_socket         (lookup_socket),
    .lookup_channel        (lookup_channel),
    .lookup_vc             (lookup_vc),
    .lookup_ahead          (lookup_ahead),
    .lookup_take           (lookup_take),
    .waiter_cap            (waiter_cap),
    .vc_free               (vc_free),
    .intake_valid          (intake_valid),
    .intake_vc             (intake_vc),
    .intake_flit           (intake_flit),
    .reserve_valid         (reserve_valid),
    .reserve_vc            (reserve_vc),
    .handoff_valid         (handoff_valid),
    .handoff_vc            (handoff_vc),
    .handoff_flit          (handoff_flit),
    .issue_valid           (issue_valid),
    .issue_index           (issue_index),
    .response_valid        (response_valid),
    .response_index        (response_index),
    .response_generation   (response_generation),
    .response_select       (response_select),
    .protocol_errors       (protocol_errors),
    .park_slot_valid       (park_slot_valid),
    .park_slot             (park_slot),
    .park_ready            (park_ready),
    .park_valid            (park_valid),
    .park_word             (park_word),
    .park_vc               (park_vc),
    .park_link             (park_link),
    .park_tail             (park_tail),
    .handoff_read          (handoff_read),
    .handoff_slot          (handoff_slot),
    .pop_slot              (pop_slot),
    .pop_next_slot         (pop_next_slot),
    .pop_next_vc           (pop_next_vc),
    .handoff_data          (handoff_data),
    .handoff_uncorrectable (handoff_uncorrectable),
    .release_valid         (release_valid),
    .release_tag           (release_tag),
    .entries_busy          (entries_busy)
  );

  // WAITER STORE
  waiter_store u_ws (
    .clk                   (clk),
    .rst_n                 (rst_ws_n),
    .scan_en               (scan_en),
    .park_slot_valid       (park_slot_valid),
    .park_slot             (park_slot),
    .park_ready            (park_ready),
    .park_valid            (park_valid),
    .park_word             (park_word),
    .park_vc               (park_vc),
    .park_link             (park_link),
    .park_tail             (park_tail),
    .handoff_read          (handoff_read),
    .handoff_slot          (handoff_slot),
    .pop_slot              (pop_slot),
    .pop_next_slot         (pop_next_slot),
    .pop_next_vc           (pop_next_vc),
    .handoff_data          (handoff_data),
    .handoff_uncorrectable (handoff_uncorrectable),
    .inject_arm            (inject_arm & ~inject_target),
    .inject_bit_a          (inject_bit_a),
    .inject_bit_b          (inject_bit_b),
    .inject_two            (inject_two),
    .inject_done           (waiter_inject_done),
    .corrected             (waiter_corrected),
    .uncorrectable         (waiter_uncorrectable),
    .parked                (parked),
    .waiters_stored        (waiters_stored)
  );

  // LINK QUEUES
  logic [LINKS-1:0][2:0]   credit_return;
  logic [LINKS-1:0]        link_inject_arm;
  logic [LINKS-1:0][1:0]   link_vc;
  logic [LINKS-1:0][111:0] link_data;

  // Returns during the drain are dropped: they answer flits sent before the
  // reset, which the cleared outstanding counts no longer hold.
  assign credit_return = draining ? '0 : {crd3_return, crd2_return, crd1_return, crd0_return};

  for (genvar link = 0; link < LINKS; link++) begin : g_inject
    assign link_inject_arm[link] = inject_arm & inject_target & (inject_link == 2'(link));
  end

  link_queue #(
    .LINK (0)
  ) u_lq0 (
    .clk           (clk),
    .rst_n         (rst_lq_n[0]),
    .scan_en       (scan_en),
    .in_valid      (intake_valid[0]),
    .in_vc         (intake_vc),
    .in_flit       (intake_flit),
    .reserve_valid (reserve_valid[0]),
    .reserve_vc    (reserve_vc),
    .handoff_valid (handoff_valid[0]),
    .handoff_vc    (handoff_vc),
    .handoff_flit  (handoff_flit),
    .vc_free       (vc_free[0]),
    .crd_return    (credit_return[0]),
    .credit_limit  (credit_limit[0]),
    .region_size   (region_size[0]),
    .inject_arm    (link_inject_arm[0]),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .inject_two    (inject_two),
    .inject_done   (link_inject_done[0]),
    .lnk_valid     (link_valid[0]),
    .lnk_vc        (link_vc[0]),
    .lnk_data      (link_data[0]),
    .issue_valid   (issue_valid[0]),
    .issue_index   (issue_index[0]),
    .corrected     (link_corrected[0]),
    .uncorrectable (link_uncorrectable[0]),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty         ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  link_queue #(
    .LINK (1)
  ) u_lq1 (
    .clk           (clk),
    .rst_n         (rst_lq_n[1]),
    .scan_en       (scan_en),
    .in_valid      (intake_valid[1]),
    .in_vc         (intake_vc),
    .in_flit       (intake_flit),
    .reserve_valid (reserve_valid[1]),
    .reserve_vc    (reserve_vc),
    .handoff_valid (handoff_valid[1]),
    .handoff_vc    (handoff_vc),
    .handoff_flit  (handoff_flit),
    .vc_free       (vc_free[1]),
    .crd_return    (credit_return[1]),
    .credit_limit  (credit_limit[1]),
    .region_size   (region_size[1]),
    .inject_arm    (link_inject_arm[1]),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .inject_two    (inject_two),
    .inject_done   (link_inject_done[1]),
    .lnk_valid     (link_valid[1]),
    .lnk_vc        (link_vc[1]),
    .lnk_data      (link_data[1]),
    .issue_valid   (issue_valid[1]),
    .issue_index   (issue_index[1]),
    .corrected     (link_corrected[1]),
    .uncorrectable (link_uncorrectable[1]),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty         ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  link_queue #(
    .LINK (2)
  ) u_lq2 (
    .clk           (clk),
    .rst_n         (rst_lq_n[2]),
    .scan_en       (scan_en),
    .in_valid      (intake_valid[2]),
    .in_vc         (intake_vc),
    .in_flit       (intake_flit),
    .reserve_valid (reserve_valid[2]),
    .reserve_vc    (reserve_vc),
    .handoff_valid (handoff_valid[2]),
    .handoff_vc    (handoff_vc),
    .handoff_flit  (handoff_flit),
    .vc_free       (vc_free[2]),
    .crd_return    (credit_return[2]),
    .credit_limit  (credit_limit[2]),
    .region_size   (region_size[2]),
    .inject_arm    (link_inject_arm[2]),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .inject_two    (inject_two),
    .inject_done   (link_inject_done[2]),
    .lnk_valid     (link_valid[2]),
    .lnk_vc        (link_vc[2]),
    .lnk_data      (link_data[2]),
    .issue_valid   (issue_valid[2]),
    .issue_index   (issue_index[2]),
    .corrected     (link_corrected[2]),
    .uncorrectable (link_uncorrectable[2]),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty         ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  link_queue #(
    .LINK (3)
  ) u_lq3 (
    .clk           (clk),
    .rst_n         (rst_lq_n[3]),
    .scan_en       (scan_en),
    .in_valid      (intake_valid[3]),
    .in_vc         (intake_vc),
    .in_flit       (intake_flit),
    .reserve_valid (reserve_valid[3]),
    .reserve_vc    (reserve_vc),
    .handoff_valid (handoff_valid[3]),
    .handoff_vc    (handoff_vc),
    .handoff_flit  (handoff_flit),
    .vc_free       (vc_free[3]),
    .crd_return    (credit_return[3]),
    .credit_limit  (credit_limit[3]),
    .region_size   (region_size[3]),
    .inject_arm    (link_inject_arm[3]),
    .inject_bit_a  (inject_bit_a),
    .inject_bit_b  (inject_bit_b),
    .inject_two    (inject_two),
    .inject_done   (link_inject_done[3]),
    .lnk_valid     (link_valid[3]),
    .lnk_vc        (link_vc[3]),
    .lnk_data      (link_data[3]),
    .issue_valid   (issue_valid[3]),
    .issue_index   (issue_index[3]),
    .corrected     (link_corrected[3]),
    .uncorrectable (link_uncorrectable[3]),
    /* verilator lint_off PINCONNECTEMPTY */
    .empty         ()
    /* verilator lint_on PINCONNECTEMPTY */
  );

  assign lnk0_valid = link_valid[0];
  assign lnk0_vc = link_vc[0];
  assign lnk0_data = link_data[0];
  assign lnk1_valid = link_valid[1];
  assign lnk1_vc = link_vc[1];
  assign lnk1_data = link_data[1];
  assign lnk2_valid = link_valid[2];
  assign lnk2_vc = link_vc[2];
  assign lnk2_data = link_data[2];
  assign lnk3_valid = link_valid[3];
  assign lnk3_vc = link_vc[3];
  assign lnk3_data = link_data[3];

  // RESPONSES
  response_rx #(
    .CT_ENTRIES (CT_ENTRIES)
  ) u_rsp (
    .clk                 (clk),
    .rst_n               (rst_rsp_n),
    .halt                (fatal),
    .rsp_valid           ({rsp3_valid, rsp2_valid, rsp1_valid, rsp0_valid}),
    .rsp_data            ({rsp3_data[RSP_GEN:0], rsp2_data[RSP_GEN:0], rsp1_data[RSP_GEN:0], rsp0_data[RSP_GEN:0]}),
    .response_valid      (response_valid),
    .response_index      (response_index),
    .response_generation (response_generation),
    .response_select     (response_select),
    .draining            (draining)
  );

  // RELEASES
  release_tx u_rel (
    .clk           (clk),
    .rst_n         (rst_rel_n),
    .release_valid (release_valid),
    .release_tag   (release_tag),
    .rel_valid     (rel_valid),
    .rel_data      (rel_data)
  );

  // REGISTER PORT
  assign corrected_count = 4'(waiter_corrected[0]) + 4'(waiter_corrected[1])
                         + 4'(link_corrected[0][0]) + 4'(link_corrected[0][1])
                         + 4'(link_corrected[1][0]) + 4'(link_corrected[1][1])
                         + 4'(link_corrected[2][0]) + 4'(link_corrected[2][1])
                         + 4'(link_corrected[3][0]) + 4'(link_corrected[3][1]);

  reg_port #(
    .CT_ENTRIES (CT_ENTRIES)
  ) u_reg (
    .clk             (clk),
    .rst_n           (rst_reg_n),
    .cfg_clk         (cfg_clk),
    .cfg_rst_n       (cfg_rst_n),
    .cfg_req         (cfg_req),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_ack         (cfg_ack),
    .cfg_rdata       (cfg_rdata),
    .intake_enable   (intake_enable),
    .link_mask       (link_mask),
    .socket_mask     (socket_mask),
    .channel_mask    (channel_mask),
    .waiter_cap      (waiter_cap),
    .credit_limit    (credit_limit),
    .region_size     (region_size),
    .inject_arm      (inject_arm),
    .inject_target   (inject_target),
    .inject_link     (inject_link),
    .inject_bit_a    (inject_bit_a),
    .inject_bit_b    (inject_bit_b),
    .inject_two      (inject_two),
    .inject_done     (waiter_inject_done | (|link_inject_done)),
    .accepted        (accepted),
    .released        (rel_valid),
    .parked          (parked),
    .corrected       (corrected_count),
    .uncorrectable   ({link_uncorrectable, waiter_uncorrectable}),
    .protocol_errors (protocol_errors),
    .issued          (link_valid),
    .draining        (draining),
    .entries_busy    (entries_busy),
    .waiters_stored  (waiters_stored),
    .fatal           (fatal)
  );

  // SCAN
  assign scan_out = '0;

endmodule
