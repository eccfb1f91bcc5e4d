const
  -- SIZES
  SID_INDICES: 2;
  SIDS: 4;                    -- index is sid mod 2, wrap is sid div 2
  TAG_INDICES: 4;
  TAGS: 8;
  SPAN: 3;                    -- live instructions lie within the last three tags
  WINDOW: 2;
  VCREDITS: 1;
  LOADS: 2;
  DISCARD_EDGES: 3;           -- squashed loads may still be presented up to edge t + 2
  FILTER_EDGES: 4;            -- the top drops squashed verdicts for this many cycles

  -- FIXES
  FIX_DR1: true;              -- a new entry sees the same-cycle E1 write
  FIX_DR11: true;             -- flush applied to F1, fwd, C3, the verdict register and the top

type
  sid_t: 0..SIDS-1;
  sid_index_t: 0..SID_INDICES-1;
  tag_t: 0..TAGS-1;
  window_index_t: 0..WINDOW-1;
  window_count_t: 0..WINDOW;
  vcredit_t: 0..VCREDITS;
  load_index_t: 0..LOADS-1;
  addr_t: 0..1;
  value_t: 0..SIDS;           -- SID of the store that wrote the data, SIDS for none
  age_t: 0..FILTER_EDGES;
  sid_state_t: enum {S_DONE, S_ALLOCATED, S_WRITTEN};
  load_state_t: enum {L_SENT, L_RELEASED, L_CHECK};

  word_t: record              -- one spine word from the top
    st_valid: boolean;
    st_sid: sid_t;
    ld_valid: boolean;
    ld_tag: tag_t;
    ld_generation: boolean;
    ld_sid: sid_t;
    cmt_valid: boolean;
    cmt_sid: sid_t;
    flush_valid: boolean;
    flush_tag: tag_t;
    flush_sid_valid: boolean;
    flush_sid: sid_t;
    vcredit: vcredit_t;
  end;

  entry_t: record
    valid: boolean;
    ready: boolean;
    hit: boolean;
    sid: sid_t;
    tag: tag_t;
    generation: boolean;
  end;

  stage_t: record             -- F1, fwd register, C1 to C3, verdict registers
    valid: boolean;
    tag: tag_t;
    generation: boolean;
    sid: sid_t;
    hit: boolean;
    data: value_t;
    ok: boolean;
  end;

  store_t: record
    live: boolean;
    sid: sid_t;
    tag: tag_t;
    addr: addr_t;
    applied: boolean;
    executed: boolean;
  end;

  load_t: record
    live: boolean;
    tag: tag_t;
    generation: boolean;
    sid: sid_t;
    state: load_state_t;
    data: value_t;
    dependence: value_t;
  end;

  table_entry_t: record
    state: sid_state_t;
    wrap: 0..1;
  end;

  sab_entry_t: record
    valid: boolean;
    sid: sid_t;
    addr: addr_t;
  end;

var
  -- SLICE
  in_word: word_t;
  sid_table: array[sid_index_t] of table_entry_t;
  last_alloc: sid_t;
  e1: stage_t;
  e1_addr: addr_t;
  window: array[window_index_t] of entry_t;
  f1: stage_t;
  fwd_reg: stage_t;
  c1: stage_t;
  c2: stage_t;
  c3: stage_t;
  vout: stage_t;
  vcredit: vcredit_t;
  wcredit_return: window_count_t;
  sab: array[sid_index_t] of sab_entry_t;

  -- TOP
  top_word: word_t;
  flush_port: word_t;
  vin: stage_t;
  fifo: array[0..VCREDITS-1] of stage_t;
  wcredit: window_count_t;
  filter_age: age_t;
  filter_tag: tag_t;

  -- CORE
  stores: array[sid_index_t] of store_t;
  loads: array[load_index_t] of load_t;
  next_sid: sid_t;
  next_tag: tag_t;
  flush_age: age_t;

-- IDENTIFIERS

function sid_index(s: sid_t): sid_index_t;
begin
  return s % SID_INDICES;
