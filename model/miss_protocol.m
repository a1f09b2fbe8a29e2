const
  FLOWS: 2;
  PACKETS: 3;
  NODES: 5;
  CLOSING: 2;
  DEPTH: 2;
  REPEATS: 1;

  -- protective rules at the design's setting, each mutant run clears one
  HEAD_MATCH: true;
  TRACKED_INSERT_ONLY: true;
  WINDOW_FROM_REJECT: true;
  LATE_UNTRACKED: true;
  EMPTY_TAIL: true;
  FREE_AFTER_WINDOW: true;
  DUPLICATE_UNTRACKED: true;

type
  flow_t: 0..FLOWS-1;
  index_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  node_t: 0..NODES-1;
  node_count_t: 0..NODES;
  slot_t: 0..CLOSING-1;
  depth_t: 0..DEPTH;
  repeat_t: 0..REPEATS;

  phase_t: enum { Lookup, AtCores, Answered, Parked, Released };
  verdict_t: enum { Hit, Miss, Park, Untracked };
  status_t: enum { Cached, Rejected };

  handle_t: record
    flow: flow_t;
    index: index_t;
  end;

  packet_t: record
    phase: phase_t;
    verdict: verdict_t;
    early: boolean;
  end;

  node_word_t: record
    handle: handle_t;
    next: node_t;
  end;

  entry_t: record
    valid: boolean;
    flow: flow_t;
    head: node_t;
    tail: node_t;
    filled: boolean;
    closing: boolean;
  end;

  closing_t: record
    valid: boolean;
    flow: flow_t;
    first: handle_t;
    result: flow_t;
    status: status_t;
    decided: boolean;
  end;

var
  packets: array [flow_t] of array [index_t] of packet_t;
  accepted: array [flow_t] of count_t;
  pipe: array [0..DEPTH-1] of handle_t;
  pipe_count: depth_t;

  entry: entry_t;
  nodes: array [node_t] of node_word_t;
  free_list: array [node_t] of node_t;
  free_head: node_t;
  free_count: node_count_t;

  closing: array [slot_t] of closing_t;
  cached: array [flow_t] of boolean;
  last_released: array [flow_t] of count_t;
  repeats: repeat_t;
  duplicates: repeat_t;

-- free list

procedure push_free(n: node_t);
begin
  assert free_count < NODES "free list overflow";
  free_list[(free_head + free_count) % NODES] := n;
  free_count := free_count + 1;
end;

function pop_free(): node_t;
var n: node_t;
begin
  assert free_count > 0 "free list empty";
  n := free_list[free_head];
  undefine free_list[free_head];
  free_head := (free_head + 1) % NODES;
  free_count := free_count - 1;
  return n;
end;

-- queue state

function queue_filled(): boolean;
begin
  if EMPTY_TAIL then
    return entry.head != entry.tail;
  else
    return entry.filled;
  endif;
end;

function in_flight_early(f: flow_t): boolean;
begin
  return exists i: 0..DEPTH-1 do
    i < pipe_count & pipe[i].flow = f & packets[f][pipe[i].index].early
  end;
end;

function closing_slot(f: flow_t): slot_t;
begin
  for s: slot_t do
    if closing[s].valid & closing[s].flow = f then
      return s;
    endif;
  endfor;
  error "no closing slot for a closing entry";
end;

function closing_full(): boolean;
begin
  return forall s: slot_t do closing[s].valid end;
end;

function decided(f: flow_t): boolean;
begin
  if entry.valid & entry.flow = f & entry.closing then
    return closing[closing_slot(f)].decided;
  endif;
  return false;
end;

-- release port

procedure release(h: handle_t; result: flow_t; tracked: boolean);
begin
  alias p: packets[h.flow][h.index] do
    assert p.phase != Released "packet released twice";
    assert result = h.flow "released with another flow's result";
    if tracked then
      assert p.phase = Parked | p.phase = Answered "walk released a packet that is not waiting";
      assert h.index + 1 > last_released[h.flow] "tracked packets released out of order";
      last_released[h.flow] := h.index + 1;
    else
      assert p.phase = AtCores "untracked release of a packet not at the cores";
    endif;
    p.phase := Released;
    undefine p.early;
  end;
end;

