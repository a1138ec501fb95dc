`timescale 1ns / 1ps

// Scan shift through every chain of the stitched netlist of kdet_part, or of
// kdet_top with KDET_SCAN_TOP defined.
module kdet_scan_tb;

`ifdef KDET_SCAN_TOP
  localparam int CHAINS = 24;
`else
  localparam int CHAINS = 4;
`endif
  // bits compared after the longest chain has filled
  localparam int WINDOW = 64;

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inversions [CHAINS];
  // bits of every chain in turn, cycles of them a chain
  int cycles;
  bit sent [];
  bit received [];
  logic [31:0] state [CHAINS];

  // both clocks shift at 100 MHz
  always #5 clk = ~clk;

`ifdef KDET_SCAN_TOP
  kdet_top dut (
    .clk_core      (clk),
    .clk_smp       (clk),
    .rst_core_n    (1'b1),
    .rst_smp_n     (1'b1),
    .test_mode     (1'b1),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .s_smp_tdata   (64'd0),
    .s_smp_tuser   (13'd0),
    .s_smp_tlast   (1'b0),
    .s_smp_tvalid  (1'b0),
    .s_smp_tready  (),
    .s_chest_tdata (64'd0),
    .s_chest_tlast (1'b0),
    .s_chest_tvalid(1'b0),
    .s_chest_tready(),
    .m_llr_tdata   (),
    .m_llr_tuser   (),
    .m_llr_tlast   (),
    .m_llr_tvalid  (),
    .m_llr_tready  (1'b0)
  );
`else
  kdet_part dut (
    .clk_core          (clk),
    .rst_core_n        (1'b1),
    .reset_done        (),
    .test_mode         (1'b1),
    .scan_en           (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .smp_valid         (1'b0),
    .smp_first         (1'b0),
    .smp_data          (48'd0),
    .smp_tag           (16'd0),
    .smp_credit        (),
    .tw_valid          (1'b0),
    .tw_target         (2'd0),
    .tw_addr           (10'd0),
    .tw_data           (64'd0),
    .llr_valid         (),
    .llr_last          (),
    .llr_data          (),
    .llr_tag           (),
    .llr_sat           (),
    .llr_ready         (1'b0),
    .slot_release_valid(),
    .slot_release_slot ()
  );
`endif

  // Delay and polarity at which a chain's output repeats its input, for the
  // report of a chain that fails.
  function automatic string found_shift(int chain);
    bit    same;
    string inverted;
    for (int delay = 0; delay + WINDOW <= cycles; delay++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        same = 1'b1;
        for (int cycle = delay; cycle < cycles && same; cycle++) begin
          same = received[chain * cycles + cycle] == (sent[chain * cycles + cycle - delay] ^ polarity[0]);
        end
        if (same) begin
          inverted = polarity == 1 ? " inverted" : "";
          return $sformatf("it gives back the input%s after %0d cycles", inverted, delay);
        end
      end
    end
    return "it never gives back the input";
  endfunction

  initial begin
    string chain_file;
    int    file;
    int    fields;
    int    chain;
    int    errors;
    int    failed;
    int    ones;
    string clock_name;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("SCAN FAIL: no +chains=FILE");
      $finish;
    end
    file = $fopen(chain_file, "r");
    if (file == 0) begin
      $display("SCAN FAIL: cannot read %s", chain_file);
      $finish;
    end

    // chain table from the netlist: index, flops, inversions, clock
    cycles = 0;
    for (int index = 0; index < CHAINS; index++) begin
      fields = $fscanf(file, "%d %d %d %s\n", chain, length[index], inversions[index], clock_name);
      if (fields != 4 || chain != index || length[index] < 1) begin
        $display("SCAN FAIL: line %0d of %s is not chain %0d", index + 1, chain_file, index);
        $finish;
      end
      if (length[index] + WINDOW > cycles) begin
        cycles = length[index] + WINDOW;
      end
    end
    $fclose(file);

    sent = new[CHAINS * cycles];
    received = new[CHAINS * cycles];

    // A xorshift generator of each chain's own gives the pattern, so that no
    // two chains and no two delays see the same bits.
    for (int index = 0; index < CHAINS; index++) begin
      state[index] = 32'h2545_f491 + 32'h9e37_79b9 * (index + 1);
    end

    // shift: sample each output, then apply the next input bit, between edges
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int index = 0; index < CHAINS; index++) begin
        received[index * cycles + cycle] = scan_out[index];
        state[index] ^= state[index] << 13;
        state[index] ^= state[index] >> 17;
        state[index] ^= state[index] << 5;
        sent[index * cycles + cycle] = state[index][0];
        scan_in[index] = sent[index * cycles + cycle];
      end
    end

    // Each chain must give back its input after exactly its length, inverted
    // once for every inversion on the way.
    failed = 0;
    for (int index = 0; index < CHAINS; index++) begin
      errors = 0;
      for (int cycle = length[index]; cycle < cycles; cycle++) begin
        if (received[index * cycles + cycle] != (sent[index * cycles + cycle - length[index]] ^ inversions[index][0])) begin
          errors++;
        end
      end
      ones = 0;
      for (int cycle = length[index]; cycle < cycles; cycle++) begin
        ones += int'(received[index * cycles + cycle]);
      end
      if (ones == 0 || ones == cycles - length[index]) begin
        failed++;
        $display("chain %2d: %5d flops, scan_out stays at %0d", index, length[index], received[index * cycles + cycles - 1]);
      end else if (errors == 0) begin
        $display("chain %2d: %5d flops, %0d bits out after %0d cycles as expected", index, length[index],
                 cycles - length[index], length[index]);
      end else begin
        failed++;
        $display("chain %2d: %5d flops, %0d of %0d bits wrong after %0d cycles, %s", index, length[index], errors,
                 cycles - length[index], length[index], found_shift(index));
      end
    end

    if (failed == 0) begin
      $display("SCAN PASS");
    end else begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
    end
    $finish;
  end

endmodule
