`timescale 1ns/1ps

module ldec_tile_tb;
  import ldec_model_pkg::*;
  import ldec_bench_pkg::*;

  // ---------------------------------------------------------------------------
  // DUT
  // ---------------------------------------------------------------------------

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

  ldec_tile dut (
    .clk, .rst_n,
    .in_valid, .in_ready, .in_data,
    .res_valid, .res_ready, .res_data,
    .reg_req, .reg_write, .reg_addr, .reg_wdata, .reg_ack, .reg_rdata,
    .scan_en, .scan_in, .scan_out
  );

  // ---------------------------------------------------------------------------
  // CLOCK, WATCHDOG, BOOKKEEPING
  // ---------------------------------------------------------------------------

  real    period_ns = 1.142;
  real    drive_ns = 0.2;        // inputs change this long after the rising edge
  longint cycle = 0;
  int     errors = 0;
  int     checked = 0;
  string  test_name = "decode";
  string  items [$];

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    drive_ns = period_ns / 5.0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  always @(posedge clk) cycle <= cycle + 1;

  // Watchdog in cycles, so a slow clock does not shorten it.
  initial begin
    longint limit = 400_000;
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
  bit        trace = $test$plusargs("trace");
  int        beat_gap = 0;         // idle cycles after each beat
  realtime   readout_time = 0;
  bit        readout_decodes = 0;
  longint    worst_readout = 0;
  longint    last_latency = -1;
  logic [2:0] next_tag = 3'd0;
  int        known_checked = 0;
  shot       sent [$];

  always @(posedge clk) begin
    if (rst_n && res_valid && res_ready) begin
      logic [15:0] expected;
      bit decoded = 0;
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
          last_latency = longint'(($realtime - readout_time) / period_ns + 0.5);
          if (last_latency > worst_readout) worst_readout = last_latency;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // DRIVERS
  // ---------------------------------------------------------------------------

  task automatic send_beat(logic [47:0] beat);
    in_valid <= #(drive_ns) 1;
    in_data <= #(drive_ns) beat;
    @(posedge clk);
    if (!in_ready) fail("in_ready low out of reset");
    model.beat(beat);
    if (model.decoding && beat[47:46] == 2'd1 && beat[42:41] == 2'd2 && !readout_decodes) begin
      readout_time = $realtime;
      readout_decodes = 1;
    end
    in_valid <= #(drive_ns) 0;
    if (beat_gap != 0) idle(beat_gap);
  endtask

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // wait until every expected result has been taken
  bit model_only = 0;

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
    reg_write <= #(drive_ns) write;
    reg_addr <= #(drive_ns) addr;
    reg_wdata <= #(drive_ns) wdata;
    @(posedge clk);
    reg_req <= #(drive_ns) 1;
    do begin
      @(posedge clk);
      waited++;
    end while (!reg_ack && waited < 100);
    if (!reg_ack) fail($sformatf("no reg_ack for address %0d", addr));
    rdata = reg_rdata;
    reg_req <= #(drive_ns) 0;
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
    rst_n <= #(drive_ns) 0;
    in_valid <= #(drive_ns) 0;
    reg_req <= #(drive_ns) 0;
    repeat (cycles) @(posedge clk);
    rst_n <= #(drive_ns) 1;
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
      in_valid <= #(drive_ns) 1;
      in_data <= #(drive_ns) sh.beat(i);
      @(posedge clk);
      in_valid <= #(drive_ns) 0;
    end
    idle(50);
    if (res_valid) fail("a disabled tile returned a result");
    expect_reg(4'd4, '1, discards + sh.beats(), "DISCARDS while disabled");
    reg_write_word(4'd0, 32'h0100_0001);
    known_shot(random_shot(2, 1, 0, "enabled again"));

    item("result_backpressure");
    res_ready <= #(drive_ns) 0;
    sh = random_shot(2, 2, 0, "held");
    send_shot(sh, 0);
    idle(3000);
    if (!res_valid) fail("result not presented");
    held = res_data;
    repeat (5) begin
      @(posedge clk);
      if (!res_valid || res_data !== held) fail("result not held");
    end
    res_ready <= #(drive_ns) 1;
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

  task automatic test_latency();
    item("zero_round_latency");
    for (int i = 0; i < 3; i++) begin
      shot sh = new(0, "zero rounds, no events");
      sh.build();
      send_shot(sh);
      $display("zero-round readout to result: %0d cycles", last_latency);
    end
    $display("FIGURE zero_round_cycles %0d", last_latency);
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

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------

  initial begin
    int seed = 1;
    logic [31:0] params;
    void'($value$plusargs("test=%s", test_name));
    model_only = $test$plusargs("model_only");
    void'($value$plusargs("gap=%d", beat_gap));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    rst_n = 0;
    repeat (10) @(posedge clk);
    rst_n <= #(drive_ns) 1;
    repeat (4) @(posedge clk);

    reg_read(4'd8, params);
    if (params[7:0] >= 8'd64 && params[7:0] <= 8'd96) model.dec.entries = params[7:0];
    else fail($sformatf("PARAMS reads %08h", params));

    case (test_name)
      "decode":    test_decode(120);
      "clusters":  test_clusters();
      "long":      test_long();
      "protocol":  test_protocol();
      "registers": test_registers();
      "workload":  test_workload();
      "latency":   test_latency();
      "random":    test_random(80);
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
