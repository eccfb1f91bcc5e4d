const
  -- SIZES
  CLUSTERS: 2;
  SID_INDICES: 2;
  SIDS: 4;                    -- index in bit 0, wrap in bit 1
  TAG_INDICES: 3;
  TAGS: 6;                    -- index is tag mod 3, wrap is tag div 3
  ROB_SIZE: 2;
  WINDOW: 2;
  VCREDITS: 1;
  DOWN_DEPTH: 3;
  UP_DEPTH: 3;
  FWD_DEPTH: 2;

  -- FIXES
  FIX_DR2: true;              -- LFST entry cleared at commit
  FIX_DR6: true;              -- credit of a load dropped in dispatch returned
  FIX_CASE2: true;            -- no credit returned for a load already on the spine
  FIX_DR11: true;             -- flush applied after the window
  FIX_CASE1: true;            -- core never presents a squashed load after the flush
  FIX_CASE5: true;            -- flush_sid range set to done

type
  cluster_t: 0..CLUSTERS-1;
  sid_t: 0..SIDS-1;
  sid_index_t: 0..SID_INDICES-1;
  tag_t: 0..TAGS-1;
  rob_index_t: 0..ROB_SIZE-1;
  rob_count_t: 0..ROB_SIZE;
  window_index_t: 0..WINDOW-1;
  window_count_t: 0..WINDOW;
  vcredit_t: 0..VCREDITS;
  addr_t: 0..1;
  value_t: 0..SIDS;           -- the writing store's SID, SIDS for none
  sid_state_t: enum {S_DONE, S_ALLOCATED, S_WRITTEN};
  load_state_t: enum {L_WAIT, L_RELEASED, L_CHECK, L_DONE};

  rob_entry_t: record
    is_store: boolean;
    tag: tag_t;
    generation: boolean;      -- ghost, tells a reused tag from its old owner
    sid: sid_t;               -- own SID of a store, predicted SID of a load
    cluster: cluster_t;
    addr: addr_t;
    executed: boolean;
    allocation_sent: boolean;
    state: load_state_t;
    hit: boolean;
    data: value_t;
    dependence: value_t;      -- ghost, the store the load depends on
  end;

  down_kind_t: enum {D_STORE_ALLOC, D_LOAD_ALLOC, D_COMMIT, D_FLUSH};
  down_msg_t: record
    kind: down_kind_t;
    sid: sid_t;
    tag: tag_t;
    generation: boolean;
    sid_valid: boolean;
  end;

  up_kind_t: enum {U_VERDICT, U_FLUSHED};
  up_msg_t: record
    kind: up_kind_t;
    tag: tag_t;
    generation: boolean;
    ok: boolean;
  end;

  release_t: record
    tag: tag_t;
    generation: boolean;
    hit: boolean;
    data: value_t;
  end;

  window_entry_t: record
    valid: boolean;
    ready: boolean;
    hit: boolean;
    sid: sid_t;
    tag: tag_t;
    generation: boolean;
  end;

  check_t: record
    valid: boolean;
    tag: tag_t;
    generation: boolean;
    sid: sid_t;
    addr: addr_t;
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

  verdict_t: record
    tag: tag_t;
    generation: boolean;
    ok: boolean;
  end;

var
  -- CORE
  rob: array[rob_index_t] of rob_entry_t;
  rob_count: rob_count_t;
  next_tag: tag_t;
  next_sid: sid_t;
  expected: array[cluster_t] of array[0..VCREDITS-1] of verdict_t;
  expected_count: array[cluster_t] of vcredit_t;
  discard_tag: array[cluster_t] of tag_t;
  discard_valid: array[cluster_t] of boolean;
  zombie: rob_entry_t;        -- squashed load that the core may still present
  zombie_valid: boolean;
  quiet: boolean;

  -- TOP
  lfst_valid: boolean;
  lfst_sid: sid_t;
  lfst_cluster: cluster_t;
  wcredit: array[cluster_t] of window_count_t;
  pend_valid: boolean;        -- dispatch group in D4 and D5
  pend_has_store: boolean;
  pend_store_sid: sid_t;
  pend_has_load: boolean;
  pend_load: down_msg_t;
  pend_load_cluster: cluster_t;
  verdict_fifo: array[cluster_t] of array[0..VCREDITS-1] of verdict_t;
  verdict_count: array[cluster_t] of vcredit_t;
  filter_valid: array[cluster_t] of boolean;
  filter_tag: array[cluster_t] of tag_t;

  -- SPINE
  down: array[cluster_t] of array[0..DOWN_DEPTH-1] of down_msg_t;
  down_count: array[cluster_t] of 0..DOWN_DEPTH;
  up: array[cluster_t] of array[0..UP_DEPTH-1] of up_msg_t;
  up_count: array[cluster_t] of 0..UP_DEPTH;
  fwd: array[cluster_t] of array[0..FWD_DEPTH-1] of release_t;
  wcredit_return: array[cluster_t] of window_count_t;   -- credit count fields of the spine words
  vcredit_return: array[cluster_t] of vcredit_t;
  fwd_count: array[cluster_t] of 0..FWD_DEPTH;

  -- SLICES
  sid_table: array[cluster_t] of array[sid_index_t] of table_entry_t;
  last_alloc: array[cluster_t] of sid_t;
  window: array[cluster_t] of array[window_index_t] of window_entry_t;
  sab: array[cluster_t] of array[sid_index_t] of sab_entry_t;
  vcredit: array[cluster_t] of vcredit_t;
  check: array[cluster_t] of check_t;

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

