`timescale 1ns/1ps
module mdu_cell_tb;

  // Every case follows the cell's function in the kit's Liberty, not a model.

  int errors = 0;
  logic clk = 1'b0;

  task automatic expect_bit(logic got, logic want, string what);
    if (got !== want) begin
      errors++;
      $display("CELL MISS %s: got %b, expected %b", what, got, want);
    end
  endtask

  task automatic edge_and_settle();
    #1 clk = 1'b1;
    #1 clk = 1'b0;
  endtask

  // RESET SYNCHRONIZER
  // Two DFFASRHQNx1 as mdu_reset_sync joins them: stage 1 cleared and fed 1, stage 2 set and
  // fed stage 1's QN. After the release, stage 2's QN is 0 after the first edge and 1 after
  // the second.
  logic arst_n = 1'b0;
  logic stage1_qn, stage2_qn;
  DFFASRHQNx1_ASAP7_75t_R u_stage1 (.QN(stage1_qn), .D(1'b1), .RESETN(arst_n), .SETN(1'b1), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_R u_stage2 (.QN(stage2_qn), .D(stage1_qn), .RESETN(1'b1), .SETN(arst_n), .CLK(clk));

  // SHIFT CHAIN
  // Data from a register of the same clock, through three flops: each takes the value before the edge.
  logic data_in = 1'b0;
  logic chain0_qn, chain1_qn, chain2_qn;
  DFFASRHQNx1_ASAP7_75t_R u_chain0 (.QN(chain0_qn), .D(data_in), .RESETN(1'b1), .SETN(1'b1), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_R u_chain1 (.QN(chain1_qn), .D(chain0_qn), .RESETN(1'b1), .SETN(1'b1), .CLK(clk));
  DFFASRHQNx1_ASAP7_75t_R u_chain2 (.QN(chain2_qn), .D(chain1_qn), .RESETN(1'b1), .SETN(1'b1), .CLK(clk));
  always @(posedge clk) data_in <= ~data_in ^ chain2_qn;

  // ASYNCHRONOUS CLEAR AND SET
  logic lone_d = 1'b0, lone_resetn = 1'b1, lone_setn = 1'b1;
  logic lone_qn;
  DFFASRHQNx1_ASAP7_75t_R u_lone (.QN(lone_qn), .D(lone_d), .RESETN(lone_resetn), .SETN(lone_setn), .CLK(clk));

  // CLOCK GATE
  // The enable comes from a register of the ungated clock, so it changes just after each rising
  // edge; the gated clock's pulse at an edge follows the enable held before that edge.
  logic enable_q = 1'b0, test_enable = 1'b0;
  logic gclk;
  int   gated_edges = 0;
  ICGx1_ASAP7_75t_R u_gate (.GCLK(gclk), .ENA(enable_q), .SE(test_enable), .CLK(clk));
  always @(posedge gclk) gated_edges <= gated_edges + 1;
  logic [15:0] enable_pattern = 16'b1011_0010_0111_0001;
  int pattern_index = 0;
  always @(posedge clk) begin
    enable_q <= enable_pattern[pattern_index % 16];
    pattern_index <= pattern_index + 1;
  end

  // COMBINATIONAL CELLS
  logic inv_a, inv_y;
  logic [3:0] ao_in;
  logic ao_y;
  INVx1_ASAP7_75t_R u_inv (.Y(inv_y), .A(inv_a));
  AO22x1_ASAP7_75t_R u_ao (.Y(ao_y), .A1(ao_in[0]), .A2(ao_in[1]), .B1(ao_in[2]), .B2(ao_in[3]));

  initial begin
    logic c0, c1, c2;
    logic enable_before;
    int gated_before;

    // Reset synchronizer: asynchronous assertion, then the release between two edges.
    #0.5;
    expect_bit(stage2_qn, 1'b0, "synchronizer output in reset before any edge");
    repeat (3) edge_and_settle();
    expect_bit(stage1_qn, 1'b1, "first stage in reset");
    expect_bit(stage2_qn, 1'b0, "second stage in reset");
    arst_n = 1'b1;
    #0.5;
    edge_and_settle();
    expect_bit(stage1_qn, 1'b0, "first stage after the first edge");
    expect_bit(stage2_qn, 1'b0, "synchronizer output after the first edge after release");
    edge_and_settle();
    expect_bit(stage2_qn, 1'b1, "synchronizer output after the second edge after release");
    #0.3 arst_n = 1'b0;
    #0.1;
    expect_bit(stage2_qn, 1'b0, "synchronizer output at once when the reset asserts between edges");
    arst_n = 1'b1;

    // Shift chain over 12 edges.
    for (int i = 0; i < 12; i++) begin
      c0 = chain0_qn;
      c1 = chain1_qn;
      c2 = chain2_qn;
      edge_and_settle();
      if (i >= 3) begin
        expect_bit(chain1_qn, ~c0, $sformatf("chain flop 1 takes the old value at edge %0d", i));
        expect_bit(chain2_qn, ~c1, $sformatf("chain flop 2 takes the old value at edge %0d", i));
      end
    end

    // Clear, set and both.
    lone_d = 1'b1;
    edge_and_settle();
    expect_bit(lone_qn, 1'b0, "D 1 taken at an edge");
    #0.2 lone_resetn = 1'b0;
    #0.1 expect_bit(lone_qn, 1'b1, "RESETN low clears without an edge");
    edge_and_settle();
    expect_bit(lone_qn, 1'b1, "RESETN low holds the clear over an edge");
    #0.2 lone_setn = 1'b0;
    #0.1 expect_bit(lone_qn, 1'b0, "SETN low wins over RESETN low");
    #0.2 lone_setn = 1'b1;
    #0.1 expect_bit(lone_qn, 1'b1, "RESETN still low clears again when SETN rises");
    #0.2 lone_resetn = 1'b1;
    lone_d = 1'b0;
    edge_and_settle();
    expect_bit(lone_qn, 1'b1, "D 0 taken at an edge");
    #0.2 lone_setn = 1'b0;
    #0.1 expect_bit(lone_qn, 1'b0, "SETN low sets without an edge");
    #0.2 lone_setn = 1'b1;

    // Clock gate over 32 edges, then with the test enable.
    for (int i = 0; i < 32; i++) begin
      enable_before = enable_q;
      gated_before = gated_edges;
      edge_and_settle();
      if (gated_edges != gated_before + (enable_before ? 1 : 0)) begin
        errors++;
        $display("CELL MISS clock gate at edge %0d: enable before the edge %b, gated edges %0d to %0d",
                 i, enable_before, gated_before, gated_edges);
      end
    end
    test_enable = 1'b1;
    for (int i = 0; i < 8; i++) begin
      gated_before = gated_edges;
      edge_and_settle();
      if (gated_edges != gated_before + 1) begin
        errors++;
        $display("CELL MISS clock gate with SE high at edge %0d gave no pulse", i);
      end
    end
    test_enable = 1'b0;

    // Truth tables.
    for (int a = 0; a < 2; a++) begin
      inv_a = a[0];
      #0.1 expect_bit(inv_y, ~a[0], $sformatf("INVx1 A=%0d", a));
    end
    for (int v = 0; v < 16; v++) begin
      ao_in = v[3:0];
      #0.1 expect_bit(ao_y, (ao_in[0] & ao_in[1]) | (ao_in[2] & ao_in[3]), $sformatf("AO22x1 A1 A2 B1 B2 = %b%b%b%b",
                      ao_in[0], ao_in[1], ao_in[2], ao_in[3]));
    end

    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL (%0d cell cases missed)", errors);
    $finish;
  end

endmodule
