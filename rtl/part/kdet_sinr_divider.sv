// Restoring division s' = floor(n / d) for the gain passes, one quotient bit a
// cycle. The caller guarantees n < d 2^16 unless it flags the result as zero
// or clipped, so 16 steps from the remainder n >> 16 give the quotient.
module kdet_sinr_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [41:0] numerator,
  input  logic [41:0] divisor,
  input  logic        clip,
  input  logic        zero,
  output logic        busy,
  output logic        finished,
  output logic [15:0] sinr
);

  logic [41:0] remainder;
  logic [41:0] divisor_q;
  logic [15:0] quotient;
  logic        clip_q;
  logic        zero_q;
  logic [4:0]  count;
  logic [42:0] trial;

  assign trial = {remainder, quotient[15]} - {1'b0, divisor_q};

  always_ff @(posedge clk) begin
    if (reset) begin
      count    <= '0;
      finished <= 1'b0;
    end else begin
      finished <= count == 5'd1;
      if (start) begin
        count <= 5'd16;
      end else if (count != 5'd0) begin
        count <= count - 5'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      remainder <= 42'(numerator[41:16]);
      quotient  <= numerator[15:0];
      divisor_q <= divisor;
      clip_q    <= clip;
      zero_q    <= zero;
    end else if (count != 5'd0) begin
      if (trial[42]) begin
        remainder <= {remainder[40:0], quotient[15]};
        quotient  <= {quotient[14:0], 1'b0};
      end else begin
        remainder <= trial[41:0];
        quotient  <= {quotient[14:0], 1'b1};
      end
    end
  end

  assign busy = count != 5'd0;

  always_comb begin
    if (zero_q) begin
      sinr = '0;
    end else if (clip_q) begin
      sinr = 16'hffff;
    end else begin
      sinr = quotient;
    end
  end

endmodule
