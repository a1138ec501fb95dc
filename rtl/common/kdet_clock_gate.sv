// Clock gate on the kit's integrated cell. A reset opens the gate, so that
// registers behind it see edges while the synchronous reset is applied.
module kdet_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic reset,
  input  logic scan_en,
  output logic gated_clk
);

  ICGx1_ASAP7_75t_R u_icg (
    .CLK (clk),
    .ENA (enable | reset),
    .SE  (scan_en),
    .GCLK(gated_clk)
  );

endmodule
