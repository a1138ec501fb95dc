// Detector partition: matched filter, Richardson refinement and LLRs for one
// tone every 128 cycles. Hardened once and placed four times under kdet_top.
module kdet_part
  import kdet_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst_core_n,
  output logic        reset_done,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out,

  // tone samples from the dispatcher
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [47:0] smp_data,
  input  logic [15:0] smp_tag,
  output logic        smp_credit,

  // table writes from the Gram engine and channel-estimate ingress
  input  logic        tw_valid,
  input  logic [1:0]  tw_target,
  input  logic [9:0]  tw_addr,
  input  logic [63:0] tw_data,

  // LLR records to the merge
  output logic        llr_valid,
  output logic [63:0] llr_data,
  output logic [15:0] llr_tag,
  output logic        llr_sat,
  output logic        llr_last,
  input  logic        llr_ready,

  // last read of a slot's tables for a tone
  output logic        slot_release_valid,
  output logic [2:0]  slot_release_slot
);

  // reset tree
  logic reset_pin;
  logic reset_trunk;
  logic reset_io;
  logic reset_mf;
  logic reset_ri;
  logic reset_pd;

  always_ff @(posedge clk_core) begin
    reset_pin   <= ~rst_core_n;
    reset_trunk <= reset_pin;
    reset_io    <= reset_trunk;
    reset_mf    <= reset_trunk;
    reset_ri    <= reset_trunk;
    reset_pd    <= reset_trunk;
    reset_done  <= !(reset_pin || reset_trunk || reset_io || reset_mf || reset_ri || reset_pd);
  end

  // Chains are stitched by the flow. test_mode has no use inside the
  // partition, because its clock gates take scan_en.
  assign scan_out = '0;

  // input registers
  logic        smp_valid_q;
  logic        smp_first_q;
  logic [47:0] smp_data_q;
  logic [15:0] smp_tag_q;
  logic        tw_valid_q;
  logic [1:0]  tw_target_q;
  logic [9:0]  tw_addr_q;
  logic [63:0] tw_data_q;
  logic        llr_ready_q;

  always_ff @(posedge clk_core) begin
    if (reset_io) begin
      smp_valid_q <= 1'b0;
      tw_valid_q  <= 1'b0;
      llr_ready_q <= 1'b0;
    end else begin
      smp_valid_q <= smp_valid;
      tw_valid_q  <= tw_valid;
      llr_ready_q <= llr_ready;
    end
    smp_first_q <= smp_first;
    smp_data_q  <= smp_data;
    smp_tag_q   <= smp_tag;
    tw_target_q <= tw_target;
    tw_addr_q   <= tw_addr;
    tw_data_q   <= tw_data;
  end

  // table-write decode
  logic h_write;
  logic g_write;
  logic config_write;

  assign h_write      = tw_valid_q && tw_target_q == TW_H;
  assign g_write      = tw_valid_q && tw_target_q == TW_G && tw_addr_q[9:8] == 2'd0;
  assign config_write = tw_valid_q && tw_target_q == TW_CONFIG && tw_addr_q < 10'(LOCAL_SLOTS);

  // matched filter
  logic         tone_free;
  logic         mf_idle;
  logic         mf_valid;
  logic         mf_take;
  logic [255:0] mf_ymf;
  logic [15:0]  mf_tag;

  kdet_matched_filter u_matched_filter (
    .clk            (clk_core),
    .reset          (reset_mf),
    .scan_en        (scan_en),
    .smp_valid      (smp_valid_q),
    .smp_first      (smp_first_q),
    .smp_data       (smp_data_q),
    .smp_tag        (smp_tag_q),
    .tone_free      (tone_free),
    .idle           (mf_idle),
    .h_write        (h_write),
    .h_write_address(tw_addr_q),
    .h_write_data   (tw_data_q),
    .result_valid   (mf_valid),
    .result_take    (mf_take),
    .result_ymf     (mf_ymf),
    .result_tag     (mf_tag)
  );

  // Richardson refinement
  logic         release_valid;
  logic [2:0]   release_slot;
  logic         ri_done;
  logic         pd_capture;
  logic         ri_gain;
  logic [2:0]   ri_column;
  logic [255:0] x_final;
  logic [127:0] s_user;
  logic         noise_zero;
  logic [7:0]   d_sat;
  logic [7:0]   s_sat;
  logic [3:0]   users;
  logic [23:0]  modulation;
  logic [15:0]  ri_tag;

  kdet_richardson u_richardson (
    .clk              (clk_core),
    .reset            (reset_ri),
    .scan_en          (scan_en),
    .mf_valid         (mf_valid),
    .mf_idle          (mf_idle),
    .mf_take          (mf_take),
    .mf_ymf           (mf_ymf),
    .mf_tag           (mf_tag),
    .g_write          (g_write),
    .g_write_address  (tw_addr_q[7:0]),
    .g_write_data     (tw_data_q),
    .config_write     (config_write),
    .config_write_slot(tw_addr_q[2:0]),
    .config_write_data({tw_data_q[47:16], tw_data_q[13:8]}),
    .release_valid    (release_valid),
    .release_slot     (release_slot),
    .done             (ri_done),
    .capture          (pd_capture),
    .gain_pass        (ri_gain),
    .gain_column      (ri_column),
    .x_final          (x_final),
    .s_user           (s_user),
    .noise_zero       (noise_zero),
    .d_sat            (d_sat),
    .s_sat            (s_sat),
    .users            (users),
    .modulation       (modulation),
    .tag              (ri_tag)
  );

  // post-detection and LLRs
  logic        record_valid;
  logic [63:0] beat_data;
  logic        beat_last;
  logic [15:0] record_tag;
  logic        record_sat;
  logic        beat_send;

  assign beat_send = record_valid && llr_ready_q;

  kdet_post_detection u_post_detection (
    .clk         (clk_core),
    .reset       (reset_pd),
    .scan_en     (scan_en),
    .ri_done     (ri_done),
    .capture     (pd_capture),
    .ri_gain     (ri_gain),
    .ri_column   (ri_column),
    .x_final     (x_final),
    .s_user      (s_user),
    .noise_zero  (noise_zero),
    .d_sat       (d_sat),
    .s_sat       (s_sat),
    .users       (users),
    .modulation  (modulation),
    .tag         (ri_tag),
    .record_valid(record_valid),
    .beat_data   (beat_data),
    .beat_last   (beat_last),
    .record_tag  (record_tag),
    .record_sat  (record_sat),
    .beat_send   (beat_send)
  );

  // output registers
  always_ff @(posedge clk_core) begin
    if (reset_io) begin
      smp_credit         <= 1'b0;
      slot_release_valid <= 1'b0;
      llr_valid          <= 1'b0;
      llr_last           <= 1'b0;
    end else begin
      smp_credit         <= tone_free;
      slot_release_valid <= release_valid;
      llr_valid          <= beat_send;
      llr_last           <= beat_send && beat_last;
    end
    slot_release_slot <= release_slot;
    if (beat_send) begin
      llr_data <= beat_data;
      llr_tag  <= record_tag;
      llr_sat  <= record_sat;
    end
  end

endmodule
