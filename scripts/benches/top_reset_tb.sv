// Top control outputs after both resets of their specified minimum lengths.
`timescale 1ns/1ps
module top_reset_tb;
  localparam real CLK_PERIOD       = 1.142;
  localparam int  RESET_CYCLES     = 8;
  localparam int  AXI_RESET_CYCLES = 4;
  localparam int  WATCH_CYCLES     = 200;

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic        awready, wready, bvalid, arready, rvalid, res_valid;
  logic [1:0]  bresp, rresp;
  logic [31:0] rdata;
  logic [18:0] res_data;
  logic [15:0] scan_out;
  int          errors = 0;

  // axi_clk is clk divided by two, rising edges aligned
  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;

  ldec_top dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awaddr  (12'd0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (awready),
    .s_axi_wdata   (32'd0),
    .s_axi_wstrb   (4'd0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (wready),
    .s_axi_bresp   (bresp),
    .s_axi_bvalid  (bvalid),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'd0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (arready),
    .s_axi_rdata   (rdata),
    .s_axi_rresp   (rresp),
    .s_axi_rvalid  (rvalid),
    .s_axi_rready  (1'b0),
    .res_valid     (res_valid),
    .res_ready     (1'b0),
    .res_data      (res_data),
    .scan_en       (1'b0),
    .scan_in       (16'd0),
    .scan_out      (scan_out)
  );

  task automatic check(string when);
    logic [5:0] phy_controls;
    phy_controls = {dut.u_phy.rx_enable, dut.u_phy.rx_reset, dut.u_phy.rx_invert};
    if ($isunknown({awready, wready, bvalid, arready, rvalid, res_valid, phy_controls})) begin
      errors++;
      if (errors <= 10)
        $display("FAIL %s: awready=%b wready=%b bvalid=%b arready=%b rvalid=%b res_valid=%b rx_enable/reset/invert=%b",
                 when, awready, wready, bvalid, arready, rvalid, res_valid, phy_controls);
    end
  endtask

  // Both resets start together and each is released after its own minimum.
  initial begin
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    axi_rst_n <= 1'b1;
  end

  initial begin
    repeat (RESET_CYCLES) @(posedge clk);
    @(negedge clk) check("end of reset");
    rst_n = 1'b1;
    for (int cycle = 1; cycle <= WATCH_CYCLES; cycle++) begin
      @(negedge clk) check($sformatf("clk cycle %0d after reset", cycle));
    end
    if (errors) $error("%0d unknown control samples", errors);
    else $display("PASS top control outputs known from the end of the minimum resets");
    $finish;
  end
endmodule
