// ===========================================================================
// rx_ingress.sv  PHY receive register and flit framing
// ===========================================================================

module rx_ingress (
  input  logic         clk_in,
  input  logic         clk,
  input  logic         rst,

  input  logic [255:0] phy_rx_data,
  input  logic         phy_rx_valid,
  input  logic         phy_rx_sof,

  output logic         beat_valid,
  output logic [255:0] beat_data,
  output logic [2:0]   beat_index,
  output logic         beat_cut,
  output logic         busy
);

  logic       beat_toggle;
  logic       beat_seen;
  logic       framed;
  logic       flit_open;

  // Input register
  // The data bits take no enable. The ingress gate runs this clock only for
  // a valid beat, a reset or test mode, and a beat is used only in the cycle
  // after its capture.
  always_ff @(posedge clk_in) begin
    beat_data <= phy_rx_data;
  end

  // Framing
  assign flit_open = framed && beat_index != 3'd7;

  always_ff @(posedge clk_in) begin
    if (rst) begin
      beat_toggle <= 1'b0;
      framed      <= 1'b0;
      beat_index  <= 3'd0;
      beat_cut    <= 1'b0;
    end else if (phy_rx_valid) begin
      beat_toggle <= !beat_toggle;
      framed      <= phy_rx_sof || flit_open;
      beat_cut    <= phy_rx_sof && flit_open;
      if (phy_rx_sof) begin
        beat_index <= 3'd0;
      end else begin
        beat_index <= beat_index + 3'd1;
      end
    end
  end

  // New beat detection
  // The input clock stops between beats, so a new beat is seen as a toggle
  // that the receive root clock has not yet followed.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_seen <= 1'b0;
    end else begin
      beat_seen <= beat_toggle;
    end
  end

  assign busy       = beat_toggle != beat_seen;
  assign beat_valid = busy && framed;

endmodule
