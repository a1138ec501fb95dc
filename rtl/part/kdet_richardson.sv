// Richardson refinement x(k+1) = x(k) + w D^-1 (yMF - A x(k)) of one tone.
// At the start the slot's configuration and G words 32 to 39 are read into
// registers. Step 0 needs no MAC pass because x(0) = 0. Each later step reads
// the 32 G words once, lane l forming rows u + 4l of A x, and every finished
// row goes through the turnaround into the other half of the x buffer.
// The same runs serve the eight gain passes of a slot whose tables changed,
// each with column v of A - N0 I as yMF, read as four more G words after the
// load.
module kdet_richardson
  import kdet_pkg::*;
(
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,

  input  logic         mf_valid,
  input  logic         mf_idle,
  output logic         mf_take,
  input  logic [255:0] mf_ymf,
  input  logic [15:0]  mf_tag,

  input  logic         g_write,
  input  logic [7:0]   g_write_address,
  input  logic [63:0]  g_write_data,
  input  logic         config_write,
  input  logic [2:0]   config_write_slot,
  input  logic [37:0]  config_write_data,

  output logic         release_valid,
  output logic [2:0]   release_slot,

  output logic         done,
  input  logic         capture,
  output logic         gain_pass,
  output logic [2:0]   gain_column,
  output logic [255:0] x_final,
  output logic [127:0] s_user,
  output logic         noise_zero,
  output logic [7:0]   d_sat,
  output logic [7:0]   s_sat,
  output logic [3:0]   users,
  output logic [23:0]  modulation,
  output logic [15:0]  tag
);

  localparam int PASS_READS = 64 / LANES;
  localparam int FEED_ROWS  = USERS;
  localparam int INDEX_BITS = $clog2(PASS_READS);

  // slot configuration
  logic [37:0] slot_config [LOCAL_SLOTS];

  for (genvar s = 0; s < LOCAL_SLOTS; s++) begin : g_config
    logic        config_clk;
    logic [37:0] value;

    kdet_clock_gate u_gate (
      .clk      (clk),
      .enable   (config_write && config_write_slot == 3'(s)),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(config_clk)
    );

    always_ff @(posedge config_clk) begin
      value <= config_write_data;
    end

    assign slot_config[s] = value;
  end

  // Gains go stale at reset and on any G or configuration write to the slot,
  // and a pass of column 0 clears the flag. A write in the same cycle keeps
  // it, so the passes run again.
  logic [LOCAL_SLOTS-1:0] stale;
  logic [LOCAL_SLOTS-1:0] slot_written;
  logic [2:0]             g_write_slot;
  logic                   gain_start;
  logic [2:0]             gain_slot;
  logic [2:0]             start_column;

  // G words 240 to 255 belong to no slot
  always_comb begin
    g_write_slot = 3'd7;
    for (int s = LOCAL_SLOTS - 1; s >= 0; s--) begin
      if (g_write_address < 8'(40 * s + 40)) begin
        g_write_slot = 3'(s);
      end
    end
  end

  for (genvar s = 0; s < LOCAL_SLOTS; s++) begin : g_stale
    assign slot_written[s] = (g_write && g_write_slot == 3'(s)) || (config_write && config_write_slot == 3'(s));

    always_ff @(posedge clk) begin
      if (reset || slot_written[s]) begin
        stale[s] <= 1'b1;
      end else if (gain_start && start_column == 3'd0 && gain_slot == 3'(s)) begin
        stale[s] <= 1'b0;
      end
    end
  end

  // tone registers
  typedef enum logic [2:0] {
    RI_IDLE,
    RI_LOAD,
    RI_FEED,
    RI_HOLD,
    RI_ISSUE,
    RI_FINISH,
    RI_DONE
  } ri_state_t;

  ri_state_t   state;
  logic        ready;
  logic        take;
  logic [2:0]  mf_slot;
  logic [2:0]  run_slot;
  logic [37:0] run_config;
  logic        tone_clk;
  logic [31:0] ymf [USERS];
  logic [7:0]  base_address;
  logic [7:0]  step;
  logic [2:0]  slot;

  // gain pass sequence
  logic        sequence_active;
  logic [2:0]  sequence_slot;
  logic [2:0]  sequence_column;
  logic        sequence_restart;
  logic        tone_stale;
  logic        tone_held;
  logic        tone_next;
  logic        any_stale;
  logic [2:0]  first_stale;
  logic        gain;
  logic [2:0]  column;

  assign mf_slot = mf_tag[2:0];

  always_comb begin
    tone_stale       = 1'b0;
    sequence_restart = 1'b0;
    first_stale      = '0;
    for (int s = LOCAL_SLOTS - 1; s >= 0; s--) begin
      if (mf_slot == 3'(s)) begin
        tone_stale = stale[s];
      end
      if (sequence_slot == 3'(s)) begin
        sequence_restart = stale[s];
      end
      if (stale[s]) begin
        first_stale = 3'(s);
      end
    end
  end

  // A tone of a stale slot, or of the slot whose passes are under way, waits
  // in the matched filter's result register while the passes run. Any other
  // tone goes first, and the passes go on between tones. Without a tone the
  // passes run only while the matched filter is idle, because a new tone
  // then needs more than 128 cycles and a pass is shorter.
  assign any_stale    = stale != '0;
  assign tone_held    = tone_stale || (sequence_active && sequence_slot == mf_slot);
  assign ready        = state == RI_IDLE || (state == RI_DONE && capture);
  assign take         = ready && mf_valid && !tone_held;
  assign mf_take      = take;
  assign gain_start   = ready && !take && (mf_valid || (mf_idle && (sequence_active || any_stale)));
  assign start_column = sequence_active && !sequence_restart ? sequence_column : 3'd0;

  always_comb begin
    if (sequence_active) begin
      gain_slot = sequence_slot;
    end else if (mf_valid) begin
      gain_slot = mf_slot;
    end else begin
      gain_slot = first_stale;
    end
  end

  // slot of the run that starts, chosen without waiting for capture
  assign tone_next = mf_valid && !tone_held;
  assign run_slot  = tone_next ? mf_slot : gain_slot;

  always_comb begin
    run_config = '0;
    for (int s = 0; s < LOCAL_SLOTS; s++) begin
      if (run_slot == 3'(s)) begin
        run_config = slot_config[s];
      end
    end
  end

  kdet_clock_gate u_tone_gate (
    .clk      (clk),
    .enable   (take || gain_start),
    .reset    (reset),
    .scan_en  (scan_en),
    .gated_clk(tone_clk)
  );

  // A gain pass carries its slot in the tag, for post-detection's store.
  always_ff @(posedge tone_clk) begin
    tag          <= tone_next ? mf_tag : 16'(gain_slot);
    slot         <= run_slot;
    base_address <= 8'(run_slot) * 8'd40;
    users        <= run_config[3:0];
    step         <= run_config[13:6];
    modulation   <= run_config[37:14];
    column       <= start_column;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      gain            <= 1'b0;
      sequence_active <= 1'b0;
      sequence_slot   <= '0;
      sequence_column <= '0;
    end else if (gain_start) begin
      gain            <= 1'b1;
      sequence_active <= start_column != 3'd7;
      sequence_slot   <= gain_slot;
      sequence_column <= start_column + 3'd1;
    end else if (take) begin
      gain <= 1'b0;
    end
  end

  assign gain_pass   = gain;
  assign gain_column = column;

  // sequencing
  logic [3:0]            load_index;
  logic                  loads_issued;
  logic [2:0]            feed_index;
  logic [INDEX_BITS-1:0] issue_index;
  logic [1:0]            steps_left;
  logic                  p_flip;
  logic                  q_valid;
  logic                  q_last;
  logic                  pass_start;
  logic                  pass_issue;
  logic                  load_issue;
  logic                  read_issue;
  logic [INDEX_BITS-1:0] read_index;
  logic                  last_load;
  logic                  last_pass_read;
  logic                  load_arrived;

  assign pass_start     = state == RI_HOLD && p_flip && steps_left != 2'd0;
  assign read_index     = state == RI_ISSUE ? issue_index : '0;
  assign load_issue     = state == RI_LOAD && !loads_issued && !g_write;
  assign pass_issue     = (state == RI_ISSUE || pass_start) && !g_write;
  assign read_issue     = load_issue || pass_issue;
  assign last_load      = load_issue && load_index == (gain ? 4'd11 : 4'd7);
  assign last_pass_read = pass_issue && read_index == INDEX_BITS'(PASS_READS - 1);

  always_ff @(posedge clk) begin
    if (reset) begin
      state        <= RI_IDLE;
      load_index   <= '0;
      loads_issued <= 1'b0;
      feed_index   <= '0;
      issue_index  <= '0;
      steps_left   <= '0;
    end else begin
      case (state)
        RI_LOAD: begin
          if (load_issue) begin
            load_index   <= load_index + 4'd1;
            loads_issued <= last_load;
          end
          if (load_arrived) begin
            state      <= RI_FEED;
            feed_index <= '0;
          end
        end
        RI_FEED: begin
          feed_index <= feed_index + 3'd1;
          if (feed_index == 3'(FEED_ROWS - 1)) begin
            state <= RI_HOLD;
          end
        end
        RI_HOLD: begin
          if (p_flip) begin
            if (steps_left == 2'd0) begin
              state <= RI_FINISH;
            end else begin
              state       <= RI_ISSUE;
              issue_index <= pass_issue ? INDEX_BITS'(1) : '0;
            end
          end
        end
        RI_ISSUE: begin
          if (pass_issue) begin
            issue_index <= issue_index + INDEX_BITS'(1);
            if (last_pass_read) begin
              state      <= RI_HOLD;
              steps_left <= steps_left - 2'd1;
            end
          end
        end
        RI_FINISH: begin
          if (q_last) begin
            state <= RI_DONE;
          end
        end
        default: begin
          if (take || gain_start) begin
            state        <= RI_LOAD;
            load_index   <= '0;
            loads_issued <= 1'b0;
            steps_left   <= run_config[5:4] == 2'd0 ? 2'd0 : run_config[5:4] - 2'd1;
          end else if (state == RI_DONE && capture) begin
            state <= RI_IDLE;
          end
        end
      endcase
    end
  end

  // The slot is free once its last G word has been read, which is the last
  // load for one iteration and the last read of the final pass otherwise.
  // Gain passes release nothing, because a waiting tone releases its slot
  // on its own run, after them.
  always_ff @(posedge clk) begin
    if (reset) begin
      release_valid <= 1'b0;
    end else begin
      release_valid <= !gain && ((last_load && steps_left == 2'd0) || (last_pass_read && steps_left == 2'd1));
    end
    release_slot <= slot;
  end

  // G macro pins
  logic        g_enable_q;
  logic        g_write_q;
  logic [7:0]  g_address_q;
  logic [63:0] g_data_q;
  logic [63:0] g_read_data;
  logic [7:0]  read_address;
  logic [5:0]  read_offset;

  // loads 0 to 7 read words 32 to 39, loads 8 to 11 of a gain pass word 8u + v
  always_comb begin
    if (!load_issue) begin
      read_offset = 6'(read_index[4:0]);
    end else if (load_index[3]) begin
      read_offset = {1'b0, load_index[1:0], column};
    end else begin
      read_offset = {3'b100, load_index[2:0]};
    end
  end

  assign read_address = base_address + 8'(read_offset);

  always_ff @(posedge clk) begin
    if (reset) begin
      g_enable_q <= 1'b0;
    end else begin
      g_enable_q <= g_write || read_issue;
    end
    g_write_q   <= g_write;
    g_address_q <= g_write ? g_write_address : read_address;
    if (g_write) begin
      g_data_q <= g_write_data;
    end
  end

  kdet_sram_256x64 u_g_table (
    .clk       (clk),
    .enable    (g_enable_q),
    .write     (g_write_q),
    .address   (g_address_q),
    .write_data(g_data_q),
    .read_data (g_read_data)
  );

  // read flags
  logic                  valid_1;
  logic                  load_1;
  logic                  half_1;
  logic [INDEX_BITS-1:0] index_1;
  logic                  valid_m;
  logic                  load_m;
  logic                  half_m;
  logic [INDEX_BITS-1:0] index_m;
  logic                  valid_2;
  logic                  load_2;
  logic [INDEX_BITS-1:0] index_2;
  logic [63:0]           g_q;
  logic [31:0]           x_in [LANES];

  always_ff @(posedge clk) begin
    if (reset) begin
      valid_1 <= 1'b0;
      valid_2 <= 1'b0;
    end else begin
      valid_1 <= read_issue;
      valid_m <= valid_1;
      valid_2 <= valid_m;
    end
    load_1  <= load_issue;
    half_1  <= LANES == 1 && read_index[INDEX_BITS-1];
    index_1 <= load_issue ? INDEX_BITS'(load_index) : read_index;
    load_m  <= load_1;
    half_m  <= half_1;
    index_m <= index_1;
    load_2  <= load_m;
    index_2 <= index_m;
    g_q     <= half_m ? {g_read_data[31:0], g_read_data[63:32]} : g_read_data;
  end

  assign load_arrived = valid_2 && load_2 && index_2 == INDEX_BITS'(gain ? 11 : 7);

  // per-user constants of the slot
  logic [15:0] d_value [USERS];
  logic [15:0] s_value [USERS];
  logic [7:0]  w_value [USERS];

  for (genvar u = 0; u < USERS; u++) begin : g_user
    logic        user_clk;
    logic [7:0]  applied_step;
    logic [15:0] d_word;
    logic [15:0] s_word;
    logic [1:0]  sat_bits;
    logic [7:0]  w_word;

    // step applied to this user
    assign applied_step = step;

    kdet_clock_gate u_gate (
      .clk      (clk),
      .enable   (valid_2 && load_2 && index_2 == INDEX_BITS'(u)),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(user_clk)
    );

    always_ff @(posedge user_clk) begin
      d_word   <= g_q[15:0];
      s_word   <= g_q[31:16];
      sat_bits <= g_q[49:48];
      w_word   <= applied_step;
    end

    assign d_value[u] = d_word;
    assign s_value[u] = s_word;
    assign w_value[u] = w_word;
    assign d_sat[u]   = sat_bits[0];
    assign s_sat[u]   = sat_bits[1];

    assign s_user[16*u+:16] = s_value[u];
  end

  logic [15:0] noise;

  always_ff @(posedge clk) begin
    if (valid_2 && load_2 && index_2 == '0) begin
      noise <= g_q[47:32];
    end
  end

  assign noise_zero = noise == '0;

  // yMF rows: the tone's from the matched filter, or a column of A - N0 I.
  // Word 8u + v holds rows u and u + 4 of column v, and the diagonal entry
  // becomes (sat(Re A[v][v] - N0, 16), 0).
  logic               column_arrived;
  logic               diagonal_here;
  logic signed [17:0] diagonal_difference;
  logic [15:0]        diagonal;
  logic [31:0]        column_half [2];

  assign column_arrived      = valid_2 && load_2 && index_2[3];
  assign diagonal_here       = index_2[1:0] == column[1:0];
  assign diagonal_difference = 18'($signed(column[2] ? g_q[47:32] : g_q[15:0])) - $signed({2'b00, noise});

  always_comb begin
    if (diagonal_difference < -18'sd32768) begin
      diagonal = 16'h8000;
    end else begin
      diagonal = diagonal_difference[15:0];
    end
  end

  assign column_half[0] = diagonal_here && !column[2] ? {16'h0000, diagonal} : g_q[31:0];
  assign column_half[1] = diagonal_here && column[2] ? {16'h0000, diagonal} : g_q[63:32];

  for (genvar u = 0; u < USERS; u++) begin : g_ymf
    logic        row_write;
    logic        row_clk;
    logic [31:0] value;

    assign row_write = take || (column_arrived && index_2[1:0] == 2'(u % 4));

    kdet_clock_gate u_gate (
      .clk      (clk),
      .enable   (row_write),
      .reset    (reset),
      .scan_en  (scan_en),
      .gated_clk(row_clk)
    );

    always_ff @(posedge row_clk) begin
      value <= state == RI_LOAD ? column_half[u / 4] : mf_ymf[32*u+:32];
    end

    assign ymf[u] = value;
  end

  // lanes
  logic              bank;
  logic [31:0]       x_buffer [2][USERS];
  logic signed [39:0] acc_re [LANES];
  logic signed [39:0] acc_im [LANES];

  // Each lane has its own copy of x to halve the fanout into the multipliers.
  always_ff @(posedge clk) begin
    for (int l = 0; l < LANES; l++) begin
      x_in[l] <= x_buffer[bank][index_m[2:0]];
    end
  end

  for (genvar l = 0; l < LANES; l++) begin : g_lane
    kdet_cmac #(.WIDTH(16), .CONJUGATE(1'b0)) u_lane (
      .clk     (clk),
      .reset   (reset),
      .in_valid(valid_2 && !load_2),
      .in_first(index_2[2:0] == 3'd0),
      .a       (g_q[32*l+:32]),
      .b       (x_in[l]),
      .acc_re  (acc_re[l]),
      .acc_im  (acc_im[l])
    );
  end

  // row ends, delayed to the accumulator
  logic [2:0] row_end_pipe;
  logic [2:0] pass_end_pipe;
  logic [2:0] row_pipe [3];

  always_ff @(posedge clk) begin
    if (reset) begin
      row_end_pipe <= '0;
    end else begin
      row_end_pipe <= {row_end_pipe[1:0], valid_2 && !load_2 && index_2[2:0] == 3'd7};
    end
    pass_end_pipe <= {pass_end_pipe[1:0], index_2 == INDEX_BITS'(PASS_READS - 1)};
    row_pipe[0]   <= 3'(index_2 >> 3);
    for (int i = 1; i < 3; i++) begin
      row_pipe[i] <= row_pipe[i-1];
    end
  end

  // turnaround
  logic             feeding;
  logic             feed_valid;
  logic [2:0]       feed_index_q;
  logic [2:0]       feed_row;
  logic [2:0]       feed_row_q;
  logic [LANES-1:0] turn_valid;
  logic [LANES-1:0] turn_flip;
  logic [LANES-1:0] turn_last;
  logic [2:0]       turn_row [LANES];
  logic [31:0]      turn_ymf [LANES];
  logic [15:0]      turn_d [LANES];
  logic [7:0]       turn_w [LANES];
  logic             q_flip;
  logic             q_bank;
  logic [2:0]       q_row;
  logic             p_bank;
  logic [2:0]       p_row;
  logic [31:0]      x_new;

  // Step 0 feeds the rows through lane 0 in the order 0 4 1 5 2 6 3 7, the
  // order in which a pass finishes them. The yMF, d and w of a row are
  // selected a cycle ahead, from the row that enters next.
  assign feeding  = state == RI_FEED;
  assign feed_row = LANES == 2 ? {feed_index[0], feed_index[2:1]} : feed_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      feed_valid <= 1'b0;
    end else begin
      feed_valid <= feeding;
    end
    feed_index_q <= feed_index;
    feed_row_q   <= feed_row;
  end

  for (genvar l = 0; l < LANES; l++) begin : g_turn_input
    logic [2:0] next_row;

    assign next_row      = feeding ? feed_row : row_pipe[1] + 3'(4 * l);
    assign turn_row[l]   = feed_valid ? feed_row_q : row_pipe[2] + 3'(4 * l);
    assign turn_valid[l] = feed_valid ? l == 0 : row_end_pipe[2];

    always_ff @(posedge clk) begin
      turn_ymf[l] <= ymf[next_row];
      turn_d[l]   <= d_value[next_row];
      turn_w[l]   <= w_value[next_row];
    end

    if (l == 0) begin : g_flip
      assign turn_flip[l] = feed_valid ? feed_index_q == 3'(FEED_ROWS - LANES) : pass_end_pipe[2];
    end else begin : g_no_flip
      assign turn_flip[l] = 1'b0;
    end
    if (l == LANES - 1) begin : g_last
      assign turn_last[l] = feed_valid ? feed_index_q == 3'(FEED_ROWS - 1) : pass_end_pipe[2];
    end else begin : g_not_last
      assign turn_last[l] = feed_valid && feed_index_q == 3'(FEED_ROWS - 1);
    end
  end

  kdet_turnaround u_turnaround (
    .clk          (clk),
    .reset        (reset),
    .in_valid     (turn_valid),
    .in_first_step(feed_valid),
    .in_flip      (turn_flip),
    .in_last      (turn_last),
    .in_bank      (bank),
    .in_row       (turn_row),
    .acc_re       (acc_re),
    .acc_im       (acc_im),
    .ymf          (turn_ymf),
    .d            (turn_d),
    .w            (turn_w),
    .p_flip       (p_flip),
    .q_valid      (q_valid),
    .q_flip       (q_flip),
    .q_last       (q_last),
    .q_bank       (q_bank),
    .q_row        (q_row),
    .p_bank       (p_bank),
    .p_row        (p_row),
    .x_old        (x_buffer[p_bank][p_row]),
    .x_new        (x_new)
  );

  // x buffers: the lanes read one half while the turnaround fills the other
  for (genvar h = 0; h < 2; h++) begin : g_x_half
    for (genvar u = 0; u < USERS; u++) begin : g_x_user
      logic        write_user;
      logic        x_clk;
      logic [31:0] value;

      assign write_user = q_valid && q_row == 3'(u) && q_bank != 1'(h);

      kdet_clock_gate u_gate (
        .clk      (clk),
        .enable   (write_user),
        .reset    (reset),
        .scan_en  (scan_en),
        .gated_clk(x_clk)
      );

      always_ff @(posedge x_clk) begin
        value <= x_new;
      end

      assign x_buffer[h][u] = value;
    end
  end

  // The lanes switch halves when lane 0's last row of a step is written. A
  // row still in the turnaround keeps the half it started with.
  always_ff @(posedge clk) begin
    if (reset) begin
      bank <= 1'b0;
    end else if (q_flip) begin
      bank <= ~bank;
    end
  end

  for (genvar u = 0; u < USERS; u++) begin : g_x_final
    assign x_final[32*u+:32] = x_buffer[bank][u];
  end

  assign done = state == RI_DONE;

endmodule
