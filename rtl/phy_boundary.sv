// PHY boundary register for every lane word and word-lock bit, placed against the PHY pins

module phy_boundary (
  input  logic          clk_core,
  input  logic          reset_n,
  input  logic [1151:0] phy_rx_data,
  input  logic [3:0]    phy_rx_ready,
  output logic [1151:0] lane_data,
  output logic [3:0]    lane_ready
);

  // lane words change every cycle, so they have neither reset nor clock gate
  always_ff @(posedge clk_core) begin
    lane_data <= phy_rx_data;
  end

  // word lock
  always_ff @(posedge clk_core) begin
    if (!reset_n)
      lane_ready <= '0;
    else
      lane_ready <= phy_rx_ready;
  end

endmodule
