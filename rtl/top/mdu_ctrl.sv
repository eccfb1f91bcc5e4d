// Resets, clock crossings, AHB-Lite registers, TAP and memory BIST of the top.
module mdu_ctrl
  import mdu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        tck,
  input  logic        trst_n,
  input  logic        test_mode,
  input  logic        scan_en,
  output logic        core_rst_n,
  input  logic        ahb_sel,
  input  logic [7:0]  ahb_addr,
  input  logic [1:0]  ahb_trans,
  input  logic        ahb_write,
  input  logic [2:0]  ahb_size,
  input  logic [31:0] ahb_wdata,
  input  logic        ahb_ready_in,
  output logic        ahb_ready_out,
  output logic        ahb_resp,
  output logic [31:0] ahb_rdata,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic        unit_idle,
  input  logic [2:0]  fwd_events,
  input  logic [2:0]  rpl_events,
  input  logic        viol_event,
  output logic        pred_en,
  output logic        bist_mode,
  output logic        bist_run,
  output logic        bist_valid,
  output logic        bist_write,
  output logic [7:0]  bist_addr,
  output logic        bist_data,
  output logic        bist_clear,
  output logic        bist_reinit,
  input  logic [11:0] macro_fail
);

  logic        ahb_rst_n;
  logic        tap_rst_n;

  logic        ahb_pred_en;
  logic        ahb_cnt_clear;
  logic        ahb_bist_start;
  logic        tap_bist_start;
  logic        core_cnt_clear;
  logic        core_ahb_start;
  logic        core_tap_start;

  logic [2:0]  fwd_events_q;
  logic [2:0]  rpl_events_q;
  logic        viol_event_q;
  logic [31:0] fwd_count;
  logic [31:0] rpl_count;
  logic [31:0] viol_count;
  logic [31:0] bist_status;

  logic [31:0] ahb_bist_status;
  logic [31:0] ahb_fwd_count;
  logic [31:0] ahb_rpl_count;
  logic [31:0] ahb_viol_count;
  logic [31:0] tap_bist_status;

  // RESET SYNCHRONIZERS
  mdu_reset_sync u_core_reset_sync (
    .clk       (clk),
    .arst_n    (rst_n),
    .test_mode (test_mode),
    .rst_n     (core_rst_n)
  );

  mdu_reset_sync u_ahb_reset_sync (
    .clk       (hclk),
    .arst_n    (hresetn),
    .test_mode (test_mode),
    .rst_n     (ahb_rst_n)
  );

  mdu_reset_sync u_tap_reset_sync (
    .clk       (tck),
    .arst_n    (trst_n),
    .test_mode (test_mode),
    .rst_n     (tap_rst_n)
  );

  // AHB-LITE REGISTERS
  mdu_ahb_regs u_ahb (
    .hclk          (hclk),
    .rst_n         (ahb_rst_n),
    .ahb_sel       (ahb_sel),
    .ahb_addr      (ahb_addr),
    .ahb_trans     (ahb_trans),
    .ahb_write     (ahb_write),
    .ahb_size      (ahb_size),
    .ahb_wdata     (ahb_wdata),
    .ahb_ready_in  (ahb_ready_in),
    .ahb_ready_out (ahb_ready_out),
    .ahb_resp      (ahb_resp),
    .ahb_rdata     (ahb_rdata),
    .pred_en       (ahb_pred_en),
    .cnt_clear     (ahb_cnt_clear),
    .bist_start    (ahb_bist_start),
    .bist_status   (ahb_bist_status),
    .fwd_count     (ahb_fwd_count),
    .rpl_count     (ahb_rpl_count),
    .viol_count    (ahb_viol_count)
  );

  // TAP
  mdu_tap u_tap (
    .tck         (tck),
    .rst_n       (tap_rst_n),
    .tms         (tms),
    .tdi         (tdi),
    .tdo         (tdo),
    .bist_status (tap_bist_status),
    .bist_start  (tap_bist_start)
  );

  // CROSSINGS INTO THE CORE CLOCK
  mdu_sync #(
    .RESET_VALUE (1'b1)
  ) u_pred_en_sync (
    .clk   (clk),
    .rst_n (core_rst_n),
    .d     (ahb_pred_en),
    .q     (pred_en)
  );

  mdu_handshake_sync u_cnt_clear_xfer (
    .src_clk   (hclk),
    .src_rst_n (ahb_rst_n),
    .src_pulse (ahb_cnt_clear),
    .dst_clk   (clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (core_cnt_clear)
  );

  mdu_handshake_sync u_ahb_start_xfer (
    .src_clk   (hclk),
    .src_rst_n (ahb_rst_n),
    .src_pulse (ahb_bist_start),
    .dst_clk   (clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (core_ahb_start)
  );

  mdu_handshake_sync u_tap_start_xfer (
    .src_clk   (tck),
    .src_rst_n (tap_rst_n),
    .src_pulse (tap_bist_start),
    .dst_clk   (clk),
    .dst_rst_n (core_rst_n),
    .dst_pulse (core_tap_start)
  );

  // MEMORY BIST
  mdu_mbist u_mbist (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .tap_start   (core_tap_start),
    .ahb_start   (core_ahb_start),
    .unit_idle   (unit_idle),
    .bist_mode   (bist_mode),
    .bist_run    (bist_run),
    .bist_valid  (bist_valid),
    .bist_write  (bist_write),
    .bist_addr   (bist_addr),
    .bist_data   (bist_data),
    .bist_clear  (bist_clear),
    .bist_reinit (bist_reinit),
    .macro_fail  (macro_fail),
    .status      (bist_status)
  );

  // EVENT COUNTERS
  // A clear and the events of its cycle meet as clear first, then count.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fwd_events_q <= '0;
      rpl_events_q <= '0;
      viol_event_q <= 1'b0;
    end else begin
      fwd_events_q <= fwd_events;
      rpl_events_q <= rpl_events;
      viol_event_q <= viol_event;
    end
  end

  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      fwd_count <= '0;
      rpl_count <= '0;
      viol_count <= '0;
    end else if (core_cnt_clear) begin
      fwd_count <= 32'(fwd_events_q);
      rpl_count <= 32'(rpl_events_q);
      viol_count <= 32'(viol_event_q);
    end else begin
      fwd_count <= fwd_count + 32'(fwd_events_q);
      rpl_count <= rpl_count + 32'(rpl_events_q);
      viol_count <= viol_count + 32'(viol_event_q);
    end
  end

  // CROSSINGS OUT OF THE CORE CLOCK
  // Each settle count spans more than three destination cycles (7.5 ns of hclk, 60 ns of tck).
  mdu_snapshot_sync #(
    .WIDTH         (128),
    .SETTLE_CYCLES (16)
  ) u_ahb_snapshot (
    .scan_en   (scan_en),
    .src_clk   (clk),
    .src_rst_n (core_rst_n),
    .src_data  ({viol_count, rpl_count, fwd_count, bist_status}),
    .dst_clk   (hclk),
    .dst_rst_n (ahb_rst_n),
    .dst_data  ({ahb_viol_count, ahb_rpl_count, ahb_fwd_count, ahb_bist_status})
  );

  mdu_snapshot_sync #(
    .WIDTH         (32),
    .SETTLE_CYCLES (64)
  ) u_tap_snapshot (
    .scan_en   (scan_en),
    .src_clk   (clk),
    .src_rst_n (core_rst_n),
    .src_data  (bist_status),
    .dst_clk   (tck),
    .dst_rst_n (tap_rst_n),
    .dst_data  (tap_bist_status)
  );

endmodule
