// March C- controller for the twelve SRAM macros, with start arbitration and the status word.
module mdu_mbist
  import mdu_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              tap_start,
  input  logic              ahb_start,
  input  logic              unit_idle,
  output logic              bist_mode,
  output logic              bist_run,       // macros on the BIST port
  output logic              bist_valid,
  output logic              bist_write,
  output logic [7:0]        bist_addr,
  output logic              bist_data,
  output logic              bist_clear,
  output logic              bist_reinit,
  input  logic [MACROS-1:0] macro_fail,
  output logic [31:0]       status
);

  // A start first lowers the functional readies and then watches unit_idle for this many
  // cycles, so that a transfer taken in the cycle of the request is seen and refused.
  localparam int CHECK_CYCLES = 8;
  // The slice macros get each operation several cycles late over the spine and compare
  // their own read data, so the fail bits are sampled only this long after the last read.
  localparam int DRAIN_CYCLES = 16;
  // After a core reset unit_idle needs the spine round trip to the slices before it is true,
  // so requests that arrive earlier wait this long instead of being refused.
  localparam int WARM_CYCLES = 16;

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    CLEAR,
    MARCH,
    DRAIN,
    FINISH
  } state_t;

  state_t            state;
  logic [4:0]        warm_count;
  logic              warm;
  logic              tap_pending;
  logic              ahb_pending;
  logic              tap_request;
  logic              ahb_request;
  logic              idle_q;
  logic              idle_held;
  logic              from_tap;
  logic [4:0]        wait_count;
  logic [2:0]        element;
  logic [7:0]        address;
  logic              second_op;
  logic              two_ops;
  logic              descending;
  logic              next_descending;
  logic              op_write;
  logic              op_data;
  logic              row_done;
  logic              busy;
  logic              done;
  logic              fail;
  logic              refused_ahb;
  logic              refused_tap;
  logic [MACROS-1:0] fail_map;

  // MARCH C- ELEMENTS
  // 0: up w0, 1: up r0 w1, 2: up r1 w0, 3: down r0 w1, 4: down r1 w0, 5: up r0
  always_comb begin
    two_ops = (element != 3'd0) && (element != 3'd5);
    descending = (element == 3'd3) || (element == 3'd4);
    next_descending = (element == 3'd2) || (element == 3'd3);
    op_write = (element == 3'd0) || second_op;
    case (element)
      3'd1, 3'd3: op_data = second_op;
      3'd2, 3'd4: op_data = ~second_op;
      default: op_data = 1'b0;
    endcase
    row_done = !two_ops || second_op;
  end

  // REQUESTS
  assign warm = (warm_count == 5'(WARM_CYCLES));
  assign tap_request = tap_start | tap_pending;
  assign ahb_request = ahb_start | ahb_pending;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      warm_count <= '0;
      tap_pending <= 1'b0;
      ahb_pending <= 1'b0;
    end else if (!warm) begin
      warm_count <= warm_count + 1'b1;
      tap_pending <= tap_request;
      ahb_pending <= ahb_request;
    end else begin
      tap_pending <= 1'b0;
      ahb_pending <= 1'b0;
    end
  end

  // CONTROL
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= IDLE;
      idle_q <= 1'b0;
      idle_held <= 1'b0;
      from_tap <= 1'b0;
      wait_count <= '0;
      element <= '0;
      address <= '0;
      second_op <= 1'b0;
      bist_mode <= 1'b0;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
      bist_reinit <= 1'b0;
      busy <= 1'b0;
      bist_run <= 1'b0;
      done <= 1'b0;
      fail <= 1'b0;
      refused_ahb <= 1'b0;
      refused_tap <= 1'b0;
      fail_map <= '0;
    end else begin
      idle_q <= unit_idle;
      bist_valid <= 1'b0;
      bist_write <= 1'b0;
      bist_addr <= '0;
      bist_data <= 1'b0;
      bist_clear <= 1'b0;
      bist_reinit <= 1'b0;

      // Requests that meet a check or a run are refused at once, and so is an AHB-Lite
      // request in the cycle of a TAP request.
      if (state == IDLE) begin
        if (warm && tap_request && ahb_request) begin
          refused_ahb <= 1'b1;
        end
      end else begin
        if (tap_start) begin
          refused_tap <= 1'b1;
        end
        if (ahb_start) begin
          refused_ahb <= 1'b1;
        end
      end

      case (state)
        IDLE: begin
          if (warm && (tap_request || ahb_request)) begin
            state <= CHECK;
            bist_mode <= 1'b1;
            from_tap <= tap_request;
            idle_held <= idle_q;
            wait_count <= '0;
          end
        end

        CHECK: begin
          idle_held <= idle_held & idle_q;
          wait_count <= wait_count + 1'b1;
          if (wait_count == 5'(CHECK_CYCLES - 1)) begin
            if (idle_held && idle_q) begin
              state <= CLEAR;
              busy <= 1'b1;
              bist_run <= 1'b1;
              fail <= 1'b0;
              fail_map <= '0;
              bist_clear <= 1'b1;
              if (from_tap) begin
                refused_tap <= 1'b0;
              end else begin
                refused_ahb <= 1'b0;
              end
            end else begin
              state <= IDLE;
              bist_mode <= 1'b0;
              if (from_tap) begin
                refused_tap <= 1'b1;
              end else begin
                refused_ahb <= 1'b1;
              end
            end
          end
        end

        CLEAR: begin
          state <= MARCH;
          element <= '0;
          address <= '0;
          second_op <= 1'b0;
        end

        MARCH: begin
          bist_valid <= 1'b1;
          bist_write <= op_write;
          bist_addr <= address;
          bist_data <= op_data;
          if (!row_done) begin
            second_op <= 1'b1;
          end else begin
            second_op <= 1'b0;
            if (address == (descending ? 8'd0 : 8'd255)) begin
              if (element == 3'd5) begin
                state <= DRAIN;
                wait_count <= '0;
              end else begin
                element <= element + 1'b1;
                address <= next_descending ? 8'd255 : 8'd0;
              end
            end else if (descending) begin
              address <= address - 1'b1;
            end else begin
              address <= address + 1'b1;
            end
          end
        end

        DRAIN: begin
          wait_count <= wait_count + 1'b1;
          if (wait_count == 5'(DRAIN_CYCLES - 1)) begin
            state <= FINISH;
            bist_reinit <= 1'b1;
          end
        end

        FINISH: begin
          state <= IDLE;
          bist_mode <= 1'b0;
          busy <= 1'b0;
          bist_run <= 1'b0;
          done <= 1'b1;
          fail <= |macro_fail;
          fail_map <= macro_fail;
        end

        default: begin
          state <= IDLE;
          bist_mode <= 1'b0;
          bist_run <= 1'b0;
        end
      endcase
    end
  end

  // STATUS WORD
  assign status = {4'b0, fail_map, 11'b0, refused_tap, refused_ahb, fail, done, busy};

endmodule
