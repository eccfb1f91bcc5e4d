// Address check of forwarded loads against the store-address bank, with verdict credits.
module mdu_slice_check
  import mdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // CLUSTER PORT
  input  logic                 exe_ld_valid,
  output logic                 exe_ld_ready,
  input  logic [TAG_W-1:0]     exe_ld_tag,
  input  logic [SID_W-1:0]     exe_ld_sid,
  input  logic [ADDR_W-1:0]    exe_ld_addr,
  input  logic [SIZE_W-1:0]    exe_ld_size,

  // STORE IN E1
  input  logic                 e1_valid,
  input  logic [SID_W-1:0]     e1_sid,
  input  logic [ADDR_W-1:0]    e1_addr,
  input  logic [SIZE_W-1:0]    e1_size,

  // SID TABLE
  output logic [SID_IDX_W-1:0] check_index,
  input  logic [1:0]           check_state,
  input  logic                 check_wrap,
  input  logic                 check_executed,

  // SPINE
  input  logic                 flush_valid,
  input  logic [TAG_W-1:0]     flush_tag,
  input  logic [3:0]           vcred_count,
  input  logic                 reinit,
  input  logic                 bist_mode,
  input  logic                 bist_run,       // the bank on the BIST port
  output logic                 vrd_valid,
  output logic [TAG_W-1:0]     vrd_tag,
  output logic                 vrd_replay,

  // BIST
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [SID_IDX_W-1:0] bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic                 bist_fail,

  output logic                 busy
);

  // BANK ROW LAYOUT
  localparam int ROW_ADDR = 0;
  localparam int ROW_SIZE = ADDR_W;
  localparam int ROW_SID = ADDR_W + SIZE_W;

  logic                   load_accept;
  logic                   c1_valid_q;
  logic [TAG_W-1:0]       c1_tag_q;
  logic [SID_W-1:0]       c1_sid_q;
  logic [ADDR_W-1:0]      c1_addr_q;
  logic [SIZE_W-1:0]      c1_size_q;
  logic                   c1_clk;

  logic                   collide;
  logic [DATA_W-1:0]      write_row;
  // The bits of a row above the SID are written as zero and never read.
  // verilator lint_off UNUSEDSIGNAL
  logic [DATA_W-1:0]      read_row;
  // verilator lint_on UNUSEDSIGNAL
  logic                   state_executed;
  logic                   table_ok;

  logic                   c2_valid_q;
  logic [TAG_W-1:0]       c2_tag_q;
  logic [SID_W-1:0]       c2_sid_q;
  logic [ADDR_W-1:0]      c2_addr_q;
  logic [SIZE_W-1:0]      c2_size_q;
  logic                   c2_table_ok_q;
  logic                   c2_collide_q;
  logic                   c2_clk;
  logic                   c2_younger;
  logic                   c2_drop;

  logic                   address_equal;
  logic                   sid_equal;
  logic                   size_covered;
  logic                   no_replay;

  logic [VCREDIT_W-1:0]   credit_q;
  logic [VCREDIT_W-1:0]   credit_next;

  // C1 PORT REGISTER
  assign load_accept = exe_ld_valid & exe_ld_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c1_valid_q <= 1'b0;
    end else begin
      c1_valid_q <= load_accept;
    end
  end

  mdu_clock_gate u_c1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (load_accept),
    .test_enable (scan_en),
    .gated_clk   (c1_clk)
  );

  always_ff @(posedge c1_clk) begin
    c1_tag_q <= exe_ld_tag;
    c1_sid_q <= exe_ld_sid;
    c1_addr_q <= exe_ld_addr;
    c1_size_q <= exe_ld_size;
  end

  // C2 BANK READ
  // A read of the row that the store in E1 writes at the same edge is skipped and the load replays.
  // That store holds another SID with the same index, so the check would fail on the SID anyway.
  assign collide = c1_valid_q & e1_valid & (c1_sid_q[SID_IDX_W-1:0] == e1_sid[SID_IDX_W-1:0]);
  assign write_row = DATA_W'({e1_sid, e1_size, e1_addr});
  assign check_index = c1_sid_q[SID_IDX_W-1:0];

  mdu_rf_128x64 u_address_bank (
    .clk        (clk),
    .rst_n      (rst_n),
    .wen        (e1_valid),
    .waddr      (e1_sid[SID_IDX_W-1:0]),
    .wdata      (write_row),
    .ren        (c1_valid_q & ~collide),
    .raddr      (c1_sid_q[SID_IDX_W-1:0]),
    .rdata      (read_row),
    .bist_mode  (bist_run),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  assign state_executed = (check_state == SID_WRITTEN) | (check_state == SID_DONE);
  assign table_ok = check_executed & state_executed & (check_wrap == c1_sid_q[SID_W-1]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      c2_valid_q <= 1'b0;
    end else begin
      c2_valid_q <= c1_valid_q;
    end
  end

  mdu_clock_gate u_c2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (c1_valid_q),
    .test_enable (scan_en),
    .gated_clk   (c2_clk)
  );

  always_ff @(posedge c2_clk) begin
    c2_tag_q <= c1_tag_q;
    c2_sid_q <= c1_sid_q;
    c2_addr_q <= c1_addr_q;
    c2_size_q <= c1_size_q;
    c2_table_ok_q <= table_ok;
    c2_collide_q <= collide;
  end

  // C3 COMPARE
  assign address_equal = read_row[ROW_ADDR +: ADDR_W] == c2_addr_q;
  assign sid_equal = read_row[ROW_SID +: SID_W] == c2_sid_q;
  assign size_covered = c2_size_q <= read_row[ROW_SIZE +: SIZE_W];
  assign no_replay = c2_table_ok_q & ~c2_collide_q & address_equal & sid_equal & size_covered;

  mdu_slice_tag_age u_c2_age (
    .tag       (c2_tag_q),
    .reference (flush_tag),
    .younger   (c2_younger)
  );

  assign c2_drop = c2_valid_q & flush_valid & c2_younger;

  // VERDICT REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      vrd_valid <= 1'b0;
      vrd_tag <= '0;
      vrd_replay <= 1'b0;
    end else begin
      vrd_valid <= c2_valid_q & ~c2_drop;
      if (c2_valid_q) begin
        vrd_tag <= c2_tag_q;
        vrd_replay <= ~no_replay;
      end
    end
  end

  // VERDICT CREDITS
  // A verdict dropped here never reaches the top, so its credit comes back at once.
  assign credit_next = credit_q - VCREDIT_W'(load_accept) + VCREDIT_W'(vcred_count) + VCREDIT_W'(c2_drop);

  always_ff @(posedge clk) begin
    if (!rst_n || reinit) begin
      credit_q <= VCREDIT_W'(VERDICT_DEPTH);
    end else begin
      credit_q <= credit_next;
    end
  end

  a_credit_limit: assert property (@(posedge clk) disable iff (!rst_n || reinit)
    credit_next <= VCREDIT_W'(VERDICT_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      exe_ld_ready <= 1'b0;
    end else if (reinit) begin
      exe_ld_ready <= ~bist_mode;
    end else begin
      exe_ld_ready <= ~bist_mode & (credit_next != '0);
    end
  end

  assign busy = c1_valid_q | c2_valid_q;

endmodule
