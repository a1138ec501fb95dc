// Pipelined reset tree of one clock domain, active-high leaves
module kdet_reset_tree #(
  parameter int LEAVES = 4
) (
  input  logic              clk,
  input  logic              rst_n,
  output logic [LEAVES-1:0] reset
);

  logic root;

  always_ff @(posedge clk) begin
    root <= ~rst_n;
  end

  // One register for each leaf, placed near its unit. The leaves are equal,
  // so synthesis merges them unless the flow keeps them.
  for (genvar leaf = 0; leaf < LEAVES; leaf++) begin : g_leaf
    always_ff @(posedge clk) begin
      reset[leaf] <= root;
    end
  end

endmodule
