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

  // Requests per channel
  input  logic [CHANNELS-1:0]                   write_valid,
  input  logic [CHANNELS*2-1:0]                 write_port,
  input  logic [CHANNELS*QUEUE_SLOT_BITS-1:0]   write_slot,
  input  logic [CHANNELS*REQUEST_BITS-1:0]      write_payload,

  // Requests per port
  output logic [PORTS-1:0]                      port_valid,
  output logic [PORTS*REQUEST_BITS-1:0]         port_payload
);

  logic [PORTS*CHANNELS-1:0]                    queue_request;
  logic [PORTS*CHANNELS-1:0]                    queue_grant;
  logic [PORTS*CHANNELS*QUEUE_SLOT_BITS-1:0]    queue_slot;
  logic [PORTS*CHANNELS-1:0]                    queue_write;
  logic [1:0]                                   channel_port;

  // Steer each channel to its port
  always_comb begin
    for (int port = 0; port < PORTS; port++) begin
      for (int channel = 0; channel < CHANNELS; channel++) begin
        queue_request[port*CHANNELS+channel] = reserve_valid[channel] && reserve_port[channel*2 +: 2] == port[1:0];
        queue_write[port*CHANNELS+channel] = write_valid[channel] && write_port[channel*2 +: 2] == port[1:0];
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
      .write_enable    (queue_write[port*CHANNELS +: CHANNELS]),
      .write_slot      (write_slot),
      .write_payload   (write_payload),
      .out_valid       (port_valid[port]),
      .out_payload     (port_payload[port*REQUEST_BITS +: REQUEST_BITS])
    );
  end

endmodule
