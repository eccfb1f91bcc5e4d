diff -ru a/rtl/lib/mdu_rf_128x64.sv b/rtl/lib/mdu_rf_128x64.sv
--- a/rtl/lib/mdu_rf_128x64.sv
+++ b/rtl/lib/mdu_rf_128x64.sv
@@ -16,7 +16,8 @@
   input  logic        bist_valid,
   input  logic        bist_write,   // 1: write, 0: read and compare
   input  logic [6:0]  bist_addr,
-  input  logic        bist_data,    // background bit for all 64 bits
+  input  logic        bist_data,    // March data value d
+  input  logic        bist_background, // 0: solid, 1: checkerboard
   input  logic        bist_clear,
   output logic        bist_fail
 );
@@ -29,11 +30,19 @@
   logic        compare_pending;
   logic        compare_expected;
   logic        mismatch;
+  logic        bist_even;
+  logic        bist_odd;
+  logic        compare_expected_odd;
 
   // PORT SELECT
   assign macro_wen = bist_mode ? (bist_valid & bist_write) : wen;
   assign macro_waddr = bist_mode ? bist_addr : waddr;
-  assign macro_wdata = bist_mode ? {64{bist_data}} : wdata;
+  // BACKGROUND
+  // Bit i of row r holds d XOR (select AND ((i mod 2) XOR (r mod 2))): the even bits
+  // take bist_even and the odd bits bist_odd.
+  assign bist_even = bist_data ^ (bist_background & bist_addr[0]);
+  assign bist_odd = bist_even ^ bist_background;
+  assign macro_wdata = bist_mode ? {32{bist_odd, bist_even}} : wdata;
   assign macro_ren = bist_mode ? (bist_valid & ~bist_write) : ren;
   assign macro_raddr = bist_mode ? bist_addr : raddr;
 
@@ -59,13 +68,17 @@
     if (!rst_n) begin
       compare_pending <= 1'b0;
       compare_expected <= 1'b0;
+      compare_expected_odd <= 1'b0;
     end else begin
       compare_pending <= bist_mode & bist_valid & ~bist_write;
-      compare_expected <= bist_data;
+      compare_expected <= bist_even;
+      compare_expected_odd <= bist_odd;
     end
   end
 
-  assign mismatch = compare_pending & (rdata != {64{compare_expected}});
+  // The expected values are registered at the read, so the compare never depends on the
+  // background select after it.
+  assign mismatch = compare_pending & (rdata != {32{compare_expected_odd, compare_expected}});
 
   // STICKY FAIL
   always_ff @(posedge clk) begin
diff -ru a/rtl/lib/mdu_sram_256x64.sv b/rtl/lib/mdu_sram_256x64.sv
--- a/rtl/lib/mdu_sram_256x64.sv
+++ b/rtl/lib/mdu_sram_256x64.sv
@@ -15,7 +15,8 @@
   input  logic        bist_valid,
   input  logic        bist_write,   // 1: write, 0: read and compare
   input  logic [7:0]  bist_addr,
-  input  logic        bist_data,    // background bit for all 64 bits
+  input  logic        bist_data,    // March data value d
+  input  logic        bist_background, // 0: solid, 1: checkerboard
   input  logic        bist_clear,
   output logic        bist_fail
 );
@@ -27,12 +28,20 @@
   logic        check_pending;
   logic        check_expect;
   logic        mismatch;
+  logic        bist_even;
+  logic        bist_odd;
+  logic        check_expect_odd;
 
   // PORT SELECT
   assign macro_ce = bist_mode ? bist_valid : ce;
   assign macro_we = bist_mode ? (bist_valid & bist_write) : we;
   assign macro_addr = bist_mode ? bist_addr : addr;
