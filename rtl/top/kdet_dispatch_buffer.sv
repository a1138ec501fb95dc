// Tone buffer of the dispatcher: twelve 64-bit sample beats in, sixteen sample pairs out
module kdet_dispatch_buffer (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [63:0] write_data,
  input  logic [3:0]  read_index,
  output logic [47:0] read_data
);

  logic [11:0][63:0] beats;
  logic [15:0][47:0] pairs;
  logic [11:0]       beat_clk;

  for (genvar i = 0; i < 12; i++) begin : g_beat
    kdet_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_enable && write_index == 4'(i)),
      .reset    (rst),
      .scan_en  (scan_en),
      .gated_clk(beat_clk[i])
    );

    logic [63:0] beat;

    always_ff @(posedge beat_clk[i]) begin
      beat <= write_data;
    end

    assign beats[i] = beat;
  end

  // sample a sits at bits 24a+23..24a of the tone, so pair j is at 48j
  assign pairs = beats;

  logic [15:0] read_select;

  for (genvar j = 0; j < 16; j++) begin : g_select
    assign read_select[j] = read_index == 4'(j);
  end

  always_comb begin
    read_data = '0;
    for (int j = 0; j < 16; j++) begin
      read_data = read_data | (pairs[j] & {48{read_select[j]}});
    end
  end

endmodule
