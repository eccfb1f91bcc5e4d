// Behavioural model of the kit's 256x64 single-port SRAM.
module fakeram_256x64 (
  rd_out,
  addr_in,
  we_in,
  wd_in,
  clk,
  ce_in
);

  output reg [63:0] rd_out;
  input      [7:0]  addr_in;
  input             we_in;
  input      [63:0] wd_in;
  input             clk;
  input             ce_in;

  reg [63:0] mem [0:255];

  // A write replaces the whole row, as the macro does, where the kit's own model ORs it in. A read in the
  // same cycle returns the old row, and rd_out holds while ce_in is low.
`ifdef MDU_MACRO_FAULTS
  // PLANTED FAULTS
  // The bench plants one fault at a time in mdu_fault_pkg. Every access goes through the package's fault
  // effects, which leave it unchanged unless the planted fault names this macro.
  integer    macro;
  reg [7:0]  row;
  reg [63:0] word;

  initial macro = mdu_fault_pkg::claim($sformatf("%m"));

  always @(posedge clk) begin
    if (ce_in) begin
      row = mdu_fault_pkg::row_of(macro, addr_in);
      rd_out <= mdu_fault_pkg::read_word(macro, row, mem[row]);
      if (we_in) begin
        word = mdu_fault_pkg::write_word(macro, row, mem[row], wd_in);
        mem[row] <= word;
        if (mdu_fault_pkg::couples(macro, row, mem[row], word))
          mem[mdu_fault_pkg::planted.row][mdu_fault_pkg::planted.column] <= mdu_fault_pkg::planted.value;
      end
    end
  end
`else
  always @(posedge clk) begin
    if (ce_in) begin
      rd_out <= mem[addr_in];
      if (we_in)
        mem[addr_in] <= wd_in;
    end
  end
`endif

endmodule
