--- a/rtl/mdu_pkg.sv
+++ b/rtl/mdu_pkg.sv
@@ -37,7 +37,7 @@
   localparam logic TRAIN_WRONG_FORWARD = 1'b1;
 
   // IDENTIFICATION
-  localparam logic [31:0] IDCODE = 32'h10AC_5001;
-  localparam logic [31:0] AHB_ID = 32'h4D44_5501;
+  localparam logic [31:0] IDCODE = 32'h20AC_5001;
+  localparam logic [31:0] AHB_ID = 32'h4D44_5502;
 
 endpackage
--- a/rtl/top/mdu_ahb_regs.sv
+++ b/rtl/top/mdu_ahb_regs.sv
@@ -15,6 +15,7 @@
   output logic        ahb_resp,
   output logic [31:0] ahb_rdata,
   output logic        pred_en,
+  output logic        train_dis,
   output logic        cnt_clear,        // one hclk cycle
   output logic        bist_start,       // one hclk cycle
   input  logic [31:0] bist_status,      // hclk copies of core-domain values
@@ -71,6 +72,7 @@
   always_ff @(posedge hclk) begin
     if (!rst_n) begin
       pred_en <= 1'b1;
+      train_dis <= 1'b0;
       cnt_clear <= 1'b0;
       bist_start <= 1'b0;
     end else begin
@@ -80,6 +82,7 @@
         if (phase_reg == REG_CTRL) begin
           pred_en <= ahb_wdata[0];
           cnt_clear <= ahb_wdata[1];
+          train_dis <= ahb_wdata[2];
         end
         if (phase_reg == REG_BIST_CTRL) begin
           bist_start <= ahb_wdata[0];
@@ -94,7 +97,7 @@
     if (read_phase) begin
       case (phase_reg)
         REG_ID:          ahb_rdata = AHB_ID;
-        REG_CTRL:        ahb_rdata = {31'b0, pred_en};
+        REG_CTRL:        ahb_rdata = {29'b0, train_dis, 1'b0, pred_en};
         REG_BIST_STATUS: ahb_rdata = bist_status;
         REG_FWD_COUNT:   ahb_rdata = fwd_count;
         REG_RPL_COUNT:   ahb_rdata = rpl_count;
--- a/rtl/top/mdu_ctrl.sv
+++ b/rtl/top/mdu_ctrl.sv
@@ -29,6 +29,7 @@
   input  logic [2:0]  rpl_events,
   input  logic        viol_event,
   output logic        pred_en,
+  output logic        train_dis,
   output logic        bist_mode,
   output logic        bist_run,
   output logic        bist_valid,
@@ -45,6 +46,7 @@
   logic        tap_rst_n;
 
   logic        ahb_pred_en;
+  logic        ahb_train_dis;
   logic        ahb_cnt_clear;
   logic        ahb_bist_start;
   logic        tap_bist_start;
@@ -103,6 +105,7 @@
     .ahb_resp      (ahb_resp),
     .ahb_rdata     (ahb_rdata),
     .pred_en       (ahb_pred_en),
+    .train_dis     (ahb_train_dis),
     .cnt_clear     (ahb_cnt_clear),
     .bist_start    (ahb_bist_start),
     .bist_status   (ahb_bist_status),
@@ -132,6 +135,15 @@
     .q     (pred_en)
   );
 
+  mdu_sync #(
+    .RESET_VALUE (1'b0)
+  ) u_train_dis_sync (
+    .clk   (clk),
+    .rst_n (core_rst_n),
+    .d     (ahb_train_dis),
+    .q     (train_dis)
+  );
+
   mdu_handshake_sync u_cnt_clear_xfer (
     .src_clk   (hclk),
     .src_rst_n (ahb_rst_n),
--- a/rtl/top/mdu_top.sv
+++ b/rtl/top/mdu_top.sv
@@ -168,6 +168,7 @@
   // CONTROL BLOCK
   logic                                core_rst_n;
   logic                                pred_en;
+  logic                                train_dis;
   logic                                bist_mode;
   logic                                bist_run;
   logic                                bist_valid;
@@ -306,6 +307,7 @@
     .rpl_events    (rpl_events),
     .viol_event    (viol_event),
     .pred_en       (pred_en),
+    .train_dis     (train_dis),
     .bist_mode     (bist_mode),
     .bist_run      (bist_run),
     .bist_valid    (bist_valid),
@@ -405,6 +407,7 @@
     .test_enable      (scan_en),
     .bist_mode        (bist_mode),
     .bist_run         (bist_run),
+    .train_dis        (train_dis),
     .trn_valid        (trn_valid),
     .trn_kind         (trn_kind),
     .trn_load_pc      (trn_load_pc),
--- a/rtl/top/mdu_train.sv
+++ b/rtl/top/mdu_train.sv
@@ -7,6 +7,7 @@
   input  logic                    test_enable,
   input  logic                    bist_mode,
   input  logic                    bist_run,
+  input  logic                    train_dis,        // core copy: accepted events are dropped
 
   // TRAINING PORT
   input  logic                    trn_valid,
@@ -63,6 +64,7 @@
   logic [2:0]         count_next;
   logic               trn_ready_q;
   logic               push;
+  logic               push_queue;
   logic               pop;
   logic [DEPTH-1:0]   slot_clk;
 
@@ -100,7 +102,10 @@
   // QUEUE
   assign trn_ready = trn_ready_q & ~bist_mode;
   assign push = trn_valid & trn_ready;
-  assign count_next = count + {2'd0, push} - {2'd0, pop};
+  // Every accepted event is counted as a violation; only those accepted while training is
+  // enabled enter the queue.
+  assign push_queue = push & ~train_dis;
+  assign count_next = count + {2'd0, push_queue} - {2'd0, pop};
 
   always_comb begin
     incoming.kind = trn_kind;
@@ -118,7 +123,7 @@
       trn_ready_q <= 1'b0;
       violation_event <= 1'b0;
     end else begin
-      if (push)
+      if (push_queue)
         tail_ptr <= tail_ptr + 2'd1;
       if (pop)
         head_ptr <= head_ptr + 2'd1;
@@ -132,7 +137,7 @@
     mdu_clock_gate u_slot_gate (
       .clk         (clk),
       .rst_n       (rst_n),
-      .enable      (push & (tail_ptr == 2'(slot))),
+      .enable      (push_queue & (tail_ptr == 2'(slot))),
       .test_enable (test_enable),
       .gated_clk   (slot_clk[slot])
     );
