--- a/tb/tsched_tb.sv
+++ b/tb/tsched_tb.sv
@@ -78,6 +78,8 @@
 
   // Run selection
   string test_name = "workload";
+  string revision = "base";
+  bit burst = 1'b0;
   int slots = 40;
   int entries_per_bank = 10;
   bit measuring = 1'b0;
@@ -93,6 +95,8 @@
   initial begin
     void'($value$plusargs("period_ns=%f", period_ns));
     void'($value$plusargs("test=%s", test_name));
+    void'($value$plusargs("revision=%s", revision));
+    burst = revision == "eco";
     forever begin
       #(period_ns / 2.0);
       clk = 1'b1;
@@ -159,6 +163,15 @@
   logic [17:0] bound_copy [16];
   logic [37:0] state_next [2048];
   bit state_valid [2048];
+
+  // Bounds that a request may have taken while a bound write is open, and the
+  // next-eligible time that the smallest of them gives
+  // The burst allowance moves E with the bound, so the bench keeps E as a range
+  // until both ends meet again: state_next holds the earliest case and state_high
+  // the latest.
+  logic [17:0] bound_low [16];
+  logic [17:0] bound_high [16];
+  logic [37:0] state_high [2048];
   int saturations [4];
   logic [2:0] error_bits [4];
 
@@ -168,32 +181,60 @@
     return difference[19];
   endfunction
 
