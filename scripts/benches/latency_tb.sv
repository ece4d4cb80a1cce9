// Cycles from W3 of a frame on the PHY's rx_data to its beat in the tile's ingest register.
`timescale 1ns/1ps
module latency_tb;
  localparam real         CLK_PERIOD = 1.142;
  localparam int          LATENCY    = 7;
  localparam int          TILE       = 5;
  localparam logic [15:0] START      = 16'hFB46;
  localparam logic [47:0] BEAT       = {2'd0, 3'd1, 3'd0, 40'h5A_C3F0_0F3C};

  logic        clk = 1'b0;
  logic        axi_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        axi_rst_n = 1'b0;
  logic [18:0] res_data;
  logic [15:0] scan_out;
  logic        res_valid;
  int          cycle = 0;
  int          w3_cycle = -1;
  int          ingest_cycle = -1;

  always #(CLK_PERIOD / 2) clk = ~clk;
  always @(posedge clk) axi_clk <= ~axi_clk;
  always @(posedge clk) cycle <= cycle + 1;

  ldec_top dut (
    .clk (clk), .rst_n (rst_n), .axi_clk (axi_clk), .axi_rst_n (axi_rst_n),
    .s_axi_awaddr (12'd0), .s_axi_awvalid (1'b0), .s_axi_awready (),
    .s_axi_wdata (32'd0), .s_axi_wstrb (4'd0), .s_axi_wvalid (1'b0), .s_axi_wready (),
    .s_axi_bresp (), .s_axi_bvalid (), .s_axi_bready (1'b1),
    .s_axi_araddr (12'd0), .s_axi_arvalid (1'b0), .s_axi_arready (),
    .s_axi_rdata (), .s_axi_rresp (), .s_axi_rvalid (), .s_axi_rready (1'b1),
    .res_valid (res_valid), .res_ready (1'b1), .res_data (res_data),
    .scan_en (1'b0), .scan_in (16'd0), .scan_out (scan_out)
  );

  // CRC-32 over W1 then W2, most significant bit first, no final inversion
  function automatic logic [31:0] frame_crc(logic [31:0] w1, logic [31:0] w2);
    logic [31:0] crc = 32'hFFFF_FFFF;
    logic [63:0] bits = {w1, w2};
    for (int i = 63; i >= 0; i--)
      crc = {crc[30:0], 1'b0} ^ ((crc[31] ^ bits[i]) ? 32'h04C1_1DB7 : 32'd0);
    return crc;
  endfunction

  // Each word is set at a falling edge and appears on rx_data after the next rising edge.
  task automatic send(logic [31:0] word);
    @(negedge clk) dut.u_phy.next_word = word;
  endtask

  // INGEST REGISTER WATCH
  always @(posedge clk) begin
    #0.1;
    if (ingest_cycle < 0 && dut.u_tile_5.u_ingest.beat_valid && dut.u_tile_5.u_ingest.beat == BEAT)
      ingest_cycle = cycle;
  end

  initial begin
    logic [31:0] w1, w2, w3;
    w1 = {13'd0, 3'(TILE), BEAT[47:32]};
    w2 = BEAT[31:0];
    w3 = frame_crc(w1, w2);

    repeat (8) @(posedge clk);
    rst_n = 1'b1;
    axi_rst_n = 1'b1;
    repeat (100) @(posedge clk);

    send({START, START});
    send(w1);
    send(w2);
    send(w3);
    @(posedge clk) #0.1 w3_cycle = cycle;
    send({2{16'hBC35}});
    repeat (30) @(posedge clk);

    if (ingest_cycle < 0)
      $error("FAIL beat never reached the ingest register of u_tile_%0d", TILE);
    else if (ingest_cycle - w3_cycle != LATENCY)
      $error("FAIL latency %0d cycles, expected %0d", ingest_cycle - w3_cycle, LATENCY);
    else
      $display("PASS latency %0d cycles from W3 on rx_data to the ingest register of u_tile_%0d",
               ingest_cycle - w3_cycle, TILE);
    $finish;
  end
endmodule
