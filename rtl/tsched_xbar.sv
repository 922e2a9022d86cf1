// Enqueue crossbar

module tsched_xbar
  import tsched_pkg::*;
#(
  parameter int QUEUE_SLOT_BITS = $clog2(QUEUE_ENTRIES),
  parameter int REQUEST_BITS = PORT_FLOW_BITS + LENGTH_BITS + TIME_BITS + RATE_BITS + BOUND_BITS
)
(
  input  logic                                  clk,
  input  logic                                  rst_n,
  input  logic                                  test_enable,

  // Slot reservation per channel
  input  logic [CHANNELS-1:0]                   reserve_valid,
  input  logic [CHANNELS*2-1:0]                 reserve_port,
  output logic [CHANNELS-1:0]                   reserve_grant,
  output logic [CHANNELS*QUEUE_SLOT_BITS-1:0]   reserve_slot,

  // Skid contents per channel
  input  logic [CHANNELS-1:0]                   head_waiting,
  input  logic [CHANNELS-1:0]                   back_waiting,
  input  logic [CHANNELS*2-1:0]                 back_port,

  // Requests per channel
  input  logic [CHANNELS-1:0]                   write_valid,
  input  logic [CHANNELS*2-1:0]                 write_port,
  input  logic [CHANNELS*QUEUE_SLOT_BITS-1:0]   write_slot,
  input  logic [CHANNELS*REQUEST_BITS-1:0]      write_payload,

  // Requests per port
  output logic [PORTS-1:0]                      port_valid,
  output logic [PORTS*REQUEST_BITS-1:0]         port_payload
);

  localparam int ENTRIES = 2 * CHANNELS;

  logic [PORTS*CHANNELS-1:0]                    queue_request;
  logic [PORTS*CHANNELS-1:0]                    queue_head;
  logic [PORTS*CHANNELS-1:0]                    queue_back;
  logic [PORTS*CHANNELS-1:0]                    queue_grant;
  logic [PORTS*CHANNELS*QUEUE_SLOT_BITS-1:0]    queue_slot;
  logic [PORTS*CHANNELS-1:0]                    queue_write;
  logic [1:0]                                   channel_port;

  // Age order of the skid entries
  logic [ENTRIES-1:0]                           entry_stays;
  logic [ENTRIES-1:0]                           entry_moves;
  logic [ENTRIES*ENTRIES-1:0]                   entry_order;
  logic [CHANNELS*CHANNELS-1:0]                 head_order;
  logic [CHANNELS*CHANNELS-1:0]                 back_order;

  // Steer each channel to its port
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        queue_request[port*CHANNELS+channel] = reserve_valid[channel] && reserve_port[channel*2 +: 2] == port[1:0];
        queue_head[port*CHANNELS+channel] = head_waiting[channel] && reserve_port[channel*2 +: 2] == port[1:0];
        queue_back[port*CHANNELS+channel] = back_waiting[channel] && back_port[channel*2 +: 2] == port[1:0];
        queue_write[port*CHANNELS+channel] = write_valid[channel] && write_port[channel*2 +: 2] == port[1:0];
      end
    end
  end

  // Follow each skid entry into the next cycle
  // Entries 0 to 3 are the channels' heads and 4 to 7 their backs. A granted head
  // is replaced by its back, and any other place is taken by a new entry or stays
  // empty.
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      entry_stays[channel] = head_waiting[channel] & ~reserve_grant[channel];
      entry_moves[channel] = back_waiting[channel] & reserve_grant[channel];
      entry_stays[CHANNELS+channel] = back_waiting[channel] & ~reserve_grant[channel];
      entry_moves[CHANNELS+channel] = 1'b0;
    end
  end

  // Keep one order bit for each pair of entries in different channels
  // Bit first*8+second is set when entry first entered before entry second. A new
  // entry comes after every entry already held, and new entries of one edge go in
  // channel order, which is the handshake order. The time base never goes back,
  // so that is also the order of arrival.
  for (genvar first = 0; first < ENTRIES; first++) begin : g_first
    for (genvar second = 0; second < ENTRIES; second++) begin : g_second
      localparam int FIRST_SOURCE = (first < CHANNELS) ? first + CHANNELS : first;
      localparam int SECOND_SOURCE = (second < CHANNELS) ? second + CHANNELS : second;

      if (first % CHANNELS == second % CHANNELS) begin : g_same
        assign entry_order[first*ENTRIES+second] = first < second;
      end else if (first < second) begin : g_pair
        logic earlier;
        logic earlier_next;

        // Carry the order of the entries that take each place
        always_comb begin
          if (entry_stays[first] && entry_stays[second]) begin
            earlier_next = entry_order[first*ENTRIES+second];
          end else if (entry_stays[first] && entry_moves[second]) begin
            earlier_next = entry_order[first*ENTRIES+SECOND_SOURCE];
          end else if (entry_moves[first] && entry_stays[second]) begin
            earlier_next = entry_order[FIRST_SOURCE*ENTRIES+second];
          end else if (entry_moves[first] && entry_moves[second]) begin
            earlier_next = entry_order[FIRST_SOURCE*ENTRIES+SECOND_SOURCE];
          end else if (entry_stays[first] || entry_moves[first]) begin
            earlier_next = 1'b1;
          end else if (entry_stays[second] || entry_moves[second]) begin
            earlier_next = 1'b0;
          end else begin
            earlier_next = first % CHANNELS < second % CHANNELS;
          end
        end

        always_ff @(posedge clk) begin
          earlier <= earlier_next;
        end

        assign entry_order[first*ENTRIES+second] = earlier;
      end else begin : g_mirror
        assign entry_order[first*ENTRIES+second] = ~entry_order[second*ENTRIES+first];
      end
    end
  end

  // Order the heads among themselves and each back against the heads
  always_comb begin
    for (int first = 0; first < CHANNELS; first++) begin
      for (int second = 0; second < CHANNELS; second++) begin
        head_order[first*CHANNELS+second] = entry_order[first*ENTRIES+second];
        back_order[first*CHANNELS+second] = entry_order[(CHANNELS+first)*ENTRIES+second];
      end
    end
  end

  // Return each channel's grant and slot
  always_comb begin
    for (int channel = 0; channel < CHANNELS; channel++) begin
      channel_port = reserve_port[channel*2 +: 2];
      reserve_grant[channel] = queue_grant[channel_port*CHANNELS+channel];
      reserve_slot[channel*QUEUE_SLOT_BITS +: QUEUE_SLOT_BITS] =
        queue_slot[(channel_port*CHANNELS+channel)*QUEUE_SLOT_BITS +: QUEUE_SLOT_BITS];
    end
  end

  // Port queues
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    tsched_xbar_queue u_queue (
      .clk             (clk),
      .rst_n           (rst_n),
      .test_enable     (test_enable),
      .reserve_request (queue_request[port*CHANNELS +: CHANNELS]),
      .reserve_grant   (queue_grant[port*CHANNELS +: CHANNELS]),
      .reserve_slot    (queue_slot[port*CHANNELS*QUEUE_SLOT_BITS +: CHANNELS*QUEUE_SLOT_BITS]),
      .head_waiting    (queue_head[port*CHANNELS +: CHANNELS]),
      .back_waiting    (queue_back[port*CHANNELS +: CHANNELS]),
      .head_order      (head_order),
      .back_order      (back_order),
      .write_enable    (queue_write[port*CHANNELS +: CHANNELS]),
      .write_slot      (write_slot),
      .write_payload   (write_payload),
      .out_valid       (port_valid[port]),
      .out_payload     (port_payload[port*REQUEST_BITS +: REQUEST_BITS])
    );
  end

endmodule
