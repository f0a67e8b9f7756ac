// ===========================================================================
// fakeregfile_64x64.sv  Simulation model of the 64x64 register file
// ===========================================================================

module fakeregfile_64x64 (
  output logic [63:0] rdata_out,
  input  logic [63:0] wdata_in,
  input  logic [5:0]  raddr_in,
  input  logic [5:0]  waddr_in,
  input  logic [63:0] wmask_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic        wclk,
  input  logic        rclk
);

  logic [63:0] memory [64];

  // Write port
  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // Read port, stuck-at fault applied on the way out
  // A read of the word being written in the same cycle returns unknown data,
  // because the macro gives no read-during-write guarantee.
  always_ff @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 'x;
      end else begin
        rdata_out <= memory[raddr_in];
        if (mem_fault_pkg::rf_fault_enable && raddr_in == 6'(mem_fault_pkg::rf_fault_addr)) begin
          rdata_out[mem_fault_pkg::rf_fault_bit] <= mem_fault_pkg::rf_fault_value;
        end
      end
    end
  end

endmodule
