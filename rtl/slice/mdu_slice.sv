// Hardened slice of the memory-dependence unit, serving one execution cluster.
module mdu_slice
  import mdu_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst_n,
  input  logic                     scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [SCAN_CHAINS-1:0]   scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [SCAN_CHAINS-1:0]   scan_out,

  // STORE EXECUTION
  input  logic                     exe_st_valid,
  output logic                     exe_st_ready,
  input  logic [SID_W-1:0]         exe_st_sid,
  input  logic [ADDR_W-1:0]        exe_st_addr,
  input  logic [SIZE_W-1:0]        exe_st_size,
  input  logic [DATA_W-1:0]        exe_st_data,

  // LOAD ADDRESS CHECK
  input  logic                     exe_ld_valid,
  output logic                     exe_ld_ready,
  input  logic [TAG_W-1:0]         exe_ld_tag,
  input  logic [SID_W-1:0]         exe_ld_sid,
  input  logic [ADDR_W-1:0]        exe_ld_addr,
  input  logic [SIZE_W-1:0]        exe_ld_size,

  // FORWARD
  output logic                     fwd_valid,
  input  logic                     fwd_ready,
  output logic [TAG_W-1:0]         fwd_tag,
  output logic                     fwd_hit,
  output logic [DATA_W-1:0]        fwd_data,

  // FILL BUS
  input  logic                     fill_in_valid,
  input  logic [FILL_W-1:0]        fill_in_data,
  output logic                     fill_out_valid,
  output logic [FILL_W-1:0]        fill_out_data,

  // SPINE FROM THE TOP
  input  logic                     sp_ld_valid,
  input  logic [TAG_W-1:0]         sp_ld_tag,
  input  logic [SID_W-1:0]         sp_ld_sid,
  input  logic [SIZE_W-1:0]        sp_ld_size,
  input  logic [LANES-1:0]         sp_st_valid,
  input  logic [LANES*SID_W-1:0]   sp_st_sid,
  input  logic [LANES-1:0]         sp_cmt_valid,
  input  logic [LANES*SID_W-1:0]   sp_cmt_sid,
  input  logic                     sp_flush_valid,
  input  logic [TAG_W-1:0]         sp_flush_tag,
  input  logic                     sp_flush_sid_valid,
  input  logic [SID_W-1:0]         sp_flush_sid,
  input  logic [3:0]               sp_vcred_count,
  input  logic                     sp_bist_mode,
  input  logic                     sp_bist_valid,
  input  logic                     sp_bist_write,
  input  logic [SID_IDX_W-1:0]     sp_bist_addr,
  input  logic                     sp_bist_data,
  input  logic                     sp_bist_clear,
  input  logic                     sp_reinit,

  // SPINE TO THE TOP
  output logic [4:0]               sp_wcred_count,
  output logic                     sp_vrd_valid,
  output logic [TAG_W-1:0]         sp_vrd_tag,
  output logic                     sp_vrd_replay,
  output logic                     sp_fwd_event,
  output logic [1:0]               sp_bist_fail,
  output logic                     sp_idle
);

  // SPINE INPUT REGISTERS
  logic                     ld_valid_q;
  logic [TAG_W-1:0]         ld_tag_q;
  logic [SID_W-1:0]         ld_sid_q;
  logic [SIZE_W-1:0]        ld_size_q;
  logic [LANES-1:0]         st_valid_q;
  logic [LANES*SID_W-1:0]   st_sid_q;
  logic [LANES-1:0]         cmt_valid_q;
  logic [LANES*SID_W-1:0]   cmt_sid_q;
  logic                     flush_valid_q;
  logic [TAG_W-1:0]         flush_tag_q;
  logic                     flush_sid_valid_q;
  logic [SID_W-1:0]         flush_sid_q;
  logic [3:0]               vcred_count_q;
  logic                     bist_mode_q;
  logic                     bist_run_q;
  logic                     bist_valid_q;
  logic                     bist_write_q;
  logic [SID_IDX_W-1:0]     bist_addr_q;
  logic                     bist_data_q;
  logic                     bist_clear_q;
  logic                     reinit_q;

  // STORE E1 REGISTERS
  logic                     store_accept;
  logic                     e1_valid_q;
  logic [SID_W-1:0]         e1_sid_q;
  logic [ADDR_W-1:0]        e1_addr_q;
  logic [SIZE_W-1:0]        e1_size_q;
  logic [DATA_W-1:0]        e1_data_q;
  logic                     e1_clk;

  // UNIT CONNECTIONS
  logic                     alloc_ready;
  logic                     alloc_release;
  logic [SID_IDX_W-1:0]     check_index;
  logic [1:0]               check_state;
  logic                     check_wrap;
  logic                     check_executed;
  logic                     grant_enable;
  logic                     grant_valid;
  logic                     grant_hit;
  logic [TAG_W-1:0]         grant_tag;
  logic [SID_IDX_W-1:0]     grant_index;
  logic [SIZE_W-1:0]        grant_size;
  logic [WCREDIT_W-1:0]     window_credits;
  logic                     table_busy;
  logic                     window_busy;
  logic                     forward_busy;
  logic                     check_busy;
  logic                     forward_bist_fail;
  logic                     bank_bist_fail;

  // SPINE INPUT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ld_valid_q <= 1'b0;
      ld_tag_q <= '0;
      ld_sid_q <= '0;
      ld_size_q <= '0;
      st_valid_q <= '0;
      st_sid_q <= '0;
      cmt_valid_q <= '0;
      cmt_sid_q <= '0;
      flush_valid_q <= 1'b0;
      flush_tag_q <= '0;
      flush_sid_valid_q <= 1'b0;
      flush_sid_q <= '0;
      vcred_count_q <= '0;
      bist_mode_q <= 1'b0;
      bist_valid_q <= 1'b0;
      bist_write_q <= 1'b0;
      bist_addr_q <= '0;
      bist_data_q <= 1'b0;
      bist_clear_q <= 1'b0;
      reinit_q <= 1'b0;
    end else begin
      ld_valid_q <= sp_ld_valid;
      ld_tag_q <= sp_ld_tag;
      ld_sid_q <= sp_ld_sid;
      ld_size_q <= sp_ld_size;
      st_valid_q <= sp_st_valid;
      st_sid_q <= sp_st_sid;
      cmt_valid_q <= sp_cmt_valid;
      cmt_sid_q <= sp_cmt_sid;
      flush_valid_q <= sp_flush_valid;
      flush_tag_q <= sp_flush_tag;
      flush_sid_valid_q <= sp_flush_sid_valid;
      flush_sid_q <= sp_flush_sid;
      vcred_count_q <= sp_vcred_count;
      bist_mode_q <= sp_bist_mode;
      bist_valid_q <= sp_bist_valid;
      bist_write_q <= sp_bist_write;
      bist_addr_q <= sp_bist_addr;
      bist_data_q <= sp_bist_data;
      bist_clear_q <= sp_bist_clear;
      reinit_q <= sp_reinit;
    end
  end

  // STORE E1
  assign store_accept = exe_st_valid & exe_st_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exe_st_ready <= 1'b0;
      e1_valid_q <= 1'b0;
    end else begin
      exe_st_ready <= ~bist_mode_q;
      e1_valid_q <= store_accept;
    end
  end

  // BIST HAND-OVER
  // The readies fall with bist_mode, but the macros go to the BIST port only once the run
  // is accepted, which the clear pulse marks, so reads in flight during the start check
  // still see their data.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bist_run_q <= 1'b0;
    end else begin
      bist_run_q <= bist_mode_q & (bist_run_q | bist_clear_q);
    end
  end

  mdu_clock_gate u_e1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (store_accept),
    .test_enable (scan_en),
    .gated_clk   (e1_clk)
  );

  always_ff @(posedge e1_clk) begin
    e1_sid_q <= exe_st_sid;
    e1_addr_q <= exe_st_addr;
    e1_size_q <= exe_st_size;
    e1_data_q <= exe_st_data;
  end

  // SID STATE TABLE
  mdu_slice_sid_table u_sid_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .reinit          (reinit_q),
    .st_valid        (st_valid_q),
    .st_sid          (st_sid_q),
    .cmt_valid       (cmt_valid_q),
    .cmt_sid         (cmt_sid_q),
    .flush_valid     (flush_valid_q),
    .flush_sid_valid (flush_sid_valid_q),
    .flush_sid       (flush_sid_q),
    .e1_valid        (e1_valid_q),
    .e1_index        (e1_sid_q[SID_IDX_W-1:0]),
    .ld_sid          (ld_sid_q),
    .ld_ready        (alloc_ready),
    .ld_release      (alloc_release),
    .check_index     (check_index),
    .check_state     (check_state),
    .check_wrap      (check_wrap),
    .check_executed  (check_executed),
    .busy            (table_busy)
  );

  // WAKEUP WINDOW
  mdu_slice_window u_window (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (scan_en),
    .alloc_valid     (ld_valid_q),
    .alloc_tag       (ld_tag_q),
    .alloc_sid       (ld_sid_q),
    .alloc_size      (ld_size_q),
    .alloc_ready     (alloc_ready),
    .alloc_release   (alloc_release),
    .e1_valid        (e1_valid_q),
    .e1_sid          (e1_sid_q),
    .cmt_valid       (cmt_valid_q),
    .cmt_sid         (cmt_sid_q),
    .flush_valid     (flush_valid_q),
    .flush_tag       (flush_tag_q),
    .flush_sid_valid (flush_sid_valid_q),
    .flush_sid       (flush_sid_q),
    .grant_enable    (grant_enable),
    .grant_valid     (grant_valid),
    .grant_hit       (grant_hit),
    .grant_tag       (grant_tag),
    .grant_index     (grant_index),
    .grant_size      (grant_size),
    .credit_count    (window_credits),
    .busy            (window_busy)
  );

  assign sp_wcred_count = 5'(window_credits);

  // FORWARD BUFFER AND OUTPUT
  mdu_slice_forward u_forward (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .grant_valid  (grant_valid),
    .grant_hit    (grant_hit),
    .grant_tag    (grant_tag),
    .grant_index  (grant_index),
    .grant_size   (grant_size),
    .grant_enable (grant_enable),
    .e1_valid     (e1_valid_q),
    .e1_index     (e1_sid_q[SID_IDX_W-1:0]),
    .e1_data      (e1_data_q),
    .flush_valid  (flush_valid_q),
    .flush_tag    (flush_tag_q),
    .fwd_valid    (fwd_valid),
    .fwd_ready    (fwd_ready),
    .fwd_tag      (fwd_tag),
    .fwd_hit      (fwd_hit),
    .fwd_data     (fwd_data),
    .fwd_event    (sp_fwd_event),
    .bist_mode    (bist_run_q),
    .bist_valid   (bist_valid_q),
    .bist_write   (bist_write_q),
    .bist_addr    (bist_addr_q),
    .bist_data    (bist_data_q),
    .bist_clear   (bist_clear_q),
    .bist_fail    (forward_bist_fail),
    .busy         (forward_busy)
  );

  // ADDRESS CHECK
  mdu_slice_check u_check (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .exe_ld_valid   (exe_ld_valid),
    .exe_ld_ready   (exe_ld_ready),
    .exe_ld_tag     (exe_ld_tag),
    .exe_ld_sid     (exe_ld_sid),
    .exe_ld_addr    (exe_ld_addr),
    .exe_ld_size    (exe_ld_size),
    .e1_valid       (e1_valid_q),
    .e1_sid         (e1_sid_q),
    .e1_addr        (e1_addr_q),
    .e1_size        (e1_size_q),
    .check_index    (check_index),
    .check_state    (check_state),
    .check_wrap     (check_wrap),
    .check_executed (check_executed),
    .flush_valid    (flush_valid_q),
    .flush_tag      (flush_tag_q),
    .vcred_count    (vcred_count_q),
    .reinit         (reinit_q),
    .bist_mode      (bist_mode_q),
    .bist_run       (bist_run_q),
    .vrd_valid      (sp_vrd_valid),
    .vrd_tag        (sp_vrd_tag),
    .vrd_replay     (sp_vrd_replay),
    .bist_valid     (bist_valid_q),
    .bist_write     (bist_write_q),
    .bist_addr      (bist_addr_q),
    .bist_data      (bist_data_q),
    .bist_clear     (bist_clear_q),
    .bist_fail      (bank_bist_fail),
    .busy           (check_busy)
  );

  assign sp_bist_fail = {bank_bist_fail, forward_bist_fail};

  // FILL STAGE
  mdu_slice_fill u_fill (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .fill_in_valid  (fill_in_valid),
    .fill_in_data   (fill_in_data),
    .fill_out_valid (fill_out_valid),
    .fill_out_data  (fill_out_data)
  );

  // IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sp_idle <= 1'b0;
    end else begin
      sp_idle <= ~(table_busy | window_busy | forward_busy | check_busy | e1_valid_q | ld_valid_q | (|st_valid_q));
    end
  end

  // SCAN
  // The chains are stitched after synthesis, so the RTL leaves scan_in unread.
  assign scan_out = '0;

endmodule
