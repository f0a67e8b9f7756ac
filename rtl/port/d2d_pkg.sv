// ===========================================================================
// d2d_pkg.sv  Flit header, CRC and link constants
// ===========================================================================

package d2d_pkg;

  // ------------------------------------------------------------------------
  // Sizes
  // ------------------------------------------------------------------------
  localparam int BEAT_W        = 256;
  localparam int CHUNK_W       = 512;
  localparam int BEATS_PER_FLIT = 8;
  localparam int NUM_VC        = 4;
  localparam int RETRY_FLITS   = 16;
  localparam int RX_FLITS      = 16;
  localparam int SHARED_SLOTS  = 12;

  // ------------------------------------------------------------------------
  // Header
  // ------------------------------------------------------------------------
  typedef enum logic [1:0] {
    FLIT_DATA   = 2'd0,
    FLIT_CREDIT = 2'd1,
    FLIT_INIT   = 2'd2,
    FLIT_UNUSED = 2'd3
  } flit_type_e;

  // Bytes 0 to 7 of chunk 0 as a little-endian word: ftype sits in bits 1:0.
  typedef struct packed {
    logic [7:0]       shared_limit;
    logic [3:0][7:0]  limit;
    logic [7:0]       ack;
    logic [7:0]       seq;
    logic [1:0]       nak_id;
    logic             nak;
    logic             shared;
    logic [1:0]       vc;
    flit_type_e       ftype;
  } header_t;

  // Refreshable fields: nak, nak_id, ack, the four limits and shared_limit
  localparam logic [63:0] REFRESH_MASK = 64'hFFFF_FFFF_FFFF_00E0;

  // Power states
  localparam logic [1:0] PWR_OFF  = 2'd0;
  localparam logic [1:0] PWR_AUTO = 2'd1;
  localparam logic [1:0] PWR_ON   = 2'd2;
  localparam logic [1:0] PWR_BIST = 2'd3;

  // ------------------------------------------------------------------------
  // CRC-16, polynomial 0x1021, bytes enter MSB first
  // ------------------------------------------------------------------------
  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    logic [15:0] c;
    c = crc;
    for (int i = 7; i >= 0; i--) begin
      if (c[15] ^ data[i])
        c = {c[14:0], 1'b0} ^ 16'h1021;
      else
        c = {c[14:0], 1'b0};
    end
    return c;
  endfunction

  // CRC-E over even bytes 0..58 and CRC-O over odd bytes 1..59 of a chunk
  function automatic logic [31:0] chunk_crc(input logic [CHUNK_W-1:0] chunk, input logic [15:0] init);
    logic [15:0] crc_e;
    logic [15:0] crc_o;
    crc_e = init;
    crc_o = init;
    for (int i = 0; i < 30; i++) begin
      crc_e = crc16_byte(crc_e, chunk[16*i +: 8]);
      crc_o = crc16_byte(crc_o, chunk[16*i+8 +: 8]);
    end
    return {crc_e, crc_o};
  endfunction

  // Place CRC-E and CRC-O into bytes 60 to 63 of a chunk
  function automatic logic [CHUNK_W-1:0] put_crc(input logic [CHUNK_W-1:0] chunk, input logic [31:0] crc);
    logic [CHUNK_W-1:0] c;
    c = chunk;
    c[8*60 +: 8] = crc[31:24];
    c[8*62 +: 8] = crc[23:16];
    c[8*61 +: 8] = crc[15:8];
    c[8*63 +: 8] = crc[7:0];
    return c;
  endfunction

  // Zero-initial-value CRC pair of a header alone (the rest of the chunk zero)
  function automatic logic [31:0] header_crc(input logic [63:0] header);
    return chunk_crc({{(CHUNK_W-64){1'b0}}, header}, 16'h0000);
  endfunction

endpackage