-- COUNTS

function stores_in_flight(): rob_count_t;
var n: rob_count_t;
begin
  n := 0;
  for i: rob_index_t do
    if i < rob_count & rob[i].is_store then n := n + 1; end;
  end;
  return n;
end;

function down_kind_count(k: cluster_t; kind: down_kind_t): 0..DOWN_DEPTH;
var n: 0..DOWN_DEPTH;
begin
  n := 0;
  for i: 0..DOWN_DEPTH-1 do
    if i < down_count[k] & down[k][i].kind = kind then n := n + 1; end;
  end;
  return n;
end;

function up_kind_count(k: cluster_t; kind: up_kind_t): 0..UP_DEPTH;
var n: 0..UP_DEPTH;
begin
  n := 0;
  for i: 0..UP_DEPTH-1 do
    if i < up_count[k] & up[k][i].kind = kind then n := n + 1; end;
  end;
  return n;
end;

function window_used(k: cluster_t): window_count_t;
var n: window_count_t;
begin
  n := 0;
  for i: window_index_t do
    if window[k][i].valid then n := n + 1; end;
  end;
  return n;
end;

-- QUEUES

procedure clear_rob(i: rob_index_t);
begin
  undefine rob[i];
end;

procedure push_down(k: cluster_t; m: down_msg_t);
begin
  assert down_count[k] < DOWN_DEPTH "spine to a slice overflows in the model";
  down[k][down_count[k]] := m;
  down_count[k] := down_count[k] + 1;
end;

procedure pop_down(k: cluster_t);
begin
  for i: 0..DOWN_DEPTH-1 do
    if i + 1 < down_count[k] then down[k][i] := down[k][i + 1]; end;
  end;
  down_count[k] := down_count[k] - 1;
  undefine down[k][down_count[k]];
end;

procedure push_up(k: cluster_t; m: up_msg_t);
begin
  assert up_count[k] < UP_DEPTH "spine to the top overflows in the model";
  up[k][up_count[k]] := m;
  up_count[k] := up_count[k] + 1;
end;

procedure remove_up(k: cluster_t; j: 0..UP_DEPTH-1);
begin
  for i: 0..UP_DEPTH-1 do
    if i >= j & i + 1 < up_count[k] then up[k][i] := up[k][i + 1]; end;
  end;
  up_count[k] := up_count[k] - 1;
  undefine up[k][up_count[k]];
end;

procedure remove_fwd(k: cluster_t; j: 0..FWD_DEPTH-1);
begin
  for i: 0..FWD_DEPTH-1 do
    if i >= j & i + 1 < fwd_count[k] then fwd[k][i] := fwd[k][i + 1]; end;
  end;
  fwd_count[k] := fwd_count[k] - 1;
  undefine fwd[k][fwd_count[k]];
end;

procedure remove_window(k: cluster_t; j: window_index_t);
begin
  for i: window_index_t do
    if i >= j & i < WINDOW - 1 then window[k][i] := window[k][i + 1]; end;
  end;
  window[k][WINDOW - 1].valid := false;
  undefine window[k][WINDOW - 1].ready;
  undefine window[k][WINDOW - 1].hit;
  undefine window[k][WINDOW - 1].sid;
  undefine window[k][WINDOW - 1].tag;
  undefine window[k][WINDOW - 1].generation;
end;

procedure remove_verdict(k: cluster_t; j: 0..VCREDITS-1);
begin
  for i: 0..VCREDITS-1 do
    if i >= j & i + 1 < verdict_count[k] then verdict_fifo[k][i] := verdict_fifo[k][i + 1]; end;
  end;
  verdict_count[k] := verdict_count[k] - 1;
  undefine verdict_fifo[k][verdict_count[k]];
end;

