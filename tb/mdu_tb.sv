`timescale 1ns/1ps
module mdu_tb;

  import mdu_pkg::*;
  import mdu_ref_pkg::*;
  import mdu_fault_pkg::*;

  // CLOCKS AND RESETS
  real clk_period = 1.176;
  real hclk_period = 2.5;
  real tck_period = 20.0;
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit tck_running = 1;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;
  logic trst_n = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The AHB-Lite clock starts off the core clock's edges, as in any asynchronous system.
  initial begin
    #0.3;
    forever #(hclk_period / 2.0) hclk = ~hclk;
  end

  initial begin
    #0.7;
    forever begin
      #(tck_period / 2.0);
      if (tck_running || tck) tck = ~tck;
    end
  end

  int cycle = 0;                        // rising clk edges so far
  always @(posedge clk) cycle <= cycle + 1;

  // DUT PORTS
  logic [3:0] disp_valid = '0;
  logic [3:0] disp_is_load = '0;
  logic [3:0] disp_is_store = '0;
  logic [4*48-1:0] disp_pc = '0;
  logic [4*8-1:0] disp_sid = '0;
  logic [4*9-1:0] disp_tag = '0;
  logic [4*2-1:0] disp_size = '0;
  logic disp_ready;
  logic [3:0] steer_valid;
  logic [7:0] steer_cluster;
  logic [3:0] steer_pred_valid;
  logic [31:0] steer_pred_sid;
  logic [35:0] steer_tag;
  logic steer_ready = 1'b1;

  logic exe_st_valid[4] = '{default: 1'b0};
  logic [7:0] exe_st_sid[4] = '{default: '0};
  logic [47:0] exe_st_addr[4] = '{default: '0};
  logic [1:0] exe_st_size[4] = '{default: '0};
  logic [63:0] exe_st_data[4] = '{default: '0};
  logic exe_st_ready[4];
  logic exe_ld_valid[4] = '{default: 1'b0};
  logic [8:0] exe_ld_tag[4] = '{default: '0};
  logic [7:0] exe_ld_sid[4] = '{default: '0};
  logic [47:0] exe_ld_addr[4] = '{default: '0};
  logic [1:0] exe_ld_size[4] = '{default: '0};
  logic exe_ld_ready[4];
  logic fwd_valid[4];
  logic [8:0] fwd_tag[4];
  logic fwd_hit[4];
  logic [63:0] fwd_data[4];
  logic fwd_ready[4] = '{default: 1'b1};
  logic rpl_valid[4];
  logic [8:0] rpl_tag[4];
  logic rpl_replay[4];
  logic rpl_ready[4] = '{default: 1'b1};

  logic [3:0] cmt_valid = '0;
  logic [31:0] cmt_sid = '0;
  logic flush_valid = 1'b0;
  logic [8:0] flush_tag = '0;
  logic flush_sid_valid = 1'b0;
  logic [7:0] flush_sid = '0;

  logic trn_valid = 1'b0;
  logic trn_kind = 1'b0;
  logic [47:0] trn_load_pc = '0;
  logic [47:0] trn_store_pc = '0;
  logic trn_ready;

  logic fill_in_valid = 1'b0;
  logic [FILL_W-1:0] fill_in_data = '0;
  logic fill_out_valid;
  logic [FILL_W-1:0] fill_out_data;

  logic ahb_sel = 1'b0;
  logic [7:0] ahb_addr = '0;
  logic [1:0] ahb_trans = '0;
  logic ahb_write = 1'b0;
  logic [2:0] ahb_size = 3'd2;
  logic [31:0] ahb_wdata = '0;
  logic ahb_ready_out;
  logic ahb_resp;
  logic [31:0] ahb_rdata;
  bit ahb_ready_in_hold = 0;            // models a wait state of another slave
  wire ahb_ready_in = ahb_ready_out & ~ahb_ready_in_hold;

  logic tms = 1'b1;
  logic tdi = 1'b0;
  logic tdo;

  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  mdu_top dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .hclk             (hclk),
    .hresetn          (hresetn),
    .tck              (tck),
    .trst_n           (trst_n),
    .disp_valid       (disp_valid),
    .disp_is_load     (disp_is_load),
    .disp_is_store    (disp_is_store),
    .disp_pc          (disp_pc),
    .disp_sid         (disp_sid),
    .disp_tag         (disp_tag),
    .disp_size        (disp_size),
    .disp_ready       (disp_ready),
    .steer_valid      (steer_valid),
    .steer_cluster    (steer_cluster),
    .steer_pred_valid (steer_pred_valid),
    .steer_pred_sid   (steer_pred_sid),
    .steer_tag        (steer_tag),
    .steer_ready      (steer_ready),
    .exe0_st_valid    (exe_st_valid[0]),
    .exe0_st_sid      (exe_st_sid[0]),
    .exe0_st_addr     (exe_st_addr[0]),
    .exe0_st_size     (exe_st_size[0]),
    .exe0_st_data     (exe_st_data[0]),
    .exe0_st_ready    (exe_st_ready[0]),
    .exe0_ld_valid    (exe_ld_valid[0]),
    .exe0_ld_tag      (exe_ld_tag[0]),
    .exe0_ld_sid      (exe_ld_sid[0]),
    .exe0_ld_addr     (exe_ld_addr[0]),
    .exe0_ld_size     (exe_ld_size[0]),
    .exe0_ld_ready    (exe_ld_ready[0]),
    .fwd0_valid       (fwd_valid[0]),
    .fwd0_tag         (fwd_tag[0]),
    .fwd0_hit         (fwd_hit[0]),
    .fwd0_data        (fwd_data[0]),
    .fwd0_ready       (fwd_ready[0]),
    .rpl0_valid       (rpl_valid[0]),
    .rpl0_tag         (rpl_tag[0]),
    .rpl0_replay      (rpl_replay[0]),
    .rpl0_ready       (rpl_ready[0]),
    .exe1_st_valid    (exe_st_valid[1]),
    .exe1_st_sid      (exe_st_sid[1]),
    .exe1_st_addr     (exe_st_addr[1]),
    .exe1_st_size     (exe_st_size[1]),
    .exe1_st_data     (exe_st_data[1]),
    .exe1_st_ready    (exe_st_ready[1]),
    .exe1_ld_valid    (exe_ld_valid[1]),
    .exe1_ld_tag      (exe_ld_tag[1]),
    .exe1_ld_sid      (exe_ld_sid[1]),
    .exe1_ld_addr     (exe_ld_addr[1]),
    .exe1_ld_size     (exe_ld_size[1]),
    .exe1_ld_ready    (exe_ld_ready[1]),
    .fwd1_valid       (fwd_valid[1]),
    .fwd1_tag         (fwd_tag[1]),
    .fwd1_hit         (fwd_hit[1]),
    .fwd1_data        (fwd_data[1]),
    .fwd1_ready       (fwd_ready[1]),
    .rpl1_valid       (rpl_valid[1]),
    .rpl1_tag         (rpl_tag[1]),
    .rpl1_replay      (rpl_replay[1]),
    .rpl1_ready       (rpl_ready[1]),
    .exe2_st_valid    (exe_st_valid[2]),
    .exe2_st_sid      (exe_st_sid[2]),
    .exe2_st_addr     (exe_st_addr[2]),
    .exe2_st_size     (exe_st_size[2]),
    .exe2_st_data     (exe_st_data[2]),
    .exe2_st_ready    (exe_st_ready[2]),
    .exe2_ld_valid    (exe_ld_valid[2]),
    .exe2_ld_tag      (exe_ld_tag[2]),
    .exe2_ld_sid      (exe_ld_sid[2]),
    .exe2_ld_addr     (exe_ld_addr[2]),
    .exe2_ld_size     (exe_ld_size[2]),
    .exe2_ld_ready    (exe_ld_ready[2]),
    .fwd2_valid       (fwd_valid[2]),
    .fwd2_tag         (fwd_tag[2]),
    .fwd2_hit         (fwd_hit[2]),
    .fwd2_data        (fwd_data[2]),
    .fwd2_ready       (fwd_ready[2]),
    .rpl2_valid       (rpl_valid[2]),
    .rpl2_tag         (rpl_tag[2]),
    .rpl2_replay      (rpl_replay[2]),
    .rpl2_ready       (rpl_ready[2]),
    .exe3_st_valid    (exe_st_valid[3]),
    .exe3_st_sid      (exe_st_sid[3]),
    .exe3_st_addr     (exe_st_addr[3]),
    .exe3_st_size     (exe_st_size[3]),
    .exe3_st_data     (exe_st_data[3]),
    .exe3_st_ready    (exe_st_ready[3]),
    .exe3_ld_valid    (exe_ld_valid[3]),
    .exe3_ld_tag      (exe_ld_tag[3]),
    .exe3_ld_sid      (exe_ld_sid[3]),
    .exe3_ld_addr     (exe_ld_addr[3]),
    .exe3_ld_size     (exe_ld_size[3]),
    .exe3_ld_ready    (exe_ld_ready[3]),
    .fwd3_valid       (fwd_valid[3]),
    .fwd3_tag         (fwd_tag[3]),
    .fwd3_hit         (fwd_hit[3]),
    .fwd3_data        (fwd_data[3]),
    .fwd3_ready       (fwd_ready[3]),
    .rpl3_valid       (rpl_valid[3]),
    .rpl3_tag         (rpl_tag[3]),
    .rpl3_replay      (rpl_replay[3]),
    .rpl3_ready       (rpl_ready[3]),
    .cmt_valid        (cmt_valid),
    .cmt_sid          (cmt_sid),
    .flush_valid      (flush_valid),
    .flush_tag        (flush_tag),
    .flush_sid_valid  (flush_sid_valid),
    .flush_sid        (flush_sid),
    .trn_valid        (trn_valid),
    .trn_kind         (trn_kind),
    .trn_load_pc      (trn_load_pc),
    .trn_store_pc     (trn_store_pc),
    .trn_ready        (trn_ready),
    .fill_in_valid    (fill_in_valid),
    .fill_in_data     (fill_in_data),
    .fill_out_valid   (fill_out_valid),
    .fill_out_data    (fill_out_data),
    .ahb_sel          (ahb_sel),
    .ahb_addr         (ahb_addr),
    .ahb_trans        (ahb_trans),
    .ahb_write        (ahb_write),
    .ahb_size         (ahb_size),
    .ahb_wdata        (ahb_wdata),
    .ahb_ready_in     (ahb_ready_in),
    .ahb_ready_out    (ahb_ready_out),
    .ahb_resp         (ahb_resp),
    .ahb_rdata        (ahb_rdata),
    .tms              (tms),
    .tdi              (tdi),
    .tdo              (tdo),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // BENCH STATE
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int retired_model_errors = 0;
  int watchdog_cycles = 400000;
  bit debug = 0;
  mdu_model model;
  event step_ev;

  // While steer_ready is low a release may come before its load's group reaches steer. It is kept until
  // that group's transfer shows the load as predicted for the same cluster.
  typedef struct {
    int edge_number;
    int slice;
    int load_id;
    logic [8:0] tag;
    logic hit;
    logic [63:0] data;
  } early_release_t;

  early_release_t early_releases[$];
  int early_release_count = 0;

  // traffic generator
  localparam int TRAFFIC_SETS = 16;
  logic [47:0] traffic_store_pc[TRAFFIC_SETS];
  logic [47:0] traffic_load_pc[TRAFFIC_SETS][2];
  logic [47:0] traffic_addr[8];
  int traffic_last_store[TRAFFIC_SETS];
  bit traffic_stop = 0;
  int traffic_flush_per_10k = 0;
  int traffic_train_pct = 1;
  int traffic_fill_pct = 20;

  // Each run has its own process, which keeps the simulator's generated code in pieces of a sensible size.
  event test_start;
  bit test_done = 0;

  typedef struct {
    int lanes[4];
    logic [3:0] valid;
    int not_before;
    bit offered;
  } disp_req_t;

  typedef struct {
    int id;
    int not_before;
    bit offered;
  } exec_req_t;

  typedef struct {
    int id;
    logic [47:0] addr;
    logic [1:0] size;
    int not_before;
    bit offered;
  } check_req_t;

  typedef struct {
    int id;
    int not_before;
    int delay;                          // cycles after the store's execution
  } commit_req_t;

  typedef struct {
    bit kind;
    logic [47:0] load_pc;
    logic [47:0] store_pc;
    int not_before;
    bit offered;
  } train_req_t;

  typedef struct {
    bit valid;
    logic [FILL_W-1:0] data;
  } fill_beat_t;

  disp_req_t disp_queue[$];
  exec_req_t st_queue[4][$];
  check_req_t ld_queue[4][$];
  commit_req_t cmt_queue[$];
  train_req_t trn_queue[$];
  fill_beat_t fill_queue[$];
  bit disp_hold = 0;
  bit commit_hold = 0;
  int executed_unseen[int];             // stores executed without a transfer on exe<k>_st: id to edge

  // flush request, sent in the next cycle
  bit flush_request = 0;
  int flush_point = -1;                 // instruction that survives as the youngest
  bit flush_with_sid = 0;
  logic [7:0] flush_sid_value = '0;

  // core-side policies
  bit auto_exec = 1;
  int exec_min = 1;
  int exec_max = 4;
  bit auto_check = 1;
  int check_min = 0;
  int check_max = 2;
  bit auto_commit = 1;
  int commit_delay_min = 30;
  int commit_delay_max = 40;
  bit train_on_replay = 0;

  // ready policies: percent of cycles with ready high
  int steer_ready_pct = 100;
  int fwd_ready_pct[4] = '{default: 100};
  int rpl_ready_pct[4] = '{default: 100};

  // program order
  logic [8:0] next_tag = '0;
  logic [7:0] next_sid = '0;
  int oldest_live = 0;

  // monitors
  bit monitors_on = 0;
  bit ready_checks_on = 0;
  bit bist_window = 0;
  bit in_core_reset = 1;
  int reset_fall_cycle = -100;
  int reset_rise_cycle = -1;
  int reset_end_edge = 0;
  bit reset_late_reported = 0;
  bit reset_bist_pending = 0;           // a BIST start waits behind the core reset
  int last_flush_edge = -100;
  int last_trn_accept = -100;
  int trn_first_accept = -1;            // first training event since the last core reset
  int steer_ready_high_run = 0;
  int fill_valid_at[int];
  logic [FILL_W-1:0] fill_data_at[int];
  bit fill_seen = 0;
  logic [FILL_W-1:0] fill_last_data;
  int fill_checked = 0;
  bit trn_ready_seen_low = 0;
  int credit_busy_until[4][$];
  int check_edges[4][$];                // first load checks taken after a test cleared the list
  bit steer_fields_reported = 0;       // the idle-field rule is reported once a run          // verdict credits still on their way back, by edge

  // previous cycle, for held outputs
  logic [3:0] prev_steer_valid = '0;
  logic [7:0] prev_steer_cluster;
  logic [3:0] prev_steer_pred_valid;
  logic [31:0] prev_steer_pred_sid;
  logic [35:0] prev_steer_tag;
  bit prev_steer_stalled = 0;
  bit prev_fwd_stalled[4] = '{default: 0};
  logic [8:0] prev_fwd_tag[4];
  logic prev_fwd_hit[4];
  logic [63:0] prev_fwd_data[4];
  bit prev_rpl_stalled[4] = '{default: 0};
  logic [8:0] prev_rpl_tag[4];
  logic prev_rpl_replay[4];

  // forward-rate measurement
  bit phase_active = 0;
  int phase_first = -1;
  int phase_last = -1;
  int phase_count = 0;
  real phase_first_ns = 0.0;
  real phase_last_ns = 0.0;

  // driven in this cycle
  bit disp_offer = 0;
  bit st_offer[4] = '{default: 0};
  bit ld_offer[4] = '{default: 0};
  bit trn_offer = 0;
  int cmt_ids[4];
  bit flush_driven = 0;

  // RANDOM NUMBERS
  // The bench keeps its own generator, so a run repeats exactly in every simulator.
  logic [31:0] rng_state = 32'h1234_5678;

  function automatic logic [31:0] rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 17;
    rng_state ^= rng_state << 5;
    return rng_state;
  endfunction

  function automatic int rand_range(int low, int high);
    if (high <= low) return low;
    return low + int'(rand32() % (high - low + 1));
  endfunction

  function automatic bit chance(int percent);
    return rand_range(0, 99) < percent;
  endfunction

  function automatic logic [63:0] rand64();
    return {rand32(), rand32()};
  endfunction

  // Idle commit lanes draw from a generator of their own, so the other draws of a run stay as they were.
  logic [31:0] idle_rng_state = 32'h0BAD_5EED;

  function automatic logic [31:0] idle_rand32();
    idle_rng_state ^= idle_rng_state << 13;
    idle_rng_state ^= idle_rng_state >> 17;
    idle_rng_state ^= idle_rng_state << 5;
    return idle_rng_state;
  endfunction

  // REPORTING
  function automatic void bench_error(string text);
    errors++;
    if (errors <= 40) $display("ERROR edge %0d %s: %s", cycle, test_name, text);
  endfunction

  function automatic int total_errors();
    return errors + retired_model_errors + model.errors;
  endfunction

  task automatic step(int count = 1);
    repeat (count) @(step_ev);
  endtask

  // INSTRUCTIONS
  // PC layout used by the bench: bits 27:22 SSIT tag, 21:12 zero, 11:2 SSIT index.
  function automatic logic [47:0] pc_at(int index, int tag);
    logic [47:0] pc;
    pc = 48'h0000_4000_0000;
    pc[27:22] = 6'(tag);
    pc[11:2] = 10'(index);
    return pc;
  endfunction

  function automatic int new_load(logic [47:0] pc, logic [1:0] size, logic [47:0] addr);
    instr_rec rec;
    rec = model.new_instr(KIND_LOAD, pc, next_tag, '0, size);
    rec.addr = addr;
    next_tag = next_tag + 1;
    return rec.id;
  endfunction

  function automatic int new_store(logic [47:0] pc, logic [1:0] size, logic [47:0] addr, logic [63:0] data);
    instr_rec rec;
    rec = model.new_instr(KIND_STORE, pc, next_tag, next_sid, size);
    rec.addr = addr;
    rec.data = data;
    next_tag = next_tag + 1;
    next_sid = next_sid + 1;
    return rec.id;
  endfunction

  function automatic int new_other(logic [47:0] pc);
    instr_rec rec;
    rec = model.new_instr(KIND_OTHER, pc, next_tag, '0, 2'd0);
    next_tag = next_tag + 1;
    return rec.id;
  endfunction

  // A store has executed once it was taken on exe<k>_st, or once the core executed it without presenting it.
  function automatic int execution_edge(instr_rec rec);
    if (rec.exec_edge >= 0) return rec.exec_edge;
    if (executed_unseen.exists(rec.id)) return executed_unseen[rec.id];
    return -1;
  endfunction

  // Lanes hold instruction ids in program order, -1 for an empty lane.
  function automatic void push_group(int lane0, int lane1 = -1, int lane2 = -1, int lane3 = -1, int not_before = 0);
    disp_req_t request;
    request.lanes[0] = lane0;
    request.lanes[1] = lane1;
    request.lanes[2] = lane2;
    request.lanes[3] = lane3;
    request.valid = {lane3 >= 0, lane2 >= 0, lane1 >= 0, lane0 >= 0};
    request.not_before = not_before;
    request.offered = 0;
    disp_queue.push_back(request);
  endfunction

  function automatic void push_exec(int id, int not_before);
    exec_req_t request;
    request.id = id;
    request.not_before = not_before;
    request.offered = 0;
    st_queue[model.instrs[id].cluster].push_back(request);
  endfunction

  function automatic void push_check(int id, logic [47:0] addr, logic [1:0] size, int not_before);
    check_req_t request;
    request.id = id;
    request.addr = addr;
    request.size = size;
    request.not_before = not_before;
    request.offered = 0;
    model.instrs[id].checks_open++;
    ld_queue[model.instrs[id].cluster].push_back(request);
  endfunction

  function automatic void push_commit(int id, int not_before);
    commit_req_t request;
    request.id = id;
    request.not_before = not_before;
    request.delay = auto_commit ? rand_range(commit_delay_min, commit_delay_max) : 0;
    cmt_queue.push_back(request);
  endfunction

  function automatic void push_train(bit kind, logic [47:0] load_pc, logic [47:0] store_pc, int not_before = 0);
    train_req_t request;
    request.kind = kind;
    request.load_pc = load_pc;
    request.store_pc = store_pc;
    request.not_before = not_before;
    request.offered = 0;
    trn_queue.push_back(request);
  endfunction

  function automatic void push_fill(bit valid, logic [FILL_W-1:0] data);
    fill_beat_t beat;
    beat.valid = valid;
    beat.data = data;
    fill_queue.push_back(beat);
  endfunction

  // A commit lane with valid low carries a SID that must not act, half the time that of a store in flight.
  function automatic logic [7:0] idle_commit_sid();
    logic [31:0] bits;
    int pick;
    bits = idle_rand32();
    if (bits[31] && oldest_live < model.instrs.size()) begin
      pick = oldest_live + int'(bits[30:8] % 23'(model.instrs.size() - oldest_live));
      if (model.instrs[pick].kind == KIND_STORE && model.instrs[pick].steered && !model.instrs[pick].squashed &&
          model.instrs[pick].commit_edge < 0)
        return model.instrs[pick].sid;
    end
    return bits[7:0];
  endfunction

  function automatic bit ready_draw(int percent);
    if (percent >= 100) return 1;
    if (percent <= 0) return 0;
    return chance(percent);
  endfunction

  // CYCLE ENGINE
  // Inputs change at the falling clk edge. After a short settle the bench samples the outputs and knows
  // every transfer of the coming rising edge, which it records under that edge's number.
  bit engine_active = 0;

  always @(negedge clk) begin
    engine_active = 1;
    drive_inputs();
    #0.01;
    sample_cycle();
    engine_active = 0;
    -> step_ev;
  end

  task automatic drive_inputs();
    int edge_number;
    edge_number = cycle + 1;

    // DISPATCH
    disp_offer = 0;
    disp_valid = '0;
    disp_is_load = '0;
    disp_is_store = '0;
    if (disp_queue.size() > 0 &&
        (disp_queue[0].offered || (!disp_hold && disp_queue[0].not_before <= edge_number))) begin
      disp_queue[0].offered = 1;
      disp_offer = 1;
      for (int lane = 0; lane < 4; lane++) begin
        if (!disp_queue[0].valid[lane]) begin
          disp_pc[48*lane +: 48] = '0;
          disp_sid[8*lane +: 8] = '0;
          disp_tag[9*lane +: 9] = '0;
          disp_size[2*lane +: 2] = '0;
          continue;
        end
        begin
          instr_rec rec;
          rec = model.instrs[disp_queue[0].lanes[lane]];
          disp_valid[lane] = 1'b1;
          disp_is_load[lane] = rec.kind == KIND_LOAD;
          disp_is_store[lane] = rec.kind == KIND_STORE;
          disp_pc[48*lane +: 48] = rec.pc;
          disp_sid[8*lane +: 8] = rec.kind == KIND_STORE ? rec.sid : 8'h0;
          disp_tag[9*lane +: 9] = rec.tag;
          disp_size[2*lane +: 2] = rec.size;
        end
      end
    end

    // STORE EXECUTION AND LOAD CHECKS
    for (int k = 0; k < 4; k++) begin
      st_offer[k] = 0;
      exe_st_valid[k] = 1'b0;
      if (st_queue[k].size() > 0 && (st_queue[k][0].offered || st_queue[k][0].not_before <= edge_number)) begin
        instr_rec rec;
        rec = model.instrs[st_queue[k][0].id];
        st_queue[k][0].offered = 1;
        st_offer[k] = 1;
        exe_st_valid[k] = 1'b1;
        exe_st_sid[k] = rec.sid;
        exe_st_addr[k] = rec.addr;
        exe_st_size[k] = rec.size;
        exe_st_data[k] = rec.data;
      end
      ld_offer[k] = 0;
      exe_ld_valid[k] = 1'b0;
      if (ld_queue[k].size() > 0 && (ld_queue[k][0].offered || ld_queue[k][0].not_before <= edge_number)) begin
        instr_rec rec;
        rec = model.instrs[ld_queue[k][0].id];
        ld_queue[k][0].offered = 1;
        ld_offer[k] = 1;
        exe_ld_valid[k] = 1'b1;
        exe_ld_tag[k] = rec.tag;
        exe_ld_sid[k] = rec.pred_sid;
        exe_ld_addr[k] = ld_queue[k][0].addr;
        exe_ld_size[k] = ld_queue[k][0].size;
      end
    end

    // COMMITS
    cmt_valid = '0;
    for (int lane = 0; lane < 4; lane++) begin
      cmt_ids[lane] = -1;
      if (commit_hold || cmt_queue.size() <= lane) continue;
      if (cmt_queue[lane].not_before > edge_number) break;
      begin
        instr_rec rec;
        rec = model.instrs[cmt_queue[lane].id];
        if (execution_edge(rec) < 0 || execution_edge(rec) + cmt_queue[lane].delay >= edge_number) break;
        cmt_valid[lane] = 1'b1;
        cmt_sid[8*lane +: 8] = rec.sid;
        cmt_ids[lane] = rec.id;
      end
    end
    for (int lane = 0; lane < 4; lane++)
      if (!cmt_valid[lane]) cmt_sid[8*lane +: 8] = idle_commit_sid();

    // FLUSH
    flush_driven = 0;
    flush_valid = 1'b0;
    flush_sid_valid = 1'b0;
    if (flush_request) begin
      flush_request = 0;
      flush_driven = 1;
      flush_valid = 1'b1;
      flush_tag = model.instrs[flush_point].tag;
      flush_sid_valid = flush_with_sid;
      flush_sid = flush_sid_value;
    end

    // TRAINING
    trn_offer = 0;
    trn_valid = 1'b0;
    if (trn_queue.size() > 0 && (trn_queue[0].offered || trn_queue[0].not_before <= edge_number)) begin
      trn_queue[0].offered = 1;
      trn_offer = 1;
      trn_valid = 1'b1;
      trn_kind = trn_queue[0].kind;
      trn_load_pc = trn_queue[0].load_pc;
      trn_store_pc = trn_queue[0].store_pc;
    end

    // FILL
    fill_in_valid = 1'b0;
    if (fill_queue.size() > 0) begin
      fill_beat_t beat;
      beat = fill_queue.pop_front();
      fill_in_valid = beat.valid;
      fill_in_data = beat.data;
    end

    // OUTPUT READIES
    steer_ready = ready_draw(steer_ready_pct);
    for (int k = 0; k < 4; k++) begin
      fwd_ready[k] = ready_draw(fwd_ready_pct[k]);
      rpl_ready[k] = ready_draw(rpl_ready_pct[k]);
    end
  endtask

  task automatic sample_cycle();
    int edge_number;
    edge_number = cycle + 1;
    model.now_edge = edge_number;
    model.context_name = test_name;

    if (cycle > watchdog_cycles) begin
      bench_error($sformatf("watchdog: run still going after %0d cycles", watchdog_cycles));
      finish_run();
    end

    check_reset_window(edge_number);

    // OUTPUT TRANSFERS
    if (monitors_on) begin
      if (steer_valid != 0 && steer_ready) on_steer(edge_number);
      if (early_releases.size() > 0) apply_early_releases(edge_number);
      for (int k = 0; k < 4; k++) begin
        if (fwd_valid[k] && fwd_ready[k]) on_fwd(edge_number, k);
        if (rpl_valid[k] && rpl_ready[k]) on_rpl(edge_number, k);
      end
      check_held_outputs(edge_number);
    end

    // INPUT TRANSFERS
    if (debug && disp_offer)
      $display("debug edge %0d disp valid %b ready %b ld_ready %b%b%b%b", edge_number, disp_valid, disp_ready,
               exe_ld_ready[3], exe_ld_ready[2], exe_ld_ready[1], exe_ld_ready[0]);
    if (disp_offer && disp_ready) on_disp_accept(edge_number);
    for (int k = 0; k < 4; k++) begin
      if (st_offer[k] && exe_st_ready[k]) on_store_accept(edge_number, k);
      if (ld_offer[k] && exe_ld_ready[k]) on_check_accept(edge_number, k);
    end
    for (int lane = 0; lane < 4; lane++)
      if (cmt_valid[lane]) begin
        check_commit_order(edge_number, cmt_ids[lane]);
        model.commit(edge_number, cmt_sid[8*lane +: 8]);
        void'(cmt_queue.pop_front());
      end
    if (trn_offer && trn_ready) begin
      model.train_accept(edge_number, trn_kind, trn_load_pc, trn_store_pc);
      last_trn_accept = edge_number;
      if (debug) $display("debug edge %0d trn accepted kind %0d", edge_number, trn_kind);
      if (trn_first_accept < 0) trn_first_accept = edge_number;
      void'(trn_queue.pop_front());
    end
    if (flush_driven && debug) $display("debug edge %0d flush tag %h sid_valid %0d sid %h", edge_number, flush_tag,
                                        flush_sid_valid, flush_sid);
    if (flush_driven) on_flush(edge_number);

    // LATENCY BOUNDS
    if (monitors_on) check_deadlines(edge_number);
    if (ready_checks_on && !in_core_reset && !bist_window) check_readies(edge_number);
    if (!trn_ready) trn_ready_seen_low = 1;
    check_fill(edge_number);
    if (edge_number % 64 == 0) model.prune_slice_loads(edge_number);
  endtask

  // EDGE TIME
  // Time of the coming rising edge, seen from the sampling point.
  function automatic real edge_time_ns();
    return $realtime - 0.01 + clk_period / 2.0;
  endfunction

  // MONITORS
  task automatic on_steer(int edge_number);
    int group_id;
    group_rec group;
    if (debug)
      $display("debug edge %0d steer valid %b cluster %h pred %b sid %h tag %h", edge_number, steer_valid,
               steer_cluster, steer_pred_valid, steer_pred_sid, steer_tag);
    group_id = model.steer(edge_number, steer_valid, steer_cluster, steer_pred_valid, steer_pred_sid, steer_tag,
                           pred_en_settle());
    if (group_id < 0) return;
    group = model.groups[group_id];
    if (group.squashed) return;
    for (int lane = 0; lane < 4; lane++) begin
      instr_rec rec;
      if (!group.valid[lane]) continue;
      rec = model.instrs[group.lanes[lane]];
      if (rec.kind == KIND_STORE) begin
        if (auto_exec) push_exec(rec.id, edge_number + rand_range(exec_min, exec_max));
        if (auto_commit) push_commit(rec.id, 0);
      end
    end
  endtask

  function automatic int load_in_pipeline(logic [8:0] tag);
    foreach (model.pending_groups[i]) begin
      group_rec group;
      group = model.groups[model.pending_groups[i]];
      if (group.squashed) continue;
      for (int lane = 0; lane < 4; lane++)
        if (group.valid[lane] && model.instrs[group.lanes[lane]].kind == KIND_LOAD &&
            model.instrs[group.lanes[lane]].tag == tag) return group.lanes[lane];
    end
    return -1;
  endfunction

  task automatic on_fwd(int edge_number, int k);
    int id;
    if (debug) $display("debug edge %0d fwd%0d tag %h hit %0d data %h", edge_number, k, fwd_tag[k], fwd_hit[k],
                        fwd_data[k]);
    if (model.release_target(edge_number, k, fwd_tag[k]) < 0 && load_in_pipeline(fwd_tag[k]) >= 0) begin
      early_release_t early;
      early.edge_number = edge_number;
      early.slice = k;
      early.load_id = load_in_pipeline(fwd_tag[k]);
      early.tag = fwd_tag[k];
      early.hit = fwd_hit[k];
      early.data = fwd_data[k];
      early_releases.push_back(early);
      early_release_count++;
      return;
    end
    id = model.release_load(edge_number, k, fwd_tag[k], fwd_hit[k], fwd_data[k]);
    if (phase_active && fwd_hit[k]) begin
      if (phase_first < 0) begin
        phase_first = edge_number;
        phase_first_ns = edge_time_ns();
      end
      phase_last = edge_number;
      phase_last_ns = edge_time_ns();
      phase_count++;
    end
    after_release(id, edge_number, fwd_hit[k]);
  endtask

  task automatic after_release(int id, int edge_number, bit hit);
    if (id < 0) return;
    if (auto_check && hit && !model.instrs[id].squashed)
      push_check(id, model.instrs[id].addr, model.instrs[id].size, edge_number + rand_range(check_min, check_max));
  endtask

  task automatic apply_early_releases(int edge_number);
    early_release_t keep[$];
    foreach (early_releases[i]) begin
      int id;
      instr_rec load;
      load = model.instrs[early_releases[i].load_id];
      if (load.squashed && early_releases[i].edge_number <= load.squash_edge + FLUSH_QUIET) continue;
      if (!load.steered && !load.squashed) begin
        keep.push_back(early_releases[i]);
        continue;
      end
      if (model.release_target(early_releases[i].edge_number, early_releases[i].slice, early_releases[i].tag) >= 0) begin
        id = model.release_load(early_releases[i].edge_number, early_releases[i].slice, early_releases[i].tag,
                                early_releases[i].hit, early_releases[i].data);
        after_release(id, edge_number, early_releases[i].hit);
      end else
        bench_error($sformatf("fwd%0d released tag %h at edge %0d before steer, which then showed it %0s", early_releases[i].slice,
                              early_releases[i].tag, early_releases[i].edge_number,
                              load.pred ? $sformatf("predicted for cluster %0d", load.cluster) : "not predicted"));
    end
    early_releases = keep;
  endtask

  task automatic on_rpl(int edge_number, int k);
    credit_busy_until[k].push_back(edge_number + VERDICT_CREDIT_RETURN);
    if (debug) $display("debug edge %0d rpl%0d tag %h replay %0d", edge_number, k, rpl_tag[k], rpl_replay[k]);
    model.verdict(edge_number, k, rpl_tag[k], rpl_replay[k]);
    if (train_on_replay && rpl_replay[k]) begin
      foreach (model.instrs[i])
        if (model.instrs[i].kind == KIND_LOAD && model.instrs[i].tag == rpl_tag[k] && model.instrs[i].pred &&
            model.instrs[i].cluster == k && !model.instrs[i].squashed) begin
          push_train(TRAIN_WRONG_FORWARD, model.instrs[i].pc, '0);
          break;
        end
    end
  endtask

  task automatic on_disp_accept(int edge_number);
    void'(model.group_accept(edge_number, disp_queue[0].lanes, disp_queue[0].valid));
    void'(disp_queue.pop_front());
  endtask

  task automatic on_store_accept(int edge_number, int k);
    instr_rec rec;
    rec = model.instrs[st_queue[k][0].id];
    if (rec.cluster != k) bench_error($sformatf("bench sent store sid %h to cluster %0d, steered to %0d", rec.sid, k,
                                                rec.cluster));
    if (debug) $display("debug edge %0d exe%0d_st sid %h", edge_number, k, rec.sid);
    model.store_exec(edge_number, k, rec);
    void'(st_queue[k].pop_front());
  endtask

  task automatic on_check_accept(int edge_number, int k);
    instr_rec rec;
    rec = model.instrs[ld_queue[k][0].id];
    if (debug) $display("debug edge %0d exe%0d_ld tag %h sid %h", edge_number, k, rec.tag, rec.pred_sid);
    if (check_edges[k].size() < 64) check_edges[k].push_back(edge_number);
    void'(model.check_accept(edge_number, k, rec.id, rec.tag, rec.pred_sid, ld_queue[k][0].addr,
                             ld_queue[k][0].size));
    void'(ld_queue[k].pop_front());
  endtask

  // The core commits only stores that have executed, and executes none before its steer transfer.
  task automatic check_commit_order(int edge_number, int id);
    instr_rec rec;
    int executed;
    rec = model.instrs[id];
    executed = execution_edge(rec);
    a_commit_after_execution: assert (executed >= 0 && executed > rec.steer_edge && executed < edge_number)
      else bench_error($sformatf("bench committed store sid %h at edge %0d, executed at %0d, steered at %0d",
                                 rec.sid, edge_number, executed, rec.steer_edge));
  endtask

  // The flush point survives, everything created after it is squashed.
  task automatic on_flush(int edge_number);
    instr_rec point;
    point = model.instrs[flush_point];
    model.flush(edge_number, point.tag, flush_with_sid, flush_sid_value);
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < model.checks[k].size(); i++)
        if (model.checks[k][i].squashed && model.checks[k][i].squash_edge == edge_number)
          credit_busy_until[k].push_back(edge_number + 2 * CREDIT_RETURN);
    last_flush_edge = edge_number;
    for (int i = flush_point + 1; i < model.instrs.size(); i++)
      if (!model.instrs[i].squashed) begin
        model.instrs[i].squashed = 1;
        model.instrs[i].squash_edge = edge_number;
      end
    disp_queue.delete();
    for (int k = 0; k < 4; k++) begin
      exec_req_t keep_st[$];
      check_req_t keep_ld[$];
      for (int i = 0; i < st_queue[k].size(); i++)
        if (!model.instrs[st_queue[k][i].id].squashed) keep_st.push_back(st_queue[k][i]);
      for (int i = 0; i < ld_queue[k].size(); i++)
        if (!(model.instrs[ld_queue[k][i].id].squashed &&
              mdu_model::younger(model.instrs[ld_queue[k][i].id].tag, point.tag)))
          keep_ld.push_back(ld_queue[k][i]);
      st_queue[k] = keep_st;
      ld_queue[k] = keep_ld;
    end
    begin
      commit_req_t keep_cmt[$];
      foreach (cmt_queue[i])
        if (!model.instrs[cmt_queue[i].id].squashed) keep_cmt.push_back(cmt_queue[i]);
      cmt_queue = keep_cmt;
    end
  endtask

  // Squash everything after the instruction at flush_point and rewind tags and SIDs.
  task automatic request_flush(int point_id);
    int oldest_store;
    oldest_store = -1;
    for (int i = point_id + 1; i < model.instrs.size(); i++) begin
      instr_rec rec;
      rec = model.instrs[i];
      if (rec.squashed || rec.kind != KIND_STORE) continue;
      if (oldest_store < 0) oldest_store = i;
    end
    // The range is empty when every squashed store is still in the dispatch pipeline or in the bench.
    flush_point = point_id;
    flush_with_sid = oldest_store >= 0;
    flush_sid_value = oldest_store >= 0 ? model.instrs[oldest_store].sid : 8'h0;
    flush_request = 1;
    step(1);
    next_tag = model.instrs[point_id].tag + 1;
    if (oldest_store >= 0) next_sid = model.instrs[oldest_store].sid;
  endtask

  function automatic int pred_en_settle();
    return 6 + int'($ceil(2.0 * hclk_period / clk_period)) + 2;
  endfunction

  // RESET WINDOW
  // Readies must be low from the edge after rst_n falls until the reset ends, and high again by the
  // sixth rising edge after rst_n rises.
  task automatic check_reset_window(int edge_number);
    bit any_ready;
    bit all_ready;
    if (!in_core_reset) return;
    any_ready = disp_ready | trn_ready;
    all_ready = disp_ready & trn_ready;
    for (int k = 0; k < 4; k++) begin
      any_ready |= exe_st_ready[k] | exe_ld_ready[k];
      all_ready &= exe_st_ready[k] & exe_ld_ready[k];
    end
    if (reset_fall_cycle >= 0 && cycle >= reset_fall_cycle + 1 && reset_rise_cycle < 0 && any_ready === 1'b1)
      bench_error("a ready output is high while rst_n is low");
    if (reset_fall_cycle >= 0 && cycle >= reset_fall_cycle + 4) monitors_on = 1;
    if (reset_rise_cycle >= 0) begin
      if (all_ready === 1'b1) begin
        in_core_reset = 0;
        monitors_on = 1;
        reset_end_edge = cycle;
      end else if (cycle >= reset_rise_cycle + 6 && reset_bist_pending) begin
        in_core_reset = 0;
        monitors_on = 1;
        reset_end_edge = cycle;
      end else if (cycle >= reset_rise_cycle + 6 && !reset_late_reported) begin
        reset_late_reported = 1;
        bench_error($sformatf("readies not all high at the sixth edge after rst_n rose (disp %b trn %b st %b%b%b%b ld %b%b%b%b)",
                              disp_ready, trn_ready, exe_st_ready[3], exe_st_ready[2], exe_st_ready[1],
                              exe_st_ready[0], exe_ld_ready[3], exe_ld_ready[2], exe_ld_ready[1], exe_ld_ready[0]));
      end
    end
  endtask

  // HELD OUTPUTS
  task automatic check_held_outputs(int edge_number);
    bit recent_flush;
    for (int lane = 0; lane < 4; lane++) begin
      if (steer_valid[lane] !== 1'b1 && (steer_cluster[2*lane +: 2] !== 2'd0 || steer_pred_valid[lane] !== 1'b0 ||
                                         steer_pred_sid[8*lane +: 8] !== 8'd0 || steer_tag[9*lane +: 9] !== 9'd0) &&
          !steer_fields_reported) begin
        steer_fields_reported = 1;
        bench_error($sformatf("steer lane %0d without a result has fields that are not 0 (valid %b cluster %h pred %b sid %h tag %h)",
                              lane, steer_valid, steer_cluster, steer_pred_valid, steer_pred_sid, steer_tag));
      end
      if (steer_valid[lane] === 1'b1 && steer_pred_valid[lane] !== 1'b1 && steer_pred_sid[8*lane +: 8] !== 8'd0 &&
          !steer_fields_reported) begin
        steer_fields_reported = 1;
        bench_error($sformatf("steer lane %0d without a prediction has pred_sid %h", lane, steer_pred_sid[8*lane +: 8]));
      end
    end
    recent_flush = edge_number <= last_flush_edge + FLUSH_QUIET + 1;
    if (prev_steer_stalled && !recent_flush &&
        (steer_valid !== prev_steer_valid || steer_tag !== prev_steer_tag || steer_cluster !== prev_steer_cluster ||
         steer_pred_valid !== prev_steer_pred_valid || steer_pred_sid !== prev_steer_pred_sid))
      bench_error($sformatf("steer changed while held by steer_ready low (valid %b to %b)", prev_steer_valid,
                            steer_valid));
    prev_steer_stalled = steer_valid != 0 && !steer_ready;
    prev_steer_valid = steer_valid;
    prev_steer_tag = steer_tag;
    prev_steer_cluster = steer_cluster;
    prev_steer_pred_valid = steer_pred_valid;
    prev_steer_pred_sid = steer_pred_sid;
    for (int k = 0; k < 4; k++) begin
      if (prev_fwd_stalled[k] && !recent_flush &&
          (fwd_valid[k] !== 1'b1 || fwd_tag[k] !== prev_fwd_tag[k] || fwd_hit[k] !== prev_fwd_hit[k] ||
           fwd_data[k] !== prev_fwd_data[k]))
        bench_error($sformatf("fwd%0d changed while held by fwd%0d_ready low (tag %h)", k, k, prev_fwd_tag[k]));
      prev_fwd_stalled[k] = fwd_valid[k] && !fwd_ready[k];
      prev_fwd_tag[k] = fwd_tag[k];
      prev_fwd_hit[k] = fwd_hit[k];
      prev_fwd_data[k] = fwd_data[k];
      if (prev_rpl_stalled[k] && !recent_flush &&
          (rpl_valid[k] !== 1'b1 || rpl_tag[k] !== prev_rpl_tag[k] || rpl_replay[k] !== prev_rpl_replay[k]))
        bench_error($sformatf("rpl%0d changed while held by rpl%0d_ready low (tag %h)", k, k, prev_rpl_tag[k]));
      prev_rpl_stalled[k] = rpl_valid[k] && !rpl_ready[k];
      prev_rpl_tag[k] = rpl_tag[k];
      prev_rpl_replay[k] = rpl_replay[k];
    end
  endtask

  // LATENCIES
  task automatic check_deadlines(int edge_number);
    foreach (model.pending_groups[i]) begin
      group_rec group;
      group = model.groups[model.pending_groups[i]];
      if (group.squashed || !group.fast) continue;
      if (!steer_ready && edge_number <= group.accept_edge + STEER_LATENCY) group.fast = 0;
      else if (edge_number > group.accept_edge + STEER_LATENCY) begin
        group.fast = 0;
        bench_error($sformatf("group accepted at edge %0d not on steer by edge %0d", group.accept_edge,
                              group.accept_edge + STEER_LATENCY));
      end
    end
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < model.checks[k].size(); i++) begin
        check_rec check;
        check = model.checks[k][i];
        if (check.done || check.squashed || !check.fast) continue;
        if (!rpl_ready[k] && edge_number <= check.accept_edge + VERDICT_LATENCY) check.fast = 0;
        else if (edge_number > check.accept_edge + VERDICT_LATENCY) begin
          check.fast = 0;
          bench_error($sformatf("rpl%0d: no verdict for tag %h by edge %0d (load accepted at %0d, FIFO empty)", k,
                                check.tag, check.accept_edge + VERDICT_LATENCY, check.accept_edge));
        end
      end
  endtask

  // READIES
  task automatic check_readies(int edge_number);
    if (steer_ready) steer_ready_high_run++;
    else steer_ready_high_run = 0;
    for (int k = 0; k < 4; k++) begin
      int holding;
      int surely_holding;
      if (exe_st_ready[k] !== 1'b1) bench_error($sformatf("exe%0d_st_ready low outside reset and BIST", k));
      // credits of loads taken before this edge
      holding = 0;
      surely_holding = 0;
      for (int i = 0; i < model.checks[k].size(); i++) begin
        check_rec check;
        check = model.checks[k][i];
        if (!check.done && !check.squashed && check.accept_edge < edge_number) begin
          surely_holding++;
          holding++;
        end
      end
      while (credit_busy_until[k].size() > 0 && credit_busy_until[k][0] <= edge_number)
        void'(credit_busy_until[k].pop_front());
      holding += credit_busy_until[k].size();
      if (holding < VERDICT_DEPTH && exe_ld_ready[k] !== 1'b1)
        bench_error($sformatf("exe%0d_ld_ready low with %0d verdict credits at most in use", k, holding));
      if (surely_holding >= VERDICT_DEPTH && exe_ld_ready[k] !== 1'b0)
        bench_error($sformatf("exe%0d_ld_ready high with %0d loads waiting for a verdict", k, surely_holding));
    end
    if (steer_ready_high_run >= 7 && edge_number > last_flush_edge + 3 && disp_ready !== 1'b1)
      bench_error("disp_ready low although steer_ready has been high");
    if (edge_number > last_trn_accept + 16 && trn_ready !== 1'b1)
      bench_error("trn_ready low with the training queue drained");
  endtask

  // FILL BUS
  // One flop stage in each of the four slices puts a beat accepted at edge n on fill_out after edge n+3,
  // for exactly one cycle.
  localparam int FILL_LATENCY = 3;

  task automatic check_fill(int edge_number);
    int beat_edge;
    fill_valid_at[edge_number] = fill_in_valid;
    fill_data_at[edge_number] = fill_in_data;
    if (fill_valid_at.exists(edge_number - 40)) begin
      fill_valid_at.delete(edge_number - 40);
      fill_data_at.delete(edge_number - 40);
    end
    beat_edge = cycle - FILL_LATENCY;
    if (in_core_reset || !monitors_on || beat_edge <= reset_end_edge + 2) return;
    if (!fill_valid_at.exists(beat_edge)) return;
    if (fill_out_valid !== 1'(fill_valid_at[beat_edge]))
      bench_error($sformatf("fill_out_valid %b after edge %0d, beat at edge %0d had valid %0d", fill_out_valid,
                            cycle, beat_edge, fill_valid_at[beat_edge]));
    if (fill_valid_at[beat_edge]) begin
      fill_seen = 1;
      fill_last_data = fill_data_at[beat_edge];
      fill_checked++;
    end
    if (fill_seen && fill_out_data !== fill_last_data)
      bench_error($sformatf("fill_out_data after edge %0d is not the last beat's data", cycle));
  endtask

  // AHB-LITE MASTER
  bit ahb_busy = 0;
  bit ahb_checks_on = 0;
  bit ahb_in_error = 0;

  task automatic ahb_transfer_body(bit write, logic [7:0] addr, logic [2:0] size, logic [1:0] trans, logic [31:0] wdata,
                              bit select, output logic [31:0] rdata, output bit error);
    @(negedge hclk);
    ahb_sel = select;
    ahb_addr = addr;
    ahb_trans = trans;
    ahb_write = write;
    ahb_size = size;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = wdata;
    #0.01;
    error = 0;
    rdata = ahb_rdata;
    if (ahb_ready_out !== 1'b1) begin
      ahb_in_error = 1;
      if (ahb_resp !== 1'b1) bench_error($sformatf("AHB-Lite wait state without ERROR at address %h", addr));
      @(negedge hclk);
      #0.01;
      if (ahb_ready_out !== 1'b1 || ahb_resp !== 1'b1)
        bench_error($sformatf("AHB-Lite ERROR at address %h not completed in its second cycle", addr));
      error = 1;
      @(posedge hclk);
      ahb_in_error = 0;
    end else if (ahb_resp !== 1'b0) begin
      bench_error($sformatf("AHB-Lite response %b with HREADYOUT high in the first data cycle at address %h",
                            ahb_resp, addr));
      error = 1;
    end
  endtask

  task automatic ahb_read(logic [7:0] addr, output logic [31:0] rdata);
    bit error;
    ahb_transfer(0, addr, 3'd2, 2'b10, '0, 1, rdata, error);
    if (error) bench_error($sformatf("AHB-Lite read of %h answered ERROR", addr));
  endtask

  task automatic ahb_write_word(logic [7:0] addr, logic [31:0] wdata);
    bit error;
    logic [31:0] rdata;
    ahb_transfer(1, addr, 3'd2, 2'b10, wdata, 1, rdata, error);
    if (error) bench_error($sformatf("AHB-Lite write of %h answered ERROR", addr));
  endtask

  task automatic ahb_expect(logic [7:0] addr, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] rdata;
    ahb_read(addr, rdata);
    if ((rdata & mask) !== (expected & mask))
      bench_error($sformatf("%s: read %h at %h, expected %h under mask %h", what, rdata, addr, expected, mask));
  endtask

  // Outside transfers the slave must answer OKAY with no wait state.
  always @(negedge hclk) begin
    #0.02;
    if (ahb_checks_on && !ahb_in_error && (ahb_ready_out !== 1'b1 || ahb_resp !== 1'b0))
      bench_error($sformatf("AHB-Lite HREADYOUT %b HRESP %b outside an ERROR response", ahb_ready_out, ahb_resp));
  end

  // Status and counters are copied to the AHB-Lite side; wait for a fresh copy.
  task automatic ahb_settle();
    repeat (16) @(posedge hclk);
  endtask

  // TAP MASTER
  typedef enum int {
    TAP_RESET, TAP_IDLE, TAP_SELECT_DR, TAP_CAPTURE_DR, TAP_SHIFT_DR, TAP_EXIT1_DR, TAP_PAUSE_DR, TAP_EXIT2_DR,
    TAP_UPDATE_DR, TAP_SELECT_IR, TAP_CAPTURE_IR, TAP_SHIFT_IR, TAP_EXIT1_IR, TAP_PAUSE_IR, TAP_EXIT2_IR,
    TAP_UPDATE_IR
  } tap_state_e;

  tap_state_e tap_state = TAP_RESET;
  bit tap_known = 0;

  function automatic tap_state_e tap_next(tap_state_e state, bit mode);
    case (state)
      TAP_RESET: return mode ? TAP_RESET : TAP_IDLE;
      TAP_IDLE: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_DR: return mode ? TAP_SELECT_IR : TAP_CAPTURE_DR;
      TAP_CAPTURE_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_SHIFT_DR: return mode ? TAP_EXIT1_DR : TAP_SHIFT_DR;
      TAP_EXIT1_DR: return mode ? TAP_UPDATE_DR : TAP_PAUSE_DR;
      TAP_PAUSE_DR: return mode ? TAP_EXIT2_DR : TAP_PAUSE_DR;
      TAP_EXIT2_DR: return mode ? TAP_UPDATE_DR : TAP_SHIFT_DR;
      TAP_UPDATE_DR: return mode ? TAP_SELECT_DR : TAP_IDLE;
      TAP_SELECT_IR: return mode ? TAP_RESET : TAP_CAPTURE_IR;
      TAP_CAPTURE_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_SHIFT_IR: return mode ? TAP_EXIT1_IR : TAP_SHIFT_IR;
      TAP_EXIT1_IR: return mode ? TAP_UPDATE_IR : TAP_PAUSE_IR;
      TAP_PAUSE_IR: return mode ? TAP_EXIT2_IR : TAP_PAUSE_IR;
      TAP_EXIT2_IR: return mode ? TAP_UPDATE_IR : TAP_SHIFT_IR;
      default: return mode ? TAP_SELECT_DR : TAP_IDLE;
    endcase
  endfunction

  task automatic tap_clock(bit mode, bit data_in, output bit data_out);
    @(negedge tck);
    tms = mode;
    tdi = data_in;
    @(posedge tck);
    data_out = tdo;
    if (tap_known && tap_state != TAP_SHIFT_DR && tap_state != TAP_SHIFT_IR && tdo !== 1'b0) begin
      bench_error($sformatf("tdo %b outside Shift-IR and Shift-DR (state %s)", tdo, tap_state.name()));
    end
    if (tap_known && (tap_state == TAP_SHIFT_DR || tap_state == TAP_SHIFT_IR) && tdo === 1'bx)
      bench_error("tdo unknown in a shift state");
    tap_state = tap_next(tap_state, mode);
  endtask

  task automatic tap_reset_by_tms();
    bit unused;
    repeat (5) tap_clock(1, 0, unused);
    tap_state = TAP_RESET;
    tap_known = 1;
  endtask

  task automatic tap_to_idle();
    bit unused;
    if (tap_state != TAP_IDLE) tap_clock(0, 0, unused);
    if (tap_state != TAP_IDLE) bench_error($sformatf("bench TAP in %s, expected Run-Test/Idle", tap_state.name()));
  endtask

  task automatic tap_shift_ir_body(logic [3:0] instruction, output logic [3:0] captured);
    bit bit_out;
    tap_to_idle();
    tap_clock(1, 0, bit_out);
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    for (int i = 0; i < 4; i++) begin
      tap_clock(i == 3, instruction[i], bit_out);
      captured[i] = bit_out;
    end
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
  endtask

  task automatic tap_shift_dr_body(int length, logic [31:0] data_in, output logic [31:0] data_out);
    bit bit_out;
    data_out = '0;
    tap_to_idle();
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    for (int i = 0; i < length; i++) begin
      tap_clock(i == length - 1, data_in[i], bit_out);
      data_out[i] = bit_out;
    end
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
  endtask

  localparam logic [3:0] IR_IDCODE = 4'b0001;
  localparam logic [3:0] IR_MBIST_CTRL = 4'b1000;
  localparam logic [3:0] IR_MBIST_STATUS = 4'b1001;
  localparam logic [3:0] IR_BYPASS = 4'b1111;

  // A start request lowers the readies for its check window at once, so the BIST window opens first.
  task automatic ahb_start_bist();
    bist_window = 1;
    ahb_write_word(8'h08, 32'h1);
  endtask

  task automatic tap_start_bist();
    logic [3:0] captured;
    logic [31:0] unused;
    bist_window = 1;
    tap_shift_ir(IR_MBIST_CTRL, captured);
    if (captured !== 4'b0001) bench_error($sformatf("IR captured %b, expected 0001", captured));
    tap_shift_dr(1, 32'h1, unused);
  endtask

  task automatic tap_read_status(output logic [31:0] status);
    logic [3:0] captured;
    tap_shift_ir(IR_MBIST_STATUS, captured);
    tap_shift_dr(32, '0, status);
  endtask

  // PROGRAM ORDER BOOKKEEPING
  function automatic bit instr_retired(instr_rec rec);
    if (rec.squashed) return 1;
    if (!rec.steered) return 0;
    case (rec.kind)
      KIND_STORE: return rec.commit_edge >= 0;
      KIND_LOAD: return (!rec.pred || rec.released) && rec.checks_open <= 0;
      default: return 1;
    endcase
  endfunction

  function automatic int tags_in_flight();
    while (oldest_live < model.instrs.size() && instr_retired(model.instrs[oldest_live])) oldest_live++;
    if (oldest_live >= model.instrs.size()) return 0;
    return int'(9'(next_tag - model.instrs[oldest_live].tag));
  endfunction

  function automatic int sids_in_flight();
    void'(tags_in_flight());
    for (int i = oldest_live; i < model.instrs.size(); i++) begin
      instr_rec rec;
      rec = model.instrs[i];
      if (rec.kind == KIND_STORE && !rec.squashed && rec.commit_edge < 0) return int'(8'(next_sid - rec.sid));
    end
    return 0;
  endfunction

  // UNIT STATE
  function automatic bit pipeline_busy();
    if (disp_queue.size() > 0) return 1;
    foreach (model.pending_groups[i]) if (!model.groups[model.pending_groups[i]].squashed) return 1;
    return 0;
  endfunction

  function automatic bit bench_busy();
    if (disp_queue.size() > 0 || trn_queue.size() > 0 || cmt_queue.size() > 0 || flush_request) return 1;
    for (int k = 0; k < 4; k++) if (st_queue[k].size() > 0 || ld_queue[k].size() > 0) return 1;
    foreach (model.pending_groups[i]) if (!model.groups[model.pending_groups[i]].squashed) return 1;
    for (int k = 0; k < 4; k++) begin
      for (int i = 0; i < model.slice_loads[k].size(); i++) begin
        instr_rec rec;
        rec = model.instrs[model.slice_loads[k][i]];
        if (!rec.released && !rec.squashed) return 1;
      end
      if (model.checks_outstanding(k) > 0) return 1;
    end
    return 0;
  endfunction

  task automatic drain_body(int limit);
    int waited;
    bit saved_hold;
    saved_hold = commit_hold;
    commit_hold = 0;
    waited = 0;
    while (bench_busy()) begin
      step();
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("still busy after %0d cycles: disp %0d trn %0d cmt %0d st %0d/%0d/%0d/%0d ld %0d/%0d/%0d/%0d",
                              limit, disp_queue.size(), trn_queue.size(), cmt_queue.size(), st_queue[0].size(),
                              st_queue[1].size(), st_queue[2].size(), st_queue[3].size(), ld_queue[0].size(),
                              ld_queue[1].size(), ld_queue[2].size(), ld_queue[3].size()));
        model.final_checks();
        finish_run();
      end
    end
    step(2 * CREDIT_RETURN);
    commit_hold = saved_hold;
  endtask

  task automatic wait_steered(int id, int limit = 200);
    int waited;
    waited = 0;
    while (!model.instrs[id].steered && !model.instrs[id].squashed) begin
      step();
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("instruction tag %h not steered within %0d cycles", model.instrs[id].tag, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_released(int id, int limit = 300);
    int waited;
    waited = 0;
    while (!model.instrs[id].released) begin
      step();
      waited++;
      if (waited > limit) begin
        bench_error($sformatf("load tag %h not released within %0d cycles", model.instrs[id].tag, limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_training();
    int waited;
    waited = 0;
    while (trn_queue.size() > 0) begin
      step();
      waited++;
      if (waited > 5000) begin
        bench_error("training queue not drained");
        finish_run();
      end
    end
    while (cycle < model.train_last_settle + 2) step();
  endtask

  // Edge number of the next dispatch offer, when the bench queues are empty.
  function automatic int next_edge();
    return cycle + 2;
  endfunction

  function automatic void push_one(int id, int lane, int not_before = 0);
    case (lane)
      0: push_group(id, -1, -1, -1, not_before);
      1: push_group(-1, id, -1, -1, not_before);
      2: push_group(-1, -1, id, -1, not_before);
      default: push_group(-1, -1, -1, id, not_before);
    endcase
  endfunction

  // Dispatch a store alone so that rotation sends it to cluster k. Its store set must have no live entry.
  task automatic place_store(int id, int k);
    while (pipeline_busy()) step();
    push_one(id, (k - model.rotation) & 3);
    wait_steered(id);
    if (model.instrs[id].cluster != k)
      bench_error($sformatf("store sid %h went to cluster %0d, placed for %0d", model.instrs[id].sid,
                            model.instrs[id].cluster, k));
  endtask

  task automatic flush_at_edge(int point_id, int edge_number);
    while (cycle + 2 < edge_number) step();
    request_flush(point_id);
  endtask

  // PROBE SETS
  // One trained store set per cluster, used to count the window's credits.
  logic [47:0] probe_store_pc[4];
  logic [47:0] probe_load_pc[4];

  task automatic train_probe_sets();
    for (int k = 0; k < 4; k++) begin
      probe_store_pc[k] = pc_at(960 + 8 * k, 41);
      probe_load_pc[k] = pc_at(961 + 8 * k, 42);
      push_train(TRAIN_VIOLATION, probe_load_pc[k], probe_store_pc[k]);
    end
    wait_training();
  endtask

  // A store waits in cluster k with WINDOW_ENTRIES + 1 loads behind it, one load per group. Exactly
  // WINDOW_ENTRIES must be predicted; the last one finds no credit.
  task automatic credit_probe_body(int k, string what);
    int store_id;
    int loads[$];
    int predicted;
    bit saved_exec;
    logic [47:0] addr;
    saved_exec = auto_exec;
    auto_exec = 0;
    addr = random_addr();
    store_id = new_store(probe_store_pc[k], 2'd3, addr, rand64());
    place_store(store_id, k);
    step(ENTRY_LATE + 4);
    for (int i = 0; i <= WINDOW_ENTRIES; i++) begin
      int id;
      id = new_load(probe_load_pc[k], 2'(rand_range(0, 3)), addr);
      loads.push_back(id);
      push_one(id, rand_range(0, 3));
    end
    wait_steered(loads[WINDOW_ENTRIES], 400);
    predicted = 0;
    foreach (loads[i]) begin
      instr_rec rec;
      rec = model.instrs[loads[i]];
      if (rec.pred && rec.cluster == k && rec.pred_sid == model.instrs[store_id].sid) predicted++;
      if (i < WINDOW_ENTRIES && !rec.pred)
        bench_error($sformatf("%s: probe load %0d of cluster %0d not predicted", what, i, k));
      if (i == WINDOW_ENTRIES && rec.pred)
        bench_error($sformatf("%s: cluster %0d took load %0d with its window full", what, k, i));
    end
    if (predicted != WINDOW_ENTRIES)
      bench_error($sformatf("%s: %0d loads waiting in cluster %0d, expected %0d", what, predicted, k, WINDOW_ENTRIES));
    push_exec(store_id, cycle + 3);
    auto_exec = saved_exec;
    drain();
  endtask

  // BIST
  bit [31:0] status_word;

  function automatic bit all_st_ready(logic value);
    for (int k = 0; k < 4; k++) if (exe_st_ready[k] !== value) return 0;
    return 1;
  endfunction

  function automatic bit any_functional_ready();
    bit any;
    any = disp_ready === 1'b1 || trn_ready === 1'b1;
    for (int k = 0; k < 4; k++) any |= exe_st_ready[k] === 1'b1 || exe_ld_ready[k] === 1'b1;
    return any;
  endfunction

  // A run is seen as every exe<k>_st_ready low; all functional readies must stay low until it ends.
  int bist_runs = 0;

  task automatic bist_expect_run_body(string what, int start_limit, bit already_started);
    int start;
    int finish;
    bist_window = 1;
    start = already_started ? cycle : -1;
    for (int i = 0; i < start_limit && start < 0; i++) begin
      step();
      if (all_st_ready(1'b0)) start = cycle;
    end
    if (start < 0) begin
      bench_error($sformatf("%s: no BIST run started within %0d cycles", what, start_limit));
      bist_window = 0;
      return;
    end
    finish = -1;
    // The run ends when the first functional ready rises; the rest must follow within a few cycles, which
    // the ready checks see once the BIST window closes.
    while (finish < 0) begin
      step();
      if (cycle <= start + 3) continue;
      if (any_functional_ready()) finish = cycle;
      if (cycle > start + 3200) begin
        bench_error($sformatf("%s: BIST run still going after 3200 cycles", what));
        finish = cycle;
      end
    end
    if (finish - start >= 3000)
      bench_error($sformatf("%s: BIST run took %0d cycles", what, finish - start));
    model.bist_end(finish);
    bist_runs++;
    step(4);
    bist_window = 0;
  endtask

  task automatic expect_status(string what, logic [31:0] expected, logic [31:0] mask, bit through_tap = 0);
    if (through_tap) tap_read_status(status_word);
    else begin
      ahb_settle();
      ahb_read(8'h0C, status_word);
    end
    if ((status_word & mask) !== (expected & mask))
      bench_error($sformatf("%s: BIST status %h, expected %h under mask %h", what, status_word, expected, mask));
  endtask

  localparam logic [31:0] ST_BUSY = 32'h1;
  localparam logic [31:0] ST_DONE = 32'h2;
  localparam logic [31:0] ST_FAIL = 32'h4;
  localparam logic [31:0] ST_REFUSED_AHB = 32'h8;
  localparam logic [31:0] ST_REFUSED_TAP = 32'h10;
  localparam logic [31:0] ST_ALL = 32'h0FFF_001F;

  // PLANTED FAULTS
  // Each macro takes another class in each of the two BIST tests, so every class meets both kinds of
  // macro and both values. Rows and columns are spread over the array.
  function automatic fault_t fault_plan(int macro, int test_index);
    int rows = macro < 4 ? 256 : 128;
    int address_bits = macro < 4 ? 8 : 7;
    int turn = macro / 4 + test_index;
    fault_t fault = NO_FAULT;
    fault.kind = fault_kind_e'(1 + (macro + test_index) % 4);
    fault.macro = macro;
    fault.row = (53 * macro + 101 * test_index) % rows;
    fault.column = (29 * macro + 17 * test_index) % 64;
    fault.value = turn % 2 == 1;
    fault.rising = turn < 2;
    if (fault.kind == FAULT_DECODER) fault.column %= address_bits;
    if (fault.kind == FAULT_COUPLING) begin
      fault.aggressor_row = test_index == 1 ? fault.row + 1 : fault.row - 1;
      fault.aggressor_column = fault.column;
    end
    return fault;
  endfunction

  function automatic string fault_name(fault_t fault);
    case (fault.kind)
      FAULT_STUCK:
        return $sformatf("macro %0d row %0d bit %0d stuck at %0d", fault.macro, fault.row, fault.column, fault.value);
      FAULT_TRANSITION:
        return $sformatf("macro %0d row %0d bit %0d unable to change to %0d", fault.macro, fault.row, fault.column,
                         fault.value);
      FAULT_COUPLING:
        return $sformatf("macro %0d row %0d bit %0d forced to %0d when row %0d %s", fault.macro, fault.row,
                         fault.column, fault.value, fault.aggressor_row, fault.rising ? "rises" : "falls");
      FAULT_DECODER:
        return $sformatf("macro %0d row address bit %0d stuck at %0d", fault.macro, fault.column, fault.value);
      default:
        return "no fault";
    endcase
  endfunction

  task automatic planted_fault_run(fault_t fault, bit through_tap, logic [31:0] kept);
    string what;
    logic [31:0] expected;
    what = fault_name(fault);
    expected = ST_DONE | ST_FAIL | (32'h1 << (16 + fault.macro)) | kept;
    planted = fault;
    if (through_tap) tap_start_bist();
    else ahb_start_bist();
    bist_expect_run(what, 300);
    planted = NO_FAULT;
    expect_status(what, expected, ST_ALL, through_tap);
    expect_status({what, ", read through the other interface"}, expected, ST_ALL, !through_tap);
  endtask

  task automatic planted_faults(bit through_tap);
    logic [31:0] kept;
    for (int macro = 0; macro < MACROS; macro++) begin
      $display("fail_map bit %0d: %s", 16 + macro, model_paths[macro]);
      if (model_claims[macro] != 1)
        bench_error($sformatf("%0d memory models answer to fail_map bit %0d", model_claims[macro], 16 + macro));
    end

    // An accepted run clears the refusal bit of its own side only, so the other side's bit stays as the
    // test left it.
    expect_status("before the planted faults", ST_DONE, ST_BUSY | ST_DONE | ST_FAIL | 32'h0FFF_0000, through_tap);
    kept = status_word & (through_tap ? ST_REFUSED_AHB : ST_REFUSED_TAP);

    for (int macro = 0; macro < MACROS; macro++)
      planted_fault_run(fault_plan(macro, through_tap ? 0 : 1), through_tap, kept);

    // GOOD MEMORIES AGAIN
    if (through_tap) tap_start_bist();
    else ahb_start_bist();
    bist_expect_run("good memories after the planted faults", 300);
    expect_status("good memories after the planted faults", ST_DONE | kept, ST_ALL, through_tap);
    expect_status("good memories after the planted faults, read through the other interface", ST_DONE | kept, ST_ALL,
                  !through_tap);
  endtask

  // COUNTERS
  task automatic check_counters(string what);
    step(20);
    ahb_settle();
    ahb_expect(8'h10, 32'(model.fwd_hits), '1, {what, " fwd_count"});
    ahb_expect(8'h14, 32'(model.replays), '1, {what, " rpl_count"});
    ahb_expect(8'h18, 32'(model.violations), '1, {what, " viol_count"});
  endtask

  bit pred_en_now = 1;

  task automatic set_pred_en(bit value);
    ahb_write_word(8'h04, {31'd0, value});
    model.set_pred_en(cycle, value);
    pred_en_now = value;
  endtask

  // RESETS
  task automatic clear_bench_queues();
    disp_queue.delete();
    for (int k = 0; k < 4; k++) begin
      st_queue[k].delete();
      ld_queue[k].delete();
    end
    cmt_queue.delete();
    trn_queue.delete();
    flush_request = 0;
  endtask

  task automatic core_reset_assert(bit at_once = 0);
    if (!at_once) begin
      @(negedge clk);
      #(clk_period * 0.3);
    end
    wait (!engine_active);
    rst_n = 1'b0;
    reset_fall_cycle = cycle;
    reset_rise_cycle = -1;
    reset_late_reported = 0;
    in_core_reset = 1;
    monitors_on = 0;
    prev_steer_stalled = 0;
    foreach (prev_fwd_stalled[k]) begin
      prev_fwd_stalled[k] = 0;
      prev_rpl_stalled[k] = 0;
    end
    retired_model_errors += model.errors;
    model = new(WINDOW_ENTRIES);
    model.pred_en_values[0] = pred_en_now;
    executed_unseen.delete();
    oldest_live = 0;
    trn_first_accept = -1;
    fill_seen = 0;
    clear_bench_queues();
    foreach (traffic_last_store[j]) traffic_last_store[j] = -1;
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    #(clk_period * 0.2);
    rst_n = 1'b1;
    reset_rise_cycle = cycle;
    while (in_core_reset) begin
      step();
      if (cycle > reset_rise_cycle + 12) begin
        bench_error("core reset did not end within 12 cycles");
        finish_run();
      end
    end
  endtask

  task automatic power_up(bit tck_stopped);
    // The slices take the core reset from a spine register one edge late, so from an arbitrary
    // power-up state their assertions stay off until the reset has reached them.
    $assertoff;
    tck_running = !tck_stopped;
    rst_n = 1'b0;
    hresetn = 1'b0;
    trst_n = 1'b0;
    reset_fall_cycle = 0;
    in_core_reset = 1;
    repeat (4) @(posedge hclk);
    ahb_checks_on = 1;
    repeat (8) @(posedge clk);
    $asserton;
    #0.4;
    trst_n = 1'b1;
    tap_state = TAP_RESET;
    tap_known = 1;
    @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    core_reset_release();
    ready_checks_on = 1;
  endtask

  // TRAFFIC

  task automatic traffic_setup();
    for (int j = 0; j < TRAFFIC_SETS; j++) begin
      traffic_store_pc[j] = pc_at(600 + 3 * j, 20 + j % 8);
      traffic_load_pc[j][0] = pc_at(601 + 3 * j, 30 + j % 8);
      traffic_load_pc[j][1] = pc_at(602 + 3 * j, 10 + j % 8);
      traffic_last_store[j] = -1;
    end
    for (int i = 0; i < 8; i++) traffic_addr[i] = {16'h0, rand32()} & ~48'h7;
  endtask

  task automatic traffic_train();
    for (int j = 0; j < TRAFFIC_SETS; j++) begin
      push_train(TRAIN_VIOLATION, traffic_load_pc[j][0], traffic_store_pc[j]);
      push_train(TRAIN_VIOLATION, traffic_load_pc[j][1], traffic_store_pc[j]);
    end
    wait_training();
  endtask

  function automatic logic [47:0] random_addr();
    logic [63:0] bits;
    bits = rand64();
    return {bits[47:3], 3'b000};
  endfunction

  function automatic logic [47:0] random_pc();
    logic [63:0] bits;
    logic [47:0] pc;
    bits = rand64();
    pc = {bits[47:2], 2'b00};
    pc[27:22] = 6'd63;
    return pc;
  endfunction

  // Most traffic uses a few store sets, so that their last store is usually still in flight.
  function automatic int hot_set();
    return chance(80) ? rand_range(0, 3) : rand_range(4, TRAFFIC_SETS - 1);
  endfunction

  task automatic traffic_group();
    int lanes[4];
    logic [3:0] valid;
    valid = chance(60) ? 4'b1111 : 4'(rand_range(1, 15));
    for (int lane = 0; lane < 4; lane++) begin
      int pick;
      lanes[lane] = -1;
      if (!valid[lane]) continue;
      pick = rand_range(0, 99);
      if (pick < 30 && sids_in_flight() < 96) begin
        int j;
        j = hot_set();
        lanes[lane] = new_store(chance(85) ? traffic_store_pc[j] : random_pc(), 2'(rand_range(0, 3)),
                                traffic_addr[rand_range(0, 7)], rand64());
        traffic_last_store[j] = lanes[lane];
      end else if (pick < 75) begin
        int j;
        logic [47:0] addr;
        logic [1:0] size;
        j = hot_set();
        addr = traffic_addr[rand_range(0, 7)];
        size = 2'(rand_range(0, 3));
        if (traffic_last_store[j] >= 0 && chance(85)) begin
          addr = model.instrs[traffic_last_store[j]].addr;
          if (chance(90)) size = 2'(rand_range(0, model.instrs[traffic_last_store[j]].size));
        end
        lanes[lane] = new_load(chance(85) ? traffic_load_pc[j][rand_range(0, 1)] : random_pc(), size, addr);
      end else
        lanes[lane] = new_other(random_pc());
    end
    if (lanes[0] < 0 && lanes[1] < 0 && lanes[2] < 0 && lanes[3] < 0) return;
    push_group(lanes[0], lanes[1], lanes[2], lanes[3], 0);
  endtask

  // Flush at a recently steered instruction; only loads and other instructions that are already steered
  // are passed over, so no store younger than the flush point can have committed.
  task automatic traffic_flush();
    int point;
    int back;
    point = -1;
    for (int i = model.instrs.size() - 1; i >= oldest_live; i--)
      if (model.instrs[i].steered && !model.instrs[i].squashed) begin
        point = i;
        break;
      end
    if (point < 0) return;
    disp_hold = 1;
    while (disp_queue.size() > 0 && disp_queue[0].offered) step();
    back = rand_range(0, 6);
    while (back > 0) begin
      int previous;
      previous = point - 1;
      while (previous >= oldest_live && model.instrs[previous].squashed) previous--;
      if (previous < oldest_live || model.instrs[previous].kind == KIND_STORE ||
          model.instrs[point].kind == KIND_STORE) break;
      point = previous;
      back--;
    end
    request_flush(point);
    disp_hold = 0;
  endtask

  task automatic traffic_run_body(int cycles);
    for (int c = 0; c < cycles && !traffic_stop; c++) begin
      step();
      if (in_core_reset || bist_window) continue;
      if (disp_queue.size() < 2 && tags_in_flight() < 200) traffic_group();
      if (traffic_flush_per_10k > 0 && rand_range(0, 9999) < traffic_flush_per_10k) traffic_flush();
      if (chance(traffic_train_pct) && trn_queue.size() < 2) begin
        int a;
        int b;
        a = rand_range(0, TRAFFIC_SETS - 1);
        b = chance(97) ? a : rand_range(0, TRAFFIC_SETS - 1);
        push_train(TRAIN_VIOLATION, traffic_load_pc[a][rand_range(0, 1)], traffic_store_pc[b]);
      end
      if (chance(traffic_fill_pct) && fill_queue.size() < 4) push_fill(chance(50), {9{rand32()}});
    end
  endtask

  // FINISH
  bit finishing = 0;

  task automatic finish_run();
    if (finishing) return;
    finishing = 1;
    if (model != null) model.final_checks();
    $display("STATS %s: cycles %0d, predicted loads %0d, unpredicted %0d, fwd hits %0d, hit-0 releases %0d, replays %0d, exact predictions %0d, open %0d, fill beats %0d, BIST runs %0d, early releases %0d",
             test_name, cycle, model.predicted_count, model.unpredicted_loads, model.fwd_hits, model.hit0_releases,
             model.replays, model.exact_predictions, model.uncertain_predictions, fill_checked, bist_runs,
             early_release_count);
    if (total_errors() == 0) $display("BENCH PASS");
    else begin
      $display("BENCH FAIL: %0d errors", total_errors());
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  // SMALL SEQUENCES
  task automatic wait_idle_queues(int limit = 2000);
    int waited;
    waited = 0;
    while (pipeline_busy()) begin
      step();
      waited++;
      if (waited > limit) begin
        bench_error("dispatch queue did not empty");
        finish_run();
      end
    end
  endtask

  // A lone instruction that later serves as a flush point.
  task automatic dispatch_marker(output int id);
    id = new_other(random_pc());
    push_one(id, 0);
    wait_steered(id);
  endtask

  // A store set is checked by dispatching its store and then its load.
  task automatic check_pair_body(logic [47:0] load_pc, logic [47:0] store_pc, bit expect_pred, string what);
    int store_id;
    int load_id;
    logic [47:0] addr;
    addr = random_addr();
    store_id = new_store(store_pc, 2'd3, addr, rand64());
    push_one(store_id, rand_range(0, 3));
    wait_steered(store_id);
    step(ENTRY_LATE + 3);
    load_id = new_load(load_pc, 2'd2, addr);
    push_one(load_id, rand_range(0, 3));
    wait_steered(load_id);
    if (expect_pred && !(model.instrs[load_id].pred && model.instrs[load_id].pred_sid == model.instrs[store_id].sid &&
                         model.instrs[load_id].cluster == model.instrs[store_id].cluster))
      bench_error($sformatf("%s: load not predicted on its store", what));
    if (!expect_pred && model.instrs[load_id].pred)
      bench_error($sformatf("%s: load predicted, expected none", what));
    drain();
  endtask

  // WORKLOAD
  localparam int WORK_SETS = 120;
  int work_forwards = 0;
  int work_cycles = 0;
  real power_from_ns = 0.0;
  real power_to_ns = 0.0;

  function automatic logic [47:0] work_store_pc(int j);
    return pc_at(2 * j, 9);
  endfunction

  function automatic logic [47:0] work_load_pc(int j);
    return pc_at(2 * j + 1, 9);
  endfunction

  task automatic workload_round(int load_groups, bit power_phase);
    int stores[$];
    int by_cluster[4][$];
    int set_of[int];
    int loads[$];
    int depth;
    int start;
    int phase_cycles;

    // STORE BURST
    for (int g = 0; g < WORK_SETS / 4; g++) begin
      int ids[4];
      for (int lane = 0; lane < 4; lane++) begin
        ids[lane] = new_store(work_store_pc(4 * g + lane), 2'd3, random_addr(), rand64());
        set_of[ids[lane]] = 4 * g + lane;
        stores.push_back(ids[lane]);
      end
      push_group(ids[0], ids[1], ids[2], ids[3], 0);
    end
    wait_steered(stores[WORK_SETS - 1], 400);
    foreach (stores[i]) by_cluster[model.instrs[stores[i]].cluster].push_back(stores[i]);
    depth = WORK_SETS / 4;
    for (int k = 0; k < 4; k++)
      if (by_cluster[k].size() != depth)
        bench_error($sformatf("store burst put %0d stores in cluster %0d, expected %0d", by_cluster[k].size(), k,
                              depth));
    step(ENTRY_LATE + 4);

    // LOAD PHASE
    phase_active = 1;
    phase_first = -1;
    phase_last = -1;
    phase_count = 0;
    start = next_edge() + 1;
    for (int g = 0; g < load_groups; g++) begin
      int ids[4];
      for (int k = 0; k < 4; k++) begin
        int store_id;
        store_id = by_cluster[k][g % depth];
        ids[k] = new_load(work_load_pc(set_of[store_id]), 2'(rand_range(0, 3)), model.instrs[store_id].addr);
        loads.push_back(ids[k]);
      end
      push_group(ids[0], ids[1], ids[2], ids[3], start);
    end
    for (int g = 0; g < depth; g++)
      for (int k = 0; k < 4; k++) push_exec(by_cluster[k][g], start + g + STEER_LATENCY);
    while (disp_queue.size() > 0) step();
    wait_steered(loads[loads.size() - 1], 2000);
    foreach (loads[i])
      if (model.instrs[loads[i]].pred) wait_released(loads[i], 2000);
    phase_active = 0;
    phase_cycles = phase_last - phase_first + 1;
    work_forwards += phase_count;
    work_cycles += phase_cycles;
    $display("load phase: %0d forwards in %0d cycles from edge %0d", phase_count, phase_cycles, phase_first);
    foreach (loads[i])
      if (!model.instrs[loads[i]].pred || !model.instrs[loads[i]].release_hit) begin
        bench_error($sformatf("workload load tag %h: predicted %0d, hit %0d", model.instrs[loads[i]].tag,
                              model.instrs[loads[i]].pred, model.instrs[loads[i]].release_hit));
        break;
      end
    if (power_phase) begin
      power_from_ns = phase_first_ns;
      power_to_ns = phase_last_ns;
    end

    // COMMITS
    // Stores that never executed because their loads went unpredicted still have to commit.
    foreach (stores[i]) begin
      if (model.instrs[stores[i]].exec_edge < 0 && !st_queue_holds(stores[i])) push_exec(stores[i], cycle + 2);
      push_commit(stores[i], 0);
    end
    drain();
  endtask

  function automatic bit st_queue_holds(int id);
    for (int k = 0; k < 4; k++)
      foreach (st_queue[k][i]) if (st_queue[k][i].id == id) return 1;
    return 0;
  endfunction

  task automatic test_workload();
    real rate;
    auto_exec = 0;
    auto_commit = 0;
    check_min = 1;
    check_max = 1;
    for (int j = 0; j < WORK_SETS; j++) push_train(TRAIN_VIOLATION, work_load_pc(j), work_store_pc(j));
    wait_training();
    workload_round(WORK_SETS / 4, 0);
    workload_round(WORK_SETS / 4, 0);
    workload_round(320, 1);
    check_counters("workload");
    rate = work_cycles > 0 ? real'(work_forwards) / real'(work_cycles) : 0.0;
    $display("FIGURE forward_rate %0.3f", rate);
    $display("FIGURE power_from_ns %0.3f", power_from_ns);
    $display("FIGURE power_to_ns %0.3f", power_to_ns);
    $display("FIGURE cycles %0d", cycle);
    if (rate < 3.96) bench_error($sformatf("forward rate %0.3f below 3.96", rate));
    if (power_to_ns - power_from_ns < 300.0)
      bench_error($sformatf("power window of %0.1f ns is shorter than 300 ns", power_to_ns - power_from_ns));
  endtask

  // RESETS
  task automatic ahb_read_during(logic [7:0] addr, logic [31:0] expected, string what);
    logic [31:0] data;
    ahb_read(addr, data);
    if (data !== expected) bench_error($sformatf("%s: read %h at %h, expected %h", what, data, addr, expected));
  endtask

  task automatic test_resets();
    int group_ids[3];
    int check_id;
    logic [31:0] count_before;
    logic [31:0] count_read;
    int count_at_reset;
    bit started;

    // POWER-UP WITH TCK STOPPED
    // The TAP has seen no tck edge since power-up; a second trst_n pulse must not start a run either.
    step(50);
    #3;
    trst_n = 1'b0;
    #7;
    trst_n = 1'b1;
    step(400);
    expect_status("tck stopped", 32'h0, ST_BUSY | ST_DONE);
    tck_running = 1;
    tap_reset_by_tms();

    // CORE RESET IN MID-TRAFFIC
    traffic_setup();
    traffic_train();
    traffic_stop = 0;
    fork
      traffic_run(1000000);
    join_none
    step(400);
    ahb_settle();
    ahb_read(8'h10, count_before);
    fork
      ahb_read_during(8'h00, AHB_ID, "id read across the core reset");
    join_none
    #1.1;
    count_at_reset = model.fwd_hits;
    core_reset_assert();
    wait (!ahb_busy);
    ahb_read(8'h10, count_read);
    if (count_read < count_before || count_read > 32'(count_at_reset))
      bench_error($sformatf("fwd_count read %h during the core reset, expected the last copy, from %h to %h",
                            count_read, count_before, count_at_reset));

    // offers that wait for the first ready cycle
    group_ids[0] = new_store(random_pc(), 2'd3, random_addr(), rand64());
    group_ids[1] = new_load(random_pc(), 2'd1, random_addr());
    group_ids[2] = new_other(random_pc());
    push_group(group_ids[0], group_ids[1], group_ids[2], -1, 0);
    push_train(TRAIN_VIOLATION, probe_pc_load_spare(), probe_pc_store_spare());
    check_id = new_load(random_pc(), 2'd3, 48'h0000_1234_5670);
    model.instrs[check_id].steered = 1;
    model.instrs[check_id].cluster = 2;
    model.instrs[check_id].pred_sid = 8'h35;
    push_check(check_id, 48'h0000_1234_5670, 2'd3, 0);
    step(6);
    ahb_read_during(8'h00, AHB_ID, "id read in the core reset");
    core_reset_release();
    step(1);
    if (model.instrs[group_ids[0]].accept_edge < 0 || model.instrs[group_ids[0]].accept_edge > reset_end_edge + 1)
      bench_error($sformatf("group offered through the reset accepted at edge %0d, readies high after edge %0d",
                            model.instrs[group_ids[0]].accept_edge, reset_end_edge));
    if (trn_first_accept < 0 || trn_first_accept > reset_end_edge + 1)
      bench_error($sformatf("training event offered through the reset accepted at edge %0d", trn_first_accept));
    if (model.checks[2].size() == 0 || model.checks[2][0].accept_edge > reset_end_edge + 1)
      bench_error("load check offered through the reset not accepted in the first ready cycle");
    step(300);
    push_train(TRAIN_VIOLATION, traffic_load_pc[0][0], traffic_store_pc[0]);
    step(300);
    traffic_stop = 1;
    step(2);
    drain();
    check_pair(probe_pc_load_spare(), probe_pc_store_spare(), 1, "training accepted in the first ready cycle");
    check_counters("after the core reset");

    // BIST START CROSSING AT A CORE RESET
    ahb_start_bist();
    @(posedge hclk);
    #0.2;
    bist_window = 1;
    reset_bist_pending = 1;
    core_reset_assert(1);
    step(5);
    core_reset_release();
    reset_bist_pending = 0;
    bist_expect_run("start crossing a core reset", 100, all_st_ready(1'b0));
    expect_status("start crossing a core reset", ST_DONE, ST_ALL);

    // AHB RESET WHILE A BIST START CROSSES
    ahb_start_bist();
    @(posedge hclk);
    #0.2;
    hresetn = 1'b0;
    bist_window = 1;
    repeat (4) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    @(posedge hclk);
    @(posedge hclk);
    ahb_write_word(8'h04, 32'h0);
    model.set_pred_en(cycle, 0);
    pred_en_now = 0;
    ahb_expect(8'h04, 32'h0, '1, "ctrl written in the first cycle after the AHB reset");
    set_pred_en(1);
    started = 0;
    for (int i = 0; i < 300 && !started; i++) begin
      step();
      if (all_st_ready(1'b0)) started = 1;
    end
    if (started) begin
      bist_expect_run("start crossing an AHB reset", 10, 1);
      expect_status("start crossing an AHB reset, run", ST_DONE, ST_ALL);
    end else begin
      bist_window = 0;
      expect_status("start crossing an AHB reset, no run", ST_DONE, ST_BUSY | ST_DONE | ST_FAIL);
    end
    $display("AHB reset during a crossing start: run %0s", started ? "carried out" : "dropped");

    // AHB RESET IN MID-TRAFFIC
    traffic_stop = 0;
    fork
      traffic_run(1000000);
    join_none
    step(200);
    wait (!ahb_busy);
    hresetn = 1'b0;
    repeat (5) @(posedge hclk);
    #0.2;
    hresetn = 1'b1;
    step(200);
    ahb_expect(8'h04, 32'h1, '1, "ctrl after the AHB reset");
    ahb_expect(8'h00, AHB_ID, '1, "id after the AHB reset");
    traffic_stop = 1;
    step(2);
    drain();
    check_counters("after the AHB reset");

    // TAP RESET DURING A BIST RUN
    tap_start_bist();
    fork
      bist_expect_run("TAP reset during a run", 200);
      begin
        wait (bist_window && all_st_ready(1'b0));
        #500;
        tms = 1'b1;
        trst_n = 1'b0;
        tap_known = 0;
        #45;
        trst_n = 1'b1;
        tap_state = TAP_RESET;
        tap_known = 1;
      end
    join
    begin
      bit unused;
      logic [31:0] idcode;
      tap_clock(1, 0, unused);
      tap_clock(1, 0, unused);
      tap_shift_dr(32, '0, idcode);
      if (idcode !== IDCODE) bench_error($sformatf("IDCODE %h after the TAP reset", idcode));
    end
    expect_status("TAP reset during a run, AHB", ST_DONE, ST_ALL);
    expect_status("TAP reset during a run, TAP", ST_DONE, ST_ALL, 1);
    step(400);
    drain();
  endtask

  function automatic logic [47:0] probe_pc_load_spare();
    return pc_at(1000, 50);
  endfunction

  function automatic logic [47:0] probe_pc_store_spare();
    return pc_at(1005, 51);
  endfunction

  // FLUSH
  logic [47:0] flush_store_pc[4];
  logic [47:0] flush_load_pc[4];

  task automatic train_flush_sets();
    for (int j = 0; j < 4; j++) begin
      flush_store_pc[j] = pc_at(700 + 4 * j, 12 + j);
      flush_load_pc[j] = pc_at(701 + 4 * j, 22 + j);
      push_train(TRAIN_VIOLATION, flush_load_pc[j], flush_store_pc[j]);
    end
    wait_training();
  endtask

  // Four stores of the flush sets, one group, so they land in four clusters.
  task automatic flush_stores(output int stores[4]);
    for (int j = 0; j < 4; j++) stores[j] = new_store(flush_store_pc[j], 2'd3, random_addr(), rand64());
    push_group(stores[0], stores[1], stores[2], stores[3], 0);
    wait_steered(stores[3]);
    step(ENTRY_LATE + 3);
  endtask

  task automatic flush_loads(int stores[4], output int loads[4], input int not_before = 0);
    for (int j = 0; j < 4; j++)
      loads[j] = new_load(flush_load_pc[j], 2'(rand_range(0, 3)), model.instrs[stores[j]].addr);
    push_group(loads[0], loads[1], loads[2], loads[3], not_before);
  endtask

  task automatic test_flush();
    int stores[4];
    int loads[4];
    int older[4];
    int point;
    int start;

    train_flush_sets();
    train_probe_sets();
    commit_hold = 1;

    // DISPATCH PIPELINE AND WINDOW
    for (int delta = 0; delta <= 8; delta++) begin
      auto_exec = 0;
      flush_stores(stores);
      dispatch_marker(point);
      start = next_edge() + 2;
      flush_loads(stores, loads, start);
      flush_at_edge(point, start + delta);
      foreach (loads[j])
        if (!model.instrs[loads[j]].squashed) bench_error($sformatf("flush at +%0d: load %0d not squashed", delta, j));
      // the stores are still in flight, but the flush cleared the LFST
      flush_loads(stores, loads);
      wait_steered(loads[3]);
      foreach (loads[j])
        if (model.instrs[loads[j]].pred) bench_error($sformatf("flush at +%0d: load predicted from a cleared LFST", delta));
      for (int j = 0; j < 4; j++) push_exec(stores[j], cycle + 2 + j);
      auto_exec = 1;
      drain();
    end

    // RELEASES HELD BY FWD_READY LOW
    for (int k = 0; k < 4; k++) fwd_ready_pct[k] = 0;
    flush_stores(stores);
    flush_loads(stores, older);
    wait_steered(older[3]);
    dispatch_marker(point);
    flush_loads(stores, loads);
    wait_steered(loads[3]);
    step(12);
    request_flush(point);
    step(FLUSH_QUIET + 2);
    for (int k = 0; k < 4; k++) fwd_ready_pct[k] = 100;
    drain();
    foreach (older[j])
      if (!model.instrs[older[j]].released || !model.instrs[older[j]].release_hit)
        bench_error($sformatf("held release of the older load %0d lost in a flush", j));
    foreach (loads[j])
      if (model.instrs[loads[j]].released) bench_error($sformatf("squashed held load %0d was released", j));

    // ROB TAG REUSE
    // The tags of the squashed loads come back at once; the new loads must see no trace of the flush.
    flush_stores(stores);
    flush_loads(stores, loads);
    drain();
    foreach (loads[j])
      if (!model.instrs[loads[j]].pred || !model.instrs[loads[j]].release_hit)
        bench_error($sformatf("load %0d with a reused tag: predicted %0d, hit %0d", j, model.instrs[loads[j]].pred,
                              model.instrs[loads[j]].release_hit));

    // LOAD CHECKS IN FLIGHT
    for (int delta = 0; delta <= 4; delta++) begin
      auto_check = 0;
      flush_stores(stores);
      dispatch_marker(point);
      flush_loads(stores, loads);
      foreach (loads[j]) wait_released(loads[j]);
      start = next_edge() + 1;
      foreach (loads[j]) push_check(loads[j], model.instrs[loads[j]].addr, model.instrs[loads[j]].size, start);
      flush_at_edge(point, start + delta);
      auto_check = 1;
      drain();
    end

    // VERDICTS HELD BY RPL_READY LOW
    for (int k = 0; k < 4; k++) rpl_ready_pct[k] = 0;
    flush_stores(stores);
    flush_loads(stores, older);
    dispatch_marker(point);
    flush_loads(stores, loads);
    foreach (loads[j]) wait_released(loads[j]);
    while (ld_queue[0].size() + ld_queue[1].size() + ld_queue[2].size() + ld_queue[3].size() > 0) step();
    step(10);
    request_flush(point);
    step(FLUSH_QUIET + 2);
    for (int k = 0; k < 4; k++) rpl_ready_pct[k] = 100;
    drain();
    for (int k = 0; k < 4; k++)
      for (int i = 0; i < model.checks[k].size(); i++) begin
        check_rec check;
        check = model.checks[k][i];
        if (check.squashed && check.done) bench_error($sformatf("rpl%0d: squashed verdict tag %h came out", k, check.tag));
      end

    // SQUASHED LOAD WAITING ON EXE_LD
    begin
      int store_id;
      int young[3];
      int waiting[$];
      int k;
      logic [47:0] addr;
      k = 1;
      rpl_ready_pct[k] = 0;
      addr = random_addr();
      store_id = new_store(probe_store_pc[k], 2'd3, addr, rand64());
      place_store(store_id, k);
      step(ENTRY_LATE + 3);
      for (int i = 0; i < VERDICT_DEPTH; i++) begin
        int id;
        id = new_load(probe_load_pc[k], 2'd3, addr);
        push_one(id, 0);
      end
      wait_idle_queues();
      while (ld_queue[k].size() > 0) step();
      step(6);
      if (exe_ld_ready[k] !== 1'b0) bench_error("exe_ld_ready high with every verdict credit in use");
      dispatch_marker(point);
      foreach (young[i]) begin
        young[i] = new_load(probe_load_pc[k], 2'd3, addr);
        push_one(young[i], 0);
      end
      foreach (young[i]) wait_released(young[i]);
      step(4);
      if (ld_queue[k].size() == 0 || !ld_queue[k][0].offered)
        bench_error("no load check waiting on exe_ld while the credits are used up");
      for (int i = 0; i < ld_queue[k].size(); i++) waiting.push_back(ld_queue[k][i].id);
      request_flush(point);
      step(FLUSH_QUIET + 2);
      rpl_ready_pct[k] = 100;
      drain();
      for (int i = 0; i < model.checks[k].size(); i++)
        if (model.checks[k][i].load_id inside {waiting})
          bench_error("withdrawn load check was taken by the slice");
    end

    // PREDICTED LOAD HELD IN D5 BY STEER_READY LOW
    begin
      int store_id;
      int load_id;
      int k;
      logic [47:0] addr;
      k = 3;
      auto_exec = 0;
      addr = random_addr();
      store_id = new_store(probe_store_pc[k], 2'd3, addr, rand64());
      place_store(store_id, k);
      dispatch_marker(point);
      step(ENTRY_LATE + 3);
      steer_ready_pct = 0;
      load_id = new_load(probe_load_pc[k], 2'd3, addr);
      push_one(load_id, 0);
      step(12);
      request_flush(point);
      step(FLUSH_QUIET + 2);
      steer_ready_pct = 100;
      push_exec(store_id, cycle + 2);
      auto_exec = 1;
      drain();
      if (!model.instrs[load_id].squashed) bench_error("held load not squashed");
      credit_probe(k, "after a flush of a load held in D5");
    end

    // DISPATCH PIPELINE FULL AT THE FLUSH
    // With steer_ready low the groups fill D5's head and skid entries and then D4 to D1, and disp_ready
    // falls. The flush comes at edge t with disp_ready low at t and t + 1, so the pipeline holds a group in
    // every stage, D1 included, in the cycle in which the flush acts on it. Once steer_ready rises, every
    // steer transfer must belong to a group dispatched after the flush: the model fails any other. The
    // stalled groups are four lanes wide in the first round and one lane wide in the second.
    for (int round = 0; round < 2; round++) begin
      int width;
      int after[3];
      int waited;
      logic ready_at_flush;
      logic ready_after_flush;
      width = round == 0 ? 4 : 1;
      dispatch_marker(point);
      steer_ready_pct = 0;
      for (int g = 0; g < 8; g++) begin
        int ids[4];
        for (int lane = 0; lane < 4; lane++) ids[lane] = lane < width ? new_other(random_pc()) : -1;
        push_group(ids[0], ids[1], ids[2], ids[3], 0);
      end
      waited = 0;
      while (!(disp_offer && disp_ready === 1'b0)) begin
        step();
        waited++;
        if (waited > 40) begin
          bench_error($sformatf("full pipeline, width %0d: no dispatch refused within 40 cycles", width));
          break;
        end
      end
      request_flush(point);
      ready_at_flush = disp_ready;
      step();
      ready_after_flush = disp_ready;
      if (ready_at_flush !== 1'b0 || ready_after_flush !== 1'b0)
        bench_error($sformatf("full pipeline, width %0d: disp_ready %b at the flush edge and %b after it, not low",
                              width, ready_at_flush, ready_after_flush));
      step(FLUSH_QUIET);
      steer_ready_pct = 100;
      foreach (after[i]) begin
        after[i] = new_other(random_pc());
        push_one(after[i], i);
      end
      wait_steered(after[2]);
      drain();
      foreach (after[i])
        if (model.instrs[after[i]].squashed || !model.instrs[after[i]].steered)
          bench_error($sformatf("full pipeline, width %0d: group dispatched after the flush not steered", width));
    end

    // WHOLE WINDOW FLUSHED
    // One flush squashes every entry of a full window. The flush point is store A, and the youngest load,
    // written last into entry 9, is 254 tags after it and across the tag wrap, the farthest that fewer than
    // 256 tags in flight allow. Entry 9 is freed for it by a load on store B, which then commits.
    begin
      int store_a;
      int store_b;
      int load_b;
      int youngest;
      int k;
      k = 2;
      auto_exec = 0;
      store_b = new_store(flush_store_pc[0], 2'd3, random_addr(), rand64());
      place_store(store_b, k);
      while (next_tag[1] != 1'b1 || next_tag[7:0] < 8'd2) push_one(new_other(random_pc()), 0);
      store_a = new_store(probe_store_pc[k], 2'd3, random_addr(), rand64());
      place_store(store_a, k);
      step(ENTRY_LATE + 3);
      while (9'(next_tag - model.instrs[store_a].tag) < 9'd230) begin
        int ids[4];
        for (int lane = 0; lane < 4; lane++)
          ids[lane] = 9'(next_tag - model.instrs[store_a].tag) < 9'd230 ? new_other(random_pc()) : -1;
        push_group(ids[0], ids[1], ids[2], ids[3], 0);
      end
      for (int i = 0; i < WINDOW_ENTRIES; i++) begin
        int id;
        if (i == 9) begin
          id = new_load(flush_load_pc[0], 2'd3, model.instrs[store_b].addr);
          load_b = id;
        end else
          id = new_load(probe_load_pc[k], 2'(rand_range(0, 3)), model.instrs[store_a].addr);
        push_one(id, 0);
      end
      wait_idle_queues();
      step(ENTRY_LATE + 4);
      commit_hold = 0;
      push_exec(store_b, cycle + 2);
      wait_released(load_b);
      while (model.instrs[store_b].commit_edge < 0) step();
      commit_hold = 1;
      step(CREDIT_RETURN);
      youngest = new_load(probe_load_pc[k], 2'd3, model.instrs[store_a].addr);
      push_one(youngest, 0);
      wait_steered(youngest);
      if (9'(model.instrs[youngest].tag - model.instrs[store_a].tag) != 9'd254 ||
          model.instrs[youngest].tag[8] == model.instrs[store_a].tag[8])
        bench_error($sformatf("whole window: youngest load tag %h, flush point %h", model.instrs[youngest].tag,
                              model.instrs[store_a].tag));
      step(ENTRY_LATE + 4);
      request_flush(store_a);
      push_exec(store_a, cycle + 4);
      auto_exec = 1;
      drain();
      credit_probe(k, "after a whole window was flushed");
    end

    // CREDITS AFTER ALL FLUSHES
    for (int k = 0; k < 4; k++) credit_probe(k, "after the flushes");

    // FLUSH_SID
    // The squashed stores take SIDs 92 to 96, so flush_sid has bit 1 low and the range crosses into
    // a new group of four SIDs.
    commit_hold = 0;
    flush_sid_then_bist(0, "flush", 92);

    // FLUSH_SID AT EVERY INDEX
    flush_sid_sweep();
  endtask

  // Two stores squashed by flush_sid start at each SID index in turn, the wrap bit alternating. A start
  // that is accepted shows that every slice set both to done. A core reset then ends the run and restarts
  // the SIDs at the next index, which keeps the sweep short.
  task automatic flush_sid_sweep();
    int refused;
    refused = 0;
    auto_exec = 0;
    for (int index = 0; index < SIDS; index++) begin
      int point;
      int stores[2];
      int low_since;
      bit accepted;
      core_reset_assert();
      step(3);
      core_reset_release();
      bist_window = 0;
      next_sid = {1'(index % 2), 7'(index)};
      dispatch_marker(point);
      foreach (stores[i]) stores[i] = new_store(random_pc(), 2'd3, random_addr(), rand64());
      push_group(stores[0], stores[1]);
      wait_steered(stores[1]);
      request_flush(point);
      if (!flush_with_sid || flush_sid_value != model.instrs[stores[0]].sid)
        bench_error($sformatf("flush sweep at index %0d: flush_sid not sent", index));
      step(DONE_LATE);
      ahb_start_bist();
      low_since = -1;
      accepted = 0;
      for (int i = 0; i < 80 && !accepted; i++) begin
        step();
        if (low_since < 0 && all_st_ready(1'b0)) low_since = cycle;
        if (low_since >= 0 && all_st_ready(1'b1)) break;
        if (low_since >= 0 && cycle > low_since + 16) accepted = 1;
      end
      if (!accepted) begin
        refused++;
        bench_error($sformatf("flush sweep: no run after flush_sid %h squashed SIDs %h and %h", flush_sid_value,
                              model.instrs[stores[0]].sid, model.instrs[stores[1]].sid));
      end
    end
    core_reset_assert();
    step(3);
    core_reset_release();
    bist_window = 0;
    auto_exec = 1;
    $display("flush_sid sweep: %0d of %0d starts refused", refused, SIDS);
  endtask

  // Stores after the flush point are squashed with flush_sid; their SIDs must all become done, so that the
  // idle unit accepts a BIST start. The youngest squashed store is alone in lane 0 of its group.
  task automatic flush_sid_then_bist(bit through_tap, string what, int first_sid = -1);
    int stores[4];
    int loads[4];
    int point;
    int last_store;
    drain();
    if (first_sid >= 0) begin
      pad_sids(7'h7F, 7'(first_sid));
      drain();
    end
    dispatch_marker(point);
    commit_hold = 1;
    exec_min = 1;
    exec_max = 8;
    flush_stores(stores);
    flush_loads(stores, loads);
    last_store = new_store(random_pc(), 2'd3, random_addr(), rand64());
    push_one(last_store, 0);
    wait_steered(last_store);
    step(10);
    request_flush(point);
    if (!flush_with_sid) bench_error("bench sent the flush without flush_sid");
    commit_hold = 0;
    exec_max = 4;
    drain();
    foreach (stores[j]) if (!model.instrs[stores[j]].squashed) bench_error("store after the flush point not squashed");
    if (through_tap) tap_start_bist();
    else ahb_start_bist();
    bist_expect_run({what, ": BIST after flush_sid"}, 300);
    expect_status({what, ": BIST after flush_sid"}, ST_DONE, ST_BUSY | ST_DONE | ST_FAIL |
                  (through_tap ? ST_REFUSED_TAP : ST_REFUSED_AHB), through_tap);
    // the SIDs are reused by the next stores
    check_pair(flush_load_pc[0], flush_store_pc[0], 0, "flush set after the run");
  endtask

  // WRAP
  task automatic test_wrap();
    logic [47:0] store_pc[4];
    logic [47:0] load_pc[4];
    int point;

    for (int j = 0; j < 4; j++) begin
      store_pc[j] = pc_at(300 + 5 * j, 3 + j);
      load_pc[j] = pc_at(301 + 5 * j, 13 + j);
      push_train(TRAIN_VIOLATION, load_pc[j], store_pc[j]);
    end
    train_probe_sets();
    wait_training();

    // SID AND TAG WRAP
    auto_commit = 0;
    for (int batch = 0; batch < 80; batch++) begin
      int stores[4];
      int loads[4];
      int pad[4];
      for (int j = 0; j < 4; j++) stores[j] = new_store(store_pc[j], 2'(rand_range(0, 3)), random_addr(), rand64());
      push_group(stores[0], stores[1], stores[2], stores[3], 0);
      for (int j = 0; j < 4; j++) pad[j] = new_other(random_pc());
      push_group(pad[0], pad[1], pad[2], pad[3], 0);
      for (int j = 0; j < 4; j++)
        loads[j] = new_load(load_pc[j], 2'(rand_range(0, 3)), model.instrs[stores[j]].addr);
      push_group(loads[0], loads[1], loads[2], loads[3], 0);
      foreach (loads[j]) wait_released(loads[j]);
      foreach (loads[j])
        if (!model.instrs[loads[j]].pred || model.instrs[loads[j]].pred_sid != model.instrs[stores[j]].sid ||
            !model.instrs[loads[j]].release_hit)
          bench_error($sformatf("wrap batch %0d load %0d: predicted %0d on sid %h, store sid %h, hit %0d", batch, j,
                                model.instrs[loads[j]].pred, model.instrs[loads[j]].pred_sid,
                                model.instrs[stores[j]].sid, model.instrs[loads[j]].release_hit));
      foreach (stores[j]) push_commit(stores[j], 0);
    end
    drain();
    auto_commit = 1;

    // FLUSH ACROSS THE TAG WRAP
    while (next_tag[7:0] != 8'hF9) begin
      int id;
      id = new_other(random_pc());
      push_one(id, 0);
    end
    wait_idle_queues();
    begin
      int stores[4];
      int older[4];
      int loads[4];
      for (int j = 0; j < 4; j++) stores[j] = new_store(store_pc[j], 2'd3, random_addr(), rand64());
      push_group(stores[0], stores[1], stores[2], stores[3], 0);
      wait_steered(stores[3]);
      dispatch_marker(point);
      for (int j = 0; j < 4; j++) loads[j] = new_load(load_pc[j], 2'd3, model.instrs[stores[j]].addr);
      push_group(loads[0], loads[1], loads[2], loads[3], 0);
      wait_steered(loads[3]);
      if (model.instrs[loads[0]].tag[8] == model.instrs[loads[3]].tag[8])
        bench_error("the flush group does not cross the tag wrap");
      request_flush(point);
      drain();
      foreach (loads[j]) if (model.instrs[loads[j]].released) bench_error("load across the tag wrap survived the flush");
    end

    // STALE STORE SETS
    begin
      int store_id;
      int load_id;
      int reuse_id;
      int k;
      k = 1;
      store_id = new_store(store_pc[0], 2'd3, random_addr(), rand64());
      place_store(store_id, k);
      drain();
      step(4);
      load_id = new_load(load_pc[0], 2'd3, model.instrs[store_id].addr);
      push_one(load_id, 0);
      wait_steered(load_id);
      if (model.instrs[load_id].pred) bench_error("load predicted on a committed store");
      while (8'(next_sid - model.instrs[store_id].sid) != 8'd128) begin
        int ids[4];
        for (int lane = 0; lane < 4; lane++)
          if (8'(next_sid - model.instrs[store_id].sid) < 8'd128)
            ids[lane] = new_store(random_pc(), 2'd3, random_addr(), rand64());
          else
            ids[lane] = -1;
        push_group(ids[0], ids[1], ids[2], ids[3], 0);
        while (disp_queue.size() > 2) step();
        while (sids_in_flight() > 64) step();
      end
      drain();
      reuse_id = new_store(random_pc(), 2'd3, random_addr(), rand64());
      if (model.instrs[reuse_id].sid[6:0] != model.instrs[store_id].sid[6:0] ||
          model.instrs[reuse_id].sid[7] == model.instrs[store_id].sid[7])
        bench_error("bench did not reach the other wrap of the stale SID");
      auto_exec = 0;
      place_store(reuse_id, (k + 2) % 4);
      step(ENTRY_LATE + 3);
      load_id = new_load(load_pc[0], 2'd3, model.instrs[store_id].addr);
      push_one(load_id, 0);
      wait_steered(load_id);
      if (model.instrs[load_id].pred) bench_error("load predicted on a stale store set after the SID wrapped");
      push_exec(reuse_id, cycle + 2);
      auto_exec = 1;
      drain();
      check_pair(load_pc[0], store_pc[0], 1, "set after its stale store");
    end
  endtask

  // WINDOW
  logic [47:0] age_store_pc[3];
  logic [47:0] age_load_pc[3];

  task automatic test_window();
    int store_id;
    int loads[$];
    int k;
    logic [47:0] addr;

    for (int j = 0; j < 3; j++) begin
      age_store_pc[j] = pc_at(880 + 4 * j, 33 + j);
      age_load_pc[j] = pc_at(881 + 4 * j, 43 + j);
      push_train(TRAIN_VIOLATION, age_load_pc[j], age_store_pc[j]);
    end
    train_probe_sets();

    // FULL WINDOWS
    for (int slice = 0; slice < 4; slice++) credit_probe(slice, "fill");

    // COMMIT RELEASES WAITING LOADS
    // The core executes the loads' store without presenting it on exe<k>_st, so only its commit releases
    // them. Older stores commit in the same cycle, which moves the store through every commit lane.
    k = 2;
    for (int position = 0; position < 4; position++) begin
      loads.delete();
      commit_hold = 1;
      for (int i = 0; i < position; i++) push_one(new_store(random_pc(), 2'd3, random_addr(), rand64()), i);
      wait_idle_queues();
      auto_exec = 0;
      addr = random_addr();
      store_id = new_store(probe_store_pc[k], 2'd3, addr, rand64());
      place_store(store_id, k);
      executed_unseen[store_id] = model.instrs[store_id].steer_edge + 1;
      step(ENTRY_LATE + 3);
      for (int i = 0; i < WINDOW_ENTRIES; i++) begin
        int id;
        id = new_load(probe_load_pc[k], 2'd3, addr);
        loads.push_back(id);
        push_one(id, 0);
      end
      wait_idle_queues();

      // wait out every commit delay, so that all the commits go together when the hold lifts
      while (cycle < executed_unseen[store_id] + commit_delay_max + 2) step();
      step(4);
      foreach (loads[i])
        if (model.instrs[loads[i]].released) bench_error("load released before its store committed");
      commit_hold = 0;
      step();
      if (model.instrs[store_id].commit_edge < 0 || cmt_valid[position] !== 1'b1 ||
          cmt_sid[8*position +: 8] !== model.instrs[store_id].sid)
        bench_error($sformatf("the waiting loads' store did not commit in lane %0d", position));
      foreach (loads[i]) wait_released(loads[i]);
      foreach (loads[i])
        if (model.instrs[loads[i]].release_hit) bench_error("load released with data from a store never presented");
      auto_exec = 1;
      drain();
    end
    credit_probe(k, "after commit releases");

    // OLDEST FIRST
    k = 0;
    loads.delete();
    for (int s = 0; s < 4; s++) fwd_ready_pct[s] = 0;
    addr = random_addr();
    store_id = new_store(probe_store_pc[k], 2'd3, addr, rand64());
    place_store(store_id, k);
    step(ENTRY_LATE + 3);
    for (int i = 0; i < 8; i++) begin
      int id;
      id = new_load(probe_load_pc[k], 2'(rand_range(0, 3)), addr);
      loads.push_back(id);
      push_one(id, 0);
    end
    wait_idle_queues();
    step(12);
    for (int s = 0; s < 4; s++) fwd_ready_pct[s] = 100;
    drain();
    for (int i = 1; i < loads.size(); i++)
      if (model.instrs[loads[i]].release_edge <= model.instrs[loads[i - 1]].release_edge)
        bench_error($sformatf("ready load %0d released at edge %0d, the older one before it at %0d", i,
                              model.instrs[loads[i]].release_edge, model.instrs[loads[i - 1]].release_edge));
    if (model.instrs[loads[loads.size() - 1]].release_edge - model.instrs[loads[0]].release_edge > loads.size() + 2)
      bench_error("ready loads not released one per cycle once fwd_ready rose");

    // AGE ORDER AFTER REUSE
    // A full window waits on stores A and B in turn. A frees the even entries and loads on C refill them,
    // so every odd entry is older than its neighbours. B and C then wake everything while fwd_ready is low.
    begin
      int stores[3];
      int refill[$];
      int order[$];
      k = 3;
      loads.delete();
      auto_exec = 0;
      for (int j = 0; j < 3; j++) begin
        stores[j] = new_store(age_store_pc[j], 2'd3, random_addr(), rand64());
        place_store(stores[j], k);
      end
      step(ENTRY_LATE + 3);
      for (int i = 0; i < WINDOW_ENTRIES; i++) begin
        int id;
        id = new_load(age_load_pc[i % 2], 2'(rand_range(0, 3)), model.instrs[stores[i % 2]].addr);
        loads.push_back(id);
        push_one(id, 0);
      end
      wait_idle_queues();
      step(ENTRY_LATE + 4);
      push_exec(stores[0], cycle + 2);
      for (int i = 0; i < WINDOW_ENTRIES; i += 2) wait_released(loads[i]);
      step(CREDIT_RETURN);
      for (int i = 0; i < WINDOW_ENTRIES / 2; i++) begin
        int id;
        id = new_load(age_load_pc[2], 2'(rand_range(0, 3)), model.instrs[stores[2]].addr);
        refill.push_back(id);
        push_one(id, 0);
      end
      wait_idle_queues();
      step(ENTRY_LATE + 4);
      fwd_ready_pct[k] = 0;
      push_exec(stores[1], cycle + 2);
      push_exec(stores[2], cycle + 3);
      step(12);
      fwd_ready_pct[k] = 100;
      drain();
      for (int i = 1; i < WINDOW_ENTRIES; i += 2) order.push_back(loads[i]);
      foreach (refill[i]) order.push_back(refill[i]);
      foreach (order[i]) begin
        if (!model.instrs[order[i]].released || !model.instrs[order[i]].release_hit)
          bench_error($sformatf("age order: load tag %h released %0d with hit %0d", model.instrs[order[i]].tag,
                                model.instrs[order[i]].released, model.instrs[order[i]].release_hit));
        else if (i > 0 && model.instrs[order[i]].release_edge <= model.instrs[order[i - 1]].release_edge)
          bench_error($sformatf("age order: load tag %h released at edge %0d, the older tag %h at %0d",
                                model.instrs[order[i]].tag, model.instrs[order[i]].release_edge,
                                model.instrs[order[i - 1]].tag, model.instrs[order[i - 1]].release_edge));
      end
      auto_exec = 1;
      credit_probe(k, "after age order");
    end

    // SID DONE BEFORE THE ENTRY IS WRITTEN
    // The load is predicted in D4 and held in D5 while its store commits; either outcome of the race
    // between the commit and the entry is legal, but there must be exactly one release.
    for (int hold = 4; hold <= 16; hold += 6) begin
      int load_id;
      k = 1;
      auto_commit = 0;
      addr = random_addr();
      store_id = new_store(probe_store_pc[k], 2'd3, addr, rand64());
      place_store(store_id, k);
      step(ENTRY_LATE + 6);
      steer_ready_pct = 0;
      load_id = new_load(probe_load_pc[k], 2'd3, addr);
      push_one(load_id, 0);
      step(hold);
      push_commit(store_id, 0);
      step(8);
      steer_ready_pct = 100;
      auto_commit = 1;
      drain();
      $display("held load: predicted %0d, released %0d with hit %0d", model.instrs[load_id].pred,
               model.instrs[load_id].released, model.instrs[load_id].release_hit);
    end

    for (int slice = 0; slice < 4; slice++) credit_probe(slice, "at the end");
  endtask

  // TRAINING
  task automatic test_training();
    logic [47:0] load1, load2, load3, load4, store1, store2, store3;
    int loads[$];

    // neighbouring fields: load1 and load2 share row 100, store1 and store2 share row 125
    load1 = pc_at(400, 1);
    load2 = pc_at(401, 2);
    store1 = pc_at(500, 3);
    store2 = pc_at(501, 4);
    load3 = pc_at(408, 5);
    store3 = pc_at(409, 6);
    load4 = pc_at(420, 7);

    check_pair(load1, store1, 0, "untrained pair");
    push_train(TRAIN_VIOLATION, load1, store1);
    wait_training();
    check_pair(load1, store1, 1, "first pair");
    push_train(TRAIN_VIOLATION, load2, store2);
    wait_training();
    check_pair(load2, store2, 1, "second pair in the same rows");
    check_pair(load1, store1, 1, "first pair after the second was trained");

    // SAME ROW
    push_train(TRAIN_VIOLATION, load3, store3);
    wait_training();
    check_pair(load3, store3, 1, "load and store in one row");

    // CONFIDENCE
    push_train(TRAIN_WRONG_FORWARD, load1, '0);
    wait_training();
    check_pair(load1, store1, 1, "confidence 2");
    push_train(TRAIN_WRONG_FORWARD, load1, '0);
    wait_training();
    check_pair(load1, store1, 0, "confidence 1");
    push_train(TRAIN_WRONG_FORWARD, load1, '0);
    push_train(TRAIN_WRONG_FORWARD, load1, '0);
    push_train(TRAIN_WRONG_FORWARD, pc_at(777, 33), '0);
    wait_training();
    check_pair(load1, store1, 0, "confidence 0");
    check_pair(load2, store2, 1, "neighbour after wrong forwards");
    push_train(TRAIN_VIOLATION, load1, store1);
    wait_training();
    check_pair(load1, store1, 1, "confidence restored");

    // STORE SETS MERGE
    push_train(TRAIN_VIOLATION, load2, store1);
    wait_training();
    check_pair(load2, store1, 1, "merged set, load of the second set");
    check_pair(load1, store1, 1, "merged set, load of the first set");
    push_train(TRAIN_VIOLATION, load4, store1);
    wait_training();
    check_pair(load4, store1, 1, "new load joins a set");

    // LOOKUPS DURING TRAINING
    trn_ready_seen_low = 0;
    for (int i = 0; i < 8; i++) push_train(TRAIN_VIOLATION, pc_at(440 + 2 * i, 8), pc_at(441 + 2 * i, 8));
    begin
      int store_id;
      store_id = new_store(store1, 2'd3, random_addr(), rand64());
      push_one(store_id, 0);
      for (int i = 0; i < 24; i++) begin
        int id;
        id = new_load(i % 2 ? load1 : load4, 2'd3, model.instrs[store_id].addr);
        push_one(id, 0);
      end
    end
    wait_training();
    if (!trn_ready_seen_low) bench_error("trn_ready never fell with eight events offered back to back");
    drain();
    for (int i = 0; i < 8; i++) check_pair(pc_at(440 + 2 * i, 8), pc_at(441 + 2 * i, 8), 1, "queued training");

    // PRED_EN
    set_pred_en(0);
    step(20);
    check_pair(load1, store1, 0, "pred_en 0");
    set_pred_en(1);
    step(20);
    begin
      int store_id;
      int load_id;
      store_id = new_store(store1, 2'd3, random_addr(), rand64());
      set_pred_en(0);
      step(20);
      push_one(store_id, 0);
      wait_steered(store_id);
      set_pred_en(1);
      step(20);
      load_id = new_load(load1, 2'd3, model.instrs[store_id].addr);
      push_one(load_id, 0);
      wait_steered(load_id);
      if (model.instrs[load_id].pred) bench_error("load predicted on a store dispatched with pred_en 0");
      drain();
    end
    check_pair(load1, store1, 1, "pred_en back to 1");

    // REFUSED START
    training_under_refused_start();

    // EVERY STORE SET
    // New pairs take the remaining SSIDs up to 127. The sets are then swept sixteen times, with every
    // start of the SIDs modulo 4 and every rotation, so each SID is allocated in each lane and waited
    // on in each cluster.
    sweep_load_pc.delete();
    sweep_store_pc.delete();
    wait_training();
    for (int pair = int'(model.ssit.counter); pair < 128; pair++) begin
      sweep_load_pc.push_back(pc_at(2 * sweep_load_pc.size(), 48 + sweep_load_pc.size() % 8));
      sweep_store_pc.push_back(pc_at(2 * sweep_store_pc.size() + 1, 56 + sweep_store_pc.size() % 4));
      push_train(TRAIN_VIOLATION, sweep_load_pc[$], sweep_store_pc[$]);
      while (trn_queue.size() > 2) step();
    end
    wait_training();
    for (int pass = 0; pass < 16; pass++)
      for (int first = 0; first < sweep_load_pc.size(); first += 4) sweep_sets(first, 2'(pass), pass / 4);
    drain();

    // SSID COUNTER WRAP
    // The counter has handed out SSID 127, so the next new pair takes SSID 0 and joins load1's set.
    push_train(TRAIN_VIOLATION, pc_at(300, 40), pc_at(301, 40));
    wait_training();
    check_pair(pc_at(300, 40), store1, 1, "new pair after the SSID counter wrapped");
    check_counters("training");
  endtask

  // REFUSED START DURING TRAINING
  // A store held back from execution keeps a SID allocated, so every start in this sweep is refused.
  // The first trial measures how long a request takes to reach the core; the others place the event
  // so that the request meets it at each step from its acceptance to its second write.
  task automatic training_under_refused_start();
    int hold_id;
    int latency;
    int hits[int];
    int in_flight;
    int at_once;

    auto_exec = 0;
    hold_id = new_store(pc_at(700, 22), 2'd3, random_addr(), rand64());
    push_one(hold_id, 0);
    wait_steered(hold_id);
    auto_exec = 1;

    latency = -1;
    for (int trial = 0; trial < 9; trial++) begin
      logic [47:0] load_pc;
      logic [47:0] store_pc;
      int launch;
      int request_edge;
      int offset;
      string what;
      load_pc = pc_at(600 + 2 * trial, 20);
      store_pc = pc_at(601 + 2 * trial, 21);
      wait_training();
      step(10);
      launch = cycle;
      fork
        ahb_start_bist();
        wait_request_edge(request_edge);
        begin
          // trial 0 offers the event only once the request is seen
          if (trial == 0) wait (request_edge >= 0);
          else step(latency + trial > 9 ? latency + trial - 9 : 0);
          push_train(TRAIN_VIOLATION, load_pc, store_pc);
        end
      join
      if (trial == 0) latency = request_edge - launch;
      while (trn_queue.size() > 0) step();
      offset = request_edge - last_trn_accept;
      hits[offset] = hits.exists(offset) ? hits[offset] + 1 : 1;
      what = $sformatf("refused start %0d edges after the training event", offset);
      expect_refused(what, 60);
      wait_training();
      expect_pair_predicted(load_pc, store_pc, what);
    end

    in_flight = 0;
    foreach (hits[offset]) begin
      $display("refused start %0d edges after a training event: %0d trial(s)", offset, hits[offset]);
      if (offset >= 0 && offset <= 5) in_flight++;
    end
    if (in_flight < 4)
      bench_error($sformatf("refused start met a training event in flight at only %0d offsets", in_flight));

    // PAIR RIGHT AFTER THE REFUSAL
    // An event accepted at or before the request is at least eight cycles old when the readies
    // rise again, so a pair dispatched at once must already see its entries.
    at_once = 0;
    for (int trial = 1; trial < 9; trial++) begin
      logic [47:0] load_pc;
      logic [47:0] store_pc;
      int launch;
      int request_edge;
      int offset;
      string what;
      load_pc = pc_at(640 + 2 * trial, 23);
      store_pc = pc_at(641 + 2 * trial, 24);
      wait_training();
      step(10);
      launch = cycle;
      fork
        ahb_start_bist();
        wait_request_edge(request_edge);
        begin
          step(latency + trial > 9 ? latency + trial - 9 : 0);
          push_train(TRAIN_VIOLATION, load_pc, store_pc);
        end
      join
      while (trn_queue.size() > 0) step();
      offset = request_edge - last_trn_accept;
      what = $sformatf("pair dispatched as the readies rise after a refused start %0d edges after its event", offset);
      if (offset >= 0) begin
        wait_readies_back(what);
        at_once++;
      end else begin
        expect_refused(what, 60);
        wait_training();
      end
      expect_pair_predicted(load_pc, store_pc, what);
    end
    if (at_once < 3)
      bench_error($sformatf("only %0d pairs followed a refused start at once", at_once));

    push_exec(hold_id, cycle + 2);
    drain();
  endtask

  // The pair's store goes first and the load follows once the store holds its LFST entry. Commits may be
  // held behind an older store here, so nothing is drained.
  task automatic expect_pair_predicted(logic [47:0] load_pc, logic [47:0] store_pc, string what);
    int store_id;
    int load_id;
    instr_rec load;
    instr_rec store;
    store_id = new_store(store_pc, 2'd3, random_addr(), rand64());
    push_one(store_id, rand_range(0, 3));
    wait_steered(store_id);
    step(ENTRY_LATE + 3);
    load_id = new_load(load_pc, 2'd2, model.instrs[store_id].addr);
    push_one(load_id, rand_range(0, 3));
    wait_steered(load_id);
    load = model.instrs[load_id];
    store = model.instrs[store_id];
    if (!load.pred || load.pred_sid != store.sid || load.cluster != store.cluster)
      bench_error($sformatf("%s: load predicted %0d on sid %h cluster %0d, store sid %h cluster %0d", what,
                            load.pred, load.pred_sid, load.cluster, store.sid, store.cluster));
  endtask

  logic [47:0] sweep_load_pc[$];
  logic [47:0] sweep_store_pc[$];

  // Four stores of new sets in one group go to four clusters, then their four loads in one group.
  task automatic sweep_sets(int first, logic [1:0] sid_low, int rotation);
    int stores[4];
    int loads[4];
    pad_sids(7'h03, {5'd0, sid_low});
    while (disp_queue.size() > 0) step();
    while (model.rotation != rotation) begin
      push_one(new_other(random_pc()), 0);
      while (disp_queue.size() > 0) step();
    end
    for (int lane = 0; lane < 4; lane++) begin
      stores[lane] = -1;
      loads[lane] = -1;
      if (first + lane < sweep_load_pc.size()) begin
        stores[lane] = new_store(sweep_store_pc[first + lane], 2'd3, random_addr(), rand64());
        loads[lane] = new_load(sweep_load_pc[first + lane], 2'd3, model.instrs[stores[lane]].addr);
      end
    end
    push_group(stores[0], stores[1], stores[2], stores[3], 0);
    wait_steered(stores[0]);
    step(ENTRY_LATE + 3);
    push_group(loads[0], loads[1], loads[2], loads[3], 0);
    wait_steered(loads[0]);
    for (int lane = 0; lane < 4; lane++) begin
      instr_rec load;
      instr_rec store;
      if (loads[lane] < 0) continue;
      load = model.instrs[loads[lane]];
      store = model.instrs[stores[lane]];
      if (!load.pred || load.pred_sid != store.sid || load.cluster != store.cluster)
        bench_error($sformatf("store set of sweep pair %0d: load predicted %0d on sid %h cluster %0d, store sid %h cluster %0d",
                              first + lane, load.pred, load.pred_sid, load.cluster, store.sid, store.cluster));
    end
    while (sids_in_flight() > 64) step();
  endtask

  // BIST AND TAP
  // A refused start may hold the readies low for its check window of 8 cycles and the crossings around
  // it, but never for a run.
  // Returns on the first edge at which disp_ready is back after a refused start.
  task automatic wait_readies_back(string what);
    bit seen_low;
    seen_low = 0;
    for (int i = 0; i < 60; i++) begin
      step();
      if (disp_ready !== 1'b1) seen_low = 1;
      if (seen_low && disp_ready === 1'b1) begin
        // The slices' readies follow a few edges later, and the ready checks resume after them.
        fork
          begin
            for (int j = 0; j < 20 && !all_st_ready(1'b1); j++) step();
            step(4);
            bist_window = 0;
          end
        join_none
        return;
      end
    end
    bench_error($sformatf("%s: readies not back within 60 cycles", what));
    bist_window = 0;
  endtask

  task automatic expect_refused(string what, int cycles = 300);
    int low_since;
    low_since = -1;
    for (int i = 0; i < cycles; i++) begin
      step();
      if (!all_st_ready(1'b1) && low_since < 0) low_since = cycle;
      if (all_st_ready(1'b1)) low_since = -1;
      if (low_since >= 0 && cycle > low_since + 40) begin
        bench_error($sformatf("%s: readies low for more than 40 cycles after a start that must be refused", what));
        break;
      end
    end
    step(4);
    bist_window = 0;
  endtask

  task automatic start_refused(bit through_tap);
    int store_id;
    int load_id;
    logic [47:0] addr;
    auto_exec = 0;
    addr = random_addr();
    store_id = new_store(probe_store_pc[0], 2'd3, addr, rand64());
    place_store(store_id, 0);
    step(ENTRY_LATE + 3);
    load_id = new_load(probe_load_pc[0], 2'd3, addr);
    push_one(load_id, 0);
    wait_steered(load_id);
    step(4);
    if (!model.instrs[load_id].pred) bench_error("refused start: load not waiting in the window");
    if (debug) $display("debug edge %0d start requested with a load waiting", cycle);
    bist_window = 1;
    if (through_tap) tap_start_bist();
    else ahb_start_bist();
    if (debug) $display("debug edge %0d start request sent", cycle);
    expect_refused("start during traffic");
    expect_status("start during traffic", through_tap ? ST_REFUSED_TAP : ST_REFUSED_AHB,
                  ST_BUSY | (through_tap ? ST_REFUSED_TAP : ST_REFUSED_AHB), through_tap);
    push_exec(store_id, cycle + 2);
    auto_exec = 1;
    drain();

    // a store that is only allocated also keeps the unit busy
    auto_exec = 0;
    store_id = new_store(random_pc(), 2'd3, random_addr(), rand64());
    push_one(store_id, 0);
    wait_steered(store_id);
    step(6);
    if (debug) $display("debug edge %0d start requested with a SID allocated", cycle);
    bist_window = 1;
    if (through_tap) tap_start_bist();
    else ahb_start_bist();
    expect_refused("start with a SID allocated");
    expect_status("start with a SID allocated", through_tap ? ST_REFUSED_TAP : ST_REFUSED_AHB,
                  ST_BUSY | (through_tap ? ST_REFUSED_TAP : ST_REFUSED_AHB), through_tap);
    push_exec(store_id, cycle + 2);
    auto_exec = 1;
    drain();
  endtask

  // The request edge is the last edge with disp_ready high, because bist_mode is a flop that lowers the
  // readies just after it. The pipeline never stalls in these sweeps, so a low disp_ready means a request.
  task automatic wait_request_edge(output int request_edge, input int limit = 800);
    request_edge = -1;
    for (int i = 0; i < limit && request_edge < 0; i++) begin
      step();
      if (disp_ready !== 1'b1) request_edge = cycle;
    end
    if (request_edge < 0) bench_error($sformatf("no start request seen within %0d cycles", limit));
  endtask

  // DISPATCH AT A REFUSED START
  // Four stores wait unexecuted, one per cluster, so every request is refused. Groups of four loads, one per
  // store set, are offered every fourth edge until the request is seen. The groups start one cycle later
  // each trial, so the request falls on each edge around a group's acceptance.
  localparam int GROUP_STRIDE = 4;

  task automatic dispatch_under_refused_start(bit through_tap, int trials);
    int hits[GROUP_STRIDE];
    foreach (hits[offset]) hits[offset] = 0;
    for (int trial = 0; trial < trials; trial++) begin
      int stores[4];
      int groups[$];
      int request_edge;
      int offset;
      bit unused;
      logic [3:0] captured;

      auto_exec = 0;
      for (int k = 0; k < 4; k++) begin
        stores[k] = new_store(probe_store_pc[k], 2'd3, random_addr(), rand64());
        place_store(stores[k], k);
      end
      step(ENTRY_LATE + 3);

      // the TAP waits in Exit1-DR with a 1 shifted in, one tck from the update
      if (through_tap) begin
        tap_shift_ir(IR_MBIST_CTRL, captured);
        tap_to_idle();
        tap_clock(1, 0, unused);
        tap_clock(0, 0, unused);
        tap_clock(0, 0, unused);
        tap_clock(1, 1, unused);
      end
      bist_window = 1;

      request_edge = -1;
      fork
        begin
          if (through_tap) begin
            tap_clock(1, 0, unused);
            tap_clock(0, 0, unused);
          end else ahb_start_bist();
        end
        wait_request_edge(request_edge);
        begin
          int first;
          first = next_edge() + trial;
          for (int i = 0; request_edge < 0; i++) begin
            int loads[4];
            for (int lane = 0; lane < 4; lane++)
              loads[lane] = new_load(probe_load_pc[lane], 2'd3, model.instrs[stores[lane]].addr);
            groups.push_back(loads[0]);
            push_group(loads[0], loads[1], loads[2], loads[3], first + GROUP_STRIDE * i);
            while (request_edge < 0 && cycle + 2 <= first + GROUP_STRIDE * i) step();
            while (request_edge < 0 && disp_queue.size() > 0) step();
          end
        end
      join
      expect_refused($sformatf("dispatch at a refused start, trial %0d", trial), 60);

      // every group in the pipeline at the request keeps its predictions
      offset = GROUP_STRIDE;
      foreach (groups[i]) begin
        group_rec group;
        wait_steered(groups[i]);
        group = model.groups[model.instrs[groups[i]].group_id];
        if (group.accept_edge <= request_edge && request_edge - group.accept_edge < offset)
          offset = request_edge - group.accept_edge;
        for (int lane = 0; lane < 4; lane++) begin
          instr_rec load;
          instr_rec store;
          load = model.instrs[group.lanes[lane]];
          store = model.instrs[stores[lane]];
          if (!load.pred || load.pred_sid != store.sid || load.cluster != store.cluster)
            bench_error($sformatf("group accepted at edge %0d, start request at %0d: lane %0d predicted %0d on sid %h cluster %0d, store sid %h cluster %0d",
                                  group.accept_edge, request_edge, lane, load.pred, load.pred_sid, load.cluster,
                                  store.sid, store.cluster));
        end
      end
      if (offset < GROUP_STRIDE) hits[offset]++;

      foreach (stores[k]) push_exec(stores[k], cycle + 2);
      auto_exec = 1;
      drain();
    end

    foreach (hits[offset])
      $display("refused start %0d edges after a group's acceptance: %0d trial(s)", offset, hits[offset]);
    if (hits[0] < 2) bench_error($sformatf("refused start on a group's acceptance edge in only %0d trial(s)", hits[0]));
  endtask

  // Both interfaces request a run close together: exactly one run, and exactly one request refused.
  task automatic both_at_once(real offset_ns);
    logic [3:0] captured;
    logic [31:0] unused;
    bit bit_out;
    real update_at;
    tap_shift_ir(IR_MBIST_CTRL, captured);
    bist_window = 1;
    tap_to_idle();
    tap_clock(1, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(0, 0, bit_out);
    tap_clock(1, 1, bit_out);
    fork
      begin
        tap_clock(1, 0, bit_out);
        tap_clock(0, 0, bit_out);
      end
      begin
        @(posedge tck);
        update_at = $realtime + tck_period / 2.0;
        #(tck_period / 2.0 - 2.0 * hclk_period + offset_ns);
        ahb_start_bist();
      end
    join
    bist_expect_run($sformatf("TAP and AHB-Lite at once, %0.1f ns", offset_ns), 300);
    // the request that lost may still open its check window once the run is over
    bist_window = 1;
    expect_refused("the second request at once", 100);
    ahb_settle();
    ahb_read(8'h0C, status_word);
    if (status_word[4:3] != 2'b01 && status_word[4:3] != 2'b10)
      bench_error($sformatf("TAP and AHB-Lite at once: status %h, expected exactly one refusal", status_word));
    $display("TAP and AHB-Lite at once, offset %0.1f ns: %0s refused", offset_ns, status_word[3] ? "AHB" : "TAP");
    step(200);
  endtask

  task automatic tap_basics();
    logic [3:0] captured;
    logic [31:0] data;
    tap_reset_by_tms();
    tap_shift_dr(32, '0, data);
    if (data !== IDCODE) bench_error($sformatf("IDCODE after test-logic reset read %h", data));
    tap_shift_ir(IR_BYPASS, captured);
    if (captured !== 4'b0001) bench_error($sformatf("IR captured %b", captured));
    tap_shift_dr(9, 32'h0000_0135, data);
    if (data[8:0] !== 9'h06A) bench_error($sformatf("BYPASS shifted %h, expected 06A", data[8:0]));
    tap_shift_ir(4'b0101, captured);
    tap_shift_dr(9, 32'h0000_00CB, data);
    if (data[8:0] !== 9'h196) bench_error($sformatf("unused code shifted %h, expected BYPASS 196", data[8:0]));
    tap_shift_ir(IR_IDCODE, captured);
    tap_shift_dr(32, 32'hFFFF_FFFF, data);
    if (data !== IDCODE) bench_error($sformatf("IDCODE read %h", data));
    tap_read_status(data);
    if ((data & ST_ALL) !== 32'h0) bench_error($sformatf("status %h before any run", data));
  endtask

  // During a run the verdict FIFOs drain, and a flush still squashes what they hold.
  task automatic verdicts_across_run();
    int stores[4];
    int older[4];
    int loads[4];
    int point;
    for (int k = 0; k < 4; k++) rpl_ready_pct[k] = 0;
    flush_stores(stores);
    flush_loads(stores, older);
    dispatch_marker(point);
    flush_loads(stores, loads);
    foreach (loads[j]) wait_released(loads[j]);
    while (ld_queue[0].size() + ld_queue[1].size() + ld_queue[2].size() + ld_queue[3].size() > 0) step();
    while (cmt_queue.size() > 0) step();
    step(20);
    ahb_start_bist();
    fork
      bist_expect_run("verdicts across a run", 300);
      begin
        wait (bist_window && all_st_ready(1'b0));
        step(20);
        request_flush(point);
        step(20);
        for (int k = 0; k < 4; k++) rpl_ready_pct[k] = 100;
      end
    join
    drain();
    foreach (older[j])
      if (model.instrs[older[j]].checks_open != 0) bench_error("verdict held across the run was lost");
  endtask

  task automatic test_bist_tap();
    tap_basics();

    // RUN THROUGH THE TAP
    tap_start_bist();
    bist_expect_run("TAP start", 300);
    expect_status("TAP start", ST_DONE, ST_ALL, 1);
    expect_status("TAP start, seen through AHB-Lite", ST_DONE, ST_ALL);

    // REFUSED WHILE BUSY
    train_probe_sets();
    start_refused(1);
    dispatch_under_refused_start(1, 6);

    // TRAFFIC AFTER A RUN
    tap_start_bist();
    bist_expect_run("TAP start after refusal", 300);
    expect_status("TAP start after refusal", ST_DONE, ST_ALL, 1);
    traffic_setup();
    traffic_train();
    traffic_stop = 0;
    traffic_run(1500);
    drain();

    // BOTH INTERFACES
    both_at_once(-4.0);
    both_at_once(0.0);
    both_at_once(4.0);

    // AFTER FLUSH_SID
    train_flush_sets();
    flush_sid_then_bist(1, "TAP");
    check_counters("bist_tap");

    // PLANTED FAULTS
    planted_faults(1);
  endtask

  task automatic test_bist_ahb();
    logic [31:0] data;
    logic [31:0] unused;
    bit error;

    // REGISTERS
    ahb_expect(8'h00, AHB_ID, '1, "id");
    ahb_expect(8'h04, 32'h1, '1, "ctrl reset value");
    ahb_expect(8'h08, 32'h0, '1, "bist_ctrl reads 0");
    ahb_expect(8'h0C, 32'h0, ST_ALL, "bist_status reset value");
    ahb_expect(8'h10, 32'h0, '1, "fwd_count reset value");
    ahb_expect(8'h14, 32'h0, '1, "rpl_count reset value");
    ahb_expect(8'h18, 32'h0, '1, "viol_count reset value");
    set_pred_en(0);
    ahb_expect(8'h04, 32'h0, '1, "ctrl written 0");
    ahb_write_word(8'h04, 32'h3);
    model.set_pred_en(cycle, 1);
    pred_en_now = 1;
    ahb_expect(8'h04, 32'h1, '1, "ctrl cnt_clear reads 0");
    ahb_write_word(8'h00, 32'hFFFF_FFFF);
    ahb_write_word(8'h0C, 32'hFFFF_FFFF);
    ahb_write_word(8'h10, 32'hFFFF_FFFF);
    ahb_write_word(8'h14, 32'hFFFF_FFFF);
    ahb_write_word(8'h18, 32'hFFFF_FFFF);
    ahb_expect(8'h00, AHB_ID, '1, "id after a write");
    ahb_expect(8'h0C, 32'h0, ST_ALL, "bist_status after a write");
    ahb_expect(8'h10, 32'h0, '1, "fwd_count after a write");
    ahb_expect(8'h14, 32'h0, '1, "rpl_count after a write");
    ahb_expect(8'h18, 32'h0, '1, "viol_count after a write");

    // ERROR RESPONSES
    ahb_transfer(1, 8'h04, 3'd0, 2'b10, 32'h0, 1, unused, error);
    if (!error) bench_error("byte write answered OKAY");
    ahb_transfer(1, 8'h04, 3'd1, 2'b10, 32'h0, 1, unused, error);
    if (!error) bench_error("halfword write answered OKAY");
    ahb_transfer(0, 8'h04, 3'd3, 2'b10, 32'h0, 1, unused, error);
    if (!error) bench_error("doubleword read answered OKAY");
    ahb_transfer(1, 8'h05, 3'd2, 2'b10, 32'h0, 1, unused, error);
    if (!error) bench_error("unaligned write answered OKAY");
    ahb_transfer(0, 8'h06, 3'd2, 2'b10, 32'h0, 1, unused, error);
    if (!error) bench_error("unaligned read answered OKAY");
    ahb_transfer(1, 8'h1C, 3'd2, 2'b10, 32'h0, 1, unused, error);
    if (!error) bench_error("write to 0x1C answered OKAY");
    ahb_transfer(0, 8'h40, 3'd2, 2'b11, 32'h0, 1, unused, error);
    if (!error) bench_error("read of 0x40 answered OKAY");
    ahb_transfer(0, 8'hFC, 3'd2, 2'b10, 32'h0, 1, unused, error);
    if (!error) bench_error("read of 0xFC answered OKAY");
    ahb_transfer(1, 8'h08, 3'd0, 2'b10, 32'h1, 1, unused, error);
    if (!error) bench_error("byte write to bist_ctrl answered OKAY");
    ahb_expect(8'h04, 32'h1, '1, "ctrl after erroring writes");
    ahb_transfer(0, 8'h00, 3'd2, 2'b11, 32'h0, 1, data, error);
    if (error || data !== AHB_ID) bench_error("sequential read of id failed");
    ahb_transfer(1, 8'h04, 3'd2, 2'b10, 32'h0, 0, unused, error);
    ahb_transfer(1, 8'h04, 3'd2, 2'b00, 32'h0, 1, unused, error);
    ahb_expect(8'h04, 32'h1, '1, "ctrl after unselected and idle writes");
    step(300);
    expect_status("no run after the erroring bist_ctrl write", 32'h0, ST_BUSY | ST_DONE);

    // PIPELINED WRITE AND READ
    // The read's address phase overlaps the write's data phase and must see the written value.
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1;
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_addr = 8'h04;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_size = 3'd2;
    @(negedge hclk);
    ahb_wdata = 32'h0;
    ahb_write = 1'b0;
    #0.01;
    if (ahb_ready_out !== 1'b1 || ahb_resp !== 1'b0) bench_error("pipelined write not answered OKAY");
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    model.set_pred_en(cycle, 0);
    pred_en_now = 0;
    #0.01;
    if (ahb_ready_out !== 1'b1 || ahb_resp !== 1'b0 || ahb_rdata !== 32'h0)
      bench_error($sformatf("pipelined read after a write of ctrl returned %h", ahb_rdata));
    ahb_busy = 0;
    set_pred_en(1);
    ahb_expect(8'h04, 32'h1, '1, "ctrl after the pipelined pair");

    // HREADY LOW
    @(negedge hclk);
    ahb_sel = 1'b1;
    ahb_addr = 8'h04;
    ahb_trans = 2'b10;
    ahb_write = 1'b1;
    ahb_size = 3'd2;
    ahb_ready_in_hold = 1;
    @(negedge hclk);
    ahb_sel = 1'b0;
    ahb_trans = 2'b00;
    ahb_wdata = 32'h0;
    ahb_ready_in_hold = 0;
    ahb_expect(8'h04, 32'h1, '1, "ctrl after a write offered with HREADY low");

    // RUN THROUGH AHB-LITE
    ahb_start_bist();
    bist_expect_run("AHB-Lite start", 300);
    expect_status("AHB-Lite start", ST_DONE, ST_ALL);
    expect_status("AHB-Lite start, seen through the TAP", ST_DONE, ST_ALL, 1);

    // REFUSED WHILE BUSY
    train_probe_sets();
    start_refused(0);
    dispatch_under_refused_start(0, 8);
    ahb_start_bist();
    bist_expect_run("AHB-Lite start after refusal", 300);
    expect_status("AHB-Lite start after refusal", ST_DONE, ST_ALL);

    // TRAFFIC AFTER A RUN
    traffic_setup();
    traffic_train();
    traffic_stop = 0;
    traffic_run(1500);
    drain();
    check_counters("after traffic");
    ahb_write_word(8'h04, 32'h3);
    model.clear_counters();
    check_counters("after cnt_clear");

    // CLEARS CLOSE TOGETHER
    // A clear written while the one before still crosses to the core clock must act too, so the
    // violations accepted between the two writes are gone whichever clear they met.
    for (int gap = 0; gap < 6; gap++) begin
      ahb_write_word(8'h04, 32'h3);
      repeat (gap) @(posedge hclk);
      for (int i = 0; i < 3; i++)
        push_train(TRAIN_VIOLATION, pc_at(304 + 8 * gap + 2 * i, 43), pc_at(305 + 8 * gap + 2 * i, 43));
      while (trn_queue.size() > 0) step();
      ahb_write_word(8'h04, 32'h3);
      model.clear_counters();
      check_counters($sformatf("second cnt_clear %0d hclk cycles after the first", gap));
    end

    // FIFO DRAIN AND FLUSH DURING A RUN
    train_flush_sets();
    verdicts_across_run();

    // AFTER FLUSH_SID
    flush_sid_then_bist(0, "AHB-Lite");
    both_at_once(2.0);
    check_counters("bist_ahb");

    // PLANTED FAULTS
    planted_faults(0);
  endtask

  // READS AT A REFUSED START
  // Every slice holds sixteen ready loads behind fwd_ready low, on two stores in turn, so that consecutive
  // reads of either macro change rows. Releases resume as the request lowers disp_ready, and each load is
  // checked one edge after its release, so both macros are read while the slices see bist_mode.
  localparam int LOADS_AT_START = 16;

  task automatic reads_under_refused_start();
    int first[4];
    int second[4];
    int loads[4][$];
    int request_edge;

    commit_hold = 1;
    for (int k = 0; k < 4; k++) begin
      first[k] = new_store(probe_store_pc[k], 2'd3, random_addr(), rand64());
      place_store(first[k], k);
      second[k] = new_store(flush_store_pc[k], 2'd3, random_addr(), rand64());
      place_store(second[k], k);
    end
    step(ENTRY_LATE + 4);
    for (int k = 0; k < 4; k++) fwd_ready_pct[k] = 0;
    check_min = 1;
    check_max = 1;
    for (int g = 0; g < LOADS_AT_START; g++) begin
      int ids[4];
      for (int k = 0; k < 4; k++) begin
        int store_id;
        store_id = g % 2 == 0 ? first[k] : second[k];
        ids[k] = new_load(g % 2 == 0 ? probe_load_pc[k] : flush_load_pc[k], 2'(rand_range(0, 3)),
                          model.instrs[store_id].addr);
        loads[k].push_back(ids[k]);
      end
      push_group(ids[0], ids[1], ids[2], ids[3], 0);
    end
    wait_idle_queues();
    step(ENTRY_LATE + 4);
    foreach (loads[k, i])
      if (!model.instrs[loads[k][i]].pred || model.instrs[loads[k][i]].cluster != k)
        bench_error($sformatf("reads at a refused start: load %0d of cluster %0d not predicted there", i, k));

    foreach (check_edges[k]) check_edges[k].delete();
    fork
      ahb_start_bist();
      begin
        wait_request_edge(request_edge);
        for (int k = 0; k < 4; k++) fwd_ready_pct[k] = 100;
      end
    join
    expect_refused("reads at a refused start", 100);
    expect_status("reads at a refused start", ST_REFUSED_AHB, ST_BUSY | ST_REFUSED_AHB);
    commit_hold = 0;
    check_min = 0;
    check_max = 2;
    drain();

    // The slices see bist_mode from two edges after the request edge. A load checked at edge +3 reads the
    // bank under it, and so do the buffer reads of the releases from edge +6 until the refusal reaches the
    // slices some ten edges later.
    for (int k = 0; k < 4; k++) begin
      int late_releases;
      bit checked_at_edge;
      late_releases = 0;
      foreach (loads[k][i]) begin
        instr_rec rec;
        rec = model.instrs[loads[k][i]];
        if (!rec.released || !rec.release_hit)
          bench_error($sformatf("reads at a refused start: load %0d of cluster %0d released %0d with hit %0d", i, k,
                                rec.released, rec.release_hit));
        if (rec.release_edge > request_edge + 5 && rec.release_edge <= request_edge + 13) late_releases++;
      end
      checked_at_edge = request_edge + 3 inside {check_edges[k]};
      $display("reads at a refused start, slice %0d: %0d releases read in the check window, check at the last ready edge %0d",
               k, late_releases, checked_at_edge);
      if (late_releases < 6 || !checked_at_edge)
        bench_error($sformatf("reads at a refused start: slice %0d read its macros %0d times in the check window, check at the last ready edge %0d",
                              k, late_releases, checked_at_edge));
    end
  endtask

  // BACK-PRESSURE
  task automatic test_backpressure();
    int stores[4];
    int loads[$];
    int held[4][$];

    train_probe_sets();
    train_flush_sets();

    // VERDICTS HELD UNDER FULL CHECK TRAFFIC
    for (int k = 0; k < 4; k++) rpl_ready_pct[k] = 0;
    flush_stores(stores);
    for (int g = 0; g < 24; g++) begin
      int ids[4];
      for (int j = 0; j < 4; j++) begin
        ids[j] = new_load(flush_load_pc[j], 2'(rand_range(0, 3)), model.instrs[stores[j]].addr);
        loads.push_back(ids[j]);
      end
      push_group(ids[0], ids[1], ids[2], ids[3], 0);
    end
    foreach (loads[i]) wait_released(loads[i]);
    step(40);
    for (int k = 0; k < 4; k++) begin
      if (exe_ld_ready[k] !== 1'b0) bench_error($sformatf("exe%0d_ld_ready high with rpl%0d held", k, k));
      if (model.checks_outstanding(k) < VERDICT_DEPTH)
        bench_error($sformatf("slice %0d took %0d load checks with rpl%0d held, expected %0d", k,
                              model.checks_outstanding(k), k, VERDICT_DEPTH));
      $display("slice %0d holds %0d load checks with rpl%0d held", k, model.checks_outstanding(k), k);
    end
    for (int k = 0; k < 4; k++) rpl_ready_pct[k] = 100;
    drain();

    // RELEASES HELD BY FWD_READY LOW
    // The output queue fills with four releases while fwd_ready is low, and grants resume as it drains,
    // so six held releases leave oldest first on six consecutive edges.
    for (int k = 0; k < 4; k++) fwd_ready_pct[k] = 0;
    flush_stores(stores);
    for (int k = 0; k < 4; k++) held[k].delete();
    for (int g = 0; g < 6; g++) begin
      int ids[4];
      for (int j = 0; j < 4; j++) begin
        ids[j] = new_load(flush_load_pc[j], 2'(rand_range(0, 3)), model.instrs[stores[j]].addr);
        held[model.instrs[stores[j]].cluster].push_back(ids[j]);
      end
      push_group(ids[0], ids[1], ids[2], ids[3], 0);
    end
    step(40);
    for (int k = 0; k < 4; k++) fwd_ready_pct[k] = 100;
    drain();
    for (int k = 0; k < 4; k++)
      for (int i = 1; i < held[k].size(); i++)
        if (model.instrs[held[k][i]].release_edge != model.instrs[held[k][i - 1]].release_edge + 1)
          bench_error($sformatf("fwd%0d: held release %0d at edge %0d, the one before at %0d", k, i,
                                model.instrs[held[k][i]].release_edge, model.instrs[held[k][i - 1]].release_edge));

    // READS AT A REFUSED START
    reads_under_refused_start();

    // RANDOM READIES
    traffic_setup();
    traffic_train();
    steer_ready_pct = 70;
    for (int k = 0; k < 4; k++) begin
      fwd_ready_pct[k] = 50;
      rpl_ready_pct[k] = 40;
    end
    exec_max = 10;
    check_max = 6;
    traffic_stop = 0;
    traffic_run(3000);
    steer_ready_pct = 100;
    for (int k = 0; k < 4; k++) begin
      fwd_ready_pct[k] = 100;
      rpl_ready_pct[k] = 100;
    end
    drain();
    check_counters("backpressure");
  endtask

  // SAME CYCLE
  // Stores with untrained PCs move the SIDs on to the other wrap bit.
  task automatic advance_sid_wrap();
    logic wrap;
    wrap = next_sid[7];
    while (next_sid[7] == wrap) begin
      int ids[4];
      for (int lane = 0; lane < 4; lane++)
        ids[lane] = next_sid[7] == wrap ? new_store(random_pc(), 2'd3, random_addr(), rand64()) : -1;
      push_group(ids[0], ids[1], ids[2], ids[3], 0);
      while (disp_queue.size() > 2) step();
      while (sids_in_flight() > 64) step();
    end
    drain();
  endtask

  // Stores with untrained PCs until the next SID's index matches value in the bits of mask.
  task automatic pad_sids(logic [6:0] mask, logic [6:0] value);
    while ((next_sid[6:0] & mask) != value) begin
      int ids[4];
      for (int lane = 0; lane < 4; lane++)
        ids[lane] = (next_sid[6:0] & mask) != value ? new_store(random_pc(), 2'd3, random_addr(), rand64()) : -1;
      push_group(ids[0], ids[1], ids[2], ids[3], 0);
      while (disp_queue.size() > 2) step();
      while (sids_in_flight() > 64) step();
    end
  endtask

  task automatic test_same_cycle();
    train_probe_sets();

    // STORE EXECUTES AROUND THE LOAD'S ENTRY
    for (int delta = -3; delta <= 9; delta++) begin
      int store_id;
      int load_id;
      int k;
      int start;
      int exec_at;
      logic [47:0] addr;
      k = (delta + 4) % 4;
      auto_exec = 0;
      addr = random_addr();
      store_id = new_store(probe_store_pc[k], 2'd3, addr, rand64());
      place_store(store_id, k);
      step(ENTRY_LATE + 4);
      start = next_edge() + 1;
      load_id = new_load(probe_load_pc[k], 2'(rand_range(0, 3)), addr);
      push_one(load_id, 0, start);
      exec_at = start + STEER_LATENCY + delta;
      push_exec(store_id, exec_at);
      auto_exec = 1;
      wait_released(load_id);
      if (!model.instrs[load_id].pred || !model.instrs[load_id].release_hit)
        bench_error($sformatf("store at load steer %0d: predicted %0d hit %0d", delta, model.instrs[load_id].pred,
                              model.instrs[load_id].release_hit));
      if (model.instrs[store_id].exec_edge != exec_at)
        bench_error($sformatf("store at load steer %0d executed at edge %0d, planned %0d", delta,
                              model.instrs[store_id].exec_edge, exec_at));
      if (delta > ENTRY_LATE && model.instrs[load_id].release_edge != exec_at + FWD_LATENCY)
        bench_error($sformatf("waiting load woken at edge %0d released at %0d, expected %0d", exec_at,
                              model.instrs[load_id].release_edge, exec_at + FWD_LATENCY));
      drain();
    end

    // STORE AND LOAD IN ONE GROUP
    // The second pass runs with the stores' wrap bit set.
    for (int pass = 0; pass < 2; pass++)
    for (int shape = 0; shape < 4; shape++) begin
      int store_id;
      int load_id;
      int second_id;
      int other_id;
      logic [47:0] addr;
      if (pass == 1 && shape == 0) advance_sid_wrap();
      addr = random_addr();
      store_id = new_store(probe_store_pc[shape], 2'd3, addr, rand64());
      case (shape)
        0: begin
          load_id = new_load(probe_load_pc[shape], 2'd3, addr);
          push_group(store_id, load_id);
        end
        1: begin
          other_id = new_other(random_pc());
          load_id = new_load(probe_load_pc[shape], 2'd2, addr);
          push_group(other_id, store_id, -1, load_id);
        end
        2: begin
          load_id = new_load(probe_load_pc[shape], 2'd1, addr);
          second_id = new_load(probe_load_pc[shape], 2'd0, addr);
          push_group(store_id, load_id, second_id);
        end
        default: begin
          int store_b;
          load_id = new_load(probe_load_pc[shape], 2'd3, addr);
          store_b = new_store(probe_store_pc[0], 2'd3, random_addr(), rand64());
          second_id = new_load(probe_load_pc[0], 2'd3, model.instrs[store_b].addr);
          push_group(store_id, load_id, store_b, second_id);
        end
      endcase
      wait_steered(load_id);
      if (!model.instrs[load_id].pred || model.instrs[load_id].pred_sid != model.instrs[store_id].sid ||
          model.instrs[load_id].cluster != model.instrs[store_id].cluster)
        bench_error($sformatf("group shape %0d: load not predicted on the store of its own group", shape));
      if (shape == 2 && model.instrs[second_id].pred)
        bench_error("second load for one cluster in a group was predicted");
      if (shape == 3 && !model.instrs[second_id].pred)
        bench_error("loads for two clusters in one group: the second was not predicted");
      drain();
      if (!model.instrs[load_id].release_hit) bench_error($sformatf("group shape %0d: no data forwarded", shape));
    end

    // COMMIT AROUND THE LOAD'S ALLOCATION
    for (int delta = -2; delta <= 10; delta++) begin
      int store_id;
      int load_id;
      int k;
      int start;
      logic [47:0] addr;
      k = (delta + 4) % 4;
      auto_commit = 0;
      addr = random_addr();
      store_id = new_store(probe_store_pc[k], 2'd3, addr, rand64());
      place_store(store_id, k);
      step(ENTRY_LATE + 8);
      start = next_edge() + 1;
      load_id = new_load(probe_load_pc[k], 2'd3, addr);
      push_one(load_id, 0, start);
      push_commit(store_id, start + STEER_LATENCY + delta);
      auto_commit = 1;
      drain();
      $display("commit at load steer %0d: predicted %0d, hit %0d", delta, model.instrs[load_id].pred,
               model.instrs[load_id].release_hit);
    end
  endtask

  // FILL
  task automatic test_fill();
    int beats;
    beats = 0;
    for (int gap = 0; gap <= 6; gap++)
      for (int i = 0; i < 3; i++) begin
        push_fill(1, {9{rand32()}});
        beats++;
        repeat (gap) push_fill(0, {9{rand32()}});
      end
    for (int i = 0; i < 8; i++) begin
      push_fill(1, {9{rand32()}});
      beats++;
    end
    for (int i = 0; i < 600; i++) begin
      bit valid;
      valid = chance(40);
      push_fill(valid, {9{rand32()}});
      beats += valid;
    end
    for (int i = 0; i < 10; i++) push_fill(0, {9{rand32()}});
    while (fill_queue.size() > 0) step();
    step(8);
    if (fill_checked != beats) bench_error($sformatf("%0d fill beats checked, %0d sent", fill_checked, beats));
  endtask

  // RANDOM
  task automatic ahb_background();
    while (!traffic_stop) begin
      repeat (rand_range(20, 80)) @(posedge hclk);
      if (traffic_stop || ahb_busy) continue;
      ahb_expect(8'h00, AHB_ID, '1, "id during traffic");
    end
  endtask

  task automatic test_random();
    traffic_setup();
    traffic_train();
    train_on_replay = 1;
    traffic_flush_per_10k = 20;
    traffic_train_pct = 2;
    steer_ready_pct = 85;
    for (int k = 0; k < 4; k++) begin
      fwd_ready_pct[k] = 85;
      rpl_ready_pct[k] = 85;
    end
    exec_max = 12;
    check_max = 4;
    commit_delay_min = 20;
    commit_delay_max = 90;
    traffic_stop = 0;
    fork
      ahb_background();
    join_none
    traffic_run(12000);
    traffic_stop = 1;
    steer_ready_pct = 100;
    for (int k = 0; k < 4; k++) begin
      fwd_ready_pct[k] = 100;
      rpl_ready_pct[k] = 100;
    end
    wait (!ahb_busy);
    drain();
    check_counters("random");
  endtask

  // SERVICES
  // Long sequences run in one process each and are called through these wrappers, so their code is
  // generated once instead of at every call site.
  bit ahb_done = 0;
  event ahb_go;
  bit ahb_arg_write;
  logic [7:0] ahb_arg_addr;
  logic [2:0] ahb_arg_size;
  logic [1:0] ahb_arg_trans;
  logic [31:0] ahb_arg_wdata;
  bit ahb_arg_select;
  logic [31:0] ahb_res_rdata;
  bit ahb_res_error;

  task automatic ahb_transfer(bit write, logic [7:0] addr, logic [2:0] size, logic [1:0] trans, logic [31:0] wdata,
                              bit select, output logic [31:0] rdata, output bit error);
    while (ahb_busy) @(posedge hclk);
    ahb_busy = 1;
    ahb_arg_write = write;
    ahb_arg_addr = addr;
    ahb_arg_size = size;
    ahb_arg_trans = trans;
    ahb_arg_wdata = wdata;
    ahb_arg_select = select;
    ahb_done = 0;
    -> ahb_go;
    wait (ahb_done);
    rdata = ahb_res_rdata;
    error = ahb_res_error;
    ahb_busy = 0;
  endtask

  initial forever begin
    @(ahb_go);
    ahb_transfer_body(ahb_arg_write, ahb_arg_addr, ahb_arg_size, ahb_arg_trans, ahb_arg_wdata, ahb_arg_select,
                      ahb_res_rdata, ahb_res_error);
    ahb_done = 1;
  end

  bit tap_busy = 0;
  bit tap_done = 0;
  event tap_go;
  bit tap_arg_ir;
  int tap_arg_length;
  logic [31:0] tap_arg_data;
  logic [31:0] tap_res_data;

  task automatic tap_shift(bit instruction, int length, logic [31:0] data_in, output logic [31:0] data_out);
    while (tap_busy) @(posedge tck);
    tap_busy = 1;
    tap_arg_ir = instruction;
    tap_arg_length = length;
    tap_arg_data = data_in;
    tap_done = 0;
    -> tap_go;
    wait (tap_done);
    data_out = tap_res_data;
    tap_busy = 0;
  endtask

  initial forever begin
    logic [3:0] captured;
    @(tap_go);
    if (tap_arg_ir) begin
      tap_shift_ir_body(tap_arg_data[3:0], captured);
      tap_res_data = {28'd0, captured};
    end else
      tap_shift_dr_body(tap_arg_length, tap_arg_data, tap_res_data);
    tap_done = 1;
  end

  task automatic tap_shift_ir(logic [3:0] instruction, output logic [3:0] captured);
    logic [31:0] data;
    tap_shift(1, 4, {28'd0, instruction}, data);
    captured = data[3:0];
  endtask

  task automatic tap_shift_dr(int length, logic [31:0] data_in, output logic [31:0] data_out);
    tap_shift(0, length, data_in, data_out);
  endtask

  bit drain_done = 0;
  event drain_go;
  int drain_arg_limit;

  task automatic drain(int limit = 4000);
    drain_arg_limit = limit;
    drain_done = 0;
    -> drain_go;
    wait (drain_done);
  endtask

  initial forever begin
    @(drain_go);
    drain_body(drain_arg_limit);
    drain_done = 1;
  end

  bit probe_done = 0;
  event probe_go;
  int probe_arg_slice;
  string probe_arg_what;

  task automatic credit_probe(int k, string what);
    probe_arg_slice = k;
    probe_arg_what = what;
    probe_done = 0;
    -> probe_go;
    wait (probe_done);
  endtask

  initial forever begin
    @(probe_go);
    credit_probe_body(probe_arg_slice, probe_arg_what);
    probe_done = 1;
  end

  bit bist_done = 0;
  event bist_go;
  string bist_arg_what;
  int bist_arg_limit;
  bit bist_arg_started;

  task automatic bist_expect_run(string what, int start_limit = 300, bit already_started = 0);
    bist_arg_what = what;
    bist_arg_limit = start_limit;
    bist_arg_started = already_started;
    bist_done = 0;
    -> bist_go;
    wait (bist_done);
  endtask

  initial forever begin
    @(bist_go);
    bist_expect_run_body(bist_arg_what, bist_arg_limit, bist_arg_started);
    bist_done = 1;
  end

  bit traffic_busy = 0;
  bit traffic_done = 0;
  event traffic_go;
  int traffic_arg_cycles;

  task automatic traffic_run(int cycles);
    wait (!traffic_busy);
    traffic_busy = 1;
    traffic_arg_cycles = cycles;
    traffic_done = 0;
    -> traffic_go;
    wait (traffic_done);
    traffic_busy = 0;
  endtask

  initial forever begin
    @(traffic_go);
    traffic_run_body(traffic_arg_cycles);
    traffic_done = 1;
  end

  bit pair_done = 0;
  event pair_go;
  logic [47:0] pair_arg_load_pc;
  logic [47:0] pair_arg_store_pc;
  bit pair_arg_expect;
  string pair_arg_what;

  task automatic check_pair(logic [47:0] load_pc, logic [47:0] store_pc, bit expect_pred, string what);
    pair_arg_load_pc = load_pc;
    pair_arg_store_pc = store_pc;
    pair_arg_expect = expect_pred;
    pair_arg_what = what;
    pair_done = 0;
    -> pair_go;
    wait (pair_done);
  endtask

  initial forever begin
    @(pair_go);
    check_pair_body(pair_arg_load_pc, pair_arg_store_pc, pair_arg_expect, pair_arg_what);
    pair_done = 1;
  end

  // MAIN
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    debug = $test$plusargs("debug");
    rng_state = 32'h9E37_79B9 ^ (32'(seed) * 32'd2654435761);
    if (rng_state == 0) rng_state = 32'h1;
    model = new(WINDOW_ENTRIES);
    power_up(test_name == "resets");
    if (test_name != "resets") tap_reset_by_tms();
    if (!(test_name inside {"workload", "resets", "flush", "wrap", "window", "training", "bist_tap", "bist_ahb",
                            "backpressure", "same_cycle", "fill", "random"})) begin
      bench_error($sformatf("unknown test %s", test_name));
      finish_run();
    end
    -> test_start;
    wait (test_done);
    drain();
    finish_run();
  end


  initial begin
    @(test_start);
    if (test_name == "workload") begin
      test_workload();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "resets") begin
      test_resets();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "flush") begin
      test_flush();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "wrap") begin
      test_wrap();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "window") begin
      test_window();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "training") begin
      test_training();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "bist_tap") begin
      test_bist_tap();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "bist_ahb") begin
      test_bist_ahb();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "backpressure") begin
      test_backpressure();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "same_cycle") begin
      test_same_cycle();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "fill") begin
      test_fill();
      test_done = 1;
    end
  end

  initial begin
    @(test_start);
    if (test_name == "random") begin
      test_random();
      test_done = 1;
    end
  end

endmodule
