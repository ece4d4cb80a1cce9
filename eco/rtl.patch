diff --git a/rtl/top/axi_regs.sv b/rtl/top/axi_regs.sv
index 15e4bdb..aa5d71e 100644
--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -30,11 +30,15 @@ module axi_regs (
   input  logic [31:0] align_losses,
   input  logic [31:0] results,
   input  logic        clear_ack,
+  input  logic [15:0] result_flags,
+  input  logic        flags_clear_ack,
 
   // control levels
   output logic [7:0]  tile_enable,
   output logic [5:0]  phy_ctrl,
   output logic        clear_req,
+  output logic        flags_clear_req,
+  output logic [15:0] flags_clear_mask,
 
   // tile register bridge
   output logic        tile_start,
@@ -47,7 +51,7 @@ module axi_regs (
   input  logic [31:0] tile_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C44_0100;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_0101;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
@@ -60,6 +64,7 @@ module axi_regs (
   localparam logic [9:0] REG_ALIGN_LOSSES = 10'h006;
   localparam logic [9:0] REG_RESULTS      = 10'h007;
   localparam logic [9:0] REG_COUNT_CLEAR  = 10'h008;
+  localparam logic [9:0] REG_RESULT_FLAGS = 10'h009;
 
   typedef enum logic [2:0] {
     IDLE,
@@ -67,7 +72,8 @@ module axi_regs (
     TILE,
     CLEAR,
     WRITE_RESP,
-    READ_RESP
+    READ_RESP,
+    FLAGS_CLEAR
   } state_t;
 
   state_t      state;
@@ -75,6 +81,7 @@ module axi_regs (
   logic [9:0]  word_addr;
   logic [31:0] wdata;
   logic        wstrb_low;
+  logic        wstrb_byte1;
   logic        tile_window;
   logic [31:0] read_value;
 
@@ -88,6 +95,10 @@ module axi_regs (
   assign tile_addr  = word_addr[3:0];
   assign tile_wdata = wdata;
 
+  // wdata and the strobes keep their values from DECODE until the next IDLE,
+  // so the clear mask holds while flags_clear_req is high.
+  assign flags_clear_mask = {wstrb_byte1 ? wdata[15:8] : 8'h0, wstrb_low ? wdata[7:0] : 8'h0};
+
   always_comb begin
     case (word_addr)
       REG_ID:           read_value = ID_VALUE;
@@ -98,6 +109,7 @@ module axi_regs (
       REG_CRC_ERRORS:   read_value = crc_errors;
       REG_ALIGN_LOSSES: read_value = align_losses;
       REG_RESULTS:      read_value = results;
+      REG_RESULT_FLAGS: read_value = {16'h0, result_flags};
       default:          read_value = '0;
     endcase
   end
@@ -111,6 +123,7 @@ module axi_regs (
       word_addr     <= '0;
       wdata         <= '0;
       wstrb_low     <= 1'b0;
+      wstrb_byte1   <= 1'b0;
       s_axi_awready <= 1'b0;
       s_axi_wready  <= 1'b0;
       s_axi_arready <= 1'b0;
@@ -122,6 +135,7 @@ module axi_regs (
       tile_enable   <= 8'hFF;
       phy_ctrl      <= 6'b00_00_11;
       clear_req     <= 1'b0;
+      flags_clear_req <= 1'b0;
     end else begin
       s_axi_awready <= 1'b0;
       s_axi_wready  <= 1'b0;
@@ -133,6 +147,7 @@ module axi_regs (
           word_addr <= s_axi_awvalid && s_axi_wvalid ? s_axi_awaddr[11:2] : s_axi_araddr[11:2];
           wdata     <= s_axi_wdata;
           wstrb_low <= s_axi_wstrb[0];
+          wstrb_byte1 <= s_axi_wstrb[1];
           if (s_axi_awvalid && s_axi_wvalid) begin
             s_axi_awready <= 1'b1;
             s_axi_wready  <= 1'b1;
@@ -165,6 +180,8 @@ module axi_regs (
             endcase
             if (word_addr == REG_COUNT_CLEAR && wstrb_low && wdata[0] && !core_in_reset) begin
               state <= CLEAR;
+            end else if (word_addr == REG_RESULT_FLAGS && flags_clear_mask != '0 && !core_in_reset) begin
+              state <= FLAGS_CLEAR;
             end else begin
               s_axi_bresp  <= OKAY;
               s_axi_bvalid <= 1'b1;
@@ -203,6 +220,19 @@ module axi_regs (
           end
         end
 
+        // RESULT_FLAGS has its own request and acknowledge pair, handled as for
+        // CLEAR.
+        FLAGS_CLEAR: begin
+          if (core_in_reset || (flags_clear_req && flags_clear_ack)) begin
+            flags_clear_req <= 1'b0;
+            s_axi_bresp     <= OKAY;
+            s_axi_bvalid    <= 1'b1;
+            state           <= WRITE_RESP;
+          end else if (!flags_clear_ack) begin
+            flags_clear_req <= 1'b1;
+          end
+        end
+
         WRITE_RESP: begin
           if (s_axi_bready) begin
             s_axi_bvalid <= 1'b0;
diff --git a/rtl/top/ldec_top.sv b/rtl/top/ldec_top.sv
index 66d9e9a..b9850a4 100644
--- a/rtl/top/ldec_top.sv
+++ b/rtl/top/ldec_top.sv
@@ -656,6 +656,52 @@ module ldec_top (
                       tile_flagged != '0, tile_decoding};
   end
 
+  // RESULT FLAGS
+  // The overflow and error bits of each result taken are gathered over the
+  // same two cycles as the RESULTS count, so a flag is set at the edge at
+  // which its word is counted. A clear is applied only at such an edge, and
+  // a set at the same edge wins.
+  logic [2:0]  taken_tile;
+  logic [1:0]  taken_flags;          // error, overflow
+  logic [15:0] flag_event;
+  logic [15:0] flag_gather;
+  logic [15:0] result_flags;         // [7:0] overflow, [15:8] error
+  logic        flags_clear_req;
+  logic        flags_clear_ack;
+  logic [15:0] flags_clear_mask;
+
+  assign flag_event = {{8{taken_flags[1]}} & (8'h1 << taken_tile),
+                       {8{taken_flags[0]}} & (8'h1 << taken_tile)};
+
+  // res_data still holds the taken word while result_taken is high. The next
+  // fetch is granted in that cycle at the earliest and loads the port a cycle
+  // after it.
+  always_ff @(posedge clk) begin
+    if (!core_rst_n) begin
+      taken_tile      <= '0;
+      taken_flags     <= '0;
+      flag_gather     <= '0;
+      result_flags    <= '0;
+      flags_clear_ack <= 1'b0;
+    end else begin
+      taken_tile  <= res_data[18:16];
+      taken_flags <= result_taken ? res_data[3:2] : 2'b00;
+      flag_gather <= hold_phase ? flag_gather | flag_event : flag_event;
+
+      if (!hold_phase) begin
+        if (flags_clear_req && !flags_clear_ack)
+          result_flags <= result_flags & ~flags_clear_mask | flag_gather;
+        else
+          result_flags <= result_flags | flag_gather;
+      end
+
+      if (!flags_clear_req)
+        flags_clear_ack <= 1'b0;
+      else if (!hold_phase)
+        flags_clear_ack <= 1'b1;
+    end
+  end
+
   // AXI REGISTERS
   axi_regs u_axi_regs (
     .axi_clk       (axi_clk),
@@ -684,9 +730,13 @@ module ldec_top (
     .align_losses  (count[2]),
     .results       (count[3]),
     .clear_ack     (clear_ack),
+    .result_flags  (result_flags),
+    .flags_clear_ack  (flags_clear_ack),
     .tile_enable   (tile_enable),
     .phy_ctrl      (phy_ctrl),
     .clear_req     (clear_req),
+    .flags_clear_req  (flags_clear_req),
+    .flags_clear_mask (flags_clear_mask),
     .tile_start    (bridge_start),
     .tile_write    (bridge_write),
     .tile_index    (bridge_tile),
