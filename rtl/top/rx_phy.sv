// Receive PHY, black box with ports only.
module rx_phy (
  input  logic        clk,
  output logic [31:0] rx_data,
  input  logic [1:0]  rx_enable,
  input  logic [1:0]  rx_reset,
  input  logic [1:0]  rx_invert,
  output logic [1:0]  lock,
  output logic [1:0]  lane_ok
);
endmodule
