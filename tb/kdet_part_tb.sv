// Cycle-level testbench of one kdet_part, driven directly at its pins
module kdet_part_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SLOTS       = 6;
  localparam int SETS        = 4;
  localparam int WORDS       = 16;
  localparam int BEATS       = 6;
  localparam int CREDITS     = 8;
  localparam int MAX_TONES   = 256;
  localparam int MAX_ERRORS  = 20;
  localparam int TONE_CYCLES = 128;
  localparam int RESET_CYCLES = 32;
  // a slot's gain passes after a table write cost at most 9 tone slots
  localparam int RELOAD_CYCLES = 9 * TONE_CYCLES;

  // run settings
  string test_name = "";
  int    seed = 1;
  real   period = 1.0;
  int    watchdog_cycles = 4000;

  // ports of kdet_part
  logic        clk_core = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        reset_done;
  logic [3:0]  scan_out;
  logic        smp_valid = 1'b0;
  logic        smp_first = 1'b0;
  logic [47:0] smp_data = '0;
  logic [15:0] smp_tag = '0;
  logic        smp_credit;
  logic        tw_valid = 1'b0;
  logic [1:0]  tw_target = '0;
  logic [9:0]  tw_addr = '0;
  logic [63:0] tw_data = '0;
  logic        llr_valid;
  logic [63:0] llr_data;
  logic [15:0] llr_tag;
  logic        llr_sat;
  logic        llr_last;
  logic        llr_ready = 1'b1;
  logic        slot_release_valid;
  logic [2:0]  slot_release_slot;

  kdet_part dut (
    .clk_core          (clk_core),
    .rst_core_n        (rst_core_n),
    .reset_done        (reset_done),
    .test_mode         (1'b0),
    .scan_en           (1'b0),
    .scan_in           (4'b0000),
    .scan_out          (scan_out),
    .smp_valid         (smp_valid),
    .smp_first         (smp_first),
    .smp_data          (smp_data),
    .smp_tag           (smp_tag),
    .smp_credit        (smp_credit),
    .tw_valid          (tw_valid),
    .tw_target         (tw_target),
    .tw_addr           (tw_addr),
    .tw_data           (tw_data),
    .llr_valid         (llr_valid),
    .llr_data          (llr_data),
    .llr_tag           (llr_tag),
    .llr_sat           (llr_sat),
    .llr_last          (llr_last),
    .llr_ready         (llr_ready),
    .slot_release_valid(slot_release_valid),
    .slot_release_slot (slot_release_slot)
  );

  // bookkeeping
  int          errors = 0;
  bit          finished = 1'b0;
  longint      cycle = 0;
  int unsigned random_state = 32'h2545_f491;

  function automatic int unsigned random_word();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random_word() % (high - low + 1));
  endfunction

  function automatic void finish_run();
    if (finished) begin
      return;
    end
    finished = 1'b1;
    $display("SUMMARY test=%s seed=%0d tones=%0d records=%0d releases=%0d credits=%0d errors=%0d cycles=%0d",
             test_name, seed, tones_sent, records_done, releases_seen, credits_seen, errors, cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s errors=%0d", test_name, errors);
    end
    $finish;
  endfunction

  function automatic void report(input string what);
    if (finished) begin
      return;
    end
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR cycle %0d test=%s: %s", cycle, test_name, what);
    end
    if (errors == MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  // clock and cycle count
  bit settings_ready = 1'b0;

  initial begin
    wait (settings_ready);
    forever begin
      #(period / 2);
      clk_core = 1'b1;
      #(period / 2);
      clk_core = 1'b0;
    end
  end

  always @(posedge clk_core) begin
    cycle++;
  end

  // Inputs change a quarter period after the rising edge, and the monitor
  // samples the outputs at the falling edge.
  task automatic next_cycle();
    @(posedge clk_core);
    #(period / 4);
  endtask

  // tables of the six local slots
  logic [63:0] h_words [SLOTS][128];
  logic [63:0] g_words [SLOTS][40];
  logic [63:0] config_words [SLOTS];
  int          slot_users [SLOTS];
  int          slot_iterations [SLOTS];
  logic [2:0]  slot_codes [SLOTS][8];
  logic [7:0]  slot_sat [SLOTS];

  function automatic logic [11:0] random_part(input int limit);
    return 12'(random_range(-limit, limit));
  endfunction

  function automatic logic [15:0] random_word16(input int low, input int high);
    return 16'(random_range(low, high));
  endfunction

  // H and G words in the partition layout, with Gram entries of plausible size
  function automatic void make_tables(input int slot, input int users, input int iterations, input int step,
                                      input logic [7:0] sat);
    logic [15:0] diagonal [8];
    logic [31:0] entry [8][8];
    logic [31:0] noise;
    for (int u = 0; u < 8; u++) begin
      diagonal[u] = random_word16(2048, 16384);
    end
    for (int u = 0; u < 8; u++) begin
      for (int v = u; v < 8; v++) begin
        if (u == v) begin
          entry[u][v] = {16'h0000, diagonal[u]};
        end else begin
          entry[u][v] = {random_word16(-1500, 1500), random_word16(-1500, 1500)};
          entry[v][u] = {16'(-$signed(entry[u][v][31:16])), entry[u][v][15:0]};
        end
      end
    end
    for (int u = 0; u < 4; u++) begin
      for (int a = 0; a < 32; a++) begin
        h_words[slot][32*u+a] = {16'h0000, random_part(400), random_part(400), random_part(400), random_part(400)};
      end
      for (int v = 0; v < 8; v++) begin
        g_words[slot][8*u+v] = {entry[u+4][v], entry[u][v]};
      end
    end
    noise = random_range(64, 1024);
    for (int u = 0; u < 8; u++) begin
      g_words[slot][32+u] = {14'h0000, 1'b0, sat[u], noise[15:0], random_word16(256, 16384),
                             16'((1 << 24) / diagonal[u])};
    end
    slot_users[slot] = users;
    slot_iterations[slot] = iterations;
    slot_sat[slot] = sat;
    config_words[slot] = {4'h1, 12'h000, 24'h000000, 8'(step), 2'b00, 2'(iterations), 4'(users), 3'b000, 5'(slot)};
    for (int u = 0; u < 8; u++) begin
      if (u < users) begin
        slot_codes[slot][u] = 3'(random_range(1, 4));
      end else begin
        slot_codes[slot][u] = 3'(random_range(0, 7));
      end
      config_words[slot][24+3*u+:3] = slot_codes[slot][u];
    end
  endfunction

  // table writes
  task automatic table_write(input logic [1:0] target, input int address, input logic [63:0] data);
    tw_valid = 1'b1;
    tw_target = target;
    tw_addr = 10'(address);
    tw_data = data;
    next_cycle();
    tw_valid = 1'b0;
  endtask

  task automatic load_slot(input int slot);
    for (int word = 0; word < 128; word++) begin
      table_write(2'd0, 128 * slot + word, h_words[slot][word]);
    end
    for (int word = 0; word < 40; word++) begin
      table_write(2'd1, 40 * slot + word, g_words[slot][word]);
    end
    table_write(2'd2, slot, config_words[slot]);
  endtask

  task automatic load_all();
    for (int slot = 0; slot < SLOTS; slot++) begin
      load_slot(slot);
    end
  endtask

  // Rewrites H and G words with their own contents while tones run, so that
  // the writes meet the lanes' reads on the single-port macros.
  task automatic rewrite_tables(input int count);
    int slot;
    int word;
    repeat (count) begin
      slot = random_range(0, SLOTS - 1);
      if (random_range(0, 1) == 0) begin
        word = random_range(0, 127);
        table_write(2'd0, 128 * slot + word, h_words[slot][word]);
      end else begin
        word = random_range(0, 39);
        table_write(2'd1, 40 * slot + word, g_words[slot][word]);
      end
      repeat (random_range(0, 3)) begin
        next_cycle();
      end
    end
  endtask

  // sample sets, 16 staging words each
  logic [47:0] stage_words [SETS][WORDS];

  function automatic void make_samples();
    for (int set = 0; set < SETS; set++) begin
      for (int word = 0; word < WORDS; word++) begin
        stage_words[set][word] = {random_part(1500), random_part(1500), random_part(1500), random_part(1500)};
      end
    end
  endfunction

  // tones in flight, in the order sent
  int          tones_sent = 0;
  int          records_done = 0;
  int          releases_seen = 0;
  int          credits_seen = 0;
  int          credits = CREDITS;
  logic [15:0] tone_tag [MAX_TONES];
  int          tone_set [MAX_TONES];
  longint      tone_end [MAX_TONES];
  bit          tone_alone [MAX_TONES];
  longint      record_start [MAX_TONES];

  // reference record of each slot and sample set, from the first tone
  logic [383:0] reference [SLOTS][SETS];
  bit           reference_known [SLOTS][SETS];

  // tag bits 15:4 number the tone, bit 3 marks a tone without tables
  task automatic send_tone(input int slot, input int set, input bit no_tables, input bit alone);
    int tone;
    while (credits == 0) begin
      next_cycle();
    end
    credits--;
    tone = tones_sent;
    tone_tag[tone] = {12'(tone + 1), no_tables, 3'(slot)};
    tone_set[tone] = set;
    tone_alone[tone] = alone;
    for (int word = 0; word < WORDS; word++) begin
      smp_valid = 1'b1;
      smp_first = word == 0;
      if (word == 0) begin
        smp_tag = tone_tag[tone];
      end else begin
        smp_tag = 16'(random_word());
      end
      smp_data = stage_words[set][word];
      if (word == WORDS - 1) begin
        tone_end[tone] = cycle;
        tones_sent++;
      end
      next_cycle();
    end
    smp_valid = 1'b0;
    smp_first = 1'b0;
    smp_data = '0;
  endtask

  task automatic wait_records(input int count);
    longint start;
    start = cycle;
    while (records_done < count && !finished) begin
      if (cycle - start > watchdog_cycles) begin
        report($sformatf("record %0d did not come out within %0d cycles", records_done, watchdog_cycles));
        finish_run();
      end
      next_cycle();
    end
  endtask

  task automatic send_alone(input int slot, input int set, input bit no_tables);
    send_tone(slot, set, no_tables, 1'b1);
    wait_records(tones_sent);
    repeat (64) begin
      next_cycle();
    end
  endtask

  // llr_ready history, as driven in each cycle
  bit ready_history [2];

  // monitor, at the falling edge
  int           beat = 0;
  logic [383:0] record;
  logic [383:0] record_unused;
  logic [15:0]  record_tag;
  bit           record_sat;
  bit           quiet = 1'b0;

  // Bits of the record that must be 0: every LLR of a tone without tables or
  // of a user at or above the user count, and LLRs 2m to 7 of an active user
  // with m bits per dimension.
  function automatic logic [383:0] unused_mask(input int tone);
    int           slot;
    logic [383:0] mask;
    slot = int'(tone_tag[tone][2:0]);
    mask = '0;
    for (int u = 0; u < 8; u++) begin
      for (int b = 0; b < 8; b++) begin
        if (tone_tag[tone][3] || u >= slot_users[slot] || b >= 2 * int'(slot_codes[slot][u])) begin
          mask[6*(8*u+b)+:6] = 6'h3f;
        end
      end
    end
    return mask;
  endfunction

  // unused LLRs, checked on each beat as it leaves
  function automatic void check_unused(input int tone, input int beat_number, input logic [63:0] data,
                                       input logic [383:0] mask);
    logic [63:0] wrong;
    int          first;
    wrong = data & mask[64*beat_number+:64];
    if (wrong == '0) begin
      return;
    end
    first = 0;
    while (!wrong[first]) begin
      first++;
    end
    first = (64 * beat_number + first) / 6;
    report($sformatf("tone %0d slot %0d beat %0d: unused LLR bits %h set, the first in LLR %0d (user %0d, bit %0d)",
                     tone, tone_tag[tone][2:0], beat_number, wrong, first, first / 8, first % 8));
  endfunction

  // Nonzero LLRs seen at each used position, by bits per dimension. Random
  // tables and samples give every position a nonzero LLR within a few tones,
  // so a position that stays 0 is a lost field.
  int used_nonzero [1:4][8];
  int used_records [1:4];

  function automatic void count_used(input int tone);
    int slot;
    int m;
    slot = int'(tone_tag[tone][2:0]);
    if (tone_tag[tone][3]) begin
      return;
    end
    for (int u = 0; u < slot_users[slot]; u++) begin
      m = int'(slot_codes[slot][u]);
      used_records[m]++;
      for (int b = 0; b < 2 * m; b++) begin
        if (record[6*(8*u+b)+:6] != '0) begin
          used_nonzero[m][b]++;
        end
      end
    end
  endfunction

  function automatic void check_used();
    string counts;
    for (int m = 1; m <= 4; m++) begin
      if (used_records[m] == 0) begin
        report($sformatf("no record of an active user with m = %0d", m));
        continue;
      end
      counts = "";
      for (int b = 0; b < 2 * m; b++) begin
        counts = {counts, $sformatf(" %0d", used_nonzero[m][b])};
        if (used_nonzero[m][b] == 0) begin
          report($sformatf("LLR %0d of users with m = %0d was 0 in all %0d records", b, m, used_records[m]));
        end
      end
      $display("LLRs: m = %0d, %0d user records, nonzero at each position:%s", m, used_records[m], counts);
    end
  endfunction

  function automatic void check_record(input int tone);
    int   slot;
    int   set;
    bit   no_tables;
    bit   sat_expected;
    slot = int'(tone_tag[tone][2:0]);
    set = tone_set[tone];
    no_tables = tone_tag[tone][3];
    count_used(tone);

    // saturation of active users only, and never without tables
    sat_expected = 1'b0;
    for (int u = 0; u < slot_users[slot]; u++) begin
      sat_expected |= slot_sat[slot][u];
    end
    sat_expected &= !no_tables;
    if (record_sat != sat_expected) begin
      report($sformatf("tone %0d slot %0d: llr_sat %0b, expected %0b", tone, slot, record_sat, sat_expected));
    end

    // the same tables and samples give the same record
    if (!no_tables) begin
      if (!reference_known[slot][set]) begin
        reference[slot][set] = record;
        reference_known[slot][set] = 1'b1;
      end else if (record !== reference[slot][set]) begin
        report($sformatf("tone %0d slot %0d set %0d: record %h differs from the first one %h", tone, slot, set, record,
                         reference[slot][set]));
      end
    end
  endfunction

  always @(negedge clk_core) begin
    if (settings_ready && !finished && rst_core_n && reset_done === 1'b1) begin
      if ($isunknown({llr_valid, smp_credit, slot_release_valid})) begin
        report("llr_valid, smp_credit or slot_release_valid unknown");
      end

      // A beat leaves only after the registered llr_ready was 1.
      if (llr_valid === 1'b1 && !ready_history[1]) begin
        report("llr_valid without llr_ready two cycles before");
      end

      if (smp_credit === 1'b1) begin
        credits_seen++;
        credits++;
        if (quiet || credits_seen > tones_sent) begin
          report($sformatf("credit %0d returned for %0d tones sent", credits_seen, tones_sent));
        end
      end

      if (slot_release_valid === 1'b1) begin
        if (quiet || releases_seen >= tones_sent) begin
          report("slot release without a tone");
        end else begin
          if (slot_release_slot !== tone_tag[releases_seen][2:0]) begin
            report($sformatf("slot release of local slot %0d for tone %0d of local slot %0d", slot_release_slot,
                             releases_seen, tone_tag[releases_seen][2:0]));
          end
          releases_seen++;
        end
      end

      if (llr_valid === 1'b1) begin
        if (quiet || records_done >= tones_sent) begin
          report($sformatf("LLR beat without a tone: tag %04h", llr_tag));
        end else begin
          if (beat == 0) begin
            record_start[records_done] = cycle;
            record_tag = llr_tag;
            record_sat = llr_sat;
            record_unused = unused_mask(records_done);
            if (releases_seen <= records_done) begin
              report($sformatf("record of tone %0d before its slot release", records_done));
            end
          end else if (llr_tag !== record_tag || llr_sat !== record_sat) begin
            report($sformatf("tag or llr_sat changed at beat %0d: %04h %0b then %04h %0b", beat, record_tag, record_sat,
                             llr_tag, llr_sat));
          end
          if (llr_tag !== tone_tag[records_done]) begin
            report($sformatf("record %0d has tag %04h, expected %04h", records_done, llr_tag, tone_tag[records_done]));
          end
          if (llr_last !== (beat == BEATS - 1)) begin
            report($sformatf("llr_last %0b at beat %0d of record %0d", llr_last, beat, records_done));
          end
          check_unused(records_done, beat, llr_data, record_unused);
          record[64*beat+:64] = llr_data;
          beat++;
          if (beat == BEATS) begin
            check_record(records_done);
            records_done++;
            beat = 0;
          end
        end
      end
    end
    ready_history[1] = ready_history[0];
    ready_history[0] = llr_ready;
  end

  // ready patterns
  bit ready_random = 1'b0;

  always @(posedge clk_core) begin
    #(period / 4);
    if (ready_random) begin
      llr_ready = random_range(0, 99) < 60;
    end else begin
      llr_ready = 1'b1;
    end
  end

  // reset
  task automatic apply_reset(input int length);
    longint start;
    rst_core_n = 1'b0;
    repeat (length) begin
      next_cycle();
    end
    rst_core_n = 1'b1;
    start = cycle;
    while (reset_done !== 1'b1) begin
      if (cycle - start > 100) begin
        report("reset_done did not rise within 100 cycles of the reset's end");
        finish_run();
      end
      next_cycle();
    end
    credits = CREDITS;
    beat = 0;
  endtask

  // An isolated tone leaves one Richardson pass later for each further iteration.
  task automatic check_latency();
    longint latency [4];
    longint pass;
    bit     known [4];
    foreach (known[k]) begin
      known[k] = 1'b0;
    end
    for (int tone = 0; tone < tones_sent; tone++) begin
      int k;
      if (!tone_alone[tone]) begin
        continue;
      end
      k = slot_iterations[tone_tag[tone][2:0]];
      if (!known[k]) begin
        latency[k] = record_start[tone] - tone_end[tone];
        known[k] = 1'b1;
      end else if (record_start[tone] - tone_end[tone] != latency[k]) begin
        report($sformatf("tone %0d with K = %0d left %0d cycles after its last word, the first such tone after %0d",
                         tone, k, record_start[tone] - tone_end[tone], latency[k]));
      end
    end
    if (!(known[1] && known[2] && known[3])) begin
      report("no isolated tone for some iteration count");
      return;
    end
    pass = latency[2] - latency[1];
    $display("timeline: latency from the last staging word to the first beat %0d, %0d and %0d cycles for K = 1, 2, 3",
             latency[1], latency[2], latency[3]);
    if (latency[3] - latency[2] != pass) begin
      report($sformatf("the second pass took %0d cycles and the first %0d", latency[3] - latency[2], pass));
    end
    if (pass <= 32 + 6) begin
      report($sformatf("a pass took %0d cycles, no more than its 32 reads and 6 turnaround cycles", pass));
    end
  endtask

  // A configuration write makes the next tone of its slot wait for the
  // slot's gain passes, within the reload budget.
  task automatic check_reload();
    int     quiet_tone;
    int     reload_tone;
    longint base;
    longint delay;
    quiet_tone = tones_sent - 1;
    base = record_start[quiet_tone] - tone_end[quiet_tone];
    table_write(2'd2, tone_tag[quiet_tone][2:0], config_words[tone_tag[quiet_tone][2:0]]);
    send_tone(tone_tag[quiet_tone][2:0], 0, 1'b0, 1'b0);
    reload_tone = tones_sent - 1;
    wait_records(tones_sent);
    delay = record_start[reload_tone] - tone_end[reload_tone];
    $display("timeline: a tone after a configuration write left %0d cycles after its last word, %0d without", delay, base);
    if (delay <= base || delay > base + RELOAD_CYCLES) begin
      report($sformatf("a tone after a configuration write took %0d cycles, not more than %0d and at most %0d",
                       delay, base, base + RELOAD_CYCLES));
    end
    repeat (64) begin
      next_cycle();
    end
  endtask

  // back-to-back tones of one slot leave exactly one tone slot apart
  task automatic check_rate(input int first, input int count);
    for (int tone = first + 1; tone < first + count; tone++) begin
      if (record_start[tone] - record_start[tone-1] != TONE_CYCLES) begin
        report($sformatf("tones %0d and %0d left %0d cycles apart, not %0d", tone - 1, tone,
                         record_start[tone] - record_start[tone-1], TONE_CYCLES));
      end
    end
    $display("timeline: %0d back-to-back tones, one every %0d cycles", count,
             (record_start[first+count-1] - record_start[first]) / (count - 1));
  endtask

  task automatic test_timeline();
    int first;

    // slots 0 to 2 differ only in the iteration count
    make_tables(0, 8, 1, 8'h80, 8'h00);
    for (int slot = 1; slot < 3; slot++) begin
      make_tables(slot, 8, slot + 1, 8'h80, 8'h00);
      h_words[slot] = h_words[0];
      g_words[slot] = g_words[0];
      slot_codes[slot] = slot_codes[0];
      for (int u = 0; u < 8; u++) begin
        config_words[slot][24+3*u+:3] = slot_codes[0][u];
      end
    end
    make_tables(3, 3, 2, 8'h60, 8'h20);
    make_tables(4, 5, 3, 8'hA0, 8'h04);
    make_tables(5, 8, 1, 8'hC0, 8'h01);
    make_samples();

    apply_reset(RESET_CYCLES);
    load_all();
    // every slot's gain passes are done within their budget
    repeat (SLOTS * RELOAD_CYCLES) begin
      next_cycle();
    end

    // one tone at a time
    for (int slot = 0; slot < SLOTS; slot++) begin
      send_alone(slot, slot % SETS, 1'b0);
    end
    send_alone(5, 1, 1'b1);
    send_alone(2, 0, 1'b0);
    check_latency();
    check_reload();

    // back-to-back tones of one slot, then of all six
    first = tones_sent;
    for (int tone = 0; tone < 12; tone++) begin
      send_tone(2, tone % SETS, 1'b0, 1'b0);
    end
    wait_records(tones_sent);
    check_rate(first, 12);
    for (int tone = 0; tone < 24; tone++) begin
      send_tone(tone % SLOTS, random_range(0, SETS - 1), random_range(0, 7) == 0, 1'b0);
    end
    wait_records(tones_sent);

    // stalls and table writes that meet the lanes' reads
    ready_random = 1'b1;
    fork
      for (int tone = 0; tone < 24; tone++) begin
        send_tone(random_range(0, SLOTS - 1), random_range(0, SETS - 1), 1'b0, 1'b0);
      end
      rewrite_tables(400);
    join
    wait_records(tones_sent);
    ready_random = 1'b0;

    // a reset in mid-traffic drops every tone in the partition
    for (int tone = 0; tone < 6; tone++) begin
      send_tone(tone % SLOTS, tone % SETS, 1'b0, 1'b0);
    end
    repeat (random_range(100, 400)) begin
      next_cycle();
    end
    quiet = 1'b1;
    tones_sent = records_done;
    releases_seen = records_done;
    credits_seen = records_done;
    apply_reset(RESET_CYCLES);
    repeat (600) begin
      next_cycle();
    end
    quiet = 1'b0;
    load_all();
    for (int tone = 0; tone < 6; tone++) begin
      send_tone(tone % SLOTS, tone % SETS, 1'b0, 1'b0);
    end
    wait_records(tones_sent);
    repeat (200) begin
      next_cycle();
    end
    if (credits_seen != tones_sent || releases_seen != tones_sent) begin
      report($sformatf("%0d tones sent, %0d credits and %0d slot releases returned", tones_sent, credits_seen,
                       releases_seen));
    end
    check_used();
  endtask

  // last resort behind the per-record watchdog
  initial begin
    wait (settings_ready);
    repeat (60000) begin
      @(posedge clk_core);
    end
    report("time limit of 60000 cycles reached");
    finish_run();
  end

  initial begin
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period));
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    void'(random_word());
    foreach (reference_known[slot, set]) begin
      reference_known[slot][set] = 1'b0;
    end
    foreach (ready_history[i]) begin
      ready_history[i] = 1'b1;
    end
    settings_ready = 1'b1;
    case (test_name)
      "timeline": test_timeline();
      default:    report($sformatf("unknown test '%s'", test_name));
    endcase
    finish_run();
  end

endmodule
