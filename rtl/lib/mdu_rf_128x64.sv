// 128x64 1R1W register file macro with its BIST port, read compare and sticky fail bit.
module mdu_rf_128x64 (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORTS
  input  logic        wen,
  input  logic [6:0]  waddr,
  input  logic [63:0] wdata,
  input  logic        ren,
  input  logic [6:0]  raddr,
  output logic [63:0] rdata,

  // BIST PORTS
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,   // 1: write, 0: read and compare
  input  logic [6:0]  bist_addr,
  input  logic        bist_data,    // background bit for all 64 bits
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_wen;
  logic [6:0]  macro_waddr;
  logic [63:0] macro_wdata;
  logic        macro_ren;
  logic [6:0]  macro_raddr;
  logic        compare_pending;
  logic        compare_expected;
  logic        mismatch;

  // PORT SELECT
  assign macro_wen = bist_mode ? (bist_valid & bist_write) : wen;
  assign macro_waddr = bist_mode ? bist_addr : waddr;
  assign macro_wdata = bist_mode ? {64{bist_data}} : wdata;
  assign macro_ren = bist_mode ? (bist_valid & ~bist_write) : ren;
  assign macro_raddr = bist_mode ? bist_addr : raddr;

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (macro_ren),
    .raddr_in  (macro_raddr),
    .rdata_out (rdata),
    .wclk      (clk),
    .wen_in    (macro_wen),
    .waddr_in  (macro_waddr),
    .wdata_in  (macro_wdata),
    .wmask_in  ({64{1'b1}})
  );

  // The macro gives no defined data for a read of the row written at the same edge.
  a_no_same_row: assert property (@(posedge clk) disable iff (!rst_n)
    !(macro_wen && macro_ren && macro_waddr == macro_raddr));

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_pending <= 1'b0;
      compare_expected <= 1'b0;
    end else begin
      compare_pending <= bist_mode & bist_valid & ~bist_write;
      compare_expected <= bist_data;
    end
  end

  assign mismatch = compare_pending & (rdata != {64{compare_expected}});

  // STICKY FAIL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_fail <= 1'b0;
    end else begin
      bist_fail <= (bist_fail & ~bist_clear) | mismatch;
    end
  end

endmodule