-  assign macro_wdata = bist_mode ? {64{bist_data}} : wdata;
+  // BACKGROUND
+  // Bit i of row r holds d XOR (select AND ((i mod 2) XOR (r mod 2))): the even bits
+  // take bist_even and the odd bits bist_odd.
+  assign bist_even = bist_data ^ (bist_background & bist_addr[0]);
+  assign bist_odd = bist_even ^ bist_background;
+  assign macro_wdata = bist_mode ? {32{bist_odd, bist_even}} : wdata;
 
   // MACRO
   fakeram_256x64 u_macro (
@@ -49,13 +58,17 @@
     if (!rst_n) begin
       check_pending <= 1'b0;
       check_expect <= 1'b0;
+      check_expect_odd <= 1'b0;
     end else begin
       check_pending <= bist_mode & bist_valid & ~bist_write;
-      check_expect <= bist_data;
+      check_expect <= bist_even;
+      check_expect_odd <= bist_odd;
     end
   end
 
-  assign mismatch = |(rdata ^ {64{check_expect}});
+  // The expected values are registered at the read, so the compare never depends on the
+  // background select after it.
+  assign mismatch = |(rdata ^ {32{check_expect_odd, check_expect}});
 
   // STICKY FAIL
   always_ff @(posedge clk) begin
diff -ru a/rtl/slice/mdu_slice.sv b/rtl/slice/mdu_slice.sv
--- a/rtl/slice/mdu_slice.sv
+++ b/rtl/slice/mdu_slice.sv
@@ -92,6 +92,7 @@
   logic [SID_IDX_W-1:0]     bist_addr_q;
   logic                     bist_data_q;
   logic                     bist_clear_q;
+  logic                     bist_background_q;
   logic                     reinit_q;
 
   // STORE E1 REGISTERS
@@ -196,6 +197,19 @@
     end
   end
 
+  // BACKGROUND SELECT
+  // The spine word with valid low and write high carries the select on its data bit; no
+  // other spine word looks like it. The select is cleared by reset and at the end of a run.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      bist_background_q <= 1'b0;
+    end else if (!bist_mode_q) begin
+      bist_background_q <= 1'b0;
+    end else if (!bist_valid_q && bist_write_q) begin
+      bist_background_q <= bist_data_q;
+    end
+  end
+
   mdu_clock_gate u_e1_gate (
     .clk         (clk),
     .rst_n       (rst_n),
@@ -293,6 +307,7 @@
     .bist_write   (bist_write_q),
     .bist_addr    (bist_addr_q),
     .bist_data    (bist_data_q),
+    .bist_background (bist_background_q),
     .bist_clear   (bist_clear_q),
     .bist_fail    (forward_bist_fail),
     .busy         (forward_busy)
@@ -330,6 +345,7 @@
     .bist_write     (bist_write_q),
     .bist_addr      (bist_addr_q),
     .bist_data      (bist_data_q),
+    .bist_background (bist_background_q),
     .bist_clear     (bist_clear_q),
     .bist_fail      (bank_bist_fail),
     .busy           (check_busy)
diff -ru a/rtl/slice/mdu_slice_check.sv b/rtl/slice/mdu_slice_check.sv
--- a/rtl/slice/mdu_slice_check.sv
+++ b/rtl/slice/mdu_slice_check.sv
@@ -42,6 +42,7 @@
   input  logic                 bist_write,
   input  logic [SID_IDX_W-1:0] bist_addr,
   input  logic                 bist_data,
+  input  logic                 bist_background,
   input  logic                 bist_clear,
   output logic                 bist_fail,
 
@@ -136,6 +137,7 @@
     .bist_write (bist_write),
     .bist_addr  (bist_addr),
     .bist_data  (bist_data),
+    .bist_background (bist_background),
     .bist_clear (bist_clear),
     .bist_fail  (bist_fail)
   );
diff -ru a/rtl/slice/mdu_slice_forward.sv b/rtl/slice/mdu_slice_forward.sv
--- a/rtl/slice/mdu_slice_forward.sv
+++ b/rtl/slice/mdu_slice_forward.sv
@@ -37,6 +37,7 @@
   input  logic                 bist_write,
   input  logic [SID_IDX_W-1:0] bist_addr,
   input  logic                 bist_data,
+  input  logic                 bist_background,
   input  logic                 bist_clear,
   output logic                 bist_fail,
 
@@ -102,6 +103,7 @@
     .bist_write (bist_write),
     .bist_addr  (bist_addr),
     .bist_data  (bist_data),
+    .bist_background (bist_background),
     .bist_clear (bist_clear),
     .bist_fail  (bist_fail)
   );
diff -ru a/rtl/top/mdu_ctrl.sv b/rtl/top/mdu_ctrl.sv
--- a/rtl/top/mdu_ctrl.sv
+++ b/rtl/top/mdu_ctrl.sv
@@ -35,6 +35,7 @@
   output logic        bist_write,
   output logic [7:0]  bist_addr,
   output logic        bist_data,
+  output logic        bist_background,
   output logic        bist_clear,
   output logic        bist_reinit,
   input  logic [11:0] macro_fail
@@ -171,6 +172,7 @@
     .bist_write  (bist_write),
     .bist_addr   (bist_addr),
     .bist_data   (bist_data),
+    .bist_background (bist_background),
     .bist_clear  (bist_clear),
     .bist_reinit (bist_reinit),
     .macro_fail  (macro_fail),
diff -ru a/rtl/top/mdu_mbist.sv b/rtl/top/mdu_mbist.sv
--- a/rtl/top/mdu_mbist.sv
+++ b/rtl/top/mdu_mbist.sv
@@ -1,4 +1,6 @@
 // March C- controller for the twelve SRAM macros, with start arbitration and the status word.
