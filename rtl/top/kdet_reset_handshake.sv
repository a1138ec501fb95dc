// One side of the sample FIFO's reset handshake. A side in reset raises its
// request at once and leaves reset only after the other side acknowledges.
// A side that sees the other's request finishes what it is busy with, stops,
// clears its pointer and then acknowledges. The stop history spaces request,
// pointer clear and acknowledge by more than two captures of the receiving
// clock, so the receiver never sees a pointer jump before the request that
// stops it, nor an acknowledge before the cleared pointer.
module kdet_reset_handshake #(
  parameter int CLEAR_COUNT = 2,
  parameter int ACKNOWLEDGE_COUNT = 6
) (
  input  logic clk,
  input  logic reset,
  input  logic busy,
  input  logic request_in,
  input  logic acknowledge_in,
  output logic request,
  output logic acknowledge,
  output logic run,
  output logic clear
);

  logic [ACKNOWLEDGE_COUNT-1:0] stop_history;
  logic                         stop;
  logic                         counted;

  assign stop    = reset | request | (request_in & ~busy);
  assign run     = ~stop;

  // Stopped for CLEAR_COUNT or ACKNOWLEDGE_COUNT cycles in a row. A shift
  // register rather than a counter, because it fills with ones during a
  // reset from any start, X included.
  assign clear   = stop & (&stop_history[CLEAR_COUNT-1:0]);
  assign counted = &stop_history;

  always_ff @(posedge clk) begin
    stop_history <= {stop_history[ACKNOWLEDGE_COUNT-2:0], stop};
  end

  // own request, held after the reset until acknowledged
  always_ff @(posedge clk) begin
    if (reset) begin
      request <= 1'b1;
    end else if (counted && acknowledge_in) begin
      request <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    acknowledge <= request_in & stop & counted;
  end

endmodule
