// Gram engine. One complex MAC takes the staged H words of users v = u to 7
// against a rotating column buffer of H[:,u], which the pass v = u fills, so
// every pass reads one staging word a cycle. The 36 entries of A are shifted
// into flops in the order (0,0), (0,1) ... (7,7), a restoring divider then
// forms d and s of each user, and all of it is held until the copy engine has
// read the 40 G words.
module kdet_tables_gram (
  input  logic             clk_core,
  input  logic             rst,
  input  logic             scan_en,

  // staging halves
  input  logic [1:0]       half_ready,
  input  logic [1:0][4:0]  half_slot,
  input  logic [1:0][15:0] half_noise,
  output logic             half_release,
  output logic             half_release_index,

  // staging reads, data two cycles after the grant
  output logic             read_request,
  output logic [7:0]       read_address,
  input  logic             read_grant,
  input  logic [47:0]      read_data,

  // finished group
  output logic             group_ready,
  output logic [4:0]       group_slot,
  output logic             group_half,
  input  logic             group_done,

  // G words, two cycles after the index
  input  logic [5:0]       word_index,
  output logic [63:0]      word_data
);

  typedef enum logic [1:0] {
    GRAM_IDLE,
    GRAM_MAC,
    GRAM_DIVIDE,
    GRAM_READY
  } gram_state_t;

  function automatic logic [5:0] entry_index(input logic [2:0] row, input logic [2:0] column);
    logic [5:0] base;
    case (row)
      3'd0: base = 6'd0;
      3'd1: base = 6'd8;
      3'd2: base = 6'd15;
      3'd3: base = 6'd21;
      3'd4: base = 6'd26;
      3'd5: base = 6'd30;
      3'd6: base = 6'd33;
      default: base = 6'd35;
    endcase
    return base + {3'd0, column} - {3'd0, row};
  endfunction

  function automatic logic [15:0] saturate16(input logic signed [30:0] value);
    if (value > 31'sd32767) begin
      return 16'h7fff;
    end else if (value < -31'sd32768) begin
      return 16'h8000;
    end
    return value[15:0];
  endfunction

  function automatic logic [15:0] negate16(input logic [15:0] value);
    if (value == 16'h8000) begin
      return 16'h7fff;
    end
    return 16'd0 - value;
  endfunction

  gram_state_t state;
  logic        pointer;
  logic [15:0] noise;
  logic        entries_complete;
  logic        divide_complete;

  // group control
  always_ff @(posedge clk_core) begin
    if (rst) begin
      state <= GRAM_IDLE;
      pointer <= 1'b0;
    end else begin
      case (state)
        GRAM_IDLE: begin
          if (half_ready[pointer]) begin
            state <= GRAM_MAC;
          end
        end
        GRAM_MAC: begin
          if (entries_complete) begin
            state <= GRAM_DIVIDE;
          end
        end
        GRAM_DIVIDE: begin
          if (divide_complete) begin
            state <= GRAM_READY;
          end
        end
        GRAM_READY: begin
          if (group_done) begin
            state <= GRAM_IDLE;
            pointer <= !pointer;
          end
        end
        default: state <= GRAM_IDLE;
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (state == GRAM_IDLE) begin
      group_half <= pointer;
      group_slot <= half_slot[pointer];
      noise <= half_noise[pointer];
    end
  end

  assign group_ready = state == GRAM_READY;
  assign half_release = state == GRAM_READY && group_done;
  assign half_release_index = group_half;

  // staging reads
  logic [2:0] read_user;
  logic [2:0] read_other;
  logic [4:0] read_antenna;
  logic       reads_done;

  assign read_request = state == GRAM_MAC && !reads_done;
  assign read_address = {group_half, read_other[1:0], read_antenna};

  always_ff @(posedge clk_core) begin
    if (state == GRAM_IDLE) begin
      read_user <= 3'd0;
      read_other <= 3'd0;
      read_antenna <= 5'd0;
      reads_done <= 1'b0;
    end else if (read_request && read_grant) begin
      read_antenna <= read_antenna + 5'd1;
      if (read_antenna == 5'd31) begin
        if (read_other != 3'd7) begin
          read_other <= read_other + 3'd1;
        end else if (read_user != 3'd7) begin
          read_user <= read_user + 3'd1;
          read_other <= read_user + 3'd1;
        end else begin
          reads_done <= 1'b1;
        end
      end
    end
  end

  // read tags, aligned with the registered macro output
  logic [1:0] tag_valid;
  logic [1:0] tag_first;
  logic [1:0] tag_last;
  logic [1:0] tag_load;
  logic [1:0] tag_upper;

  always_ff @(posedge clk_core) begin
    if (rst) begin
      tag_valid <= 2'b00;
    end else begin
      tag_valid <= {tag_valid[0], read_request && read_grant};
    end
  end

  always_ff @(posedge clk_core) begin
    tag_first <= {tag_first[0], read_antenna == 5'd0};
    tag_last <= {tag_last[0], read_antenna == 5'd31};
    tag_load <= {tag_load[0], read_user == read_other};
    tag_upper <= {tag_upper[0], read_other[2]};
  end

  // column buffer, rotated once for every word used
  logic [23:0]       entry;
  logic [23:0]       column [32];
  logic              column_clk;

  assign entry = tag_upper[1] ? read_data[47:24] : read_data[23:0];

  kdet_clock_gate u_column_gate (
    .clk      (clk_core),
    .enable   (tag_valid[1]),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(column_clk)
  );

  always_ff @(posedge column_clk) begin
    for (int a = 0; a < 31; a++) begin
      column[a] <= column[a + 1];
    end
    column[31] <= tag_load[1] ? entry : column[0];
  end

  logic [23:0] column_operand;

  assign column_operand = tag_load[1] ? entry : column[0];

  logic        sum_done;
  logic        sum_diagonal;
  logic [39:0] sum_real;
  logic [39:0] sum_imag;

  kdet_tables_mac u_mac (
    .clk_core     (clk_core),
    .rst          (rst),
    .in_valid     (tag_valid[1]),
    .in_first     (tag_first[1]),
    .in_last      (tag_last[1]),
    .in_diagonal  (tag_load[1]),
    .in_column    (column_operand),
    .in_entry     (entry),
    .done         (sum_done),
    .done_diagonal(sum_diagonal),
    .sum_real     (sum_real),
    .sum_imag     (sum_imag)
  );

  // round to Q4.12
  logic               rounded_valid;
  logic               rounded_diagonal;
  logic signed [29:0] rounded_real;
  logic signed [29:0] rounded_imag;
  always_ff @(posedge clk_core) begin
    if (rst) begin
      rounded_valid <= 1'b0;
    end else begin
      rounded_valid <= sum_done;
    end
  end

  always_ff @(posedge clk_core) begin
    rounded_diagonal <= sum_diagonal;
    rounded_real <= 30'((sum_real + 40'd512) >> 10);
    rounded_imag <= 30'((sum_imag + 40'd512) >> 10);
  end

  // N0 on the diagonal, saturate, shift into the entry buffer
  logic signed [30:0] diagonal_sum;
  logic [31:0]        new_entry;
  logic [5:0]         entries_written;

  assign diagonal_sum = 31'(rounded_real) + $signed({15'd0, noise});

  always_comb begin
    if (rounded_diagonal) begin
      new_entry = {16'd0, saturate16(diagonal_sum)};
    end else begin
      new_entry = {saturate16(31'(rounded_imag)), saturate16(31'(rounded_real))};
    end
  end

  // The entries stay in flops, because the two H halves fill the whole
  // staging macro.
  logic [15:0]       gram_real [36];
  logic [15:0]       gram_imag [36];
  logic              entry_clk;

  kdet_clock_gate u_entry_gate (
    .clk      (clk_core),
    .enable   (rounded_valid),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int k = 0; k < 35; k++) begin
      gram_real[k] <= gram_real[k + 1];
      gram_imag[k] <= gram_imag[k + 1];
    end
    gram_real[35] <= new_entry[15:0];
    gram_imag[35] <= new_entry[31:16];
  end

  always_ff @(posedge clk_core) begin
    if (state == GRAM_IDLE) begin
      entries_written <= 6'd0;
    end else if (rounded_valid) begin
      entries_written <= entries_written + 6'd1;
    end
  end

  assign entries_complete = rounded_valid && entries_written == 6'd35;

  // reciprocal and SINR of each user
  logic [2:0]  divide_user;
  logic [2:0]  divide_step;
  logic [15:0] diagonal;
  logic        divider_start;
  logic        divider_done;
  logic [16:0] quotient;
  logic [15:0] reciprocal;
  logic        reciprocal_sat;
  logic [15:0] sinr;
  logic        sinr_sat;
  logic        diagonal_small;
  logic        diagonal_positive;
  logic        sinr_too_big;
  logic        store_user;

  assign diagonal_small = $signed(diagonal) <= 16'sd256;
  assign diagonal_positive = $signed(diagonal) > 16'sd0;
  assign sinr_too_big = {9'd0, diagonal[15:9]} >= noise;
  assign divider_start = divide_step == 3'd1 || divide_step == 3'd3;
  assign store_user = divide_step == 3'd4 && divider_done;
  assign divide_complete = store_user && divide_user == 3'd7;

  always_ff @(posedge clk_core) begin
    if (state != GRAM_DIVIDE) begin
      divide_user <= 3'd0;
      divide_step <= 3'd0;
    end else begin
      case (divide_step)
        3'd0, 3'd1, 3'd3: divide_step <= divide_step + 3'd1;
        3'd2: begin
          if (divider_done) begin
            divide_step <= 3'd3;
          end
        end
        default: begin
          if (divider_done) begin
            divide_step <= 3'd0;
            divide_user <= divide_user + 3'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk_core) begin
    if (divide_step == 3'd0) begin
      diagonal <= gram_real[entry_index(divide_user, divide_user)];
    end
  end

  // d takes 2^24 as 128 << 17, s takes A << 8, both over 17 quotient bits
  kdet_tables_divider u_divider (
    .clk_core      (clk_core),
    .rst           (rst),
    .start         (divider_start),
    .remainder_init(divide_step == 3'd1 ? 16'd128 : {9'd0, diagonal[15:9]}),
    .dividend      (divide_step == 3'd1 ? 17'd0 : {diagonal[8:0], 8'd0}),
    .divisor       (divide_step == 3'd1 ? diagonal : noise),
    .done          (divider_done),
    .quotient      (quotient)
  );

  always_ff @(posedge clk_core) begin
    if (divide_step == 3'd2 && divider_done) begin
      reciprocal_sat <= diagonal_small;
      reciprocal <= diagonal_small ? 16'hffff : quotient[15:0];
    end
  end

  always_comb begin
    sinr = quotient[15:0] - 16'd256;
    sinr_sat = 1'b0;
    if (noise == 16'd0) begin
      sinr = 16'hffff;
      sinr_sat = 1'b1;
    end else if (!diagonal_positive) begin
      sinr = 16'd0;
    end else if (sinr_too_big || quotient >= 17'd65792) begin
      sinr = 16'hffff;
      sinr_sat = 1'b1;
    end else if (quotient < 17'd256) begin
      sinr = 16'd0;
      sinr_sat = 1'b1;
    end
  end

  logic [33:0]      user_constant [8];
  logic             user_clk;

  kdet_clock_gate u_user_gate (
    .clk      (clk_core),
    .enable   (store_user),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(user_clk)
  );

  always_ff @(posedge user_clk) begin
    for (int u = 0; u < 7; u++) begin
      user_constant[u] <= user_constant[u + 1];
    end
    user_constant[7] <= {sinr_sat, reciprocal_sat, sinr, reciprocal};
  end

  // G word read port
  logic [1:0]       pair_conjugate;
  logic [1:0][31:0] pair_entry;
  logic [2:0]       word_user;
  logic [63:0]      word_selected;
  logic [1:0]       word_conjugate;

  logic [33:0]      word_user_constant;

  assign word_user = word_index[2:0];
  assign word_user_constant = user_constant[word_user];

  // An AND-OR select on constant entry numbers, so that no index arithmetic
  // sits in front of the 32-way choice.
  always_comb begin
    pair_entry = '0;
    pair_conjugate = '0;
    for (int w = 0; w < 32; w++) begin
      for (int half = 0; half < 2; half++) begin
        logic [2:0] row;
        logic [2:0] pair_column;
        row = 3'(4 * half + w / 8);
        pair_column = 3'(w % 8);
        if (row <= pair_column) begin
          pair_entry[half] = pair_entry[half] | ({32{word_index[4:0] == 5'(w)}} & {gram_imag[entry_index(row, pair_column)], gram_real[entry_index(row, pair_column)]});
        end else begin
          pair_entry[half] = pair_entry[half] | ({32{word_index[4:0] == 5'(w)}} & {gram_imag[entry_index(pair_column, row)], gram_real[entry_index(pair_column, row)]});
          pair_conjugate[half] = pair_conjugate[half] | (word_index[4:0] == 5'(w));
        end
      end
    end
  end

  always_ff @(posedge clk_core) begin
    if (word_index[5]) begin
      word_selected <= {14'd0, word_user_constant[33:32], noise, word_user_constant[31:0]};
      word_conjugate <= 2'b00;
    end else begin
      word_selected <= pair_entry;
      word_conjugate <= pair_conjugate;
    end
  end

  always_ff @(posedge clk_core) begin
    for (int half = 0; half < 2; half++) begin
      word_data[32 * half +: 16] <= word_selected[32 * half +: 16];
      if (word_conjugate[half]) begin
        word_data[32 * half + 16 +: 16] <= negate16(word_selected[32 * half + 16 +: 16]);
      end else begin
        word_data[32 * half + 16 +: 16] <= word_selected[32 * half + 16 +: 16];
      end
    end
  end

endmodule
