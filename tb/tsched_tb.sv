// Torrent-SCHED top-level testbench
`timescale 1ns/1ps

module tsched_tb;

  localparam int MAX_PACKETS = 65536;
  localparam int HISTORY = 256;

  // Clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  real period_ns = 1.111;
  longint cycle = 0;

  // Enqueue channels
  logic [3:0] enq_valid = '0;
  logic [3:0] enq_ready;
  logic [10:0] enq_flow [4];
  logic [13:0] enq_len [4];

  // Departure ports and credits
  logic [3:0] crd_ret;
  logic [3:0] dep_valid;
  logic [8:0] dep_flow [4];
  logic [13:0] dep_len [4];
  logic [3:0] dep_ready = '1;

  // Register port
  logic s_axil_awvalid = 1'b0;
  logic s_axil_awready;
  logic [15:0] s_axil_awaddr = '0;
  logic s_axil_wvalid = 1'b0;
  logic s_axil_wready;
  logic [31:0] s_axil_wdata = '0;
  logic [3:0] s_axil_wstrb = '0;
  logic s_axil_bvalid;
  logic s_axil_bready = 1'b0;
  logic [1:0] s_axil_bresp;
  logic s_axil_arvalid = 1'b0;
  logic s_axil_arready;
  logic [15:0] s_axil_araddr = '0;
  logic s_axil_rvalid;
  logic s_axil_rready = 1'b0;
  logic [31:0] s_axil_rdata;
  logic [1:0] s_axil_rresp;

  // Time base and scan
  logic [19:0] tbase = '0;
  logic scan_en = 1'b0;
  logic [30:0] scan_in = '0;
  logic [30:0] scan_out;

  tsched_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .aclk(aclk),
    .aresetn(aresetn),
    .enq0_valid(enq_valid[0]), .enq0_ready(enq_ready[0]), .enq0_flow(enq_flow[0]), .enq0_len(enq_len[0]),
    .enq1_valid(enq_valid[1]), .enq1_ready(enq_ready[1]), .enq1_flow(enq_flow[1]), .enq1_len(enq_len[1]),
    .enq2_valid(enq_valid[2]), .enq2_ready(enq_ready[2]), .enq2_flow(enq_flow[2]), .enq2_len(enq_len[2]),
    .enq3_valid(enq_valid[3]), .enq3_ready(enq_ready[3]), .enq3_flow(enq_flow[3]), .enq3_len(enq_len[3]),
    .crd0_ret(crd_ret[0]), .crd1_ret(crd_ret[1]), .crd2_ret(crd_ret[2]), .crd3_ret(crd_ret[3]),
    .dep0_valid(dep_valid[0]), .dep0_flow(dep_flow[0]), .dep0_len(dep_len[0]), .dep0_ready(dep_ready[0]),
    .dep1_valid(dep_valid[1]), .dep1_flow(dep_flow[1]), .dep1_len(dep_len[1]), .dep1_ready(dep_ready[1]),
    .dep2_valid(dep_valid[2]), .dep2_flow(dep_flow[2]), .dep2_len(dep_len[2]), .dep2_ready(dep_ready[2]),
    .dep3_valid(dep_valid[3]), .dep3_flow(dep_flow[3]), .dep3_len(dep_len[3]), .dep3_ready(dep_ready[3]),
    .s_axil_awvalid(s_axil_awvalid), .s_axil_awready(s_axil_awready), .s_axil_awaddr(s_axil_awaddr),
    .s_axil_wvalid(s_axil_wvalid), .s_axil_wready(s_axil_wready), .s_axil_wdata(s_axil_wdata),
    .s_axil_wstrb(s_axil_wstrb), .s_axil_bvalid(s_axil_bvalid), .s_axil_bready(s_axil_bready),
    .s_axil_bresp(s_axil_bresp), .s_axil_arvalid(s_axil_arvalid), .s_axil_arready(s_axil_arready),
    .s_axil_araddr(s_axil_araddr), .s_axil_rvalid(s_axil_rvalid), .s_axil_rready(s_axil_rready),
    .s_axil_rdata(s_axil_rdata), .s_axil_rresp(s_axil_rresp),
    .tbase(tbase),
    .scan_en(scan_en), .scan_in(scan_in), .scan_out(scan_out)
  );

  // Run selection
  string test_name = "workload";
  int slots = 40;
  int entries_per_bank = 10;
  bit measuring = 1'b0;
  bit traffic_on = 1'b0;

  // Stop on the first failure
  task automatic fail(input string reason);
    $display("BENCH FAIL: %s (cycle %0d, tbase %0d)", reason, cycle, tbase);
    $finish;
  endtask

  // Generate clk and aclk with coincident rising edges
  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    forever begin
      #(period_ns / 2.0);
      clk = 1'b1;
      aclk = ~aclk;
      #(period_ns / 2.0);
      clk = 1'b0;
    end
  end

  // Stop a run that hangs
  longint watchdog_cycles = 400000;
  always @(posedge clk) begin
    cycle <= cycle + 1;
    if (cycle > watchdog_cycles) begin
      fail("watchdog expired");
    end
  end

  // Time base: real time, held, or fast-forwarded
  bit time_held = 1'b0;
  longint time_target = 0;
  longint time_absolute = 0;
  longint tbase_absolute = 0;
  real time_fraction = 0.0;

  always @(negedge clk) begin
    if (time_absolute < time_target) begin
      // Step at most 2^12 ticks per cycle
      if (time_target - time_absolute > 4096) begin
        time_absolute = time_absolute + 4096;
      end else begin
        time_absolute = time_target;
      end
    end else if (!time_held) begin
      time_fraction = time_fraction + period_ns;
      while (time_fraction >= 4.0) begin
        time_fraction = time_fraction - 4.0;
        time_absolute = time_absolute + 1;
      end
      time_target = time_absolute;
    end
    tbase <= time_absolute[19:0];
    tbase_absolute <= time_absolute;
  end

  // Start moving the time base forward to a 20-bit value, then hold it
  task automatic time_start(input int value);
    longint distance;
    time_held = 1'b1;
    @(negedge clk);
    distance = (longint'(value) - longint'(time_absolute[19:0])) & 64'hFFFFF;
    time_target = time_absolute + distance;
  endtask

  // Move the time base forward to a 20-bit value and hold it
  task automatic time_to(input int value);
    time_start(value);
    while (time_absolute != time_target) @(posedge clk);
    repeat (3) @(posedge clk);
  endtask

  // Flow table, bounds and flow state copies for the bench's own model
  logic [31:0] table_copy [2048];
  logic [17:0] bound_copy [16];
  logic [37:0] state_next [2048];
  bit state_valid [2048];
  int saturations [4];
  logic [2:0] error_bits [4];

  function automatic bit earlier20(input logic [19:0] a, input logic [19:0] b);
    logic [19:0] difference;
    difference = a - b;
    return difference[19];
  endfunction

  // Compute E_key and D of one packet and update the flow state
  task automatic model_compute(input int flow, input int length, input logic [19:0] arrival,
                               output logic [19:0] key, output logic [19:0] deadline);
    logic [27:0] rate;
    logic [3:0] delay_class;
    logic [41:0] product;
    logic [37:0] increment;
    logic [37:0] arrival_fixed;
    logic [37:0] eligible;
    logic [37:0] difference;
    logic [19:0] distance;
    int port;
    port = flow >> 9;
    rate = table_copy[flow][27:0];
    delay_class = table_copy[flow][31:28];
    arrival_fixed = {arrival, 18'd0};
    eligible = arrival_fixed;
    difference = arrival_fixed - state_next[flow];
    if (state_valid[flow] && difference[37]) begin
      eligible = state_next[flow];
      distance = state_next[flow][37:18] - arrival;
      if (distance >= 20'd262144) begin
        eligible = {arrival + 20'd262143, 18'd0};
        error_bits[port][2] = 1'b1;
      end
    end
    product = 42'(length) * 42'(rate);
    if (product[41:18] >= 24'd262144) begin
      increment = {20'd262143, 18'd0};
      error_bits[port][1] = 1'b1;
      if (saturations[port] < 65535) saturations[port] = saturations[port] + 1;
    end else begin
      increment = product[37:0];
    end
    key = eligible[37:18] + ((eligible[17:0] != 0) ? 20'd1 : 20'd0);
    deadline = key + 20'(bound_copy[delay_class]);
    state_next[flow] = eligible + increment;
    state_valid[flow] = 1'b1;
  endtask

  // Packet records and scoreboard
  int packet_count = 0;
  int packet_port [MAX_PACKETS];
  int packet_flow [MAX_PACKETS];
  int packet_length [MAX_PACKETS];
  logic [19:0] packet_key [MAX_PACKETS];
  logic [19:0] packet_deadline [MAX_PACKETS];
  longint packet_key_absolute [MAX_PACKETS];
  bit packet_key_known [MAX_PACKETS];
  bit packet_deadline_known [MAX_PACKETS];
  longint packet_edge [MAX_PACKETS];
  int packet_state [MAX_PACKETS];
  int case_packet [4096];

  // Waiting and departed packets per port
  // Keep each list as an array with a count, because Icarus 13 has no arrays of queues.
  int waiting [4][MAX_PACKETS];
  int waiting_count [4];
  int departure_log [4][MAX_PACKETS];
  int departure_log_count [4];

  // Manager and bench counters per port
  int credits [4];
  int inserted [4];
  int departed [4];
  int credit_pulses [4];
  int outstanding [4];
  longint calm_cycles [4];
  logic [19:0] tbase_history [HISTORY];
  longint absolute_history [HISTORY];

  // Request presented on each channel
  bit request_known [4];
  bit request_drop [4];
  int request_case [4];
  logic [19:0] request_key [4];
  logic [19:0] request_deadline [4];
  bit handshake_seen [4];
  longint uncertain_until = -1;

  // Cycles each presented request has waited for its handshake
  int request_wait [4];

  // Edge samples
  logic rst_n_seen = 1'b0;
  logic [7:0] rst_n_history = '0;
  longint reset_end_edge = -1;
  logic [3:0] dep_valid_seen = '0;
  longint probe_edge [4];
  int insert_cycles = -1;

  // Window for the departure figure
  longint streak = 0;
  int window_departures [4];
  int departures_per_kcycle = -1;

  initial begin
    for (int index = 0; index < 4; index++) begin
      enq_flow[index] = '0;
      enq_len[index] = '0;
      probe_edge[index] = -1;
      credits[index] = 0;
      inserted[index] = 0;
      departed[index] = 0;
      credit_pulses[index] = 0;
      outstanding[index] = 0;
      calm_cycles[index] = 0;
      window_departures[index] = 0;
      saturations[index] = 0;
      waiting_count[index] = 0;
      departure_log_count[index] = 0;
      error_bits[index] = '0;
      request_known[index] = 1'b0;
      request_drop[index] = 1'b0;
      request_case[index] = -1;
      handshake_seen[index] = 1'b1;
      request_wait[index] = 0;
    end
    for (int index = 0; index < HISTORY; index++) begin
      tbase_history[index] = '0;
      absolute_history[index] = 0;
    end
    for (int index = 0; index < 4096; index++) case_packet[index] = -1;
    for (int index = 0; index < 2048; index++) begin
      table_copy[index] = '0;
      state_valid[index] = 1'b0;
      state_next[index] = '0;
    end
    for (int index = 0; index < 16; index++) bound_copy[index] = '0;
  end

  function automatic logic [19:0] history_at(input int back);
    return tbase_history[int'((cycle - back) % HISTORY)];
  endfunction

  function automatic longint absolute_at(input int back);
    return absolute_history[int'((cycle - back) % HISTORY)];
  endfunction

  // Forget every packet inside the block at a core reset
  task automatic core_reset_bookkeeping();
    for (int port = 0; port < 4; port++) begin
      for (int index = 0; index < waiting_count[port]; index++) packet_state[waiting[port][index]] = 3;
      waiting_count[port] = 0;
      credits[port] = slots;
      inserted[port] = 0;
      departed[port] = 0;
      credit_pulses[port] = 0;
      outstanding[port] = 0;
      saturations[port] = 0;
      error_bits[port] = '0;
      probe_edge[port] = -1;
    end
    for (int index = 0; index < 2048; index++) state_valid[index] = 1'b0;
    for (int index = 0; index < 16; index++) bound_copy[index] = '0;
  endtask

  // Check one departure against the waiting packets of its port
  task automatic take_departure(input int port);
    int found;
    int packet;
    found = -1;
    for (int index = 0; index < waiting_count[port]; index++) begin
      packet = waiting[port][index];
      if (found < 0 && packet_flow[packet] == int'(dep_flow[port]) && packet_length[packet] == int'(dep_len[port])) begin
        found = index;
      end
    end
    if (found < 0) begin
      fail($sformatf("port %0d departed flow %0d length %0d that was never enqueued or already left",
                     port, dep_flow[port], dep_len[port]));
    end
    packet = waiting[port][found];
    if (packet_state[packet] == 2) begin
      fail($sformatf("port %0d departed packet %0d that had no credit and must be dropped", port, packet));
    end

    // Check the eligible time against the time base of three edges back
    if (packet_key_known[packet] && absolute_at(3) < packet_key_absolute[packet]) begin
      fail($sformatf("port %0d packet %0d (flow %0d) departed at tbase %0d before its eligible time %0d",
                     port, packet, packet_flow[packet], history_at(3), packet_key[packet]));
    end

    // Check deadline order once the port has been quiet
    if (packet_deadline_known[packet] && calm_cycles[port] > 200) begin
      for (int index = 0; index < waiting_count[port]; index++) begin
        int other;
        other = waiting[port][index];
        if (other != packet && packet_state[other] == 0 && packet_deadline_known[other] && packet_key_known[other]
            && packet_edge[other] < cycle - 60 && absolute_at(40) >= packet_key_absolute[other]
            && earlier20(packet_deadline[other], packet_deadline[packet])) begin
          fail($sformatf("port %0d packet %0d (D %0d) departed while packet %0d (D %0d) waited eligible",
                         port, packet, packet_deadline[packet], other, packet_deadline[other]));
        end
      end
    end

    // Move the packet from the waiting list to the log
    for (int index = found; index < waiting_count[port] - 1; index++) waiting[port][index] = waiting[port][index + 1];
    waiting_count[port]--;
    packet_state[packet] = 1;
    departure_log[port][departure_log_count[port]] = packet;
    departure_log_count[port]++;
    departed[port]++;
    outstanding[port]--;
  endtask

  // Record a handshake on one channel
  task automatic take_handshake(input int channel);
    int packet;
    int port;
    int flow;
    logic [19:0] key;
    logic [19:0] deadline;
    packet = packet_count;
    packet_count++;
    flow = int'(enq_flow[channel]);
    port = flow >> 9;
    packet_port[packet] = port;
    packet_flow[packet] = flow & 511;
    packet_length[packet] = int'(enq_len[channel]);
    packet_edge[packet] = cycle;
    packet_state[packet] = request_drop[channel] ? 2 : 0;
    if (request_known[channel]) begin
      packet_key[packet] = request_key[channel];
      packet_deadline[packet] = request_deadline[channel];
      packet_key_known[packet] = request_case[channel] >= 0 && !request_drop[channel];
      packet_deadline_known[packet] = packet_key_known[packet];
      if (request_case[channel] >= 0) case_packet[request_case[channel]] = packet;
    end else begin
      model_compute(flow, int'(enq_len[channel]), history_at(1), key, deadline);
      packet_key[packet] = key;
      packet_deadline[packet] = deadline;
      packet_key_known[packet] = 1'b1;
      packet_deadline_known[packet] = cycle > uncertain_until;
    end
    packet_key_absolute[packet] = absolute_at(1) + longint'(20'(packet_key[packet] - history_at(1)));
    if (!request_drop[channel]) begin
      waiting[port][waiting_count[port]] = packet;
      waiting_count[port]++;
      inserted[port]++;
      outstanding[port]++;
    end

    // Start a latency probe on an empty port
    if (outstanding[port] == 1 && !request_drop[channel] && packet_key_known[packet]
        && packet_key_absolute[packet] <= absolute_at(1)) begin
      probe_edge[port] = cycle;
    end else begin
      probe_edge[port] = -1;
    end
    handshake_seen[channel] = 1'b1;
  endtask

  // Sample every interface at each clk edge
  always @(posedge clk) begin
    int departures_now [4];
    tbase_history[int'(cycle % HISTORY)] = tbase;
    absolute_history[int'(cycle % HISTORY)] = tbase_absolute;
    rst_n_history = {rst_n_history[6:0], rst_n};
    if (rst_n_history[0] && !rst_n_history[1]) reset_end_edge = cycle;

    // Check outputs held by the core reset
    if (rst_n_history[1] == 1'b0 && reset_end_edge >= 0) begin
      if (enq_ready !== 4'b0) fail("enq_ready high or unknown while rst_n is low");
      if (dep_valid !== 4'b0) fail("dep_valid high or unknown while rst_n is low");
      if (crd_ret !== 4'b0) fail("crd_ret pulsed or unknown while rst_n is low");
    end

    // Check ready in the first cycle after reset
    if (reset_end_edge >= 0 && cycle == reset_end_edge + 1 && enq_ready !== 4'hF) begin
      fail($sformatf("enq_ready %b in the first cycle after rst_n rose", enq_ready));
    end

    // Check control outputs for unknown values
    // Test each output alone, because Icarus 13 keeps $isunknown of a concatenation at 1 once it has seen X.
    if (reset_end_edge >= 0 && cycle > reset_end_edge) begin
      if ($isunknown(enq_ready) || $isunknown(dep_valid) || $isunknown(crd_ret) || $isunknown(s_axil_awready)
          || $isunknown(s_axil_wready) || $isunknown(s_axil_bvalid) || $isunknown(s_axil_arready)
          || $isunknown(s_axil_rvalid)) begin
        fail("control output unknown after reset");
      end
    end
    for (int port = 0; port < 4; port++) departures_now[port] = 0;
    if (rst_n) begin
      // Take handshakes
      for (int channel = 0; channel < 4; channel++) begin
        if (enq_valid[channel] && enq_ready[channel]) take_handshake(channel);
      end

      // Check that round robin serves every channel
      // A port queue takes one request a cycle and grants its free slots in turn, so a
      // request that holds a credit waits a few cycles at most, even with all four
      // channels on one port.
      for (int channel = 0; channel < 4; channel++) begin
        if (enq_valid[channel] && !enq_ready[channel]) request_wait[channel]++;
        else request_wait[channel] = 0;
        if (request_wait[channel] > 32) fail($sformatf("channel %0d not served for 32 cycles", channel));
      end

      // Take departures
      for (int port = 0; port < 4; port++) begin
        if (dep_valid[port] && dep_ready[port]) begin
          take_departure(port);
          departures_now[port] = 1;
        end
      end

      // Count credits
      for (int port = 0; port < 4; port++) begin
        if (crd_ret[port]) begin
          credits[port]++;
          credit_pulses[port]++;
          if (credits[port] > slots) fail($sformatf("port %0d returned more credits than slots", port));
          if (credit_pulses[port] > inserted[port]) fail($sformatf("port %0d credit without an insertion", port));
        end
        if (departed[port] > credit_pulses[port] + 3) begin
          fail($sformatf("port %0d departed %0d packets but returned %0d credits", port, departed[port],
                         credit_pulses[port]));
        end
      end

      // Measure insertion latency on an empty port
      for (int port = 0; port < 4; port++) begin
        if (probe_edge[port] >= 0 && !dep_ready[port]) probe_edge[port] = -1;
        if (probe_edge[port] >= 0 && dep_valid[port] && !dep_valid_seen[port]) begin
          int latency;
          latency = int'(cycle - 1 - probe_edge[port] - 2);
          if (latency > insert_cycles) insert_cycles = latency;
          probe_edge[port] = -1;
        end
      end

      // Track quiet ports for the deadline order check
      for (int port = 0; port < 4; port++) begin
        if (outstanding[port] > 20) calm_cycles[port] = 0;
        else calm_cycles[port]++;
      end

      // Count departures in windows with every port busy and ready
      if (measuring && outstanding[0] > 0 && outstanding[1] > 0 && outstanding[2] > 0 && outstanding[3] > 0
          && dep_ready == 4'hF) begin
        streak++;
        for (int port = 0; port < 4; port++) window_departures[port] += departures_now[port];
        if (streak == 1000) begin
          int smallest;
          smallest = window_departures[0];
          for (int port = 1; port < 4; port++) begin
            if (window_departures[port] < smallest) smallest = window_departures[port];
          end
          if (departures_per_kcycle < 0 || smallest < departures_per_kcycle) departures_per_kcycle = smallest;
          streak = 0;
          for (int port = 0; port < 4; port++) window_departures[port] = 0;
        end
      end else begin
        streak = 0;
        for (int port = 0; port < 4; port++) window_departures[port] = 0;
      end
    end
    dep_valid_seen = dep_valid;
  end

  // Enqueue drivers
  // Present one request and wait for its handshake
  task automatic enqueue(input int channel, input int flow, input int length, input bit known,
                         input int case_ident, input logic [19:0] key, input logic [19:0] deadline,
                         input bit without_credit);
    int port;
    int waited;
    port = flow >> 9;
    waited = 0;
    if (clk) @(negedge clk);
    while (!without_credit && credits[port] <= 0) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) fail($sformatf("no credit returned on port %0d", port));
    end
    if (!without_credit) credits[port]--;
    request_known[channel] = known;
    request_case[channel] = case_ident;
    request_key[channel] = key;
    request_deadline[channel] = deadline;
    request_drop[channel] = without_credit;
    handshake_seen[channel] = 1'b0;
    enq_flow[channel] = 11'(flow);
    enq_len[channel] = 14'(length);
    enq_valid[channel] = 1'b1;
    waited = 0;
    while (!handshake_seen[channel]) begin
      @(negedge clk);
      waited++;
      if (waited > 20000) fail($sformatf("channel %0d never ready", channel));
    end
    enq_valid[channel] = 1'b0;
  endtask

  // Register port master and protocol checks
  int writes_open = 0;
  longint write_accept_edge = 0;
  longint read_accept_edge = 0;
  int reads_open = 0;
  logic bvalid_held = 1'b0;
  logic rvalid_held = 1'b0;
  logic [1:0] bresp_held;
  logic [31:0] rdata_held;
  logic [1:0] rresp_held;
  logic aresetn_seen = 1'b0;
  logic aclk_started = 1'b0;
  logic [3:0] core_reset_seen = '1;

  always @(posedge aclk) begin
    // Check that every output is low after an aresetn edge
    if (!aresetn_seen) begin
      if (aclk_started && (s_axil_awready || s_axil_wready || s_axil_bvalid || s_axil_arready || s_axil_rvalid
          || s_axil_bresp != 0 || s_axil_rresp != 0 || s_axil_rdata != 0)) begin
        fail("AXI output high while aresetn is low");
      end
      writes_open = 0;
      reads_open = 0;
    end else begin
      // Hold responses until accepted
      if (bvalid_held && (!s_axil_bvalid || s_axil_bresp != bresp_held)) fail("BVALID or BRESP changed before BREADY");
      if (rvalid_held && (!s_axil_rvalid || s_axil_rdata != rdata_held || s_axil_rresp != rresp_held)) begin
        fail("RVALID, RDATA or RRESP changed before RREADY");
      end

      // Refuse transfers while the core is in reset
      if (core_reset_seen == 4'b0 && (s_axil_awready || s_axil_wready || s_axil_arready)) begin
        fail("AXI ready high while rst_n is low");
      end

      // Accept a write with both channels together
      if ((s_axil_awvalid && s_axil_awready) != (s_axil_wvalid && s_axil_wready)) begin
        fail("AW and W accepted in different cycles");
      end
      if (s_axil_awvalid && s_axil_awready) begin
        writes_open++;
        write_accept_edge = cycle;
      end
      if (s_axil_arvalid && s_axil_arready) begin
        reads_open++;
        read_accept_edge = cycle;
      end
      if (s_axil_bvalid && s_axil_bready) begin
        if (writes_open <= 0) fail("BVALID without a write");
        writes_open--;
      end
      if (s_axil_rvalid && s_axil_rready) begin
        if (reads_open <= 0) fail("RVALID without a read");
        if (s_axil_rresp != 0 && s_axil_rdata != 0) fail("RDATA not zero with an error response");
        reads_open--;
      end
      if (writes_open + reads_open > 1) fail("more than one AXI transaction accepted");
    end
    bvalid_held = aresetn && s_axil_bvalid && !s_axil_bready;
    rvalid_held = aresetn && s_axil_rvalid && !s_axil_rready;
    bresp_held = s_axil_bresp;
    rdata_held = s_axil_rdata;
    rresp_held = s_axil_rresp;
    aresetn_seen = aresetn;
    aclk_started = 1'b1;
  end

  // Keep the core reset of the last clk edges for the AXI checks
  // A ready seen at an edge was driven through the cycle before it, so it must be low when
  // either of the two edges before sampled rst_n low.
  always @(posedge clk) begin
    if (core_reset_seen[1:0] != 2'b11 && (s_axil_awready === 1'b1 || s_axil_wready === 1'b1
        || s_axil_arready === 1'b1)) begin
      fail("AXI ready high while rst_n is low or in the core cycle after");
    end
    core_reset_seen = {core_reset_seen[2:0], rst_n};
  end

  bit axi_abort = 1'b0;
  bit side_done = 1'b0;

  // Write one register; resp is 3 when aresetn cut the access
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] resp);
    int waited;
    @(posedge aclk);
    @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = strobe;
    s_axil_bready = 1'b1;
    resp = 2'd3;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn || axi_abort) begin
        @(negedge clk);
        s_axil_awvalid = 1'b0;
        s_axil_wvalid = 1'b0;
        return;
      end
      if (s_axil_awready && s_axil_wready) break;
      waited++;
      if (waited > 5000) fail($sformatf("write to %h never accepted", address));
    end
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn || axi_abort) return;
      if (s_axil_bvalid) break;
      waited++;
      if (waited > 5000) fail($sformatf("write to %h never answered", address));
    end
    resp = s_axil_bresp;
    @(negedge clk);
    s_axil_bready = 1'b0;
  endtask

  // Read one register; resp is 3 when aresetn cut the access
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    int delay;
    @(posedge aclk);
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b0;
    resp = 2'd3;
    data = '0;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn || axi_abort) begin
        @(negedge clk);
        s_axil_arvalid = 1'b0;
        return;
      end
      if (s_axil_arready) break;
      waited++;
      if (waited > 5000) fail($sformatf("read of %h never accepted", address));
    end
    @(negedge clk);
    s_axil_arvalid = 1'b0;

    // Hold RREADY low for a while to test the held response
    delay = address[2] ? 2 : 0;
    repeat (delay) @(posedge aclk);
    @(negedge clk);
    s_axil_rready = 1'b1;
    waited = 0;
    forever begin
      @(posedge aclk);
      if (!aresetn || axi_abort) return;
      if (s_axil_rvalid) break;
      waited++;
      if (waited > 5000) fail($sformatf("read of %h never answered", address));
    end
    data = s_axil_rdata;
    resp = s_axil_rresp;
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  // Write and expect a response
  task automatic write_expect(input logic [15:0] address, input logic [31:0] data, input logic [3:0] strobe,
                              input logic [1:0] expected);
    logic [1:0] resp;
    axi_write(address, data, strobe, resp);
    if (resp != expected) fail($sformatf("write %h -> %h: response %0d, expected %0d", address, data, resp, expected));

    // Keep the bench copies in step
    if (resp == 0 && address >= 16'h0040 && address < 16'h0080) begin
      for (int index = 0; index < 3; index++) begin
        if (strobe[index]) bound_copy[address[5:2]][index * 8 +: 8] = 8'(data >> (index * 8));
      end
    end
    if (resp == 0 && address >= 16'h8000 && address < 16'hA000) begin
      for (int index = 0; index < 4; index++) begin
        if (strobe[index]) table_copy[address[12:2]][index * 8 +: 8] = data[index * 8 +: 8];
      end
    end
  endtask

  // Read and compare under a mask
  task automatic read_expect(input logic [15:0] address, input logic [31:0] expected, input logic [31:0] mask,
                             input logic [1:0] expected_resp);
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(address, data, resp);
    if (resp != expected_resp) fail($sformatf("read %h: response %0d, expected %0d", address, resp, expected_resp));
    if ((data & mask) != (expected & mask)) begin
      fail($sformatf("read %h: %h, expected %h under mask %h", address, data, expected, mask));
    end
  endtask

  // Compare the counters and occupancy of every port with the bench
  task automatic check_counts(input bit drained);
    for (int port = 0; port < 4; port++) begin
      read_expect(16'h0108 + 16'(port * 32), 32'(inserted[port]), '1, 0);
      read_expect(16'h010C + 16'(port * 32), 32'(departed[port]), '1, 0);
      if (drained) read_expect(16'h0100 + 16'(port * 32), 0, '1, 0);
    end
    $display("counts: inserted %0d %0d %0d %0d departed %0d %0d %0d %0d", inserted[0], inserted[1], inserted[2],
             inserted[3], departed[0], departed[1], departed[2], departed[3]);
  endtask

  // Check sticky errors and saturation counts of the bench's model
  task automatic check_errors();
    for (int port = 0; port < 4; port++) begin
      read_expect(16'h0104 + 16'(port * 32), 32'(error_bits[port]), '1, 0);
      read_expect(16'h0110 + 16'(port * 32), 32'(saturations[port]), '1, 0);
    end
  endtask

  // Wait until every packet has left and every credit is back
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (outstanding[0] + outstanding[1] + outstanding[2] + outstanding[3] > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int port = 0; port < 4; port++) begin
          if (waiting_count[port] > 0) begin
            int packet;
            packet = waiting[port][0];
            fail($sformatf("port %0d: %0d packets never departed, first %0d (flow %0d length %0d E %0d D %0d)",
                           port, waiting_count[port], packet, packet_flow[packet], packet_length[packet],
                           packet_key[packet], packet_deadline[packet]));
          end
        end
      end
    end
    repeat (30) @(posedge clk);
    for (int port = 0; port < 4; port++) begin
      if (credits[port] != slots) fail($sformatf("port %0d holds %0d credits after draining, expected %0d", port,
                                                  credits[port], slots));
    end
  endtask

  // Resets
  task automatic pulse_core_reset(input int cycles);
    @(negedge clk);
    traffic_on = 1'b0;
    rst_n = 1'b0;
    enq_valid = '0;
    for (int channel = 0; channel < 4; channel++) handshake_seen[channel] = 1'b1;
    repeat (cycles) @(negedge clk);
    core_reset_bookkeeping();
    rst_n = 1'b1;
  endtask

  task automatic read_identification();
    logic [31:0] data;
    logic [1:0] resp;
    axi_read(16'h0000, data, resp);
    if (resp != 0 || data[31:8] != 24'h75C401) fail($sformatf("ID register %h", data));
    if (data[7:0] < 8 || data[7:0] > 11) fail($sformatf("ENTRIES_PER_BANK %0d outside 8 to 11", data[7:0]));
    entries_per_bank = int'(data[7:0]);
    slots = 4 * entries_per_bank;
    for (int port = 0; port < 4; port++) credits[port] = slots;
    $display("ID %h: %0d entries per bank, %0d slots", data, entries_per_bank, slots);
  endtask

  // Directed cases from the generator
  task automatic case_check();
    int waited;
    bit due;
    repeat (24) @(posedge clk);
    waited = 0;
    forever begin
      due = 1'b0;
      for (int port = 0; port < 4; port++) begin
        for (int index = 0; index < waiting_count[port]; index++) begin
          int packet;
          packet = waiting[port][index];
          if (dep_ready[port] && packet_key_known[packet] && tbase_absolute >= packet_key_absolute[packet]) due = 1'b1;
        end
      end
      if (!due) break;
      @(posedge clk);
      waited++;
      if (waited > 300) begin
        for (int port = 0; port < 4; port++) begin
          for (int index = 0; index < waiting_count[port]; index++) begin
            int packet;
            packet = waiting[port][index];
            if (dep_ready[port] && packet_key_known[packet] && tbase_absolute >= packet_key_absolute[packet]) begin
              fail($sformatf("port %0d packet %0d (flow %0d length %0d) with eligible time %0d not departed at tbase %0d",
                             port, packet, packet_flow[packet], packet_length[packet], packet_key[packet], tbase));
            end
          end
        end
      end
    end
  endtask

  task automatic run_case(input string name);
    int file;
    int code;
    int values [8];
    logic [8*16-1:0] word;
    logic [8*200-1:0] rest;
    string path;
    int steps;
    path = {"tests/cases/", name, ".txt"};
    file = $fopen(path, "r");
    if (file == 0) fail({"cannot open ", path});
    steps = 0;
    forever begin
      code = $fscanf(file, "%s", word);
      if (code != 1) fail({"case file ended without end: ", path});
      steps++;
      if (word[7:0] == "#" || word[15:0] == "# ") begin
        code = $fgets(rest, file);
      end else if (word == "end") begin
        break;
      end else if (word == "time") begin
        code = $fscanf(file, "%d", values[0]);
        repeat (16) @(posedge clk);
        time_to(values[0]);
      end else if (word == "step") begin
        code = $fscanf(file, "%d", values[0]);
        time_start(values[0]);
      end else if (word == "flow") begin
        code = $fscanf(file, "%d %d %d", values[0], values[1], values[2]);
        write_expect(16'h8000 + 16'(values[0] * 4), {4'(values[2]), 28'(values[1])}, 4'hF, 0);
      end else if (word == "bound") begin
        code = $fscanf(file, "%d %d", values[0], values[1]);
        write_expect(16'h0040 + 16'(values[0] * 4), 32'(values[1]), 4'hF, 0);
      end else if (word == "ready") begin
        code = $fscanf(file, "%d %d", values[0], values[1]);
        @(negedge clk);
        dep_ready[values[0]] = values[1][0];
      end else if (word == "enq") begin
        code = $fscanf(file, "%d %d %d %d %d %d", values[0], values[1], values[2], values[3], values[4], values[5]);
        enqueue(values[1], values[2], values[3], 1'b1, values[0], 20'(values[4]), 20'(values[5]), 1'b0);
      end else if (word == "enqx") begin
        code = $fscanf(file, "%d %d %d %d", values[0], values[1], values[2], values[3]);
        enqueue(values[1], values[2], values[3], 1'b1, values[0], 20'hFFFFF, 20'hFFFFF, 1'b1);
      end else if (word == "fill") begin
        int added;
        int quiet;
        code = $fscanf(file, "%d %d %d %d", values[0], values[1], values[2], values[3]);
        added = 0;
        quiet = 0;
        while (quiet < 60) begin
          if (credits[values[2] >> 9] > 0) begin
            enqueue(values[1], values[2], values[3] + added, 1'b1, -1, 20'hFFFFF, 20'hFFFFF, 1'b0);
            added++;
            quiet = 0;
          end else begin
            @(posedge clk);
            quiet++;
          end
        end
        $display("fill: %0d packets held on port %0d", added, values[2] >> 9);
        read_expect(16'h0100 + 16'((values[2] >> 9) * 32), 32'((24 << 8) | slots), '1, 0);
      end else if (word == "wait") begin
        code = $fscanf(file, "%d", values[0]);
        repeat (values[0]) @(posedge clk);
      end else if (word == "check") begin
        case_check();
      end else if (word == "mark") begin
        code = $fscanf(file, "%d", values[0]);
        departure_log_count[values[0]] = 0;
      end else if (word == "order") begin
        int waited;
        code = $fscanf(file, "%d %d", values[0], values[1]);
        waited = 0;
        while (departure_log_count[values[0]] < values[1]) begin
          @(posedge clk);
          waited++;
          if (waited > 5000) fail($sformatf("port %0d: %0d of %0d ordered departures", values[0],
                                            departure_log_count[values[0]], values[1]));
        end
        for (int index = 0; index < values[1]; index++) begin
          code = $fscanf(file, "%d", values[2]);
          if (departure_log[values[0]][index] != case_packet[values[2]]) begin
            fail($sformatf("port %0d departure %0d was case packet %0d, expected %0d", values[0], index,
                           find_case(departure_log[values[0]][index]), values[2]));
          end
        end
        $display("order on port %0d: %0d departures as expected", values[0], values[1]);
      end else if (word == "reg") begin
        code = $fscanf(file, "%d %d %d %d", values[0], values[1], values[2], values[3]);
        read_expect(16'(values[0]), 32'(values[1]), 32'(values[2]), 2'(values[3]));
      end else if (word == "regw") begin
        code = $fscanf(file, "%d %d %d %d", values[0], values[1], values[2], values[3]);
        write_expect(16'(values[0]), 32'(values[1]), 4'(values[2]), 2'(values[3]));
      end else if (word == "drain") begin
        drain(20000);
      end else if (word == "counts") begin
        check_counts(1'b1);
      end else if (word == "clear") begin
        for (int port = 0; port < 4; port++) begin
          inserted[port] = 0;
          departed[port] = 0;
          credit_pulses[port] = 0;
        end
      end else begin
        fail($sformatf("unknown case command %s", word));
      end
      if (steps % 100 == 0) $display("case %s: %0d commands, tbase %0d", name, steps, tbase);
    end
    $fclose(file);
    $display("case %s: done after %0d commands", name, steps);
  endtask

  function automatic int find_case(input int packet);
    for (int index = 0; index < 4096; index++) begin
      if (case_packet[index] == packet) return index;
    end
    return -1;
  endfunction

  // Random traffic
  int pattern = 0;
  int hot_port = 0;
  int enqueue_percent = 100;
  int ready_percent = 100;
  bit ready_random = 1'b0;
  int seed = 1;

  // Flow of channel c on port p, k in 0..3, spread over the state SRAMs
  function automatic int traffic_flow(input int port, input int channel, input int index);
    return (port << 9) | (index << 7) | (((5 * index + 1) & 31) << 2) | channel;
  endfunction

  // Write entries for every traffic flow
  task automatic setup_traffic(input int regulated_percent, input int fastest);
    for (int index = 0; index < 16; index++) begin
      write_expect(16'h0040 + 16'(index * 4), 32'($urandom_range(4000, 0)), 4'hF, 0);
    end
    for (int port = 0; port < 4; port++) begin
      for (int channel = 0; channel < 4; channel++) begin
        for (int index = 0; index < 4; index++) begin
          logic [27:0] rate;
          rate = ($urandom_range(99, 0) < regulated_percent) ? 28'($urandom_range(fastest, 1)) : 28'd0;
          write_expect(16'h8000 + 16'(traffic_flow(port, channel, index) * 4),
                       {4'($urandom_range(15, 0)), rate}, 4'hF, 0);
        end
      end
    end
  endtask

  // Choose the port of each channel from the pattern
  function automatic int choose_port(input int channel);
    case (pattern)
      1: return int'((channel + cycle) % 4);
      2: return hot_port;
      3: return int'((cycle / 64) % 4);
      4: return int'((channel + cycle / 16) % 4);
      default: return int'($urandom_range(3, 0));
    endcase
  endfunction

  // Drive random requests while traffic is on
  always @(negedge clk) begin
    // Drop every request taken at the last edge
    for (int channel = 0; channel < 4; channel++) begin
      if (enq_valid[channel] && handshake_seen[channel]) enq_valid[channel] = 1'b0;
    end
    if (rst_n && traffic_on) begin
      for (int channel = 0; channel < 4; channel++) begin
        if (!enq_valid[channel] && $urandom_range(99, 0) < enqueue_percent) begin
          int port;
          port = choose_port(channel);
          if (credits[port] > 0) begin
            credits[port]--;
            request_known[channel] = 1'b0;
            request_drop[channel] = 1'b0;
            request_case[channel] = -1;
            handshake_seen[channel] = 1'b0;
            enq_flow[channel] = 11'(traffic_flow(port, channel, $urandom_range(3, 0)));
            enq_len[channel] = ($urandom_range(9, 0) == 0) ? 14'($urandom_range(16383, 64))
                                                           : 14'($urandom_range(1518, 64));
            enq_valid[channel] = 1'b1;
          end
        end
      end
    end
    if (rst_n && ready_random) begin
      for (int port = 0; port < 4; port++) dep_ready[port] = $urandom_range(99, 0) < ready_percent;
    end
  end

  // Stop traffic once every open request is taken
  task automatic stop_traffic();
    if (clk) @(negedge clk);
    traffic_on = 1'b0;
    forever begin
      for (int channel = 0; channel < 4; channel++) begin
        if (enq_valid[channel] && handshake_seen[channel]) enq_valid[channel] = 1'b0;
      end
      if (enq_valid == 4'b0) break;
      @(negedge clk);
    end
    ready_random = 1'b0;
    dep_ready = 4'hF;
  endtask

  task automatic progress(input string phase);
    $display("%s: cycle %0d tbase %0d inserted %0d %0d %0d %0d departed %0d %0d %0d %0d", phase, cycle, tbase,
             inserted[0], inserted[1], inserted[2], inserted[3], departed[0], departed[1], departed[2], departed[3]);
  endtask

  task automatic run_traffic(input int cycles, input string phase);
    traffic_on = 1'b1;
    for (int step = 0; step < cycles; step += 1000) begin
      repeat ((cycles - step < 1000) ? cycles - step : 1000) @(posedge clk);
      progress(phase);
    end
    stop_traffic();
  endtask

  // Runs
  task automatic test_workload();
    setup_traffic(25, 100);

    // Keep every port busy: rotate ports, one request per channel and cycle
    pattern = 1;
    enqueue_percent = 100;
    dep_ready = 4'h0;
    traffic_on = 1'b1;
    repeat (40) @(posedge clk);

    // Raise port-ready away from the edge that samples it
    @(negedge clk);
    dep_ready = 4'hF;
    measuring = 1'b1;
    run_traffic(6000, "workload sustained");
    measuring = 1'b0;
    if (departures_per_kcycle < 0) fail("no 1,000-cycle window with every port busy");
    $display("FIGURE departures_per_kcycle %0d", departures_per_kcycle);
    if (departures_per_kcycle < 1000) fail("fewer than one departure per cycle on a busy port");
    drain(5000);

    // Mix random traffic with port-ready held off at random
    pattern = 0;
    enqueue_percent = 60;
    ready_percent = 70;
    ready_random = 1'b1;
    run_traffic(4000, "workload mixed");
    drain(5000);

    // Measure insertion latency with sparse traffic
    enqueue_percent = 2;
    run_traffic(3000, "workload sparse");
    drain(5000);
    if (insert_cycles < 0) fail("no insertion latency measured");
    $display("FIGURE insert_cycles %0d", insert_cycles);
    if (insert_cycles > 11) fail("insertion latency above 11 cycles");
    check_counts(1'b1);
    check_errors();
  endtask

  task automatic test_hotspot();
    setup_traffic(10, 400);

    // Send all four channels to each port in turn
    for (int port = 0; port < 4; port++) begin
      pattern = 2;
      hot_port = port;
      enqueue_percent = 100;
      run_traffic(700, $sformatf("hotspot port %0d", port));
      drain(5000);
    end

    // Rotate the hot port and the channel pairing
    pattern = 3;
    run_traffic(1500, "hotspot rotating");
    pattern = 4;
    ready_random = 1'b1;
    ready_percent = 80;
    run_traffic(1500, "hotspot pairs");
    drain(5000);
    check_counts(1'b1);
    check_errors();
  endtask

  task automatic test_reset_core();
    logic [31:0] old_bound;
    logic [31:0] data;
    logic [1:0] resp;
    setup_traffic(25, 100);
    pattern = 0;
    enqueue_percent = 80;
    ready_random = 1'b1;
    ready_percent = 70;
    traffic_on = 1'b1;
    repeat (1500) @(posedge clk);
    progress("reset_core before");

    // Start a read that meets the core reset
    old_bound = {14'd0, bound_copy[0]};
    side_done = 1'b0;
    fork
      begin
        axi_read(16'h0040, data, resp);
        if (resp == 0 && data != old_bound && data != 0) fail($sformatf("read across core reset returned %h", data));
        if (resp == 2 && data != 0) fail("SLVERR read with data");
        side_done = 1'b1;
      end
    join_none
    repeat (3) @(posedge clk);
    pulse_core_reset(12);
    while (!side_done) @(posedge clk);
    drain(5000);
    check_counts(1'b1);
    progress("reset_core first");

    // Reset again in traffic with the register port idle
    ready_random = 1'b1;
    traffic_on = 1'b1;
    repeat (700) @(posedge clk);
    pulse_core_reset(6);
    traffic_on = 1'b0;

    // Enqueue and access in the first cycle after reset
    fork
      enqueue(0, traffic_flow(1, 0, 2), 77, 1'b0, -1, 0, 0, 1'b0);
      begin
        axi_read(16'h0040, data, resp);
        if (resp != 0 || data != 0) fail($sformatf("BOUND_0 after core reset: %h response %0d", data, resp));
      end
    join
    if (packet_edge[packet_count - 1] != reset_end_edge + 1) begin
      fail($sformatf("first enqueue after core reset taken at edge %0d, reset ended at %0d",
                     packet_edge[packet_count - 1], reset_end_edge));
    end
    check_counts(1'b0);
    read_expect(16'h0000, 32'h75C40100, 32'hFFFFFF00, 0);
    for (int index = 0; index < 16; index++) read_expect(16'h0040 + 16'(index * 4), 0, '1, 0);
    drain(5000);
    check_counts(1'b1);
    progress("reset_core after");

    // Restart traffic with fresh bounds
    for (int index = 0; index < 16; index++) write_expect(16'h0040 + 16'(index * 4), 32'(index * 37), 4'hF, 0);
    ready_random = 1'b1;
    run_traffic(2000, "reset_core traffic");
    drain(5000);
    check_counts(1'b1);
    check_errors();
  endtask

  task automatic test_reset_axi();
    logic [31:0] data;
    logic [1:0] resp;
    int departed_before;
    setup_traffic(25, 100);
    uncertain_until = 64'h7FFFFFFFFFFFFFFF;
    pattern = 0;
    enqueue_percent = 70;
    ready_random = 1'b1;
    ready_percent = 80;
    traffic_on = 1'b1;

    // Keep the register port busy while traffic flows
    for (int round = 0; round < 3; round++) begin
      side_done = 1'b0;
      fork
        begin
          for (int access = 0; access < 40; access++) begin
            axi_write(16'h0040 + 16'((access % 16) * 4), 32'(access), 4'hF, resp);
            axi_read(16'h0000, data, resp);
            if (!aresetn || axi_abort) break;
            if (resp != 0 || data[31:8] != 24'h75C401) fail($sformatf("ID read %h response %0d", data, resp));
          end
          side_done = 1'b1;
        end
      join_none
      repeat (200 + 37 * round) @(posedge clk);
      progress("reset_axi before");

      // Reset the register port alone
      departed_before = departed[0] + departed[1] + departed[2] + departed[3];
      @(negedge clk);
      aresetn = 1'b0;
      repeat (30) @(posedge clk);
      while (!side_done) @(posedge clk);
      if (departed[0] + departed[1] + departed[2] + departed[3] == departed_before) begin
        fail("no departure while aresetn was low");
      end
      @(posedge aclk);
      @(negedge clk);
      aresetn = 1'b1;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_arvalid = 1'b0;
      s_axil_bready = 1'b0;
      s_axil_rready = 1'b0;

      // Access in the first aclk cycle after reset
      axi_read(16'h0000, data, resp);
      if (resp != 0 || data[31:8] != 24'h75C401) fail($sformatf("ID read after aresetn: %h response %0d", data, resp));
      write_expect(16'h0040 + 16'(round * 4), 32'h100 + 32'(round), 4'hF, 0);
      read_expect(16'h0040 + 16'(round * 4), 32'h100 + 32'(round), '1, 0);
      progress("reset_axi after");
    end
    stop_traffic();
    drain(5000);
    check_counts(1'b1);
  endtask

  // Forget deadlines of packets that may meet a bound write
  task automatic forget_deadlines(input int back);
    for (int index = 0; index < packet_count; index++) begin
      if (packet_edge[index] > cycle - back) packet_deadline_known[index] = 1'b0;
    end
  endtask

  task automatic test_config();
    logic [31:0] read_data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    run_case("config");
    check_errors();
    time_held = 1'b0;

    // Present a read and a write of one register in the same cycle
    write_expect(16'h004C, 32'h111, 4'hF, 0);
    fork
      axi_write(16'h004C, 32'h222, 4'hF, write_resp);
      axi_read(16'h004C, read_data, read_resp);
    join
    if (read_resp != 0 || read_data != 32'h111) fail($sformatf("read beside a write returned %h", read_data));
    if (write_resp != 0) fail("write beside a read failed");
    if (read_accept_edge >= write_accept_edge) fail("write taken before the read presented with it");
    bound_copy[3] = 18'h222;
    read_expect(16'h004C, 32'h222, '1, 0);

    // Write bounds and unused flow entries during traffic
    setup_traffic(25, 100);
    pattern = 0;
    enqueue_percent = 70;
    ready_random = 1'b1;
    ready_percent = 85;
    traffic_on = 1'b1;
    for (int round = 0; round < 20; round++) begin
      logic [31:0] value;
      logic [15:0] address;
      value = $urandom();
      uncertain_until = cycle + 100000;
      forget_deadlines(40);
      write_expect(16'h0040 + 16'((round % 16) * 4), value, 4'hF, 0);
      uncertain_until = cycle + 40;
      read_expect(16'h0040 + 16'((round % 16) * 4), {14'd0, value[17:0]}, '1, 0);
      address = 16'h8000 + 16'((traffic_flow(round % 4, round % 4, 0) + 16 + round) * 4);
      write_expect(address, value, 4'hF, 0);
      read_expect(address, value, '1, 0);
      read_expect(16'h0100 + 16'((round % 4) * 32), 0, 32'hFFFFE0C0, 0);
      if (round % 5 == 0) progress("config traffic");
    end
    stop_traffic();
    drain(5000);
    check_counts(1'b1);
    check_errors();
  endtask

  task automatic test_reset_axi_pending();
    logic [31:0] data;
    logic [1:0] resp;
    logic [15:0] address;
    longint accepted;
    int waited;

    // Cut a flow-table write with aresetn at each clk cycle of its core-side service
    for (int delay = 0; delay < 8; delay++) begin
      address = 16'h8000 + 16'((64 + delay) * 4);
      write_expect(address, 32'h0, 4'hF, 0);
      accepted = write_accept_edge;
      fork
        axi_write(address, 32'h0123_4560 + 32'(delay), 4'hF, resp);
      join_none
      while (write_accept_edge == accepted) @(posedge clk);
      repeat (delay) @(posedge clk);
      @(negedge clk);
      aresetn = 1'b0;
      @(posedge aclk);
      @(negedge clk);
      aresetn = 1'b1;
      s_axil_awvalid = 1'b0;
      s_axil_wvalid = 1'b0;
      s_axil_bready = 1'b0;

      // Read in the first aclk cycle after reset, which must not take the cut write's answer
      s_axil_arvalid = 1'b1;
      s_axil_araddr = 16'h0000;
      s_axil_rready = 1'b1;
      waited = 0;
      while (!(s_axil_arvalid && s_axil_arready)) begin
        @(posedge aclk);
        waited++;
        if (waited > 100) fail("read after aresetn never accepted");
      end
      @(negedge clk);
      s_axil_arvalid = 1'b0;
      while (!s_axil_rvalid) begin
        @(posedge aclk);
        waited++;
        if (waited > 200) fail("read after aresetn never answered");
      end
      if (s_axil_rresp != 0 || s_axil_rdata[31:8] != 24'h75C401) begin
        fail($sformatf("ID read after aresetn: %h response %0d", s_axil_rdata, s_axil_rresp));
      end
      @(negedge clk);
      s_axil_rready = 1'b0;

      // Accept either outcome of the cut write
      axi_read(address, data, resp);
      if (resp != 0 || (data != 0 && data != 32'h0123_4560 + 32'(delay))) begin
        fail($sformatf("flow entry %h after a cut write: %h response %0d", address, data, resp));
      end
      write_expect(address, 32'h89AB_CDE0 + 32'(delay), 4'hF, 0);
      read_expect(address, 32'h89AB_CDE0 + 32'(delay), '1, 0);
    end
    $display("reset_axi_pending: 8 writes cut by aresetn");
  endtask

  // Reset the core from the aclk edge at which an idle slave would raise its ready
  task automatic test_reset_edge();
    logic [31:0] identification;
    longint taken;
    identification = {24'h75C401, 8'(entries_per_bank)};
    for (int length = 1; length <= 3; length++) begin
      for (int access = 0; access < 2; access++) begin
        repeat (4) @(posedge aclk);
        $display("reset_edge: %s against a core reset of %0d cycle(s)", access == 0 ? "read of ID" : "write of BOUND_0",
                 length);

        // Raise the valid after one aclk edge and start the reset at the next one
        fork
          begin
            if (access == 0) read_expect(16'h0000, identification, '1, 0);
            else write_expect(16'h0040, 32'h55, 4'hF, 0);
          end
          begin
            @(posedge aclk);
            @(negedge clk);
            pulse_core_reset(length);
          end
        join
        if (access == 1) read_expect(16'h0040, 32'h55, '1, 0);
        taken = (access == 0 ? read_accept_edge : write_accept_edge) - (reset_end_edge - length);
        $display("reset_edge: taken %0d cycles after the reset began and answered OKAY", taken);
      end
    end
  endtask

  // Position of a packet in the departure log of a port
  function automatic int departure_position(input int port, input int packet);
    for (int index = 0; index < departure_log_count[port]; index++) begin
      if (departure_log[port][index] == packet) return index;
    end
    return -1;
  endfunction

  // Wait until a port has logged a number of departures
  task automatic wait_departures(input int port, input int count, input int limit);
    int waited;
    waited = 0;
    while (departure_log_count[port] < count) begin
      @(posedge clk);
      waited++;
      if (waited > limit) fail($sformatf("port %0d: %0d of %0d departures", port, departure_log_count[port], count));
    end
  endtask

  // Fill port 0's deadline sorter while its port-ready is low
  task automatic fill_deadline_sorter(input int first_flow, input int length);
    for (int index = 0; index < 24; index++) begin
      enqueue(index % 4, first_flow + index, length + index, 1'b0, -1, 0, 0, 1'b0);
    end
    repeat (30) @(posedge clk);
    read_expect(16'h0100, 32'(24 << 8), '1, 0);
  endtask

  // Late bank heads and late deadline entries after long port-ready stalls
  task automatic test_late_order();
    int first_late;
    int second_late;
    int joining;
    int first_position;
    int second_position;
    @(negedge clk);
    dep_ready[0] = 1'b0;
    time_held = 1'b1;

    // Start from the next wrap of the time base when a test ran before
    if (tbase > 100) time_to(0);

    // Write unregulated flows of port 0 in classes 0 and 1
    for (int flow = 1; flow <= 3; flow++) write_expect(16'h8000 + 16'(flow * 4), 32'h0, 4'hF, 0);
    for (int index = 0; index < 24; index++) begin
      write_expect(16'h8000 + 16'((256 + index) * 4), 32'h0, 4'hF, 0);
      write_expect(16'h8000 + 16'((320 + index) * 4), 32'h1000_0000, 4'hF, 0);
    end

    // Hold two bound-0 packets behind a full deadline sorter, 655,360 ticks apart
    time_to(100);
    fill_deadline_sorter(256, 100);
    time_to(1000);
    enqueue(0, 1, 64, 1'b0, -1, 0, 0, 1'b0);
    first_late = packet_count - 1;
    repeat (20) @(posedge clk);
    read_expect(16'h0100, 32'((24 << 8) | 1), '1, 0);
    time_to(656360);
    enqueue(1, 2, 64, 1'b0, -1, 0, 0, 1'b0);
    second_late = packet_count - 1;
    repeat (20) @(posedge clk);
    read_expect(16'h0100, 32'((24 << 8) | 2), '1, 0);
    time_to(800000);
    $display("late_order: flows 1 and 2 (deadlines 1,000 and 656,360) wait late in banks 0 and 1 at tick 800,000");

    // Release the port, and the packet that became late first must leave first
    departure_log_count[0] = 0;
    @(negedge clk);
    dep_ready[0] = 1'b1;
    wait_departures(0, 26, 500);
    first_position = departure_position(0, first_late);
    second_position = departure_position(0, second_late);
    $display("late_order: flow 1 departs as number %0d and flow 2 as number %0d of 26", first_position + 1,
             second_position + 1);
    if (second_position < first_position) fail("late_order: flow 2, late 2.6 ms after flow 1, departed first");
    drain(2000);

    // Fill the deadline sorter with entries that become late 0.4 ms after a bound-0 packet
    write_expect(16'h0044, 32'd100000, 4'hF, 0);
    @(negedge clk);
    dep_ready[0] = 1'b0;
    time_to(810000);
    fill_deadline_sorter(320, 200);
    time_to(810900);
    enqueue(2, 3, 64, 1'b0, -1, 0, 0, 1'b0);
    joining = packet_count - 1;
    repeat (20) @(posedge clk);
    read_expect(16'h0100, 32'((24 << 8) | 1), '1, 0);
    time_to((810000 + 300000) % 1048576);
    $display("late_order: flow 3 (deadline 810,900) waits behind 24 deadline entries that became late after it");

    // Let the front entry depart alone, and the late head must then take the front
    departure_log_count[0] = 0;
    @(negedge clk);
    dep_ready[0] = 1'b1;
    @(negedge clk);
    dep_ready[0] = 1'b0;
    repeat (20) @(posedge clk);
    if (departure_log_count[0] != 1) begin
      fail($sformatf("late_order: %0d departures in one ready cycle", departure_log_count[0]));
    end
    $display("late_order: after one departure the port shows flow %0d length %0d", dep_flow[0], dep_len[0]);
    if (!(dep_valid[0] && dep_flow[0] == 9'd3 && dep_len[0] == 14'd64)) begin
      fail("late_order: flow 3 did not go ahead of deadline entries that became late after it");
    end
    @(negedge clk);
    dep_ready[0] = 1'b1;
    wait_departures(0, 25, 500);
    if (departure_position(0, joining) != 1) fail("late_order: flow 3 was not the second departure");
    drain(2000);
    check_counts(1'b1);
    check_errors();
  endtask

  // Late order of a bank group and of an entry that became late behind it
  // Port 0's sorter fills its banks in turn, so packet k of the 32 sits in bank k % 4 at
  // position k / 4. The bounds make bank 3's first seven late together, then bank 3's last,
  // then the heads of banks 0 and 1, each in its own step of the time base.
  task automatic test_late_group();
    int filler [24];
    int sorted [32];
    int expected [10];
    int bound [5];
    int packet;
    @(negedge clk);
    dep_ready[0] = 1'b0;
    time_held = 1'b1;
    departure_log_count[0] = 0;

    // Start from the next wrap of the time base when a test ran before
    if (tbase > 100) time_to(0);

    // Write bounds and unregulated flows
    bound[0] = 0;
    bound[1] = 30000;
    bound[2] = 240000;
    bound[3] = 80000;
    bound[4] = 122000;
    for (int class_index = 0; class_index < 5; class_index++) begin
      write_expect(16'h0040 + 16'(class_index * 4), 32'(bound[class_index]), 4'hF, 0);
    end
    for (int index = 0; index < 24; index++) write_expect(16'h8000 + 16'((200 + index) * 4), 32'h2000_0000, 4'hF, 0);
    for (int index = 0; index < 32; index++) begin
      logic [3:0] delay_class;
      if (index == 0) delay_class = 4'd3;
      else if (index == 1) delay_class = 4'd4;
      else if (index == 31) delay_class = 4'd1;
      else if (index % 4 == 3) delay_class = 4'd0;
      else delay_class = 4'd2;
      write_expect(16'h8000 + 16'((232 + index) * 4), {delay_class, 28'd0}, 4'hF, 0);
    end

    // Fill the deadline sorter, then every slot of the eligibility sorter from one channel
    time_to(100);
    fill_deadline_sorter(200, 100);
    for (int index = 0; index < 24; index++) filler[index] = last_packet(200 + index);
    time_to(1000);
    for (int index = 0; index < 32; index++) begin
      enqueue(0, 232 + index, 300 + index, 1'b0, -1, 0, 0, 1'b0);
      sorted[index] = packet_count - 1;
    end
    repeat (20) @(posedge clk);
    read_expect(16'h0100, 32'((24 << 8) | 32), '1, 0);
    $display("late_group: 24 deadline entries and 32 bank entries held at tick 1,000");

    // Step the time base so that each set of entries becomes late in its own step
    time_to(140000);
    $display("late_group: bank 3 head and the six entries behind it are late by tick 140,000");
    time_to(180000);
    $display("late_group: bank 3 last entry is late by tick 180,000");
    time_to(220000);
    $display("late_group: bank 0 head is late by tick 220,000");
    time_to(260000);
    $display("late_group: bank 1 head is late by tick 260,000");
    time_to(265000);
    if (departure_log_count[0] != 0) fail("late_group: a packet departed while dep0_ready was low");

    // Expect the group, then bank 3's last entry, which became late before the heads of banks 0 and 1
    for (int index = 0; index < 7; index++) expected[index] = sorted[4 * index + 3];
    expected[7] = sorted[31];
    expected[8] = sorted[0];
    expected[9] = sorted[1];

    // Release the port and check the order of every departure
    departure_log_count[0] = 0;
    @(negedge clk);
    dep_ready[0] = 1'b1;
    wait_departures(0, 56, 1000);
    for (int position = 0; position < 56; position++) begin
      packet = departure_log[0][position];
      if (position < 3 || (position >= 13 && position < 34)) begin
        bit found;
        found = 1'b0;
        for (int index = 0; index < 24; index++) if (filler[index] == packet) found = 1'b1;
        if (!found) begin
          fail($sformatf("late_group: departure %0d is flow %0d, expected a deadline-sorter entry", position + 1,
                         packet_flow[packet]));
        end
      end else if (position >= 3 && position < 13) begin
        if (packet != expected[position - 3]) begin
          fail($sformatf("late_group: departure %0d is flow %0d, expected flow %0d", position + 1,
                         packet_flow[packet], packet_flow[expected[position - 3]]));
        end
      end
    end
    $display("late_group: departures 4 to 13 are bank 3's group, bank 3's last entry, then the heads of banks 0 and 1");
    drain(2000);
    check_counts(1'b1);
    check_errors();
  endtask

  // Move the time base forward one tick a cycle from a held value
  task automatic time_tick(input int cycles);
    for (int step = 0; step < cycles; step++) begin
      @(posedge clk);
      time_target = time_target + 1;
    end
    repeat (3) @(posedge clk);
  endtask

  // Check that departures first to last of port 0 are the 24 packets of the deadline-sorter fill
  task automatic expect_fill(input string name, input int first, input int last, input int first_flow);
    for (int position = first; position <= last; position++) begin
      int flow;
      flow = packet_flow[departure_log[0][position]];
      if (flow < first_flow || flow >= first_flow + 24) begin
        fail($sformatf("%s: departure %0d is flow %0d, expected a packet of the deadline-sorter fill", name,
                       position + 1, flow));
      end
    end
  endtask

  // Write the bounds and the unregulated flows of the two late-entry cases
  // Flows 1 and 2 take the classes given, flows 3 to 5 class 1 and the fill flows 256 to 279 class 0.
  task automatic setup_late_flows(input logic [3:0] first_class, input logic [3:0] second_class);
    write_expect(16'h0040, 32'd0, 4'hF, 0);
    write_expect(16'h0044, 32'd262143, 4'hF, 0);
    write_expect(16'h0048, 32'd200000, 4'hF, 0);
    write_expect(16'h8000 + 16'(1 * 4), {first_class, 28'd0}, 4'hF, 0);
    write_expect(16'h8000 + 16'(2 * 4), {second_class, 28'd0}, 4'hF, 0);
    for (int flow = 3; flow <= 5; flow++) write_expect(16'h8000 + 16'(flow * 4), 32'h1000_0000, 4'hF, 0);
    for (int index = 0; index < 24; index++) write_expect(16'h8000 + 16'((256 + index) * 4), 32'h0, 4'hF, 0);
  endtask

  // Packet of each of the flows 1 to 5 in the late-entry cases
  int late_packet [6];

  // Fill port 0's deadline sorter at tick 100, then enter flow 1 in bank 0, flows 3 to 5 in banks 1 to 3
  // and flow 2 behind flow 1 in bank 0
  // A new entry goes to the emptiest bank by registered occupancy, so the requests are 12 cycles apart,
  // beyond the insertion latency.
  task automatic enter_late_cases(input string name);
    @(negedge clk);
    dep_ready[0] = 1'b0;
    time_held = 1'b1;
    departure_log_count[0] = 0;

    // Start from the next wrap of the time base when a test ran before
    if (tbase > 100) time_to(0);
    time_to(100);
    fill_deadline_sorter(256, 100);
    time_to(1100);
    enqueue(0, 1, 64, 1'b0, -1, 0, 0, 1'b0);
    late_packet[1] = packet_count - 1;
    for (int flow = 3; flow <= 5; flow++) begin
      repeat (12) @(posedge clk);
      enqueue(0, flow, 64, 1'b0, -1, 0, 0, 1'b0);
      late_packet[flow] = packet_count - 1;
    end
    repeat (12) @(posedge clk);
    time_to(1103);
    enqueue(0, 2, 64, 1'b0, -1, 0, 0, 1'b0);
    late_packet[2] = packet_count - 1;
    repeat (20) @(posedge clk);
    read_expect(16'h0100, 32'((24 << 8) | 5), '1, 0);
    $display("%s: 24 deadline entries held, flows 1 and 2 in bank 0 from ticks 1,100 and 1,103", name);
    $display("%s: flows 3 to 5 in banks 1 to 3 from tick 1,100", name);
  endtask

  // Release port 0 and log the 29 departures
  task automatic release_late_cases(input string name);
    if (departure_log_count[0] != 0) fail($sformatf("%s: a packet departed while dep0_ready was low", name));
    departure_log_count[0] = 0;
    @(negedge clk);
    dep_ready[0] = 1'b1;
    wait_departures(0, 29, 1000);
    $display("%s: flows 1 to 5 depart as numbers %0d %0d %0d %0d %0d of 29", name,
             departure_position(0, late_packet[1]) + 1, departure_position(0, late_packet[2]) + 1,
             departure_position(0, late_packet[3]) + 1, departure_position(0, late_packet[4]) + 1,
             departure_position(0, late_packet[5]) + 1);
    expect_fill(name, 0, 23, 256);
  endtask

  // An entry that becomes late behind a late bank head
  // Flow 1 (X1) and flow 2 (X2) have bound 0 and become late at ticks 132,173 and 132,176, while the
  // time base moves one tick a cycle. Flows 3 to 5 have bound 262,143 and become late at 394,316, or at
  // 328,781 with the burst allowance.
  task automatic test_late_behind_late();
    setup_late_flows(4'd0, 4'd0);
    enter_late_cases("late_behind_late");

    // Step to tick 132,122, then let flow 1 become late three edges before flow 2
    time_to(132122);
    time_tick(110);
    $display("late_behind_late: flows 1 and 2 late by tick %0d, three edges apart", tbase);
    time_to(520100);
    $display("late_behind_late: flows 3 to 5 late by tick 520,100, dep0_ready rises");

    // Expect the fill, flow 1, then flow 2 ahead of flows 3 to 5
    release_late_cases("late_behind_late");
    if (departure_log[0][24] != late_packet[1]) begin
      fail($sformatf("late_behind_late: departure 25 is flow %0d, expected flow 1", packet_flow[departure_log[0][24]]));
    end
    if (departure_log[0][25] != late_packet[2]) begin
      fail($sformatf("late_behind_late: departure 26 is flow %0d, expected flow 2 directly after flow 1",
                     packet_flow[departure_log[0][25]]));
    end
    $display("late_behind_late: flow 2 departs directly after flow 1 and ahead of flows 3 to 5");
    drain(2000);
    check_counts(1'b1);
    check_errors();
  endtask

  // An entry that becomes late behind a bank head that is not yet late
  // Flow 2 (B, bound 0) becomes late at tick 132,176 behind flow 1 (A, bound 200,000), which becomes late
  // at 332,173, or at 282,173 with the burst allowance. Flows 3 to 5 become late at 394,316, or at 328,781
  // with the burst allowance.
  task automatic test_late_behind_waiting();
    setup_late_flows(4'd2, 4'd0);
    enter_late_cases("late_behind_waiting");

    // Hold the time base once the fill is late, then step on
    // The fill becomes late one 2^12 step before flow 2, and flags within two cycles may keep
    // either order, so the hold sets the fill's flags well ahead of flow 2's.
    time_to(131600);
    repeat (10) @(posedge clk);
    $display("late_behind_waiting: the fill is late by tick 131,600");
    time_to(360100);
    $display("late_behind_waiting: flow 2 and then flow 1 late by tick 360,100, dep0_ready rises");

    // Expect the fill, then flow 2 ahead of flow 1, which leaves the bank first
    release_late_cases("late_behind_waiting");
    if (departure_log[0][24] != late_packet[2] || departure_log[0][25] != late_packet[1]) begin
      fail($sformatf("late_behind_waiting: departures 25 and 26 are flows %0d and %0d, expected flow 2 and then flow 1",
                     packet_flow[departure_log[0][24]], packet_flow[departure_log[0][25]]));
    end
    $display("late_behind_waiting: flow 2, late first, departs ahead of flow 1");
    drain(2000);
    check_counts(1'b1);
    check_errors();
  endtask

  // A long run of late entries across a bit 5 boundary of the late order count
  // The fill of the deadline sorter takes bound 1,000 and every other flow bound 0, because the
  // fill must enter first and still reach its deadlines between those of the bank entries. A
  // lead-in of 24 late entries moves the count from its reset value to 24, so that it passes 32
  // while the bank heads migrate in among the late entries at the front of the deadline sorter.
  task automatic test_late_sequence();
    int lead [24];
    int fill [24];
    int bank [32];
    int expected [56];
    int packet;
    int position;
    int waited;
    logic [19:0] target;

    // Start from a core reset, which clears the late order count
    @(negedge clk);
    dep_ready[0] = 1'b0;
    time_held = 1'b1;
    pulse_core_reset(4);
    repeat (4) @(posedge clk);
    departure_log_count[0] = 0;

    // Write the two bounds and the unregulated flows
    write_expect(16'h0040, 32'd0, 4'hF, 0);
    write_expect(16'h0044, 32'd1000, 4'hF, 0);
    for (int index = 0; index < 24; index++) begin
      write_expect(16'h8000 + 16'((320 + index) * 4), 32'h0, 4'hF, 0);
      write_expect(16'h8000 + 16'((256 + index) * 4), 32'h1000_0000, 4'hF, 0);
    end
    for (int index = 0; index < 32; index++) write_expect(16'h8000 + 16'((352 + index) * 4), 32'h0, 4'hF, 0);

    // Fill the deadline sorter for the lead-in, deadlines three ticks apart from tick 1,000
    for (int index = 0; index < 24; index++) begin
      time_to(1000 + 3 * index);
      enqueue(0, 320 + index, 400 + index, 1'b0, -1, 0, 0, 1'b0);
      lead[index] = packet_count - 1;
    end
    repeat (20) @(posedge clk);
    read_expect(16'h0100, 32'(24 << 8), '1, 0);

    // Let the lead-in become late one entry every three cycles, then drain it in that order
    time_to(132060);
    time_tick(100);
    $display("late_sequence: lead-in flows 320 to 343 late in 24 cycles by tick %0d, dep0_ready rises", tbase);
    @(negedge clk);
    dep_ready[0] = 1'b1;
    wait_departures(0, 24, 500);
    for (position = 0; position < 24; position++) begin
      packet = departure_log[0][position];
      if (packet != lead[position]) begin
        fail($sformatf("late_sequence: lead-in departure %0d is flow %0d, expected flow %0d", position + 1,
                       packet_flow[packet], packet_flow[lead[position]]));
      end
    end
    drain(2000);
    $display("late_sequence: the lead-in left in deadline order, late order count at 24");

    // Fill the deadline sorter, deadlines six ticks apart
    @(negedge clk);
    dep_ready[0] = 1'b0;
    departure_log_count[0] = 0;
    for (int index = 0; index < 24; index++) begin
      time_to(140000 + 6 * index);
      enqueue(0, 256 + index, 100 + index, 1'b0, -1, 0, 0, 1'b0);
      fill[index] = packet_count - 1;
    end
    repeat (20) @(posedge clk);
    read_expect(16'h0100, 32'(24 << 8), '1, 0);

    // Enter a bank entry three ticks after each fill deadline, then eight more three ticks apart
    // With bound 0 the deadline is the arrival in both revisions, and the entries take banks 0 to 3 in turn.
    for (int index = 0; index < 32; index++) begin
      if (index < 24) target = packet_deadline[fill[index]] + 20'd3;
      else target = packet_deadline[fill[23]] + 20'(3 + 3 * (index - 23));
      time_to(int'(target));
      enqueue(0, 352 + index, 200 + index, 1'b0, -1, 0, 0, 1'b0);
      bank[index] = packet_count - 1;
      if (packet_deadline[bank[index]] != target) begin
        fail($sformatf("late_sequence: flow %0d has deadline %0d, expected %0d", 352 + index,
                       packet_deadline[bank[index]], target));
      end
    end
    repeat (20) @(posedge clk);
    read_expect(16'h0100, 32'((24 << 8) | 32), '1, 0);
    $display("late_sequence: fill flows 256 to 279 (deadlines %0d to %0d) and bank flows 352 to 383 held",
             packet_deadline[fill[0]], packet_deadline[fill[23]]);

    // Step one tick a cycle until all 56 entries are late, each in its own cycle
    time_to(int'(packet_deadline[fill[0]] + 20'd131060));
    time_tick(200);
    repeat (20) @(posedge clk);
    if (departure_log_count[0] != 0) fail("late_sequence: a packet departed while dep0_ready was low");
    $display("late_sequence: 56 entries late in turn by tick %0d, dep0_ready rises", tbase);

    // Expect three fill entries while the first bank head waits for room, then late order
    for (int index = 0; index < 3; index++) expected[index] = fill[index];
    position = 3;
    for (int index = 0; index < 32; index++) begin
      if (index >= 3 && index < 24) begin
        expected[position] = fill[index];
        position++;
      end
      expected[position] = bank[index];
      position++;
    end

    // Release the port and check each departure as the port shows it
    @(negedge clk);
    dep_ready[0] = 1'b1;
    for (position = 0; position < 56; position++) begin
      waited = 0;
      while (!dep_valid[0]) begin
        @(negedge clk);
        waited++;
        if (waited > 100) fail($sformatf("late_sequence: no departure %0d after 100 cycles", position + 1));
      end
      packet = expected[position];
      if (dep_flow[0] != 9'(packet_flow[packet]) || dep_len[0] != 14'(packet_length[packet])) begin
        fail($sformatf("late_sequence: departure %0d is flow %0d, expected flow %0d", position + 1, dep_flow[0],
                       packet_flow[packet]));
      end
      @(negedge clk);
    end
    wait_departures(0, 56, 100);
    for (position = 0; position < 56; position++) begin
      if (departure_log[0][position] != expected[position]) fail("late_sequence: departure log out of order");
    end
    $display("late_sequence: fill flows 256 to 258 depart first, then all 53 others in late order");
    drain(2000);
    check_counts(1'b1);
    check_errors();
  endtask

  // Rank within its bank of the entry that a bank takes at one insertion step
  // Order 0 inserts ascending keys, order 1 descending keys, and order 2 takes the two ends
  // in turn (ranks 0, 7, 1, 6, 2, 5, 3, 4 of eight), so each later entry lands between two.
  function automatic int insertion_rank(input int order, input int step);
    if (order == 0) return step;
    if (order == 1) return entries_per_bank - 1 - step;
    return (step % 2 == 0) ? step / 2 : entries_per_bank - 1 - step / 2;
  endfunction

  // Fill every slot of port 0 with waiting entries in one insertion order, then pass the keys
  // one at a time
  // Request k goes to bank k % 4 at insertion step k / 4 and waits for key first_key + 6g,
  // where g is 4 times its rank plus k % 4. A bank's keys then lie within 256 ticks, and
  // first_key is 20 ticks below a tick with bit 8 set, so every entry after rank 0 has bit 8
  // set and that bit decides its compare with each entry of lower rank.
  task automatic place_waiting(input string name, input int order, input int arrival, input int first_key);
    int by_key [44];
    int key_index;
    int packet;

    // Set each flow's NE with a first packet at the arrival tick
    time_to(arrival);
    for (int request = 0; request < slots; request++) begin
      key_index = 4 * insertion_rank(order, request / 4) + request % 4;
      enqueue(0, 416 + request, first_key + 6 * key_index - arrival, 1'b0, -1, 0, 0, 1'b0);
    end
    drain(2000);
    departure_log_count[0] = 0;

    // Send the second packets, which wait for their keys
    for (int request = 0; request < slots; request++) begin
      key_index = 4 * insertion_rank(order, request / 4) + request % 4;
      enqueue(0, 416 + request, 64 + request, 1'b0, -1, 0, 0, 1'b0);
      packet = packet_count - 1;
      if (packet_key[packet] != 20'(first_key + 6 * key_index)) begin
        fail($sformatf("waiting_order: %s, flow %0d has key %0d, expected %0d", name, 416 + request,
                       packet_key[packet], first_key + 6 * key_index));
      end
      by_key[key_index] = packet;
    end
    repeat (20) @(posedge clk);
    read_expect(16'h0100, 32'(slots), '1, 0);
    $display("waiting_order: %s, keys %0d to %0d wait in all %0d slots at tick %0d", name, first_key,
             first_key + 6 * (slots - 1), slots, arrival);

    // Reach each key in turn, and its entry must depart next
    for (key_index = 0; key_index < slots; key_index++) begin
      time_to(first_key + 6 * key_index);
      wait_departures(0, key_index + 1, 40);
      packet = departure_log[0][key_index];
      if (packet != by_key[key_index]) begin
        fail($sformatf("waiting_order: %s, departure %0d at tick %0d is flow %0d with key %0d, expected flow %0d",
                       name, key_index + 1, tbase, packet_flow[packet], packet_key[packet],
                       packet_flow[by_key[key_index]]));
      end
    end
    $display("waiting_order: %s, all %0d entries departed in key order, each within 40 cycles of its key", name,
             slots);
  endtask

  // Waiting entries placed by key in each bank
  // The first packet of each of eight flows at one tick per byte sets its NE, and the
  // second packets wait in banks 0 to 3 in turn. Each bank gets a key of 1,200 + 10b and
  // then a later key of 1,300 + 10b, which has bit 8 set and lies within 256 ticks of the
  // first, so the first key must stay at the bank head. Then every slot is filled three
  // times, so that a new entry meets a waiting one at every occupied position of a bank,
  // in front of it or behind it.
  task automatic test_waiting_order();
    int first [4];
    int second [4];
    int packet;
    int expected;
    @(negedge clk);
    time_held = 1'b1;
    departure_log_count[0] = 0;

    // Start from the next wrap of the time base when a test ran before
    if (tbase > 100) time_to(0);

    // Write a flow for every slot and send the first packets of eight at tick 1,000
    for (int index = 0; index < slots; index++) write_expect(16'h8000 + 16'((416 + index) * 4), 32'h0004_0000, 4'hF, 0);
    time_to(1000);
    for (int index = 0; index < 8; index++) begin
      enqueue(0, 416 + index, 200 + 100 * (index / 4) + 10 * (index % 4), 1'b0, -1, 0, 0, 1'b0);
    end
    drain(2000);
    departure_log_count[0] = 0;

    // Send the second packets, which wait for their keys
    for (int index = 0; index < 8; index++) begin
      enqueue(0, 416 + index, 64 + index, 1'b0, -1, 0, 0, 1'b0);
      packet = packet_count - 1;
      expected = 1200 + 100 * (index / 4) + 10 * (index % 4);
      if (packet_key[packet] != 20'(expected)) begin
        fail($sformatf("waiting_order: flow %0d has key %0d, expected %0d", 416 + index, packet_key[packet], expected));
      end
      if (index < 4) first[index] = packet;
      else second[index - 4] = packet;
    end
    repeat (20) @(posedge clk);
    read_expect(16'h0100, 32'd8, '1, 0);
    $display("waiting_order: keys 1,200 to 1,230 and then 1,300 to 1,330 wait in banks 0 to 3 at tick 1,000");

    // Pass the first keys, and every bank must release its first entry
    time_to(1260);
    repeat (30) @(posedge clk);
    for (int bank = 0; bank < 4; bank++) begin
      if (packet_state[first[bank]] != 1) begin
        fail($sformatf("waiting_order: bank %0d entry with key %0d still waits at tick %0d", bank,
                       packet_key[first[bank]], tbase));
      end
    end
    if (departure_log_count[0] != 4) fail($sformatf("waiting_order: %0d departures by tick 1,260, expected 4",
                                                     departure_log_count[0]));
    $display("waiting_order: the four first keys departed by tick 1,260 and the later keys wait");

    // Pass the later keys and check the whole order
    time_to(1400);
    wait_departures(0, 8, 200);
    for (int position = 0; position < 8; position++) begin
      packet = position < 4 ? first[position] : second[position - 4];
      if (departure_log[0][position] != packet) begin
        fail($sformatf("waiting_order: departure %0d is flow %0d, expected flow %0d", position + 1,
                       packet_flow[departure_log[0][position]], packet_flow[packet]));
      end
    end
    $display("waiting_order: eight departures in key order");
    drain(2000);

    // Fill every slot in ascending, descending and inward key order
    place_waiting("ascending inserts", 0, 2000, 2284);
    place_waiting("descending inserts", 1, 3000, 3308);
    place_waiting("inward inserts", 2, 4000, 4332);
    drain(2000);
    check_counts(1'b1);
    check_errors();
  endtask

  // Send packets of one flow of the channel's own port, with lengths counting up
  task automatic enqueue_run(input int channel, input int flow, input int count, input int first_length);
    for (int index = 0; index < count; index++) begin
      enqueue(channel, (channel << 9) | flow, first_length + index, 1'b0, -1, 0, 0, 1'b0);
    end
  endtask

  // Late flags of bank heads on every port, and of every bank 0 entry on port 3
  // With port-ready low, each port holds a deadline-sorter fill with deadline 100, which
  // becomes late at tick 131,173, then a bank 0 head with deadline 98,304 (late at 229,377)
  // and a bank 1 head with deadline 114,688 (late at 245,761). Both deadlines, and the late
  // limits at which they become late, have bit 16 set. The bank 0 head becomes late first,
  // so it must depart directly after the fill and ahead of the bank 1 head.
  // Port 3 takes all 32 bank entries at tick 98,304 instead, so packet k sits in bank k % 4 at
  // position k / 4. Its eight bank 0 entries have deadline 98,304, its bank 1 head has bound
  // 16,384, and the rest have bound 200,000 and are not late at the release. Each comparator
  // of port 3's bank 0 must flag its entry in the same cycle as the head. An entry flagged
  // only after bit 16 of the limit clears takes a later late order than the bank 1 head, so it
  // departs behind that head and behind the bank 0 entries that follow it.
  task automatic test_late_limit();
    int head [4][2];
    int bank_zero [8];
    int packet;
    @(negedge clk);
    dep_ready = 4'h0;
    time_held = 1'b1;
    for (int port = 0; port < 4; port++) departure_log_count[port] = 0;

    // Start from the next wrap of the time base when a test ran before
    if (tbase > 100) time_to(0);

    // Write one fill flow and two head flows on every port, unregulated with bound 0
    for (int port = 0; port < 4; port++) begin
      for (int flow = 256; flow <= 258; flow++) write_expect(16'h8000 + 16'(((port << 9) | flow) * 4), 32'h0, 4'hF, 0);
    end

    // Move port 3's bank 1 head to class 1 and its other entries to class 2
    write_expect(16'h0040, 32'd0, 4'hF, 0);
    write_expect(16'h0044, 32'd16384, 4'hF, 0);
    write_expect(16'h0048, 32'd200000, 4'hF, 0);
    write_expect(16'h8000 + 16'(((3 << 9) | 258) * 4), 32'h1000_0000, 4'hF, 0);
    write_expect(16'h8000 + 16'(((3 << 9) | 259) * 4), 32'h2000_0000, 4'hF, 0);

    // Fill every deadline sorter at tick 100, one channel a port
    time_to(100);
    fork
      enqueue_run(0, 256, 24, 100);
      enqueue_run(1, 256, 24, 100);
      enqueue_run(2, 256, 24, 100);
      enqueue_run(3, 256, 24, 100);
    join
    repeat (30) @(posedge clk);
    for (int port = 0; port < 4; port++) read_expect(16'h0100 + 16'(port * 32), 32'(24 << 8), '1, 0);

    // Enter the bank 0 heads at tick 98,304 and the bank 1 heads at tick 114,688
    for (int bank = 0; bank < 2; bank++) begin
      time_to(98304 + 16384 * bank);
      fork
        enqueue_run(0, 257 + bank, 1, 64);
        enqueue_run(1, 257 + bank, 1, 64);
        enqueue_run(2, 257 + bank, 1, 64);
        if (bank == 0) begin
          for (int index = 0; index < 32; index++) begin
            if (index % 4 == 0) enqueue(3, (3 << 9) | 257, 64 + index, 1'b0, -1, 0, 0, 1'b0);
            else if (index == 1) enqueue(3, (3 << 9) | 258, 64 + index, 1'b0, -1, 0, 0, 1'b0);
            else enqueue(3, (3 << 9) | 259, 64 + index, 1'b0, -1, 0, 0, 1'b0);
            if (index % 4 == 0) bank_zero[index / 4] = last_packet((3 << 9) | 257);
            if (index == 1) head[3][1] = last_packet((3 << 9) | 258);
          end
        end
      join
      for (int port = 0; port < 3; port++) begin
        head[port][bank] = last_packet((port << 9) | (257 + bank));
        if (packet_deadline[head[port][bank]] != 20'(98304 + 16384 * bank)) begin
          fail($sformatf("late_limit: port %0d flow %0d has deadline %0d, expected %0d", port, 257 + bank,
                         packet_deadline[head[port][bank]], 98304 + 16384 * bank));
        end
      end
      repeat (20) @(posedge clk);
    end
    for (int port = 0; port < 3; port++) read_expect(16'h0100 + 16'(port * 32), 32'((24 << 8) | 2), '1, 0);

    // Check port 3's deadlines, which the late limit crosses while its bit 16 is set
    head[3][0] = bank_zero[0];
    for (int position = 0; position < 8; position++) begin
      if (packet_deadline[bank_zero[position]] != 20'd98304) begin
        fail($sformatf("late_limit: port 3 bank 0 entry %0d has deadline %0d, expected 98,304", position,
                       packet_deadline[bank_zero[position]]));
      end
    end
    if (!(packet_deadline[head[3][1]] > 20'd98304 && packet_deadline[head[3][1]] < 20'd131072)) begin
      fail($sformatf("late_limit: port 3 bank 1 head has deadline %0d, expected one between 98,304 and 131,072",
                     packet_deadline[head[3][1]]));
    end
    read_expect(16'h0160, 32'((24 << 8) | 32), '1, 0);
    $display("late_limit: ports 0 to 2 hold 24 deadline entries and heads with deadlines 98,304 and 114,688");
    $display("late_limit: port 3 holds eight bank 0 entries with deadline 98,304 and a bank 1 head with deadline %0d",
             packet_deadline[head[3][1]]);

    // Step past each head's late limit in turn
    time_to(233376);
    $display("late_limit: the fill and the bank 0 heads, and every bank 0 entry of port 3, are late by tick 233,376");
    time_to(249760);
    $display("late_limit: the bank 1 heads are late by tick 249,760");
    time_to(270000);
    for (int port = 0; port < 4; port++) begin
      if (departure_log_count[port] != 0) fail($sformatf("late_limit: port %0d departed while its ready was low", port));
    end

    // Release every port and expect the fill, then the bank 0 head, then the bank 1 head
    @(negedge clk);
    dep_ready = 4'hF;
    for (int port = 0; port < 3; port++) begin
      wait_departures(port, 26, 1000);
      expect_port_fill(port);
      if (departure_log[port][24] != head[port][0] || departure_log[port][25] != head[port][1]) begin
        fail($sformatf("late_limit: port %0d departures 25 and 26 are flows %0d and %0d, expected 257 and then 258", port,
                       packet_flow[departure_log[port][24]], packet_flow[departure_log[port][25]]));
      end
    end
    $display("late_limit: on ports 0 to 2 the bank 0 head departs directly after the fill and ahead of the bank 1 head");

    // Expect port 3's fill, its eight bank 0 entries in bank order, then its bank 1 head
    wait_departures(3, 56, 1000);
    expect_port_fill(3);
    for (int position = 0; position < 8; position++) begin
      packet = departure_log[3][24 + position];
      if (packet != bank_zero[position]) begin
        fail($sformatf("late_limit: port 3 departure %0d is flow %0d length %0d, expected bank 0 position %0d%s%0d)",
                       25 + position, packet_flow[packet], packet_length[packet], position, " (flow 257 length ",
                       packet_length[bank_zero[position]]));
      end
    end
    if (departure_log[3][32] != head[3][1]) begin
      fail($sformatf("late_limit: port 3 departure 33 is flow %0d, expected the bank 1 head (flow 258)",
                     packet_flow[departure_log[3][32]]));
    end
    $display("late_limit: on port 3 all eight bank 0 entries depart after the fill and ahead of the bank 1 head");
    drain(2000);
    check_counts(1'b1);
    check_errors();
  endtask

  // Check that a port's first 24 departures are its fill flow 256
  task automatic expect_port_fill(input int port);
    for (int position = 0; position < 24; position++) begin
      int packet;
      packet = departure_log[port][position];
      if (packet_flow[packet] != 256) begin
        fail($sformatf("late_limit: port %0d departure %0d is flow %0d, expected a packet of the fill", port,
                       position + 1, packet_flow[packet]));
      end
    end
  endtask

  // Last packet of a flow
  function automatic int last_packet(input int flow);
    for (int index = packet_count - 1; index >= 0; index--) begin
      if (packet_port[index] == flow >> 9 && packet_flow[index] == (flow & 511)) return index;
    end
    return -1;
  endfunction

  // Time base one edge before a packet's handshake, and three edges before an edge
  function automatic longint arrival_of(input int packet);
    return absolute_history[int'((packet_edge[packet] - 1) % HISTORY)];
  endfunction

  function automatic longint lagged_time(input longint edge_number);
    return absolute_history[int'((edge_number - 3) % HISTORY)];
  endfunction

  // Two requests of a clamped flow that could reach port 0 against their arrival order
  task automatic test_grant_order();
    int first;
    int third;
    int fourth;
    longint third_arrival;
    longint fourth_arrival;
    longint third_edge;
    longint fourth_edge;
    int waited;

    // Write a flow whose increment saturates, and unregulated load flows
    write_expect(16'h8000 + 16'(11'h1F0 * 4), 32'h0FFF_FFFF, 4'hF, 0);
    for (int index = 0; index < 12; index++) write_expect(16'h8000 + 16'((384 + index) * 4), 32'h0, 4'hF, 0);

    for (int delay = 1; delay <= 4; delay++) begin
      // Step the time base by 2^12 every cycle
      time_held = 1'b1;
      @(negedge clk);
      time_target = time_absolute + 64'd4096 * 800;

      // Leave NE two saturated increments after the first arrival
      // Give each packet of the flow its own length, since departures are matched by flow and length.
      enqueue(0, 11'h1F0, 16383, 1'b0, -1, 0, 0, 1'b0);
      first = last_packet(11'h1F0);
      enqueue(0, 11'h1F0, 16382, 1'b0, -1, 0, 0, 1'b0);

      // Queue the third packet behind channel 0's load and the fourth on idle channel 1
      fork
        begin
          for (int index = 0; index < 4; index++) enqueue(0, 384 + index, 64, 1'b0, -1, 0, 0, 1'b0);
          enqueue(0, 11'h1F0, 16381, 1'b0, -1, 0, 0, 1'b0);
          third = last_packet(11'h1F0);
          repeat (delay - 1) @(negedge clk);
          enqueue(1, 11'h1F0, 16380, 1'b0, -1, 0, 0, 1'b0);
          fourth = last_packet(11'h1F0);
        end
        begin
          for (int index = 0; index < 15; index++) enqueue(2, 388 + index % 4, 64, 1'b0, -1, 0, 0, 1'b0);
        end
        begin
          for (int index = 0; index < 15; index++) enqueue(3, 392 + index % 4, 64, 1'b0, -1, 0, 0, 1'b0);
        end
      join
      if (packet_edge[fourth] != packet_edge[third] + delay) begin
        fail($sformatf("grant_order: fourth packet taken %0d cycles after the third, not %0d",
                       packet_edge[fourth] - packet_edge[third], delay));
      end

      // Expect each of the two to be clamped to its arrival plus 2^18 - 1
      third_arrival = arrival_of(third);
      fourth_arrival = arrival_of(fourth);
      if (third_arrival - arrival_of(first) > 262142) fail("grant_order: third packet arrived too late for the clamp");
      if (packet_key_absolute[third] != third_arrival + 262143
          || packet_key_absolute[fourth] != fourth_arrival + 262143) begin
        fail("grant_order: the bench's model does not clamp the third and fourth packets");
      end
      $display("grant_order: delay %0d, third packet arrives at %0d and fourth at %0d, each eligible 262,143 later",
               delay, third_arrival, fourth_arrival);

      // Wait for both departures
      third_edge = -1;
      fourth_edge = -1;
      waited = 0;
      while (third_edge < 0 || fourth_edge < 0) begin
        @(negedge clk);
        if (third_edge < 0 && packet_state[third] == 1) third_edge = cycle - 1;
        if (fourth_edge < 0 && packet_state[fourth] == 1) fourth_edge = cycle - 1;
        waited++;
        if (waited > 2000) fail("grant_order: third or fourth packet never departed");
      end
      $display("grant_order: delay %0d, third departs at time base %0d and fourth at %0d", delay,
               lagged_time(third_edge), lagged_time(fourth_edge));
      if (lagged_time(third_edge) < third_arrival + 262143) fail("grant_order: third packet left before its time");
      if (lagged_time(fourth_edge) < fourth_arrival + 262143) fail("grant_order: fourth packet left before its time");

      // Check the counts and errors, then clear the flow state with a core reset
      drain(2000);
      check_counts(1'b1);
      check_errors();
      pulse_core_reset(4);
      repeat (4) @(posedge clk);
    end
  endtask

  // Select a test by comparisons, since a case on a string fails at run time in Icarus 13
  task automatic run_test(input string name);
    if (name == "workload") test_workload();
    else if (name == "hotspot") test_hotspot();
    else if (name == "reset_core") test_reset_core();
    else if (name == "reset_axi") test_reset_axi();
    else if (name == "config") test_config();
    else if (name == "reset_axi_pending") test_reset_axi_pending();
    else if (name == "reset_edge") test_reset_edge();
    else if (name == "late_order") test_late_order();
    else if (name == "late_group") test_late_group();
    else if (name == "late_behind_late") test_late_behind_late();
    else if (name == "late_behind_waiting") test_late_behind_waiting();
    else if (name == "late_sequence") test_late_sequence();
    else if (name == "waiting_order") test_waiting_order();
    else if (name == "late_limit") test_late_limit();
    else if (name == "grant_order") test_grant_order();
    else if (name == "idle" || name == "rate" || name == "stall" || name == "credit" || name == "order"
             || name == "window") run_case(name);
    else fail({"unknown test ", name});
    $display("run %s done at cycle %0d", name, cycle);
  endtask

  // Run the tests of a comma-separated list in turn
  // Reset the core between two tests, so that each starts with no packet, bound or flow state in the block.
  task automatic run_tests(input string names);
    int start;
    start = 0;
    for (int index = 0; index <= names.len(); index++) begin
      if (index == names.len() || names[index] == ",") begin
        if (start > 0) begin
          @(negedge clk);
          dep_ready = 4'hF;
          time_held = 1'b0;
          time_target = time_absolute;
          pulse_core_reset(4);
          repeat (4) @(posedge clk);
        end
        run_test(names.substr(start, index - 1));
        start = index + 1;
      end
    end
  endtask

  initial begin
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("test %s, clk period %0.3f ns", test_name, period_ns);

    // Reset both domains
    rst_n = 1'b0;
    aresetn = 1'b0;
    for (int port = 0; port < 4; port++) handshake_seen[port] = 1'b1;
    repeat (10) @(negedge clk);
    @(posedge aclk);
    @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (4) @(posedge clk);
    read_identification();

    run_tests(test_name);
    $display("BENCH PASS");
    $finish;
  end

endmodule