procedure insert(f: flow_t);
begin
  assert !cached[f] "flow inserted while its bank already holds it";
  cached[f] := true;
end;

startstate
begin
  undefine packets;
  undefine pipe;
  undefine nodes;
  for f: flow_t do
    accepted[f] := 0;
    cached[f] := false;
    last_released[f] := 0;
  endfor;
  pipe_count := 0;
  repeats := 0;
  duplicates := 0;

  undefine entry;
  entry.valid := false;

  for n: node_t do
    free_list[n] := n;
  endfor;
  free_head := 0;
  free_count := NODES;

  undefine closing;
  for s: slot_t do
    closing[s].valid := false;
  endfor;
end;

-- descriptor accepted, bank looked up

ruleset f: flow_t do
  rule "accept"
    accepted[f] < PACKETS & pipe_count < DEPTH & free_count >= 2 * (pipe_count + 1)
  ==>
  var i: index_t;
  begin
    i := accepted[f];
    accepted[f] := accepted[f] + 1;
    if cached[f] then
      packets[f][i].phase := Released;
      packets[f][i].verdict := Hit;
    else
      packets[f][i].phase := Lookup;
      packets[f][i].early := false;
      pipe[pipe_count].flow := f;
      pipe[pipe_count].index := i;
      pipe_count := pipe_count + 1;
    endif;
  end;
end;

-- miss reaches the pending table

rule "pending table"
  pipe_count > 0
==>
var h: handle_t;
var n: node_t;
var m: node_t;
begin
  h := pipe[0];
  for i: 0..DEPTH-2 do
    pipe[i] := pipe[i + 1];
  endfor;
  undefine pipe[DEPTH-1];
  pipe_count := pipe_count - 1;

  alias p: packets[h.flow][h.index] do
    if !entry.valid then
      n := pop_free();
      entry.valid := true;
      entry.flow := h.flow;
      entry.closing := false;
      if EMPTY_TAIL then
        m := pop_free();
        nodes[n].handle := h;
        nodes[n].next := m;
        entry.head := n;
        entry.tail := m;
      else
        nodes[n].handle := h;
        entry.head := n;
        entry.tail := n;
        entry.filled := true;
      endif;
      p.phase := AtCores;
      p.verdict := Miss;

    elsif entry.flow = h.flow & (!entry.closing | !decided(h.flow) | p.early | !LATE_UNTRACKED) then
      assert !(decided(h.flow) & !p.early) "closing queue grows after the decision";
      m := pop_free();
      if EMPTY_TAIL then
        nodes[entry.tail].handle := h;
        nodes[entry.tail].next := m;
        entry.tail := m;
      else
        -- whole-word write, the old tail's handle is not on hand
        nodes[m].handle := h;
        if entry.filled then
          nodes[entry.tail].handle := h;
          nodes[entry.tail].next := m;
        else
          entry.head := m;
        endif;
        entry.tail := m;
        entry.filled := true;
      endif;
      p.phase := Parked;
      p.verdict := Park;

    else
      p.phase := AtCores;
      p.verdict := Untracked;
    endif;
  end;
end;

-- result from the cores, any order, and a repeat of a result that was already taken

procedure take_result(f: flow_t; i: index_t; pass: boolean; repeated: boolean);
var tracked: boolean;
var head_match: boolean;
var s: slot_t;
var h: handle_t;
begin
  h.flow := f;
  h.index := i;
  head_match := entry.valid & queue_filled() & nodes[entry.head].handle.flow = f
                & nodes[entry.head].handle.index = i;
  tracked := entry.valid & entry.flow = f & (head_match | !HEAD_MATCH) & (!entry.closing | !DUPLICATE_UNTRACKED);

  if tracked then
    if entry.closing then
      error "tracked result for a flow that is already closing";
    endif;
    assert !repeated "repeated result tracked";
    for t: slot_t do
      if !closing[t].valid then
        s := t;
      endif;
    endfor;
    closing[s].valid := true;
    closing[s].flow := f;
    closing[s].first := h;
    closing[s].result := f;
    if pass then
      insert(f);
      closing[s].status := Cached;
      closing[s].decided := true;
    else
      closing[s].status := Rejected;
      closing[s].decided := WINDOW_FROM_REJECT;
    endif;
    entry.closing := true;
    packets[f][i].phase := Answered;
    if closing[s].decided then
      for j: 0..DEPTH-1 do
        if j < pipe_count & pipe[j].flow = f then
          packets[f][pipe[j].index].early := true;
        endif;
      endfor;
    endif;

  else
    if pass & !TRACKED_INSERT_ONLY then
      insert(f);
    endif;
    -- a repeat leaves alone and touches no packet; it is a duplicate while its flow closes with this first handle
    if repeated then
      if entry.valid & entry.flow = f & entry.closing then
        if closing[closing_slot(f)].first = h then
          duplicates := duplicates + 1;
        endif;
      endif;
    else
      release(h, f, false);
    endif;
  endif;
