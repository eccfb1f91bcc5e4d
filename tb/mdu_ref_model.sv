`timescale 1ns/1ps
package mdu_ref_pkg;

  import mdu_pkg::*;

  // LATENCY BOUNDS
  // Internal latencies are not visible at the ports, so each event that the model cannot time exactly
  // is given an interval of edges in which it may take effect. Outcomes that depend on the order
  // inside such an interval are accepted either way.
  localparam int STEER_LATENCY = 5;       // group accepted at edge n is transferred at n+5
  localparam int FWD_LATENCY = 4;         // store at edge x, earliest release at x+4
  localparam int VERDICT_LATENCY = 5;     // load at edge l, verdict no later than l+5
  localparam int TRAIN_SETTLE = 8;        // a group accepted 8 edges after the event sees it
  localparam int ENTRY_EARLY = 4;         // window entry written at accept+4 at the earliest
  localparam int ENTRY_LATE = 4;          // and at steer+4 at the latest
  localparam int DONE_EARLY = 1;          // commit or flush_sid at edge c acts at c+1 at the earliest
  localparam int DONE_LATE = 6;           // and at c+6 at the latest
  localparam int CHECK_EARLY = 1;         // load check at edge l reads the table from l+1
  localparam int CHECK_LATE = 4;          // up to l+4
  localparam int CREDIT_RETURN = 10;      // a freed window credit is back at the top within 10 edges
  localparam int VERDICT_CREDIT_RETURN = 3; // verdict at edge e, its credit can raise exe<k>_ld_ready after e+2
  localparam int LFST_CLEAR = 2;          // a commit at edge c is seen by groups accepted from c+2
  localparam int FLUSH_QUIET = 3;         // squashed loads may still be presented up to flush edge + 3

  // RECORDS
  typedef enum int {KIND_OTHER, KIND_LOAD, KIND_STORE} kind_e;

  class instr_rec;
    int id = 0;
    kind_e kind;
    logic [47:0] pc = '0;
    logic [8:0] tag = '0;
    logic [7:0] sid = '0;
    logic [1:0] size = '0;
    logic [47:0] addr = '0;
    logic [63:0] data = '0;
    int group_id = -1;
    int lane = 0;
    int accept_edge = -1;
    int steer_edge = -1;
    bit steered = 0;
    logic [1:0] cluster = '0;
    bit pred = 0;
    logic [7:0] pred_sid = '0;
    int pred_store = -1;
    bit squashed = 0;
    int squash_edge = -1;
    int exec_edge = -1;                  // store execution on exe<k>_st
    int commit_edge = -1;
    bit released = 0;                        // load release on fwd<k>
    int release_edge = -1;
    bit release_hit = 0;
    logic [63:0] release_data = '0;
    int checks_open = 0;                     // load checks queued or waiting for a verdict
  endclass

  class group_rec;
    int id = 0;
    int lanes[4];
    logic [3:0] valid = '0;
    int accept_edge = 0;
    int rotation = 0;
    bit squashed = 0;
    int squash_edge = -1;
    bit steered = 0;
    int steer_edge = -1;
    bit fast = 0;                            // steer_ready high through the whole latency
  endclass

  class check_rec;
    int load_id = 0;
    int cluster = 0;
    logic [8:0] tag = '0;
    logic [7:0] sid = '0;
    logic [47:0] addr = '0;
    logic [1:0] size = '0;
    int accept_edge = 0;
    bit squashed = 0;
    int squash_edge = -1;
    bit done = 0;
    int verdict_edge = -1;
    bit fast = 0;                            // FIFO empty and rpl_ready high, so the latency bound applies
  endclass

  // SID TABLE HISTORY
  typedef enum int {EV_ALLOC, EV_EXEC, EV_DONE} sid_event_e;

  typedef struct {
    sid_event_e kind;
    logic [7:0] sid;
    int lo;
    int hi;
    int store_id;
  } sid_event_t;

  typedef struct {
    logic wrap;
    logic [1:0] state;
    bit executed;
    logic [7:0] exec_sid;
    int exec_store;
  } sid_state_t;

  // SSIT
  typedef struct packed {
    logic hit;
    logic [6:0] ssid;
    logic [1:0] confidence;
  } lookup_t;

  class ssit_model;
    logic [63:0] rows[SSIT_ROWS];
    bit row_valid[SSIT_ROWS];
    logic [6:0] counter = '0;

    function new();
      reset();
    endfunction

    function void reset();
      foreach (rows[i]) begin
        rows[i] = '0;
        row_valid[i] = 0;
      end
      counter = '0;
    endfunction

    function void clear_rows();
      foreach (row_valid[i]) row_valid[i] = 0;
    endfunction

    static function logic [9:0] index_of(logic [47:0] pc);
      return pc[11:2] ^ pc[21:12];
    endfunction

    static function logic [5:0] tag_of(logic [47:0] pc);
      return pc[27:22];
    endfunction

    function lookup_t lookup(logic [47:0] pc);
      lookup_t result;
      logic [9:0] index;
      logic [15:0] field;
      index = index_of(pc);
      result.hit = 0;
      result.ssid = '0;
      result.confidence = '0;
      if (row_valid[index[9:2]]) begin
        field = rows[index[9:2]][16*index[1:0] +: 16];
        result.hit = field[15] && field[7:2] == tag_of(pc);
        result.ssid = field[14:8];
        result.confidence = field[1:0];
      end
      return result;
    endfunction

    function void write_field(logic [47:0] pc, logic [6:0] ssid, logic [1:0] confidence);
      logic [9:0] index;
      index = index_of(pc);
      if (!row_valid[index[9:2]]) rows[index[9:2]] = '0;
      row_valid[index[9:2]] = 1;
      rows[index[9:2]][16*index[1:0] +: 16] = {1'b1, ssid, tag_of(pc), confidence};
    endfunction

    function void train(bit kind, logic [47:0] load_pc, logic [47:0] store_pc);
      lookup_t load_entry;
      lookup_t store_entry;
      logic [6:0] ssid;
      load_entry = lookup(load_pc);
      store_entry = lookup(store_pc);
      if (kind == TRAIN_VIOLATION) begin
        if (load_entry.hit && store_entry.hit)
          ssid = load_entry.ssid < store_entry.ssid ? load_entry.ssid : store_entry.ssid;
        else if (load_entry.hit)
          ssid = load_entry.ssid;
        else if (store_entry.hit)
          ssid = store_entry.ssid;
        else begin
          ssid = counter;
          counter = counter + 1;
        end
        write_field(load_pc, ssid, 2'd3);
        write_field(store_pc, ssid, 2'd3);
      end else if (load_entry.hit) begin
        write_field(load_pc, load_entry.ssid,
                    load_entry.confidence == 0 ? 2'd0 : load_entry.confidence - 2'd1);
      end
    endfunction

    function ssit_model copy();
      ssit_model other = new();
      other.rows = rows;
      other.row_valid = row_valid;
      other.counter = counter;
      return other;
    endfunction
  endclass

  typedef struct {
    int accept_edge;
    int settle_edge;
    bit kind;
    logic [47:0] load_pc;
    logic [47:0] store_pc;
  } train_event_t;

  // LFST CANDIDATES
  typedef struct packed {
    logic live;
    logic [7:0] sid;
    logic [1:0] cluster;
    int store_id;
  } lfst_cand_t;

  typedef struct {
    bit pred;
    logic [7:0] sid;
    logic [1:0] cluster;
  } steer_option_t;

  // RELEASE OPTIONS
  typedef struct {
    bit waiting;
    bit hit;
    logic [63:0] data;
    int earliest;
  } release_option_t;

  // REFERENCE MODEL
  class mdu_model;
    int window_entries = 0;
    int errors = 0;
    int max_errors = 30;
    int now_edge = 0;
    string context_name = "";

    instr_rec instrs[$];
    group_rec groups[$];
    int pending_groups[$];                // accepted, not yet on steer
    int dropped_groups[$];                // squashed in the dispatch pipeline
    check_rec checks[4][$];
    int slice_loads[4][$];
    int store_by_sid[int];

    sid_event_t history[4][SIDS][$];

    ssit_model ssit;
    train_event_t train_pending[$];
    int train_last_settle = 0;

    lfst_cand_t lfst[128][$];
    int flush_edges[$];
    int last_flush_applied = 0;

    int pred_en_edges[$];
    bit pred_en_values[$];

    int rotation = 0;
    int fwd_hits = 0;
    int replays = 0;
    int violations = 0;
    int predicted_count = 0;
    int unpredicted_loads = 0;
    int hit0_releases = 0;
    int exact_predictions = 0;
    int uncertain_predictions = 0;

    function new(int entries);
      window_entries = entries;
      ssit = new();
      reset_all();
    endfunction

    function void fail(string text);
      errors++;
      if (errors <= max_errors)
        $display("ERROR edge %0d %s: %s", now_edge, context_name, text);
    endfunction

    function void reset_all();
      instrs.delete();
      groups.delete();
      pending_groups.delete();
      dropped_groups.delete();
      for (int k = 0; k < 4; k++) begin
        checks[k].delete();
        slice_loads[k].delete();
      end
      store_by_sid.delete();
      clear_tables();
      ssit.reset();
      train_pending.delete();
      train_last_settle = -100;
      flush_edges.delete();
      last_flush_applied = -1;
      pred_en_edges.delete();
      pred_en_values.delete();
      pred_en_edges.push_back(-1000);
      pred_en_values.push_back(1);
      rotation = 0;
      clear_counters();
    endfunction

    function void clear_counters();
      fwd_hits = 0;
      replays = 0;
      violations = 0;
    endfunction

    function void clear_tables();
      for (int k = 0; k < 4; k++)
        for (int i = 0; i < SIDS; i++)
          history[k][i].delete();
      for (int s = 0; s < 128; s++) begin
        lfst_cand_t dead;
        dead.live = 0;
        dead.sid = '0;
        dead.cluster = '0;
        dead.store_id = -1;
        lfst[s].delete();
        lfst[s].push_back(dead);
      end
    endfunction

    // End of a BIST run: tables, LFST, credits and row-valid vector as after reset.
    function void bist_end(int edge_number);
      clear_tables();
      ssit.clear_rows();
      for (int k = 0; k < 4; k++) slice_loads[k].delete();
    endfunction

    function instr_rec new_instr(kind_e kind, logic [47:0] pc, logic [8:0] tag, logic [7:0] sid,
                                 logic [1:0] size);
      instr_rec rec = new();
      rec.id = instrs.size();
      rec.kind = kind;
      rec.pc = pc;
      rec.tag = tag;
      rec.sid = sid;
      rec.size = size;
      rec.addr = '0;
      rec.data = '0;
      instrs.push_back(rec);
      return rec;
    endfunction

    static function bit younger(logic [8:0] a, logic [8:0] b);
      if (a[8] == b[8]) return a[7:0] > b[7:0];
      return a[7:0] < b[7:0];
    endfunction

    static function logic [63:0] cut(logic [63:0] data, logic [1:0] size);
      case (size)
        2'd0: return {56'd0, data[7:0]};
        2'd1: return {48'd0, data[15:0]};
        2'd2: return {32'd0, data[31:0]};
        default: return data;
      endcase
    endfunction

    // PRED_EN
    function void set_pred_en(int edge_number, bit value);
      pred_en_edges.push_back(edge_number);
      pred_en_values.push_back(value);
    endfunction

    // Bit 0: value 0 possible, bit 1: value 1 possible.
    function logic [1:0] pred_en_options(int accept_edge, int steer_edge, int settle);
      logic [1:0] options;
      int last;
      last = 0;
      for (int i = 0; i < pred_en_edges.size(); i++)
        if (pred_en_edges[i] + settle <= accept_edge) last = i;
      options = pred_en_values[last] ? 2'b10 : 2'b01;
      for (int i = last + 1; i < pred_en_edges.size(); i++)
        if (pred_en_edges[i] < steer_edge)
          options |= pred_en_values[i] ? 2'b10 : 2'b01;
      return options;
    endfunction

    // TRAINING
    // The interface bounds the delay only for an event that finds the queue empty. An event queued behind
    // others is taken to find it empty once the one before it has settled.
    function void train_accept(int edge_number, bit kind, logic [47:0] load_pc, logic [47:0] store_pc);
      train_event_t event_entry;
      int start;
      start = edge_number > train_last_settle ? edge_number : train_last_settle;
      train_last_settle = start + TRAIN_SETTLE;
      event_entry.accept_edge = edge_number;
      event_entry.settle_edge = start + TRAIN_SETTLE;
      event_entry.kind = kind;
      event_entry.load_pc = load_pc;
      event_entry.store_pc = store_pc;
      train_pending.push_back(event_entry);
      if (kind == TRAIN_VIOLATION) violations++;
    endfunction

    function void train_settle(int accept_edge);
      while (train_pending.size() > 0 && train_pending[0].settle_edge <= accept_edge) begin
        ssit.train(train_pending[0].kind, train_pending[0].load_pc, train_pending[0].store_pc);
        void'(train_pending.pop_front());
      end
    endfunction

    function void lookup_options(ssit_model states[$], bit can_miss, logic [47:0] pc, ref lookup_t result[$]);
      lookup_t miss;
      result.delete();
      miss.hit = 0;
      miss.ssid = '0;
      miss.confidence = '0;
      if (can_miss) result.push_back(miss);
      foreach (states[i]) begin
        lookup_t option;
        bit seen;
        option = states[i].lookup(pc);
        seen = 0;
        foreach (result[j])
          if (result[j] == option || (!result[j].hit && !option.hit)) seen = 1;
        if (!seen) result.push_back(option);
      end
    endfunction

    // SID TABLE STATE
    function sid_state_t apply_event(sid_state_t state, sid_event_t entry);
      case (entry.kind)
        EV_ALLOC: begin
          state.wrap = entry.sid[7];
          state.state = SID_ALLOCATED;
        end
        EV_EXEC: begin
          state.wrap = entry.sid[7];
          state.state = SID_WRITTEN;
          state.executed = 1;
          state.exec_sid = entry.sid;
          state.exec_store = entry.store_id;
        end
        default: state.state = SID_DONE;
      endcase
      return state;
    endfunction

    function void add_event(int slice, sid_event_e kind, logic [7:0] sid, int lo, int hi, int store_id);
      sid_event_t entry;
      entry.kind = kind;
      entry.sid = sid;
      entry.lo = lo;
      entry.hi = hi;
      entry.store_id = store_id;
      history[slice][sid[6:0]].push_back(entry);
    endfunction

    function void add_event_all(sid_event_e kind, logic [7:0] sid, int lo, int hi, int store_id);
      for (int k = 0; k < 4; k++) add_event(k, kind, sid, lo, hi, store_id);
    endfunction

    // All states that the slice's entry for sid may hold between edges lo and hi, each with the
    // position of the first event not yet applied to it.
    function void possible_states(int slice, logic [6:0] index, int lo, int hi,
                                  ref sid_state_t states[$], ref int next_event[$]);
      sid_state_t state;
      int last_certain;
      int count;
      states.delete();
      next_event.delete();
      state.wrap = 0;
      state.state = SID_DONE;
      state.executed = 0;
      state.exec_sid = '0;
      state.exec_store = -1;
      count = history[slice][index].size();
      last_certain = -1;
      for (int i = 0; i < count; i++)
        if (history[slice][index][i].hi < lo) last_certain = i;
      for (int i = 0; i <= last_certain; i++)
        state = apply_event(state, history[slice][index][i]);
      states.push_back(state);
      next_event.push_back(last_certain + 1);
      for (int i = last_certain + 1; i < count; i++) begin
        if (history[slice][index][i].lo > hi) break;
        state = apply_event(state, history[slice][index][i]);
        states.push_back(state);
        next_event.push_back(i + 1);
      end
    endfunction

    // RELEASE OUTCOMES
    function void release_options(instr_rec load, ref release_option_t options[$]);
      sid_state_t states[$];
      int next_event[$];
      int slice;
      logic [7:0] sid;
      options.delete();
      slice = load.cluster;
      sid = load.pred_sid;
      possible_states(slice, sid[6:0], load.accept_edge + ENTRY_EARLY, load.steer_edge + ENTRY_LATE,
                      states, next_event);
      foreach (states[i]) begin
        release_option_t option;
        option.waiting = 0;
        option.hit = 0;
        option.data = '0;
        option.earliest = load.accept_edge + STEER_LATENCY;
        if (states[i].state == SID_WRITTEN && states[i].wrap == sid[7] && states[i].exec_sid == sid) begin
          option.hit = 1;
          option.data = cut(instrs[states[i].exec_store].data, load.size);
          option.earliest = instrs[states[i].exec_store].exec_edge + FWD_LATENCY;
        end else if (states[i].state == SID_ALLOCATED && states[i].wrap == sid[7]) begin
          option.waiting = 1;
          for (int j = next_event[i]; j < history[slice][sid[6:0]].size(); j++) begin
            sid_event_t entry;
            entry = history[slice][sid[6:0]][j];
            if (entry.kind == EV_EXEC && entry.sid == sid) begin
              option.waiting = 0;
              option.hit = 1;
              option.data = cut(instrs[entry.store_id].data, load.size);
              option.earliest = entry.lo + FWD_LATENCY;
              break;
            end
            if (entry.kind == EV_DONE || entry.kind == EV_ALLOC) begin
              option.waiting = 0;
              option.hit = 0;
              option.earliest = entry.lo + 1;
              break;
            end
          end
        end
        options.push_back(option);
      end
    endfunction

    // Whether the load can only be waiting at edge_number, so its credit is still held.
    function bit surely_waiting(instr_rec load, int edge_number);
      instr_rec store;
      if (load.released || load.squashed || load.pred_store < 0) return 0;
      store = instrs[load.pred_store];
      if (store.sid != load.pred_sid || store.cluster != load.cluster) return 0;
      if (store.exec_edge >= 0 && store.exec_edge <= edge_number) return 0;
      if (store.commit_edge >= 0 && store.commit_edge <= edge_number) return 0;
      if (store.squashed) return 0;
      if (store.steer_edge < 0 || store.steer_edge + ENTRY_LATE + 2 > load.accept_edge) return 0;
      return 1;
    endfunction

    // CREDITS
    function int credits_used_upper(int slice, int accept_edge);
      int used;
      used = 0;
      for (int i = 0; i < slice_loads[slice].size(); i++) begin
        instr_rec load;
        load = instrs[slice_loads[slice][i]];
        if (load.released && load.release_edge + CREDIT_RETURN <= accept_edge) continue;
        if (load.squashed && load.squash_edge + CREDIT_RETURN <= accept_edge) continue;
        used++;
      end
      foreach (dropped_groups[i])
        if (groups[dropped_groups[i]].squash_edge + CREDIT_RETURN > accept_edge) used++;
      return used;
    endfunction

    function int credits_used_lower(int slice, int steer_edge);
      int used;
      used = 0;
      for (int i = 0; i < slice_loads[slice].size(); i++)
        if (surely_waiting(instrs[slice_loads[slice][i]], steer_edge)) used++;
      return used;
    endfunction

    function void prune_slice_loads(int edge_number);
      for (int k = 0; k < 4; k++) begin
        int keep[$];
        for (int i = 0; i < slice_loads[k].size(); i++) begin
          instr_rec load;
          load = instrs[slice_loads[k][i]];
          if (load.released && load.release_edge + 2 * CREDIT_RETURN < edge_number) continue;
          if (load.squashed && load.squash_edge + 2 * CREDIT_RETURN < edge_number &&
              (load.released || load.squash_edge + FLUSH_QUIET < edge_number)) continue;
          keep.push_back(slice_loads[k][i]);
        end
        slice_loads[k] = keep;
      end
      while (dropped_groups.size() > 0 &&
             groups[dropped_groups[0]].squash_edge + 2 * CREDIT_RETURN < edge_number)
        void'(dropped_groups.pop_front());
    endfunction

    // LFST
    // Bit 0: dead possible, bit 1: live possible.
    function logic [1:0] cand_liveness(lfst_cand_t cand, int accept_edge, int steer_edge);
      int commit;
      if (!cand.live) return 2'b01;
      commit = instrs[cand.store_id].commit_edge;
      if (commit >= 0 && commit + LFST_CLEAR <= accept_edge) return 2'b01;
      if (commit >= 0 && commit < steer_edge) return 2'b11;
      return 2'b10;
    endfunction

    function void lfst_clear();
      for (int s = 0; s < 128; s++) begin
        lfst_cand_t dead;
        dead.live = 0;
        dead.sid = '0;
        dead.cluster = '0;
        dead.store_id = -1;
        lfst[s].delete();
        lfst[s].push_back(dead);
      end
    endfunction

    function void lfst_add(logic [6:0] ssid, lfst_cand_t cand, bit replace);
      bit seen;
      if (replace) lfst[ssid].delete();
      seen = 0;
      for (int i = 0; i < lfst[ssid].size(); i++)
        if (lfst[ssid][i] == cand) seen = 1;
      if (!seen) lfst[ssid].push_back(cand);
    endfunction

    // DISPATCH
    function group_rec group_accept(int edge_number, int lanes[4], logic [3:0] valid);
      group_rec group = new();
      group.id = groups.size();
      group.lanes = lanes;
      group.valid = valid;
      group.accept_edge = edge_number;
      group.rotation = rotation;
      group.fast = 1;
      rotation = (rotation + 1) % 4;
      groups.push_back(group);
      pending_groups.push_back(group.id);
      for (int lane = 0; lane < 4; lane++)
        if (valid[lane]) begin
          instrs[lanes[lane]].group_id = group.id;
          instrs[lanes[lane]].lane = lane;
          instrs[lanes[lane]].accept_edge = edge_number;
        end
      return group;
    endfunction

    // A steer transfer. Returns the group it belongs to, or -1.
    function int steer(int edge_number, logic [3:0] valid, logic [7:0] clusters, logic [3:0] pred_valid,
                       logic [31:0] pred_sid, logic [35:0] tags, int pred_en_settle);
      group_rec group;
      while (pending_groups.size() > 0) begin
        group = groups[pending_groups[0]];
        if (!group.squashed) break;
        if (edge_number <= group.squash_edge + FLUSH_QUIET && group_matches(group, valid, tags)) begin
          void'(pending_groups.pop_front());
          steer_squashed(group, edge_number, clusters, pred_valid, pred_sid);
          return group.id;
        end
        void'(pending_groups.pop_front());
        dropped_groups.push_back(group.id);
      end
      if (pending_groups.size() == 0) begin
        fail($sformatf("steer transfer with no group pending (valid %b tags %h)", valid, tags));
        return -1;
      end
      group = groups[pending_groups.pop_front()];
      if (!group_matches(group, valid, tags))
        fail($sformatf("steer group %0d: valid %b tags %h, expected valid %b and the group's tags",
                       group.id, valid, tags, group.valid));
      if (edge_number < group.accept_edge + STEER_LATENCY)
        fail($sformatf("steer group %0d at edge %0d, accepted at %0d: earlier than the pipeline allows",
                       group.id, edge_number, group.accept_edge));
      if (group.fast && edge_number != group.accept_edge + STEER_LATENCY)
        fail($sformatf("steer group %0d at edge %0d, accepted at %0d with steer_ready high: expected %0d",
                       group.id, edge_number, group.accept_edge, group.accept_edge + STEER_LATENCY));
      group.steered = 1;
      group.steer_edge = edge_number;
      steer_lanes(group, edge_number, clusters, pred_valid, pred_sid, pred_en_settle);
      return group.id;
    endfunction

    function bit group_matches(group_rec group, logic [3:0] valid, logic [35:0] tags);
      if (valid != group.valid) return 0;
      for (int lane = 0; lane < 4; lane++)
        if (valid[lane] && tags[9*lane +: 9] != instrs[group.lanes[lane]].tag) return 0;
      return 1;
    endfunction

    // A squashed group that still reached steer: the core discards it, but a predicted load in it
    // holds a window entry until the flush frees it.
    function void steer_squashed(group_rec group, int edge_number, logic [7:0] clusters, logic [3:0] pred_valid,
                                 logic [31:0] pred_sid);
      group.steered = 1;
      group.steer_edge = edge_number;
      for (int lane = 0; lane < 4; lane++) begin
        instr_rec rec;
        if (!group.valid[lane]) continue;
        rec = instrs[group.lanes[lane]];
        rec.steered = 1;
        rec.steer_edge = edge_number;
        rec.cluster = clusters[2*lane +: 2];
        if (rec.kind == KIND_LOAD && pred_valid[lane]) begin
          rec.pred = 1;
          rec.pred_sid = pred_sid[8*lane +: 8];
          slice_loads[rec.cluster].push_back(rec.id);
        end
      end
    endfunction

    function void steer_lanes(group_rec group, int edge_number, logic [7:0] clusters, logic [3:0] pred_valid,
                              logic [31:0] pred_sid, int pred_en_settle);
      ssit_model states[$];
      bit can_miss;
      logic [1:0] pred_en;
      bit cluster_taken[4];
      int used_upper[4];
      int used_lower[4];

      // LFST clears from flushes before this group
      foreach (flush_edges[i])
        if (flush_edges[i] > last_flush_applied && flush_edges[i] < group.accept_edge) begin
          lfst_clear();
          last_flush_applied = flush_edges[i];
        end

      // SSIT states the lookup may have seen
      train_settle(group.accept_edge);
      states.push_back(ssit);
      can_miss = 0;
      foreach (train_pending[i])
        if (train_pending[i].accept_edge <= edge_number) begin
          ssit_model next;
          next = states[states.size() - 1].copy();
          next.train(train_pending[i].kind, train_pending[i].load_pc, train_pending[i].store_pc);
          states.push_back(next);
          can_miss = 1;
        end

      pred_en = pred_en_options(group.accept_edge, edge_number, pred_en_settle);
      for (int k = 0; k < 4; k++) begin
        cluster_taken[k] = 0;
        used_upper[k] = credits_used_upper(k, group.accept_edge);
        used_lower[k] = credits_used_lower(k, edge_number);
      end

      for (int lane = 0; lane < 4; lane++) begin
        instr_rec rec;
        lookup_t options[$];
        logic [1:0] cluster_seen;
        logic [1:0] rotation_cluster;
        if (!group.valid[lane]) continue;
        rec = instrs[group.lanes[lane]];
        rec.steered = 1;
        rec.steer_edge = edge_number;
        cluster_seen = clusters[2*lane +: 2];
        rec.cluster = cluster_seen;
        rotation_cluster = 2'(lane + group.rotation);
        lookup_options(states, can_miss, rec.pc, options);

        if (rec.kind == KIND_STORE) begin
          bit allowed[4];
          bit certain;
          foreach (allowed[k]) allowed[k] = 0;
          foreach (options[i]) begin
            if (!options[i].hit) begin
              allowed[rotation_cluster] = 1;
              continue;
            end
            for (int j = 0; j < lfst[options[i].ssid].size(); j++) begin
              logic [1:0] live;
              live = cand_liveness(lfst[options[i].ssid][j], group.accept_edge, edge_number);
              if (live[0]) allowed[rotation_cluster] = 1;
              if (live[1]) allowed[lfst[options[i].ssid][j].cluster] = 1;
            end
          end
          if (!allowed[cluster_seen])
            fail($sformatf("store tag %h sid %h lane %0d of group %0d steered to cluster %0d; allowed %0d%0d%0d%0d (rotation %0d)",
                           rec.tag, rec.sid, lane, group.id, cluster_seen,
                           allowed[0], allowed[1], allowed[2], allowed[3], rotation_cluster));
          if (!pred_en[1]) begin
            // no LFST write
          end else begin
            lfst_cand_t cand;
            cand.live = 1;
            cand.sid = rec.sid;
            cand.cluster = cluster_seen;
            cand.store_id = rec.id;
            certain = options.size() == 1 && pred_en == 2'b10;
            foreach (options[i])
              if (options[i].hit) lfst_add(options[i].ssid, cand, certain);
          end
          add_event_all(EV_ALLOC, rec.sid, group.accept_edge + ENTRY_EARLY, edge_number + ENTRY_LATE, rec.id);
          store_by_sid[rec.sid] = rec.id;
        end

        else if (rec.kind == KIND_LOAD) begin
          steer_option_t choices[$];
          bit unpredicted_ok;
          bit seen;
          unpredicted_ok = 0;
          foreach (options[i]) begin
            if (!options[i].hit || options[i].confidence < 2) begin
              unpredicted_ok = 1;
              continue;
            end
            for (int j = 0; j < lfst[options[i].ssid].size(); j++) begin
              lfst_cand_t cand;
              logic [1:0] live;
              cand = lfst[options[i].ssid][j];
              live = cand_liveness(cand, group.accept_edge, edge_number);
              if (live[0]) unpredicted_ok = 1;
              if (!live[1]) continue;
              if (pred_en[0]) unpredicted_ok = 1;
              if (!pred_en[1]) continue;
              if (cluster_taken[cand.cluster]) begin
                unpredicted_ok = 1;
                continue;
              end
              if (used_upper[cand.cluster] >= window_entries) unpredicted_ok = 1;
              if (used_lower[cand.cluster] < window_entries) begin
                steer_option_t choice;
                choice.pred = 1;
                choice.sid = cand.sid;
                choice.cluster = cand.cluster;
                choices.push_back(choice);
              end
            end
          end
          if (unpredicted_ok && choices.size() == 0) exact_predictions++;
          else if (!unpredicted_ok && choices.size() == 1) exact_predictions++;
          else uncertain_predictions++;

          if (pred_valid[lane]) begin
            seen = 0;
            foreach (choices[i])
              if (choices[i].sid == pred_sid[8*lane +: 8] && choices[i].cluster == cluster_seen) seen = 1;
            if (!seen)
              fail($sformatf("load tag %h pc %h lane %0d of group %0d predicted on sid %h in cluster %0d; %0d prediction(s) allowed%s",
                             rec.tag, rec.pc, lane, group.id, pred_sid[8*lane +: 8], cluster_seen,
                             choices.size(), choices.size() > 0 ?
                             $sformatf(", first sid %h cluster %0d", choices[0].sid, choices[0].cluster) : ""));
            rec.pred = 1;
            rec.pred_sid = pred_sid[8*lane +: 8];
            rec.pred_store = store_by_sid.exists(rec.pred_sid) ? store_by_sid[rec.pred_sid] : -1;
            cluster_taken[cluster_seen] = 1;
            slice_loads[cluster_seen].push_back(rec.id);
            predicted_count++;
          end else begin
            unpredicted_loads++;
            if (!unpredicted_ok)
              fail($sformatf("load tag %h pc %h lane %0d of group %0d not predicted; expected sid %h in cluster %0d (credits used %0d..%0d)",
                             rec.tag, rec.pc, lane, group.id, choices[0].sid, choices[0].cluster,
                             used_lower[choices[0].cluster], used_upper[choices[0].cluster]));
            if (cluster_seen != rotation_cluster)
              fail($sformatf("unpredicted load tag %h lane %0d of group %0d in cluster %0d, rotation gives %0d",
                             rec.tag, lane, group.id, cluster_seen, rotation_cluster));
          end
        end

        else if (cluster_seen != rotation_cluster)
          fail($sformatf("instruction tag %h lane %0d of group %0d in cluster %0d, rotation gives %0d",
                         rec.tag, lane, group.id, cluster_seen, rotation_cluster));
      end
    endfunction

    // STORE EXECUTION
    function void store_exec(int edge_number, int slice, instr_rec store);
      store.exec_edge = edge_number;
      add_event(slice, EV_EXEC, store.sid, edge_number, edge_number, store.id);
    endfunction

    // COMMIT
    function void commit(int edge_number, logic [7:0] sid);
      if (store_by_sid.exists(sid)) begin
        instr_rec store;
        store = instrs[store_by_sid[sid]];
        if (store.commit_edge < 0) store.commit_edge = edge_number;
      end
      add_event_all(EV_DONE, sid, edge_number + DONE_EARLY, edge_number + DONE_LATE, -1);
    endfunction

    // FLUSH
    function void flush(int edge_number, logic [8:0] flush_tag, bit sid_valid, logic [7:0] flush_sid);
      flush_edges.push_back(edge_number);

      // dispatch pipeline
      foreach (pending_groups[i]) begin
        group_rec group;
        group = groups[pending_groups[i]];
        if (group.squashed) continue;
        group.squashed = 1;
        group.squash_edge = edge_number;
        for (int lane = 0; lane < 4; lane++)
          if (group.valid[lane]) begin
            instr_rec rec;
            rec = instrs[group.lanes[lane]];
            rec.squashed = 1;
            rec.squash_edge = edge_number;
            if (rec.kind == KIND_STORE && sid_valid) begin
              add_event_all(EV_ALLOC, rec.sid, group.accept_edge + ENTRY_EARLY, edge_number + DONE_LATE, rec.id);
              add_event_all(EV_DONE, rec.sid, edge_number + DONE_EARLY, edge_number + DONE_LATE, -1);
            end
          end
      end

      // loads in the windows and behind them
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < slice_loads[k].size(); i++) begin
          instr_rec load;
          load = instrs[slice_loads[k][i]];
          if (!load.released && !load.squashed && younger(load.tag, flush_tag)) begin
            load.squashed = 1;
            load.squash_edge = edge_number;
          end
        end
        for (int i = 0; i < checks[k].size(); i++)
          if (!checks[k][i].done && !checks[k][i].squashed && younger(checks[k][i].tag, flush_tag)) begin
            checks[k][i].squashed = 1;
            checks[k][i].squash_edge = edge_number;
          end
      end

      // squashed stores
      if (sid_valid) begin
        foreach (instrs[i]) begin
          instr_rec rec;
          rec = instrs[i];
          if (rec.kind != KIND_STORE || !rec.steered || rec.squashed || rec.commit_edge >= 0) continue;
          if (!younger_sid_or_equal(rec.sid, flush_sid)) continue;
          rec.squashed = 1;
          rec.squash_edge = edge_number;
          add_event_all(EV_DONE, rec.sid, edge_number + DONE_EARLY, edge_number + DONE_LATE, -1);
        end
      end
    endfunction

    static function bit younger_sid_or_equal(logic [7:0] a, logic [7:0] b);
      if (a == b) return 1;
      if (a[7] == b[7]) return a[6:0] > b[6:0];
      return a[6:0] < b[6:0];
    endfunction

    // FORWARD RELEASE
    function int release_target(int edge_number, int slice, logic [8:0] tag);
      for (int i = 0; i < slice_loads[slice].size(); i++) begin
        instr_rec rec;
        rec = instrs[slice_loads[slice][i]];
        if (rec.released || rec.tag != tag) continue;
        if (rec.squashed && edge_number > rec.squash_edge + FLUSH_QUIET) continue;
        return rec.id;
      end
      return -1;
    endfunction

    function int release_load(int edge_number, int slice, logic [8:0] tag, bit hit, logic [63:0] data);
      instr_rec load;
      release_option_t options[$];
      int found;
      bit ok;
      found = release_target(edge_number, slice, tag);
      if (found < 0) begin
        fail($sformatf("fwd%0d release of tag %h (hit %0d) matches no waiting predicted load", slice, tag, hit));
        return -1;
      end
      load = instrs[found];
      load.released = 1;
      load.release_edge = edge_number;
      load.release_hit = hit;
      load.release_data = data;
      if (hit) fwd_hits++;
      else hit0_releases++;
      if (!hit && data != '0)
        fail($sformatf("fwd%0d tag %h released with hit 0 and data %h", slice, tag, data));
      if (load.squashed) return found;
      release_options(load, options);
      ok = 0;
      foreach (options[i]) begin
        if (options[i].waiting) continue;
        if (options[i].hit != hit || edge_number < options[i].earliest) continue;
        if (hit && options[i].data != data) continue;
        ok = 1;
      end
      if (!ok) begin
        string text;
        text = "";
        foreach (options[i])
          text = {text, options[i].waiting ? " [waiting]" :
                  $sformatf(" [hit %0d data %h from edge %0d]", options[i].hit, options[i].data, options[i].earliest)};
        fail($sformatf("fwd%0d tag %h (sid %h, steered at %0d) released hit %0d data %h; allowed:%s",
                       slice, tag, load.pred_sid, load.steer_edge, hit, data, text));
      end
      return found;
    endfunction

    // ADDRESS CHECK
    function check_rec check_accept(int edge_number, int slice, int load_id, logic [8:0] tag, logic [7:0] sid,
                                    logic [47:0] addr, logic [1:0] size);
      check_rec check = new();
      check.load_id = load_id;
      check.cluster = slice;
      check.tag = tag;
      check.sid = sid;
      check.addr = addr;
      check.size = size;
      check.accept_edge = edge_number;
      check.fast = 1;
      for (int i = 0; i < checks[slice].size(); i++)
        if (!checks[slice][i].done) check.fast = 0;
      checks[slice].push_back(check);
      return check;
    endfunction

    // Bit 0: no replay possible, bit 1: replay possible.
    function logic [1:0] replay_options(check_rec check);
      sid_state_t states[$];
      int next_event[$];
      logic [1:0] options;
      options = 2'b00;
      possible_states(check.cluster, check.sid[6:0], check.accept_edge + CHECK_EARLY,
                      check.accept_edge + CHECK_LATE, states, next_event);
      foreach (states[i]) begin
        bit good;
        good = (states[i].state == SID_WRITTEN || states[i].state == SID_DONE) &&
               states[i].wrap == check.sid[7] && states[i].executed && states[i].exec_sid == check.sid;
        if (good) begin
          instr_rec store;
          store = instrs[states[i].exec_store];
          good = store.addr == check.addr && check.size <= store.size;
        end
        options |= good ? 2'b01 : 2'b10;
      end
      return options;
    endfunction

    function void verdict(int edge_number, int slice, logic [8:0] tag, bit replay);
      while (checks[slice].size() > 0) begin
        check_rec head;
        head = checks[slice][0];
        if (head.done) begin
          void'(checks[slice].pop_front());
          continue;
        end
        if (head.squashed) begin
          if (head.tag == tag && edge_number <= head.squash_edge + FLUSH_QUIET) begin
            instrs[head.load_id].checks_open--;
            head.done = 1;
            head.verdict_edge = edge_number;
            if (replay) replays++;
            void'(checks[slice].pop_front());
            return;
          end
          void'(checks[slice].pop_front());
          continue;
        end
        if (head.tag != tag) begin
          fail($sformatf("rpl%0d verdict for tag %h, the oldest load waiting for one is tag %h (accepted at %0d)",
                         slice, tag, head.tag, head.accept_edge));
          return;
        end
        instrs[head.load_id].checks_open--;
        head.done = 1;
        head.verdict_edge = edge_number;
        if (replay) replays++;
        begin
          logic [1:0] options;
          options = replay_options(head);
          if (!options[replay])
            fail($sformatf("rpl%0d tag %h (sid %h addr %h size %0d, accepted at %0d): replay %0d, expected %0d",
                           slice, tag, head.sid, head.addr, head.size, head.accept_edge, replay, !replay));
        end
        if (edge_number <= head.accept_edge)
          fail($sformatf("rpl%0d tag %h verdict at edge %0d, load accepted at %0d", slice, tag, edge_number,
                         head.accept_edge));
        void'(checks[slice].pop_front());
        return;
      end
      fail($sformatf("rpl%0d verdict for tag %h with no load check outstanding", slice, tag));
    endfunction

    function int checks_outstanding(int slice);
      int count;
      count = 0;
      for (int i = 0; i < checks[slice].size(); i++)
        if (!checks[slice][i].done && !checks[slice][i].squashed) count++;
      return count;
    endfunction

    // END OF RUN
    function void final_checks();
      for (int k = 0; k < 4; k++) begin
        for (int i = 0; i < slice_loads[k].size(); i++) begin
          instr_rec load;
          load = instrs[slice_loads[k][i]];
          if (!load.released && !load.squashed)
            fail($sformatf("predicted load tag %h (sid %h, cluster %0d, steered at %0d) never released",
                           load.tag, load.pred_sid, k, load.steer_edge));
        end
        for (int i = 0; i < checks[k].size(); i++)
          if (!checks[k][i].done && !checks[k][i].squashed)
            fail($sformatf("load tag %h checked on exe%0d_ld at edge %0d never got a verdict",
                           checks[k][i].tag, k, checks[k][i].accept_edge));
      end
      foreach (pending_groups[i])
        if (!groups[pending_groups[i]].squashed)
          fail($sformatf("group %0d accepted at edge %0d never reached steer", pending_groups[i],
                         groups[pending_groups[i]].accept_edge));
    endfunction

  endclass

endpackage
