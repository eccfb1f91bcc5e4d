// 256x64 single-port SRAM macro with its BIST port, read compare and sticky fail bit.
module mdu_sram_256x64 (
  input  logic        clk,
  input  logic        rst_n,

  // FUNCTIONAL PORT
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata,

  // BIST PORTS
  input  logic        bist_mode,
  input  logic        bist_valid,
  input  logic        bist_write,   // 1: write, 0: read and compare
  input  logic [7:0]  bist_addr,
  input  logic        bist_data,    // background bit for all 64 bits
  input  logic        bist_clear,
  output logic        bist_fail
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wdata;
  logic        check_pending;
  logic        check_expect;
  logic        mismatch;

  // PORT SELECT
  assign macro_ce = bist_mode ? bist_valid : ce;
  assign macro_we = bist_mode ? (bist_valid & bist_write) : we;
  assign macro_addr = bist_mode ? bist_addr : addr;
  assign macro_wdata = bist_mode ? {64{bist_data}} : wdata;

  // MACRO
  fakeram_256x64 u_macro (
    .rd_out  (rdata),
    .addr_in (macro_addr),
    .we_in   (macro_we),
    .wd_in   (macro_wdata),
    .clk     (clk),
    .ce_in   (macro_ce)
  );

  // READ COMPARE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_pending <= 1'b0;
      check_expect <= 1'b0;
    end else begin
      check_pending <= bist_mode & bist_valid & ~bist_write;
      check_expect <= bist_data;
    end
  end

  assign mismatch = |(rdata ^ {64{check_expect}});

  // STICKY FAIL
  always_ff @(posedge clk) begin
    if (!rst_n)
      bist_fail <= 1'b0;
    else if (bist_clear)
      bist_fail <= 1'b0;
    else if (check_pending && mismatch)
      bist_fail <= 1'b1;
  end

endmodule
