// Skid buffer of one partition's LLR beats, paired into 128-bit ring words
module kdet_merge_skid (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  input  logic         llr_valid,
  input  logic [63:0]  llr_data,
  input  logic [15:0]  llr_tag,
  input  logic         llr_sat,
  input  logic         llr_last,
  output logic         llr_ready,

  // oldest complete word
  output logic         word_valid,
  output logic [1:0]   word_index,
  output logic [1:0]   word_rank,
  output logic [8:0]   word_info,
  output logic [127:0] word_data,
  input  logic         word_taken
);

  // Beats granted by llr_ready arrive up to three cycles later, so llr_ready
  // is high only while four beats still fit. A partition may send an odd
  // number of beats in one grant, so we keep three words: a lone beat then
  // leaves room for four more, and its partner can always follow.
  localparam int ENTRIES = 3;

  logic [2:0]                beat_count;
  logic [1:0]                write_entry;
  logic [1:0]                read_entry;
  logic [ENTRIES-1:0]        entry_full;
  logic [2:0]                stored;
  logic [2:0]                stored_next;
  logic [ENTRIES-1:0][63:0]  entry_low;
  logic [ENTRIES-1:0][63:0]  entry_high;
  logic [ENTRIES-1:0][12:0]  entry_info;
  logic [2*ENTRIES-1:0]      bank_clk;
  logic                      high_beat;

  assign high_beat = beat_count[0];

  // beat position
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count  <= '0;
      write_entry <= '0;
    end else if (llr_valid) begin
      beat_count  <= llr_last ? 3'd0 : beat_count + 3'd1;
      if (high_beat) begin
        write_entry <= write_entry == 2'(ENTRIES - 1) ? 2'd0 : write_entry + 2'd1;
      end
    end
  end

  // word banks
  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    kdet_clock_gate u_low_gate (
      .clk      (clk),
      .enable   (llr_valid && !high_beat && write_entry == 2'(e)),
      .reset    (rst),
      .scan_en  (scan_en),
      .gated_clk(bank_clk[2*e])
    );

    kdet_clock_gate u_high_gate (
      .clk      (clk),
      .enable   (llr_valid && high_beat && write_entry == 2'(e)),
      .reset    (rst),
      .scan_en  (scan_en),
      .gated_clk(bank_clk[2*e+1])
    );

    logic [63:0] low;
    logic [63:0] high;
    logic [12:0] info;

    always_ff @(posedge bank_clk[2*e]) begin
      low  <= llr_data;
      info <= {beat_count[2:1], llr_tag[11:10], llr_sat, llr_tag[3], llr_tag[12], llr_tag[9:4]};
    end

    always_ff @(posedge bank_clk[2*e+1]) begin
      high <= llr_data;
    end

    assign entry_low[e]  = low;
    assign entry_high[e] = high;
    assign entry_info[e] = info;
  end

  // occupancy
  always_comb begin
    stored_next = stored;
    if (llr_valid) begin
      stored_next = stored_next + 3'd1;
    end
    if (word_taken) begin
      stored_next = stored_next - 3'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      entry_full <= '0;
      read_entry <= '0;
      stored     <= '0;
      llr_ready  <= 1'b0;
    end else begin
      if (llr_valid && high_beat) begin
        entry_full[write_entry] <= 1'b1;
      end
      if (word_taken) begin
        entry_full[read_entry] <= 1'b0;
        read_entry             <= read_entry == 2'(ENTRIES - 1) ? 2'd0 : read_entry + 2'd1;
      end
      stored    <= stored_next;
      llr_ready <= stored_next <= 3'(2 * ENTRIES - 4);
    end
  end

  `ifndef SYNTHESIS
  // checked only once armed (kdet_check_arm)
  logic checks_armed;

  kdet_check_arm u_check_arm (
    .clk    (clk),
    .rst    (rst),
    .scan_en(scan_en),
    .armed  (checks_armed)
  );

  always_ff @(posedge clk) begin
    if (checks_armed) begin
      assert (!(llr_valid && stored == 3'(2 * ENTRIES)))
        else $error("LLR skid buffer overflows");
    end
  end
  `endif

  assign word_valid = entry_full[read_entry];
  assign word_data  = {entry_high[read_entry], entry_low[read_entry]};
  assign word_index = entry_info[read_entry][12:11];
  assign word_rank  = entry_info[read_entry][10:9];
  assign word_info  = entry_info[read_entry][8:0];

  logic unused_tag;
  assign unused_tag = ^{llr_tag[15:13], llr_tag[2:0]};

endmodule
