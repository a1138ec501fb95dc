// Output word buffer of the merge and the registered LLR stream port
module kdet_merge_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,

  // ring words, one cycle after the SRAM read
  input  logic         word_valid,
  input  logic [127:0] word_data,
  input  logic [16:0]  word_user,
  input  logic         word_last,
  output logic [1:0]   word_count,

  output logic [63:0]  m_llr_tdata,
  output logic [16:0]  m_llr_tuser,
  output logic         m_llr_tlast,
  output logic         m_llr_tvalid,
  input  logic         m_llr_tready
);

  // Three words cover the read pipeline of two cycles plus the word being
  // sent, so the reads never have to look at m_llr_tready.
  localparam int WORDS = 3;

  logic [WORDS-1:0][127:0] buffer_data;
  logic [WORDS-1:0][16:0]  buffer_user;
  logic [WORDS-1:0]        buffer_last;
  logic [WORDS-1:0]        buffer_clk;
  logic [1:0]              write_word;
  logic [1:0]              read_word;
  logic                    high_half;
  logic                    send;
  logic                    word_done;

  for (genvar w = 0; w < WORDS; w++) begin : g_word
    kdet_clock_gate u_gate (
      .clk      (clk),
      .enable   (word_valid && write_word == 2'(w)),
      .reset    (rst),
      .scan_en  (scan_en),
      .gated_clk(buffer_clk[w])
    );

    logic [127:0] data;
    logic [16:0]  user;
    logic         last;

    always_ff @(posedge buffer_clk[w]) begin
      data <= word_data;
      user <= word_user;
      last <= word_last;
    end

    assign buffer_data[w] = data;
    assign buffer_user[w] = user;
    assign buffer_last[w] = last;
  end

  assign send      = (!m_llr_tvalid || m_llr_tready) && word_count != '0;
  assign word_done = send && high_half;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_word <= '0;
      read_word  <= '0;
      high_half  <= 1'b0;
      word_count <= '0;
    end else begin
      if (word_valid) begin
        write_word <= write_word == 2'(WORDS - 1) ? 2'd0 : write_word + 2'd1;
      end
      if (send) begin
        high_half <= !high_half;
      end
      if (word_done) begin
        read_word <= read_word == 2'(WORDS - 1) ? 2'd0 : read_word + 2'd1;
      end
      word_count <= word_count + 2'(word_valid) - 2'(word_done);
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
      assert (!(word_valid && !word_done && word_count == 2'(WORDS)))
        else $error("merge output buffer overflows");
    end
  end
  `endif

  // stream port
  always_ff @(posedge clk) begin
    if (rst) begin
      m_llr_tvalid <= 1'b0;
      m_llr_tlast  <= 1'b0;
      m_llr_tuser  <= '0;
      m_llr_tdata  <= '0;
    end else if (!m_llr_tvalid || m_llr_tready) begin
      m_llr_tvalid <= word_count != '0;
      if (word_count != '0) begin
        m_llr_tdata <= high_half ? buffer_data[read_word][127:64] : buffer_data[read_word][63:0];
        m_llr_tuser <= buffer_user[read_word];
        m_llr_tlast <= high_half && buffer_last[read_word];
      end
    end
  end

endmodule
