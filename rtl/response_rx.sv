// Snoop response registers, entry decode and the drain after reset.
module response_rx
  import soldotna_pkg::*;
#(
  parameter int CT_ENTRIES = 40
) (
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         halt,
  input  logic [RESPONSE_CHANNELS-1:0]                 rsp_valid,
  input  logic [RESPONSE_CHANNELS-1:0][RSP_GEN:0]      rsp_data,
  output logic [RESPONSE_CHANNELS-1:0]                 response_valid,
  output logic [RESPONSE_CHANNELS-1:0][INDEX_BITS-1:0] response_index,
  output logic [RESPONSE_CHANNELS-1:0]                 response_generation,
  output logic [RESPONSE_CHANNELS-1:0][CT_ENTRIES-1:0] response_select,
  output logic                                         draining
);

  // DRAIN
  // Responses are dropped for a fixed time after reset, so that one sent
  // before the reset never matches a new entry.
  logic [7:0] drain_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_count <= 8'(DRAIN_CYCLES);
    end else if (drain_count != 8'd0) begin
      drain_count <= drain_count - 8'd1;
    end
  end

  assign draining = (drain_count != 8'd0);

  // PORT REGISTERS
  logic [RESPONSE_CHANNELS-1:0] sampled_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sampled_valid <= '0;
    end else begin
      sampled_valid <= rsp_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int channel = 0; channel < RESPONSE_CHANNELS; channel++) begin
      response_index[channel] <= rsp_data[channel][RSP_INDEX_LO +: INDEX_BITS];
      response_generation[channel] <= rsp_data[channel][RSP_GEN];
    end
  end

  // ENTRY DECODE
  // An index at or above CT_ENTRIES selects nothing and is counted as an error.
  // After a fatal error no response is matched or counted, since one that
  // answers a poisoned flit can carry another entry's index.
  assign response_valid = sampled_valid & {RESPONSE_CHANNELS{~draining & ~halt}};

  always_comb begin
    for (int channel = 0; channel < RESPONSE_CHANNELS; channel++) begin
      for (int entry = 0; entry < CT_ENTRIES; entry++) begin
        response_select[channel][entry] = response_valid[channel]
                                        & (response_index[channel] == INDEX_BITS'(entry));
      end
    end
  end

endmodule
