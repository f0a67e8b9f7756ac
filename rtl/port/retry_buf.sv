// ===========================================================================
// retry_buf.sv  Retry buffer, two macros by sequence parity
// ===========================================================================

module retry_buf (
  input  logic         clk,

  input  logic         read_en,
  input  logic         read_macro,
  input  logic [5:0]   read_addr,
  output logic [255:0] read_data,

  input  logic         write_en,
  input  logic         write_macro,
  input  logic [5:0]   write_addr,
  input  logic [255:0] write_data,

  input  logic         bist_active,
  input  logic         bist_we,
  input  logic [5:0]   bist_waddr,
  input  logic         bist_value,
  input  logic         bist_re,
  input  logic [5:0]   bist_raddr,
  output logic [511:0] bist_rdata
);

  logic [1:0]         macro_read_en;
  logic [1:0]         macro_write_en;
  logic [5:0]         macro_read_addr;
  logic [5:0]         macro_write_addr;
  logic [255:0]       macro_write_data;
  logic [1:0][255:0]  macro_read_data;
  logic [1:0]         data_select;

  // Memory test drives both macros alike
  always_comb begin
    if (bist_active) begin
      macro_read_en    = {2{bist_re}};
      macro_write_en   = {2{bist_we}};
      macro_read_addr  = bist_raddr;
      macro_write_addr = bist_waddr;
      macro_write_data = {256{bist_value}};
    end else begin
      macro_read_en    = {read_en & read_macro, read_en & ~read_macro};
      macro_write_en   = {write_en & write_macro, write_en & ~write_macro};
      macro_read_addr  = read_addr;
      macro_write_addr = write_addr;
      macro_write_data = write_data;
    end
  end

  for (genvar m = 0; m < 2; m++) begin : g_macro
    sram_sp_64x256 u_sram (
      .clk        (clk),
      .read_en    (macro_read_en[m]),
      .read_addr  (macro_read_addr),
      .write_en   (macro_write_en[m]),
      .write_addr (macro_write_addr),
      .write_data (macro_write_data),
      .read_data  (macro_read_data[m])
    );
  end

  // Read data is zero in a cycle without a read, and egress needs no mask.
  always_ff @(posedge clk) begin
    data_select <= macro_read_en & {2{~bist_active}};
  end

  assign read_data = (macro_read_data[0] & {256{data_select[0]}}) | (macro_read_data[1] & {256{data_select[1]}});

  assign bist_rdata = macro_read_data;

endmodule