end;

function sid_wrap(s: sid_t): 0..1;
begin
  return s / SID_INDICES;
end;

function sid_younger(a: sid_t; b: sid_t): boolean;
begin
  if sid_wrap(a) = sid_wrap(b) then
    return sid_index(a) > sid_index(b);
  else
    return sid_index(a) < sid_index(b);
  end;
end;

function tag_younger(a: tag_t; b: tag_t): boolean;
begin
  if a / TAG_INDICES = b / TAG_INDICES then
    return a % TAG_INDICES > b % TAG_INDICES;
  else
    return a % TAG_INDICES < b % TAG_INDICES;
  end;
end;

-- HELPERS

procedure clear_word(var w: word_t);
begin
  undefine w;
  w.st_valid := false;
  w.ld_valid := false;
  w.cmt_valid := false;
  w.flush_valid := false;
  w.vcredit := 0;
end;

procedure clear_stage(var s: stage_t);
begin
  undefine s;
  s.valid := false;
end;

procedure clear_load(var l: load_t);
begin
  undefine l;
  l.live := false;
end;

function load_live(t: tag_t; g: boolean): boolean;
begin
  return exists i: load_index_t do loads[i].live & loads[i].tag = t & loads[i].generation = g end;
end;

function stage_squashed(s: stage_t): boolean;
begin
  return s.valid & !load_live(s.tag, s.generation);
end;

function live_instructions(): 0..SID_INDICES+LOADS;
var n: 0..SID_INDICES+LOADS;
begin
  n := 0;
  for i: sid_index_t do if stores[i].live then n := n + 1; end; end;
  for i: load_index_t do if loads[i].live then n := n + 1; end; end;
  return n;
end;

function tag_live(t: tag_t): boolean;
begin
  return (exists i: sid_index_t do stores[i].live & stores[i].tag = t end)
         | (exists i: load_index_t do loads[i].live & loads[i].tag = t end);
end;

-- A new instruction may not stretch the live ones over more than SPAN tags, so that the
-- flush tag and every live tag stay within the exact range of the age compare.
function span_free(): boolean;
begin
  return !(exists d: SPAN..TAGS-1 do tag_live((next_tag + TAGS - d) % TAGS) end)
         & !tag_live((next_tag + TAGS - SPAN) % TAGS);
end;

function stage_uses(s: stage_t; t: tag_t): boolean;
begin
  return s.valid & s.tag = t & s.generation;
end;

-- A new owner of a tag takes the generation that no reference in flight holds.
function fresh_generation(t: tag_t): boolean;
var used: boolean;
begin
  used := stage_uses(f1, t) | stage_uses(fwd_reg, t) | stage_uses(c1, t) | stage_uses(c2, t)
          | stage_uses(c3, t) | stage_uses(vout, t) | stage_uses(vin, t);
  for i: 0..VCREDITS-1 do
    if stage_uses(fifo[i], t) then used := true; end;
  end;
  for i: window_index_t do
    if window[i].valid & window[i].tag = t & window[i].generation then used := true; end;
  end;
  if in_word.ld_valid & in_word.ld_tag = t & in_word.ld_generation then used := true; end;
  return !used;
end;

function value_of(s: sid_t): value_t;
begin
  if exists i: sid_index_t do stores[i].live & stores[i].sid = s end then
    return s;
  end;
  return SIDS;
end;

-- Done rows that no load in flight can read are reset to one value to keep the state count down.
procedure forget_unread_rows();
var read: boolean;
begin
  for x: sid_index_t do
    read := false;
    for i: load_index_t do
      if loads[i].live & sid_index(loads[i].sid) = x then read := true; end;
    end;
    for i: window_index_t do
      if window[i].valid & sid_index(window[i].sid) = x then read := true; end;
    end;
    if (f1.valid & sid_index(f1.sid) = x) | (c1.valid & sid_index(c1.sid) = x)
       | (c2.valid & sid_index(c2.sid) = x) | (c3.valid & sid_index(c3.sid) = x)
       | (in_word.ld_valid & sid_index(in_word.ld_sid) = x)
       | (top_word.ld_valid & sid_index(top_word.ld_sid) = x) then
      read := true;
    end;
    if !read & sid_table[x].state = S_DONE then
      sab[x].valid := false;
      undefine sab[x].sid;
      undefine sab[x].addr;
      sid_table[x].wrap := 0;
    end;
  end;
