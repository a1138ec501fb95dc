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

endmodule
