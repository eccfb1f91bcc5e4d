diff -ruN a/models/fakeram_256x64.v b/models/fakeram_256x64.v
--- a/models/fakeram_256x64.v
+++ b/models/fakeram_256x64.v
@@ -21,8 +21,9 @@
   // same cycle returns the old row, and rd_out holds while ce_in is low.
 `ifdef MDU_MACRO_FAULTS
   // PLANTED FAULTS
-  // The bench plants one fault at a time in mdu_fault_pkg. Every access goes through the package's fault
-  // effects, which leave it unchanged unless the planted fault names this macro.
+  // The bench plants one fault at a time in mdu_fault_pkg. Every access is reported to the package's March
+  // monitor and then goes through its fault effects, which leave it unchanged unless the planted fault
+  // names this macro.
   integer    macro;
   reg [7:0]  row;
   reg [63:0] word;
@@ -31,6 +32,7 @@
 
   always @(posedge clk) begin
     if (ce_in) begin
+      mdu_fault_pkg::march_access(macro, we_in, addr_in, wd_in);
       row = mdu_fault_pkg::row_of(macro, addr_in);
       rd_out <= mdu_fault_pkg::read_word(macro, row, mem[row]);
       if (we_in) begin
diff -ruN a/models/fakeregfile_128x64.v b/models/fakeregfile_128x64.v
--- a/models/fakeregfile_128x64.v
+++ b/models/fakeregfile_128x64.v
@@ -17,8 +17,9 @@
   // is a write at that same edge. Reading that row returns X, as the macro gives no defined result.
 `ifdef MDU_MACRO_FAULTS
   // PLANTED FAULTS
-  // The bench plants one fault at a time in mdu_fault_pkg. Every access goes through the package's fault
-  // effects, which leave it unchanged unless the planted fault names this macro.
+  // The bench plants one fault at a time in mdu_fault_pkg. Every access is reported to the package's March
+  // monitor and then goes through its fault effects, which leave it unchanged unless the planted fault
+  // names this macro.
   integer    macro;
   reg [7:0]  write_row;
   reg [7:0]  read_row;
@@ -29,6 +30,7 @@
   // WRITE PORT
   always @(posedge wclk) begin
     if (wen_in) begin
