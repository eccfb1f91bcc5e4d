// Dispatch stages D1 to D3: port register, store-set table lookup and tag compare.
module mdu_lookup
  import mdu_pkg::*;
(
  input  logic                              clk,
  input  logic                              rst_n,
  input  logic                              test_enable,

  // DISPATCH PORT
  input  logic [LANES-1:0]                  disp_valid,
  input  logic [LANES-1:0]                  disp_is_load,
  input  logic [LANES-1:0]                  disp_is_store,
  input  logic [LANES-1:0][PC_W-1:0]        disp_pc,
  input  logic [LANES-1:0][SID_W-1:0]       disp_sid,
  input  logic [LANES-1:0][TAG_W-1:0]       disp_tag,
  input  logic [LANES-1:0][SIZE_W-1:0]      disp_size,
  output logic                              disp_ready,

  // PIPELINE CONTROL
  input  logic                              pipe_go,
  input  logic                              pipe_go_next,
  input  logic                              flush,
  input  logic                              bist_mode,

  // TABLE PORT
  output logic [LANES-1:0]                  lookup_read,
  output logic [LANES-1:0][7:0]             lookup_row,
  input  logic                              lookup_blocked,
  input  logic [LANES-1:0]                  row_valid,
  input  logic [LANES-1:0][63:0]            row_data,

  // D3 GROUP
  output logic [LANES-1:0]                  d3_valid,
  output logic [LANES-1:0]                  d3_is_load,
  output logic [LANES-1:0]                  d3_is_store,
  output logic [LANES-1:0]                  d3_hit,
  output logic [LANES-1:0]                  d3_confident,
  output logic [LANES-1:0][SSID_W-1:0]      d3_ssid,
  output logic [LANES-1:0][SID_W-1:0]       d3_sid,
  output logic [LANES-1:0][TAG_W-1:0]       d3_tag,
  output logic [LANES-1:0][SIZE_W-1:0]      d3_size,
  output logic [1:0]                        d3_rotation,

  output logic                              busy
);

  logic                             disp_ready_q;
  logic                             accept;
  logic [1:0]                       rotation;

  logic                             d1_clk;
  logic [LANES-1:0]                 d1_valid;
  logic [LANES-1:0]                 d1_valid_next;
  logic                             d1_free;
  logic [LANES-1:0]                 d1_is_load;
  logic [LANES-1:0]                 d1_is_store;
  logic [LANES-1:0][25:0]           d1_pc;              // pc[27:2]
  logic [LANES-1:0][SID_W-1:0]      d1_sid;
  logic [LANES-1:0][TAG_W-1:0]      d1_tag;
  logic [LANES-1:0][SIZE_W-1:0]     d1_size;
  logic [1:0]                       d1_rotation;
  logic [LANES-1:0][SSIT_INDEX_W-1:0] d1_index;

  logic                             d2_clk;
  logic [LANES-1:0]                 d2_valid;
  logic                             d2_fresh;           // table output belongs to D2 this cycle
  logic [LANES-1:0]                 d2_usable;
  logic [LANES-1:0]                 d2_is_load;
  logic [LANES-1:0]                 d2_is_store;
  logic [LANES-1:0][1:0]            d2_field;
  logic [LANES-1:0][SSIT_TAG_W-1:0] d2_pc_tag;
  logic [LANES-1:0][SID_W-1:0]      d2_sid;
  logic [LANES-1:0][TAG_W-1:0]      d2_tag;
  logic [LANES-1:0][SIZE_W-1:0]     d2_size;
  logic [1:0]                       d2_rotation;

  logic [LANES-1:0][15:0]           entry;
  logic [LANES-1:0]                 hit_now;
  logic                             held_clk;
  logic [LANES-1:0]                 held_hit;
  logic [LANES-1:0]                 held_confident;
  logic [LANES-1:0][SSID_W-1:0]     held_ssid;

  logic                             d3_clk;

  // DISPATCH HANDSHAKE
  // The ready is a register, computed from next-cycle state, so steer_ready never reaches disp_ready in one cycle.
  assign disp_ready = disp_ready_q & ~bist_mode;
  assign accept = disp_ready & (|disp_valid);
  assign d1_free = pipe_go | ~(|d1_valid);

  always_comb begin
    if (d1_free)
      d1_valid_next = disp_ready ? disp_valid : '0;
    else if (flush)
      d1_valid_next = '0;
    else
      d1_valid_next = d1_valid;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      disp_ready_q <= 1'b0;
      d1_valid <= '0;
      rotation <= 2'd0;
    end else begin
      disp_ready_q <= pipe_go_next | ~(|d1_valid_next);
      d1_valid <= d1_valid_next;
      if (accept)
        rotation <= rotation + 2'd1;
    end
  end

  // D1 REGISTER
  mdu_clock_gate u_d1_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (disp_ready_q),
    .test_enable (test_enable),
    .gated_clk   (d1_clk)
  );

  always_ff @(posedge d1_clk) begin
    d1_is_load <= disp_is_load;
    d1_is_store <= disp_is_store;
    d1_sid <= disp_sid;
    d1_tag <= disp_tag;
    d1_size <= disp_size;
    d1_rotation <= rotation;
    for (int lane = 0; lane < LANES; lane++)
      d1_pc[lane] <= disp_pc[lane][27:2];
  end

  // PC HASH AND TABLE READ
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      d1_index[lane] = d1_pc[lane][9:0] ^ d1_pc[lane][19:10];
      lookup_row[lane] = d1_index[lane][9:2];
      lookup_read[lane] = pipe_go & d1_valid[lane] & (d1_is_load[lane] | d1_is_store[lane]) & ~lookup_blocked;
    end
  end

  // D2 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d2_valid <= '0;
      d2_fresh <= 1'b0;
      d2_usable <= '0;
    end else begin
      d2_fresh <= pipe_go;
      if (flush)
        d2_valid <= '0;
      else if (pipe_go)
        d2_valid <= d1_valid;
      if (pipe_go)
        d2_usable <= lookup_read & row_valid;
    end
  end

  mdu_clock_gate u_d2_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pipe_go),
    .test_enable (test_enable),
    .gated_clk   (d2_clk)
  );

  always_ff @(posedge d2_clk) begin
    d2_is_load <= d1_is_load;
    d2_is_store <= d1_is_store;
    d2_sid <= d1_sid;
    d2_tag <= d1_tag;
    d2_size <= d1_size;
    d2_rotation <= d1_rotation;
    for (int lane = 0; lane < LANES; lane++) begin
      d2_field[lane] <= d1_index[lane][1:0];
      d2_pc_tag[lane] <= d1_pc[lane][25:20];
    end
  end

  // FIELD SELECT AND TAG COMPARE
  // A field is {valid, ssid[6:0], tag[5:0], confidence[1:0]}.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      entry[lane] = row_data[lane][16*d2_field[lane] +: 16];
      hit_now[lane] = d2_usable[lane] & entry[lane][15] & (entry[lane][7:2] == d2_pc_tag[lane]);
    end
  end

  // The macro output is only good in the cycle after the read, so a stalled D2 keeps its own copy.
  mdu_clock_gate u_held_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (d2_fresh),
    .test_enable (test_enable),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_hit <= '0;
      held_confident <= '0;
    end else begin
      held_hit <= hit_now;
      for (int lane = 0; lane < LANES; lane++)
        held_confident[lane] <= hit_now[lane] & entry[lane][1];
    end
    for (int lane = 0; lane < LANES; lane++)
      held_ssid[lane] <= entry[lane][14:8];
  end

  // D3 REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      d3_valid <= '0;
      d3_hit <= '0;
      d3_confident <= '0;
    end else begin
      if (flush)
        d3_valid <= '0;
      else if (pipe_go)
        d3_valid <= d2_valid;
      if (pipe_go) begin
        for (int lane = 0; lane < LANES; lane++) begin
          d3_hit[lane] <= d2_valid[lane] & (d2_fresh ? hit_now[lane] : held_hit[lane]);
          d3_confident[lane] <= d2_valid[lane] & (d2_fresh ? hit_now[lane] & entry[lane][1] : held_confident[lane]);
        end
      end
    end
  end

  mdu_clock_gate u_d3_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (pipe_go),
    .test_enable (test_enable),
    .gated_clk   (d3_clk)
  );

  always_ff @(posedge d3_clk) begin
    d3_is_load <= d2_is_load;
    d3_is_store <= d2_is_store;
    d3_sid <= d2_sid;
    d3_tag <= d2_tag;
    d3_size <= d2_size;
    d3_rotation <= d2_rotation;
    for (int lane = 0; lane < LANES; lane++)
      d3_ssid[lane] <= d2_fresh ? entry[lane][14:8] : held_ssid[lane];
  end

  assign busy = (|d1_valid) | (|d2_valid) | (|d3_valid);

endmodule
