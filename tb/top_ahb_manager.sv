// ===========================================================================
// top_ahb_manager.sv  AHB-Lite manager for the register block
// ===========================================================================

`timescale 1ns / 1ps

module top_ahb_manager (
  input  logic        clk_fab,
  input  logic        rst_fab_n,
  input  logic        scramble,
  input  logic        checking,

  output logic        ahb_hsel,
  output logic [11:0] ahb_haddr,
  output logic [1:0]  ahb_htrans,
  output logic        ahb_hwrite,
  output logic [2:0]  ahb_hsize,
  output logic [31:0] ahb_hwdata,
  output logic        ahb_hready,
  input  logic [31:0] ahb_hrdata,
  input  logic        ahb_hreadyout,
  input  logic        ahb_hresp
);

  localparam logic [1:0] IDLE   = 2'b00;
  localparam logic [1:0] NONSEQ = 2'b10;

  // Results
  int   errors      = 0;
  int   transfers   = 0;
  int   resets_seen = 0;

  int   next_ticket = 0;
  int   serving     = 0;
  logic random_ready;

  initial begin
    ahb_hsel     = 1'b0;
    ahb_haddr    = '0;
    ahb_htrans   = IDLE;
    ahb_hwrite   = 1'b0;
    ahb_hsize    = 3'd2;
    ahb_hwdata   = '0;
    random_ready = 1'b1;
  end

  // One subordinate, so its ready is the bus ready
  assign ahb_hready = scramble ? random_ready : ahb_hreadyout;

  always @(negedge rst_fab_n) begin
    resets_seen++;
  end

  always @(negedge clk_fab) begin
    if (scramble) begin
      ahb_hsel     = 1'($urandom);
      ahb_haddr    = 12'($urandom);
      ahb_htrans   = 2'($urandom);
      ahb_hwrite   = 1'($urandom);
      ahb_hsize    = 3'($urandom);
      ahb_hwdata   = $urandom;
      random_ready = 1'($urandom);
    end
  end

  task automatic fail(input string text);
    errors++;
    if (errors <= 10) begin
      $display("ERROR at %.3f ns AHB manager: %s", $realtime, text);
    end
  endtask

  task automatic idle_bus();
    ahb_hsel   = 1'b0;
    ahb_htrans = IDLE;
    ahb_hwrite = 1'b0;
    ahb_hsize  = 3'd2;
  endtask

  // Callers are served in turn, so that a polling loop starves no one
  task automatic lock();
    int ticket;

    ticket = next_ticket;
    next_ticket++;
    while (serving != ticket) begin
      @(negedge clk_fab);
    end
  endtask

  // ------------------------------------------------------------------------
  // Single transfer
  // ------------------------------------------------------------------------

  // The response is checked against the protocol. OKAY comes with no wait
  // state and ERROR takes two cycles. A transfer that a reset overlaps is
  // reported as disturbed and not judged.
  task automatic access(input bit write, input logic [11:0] address, input logic [2:0] size,
                        input logic [31:0] wdata, output logic [31:0] rdata, output bit error,
                        output bit disturbed);
    int   resets_before;
    int   waits;
    logic first_ready;
    logic first_resp;

    lock();
    @(negedge clk_fab);
    resets_before = resets_seen;

    // Address phase
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = write;
    ahb_hsize  = size;
    @(posedge clk_fab);
    waits = 0;
    while (!ahb_hready && waits < 16) begin
      waits++;
      @(posedge clk_fab);
    end

    // Data phase
    @(negedge clk_fab);
    idle_bus();
    ahb_hwdata = write ? wdata : 32'($urandom);
    @(posedge clk_fab);
    first_ready = ahb_hreadyout;
    first_resp  = ahb_hresp;
    waits       = 0;
    while (!ahb_hreadyout && waits < 16) begin
      waits++;
      @(posedge clk_fab);
    end
    rdata     = ahb_hrdata;
    error     = ahb_hresp;
    disturbed = resets_seen != resets_before || !rst_fab_n;
    transfers++;

    if (checking && !disturbed) begin
      if (!ahb_hreadyout) begin
        fail($sformatf("transfer at %h never completes", address));
      end else if (first_ready && first_resp) begin
        fail($sformatf("one-cycle ERROR response at %h", address));
      end else if (!first_ready && !first_resp) begin
        fail($sformatf("wait state with OKAY at %h", address));
      end else if (!first_ready && waits != 1) begin
        fail($sformatf("ERROR response at %h takes %0d cycles", address, waits + 1));
      end else if (!first_ready && !error) begin
        fail($sformatf("ERROR response at %h ends with OKAY", address));
      end
    end
    serving++;
  endtask

  task automatic write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    bit          error;
    bit          disturbed;

    access(1'b1, address, 3'd2, data, rdata, error, disturbed);
    if (checking && !disturbed && error) begin
      fail($sformatf("write of %h to %h got ERROR", data, address));
    end
  endtask

  task automatic read(input logic [11:0] address, output logic [31:0] data);
    bit error;
    bit disturbed;

    access(1'b0, address, 3'd2, '0, data, error, disturbed);
    if (checking && !disturbed && error) begin
      fail($sformatf("read of %h got ERROR", address));
    end
  endtask

  task automatic expect_read(input logic [11:0] address, input logic [31:0] wanted, input string name);
    logic [31:0] data;

    read(address, data);
    if (data !== wanted) begin
      fail($sformatf("%s reads %h, expected %h", name, data, wanted));
    end
  endtask

  // Both directions of a transfer that must get the ERROR response
  task automatic expect_error(input logic [11:0] address, input logic [2:0] size, input string name);
    logic [31:0] rdata;
    bit          error;
    bit          disturbed;

    access(1'b0, address, size, '0, rdata, error, disturbed);
    if (!error) begin
      fail($sformatf("read of %s (address %h, size %0d) got OKAY", name, address, size));
    end
    access(1'b1, address, size, 32'hFFFF_FFFF, rdata, error, disturbed);
    if (!error) begin
      fail($sformatf("write of %s (address %h, size %0d) got OKAY", name, address, size));
    end
  endtask

  // ------------------------------------------------------------------------
  // Write followed at once by a read of the same address
  // ------------------------------------------------------------------------

  task automatic write_then_read(input logic [11:0] address, input logic [31:0] data, output logic [31:0] rdata);
    lock();
    @(negedge clk_fab);
    ahb_hsel   = 1'b1;
    ahb_haddr  = address;
    ahb_htrans = NONSEQ;
    ahb_hwrite = 1'b1;
    ahb_hsize  = 3'd2;
    @(posedge clk_fab);

    // Read address phase beside the write's data phase
    @(negedge clk_fab);
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(posedge clk_fab);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail($sformatf("pipelined write to %h not completed with OKAY", address));
    end

    @(negedge clk_fab);
    idle_bus();
    @(posedge clk_fab);
    if (!ahb_hreadyout || ahb_hresp) begin
      fail($sformatf("pipelined read of %h not completed with OKAY", address));
    end
    rdata = ahb_hrdata;
    transfers += 2;
    serving++;
  endtask

endmodule
