// First cycle of a multiply: the products of a with the upper and lower
// halves of b are registered. The caller adds high << SHIFT and low in the
// next cycle, usually together with its own sum or rounding, so that they
// share one carry chain.
module kdet_mul #(
  parameter int A_WIDTH  = 16,
  parameter int B_WIDTH  = 16,
  parameter bit A_SIGNED = 1'b1,
  parameter bit B_SIGNED = 1'b1,
  parameter int SHIFT    = B_WIDTH / 2
) (
  input  logic                                 clk,
  input  logic [A_WIDTH-1:0]                   a,
  input  logic [B_WIDTH-1:0]                   b,
  output logic signed [A_WIDTH+B_WIDTH-SHIFT+1:0] high,
  output logic signed [A_WIDTH+SHIFT+1:0]         low
);

  logic signed [A_WIDTH:0]         a_extended;
  logic signed [B_WIDTH-SHIFT:0]   b_high;
  logic signed [SHIFT:0]           b_low;

  assign a_extended = {A_SIGNED & a[A_WIDTH-1], a};
  assign b_high     = {B_SIGNED & b[B_WIDTH-1], b[B_WIDTH-1:SHIFT]};
  assign b_low      = {1'b0, b[SHIFT-1:0]};

  always_ff @(posedge clk) begin
    high <= a_extended * b_high;
    low  <= a_extended * b_low;
  end

endmodule
