// Records the tile's inputs as the tile sees them: every input at the first rising
// clock edge, then one line at each change, with the count of rising edges so far
// and the time since the last one. Changes before the first edge are not recorded
// (a bench that drives the pins through delayed continuous assignments holds them
// at X until drive_ns, where one that assigns the ports holds them at their start
// values). scripts/bench_periods.py compares the records of two benches.
module tile_input_trace;
  int      fd;
  realtime edge_t = 0;
  longint  edges = 0;

  initial fd = $fopen("inputs.trace", "w");

  function automatic void record();
    $fdisplay(fd, "%0d +%0.3f %b %b %h %b %b %b %h %h %b %h", edges, $realtime - edge_t,
              ldec_tile_tb.dut.rst_n, ldec_tile_tb.dut.in_valid, ldec_tile_tb.dut.in_data,
              ldec_tile_tb.dut.res_ready, ldec_tile_tb.dut.reg_req, ldec_tile_tb.dut.reg_write,
              ldec_tile_tb.dut.reg_addr, ldec_tile_tb.dut.reg_wdata, ldec_tile_tb.dut.scan_en,
              ldec_tile_tb.dut.scan_in);
  endfunction

  always @(posedge ldec_tile_tb.clk) begin
    edge_t = $realtime;
    edges++;
    if (edges == 1) record();
  end

  always @(ldec_tile_tb.dut.rst_n or ldec_tile_tb.dut.in_valid or ldec_tile_tb.dut.in_data or
           ldec_tile_tb.dut.res_ready or ldec_tile_tb.dut.reg_req or ldec_tile_tb.dut.reg_write or
           ldec_tile_tb.dut.reg_addr or ldec_tile_tb.dut.reg_wdata or ldec_tile_tb.dut.scan_en or
           ldec_tile_tb.dut.scan_in)
    if (edges > 0) record();
endmodule
