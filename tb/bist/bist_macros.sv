// ===========================================================================
// bist_macros.sv  Macro wrappers with fault planting and checks
// ===========================================================================

`timescale 1ns / 1ps

// ---------------------------------------------------------------------------
// Checker
// ---------------------------------------------------------------------------
// Keeps the last value written to each word and compares every read with
// it. A stuck-at fault planted with +fault_macro, +fault_word, +fault_bit
// and +fault_value acts on this instance alone, on reads of that word, as
// the models' own fault package does for every instance of a kind.
module bist_macro_check #(
  parameter int WIDTH = 64
) (
  input  logic             write_clk,
  input  logic             write_en,
  input  logic [5:0]       write_addr,
  input  logic [WIDTH-1:0] write_data,
  input  logic [WIDTH-1:0] write_mask,
  input  logic             read_clk,
  input  logic             read_en,
  input  logic [5:0]       read_addr,
  input  logic [WIDTH-1:0] model_data,
  output logic [WIDTH-1:0] read_data
);

  import bist_pkg::*;

  string name;
  string wanted;
  string value;
  bit    fault_here = 1'b0;
  int    fault_word = 0;
  int    fault_bit  = 0;
  logic  fault_value;

  // Fault planting
  initial begin
    name = $sformatf("%m");
    name = design_path(name.substr(0, name.len() - 9));
    if ($value$plusargs("fault_macro=%s", wanted) && name == wanted) begin
      void'($value$plusargs("fault_word=%d", fault_word));
      void'($value$plusargs("fault_bit=%d", fault_bit));
      void'($value$plusargs("fault_value=%s", value));
      fault_value = (value == "0") ? 1'b0 : (value == "1") ? 1'b1 : 1'bx;
      fault_here = 1'b1;
      planted++;
      $display("fault planted in %s: word %0d bit %0d stuck at %b", name, fault_word, fault_bit, fault_value);
    end
  end

  logic word_faulty = 1'b0;

  always @(posedge read_clk) begin
    if (read_en === 1'b1)
      word_faulty <= fault_here && read_addr == 6'(fault_word);
  end

  always @* begin
    read_data = model_data;
    if (word_faulty)
      read_data[fault_bit] = fault_value;
  end

  // Expected contents and counts
  logic [WIDTH-1:0] expected [64];
  int               writes        = 0;
  int               reads         = 0;
  int               mismatches    = 0;
  int               reads_unknown = 0;
  int               unchecked     = 0;
  int               pins_unknown  = 0;
  logic [63:0]      written       = '0;
  logic [63:0]      read_words    = '0;
  logic             pending       = 1'b0;
  logic [5:0]       pending_addr;
  logic [WIDTH-1:0] pending_word;
  string            first_miss    = "";

  // Icarus misjudges $isunknown of a concatenation of ports, so each port
  // is tested alone.
  always @(posedge write_clk) begin
    if (watching && ($isunknown(write_en) || (write_en && ($isunknown(write_addr) || $isunknown(write_data)
                                                          || $isunknown(write_mask))))) begin
      pins_unknown++;
    end
    if (write_en === 1'b1 && !$isunknown(write_addr)) begin
      expected[write_addr] = (expected[write_addr] & ~write_mask) | (write_data & write_mask);
      if (watching) begin
        writes++;
        written[write_addr] = 1'b1;
      end
    end
  end

  // Reads are compared half a cycle after their edge. A read of the word
  // being written returns unknown data by the model's rule, so the checker
  // leaves it out.
  always @(posedge read_clk) begin
    if (watching && ($isunknown(read_en) || (read_en && $isunknown(read_addr)))) begin
      pins_unknown++;
    end
    pending <= 1'b0;
    if (read_en === 1'b1 && !$isunknown(read_addr) && !(write_en === 1'b1 && write_addr === read_addr)) begin
      pending      <= watching;
      pending_addr <= read_addr;
      pending_word <= expected[read_addr];
      if (watching) begin
        reads++;
        read_words[read_addr] = 1'b1;
      end
    end
  end

  always @(negedge read_clk) begin
    if (pending) begin
      if ($isunknown(pending_word)) begin
        unchecked++;
      end else if ($isunknown(read_data) || read_data !== pending_word) begin
        if ($isunknown(read_data))
          reads_unknown++;
        else
          mismatches++;
        if (first_miss == "")
          first_miss = miss_text(pending_addr, read_data, pending_word);
      end
    end
  end

  function automatic string miss_text(input logic [5:0] word, input logic [WIDTH-1:0] got,
                                      input logic [WIDTH-1:0] wanted);
    for (int index = 0; index < WIDTH; index++) begin
      if (got[index] !== wanted[index])
        return $sformatf("word %0d bit %0d read %b expected %b", word, index, got[index], wanted[index]);
    end
    return "";
  endfunction

  // Summary
  always @(posedge report_now) begin
    $display("macro %s reads %0d writes %0d words_read %0d words_written %0d mismatches %0d unknown %0d unchecked %0d pins_unknown %0d",
             name, reads, writes, $countones(read_words), $countones(written), mismatches, reads_unknown,
             unchecked, pins_unknown);
    if (first_miss != "")
      $display("macro %s first miss: %s", name, first_miss);
  end

endmodule

// ---------------------------------------------------------------------------
// Macros
// ---------------------------------------------------------------------------
// The netlist copy names these wrappers in place of the macros, and each
// wrapper holds the project's own model.
module bist_fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0]   addr_in,
  input  logic         we_in,
  input  logic [255:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);

  logic [255:0] model_data;

  fakeram7_64x256 u_model (
    .rd_out  (model_data),
    .addr_in (addr_in),
    .we_in   (we_in),
    .wd_in   (wd_in),
    .clk     (clk),
    .ce_in   (ce_in)
  );

  bist_macro_check #(.WIDTH(256)) u_check (
    .write_clk  (clk),
    .write_en   (ce_in & we_in),
    .write_addr (addr_in),
    .write_data (wd_in),
    .write_mask ({256{1'b1}}),
    .read_clk   (clk),
    .read_en    (ce_in & ~we_in),
    .read_addr  (addr_in),
    .model_data (model_data),
    .read_data  (rd_out)
  );

endmodule

module bist_fakeregfile_64x64 (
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

  logic [63:0] model_data;

  fakeregfile_64x64 u_model (
    .rdata_out (model_data),
    .wdata_in  (wdata_in),
    .raddr_in  (raddr_in),
    .waddr_in  (waddr_in),
    .wmask_in  (wmask_in),
    .wen_in    (wen_in),
    .ren_in    (ren_in),
    .wclk      (wclk),
    .rclk      (rclk)
  );

  bist_macro_check #(.WIDTH(64)) u_check (
    .write_clk  (wclk),
    .write_en   (wen_in),
    .write_addr (waddr_in),
    .write_data (wdata_in),
    .write_mask (wmask_in),
    .read_clk   (rclk),
    .read_en    (ren_in),
    .read_addr  (raddr_in),
    .model_data (model_data),
    .read_data  (rdata_out)
  );

endmodule
