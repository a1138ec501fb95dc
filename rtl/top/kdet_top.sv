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
  input  logic [18:0] scan_in,
  output logic [18:0] scan_out,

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

endmodule
