`timescale 1ns/1ps
module mdu_bist_gate_tb;

  import mdu_fault_pkg::*;

  // CLOCKS AND RESETS
  real clk_period = 1.176;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #0.3;
    forever #1.25 hclk = ~hclk;
  end

  initial begin
    #0.7;
    forever #10.0 tck = ~tck;
  end

  int cycle = 0;
  always @(posedge clk) cycle <= cycle + 1;

  // DUT
  // Only the AHB-Lite slave, the TAP and the readies are used. Every other input is held idle.
  logic ahb_sel = 1'b0;
  logic [7:0] ahb_addr = '0;
  logic [1:0] ahb_trans = 2'b00;
  logic ahb_write = 1'b0;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready_out;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;
  logic disp_ready;
  logic [3:0] exe_st_ready;

  mdu_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .tck              (tck),
    .trst_n           (trst_n),
    .disp_valid       (4'b0),
    .disp_is_load     (4'b0),
    .disp_is_store    (4'b0),
    .disp_pc          ('0),
    .disp_sid         ('0),
    .disp_tag         ('0),
    .disp_size        ('0),
    .disp_ready       (disp_ready),
    .steer_valid      (),
    .steer_cluster    (),
    .steer_pred_valid (),
    .steer_pred_sid   (),
    .steer_tag        (),
    .steer_ready      (1'b1),
    .exe0_st_valid    (1'b0),
    .exe0_st_sid      ('0),
    .exe0_st_addr     ('0),
    .exe0_st_size     ('0),
    .exe0_st_data     ('0),
    .exe0_st_ready    (exe_st_ready[0]),
    .exe0_ld_valid    (1'b0),
    .exe0_ld_tag      ('0),
    .exe0_ld_sid      ('0),
    .exe0_ld_addr     ('0),
    .exe0_ld_size     ('0),
    .exe0_ld_ready    (),
    .fwd0_valid       (),
    .fwd0_tag         (),
    .fwd0_hit         (),
    .fwd0_data        (),
    .fwd0_ready       (1'b1),
    .rpl0_valid       (),
    .rpl0_tag         (),
    .rpl0_replay      (),
    .rpl0_ready       (1'b1),
    .exe1_st_valid    (1'b0),
    .exe1_st_sid      ('0),
    .exe1_st_addr     ('0),
    .exe1_st_size     ('0),
    .exe1_st_data     ('0),
    .exe1_st_ready    (exe_st_ready[1]),
    .exe1_ld_valid    (1'b0),
    .exe1_ld_tag      ('0),
    .exe1_ld_sid      ('0),
    .exe1_ld_addr     ('0),
    .exe1_ld_size     ('0),
    .exe1_ld_ready    (),
    .fwd1_valid       (),
    .fwd1_tag         (),
    .fwd1_hit         (),
    .fwd1_data        (),
    .fwd1_ready       (1'b1),
    .rpl1_valid       (),
    .rpl1_tag         (),
    .rpl1_replay      (),
    .rpl1_ready       (1'b1),
    .exe2_st_valid    (1'b0),
    .exe2_st_sid      ('0),
    .exe2_st_addr     ('0),
    .exe2_st_size     ('0),
    .exe2_st_data     ('0),
    .exe2_st_ready    (exe_st_ready[2]),
    .exe2_ld_valid    (1'b0),
    .exe2_ld_tag      ('0),
    .exe2_ld_sid      ('0),
    .exe2_ld_addr     ('0),
    .exe2_ld_size     ('0),
    .exe2_ld_ready    (),
    .fwd2_valid       (),
    .fwd2_tag         (),
    .fwd2_hit         (),
    .fwd2_data        (),
    .fwd2_ready       (1'b1),
    .rpl2_valid       (),
    .rpl2_tag         (),
    .rpl2_replay      (),
    .rpl2_ready       (1'b1),
    .exe3_st_valid    (1'b0),
    .exe3_st_sid      ('0),
    .exe3_st_addr     ('0),
    .exe3_st_size     ('0),
    .exe3_st_data     ('0),
    .exe3_st_ready    (exe_st_ready[3]),
    .exe3_ld_valid    (1'b0),
    .exe3_ld_tag      ('0),
    .exe3_ld_sid      ('0),
    .exe3_ld_addr     ('0),
    .exe3_ld_size     ('0),
    .exe3_ld_ready    (),
    .fwd3_valid       (),
    .fwd3_tag         (),
    .fwd3_hit         (),
    .fwd3_data        (),
    .fwd3_ready       (1'b1),
    .rpl3_valid       (),
    .rpl3_tag         (),
    .rpl3_replay      (),
    .rpl3_ready       (1'b1),
    .cmt_valid        (4'b0),
    .cmt_sid          ('0),
    .flush_valid      (1'b0),
    .flush_tag        ('0),
    .flush_sid_valid  (1'b0),
    .flush_sid        ('0),
    .trn_valid        (1'b0),
    .trn_kind         (1'b0),
    .trn_load_pc      ('0),
    .trn_store_pc     ('0),
    .trn_ready        (),
    .fill_in_valid    (1'b0),
    .fill_in_data     ('0),
    .fill_out_valid   (),
    .fill_out_data    (),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (3'd2),
    .ahb_wdata        (ahb_wdata),
    .ahb_ready_in     (ahb_ready_out),
    .ahb_ready_out    (ahb_ready_out),
    .ahb_resp         (ahb_resp),
    .ahb_rdata        (ahb_rdata),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  // REPORTING
  int errors = 0;

  function automatic void bench_error(string text);
    errors++;
    if (errors <= 20) $display("ERROR %0.1f ns: %s", $realtime, text);
  endfunction

  // AHB-LITE MASTER
  // Address phase and data phase each take one hclk cycle, and the slave never inserts a wait state
  // for these registers.
  task automatic ahb_transfer(bit write, logic [7:0] addr, logic [31:0] wdata, output logic [31:0] rdata);
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_addr = addr;
    ahb_trans = 2'b10;
    ahb_write = write;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    #0.01;
    rdata = ahb_rdata;
    if (ahb_ready_out !== 1'b1 || ahb_resp !== 1'b0)
      bench_error($sformatf("AHB-Lite HREADYOUT %b HRESP %b at address %h", ahb_ready_out, ahb_resp, addr));
  endtask

  // TAP MASTER
  // Every sequence starts and ends in Run-Test/Idle. tdo is sampled at the rising edge of tck.
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE = 32'h10AC_5001;

  task automatic tap_clock(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
  endtask

  task automatic tap_shift_ir(logic [3:0] instruction);
    bit unused;
    logic [3:0] captured;
    tap_clock(1, 0, unused);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < 4; i++) tap_clock(i == 3, instruction[i], captured[i]);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    if (captured !== 4'b0001) bench_error($sformatf("IR captured %b, expected 0001", captured));
  endtask

  task automatic tap_shift_dr(int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit unused;
    data_out = '0;
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_clock(0, 0, unused);
    for (int i = 0; i < length; i++) tap_clock(i == length - 1, data_in[i], data_out[i]);
    tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
  endtask

  // BIST STATUS WORD
  localparam logic [31:0] ST_BUSY = 32'h1;
  localparam logic [31:0] ST_DONE = 32'h2;
  localparam logic [31:0] ST_FAIL = 32'h4;
  localparam logic [31:0] ST_REFUSED_AHB = 32'h8;
  localparam logic [31:0] ST_REFUSED_TAP = 32'h10;
  localparam logic [31:0] ST_ALL = 32'h0FFF_001F;

  bit through_tap;

  task automatic start_bist();
    logic [31:0] unused;
    if (through_tap) begin
      tap_shift_ir(IR_MBIST_CTRL);
      tap_shift_dr(1, 32'h1, unused);
      tap_shift_ir(IR_MBIST_STATUS);
    end else
      ahb_transfer(1, 8'h08, 32'h1, unused);
  endtask

  // The TAP keeps MBIST_STATUS in its instruction register between the reads of a poll.
  task automatic read_status(output logic [31:0] status);
    if (through_tap) tap_shift_dr(32, '0, status);
    else ahb_transfer(0, 8'h0C, '0, status);
  endtask

  // RUN LENGTH
  // A run is seen from outside as every exe<k>_st_ready low, from the edge after the request reaches
  // the core clock to the edge after the controller finishes.
  int run_first = -1;
  int run_last = -1;

  always @(posedge clk) begin
    if (rst_n && exe_st_ready === 4'b0000) begin
      if (run_first < 0) run_first = cycle;
      run_last = cycle;
    end
  end

  // FAULT PLAN
  // A fault is given as KIND:MACRO:ROW:COLUMN:VALUE, with :AGGRESSOR_ROW:AGGRESSOR_COLUMN:RISING for
  // a coupling. KIND is a name of fault_kind_e without its FAULT_ prefix, so classes that the models
  // gain later are planted without a change here.
  function automatic bit parse_fault(string spec, output fault_t fault);
    int fields[$];
    string kind_name;
    fault_kind_e kind;
    int start;
    int at;
    fault = NO_FAULT;
    at = 0;
    while (at < spec.len() && spec[at] != ":") at++;
    kind_name = {"FAULT_", spec.substr(0, at - 1).toupper()};
    start = at + 1;
    for (at = start; at <= spec.len(); at++) begin
      if (at == spec.len() || spec[at] == ":") begin
        fields.push_back(spec.substr(start, at - 1).atoi());
        start = at + 1;
      end
    end
    kind = kind.first();
    while (kind.name() != kind_name && kind != kind.last()) kind = kind.next();
    if (kind.name() != kind_name) begin
      bench_error($sformatf("fault %s: the fault package has no class %s", spec, kind_name));
      return 0;
    end
    if (fields.size() != 4 && fields.size() != 7) begin
      bench_error($sformatf("fault %s: expected 4 or 7 numbers after the class", spec));
      return 0;
    end
    fault.kind = kind;
    fault.macro = fields[0];
    fault.row = fields[1];
    fault.column = fields[2];
    fault.value = fields[3] != 0;
    if (fields.size() == 7) begin
      fault.aggressor_row = fields[4];
      fault.aggressor_column = fields[5];
      fault.rising = fields[6] != 0;
    end
    if (fault.macro < 0 || fault.macro >= FAULT_MACROS) begin
      bench_error($sformatf("fault %s: no macro %0d", spec, fault.macro));
      return 0;
    end
    return 1;
  endfunction

  // ONE RUN
  int run_cycles = 2586;
  int tolerance_pct = 1;
  int longest = 0;

  task automatic bist_run(string name, string spec);
    fault_t fault;
    logic [31:0] expected;
    logic [31:0] status;
    int limit;
    bit busy_seen;
    bit finished;
    bit refused;
    int length;
    int errors_before;

    errors_before = errors;
    fault = NO_FAULT;
    expected = ST_DONE;
    if (spec != "") begin
      if (!parse_fault(spec, fault)) begin
        $display("RUN %s %s status - expected - cycles - FAIL", through_tap ? "tap" : "ahb", name);
        return;
      end
      expected = ST_DONE | ST_FAIL | (32'h1 << (16 + fault.macro));
    end

    planted = fault;
    run_first = -1;
    run_last = -1;
    limit = cycle + 3 * run_cycles;
    start_bist();

    // Poll until the run has been seen busy and then done. A copy of the status taken before the
    // request still shows done from the run before, so done alone does not end the poll.
    busy_seen = 0;
    finished = 0;
    refused = 0;
    while (!finished && !refused && cycle < limit) begin
      if (!through_tap) repeat (20) @(posedge hclk);
      read_status(status);
      if (status[0] === 1'b1) busy_seen = 1;
      else if (busy_seen && status[1] === 1'b1) finished = 1;
      if ((status & (through_tap ? ST_REFUSED_TAP : ST_REFUSED_AHB)) != 0) refused = 1;
    end
    planted = NO_FAULT;

    length = run_first < 0 ? 0 : run_last - run_first + 1;
    if (length > longest) longest = length;
    if (refused) bench_error($sformatf("%s: start refused, status %h", name, status));
    else if (!finished) bench_error($sformatf("%s: no finished status within %0d cycles", name, 3 * run_cycles));
    else begin
      if ((status & ST_ALL) !== expected)
        bench_error($sformatf("%s: status %h, expected %h", name, status & ST_ALL, expected));
      if (100 * (length - run_cycles) > tolerance_pct * run_cycles ||
          100 * (run_cycles - length) > tolerance_pct * run_cycles)
        bench_error($sformatf("%s: run of %0d cycles, expected %0d within %0d%%", name, length, run_cycles,
                              tolerance_pct));
    end
    $display("RUN %s %s status %h expected %h cycles %0d %s", through_tap ? "tap" : "ahb", name, status & ST_ALL,
             expected, length, errors == errors_before ? "PASS" : "FAIL");
  endtask

  // SEQUENCE
  initial begin
    string route;
    string spec;
    int faults;
    logic [31:0] data;
    bit unused;

    route = "ahb";
    faults = 0;
    void'($value$plusargs("route=%s", route));
    void'($value$plusargs("run_cycles=%d", run_cycles));
    void'($value$plusargs("tolerance_pct=%d", tolerance_pct));
    void'($value$plusargs("faults=%d", faults));
    through_tap = route == "tap";

    repeat (4) @(posedge hclk);
    repeat (8) @(posedge clk);
    #0.4;
    trst_n = 1'b1;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    @(negedge clk);
    #0.3;
    rst_n = 1'b1;

    // MACRO NUMBERS
    // Every fail_map bit must be claimed by exactly one memory model, which shows that the fault
    // package reads the macro numbers from the netlists' instance names.
    for (int macro = 0; macro < FAULT_MACROS; macro++) begin
      $display("MACRO %0d fail_map bit %0d claims %0d %s", macro, 16 + macro, model_claims[macro],
               model_paths[macro]);
      if (model_claims[macro] != 1)
        bench_error($sformatf("%0d memory models answer to fail_map bit %0d", model_claims[macro], 16 + macro));
    end

    // TAP CONNECTION
    repeat (5) tap_clock(1, 0, unused);
    tap_clock(0, 0, unused);
    tap_shift_dr(32, '0, data);
    if (data !== IDCODE) bench_error($sformatf("IDCODE read %h", data));

    // Requests within 16 cycles of the core reset's end wait, so the first start comes later.
    wait (cycle > 40);

    bist_run("good memories", "");
    for (int i = 1; i <= faults; i++) begin
      spec = "";
      void'($value$plusargs($sformatf("fault%0d=%%s", i), spec));
      if (spec == "") bench_error($sformatf("no plusarg fault%0d", i));
      else bist_run(spec, spec);
    end
    bist_run("good memories after the faults", "");

    $display("LONGEST %0d", longest);
    if (errors == 0) $display("BIST PASS");
    else $display("BIST FAIL %0d errors", errors);
    $finish;
  end

endmodule