end;

startstate
begin
  clear_word(in_word);
  clear_word(top_word);
  clear_word(flush_port);
  for x: sid_index_t do
    sid_table[x].state := S_DONE;
    sid_table[x].wrap := 0;
    sab[x].valid := false;
    undefine sab[x].sid;
    undefine sab[x].addr;
    undefine stores[x];
    stores[x].live := false;
  end;
  last_alloc := SIDS - 1;
  clear_stage(e1);
  undefine e1_addr;
  for i: window_index_t do
    undefine window[i];
    window[i].valid := false;
  end;
  clear_stage(f1);
  clear_stage(fwd_reg);
  clear_stage(c1);
  clear_stage(c2);
  clear_stage(c3);
  clear_stage(vout);
  clear_stage(vin);
  for i: 0..VCREDITS-1 do clear_stage(fifo[i]); end;
  vcredit := VCREDITS;
  wcredit_return := 0;
  wcredit := WINDOW;
  filter_age := FILTER_EDGES;
  undefine filter_tag;
  for i: load_index_t do clear_load(loads[i]); end;
  next_sid := 0;
  next_tag := 0;
  flush_age := FILTER_EDGES;
end;

-- CLOCK
--
-- One rule firing is one rising edge of clk. The parameters are the core's choices for the cycle:
--   alloc    0 nothing, 1 and 2 store allocation at address alloc - 1, 3 and 4 predicted load
--            on the SID allocated alloc - 2 stores ago, 5 and 6 store allocation and a younger
--            load predicted on that store
--   commit   commit the oldest store
--   flush    0 none, else squash every instruction from the flush-th oldest on
--   st       store presented on exe_st, by SID index, or SID_INDICES for none
--   ld       load presented on exe_ld, by index, or LOADS for none
--   fwd_ready, rpl_ready
ruleset alloc: 0..6; commit: boolean; flush: 0..SID_INDICES+LOADS-1; st: 0..SID_INDICES; ld: 0..LOADS;
        fwd_ready: boolean; rpl_ready: boolean do
rule "clock"
  (flush = 0 | (flush_age = FILTER_EDGES & flush <= live_instructions()))
  & (st = SID_INDICES | (stores[st].live & stores[st].applied & !stores[st].executed))
  & (ld = LOADS | (loads[ld].live & loads[ld].state = L_RELEASED & vcredit > 0))
==>
var
  next_in: word_t;
  next_top: word_t;
  table: array[sid_index_t] of table_entry_t;
  lookup: array[sid_index_t] of table_entry_t;
  win: array[window_index_t] of entry_t;
  n: window_count_t;
  g: window_count_t;
  returned: window_count_t;
  next_f1: stage_t;
  next_fwd: stage_t;
  next_c1: stage_t;
  next_vout: stage_t;
  next_vin: stage_t;
  flushing: boolean;
  f1_moves: boolean;
  slice_vcredit: vcredit_t;
  top_vcredit: vcredit_t;
  s: sid_t;
  x: sid_index_t;
  t: table_entry_t;
  ftag: tag_t;
  squash_sid_valid: boolean;
  squash_sid: sid_t;
  rank: 0..SID_INDICES+LOADS;
  found: boolean;
  new_load: 0..LOADS;
  committed: boolean;
  committed_index: sid_index_t;
