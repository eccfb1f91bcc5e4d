diff -ruN a/tb/mdu_bist_gate_tb.sv b/tb/mdu_bist_gate_tb.sv
--- a/tb/mdu_bist_gate_tb.sv
+++ b/tb/mdu_bist_gate_tb.sv
@@ -216,7 +216,7 @@
   // Every sequence starts and ends in Run-Test/Idle. tdo is sampled at the rising edge of tck.
   localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
   localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
-  localparam logic [31:0] IDCODE = 32'h10AC_5001;
+  localparam logic [31:0] IDCODE = 32'h20AC_5001;
 
   task automatic tap_clock(bit mode, bit data_in, output bit data_out);
     @(negedge tck);
diff -ruN a/tb/mdu_ref_model.sv b/tb/mdu_ref_model.sv
--- a/tb/mdu_ref_model.sv
+++ b/tb/mdu_ref_model.sv
@@ -212,6 +212,7 @@
     bit kind;
     logic [47:0] load_pc;
     logic [47:0] store_pc;
+    bit unsure;                          // accepted while the copy of train_dis was changing
   } train_event_t;
 
   // LFST CANDIDATES
@@ -265,6 +266,11 @@
     int pred_en_edges[$];
     bit pred_en_values[$];
 
+    // core copy of ctrl.train_dis, by change
+    int train_dis_unsure[$];              // first edge that may see the change
+    int train_dis_settled[$];             // first edge that surely sees it
+    bit train_dis_values[$];
+
     int rotation = 0;
     int fwd_hits = 0;
     int replays = 0;
@@ -307,6 +313,9 @@
       pred_en_values.delete();
       pred_en_edges.push_back(-1000);
       pred_en_values.push_back(1);
+      train_dis_unsure.delete();
+      train_dis_settled.delete();
+      train_dis_values.delete();
       rotation = 0;
       clear_counters();
     endfunction
@@ -388,12 +397,42 @@
       return options;
     endfunction
 
+    // TRAIN_DIS
+    // The copy is 0 after a core reset and follows the register through a two-flop synchronizer.
+    function void set_train_dis(int unsure_edge, int settled_edge, bit value);
+      train_dis_unsure.push_back(unsure_edge);
+      train_dis_settled.push_back(settled_edge);
+      train_dis_values.push_back(value);
+    endfunction
+
+    // At the first edge after a core reset with trn_ready high the copy is still 0, and it has the
+    // register's value from the next edge on.
+    function void core_reset_ended(int ready_edge, bit register_value);
+      if (register_value) set_train_dis(ready_edge + 1, ready_edge + 1, 1);
+    endfunction
+
+    // Bit 0: copy 0 possible, bit 1: copy 1 possible.
+    function logic [1:0] train_dis_options(int edge_number);
+      logic [1:0] options;
+      options = 2'b01;
+      foreach (train_dis_values[i])
+        if (train_dis_settled[i] <= edge_number) options = train_dis_values[i] ? 2'b10 : 2'b01;
+        else if (train_dis_unsure[i] <= edge_number) options |= train_dis_values[i] ? 2'b10 : 2'b01;
+      return options;
+    endfunction
+
     // TRAINING
     // The interface bounds the delay only for an event that finds the queue empty. An event queued behind
-    // others is taken to find it empty once the one before it has settled.
+    // others is taken to find it empty once the one before it has settled. A violation is counted even
+    // when the copy of train_dis drops it. An event accepted while the copy changes stays unsure until
+    // the bench has seen whether it trained, and lookups meanwhile may see it or not.
     function void train_accept(int edge_number, bit kind, logic [47:0] load_pc, logic [47:0] store_pc);
       train_event_t event_entry;
+      logic [1:0] train_dis;
       int start;
