// Complex MAC of the Gram engine: sum of conj(column) * entry over 32 antennas.
// Products 0 to 3 are column_real * entry_real, column_imag * entry_imag,
// column_real * entry_imag and column_imag * entry_real. Each 12x12 multiply
// takes two stages (12x4 partial products, then their sum with those of the
// other product of the same part), and the 40-bit accumulate has a cycle of
// its own. Cycles without a valid input hold the accumulators.
module kdet_tables_mac (
  input  logic        clk_core,
  input  logic        rst,

  input  logic        in_valid,
  input  logic        in_first,
  input  logic        in_last,
  input  logic        in_diagonal,
  input  logic [23:0] in_column,
  input  logic [23:0] in_entry,

  output logic        done,
  output logic        done_diagonal,
  output logic [39:0] sum_real,
  output logic [39:0] sum_imag
);

  // operands of the four real products
  logic [23:0] column;
  logic [23:0] entry;
  logic [11:0] left [4];
  logic [11:0] right [4];
  logic        operand_valid;
  logic        operand_first;
  logic        operand_last;
  logic        operand_diagonal;

  always_ff @(posedge clk_core) begin
    column <= in_column;
    entry <= in_entry;
    operand_first <= in_first;
    operand_last <= in_last;
    operand_diagonal <= in_diagonal;
  end

  assign left[0] = column[11:0];
  assign left[1] = column[23:12];
  assign left[2] = column[11:0];
  assign left[3] = column[23:12];
  assign right[0] = entry[11:0];
  assign right[1] = entry[23:12];
  assign right[2] = entry[23:12];
  assign right[3] = entry[11:0];

  always_ff @(posedge clk_core) begin
    if (rst) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= in_valid;
    end
  end

  // partial products, four bits of the right operand each
  logic signed [15:0] partial [4][3];
  logic [1:0]         partial_valid;
  logic [1:0]         partial_first;
  logic [1:0]         partial_last;
  logic [1:0]         partial_diagonal;

  always_ff @(posedge clk_core) begin
    for (int p = 0; p < 4; p++) begin
      partial[p][0] <= $signed(left[p]) * $signed({1'b0, right[p][3:0]});
      partial[p][1] <= $signed(left[p]) * $signed({1'b0, right[p][7:4]});
      partial[p][2] <= $signed(left[p]) * $signed(right[p][11:8]);
    end
  end

  // product sums
  logic signed [25:0] shifted [4][3];
  logic signed [25:0] product_real;
  logic signed [25:0] product_imag;

  always_comb begin
    for (int p = 0; p < 4; p++) begin
      shifted[p][0] = 26'(partial[p][0]);
      shifted[p][1] = 26'(partial[p][1]) <<< 4;
      shifted[p][2] = 26'(partial[p][2]) <<< 8;
    end
  end

  always_ff @(posedge clk_core) begin
    product_real <= shifted[0][0] + shifted[0][1] + shifted[0][2]
                  + shifted[1][0] + shifted[1][1] + shifted[1][2];
    product_imag <= shifted[2][0] + shifted[2][1] + shifted[2][2]
                  - shifted[3][0] - shifted[3][1] - shifted[3][2];
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      partial_valid <= 2'b00;
    end else begin
      partial_valid <= {partial_valid[0], operand_valid};
    end
  end

  always_ff @(posedge clk_core) begin
    partial_first <= {partial_first[0], operand_first};
    partial_last <= {partial_last[0], operand_last};
    partial_diagonal <= {partial_diagonal[0], operand_diagonal};
  end

  // accumulate
  always_ff @(posedge clk_core) begin
    if (partial_valid[1]) begin
      if (partial_first[1]) begin
        sum_real <= 40'(product_real);
        sum_imag <= 40'(product_imag);
      end else begin
        sum_real <= sum_real + 40'(product_real);
        sum_imag <= sum_imag + 40'(product_imag);
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      done <= 1'b0;
    end else begin
      done <= partial_valid[1] && partial_last[1];
    end
  end

  always_ff @(posedge clk_core) begin
    done_diagonal <= partial_diagonal[1];
  end

endmodule
