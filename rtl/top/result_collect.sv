// Round-robin collection of the tile results onto the result port.
module result_collect (
  input  logic        clk,
  input  logic        rst_n,

  // tiles
  input  logic [7:0]  tile_valid,
  output logic [7:0]  tile_ready,
  input  logic [15:0] tile_data [8],

  // result port
  output logic        res_valid,
  input  logic        res_ready,
  output logic [18:0] res_data,
  output logic        taken          // a result left, registered
);

  logic [7:0]  valid;                // tile_valid, registered
  logic [7:0]  after_last;           // tiles after the one served last
  logic        fetch;                // a tile_ready pulse is out
  logic [2:0]  fetch_tile;
  logic [7:0]  request;
  logic [7:0]  masked;
  logic [7:0]  pick;
  logic [7:0]  grant_hot;
  logic        grant;
  logic [2:0]  grant_tile;

  // GRANT
  // A result is fetched only while the port is empty, so the others wait in
  // their tiles and the order is decided when the port frees up. The grant
  // works from registered tile valids, which are stale only while the
  // fetched result sits on the port.
  assign request = valid;
  assign masked  = request & after_last;
  assign pick    = masked != '0 ? masked : request;
  assign grant   = request != '0 && !valid_q && !fetch;

  always_comb begin
    grant_tile = '0;
    for (int t = 0; t < 8; t++) begin
      grant_hot[t] = pick[t] && (pick & ((8'h1 << t) - 8'h1)) == '0;
      grant_tile  |= grant_hot[t] ? 3'(t) : 3'd0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid      <= '0;
      after_last <= '0;
      fetch      <= 1'b0;
      fetch_tile <= '0;
      tile_ready <= '0;
    end else begin
      valid      <= tile_valid;
      fetch      <= grant;
      tile_ready <= '0;
      if (grant) begin
        for (int t = 0; t < 8; t++)
          after_last[t] <= (grant_hot & ((8'h1 << t) - 8'h1)) != '0;
        fetch_tile <= grant_tile;
        tile_ready <= grant_hot;
      end
    end
  end

  // RESULT PORT
  // The valid output falls as soon as the reset is asserted, not at the next edge.
  logic valid_q;

  assign res_valid = valid_q & rst_n;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      taken     <= 1'b0;
    end else begin
      taken <= valid_q && res_ready;
      if (fetch && tile_valid[fetch_tile])
        valid_q <= 1'b1;
      else if (res_ready)
        valid_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch)
      res_data <= {fetch_tile, tile_data[fetch_tile]};
  end

endmodule
