// Shift a pattern through every scan chain of the top netlist and its tiles.
`timescale 1ns/1ps
module top_scan_tb;
  `include "chains.svh"
  localparam real SHIFT_PERIOD = 10.0;
  localparam int  EXTRA_BITS   = 256;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;
  always #(SHIFT_PERIOD / 2) axi_clk = ~axi_clk;

  ldec_top dut (
    .clk (clk), .rst_n (1'b1), .axi_clk (axi_clk), .axi_rst_n (1'b1),
    .s_axi_awaddr (12'd0), .s_axi_awvalid (1'b0), .s_axi_awready (),
    .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0), .s_axi_wvalid (1'b0), .s_axi_wready (),
    .s_axi_bresp (), .s_axi_bvalid (), .s_axi_bready (1'b0),
    .s_axi_araddr (12'd0), .s_axi_arvalid (1'b0), .s_axi_arready (),
    .s_axi_rdata (), .s_axi_rresp (), .s_axi_rvalid (), .s_axi_rready (1'b0),
    .res_valid (), .res_ready (1'b0), .res_data (),
    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  `include "scan_shift.svh"
endmodule
