--- a/rtl/part/kdet_richardson.sv
+++ b/rtl/part/kdet_richardson.sv
@@ -427,8 +427,8 @@
     logic [1:0]  sat_bits;
     logic [7:0]  w_word;
 
-    // step applied to this user
-    assign applied_step = step;
+    // half step where d >= 4.0
+    assign applied_step = g_q[15:14] != 2'b00 ? {1'b0, step[7:1]} : step;
 
     kdet_clock_gate u_gate (
       .clk      (clk),
