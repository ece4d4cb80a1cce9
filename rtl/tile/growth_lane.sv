// Growth lane: word window, two-cycle step rule and request list of one layer.
module growth_lane
  import ldec_tile_pkg::*;
#(
  parameter int ROOT_ENTRIES = 64
) (
  input  logic                          clk,
  input  logic                          read_clk,    // gated by rd_capture
  input  logic                          stage_clk,   // gated by stage_en
  input  logic                          window_clk,  // gated by advance
  input  logic                          rst_n,

  input  logic                          advance,
  input  logic [2:0]                    column,
  input  logic                          own_valid,
  input  logic [1:0]                    down_mode,
  input  logic                          load_valid,
  input  logic [127:0]                  rd_data,
  input  logic [ROOT_ENTRIES-1:0]       act,

  output logic [SLOTS-1:0]              next_free,
  output logic [SLOTS-1:0]              read_free,
  input  logic [SLOTS-1:0]              next_alloc,
  input  logic [SLOTS-1:0][SEED_W-1:0]  next_seed,
  input  logic [SLOTS-1:0]              read_alloc,
  input  logic [SLOTS-1:0][SEED_W-1:0]  read_seed,

  input  col_t                          low_word,
  input  logic [SLOTS-1:0]              low_act,
  input  logic [SLOTS-1:0]              up_join,
  input  logic [SLOTS-1:0][SEED_W-1:0]  up_seed,
  input  logic [SLOTS-1:0]              up_path,
  output col_t                          own_word,
  output logic [SLOTS-1:0]              own_act,
  output logic [SLOTS-1:0]              down_join,
  output logic [SLOTS-1:0][SEED_W-1:0]  down_seed,
  output logic [SLOTS-1:0]              down_path,

  output col_t                          own_post,
  output logic                          post_dirty,  // own_post differs from the stored word
  output col_t                          done_word,

  input  col_t                          low_done,
  output logic                          req_valid,
  output logic                          req_more,
  output logic                          req_most,
  output req_t                          req,
  input  logic                          req_take,
  input  req_t [TAKEN-1:0]              taken,
  input  logic [TAKEN-1:0]              taken_valid,
  input  logic [ROOT_ENTRIES/BLOCK-1:0] cluster_blocks,
  input  logic                          cluster_contact
);

  localparam int INDEX_W = $clog2(ROOT_ENTRIES);

  // WINDOW
  col_t                       own_q;
  col_t                       east_q;
  col_t                       read_q;
  logic [SLOTS-1:0]           own_act_q;
  logic [SLOTS-1:0]           east_act_q;
  logic [SLOTS-1:0]           read_act;

  assign own_word = own_q;
  assign own_act  = own_act_q;

  always_ff @(posedge read_clk) begin
    read_q <= col_t'(rd_data[SLOTS*22-1:0]);
  end

  logic [127:0] act_wide;

  assign act_wide = 128'(act);

  always_comb begin
    for (int s = 0; s < SLOTS; s++) begin
      read_act[s]  = act_wide[read_q[s].seed];
      next_free[s] = east_q[s].evt & ~east_q[s].member;
      read_free[s] = read_q[s].evt & ~read_q[s].member;
    end
  end

  // GROWTH AND JOIN CANDIDATES
  logic [SLOTS-1:0]             grow_own;
  logic [SLOTS-1:0]             grow_east;
  logic [SLOTS-1:0]             grow_low;
  logic [SLOTS-1:0][7:0]        growth_next;
  logic [SLOTS-1:0][EDGES-1:0]  full_next;
  logic [SLOTS-1:0]             own_join_next;
  logic [SLOTS-1:0][SEED_W-1:0] own_seed_next;
  logic [SLOTS-1:0]             own_path_next;
  logic [SLOTS-1:0][2:0]        own_code_next;
  logic [SLOTS-1:0]             east_join_next;
  logic [SLOTS-1:0][SEED_W-1:0] east_seed_next;
  logic [SLOTS-1:0]             east_path_next;
  logic [SLOTS-1:0]             down_join_next;
  logic [SLOTS-1:0][SEED_W-1:0] down_seed_next;
  logic [SLOTS-1:0]             down_path_next;

  always_comb begin
    logic             odd;
    logic             present;
    logic             bound;
    logic             crossing;
    logic [2:0]       far;
    logic             far_member;
    logic             far_grow;
    logic [6:0]       far_seed;
    logic             far_path;
    logic [1:0]       old_growth;
    logic [2:0]       sum;

    odd = column[0];
    for (int s = 0; s < SLOTS; s++) begin
      grow_own[s]  = own_valid & own_q[s].member & ~own_q[s].fresh & own_act_q[s];
      grow_east[s] = own_valid & east_q[s].member & ~east_q[s].fresh & east_act_q[s];
      grow_low[s]  = low_word[s].member & ~low_word[s].fresh & low_act[s];
    end

    growth_next    = '0;
    full_next      = '0;
    own_join_next  = '0;
    own_seed_next  = '0;
    own_path_next  = '0;
    own_code_next  = '0;
    east_join_next = '0;
    east_seed_next = '0;
    east_path_next = '0;
    down_join_next = '0;
    down_seed_next = '0;
    down_path_next = '0;

    for (int s = 0; s < SLOTS; s++) begin
      growth_next[s] = own_q[s].growth;
      for (int e = 0; e < EDGES; e++) begin
        present    = 1'b0;
        bound      = 1'b0;
        crossing      = 1'b0;
        far        = 3'(s);
        far_member = 1'b0;
        far_grow   = 1'b0;
        far_seed   = '0;
        far_path   = 1'b0;

        // edge presence and far node
        case (e)
          0: begin
            present    = own_valid && down_mode != DOWN_NONE;
            bound      = down_mode == DOWN_BOUNDARY;
            far_member = low_word[s].member;
            far_grow   = grow_low[s];
            far_seed   = low_word[s].seed;
            far_path   = low_word[s].path;
          end
          1: begin
            if (column == 3'd7) begin
              present = own_valid;
              bound   = 1'b1;
            end else if (!odd) begin
              present = own_valid;
              far     = 3'(s);
            end else if (s >= 1) begin
              present = own_valid;
              far     = 3'(s - 1);
            end
          end
          2: begin
            if (column != 3'd7) begin
              if (!odd) begin
                present = own_valid && s <= 3;
                far     = 3'((s + 1) % SLOTS);
              end else begin
                present = own_valid;
                far     = 3'(s);
              end
            end
          end
          default: begin
            present = own_valid && column == 3'd0;
            bound   = 1'b1;
          end
        endcase

        if ((e == 1 || e == 2) && !bound) begin
          far_member = east_q[far].member;
          far_grow   = grow_east[far];
          far_seed   = east_q[far].seed;
          far_path   = east_q[far].path;
          crossing      = column == 3'd3;
        end
        if (bound) begin
          far_member = 1'b0;
          far_grow   = 1'b0;
        end

        // growth
        old_growth = own_q[s].growth[2*e +: 2];
        sum        = {1'b0, old_growth} + {2'b0, grow_own[s]} + {2'b0, far_grow};
        if (present) begin
          growth_next[s][2*e +: 2] = (sum >= 3'd2) ? 2'd2 : sum[1:0];
          full_next[s][e]          = old_growth < 2'd2 && sum >= 3'd2;
        end

        // join candidates, first one kept
        if (full_next[s][e] && !bound && own_q[s].member != far_member) begin
          if (!own_q[s].member) begin
            if (!own_join_next[s]) begin
              own_join_next[s] = 1'b1;
              own_seed_next[s] = far_seed;
              own_path_next[s] = far_path ^ crossing;
              own_code_next[s] = (e == 0) ? PARENT_DOWN : ((e == 1) ? PARENT_EU : PARENT_ED);
            end
          end else if (e == 0) begin
            down_join_next[s] = 1'b1;
            down_seed_next[s] = own_q[s].seed;
            down_path_next[s] = own_q[s].path;
          end else if (!east_join_next[far]) begin
            east_join_next[far] = 1'b1;
            east_seed_next[far] = own_q[s].seed;
            east_path_next[far] = own_q[s].path ^ crossing;
          end
        end
      end
    end
  end

  logic [SLOTS-1:0][7:0]        growth_q;
  logic [SLOTS-1:0][EDGES-1:0]  full_q;
  logic [SLOTS-1:0]             own_join_q;
  logic [SLOTS-1:0][SEED_W-1:0] own_seed_q;
  logic [SLOTS-1:0]             own_path_q;
  logic [SLOTS-1:0][2:0]        own_code_q;
  logic [SLOTS-1:0]             east_join_q;
  logic [SLOTS-1:0][SEED_W-1:0] east_seed_q;
  logic [SLOTS-1:0]             east_path_q;

  always_ff @(posedge stage_clk) begin
    growth_q    <= growth_next;
    full_q      <= full_next;
    own_join_q  <= own_join_next;
    own_seed_q  <= own_seed_next;
    own_path_q  <= own_path_next;
    own_code_q  <= own_code_next;
    east_join_q <= east_join_next;
    east_seed_q <= east_seed_next;
    east_path_q <= east_path_next;
    down_join   <= down_join_next;
    down_seed   <= down_seed_next;
    down_path   <= down_path_next;
  end

  // JOIN RESOLUTION
  col_t east_post;

  always_comb begin
    own_post  = own_q;
    east_post = east_q;
    for (int s = 0; s < SLOTS; s++) begin
      own_post[s].growth = growth_q[s];
      if (own_join_q[s]) begin
        own_post[s].member = 1'b1;
        own_post[s].fresh  = 1'b1;
        own_post[s].seed   = own_seed_q[s];
        own_post[s].parent = own_code_q[s];
        own_post[s].path   = own_path_q[s];
      end else if (up_join[s]) begin
        own_post[s].member = 1'b1;
        own_post[s].fresh  = 1'b1;
        own_post[s].seed   = up_seed[s];
        own_post[s].parent = PARENT_UP;
        own_post[s].path   = up_path[s];
      end
      if (east_join_q[s]) begin
        east_post[s].member = 1'b1;
        east_post[s].fresh  = 1'b1;
        east_post[s].seed   = east_seed_q[s];
        east_post[s].parent = PARENT_WEST;
        east_post[s].path   = east_path_q[s];
      end
    end
  end

  // CHANGED WORDS
  // A word is written back only if seeding, a join or growth changed it since
  // it was read, so these flags follow the word through the window.
  logic own_dirty_q;
  logic east_dirty_q;
  logic growth_moved;

  always_comb begin
    growth_moved = 1'b0;
    for (int s = 0; s < SLOTS; s++) begin
      growth_moved = growth_moved | (growth_q[s] != own_q[s].growth);
    end
  end

  assign post_dirty = own_dirty_q | (|own_join_q) | (|up_join) | growth_moved;

  // SEEDED LOADS
  col_t next_seeded;
  col_t read_seeded;

  always_comb begin
    next_seeded = east_q;
    read_seeded = read_q;
    for (int s = 0; s < SLOTS; s++) begin
      if (next_alloc[s]) begin
        next_seeded[s].member = 1'b1;
        next_seeded[s].seed   = next_seed[s];
        next_seeded[s].parent = PARENT_NONE;
        next_seeded[s].path   = 1'b0;
      end
      if (read_alloc[s]) begin
        read_seeded[s].member = 1'b1;
        read_seeded[s].seed   = read_seed[s];
        read_seeded[s].parent = PARENT_NONE;
        read_seeded[s].path   = 1'b0;
      end
    end
  end

  // STEP END
  // At the last step of a group the east word is out of reach, so the east
  // register holds the next group's word 0 from step 6 on.
  logic [REQS-1:0] pending_q;
  logic [2:0]      req_column_q;
  logic            req_bound_q;
  logic [REQS-1:0] req_cand;
  logic [REQS-1:0] req_known;
  logic [REQS-1:0] req_hit;
  logic [REQS-1:0] req_first;
  logic [REQS-1:0] req_rest;
  logic [REQS-1:0] req_second;

  always_ff @(posedge window_clk) begin
    done_word    <= own_post;
    req_column_q <= column;
    req_bound_q  <= down_mode == DOWN_BOUNDARY;
    if (column == 3'd7) begin
      own_q       <= next_seeded;
      own_act_q   <= east_act_q;
      own_dirty_q <= east_dirty_q | (|next_alloc);
    end else begin
      own_q       <= east_post;
      own_act_q   <= east_act_q;
      own_dirty_q <= east_dirty_q | (|east_join_q);
    end
    if (load_valid) begin
      east_q       <= read_seeded;
      east_act_q   <= read_act;
      east_dirty_q <= |read_alloc;
    end else begin
      east_q       <= '0;
      east_act_q   <= '0;
      east_dirty_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending_q <= '0;
    end else if (advance) begin
      pending_q <= full_q;
    end else if (req_take) begin
      pending_q <= pending_q & ~(req_first | (req_first - 1'b1)) & ~req_known;
    end else begin
      pending_q <= pending_q & ~req_known;
    end
  end

  // REQUEST LIST
  req_t [REQS-1:0] req_all;

  always_comb begin
    logic       bound;
    logic       crossing;
    logic [2:0] far;
    node_t      x;
    node_t      y;

    for (int s = 0; s < SLOTS; s++) begin
      for (int e = 0; e < EDGES; e++) begin
        x     = done_word[s];
        far   = 3'(s);
        crossing = 1'b0;
        case (e)
          0: bound = req_bound_q;
          1: bound = req_column_q == 3'd7;
          2: bound = 1'b0;
          default: bound = 1'b1;
        endcase
        if (e == 1 && req_column_q[0]) begin
          far = 3'((s + SLOTS - 1) % SLOTS);
        end
        if (e == 2 && !req_column_q[0]) begin
          far = 3'((s + 1) % SLOTS);
        end
        if (e == 1 || e == 2) begin
          y     = own_q[far];
          crossing = req_column_q == 3'd3;
        end else begin
          y = low_done[s];
        end
        req_all[EDGES*s+e].contact = bound;
        req_all[EDGES*s+e].a       = x.seed;
        req_all[EDGES*s+e].b       = y.seed;
        req_all[EDGES*s+e].flip    = bound ? x.path : (x.path ^ crossing ^ y.path);
        req_cand[EDGES*s+e]        = bound | (x.member & y.member & (x.seed != y.seed));
      end
    end
  end

  // REQUESTS THAT CANNOT CHANGE THE TABLE
  // A request like the last one picked, or with its seeds in whole blocks of
  // the last cluster, would leave the table as it is. Seeds lie below
  // ROOT_ENTRIES, so the compares leave out the upper bits.
  always_comb begin
    logic a_a;
    logic a_b;
    logic b_a;
    logic b_b;
    for (int i = 0; i < REQS; i++) begin
      req_known[i] = 1'b0;
      for (int k = 0; k < TAKEN; k++) begin
        a_a = taken[k].a[INDEX_W-1:0] == req_all[i].a[INDEX_W-1:0];
        a_b = taken[k].a[INDEX_W-1:0] == req_all[i].b[INDEX_W-1:0];
        b_a = taken[k].b[INDEX_W-1:0] == req_all[i].a[INDEX_W-1:0];
        b_b = taken[k].b[INDEX_W-1:0] == req_all[i].b[INDEX_W-1:0];
        if (req_all[i].contact) begin
          req_known[i] = req_known[i] | (taken_valid[k] & taken[k].contact & a_a);
        end else begin
          req_known[i] = req_known[i] | (taken_valid[k] & !taken[k].contact & ((a_a & b_b) | (a_b & b_a)));
        end
      end
      if (req_all[i].contact) begin
        req_known[i] = req_known[i] | (cluster_contact & cluster_blocks[req_all[i].a[INDEX_W-1:$clog2(BLOCK)]]);
      end else begin
        req_known[i] = req_known[i] | (cluster_blocks[req_all[i].a[INDEX_W-1:$clog2(BLOCK)]]
                                       & cluster_blocks[req_all[i].b[INDEX_W-1:$clog2(BLOCK)]]);
      end
    end
  end

  // A request known to change nothing is neither offered nor kept.
  assign req_hit    = pending_q & req_cand & ~req_known;
  assign req_first  = req_hit & (~req_hit + 1'b1);
  assign req_valid  = |req_hit;
  assign req_rest   = req_hit & ~req_first;
  assign req_second = req_rest & (~req_rest + 1'b1);
  assign req_more   = |req_rest;
  assign req_most   = |(req_rest & ~req_second);

  always_comb begin
    req = '0;
    for (int i = 0; i < REQS; i++) begin
      req = req | (req_all[i] & {$bits(req_t){req_first[i]}});
    end
  end

endmodule
