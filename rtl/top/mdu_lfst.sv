// Last-store table: for each store set, the SID and cluster of its youngest dispatched store.
module mdu_lfst
  import mdu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,
  input  logic                              clear,

  // READ PORTS
  input  logic [LANES-1:0][SSID_W-1:0]      read_ssid,
  output logic [LANES-1:0]                  read_valid,
  output logic [LANES-1:0][SID_W-1:0]       read_sid,
  output logic [LANES-1:0][CLUSTER_W-1:0]   read_cluster,

  // WRITE PORTS, AT MOST ONE PER ENTRY
  input  logic [LANES-1:0]                  write_valid,
  input  logic [LANES-1:0][SSID_W-1:0]      write_ssid,
  input  logic [LANES-1:0][SID_W-1:0]       write_sid,
  input  logic [LANES-1:0][CLUSTER_W-1:0]   write_cluster,

  // LAST COMMITTED SID
  input  logic                              commit_seen,
  input  logic [SID_W-1:0]                  last_commit
);

  localparam int ENTRIES = 1 << SSID_W;
  localparam int SCRUB_WAYS = 8;
  localparam int SCRUB_GROUPS = ENTRIES / SCRUB_WAYS;

  logic [ENTRIES-1:0]                  entry_valid;
  logic [ENTRIES-1:0][SID_W-1:0]       entry_sid;
  logic [ENTRIES-1:0][CLUSTER_W-1:0]   entry_cluster;
  logic [ENTRIES-1:0][LANES-1:0]       entry_write;
  logic [ENTRIES-1:0]                  entry_scrubbed;
  logic [$clog2(SCRUB_GROUPS)-1:0]     scrub_group;
  logic [SCRUB_WAYS-1:0][SID_W-1:0]    scrub_distance;
  logic [SCRUB_WAYS-1:0]               scrub_committed;
  logic [ENTRIES-1:0]                  entry_clk;
  logic [ENTRIES-1:0][SID_W-1:0]       entry_sid_in;
  logic [ENTRIES-1:0][CLUSTER_W-1:0]   entry_cluster_in;

  // DECODE
  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      for (int lane = 0; lane < LANES; lane++)
        entry_write[index][lane] = write_valid[lane] & (write_ssid[lane] == SSID_W'(index));
      entry_sid_in[index] = '0;
      entry_cluster_in[index] = '0;
      for (int lane = 0; lane < LANES; lane++) begin
        entry_sid_in[index] |= {SID_W{entry_write[index][lane]}} & write_sid[lane];
        entry_cluster_in[index] |= {CLUSTER_W{entry_write[index][lane]}} & write_cluster[lane];
      end
    end
  end

  // SCRUBBER
  // Reads judge an entry against the last committed SID, which is exact only while its store is among the
  // last 128 to commit. Eight entries a cycle are checked and cleared, so every entry is seen within 16
  // cycles, well before four commits a cycle can carry a committed SID out of that window.
  always_comb begin
    for (int way = 0; way < SCRUB_WAYS; way++) begin
      scrub_distance[way] = last_commit - entry_sid[{scrub_group, 3'(way)}];
      scrub_committed[way] = commit_seen & ~scrub_distance[way][SID_W-1];
    end
    for (int index = 0; index < ENTRIES; index++)
      entry_scrubbed[index] = (int'(scrub_group) == index / SCRUB_WAYS) & scrub_committed[index % SCRUB_WAYS];
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      scrub_group <= '0;
    else
      scrub_group <= scrub_group + 1'b1;
  end

  // VALID BITS
  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      entry_valid <= '0;
    end else begin
      for (int index = 0; index < ENTRIES; index++) begin
        if (|entry_write[index])
          entry_valid[index] <= 1'b1;
        else if (entry_scrubbed[index])
          entry_valid[index] <= 1'b0;
      end
    end
  end

  // ENTRY CONTENTS
  for (genvar index = 0; index < ENTRIES; index++) begin : g_entry
    mdu_clock_gate u_entry_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (|entry_write[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    logic [SID_W-1:0]     sid;
    logic [CLUSTER_W-1:0] cluster;

    always_ff @(posedge entry_clk[index]) begin
      sid <= entry_sid_in[index];
      cluster <= entry_cluster_in[index];
    end

    assign entry_sid[index] = sid;
    assign entry_cluster[index] = cluster;
  end

  // READ PORTS
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      read_valid[lane] = entry_valid[read_ssid[lane]];
      read_sid[lane] = entry_sid[read_ssid[lane]];
      read_cluster[lane] = entry_cluster[read_ssid[lane]];
    end
  end

endmodule
