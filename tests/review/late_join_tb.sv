// Late entries from both sorters after a stall
`timescale 1ns/1ps

module late_join_tb;

  import tsched_pkg::*;

  localparam int FILLER_FLOW = 200;
  localparam int FILLER_BOUND = 100000;
  localparam int OLD_FLOW = 1;
  localparam int OLD_ARRIVAL = 1000;
  localparam int RELEASE_TIME = 300000;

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
    $display("late_join: %s", reason);
    $display("late_join: %s", passed ? "PASS" : "FAIL");
    $finish;
  endtask

  // Present one request at the current time base
  task automatic request(input int flow, input int bound);
    @(negedge clk);
    req_valid = 1'b1;
    req_flow = 9'(flow);
    req_len = 14'd64;
    req_arrival = now;
    req_rate = '0;
    req_bound = 18'(bound);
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

  initial begin
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    now = 20'd100;
    repeat (4) @(negedge clk);

    // Fill the deadline sorter with long-bound entries while the port is stalled
    $display("late_join: filling the deadline sorter with %0d entries of bound %0d, dep_ready low", DSORT_ENTRIES,
             FILLER_BOUND);
    for (int index = 0; index < DSORT_ENTRIES; index++) begin
      request(FILLER_FLOW + index, FILLER_BOUND);
    end
    repeat (20) @(negedge clk);
    if (dsort_count != 5'(DSORT_ENTRIES)) finish(1'b0, $sformatf("deadline sorter holds %0d entries", dsort_count));

    // Enter a packet with bound 0, which becomes late about 0.4 ms before the others
    advance_to(OLD_ARRIVAL);
    $display("late_join: flow %0d arrives at %0d with bound 0 and waits in the eligibility sorter", OLD_FLOW,
             OLD_ARRIVAL);
    request(OLD_FLOW, 0);
    advance_to(RELEASE_TIME);
    if (esort_count != 6'd1) finish(1'b0, $sformatf("eligibility sorter holds %0d entries", esort_count));
    if (!dut.u_esort.head_late[0]) finish(1'b0, "the bank head is not late");

    // Release the port and drain it
    $display("late_join: dep_ready rises at %0d, every entry late", RELEASE_TIME);
    @(negedge clk);
    dep_ready = 1'b1;
    repeat (60) @(negedge clk);
    if (departed.size() != DSORT_ENTRIES + 1) finish(1'b0, $sformatf("%0d departures, %0d expected", departed.size(), DSORT_ENTRIES + 1));

    // The packet that became late first must depart first
    old_index = -1;
    foreach (departed[index]) begin
      if (departed[index] == OLD_FLOW) old_index = index;
    end
    $display("late_join: flow %0d (deadline %0d, late from %0d) departs as number %0d, after %0d entries late from %0d",
             OLD_FLOW, OLD_ARRIVAL, OLD_ARRIVAL + 131072, old_index + 1, old_index, 100 + FILLER_BOUND + 131072);
    if (old_index < 0) finish(1'b0, "a packet was lost");
    if (old_index != 0) finish(1'b0, "entries that became late later departed first");
    finish(1'b1, "late packets departed in the order in which they became late");
  end

  initial begin
    #20000;
    finish(1'b0, "time limit reached");
  end

endmodule
