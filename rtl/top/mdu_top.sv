// Top of the memory-dependence unit, with the store-set predictor and the four slices.
module mdu_top
  import mdu_pkg::*;
(
  // CLOCKS AND RESETS
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         hclk,
  input  logic                         hresetn,
  input  logic                         tck,
  input  logic                         trst_n,

  // DISPATCH
  input  logic [LANES-1:0]             disp_valid,
  input  logic [LANES-1:0]             disp_is_load,
  input  logic [LANES-1:0]             disp_is_store,
  input  logic [LANES*PC_W-1:0]        disp_pc,
  input  logic [LANES*SID_W-1:0]       disp_sid,
  input  logic [LANES*TAG_W-1:0]       disp_tag,
  input  logic [LANES*SIZE_W-1:0]      disp_size,
  output logic                         disp_ready,

  // STEER
  output logic [LANES-1:0]             steer_valid,
  output logic [LANES*CLUSTER_W-1:0]   steer_cluster,
  output logic [LANES-1:0]             steer_pred_valid,
  output logic [LANES*SID_W-1:0]       steer_pred_sid,
  output logic [LANES*TAG_W-1:0]       steer_tag,
  input  logic                         steer_ready,

  // CLUSTER 0
  input  logic                         exe0_st_valid,
  input  logic [SID_W-1:0]             exe0_st_sid,
  input  logic [ADDR_W-1:0]            exe0_st_addr,
  input  logic [SIZE_W-1:0]            exe0_st_size,
  input  logic [DATA_W-1:0]            exe0_st_data,
  output logic                         exe0_st_ready,
  input  logic                         exe0_ld_valid,
  input  logic [TAG_W-1:0]             exe0_ld_tag,
  input  logic [SID_W-1:0]             exe0_ld_sid,
  input  logic [ADDR_W-1:0]            exe0_ld_addr,
  input  logic [SIZE_W-1:0]            exe0_ld_size,
  output logic                         exe0_ld_ready,
  output logic                         fwd0_valid,
  output logic [TAG_W-1:0]             fwd0_tag,
  output logic                         fwd0_hit,
  output logic [DATA_W-1:0]            fwd0_data,
  input  logic                         fwd0_ready,
  output logic                         rpl0_valid,
  output logic [TAG_W-1:0]             rpl0_tag,
  output logic                         rpl0_replay,
  input  logic                         rpl0_ready,

  // CLUSTER 1
  input  logic                         exe1_st_valid,
  input  logic [SID_W-1:0]             exe1_st_sid,
  input  logic [ADDR_W-1:0]            exe1_st_addr,
  input  logic [SIZE_W-1:0]            exe1_st_size,
  input  logic [DATA_W-1:0]            exe1_st_data,
  output logic                         exe1_st_ready,
  input  logic                         exe1_ld_valid,
  input  logic [TAG_W-1:0]             exe1_ld_tag,
  input  logic [SID_W-1:0]             exe1_ld_sid,
  input  logic [ADDR_W-1:0]            exe1_ld_addr,
  input  logic [SIZE_W-1:0]            exe1_ld_size,
  output logic                         exe1_ld_ready,
  output logic                         fwd1_valid,
  output logic [TAG_W-1:0]             fwd1_tag,
  output logic                         fwd1_hit,
  output logic [DATA_W-1:0]            fwd1_data,
  input  logic                         fwd1_ready,
  output logic                         rpl1_valid,
  output logic [TAG_W-1:0]             rpl1_tag,
  output logic                         rpl1_replay,
  input  logic                         rpl1_ready,

  // CLUSTER 2
  input  logic                         exe2_st_valid,
  input  logic [SID_W-1:0]             exe2_st_sid,
  input  logic [ADDR_W-1:0]            exe2_st_addr,
  input  logic [SIZE_W-1:0]            exe2_st_size,
  input  logic [DATA_W-1:0]            exe2_st_data,
  output logic                         exe2_st_ready,
  input  logic                         exe2_ld_valid,
  input  logic [TAG_W-1:0]             exe2_ld_tag,
  input  logic [SID_W-1:0]             exe2_ld_sid,
  input  logic [ADDR_W-1:0]            exe2_ld_addr,
  input  logic [SIZE_W-1:0]            exe2_ld_size,
  output logic                         exe2_ld_ready,
  output logic                         fwd2_valid,
  output logic [TAG_W-1:0]             fwd2_tag,
  output logic                         fwd2_hit,
  output logic [DATA_W-1:0]            fwd2_data,
  input  logic                         fwd2_ready,
  output logic                         rpl2_valid,
  output logic [TAG_W-1:0]             rpl2_tag,
  output logic                         rpl2_replay,
  input  logic                         rpl2_ready,

  // CLUSTER 3
  input  logic                         exe3_st_valid,
  input  logic [SID_W-1:0]             exe3_st_sid,
  input  logic [ADDR_W-1:0]            exe3_st_addr,
  input  logic [SIZE_W-1:0]            exe3_st_size,
  input  logic [DATA_W-1:0]            exe3_st_data,
  output logic                         exe3_st_ready,
  input  logic                         exe3_ld_valid,
  input  logic [TAG_W-1:0]             exe3_ld_tag,
  input  logic [SID_W-1:0]             exe3_ld_sid,
  input  logic [ADDR_W-1:0]            exe3_ld_addr,
  input  logic [SIZE_W-1:0]            exe3_ld_size,
  output logic                         exe3_ld_ready,
  output logic                         fwd3_valid,
  output logic [TAG_W-1:0]             fwd3_tag,
  output logic                         fwd3_hit,
  output logic [DATA_W-1:0]            fwd3_data,
  input  logic                         fwd3_ready,
  output logic                         rpl3_valid,
  output logic [TAG_W-1:0]             rpl3_tag,
  output logic                         rpl3_replay,
  input  logic                         rpl3_ready,

  // COMMIT AND FLUSH
  input  logic [LANES-1:0]             cmt_valid,
  input  logic [LANES*SID_W-1:0]       cmt_sid,
  input  logic                         flush_valid,
  input  logic [TAG_W-1:0]             flush_tag,
  input  logic                         flush_sid_valid,
  input  logic [SID_W-1:0]             flush_sid,

  // TRAINING
  input  logic                         trn_valid,
  input  logic                         trn_kind,
  input  logic [PC_W-1:0]              trn_load_pc,
  input  logic [PC_W-1:0]              trn_store_pc,
  output logic                         trn_ready,

  // FILL BUS
  input  logic                         fill_in_valid,
  input  logic [FILL_W-1:0]            fill_in_data,
  output logic                         fill_out_valid,
  output logic [FILL_W-1:0]            fill_out_data,

  // AHB-LITE
  input  logic                         ahb_sel,
  input  logic [7:0]                   ahb_addr,
  input  logic [1:0]                   ahb_trans,
  input  logic                         ahb_write,
  input  logic [2:0]                   ahb_size,
  input  logic [31:0]                  ahb_wdata,
  input  logic                         ahb_ready_in,
  output logic                         ahb_ready_out,
  output logic                         ahb_resp,
  output logic [31:0]                  ahb_rdata,

  // TAP
  input  logic                         tms,
  input  logic                         tdi,
  output logic                         tdo,

  // SCAN
  input  logic                         scan_en,
  input  logic                         test_mode,
  input  logic [SCAN_CHAINS-1:0]       scan_in,
  output logic [SCAN_CHAINS-1:0]       scan_out
);

  // CONTROL BLOCK
  logic                                core_rst_n;
  logic                                pred_en;
  logic                                bist_mode;
  logic                                bist_run;
  logic                                bist_valid;
  logic                                bist_write;
  logic [7:0]                          bist_addr;
  logic                                bist_data;
  logic                                bist_clear;
  logic                                bist_reinit;
  logic [MACROS-1:0]                   macro_fail;
  logic                                unit_idle;
  logic [2:0]                          fwd_events;
  logic [2:0]                          rpl_events;
  logic                                viol_event;

  // COMMITS AND FLUSHES
  logic [LANES-1:0]                    commit_valid;
  logic [LANES-1:0][SID_W-1:0]         commit_sid;
  logic [2:0]                          flush_seen;           // [0] registered at the last edge
  logic [2:0][TAG_W-1:0]               flush_seen_tag;

  // DISPATCH PIPELINE
  logic                                pipe_go;
  logic                                pipe_go_next;
  logic [LANES-1:0]                    lookup_read;
  logic [LANES-1:0][7:0]               lookup_row;
  logic                                lookup_blocked;
  logic [LANES-1:0]                    row_valid;
  logic [LANES-1:0][63:0]              row_data;
  logic [LANES-1:0]                    d3_valid;
  logic [LANES-1:0]                    d3_is_load;
  logic [LANES-1:0]                    d3_is_store;
  logic [LANES-1:0]                    d3_hit;
  logic [LANES-1:0]                    d3_confident;
  logic [LANES-1:0][SSID_W-1:0]        d3_ssid;
  logic [LANES-1:0][SID_W-1:0]         d3_sid;
  logic [LANES-1:0][TAG_W-1:0]         d3_tag;
  logic [LANES-1:0][SIZE_W-1:0]        d3_size;
  logic [1:0]                          d3_rotation;
  logic                                lookup_busy;
  logic                                steer_busy;
  logic [CLUSTERS-1:0]                 load_alloc_valid;
  logic [CLUSTERS-1:0][TAG_W-1:0]      load_alloc_tag;
  logic [CLUSTERS-1:0][SID_W-1:0]      load_alloc_sid;
  logic [CLUSTERS-1:0][SIZE_W-1:0]     load_alloc_size;
  logic [LANES-1:0]                    store_alloc_valid;
  logic [LANES-1:0][SID_W-1:0]         store_alloc_sid;

  // TRAINING
  logic                                train_read;
  logic [7:0]                          train_load_row;
  logic [7:0]                          train_store_row;
  logic                                train_write;
  logic                                train_owns_port;
  logic [7:0]                          train_write_row;
  logic [63:0]                         train_write_data;
  logic                                train_busy;
  logic [LANES-1:0]                    ssit_fail;

  // SPINE
  logic [CLUSTERS-1:0]                 slice_rst_n;
  logic [CLUSTERS-1:0]                 sp_ld_valid;
  logic [CLUSTERS-1:0][TAG_W-1:0]      sp_ld_tag;
  logic [CLUSTERS-1:0][SID_W-1:0]      sp_ld_sid;
  logic [CLUSTERS-1:0][SIZE_W-1:0]     sp_ld_size;
  logic [CLUSTERS-1:0][LANES-1:0]      sp_st_valid;
  logic [CLUSTERS-1:0][LANES*SID_W-1:0] sp_st_sid;
  logic [CLUSTERS-1:0][LANES-1:0]      sp_cmt_valid;
  logic [CLUSTERS-1:0][LANES*SID_W-1:0] sp_cmt_sid;
  logic [CLUSTERS-1:0]                 sp_flush_valid;
  logic [CLUSTERS-1:0][TAG_W-1:0]      sp_flush_tag;
  logic [CLUSTERS-1:0]                 sp_flush_sid_valid;
  logic [CLUSTERS-1:0][SID_W-1:0]      sp_flush_sid;
  logic [CLUSTERS-1:0][VCREDIT_W-1:0]  sp_vcred_count;
  logic [CLUSTERS-1:0]                 sp_bist_mode;
  logic [CLUSTERS-1:0]                 sp_bist_valid;
  logic [CLUSTERS-1:0]                 sp_bist_write;
  logic [CLUSTERS-1:0][6:0]            sp_bist_addr;
  logic [CLUSTERS-1:0]                 sp_bist_data;
  logic [CLUSTERS-1:0]                 sp_bist_clear;
  logic [CLUSTERS-1:0]                 sp_reinit;
  logic [CLUSTERS-1:0][WCREDIT_W-1:0]  sp_wcred_count;
  logic [CLUSTERS-1:0]                 sp_vrd_valid;
  logic [CLUSTERS-1:0][TAG_W-1:0]      sp_vrd_tag;
  logic [CLUSTERS-1:0]                 sp_vrd_replay;
  logic [CLUSTERS-1:0]                 sp_fwd_event;
  logic [CLUSTERS-1:0][1:0]            sp_bist_fail;
  logic [CLUSTERS-1:0]                 sp_idle;
  logic [CLUSTERS-1:0][WCREDIT_W-1:0]  window_credits;
  logic [CLUSTERS-1:0]                 verdict_valid;
  logic [CLUSTERS-1:0][TAG_W-1:0]      verdict_tag;
  logic [CLUSTERS-1:0]                 verdict_replay;
  logic [CLUSTERS-1:0]                 forward_event;
  logic [CLUSTERS-1:0][1:0]            slice_fail;
  logic [CLUSTERS-1:0]                 slice_idle;
  logic [CLUSTERS-1:0][VCREDIT_W-1:0]  verdict_credits;
  logic [CLUSTERS-1:0]                 replay_event;

  // REPLAY PORTS
  logic [CLUSTERS-1:0]                 rpl_valid;
  logic [CLUSTERS-1:0][TAG_W-1:0]      rpl_tag;
  logic [CLUSTERS-1:0]                 rpl_replay;
  logic [CLUSTERS-1:0]                 rpl_ready;

  // SLICE CHAINS
  logic [2:0]                          fill_valid;
  logic [2:0][FILL_W-1:0]              fill_data;
  logic [2:0][SCAN_CHAINS-1:0]         scan_link;

  // TEST AND CONTROL
  mdu_ctrl u_ctrl (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .hresetn       (hresetn),
    .tck           (tck),
    .trst_n        (trst_n),
    .test_mode     (test_mode),
    .scan_en       (scan_en),
    .core_rst_n    (core_rst_n),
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
    .tms           (tms),
    .tdi           (tdi),
    .tdo           (tdo),
    .unit_idle     (unit_idle),
    .fwd_events    (fwd_events),
    .rpl_events    (rpl_events),
    .viol_event    (viol_event),
    .pred_en       (pred_en),
    .bist_mode     (bist_mode),
    .bist_run      (bist_run),
    .bist_valid    (bist_valid),
    .bist_write    (bist_write),
    .bist_addr     (bist_addr),
    .bist_data     (bist_data),
    .bist_clear    (bist_clear),
    .bist_reinit   (bist_reinit),
    .macro_fail    (macro_fail)
  );

  // COMMIT AND FLUSH REGISTERS
  // They hold what the spine registers hold, so the top acts on a commit or flush at the edge where the slices
  // register it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      commit_valid <= '0;
      flush_seen <= '0;
    end else begin
      commit_valid <= cmt_valid;
      flush_seen <= {flush_seen[1:0], flush_valid};
    end
  end

  always_ff @(posedge clk) begin
    commit_sid <= cmt_sid;
    flush_seen_tag <= {flush_seen_tag[1:0], flush_tag};
  end

  // DISPATCH D1 TO D3
  mdu_lookup u_lookup (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .test_enable    (scan_en),
    .disp_valid     (disp_valid),
    .disp_is_load   (disp_is_load),
    .disp_is_store  (disp_is_store),
    .disp_pc        (disp_pc),
    .disp_sid       (disp_sid),
    .disp_tag       (disp_tag),
    .disp_size      (disp_size),
    .disp_ready     (disp_ready),
    .pipe_go        (pipe_go),
    .pipe_go_next   (pipe_go_next),
    .flush          (flush_seen[0]),
    .bist_mode      (bist_mode),
    .lookup_read    (lookup_read),
    .lookup_row     (lookup_row),
    .lookup_blocked (lookup_blocked),
    .row_valid      (row_valid),
    .row_data       (row_data),
    .d3_valid       (d3_valid),
    .d3_is_load     (d3_is_load),
    .d3_is_store    (d3_is_store),
    .d3_hit         (d3_hit),
    .d3_confident   (d3_confident),
    .d3_ssid        (d3_ssid),
    .d3_sid         (d3_sid),
    .d3_tag         (d3_tag),
    .d3_size        (d3_size),
    .d3_rotation    (d3_rotation),
    .busy           (lookup_busy)
  );

  // STORE-SET TABLE
  mdu_ssit u_ssit (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .reinit           (bist_reinit),
    .lookup_read      (lookup_read),
    .lookup_row       (lookup_row),
    .lookup_blocked   (lookup_blocked),
    .row_valid        (row_valid),
    .row_data         (row_data),
    .train_read       (train_read),
    .train_load_row   (train_load_row),
    .train_store_row  (train_store_row),
    .train_write      (train_write),
    .train_owns_port  (train_owns_port),
    .train_write_row  (train_write_row),
    .train_write_data (train_write_data),
    .bist_mode        (bist_run),           // lookups and training in flight finish on the start check
    .bist_valid       (bist_valid),
    .bist_write       (bist_write),
    .bist_addr        (bist_addr),
    .bist_data        (bist_data),
    .bist_clear       (bist_clear),
    .bist_fail        (ssit_fail)
  );

  // TRAINING
  mdu_train u_train (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .test_enable      (scan_en),
    .bist_mode        (bist_mode),
    .bist_run         (bist_run),
    .trn_valid        (trn_valid),
    .trn_kind         (trn_kind),
    .trn_load_pc      (trn_load_pc),
    .trn_store_pc     (trn_store_pc),
    .trn_ready        (trn_ready),
    .train_read       (train_read),
    .train_load_row   (train_load_row),
    .train_store_row  (train_store_row),
    .train_write      (train_write),
    .train_owns_port  (train_owns_port),
    .train_write_row  (train_write_row),
    .train_write_data (train_write_data),
    .load_row_valid   (row_valid[0]),
    .store_row_valid  (row_valid[1]),
    .load_row_data    (row_data[0]),
    .store_row_data   (row_data[1]),
    .violation_event  (viol_event),
    .busy             (train_busy)
  );

  // DISPATCH D4 AND D5
  mdu_steer u_steer (
    .clk               (clk),
    .rst_n             (core_rst_n),
    .test_enable       (scan_en),
    .pred_en           (pred_en),
    .flush             (flush_seen[0]),
    .reinit            (bist_reinit),
    .d3_valid          (d3_valid),
    .d3_is_load        (d3_is_load),
    .d3_is_store       (d3_is_store),
    .d3_hit            (d3_hit),
    .d3_confident      (d3_confident),
    .d3_ssid           (d3_ssid),
    .d3_sid            (d3_sid),
    .d3_tag            (d3_tag),
    .d3_size           (d3_size),
    .d3_rotation       (d3_rotation),
    .commit_valid      (commit_valid),
    .commit_sid        (commit_sid),
    .credit_return     (window_credits),
    .pipe_go           (pipe_go),
    .pipe_go_next      (pipe_go_next),
    .steer_valid       (steer_valid),
    .steer_cluster     (steer_cluster),
    .steer_pred_valid  (steer_pred_valid),
    .steer_pred_sid    (steer_pred_sid),
    .steer_tag         (steer_tag),
    .steer_ready       (steer_ready),
    .load_alloc_valid  (load_alloc_valid),
    .load_alloc_tag    (load_alloc_tag),
    .load_alloc_sid    (load_alloc_sid),
    .load_alloc_size   (load_alloc_size),
    .store_alloc_valid (store_alloc_valid),
    .store_alloc_sid   (store_alloc_sid),
    .busy              (steer_busy)
  );

  // SPINE AND VERDICT FIFOS
  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_cluster
    mdu_spine_out u_spine_out (
      .clk                (clk),
      .rst_n              (core_rst_n),
      .load_valid         (load_alloc_valid[cluster]),
      .load_tag           (load_alloc_tag[cluster]),
      .load_sid           (load_alloc_sid[cluster]),
      .load_size          (load_alloc_size[cluster]),
      .store_valid        (store_alloc_valid),
      .store_sid          (store_alloc_sid),
      .commit_valid       (cmt_valid),
      .commit_sid         (cmt_sid),
      .flush_valid        (flush_valid),
      .flush_tag          (flush_tag),
      .flush_sid_valid    (flush_sid_valid),
      .flush_sid          (flush_sid),
      .verdict_credits    (verdict_credits[cluster]),
      .bist_mode          (bist_mode),
      .bist_valid         (bist_valid),
      .bist_write         (bist_write),
      .bist_addr          (bist_addr),
      .bist_data          (bist_data),
      .bist_clear         (bist_clear),
      .bist_reinit        (bist_reinit),
      .slice_rst_n        (slice_rst_n[cluster]),
      .sp_ld_valid        (sp_ld_valid[cluster]),
      .sp_ld_tag          (sp_ld_tag[cluster]),
      .sp_ld_sid          (sp_ld_sid[cluster]),
      .sp_ld_size         (sp_ld_size[cluster]),
      .sp_st_valid        (sp_st_valid[cluster]),
      .sp_st_sid          (sp_st_sid[cluster]),
      .sp_cmt_valid       (sp_cmt_valid[cluster]),
      .sp_cmt_sid         (sp_cmt_sid[cluster]),
      .sp_flush_valid     (sp_flush_valid[cluster]),
      .sp_flush_tag       (sp_flush_tag[cluster]),
      .sp_flush_sid_valid (sp_flush_sid_valid[cluster]),
      .sp_flush_sid       (sp_flush_sid[cluster]),
      .sp_vcred_count     (sp_vcred_count[cluster]),
      .sp_bist_mode       (sp_bist_mode[cluster]),
      .sp_bist_valid      (sp_bist_valid[cluster]),
      .sp_bist_write      (sp_bist_write[cluster]),
      .sp_bist_addr       (sp_bist_addr[cluster]),
      .sp_bist_data       (sp_bist_data[cluster]),
      .sp_bist_clear      (sp_bist_clear[cluster]),
      .sp_reinit          (sp_reinit[cluster])
    );

    mdu_spine_in u_spine_in (
      .clk            (clk),
      .rst_n          (core_rst_n),
      .sp_wcred_count (sp_wcred_count[cluster]),
      .sp_vrd_valid   (sp_vrd_valid[cluster]),
      .sp_vrd_tag     (sp_vrd_tag[cluster]),
      .sp_vrd_replay  (sp_vrd_replay[cluster]),
      .sp_fwd_event   (sp_fwd_event[cluster]),
      .sp_bist_fail   (sp_bist_fail[cluster]),
      .sp_idle        (sp_idle[cluster]),
      .window_credits (window_credits[cluster]),
      .verdict_valid  (verdict_valid[cluster]),
      .verdict_tag    (verdict_tag[cluster]),
      .verdict_replay (verdict_replay[cluster]),
      .forward_event  (forward_event[cluster]),
      .bist_fail      (slice_fail[cluster]),
      .idle           (slice_idle[cluster])
    );

    mdu_verdict_fifo u_verdict (
      .clk          (clk),
      .rst_n        (core_rst_n),
      .test_enable  (scan_en),
      .in_valid     (verdict_valid[cluster]),
      .in_tag       (verdict_tag[cluster]),
      .in_replay    (verdict_replay[cluster]),
      .flush_valid  (flush_seen),
      .flush_tag    (flush_seen_tag),
      .rpl_valid    (rpl_valid[cluster]),
      .rpl_tag      (rpl_tag[cluster]),
      .rpl_replay   (rpl_replay[cluster]),
      .rpl_ready    (rpl_ready[cluster]),
      .credit_count (verdict_credits[cluster]),
      .replay_event (replay_event[cluster])
    );
  end

  // REPLAY PORTS
  assign rpl0_valid = rpl_valid[0];
  assign rpl0_tag = rpl_tag[0];
  assign rpl0_replay = rpl_replay[0];
  assign rpl1_valid = rpl_valid[1];
  assign rpl1_tag = rpl_tag[1];
  assign rpl1_replay = rpl_replay[1];
  assign rpl2_valid = rpl_valid[2];
  assign rpl2_tag = rpl_tag[2];
  assign rpl2_replay = rpl_replay[2];
  assign rpl3_valid = rpl_valid[3];
  assign rpl3_tag = rpl_tag[3];
  assign rpl3_replay = rpl_replay[3];
  assign rpl_ready = {rpl3_ready, rpl2_ready, rpl1_ready, rpl0_ready};

  // CLUSTER PORT READIES
  // The slices leave reset two edges after the top, so the top holds their store and load ports
  // closed from the moment the core reset asserts.
  logic [CLUSTERS-1:0]                 slice_st_ready;
  logic [CLUSTERS-1:0]                 slice_ld_ready;

  assign exe0_st_ready = slice_st_ready[0] & core_rst_n;
  assign exe0_ld_ready = slice_ld_ready[0] & core_rst_n;
  assign exe1_st_ready = slice_st_ready[1] & core_rst_n;
  assign exe1_ld_ready = slice_ld_ready[1] & core_rst_n;
  assign exe2_st_ready = slice_st_ready[2] & core_rst_n;
  assign exe2_ld_ready = slice_ld_ready[2] & core_rst_n;
  assign exe3_st_ready = slice_st_ready[3] & core_rst_n;
  assign exe3_ld_ready = slice_ld_ready[3] & core_rst_n;

  // SLICES, WEST TO EAST

  mdu_slice u_slice0 (
    .clk                (clk),
    .rst_n              (slice_rst_n[0]),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_link[0]),
    .exe_st_valid       (exe0_st_valid & core_rst_n),
    .exe_st_sid         (exe0_st_sid),
    .exe_st_addr        (exe0_st_addr),
    .exe_st_size        (exe0_st_size),
    .exe_st_data        (exe0_st_data),
    .exe_st_ready       (slice_st_ready[0]),
    .exe_ld_valid       (exe0_ld_valid & core_rst_n),
    .exe_ld_tag         (exe0_ld_tag),
    .exe_ld_sid         (exe0_ld_sid),
    .exe_ld_addr        (exe0_ld_addr),
    .exe_ld_size        (exe0_ld_size),
    .exe_ld_ready       (slice_ld_ready[0]),
    .fwd_valid          (fwd0_valid),
    .fwd_tag            (fwd0_tag),
    .fwd_hit            (fwd0_hit),
    .fwd_data           (fwd0_data),
    .fwd_ready          (fwd0_ready),
    .fill_in_valid      (fill_in_valid),
    .fill_in_data       (fill_in_data),
    .fill_out_valid     (fill_valid[0]),
    .fill_out_data      (fill_data[0]),
    .sp_ld_valid        (sp_ld_valid[0]),
    .sp_ld_tag          (sp_ld_tag[0]),
    .sp_ld_sid          (sp_ld_sid[0]),
    .sp_ld_size         (sp_ld_size[0]),
    .sp_st_valid        (sp_st_valid[0]),
    .sp_st_sid          (sp_st_sid[0]),
    .sp_cmt_valid       (sp_cmt_valid[0]),
    .sp_cmt_sid         (sp_cmt_sid[0]),
    .sp_flush_valid     (sp_flush_valid[0]),
    .sp_flush_tag       (sp_flush_tag[0]),
    .sp_flush_sid_valid (sp_flush_sid_valid[0]),
    .sp_flush_sid       (sp_flush_sid[0]),
    .sp_vcred_count     (sp_vcred_count[0]),
    .sp_bist_mode       (sp_bist_mode[0]),
    .sp_bist_valid      (sp_bist_valid[0]),
    .sp_bist_write      (sp_bist_write[0]),
    .sp_bist_addr       (sp_bist_addr[0]),
    .sp_bist_data       (sp_bist_data[0]),
    .sp_bist_clear      (sp_bist_clear[0]),
    .sp_reinit          (sp_reinit[0]),
    .sp_wcred_count     (sp_wcred_count[0]),
    .sp_vrd_valid       (sp_vrd_valid[0]),
    .sp_vrd_tag         (sp_vrd_tag[0]),
    .sp_vrd_replay      (sp_vrd_replay[0]),
    .sp_fwd_event       (sp_fwd_event[0]),
    .sp_bist_fail       (sp_bist_fail[0]),
    .sp_idle            (sp_idle[0])
  );

  mdu_slice u_slice1 (
    .clk                (clk),
    .rst_n              (slice_rst_n[1]),
    .scan_en            (scan_en),
    .scan_in            (scan_link[0]),
    .scan_out           (scan_link[1]),
    .exe_st_valid       (exe1_st_valid & core_rst_n),
    .exe_st_sid         (exe1_st_sid),
    .exe_st_addr        (exe1_st_addr),
    .exe_st_size        (exe1_st_size),
    .exe_st_data        (exe1_st_data),
    .exe_st_ready       (slice_st_ready[1]),
    .exe_ld_valid       (exe1_ld_valid & core_rst_n),
    .exe_ld_tag         (exe1_ld_tag),
    .exe_ld_sid         (exe1_ld_sid),
    .exe_ld_addr        (exe1_ld_addr),
    .exe_ld_size        (exe1_ld_size),
    .exe_ld_ready       (slice_ld_ready[1]),
    .fwd_valid          (fwd1_valid),
    .fwd_tag            (fwd1_tag),
    .fwd_hit            (fwd1_hit),
    .fwd_data           (fwd1_data),
    .fwd_ready          (fwd1_ready),
    .fill_in_valid      (fill_valid[0]),
    .fill_in_data       (fill_data[0]),
    .fill_out_valid     (fill_valid[1]),
    .fill_out_data      (fill_data[1]),
    .sp_ld_valid        (sp_ld_valid[1]),
    .sp_ld_tag          (sp_ld_tag[1]),
    .sp_ld_sid          (sp_ld_sid[1]),
    .sp_ld_size         (sp_ld_size[1]),
    .sp_st_valid        (sp_st_valid[1]),
    .sp_st_sid          (sp_st_sid[1]),
    .sp_cmt_valid       (sp_cmt_valid[1]),
    .sp_cmt_sid         (sp_cmt_sid[1]),
    .sp_flush_valid     (sp_flush_valid[1]),
    .sp_flush_tag       (sp_flush_tag[1]),
    .sp_flush_sid_valid (sp_flush_sid_valid[1]),
    .sp_flush_sid       (sp_flush_sid[1]),
    .sp_vcred_count     (sp_vcred_count[1]),
    .sp_bist_mode       (sp_bist_mode[1]),
    .sp_bist_valid      (sp_bist_valid[1]),
    .sp_bist_write      (sp_bist_write[1]),
    .sp_bist_addr       (sp_bist_addr[1]),
    .sp_bist_data       (sp_bist_data[1]),
    .sp_bist_clear      (sp_bist_clear[1]),
    .sp_reinit          (sp_reinit[1]),
    .sp_wcred_count     (sp_wcred_count[1]),
    .sp_vrd_valid       (sp_vrd_valid[1]),
    .sp_vrd_tag         (sp_vrd_tag[1]),
    .sp_vrd_replay      (sp_vrd_replay[1]),
    .sp_fwd_event       (sp_fwd_event[1]),
    .sp_bist_fail       (sp_bist_fail[1]),
    .sp_idle            (sp_idle[1])
  );

  mdu_slice u_slice2 (
    .clk                (clk),
    .rst_n              (slice_rst_n[2]),
    .scan_en            (scan_en),
    .scan_in            (scan_link[1]),
    .scan_out           (scan_link[2]),
    .exe_st_valid       (exe2_st_valid & core_rst_n),
    .exe_st_sid         (exe2_st_sid),
    .exe_st_addr        (exe2_st_addr),
    .exe_st_size        (exe2_st_size),
    .exe_st_data        (exe2_st_data),
    .exe_st_ready       (slice_st_ready[2]),
    .exe_ld_valid       (exe2_ld_valid & core_rst_n),
    .exe_ld_tag         (exe2_ld_tag),
    .exe_ld_sid         (exe2_ld_sid),
    .exe_ld_addr        (exe2_ld_addr),
    .exe_ld_size        (exe2_ld_size),
    .exe_ld_ready       (slice_ld_ready[2]),
    .fwd_valid          (fwd2_valid),
    .fwd_tag            (fwd2_tag),
    .fwd_hit            (fwd2_hit),
    .fwd_data           (fwd2_data),
    .fwd_ready          (fwd2_ready),
    .fill_in_valid      (fill_valid[1]),
    .fill_in_data       (fill_data[1]),
    .fill_out_valid     (fill_valid[2]),
    .fill_out_data      (fill_data[2]),
    .sp_ld_valid        (sp_ld_valid[2]),
    .sp_ld_tag          (sp_ld_tag[2]),
    .sp_ld_sid          (sp_ld_sid[2]),
    .sp_ld_size         (sp_ld_size[2]),
    .sp_st_valid        (sp_st_valid[2]),
    .sp_st_sid          (sp_st_sid[2]),
    .sp_cmt_valid       (sp_cmt_valid[2]),
    .sp_cmt_sid         (sp_cmt_sid[2]),
    .sp_flush_valid     (sp_flush_valid[2]),
    .sp_flush_tag       (sp_flush_tag[2]),
    .sp_flush_sid_valid (sp_flush_sid_valid[2]),
    .sp_flush_sid       (sp_flush_sid[2]),
    .sp_vcred_count     (sp_vcred_count[2]),
    .sp_bist_mode       (sp_bist_mode[2]),
    .sp_bist_valid      (sp_bist_valid[2]),
    .sp_bist_write      (sp_bist_write[2]),
    .sp_bist_addr       (sp_bist_addr[2]),
    .sp_bist_data       (sp_bist_data[2]),
    .sp_bist_clear      (sp_bist_clear[2]),
    .sp_reinit          (sp_reinit[2]),
    .sp_wcred_count     (sp_wcred_count[2]),
    .sp_vrd_valid       (sp_vrd_valid[2]),
    .sp_vrd_tag         (sp_vrd_tag[2]),
    .sp_vrd_replay      (sp_vrd_replay[2]),
    .sp_fwd_event       (sp_fwd_event[2]),
    .sp_bist_fail       (sp_bist_fail[2]),
    .sp_idle            (sp_idle[2])
  );

  mdu_slice u_slice3 (
    .clk                (clk),
    .rst_n              (slice_rst_n[3]),
    .scan_en            (scan_en),
    .scan_in            (scan_link[2]),
    .scan_out           (scan_out),
    .exe_st_valid       (exe3_st_valid & core_rst_n),
    .exe_st_sid         (exe3_st_sid),
    .exe_st_addr        (exe3_st_addr),
    .exe_st_size        (exe3_st_size),
    .exe_st_data        (exe3_st_data),
    .exe_st_ready       (slice_st_ready[3]),
    .exe_ld_valid       (exe3_ld_valid & core_rst_n),
    .exe_ld_tag         (exe3_ld_tag),
    .exe_ld_sid         (exe3_ld_sid),
    .exe_ld_addr        (exe3_ld_addr),
    .exe_ld_size        (exe3_ld_size),
    .exe_ld_ready       (slice_ld_ready[3]),
    .fwd_valid          (fwd3_valid),
    .fwd_tag            (fwd3_tag),
    .fwd_hit            (fwd3_hit),
    .fwd_data           (fwd3_data),
    .fwd_ready          (fwd3_ready),
    .fill_in_valid      (fill_valid[2]),
    .fill_in_data       (fill_data[2]),
    .fill_out_valid     (fill_out_valid),
    .fill_out_data      (fill_out_data),
    .sp_ld_valid        (sp_ld_valid[3]),
    .sp_ld_tag          (sp_ld_tag[3]),
    .sp_ld_sid          (sp_ld_sid[3]),
    .sp_ld_size         (sp_ld_size[3]),
    .sp_st_valid        (sp_st_valid[3]),
    .sp_st_sid          (sp_st_sid[3]),
    .sp_cmt_valid       (sp_cmt_valid[3]),
    .sp_cmt_sid         (sp_cmt_sid[3]),
    .sp_flush_valid     (sp_flush_valid[3]),
    .sp_flush_tag       (sp_flush_tag[3]),
    .sp_flush_sid_valid (sp_flush_sid_valid[3]),
    .sp_flush_sid       (sp_flush_sid[3]),
    .sp_vcred_count     (sp_vcred_count[3]),
    .sp_bist_mode       (sp_bist_mode[3]),
    .sp_bist_valid      (sp_bist_valid[3]),
    .sp_bist_write      (sp_bist_write[3]),
    .sp_bist_addr       (sp_bist_addr[3]),
    .sp_bist_data       (sp_bist_data[3]),
    .sp_bist_clear      (sp_bist_clear[3]),
    .sp_reinit          (sp_reinit[3]),
    .sp_wcred_count     (sp_wcred_count[3]),
    .sp_vrd_valid       (sp_vrd_valid[3]),
    .sp_vrd_tag         (sp_vrd_tag[3]),
    .sp_vrd_replay      (sp_vrd_replay[3]),
    .sp_fwd_event       (sp_fwd_event[3]),
    .sp_bist_fail       (sp_bist_fail[3]),
    .sp_idle            (sp_idle[3])
  );

  // BIST STATUS
  assign macro_fail = {slice_fail, ssit_fail};

  // EVENTS AND IDLE
  // A group or training event accepted in this cycle already counts as busy, so a BIST start cannot slip in behind it.
  always_ff @(posedge clk) begin
    if (!core_rst_n) begin
      unit_idle <= 1'b0;
      rpl_events <= '0;
    end else begin
      unit_idle <= ~lookup_busy & ~steer_busy & ~train_busy & (&slice_idle)
                   & ~(disp_ready & (|disp_valid)) & ~(trn_valid & trn_ready);
      rpl_events <= 3'(replay_event[0]) + 3'(replay_event[1]) + 3'(replay_event[2]) + 3'(replay_event[3]);
    end
  end

  assign fwd_events = 3'(forward_event[0]) + 3'(forward_event[1]) + 3'(forward_event[2]) + 3'(forward_event[3]);

endmodule