procedure remove_expected(k: cluster_t; j: 0..VCREDITS-1);
begin
  for i: 0..VCREDITS-1 do
    if i >= j & i + 1 < expected_count[k] then expected[k][i] := expected[k][i + 1]; end;
  end;
  expected_count[k] := expected_count[k] - 1;
  undefine expected[k][expected_count[k]];
end;

procedure send_vcredit(k: cluster_t);
begin
  vcredit_return[k] := vcredit_return[k] + 1;
end;

procedure send_wcredit(k: cluster_t);
begin
  wcredit_return[k] := wcredit_return[k] + 1;
end;

-- SLICE ACTIONS

procedure wake(k: cluster_t; s: sid_t; hit: boolean);
begin
  for i: window_index_t do
    if window[k][i].valid & !window[k][i].ready & window[k][i].sid = s then
      window[k][i].ready := true;
      window[k][i].hit := hit;
    end;
  end;
end;

procedure slice_store_alloc(k: cluster_t; s: sid_t);
begin
  if sid_table[k][sid_index(s)].state != S_DONE then
    error "store allocation over a live SID";
  end;
  sid_table[k][sid_index(s)].state := S_ALLOCATED;
  sid_table[k][sid_index(s)].wrap := sid_wrap(s);
  last_alloc[k] := s;
end;

procedure slice_load_alloc(k: cluster_t; m: down_msg_t);
var
  slot: window_count_t;
  t: table_entry_t;
begin
  slot := WINDOW;
  for i: window_index_t do
    if slot = WINDOW & !window[k][i].valid then slot := i; end;
  end;
  if slot = WINDOW then
    error "load allocation finds the window full";
  end;
  t := sid_table[k][sid_index(m.sid)];
  window[k][slot].valid := true;
  window[k][slot].sid := m.sid;
  window[k][slot].tag := m.tag;
  window[k][slot].generation := m.generation;
  if t.wrap = sid_wrap(m.sid) & t.state = S_WRITTEN then
    window[k][slot].ready := true;
    window[k][slot].hit := true;
  elsif t.wrap = sid_wrap(m.sid) & t.state = S_ALLOCATED then
    window[k][slot].ready := false;
  else
    window[k][slot].ready := true;
    window[k][slot].hit := false;
  end;
end;

procedure slice_commit(k: cluster_t; s: sid_t);
begin
  if sid_table[k][sid_index(s)].state = S_DONE | sid_table[k][sid_index(s)].wrap != sid_wrap(s) then
    error "commit of a SID that is not live";
  end;
  sid_table[k][sid_index(s)].state := S_DONE;
  wake(k, s, false);
end;

procedure slice_flush(k: cluster_t; m: down_msg_t);
var
  s: sid_t;
  i: window_count_t;
  j: 0..FWD_DEPTH;
  flushed: up_msg_t;
begin
  -- window, credits back to the top
  i := 0;
  while i < WINDOW do
    if window[k][i].valid & tag_younger(window[k][i].tag, m.tag) then
      remove_window(k, i);
      send_wcredit(k);
    else
      i := i + 1;
    end;
  end;

  -- stages after the window
  if FIX_DR11 then
    j := 0;
    while j < fwd_count[k] do
      if tag_younger(fwd[k][j].tag, m.tag) then
        remove_fwd(k, j);
      else
        j := j + 1;
      end;
    end;
    if check[k].valid & tag_younger(check[k].tag, m.tag) then
      check[k].valid := false;
      undefine check[k].tag;
      undefine check[k].generation;
      undefine check[k].sid;
      undefine check[k].addr;
      vcredit[k] := vcredit[k] + 1;
    end;
  end;

  -- squashed stores
  if m.sid_valid & FIX_CASE5 & !sid_younger(m.sid, last_alloc[k]) then
    s := m.sid;
    sid_table[k][sid_index(s)].state := S_DONE;
    while s != last_alloc[k] do
      s := (s + 1) % SIDS;
      sid_table[k][sid_index(s)].state := S_DONE;
    end;
  end;

  undefine flushed;
  flushed.kind := U_FLUSHED;
  push_up(k, flushed);
  discard_valid[k] := false;
  undefine discard_tag[k];
end;

-- CORE ACTIONS

procedure commit_store(s: sid_t);
var m: down_msg_t;
begin
  undefine m;
  m.kind := D_COMMIT;
  m.sid := s;
  for k: cluster_t do push_down(k, m); end;
  if FIX_DR2 & lfst_valid & lfst_sid = s then
    lfst_valid := false;
    undefine lfst_sid;
    undefine lfst_cluster;
  end;
end;

procedure clear_pend();
begin
  pend_valid := false;
  pend_has_store := false;
  pend_has_load := false;
  undefine pend_store_sid;
  undefine pend_load;
  undefine pend_load_cluster;
end;

