// Wakeup window of predicted loads with oldest-first select.
module mdu_slice_window
  import mdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // LOAD ALLOCATION
  input  logic                   alloc_valid,
  input  logic [TAG_W-1:0]       alloc_tag,
  input  logic [SID_W-1:0]       alloc_sid,
  input  logic [SIZE_W-1:0]      alloc_size,
  input  logic                   alloc_ready,
  input  logic                   alloc_release,

  // STORE IN E1
  input  logic                   e1_valid,
  input  logic [SID_W-1:0]       e1_sid,

  // COMMITS AND FLUSH
  input  logic [LANES-1:0]       cmt_valid,
  input  logic [LANES*SID_W-1:0] cmt_sid,
  input  logic                   flush_valid,
  input  logic [TAG_W-1:0]       flush_tag,
  input  logic                   flush_sid_valid,
  input  logic [SID_W-1:0]       flush_sid,

  // GRANT
  input  logic                   grant_enable,   // room behind the forward buffer read
  output logic                   grant_valid,
  output logic                   grant_hit,
  output logic [TAG_W-1:0]       grant_tag,
  output logic [SID_IDX_W-1:0]   grant_index,
  output logic [SIZE_W-1:0]      grant_size,

  output logic [WCREDIT_W-1:0]   credit_count,   // entries freed in the last cycle
  output logic                   busy
);

  localparam int ENTRIES = WINDOW_ENTRIES;

  // ENTRY STATE
  logic [ENTRIES-1:0]             valid_q;
  logic [ENTRIES-1:0]             ready_q;
  logic [ENTRIES-1:0]             release_q;
  wire  [ENTRIES-1:0][SID_W-1:0]  sid_q;
  wire  [ENTRIES-1:0][TAG_W-1:0]  tag_q;
  wire  [ENTRIES-1:0][SIZE_W-1:0] size_q;
  wire  [ENTRIES-1:0][ENTRIES-1:0] older;     // [i][j]: entry i is older than entry j

  logic [ENTRIES-1:0]             waiting;
  logic [ENTRIES-1:0]             wake;
  logic [ENTRIES-1:0]             commit_hit;
  logic [ENTRIES-1:0]             sid_flushed;
  logic [ENTRIES-1:0]             sid_ended;      // committed or squashed, so it will never execute
  logic [ENTRIES-1:0][SID_W-1:0]  flush_distance;
  logic [ENTRIES-1:0]             kill;
  logic [ENTRIES-1:0]             request;
  logic [ENTRIES-1:0]             grant;
  logic [ENTRIES-1:0][ENTRIES-1:0] blocked_by;
  logic [ENTRIES-1:0]             free_slot;
  logic [ENTRIES-1:0]             write;
  logic                           alloc_younger;
  logic                           alloc_kill;
  logic                           alloc_accept;
  logic                           grant_any;

  logic                           grant_hit_next;
  logic [TAG_W-1:0]               grant_tag_next;
  logic [SID_IDX_W-1:0]           grant_index_next;
  logic [SIZE_W-1:0]              grant_size_next;
  logic [WCREDIT_W-1:0]           freed;

  // FLUSH BY TAG
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_kill
    logic younger;

    mdu_slice_tag_age u_age (
      .tag       (tag_q[entry]),
      .reference (flush_tag),
      .younger   (younger)
    );

    assign kill[entry] = flush_valid & valid_q[entry] & younger;
  end

  mdu_slice_tag_age u_alloc_age (
    .tag       (alloc_tag),
    .reference (flush_tag),
    .younger   (alloc_younger)
  );

  assign alloc_kill = alloc_valid & flush_valid & alloc_younger;
  assign alloc_accept = alloc_valid & ~alloc_kill;

  // WAKEUP AND RELEASE CONDITIONS
  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      waiting[entry] = valid_q[entry] & ~ready_q[entry] & ~release_q[entry];
      wake[entry] = e1_valid & (sid_q[entry] == e1_sid);
      commit_hit[entry] = 1'b0;
      for (int lane = 0; lane < LANES; lane++) begin
        if (cmt_valid[lane] && cmt_sid[lane*SID_W +: SID_W] == sid_q[entry]) begin
          commit_hit[entry] = 1'b1;
        end
      end
      flush_distance[entry] = sid_q[entry] - flush_sid;
      sid_flushed[entry] = flush_valid & flush_sid_valid & ~flush_distance[entry][SID_W-1];
      sid_ended[entry] = commit_hit[entry] | sid_flushed[entry];
    end
  end

  // SELECT
  // The store in E1 wakes its loads into this cycle's request, so a load whose store writes the forward
  // buffer at this edge is granted at the same edge. An entry removed by the flush never requests.
  assign request = valid_q & ~kill & (ready_q | release_q | wake) & {ENTRIES{grant_enable}};

  always_comb begin
    for (int entry = 0; entry < ENTRIES; entry++) begin
      for (int other = 0; other < ENTRIES; other++) begin
        blocked_by[entry][other] = request[other] & older[other][entry];
      end
      grant[entry] = request[entry] & ~|blocked_by[entry];
    end
  end

  assign grant_any = |request;

  // GRANT FIELDS
  always_comb begin
    grant_hit_next = 1'b0;
    grant_tag_next = '0;
    grant_index_next = '0;
    grant_size_next = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      grant_hit_next = grant_hit_next | (grant[entry] & ~release_q[entry]);
      grant_tag_next = grant_tag_next | ({TAG_W{grant[entry]}} & tag_q[entry]);
      grant_index_next = grant_index_next | ({SID_IDX_W{grant[entry]}} & sid_q[entry][SID_IDX_W-1:0]);
      grant_size_next = grant_size_next | ({SIZE_W{grant[entry]}} & size_q[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid <= 1'b0;
    end else begin
      grant_valid <= grant_any;
    end
  end

  always_ff @(posedge clk) begin
    grant_hit <= grant_hit_next;
    grant_tag <= grant_tag_next;
    grant_index <= grant_index_next;
    grant_size <= grant_size_next;
  end

  // FREE ENTRY
  always_comb begin
    free_slot = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!valid_q[entry]) begin
        free_slot = '0;
        free_slot[entry] = 1'b1;
      end
    end
  end

  assign write = free_slot & {ENTRIES{alloc_accept}};

  // The top allocates only against returned credits, so a free entry always exists.
  a_entry_free: assert property (@(posedge clk) disable iff (!rst_n) alloc_accept |-> |(~valid_q));

  // ENTRY CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      ready_q <= '0;
      release_q <= '0;
    end else begin
      for (int entry = 0; entry < ENTRIES; entry++) begin
        if (write[entry]) begin
          valid_q[entry] <= 1'b1;
          ready_q[entry] <= alloc_ready;
          release_q[entry] <= alloc_release;
        end else begin
          valid_q[entry] <= valid_q[entry] & ~kill[entry] & ~grant[entry];
          ready_q[entry] <= ready_q[entry] | (waiting[entry] & wake[entry]);
          release_q[entry] <= release_q[entry] | (waiting[entry] & ~wake[entry] & sid_ended[entry]);
        end
      end
    end
  end

  // AGE MATRIX
  // Only the upper triangle is stored. A new entry is younger than every entry present.
  for (genvar row = 0; row < ENTRIES; row++) begin : g_age_row
    for (genvar column = 0; column < ENTRIES; column++) begin : g_age_column
      if (row < column) begin : g_stored
        logic older_q;

        always_ff @(posedge clk) begin
          if (!rst_n) begin
            older_q <= 1'b0;
          end else if (write[column]) begin
            older_q <= 1'b1;
          end else if (write[row]) begin
            older_q <= 1'b0;
          end
        end

        assign older[row][column] = older_q;
      end else if (row > column) begin : g_mirrored
        assign older[row][column] = ~older[column][row];
      end else begin : g_diagonal
        assign older[row][column] = 1'b0;
      end
    end
  end

  // ENTRY PAYLOAD
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_payload
    logic                payload_clk;
    logic [SID_W-1:0]    entry_sid_q;
    logic [TAG_W-1:0]    entry_tag_q;
    logic [SIZE_W-1:0]   entry_size_q;

    // The payload is also loaded for an allocation that the flush squashes, which keeps the flush
    // compare off the gate enable. The entry stays invalid then.
    mdu_clock_gate u_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (alloc_valid & free_slot[entry]),
      .test_enable (scan_en),
      .gated_clk   (payload_clk)
    );

    always_ff @(posedge payload_clk) begin
      entry_sid_q <= alloc_sid;
      entry_tag_q <= alloc_tag;
      entry_size_q <= alloc_size;
    end

    assign sid_q[entry] = entry_sid_q;
    assign tag_q[entry] = entry_tag_q;
    assign size_q[entry] = entry_size_q;
  end

  // CREDIT RETURN
  always_comb begin
    freed = WCREDIT_W'(grant_any) + WCREDIT_W'(alloc_kill);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      freed = freed + WCREDIT_W'(kill[entry]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_count <= '0;
    end else begin
      credit_count <= freed;
    end
  end

  assign busy = |valid_q;

endmodule
