--- a/rtl/top/reg_bank.sv
+++ b/rtl/top/reg_bank.sv
@@ -79,6 +79,9 @@
 
   logic [31:0]      read_value;
   logic             error;
+  logic             access_cube_lat;
+  logic             clear_latency;
+  logic             response_fault;
   logic             write_ctrl;
   logic             write_live;
   logic             write_test;
@@ -138,6 +141,11 @@
     end
   end
 
+  // CUBE_LAT is decoded from the registered address, so that the write that
+  // clears it needs no register of its own
+  assign access_cube_lat = access_addr == ADDR_CUBE_LAT;
+  assign clear_latency = execute && access_write && access_cube_lat;
+
   // slot summaries
   for (genvar s = 0; s < 64; s++) begin : g_summary
     assign slot_live[s] = state[s] == SLOT_LIVE;
@@ -212,6 +220,9 @@
     end
   end
 
+  // a write to CUBE_LAT clears it and ends without an error
+  assign response_fault = error && !(access_write && access_cube_lat);
+
   always_ff @(posedge clk) begin
     if (rst) begin
       response_rdata <= 32'd0;
@@ -219,7 +230,7 @@
     end
     else if (execute) begin
       response_rdata <= (access_write || error) ? 32'd0 : read_value;
-      response_error <= error;
+      response_error <= response_fault;
     end
   end
 
@@ -285,7 +296,10 @@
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
