// Four-state reset check of kdet_top: from an unknown start, with every clock
// gate's enable unknown, the control outputs must be known after reset.
`timescale 1ns/1ps
module kdet_fourstate_tb;

  localparam int CORE_RESET_CYCLES = 32;
  localparam int SAMPLE_RESET_CYCLES = 24;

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

  always #0.5 clk_core = ~clk_core;

  always #1.01725 clk_smp = ~clk_smp;

  kdet_top dut (.*);

  int unknown = 0;

  task automatic check_controls(string when);
    if ($isunknown({s_smp_tready, s_chest_tready, m_llr_tvalid, scan_out})) begin
      $display("%t %s: unknown control output: s_smp_tready=%b s_chest_tready=%b m_llr_tvalid=%b scan_out=%b",
               $realtime, when, s_smp_tready, s_chest_tready, m_llr_tvalid, scan_out);
      unknown = unknown + 1;
    end
    if (m_llr_tvalid === 1'b1 && $isunknown({m_llr_tlast, m_llr_tuser})) begin
      $display("%t %s: unknown LLR tag while valid", $realtime, when);
      unknown = unknown + 1;
    end
  endtask

  initial begin
    // scan shift from an unknown state: opens every clock gate through SE
    test_mode = 1'b1;
    scan_en = 1'b1;
    repeat (40) @(posedge clk_core);
    scan_en = 1'b0;
    test_mode = 1'b0;

    // both resets at their minimum length, the sample reset ending first
    rst_core_n = 1'b0;
    rst_smp_n = 1'b0;
    fork
      begin
        repeat (SAMPLE_RESET_CYCLES) @(posedge clk_smp);
        #0.3 rst_smp_n = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk_core);
        #0.2 rst_core_n = 1'b1;
      end
    join

    // release latency of the synchronizers, reset trees and partitions
    repeat (200) @(posedge clk_core);
    repeat (300) begin
      @(negedge clk_core);
      check_controls("after reset");
    end
    if (s_chest_tready !== 1'b1) begin
      $display("s_chest_tready is %b, not 1, 500 cycles after reset", s_chest_tready);
      unknown = unknown + 1;
    end
    if (s_smp_tready !== 1'b1) begin
      $display("s_smp_tready is %b, not 1, 500 cycles after reset", s_smp_tready);
      unknown = unknown + 1;
    end
    if (unknown == 0) begin
      $display("FOURSTATE PASS");
    end else begin
      $display("FOURSTATE FAIL: %0d unknown or wrong control samples", unknown);
    end
    $finish;
  end

  initial begin
    #20000;
    $display("FOURSTATE FAIL: watchdog");
    $finish;
  end

endmodule
