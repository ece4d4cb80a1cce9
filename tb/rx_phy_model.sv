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
  import ldec_bench_pkg::*;

  // Lane controls as modelled here: rx_enable low or rx_reset high hold the
  // lane's rx_data at zero with lock and lane_ok low; lock returns 8 cycles
  // after rx_reset falls. rx_invert inverts the lane's received bits, which
  // undoes a swapped line polarity (phy_line_invert).

  logic [15:0] history [2][4];       // per lane, [0] is the newest symbol
  logic [15:0] previous [2];
  int          relock [2] = '{0, 0};
  logic [1:0]  enable_seen;          // controls as the last rising edge found them
  logic [1:0]  reset_seen;
  logic [1:0]  invert_seen;

  initial begin
    rx_data = '0;
    lock = '0;
    lane_ok = '0;
    for (int l = 0; l < 2; l++) begin
      previous[l] = ldec_model_pkg::SYM_K;
      for (int d = 0; d < 4; d++) history[l][d] = ldec_model_pkg::SYM_K;
    end
  end

  // CONTROL SAMPLING
  // The controls come from flops on this clock. Taking them at the falling
  // edge gives the values that the rising edge saw, where reading them at the
  // rising edge would race those flops once the clock passes through buffers.
  always @(negedge clk) begin
    enable_seen = rx_enable;
    reset_seen  = rx_reset;
    invert_seen = rx_invert;
  end

  // OUTPUTS
  // All outputs move a fifth of a period after the rising edge, inside the
  // PHY's 260 ps output time, so that no flop of the top can take them in the
  // time step of their change. The queue and the bench's link settings are
  // read at the same time, after the tests have written them at the edge.
  always @(posedge clk) begin
    logic [31:0] word;
    logic [31:0] data;
    int          mark;
    int          delay;
    realtime     edge_time;

    edge_time = $realtime;
    #(phy_period_ns / 5.0);

    if (phy_words.size() != 0) begin
      word = phy_words.pop_front();
      mark = phy_marks.pop_front();
    end else begin
      word = IDLE_WORD;
      mark = -1;
    end
    phy_cycle++;

    // skew in whole symbols, then the bit offset, MSB first
    delay = 0;
    for (int l = 0; l < 2; l++) begin
      logic [15:0] delayed;
      logic [31:0] window;
      logic [15:0] bits;
      for (int d = 3; d > 0; d--) history[l][d] = history[l][d - 1];
      history[l][0] = word[16 * l +: 16];
      delayed = history[l][phy_skew[l]];
      window = {previous[l], delayed};
      bits = window[15 + phy_offset[l] -: 16];
      previous[l] = delayed;
      if (phy_line_invert[l] ^ invert_seen[l]) bits = ~bits;
      if (!enable_seen[l] || reset_seen[l] || phy_stuck) bits = '0;
      data[16 * l +: 16] = bits;
      if (phy_skew[l] + (phy_offset[l] != 0) > delay) delay = phy_skew[l] + (phy_offset[l] != 0);

      if (reset_seen[l]) relock[l] = 8;
      else if (relock[l] != 0) relock[l]--;
    end
    rx_data = data;

    // lock and lane_ok follow the controls that this edge launched
    for (int l = 0; l < 2; l++) begin
      lock[l]    = phy_lock[l] && rx_enable[l] && !rx_reset[l] && relock[l] == 0;
      lane_ok[l] = phy_lane_ok[l] && rx_enable[l] && !rx_reset[l];
    end

    if (mark >= 0) mark_time[mark] = edge_time + delay * phy_period_ns;
  end

endmodule
