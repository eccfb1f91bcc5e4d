// IEEE 1149.1 test access port with the memory BIST instructions.
module mdu_tap
  import mdu_pkg::*;
(
  input  logic        tck,
  input  logic        rst_n,            // from the reset synchronizer, asserted asynchronously
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,
  input  logic [31:0] bist_status,      // tck copy of the status word
  output logic        bist_start        // one tck cycle
);

  localparam logic [3:0] IR_CAPTURE = 4'b0001;
  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;

  typedef enum logic [3:0] {
    TEST_LOGIC_RESET = 4'hF,
    RUN_TEST_IDLE    = 4'hC,
    SELECT_DR        = 4'h7,
    CAPTURE_DR       = 4'h6,
    SHIFT_DR         = 4'h2,
    EXIT1_DR         = 4'h1,
    PAUSE_DR         = 4'h3,
    EXIT2_DR         = 4'h0,
    UPDATE_DR        = 4'h5,
    SELECT_IR        = 4'h4,
    CAPTURE_IR       = 4'hE,
    SHIFT_IR         = 4'hA,
    EXIT1_IR         = 4'h9,
    PAUSE_IR         = 4'hB,
    EXIT2_IR         = 4'h8,
    UPDATE_IR        = 4'hD
  } tap_state_t;

  tap_state_t  state;
  tap_state_t  next_state;
  logic [3:0]  ir;
  logic [3:0]  ir_shift;
  logic [31:0] dr_shift;
  logic        long_dr;
  logic        tdo_q;

  // STATE MACHINE
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: next_state = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        next_state = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       next_state = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         next_state = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         next_state = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         next_state = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         next_state = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        next_state = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       next_state = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         next_state = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         next_state = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         next_state = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         next_state = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR:        next_state = tms ? SELECT_DR : RUN_TEST_IDLE;
      default:          next_state = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= next_state;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck) begin
    if (!rst_n) begin
      ir <= IR_IDCODE;
      ir_shift <= '0;
    end else begin
      case (state)
        TEST_LOGIC_RESET: ir <= IR_IDCODE;
        CAPTURE_IR:       ir_shift <= IR_CAPTURE;
        SHIFT_IR:         ir_shift <= {tdi, ir_shift[3:1]};
        UPDATE_IR:        ir <= ir_shift;
        default:          ;
      endcase
    end
  end

  // DATA REGISTERS
  // IDCODE and MBIST_STATUS use all 32 bits of the shared shift register, the others bit 0.
  assign long_dr = (ir == IR_IDCODE) || (ir == IR_MBIST_STATUS);

  always_ff @(posedge tck) begin
    if (!rst_n) begin
      dr_shift <= '0;
      bist_start <= 1'b0;
    end else begin
      bist_start <= 1'b0;
      case (state)
        CAPTURE_DR: begin
          if (ir == IR_IDCODE) begin
            dr_shift <= IDCODE;
          end else if (ir == IR_MBIST_STATUS) begin
            dr_shift <= bist_status;
          end else begin
            dr_shift[0] <= 1'b0;
          end
        end
        SHIFT_DR: begin
          if (long_dr) begin
            dr_shift <= {tdi, dr_shift[31:1]};
          end else begin
            dr_shift[0] <= tdi;
          end
        end
        UPDATE_DR: begin
          bist_start <= (ir == IR_MBIST_CTRL) && dr_shift[0];
        end
        default: ;
      endcase
    end
  end

  // TDO ON THE FALLING EDGE
  always_ff @(negedge tck) begin
    if (!rst_n) begin
      tdo_q <= 1'b0;
    end else if (state == SHIFT_IR) begin
      tdo_q <= ir_shift[0];
    end else if (state == SHIFT_DR) begin
      tdo_q <= dr_shift[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  // tck may be stopped in a TAP reset, so the reset masks tdo without waiting for an edge.
  assign tdo = tdo_q & rst_n;

endmodule
