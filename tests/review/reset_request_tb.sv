// Register write held across a core reset
`timescale 1ns/1ps

module reset_request_tb;

  string bench_name = "reset_request";
  real bench_time_limit_ns = 40000.0;

  `include "review_top.svh"

  localparam logic [15:0] BOUND_ADDRESS = 16'h004C;
  localparam logic [31:0] HELD_VALUE = 32'h0001_2345;
  localparam logic [31:0] NEXT_VALUE = 32'h0002_0A0A;
  localparam int LAST_OFFSET = 6;

  // Pulse rst_n low a set number of core cycles after the write handshake
  task automatic reset_after_handshake(input int offset, input int length);
    do @(posedge aclk); while (!(s_axil_awvalid && s_axil_awready && s_axil_wvalid && s_axil_wready));
    repeat (offset) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  logic [1:0] held_resp;
  logic [1:0] resp;
  logic [31:0] data;
  int answered_error;

  initial begin
    reset_all();
    tbase = 20'd100;
    answered_error = 0;

    for (int length = 1; length <= 2; length++) begin
      for (int offset = 0; offset <= LAST_OFFSET; offset++) begin

        // Write BOUND_3 and reset the core while the write is held or served
        fork
          axi_write(BOUND_ADDRESS, HELD_VALUE, held_resp);
          reset_after_handshake(offset, length);
        join
        if (held_resp == 2'b10) answered_error++;

        // The bound must hold its reset value whatever the answer was
        axi_read(BOUND_ADDRESS, data, resp);
        $display("reset_request: reset of %0d cycle(s) %0d cycles after the handshake, write answered %b, BOUND_3 reads %h",
                 length, offset, held_resp, data);
        if (resp != 2'b00) finish(1'b0, "the read after the reset was refused");
        if (data != 32'h0) finish(1'b0, "the held write took effect after the core reset");

        // The next access is served normally
        axi_write(BOUND_ADDRESS, NEXT_VALUE, resp);
        axi_read(BOUND_ADDRESS, data, resp);
        if (data != NEXT_VALUE) finish(1'b0, $sformatf("BOUND_3 reads %h after a plain write", data));
        rst_n = 1'b0;
        repeat (2) @(negedge clk);
        rst_n = 1'b1;
        repeat (4) @(negedge clk);
      end
    end

    if (answered_error == 0) finish(1'b0, "no write met the reset while in the core");
    finish(1'b1, $sformatf("%0d writes ended with SLVERR, and none took effect after the reset", answered_error));
  end

endmodule
