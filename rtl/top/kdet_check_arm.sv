// Arming of the top's simulation-only assertions
//
// Every flop starts at random in gate-level runs, reset synchronizer and
// tree included, so a false reset pulse of up to three cycles can come
// first while the neighbouring blocks still hold random state. A scan shift
// through the real chains leaves every block's state arbitrary as well,
// until the next reset. The assertions are therefore checked only after a
// reset held for four cycles, and from scan_en until the next such reset
// not at all. It is instantiated only outside synthesis.
module kdet_check_arm (
  input  logic clk,
  input  logic rst,
  input  logic scan_en,
  output logic armed
);

  logic [2:0] reset_cycles = '0;

  always_ff @(posedge clk) begin
    if (scan_en) begin
      reset_cycles <= '0;
    end else if (rst) begin
      reset_cycles <= reset_cycles == 3'd4 ? 3'd4 : reset_cycles + 3'd1;
    end else if (reset_cycles != 3'd4) begin
      reset_cycles <= '0;
    end
  end

  assign armed = !rst && !scan_en && reset_cycles == 3'd4;

endmodule
