// AXI4-Lite register slave

module tsched_axil (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [15:0] s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [15:0] s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,
  output logic        request_valid,
  output logic        request_write,
  output logic [15:0] request_address,
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_ack,
  input  logic        response_error,
  input  logic [31:0] response_data,
  input  logic        core_in_reset,
  input  logic        access_blocked
);

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  logic busy;
  logic start_allowed;
  logic start_read;
  logic start_write;
  logic read_accepted;
  logic write_accepted;
  logic request_done;
  logic answer_error;
  logic read_answer;
  logic write_answer;

  // Decide on a new transfer
  // The readies are flops, so a transfer is chosen from the valids of the
  // previous edge and the ready pulse lasts one cycle. AXI keeps a valid high
  // until its handshake, so the pulse always completes the transfer.
  assign busy = s_axil_arready | s_axil_awready | request_valid | s_axil_bvalid | s_axil_rvalid;
  assign start_allowed = ~busy & ~access_blocked & ~response_ack;
  assign start_read = start_allowed & s_axil_arvalid;
  assign start_write = start_allowed & ~s_axil_arvalid & s_axil_awvalid & s_axil_wvalid;

  // Detect handshakes and the core answer
  assign read_accepted = s_axil_arready & s_axil_arvalid;
  assign write_accepted = s_axil_awready & s_axil_wready & s_axil_awvalid & s_axil_wvalid;
  assign request_done = request_valid & (response_ack | core_in_reset);

  // Answer directly when the core went into reset
  // A ready that rose before a reset starting between two aclk edges is still
  // high at the next one, so a transfer taken there is refused here and never
  // reaches the core.
  assign answer_error = core_in_reset | response_error;
  assign read_answer = (read_accepted & core_in_reset) | (request_done & ~request_write);
  assign write_answer = (write_accepted & core_in_reset) | (request_done & request_write);

  // Pulse the readies
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axil_arready <= 1'b0;
      s_axil_awready <= 1'b0;
      s_axil_wready <= 1'b0;
    end else begin
      s_axil_arready <= start_read;
      s_axil_awready <= start_write;
      s_axil_wready <= start_write;
    end
  end

  // Hold the request until the core answers
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      request_valid <= 1'b0;
      request_write <= 1'b0;
    end else if (read_accepted | write_accepted) begin
      request_valid <= ~core_in_reset;
      request_write <= write_accepted;
    end else if (request_done) begin
      request_valid <= 1'b0;
    end
  end

  // Capture the request fields
  always_ff @(posedge aclk) begin
    if (read_accepted) begin
      request_address <= s_axil_araddr;
    end else if (write_accepted) begin
      request_address <= s_axil_awaddr;
      request_data <= s_axil_wdata;
      request_strobe <= s_axil_wstrb;
    end
  end

  // Return the write response
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axil_bvalid <= 1'b0;
      s_axil_bresp <= RESPONSE_OKAY;
    end else if (write_answer) begin
      s_axil_bvalid <= 1'b1;
      s_axil_bresp <= answer_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
    end else if (s_axil_bready) begin
      s_axil_bvalid <= 1'b0;
    end
  end

  // Return the read response
  always_ff @(posedge aclk) begin
    if (!aresetn) begin
      s_axil_rvalid <= 1'b0;
      s_axil_rresp <= RESPONSE_OKAY;
      s_axil_rdata <= '0;
    end else if (read_answer) begin
      s_axil_rvalid <= 1'b1;
      s_axil_rresp <= answer_error ? RESPONSE_SLVERR : RESPONSE_OKAY;
      s_axil_rdata <= answer_error ? 32'h0 : response_data;
    end else if (s_axil_rready) begin
      s_axil_rvalid <= 1'b0;
    end
  end

endmodule
