// Hsiao (64,56) check-bit generator for one stored codeword.
module secded_encode (
  input  logic [55:0] data,
  output logic [63:0] code
);

  // Data bit i belongs to the three check rows of the i-th 3-of-8 column, in
  // lexicographic order, so every row covers 21 data bits.
  function automatic logic [55:0] row_mask(input int row);
    int column;
    row_mask = '0;
    column = 0;
    for (int first = 0; first < 8; first++) begin
      for (int second = first + 1; second < 8; second++) begin
        for (int third = second + 1; third < 8; third++) begin
          if (row == first || row == second || row == third) begin
            row_mask[column] = 1'b1;
          end
          column++;
        end
      end
    end
  endfunction

  logic [7:0] check;

  for (genvar row = 0; row < 8; row++) begin : g_row
    localparam logic [55:0] MASK = row_mask(row);
    assign check[row] = ^(data & MASK);
  end

  assign code = {check, data};

endmodule
