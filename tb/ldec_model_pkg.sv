package ldec_model_pkg;

  localparam int ROOT_ENTRIES = 64;   // first synthesis, PARAMS[7:0] overrides
  localparam int MAX_ENTRIES  = 128;
  localparam int MAX_WINDOW   = 128;
  localparam int ROUNDS       = 8;

  localparam logic [15:0] SYM_K = 16'hBC35;
  localparam logic [15:0] SYM_S = 16'hFB46;

  typedef logic [39:0] outcome_t;
  typedef logic [80:0] data_t;

  // ---------------------------------------------------------------------------
  // PATCH GEOMETRY
  // ---------------------------------------------------------------------------

  function automatic int check_row(int k, int s);
    return (k % 2 == 0) ? 2 * s : 2 * s - 1;
  endfunction

  function automatic bit check_has_qubit(int ch, int q);
    int k = ch / 5;
    int s = ch % 5;
    int i = check_row(k, s);
    int r = q / 9;
    int c = q % 9;
    return (c == k || c == k + 1) && (r == i || r == i + 1);
  endfunction

  // value of every check from the data bits
  function automatic outcome_t check_values(data_t data);
    outcome_t v = '0;
    for (int ch = 0; ch < 40; ch++)
      for (int q = 0; q < 81; q++)
        if (check_has_qubit(ch, q) && data[q]) v[ch] = ~v[ch];
    return v;
  endfunction

  function automatic bit raw_outcome(data_t data);
    bit x = 0;
    for (int r = 0; r < 9; r++) x ^= data[9 * r + 4];
    return x;
  endfunction

  // owned edge present (down handled by the caller)
  function automatic bit space_edge(int k, int s, int e);
    case (e)
      1: return (k % 2 == 0) || (k == 7) || (s >= 1);
      2: return (k == 7) ? 1'b0 : ((k % 2 == 0) ? (s <= 3) : 1'b1);
      3: return k == 0;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit crossing(int k, int e);
    return (k == 3) && (e == 1 || e == 2);
  endfunction

  // ---------------------------------------------------------------------------
  // DECODER
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       overflow;
    logic       unresolved;
    logic       correction;
    logic [7:0] seeds;
    int unsigned merges;
    int unsigned requests;
  } decode_t;

  class decoder;
    // node records, indexed by layer within the window, column, slot
    bit       event_bit [MAX_WINDOW][8][5];
    bit       member    [MAX_WINDOW][8][5];
    bit       fresh     [MAX_WINDOW][8][5];
    bit       path      [MAX_WINDOW][8][5];
    int       seed      [MAX_WINDOW][8][5];
    int       parent    [MAX_WINDOW][8][5];
    int       growth    [MAX_WINDOW][8][5][4];

    // root table
    int       entries = ROOT_ENTRIES;
    int       root  [MAX_ENTRIES];
    bit       rp    [MAX_ENTRIES];
    bit       par   [MAX_ENTRIES];
    bit       contact [MAX_ENTRIES];
    bit       term  [MAX_ENTRIES];
    bit       act   [MAX_ENTRIES];
    int       allocated;

    // merge log
    int       log_loser [$];
    int       log_winner [$];
    bit       log_cross [$];
    bit       log_par [$];

    int       layers;
    bit       time_boundary;
    int unsigned merge_requests;

    // step scratch
    typedef struct {
      int  lx, kx, sx;   // owner node
      int  ly, ky, sy;   // far node, ly < 0 for a boundary
      int  e;
      bit  crosses;
    } edge_t;

    // ------------------------------------------------------------------------
    function automatic void reset_table();
      for (int e = 0; e < MAX_ENTRIES; e++) begin
        root[e] = e; rp[e] = 0; par[e] = 1; contact[e] = 0; term[e] = 0; act[e] = 1;
      end
      allocated = 0;
      log_loser.delete(); log_winner.delete(); log_cross.delete(); log_par.delete();
      merge_requests = 0;
    endfunction

    function automatic void merge(int a, int b, bit c);
      int ra = root[a];
      int rb = root[b];
      int w, l;
      bit x;
      merge_requests++;
      if (ra == rb) return;
      w = (ra < rb) ? ra : rb;
      l = (ra < rb) ? rb : ra;
      x = rp[a] ^ c ^ rp[b];
      log_loser.push_back(l); log_winner.push_back(w); log_cross.push_back(x); log_par.push_back(par[l]);
      for (int e = 0; e < entries; e++)
        if (root[e] == l) begin
          root[e] = w;
          rp[e] ^= x;
        end
      par[w] ^= par[l];
      if (contact[l] && !contact[w]) begin
        contact[w] = 1;
        term[w] = term[l] ^ x;
      end
    endfunction

    function automatic void contact_request(int a, bit t);
      int r = root[a];
      merge_requests++;
      if (contact[r]) return;
      contact[r] = 1;
      term[r] = rp[a] ^ t;
    endfunction

    function automatic bit grower(int l, int k, int s);
      return member[l][k][s] && !fresh[l][k][s] && act[seed[l][k][s]];
    endfunction

    // far node of an owned edge; returns 0 for a boundary
    function automatic bit far_node(int l, int k, int s, int e, output int ly, output int ky, output int sy);
      ly = -1; ky = -1; sy = -1;
      case (e)
        0: begin
          if (l == 0) return 0;
          ly = l - 1; ky = k; sy = s; return 1;
        end
        1: begin
          if (k == 7) return 0;
          ly = l; ky = k + 1; sy = (k % 2 == 0) ? s : s - 1; return 1;
        end
        2: begin
          ly = l; ky = k + 1; sy = (k % 2 == 0) ? s + 1 : s; return 1;
        end
        default: return 0;
      endcase
    endfunction

    function automatic bit edge_present(int l, int k, int s, int e);
      if (e == 0) return (l > 0) || time_boundary;
      return space_edge(k, s, e);
    endfunction

    // ------------------------------------------------------------------------
    // One step of one group: seeding, growth, joins, requests.
    // Returns 1 on overflow.
    function automatic bit step(int round, int group, int p);
      edge_t full [$];
      // join candidates: per node, best rank, parent, edge code
      int cand_rank [4][3][5];  // lane, word (0 own, 1 east, 2 carry), slot
      int cand_pl   [4][3][5];
      int cand_pk   [4][3][5];
      int cand_ps   [4][3][5];
      int cand_code [4][3][5];
      bit cand_cross [4][3][5];
      bit mem0 [4][3][5];

      // seeding
      if (round == 1)
        for (int j = 0; j < 4; j++) begin
          int l = 4 * group + j;
          if (l >= layers) continue;
          for (int w = 0; w < 8; w++) begin
            if (!((p == 0 && w <= 1) || (p >= 1 && w == p + 1))) continue;
            for (int s = 0; s < 5; s++)
              if (event_bit[l][w][s] && !member[l][w][s]) begin
                if (allocated == entries) return 1;
                member[l][w][s] = 1;
                seed[l][w][s] = allocated;
                parent[l][w][s] = 0;
                path[l][w][s] = 0;
                allocated++;
              end
          end
        end

      for (int j = 0; j < 4; j++)
        for (int w = 0; w < 3; w++)
          for (int s = 0; s < 5; s++) begin
            cand_rank[j][w][s] = 99;
            mem0[j][w][s] = 0;
          end

      // growth, from the state at the start of the step
      for (int j = 0; j < 4; j++) begin
        int l = 4 * group + j;
        if (l >= layers) continue;
        for (int s = 0; s < 5; s++)
          for (int e = 0; e < 4; e++) begin
            int ly, ky, sy;
            bit has_far;
            int grow, old_growth, new_growth;
            if (!edge_present(l, p, s, e)) continue;
            has_far = far_node(l, p, s, e, ly, ky, sy);
            grow = grower(l, p, s) + (has_far ? grower(ly, ky, sy) : 0);
            old_growth = growth[l][p][s][e];
            new_growth = (old_growth + grow > 2) ? 2 : old_growth + grow;
            growth[l][p][s][e] = new_growth;
            if (old_growth < 2 && new_growth == 2) begin
              edge_t ed;
              ed.lx = l; ed.kx = p; ed.sx = s;
              ed.ly = has_far ? ly : -1; ed.ky = ky; ed.sy = sy;
              ed.e = e; ed.crosses = crossing(p, e);
              full.push_back(ed);
            end
          end
      end

      // join candidates
      foreach (full[i]) begin
        edge_t ed = full[i];
        bit mx, my;
        if (ed.ly < 0) continue;
        mx = member[ed.lx][ed.kx][ed.sx];
        my = member[ed.ly][ed.ky][ed.sy];
        if (mx == my) continue;
        if (!mx) begin
          // owner joins through its own edge: down, EU, ED
          int j = ed.lx - 4 * group;
          int rank = ed.e;
          if (rank < cand_rank[j][0][ed.sx]) begin
            cand_rank[j][0][ed.sx] = rank;
            cand_pl[j][0][ed.sx] = ed.ly; cand_pk[j][0][ed.sx] = ed.ky; cand_ps[j][0][ed.sx] = ed.sy;
            cand_code[j][0][ed.sx] = ed.e + 1;
            cand_cross[j][0][ed.sx] = ed.crosses;
          end
        end else begin
          // Far end joins: up edge, west edge or carry buffer. In the east
          // word the lower near slot wins: for k even the ED edge of slot
          // m-1 before the EU edge of slot m, for k odd the ED edge of slot
          // m before the EU edge of slot m+1.
          int j, w, rank, code;
          if (ed.e == 0) begin
            code = 5;
            if (ed.lx - 4 * group == 0) begin
              j = 0; w = 2; rank = 0;
            end else begin
              j = ed.lx - 4 * group - 1; w = 0; rank = 3;
            end
          end else begin
            code = 4;
            j = ed.lx - 4 * group; w = 1; rank = ed.sx;
          end
          if (rank < cand_rank[j][w][ed.sy]) begin
            cand_rank[j][w][ed.sy] = rank;
            cand_pl[j][w][ed.sy] = ed.lx; cand_pk[j][w][ed.sy] = ed.kx; cand_ps[j][w][ed.sy] = ed.sx;
            cand_code[j][w][ed.sy] = code;
            cand_cross[j][w][ed.sy] = ed.crosses;
          end
        end
      end

      // apply joins
      for (int j = 0; j < 4; j++)
        for (int w = 0; w < 3; w++)
          for (int s = 0; s < 5; s++)
            if (cand_rank[j][w][s] != 99) begin
              int l = (w == 2) ? 4 * group - 1 : 4 * group + j;
              int k = (w == 1) ? p + 1 : p;
              int pl = cand_pl[j][w][s];
              int pk = cand_pk[j][w][s];
              int ps = cand_ps[j][w][s];
              member[l][k][s] = 1;
              fresh[l][k][s] = 1;
              seed[l][k][s] = seed[pl][pk][ps];
              parent[l][k][s] = cand_code[j][w][s];
              path[l][k][s] = path[pl][pk][ps] ^ cand_cross[j][w][s];
            end

      // requests in lane, slot, edge order
      foreach (full[i]) begin
        edge_t ed = full[i];
        if (ed.ly < 0) begin
          contact_request(seed[ed.lx][ed.kx][ed.sx], path[ed.lx][ed.kx][ed.sx] ^ ed.crosses);
        end else if (member[ed.lx][ed.kx][ed.sx] && member[ed.ly][ed.ky][ed.sy] &&
                     seed[ed.lx][ed.kx][ed.sx] != seed[ed.ly][ed.ky][ed.sy]) begin
          if (root[seed[ed.lx][ed.kx][ed.sx]] != root[seed[ed.ly][ed.ky][ed.sy]])
            merge(seed[ed.lx][ed.kx][ed.sx], seed[ed.ly][ed.ky][ed.sy],
                  path[ed.lx][ed.kx][ed.sx] ^ ed.crosses ^ path[ed.ly][ed.ky][ed.sy]);
        end
      end
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Decode a shot of n rounds. rounds holds every measured round, oldest first.
    function automatic decode_t decode(input outcome_t rounds[$], input data_t data);
      decode_t res;
      int n = rounds.size();
      int span = (n < 127) ? n : 127;
      int t0 = n - span;
      int groups;
      outcome_t last = (n == 0) ? '0 : rounds[n - 1];
      outcome_t derived = check_values(data) ^ last;
      int events = 0;

      res = '0;
      layers = span + 1;
      time_boundary = (n > 127);
      groups = (layers + 3) / 4;
      reset_table();

      // detection events of the window
      for (int l = 0; l < layers; l++) begin
        int t = t0 + l;
        outcome_t ev;
        if (t == n) ev = derived;
        else ev = rounds[t] ^ ((t == 0) ? outcome_t'('0) : rounds[t - 1]);
        for (int k = 0; k < 8; k++)
          for (int s = 0; s < 5; s++) begin
            event_bit[l][k][s] = ev[5 * k + s];
            member[l][k][s] = 0;
            fresh[l][k][s] = 0;
            path[l][k][s] = 0;
            seed[l][k][s] = 0;
            parent[l][k][s] = 0;
            for (int e = 0; e < 4; e++) growth[l][k][s][e] = 0;
            events += ev[5 * k + s];
          end
      end

      if (events > entries) begin
        res.overflow = 1;
        res.seeds = entries + 1;
        return res;
      end
      res.seeds = events;

      // growth rounds
      for (int r = 1; r <= ROUNDS; r++) begin
        for (int e = 0; e < entries; e++)
          act[e] = (r == 1) ? 1'b1 : (par[root[e]] && !contact[root[e]]);
        // No node is read again in a round after its last write-back, so
        // clearing every fresh bit here equals clearing it at write-back.
        for (int l = 0; l < layers; l++)
          for (int k = 0; k < 8; k++)
            for (int s = 0; s < 5; s++) fresh[l][k][s] = 0;
        for (int g = 0; g < groups; g++)
          for (int p = 0; p < 8; p++)
            if (step(r, g, p)) begin
              res.overflow = 1;
              res.seeds = entries + 1;
              return res;
            end
      end

      // end of growth and peeling, over allocated entries only
      for (int e = 0; e < allocated; e++)
        if (root[e] == e && par[e] && !contact[e]) res.unresolved = 1;
      for (int i = log_loser.size() - 1; i >= 0; i--)
        if (log_par[i]) res.correction ^= log_cross[i];
      for (int e = 0; e < allocated; e++)
        if (root[e] == e && par[e] && contact[e]) res.correction ^= term[e];
      res.merges = log_loser.size();
      res.requests = merge_requests;
      return res;
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // RESULT WORD
  // ---------------------------------------------------------------------------

  function automatic logic [15:0] result_word(bit logical, bit raw, bit overflow, bit error,
                                              logic [2:0] tag, bit discard, logic [7:0] seeds);
    return {seeds, discard, tag, error, overflow, raw, logical};
  endfunction

  // ---------------------------------------------------------------------------
  // TILE SHOT PROTOCOL
  // ---------------------------------------------------------------------------

  // The bench feeds every beat that the tile takes on in_ (accepted or not),
  // and calls decode_end when the decoding shot's result appears and timeout
  // when it has let the time-out expire.
  class tile_model;
    decoder     dec;
    bit         open;
    logic [2:0] tag;
    bit         error;
    outcome_t   rounds [$];
    bit [2:0]   got;
    data_t      data;

    bit         decoding;
    logic [2:0] decode_tag;
    bit         decode_discard;
    logic [15:0] decode_result;

    bit         pending;
    logic [2:0] pending_tag;

    logic [15:0] results [$];
    int unsigned discards;
    int unsigned lost_shots;
    int unsigned shots_closed;
    decode_t     last_decode;

    function new();
      dec = new();
      open = 0; decoding = 0; pending = 0;
      discards = 0; lost_shots = 0; shots_closed = 0;
    endfunction

    function automatic void reset();
      open = 0; decoding = 0; pending = 0;
      rounds.delete();
      results.delete();
      discards = 0; lost_shots = 0; shots_closed = 0;
    endfunction

    function automatic bit received_raw();
      return raw_outcome(data);
    endfunction

    function automatic void start(logic [2:0] new_tag, bit start_error);
      open = 1;
      tag = new_tag;
      error = start_error;
      rounds.delete();
      got = '0;
      data = '0;
    endfunction

    function automatic void close_error();
      bit raw = received_raw();
      results.push_back(result_word(raw, raw, 0, 1, tag, 0, 8'd0));
      open = 0;
      shots_closed++;
    endfunction

    function automatic void finish_readout();
      bit raw = received_raw();
      decode_t d;
      open = 0;
      if (!(got[0] && got[1])) begin
        results.push_back(result_word(raw, raw, 0, 1, tag, 0, 8'd0));
        shots_closed++;
        return;
      end
      d = dec.decode(rounds, data);
      last_decode = d;
      if (d.overflow)
        decode_result = result_word(raw, raw, 1, error, tag, 0, d.seeds);
      else
        decode_result = result_word(raw ^ d.correction, raw, 0, error | d.unresolved, tag, 0, d.seeds);
      decoding = 1;
      decode_tag = tag;
      decode_discard = 0;
    endfunction

    function automatic void beat(logic [47:0] b);
      logic [1:0] kind = b[47:46];
      logic [2:0] btag = b[45:43];

      if (decoding) begin
        discards++;
        if (kind <= 1) begin
          if (btag == decode_tag) decode_discard = 1;
          else begin
            if (pending && pending_tag != btag) lost_shots++;
            pending = 1;
            pending_tag = btag;
          end
        end
        return;
      end

      if (kind >= 2) begin
        discards++;
        if (open) error = 1;
        return;
      end

      if (open && btag != tag) close_error();

      // An idle tile opens a shot on any beat, whatever the last tag was. A
      // lost round or a malformed beat only flags the shot, which still
      // decodes when its readout is complete.
      if (kind == 0) begin
        if (!open) start(btag, b[42:40] != 3'd0);
        else if (b[42:40] != rounds.size() % 8) error = 1;
        rounds.push_back(b[39:0]);
      end else begin
        int index = b[42:41];
        if (!open) start(btag, 0);
        got[index] = 1;
        data[27 * index +: 27] = b[26:0];
        if (index == 2) finish_readout();
      end
    endfunction

    // A shot opened from the pending tag carries error = 1 and discard = 0:
    // its lost beat belonged to another shot than the one decoding.
    function automatic void decode_end();
      if (!decoding) return;
      decoding = 0;
      decode_result[7] = decode_discard;
      results.push_back(decode_result);
      shots_closed++;
      if (pending) begin
        start(pending_tag, 1);
        pending = 0;
      end
    endfunction

    function automatic void timeout();
      if (open && !decoding) close_error();
    endfunction

    function automatic int unsigned open_rounds();
      return rounds.size();
    endfunction
  endclass

  // ---------------------------------------------------------------------------
  // BEATS AND FRAMES
  // ---------------------------------------------------------------------------

  function automatic logic [47:0] round_beat(logic [2:0] tag, int t, outcome_t outcome);
    return {2'd0, tag, 3'(t % 8), outcome};
  endfunction

  function automatic logic [47:0] readout_beat(logic [2:0] tag, int index, data_t data);
    return {2'd1, tag, 2'(index), 1'b0, 13'd0, data[27 * index +: 27]};
  endfunction

  function automatic logic [31:0] crc32(logic [31:0] w1, logic [31:0] w2);
    logic [31:0] crc = 32'hFFFF_FFFF;
    logic [63:0] bits = {w1, w2};
    for (int i = 63; i >= 0; i--) begin
      bit feedback = crc[31] ^ bits[i];
      crc = {crc[30:0], 1'b0};
      if (feedback) crc ^= 32'h04C1_1DB7;
    end
    return crc;
  endfunction

  // the four words of a frame, W0 first
  function automatic void frame_words(logic [2:0] tile, logic [47:0] beat, output logic [31:0] words [4]);
    words[0] = {SYM_S, SYM_S};
    words[1] = {13'd0, tile, beat[47:32]};
    words[2] = beat[31:0];
    words[3] = crc32(words[1], words[2]);
  endfunction

endpackage
