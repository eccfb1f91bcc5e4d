// SID state table with its lookups for a new window entry and for the address check.
module mdu_slice_sid_table
  import mdu_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   reinit,

  // SPINE WORD
  input  logic [LANES-1:0]       st_valid,
  input  logic [LANES*SID_W-1:0] st_sid,
  input  logic [LANES-1:0]       cmt_valid,
  input  logic [LANES*SID_W-1:0] cmt_sid,
  input  logic                   flush_valid,
  input  logic                   flush_sid_valid,
  input  logic [SID_W-1:0]       flush_sid,

  // STORE EXECUTION
  input  logic                   e1_valid,
  input  logic [SID_IDX_W-1:0]   e1_index,

  // NEW WINDOW ENTRY
  input  logic [SID_W-1:0]       ld_sid,
  output logic                   ld_ready,       // forward with data
  output logic                   ld_release,     // release without data

  // ADDRESS CHECK
  input  logic [SID_IDX_W-1:0]   check_index,
  output logic [1:0]             check_state,
  output logic                   check_wrap,
  output logic                   check_executed, // row written since reset or the end of BIST

  output logic                   busy            // some SID allocated or written
);

  logic [SIDS-1:0][1:0]  state_q;
  logic [SIDS-1:0]       wrap_q;
  logic [SIDS-1:0]       executed_q;
  logic [SID_W-1:0]      youngest_q;
  logic [SID_W-1:0]      youngest;
  logic                  flush_range_valid;
  logic                  flush_wraps;
  logic [SID_W-1:0]      flush_span;
  logic [SIDS-1:0][1:0]  state_next;
  logic [SIDS-1:0]       wrap_next;
  logic [SIDS-1:0]       executed_next;
  logic [SIDS-1:0]       busy_bits;
  logic [SIDS-1:0]       at_or_above_flush;
  logic [SIDS-1:0]       at_or_below_youngest;
  logic [SIDS-1:0]       in_flush;

  logic [1:0]            ld_state;
  logic                  ld_wrap;
  logic                  ld_same_wrap;
  logic                  ld_waiting;
  logic                  ld_committing;
  logic                  ld_flushed;
  logic [SID_W-1:0]      ld_flush_distance;

  // YOUNGEST ALLOCATED SID
  always_comb begin
    youngest = youngest_q;
    for (int lane = 0; lane < LANES; lane++) begin
      if (st_valid[lane]) begin
        youngest = st_sid[lane*SID_W +: SID_W];
      end
    end
  end

  // FLUSH RANGE
  // The range runs from flush_sid to the youngest SID allocated so far, this word included. It is empty
  // when flush_sid is younger than that SID, which happens when no squashed store was allocated yet.
  assign flush_span = youngest - flush_sid;
  assign flush_range_valid = flush_valid & flush_sid_valid & ~flush_span[SID_W-1];
  assign flush_wraps = flush_sid[SID_IDX_W-1:0] > youngest[SID_IDX_W-1:0];

  always_comb begin
    for (int index = 0; index < SIDS; index++) begin
      at_or_above_flush[index] = SID_IDX_W'(index) >= flush_sid[SID_IDX_W-1:0];
      at_or_below_youngest[index] = SID_IDX_W'(index) <= youngest[SID_IDX_W-1:0];
    end
  end

  assign in_flush = flush_wraps ? (at_or_above_flush | at_or_below_youngest)
                                : (at_or_above_flush & at_or_below_youngest);

  // NEXT STATE PER SID
  // Store allocations in lane order, then the store in E1, then commits, then the flush.
  always_comb begin
    for (int index = 0; index < SIDS; index++) begin
      state_next[index] = state_q[index];
      wrap_next[index] = wrap_q[index];
      executed_next[index] = executed_q[index];

      for (int lane = 0; lane < LANES; lane++) begin
        if (st_valid[lane] && st_sid[lane*SID_W +: SID_IDX_W] == SID_IDX_W'(index)) begin
          state_next[index] = SID_ALLOCATED;
          wrap_next[index] = st_sid[lane*SID_W + SID_IDX_W];
        end
      end

      if (e1_valid && e1_index == SID_IDX_W'(index)) begin
        executed_next[index] = 1'b1;
        if (state_next[index] == SID_ALLOCATED) begin
          state_next[index] = SID_WRITTEN;
        end
      end

      for (int lane = 0; lane < LANES; lane++) begin
        if (cmt_valid[lane] && cmt_sid[lane*SID_W +: SID_IDX_W] == SID_IDX_W'(index)) begin
          state_next[index] = SID_DONE;
        end
      end

      if (flush_range_valid && in_flush[index]) begin
        state_next[index] = SID_DONE;
      end
    end
  end

  // TABLE REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n || reinit) begin
      state_q <= '0;
      wrap_q <= '0;
      executed_q <= '0;
      youngest_q <= '1;
    end else begin
      state_q <= state_next;
      wrap_q <= wrap_next;
      executed_q <= executed_next;
      youngest_q <= youngest;
    end
  end

  // NEW ENTRY LOOKUP
  // The entry sees this word's store allocations and the store in E1, as the table will after this edge.
  // A commit or flush of its SID in the same word releases a waiting entry, and never a ready one.
  always_comb begin
    ld_state = state_q[ld_sid[SID_IDX_W-1:0]];
    ld_wrap = wrap_q[ld_sid[SID_IDX_W-1:0]];
    for (int lane = 0; lane < LANES; lane++) begin
      if (st_valid[lane] && st_sid[lane*SID_W +: SID_IDX_W] == ld_sid[SID_IDX_W-1:0]) begin
        ld_state = SID_ALLOCATED;
        ld_wrap = st_sid[lane*SID_W + SID_IDX_W];
      end
    end
    if (e1_valid && e1_index == ld_sid[SID_IDX_W-1:0] && ld_state == SID_ALLOCATED) begin
      ld_state = SID_WRITTEN;
    end
  end

  always_comb begin
    ld_committing = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (cmt_valid[lane] && cmt_sid[lane*SID_W +: SID_W] == ld_sid) begin
        ld_committing = 1'b1;
      end
    end
  end

  assign ld_flush_distance = ld_sid - flush_sid;
  assign ld_flushed = flush_valid & flush_sid_valid & ~ld_flush_distance[SID_W-1];
  assign ld_same_wrap = ld_wrap == ld_sid[SID_W-1];
  assign ld_ready = ld_same_wrap & (ld_state == SID_WRITTEN);
  assign ld_waiting = ld_same_wrap & (ld_state == SID_ALLOCATED) & ~ld_committing & ~ld_flushed;
  assign ld_release = ~ld_ready & ~ld_waiting;

  // CHECK LOOKUP
  assign check_state = state_q[check_index];
  assign check_wrap = wrap_q[check_index];
  assign check_executed = executed_q[check_index];

  // IDLE
  always_comb begin
    for (int index = 0; index < SIDS; index++) begin
      busy_bits[index] = state_q[index] != SID_DONE;
    end
  end

  assign busy = |busy_bits;

endmodule
