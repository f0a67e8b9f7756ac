// ===========================================================================
// sram_1r1w_64x64.sv  Two-port 64x64 register file wrapper
// ===========================================================================

module sram_1r1w_64x64 (
  input  logic        clk,

  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,

  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data
);

  fakeregfile_64x64 u_macro (
    .wclk      (clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  ({64{1'b1}}),
    .rclk      (clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data)
  );

endmodule
