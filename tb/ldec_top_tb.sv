`timescale 1ns/1ps

module ldec_top_tb;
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

  real period_ns = period_arg();
  real drive_ns = period_arg() / 5.0;

  logic        clk = 0;
  logic        axi_clk = 0;
  logic        rst_n = 0;
  logic        axi_rst_n = 0;
  logic [11:0] s_axi_awaddr = '0;
  logic        s_axi_awvalid = 0;
  wire         s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0]  s_axi_wstrb = 4'hF;
  logic        s_axi_wvalid = 0;
  wire         s_axi_wready;
  wire  [1:0]  s_axi_bresp;
  wire         s_axi_bvalid;
  logic        s_axi_bready = 0;
  logic [11:0] s_axi_araddr = '0;
  logic        s_axi_arvalid = 0;
  wire         s_axi_arready;
  wire  [31:0] s_axi_rdata;
  wire  [1:0]  s_axi_rresp;
  wire         s_axi_rvalid;
  logic        s_axi_rready = 0;
  wire         res_valid;
  logic        res_ready = 1;
  wire  [18:0] res_data;
  logic        scan_en = 0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  // The tests set the inputs at a rising edge and the pins follow a fifth of
  // a clk period later. An input that changed in the time step of the edge
  // would be taken one cycle early by every flop whose clock arrives through
  // buffers or clock gates, but not by the bench. The delay sits on continuous
  // assignments because Verilator holds a process for the whole delay of a
  // delayed nonblocking assignment.
  wire         rst_n_pin;
  wire         axi_rst_n_pin;
  wire  [11:0] s_axi_awaddr_pin;
  wire         s_axi_awvalid_pin;
  wire  [31:0] s_axi_wdata_pin;
  wire  [3:0]  s_axi_wstrb_pin;
  wire         s_axi_wvalid_pin;
  wire         s_axi_bready_pin;
  wire  [11:0] s_axi_araddr_pin;
  wire         s_axi_arvalid_pin;
  wire         s_axi_rready_pin;
  wire         res_ready_pin;
  wire         scan_en_pin;
  wire  [15:0] scan_in_pin;

  assign #(drive_ns) rst_n_pin         = rst_n;
  assign #(drive_ns) axi_rst_n_pin     = axi_rst_n;
  assign #(drive_ns) s_axi_awaddr_pin  = s_axi_awaddr;
  assign #(drive_ns) s_axi_awvalid_pin = s_axi_awvalid;
  assign #(drive_ns) s_axi_wdata_pin   = s_axi_wdata;
  assign #(drive_ns) s_axi_wstrb_pin   = s_axi_wstrb;
  assign #(drive_ns) s_axi_wvalid_pin  = s_axi_wvalid;
  assign #(drive_ns) s_axi_bready_pin  = s_axi_bready;
  assign #(drive_ns) s_axi_araddr_pin  = s_axi_araddr;
  assign #(drive_ns) s_axi_arvalid_pin = s_axi_arvalid;
  assign #(drive_ns) s_axi_rready_pin  = s_axi_rready;
  assign #(drive_ns) res_ready_pin     = res_ready;
  assign #(drive_ns) scan_en_pin       = scan_en;
  assign #(drive_ns) scan_in_pin       = scan_in;

  ldec_top dut (
    .clk,
    .rst_n         (rst_n_pin),
    .axi_clk,
    .axi_rst_n     (axi_rst_n_pin),
    .s_axi_awaddr  (s_axi_awaddr_pin),
    .s_axi_awvalid (s_axi_awvalid_pin),
    .s_axi_awready,
    .s_axi_wdata   (s_axi_wdata_pin),
    .s_axi_wstrb   (s_axi_wstrb_pin),
    .s_axi_wvalid  (s_axi_wvalid_pin),
    .s_axi_wready,
    .s_axi_bresp, .s_axi_bvalid,
    .s_axi_bready  (s_axi_bready_pin),
    .s_axi_araddr  (s_axi_araddr_pin),
    .s_axi_arvalid (s_axi_arvalid_pin),
    .s_axi_arready,
    .s_axi_rdata, .s_axi_rresp, .s_axi_rvalid,
    .s_axi_rready  (s_axi_rready_pin),
    .res_valid,
    .res_ready     (res_ready_pin),
    .res_data,
    .scan_en       (scan_en_pin),
    .scan_in       (scan_in_pin),
    .scan_out
  );

  // ---------------------------------------------------------------------------
  // CLOCKS, WATCHDOG, BOOKKEEPING
  // ---------------------------------------------------------------------------

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  longint cycle = 0;
  int     errors = 0;
  int     checked = 0;
  string  test_name = "decode";
  string  items [$];

  // axi_clk toggles on every rising edge of clk, so rising edges line up
  initial begin
    phy_period_ns = period_ns;
    forever begin
      #(period_ns / 2.0);
      clk = 1;
      axi_clk = ~axi_clk;
      #(period_ns / 2.0);
      clk = 0;
    end
  end

  always @(posedge clk) cycle <= cycle + 1;

  initial begin
    longint limit = 300_000;
    void'($value$plusargs("watchdog=%d", limit));
    wait (cycle >= limit);
    $display("ERROR: watchdog: test %s still running after %0d cycles", test_name, limit);
    $display("BENCH FAIL");
    $finish;
  end

  function automatic void fail(string message);
    errors++;
    $display("ERROR: %s (cycle %0d)", message, cycle);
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
  // MODELS AND RESULT CHECK
  // ---------------------------------------------------------------------------

  tile_model  model [8];
  logic [2:0] next_tag [8];
  int         readout_mark [8];
  int         mark_count = 0;
  longint     worst_readout = 0;
  longint     last_latency [8];
  int         served [$];
  bit         trace = $test$plusargs("trace");
  shot        sent [8][$];
  int         known_checked = 0;
  int         results_taken = 0;

  initial
    for (int t = 0; t < 8; t++) begin
      model[t] = new();
      next_tag[t] = 3'(t);
      readout_mark[t] = -1;
      last_latency[t] = -1;
    end

  int index_errors = 0;
  int         taken_count [8] = '{default: 0};
  logic [15:0] last_taken [8] = '{default: '0};
  logic [2:0] flags_seen [8] = '{default: '0};

  function automatic bit expects(int t, logic [15:0] word);
    logic [15:0] next;
    if (model[t].results.size() != 0) return model[t].results[0] === word;
    if (!model[t].decoding) return 0;
    next = model[t].decode_result;
    next[7] = model[t].decode_discard;
    return next === word;
  endfunction

  // reset acted
  // Outputs mean nothing until a reset has reached them, because gate-level
  // runs start from random flop values. Three edges with rst_n low cover the
  // reset synchronizer and the registered outputs behind it.
  int core_low_edges = 0;
  int axi_low_edges = 0;
  bit core_reset_acted = 0;
  bit axi_reset_acted = 0;

  always @(posedge clk) begin
    core_low_edges = rst_n_pin === 1'b0 ? core_low_edges + 1 : 0;
    if (core_low_edges >= 3) core_reset_acted = 1;
  end

  always @(posedge axi_clk) begin
    axi_low_edges = axi_rst_n_pin === 1'b0 ? axi_low_edges + 1 : 0;
    if (axi_low_edges >= 3) axi_reset_acted = 1;
  end

  always @(posedge clk) begin
    if (core_reset_acted && res_valid && res_ready_pin) begin
      int t;
      logic [15:0] expected;
      bit decoded;
      t = res_data[18:16];
      decoded = 0;
      results_taken++;
      // a result under the wrong tile index is reported once and then
      // matched to the tile that expects it, so the run can go on
      if (!expects(t, res_data[15:0]))
        for (int u = 0; u < 8; u++)
          if (u != t && expects(u, res_data[15:0])) begin
            index_errors++;
            if (index_errors == 1) fail($sformatf("result %04h carries tile index %0d, expected from tile %0d", res_data[15:0], t, u));
            t = u;
            break;
          end
      served.push_back(t);
      taken_count[t]++;
      last_taken[t] = res_data[15:0];
      flags_seen[t] |= {res_data[7], res_data[2], res_data[3]};
      if (trace) $display("result tile %0d %04h at cycle %0d", t, res_data[15:0], cycle);
      if (model[t].results.size() == 0 && model[t].decoding) begin
        model[t].decode_end();
        decoded = 1;
      end
      if (model[t].results.size() == 0) begin
        fail($sformatf("unexpected result %04h from tile %0d", res_data[15:0], t));
      end else begin
        expected = model[t].results.pop_front();
        checked++;
        if (res_data[15:0] !== expected) begin
          fail($sformatf("tile %0d result %04h, model %04h (logical %0d/%0d raw %0d/%0d ovf %0d/%0d err %0d/%0d tag %0d/%0d disc %0d/%0d seeds %0d/%0d)",
                         t, res_data[15:0], expected, res_data[0], expected[0], res_data[1], expected[1],
                         res_data[2], expected[2], res_data[3], expected[3], res_data[6:4], expected[6:4],
                         res_data[7], expected[7], res_data[15:8], expected[15:8]));
          for (int i = sent[t].size() - 1; i >= 0; i--)
            if (sent[t][i].tag == res_data[6:4]) begin
              $display("  shot %s", sent[t][i].describe());
              break;
            end
        end
        if (decoded && readout_mark[t] >= 0 && mark_time.exists(readout_mark[t])) begin
          last_latency[t] = longint'(($realtime - mark_time[readout_mark[t]]) / period_ns + 0.5);
          if (last_latency[t] > worst_readout) worst_readout = last_latency[t];
          readout_mark[t] = -1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // OUTPUT MONITORS
  // ---------------------------------------------------------------------------

  // result held until taken
  bit          res_held = 0;
  logic [18:0] res_prev;

  always @(posedge clk) begin
    if (res_held && core_reset_acted && rst_n_pin && (res_valid !== 1'b1 || res_data !== res_prev))
      fail($sformatf("result %05h changed to %05h (valid %b) before it was taken", res_prev, res_data, res_valid));
    res_held = rst_n_pin && res_valid === 1'b1 && !res_ready_pin;
    res_prev = res_data;
  end

  // AXI responses held until taken, and only for an accepted request
  int          reads_open = 0;
  int          writes_open = 0;
  bit          read_held = 0;
  bit          write_held = 0;
  logic [33:0] read_prev;
  logic [1:0]  write_prev;

  always @(posedge axi_clk) begin
    if (!axi_rst_n_pin || !axi_reset_acted) begin
      reads_open = 0;
      writes_open = 0;
      read_held = 0;
      write_held = 0;
    end else begin
      if (read_held && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== read_prev))
        fail("AXI read response changed before it was taken");
      if (write_held && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== write_prev))
        fail("AXI write response changed before it was taken");
      if (s_axi_rvalid !== 1'b0 && reads_open == 0) fail("RVALID with no read open");
      if (s_axi_bvalid !== 1'b0 && writes_open == 0) fail("BVALID with no write open");
      if (s_axi_arvalid_pin && s_axi_arready) reads_open++;
      if (s_axi_awvalid_pin && s_axi_awready) writes_open++;
      if (s_axi_rvalid && s_axi_rready_pin) reads_open--;
      if (s_axi_bvalid && s_axi_bready_pin) writes_open--;
      read_held = s_axi_rvalid === 1'b1 && !s_axi_rready_pin;
      write_held = s_axi_bvalid === 1'b1 && !s_axi_bready_pin;
      read_prev = {s_axi_rresp, s_axi_rdata};
      write_prev = s_axi_bresp;
    end
  end

  // ---------------------------------------------------------------------------
  // LINK DRIVERS
  // ---------------------------------------------------------------------------

  task automatic idle(int cycles);
    repeat (cycles) @(posedge clk);
  endtask

  // queue one beat for tile t; the model takes it unless the frame is spoilt
  function automatic void queue_beat(int t, logic [47:0] beat, bit last_readout = 0, int corrupt = 0);
    int mark = -1;
    if (last_readout) begin
      mark = mark_count++;
      readout_mark[t] = mark;
    end
    push_frame(3'(t), beat, mark, corrupt);
    if (corrupt == 0) model[t].beat(beat);
  endfunction

  function automatic void queue_shot(int t, shot sh);
    sh.tag = next_tag[t];
    next_tag[t] = next_tag[t] + 1;
    sent[t].push_back(sh);
    if (sent[t].size() > 8) void'(sent[t].pop_front());
    for (int i = 0; i < sh.beats(); i++) queue_beat(t, sh.beat(i), i == sh.beats() - 1);
  endfunction

  // several shots interleaved beat by beat, tile t taking list[t]
  function automatic void queue_interleaved(shot list [8], bit active [8]);
    int longest = 0;
    for (int t = 0; t < 8; t++)
      if (active[t]) begin
        list[t].tag = next_tag[t];
        next_tag[t] = next_tag[t] + 1;
        sent[t].push_back(list[t]);
        if (list[t].beats() > longest) longest = list[t].beats();
      end
    for (int i = 0; i < longest; i++)
      for (int t = 0; t < 8; t++)
        if (active[t] && i < list[t].beats())
          queue_beat(t, list[t].beat(i), i == list[t].beats() - 1);
  endfunction

  task automatic wait_sent(int limit = 20000);
    int waited = 0;
    while (phy_words.size() != 0 && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    idle(12);
  endtask

  task automatic drain(int limit = 30000);
    int waited = 0;
    bit busy = 1;
    wait_sent();
    while (busy && waited < limit) begin
      busy = 0;
      for (int t = 0; t < 8; t++)
        if (model[t].decoding || model[t].results.size() != 0) busy = 1;
      @(posedge clk);
      waited++;
    end
    if (busy) begin
      fail("results missing after drain");
      for (int t = 0; t < 8; t++) begin
        model[t].decode_end();
        model[t].results.delete();
      end
    end
    @(posedge clk);
  endtask

  // check a decoded shot against its known logical effect
  function automatic void check_known(int t, shot sh);
    decode_t d = model[t].last_decode;
    if (!model[t].decoding || model[t].decode_tag != sh.tag || d.overflow || sh.weight() > 4) return;
    known_checked++;
    if ((raw_outcome(sh.data) ^ d.correction) != sh.flip || d.unresolved)
      fail($sformatf("model decodes %s wrongly", sh.describe()));
  endfunction

  // ---------------------------------------------------------------------------
  // AXI DRIVERS
  // ---------------------------------------------------------------------------

  task automatic axi_write(logic [11:0] addr, logic [31:0] data, output logic [1:0] resp,
                           input logic [3:0] strobe = 4'hF);
    int waited = 0;
    bit aw_done = 0, w_done = 0;
    s_axi_awaddr <= addr;
    s_axi_awvalid <= 1;
    s_axi_wdata <= data;
    s_axi_wstrb <= strobe;
    s_axi_wvalid <= 1;
    s_axi_bready <= 1;
    do begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_awready) begin aw_done = 1; s_axi_awvalid <= 0; end
      if (s_axi_wready) begin w_done = 1; s_axi_wvalid <= 0; end
    end while (!(aw_done && w_done) && waited < 200 && axi_rst_n);
    while (!s_axi_bvalid && waited < 400 && axi_rst_n) begin
      @(posedge axi_clk);
      waited++;
    end
    resp = s_axi_bresp;
    if (!axi_rst_n) resp = 2'bxx;
    else if (!s_axi_bvalid) begin
      fail($sformatf("AXI write to %03h not answered", addr));
      resp = 2'bxx;
    end
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_wstrb <= 4'hF;
    @(posedge axi_clk);
    s_axi_bready <= 0;
  endtask

  task automatic axi_read(logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp);
    int waited = 0;
    s_axi_araddr <= addr;
    s_axi_arvalid <= 1;
    s_axi_rready <= 1;
    do begin
      @(posedge axi_clk);
      waited++;
    end while (!s_axi_arready && waited < 200 && axi_rst_n);
    s_axi_arvalid <= 0;
    while (!s_axi_rvalid && waited < 400 && axi_rst_n) begin
      @(posedge axi_clk);
      waited++;
    end
    data = s_axi_rdata;
    resp = s_axi_rresp;
    if (!axi_rst_n) resp = 2'bxx;
    else if (!s_axi_rvalid) begin
      fail($sformatf("AXI read of %03h not answered", addr));
      resp = 2'bxx;
    end
    @(posedge axi_clk);
    s_axi_rready <= 0;
  endtask

  task automatic write_reg(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [1:0] resp;
    axi_write(addr, data, resp, strobe);
    if (resp !== OKAY) fail($sformatf("write to %03h answered %0d", addr, resp));
  endtask

  task automatic read_reg(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    axi_read(addr, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %03h answered %0d", addr, resp));
  endtask

  task automatic expect_reg(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    read_reg(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  // The tile ports carry no status, so the top's copies of the tiles'
  // decoding and sticky bits may lag; they must settle within the limit.
  task automatic poll_reg(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, int limit, string what);
    logic [31:0] data;
    longint start = cycle;
    do read_reg(addr, data);
    while ((data & mask) !== (value & mask) && cycle - start < limit);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %03h reads %08h after %0d cycles, expected %08h under mask %08h",
                     what, addr, data, limit, value, mask));
    else if (trace) $display("%s after %0d cycles", what, cycle - start);
  endtask

  function automatic logic [11:0] tile_addr(int t, int a);
    return 12'(12'h100 + 12'h40 * t + 4 * a);
  endfunction

  // ---------------------------------------------------------------------------
  // RESETS AND LINK SET-UP
  // ---------------------------------------------------------------------------

  function automatic void forget_traffic();
    phy_words.delete();
    phy_marks.delete();
    frames_since_idle = 0;
    for (int t = 0; t < 8; t++) begin
      model[t].reset();
      next_tag[t] = 3'(t);
      readout_mark[t] = -1;
    end
  endfunction

  // wait for both lanes locked and deskewed; a frame with a bad header
  // passes first so that deskew has seen a start on both lanes
  task automatic link_up(int limit = 3000);
    logic [31:0] status;
    int tries = 0;
    push_idles(12);
    push_frame(3'd0, '0, -1, 4);
    push_idles(4);
    wait_sent();
    do begin
      read_reg(12'h008, status);
      tries++;
      if (status[11:9] != 3'b111) begin
        push_frame(3'd0, '0, -1, 4);
        push_idles(4);
        wait_sent();
      end
    end while (status[11:9] != 3'b111 && tries < 20);
    if (status[11:9] != 3'b111) fail($sformatf("link not up, STATUS %08h", status));
  endtask

  // A lane three symbols late must also be bit aligned, or its starts come
  // more than three symbols after the other lane's.
  function automatic void legal_link();
    for (int l = 0; l < 2; l++)
      if (phy_skew[l] == 3) phy_offset[l] = 0;
  endfunction

  task automatic reset_both(int core_cycles = 10, int axi_cycles = 5);
    rst_n <= 0;
    axi_rst_n <= 0;
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_arvalid <= 0;
    forget_traffic();
    fork
      begin repeat (core_cycles) @(posedge clk); rst_n <= 1; end
      begin repeat (axi_cycles) @(posedge axi_clk); axi_rst_n <= 1; end
    join
    forget_traffic();
    idle(6);
  endtask

  // ---------------------------------------------------------------------------
  // TESTS
  // ---------------------------------------------------------------------------

  task automatic test_decode(int waves);
    item("weights_all_tiles");
    for (int w = 0; w < waves; w++) begin
      shot list [8];
      bit active [8];
      for (int t = 0; t < 8; t++) begin
        int n = $urandom_range(0, 10);
        int weight = $urandom_range(1, 4);
        active[t] = 1;
        list[t] = ($urandom_range(0, 1)) ? local_shot(n, weight, $urandom_range(0, 1), "packed")
                                         : random_shot(n, weight, $urandom_range(0, 1), "random");
      end
      queue_interleaved(list, active);
      for (int t = 0; t < 8; t++) check_known(t, list[t]);
      drain();
    end

    item("round_robin_collection");
    begin
      shot list [8];
      bit active [8];
      int first;
      res_ready <= 0;
      for (int t = 0; t < 8; t++) begin
        active[t] = 1;
        list[t] = random_shot(1, 1, 0, "round robin");
      end
      queue_interleaved(list, active);
      wait_sent();
      idle(2000);
      served.delete();
      res_ready <= 1;
      drain();
      if (served.size() != 8) fail($sformatf("%0d results after the hold", served.size()));
      else
        for (int i = 1; i < 8; i++)
          if (served[i] != (served[i - 1] + 1) % 8)
            fail($sformatf("results served in order %0d then %0d", served[i - 1], served[i]));
    end
  endtask

  task automatic test_workload();
    shot list [8];
    bit active [8];
    item("workload");
    for (int wave = 0; wave < 2; wave++) begin
      list[0] = time_chain(63, 4, 2, "time chain, centre check");
      list[1] = time_chain(63, 3, 2, "time chain, column 3");
      list[2] = new(127, "chain over the full window");
      for (int t = 0; t < 127; t += 2) list[2].add_event_step(4, 2 + wave, t);
      list[2].build();
      list[3] = new(31, "two parallel chains");
      for (int t = 0; t < 31; t++) begin
        list[3].add_event_step(3, 2, t);
        list[3].add_event_step(4, 2, t);
      end
      list[3].build();
      for (int cap = 64; cap > 40; cap--) begin
        list[4] = centre_block(13, cap, "centre block");
        if (count_events(list[4]) == 64) break;
      end
      list[5] = new(127, "full window, spread");
      for (int t = 0; t < 126; t += 4) list[5].add_m(3 + wave, t % 5, t);
      list[5].build();
      list[6] = many_events(64, "64 events in one layer pair");
      for (int last = 63; last > 40; last--) begin
        list[7] = new(63, "zigzag over the centre columns");
        for (int t = 0; t < last; t++) list[7].add_event_step(3 + (t % 2), (t / 2) % 5, t);
        list[7].build();
        if (count_events(list[7]) == 64) break;
      end
      for (int t = 0; t < 8; t++) active[t] = 1;
      queue_interleaved(list, active);
      drain();
      for (int t = 0; t < 8; t++)
        $display("workload wave %0d tile %0d: %s, %0d events, readout to result %0d cycles",
                 wave, t, list[t].name, count_events(list[t]), last_latency[t]);
    end
    $display("FIGURE readout_cycles %0d", worst_readout);
    if (worst_readout > 6100) fail($sformatf("readout to result %0d cycles", worst_readout));
  endtask

  task automatic test_latency();
    item("phy_to_ingest_latency");
    for (int t = 0; t < 8; t++) begin
      shot sh = new(0, "zero rounds");
      sh.build();
      queue_shot(t, sh);
      drain();
      $display("tile %0d: W3 of the zero-round readout to result %0d cycles", t, last_latency[t]);
      if (last_latency[t] < 7 || last_latency[t] > last_latency[0] + 8 || last_latency[t] + 8 < last_latency[0])
        fail("zero-round latency out of range or spread over more than 8 cycles between tiles");
    end
    $display("FIGURE zero_round_cycles %0d", last_latency[0]);
  endtask

  // A beat that reaches a tile's ingest register in the cycle in which its
  // decode ends, as in the tile bench, for every tile. The link takes every
  // beat through the same seven cycles, so the beat's W3 follows the last
  // readout's W3 by the decode time that LAST_CYCLES gave for the same
  // event-free shot, less one. kind 0 is a beat of the decoding shot, kind
  // 1 the first beat of shot b, kind 2 the same after a beat of a third tag
  // has become the pending tag.
  task automatic beat_at_end(int t, int span, int kind, shot b);
    shot sh = new(2, "decoding at the end");
    int readout, late, first;
    logic [47:0] beat;
    logic [31:0] data;
    sh.build();
    write_reg(tile_addr(t, 2), 32'hF);
    queue_shot(t, sh);
    readout = readout_mark[t];
    first = phy_words.size() - ((frames_since_idle == 0) ? 2 : 1);
    if (kind == 2) begin
      push_idles(span / 2);
      queue_beat(t, round_beat(b.tag - 1, 0, '0));
    end
    push_idles(first + span - 4 - phy_words.size());
    beat = (kind == 0) ? sh.beat(sh.n) : b.beat(0);
    late = mark_count++;
    push_frame(3'(t), beat, late);
    model[t].beat(beat);
    drain();

    read_reg(tile_addr(t, 5), data);
    if (data != span || !mark_time.exists(late) || !mark_time.exists(readout) ||
        longint'((mark_time[late] - mark_time[readout]) / period_ns) != span - 1)
      fail($sformatf("tile %0d: the beat missed the end cycle (LAST_CYCLES %0d, expected %0d)", t, data, span));
    if (kind == 0) begin
      expect_reg(tile_addr(t, 1), 32'h7, 32'h0, $sformatf("tile %0d STATUS after an own beat at the end", t));
    end else begin
      expect_reg(tile_addr(t, 1), 32'h77, {25'd0, b.tag, 4'b0010}, $sformatf("tile %0d STATUS of the shot opened at the end", t));
      expect_reg(tile_addr(t, 2), 32'h8, {28'd0, kind == 2, 3'd0}, $sformatf("tile %0d lost shot flag", t));
      for (int i = 1; i < b.beats(); i++) queue_beat(t, b.beat(i), i == b.beats() - 1);
      drain();
    end
  endtask

  task automatic test_decode_end();
    logic [31:0] span;
    item("beat_at_decode_end_all_tiles");
    for (int t = 0; t < 8; t++) begin
      shot a = new(2, "end cycle timing");
      a.build();
      queue_shot(t, a);
      drain();
      read_reg(tile_addr(t, 5), span);
      for (int kind = 0; kind < 3; kind++) begin
        shot b = random_shot(3, 1, 0, "opened at the end");
        if (kind != 0) begin
          b.tag = next_tag[t] + 2;
          next_tag[t] = next_tag[t] + 3;
          sent[t].push_back(b);
        end
        beat_at_end(t, span, kind, b);
      end
    end
  endtask

  task automatic test_crc();
    logic [31:0] crc_before, crc_after;
    item("crc_on_each_readout_beat");
    for (int bad = 0; bad < 3; bad++)
      for (int corrupt = 1; corrupt <= 3; corrupt++) begin
        int t = (bad * 3 + corrupt) % 8;
        shot sh = random_shot(3, 2, 0, "crc");
        read_reg(12'h014, crc_before);
        sh.tag = next_tag[t];
        next_tag[t]++;
        sent[t].push_back(sh);
        for (int i = 0; i < sh.beats(); i++)
          queue_beat(t, sh.beat(i), i == sh.beats() - 1, (i == sh.n + bad) ? corrupt : 0);
        wait_sent();
        if (bad == 2) begin
          // the readout never ends: the next shot's tag closes it
          shot closer = random_shot(2, 1, 0, "closer");
          queue_shot(t, closer);
        end
        drain();
        read_reg(12'h014, crc_after);
        if (crc_after != crc_before + 1) fail($sformatf("CRC_ERRORS went from %0d to %0d", crc_before, crc_after));
      end
    item("header_error");
    begin
      shot sh = random_shot(2, 1, 0, "header");
      sh.tag = next_tag[5];
      next_tag[5]++;
      for (int i = 0; i < sh.beats(); i++) queue_beat(5, sh.beat(i), i == sh.beats() - 1, (i == 0) ? 4 : 0);
      drain();
    end
    item("round_beat_crc");
    begin
      shot sh = random_shot(5, 1, 0, "round lost to CRC");
      sh.tag = next_tag[6];
      next_tag[6]++;
      for (int i = 0; i < sh.beats(); i++) queue_beat(6, sh.beat(i), i == sh.beats() - 1, (i == 2) ? 2 : 0);
      drain();
    end
  endtask

  task automatic check_after_link(string what);
    shot list [8];
    bit active [8];
    for (int t = 0; t < 8; t++) begin
      active[t] = (t % 3 == 0) || (t == 7);
      list[t] = random_shot($urandom_range(1, 4), 2, $urandom_range(0, 1), what);
    end
    queue_interleaved(list, active);
    drain();
  endtask

  task automatic test_link();
    logic [31:0] losses, now, status;

    item("offsets");
    for (int i = 0; i < 4; i++) begin
      phy_lock = '{0, 0};
      idle(8);
      phy_offset[0] = $urandom_range(0, 15);
      phy_offset[1] = $urandom_range(0, 15);
      legal_link();
      phy_lock = '{1, 1};
      link_up();
      check_after_link($sformatf("offsets %0d %0d", phy_offset[0], phy_offset[1]));
    end

    item("deskew_each_value");
    for (int lane = 0; lane < 2; lane++)
      for (int skew = 0; skew <= 3; skew++) begin
        phy_lock = '{0, 0};
        idle(8);
        phy_skew[lane] = skew;
        phy_skew[1 - lane] = 0;
        legal_link();
        phy_lock = '{1, 1};
        link_up();
        check_after_link($sformatf("skew %0d on lane %0d", skew, lane));
      end
    phy_skew = '{0, 0};

    item("alignment_lost_lock_pin");
    read_reg(12'h018, losses);
    phy_lock[1] = 0;
    idle(10);
    read_reg(12'h008, status);
    if (status[10]) fail("lane 1 still locked with PHY lock low");
    phy_lock[1] = 1;
    link_up();
    read_reg(12'h018, now);
    if (now != losses + 1) fail($sformatf("ALIGN_LOSSES %0d after one loss from %0d", now, losses));
    check_after_link("after lock pin");

    item("alignment_lost_lane_ok");
    losses = now;
    phy_lane_ok[0] = 0;
    idle(10);
    phy_lane_ok[0] = 1;
    link_up();
    read_reg(12'h018, now);
    if (now != losses + 1) fail($sformatf("ALIGN_LOSSES %0d after lane_ok low from %0d", now, losses));
    check_after_link("after lane_ok");

    item("alignment_lost_no_idles");
    losses = now;
    phy_stuck = 1;
    idle(100);
    phy_stuck = 0;
    link_up();
    read_reg(12'h018, now);
    if (now != losses + 2) fail($sformatf("ALIGN_LOSSES %0d after both lanes lost K, from %0d", now, losses));
    check_after_link("after stuck lanes");

    item("invert_and_phy_ctrl");
    expect_reg(12'h00C, 32'h3F, 32'h03, "PHY_CTRL reset");
    phy_line_invert = '{1, 1};
    idle(100);
    write_reg(12'h00C, 32'h33);
    link_up();
    check_after_link("inverted lines");
    phy_line_invert = '{0, 0};
    write_reg(12'h00C, 32'h03);
    link_up();
    item("rx_reset_and_enable");
    write_reg(12'h00C, 32'h0F);
    idle(20);
    read_reg(12'h008, status);
    if (status[10:9] != 2'b00) fail("lanes locked during rx_reset");
    write_reg(12'h00C, 32'h03);
    link_up();
    write_reg(12'h00C, 32'h01);
    idle(20);
    read_reg(12'h008, status);
    if (status[15:12] != 4'b0101 || status[10]) fail($sformatf("STATUS %08h with lane 1 disabled", status));
    write_reg(12'h00C, 32'h03);
    link_up();
    check_after_link("after rx_reset");
  endtask

  task automatic test_axi();
    logic [31:0] data, frames, results;
    logic [1:0] resp;

    item("top_registers");
    expect_reg(12'h000, '1, 32'h4C44_0100, "ID");
    expect_reg(12'h004, 32'hFF, 32'hFF, "CTRL reset");
    expect_reg(12'h00C, 32'h3F, 32'h03, "PHY_CTRL reset");
    expect_reg(12'h008, 32'h1_FFFF, 32'h0_FE00, "STATUS idle");
    for (int a = 12'h024; a < 12'h100; a += 4) begin
      write_reg(12'(a), 32'hFFFF_FFFF);
      expect_reg(12'(a), '1, 32'h0, "unused address");
    end

    item("tile_registers_through_bridge");
    for (int t = 0; t < 8; t++) begin
      expect_reg(tile_addr(t, 8), 32'hFFFF, {8'd128, 8'(model[t].dec.entries)}, "tile PARAMS");
      write_reg(tile_addr(t, 0), {16'h0100 + 16'(t), 15'd0, 1'b1});
      expect_reg(tile_addr(t, 0), 32'hFFFF_0001, {16'h0100 + 16'(t), 15'd0, 1'b1}, "tile CTRL");
      expect_reg(tile_addr(t, 12), '1, 32'h0, "tile unused");
    end

    item("counters");
    read_reg(12'h010, frames);
    read_reg(12'h01C, results);
    begin
      shot sh = random_shot(3, 2, 1, "counted");
      queue_shot(2, sh);
      drain();
    end
    expect_reg(12'h010, '1, frames + 6, "FRAMES");
    expect_reg(12'h01C, '1, results + 1, "RESULTS");
    expect_reg(tile_addr(2, 3), '1, 32'd1, "tile SHOTS");
    write_reg(12'h020, 32'h1);
    expect_reg(12'h010, '1, 32'h0, "FRAMES cleared");
    expect_reg(12'h014, '1, 32'h0, "CRC_ERRORS cleared");
    expect_reg(12'h018, '1, 32'h0, "ALIGN_LOSSES cleared");
    expect_reg(12'h01C, '1, 32'h0, "RESULTS cleared");

    item("tile_enable_mask");
    write_reg(12'h004, 32'hFB);
    begin
      shot sh = random_shot(2, 1, 0, "masked");
      for (int i = 0; i < sh.beats(); i++) push_frame(3'd2, sh.beat(i));
      wait_sent();
      idle(800);
      if (res_valid) fail("a masked tile returned a result");
    end
    write_reg(12'h004, 32'hFF);
    begin
      shot sh = random_shot(2, 1, 0, "unmasked");
      queue_shot(2, sh);
      drain();
    end

    item("status_decoding_and_error");
    begin
      shot sh = time_chain(63, 4, 2, "long decode");
      queue_shot(4, sh);
      wait_sent();
      poll_reg(12'h008, 32'hFF, 32'h10, 1000, "STATUS tile 4 decoding");
      expect_reg(tile_addr(4, 1), 32'h1, 32'h1, "tile 4 STATUS decoding");
      drain();
      sh = random_shot(2, 1, 0, "left open");
      sh.tag = next_tag[4];
      next_tag[4]++;
      queue_beat(4, sh.beat(0));
      queue_shot(4, random_shot(1, 1, 0, "closer"));
      drain();
      poll_reg(12'h008, 32'h100, 32'h100, 1000, "STATUS sticky error");
      write_reg(tile_addr(4, 2), 32'hF);
      for (int t = 0; t < 8; t++) expect_reg(tile_addr(t, 2), 32'hF, 32'h0, $sformatf("tile %0d FLAGS cleared", t));
      poll_reg(12'h008, 32'h1FF, 32'h0, 1000, "STATUS error cleared, no tile decoding");
    end

    item("write_and_read_same_cycle");
    begin
      logic [1:0] bresp;
      s_axi_awaddr <= 12'h004;
      s_axi_awvalid <= 1;
      s_axi_wdata <= 32'h5A;
      s_axi_wvalid <= 1;
      s_axi_bready <= 1;
      s_axi_araddr <= 12'h004;
      s_axi_arvalid <= 1;
      s_axi_rready <= 1;
      fork
        begin
          int waited = 0;
          bit aw = 0, w = 0;
          do begin
            @(posedge axi_clk);
            waited++;
            if (s_axi_awready) begin aw = 1; s_axi_awvalid <= 0; end
            if (s_axi_wready) begin w = 1; s_axi_wvalid <= 0; end
          end while (!(aw && w) && waited < 100);
          while (!s_axi_bvalid && waited < 200) begin @(posedge axi_clk); waited++; end
          @(posedge axi_clk);
          s_axi_bready <= 0;
        end
        begin
          int waited = 0;
          do begin @(posedge axi_clk); waited++; end while (!s_axi_arready && waited < 100);
          s_axi_arvalid <= 0;
          while (!s_axi_rvalid && waited < 200) begin @(posedge axi_clk); waited++; end
          data = s_axi_rdata;
          @(posedge axi_clk);
          s_axi_rready <= 0;
        end
      join
      if (data[7:0] != 8'h5A) fail($sformatf("read beside a write returned %08h, the write goes first", data));
      write_reg(12'h004, 32'hFF);
    end

    item("both_clk_phases");
    // clk-side events land on either clk edge of an axi_clk cycle
    for (int phase = 0; phase < 2; phase++)
      for (int i = 0; i < 4; i++) begin
        shot sh = random_shot(1, 1, 0, "phase");
        @(posedge axi_clk);
        idle(phase);
        queue_shot(i, sh);
        fork
          drain();
          begin
            for (int k = 0; k < 6; k++) begin
              read_reg(tile_addr(i, 1), data);
              read_reg(12'h008, data);
            end
          end
        join
        expect_reg(tile_addr(i, 7), 32'hFFFF, model[i].decode_result, "tile LAST_RESULT");
      end

    item("write_strobes");
    // top registers take byte 0 under its strobe and nothing else
    write_reg(12'h004, 32'h0000_005A, 4'b1110);
    expect_reg(12'h004, '1, 32'hFF, "CTRL after a write without strobe 0");
    write_reg(12'h004, 32'hFFFF_FF5A, 4'b0001);
    expect_reg(12'h004, '1, 32'h5A, "CTRL after a write of byte 0");
    write_reg(12'h004, 32'hFF);
    write_reg(12'h00C, 32'h0F, 4'b0000);
    expect_reg(12'h00C, '1, 32'h03, "PHY_CTRL after a write without strobes");
    read_reg(12'h010, frames);
    if (frames == 0) fail("no frames counted before the COUNT_CLEAR strobe check");
    write_reg(12'h020, 32'h1, 4'b1110);
    expect_reg(12'h010, '1, frames, "FRAMES after COUNT_CLEAR without strobe 0");

    // tile registers take the whole word, whatever the strobes
    write_reg(tile_addr(3, 0), {16'h0123, 15'd0, 1'b1}, 4'b0001);
    expect_reg(tile_addr(3, 0), '1, {16'h0123, 15'd0, 1'b1}, "tile CTRL after a write of byte 0");
    write_reg(tile_addr(3, 0), {16'h0100, 15'd0, 1'b1}, 4'b0000);
    expect_reg(tile_addr(3, 0), '1, {16'h0100, 15'd0, 1'b1}, "tile CTRL after a write without strobes");
  endtask

  task automatic tile_access_in_flight(int t, int delay_clk, bit core, bit axi, int core_len, int axi_len);
    // start a tile read and assert the resets delay_clk cycles later
    logic [31:0] data;
    logic [1:0] resp;
    fork
      begin
        // an access that the AXI reset cuts is abandoned without an answer
        axi_read(tile_addr(t, 8), data, resp);
        if (!axi && resp !== OKAY && resp !== SLVERR) fail("tile access cut by a core reset not answered");
      end
      begin
        idle(delay_clk);
        if (core) rst_n <= 0;
        if (axi) axi_rst_n <= 0;
        fork
          begin if (core) begin repeat (core_len) @(posedge clk); rst_n <= 1; end end
          begin if (axi) begin repeat (axi_len) @(posedge axi_clk); axi_rst_n <= 1; end end
        join
      end
    join
    s_axi_arvalid <= 0;
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_rready <= 0;
    s_axi_bready <= 0;
    wait (rst_n && axi_rst_n);
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    shot list [8];
    bit active [8];

    item("core_reset_alone");
    write_reg(12'h004, 32'hEF);
    for (int t = 0; t < 8; t++) begin
      active[t] = 1;
      list[t] = random_shot(20, 3, 0, "cut");
    end
    queue_interleaved(list, active);
    idle(200);
    rst_n <= 0;
    idle(1);
    forget_traffic();
    fork
      begin
        axi_read(tile_addr(1, 8), data, resp);
        if (resp !== SLVERR) fail($sformatf("tile access during core reset answered %0d", resp));
      end
      idle(8);
    join
    rst_n <= 1;
    item("access_first_cycle_after_core_reset");
    axi_read(12'h004, data, resp);
    if (resp !== OKAY || data[7:0] != 8'hEF) fail("CTRL lost or refused after a core reset");
    do axi_read(tile_addr(1, 8), data, resp); while (resp === SLVERR);
    if (data[7:0] != 8'(model[1].dec.entries)) fail("tile PARAMS after core reset");
    write_reg(12'h004, 32'hFF);
    link_up();
    check_after_link("after core reset");

    item("axi_reset_alone");
    write_reg(12'h00C, 32'h03);
    write_reg(12'h004, 32'hFE);
    for (int t = 0; t < 8; t++) begin
      active[t] = t != 0;
      list[t] = random_shot(6, 3, 0, "through axi reset");
    end
    queue_interleaved(list, active);
    idle(40);
    @(posedge axi_clk);
    axi_rst_n <= 0;
    repeat (4) @(posedge axi_clk);
    axi_rst_n <= 1;
    item("access_first_cycle_after_axi_reset");
    axi_read(12'h000, data, resp);
    if (resp !== OKAY || data != 32'h4C44_0100) fail("ID after AXI reset");
    expect_reg(12'h004, 32'hFF, 32'hFF, "CTRL after AXI reset");
    expect_reg(12'h00C, 32'h3F, 32'h03, "PHY_CTRL after AXI reset");
    drain();

    item("axi_reset_tile_access_in_flight");
    for (int d = 0; d < 8; d++) begin
      tile_access_in_flight(d % 8, d, 0, 1, 8, 4);
      axi_read(tile_addr(d % 8, 8), data, resp);
      if (resp !== OKAY || data[7:0] != 8'(model[0].dec.entries))
        fail($sformatf("tile access after an abandoned one (delay %0d) answered %0d, %08h", d, resp, data));
    end
    check_after_link("after axi resets");

    item("both_resets_each_phase");
    for (int d = 0; d < 12; d++) begin
      tile_access_in_flight(d % 8, d + $urandom_range(0, 1), 1, 1, 8, 4);
      forget_traffic();
      idle(4);
      axi_read(12'h000, data, resp);
      if (resp !== OKAY || data != 32'h4C44_0100) fail("ID after both resets");
      do axi_read(tile_addr(d % 8, 8), data, resp); while (resp === SLVERR);
      if (resp !== OKAY || data[7:0] != 8'(model[0].dec.entries)) fail($sformatf("tile access after both resets (delay %0d)", d));
    end
    link_up();
    check_after_link("after both resets");
  endtask

  // ---------------------------------------------------------------------------
  // TILE DECODER THROUGH THE TOP
  // ---------------------------------------------------------------------------

  bit     ready_toggle = 0;
  longint max_seen [8];

  always @(posedge clk)
    if (ready_toggle) res_ready <= $urandom_range(0, 2) != 0;

  // one shot per tile, then every tile's registers against what came out
  task automatic tile_wave(shot list [8], bit stall = 0);
    bit active [8];
    logic [31:0] shots_before [8];
    logic [31:0] data;
    int taken_before [8];
    for (int t = 0; t < 8; t++) begin
      active[t] = 1;
      read_reg(tile_addr(t, 3), shots_before[t]);
      write_reg(tile_addr(t, 2), 32'hF);
      flags_seen[t] = '0;
      taken_before[t] = taken_count[t];
    end
    queue_interleaved(list, active);
    ready_toggle = stall;
    drain();
    ready_toggle = 0;
    res_ready <= 1;
    idle(4);
    for (int t = 0; t < 8; t++) begin
      expect_reg(tile_addr(t, 7), 32'hFFFF, {16'd0, last_taken[t]}, $sformatf("tile %0d LAST_RESULT", t));
      expect_reg(tile_addr(t, 3), '1, shots_before[t] + (taken_count[t] - taken_before[t]), $sformatf("tile %0d SHOTS", t));
      expect_reg(tile_addr(t, 2), 32'h7, {29'd0, flags_seen[t]}, $sformatf("tile %0d FLAGS", t));
      read_reg(tile_addr(t, 5), data);
      if (data > max_seen[t]) max_seen[t] = data;
      if (!model[t].last_decode.overflow) begin
        // peeling reads every log record, so the merges bound the time
        int layers = ((list[t].n < 127) ? list[t].n : 127) + 1;
        int least = 2 * layers + 128 * ((layers + 3) / 4) + 235 + model[t].last_decode.merges;
        if (data < least)
          fail($sformatf("tile %0d LAST_CYCLES %0d with %0d merges, at least %0d expected", t, data, model[t].last_decode.merges, least));
      end
    end
  endtask

  task automatic check_max_cycles();
    for (int t = 0; t < 8; t++) begin
      expect_reg(tile_addr(t, 6), '1, 32'(max_seen[t]), $sformatf("tile %0d MAX_CYCLES", t));
      write_reg(tile_addr(t, 6), 32'h0);
      expect_reg(tile_addr(t, 6), '1, 32'h0, $sformatf("tile %0d MAX_CYCLES cleared", t));
      max_seen[t] = 0;
    end
  endtask

  task automatic expect_no_shots();
    for (int t = 0; t < 8; t++) expect_reg(tile_addr(t, 3), '1, 32'h0, $sformatf("tile %0d SHOTS after reset", t));
  endtask

  task automatic test_dense(int waves);
    shot list [8];
    expect_no_shots();
    for (int t = 0; t < 8; t++) begin
      write_reg(tile_addr(t, 6), 32'h0);
      max_seen[t] = 0;
    end

    item("dense_all_tiles");
    for (int w = 0; w < waves; w++) begin
      for (int t = 0; t < 8; t++) begin
        int n = ((w + t) % 8 == 7) ? $urandom_range(13, 40) : $urandom_range(1, 12);
        case ((w + t) % 4)
          0: list[t] = dense_shot(n, 52, 64, "dense");
          1: list[t] = dense_shot(n, 36, 58, "dense");
          2: list[t] = dense_shot(n, 20, 40, "dense");
          default: list[t] = boundary_shot(n, $urandom_range(2, 7), "boundary chains");
        endcase
      end
      tile_wave(list, w % 3 == 2);
    end
    check_max_cycles();

    item("entries_64_and_overflow");
    for (int w = 0; w < 2; w++) begin
      for (int t = 0; t < 8; t++)
        case ((w + t) % 4)
          0: list[t] = many_events(64, "64 events");
          1: list[t] = time_chain(63, t % 8, t % 5, "64-event time chain");
          2: list[t] = many_events(65, "65 events");
          default: list[t] = dense_shot(3, 65, 70, "dense overflow");
        endcase
      tile_wave(list);
    end
    check_max_cycles();
  endtask

  // Fault patterns from long random runs of the tile, each meeting a rare
  // case of the root table or the growth lanes, and the cluster cases of
  // the tile's own tests. Every tile decodes every pattern.
  task automatic test_patterns();
    int            pattern_rounds [$];
    string         pattern_faults [$];
    shot           list [8];
    shot_list_t    roles;
    pattern_list_t late = late_merge_patterns();

    expect_no_shots();
    pattern_rounds = '{3, 5, 6, 2, 11, 5, 11, 4, 3, 8, 13, 10, 11, 9, 6, 5, 10, 10, 7, 9, 5, 9, 5,
                       12, 12, 12, 12, 4, 4, 6, 3, 3, 10, 10, 10, 9};
    pattern_faults = '{
      {"X(r3,c0,t1) M(k0,s3,t2) M(k6,s0,t1) X(r5,c6,t3) M(k4,s2,t2) M(k7,s3,t2) ",
       "X(r3,c1,t0) X(r7,c8,t2) M(k2,s4,t0) M(k3,s2,t1) X(r3,c4,t3) M(k0,s0,t2) ",
       "X(r3,c8,t3) M(k6,s3,t0) X(r7,c6,t1) X(r8,c1,t2) M(k1,s1,t1) X(r5,c1,t3) ",
       "X(r5,c5,t2) X(r6,c0,t3) X(r8,c4,t3) X(r6,c7,t3) X(r1,c4,t3) X(r6,c6,t0) ",
       "X(r2,c1,t2) M(k3,s4,t0) X(r5,c0,t1) X(r1,c5,t0) X(r8,c1,t1) X(r1,c7,t1) ",
       "M(k7,s2,t0) M(k7,s2,t1) M(k6,s1,t0) X(r5,c8,t1) X(r3,c3,t1) M(k1,s1,t1) ",
       "X(r8,c1,t0) X(r6,c8,t0) X(r0,c1,t0) M(k3,s0,t1)"},
      {"X(r3,c3,t2) X(r4,c0,t4) X(r2,c3,t2) X(r2,c2,t5) X(r1,c0,t1) X(r5,c3,t2) ",
       "X(r3,c8,t5) X(r3,c4,t3) M(k0,s3,t1) M(k0,s3,t0) X(r4,c4,t2) X(r5,c6,t5) ",
       "M(k3,s0,t3) X(r2,c7,t5) X(r8,c5,t0) X(r7,c5,t5) M(k1,s2,t0) X(r2,c0,t5) ",
       "X(r0,c3,t2) X(r7,c0,t0) X(r2,c6,t3) X(r1,c3,t3) X(r7,c1,t2) X(r1,c1,t4) ",
       "X(r0,c1,t3) X(r7,c8,t3) M(k5,s4,t0) M(k7,s3,t4) X(r1,c1,t1) X(r8,c5,t5) ",
       "X(r1,c2,t4) M(k0,s0,t4) X(r1,c7,t4) X(r4,c4,t5) X(r6,c2,t5) M(k2,s1,t3) ",
       "X(r8,c5,t0) X(r7,c0,t1) X(r8,c5,t4) M(k7,s0,t4) M(k7,s0,t1)"},
      {"X(r5,c5,t4) M(k7,s2,t2) X(r3,c7,t6) M(k7,s3,t5) X(r7,c4,t3) X(r2,c7,t4) ",
       "M(k4,s1,t2) X(r1,c3,t2) M(k7,s2,t5) M(k7,s0,t2) M(k5,s4,t2) X(r4,c1,t1) ",
       "X(r4,c2,t3) M(k2,s3,t4) X(r2,c6,t5) X(r0,c7,t6) X(r5,c1,t2) M(k4,s0,t5) ",
       "M(k6,s4,t4) M(k7,s0,t3) X(r7,c0,t5) X(r5,c5,t2) X(r1,c6,t4) X(r1,c3,t1) ",
       "X(r4,c5,t4) X(r3,c8,t4) M(k2,s4,t0) X(r4,c6,t6) X(r1,c1,t3) X(r3,c4,t5)"},
      {"M(k7,s1,t1) X(r5,c6,t0) X(r3,c6,t0) X(r8,c6,t2) X(r4,c0,t2) X(r8,c5,t0) ",
       "X(r6,c2,t1) M(k3,s4,t1) X(r1,c7,t0) X(r4,c6,t2) X(r6,c0,t1) X(r5,c6,t0) ",
       "X(r1,c8,t1) X(r8,c4,t0) X(r5,c0,t1) X(r0,c1,t0) X(r6,c6,t2)"},
      "event(k3,s0,t0) event(k7,s2,t4)",
      {"X(r8,c0,t4) X(r8,c1,t4) X(r8,c5,t3) X(r8,c6,t3) X(r8,c7,t3) X(r8,c8,t3) ",
       "X(r4,c0,t3) X(r4,c1,t3) X(r5,c0,t0) X(r5,c1,t0) X(r5,c2,t0) M(k4,s3,t0) ",
       "X(r3,c5,t3) X(r3,c6,t3) X(r3,c7,t3) X(r3,c8,t3) X(r3,c0,t1) X(r3,c1,t1) ",
       "X(r5,c7,t3) X(r5,c8,t3) M(k6,s3,t4)"},
      "event(k1,s2,t8) event(k5,s2,t6) event(k0,s1,t1) event(k3,s1,t0) event(k2,s2,t8)",
      {"X(r7,c2,t2) M(k0,s1,t3) X(r1,c4,t1) X(r3,c0,t3) M(k1,s1,t2) M(k5,s2,t0) ",
       "X(r1,c2,t2) X(r3,c5,t3) M(k4,s4,t0) X(r3,c3,t1) M(k3,s2,t0) X(r0,c1,t2) ",
       "X(r5,c5,t0) X(r0,c1,t3) X(r7,c2,t2) X(r2,c3,t3) X(r6,c4,t4) X(r3,c1,t2) ",
       "X(r7,c0,t4) M(k0,s3,t2) X(r4,c0,t4) X(r7,c2,t1) M(k0,s2,t0) M(k4,s0,t0) ",
       "X(r1,c2,t2) X(r0,c2,t1) X(r1,c8,t4) M(k7,s2,t2) X(r2,c6,t3) X(r8,c5,t0) ",
       "M(k1,s3,t2)"},
      {"X(r7,c4,t0) X(r4,c2,t2) M(k2,s4,t1) M(k0,s1,t1) X(r0,c8,t2) M(k3,s0,t2) ",
       "X(r7,c8,t3) X(r0,c3,t2) M(k2,s1,t0) M(k6,s1,t0) X(r6,c3,t1) X(r7,c0,t3) ",
       "X(r0,c5,t3) M(k1,s0,t2) X(r0,c3,t1) X(r3,c8,t3) X(r4,c5,t3) X(r4,c3,t0) ",
       "X(r5,c3,t2) X(r2,c7,t0) X(r7,c0,t0) X(r0,c6,t0) X(r6,c2,t0) M(k4,s0,t1) ",
       "X(r0,c4,t0) X(r4,c5,t3) M(k2,s4,t0) M(k5,s1,t2) X(r2,c7,t3) X(r5,c8,t1) ",
       "X(r0,c4,t2) M(k1,s3,t2) M(k3,s0,t1) X(r1,c1,t2) X(r3,c0,t2) M(k0,s3,t2) ",
       "X(r1,c7,t2) X(r4,c6,t1) X(r6,c2,t0) M(k6,s4,t0) X(r7,c7,t3) M(k5,s4,t0) ",
       "X(r3,c6,t0) X(r2,c2,t0) X(r4,c7,t3) X(r3,c6,t2)"},
      {"X(r0,c4,t2) X(r1,c5,t5) X(r2,c0,t0) X(r4,c8,t2) X(r8,c4,t8) M(k4,s1,t6) ",
       "X(r3,c8,t6) X(r2,c8,t4) X(r1,c4,t0) X(r1,c8,t2) M(k1,s4,t5) X(r0,c6,t4) ",
       "M(k0,s2,t7) M(k4,s0,t7) X(r3,c5,t8) X(r2,c2,t3) X(r6,c3,t2) X(r3,c8,t5) ",
       "X(r1,c4,t3) M(k7,s0,t2) X(r7,c5,t6) X(r7,c7,t6) X(r6,c2,t6) X(r1,c5,t3) ",
       "M(k6,s0,t3) X(r0,c2,t8)"},
      {"event(k4,s1,t11) event(k4,s4,t1) event(k1,s4,t4) event(k6,s4,t10) ",
       "event(k3,s0,t10)"},
      "event(k2,s1,t0) event(k2,s4,t8) event(k2,s4,t3) event(k6,s3,t4)",
      "event(k0,s2,t1) event(k5,s4,t6) event(k7,s0,t4) event(k1,s2,t6)",
      "event(k7,s1,t1) event(k4,s1,t4) event(k0,s1,t7) event(k0,s2,t5)",
      {"X(r6,c7,t0) X(r3,c2,t1) M(k3,s3,t5) X(r7,c0,t3) M(k5,s0,t3) X(r8,c2,t4) ",
       "X(r4,c7,t0) X(r7,c8,t4) X(r5,c6,t4) X(r6,c0,t1) M(k1,s3,t4) M(k5,s0,t0) ",
       "M(k4,s4,t3) X(r6,c0,t5) X(r2,c4,t6) M(k2,s0,t0) X(r4,c0,t3) X(r4,c2,t6) ",
       "X(r2,c6,t6) X(r7,c8,t5) X(r6,c4,t0) X(r2,c5,t6) X(r6,c7,t6) X(r2,c7,t3) ",
       "X(r4,c1,t5) X(r7,c6,t5) M(k6,s0,t5) X(r3,c1,t5) M(k0,s3,t2) M(k2,s4,t2) ",
       "X(r5,c4,t6) X(r0,c8,t1) X(r5,c7,t6) X(r3,c8,t4) X(r7,c3,t4) M(k1,s0,t2)"},
      {"X(r1,c6,t2) X(r2,c3,t5) M(k3,s1,t4) M(k1,s3,t3) X(r6,c7,t4) X(r2,c3,t2) ",
       "M(k1,s1,t0) M(k7,s3,t0) X(r1,c1,t5) X(r8,c0,t3) X(r2,c0,t4) X(r5,c7,t4) ",
       "M(k3,s0,t1) M(k6,s3,t4) X(r8,c1,t4) X(r3,c8,t5) X(r4,c0,t1) X(r3,c2,t1) ",
       "X(r3,c0,t2) X(r2,c5,t2) X(r7,c0,t5) X(r2,c8,t5) X(r6,c3,t3) M(k3,s0,t0) ",
       "X(r6,c8,t3) X(r2,c1,t3) M(k6,s2,t3) X(r8,c7,t5) M(k4,s3,t4) M(k2,s2,t0) ",
       "M(k5,s1,t4) X(r3,c5,t1) M(k7,s2,t4) X(r8,c1,t2) X(r3,c8,t4) X(r4,c8,t0) ",
       "X(r4,c6,t4) X(r7,c0,t1) X(r5,c1,t3) X(r5,c1,t5) X(r3,c5,t1) X(r3,c0,t5) ",
       "M(k7,s0,t1)"},
      "event(k2,s4,t1) event(k7,s0,t8) event(k3,s4,t5) event(k3,s3,t5) event(k7,s1,t7)",
      {"M(k6,s4,t9) X(r3,c3,t6) X(r1,c3,t9) X(r8,c1,t1) X(r5,c5,t1) X(r5,c5,t5) ",
       "X(r1,c0,t1) X(r6,c8,t5) X(r5,c4,t6) M(k0,s1,t2) M(k4,s2,t6) X(r2,c3,t8) ",
       "X(r7,c3,t9) X(r8,c5,t2) X(r8,c6,t7) X(r0,c8,t7) M(k1,s0,t3) X(r6,c7,t0) ",
       "X(r1,c8,t4) X(r7,c3,t3) X(r5,c3,t7) X(r1,c1,t1) X(r2,c4,t9) M(k3,s0,t5) ",
       "X(r2,c2,t8) X(r3,c2,t8) X(r4,c2,t5) X(r1,c6,t0) X(r6,c7,t5) M(k7,s3,t7) ",
       "M(k7,s4,t0) M(k2,s0,t5) X(r0,c1,t0)"},
      {"X(r7,c5,t6) X(r6,c1,t4) X(r1,c8,t6) M(k4,s2,t0) M(k1,s2,t6) X(r5,c7,t5) ",
       "X(r5,c5,t2) M(k6,s2,t4) X(r1,c8,t6) M(k4,s0,t6) X(r0,c8,t7) M(k0,s0,t6) ",
       "X(r1,c2,t3) X(r4,c4,t5) X(r7,c5,t7) X(r8,c6,t6) M(k5,s4,t4) X(r1,c5,t0) ",
       "M(k3,s4,t6) X(r0,c4,t6) M(k6,s0,t5) X(r8,c4,t2) M(k3,s0,t4) X(r0,c6,t5) ",
       "X(r4,c4,t6) X(r4,c3,t2) X(r3,c1,t2)"},
      {"X(r0,c5,t6) X(r1,c0,t1) X(r0,c7,t2) X(r3,c3,t7) X(r5,c5,t7) X(r2,c6,t5) ",
       "X(r6,c5,t5) X(r4,c3,t8) X(r8,c3,t4) X(r5,c6,t5) X(r0,c2,t5) M(k3,s1,t8) ",
       "M(k6,s1,t4) X(r6,c4,t9) M(k3,s2,t7) X(r6,c4,t0) M(k7,s0,t7) X(r6,c1,t1) ",
       "X(r7,c8,t4) X(r4,c8,t4) X(r2,c4,t0) M(k7,s1,t8) X(r4,c1,t0) X(r8,c1,t3) ",
       "X(r5,c6,t0) X(r6,c3,t6) X(r0,c7,t6) X(r5,c5,t0) X(r6,c0,t0) M(k5,s4,t2) ",
       "X(r7,c7,t8) X(r6,c5,t6) X(r4,c3,t1)"},
      {"M(k4,s1,t1) M(k1,s4,t4) X(r3,c6,t2) X(r1,c6,t2) X(r6,c6,t5) X(r6,c7,t5) ",
       "X(r8,c2,t4) X(r6,c7,t1) X(r7,c3,t1) X(r5,c0,t5) X(r6,c6,t3) X(r2,c7,t2) ",
       "X(r7,c3,t1) M(k2,s3,t1) M(k7,s1,t0) X(r5,c1,t5) X(r5,c4,t1) X(r7,c7,t2) ",
       "X(r7,c8,t0) X(r7,c8,t1) X(r5,c7,t1) X(r7,c2,t4) X(r5,c3,t3) X(r2,c2,t4) ",
       "X(r5,c6,t0) X(r1,c2,t4) X(r4,c8,t0) X(r3,c4,t4) X(r1,c3,t1) X(r4,c2,t5) ",
       "X(r6,c6,t0) M(k4,s3,t1)"},
      "event(k0,s2,t8) event(k5,s4,t0) event(k3,s1,t4) event(k0,s2,t6)",
      "event(k1,s4,t2) event(k6,s2,t3) event(k4,s3,t2) event(k5,s1,t0)",
      // clusters crossing lane groups
      "event(k2,s2,t3) event(k2,s2,t6)",
      "event(k5,s3,t7) event(k5,s3,t10)",
      "event(k2,s2,t1) event(k2,s2,t4)",
      "event(k6,s1,t5) event(k6,s1,t8)",
      // boundary contacts, and a contact lost in a merge
      "X(r1,c0,t2) X(r3,c1,t2) X(r5,c0,t2)",
      "X(r0,c8,t1) X(r3,c7,t1) X(r6,c8,t1)",
      "X(r4,c0,t1) M(k0,s2,t2) X(r4,c0,t4)",
      "X(r4,c6,t1) X(r4,c8,t1) X(r5,c8,t1)",
      "X(r2,c3,t1) X(r2,c4,t1) X(r6,c8,t1) X(r6,c7,t1)",
      // merges in the middle of a round
      "X(r2,c3,t4) X(r1,c0,t8) X(r1,c1,t8) X(r1,c2,t8) X(r1,c3,t8)",
      "X(r4,c3,t4) X(r3,c0,t8) X(r3,c1,t8) X(r3,c2,t8) X(r3,c3,t8)",
      "X(r6,c3,t4) X(r5,c0,t8) X(r5,c1,t8) X(r5,c2,t8) X(r5,c3,t8)",
      "event(k0,s0,t3) event(k7,s4,t3) event(k0,s4,t4) event(k7,s0,t4) event(k1,s1,t7) event(k7,s2,t8)"};
    foreach (late[i]) begin
      pattern_rounds.push_back(late[i].rounds);
      pattern_faults.push_back(late[i].faults);
    end
    if (pattern_rounds.size() != pattern_faults.size())
      fail($sformatf("%0d pattern lengths for %0d patterns", pattern_rounds.size(), pattern_faults.size()));

    item("fault_patterns_all_tiles");
    for (int w = 0; w < pattern_faults.size(); w++) begin
      for (int t = 0; t < 8; t++) begin
        int p = (w + 5 * t) % pattern_faults.size();
        list[t] = pattern_shot(pattern_rounds[p], t % 2, pattern_faults[p], $sformatf("pattern %0d", p));
      end
      tile_wave(list, w % 4 == 3);
    end

    item("entry_roles_all_tiles");
    roles = entry_role_shots(0);
    for (int w = 0; w < roles.size(); w++) begin
      for (int t = 0; t < 8; t++) list[t] = roles[(w + t) % roles.size()];
      tile_wave(list);
    end
    check_max_cycles();
  endtask

  // ---------------------------------------------------------------------------
  // TILE REGISTERS, LANE ALIGNMENT, AXI HANDSHAKES
  // ---------------------------------------------------------------------------

  task automatic test_tile_ctrl();
    logic [15:0] values [4] = '{16'hAAAA, 16'h5555, 16'hFFFF, 16'h0001};
    item("tile_ctrl_timeout_bits");
    for (int t = 0; t < 8; t++) begin
      foreach (values[i]) begin
        write_reg(tile_addr(t, 0), {values[i], 15'd0, 1'(i % 2)});
        expect_reg(tile_addr(t, 0), 32'hFFFF_0001, {values[i], 15'd0, 1'(i % 2)}, $sformatf("tile %0d CTRL", t));
      end
      write_reg(tile_addr(t, 0), {16'h0100, 15'd0, 1'b1});
      expect_reg(tile_addr(t, 0), 32'hFFFF_0001, {16'h0100, 15'd0, 1'b1}, $sformatf("tile %0d CTRL restored", t));
    end
  endtask

  // Lock must wait for four idles in a row at the offset. Each offset is
  // first filled with idles while the PHY reports no lock, then idles
  // alternate with zeros, during which lock returns and the lane must stay
  // unlocked.
  task automatic test_align();
    logic [31:0] status;
    item("lock_at_each_offset");
    for (int offset = 0; offset < 16; offset++) begin
      phy_lock = '{0, 0};
      idle(8);
      phy_skew = '{0, 0};
      phy_offset = '{offset, offset};
      idle(24);
      for (int i = 0; i < 120; i++) begin
        push_word(IDLE_WORD);
        push_word(32'h0);
      end
      // lock returns only once the idle runs of the fill have been broken
      while (phy_words.size() > 200) @(posedge clk);
      phy_lock = '{1, 1};
      while (phy_words.size() > 40) @(posedge clk);
      read_reg(12'h008, status);
      if (status[10:9] != 2'b00) fail($sformatf("offset %0d: lane locked without four idles in a row, STATUS %08h", offset, status));
      wait_sent();
      link_up();
      check_after_link($sformatf("offset %0d", offset));
    end
  endtask

  task automatic test_core_reset_access();
    logic [31:0] data;
    logic [1:0] resp;
    item("tile_access_in_core_reset");
    read_reg(tile_addr(3, 8), data);
    rst_n <= 0;
    idle(1);
    forget_traffic();
    idle(40);
    for (int t = 0; t < 8; t++) begin
      axi_read(tile_addr(t, 7), data, resp);
      if (resp !== SLVERR) fail($sformatf("tile %0d read in core reset answered %0d", t, resp));
      axi_write(tile_addr(t, 0), 32'h0100_0001, resp);
      if (resp !== SLVERR) fail($sformatf("tile %0d write in core reset answered %0d", t, resp));
    end
    expect_reg(12'h000, '1, 32'h4C44_0100, "ID in core reset");
    rst_n <= 1;
    do axi_read(tile_addr(0, 8), data, resp); while (resp === SLVERR);
    if (resp !== OKAY) fail("tile access after core reset");
    for (int t = 0; t < 8; t++) expect_reg(tile_addr(t, 3), '1, 32'h0, $sformatf("tile %0d SHOTS after core reset", t));

    // The top refuses a tile access that finds the core in reset, so only
    // a reset that starts while the access is handed to the bridge reaches
    // the bridge's own refusal. The reset is swept across that hand-over.
    item("core_reset_during_tile_access");
    for (int delay = 0; delay < 16; delay++) begin
      int t = delay % 8;
      read_reg(tile_addr(t, 8), data);
      fork
        axi_read(tile_addr(t, 8), data, resp);
        begin
          idle(delay);
          rst_n <= 0;
        end
      join
      if (!(resp === SLVERR || (resp === OKAY && data[7:0] == 8'(model[t].dec.entries))))
        fail($sformatf("tile read cut by a core reset %0d cycles in answered %0d, %08h", delay, resp, data));
      idle(10);
      forget_traffic();
      rst_n <= 1;
      do axi_read(tile_addr(t, 8), data, resp); while (resp === SLVERR);
    end
    link_up();
    check_after_link("after core reset");
  endtask

  // responses wait for late ready signals, which the monitors check
  task automatic test_late_ready();
    logic [31:0] data;
    item("axi_late_ready");
    for (int i = 0; i < 12; i++) begin
      int hold = 1 + i % 4;
      logic [11:0] addr = (i % 3 == 0) ? 12'h000 : tile_addr(i % 8, 8);
      logic [31:0] expected = (i % 3 == 0) ? 32'h4C44_0100 : {24'd0, 8'(model[i % 8].dec.entries)};
      s_axi_araddr <= addr;
      s_axi_arvalid <= 1;
      s_axi_rready <= 0;
      do @(posedge axi_clk); while (!s_axi_arready);
      s_axi_arvalid <= 0;
      do @(posedge axi_clk); while (!s_axi_rvalid);
      data = s_axi_rdata;
      repeat (hold) @(posedge axi_clk);
      s_axi_rready <= 1;
      @(posedge axi_clk);
      s_axi_rready <= 0;
      if ((data & ((i % 3 == 0) ? 32'hFFFF_FFFF : 32'hFF)) !== expected || s_axi_rresp !== OKAY)
        fail($sformatf("late-ready read of %03h gave %08h", addr, data));

      s_axi_awaddr <= (i % 2) ? 12'h004 : tile_addr(i % 8, 0);
      s_axi_awvalid <= 1;
      s_axi_wdata <= (i % 2) ? 32'hFF : 32'h0100_0001;
      s_axi_wvalid <= 1;
      s_axi_bready <= 0;
      begin
        bit aw = 0, w = 0;
        do begin
          @(posedge axi_clk);
          if (s_axi_awready) begin aw = 1; s_axi_awvalid <= 0; end
          if (s_axi_wready) begin w = 1; s_axi_wvalid <= 0; end
        end while (!(aw && w));
      end
      while (!s_axi_bvalid) @(posedge axi_clk);
      if (s_axi_bresp !== OKAY) fail("late-ready write not OKAY");
      repeat (hold) @(posedge axi_clk);
      s_axi_bready <= 1;
      @(posedge axi_clk);
      s_axi_bready <= 0;
      repeat (2) @(posedge axi_clk);
    end
  endtask

  // ---------------------------------------------------------------------------
  // MAIN
  // ---------------------------------------------------------------------------

  initial begin
    int seed = 1;
    logic [31:0] params;
    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    // link parameters are drawn from the seed, except for the latency test
    if (test_name != "latency") begin
      phy_offset[0] = $urandom_range(0, 15);
      phy_offset[1] = $urandom_range(0, 15);
      phy_skew[$urandom_range(0, 1)] = $urandom_range(0, 3);
    end
    void'($value$plusargs("offset0=%d", phy_offset[0]));
    void'($value$plusargs("offset1=%d", phy_offset[1]));
    void'($value$plusargs("skew0=%d", phy_skew[0]));
    void'($value$plusargs("skew1=%d", phy_skew[1]));
    legal_link();
    $display("link: offsets %0d %0d, skews %0d %0d", phy_offset[0], phy_offset[1], phy_skew[0], phy_skew[1]);

    reset_both($urandom_range(8, 12), $urandom_range(4, 6));
    read_reg(tile_addr(0, 8), params);
    for (int t = 0; t < 8; t++)
      if (params[7:0] >= 8'd64 && params[7:0] <= 8'd96) model[t].dec.entries = params[7:0];
    link_up();

    case (test_name)
      "decode":   test_decode(12);
      "workload": test_workload();
      "latency":  begin
        test_latency();
        test_decode_end();
      end
      "crc":      test_crc();
      "link":     test_link();
      "axi":      test_axi();
      "resets":   test_resets();
      "dense":    test_dense(12);
      "patterns": test_patterns();
      "tiles": begin
        test_tile_ctrl();
        test_late_ready();
        test_core_reset_access();
        test_align();
      end
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    $display("test %s: %0d results checked against the model, %0d fault patterns checked for their logical effect",
             test_name, checked, known_checked);
    if (index_errors != 0) $display("%0d results carried a wrong tile index", index_errors);
    $write("items:");
    foreach (items[i]) $write(" %s", items[i]);
    $display("");
    if (checked == 0) fail("no result was checked");
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
