`timescale 1ns/1ps

module ldec_tile_tb;
  import ldec_model_pkg::*;
  import ldec_bench_pkg::*;

  // ---------------------------------------------------------------------------
  // DUT
  // ---------------------------------------------------------------------------

  function automatic real period_arg();
    real value = 1.142;
    void'($value$plusargs("period_ns=%f", value));
    return value;
  endfunction

  real         period_ns = period_arg();
  real         drive_ns = period_arg() / 5.0;   // inputs change this long after the rising edge

  logic        clk = 0;
  logic        rst_n = 0;
  logic        in_valid = 0;
  wire         in_ready;
  logic [47:0] in_data = '0;
  wire         res_valid;
  logic        res_ready = 1;
  wire  [15:0] res_data;
  logic        reg_req = 0;
  logic        reg_write = 0;
  logic [3:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;
  logic        scan_en = 0;
  logic [3:0]  scan_in = '0;
  wire  [3:0]  scan_out;

  // The tests set the inputs with blocking assignments at a rising edge, and
  // the pins follow drive_ns later through delayed continuous assignments, so
  // each input changes drive_ns after the edge however many inputs a task sets
  // in a row, and in any simulator. The checks read the pins.
  wire         rst_n_pin;
  wire         in_valid_pin;
  wire  [47:0] in_data_pin;
  wire         res_ready_pin;
  wire         reg_req_pin;
  wire         reg_write_pin;
  wire  [3:0]  reg_addr_pin;
  wire  [31:0] reg_wdata_pin;
  wire         scan_en_pin;
  wire  [3:0]  scan_in_pin;

  assign #(drive_ns) rst_n_pin     = rst_n;
  assign #(drive_ns) in_valid_pin  = in_valid;
  assign #(drive_ns) in_data_pin   = in_data;
  assign #(drive_ns) res_ready_pin = res_ready;
  assign #(drive_ns) reg_req_pin   = reg_req;
  assign #(drive_ns) reg_write_pin = reg_write;
  assign #(drive_ns) reg_addr_pin  = reg_addr;
  assign #(drive_ns) reg_wdata_pin = reg_wdata;
  assign #(drive_ns) scan_en_pin   = scan_en;
  assign #(drive_ns) scan_in_pin   = scan_in;

  ldec_tile dut (
    .clk,
    .rst_n     (rst_n_pin),
    .in_valid  (in_valid_pin),
    .in_ready,
    .in_data   (in_data_pin),
    .res_valid,
    .res_ready (res_ready_pin),
    .res_data,
    .reg_req   (reg_req_pin),
    .reg_write (reg_write_pin),
    .reg_addr  (reg_addr_pin),
    .reg_wdata (reg_wdata_pin),
    .reg_ack, .reg_rdata,
    .scan_en   (scan_en_pin),
    .scan_in   (scan_in_pin),
    .scan_out
  );

  // ---------------------------------------------------------------------------
  // CLOCK, WATCHDOG, BOOKKEEPING
  // ---------------------------------------------------------------------------

  longint cycle = 0;
  int     errors = 0;
  int     checked = 0;
  string  test_name = "decode";
  string  items [$];

  initial forever #(period_ns / 2.0) clk = ~clk;

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog in cycles, so a slow clock does not shorten it.
  initial begin
    longint limit;
    limit = 400_000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    $error("watchdog: test %s still running after %0d cycles", test_name, limit);
    $display("BENCH FAIL");
    $finish;
  end

  // Mismatches are printed and counted so that one run shows them all.
  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s", message);
    if (errors == 30) begin
      $display("BENCH FAIL");
      $finish;
    end
  endfunction

  function automatic void item(string name);
    items.push_back(name);
    $display("ITEM %s at cycle %0d", name, cycle);
  endfunction

  // ---------------------------------------------------------------------------
  // MODEL AND RESULT CHECK
  // ---------------------------------------------------------------------------

  tile_model model = new();
  bit        model_only = 0;
  bit        trace = $test$plusargs("trace");
  int        beat_gap = 0;         // idle cycles after each beat
  longint    readout_cycle = 0;
  bit        readout_decodes = 0;
  longint    worst_readout = 0;
  longint    last_latency = -1;
  logic [2:0] next_tag = 3'd0;
  int        known_checked = 0;
  shot       sent [$];

  always @(posedge clk) begin
    if (rst_n_pin && res_valid && res_ready_pin) begin
      logic [15:0] expected;
      bit decoded;
      decoded = 0;
      if (trace) $display("result %04h at cycle %0d", res_data, cycle);
      if (model.results.size() == 0 && model.decoding) begin
        model.decode_end();
        decoded = 1;
      end
      if (model.results.size() == 0) begin
        fail($sformatf("unexpected result %04h at cycle %0d", res_data, cycle));
      end else begin
        expected = model.results.pop_front();
        checked++;
        if (res_data !== expected)
          fail($sformatf("result %04h, model %04h (logical %0d/%0d raw %0d/%0d ovf %0d/%0d err %0d/%0d tag %0d/%0d disc %0d/%0d seeds %0d/%0d) at cycle %0d",
                         res_data, expected, res_data[0], expected[0], res_data[1], expected[1],
                         res_data[2], expected[2], res_data[3], expected[3], res_data[6:4], expected[6:4],
                         res_data[7], expected[7], res_data[15:8], expected[15:8], cycle));
        if (res_data !== expected)
          for (int i = sent.size() - 1; i >= 0; i--)
            if (sent[i].tag == res_data[6:4]) begin
              $display("  shot %s", sent[i].describe());
              break;
            end
        if (decoded) begin
          last_latency = cycle - readout_cycle;
          if (last_latency > worst_readout) worst_readout = last_latency;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // PORT CHECKS
  // ---------------------------------------------------------------------------

  // Outputs are sampled at every rising edge, before the tile's flops move.
  // The tile's reset synchronizer releases in_ready on the third edge with
  // rst_n high, and a result or an acknowledge can follow only after that.
  int          high_edges = 0;
  int          low_edges = 0;
  bit          reset_seen = 0;
  logic        last_valid = 0;
  logic        last_ready = 0;
  logic [15:0] last_data = '0;
  logic        last_req = 0;
  logic        last_ack = 0;
  logic [31:0] last_rdata = '0;
  int          req_low_edges = 0;
  bit          random_ready = 0;
  logic        power_up_valid;          // res_valid just before the first edge

  initial #(period_ns / 2.0 - 0.01) power_up_valid = res_valid;

  always @(posedge clk) begin
    bit in_reset;
    bit settled;
    if (rst_n_pin) begin
      high_edges++;
      low_edges = 0;
    end else begin
      low_edges++;
      high_edges = 0;
      if (low_edges >= 3) reset_seen = 1;
    end
    req_low_edges = reg_req_pin ? 0 : req_low_edges + 1;
    in_reset = rst_n_pin ? (high_edges <= 3) : (low_edges >= 3);
    settled = reset_seen && rst_n_pin && high_edges > 4;

    if (reset_seen) begin
      if (in_ready !== (rst_n_pin && high_edges >= 3))
        fail($sformatf("in_ready %b, %0d edges after reset at cycle %0d", in_ready, high_edges, cycle));
      if (in_reset && (res_valid !== 1'b0 || reg_ack !== 1'b0))
        fail($sformatf("res_valid %b reg_ack %b in reset at cycle %0d", res_valid, reg_ack, cycle));
    end

    if (settled) begin
      if (last_valid && !last_ready && (res_valid !== 1'b1 || res_data !== last_data))
        fail($sformatf("result %04h not held while res_ready low, now %b %04h at cycle %0d",
                       last_data, res_valid, res_data, cycle));
      if (res_valid === 1'b1 && !res_ready_pin && !model_only && !model.decoding && model.results.size() == 0)
        fail($sformatf("res_valid with no result due at cycle %0d", cycle));
      if (reg_ack && !last_ack && !last_req) fail($sformatf("reg_ack rose without reg_req at cycle %0d", cycle));
      if (!reg_ack && last_ack && last_req) fail($sformatf("reg_ack fell while reg_req high at cycle %0d", cycle));
      if (reg_ack && last_ack && reg_rdata !== last_rdata)
        fail($sformatf("reg_rdata moved while reg_ack high at cycle %0d", cycle));
      if (reg_ack && req_low_edges >= 3) fail($sformatf("reg_ack high with no request at cycle %0d", cycle));
    end

    last_valid = res_valid;
    last_ready = res_ready_pin;
    last_data  = res_data;
    last_req   = reg_req_pin;
    last_ack   = reg_ack;
    last_rdata = reg_rdata;
    if (random_ready) res_ready = ($urandom_range(0, 2) != 0);
  end

  // ---------------------------------------------------------------------------
  // DRIVERS
  // ---------------------------------------------------------------------------

  task automatic send_beat(logic [47:0] beat);
    in_valid = 1;
    in_data = beat;
    @(posedge clk);
    if (!in_ready) fail("in_ready low out of reset");
    model.beat(beat);
    if (model.decoding && beat[47:46] == 2'd1 && beat[42:41] == 2'd2 && !readout_decodes) begin
      readout_cycle = cycle;
      readout_decodes = 1;
    end
    in_valid = 0;
    if (beat_gap != 0) idle(beat_gap);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // wait until every expected result has been taken
  task automatic drain(int limit = 20000);
    int waited = 0;
    if (model_only) begin
      model.decode_end();
      model.results.delete();
      readout_decodes = 0;
      @(posedge clk);
      return;
    end
    while ((model.decoding || model.results.size() != 0) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("no result after %0d cycles (decoding %0d, waiting %0d)",
                     limit, model.decoding, model.results.size()));
      model.decode_end();
      model.results.delete();
    end
    readout_decodes = 0;
    @(posedge clk);
  endtask

  task automatic send_shot(shot sh, bit wait_result = 1);
    sh.tag = next_tag;
    next_tag = next_tag + 1;
    sent.push_back(sh);
    if (sent.size() > 8) void'(sent.pop_front());
    for (int i = 0; i < sh.beats(); i++) send_beat(sh.beat(i));
    if (wait_result) drain();
  endtask

  // decode a shot and check the model against the fault pattern's known effect
  task automatic known_shot(shot sh);
    send_shot(sh, 0);
    if (model.decoding && model.decode_tag == sh.tag) begin
      decode_t d = model.last_decode;
      bit logical = raw_outcome(sh.data) ^ d.correction;
      if (sh.weight() <= 4 && !d.overflow) begin
        known_checked++;
        if (logical != sh.flip || d.unresolved)
          fail($sformatf("model decodes %s wrongly: weight %0d, n %0d, logical %0d, expected %0d, unresolved %0d",
                         sh.name, sh.weight(), sh.n, logical, sh.flip, d.unresolved));
      end
    end
    drain();
  endtask

  task automatic reg_access(bit write, logic [3:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    int waited = 0;
    reg_write = write;
    reg_addr = addr;
    reg_wdata = wdata;
    @(posedge clk);
    reg_req = 1;
    do begin
      @(posedge clk);
      waited++;
    end while (!reg_ack && waited < 100);
    if (!reg_ack) fail($sformatf("no reg_ack for address %0d", addr));
    rdata = reg_rdata;
    if (write && rdata !== 32'd0) fail($sformatf("write to address %0d returned %08h", addr, rdata));
    reg_req = 0;
    waited = 0;
    do begin
      @(posedge clk);
      waited++;
    end while (reg_ack && waited < 100);
    if (reg_ack) fail("reg_ack held after reg_req fell");
  endtask

  task automatic reg_read(logic [3:0] addr, output logic [31:0] rdata);
    reg_access(0, addr, '0, rdata);
  endtask

  task automatic reg_write_word(logic [3:0] addr, logic [31:0] wdata);
    logic [31:0] unused;
    reg_access(1, addr, wdata, unused);
  endtask

  task automatic expect_reg(logic [3:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] rdata;
    reg_read(addr, rdata);
    if ((rdata & mask) !== (value & mask))
      fail($sformatf("%s: register %0d reads %08h, expected %08h under mask %08h", what, addr, rdata, value, mask));
  endtask

  task automatic apply_reset(int cycles = 10);
    rst_n = 0;
    in_valid = 0;
    reg_req = 0;
    repeat (cycles) @(posedge clk);
    rst_n = 1;
    model.reset();
    readout_decodes = 0;
    next_tag = 3'd0;
    repeat (4) @(posedge clk);
  endtask

  // ---------------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------------

  // weight 1 to 4, random and packed, short shots
  task automatic test_decode(int count);
    item("weights_random");
    for (int i = 0; i < count; i++) begin
      int w = 1 + (i % 4);
      int n = $urandom_range(0, 10);
      shot sh = (i % 2) ? local_shot(n, w, $urandom_range(0, 1), "packed")
                        : random_shot(n, w, $urandom_range(0, 1), "random");
      known_shot(sh);
    end
    item("weights_single_all_qubits");
    for (int q = 0; q < 81; q++) begin
      shot sh = new(2, "single X");
      sh.add_x(q / 9, q % 9, q % 3);
      sh.flip = q % 2;
      sh.build();
      known_shot(sh);
    end
    item("weights_rows");
    for (int r = 0; r < 9; r += 2) begin
      known_shot(row_chain(3, r, 0, 4, 1, "west chain"));
      known_shot(row_chain(3, r, 5, 4, 2, "east chain"));
    end
  endtask

  task automatic test_clusters();
    shot sh;
    shot_list_t roles;
    shot_list_t carry;

    item("group_cross_pair");
    for (int t = 2; t <= 5; t++) begin
      sh = new(12, "pair across groups");
      sh.add_m(3, 2, t);
      sh.add_m(4, 1, t + 3);
      sh.build();
      known_shot(sh);
    end

    item("group_cross_up");
    sh = new(12, "lane 3 grows into the next group");
    sh.add_event_step(2, 2, 3);
    sh.add_event_step(2, 2, 6);
    sh.build();
    known_shot(sh);
    sh = new(12, "lane 3 grows up, far partner");
    sh.add_event_step(5, 3, 7);
    sh.add_event_step(5, 3, 10);
    sh.build();
    known_shot(sh);

    item("group_cross_down");
    sh = new(12, "lane 0 grows into the carry buffer");
    sh.add_event_step(2, 2, 1);
    sh.add_event_step(2, 2, 4);
    sh.build();
    known_shot(sh);
    sh = new(12, "lane 0 grows down, two layers");
    sh.add_event_step(6, 1, 5);
    sh.add_event_step(6, 1, 8);
    sh.build();
    known_shot(sh);

    item("boundary_contact_a_d_c");
    // a and c on column 0 with their west boundary edges, d between them
    sh = new(4, "a d c on column 0");
    sh.add_x(1, 0, 2);
    sh.add_x(3, 1, 2);
    sh.add_x(5, 0, 2);
    sh.build();
    known_shot(sh);
    // the same on column 7 against the east boundary, crossing nothing
    sh = new(4, "a d c on column 7");
    sh.add_x(0, 8, 1);
    sh.add_x(3, 7, 1);
    sh.add_x(6, 8, 1);
    sh.build();
    known_shot(sh);
    sh = new(6, "a d c in time on column 0");
    sh.add_x(4, 0, 1);
    sh.add_m(0, 2, 2);
    sh.add_x(4, 0, 4);
    sh.build();
    known_shot(sh);

    item("boundary_contact_then_loses");
    // the east cluster has the higher root, touches the boundary first and
    // then loses the merge to the odd cluster from the west
    sh = new(3, "contact then lose");
    sh.add_x(4, 6, 1);
    sh.add_x(4, 8, 1);
    sh.add_x(5, 8, 1);
    sh.build();
    known_shot(sh);
    sh = new(3, "contact then lose across the logical column");
    sh.add_x(2, 3, 1);
    sh.add_x(2, 4, 1);
    sh.add_x(6, 8, 1);
    sh.add_x(6, 7, 1);
    sh.build();
    known_shot(sh);

    item("carry_path");
    carry = carry_shots();
    foreach (carry[i]) send_shot(carry[i]);

    item("seeding_word_edges");
    // first and last words, every lane of a group, round 1
    for (int l = 0; l < 8; l++) begin
      sh = new(8, "word edges");
      sh.add_m(0, l % 5, l);
      sh.add_m(1, (l + 2) % 5, l);
      sh.add_m(7, (l + 4) % 5, l);
      sh.add_m(6, l % 5, l);
      sh.build();
      known_shot(sh);
    end

    item("seeding_group_edges");
    sh = new(9, "events on layers 3, 4, 7, 8");
    sh.add_event_step(0, 0, 3);
    sh.add_event_step(7, 4, 3);
    sh.add_event_step(0, 4, 4);
    sh.add_event_step(7, 0, 4);
    sh.add_event_step(1, 1, 7);
    sh.add_event_step(7, 2, 8);
    sh.build();
    known_shot(sh);

    item("merge_mid_round");
    // a, b adjacent in layer 4 at columns 3 and 2, s alone in layer 8 at
    // column 3; s must reach the west boundary in round 8
    for (int slot = 1; slot <= 3; slot++) begin
      int row_a = 2 * slot;                 // EU edge of (2, slot)
      int row_s = 2 * slot - 1;             // row of check (3, slot)
      sh = new(10, "merge mid round");
      sh.add_x(row_a, 3, 4);
      for (int c = 0; c <= 3; c++) sh.add_x(row_s, c, 8);
      sh.build();
      send_shot(sh, 0);
      if (model.decoding && (model.last_decode.unresolved || (raw_outcome(sh.data) ^ model.last_decode.correction)))
        fail("merge_mid_round: model leaves s without contact");
      drain();
    end

    item("entries_64");
    sh = many_events(64, "64 events");
    if (count_events(sh) != 64) fail("many_events did not make 64 events");
    known_shot(sh);
    sh = time_chain(63, 4, 2, "64-event time chain");
    known_shot(sh);

    item("entry_roles");
    roles = entry_role_shots(1);
    foreach (roles[i]) begin
      send_shot(roles[i]);
      if (model.last_decode.overflow || model.last_decode.unresolved)
        fail($sformatf("model decodes %s with overflow or an unresolved cluster", roles[i].name));
    end

    item("overflow_65");
    sh = many_events(65, "65 events");
    if (count_events(sh) != 65) fail("many_events did not make 65 events");
    send_shot(sh);
    sh = time_chain(65, 3, 2, "66-event time chain");
    send_shot(sh);
    known_shot(random_shot(3, 2, 0, "after overflow"));
  endtask

  task automatic test_long();
    shot sh;
    item("long_shot");
    sh = random_shot(130, 4, 1, "130 rounds");
    known_shot(sh);
    sh = new(140, "time boundary contact");
    sh.add_event_step(4, 2, 13);       // layer t0 of the window
    sh.build();
    send_shot(sh);
    item("short_after_long");
    known_shot(random_shot(2, 3, 0, "short after long"));
    item("short_after_reset");
    sh = random_shot(200, 2, 0, "cut by reset");
    for (int i = 0; i < 60; i++) begin
      sh.tag = next_tag;
      send_beat(sh.beat(i));
    end
    apply_reset();
    known_shot(random_shot(1, 2, 1, "short after reset"));
  endtask

  task automatic test_protocol();
    shot a, b;
    logic [31:0] rdata;
    logic [31:0] discards;
    longint span;

    item("lost_round");
    a = random_shot(6, 2, 0, "clean");
    known_shot(a);
    b = random_shot(6, 2, 0, "lost round");
    b.tag = next_tag;
    next_tag++;
    for (int i = 0; i < b.beats(); i++)
      if (i != 3) send_beat(b.beat(i));
    drain();
    item("lost_round_first");
    b = random_shot(4, 1, 0, "first round lost");
    b.tag = next_tag;
    next_tag++;
    for (int i = 1; i < b.beats(); i++) send_beat(b.beat(i));
    drain();

    item("missing_readout_index");
    for (int missing = 0; missing < 2; missing++) begin
      b = random_shot(3, 1, 1, "missing index");
      b.tag = next_tag;
      next_tag++;
      for (int i = 0; i < b.beats(); i++)
        if (i != b.n + missing) send_beat(b.beat(i));
      drain();
    end

    item("readout_all_lost");
    b = random_shot(5, 2, 0, "readout lost");
    b.tag = next_tag;
    next_tag++;
    for (int i = 0; i < b.n; i++) send_beat(b.beat(i));
    known_shot(random_shot(2, 1, 0, "next tag closes"));

    item("new_tag_closes_open");
    b = random_shot(3, 1, 1, "closed after readout 0");
    b.tag = next_tag;
    next_tag++;
    for (int i = 0; i <= b.n; i++) send_beat(b.beat(i));
    known_shot(random_shot(2, 1, 0, "closing shot"));

    item("zero_round_shot");
    known_shot(random_shot(0, 1, 1, "zero rounds"));

    item("malformed_beat");
    b = random_shot(4, 1, 0, "malformed inside");
    b.tag = next_tag;
    next_tag++;
    for (int i = 0; i < b.beats(); i++) begin
      if (i == 2) send_beat({2'd2, b.tag, 43'h1234});
      send_beat(b.beat(i));
    end
    drain();
    send_beat({2'd3, 3'd5, 43'h7});
    idle(4);

    item("lost_rounds_right_shot");
    a = random_shot(5, 1, 0, "before");
    b = random_shot(5, 1, 0, "lost");
    a.tag = next_tag;
    b.tag = next_tag + 1;
    next_tag += 2;
    for (int i = 0; i < a.beats(); i++) send_beat(a.beat(i));
    drain();
    for (int i = 0; i < b.beats(); i++)
      if (i != 1 && i != 2) send_beat(b.beat(i));
    drain();
    known_shot(random_shot(5, 1, 0, "after"));

    item("timeout");
    reg_write_word(4'd0, {16'd1, 15'd0, 1'b1});
    b = random_shot(4, 1, 0, "timed out");
    b.tag = next_tag;
    next_tag++;
    for (int i = 0; i < 3; i++) send_beat(b.beat(i));
    idle(40);
    if (res_valid) fail("time-out fired before 64 cycles");
    model.timeout();
    drain(200);
    item("timeout_disabled");
    reg_write_word(4'd0, {16'd0, 15'd0, 1'b1});
    b = random_shot(4, 1, 0, "no time-out");
    b.tag = next_tag;
    next_tag++;
    for (int i = 0; i < 2; i++) send_beat(b.beat(i));
    idle(300);
    if (model.results.size() != 0 || res_valid) fail("time-out fired while disabled");
    for (int i = 2; i < b.beats(); i++) send_beat(b.beat(i));
    drain();
    reg_write_word(4'd0, {16'h0100, 15'd0, 1'b1});

    item("beats_around_last_readout");
    a = random_shot(3, 2, 0, "decoding");
    b = random_shot(3, 1, 0, "next");
    a.tag = next_tag;
    b.tag = next_tag + 1;
    next_tag += 2;
    for (int i = 0; i < a.beats(); i++) send_beat(a.beat(i));
    send_beat(b.beat(0));                  // lost: pending tag
    send_beat(a.beat(a.n + 1));            // own tag: discard flag
    drain();
    for (int i = 1; i < b.beats(); i++) send_beat(b.beat(i));
    drain();

    item("discard_flag_only");
    a = random_shot(2, 1, 1, "discard");
    a.tag = next_tag;
    next_tag++;
    for (int i = 0; i < a.beats(); i++) send_beat(a.beat(i));
    idle(20);
    send_beat(a.beat(0));
    drain();

    item("pending_replaced");
    a = random_shot(2, 1, 0, "decoding");
    a.tag = next_tag;
    next_tag++;
    for (int i = 0; i < a.beats(); i++) send_beat(a.beat(i));
    idle(3);
    send_beat(round_beat(next_tag, 0, '0));
    send_beat(round_beat(next_tag + 1, 0, '0));
    drain();
    next_tag += 2;
    expect_reg(4'd2, 32'h8, 32'h8, "lost shot flag");
    b = random_shot(2, 1, 0, "after pending");
    b.tag = next_tag - 1;                   // the pending tag, opened with error
    for (int i = 1; i < b.beats(); i++) send_beat(b.beat(i));
    drain();
    reg_write_word(4'd2, 32'hF);

    item("beat_at_decode_end");
    a = new(2, "end cycle timing");
    a.build();
    send_shot(a);
    span = last_latency;
    reg_read(4'd4, discards);

    // own tag: discard flag of the result written in that cycle
    a = new(2, "own beat at the end");
    a.build();
    a.tag = next_tag;
    next_tag++;
    beat_at_end(a, a.beat(a.n), span);
    expect_reg(4'd1, 32'h7, 32'h0, "STATUS after an own beat at the end");

    // another tag: the pending tag of the shot that opens then
    for (int held = 0; held < 2; held++) begin
      a = new(2, "decoding");
      a.build();
      a.tag = next_tag;
      b = random_shot(3, 1, 0, held ? "replaces a pending tag at the end" : "pending from the end cycle");
      b.tag = next_tag + 2;
      next_tag += 3;
      reg_write_word(4'd2, 32'hF);
      beat_at_end(a, b.beat(0), span, held, round_beat(b.tag - 1, 0, '0));
      expect_reg(4'd1, 32'h77, {25'd0, b.tag, 4'b0010}, "STATUS of the shot opened at the end");
      expect_reg(4'd2, 32'h8, {28'd0, 1'(held), 3'd0}, "lost shot flag");
      for (int i = 1; i < b.beats(); i++) send_beat(b.beat(i));
      drain();
    end
    expect_reg(4'd4, '1, discards + 4, "DISCARDS of beats at the end");
    reg_write_word(4'd2, 32'hF);
  endtask

  // Sends a shot, an early beat while it decodes if asked, and the last beat
  // so that it reaches the sequencer in the cycle in which decoding ends. An
  // event-free shot decodes in a fixed time, so span is the readout-to-result
  // time that the monitor measured on an earlier one. The monitor sees the
  // result two edges after that cycle.
  task automatic beat_at_end(shot sh, logic [47:0] last, longint span, bit early_valid = 0, logic [47:0] early = '0);
    for (int i = 0; i < sh.beats(); i++) send_beat(sh.beat(i));
    idle(int'(span / 2));
    if (early_valid) send_beat(early);
    do @(posedge clk); while (cycle - readout_cycle < span - 3);
    send_beat(last);
    drain();
    if (last_latency != span)
      fail($sformatf("%s: decode took %0d cycles, not %0d, so the beat missed the end cycle", sh.name, last_latency, span));
  endtask

  task automatic test_registers();
    logic [31:0] rdata, shots, discards, last_cycles;
    logic [15:0] held;
    shot sh;

    item("reset_values");
    expect_reg(4'd0, 32'hFFFF_0001, 32'h0100_0001, "CTRL reset");
    expect_reg(4'd1, 32'h0000_FF77, 32'h0, "STATUS idle");
    expect_reg(4'd2, 32'hF, 32'h0, "FLAGS reset");
    expect_reg(4'd3, '1, 32'd0, "SHOTS reset");
    expect_reg(4'd4, '1, 32'd0, "DISCARDS reset");
    expect_reg(4'd8, 32'hFFFF, {8'd128, 8'(model.dec.entries)}, "PARAMS");
    for (int a = 9; a < 16; a++) begin
      reg_write_word(4'(a), 32'hFFFF_FFFF);
      expect_reg(4'(a), '1, 32'd0, "unused address");
    end

    item("ctrl_rw");
    reg_write_word(4'd0, 32'h1234_0001);
    expect_reg(4'd0, 32'hFFFF_0001, 32'h1234_0001, "CTRL write");
    reg_write_word(4'd0, 32'h0100_0001);

    item("status_open_shot");
    sh = random_shot(5, 1, 0, "status");
    sh.tag = next_tag;
    next_tag++;
    for (int i = 0; i < 4; i++) send_beat(sh.beat(i));
    expect_reg(4'd1, 32'h0000_FF73, {16'd0, 8'd4, 1'b0, sh.tag, 4'b0010}, "STATUS open");
    for (int i = 4; i < sh.beats(); i++) send_beat(sh.beat(i));
    expect_reg(4'd1, 32'h1, 32'h1, "STATUS decoding");
    drain();

    item("counters");
    reg_read(4'd3, shots);
    if (shots != model.shots_closed) fail($sformatf("SHOTS %0d, expected %0d", shots, model.shots_closed));
    known_shot(random_shot(3, 2, 0, "count"));
    reg_read(4'd3, rdata);
    if (rdata != shots + 1) fail("SHOTS did not count the result");
    reg_read(4'd5, last_cycles);
    if (last_cycles + 2 < last_latency || last_cycles > last_latency + 2)
      fail($sformatf("LAST_CYCLES %0d, bench measured %0d", last_cycles, last_latency));
    reg_read(4'd6, rdata);
    if (rdata < last_cycles) fail("MAX_CYCLES below LAST_CYCLES");
    reg_write_word(4'd6, 32'd0);
    expect_reg(4'd6, '1, 32'd0, "MAX_CYCLES cleared");
    reg_read(4'd7, rdata);
    if (rdata[15:0] !== model.decode_result) fail($sformatf("LAST_RESULT %04h", rdata[15:0]));

    item("discards_and_flags");
    reg_read(4'd4, discards);
    sh = random_shot(2, 1, 0, "discarded");
    sh.tag = next_tag;
    next_tag++;
    for (int i = 0; i < sh.beats(); i++) send_beat(sh.beat(i));
    send_beat(sh.beat(0));
    drain();
    expect_reg(4'd4, '1, discards + 1, "DISCARDS");
    expect_reg(4'd2, 32'h4, 32'h4, "FLAGS discard");
    reg_write_word(4'd2, 32'h4);
    expect_reg(4'd2, 32'h4, 32'h0, "FLAGS discard cleared");
    send_shot(many_events(65, "overflow flag"));
    expect_reg(4'd2, 32'h2, 32'h2, "FLAGS overflow");
    sh = random_shot(3, 1, 0, "error flag");
    sh.tag = next_tag;
    next_tag++;
    send_beat(sh.beat(0));
    known_shot(random_shot(1, 1, 0, "closer"));
    expect_reg(4'd2, 32'h1, 32'h1, "FLAGS error");
    reg_write_word(4'd2, 32'hF);
    expect_reg(4'd2, 32'hF, 32'h0, "FLAGS cleared");

    item("enable_off");
    reg_read(4'd4, discards);
    reg_write_word(4'd0, 32'h0100_0000);
    sh = random_shot(2, 1, 0, "disabled");
    sh.tag = next_tag;
    for (int i = 0; i < sh.beats(); i++) begin
      in_valid = 1;
      in_data = sh.beat(i);
      @(posedge clk);
      in_valid = 0;
    end
    idle(50);
    if (res_valid) fail("a disabled tile returned a result");
    expect_reg(4'd4, '1, discards + sh.beats(), "DISCARDS while disabled");
    reg_write_word(4'd0, 32'h0100_0001);
    known_shot(random_shot(2, 1, 0, "enabled again"));

    item("result_backpressure");
    res_ready = 0;
    sh = random_shot(2, 2, 0, "held");
    send_shot(sh, 0);
    idle(3000);
    if (!res_valid) fail("result not presented");
    held = res_data;
    repeat (5) begin
      @(posedge clk);
      if (!res_valid || res_data !== held) fail("result not held");
    end
    res_ready = 1;
    drain();
  endtask

  task automatic test_workload();
    shot list [$];
    item("workload");
    list.push_back(time_chain(63, 4, 2, "time chain, centre check"));
    list.push_back(many_events(64, "64 events in one layer pair"));
    for (int cap = 64; cap > 40; cap--) begin
      shot sh = centre_block(13, cap, "centre block");
      if (count_events(sh) == 64) begin
        list.push_back(sh);
        break;
      end
    end
    list.push_back(time_chain(63, 3, 2, "time chain, column 3"));
    begin
      shot sh = new(127, "chain spread over the full window");
      for (int t = 0; t < 127; t += 2) sh.add_event_step(4, 2, t);
      sh.build();
      list.push_back(sh);
    end
    begin
      shot sh = new(31, "two parallel chains");
      for (int t = 0; t < 31; t++) begin
        sh.add_event_step(3, 2, t);
        sh.add_event_step(4, 2, t);
      end
      sh.build();
      list.push_back(sh);
    end
    begin
      shot sh = new(127, "full window, spread events");
      for (int t = 0; t < 126; t += 4) begin
        sh.add_m(3, t % 5, t);
      end
      sh.build();
      list.push_back(sh);
    end
    for (int i = 0; i < 4; i++) list.push_back(local_shot(20, 4, i % 2, "packed"));
    list.push_back(budget_window());
    list.push_back(alternate_window());
    list.push_back(breaker_window());
    foreach (list[i]) begin
      int events = count_events(list[i]);
      $display("workload shot %0d: %s, %0d rounds, %0d events", i, list[i].name, list[i].n, events);
      send_shot(list[i], 0);
      drain(8000);
      $display("  readout to result %0d cycles, %0d merges", last_latency, model.last_decode.merges);
    end
    $display("FIGURE readout_cycles %0d", worst_readout);
    if (worst_readout > 6000) fail($sformatf("readout to result %0d cycles, over 6000", worst_readout));
  endtask

  // Windows of 64 events whose requests are mostly between seeds that
  // already share a root. Each result must come within 6,000 cycles of the
  // last readout beat, and LAST_CYCLES must say the same.
  task automatic budget_shot(shot sh, inout longint worst);
    logic [31:0] rdata;
    int events = count_events(sh);
    send_shot(sh, 0);
    drain(8000);
    reg_read(4'd5, rdata);
    $display("budget shot: %s, %0d rounds, %0d events, %0d merges, readout to result %0d cycles, LAST_CYCLES %0d",
             sh.name, sh.n, events, model.last_decode.merges, last_latency, rdata);
    if (last_latency > worst) worst = last_latency;
    if (last_latency > 6000 || rdata > 6000)
      fail($sformatf("%s: readout to result %0d cycles, LAST_CYCLES %0d, over 6000", sh.name, last_latency, rdata));
  endtask

  task automatic test_budget(int count);
    longint worst = 0;
    item("budget_windows");
    begin
      shot sh = budget_window();
      if (count_events(sh) != 64) fail($sformatf("budget window holds %0d events", count_events(sh)));
      budget_shot(sh, worst);
    end
    begin
      shot sh = alternate_window();
      if (count_events(sh) != 64) fail($sformatf("alternating window holds %0d events", count_events(sh)));
      budget_shot(sh, worst);
    end
    begin
      shot sh = breaker_window();
      if (count_events(sh) != 64) fail($sformatf("window with column-0 singles holds %0d events", count_events(sh)));
      budget_shot(sh, worst);
    end
    for (int i = 0; i < count; i++) begin
      shot sh;
      if (i % 3 == 2) sh = column_pair_window(127, 0, 64, "columns 3 and 4, no time boundary");
      else sh = column_pair_window(189, 64 + $urandom_range(0, 6), 64, "columns 3 and 4");
      budget_shot(sh, worst);
    end
    $display("budget windows: worst readout to result %0d cycles", worst);
  endtask

  int empty_rounds [] = '{0, 1, 2, 3, 4, 6, 9, 12, 13, 20, 126, 127, 128, 200};

  task automatic test_latency();
    item("zero_round_latency");
    for (int i = 0; i < 3; i++) begin
      shot sh = new(0, "zero rounds, no events");
      sh.build();
      send_shot(sh);
      $display("zero-round readout to result: %0d cycles", last_latency);
    end
    $display("FIGURE zero_round_cycles %0d", last_latency);
    // An event-free shot takes 2 cycles a layer to expand and 16 a group in
    // each of the eight rounds, plus a fixed 235 for the pipeline, the drains,
    // peeling and the result.
    item("empty_shot_cycles");
    foreach (empty_rounds[i]) begin
      logic [31:0] rdata;
      int layers = ((empty_rounds[i] < 127) ? empty_rounds[i] : 127) + 1;
      int expected = 2 * layers + 128 * ((layers + 3) / 4) + 235;
      shot sh = new(empty_rounds[i], "no events");
      sh.build();
      send_shot(sh);
      reg_read(4'd5, rdata);
      if (rdata != expected)
        fail($sformatf("LAST_CYCLES %0d for an empty shot of %0d rounds, expected %0d", rdata, empty_rounds[i], expected));
    end
  endtask

  task automatic test_random(int count);
    item("random_traffic");
    for (int i = 0; i < count; i++) begin
      int choice = $urandom_range(0, 9);
      shot sh = local_shot($urandom_range(0, 16), $urandom_range(1, 6), $urandom_range(0, 1), "random");
      sh.tag = next_tag;
      next_tag++;
      case (choice)
        0: for (int b = 0; b < sh.beats(); b++) if (b != $urandom_range(0, sh.beats() - 1)) send_beat(sh.beat(b));
        1: begin
          for (int b = 0; b < sh.beats(); b++) send_beat(sh.beat(b));
          idle($urandom_range(0, 30));
          send_beat(sh.beat($urandom_range(0, sh.beats() - 1)));
        end
        default: for (int b = 0; b < sh.beats(); b++) begin
          send_beat(sh.beat(b));
          if ($urandom_range(0, 7) == 0) idle($urandom_range(1, 5));
        end
      endcase
      if (model.open) begin
        // close a shot left open with the next tag's shot
        shot closer = random_shot(1, 1, 0, "closer");
        send_shot(closer, 0);
      end
      drain();
    end
  endtask

  // shots that fill most of the root table, checked bit-exactly
  task automatic test_dense(int count);
    item("dense");
    for (int i = 0; i < count; i++) begin
      int n = (i % 8 == 7) ? $urandom_range(13, 40) : $urandom_range(1, 12);
      shot sh;
      case (i % 4)
        0: sh = dense_shot(n, 52, 64, "dense");
        1: sh = dense_shot(n, 36, 58, "dense");
        2: sh = dense_shot(n, 20, 40, "dense");
        default: sh = boundary_shot(n, $urandom_range(2, 7), "boundary chains");
      endcase
      send_shot(sh);
      if (!model.last_decode.overflow) begin
        // peeling reads every log record, so the merges bound the time
        logic [31:0] rdata;
        int layers = ((n < 127) ? n : 127) + 1;
        int least = 2 * layers + 128 * ((layers + 3) / 4) + 235 + model.last_decode.merges;
        reg_read(4'd5, rdata);
        if (rdata < least)
          fail($sformatf("LAST_CYCLES %0d with %0d merges, at least %0d expected", rdata, model.last_decode.merges, least));
      end
    end
    item("dense_overflow");
    send_shot(dense_shot(3, 65, 70, "dense overflow"));
    send_shot(dense_shot(5, 60, 64, "dense after overflow"));
  endtask

  // Fault patterns kept from long random runs. Each meets a rare case: a
  // high root-table entry that stays a root, a contact taken over by the
  // winner of a merge, a join through the carry buffer or a lane's last
  // edge slot.
  task automatic test_patterns();
    pattern_list_t late = late_merge_patterns();
    item("fault_patterns");
    send_shot(pattern_shot(3, 0, {"X(r3,c0,t1) M(k0,s3,t2) M(k6,s0,t1) X(r5,c6,t3) M(k4,s2,t2) M(k7,s3,t2) ",
                          "X(r3,c1,t0) X(r7,c8,t2) M(k2,s4,t0) M(k3,s2,t1) X(r3,c4,t3) M(k0,s0,t2) ",
                          "X(r3,c8,t3) M(k6,s3,t0) X(r7,c6,t1) X(r8,c1,t2) M(k1,s1,t1) X(r5,c1,t3) ",
                          "X(r5,c5,t2) X(r6,c0,t3) X(r8,c4,t3) X(r6,c7,t3) X(r1,c4,t3) X(r6,c6,t0) ",
                          "X(r2,c1,t2) M(k3,s4,t0) X(r5,c0,t1) X(r1,c5,t0) X(r8,c1,t1) X(r1,c7,t1) ",
                          "M(k7,s2,t0) M(k7,s2,t1) M(k6,s1,t0) X(r5,c8,t1) X(r3,c3,t1) M(k1,s1,t1) ",
                          "X(r8,c1,t0) X(r6,c8,t0) X(r0,c1,t0) M(k3,s0,t1)"}, "pattern"));
    send_shot(pattern_shot(5, 0, {"X(r3,c3,t2) X(r4,c0,t4) X(r2,c3,t2) X(r2,c2,t5) X(r1,c0,t1) X(r5,c3,t2) ",
                          "X(r3,c8,t5) X(r3,c4,t3) M(k0,s3,t1) M(k0,s3,t0) X(r4,c4,t2) X(r5,c6,t5) ",
                          "M(k3,s0,t3) X(r2,c7,t5) X(r8,c5,t0) X(r7,c5,t5) M(k1,s2,t0) X(r2,c0,t5) ",
                          "X(r0,c3,t2) X(r7,c0,t0) X(r2,c6,t3) X(r1,c3,t3) X(r7,c1,t2) X(r1,c1,t4) ",
                          "X(r0,c1,t3) X(r7,c8,t3) M(k5,s4,t0) M(k7,s3,t4) X(r1,c1,t1) X(r8,c5,t5) ",
                          "X(r1,c2,t4) M(k0,s0,t4) X(r1,c7,t4) X(r4,c4,t5) X(r6,c2,t5) M(k2,s1,t3) ",
                          "X(r8,c5,t0) X(r7,c0,t1) X(r8,c5,t4) M(k7,s0,t4) M(k7,s0,t1)"}, "pattern"));
    send_shot(pattern_shot(6, 0, {"X(r5,c5,t4) M(k7,s2,t2) X(r3,c7,t6) M(k7,s3,t5) X(r7,c4,t3) X(r2,c7,t4) ",
                          "M(k4,s1,t2) X(r1,c3,t2) M(k7,s2,t5) M(k7,s0,t2) M(k5,s4,t2) X(r4,c1,t1) ",
                          "X(r4,c2,t3) M(k2,s3,t4) X(r2,c6,t5) X(r0,c7,t6) X(r5,c1,t2) M(k4,s0,t5) ",
                          "M(k6,s4,t4) M(k7,s0,t3) X(r7,c0,t5) X(r5,c5,t2) X(r1,c6,t4) X(r1,c3,t1) ",
                          "X(r4,c5,t4) X(r3,c8,t4) M(k2,s4,t0) X(r4,c6,t6) X(r1,c1,t3) X(r3,c4,t5)"}, "pattern"));
    send_shot(pattern_shot(2, 0, {"M(k7,s1,t1) X(r5,c6,t0) X(r3,c6,t0) X(r8,c6,t2) X(r4,c0,t2) X(r8,c5,t0) ",
                          "X(r6,c2,t1) M(k3,s4,t1) X(r1,c7,t0) X(r4,c6,t2) X(r6,c0,t1) X(r5,c6,t0) ",
                          "X(r1,c8,t1) X(r8,c4,t0) X(r5,c0,t1) X(r0,c1,t0) X(r6,c6,t2)"}, "pattern"));
    send_shot(pattern_shot(11, 0, "event(k3,s0,t0) event(k7,s2,t4)", "pattern"));
    send_shot(pattern_shot(5, 1, {"X(r8,c0,t4) X(r8,c1,t4) X(r8,c5,t3) X(r8,c6,t3) X(r8,c7,t3) X(r8,c8,t3) ",
                          "X(r4,c0,t3) X(r4,c1,t3) X(r5,c0,t0) X(r5,c1,t0) X(r5,c2,t0) M(k4,s3,t0) ",
                          "X(r3,c5,t3) X(r3,c6,t3) X(r3,c7,t3) X(r3,c8,t3) X(r3,c0,t1) X(r3,c1,t1) ",
                          "X(r5,c7,t3) X(r5,c8,t3) M(k6,s3,t4)"}, "pattern"));
    send_shot(pattern_shot(11, 0, "event(k1,s2,t8) event(k5,s2,t6) event(k0,s1,t1) event(k3,s1,t0) event(k2,s2,t8)", "pattern"));
    send_shot(pattern_shot(4, 0, {"X(r7,c2,t2) M(k0,s1,t3) X(r1,c4,t1) X(r3,c0,t3) M(k1,s1,t2) M(k5,s2,t0) ",
                          "X(r1,c2,t2) X(r3,c5,t3) M(k4,s4,t0) X(r3,c3,t1) M(k3,s2,t0) X(r0,c1,t2) ",
                          "X(r5,c5,t0) X(r0,c1,t3) X(r7,c2,t2) X(r2,c3,t3) X(r6,c4,t4) X(r3,c1,t2) ",
                          "X(r7,c0,t4) M(k0,s3,t2) X(r4,c0,t4) X(r7,c2,t1) M(k0,s2,t0) M(k4,s0,t0) ",
                          "X(r1,c2,t2) X(r0,c2,t1) X(r1,c8,t4) M(k7,s2,t2) X(r2,c6,t3) X(r8,c5,t0) ",
                          "M(k1,s3,t2)"}, "pattern"));
    send_shot(pattern_shot(3, 0, {"X(r7,c4,t0) X(r4,c2,t2) M(k2,s4,t1) M(k0,s1,t1) X(r0,c8,t2) M(k3,s0,t2) ",
                          "X(r7,c8,t3) X(r0,c3,t2) M(k2,s1,t0) M(k6,s1,t0) X(r6,c3,t1) X(r7,c0,t3) ",
                          "X(r0,c5,t3) M(k1,s0,t2) X(r0,c3,t1) X(r3,c8,t3) X(r4,c5,t3) X(r4,c3,t0) ",
                          "X(r5,c3,t2) X(r2,c7,t0) X(r7,c0,t0) X(r0,c6,t0) X(r6,c2,t0) M(k4,s0,t1) ",
                          "X(r0,c4,t0) X(r4,c5,t3) M(k2,s4,t0) M(k5,s1,t2) X(r2,c7,t3) X(r5,c8,t1) ",
                          "X(r0,c4,t2) M(k1,s3,t2) M(k3,s0,t1) X(r1,c1,t2) X(r3,c0,t2) M(k0,s3,t2) ",
                          "X(r1,c7,t2) X(r4,c6,t1) X(r6,c2,t0) M(k6,s4,t0) X(r7,c7,t3) M(k5,s4,t0) ",
                          "X(r3,c6,t0) X(r2,c2,t0) X(r4,c7,t3) X(r3,c6,t2)"}, "pattern"));
    send_shot(pattern_shot(8, 0, {"X(r0,c4,t2) X(r1,c5,t5) X(r2,c0,t0) X(r4,c8,t2) X(r8,c4,t8) M(k4,s1,t6) ",
                          "X(r3,c8,t6) X(r2,c8,t4) X(r1,c4,t0) X(r1,c8,t2) M(k1,s4,t5) X(r0,c6,t4) ",
                          "M(k0,s2,t7) M(k4,s0,t7) X(r3,c5,t8) X(r2,c2,t3) X(r6,c3,t2) X(r3,c8,t5) ",
                          "X(r1,c4,t3) M(k7,s0,t2) X(r7,c5,t6) X(r7,c7,t6) X(r6,c2,t6) X(r1,c5,t3) ",
                          "M(k6,s0,t3) X(r0,c2,t8)"}, "pattern"));
    send_shot(pattern_shot(13, 0, {"event(k4,s1,t11) event(k4,s4,t1) event(k1,s4,t4) event(k6,s4,t10) ",
                          "event(k3,s0,t10)"}, "pattern"));
    send_shot(pattern_shot(10, 0, "event(k2,s1,t0) event(k2,s4,t8) event(k2,s4,t3) event(k6,s3,t4)", "pattern"));
    send_shot(pattern_shot(11, 0, "event(k0,s2,t1) event(k5,s4,t6) event(k7,s0,t4) event(k1,s2,t6)", "pattern"));
    send_shot(pattern_shot(9, 0, "event(k7,s1,t1) event(k4,s1,t4) event(k0,s1,t7) event(k0,s2,t5)", "pattern"));
    send_shot(pattern_shot(6, 0, {"X(r6,c7,t0) X(r3,c2,t1) M(k3,s3,t5) X(r7,c0,t3) M(k5,s0,t3) X(r8,c2,t4) ",
                          "X(r4,c7,t0) X(r7,c8,t4) X(r5,c6,t4) X(r6,c0,t1) M(k1,s3,t4) M(k5,s0,t0) ",
                          "M(k4,s4,t3) X(r6,c0,t5) X(r2,c4,t6) M(k2,s0,t0) X(r4,c0,t3) X(r4,c2,t6) ",
                          "X(r2,c6,t6) X(r7,c8,t5) X(r6,c4,t0) X(r2,c5,t6) X(r6,c7,t6) X(r2,c7,t3) ",
                          "X(r4,c1,t5) X(r7,c6,t5) M(k6,s0,t5) X(r3,c1,t5) M(k0,s3,t2) M(k2,s4,t2) ",
                          "X(r5,c4,t6) X(r0,c8,t1) X(r5,c7,t6) X(r3,c8,t4) X(r7,c3,t4) M(k1,s0,t2)"}, "pattern"));
    send_shot(pattern_shot(5, 0, {"X(r1,c6,t2) X(r2,c3,t5) M(k3,s1,t4) M(k1,s3,t3) X(r6,c7,t4) X(r2,c3,t2) ",
                          "M(k1,s1,t0) M(k7,s3,t0) X(r1,c1,t5) X(r8,c0,t3) X(r2,c0,t4) X(r5,c7,t4) ",
                          "M(k3,s0,t1) M(k6,s3,t4) X(r8,c1,t4) X(r3,c8,t5) X(r4,c0,t1) X(r3,c2,t1) ",
                          "X(r3,c0,t2) X(r2,c5,t2) X(r7,c0,t5) X(r2,c8,t5) X(r6,c3,t3) M(k3,s0,t0) ",
                          "X(r6,c8,t3) X(r2,c1,t3) M(k6,s2,t3) X(r8,c7,t5) M(k4,s3,t4) M(k2,s2,t0) ",
                          "M(k5,s1,t4) X(r3,c5,t1) M(k7,s2,t4) X(r8,c1,t2) X(r3,c8,t4) X(r4,c8,t0) ",
                          "X(r4,c6,t4) X(r7,c0,t1) X(r5,c1,t3) X(r5,c1,t5) X(r3,c5,t1) X(r3,c0,t5) ",
                          "M(k7,s0,t1)"}, "pattern"));
    send_shot(pattern_shot(10, 0, "event(k2,s4,t1) event(k7,s0,t8) event(k3,s4,t5) event(k3,s3,t5) event(k7,s1,t7)", "pattern"));
    send_shot(pattern_shot(10, 0, {"M(k6,s4,t9) X(r3,c3,t6) X(r1,c3,t9) X(r8,c1,t1) X(r5,c5,t1) X(r5,c5,t5) ",
                          "X(r1,c0,t1) X(r6,c8,t5) X(r5,c4,t6) M(k0,s1,t2) M(k4,s2,t6) X(r2,c3,t8) ",
                          "X(r7,c3,t9) X(r8,c5,t2) X(r8,c6,t7) X(r0,c8,t7) M(k1,s0,t3) X(r6,c7,t0) ",
                          "X(r1,c8,t4) X(r7,c3,t3) X(r5,c3,t7) X(r1,c1,t1) X(r2,c4,t9) M(k3,s0,t5) ",
                          "X(r2,c2,t8) X(r3,c2,t8) X(r4,c2,t5) X(r1,c6,t0) X(r6,c7,t5) M(k7,s3,t7) ",
                          "M(k7,s4,t0) M(k2,s0,t5) X(r0,c1,t0)"}, "pattern"));
    send_shot(pattern_shot(7, 0, {"X(r7,c5,t6) X(r6,c1,t4) X(r1,c8,t6) M(k4,s2,t0) M(k1,s2,t6) X(r5,c7,t5) ",
                          "X(r5,c5,t2) M(k6,s2,t4) X(r1,c8,t6) M(k4,s0,t6) X(r0,c8,t7) M(k0,s0,t6) ",
                          "X(r1,c2,t3) X(r4,c4,t5) X(r7,c5,t7) X(r8,c6,t6) M(k5,s4,t4) X(r1,c5,t0) ",
                          "M(k3,s4,t6) X(r0,c4,t6) M(k6,s0,t5) X(r8,c4,t2) M(k3,s0,t4) X(r0,c6,t5) ",
                          "X(r4,c4,t6) X(r4,c3,t2) X(r3,c1,t2)"}, "pattern"));
    send_shot(pattern_shot(9, 0, {"X(r0,c5,t6) X(r1,c0,t1) X(r0,c7,t2) X(r3,c3,t7) X(r5,c5,t7) X(r2,c6,t5) ",
                          "X(r6,c5,t5) X(r4,c3,t8) X(r8,c3,t4) X(r5,c6,t5) X(r0,c2,t5) M(k3,s1,t8) ",
                          "M(k6,s1,t4) X(r6,c4,t9) M(k3,s2,t7) X(r6,c4,t0) M(k7,s0,t7) X(r6,c1,t1) ",
                          "X(r7,c8,t4) X(r4,c8,t4) X(r2,c4,t0) M(k7,s1,t8) X(r4,c1,t0) X(r8,c1,t3) ",
                          "X(r5,c6,t0) X(r6,c3,t6) X(r0,c7,t6) X(r5,c5,t0) X(r6,c0,t0) M(k5,s4,t2) ",
                          "X(r7,c7,t8) X(r6,c5,t6) X(r4,c3,t1)"}, "pattern"));
    send_shot(pattern_shot(5, 0, {"M(k4,s1,t1) M(k1,s4,t4) X(r3,c6,t2) X(r1,c6,t2) X(r6,c6,t5) X(r6,c7,t5) ",
                          "X(r8,c2,t4) X(r6,c7,t1) X(r7,c3,t1) X(r5,c0,t5) X(r6,c6,t3) X(r2,c7,t2) ",
                          "X(r7,c3,t1) M(k2,s3,t1) M(k7,s1,t0) X(r5,c1,t5) X(r5,c4,t1) X(r7,c7,t2) ",
                          "X(r7,c8,t0) X(r7,c8,t1) X(r5,c7,t1) X(r7,c2,t4) X(r5,c3,t3) X(r2,c2,t4) ",
                          "X(r5,c6,t0) X(r1,c2,t4) X(r4,c8,t0) X(r3,c4,t4) X(r1,c3,t1) X(r4,c2,t5) ",
                          "X(r6,c6,t0) M(k4,s3,t1)"}, "pattern"));
    send_shot(pattern_shot(9, 0, "event(k0,s2,t8) event(k5,s4,t0) event(k3,s1,t4) event(k0,s2,t6)", "pattern"));
    send_shot(pattern_shot(5, 0, "event(k1,s4,t2) event(k6,s2,t3) event(k4,s3,t2) event(k5,s1,t0)", "pattern"));
    item("late_merges");
    foreach (late[i]) send_shot(pattern_shot(late[i].rounds, 0, late[i].faults, "late merge"));
  endtask

  // results back up behind a low res_ready, and the fifth finds the queue full
  task automatic test_queue();
    item("result_queue");
    for (int pass = 0; pass < 6; pass++) begin
      int closes = 2 + (pass % 4);
      int waited = 0;
      bit lost;
      res_ready = 0;
      for (int i = 0; i <= closes; i++) begin
        send_beat(round_beat(next_tag, 0, outcome_t'({$urandom, $urandom})));
        next_tag++;
        if (pass >= 4) idle($urandom_range(0, 3));
      end
      idle(4);
      lost = model.results.size() > 4;
      while (model.results.size() > 4) void'(model.results.pop_back());
      expect_reg(4'd2, 32'h8, lost ? 32'h8 : 32'h0, "lost shot flag of the result queue");
      reg_write_word(4'd2, 32'hF);
      random_ready = 1;
      while (model.results.size() != 0 && waited < 200) begin
        @(posedge clk);
        waited++;
      end
      random_ready = 0;
      res_ready = 1;
      if (model.results.size() != 0) fail("results left in the queue");
      idle(2);
    end
    item("queue_with_decodes");
    random_ready = 1;
    for (int i = 0; i < 6; i++) send_shot(dense_shot(2, 4, 12, "decoded behind random ready"));
    random_ready = 0;
    res_ready = 1;
    idle(2);
  endtask

  task automatic expect_reset_registers(string what);
    expect_reg(4'd0, '1, 32'h0100_0001, {what, ": CTRL"});
    expect_reg(4'd1, '1, 32'h0, {what, ": STATUS"});
    expect_reg(4'd2, '1, 32'h0, {what, ": FLAGS"});
    expect_reg(4'd3, '1, 32'h0, {what, ": SHOTS"});
    expect_reg(4'd4, '1, 32'h0, {what, ": DISCARDS"});
    expect_reg(4'd5, '1, 32'h0, {what, ": LAST_CYCLES"});
    expect_reg(4'd6, '1, 32'h0, {what, ": MAX_CYCLES"});
    expect_reg(4'd7, '1, 32'h0, {what, ": LAST_RESULT"});
  endtask

  task automatic test_resets();
    shot sh;

    item("res_valid_at_power_up");
    if (power_up_valid !== 1'b0) fail($sformatf("res_valid %b before the first clock edge", power_up_valid));

    item("reset_mid_ingest");
    for (int cut = 1; cut < 14; cut += 4) begin
      sh = dense_shot(10, 20, 40, "cut in ingest");
      sh.tag = next_tag;
      for (int i = 0; i < cut; i++) send_beat(sh.beat(i));
      reg_write_word(4'd0, 32'h0040_0000);
      apply_reset();
      expect_reset_registers("reset in ingest");
      send_shot(dense_shot(3, 20, 40, "after reset in ingest"));
    end

    item("reset_mid_decode");
    for (int i = 0; i < 8; i++) begin
      sh = dense_shot(2 + i, 30, 60, "cut in decode");
      send_shot(sh, 0);
      if (i == 3) begin
        res_ready = 0;
        send_beat(round_beat(next_tag, 0, '0));
        send_beat(round_beat(next_tag, 1, '0));
      end
      idle(i * 150 + $urandom_range(0, 100));
      apply_reset();
      res_ready = 1;
      expect_reset_registers("reset in decode");
      send_shot(sh);
    end

    item("access_first_cycle");
    rst_n = 0;
    idle(8);
    model.reset();
    readout_decodes = 0;
    next_tag = 3'd0;
    rst_n = 1;
    idle(2);
    sh = dense_shot(4, 10, 30, "first beat after reset");
    sh.tag = next_tag;
    next_tag++;
    reg_write = 0;
    reg_addr = 4'd0;
    reg_req = 1;
    send_beat(sh.beat(0));
    while (!reg_ack) @(posedge clk);
    if (reg_rdata !== 32'h0100_0001) fail($sformatf("CTRL reads %08h in the first access after reset", reg_rdata));
    reg_req = 0;
    for (int i = 1; i < sh.beats(); i++) send_beat(sh.beat(i));
    drain();
    expect_reg(4'd3, '1, 32'd1, "SHOTS after the first shot");

    // The reset pin falls in the low phase of clk, so the port checks at the
    // rising edges never see it high with a result waiting. The output is
    // read 50 ps before the next rising edge.
    item("res_valid_falls_with_reset");
    reg_write_word(4'd0, 32'h0000_0001);
    res_ready = 0;
    send_beat(readout_beat(3'd1, 0, '0));
    send_beat(readout_beat(3'd2, 0, '0));
    idle(20);
    @(negedge clk);
    if (res_valid !== 1'b1) fail("no error result waiting before the reset");
    rst_n = 0;
    res_ready = 1;
    #(period_ns / 2.0 - 0.05);
    if (res_valid !== 1'b0) fail($sformatf("res_valid %b after rst_n fell, before the next clock edge", res_valid));
    apply_reset();
  endtask

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    logic [31:0] params;
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    model_only = $test$plusargs("model_only");
    void'($value$plusargs("gap=%d", beat_gap));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    rst_n = 0;
    repeat (10) @(posedge clk);
    rst_n = 1;
    repeat (4) @(posedge clk);

    reg_read(4'd8, params);
    if (params[7:0] >= 8'd64 && params[7:0] <= 8'd96) model.dec.entries = params[7:0];
    else fail($sformatf("PARAMS reads %08h", params));

    case (test_name)
      "decode":    test_decode(120);
      "clusters":  test_clusters();
      "long":      test_long();
      "protocol":  begin
        test_protocol();
        test_queue();
      end
      "registers": test_registers();
      "workload":  test_workload();
      "latency":   test_latency();
      "random":    test_random(80);
      "dense":     begin
        test_dense(60);
        test_patterns();
        test_budget(24);
      end
      "resets":    test_resets();
      "budget":    test_budget(24);
      default:     fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    $display("test %s: %0d results checked against the model, %0d fault patterns checked for their logical effect",
             test_name, checked, known_checked);
    $write("items:");
    foreach (items[i]) $write(" %s", items[i]);
    $display("");
    if (checked == 0 && !model_only) fail("no result was checked");
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
