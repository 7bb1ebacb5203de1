--- a/rtl/top/nms_apb.sv
+++ b/rtl/top/nms_apb.sv
@@ -36,7 +36,8 @@
   localparam logic [15:0] THRESH_RESET = 16'h0000;
   localparam logic [7:0] DECAY_RESET = 8'h20;
   localparam logic [9:0] KEPT_LIMIT_RESET = 10'h100;
-  localparam logic [31:0] ID_VALUE = {16'h4E4D, 8'h00, 8'(NUM_TILES)};
+  localparam logic [7:0] METAL_REVISION = 8'h01;
+  localparam logic [31:0] ID_VALUE = {16'h4E4D, METAL_REVISION, 8'(NUM_TILES)};
 
   localparam int SNAPSHOT_BITS = 27;
 
@@ -76,6 +77,7 @@
   logic                     status_armed;
   logic                     status_capture;
   logic [SNAPSHOT_BITS-1:0] list_status;
+  logic                     overflow_seen;     // a taken word had overflow since the last STATUS read
 
   // Core clock domain
   logic                     copy_request_synced;
@@ -124,7 +126,7 @@
 
   assign read_enable = preset_n ? read_select : '0;
 
-  assign status_word = {29'b0, copy_pending, configured_synced, busy_synced};
+  assign status_word = {28'b0, overflow_seen, copy_pending, configured_synced, busy_synced};
   assign list_status_word = {list_status[26], 5'b0, list_status[25:0]};
 
   assign read_word = ({32{read_enable[THRESH]}} & {16'b0, thresh})
@@ -327,4 +329,16 @@
     end
   end
 
+  // OVERFLOW SEEN
+  // A word that lands in the access phase of a STATUS read sets the bit
+  // after that read, so that the read does not clear it unseen.
+  always_ff @(posedge pclk) begin
+    if (!preset_n)
+      overflow_seen <= 1'b0;
+    else if (status_capture && snapshot[SNAPSHOT_BITS-1])
+      overflow_seen <= 1'b1;
+    else if (read_enable[STATUS])
+      overflow_seen <= 1'b0;
+  end
+
 endmodule
