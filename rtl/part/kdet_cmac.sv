// Complex multiply-accumulate lane. The four real products take two cycles,
// the second of which also forms the complex sums, and the 40-bit accumulate
// has a cycle of its own. A bubble (in_valid low) holds the accumulator and in_first restarts it.
module kdet_cmac #(
  parameter int WIDTH     = 12,
  parameter bit CONJUGATE = 1'b0
) (
  input  logic               clk,
  input  logic               reset,
  input  logic               in_valid,
  input  logic               in_first,
  input  logic [2*WIDTH-1:0] a,
  input  logic [2*WIDTH-1:0] b,
  output logic signed [39:0] acc_re,
  output logic signed [39:0] acc_im
);

  localparam int SHIFT      = WIDTH / 2;
  localparam int HIGH_WIDTH = 2 * WIDTH - SHIFT + 2;
  localparam int LOW_WIDTH  = WIDTH + SHIFT + 2;
  localparam int SUM_WIDTH  = 2 * WIDTH + 2;

  logic signed [HIGH_WIDTH-1:0] rr_high;
  logic signed [HIGH_WIDTH-1:0] ii_high;
  logic signed [HIGH_WIDTH-1:0] ri_high;
  logic signed [HIGH_WIDTH-1:0] ir_high;
  logic signed [LOW_WIDTH-1:0]  rr_low;
  logic signed [LOW_WIDTH-1:0]  ii_low;
  logic signed [LOW_WIDTH-1:0]  ri_low;
  logic signed [LOW_WIDTH-1:0]  ir_low;
  logic signed [SUM_WIDTH-1:0]  product_rr;
  logic signed [SUM_WIDTH-1:0]  product_ii;
  logic signed [SUM_WIDTH-1:0]  product_ri;
  logic signed [SUM_WIDTH-1:0]  product_ir;
  logic signed [SUM_WIDTH-1:0]  sum_re;
  logic signed [SUM_WIDTH-1:0]  sum_im;
  logic [1:0]                   valid_pipe;
  logic [1:0]                   first_pipe;

  // partial products
  kdet_mul #(.A_WIDTH(WIDTH), .B_WIDTH(WIDTH)) u_mul_rr (
    .clk (clk),
    .a   (a[WIDTH-1:0]),
    .b   (b[WIDTH-1:0]),
    .high(rr_high),
    .low (rr_low)
  );

  kdet_mul #(.A_WIDTH(WIDTH), .B_WIDTH(WIDTH)) u_mul_ii (
    .clk (clk),
    .a   (a[2*WIDTH-1:WIDTH]),
    .b   (b[2*WIDTH-1:WIDTH]),
    .high(ii_high),
    .low (ii_low)
  );

  kdet_mul #(.A_WIDTH(WIDTH), .B_WIDTH(WIDTH)) u_mul_ri (
    .clk (clk),
    .a   (a[WIDTH-1:0]),
    .b   (b[2*WIDTH-1:WIDTH]),
    .high(ri_high),
    .low (ri_low)
  );

  kdet_mul #(.A_WIDTH(WIDTH), .B_WIDTH(WIDTH)) u_mul_ir (
    .clk (clk),
    .a   (a[2*WIDTH-1:WIDTH]),
    .b   (b[WIDTH-1:0]),
    .high(ir_high),
    .low (ir_low)
  );

  // complex sums, one carry chain each
  assign product_rr = (SUM_WIDTH'(rr_high) <<< SHIFT) + SUM_WIDTH'(rr_low);
  assign product_ii = (SUM_WIDTH'(ii_high) <<< SHIFT) + SUM_WIDTH'(ii_low);
  assign product_ri = (SUM_WIDTH'(ri_high) <<< SHIFT) + SUM_WIDTH'(ri_low);
  assign product_ir = (SUM_WIDTH'(ir_high) <<< SHIFT) + SUM_WIDTH'(ir_low);

  always_ff @(posedge clk) begin
    if (CONJUGATE) begin
      sum_re <= product_rr + product_ii;
      sum_im <= product_ri - product_ir;
    end else begin
      sum_re <= product_rr - product_ii;
      sum_im <= product_ri + product_ir;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[0], in_valid};
    end
    first_pipe <= {first_pipe[0], in_first};
  end

  // accumulate
  always_ff @(posedge clk) begin
    if (valid_pipe[1]) begin
      if (first_pipe[1]) begin
        acc_re <= 40'(sum_re);
        acc_im <= 40'(sum_im);
      end else begin
        acc_re <= acc_re + 40'(sum_re);
        acc_im <= acc_im + 40'(sum_im);
      end
    end
  end

endmodule
