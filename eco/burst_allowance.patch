--- a/rtl/tsched_elig.sv
+++ b/rtl/tsched_elig.sv
@@ -354,6 +354,95 @@
     end
   end
 
+  // Start the eligible time a quarter of the bound before the arrival
+  logic [19:0] burst_start;
+  logic [37:0] start_state;
+
+  assign burst_start = stage1_arrival - {4'd0, stage1_bound[17:2]};
+  assign start_state = {burst_start, 18'd0};
+
+  // Take NE from the source that the base selects
+  // The stored word gives NE rounded up. For a bypassed NE a nonzero fraction
+  // enters the compare as the first borrow, which gives the 38-bit compare for a
+  // start with a zero fraction.
+  (* keep *) logic        source_far;
+  (* keep *) logic        source_ram;
+  (* keep *) logic [37:0] early_state;
+  logic        early_valid;
+  logic [19:0] early_ceiling;
+  logic        early_fraction;
+
+  assign source_far = !stage1_bypass_near && stage1_bypass_far;
+  assign source_ram = !stage1_bypass_near && !stage1_bypass_far;
+  assign early_state = ({38{stage1_bypass_near}} & next_state)
+                     | ({38{source_far}} & stage1_bypass_state)
+                     | ({38{source_ram}} & ram_state);
+
+  always_comb begin
+    if (stage1_bypass_near) begin
+      early_valid = 1'b1;
+      early_ceiling = next_state[37:18];
+      early_fraction = next_state[17:0] != 18'd0;
+    end
+    else if (stage1_bypass_far) begin
+      early_valid = 1'b1;
+      early_ceiling = stage1_bypass_state[37:18];
+      early_fraction = stage1_bypass_state[17:0] != 18'd0;
+    end
+    else begin
+      early_valid = stage1_state_valid;
+      early_ceiling = ram_ceiling;
+      early_fraction = 1'b0;
+    end
+  end
+
+  // Compare the start with that NE in blocks, as the arrival above
+  logic [19:0]       start_low;
+  logic [19:0]       start_ceiling;
+  (* keep *) logic [BLOCKS-1:0] start_less;
+  (* keep *) logic [BLOCKS-1:0] start_equal;
+  logic              start_borrow;
+  logic              early;
+
+  assign start_low = {1'b0, burst_start[18:0]};
+  assign start_ceiling = {1'b0, early_ceiling[18:0]};
+
+  for (genvar block = 0; block < BLOCKS; block++) begin : g_start
+    assign start_less[block] = start_low[block*BLOCK_BITS +: BLOCK_BITS] < start_ceiling[block*BLOCK_BITS +: BLOCK_BITS];
+    assign start_equal[block] = start_low[block*BLOCK_BITS +: BLOCK_BITS] == start_ceiling[block*BLOCK_BITS +: BLOCK_BITS];
+  end
+
+  always_comb begin
+    start_borrow = early_fraction;
+    for (int block = 0; block < BLOCKS; block++) begin
+      start_borrow = start_less[block] || (start_equal[block] && start_borrow);
+    end
+  end
+
+  assign early = early_valid && (burst_start[19] ^ early_ceiling[19] ^ start_borrow);
+
+  // Take the clamped time where the base clamps, and NE or the start otherwise
+  // Where the base clamps, its E is the clamped time, so that time is taken
+  // from the arrival here and the base's E is not read. The clamp is kept as a
+  // net, which the ECO stage takes from the frozen netlist.
+  (* keep *) logic kept_clamp;
+  (* keep *) logic take_clamped;
+  (* keep *) logic take_early;
+  (* keep *) logic take_start;
+  logic [37:0]     burst_eligible;
+
+  assign kept_clamp = clamp;
+  assign take_clamped = kept_clamp;
+  assign take_early = !kept_clamp && early;
+  assign take_start = !kept_clamp && !early;
+
+  // Join the three times in one AND-OR gate for each bit
+  // The clamp and the compare of the start arrive last, so they select only
+  // there, and NE is selected ahead of them by the registered bypass flags.
+  assign burst_eligible = ({38{take_clamped}} & limited_state)
+                        | ({38{take_early}} & early_state)
+                        | ({38{take_start}} & start_state);
+
   // Sum the partial products and saturate
   logic [41:0] product;
   logic        product_saturated;
@@ -380,7 +469,7 @@
     stage2_flow <= stage1_flow;
     stage2_len <= stage1_len;
     stage2_bound <= stage1_bound;
-    stage2_eligible <= eligible;
+    stage2_eligible <= burst_eligible;
     stage2_increment <= increment;
   end
 
