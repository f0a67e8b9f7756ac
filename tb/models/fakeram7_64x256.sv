// ===========================================================================
// fakeram7_64x256.sv  Simulation model of the 64x256 SRAM macro
// ===========================================================================

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  import mem_fault_pkg::*;

  logic [255:0] memory [64];
  logic [255:0] word;

  // Stuck-at fault on the read side
  always_comb begin
    word = memory[addr_in];
    if (ram_fault_enable && int'(addr_in) == ram_fault_addr)
      word[ram_fault_bit] = ram_fault_value;
  end

  // A write leaves the read data unknown, so that no design relies on it.
  always_ff @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        memory[addr_in] <= wd_in;
        rd_out <= 'x;
      end else begin
        rd_out <= word;
      end
    end
  end

endmodule