function store_value(s: sid_t): value_t;
var v: value_t;
begin
  v := SIDS;
  for i: rob_index_t do
    if i < rob_count & rob[i].is_store & rob[i].sid = s then v := s; end;
  end;
  return v;
end;

-- A new owner of a tag takes the generation that no live reference to the tag holds, so the
-- ghost bit needs no per-tag state.
function fresh_generation(t: tag_t): boolean;
var used: boolean;
begin
  used := false;
  for k: cluster_t do
    for i: window_index_t do
      if window[k][i].valid & window[k][i].tag = t & window[k][i].generation then used := true; end;
    end;
    for i: 0..DOWN_DEPTH-1 do
      if i < down_count[k] & down[k][i].kind = D_LOAD_ALLOC & down[k][i].tag = t & down[k][i].generation then used := true; end;
    end;
    for i: 0..UP_DEPTH-1 do
      if i < up_count[k] & up[k][i].kind = U_VERDICT & up[k][i].tag = t & up[k][i].generation then used := true; end;
    end;
    for i: 0..FWD_DEPTH-1 do
      if i < fwd_count[k] & fwd[k][i].tag = t & fwd[k][i].generation then used := true; end;
    end;
    for i: 0..VCREDITS-1 do
      if i < verdict_count[k] & verdict_fifo[k][i].tag = t & verdict_fifo[k][i].generation then used := true; end;
    end;
    if check[k].valid & check[k].tag = t & check[k].generation then used := true; end;
  end;
  if zombie_valid & zombie.tag = t & zombie.generation then used := true; end;
  return !used;
end;

procedure add_store(c: cluster_t; a: addr_t; join: boolean);
var e: rob_entry_t;
begin
  undefine e;
  e.is_store := true;
  e.tag := next_tag;
  e.generation := fresh_generation(next_tag);
  e.sid := next_sid;
  e.cluster := c;
  if join & lfst_valid then e.cluster := lfst_cluster; end;
  e.addr := a;
  e.executed := false;
  e.allocation_sent := false;
  if join then
    lfst_valid := true;
    lfst_sid := next_sid;
    lfst_cluster := e.cluster;
  end;
  pend_has_store := true;
  pend_store_sid := next_sid;
  rob[rob_count] := e;
  rob_count := rob_count + 1;
  next_tag := (next_tag + 1) % TAGS;
  next_sid := (next_sid + 1) % SIDS;
end;

procedure add_load(a: addr_t);
var e: rob_entry_t;
begin
  undefine e;
  e.is_store := false;
  e.tag := next_tag;
  e.generation := fresh_generation(next_tag);
  e.sid := lfst_sid;
  e.cluster := lfst_cluster;
  e.addr := a;
  e.allocation_sent := false;
  e.state := L_WAIT;
  e.dependence := store_value(lfst_sid);
  wcredit[lfst_cluster] := wcredit[lfst_cluster] - 1;
  pend_has_load := true;
  pend_load.kind := D_LOAD_ALLOC;
  pend_load.sid := lfst_sid;
  pend_load.tag := next_tag;
  pend_load.generation := e.generation;
  pend_load_cluster := lfst_cluster;
  rob[rob_count] := e;
  rob_count := rob_count + 1;
  next_tag := (next_tag + 1) % TAGS;
end;

-- Store-address bank rows and done wrap bits that no live load or LFST entry can read are
-- reset to one value, so that they do not multiply the state count.
procedure forget_unread_rows();
var read: boolean;
begin
  for x: sid_index_t do
    read := lfst_valid & sid_index(lfst_sid) = x;
    for i: rob_index_t do
      if i < rob_count & !rob[i].is_store & sid_index(rob[i].sid) = x then read := true; end;
    end;
    if zombie_valid & sid_index(zombie.sid) = x then read := true; end;
    for k: cluster_t do
      if check[k].valid & sid_index(check[k].sid) = x then read := true; end;
      if pend_valid & pend_has_load & sid_index(pend_load.sid) = x then read := true; end;
      for i: window_index_t do
        if window[k][i].valid & sid_index(window[k][i].sid) = x then read := true; end;
      end;
      for i: 0..DOWN_DEPTH-1 do
        if i < down_count[k] & down[k][i].kind = D_LOAD_ALLOC & sid_index(down[k][i].sid) = x then read := true; end;
      end;
    end;
    if !read then
      for k: cluster_t do
        sab[k][x].valid := false;
        undefine sab[k][x].sid;
        undefine sab[k][x].addr;
        if sid_table[k][x].state = S_DONE then sid_table[k][x].wrap := 0; end;
      end;
    end;
  end;
end;

