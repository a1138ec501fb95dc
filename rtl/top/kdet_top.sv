// Kilauea-DET top level
module kdet_top
  import kdet_pkg::*;
(
  input  logic        clk_core,
  input  logic        clk_smp,
  input  logic        rst_core_n,
  input  logic        rst_smp_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [23:0] scan_in,
  output logic [23:0] scan_out,

  // antenna samples, clk_smp
  input  logic [63:0] s_smp_tdata,
  input  logic [12:0] s_smp_tuser,
  input  logic        s_smp_tlast,
  input  logic        s_smp_tvalid,
  output logic        s_smp_tready,

  // channel estimates and configuration, clk_core
  input  logic [63:0] s_chest_tdata,
  input  logic        s_chest_tlast,
  input  logic        s_chest_tvalid,
  output logic        s_chest_tready,

  // LLRs, clk_core
  output logic [63:0] m_llr_tdata,
  output logic [16:0] m_llr_tuser,
  output logic        m_llr_tlast,
  output logic        m_llr_tvalid,
  input  logic        m_llr_tready
);

  // resets
  localparam int CORE_FIFO     = 0;
  localparam int CORE_DISPATCH = 1;
  localparam int CORE_MERGE    = 2;
  localparam int CORE_TABLES   = 3;
  localparam int CORE_BOUNDARY = 4;
  localparam int CORE_PART     = 5;
  localparam int CORE_LEAVES   = CORE_PART + PARTITIONS;

  logic                   core_rst_n;
  logic                   smp_rst_n;
  logic [CORE_LEAVES-1:0] core_reset;
  logic [1:0]             smp_reset;

  kdet_reset_sync u_core_reset_sync (
    .clk      (clk_core),
    .rst_n_pin(rst_core_n),
    .test_mode(test_mode),
    .rst_n    (core_rst_n)
  );

  kdet_reset_tree #(.LEAVES(CORE_LEAVES)) u_core_reset_tree (
    .clk  (clk_core),
    .rst_n(core_rst_n),
    .reset(core_reset)
  );

  kdet_reset_sync u_smp_reset_sync (
    .clk      (clk_smp),
    .rst_n_pin(rst_smp_n),
    .test_mode(test_mode),
    .rst_n    (smp_rst_n)
  );

  kdet_reset_tree #(.LEAVES(2)) u_smp_reset_tree (
    .clk  (clk_smp),
    .rst_n(smp_rst_n),
    .reset(smp_reset)
  );

  // sample ingress and FIFO
  logic        write_run;
  logic        write_room;
  logic        write_valid;
  logic [3:0]  write_word;
  logic [63:0] write_data;
  logic        write_tone_end;
  logic        fifo_tone_ready;
  logic        fifo_tone_pop;
  logic        fifo_word_valid;
  logic        fifo_word_first;
  logic [63:0] fifo_word_data;
  logic        fifo_flush;

  kdet_sample_ingress u_sample_ingress (
    .clk_smp       (clk_smp),
    .reset         (smp_reset[0]),
    .scan_en       (scan_en),
    .s_smp_tdata   (s_smp_tdata),
    .s_smp_tuser   (s_smp_tuser),
    .s_smp_tlast   (s_smp_tlast),
    .s_smp_tvalid  (s_smp_tvalid),
    .s_smp_tready  (s_smp_tready),
    .write_run     (write_run),
    .write_room    (write_room),
    .write_valid   (write_valid),
    .write_word    (write_word),
    .write_data    (write_data),
    .write_tone_end(write_tone_end)
  );

  kdet_sample_fifo u_sample_fifo (
    .clk_smp        (clk_smp),
    .smp_reset      (smp_reset[1]),
    .clk_core       (clk_core),
    .core_reset     (core_reset[CORE_FIFO]),
    .scan_en        (scan_en),
    .write_valid    (write_valid),
    .write_word     (write_word),
    .write_data     (write_data),
    .write_tone_end (write_tone_end),
    .write_room     (write_room),
    .write_run      (write_run),
    .fifo_tone_ready(fifo_tone_ready),
    .fifo_tone_pop  (fifo_tone_pop),
    .fifo_word_valid(fifo_word_valid),
    .fifo_word_first(fifo_word_first),
    .fifo_word_data (fifo_word_data),
    .fifo_flush     (fifo_flush)
  );

  // partition side of the top units
  logic [PARTITIONS-1:0]       part_ready;
  logic                        partitions_ready;
  logic [PARTITIONS-1:0]       smp_valid;
  logic                        smp_first;
  logic [47:0]                 smp_data;
  logic [15:0]                 smp_tag;
  logic [PARTITIONS-1:0]       smp_credit;
  logic [PARTITIONS-1:0]       slot_release_valid;
  logic [PARTITIONS-1:0][2:0]  slot_release_slot;
  logic [PARTITIONS-1:0]       tw_valid;
  logic [1:0]                  tw_target;
  logic [9:0]                  tw_addr;
  logic [63:0]                 tw_data;
  logic [PARTITIONS-1:0]       llr_valid;
  logic [PARTITIONS-1:0][63:0] llr_data;
  logic [PARTITIONS-1:0][15:0] llr_tag;
  logic [PARTITIONS-1:0]       llr_sat;
  logic [PARTITIONS-1:0]       llr_last;
  logic [PARTITIONS-1:0]       llr_ready;

  always_ff @(posedge clk_core) begin
    if (core_reset[CORE_BOUNDARY]) begin
      partitions_ready <= 1'b0;
    end else begin
      partitions_ready <= &part_ready;
    end
  end

  // dispatcher and merge
  logic [SLOTS-1:0]            dispatch_hold;
  logic [SLOTS-1:0]            slot_idle;
  logic [SLOTS-1:0]            slot_valid;
  logic                        log_open;
  logic [1:0]                  log_open_rank;
  logic [4:0]                  log_open_slot;
  logic                        log_open_order;
  logic                        log_open_eog;
  logic                        log_open_eos;
  logic [PARTITIONS-1:0]       log_close;
  logic [PARTITIONS-1:0][5:0]  log_close_count;
  logic [PARTITIONS-1:0]       log_close_eog;
  logic [PARTITIONS-1:0]       log_eos;
  logic [PARTITIONS-1:0]       log_space;

  kdet_dispatch u_dispatch (
    .clk               (clk_core),
    .rst               (core_reset[CORE_DISPATCH]),
    .scan_en           (scan_en),
    .partitions_ready  (partitions_ready),
    .fifo_tone_ready   (fifo_tone_ready),
    .fifo_tone_pop     (fifo_tone_pop),
    .fifo_word_valid   (fifo_word_valid),
    .fifo_word_first   (fifo_word_first),
    .fifo_word_data    (fifo_word_data),
    .fifo_flush        (fifo_flush),
    .smp_valid         (smp_valid),
    .smp_first         (smp_first),
    .smp_data          (smp_data),
    .smp_tag           (smp_tag),
    .smp_credit        (smp_credit),
    .slot_release_valid(slot_release_valid),
    .slot_release_slot (slot_release_slot),
    .dispatch_hold     (dispatch_hold),
    .slot_idle         (slot_idle),
    .slot_valid        (slot_valid),
    .log_open          (log_open),
    .log_open_rank     (log_open_rank),
    .log_open_slot     (log_open_slot),
    .log_open_order    (log_open_order),
    .log_open_eog      (log_open_eog),
    .log_open_eos      (log_open_eos),
    .log_close         (log_close),
    .log_close_count   (log_close_count),
    .log_close_eog     (log_close_eog),
    .log_eos           (log_eos),
    .log_space         (log_space)
  );

  kdet_merge u_merge (
    .clk            (clk_core),
    .rst            (core_reset[CORE_MERGE]),
    .scan_en        (scan_en),
    .log_open       (log_open),
    .log_open_rank  (log_open_rank),
    .log_open_slot  (log_open_slot),
    .log_open_order (log_open_order),
    .log_open_eog   (log_open_eog),
    .log_open_eos   (log_open_eos),
    .log_close      (log_close),
    .log_close_count(log_close_count),
    .log_close_eog  (log_close_eog),
    .log_eos        (log_eos),
    .log_space      (log_space),
    .llr_valid      (llr_valid),
    .llr_data       (llr_data),
    .llr_tag        (llr_tag),
    .llr_sat        (llr_sat),
    .llr_last       (llr_last),
    .llr_ready      (llr_ready),
    .m_llr_tdata    (m_llr_tdata),
    .m_llr_tuser    (m_llr_tuser),
    .m_llr_tlast    (m_llr_tlast),
    .m_llr_tvalid   (m_llr_tvalid),
    .m_llr_tready   (m_llr_tready)
  );

  // channel estimates, Gram engine and table copies
  kdet_tables u_tables (
    .clk_core        (clk_core),
    .rst             (core_reset[CORE_TABLES]),
    .scan_en         (scan_en),
    .partitions_ready(partitions_ready),
    .s_chest_tdata   (s_chest_tdata),
    .s_chest_tlast   (s_chest_tlast),
    .s_chest_tvalid  (s_chest_tvalid),
    .s_chest_tready  (s_chest_tready),
    .dispatch_hold   (dispatch_hold),
    .slot_idle       (slot_idle),
    .slot_valid      (slot_valid),
    .tw_valid        (tw_valid),
    .tw_target       (tw_target),
    .tw_addr         (tw_addr),
    .tw_data         (tw_data)
  );

  // The top's own chains 16 to 23 are stitched by the flow.
  assign scan_out[23:16] = '0;

  // partitions, each behind its top-side pin registers
  logic        part0_rst_n;
  logic        part0_reset_done;
  logic        part0_smp_valid;
  logic        part0_smp_first;
  logic [47:0] part0_smp_data;
  logic [15:0] part0_smp_tag;
  logic        part0_smp_credit;
  logic        part0_tw_valid;
  logic [1:0]  part0_tw_target;
  logic [9:0]  part0_tw_addr;
  logic [63:0] part0_tw_data;
  logic        part0_llr_valid;
  logic [63:0] part0_llr_data;
  logic [15:0] part0_llr_tag;
  logic        part0_llr_sat;
  logic        part0_llr_last;
  logic        part0_llr_ready;
  logic        part0_slot_release_valid;
  logic [2:0]  part0_slot_release_slot;

  kdet_part_port u_port0 (
    .clk_core               (clk_core),
    .reset                  (core_reset[CORE_BOUNDARY]),
    .part_reset             (core_reset[CORE_PART + 0]),
    .ready                  (part_ready[0]),
    .smp_valid              (smp_valid[0]),
    .smp_first              (smp_first),
    .smp_data               (smp_data),
    .smp_tag                (smp_tag),
    .smp_credit             (smp_credit[0]),
    .tw_valid               (tw_valid[0]),
    .tw_target              (tw_target),
    .tw_addr                (tw_addr),
    .tw_data                (tw_data),
    .llr_valid              (llr_valid[0]),
    .llr_data               (llr_data[0]),
    .llr_tag                (llr_tag[0]),
    .llr_sat                (llr_sat[0]),
    .llr_last               (llr_last[0]),
    .llr_ready              (llr_ready[0]),
    .slot_release_valid     (slot_release_valid[0]),
    .slot_release_slot      (slot_release_slot[0]),
    .part_rst_n             (part0_rst_n),
    .part_reset_done        (part0_reset_done),
    .part_smp_valid         (part0_smp_valid),
    .part_smp_first         (part0_smp_first),
    .part_smp_data          (part0_smp_data),
    .part_smp_tag           (part0_smp_tag),
    .part_smp_credit        (part0_smp_credit),
    .part_tw_valid          (part0_tw_valid),
    .part_tw_target         (part0_tw_target),
    .part_tw_addr           (part0_tw_addr),
    .part_tw_data           (part0_tw_data),
    .part_llr_valid         (part0_llr_valid),
    .part_llr_data          (part0_llr_data),
    .part_llr_tag           (part0_llr_tag),
    .part_llr_sat           (part0_llr_sat),
    .part_llr_last          (part0_llr_last),
    .part_llr_ready         (part0_llr_ready),
    .part_slot_release_valid(part0_slot_release_valid),
    .part_slot_release_slot (part0_slot_release_slot)
  );

  kdet_part u_part0 (
    .clk_core          (clk_core),
    .rst_core_n        (part0_rst_n),
    .reset_done        (part0_reset_done),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[3:0]),
    .scan_out          (scan_out[3:0]),
    .smp_valid         (part0_smp_valid),
    .smp_first         (part0_smp_first),
    .smp_data          (part0_smp_data),
    .smp_tag           (part0_smp_tag),
    .smp_credit        (part0_smp_credit),
    .tw_valid          (part0_tw_valid),
    .tw_target         (part0_tw_target),
    .tw_addr           (part0_tw_addr),
    .tw_data           (part0_tw_data),
    .llr_valid         (part0_llr_valid),
    .llr_data          (part0_llr_data),
    .llr_tag           (part0_llr_tag),
    .llr_sat           (part0_llr_sat),
    .llr_last          (part0_llr_last),
    .llr_ready         (part0_llr_ready),
    .slot_release_valid(part0_slot_release_valid),
    .slot_release_slot (part0_slot_release_slot)
  );

  logic        part1_rst_n;
  logic        part1_reset_done;
  logic        part1_smp_valid;
  logic        part1_smp_first;
  logic [47:0] part1_smp_data;
  logic [15:0] part1_smp_tag;
  logic        part1_smp_credit;
  logic        part1_tw_valid;
  logic [1:0]  part1_tw_target;
  logic [9:0]  part1_tw_addr;
  logic [63:0] part1_tw_data;
  logic        part1_llr_valid;
  logic [63:0] part1_llr_data;
  logic [15:0] part1_llr_tag;
  logic        part1_llr_sat;
  logic        part1_llr_last;
  logic        part1_llr_ready;
  logic        part1_slot_release_valid;
  logic [2:0]  part1_slot_release_slot;

  kdet_part_port u_port1 (
    .clk_core               (clk_core),
    .reset                  (core_reset[CORE_BOUNDARY]),
    .part_reset             (core_reset[CORE_PART + 1]),
    .ready                  (part_ready[1]),
    .smp_valid              (smp_valid[1]),
    .smp_first              (smp_first),
    .smp_data               (smp_data),
    .smp_tag                (smp_tag),
    .smp_credit             (smp_credit[1]),
    .tw_valid               (tw_valid[1]),
    .tw_target              (tw_target),
    .tw_addr                (tw_addr),
    .tw_data                (tw_data),
    .llr_valid              (llr_valid[1]),
    .llr_data               (llr_data[1]),
    .llr_tag                (llr_tag[1]),
    .llr_sat                (llr_sat[1]),
    .llr_last               (llr_last[1]),
    .llr_ready              (llr_ready[1]),
    .slot_release_valid     (slot_release_valid[1]),
    .slot_release_slot      (slot_release_slot[1]),
    .part_rst_n             (part1_rst_n),
    .part_reset_done        (part1_reset_done),
    .part_smp_valid         (part1_smp_valid),
    .part_smp_first         (part1_smp_first),
    .part_smp_data          (part1_smp_data),
    .part_smp_tag           (part1_smp_tag),
    .part_smp_credit        (part1_smp_credit),
    .part_tw_valid          (part1_tw_valid),
    .part_tw_target         (part1_tw_target),
    .part_tw_addr           (part1_tw_addr),
    .part_tw_data           (part1_tw_data),
    .part_llr_valid         (part1_llr_valid),
    .part_llr_data          (part1_llr_data),
    .part_llr_tag           (part1_llr_tag),
    .part_llr_sat           (part1_llr_sat),
    .part_llr_last          (part1_llr_last),
    .part_llr_ready         (part1_llr_ready),
    .part_slot_release_valid(part1_slot_release_valid),
    .part_slot_release_slot (part1_slot_release_slot)
  );

  kdet_part u_part1 (
    .clk_core          (clk_core),
    .rst_core_n        (part1_rst_n),
    .reset_done        (part1_reset_done),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[7:4]),
    .scan_out          (scan_out[7:4]),
    .smp_valid         (part1_smp_valid),
    .smp_first         (part1_smp_first),
    .smp_data          (part1_smp_data),
    .smp_tag           (part1_smp_tag),
    .smp_credit        (part1_smp_credit),
    .tw_valid          (part1_tw_valid),
    .tw_target         (part1_tw_target),
    .tw_addr           (part1_tw_addr),
    .tw_data           (part1_tw_data),
    .llr_valid         (part1_llr_valid),
    .llr_data          (part1_llr_data),
    .llr_tag           (part1_llr_tag),
    .llr_sat           (part1_llr_sat),
    .llr_last          (part1_llr_last),
    .llr_ready         (part1_llr_ready),
    .slot_release_valid(part1_slot_release_valid),
    .slot_release_slot (part1_slot_release_slot)
  );

  logic        part2_rst_n;
  logic        part2_reset_done;
  logic        part2_smp_valid;
  logic        part2_smp_first;
  logic [47:0] part2_smp_data;
  logic [15:0] part2_smp_tag;
  logic        part2_smp_credit;
  logic        part2_tw_valid;
  logic [1:0]  part2_tw_target;
  logic [9:0]  part2_tw_addr;
  logic [63:0] part2_tw_data;
  logic        part2_llr_valid;
  logic [63:0] part2_llr_data;
  logic [15:0] part2_llr_tag;
  logic        part2_llr_sat;
  logic        part2_llr_last;
  logic        part2_llr_ready;
  logic        part2_slot_release_valid;
  logic [2:0]  part2_slot_release_slot;

  kdet_part_port u_port2 (
    .clk_core               (clk_core),
    .reset                  (core_reset[CORE_BOUNDARY]),
    .part_reset             (core_reset[CORE_PART + 2]),
    .ready                  (part_ready[2]),
    .smp_valid              (smp_valid[2]),
    .smp_first              (smp_first),
    .smp_data               (smp_data),
    .smp_tag                (smp_tag),
    .smp_credit             (smp_credit[2]),
    .tw_valid               (tw_valid[2]),
    .tw_target              (tw_target),
    .tw_addr                (tw_addr),
    .tw_data                (tw_data),
    .llr_valid              (llr_valid[2]),
    .llr_data               (llr_data[2]),
    .llr_tag                (llr_tag[2]),
    .llr_sat                (llr_sat[2]),
    .llr_last               (llr_last[2]),
    .llr_ready              (llr_ready[2]),
    .slot_release_valid     (slot_release_valid[2]),
    .slot_release_slot      (slot_release_slot[2]),
    .part_rst_n             (part2_rst_n),
    .part_reset_done        (part2_reset_done),
    .part_smp_valid         (part2_smp_valid),
    .part_smp_first         (part2_smp_first),
    .part_smp_data          (part2_smp_data),
    .part_smp_tag           (part2_smp_tag),
    .part_smp_credit        (part2_smp_credit),
    .part_tw_valid          (part2_tw_valid),
    .part_tw_target         (part2_tw_target),
    .part_tw_addr           (part2_tw_addr),
    .part_tw_data           (part2_tw_data),
    .part_llr_valid         (part2_llr_valid),
    .part_llr_data          (part2_llr_data),
    .part_llr_tag           (part2_llr_tag),
    .part_llr_sat           (part2_llr_sat),
    .part_llr_last          (part2_llr_last),
    .part_llr_ready         (part2_llr_ready),
    .part_slot_release_valid(part2_slot_release_valid),
    .part_slot_release_slot (part2_slot_release_slot)
  );

  kdet_part u_part2 (
    .clk_core          (clk_core),
    .rst_core_n        (part2_rst_n),
    .reset_done        (part2_reset_done),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[11:8]),
    .scan_out          (scan_out[11:8]),
    .smp_valid         (part2_smp_valid),
    .smp_first         (part2_smp_first),
    .smp_data          (part2_smp_data),
    .smp_tag           (part2_smp_tag),
    .smp_credit        (part2_smp_credit),
    .tw_valid          (part2_tw_valid),
    .tw_target         (part2_tw_target),
    .tw_addr           (part2_tw_addr),
    .tw_data           (part2_tw_data),
    .llr_valid         (part2_llr_valid),
    .llr_data          (part2_llr_data),
    .llr_tag           (part2_llr_tag),
    .llr_sat           (part2_llr_sat),
    .llr_last          (part2_llr_last),
    .llr_ready         (part2_llr_ready),
    .slot_release_valid(part2_slot_release_valid),
    .slot_release_slot (part2_slot_release_slot)
  );

  logic        part3_rst_n;
  logic        part3_reset_done;
  logic        part3_smp_valid;
  logic        part3_smp_first;
  logic [47:0] part3_smp_data;
  logic [15:0] part3_smp_tag;
  logic        part3_smp_credit;
  logic        part3_tw_valid;
  logic [1:0]  part3_tw_target;
  logic [9:0]  part3_tw_addr;
  logic [63:0] part3_tw_data;
  logic        part3_llr_valid;
  logic [63:0] part3_llr_data;
  logic [15:0] part3_llr_tag;
  logic        part3_llr_sat;
  logic        part3_llr_last;
  logic        part3_llr_ready;
  logic        part3_slot_release_valid;
  logic [2:0]  part3_slot_release_slot;

  kdet_part_port u_port3 (
    .clk_core               (clk_core),
    .reset                  (core_reset[CORE_BOUNDARY]),
    .part_reset             (core_reset[CORE_PART + 3]),
    .ready                  (part_ready[3]),
    .smp_valid              (smp_valid[3]),
    .smp_first              (smp_first),
    .smp_data               (smp_data),
    .smp_tag                (smp_tag),
    .smp_credit             (smp_credit[3]),
    .tw_valid               (tw_valid[3]),
    .tw_target              (tw_target),
    .tw_addr                (tw_addr),
    .tw_data                (tw_data),
    .llr_valid              (llr_valid[3]),
    .llr_data               (llr_data[3]),
    .llr_tag                (llr_tag[3]),
    .llr_sat                (llr_sat[3]),
    .llr_last               (llr_last[3]),
    .llr_ready              (llr_ready[3]),
    .slot_release_valid     (slot_release_valid[3]),
    .slot_release_slot      (slot_release_slot[3]),
    .part_rst_n             (part3_rst_n),
    .part_reset_done        (part3_reset_done),
    .part_smp_valid         (part3_smp_valid),
    .part_smp_first         (part3_smp_first),
    .part_smp_data          (part3_smp_data),
    .part_smp_tag           (part3_smp_tag),
    .part_smp_credit        (part3_smp_credit),
    .part_tw_valid          (part3_tw_valid),
    .part_tw_target         (part3_tw_target),
    .part_tw_addr           (part3_tw_addr),
    .part_tw_data           (part3_tw_data),
    .part_llr_valid         (part3_llr_valid),
    .part_llr_data          (part3_llr_data),
    .part_llr_tag           (part3_llr_tag),
    .part_llr_sat           (part3_llr_sat),
    .part_llr_last          (part3_llr_last),
    .part_llr_ready         (part3_llr_ready),
    .part_slot_release_valid(part3_slot_release_valid),
    .part_slot_release_slot (part3_slot_release_slot)
  );

  kdet_part u_part3 (
    .clk_core          (clk_core),
    .rst_core_n        (part3_rst_n),
    .reset_done        (part3_reset_done),
    .test_mode         (test_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in[15:12]),
    .scan_out          (scan_out[15:12]),
    .smp_valid         (part3_smp_valid),
    .smp_first         (part3_smp_first),
    .smp_data          (part3_smp_data),
    .smp_tag           (part3_smp_tag),
    .smp_credit        (part3_smp_credit),
    .tw_valid          (part3_tw_valid),
    .tw_target         (part3_tw_target),
    .tw_addr           (part3_tw_addr),
    .tw_data           (part3_tw_data),
    .llr_valid         (part3_llr_valid),
    .llr_data          (part3_llr_data),
    .llr_tag           (part3_llr_tag),
    .llr_sat           (part3_llr_sat),
    .llr_last          (part3_llr_last),
    .llr_ready         (part3_llr_ready),
    .slot_release_valid(part3_slot_release_valid),
    .slot_release_slot (part3_slot_release_slot)
  );

endmodule
