// ===========================================================================
// link_ctrl.sv  Link state, partner headers, credits and timers
// ===========================================================================

module link_ctrl
  import d2d_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic [3:0]      pwr_epoch,
  input  logic [11:0]     keepalive_interval,
  input  logic [11:0]     replay_timeout,

  input  logic            rx_hdr_valid,
  input  logic            rx_init_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  header_t         rx_hdr,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [7:0]      rx_ack_seq,
  input  logic            rx_nak,
  input  logic [1:0]      rx_nak_id,
  input  logic            rx_cred_ret,
  input  logic [1:0]      rx_cred_ret_vc,
  input  logic            rx_cred_ret_shared,
  input  logic            rx_buf_empty,

  input  logic [7:0]      written_seq,
  input  logic            flit_start,
  input  logic            refresh_sent,
  input  logic            init_sent,
  input  logic            replay_start,
  input  header_t         sent_header,

  output logic            link_up,
  output logic            link_restart,
  output logic            link_drop,
  output logic [7:0]      tx_oldest,
  output logic [3:0][7:0] credit_limit,
  output logic [7:0]      shared_limit,
  output header_t         refresh_header,
  output header_t         init_header,
  output logic            init_request,
  output logic            replay_nak,
  output logic            replay_due,
  output logic            credit_due,
  output logic            keepalive_due,
  output logic            busy
);

  // ------------------------------------------------------------------------
  // Received headers
  // ------------------------------------------------------------------------

  logic       init_seen;
  logic       partner_seen;
  logic [3:0] rx_session;
  logic [3:0] rx_echo;
  logic       rx_echo_valid;
  logic       echo_is_own;
  logic       header_used;

  logic [3:0] session;
  logic [3:0] partner;
  logic       partner_valid;

  assign rx_session = rx_hdr.seq[3:0];

  assign rx_echo = rx_hdr.ack[3:0];

  assign rx_echo_valid = rx_hdr.ack[7];

  assign echo_is_own = rx_echo_valid & (rx_echo == session);

  assign init_seen = rx_init_valid;

  assign partner_seen = rx_hdr_valid & ((rx_hdr.ftype == FLIT_DATA) | (rx_hdr.ftype == FLIT_CREDIT));

  assign header_used = link_up & partner_seen;

  // ------------------------------------------------------------------------
  // Link state
  // ------------------------------------------------------------------------

  logic echo_received;
  logic echo_sent;
  logic answer_pending;
  logic partner_heard;
  logic init_matches;
  logic sent_echo_valid;

  // In UP an init from the known partner that echoes this port is a repeat
  // and gets one answer. Any other init restarts the link.
  assign init_matches = partner_valid & (rx_session == partner) & echo_is_own;

  assign sent_echo_valid = sent_header.ack[7] & (sent_header.ack[3:0] == partner);

  assign link_drop = link_up & init_seen & ~init_matches;

  always_ff @(posedge clk) begin
    if (rst) begin
      session <= pwr_epoch;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      link_up        <= 1'b0;
      link_restart   <= 1'b0;
      partner        <= 4'd0;
      partner_valid  <= 1'b0;
      echo_received  <= 1'b0;
      echo_sent      <= 1'b0;
      answer_pending <= 1'b0;
      partner_heard  <= 1'b0;
    end else begin
      link_restart <= 1'b0;

      if (~link_up) begin
        if (init_seen) begin
          partner       <= rx_session;
          partner_valid <= 1'b1;
          if (~partner_valid | (rx_session != partner)) begin
            echo_received <= echo_is_own;
            echo_sent     <= 1'b0;
          end else begin
            echo_received <= echo_received | echo_is_own;
          end
        end

        if (init_sent & sent_echo_valid & partner_valid & ~(init_seen & (rx_session != partner)))
          echo_sent <= 1'b1;

        if (echo_received & echo_sent) begin
          link_up        <= 1'b1;
          link_restart   <= 1'b1;
          answer_pending <= 1'b0;
          partner_heard  <= 1'b0;
        end
      end else begin
        if (partner_seen) begin
          partner_heard  <= 1'b1;
          answer_pending <= 1'b0;
        end

        if (init_seen & init_matches) begin
          if (~partner_heard)
            answer_pending <= 1'b1;
        end else if (link_drop) begin
          link_up        <= 1'b0;
          partner        <= rx_session;
          echo_received  <= echo_is_own;
          echo_sent      <= 1'b0;
          answer_pending <= 1'b0;
        end else if (init_sent) begin
          answer_pending <= 1'b0;
        end
      end
    end
  end

  assign init_request = ~link_up | answer_pending;

  // In INIT the echo waits for the receive buffer to drain, so that every
  // credit the partner starts with is really free.
  always_comb begin
    init_header          = '0;
    init_header.ftype    = FLIT_INIT;
    init_header.seq      = {4'd0, session};
    init_header.ack[3:0] = partner;
    init_header.ack[7]   = partner_valid & (link_up | rx_buf_empty);
  end

  // ------------------------------------------------------------------------
  // Partner acknowledges, naks and limits
  // ------------------------------------------------------------------------

  logic [7:0] tx_ack;
  logic [7:0] ack_base;
  logic [7:0] ack_progress;
  logic [7:0] ack_window;
  logic [1:0] nak_id_seen;
  logic [1:0] nak_id_base;

  // A header taken in the restart cycle is applied on top of the initial
  // values, which the same edge loads.
  assign ack_base = link_restart ? 8'd255 : tx_ack;

  assign nak_id_base = link_restart ? 2'd0 : nak_id_seen;

  assign ack_progress = rx_hdr.ack - ack_base;

  assign ack_window = link_restart ? 8'd0 : written_seq - tx_oldest;

  always_ff @(posedge clk) begin
    if (rst) begin
      tx_ack       <= 8'd255;
      tx_oldest    <= 8'd0;
      credit_limit <= {4{8'd1}};
      shared_limit <= 8'(SHARED_SLOTS);
      nak_id_seen  <= 2'd0;
      replay_nak   <= 1'b0;
    end else begin
      if (link_restart) begin
        tx_ack       <= 8'd255;
        tx_oldest    <= 8'd0;
        credit_limit <= {4{8'd1}};
        shared_limit <= 8'(SHARED_SLOTS);
        nak_id_seen  <= 2'd0;
      end
      replay_nak <= header_used & rx_hdr.nak & (rx_hdr.nak_id != nak_id_base);
      if (header_used) begin
        if (ack_progress <= ack_window) begin
          tx_ack    <= rx_hdr.ack;
          tx_oldest <= rx_hdr.ack + 8'd1;
        end
        credit_limit <= rx_hdr.limit;
        shared_limit <= rx_hdr.shared_limit;
        if (rx_hdr.nak)
          nak_id_seen <= rx_hdr.nak_id;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Advertised limits
  // ------------------------------------------------------------------------

  logic [3:0][7:0] advertised_limit;
  logic [7:0]      advertised_shared;

  always_ff @(posedge clk) begin
    if (rst | link_restart) begin
      advertised_limit  <= {4{8'd1}};
      advertised_shared <= 8'(SHARED_SLOTS);
    end else if (link_up & rx_cred_ret) begin
      if (rx_cred_ret_shared)
        advertised_shared <= advertised_shared + 8'd1;
      else
        advertised_limit[rx_cred_ret_vc] <= advertised_limit[rx_cred_ret_vc] + 8'd1;
    end
  end

  always_comb begin
    refresh_header              = '0;
    refresh_header.nak          = rx_nak;
    refresh_header.nak_id       = rx_nak_id;
    refresh_header.ack          = rx_ack_seq;
    refresh_header.limit        = advertised_limit;
    refresh_header.shared_limit = advertised_shared;
  end

  // ------------------------------------------------------------------------
  // Credit-only flits
  // ------------------------------------------------------------------------

  logic up_pending;

  always_ff @(posedge clk) begin
    if (rst) begin
      up_pending <= 1'b0;
      credit_due <= 1'b0;
    end else begin
      if (link_restart)
        up_pending <= 1'b1;
      else if (refresh_sent)
        up_pending <= 1'b0;
      credit_due <= link_up & (up_pending | ((refresh_header & REFRESH_MASK) != (sent_header & REFRESH_MASK)));
    end
  end

  // ------------------------------------------------------------------------
  // Keep-alive timer
  // ------------------------------------------------------------------------

  // Zero is read as the longest interval. A lost credit-only flit is resent
  // only by the keep-alive, which must therefore never stop.
  logic [11:0] keepalive_limit;
  logic [11:0] keepalive_count;
  logic [11:0] keepalive_step;

  assign keepalive_limit = (keepalive_interval == 12'd0) ? 12'd4095 : keepalive_interval;

  assign keepalive_step = keepalive_count + {11'd0, keepalive_count != 12'd4095};

  // The flit start from egress arrives late and only selects between two
  // compares made from registers.
  always_ff @(posedge clk) begin
    if (rst) begin
      keepalive_count <= 12'd0;
      keepalive_due   <= 1'b0;
    end else if (flit_start) begin
      keepalive_count <= 12'd1;
      keepalive_due   <= link_up & (keepalive_limit == 12'd1);
    end else begin
      keepalive_count <= keepalive_step;
      keepalive_due   <= link_up & (keepalive_step >= keepalive_limit);
    end
  end

  // ------------------------------------------------------------------------
  // Replay timer
  // ------------------------------------------------------------------------

  // Zero is read as the longest timeout, because a flit lost at the end of
  // a burst is recovered only by this timer. A timeout lowered below the
  // count already reached expires one cycle later, through the registered
  // overrun, so that the magnitude compare stays off the path from rst_n,
  // which arrives half a cycle late. The kept wire holds the synthesis to
  // that order.
  logic [11:0] replay_limit;
  logic [11:0] replay_count;
  logic        replay_overrun;
  logic        unacked;

  (* keep *) logic replay_expired;

  assign replay_limit = (replay_timeout == 12'd0) ? 12'd4095 : replay_timeout;

  assign unacked = (written_seq != tx_oldest);

  assign replay_expired = (replay_count == replay_limit) | (replay_overrun & (replay_count != 12'd0));

  always_ff @(posedge clk) begin
    replay_overrun <= (replay_count > replay_limit);
  end

  always_ff @(posedge clk) begin
    if (rst | link_restart) begin
      replay_count <= 12'd0;
      replay_due   <= 1'b0;
    end else if (~unacked | replay_start | (header_used & (ack_progress != 8'd0) & (ack_progress <= ack_window))) begin
      replay_count <= 12'd0;
      replay_due   <= 1'b0;
    end else if (~replay_expired) begin
      replay_count <= replay_count + 12'd1;
    end else begin
      replay_due <= 1'b1;
    end
  end

  assign busy = init_request | link_restart | replay_nak | replay_due | credit_due | keepalive_due;

endmodule
