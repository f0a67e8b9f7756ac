// ===========================================================================
// port_csr.sv  Configuration handshake and Gray event counters
// ===========================================================================

module port_csr (
  input  logic        clk,
  input  logic        rst,

  input  logic        cfg_req,
  output logic        cfg_ack,
  input  logic [11:0] cfg_keepalive,
  input  logic [11:0] cfg_replay_timeout,
  output logic [11:0] keepalive_interval,
  output logic [11:0] replay_timeout,

  input  logic        crc_err_event,
  input  logic        nak_event,
  input  logic        replay_event,
  output logic [15:0] sts_crc_err_gray,
  output logic [15:0] sts_nak_gray,
  output logic [15:0] sts_replay_gray
);

  // ------------------------------------------------------------------------
  // Configuration handshake
  // ------------------------------------------------------------------------

  logic request;

  sync2 u_sync_req (
    .clk (clk),
    .d   (cfg_req),
    .q   (request)
  );

  // The sender holds the fields while request and acknowledge differ.
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_ack            <= 1'b0;
      keepalive_interval <= 12'd256;
      replay_timeout     <= 12'd512;
    end else if (request != cfg_ack) begin
      cfg_ack            <= request;
      keepalive_interval <= cfg_keepalive;
      replay_timeout     <= cfg_replay_timeout;
    end
  end

  // ------------------------------------------------------------------------
  // Event counters
  // ------------------------------------------------------------------------

  logic [2:0]       events;
  logic [2:0][15:0] count;
  logic [2:0][15:0] gray;

  assign events = {replay_event, nak_event, crc_err_event};

  always_ff @(posedge clk) begin
    for (int i = 0; i < 3; i++) begin
      if (rst) begin
        count[i] <= 16'd0;
        gray[i]  <= 16'd0;
      end else begin
        count[i] <= count[i] + {15'd0, events[i]};
        gray[i]  <= count[i] ^ (count[i] >> 1);
      end
    end
  end

  assign sts_crc_err_gray = gray[0];

  assign sts_nak_gray = gray[1];

  assign sts_replay_gray = gray[2];

endmodule
