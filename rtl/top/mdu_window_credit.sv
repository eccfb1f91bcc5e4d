// Window credit counters, one per cluster, taken by predicted loads and returned by the slices.
module mdu_window_credit
  import mdu_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 reinit,
  input  logic [CLUSTERS-1:0]                  take,
  input  logic [CLUSTERS-1:0][WCREDIT_W-1:0]   returned,
  output logic [CLUSTERS-1:0]                  available
);

  logic [CLUSTERS-1:0][WCREDIT_W-1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n || reinit) begin
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        count[cluster] <= WCREDIT_W'(WINDOW_ENTRIES);
    end else begin
      for (int cluster = 0; cluster < CLUSTERS; cluster++)
        count[cluster] <= count[cluster] - WCREDIT_W'(take[cluster]) + returned[cluster];
    end
  end

  always_comb begin
    for (int cluster = 0; cluster < CLUSTERS; cluster++)
      available[cluster] = count[cluster] != '0;
  end

  for (genvar cluster = 0; cluster < CLUSTERS; cluster++) begin : g_check
    credit_bounds: assert property (@(posedge clk) disable iff (!rst_n)
      (count[cluster] <= WCREDIT_W'(WINDOW_ENTRIES)) && !(take[cluster] && count[cluster] == '0));
  end

endmodule
