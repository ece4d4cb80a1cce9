// Tile control outputs after a reset of the specified minimum length.
`timescale 1ns/1ps
module tile_reset_tb;
  localparam real CLK_PERIOD   = 1.142;
  localparam int  RESET_CYCLES = 8;
  localparam int  WATCH_CYCLES = 200;

  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        in_ready, res_valid, reg_ack;
  logic [15:0] res_data;
  logic [31:0] reg_rdata;
  logic [3:0]  scan_out;
  int          errors = 0;

  always #(CLK_PERIOD / 2) clk = ~clk;

  ldec_tile dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (1'b0),
    .in_ready  (in_ready),
    .in_data   (48'd0),
    .res_valid (res_valid),
    .res_ready (1'b0),
    .res_data  (res_data),
    .reg_req   (1'b0),
    .reg_write (1'b0),
    .reg_addr  (4'd0),
    .reg_wdata (32'd0),
    .reg_ack   (reg_ack),
    .reg_rdata (reg_rdata),
    .scan_en   (1'b0),
    .scan_in   (4'd0),
    .scan_out  (scan_out)
  );

  task automatic check(string when);
    if ($isunknown({in_ready, res_valid, reg_ack})) begin
      errors++;
      if (errors <= 10)
        $display("FAIL %s: in_ready=%b res_valid=%b reg_ack=%b", when, in_ready, res_valid, reg_ack);
    end
  endtask

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) check("end of reset");
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge clk) check($sformatf("cycle %0d after reset", cycle));
    end
    if (errors) $error("%0d unknown control samples", errors);
    else $display("PASS tile control outputs known from the end of an %0d-cycle reset", RESET_CYCLES);
    $finish;
  end
endmodule