+// An accepted start runs March C- twice: with the solid background, then with the
+// checkerboard background.
 module mdu_mbist
   import mdu_pkg::*;
 (
@@ -13,6 +15,7 @@
   output logic              bist_write,
   output logic [7:0]        bist_addr,
   output logic              bist_data,
+  output logic              bist_background,   // the pass's select: 0 solid, 1 checkerboard
   output logic              bist_clear,
   output logic              bist_reinit,
   input  logic [MACROS-1:0] macro_fail,
@@ -116,6 +119,7 @@
       bist_write <= 1'b0;
       bist_addr <= '0;
       bist_data <= 1'b0;
+      bist_background <= 1'b0;
       bist_clear <= 1'b0;
       bist_reinit <= 1'b0;
       busy <= 1'b0;
@@ -188,8 +192,16 @@
           end
         end
 
+        // Each pass begins here: the first straight after the clear pulse, which is high in
+        // this state only then, the second after the first pass's last operation. The
+        // background word (valid low, write high, the select on the data bit) goes out one
+        // cycle ahead of the pass's first operation, and the select changes with it, after
+        // the previous pass's last read.
         CLEAR: begin
           state <= MARCH;
+          bist_write <= 1'b1;
+          bist_data <= ~bist_clear;
+          bist_background <= ~bist_clear;
           element <= '0;
           address <= '0;
           second_op <= 1'b0;
@@ -206,8 +218,12 @@
             second_op <= 1'b0;
             if (address == (descending ? 8'd0 : 8'd255)) begin
               if (element == 3'd5) begin
-                state <= DRAIN;
-                wait_count <= '0;
+                if (bist_background) begin
+                  state <= DRAIN;
+                  wait_count <= '0;
+                end else begin
+                  state <= CLEAR;
+                end
               end else begin
                 element <= element + 1'b1;
                 address <= next_descending ? 8'd255 : 8'd0;
@@ -231,6 +247,7 @@
         FINISH: begin
           state <= IDLE;
           bist_mode <= 1'b0;
+          bist_background <= 1'b0;
           busy <= 1'b0;
           bist_run <= 1'b0;
           done <= 1'b1;
@@ -241,6 +258,7 @@
         default: begin
           state <= IDLE;
           bist_mode <= 1'b0;
+          bist_background <= 1'b0;
           bist_run <= 1'b0;
         end
       endcase
diff -ru a/rtl/top/mdu_spine_out.sv b/rtl/top/mdu_spine_out.sv
--- a/rtl/top/mdu_spine_out.sv
+++ b/rtl/top/mdu_spine_out.sv
@@ -91,7 +91,7 @@
     sp_cmt_sid <= commit_sid;
     sp_flush_tag <= flush_tag;
     sp_flush_sid <= flush_sid;
-    sp_bist_write <= bist_write;
+    sp_bist_write <= bist_write & ~bist_addr[7];     // so that only the background word has valid low, write high
     sp_bist_addr <= bist_addr[6:0];
     sp_bist_data <= bist_data;
   end
diff -ru a/rtl/top/mdu_ssit.sv b/rtl/top/mdu_ssit.sv
--- a/rtl/top/mdu_ssit.sv
+++ b/rtl/top/mdu_ssit.sv
@@ -28,6 +28,7 @@
   input  logic                   bist_write,
   input  logic [7:0]             bist_addr,
   input  logic                   bist_data,
+  input  logic                   bist_background,
   input  logic                   bist_clear,
   output logic [LANES-1:0]       bist_fail
 );
@@ -69,6 +70,7 @@
       .bist_write (bist_write),
       .bist_addr  (bist_addr),
       .bist_data  (bist_data),
+      .bist_background (bist_background),
       .bist_clear (bist_clear),
       .bist_fail  (bist_fail[copy])
     );
diff -ru a/rtl/top/mdu_top.sv b/rtl/top/mdu_top.sv
--- a/rtl/top/mdu_top.sv
+++ b/rtl/top/mdu_top.sv
@@ -174,6 +174,7 @@
   logic                                bist_write;
   logic [7:0]                          bist_addr;
   logic                                bist_data;
+  logic                                bist_background;
   logic                                bist_clear;
   logic                                bist_reinit;
   logic [MACROS-1:0]                   macro_fail;
@@ -311,6 +312,7 @@
     .bist_write    (bist_write),
     .bist_addr     (bist_addr),
     .bist_data     (bist_data),
+    .bist_background (bist_background),
     .bist_clear    (bist_clear),
     .bist_reinit   (bist_reinit),
     .macro_fail    (macro_fail)
@@ -391,6 +393,7 @@
     .bist_write       (bist_write),
     .bist_addr        (bist_addr),
     .bist_data        (bist_data),
+    .bist_background  (bist_background),
     .bist_clear       (bist_clear),
     .bist_fail        (ssit_fail)
   );