end;

ruleset f: flow_t; i: index_t; pass: boolean do
  rule "result"
    i < accepted[f] & packets[f][i].phase = AtCores & !closing_full()
  ==>
  begin
    take_result(f, i, pass, false);
  end;
end;

ruleset f: flow_t; i: index_t; pass: boolean do
  rule "repeated result"
    repeats < REPEATS & i < accepted[f] & !closing_full()
    & (packets[f][i].phase = Answered | packets[f][i].phase = Released)
    & (packets[f][i].verdict = Miss | packets[f][i].verdict = Untracked)
  ==>
  begin
    repeats := repeats + 1;
    take_result(f, i, pass, true);
  end;
end;

-- release walk, one node per step

ruleset s: slot_t do
  rule "release"
    closing[s].valid & queue_filled()
  ==>
  var h: handle_t;
  var n: node_t;
  begin
    assert entry.valid & entry.closing & entry.flow = closing[s].flow "walk without a closing entry";
    n := entry.head;
    h := nodes[n].handle;
    release(h, closing[s].result, true);
    if EMPTY_TAIL then
      entry.head := nodes[n].next;
    elsif entry.head = entry.tail then
      entry.filled := false;
    else
      entry.head := nodes[n].next;
    endif;
    undefine nodes[n];
    push_free(n);
  end;

  rule "close"
    closing[s].valid & !queue_filled() & closing[s].decided
    & (!in_flight_early(closing[s].flow) | !FREE_AFTER_WINDOW)
  ==>
  begin
    assert !in_flight_early(closing[s].flow) "pending entry freed before earlier lookups passed";
    if EMPTY_TAIL then
      undefine nodes[entry.tail];
      push_free(entry.tail);
    endif;
    undefine entry;
    entry.valid := false;
    undefine closing[s];
    closing[s].valid := false;
  end;
end;

-- replacement in the bank

ruleset f: flow_t do
  rule "evict"
    cached[f]
  ==>
  begin
    cached[f] := false;
  end;
end;

-- ownership

function owners(n: node_t): node_count_t;
var count: node_count_t;
var k: node_t;
var done: boolean;
begin
  count := 0;
  for j: 0..NODES-1 do
    if j < free_count & free_list[(free_head + j) % NODES] = n then
      count := count + 1;
    endif;
  endfor;
  if entry.valid then
    if EMPTY_TAIL | entry.filled then
      k := entry.head;
      done := false;
      for j: 0..NODES-1 do
        if !done then
          if k = n then
            count := count + 1;
          endif;
          if k = entry.tail then
            done := true;
          else
            k := nodes[k].next;
          endif;
        endif;
      endfor;
      if !done then
        error "queue does not reach its tail";
      endif;
    endif;
  endif;
  return count;
end;

invariant "a node belongs to the free list or to one queue"
  forall n: node_t do owners(n) = 1 end;

function tracked_misses(f: flow_t): count_t;
var count: count_t;
begin
  count := 0;
  for i: index_t do
    if i < accepted[f] then
      if packets[f][i].phase = AtCores then
        if packets[f][i].verdict = Miss then
          count := count + 1;
        endif;
      endif;
    endif;
  endfor;
  return count;
end;

invariant "at most one tracked miss of a flow"
  forall f: flow_t do tracked_misses(f) <= 1 end;

invariant "only a repeated result counts as a duplicate"
  duplicates <= repeats;

liveness "every packet released and every entry freed"
  (forall f: flow_t do accepted[f] = PACKETS end)
  & (forall f: flow_t do forall i: index_t do packets[f][i].phase = Released end end)
  & !entry.valid & free_count = NODES;
