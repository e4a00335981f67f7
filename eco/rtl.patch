--- a/rtl/top/reg_bank.sv
+++ b/rtl/top/reg_bank.sv
@@ -38,6 +38,7 @@ module reg_bank #(
   localparam logic [9:0] ADDR_ID = 10'h000;
   localparam logic [9:0] ADDR_CTRL = 10'h001;
   localparam logic [9:0] ADDR_STATUS = 10'h002;
+  localparam logic [9:0] ADDR_ACTIVE = 10'h003;
   localparam logic [9:0] ADDR_LIVE0 = 10'h004;
   localparam logic [9:0] ADDR_LIVE1 = 10'h005;
   localparam logic [9:0] ADDR_STATE0 = 10'h008;
@@ -80,6 +81,7 @@ module reg_bank #(
   logic [31:0]      read_value;
   logic             error;
   logic             access_cube_lat;
+  logic             access_active;
   logic             clear_latency;
   logic             response_fault;
   logic             write_ctrl;
@@ -146,6 +148,10 @@ module reg_bank #(
   assign access_cube_lat = access_addr == ADDR_CUBE_LAT;
   assign clear_latency = execute && access_write && access_cube_lat;
 
+  // ACTIVE is decoded from the registered address too, so that the change
+  // adds no register
+  assign access_active = access_addr == ADDR_ACTIVE;
+
   // slot summaries
   for (genvar s = 0; s < 64; s++) begin : g_summary
     assign slot_live[s] = state[s] == SLOT_LIVE;
@@ -169,6 +175,7 @@ module reg_bank #(
       ADDR_ID: read_value = IDENTIFIER;
       ADDR_CTRL: read_value = 32'(radius);
       ADDR_STATUS: read_value = {30'd0, test_running, empty};
+      ADDR_ACTIVE: read_value = {31'd0, any_active};
       ADDR_LIVE0: read_value = slot_live[31:0];
       ADDR_LIVE1: read_value = slot_live[63:32];
       ADDR_STATE0: read_value = state[15:0];
@@ -215,6 +222,9 @@ module reg_bank #(
         write_test = !error;
       end
     end
+    else if (access_active) begin
+      error = access_write;
+    end
     else begin
       error = 1'b1;
     end
