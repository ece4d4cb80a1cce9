// Root table: entry flops, request queue and one-cycle union.
module root_table
  import ldec_tile_pkg::*;
#(
  parameter int ROOT_ENTRIES = 64
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      test_enable,

  input  logic                      init,
  input  logic                      sample,
  output logic [ROOT_ENTRIES-1:0]   act,

  input  logic [LANES-1:0]          lane_valid,
  input  logic [LANES-1:0]          lane_more,
  input  logic [LANES-1:0]          lane_most,
  input  req_t [LANES-1:0]          lane_req,
  output logic [LANES-1:0]          lane_take,
  output logic                      queue_few,
  output logic                      queue_empty,
  output req_t [TAKEN-1:0]          taken,
  output logic [TAKEN-1:0]          taken_valid,
  output logic [ROOT_ENTRIES/BLOCK-1:0] cluster_blocks,
  output logic                      cluster_contact,

  output logic                      log_valid,
  output log_t                      log_rec,

  input  logic [7:0]                alloc_count,
  output logic                      unresolved,
  output logic                      term_parity
);

  localparam int INDEX_W = $clog2(ROOT_ENTRIES);

  // Every entry holds a copy of its root's parity, contact and term, so a
  // request needs one lookup by seed and never a second one through the root.
  logic [ROOT_ENTRIES-1:0][INDEX_W-1:0]  root_q;
  logic [ROOT_ENTRIES-1:0]             rp_q;
  logic [ROOT_ENTRIES-1:0]             par_q;
  logic [ROOT_ENTRIES-1:0]             contact_q;
  logic [ROOT_ENTRIES-1:0]             term_q;
  logic [ROOT_ENTRIES-1:0]             act_q;

  assign act = act_q;

  // QUEUE INPUT
  logic [LANES-1:0] lane_first;
  req_t             lane_pick;

  assign lane_first = lane_valid & (~lane_valid + 1'b1);
  assign lane_take  = lane_first;

  // With at most two requests waiting, this cycle's pick and the next one
  // empty the lists, so the lanes may end their step in the next cycle. The
  // flag is registered because the step end enables every window register.
  logic [3:0] waiting;

  always_comb begin
    waiting = '0;
    for (int j = 0; j < LANES; j++) begin
      waiting = waiting + 4'(lane_valid[j]) + 4'(lane_more[j]) + 4'(lane_most[j]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_few <= 1'b1;
    end else begin
      queue_few <= waiting <= 4'd2;
    end
  end

  always_comb begin
    lane_pick = '0;
    for (int j = 0; j < LANES; j++) begin
      lane_pick = lane_pick | (lane_req[j] & {$bits(req_t){lane_first[j]}});
    end
  end

  // The queue has two registers: the picked request, then its seeds decoded
  // to one-hot selects, which keeps the lane logic out of the union cycle.
  logic                    pick_valid_q;
  req_t                    pick_q;
  logic                    req_valid_q;
  logic                    req_contact_q;
  logic                    req_flip_q;
  logic [ROOT_ENTRIES-1:0] sel_a_q;
  logic [ROOT_ENTRIES-1:0] sel_b_q;

  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      pick_valid_q <= 1'b0;
      req_valid_q  <= 1'b0;
    end else begin
      pick_valid_q <= |lane_valid;
      req_valid_q  <= pick_valid_q;
    end
  end

  // The decoded request is read only in the cycle after a pick.
  logic select_clk;

  clock_gate u_gate_select (
    .clk         (clk),
    .enable      (pick_valid_q),
    .test_enable (test_enable),
    .gclk        (select_clk)
  );

  always_ff @(posedge clk) begin
    pick_q <= lane_pick;
  end

  always_ff @(posedge select_clk) begin
    req_contact_q <= pick_q.contact;
    req_flip_q    <= pick_q.flip;
    for (int e = 0; e < ROOT_ENTRIES; e++) begin
      sel_a_q[e] <= pick_q.a == SEED_W'(e);
      sel_b_q[e] <= pick_q.b == SEED_W'(e);
    end
  end

  assign queue_empty = !req_valid_q && !pick_valid_q && !(|lane_valid);

  // LAST PICKED REQUESTS
  // Requests are applied in the order picked, so a later request with the
  // seed pair of a picked merge, or the seed of a picked contact, cannot
  // change the table. The lanes clear such requests without a pick.
  logic taken_clk;

  clock_gate u_gate_taken (
    .clk         (clk),
    .enable      (!rst_n || init || (|lane_valid)),
    .test_enable (test_enable),
    .gclk        (taken_clk)
  );

  always_ff @(posedge taken_clk) begin
    if (!rst_n || init) begin
      taken_valid <= '0;
    end else begin
      taken_valid <= TAKEN'({taken_valid, 1'b1});
    end
  end

  always_ff @(posedge taken_clk) begin
    for (int k = TAKEN - 1; k > 0; k--) begin
      taken[k] <= taken[k-1];
    end
    taken[0] <= lane_pick;
  end

  // LOOKUP
  logic [INDEX_W-1:0]  root_a;
  logic [INDEX_W-1:0]  root_b;
  logic              rp_a;
  logic              rp_b;
  logic              par_a;
  logic              par_b;
  logic              contact_a;
  logic              contact_b;
  logic              term_a;
  logic              term_b;

  always_comb begin
    root_a    = '0;
    root_b    = '0;
    rp_a      = 1'b0;
    rp_b      = 1'b0;
    par_a     = 1'b0;
    par_b     = 1'b0;
    contact_a = 1'b0;
    contact_b = 1'b0;
    term_a    = 1'b0;
    term_b    = 1'b0;
    for (int e = 0; e < ROOT_ENTRIES; e++) begin
      root_a    = root_a | (root_q[e] & {INDEX_W{sel_a_q[e]}});
      root_b    = root_b | (root_q[e] & {INDEX_W{sel_b_q[e]}});
      rp_a      = rp_a | (rp_q[e] & sel_a_q[e]);
      rp_b      = rp_b | (rp_q[e] & sel_b_q[e]);
      par_a     = par_a | (par_q[e] & sel_a_q[e]);
      par_b     = par_b | (par_q[e] & sel_b_q[e]);
      contact_a = contact_a | (contact_q[e] & sel_a_q[e]);
      contact_b = contact_b | (contact_q[e] & sel_b_q[e]);
      term_a    = term_a | (term_q[e] & sel_a_q[e]);
      term_b    = term_b | (term_q[e] & sel_b_q[e]);
    end
  end

  // COMPARE
  logic                    a_wins;
  logic                    same_root;
  logic [INDEX_W-1:0]        winner;
  logic [INDEX_W-1:0]        loser;
  logic                    crossing;
  logic [ROOT_ENTRIES-1:0] in_a;
  logic [ROOT_ENTRIES-1:0] in_b;

  assign a_wins    = root_a < root_b;
  assign same_root = root_a == root_b;
  assign winner    = a_wins ? root_a : root_b;
  assign loser     = a_wins ? root_b : root_a;
  assign crossing  = rp_a ^ req_flip_q ^ rp_b;

  always_comb begin
    for (int e = 0; e < ROOT_ENTRIES; e++) begin
      in_a[e] = root_q[e] == root_a;
      in_b[e] = root_q[e] == root_b;
    end
  end

  logic do_merge;
  logic do_contact;
  logic par_loser;
  logic contact_winner;
  logic term_winner;
  logic term_loser;
  logic merged_par;
  logic merged_contact;
  logic merged_term;

  assign do_merge       = req_valid_q && !req_contact_q && !same_root;
  assign do_contact     = req_valid_q && req_contact_q && !contact_a;
  assign par_loser      = a_wins ? par_b : par_a;
  assign contact_winner = a_wins ? contact_a : contact_b;
  assign term_winner    = a_wins ? term_a : term_b;
  assign term_loser     = a_wins ? term_b : term_a;
  assign merged_par     = par_a ^ par_b;
  assign merged_contact = contact_a | contact_b;
  assign merged_term    = contact_winner ? term_winner : (term_loser ^ crossing);

  // REPOINT
  // Entries change only at init and on a registered request.
  logic entry_clk;

  clock_gate u_gate_entries (
    .clk         (clk),
    .enable      (init || req_valid_q),
    .test_enable (test_enable),
    .gclk        (entry_clk)
  );

  always_ff @(posedge entry_clk) begin
    for (int e = 0; e < ROOT_ENTRIES; e++) begin
      if (init) begin
        root_q[e]    <= INDEX_W'(e);
        rp_q[e]      <= 1'b0;
        par_q[e]     <= 1'b1;
        contact_q[e] <= 1'b0;
        term_q[e]    <= 1'b0;
      end else if (do_merge) begin
        if (a_wins ? in_b[e] : in_a[e]) begin
          root_q[e] <= winner;
          rp_q[e]   <= rp_q[e] ^ crossing;
        end
        if (in_a[e] || in_b[e]) begin
          par_q[e]     <= merged_par;
          contact_q[e] <= merged_contact;
          term_q[e]    <= merged_term;
        end
      end else if (do_contact && in_a[e]) begin
        contact_q[e] <= 1'b1;
        term_q[e]    <= rp_a ^ req_flip_q;
      end
    end
  end

  // CLUSTER OF THE LAST REQUEST
  // Blocks of entries that lie whole in the cluster of the request in the union
  // cycle. Roots only merge, so two seeds in such blocks share a root from then
  // on, and a contact seed there finds the contact that the cluster had.
  logic [ROOT_ENTRIES-1:0] cluster;

  assign cluster = in_a | (in_b & {ROOT_ENTRIES{!req_contact_q}});

  always_ff @(posedge entry_clk) begin
    if (init) begin
      cluster_blocks  <= '0;
      cluster_contact <= 1'b0;
    end else begin
      for (int k = 0; k < ROOT_ENTRIES / BLOCK; k++) begin
        cluster_blocks[k] <= &cluster[BLOCK*k +: BLOCK];
      end
      cluster_contact <= req_contact_q ? 1'b1 : merged_contact;
    end
  end

  // ACTIVE BITS OF THE ROUND
  logic act_clk;

  clock_gate u_gate_act (
    .clk         (clk),
    .enable      (init || sample),
    .test_enable (test_enable),
    .gclk        (act_clk)
  );

  always_ff @(posedge act_clk) begin
    if (init) begin
      act_q <= '1;
    end else begin
      act_q <= par_q & ~contact_q;
    end
  end

  // MERGE LOG
  always_ff @(posedge clk) begin
    if (!rst_n || init) begin
      log_valid <= 1'b0;
    end else begin
      log_valid <= do_merge;
    end
  end

  always_ff @(posedge clk) begin
    log_rec.loser     <= SEED_W'(loser);
    log_rec.winner    <= SEED_W'(winner);
    log_rec.crossing  <= crossing;
    log_rec.loser_par <= par_loser;
  end

  // END OF GROWTH
  always_comb begin
    unresolved  = 1'b0;
    term_parity = 1'b0;
    for (int e = 0; e < ROOT_ENTRIES; e++) begin
      if (e < 32'(alloc_count) && root_q[e] == INDEX_W'(e) && par_q[e]) begin
        unresolved  = unresolved | ~contact_q[e];
        term_parity = term_parity ^ (contact_q[e] & term_q[e]);
      end
    end
  end

endmodule
