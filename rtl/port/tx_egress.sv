// ===========================================================================
// tx_egress.sv  Flit scheduling, header refresh and PHY output
// ===========================================================================

module tx_egress
  import d2d_pkg::*;
(
  input  logic         clk,
  input  logic         rst,
  input  logic         link_up,
  input  logic         link_restart,

  input  logic [7:0]   tx_oldest,
  input  logic [7:0]   written_seq,
  input  logic         flit_written,
  input  header_t      refresh_header,
  input  header_t      init_header,
  input  logic         init_request,
  input  logic         replay_nak,
  input  logic         replay_due,
  input  logic         credit_due,
  input  logic         keepalive_due,

  output logic         read_en,
  output logic         read_macro,
  output logic         read_en_next,
  output logic         read_macro_next,
  output logic [5:0]   read_addr,
  input  logic [255:0] read_data,

  output logic [255:0] phy_tx_data,
  output logic         phy_tx_valid,
  output logic         phy_tx_sof,

  output logic         flit_start,
  output logic         refresh_sent,
  output logic         init_sent,
  output logic         replay_start,
  output header_t      sent_header,
  output logic         busy
);

  localparam logic [31:0] ZERO_CHUNK_CRC = chunk_crc('0, 16'hFFFF);

  // Each header CRC bit is built as one parity tree over a constant mask.
  // The mask of bit k sits in bits 64k+63 to 64k.
  function automatic logic [2047:0] header_crc_masks();
    logic [2047:0] masks;
    logic [31:0]   column;
    masks = '0;
    for (int i = 0; i < 64; i++) begin
      column = header_crc(64'd1 << i);
      for (int k = 0; k < 32; k++)
        masks[64*k + i] = column[k];
    end
    return masks;
  endfunction

  localparam logic [2047:0] HEADER_CRC_MASKS = header_crc_masks();

  // ------------------------------------------------------------------------
  // Flit choice
  // ------------------------------------------------------------------------

  logic       sending;
  logic [2:0] beat;
  flit_type_e kind;
  logic [3:0] flit_slot;
  logic [7:0] send_seq;

  logic [7:0] behind;
  logic [7:0] next_seq;
  logic       unacked;
  logic       data_ready;
  logic       cut;
  logic       answer_turn;
  logic       answer_first;
  logic       replay;
  logic       start_data;
  logic       start_credit;
  logic       start_init;
  logic [7:0] start_seq;
  flit_type_e start_kind;

  assign unacked = (written_seq != tx_oldest);

  // A flit acknowledged while waiting is skipped, since its slot may
  // already hold a newer flit.
  assign behind = tx_oldest - send_seq;

  assign next_seq = ((behind != 8'd0) & ~behind[7]) ? tx_oldest : send_seq;

  // The egress pointer never passes the framer. A flit finished in this
  // cycle is therefore always the one at the pointer.
  assign data_ready = (next_seq != written_seq) | flit_written;

  // A new nak cuts the flit in flight at the next beat
  assign cut = replay_nak & link_up & unacked;

  // In UP an init answer goes last, unless it was already pending when the
  // last flit started. Two ends that always answered first would trade inits
  // forever, and an answer always sent last can wait behind data, replays
  // and keep-alives for good.
  assign answer_first = answer_turn & init_request;

  assign replay = ~link_restart & (cut | (~sending & link_up & replay_due & unacked & ~answer_first));

  // Nothing starts in the restart cycle, because the pointers, acknowledge
  // and limits of the old session are cleared only at its end.
  always_comb begin
    start_data   = 1'b0;
    start_credit = 1'b0;
    start_init   = 1'b0;
    start_seq    = next_seq;
    start_kind   = FLIT_DATA;
    if (replay) begin
      start_data = 1'b1;
      start_seq  = tx_oldest;
    end else if (~sending & ~link_restart) begin
      if (~link_up | answer_first) begin
        start_init = init_request;
        start_kind = FLIT_INIT;
      end else if (data_ready) begin
        start_data = 1'b1;
      end else if (credit_due | keepalive_due) begin
        start_credit = 1'b1;
        start_kind   = FLIT_CREDIT;
      end else if (init_request) begin
        start_init = 1'b1;
        start_kind = FLIT_INIT;
      end
    end
  end

  assign flit_start = start_data | start_credit | start_init;

  assign refresh_sent = start_data | start_credit;

  assign replay_start = replay;

  assign init_sent = sending & (beat == 3'd7) & (kind == FLIT_INIT) & ~cut;

  always_ff @(posedge clk) begin
    if (rst)
      answer_turn <= 1'b0;
    else if (flit_start)
      answer_turn <= link_up & init_request & ~start_init;
  end

  // ------------------------------------------------------------------------
  // Beat schedule
  // ------------------------------------------------------------------------

  header_t    header;
  logic       scheduled;
  logic [2:0] scheduled_beat;
  flit_type_e scheduled_kind;

  always_ff @(posedge clk) begin
    if (rst) begin
      sending   <= 1'b0;
      beat      <= 3'd0;
      kind      <= FLIT_DATA;
      flit_slot <= 4'd0;
      send_seq  <= 8'd0;
    end else begin
      if (flit_start) begin
        sending   <= 1'b1;
        beat      <= 3'd1;
        kind      <= start_kind;
        flit_slot <= start_seq[3:0];
      end else if (sending) begin
        sending <= (beat != 3'd7);
        beat    <= beat + 3'd1;
      end
      if (link_restart)
        send_seq <= 8'd0;
      else if (start_data)
        send_seq <= start_seq + 8'd1;
      else
        send_seq <= next_seq;
    end
  end

  // A stored flit takes only the refreshable fields.
  always_ff @(posedge clk) begin
    if (rst) begin
      header <= '0;
    end else if (start_init) begin
      header <= init_header;
    end else if (start_credit) begin
      header       <= refresh_header;
      header.ftype <= FLIT_CREDIT;
    end else if (start_data) begin
      header <= refresh_header;
    end
  end

  assign sent_header = header;

  // Retry buffer read, one cycle ahead of the data. The ingress also uses
  // the next read to tell whether the framer will be free for a chunk.
  assign read_en_next    = flit_start ? start_data : sending & (kind == FLIT_DATA);
  assign read_macro_next = flit_start ? start_seq[0] : flit_slot[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      read_en        <= 1'b0;
      scheduled      <= 1'b0;
      scheduled_beat <= 3'd0;
      scheduled_kind <= FLIT_DATA;
    end else begin
      read_en   <= read_en_next;
      scheduled <= flit_start | sending;
      if (flit_start) begin
        scheduled_beat <= 3'd0;
        scheduled_kind <= start_kind;
      end else begin
        scheduled_beat <= beat;
        scheduled_kind <= kind;
      end
    end
  end

  always_ff @(posedge clk) begin
    read_macro <= read_macro_next;
    if (flit_start)
      read_addr <= {start_seq[3:1], 3'd0};
    else
      read_addr <= {flit_slot[3:1], beat};
  end

  // ------------------------------------------------------------------------
  // Refresh masks
  // ------------------------------------------------------------------------

  // Chunk 0 of a stored flit was framed with the refreshable fields at zero,
  // and the zero-initial CRC of those fields is added here. A generated flit
  // has a zero payload, which puts the CRC of a zero chunk into every chunk.
  logic        mask_valid;
  logic        mask_sof;
  logic [63:0] header_mask;
  logic [31:0] crc_mask;
  logic [31:0] crc_patch;

  always_comb begin
    crc_patch = 32'd0;
    if (scheduled_beat == 3'd1) begin
      for (int k = 0; k < 32; k++)
        crc_patch[k] = ^(header & HEADER_CRC_MASKS[64*k +: 64]);
    end
    if ((scheduled_kind != FLIT_DATA) & scheduled_beat[0])
      crc_patch = crc_patch ^ ZERO_CHUNK_CRC;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mask_valid <= 1'b0;
      mask_sof   <= 1'b0;
    end else begin
      mask_valid <= scheduled;
      mask_sof   <= scheduled & (scheduled_beat == 3'd0);
    end
  end

  always_ff @(posedge clk) begin
    header_mask <= (scheduled_beat == 3'd0) ? header : 64'd0;
    crc_mask    <= {crc_patch[7:0], crc_patch[23:16], crc_patch[15:8], crc_patch[31:24]};
  end

  // ------------------------------------------------------------------------
  // PHY output register
  // ------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (rst) begin
      phy_tx_valid <= 1'b0;
      phy_tx_sof   <= 1'b0;
    end else begin
      phy_tx_valid <= mask_valid;
      phy_tx_sof   <= mask_sof;
    end
  end

  always_ff @(posedge clk) begin
    phy_tx_data <= read_data ^ {crc_mask, 160'd0, header_mask};
  end

  assign busy = sending | scheduled | mask_valid | phy_tx_valid | (link_up & (next_seq != written_seq));

endmodule
