// ===========================================================================
// status_sync.sv  Port status and counter synchronizers
// ===========================================================================

module status_sync #(
  parameter int PORTS = 6
) (
  input  logic                   clk_fab,

  input  logic [PORTS-1:0]       sts_link_up,
  input  logic [PORTS-1:0][15:0] sts_crc_err_gray,
  input  logic [PORTS-1:0][15:0] sts_nak_gray,
  input  logic [PORTS-1:0][15:0] sts_replay_gray,
  input  logic [PORTS-1:0]       bist_done,
  input  logic [PORTS-1:0]       bist_pass,

  output logic [PORTS-1:0]       link_up,
  output logic [PORTS-1:0][15:0] crc_err_count,
  output logic [PORTS-1:0][15:0] nak_count,
  output logic [PORTS-1:0][15:0] replay_count,
  output logic [PORTS-1:0]       bist_done_sync,
  output logic [PORTS-1:0]       bist_pass_sync
);

  logic [PORTS-1:0][15:0] crc_err_gray_sync;
  logic [PORTS-1:0][15:0] nak_gray_sync;
  logic [PORTS-1:0][15:0] replay_gray_sync;
  logic [PORTS-1:0]       bist_done_level;

  function automatic logic [15:0] gray_to_binary(input logic [15:0] gray);
    logic [15:0] binary;
    binary[15] = gray[15];
    for (int i = 14; i >= 0; i--) begin
      binary[i] = binary[i+1] ^ gray[i];
    end
    return binary;
  endfunction

  for (genvar p = 0; p < PORTS; p++) begin : gen_port

    // Gray counters and levels
    sync2 #(
      .WIDTH(51)
    ) u_sync (
      .clk(clk_fab),
      .d  ({sts_link_up[p],
            bist_done[p],
            bist_pass[p],
            sts_crc_err_gray[p],
            sts_nak_gray[p],
            sts_replay_gray[p]}),
      .q  ({link_up[p],
            bist_done_level[p],
            bist_pass_sync[p],
            crc_err_gray_sync[p],
            nak_gray_sync[p],
            replay_gray_sync[p]})
    );

    // Gray to binary
    // The conversion is registered, because its XOR chain and the AHB-Lite
    // read mux do not fit together in the fabric cycle's output budget.
    always_ff @(posedge clk_fab) begin
      crc_err_count[p] <= gray_to_binary(crc_err_gray_sync[p]);
      nak_count[p]     <= gray_to_binary(nak_gray_sync[p]);
      replay_count[p]  <= gray_to_binary(replay_gray_sync[p]);
    end

  end

  // The port raises bist_pass no later than bist_done, but the two
  // synchronizers may resolve a cycle apart. Done is delayed one more cycle
  // so that pass has settled whenever done is seen.
  always_ff @(posedge clk_fab) begin
    bist_done_sync <= bist_done_level;
  end

endmodule
