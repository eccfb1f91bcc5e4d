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

  // Both clocks are the same net in every use of this macro, so a write enable seen at the read edge
  // is a write at that same edge. Reading that row returns X, as the macro gives no defined result.
`ifdef MDU_MACRO_FAULTS
  // PLANTED FAULTS
  // The bench plants one fault at a time in mdu_fault_pkg. Every access goes through the package's fault
  // effects, which leave it unchanged unless the planted fault names this macro.
  integer    macro;
  reg [7:0]  write_row;
  reg [7:0]  read_row;
  reg [63:0] word;

  initial macro = mdu_fault_pkg::claim($sformatf("%m"));

  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      write_row = mdu_fault_pkg::row_of(macro, {1'b0, waddr_in});
      word = mdu_fault_pkg::write_word(macro, write_row, mem[write_row[6:0]],
                                       (mem[write_row[6:0]] & ~wmask_in) | (wdata_in & wmask_in));
      mem[write_row[6:0]] <= word;
      if (mdu_fault_pkg::couples(macro, write_row, mem[write_row[6:0]], word))
        mem[mdu_fault_pkg::planted.row][mdu_fault_pkg::planted.column] <= mdu_fault_pkg::planted.value;
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      read_row = mdu_fault_pkg::row_of(macro, {1'b0, raddr_in});
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 64'bx;
      end else begin
        rdata_out <= mdu_fault_pkg::read_word(macro, read_row, mem[read_row[6:0]]);
      end
    end
  end
`else
  // WRITE PORT
  always @(posedge wclk) begin
    if (wen_in) begin
      mem[waddr_in] <= (mem[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  // READ PORT
  always @(posedge rclk) begin
    if (ren_in) begin
      if (wen_in && waddr_in == raddr_in) begin
        rdata_out <= 64'bx;
      end else begin
        rdata_out <= mem[raddr_in];
      end
    end
  end
`endif

endmodule
