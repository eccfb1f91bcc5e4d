// Spine register from the top to one slice.
module mdu_spine_out
  import mdu_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // FROM THE TOP
  input  logic                          load_valid,
  input  logic [TAG_W-1:0]              load_tag,
  input  logic [SID_W-1:0]              load_sid,
  input  logic [SIZE_W-1:0]             load_size,
  input  logic [LANES-1:0]              store_valid,
  input  logic [LANES-1:0][SID_W-1:0]   store_sid,
  input  logic [LANES-1:0]              commit_valid,
  input  logic [LANES-1:0][SID_W-1:0]   commit_sid,
  input  logic                          flush_valid,
  input  logic [TAG_W-1:0]              flush_tag,
  input  logic                          flush_sid_valid,
  input  logic [SID_W-1:0]              flush_sid,
  input  logic [VCREDIT_W-1:0]          verdict_credits,
  input  logic                          bist_mode,
  input  logic                          bist_valid,
  input  logic                          bist_write,
  input  logic [7:0]                    bist_addr,
  input  logic                          bist_data,
  input  logic                          bist_clear,
  input  logic                          bist_reinit,

  // TO THE SLICE
  output logic                          slice_rst_n,
  output logic                          sp_ld_valid,
  output logic [TAG_W-1:0]              sp_ld_tag,
  output logic [SID_W-1:0]              sp_ld_sid,
  output logic [SIZE_W-1:0]             sp_ld_size,
  output logic [LANES-1:0]              sp_st_valid,
  output logic [LANES*SID_W-1:0]        sp_st_sid,
  output logic [LANES-1:0]              sp_cmt_valid,
  output logic [LANES*SID_W-1:0]        sp_cmt_sid,
  output logic                          sp_flush_valid,
  output logic [TAG_W-1:0]              sp_flush_tag,
  output logic                          sp_flush_sid_valid,
  output logic [SID_W-1:0]              sp_flush_sid,
  output logic [VCREDIT_W-1:0]          sp_vcred_count,
  output logic                          sp_bist_mode,
  output logic                          sp_bist_valid,
  output logic                          sp_bist_write,
  output logic [6:0]                    sp_bist_addr,
  output logic                          sp_bist_data,
  output logic                          sp_bist_clear,
  output logic                          sp_reinit
);

  // RESET
  always_ff @(posedge clk)
    slice_rst_n <= rst_n;

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_ld_valid <= 1'b0;
      sp_st_valid <= '0;
      sp_cmt_valid <= '0;
      sp_flush_valid <= 1'b0;
      sp_flush_sid_valid <= 1'b0;
      sp_vcred_count <= '0;
      sp_bist_mode <= 1'b0;
      sp_bist_valid <= 1'b0;
      sp_bist_clear <= 1'b0;
      sp_reinit <= 1'b0;
    end else begin
      sp_ld_valid <= load_valid;
      sp_st_valid <= store_valid;
      sp_cmt_valid <= commit_valid;
      sp_flush_valid <= flush_valid;
      sp_flush_sid_valid <= flush_valid & flush_sid_valid;
      sp_vcred_count <= verdict_credits;
      sp_bist_mode <= bist_mode;
      sp_bist_valid <= bist_valid & ~bist_addr[7];     // the slice macros have 128 rows
      sp_bist_clear <= bist_clear;
      sp_reinit <= bist_reinit;
    end
  end

  // PAYLOAD
  always_ff @(posedge clk) begin
    sp_ld_tag <= load_tag;
    sp_ld_sid <= load_sid;
    sp_ld_size <= load_size;
    sp_st_sid <= store_sid;
    sp_cmt_sid <= commit_sid;
    sp_flush_tag <= flush_tag;
    sp_flush_sid <= flush_sid;
    sp_bist_write <= bist_write;
    sp_bist_addr <= bist_addr[6:0];
    sp_bist_data <= bist_data;
  end

endmodule
