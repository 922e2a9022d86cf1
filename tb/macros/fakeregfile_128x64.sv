// Flow-state SRAM model

module fakeregfile_128x64 (
  rdata_out,
  raddr_in,
  ren_in,
  rclk,
  waddr_in,
  wen_in,
  wdata_in,
  wmask_in,
  wclk
);

  output reg [63:0] rdata_out;
  input [6:0] raddr_in;
  input ren_in;
  input rclk;
  input [6:0] waddr_in;
  input wen_in;
  input [63:0] wdata_in;
  input [63:0] wmask_in;
  input wclk;

  reg [63:0] memory [0:127];

  // Read old contents, X without a read enable
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in];
    else
      rdata_out <= {64{1'bx}};
  end

  // Write the masked bits
  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
  end

endmodule
