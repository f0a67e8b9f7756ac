// ===========================================================================
// sram_sp_64x256.sv  Single-port 64x256 SRAM macro wrapper
// ===========================================================================

module sram_sp_64x256 (
  input  logic         clk,
  input  logic         read_en,
  input  logic [5:0]   read_addr,
  input  logic         write_en,
  input  logic [5:0]   write_addr,
  input  logic [255:0] write_data,
  output logic [255:0] read_data
);

  logic [5:0] address;

  assign address = write_en ? write_addr : read_addr;

  fakeram7_64x256 u_macro (
    .rd_out  (read_data),
    .addr_in (address),
    .we_in   (write_en),
    .wd_in   (write_data),
    .clk     (clk),
    .ce_in   (read_en | write_en)
  );

  // A single-port macro loses one of a read and a write in the same cycle.
  always_ff @(posedge clk) begin
    assert (!(read_en && write_en));
  end

endmodule
