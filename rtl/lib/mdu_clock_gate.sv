// Latch-based clock gate for a register bank, open during reset.
module mdu_clock_gate (
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  input  logic test_enable,     // scan_en
  output logic gated_clk
);

  logic gate_open;

  // Synchronous resets need edges, so reset opens the gate.
  assign gate_open = enable | ~rst_n;

  ICGx1_ASAP7_75t_R u_icg (
    .CLK  (clk),
    .ENA  (gate_open),
    .SE   (test_enable),
    .GCLK (gated_clk)
  );

endmodule
