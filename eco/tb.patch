diff -ru a/tb/ldec_top_tb.sv b/tb/ldec_top_tb.sv
--- a/tb/ldec_top_tb.sv
+++ b/tb/ldec_top_tb.sv
@@ -315,6 +315,323 @@
   end
 
   // ---------------------------------------------------------------------------
+  // RESULT_FLAGS MODEL
+  // ---------------------------------------------------------------------------
+
+  localparam logic [31:0] ID_VALUE     = 32'h4C44_0101;
+  localparam logic [11:0] RESULT_FLAGS = 12'h024;
+  localparam int          FLAG_COMBINATIONS = 4096;   // most that a read may leave open
+
+  // Edges are counted in clk cycles, and axi_clk edges are the even ones. A
+  // set lands 3 or 4 edges after its take, and a clear between the first
+  // edge that sees its write and the edge before BVALID rises, because the
+  // answer follows the acknowledge raised with the clear. Both land on the
+  // edges on which the link counters change. Those edges alternate, so one
+  // parity covers every event until the next core reset. The model keeps
+  // both parities until the reads rule one out, and tries every clear edge
+  // that the window and the parity allow.
+  typedef struct {
+    bit          clear;
+    bit          optional;                   // abandoned by an AXI reset
+    logic [15:0] mask;
+    longint      first;                      // take edge of a set, window of a clear
+    longint      last;
+  } flag_event_t;
+
+  typedef struct {
+    longint      first;                      // edges the read may sample
+    longint      last;
+    logic [15:0] value;
+  } flag_read_t;
+
+  flag_event_t flag_events [$];
+  flag_read_t  flag_reads [$];               // reads since flag_base_edge
+  logic [15:0] flag_base = '0;               // as it stands at flag_base_edge
+  longint      flag_base_edge = 0;
+  bit          flag_parity [2] = '{1, 1};
+  int          flag_reads_compared = 0;
+  bit          flag_core_in_reset = 0;
+  bit          flag_axi_in_reset = 0;
+
+  // last accesses and takes, for the tests
+  bit          flag_write_open = 0;
+  logic [11:0] flag_write_addr;
+  logic [15:0] flag_write_mask;
+  longint      flag_write_seen = 0;          // first axi edge with both valids
+  longint      flag_write_answered = 0;      // edge at which BVALID rose
+  bit          flag_read_open = 0;
+  logic [11:0] flag_read_addr;
+  longint      flag_read_taken = 0;
+  longint      flag_last_take [8] = '{default: -1};
+  int          flag_takes_in_axi_reset = 0;
+  int          flag_abandoned_clears = 0;
+
+  function automatic longint flag_on_parity(longint at, int parity);
+    return (at % 2 == longint'(parity)) ? at : at + 1;
+  endfunction
+
+  // choices of a clear: its window's edges of the parity, then none if optional
+  function automatic int flag_choices(flag_event_t ev, int parity);
+    longint start = flag_on_parity(ev.first, parity);
+    int edges = (ev.last < start) ? 0 : int'((ev.last - start) / 2) + 1;
+    return ev.clear ? edges + int'(ev.optional) : 1;
+  endfunction
+
+  function automatic longint flag_event_edge(flag_event_t ev, int parity, int choice);
+    longint start;
+    if (!ev.clear) return flag_on_parity(ev.first + 3, parity);
+    start = flag_on_parity(ev.first, parity);
+    if (start + 2 * choice > ev.last) return -1;
+    return start + 2 * choice;
+  endfunction
+
+  function automatic int flag_combinations(int parity);
+    longint total = 1;
+    foreach (flag_events[i]) begin
+      total *= flag_choices(flag_events[i], parity);
+      if (total > longint'(FLAG_COMBINATIONS)) return FLAG_COMBINATIONS + 1;
+    end
+    return int'(total);
+  endfunction
+
+  function automatic void flag_pick(int parity, int combination, output int choice [$]);
+    choice.delete();
+    foreach (flag_events[i]) begin
+      int count = flag_choices(flag_events[i], parity);
+      choice.push_back(combination % count);
+      combination /= count;
+    end
+  endfunction
+
+  // the register as it stands at edge `at`, where a set wins over a clear at one edge
+  function automatic logic [15:0] flag_value(int parity, int choice [$], longint at);
+    logic [15:0] value = flag_base;
+    longint edges [$];
+    longint now = flag_base_edge - 1;
+    foreach (flag_events[i]) edges.push_back(flag_event_edge(flag_events[i], parity, choice[i]));
+    forever begin
+      longint next = at;
+      logic [15:0] cleared = '0;
+      logic [15:0] set = '0;
+      foreach (edges[i])
+        if (edges[i] > now && edges[i] < next) next = edges[i];
+      if (next >= at) break;
+      foreach (edges[i])
+        if (edges[i] == next) begin
+          if (flag_events[i].clear) cleared |= flag_events[i].mask;
+          else set |= flag_events[i].mask;
+        end
+      value = (value & ~cleared) | set;
+      now = next;
+    end
+    return value;
+  endfunction
+
+  function automatic bit flag_fits(int parity, int choice [$], flag_read_t read);
+    for (longint x = read.first; x <= read.last; x++)
+      if (flag_value(parity, choice, x) === read.value) return 1;
+    return 0;
+  endfunction
+
+  function automatic bit flag_fits_reads(int parity, int choice [$]);
+    foreach (flag_reads[i])
+      if (!flag_fits(parity, choice, flag_reads[i])) return 0;
+    return 1;
+  endfunction
+
+  function automatic void flag_check_read(flag_read_t read);
+    bit fits [2] = '{0, 0};
+    string allowed = "";
+    int listed = 0;
+    int choice [$];
+    flag_reads_compared++;
+    for (int parity = 0; parity < 2; parity++) begin
+      int total;
+      if (!flag_parity[parity]) continue;
+      total = flag_combinations(parity);
+      if (total > FLAG_COMBINATIONS) begin
+        fail("RESULT_FLAGS model has too many open events");
+        total = 0;
+      end
+      for (int c = 0; c < total; c++) begin
+        flag_pick(parity, c, choice);
+        if (!flag_fits_reads(parity, choice)) continue;
+        if (flag_fits(parity, choice, read)) fits[parity] = 1;
+        else if (listed < 6) begin
+          string value = $sformatf(" %04h", flag_value(parity, choice, read.last));
+          bit known = 0;
+          for (int i = 0; i + 5 <= allowed.len(); i += 5)
+            if (allowed.substr(i, i + 4) == value) known = 1;
+          if (!known) begin
+            allowed = {allowed, value};
+            listed++;
+          end
+        end
+      end
+    end
+    if (fits[0] || fits[1]) begin
+      flag_parity = fits;
+      flag_reads.push_back(read);
+      return;
+    end
+    fail($sformatf("RESULT_FLAGS read %04h sampled at edge %0d to %0d, the model allows%s",
+                   read.value, read.first, read.last, allowed));
+
+    // go on from what was read
+    flag_base = read.value;
+    flag_base_edge = read.last;
+    flag_reads.delete();
+    flag_parity = '{1, 1};
+    for (int i = flag_events.size() - 1; i >= 0; i--)
+      if ((flag_events[i].clear ? flag_events[i].last : flag_events[i].first + 4) < read.last)
+        flag_events.delete(i);
+      else if (flag_events[i].clear && flag_events[i].first < read.last)
+        flag_events[i].first = read.last;
+  endfunction
+
+  // Fold every event that lies before `at` in every combination still open
+  // into the base, once the value there is certain.
+  function automatic void flag_settle(longint at);
+    bit earlier [$];
+    bit later [$];
+    bit have = 0;
+    logic [15:0] value;
+    int choice [$];
+    foreach (flag_events[i]) begin
+      earlier.push_back(0);
+      later.push_back(0);
+    end
+    for (int parity = 0; parity < 2; parity++) begin
+      int total;
+      if (!flag_parity[parity]) continue;
+      total = flag_combinations(parity);
+      if (total > FLAG_COMBINATIONS) return;
+      for (int c = 0; c < total; c++) begin
+        logic [15:0] here;
+        flag_pick(parity, c, choice);
+        if (!flag_fits_reads(parity, choice)) continue;
+        foreach (flag_events[i]) begin
+          longint landing = flag_event_edge(flag_events[i], parity, choice[i]);
+          if (landing >= at) later[i] = 1;
+          else earlier[i] = 1;
+        end
+        here = flag_value(parity, choice, at);
+        if (have && here !== value) return;
+        value = here;
+        have = 1;
+      end
+    end
+    if (!have) return;
+    foreach (flag_events[i])
+      if (earlier[i] && later[i]) return;
+    for (int i = flag_events.size() - 1; i >= 0; i--)
+      if (earlier[i]) flag_events.delete(i);
+    flag_base = value;
+    flag_base_edge = at;
+    flag_reads.delete();
+  endfunction
+
+  function automatic void flag_add(bit clear, bit optional, logic [15:0] mask, longint first, longint last);
+    flag_event_t ev;
+    ev.clear = clear;
+    ev.optional = optional;
+    ev.mask = mask;
+    ev.first = (clear && first < flag_base_edge) ? flag_base_edge : first;
+    ev.last = last;
+    // a clear that ended before the base acted on a register that a core
+    // reset has since cleared
+    if (clear && ev.last < ev.first) return;
+    flag_events.push_back(ev);
+  endfunction
+
+  // MONITOR
+  always @(posedge clk) begin
+    longint settle_at;
+    if (axi_clk) begin
+      if (axi_rst_n_pin !== 1'b1) begin
+        // A clearing write cut by the reset may still clear, whole, until
+        // just after the edge at which the reset drops its request.
+        if (!flag_axi_in_reset && flag_write_open && flag_write_addr == RESULT_FLAGS && flag_write_mask != '0) begin
+          flag_add(1, 1, flag_write_mask, flag_write_seen + 1, cycle + 3);
+          flag_abandoned_clears++;
+        end
+        flag_axi_in_reset = 1;
+        flag_write_open = 0;
+        flag_read_open = 0;
+      end else begin
+        flag_axi_in_reset = 0;
+
+        // reads
+        if (flag_read_open && s_axi_rvalid === 1'b1) begin
+          flag_read_open = 0;
+          if (flag_read_addr == RESULT_FLAGS) begin
+            flag_read_t read;
+            read.first = flag_read_taken;
+            read.last = cycle - 2;
+            read.value = s_axi_rdata[15:0];
+            if (s_axi_rresp !== OKAY || s_axi_rdata[31:16] !== 16'h0)
+              fail($sformatf("RESULT_FLAGS read answered %0d with %08h", s_axi_rresp, s_axi_rdata));
+            // a read sampled before a core reset can no longer be compared
+            if (read.last >= flag_base_edge) begin
+              if (read.first < flag_base_edge) read.first = flag_base_edge;
+              flag_check_read(read);
+            end
+          end
+        end
+        if (!flag_read_open && s_axi_arvalid_pin === 1'b1 && s_axi_arready === 1'b1) begin
+          flag_read_open = 1;
+          flag_read_addr = s_axi_araddr_pin;
+          flag_read_taken = cycle;
+        end
+
+        // writes
+        if (flag_write_open && s_axi_bvalid === 1'b1) begin
+          flag_write_open = 0;
+          flag_write_answered = cycle - 2;
+          if (flag_write_addr == RESULT_FLAGS && flag_write_mask != '0)
+            flag_add(1, 0, flag_write_mask, flag_write_seen + 1, flag_write_answered - 1);
+        end
+        if (!flag_write_open && s_axi_awvalid_pin === 1'b1 && s_axi_wvalid_pin === 1'b1) begin
+          flag_write_open = 1;
+          flag_write_addr = s_axi_awaddr_pin;
+          flag_write_mask = {{8{s_axi_wstrb_pin[1]}} & s_axi_wdata_pin[15:8],
+                             {8{s_axi_wstrb_pin[0]}} & s_axi_wdata_pin[7:0]};
+          flag_write_seen = cycle;
+        end
+      end
+    end
+
+    // a core reset clears the register from the first edge that finds rst_n low
+    if (rst_n_pin !== 1'b1) begin
+      if (!flag_core_in_reset) begin
+        flag_events.delete();
+        flag_reads.delete();
+        flag_base = '0;
+        flag_base_edge = cycle;
+        flag_parity = '{1, 1};
+      end
+      flag_core_in_reset = 1;
+    end else begin
+      flag_core_in_reset = 0;
+    end
+
+    // takes
+    if (rst_n_pin === 1'b1 && core_reset_acted && res_valid === 1'b1 && res_ready_pin === 1'b1) begin
+      int t;
+      t = res_data[18:16];
+      flag_last_take[t] = cycle;
+      if (axi_rst_n_pin !== 1'b1) flag_takes_in_axi_reset++;
+      if (res_data[3:2] != 2'b00)
+        flag_add(0, 0, (16'(res_data[3]) << (8 + t)) | (16'(res_data[2]) << t), cycle, cycle);
+    end
+
+    settle_at = cycle;
+    if (flag_read_open && flag_read_taken < settle_at) settle_at = flag_read_taken;
+    if (flag_write_open && flag_write_seen + 1 < settle_at) settle_at = flag_write_seen + 1;
+    if (flag_events.size() != 0 && settle_at > flag_base_edge) flag_settle(settle_at);
+  end
+
+  // ---------------------------------------------------------------------------
   // LINK DRIVERS
   // ---------------------------------------------------------------------------
 
@@ -859,11 +1176,11 @@
     logic [1:0] resp;
 
     item("top_registers");
-    expect_reg(12'h000, '1, 32'h4C44_0100, "ID");
+    expect_reg(12'h000, '1, ID_VALUE, "ID");
     expect_reg(12'h004, 32'hFF, 32'hFF, "CTRL reset");
     expect_reg(12'h00C, 32'h3F, 32'h03, "PHY_CTRL reset");
     expect_reg(12'h008, 32'h1_FFFF, 32'h0_FE00, "STATUS idle");
-    for (int a = 12'h024; a < 12'h100; a += 4) begin
+    for (int a = 12'h028; a < 12'h100; a += 4) begin
       write_reg(12'(a), 32'hFFFF_FFFF);
       expect_reg(12'(a), '1, 32'h0, "unused address");
     end
@@ -1086,7 +1403,7 @@
     axi_rst_n <= 1;
     item("access_first_cycle_after_axi_reset");
     axi_read(12'h000, data, resp);
-    if (resp !== OKAY || data != 32'h4C44_0100) fail("ID after AXI reset");
+    if (resp !== OKAY || data != ID_VALUE) fail("ID after AXI reset");
     expect_reg(12'h004, 32'hFF, 32'hFF, "CTRL after AXI reset");
     expect_reg(12'h00C, 32'h3F, 32'h03, "PHY_CTRL after AXI reset");
     drain();
@@ -1106,7 +1423,7 @@
       forget_traffic();
       idle(4);
       axi_read(12'h000, data, resp);
-      if (resp !== OKAY || data != 32'h4C44_0100) fail("ID after both resets");
+      if (resp !== OKAY || data != ID_VALUE) fail("ID after both resets");
       do axi_read(tile_addr(d % 8, 8), data, resp); while (resp === SLVERR);
       if (resp !== OKAY || data[7:0] != 8'(model[0].dec.entries)) fail($sformatf("tile access after both resets (delay %0d)", d));
     end
@@ -1417,7 +1734,7 @@
       axi_write(tile_addr(t, 0), 32'h0100_0001, resp);
       if (resp !== SLVERR) fail($sformatf("tile %0d write in core reset answered %0d", t, resp));
     end
-    expect_reg(12'h000, '1, 32'h4C44_0100, "ID in core reset");
+    expect_reg(12'h000, '1, ID_VALUE, "ID in core reset");
     rst_n <= 1;
     do axi_read(tile_addr(0, 8), data, resp); while (resp === SLVERR);
     if (resp !== OKAY) fail("tile access after core reset");
@@ -1455,7 +1772,7 @@
     for (int i = 0; i < 12; i++) begin
       int hold = 1 + i % 4;
       logic [11:0] addr = (i % 3 == 0) ? 12'h000 : tile_addr(i % 8, 8);
-      logic [31:0] expected = (i % 3 == 0) ? 32'h4C44_0100 : {24'd0, 8'(model[i % 8].dec.entries)};
+      logic [31:0] expected = (i % 3 == 0) ? ID_VALUE : {24'd0, 8'(model[i % 8].dec.entries)};
       s_axi_araddr <= addr;
       s_axi_arvalid <= 1;
       s_axi_rready <= 0;
@@ -1494,6 +1811,557 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // RESULT FLAGS
+  // ---------------------------------------------------------------------------
+
+  // The RESULT_FLAGS tests hand register accesses, results to queue, drains
+  // and link set-up to this process. Verilator inlines a task or function at
+  // each of its calls, and these tests make some hundreds, which would
+  // several times lengthen the build.
+  localparam int JOB_ACCESS = 0;
+  localparam int JOB_DRAIN  = 1;
+  localparam int JOB_LINK   = 2;
+  localparam int JOB_RESULT = 3;
+
+  int          job_kind = JOB_ACCESS;
+  bit          job_pending = 0;
+  bit          job_write;
+  logic [11:0] job_addr;
+  logic [31:0] job_data;
+  logic [3:0]  job_strobe;
+  logic [1:0]  job_resp;
+  int          job_tile;
+  int          job_result;
+
+  initial forever begin
+    wait (job_pending);
+    case (job_kind)
+      JOB_DRAIN:  drain();
+      JOB_LINK:   link_up();
+      JOB_RESULT: queue_flagged(job_tile, job_result);
+      default:
+        if (job_write) axi_write(job_addr, job_data, job_resp, job_strobe);
+        else axi_read(job_addr, job_data, job_resp);
+    endcase
+    job_pending = 0;
+  end
+
+  task automatic run_job(int kind);
+    job_kind = kind;
+    job_pending = 1;
+    wait (!job_pending);
+  endtask
+
+  task automatic queue_result(int t, int kind);
+    job_tile = t;
+    job_result = kind;
+    run_job(JOB_RESULT);
+  endtask
+
+  task automatic agent_access(bit write, logic [11:0] addr, logic [31:0] data, logic [3:0] strobe,
+                              output logic [31:0] read_data, output logic [1:0] resp);
+    job_write = write;
+    job_addr = addr;
+    job_data = data;
+    job_strobe = strobe;
+    run_job(JOB_ACCESS);
+    read_data = job_data;
+    resp = job_resp;
+  endtask
+
+  task automatic agent_write(logic [11:0] addr, logic [31:0] data, logic [3:0] strobe = 4'hF);
+    logic [31:0] unused;
+    logic [1:0] resp;
+    agent_access(1, addr, data, strobe, unused, resp);
+    if (resp !== OKAY) fail($sformatf("write to %03h answered %0d", addr, resp));
+  endtask
+
+  task automatic agent_read(logic [11:0] addr, output logic [31:0] data);
+    logic [1:0] resp;
+    agent_access(0, addr, '0, 4'hF, data, resp);
+    if (resp !== OKAY) fail($sformatf("read of %03h answered %0d", addr, resp));
+  endtask
+
+  task automatic agent_expect(logic [11:0] addr, logic [31:0] mask, logic [31:0] value, string what);
+    logic [31:0] data;
+    agent_read(addr, data);
+    if ((data & mask) !== (value & mask))
+      fail($sformatf("%s: %03h reads %08h, expected %08h under mask %08h", what, addr, data, value, mask));
+  endtask
+
+  // A readout beat alone opens a shot and closes it at once with error = 1.
+  function automatic void queue_error(int t);
+    logic [2:0] tag = next_tag[t];
+    next_tag[t] = next_tag[t] + 1;
+    queue_beat(t, readout_beat(tag, 2, '0), 1);
+  endfunction
+
+  // 65 events overflow the root table. A first round tag of 1 also marks a
+  // lost round, and the shot is still decoded.
+  function automatic void queue_overflow(int t, bit error);
+    shot sh = many_events(65, error ? "overflow and lost round" : "overflow");
+    sh.tag = next_tag[t];
+    next_tag[t] = next_tag[t] + 1;
+    sent[t].push_back(sh);
+    if (sent[t].size() > 8) void'(sent[t].pop_front());
+    queue_beat(t, round_beat(sh.tag, int'(error), sh.rounds[0]));
+    for (int i = 1; i < sh.beats(); i++) queue_beat(t, sh.beat(i), i == sh.beats() - 1);
+  endfunction
+
+  // kind 0 error, 1 overflow, 2 both, 3 a clean decode
+  function automatic void queue_flagged(int t, int kind);
+    case (kind)
+      0: queue_error(t);
+      1: queue_overflow(t, 0);
+      2: queue_overflow(t, 1);
+      default: queue_shot(t, random_shot(2, 1, 0, "clean"));
+    endcase
+  endfunction
+
+  function automatic logic [15:0] flag_bits(int t, int kind);
+    case (kind)
+      0: return 16'h0100 << t;
+      1: return 16'h0001 << t;
+      2: return 16'h0101 << t;
+      default: return 16'h0;
+    endcase
+  endfunction
+
+  function automatic string kind_name(int kind);
+    case (kind)
+      0: return "error";
+      1: return "overflow";
+      2: return "overflow and error";
+      default: return "clean";
+    endcase
+  endfunction
+
+  // a flag lands at most four cycles after its take
+  task automatic expect_flags(logic [15:0] value, string what);
+    idle(6);
+    agent_expect(RESULT_FLAGS, '1, {16'h0, value}, what);
+  endtask
+
+  task automatic clear_flags(logic [15:0] mask, logic [3:0] strobe = 4'b0011);
+    agent_write(RESULT_FLAGS, {16'h0, mask}, strobe);
+  endtask
+
+  function automatic longint write_latency();
+    return flag_write_answered - flag_write_seen;
+  endfunction
+
+  // A write that clears nothing, and any clearing write while the core is in
+  // reset, is answered as soon as a CTRL write.
+  task automatic write_at_once(logic [31:0] data, logic [3:0] strobe, string what);
+    longint ctrl;
+    agent_write(12'h004, 32'hFF);
+    ctrl = write_latency();
+    agent_write(RESULT_FLAGS, data, strobe);
+    if (write_latency() > ctrl)
+      fail($sformatf("%s answered %0d cycles after it was presented, a CTRL write after %0d", what, write_latency(), ctrl));
+  endtask
+
+  task automatic wait_on_port(int t, int limit = 5000);
+    int waited = 0;
+    while (!(res_valid === 1'b1 && res_data[18:16] == 3'(t)) && waited < limit) begin
+      @(posedge clk);
+      waited++;
+    end
+    if (waited >= limit) fail($sformatf("no result of tile %0d on the port", t));
+  endtask
+
+  // take the waiting result at the next clk edge and at no other
+  task automatic take_once();
+    res_ready <= 1;
+    @(posedge clk);
+    res_ready <= 0;
+  endtask
+
+  // link_up without a register access
+  task automatic link_up_quiet();
+    for (int i = 0; i < 3; i++) begin
+      push_idles(12);
+      push_frame(3'd0, '0, -1, 4);
+      push_idles(4);
+    end
+    wait_sent();
+  endtask
+
+  task automatic core_reset_pulse(int length = 10);
+    rst_n <= 0;
+    idle(1);
+    forget_traffic();
+    ready_toggle = 0;
+    res_ready <= 1;
+    idle(length - 1);
+    rst_n <= 1;
+  endtask
+
+  task automatic drop_axi_requests();
+    s_axi_arvalid <= 0;
+    s_axi_awvalid <= 0;
+    s_axi_wvalid <= 0;
+    s_axi_rready <= 0;
+    s_axi_bready <= 0;
+  endtask
+
+  task automatic test_flags_tiles();
+    item("flags_id_and_reset_value");
+    agent_expect(12'h000, '1, ID_VALUE, "ID");
+    expect_flags(16'h0, "RESULT_FLAGS after reset");
+
+    item("flags_overflow_all_tiles");
+    for (int t = 0; t < 8; t++) queue_result(t, 1);
+    run_job(JOB_DRAIN);
+    expect_flags(16'h00FF, "overflow on every tile");
+    expect_flags(16'h00FF, "overflow on every tile, read again");
+    clear_flags(16'hFFFF);
+    expect_flags(16'h0, "overflow flags cleared");
+
+    item("flags_error_all_tiles");
+    for (int t = 0; t < 8; t++) queue_result(t, 0);
+    run_job(JOB_DRAIN);
+    expect_flags(16'hFF00, "error on every tile");
+    clear_flags(16'hFFFF);
+    expect_flags(16'h0, "error flags cleared");
+
+    // a clean result of another tile comes beside each flagged one
+    item("flags_each_tile_each_kind");
+    for (int t = 0; t < 8; t++)
+      for (int kind = 0; kind < 3; kind++) begin
+        queue_result(t, kind);
+        queue_result((t + 3 + kind) % 8, 3);
+        run_job(JOB_DRAIN);
+        expect_flags(flag_bits(t, kind), $sformatf("tile %0d %s", t, kind_name(kind)));
+        clear_flags(flag_bits(t, kind));
+        expect_flags(16'h0, $sformatf("tile %0d %s cleared", t, kind_name(kind)));
+      end
+
+    item("flags_sticky_and_single_bit_clears");
+    for (int t = 0; t < 8; t++) queue_result(t, 2);
+    run_job(JOB_DRAIN);
+    expect_flags(16'hFFFF, "both flags on every tile");
+    for (int t = 0; t < 8; t++) queue_result(t, 3);
+    run_job(JOB_DRAIN);
+    expect_flags(16'hFFFF, "flags after clean results");
+    for (int b = 0; b < 16; b++) begin
+      clear_flags(16'h1 << b);
+      expect_flags(16'hFFFF << (b + 1), $sformatf("bit %0d cleared alone", b));
+    end
+  endtask
+
+  // A result is held on the port and taken at one chosen edge while a write
+  // clears its bits, the take moving one cycle at a time from before the
+  // write to after its answer. Sets and clears land only on the edges on
+  // which the link counters change, every second edge, so the first take
+  // whose bits stay set is the one whose set lands on the clear edge, four
+  // edges after the take. That edge must come before the answer.
+  task automatic race_sweep(int kind, int start, string name);
+    logic [31:0] data;
+    longint latency;
+    int offsets [$];
+    int latencies [$];
+    bit kept [$];
+    int group [$];
+    bit met = 0;
+
+    clear_flags(16'hFFFF);
+    latency = write_latency();
+    for (int delay = 1; delay <= int'(latency) + 12; delay++) begin
+      int a = (start + delay) % 8;
+      int u = (a + 3) % 8;
+      int v = (a + 5) % 8;
+      logic [15:0] swept = flag_bits(a, kind);
+      logic [15:0] others = (16'h0100 << u) | (16'h0100 << v);
+      logic [15:0] mask = swept | others | (16'h0001 << u);
+
+      clear_flags(16'hFFFF);
+      queue_result(u, 0);
+      queue_result(v, 0);
+      run_job(JOB_DRAIN);
+      res_ready <= 0;
+      queue_result(a, kind);
+      wait_on_port(a);
+      @(posedge axi_clk);
+      fork
+        begin
+          idle(8);
+          clear_flags(mask);
+        end
+        begin
+          idle(delay);
+          take_once();
+        end
+      join
+      agent_read(RESULT_FLAGS, data);
+      res_ready <= 1;
+      run_job(JOB_DRAIN);
+
+      if ((data[15:0] & ~swept) != 16'h0)
+        fail($sformatf("%s: take %0d cycles on, bits %04h not cleared (read %04h)", name, delay, data[15:0] & ~swept, data[15:0]));
+      if ((data[15:0] & swept) != 16'h0 && (data[15:0] & swept) != swept)
+        fail($sformatf("%s: take %0d cycles on, only part of %04h kept (read %04h)", name, delay, swept, data[15:0]));
+      offsets.push_back(int'(flag_last_take[a] - flag_write_seen));
+      latencies.push_back(int'(write_latency()));
+      kept.push_back((data[15:0] & swept) != 16'h0);
+      if (trace) $display("%s: take at %0d from the write, answer at %0d, kept %0d", name, offsets[$], latencies[$], kept[$]);
+    end
+
+    // each answer time on its own
+    foreach (latencies[i]) begin
+      int first_kept = 1 << 30;
+      int last_cleared = -(1 << 30);
+      bit seen = 0;
+      foreach (group[j]) if (group[j] == latencies[i]) seen = 1;
+      if (seen) continue;
+      group.push_back(latencies[i]);
+      foreach (latencies[j])
+        if (latencies[j] == latencies[i]) begin
+          if (kept[j] && offsets[j] < first_kept) first_kept = offsets[j];
+          if (!kept[j] && offsets[j] > last_cleared) last_cleared = offsets[j];
+        end
+      if (last_cleared > first_kept)
+        fail($sformatf("%s: a take %0d cycles from the write was cleared after one at %0d stayed set", name, last_cleared, first_kept));
+      else if (first_kept - last_cleared == 1) begin
+        if (first_kept + 4 >= latencies[i])
+          fail($sformatf("%s: the first set to survive the clear landed at edge %0d from the write, not before the answer at %0d",
+                         name, first_kept + 4, latencies[i]));
+        else begin
+          met = 1;
+          $display("%s: set and clear met at edge %0d from the write (take at %0d), answer at %0d",
+                   name, first_kept + 4, first_kept, latencies[i]);
+        end
+      end
+    end
+    if (met) item({name, "_met"});
+    else fail($sformatf("%s: no take was shown to meet the clear edge", name));
+  endtask
+
+  task automatic test_flags_race();
+    item("flags_set_meets_clear");
+    race_sweep(0, 0, "error_race");
+    race_sweep(2, 4, "both_race");
+  endtask
+
+  task automatic test_flags_resets();
+    logic [31:0] data;
+    logic [1:0] resp;
+    longint latency;
+    int takes;
+    int kept_cases = 0;
+    int cleared_cases = 0;
+
+    item("flags_core_reset_mid_traffic");
+    for (int t = 0; t < 8; t++) queue_result(t, 0);
+    run_job(JOB_DRAIN);
+    expect_flags(16'hFF00, "errors before the core reset");
+    for (int t = 0; t < 8; t++) queue_result(t, t % 3);
+    ready_toggle = 1;
+    takes = results_taken;
+    while (results_taken < takes + 3) @(posedge clk);
+    rst_n <= 0;
+    idle(1);
+    forget_traffic();
+    ready_toggle = 0;
+    res_ready <= 1;
+    agent_expect(RESULT_FLAGS, '1, 32'h0, "RESULT_FLAGS in core reset");
+    write_at_once(32'hFFFF, 4'b0011, "clearing write in core reset");
+    idle(2);
+    rst_n <= 1;
+
+    item("flags_first_read_after_core_reset");
+    agent_access(0, RESULT_FLAGS, 0, 4'hF, data, resp);
+    if (resp !== OKAY || data !== 32'h0) fail($sformatf("first RESULT_FLAGS read after a core reset answered %0d, %08h", resp, data));
+    run_job(JOB_LINK);
+    queue_result(1, 0);
+    queue_result(2, 1);
+    run_job(JOB_DRAIN);
+    expect_flags(16'h0204, "flags set after a core reset");
+
+    item("flags_first_write_after_core_reset");
+    core_reset_pulse();
+    clear_flags(16'hFFFF);
+    expect_flags(16'h0, "after a first write that found the flags reset");
+    core_reset_pulse();
+    link_up_quiet();
+    queue_result(2, 0);
+    queue_result(6, 2);
+    run_job(JOB_DRAIN);
+    idle(6);
+    clear_flags(16'h4400);
+    expect_flags(16'h0040, "first access after a core reset clears two of three flags");
+
+    item("flags_core_reset_during_clear");
+    run_job(JOB_LINK);
+    clear_flags(16'hFFFF);
+    latency = write_latency();
+    for (int delay = 0; delay <= int'(latency) + 6; delay++) begin
+      run_job(JOB_LINK);
+      queue_result(delay % 8, 0);
+      run_job(JOB_DRAIN);
+      @(posedge axi_clk);
+      fork
+        clear_flags(16'hFFFF);
+        begin
+          idle(delay);
+          rst_n <= 0;
+        end
+      join
+      idle(1);
+      forget_traffic();
+      idle(10);
+      rst_n <= 1;
+      expect_flags(16'h0, $sformatf("core reset %0d cycles into a clearing write", delay));
+    end
+    run_job(JOB_LINK);
+
+    item("flags_axi_reset_mid_traffic");
+    for (int t = 0; t < 4; t++) queue_result(t, 0);
+    run_job(JOB_DRAIN);
+    expect_flags(16'h0F00, "errors before the AXI reset");
+    res_ready <= 0;
+    queue_result(5, 0);
+    wait_on_port(5);
+    queue_result(6, 1);
+    queue_result(7, 0);
+    takes = flag_takes_in_axi_reset;
+    @(posedge axi_clk);
+    axi_rst_n <= 0;
+    idle(3);
+    take_once();
+    res_ready <= 1;
+    wait_sent();
+    idle(300);
+    @(posedge axi_clk);
+    axi_rst_n <= 1;
+    if (flag_takes_in_axi_reset < takes + 3)
+      fail($sformatf("%0d results taken during the AXI reset, 3 expected", flag_takes_in_axi_reset - takes));
+
+    item("flags_first_read_after_axi_reset");
+    agent_access(0, RESULT_FLAGS, 0, 4'hF, data, resp);
+    if (resp !== OKAY || data !== 32'hAF40)
+      fail($sformatf("first RESULT_FLAGS read after an AXI reset answered %0d, %08h, expected %08h", resp, data, 32'hAF40));
+    run_job(JOB_DRAIN);
+
+    item("flags_first_write_after_axi_reset");
+    @(posedge axi_clk);
+    axi_rst_n <= 0;
+    repeat (4) @(posedge axi_clk);
+    axi_rst_n <= 1;
+    clear_flags(16'h0F40);
+    expect_flags(16'hA000, "first access after an AXI reset clears");
+
+    // The AXI reset is swept across a clearing write. The first access after
+    // it alternates between a read and a write that clears another bit.
+    item("flags_axi_reset_during_clear");
+    clear_flags(16'hFFFF);
+    latency = write_latency();
+    for (int delay = 0; delay <= int'(latency) / 2 + 3; delay++)
+      for (int first = 0; first < 2; first++) begin
+        int a = (delay + first) % 8;
+        int b = (a + 1) % 8;
+        int c = (a + 2) % 8;
+        logic [15:0] mask = (16'h0100 << a) | (16'h0001 << b);
+        logic [15:0] other = 16'h0100 << c;
+        int abandoned = flag_abandoned_clears;
+
+        clear_flags(16'hFFFF);
+        queue_result(a, 0);
+        queue_result(b, 1);
+        queue_result(c, 0);
+        run_job(JOB_DRAIN);
+        expect_flags(mask | other, "before the cut write");
+        @(posedge axi_clk);
+        fork
+          agent_access(1, RESULT_FLAGS, {16'h0, mask}, 4'hF, data, resp);
+          begin
+            repeat (delay) @(posedge axi_clk);
+            axi_rst_n <= 0;
+          end
+        join
+        drop_axi_requests();
+        repeat (4) @(posedge axi_clk);
+        axi_rst_n <= 1;
+        if (first == 0) begin
+          agent_access(0, RESULT_FLAGS, 0, 4'hF, data, resp);
+          if (resp !== OKAY) fail("first read after an AXI reset not OKAY");
+        end else begin
+          clear_flags(other);
+          agent_read(RESULT_FLAGS, data);
+          if ((data[15:0] & other) != 16'h0) fail($sformatf("clear after an abandoned one left %04h", data[15:0]));
+        end
+        if ((data[15:0] & mask) != mask && (data[15:0] & mask) != 16'h0)
+          fail($sformatf("AXI reset %0d cycles into a clear of %04h left %04h", delay, mask, data[15:0]));
+        if (flag_abandoned_clears != abandoned) begin
+          if ((data[15:0] & mask) == mask) kept_cases++;
+          else cleared_cases++;
+        end
+      end
+    $display("clearing writes cut by an AXI reset: %0d kept their bits, %0d cleared them", kept_cases, cleared_cases);
+    if (kept_cases == 0 || cleared_cases == 0) fail("the AXI reset sweep missed a kept or a cleared case");
+  endtask
+
+  task automatic test_flags_strobes();
+    item("flags_strobes");
+    for (int t = 0; t < 8; t++) queue_result(t, 2);
+    run_job(JOB_DRAIN);
+    expect_flags(16'hFFFF, "every flag set");
+    write_at_once(32'hFFFF_FFFF, 4'b0000, "write without strobes");
+    expect_flags(16'hFFFF, "after a write without strobes");
+    write_at_once(32'hFFFF_FFFF, 4'b1100, "write of bytes 3 and 2");
+    expect_flags(16'hFFFF, "after a write of bytes 3 and 2");
+    write_at_once(32'hFFFF_0000, 4'b1111, "write of ones in [31:16] only");
+    expect_flags(16'hFFFF, "after ones in [31:16] only");
+    clear_flags(16'hFF5A, 4'b0001);
+    expect_flags(16'hFFA5, "byte 0 alone");
+    clear_flags(16'h3CFF, 4'b0010);
+    expect_flags(16'hC3A5, "byte 1 alone");
+    agent_write(RESULT_FLAGS, 32'hFFFF_8001, 4'b0011);
+    expect_flags(16'h43A4, "bytes 1 and 0 with ones in [31:16]");
+    agent_write(RESULT_FLAGS, 32'h0000_0300, 4'b1110);
+    expect_flags(16'h40A4, "byte 1 with strobes 3 to 1");
+    agent_write(RESULT_FLAGS, 32'h0000_0024, 4'b1101);
+    expect_flags(16'h4080, "byte 0 with strobes 3, 2 and 0");
+    clear_flags(16'hFFFF, 4'b1111);
+    expect_flags(16'h0, "every strobe");
+  endtask
+
+  task automatic test_flags_counters();
+    logic [31:0] counts [4];
+    logic [31:0] data;
+    logic [15:0] expected = '0;
+
+    item("count_clear_keeps_flags");
+    for (int t = 0; t < 8; t++) begin
+      queue_result(t, t % 3);
+      expected |= flag_bits(t, t % 3);
+    end
+    run_job(JOB_DRAIN);
+    expect_flags(expected, "flags before COUNT_CLEAR");
+    agent_read(12'h01C, data);
+    if (data == 0) fail("no result counted before COUNT_CLEAR");
+    agent_write(12'h020, 32'h1);
+    agent_expect(12'h01C, '1, 32'h0, "RESULTS cleared");
+    expect_flags(expected, "flags after COUNT_CLEAR");
+    agent_write(12'h020, 32'hFFFF_FFFF);
+    expect_flags(expected, "flags after COUNT_CLEAR of every bit");
+
+    item("flags_clear_keeps_counters");
+    for (int t = 0; t < 8; t++) queue_result(t, 3);
+    push_frame(3'd1, '0, -1, 2);
+    run_job(JOB_DRAIN);
+    for (int i = 0; i < 4; i++) agent_read(12'(12'h010 + 4 * i), counts[i]);
+    if (counts[0] == 0 || counts[1] == 0 || counts[3] == 0)
+      fail($sformatf("counters not running: FRAMES %0d CRC_ERRORS %0d RESULTS %0d", counts[0], counts[1], counts[3]));
+    clear_flags(16'h0001);
+    clear_flags(16'hFFFF, 4'b1111);
+    agent_write(RESULT_FLAGS, 32'hFFFF_FFFF, 4'b1111);
+    for (int i = 0; i < 4; i++)
+      agent_expect(12'(12'h010 + 4 * i), '1, counts[i], $sformatf("counter %03h after RESULT_FLAGS writes", 12'h010 + 4 * i));
+    expect_flags(16'h0, "flags cleared");
+  endtask
+
+  // ---------------------------------------------------------------------------
   // MAIN
   // ---------------------------------------------------------------------------
 
@@ -1530,8 +2398,19 @@
       end
       "crc":      test_crc();
       "link":     test_link();
-      "axi":      test_axi();
-      "resets":   test_resets();
+      "axi": begin
+        test_flags_tiles();
+        test_flags_strobes();
+        test_flags_counters();
+        test_flags_race();
+        reset_both(10, 5);
+        link_up();
+        test_axi();
+      end
+      "resets": begin
+        test_resets();
+        test_flags_resets();
+      end
       "dense":    test_dense(12);
       "patterns": test_patterns();
       "tiles": begin
@@ -1540,6 +2419,11 @@
         test_core_reset_access();
         test_align();
       end
+      "flags_tiles":    test_flags_tiles();
+      "flags_race":     test_flags_race();
+      "flags_resets":   test_flags_resets();
+      "flags_strobes":  test_flags_strobes();
+      "flags_counters": test_flags_counters();
       default:    fail($sformatf("unknown test %s", test_name));
     endcase
     drain();
@@ -1547,6 +2431,7 @@
     $display("test %s: %0d results checked against the model, %0d fault patterns checked for their logical effect",
              test_name, checked, known_checked);
     if (index_errors != 0) $display("%0d results carried a wrong tile index", index_errors);
+    $display("RESULT_FLAGS: %0d reads compared with the model", flag_reads_compared);
     $write("items:");
     foreach (items[i]) $write(" %s", items[i]);
     $display("");
