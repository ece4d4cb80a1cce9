// Tile select for checked beats, gated by the tile enable mask.
module tile_router (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        beat_valid,    // stage 3
  input  logic [47:0] beat,
  input  logic [2:0]  tile,
  input  logic [7:0]  tile_enable,   // CTRL register, axi_clk domain
  output logic [7:0]  out_valid,     // stage 4, one per tile
  output logic [47:0] out_data
);

  logic data_clk;

  always_ff @(posedge clk) begin
    if (!rst_n)
      out_valid <= '0;
    else
      for (int t = 0; t < 8; t++)
        out_valid[t] <= beat_valid && tile == 3'(t) && tile_enable[t];
  end

  clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (beat_valid),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    out_data <= beat;
  end

endmodule
