--- a/rtl/top/reg_bank.sv
+++ b/rtl/top/reg_bank.sv
@@ -67,6 +67,8 @@
   logic             access_high;
   logic             access_test;
   logic             access_read_only;
+  logic             access_cube_lat;
+  logic             clear_latency;
 
   logic [63:0][1:0] state;
   logic [63:0]      slot_draining;
@@ -138,6 +140,10 @@
     end
   end
 
+  // CUBE_LAT is decoded from the registered address, so that the write that
+  // clears it needs no register of its own
+  assign access_cube_lat = access_addr == ADDR_CUBE_LAT;
+
   // slot summaries
   for (genvar s = 0; s < 64; s++) begin : g_summary
     assign slot_live[s] = state[s] == SLOT_LIVE;
@@ -186,7 +192,11 @@
     write_ctrl = 1'b0;
     write_live = 1'b0;
     write_test = 1'b0;
-    if (access_read_only) begin
+    if (access_write && access_cube_lat) begin
+      // a write of any data clears CUBE_LAT
+      error = 1'b0;
+    end
+    else if (access_read_only) begin
       error = access_write;
     end
     else if (access_ctrl) begin
@@ -268,6 +278,10 @@
   end
 
   // counters
+  // A write to CUBE_LAT clears it in the cycle in which it is performed; a
+  // cube whose last result word is taken in that cycle is kept.
+  assign clear_latency = execute && access_write && access_cube_lat;
+
   always_ff @(posedge clk) begin
     if (rst) begin
       dropped_count <= 32'd0;
@@ -285,7 +299,10 @@
       if (frame_sent) begin
         window_count <= window_count + 32'd1;
       end
-      if (latency_valid && latency > cube_latency) begin
+      if (clear_latency) begin
+        cube_latency <= latency_valid ? latency : 8'd0;
+      end
+      else if (latency_valid && latency > cube_latency) begin
         cube_latency <= latency;
       end
     end
