package ldec_bench_pkg;
  import ldec_model_pkg::*;

  // ---------------------------------------------------------------------------
  // ERROR PATTERNS
  // ---------------------------------------------------------------------------

  // An X error on a data qubit before the measurement of round t (t = n means
  // after the last round), or a measurement error on a check in round t.
  typedef struct {
    bit is_measure;
    int where;
    int round;
  } fault_t;

  class shot;
    logic [2:0] tag;
    int         n;
    fault_t     faults [$];
    bit         flip;               // logical X along row 0
    outcome_t   rounds [$];
    data_t      data;
    string      name;

    function new(int rounds_in = 1, string label = "");
      n = rounds_in;
      flip = 0;
      name = label;
      tag = '0;
    endfunction

    function automatic void add_x(int r, int c, int t);
      fault_t f;
      f.is_measure = 0; f.where = 9 * r + c; f.round = t;
      faults.push_back(f);
    endfunction

    function automatic void add_m(int k, int s, int t);
      fault_t f;
      f.is_measure = 1; f.where = 5 * k + s; f.round = t;
      faults.push_back(f);
    endfunction

    // detection event directly: a measurement error flips two adjacent
    // layers, so events are made by toggling the outcome of one round only
    // from then on
    function automatic void add_event_step(int k, int s, int t);
      fault_t f;
      f.is_measure = 1; f.where = 1000 + 5 * k + s; f.round = t;
      faults.push_back(f);
    endfunction

    function automatic void build();
      outcome_t flips = '0;
      data_t x = '0;
      rounds.delete();
      for (int t = 0; t <= n; t++) begin
        outcome_t m = '0;
        foreach (faults[i]) begin
          if (faults[i].round != t) continue;
          if (faults[i].is_measure && faults[i].where >= 1000) flips[faults[i].where - 1000] ^= 1'b1;
          else if (faults[i].is_measure) m[faults[i].where] ^= 1'b1;
          else begin
            x[faults[i].where] ^= 1'b1;
            for (int ch = 0; ch < 40; ch++)
              if (check_has_qubit(ch, faults[i].where)) flips[ch] ^= 1'b1;
          end
        end
        if (t < n) rounds.push_back(flips ^ m);
      end
      data = x;
      if (flip)
        for (int c = 0; c < 9; c++) data[c] ^= 1'b1;
    endfunction

    function automatic string describe();
      string text = $sformatf("%s: tag %0d, %0d rounds, flip %0d, faults", name, tag, n, flip);
      foreach (faults[i]) begin
        if (faults[i].where >= 1000)
          text = {text, $sformatf(" event(k%0d,s%0d,t%0d)", (faults[i].where - 1000) / 5, (faults[i].where - 1000) % 5, faults[i].round)};
        else if (faults[i].is_measure)
          text = {text, $sformatf(" M(k%0d,s%0d,t%0d)", faults[i].where / 5, faults[i].where % 5, faults[i].round)};
        else
          text = {text, $sformatf(" X(r%0d,c%0d,t%0d)", faults[i].where / 9, faults[i].where % 9, faults[i].round)};
      end
      return text;
    endfunction

    function automatic int weight();
      return faults.size();
    endfunction

    function automatic logic [47:0] beat(int i);
      if (i < n) return round_beat(tag, i, rounds[i]);
      return readout_beat(tag, i - n, data);
    endfunction

    function automatic int beats();
      return n + 3;
    endfunction
  endclass

  // random fault of either kind
  function automatic fault_t random_fault(int n);
    fault_t f;
    if (n > 0 && $urandom_range(0, 2) == 0) begin
      f.is_measure = 1; f.where = $urandom_range(0, 39); f.round = $urandom_range(0, n - 1);
    end else begin
      f.is_measure = 0; f.where = $urandom_range(0, 80); f.round = $urandom_range(0, n);
    end
    return f;
  endfunction

  function automatic shot random_shot(int n, int w, bit flip, string label);
    shot sh = new(n, label);
    for (int i = 0; i < w; i++) sh.faults.push_back(random_fault(n));
    sh.flip = flip;
    sh.build();
    return sh;
  endfunction

  // faults packed into a few neighbouring qubits, the hard case for growth
  function automatic shot local_shot(int n, int w, bit flip, string label);
    shot sh = new(n, label);
    int r0 = $urandom_range(0, 8);
    int c0 = $urandom_range(0, 8);
    int t0 = $urandom_range(0, n);
    for (int i = 0; i < w; i++) begin
      fault_t f;
      int r = r0 + $urandom_range(0, 2) - 1;
      int c = c0 + $urandom_range(0, 2) - 1;
      int t = t0 + $urandom_range(0, 2) - 1;
      r = (r < 0) ? 0 : (r > 8) ? 8 : r;
      c = (c < 0) ? 0 : (c > 8) ? 8 : c;
      t = (t < 0) ? 0 : (t > n) ? n : t;
      if (n > 0 && $urandom_range(0, 3) == 0) begin
        f.is_measure = 1;
        f.where = 5 * ((c > 7) ? 7 : c) + $urandom_range(0, 4);
        f.round = (t >= n) ? n - 1 : t;
      end else begin
        f.is_measure = 0; f.where = 9 * r + c; f.round = t;
      end
      sh.faults.push_back(f);
    end
    sh.flip = flip;
    sh.build();
    return sh;
  endfunction

  // X errors along one data row from column c0 for len qubits
  function automatic shot row_chain(int n, int row, int c0, int len, int t, string label);
    shot sh = new(n, label);
    for (int c = c0; c < c0 + len; c++) sh.add_x(row, c, t);
    sh.build();
    return sh;
  endfunction

  // events on one check in every layer 0 .. n-1; the derived layer takes
  // their parity, so n = 63 gives 64 events
  function automatic shot time_chain(int n, int k, int s, string label);
    shot sh = new(n, label);
    for (int t = 0; t < n; t++) sh.add_event_step(k, s, t);
    sh.build();
    return sh;
  endfunction

  // every check of columns 3 and 4 toggled in alternate layers: clusters
  // chain through the logical column and meet along parallel paths
  function automatic shot centre_block(int n, int events, string label);
    shot sh = new(n, label);
    int made = 0;
    for (int t = 0; t < n; t++)
      for (int s = 0; s < 5; s++)
        for (int k = 3; k <= 4; k++)
          if (made < events && ((t + s + k) % 2 == 0)) begin
            sh.add_event_step(k, s, t);
            made++;
          end
    sh.build();
    return sh;
  endfunction

  // `events` events toggled in layer 0 of a one-round shot, checks spread
  // over the patch; plus one boundary X after the round when odd
  function automatic shot many_events(int events, string label);
    shot sh = new(1, label);
    int pairs = events / 2;
    for (int i = 0; i < pairs; i++) sh.add_event_step(i / 5, i % 5, 0);
    if (events % 2) sh.add_x(8, 8, 1);      // only in check (7, 4), k odd slot 4
    sh.build();
    return sh;
  endfunction

  function automatic int count_events(shot sh);
    int count = 0;
    int n = sh.n;
    int span = (n < 127) ? n : 127;
    int t0 = n - span;
    outcome_t last = (n == 0) ? '0 : sh.rounds[n - 1];
    outcome_t derived = check_values(sh.data) ^ last;
    for (int t = t0; t <= n; t++) begin
      outcome_t ev = (t == n) ? derived : sh.rounds[t] ^ ((t == 0) ? outcome_t'('0) : sh.rounds[t - 1]);
      count += $countones(ev);
    end
    return count;
  endfunction

  // random faults until the window holds low to high events; dense shots use
  // most root-table entries and merge clusters of many seeds
  function automatic shot dense_shot(int n, int low, int high, string label);
    shot sh = new(n, label);
    int events = 0;
    sh.build();
    for (int tries = 0; tries < 400 && events < low; tries++) begin
      sh.faults.push_back(random_fault(n));
      sh.build();
      events = count_events(sh);
      if (events > high) begin
        void'(sh.faults.pop_back());
        sh.build();
        events = count_events(sh);
      end
    end
    return sh;
  endfunction

  // X chains that start at the west or east boundary or cross the logical
  // column, so clusters with contacts on both sides of the support meet
  function automatic shot boundary_shot(int n, int chains, string label);
    shot sh = new(n, label);
    for (int i = 0; i < chains; i++) begin
      int row = $urandom_range(0, 8);
      int len = $urandom_range(1, 4);
      int t = $urandom_range(0, n);
      int c0;
      case ($urandom_range(0, 2))
        0: c0 = 0;
        1: c0 = 9 - len;
        default: c0 = $urandom_range(1, 4);
      endcase
      for (int c = c0; c < c0 + len; c++) sh.add_x(row, c, t);
      if (n > 0 && $urandom_range(0, 2) == 0) sh.add_m($urandom_range(0, 7), $urandom_range(0, 4), $urandom_range(0, n - 1));
    end
    sh.flip = $urandom_range(0, 1);
    sh.build();
    return sh;
  endfunction

  // Clusters that give root-table entries a part in the result. Seeds are
  // allocated in scan order, so a prefix of one or two events moves every
  // later seed by as much.
  //
  // Triples: X on (r,4), (r,7) and (r,8) make events at columns 3, 4 and 6
  // of one layer. The three merge by round 2 under the column-3 seed,
  // and the odd cluster reaches the east boundary through the column-6
  // seed, across the logical column, so the root ends with contact and
  // term 1. Each triple sits six layers above the last, and 65 events
  // would overflow, so the two-event prefix leaves out the last triple.
  function automatic shot entry_triples(int prefix, string label);
    int first = (prefix == 0) ? 0 : 6;
    int count = (prefix == 2) ? 20 : 21;
    shot sh = new(first + 6 * (count - 1) + 1, label);
    if (prefix == 1) sh.add_x(0, 0, 0);
    if (prefix == 2) sh.add_m(0, 0, 0);
    for (int i = 0; i < count; i++) begin
      int t = first + 6 * i;
      int r = (2 * i) % 9;
      sh.add_x(r, 4, t);
      sh.add_x(r, 7, t);
      sh.add_x(r, 8, t);
    end
    sh.build();
    return sh;
  endfunction

  // Data qubits whose check values equal the target, found by elimination
  // over GF(2). With the last round's outcome as the target, the derived
  // layer holds no event.
  function automatic data_t data_for(outcome_t target);
    logic [80:0] rows [40];
    logic        rhs [40];
    int          pivot [40];
    int          rank = 0;
    data_t       x = '0;
    for (int ch = 0; ch < 40; ch++) begin
      for (int q = 0; q < 81; q++) rows[ch][q] = check_has_qubit(ch, q);
      rhs[ch] = target[ch];
    end
    for (int col = 0; col < 81 && rank < 40; col++) begin
      int found = -1;
      for (int i = rank; i < 40; i++)
        if (rows[i][col]) begin
          found = i;
          break;
        end
      if (found < 0) continue;
      begin
        logic [80:0] row = rows[found];
        logic        bit_rhs = rhs[found];
        rows[found] = rows[rank];
        rhs[found] = rhs[rank];
        rows[rank] = row;
        rhs[rank] = bit_rhs;
      end
      for (int i = 0; i < 40; i++)
        if (i != rank && rows[i][col]) begin
          rows[i] ^= rows[rank];
          rhs[i] ^= rhs[rank];
        end
      pivot[rank] = col;
      rank++;
    end
    for (int i = 0; i < rank; i++) x[pivot[i]] = rhs[i];
    if (check_values(x) != target) $error("data_for: no data for check values %010h", target);
    return x;
  endfunction

  // Events given as round * 64 + check, each one flipping that check's
  // outcome from its round on. The readout data repeats the last round.
  function automatic shot event_shot(int n, int flips [$], string label);
    shot sh = new(n, label);
    foreach (flips[i]) sh.add_event_step((flips[i] % 64) / 5, (flips[i] % 64) % 5, flips[i] / 64);
    sh.build();
    sh.data = data_for(sh.rounds[n - 1]);
    return sh;
  endfunction

  // The merge-heavy window of the cycle budget: 64 events on checks of
  // columns 3 and 4 in alternate layers of a 189-round shot, outcomes zero
  // up to round 69 and a derived layer equal to round 188.
  function automatic shot budget_window();
    int events [] = '{70, 15, 70, 17, 72, 19, 74, 17, 78, 15, 78, 19, 80, 17, 86, 17, 90, 15, 90, 19,
                      92, 17, 94, 18, 96, 15, 96, 19, 98, 17, 100, 18, 102, 15, 102, 19, 104, 17,
                      106, 18, 107, 23, 108, 15, 108, 19, 110, 18, 114, 19, 116, 17, 118, 15, 120, 19,
                      122, 17, 126, 15, 126, 19, 128, 17, 130, 18, 131, 20, 132, 19, 134, 17, 138, 15,
                      138, 19, 140, 17, 142, 18, 144, 15, 144, 19, 146, 17, 148, 18, 149, 25, 150, 19,
                      152, 17, 154, 15, 156, 19, 158, 17, 160, 15, 162, 19, 164, 17, 166, 15, 168, 19,
                      170, 17, 174, 19, 176, 17, 178, 15, 180, 19, 182, 17, 186, 15, 186, 19, 188, 17};
    int flips [$];
    shot sh;
    for (int i = 0; i < events.size(); i += 2) flips.push_back(64 * events[i] + events[i + 1]);
    sh = event_shot(189, flips, "merge-heavy window, 64 events");
    sh.data = '0;
    sh.data[0 +: 27] = 27'h20201D0;
    sh.data[27 +: 27] = 27'h0404040;
    sh.data[54 +: 27] = 27'h0002000;
    return sh;
  endfunction

  // The slowest window that a search of some 61,000 found for the lanes'
  // pair check alone: check 15 in odd layers 71 to 111, checks 22 and 24 or
  // 21 and 23 in the even ones, so that almost every request of a step is
  // between another pair of seeds of one odd cluster.
  function automatic shot alternate_window();
    int events [] = '{71, 15, 71, 19, 72, 22, 73, 15, 74, 21, 74, 23, 75, 15, 76, 22, 76, 24, 77, 15,
                      78, 21, 78, 23, 79, 15, 80, 22, 80, 24, 81, 15, 82, 21, 82, 23, 83, 15, 84, 22,
                      84, 24, 85, 15, 86, 21, 86, 23, 87, 15, 88, 22, 88, 24, 89, 15, 90, 21, 90, 23,
                      91, 15, 92, 22, 92, 24, 93, 15, 94, 21, 94, 23, 95, 15, 96, 22, 96, 24, 97, 15,
                      98, 21, 98, 23, 99, 15, 100, 22, 100, 24, 101, 15, 102, 21, 102, 23, 103, 15,
                      104, 22, 104, 24, 105, 15, 106, 21, 106, 23, 107, 15, 108, 22, 108, 24, 109, 15,
                      110, 21, 110, 23, 111, 15, 112, 22, 113, 19, 188, 21};
    int flips [$];
    for (int i = 0; i < events.size(); i += 2) flips.push_back(64 * events[i] + events[i + 1]);
    return event_shot(189, flips, "alternating pairs, 64 events");
  endfunction

  // The slowest window that a search of some 59,700 found with the blocks of
  // the last cluster: the alternating window with single events on column 0,
  // and a few on columns 1, 5 and 6, whose seeds come first in each group and
  // leave the big cluster few whole blocks.
  function automatic shot breaker_window();
    int events [] = '{63, 31, 65, 15, 65, 18, 66, 21, 67, 5, 67, 6, 67, 28, 68, 22, 69, 2, 69, 15,
                      69, 29, 70, 3, 70, 21, 70, 22, 71, 15, 72, 22, 72, 24, 73, 4, 73, 15, 74, 21,
                      74, 23, 75, 4, 76, 20, 76, 22, 76, 24, 77, 4, 77, 15, 78, 2, 78, 21, 78, 23,
                      79, 4, 79, 15, 80, 22, 80, 24, 81, 15, 82, 21, 82, 23, 83, 15, 84, 2, 84, 22,
                      84, 24, 85, 0, 85, 26, 86, 3, 86, 21, 86, 22, 87, 2, 87, 15, 87, 29, 88, 22,
                      89, 15, 90, 21, 90, 23, 91, 15, 92, 22, 92, 24, 93, 2, 93, 3, 93, 15, 94, 21,
                      94, 23, 95, 15, 97, 28, 106, 22};
    int flips [$];
    for (int i = 0; i < events.size(); i += 2) flips.push_back(64 * events[i] + events[i + 1]);
    return event_shot(189, flips, "alternating pairs with column-0 singles, 64 events");
  endfunction

  // Random windows of the same kind: up to `events` events on the checks of
  // columns 3 and 4, in every other layer from `first` on.
  function automatic shot column_pair_window(int n, int first, int events, string label);
    int flips [$];
    int checks [] = '{15, 17, 19, 15, 17, 19, 16, 18, 20, 21, 22, 23, 24};
    for (int t = first; t < n && flips.size() < events; t += 2) begin
      int count = $urandom_range(0, 2);
      for (int i = 0; i < count && flips.size() < events; i++)
        flips.push_back(64 * t + checks[$urandom_range(0, checks.size() - 1)]);
    end
    return event_shot(n, flips, label);
  endfunction

  // Events that only move the seeds of what follows: pairs from measurement
  // errors, eight pairs to a slab of two layers, slabs three layers apart,
  // and one boundary event at (0,4) for an odd count, kept away from the
  // pair at (0,3). They merge or reach the west boundary by round 2 and
  // stay out of the way. Returns the first layer that is free for clusters
  // again.
  function automatic int add_prefix(shot sh, int events);
    int t = 0;
    int pairs = events / 2;
    for (int i = 0; i < pairs; i++) begin
      if (i != 0 && i % 8 == 0) t += 3;
      sh.add_m(2 * (i % 4), 3 * ((i / 4) % 2), t);
    end
    if (events % 2) begin
      if (pairs != 0 && (pairs - 1) % 8 >= 4) t += 3;
      sh.add_x(8, 0, t);
    end
    return (events == 0) ? 0 : t + 5;
  endfunction

  // Triple and probe: a triple on row 8, whose column-6 event has a single
  // neighbour in column 7, so the root takes exactly one contact request,
  // and one event at its column-3 check four layers higher, made by X on
  // (8,0) to (8,3). The probe stays active, grows down into the triple's
  // column after the contact and merges in round 6 through the root's own
  // seed, so that merge's crossing depends on the root's path bit. Each
  // unit takes eleven layers.
  function automatic shot entry_probes(int prefix, string label);
    shot sh = new(127, label);
    int t = add_prefix(sh, prefix) + 2;
    int seeds = prefix;
    while (t + 9 <= 126 && seeds + 4 <= 64) begin
      sh.add_x(8, 4, t);
      sh.add_x(8, 7, t);
      sh.add_x(8, 8, t);
      for (int c = 0; c < 4; c++) sh.add_x(8, c, t + 4);
      t += 11;
      seeds += 4;
    end
    sh.build();
    return sh;
  endfunction

  // Singletons: 64 events on boundary qubits, four a layer at the corners of
  // columns 0 and 7, every third layer. Each is its own root and reaches
  // its boundary in round 2.
  function automatic shot entry_singletons(string label);
    shot sh = new(48, label);
    for (int i = 0; i < 16; i++) begin
      sh.add_x(0, 0, 3 * i);
      sh.add_x(8, 0, 3 * i);
      sh.add_x(0, 8, 3 * i);
      sh.add_x(8, 8, 3 * i);
    end
    sh.build();
    return sh;
  endfunction

  typedef shot shot_list_t [$];

  // Every entry up to 61 as a final root with contact and with term 1, in
  // four shots. With every_probe set, eight more shots give every entry up
  // to 60 a probe merge after its contact, and otherwise two give it to
  // every fourth entry.
  function automatic shot_list_t entry_role_shots(bit every_probe);
    int probe_prefixes [$] = every_probe ? '{0, 1, 2, 3, 44, 45, 46, 47} : '{1, 44};
    shot_list_t list;
    list.push_back(entry_singletons("singletons"));
    for (int prefix = 0; prefix < 3; prefix++)
      list.push_back(entry_triples(prefix, $sformatf("triples after %0d events", prefix)));
    foreach (probe_prefixes[i])
      list.push_back(entry_probes(probe_prefixes[i], $sformatf("probes after %0d events", probe_prefixes[i])));
    return list;
  endfunction

  // Four X errors from one side of a data row and one at its far end a round
  // later pair up through a node of a word that lane 3 leaves in the carry
  // buffer, so the result shows that word's path bit. From the west edge the
  // row's slot must lie in words 4 to 6 (row 7 is slot 3 of word 6), from the
  // east edge in words 1 to 3.
  function automatic shot carry_shot(int row, bit east, int group);
    shot sh = new(8 + 4 * group, $sformatf("row %0d %s, group %0d", row, east ? "east" : "west", group));
    for (int step = 0; step < 4; step++) sh.add_x(row, east ? 8 - step : step, 3 + 4 * group);
    sh.add_x(row, east ? 0 : 8, 4 + 4 * group);
    sh.build();
    return sh;
  endfunction

  function automatic shot_list_t carry_shots();
    int west_rows [3] = '{0, 3, 5};
    int east_rows [5] = '{1, 3, 5, 7, 8};
    shot_list_t list;
    for (int group = 0; group < 3; group++) list.push_back(carry_shot(7, 0, group));
    foreach (west_rows[i]) list.push_back(carry_shot(west_rows[i], 0, 0));
    foreach (east_rows[i]) list.push_back(carry_shot(east_rows[i], 1, 0));
    return list;
  endfunction

  // A shot from the fault list that shot.describe() prints, such as
  // "X(r3,c0,t1) M(k0,s3,t2) event(k4,s1,t11)".
  function automatic shot pattern_shot(int n, bit flip, string faults, string label);
    shot sh = new(n, label);
    string token = "";
    faults = {faults, " "};
    for (int i = 0; i < faults.len(); i++) begin
      if (faults[i] != " ") begin
        token = {token, faults.substr(i, i)};
      end else if (token.len() != 0) begin
        int a, b, t;
        if ($sscanf(token, "X(r%d,c%d,t%d)", a, b, t) == 3) sh.add_x(a, b, t);
        else if ($sscanf(token, "M(k%d,s%d,t%d)", a, b, t) == 3) sh.add_m(a, b, t);
        else if ($sscanf(token, "event(k%d,s%d,t%d)", a, b, t) == 3) sh.add_event_step(a, b, t);
        else $error("pattern %s: cannot read %s", label, token);
        token = "";
      end
    end
    sh.flip = flip;
    sh.build();
    return sh;
  endfunction

  // Fault patterns from random runs, each with a merge so late in growth
  // that no other path makes up for it by round 8 when a lane drops its
  // request. Together they catch a lane that drops the merges of any one of
  // its request slots. Both benches decode them.
  typedef struct {
    int    rounds;
    string faults;
  } pattern_t;

  typedef pattern_t pattern_list_t [$];

  function automatic pattern_list_t late_merge_patterns();
    pattern_list_t list;
    list.push_back('{2, {
       "M(k4,s2,t1) X(r1,c5,t0) X(r6,c1,t2) M(k1,s4,t1) M(k2,s4,t0) X(r6,c8,t1) ",
       "X(r0,c0,t2) X(r2,c1,t2) M(k1,s2,t0) X(r8,c4,t0) X(r8,c5,t1) M(k3,s4,t1) ",
       "M(k3,s4,t0) X(r2,c3,t2) M(k3,s2,t1) M(k5,s2,t1) X(r0,c6,t0) X(r5,c8,t0) ",
       "X(r8,c8,t2) X(r5,c2,t2) X(r2,c8,t1) X(r5,c7,t0) M(k3,s2,t0) M(k2,s0,t1) ",
       "X(r4,c2,t0) M(k5,s0,t0) X(r7,c5,t2) X(r6,c8,t0) X(r6,c0,t0) M(k6,s3,t0) ",
       "X(r4,c8,t1) M(k2,s0,t1) X(r4,c6,t1) M(k2,s4,t1) M(k4,s0,t1) X(r8,c6,t1) ",
       "M(k7,s0,t0) M(k5,s0,t1) M(k2,s3,t1) X(r7,c4,t2) X(r0,c1,t1) X(r0,c7,t0) ",
       "X(r4,c4,t2) M(k4,s1,t0) X(r3,c0,t0) X(r2,c0,t2) X(r3,c7,t1) X(r1,c4,t2) ",
       "X(r2,c0,t0) X(r8,c7,t2) X(r3,c3,t0) X(r2,c7,t2) M(k6,s3,t1) X(r3,c6,t2) ",
       "X(r0,c3,t2) X(r5,c6,t1) X(r1,c0,t1) M(k4,s4,t0) X(r3,c5,t0) M(k1,s1,t1) ",
       "X(r3,c2,t2) X(r1,c2,t2) X(r5,c0,t0) X(r0,c0,t2) X(r7,c5,t2) M(k4,s0,t1) ",
       "X(r7,c0,t1) M(k5,s3,t1) X(r3,c2,t1) M(k2,s0,t1) X(r0,c4,t2) X(r1,c2,t0) ",
       "M(k1,s1,t0) X(r7,c8,t0) M(k4,s2,t1) X(r4,c5,t2) X(r6,c4,t2) X(r7,c1,t0) ",
       "X(r7,c5,t0) X(r2,c3,t0) M(k6,s3,t0) M(k4,s1,t0) M(k2,s0,t0) X(r4,c7,t2) ",
       "X(r4,c8,t1) M(k4,s2,t1) M(k4,s1,t1) X(r2,c4,t1) M(k0,s0,t0) X(r0,c2,t0) ",
       "X(r0,c6,t1)"}});
    list.push_back('{4, {
       "X(r4,c0,t2) X(r2,c8,t0) X(r7,c8,t4) X(r4,c1,t4) X(r4,c0,t0) X(r5,c0,t4) ",
       "X(r5,c8,t3) X(r4,c6,t1) X(r2,c3,t1) X(r3,c2,t2) X(r1,c0,t3) X(r4,c6,t3) ",
       "M(k1,s1,t2) X(r1,c8,t2) X(r2,c6,t3) X(r3,c6,t2) X(r6,c3,t4) X(r6,c4,t2) ",
       "X(r8,c8,t1) X(r3,c3,t0) X(r3,c6,t1) M(k2,s2,t0) M(k5,s4,t3) X(r5,c0,t0) ",
       "X(r7,c5,t0) M(k0,s4,t0) X(r5,c6,t1) X(r0,c6,t1) X(r2,c6,t0) M(k3,s1,t1) ",
       "X(r1,c7,t4) M(k4,s4,t0) X(r0,c7,t2) X(r8,c4,t4) X(r5,c8,t0) X(r4,c7,t2) ",
       "M(k7,s3,t0) M(k5,s4,t2) M(k5,s4,t2) M(k1,s0,t3)"}});
    list.push_back('{3, {
       "M(k5,s0,t2) X(r5,c2,t1) X(r7,c7,t2) X(r6,c1,t0) M(k3,s3,t0) X(r6,c8,t2) ",
       "X(r7,c5,t2) M(k1,s3,t2) M(k7,s1,t2) X(r7,c4,t2) X(r8,c3,t3) X(r8,c1,t0) ",
       "M(k7,s0,t2) X(r3,c0,t1) X(r4,c5,t2) X(r7,c3,t1) X(r7,c2,t2) M(k7,s2,t2) ",
       "M(k4,s3,t1) X(r5,c3,t0) M(k0,s4,t2) M(k5,s1,t1) X(r0,c7,t1) M(k3,s0,t0) ",
       "X(r5,c0,t0) M(k5,s0,t2) X(r2,c3,t0) X(r1,c4,t3) X(r1,c5,t0) X(r1,c3,t3) ",
       "M(k2,s2,t1) X(r4,c8,t3) X(r0,c3,t0) M(k3,s3,t0) X(r7,c7,t1) M(k4,s3,t0) ",
       "X(r8,c7,t2) M(k2,s4,t0) X(r8,c7,t0)"}});
    list.push_back('{5, {
       "M(k6,s2,t3) X(r1,c4,t3) X(r0,c7,t5) X(r1,c8,t3) M(k2,s1,t4) X(r6,c1,t3) ",
       "M(k5,s3,t3) M(k4,s2,t0) X(r2,c2,t1) X(r4,c6,t2) M(k3,s4,t4) X(r1,c2,t2) ",
       "X(r2,c2,t2) M(k7,s1,t3) M(k5,s1,t2) M(k2,s3,t3) M(k5,s1,t2) X(r7,c4,t2) ",
       "M(k7,s4,t2) X(r0,c6,t1) X(r4,c6,t4) X(r3,c2,t3) X(r2,c7,t2) X(r0,c3,t0) ",
       "X(r6,c4,t4) X(r6,c3,t4) X(r8,c7,t4) X(r4,c4,t0) M(k1,s3,t0) X(r6,c7,t0) ",
       "X(r0,c7,t4) X(r1,c4,t2) X(r4,c6,t3) X(r5,c2,t4) X(r1,c5,t5) X(r8,c7,t2) ",
       "X(r7,c2,t0)"}});
    list.push_back('{4, {
       "M(k7,s1,t2) X(r1,c4,t0) X(r6,c5,t1) X(r4,c4,t3) M(k1,s0,t0) X(r4,c4,t3) ",
       "M(k3,s4,t0) M(k6,s2,t2) X(r5,c8,t0) X(r5,c0,t3) X(r7,c4,t1) X(r3,c7,t2) ",
       "X(r0,c1,t3) X(r7,c7,t4) M(k7,s1,t3) X(r3,c7,t0) M(k3,s1,t2) X(r7,c0,t4) ",
       "X(r6,c4,t2) M(k7,s2,t3) M(k4,s0,t0) M(k6,s1,t1) M(k3,s2,t1) X(r0,c7,t3) ",
       "X(r8,c4,t0) X(r7,c2,t2) X(r8,c5,t1) X(r2,c5,t3) X(r3,c2,t1) X(r8,c4,t4) ",
       "X(r8,c6,t3) X(r5,c0,t3) X(r1,c8,t1) X(r3,c5,t1) M(k6,s2,t1) M(k0,s2,t3) ",
       "X(r6,c8,t1) M(k0,s0,t1) M(k0,s3,t1)"}});
    list.push_back('{4, {
       "X(r0,c5,t0) M(k4,s2,t2) X(r5,c0,t0) M(k3,s4,t2) X(r7,c4,t4) X(r8,c0,t3) ",
       "X(r4,c8,t0) X(r0,c4,t1) X(r5,c4,t4) X(r0,c2,t2) M(k5,s2,t1) X(r8,c6,t3) ",
       "M(k1,s1,t3) X(r0,c5,t4) X(r3,c2,t4) X(r2,c6,t1) X(r4,c4,t4) X(r2,c0,t1) ",
       "M(k1,s4,t3) X(r2,c5,t4) X(r7,c1,t2) X(r6,c5,t2) X(r4,c3,t0) X(r2,c2,t1) ",
       "X(r1,c7,t0) X(r4,c5,t4) X(r8,c8,t3) X(r3,c8,t2) M(k0,s2,t0) M(k3,s0,t3) ",
       "M(k5,s3,t3)"}});
    list.push_back('{3, {
       "M(k3,s2,t2) M(k6,s3,t1) X(r1,c1,t2) X(r7,c2,t0) X(r7,c2,t2) X(r1,c4,t3) ",
       "X(r3,c8,t3) X(r4,c2,t1) X(r7,c2,t0) X(r6,c6,t2) X(r6,c5,t1) X(r3,c8,t1) ",
       "M(k1,s3,t2) X(r1,c3,t2) X(r0,c5,t2) X(r2,c3,t0) X(r7,c0,t2) X(r4,c5,t2) ",
       "X(r6,c8,t1) M(k5,s1,t1) M(k7,s4,t1) M(k2,s0,t2) M(k1,s2,t1) X(r6,c2,t1) ",
       "X(r2,c4,t1) M(k7,s3,t2) M(k2,s1,t1) X(r8,c2,t2) M(k1,s2,t2) X(r4,c2,t2) ",
       "X(r4,c0,t2) X(r7,c7,t1) X(r8,c2,t2) M(k2,s1,t2) X(r1,c3,t2) X(r1,c1,t0) ",
       "X(r2,c3,t0) X(r7,c8,t1) X(r5,c8,t3) X(r1,c4,t3) X(r6,c1,t2) X(r4,c4,t2) ",
       "M(k6,s0,t1) X(r2,c5,t1) M(k5,s0,t0) M(k5,s2,t2) X(r5,c8,t0) X(r0,c6,t1) ",
       "M(k3,s2,t2) X(r0,c0,t2) X(r3,c7,t0) X(r8,c0,t2) X(r6,c7,t1) X(r7,c1,t2) ",
       "M(k0,s1,t2) X(r3,c7,t2) X(r4,c5,t3) X(r0,c0,t0) X(r8,c0,t3) M(k1,s3,t1) ",
       "X(r6,c7,t1) X(r1,c4,t3) M(k6,s0,t0) X(r1,c1,t0) X(r2,c0,t1) M(k0,s1,t1) ",
       "X(r7,c5,t3) M(k1,s4,t0) X(r8,c2,t2) X(r0,c0,t2)"}});
    list.push_back('{1, {
       "X(r5,c3,t1) M(k4,s3,t0) X(r6,c3,t0) X(r1,c2,t0) M(k7,s1,t0) X(r2,c7,t1) ",
       "X(r8,c1,t0) M(k4,s2,t0) X(r6,c5,t1) X(r3,c3,t1) X(r3,c2,t1) X(r8,c1,t0) ",
       "M(k3,s1,t0) X(r6,c3,t0) M(k5,s1,t0) X(r4,c3,t0) M(k3,s3,t0) M(k0,s4,t0) ",
       "X(r4,c2,t0) M(k5,s2,t0) X(r5,c0,t0) M(k4,s3,t0) X(r6,c0,t1) X(r7,c2,t1) ",
       "X(r3,c0,t1) X(r3,c7,t0) X(r3,c3,t1) X(r3,c5,t0) M(k4,s0,t0) X(r7,c3,t0) ",
       "M(k0,s3,t0) M(k6,s3,t0) M(k0,s1,t0) X(r0,c8,t0)"}});
    list.push_back('{7, {
       "X(r1,c3,t6) M(k0,s0,t3) X(r1,c1,t2) X(r8,c6,t0) X(r7,c1,t1) X(r0,c0,t2) ",
       "M(k4,s3,t3) X(r5,c7,t2) X(r3,c1,t7) X(r5,c1,t2) X(r5,c3,t0) X(r1,c7,t5) ",
       "X(r5,c1,t2) X(r0,c5,t1) M(k6,s1,t2) M(k3,s1,t3) M(k5,s4,t2) X(r4,c2,t6) ",
       "M(k3,s0,t1) X(r6,c2,t3) X(r6,c5,t3) X(r6,c4,t4) X(r8,c7,t0) X(r4,c4,t0) ",
       "X(r4,c8,t3)"}});
    list.push_back('{1, {
       "M(k7,s3,t0) M(k5,s1,t0) X(r5,c3,t0) M(k2,s4,t0) X(r8,c6,t1) X(r6,c4,t0) ",
       "X(r2,c0,t1) X(r1,c0,t1) X(r5,c3,t1) X(r6,c8,t1) X(r2,c7,t0) M(k1,s0,t0) ",
       "X(r6,c5,t1) X(r8,c8,t0)"}});
    list.push_back('{4, {
       "X(r5,c1,t2) X(r0,c6,t4) X(r7,c0,t4) X(r7,c8,t0) X(r8,c4,t4) X(r1,c5,t4) ",
       "X(r6,c0,t3) M(k7,s0,t3) M(k2,s0,t0) X(r1,c2,t0) M(k3,s1,t3) M(k1,s4,t1) ",
       "X(r4,c6,t3) X(r7,c4,t4) M(k5,s4,t3) X(r6,c3,t1) X(r7,c1,t1) X(r4,c2,t2) ",
       "X(r0,c8,t1) M(k0,s0,t2) X(r2,c7,t0) M(k1,s0,t3) X(r1,c3,t3) M(k6,s4,t0)"}});
    return list;
  endfunction

  // ---------------------------------------------------------------------------
  // PHY FEED
  // ---------------------------------------------------------------------------

  localparam logic [31:0] IDLE_WORD = {SYM_K, SYM_K};

  logic [31:0] phy_words [$];        // words to send, idles fill the gaps
  int          phy_marks [$];        // mark per word, -1 for none
  int          phy_offset [2] = '{0, 0};   // bit offset of each lane
  int          phy_skew   [2] = '{0, 0};   // symbols of delay of each lane
  bit          phy_lock   [2] = '{1, 1};
  bit          phy_lane_ok [2] = '{1, 1};
  bit          phy_line_invert [2] = '{0, 0};
  bit          phy_stuck = 0;        // send zeros instead of symbols
  longint      phy_cycle = 0;
  real         phy_period_ns = 1.142;
  real         mark_time [int];      // edge after which a marked word is wholly on rx_data
  int          frames_since_idle = 0;

  function automatic void push_word(logic [31:0] word, int mark = -1);
    phy_words.push_back(word);
    phy_marks.push_back(mark);
  endfunction

  // corrupt: 0 none, 1..3 flip a bit of W1..W3, 4 header bits set
  function automatic void push_frame(logic [2:0] tile, logic [47:0] beat, int mark = -1, int corrupt = 0);
    logic [31:0] words [4];
    frame_words(tile, beat, words);
    if (corrupt >= 1 && corrupt <= 3) words[corrupt] ^= 32'h1 << $urandom_range(0, 31);
    if (corrupt == 4) begin
      words[1][31:19] = 13'h1 << $urandom_range(0, 12);
      words[3] = crc32(words[1], words[2]);
    end
    for (int i = 0; i < 4; i++) push_word(words[i], (i == 3) ? mark : -1);
    frames_since_idle++;
    if (frames_since_idle == 4) begin
      push_word(IDLE_WORD);
      frames_since_idle = 0;
    end
  endfunction

  function automatic void push_idles(int count);
    for (int i = 0; i < count; i++) push_word(IDLE_WORD);
    frames_since_idle = 0;
  endfunction

endpackage
