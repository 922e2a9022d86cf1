// Crossbar grant order against the window clamp
`timescale 1ns/1ps

module grant_order_tb;

  string bench_name = "grant_order";
  real bench_time_limit_ns = 40000.0;

  `include "review_top.svh"

  localparam int FLOW = 5;
  localparam int FILLER_FLOW = 16;
  localparam int FILLERS = 8;
  localparam int START_TIME = 1000;
  localparam int CLAMP = 262143;

  // Record departures of the regulated flow on port 0
  int departure_tick [$];

  always @(posedge clk) begin
    if (rst_n && dep_valid[0] && dep_ready[0] && dep_flow[0] == 9'(FLOW)) begin
      departure_tick.push_back(int'(tbase));
    end
  end

  // Record the order in which the flow's requests reach the partition
  int partition_arrival [$];

  always @(posedge clk) begin
    if (rst_n && dut.u_port0.req_valid && dut.u_port0.req_flow == 9'(FLOW)) begin
      partition_arrival.push_back(int'(dut.u_port0.req_arrival));
    end
  end

  // Measure how far each arrival is behind the time base at the partition input
  bit measuring = 1'b0;
  int lag_smallest = 1 << 20;
  int lag_largest = 0;

  always @(posedge clk) begin
    if (measuring && dut.u_port0.req_valid) begin
      lag_smallest = int'(dut.tbase_q - dut.u_port0.req_arrival) < lag_smallest ? int'(dut.tbase_q - dut.u_port0.req_arrival) : lag_smallest;
      lag_largest = int'(dut.tbase_q - dut.u_port0.req_arrival) > lag_largest ? int'(dut.tbase_q - dut.u_port0.req_arrival) : lag_largest;
    end
  end

  // Enqueue one request and wait for its handshake
  task automatic enqueue(input int channel, input int flow, input int length, output int arrival);
    @(negedge clk);
    enq_valid[channel] = 1'b1;
    enq_flow[channel] = 11'(flow);
    enq_len[channel] = 14'(length);
    do @(posedge clk); while (!enq_ready[channel]);
    arrival = int'(dut.tbase_q);
    @(negedge clk);
    enq_valid[channel] = 1'b0;
  endtask

  // Keep a channel busy with filler requests for port 0
  bit filling [4] = '{1'b0, 1'b0, 1'b0, 1'b0};
  int filler_count [4] = '{0, 0, 0, 0};

  for (genvar channel = 0; channel < 4; channel++) begin : g_filler
    always @(negedge clk) begin
      if (filling[channel]) begin
        enq_valid[channel] = 1'b1;
        enq_flow[channel] = 11'(FILLER_FLOW + (filler_count[channel] % FILLERS));
        enq_len[channel] = 14'd64;
      end
    end

    always @(posedge clk) begin
      if (filling[channel] && enq_valid[channel] && enq_ready[channel]) begin
        filler_count[channel] <= filler_count[channel] + 1;
      end
    end
  end

  int arrival_first;
  int arrival_second;
  int arrival_early;
  int arrival_late;
  int hold_tick;

  bit fillers_on = 1'b1;

  initial begin
    if ($test$plusargs("no_fillers")) fillers_on = 1'b0;
    reset_all();
    tbase = 20'(START_TIME);

    // Program the flows
    $display("grant_order: flow %0d at the slowest rate, fillers %0d to %0d unregulated", FLOW, FILLER_FLOW,
             FILLER_FLOW + FILLERS - 1);
    write_flow(FLOW, 28'hFFFFFFF, 4'd0);
    for (int flow = 0; flow < FILLERS; flow++) begin
      write_flow(FILLER_FLOW + flow, 28'd0, 4'd0);
    end

    // Build a backlog of two saturated increments
    enqueue(0, FLOW, 16383, arrival_first);
    enqueue(0, FLOW, 16383, arrival_second);
    $display("grant_order: two packets of flow %0d arrive at %0d and %0d, NE is now %0d", FLOW, arrival_first,
             arrival_second, arrival_second + 2 * CLAMP);
    repeat (40) @(negedge clk);

    // Load channels 0, 2 and 3 with fillers to port 0, one tick a cycle
    filling[0] = fillers_on;
    filling[2] = fillers_on;
    filling[3] = fillers_on;
    repeat (30) begin
      @(negedge clk);
      tbase = tbase + 20'd1;
      measuring = fillers_on && cycle > 0;
    end
    measuring = 1'b0;
    if (fillers_on) begin
      $display("grant_order: with three channels loading port 0, arrivals reach the partition %0d to %0d cycles behind the time base",
               lag_smallest, lag_largest);
    end

    // Step the time base by 2^12 a cycle and slip the early packet into channel 0's stream
    fork
      begin
        repeat (8) begin
          @(negedge clk);
          tbase = tbase + 20'd4096;
        end
      end
      begin
        repeat (2) @(negedge clk);
        filling[0] = 1'b0;
        enqueue(0, FLOW, 16383, arrival_early);
        filling[0] = fillers_on;
        enqueue(1, FLOW, 16383, arrival_late);
      end
    join
    $display("grant_order: flow %0d arrives at %0d on channel 0 and at %0d on channel 1", FLOW, arrival_early,
             arrival_late);
    repeat (12) @(negedge clk);
    filling[0] = 1'b0;
    filling[2] = 1'b0;
    filling[3] = 1'b0;
    @(negedge clk);
    enq_valid = '0;
    repeat (30) @(negedge clk);

    // Show the order in which the two reached the partition
    if (partition_arrival.size() != 4) finish(1'b0, $sformatf("%0d requests of flow %0d reached the partition",
                                                            partition_arrival.size(), FLOW));
    $display("grant_order: the partition took the arrival at %0d first, then %0d", partition_arrival[2],
             partition_arrival[3]);

    // Hold the time base and watch for an early release
    hold_tick = int'(tbase);
    repeat (200) @(negedge clk);
    if (departure_tick.size() != 1) begin
      finish(1'b0, $sformatf("%0d packets of flow %0d departed by tick %0d, before the clamped time %0d of the one that arrived at %0d",
                            departure_tick.size(), FLOW, hold_tick, arrival_early + CLAMP, arrival_early));
    end

    // Move past the clamped times and drain
    while (int'(tbase) < arrival_late + 2 * CLAMP + 8192) begin
      @(negedge clk);
      tbase = tbase + 20'd4096;
    end
    repeat (40) @(negedge clk);
    if (departure_tick.size() != 4) finish(1'b0, $sformatf("%0d of 4 packets of flow %0d departed", departure_tick.size(), FLOW));
    finish(1'b1, "no packet of the flow was released before its clamped eligible time");
  end

endmodule
