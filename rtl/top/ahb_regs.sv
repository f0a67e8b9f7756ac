// ===========================================================================
// ahb_regs.sv  AHB-Lite control and status registers
// ===========================================================================

module ahb_regs
  import d2d_pkg::*;
#(
  parameter int PORTS = 6
) (
  input  logic                   clk_fab,
  input  logic                   rst_fab_n,

  // AHB-Lite subordinate
  input  logic                   ahb_hsel,
  input  logic [11:0]            ahb_haddr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [1:0]             ahb_htrans,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ahb_hwrite,
  input  logic [2:0]             ahb_hsize,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]            ahb_hwdata,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   ahb_hready,
  output logic [31:0]            ahb_hrdata,
  output logic                   ahb_hreadyout,
  output logic                   ahb_hresp,

  // Control
  output logic [PORTS-1:0][1:0]  request_state,
  output logic [PORTS-1:0][11:0] keepalive_setting,
  output logic [PORTS-1:0][11:0] replay_timeout_setting,
  output logic [PORTS-1:0]       cfg_write,

  // Status
  input  logic [PORTS-1:0][1:0]  applied_state,
  input  logic [PORTS-1:0]       busy,
  input  logic [PORTS-1:0]       bist_done_status,
  input  logic [PORTS-1:0]       bist_pass_status,
  input  logic [PORTS-1:0]       link_up,
  input  logic [PORTS-1:0][15:0] crc_err_count,
  input  logic [PORTS-1:0][15:0] nak_count,
  input  logic [PORTS-1:0][15:0] replay_count
);

  localparam logic [11:0] KEEPALIVE_RESET      = 12'h100;
  localparam logic [11:0] REPLAY_TIMEOUT_RESET = 12'h200;

  // ------------------------------------------------------------------------
  // Address phase decode
  // ------------------------------------------------------------------------

  logic       transfer;
  logic       global_page;
  logic       port_page;
  logic [2:0] port_index;
  logic [1:0] word;
  logic       refused;
  logic       accepted;

  assign transfer    = ahb_hsel && ahb_hready && ahb_htrans[1];
  assign port_index  = ahb_haddr[7:5];
  assign word        = ahb_haddr[3:2];
  assign global_page = (ahb_haddr[11:4] == 8'h00);
  assign port_page   = (ahb_haddr[11:8] == 4'h1) && !ahb_haddr[4] && (port_index < 3'(PORTS));
  assign refused     = (ahb_hsize != 3'd2) || (ahb_haddr[1:0] != 2'd0) || !(global_page || port_page);
  assign accepted    = transfer && !refused;

  // ------------------------------------------------------------------------
  // Response
  // ------------------------------------------------------------------------

  logic error_first;
  logic error_second;

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      error_first  <= 1'b0;
      error_second <= 1'b0;
    end else begin
      error_first  <= transfer && refused;
      error_second <= error_first;
    end
  end

  assign ahb_hreadyout = !error_first;
  assign ahb_hresp     = error_first || error_second;

  // ------------------------------------------------------------------------
  // Writes
  // ------------------------------------------------------------------------

  logic                   write_pwr_ctrl;
  logic [PORTS-1:0]       write_cfg;
  logic [PORTS-1:0][1:0]  request_next;
  logic [PORTS-1:0][11:0] keepalive_next;
  logic [PORTS-1:0][11:0] replay_timeout_next;

  // Data phase strobes
  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      write_pwr_ctrl <= 1'b0;
      write_cfg      <= '0;
    end else begin
      write_pwr_ctrl <= accepted && ahb_hwrite && global_page && word == 2'd0;
      for (int p = 0; p < PORTS; p++) begin
        write_cfg[p] <= accepted && ahb_hwrite && port_page && port_index == 3'(p) && word == 2'd0;
      end
    end
  end

  assign cfg_write = write_cfg;

  // Values after this cycle's data phase, also read by a transfer whose
  // address phase meets the write
  for (genvar p = 0; p < PORTS; p++) begin : gen_next
    assign request_next[p]        = write_pwr_ctrl ? ahb_hwdata[2*p +: 2] : request_state[p];
    assign keepalive_next[p]      = write_cfg[p] ? ahb_hwdata[11:0] : keepalive_setting[p];
    assign replay_timeout_next[p] = write_cfg[p] ? ahb_hwdata[27:16] : replay_timeout_setting[p];
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      for (int p = 0; p < PORTS; p++) begin
        request_state[p]          <= PWR_AUTO;
        keepalive_setting[p]      <= KEEPALIVE_RESET;
        replay_timeout_setting[p] <= REPLAY_TIMEOUT_RESET;
      end
    end else begin
      request_state          <= request_next;
      keepalive_setting      <= keepalive_next;
      replay_timeout_setting <= replay_timeout_next;
    end
  end

  // ------------------------------------------------------------------------
  // Reads
  // ------------------------------------------------------------------------

  // The address phase registers a one-hot select, and the data phase drives
  // the selected register onto ahb_hrdata. The AHB-Lite input and output
  // delays leave too little of the fabric cycle for the decode and the read
  // mux in one path. A write in the previous data phase has reached its
  // register by then.
  localparam int GLOBAL_WORDS = 4;
  localparam int SELECTS      = GLOBAL_WORDS + 4 * PORTS;

  logic [SELECTS-1:0] read_select;
  logic [SELECTS-1:0] read_select_next;
  logic [31:0]        read_word [SELECTS];

  // Each select bit is decoded on its own. A write to a dynamically indexed
  // bit let synthesis rebuild 24 of these registers under new names, which
  // the sign-off match of RTL to netlist registers could not pair.
  always_comb begin
    for (int w = 0; w < GLOBAL_WORDS; w++) begin
      read_select_next[w] = accepted && !ahb_hwrite && global_page && word == 2'(w);
    end
    for (int p = 0; p < PORTS; p++) begin
      for (int w = 0; w < 4; w++) begin
        read_select_next[GLOBAL_WORDS + 4 * p + w] =
          accepted && !ahb_hwrite && port_page && port_index == 3'(p) && word == 2'(w);
      end
    end
  end

  always_ff @(posedge clk_fab) begin
    if (!rst_fab_n) begin
      read_select <= '0;
    end else begin
      read_select <= read_select_next;
    end
  end

  // Register words
  always_comb begin
    for (int i = 0; i < SELECTS; i++) begin
      read_word[i] = '0;
    end

    read_word[0][2*PORTS-1:0] = request_state;
    read_word[1][2*PORTS-1:0] = applied_state;
    for (int p = 0; p < PORTS; p++) begin
      read_word[1][16+p] = busy[p] || (request_state[p] != applied_state[p]);
    end
    read_word[2][PORTS-1:0] = bist_done_status;
    read_word[2][8+:PORTS]  = bist_pass_status;
    read_word[3][PORTS-1:0] = link_up;

    for (int p = 0; p < PORTS; p++) begin
      read_word[GLOBAL_WORDS+4*p][11:0]    = keepalive_setting[p];
      read_word[GLOBAL_WORDS+4*p][27:16]   = replay_timeout_setting[p];
      read_word[GLOBAL_WORDS+4*p+1][15:0]  = crc_err_count[p];
      read_word[GLOBAL_WORDS+4*p+2][15:0]  = nak_count[p];
      read_word[GLOBAL_WORDS+4*p+3][15:0]  = replay_count[p];
    end
  end

  // Read data
  always_comb begin
    ahb_hrdata = '0;
    for (int i = 0; i < SELECTS; i++) begin
      ahb_hrdata = ahb_hrdata | (read_word[i] & {32{read_select[i]}});
    end
  end

endmodule
