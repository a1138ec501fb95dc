// Post-detection of one tone. The state of the tone is captured from the
// Richardson unit and held until its record has been sent. A gain pipeline
// forms mu, g, den and the LLR scale kk of each user in two cycles, and each
// den starts its own reciprocal divider. The LLR pipeline then takes two soft
// bits of one dimension of one user a cycle and fills the 384-bit record.
module kdet_post_detection
  import kdet_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         ri_done,
  output logic         capture,
  input  logic [255:0] x_final,
  input  logic [63:0]  step_user,
  input  logic [127:0] d_user,
  input  logic [127:0] s_user,
  input  logic [7:0]   d_sat,
  input  logic [7:0]   s_sat,
  input  logic [15:0]  n0,
  input  logic [1:0]   iterations,
  input  logic [3:0]   users,
  input  logic [23:0]  modulation,
  input  logic [15:0]  tag,

  output logic         record_valid,
  output logic [63:0]  beat_data,
  output logic         beat_last,
  output logic [15:0]  record_tag,
  output logic         record_sat,
  input  logic         beat_send
);

  function automatic logic [15:0] amplitude(input logic [2:0] bits);
    case (bits)
      3'd1:    return 16'd46341;
      3'd2:    return 16'd20724;
      3'd3:    return 16'd10112;
      3'd4:    return 16'd5026;
      default: return 16'd0;
    endcase
  endfunction

  function automatic logic [15:0] llr_scale(input logic [2:0] bits);
    case (bits)
      3'd1:    return 16'd32768;
      3'd2:    return 16'd6554;
      3'd3:    return 16'd1560;
      3'd4:    return 16'd386;
      default: return 16'd0;
    endcase
  endfunction

  // c - |f| for the PAM folding
  function automatic logic signed [18:0] fold(input logic signed [18:0] level, input logic signed [18:0] f);
    return f[18] ? level + f : level - f;
  endfunction

  typedef enum logic [2:0] {
    PD_IDLE,
    PD_GAIN,
    PD_DIVIDE,
    PD_LLR,
    PD_DRAIN,
    PD_SEND
  } pd_state_t;

  pd_state_t state;
  logic [4:0] count;

  // captured tone
  logic         tone_clk;
  logic [255:0] x;
  logic [63:0]  w;
  logic [127:0] d;
  logic [127:0] s;
  logic [7:0]   saturated;
  logic [15:0]  noise;
  logic [1:0]   k;
  logic [3:0]   user_count;
  logic [23:0]  bits_code;
  logic [7:0]   active;
  logic [7:0]   silent;

  assign capture = ri_done && state == PD_IDLE;

  kdet_clock_gate u_tone_gate (
    .clk      (clk),
    .enable   (capture),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(tone_clk)
  );

  always_ff @(posedge tone_clk) begin
    x          <= x_final;
    w          <= step_user;
    d          <= d_user;
    s          <= s_user;
    saturated  <= d_sat | s_sat;
    noise      <= n0;
    k          <= iterations;
    user_count <= users;
    bits_code  <= modulation;
    record_tag <= tag;
  end

  for (genvar u = 0; u < USERS; u++) begin : g_active
    logic [2:0] code;

    assign code      = bits_code[3*u+:3];
    assign active[u] = user_count > 4'(u);
    assign silent[u] = !active[u] || code == 3'd0 || code > 3'd4 || record_tag[3];
  end

  // A tone without usable tables reads stale G words, so it never reports saturation.
  assign record_sat = |(saturated & active) && !record_tag[3];

  // sequencing
  logic       gain_issue;
  logic       llr_issue;
  logic       gain_busy;
  logic       llr_busy;
  logic [7:0] dividers_busy;

  assign gain_issue = state == PD_GAIN;
  assign llr_issue  = state == PD_LLR;

  always_ff @(posedge clk) begin
    if (reset) begin
      state <= PD_IDLE;
      count <= '0;
    end else begin
      case (state)
        PD_IDLE: begin
          if (capture) begin
            state <= PD_GAIN;
            count <= '0;
          end
        end
        PD_GAIN: begin
          count <= count + 5'd1;
          if (count == 5'd15) begin
            state <= PD_DIVIDE;
          end
        end
        PD_DIVIDE: begin
          if (!gain_busy && dividers_busy == '0) begin
            state <= PD_LLR;
            count <= '0;
          end
        end
        PD_LLR: begin
          count <= count + 5'd1;
          if (count == 5'd31) begin
            state <= PD_DRAIN;
          end
        end
        PD_DRAIN: begin
          if (!llr_busy) begin
            state <= PD_SEND;
            count <= '0;
          end
        end
        default: begin
          if (beat_send) begin
            count <= count + 5'd1;
            if (count == 5'd5) begin
              state <= PD_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Gain pipeline. Each user takes two slots of the first multiplier, N0 d
  // for mu and then s SCALE for kk.
  logic [2:0]         gain_user;
  logic               gain_scale;
  logic [7:0]         gain_valid;
  logic [7:0]         scale_pipe;
  logic [2:0]         gain_user_pipe [8];
  logic [1:0]         k_pipe [3];
  logic [2:0]         bits_pipe [6];
  logic signed [25:0] first_high;
  logic signed [25:0] first_low;
  logic [33:0]        first_product;
  logic [19:0]        noise_d_round;
  logic [17:0]        kk_round;
  logic signed [8:0]  t_1;
  logic signed [8:0]  t_2;
  logic signed [8:0]  t_3;
  logic [14:0]        t_square_2;
  logic [14:0]        t_square_3;
  logic signed [23:0] t_cube_3;
  logic [12:0]        mu_2;
  logic [12:0]        mu_3;
  logic [12:0]        mu_4;
  logic [23:0]        power_difference;
  logic [13:0]        gw_4;
  logic signed [22:0] gain_high;
  logic signed [21:0] gain_low;
  logic [13:0]        g_6;
  logic signed [23:0] den_high;
  logic signed [23:0] den_low;
  logic [13:0]        den_8;
  logic [15:0]        kk_value [USERS];

  // operands
  logic        gain_operand_valid;
  logic [2:0]  gain_operand_user;
  logic        gain_operand_scale;
  logic [2:0]  gain_operand_bits;
  logic [15:0] gain_operand_a;
  logic [15:0] gain_operand_b;
  logic [7:0]  gain_operand_w;

  assign gain_user  = count[3:1];
  assign gain_scale = count[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_operand_valid <= 1'b0;
    end else begin
      gain_operand_valid <= gain_issue;
    end
    gain_operand_user  <= gain_user;
    gain_operand_scale <= gain_scale;
    gain_operand_bits  <= bits_code[3*gain_user+:3];
    gain_operand_a     <= gain_scale ? s[16*gain_user+:16] : noise;
    gain_operand_b     <= gain_scale ? llr_scale(bits_code[3*gain_user+:3]) : d[16*gain_user+:16];
    gain_operand_w     <= w[8*gain_user+:8];
  end

  kdet_mul #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_mul_first (
    .clk (clk),
    .a   (gain_operand_a),
    .b   (gain_operand_b),
    .high(first_high),
    .low (first_low)
  );

  always_ff @(posedge clk) begin
    if (reset) begin
      gain_valid <= '0;
    end else begin
      gain_valid <= {gain_valid[6:0], gain_operand_valid};
    end
    scale_pipe        <= {scale_pipe[6:0], gain_operand_scale};
    gain_user_pipe[0] <= gain_operand_user;
    bits_pipe[0]      <= gain_operand_bits;
    k_pipe[0]         <= k;
    for (int i = 1; i < 8; i++) begin
      gain_user_pipe[i] <= gain_user_pipe[i-1];
    end
    for (int i = 1; i < 6; i++) begin
      bits_pipe[i] <= bits_pipe[i-1];
    end
    for (int i = 1; i < 3; i++) begin
      k_pipe[i] <= k_pipe[i-1];
    end
  end

  // stage 1: t = 1 - w in Q2.7
  always_ff @(posedge clk) begin
    t_1 <= 9'sd128 - $signed({1'b0, gain_operand_w});
  end

  // stage 2: mu = min(4096, max(0, 4096 - rnd(N0 d, 12))), kk = usat(rnd(s SCALE, 14), 16)
  assign first_product = 34'((34'(first_high) <<< 8) + 34'(first_low));
  assign noise_d_round = 20'((first_product + 34'd2048) >> 12);
  assign kk_round      = 18'((first_product + 34'd8192) >> 14);

  always_ff @(posedge clk) begin
    if (noise_d_round >= 20'd4096) begin
      mu_2 <= '0;
    end else begin
      mu_2 <= 13'd4096 - 13'(noise_d_round);
    end
    t_2        <= t_1;
    t_square_2 <= 15'(18'(t_1) * 18'(t_1));
  end

  for (genvar u = 0; u < USERS; u++) begin : g_scale
    logic        scale_clk;
    logic [15:0] value;

    kdet_clock_gate u_gate (
      .clk      (clk),
      .enable   (gain_valid[0] && scale_pipe[0] && gain_user_pipe[0] == 3'(u)),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(scale_clk)
    );

    always_ff @(posedge scale_clk) begin
      value <= kk_round > 18'd65535 ? 16'hffff : kk_round[15:0];
    end

    assign kk_value[u] = value;
  end

  // stage 3: t^3
  always_ff @(posedge clk) begin
    mu_3       <= mu_2;
    t_3        <= t_2;
    t_square_3 <= t_square_2;
    t_cube_3   <= $signed({1'b0, t_square_2}) * t_2;
  end

  // stage 4: gw = rnd((2^7K - t^K) 2^12, 7K), which is 32 (1 - t) for K = 1
  always_comb begin
    case (k_pipe[2])
      2'd2:    power_difference = 24'd16384 - 24'(t_square_3);
      2'd3:    power_difference = 24'd2097152 - 24'(t_cube_3);
      default: power_difference = 24'd128 - 24'(t_3);
    endcase
  end

  always_ff @(posedge clk) begin
    mu_4 <= mu_3;
    case (k_pipe[2])
      2'd2:    gw_4 <= 14'((power_difference + 24'd2) >> 2);
      2'd3:    gw_4 <= 14'((power_difference + 24'd256) >> 9);
      default: gw_4 <= 14'(power_difference << 5);
    endcase
  end

  // stages 5 and 6: g = rnd(gw mu, 12)
  kdet_mul #(.A_WIDTH(14), .B_WIDTH(13), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_mul_gain (
    .clk (clk),
    .a   (gw_4),
    .b   (mu_4),
    .high(gain_high),
    .low (gain_low)
  );

  always_ff @(posedge clk) begin
    g_6 <= 14'(((28'(gain_high) <<< 6) + 28'(gain_low) + 28'sd2048) >>> 12);
  end

  // stages 7 and 8: den = rnd(g AMP, 16)
  kdet_mul #(.A_WIDTH(14), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_mul_den (
    .clk (clk),
    .a   (g_6),
    .b   (amplitude(bits_pipe[5])),
    .high(den_high),
    .low (den_low)
  );

  always_ff @(posedge clk) begin
    den_8 <= 14'(((31'(den_high) <<< 8) + 31'(den_low) + 31'sd32768) >>> 16);
  end

  assign gain_busy = gain_operand_valid || gain_valid != '0;

  // reciprocals
  logic [15:0] inv [USERS];

  for (genvar u = 0; u < USERS; u++) begin : g_divider
    kdet_reciprocal u_reciprocal (
      .clk  (clk),
      .reset(reset),
      .start(gain_valid[7] && !scale_pipe[7] && gain_user_pipe[7] == 3'(u)),
      .den  (den_8),
      .busy (dividers_busy[u]),
      .inv  (inv[u])
    );
  end

  // LLR pipeline, soft bits 2h and 2h + 1 of one dimension a cycle
  logic [2:0]         llr_user;
  logic               llr_quadrature;
  logic               llr_half;
  logic [15:0]        x_part;
  logic [5:0]         llr_valid;
  logic [2:0]         llr_user_pipe [6];
  logic [5:0]         quadrature_pipe;
  logic [5:0]         half_pipe;
  logic [5:0]         silent_pipe;
  logic [2:0]         llr_bits_pipe [6];
  logic signed [25:0] z_high;
  logic signed [25:0] z_low;
  logic signed [22:0] z_round;
  logic signed [17:0] z_2;
  logic [15:0]        kk_1;
  logic [15:0]        kk_2;
  logic [15:0]        kk_3;
  logic [15:0]        kk_4;
  logic signed [18:0] level [4];
  logic signed [18:0] f_3 [2];
  logic signed [18:0] f_4 [2];
  logic signed [5:0]  llr_6 [2];

  // operands
  logic        llr_operand_valid;
  logic [2:0]  llr_operand_user;
  logic        llr_operand_quadrature;
  logic        llr_operand_half;
  logic [2:0]  llr_operand_bits;
  logic        llr_operand_silent;
  logic [15:0] llr_operand_inv;
  logic [15:0] llr_operand_kk;

  assign llr_user       = count[4:2];
  assign llr_quadrature = count[1];
  assign llr_half       = count[0];

  always_ff @(posedge clk) begin
    if (reset) begin
      llr_operand_valid <= 1'b0;
    end else begin
      llr_operand_valid <= llr_issue;
    end
    llr_operand_user       <= llr_user;
    llr_operand_quadrature <= llr_quadrature;
    llr_operand_half       <= llr_half;
    llr_operand_bits       <= bits_code[3*llr_user+:3];
    llr_operand_silent     <= silent[llr_user];
    llr_operand_inv        <= inv[llr_user];
    llr_operand_kk         <= kk_value[llr_user];
    x_part                 <= llr_quadrature ? x[32*llr_user+16+:16] : x[32*llr_user+:16];
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      llr_valid <= '0;
    end else begin
      llr_valid <= {llr_valid[4:0], llr_operand_valid};
    end
    llr_user_pipe[0]   <= llr_operand_user;
    llr_bits_pipe[0]   <= llr_operand_bits;
    quadrature_pipe[0] <= llr_operand_quadrature;
    half_pipe[0]       <= llr_operand_half;
    silent_pipe[0]     <= llr_operand_silent;
    for (int i = 1; i < 6; i++) begin
      llr_user_pipe[i]   <= llr_user_pipe[i-1];
      llr_bits_pipe[i]   <= llr_bits_pipe[i-1];
      quadrature_pipe[i] <= quadrature_pipe[i-1];
      half_pipe[i]       <= half_pipe[i-1];
      silent_pipe[i]     <= silent_pipe[i-1];
    end
    kk_1 <= llr_operand_kk;
    kk_2 <= kk_1;
    kk_3 <= kk_2;
    kk_4 <= kk_3;
  end

  assign llr_busy = llr_operand_valid || llr_valid != '0;

  // stages 1 and 2: z = sat(rnd(x inv, 10), 18)
  kdet_mul #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b1), .B_SIGNED(1'b0)) u_mul_z (
    .clk (clk),
    .a   (x_part),
    .b   (llr_operand_inv),
    .high(z_high),
    .low (z_low)
  );

  assign z_round = 23'(((34'(z_high) <<< 8) + 34'(z_low) + 34'sd512) >>> 10);

  always_ff @(posedge clk) begin
    if (z_round > 23'sd131071) begin
      z_2 <= 18'sh1ffff;
    end else if (z_round < -23'sd131072) begin
      z_2 <= 18'sh20000;
    end else begin
      z_2 <= z_round[17:0];
    end
  end

  // stages 3 and 4: f0 = z, f1 = 2^(m-1) L - |z|, f2 = 2^(m-2) L - |f1|, f3 = 2^(m-3) L - |f2|
  always_comb begin
    level[0] = '0;
    case (llr_bits_pipe[1])
      3'd2:    level[1] = 19'sd8192;
      3'd3:    level[1] = 19'sd16384;
      3'd4:    level[1] = 19'sd32768;
      default: level[1] = 19'sd0;
    endcase
    case (llr_bits_pipe[2])
      3'd3:    level[2] = 19'sd8192;
      3'd4:    level[2] = 19'sd16384;
      default: level[2] = 19'sd0;
    endcase
    level[3] = llr_bits_pipe[2] == 3'd4 ? 19'sd8192 : 19'sd0;
  end

  always_ff @(posedge clk) begin
    f_3[0] <= 19'(z_2);
    f_3[1] <= fold(level[1], 19'(z_2));
  end

  always_ff @(posedge clk) begin
    if (half_pipe[2]) begin
      f_4[0] <= fold(level[2], f_3[1]);
      f_4[1] <= fold(level[3], fold(level[2], f_3[1]));
    end else begin
      f_4[0] <= f_3[0];
      f_4[1] <= f_3[1];
    end
  end

  // stages 5 and 6: LLR = sat(rnd(kk f, 20), 6)
  for (genvar b = 0; b < 2; b++) begin : g_soft_bit
    logic signed [28:0] llr_high;
    logic signed [25:0] llr_low;
    logic signed [15:0] llr_round;
    logic [2:0]         bit_index;

    kdet_mul #(.A_WIDTH(16), .B_WIDTH(19), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .SHIFT(8)) u_mul_llr (
      .clk (clk),
      .a   (kk_4),
      .b   (f_4[b]),
      .high(llr_high),
      .low (llr_low)
    );

    assign llr_round = 16'(((37'(llr_high) <<< 8) + 37'(llr_low) + 37'sd524288) >>> 20);
    assign bit_index = {half_pipe[4], 1'b0} + 3'(b);

    always_ff @(posedge clk) begin
      if (silent_pipe[4] || bit_index >= llr_bits_pipe[4]) begin
        llr_6[b] <= '0;
      end else if (llr_round > 16'sd31) begin
        llr_6[b] <= 6'sd31;
      end else if (llr_round < -16'sd32) begin
        llr_6[b] <= -6'sd32;
      end else begin
        llr_6[b] <= llr_round[5:0];
      end
    end
  end

  // record: the soft bits of a user are collected and its 48 bits written
  // together with the last pair, LLR e being in-phase bit e below m and
  // quadrature bit e - m below 2m
  logic signed [5:0] soft_bits [6];
  logic [47:0]       user_field;
  logic [383:0]      record;
  logic [2:0]        record_bits;
  logic              user_done;
  logic [2:0]        slot_index;

  assign slot_index = {quadrature_pipe[5], half_pipe[5], 1'b0};
  assign user_done  = llr_valid[5] && quadrature_pipe[5] && half_pipe[5];

  always_ff @(posedge clk) begin
    if (llr_valid[5] && !user_done) begin
      soft_bits[slot_index]     <= llr_6[0];
      soft_bits[slot_index + 1] <= llr_6[1];
    end
  end

  assign record_bits = llr_bits_pipe[5];

  always_comb begin
    logic signed [5:0] in_phase [4];
    logic signed [5:0] quadrature [4];

    in_phase   = '{soft_bits[0], soft_bits[1], soft_bits[2], soft_bits[3]};
    quadrature = '{soft_bits[4], soft_bits[5], llr_6[0], llr_6[1]};
    user_field = '0;
    for (int e = 0; e < 8; e++) begin
      for (int b = 0; b < 4; b++) begin
        if (3'(b) < record_bits && e == b) begin
          user_field[6*e+:6] = in_phase[b];
        end
        if (3'(b) < record_bits && e == b + 32'(record_bits)) begin
          user_field[6*e+:6] = quadrature[b];
        end
      end
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : g_record
    logic        record_clk;
    logic [47:0] value;

    kdet_clock_gate u_gate (
      .clk      (clk),
      .enable   (user_done && llr_user_pipe[5] == 3'(u)),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk) begin
      value <= user_field;
    end

    assign record[48*u+:48] = value;
  end

  // beats
  assign record_valid = state == PD_SEND;
  assign beat_data    = record[64*count[2:0]+:64];
  assign beat_last    = count == 5'd5;

endmodule
