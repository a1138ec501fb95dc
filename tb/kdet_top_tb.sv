// Self-checking testbench of kdet_top
module kdet_top_tb;

  timeunit 1ns;
  timeprecision 1ps;

  localparam int SMP_LINES   = 65536;
  localparam int CHEST_LINES = 8192;
  localparam int LLR_LINES   = 32768;
  localparam int BEATS       = 6;
  localparam int MAX_TONES   = LLR_LINES / BEATS;
  localparam int MAX_ROUNDS  = 2048;
  localparam int MAX_ERRORS  = 20;
  localparam int TONE_BEATS_IN = 12;
  localparam int MAX_SCHEDULE = 512;
  localparam int PART_TONE_CYCLES = 128;
  localparam int PASS_CYCLES = 9 * PART_TONE_CYCLES;

  typedef enum int {CHECK_OFF, CHECK_EXACT, CHECK_LOOSE, CHECK_PICKED, CHECK_HOLD} check_mode_t;
  typedef enum int {READY_ALWAYS, READY_RANDOM, READY_STALLS} ready_mode_t;
  typedef enum int {RESET_SMP, RESET_CORE, RESET_BOTH} reset_kind_t;
  typedef enum int {FROM_CASE, FROM_PROBE, FROM_PICKED, FROM_SEGMENT} smp_source_t;

  // run settings
  string  test_name = "";
  string  case_root = "tests/cases";
  string  case_name = "";
  int     seed = 1;
  real    core_period = 1.0;
  real    smp_period = 2.0345;
  // reset lengths and port timing, in edges of the named clock counted
  // from the first edge after the pin changes
  int     core_reset_cycles = 32;
  int     smp_reset_cycles = 24;
  int     chest_low_edge = 5;
  int     llr_low_edge = 5;
  int     smp_low_edge = 5;
  int     smp_low_edge_core = 8;
  int     smp_ready_edge_core = 7;
  int     smp_ready_edge = 6;
  int     chest_ready_edge = 13;
  int     chest_burst_limit = 3;
  int     smp_sweeps = 32;
  int     core_sweeps = 4;
  int     both_sweeps = 4;
  int     random_resets = 6;
  int     sweep_window = 64;
  int     quiet_cycles = 2000;
  int     watchdog_cycles = 40000;
  int     settle_cycles = 1000;
  int     interval_limit = 32;
  localparam longint SYMBOL_CYCLES = 35714;
  ready_mode_t ready_mode = READY_RANDOM;

  // ports of kdet_top
  logic        clk_core = 1'b0;
  logic        clk_smp = 1'b0;
  logic        rst_core_n = 1'b0;
  logic        rst_smp_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;
  logic [63:0] s_smp_tdata = '0;
  logic [12:0] s_smp_tuser = '0;
  logic        s_smp_tlast = 1'b0;
  logic        s_smp_tvalid = 1'b0;
  logic        s_smp_tready;
  logic [63:0] s_chest_tdata = '0;
  logic        s_chest_tlast = 1'b0;
  logic        s_chest_tvalid = 1'b0;
  logic        s_chest_tready;
  logic [63:0] m_llr_tdata;
  logic [16:0] m_llr_tuser;
  logic        m_llr_tlast;
  logic        m_llr_tvalid;
  logic        m_llr_tready = 1'b1;

  kdet_top dut (
    .clk_core      (clk_core),
    .clk_smp       (clk_smp),
    .rst_core_n    (rst_core_n),
    .rst_smp_n     (rst_smp_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_smp_tdata   (s_smp_tdata),
    .s_smp_tuser   (s_smp_tuser),
    .s_smp_tlast   (s_smp_tlast),
    .s_smp_tvalid  (s_smp_tvalid),
    .s_smp_tready  (s_smp_tready),
    .s_chest_tdata (s_chest_tdata),
    .s_chest_tlast (s_chest_tlast),
    .s_chest_tvalid(s_chest_tvalid),
    .s_chest_tready(s_chest_tready),
    .m_llr_tdata   (m_llr_tdata),
    .m_llr_tuser   (m_llr_tuser),
    .m_llr_tlast   (m_llr_tlast),
    .m_llr_tvalid  (m_llr_tvalid),
    .m_llr_tready  (m_llr_tready)
  );

  // protocol monitors
  logic   checks_armed = 1'b0;
  int     smp_protocol_errors;
  int     chest_protocol_errors;
  int     llr_protocol_errors;
  longint smp_transfers;
  longint chest_transfers;
  longint llr_transfers;

  kdet_tb_axis_monitor #(.NAME("s_smp"), .USER_WIDTH(13)) smp_monitor (
    .clk      (clk_smp),
    .armed    (checks_armed),
    .in_reset (!rst_smp_n),
    .tvalid   (s_smp_tvalid),
    .tready   (s_smp_tready),
    .tlast    (s_smp_tlast),
    .tuser    (s_smp_tuser),
    .tdata    (s_smp_tdata),
    .errors   (smp_protocol_errors),
    .transfers(smp_transfers)
  );

  kdet_tb_axis_monitor #(.NAME("s_chest"), .USER_WIDTH(1)) chest_monitor (
    .clk      (clk_core),
    .armed    (checks_armed),
    .in_reset (!rst_core_n),
    .tvalid   (s_chest_tvalid),
    .tready   (s_chest_tready),
    .tlast    (s_chest_tlast),
    .tuser    (1'b0),
    .tdata    (s_chest_tdata),
    .errors   (chest_protocol_errors),
    .transfers(chest_transfers)
  );

  kdet_tb_axis_monitor #(.NAME("m_llr"), .USER_WIDTH(17)) llr_monitor (
    .clk      (clk_core),
    .armed    (checks_armed),
    .in_reset (!rst_core_n),
    .tvalid   (m_llr_tvalid),
    .tready   (m_llr_tready),
    .tlast    (m_llr_tlast),
    .tuser    (m_llr_tuser),
    .tdata    (m_llr_tdata),
    .errors   (llr_protocol_errors),
    .transfers(llr_transfers)
  );

  // case data
  logic [31:0] counts [0:7];
  logic [87:0] smp_lines [0:SMP_LINES-1];
  logic [75:0] chest_lines [0:CHEST_LINES-1];
  logic [75:0] chest2_lines [0:CHEST_LINES-1];
  logic [31:0] chest2_at [0:CHEST_LINES-1];
  logic [83:0] llr_lines [0:LLR_LINES-1];
  logic [83:0] alt_lines [0:LLR_LINES-1];
  int          tone_total = 0;
  bit          slot_touched [0:31];
  bit          slot_switched [0:31];

  // bookkeeping
  int          errors = 0;
  bit          finished = 1'b0;
  longint      core_cycle = 0;
  longint      smp_cycle = 0;
  int          epoch = 0;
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

  // a point inside a cycle, clear of both clock edges
  function automatic real random_phase();
    return 0.1 + 0.8 * real'(random_word() % 1000) / 1000.0;
  endfunction

  function automatic real now_ns();
    return $realtime;
  endfunction

  function automatic void report(input string what);
    if (finished) begin
      return;
    end
    errors++;
    if (errors <= MAX_ERRORS) begin
      $display("ERROR %0.3f ns test=%s case=%s: %s", now_ns(), test_name, case_name, what);
    end
    if (errors == MAX_ERRORS) begin
      finish_run();
    end
  endfunction

  function automatic void finish_run();
    int protocol;
    if (finished) begin
      return;
    end
    finished = 1'b1;
    protocol = smp_protocol_errors + chest_protocol_errors + llr_protocol_errors;
    $display("SUMMARY test=%s case=%s seed=%0d tones=%0d/%0d loose_tones=%0d resets=%0d/%0d/%0d beats=%0d/%0d/%0d protocol_errors=%0d errors=%0d core_cycles=%0d",
             test_name, case_name, seed, expected_tone, tone_total, loose_tones, resets_done[RESET_SMP],
             resets_done[RESET_CORE], resets_done[RESET_BOTH], smp_transfers, chest_transfers, llr_transfers,
             protocol, errors, core_cycle);
    $display("FIGURE cycles %0d", core_cycle);
    if (errors == 0 && protocol == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test=%s case=%s errors=%0d protocol_errors=%0d", test_name, case_name, errors, protocol);
    end
    $finish;
  endfunction

  function automatic void fail_now(input string what);
    report(what);
    finish_run();
  endfunction

  // case loading
  task automatic load_case();
    string folder;
    int    smp_count;
    int    chest_count;
    int    llr_count;
    folder = {case_root, "/", case_name};
    foreach (counts[i]) begin
      counts[i] = '1;
    end
    $readmemh({folder, "/counts.hex"}, counts);
    if (counts[7] === '1 || counts[0] === '1 || counts[1] === '1 || counts[2] === '1) begin
      fail_now($sformatf("cannot read %s/counts.hex", folder));
    end
    smp_count = int'(counts[0]);
    chest_count = int'(counts[1]);
    llr_count = int'(counts[2]);
    tone_total = int'(counts[7]);
    if (smp_count < 1 || smp_count > SMP_LINES || chest_count > CHEST_LINES || llr_count > LLR_LINES
        || counts[5] > CHEST_LINES || counts[6] > LLR_LINES) begin
      fail_now($sformatf("%s/counts.hex gives sizes beyond the bench's tables", folder));
    end
    if (llr_count != BEATS * tone_total) begin
      fail_now($sformatf("%s: llr.hex holds %0d lines for %0d tones", folder, llr_count, tone_total));
    end
    if (counts[6] != 0 && counts[6] != counts[2]) begin
      fail_now($sformatf("%s: llr_alt.hex and llr.hex differ in length", folder));
    end

    // The last line of each file is preset, so that a short file shows.
    smp_lines[smp_count-1] = '1;
    $readmemh({folder, "/smp.hex"}, smp_lines, 0, smp_count - 1);
    if (smp_lines[smp_count-1] === '1) begin
      fail_now($sformatf("%s/smp.hex is shorter than counts.hex says", folder));
    end
    if (chest_count > 0) begin
      chest_lines[chest_count-1] = '1;
      $readmemh({folder, "/chest.hex"}, chest_lines, 0, chest_count - 1);
      if (chest_lines[chest_count-1] === '1) begin
        fail_now($sformatf("%s/chest.hex is shorter than counts.hex says", folder));
      end
    end
    if (llr_count > 0) begin
      llr_lines[llr_count-1] = '1;
      $readmemh({folder, "/llr.hex"}, llr_lines, 0, llr_count - 1);
      if (llr_lines[llr_count-1] === '1) begin
        fail_now($sformatf("%s/llr.hex is shorter than counts.hex says", folder));
      end
    end
    if (counts[5] > 0) begin
      chest2_lines[counts[5]-1] = '1;
      $readmemh({folder, "/chest2.hex"}, chest2_lines, 0, int'(counts[5]) - 1);
      if (chest2_lines[counts[5]-1] === '1) begin
        fail_now($sformatf("%s/chest2.hex is shorter than counts.hex says", folder));
      end
      chest2_at[counts[5]-1] = '1;
      $readmemh({folder, "/chest2_at.hex"}, chest2_at, 0, int'(counts[5]) - 1);
      if (chest2_at[counts[5]-1] === '1) begin
        fail_now($sformatf("%s/chest2_at.hex is shorter than counts.hex says", folder));
      end
      if (chest2_at[0] != counts[4]) begin
        fail_now($sformatf("%s/chest2_at.hex does not start at the beat that counts.hex gives", folder));
      end
    end
    if (counts[6] > 0) begin
      alt_lines[counts[6]-1] = '1;
      $readmemh({folder, "/llr_alt.hex"}, alt_lines, 0, int'(counts[6]) - 1);
      if (alt_lines[counts[6]-1] === '1) begin
        fail_now($sformatf("%s/llr_alt.hex is shorter than counts.hex says", folder));
      end
    end

    // every expected tone is six beats with tlast on the sixth
    for (int line = 0; line < llr_count; line++) begin
      if (llr_lines[line][64] != (line % BEATS == BEATS - 1)) begin
        fail_now($sformatf("%s/llr.hex line %0d has tlast out of place", folder, line));
      end
    end

    // Slots that the second channel-estimate stream writes may switch to llr_alt.hex.
    foreach (slot_touched[slot]) begin
      slot_touched[slot] = 1'b0;
    end
    begin
      bit header = 1'b1;
      for (int line = 0; line < int'(counts[5]); line++) begin
        if (header && chest2_lines[line][63:60] inside {4'h1, 4'h2}) begin
          slot_touched[chest2_lines[line][4:0]] = 1'b1;
        end
        header = chest2_lines[line][64];
      end
    end
    probe_user = smp_lines[0][77:65] | 13'h1800;
    $display("case %s: %0d sample beats, %0d channel-estimate beats, %0d tones, wait %0d cycles, second stream %0d beats",
             folder, smp_count, chest_count, tone_total, counts[3], counts[5]);
  endtask

  // channel-estimate source, clk_core
  bit     chest_active = 1'b0;
  bit     chest_second = 1'b0;
  bit     chest_presenting = 1'b0;
  int     chest_index = 0;
  int     chest_count = 0;
  int     chest_gap_left = 0;
  longint chest_present_cycle = 0;
  bit     chest2_request = 1'b0;
  bit     chest2_started = 1'b0;
  bit     chest2_done = 1'b0;
  bit     chest_first_pending = 1'b0;
  longint chest_release_cycle = 0;
  int     chest_first_min = 0;
  int     chest_first_max = 0;
  int     chest_run = 0;
  longint chest_taken_cycle = 0;

  function automatic logic [75:0] chest_line(input int index);
    return chest_second ? chest2_lines[index] : chest_lines[index];
  endfunction

  function automatic void present_chest();
    logic [75:0] line;
    line = chest_line(chest_index);
    s_chest_tdata = line[63:0];
    s_chest_tlast = line[64];
    s_chest_tvalid = 1'b1;
    chest_presenting = 1'b1;
    chest_present_cycle = core_cycle;
  endfunction

  function automatic void start_chest(input bit second, input bit at_once);
    chest_second = second;
    chest_index = 0;
    chest_count = second ? int'(counts[5]) : int'(counts[1]);
    chest_presenting = 1'b0;
    chest_active = chest_count > 0;
    chest_gap_left = chest_active ? int'(chest_line(0)[75:65]) : 0;
    if (at_once && chest_active) begin
      chest_gap_left = 0;
      present_chest();
    end
  endfunction

  function automatic void stop_chest();
    chest_active = 1'b0;
    chest_presenting = 1'b0;
    s_chest_tvalid = 1'b0;
    chest_first_pending = 1'b0;
  endfunction

  function automatic void drive_chest();
    if (chest2_request && !chest2_started && !chest_active) begin
      chest2_started = 1'b1;
      start_chest(1'b1, 1'b0);
    end
    if (!chest_presenting) begin
      s_chest_tvalid = 1'b0;
      if (chest_active && !(chest_second && longint'(chest2_at[chest_index]) > smp_reached)) begin
        if (chest_gap_left > 0) begin
          chest_gap_left--;
        end else begin
          present_chest();
        end
      end
    end
  endfunction

  function automatic void chest_accepted();
    int latency;
    chest_presenting = 1'b0;
    chest_taken_cycle = core_cycle;
    if (chest_first_pending) begin
      chest_first_pending = 1'b0;
      latency = int'(core_cycle - chest_release_cycle) + 1;
      note_first_access("s_chest", latency, chest_ready_edge, chest_ready_edge + 1, chest_first_min, chest_first_max);
    end
    chest_index++;
    if (chest_index >= chest_count) begin
      chest_active = 1'b0;
      if (chest_second) begin
        chest2_done = 1'b1;
      end
    end else begin
      chest_gap_left = int'(chest_line(chest_index)[75:65]);
    end
  endfunction

  // The first beat after a reset is presented from the release on, so the
  // edge that takes it is the first edge with tready set.
  function automatic void note_first_access(input string port, input int latency, input int earliest, input int latest,
                                            inout int low, inout int high);
    if (low == 0 || latency < low) begin
      low = latency;
    end
    if (latency > high) begin
      high = latency;
    end
    if (latency < earliest || latency > latest) begin
      report($sformatf("%s took its first beat at edge %0d after its reset ended, outside %0d to %0d",
                       port, latency, earliest, latest));
    end
  endfunction

  // sample source, clk_smp
  bit          smp_active = 1'b0;
  bit          smp_presenting = 1'b0;
  smp_source_t smp_source = FROM_CASE;
  int          smp_index = 0;
  int          smp_gap_left = 0;
  real         smp_present_time = 0.0;
  bit          smp_in_tone = 1'b0;
  bit          smp_stop_after_tone = 1'b0;
  longint      tone_first_beats = 0;
  longint      stream_beats = 0;
  bit          stream_fresh_tone_sent = 1'b0;
  bit          smp_first_pending = 1'b0;
  longint      smp_release_cycle = 0;
  int          smp_first_min = 0;
  int          smp_first_max = 0;
  int          smp_first_slack = 0;
  logic [12:0] probe_user = '0;
  bit          probe_sent = 1'b0;
  int          picked_count = 0;
  int          picked_sent = 0;
  int          picked_line [0:1];
  logic [12:0] picked_user [0:1];
  int          probe_epoch = -1;
  int          probes_seen = 0;
  longint      smp_reached = -1;
  int          segment_end = 0;

  // first beat of each tone, edge and wait
  longint      tone_taken_cycle [0:MAX_TONES-1];
  int          tone_taken_wait [0:MAX_TONES-1];

  function automatic void present_smp();
    logic [87:0] line;
    line = smp_lines[smp_source == FROM_PICKED ? picked_line[picked_sent] + smp_index : smp_index];
    s_smp_tdata = line[63:0];
    if (smp_source == FROM_CASE) begin
      s_smp_tlast = line[64];
      s_smp_tuser = line[77:65];
      if (smp_index == int'(counts[4]) && counts[5] > 0) begin
        chest2_request = 1'b1;
      end
      if (smp_index > smp_reached) begin
        smp_reached = smp_index;
      end
    end else if (smp_source == FROM_PICKED) begin
      s_smp_tlast = smp_index == TONE_BEATS_IN - 1;
      s_smp_tuser = picked_user[picked_sent];
    end else if (smp_source == FROM_SEGMENT) begin
      s_smp_tlast = line[64];
      s_smp_tuser = line[77:65];
    end else begin
      s_smp_tlast = smp_index == TONE_BEATS_IN - 1;
      s_smp_tuser = probe_user;
    end
    s_smp_tvalid = 1'b1;
    smp_presenting = 1'b1;
    smp_present_time = now_ns();
  endfunction

  function automatic void start_stream(input bit at_once);
    smp_source = FROM_CASE;
    smp_index = 0;
    smp_presenting = 1'b0;
    smp_stop_after_tone = 1'b0;
    smp_active = 1'b1;
    stream_beats = 0;
    stream_fresh_tone_sent = 1'b0;
    chest2_request = 1'b0;
    chest2_started = 1'b0;
    chest2_done = 1'b0;
    smp_reached = -1;
    smp_gap_left = int'(smp_lines[0][86:78]);
    if (at_once) begin
      smp_gap_left = 0;
      present_smp();
    end
  endfunction

  // A probe tone is the case's first tone marked as the end of its group and
  // of the symbol, so that it closes whatever round it lands in.
  function automatic void start_probe(input bit at_once);
    smp_source = FROM_PROBE;
    smp_index = 0;
    smp_presenting = 1'b0;
    smp_stop_after_tone = 1'b0;
    smp_active = 1'b1;
    smp_gap_left = 0;
    probe_sent = 1'b1;
    probe_epoch = epoch;
    if (at_once) begin
      present_smp();
    end
  endfunction

  // The rest of a tone that a core reset interrupts is dropped, and so would
  // be a probe that the reset catches, so the probe waits for the release.
  function automatic void probe_or_wait();
    if (rst_core_n) begin
      start_probe(1'b0);
    end else begin
      smp_active = 1'b0;
      smp_stop_after_tone = 1'b0;
    end
  endfunction

  function automatic void stop_smp();
    smp_active = 1'b0;
    smp_presenting = 1'b0;
    smp_in_tone = 1'b0;
    smp_stop_after_tone = 1'b0;
    s_smp_tvalid = 1'b0;
    smp_first_pending = 1'b0;
  endfunction

  function automatic void drive_smp();
    if (!smp_presenting) begin
      s_smp_tvalid = 1'b0;
      if (smp_active) begin
        if (smp_gap_left > 0) begin
          smp_gap_left--;
        end else begin
          present_smp();
        end
      end
    end
  endfunction

  function automatic void smp_accepted();
    int latency;
    smp_presenting = 1'b0;
    if (smp_first_pending) begin
      smp_first_pending = 1'b0;
      latency = int'(smp_cycle - smp_release_cycle) + 1;
      note_first_access("s_smp", latency, smp_ready_edge + 1, smp_ready_edge + 1 + smp_first_slack,
                        smp_first_min, smp_first_max);
    end
    if (!smp_in_tone) begin
      if (tone_first_beats < MAX_TONES) begin
        tone_taken_cycle[tone_first_beats] = smp_cycle;
        tone_taken_wait[tone_first_beats] = int'((now_ns() - smp_present_time) / smp_period);
      end
      tone_first_beats++;
      if (smp_source == FROM_CASE && smp_stop_after_tone && rst_core_n) begin
        held_allowed = 1'b1;
        held_user = s_smp_tuser;
      end
    end
    smp_in_tone = !s_smp_tlast;
    smp_index++;
    if (smp_source == FROM_CASE) begin
      stream_beats++;
      if (s_smp_tlast) begin
        stream_fresh_tone_sent = 1'b1;
      end
      if (s_smp_tlast && smp_stop_after_tone) begin
        probe_or_wait();
      end else if (smp_index >= int'(counts[0])) begin
        smp_active = 1'b0;
      end else begin
        smp_gap_left = int'(smp_lines[smp_index][86:78]);
      end
    end else if (smp_source == FROM_PICKED) begin
      if (smp_index >= TONE_BEATS_IN) begin
        smp_index = 0;
        picked_sent++;
        smp_active = picked_sent < picked_count;
      end
    end else if (smp_source == FROM_SEGMENT) begin
      if (smp_index >= segment_end) begin
        smp_active = 1'b0;
      end else begin
        smp_gap_left = int'(smp_lines[smp_index][86:78]);
      end
    end else if (smp_index >= TONE_BEATS_IN) begin
      if (smp_stop_after_tone) begin
        probe_or_wait();
      end else begin
        smp_active = 1'b0;
      end
    end
  endfunction

  // LLR sink and checker, clk_core
  check_mode_t check_mode = CHECK_OFF;
  int          expected_tone = 0;
  bit          waiting_fresh = 1'b0;
  logic [83:0] tone_beats [0:BEATS-1];
  int          beat_count = 0;
  int          loose_tones = 0;
  bit          core_released = 1'b0;
  bit          held_allowed = 1'b0;
  logic [12:0] held_user = '0;
  longint      tone_done_cycle [0:MAX_TONES-1];
  int          output_idle = 0;
  int          output_wait = 0;
  int          ready_run = 0;
  bit          ready_level = 1'b1;
  int          stall_countdown = 1500;
  int          long_stalls = 0;
  bit          ready_held = 1'b0;
  bit          held_active = 1'b0;
  bit          llr_held = 1'b0;

  // random tready in runs, and for READY_STALLS a stall of thousands of
  // cycles after every few thousand cycles of traffic
  function automatic bit next_ready();
    if (ready_held) begin
      return 1'b0;
    end
    if (llr_held) begin
      return 1'b0;
    end
    if (ready_mode == READY_ALWAYS) begin
      return 1'b1;
    end
    if (ready_run == 0) begin
      if (ready_mode == READY_STALLS && stall_countdown <= 0 && long_stalls < 4) begin
        ready_level = 1'b0;
        ready_run = random_range(1000, 5000);
        stall_countdown = random_range(1500, 4000);
        long_stalls++;
      end else begin
        ready_level = random_range(0, 99) < 70;
        ready_run = ready_level ? random_range(1, 40) : random_range(1, 12);
      end
    end
    ready_run--;
    if (stream_beats > 0) begin
      stall_countdown--;
    end
    return ready_level;
  endfunction

  function automatic bit tone_equals(input bit alternative, input int tone);
    if (beat_count != BEATS) begin
      return 1'b0;
    end
    for (int beat = 0; beat < BEATS; beat++) begin
      if (tone_beats[beat] !== (alternative ? alt_lines[tone*BEATS+beat] : llr_lines[tone*BEATS+beat])) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic string describe(input logic [83:0] line);
    return $sformatf("tuser %05h tlast %b tdata %016h", line[81:65], line[64], line[63:0]);
  endfunction

  function automatic logic [83:0] expected_line(input bit alternative, input int line);
    return alternative ? alt_lines[line] : llr_lines[line];
  endfunction

  function automatic string user_llrs(input logic [383:0] record, input int user);
    string text;
    int    value;
    text = "";
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      value = int'($signed(record[6*(8*user+bit_index) +: 6]));
      if (bit_index > 0) begin
        text = {text, " "};
      end
      text = {text, $sformatf("%0d", value)};
    end
    return text;
  endfunction

  // The first beat that differs, and the users whose LLRs differ with the
  // first of them in full.
  function automatic void report_mismatch(input int tone, input bit alternative, input string which);
    logic [83:0]  expected;
    logic [383:0] wanted;
    logic [383:0] got;
    int           beat;
    int           first_user;
    string        users;
    beat = 0;
    while (beat < beat_count - 1 && tone_beats[beat] === expected_line(alternative, tone*BEATS+beat)) begin
      beat++;
    end
    expected = expected_line(alternative, tone*BEATS+beat);
    got = 'x;
    for (int index = 0; index < BEATS; index++) begin
      wanted[64*index +: 64] = expected_line(alternative, tone*BEATS+index)[63:0];
      if (index < beat_count) begin
        got[64*index +: 64] = tone_beats[index][63:0];
      end
    end
    users = "";
    first_user = -1;
    for (int user = 0; user < 8; user++) begin
      if (got[48*user +: 48] !== wanted[48*user +: 48]) begin
        if (first_user >= 0) begin
          users = {users, ","};
        end else begin
          first_user = user;
        end
        users = {users, $sformatf("%0d", user)};
      end
    end
    if (first_user >= 0) begin
      users = $sformatf("LLRs of users %s differ, user %0d expected [%s] got [%s]", users, first_user,
                        user_llrs(wanted, first_user), user_llrs(got, first_user));
    end else begin
      users = "LLRs equal";
    end
    report($sformatf("tone %0d (slot %0d tone %0d) %s: %s; beat %0d expected %s, got %s", tone, expected[69:65], expected[75:70], which,
                     users, beat, describe(expected), describe(tone_beats[beat])));
  endfunction

  function automatic void check_exact();
    int slot;
    bit old_match;
    bit new_match;
    if (expected_tone >= tone_total) begin
      report($sformatf("tone beyond the %0d expected: %s", tone_total, describe(tone_beats[0])));
      return;
    end
    slot = int'(llr_lines[expected_tone*BEATS][69:65]);
    old_match = tone_equals(1'b0, expected_tone);
    if (counts[6] == 0 || !slot_touched[slot]) begin
      if (!old_match) begin
        report_mismatch(expected_tone, 1'b0, "differs");
      end
    end else begin
      new_match = tone_equals(1'b1, expected_tone);
      if (slot_switched[slot] && !new_match) begin
        report_mismatch(expected_tone, 1'b1, "differs from llr_alt.hex, which the slot already followed");
      end else if (!old_match && !new_match) begin
        report_mismatch(expected_tone, 1'b0, "matches neither llr.hex nor llr_alt.hex");
      end else if (new_match && !old_match) begin
        slot_switched[slot] = 1'b1;
      end
    end
    tone_done_cycle[expected_tone] = core_cycle;
    expected_tone++;
  endfunction

  function automatic bit matches_some_tone();
    for (int tone = 0; tone < tone_total; tone++) begin
      if (llr_lines[tone*BEATS][75:65] == tone_beats[0][75:65]) begin
        bit same = 1'b1;
        for (int beat = 0; beat < BEATS; beat++) begin
          if (llr_lines[tone*BEATS+beat][63:0] !== tone_beats[beat][63:0]) begin
            same = 1'b0;
          end
        end
        if (same) begin
          return 1'b1;
        end
      end
    end
    return 1'b0;
  endfunction

  // Around a reset only whole tones with the stated content may come out.
  function automatic void check_loose();
    logic [16:0] user;
    bit          zero;
    if (held_active) begin
      check_held();
      return;
    end
    user = tone_beats[0][81:65];
    if (waiting_fresh && stream_fresh_tone_sent && tone_equals(1'b0, 0)) begin
      check_mode = CHECK_EXACT;
      waiting_fresh = 1'b0;
      tone_done_cycle[0] = core_cycle;
      expected_tone = 1;
      return;
    end
    loose_tones++;
    if (beat_count != BEATS) begin
      report($sformatf("partial tone of %0d beats near a reset: %s", beat_count, describe(tone_beats[0])));
      return;
    end
    // A core reset drops every tone in the core and the rest of the tone at
    // the sample port. Only probe tones can follow it, and a tone that was
    // waiting at the port with none of its beats taken before the reset.
    if (user[12:0] == {2'b11, probe_user[10:0]}) begin
      probes_seen++;
    end
    if (core_released && (user[14:13] != 2'b10
        || user[12:0] != {2'b11, probe_user[10:0]} && !(held_allowed && user[12:0] == held_user))) begin
      report($sformatf("tone other than a probe with the table flag after the core reset: %s", describe(tone_beats[0])));
    end
    if (user[14]) begin
      zero = 1'b1;
      for (int beat = 0; beat < BEATS; beat++) begin
        zero &= tone_beats[beat][63:0] == '0;
      end
      if (!zero) begin
        report($sformatf("tone with the table flag has LLRs that are not 0: %s", describe(tone_beats[0])));
      end
    end else if (user[13]) begin
      report($sformatf("tone with the sample flag near a reset, so a partial tone went through: %s", describe(tone_beats[0])));
    end else if (!matches_some_tone()) begin
      report($sformatf("tone near a reset matches no tone of the case: %s", describe(tone_beats[0])));
    end
  endfunction

  // Picked tones come out in the order sent, each with the LLRs of its tone
  // in the case and the tag it was sent with.
  int          picked_done = 0;
  int          picked_tone [0:1];
  logic [16:0] picked_expected [0:1];
  longint      picked_cycle [0:1];
  longint      first_beat_cycle = 0;

  function automatic void check_picked();
    logic [83:0] expected;
    if (picked_done >= picked_count) begin
      report($sformatf("tone beyond the %0d picked: %s", picked_count, describe(tone_beats[0])));
      return;
    end
    for (int beat = 0; beat < beat_count; beat++) begin
      expected = llr_lines[picked_tone[picked_done]*BEATS+beat];
      expected[81:65] = picked_expected[picked_done];
      if (tone_beats[beat] !== expected) begin
        report($sformatf("picked tone %0d beat %0d: expected %s, got %s", picked_done, beat, describe(expected),
                         describe(tone_beats[beat])));
        break;
      end
    end
    picked_cycle[picked_done] = first_beat_cycle;
    picked_done++;
  endfunction

  function automatic void take_beat();
    logic [83:0] line;
    line = {2'b00, m_llr_tuser, m_llr_tlast, m_llr_tdata};
    if (check_mode == CHECK_OFF) begin
      return;
    end
    if (beat_count > 0 && line[81:65] !== tone_beats[0][81:65]) begin
      report($sformatf("tuser changed inside a tone at beat %0d: %05h then %05h", beat_count,
                       tone_beats[0][81:65], line[81:65]));
    end
    if (beat_count == 0) begin
      first_beat_cycle = core_cycle;
    end
    tone_beats[beat_count] = line;
    beat_count++;
    if (m_llr_tlast !== 1'b1 && beat_count < BEATS) begin
      return;
    end
    if (m_llr_tlast !== 1'b1) begin
      report($sformatf("no tlast on beat 5: %s", describe(line)));
    end else if (beat_count < BEATS) begin
      report($sformatf("tlast on beat %0d: %s", beat_count - 1, describe(line)));
    end
    if (check_mode == CHECK_EXACT) begin
      check_exact();
    end else if (check_mode == CHECK_PICKED) begin
      check_picked();
    end else if (check_mode == CHECK_HOLD) begin
      check_hold();
    end else begin
      check_loose();
    end
    beat_count = 0;
  endfunction

  function automatic bit outputs_due();
    if (stream_beats == 0) begin
      return 1'b0;
    end
    if (check_mode == CHECK_EXACT) begin
      return expected_tone < tone_total;
    end
    return check_mode == CHECK_LOOSE && waiting_fresh;
  endfunction

  // edges since a reset pin changed
  int core_low_edges = 0;
  int smp_low_edges = 0;
  int smp_high_edges = 0;
  int smp_edges_core_low = 0;
  int smp_edges_core_high = 0;

  function automatic int saturate(input int edges);
    return edges < 1000000 ? edges + 1 : edges;
  endfunction

  function automatic void sample_core();
    bit taken;
    if (checks_armed && core_low_edges >= chest_low_edge && s_chest_tready !== 1'b0) begin
      report($sformatf("s_chest_tready is not low at edge %0d of the core reset", core_low_edges));
    end
    if (checks_armed && core_low_edges >= llr_low_edge && m_llr_tvalid !== 1'b0) begin
      report($sformatf("m_llr_tvalid is not low at edge %0d of the core reset", core_low_edges));
    end

    // port rate, at most 3 beats in any 4 cycles
    if (chest_presenting && s_chest_tready === 1'b1) begin
      chest_run++;
      if (chest_run > chest_burst_limit) begin
        report($sformatf("s_chest took %0d beats in consecutive cycles, over %0d in 4 cycles", chest_run, chest_burst_limit));
      end
      chest_accepted();
    end else begin
      chest_run = 0;
      if (chest_presenting && core_cycle - chest_present_cycle > watchdog_cycles) begin
        fail_now($sformatf("channel-estimate beat %0d waited %0d cycles for tready", chest_index, watchdog_cycles));
      end
    end

    taken = 1'b0;
    if (m_llr_tvalid === 1'b1 && m_llr_tready) begin
      take_beat();
      taken = 1'b1;
    end
    output_idle = taken ? 0 : output_idle + 1;
    if (taken || !outputs_due()) begin
      output_wait = 0;
    end else if (m_llr_tready) begin
      output_wait++;
    end
    if (output_wait > watchdog_cycles) begin
      fail_now($sformatf("no LLR beat for %0d ready cycles while tone %0d of %0d is due (%0d sample beats sent)",
                         watchdog_cycles, expected_tone, tone_total, stream_beats));
    end
  endfunction

  function automatic void sample_smp();
    if (checks_armed && s_smp_tready !== 1'b0) begin
      if (smp_low_edges >= smp_low_edge) begin
        report($sformatf("s_smp_tready is not low at edge %0d of the sample reset", smp_low_edges));
      end else if (smp_edges_core_low >= smp_low_edge_core) begin
        report($sformatf("s_smp_tready is not low at clk_smp edge %0d of the core reset", smp_edges_core_low));
      end
    end

    // The FIFO is empty after a core reset, so the port must be ready again.
    if (checks_armed && smp_edges_core_high == smp_ready_edge_core && smp_high_edges > smp_ready_edge
        && s_smp_tready !== 1'b1) begin
      report($sformatf("s_smp_tready is not high at clk_smp edge %0d after the core reset", smp_ready_edge_core));
    end

    if (smp_presenting && s_smp_tready === 1'b1) begin
      smp_accepted();
    end else if (smp_presenting && now_ns() - smp_present_time > watchdog_cycles * core_period) begin
      fail_now($sformatf("sample beat %0d waited %0d ns for tready", smp_index, watchdog_cycles));
    end
  endfunction

  // Inputs change a quarter period after the rising edge and everything is
  // sampled at the falling edge, so the handshake seen there is the one that
  // the next rising edge takes.
  always @(posedge clk_core) begin
    core_cycle++;
    core_low_edges = rst_core_n ? 0 : saturate(core_low_edges);
    #(core_period / 4);
    drive_chest();
    m_llr_tready = next_ready();
    @(negedge clk_core);
    sample_core();
  end

  always @(posedge clk_smp) begin
    smp_cycle++;
    smp_low_edges = rst_smp_n ? 0 : saturate(smp_low_edges);
    smp_high_edges = rst_smp_n ? saturate(smp_high_edges) : 0;
    smp_edges_core_low = rst_core_n ? 0 : saturate(smp_edges_core_low);
    smp_edges_core_high = rst_core_n ? saturate(smp_edges_core_high) : 0;
    #(smp_period / 4);
    drive_smp();
    @(negedge clk_smp);
    sample_smp();
  end

  // clocks at unrelated phases
  bit  settings_ready = 1'b0;
  real core_start = 0.5;
  real smp_start = 0.5;

  initial begin
    wait (settings_ready);
    #(core_start);
    forever begin
      clk_core = 1'b1;
      #(core_period / 2);
      clk_core = 1'b0;
      #(core_period / 2);
    end
  end

  // Edges are placed on absolute times, so that rounding to 1 ps does not
  // pull the 2.0345 ns period.
  initial begin
    real next_edge;
    wait (settings_ready);
    next_edge = smp_start;
    forever begin
      #(next_edge - now_ns());
      clk_smp = !clk_smp;
      next_edge += smp_period / 2;
    end
  end

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  // checker modes
  function automatic void check_from_start();
    check_mode = CHECK_EXACT;
    expected_tone = 0;
    waiting_fresh = 1'b0;
    core_released = 1'b0;
    beat_count = 0;
    foreach (slot_switched[slot]) begin
      slot_switched[slot] = 1'b0;
    end
  endfunction

  // resets
  int resets_done [0:2];

  task automatic power_on();
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    checks_armed = 1'b1;
    fork
      begin
        core_cycles(2 * core_reset_cycles + 8);
        #(core_period / 4);
        rst_core_n = 1'b1;
      end
      begin
        repeat (2 * smp_reset_cycles + 8) @(posedge clk_smp);
        #(smp_period / 4);
        rst_smp_n = 1'b1;
      end
    join
  endtask

  // Asserts the reset at the current time and releases it a quarter period
  // after the last of its minimum number of rising edges, where the sources
  // present their first beat, so that the first edge after the release can
  // take it. A sample source that is not reset finishes its tone and then
  // sends a probe. After both resets the probe is optional.
  task automatic apply_reset(input reset_kind_t kind, input bit with_probe);
    bit core;
    bit smp;
    core = kind != RESET_SMP;
    smp = kind != RESET_CORE;
    epoch++;
    checks_armed = 1'b1;
    resets_done[kind]++;
    if (core) begin
      rst_core_n = 1'b0;
      held_allowed = 1'b0;
      stop_chest();
      if (check_mode != CHECK_OFF) begin
        check_mode = CHECK_LOOSE;
      end
      waiting_fresh = 1'b0;
      stream_beats = 0;
      if (!smp) begin
        smp_stop_after_tone = smp_presenting || smp_in_tone;
        smp_active = smp_stop_after_tone;
      end
    end
    if (smp) begin
      rst_smp_n = 1'b0;
      stop_smp();
      if (!core) begin
        if (check_mode != CHECK_OFF) begin
          check_mode = CHECK_LOOSE;
        end
        waiting_fresh = 1'b1;
      end
    end
    fork
      if (core) begin
        core_cycles(core_reset_cycles);
        #(core_period / 4);
        rst_core_n = 1'b1;
        beat_count = 0;
        core_released = 1'b1;
        if (check_mode == CHECK_OFF) begin
          check_mode = CHECK_LOOSE;
        end
        chest_release_cycle = core_cycle;
        chest_first_pending = 1'b1;
        start_chest(1'b0, 1'b1);
        if (!smp && !smp_active) begin
          start_probe(1'b0);
        end
      end
      if (smp) begin
        repeat (smp_reset_cycles) @(posedge clk_smp);
        #(smp_period / 4);
        rst_smp_n = 1'b1;
        smp_release_cycle = smp_cycle;
        smp_first_slack = core ? 1 : 0;
        if (!core) begin
          smp_first_pending = 1'b1;
          start_stream(1'b1);
        end else if (with_probe) begin
          smp_first_pending = 1'b1;
          start_probe(1'b1);
        end
      end
    join
  endtask

  // After a core reset the tables are reloaded (the reset started that at
  // its release), the leftovers drain, and the case runs again from its start.
  task automatic rerun_after_core_reset();
    int own_epoch;
    own_epoch = epoch;
    while (epoch == own_epoch && chest_active) begin
      @(posedge clk_core);
    end
    for (int cycle = 0; cycle < int'(counts[3]) && epoch == own_epoch; cycle++) begin
      @(posedge clk_core);
    end
    while (epoch == own_epoch && (smp_active || output_idle < quiet_cycles)) begin
      @(posedge clk_core);
    end
    if (epoch != own_epoch) begin
      return;
    end
    if (probe_sent && probe_epoch == own_epoch && probes_seen == 0) begin
      report("the probe tone sent after the core reset never came out");
    end
    probe_sent = 1'b0;
    probes_seen = 0;
    check_from_start();
    start_stream(1'b0);
  endtask

  // Reruns go on beside the reset schedule, which may cut them short.
  bit rerun_request = 1'b0;

  initial begin
    forever begin
      @(posedge clk_core);
      if (rerun_request) begin
        rerun_request = 1'b0;
        rerun_after_core_reset();
      end
    end
  end

  task automatic run_case();
    check_from_start();
    start_chest(1'b0, 1'b0);
    while (chest_active) begin
      @(posedge clk_core);
    end
    core_cycles(int'(counts[3]));
    start_stream(1'b0);
    while (expected_tone < tone_total) begin
      @(posedge clk_core);
    end
    if (counts[5] > 0) begin
      while (!chest2_done) begin
        if (!smp_active && !chest2_started) begin
          fail_now("the sample stream ended before the second channel-estimate stream was due");
        end
        @(posedge clk_core);
      end
    end
    core_cycles(settle_cycles);
  endtask

  task automatic wait_all_tones();
    while (!(check_mode == CHECK_EXACT && expected_tone >= tone_total)) begin
      @(posedge clk_core);
    end
    core_cycles(settle_cycles);
  endtask

  // Groups that meet their slot's gain passes: the first group of a slot after
  // a write to its tables or configuration, the initial load included. A write
  // of the second stream counts from the sample beat at which it may go.
  bit group_passes [int];

  function automatic void mark_pass_groups();
    bit stale [0:31];
    bit in_group [0:31];
    int opened [0:31];
    bit header;
    bit first;
    int chest2_line;
    int slot;
    foreach (stale[index]) begin
      stale[index] = 1'b0;
      in_group[index] = 1'b0;
      opened[index] = 0;
    end
    group_passes.delete();
    header = 1'b1;
    for (int line = 0; line < int'(counts[1]); line++) begin
      if (header && chest_lines[line][63:60] inside {4'h1, 4'h2}) begin
        stale[chest_lines[line][4:0]] = 1'b1;
      end
      header = chest_lines[line][64];
    end

    chest2_line = 0;
    header = 1'b1;
    first = 1'b1;
    for (int beat = 0; beat < int'(counts[0]); beat++) begin
      while (chest2_line < int'(counts[5]) && longint'(chest2_at[chest2_line]) <= beat) begin
        if (header && chest2_lines[chest2_line][63:60] inside {4'h1, 4'h2}) begin
          stale[chest2_lines[chest2_line][4:0]] = 1'b1;
        end
        header = chest2_lines[chest2_line][64];
        chest2_line++;
      end
      if (first) begin
        slot = int'(smp_lines[beat][69:65]);
        if (!in_group[slot]) begin
          in_group[slot] = 1'b1;
          opened[slot]++;
        end
        if (stale[slot]) begin
          stale[slot] = 1'b0;
          group_passes[slot * 65536 + opened[slot] - 1] = 1'b1;
        end
        if (smp_lines[beat][76]) begin
          in_group[slot] = 1'b0;
        end
        if (smp_lines[beat][77]) begin
          foreach (in_group[index]) begin
            in_group[index] = 1'b0;
          end
        end
      end
      first = smp_lines[beat][64];
    end
  endfunction

  // throughput: full rounds without gain passes that follow a full round are
  // the steady state. The first round of a symbol after a short round starts
  // behind partition 0's back-to-back tones, so it is reported and held to the
  // symbol budget, as are rounds with gain passes. A round with passes that
  // follows a full round may take the passes' 9 tone slots more, and one tone
  // slot of slack for the pipeline.
  task automatic report_interval();
    int     round_end [0:MAX_ROUNDS-1];
    bit     round_full [0:MAX_ROUNDS-1];
    bit     round_passes [0:MAX_ROUNDS-1];
    int     round_tones [0:MAX_ROUNDS-1];
    int     symbol_passes [0:3];
    int     opened [0:31];
    int     rounds;
    int     groups;
    int     partitions;
    int     group_tones;
    bit     full;
    longint span;
    longint tones;
    longint interval;
    longint symbol_worst;
    longint reload_worst;
    int     symbol_last;
    logic [16:0] user;
    logic [16:0] previous;
    mark_pass_groups();
    foreach (opened[slot]) begin
      opened[slot] = 0;
    end
    rounds = 0;
    groups = 0;
    partitions = 0;
    group_tones = 0;
    full = 1'b1;
    previous = '0;
    round_passes[0] = 1'b0;
    for (int tone = 0; tone < tone_total; tone++) begin
      user = llr_lines[tone*BEATS][81:65];
      if (tone == 0 || user[4:0] != previous[4:0] || previous[11]) begin
        if (tone > 0 && group_tones != 48) begin
          full = 1'b0;
        end
        if (tone == 0 || previous[12] || groups == 4 || partitions[user[1:0]]) begin
          if (tone > 0) begin
            round_end[rounds] = tone - 1;
            round_full[rounds] = full && groups == 4;
            rounds++;
            round_passes[rounds] = 1'b0;
          end
          groups = 0;
          partitions = 0;
          full = 1'b1;
          round_tones[rounds] = 0;
        end
        groups++;
        partitions[user[1:0]] = 1'b1;
        group_tones = 0;
        if (group_passes.exists(int'(user[4:0]) * 65536 + opened[user[4:0]])) begin
          round_passes[rounds] = 1'b1;
        end
        opened[user[4:0]]++;
      end
      group_tones++;
      round_tones[rounds]++;
      previous = user;
    end
    round_end[rounds] = tone_total - 1;
    round_full[rounds] = full && group_tones == 48 && groups == 4;
    rounds++;

    span = 0;
    tones = 0;
    reload_worst = -1;
    for (int round = 1; round < rounds; round++) begin
      longint cycles;
      longint plain;
      string  passes;
      cycles = tone_done_cycle[round_end[round]] - tone_done_cycle[round_end[round-1]];
      plain = longint'(round_tones[round] / 4) * PART_TONE_CYCLES;
      passes = round_passes[round] ? ", with gain passes" : "";
      if (round_full[round] && round_full[round-1] && !round_passes[round]) begin
        $display("workload: round %0d, %0d tones in %0d cycles", round, round_tones[round], cycles);
        span += cycles;
        tones += round_tones[round];
      end else if (round_full[round] && round_full[round-1]) begin
        $display("workload: round %0d, %0d tones in %0d cycles%s", round, round_tones[round], cycles, passes);
        if (cycles - plain > reload_worst) begin
          reload_worst = cycles - plain;
        end
        if (cycles > plain + PASS_CYCLES + PART_TONE_CYCLES) begin
          report($sformatf("round %0d with gain passes took %0d cycles, over %0d for its tones, the passes' %0d and one tone slot",
                           round, cycles, plain, PASS_CYCLES));
        end
      end else if (round_full[round]) begin
        $display("workload: round %0d, %0d tones in %0d cycles, first full round after a short one%s", round, round_tones[round], cycles, passes);
      end else begin
        $display("workload: round %0d, %0d tones in %0d cycles, not a full round%s", round, round_tones[round], cycles, passes);
      end
    end
    if (reload_worst >= 0) begin
      $display("FIGURE reload_cycles %0d", reload_worst);
    end

    // symbol budget: 35,714 core cycles a symbol at 30 kHz
    symbol_worst = 0;
    symbol_last = -1;
    foreach (opened[slot]) begin
      opened[slot] = 0;
    end
    foreach (symbol_passes[part]) begin
      symbol_passes[part] = 0;
    end
    previous = '0;
    for (int tone = 0; tone < tone_total; tone++) begin
      user = llr_lines[tone*BEATS][81:65];
      if (tone == 0 || user[4:0] != previous[4:0] || previous[11]) begin
        if (group_passes.exists(int'(user[4:0]) * 65536 + opened[user[4:0]])) begin
          symbol_passes[user[1:0]]++;
        end
        opened[user[4:0]]++;
      end
      previous = user;
      if (user[12]) begin
        if (symbol_last >= 0) begin
          longint cycles;
          cycles = tone_done_cycle[tone] - tone_done_cycle[symbol_last];
          $display("workload: symbol ending at tone %0d took %0d cycles, with gain passes for %0d, %0d, %0d and %0d groups of partitions 0 to 3",
                   tone, cycles, symbol_passes[0], symbol_passes[1], symbol_passes[2], symbol_passes[3]);
          if (cycles > symbol_worst) begin
            symbol_worst = cycles;
          end
        end else begin
          $display("workload: first symbol, ending at tone %0d, with gain passes for %0d, %0d, %0d and %0d groups of partitions 0 to 3",
                   tone, symbol_passes[0], symbol_passes[1], symbol_passes[2], symbol_passes[3]);
        end
        symbol_last = tone;
        foreach (symbol_passes[part]) begin
          symbol_passes[part] = 0;
        end
      end
    end
    if (symbol_worst > 0) begin
      $display("FIGURE symbol_cycles %0d", symbol_worst);
      if (symbol_worst > SYMBOL_CYCLES) begin
        report($sformatf("a symbol took %0d cycles, over the budget of %0d", symbol_worst, SYMBOL_CYCLES));
      end
    end else begin
      report("the case has no symbol after its first, so no symbol was timed");
    end
    if (tones == 0) begin
      report("the case has no full round without gain passes after a full round, so the tone interval was not measured");
      return;
    end
    // nearest whole cycle; the exact mean is printed beside it
    interval = (2 * span + tones) / (2 * tones);
    $display("workload: steady-state mean %0d.%02d cycles a tone", span / tones, (100 * (span % tones)) / tones);
    $display("workload: %0d tones in %0d rounds, %0d of them in steady full rounds over %0d cycles; whole run %0d cycles from first to last tone",
             tone_total, rounds, tones, span, tone_done_cycle[tone_total-1] - tone_done_cycle[0]);
    $display("FIGURE tone_interval_cycles %0d", interval);
    if (interval > interval_limit) begin
      report($sformatf("steady-state tone interval %0d cycles exceeds %0d", interval, interval_limit));
    end
  endtask

  // reset schedule
  reset_kind_t schedule_kind [0:MAX_SCHEDULE-1];
  int          schedule_offset [0:MAX_SCHEDULE-1];
  int          schedule_length = 0;

  function automatic void add_resets(input reset_kind_t kind, input int count, input bit sweep);
    int stride;
    int shift;
    stride = count > 0 ? (sweep_window + count - 1) / count : 1;
    shift = seed % stride;
    for (int index = 0; index < count && schedule_length < MAX_SCHEDULE; index++) begin
      schedule_kind[schedule_length] = kind;
      schedule_offset[schedule_length] = sweep ? (shift + index * stride) % sweep_window : -1;
      schedule_length++;
    end
  endfunction

  function automatic void shuffle_schedule();
    reset_kind_t kind;
    int          offset;
    int          other;
    for (int index = schedule_length - 1; index > 0; index--) begin
      other = random_range(0, index);
      kind = schedule_kind[index];
      offset = schedule_offset[index];
      schedule_kind[index] = schedule_kind[other];
      schedule_offset[index] = schedule_offset[other];
      schedule_kind[other] = kind;
      schedule_offset[other] = offset;
    end
  endfunction

  // Waits until the running stream has put a tone out, then for the next tone
  // to start at the sample port, then for the given number of core cycles.
  // A stream that ends first is checked and sent again.
  task automatic wait_for_tone_start(input int offset);
    longint seen;
    bit     started;
    started = 1'b0;
    while (!started) begin
      while (!(check_mode == CHECK_EXACT && expected_tone >= 1 && smp_active && smp_source == FROM_CASE)) begin
        if (check_mode == CHECK_EXACT && expected_tone >= tone_total && !smp_active) begin
          check_from_start();
          start_stream(1'b0);
        end
        @(posedge clk_core);
      end
      seen = tone_first_beats;
      while (tone_first_beats == seen && smp_active) begin
        @(posedge clk_smp);
      end
      started = tone_first_beats != seen;
    end
    #((real'(offset) + random_phase()) * core_period);
  endtask

  // Sample resets against a tone that the dispatcher has popped and holds for
  // a staging credit. Tones of slot 4, which the case never loads, go to
  // partition 0 with the table flag while the LLR port is held low, until
  // partition 0 has used its credits and the sample port stops. The port is
  // then raised, and a sample reset follows at an offset swept around the
  // commit of the held tone. The fresh stream is a probe tone of slot 0, in
  // the same partition. The tones of slot 4 must come out in the order sent,
  // all but the four at most that the FIFO dropped, and the probe after them
  // as the first group of a round of its own, without the order flag. A step
  // takes about 3,400 cycles, most of them for partition 0's backlog.
  //
  // The held tone is committed HELD_CREDIT cycles after the port is raised,
  // and the flush reaches the dispatcher about HELD_FLUSH cycles after the
  // pin, so a delta of 0 puts the flush in the cycle of the commit. Both
  // follow the latencies of the merge, the partition and the reset
  // handshake, so a retimed design must set them again. Each seed takes the
  // deltas of its own parity, and a run with twice the usual sample sweeps
  // takes them all. Every run adds one flush just after the port is raised.
  // +held_early, +held_late and +held_stride set the sweep by hand.
  localparam int HELD_SLOT   = 4;
  localparam int HELD_CREDIT = 119;
  localparam int HELD_FLUSH  = 20;
  localparam int HELD_STALL  = 2 * PART_TONE_CYCLES;
  localparam int FIFO_TONES  = 4;
  localparam int HELD_MAX    = 64;

  int          held_early = 4;
  int          held_late = 3;
  int          held_stride = 0;
  bit          held_feeding = 1'b0;
  int          held_tone = 0;
  int          held_fills = 0;
  int          held_resets = 0;
  int          held_fill_out = 0;
  int          held_probes = 0;
  int          held_last_out = -1;
  int          held_first [0:HELD_MAX-1];
  int          held_out [0:HELD_MAX-1];
  int          held_taken [0:HELD_MAX-1];
  int          held_offset [0:HELD_MAX-1];
  int          held_delta [0:HELD_MAX-1];

  // rounds and groups as the port shows them, and as expected
  int          held_seen_round = -1;
  int          held_seen_group = 0;
  int          held_seen_groups = 0;
  bit [3:0]    held_seen_parts = '0;
  logic [16:0] held_seen_last = '0;
  int          held_round = -1;
  bit          held_in_slot = 1'b0;

  // A tone with the order flag broke the round before it, so it starts one.
  function automatic void held_track(input logic [16:0] user);
    if (held_seen_round < 0 || user[4:0] != held_seen_last[4:0] || held_seen_last[11]) begin
      if (held_seen_round < 0 || held_seen_last[12] || user[16] || held_seen_groups == 4
          || held_seen_parts[user[1:0]]) begin
        held_seen_round++;
        held_seen_groups = 0;
        held_seen_parts = '0;
      end
      held_seen_group = held_seen_groups;
      held_seen_groups++;
      held_seen_parts[user[1:0]] = 1'b1;
    end
    held_seen_last = user;
  endfunction

  function automatic string held_place(input int round, input int group, input logic [16:0] user);
    return $sformatf("round %0d group %0d tag %05h (slot %0d tone %0d)", round, group, user, user[4:0], user[10:5]);
  endfunction

  function automatic void check_held();
    logic [16:0] user;
    logic [16:0] wanted;
    bit          same_data;
    int          fill;
    string       notes;
    user = tone_beats[0][81:65];
    if (beat_count != BEATS) begin
      report($sformatf("partial tone of %0d beats near a held tone: %s", beat_count, describe(tone_beats[0])));
      return;
    end
    held_track(user);
    fill = held_fill_out;

    // probe, the fresh stream of a reset
    if (user[4:0] == 5'd0) begin
      held_round++;
      held_in_slot = 1'b0;
      if (fill >= held_resets) begin
        report($sformatf("probe tone with no sample reset before it: %s", describe(tone_beats[0])));
        return;
      end
      wanted = llr_lines[0][81:65] | 17'h01800;
      same_data = 1'b1;
      for (int beat = 0; beat < BEATS; beat++) begin
        same_data &= tone_beats[beat][63:0] === llr_lines[beat][63:0];
      end
      $display("held flush %0d: reset %0d cycles after the LLR port was raised (delta %0d), %0d of %0d tones of slot %0d out before the probe, the last tone %0d; probe tag %05h",
               fill, held_offset[fill], held_delta[fill], held_out[fill], held_taken[fill], HELD_SLOT, held_last_out, user);
      if (held_out[fill] > held_taken[fill] || held_out[fill] + FIFO_TONES < held_taken[fill]) begin
        report($sformatf("held flush %0d: %0d of the %0d tones of slot %0d taken before it came out, where the FIFO drops %0d at most",
                         fill, held_out[fill], held_taken[fill], HELD_SLOT, FIFO_TONES));
      end
      if (user !== wanted || !same_data) begin
        notes = "";
        if (user[16]) begin
          notes = ", with the order flag of a group that met an open round";
        end
        if (!same_data) begin
          notes = {notes, ", and its LLRs differ from the case's tone 0"};
        end
        report($sformatf("held flush %0d: the fresh stream's first tone came out as %s, expected %s%s", fill,
                         held_place(held_seen_round, held_seen_group, user), held_place(held_round, 0, wanted), notes));
      end
      held_fill_out++;
      held_probes++;
      return;
    end

    // slot 4 in the order sent, zero LLRs
    if (user[4:0] == 5'(HELD_SLOT) && fill < held_fills) begin
      if (!held_in_slot) begin
        held_round++;
        held_in_slot = 1'b1;
      end
      wanted = {4'b0010, 2'b00, 6'((held_first[fill] + held_out[fill]) % 48), 5'(HELD_SLOT)};
      same_data = 1'b1;
      for (int beat = 0; beat < BEATS; beat++) begin
        same_data &= tone_beats[beat][63:0] === '0;
      end
      if (user !== wanted || !same_data) begin
        notes = "";
        if (!same_data) begin
          notes = ", and its LLRs are not 0";
        end
        report($sformatf("tone %0d of slot %0d before held flush %0d came out as %s, expected %s%s", held_out[fill],
                         HELD_SLOT, fill, held_place(held_seen_round, held_seen_group, user),
                         held_place(held_round, 0, wanted), notes));
      end
      held_out[fill]++;
      held_last_out = int'(user[10:5]);
      return;
    end
    report($sformatf("tone other than a probe or a sent tone of slot %0d near a held tone: %s", HELD_SLOT,
                     describe(tone_beats[0])));
  endfunction

  // slot 4 tones, back to back while feeding
  initial begin
    forever begin
      @(posedge clk_smp);
      if (held_feeding && rst_smp_n && !smp_active) begin
        picked_count = 1;
        picked_sent = 0;
        picked_line[0] = 0;
        picked_user[0] = {2'b00, 6'(held_tone % 48), 5'(HELD_SLOT)};
        held_tone++;
        smp_source = FROM_PICKED;
        smp_index = 0;
        smp_presenting = 1'b0;
        smp_gap_left = 0;
        smp_active = 1'b1;
      end
    end
  end

  // a sample reset of the minimum length, then the probe
  task automatic held_reset();
    epoch++;
    resets_done[RESET_SMP]++;
    held_taken[held_resets] = held_tone - held_first[held_resets] - int'(smp_active);
    held_resets++;
    rst_smp_n = 1'b0;
    stop_smp();
    repeat (smp_reset_cycles) @(posedge clk_smp);
    #(smp_period / 4);
    rst_smp_n = 1'b1;
    smp_release_cycle = smp_cycle;
    smp_first_slack = 0;
    smp_first_pending = 1'b1;
    start_probe(1'b1);
  endtask

  task automatic test_held_flush();
    int     steps;
    int     offset;
    int     stalled;
    int     out;
    int     delta [0:HELD_MAX-1];
    longint start;
    void'($value$plusargs("held_early=%d", held_early));
    void'($value$plusargs("held_late=%d", held_late));
    held_stride = smp_sweeps < 64 ? 2 : 1;
    void'($value$plusargs("held_stride=%d", held_stride));
    steps = 1;
    delta[0] = 1 + seed % 2 - (HELD_CREDIT - HELD_FLUSH);
    for (int value = -held_early; value <= held_late && steps < HELD_MAX; value++) begin
      if ((value - seed) % held_stride == 0) begin
        delta[steps] = value;
        steps++;
      end
    end

    check_mode = CHECK_LOOSE;
    waiting_fresh = 1'b0;
    beat_count = 0;
    held_active = 1'b1;
    ready_mode = READY_ALWAYS;
    for (int step = 0; step < steps; step++) begin

      // partition 0 backs up behind the held LLR port
      ready_held = 1'b1;
      held_first[held_fills] = held_tone;
      held_out[held_fills] = 0;
      held_fills++;
      held_feeding = 1'b1;
      stalled = 0;
      start = core_cycle;
      while (stalled < HELD_STALL) begin
        @(posedge clk_core);
        stalled = smp_presenting && s_smp_tready === 1'b0 ? stalled + 1 : 0;
        if (core_cycle - start > watchdog_cycles) begin
          fail_now($sformatf("the sample port did not stop behind the held LLR port within %0d cycles", watchdog_cycles));
        end
      end

      // raise the port, then the sample reset
      @(posedge clk_core);
      ready_held = 1'b0;
      offset = HELD_CREDIT - HELD_FLUSH + delta[step];
      core_cycles(offset);
      #(random_phase() * core_period);
      held_offset[held_resets] = offset;
      held_delta[held_resets] = delta[step];
      held_feeding = 1'b0;
      held_reset();

      // the probe comes out last
      start = core_cycle;
      while (held_probes <= step) begin
        @(posedge clk_core);
        if (core_cycle - start > watchdog_cycles) begin
          fail_now($sformatf("the probe after held flush %0d did not come out within %0d cycles", step, watchdog_cycles));
        end
      end
    end

    // nothing may follow the last probe
    core_cycles(2 * PART_TONE_CYCLES);
    out = 0;
    for (int fill = 0; fill < held_fills; fill++) begin
      out += held_out[fill];
    end
    $display("held flush: %0d sample resets, %0d tones of slot %0d sent, %0d of them out", steps, held_tone, HELD_SLOT, out);
  endtask

  task automatic test_resets();
    reset_kind_t kind;
    int          offset;
    int          tone0_copies;

    // The stream after a sample reset is found by its first tone.
    tone0_copies = 0;
    for (int tone = 0; tone < tone_total; tone++) begin
      beat_count = BEATS;
      for (int beat = 0; beat < BEATS; beat++) begin
        tone_beats[beat] = llr_lines[tone*BEATS+beat];
      end
      tone0_copies += tone_equals(1'b0, 0);
    end
    beat_count = 0;
    if (tone0_copies != 1 || llr_lines[0][79]) begin
      fail_now("the reset case needs a first tone that is unique and without the table flag");
    end

    add_resets(RESET_SMP, smp_sweeps, 1'b1);
    add_resets(RESET_CORE, core_sweeps, 1'b1);
    add_resets(RESET_BOTH, both_sweeps, 1'b1);
    for (int index = 0; index < random_resets; index++) begin
      add_resets(reset_kind_t'(index % 3), 1, 1'b0);
    end
    shuffle_schedule();

    ready_mode = READY_RANDOM;
    power_on();
    run_start();

    for (int index = 0; index < schedule_length; index++) begin
      kind = schedule_kind[index];
      offset = schedule_offset[index];
      if (offset >= 0) begin
        wait_for_tone_start(offset);
      end else if (kind == RESET_SMP) begin
        wait_for_tone_start(random_range(0, 3000));
      end else begin
        core_cycles(random_range(0, 2 * int'(counts[1]) + int'(counts[3]) + 4000));
        #(random_phase() * core_period);
      end
      $display("reset %0d: %s at %0.3f ns, %s", index, kind.name(), now_ns(),
               offset >= 0 ? $sformatf("%0d core cycles into a tone's transfer", offset) : "at a random time");
      apply_reset(kind, 1'b1);
      rerun_request = kind != RESET_SMP;
    end
    wait_all_tones();
    $display("resets: first beat taken %0d to %0d core cycles after a core reset, %0d to %0d sample cycles after a sample reset",
             chest_first_min, chest_first_max, smp_first_min, smp_first_max);
    test_held_flush();
  endtask

  task automatic run_start();
    check_from_start();
    start_chest(1'b0, 1'b0);
    while (chest_active) begin
      @(posedge clk_core);
    end
    core_cycles(int'(counts[3]));
    start_stream(1'b0);
  endtask

  // scan shift with random data, bursts separated by capture cycles
  task automatic scan_sequence();
    test_mode = 1'b1;
    repeat (4) begin
      scan_en = 1'b1;
      repeat (random_range(20, 60)) begin
        @(posedge clk_core);
        #(core_period / 4);
        scan_in = 19'(random_word());
      end
      @(posedge clk_core);
      #(core_period / 4);
      scan_en = 1'b0;
      core_cycles(random_range(1, 3));
    end
    #(core_period / 4);
    test_mode = 1'b0;
    scan_in = '0;
  endtask

  task automatic test_scan();
    ready_mode = READY_RANDOM;

    // from power-up straight into scan, then a functional reset
    rst_core_n = 1'b1;
    rst_smp_n = 1'b1;
    core_cycles(4);
    scan_sequence();
    #(random_phase() * core_period);
    apply_reset(RESET_BOTH, 1'b0);
    rerun_after_core_reset();
    while (expected_tone < tone_total / 2) begin
      @(posedge clk_core);
    end

    // in mid-traffic
    epoch++;
    checks_armed = 1'b0;
    check_mode = CHECK_OFF;
    stop_chest();
    stop_smp();
    scan_sequence();
    #(random_phase() * core_period);
    apply_reset(RESET_BOTH, 1'b0);
    rerun_after_core_reset();
    wait_all_tones();
  endtask

  // iteration count of a slot, from its last configuration packet
  function automatic int slot_iterations(input int slot);
    bit header;
    int iterations;
    header = 1'b1;
    iterations = 0;
    for (int line = 0; line < int'(counts[1]); line++) begin
      if (header && chest_lines[line][63:60] == 4'h1 && chest_lines[line][4:0] == 5'(slot) && chest_lines[line][64]) begin
        iterations = int'(chest_lines[line][13:12]);
      end
      header = chest_lines[line][64];
    end
    return iterations;
  endfunction

  // Picks the first whole tone of a slot and its record, if the record has no table flag.
  function automatic bit pick_tone(input int slot);
    int first_line;
    int line;
    first_line = 0;
    for (line = 0; line < int'(counts[0]); line++) begin
      if (line == first_line) begin
        if (smp_lines[line][69:65] == 5'(slot) && line + TONE_BEATS_IN <= int'(counts[0])
            && smp_lines[line+TONE_BEATS_IN-1][64]) begin
          break;
        end
      end
      if (smp_lines[line][64]) begin
        first_line = line + 1;
      end
    end
    if (line >= int'(counts[0])) begin
      return 1'b0;
    end
    for (int tone = 0; tone < tone_total; tone++) begin
      if (llr_lines[tone*BEATS][75:65] == smp_lines[line][75:65]) begin
        if (llr_lines[tone*BEATS][79]) begin
          return 1'b0;
        end
        picked_line[picked_count] = line;
        picked_user[picked_count] = smp_lines[line][77:65] | 13'h1800;
        picked_tone[picked_count] = tone;
        picked_expected[picked_count] = {1'b0, llr_lines[tone*BEATS][80:78], 2'b11, smp_lines[line][75:65]};
        picked_count++;
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Two tones of one partition, with K and K + 1 iterations, are sent back to
  // back, each as a symbol of its own. The matched filter starts the second
  // one tone slot after the first, so it leaves one tone slot and one
  // Richardson pass later. Only two go at once, because the merge logs two
  // groups of a rank and would hold the dispatch of a third.
  task automatic check_timeline();
    int     slots [1:3];
    longint start;
    longint spacing [1:2];
    ready_mode = READY_ALWAYS;
    check_mode = CHECK_PICKED;
    for (int part = 0; part < 4; part++) begin
      for (int k = 1; k <= 3; k++) begin
        slots[k] = -1;
        for (int slot = part; slot < 24 && slots[k] < 0; slot += 4) begin
          picked_count = 0;
          if (slot_iterations(slot) == k && pick_tone(slot)) begin
            slots[k] = slot;
          end
        end
        if (slots[k] < 0) begin
          fail_now($sformatf("case %s has no loaded slot of partition %0d with K = %0d", case_name, part, k));
        end
      end

      for (int k = 1; k <= 2; k++) begin
        picked_count = 0;
        void'(pick_tone(slots[k]));
        void'(pick_tone(slots[k+1]));
        picked_sent = 0;
        picked_done = 0;
        smp_source = FROM_PICKED;
        smp_index = 0;
        smp_presenting = 1'b0;
        smp_gap_left = 0;
        smp_active = 1'b1;
        start = core_cycle;
        while (picked_done < picked_count) begin
          if (core_cycle - start > watchdog_cycles) begin
            fail_now($sformatf("picked tone %0d of partition %0d did not come out within %0d cycles", picked_done,
                               part, watchdog_cycles));
          end
          @(posedge clk_core);
        end
        spacing[k] = picked_cycle[1] - picked_cycle[0];
        core_cycles(200);
      end

      $display("timeline: partition %0d, tones of slots %0d and %0d (K = 1, 2) left %0d cycles apart, of slots %0d and %0d (K = 2, 3) %0d",
               part, slots[1], slots[2], spacing[1], slots[2], slots[3], spacing[2]);
      if (spacing[1] != spacing[2] || spacing[1] <= PART_TONE_CYCLES + 32 + 6) begin
        report($sformatf("partition %0d: back-to-back tones with K = 1, 2 left %0d cycles apart and with K = 2, 3 %0d, not both one tone slot of %0d plus one pass",
                         part, spacing[1], spacing[2], PART_TONE_CYCLES));
      end
    end
  endtask

  // last configuration packet of a slot, one beat
  function automatic int config_line(input int slot);
    bit header;
    int found;
    header = 1'b1;
    found = -1;
    for (int line = 0; line < int'(counts[1]); line++) begin
      if (header && chest_lines[line][63:60] == 4'h1 && chest_lines[line][4:0] == 5'(slot) && chest_lines[line][64]) begin
        found = line;
      end
      header = chest_lines[line][64];
    end
    return found;
  endfunction

  // A configuration packet starts the eight gain passes of its slot, and a
  // tone of the slot follows at every offset over two pass periods. The
  // passes go on only while the matched filter is idle, so every pass begun
  // before the tone enters the filter saves one pass period, and the tone
  // leaves within the same pass period after the write whatever the offset.
  // The packet is the slot's own, so the tone keeps the LLRs of the case.
  // The window is one pass of 29 cycles at K = 1. Its last cycle follows the
  // latency of the write after the port takes the packet as well as the
  // partition's pipeline latencies, so a change to either must set it again.
  localparam int GRID_PASS    = 29;
  localparam int GRID_OFFSETS = 2 * GRID_PASS;
  localparam int GRID_LAST    = 580;
  localparam int GRID_FIRST   = GRID_LAST - GRID_PASS + 1;

  int grid_slot [4];
  int grid_left [4][GRID_OFFSETS];

  task automatic check_pass_grid();
    int     slot;
    int     line;
    int     low;
    int     high;
    longint written;
    longint start;
    longint left;
    ready_mode = READY_ALWAYS;
    check_mode = CHECK_PICKED;
    for (int part = 0; part < 4; part++) begin
      slot = -1;
      for (int candidate = part; candidate < 24 && slot < 0; candidate += 4) begin
        picked_count = 0;
        if (slot_iterations(candidate) == 1 && pick_tone(candidate) && config_line(candidate) >= 0) begin
          slot = candidate;
        end
      end
      if (slot < 0) begin
        fail_now($sformatf("case %s has no loaded slot of partition %0d with K = 1 and a configuration packet", case_name, part));
      end
      line = config_line(slot);
      low = 0;
      high = 0;
      grid_slot[part] = slot;

      for (int offset = 0; offset < GRID_OFFSETS; offset++) begin
        chest_second = 1'b0;
        chest_index = line;
        chest_count = line + 1;
        chest_presenting = 1'b0;
        chest_gap_left = 0;
        chest_active = 1'b1;
        while (chest_active) begin
          @(posedge clk_core);
        end
        written = chest_taken_cycle;
        core_cycles(offset);

        picked_count = 0;
        void'(pick_tone(slot));
        picked_sent = 0;
        picked_done = 0;
        smp_source = FROM_PICKED;
        smp_index = 0;
        smp_presenting = 1'b0;
        smp_gap_left = 0;
        smp_active = 1'b1;
        start = core_cycle;
        while (picked_done < picked_count) begin
          if (core_cycle - start > watchdog_cycles) begin
            fail_now($sformatf("tone of slot %0d did not come out within %0d cycles of its configuration write", slot,
                               watchdog_cycles));
          end
          @(posedge clk_core);
        end

        left = picked_cycle[0] - written;
        grid_left[part][offset] = int'(left);
        if (offset == 0 || left < low) begin
          low = int'(left);
        end
        if (left > high) begin
          high = int'(left);
        end
        if (left < GRID_FIRST || left > GRID_LAST) begin
          report($sformatf("partition %0d: tone of slot %0d sent %0d cycles after its configuration write left %0d cycles after it, outside %0d to %0d",
                           part, slot, offset, left, GRID_FIRST, GRID_LAST));
        end
        core_cycles(50);
      end

      $display("passes: partition %0d, tones of slot %0d left %0d to %0d cycles after its configuration write",
               part, slot, low, high);
    end
  endtask

  // A tone that enters the matched filter in the very cycle a pass would
  // start holds that pass back and leaves on the last cycle of the window.
  // The grid steps in core cycles but the tone arrives on a sample edge, so
  // it can jump over that cycle. Each partition whose grid missed it sends
  // the tones on both sides of the first drop again, with the packet taken
  // at other phases of the sample clock, until one leaves on GRID_LAST.
  localparam int EDGE_PHASES = 6;

  task automatic send_grid_tone(input int part, input int offset, input real phase, output int left);
    int     line;
    int     waited;
    real    since_edge;
    longint written;
    longint start;
    line = config_line(grid_slot[part]);

    // wait for the sample clock's phase
    waited = 0;
    forever begin
      @(posedge clk_core);
      since_edge = now_ns() - smp_start;
      since_edge = since_edge / smp_period - $floor(since_edge / smp_period);
      if (waited >= 4 * GRID_PASS || (since_edge >= phase && since_edge < phase + 0.02)) begin
        break;
      end
      waited++;
    end

    chest_second = 1'b0;
    chest_index = line;
    chest_count = line + 1;
    chest_presenting = 1'b0;
    chest_gap_left = 0;
    chest_active = 1'b1;
    while (chest_active) begin
      @(posedge clk_core);
    end
    written = chest_taken_cycle;
    core_cycles(offset);

    picked_count = 0;
    void'(pick_tone(grid_slot[part]));
    picked_sent = 0;
    picked_done = 0;
    smp_source = FROM_PICKED;
    smp_index = 0;
    smp_presenting = 1'b0;
    smp_gap_left = 0;
    smp_active = 1'b1;
    start = core_cycle;
    while (picked_done < picked_count) begin
      if (core_cycle - start > watchdog_cycles) begin
        fail_now($sformatf("tone of slot %0d did not come out within %0d cycles of its configuration write",
                           grid_slot[part], watchdog_cycles));
      end
      @(posedge clk_core);
    end
    left = int'(picked_cycle[0] - written);
    core_cycles(50);
  endtask

  task automatic check_pass_edge();
    int  drop;
    int  left;
    int  high;
    int  tries;
    bit  reached;
    ready_mode = READY_ALWAYS;
    check_mode = CHECK_PICKED;
    for (int part = 0; part < 4; part++) begin
      reached = 1'b0;
      high = 0;
      drop = -1;
      for (int offset = 0; offset < GRID_OFFSETS; offset++) begin
        reached |= grid_left[part][offset] == GRID_LAST;
        if (drop < 0 && offset > 0 && grid_left[part][offset] < grid_left[part][offset - 1] - GRID_PASS / 2) begin
          drop = offset;
        end
      end
      if (drop < 0) begin
        report($sformatf("partition %0d: the tones of the grid never left a pass period earlier than the tone before",
                         part));
        continue;
      end

      tries = 0;
      for (int phase = 0; phase < EDGE_PHASES && !reached; phase++) begin
        for (int offset = drop - 1; offset <= drop && !reached; offset++) begin
          send_grid_tone(part, offset, real'(phase) / EDGE_PHASES, left);
          tries++;
          if (left > high) begin
            high = left;
          end
          if (left < GRID_FIRST || left > GRID_LAST) begin
            report($sformatf("partition %0d: tone of slot %0d sent %0d cycles after its configuration write at sample phase %0d/%0d left %0d cycles after it, outside %0d to %0d",
                             part, grid_slot[part], offset, phase, EDGE_PHASES, left, GRID_FIRST, GRID_LAST));
            reached = 1'b1;
          end
          reached |= left == GRID_LAST;
        end
      end
      if (reached && tries == 0) begin
        $display("pass edge: partition %0d, the grid reached cycle %0d", part, GRID_LAST);
      end else if (reached) begin
        $display("pass edge: partition %0d, %0d tones sent again at offsets %0d and %0d to reach cycle %0d",
                 part, tries, drop - 1, drop, GRID_LAST);
      end else begin
        report($sformatf("partition %0d: no tone of slot %0d left on cycle %0d, so none entered the matched filter in the cycle a pass would start (latest %0d)",
                         part, grid_slot[part], GRID_LAST, high));
      end
    end
  endtask

  // The dispatcher pops a tone only once every beat of the tone before has
  // arrived, 16 core cycles after that pop at the earliest, and the FIFO frees
  // each tone a fixed 13 cycles after its pop. So while the port waits for
  // FIFO room, five tones in a row span at least four such pops. The bound
  // leaves one sample cycle for a late capture in the pointer synchronizer.
  function automatic void check_burst_pace();
    int line;
    int first;
    int taken;
    int bound;
    int spans;
    int shortest;
    bit waited;

    // tones of the case's closing run of one-beat tones
    line = int'(counts[0]);
    while (line > 1 && smp_lines[line-1][64] && smp_lines[line-2][64]) begin
      line--;
    end
    first = 0;
    for (int beat = 0; beat < line; beat++) begin
      first += int'(smp_lines[beat][64]);
    end

    taken = tone_first_beats < MAX_TONES ? int'(tone_first_beats) : MAX_TONES;
    bound = $rtoi(4.0 * 16.0 * core_period / smp_period) - 1;
    spans = 0;
    shortest = 0;
    for (int tone = first; tone + 4 < taken; tone++) begin
      int span;
      waited = 1'b1;
      for (int next = tone; next <= tone + 4; next++) begin
        waited &= tone_taken_wait[next] >= 3;
      end
      if (!waited) begin
        continue;
      end
      span = int'(tone_taken_cycle[tone+4] - tone_taken_cycle[tone]);
      if (spans == 0 || span < shortest) begin
        shortest = span;
      end
      spans++;
      if (span < bound) begin
        report($sformatf("tones %0d to %0d were taken in %0d sample cycles while the port waited for FIFO room, under the %0d of four pops 16 core cycles apart",
                         tone, tone + 4, span, bound));
      end
    end
    if (spans == 0) begin
      report("no five tones in a row waited for FIFO room, so the dispatcher's pace was not measured");
    end else begin
      $display("%s: %0d spans of five one-beat tones taken while the port waited for FIFO room, the shortest %0d sample cycles, bound %0d",
               test_name, spans, shortest, bound);
    end
  endfunction

  // Configuration packets taken while their slot has tones in flight, from
  // the config_hold case, one form a symbol. The port may keep a packet
  // waiting until the one before it is written, so the tones after the
  // packets are timed from the cycle at which the port took the last one.
  // forms, cycles for a tone taken at the port to dispatch, longest output stall
  localparam int HOLD_FORMS    = 3;
  localparam int HOLD_DISPATCH = 100;
  localparam int HOLD_STALL    = 400;

  // per form, cycles from the last take to the tones after it, and output held
  int     hold_gap [0:HOLD_FORMS-1] = '{60, 200, 0};
  bit     hold_output [0:HOLD_FORMS-1] = '{1'b0, 1'b1, 1'b0};
  int     hold_line [0:MAX_TONES-1];
  bit     hold_new [0:MAX_TONES-1];
  int     hold_form [0:MAX_TONES-1];
  longint hold_delay [0:MAX_TONES-1];
  longint hold_taken [0:31];
  int     hold_after = 0;

  function automatic string config_text(input logic [63:0] word);
    return $sformatf("%0d users, K = %0d, step 0x%02h", word[11:8], word[13:12], word[23:16]);
  endfunction

  function automatic logic [63:0] hold_first_config(input int slot);
    int line;
    line = config_line(slot);
    return line < 0 ? '0 : chest_lines[line][63:0];
  endfunction

  // last packet of a slot in chest2.hex that the port takes before a sample line
  function automatic int hold_packet(input int slot, input int beat);
    bit header;
    int found;
    header = 1'b1;
    found = -1;
    for (int line = 0; line < int'(counts[5]); line++) begin
      if (header && longint'(chest2_at[line]) <= beat && chest2_lines[line][63:60] == 4'h1
          && chest2_lines[line][4:0] == 5'(slot)) begin
        found = line;
      end
      header = chest2_lines[line][64];
    end
    return found;
  endfunction

  // A tone that follows a packet of its slot must match llr_alt.hex, any
  // other llr.hex, and the tones come out in the order sent.
  function automatic void check_hold();
    int          tone;
    int          slot;
    int          packet;
    bit          old_match;
    bit          new_match;
    logic [63:0] former;
    logic [63:0] wanted;
    string       seen;
    tone = expected_tone;
    if (tone >= tone_total) begin
      report($sformatf("tone beyond the %0d of %s: %s", tone_total, case_name, describe(tone_beats[0])));
      return;
    end
    slot = int'(llr_lines[tone*BEATS][69:65]);
    former = hold_first_config(slot);
    old_match = tone_equals(1'b0, tone);
    new_match = tone_equals(1'b1, tone);
    if (hold_new[tone] && !new_match) begin
      packet = hold_packet(slot, hold_line[tone]);
      wanted = chest2_lines[packet][63:0];
      if (old_match) begin
        seen = $sformatf("the configuration from before its packets (%s)", config_text(former));
      end else begin
        seen = $sformatf("neither the configuration from before its packets (%s) nor that packet's", config_text(former));
        for (int line = 0; line < packet; line++) begin
          if (chest2_lines[line][63:60] == 4'h1 && chest2_lines[line][4:0] == 5'(slot)
              && chest2_lines[line][63:0] != wanted && chest2_lines[line][63:0] != former) begin
            seen = {seen, $sformatf(", after an earlier packet %0d (%s)", line, config_text(chest2_lines[line][63:0]))};
          end
        end
      end
      report_mismatch(tone, 1'b1, $sformatf("of form %0d, sent %0d cycles after the port took packet %0d of slot %0d (%s), came out with %s",
                                            hold_form[tone] + 1, hold_delay[tone], packet, slot, config_text(wanted), seen));
    end else if (!hold_new[tone] && !old_match) begin
      report_mismatch(tone, 1'b0, $sformatf("of form %0d, sent before any packet of slot %0d, came out with %s instead of its configuration then (%s)",
                                            hold_form[tone] + 1, slot, new_match ? "a later packet's configuration" : "neither configuration",
                                            config_text(former)));
    end
    tone_done_cycle[tone] = core_cycle;
    expected_tone++;
  endfunction

  // smp.hex lines first to last - 1 as they stand, until the port has taken them
  task automatic hold_send(input int first, input int last);
    smp_source = FROM_SEGMENT;
    smp_index = first;
    segment_end = last;
    smp_presenting = 1'b0;
    smp_gap_left = int'(smp_lines[first][86:78]);
    smp_active = 1'b1;
    while (smp_active || smp_presenting) begin
      @(posedge clk_core);
    end
  endtask

  function automatic int hold_tones_before(input int line);
    int count;
    count = 0;
    while (count < tone_total && hold_line[count] < line) begin
      count++;
    end
    return count;
  endfunction

  task automatic hold_run_form(input int form, input int first, input int at, input int last,
                               input int packet_first, input int packet_last);
    longint start;
    longint take;
    int     next;
    int     tones_end;

    // tones in flight before the packets
    llr_held = hold_output[form];
    for (int tone = hold_tones_before(first); tone < hold_tones_before(last); tone++) begin
      hold_form[tone] = form;
    end
    for (int tone = hold_tones_before(first); tone < hold_tones_before(at); tone++) begin
      hold_delay[tone] = core_cycle - hold_taken[smp_lines[hold_line[tone]][69:65]];
    end
    hold_send(first, at);
    core_cycles(HOLD_DISPATCH);

    // packets back to back
    chest_second = 1'b1;
    chest_index = packet_first;
    chest_count = packet_last + 1;
    chest_presenting = 1'b0;
    chest_gap_left = 0;
    smp_reached = longint'(chest2_at[packet_first]);
    chest_active = 1'b1;
    start = core_cycle;
    next = packet_first;
    while (next <= packet_last) begin
      @(posedge clk_core);
      if (chest_index > next) begin
        hold_taken[chest2_lines[next][4:0]] = chest_taken_cycle;
        $display("hold: form %0d, packet %0d of slot %0d (%s) taken at cycle %0d, %0d cycles after the first was presented",
                 form + 1, next, chest2_lines[next][4:0], config_text(chest2_lines[next][63:0]), chest_taken_cycle,
                 chest_taken_cycle - start);
        next++;
      end
      // A packet behind one that waits for the held output may wait as long,
      // so the output is let go after HOLD_STALL cycles.
      if (llr_held && core_cycle - start >= HOLD_STALL) begin
        llr_held = 1'b0;
        $display("hold: form %0d, output released at cycle %0d with packet %0d still waiting", form + 1, core_cycle, next);
      end
    end
    take = chest_taken_cycle;

    // tones after the packets
    while (core_cycle < take + hold_gap[form]) begin
      @(posedge clk_core);
    end
    for (int tone = hold_tones_before(at); tone < hold_tones_before(last); tone++) begin
      hold_delay[tone] = core_cycle - hold_taken[smp_lines[hold_line[tone]][69:65]];
    end
    hold_send(at, last);
    if (llr_held) begin
      core_cycles(HOLD_DISPATCH);
      llr_held = 1'b0;
      $display("hold: form %0d, output released at cycle %0d after the tones were taken", form + 1, core_cycle);
    end

    // every tone out before the next form
    tones_end = hold_tones_before(last);
    start = core_cycle;
    while (expected_tone < tones_end) begin
      if (core_cycle - start > watchdog_cycles) begin
        fail_now($sformatf("form %0d: tone %0d of %s did not come out within %0d cycles", form + 1, expected_tone,
                           case_name, watchdog_cycles));
      end
      @(posedge clk_core);
    end
  endtask

  task automatic check_config_hold();
    int tone;
    int line;
    int packet;
    int at;
    int last;
    int packet_last;
    bit first;

    case_name = "config_hold";
    load_case();
    if (counts[5] == 0 || counts[6] == 0) begin
      fail_now($sformatf("%s needs chest2.hex and llr_alt.hex", case_name));
    end
    tone = 0;
    first = 1'b1;
    for (line = 0; line < int'(counts[0]); line++) begin
      if (first) begin
        hold_line[tone] = line;
        hold_new[tone] = hold_packet(int'(smp_lines[line][69:65]), line) >= 0;
        hold_after += int'(hold_new[tone]);
        tone++;
      end
      first = smp_lines[line][64];
    end
    if (tone != tone_total) begin
      fail_now($sformatf("%s sends %0d tones and expects %0d", case_name, tone, tone_total));
    end
    foreach (hold_taken[slot]) begin
      hold_taken[slot] = 0;
    end

    // tables, then one form a symbol
    ready_mode = READY_ALWAYS;
    start_chest(1'b0, 1'b0);
    while (chest_active) begin
      @(posedge clk_core);
    end
    core_cycles(int'(counts[3]));
    check_mode = CHECK_HOLD;
    expected_tone = 0;
    beat_count = 0;
    line = 0;
    packet = 0;
    for (int form = 0; form < HOLD_FORMS; form++) begin
      if (packet >= int'(counts[5])) begin
        fail_now($sformatf("%s has %0d forms, not %0d", case_name, form, HOLD_FORMS));
      end
      at = int'(chest2_at[packet]);
      packet_last = packet;
      while (packet_last + 1 < int'(counts[5]) && chest2_at[packet_last+1] == chest2_at[packet]) begin
        packet_last++;
      end
      last = at;
      while (last < int'(counts[0]) && !(smp_lines[last][64] && smp_lines[last][77])) begin
        last++;
      end
      if (at <= line || last >= int'(counts[0])) begin
        fail_now($sformatf("%s: form %0d has no tone before its packets or no end of symbol after them", case_name, form + 1));
      end
      hold_run_form(form, line, at, last + 1, packet, packet_last);
      line = last + 1;
      packet = packet_last + 1;
    end
    if (packet != int'(counts[5]) || line != int'(counts[0])) begin
      fail_now($sformatf("%s has more than %0d forms", case_name, HOLD_FORMS));
    end
    $display("hold: %0d tones in %0d forms, %0d of them sent after a packet of their slot", tone_total, HOLD_FORMS, hold_after);
  endtask

  // last resort behind the watchdogs, from the size of the case
  bit case_loaded = 1'b0;

  initial begin
    longint limit;
    wait (case_loaded);
    limit = 4 * (2 * longint'(counts[1]) + longint'(counts[3]) + 3 * longint'(counts[5]) + 3 * longint'(counts[0])
                 + 100 * longint'(tone_total)) + 20000;
    if (test_name == "resets") begin
      limit *= smp_sweeps + core_sweeps + both_sweeps + random_resets + 2;
    end else if (test_name == "scan" || test_name == "backpressure") begin
      limit *= 3;
    end
    core_cycles(int'(limit));
    fail_now($sformatf("time limit of %0d core cycles reached", limit));
  end

  function automatic void read_settings();
    int value;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "";
    end
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    void'($value$plusargs("cases=%s", case_root));
    void'($value$plusargs("core_reset_cycles=%d", core_reset_cycles));
    void'($value$plusargs("smp_reset_cycles=%d", smp_reset_cycles));
    void'($value$plusargs("smp_sweeps=%d", smp_sweeps));
    void'($value$plusargs("core_sweeps=%d", core_sweeps));
    void'($value$plusargs("both_sweeps=%d", both_sweeps));
    void'($value$plusargs("random_resets=%d", random_resets));
    void'($value$plusargs("watchdog=%d", watchdog_cycles));
    case (test_name)
      "resets", "scan": case_name = "reset";
      "backpressure":   case_name = "symbol24";
      default:          case_name = test_name;
    endcase
    void'($value$plusargs("case=%s", case_name));
    if ($value$plusargs("ready=%d", value)) begin
      ready_mode = ready_mode_t'(value);
    end
  endfunction

  initial begin
    foreach (resets_done[kind]) begin
      resets_done[kind] = 0;
    end
    read_settings();
    random_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    void'(random_word());
    if (test_name == "") begin
      fail_now("no +test= given");
    end
    core_start = 0.5 + random_phase() * core_period;
    smp_start = 0.5 + random_phase() * smp_period;
    settings_ready = 1'b1;
    load_case();
    case_loaded = 1'b1;

    case (test_name)
      "workload": begin
        ready_mode = READY_ALWAYS;
        power_on();
        run_case();
        report_interval();
      end
      "corners", "symbol24", "malformed", "rewrite", "sparse", "coupled", "coupled_random", "eco_steps": begin
        power_on();
        run_case();
        if (test_name == "corners") begin
          check_timeline();
          check_pass_grid();
          check_pass_edge();
        end
        if (test_name == "malformed") begin
          check_burst_pace();
        end
        if (test_name == "rewrite") begin
          check_config_hold();
        end
      end
      "backpressure": begin
        ready_mode = READY_STALLS;
        power_on();
        run_case();
        $display("backpressure: %0d stalls of 1000 to 5000 cycles", long_stalls);
        if (long_stalls < 2) begin
          report("the case ended before two long stalls");
        end
      end
      "resets": begin
        test_resets();
      end
      "scan": begin
        test_scan();
      end
      default: begin
        fail_now($sformatf("unknown test %s", test_name));
      end
    endcase
    if (beat_count != 0) begin
      report($sformatf("%0d beats of a tone left at the end", beat_count));
    end
    finish_run();
  end

endmodule