+      if (kind == TRAIN_VIOLATION) violations++;
+      train_dis = train_dis_options(edge_number);
+      if (train_dis == 2'b10) return;
       start = edge_number > train_last_settle ? edge_number : train_last_settle;
       train_last_settle = start + TRAIN_SETTLE;
       event_entry.accept_edge = edge_number;
@@ -401,12 +440,27 @@
       event_entry.kind = kind;
       event_entry.load_pc = load_pc;
       event_entry.store_pc = store_pc;
+      event_entry.unsure = train_dis == 2'b11;
       train_pending.push_back(event_entry);
-      if (kind == TRAIN_VIOLATION) violations++;
+    endfunction
+
+    function void train_resolve(bit trained);
+      foreach (train_pending[i])
+        if (train_pending[i].unsure) begin
+          if (trained) train_pending[i].unsure = 0;
+          else train_pending.delete(i);
+          return;
+        end
+      fail("no unsure training event to resolve");
+    endfunction
+
+    function bit train_unsure();
+      foreach (train_pending[i]) if (train_pending[i].unsure) return 1;
+      return 0;
     endfunction
 
     function void train_settle(int accept_edge);
-      while (train_pending.size() > 0 && train_pending[0].settle_edge <= accept_edge) begin
+      while (train_pending.size() > 0 && train_pending[0].settle_edge <= accept_edge && !train_pending[0].unsure) begin
         ssit.train(train_pending[0].kind, train_pending[0].load_pc, train_pending[0].store_pc);
         void'(train_pending.pop_front());
       end
diff -ruN a/tb/mdu_tb.sv b/tb/mdu_tb.sv
--- a/tb/mdu_tb.sv
+++ b/tb/mdu_tb.sv
@@ -255,8 +255,14 @@
     .scan_out         (scan_out)
   );
 
+  // REVISION FIELDS
+  // Literal values, so that a wrong package constant fails.
+  localparam logic [31:0] EXPECTED_AHB_ID = 32'h4D44_5502;
+  localparam logic [31:0] EXPECTED_IDCODE = 32'h20AC_5001;
+
   // BENCH STATE
   string test_name = "workload";
+  string then_name = "";                // a second test run on the state the first left
   int seed = 1;
   int errors = 0;
   int retired_model_errors = 0;
@@ -399,6 +405,9 @@
   logic [FILL_W-1:0] fill_last_data;
   int fill_checked = 0;
   bit trn_ready_seen_low = 0;
+  bit train_dis_now = 0;                // ctrl.train_dis as last written
+  bit trn_ready_pending = 1;            // trn_ready not yet high since the last core reset
+  int trn_ready_edge = -1;              // first edge with trn_ready high after it
   int credit_busy_until[4][$];
   int check_edges[4][$];                // first load checks taken after a test cleared the list
   bit steer_fields_reported = 0;       // the idle-field rule is reported once a run          // verdict credits still on their way back, by edge
@@ -752,6 +761,11 @@
     end
 
     check_reset_window(edge_number);
+    if (trn_ready_pending && rst_n === 1'b1 && trn_ready === 1'b1) begin
+      trn_ready_pending = 0;
+      trn_ready_edge = edge_number;
+      model.core_reset_ended(edge_number, train_dis_now);
+    end
 
     // OUTPUT TRANSFERS
     if (monitors_on) begin
@@ -1806,6 +1820,7 @@
     executed_unseen.delete();
     oldest_live = 0;
     trn_first_accept = -1;
+    trn_ready_pending = 1;
     fill_seen = 0;
     clear_bench_queues();
     foreach (traffic_last_store[j]) traffic_last_store[j] = -1;