startstate
begin
  undefine rob;
  rob_count := 0;
  next_tag := 0;
  next_sid := 0;
  undefine expected;
  undefine zombie;
  zombie_valid := false;
  quiet := false;
  lfst_valid := false;
  undefine lfst_sid;
  undefine lfst_cluster;
  clear_pend();
  undefine verdict_fifo;
  undefine down;
  undefine up;
  undefine fwd;
  undefine last_alloc;
  for k: cluster_t do
    expected_count[k] := 0;
    discard_valid[k] := false;
    undefine discard_tag[k];
    wcredit[k] := WINDOW;
    verdict_count[k] := 0;
    filter_valid[k] := false;
    undefine filter_tag[k];
    down_count[k] := 0;
    up_count[k] := 0;
    fwd_count[k] := 0;
    wcredit_return[k] := 0;
    vcredit_return[k] := 0;
    for i: sid_index_t do
      sid_table[k][i].state := S_DONE;
      sid_table[k][i].wrap := 1;
      sab[k][i].valid := false;
      undefine sab[k][i].sid;
      undefine sab[k][i].addr;
    end;
    last_alloc[k] := SIDS - 1;
    for i: window_index_t do
      window[k][i].valid := false;
    end;
    vcredit[k] := VCREDITS;
    check[k].valid := false;
  end;
end;

-- DISPATCH

ruleset c: cluster_t; a: addr_t do
  rule "dispatch store"
    !quiet & !pend_valid & rob_count < ROB_SIZE & stores_in_flight() < SID_INDICES
    & (!lfst_valid | c = 0)
  ==>
  begin
    pend_valid := true;
    add_store(c, a, true);
  end;
end;

ruleset a: 0..0 do
  rule "dispatch predicted load"
    !quiet & !pend_valid & rob_count < ROB_SIZE & lfst_valid & wcredit[lfst_cluster] > 0
  ==>
  begin
    pend_valid := true;
    add_load(a);
  end;
end;

-- A load and a younger store in one group. The slice applies the store allocation first.
ruleset c: cluster_t; a: 0..0; sa: addr_t do
  rule "dispatch load and younger store"
    !quiet & !pend_valid & rob_count + 1 < ROB_SIZE & stores_in_flight() < SID_INDICES
    & lfst_valid & wcredit[lfst_cluster] > 0
  ==>
  begin
    pend_valid := true;
    add_load(a);
    add_store(c, sa, false);
  end;
end;

rule "send dispatch group on the spine"
  pend_valid
  & forall k: cluster_t do down_count[k] + 2 <= DOWN_DEPTH end
==>
var m: down_msg_t;
begin
  if pend_has_store then
    undefine m;
    m.kind := D_STORE_ALLOC;
    m.sid := pend_store_sid;
    for k: cluster_t do push_down(k, m); end;
  end;
  if pend_has_load then
    push_down(pend_load_cluster, pend_load);
  end;
  for i: rob_index_t do
    if i < rob_count then rob[i].allocation_sent := true; end;
  end;
  clear_pend();
end;

-- SLICE

ruleset k: cluster_t do
  rule "slice takes a spine message"
    down_count[k] > 0
    & (down[k][0].kind != D_FLUSH | up_count[k] < UP_DEPTH)
  ==>
  var m: down_msg_t;
  begin
    m := down[k][0];
    pop_down(k);
    switch m.kind
    case D_STORE_ALLOC:
      slice_store_alloc(k, m.sid);
    case D_LOAD_ALLOC:
      slice_load_alloc(k, m);
    case D_COMMIT:
      slice_commit(k, m.sid);
    case D_FLUSH:
      slice_flush(k, m);
    end;
  end;

  rule "slice grants the oldest ready entry"
    exists i: window_index_t do window[k][i].valid & window[k][i].ready end
    & fwd_count[k] < FWD_DEPTH
  ==>
  var
    g: window_count_t;
    r: release_t;
  begin
    g := WINDOW;
    for i: window_index_t do
      if g = WINDOW & window[k][i].valid & window[k][i].ready then g := i; end;
    end;
    r.tag := window[k][g].tag;
    r.generation := window[k][g].generation;
    r.hit := window[k][g].hit;
    if r.hit then
      r.data := sab[k][sid_index(window[k][g].sid)].sid;
    else
      r.data := SIDS;
    end;
    fwd[k][fwd_count[k]] := r;
    fwd_count[k] := fwd_count[k] + 1;
    remove_window(k, g);
    send_wcredit(k);
  end;

  rule "slice checks an address"
    check[k].valid & up_count[k] < UP_DEPTH
  ==>
  var
    t: table_entry_t;
    v: up_msg_t;
    s: sid_t;
  begin
    s := check[k].sid;
    t := sid_table[k][sid_index(s)];
    v.kind := U_VERDICT;
    v.tag := check[k].tag;
    v.generation := check[k].generation;
    v.ok := t.wrap = sid_wrap(s) & t.state != S_ALLOCATED
            & sab[k][sid_index(s)].valid & sab[k][sid_index(s)].sid = s
            & sab[k][sid_index(s)].addr = check[k].addr;
    push_up(k, v);
    check[k].valid := false;
    undefine check[k].tag;
    undefine check[k].generation;
    undefine check[k].sid;
    undefine check[k].addr;
    forget_unread_rows();
  end;
