--- a/tb/reset_x/nms_reset_x_tb.sv
+++ b/tb/reset_x/nms_reset_x_tb.sv
@@ -271,7 +271,7 @@
     expect_read(ADDR_LIMIT, 32'h0000_0100, 1'b0);
     expect_read(ADDR_STATUS, 32'h0000_0002, 1'b0);
     expect_read(ADDR_LIST_STATUS, 32'h0000_0000, 1'b0);
-    expect_read(ADDR_ID, 32'h4E4D_0000 | NUM_TILES, 1'b0);
+    expect_read(ADDR_ID, 32'h4E4D_0100 | NUM_TILES, 1'b0);
     expect_read(ADDR_UNMAPPED, 32'h0000_0000, 1'b1);
 
     // One list of one box, which leaves as rank 0
