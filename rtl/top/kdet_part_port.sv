// Top-side registers on every functional pin of one partition
module kdet_part_port (
  input  logic        clk_core,
  input  logic        reset,
  input  logic        part_reset,

  // top side
  output logic        ready,
  input  logic        smp_valid,
  input  logic        smp_first,
  input  logic [47:0] smp_data,
  input  logic [15:0] smp_tag,
  output logic        smp_credit,
  input  logic        tw_valid,
  input  logic [1:0]  tw_target,
  input  logic [9:0]  tw_addr,
  input  logic [63:0] tw_data,
  output logic        llr_valid,
  output logic [63:0] llr_data,
  output logic [15:0] llr_tag,
  output logic        llr_sat,
  output logic        llr_last,
  input  logic        llr_ready,
  output logic        slot_release_valid,
  output logic [2:0]  slot_release_slot,

  // partition pins
  output logic        part_rst_n,
  input  logic        part_reset_done,
  output logic        part_smp_valid,
  output logic        part_smp_first,
  output logic [47:0] part_smp_data,
  output logic [15:0] part_smp_tag,
  input  logic        part_smp_credit,
  output logic        part_tw_valid,
  output logic [1:0]  part_tw_target,
  output logic [9:0]  part_tw_addr,
  output logic [63:0] part_tw_data,
  input  logic        part_llr_valid,
  input  logic [63:0] part_llr_data,
  input  logic [15:0] part_llr_tag,
  input  logic        part_llr_sat,
  input  logic        part_llr_last,
  output logic        part_llr_ready,
  input  logic        part_slot_release_valid,
  input  logic [2:0]  part_slot_release_slot
);

  // partition reset, the last stage of the core reset tree
  always_ff @(posedge clk_core) begin
    part_rst_n <= ~part_reset;
  end

  // valids and ready
  logic reset_done;
  logic reset_seen;

  always_ff @(posedge clk_core) begin
    if (reset) begin
      part_smp_valid <= 1'b0;
      part_tw_valid <= 1'b0;
      part_llr_ready <= 1'b0;
      smp_credit <= 1'b0;
      llr_valid <= 1'b0;
      slot_release_valid <= 1'b0;
      reset_done <= 1'b0;
    end else begin
      part_smp_valid <= smp_valid;
      part_tw_valid <= tw_valid;
      part_llr_ready <= llr_ready;
      smp_credit <= part_smp_credit;
      llr_valid <= part_llr_valid;
      slot_release_valid <= part_slot_release_valid;
      reset_done <= part_reset_done;
    end
  end

  // The partition's reset starts later than ours, so right after our reset
  // its reset_done may still be 1 from before. It counts only after it has
  // been seen at 0.
  always_ff @(posedge clk_core) begin
    if (reset) begin
      reset_seen <= 1'b0;
    end else if (!reset_done) begin
      reset_seen <= 1'b1;
    end
  end

  assign ready = reset_seen & reset_done;

  // data
  always_ff @(posedge clk_core) begin
    part_smp_first <= smp_first;
    part_smp_data <= smp_data;
    part_smp_tag <= smp_tag;
    part_tw_target <= tw_target;
    part_tw_addr <= tw_addr;
    part_tw_data <= tw_data;
    llr_data <= part_llr_data;
    llr_tag <= part_llr_tag;
    llr_sat <= part_llr_sat;
    llr_last <= part_llr_last;
    slot_release_slot <= part_slot_release_slot;
  end

endmodule