begin
  flushing := in_word.flush_valid;
  new_load := LOADS;
  if flush_port.flush_valid then
    filter_age := 0;
    filter_tag := flush_port.flush_tag;
  end;
  slice_vcredit := 0;
  top_vcredit := 0;
  returned := 0;

  -- CORE TAKES FWD AND RPL
  if fwd_reg.valid & fwd_ready then
    found := false;
    for i: load_index_t do
      if loads[i].live & loads[i].tag = fwd_reg.tag & loads[i].generation = fwd_reg.generation then
        found := true;
        if loads[i].state != L_SENT then
          error "second release for one load";
        end;
        if fwd_reg.hit then
          loads[i].state := L_RELEASED;
          loads[i].data := fwd_reg.data;
        else
          clear_load(loads[i]);
        end;
      end;
    end;
    if !found & flush_age >= DISCARD_EDGES then
      error "release of a squashed load after the discard time";
    end;
  end;

  if fifo[0].valid & rpl_ready then
    found := false;
    for i: load_index_t do
      if loads[i].live & loads[i].tag = fifo[0].tag & loads[i].generation = fifo[0].generation then
        found := true;
        if loads[i].state != L_CHECK then
          error "verdict for a load that is not being checked";
        end;
        if fifo[0].ok & (loads[i].dependence = SIDS | loads[i].data != loads[i].dependence) then
          error "forward from the wrong store passes the check";
        end;
        clear_load(loads[i]);
      end;
    end;
    if !found & flush_age >= DISCARD_EDGES then
      error "verdict of a squashed load after the discard time";
    end;
    for i: 0..VCREDITS-1 do
      if i + 1 < VCREDITS then fifo[i] := fifo[i + 1]; end;
    end;
    clear_stage(fifo[VCREDITS - 1]);
    top_vcredit := top_vcredit + 1;
  end;

  -- SID TABLE
  -- Spine word order: store allocations, load allocation, commits, flush. The E1 write lands at
  -- the same edge.
  table := sid_table;
  if e1.valid then
    x := sid_index(e1.sid);
    if table[x].state != S_ALLOCATED | table[x].wrap != sid_wrap(e1.sid) then
      error "store executes on a SID that is not allocated";
    end;
    table[x].state := S_WRITTEN;
  end;
  if in_word.st_valid then
    x := sid_index(in_word.st_sid);
    if table[x].state != S_DONE then
      error "store allocation over a live SID";
    end;
    table[x].state := S_ALLOCATED;
    table[x].wrap := sid_wrap(in_word.st_sid);
    last_alloc := in_word.st_sid;
  end;
  lookup := table;
  if !FIX_DR1 & e1.valid then
    lookup[sid_index(e1.sid)] := sid_table[sid_index(e1.sid)];
  end;
  if in_word.cmt_valid then
    x := sid_index(in_word.cmt_sid);
    if table[x].state = S_DONE | table[x].wrap != sid_wrap(in_word.cmt_sid) then
      error "commit of a SID that is not live";
    end;
    table[x].state := S_DONE;
    if FIX_DR1 then lookup[x] := table[x]; end;
  end;
  if flushing & in_word.flush_sid_valid & !sid_younger(in_word.flush_sid, last_alloc) then
    s := in_word.flush_sid;
    table[sid_index(s)].state := S_DONE;
    while s != last_alloc do
      s := (s + 1) % SIDS;
      table[sid_index(s)].state := S_DONE;
    end;
  end;

  -- WINDOW: WAKEUP, SELECT, NEW ENTRY, FLUSH
  win := window;
  for i: window_index_t do
    if win[i].valid & !win[i].ready & e1.valid & win[i].sid = e1.sid then
      win[i].ready := true;
      win[i].hit := true;
    end;
    if win[i].valid & !win[i].ready & in_word.cmt_valid & win[i].sid = in_word.cmt_sid then
      win[i].ready := true;
      win[i].hit := false;
    end;
  end;

  f1_moves := !f1.valid | !fwd_reg.valid | fwd_ready;
  clear_stage(next_f1);
  g := WINDOW;
  if f1_moves then
    for i: window_index_t do
      if g = WINDOW & win[i].valid & win[i].ready
         & !(flushing & tag_younger(win[i].tag, in_word.flush_tag)) then
        g := i;
      end;
    end;
  end;
  if g != WINDOW then
    next_f1.valid := true;
    next_f1.tag := win[g].tag;
    next_f1.generation := win[g].generation;
    next_f1.sid := win[g].sid;
    next_f1.hit := win[g].hit;
    win[g].valid := false;
    returned := returned + 1;
  end;

  if in_word.ld_valid then
    n := WINDOW;
    for i: window_index_t do
      if n = WINDOW & !win[i].valid then n := i; end;
    end;
    if n = WINDOW then
      error "load allocation finds the window full";
    end;
    t := lookup[sid_index(in_word.ld_sid)];
    win[n].valid := true;
    win[n].sid := in_word.ld_sid;
    win[n].tag := in_word.ld_tag;
    win[n].generation := in_word.ld_generation;
    if t.wrap = sid_wrap(in_word.ld_sid) & t.state = S_WRITTEN then
      win[n].ready := true;
      win[n].hit := true;
    elsif t.wrap = sid_wrap(in_word.ld_sid) & t.state = S_ALLOCATED then
      win[n].ready := false;
      win[n].hit := false;
    else
      win[n].ready := true;
      win[n].hit := false;
    end;
  end;

  if flushing then
    for i: window_index_t do
      if win[i].valid & tag_younger(win[i].tag, in_word.flush_tag) then
        win[i].valid := false;
        returned := returned + 1;
      end;
    end;
  end;

  -- keep the window in age order
  for i: window_index_t do
    undefine window[i];
    window[i].valid := false;
  end;
  n := 0;
  for i: window_index_t do
    if win[i].valid then
      window[n] := win[i];
      n := n + 1;
    end;
  end;

  -- FB READ AND FWD REGISTER
  next_fwd := fwd_reg;
  if fwd_reg.valid & fwd_ready then clear_stage(next_fwd); end;
  if f1.valid & !next_fwd.valid then
    next_fwd := f1;
    if f1.hit then
      next_fwd.data := sab[sid_index(f1.sid)].sid;
    else
      next_fwd.data := SIDS;
    end;
    f1.valid := false;
  end;
  if f1.valid then
    next_f1 := f1;
  end;
  if flushing & FIX_DR11 then
    if next_fwd.valid & tag_younger(next_fwd.tag, in_word.flush_tag) then clear_stage(next_fwd); end;
    if next_f1.valid & tag_younger(next_f1.tag, in_word.flush_tag) then
      clear_stage(next_f1);
    end;
  end;

  -- ADDRESS CHECK
  -- C1 and C2 hold loads accepted after the flush edge when the flush reaches the slice, so
  -- only C3 and the verdict register are compared.
  clear_stage(next_vout);
  if c3.valid then
    x := sid_index(c3.sid);
    next_vout := c3;
    next_vout.ok := sid_table[x].wrap = sid_wrap(c3.sid) & sid_table[x].state != S_ALLOCATED
                    & sab[x].valid & sab[x].sid = c3.sid & sab[x].addr = 0;
  end;
  if flushing & FIX_DR11 then
    if next_vout.valid & tag_younger(next_vout.tag, in_word.flush_tag) then
      clear_stage(next_vout);
      slice_vcredit := slice_vcredit + 1;
    end;
  end;
  next_vin := vout;

  -- TOP VERDICT FIFO
  if vin.valid then
    if filter_age < FILTER_EDGES & FIX_DR11 & tag_younger(vin.tag, filter_tag) then
      top_vcredit := top_vcredit + 1;
    else
      if fifo[VCREDITS - 1].valid then
        error "verdict FIFO overflows";
      end;
      n := 0;
      for i: 0..VCREDITS-1 do
        if fifo[i].valid then n := i + 1; end;
      end;
      fifo[n] := vin;
    end;
  end;
  if filter_age < FILTER_EDGES & FIX_DR11 then
    for i: 0..VCREDITS-1 do
      if fifo[i].valid & tag_younger(fifo[i].tag, filter_tag) then
        clear_stage(fifo[i]);
        top_vcredit := top_vcredit + 1;
      end;
    end;
    for i: 0..VCREDITS-1 do
      if i + 1 < VCREDITS & !fifo[i].valid & fifo[i + 1].valid then
        fifo[i] := fifo[i + 1];
        clear_stage(fifo[i + 1]);
      end;
    end;
  end;

  -- EXE_LD
  clear_stage(next_c1);
  if ld != LOADS then
    next_c1.valid := true;
    next_c1.tag := loads[ld].tag;
    next_c1.generation := loads[ld].generation;
    next_c1.sid := loads[ld].sid;
    loads[ld].state := L_CHECK;
    vcredit := vcredit - 1;
  end;

  -- CREDITS
  vcredit := vcredit + in_word.vcredit + slice_vcredit;
  wcredit := wcredit + wcredit_return;
  wcredit_return := returned;

  -- EXE_ST AND E1
  for i: sid_index_t do
    if e1.valid & i = sid_index(e1.sid) then
      sab[i].valid := true;
      sab[i].sid := e1.sid;
      sab[i].addr := e1_addr;
    end;
  end;
  clear_stage(e1);
  undefine e1_addr;
  if st != SID_INDICES then
    e1.valid := true;
    e1.sid := stores[st].sid;
    e1_addr := stores[st].addr;
    stores[st].executed := true;
  end;

  -- CORE COMMIT, FLUSH AND DISPATCH INTO THE TOP
  clear_word(next_top);
  next_top.vcredit := top_vcredit;

  committed := false;
  undefine committed_index;
  if commit then
    g := SID_INDICES;
    for i: sid_index_t do
      if stores[i].live & (g = SID_INDICES | sid_younger(stores[g].sid, stores[i].sid)) then g := i; end;
    end;
    if g != SID_INDICES then
      if stores[g].executed
         & !exists i: load_index_t do loads[i].live & tag_younger(stores[g].tag, loads[i].tag) end then
        next_top.cmt_valid := true;
        next_top.cmt_sid := stores[g].sid;
        committed := true;
        committed_index := g;
        stores[g].live := false;
        undefine stores[g];
        stores[g].live := false;
      end;
    end;
  end;

  if flush_port.flush_valid then
    next_top.flush_valid := true;
    next_top.flush_tag := flush_port.flush_tag;
    next_top.flush_sid_valid := flush_port.flush_sid_valid;
    if flush_port.flush_sid_valid then next_top.flush_sid := flush_port.flush_sid; end;
  elsif filter_age < FILTER_EDGES then
    filter_age := filter_age + 1;
  end;
  clear_word(flush_port);

  if flush != 0 then
    -- the flush-th oldest live instruction is the first one squashed
    rank := 0;
    ftag := next_tag;
    for d: 1..SPAN do
      if tag_live((next_tag + TAGS - SPAN - 1 + d) % TAGS) then
        rank := rank + 1;
        if rank = flush then ftag := (next_tag + TAGS - SPAN - 2 + d) % TAGS; end;
      end;
    end;
    squash_sid_valid := false;
    for i: sid_index_t do
      if stores[i].live & tag_younger(stores[i].tag, ftag) then
        if !squash_sid_valid | sid_younger(squash_sid, stores[i].sid) then
          squash_sid := stores[i].sid;
        end;
        squash_sid_valid := true;
        undefine stores[i];
        stores[i].live := false;
      end;
    end;
    for i: load_index_t do
      if loads[i].live & tag_younger(loads[i].tag, ftag) then
        clear_load(loads[i]);
      end;
    end;
    if squash_sid_valid then next_sid := squash_sid; end;
    next_tag := (ftag + 1) % TAGS;
    flush_age := 0;
    flush_port.flush_valid := true;
    flush_port.flush_tag := ftag;
    flush_port.flush_sid_valid := squash_sid_valid;
    if squash_sid_valid then flush_port.flush_sid := squash_sid; end;
  elsif flush_age < FILTER_EDGES then
    flush_age := flush_age + 1;
  end;

  -- The top drops its dispatch pipeline while a flush passes, so allocations wait a cycle.
  -- Dispatch reaches the spine four cycles after disp and a commit one cycle after cmt, so a
  -- SID is never reallocated in the word that carries its commit.
  if flush = 0 & !next_top.flush_valid & alloc != 0 & span_free() then
    if alloc = 1 | alloc = 2 | alloc = 5 | alloc = 6 then
      if !stores[sid_index(next_sid)].live & live_instructions() < SID_INDICES + LOADS
         & !(committed & committed_index = sid_index(next_sid)) then
        x := sid_index(next_sid);
        stores[x].live := true;
        stores[x].sid := next_sid;
        stores[x].tag := next_tag;
        stores[x].addr := (alloc + 1) % 2;
        stores[x].applied := false;
        stores[x].executed := false;
        next_top.st_valid := true;
        next_top.st_sid := next_sid;
        next_sid := (next_sid + 1) % SIDS;
        next_tag := (next_tag + 1) % TAGS;
      end;
    end;
    if alloc = 3 | alloc = 4 | (alloc >= 5 & next_top.st_valid) then
      if alloc >= 5 then s := next_top.st_sid; else s := (next_sid + SIDS + 2 - alloc) % SIDS; end;
      n := LOADS;
      for i: load_index_t do
        if n = LOADS & !loads[i].live then n := i; end;
      end;
      if n != LOADS & wcredit > 0 & live_instructions() < SID_INDICES + LOADS then
        loads[n].live := true;
        loads[n].tag := next_tag;
        loads[n].generation := false;
        new_load := n;
        loads[n].sid := s;
        loads[n].state := L_SENT;
        undefine loads[n].data;
        loads[n].dependence := value_of(s);
        wcredit := wcredit - 1;
        next_top.ld_valid := true;
        next_top.ld_tag := next_tag;
        next_top.ld_generation := false;
        next_top.ld_sid := s;
        next_tag := (next_tag + 1) % TAGS;
      end;
    end;
  end;

  -- a store may execute once its allocation has reached the table
  for i: sid_index_t do
    if stores[i].live & in_word.st_valid & in_word.st_sid = stores[i].sid then
      stores[i].applied := true;
    end;
  end;

  -- REGISTERS
  sid_table := table;
  f1 := next_f1;
  fwd_reg := next_fwd;
  c3 := c2;
  c2 := c1;
  c1 := next_c1;
  vout := next_vout;
  vin := next_vin;
  in_word := top_word;
  top_word := next_top;
  if new_load != LOADS then
    loads[new_load].generation := fresh_generation(loads[new_load].tag);
    top_word.ld_generation := loads[new_load].generation;
  end;
  forget_unread_rows();
