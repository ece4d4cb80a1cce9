// Union-find decoder tile for one distance-9 patch.
module ldec_tile
  import ldec_tile_pkg::*;
#(
  parameter int ROOT_ENTRIES = 64
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        in_valid,
  output logic        in_ready,
  input  logic [47:0] in_data,

  output logic        res_valid,
  input  logic        res_ready,
  output logic [15:0] res_data,

  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [3:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  input  logic        scan_en,
  input  logic [3:0]  scan_in,
  output logic [3:0]  scan_out
);

  // RESET AND CLOCKS
  logic rst_sync_n;
  logic active;
  logic gate_enable;
  logic lane_clk;
  logic table_clk;

  reset_sync u_reset (
    .clk    (clk),
    .arst_n (rst_n),
    .rst_n  (rst_sync_n)
  );

  // Keep the gated clocks running in reset, because the flops behind them
  // reset synchronously.
  assign gate_enable = active | ~rst_sync_n;

  clock_gate u_gate_lanes (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk)
  );

  clock_gate u_gate_table (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (table_clk)
  );

  assign in_ready = rst_sync_n;
  assign scan_out = 4'b0;

  // INGEST
  logic                          beat_valid;
  logic [47:0]                   beat;
  logic                          shot_start;
  logic                          take_round;
  logic                          take_readout;
  logic                          derive;
  logic [6:0]                    layer_slot;
  logic                          raw;
  logic                          ingest_busy;
  logic                          expand;
  logic [6:0]                    first_slot;
  logic [7:0]                    layer_count;
  logic                          stage_we;
  logic [6:0]                    stage_addr;
  logic [39:0]                   stage_events;
  logic                          stage_re;
  logic [6:0]                    stage_raddr;
  logic [63:0]                   log_word;
  logic [LANES-1:0]              ingest_we;
  logic [LANES-1:0][7:0]         ingest_addr;
  logic [LANES-1:0][127:0]       ingest_wdata;

  tile_ingest u_ingest (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_enable  (scan_en),
    .in_valid     (in_valid),
    .in_data      (in_data),
    .beat_valid   (beat_valid),
    .beat         (beat),
    .shot_start   (shot_start),
    .take_round   (take_round),
    .take_readout (take_readout),
    .derive       (derive),
    .layer_slot   (layer_slot),
    .raw          (raw),
    .busy         (ingest_busy),
    .expand       (expand),
    .first_slot   (first_slot),
    .layer_count  (layer_count),
    .stage_we     (stage_we),
    .stage_addr   (stage_addr),
    .stage_events (stage_events),
    .stage_re     (stage_re),
    .stage_raddr  (stage_raddr),
    .stage_rdata  (log_word[39:0]),
    .bank_we      (ingest_we),
    .bank_addr    (ingest_addr),
    .bank_wdata   (ingest_wdata)
  );

  // SEQUENCER
  logic                                   enable;
  logic [15:0]                            timeout;
  logic                                   bank_own;
  logic [1:0]                             rotate;
  logic                                   table_init;
  logic                                   sample;
  logic                                   queue_few;
  logic                                   queue_empty;
  logic                                   unresolved;
  logic                                   term_parity;
  logic [7:0]                             alloc_count;
  logic                                   peel_start;
  logic                                   peel_done;
  logic                                   correction;
  logic                                   stage_en;
  logic                                   advance;
  logic [2:0]                             column;
  logic [LANES-1:0]                       own_valid;
  logic [LANES-1:0][1:0]                  down_mode;
  logic [LANES-1:0]                       load_valid;
  logic [LANES-1:0]                       rd_capture;
  logic [LANES-1:0][SLOTS-1:0]            next_free;
  logic [LANES-1:0][SLOTS-1:0]            read_free;
  logic [LANES-1:0][SLOTS-1:0]            next_alloc;
  logic [LANES-1:0][SLOTS-1:0][SEED_W-1:0] next_seed;
  logic [LANES-1:0][SLOTS-1:0]            read_alloc;
  logic [LANES-1:0][SLOTS-1:0][SEED_W-1:0] read_seed;
  logic                                   carry_write;
  logic [LANES-1:0]                       write_dirty;
  logic [LANES-1:0]                       port_ce;
  logic [LANES-1:0]                       port_we;
  logic [LANES-1:0][7:0]                  port_addr;
  logic                                   status_decoding;
  logic                                   status_open;
  logic                                   status_pending;
  logic [2:0]                             status_tag;
  logic [7:0]                             status_rounds;
  logic                                   result_push;
  logic [15:0]                            result_word;
  logic                                   discard_beat;
  logic                                   lost_shot;
  logic                                   cycles_valid;
  logic [31:0]                            cycles;

  tile_seq #(
    .ROOT_ENTRIES (ROOT_ENTRIES)
  ) u_seq (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .enable          (enable),
    .timeout         (timeout),
    .beat_valid      (beat_valid),
    .beat            (beat),
    .shot_start      (shot_start),
    .take_round      (take_round),
    .take_readout    (take_readout),
    .derive          (derive),
    .layer_slot      (layer_slot),
    .ingest_busy     (ingest_busy),
    .raw             (raw),
    .expand          (expand),
    .first_slot      (first_slot),
    .layer_count     (layer_count),
    .active          (active),
    .bank_own        (bank_own),
    .rotate          (rotate),
    .table_init      (table_init),
    .sample          (sample),
    .queue_few       (queue_few),
    .queue_empty     (queue_empty),
    .unresolved      (unresolved),
    .term_parity     (term_parity),
    .alloc_count     (alloc_count),
    .peel_start      (peel_start),
    .peel_done       (peel_done),
    .correction      (correction),
    .stage_en        (stage_en),
    .advance         (advance),
    .column          (column),
    .own_valid       (own_valid),
    .down_mode       (down_mode),
    .load_valid      (load_valid),
    .rd_capture      (rd_capture),
    .next_free       (next_free),
    .read_free       (read_free),
    .next_alloc      (next_alloc),
    .next_seed       (next_seed),
    .read_alloc      (read_alloc),
    .read_seed       (read_seed),
    .carry_write     (carry_write),
    .write_dirty     (write_dirty),
    .port_ce         (port_ce),
    .port_we         (port_we),
    .port_addr       (port_addr),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .res_data        (res_data),
    .status_decoding (status_decoding),
    .status_open     (status_open),
    .status_pending  (status_pending),
    .status_tag      (status_tag),
    .status_rounds   (status_rounds),
    .result_push     (result_push),
    .result_word     (result_word),
    .discard_beat    (discard_beat),
    .lost_shot       (lost_shot),
    .cycles_valid    (cycles_valid),
    .cycles          (cycles)
  );

  // ROOT TABLE
  logic [ROOT_ENTRIES-1:0] act;
  logic [LANES-1:0]        req_valid;
  logic [LANES-1:0]        req_more;
  logic [LANES-1:0]        req_most;
  req_t [LANES-1:0]        req;
  logic [LANES-1:0]        req_take;
  req_t [TAKEN-1:0]        taken;
  logic [TAKEN-1:0]        taken_valid;
  logic [ROOT_ENTRIES/BLOCK-1:0] cluster_blocks;
  logic                          cluster_contact;
  logic                    log_valid;
  log_t                    log_rec;

  root_table #(
    .ROOT_ENTRIES (ROOT_ENTRIES)
  ) u_table (
    .clk          (table_clk),
    .rst_n        (rst_sync_n),
    .test_enable  (scan_en),
    .init         (table_init),
    .sample       (sample),
    .act          (act),
    .lane_valid   (req_valid),
    .lane_more    (req_more),
    .lane_most    (req_most),
    .lane_req     (req),
    .lane_take    (req_take),
    .queue_few    (queue_few),
    .queue_empty  (queue_empty),
    .taken           (taken),
    .taken_valid     (taken_valid),
    .cluster_blocks  (cluster_blocks),
    .cluster_contact (cluster_contact),
    .log_valid    (log_valid),
    .log_rec      (log_rec),
    .alloc_count  (alloc_count),
    .unresolved   (unresolved),
    .term_parity  (term_parity)
  );

  // LANES
  col_t [LANES-1:0]                      own_word;
  logic [LANES-1:0][SLOTS-1:0]           own_act;
  col_t [LANES-1:0]                      own_post;
  col_t [LANES-1:0]                      done_word;
  logic [LANES-1:0][SLOTS-1:0]           down_join;
  logic [LANES-1:0][SLOTS-1:0][SEED_W-1:0] down_seed;
  logic [LANES-1:0][SLOTS-1:0]           down_path;
  col_t [LANES-1:0]                      low_word;
  logic [LANES-1:0][SLOTS-1:0]           low_act;
  col_t [LANES-1:0]                      low_done;
  logic [LANES-1:0][SLOTS-1:0]           up_join;
  logic [LANES-1:0][SLOTS-1:0][SEED_W-1:0] up_seed;
  logic [LANES-1:0][SLOTS-1:0]           up_path;
  logic [LANES-1:0][127:0]               lane_rdata;
  logic [LANES-1:0][127:0]               lane_wdata;

  // STEP CLOCKS
  // Each register group of the lanes loads in one phase of the two-cycle
  // step, so its clock runs only in that phase.
  logic             stage_clk;
  logic             window_clk;
  logic [LANES-1:0] read_clk;

  clock_gate u_gate_stage (
    .clk         (lane_clk),
    .enable      (stage_en),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  clock_gate u_gate_window (
    .clk         (lane_clk),
    .enable      (advance),
    .test_enable (scan_en),
    .gclk        (window_clk)
  );

  // CARRY BUFFER
  col_t [WORDS-1:0]                      carry_q;
  logic [WORDS-1:0][SLOTS-1:0]           carry_act_q;
  col_t                                  carry_post;
  col_t                                  carry_done_q;
  logic [WORDS-1:0]                      carry_clk;
  logic [WORDS-1:0]                      carry_dirty_q;
  logic [LANES-1:0]                      post_dirty;

  always_comb begin
    carry_post = carry_q[column];
    for (int s = 0; s < SLOTS; s++) begin
      if (down_join[0][s]) begin
        carry_post[s].member = 1'b1;
        carry_post[s].fresh  = 1'b1;
        carry_post[s].seed   = down_seed[0][s];
        carry_post[s].parent = PARENT_UP;
        carry_post[s].path   = down_path[0][s];
      end
    end
  end

  always_ff @(posedge window_clk) begin
    carry_done_q <= carry_post;
  end

  // one clock per held word, running only for its write
  for (genvar w = 0; w < WORDS; w++) begin : g_carry
    clock_gate u_gate_carry (
      .clk         (lane_clk),
      .enable      (carry_write && column == 3'(w)),
      .test_enable (scan_en),
      .gclk        (carry_clk[w])
    );

    always_ff @(posedge carry_clk[w]) begin
      carry_q[w]       <= own_post[3];
      carry_act_q[w]   <= own_act[3];
      carry_dirty_q[w] <= post_dirty[3];
    end
  end

  // Lane 3 writes the held word, with the joins from lane 0 of this group.
  always_comb begin
    write_dirty[LANES-2:0] = post_dirty[LANES-2:0];
    write_dirty[LANES-1]   = carry_dirty_q[column] | (|down_join[0]);
  end

  always_comb begin
    for (int j = 0; j < LANES; j++) begin
      if (j == 0) begin
        low_word[j] = carry_q[column];
        low_act[j]  = carry_act_q[column];
        low_done[j] = carry_done_q;
      end else begin
        low_word[j] = own_word[j-1];
        low_act[j]  = own_act[j-1];
        low_done[j] = done_word[j-1];
      end
      if (j == LANES - 1) begin
        up_join[j] = '0;
        up_seed[j] = '0;
        up_path[j] = '0;
      end else begin
        up_join[j] = down_join[j+1];
        up_seed[j] = down_seed[j+1];
        up_path[j] = down_path[j+1];
      end
    end
  end

  // fresh bits never reach the SRAM
  function automatic logic [127:0] store_word(input col_t word);
    col_t clean;
    clean = word;
    for (int s = 0; s < SLOTS; s++) begin
      clean[s].fresh = 1'b0;
    end
    return {18'b0, clean};
  endfunction

  always_comb begin
    for (int j = 0; j < LANES - 1; j++) begin
      lane_wdata[j] = store_word(done_word[j]);
    end
    lane_wdata[LANES-1] = store_word(carry_done_q);
  end

  for (genvar j = 0; j < LANES; j++) begin : g_lane
    clock_gate u_gate_read (
      .clk         (lane_clk),
      .enable      (rd_capture[j]),
      .test_enable (scan_en),
      .gclk        (read_clk[j])
    );

    growth_lane #(
      .ROOT_ENTRIES (ROOT_ENTRIES)
    ) u_lane (
      .clk        (lane_clk),
      .read_clk   (read_clk[j]),
      .stage_clk  (stage_clk),
      .window_clk (window_clk),
      .rst_n      (rst_sync_n & ~table_init),
      .advance    (advance),
      .column     (column),
      .own_valid  (own_valid[j]),
      .down_mode  (down_mode[j]),
      .load_valid (load_valid[j]),
      .rd_data    (lane_rdata[j]),
      .act        (act),
      .next_free  (next_free[j]),
      .read_free  (read_free[j]),
      .next_alloc (next_alloc[j]),
      .next_seed  (next_seed[j]),
      .read_alloc (read_alloc[j]),
      .read_seed  (read_seed[j]),
      .low_word   (low_word[j]),
      .low_act    (low_act[j]),
      .up_join    (up_join[j]),
      .up_seed    (up_seed[j]),
      .up_path    (up_path[j]),
      .own_word   (own_word[j]),
      .own_act    (own_act[j]),
      .down_join  (down_join[j]),
      .down_seed  (down_seed[j]),
      .down_path  (down_path[j]),
      .own_post   (own_post[j]),
      .post_dirty (post_dirty[j]),
      .done_word  (done_word[j]),
      .low_done   (low_done[j]),
      .req_valid  (req_valid[j]),
      .req_more   (req_more[j]),
      .req_most   (req_most[j]),
      .req        (req[j]),
      .req_take   (req_take[j]),
      .taken      (taken),
      .taken_valid     (taken_valid),
      .cluster_blocks  (cluster_blocks),
      .cluster_contact (cluster_contact)
    );
  end

  // NODE BANKS
  logic [LANES-1:0]        bank_ce;
  logic [LANES-1:0]        bank_we;
  logic [LANES-1:0][7:0]   bank_addr;
  logic [LANES-1:0][127:0] bank_wdata;
  logic [LANES-1:0][127:0] bank_rdata;

  bank_xbar u_xbar (
    .decoding     (bank_own),
    .rotate       (rotate),
    .ingest_we    (ingest_we),
    .ingest_addr  (ingest_addr),
    .ingest_wdata (ingest_wdata),
    .lane_ce      (port_ce),
    .lane_we      (port_we),
    .lane_addr    (port_addr),
    .lane_wdata   (lane_wdata),
    .lane_rdata   (lane_rdata),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata)
  );

  for (genvar b = 0; b < LANES; b++) begin : g_bank
    node_bank u_bank (
      .clk         (clk),
      .test_enable (scan_en),
      .ce          (bank_ce[b]),
      .we          (bank_we[b]),
      .addr        (bank_addr[b]),
      .wdata       (bank_wdata[b]),
      .rdata       (bank_rdata[b])
    );
  end

  // MERGE LOG AND PEELING
  logic [7:0] log_count;
  logic       peel_rd_en;
  logic [7:0] peel_rd_addr;

  // An overflow stops the table clock with merges in flight, which can leave
  // log_valid high until the next decode. Records are taken only while the
  // lanes own the banks, so such a leftover never overwrites a staged layer.
  edge_log u_log (
    .clk          (clk),
    .rst_n        (rst_sync_n),
    .test_enable  (scan_en),
    .clear        (table_init),
    .wr_valid     (log_valid & bank_own),
    .wr_rec       (log_rec),
    .count        (log_count),
    .stage_we     (stage_we),
    .stage_addr   (stage_addr),
    .stage_events (stage_events),
    .rd_en        (peel_rd_en | stage_re),
    .rd_addr      (stage_re ? {1'b0, stage_raddr} : peel_rd_addr),
    .rd_word      (log_word)
  );

  peel_unit u_peel (
    .clk        (clk),
    .rst_n      (rst_sync_n),
    .start      (peel_start),
    .count      (log_count),
    .rd_en      (peel_rd_en),
    .rd_addr    (peel_rd_addr),
    .rd_rec     (log_t'(log_word[$bits(log_t)-1:0])),
    .done       (peel_done),
    .correction (correction)
  );

  // REGISTERS
  tile_regs #(
    .ROOT_ENTRIES (ROOT_ENTRIES)
  ) u_regs (
    .clk             (clk),
    .rst_n           (rst_sync_n),
    .reg_req         (reg_req),
    .reg_write       (reg_write),
    .reg_addr        (reg_addr),
    .reg_wdata       (reg_wdata),
    .reg_ack         (reg_ack),
    .reg_rdata       (reg_rdata),
    .enable          (enable),
    .timeout         (timeout),
    .status_decoding (status_decoding),
    .status_open     (status_open),
    .status_pending  (status_pending),
    .status_tag      (status_tag),
    .status_rounds   (status_rounds),
    .result_push     (result_push),
    .result_word     (result_word),
    .res_valid       (res_valid),
    .res_ready       (res_ready),
    .discard_beat    (discard_beat),
    .lost_shot       (lost_shot),
    .cycles_valid    (cycles_valid),
    .cycles          (cycles)
  );

endmodule
