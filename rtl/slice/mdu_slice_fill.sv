// One flop stage of the fill bus.
module mdu_slice_fill
  import mdu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,
  input  logic              fill_in_valid,
  input  logic [FILL_W-1:0] fill_in_data,
  output logic              fill_out_valid,
  output logic [FILL_W-1:0] fill_out_data
);

  logic data_clk;

  // VALID ON THE FREE CLOCK
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fill_out_valid <= 1'b0;
    end else begin
      fill_out_valid <= fill_in_valid;
    end
  end

  // DATA BEHIND THE GATE
  mdu_clock_gate u_data_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (fill_in_valid),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  always_ff @(posedge data_clk) begin
    fill_out_data <= fill_in_data;
  end

endmodule
