// ===========================================================================
// pwr_ctrl.sv  Port power states, resets and configuration
// ===========================================================================

module pwr_ctrl
  import d2d_pkg::*;
#(
  parameter int PORTS = 6
) (
  input  logic                   clk_fab,
  input  logic                   rst_fab_n,
  input  logic                   clk_link,
  input  logic                   rst_link_n,
  input  logic                   rst_fab_link_n,
  input  logic                   rst_link_fab_n,

  // Registers, clk_fab
  input  logic [PORTS-1:0][1:0]  request_state,
  input  logic [PORTS-1:0][11:0] keepalive_setting,
  input  logic [PORTS-1:0][11:0] replay_timeout_setting,
  input  logic [PORTS-1:0]       cfg_write,
  input  logic [PORTS-1:0]       bist_done_sync,
  input  logic [PORTS-1:0]       bist_pass_sync,
  output logic [PORTS-1:0][1:0]  applied_state,
  output logic [PORTS-1:0]       busy,
  output logic [PORTS-1:0]       bist_done_status,
  output logic [PORTS-1:0]       bist_pass_status,

  // Partitions, clk_link except the configuration handshake
  output logic [PORTS-1:0]       port_rst_n,
  output logic [PORTS-1:0][1:0]  pwr_state,
  output logic [PORTS-1:0][3:0]  pwr_epoch,
  output logic [PORTS-1:0]       cfg_req,
  input  logic [PORTS-1:0]       cfg_ack,
  output logic [PORTS-1:0][11:0] cfg_keepalive,
  output logic [PORTS-1:0][11:0] cfg_replay_timeout
);

  typedef enum logic [1:0] {
    SEQ_IDLE     = 2'd0,
    SEQ_HOLD_OLD = 2'd1,
    SEQ_HOLD_NEW = 2'd2
  } sequence_e;

  // Reset holds in link cycles. The second hold keeps the port down longer
  // than a PHY round trip, so that no init sent before the reset lands after it.
  localparam logic [5:0] FIRST_HOLD  = 6'd16;
  localparam logic [5:0] SECOND_HOLD = 6'd48;

  for (genvar p = 0; p < PORTS; p++) begin : gen_port

    logic       request_toggle;
    logic [1:0] request_target;
    logic       request_open;
    logic       resend_state;
    logic       ack_toggle_sync;
    logic       link_fresh_sync;
    logic       cfg_ack_sync;
    logic       request_start;
    logic       request_done;
    logic       cfg_dirty;
    logic       cfg_resend;
    logic       cfg_start;
    logic       request_toggle_sync;
    logic       ack_toggle;
    logic       link_fresh;
    logic [1:0] link_state;
    logic       link_held;
    logic [3:0] link_epoch;
    logic [1:0] link_target;
    logic [5:0] hold_count;
    sequence_e  sequence_step;
    logic       request_seen;
    logic       both_running;
    logic       quick_change;

    // ======================================================================
    // Fabric side
    // ======================================================================

    sync2 #(
      .WIDTH(3)
    ) u_sync_fab (
      .clk(clk_fab),
      .d  ({ack_toggle, link_fresh, cfg_ack[p]}),
      .q  ({ack_toggle_sync, link_fresh_sync, cfg_ack_sync})
    );

    // Power request
    // A request is sent again after either reset, so that the link side
    // and PWR_STATUS agree with PWR_CTRL whichever domain was reset. No
    // request starts during the fabric reset, and the toggles clear only
    // while both resets are asserted. A toggle cleared by the fabric reset
    // alone would withdraw a request that the link side may already have
    // taken and acknowledged in a pulse too short for this side to see,
    // and the resend after the reset could then rewrite the held target
    // while the link side takes it once more.
    assign request_done  = request_open && (request_toggle == ack_toggle_sync);
    assign request_start = rst_fab_n
                        && !request_open
                        && (request_toggle == ack_toggle_sync)
                        && (request_state[p] != applied_state[p] || resend_state || link_fresh_sync);

    always_ff @(posedge clk_fab) begin
      if (!rst_fab_n) begin
        if (!rst_link_fab_n) begin
          request_toggle <= 1'b0;
        end
        request_open     <= 1'b0;
        resend_state     <= 1'b1;
        applied_state[p] <= PWR_AUTO;
      end else if (request_done) begin
        request_open     <= 1'b0;
        applied_state[p] <= link_state;
      end else if (request_start) begin
        request_toggle   <= ~request_toggle;
        request_open     <= 1'b1;
        resend_state     <= 1'b0;
      end
    end

    // Held data, stable while the toggles differ
    always_ff @(posedge clk_fab) begin
      if (request_start) begin
        request_target <= request_state[p];
      end
    end

    assign busy[p] = (request_state[p] != applied_state[p])
                  || (request_open && request_target != applied_state[p]);

    // Memory test result
    always_ff @(posedge clk_fab) begin
      if (!rst_fab_n) begin
        bist_done_status[p] <= 1'b0;
        bist_pass_status[p] <= 1'b0;
      end else if (request_start && request_state[p] == PWR_BIST) begin
        bist_done_status[p] <= 1'b0;
        bist_pass_status[p] <= 1'b0;
      end else if (bist_done_sync[p]
                && !bist_done_status[p]
                && applied_state[p] == PWR_BIST
                && !request_open) begin
        bist_done_status[p] <= 1'b1;
        bist_pass_status[p] <= bist_pass_sync[p];
      end
    end

    // Configuration handshake, held like the power request in fabric reset
    assign cfg_start = rst_fab_n && (cfg_req[p] == cfg_ack_sync) && (cfg_dirty || cfg_resend);

    // A write in the cycle of a start keeps the flag set, because the start
    // has taken the register's old value.
    always_ff @(posedge clk_fab) begin
      if (!rst_fab_n) begin
        if (!rst_link_fab_n) begin
          cfg_req[p] <= 1'b0;
        end
        cfg_dirty  <= 1'b0;
        cfg_resend <= 1'b1;
      end else begin
        if (cfg_start) begin
          cfg_req[p] <= ~cfg_req[p];
        end
        cfg_dirty  <= cfg_write[p] || (cfg_dirty && !cfg_start);
        cfg_resend <= request_done || (cfg_resend && !cfg_start);
      end
    end

    always_ff @(posedge clk_fab) begin
      if (cfg_start) begin
        cfg_keepalive[p]      <= keepalive_setting[p];
        cfg_replay_timeout[p] <= replay_timeout_setting[p];
      end
    end

    // ======================================================================
    // Link side
    // ======================================================================

    sync2 #(
      .WIDTH(1)
    ) u_sync_link (
      .clk(clk_link),
      .d  (request_toggle),
      .q  (request_toggle_sync)
    );

    assign request_seen = (sequence_step == SEQ_IDLE) && (request_toggle_sync != ack_toggle);

    // AUTO and ON differ only in clock gating, so a released port moves
    // between them without a reset.
    assign both_running = (link_state == PWR_AUTO || link_state == PWR_ON)
                       && (request_target == PWR_AUTO || request_target == PWR_ON);
    assign quick_change = link_held ? (link_state == PWR_OFF && request_target == PWR_OFF)
                                    : (link_state == request_target || both_running);

    // The reset leaves the port held in AUTO, so that its clocks run while
    // it waits for the fabric side to send the registered state. The ack
    // toggle follows the request toggle during reset, so that a request
    // sent before the reset is not taken for a new one. The epoch clears
    // only while both domains are in reset, so that the first session after
    // a link reset still differs from the last one before it.
    //
    // A sequence ends by copying the request toggle into the ack toggle. A
    // fabric reset during the sequence withdraws its request, and an ack
    // that inverted itself would then be seen as a new request just as the
    // fabric side may be writing the held target again.
    always_ff @(posedge clk_link) begin
      if (!rst_link_n) begin
        sequence_step <= SEQ_IDLE;
        ack_toggle    <= request_toggle_sync;
        link_fresh    <= 1'b1;
        link_state    <= PWR_AUTO;
        link_held     <= 1'b1;
        if (!rst_fab_link_n) begin
          link_epoch <= 4'd0;
        end
      end else begin
        if (sequence_step == SEQ_IDLE) begin
          if (request_seen && quick_change) begin
            link_state <= request_target;
            ack_toggle <= ~ack_toggle;
            link_fresh <= 1'b0;
          end else if (request_seen) begin
            link_held     <= 1'b1;
            sequence_step <= SEQ_HOLD_OLD;
          end
        end else if (sequence_step == SEQ_HOLD_OLD) begin
          if (hold_count == 6'd0) begin
            link_state <= link_target;
            link_epoch <= link_epoch + 4'd1;
            if (link_target == PWR_OFF) begin
              ack_toggle    <= request_toggle_sync;
              link_fresh    <= 1'b0;
              sequence_step <= SEQ_IDLE;
            end else begin
              sequence_step <= SEQ_HOLD_NEW;
            end
          end
        end else begin
          if (hold_count == 6'd0) begin
            link_held     <= 1'b0;
            ack_toggle    <= request_toggle_sync;
            link_fresh    <= 1'b0;
            sequence_step <= SEQ_IDLE;
          end
        end
      end
    end

    // Target and hold counter
    always_ff @(posedge clk_link) begin
      if (request_seen) begin
        link_target <= request_target;
      end

      if (request_seen) begin
        hold_count <= FIRST_HOLD - 6'd1;
      end else if (sequence_step == SEQ_HOLD_OLD && hold_count == 6'd0) begin
        hold_count <= SECOND_HOLD - 6'd1;
      end else if (sequence_step != SEQ_IDLE) begin
        hold_count <= hold_count - 6'd1;
      end
    end

    assign port_rst_n[p] = !link_held;
    assign pwr_state[p]  = link_state;
    assign pwr_epoch[p]  = link_epoch;

  end

endmodule
