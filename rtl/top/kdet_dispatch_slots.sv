// In-flight tone count of each slot, and the idle flags for the tables
module kdet_dispatch_slots
  import kdet_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic                   commit,
  input  logic [SLOTS-1:0]       commit_slot,
  input  logic [PARTITIONS-1:0]  slot_release_valid,
  input  logic [PARTITIONS-1:0][2:0] slot_release_slot,
  output logic [SLOTS-1:0]       slot_idle
);

  logic [SLOTS-1:0][3:0] in_flight;
  logic [SLOTS-1:0][3:0] in_flight_next;
  logic [SLOTS-1:0]      raise;
  logic [SLOTS-1:0]      lower;

  // slot s is local slot s div 4 of partition s mod 4; releases of local
  // slots 6 and 7 come from tones of slot 24 and above, which are not counted
  for (genvar s = 0; s < SLOTS; s++) begin : g_slot
    assign raise[s] = commit && commit_slot[s];
    assign lower[s] = slot_release_valid[s % PARTITIONS]
                   && slot_release_slot[s % PARTITIONS] == 3'(s / PARTITIONS);

    always_comb begin
      in_flight_next[s] = in_flight[s];
      if (raise[s] && !lower[s]) begin
        in_flight_next[s] = in_flight[s] + 4'd1;
      end
      if (lower[s] && !raise[s]) begin
        in_flight_next[s] = in_flight[s] - 4'd1;
      end
    end

    always_ff @(posedge clk) begin
      if (rst) begin
        in_flight[s] <= '0;
        slot_idle[s] <= 1'b1;
      end else begin
        in_flight[s] <= in_flight_next[s];
        slot_idle[s] <= in_flight_next[s] == '0;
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
        assert (!(lower[s] && !raise[s] && in_flight[s] == '0))
          else $error("slot %0d released with no tone in flight", s);
        assert (!(raise[s] && !lower[s] && in_flight[s] == '1))
          else $error("slot %0d in-flight count overflows", s);
      end
    end
    `endif
  end

endmodule
