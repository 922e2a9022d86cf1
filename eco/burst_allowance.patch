--- a/rtl/tsched_elig.sv
+++ b/rtl/tsched_elig.sv
@@ -260,6 +260,33 @@
     end
   end
 
+  // Start the eligible time a quarter of the bound before the arrival
+  logic [19:0] burst_start;
+  logic [37:0] start_state;
+
+  assign burst_start = stage1_arrival - {4'd0, stage1_bound[17:2]};
+  assign start_state = {burst_start, 18'd0};
+
+  // Compare the start with the stored word in blocks, as the arrival above
+  logic [19:0]                early_start;
+  (* keep *) logic [BLOCKS-1:0] early_less;
+  (* keep *) logic [BLOCKS-1:0] early_equal;
+  logic                       early_borrow;
+
+  assign early_start = {1'b0, burst_start[18:0]};
+
+  for (genvar block = 0; block < BLOCKS; block++) begin : g_early
+    assign early_less[block] = early_start[block*BLOCK_BITS +: BLOCK_BITS] < take_ceiling[block*BLOCK_BITS +: BLOCK_BITS];
+    assign early_equal[block] = early_start[block*BLOCK_BITS +: BLOCK_BITS] == take_ceiling[block*BLOCK_BITS +: BLOCK_BITS];
+  end
+
+  always_comb begin
+    early_borrow = 1'b0;
+    for (int block = 0; block < BLOCKS; block++) begin
+      early_borrow = early_less[block] || (early_equal[block] && early_borrow);
+    end
+  end
+
   // Decide from the stored word
   // The word also holds NE rounded up. An arrival time with a zero fraction is
   // earlier than NE exactly when it is earlier than NE rounded up, which is
@@ -269,6 +296,7 @@
   logic       beyond_next;
   logic       ram_take;
   logic       ram_beyond;
+  logic       ram_early;
 
   assign arrival_next_quarter = stage1_arrival[19:18] + 2'd1;
   assign beyond_same = ram_state[37:36] != stage1_arrival[19:18];
@@ -276,16 +304,26 @@
   assign ram_take = stage1_state_valid && (stage1_arrival[19] ^ ram_ceiling[19] ^ take_borrow);
   assign ram_beyond = lead_borrow ? beyond_next : beyond_same;
 
+  // Take NE when the start is earlier
+  // The clamp is still decided from the arrival, so that a start far behind NE never
+  // reads NE as earlier. An NE that is later than the arrival but not clamped is less
+  // than 2^18 + 2^16 after the start, where this compare is exact.
+  assign ram_early = stage1_state_valid && (burst_start[19] ^ ram_ceiling[19] ^ early_borrow);
+
   // Decide from the request one ahead and from the bypass register
   logic [37:0] arrival_state;
   logic [37:0] near_difference;
   logic [19:0] near_lead;
   logic        near_take;
   logic        near_beyond;
+  logic [20:0] near_start_difference;
+  logic        near_early;
   logic [37:0] far_difference;
   logic [19:0] far_lead;
   logic        far_take;
   logic        far_beyond;
+  logic [20:0] far_start_difference;
+  logic        far_early;
 
   assign arrival_state = {stage1_arrival, 18'd0};
 
@@ -299,6 +337,14 @@
   assign far_take = far_difference[37];
   assign far_beyond = far_lead[19:18] != 2'd0;
 
+  // Compare the start with each bypassed NE in 21 bits
+  // The last bit marks a fraction, which gives the result of the 38-bit compare for a
+  // start with a zero fraction.
+  assign near_start_difference = {burst_start, 1'b0} - {next_state[37:18], next_state[17:0] != 18'd0};
+  assign near_early = near_start_difference[20];
+  assign far_start_difference = {burst_start, 1'b0} - {stage1_bypass_state[37:18], stage1_bypass_state[17:0] != 18'd0};
+  assign far_early = far_start_difference[20];
+
   // Form the eligible time from each source
   logic [37:0] limited_state;
   logic [37:0] ram_eligible;
@@ -310,28 +356,28 @@
   always_comb begin
     if (ram_take && ram_beyond)
       ram_eligible = limited_state;
-    else if (ram_take)
+    else if (ram_early)
       ram_eligible = ram_state;
     else
-      ram_eligible = arrival_state;
+      ram_eligible = start_state;
   end
 
   always_comb begin
     if (near_take && near_beyond)
       near_eligible = limited_state;
-    else if (near_take)
+    else if (near_early)
       near_eligible = next_state;
     else
-      near_eligible = arrival_state;
+      near_eligible = start_state;
   end
 
   always_comb begin
     if (far_take && far_beyond)
       far_eligible = limited_state;
-    else if (far_take)
+    else if (far_early)
       far_eligible = stage1_bypass_state;
     else
-      far_eligible = arrival_state;
+      far_eligible = start_state;
   end
 
   // Take the nearest earlier request