end;
end;

-- OWNERSHIP

invariant "window credits conserved"
  wcredit + wcredit_return
  + (in_word.ld_valid ? 1 : 0) + (top_word.ld_valid ? 1 : 0)
  + (window[0].valid ? 1 : 0) + (window[1].valid ? 1 : 0)
  = WINDOW;

invariant "verdict credits conserved"
  vcredit + (c1.valid ? 1 : 0) + (c2.valid ? 1 : 0) + (c3.valid ? 1 : 0) + (vout.valid ? 1 : 0)
  + (vin.valid ? 1 : 0) + (fifo[0].valid ? 1 : 0) + in_word.vcredit + top_word.vcredit
  = VCREDITS;

-- A waiting entry whose store has executed is a lost wakeup.
ruleset i: window_index_t do
  invariant "no lost wakeup"
    (window[i].valid & !window[i].ready)
    -> !(sid_table[sid_index(window[i].sid)].state = S_WRITTEN
         & sid_table[sid_index(window[i].sid)].wrap = sid_wrap(window[i].sid));
end;

-- ORDER

invariant "no squashed load on fwd from edge t + 3"
  stage_squashed(fwd_reg) -> flush_age < DISCARD_EDGES;

invariant "no squashed verdict on rpl from edge t + 3"
  stage_squashed(fifo[0]) -> flush_age < DISCARD_EDGES;

