// Top-level harness for the directed review benches

  // Clocks and resets
  logic clk = 1'b0;
  logic aclk = 1'b0;
  logic rst_n = 1'b0;
  logic aresetn = 1'b0;
  longint cycle = 0;

  // Enqueue channels, credits and departures
  logic [3:0] enq_valid = '0;
  logic [3:0] enq_ready;
  logic [10:0] enq_flow [4];
  logic [13:0] enq_len [4];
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
    .scan_en(1'b0), .scan_in(31'd0), .scan_out(scan_out)
  );

  // Drive clk and aclk with coincident rising edges
  initial begin
    forever begin
      #0.5555;
      clk = 1'b1;
      aclk = ~aclk;
      #0.5555;
      clk = 1'b0;
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Report the verdict and stop
  task automatic finish(input bit passed, input string reason);
    $display("%s: %s", bench_name, reason);
    $display("%s: %s", bench_name, passed ? "PASS" : "FAIL");
    $finish;
  endtask

  initial begin
    #(bench_time_limit_ns);
    finish(1'b0, "time limit reached");
  end

  // Reset both domains
  task automatic reset_all();
    rst_n = 1'b0;
    aresetn = 1'b0;
    for (int channel = 0; channel < 4; channel++) begin
      enq_flow[channel] = '0;
      enq_len[channel] = '0;
    end
    repeat (8) @(negedge clk);
    rst_n = 1'b1;
    aresetn = 1'b1;
    repeat (8) @(negedge clk);
  endtask

  // Write one register and return its response
  task automatic axi_write(input logic [15:0] address, input logic [31:0] data, output logic [1:0] resp);
    int waited;
    @(posedge aclk);
    @(negedge clk);
    s_axil_awvalid = 1'b1;
    s_axil_awaddr = address;
    s_axil_wvalid = 1'b1;
    s_axil_wdata = data;
    s_axil_wstrb = 4'hF;
    s_axil_bready = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
      if (waited > 2000) finish(1'b0, $sformatf("write to %h never accepted", address));
    end while (!(s_axil_awready && s_axil_wready));
    @(negedge clk);
    s_axil_awvalid = 1'b0;
    s_axil_wvalid = 1'b0;
    waited = 0;
    while (!s_axil_bvalid) begin
      @(posedge aclk);
      waited++;
      if (waited > 2000) finish(1'b0, $sformatf("write to %h never answered", address));
    end
    resp = s_axil_bresp;
    @(posedge aclk);
    @(negedge clk);
    s_axil_bready = 1'b0;
  endtask

  // Read one register and return its data and response
  task automatic axi_read(input logic [15:0] address, output logic [31:0] data, output logic [1:0] resp);
    int waited;
    @(posedge aclk);
    @(negedge clk);
    s_axil_arvalid = 1'b1;
    s_axil_araddr = address;
    s_axil_rready = 1'b1;
    waited = 0;
    do begin
      @(posedge aclk);
      waited++;
      if (waited > 2000) finish(1'b0, $sformatf("read of %h never accepted", address));
    end while (!s_axil_arready);
    @(negedge clk);
    s_axil_arvalid = 1'b0;
    waited = 0;
    while (!s_axil_rvalid) begin
      @(posedge aclk);
      waited++;
      if (waited > 2000) finish(1'b0, $sformatf("read of %h never answered", address));
    end
    data = s_axil_rdata;
    resp = s_axil_rresp;
    @(posedge aclk);
    @(negedge clk);
    s_axil_rready = 1'b0;
  endtask

  // Write one flow-table entry and expect OKAY
  task automatic write_flow(input int flow, input logic [27:0] rate, input logic [3:0] class_index);
    logic [1:0] resp;
    axi_write(16'h8000 + 16'(flow * 4), {class_index, rate}, resp);
    if (resp != 2'b00) finish(1'b0, $sformatf("flow-table write of flow %0d answered %b", flow, resp));
  endtask
