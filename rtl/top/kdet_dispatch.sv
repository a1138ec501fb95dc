// Tone dispatcher. It pops one tone at a time from the sample FIFO, keeps its
// twelve sample beats in a buffer, and sends the tone to partition slot mod 4
// as 16 words of two samples once that partition has a staging credit and the
// tables do not hold the slot. The round log gives each tone its rank and
// order flag and reports group opens and closes to the merge.
module kdet_dispatch
  import kdet_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        scan_en,
  input  logic                        partitions_ready,

  // sample FIFO
  input  logic                        fifo_tone_ready,
  output logic                        fifo_tone_pop,
  input  logic                        fifo_word_valid,
  input  logic                        fifo_word_first,
  input  logic [63:0]                 fifo_word_data,
  input  logic                        fifo_flush,

  // partitions
  output logic [PARTITIONS-1:0]       smp_valid,
  output logic                        smp_first,
  output logic [47:0]                 smp_data,
  output logic [15:0]                 smp_tag,
  input  logic [PARTITIONS-1:0]       smp_credit,
  input  logic [PARTITIONS-1:0]       slot_release_valid,
  input  logic [PARTITIONS-1:0][2:0]  slot_release_slot,

  // tables
  input  logic [SLOTS-1:0]            dispatch_hold,
  output logic [SLOTS-1:0]            slot_idle,
  input  logic [SLOTS-1:0]            slot_valid,

  // group log to the merge
  output logic                        log_open,
  output logic [1:0]                  log_open_rank,
  output logic [4:0]                  log_open_slot,
  output logic                        log_open_order,
  output logic                        log_open_eog,
  output logic                        log_open_eos,
  output logic [PARTITIONS-1:0]       log_close,
  output logic [PARTITIONS-1:0][5:0]  log_close_count,
  output logic [PARTITIONS-1:0]       log_close_eog,
  output logic [PARTITIONS-1:0]       log_eos,
  input  logic [PARTITIONS-1:0]       log_space
);

  localparam logic [3:0] STAGE_CREDITS = 4'd8;

  // tone intake
  logic        pop_allowed;
  logic        tone_held;
  logic        beats_due;
  logic [3:0]  beat_count;
  logic        tag_valid;
  logic [13:0] tag;
  logic        data_beat;
  logic        last_beat;

  // send sequence
  logic        send_active;
  logic [3:0]  send_word;
  logic [1:0]  send_part;

  logic        commit;
  logic        plan_valid;
  logic        flush_pending;

  assign fifo_tone_pop = fifo_tone_ready && pop_allowed;
  assign data_beat     = fifo_word_valid && !fifo_word_first;
  assign last_beat     = data_beat && beat_count == 4'd11;

  // tag word fields
  logic [4:0] tone_slot;
  logic [5:0] tone_number;
  logic       tone_eog;
  logic       tone_eos;
  logic       tone_length_error;

  assign tone_slot         = tag[4:0];
  assign tone_number       = tag[10:5];
  assign tone_eog          = tag[11];
  assign tone_eos          = tag[12];
  assign tone_length_error = tag[13];

  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid  <= 1'b0;
      tag        <= '0;
      beat_count <= '0;
    end else begin
      if (fifo_word_valid && fifo_word_first) begin
        tag_valid  <= 1'b1;
        tag        <= fifo_word_data[13:0];
        beat_count <= '0;
      end else if (commit) begin
        tag_valid <= 1'b0;
      end
      if (data_beat) begin
        beat_count <= beat_count + 4'd1;
      end
    end
  end

  // The next tone may be popped once this one is committed, its beats have
  // all arrived, and its send has passed word 2. From then on its beats reach
  // the buffer only after the current tone's last read of each of them, for
  // any FIFO latency.
  logic tone_held_next;
  logic beats_due_next;
  logic send_active_next;
  logic [3:0] send_word_next;

  always_comb begin
    tone_held_next   = tone_held;
    beats_due_next   = beats_due;
    send_active_next = send_active;
    send_word_next   = send_word;
    if (fifo_tone_pop) begin
      tone_held_next = 1'b1;
      beats_due_next = 1'b1;
    end
    if (commit) begin
      tone_held_next = 1'b0;
    end
    if (last_beat) begin
      beats_due_next = 1'b0;
    end
    if (commit) begin
      send_active_next = 1'b1;
      send_word_next   = 4'd1;
    end else if (send_active) begin
      send_active_next = send_word != 4'd15;
      send_word_next   = send_word + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tone_held   <= 1'b0;
      beats_due   <= 1'b0;
      send_active <= 1'b0;
      send_word   <= '0;
      pop_allowed <= 1'b0;
    end else begin
      tone_held   <= tone_held_next;
      beats_due   <= beats_due_next;
      send_active <= send_active_next;
      send_word   <= send_word_next;
      pop_allowed <= partitions_ready
                  && !tone_held_next
                  && !beats_due_next
                  && (!send_active_next || send_word_next >= 4'd3);
    end
  end

  // tone buffer
  logic [47:0] sample_pair;

  kdet_dispatch_buffer u_buffer (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .write_enable(data_beat),
    .write_index (beat_count),
    .write_data  (fifo_word_data),
    .read_index  (send_word),
    .read_data   (sample_pair)
  );

  // round log and plan
  logic       plan_new_group;
  logic [1:0] plan_rank;
  logic       plan_order;

  kdet_dispatch_round u_round (
    .clk            (clk),
    .rst            (rst),
    .tone_slot      (tone_slot),
    .tone_eog       (tone_eog),
    .tone_eos       (tone_eos),
    .commit         (commit),
    .flush          (flush_pending),
    .plan_new_group (plan_new_group),
    .plan_rank      (plan_rank),
    .plan_order     (plan_order),
    .log_open       (log_open),
    .log_open_rank  (log_open_rank),
    .log_open_slot  (log_open_slot),
    .log_open_order (log_open_order),
    .log_open_eog   (log_open_eog),
    .log_open_eos   (log_open_eos),
    .log_close      (log_close),
    .log_close_count(log_close_count),
    .log_close_eog  (log_close_eog),
    .log_eos        (log_eos)
  );

  // A flush is applied on its own cycle and stops commits for that cycle. The
  // plan is then one cycle stale, so it is taken again before the next commit.
  logic [SLOTS-1:0] plan_slot;

  always_ff @(posedge clk) begin
    if (rst) begin
      flush_pending <= 1'b0;
      plan_valid    <= 1'b0;
      plan_slot     <= '0;
    end else begin
      flush_pending <= fifo_flush;
      plan_valid    <= tag_valid && !commit && !flush_pending;
      for (int s = 0; s < SLOTS; s++) begin
        plan_slot[s] <= tone_slot == 5'(s);
      end
    end
  end

  // staging credits
  logic [PARTITIONS-1:0][3:0] credits;
  logic [PARTITIONS-1:0]      credit_ready;
  logic [1:0]                 tone_part;

  assign tone_part = tone_slot[1:0];

  for (genvar p = 0; p < PARTITIONS; p++) begin : g_credit
    logic spend;

    assign spend           = commit && tone_part == 2'(p);
    assign credit_ready[p] = credits[p] != '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        credits[p] <= STAGE_CREDITS;
      end else begin
        if (spend && !smp_credit[p]) begin
          credits[p] <= credits[p] - 4'd1;
        end
        if (smp_credit[p] && !spend) begin
          credits[p] <= credits[p] + 4'd1;
        end
      end
    end

    `ifndef SYNTHESIS
    // checked only once armed (kdet_check_arm)
    logic checks_armed;

    kdet_check_arm u_check_arm (
      .clk    (clk),
      .rst    (rst),
      .scan_en(scan_en),
      .armed  (checks_armed)
    );

    always_ff @(posedge clk) begin
      if (checks_armed) begin
        assert (!(smp_credit[p] && !spend && credits[p] == STAGE_CREDITS))
          else $error("partition %0d returned a credit it did not have", p);
      end
    end
    `endif
  end

  // commit
  logic slot_held;
  logic table_flag;
  logic sample_flag;

  assign slot_held   = |(plan_slot & dispatch_hold);
  assign table_flag  = !(|(plan_slot & slot_valid));
  assign sample_flag = tone_length_error || tone_number >= 6'd48;

  assign commit = plan_valid
               && !flush_pending
               && !send_active
               && credit_ready[tone_part]
               && !slot_held
               && (!plan_new_group || log_space[plan_rank]);

  kdet_dispatch_slots u_slots (
    .clk               (clk),
    .rst               (rst),
    .scan_en           (scan_en),
    .commit            (commit),
    .commit_slot       (plan_slot),
    .slot_release_valid(slot_release_valid),
    .slot_release_slot (slot_release_slot),
    .slot_idle         (slot_idle)
  );

  // staging words
  always_ff @(posedge clk) begin
    if (rst) begin
      send_part <= '0;
      smp_valid <= '0;
      smp_first <= 1'b0;
      smp_tag   <= '0;
    end else begin
      smp_first <= commit;
      for (int p = 0; p < PARTITIONS; p++) begin
        smp_valid[p] <= commit ? tone_part == 2'(p) : send_active && send_part == 2'(p);
      end
      if (commit) begin
        send_part <= tone_part;
        smp_tag   <= {tone_eos, tone_eog, plan_order, sample_flag, plan_rank,
                      tone_number, table_flag, tone_slot[4:2]};
      end
    end
  end

  always_ff @(posedge clk) begin
    smp_data <= sample_pair;
  end

endmodule
