--- a/rtl/top/kdet_dispatch.sv
+++ b/rtl/top/kdet_dispatch.sv
@@ -200,15 +200,21 @@
 
   // A flush is applied on its own cycle and stops commits for that cycle. The
   // plan is then one cycle stale, so it is taken again before the next commit.
+  // A flush that finds a tone popped but not yet committed waits until the
+  // cycle after that commit, so the tone still joins the round of the stream
+  // it came from, and the flush then closes that round.
   logic [SLOTS-1:0] plan_slot;
+  logic             flush_waiting;
 
   always_ff @(posedge clk) begin
     if (rst) begin
       flush_pending <= 1'b0;
+      flush_waiting <= 1'b0;
       plan_valid    <= 1'b0;
       plan_slot     <= '0;
     end else begin
-      flush_pending <= fifo_flush;
+      flush_pending <= fifo_flush && !tone_held || flush_waiting && smp_first;
+      flush_waiting <= fifo_flush && tone_held || flush_waiting && !smp_first;
       plan_valid    <= tag_valid && !commit && !flush_pending;
       for (int s = 0; s < SLOTS; s++) begin
         plan_slot[s] <= tone_slot == 5'(s);
