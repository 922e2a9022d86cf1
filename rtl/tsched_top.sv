// Torrent-SCHED top level

module tsched_top
  import tsched_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        aclk,
  input  logic                        aresetn,

  // Enqueue channels
  input  logic                        enq0_valid,
  output logic                        enq0_ready,
  input  logic [FLOW_BITS-1:0]        enq0_flow,
  input  logic [LENGTH_BITS-1:0]      enq0_len,
  input  logic                        enq1_valid,
  output logic                        enq1_ready,
  input  logic [FLOW_BITS-1:0]        enq1_flow,
  input  logic [LENGTH_BITS-1:0]      enq1_len,
  input  logic                        enq2_valid,
  output logic                        enq2_ready,
  input  logic [FLOW_BITS-1:0]        enq2_flow,
  input  logic [LENGTH_BITS-1:0]      enq2_len,
  input  logic                        enq3_valid,
  output logic                        enq3_ready,
  input  logic [FLOW_BITS-1:0]        enq3_flow,
  input  logic [LENGTH_BITS-1:0]      enq3_len,

  // Credits
  output logic                        crd0_ret,
  output logic                        crd1_ret,
  output logic                        crd2_ret,
  output logic                        crd3_ret,

  // Departures
  output logic                        dep0_valid,
  output logic [PORT_FLOW_BITS-1:0]   dep0_flow,
  output logic [LENGTH_BITS-1:0]      dep0_len,
  input  logic                        dep0_ready,
  output logic                        dep1_valid,
  output logic [PORT_FLOW_BITS-1:0]   dep1_flow,
  output logic [LENGTH_BITS-1:0]      dep1_len,
  input  logic                        dep1_ready,
  output logic                        dep2_valid,
  output logic [PORT_FLOW_BITS-1:0]   dep2_flow,
  output logic [LENGTH_BITS-1:0]      dep2_len,
  input  logic                        dep2_ready,
  output logic                        dep3_valid,
  output logic [PORT_FLOW_BITS-1:0]   dep3_flow,
  output logic [LENGTH_BITS-1:0]      dep3_len,
  input  logic                        dep3_ready,

  // Register port
  input  logic                        s_axil_awvalid,
  output logic                        s_axil_awready,
  input  logic [15:0]                 s_axil_awaddr,
  input  logic                        s_axil_wvalid,
  output logic                        s_axil_wready,
  input  logic [31:0]                 s_axil_wdata,
  input  logic [3:0]                  s_axil_wstrb,
  output logic                        s_axil_bvalid,
  input  logic                        s_axil_bready,
  output logic [1:0]                  s_axil_bresp,
  input  logic                        s_axil_arvalid,
  output logic                        s_axil_arready,
  input  logic [15:0]                 s_axil_araddr,
  output logic                        s_axil_rvalid,
  input  logic                        s_axil_rready,
  output logic [31:0]                 s_axil_rdata,
  output logic [1:0]                  s_axil_rresp,

  // Time base
  input  logic [TIME_BITS-1:0]        tbase,

  // Scan
  input  logic                        scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0]  scan_in,
  output logic [TOP_SCAN_CHAINS-1:0]  scan_out
);

  localparam int REQUEST_BITS = PORT_FLOW_BITS + LENGTH_BITS + TIME_BITS + RATE_BITS + BOUND_BITS;
  localparam int SLOT_BITS = $clog2(QUEUE_ENTRIES);
  localparam int TOP_CHAIN_BASE = PORTS * PART_SCAN_CHAINS;

  // Channel buses
  logic [CHANNELS-1:0]                  enq_valid;
  logic [CHANNELS-1:0]                  enq_ready;
  logic [CHANNELS*FLOW_BITS-1:0]        enq_flow;
  logic [CHANNELS*LENGTH_BITS-1:0]      enq_len;

  // Crossbar
  logic [CHANNELS-1:0]                  reserve_valid;
  logic [CHANNELS*2-1:0]                reserve_port;
  logic [CHANNELS-1:0]                  reserve_grant;
  logic [CHANNELS*SLOT_BITS-1:0]        reserve_slot;
  logic [CHANNELS-1:0]                  head_waiting;
  logic [CHANNELS-1:0]                  back_waiting;
  logic [CHANNELS*2-1:0]                back_port;
  logic [CHANNELS-1:0]                  request_valid;
  logic [CHANNELS*2-1:0]                request_port;
  logic [CHANNELS*SLOT_BITS-1:0]        request_slot;
  logic [CHANNELS*REQUEST_BITS-1:0]     request_payload;
  logic [PORTS-1:0]                     port_valid;
  logic [PORTS*REQUEST_BITS-1:0]        port_payload;

  // Register port
  logic                                 request_valid_axi;
  logic                                 request_write_axi;
  logic [15:0]                          request_address_axi;
  logic [31:0]                          request_data_axi;
  logic [3:0]                           request_strobe_axi;
  logic                                 response_ack;
  logic                                 response_error;
  logic [31:0]                          response_data;
  logic                                 core_in_reset;
  logic                                 access_blocked;
  logic [CLASSES*BOUND_BITS-1:0]        bounds;
  logic                                 table_start;
  logic                                 table_write;
  logic [FLOW_BITS-1:0]                 table_flow;
  logic [31:0]                          table_data;
  logic [3:0]                           table_strobe;
  logic [CHANNELS-1:0]                  table_done;
  logic [CHANNELS*32-1:0]               table_rdata;

  // Partition buses
  logic [TIME_BITS-1:0]                 tbase_q;
  logic [PORTS*PORT_FLOW_BITS-1:0]      req_flow;
  logic [PORTS*LENGTH_BITS-1:0]         req_len;
  logic [PORTS*TIME_BITS-1:0]           req_arrival;
  logic [PORTS*RATE_BITS-1:0]           req_rate;
  logic [PORTS*BOUND_BITS-1:0]          req_bound;
  logic [PORTS-1:0]                     dep_valid;
  logic [PORTS*PORT_FLOW_BITS-1:0]      dep_flow;
  logic [PORTS*LENGTH_BITS-1:0]         dep_len;
  logic [PORTS-1:0]                     dep_ready;
  logic [PORTS-1:0]                     part_credit;
  logic [PORTS-1:0]                     credit_q;
  logic [PORTS*6-1:0]                   esort_count;
  logic [PORTS*5-1:0]                   dsort_count;
  logic [PORTS-1:0]                     event_insert;
  logic [PORTS-1:0]                     event_depart;
  logic [PORTS-1:0]                     event_drop;
  logic [PORTS-1:0]                     event_saturate;
  logic [PORTS-1:0]                     event_window;

  // Gather the channel pins
  assign enq_valid = {enq3_valid, enq2_valid, enq1_valid, enq0_valid};
  assign enq_flow = {enq3_flow, enq2_flow, enq1_flow, enq0_flow};
  assign enq_len = {enq3_len, enq2_len, enq1_len, enq0_len};
  assign enq0_ready = enq_ready[0];
  assign enq1_ready = enq_ready[1];
  assign enq2_ready = enq_ready[2];
  assign enq3_ready = enq_ready[3];

  // Register the time base
  always_ff @(posedge clk) begin
    tbase_q <= tbase;
  end

  // Enqueue channels
  for (genvar channel = 0; channel < CHANNELS; channel++) begin : g_channel
    logic                         channel_table_start;
    logic [PORT_FLOW_BITS-1:0]    channel_flow;
    logic [LENGTH_BITS-1:0]       channel_len;
    logic [TIME_BITS-1:0]         channel_arrival;
    logic [RATE_BITS-1:0]         channel_rate;
    logic [BOUND_BITS-1:0]        channel_bound;

    // Start flow-table reads in copy 0 only
    assign channel_table_start = table_start & (table_write | (channel == 0));

    tsched_enq u_enq (
      .clk             (clk),
      .rst_n           (rst_n),
      .enq_valid       (enq_valid[channel]),
      .enq_ready       (enq_ready[channel]),
      .enq_flow        (enq_flow[channel*FLOW_BITS +: FLOW_BITS]),
      .enq_len         (enq_len[channel*LENGTH_BITS +: LENGTH_BITS]),
      .arrival         (tbase_q),
      .bounds          (bounds),
      .reserve_valid   (reserve_valid[channel]),
      .reserve_port    (reserve_port[channel*2 +: 2]),
      .reserve_grant   (reserve_grant[channel]),
      .reserve_slot    (reserve_slot[channel*SLOT_BITS +: SLOT_BITS]),
      .head_waiting    (head_waiting[channel]),
      .back_waiting    (back_waiting[channel]),
      .back_port       (back_port[channel*2 +: 2]),
      .request_valid   (request_valid[channel]),
      .request_port    (request_port[channel*2 +: 2]),
      .request_slot    (request_slot[channel*SLOT_BITS +: SLOT_BITS]),
      .request_flow    (channel_flow),
      .request_len     (channel_len),
      .request_arrival (channel_arrival),
      .request_rate    (channel_rate),
      .request_bound   (channel_bound),
      .table_start     (channel_table_start),
      .table_write     (table_write),
      .table_flow      (table_flow),
      .table_data      (table_data),
      .table_strobe    (table_strobe),
      .table_done      (table_done[channel]),
      .table_rdata     (table_rdata[channel*32 +: 32])
    );

    assign request_payload[channel*REQUEST_BITS +: REQUEST_BITS] =
      {channel_flow, channel_len, channel_arrival, channel_rate, channel_bound};
  end

  // Crossbar
  tsched_xbar u_xbar (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (scan_en),
    .reserve_valid (reserve_valid),
    .reserve_port  (reserve_port),
    .reserve_grant (reserve_grant),
    .reserve_slot  (reserve_slot),
    .head_waiting  (head_waiting),
    .back_waiting  (back_waiting),
    .back_port     (back_port),
    .write_valid   (request_valid),
    .write_port    (request_port),
    .write_slot    (request_slot),
    .write_payload (request_payload),
    .port_valid    (port_valid),
    .port_payload  (port_payload)
  );

  // Register port
  tsched_axil u_axil (
    .aclk            (aclk),
    .aresetn         (aresetn),
    .s_axil_awvalid  (s_axil_awvalid),
    .s_axil_awready  (s_axil_awready),
    .s_axil_awaddr   (s_axil_awaddr),
    .s_axil_wvalid   (s_axil_wvalid),
    .s_axil_wready   (s_axil_wready),
    .s_axil_wdata    (s_axil_wdata),
    .s_axil_wstrb    (s_axil_wstrb),
    .s_axil_bvalid   (s_axil_bvalid),
    .s_axil_bready   (s_axil_bready),
    .s_axil_bresp    (s_axil_bresp),
    .s_axil_arvalid  (s_axil_arvalid),
    .s_axil_arready  (s_axil_arready),
    .s_axil_araddr   (s_axil_araddr),
    .s_axil_rvalid   (s_axil_rvalid),
    .s_axil_rready   (s_axil_rready),
    .s_axil_rdata    (s_axil_rdata),
    .s_axil_rresp    (s_axil_rresp),
    .request_valid   (request_valid_axi),
    .request_write   (request_write_axi),
    .request_address (request_address_axi),
    .request_data    (request_data_axi),
    .request_strobe  (request_strobe_axi),
    .response_ack    (response_ack),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_in_reset   (core_in_reset),
    .access_blocked  (access_blocked)
  );

  tsched_csr u_csr (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (scan_en),
    .request_valid   (request_valid_axi),
    .request_write   (request_write_axi),
    .request_address (request_address_axi),
    .request_data    (request_data_axi),
    .request_strobe  (request_strobe_axi),
    .response_ack    (response_ack),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_in_reset   (core_in_reset),
    .access_blocked  (access_blocked),
    .bounds          (bounds),
    .table_start     (table_start),
    .table_write     (table_write),
    .table_flow      (table_flow),
    .table_data      (table_data),
    .table_strobe    (table_strobe),
    .table_done      (table_done),
    .table_rdata     (table_rdata[31:0]),
    .esort_count     (esort_count),
    .dsort_count     (dsort_count),
    .event_insert    (event_insert),
    .event_depart    (event_depart),
    .event_drop      (event_drop),
    .event_saturate  (event_saturate),
    .event_window    (event_window)
  );

  // Partitions
  assign dep_ready = {dep3_ready, dep2_ready, dep1_ready, dep0_ready};

  // Split each port's request into its fields
  for (genvar port = 0; port < PORTS; port++) begin : g_port
    assign {req_flow[port*PORT_FLOW_BITS +: PORT_FLOW_BITS],
            req_len[port*LENGTH_BITS +: LENGTH_BITS],
            req_arrival[port*TIME_BITS +: TIME_BITS],
            req_rate[port*RATE_BITS +: RATE_BITS],
            req_bound[port*BOUND_BITS +: BOUND_BITS]} = port_payload[port*REQUEST_BITS +: REQUEST_BITS];
  end

  tsched_part u_port0 (
    .clk            (clk),
    .rst_n          (rst_n),
    .now_in         (tbase_q),
    .req_valid      (port_valid[0]),
    .req_flow       (req_flow[0*PORT_FLOW_BITS +: PORT_FLOW_BITS]),
    .req_len        (req_len[0*LENGTH_BITS +: LENGTH_BITS]),
    .req_arrival    (req_arrival[0*TIME_BITS +: TIME_BITS]),
    .req_rate       (req_rate[0*RATE_BITS +: RATE_BITS]),
    .req_bound      (req_bound[0*BOUND_BITS +: BOUND_BITS]),
    .dep_valid      (dep_valid[0]),
    .dep_flow       (dep_flow[0*PORT_FLOW_BITS +: PORT_FLOW_BITS]),
    .dep_len        (dep_len[0*LENGTH_BITS +: LENGTH_BITS]),
    .dep_ready      (dep_ready[0]),
    .crd_ret        (part_credit[0]),
    .esort_count    (esort_count[0*6 +: 6]),
    .dsort_count    (dsort_count[0*5 +: 5]),
    .event_insert   (event_insert[0]),
    .event_depart   (event_depart[0]),
    .event_drop     (event_drop[0]),
    .event_saturate (event_saturate[0]),
    .event_window   (event_window[0]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[0*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  tsched_part u_port1 (
    .clk            (clk),
    .rst_n          (rst_n),
    .now_in         (tbase_q),
    .req_valid      (port_valid[1]),
    .req_flow       (req_flow[1*PORT_FLOW_BITS +: PORT_FLOW_BITS]),
    .req_len        (req_len[1*LENGTH_BITS +: LENGTH_BITS]),
    .req_arrival    (req_arrival[1*TIME_BITS +: TIME_BITS]),
    .req_rate       (req_rate[1*RATE_BITS +: RATE_BITS]),
    .req_bound      (req_bound[1*BOUND_BITS +: BOUND_BITS]),
    .dep_valid      (dep_valid[1]),
    .dep_flow       (dep_flow[1*PORT_FLOW_BITS +: PORT_FLOW_BITS]),
    .dep_len        (dep_len[1*LENGTH_BITS +: LENGTH_BITS]),
    .dep_ready      (dep_ready[1]),
    .crd_ret        (part_credit[1]),
    .esort_count    (esort_count[1*6 +: 6]),
    .dsort_count    (dsort_count[1*5 +: 5]),
    .event_insert   (event_insert[1]),
    .event_depart   (event_depart[1]),
    .event_drop     (event_drop[1]),
    .event_saturate (event_saturate[1]),
    .event_window   (event_window[1]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[1*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  tsched_part u_port2 (
    .clk            (clk),
    .rst_n          (rst_n),
    .now_in         (tbase_q),
    .req_valid      (port_valid[2]),
    .req_flow       (req_flow[2*PORT_FLOW_BITS +: PORT_FLOW_BITS]),
    .req_len        (req_len[2*LENGTH_BITS +: LENGTH_BITS]),
    .req_arrival    (req_arrival[2*TIME_BITS +: TIME_BITS]),
    .req_rate       (req_rate[2*RATE_BITS +: RATE_BITS]),
    .req_bound      (req_bound[2*BOUND_BITS +: BOUND_BITS]),
    .dep_valid      (dep_valid[2]),
    .dep_flow       (dep_flow[2*PORT_FLOW_BITS +: PORT_FLOW_BITS]),
    .dep_len        (dep_len[2*LENGTH_BITS +: LENGTH_BITS]),
    .dep_ready      (dep_ready[2]),
    .crd_ret        (part_credit[2]),
    .esort_count    (esort_count[2*6 +: 6]),
    .dsort_count    (dsort_count[2*5 +: 5]),
    .event_insert   (event_insert[2]),
    .event_depart   (event_depart[2]),
    .event_drop     (event_drop[2]),
    .event_saturate (event_saturate[2]),
    .event_window   (event_window[2]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[2*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  tsched_part u_port3 (
    .clk            (clk),
    .rst_n          (rst_n),
    .now_in         (tbase_q),
    .req_valid      (port_valid[3]),
    .req_flow       (req_flow[3*PORT_FLOW_BITS +: PORT_FLOW_BITS]),
    .req_len        (req_len[3*LENGTH_BITS +: LENGTH_BITS]),
    .req_arrival    (req_arrival[3*TIME_BITS +: TIME_BITS]),
    .req_rate       (req_rate[3*RATE_BITS +: RATE_BITS]),
    .req_bound      (req_bound[3*BOUND_BITS +: BOUND_BITS]),
    .dep_valid      (dep_valid[3]),
    .dep_flow       (dep_flow[3*PORT_FLOW_BITS +: PORT_FLOW_BITS]),
    .dep_len        (dep_len[3*LENGTH_BITS +: LENGTH_BITS]),
    .dep_ready      (dep_ready[3]),
    .crd_ret        (part_credit[3]),
    .esort_count    (esort_count[3*6 +: 6]),
    .dsort_count    (dsort_count[3*5 +: 5]),
    .event_insert   (event_insert[3]),
    .event_depart   (event_depart[3]),
    .event_drop     (event_drop[3]),
    .event_saturate (event_saturate[3]),
    .event_window   (event_window[3]),
    .scan_en        (scan_en),
    .scan_in        (scan_in[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS]),
    .scan_out       (scan_out[3*PART_SCAN_CHAINS +: PART_SCAN_CHAINS])
  );

  // Re-register the credits at the north pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_q <= '0;
    end else begin
      credit_q <= part_credit;
    end
  end

  assign crd0_ret = credit_q[0];
  assign crd1_ret = credit_q[1];
  assign crd2_ret = credit_q[2];
  assign crd3_ret = credit_q[3];

  // Split the departure buses
  assign dep0_valid = dep_valid[0];
  assign dep0_flow = dep_flow[0*PORT_FLOW_BITS +: PORT_FLOW_BITS];
  assign dep0_len = dep_len[0*LENGTH_BITS +: LENGTH_BITS];
  assign dep1_valid = dep_valid[1];
  assign dep1_flow = dep_flow[1*PORT_FLOW_BITS +: PORT_FLOW_BITS];
  assign dep1_len = dep_len[1*LENGTH_BITS +: LENGTH_BITS];
  assign dep2_valid = dep_valid[2];
  assign dep2_flow = dep_flow[2*PORT_FLOW_BITS +: PORT_FLOW_BITS];
  assign dep2_len = dep_len[2*LENGTH_BITS +: LENGTH_BITS];
  assign dep3_valid = dep_valid[3];
  assign dep3_flow = dep_flow[3*PORT_FLOW_BITS +: PORT_FLOW_BITS];
  assign dep3_len = dep_len[3*LENGTH_BITS +: LENGTH_BITS];

  // Tie off the top-level chains until scan is stitched
  assign scan_out[TOP_SCAN_CHAINS-1:TOP_CHAIN_BASE] = '0;

endmodule
