// Shift a pattern through every scan chain of a tile netlist.
`timescale 1ns/1ps
module tile_scan_tb;
  `include "chains.svh"
  localparam real SHIFT_PERIOD = 10.0;
  localparam int  EXTRA_BITS   = 256;

  logic        clk = 1'b0;
  logic [3:0]  scan_in = '0;
  logic [3:0]  scan_out;

  always #(SHIFT_PERIOD / 2) clk = ~clk;

  ldec_tile dut (
    .clk (clk), .rst_n (1'b1),
    .in_valid (1'b0), .in_ready (), .in_data (48'd0),
    .res_valid (), .res_ready (1'b0), .res_data (),
    .reg_req (1'b0), .reg_write (1'b0), .reg_addr (4'd0), .reg_wdata (32'd0), .reg_ack (), .reg_rdata (),
    .scan_en (1'b1), .scan_in (scan_in), .scan_out (scan_out)
  );

  `include "scan_shift.svh"
endmodule
