// ===========================================================================
// port_channel.sv  PHY loop with delay, corruption and cuts
// ===========================================================================

module port_channel
  import bench_pkg::*;
#(
  parameter int LATENCY = 4
) (
  input  logic         clk,
  input  int unsigned  seed,

  input  logic [255:0] tx_data,
  input  logic         tx_valid,
  input  logic         tx_sof,
  output logic [255:0] rx_data,
  output logic         rx_valid,
  output logic         rx_sof,

  // Faults, each armed until it has hit a flit
  input  int unsigned  gap_percent,
  input  logic         corrupt_arm,
  input  int unsigned  corrupt_chunk,
  input  logic         corrupt_credit,
  input  logic         corrupt_init,
  input  logic         cut_arm,
  input  int unsigned  cut_beats,
  input  logic         freeze_ack,
  input  logic         init_arm,
  input  logic [63:0]  init_header,
  input  logic [3:0]   partner_session,
  input  logic         partner_forget,
  input  logic         partner_deaf,
  input  logic         delay_arm,
  input  int unsigned  delay_cycles,
  input  int unsigned  pause_percent,
  input  int unsigned  pause_cycles,
  input  logic         silent,
  input  logic         lose_answer,
  input  logic         splice_arm,
  input  int unsigned  splice_length,
  output int unsigned  corrupted,
  output int unsigned  cuts,
  output int unsigned  inits,
  output int unsigned  answers,
  output int unsigned  losses,
  output int unsigned  splices,
  output int unsigned  splice_id
);

  typedef struct {
    logic [255:0] data;
    logic         sof;
    longint       arrival;
  } beat_t;

  localparam int PAUSE_BEAT = 4;

  // Splice steps
  localparam int SPLICE_IDLE = 0;
  localparam int SPLICE_HOLD = 1;
  localparam int SPLICE_WAIT = 2;
  localparam int SPLICE_DROP = 3;

  beat_t        pipe[$];
  longint       cycle = 0;
  int unsigned  random_state = 0;
  logic         seeded = 1'b0;

  int           beat_index = 8;
  logic         flit_is_data = 1'b0;
  logic         corrupt_pending = 1'b0;
  logic         corrupt_this = 1'b0;
  logic         corrupt_open = 1'b0;
  int unsigned  corrupt_beat = 0;
  logic         cut_pending = 1'b0;
  logic         cut_this = 1'b0;
  logic [7:0]   last_ack = 8'd255;
  logic [7:0]   frozen_ack = 8'd255;
  logic [31:0]  crc_fix = 32'd0;
  logic         init_pending = 1'b0;
  logic         delay_pending = 1'b0;
  logic         init_this = 1'b0;
  logic [255:0] init_beats [8];
  logic         partner_heard = 1'b0;
  logic         drop_flit = 1'b0;
  logic         loss_taken = 1'b0;
  logic         partner_in_init = 1'b0;
  logic [3:0]   own_session = 4'd0;
  int           chatter_beat = 0;
  logic [255:0] chatter_beats [8];
  logic         splice_pending = 1'b0;
  int           splice_step = SPLICE_IDLE;
  int           splice_count = 0;
  beat_t        splice_held [8];

  initial begin
    rx_data = '0;
    rx_valid = 1'b0;
    rx_sof = 1'b0;
    corrupted = 0;
    cuts = 0;
    inits = 0;
    answers = 0;
    losses = 0;
    splices = 0;
    splice_id = 0;
    for (int i = 0; i < 8; i++) begin
      init_beats[i] = '0;
    end
  end

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  always @(negedge clk) begin
    beat_t       beat;
    logic [63:0] header;
    logic        keep;
    int unsigned flip;

    if (!seeded) begin
      random_state = seed ^ 32'h5EED_C4A7;
      seeded = 1'b1;
    end
    cycle++;

    if (corrupt_arm) begin
      corrupt_pending = 1'b1;
    end
    if (cut_arm) begin
      cut_pending = 1'b1;
    end
    if (init_arm) begin
      init_pending = 1'b1;
    end
    if (delay_arm) begin
      delay_pending = 1'b1;
    end
    if (splice_arm) begin
      splice_pending = 1'b1;
    end
    if (partner_forget) begin
      partner_heard = 1'b0;
    end
    if (!lose_answer) begin
      loss_taken = 1'b0;
      partner_in_init = 1'b0;
    end
    if (!freeze_ack) begin
      frozen_ack = last_ack;
    end

    // Transmit side
    if (tx_valid === 1'b1) begin
      beat.data = tx_data;
      beat.sof = tx_sof;
      beat.arrival = cycle;
      keep = 1'b1;

      if (tx_sof === 1'b1) begin

        // Extra latency from this flit on, as from a longer PHY
        if (delay_pending) begin
          beat.arrival = cycle + longint'(delay_cycles);
          delay_pending = 1'b0;
        end

        if (corrupt_open) begin
          corrupt_pending = 1'b1;
          corrupt_open = 1'b0;
        end
        beat_index = 0;
        header = tx_data[63:0];
        flit_is_data = hdr_type(header) == TYPE_DATA;
        corrupt_this = corrupt_pending && (corrupt_credit ? hdr_type(header) == TYPE_CREDIT : flit_is_data);
        corrupt_beat = 2 * corrupt_chunk + (next_random() % 2);
        cut_this = cut_pending && flit_is_data;
        if (cut_this) begin
          cut_pending = 1'b0;
          cuts++;
        end
        crc_fix = 32'd0;

        // A whole flit is replaced by an init flit from a partner that is not there
        init_this = init_pending && hdr_type(header) != TYPE_INIT;
        if (init_this) begin
          init_pending = 1'b0;
          inits++;
          for (int index = 0; index < 4; index++) begin
            logic [511:0] chunk;
            chunk = index == 0 ? {448'd0, init_header} : '0;
            chunk = with_crc(chunk, crc_pair(chunk, 16'hFFFF));
            init_beats[2*index] = chunk[255:0];
            init_beats[2*index+1] = chunk[511:256];
          end
        end

        // The far end answers init flits with its own session, echoing the port once it has heard one.
        // While deaf it sends no echo yet, as a far end does after its reset on a long PHY.
        if (hdr_type(header) == TYPE_INIT && !init_this) begin
          beat.data[11:8] = partner_session;
          beat.data[19:16] = init_session(header);
          beat.data[23] = partner_heard && !partner_deaf;
          crc_fix = crc_pair({448'd0, header ^ beat.data[63:0]}, 16'h0000);
          partner_heard = 1'b1;
        end

        // Init flits with a bad chunk are those echoing the port, or the one replacing a flit
        if (corrupt_init) begin
          corrupt_this = corrupt_pending && (init_this || (hdr_type(header) == TYPE_INIT && beat.data[23]));
        end

        // The first init flit echoing the far end is lost, and the far end stays in INIT. Its
        // init flits then take the place of everything in flight.
        if (lose_answer && !loss_taken && hdr_type(header) == TYPE_INIT && !init_this
            && init_echo_valid(header) && init_echo(header) == partner_session) begin
          loss_taken = 1'b1;
          partner_in_init = 1'b1;
          losses++;
          pipe.delete();
        end

        // A silent far end after its reset hears init flits alone, and one still in INIT sending
        // its own flits hears nothing. An init flit echoing it is its answer.
        if (hdr_type(header) == TYPE_INIT && !init_this) begin
          own_session = init_session(header);
          if (init_echo_valid(header) && init_echo(header) == partner_session) answers++;
        end
        drop_flit = ((silent && hdr_type(header) != TYPE_INIT) || partner_in_init) && !init_this;

        // Ack freeze rewrites the header and patches chunk 0's CRCs by linearity
        if (hdr_type(header) == TYPE_DATA || hdr_type(header) == TYPE_CREDIT) begin
          if (freeze_ack && hdr_ack(header) != frozen_ack) begin
            crc_fix = refresh_patch({40'd0, hdr_ack(header) ^ frozen_ack, 16'd0});
            beat.data[23:16] = frozen_ack;
          end
          last_ack = hdr_ack(header);
          if (freeze_ack) begin
            last_ack = frozen_ack;
          end
        end
      end else begin
        beat_index++;
      end

      if (beat_index == 1 && crc_fix != 32'd0) begin
        beat.data[8*28 +: 8] ^= crc_fix[31:24];
        beat.data[8*30 +: 8] ^= crc_fix[23:16];
        beat.data[8*29 +: 8] ^= crc_fix[15:8];
        beat.data[8*31 +: 8] ^= crc_fix[7:0];
      end

      if (init_this && beat_index < 8) begin
        beat.data = init_beats[beat_index];
        crc_fix = 32'd0;
      end

      if (corrupt_this && beat_index == int'(corrupt_beat)) begin
        flip = next_random() % 256;
        beat.data[flip] ^= 1'b1;
        corrupt_this = 1'b0;
        corrupt_pending = 1'b0;
        corrupt_open = 1'b1;
      end

      // A corrupted chunk counts once its second beat is through, else the fault is armed again
      if (corrupt_open && beat_index == 2 * int'(corrupt_chunk) + 1) begin
        corrupt_open = 1'b0;
        corrupted++;
      end

      if (cut_this && beat_index >= int'(cut_beats)) begin
        keep = 1'b0;
      end
      if (drop_flit) begin
        keep = 1'b0;
      end

      // Idle cycles inside a data flit after its first two chunks. The held beat holds back
      // every later one, so a pause starts only with no backlog to keep the latency bounded.
      if (keep && flit_is_data && beat_index == PAUSE_BEAT && pause_percent != 0 && pipe.size() <= LATENCY + 2) begin
        if (next_random() % 100 < pause_percent) begin
          beat.arrival = cycle + longint'(pause_cycles);
        end
      end

      // Splice: a data flit A is held back whole. At the next flit's first beat (B) the loop
      // sends A's first splice_length beats, B's first beat and then A again whole (C), in
      // consecutive cycles, and drops the rest of B. A flit that the transmitter itself cuts
      // while it is held goes out unchanged and the splice waits for the next one.
      if (splice_step == SPLICE_HOLD && tx_sof === 1'b1) begin
        for (int index = 0; index < splice_count; index++) begin
          pipe.push_back(splice_held[index]);
        end
        splice_step = SPLICE_IDLE;
        splice_pending = 1'b1;
      end
      if (splice_step == SPLICE_DROP && tx_sof === 1'b1) begin
        splice_step = SPLICE_IDLE;
      end
      if (splice_step == SPLICE_IDLE && splice_pending && tx_sof === 1'b1 && flit_is_data && keep) begin
        splice_pending = 1'b0;
        splice_step = SPLICE_HOLD;
        splice_count = 0;
      end
      if (splice_step == SPLICE_HOLD) begin
        splice_held[beat_index] = beat;
        splice_count = beat_index + 1;
        keep = 1'b0;
        if (beat_index == 7) splice_step = SPLICE_WAIT;
      end else if (splice_step == SPLICE_WAIT && tx_sof === 1'b1) begin
        for (int index = 0; index < int'(splice_length); index++) begin
          splice_held[index].arrival = cycle;
          pipe.push_back(splice_held[index]);
        end
        pipe.push_back(beat);
        for (int index = 0; index < 8; index++) begin
          splice_held[index].arrival = cycle;
          pipe.push_back(splice_held[index]);
        end
        splice_id = splice_held[1].data[8*20 +: 32];
        splices++;
        splice_step = SPLICE_DROP;
        keep = 1'b0;
      end else if (splice_step == SPLICE_DROP) begin
        keep = 1'b0;
      end

      if (keep) begin
        pipe.push_back(beat);
      end
    end

    // Receive side
    rx_valid <= 1'b0;
    rx_sof <= 1'b0;

    // Back-to-back init flits of a far end in INIT, each echoing the port, ending on a whole flit
    if (partner_in_init || chatter_beat != 0) begin
      if (chatter_beat == 0) begin
        for (int index = 0; index < 4; index++) begin
          logic [511:0] chunk;
          chunk = index == 0 ? {448'd0, 40'd0, 1'b1, 3'd0, own_session, 4'd0, partner_session, 6'd0, TYPE_INIT} : '0;
          chunk = with_crc(chunk, crc_pair(chunk, 16'hFFFF));
          chatter_beats[2*index] = chunk[255:0];
          chatter_beats[2*index+1] = chunk[511:256];
        end
      end
      rx_data <= chatter_beats[chatter_beat];
      rx_valid <= 1'b1;
      rx_sof <= chatter_beat == 0;
      chatter_beat = (chatter_beat + 1) % 8;
    end else if (pipe.size() > 0 && pipe[0].arrival + longint'(LATENCY) <= cycle) begin
      if (gap_percent == 0 || next_random() % 100 >= gap_percent) begin
        beat = pipe.pop_front();
        rx_data <= beat.data;
        rx_valid <= 1'b1;
        rx_sof <= beat.sof;
      end
    end
  end

endmodule
