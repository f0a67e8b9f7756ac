// ===========================================================================
// bench_pkg.sv  Flit CRC and header helpers for benches
// ===========================================================================

package bench_pkg;

  // Flit types
  localparam logic [1:0] TYPE_DATA   = 2'd0;
  localparam logic [1:0] TYPE_CREDIT = 2'd1;
  localparam logic [1:0] TYPE_INIT   = 2'd2;

  localparam logic [63:0] REFRESHABLE = 64'hFFFF_FFFF_FFFF_00E0;

  // ------------------------------------------------------------------------
  // CRC pair
  // ------------------------------------------------------------------------

  function automatic logic [15:0] crc16_update(logic [15:0] crc, logic [7:0] data);
    logic [15:0] next;
    next = crc;
    for (int bit_index = 7; bit_index >= 0; bit_index--) begin
      if (next[15] != data[bit_index]) begin
        next = {next[14:0], 1'b0} ^ 16'h1021;
      end else begin
        next = {next[14:0], 1'b0};
      end
    end
    return next;
  endfunction

  // {CRC-E, CRC-O} over bytes 0 to 59
  // Kept as a call, because an inlined and unrolled copy at every call site swells the build
  function automatic logic [31:0] crc_pair(logic [511:0] chunk, logic [15:0] init);
    /*verilator no_inline_task*/
    logic [15:0] crc_even;
    logic [15:0] crc_odd;
    crc_even = init;
    crc_odd = init;
    for (int i = 0; i < 30; i++) begin
      crc_even = crc16_update(crc_even, chunk[16*i +: 8]);
      crc_odd = crc16_update(crc_odd, chunk[16*i+8 +: 8]);
    end
    return {crc_even, crc_odd};
  endfunction

  // {CRC-E, CRC-O} as carried in bytes 60 to 63
  function automatic logic [31:0] carried_crc(logic [511:0] chunk);
    return {chunk[8*60 +: 8], chunk[8*62 +: 8], chunk[8*61 +: 8], chunk[8*63 +: 8]};
  endfunction

  function automatic logic [511:0] with_crc(logic [511:0] chunk, logic [31:0] crc);
    logic [511:0] framed;
    framed = chunk;
    framed[8*60 +: 8] = crc[31:24];
    framed[8*62 +: 8] = crc[23:16];
    framed[8*61 +: 8] = crc[15:8];
    framed[8*63 +: 8] = crc[7:0];
    return framed;
  endfunction

  function automatic bit chunk_good(logic [511:0] chunk);
    return crc_pair(chunk, 16'hFFFF) == carried_crc(chunk);
  endfunction

  // Patch of chunk 0's CRC pair for refreshed header fields
  function automatic logic [31:0] refresh_patch(logic [63:0] fields);
    return crc_pair({448'b0, fields & REFRESHABLE}, 16'h0000);
  endfunction

  // ------------------------------------------------------------------------
  // Header fields
  // ------------------------------------------------------------------------

  function automatic logic [1:0] hdr_type(logic [63:0] header);
    return header[1:0];
  endfunction

  function automatic logic [1:0] hdr_vc(logic [63:0] header);
    return header[3:2];
  endfunction

  function automatic logic hdr_shared(logic [63:0] header);
    return header[4];
  endfunction

  function automatic logic hdr_nak(logic [63:0] header);
    return header[5];
  endfunction

  function automatic logic [1:0] hdr_nak_id(logic [63:0] header);
    return header[7:6];
  endfunction

  function automatic logic [7:0] hdr_seq(logic [63:0] header);
    return header[15:8];
  endfunction

  function automatic logic [7:0] hdr_ack(logic [63:0] header);
    return header[23:16];
  endfunction

  function automatic logic [7:0] hdr_limit(logic [63:0] header, int vc);
    return header[24 + 8*vc +: 8];
  endfunction

  function automatic logic [7:0] hdr_shared_limit(logic [63:0] header);
    return header[63:56];
  endfunction

  // Init flit session in 11:8, echo in 19:16, echo valid in 23
  function automatic logic [3:0] init_session(logic [63:0] header);
    return header[11:8];
  endfunction

  function automatic logic [3:0] init_echo(logic [63:0] header);
    return header[19:16];
  endfunction

  function automatic logic init_echo_valid(logic [63:0] header);
    return header[23];
  endfunction

  function automatic bit init_format_ok(logic [63:0] header);
    return header[15:12] == 4'd0 && header[22:20] == 3'd0 && header[63:24] == 40'd0;
  endfunction

endpackage