end;

-- STORE EXECUTION

-- The core presents a store only once its allocation has reached the slice. In the RTL this is a
-- minimum distance in cycles from dispatch, which the model replaces by the guard.
ruleset i: rob_index_t do
  rule "store executes"
    i < rob_count & rob[i].is_store & !rob[i].executed & rob[i].allocation_sent
    & !exists j: 0..DOWN_DEPTH-1 do j < down_count[rob[i].cluster]
         & down[rob[i].cluster][j].kind = D_STORE_ALLOC & down[rob[i].cluster][j].sid = rob[i].sid end
  ==>
  var
    k: cluster_t;
    s: sid_t;
  begin
    k := rob[i].cluster;
    s := rob[i].sid;
    if sid_table[k][sid_index(s)].state != S_ALLOCATED | sid_table[k][sid_index(s)].wrap != sid_wrap(s) then
      error "store executes on a SID that is not allocated";
    end;
    sid_table[k][sid_index(s)].state := S_WRITTEN;
    sab[k][sid_index(s)].valid := true;
    sab[k][sid_index(s)].sid := s;
    sab[k][sid_index(s)].addr := rob[i].addr;
    wake(k, s, true);
    rob[i].executed := true;
  end;
end;

-- RELEASE AND CHECK AT THE CORE

ruleset k: cluster_t do
  rule "core takes a release"
    fwd_count[k] > 0
  ==>
  var
    r: release_t;
    found: boolean;
  begin
    r := fwd[k][0];
    remove_fwd(k, 0);
    if discard_valid[k] & tag_younger(r.tag, discard_tag[k]) then
      -- squashed load, inside the discard time after a flush
    else
      found := false;
      for i: rob_index_t do
        if i < rob_count & !rob[i].is_store & rob[i].tag = r.tag then
          found := true;
          if rob[i].generation != r.generation | rob[i].state != L_WAIT | rob[i].cluster != k then
            error "release reaches the new owner of a tag";
          end;
          rob[i].hit := r.hit;
          rob[i].data := r.data;
          if r.hit then
            rob[i].state := L_RELEASED;
          else
            rob[i].state := L_DONE;
          end;
        end;
      end;
      if !found then
        error "release for a load that is not in flight";
      end;
    end;
  end;

  rule "core takes a verdict"
    verdict_count[k] > 0
  ==>
  var
    v: verdict_t;
    found: boolean;
  begin
    v := verdict_fifo[k][0];
    remove_verdict(k, 0);
    send_vcredit(k);
    if expected_count[k] = 0 | expected[k][0].tag != v.tag | expected[k][0].generation != v.generation then
      error "verdict out of order or for a squashed load";
    end;
    remove_expected(k, 0);
    found := false;
    for i: rob_index_t do
      if i < rob_count & !rob[i].is_store & rob[i].tag = v.tag then
        found := true;
        if rob[i].generation != v.generation | rob[i].state != L_CHECK then
          error "verdict reaches the new owner of a tag";
        end;
        if v.ok & (rob[i].dependence = SIDS | rob[i].data != rob[i].dependence) then
          error "forward from the wrong store passes the check";
        end;
        rob[i].state := L_DONE;
      end;
    end;
    if !found then
      error "verdict for a load that is not in flight";
    end;
    forget_unread_rows();
  end;
end;

ruleset i: rob_index_t do
  rule "forwarded load presents its address"
    i < rob_count & !rob[i].is_store & rob[i].state = L_RELEASED
    & vcredit[rob[i].cluster] > 0 & !check[rob[i].cluster].valid
    & expected_count[rob[i].cluster] < VCREDITS
  ==>
  var k: cluster_t;
  begin
    k := rob[i].cluster;
    vcredit[k] := vcredit[k] - 1;
    check[k].valid := true;
    check[k].tag := rob[i].tag;
    check[k].generation := rob[i].generation;
    check[k].sid := rob[i].sid;
    check[k].addr := rob[i].addr;
    expected[k][expected_count[k]].tag := rob[i].tag;
    expected[k][expected_count[k]].generation := rob[i].generation;
    expected[k][expected_count[k]].ok := false;
    expected_count[k] := expected_count[k] + 1;
    rob[i].state := L_CHECK;
  end;
end;

