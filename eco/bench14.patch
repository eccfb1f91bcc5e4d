diff -ruN a/tb/mdu_tb.sv b/tb/mdu_tb.sv
--- a/tb/mdu_tb.sv
+++ b/tb/mdu_tb.sv
@@ -39,6 +39,9 @@
   int cycle = 0;                        // rising clk edges so far
   always @(posedge clk) cycle <= cycle + 1;
 
+  int hclk_cycle = 0;                   // rising hclk edges so far
+  always @(posedge hclk) hclk_cycle <= hclk_cycle + 1;
+
   // DUT PORTS
   logic [3:0] disp_valid = '0;
   logic [3:0] disp_is_load = '0;
@@ -393,6 +396,12 @@
   int reset_fall_cycle = -100;
   int reset_rise_cycle = -1;
   int reset_end_edge = 0;
+  int disp_ready_rise = -1;             // first edge with the ready high, counted from the rise of rst_n
+  int trn_ready_rise = -1;
+  int st_ready_rise[4] = '{default: -1};
+  int ld_ready_rise[4] = '{default: -1};
+  logic last_disp_ready;                // readies at the previous sample
+  logic last_trn_ready;
   bit reset_late_reported = 0;
   bit reset_bist_pending = 0;           // a BIST start waits behind the core reset
   int last_flush_edge = -100;
@@ -761,6 +770,7 @@
     end
 
     check_reset_window(edge_number);
+    check_reset_release(edge_number);
     if (trn_ready_pending && rst_n === 1'b1 && trn_ready === 1'b1) begin
       trn_ready_pending = 0;
       trn_ready_edge = edge_number;
@@ -1027,7 +1037,7 @@
 
   // RESET WINDOW
   // Readies must be low from the edge after rst_n falls until the reset ends, and high again by the
-  // sixth rising edge after rst_n rises.
+  // sixth rising edge after rst_n rises. rst_n rises between two samples, after the one for edge 1.
   task automatic check_reset_window(int edge_number);
     bit any_ready;
     bit all_ready;
@@ -1046,11 +1056,11 @@
         in_core_reset = 0;
         monitors_on = 1;
         reset_end_edge = cycle;
-      end else if (cycle >= reset_rise_cycle + 6 && reset_bist_pending) begin
+      end else if (edge_number >= reset_rise_cycle + 6 && reset_bist_pending) begin
         in_core_reset = 0;
         monitors_on = 1;
         reset_end_edge = cycle;
