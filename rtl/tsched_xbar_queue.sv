// Crossbar queue of one port

module tsched_xbar_queue
  import tsched_pkg::*;
#(
  parameter int QUEUE_SLOT_BITS = $clog2(QUEUE_ENTRIES),
  parameter int REQUEST_BITS = PORT_FLOW_BITS + LENGTH_BITS + TIME_BITS + RATE_BITS + BOUND_BITS
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,

  // Slot reservation
  input  logic [CHANNELS-1:0]                   reserve_request,
  output logic [CHANNELS-1:0]                   reserve_grant,
  output logic [CHANNELS*QUEUE_SLOT_BITS-1:0]   reserve_slot,

  // Skid entries for this port and their age order
  input  logic [CHANNELS-1:0]                   head_waiting,
  input  logic [CHANNELS-1:0]                   back_waiting,
  input  logic [CHANNELS*CHANNELS-1:0]          head_order,
  input  logic [CHANNELS*CHANNELS-1:0]          back_order,

  // Writes from the channels
  input  logic [CHANNELS-1:0]                   write_enable,
  input  logic [CHANNELS*QUEUE_SLOT_BITS-1:0]   write_slot,
  input  logic [CHANNELS*REQUEST_BITS-1:0]      write_payload,

  // Queue head to the partition
  output logic                                  out_valid,
  output logic [REQUEST_BITS-1:0]               out_payload
);

  // Queue state
  logic [QUEUE_SLOT_BITS:0]                     free_count;
  logic [QUEUE_SLOT_BITS-1:0]                   tail;
  logic [QUEUE_SLOT_BITS-1:0]                   head;
  logic [QUEUE_ENTRIES-1:0]                     entry_full;
  logic [QUEUE_ENTRIES*REQUEST_BITS-1:0]        entry_payload;

  // Reservation
  logic [CHANNELS-1:0]                          blocked;
  logic [CHANNELS*2-1:0]                        rank;
  logic [2:0]                                   grant_count;

  // Entry writes
  logic [QUEUE_ENTRIES-1:0]                     write_hit;
  logic [CHANNELS*REQUEST_BITS-1:0]             lane_value;
  logic [QUEUE_ENTRIES-1:0]                     entry_clock;

  // Rank each request by the older requests
  // A request waits while an older entry for this port cannot ask, because it
  // sits behind another head or its channel is held by a flow-table access. The
  // granted requests then always form the oldest part, in slot order.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      rank[channel*2 +: 2] = 2'd0;
      blocked[channel] = 1'b0;
      for (int other = 0; other < CHANNELS; other++) begin
        if (other != channel) begin
          if (reserve_request[other] && head_order[other*CHANNELS+channel]) begin
            rank[channel*2 +: 2] = rank[channel*2 +: 2] + 2'd1;
          end
          if (head_waiting[other] && !reserve_request[other] && head_order[other*CHANNELS+channel]) begin
            blocked[channel] = 1'b1;
          end
          if (back_waiting[other] && back_order[other*CHANNELS+channel]) begin
            blocked[channel] = 1'b1;
          end
        end
      end
    end
  end

  // Grant the oldest requests, as many as there are free slots
  always_comb begin
    grant_count = 3'd0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      reserve_grant[channel] = reserve_request[channel] && !blocked[channel] && ({2'b00, rank[channel*2 +: 2]} < free_count);
      reserve_slot[channel*QUEUE_SLOT_BITS +: QUEUE_SLOT_BITS] = tail + QUEUE_SLOT_BITS'(rank[channel*2 +: 2]);
      grant_count = grant_count + {2'b00, reserve_grant[channel]};
    end
  end

  // Deliver the head entry once it is written
  assign out_valid = entry_full[head];
  assign out_payload = entry_payload[head*REQUEST_BITS +: REQUEST_BITS];

  // Update the queue state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_count <= (QUEUE_SLOT_BITS+1)'(QUEUE_ENTRIES);
      tail <= '0;
      head <= '0;
    end else begin
      free_count <= free_count - {1'b0, grant_count} + {{QUEUE_SLOT_BITS{1'b0}}, out_valid};
      tail <= tail + grant_count[QUEUE_SLOT_BITS-1:0];
      head <= head + {{(QUEUE_SLOT_BITS-1){1'b0}}, out_valid};
    end
  end

  // Sort the writes into lanes by slot modulo four
  // The writes of one cycle were granted in one cycle and so fill consecutive
  // slots, which never share a lane. Each entry then loads from one lane only.
  always_comb begin
    for (int lane = 0; lane < CHANNELS; lane++) begin
      lane_value[lane*REQUEST_BITS +: REQUEST_BITS] = '0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (write_enable[channel] && write_slot[channel*QUEUE_SLOT_BITS +: 2] == lane[1:0]) begin
          lane_value[lane*REQUEST_BITS +: REQUEST_BITS] =
            lane_value[lane*REQUEST_BITS +: REQUEST_BITS] | write_payload[channel*REQUEST_BITS +: REQUEST_BITS];
        end
      end
    end
  end

  // Find the written entries
  always_comb begin
    for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
      write_hit[entry] = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++) begin
        if (write_enable[channel] && write_slot[channel*QUEUE_SLOT_BITS +: QUEUE_SLOT_BITS] == entry[QUEUE_SLOT_BITS-1:0]) begin
          write_hit[entry] = 1'b1;
        end
      end
    end
  end

  // Mark entries written and read
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_full <= '0;
    end else begin
      for (int entry = 0; entry < QUEUE_ENTRIES; entry++) begin
        if (write_hit[entry]) begin
          entry_full[entry] <= 1'b1;
        end else if (out_valid && head == entry[QUEUE_SLOT_BITS-1:0]) begin
          entry_full[entry] <= 1'b0;
        end
      end
    end
  end

  // Store the payloads on gated clocks
  for (genvar entry = 0; entry < QUEUE_ENTRIES; entry++) begin : g_entry
    tsched_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_hit[entry]),
      .test_enable (test_enable),
      .gated_clk   (entry_clock[entry])
    );

    logic [REQUEST_BITS-1:0] payload;

    always_ff @(posedge entry_clock[entry]) begin
      payload <= lane_value[(entry%CHANNELS)*REQUEST_BITS +: REQUEST_BITS];
    end

    assign entry_payload[entry*REQUEST_BITS +: REQUEST_BITS] = payload;
  end

endmodule