@@ -2186,7 +2201,7 @@
     ahb_settle();
     ahb_read(8'h10, count_before);
     fork
-      ahb_read_during(8'h00, AHB_ID, "id read across the core reset");
+      ahb_read_during(8'h00, EXPECTED_AHB_ID, "id read across the core reset");
     join_none
     #1.1;
     count_at_reset = model.fwd_hits;
@@ -2209,7 +2224,7 @@
     model.instrs[check_id].pred_sid = 8'h35;
     push_check(check_id, 48'h0000_1234_5670, 2'd3, 0);
     step(6);
-    ahb_read_during(8'h00, AHB_ID, "id read in the core reset");
+    ahb_read_during(8'h00, EXPECTED_AHB_ID, "id read in the core reset");
     core_reset_release();
     step(1);
     if (model.instrs[group_ids[0]].accept_edge < 0 || model.instrs[group_ids[0]].accept_edge > reset_end_edge + 1)
@@ -2284,7 +2299,7 @@
     hresetn = 1'b1;
     step(200);
     ahb_expect(8'h04, 32'h1, '1, "ctrl after the AHB reset");
-    ahb_expect(8'h00, AHB_ID, '1, "id after the AHB reset");
+    ahb_expect(8'h00, EXPECTED_AHB_ID, '1, "id after the AHB reset");
     traffic_stop = 1;
     step(2);
     drain();
@@ -2312,7 +2327,7 @@
       tap_clock(1, 0, unused);
       tap_clock(1, 0, unused);
       tap_shift_dr(32, '0, idcode);
-      if (idcode !== IDCODE) bench_error($sformatf("IDCODE %h after the TAP reset", idcode));
+      if (idcode !== EXPECTED_IDCODE) bench_error($sformatf("IDCODE %h after the TAP reset", idcode));
     end
     expect_status("TAP reset during a run, AHB", ST_DONE, ST_ALL);
     expect_status("TAP reset during a run, TAP", ST_DONE, ST_ALL, 1);
@@ -3464,7 +3479,7 @@
     logic [31:0] data;
     tap_reset_by_tms();
     tap_shift_dr(32, '0, data);
-    if (data !== IDCODE) bench_error($sformatf("IDCODE after test-logic reset read %h", data));
+    if (data !== EXPECTED_IDCODE) bench_error($sformatf("IDCODE after test-logic reset read %h", data));
     tap_shift_ir(IR_BYPASS, captured);
     if (captured !== 4'b0001) bench_error($sformatf("IR captured %b", captured));
     tap_shift_dr(9, 32'h0000_0135, data);
@@ -3474,7 +3489,7 @@
     if (data[8:0] !== 9'h196) bench_error($sformatf("unused code shifted %h, expected BYPASS 196", data[8:0]));
     tap_shift_ir(IR_IDCODE, captured);
     tap_shift_dr(32, 32'hFFFF_FFFF, data);
-    if (data !== IDCODE) bench_error($sformatf("IDCODE read %h", data));
+    if (data !== EXPECTED_IDCODE) bench_error($sformatf("IDCODE read %h", data));
     tap_read_status(data);
     if ((data & ST_ALL) !== 32'h0) bench_error($sformatf("status %h before any run", data));
   endtask
@@ -3556,7 +3571,7 @@
     bit error;
 
     // REGISTERS
-    ahb_expect(8'h00, AHB_ID, '1, "id");
+    ahb_expect(8'h00, EXPECTED_AHB_ID, '1, "id");
     ahb_expect(8'h04, 32'h1, '1, "ctrl reset value");
     ahb_expect(8'h08, 32'h0, '1, "bist_ctrl reads 0");
     ahb_expect(8'h0C, 32'h0, ST_ALL, "bist_status reset value");
@@ -3574,7 +3589,7 @@
     ahb_write_word(8'h10, 32'hFFFF_FFFF);
     ahb_write_word(8'h14, 32'hFFFF_FFFF);
     ahb_write_word(8'h18, 32'hFFFF_FFFF);
-    ahb_expect(8'h00, AHB_ID, '1, "id after a write");
+    ahb_expect(8'h00, EXPECTED_AHB_ID, '1, "id after a write");
     ahb_expect(8'h0C, 32'h0, ST_ALL, "bist_status after a write");
     ahb_expect(8'h10, 32'h0, '1, "fwd_count after a write");
     ahb_expect(8'h14, 32'h0, '1, "rpl_count after a write");
@@ -3601,7 +3616,7 @@
     if (!error) bench_error("byte write to bist_ctrl answered OKAY");
     ahb_expect(8'h04, 32'h1, '1, "ctrl after erroring writes");
     ahb_transfer(0, 8'h00, 3'd2, 2'b11, 32'h0, 1, data, error);
-    if (error || data !== AHB_ID) bench_error("sequential read of id failed");
+    if (error || data !== EXPECTED_AHB_ID) bench_error("sequential read of id failed");
     ahb_transfer(1, 8'h04, 3'd2, 2'b10, 32'h0, 0, unused, error);
     ahb_transfer(1, 8'h04, 3'd2, 2'b00, 32'h0, 1, unused, error);
     ahb_expect(8'h04, 32'h1, '1, "ctrl after unselected and idle writes");
@@ -4028,7 +4043,7 @@
     while (!traffic_stop) begin
       repeat (rand_range(20, 80)) @(posedge hclk);
       if (traffic_stop || ahb_busy) continue;
-      ahb_expect(8'h00, AHB_ID, '1, "id during traffic");
+      ahb_expect(8'h00, EXPECTED_AHB_ID, '1, "id during traffic");
     end
   endtask
 
@@ -4063,6 +4078,360 @@
     check_counters("random");
   endtask
 
+  // TRAINING DISABLE
+  int ctrl_write_edge = -1;             // last clk edge before the latest ctrl write's data phase ended
+  int train_dis_deadline = 0;           // first edge at which the core's copy surely has train_dis_now
+  int pair_count = 0;
+
+  // Edge n of clk rises at (n - 0.5) periods.
+  function automatic int first_edge_from(real time_ns);
+    return int'($ceil(time_ns / clk_period + 0.5));
+  endfunction
+
+  // The register takes the word at the end of the data phase. The copy's two synchronizer stages keep
+  // the old value for two more edges, and the copy must follow four clk and two hclk periods after the
+  // data phase began.
+  task automatic write_ctrl(logic [31:0] word);
+    real data_phase_start;
+    ahb_write_word(8'h04, word);
+    model.set_pred_en(cycle, word[0]);
+    pred_en_now = word[0];
+    if (word[1]) model.clear_counters();
+    @(posedge hclk);
+    ctrl_write_edge = cycle;
+    data_phase_start = $realtime - hclk_period;
+    if (word[2] != train_dis_now) begin
+      train_dis_deadline = first_edge_from(data_phase_start + 4.0 * clk_period + 2.0 * hclk_period);
+      model.set_train_dis(ctrl_write_edge + 3, train_dis_deadline, word[2]);
+    end
+    train_dis_now = word[2];
+  endtask
+
+  task automatic wait_train_dis_settled();
+    while (cycle < train_dis_deadline) step();
+  endtask
+
+  // Each pair takes two fields that no other pair of the run has used, while they last.
+  function automatic void fresh_pair(output logic [47:0] load_pc, output logic [47:0] store_pc);
+    int field;
+    field = 2 * pair_count;
+    load_pc = pc_at(field % 1024, 9 + field / 1024);
+    store_pc = pc_at((field + 1) % 1024, 9 + field / 1024);
+    pair_count++;
+  endfunction
+
+  // The model's tables decide whether a pair is predicted. It settles the model's training events, so it
+  // is called with the pipeline idle.
+  function automatic bit model_predicts(logic [47:0] load_pc, logic [47:0] store_pc);
+    lookup_t load_entry;
+    lookup_t store_entry;
+    model.train_settle(cycle);
+    load_entry = model.ssit.lookup(load_pc);
+    store_entry = model.ssit.lookup(store_pc);
+    return pred_en_now && load_entry.hit && store_entry.hit && load_entry.ssid == store_entry.ssid &&
+           load_entry.confidence >= 2;
+  endfunction
+
+  task automatic check_pair_model(logic [47:0] load_pc, logic [47:0] store_pc, string what);
+    check_pair(load_pc, store_pc, model_predicts(load_pc, store_pc), what);
+  endtask
+
+  // Returns whether the load was predicted on its store. An unsure event is left to the caller.
+  task automatic probe_pair(logic [47:0] load_pc, logic [47:0] store_pc, output bit predicted);
+    int store_id;
+    int load_id;
+    store_id = new_store(store_pc, 2'd3, random_addr(), rand64());
+    push_one(store_id, rand_range(0, 3));
+    wait_steered(store_id);
+    step(ENTRY_LATE + 3);
+    load_id = new_load(load_pc, 2'd2, model.instrs[store_id].addr);
+    push_one(load_id, rand_range(0, 3));
+    wait_steered(load_id);
+    predicted = model.instrs[load_id].pred && model.instrs[load_id].pred_sid == model.instrs[store_id].sid &&
+                model.instrs[load_id].cluster == model.instrs[store_id].cluster;
+    drain();
+  endtask
+
+  // Offers count new pairs back to back and returns once the last is taken.
+  task automatic train_stream(int count, bit expect_ready);
+    logic [47:0] load_pc;
+    logic [47:0] store_pc;
+    int first;
+    trn_ready_seen_low = 0;
+    for (int i = 0; i < count; i++) begin
+      fresh_pair(load_pc, store_pc);
+      push_train(TRAIN_VIOLATION, load_pc, store_pc);
+    end
+    while (trn_queue.size() == count) step();
+    first = last_trn_accept;
+    while (trn_queue.size() > 0) step();
+    if (expect_ready && (trn_ready_seen_low || last_trn_accept != first + count - 1))
+      bench_error($sformatf("%0d events offered back to back with train_dis set took edges %0d to %0d", count, first,
+                            last_trn_accept));
+  endtask
+
+  // COPY LATENCY
+  // Each trial writes the bit and offers one new pair at an edge counted from the last edge before the
+  // data phase ended. The model knows the outcome up to two edges after that and from the deadline on,
+  // and between them it takes what the probe shows.
+  task automatic train_dis_latency(bit value);
+    int first_seen;
+    int limit;
+    first_seen = -1;
+    limit = 2;
+    for (int offset = 2; offset <= limit; offset++) begin
+      logic [47:0] load_pc;
+      logic [47:0] store_pc;
+      bit predicted;
+      bit seen;
+      fresh_pair(load_pc, store_pc);
+      write_ctrl({29'd0, !value, 2'b01});
+      wait_train_dis_settled();
+      wait_training();
+      write_ctrl({29'd0, value, 2'b01});
+      limit = train_dis_deadline - ctrl_write_edge;
+      push_train(TRAIN_VIOLATION, load_pc, store_pc, ctrl_write_edge + offset);
+      while (trn_queue.size() > 0) step();
+      if (last_trn_accept != ctrl_write_edge + offset)
+        bench_error($sformatf("latency trial %0d: event taken at edge %0d, offered from %0d", offset,
+                              last_trn_accept, ctrl_write_edge + offset));
+      wait_train_dis_settled();
+      wait_training();
+      probe_pair(load_pc, store_pc, predicted);
+      if (model.train_unsure()) model.train_resolve(predicted);
+      seen = predicted ^ value;
+      if (seen && first_seen < 0) first_seen = offset;
+      if (!seen && first_seen >= 0)
+        bench_error($sformatf("train_dis %0d seen by an event %0d edges after the write but not by one %0d edges after",
+                              value, first_seen, offset));
+    end
+    $display("train_dis %0d first seen by an event %0d edges after the write (deadline %0d)", value, first_seen,
+             limit);
+  endtask
+
+  // AHB-LITE RESET
+  // ctrl clears at an hclk edge while hresetn is low, and the copy follows as after a write. The event is
+  // offered at the first clk edge after hresetn rises.
+  task automatic ahb_reset_with_event(logic [47:0] load_pc, logic [47:0] store_pc);
+    int fall_edge;
+    int event_edge;
+    wait (!ahb_busy);
+    @(posedge hclk);
+    #0.2;
+    hresetn = 1'b0;
+    fall_edge = cycle;
+    @(posedge hclk);
+    @(posedge hclk);
+    train_dis_deadline = first_edge_from($realtime + 4.0 * clk_period + 2.0 * hclk_period);
+    if (train_dis_now) model.set_train_dis(fall_edge + 3, train_dis_deadline, 0);
+    if (!pred_en_now) model.set_pred_en(cycle, 1);
+    train_dis_now = 0;
+    pred_en_now = 1;
+    repeat (6) @(posedge hclk);
+    @(posedge clk);
+    #0.01;
+    event_edge = cycle + 1;
+    push_train(TRAIN_VIOLATION, load_pc, store_pc, event_edge);
+    @(negedge clk);
+    #0.05;
+    hresetn = 1'b1;
+    if (train_dis_deadline > event_edge) bench_error("bench: AHB-Lite reset shorter than the crossing time");
+    while (trn_queue.size() > 0) step();
+    if (last_trn_accept != event_edge)
+      bench_error($sformatf("event offered as hresetn rose taken at edge %0d, expected %0d", last_trn_accept,
+                            event_edge));
+    wait (!ahb_busy);
+    repeat (2) @(posedge hclk);
+  endtask
+
+  task automatic test_train_dis();
+    logic [47:0] first_load, first_store;
+    logic [47:0] x_load, x_store, y_load, y_store;
+    logic [47:0] load_pc[8];
+    logic [47:0] store_pc[8];
+    logic [47:0] dropped_load[4];
+    logic [47:0] dropped_store[4];
+    logic [3:0] captured;
+    logic [31:0] data;
+    bit predicted;
+    int store_id;
+    int needed;
+
+    // RESET VALUES
+    ahb_expect(8'h00, EXPECTED_AHB_ID, '1, "id");
+    ahb_expect(8'h04, 32'h1, '1, "ctrl reset value");
+    tap_shift_ir(IR_IDCODE, captured);
+    tap_shift_dr(32, '0, data);
+    if (data !== EXPECTED_IDCODE) bench_error($sformatf("IDCODE read %h", data));
+    fresh_pair(first_load, first_store);
+    push_train(TRAIN_VIOLATION, first_load, first_store);
+    wait_training();
+    check_pair_model(first_load, first_store, "pair trained with ctrl at its reset value");
+
+    // WRITE AND READ-BACK
+    // Every value of bits 2:0 under random upper bits. Each setting trains one new pair, and the first
+    // pair shows pred_en.
+    for (int value = 0; value < 8; value++) begin
+      logic [31:0] word;
+      word = rand32();
+      word[2:0] = 3'(value);
+      write_ctrl(word);
+      ahb_expect(8'h04, {29'd0, word[2], 1'b0, word[0]}, '1, $sformatf("ctrl after a write of %h", word));
+      wait_train_dis_settled();
+      step(pred_en_settle());
+      fresh_pair(load_pc[value], store_pc[value]);
+      push_train(TRAIN_VIOLATION, load_pc[value], store_pc[value]);
+      wait_training();
+      check_pair_model(first_load, first_store, $sformatf("first pair with ctrl bits %b", word[2:0]));
+    end
+    check_counters("ctrl writes");
+    write_ctrl(32'h1);
+    wait_train_dis_settled();
+    step(pred_en_settle());
+    for (int value = 0; value < 8; value++)
+      check_pair_model(load_pc[value], store_pc[value], $sformatf("pair trained with ctrl bits %b", 3'(value)));
+
+    // DROPPED EVENTS
+    // New pairs, a merge of two sets and wrong forwards leave the tables as they were.
+    fresh_pair(x_load, x_store);
+    fresh_pair(y_load, y_store);
+    push_train(TRAIN_VIOLATION, x_load, x_store);
+    push_train(TRAIN_VIOLATION, y_load, y_store);
+    wait_training();
+    write_ctrl(32'h5);
+    wait_train_dis_settled();
+    for (int i = 0; i < 4; i++) begin
+      fresh_pair(dropped_load[i], dropped_store[i]);
+      push_train(TRAIN_VIOLATION, dropped_load[i], dropped_store[i]);
+    end
+    push_train(TRAIN_VIOLATION, y_load, x_store);
+    push_train(TRAIN_WRONG_FORWARD, x_load, '0);
+    push_train(TRAIN_WRONG_FORWARD, x_load, '0);
+    wait_training();
+    check_pair_model(x_load, x_store, "set X after dropped wrong forwards");
+    check_pair_model(y_load, y_store, "set Y after a dropped merge");
+    check_pair_model(y_load, x_store, "load of Y on the store of X after a dropped merge");
+    for (int i = 0; i < 4; i++) check_pair_model(dropped_load[i], dropped_store[i], "new pair dropped");
+    check_counters("dropped events");
+
+    // LOOKUPS DURING DROPPED EVENTS
+    // Twelve events back to back are taken at twelve edges while loads of set X look up the tables.
+    store_id = new_store(x_store, 2'd3, random_addr(), rand64());
+    push_one(store_id, 0);
+    for (int i = 0; i < 24; i++) push_one(new_load(x_load, 2'd3, model.instrs[store_id].addr), 0);
+    train_stream(12, 1);
+    drain();
+    check_pair_model(x_load, x_store, "set X after a stream of dropped events");
+
+    // QUEUED BEFORE THE RISE
+    // Eight events fill the queue, and the bit is written as the last is taken, so the copy rises while
+    // the queue drains.
+    write_ctrl(32'h1);
+    wait_train_dis_settled();
+    for (int i = 0; i < 8; i++) begin
+      fresh_pair(load_pc[i], store_pc[i]);
+      push_train(TRAIN_VIOLATION, load_pc[i], store_pc[i]);
+    end
+    while (trn_queue.size() > 0) step();
+    write_ctrl(32'h5);
+    if (model.train_last_settle <= ctrl_write_edge + 3)
+      bench_error("queue drained before the copy of train_dis could rise");
+    wait_train_dis_settled();
+    wait_training();
+    for (int i = 0; i < 8; i++) check_pair_model(load_pc[i], store_pc[i], "event queued before the bit rose");
+
+    // FALLING
+    write_ctrl(32'h1);
+    wait_train_dis_settled();
+    push_train(TRAIN_VIOLATION, dropped_load[0], dropped_store[0]);
+    wait_training();
+    check_pair_model(dropped_load[0], dropped_store[0], "pair dropped before, trained after the bit fell");
+
+    // COPY LATENCY
+    train_dis_latency(1);
+    train_dis_latency(0);
+
+    // AHB-LITE RESET ALONE
+    write_ctrl(32'h5);
+    wait_train_dis_settled();
+    fresh_pair(load_pc[0], store_pc[0]);
+    push_train(TRAIN_VIOLATION, load_pc[0], store_pc[0]);
+    wait_training();
+    fresh_pair(load_pc[1], store_pc[1]);
+    ahb_reset_with_event(load_pc[1], store_pc[1]);
+    ahb_expect(8'h04, 32'h1, '1, "ctrl after an AHB-Lite reset");
+    wait_training();
+    check_pair_model(load_pc[0], store_pc[0], "event before the AHB-Lite reset");
+    check_pair_model(load_pc[1], store_pc[1], "event at the first edge after the AHB-Lite reset");
+    check_counters("AHB-Lite reset");
+
+    // CORE RESET ALONE
+    // Four new pairs wait through the reset and are taken at the first four edges with trn_ready high.
+    write_ctrl(32'h5);
+    wait_train_dis_settled();
+    core_reset_assert();
+    for (int i = 0; i < 4; i++) begin
+      fresh_pair(load_pc[i], store_pc[i]);
+      push_train(TRAIN_VIOLATION, load_pc[i], store_pc[i]);
+    end
+    step(6);
+    core_reset_release();
+    while (trn_queue.size() > 0) step();
+    if (trn_first_accept != trn_ready_edge || last_trn_accept != trn_ready_edge + 3)
+      bench_error($sformatf("events through the core reset taken at edges %0d to %0d, trn_ready high from %0d",
+                            trn_first_accept, last_trn_accept, trn_ready_edge));
+    ahb_expect(8'h04, 32'h5, '1, "ctrl after a core reset");
+    train_stream(4, 1);
+    wait_training();
+    for (int i = 0; i < 4; i++) begin
+      bit expected;
+      expected = model_predicts(load_pc[i], store_pc[i]);
+      probe_pair(load_pc[i], store_pc[i], predicted);
+      $display("core reset with train_dis set: event at edge %0d (trn_ready high from %0d) %0s, model %0s",
+               trn_ready_edge + i, trn_ready_edge, predicted ? "trained" : "dropped", expected ? "trained" : "dropped");
+      if (predicted != expected)
+        bench_error($sformatf("event %0d edges after trn_ready rose from the core reset %0s, expected %0s", i,
+                              predicted ? "trained" : "dropped", expected ? "trained" : "dropped"));
+    end
+
+    // SSID COUNTER
+    // Dropped events take no SSID. The first pair after the core reset took SSID 0, so the pair trained
+    // once the counter has wrapped joins its set.
+    write_ctrl(32'h1);
+    wait_train_dis_settled();
+    model.train_settle(cycle);
+    needed = 128 - int'(model.ssit.counter);
+    for (int i = 0; i < needed; i++) begin
+      logic [47:0] load;
+      logic [47:0] store;
+      fresh_pair(load, store);
+      push_train(TRAIN_VIOLATION, load, store);
+      while (trn_queue.size() > 2) step();
+    end
+    fresh_pair(load_pc[4], store_pc[4]);
+    push_train(TRAIN_VIOLATION, load_pc[4], store_pc[4]);
+    wait_training();
+    check_pair_model(load_pc[4], store_pc[0], "pair after the SSID counter wrapped, on the first set's store");
+    check_pair_model(load_pc[0], store_pc[4], "first set's load on the store of the pair after the wrap");
+
+    // START RIGHT AFTER EVENTS
+    // Trained events keep the queue busy through the start's idle check, dropped ones leave it empty.
+    train_stream(8, 0);
+    ahb_start_bist();
+    expect_refused("start right after trained events", 60);
+    expect_status("start right after trained events", ST_REFUSED_AHB, ST_BUSY | ST_REFUSED_AHB);
+    wait_training();
+    write_ctrl(32'h5);
+    wait_train_dis_settled();
+    train_stream(8, 1);
+    ahb_start_bist();
+    bist_expect_run("start right after dropped events", 300);
+    expect_status("start right after dropped events", ST_DONE, ST_ALL);
+    check_counters("train_dis");
+    write_ctrl(32'h1);
+    wait_train_dis_settled();
+  endtask
+
   // SERVICES
   // Long sequences run in one process each and are called through these wrappers, so their code is
   // generated once instead of at every call site.
@@ -4253,114 +4622,120 @@
     rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
     if (rng_state == 0) rng_state = 32'h1;
     model = new(WINDOW_ENTRIES);
+    void'($value$plusargs("then=%s", then_name));
     power_up(test_name == "resets");
     if (test_name != "resets") tap_reset_by_tms();
-    if (!(test_name inside {"workload", "resets", "flush", "wrap", "window", "training", "bist_tap", "bist_ahb",
-                            "backpressure", "same_cycle", "fill", "random"})) begin
-      bench_error($sformatf("unknown test %s", test_name));
+    if (!known_test(test_name) || (then_name != "" && !known_test(then_name))) begin
+      bench_error($sformatf("unknown test %s", known_test(test_name) ? then_name : test_name));
       finish_run();
     end
     -> test_start;
     wait (test_done);
     drain();
+    if (then_name != "") begin
+      test_name = then_name;
+      test_done = 0;
+      -> test_start;
+      wait (test_done);
+      drain();
+    end
     finish_run();
   end
 
+  function automatic bit known_test(string name);
+    return name inside {"workload", "resets", "flush", "wrap", "window", "training", "bist_tap", "bist_ahb",
+                        "backpressure", "same_cycle", "fill", "random", "train_dis"};
+  endfunction
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "workload") begin
       test_workload();
       test_done = 1;
     end
   end
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "resets") begin
       test_resets();
       test_done = 1;
     end
   end
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "flush") begin
       test_flush();
       test_done = 1;
     end
   end
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "wrap") begin
       test_wrap();
       test_done = 1;
     end
   end
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "window") begin
       test_window();
       test_done = 1;
     end
   end
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "training") begin
       test_training();
       test_done = 1;
     end
   end
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "bist_tap") begin
       test_bist_tap();
       test_done = 1;
     end
   end
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "bist_ahb") begin
       test_bist_ahb();
       test_done = 1;
     end
   end
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "backpressure") begin
       test_backpressure();
       test_done = 1;
     end
   end
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "same_cycle") begin
       test_same_cycle();
       test_done = 1;
     end
   end
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "fill") begin
       test_fill();
       test_done = 1;
     end
   end
 
-  initial begin
-    @(test_start);
+  always @(test_start) begin
     if (test_name == "random") begin
       test_random();
       test_done = 1;
     end
   end
+
+  always @(test_start) begin
+    if (test_name == "train_dis") begin
+      test_train_dis();
+      test_done = 1;
+    end
+  end
 
 endmodule
