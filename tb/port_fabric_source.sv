// ===========================================================================
// port_fabric_source.sv  Fabric transmit model with tagged flits
// ===========================================================================

module port_fabric_source #(
  parameter int FLITS = 64
) (
  input  logic         clk,
  input  int unsigned  seed,

  output logic [511:0] fab_tx_data,
  output logic         fab_tx_valid,
  input  logic [3:0]   fab_tx_ready,
  output logic [1:0]   fab_tx_vc,
  output logic         fab_tx_last,

  input  logic [3:0]   enable,
  input  logic         blind,
  input  logic [1:0]   blind_vc,
  input  logic         shuffle,
  input  logic         rotate,
  input  logic         decoy,
  input  logic [1:0]   decoy_vc,
  input  int unsigned  gap_percent,
  input  int unsigned  malformed_percent,
  input  logic         garbage,
  input  logic         scramble,
  input  logic         flush,
  output int unsigned  taken_flits
);

  // Each chunk carries its flit's id in bytes 52 to 55 and a tag in 56 to 59
  localparam logic [7:0] TAG_GOOD = 8'hC3;
  localparam logic [7:0] TAG_BAD  = 8'hBD;

  logic [511:0] patterns [0:4*FLITS-1];

  int unsigned  random_state = 0;
  logic         seeded = 1'b0;
  int unsigned  next_id = 1;
  logic         in_flit = 1'b0;
  logic [1:0]   flit_vc = 2'd0;
  int unsigned  flit_id = 0;
  int unsigned  flit_chunks = 4;
  int unsigned  chunk = 0;
  logic         offering = 1'b0;
  logic [1:0]   last_vc = 2'd3;
  logic [1:0]   offered_vc = 2'd0;
  logic         decoy_turn = 1'b1;

  initial begin
    $readmemh("tests/cases/flits.hex", patterns);
    fab_tx_data = '0;
    fab_tx_valid = 1'b0;
    fab_tx_vc = 2'd0;
    fab_tx_last = 1'b0;
    taken_flits = 0;
  end

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  function automatic logic [511:0] random_wide();
    logic [511:0] value;
    for (int i = 0; i < 16; i++) begin
      value[32*i +: 32] = next_random() ^ (next_random() << 16);
    end
    return value;
  endfunction

  function automatic logic [511:0] make_chunk(int unsigned id, int unsigned index, logic [1:0] vc,
                                              logic [7:0] tag, logic dirty);
    logic [511:0] value;
    value = patterns[4 * (id % FLITS) + (index % 4)];
    value[8*52 +: 32] = id;
    value[8*56 +: 32] = {tag, 6'd0, vc, 8'(index), 8'h3C};
    // Junk in the reserved bytes is fixed per chunk, so a held offer never changes
    if (dirty) begin
      value[8*60 +: 32] = (id * 32'h9E37_79B9) ^ index;
      if (index == 0) begin
        value[63:0] = {id * 32'h85EB_CA6B, ~id};
      end
    end
    return value;
  endfunction

  // Chunk count of a new flit: 4, or an early or late last
  function automatic int unsigned pick_length();
    if (malformed_percent == 0 || next_random() % 100 >= malformed_percent) begin
      return 4;
    end
    case (next_random() % 5)
      0:       return 1;
      1:       return 2;
      2:       return 3;
      3:       return 5;
      default: return 6;
    endcase
  endfunction

  always @(negedge clk) begin
    logic [1:0] choice;
    logic       found;
    logic       take;

    if (!seeded) begin
      random_state = seed ^ 32'h50C0_FAB7;
      seeded = 1'b1;
    end

    // Random inputs before the first reset
    if (scramble) begin
      fab_tx_data <= random_wide();
      fab_tx_valid <= next_random() % 2 == 1;
      fab_tx_vc <= 2'(next_random());
      fab_tx_last <= next_random() % 2 == 1;
      in_flit = 1'b0;
      offering = 1'b0;
    end else begin

      // A port reset ends the flit in progress, so the next offer is a first chunk
      if (flush) begin
        in_flit = 1'b0;
        offering = 1'b0;
      end

      // Pick a ready channel at a flit boundary, else offer a blind one
      if (!in_flit) begin
        found = 1'b0;
        choice = last_vc;
        for (int step = 1; step <= 4; step++) begin
          if (!found && enable[2'(last_vc + step)] && fab_tx_ready[2'(last_vc + step)]) begin
            choice = 2'(last_vc + step);
            found = 1'b1;
          end
        end
        if (!found && blind && enable[blind_vc]) begin
          choice = blind_vc;
          found = 1'b1;
        end

        // Shuffled offers ignore ready and move to another enabled channel every cycle
        if (shuffle) begin
          found = 1'b0;
          choice = 2'(next_random());
          for (int step = 0; step < 4; step++) begin
            if (!found && enable[2'(choice + step)] && 2'(choice + step) != offered_vc) begin
              choice = 2'(choice + step);
              found = 1'b1;
            end
          end
        end

        // Rotating offers ignore ready and move to the next enabled channel every cycle
        if (rotate) begin
          found = 1'b0;
          choice = offered_vc;
          for (int step = 1; step <= 4; step++) begin
            if (!found && enable[2'(offered_vc + step)]) begin
              choice = 2'(offered_vc + step);
              found = 1'b1;
            end
          end
        end

        // The decoy has no credit and alternates with the next enabled channel every cycle,
        // which comes first after a flit, when ready is withheld
        if (decoy) begin
          decoy_turn = !decoy_turn;
          found = 1'b0;
          choice = last_vc;
          for (int step = 1; step <= 4; step++) begin
            if (!found && enable[2'(last_vc + step)] && 2'(last_vc + step) != decoy_vc) begin
              choice = 2'(last_vc + step);
              found = 1'b1;
            end
          end
          if (decoy_turn) begin
            choice = decoy_vc;
            found = 1'b1;
          end
        end
        offered_vc = choice;
        offering = found;
        if (found) begin
          flit_vc = choice;
          flit_id = next_id;
          flit_chunks = pick_length();
          chunk = 0;
        end
      end else if (!offering) begin
        offering = gap_percent == 0 || next_random() % 100 >= gap_percent;
      end

      // Drive the offer and see whether it is taken at the coming edge
      take = offering && fab_tx_ready[flit_vc];
      fab_tx_valid <= offering;
      fab_tx_vc <= flit_vc;
      fab_tx_last <= offering && chunk + 1 == flit_chunks;
      fab_tx_data <= make_chunk(flit_id, chunk, flit_vc, flit_chunks == 4 ? TAG_GOOD : TAG_BAD, garbage);

      if (take) begin
        if (!in_flit) begin
          in_flit = 1'b1;
          last_vc = flit_vc;
          next_id++;
        end
        chunk++;
        offering = 1'b0;
        if (chunk == flit_chunks) begin
          in_flit = 1'b0;
          decoy_turn = 1'b1;
          if (flit_chunks == 4) begin
            taken_flits++;
          end
        end
      end
    end
  end

endmodule
