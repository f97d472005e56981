--- a/rtl/asof_lane.sv
+++ b/rtl/asof_lane.sv
@@ -49,12 +49,15 @@
   // The flow stitches the scan chains.
   assign scan_out = 2'b00;
 
-  // exclusive-compare hook
+  // exclusive-compare bit
   logic compare_exclusive;
 
-  asof_tie_low u_exclusive_tie (
-    .low (compare_exclusive)
-  );
+  always_ff @(posedge clk) begin
+    if (!rst_n)
+      compare_exclusive <= 1'b0;
+    else if (cfg_control_we)
+      compare_exclusive <= cfg_control_wdata;
+  end
 
   assign cfg_control_rdata = compare_exclusive;
 
