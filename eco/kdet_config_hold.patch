--- a/rtl/top/kdet_tables.sv
+++ b/rtl/top/kdet_tables.sv
@@ -39,10 +39,12 @@
   logic             half_release;
   logic             half_release_index;
   logic             config_request;
-  logic [4:0]       config_slot;
   logic [63:0]      config_data;
   logic             config_good;
   logic             config_accept;
+  logic             config_taken;
+  logic [4:0]       config_taken_slot;
+  logic             config_pending;
   logic             h_invalidate;
   logic [4:0]       h_invalidate_slot;
 
@@ -64,10 +66,12 @@
     .half_release      (half_release),
     .half_release_index(half_release_index),
     .config_request    (config_request),
-    .config_slot       (config_slot),
     .config_data       (config_data),
     .config_good       (config_good),
     .config_accept     (config_accept),
+    .config_taken      (config_taken),
+    .config_taken_slot (config_taken_slot),
+    .config_pending    (config_pending),
     .h_invalidate      (h_invalidate),
     .h_invalidate_slot (h_invalidate_slot)
   );
@@ -148,8 +152,10 @@
     .group_slot         (group_slot),
     .group_half         (group_half),
     .group_done         (group_done),
+    .config_taken       (config_taken),
+    .config_taken_slot  (config_taken_slot),
+    .config_active      (config_pending),
     .config_request     (config_request),
-    .config_slot        (config_slot),
     .config_data        (config_data),
     .config_good        (config_good),
     .config_accept      (config_accept),
--- a/rtl/top/kdet_tables_copy.sv
+++ b/rtl/top/kdet_tables_copy.sv
@@ -2,8 +2,10 @@
 // slot, waits until the slot is idle, then streams the 128 staged H words and
 // the 40 G words into partition slot mod 4 on the table-write bus. A
 // configuration beat is written the same way in a single cycle, on a cycle
-// that the copy leaves free. Both writers wait until the hold has been seen
-// for two cycles, so no tone can meet tables that are half rewritten.
+// that the copy leaves free, once it is at the head of the ingress. Its
+// slot is held from the cycle after the port took it. Both writers wait
+// until the hold has been seen for two cycles, so no tone can meet tables
+// that are half rewritten.
 module kdet_tables_copy
   import kdet_pkg::*;
 (
@@ -16,9 +18,11 @@
   input  logic        group_half,
   output logic        group_done,
 
-  // configuration beat at the head of the ingress
+  // configuration taken at the port, then at the head of the ingress
+  input  logic        config_taken,
+  input  logic [4:0]  config_taken_slot,
+  output logic        config_active,
   input  logic        config_request,
-  input  logic [4:0]  config_slot,
   input  logic [63:0] config_data,
   input  logic        config_good,
   output logic        config_accept,
@@ -134,7 +138,6 @@
   end
 
   // configuration writer
-  logic       config_active;
   logic [4:0] config_held_slot;
   logic [1:0] config_age;
 
@@ -145,14 +148,14 @@
       config_active <= 1'b0;
     end else if (config_accept) begin
       config_active <= 1'b0;
-    end else if (config_request) begin
+    end else if (config_taken) begin
       config_active <= 1'b1;
     end
   end
 
   always_ff @(posedge clk_core) begin
     if (!config_active) begin
-      config_held_slot <= config_slot;
+      config_held_slot <= config_taken_slot;
     end
   end
 
@@ -170,7 +173,8 @@
   end
 
   // Hold ages count the cycles in which the registered hold was already
-  // visible to the dispatcher. A writer starts at an age of 2.
+  // visible to the dispatcher. A writer starts at an age of 2. A taken
+  // configuration's age also waits for its beat to reach the head.
   always_ff @(posedge clk_core) begin
     if (rst || state == COPY_IDLE || !dispatch_hold[copy_slot]) begin
       copy_age <= 2'd0;
@@ -180,7 +184,7 @@
   end
 
   always_ff @(posedge clk_core) begin
-    if (rst || !config_active || !dispatch_hold[config_held_slot]) begin
+    if (rst || !config_active || !config_request || !dispatch_hold[config_held_slot]) begin
       config_age <= 2'd0;
     end else if (config_age != 2'd2) begin
       config_age <= config_age + 2'd1;
--- a/rtl/top/kdet_tables_ingress.sv
+++ b/rtl/top/kdet_tables_ingress.sv
@@ -3,7 +3,11 @@
 // three H beats is one antenna's eight entries, which the unpacker writes as
 // four staging words {H[a][u+4], H[a][u]} at half * 128 + 32 u + a. A
 // configuration beat stays at the head of the buffer until the copy engine
-// has written it to its partition.
+// has written it to its partition. The port tells a configuration header
+// apart as it takes it (the beat after a tlast is a header), flags it to the
+// copy engine, which holds its slot from then on, and takes no further beat
+// until that configuration is written, so that only one configuration is
+// ever inside the block.
 module kdet_tables_ingress
   import kdet_pkg::*;
 (
@@ -31,10 +35,12 @@
 
   // configuration beat at the head
   output logic             config_request,
-  output logic [4:0]       config_slot,
   output logic [63:0]      config_data,
   output logic             config_good,
   input  logic             config_accept,
+  output logic             config_taken,
+  output logic [4:0]       config_taken_slot,
+  input  logic             config_pending,
 
   // H packet of the wrong length
   output logic             h_invalidate,
@@ -65,6 +71,27 @@
 
   assign port_accept = s_chest_tvalid & s_chest_tready;
 
+  // packet framing at the port: the first beat after a core reset and the
+  // beat after each tlast are headers, as the parser reads them
+  logic chest_header;
+  logic take_config;
+
+  assign take_config = port_accept && chest_header && s_chest_tlast
+                       && s_chest_tdata[63:60] == PKT_CONFIG && s_chest_tdata[4:0] < 5'(SLOTS);
+  assign config_taken_slot = port_data[4:0];
+
+  always_ff @(posedge clk_core) begin
+    if (rst) begin
+      chest_header <= 1'b1;
+      config_taken <= 1'b0;
+    end else begin
+      if (port_accept) begin
+        chest_header <= s_chest_tlast;
+      end
+      config_taken <= take_config;
+    end
+  end
+
   always_ff @(posedge clk_core) begin
     port_data <= s_chest_tdata;
     port_last <= s_chest_tlast;
@@ -132,9 +159,10 @@
 
   // Ready is registered, so it must leave room for the beat in the port
   // register and for one more beat accepted at the next edge. The last term
-  // keeps the port to 3 beats in any 4 cycles, the rate of the unpacker.
+  // keeps the port to 3 beats in any 4 cycles, the rate of the unpacker. From
+  // a configuration header's acceptance until its write, ready stays 0.
   always_comb begin
-    ready_next = partitions_ready;
+    ready_next = partitions_ready && !take_config && !config_taken && !config_pending;
     if ({1'b0, skid_count_next} + {3'd0, port_accept} > 4'(SKID_DEPTH - 1)) begin
       ready_next = 1'b0;
     end
@@ -186,7 +214,6 @@
   assign unpack_room = antenna_phase != 2'd2 || out_count <= 3'd1;
 
   assign config_request = parse_state == PARSE_HEADER && head_valid && header_is_config;
-  assign config_slot = head_slot;
   assign config_data = head_data;
   assign config_good = config_fields_ok;
 
