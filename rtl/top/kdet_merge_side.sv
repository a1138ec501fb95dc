// Tone number and flags of every ring record, kept in flops beside the SRAMs
module kdet_merge_side #(
  parameter int RECORDS = 170
) (
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       write_enable,
  input  logic [7:0] write_record,
  input  logic [8:0] write_info,
  input  logic [7:0] read_record,
  output logic [8:0] read_info
);

  logic [RECORDS-1:0][8:0] info;
  logic [RECORDS-1:0]      record_clk;

  for (genvar i = 0; i < RECORDS; i++) begin : g_record
    kdet_clock_gate u_gate (
      .clk      (clk),
      .enable   (write_enable && write_record == 8'(i)),
      .reset    (rst),
      .scan_en  (scan_en),
      .gated_clk(record_clk[i])
    );

    logic [8:0] record_info;

    always_ff @(posedge record_clk[i]) begin
      record_info <= write_info;
    end

    assign info[i] = record_info;
  end

  // one-hot select and an AND-OR tree map smaller than a 170-way mux
  logic [RECORDS-1:0] read_select;

  for (genvar i = 0; i < RECORDS; i++) begin : g_select
    assign read_select[i] = read_record == 8'(i);
  end

  always_comb begin
    read_info = '0;
    for (int i = 0; i < RECORDS; i++) begin
      read_info = read_info | (info[i] & {9{read_select[i]}});
    end
  end

endmodule
