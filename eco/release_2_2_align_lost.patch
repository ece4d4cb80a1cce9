--- a/rtl/top/axi_regs.sv
+++ b/rtl/top/axi_regs.sv
@@ -25,6 +25,7 @@
   // clk domain, read directly
   input  logic        core_in_reset,
   input  logic [15:0] core_status,
+  input  logic        align_lost,
   input  logic [31:0] frames,
   input  logic [31:0] crc_errors,
   input  logic [31:0] align_losses,
@@ -51,7 +52,7 @@
   input  logic [31:0] tile_rdata
 );
 
-  localparam logic [31:0] ID_VALUE = 32'h4C44_0101;
+  localparam logic [31:0] ID_VALUE = 32'h4C44_0102;
   localparam logic [1:0]  OKAY     = 2'b00;
   localparam logic [1:0]  SLVERR   = 2'b10;
 
@@ -103,7 +104,7 @@
     case (word_addr)
       REG_ID:           read_value = ID_VALUE;
       REG_CTRL:         read_value = {24'h0, tile_enable};
-      REG_STATUS:       read_value = {15'h0, core_in_reset, core_status};
+      REG_STATUS:       read_value = {14'h0, align_lost, core_in_reset, core_status};
       REG_PHY_CTRL:     read_value = {26'h0, phy_ctrl};
       REG_FRAMES:       read_value = frames;
       REG_CRC_ERRORS:   read_value = crc_errors;
--- a/rtl/top/ldec_top.sv
+++ b/rtl/top/ldec_top.sv
@@ -585,6 +585,7 @@
   logic [1:0]  count_step [4];
   logic [31:0] count [4];
   logic [15:0] core_status;
+  logic        align_lost;           // STATUS[17]: ALIGN_LOSSES counted a loss since the last clear
   logic        clear_req;
   logic        clear_ack;
   logic        clear_now;
@@ -620,6 +621,7 @@
       hold_phase <= 1'b1;
       clear_ack  <= 1'b0;
       clear_now  <= 1'b0;
+      align_lost <= 1'b0;
       for (int i = 0; i < 4; i++) begin
         count[i]         <= '0;
         count_event[i]   <= '0;
@@ -637,6 +639,13 @@
       count_event[1] <= 2'(frame_bad) + 2'(deskew_lone_start);
       count_event[2] <= 2'(lock_lost[0]) + 2'(lock_lost[1]);
       count_event[3] <= 2'(result_taken);
+      // ALIGN_LOST follows ALIGN_LOSSES: set at the edge that counts a loss,
+      // cleared at the edge that clears the counters, which wins as it does
+      // for the count.
+      if (clear_now)
+        align_lost <= 1'b0;
+      else if (count_step[2] != '0)
+        align_lost <= 1'b1;
       for (int i = 0; i < 4; i++) begin
         count_pending[i] <= hold_phase ? 2'd0 : count_event[i];
         count_step[i]    <= hold_phase ? count_pending[i] + count_event[i] : 2'd0;
@@ -725,6 +734,7 @@
     .s_axi_rready  (s_axi_rready),
     .core_in_reset (core_in_reset),
     .core_status   (core_status),
+    .align_lost    (align_lost),
     .frames        (count[0]),
     .crc_errors    (count[1]),
     .align_losses  (count[2]),
