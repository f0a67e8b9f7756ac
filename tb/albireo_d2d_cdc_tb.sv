// ===========================================================================
// albireo_d2d_cdc_tb.sv  Top testbench with power control crossing checks
// ===========================================================================

`timescale 1ns / 1ps

module albireo_d2d_cdc_tb;

  albireo_d2d_tb bench ();

  // A link-side reset lets an acknowledge move without a request, so the
  // checks start again this many fabric cycles after one. They wait for
  // the first reset, before which every toggle is unknown.
  localparam int SETTLE = 6;

  // ==========================================================================
  // Held data of the toggle crossings out of power control
  // ==========================================================================

  // The held words must not change from a toggle of the request until the
  // synchronized acknowledge has come back to the toggle's value. A reset
  // that clears the toggle counts as a toggle, because the link side may
  // already have seen the value it cleared.
  for (genvar p = 0; p < 6; p++) begin : g_port

    logic        power_toggle;
    logic        power_ack;
    logic [1:0]  power_word;
    logic        cfg_toggle;
    logic        cfg_ack;
    logic [23:0] cfg_word;
    logic        link_reset;

    assign power_toggle = bench.dut.u_pwr_ctrl.gen_port[p].request_toggle;
    assign power_ack    = bench.dut.u_pwr_ctrl.gen_port[p].ack_toggle_sync;
    assign power_word   = bench.dut.u_pwr_ctrl.gen_port[p].request_target;
    assign cfg_toggle   = bench.dut.port_cfg_req[p];
    assign cfg_ack      = bench.dut.u_pwr_ctrl.gen_port[p].cfg_ack_sync;
    assign cfg_word     = {bench.dut.port_cfg_keepalive[p], bench.dut.port_cfg_replay_timeout[p]};
    assign link_reset   = !bench.rst_link_n || !bench.dut.port_rst_n[p];

    logic        power_open   = 1'b0;
    logic        cfg_open     = 1'b0;
    logic        power_toggle_last;
    logic        power_ack_last;
    logic [1:0]  power_word_last;
    logic        cfg_toggle_last;
    logic        cfg_ack_last;
    logic [23:0] cfg_word_last;
    int          since_reset  = -1;

    // Sampled mid-cycle, so each change belongs to the edge before
    always @(negedge bench.clk_fab) begin
      if (link_reset === 1'b1) begin
        since_reset = 0;
      end else if (since_reset >= 0) begin
        since_reset++;
      end

      if (since_reset > SETTLE) begin
        if (power_open && power_word !== power_word_last) begin
          bench.fail($sformatf("port %0d power request word changes from %b to %b before the acknowledge of its toggle returns, but held data must stay until then",
                               p, power_word_last, power_word));
        end
        if (cfg_open && cfg_word !== cfg_word_last) begin
          bench.fail($sformatf("port %0d cfg_keepalive and cfg_replay_timeout change from %h to %h before cfg_ack returns, but held data must stay until then",
                               p, cfg_word_last, cfg_word));
        end
      end

      if (since_reset <= SETTLE) begin
        power_open = 1'b0;
        cfg_open   = 1'b0;
      end else begin
        if (power_toggle !== power_toggle_last) begin
          power_open = 1'b1;
        end else if (power_ack !== power_ack_last && power_ack === power_toggle) begin
          power_open = 1'b0;
        end
        if (cfg_toggle !== cfg_toggle_last) begin
          cfg_open = 1'b1;
        end else if (cfg_ack !== cfg_ack_last && cfg_ack === cfg_toggle) begin
          cfg_open = 1'b0;
        end
      end

      power_toggle_last = power_toggle;
      power_ack_last    = power_ack;
      power_word_last   = power_word;
      cfg_toggle_last   = cfg_toggle;
      cfg_ack_last      = cfg_ack;
      cfg_word_last     = cfg_word;
    end

  end

endmodule
