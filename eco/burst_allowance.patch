--- a/rtl/tsched_elig.sv
+++ b/rtl/tsched_elig.sv
@@ -155,6 +155,13 @@
     .update_quarter (stage3_state[37:36])
   );
 
+  // Start the eligible time a quarter of the bound before the arrival
+  // The result goes into the flops of stage1_arrival, which keep their name, so that the
+  // revised netlist and the base one match register for register.
+  logic [19:0] burst_start;
+
+  assign burst_start = stage0_arrival - {4'd0, stage0_bound[17:2]};
+
   // Form partial products of length and inverse rate
   logic [34:0] product_low;
   logic [34:0] product_high;
@@ -193,7 +200,7 @@
   always_ff @(posedge clk) begin
     stage1_flow <= stage0_flow;
     stage1_len <= stage0_len;
-    stage1_arrival <= stage0_arrival;
+    stage1_arrival <= burst_start;
     stage1_bound <= stage0_bound;
     stage1_product_low <= product_low;
     stage1_product_high <= product_high;
