// Four-phase request and acknowledge that carries a pulse to another clock.
module mdu_handshake_sync (
  input  logic src_clk,
  input  logic src_rst_n,       // from a reset synchronizer, asserted asynchronously
  input  logic src_pulse,
  input  logic dst_clk,
  input  logic dst_rst_n,
  output logic dst_pulse
);

  logic request_level;
  logic request_pending;
  logic request_out;
  logic request_synced;
  logic ack_level;
  logic ack_synced;
  logic launch;

  // SOURCE
  assign launch = ~request_level & ~ack_synced & (request_pending | src_pulse);

  always_ff @(posedge src_clk) begin
    if (!src_rst_n) begin
      request_level <= 1'b0;
      request_pending <= 1'b0;
    end else begin
      if (launch) begin
        request_level <= 1'b1;
      end else if (ack_synced) begin
        request_level <= 1'b0;
      end

      if (launch) begin
        request_pending <= 1'b0;
      end else if (src_pulse) begin
        request_pending <= 1'b1;
      end
    end
  end

  // The source reset masks the request as soon as it asserts, because the source clock
  // may be stopped and its flops may hold any value until it runs.
  assign request_out = request_level & src_rst_n;

  mdu_sync u_request_sync (
    .clk   (dst_clk),
    .rst_n (dst_rst_n),
    .d     (request_out),
    .q     (request_synced)
  );

  // DESTINATION
  always_ff @(posedge dst_clk) begin
    if (!dst_rst_n) begin
      ack_level <= 1'b0;
    end else begin
      ack_level <= request_synced;
    end
  end

  assign dst_pulse = request_synced & ~ack_level;

  mdu_sync u_ack_sync (
    .clk   (src_clk),
    .rst_n (src_rst_n),
    .d     (ack_level),
    .q     (ack_synced)
  );

endmodule
