// Hsiao (64,56) syndrome decoder with single-bit correction.
module secded_decode (
  input  logic [63:0] code,
  output logic [55:0] data,
  output logic        corrected,
  output logic        uncorrectable
);

  // Same column order as the encoder: the i-th 3-of-8 pattern.
  function automatic logic [7:0] column_of(input int index);
    int column;
    column_of = '0;
    column = 0;
    for (int first = 0; first < 8; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        for (int third = second + 1; third < 8; third++) begin
          if (column == index) begin
            column_of = (8'd1 << first) | (8'd1 << second) | (8'd1 << third);
          end
          column++;
        end
      end
    end
  endfunction

  function automatic logic [55:0] row_mask(input logic [2:0] row);
    logic [7:0] column;
    for (int index = 0; index < 56; index++) begin
      column = column_of(index);
      row_mask[index] = column[row];
    end
  endfunction

  // SYNDROME
  logic [7:0] syndrome;

  for (genvar row = 0; row < 8; row++) begin : g_syndrome
    localparam logic [55:0] MASK = row_mask(3'(row));
    assign syndrome[row] = code[56 + row] ^ (^(code[55:0] & MASK));
  end

  // COLUMN MATCH
  logic [55:0] data_flip;

  for (genvar index = 0; index < 56; index++) begin : g_data
    localparam logic [7:0] COLUMN = column_of(index);
    assign data_flip[index] = (syndrome == COLUMN);
  end

  // CORRECTION
  // Every syndrome of weight 1 or 3 names exactly one bit, so the error class
  // comes from the syndrome weight. Counting each half separately keeps this
  // off the wide column match.
  function automatic logic [3:0] weight_of(input logic [3:0] bits);
    logic [2:0] count;
    count = 3'(bits[0]) + 3'(bits[1]) + 3'(bits[2]) + 3'(bits[3]);
    weight_of = 4'd1 << count;
  endfunction

  logic [3:0] weight_low;  // one-hot count 0 to 3, none for 4
  logic [3:0] weight_high;
  logic       single;

  assign weight_low = weight_of(syndrome[3:0]);
  assign weight_high = weight_of(syndrome[7:4]);
  assign single = (weight_low[1] & weight_high[0]) | (weight_low[0] & weight_high[1])
                | (weight_low[3] & weight_high[0]) | (weight_low[0] & weight_high[3])
                | (weight_low[2] & weight_high[1]) | (weight_low[1] & weight_high[2]);

  assign data = code[55:0] ^ data_flip;
  assign corrected = single;
  assign uncorrectable = ~single & ~(weight_low[0] & weight_high[0]);

endmodule