+      mdu_fault_pkg::march_access(macro, 1'b1, {1'b0, waddr_in}, wdata_in);
       write_row = mdu_fault_pkg::row_of(macro, {1'b0, waddr_in});
       word = mdu_fault_pkg::write_word(macro, write_row, mem[write_row[6:0]],
                                        (mem[write_row[6:0]] & ~wmask_in) | (wdata_in & wmask_in));
@@ -41,6 +43,7 @@
   // READ PORT
   always @(posedge rclk) begin
     if (ren_in) begin
+      mdu_fault_pkg::march_access(macro, 1'b0, {1'b0, raddr_in}, 64'b0);
       read_row = mdu_fault_pkg::row_of(macro, {1'b0, raddr_in});
       if (wen_in && waddr_in == raddr_in) begin
         rdata_out <= 64'bx;
diff -ruN a/tb/mdu_fault_pkg.sv b/tb/mdu_fault_pkg.sv
--- a/tb/mdu_fault_pkg.sv
+++ b/tb/mdu_fault_pkg.sv
@@ -8,7 +8,8 @@
     FAULT_STUCK,          // the cell holds value
     FAULT_TRANSITION,     // the cell cannot change to value
     FAULT_COUPLING,       // a change of the aggressor cell in the direction of rising forces the cell to value
-    FAULT_DECODER         // row address bit column is held at value
+    FAULT_DECODER,        // row address bit column is held at value
+    FAULT_WORD_COUPLING   // the cell reads as the aggressor cell, a neighbouring bit of its own word
   } fault_kind_e;
 
   // The cell is (row, column) of macro, numbered as the bits of fail_map.
@@ -21,15 +22,27 @@
     int          aggressor_row;
     int          aggressor_column;
     bit          rising;
+    bit [1:0]    passes;          // bit 0: the solid pass, bit 1: the checkerboard pass
   } fault_t;
 
   localparam fault_t NO_FAULT = '{kind: FAULT_NONE, macro: -1, row: 0, column: 0, value: 1'b0, aggressor_row: 0,
-                                  aggressor_column: 0, rising: 1'b0};
+                                  aggressor_column: 0, rising: 1'b0, passes: 2'b11};
 
   fault_t planted = NO_FAULT;
   string model_paths[FAULT_MACROS];
   int model_claims[FAULT_MACROS] = '{default: 0};
 
+  // March monitor, per macro
+  bit    march_open = 0;
+  real   march_period_ns = 1.0;
+  int    march_writes[FAULT_MACROS];
+  int    march_reads[FAULT_MACROS];
+  int    march_pass[FAULT_MACROS];            // pass of the latest access
+  real   march_last_solid_read[FAULT_MACROS];
+  real   march_first_checker_write[FAULT_MACROS];
+  string march_errors[$];
+  int    march_error_count = 0;
+
   // MACRO NUMBERS
   // A model finds its fail_map bit in its own instance path. The netlists keep the RTL's names but may
   // escape or prefix them (g_copy\[2\], u_u_slice1), so only the words and the digit after them count.
@@ -66,8 +79,9 @@
   endfunction
 
   // FAULT EFFECTS
+  // A fault may act in one pass of a run only, which the March monitor tells apart.
   function automatic bit planted_in(int macro, fault_kind_e kind);
-    return planted.kind == kind && planted.macro == macro;
+    return planted.kind == kind && planted.macro == macro && (!march_open || planted.passes[march_pass[macro]]);
   endfunction
 
   // The address stays four-state, so that an unknown address reaches no row, as in the plain model.
@@ -78,6 +92,8 @@
 
   function automatic logic [63:0] read_word(int macro, logic [7:0] row, logic [63:0] word);
     if (planted_in(macro, FAULT_STUCK) && row == 8'(planted.row)) word[planted.column] = planted.value;
+    if (planted_in(macro, FAULT_WORD_COUPLING) && row == 8'(planted.row))
+      word[planted.column] = word[planted.aggressor_column];
     return word;
   endfunction
 
@@ -100,4 +116,123 @@
     return old[column] == !planted.rising && word[column] == planted.rising;
   endfunction
 
+  // MARCH SEQUENCE MONITOR
+  // While the bench has a run open, every model reports each access it receives, before any fault
+  // acts on it. A run must bring each macro exactly the writes and reads of March C- over its rows,
+  // first with the solid background and then with the checkerboard, so the write data show the
+  // background select of the macro's wrapper at every write.
+  localparam int MARCH_PASSES = 2;
+  localparam int MARCH_ROW_OPERATIONS = 5;   // writes to each row in one pass, and reads of it
+
+  function automatic int march_rows(int macro);
+    return macro < 4 ? 256 : 128;
+  endfunction
+
+  function automatic void march_error(string text);
+    march_error_count++;
+    if (march_errors.size() < 8) march_errors.push_back(text);
+  endfunction
+
+  // The writes of one pass are w0 up, w1 up, w0 up, w1 down, w0 down; its reads are r0 up, r1 up,
+  // r0 down, r1 down, r0 up.
+  function automatic int march_row(int rows, int step, bit write);
+    int element = step / rows;
+    int position = step % rows;
+    bit down = write ? element >= 3 : (element == 2 || element == 3);
+    return down ? rows - 1 - position : position;
+  endfunction
+
+  function automatic logic [63:0] march_word(bit checkerboard, bit data, int row);
+    logic [63:0] word;
+    for (int i = 0; i < 64; i++) word[i] = data ^ (checkerboard & ((i + row) % 2 == 1));
+    return word;
+  endfunction
+
+  function automatic void march_begin(real period_ns);
+    march_open = 1;
+    march_period_ns = period_ns;
+    foreach (march_writes[macro]) begin
+      march_writes[macro] = 0;
+      march_reads[macro] = 0;
+      march_pass[macro] = 0;
+      march_last_solid_read[macro] = -1.0;
+      march_first_checker_write[macro] = -1.0;
+    end
+    march_errors.delete();
+    march_error_count = 0;
+  endfunction
+
+  function automatic void march_access(int macro, bit write, logic [7:0] address, logic [63:0] word);
+    int rows;
+    int pass_length;
+    int count;
+    int pass;
+    int step;
+    int row;
+    bit data;
+    logic [63:0] expected;
+    if (!march_open || macro < 0) return;
+    rows = march_rows(macro);
+    pass_length = MARCH_ROW_OPERATIONS * rows;
+    count = write ? march_writes[macro] : march_reads[macro];
+    pass = count / pass_length;
+    step = count % pass_length;
+    if (write) march_writes[macro]++;
+    else march_reads[macro]++;
+    march_pass[macro] = pass < MARCH_PASSES ? pass : MARCH_PASSES - 1;
+    if (pass >= MARCH_PASSES) begin
+      march_error($sformatf("macro %0d: %s of row %0d after the last pass", macro, write ? "write" : "read",
+                            address));
+      return;
+    end
+    row = march_row(rows, step, write);
+    if (address !== 8'(row)) begin
+      march_error($sformatf("macro %0d pass %0d: %s %0d went to row %0d, expected row %0d", macro, pass + 1,
+                            write ? "write" : "read", step, address, row));
+      return;
+    end
+
+    if (!write) begin
+      if (pass == 0 && step == pass_length - 1) march_last_solid_read[macro] = $realtime;
+      return;
+    end
+
+    // The select of each write is read off its data: a solid word for 0, alternating bits for 1.
+    data = (step / rows) % 2 == 1;
+    expected = march_word(pass == 1, data, row);
+    if (word !== expected)
+      march_error($sformatf("macro %0d pass %0d: write %0d to row %0d has data %h, expected %h (%0s)", macro,
+                            pass + 1, step, row, word, expected,
+                            word === march_word(pass == 0, data, row) ? "background select changed inside the pass"
+                                                                      : "not a March word"));
+    if (pass == 1 && step == 0) begin
+      march_first_checker_write[macro] = $realtime;
+      if (march_reads[macro] != pass_length)
+        march_error($sformatf("macro %0d: checkerboard pass began after %0d of the solid pass's %0d reads", macro,
+                              march_reads[macro], pass_length));
+    end
+  endfunction
+
+  // Closes the run's record. The select changes at the first edge after a pass's last operation, and
+  // the next pass writes one edge after its background word, so the first checkerboard write follows
+  // the macro's last solid read by two edges. A slice macro's last read is row 127, which the
+  // controller's pass passes 128 addresses before its end.
+  function automatic void march_end();
+    march_open = 0;
+    foreach (march_writes[macro]) begin
+      int total = MARCH_PASSES * MARCH_ROW_OPERATIONS * march_rows(macro);
+      int expected = 2 + 256 - march_rows(macro);
+      int gap;
+      if (march_writes[macro] != total || march_reads[macro] != total) begin
+        march_error($sformatf("macro %0d: %0d writes and %0d reads in the run, expected %0d of each", macro,
+                              march_writes[macro], march_reads[macro], total));
+        continue;
+      end
+      gap = int'((march_first_checker_write[macro] - march_last_solid_read[macro]) / march_period_ns);
+      if (gap != expected)
+        march_error($sformatf("macro %0d: first checkerboard write %0d edges after the solid pass's last read, expected %0d",
+                              macro, gap, expected));
+    end
+  endfunction
+
 endpackage
diff -ruN a/tb/mdu_ref_model.sv b/tb/mdu_ref_model.sv
--- a/tb/mdu_ref_model.sv
+++ b/tb/mdu_ref_model.sv
@@ -22,6 +22,16 @@
   localparam int LFST_CLEAR = 2;          // a commit at edge c is seen by groups accepted from c+2
   localparam int FLUSH_QUIET = 3;         // squashed loads may still be presented up to flush edge + 3
 
+  // MEMORY BIST
+  // An accepted start holds the BIST mode for the idle check, then for each pass one clear or background
+  // cycle and March C- over 256 addresses, then the drain and the finish cycle. The first pass has the
+  // solid background and the second the checkerboard.
+  localparam int BIST_CHECK_CYCLES = 8;
+  localparam int BIST_PASSES = 2;
+  localparam int BIST_PASS_CYCLES = 1 + 10 * 256;
+  localparam int BIST_DRAIN_CYCLES = 16;
+  localparam int BIST_MODE_CYCLES = BIST_CHECK_CYCLES + BIST_PASSES * BIST_PASS_CYCLES + BIST_DRAIN_CYCLES + 1;
+
   // RECORDS
   typedef enum int {KIND_OTHER, KIND_LOAD, KIND_STORE} kind_e;
 
diff -ruN a/tb/mdu_tb.sv b/tb/mdu_tb.sv
--- a/tb/mdu_tb.sv
+++ b/tb/mdu_tb.sv
@@ -265,6 +265,13 @@
   mdu_model model;
   event step_ev;
 
+  // BIST timing, in rising clk edges
+  int start_request_edge = -1;          // the start request's edge at the TAP or AHB-Lite side
+  int disp_fall_edge = -1;              // latest edge at which disp_ready fell
+  bit disp_ready_high = 0;
+  int bist_mode_edges = -1;             // BIST mode length of the latest run
+  int bist_finish_edge = -1;
+
   // While steer_ready is low a release may come before its load's group reaches steer. It is kept until
   // that group's transfer shows the load as predicted for the same cluster.
   typedef struct {
@@ -789,6 +796,10 @@
     if (!trn_ready) trn_ready_seen_low = 1;
     check_fill(edge_number);
     if (edge_number % 64 == 0) model.prune_slice_loads(edge_number);
+
+    // disp_ready follows the BIST mode combinationally while the unit is idle.
+    if (disp_ready_high && disp_ready !== 1'b1) disp_fall_edge = cycle;
+    disp_ready_high = disp_ready === 1'b1;
   endtask
 
   // EDGE TIME
@@ -1335,6 +1346,12 @@
   task automatic ahb_start_bist();
     bist_window = 1;
     ahb_write_word(8'h08, 32'h1);
+    fork
+      begin
+        @(posedge hclk);
+        start_request_edge = cycle;
+      end
+    join_none
   endtask
 
   task automatic tap_start_bist();
@@ -1344,6 +1361,7 @@
     tap_shift_ir(IR_MBIST_CTRL, captured);
     if (captured !== 4'b0001) bench_error($sformatf("IR captured %b, expected 0001", captured));
     tap_shift_dr(1, 32'h1, unused);
+    start_request_edge = cycle;
   endtask
 
   task automatic tap_read_status(output logic [31:0] status);
@@ -1566,6 +1584,7 @@
     int start;
     int finish;
     bist_window = 1;
+    march_begin(clk_period);
     start = already_started ? cycle : -1;
     for (int i = 0; i < start_limit && start < 0; i++) begin
       step();
@@ -1573,6 +1592,7 @@
     end
     if (start < 0) begin
       bench_error($sformatf("%s: no BIST run started within %0d cycles", what, start_limit));
+      march_open = 0;
       bist_window = 0;
       return;
     end
@@ -1583,13 +1603,21 @@
       step();
       if (cycle <= start + 3) continue;
       if (any_functional_ready()) finish = cycle;
-      if (cycle > start + 3200) begin
-        bench_error($sformatf("%s: BIST run still going after 3200 cycles", what));
+      if (cycle > start + BIST_MODE_CYCLES + 200) begin
+        bench_error($sformatf("%s: BIST run still going after %0d cycles", what, BIST_MODE_CYCLES + 200));
         finish = cycle;
       end
     end
-    if (finish - start >= 3000)
-      bench_error($sformatf("%s: BIST run took %0d cycles", what, finish - start));
+    bist_finish_edge = finish;
+    bist_mode_edges = finish - disp_fall_edge;
+    if (bist_mode_edges != BIST_MODE_CYCLES)
+      bench_error($sformatf("%s: BIST mode held for %0d cycles, expected %0d", what, bist_mode_edges,
+                            BIST_MODE_CYCLES));
+
+    march_end();
+    foreach (march_errors[i]) bench_error($sformatf("%s: %s", what, march_errors[i]));
+    if (march_error_count > march_errors.size())
+      bench_error($sformatf("%s: %0d more March sequence errors", what, march_error_count - march_errors.size()));
     model.bist_end(finish);
     bist_runs++;
     step(4);
@@ -1614,7 +1642,7 @@
   localparam logic [31:0] ST_ALL = 32'h0FFF_001F;
 
   // PLANTED FAULTS
-  // Each macro takes another class in each of the two BIST tests, so every class meets both kinds of
+  // Each macro takes another row class in each of the two BIST tests, so every class meets both kinds of
   // macro and both values. Rows and columns are spread over the array.
   function automatic fault_t fault_plan(int macro, int test_index);
     int rows = macro < 4 ? 256 : 128;
@@ -1635,21 +1663,42 @@
     return fault;
   endfunction
 
+  // The coupled pair of a word is bits (column, column + 1), with the lower bit as the victim in one
+  // direction and as the aggressor in the other. Both row parities and both bit parities occur.
+  function automatic fault_t word_fault_plan(int macro, int test_index, bit upward);
+    int rows = macro < 4 ? 256 : 128;
+    int column = (23 * macro + 13 * test_index + 31 * upward) % 63;
+    fault_t fault = NO_FAULT;
+    fault.kind = FAULT_WORD_COUPLING;
+    fault.macro = macro;
+    fault.row = (37 * macro + 71 * test_index + 12 * upward) % rows;
+    fault.aggressor_row = fault.row;
+    fault.column = upward ? column : column + 1;
+    fault.aggressor_column = upward ? column + 1 : column;
+    return fault;
+  endfunction
+
   function automatic string fault_name(fault_t fault);
+    string text;
     case (fault.kind)
       FAULT_STUCK:
-        return $sformatf("macro %0d row %0d bit %0d stuck at %0d", fault.macro, fault.row, fault.column, fault.value);
+        text = $sformatf("macro %0d row %0d bit %0d stuck at %0d", fault.macro, fault.row, fault.column, fault.value);
       FAULT_TRANSITION:
-        return $sformatf("macro %0d row %0d bit %0d unable to change to %0d", fault.macro, fault.row, fault.column,
+        text = $sformatf("macro %0d row %0d bit %0d unable to change to %0d", fault.macro, fault.row, fault.column,
                          fault.value);
       FAULT_COUPLING:
-        return $sformatf("macro %0d row %0d bit %0d forced to %0d when row %0d %s", fault.macro, fault.row,
+        text = $sformatf("macro %0d row %0d bit %0d forced to %0d when row %0d %s", fault.macro, fault.row,
                          fault.column, fault.value, fault.aggressor_row, fault.rising ? "rises" : "falls");
       FAULT_DECODER:
-        return $sformatf("macro %0d row address bit %0d stuck at %0d", fault.macro, fault.column, fault.value);
+        text = $sformatf("macro %0d row address bit %0d stuck at %0d", fault.macro, fault.column, fault.value);
+      FAULT_WORD_COUPLING:
+        text = $sformatf("macro %0d row %0d bit %0d reads as bit %0d", fault.macro, fault.row, fault.column,
+                         fault.aggressor_column);
       default:
-        return "no fault";
+        text = "no fault";
     endcase
+    if (fault.passes == 2'b01) text = {text, " in the solid pass only"};
+    return text;
   endfunction
 
   task automatic planted_fault_run(fault_t fault, bit through_tap, logic [31:0] kept);
@@ -1668,6 +1717,9 @@
 
   task automatic planted_faults(bit through_tap);
     logic [31:0] kept;
+    int test_index;
+    fault_t fault;
+    test_index = through_tap ? 0 : 1;
     for (int macro = 0; macro < MACROS; macro++) begin
       $display("fail_map bit %0d: %s", 16 + macro, model_paths[macro]);
       if (model_claims[macro] != 1)
@@ -1679,8 +1731,19 @@
     expect_status("before the planted faults", ST_DONE, ST_BUSY | ST_DONE | ST_FAIL | 32'h0FFF_0000, through_tap);
     kept = status_word & (through_tap ? ST_REFUSED_AHB : ST_REFUSED_TAP);
 
+    // ROW CLASSES
+    // In test=bist_ahb they act in the solid pass only, so the fail found there must outlast the clean
+    // checkerboard pass.
+    for (int macro = 0; macro < MACROS; macro++) begin
+      fault = fault_plan(macro, test_index);
+      if (!through_tap) fault.passes = 2'b01;
+      planted_fault_run(fault, through_tap, kept);
+    end
+
+    // NEIGHBOURING BITS OF ONE WORD
+    // Only the checkerboard pass finds these. Each macro takes the other direction in the other test.
     for (int macro = 0; macro < MACROS; macro++)
-      planted_fault_run(fault_plan(macro, through_tap ? 0 : 1), through_tap, kept);
+      planted_fault_run(word_fault_plan(macro, test_index, (macro + test_index) % 2 == 0), through_tap, kept);
 
     // GOOD MEMORIES AGAIN
     if (through_tap) tap_start_bist();
@@ -3454,6 +3517,8 @@
     tap_start_bist();
     bist_expect_run("TAP start", 300);
     expect_status("TAP start", ST_DONE, ST_ALL, 1);
+    $display("FIGURE bist_tap_start_to_done %0d", bist_finish_edge - start_request_edge);
+    $display("FIGURE bist_mode_cycles %0d", bist_mode_edges);
     expect_status("TAP start, seen through AHB-Lite", ST_DONE, ST_ALL);
 
     // REFUSED WHILE BUSY
@@ -3589,6 +3654,8 @@
     ahb_start_bist();
     bist_expect_run("AHB-Lite start", 300);
     expect_status("AHB-Lite start", ST_DONE, ST_ALL);
+    $display("FIGURE bist_ahb_start_to_done %0d", bist_finish_edge - start_request_edge);
+    $display("FIGURE bist_mode_cycles %0d", bist_mode_edges);
     expect_status("AHB-Lite start, seen through the TAP", ST_DONE, ST_ALL, 1);
 
     // REFUSED WHILE BUSY
