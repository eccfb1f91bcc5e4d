// Verdict FIFO of one cluster, with flush drops and credit return to its slice.
module mdu_verdict_fifo
  import mdu_pkg::*;
(
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic                         test_enable,

  // FROM THE SPINE-IN REGISTER
  input  logic                         in_valid,
  input  logic [TAG_W-1:0]             in_tag,
  input  logic                         in_replay,

  // FLUSHES OF THE LAST THREE CYCLES, [0] REGISTERED AT THE LAST EDGE
  input  logic [2:0]                   flush_valid,
  input  logic [2:0][TAG_W-1:0]        flush_tag,

  // REPLAY PORT
  output logic                         rpl_valid,
  output logic [TAG_W-1:0]             rpl_tag,
  output logic                         rpl_replay,
  input  logic                         rpl_ready,

  output logic [VCREDIT_W-1:0]         credit_count,
  output logic                         replay_event
);

  localparam int SLOTS = VERDICT_DEPTH - 1;       // the replay register holds the last one
  localparam int PTR_W = $clog2(SLOTS);

  logic [SLOTS-1:0]              slot_live;
  logic [SLOTS-1:0][TAG_W-1:0]   slot_tag;
  logic [SLOTS-1:0]              slot_replay;
  logic [SLOTS-1:0]              slot_clk;
  logic [SLOTS-1:0]              slot_squashed;
  logic [PTR_W-1:0]              read_ptr;
  logic [PTR_W-1:0]              write_ptr;
  logic [PTR_W:0]                count;
  logic                          out_clk;

  logic                          out_squashed;
  logic                          head_live;
  logic                          head_squashed;
  logic [TAG_W-1:0]              head_tag;
  logic                          head_replay;
  logic                          out_leave;
  logic                          out_free;
  logic                          head_present;
  logic                          head_dead;
  logic                          drop_head;
  logic                          move_head;
  logic                          in_dead;
  logic                          in_ok;
  logic                          bypass;
  logic                          push;
  logic                          pop;

  function automatic logic younger(input logic [TAG_W-1:0] tag, input logic [TAG_W-1:0] than);
    if (tag[TAG_W-1] == than[TAG_W-1])
      return tag[TAG_W-2:0] > than[TAG_W-2:0];
    else
      return tag[TAG_W-2:0] < than[TAG_W-2:0];
  endfunction

  function automatic logic [PTR_W-1:0] advance(input logic [PTR_W-1:0] ptr);
    return (ptr == PTR_W'(SLOTS - 1)) ? '0 : ptr + 1'b1;
  endfunction

  // FLUSH MATCHES
  // Verdicts in the FIFO are checked against the newest flush only. The spine-in register is checked
  // against the last three, because the slice drops squashed verdicts two edges after the top sees the flush.
  always_comb begin
    out_squashed = rpl_valid & flush_valid[0] & younger(rpl_tag, flush_tag[0]);
    for (int slot = 0; slot < SLOTS; slot++)
      slot_squashed[slot] = flush_valid[0] & younger(slot_tag[slot], flush_tag[0]);
    in_dead = 1'b0;
    for (int age = 0; age < 3; age++)
      in_dead |= in_valid & flush_valid[age] & younger(in_tag, flush_tag[age]);
  end

  // HEAD SELECT
  // Read through a decoder, because SLOTS is not a power of two.
  always_comb begin
    head_live = 1'b0;
    head_squashed = 1'b0;
    head_tag = '0;
    head_replay = 1'b0;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (read_ptr == PTR_W'(slot)) begin
        head_live = slot_live[slot];
        head_squashed = slot_squashed[slot];
        head_tag = slot_tag[slot];
        head_replay = slot_replay[slot];
      end
    end
  end

  // MOVES
  assign out_leave = rpl_valid & (rpl_ready | out_squashed);
  assign out_free = ~rpl_valid | out_leave;
  assign head_present = count != '0;
  assign head_dead = ~head_live | head_squashed;
  assign drop_head = head_present & head_dead;
  assign move_head = head_present & ~head_dead & out_free;
  assign pop = drop_head | move_head;
  assign in_ok = in_valid & ~in_dead;
  assign bypass = in_ok & ~head_present & out_free;
  assign push = in_ok & ~bypass;

  assign credit_count = VCREDIT_W'(out_leave) + VCREDIT_W'(drop_head) + VCREDIT_W'(in_dead);
  assign replay_event = rpl_valid & rpl_ready & rpl_replay;

  // STORAGE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ptr <= '0;
      write_ptr <= '0;
      count <= '0;
      slot_live <= '0;
    end else begin
      if (pop)
        read_ptr <= advance(read_ptr);
      if (push)
        write_ptr <= advance(write_ptr);
      if (push && !pop)
        count <= count + 1'b1;
      else if (pop && !push)
        count <= count - 1'b1;
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (push && write_ptr == PTR_W'(slot))
          slot_live[slot] <= 1'b1;
        else if (slot_squashed[slot])
          slot_live[slot] <= 1'b0;
      end
    end
  end

  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot
    mdu_clock_gate u_slot_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (push & (write_ptr == PTR_W'(slot))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[slot])
    );

    logic [TAG_W-1:0] tag;
    logic             replay;

    always_ff @(posedge slot_clk[slot]) begin
      tag <= in_tag;
      replay <= in_replay;
    end

    assign slot_tag[slot] = tag;
    assign slot_replay[slot] = replay;
  end

  // REPLAY REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n)
      rpl_valid <= 1'b0;
    else
      rpl_valid <= move_head | bypass | (rpl_valid & ~out_leave);
  end

  mdu_clock_gate u_out_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (out_free),
    .test_enable (test_enable),
    .gated_clk   (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (move_head) begin
      rpl_tag <= head_tag;
      rpl_replay <= head_replay;
    end else begin
      rpl_tag <= in_tag;
      rpl_replay <= in_replay;
    end
  end

  no_overflow: assert property (@(posedge clk) disable iff (!rst_n) !(push && !pop && count == (PTR_W + 1)'(SLOTS)));

endmodule
