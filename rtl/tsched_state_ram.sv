// Flow-state SRAM

module tsched_state_ram (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  // Write whole words on both ports of the core clock
  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .raddr_in  (read_address),
    .ren_in    (read_enable),
    .rclk      (clk),
    .waddr_in  (write_address),
    .wen_in    (write_enable),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .wclk      (clk)
  );

endmodule
