// ===========================================================================
// tx_framer.sv  Header fill, chunk CRCs and retry buffer write
// ===========================================================================

module tx_framer
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         link_up,
  input  logic         link_restart,

  input  logic         chunk_valid,
  input  logic [511:0] chunk_data,
  input  logic [1:0]   chunk_index,
  input  logic [1:0]   chunk_vc,
  input  logic         chunk_shared,
  input  logic [7:0]   chunk_seq,
  input  logic         chunk_write,
  input  logic         chunk_commit,
  output logic         chunk_take,

  input  logic         read_en,
  input  logic         read_macro,
  input  logic         read_en_next,
  input  logic         read_macro_next,

  output logic         write_en,
  output logic         write_macro,
  output logic [5:0]   write_addr,
  output logic [255:0] write_data,

  output logic [7:0]   written_seq,
  output logic         flit_written,
  output logic [1:0]   take_free_next,
  output logic         busy
);

  // ------------------------------------------------------------------------
  // CRC helpers
  // ------------------------------------------------------------------------

  // Zero-initial CRC of sixteen bytes, byte 0 first
  function automatic logic [15:0] crc_of_bytes(input logic [127:0] bytes);
    logic [15:0] crc;
    crc = 16'h0000;
    for (int i = 0; i < 16; i++)
      crc = crc16_byte(crc, bytes[8*i +: 8]);
    return crc;
  endfunction

  // Carry a CRC state over fourteen zero bytes
  function automatic logic [15:0] crc_skip_fourteen(input logic [15:0] state);
    logic [15:0] crc;
    crc = state;
    for (int i = 0; i < 14; i++)
      crc = crc16_byte(crc, 8'h00);
    return crc;
  endfunction

  // Both maps are linear. Each check bit is written as the parity of a
  // constant mask of its inputs, because the byte loop above maps to an
  // XOR chain about thirty gates deep.
  function automatic logic [2047:0] tree_crc_masks();
    logic [2047:0] masks;
    logic [15:0]   column;
    masks = '0;
    for (int i = 0; i < 128; i++) begin
      column = crc_of_bytes(128'd1 << i);
      for (int k = 0; k < 16; k++)
        masks[128*k + i] = column[k];
    end
    return masks;
  endfunction

  function automatic logic [255:0] skip_crc_masks();
    logic [255:0] masks;
    logic [15:0]  column;
    masks = '0;
    for (int i = 0; i < 16; i++) begin
      column = crc_skip_fourteen(16'd1 << i);
      for (int k = 0; k < 16; k++)
        masks[16*k + i] = column[k];
    end
    return masks;
  endfunction

  localparam logic [2047:0] TREE_MASKS = tree_crc_masks();
  localparam logic [255:0]  SKIP_MASKS = skip_crc_masks();

  function automatic logic [15:0] tree_parity(input logic [127:0] bytes);
    logic [15:0] crc;
    for (int k = 0; k < 16; k++)
      crc[k] = ^(bytes & TREE_MASKS[128*k +: 128]);
    return crc;
  endfunction

  function automatic logic [15:0] skip_parity(input logic [15:0] state);
    logic [15:0] crc;
    for (int k = 0; k < 16; k++)
      crc[k] = ^(state & SKIP_MASKS[16*k +: 16]);
    return crc;
  endfunction

  // Share of the 0xFFFF start value in a chunk CRC pair
  localparam logic [31:0] ZERO_CHUNK_CRC = chunk_crc('0, 16'hFFFF);

  // ------------------------------------------------------------------------
  // Second beat holding register
  // ------------------------------------------------------------------------

  logic         upper_valid;
  logic         upper_next;
  logic [255:0] upper_data;
  logic [1:0]   upper_index;
  logic [7:0]   upper_seq;
  logic         upper_commit;
  logic [31:0]  lower_crc;

  logic         upper_valid_tree;
  logic         upper_valid_data;

  // ------------------------------------------------------------------------
  // Write selection
  // ------------------------------------------------------------------------

  header_t      header;
  logic [255:0] lower_data;
  logic         write_wanted;
  logic         write_free;

  always_comb begin
    header        = '0;
    header.ftype  = FLIT_DATA;
    header.vc     = chunk_vc;
    header.shared = chunk_shared;
    header.seq    = chunk_seq;
  end

  always_comb begin
    lower_data = chunk_data[255:0];
    if (chunk_index == 2'd0)
      lower_data[63:0] = header;
  end

  assign write_wanted = upper_valid | (chunk_valid & chunk_write);

  assign write_macro = upper_valid ? upper_seq[0] : chunk_seq[0];

  assign write_addr = upper_valid ? {upper_seq[3:1], upper_index, 1'b1} : {chunk_seq[3:1], chunk_index, 1'b0};

  // The retry buffer read always wins a macro.
  assign write_free = ~(read_en & (read_macro == write_macro));

  assign write_en = write_wanted & write_free;

  assign chunk_take = chunk_valid & (~chunk_write | (~upper_valid & write_free));

  // ------------------------------------------------------------------------
  // CRC tree, shared by both beats of a chunk
  // ------------------------------------------------------------------------

  logic [127:0] even_bytes;
  logic [127:0] odd_bytes;
  logic [31:0]  tree_crc;
  logic [31:0]  chunk_crc_pair;

  // The upper beat enters two byte places late. Leading zero bytes leave a
  // zero-initial CRC unchanged, which lets one tree serve both beats.
  always_comb begin
    even_bytes = '0;
    odd_bytes  = '0;
    if (upper_valid_tree) begin
      for (int i = 2; i < 16; i++) begin
        even_bytes[8*i +: 8] = upper_data[16*(i-2) +: 8];
        odd_bytes[8*i +: 8]  = upper_data[16*(i-2)+8 +: 8];
      end
    end else begin
      for (int i = 0; i < 16; i++) begin
        even_bytes[8*i +: 8] = lower_data[16*i +: 8];
        odd_bytes[8*i +: 8]  = lower_data[16*i+8 +: 8];
      end
    end
  end

  assign tree_crc = {tree_parity(even_bytes), tree_parity(odd_bytes)};

  assign chunk_crc_pair = {skip_parity(lower_crc[31:16]), skip_parity(lower_crc[15:0])}
                        ^ tree_crc
                        ^ ZERO_CHUNK_CRC;

  // ------------------------------------------------------------------------
  // Write data
  // ------------------------------------------------------------------------

  always_comb begin
    if (upper_valid_data) begin
      write_data              = upper_data;
      write_data[231:224]     = chunk_crc_pair[31:24];
      write_data[239:232]     = chunk_crc_pair[15:8];
      write_data[247:240]     = chunk_crc_pair[23:16];
      write_data[255:248]     = chunk_crc_pair[7:0];
    end else begin
      write_data = lower_data;
    end
  end

  // ------------------------------------------------------------------------
  // Beat state
  // ------------------------------------------------------------------------

  always_comb begin
    if (upper_valid)
      upper_next = ~write_free;
    else
      upper_next = chunk_valid & chunk_write & write_free;
  end

  // Macros free for a chunk in the next cycle
  assign take_free_next[0] = ~upper_next & ~(read_en_next & ~read_macro_next);
  assign take_free_next[1] = ~upper_next & ~(read_en_next & read_macro_next);

  // Each 256-bit select has its own copy of upper_valid, because the one
  // register drove about 1,200 pins through a long buffer tree. Keep on the
  // block stops synthesis from merging the three flops, which it still does
  // with keep on the variables alone.
  (* keep *)
  always_ff @(posedge clk) begin
    if (rst | link_restart) begin
      upper_valid      <= 1'b0;
      upper_valid_tree <= 1'b0;
      upper_valid_data <= 1'b0;
    end else begin
      upper_valid      <= upper_next;
      upper_valid_tree <= upper_next;
      upper_valid_data <= upper_next;
    end
  end

  always_ff @(posedge clk) begin
    if (~upper_valid & chunk_valid & chunk_write & write_free) begin
      upper_data   <= chunk_data[511:256];
      upper_index  <= chunk_index;
      upper_seq    <= chunk_seq;
      upper_commit <= chunk_commit;
      lower_crc    <= tree_crc;
    end
  end

  // Egress may start a flit in the cycle of its last beat, so that its read
  // overlaps the write of the next flit into the other macro.
  assign flit_written = upper_valid & write_free & upper_commit & link_up;

  always_ff @(posedge clk) begin
    if (rst | link_restart)
      written_seq <= 8'd0;
    else if (flit_written)
      written_seq <= upper_seq + 8'd1;
  end

  assign busy = upper_valid;

endmodule
