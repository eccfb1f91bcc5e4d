// Four copies of the store-set ID table with the row-valid vector and port arbitration.
module mdu_ssit
  import mdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reinit,

  // LOOKUP PORTS, ONE COPY PER LANE
  input  logic [LANES-1:0]       lookup_read,
  input  logic [LANES-1:0][7:0]  lookup_row,
  output logic                   lookup_blocked,
  output logic [LANES-1:0]       row_valid,
  output logic [LANES-1:0][63:0] row_data,

  // TRAINING PORT
  input  logic                   train_read,
  input  logic [7:0]             train_load_row,
  input  logic [7:0]             train_store_row,
  input  logic                   train_write,
  input  logic                   train_owns_port,
  input  logic [7:0]             train_write_row,
  input  logic [63:0]            train_write_data,

  // BIST
  input  logic                   bist_mode,
  input  logic                   bist_valid,
  input  logic                   bist_write,
  input  logic [7:0]             bist_addr,
  input  logic                   bist_data,
  input  logic                   bist_clear,
  output logic [LANES-1:0]       bist_fail
);

  logic [SSIT_ROWS-1:0]    written;
  logic [LANES-1:0]        copy_ce;
  logic [LANES-1:0][7:0]   copy_addr;
  logic [LANES-1:0][7:0]   read_row;

  assign lookup_blocked = train_read | train_owns_port | bist_mode;

  // PORT SELECT
  // The training read takes the load row from copy 0 and the store row from copy 1.
  always_comb begin
    for (int copy = 0; copy < LANES; copy++)
      read_row[copy] = lookup_row[copy];
    if (train_read) begin
      read_row[0] = train_load_row;
      read_row[1] = train_store_row;
    end
    for (int copy = 0; copy < LANES; copy++) begin
      copy_ce[copy] = lookup_read[copy] | train_write | (train_read & (copy < 2));
      copy_addr[copy] = train_owns_port ? train_write_row : read_row[copy];
    end
  end

  // COPIES
  for (genvar copy = 0; copy < LANES; copy++) begin : g_copy
    mdu_sram_256x64 u_sram (
      .clk        (clk),
      .rst_n      (rst_n),
      .ce         (copy_ce[copy]),
      .we         (train_write),
      .addr       (copy_addr[copy]),
      .wdata      (train_write_data),
      .rdata      (row_data[copy]),
      .bist_mode  (bist_mode),
      .bist_valid (bist_valid),
      .bist_write (bist_write),
      .bist_addr  (bist_addr),
      .bist_data  (bist_data),
      .bist_clear (bist_clear),
      .bist_fail  (bist_fail[copy])
    );
  end

  // ROW-VALID VECTOR
  always_ff @(posedge clk) begin
    if (!rst_n || reinit)
      written <= '0;
    else if (train_write)
      written[train_write_row] <= 1'b1;
  end

  always_comb begin
    for (int copy = 0; copy < LANES; copy++)
      row_valid[copy] = written[read_row[copy]];
  end

endmodule
