// Dispatch stages D4 and D5: last-store lookup, cluster choice, window credits and the steer register.
module mdu_steer
  import mdu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 test_enable,
  input  logic                                 pred_en,
  input  logic                                 flush,
  input  logic                                 reinit,

  // D3 GROUP
  input  logic [LANES-1:0]                     d3_valid,
  input  logic [LANES-1:0]                     d3_is_load,
  input  logic [LANES-1:0]                     d3_is_store,
  input  logic [LANES-1:0]                     d3_hit,
  input  logic [LANES-1:0]                     d3_confident,
  input  logic [LANES-1:0][SSID_W-1:0]         d3_ssid,
  input  logic [LANES-1:0][SID_W-1:0]          d3_sid,
  input  logic [LANES-1:0][TAG_W-1:0]          d3_tag,
  input  logic [LANES-1:0][SIZE_W-1:0]         d3_size,
  input  logic [1:0]                           d3_rotation,

  // COMMITS AS SENT ON THE SPINE
  input  logic [LANES-1:0]                     commit_valid,
  input  logic [LANES-1:0][SID_W-1:0]          commit_sid,

  // WINDOW CREDITS RETURNED BY THE SLICES
  input  logic [CLUSTERS-1:0][WCREDIT_W-1:0]   credit_return,

  // PIPELINE CONTROL
  output logic                                 pipe_go,
  output logic                                 pipe_go_next,

  // STEER PORT
  output logic [LANES-1:0]                     steer_valid,
  output logic [LANES-1:0][CLUSTER_W-1:0]      steer_cluster,
  output logic [LANES-1:0]                     steer_pred_valid,
  output logic [LANES-1:0][SID_W-1:0]          steer_pred_sid,
  output logic [LANES-1:0][TAG_W-1:0]          steer_tag,
  input  logic                                 steer_ready,

  // ALLOCATIONS FOR THE SPINE, VALID FOR ONE CYCLE
  output logic [CLUSTERS-1:0]                  load_alloc_valid,
  output logic [CLUSTERS-1:0][TAG_W-1:0]       load_alloc_tag,
  output logic [CLUSTERS-1:0][SID_W-1:0]       load_alloc_sid,
  output logic [CLUSTERS-1:0][SIZE_W-1:0]      load_alloc_size,
  output logic [LANES-1:0]                     store_alloc_valid,
  output logic [LANES-1:0][SID_W-1:0]          store_alloc_sid,

  output logic                                 busy
);

  typedef logic [LANES-1:0][LANES-1:0] lane_matrix_t;   // [younger lane][older lane]

  typedef struct packed {
    logic [LANES-1:0][CLUSTER_W-1:0] cluster;
    logic [LANES-1:0]                pred_valid;
    logic [LANES-1:0][SID_W-1:0]     pred_sid;
    logic [LANES-1:0][TAG_W-1:0]     tag;
  } steer_group_t;

  // D3 CYCLE
  logic [LANES-1:0]                    table_valid;
  logic [LANES-1:0][SID_W-1:0]         table_sid;
  logic [LANES-1:0][CLUSTER_W-1:0]     table_cluster;
  logic [LANES-1:0]                    table_committed;
  logic [LANES-1:0]                    d3_store_hit;
  lane_matrix_t                        d3_same_set;
  lane_matrix_t                        d3_older_writer;
  lane_matrix_t                        d3_youngest_writer;
  lane_matrix_t                        d3_oldest_writer;
  lane_matrix_t                        d3_prev_match;
  logic [LANES-1:0]                    d3_last_of_set;

  // D4 REGISTER
  logic                                d4_clk;
  logic [LANES-1:0]                    d4_valid;
  logic [LANES-1:0]                    d4_is_load;
  logic [LANES-1:0]                    d4_is_store;
  logic [LANES-1:0]                    d4_confident;
  logic [LANES-1:0][SSID_W-1:0]        d4_ssid;
  logic [LANES-1:0][SID_W-1:0]         d4_sid;
  logic [LANES-1:0][TAG_W-1:0]         d4_tag;
  logic [LANES-1:0][SIZE_W-1:0]        d4_size;
  logic [LANES-1:0][CLUSTER_W-1:0]     d4_rotation;
  logic [LANES-1:0]                    d4_store_hit;
  logic [LANES-1:0]                    d4_last_of_set;
  logic [LANES-1:0]                    d4_any_writer;
  lane_matrix_t                        d4_youngest_writer;
  lane_matrix_t                        d4_oldest_writer;
  lane_matrix_t                        d4_prev_match;
  logic [LANES-1:0]                    base_valid;
  logic [LANES-1:0][SID_W-1:0]         base_sid;
  logic [LANES-1:0][CLUSTER_W-1:0]     base_cluster;
  logic [LANES-1:0]                    base_committed;

  // LAST GROUP WRITES
  logic                                last_clk;
  logic [LANES-1:0]                    last_valid;
  logic [LANES-1:0][SID_W-1:0]         last_sid;
  logic [LANES-1:0][CLUSTER_W-1:0]     last_cluster;
  logic [LANES-1:0]                    last_committed;

  // D4 DECISION
  logic                                push;
  logic [CLUSTERS-1:0]                 credit_available;
  logic [LANES-1:0]                    set_valid;
  logic [LANES-1:0][SID_W-1:0]         set_sid;
  logic [LANES-1:0][CLUSTER_W-1:0]     set_cluster;
  logic [LANES-1:0]                    group_writer;
  logic [LANES-1:0]                    set_live;
  logic [LANES-1:0][SID_W-1:0]         live_sid;
  logic [LANES-1:0][CLUSTER_W-1:0]     live_cluster;
  logic [LANES-1:0][CLUSTER_W-1:0]     store_cluster;
  logic [LANES-1:0]                    load_candidate;
  logic [LANES-1:0]                    load_granted;
  logic [LANES-1:0]                    predicted;
  logic [LANES-1:0][CLUSTER_W-1:0]     chosen_cluster;
  logic [LANES-1:0]                    lfst_write;
  lane_matrix_t                        cluster_taken;
  logic [CLUSTERS-1:0][LANES-1:0]      load_for_cluster;
  steer_group_t                        new_group;

  // D5 QUEUE
  logic                                head_clk;
  logic                                skid_clk;
  logic                                head_free;
  logic [LANES-1:0]                    skid_valid;
  steer_group_t                        head;
  steer_group_t                        skid;
  logic [LANES-1:0]                    head_valid_next;
  logic [LANES-1:0]                    skid_valid_next;

  // COMMIT TRACKING
  logic                                commit_seen;
  logic                                commit_seen_next;
  logic [SID_W-1:0]                    last_commit;
  logic [SID_W-1:0]                    last_commit_next;

  // Stores commit in SID order and fewer than 128 are in flight, so a SID is committed exactly when it lies
  // in the 128 SIDs that end at the last commit.
  function automatic logic committed(input logic [SID_W-1:0] sid);
    logic [SID_W-1:0] distance;
    distance = last_commit_next - sid;
    return commit_seen_next & ~distance[SID_W-1];
  endfunction

  always_comb begin
    commit_seen_next = commit_seen | (|commit_valid);
    last_commit_next = last_commit;
    for (int slot = 0; slot < LANES; slot++)
      if (commit_valid[slot])
        last_commit_next = commit_sid[slot];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      commit_seen <= 1'b0;
      last_commit <= '0;
    end else begin
      commit_seen <= commit_seen_next;
      last_commit <= last_commit_next;
    end
  end

  // LAST-STORE TABLE
  mdu_lfst u_lfst (
    .clk           (clk),
    .rst_n         (rst_n),
    .test_enable   (test_enable),
    .clear         (flush | reinit),
    .read_ssid     (d3_ssid),
    .read_valid    (table_valid),
    .read_sid      (table_sid),
    .read_cluster  (table_cluster),
    .write_valid   (lfst_write & {LANES{push}}),
    .write_ssid    (d4_ssid),
    .write_sid     (d4_sid),
    .write_cluster (store_cluster),
    .commit_seen   (commit_seen),
    .last_commit   (last_commit)
  );

  // D3 CYCLE: SET RELATIONS INSIDE THE GROUP AND WITH THE GROUP AHEAD
  // The table read misses the writes of the group that leaves D4 at the same edge, so those are matched here
  // and taken from the last-writes register in D4.
  always_comb begin
    d3_same_set = '0;
    d3_older_writer = '0;
    d3_youngest_writer = '0;
    d3_oldest_writer = '0;
    d3_prev_match = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      d3_store_hit[lane] = d3_valid[lane] & d3_is_store[lane] & d3_hit[lane];
      table_committed[lane] = committed(table_sid[lane]);
    end

    for (int younger = 0; younger < LANES; younger++) begin
      for (int older = 0; older < younger; older++) begin
        d3_same_set[younger][older] = d3_hit[younger] & d3_hit[older] & (d3_ssid[younger] == d3_ssid[older]);
        d3_older_writer[younger][older] = d3_same_set[younger][older] & d3_store_hit[older];
      end
    end

    for (int younger = 0; younger < LANES; younger++) begin
      for (int older = 0; older < younger; older++) begin
        d3_youngest_writer[younger][older] = d3_older_writer[younger][older];
        d3_oldest_writer[younger][older] = d3_older_writer[younger][older];
        for (int between = older + 1; between < younger; between++)
          d3_youngest_writer[younger][older] &= ~d3_older_writer[younger][between];
        for (int earlier = 0; earlier < older; earlier++)
          d3_oldest_writer[younger][older] &= ~d3_older_writer[younger][earlier];
      end
    end

    for (int lane = 0; lane < LANES; lane++) begin
      d3_last_of_set[lane] = 1'b1;
      for (int younger = lane + 1; younger < LANES; younger++)
        d3_last_of_set[lane] &= ~(d3_same_set[younger][lane] & d3_store_hit[younger]);
    end

    for (int lane = 0; lane < LANES; lane++)
      for (int ahead = 0; ahead < LANES; ahead++)
        d3_prev_match[lane][ahead] = push & lfst_write[ahead] & d3_hit[lane] & (d3_ssid[lane] == d4_ssid[ahead]);
  end

  // D4 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d4_valid <= '0;
      d4_confident <= '0;
      d4_store_hit <= '0;
      d4_last_of_set <= '0;
      d4_any_writer <= '0;
      d4_youngest_writer <= '0;
      d4_oldest_writer <= '0;
      d4_prev_match <= '0;
      base_valid <= '0;
    end else if (flush || reinit) begin
      d4_valid <= '0;
      base_valid <= '0;
      d4_prev_match <= '0;
    end else if (pipe_go) begin
      d4_valid <= d3_valid;
      d4_confident <= d3_confident;
      d4_store_hit <= d3_store_hit;
      d4_last_of_set <= d3_last_of_set;
      for (int lane = 0; lane < LANES; lane++) begin
        d4_any_writer[lane] <= |d3_older_writer[lane];
        base_valid[lane] <= d3_hit[lane] & table_valid[lane] & ~table_committed[lane];
      end
      d4_youngest_writer <= d3_youngest_writer;
      d4_oldest_writer <= d3_oldest_writer;
      d4_prev_match <= d3_prev_match;
    end else begin
      base_valid <= base_valid & ~base_committed;
    end
  end

  mdu_clock_gate u_d4_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pipe_go),
    .test_enable (test_enable),
    .gated_clk   (d4_clk)
  );

  always_ff @(posedge d4_clk) begin
    d4_is_load <= d3_is_load;
    d4_is_store <= d3_is_store;
    d4_ssid <= d3_ssid;
    d4_sid <= d3_sid;
    d4_tag <= d3_tag;
    d4_size <= d3_size;
    base_sid <= table_sid;
    base_cluster <= table_cluster;
    for (int lane = 0; lane < LANES; lane++)
      d4_rotation[lane] <= CLUSTER_W'(lane) + d3_rotation;
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      base_committed[lane] = committed(base_sid[lane]);
      last_committed[lane] = committed(last_sid[lane]);
    end
  end

  // LAST-WRITES REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n || flush || reinit)
      last_valid <= '0;
    else if (push)
      last_valid <= lfst_write;
    else
      last_valid <= last_valid & ~last_committed;
  end

  mdu_clock_gate u_last_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (last_clk)
  );

  always_ff @(posedge last_clk) begin
    last_sid <= d4_sid;
    last_cluster <= store_cluster;
  end

  // WINDOW CREDITS
  mdu_window_credit u_credit (
    .clk       (clk),
    .rst_n     (rst_n),
    .reinit    (reinit),
    .take      (load_alloc_valid),
    .returned  (credit_return),
    .available (credit_available)
  );

  // D4 DECISION
  // The older-lane dependences are flattened: every store of a set in this group follows the set's cluster
  // from the table, or else the rotating cluster of the oldest such store, so no lane waits for another.
  assign push = pipe_go & (|d4_valid) & ~flush & ~reinit;

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (|d4_prev_match[lane]) begin
        set_valid[lane] = |(d4_prev_match[lane] & last_valid);
        set_sid[lane] = '0;
        set_cluster[lane] = '0;
        for (int ahead = 0; ahead < LANES; ahead++) begin
          set_sid[lane] |= {SID_W{d4_prev_match[lane][ahead]}} & last_sid[ahead];
          set_cluster[lane] |= {CLUSTER_W{d4_prev_match[lane][ahead]}} & last_cluster[ahead];
        end
      end else begin
        set_valid[lane] = base_valid[lane];
        set_sid[lane] = base_sid[lane];
        set_cluster[lane] = base_cluster[lane];
      end

      group_writer[lane] = d4_any_writer[lane] & pred_en;
      set_live[lane] = set_valid[lane] | group_writer[lane];

      live_sid[lane] = set_sid[lane];
      if (group_writer[lane]) begin
        live_sid[lane] = '0;
        for (int older = 0; older < lane; older++)
          live_sid[lane] |= {SID_W{d4_youngest_writer[lane][older]}} & d4_sid[older];
      end

      live_cluster[lane] = set_cluster[lane];
      if (!set_valid[lane]) begin
        live_cluster[lane] = '0;
        for (int older = 0; older < lane; older++)
          live_cluster[lane] |= {CLUSTER_W{d4_oldest_writer[lane][older]}} & d4_rotation[older];
      end

      store_cluster[lane] = set_live[lane] ? live_cluster[lane] : d4_rotation[lane];
      load_candidate[lane] = d4_valid[lane] & d4_is_load[lane] & d4_confident[lane] & set_live[lane] & pred_en;
      load_granted[lane] = load_candidate[lane] & credit_available[live_cluster[lane]];
      lfst_write[lane] = d4_store_hit[lane] & d4_last_of_set[lane] & pred_en;
    end

    // one predicted load per cluster and group, oldest lane first
    cluster_taken = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      for (int older = 0; older < lane; older++)
        cluster_taken[lane][older] = load_granted[older] & (live_cluster[older] == live_cluster[lane]);
      predicted[lane] = load_granted[lane] & ~(|cluster_taken[lane]);
    end

    for (int lane = 0; lane < LANES; lane++) begin
      if (d4_is_store[lane])
        chosen_cluster[lane] = store_cluster[lane];
      else if (predicted[lane])
        chosen_cluster[lane] = live_cluster[lane];
      else
        chosen_cluster[lane] = d4_rotation[lane];
      new_group.cluster[lane] = chosen_cluster[lane] & {CLUSTER_W{d4_valid[lane]}};
      new_group.pred_valid[lane] = predicted[lane];
      new_group.pred_sid[lane] = live_sid[lane] & {SID_W{predicted[lane]}};
      new_group.tag[lane] = d4_tag[lane];
    end
  end

  // SPINE ALLOCATIONS
  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++) begin
      for (int lane = 0; lane < LANES; lane++)
        load_for_cluster[cluster][lane] = predicted[lane] & (live_cluster[lane] == CLUSTER_W'(cluster));
      load_alloc_valid[cluster] = push & (|load_for_cluster[cluster]);
      load_alloc_tag[cluster] = '0;
      load_alloc_sid[cluster] = '0;
      load_alloc_size[cluster] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        load_alloc_tag[cluster] |= {TAG_W{load_for_cluster[cluster][lane]}} & d4_tag[lane];
        load_alloc_sid[cluster] |= {SID_W{load_for_cluster[cluster][lane]}} & live_sid[lane];
        load_alloc_size[cluster] |= {SIZE_W{load_for_cluster[cluster][lane]}} & d4_size[lane];
      end
    end
    for (int lane = 0; lane < LANES; lane++) begin
      store_alloc_valid[lane] = push & d4_valid[lane] & d4_is_store[lane];
      store_alloc_sid[lane] = d4_sid[lane];
    end
  end

  // D5 QUEUE
  // The steer register has a skid entry behind it. pipe_go is computed a cycle ahead from the queue
  // occupancy, so steer_ready only reaches the queue and this flop.
  assign head_free = ~(|steer_valid) | steer_ready;

  always_comb begin
    if (flush || reinit) begin
      head_valid_next = '0;
      skid_valid_next = '0;
    end else if (head_free) begin
      head_valid_next = (|skid_valid) ? skid_valid : (push ? d4_valid : '0);
      skid_valid_next = ((|skid_valid) && push) ? d4_valid : '0;
    end else begin
      head_valid_next = steer_valid;
      skid_valid_next = push ? d4_valid : skid_valid;
    end
    pipe_go_next = ~(|head_valid_next) | ~(|skid_valid_next);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      steer_valid <= '0;
      skid_valid <= '0;
      pipe_go <= 1'b0;
    end else begin
      steer_valid <= head_valid_next;
      skid_valid <= skid_valid_next;
      pipe_go <= pipe_go_next;
    end
  end

  mdu_clock_gate u_head_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (head_free),
    .test_enable (test_enable),
    .gated_clk   (head_clk)
  );

  always_ff @(posedge head_clk)
    head <= (|skid_valid) ? skid : new_group;

  mdu_clock_gate u_skid_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (push),
    .test_enable (test_enable),
    .gated_clk   (skid_clk)
  );

  always_ff @(posedge skid_clk)
    skid <= new_group;

  // IDLE FIELDS
  // The payload registers are gated and not reset, so each lane's fields are masked with its valid.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      steer_cluster[lane] = steer_valid[lane] ? head.cluster[lane] : '0;
      steer_pred_sid[lane] = steer_pred_valid[lane] ? head.pred_sid[lane] : '0;
      steer_tag[lane] = steer_valid[lane] ? head.tag[lane] : '0;
    end
  end

  assign steer_pred_valid = head.pred_valid & steer_valid;

  assign busy = (|d4_valid) | (|steer_valid) | (|skid_valid);

  skid_only_behind_head: assert property (@(posedge clk) disable iff (!rst_n) (|skid_valid) |-> (|steer_valid));

endmodule
