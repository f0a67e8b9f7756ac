// ===========================================================================
// port_fabric_sink.sv  Fabric receive ready model
// ===========================================================================

module port_fabric_sink (
  input  logic         clk,
  input  int unsigned  seed,

  input  logic         fab_rx_valid,
  output logic [3:0]   fab_rx_ready,
  input  logic [1:0]   fab_rx_vc,
  input  logic         fab_rx_last,
  input  logic         fab_rx_abort,

  input  logic [3:0]   allow,
  input  int unsigned  stall_percent,
  input  int unsigned  flit_stall_percent,
  input  logic         scramble
);

  int unsigned  random_state = 0;
  logic         seeded = 1'b0;
  logic         in_flit = 1'b0;
  logic [1:0]   flit_vc = 2'd0;
  int unsigned  hold_cycles = 0;

  initial begin
    fab_rx_ready = 4'd0;
  end

  function automatic int unsigned next_random();
    random_state = random_state * 32'd1664525 + 32'd1013904223;
    return random_state >> 8;
  endfunction

  always @(negedge clk) begin
    logic [3:0] ready;

    if (!seeded) begin
      random_state = seed ^ 32'h51AC_0FAB;
      seeded = 1'b1;
    end

    if (scramble) begin
      ready = 4'(next_random());
      in_flit = 1'b0;
    end else begin

      // An abort ends the flit in progress before this cycle's transfer
      if (fab_rx_abort === 1'b1) begin
        in_flit = 1'b0;
      end

      // Room per channel, held for the rest of a flit once it has started
      for (int vc = 0; vc < 4; vc++) begin
        ready[vc] = allow[vc] && (stall_percent == 0 || next_random() % 100 >= stall_percent);
      end
      if (in_flit) begin
        ready[flit_vc] = 1'b1;
      end

      // Short stalls of a flit already started, one to three cycles each
      if (!in_flit) begin
        hold_cycles = 0;
      end else if (hold_cycles == 0 && flit_stall_percent != 0) begin
        if (next_random() % 100 < flit_stall_percent) begin
          hold_cycles = 1 + next_random() % 3;
        end
      end
      if (hold_cycles > 0) begin
        ready[flit_vc] = 1'b0;
        hold_cycles--;
      end

      if (fab_rx_valid === 1'b1 && ready[fab_rx_vc]) begin
        if (!in_flit) begin
          in_flit = 1'b1;
          flit_vc = fab_rx_vc;
        end
        if (fab_rx_last === 1'b1) begin
          in_flit = 1'b0;
        end
      end
    end

    fab_rx_ready <= ready;
  end

endmodule