rule "squashed load presents its address after the flush"
  zombie_valid & vcredit[zombie.cluster] > 0 & !check[zombie.cluster].valid
==>
var k: cluster_t;
begin
  k := zombie.cluster;
  vcredit[k] := vcredit[k] - 1;
  check[k].valid := true;
  check[k].tag := zombie.tag;
  check[k].generation := zombie.generation;
  check[k].sid := zombie.sid;
  check[k].addr := zombie.addr;
  zombie_valid := false;
  undefine zombie;
end;

-- TOP

ruleset k: cluster_t do
  rule "top takes a message from a slice"
    up_count[k] > 0
  ==>
  var m: up_msg_t;
  begin
    m := up[k][0];
    remove_up(k, 0);
    switch m.kind
    case U_FLUSHED:
      if !filter_valid[k] then
        error "flush marker without a flush";
      end;
      filter_valid[k] := false;
      undefine filter_tag[k];
    case U_VERDICT:
      if filter_valid[k] & tag_younger(m.tag, filter_tag[k]) & FIX_DR11 then
        send_vcredit(k);
      else
        if verdict_count[k] = VCREDITS then
          error "verdict FIFO overflows";
        end;
        verdict_fifo[k][verdict_count[k]].tag := m.tag;
        verdict_fifo[k][verdict_count[k]].generation := m.generation;
        verdict_fifo[k][verdict_count[k]].ok := m.ok;
        verdict_count[k] := verdict_count[k] + 1;
      end;
    end;
  end;
end;

ruleset k: cluster_t do
  rule "top takes window credits"
    wcredit_return[k] > 0
  ==>
  begin
    if wcredit[k] + wcredit_return[k] > WINDOW then
      error "window credits returned beyond the window size";
    end;
    wcredit[k] := wcredit[k] + wcredit_return[k];
    wcredit_return[k] := 0;
  end;

  rule "slice takes verdict credits"
    vcredit_return[k] > 0
  ==>
  begin
    if vcredit[k] + vcredit_return[k] > VCREDITS then
      error "verdict credits returned beyond the FIFO depth";
    end;
    vcredit[k] := vcredit[k] + vcredit_return[k];
    vcredit_return[k] := 0;
  end;
end;

-- RETIRE AND COMMIT

rule "retire a load"
  rob_count > 0 & !rob[0].is_store & rob[0].state = L_DONE
==>
begin
  for i: rob_index_t do
    if i + 1 < rob_count then rob[i] := rob[i + 1]; end;
  end;
  rob_count := rob_count - 1;
  clear_rob(rob_count);
  forget_unread_rows();
end;

rule "commit a store"
  rob_count > 0 & rob[0].is_store & rob[0].executed
  & forall k: cluster_t do down_count[k] < DOWN_DEPTH end
==>
begin
  commit_store(rob[0].sid);
  for i: rob_index_t do
    if i + 1 < rob_count then rob[i] := rob[i + 1]; end;
  end;
  rob_count := rob_count - 1;
  clear_rob(rob_count);
  forget_unread_rows();
end;

-- FLUSH

-- One flush is outstanding at a time, so the top keeps one filter per slice. The flushing
-- instruction has left dispatch, so everything still in D4 and D5 is younger than the flush tag.
ruleset keep: 0..ROB_SIZE-1 do
  rule "flush"
    !quiet & keep < rob_count & (keep = 0 | rob[keep - 1].allocation_sent)
    & forall k: cluster_t do !filter_valid[k] & !discard_valid[k] & down_count[k] < DOWN_DEPTH end
  ==>
  var
    ftag: tag_t;
    m: down_msg_t;
    sid_valid: boolean;
    oldest: sid_t;
    j: 0..VCREDITS;
  begin
    if keep = 0 then
      ftag := (rob[0].tag + TAGS - 1) % TAGS;
    else
      ftag := rob[keep - 1].tag;
    end;

    -- squashed stores and loads
    sid_valid := false;
    for i: rob_index_t do
      if i >= keep & i < rob_count then
        if rob[i].is_store & !sid_valid then
          sid_valid := true;
          oldest := rob[i].sid;
        end;
        if !rob[i].is_store & rob[i].state = L_RELEASED & !FIX_CASE1 & !zombie_valid then
          zombie := rob[i];
          zombie_valid := true;
        end;
      end;
    end;
    for i: rob_index_t do
      if i >= keep & i < rob_count then clear_rob(i); end;
    end;
    rob_count := keep;
    if sid_valid then next_sid := oldest; end;
    next_tag := (ftag + 1) % TAGS;

    -- top dispatch pipeline and LFST
    if pend_valid & pend_has_load & FIX_DR6 then
      wcredit[pend_load_cluster] := wcredit[pend_load_cluster] + 1;
    end;
    if !FIX_CASE2 then
      for k: cluster_t do
        wcredit[k] := wcredit[k] + down_kind_count(k, D_LOAD_ALLOC);
      end;
    end;
    clear_pend();
    lfst_valid := false;
    undefine lfst_sid;
    undefine lfst_cluster;

    -- verdicts held at the top
    for k: cluster_t do
      if FIX_DR11 then
        j := 0;
        while j < verdict_count[k] do
          if tag_younger(verdict_fifo[k][j].tag, ftag) then
            remove_verdict(k, j);
            send_vcredit(k);
          else
            j := j + 1;
          end;
        end;
      end;
      j := 0;
      while j < expected_count[k] do
        if tag_younger(expected[k][j].tag, ftag) then
          remove_expected(k, j);
        else
          j := j + 1;
        end;
      end;
      filter_valid[k] := true;
      filter_tag[k] := ftag;
      discard_valid[k] := true;
      discard_tag[k] := ftag;
    end;

    -- flush on the spine
    undefine m;
    m.kind := D_FLUSH;
    m.tag := ftag;
    m.sid_valid := sid_valid;
    if sid_valid then m.sid := oldest; end;
    for k: cluster_t do push_down(k, m); end;
    forget_unread_rows();
  end;
