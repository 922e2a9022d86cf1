// Late bank heads after a long stall
`timescale 1ns/1ps

module late_order_tb;

  import tsched_pkg::*;

  localparam int FILLER_FLOW = 200;
  localparam int OLD_FLOW = 1;
  localparam int NEW_FLOW = 2;
  localparam int OLD_ARRIVAL = 1000;
  localparam int RELEASE_TIME = 800000;

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic [19:0] now = '0;
  logic req_valid = 1'b0;
  logic [8:0] req_flow = '0;
  logic [13:0] req_len = '0;
  logic [19:0] req_arrival = '0;
  logic [27:0] req_rate = '0;
  logic [17:0] req_bound = '0;
  logic dep_valid;
  logic [8:0] dep_flow;
  logic [13:0] dep_len;
  logic dep_ready = 1'b0;
  logic crd_ret;
  logic [5:0] esort_count;
  logic [4:0] dsort_count;
  logic event_insert;
  logic event_depart;
  logic event_drop;
  logic event_saturate;
  logic event_window;
  logic [5:0] scan_out;

  tsched_part dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .now_in         (now),
    .req_valid      (req_valid),
    .req_flow       (req_flow),
    .req_len        (req_len),
    .req_arrival    (req_arrival),
    .req_rate       (req_rate),
    .req_bound      (req_bound),
    .dep_valid      (dep_valid),
    .dep_flow       (dep_flow),
    .dep_len        (dep_len),
    .dep_ready      (dep_ready),
    .crd_ret        (crd_ret),
    .esort_count    (esort_count),
    .dsort_count    (dsort_count),
    .event_insert   (event_insert),
    .event_depart   (event_depart),
    .event_drop     (event_drop),
    .event_saturate (event_saturate),
    .event_window   (event_window),
    .scan_en        (1'b0),
    .scan_in        (6'd0),
    .scan_out       (scan_out)
  );

  always #0.5555 clk = ~clk;

  // Record every departure
  int departed [$];

  always @(posedge clk) begin
    if (rst_n && dep_valid && dep_ready) begin
      departed.push_back(int'(dep_flow));
    end
  end

  task automatic finish(input bit passed, input string reason);
    $display("late_order: %s", reason);
    $display("late_order: %s", passed ? "PASS" : "FAIL");
    $finish;
  endtask

  // Present one request at the current time base
  task automatic request(input int flow);
    @(negedge clk);
    req_valid = 1'b1;
    req_flow = 9'(flow);
    req_len = 14'd64;
    req_arrival = now;
    req_rate = '0;
    req_bound = '0;
    @(negedge clk);
    req_valid = 1'b0;
  endtask

  // Advance the time base by at most 2^12 ticks a cycle
  task automatic advance_to(input int target);
    while (int'(now) != target) begin
      @(negedge clk);
      if (target - int'(now) > 4096) begin
        now = now + 20'd4096;
      end else begin
        now = 20'(target);
      end
    end
    repeat (4) @(negedge clk);
  endtask

  int old_index;
  int new_index;
  int new_arrival = 656360;

  initial begin
    void'($value$plusargs("new_arrival=%d", new_arrival));
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    now = 20'd100;
    repeat (4) @(negedge clk);

    // Fill the deadline sorter while the port is stalled
    $display("late_order: filling the deadline sorter with %0d entries, dep_ready low", DSORT_ENTRIES);
    for (int index = 0; index < DSORT_ENTRIES; index++) begin
      request(FILLER_FLOW + index);
    end
    repeat (20) @(negedge clk);
    if (dsort_count != 5'(DSORT_ENTRIES)) finish(1'b0, $sformatf("deadline sorter holds %0d entries", dsort_count));

    // Enter the old packet, then the new one much later
    advance_to(OLD_ARRIVAL);
    $display("late_order: flow %0d arrives at %0d with bound 0", OLD_FLOW, OLD_ARRIVAL);
    request(OLD_FLOW);
    advance_to(new_arrival);
    $display("late_order: flow %0d arrives at %0d with bound 0", NEW_FLOW, new_arrival);
    request(NEW_FLOW);
    advance_to(RELEASE_TIME);
    if (esort_count != 6'd2) finish(1'b0, $sformatf("eligibility sorter holds %0d entries", esort_count));
    if (!dut.u_esort.head_late[0] || !dut.u_esort.head_late[1]) finish(1'b0, "the two bank heads are not both late");

    // Release the port and drain it
    $display("late_order: dep_ready rises at %0d, both heads late", RELEASE_TIME);
    @(negedge clk);
    dep_ready = 1'b1;
    repeat (60) @(negedge clk);
    if (departed.size() != DSORT_ENTRIES + 2) finish(1'b0, $sformatf("%0d departures, %0d expected", departed.size(), DSORT_ENTRIES + 2));

    // The packet that became late first must depart first
    old_index = -1;
    new_index = -1;
    foreach (departed[index]) begin
      if (departed[index] == OLD_FLOW) old_index = index;
      if (departed[index] == NEW_FLOW) new_index = index;
    end
    $display("late_order: flow %0d (deadline %0d) departs as number %0d, flow %0d (deadline %0d) as number %0d",
             OLD_FLOW, OLD_ARRIVAL, old_index + 1, NEW_FLOW, new_arrival, new_index + 1);
    if (old_index < 0 || new_index < 0) finish(1'b0, "a packet was lost");
    if (new_index < old_index) finish(1'b0, "the packet that became late 2.6 ms later departed first");
    finish(1'b1, "late packets departed in the order in which they became late");
  end

  initial begin
    #20000;
    finish(1'b0, "time limit reached");
  end

endmodule