+  // Take a valid NE later than the arrival, with the window clamp, else the later of the start and NE
+  // A task, since Icarus takes no output ports on a function
+  task automatic later_start(input bit valid, input logic [37:0] stored, input logic [19:0] arrival,
+                             input logic [19:0] start, output logic [37:0] eligible, output bit clamped);
+    logic [37:0] difference;
+    logic [37:0] start_difference;
+    logic [19:0] distance;
+    eligible = {start, 18'd0};
+    difference = {arrival, 18'd0} - stored;
+    start_difference = {start, 18'd0} - stored;
+    distance = stored[37:18] - arrival;
+    clamped = 1'b0;
+    if (valid && difference[37]) begin
+      eligible = stored;
+      if (distance >= 20'd262144) begin
+        eligible = {arrival + 20'd262143, 18'd0};
+        clamped = 1'b1;
+      end
+    end else if (valid && start_difference[37]) begin
+      eligible = stored;
+    end
+  endtask
+
   // Compute E_key and D of one packet and update the flow state
+  // exact is low when an open bound write leaves E uncertain. key is then the
+  // earliest E that the block may have used.
   task automatic model_compute(input int flow, input int length, input logic [19:0] arrival,
-                               output logic [19:0] key, output logic [19:0] deadline);
+                               output logic [19:0] key, output logic [19:0] deadline, output bit exact);
     logic [27:0] rate;
     logic [3:0] delay_class;
     logic [41:0] product;
     logic [37:0] increment;
-    logic [37:0] arrival_fixed;
     logic [37:0] eligible;
-    logic [37:0] difference;
-    logic [19:0] distance;
+    logic [37:0] eligible_high;
+    logic [19:0] start;
+    logic [19:0] start_high;
+    bit clamped;
+    bit clamped_high;
     int port;
     port = flow >> 9;
     rate = table_copy[flow][27:0];
     delay_class = table_copy[flow][31:28];
-    arrival_fixed = {arrival, 18'd0};
-    eligible = arrival_fixed;
-    difference = arrival_fixed - state_next[flow];
-    if (state_valid[flow] && difference[37]) begin
-      eligible = state_next[flow];
-      distance = state_next[flow][37:18] - arrival;
-      if (distance >= 20'd262144) begin
-        eligible = {arrival + 20'd262143, 18'd0};
-        error_bits[port][2] = 1'b1;
-      end
-    end
+
+    // Start from the arrival, or a quarter of the bound before it in the ECO revision
+    start = arrival;
+    start_high = arrival;
+    if (burst) begin
+      start = arrival - 20'(bound_high[delay_class] >> 2);
+      start_high = arrival - 20'(bound_low[delay_class] >> 2);
+    end
+    later_start(state_valid[flow], state_next[flow], arrival, start, eligible, clamped);
+    later_start(state_valid[flow], state_high[flow], arrival, start_high, eligible_high, clamped_high);
+    exact = eligible == eligible_high && clamped == clamped_high;
+    if (clamped) error_bits[port][2] = 1'b1;
     product = 42'(length) * 42'(rate);
     if (product[41:18] >= 24'd262144) begin
       increment = {20'd262143, 18'd0};
@@ -205,6 +246,7 @@
     key = eligible[37:18] + ((eligible[17:0] != 0) ? 20'd1 : 20'd0);
     deadline = key + 20'(bound_copy[delay_class]);
     state_next[flow] = eligible + increment;
+    state_high[flow] = eligible_high + increment;
     state_valid[flow] = 1'b1;
   endtask
 
@@ -217,6 +259,7 @@
   logic [19:0] packet_deadline [MAX_PACKETS];
   longint packet_key_absolute [MAX_PACKETS];
   bit packet_key_known [MAX_PACKETS];
+  bit packet_key_exact [MAX_PACKETS];
   bit packet_deadline_known [MAX_PACKETS];
   longint packet_edge [MAX_PACKETS];
   int packet_state [MAX_PACKETS];
@@ -295,8 +338,13 @@
       table_copy[index] = '0;
       state_valid[index] = 1'b0;
       state_next[index] = '0;
+      state_high[index] = '0;
+    end
+    for (int index = 0; index < 16; index++) begin
+      bound_copy[index] = '0;
+      bound_low[index] = '0;
+      bound_high[index] = '0;
     end
-    for (int index = 0; index < 16; index++) bound_copy[index] = '0;
   end
 
   function automatic logic [19:0] history_at(input int back);
@@ -322,7 +370,11 @@
       probe_edge[port] = -1;
     end
     for (int index = 0; index < 2048; index++) state_valid[index] = 1'b0;
-    for (int index = 0; index < 16; index++) bound_copy[index] = '0;
+    for (int index = 0; index < 16; index++) begin
+      bound_copy[index] = '0;
+      bound_low[index] = '0;
+      bound_high[index] = '0;
+    end
   endtask
 
   // Check one departure against the waiting packets of its port
@@ -382,6 +434,7 @@
     int flow;
     logic [19:0] key;
     logic [19:0] deadline;
+    bit exact;
     packet = packet_count;
     packet_count++;
     flow = int'(enq_flow[channel]);
@@ -395,16 +448,27 @@
       packet_key[packet] = request_key[channel];
       packet_deadline[packet] = request_deadline[channel];
       packet_key_known[packet] = request_case[channel] >= 0 && !request_drop[channel];
+      packet_key_exact[packet] = packet_key_known[packet];
       packet_deadline_known[packet] = packet_key_known[packet];
       if (request_case[channel] >= 0) case_packet[request_case[channel]] = packet;
     end else begin
-      model_compute(flow, int'(enq_len[channel]), history_at(1), key, deadline);
+      // Close the bound ranges once no bound write is open
+      if (cycle > uncertain_until) begin
+        for (int index = 0; index < 16; index++) begin
+          bound_low[index] = bound_copy[index];
+          bound_high[index] = bound_copy[index];
+        end
+      end
+      model_compute(flow, int'(enq_len[channel]), history_at(1), key, deadline, exact);
       packet_key[packet] = key;
       packet_deadline[packet] = deadline;
       packet_key_known[packet] = 1'b1;
-      packet_deadline_known[packet] = cycle > uncertain_until;
+      packet_key_exact[packet] = exact;
+      packet_deadline_known[packet] = exact && cycle > uncertain_until;
     end
-    packet_key_absolute[packet] = absolute_at(1) + longint'(20'(packet_key[packet] - history_at(1)));
+
+    // Place the key in absolute time; with the burst allowance it may precede the arrival
+    packet_key_absolute[packet] = absolute_at(1) + longint'($signed(20'(packet_key[packet] - history_at(1))));
     if (!request_drop[channel]) begin
       waiting[port][waiting_count[port]] = packet;
       waiting_count[port]++;
@@ -413,7 +477,7 @@
     end
 
     // Start a latency probe on an empty port
-    if (outstanding[port] == 1 && !request_drop[channel] && packet_key_known[packet]
+    if (outstanding[port] == 1 && !request_drop[channel] && packet_key_exact[packet]
         && packet_key_absolute[packet] <= absolute_at(1)) begin
       probe_edge[port] = cycle;
     end else begin
@@ -643,6 +707,15 @@
   task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                            output logic [1:0] resp);
     int waited;
+    if (address >= 16'h0040 && address < 16'h0080 && address[1:0] == 2'd0) begin
+      logic [23:0] merged;
+      merged = {6'd0, bound_copy[address[5:2]]};
+      for (int index = 0; index < 3; index++) begin
+        if (strobe[index]) merged[index * 8 +: 8] = data[index * 8 +: 8];
+      end
+      if (merged[17:0] < bound_low[address[5:2]]) bound_low[address[5:2]] = merged[17:0];
+      if (merged[17:0] > bound_high[address[5:2]]) bound_high[address[5:2]] = merged[17:0];
+    end
     @(posedge aclk);
     @(negedge clk);
     s_axil_awvalid = 1'b1;
@@ -734,10 +807,14 @@
     if (resp != expected) fail($sformatf("write %h -> %h: response %0d, expected %0d", address, data, resp, expected));
 
     // Keep the bench copies in step
+    // Merge the bound in 24 bits, since a byte select past bit 17 would write beyond the copy
     if (resp == 0 && address >= 16'h0040 && address < 16'h0080) begin
+      logic [23:0] merged;
+      merged = {6'd0, bound_copy[address[5:2]]};
       for (int index = 0; index < 3; index++) begin
-        if (strobe[index]) bound_copy[address[5:2]][index * 8 +: 8] = 8'(data >> (index * 8));
+        if (strobe[index]) merged[index * 8 +: 8] = data[index * 8 +: 8];
       end
+      bound_copy[address[5:2]] = merged[17:0];
     end
     if (resp == 0 && address >= 16'h8000 && address < 16'hA000) begin
       for (int index = 0; index < 4; index++) begin
@@ -868,7 +945,7 @@
     logic [8*200-1:0] rest;
     string path;
     int steps;
-    path = {"tests/cases/", name, ".txt"};
+    path = {"tests/cases/", burst ? "eco_" : "", name, ".txt"};
     file = $fopen(path, "r");
     if (file == 0) fail({"cannot open ", path});
     steps = 0;
@@ -1387,7 +1464,8 @@
   initial begin
     void'($value$plusargs("seed=%d", seed));
     void'($urandom(seed));
-    $display("test %s, clk period %0.3f ns", test_name, period_ns);
+    $display("test %s, revision %s, clk period %0.3f ns", test_name, revision, period_ns);
+    if (revision != "base" && revision != "eco") fail({"unknown revision ", revision});
 
     // Reset both domains
     rst_n = 1'b0;
