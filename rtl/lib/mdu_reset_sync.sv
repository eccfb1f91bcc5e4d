// Reset synchronizer with asynchronous assertion and synchronous release.
module mdu_reset_sync (
  input  logic clk,
  input  logic arst_n,
  input  logic test_mode,
  output logic rst_n
);

  logic stage1_qn;
  logic stage2_qn;

  // STAGES
  // Stage 1 is cleared and stage 2 is set, so the inverted outputs need no inverter between
  // them: stage1_qn is high in reset and falls at the first edge, stage2_qn follows one edge later.
  DFFASRHQNx1_ASAP7_75t_R u_reset_stage1 (
    .QN     (stage1_qn),
    .D      (1'b1),
    .RESETN (arst_n),
    .SETN   (1'b1),
    .CLK    (clk)
  );

  DFFASRHQNx1_ASAP7_75t_R u_reset_stage2 (
    .QN     (stage2_qn),
    .D      (stage1_qn),
    .RESETN (1'b1),
    .SETN   (arst_n),
    .CLK    (clk)
  );

  // TEST BYPASS
  // Built from fixed cells because a synthesized mux can keep a consensus term that
  // leaves the raw reset in the functional cone even with test_mode low.
  logic functional_mode;

  INVx1_ASAP7_75t_R u_bypass_invert (
    .Y (functional_mode),
    .A (test_mode)
  );

  AO22x1_ASAP7_75t_R u_bypass_select (
    .Y  (rst_n),
    .A1 (test_mode),
    .A2 (arst_n),
    .B1 (functional_mode),
    .B2 (stage2_qn)
  );

endmodule
