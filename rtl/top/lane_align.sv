// Word alignment of one receive lane on the idle symbol.
module lane_align (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [15:0] rx_symbol,     // stage 1
  input  logic        phy_ok,
  output logic [15:0] symbol,        // aligned, combinational
  output logic        locked,
  output logic        lock_lost
);

  localparam logic [15:0] IDLE = 16'hBC35;

  logic [15:0] previous;
  logic [31:0] window;
  logic [15:0] idle_hit;
  logic [15:0] idle_run3;
  logic [1:0]  run [16];
  logic [15:0] offset;               // one-hot
  logic [5:0]  miss;
  logic        locked_hit;           // idle at the locked offset, one cycle late

  // OFFSET SEARCH
  // Offset o takes the symbol whose last bit is bit o of the newest word,
  // so an aligned symbol leaves this stage in the cycle after it ends.
  assign window = {previous, rx_symbol};

  always_comb begin
    symbol = '0;
    for (int o = 0; o < 16; o++) begin
      idle_hit[o]  = window[o +: 16] == IDLE;
      idle_run3[o] = idle_hit[o] && run[o] == 2'd3;
      symbol      |= window[o +: 16] & {16{offset[o]}};
    end
  end

  // The loss check may run a cycle late, so the hit at the locked offset
  // is registered first.
  always_ff @(posedge clk) begin
    previous   <= rx_symbol;
    locked_hit <= (idle_hit & offset) != '0;
  end

  // IDLE RUNS PER OFFSET
  always_ff @(posedge clk) begin
    for (int o = 0; o < 16; o++) begin
      if (!rst_n || !idle_hit[o])
        run[o] <= '0;
      else if (run[o] != 2'd3)
        run[o] <= run[o] + 2'd1;
    end
  end

  // LOCK STATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      locked    <= 1'b0;
      offset    <= '0;
      miss      <= '0;
      lock_lost <= 1'b0;
    end else begin
      lock_lost <= 1'b0;
      if (!locked) begin
        // The idle symbol repeats in no shift of itself, so four idles in a
        // row are seen at one offset at most and idle_run3 is one-hot. The
        // offset follows it until lock, when it is kept.
        miss   <= '0;
        offset <= idle_run3;
        if (phy_ok && idle_run3 != '0)
          locked <= 1'b1;
      end else if (!phy_ok || (!locked_hit && miss == 6'd63)) begin
        locked    <= 1'b0;
        lock_lost <= 1'b1;
      end else if (locked_hit) begin
        miss <= '0;
      end else begin
        miss <= miss + 6'd1;
      end
    end
  end

endmodule
