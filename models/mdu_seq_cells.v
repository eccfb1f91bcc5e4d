`timescale 1ns/1ps

// DFFASRHQNx1 and ICGx1 from their functions in the kit's Liberty, for RTL simulation in a
// simulator that evaluates the kit's own models of them wrongly (see check-cell-models). The
// netlists keep the kit's cells. With RESETN and SETN both low, set wins (QN 0).

module DFFASRHQNx1_ASAP7_75t_R (QN, D, RESETN, SETN, CLK);
  output QN;
  input D, RESETN, SETN, CLK;
  reg state;
  always @(posedge CLK or negedge RESETN or negedge SETN) begin
    if (!SETN) state <= 1'b1;
    else if (!RESETN) state <= 1'b0;
    else state <= D;
  end
  // A level held from the start of a simulation has no falling edge, so the output follows the
  // levels, and each release leaves in the state what the released level held.
  always @(posedge SETN) state <= RESETN;
  always @(posedge RESETN) if (SETN) state <= 1'b0;
  assign QN = !SETN ? 1'b0 : (!RESETN ? 1'b1 : ~state);
endmodule

module ICGx1_ASAP7_75t_R (GCLK, ENA, SE, CLK);
  output GCLK;
  input ENA, SE, CLK;
  reg enable_latch;
  always @(*) if (!CLK) enable_latch = ENA | SE;
  assign GCLK = CLK & enable_latch;
endmodule
