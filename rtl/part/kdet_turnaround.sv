// Richardson update of the rows that the lanes finish: r = yMF - rnd(A x, 12)
// for every lane at once, then p = d r, q = w p and x + q in one pipeline
// that takes the row of lane 0 first and that of lane 1 a cycle later. Lane
// 0's last row of a step is marked to flip the x buffers. Lane 1's last row
// is needed by the next pass only at its eighth word, so it may trail. The
// old x of a row is read from the buffer a stage before the update.
module kdet_turnaround
  import kdet_pkg::*;
(
  input  logic               clk,
  input  logic               reset,

  input  logic [LANES-1:0]   in_valid,
  input  logic               in_first_step,
  input  logic [LANES-1:0]   in_flip,
  input  logic [LANES-1:0]   in_last,
  input  logic               in_bank,
  input  logic [2:0]         in_row [LANES],
  input  logic signed [39:0] acc_re [LANES],
  input  logic signed [39:0] acc_im [LANES],
  input  logic [31:0]        ymf [LANES],
  input  logic [15:0]        d [LANES],
  input  logic [7:0]         w [LANES],

  output logic               p_flip,

  output logic               q_valid,
  output logic               q_flip,
  output logic               q_last,
  output logic               q_bank,
  output logic [2:0]         q_row,
  output logic               p_bank,
  output logic [2:0]         p_row,
  input  logic [31:0]        x_old,
  output logic [31:0]        x_new
);

  function automatic logic signed [15:0] saturate16(input logic signed [28:0] value);
    if (value > 29'sd32767) begin
      return 16'sh7fff;
    end else if (value < -29'sd32768) begin
      return 16'sh8000;
    end
    return value[15:0];
  endfunction

  function automatic logic signed [19:0] saturate20(input logic signed [33:0] value);
    if (value > 34'sd524287) begin
      return 20'sh7ffff;
    end else if (value < -34'sd524288) begin
      return 20'sh80000;
    end
    return value[19:0];
  endfunction

  function automatic logic signed [15:0] add_saturate16(input logic signed [15:0] x, input logic signed [21:0] q);
    logic signed [22:0] sum;
    sum = 23'(x) + 23'(q);
    if (sum > 23'sd32767) begin
      return 16'sh7fff;
    end else if (sum < -23'sd32768) begin
      return 16'sh8000;
    end
    return sum[15:0];
  endfunction

  // residuals of all lanes, with rnd(A x, 12) folded into one subtraction:
  // yMF - floor((s + 2048) / 4096) = floor((4096 yMF + 2047 - s) / 4096)
  logic [31:0] r_lane [LANES];
  logic [15:0] d_lane [LANES];
  logic [7:0]  w_lane [LANES];
  logic [2:0]  row_lane [LANES];
  logic [LANES-1:0] valid_lane;
  logic [LANES-1:0] flip_lane;
  logic [LANES-1:0] last_lane;
  logic        first_1;
  logic        bank_1;

  for (genvar l = 0; l < LANES; l++) begin : g_residual
    logic signed [39:0] sum_re;
    logic signed [39:0] sum_im;
    logic signed [28:0] residual_re;
    logic signed [28:0] residual_im;

    assign sum_re      = in_first_step ? '0 : acc_re[l];
    assign sum_im      = in_first_step ? '0 : acc_im[l];
    assign residual_re = 29'((41'($signed({ymf[l][15:0], 12'h7ff})) - 41'(sum_re)) >>> 12);
    assign residual_im = 29'((41'($signed({ymf[l][31:16], 12'h7ff})) - 41'(sum_im)) >>> 12);

    always_ff @(posedge clk) begin
      r_lane[l]   <= {saturate16(residual_im), saturate16(residual_re)};
      d_lane[l]   <= d[l];
      w_lane[l]   <= w[l];
      row_lane[l] <= in_row[l];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_lane <= '0;
    end else begin
      valid_lane <= in_valid;
    end
    flip_lane <= in_flip;
    last_lane <= in_last;
    first_1   <= in_first_step;
    bank_1    <= in_bank;
  end

  // Lane 1 waits a cycle for the shared pipeline. Its rows and lane 0's
  // never arrive in consecutive cycles, so one holding register is enough.
  logic        valid_s;
  logic        flip_s;
  logic        last_s;
  logic        first_s;
  logic        bank_s;
  logic [31:0] r_s;
  logic [15:0] d_s;
  logic [7:0]  w_s;
  logic [2:0]  row_s;

  if (LANES == 2) begin : g_hold
    logic        valid_held;
    logic        flip_held;
    logic        last_held;
    logic        first_held;
    logic        bank_held;
    logic [31:0] r_held;
    logic [15:0] d_held;
    logic [7:0]  w_held;
    logic [2:0]  row_held;

    always_ff @(posedge clk) begin
      if (reset) begin
        valid_held <= 1'b0;
      end else begin
        valid_held <= valid_lane[1];
      end
      flip_held  <= flip_lane[1];
      last_held  <= last_lane[1];
      first_held <= first_1;
      bank_held  <= bank_1;
      r_held     <= r_lane[1];
      d_held     <= d_lane[1];
      w_held     <= w_lane[1];
      row_held   <= row_lane[1];
    end

    assign valid_s = valid_lane[0] || valid_held;
    assign flip_s  = valid_lane[0] ? flip_lane[0] : flip_held;
    assign last_s  = valid_lane[0] ? last_lane[0] : last_held;
    assign first_s = valid_lane[0] ? first_1 : first_held;
    assign bank_s  = valid_lane[0] ? bank_1 : bank_held;
    assign r_s     = valid_lane[0] ? r_lane[0] : r_held;
    assign d_s     = valid_lane[0] ? d_lane[0] : d_held;
    assign w_s     = valid_lane[0] ? w_lane[0] : w_held;
    assign row_s   = valid_lane[0] ? row_lane[0] : row_held;
  end else begin : g_single
    assign valid_s = valid_lane[0];
    assign flip_s  = flip_lane[0];
    assign last_s  = last_lane[0];
    assign first_s = first_1;
    assign bank_s  = bank_1;
    assign r_s     = r_lane[0];
    assign d_s     = d_lane[0];
    assign w_s     = w_lane[0];
    assign row_s   = row_lane[0];
  end

  // p = sat(rnd(d r, 12), 20)
  logic signed [25:0] dr_high_re;
  logic signed [25:0] dr_high_im;
  logic signed [25:0] dr_low_re;
  logic signed [25:0] dr_low_im;
  logic signed [33:0] dr_round_re;
  logic signed [33:0] dr_round_im;
  logic signed [19:0] p_re;
  logic signed [19:0] p_im;
  logic [7:0]         w_2;
  logic [7:0]         w_3;
  logic [2:0]         row_2;
  logic [2:0]         row_3;

  kdet_mul #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b1)) u_mul_dr_re (
    .clk (clk),
    .a   (d_s),
    .b   (r_s[15:0]),
    .high(dr_high_re),
    .low (dr_low_re)
  );

  kdet_mul #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b1)) u_mul_dr_im (
    .clk (clk),
    .a   (d_s),
    .b   (r_s[31:16]),
    .high(dr_high_im),
    .low (dr_low_im)
  );

  always_ff @(posedge clk) begin
    w_2   <= w_s;
    row_2 <= row_s;
  end

  assign dr_round_re = ((34'(dr_high_re) <<< 8) + 34'(dr_low_re) + 34'sd2048) >>> 12;
  assign dr_round_im = ((34'(dr_high_im) <<< 8) + 34'(dr_low_im) + 34'sd2048) >>> 12;

  always_ff @(posedge clk) begin
    p_re  <= saturate20(dr_round_re);
    p_im  <= saturate20(dr_round_im);
    w_3   <= w_2;
    row_3 <= row_2;
  end

  // q = rnd(w p, 7)
  logic signed [21:0] q_re;
  logic signed [21:0] q_im;
  logic [31:0]        x_old_q;

  always_ff @(posedge clk) begin
    q_re    <= 22'(($signed({1'b0, w_3}) * p_re + 29'sd64) >>> 7);
    q_im    <= 22'(($signed({1'b0, w_3}) * p_im + 29'sd64) >>> 7);
    q_row   <= row_3;
    x_old_q <= x_old;
  end

  // x + q
  logic [2:0] valid_pipe;
  logic [2:0] flip_pipe;
  logic [2:0] last_pipe;
  logic [2:0] first_pipe;
  logic [2:0] bank_pipe;
  logic signed [15:0] x_old_re;
  logic signed [15:0] x_old_im;

  assign x_old_re = first_pipe[2] ? '0 : x_old_q[15:0];
  assign x_old_im = first_pipe[2] ? '0 : x_old_q[31:16];
  assign x_new    = {add_saturate16(x_old_im, q_im), add_saturate16(x_old_re, q_re)};

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_pipe <= '0;
    end else begin
      valid_pipe <= {valid_pipe[1:0], valid_s};
    end
    flip_pipe  <= {flip_pipe[1:0], flip_s};
    last_pipe  <= {last_pipe[1:0], last_s};
    first_pipe <= {first_pipe[1:0], first_s};
    bank_pipe  <= {bank_pipe[1:0], bank_s};
  end

  assign p_flip  = valid_pipe[1] & flip_pipe[1];
  assign p_row   = row_3;
  assign p_bank  = bank_pipe[1];
  assign q_valid = valid_pipe[2];
  assign q_flip  = valid_pipe[2] & flip_pipe[2];
  assign q_last  = valid_pipe[2] & last_pipe[2];
  assign q_bank  = bank_pipe[2];

endmodule
