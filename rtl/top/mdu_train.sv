// Training queue and read-modify-write sequencer for the store-set table.
module mdu_train
  import mdu_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,
  input  logic                    bist_mode,
  input  logic                    bist_run,

  // TRAINING PORT
  input  logic                    trn_valid,
  input  logic                    trn_kind,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [PC_W-1:0]         trn_load_pc,      // only bits 27:2 are hashed
  input  logic [PC_W-1:0]         trn_store_pc,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic                    trn_ready,

  // TABLE PORT
  output logic                    train_read,
  output logic [7:0]              train_load_row,
  output logic [7:0]              train_store_row,
  output logic                    train_write,
  output logic                    train_owns_port,
  output logic [7:0]              train_write_row,
  output logic [63:0]             train_write_data,
  input  logic                    load_row_valid,
  input  logic                    store_row_valid,
  input  logic [63:0]             load_row_data,
  input  logic [63:0]             store_row_data,

  output logic                    violation_event,
  output logic                    busy
);

  localparam int DEPTH = 4;

  typedef struct packed {
    logic                    kind;
    logic [SSIT_INDEX_W-1:0] load_index;
    logic [SSIT_TAG_W-1:0]   load_tag;
    logic [SSIT_INDEX_W-1:0] store_index;
    logic [SSIT_TAG_W-1:0]   store_tag;
  } event_t;

  typedef enum logic [2:0] {
    IDLE,
    READ,
    CAPTURE,
    WRITE_LOAD,
    WRITE_STORE
  } phase_t;

  event_t [DEPTH-1:0] queue;
  event_t             incoming;
  event_t             head;
  event_t             current;
  logic               event_clk;
  logic [1:0]         head_ptr;
  logic [1:0]         tail_ptr;
  logic [2:0]         count;
  logic [2:0]         count_next;
  logic               trn_ready_q;
  logic               push;
  logic               pop;
  logic [DEPTH-1:0]   slot_clk;

  phase_t             phase;
  phase_t             phase_next;
  logic               load_rv_q;
  logic               store_rv_q;
  logic               load_capture_clk;
  logic               store_capture_clk;
  logic [63:0]        load_row_q;
  logic [63:0]        store_row_q;
  logic [SSID_W-1:0]  next_ssid;

  logic [63:0]        load_row_in;
  logic [63:0]        store_row_in;
  logic [15:0]        load_field;
  logic [15:2]        store_field;
  logic               load_hit;
  logic               store_hit;
  logic [SSID_W-1:0]  set_id;
  logic               take_new_set;
  logic               load_hit_q;
  logic [1:0]         load_confidence_q;
  logic [SSID_W-1:0]  set_id_q;
  logic               take_new_set_q;
  logic               same_row;
  logic [15:0]        load_field_new;
  logic [15:0]        store_field_new;
  logic [63:0]        load_row_new;
  logic [63:0]        store_row_new;
  logic               write_load;
  logic               write_store;
  logic               writing_store;

  // QUEUE
  assign trn_ready = trn_ready_q & ~bist_mode;
  assign push = trn_valid & trn_ready;
  assign count_next = count + {2'd0, push} - {2'd0, pop};

  always_comb begin
    incoming.kind = trn_kind;
    incoming.load_index = trn_load_pc[11:2] ^ trn_load_pc[21:12];
    incoming.load_tag = trn_load_pc[27:22];
    incoming.store_index = trn_store_pc[11:2] ^ trn_store_pc[21:12];
    incoming.store_tag = trn_store_pc[27:22];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      head_ptr <= 2'd0;
      tail_ptr <= 2'd0;
      count <= 3'd0;
      trn_ready_q <= 1'b0;
      violation_event <= 1'b0;
    end else begin
      if (push)
        tail_ptr <= tail_ptr + 2'd1;
      if (pop)
        head_ptr <= head_ptr + 2'd1;
      count <= count_next;
      trn_ready_q <= count_next < 3'(DEPTH);
      violation_event <= push & (trn_kind == TRAIN_VIOLATION);
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_slot
    mdu_clock_gate u_slot_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (push & (tail_ptr == 2'(slot))),
      .test_enable (test_enable),
      .gated_clk   (slot_clk[slot])
    );

    event_t stored;

    always_ff @(posedge slot_clk[slot])
      stored <= incoming;

    assign queue[slot] = stored;
  end

  assign head = queue[head_ptr];

  // SEQUENCER
  // The oldest event leaves the queue into its own register, then one cycle reads both rows, the next
  // captures them, and one cycle per row writes all four copies.
  // Queued events keep draining through a start check, which refuses the start if any is left.
  assign pop = (phase == IDLE) & (count != 3'd0) & ~bist_run;
  assign train_load_row = current.load_index[9:2];
  assign train_store_row = current.store_index[9:2];

  always_comb begin
    phase_next = phase;
    case (phase)
      IDLE:
        if (pop)
          phase_next = READ;
      READ:
        phase_next = CAPTURE;
      CAPTURE:
        phase_next = WRITE_LOAD;
      WRITE_LOAD:
        phase_next = write_store ? WRITE_STORE : IDLE;
      WRITE_STORE:
        phase_next = IDLE;
      default:
        phase_next = IDLE;
    endcase
  end

  mdu_clock_gate u_event_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (event_clk)
  );

  always_ff @(posedge event_clk)
    current <= head;

  // The port selects come from their own flops, because they steer the lookup row-valid reads.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      train_read <= 1'b0;
      train_owns_port <= 1'b0;
      writing_store <= 1'b0;
    end else begin
      train_read <= phase_next == READ;
      train_owns_port <= (phase_next == WRITE_LOAD) | (phase_next == WRITE_STORE);
      writing_store <= phase_next == WRITE_STORE;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= IDLE;
      load_rv_q <= 1'b0;
      store_rv_q <= 1'b0;
      next_ssid <= '0;
    end else begin
      phase <= phase_next;
      if (train_read) begin
        load_rv_q <= load_row_valid;
        store_rv_q <= store_row_valid;
      end
      if (phase == WRITE_LOAD && take_new_set_q)
        next_ssid <= next_ssid + 1'b1;
    end
  end

  // ROW CAPTURE AND FIELD COMPARE
  // Rows not written since reset or BIST read as zero. The set decision is taken from the macro outputs in
  // the capture cycle, so the write cycles only insert fields.
  always_comb begin
    load_row_in = load_rv_q ? load_row_data : '0;
    store_row_in = store_rv_q ? store_row_data : '0;
    load_field = load_row_in[16*current.load_index[1:0] +: 16];
    store_field = store_row_in[16*current.store_index[1:0] + 2 +: 14];
    load_hit = load_field[15] & (load_field[7:2] == current.load_tag);
    store_hit = (current.kind == TRAIN_VIOLATION) & store_field[15] & (store_field[7:2] == current.store_tag);

    take_new_set = 1'b0;
    if (load_hit && store_hit)
      set_id = (load_field[14:8] < store_field[14:8]) ? load_field[14:8] : store_field[14:8];
    else if (load_hit)
      set_id = load_field[14:8];
    else if (store_hit)
      set_id = store_field[14:8];
    else begin
      set_id = next_ssid;
      take_new_set = current.kind == TRAIN_VIOLATION;
    end
  end

  mdu_clock_gate u_load_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (phase == CAPTURE),
    .test_enable (test_enable),
    .gated_clk   (load_capture_clk)
  );

  always_ff @(posedge load_capture_clk) begin
    load_row_q <= load_row_in;
    load_hit_q <= load_hit;
    load_confidence_q <= load_field[1:0];
    set_id_q <= set_id;
    take_new_set_q <= take_new_set;
  end

  // The store row register later holds the merged store row for WRITE_STORE.
  mdu_clock_gate u_store_capture_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      ((phase == CAPTURE) | (phase == WRITE_LOAD)),
    .test_enable (test_enable),
    .gated_clk   (store_capture_clk)
  );

  always_ff @(posedge store_capture_clk)
    store_row_q <= (phase == CAPTURE) ? store_row_in : store_row_new;

  // MERGE
  always_comb begin
    same_row = current.load_index[9:2] == current.store_index[9:2];
    store_field_new = {1'b1, set_id_q, current.store_tag, 2'b11};
    if (current.kind == TRAIN_VIOLATION)
      load_field_new = {1'b1, set_id_q, current.load_tag, 2'b11};
    else
      load_field_new = {1'b1, set_id_q, current.load_tag, load_confidence_q - {1'b0, load_confidence_q != 2'b00}};

    // Fields are picked by compare, not by a variable part-select, which Yosys writes as a shift
    // by a negative offset that Verilator simulates wrongly (the mutation runs use both).
    load_row_new = load_row_q;
    store_row_new = store_row_q;
    for (int field = 0; field < 4; field++) begin
      if (current.load_index[1:0] == 2'(field))
        load_row_new[16*field +: 16] = load_field_new;
      if (current.kind == TRAIN_VIOLATION && same_row && current.store_index[1:0] == 2'(field))
        load_row_new[16*field +: 16] = store_field_new;
      if (current.store_index[1:0] == 2'(field))
        store_row_new[16*field +: 16] = store_field_new;
    end

    write_load = (current.kind == TRAIN_VIOLATION) | load_hit_q;
    write_store = (current.kind == TRAIN_VIOLATION) & ~same_row;
  end

  // TABLE WRITE
  assign train_write = train_owns_port & (writing_store | write_load);
  assign train_write_row = writing_store ? current.store_index[9:2] : current.load_index[9:2];
  assign train_write_data = writing_store ? store_row_q : load_row_new;

  assign busy = (count != 3'd0) | (phase != IDLE);

endmodule
