// ===========================================================================
// port_mbist.sv  March C- memory test of the port macros
// ===========================================================================

module port_mbist (
  input  logic         clk,
  input  logic         rst,
  input  logic         bist_mode,

  output logic         bist_we,
  output logic [5:0]   bist_waddr,
  output logic [63:0]  bist_wdata,
  output logic         bist_re,
  output logic [5:0]   bist_raddr,
  input  logic [511:0] retry_rdata,
  input  logic [511:0] rf_rdata,

  output logic         bist_done,
  output logic         bist_pass
);

  // ------------------------------------------------------------------------
  // March elements
  // ------------------------------------------------------------------------

  // 0 up w0, 1 up r0 w1, 2 up r1 w0, 3 down r0 w1, 4 down r1 w0, 5 up r0
  logic [2:0] element;
  logic [5:0] address;
  logic       write_phase;
  logic       running;
  logic       started;

  logic descending;
  logic read_value;
  logic write_value;
  logic has_read;
  logic has_write;
  logic last_op;
  logic last_address;

  assign descending = (element == 3'd3) | (element == 3'd4);

  assign read_value = (element == 3'd2) | (element == 3'd4);

  assign write_value = (element == 3'd1) | (element == 3'd3);

  assign has_read = (element != 3'd0);

  assign has_write = (element != 3'd5);

  assign last_address = descending ? (address == 6'd0) : (address == 6'd63);

  assign last_op = ~has_write | write_phase | ~has_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      element     <= 3'd0;
      address     <= 6'd0;
      write_phase <= 1'b0;
      running     <= 1'b0;
      started     <= 1'b0;
    end else if (~running) begin
      running <= bist_mode & ~started;
      started <= started | bist_mode;
    end else if (~last_op) begin
      write_phase <= 1'b1;
    end else begin
      write_phase <= 1'b0;
      if (~last_address) begin
        address <= descending ? address - 6'd1 : address + 6'd1;
      end else if (element == 3'd5) begin
        running <= 1'b0;
      end else begin
        element <= element + 3'd1;
        address <= ((element == 3'd2) | (element == 3'd3)) ? 6'd63 : 6'd0;
      end
    end
  end

  // ------------------------------------------------------------------------
  // Macro requests
  // ------------------------------------------------------------------------

  assign bist_re = running & has_read & ~write_phase;

  assign bist_raddr = address;

  assign bist_we = running & has_write & (write_phase | ~has_read);

  assign bist_waddr = address;

  assign bist_wdata = {64{write_value}};

  // ------------------------------------------------------------------------
  // Compare
  // ------------------------------------------------------------------------

  logic          check;
  logic          check_value;
  logic          check_last;
  logic [1023:0] read_data;
  logic          mismatch;

  always_ff @(posedge clk) begin
    if (rst) begin
      check      <= 1'b0;
      check_last <= 1'b0;
    end else begin
      check      <= bist_re;
      check_last <= bist_re & (element == 3'd5) & last_address;
    end
    check_value <= read_value;
  end

  assign read_data = {rf_rdata, retry_rdata};

  // With solid patterns a word is good when every bit equals the expected one.
  assign mismatch = check_value ? ~&read_data : |read_data;

  logic failed;

  always_ff @(posedge clk) begin
    if (rst)
      failed <= 1'b0;
    else if (check & mismatch)
      failed <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      bist_done <= 1'b0;
      bist_pass <= 1'b0;
    end else if (check_last) begin
      bist_done <= 1'b1;
      bist_pass <= ~(failed | mismatch);
    end
  end

endmodule
