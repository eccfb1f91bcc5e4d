// Forward buffer, its read pipeline and the forward output queue.
module mdu_slice_forward
  import mdu_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // GRANT FROM THE WINDOW
  input  logic                 grant_valid,
  input  logic                 grant_hit,
  input  logic [TAG_W-1:0]     grant_tag,
  input  logic [SID_IDX_W-1:0] grant_index,
  input  logic [SIZE_W-1:0]    grant_size,
  output logic                 grant_enable,

  // STORE IN E1
  input  logic                 e1_valid,
  input  logic [SID_IDX_W-1:0] e1_index,
  input  logic [DATA_W-1:0]    e1_data,

  // FLUSH
  input  logic                 flush_valid,
  input  logic [TAG_W-1:0]     flush_tag,

  // CLUSTER PORT
  output logic                 fwd_valid,
  input  logic                 fwd_ready,
  output logic [TAG_W-1:0]     fwd_tag,
  output logic                 fwd_hit,
  output logic [DATA_W-1:0]    fwd_data,
  output logic                 fwd_event,      // a release with data was taken last cycle

  // BIST
  input  logic                 bist_mode,
  input  logic                 bist_valid,
  input  logic                 bist_write,
  input  logic [SID_IDX_W-1:0] bist_addr,
  input  logic                 bist_data,
  input  logic                 bist_clear,
  output logic                 bist_fail,

  output logic                 busy
);

  // The queue holds every release that is granted, so the window sees back-pressure only through the
  // queue's own occupancy. Four slots cover the grant and read stages plus one output cycle.
  localparam int SLOTS = 4;

  logic                       collide;
  logic                       read_enable;
  logic [DATA_W-1:0]          read_data;
  logic                       grant_younger;

  logic                       read_valid_q;
  logic                       read_hit_q;
  logic [TAG_W-1:0]           read_tag_q;
  logic [SIZE_W-1:0]          read_size_q;
  logic                       read_bypass_q;
  logic [DATA_W-1:0]          bypass_data_q;
  logic                       bypass_clk;
  logic                       read_younger;
  logic                       read_keep;
  logic [DATA_W-1:0]          selected_data;
  logic [DATA_W-1:0]          size_mask;
  logic [DATA_W-1:0]          cut_data;

  logic [SLOTS-1:0]           slot_valid_q;
  logic [SLOTS-1:0]           slot_hit_q;
  logic [SLOTS-1:0][TAG_W-1:0]  slot_tag_q;
  logic [SLOTS-1:0][DATA_W-1:0] slot_data_q;
  logic [SLOTS-1:0]           slot_younger;
  logic [SLOTS-1:0]           slot_keep;
  logic                       dequeue;
  logic [SLOTS-1:0]           slot_valid_next;
  logic [SLOTS-1:0]           slot_hit_next;
  logic [SLOTS-1:0][TAG_W-1:0]  slot_tag_next;
  logic [SLOTS-1:0][DATA_W-1:0] slot_data_next;
  logic                       queue_enable;
  logic                       queue_clk;
  logic [DATA_W-1:0]          head_data_q;
  logic [SLOTS-1:1][DATA_W-1:0] tail_data_q;
  logic [2:0]                 in_flight;

  // FORWARD BUFFER
  // A grant that reads the row written at the same edge takes the E1 data instead, because the macro
  // returns no defined data then. This only happens after the SID index was reused by a later store.
  assign collide = e1_valid & grant_valid & grant_hit & (e1_index == grant_index);
  assign read_enable = grant_valid & grant_hit & ~collide;

  mdu_rf_128x64 u_forward_buffer (
    .clk        (clk),
    .rst_n      (rst_n),
    .wen        (e1_valid),
    .waddr      (e1_index),
    .wdata      (e1_data),
    .ren        (read_enable),
    .raddr      (grant_index),
    .rdata      (read_data),
    .bist_mode  (bist_mode),
    .bist_valid (bist_valid),
    .bist_write (bist_write),
    .bist_addr  (bist_addr),
    .bist_data  (bist_data),
    .bist_clear (bist_clear),
    .bist_fail  (bist_fail)
  );

  // READ STAGE
  mdu_slice_tag_age u_grant_age (
    .tag       (grant_tag),
    .reference (flush_tag),
    .younger   (grant_younger)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid_q <= 1'b0;
    end else begin
      read_valid_q <= grant_valid & ~(flush_valid & grant_younger);
    end
  end

  always_ff @(posedge clk) begin
    read_hit_q <= grant_hit;
    read_tag_q <= grant_tag;
    read_size_q <= grant_size;
    read_bypass_q <= collide;
  end

  mdu_clock_gate u_bypass_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (collide),
    .test_enable (scan_en),
    .gated_clk   (bypass_clk)
  );

  always_ff @(posedge bypass_clk) begin
    bypass_data_q <= e1_data;
  end

  // SIZE CUT
  // The macro output is used only in the cycle after its read edge, and captured by the queue.
  assign selected_data = read_bypass_q ? bypass_data_q : read_data;

  always_comb begin
    for (int byte_index = 0; byte_index < DATA_W / 8; byte_index++) begin
      size_mask[byte_index*8 +: 8] = {8{byte_index < (1 << read_size_q)}};
    end
  end

  assign cut_data = read_hit_q ? (selected_data & size_mask) : '0;

  mdu_slice_tag_age u_read_age (
    .tag       (read_tag_q),
    .reference (flush_tag),
    .younger   (read_younger)
  );

  assign read_keep = read_valid_q & ~(flush_valid & read_younger);

  // OUTPUT QUEUE
  // Slot 0 drives the port. Slots stay packed towards slot 0, and a flush may remove any of them.
  for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot_age
    mdu_slice_tag_age u_age (
      .tag       (slot_tag_q[slot]),
      .reference (flush_tag),
      .younger   (slot_younger[slot])
    );
  end

  assign dequeue = slot_valid_q[0] & fwd_ready;

  always_comb begin
    slot_keep = slot_valid_q & ~({SLOTS{flush_valid}} & slot_younger);
    slot_keep[0] = slot_keep[0] & ~dequeue;
  end

  always_comb begin
    int count;

    count = 0;
    slot_valid_next = '0;
    slot_hit_next = slot_hit_q;
    slot_tag_next = slot_tag_q;
    slot_data_next = slot_data_q;
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (slot_keep[slot]) begin
        slot_valid_next[count] = 1'b1;
        slot_hit_next[count] = slot_hit_q[slot];
        slot_tag_next[count] = slot_tag_q[slot];
        slot_data_next[count] = slot_data_q[slot];
        count = count + 1;
      end
    end
    if (read_keep && count < SLOTS) begin
      slot_valid_next[count] = 1'b1;
      slot_hit_next[count] = read_hit_q;
      slot_tag_next[count] = read_tag_q;
      slot_data_next[count] = cut_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_valid_q <= '0;
      slot_hit_q <= '0;
      slot_tag_q <= '0;
    end else begin
      slot_valid_q <= slot_valid_next;
      slot_hit_q <= slot_hit_next;
      slot_tag_q <= slot_tag_next;
    end
  end

  // The head is reset so that the port data is known from reset on. The other slots are written
  // before they are read.
  assign queue_enable = read_valid_q | dequeue | flush_valid;

  mdu_clock_gate u_queue_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (queue_enable),
    .test_enable (scan_en),
    .gated_clk   (queue_clk)
  );

  always_ff @(posedge queue_clk) begin
    if (!rst_n) begin
      head_data_q <= '0;
    end else begin
      head_data_q <= slot_data_next[0];
    end
  end

  always_ff @(posedge queue_clk) begin
    for (int slot = 1; slot < SLOTS; slot++) begin
      tail_data_q[slot] <= slot_data_next[slot];
    end
  end

  always_comb begin
    slot_data_q[0] = head_data_q;
    for (int slot = 1; slot < SLOTS; slot++) begin
      slot_data_q[slot] = tail_data_q[slot];
    end
  end

  assign fwd_valid = slot_valid_q[0];
  assign fwd_hit = slot_hit_q[0];
  assign fwd_tag = slot_tag_q[0];
  assign fwd_data = slot_data_q[0];

  // BACK-PRESSURE
  // Grants stop when the grant stage, the read stage and the queue hold a full queue between them.
  // All three are registers, so fwd_ready reaches no grant in the same cycle.
  always_comb begin
    in_flight = 3'(grant_valid) + 3'(read_valid_q);
    for (int slot = 0; slot < SLOTS; slot++) begin
      in_flight = in_flight + 3'(slot_valid_q[slot]);
    end
  end

  assign grant_enable = in_flight < 3'(SLOTS);

  // EVENT AND IDLE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fwd_event <= 1'b0;
    end else begin
      fwd_event <= dequeue & slot_hit_q[0];
    end
  end

  assign busy = grant_valid | read_valid_q | (|slot_valid_q);

endmodule
