// AXI4-Stream rule checker for one port of kdet_top
module kdet_tb_axis_monitor #(
  parameter string NAME       = "axis",
  parameter int    USER_WIDTH = 1
) (
  input  logic                  clk,
  input  logic                  armed,
  input  logic                  in_reset,
  input  logic                  tvalid,
  input  logic                  tready,
  input  logic                  tlast,
  input  logic [USER_WIDTH-1:0] tuser,
  input  logic [63:0]           tdata,
  output int                    errors,
  output longint                transfers
);

  timeunit 1ns;
  timeprecision 1ps;

  logic                  stalled = 1'b0;
  logic                  held_last = 1'b0;
  logic [USER_WIDTH-1:0] held_user = '0;
  logic [63:0]           held_data = '0;

  initial begin
    errors = 0;
    transfers = 0;
  end

  task automatic complain(input string what);
    errors++;
    if (errors <= 10) begin
      $display("ERROR %0.3f ns %s: %s", $realtime, NAME, what);
    end
  endtask

  // The bench drives inputs a quarter period after the rising edge, so every
  // port is settled at the falling edge and shows what the next edge takes.
  always @(negedge clk) begin
    if (!armed || in_reset) begin
      stalled = 1'b0;
    end else begin
      if ($isunknown({tvalid, tready})) begin
        complain("tvalid or tready unknown");
      end else if (tvalid && $isunknown({tlast, tuser})) begin
        complain("tlast or tuser unknown while tvalid");
      end

      if (stalled) begin
        if (!tvalid) begin
          complain("tvalid dropped before tready");
        end else if (tlast !== held_last || tuser !== held_user || tdata !== held_data) begin
          complain($sformatf("beat changed while stalled: tuser %h -> %h, tlast %b -> %b, tdata %h -> %h",
                             held_user, tuser, held_last, tlast, held_data, tdata));
        end
      end

      if (tvalid && tready) begin
        transfers++;
      end
      stalled = tvalid && !tready;
      held_last = tlast;
      held_user = tuser;
      held_data = tdata;
    end
  end

endmodule