-      end else if (cycle >= reset_rise_cycle + 6 && !reset_late_reported) begin
+      end else if (edge_number >= reset_rise_cycle + 6 && !reset_late_reported) begin
         reset_late_reported = 1;
         bench_error($sformatf("readies not all high at the sixth edge after rst_n rose (disp %b trn %b st %b%b%b%b ld %b%b%b%b)",
                               disp_ready, trn_ready, exe_st_ready[3], exe_st_ready[2], exe_st_ready[1],
@@ -1059,6 +1069,34 @@
     end
   endtask
 
+  // RESET RELEASE
+  // Edge 1 is the first rising clk edge after rst_n rises. Its sample was taken before the rise, so it
+  // is checked from the values kept at the sample for edge 2.
+  task automatic check_reset_release(int edge_number);
+    int offset;
+    offset = reset_rise_cycle >= 0 ? edge_number - reset_rise_cycle : 0;
+    if (offset == 2 && (last_disp_ready !== 1'b0 || last_trn_ready !== 1'b0))
+      bench_error($sformatf("disp_ready %b trn_ready %b at edge 1 after rst_n rose, expected low up to edge 3",
+                            last_disp_ready, last_trn_ready));
+    if ((offset == 2 || offset == 3) && (disp_ready !== 1'b0 || trn_ready !== 1'b0))
+      bench_error($sformatf("disp_ready %b trn_ready %b at edge %0d after rst_n rose, expected low up to edge 3",
+                            disp_ready, trn_ready, offset));
+    last_disp_ready = disp_ready;
+    last_trn_ready = trn_ready;
+    if (offset < 1 || offset > 6) return;
+
+    if (disp_ready === 1'b1 && disp_ready_rise < 0) disp_ready_rise = offset;
+    if (trn_ready === 1'b1 && trn_ready_rise < 0) trn_ready_rise = offset;
+    for (int k = 0; k < 4; k++) begin
+      if (exe_st_ready[k] === 1'b1 && st_ready_rise[k] < 0) st_ready_rise[k] = offset;
+      if (exe_ld_ready[k] === 1'b1 && ld_ready_rise[k] < 0) ld_ready_rise[k] = offset;
+    end
+    if (offset == 6 && test_name == "resets")
+      $display("core reset released: readies high from edge disp %0d trn %0d st %0d %0d %0d %0d ld %0d %0d %0d %0d",
+               disp_ready_rise, trn_ready_rise, st_ready_rise[0], st_ready_rise[1], st_ready_rise[2],
+               st_ready_rise[3], ld_ready_rise[0], ld_ready_rise[1], ld_ready_rise[2], ld_ready_rise[3]);
+  endtask
+
   // HELD OUTPUTS
   task automatic check_held_outputs(int edge_number);
     bit recent_flush;
@@ -1251,6 +1289,70 @@
       bench_error($sformatf("%s: read %h at %h, expected %h under mask %h", what, rdata, addr, expected, mask));
   endtask
 
+  // BACK-TO-BACK ACCESSES
+  // Each address phase after the first is driven in the data phase before it. A low ahb_ready_out
+  // stretches both phases.
+  typedef struct {
+    bit write;
+    logic [7:0] addr;
+    logic [31:0] wdata;
+    logic [31:0] rdata;
+    logic resp;
+    int address_edge;                   // hclk edge that took the address phase
+    int end_edge;                       // hclk edge that ended the data phase
+    int end_cycle;                      // clk edges before that one
+  } ahb_access_t;
+
+  ahb_access_t ahb_accesses[$];
+
+  function automatic void ahb_add_access(bit write, logic [7:0] addr, logic [31:0] wdata);
+    ahb_access_t access;
+    access.write = write;
+    access.addr = addr;
+    access.wdata = wdata;
+    access.rdata = 'x;
+    access.resp = 1'bx;
+    access.address_edge = -1;
+    access.end_edge = -1;
+    access.end_cycle = -1;
+    ahb_accesses.push_back(access);
+  endfunction
+
+  task automatic ahb_back_to_back();
+    int next;
+    int current;
+    next = 0;
+    current = -1;
+    while (next < ahb_accesses.size() || current >= 0) begin
+      @(negedge hclk);
+      if (current >= 0) ahb_wdata = ahb_accesses[current].wdata;
+      if (next < ahb_accesses.size()) begin
+        ahb_sel = 1'b1;
+        ahb_addr = ahb_accesses[next].addr;
+        ahb_trans = 2'b10;
+        ahb_write = ahb_accesses[next].write;
+        ahb_size = 3'd2;
+      end else begin
+        ahb_sel = 1'b0;
+        ahb_trans = 2'b00;
+      end
+      #0.01;
+      if (ahb_ready_in !== 1'b1) continue;
+      if (current >= 0) begin
+        ahb_accesses[current].rdata = ahb_rdata;
+        ahb_accesses[current].resp = ahb_resp;
+        ahb_accesses[current].end_edge = hclk_cycle + 1;
+        ahb_accesses[current].end_cycle = cycle;
+        current = -1;
+      end
+      if (next < ahb_accesses.size()) begin
+        ahb_accesses[next].address_edge = hclk_cycle + 1;
+        current = next;
+        next++;
+      end
+    end
+  endtask
+
   // Outside transfers the slave must answer OKAY with no wait state.
   always @(negedge hclk) begin
     #0.02;
@@ -1315,6 +1417,20 @@
     tap_known = 1;
   endtask
 
+  // trst_n falls after a rising tck edge and rises before the next falling one, so the next tap_clock
+  // drives edge 1.
+  task automatic tap_reset_alone();
+    @(posedge tck);
+    #(tck_period * 0.1);
+    trst_n = 1'b0;
+    tap_known = 0;
+    repeat (3) @(posedge tck);
+    #(tck_period * 0.2);
+    trst_n = 1'b1;
+    tap_state = TAP_RESET;
+    tap_known = 1;
+  endtask
+
   task automatic tap_to_idle();
     bit unused;
     if (tap_state != TAP_IDLE) tap_clock(0, 0, unused);
@@ -1785,6 +1901,24 @@
     pred_en_now = value;
   endtask
 
+  // AHB-LITE RESET ALONE
+  // hresetn is held low for four hclk edges with the bus idle and rises between two edges. The task
+  // returns after edge 1, the first rising edge after the rise, and gives the edge count before it.
+  task automatic ahb_reset_alone(output int rise_edge);
+    @(posedge hclk);
+    #(hclk_period * 0.2);
+    hresetn = 1'b0;
+    if (!pred_en_now) model.set_pred_en(cycle, 1);
+    pred_en_now = 1;
+    repeat (4) @(posedge hclk);
+    #(hclk_period * 0.3);
+    if (ahb_sel !== 1'b0 || ahb_trans !== 2'b00 || ahb_ready_in !== 1'b1)
+      bench_error("bench: AHB-Lite bus not idle during the reset");
+    hresetn = 1'b1;
+    rise_edge = hclk_cycle;
+    @(posedge hclk);
+  endtask
+
   // RESETS
   task automatic clear_bench_queues();
     disp_queue.delete();
@@ -1831,6 +1965,10 @@
     #(clk_period * 0.2);
     rst_n = 1'b1;
     reset_rise_cycle = cycle;
+    disp_ready_rise = -1;
+    trn_ready_rise = -1;
+    st_ready_rise = '{default: -1};
+    ld_ready_rise = '{default: -1};
     while (in_core_reset) begin
       step();
       if (cycle > reset_rise_cycle + 12) begin
@@ -2177,6 +2315,10 @@
     logic [31:0] count_read;
     int count_at_reset;
     bit started;
+    int train_pct;
+    int ahb_rise_edge;
+    logic [47:0] pair_load[3];
+    logic [47:0] pair_store[3];
 
     // POWER-UP WITH TCK STOPPED
     // The TAP has seen no tck edge since power-up; a second trst_n pulse must not start a run either.
@@ -2234,6 +2376,16 @@
       bench_error($sformatf("training event offered through the reset accepted at edge %0d", trn_first_accept));
     if (model.checks[2].size() == 0 || model.checks[2][0].accept_edge > reset_end_edge + 1)
       bench_error("load check offered through the reset not accepted in the first ready cycle");
+    if (model.instrs[group_ids[0]].accept_edge != reset_rise_cycle + disp_ready_rise)
+      bench_error($sformatf("group offered through the reset accepted at edge %0d after rst_n rose, disp_ready high from %0d",
+                            model.instrs[group_ids[0]].accept_edge - reset_rise_cycle, disp_ready_rise));
+    if (trn_first_accept != reset_rise_cycle + trn_ready_rise)
+      bench_error($sformatf("training event offered through the reset accepted at edge %0d after rst_n rose, trn_ready high from %0d",
+                            trn_first_accept - reset_rise_cycle, trn_ready_rise));
+    if (model.checks[2].size() == 0 || model.checks[2][0].accept_edge != reset_rise_cycle + ld_ready_rise[2])
+      bench_error($sformatf("load check offered through the reset accepted at edge %0d after rst_n rose, exe2_ld_ready high from %0d",
+                            model.checks[2].size() == 0 ? -1 : model.checks[2][0].accept_edge - reset_rise_cycle,
+                            ld_ready_rise[2]));
     step(300);
     push_train(TRAIN_VIOLATION, traffic_load_pc[0][0], traffic_store_pc[0]);
     step(300);
@@ -2243,6 +2395,45 @@
     check_pair(probe_pc_load_spare(), probe_pc_store_spare(), 1, "training accepted in the first ready cycle");
     check_counters("after the core reset");
 
+    // CORE RESET WITH TRAINING DISABLED
+    // Three new pairs wait through the reset. The first is taken at the first edge with trn_ready high and
+    // is applied, because the copy of train_dis is 0 until that edge. The other two are dropped.
+    write_ctrl(32'h5);
+    wait_train_dis_settled();
+    train_pct = traffic_train_pct;
+    traffic_train_pct = 0;
+    traffic_stop = 0;
+    fork
+      traffic_run(1000000);
+    join_none
+    step(200);
+    core_reset_assert();
+    for (int i = 0; i < 3; i++) begin
+      fresh_pair(pair_load[i], pair_store[i]);
+      push_train(TRAIN_VIOLATION, pair_load[i], pair_store[i]);
+    end
+    step(6);
+    core_reset_release();
+    while (trn_queue.size() > 0) step();
+    $display("core reset with train_dis set: trn_ready high from edge %0d after rst_n rose, events taken at edges %0d to %0d",
+             trn_ready_rise, trn_first_accept - reset_rise_cycle, last_trn_accept - reset_rise_cycle);
+    if (trn_ready_rise < 4 || trn_ready_rise > 5)
+      bench_error($sformatf("trn_ready high from edge %0d after rst_n rose, expected edge 4 or 5", trn_ready_rise));
+    if (trn_first_accept != reset_rise_cycle + trn_ready_rise || last_trn_accept != trn_first_accept + 2)
+      bench_error($sformatf("three events through the reset taken at edges %0d to %0d after rst_n rose, trn_ready high from %0d",
+                            trn_first_accept - reset_rise_cycle, last_trn_accept - reset_rise_cycle, trn_ready_rise));
+    step(100);
+    traffic_stop = 1;
+    step(2);
+    drain();
+    traffic_train_pct = train_pct;
+    write_ctrl(32'h1);
+    wait_train_dis_settled();
+    check_pair(pair_load[0], pair_store[0], 1, "event at the first edge with trn_ready high and train_dis set");
+    check_pair(pair_load[1], pair_store[1], 0, "event at the second edge with trn_ready high and train_dis set");
+    check_pair(pair_load[2], pair_store[2], 0, "event at the third edge with trn_ready high and train_dis set");
+    check_counters("after the core reset with train_dis set");
+
     // BIST START CROSSING AT A CORE RESET
     ahb_start_bist();
     @(posedge hclk);
@@ -2300,6 +2491,48 @@
     step(200);
     ahb_expect(8'h04, 32'h1, '1, "ctrl after the AHB reset");
     ahb_expect(8'h00, EXPECTED_AHB_ID, '1, "id after the AHB reset");
+
+    // FIRST TRANSFERS AFTER AN AHB RESET
+    // A write of ctrl has its address phase at edge 2 after hresetn rose, and a read of ctrl follows it
+    // at edge 3. After a second reset a read of id comes at edge 2. The traffic goes on meanwhile.
+    wait (!ahb_busy);
+    ahb_busy = 1;
+    ahb_reset_alone(ahb_rise_edge);
+    ahb_accesses.delete();
+    ahb_add_access(1, 8'h04, 32'h0);
+    ahb_add_access(0, 8'h04, '0);
+    ahb_back_to_back();
+    ahb_busy = 0;
+    model.set_pred_en(ahb_accesses[0].end_cycle, 0);
+    pred_en_now = 0;
+    $display("AHB reset: ctrl written at edges %0d to %0d and read at edges %0d to %0d after hresetn rose",
+             ahb_accesses[0].address_edge - ahb_rise_edge, ahb_accesses[0].end_edge - ahb_rise_edge,
+             ahb_accesses[1].address_edge - ahb_rise_edge, ahb_accesses[1].end_edge - ahb_rise_edge);
+    if (ahb_accesses[0].address_edge != ahb_rise_edge + 2)
+      bench_error("bench: first address phase after the AHB reset not at edge 2");
+    if (ahb_accesses[0].resp !== 1'b0 || ahb_accesses[1].resp !== 1'b0)
+      bench_error($sformatf("ctrl write and read after the AHB reset answered %b and %b, expected OKAY",
+                            ahb_accesses[0].resp, ahb_accesses[1].resp));
+    if (ahb_accesses[1].rdata !== 32'h0)
+      bench_error($sformatf("ctrl read %h after a write of 0 at edge 2 after the AHB reset, expected 00000000",
+                            ahb_accesses[1].rdata));
+    step(150);
+    set_pred_en(1);
+    step(100);
+
+    wait (!ahb_busy);
+    ahb_busy = 1;
+    ahb_reset_alone(ahb_rise_edge);
+    ahb_accesses.delete();
+    ahb_add_access(0, 8'h00, '0);
+    ahb_back_to_back();
+    ahb_busy = 0;
+    if (ahb_accesses[0].address_edge != ahb_rise_edge + 2)
+      bench_error("bench: first address phase after the AHB reset not at edge 2");
+    if (ahb_accesses[0].resp !== 1'b0 || ahb_accesses[0].rdata !== EXPECTED_AHB_ID)
+      bench_error($sformatf("id read %h with response %b at edge 2 after the AHB reset, expected %h with OKAY",
+                            ahb_accesses[0].rdata, ahb_accesses[0].resp, EXPECTED_AHB_ID));
+    step(100);
     traffic_stop = 1;
     step(2);
     drain();
@@ -2331,6 +2564,45 @@
     end
     expect_status("TAP reset during a run, AHB", ST_DONE, ST_ALL);
     expect_status("TAP reset during a run, TAP", ST_DONE, ST_ALL, 1);
+
+    // TAP RESET ALONE
+    // With tms 0, 0, 1, 0, 0 from edge 1 the TAP must end in Run-Test/Idle. Held for one edge only, it
+    // would reach Shift-DR and shift IDCODE out on tdo.
+    begin
+      bit data_out;
+      logic [3:0] seen;
+      logic [31:0] idcode;
+      tap_reset_alone();
+      tap_clock(0, 0, data_out);
+      tap_state = TAP_RESET;
+      tap_clock(0, 0, data_out);
+      tap_state = TAP_RESET;
+      tap_clock(1, 0, data_out);
+      tap_clock(0, 0, data_out);
+      tap_clock(0, 0, data_out);
+      for (int i = 0; i < 4; i++) begin
+        tap_clock(0, 0, data_out);
+        seen[i] = data_out;
+      end
+      if (seen !== 4'b0000)
+        bench_error($sformatf("tdo %b %b %b %b at edges 6 to 9 after trst_n rose with tms 0, 0, 1, 0, 0, expected 0 in Run-Test/Idle",
+                              seen[0], seen[1], seen[2], seen[3]));
+      tap_shift_dr(32, '0, idcode);
+      if (idcode !== EXPECTED_IDCODE)
+        bench_error($sformatf("IDCODE %h after tms 0, 0, 1, 0, 0 from the TAP reset", idcode));
+
+      // With tms 1, 1, 0 the TAP reaches Run-Test/Idle at edge 3, so a DR scan from there reads IDCODE.
+      // Held for three edges, it would still be in Test-Logic-Reset at edge 3 and the scan would read 0.
+      tap_reset_alone();
+      tap_clock(1, 0, data_out);
+      tap_state = TAP_RESET;
+      tap_clock(1, 0, data_out);
+      tap_state = TAP_RESET;
+      tap_clock(0, 0, data_out);
+      tap_shift_dr(32, '0, idcode);
+      if (idcode !== EXPECTED_IDCODE)
+        bench_error($sformatf("IDCODE %h after tms 1, 1, 0 from the TAP reset", idcode));
+    end
     step(400);
     drain();
   endtask
