// Capture and control flops placed beside the receive PHY.
module rx_capture (
  input  logic        clk,

  // PHY side
  input  logic [31:0] rx_data,
  input  logic [1:0]  phy_lock,
  input  logic [1:0]  phy_lane_ok,
  output logic [1:0]  rx_enable,
  output logic [1:0]  rx_reset,
  output logic [1:0]  rx_invert,

  // core side
  input  logic [5:0]  phy_ctrl,      // PHY_CTRL register, axi_clk domain
  output logic [31:0] rx_word,       // stage 1
  output logic [1:0]  lock,
  output logic [1:0]  lane_ok
);

  // These flops carry no reset, so a reset of either domain alone never
  // moves the PHY controls except on a clock edge.
  always_ff @(posedge clk) begin
    rx_word   <= rx_data;
    rx_enable <= phy_ctrl[1:0];
    rx_reset  <= phy_ctrl[3:2];
    rx_invert <= phy_ctrl[5:4];
  end

  sync_cell #(.WIDTH(2)) u_sync_lock (
    .clk (clk),
    .d   (phy_lock),
    .q   (lock)
  );

  sync_cell #(.WIDTH(2)) u_sync_lane_ok (
    .clk (clk),
    .d   (phy_lane_ok),
    .q   (lane_ok)
  );

endmodule
