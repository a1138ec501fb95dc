// Post-detection of one tone. The state of the tone is captured from the
// Richardson unit and held until its record has been sent. The LLR pipeline
// takes two soft bits of one dimension of one user a cycle, with inv and kk
// read from the slot's store, and fills the 384-bit record. A gain pass comes
// in place of a tone. Its column of T adds to the users' interference sums
// and gives one user's g and inv, and after the eighth pass two serial
// dividers form s' and so kk of the eight users.
module kdet_post_detection
  import kdet_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         ri_done,
  output logic         capture,
  input  logic         ri_gain,
  input  logic [2:0]   ri_column,
  input  logic [255:0] x_final,
  input  logic [127:0] s_user,
  input  logic         noise_zero,
  input  logic [7:0]   d_sat,
  input  logic [7:0]   s_sat,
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
    PD_WAIT,
    PD_LLR,
    PD_DRAIN,
    PD_SEND,
    PD_SQUARE,
    PD_SINR
  } pd_state_t;

  pd_state_t state;
  logic [5:0] count;
  logic [3:0] sinr_user;

  // captured tone or gain pass
  logic         tone_clk;
  logic [255:0] x;
  logic [127:0] s;
  logic         noiseless;
  logic [2:0]   column;
  logic [7:0]   saturated;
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
    s          <= s_user;
    noiseless  <= noise_zero;
    column     <= ri_column;
    saturated  <= d_sat | s_sat;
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
  logic llr_issue;
  logic square_issue;
  logic sinr_issue;
  logic llr_busy;
  logic square_busy;
  logic sinr_busy;

  assign llr_issue    = state == PD_LLR;
  assign square_issue = state == PD_SQUARE && !count[4];
  assign sinr_issue   = state == PD_SINR && count == 6'd0 && !sinr_user[3];

  // A tone waits 42 cycles between its capture and its first LLR, the gain
  // phase of the tone timeline, so that every tone keeps the latency that the
  // top was built around.
  always_ff @(posedge clk) begin
    if (reset) begin
      state     <= PD_IDLE;
      count     <= '0;
      sinr_user <= '0;
    end else begin
      case (state)
        PD_IDLE: begin
          if (capture) begin
            state <= ri_gain ? PD_SQUARE : PD_WAIT;
            count <= '0;
          end
        end
        PD_WAIT: begin
          count <= count + 6'd1;
          if (count == 6'd40) begin
            state <= PD_LLR;
            count <= '0;
          end
        end
        PD_LLR: begin
          count <= count + 6'd1;
          if (count == 6'd31) begin
            state <= PD_DRAIN;
          end
        end
        PD_DRAIN: begin
          if (!llr_busy) begin
            state <= PD_SEND;
            count <= '0;
          end
        end
        PD_SQUARE: begin
          if (!count[4]) begin
            count <= count + 6'd1;
          end else if (!square_busy) begin
            state     <= column == 3'd7 ? PD_SINR : PD_IDLE;
            count     <= '0;
            sinr_user <= '0;
          end
        end
        PD_SINR: begin
          if (count == 6'd8) begin
            count <= '0;
            if (!sinr_user[3]) begin
              sinr_user <= sinr_user + 4'd1;
            end
          end else begin
            count <= count + 6'd1;
          end
          if (sinr_user[3] && !sinr_busy) begin
            state <= PD_IDLE;
          end
        end
        default: begin
          if (beat_send) begin
            count <= count + 6'd1;
            if (count == 6'd5) begin
              state <= PD_IDLE;
            end
          end
        end
      endcase
    end
  end

  // Squares of a gain pass, |T[u][v]|^2 a part a cycle through the first
  // multiplier, from user v on, so that g[v] = usat(Re T[v][v], 13) comes
  // first and its reciprocal has the rest of the pass.
  logic [2:0]  x_user;
  logic        x_imag;
  logic [15:0] x_select;
  logic [15:0] x_magnitude;
  logic [12:0] x_gain;

  assign x_user      = state == PD_SQUARE ? column + count[3:1] : count[4:2];
  assign x_imag      = state == PD_SQUARE ? count[0] : count[1];
  assign x_select    = x[{x_user, x_imag, 4'h0}+:16];
  assign x_magnitude = x_select[15] ? 16'(-x_select) : x_select;

  always_comb begin
    if (x_select[15]) begin
      x_gain = '0;
    end else if (x_select[14:13] != 2'd0) begin
      x_gain = 13'h1fff;
    end else begin
      x_gain = x_select[12:0];
    end
  end

  // first multiplier: squares, or s' SCALE for kk
  logic [15:0]        first_a;
  logic [15:0]        first_b;
  logic signed [25:0] first_high;
  logic signed [25:0] first_low;
  logic [33:0]        first_product;
  logic [15:0]        sinr_value;
  logic [2:0]         sinr_value_user;

  always_ff @(posedge clk) begin
    first_a <= square_issue ? x_magnitude : sinr_value;
    first_b <= square_issue ? x_magnitude : llr_scale(bits_code[3*sinr_value_user+:3]);
  end

  kdet_mul #(.A_WIDTH(16), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_mul_first (
    .clk (clk),
    .a   (first_a),
    .b   (first_b),
    .high(first_high),
    .low (first_low)
  );

  assign first_product = 34'((34'(first_high) <<< 8) + 34'(first_low));

  logic [2:0]  square_valid;
  logic [2:0]  square_user [3];
  logic [2:0]  square_imag;
  logic [2:0]  square_diagonal;
  logic [30:0] square;

  always_ff @(posedge clk) begin
    if (reset) begin
      square_valid <= '0;
    end else begin
      square_valid <= {square_valid[1:0], square_issue};
    end
    square_user[0]  <= x_user;
    square_user[1]  <= square_user[0];
    square_user[2]  <= square_user[1];
    square_imag     <= {square_imag[1:0], x_imag};
    square_diagonal <= {square_diagonal[1:0], x_user == column};
    square          <= first_product[30:0];
  end

  // Interference sums, restarted by the real part of column 0. Columns of
  // users at or above the user count add nothing, because those users do
  // not transmit.
  logic [33:0] interference [USERS];
  logic [2:0]  interference_index;
  logic [33:0] interference_read;
  logic [33:0] interference_base;
  logic        interference_adds;
  logic [33:0] interference_sum;

  assign interference_index = state == PD_SINR ? sinr_user[2:0] : square_user[2];
  assign interference_read  = interference[interference_index];
  assign interference_base  = column == 3'd0 && !square_imag[2] ? '0 : interference_read;
  assign interference_adds  = !square_diagonal[2] && user_count > 4'(column);
  assign interference_sum   = interference_base + (interference_adds ? 34'(square) : 34'd0);

  for (genvar u = 0; u < USERS; u++) begin : g_interference
    logic        sum_clk;
    logic [33:0] value;

    kdet_clock_gate u_gate (
      .clk      (clk),
      .enable   (square_valid[2] && square_user[2] == 3'(u)),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(sum_clk)
    );

    always_ff @(posedge sum_clk) begin
      value <= interference_sum;
    end

    assign interference[u] = value;
  end

  // den = rnd(g AMP, 16) of user v and its reciprocal inv. In the s'
  // sequence the same multiplier forms P = g^2.
  logic [12:0]        g_2;
  logic signed [22:0] den_high;
  logic signed [22:0] den_low;
  logic [29:0]        den_sum;
  logic [29:0]        den_sum_q;
  logic [2:0]         den_valid;
  logic               reciprocal_busy;
  logic               reciprocal_busy_q;
  logic               inv_write;
  logic [15:0]        inv_value;
  logic [15:0]        kk_read;

  always_ff @(posedge clk) begin
    if (reset) begin
      den_valid         <= '0;
      reciprocal_busy_q <= 1'b0;
    end else begin
      den_valid         <= {den_valid[1:0], square_issue && count == 6'd0};
      reciprocal_busy_q <= reciprocal_busy;
    end
    g_2 <= state == PD_SINR ? kk_read[12:0] : x_gain;
  end

  kdet_mul #(.A_WIDTH(13), .B_WIDTH(16), .A_SIGNED(1'b0), .B_SIGNED(1'b0)) u_mul_den (
    .clk (clk),
    .a   (g_2),
    .b   (state == PD_SINR ? {3'b000, g_2} : amplitude(bits_code[3*column+:3])),
    .high(den_high),
    .low (den_low)
  );

  assign den_sum = 30'((30'(den_high) <<< 8) + 30'(den_low) + (state == PD_SINR ? 30'd0 : 30'd32768));

  always_ff @(posedge clk) begin
    den_sum_q <= den_sum;
  end

  kdet_reciprocal u_reciprocal (
    .clk  (clk),
    .reset(reset),
    .start(den_valid[2]),
    .den  (den_sum_q[29:16]),
    .busy (reciprocal_busy),
    .inv  (inv_value)
  );

  assign inv_write   = reciprocal_busy_q && !reciprocal_busy;
  assign square_busy = square_valid != '0 || den_valid != '0 || reciprocal_busy || inv_write;

  // s' sequence: one user every 9 cycles, alternately to the two dividers
  logic [3:0]  sinr_valid;
  logic [2:0]  sinr_user_pipe [4];
  logic [15:0] sinr_s;

  assign sinr_s = s[16*sinr_user[2:0]+:16];

  always_ff @(posedge clk) begin
    if (reset) begin
      sinr_valid <= '0;
    end else begin
      sinr_valid <= {sinr_valid[2:0], sinr_issue};
    end
    sinr_user_pipe[0] <= sinr_user[2:0];
    for (int i = 1; i < 4; i++) begin
      sinr_user_pipe[i] <= sinr_user_pipe[i-1];
    end
  end

  // kk = usat(rnd(s' SCALE, 14), 16) of a finished division
  logic [1:0]  kk_valid;
  logic [2:0]  kk_user [2];
  logic [17:0] kk_round;
  logic        kk_write_valid;
  logic [2:0]  kk_write_user;
  logic [15:0] kk_write_value;
  logic [1:0]  divider_finished;

  assign kk_round = 18'((first_product + 34'd8192) >> 14);

  always_ff @(posedge clk) begin
    if (reset) begin
      kk_valid       <= '0;
      kk_write_valid <= 1'b0;
    end else begin
      kk_valid       <= {kk_valid[0], divider_finished != '0};
      kk_write_valid <= kk_valid[1] || (square_issue && count == 6'd0);
    end
    kk_user[0] <= sinr_value_user;
    kk_user[1] <= kk_user[0];
    // g[v] waits in the kk field of its user until the s' sequence reads it
    if (state == PD_SQUARE) begin
      kk_write_user  <= column;
      kk_write_value <= 16'(x_gain);
    end else begin
      kk_write_user  <= kk_user[1];
      kk_write_value <= kk_round > 18'd65535 ? 16'hffff : kk_round[15:0];
    end
  end

  // inv and kk of the six slots, 32 bits for each user
  logic [15:0] inv_store [8][USERS];
  logic [15:0] kk_store [8][USERS];

  for (genvar l = 0; l < 8; l++) begin : g_store_slot
    for (genvar u = 0; u < USERS; u++) begin : g_store_user
      if (l < LOCAL_SLOTS) begin : g_kept
        logic        inv_clk;
        logic        kk_clk;
        logic [15:0] inv_entry;
        logic [15:0] kk_entry;

        kdet_clock_gate u_inv_gate (
          .clk      (clk),
          .enable   (inv_write && record_tag[2:0] == 3'(l) && column == 3'(u)),
          .reset    (reset),
          .scan_en  (scan_en),
          .gated_clk(inv_clk)
        );

        kdet_clock_gate u_kk_gate (
          .clk      (clk),
          .enable   (kk_write_valid && record_tag[2:0] == 3'(l) && kk_write_user == 3'(u)),
          .reset    (reset),
          .scan_en  (scan_en),
          .gated_clk(kk_clk)
        );

        always_ff @(posedge inv_clk) begin
          inv_entry <= inv_value;
        end

        always_ff @(posedge kk_clk) begin
          kk_entry <= kk_write_value;
        end

        assign inv_store[l][u] = inv_entry;
        assign kk_store[l][u]  = kk_entry;
      end else begin : g_none
        assign inv_store[l][u] = '0;
        assign kk_store[l][u]  = '0;
      end
    end
  end

  // LLR pipeline, soft bits 2h and 2h + 1 of one dimension a cycle
  logic [2:0]         llr_user;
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
  logic signed [28:0] llr_high [2];
  logic signed [25:0] llr_low [2];

  // operands
  logic        llr_operand_valid;
  logic [2:0]  llr_operand_user;
  logic        llr_operand_quadrature;
  logic        llr_operand_half;
  logic [2:0]  llr_operand_bits;
  logic        llr_operand_silent;
  logic [15:0] llr_operand_inv;
  logic [15:0] llr_operand_kk;
  logic [15:0] inv_read;

  assign llr_user = count[4:2];
  assign llr_half = count[0];
  assign inv_read = inv_store[record_tag[2:0]][llr_user];
  assign kk_read  = kk_store[record_tag[2:0]][state == PD_SINR ? sinr_user[2:0] : llr_user];

  always_ff @(posedge clk) begin
    if (reset) begin
      llr_operand_valid <= 1'b0;
    end else begin
      llr_operand_valid <= llr_issue;
    end
    llr_operand_user       <= llr_user;
    llr_operand_quadrature <= x_imag;
    llr_operand_half       <= llr_half;
    llr_operand_bits       <= bits_code[3*llr_user+:3];
    llr_operand_silent     <= silent[llr_user];
    llr_operand_inv        <= inv_read;
    llr_operand_kk         <= kk_read;
    x_part                 <= x_select;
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
    if (sinr_issue) begin
      kk_4 <= noiseless ? 16'd256 : sinr_s;
    end else if (state != PD_SINR) begin
      kk_4 <= kk_3;
    end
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

  // The s' sequence loads I and then P into the LLR multipliers, in halves of
  // 17 bits, with s or 256 as the other operand.
  always_ff @(posedge clk) begin
    if (sinr_issue) begin
      f_4[0] <= 19'(interference_read[33:17]);
      f_4[1] <= 19'(interference_read[16:0]);
    end else if (sinr_valid[1]) begin
      f_4[0] <= 19'(den_sum[25:17]);
      f_4[1] <= 19'(den_sum[16:0]);
    end else if (half_pipe[2]) begin
      f_4[0] <= fold(level[2], f_3[1]);
      f_4[1] <= fold(level[3], fold(level[2], f_3[1]));
    end else begin
      f_4[0] <= f_3[0];
      f_4[1] <= f_3[1];
    end
  end

  // stages 5 and 6: LLR = sat(rnd(kk f, 20), 6)
  for (genvar b = 0; b < 2; b++) begin : g_soft_bit
    logic signed [15:0] llr_round;
    logic [2:0]         bit_index;

    kdet_mul #(.A_WIDTH(16), .B_WIDTH(19), .A_SIGNED(1'b0), .B_SIGNED(1'b1), .SHIFT(8)) u_mul_llr (
      .clk (clk),
      .a   (kk_4),
      .b   (f_4[b]),
      .high(llr_high[b]),
      .low (llr_low[b])
    );

    assign llr_round = 16'(((37'(llr_high[b]) <<< 8) + 37'(llr_low[b]) + 37'sd524288) >>> 20);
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

  // s' operands. Stage 2 sums and rounds s I (256 I for N0 = 0, which rounds
  // back to I), stage 3 forms the divisor and the clip and zero cases, and
  // stage 4 sums the numerator s P (or 256 P) straight into a divider.
  logic [49:0] sinr_product;
  logic [41:0] scaled_3;
  logic [41:0] divisor_4;
  logic        clip_4;
  logic        zero_4;
  logic [1:0]  divider_start;
  logic [1:0]  divider_busy;
  logic [15:0] divider_sinr [2];
  logic [2:0]  divider_user [2];

  assign sinr_product = (50'(llr_high[0]) <<< 25) + (50'(llr_low[0]) <<< 17) + (50'(llr_high[1]) <<< 8)
                      + 50'(llr_low[1]) + (sinr_valid[1] ? 50'd128 : 50'd0);

  always_ff @(posedge clk) begin
    scaled_3  <= sinr_product[49:8];
    divisor_4 <= (noiseless ? 42'd0 : 42'(den_sum_q[25:0])) + scaled_3;
    clip_4    <= noiseless && scaled_3 <= 42'(den_sum_q[25:8]);
    zero_4    <= den_sum_q[25:0] == '0;
  end

  for (genvar h = 0; h < 2; h++) begin : g_sinr_divider
    assign divider_start[h] = sinr_valid[3] && sinr_user_pipe[3][0] == 1'(h);

    kdet_sinr_divider u_divider (
      .clk      (clk),
      .reset    (reset),
      .start    (divider_start[h]),
      .numerator(sinr_product[41:0]),
      .divisor  (divisor_4),
      .clip     (clip_4),
      .zero     (zero_4),
      .busy     (divider_busy[h]),
      .finished (divider_finished[h]),
      .sinr     (divider_sinr[h])
    );

    always_ff @(posedge clk) begin
      if (divider_start[h]) begin
        divider_user[h] <= sinr_user_pipe[3];
      end
    end
  end

  // The two dividers finish 9 cycles apart, so one kk pipeline serves both.
  assign sinr_value      = divider_finished[0] ? divider_sinr[0] : divider_sinr[1];
  assign sinr_value_user = divider_finished[0] ? divider_user[0] : divider_user[1];
  assign sinr_busy       = sinr_valid != '0 || divider_busy != '0 || divider_finished != '0 || kk_valid != '0
                        || kk_write_valid;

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
  assign beat_last    = count == 6'd5;

endmodule
