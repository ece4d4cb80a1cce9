// Receive PHY stand-in that sends the word a bench puts in next_word, idles by default.
`timescale 1ns/1ps
module rx_phy (
  input  logic        clk,
  output logic [31:0] rx_data,
  input  logic [1:0]  rx_enable,
  input  logic [1:0]  rx_reset,
  input  logic [1:0]  rx_invert,
  output logic [1:0]  lock,
  output logic [1:0]  lane_ok
);
  localparam logic [31:0] IDLE = {2{16'hBC35}};

  logic [31:0] next_word = IDLE;

  assign lock    = 2'b11;
  assign lane_ok = 2'b11;

  // Words move 200 ps after the edge, inside the PHY's output time.
  initial rx_data = IDLE;
  always @(posedge clk) rx_data <= #0.2 next_word;
endmodule
