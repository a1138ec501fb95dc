// Restoring division inv = min(0xFFFF, floor(2^22 / den)), one quotient bit a
// cycle. A divisor of 64 or less saturates, and every larger one gives a
// quotient below 2^16, so 16 steps starting from the remainder 2^22 >> 16.
module kdet_reciprocal (
  input  logic        clk,
  input  logic        reset,
  input  logic        start,
  input  logic [13:0] den,
  output logic        busy,
  output logic [15:0] inv
);

  logic [13:0] divisor;
  logic [13:0] remainder;
  logic [15:0] quotient;
  logic        clip;
  logic [4:0]  count;
  logic [14:0] trial;

  assign trial = {remainder, 1'b0} - {1'b0, divisor};

  always_ff @(posedge clk) begin
    if (reset) begin
      count <= '0;
    end else if (start) begin
      count <= 5'd16;
    end else if (count != 5'd0) begin
      count <= count - 5'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      divisor   <= den;
      remainder <= 14'd64;
      quotient  <= '0;
      clip      <= den <= 14'd64;
    end else if (count != 5'd0) begin
      if (trial[14]) begin
        remainder <= {remainder[12:0], 1'b0};
        quotient  <= {quotient[14:0], 1'b0};
      end else begin
        remainder <= trial[13:0];
        quotient  <= {quotient[14:0], 1'b1};
      end
    end
  end

  assign busy = count != 5'd0;
  assign inv  = clip ? 16'hffff : quotient;

endmodule