end;

rule "core stops dispatch and flush"
  !quiet
==>
begin
  quiet := true;
end;

-- OWNERSHIP

ruleset k: cluster_t do
  invariant "window credits conserved"
    wcredit[k]
    + (pend_valid & pend_has_load & pend_load_cluster = k ? 1 : 0)
    + down_kind_count(k, D_LOAD_ALLOC) + window_used(k) + wcredit_return[k]
    = WINDOW;

  invariant "verdict credits conserved"
    vcredit[k] + (check[k].valid ? 1 : 0) + up_kind_count(k, U_VERDICT)
    + verdict_count[k] + vcredit_return[k]
    = VCREDITS;
end;

ruleset i: rob_index_t do
  invariant "every waiting load is held exactly once"
    (i < rob_count & !rob[i].is_store & rob[i].state = L_WAIT)
    ->
    ((pend_valid & pend_has_load & pend_load.tag = rob[i].tag & pend_load.generation = rob[i].generation) ? 1 : 0)
    + (exists j: 0..DOWN_DEPTH-1 do j < down_count[rob[i].cluster]
         & down[rob[i].cluster][j].kind = D_LOAD_ALLOC & down[rob[i].cluster][j].tag = rob[i].tag
         & down[rob[i].cluster][j].generation = rob[i].generation end ? 1 : 0)
    + (exists j: window_index_t do window[rob[i].cluster][j].valid & window[rob[i].cluster][j].tag = rob[i].tag
         & window[rob[i].cluster][j].generation = rob[i].generation end ? 1 : 0)
    + (exists j: 0..FWD_DEPTH-1 do j < fwd_count[rob[i].cluster] & fwd[rob[i].cluster][j].tag = rob[i].tag
         & fwd[rob[i].cluster][j].generation = rob[i].generation end ? 1 : 0)
    = 1;
end;

-- A waiting entry whose store has executed is a lost wakeup.
ruleset k: cluster_t; i: window_index_t do
  invariant "no lost wakeup"
    (window[k][i].valid & !window[k][i].ready)
    -> !(sid_table[k][sid_index(window[k][i].sid)].state = S_WRITTEN
         & sid_table[k][sid_index(window[k][i].sid)].wrap = sid_wrap(window[k][i].sid));
end;

-- With the spine to a slice empty, its SID table agrees with the stores in flight.
ruleset k: cluster_t; x: sid_index_t do
  invariant "SID table matches the stores in flight"
    (down_count[k] = 0 & !pend_valid)
    ->
    ((sid_table[k][x].state != S_DONE)
     = (exists i: rob_index_t do i < rob_count & rob[i].is_store & sid_index(rob[i].sid) = x
          & sid_wrap(rob[i].sid) = sid_table[k][x].wrap end));
end;

-- DEADLOCK

-- Once the core stops dispatching and flushing, only a drained unit may have no rule to fire.
-- The checker runs with stuck-state detection, and this rule keeps a drained state live.
rule "drained"
  quiet & rob_count = 0 & !pend_valid
  & forall k: cluster_t do
      wcredit[k] + wcredit_return[k] = WINDOW & vcredit[k] + vcredit_return[k] = VCREDITS
      & down_count[k] = 0 & up_count[k] = 0
      & fwd_count[k] = 0 & verdict_count[k] = 0
      & forall x: sid_index_t do sid_table[k][x].state = S_DONE end
    end
==>
begin
end;
