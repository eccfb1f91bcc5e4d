`timescale 1ns/1ps
module mdu_xcheck_tb;

  import mdu_pkg::*;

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

  // DUT
  // Every input is held idle and known; outputs that carry only data are left open.
  logic disp_ready;
  logic [3:0] steer_valid;
  logic [3:0] steer_pred_valid;
  logic exe_st_ready[4];
  logic exe_ld_ready[4];
  logic fwd_valid[4];
  logic fwd_hit[4];
  logic rpl_valid[4];
  logic rpl_replay[4];
  logic trn_ready;
  logic fill_out_valid;
  logic ahb_ready_out;
  logic ahb_resp;
  logic tdo;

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
    .steer_valid      (steer_valid),
    .steer_cluster    (),
    .steer_pred_valid (steer_pred_valid),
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
    .exe0_ld_ready    (exe_ld_ready[0]),
    .fwd0_valid       (fwd_valid[0]),
    .fwd0_tag         (),
    .fwd0_hit         (fwd_hit[0]),
    .fwd0_data        (),
    .fwd0_ready       (1'b1),
    .rpl0_valid       (rpl_valid[0]),
    .rpl0_tag         (),
    .rpl0_replay      (rpl_replay[0]),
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
    .exe1_ld_ready    (exe_ld_ready[1]),
    .fwd1_valid       (fwd_valid[1]),
    .fwd1_tag         (),
    .fwd1_hit         (fwd_hit[1]),
    .fwd1_data        (),
    .fwd1_ready       (1'b1),
    .rpl1_valid       (rpl_valid[1]),
    .rpl1_tag         (),
    .rpl1_replay      (rpl_replay[1]),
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
    .exe2_ld_ready    (exe_ld_ready[2]),
    .fwd2_valid       (fwd_valid[2]),
    .fwd2_tag         (),
    .fwd2_hit         (fwd_hit[2]),
    .fwd2_data        (),
    .fwd2_ready       (1'b1),
    .rpl2_valid       (rpl_valid[2]),
    .rpl2_tag         (),
    .rpl2_replay      (rpl_replay[2]),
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
    .exe3_ld_ready    (exe_ld_ready[3]),
    .fwd3_valid       (fwd_valid[3]),
    .fwd3_tag         (),
    .fwd3_hit         (fwd_hit[3]),
    .fwd3_data        (),
    .fwd3_ready       (1'b1),
    .rpl3_valid       (rpl_valid[3]),
    .rpl3_tag         (),
    .rpl3_replay      (rpl_replay[3]),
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
    .trn_ready        (trn_ready),
    .fill_in_valid    (1'b0),
    .fill_in_data     ('0),
    .fill_out_valid   (fill_out_valid),
    .fill_out_data    (),
    .ahb_sel          (1'b0),
    .ahb_addr         ('0),
    .ahb_trans        (2'b00),
    .ahb_write        (1'b0),
    .ahb_size         (3'd2),
    .ahb_wdata        ('0),
    .ahb_ready_in     (1'b1),
    .ahb_ready_out    (ahb_ready_out),
    .ahb_resp         (ahb_resp),
    .ahb_rdata        (),
    .tms              (1'b1),
    .tdi              (1'b0),
    .tdo              (tdo),
    .scan_en          (1'b0),
    .test_mode        (1'b0),
    .scan_in          ('0),
    .scan_out         ()
  );

  // CHECK
  int errors = 0;

  task automatic check_outputs(string when);
    string unknown;
    unknown = "";
    if ($isunknown(disp_ready)) unknown = {unknown, " disp_ready"};
    if ($isunknown(steer_valid)) unknown = {unknown, " steer_valid"};
    if ($isunknown(steer_pred_valid)) unknown = {unknown, " steer_pred_valid"};
    if ($isunknown(trn_ready)) unknown = {unknown, " trn_ready"};
    if ($isunknown(fill_out_valid)) unknown = {unknown, " fill_out_valid"};
    if ($isunknown(ahb_ready_out)) unknown = {unknown, " ahb_ready_out"};
    if ($isunknown(ahb_resp)) unknown = {unknown, " ahb_resp"};
    if ($isunknown(tdo)) unknown = {unknown, " tdo"};
    for (int k = 0; k < 4; k++) begin
      if ($isunknown(exe_st_ready[k])) unknown = {unknown, $sformatf(" exe%0d_st_ready", k)};
      if ($isunknown(exe_ld_ready[k])) unknown = {unknown, $sformatf(" exe%0d_ld_ready", k)};
      if ($isunknown(fwd_valid[k])) unknown = {unknown, $sformatf(" fwd%0d_valid", k)};
      if ($isunknown(fwd_hit[k])) unknown = {unknown, $sformatf(" fwd%0d_hit", k)};
      if ($isunknown(rpl_valid[k])) unknown = {unknown, $sformatf(" rpl%0d_valid", k)};
      if ($isunknown(rpl_replay[k])) unknown = {unknown, $sformatf(" rpl%0d_replay", k)};
    end
    if (unknown != "") begin
      errors++;
      if (errors <= 10) $display("ERROR %s: unknown%s", when, unknown);
    end
  endtask

  // SEQUENCE
  // The resets act from time 0. tdo is judged once the TAP has seen falling tck edges in reset.
  initial begin
    repeat (30) @(posedge tck);
    @(negedge clk);
    for (int i = 0; i < 8; i++) begin
      @(negedge clk);
      check_outputs($sformatf("in reset, cycle %0d", i));
    end
    trst_n = 1'b1;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    @(negedge clk);
    #0.3;
    rst_n = 1'b1;
    repeat (8) @(negedge clk);
    for (int i = 0; i < 40; i++) begin
      @(negedge clk);
      check_outputs($sformatf("cycle %0d after reset", i));
    end
    if (errors == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d cycles with unknown control outputs", errors);
      $error("control outputs unknown after reset");
    end
    $finish;
  end

  initial begin
    #20000;
    $display("BENCH FAIL: watchdog");
    $error("watchdog");
    $finish;
  end

endmodule
