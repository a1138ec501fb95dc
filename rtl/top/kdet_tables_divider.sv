// Restoring divider of 17 quotient bits, one bit a cycle
module kdet_tables_divider (
  input  logic        clk_core,
  input  logic        rst,

  input  logic        start,
  input  logic [15:0] remainder_init,
  input  logic [16:0] dividend,
  input  logic [15:0] divisor,

  output logic        done,
  output logic [16:0] quotient
);

  // The quotient is only right when remainder_init is below the divisor. The
  // caller checks that case itself, and a zero divisor still ends after 17
  // steps with a quotient of all ones.
  logic [15:0] remainder;
  logic [16:0] dividend_bits;
  logic [15:0] divisor_held;
  logic [4:0]  steps_left;
  logic [16:0] shifted;
  logic        fits;
  logic [15:0] difference;

  assign shifted = {remainder, dividend_bits[16]};
  assign fits = shifted >= {1'b0, divisor_held};
  assign difference = shifted[15:0] - divisor_held;

  always_ff @(posedge clk_core) begin
    if (start) begin
      remainder <= remainder_init;
      dividend_bits <= dividend;
      divisor_held <= divisor;
      quotient <= 17'd0;
    end else if (steps_left != 5'd0) begin
      if (fits) begin
        remainder <= difference;
      end else begin
        remainder <= shifted[15:0];
      end
      dividend_bits <= {dividend_bits[15:0], 1'b0};
      quotient <= {quotient[15:0], fits};
    end
  end

  always_ff @(posedge clk_core) begin
    if (rst) begin
      steps_left <= 5'd0;
      done <= 1'b0;
    end else begin
      done <= steps_left == 5'd1;
      if (start) begin
        steps_left <= 5'd17;
      end else if (steps_left != 5'd0) begin
        steps_left <= steps_left - 5'd1;
      end
    end
  end

endmodule
