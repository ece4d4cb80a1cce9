// Top level of the logical-readout decoder with its receive path, tiles and registers.
module ldec_top (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        axi_clk,
  input  logic        axi_rst_n,

  // AXI4-Lite slave
  input  logic [11:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [11:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // results to the feed-forward controller
  output logic        res_valid,
  input  logic        res_ready,
  output logic [18:0] res_data,

  // scan
  input  logic        scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // RESETS
  logic core_rst_n;
  logic axi_core_rst_n;
  logic core_in_reset;

  reset_sync u_reset_sync_core (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (core_rst_n)
  );

  reset_sync u_reset_sync_axi (
    .clk    (axi_clk),
    .arst_n (axi_rst_n),
    .rst_n  (axi_core_rst_n)
  );

  // The AXI side learns of a clk domain reset through this flop, which has
  // no reset, so it changes only on a clk edge.
  always_ff @(posedge clk) begin
    core_in_reset <= !core_rst_n;
  end

  // RECEIVE PHY AND CAPTURE
  logic [31:0] phy_rx_data;
  logic [1:0]  phy_rx_enable, phy_rx_reset, phy_rx_invert;
  logic [1:0]  phy_lock, phy_lane_ok;
  logic [31:0] rx_word;
  logic [1:0]  lock_sync, lane_ok_sync;
  logic [5:0]  phy_ctrl;

  rx_phy u_phy (
    .clk       (clk),
    .rx_data   (phy_rx_data),
    .rx_enable (phy_rx_enable),
    .rx_reset  (phy_rx_reset),
    .rx_invert (phy_rx_invert),
    .lock      (phy_lock),
    .lane_ok   (phy_lane_ok)
  );

  rx_capture u_rx_capture (
    .clk         (clk),
    .rx_data     (phy_rx_data),
    .phy_lock    (phy_lock),
    .phy_lane_ok (phy_lane_ok),
    .rx_enable   (phy_rx_enable),
    .rx_reset    (phy_rx_reset),
    .rx_invert   (phy_rx_invert),
    .phy_ctrl    (phy_ctrl),
    .rx_word     (rx_word),
    .lock        (lock_sync),
    .lane_ok     (lane_ok_sync)
  );

  // ALIGNMENT AND DESKEW
  logic [15:0] symbol [2];
  logic [1:0]  lane_locked;
  logic [1:0]  lock_lost;
  logic [31:0] aligned_word;
  logic        aligned_valid;
  logic        deskewed;
  logic        deskew_lone_start;
  logic        frame_lone_start;

  lane_align u_lane_align_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .rx_symbol (rx_word[15:0]),
    .phy_ok    (lock_sync[0] && lane_ok_sync[0]),
    .symbol    (symbol[0]),
    .locked    (lane_locked[0]),
    .lock_lost (lock_lost[0])
  );

  lane_align u_lane_align_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .rx_symbol (rx_word[31:16]),
    .phy_ok    (lock_sync[1] && lane_ok_sync[1]),
    .symbol    (symbol[1]),
    .locked    (lane_locked[1]),
    .lock_lost (lock_lost[1])
  );

  lane_deskew u_lane_deskew (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .symbol0    (symbol[0]),
    .symbol1    (symbol[1]),
    .locked0    (lane_locked[0]),
    .locked1    (lane_locked[1]),
    .restart    (frame_lone_start),
    .word       (aligned_word),
    .word_valid (aligned_valid),
    .deskewed   (deskewed),
    .lone_start (deskew_lone_start)
  );

  // FRAME CHECK AND TILE SELECT
  logic        beat_valid;
  logic [47:0] beat;
  logic [2:0]  beat_tile;
  logic        frame_bad;
  logic [7:0]  tile_enable;
  logic [7:0]  select_valid;
  logic [47:0] select_data;

  frame_check u_frame_check (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .word       (aligned_word),
    .word_valid (aligned_valid),
    .lone_start (frame_lone_start),
    .beat_valid (beat_valid),
    .beat       (beat),
    .tile       (beat_tile),
    .frame_bad  (frame_bad)
  );

  tile_router u_tile_router (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .beat_valid  (beat_valid),
    .beat        (beat),
    .tile        (beat_tile),
    .tile_enable (tile_enable),
    .out_valid   (select_valid),
    .out_data    (select_data)
  );

  // SPINE STAGES
  logic [7:0]  west_valid;
  logic [47:0] west_data [8];
  logic [7:0]  tile_in_valid;
  logic [47:0] tile_in_data [8];

  spine_stage u_spine_west_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (select_valid[0]),
    .in_data   (select_data),
    .out_valid (west_valid[0]),
    .out_data  (west_data[0])
  );

  spine_stage u_spine_east_0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (west_valid[0]),
    .in_data   (west_data[0]),
    .out_valid (tile_in_valid[0]),
    .out_data  (tile_in_data[0])
  );

  spine_stage u_spine_west_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (select_valid[1]),
    .in_data   (select_data),
    .out_valid (west_valid[1]),
    .out_data  (west_data[1])
  );

  spine_stage u_spine_east_1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (west_valid[1]),
    .in_data   (west_data[1]),
    .out_valid (tile_in_valid[1]),
    .out_data  (tile_in_data[1])
  );

  spine_stage u_spine_west_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (select_valid[2]),
    .in_data   (select_data),
    .out_valid (west_valid[2]),
    .out_data  (west_data[2])
  );

  spine_stage u_spine_east_2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (west_valid[2]),
    .in_data   (west_data[2]),
    .out_valid (tile_in_valid[2]),
    .out_data  (tile_in_data[2])
  );

  spine_stage u_spine_west_3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (select_valid[3]),
    .in_data   (select_data),
    .out_valid (west_valid[3]),
    .out_data  (west_data[3])
  );

  spine_stage u_spine_east_3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (west_valid[3]),
    .in_data   (west_data[3]),
    .out_valid (tile_in_valid[3]),
    .out_data  (tile_in_data[3])
  );

  spine_stage u_spine_west_4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (select_valid[4]),
    .in_data   (select_data),
    .out_valid (west_valid[4]),
    .out_data  (west_data[4])
  );

  spine_stage u_spine_east_4 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (west_valid[4]),
    .in_data   (west_data[4]),
    .out_valid (tile_in_valid[4]),
    .out_data  (tile_in_data[4])
  );

  spine_stage u_spine_west_5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (select_valid[5]),
    .in_data   (select_data),
    .out_valid (west_valid[5]),
    .out_data  (west_data[5])
  );

  spine_stage u_spine_east_5 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (west_valid[5]),
    .in_data   (west_data[5]),
    .out_valid (tile_in_valid[5]),
    .out_data  (tile_in_data[5])
  );

  spine_stage u_spine_west_6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (select_valid[6]),
    .in_data   (select_data),
    .out_valid (west_valid[6]),
    .out_data  (west_data[6])
  );

  spine_stage u_spine_east_6 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (west_valid[6]),
    .in_data   (west_data[6]),
    .out_valid (tile_in_valid[6]),
    .out_data  (tile_in_data[6])
  );

  spine_stage u_spine_west_7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (select_valid[7]),
    .in_data   (select_data),
    .out_valid (west_valid[7]),
    .out_data  (west_data[7])
  );

  spine_stage u_spine_east_7 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .scan_en   (scan_en),
    .in_valid  (west_valid[7]),
    .in_data   (west_data[7]),
    .out_valid (tile_in_valid[7]),
    .out_data  (tile_in_data[7])
  );

  // TILES
  // in_ready is high whenever a tile is out of reset, so beats are sent
  // without looking at it.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0]  tile_in_ready;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]  tile_res_valid;
  logic [7:0]  tile_res_ready;
  logic [15:0] tile_res_data [8];
  logic [7:0]  tile_reg_req;
  logic        tile_reg_write;
  logic [3:0]  tile_reg_addr;
  logic [31:0] tile_reg_wdata;
  logic [7:0]  tile_reg_ack;
  logic [31:0] tile_reg_rdata [8];
  logic [3:0]  tile_scan_out [8];

  // Top chain c runs through chains 2(c%2) and 2(c%2)+1 of tile c/2.

  ldec_tile u_tile_0 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tile_in_valid[0]),
    .in_ready  (tile_in_ready[0]),
    .in_data   (tile_in_data[0]),
    .res_valid (tile_res_valid[0]),
    .res_ready (tile_res_ready[0]),
    .res_data  (tile_res_data[0]),
    .reg_req   (tile_reg_req[0]),
    .reg_write (tile_reg_write),
    .reg_addr  (tile_reg_addr),
    .reg_wdata (tile_reg_wdata),
    .reg_ack   (tile_reg_ack[0]),
    .reg_rdata (tile_reg_rdata[0]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[0][2], scan_in[1], tile_scan_out[0][0], scan_in[0]}),
    .scan_out  (tile_scan_out[0][3:0])
  );

  ldec_tile u_tile_1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tile_in_valid[1]),
    .in_ready  (tile_in_ready[1]),
    .in_data   (tile_in_data[1]),
    .res_valid (tile_res_valid[1]),
    .res_ready (tile_res_ready[1]),
    .res_data  (tile_res_data[1]),
    .reg_req   (tile_reg_req[1]),
    .reg_write (tile_reg_write),
    .reg_addr  (tile_reg_addr),
    .reg_wdata (tile_reg_wdata),
    .reg_ack   (tile_reg_ack[1]),
    .reg_rdata (tile_reg_rdata[1]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[1][2], scan_in[3], tile_scan_out[1][0], scan_in[2]}),
    .scan_out  (tile_scan_out[1][3:0])
  );

  ldec_tile u_tile_2 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tile_in_valid[2]),
    .in_ready  (tile_in_ready[2]),
    .in_data   (tile_in_data[2]),
    .res_valid (tile_res_valid[2]),
    .res_ready (tile_res_ready[2]),
    .res_data  (tile_res_data[2]),
    .reg_req   (tile_reg_req[2]),
    .reg_write (tile_reg_write),
    .reg_addr  (tile_reg_addr),
    .reg_wdata (tile_reg_wdata),
    .reg_ack   (tile_reg_ack[2]),
    .reg_rdata (tile_reg_rdata[2]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[2][2], scan_in[5], tile_scan_out[2][0], scan_in[4]}),
    .scan_out  (tile_scan_out[2][3:0])
  );

  ldec_tile u_tile_3 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tile_in_valid[3]),
    .in_ready  (tile_in_ready[3]),
    .in_data   (tile_in_data[3]),
    .res_valid (tile_res_valid[3]),
    .res_ready (tile_res_ready[3]),
    .res_data  (tile_res_data[3]),
    .reg_req   (tile_reg_req[3]),
    .reg_write (tile_reg_write),
    .reg_addr  (tile_reg_addr),
    .reg_wdata (tile_reg_wdata),
    .reg_ack   (tile_reg_ack[3]),
    .reg_rdata (tile_reg_rdata[3]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[3][2], scan_in[7], tile_scan_out[3][0], scan_in[6]}),
    .scan_out  (tile_scan_out[3][3:0])
  );

  ldec_tile u_tile_4 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tile_in_valid[4]),
    .in_ready  (tile_in_ready[4]),
    .in_data   (tile_in_data[4]),
    .res_valid (tile_res_valid[4]),
    .res_ready (tile_res_ready[4]),
    .res_data  (tile_res_data[4]),
    .reg_req   (tile_reg_req[4]),
    .reg_write (tile_reg_write),
    .reg_addr  (tile_reg_addr),
    .reg_wdata (tile_reg_wdata),
    .reg_ack   (tile_reg_ack[4]),
    .reg_rdata (tile_reg_rdata[4]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[4][2], scan_in[9], tile_scan_out[4][0], scan_in[8]}),
    .scan_out  (tile_scan_out[4][3:0])
  );

  ldec_tile u_tile_5 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tile_in_valid[5]),
    .in_ready  (tile_in_ready[5]),
    .in_data   (tile_in_data[5]),
    .res_valid (tile_res_valid[5]),
    .res_ready (tile_res_ready[5]),
    .res_data  (tile_res_data[5]),
    .reg_req   (tile_reg_req[5]),
    .reg_write (tile_reg_write),
    .reg_addr  (tile_reg_addr),
    .reg_wdata (tile_reg_wdata),
    .reg_ack   (tile_reg_ack[5]),
    .reg_rdata (tile_reg_rdata[5]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[5][2], scan_in[11], tile_scan_out[5][0], scan_in[10]}),
    .scan_out  (tile_scan_out[5][3:0])
  );

  ldec_tile u_tile_6 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tile_in_valid[6]),
    .in_ready  (tile_in_ready[6]),
    .in_data   (tile_in_data[6]),
    .res_valid (tile_res_valid[6]),
    .res_ready (tile_res_ready[6]),
    .res_data  (tile_res_data[6]),
    .reg_req   (tile_reg_req[6]),
    .reg_write (tile_reg_write),
    .reg_addr  (tile_reg_addr),
    .reg_wdata (tile_reg_wdata),
    .reg_ack   (tile_reg_ack[6]),
    .reg_rdata (tile_reg_rdata[6]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[6][2], scan_in[13], tile_scan_out[6][0], scan_in[12]}),
    .scan_out  (tile_scan_out[6][3:0])
  );

  ldec_tile u_tile_7 (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (tile_in_valid[7]),
    .in_ready  (tile_in_ready[7]),
    .in_data   (tile_in_data[7]),
    .res_valid (tile_res_valid[7]),
    .res_ready (tile_res_ready[7]),
    .res_data  (tile_res_data[7]),
    .reg_req   (tile_reg_req[7]),
    .reg_write (tile_reg_write),
    .reg_addr  (tile_reg_addr),
    .reg_wdata (tile_reg_wdata),
    .reg_ack   (tile_reg_ack[7]),
    .reg_rdata (tile_reg_rdata[7]),
    .scan_en   (scan_en),
    .scan_in   ({tile_scan_out[7][2], scan_in[15], tile_scan_out[7][0], scan_in[14]}),
    .scan_out  (tile_scan_out[7][3:0])
  );

  always_comb begin
    for (int t = 0; t < 8; t++) begin
      scan_out[2*t]   = tile_scan_out[t][1];
      scan_out[2*t+1] = tile_scan_out[t][3];
    end
  end

  // RESULT COLLECTION
  logic result_taken;

  result_collect u_result_collect (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .tile_valid (tile_res_valid),
    .tile_ready (tile_res_ready),
    .tile_data  (tile_res_data),
    .res_valid  (res_valid),
    .res_ready  (res_ready),
    .res_data   (res_data),
    .taken      (result_taken)
  );

  // TILE REGISTER BRIDGE
  logic        bridge_start;
  logic        bridge_write;
  logic [2:0]  bridge_tile;
  logic [3:0]  bridge_addr;
  logic [31:0] bridge_wdata;
  logic        bridge_done;
  logic        bridge_error;
  logic [31:0] bridge_rdata;
  logic [7:0]  tile_decoding;
  logic [7:0]  tile_flagged;
  logic [7:0]  readout_end;

  // a readout beat (kind 1) with index 2 ends a shot's readout
  assign readout_end = select_valid & {8{select_data[47:46] == 2'd1 && select_data[42:41] == 2'd2}};

  tile_reg_bridge u_tile_reg_bridge (
    .axi_clk       (axi_clk),
    .axi_rst_n     (axi_core_rst_n),
    .core_in_reset (core_in_reset),
    .start         (bridge_start),
    .write         (bridge_write),
    .tile          (bridge_tile),
    .addr          (bridge_addr),
    .wdata         (bridge_wdata),
    .done          (bridge_done),
    .error         (bridge_error),
    .rdata         (bridge_rdata),
    .clk           (clk),
    .rst_n         (core_rst_n),
    .reg_req       (tile_reg_req),
    .reg_write     (tile_reg_write),
    .reg_addr      (tile_reg_addr),
    .reg_wdata     (tile_reg_wdata),
    .reg_ack       (tile_reg_ack),
    .reg_rdata     (tile_reg_rdata),
    .readout_end   (readout_end),
    .tile_decoding (tile_decoding),
    .tile_flagged  (tile_flagged)
  );

  // LINK COUNTERS AND STATUS
  // Everything read from axi_clk changes only every second clk cycle, so
  // either clk edge can launch it. Events are registered, gathered over two
  // cycles into count_step, and added in the cycle after hold_phase.
  logic        hold_phase;
  logic [1:0]  count_event [4];
  logic [1:0]  count_pending [4];
  logic [1:0]  count_step [4];
  logic [31:0] count [4];
  logic [15:0] core_status;
  logic        align_lost;           // STATUS[17]: ALIGN_LOSSES counted a loss since the last clear
  logic        clear_req;
  logic        clear_ack;
  logic        clear_now;

  // A step is 0 to 2, because no counter sees more than two events in two
  // cycles. The carry into each byte is decided from count_full, registered
  // in the quiet cycle between two updates, so the carry chain is one byte
  // long.
  logic [2:0]  count_full [4];       // bits 7:1, 15:8 and 23:16 all set

  function automatic logic [31:0] count_add(input logic [31:0] value, input logic [1:0] step,
                                            input logic [2:0] full);
    logic [3:0]  carry;
    logic [31:0] passing;
    carry[0]     = step[1] || (step[0] && value[0]);
    carry[1]     = carry[0] && full[0];
    carry[2]     = carry[1] && full[1];
    carry[3]     = carry[2] && full[2];
    count_add[0] = value[0] ^ step[0];
    for (int b = 1; b < 32; b++) begin
      passing      = ((32'h1 << b) - 32'h1) & ~((32'h1 << (b < 8 ? 1 : b / 8 * 8)) - 32'h1);
      count_add[b] = value[b] ^ (carry[b/8] && (value & passing) == passing);
    end
  endfunction

  always_ff @(posedge clk) begin
    for (int i = 0; i < 4; i++)
      count_full[i] <= {&count[i][23:16], &count[i][15:8], &count[i][7:1]};
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      hold_phase <= 1'b1;
      clear_ack  <= 1'b0;
      clear_now  <= 1'b0;
      align_lost <= 1'b0;
      for (int i = 0; i < 4; i++) begin
        count[i]         <= '0;
        count_event[i]   <= '0;
        count_pending[i] <= '0;
        count_step[i]    <= '0;
      end
    end else begin
      hold_phase <= !hold_phase;
      clear_now  <= hold_phase && clear_req && !clear_ack;
      if (!clear_req)
        clear_ack <= 1'b0;
      else if (hold_phase)
        clear_ack <= 1'b1;
      count_event[0] <= 2'(beat_valid);
      count_event[1] <= 2'(frame_bad) + 2'(deskew_lone_start);
      count_event[2] <= 2'(lock_lost[0]) + 2'(lock_lost[1]);
      count_event[3] <= 2'(result_taken);
      // ALIGN_LOST follows ALIGN_LOSSES: set at the edge that counts a loss,
      // cleared at the edge that clears the counters, which wins as it does
      // for the count.
      if (clear_now)
        align_lost <= 1'b0;
      else if (count_step[2] != '0)
        align_lost <= 1'b1;
      for (int i = 0; i < 4; i++) begin
        count_pending[i] <= hold_phase ? 2'd0 : count_event[i];
        count_step[i]    <= hold_phase ? count_pending[i] + count_event[i] : 2'd0;
        if (clear_now)
          count[i] <= '0;
        else if (count_step[i] != '0)
          count[i] <= count_add(count[i], count_step[i], count_full[i]);
      end
    end
  end

  // No reset here. During reset hold_phase stays high and the sources
  // hold their reset values.
  always_ff @(posedge clk) begin
    if (hold_phase)
      core_status <= {lane_ok_sync, lock_sync, deskewed, lane_locked,
                      tile_flagged != '0, tile_decoding};
  end

  // RESULT FLAGS
  // The overflow and error bits of each result taken are gathered over the
  // same two cycles as the RESULTS count, so a flag is set at the edge at
  // which its word is counted. A clear is applied only at such an edge, and
  // a set at the same edge wins.
  logic [2:0]  taken_tile;
  logic [1:0]  taken_flags;          // error, overflow
  logic [15:0] flag_event;
  logic [15:0] flag_gather;
  logic [15:0] result_flags;         // [7:0] overflow, [15:8] error
  logic        flags_clear_req;
  logic        flags_clear_ack;
  logic [15:0] flags_clear_mask;

  assign flag_event = {{8{taken_flags[1]}} & (8'h1 << taken_tile),
                       {8{taken_flags[0]}} & (8'h1 << taken_tile)};

  // res_data still holds the taken word while result_taken is high. The next
  // fetch is granted in that cycle at the earliest and loads the port a cycle
  // after it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      taken_tile      <= '0;
      taken_flags     <= '0;
      flag_gather     <= '0;
      result_flags    <= '0;
      flags_clear_ack <= 1'b0;
    end else begin
      taken_tile  <= res_data[18:16];
      taken_flags <= result_taken ? res_data[3:2] : 2'b00;
      flag_gather <= hold_phase ? flag_gather | flag_event : flag_event;

      if (!hold_phase) begin
        if (flags_clear_req && !flags_clear_ack)
          result_flags <= result_flags & ~flags_clear_mask | flag_gather;
        else
          result_flags <= result_flags | flag_gather;
      end

      if (!flags_clear_req)
        flags_clear_ack <= 1'b0;
      else if (!hold_phase)
        flags_clear_ack <= 1'b1;
    end
  end

  // AXI REGISTERS
  axi_regs u_axi_regs (
    .axi_clk       (axi_clk),
    .rst_n         (axi_core_rst_n),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .core_in_reset (core_in_reset),
    .core_status   (core_status),
    .align_lost    (align_lost),
    .frames        (count[0]),
    .crc_errors    (count[1]),
    .align_losses  (count[2]),
    .results       (count[3]),
    .clear_ack     (clear_ack),
    .result_flags  (result_flags),
    .flags_clear_ack  (flags_clear_ack),
    .tile_enable   (tile_enable),
    .phy_ctrl      (phy_ctrl),
    .clear_req     (clear_req),
    .flags_clear_req  (flags_clear_req),
    .flags_clear_mask (flags_clear_mask),
    .tile_start    (bridge_start),
    .tile_write    (bridge_write),
    .tile_index    (bridge_tile),
    .tile_addr     (bridge_addr),
    .tile_wdata    (bridge_wdata),
    .tile_done     (bridge_done),
    .tile_error    (bridge_error),
    .tile_rdata    (bridge_rdata)
  );

endmodule
