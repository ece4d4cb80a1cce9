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
  logic [2:0] power_up_valids;          // res_valid, BVALID, RVALID just before the first edge

  initial #(period_ns / 2.0 - 0.01) power_up_valids = {res_valid, s_axi_bvalid, s_axi_rvalid};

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
  // RESULT_FLAGS MODEL
  // ---------------------------------------------------------------------------

  localparam logic [31:0] ID_VALUE     = 32'h4C44_0102;
  localparam logic [11:0] RESULT_FLAGS = 12'h024;
  localparam int          FLAG_COMBINATIONS = 4096;   // most that a read may leave open

  // Edges are counted in clk cycles, and axi_clk edges are the even ones. A
  // set lands 3 or 4 edges after its take, and a clear between the first
  // edge that sees its write and the edge before BVALID rises, because the
  // answer follows the acknowledge raised with the clear. Both land on the
  // edges on which the link counters change. Those edges alternate, so one
  // parity covers every event until the next core reset. The model keeps
  // both parities until the reads rule one out, and tries every clear edge
  // that the window and the parity allow.
  typedef struct {
    bit          clear;
    bit          optional;                   // abandoned by an AXI reset
    logic [15:0] mask;
    longint      first;                      // take edge of a set, window of a clear
    longint      last;
  } flag_event_t;

  typedef struct {
    longint      first;                      // edges the read may sample
    longint      last;
    logic [15:0] value;
  } flag_read_t;

  flag_event_t flag_events [$];
  flag_read_t  flag_reads [$];               // reads since flag_base_edge
  logic [15:0] flag_base = '0;               // as it stands at flag_base_edge
  longint      flag_base_edge = 0;
  bit          flag_parity [2] = '{1, 1};
  int          flag_reads_compared = 0;
  bit          flag_core_in_reset = 0;
  bit          flag_axi_in_reset = 0;

  // last accesses and takes, for the tests
  bit          flag_write_open = 0;
  logic [11:0] flag_write_addr;
  logic [15:0] flag_write_mask;
  longint      flag_write_seen = 0;          // first axi edge with both valids
  longint      flag_write_answered = 0;      // edge at which BVALID rose
  bit          flag_read_open = 0;
  logic [11:0] flag_read_addr;
  longint      flag_read_taken = 0;
  longint      flag_last_take [8] = '{default: -1};
  int          flag_takes_in_axi_reset = 0;
  int          flag_abandoned_clears = 0;

  function automatic longint flag_on_parity(longint at, int parity);
    return (at % 2 == longint'(parity)) ? at : at + 1;
  endfunction

  // choices of a clear: its window's edges of the parity, then none if optional
  function automatic int flag_choices(flag_event_t ev, int parity);
    longint start = flag_on_parity(ev.first, parity);
    int edges = (ev.last < start) ? 0 : int'((ev.last - start) / 2) + 1;
    return ev.clear ? edges + int'(ev.optional) : 1;
  endfunction

  function automatic longint flag_event_edge(flag_event_t ev, int parity, int choice);
    longint start;
    if (!ev.clear) return flag_on_parity(ev.first + 3, parity);
    start = flag_on_parity(ev.first, parity);
    if (start + 2 * choice > ev.last) return -1;
    return start + 2 * choice;
  endfunction

  function automatic int flag_combinations(int parity);
    longint total = 1;
    foreach (flag_events[i]) begin
      total *= flag_choices(flag_events[i], parity);
      if (total > longint'(FLAG_COMBINATIONS)) return FLAG_COMBINATIONS + 1;
    end
    return int'(total);
  endfunction

  function automatic void flag_pick(int parity, int combination, output int choice [$]);
    choice.delete();
    foreach (flag_events[i]) begin
      int count = flag_choices(flag_events[i], parity);
      choice.push_back(combination % count);
      combination /= count;
    end
  endfunction

  // the register as it stands at edge `at`, where a set wins over a clear at one edge
  function automatic logic [15:0] flag_value(int parity, int choice [$], longint at);
    logic [15:0] value = flag_base;
    longint edges [$];
    longint now = flag_base_edge - 1;
    foreach (flag_events[i]) edges.push_back(flag_event_edge(flag_events[i], parity, choice[i]));
    forever begin
      longint next = at;
      logic [15:0] cleared = '0;
      logic [15:0] set = '0;
      foreach (edges[i])
        if (edges[i] > now && edges[i] < next) next = edges[i];
      if (next >= at) break;
      foreach (edges[i])
        if (edges[i] == next) begin
          if (flag_events[i].clear) cleared |= flag_events[i].mask;
          else set |= flag_events[i].mask;
        end
      value = (value & ~cleared) | set;
      now = next;
    end
    return value;
  endfunction

  function automatic bit flag_fits(int parity, int choice [$], flag_read_t read);
    for (longint x = read.first; x <= read.last; x++)
      if (flag_value(parity, choice, x) === read.value) return 1;
    return 0;
  endfunction

  function automatic bit flag_fits_reads(int parity, int choice [$]);
    foreach (flag_reads[i])
      if (!flag_fits(parity, choice, flag_reads[i])) return 0;
    return 1;
  endfunction

  function automatic void flag_check_read(flag_read_t read);
    bit fits [2] = '{0, 0};
    string allowed = "";
    int listed = 0;
    int choice [$];
    flag_reads_compared++;
    for (int parity = 0; parity < 2; parity++) begin
      int total;
      if (!flag_parity[parity]) continue;
      total = flag_combinations(parity);
      if (total > FLAG_COMBINATIONS) begin
        fail("RESULT_FLAGS model has too many open events");
        total = 0;
      end
      for (int c = 0; c < total; c++) begin
        flag_pick(parity, c, choice);
        if (!flag_fits_reads(parity, choice)) continue;
        if (flag_fits(parity, choice, read)) fits[parity] = 1;
        else if (listed < 6) begin
          string value = $sformatf(" %04h", flag_value(parity, choice, read.last));
          bit known = 0;
          for (int i = 0; i + 5 <= allowed.len(); i += 5)
            if (allowed.substr(i, i + 4) == value) known = 1;
          if (!known) begin
            allowed = {allowed, value};
            listed++;
          end
        end
      end
    end
    if (fits[0] || fits[1]) begin
      flag_parity = fits;
      flag_reads.push_back(read);
      return;
    end
    fail($sformatf("RESULT_FLAGS read %04h sampled at edge %0d to %0d, the model allows%s",
                   read.value, read.first, read.last, allowed));

    // go on from what was read
    flag_base = read.value;
    flag_base_edge = read.last;
    flag_reads.delete();
    flag_parity = '{1, 1};
    for (int i = flag_events.size() - 1; i >= 0; i--)
      if ((flag_events[i].clear ? flag_events[i].last : flag_events[i].first + 4) < read.last)
        flag_events.delete(i);
      else if (flag_events[i].clear && flag_events[i].first < read.last)
        flag_events[i].first = read.last;
  endfunction

  // Fold every event that lies before `at` in every combination still open
  // into the base, once the value there is certain.
  function automatic void flag_settle(longint at);
    bit earlier [$];
    bit later [$];
    bit have = 0;
    logic [15:0] value;
    int choice [$];
    foreach (flag_events[i]) begin
      earlier.push_back(0);
      later.push_back(0);
    end
    for (int parity = 0; parity < 2; parity++) begin
      int total;
      if (!flag_parity[parity]) continue;
      total = flag_combinations(parity);
      if (total > FLAG_COMBINATIONS) return;
      for (int c = 0; c < total; c++) begin
        logic [15:0] here;
        flag_pick(parity, c, choice);
        if (!flag_fits_reads(parity, choice)) continue;
        foreach (flag_events[i]) begin
          longint landing = flag_event_edge(flag_events[i], parity, choice[i]);
          if (landing >= at) later[i] = 1;
          else earlier[i] = 1;
        end
        here = flag_value(parity, choice, at);
        if (have && here !== value) return;
        value = here;
        have = 1;
      end
    end
    if (!have) return;
    foreach (flag_events[i])
      if (earlier[i] && later[i]) return;
    for (int i = flag_events.size() - 1; i >= 0; i--)
      if (earlier[i]) flag_events.delete(i);
    flag_base = value;
    flag_base_edge = at;
    flag_reads.delete();
  endfunction

  function automatic void flag_add(bit clear, bit optional, logic [15:0] mask, longint first, longint last);
    flag_event_t ev;
    ev.clear = clear;
    ev.optional = optional;
    ev.mask = mask;
    ev.first = (clear && first < flag_base_edge) ? flag_base_edge : first;
    ev.last = last;
    // a clear that ended before the base acted on a register that a core
    // reset has since cleared
    if (clear && ev.last < ev.first) return;
    flag_events.push_back(ev);
  endfunction

  // MONITOR
  always @(posedge clk) begin
    longint settle_at;
    if (axi_clk) begin
      if (axi_rst_n_pin !== 1'b1) begin
        // A clearing write cut by the reset may still clear, whole, until
        // just after the edge at which the reset drops its request.
        if (!flag_axi_in_reset && flag_write_open && flag_write_addr == RESULT_FLAGS && flag_write_mask != '0) begin
          flag_add(1, 1, flag_write_mask, flag_write_seen + 1, cycle + 3);
          flag_abandoned_clears++;
        end
        flag_axi_in_reset = 1;
        flag_write_open = 0;
        flag_read_open = 0;
      end else begin
        flag_axi_in_reset = 0;

        // reads
        if (flag_read_open && s_axi_rvalid === 1'b1) begin
          flag_read_open = 0;
          if (flag_read_addr == RESULT_FLAGS) begin
            flag_read_t read;
            read.first = flag_read_taken;
            read.last = cycle - 2;
            read.value = s_axi_rdata[15:0];
            if (s_axi_rresp !== OKAY || s_axi_rdata[31:16] !== 16'h0)
              fail($sformatf("RESULT_FLAGS read answered %0d with %08h", s_axi_rresp, s_axi_rdata));
            // a read sampled before a core reset can no longer be compared
            if (read.last >= flag_base_edge) begin
              if (read.first < flag_base_edge) read.first = flag_base_edge;
              flag_check_read(read);
            end
          end
        end
        if (!flag_read_open && s_axi_arvalid_pin === 1'b1 && s_axi_arready === 1'b1) begin
          flag_read_open = 1;
          flag_read_addr = s_axi_araddr_pin;
          flag_read_taken = cycle;
        end

        // writes
        if (flag_write_open && s_axi_bvalid === 1'b1) begin
          flag_write_open = 0;
          flag_write_answered = cycle - 2;
          if (flag_write_addr == RESULT_FLAGS && flag_write_mask != '0)
            flag_add(1, 0, flag_write_mask, flag_write_seen + 1, flag_write_answered - 1);
        end
        if (!flag_write_open && s_axi_awvalid_pin === 1'b1 && s_axi_wvalid_pin === 1'b1) begin
          flag_write_open = 1;
          flag_write_addr = s_axi_awaddr_pin;
          flag_write_mask = {{8{s_axi_wstrb_pin[1]}} & s_axi_wdata_pin[15:8],
                             {8{s_axi_wstrb_pin[0]}} & s_axi_wdata_pin[7:0]};
          flag_write_seen = cycle;
        end
      end
    end

    // a core reset clears the register from the first edge that finds rst_n low
    if (rst_n_pin !== 1'b1) begin
      if (!flag_core_in_reset) begin
        flag_events.delete();
        flag_reads.delete();
        flag_base = '0;
        flag_base_edge = cycle;
        flag_parity = '{1, 1};
      end
      flag_core_in_reset = 1;
    end else begin
      flag_core_in_reset = 0;
    end

    // takes
    if (rst_n_pin === 1'b1 && core_reset_acted && res_valid === 1'b1 && res_ready_pin === 1'b1) begin
      int t;
      t = res_data[18:16];
      flag_last_take[t] = cycle;
      if (axi_rst_n_pin !== 1'b1) flag_takes_in_axi_reset++;
      if (res_data[3:2] != 2'b00)
        flag_add(0, 0, (16'(res_data[3]) << (8 + t)) | (16'(res_data[2]) << t), cycle, cycle);
    end

    settle_at = cycle;
    if (flag_read_open && flag_read_taken < settle_at) settle_at = flag_read_taken;
    if (flag_write_open && flag_write_seen + 1 < settle_at) settle_at = flag_write_seen + 1;
    if (flag_events.size() != 0 && settle_at > flag_base_edge) flag_settle(settle_at);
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
    read_align("before the lock pin drops", status, losses);
    phy_lock[1] = 0;
    idle(10);
    read_reg(12'h008, status);
    if (status[10]) fail("lane 1 still locked with PHY lock low");
    phy_lock[1] = 1;
    link_up();
    read_align("after the lock pin", status, now);
    if (now != losses + 1) fail($sformatf("ALIGN_LOSSES %0d after one loss from %0d", now, losses));
    check_after_link("after lock pin");

    item("alignment_lost_lane_ok");
    losses = now;
    phy_lane_ok[0] = 0;
    idle(10);
    phy_lane_ok[0] = 1;
    link_up();
    read_align("after lane_ok low", status, now);
    if (now != losses + 1) fail($sformatf("ALIGN_LOSSES %0d after lane_ok low from %0d", now, losses));
    check_after_link("after lane_ok");

    item("alignment_lost_no_idles");
    losses = now;
    phy_stuck = 1;
    idle(100);
    phy_stuck = 0;
    link_up();
    read_align("after both lanes lost K", status, now);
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
    logic [31:0] data, frames, results, losses;
    logic [1:0] resp;

    item("top_registers");
    expect_reg(12'h000, '1, ID_VALUE, "ID");
    expect_reg(12'h004, 32'hFF, 32'hFF, "CTRL reset");
    expect_reg(12'h00C, 32'h3F, 32'h03, "PHY_CTRL reset");
    expect_reg(12'h008, 32'h1_FFFF, 32'h0_FE00, "STATUS idle");
    read_align("STATUS idle", data, losses);
    for (int a = 12'h028; a < 12'h100; a += 4) begin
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
    expect_align("ALIGN_LOSSES cleared", 0);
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

  // Issue a CTRL access with its response ready low, and assert the AXI reset
  // in the low phase of axi_clk while the response waits.
  task automatic axi_reset_on_response(bit write);
    int waited = 0;
    logic held;
    s_axi_awaddr <= 12'h004;
    s_axi_wdata <= 32'hFF;
    s_axi_araddr <= 12'h004;
    s_axi_awvalid <= write;
    s_axi_wvalid <= write;
    s_axi_arvalid <= !write;
    do begin
      @(posedge axi_clk);
      waited++;
      if (s_axi_awready) s_axi_awvalid <= 0;
      if (s_axi_wready) s_axi_wvalid <= 0;
      if (s_axi_arready) s_axi_arvalid <= 0;
    end while (!(write ? s_axi_bvalid : s_axi_rvalid) && waited < 200);
    @(negedge axi_clk);
    held = write ? s_axi_bvalid : s_axi_rvalid;
    axi_rst_n <= 0;
    #(period_ns - 0.05);
    if (held !== 1'b1) fail($sformatf("no %s response waiting before the AXI reset", write ? "write" : "read"));
    else if ((write ? s_axi_bvalid : s_axi_rvalid) !== 1'b0)
      fail($sformatf("%s still %b after axi_rst_n fell, before the next axi_clk edge",
                     write ? "BVALID" : "RVALID", write ? s_axi_bvalid : s_axi_rvalid));
    drop_axi_requests();
    repeat (4) @(posedge axi_clk);
    axi_rst_n <= 1;
  endtask

  task automatic test_resets();
    logic [31:0] data;
    logic [1:0] resp;
    shot list [8];
    bit active [8];

    item("valids_at_power_up");
    if (power_up_valids !== 3'b000)
      fail($sformatf("res_valid, BVALID, RVALID %b before the first clock edge", power_up_valids));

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
    if (resp !== OKAY || data != ID_VALUE) fail("ID after AXI reset");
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
      if (resp !== OKAY || data != ID_VALUE) fail("ID after both resets");
      do axi_read(tile_addr(d % 8, 8), data, resp); while (resp === SLVERR);
      if (resp !== OKAY || data[7:0] != 8'(model[0].dec.entries)) fail($sformatf("tile access after both resets (delay %0d)", d));
    end
    link_up();
    check_after_link("after both resets");

    // Each reset pin falls between the edges of its clock, so the monitors
    // at the rising edges find the reset already low. Each output is read
    // 50 ps before the next rising edge of its clock.
    item("res_valid_falls_with_core_reset");
    res_ready <= 0;
    queue_error(3);
    wait_on_port(3);
    @(negedge clk);
    rst_n <= 0;
    #(period_ns / 2.0 - 0.05);
    if (res_valid !== 1'b0) fail($sformatf("res_valid %b after rst_n fell, before the next clk edge", res_valid));
    core_reset_pulse();

    item("bvalid_falls_with_axi_reset");
    axi_reset_on_response(1);

    item("rvalid_falls_with_axi_reset");
    axi_reset_on_response(0);
    link_up();
    check_after_link("after resets with responses waiting");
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
    string         dense_faults = {
      "X(r0,c8,t2) M(k0,s1,t0) X(r2,c0,t1) X(r7,c6,t0) X(r5,c7,t1) M(k5,s3,t1) ",
      "M(k2,s0,t1) M(k4,s3,t1) M(k6,s1,t1) M(k5,s1,t1) X(r3,c3,t0) M(k6,s3,t0) ",
      "X(r2,c8,t0) M(k4,s0,t1) X(r1,c5,t2) X(r1,c3,t0) X(r3,c0,t1) X(r8,c2,t0) ",
      "X(r3,c4,t0) X(r3,c3,t0) X(r4,c7,t2) X(r6,c1,t1) X(r2,c3,t1) X(r5,c2,t0) ",
      "X(r3,c0,t2) X(r2,c3,t0) X(r3,c6,t0) X(r1,c8,t0) M(k3,s4,t0) X(r8,c0,t0) ",
      "M(k5,s1,t1) M(k3,s3,t1) M(k7,s0,t1) X(r2,c5,t1) X(r5,c2,t0) X(r7,c3,t2) ",
      "X(r3,c0,t0) M(k2,s3,t0) M(k1,s4,t1) M(k2,s1,t0) X(r3,c4,t0) X(r0,c4,t1) ",
      "X(r1,c4,t1) X(r3,c1,t0) X(r4,c5,t1) X(r4,c1,t0) X(r7,c0,t0) M(k2,s4,t1) ",
      "M(k5,s0,t0) X(r8,c7,t0) M(k7,s1,t0)"};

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

    // A two-round window of 53 seeds from a dense run of the tile bench. Its
    // clusters take contacts and dropped requests after they have one, and
    // every tile decodes it.
    item("dense_window_all_tiles");
    for (int t = 0; t < 8; t++) list[t] = pattern_shot(2, 0, dense_faults, "dense window");
    tile_wave(list);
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
    expect_reg(12'h000, '1, ID_VALUE, "ID in core reset");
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
      logic [31:0] expected = (i % 3 == 0) ? ID_VALUE : {24'd0, 8'(model[i % 8].dec.entries)};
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
  // RESULT FLAGS
  // ---------------------------------------------------------------------------

  // The RESULT_FLAGS tests hand register accesses, results to queue, drains
  // and link set-up to this process. Verilator inlines a task or function at
  // each of its calls, and these tests make some hundreds, which would
  // several times lengthen the build.
  localparam int JOB_ACCESS = 0;
  localparam int JOB_DRAIN  = 1;
  localparam int JOB_LINK   = 2;
  localparam int JOB_RESULT = 3;

  int          job_kind = JOB_ACCESS;
  bit          job_pending = 0;
  bit          job_write;
  logic [11:0] job_addr;
  logic [31:0] job_data;
  logic [3:0]  job_strobe;
  logic [1:0]  job_resp;
  int          job_tile;
  int          job_result;

  initial forever begin
    wait (job_pending);
    case (job_kind)
      JOB_DRAIN:  drain();
      JOB_LINK:   link_up();
      JOB_RESULT: queue_flagged(job_tile, job_result);
      default:
        if (job_write) axi_write(job_addr, job_data, job_resp, job_strobe);
        else axi_read(job_addr, job_data, job_resp);
    endcase
    job_pending = 0;
  end

  task automatic run_job(int kind);
    job_kind = kind;
    job_pending = 1;
    wait (!job_pending);
  endtask

  task automatic queue_result(int t, int kind);
    job_tile = t;
    job_result = kind;
    run_job(JOB_RESULT);
  endtask

  task automatic agent_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe,
                              output logic [31:0] read_data, output logic [1:0] resp);
    job_write = write;
    job_addr = addr;
    job_data = data;
    job_strobe = strobe;
    run_job(JOB_ACCESS);
    read_data = job_data;
    resp = job_resp;
  endtask

  task automatic agent_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    logic [1:0] resp;
    agent_access(1, addr, data, strobe, unused, resp);
    if (resp !== OKAY) fail($sformatf("write to %03h answered %0d", addr, resp));
  endtask

  task automatic agent_read(logic [11:0] addr, output logic [31:0] data);
    logic [1:0] resp;
    agent_access(0, addr, '0, 4'hF, data, resp);
    if (resp !== OKAY) fail($sformatf("read of %03h answered %0d", addr, resp));
  endtask

  task automatic agent_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] data;
    agent_read(addr, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
  endtask

  // A readout beat alone opens a shot and closes it at once with error = 1.
  function automatic void queue_error(int t);
    logic [2:0] tag = next_tag[t];
    next_tag[t] = next_tag[t] + 1;
    queue_beat(t, readout_beat(tag, 2, '0), 1);
  endfunction

  // 65 events overflow the root table. A first round tag of 1 also marks a
  // lost round, and the shot is still decoded.
  function automatic void queue_overflow(int t, bit error);
    shot sh = many_events(65, error ? "overflow and lost round" : "overflow");
    sh.tag = next_tag[t];
    next_tag[t] = next_tag[t] + 1;
    sent[t].push_back(sh);
    if (sent[t].size() > 8) void'(sent[t].pop_front());
    queue_beat(t, round_beat(sh.tag, int'(error), sh.rounds[0]));
    for (int i = 1; i < sh.beats(); i++) queue_beat(t, sh.beat(i), i == sh.beats() - 1);
  endfunction

  // kind 0 error, 1 overflow, 2 both, 3 a clean decode
  function automatic void queue_flagged(int t, int kind);
    case (kind)
      0: queue_error(t);
      1: queue_overflow(t, 0);
      2: queue_overflow(t, 1);
      default: queue_shot(t, random_shot(2, 1, 0, "clean"));
    endcase
  endfunction

  function automatic logic [15:0] flag_bits(int t, int kind);
    case (kind)
      0: return 16'h0100 << t;
      1: return 16'h0001 << t;
      2: return 16'h0101 << t;
      default: return 16'h0;
    endcase
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0: return "error";
      1: return "overflow";
      2: return "overflow and error";
      default: return "clean";
    endcase
  endfunction

  // a flag lands at most four cycles after its take
  task automatic expect_flags(logic [15:0] value, string what);
    idle(6);
    agent_expect(RESULT_FLAGS, '1, {16'h0, value}, what);
  endtask

  task automatic clear_flags(logic [15:0] mask, logic [3:0] strobe = 4'b0011);
    agent_write(RESULT_FLAGS, {16'h0, mask}, strobe);
  endtask

  function automatic longint write_latency();
    return flag_write_answered - flag_write_seen;
  endfunction

  // A write that clears nothing, and any clearing write while the core is in
  // reset, is answered as soon as a CTRL write.
  task automatic write_at_once(logic [31:0] data, logic [3:0] strobe, string what);
    longint ctrl;
    agent_write(12'h004, 32'hFF);
    ctrl = write_latency();
    agent_write(RESULT_FLAGS, data, strobe);
    if (write_latency() > ctrl)
      fail($sformatf("%s answered %0d cycles after it was presented, a CTRL write after %0d", what, write_latency(), ctrl));
  endtask

  task automatic wait_on_port(int t, int limit = 5000);
    int waited = 0;
    while (!(res_valid === 1'b1 && res_data[18:16] == 3'(t)) && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (waited >= limit) fail($sformatf("no result of tile %0d on the port", t));
  endtask

  // take the waiting result at the next clk edge and at no other
  task automatic take_once();
    res_ready <= 1;
    @(posedge clk);
    res_ready <= 0;
  endtask

  // link_up without a register access
  task automatic link_up_quiet();
    for (int i = 0; i < 3; i++) begin
      push_idles(12);
      push_frame(3'd0, '0, -1, 4);
      push_idles(4);
    end
    wait_sent();
  endtask

  task automatic core_reset_pulse(int length = 10);
    rst_n <= 0;
    idle(1);
    forget_traffic();
    ready_toggle = 0;
    res_ready <= 1;
    idle(length - 1);
    rst_n <= 1;
  endtask

  task automatic drop_axi_requests();
    s_axi_arvalid <= 0;
    s_axi_awvalid <= 0;
    s_axi_wvalid <= 0;
    s_axi_rready <= 0;
    s_axi_bready <= 0;
  endtask

  task automatic test_flags_tiles();
    item("flags_id_and_reset_value");
    agent_expect(12'h000, '1, ID_VALUE, "ID");
    expect_flags(16'h0, "RESULT_FLAGS after reset");

    item("flags_overflow_all_tiles");
    for (int t = 0; t < 8; t++) queue_result(t, 1);
    run_job(JOB_DRAIN);
    expect_flags(16'h00FF, "overflow on every tile");
    expect_flags(16'h00FF, "overflow on every tile, read again");
    clear_flags(16'hFFFF);
    expect_flags(16'h0, "overflow flags cleared");

    item("flags_error_all_tiles");
    for (int t = 0; t < 8; t++) queue_result(t, 0);
    run_job(JOB_DRAIN);
    expect_flags(16'hFF00, "error on every tile");
    clear_flags(16'hFFFF);
    expect_flags(16'h0, "error flags cleared");

    // a clean result of another tile comes beside each flagged one
    item("flags_each_tile_each_kind");
    for (int t = 0; t < 8; t++)
      for (int kind = 0; kind < 3; kind++) begin
        queue_result(t, kind);
        queue_result((t + 3 + kind) % 8, 3);
        run_job(JOB_DRAIN);
        expect_flags(flag_bits(t, kind), $sformatf("tile %0d %s", t, kind_name(kind)));
        clear_flags(flag_bits(t, kind));
        expect_flags(16'h0, $sformatf("tile %0d %s cleared", t, kind_name(kind)));
      end

    item("flags_sticky_and_single_bit_clears");
    for (int t = 0; t < 8; t++) queue_result(t, 2);
    run_job(JOB_DRAIN);
    expect_flags(16'hFFFF, "both flags on every tile");
    for (int t = 0; t < 8; t++) queue_result(t, 3);
    run_job(JOB_DRAIN);
    expect_flags(16'hFFFF, "flags after clean results");
    for (int b = 0; b < 16; b++) begin
      clear_flags(16'h1 << b);
      expect_flags(16'hFFFF << (b + 1), $sformatf("bit %0d cleared alone", b));
    end
  endtask

  // A result is held on the port and taken at one chosen edge while a write
  // clears its bits, the take moving one cycle at a time from before the
  // write to after its answer. Sets and clears land only on the edges on
  // which the link counters change, every second edge, so the first take
  // whose bits stay set is the one whose set lands on the clear edge, four
  // edges after the take. That edge must come before the answer.
  task automatic race_sweep(int kind, int start, string name);
    logic [31:0] data;
    longint latency;
    int offsets [$];
    int latencies [$];
    bit kept [$];
    int group [$];
    bit met = 0;

    clear_flags(16'hFFFF);
    latency = write_latency();
    for (int delay = 1; delay <= int'(latency) + 12; delay++) begin
      int a = (start + delay) % 8;
      int u = (a + 3) % 8;
      int v = (a + 5) % 8;
      logic [15:0] swept = flag_bits(a, kind);
      logic [15:0] others = (16'h0100 << u) | (16'h0100 << v);
      logic [15:0] mask = swept | others | (16'h0001 << u);

      clear_flags(16'hFFFF);
      queue_result(u, 0);
      queue_result(v, 0);
      run_job(JOB_DRAIN);
      res_ready <= 0;
      queue_result(a, kind);
      wait_on_port(a);
      @(posedge axi_clk);
      fork
        begin
          idle(8);
          clear_flags(mask);
        end
        begin
          idle(delay);
          take_once();
        end
      join
      agent_read(RESULT_FLAGS, data);
      res_ready <= 1;
      run_job(JOB_DRAIN);

      if ((data[15:0] & ~swept) != 16'h0)
        fail($sformatf("%s: take %0d cycles on, bits %04h not cleared (read %04h)", name, delay, data[15:0] & ~swept, data[15:0]));
      if ((data[15:0] & swept) != 16'h0 && (data[15:0] & swept) != swept)
        fail($sformatf("%s: take %0d cycles on, only part of %04h kept (read %04h)", name, delay, swept, data[15:0]));
      offsets.push_back(int'(flag_last_take[a] - flag_write_seen));
      latencies.push_back(int'(write_latency()));
      kept.push_back((data[15:0] & swept) != 16'h0);
      if (trace) $display("%s: take at %0d from the write, answer at %0d, kept %0d", name, offsets[$], latencies[$], kept[$]);
    end

    // each answer time on its own
    foreach (latencies[i]) begin
      int first_kept = 1 << 30;
      int last_cleared = -(1 << 30);
      bit seen = 0;
      foreach (group[j]) if (group[j] == latencies[i]) seen = 1;
      if (seen) continue;
      group.push_back(latencies[i]);
      foreach (latencies[j])
        if (latencies[j] == latencies[i]) begin
          if (kept[j] && offsets[j] < first_kept) first_kept = offsets[j];
          if (!kept[j] && offsets[j] > last_cleared) last_cleared = offsets[j];
        end
      if (last_cleared > first_kept)
        fail($sformatf("%s: a take %0d cycles from the write was cleared after one at %0d stayed set", name, last_cleared, first_kept));
      else if (first_kept - last_cleared == 1) begin
        if (first_kept + 4 >= latencies[i])
          fail($sformatf("%s: the first set to survive the clear landed at edge %0d from the write, not before the answer at %0d",
                         name, first_kept + 4, latencies[i]));
        else begin
          met = 1;
          $display("%s: set and clear met at edge %0d from the write (take at %0d), answer at %0d",
                   name, first_kept + 4, first_kept, latencies[i]);
        end
      end
    end
    if (met) item({name, "_met"});
    else fail($sformatf("%s: no take was shown to meet the clear edge", name));
  endtask

  task automatic test_flags_race();
    item("flags_set_meets_clear");
    race_sweep(0, 0, "error_race");
    race_sweep(2, 4, "both_race");
  endtask

  task automatic test_flags_resets();
    logic [31:0] data;
    logic [1:0] resp;
    longint latency;
    int takes;
    int kept_cases = 0;
    int cleared_cases = 0;

    item("flags_core_reset_mid_traffic");
    for (int t = 0; t < 8; t++) queue_result(t, 0);
    run_job(JOB_DRAIN);
    expect_flags(16'hFF00, "errors before the core reset");
    for (int t = 0; t < 8; t++) queue_result(t, t % 3);
    ready_toggle = 1;
    takes = results_taken;
    while (results_taken < takes + 3) @(posedge clk);
    rst_n <= 0;
    idle(1);
    forget_traffic();
    ready_toggle = 0;
    res_ready <= 1;
    agent_expect(RESULT_FLAGS, '1, 32'h0, "RESULT_FLAGS in core reset");
    write_at_once(32'hFFFF, 4'b0011, "clearing write in core reset");
    idle(2);
    rst_n <= 1;

    item("flags_first_read_after_core_reset");
    agent_access(0, RESULT_FLAGS, 0, 4'hF, data, resp);
    if (resp !== OKAY || data !== 32'h0) fail($sformatf("first RESULT_FLAGS read after a core reset answered %0d, %08h", resp, data));
    run_job(JOB_LINK);
    queue_result(1, 0);
    queue_result(2, 1);
    run_job(JOB_DRAIN);
    expect_flags(16'h0204, "flags set after a core reset");

    item("flags_first_write_after_core_reset");
    core_reset_pulse();
    clear_flags(16'hFFFF);
    expect_flags(16'h0, "after a first write that found the flags reset");
    core_reset_pulse();
    link_up_quiet();
    queue_result(2, 0);
    queue_result(6, 2);
    run_job(JOB_DRAIN);
    idle(6);
    clear_flags(16'h4400);
    expect_flags(16'h0040, "first access after a core reset clears two of three flags");

    item("flags_core_reset_during_clear");
    run_job(JOB_LINK);
    clear_flags(16'hFFFF);
    latency = write_latency();
    for (int delay = 0; delay <= int'(latency) + 6; delay++) begin
      run_job(JOB_LINK);
      queue_result(delay % 8, 0);
      run_job(JOB_DRAIN);
      @(posedge axi_clk);
      fork
        clear_flags(16'hFFFF);
        begin
          idle(delay);
          rst_n <= 0;
        end
      join
      idle(1);
      forget_traffic();
      idle(10);
      rst_n <= 1;
      expect_flags(16'h0, $sformatf("core reset %0d cycles into a clearing write", delay));
    end
    run_job(JOB_LINK);

    item("flags_axi_reset_mid_traffic");
    for (int t = 0; t < 4; t++) queue_result(t, 0);
    run_job(JOB_DRAIN);
    expect_flags(16'h0F00, "errors before the AXI reset");
    res_ready <= 0;
    queue_result(5, 0);
    wait_on_port(5);
    queue_result(6, 1);
    queue_result(7, 0);
    takes = flag_takes_in_axi_reset;
    @(posedge axi_clk);
    axi_rst_n <= 0;
    idle(3);
    take_once();
    res_ready <= 1;
    wait_sent();
    idle(300);
    @(posedge axi_clk);
    axi_rst_n <= 1;
    if (flag_takes_in_axi_reset < takes + 3)
      fail($sformatf("%0d results taken during the AXI reset, 3 expected", flag_takes_in_axi_reset - takes));

    item("flags_first_read_after_axi_reset");
    agent_access(0, RESULT_FLAGS, 0, 4'hF, data, resp);
    if (resp !== OKAY || data !== 32'hAF40)
      fail($sformatf("first RESULT_FLAGS read after an AXI reset answered %0d, %08h, expected %08h", resp, data, 32'hAF40));
    run_job(JOB_DRAIN);

    item("flags_first_write_after_axi_reset");
    @(posedge axi_clk);
    axi_rst_n <= 0;
    repeat (4) @(posedge axi_clk);
    axi_rst_n <= 1;
    clear_flags(16'h0F40);
    expect_flags(16'hA000, "first access after an AXI reset clears");

    // The AXI reset is swept across a clearing write. The first access after
    // it alternates between a read and a write that clears another bit.
    item("flags_axi_reset_during_clear");
    clear_flags(16'hFFFF);
    latency = write_latency();
    for (int delay = 0; delay <= int'(latency) / 2 + 3; delay++)
      for (int first = 0; first < 2; first++) begin
        int a = (delay + first) % 8;
        int b = (a + 1) % 8;
        int c = (a + 2) % 8;
        logic [15:0] mask = (16'h0100 << a) | (16'h0001 << b);
        logic [15:0] other = 16'h0100 << c;
        int abandoned = flag_abandoned_clears;

        clear_flags(16'hFFFF);
        queue_result(a, 0);
        queue_result(b, 1);
        queue_result(c, 0);
        run_job(JOB_DRAIN);
        expect_flags(mask | other, "before the cut write");
        @(posedge axi_clk);
        fork
          agent_access(1, RESULT_FLAGS, {16'h0, mask}, 4'hF, data, resp);
          begin
            repeat (delay) @(posedge axi_clk);
            axi_rst_n <= 0;
          end
        join
        drop_axi_requests();
        repeat (4) @(posedge axi_clk);
        axi_rst_n <= 1;
        if (first == 0) begin
          agent_access(0, RESULT_FLAGS, 0, 4'hF, data, resp);
          if (resp !== OKAY) fail("first read after an AXI reset not OKAY");
        end else begin
          clear_flags(other);
          agent_read(RESULT_FLAGS, data);
          if ((data[15:0] & other) != 16'h0) fail($sformatf("clear after an abandoned one left %04h", data[15:0]));
        end
        if ((data[15:0] & mask) != mask && (data[15:0] & mask) != 16'h0)
          fail($sformatf("AXI reset %0d cycles into a clear of %04h left %04h", delay, mask, data[15:0]));
        if (flag_abandoned_clears != abandoned) begin
          if ((data[15:0] & mask) == mask) kept_cases++;
          else cleared_cases++;
        end
      end
    $display("clearing writes cut by an AXI reset: %0d kept their bits, %0d cleared them", kept_cases, cleared_cases);
    if (kept_cases == 0 || cleared_cases == 0) fail("the AXI reset sweep missed a kept or a cleared case");
  endtask

  task automatic test_flags_strobes();
    item("flags_strobes");
    for (int t = 0; t < 8; t++) queue_result(t, 2);
    run_job(JOB_DRAIN);
    expect_flags(16'hFFFF, "every flag set");
    write_at_once(32'hFFFF_FFFF, 4'b0000, "write without strobes");
    expect_flags(16'hFFFF, "after a write without strobes");
    write_at_once(32'hFFFF_FFFF, 4'b1100, "write of bytes 3 and 2");
    expect_flags(16'hFFFF, "after a write of bytes 3 and 2");
    write_at_once(32'hFFFF_0000, 4'b1111, "write of ones in [31:16] only");
    expect_flags(16'hFFFF, "after ones in [31:16] only");
    clear_flags(16'hFF5A, 4'b0001);
    expect_flags(16'hFFA5, "byte 0 alone");
    clear_flags(16'h3CFF, 4'b0010);
    expect_flags(16'hC3A5, "byte 1 alone");
    agent_write(RESULT_FLAGS, 32'hFFFF_8001, 4'b0011);
    expect_flags(16'h43A4, "bytes 1 and 0 with ones in [31:16]");
    agent_write(RESULT_FLAGS, 32'h0000_0300, 4'b1110);
    expect_flags(16'h40A4, "byte 1 with strobes 3 to 1");
    agent_write(RESULT_FLAGS, 32'h0000_0024, 4'b1101);
    expect_flags(16'h4080, "byte 0 with strobes 3, 2 and 0");
    clear_flags(16'hFFFF, 4'b1111);
    expect_flags(16'h0, "every strobe");
  endtask

  task automatic test_flags_counters();
    logic [31:0] counts [4];
    logic [31:0] data;
    logic [15:0] expected = '0;

    item("count_clear_keeps_flags");
    for (int t = 0; t < 8; t++) begin
      queue_result(t, t % 3);
      expected |= flag_bits(t, t % 3);
    end
    run_job(JOB_DRAIN);
    expect_flags(expected, "flags before COUNT_CLEAR");
    agent_read(12'h01C, data);
    if (data == 0) fail("no result counted before COUNT_CLEAR");
    agent_write(12'h020, 32'h1);
    agent_expect(12'h01C, '1, 32'h0, "RESULTS cleared");
    expect_flags(expected, "flags after COUNT_CLEAR");
    agent_write(12'h020, 32'hFFFF_FFFF);
    expect_flags(expected, "flags after COUNT_CLEAR of every bit");

    item("flags_clear_keeps_counters");
    for (int t = 0; t < 8; t++) queue_result(t, 3);
    push_frame(3'd1, '0, -1, 2);
    run_job(JOB_DRAIN);
    for (int i = 0; i < 4; i++) agent_read(12'(12'h010 + 4 * i), counts[i]);
    if (counts[0] == 0 || counts[1] == 0 || counts[3] == 0)
      fail($sformatf("counters not running: FRAMES %0d CRC_ERRORS %0d RESULTS %0d", counts[0], counts[1], counts[3]));
    clear_flags(16'h0001);
    clear_flags(16'hFFFF, 4'b1111);
    agent_write(RESULT_FLAGS, 32'hFFFF_FFFF, 4'b1111);
    for (int i = 0; i < 4; i++)
      agent_expect(12'(12'h010 + 4 * i), '1, counts[i], $sformatf("counter %03h after RESULT_FLAGS writes", 12'h010 + 4 * i));
    expect_flags(16'h0, "flags cleared");
  endtask

  // ---------------------------------------------------------------------------
  // ALIGNMENT LOST
  // ---------------------------------------------------------------------------

  // The caller must make sure that no loss and no clear can land between the
  // two reads, since STATUS[17] and ALIGN_LOSSES must then agree.
  task automatic read_align(string what, output logic [31:0] status, output logic [31:0] losses);
    read_reg(12'h008, status);
    read_reg(12'h018, losses);
    if (status[17] !== (losses != 0))
      fail($sformatf("%s: STATUS %08h has ALIGN_LOST %b with ALIGN_LOSSES %0d", what, status, status[17], losses));
  endtask

  task automatic expect_align(string what, logic [31:0] losses);
    logic [31:0] status, count;
    read_align(what, status, count);
    if (count !== losses) fail($sformatf("%s: ALIGN_LOSSES %0d, expected %0d", what, count, losses));
  endtask

  function automatic string cause_name(int cause);
    case (cause)
      0: return "without K";
      1: return "PHY lock low";
      2: return "PHY lane_ok low";
      default: return "both lanes without K";
    endcase
  endfunction

  // One alignment loss on the lane, or two for cause 3. The lane stays down
  // for causes 1 and 2 until restore_lanes.
  task automatic lose_lane(int lane, int cause);
    case (cause)
      0: begin
        for (int i = 0; i < 100; i++) push_word(lane == 0 ? {SYM_K, 16'h0} : {16'h0, SYM_K});
        wait_sent();
      end
      1: begin
        phy_lock[lane] = 0;
        idle(12);
      end
      2: begin
        phy_lane_ok[lane] = 0;
        idle(12);
      end
      default: begin
        phy_stuck = 1;
        idle(100);
        phy_stuck = 0;
      end
    endcase
  endtask

  task automatic restore_lanes();
    phy_lock = '{1, 1};
    phy_lane_ok = '{1, 1};
    link_up();
  endtask

  task automatic lose_and_check(int lane, int cause, logic [31:0] losses);
    string what = (cause == 3) ? cause_name(cause) : $sformatf("lane %0d %s", lane, cause_name(cause));
    lose_lane(lane, cause);
    expect_align({what, ", after the loss"}, losses);
    restore_lanes();
    expect_align({what, ", link up again"}, losses);
  endtask

  // A COUNT_CLEAR write races a PHY lock drop on lane 1, the drop moving one
  // cycle at a time from before the write to well after its answer. Losses
  // and clears land only on the edges on which the link counters change,
  // every second edge, so the last drop whose loss is cleared, one cycle
  // before the first whose loss survives, is counted on the clear edge.
  // With from_lost set, lane 0 has already lost alignment once.
  task automatic align_race(bit from_lost, string name);
    int offsets [$];
    bit kept [$];
    int last_cleared = -1;
    int first_kept = -1;
    bit ordered = 1;

    for (int delay = 0; delay <= 30; delay++) begin
      logic [31:0] status, losses;
      string what = $sformatf("%s: lock drop %0d cycles on", name, delay);

      write_reg(12'h020, 32'h1);
      if (from_lost) begin
        lose_lane(0, 2);
        restore_lanes();
      end
      expect_align({what, ", before the race"}, 32'(from_lost));

      // race
      @(posedge axi_clk);
      fork
        begin
          idle(8);
          write_reg(12'h020, 32'h1);
        end
        begin
          idle(delay);
          phy_lock[1] = 0;
        end
      join
      idle(20);
      read_align(what, status, losses);
      if (status[10]) fail($sformatf("%s: lane 1 still locked, STATUS %08h", what, status));
      if (losses > 1) fail($sformatf("%s: ALIGN_LOSSES %0d after one loss and a clear", what, losses));
      offsets.push_back(delay);
      kept.push_back(losses != 0);
      if (trace) $display("%s: ALIGN_LOSSES %0d, STATUS %08h", what, losses, status);
      restore_lanes();
    end

    // outcomes in order of the drop
    foreach (kept[i])
      if (kept[i]) begin
        if (first_kept < 0) first_kept = offsets[i];
      end else begin
        if (first_kept >= 0) ordered = 0;
        last_cleared = offsets[i];
      end
    if (!ordered)
      fail($sformatf("%s: a loss from a drop %0d cycles on was cleared after one from %0d survived", name, last_cleared, first_kept));
    else if (first_kept < 0 || last_cleared < 0)
      fail($sformatf("%s: the sweep never crossed the clear (first loss kept at %0d, last cleared at %0d)", name, first_kept, last_cleared));
    else begin
      $display("%s: the loss from a drop %0d cycles on met the clear edge", name, last_cleared);
      item({name, "_met"});
    end
  endtask

  task automatic test_align_lost();
    logic [31:0] status, losses;
    int lanes [4] = '{0, 1, 1, 0};
    int causes [4] = '{0, 0, 1, 2};
    string labels [4] = '{"no_idles", "no_idles", "lock", "lane_ok"};

    item("align_lost_id");
    expect_reg(12'h000, '1, ID_VALUE, "ID");

    item("align_lost_after_reset");
    expect_align("after reset", 0);

    for (int i = 0; i < 4; i++) begin
      item($sformatf("align_lost_lane%0d_%s", lanes[i], labels[i]));
      write_reg(12'h020, 32'h1);
      expect_align($sformatf("lane %0d %s, counters cleared", lanes[i], cause_name(causes[i])), 0);
      lose_and_check(lanes[i], causes[i], 1);
    end
    check_after_link("after alignment losses");

    item("align_lost_further_losses");
    lose_and_check(0, 1, 2);
    lose_and_check(1, 2, 3);
    lose_and_check(0, 3, 5);

    item("align_lost_kept_by_other_writes");
    write_reg(12'h020, 32'hFFFF_FFFE);
    expect_align("COUNT_CLEAR with bit 0 clear", 5);
    write_reg(12'h020, 32'h1, 4'b1110);
    expect_align("COUNT_CLEAR without strobe 0", 5);
    write_reg(12'h020, 32'hFFFF_FFFF, 4'b0000);
    expect_align("COUNT_CLEAR without strobes", 5);
    write_reg(RESULT_FLAGS, 32'hFFFF_FFFF);
    expect_align("RESULT_FLAGS write", 5);

    item("align_lost_cleared");
    write_reg(12'h020, 32'h1, 4'b0001);
    expect_align("COUNT_CLEAR of byte 0", 0);
    lose_and_check(1, 1, 1);
    write_reg(12'h020, 32'hFFFF_FFFF);
    expect_align("COUNT_CLEAR of every bit", 0);

    item("align_lost_core_reset");
    lose_and_check(0, 2, 1);
    rst_n <= 0;
    idle(1);
    forget_traffic();
    read_align("first reads in core reset", status, losses);
    if (status[17:16] !== 2'b01 || losses !== 0)
      fail($sformatf("first reads in core reset: STATUS %08h, ALIGN_LOSSES %0d", status, losses));
    idle(8);
    expect_reg(12'h008, 32'h3_0000, 32'h1_0000, "STATUS late in core reset");
    rst_n <= 1;
    idle(6);
    link_up();
    expect_align("after core reset", 0);

    item("align_lost_axi_reset");
    lose_and_check(1, 1, 1);
    @(posedge axi_clk);
    axi_rst_n <= 0;
    repeat (4) @(posedge axi_clk);
    axi_rst_n <= 1;
    expect_align("after an AXI reset", 1);

    // loss inside an AXI reset
    write_reg(12'h020, 32'h1);
    @(posedge axi_clk);
    axi_rst_n <= 0;
    lose_lane(0, 1);
    repeat (4) @(posedge axi_clk);
    axi_rst_n <= 1;
    expect_align("loss during an AXI reset", 1);
    restore_lanes();
    check_after_link("after resets");

    item("align_lost_meets_clear");
    align_race(0, "race_from_clear");
    align_race(1, "race_from_lost");
    check_after_link("after the races");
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
      "link": begin
        test_link();
        reset_both(10, 5);
        link_up();
        test_align_lost();
      end
      "axi": begin
        test_flags_tiles();
        test_flags_strobes();
        test_flags_counters();
        test_flags_race();
        reset_both(10, 5);
        link_up();
        test_axi();
      end
      "resets": begin
        test_resets();
        test_flags_resets();
      end
      "dense":    test_dense(12);
      "patterns": test_patterns();
      "tiles": begin
        test_tile_ctrl();
        test_late_ready();
        test_core_reset_access();
        test_align();
      end
      "flags_tiles":    test_flags_tiles();
      "flags_race":     test_flags_race();
      "flags_resets":   test_flags_resets();
      "flags_strobes":  test_flags_strobes();
      "flags_counters": test_flags_counters();
      "align_lost":     test_align_lost();
      default:    fail($sformatf("unknown test %s", test_name));
    endcase
    drain();

    $display("test %s: %0d results checked against the model, %0d fault patterns checked for their logical effect",
             test_name, checked, known_checked);
    if (index_errors != 0) $display("%0d results carried a wrong tile index", index_errors);
    $display("RESULT_FLAGS: %0d reads compared with the model", flag_reads_compared);
    $write("items:");
    foreach (items[i]) $write(" %s", items[i]);
    $display("");
    if (checked == 0) fail("no result was checked");
    if (errors != 0) $display("BENCH FAIL");
    else $display("BENCH PASS");
    $finish;
  end

endmodule
