// Reset synchronizer. The pin is taken as data, because the kit's scan flops
// have no asynchronous reset, so the clock must run while reset is asserted.
// In test mode the pin drives the reset directly.
module kdet_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst_n
);

  logic rst_n_synced;

  kdet_sync u_sync (
    .clk     (clk),
    .async_in(rst_n_pin),
    .sync_out(rst_n_synced)
  );

  assign rst_n = test_mode ? rst_n_pin : rst_n_synced;

endmodule
