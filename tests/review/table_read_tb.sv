// Flow-table read against a busy channel 0
`timescale 1ns/1ps

module table_read_tb;

  string bench_name = "table_read";
  real bench_time_limit_ns = 20000.0;

  `include "review_top.svh"

  localparam int READ_FLOW = 5;
  localparam logic [31:0] READ_ENTRY = 32'h3000_1234;
  localparam int PORT_FLOW = 8;
  localparam int READS = 3;

  // Count channel 0's handshakes, departures and held cycles
  bit traffic = 1'b0;
  int handshakes = 0;
  int departures = 0;
  int held_cycles = 0;
  int request_index = 0;

  always @(negedge clk) begin
    if (traffic) begin
      enq_valid[0] = 1'b1;
      enq_flow[0] = 11'((request_index % 4) * 512 + PORT_FLOW);
      enq_len[0] = 14'd64;
    end
  end

  always @(posedge clk) begin
    if (rst_n && enq_valid[0] && enq_ready[0]) begin
      handshakes <= handshakes + 1;
      request_index <= request_index + 1;
    end
    for (int port = 0; port < 4; port++) begin
      if (dep_valid[port] && dep_ready[port]) departures <= departures + 1;
    end
    if (dut.g_channel[0].u_enq.head_valid && dut.g_channel[0].u_enq.skid_hold) held_cycles <= held_cycles + 1;
  end

  logic [31:0] data;
  logic [1:0] resp;
  int taken_start;
  int held_start;

  initial begin
    reset_all();
    tbase = 20'd500;

    // Program the entry to read and one unregulated flow per port
    write_flow(READ_FLOW, READ_ENTRY[27:0], READ_ENTRY[31:28]);
    for (int port = 0; port < 4; port++) begin
      write_flow(port * 512 + PORT_FLOW, 28'd0, 4'd0);
    end

    // Keep channel 0 busy with one request a cycle, spread over the four ports
    $display("table_read: channel 0 presents a request every cycle, one port after another");
    traffic = 1'b1;
    repeat (20) @(negedge clk);

    // Read the entry while the traffic runs
    for (int index = 0; index < READS; index++) begin
      taken_start = handshakes;
      held_start = held_cycles;
      axi_read(16'h8000 + 16'(READ_FLOW * 4), data, resp);
      $display("table_read: read %0d returned %h with response %b, channel 0 took %0d requests and was held %0d cycles meanwhile",
               index, data, resp, handshakes - taken_start, held_cycles - held_start);
      if (resp != 2'b00 || data != READ_ENTRY) finish(1'b0, "the flow-table read returned a wrong answer");
      if (held_cycles - held_start != 1) finish(1'b0, "the read did not hold channel 0 for exactly one cycle");
      if (handshakes == taken_start) finish(1'b0, "channel 0 stopped during the read");
      repeat (7) @(negedge clk);
    end

    // Stop and drain
    traffic = 1'b0;
    @(negedge clk);
    enq_valid = '0;
    repeat (60) @(negedge clk);
    $display("table_read: %0d requests taken, %0d departed", handshakes, departures);
    if (departures != handshakes) finish(1'b0, "a request of channel 0 was lost");
    finish(1'b1, "every read completed and channel 0 kept its traffic");
  end

endmodule
