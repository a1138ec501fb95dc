// Tables unit: channel-estimate ingress, H staging, Gram engine and the copy
// of each slot's tables into its partition. H packets are staged in the two
// halves of one 256x64 macro, so a packet can arrive while the Gram engine
// works on the other half. The slot state kept here says which of the 24
// slots have tables and a good configuration.
module kdet_tables
  import kdet_pkg::*;
(
  input  logic        clk_core,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        partitions_ready,

  // channel estimates and configuration
  input  logic [63:0] s_chest_tdata,
  input  logic        s_chest_tlast,
  input  logic        s_chest_tvalid,
  output logic        s_chest_tready,

  // dispatcher
  output logic [23:0] dispatch_hold,
  input  logic [23:0] slot_idle,
  output logic [23:0] slot_valid,

  // table writes to the partitions
  output logic [3:0]  tw_valid,
  output logic [1:0]  tw_target,
  output logic [9:0]  tw_addr,
  output logic [63:0] tw_data
);

  logic             stage_write;
  logic [7:0]       stage_write_address;
  logic [63:0]      stage_write_data;
  logic [1:0]       half_ready;
  logic [1:0][4:0]  half_slot;
  logic [1:0][15:0] half_noise;
  logic [1:0]       half_cancel;
  logic             half_release;
  logic             half_release_index;
  logic             config_request;
  logic [4:0]       config_slot;
  logic [63:0]      config_data;
  logic             config_good;
  logic             config_accept;
  logic             h_invalidate;
  logic [4:0]       h_invalidate_slot;

  kdet_tables_ingress u_ingress (
    .clk_core          (clk_core),
    .rst               (rst),
    .partitions_ready  (partitions_ready),
    .s_chest_tdata     (s_chest_tdata),
    .s_chest_tlast     (s_chest_tlast),
    .s_chest_tvalid    (s_chest_tvalid),
    .s_chest_tready    (s_chest_tready),
    .stage_write       (stage_write),
    .stage_address     (stage_write_address),
    .stage_data        (stage_write_data),
    .half_ready        (half_ready),
    .half_slot         (half_slot),
    .half_noise        (half_noise),
    .half_cancel       (half_cancel),
    .half_release      (half_release),
    .half_release_index(half_release_index),
    .config_request    (config_request),
    .config_slot       (config_slot),
    .config_data       (config_data),
    .config_good       (config_good),
    .config_accept     (config_accept),
    .h_invalidate      (h_invalidate),
    .h_invalidate_slot (h_invalidate_slot)
  );

  // H staging: a write goes first, then the copy, then the Gram engine
  logic        gram_read_request;
  logic [7:0]  gram_read_address;
  logic        gram_read_grant;
  logic        copy_read_request;
  logic [7:0]  copy_read_address;
  logic        copy_read_grant;
  logic [7:0]  stage_address;
  logic [63:0] stage_macro_data;
  logic [63:0] stage_read_data;

  assign copy_read_grant = copy_read_request && !stage_write;
  assign gram_read_grant = gram_read_request && !stage_write && !copy_read_request;

  always_comb begin
    if (stage_write) begin
      stage_address = stage_write_address;
    end else if (copy_read_request) begin
      stage_address = copy_read_address;
    end else begin
      stage_address = gram_read_address;
    end
  end

  kdet_sram_256x64 u_staging (
    .clk       (clk_core),
    .enable    (stage_write || copy_read_grant || gram_read_grant),
    .write     (stage_write),
    .address   (stage_address),
    .write_data(stage_write_data),
    .read_data (stage_macro_data)
  );

  always_ff @(posedge clk_core) begin
    stage_read_data <= stage_macro_data;
  end

  logic        group_ready;
  logic [4:0]  group_slot;
  logic        group_half;
  logic        group_done;
  logic [5:0]  word_index;
  logic [63:0] word_data;

  kdet_tables_gram u_gram (
    .clk_core          (clk_core),
    .rst               (rst),
    .scan_en           (scan_en),
    .half_ready        (half_ready),
    .half_slot         (half_slot),
    .half_noise        (half_noise),
    .half_release      (half_release),
    .half_release_index(half_release_index),
    .read_request      (gram_read_request),
    .read_address      (gram_read_address),
    .read_grant        (gram_read_grant),
    .read_data         (stage_read_data[47:0]),
    .group_ready       (group_ready),
    .group_slot        (group_slot),
    .group_half        (group_half),
    .group_done        (group_done),
    .word_index        (word_index),
    .word_data         (word_data)
  );

  logic       config_written;
  logic [4:0] config_written_slot;
  logic       config_written_good;

  kdet_tables_copy u_copy (
    .clk_core           (clk_core),
    .rst                (rst),
    .group_ready        (group_ready),
    .group_slot         (group_slot),
    .group_half         (group_half),
    .group_done         (group_done),
    .config_request     (config_request),
    .config_slot        (config_slot),
    .config_data        (config_data),
    .config_good        (config_good),
    .config_accept      (config_accept),
    .config_written     (config_written),
    .config_written_slot(config_written_slot),
    .config_written_good(config_written_good),
    .dispatch_hold      (dispatch_hold),
    .slot_idle          (slot_idle),
    .read_request       (copy_read_request),
    .read_address       (copy_read_address),
    .read_grant         (copy_read_grant),
    .read_data          (stage_read_data),
    .word_index         (word_index),
    .word_data          (word_data),
    .tw_valid           (tw_valid),
    .tw_target          (tw_target),
    .tw_addr            (tw_addr),
    .tw_data            (tw_data)
  );

  // slot state
  logic [SLOTS-1:0] h_loaded;
  logic [SLOTS-1:0] config_loaded_good;
  logic             slot_clk;

  kdet_clock_gate u_slot_gate (
    .clk      (clk_core),
    .enable   (group_done || h_invalidate || config_written),
    .reset    (rst),
    .scan_en  (scan_en),
    .gated_clk(slot_clk)
  );

  // A group cancelled by a later wrong-length packet of its slot is still
  // copied but leaves the slot invalid. The invalidation wins when both come
  // in one cycle.
  always_ff @(posedge slot_clk) begin
    if (rst) begin
      h_loaded <= '0;
      config_loaded_good <= '0;
    end else begin
      for (int s = 0; s < SLOTS; s++) begin
        if (h_invalidate && h_invalidate_slot == 5'(s)) begin
          h_loaded[s] <= 1'b0;
        end else if (group_done && group_slot == 5'(s)) begin
          h_loaded[s] <= !half_cancel[group_half];
        end
        if (config_written && config_written_slot == 5'(s)) begin
          config_loaded_good[s] <= config_written_good;
        end
      end
    end
  end

  assign slot_valid = h_loaded & config_loaded_good;

endmodule
