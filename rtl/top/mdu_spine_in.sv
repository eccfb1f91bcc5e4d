// Spine register from one slice to the top.
module mdu_spine_in
  import mdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,

  // FROM THE SLICE
  input  logic [WCREDIT_W-1:0]   sp_wcred_count,
  input  logic                   sp_vrd_valid,
  input  logic [TAG_W-1:0]       sp_vrd_tag,
  input  logic                   sp_vrd_replay,
  input  logic                   sp_fwd_event,
  input  logic [1:0]             sp_bist_fail,
  input  logic                   sp_idle,

  // TO THE TOP
  output logic [WCREDIT_W-1:0]   window_credits,
  output logic                   verdict_valid,
  output logic [TAG_W-1:0]       verdict_tag,
  output logic                   verdict_replay,
  output logic                   forward_event,
  output logic [1:0]             bist_fail,
  output logic                   idle
);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_credits <= '0;
      verdict_valid <= 1'b0;
      forward_event <= 1'b0;
      bist_fail <= '0;
      idle <= 1'b0;
    end else begin
      window_credits <= sp_wcred_count;
      verdict_valid <= sp_vrd_valid;
      forward_event <= sp_fwd_event;
      bist_fail <= sp_bist_fail;
      idle <= sp_idle;
    end
  end

  always_ff @(posedge clk) begin
    verdict_tag <= sp_vrd_tag;
    verdict_replay <= sp_vrd_replay;
  end

endmodule
