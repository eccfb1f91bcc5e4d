// Snapshot of a source word, held stable while its toggle crosses to the destination clock.
module mdu_snapshot_sync #(
  parameter int WIDTH = 32,
  parameter int SETTLE_CYCLES = 16      // source cycles, more than three destination cycles
) (
  input  logic             scan_en,
  input  logic             src_clk,
  input  logic             src_rst_n,
  input  logic [WIDTH-1:0] src_data,
  input  logic             dst_clk,
  input  logic             dst_rst_n,
  output logic [WIDTH-1:0] dst_data
);

  localparam int SETTLE_W = $clog2(SETTLE_CYCLES + 1);

  logic [SETTLE_W-1:0] settle_count;
  logic                settled;
  logic                load;
  logic                toggle;
  logic                toggle_synced;
  logic                ack_synced;
  logic                seen;
  logic [WIDTH-1:0]    hold;
  logic                capture;
  logic                hold_clk;
  logic                capture_clk;

  // SOURCE
  // A source reset can move the toggle while the destination is taking the held word. The
  // settle count keeps the word still until any such capture is over.
  assign settled = (settle_count == SETTLE_W'(SETTLE_CYCLES));
  assign load = settled & (toggle == ack_synced);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      settle_count <= '0;
    end else if (!settled) begin
      settle_count <= settle_count + 1'b1;
    end
  end

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      toggle <= 1'b0;
    end else if (load) begin
      toggle <= ~toggle;
    end
  end

  mdu_clock_gate u_hold_gate (
    .clk         (src_clk),
    .rst_n       (src_rst_n),
    .enable      (load),
    .test_enable (scan_en),
    .gated_clk   (hold_clk)
  );

  // The held word has no reset on purpose: clearing it in a source reset would change it under
  // a capture in flight. Its gate opens in reset, so the load enable stays on the register too.
  always_ff @(posedge hold_clk) begin
    if (load) begin
      hold <= src_data;
    end
  end

  mdu_sync u_toggle_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (toggle),
    .q     (toggle_synced)
  );

  // DESTINATION
  assign capture = toggle_synced != seen;

  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      seen <= 1'b0;
    end else begin
      seen <= toggle_synced;
    end
  end

  mdu_clock_gate u_capture_gate (
    .clk         (dst_clk),
    .rst_n       (dst_rst_n),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    if (!dst_rst_n) begin
      dst_data <= '0;
    end else begin
      dst_data <= hold;
    end
  end

  mdu_sync u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (seen),
    .q     (ack_synced)
  );

endmodule
