// Behavioural model of the kit's 128x64 1R1W register file macro, with the ports of its Liberty view and LEF.
module fakeregfile_128x64 (
  input             rclk,
  input             ren_in,
  input      [6:0]  raddr_in,
  output reg [63:0] rdata_out,
  input             wclk,
  input             wen_in,
  input      [6:0]  waddr_in,
  input      [63:0] wdata_in,
  input      [63:0] wmask_in
);

  reg [63:0] mem [0:127];

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  // Both clocks are the same net in every use of this macro, so a write enable seen at the read edge
  // is a write at that same edge. Reading that row returns X, as the macro gives no defined result.
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 64'bx;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end

endmodule
