const
  FLOWS: 2;
  PACKETS: 3;
  SECOND_PACKETS: 2;
  THIRD_PACKETS: 1;
  WAYS: 2;
  NODES: 7;
  CLOSING: 2;
  INSERT_DEPTH: 3;
  PENDING_DEPTH: 4;
  ERRORS: 1;
  RAW_WRITES: 0;
  STAGES: 10;

  -- the liveness proof is too slow at the full size and runs at a smaller one
  PROVE_LIVENESS: false;

  -- closing count 9 edges after the decision, the window ends on the next edge
  WINDOW_COUNT: 9;

  -- protective rules at the design's setting, each mutant run changes one
  BANK_WINDOW: 3;
  PENDING_WINDOW: 2;
  REUSE_CHECK: true;
  HIT_OVER_ERROR: true;
  REPAIR_BEHIND_WINDOW: true;
  HEAD_MATCH: true;
  LATE_UNTRACKED: true;
  FREE_AFTER_WINDOW: true;
  SAME_EDGE_TAIL: true;

type
  flow_t: 0..FLOWS-1;
  index_t: 0..PACKETS-1;
  count_t: 0..PACKETS;
  way_t: 0..WAYS-1;
  node_t: 0..NODES-1;
  node_count_t: 0..NODES;
  slot_t: 0..CLOSING-1;
  stage_t: 0..STAGES-1;
  error_count_t: 0..ERRORS;
  window_count_t: 0..WINDOW_COUNT;

  phase_t: enum { Lookup, AtCores, Answered, Parked, Released };
  verdict_t: enum { Hit, Miss, Park, Untracked };
  status_t: enum { Cached, Rejected };
  damage_t: enum { Clean, Single, Double };
  op_t: enum { Insert, Erase, Repair, Raw };

  handle_t: record
    flow: flow_t;
    index: index_t;
  end;

  way_word_t: record
    valid: boolean;
    flow: flow_t;
    damage: damage_t;
  end;

  bank_write_t: record
    valid: boolean;
    op: op_t;
    way: way_t;
    word: way_word_t;
  end;

  pending_word_t: record
    flow: flow_t;
    head: node_t;
    tail: node_t;
  end;

  pending_write_t: record
    valid: boolean;
    word: pending_word_t;
  end;

  node_word_t: record
    handle: handle_t;
    next: node_t;
  end;

  packet_t: record
    phase: phase_t;
    verdict: verdict_t;
  end;

  lookup_t: record
    valid: boolean;
    handle: handle_t;
    expect_hit: boolean;
    words: array [way_t] of way_word_t;
    hit: boolean;
    hit_way: way_t;
    early: boolean;
    pending: pending_word_t;
  end;

  closing_t: record
    valid: boolean;
    flow: flow_t;
    status: status_t;
    count: window_count_t;
    pointer: node_t;
    tail: node_t;
    reading: boolean;
  end;

var
  packets: array [flow_t] of array [index_t] of packet_t;
  accepted: array [flow_t] of count_t;
  pipe: array [stage_t] of lookup_t;

  -- bank
  ways: array [way_t] of way_word_t;
  plru: way_t;
  last_words: array [way_t] of way_word_t;
  last_valid: boolean;
  insert_queue: array [0..INSERT_DEPTH-1] of bank_write_t;
  insert_count: 0..INSERT_DEPTH;
  bank_window: array [0..2] of bank_write_t;
  insert_register: bank_write_t;
  intended: array [way_t] of way_word_t;
  errors: error_count_t;
  raw_writes: 0..RAW_WRITES;

  -- pending table, node store, free list
  pending_valid: boolean;
  pending_closing: boolean;
  pending_sram: pending_word_t;
  pending_queue: array [0..PENDING_DEPTH-1] of pending_write_t;
  pending_count: 0..PENDING_DEPTH;
  pending_window: array [0..1] of pending_write_t;
  nodes: array [node_t] of node_word_t;
  free: array [node_t] of boolean;
  free_count: node_count_t;

  closing: array [slot_t] of closing_t;
  last_released: array [flow_t] of count_t;

function packets_of(f: flow_t): count_t;
begin
  if f = 0 then
    return PACKETS;
  elsif f = 1 then
    return SECOND_PACKETS;
  endif;
  return THIRD_PACKETS;
end;

-- free list

procedure push_free(n: node_t);
begin
  assert !free[n] "node freed twice";
  free[n] := true;
  free_count := free_count + 1;
end;

function pop_free(): node_t;
begin
  for n: node_t do
    if free[n] then
      free[n] := false;
      free_count := free_count - 1;
      return n;
    endif;
  endfor;
  error "free list empty";
end;

function in_flight(): 0..STAGES;
var count: 0..STAGES;
begin
  count := 0;
  for k: stage_t do
    if pipe[k].valid then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

-- bank views

function bank_search(words: array [way_t] of way_word_t): array [way_t] of way_word_t;
var view: array [way_t] of way_word_t;
begin
  view := words;
  for k := 2 to 0 by -1 do
    if k < BANK_WINDOW & bank_window[k].valid then
      view[bank_window[k].way] := bank_window[k].word;
    endif;
  endfor;
  for k: 0..INSERT_DEPTH-1 do
    if k < insert_count then
      view[insert_queue[k].way] := insert_queue[k].word;
    endif;
  endfor;
  return view;
end;

function window_writes(): boolean;
begin
  return exists k: 0..2 do k < BANK_WINDOW & bank_window[k].valid end;
end;

procedure queue_bank_write(op: op_t; way: way_t; word: way_word_t);
begin
  assert insert_count < INSERT_DEPTH "insert queue overflow";
  insert_queue[insert_count].valid := true;
  insert_queue[insert_count].op := op;
  insert_queue[insert_count].way := way;
  insert_queue[insert_count].word := word;
  insert_count := insert_count + 1;
end;

function expect_hit(f: flow_t): boolean;
begin
  return exists w: way_t do
    intended[w].valid & intended[w].flow = f & intended[w].damage != Double
  end;
end;

-- pending views

function pending_search(word: pending_word_t): pending_word_t;
var view: pending_word_t;
begin
  view := word;
  for k := 1 to 0 by -1 do
    if k < PENDING_WINDOW & pending_window[k].valid then
      view := pending_window[k].word;
    endif;
  endfor;
  for k: 0..PENDING_DEPTH-1 do
    if k < pending_count then
      view := pending_queue[k].word;
    endif;
  endfor;
  return view;
end;

function pending_now(): pending_word_t;
var view: pending_word_t;
begin
  view := pending_sram;
  for k: 0..PENDING_DEPTH-1 do
    if k < pending_count then
      view := pending_queue[k].word;
    endif;
  endfor;
  return view;
end;

procedure queue_pending_write(word: pending_word_t);
begin
  assert pending_count < PENDING_DEPTH "pending-table write buffer overflow";
  pending_queue[pending_count].valid := true;
  pending_queue[pending_count].word := word;
  pending_count := pending_count + 1;
end;

function closing_of(): slot_t;
begin
  for s: slot_t do
    if closing[s].valid then
      return s;
    endif;
  endfor;
  error "closing entry missing";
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
  end;
end;

startstate
begin
  undefine packets;
  undefine pipe;
  for f: flow_t do
    accepted[f] := 0;
    last_released[f] := 0;
  endfor;
  for k: stage_t do
    pipe[k].valid := false;
  endfor;

  undefine ways;
  undefine intended;
  for w: way_t do
    ways[w].valid := false;
    ways[w].flow := 0;
    ways[w].damage := Clean;
    intended[w].valid := false;
    intended[w].flow := 0;
    intended[w].damage := Clean;
  endfor;
  plru := 0;
  undefine last_words;
  last_valid := false;
  undefine insert_queue;
  insert_count := 0;
  undefine bank_window;
  for k: 0..2 do
    bank_window[k].valid := false;
  endfor;
  undefine insert_register;
  insert_register.valid := false;
  errors := 0;
  raw_writes := 0;

  pending_valid := false;
  pending_closing := false;
  pending_sram.flow := 0;
  pending_sram.head := 0;
  pending_sram.tail := 0;
  undefine pending_queue;
  pending_count := 0;
  undefine pending_window;
  for k: 0..1 do
    pending_window[k].valid := false;
  endfor;
  undefine nodes;
  for n: node_t do
    free[n] := true;
  endfor;
  free_count := NODES;

  undefine closing;
  for s: slot_t do
    closing[s].valid := false;
  endfor;
end;

-- one clock edge
--   take: 0 none, 1 + f a descriptor of flow f
--   answer: 0 none, 1 + f * PACKETS + i the cores' result for packet i of flow f
--   upset: 0 none, 1 + w a double-bit error in way w, 1 + WAYS + w a single-bit one
--   raw: 0 none, 1 + w a raw write of a zero word to way w

ruleset take: 0..FLOWS; answer: 0..FLOWS * PACKETS; pass: boolean; upset: 0..2 * WAYS; raw: 0..WAYS do
  rule "edge"
    (take = 0 | (accepted[take - 1] < packets_of(take - 1)
                 & free_count >= 2 * (in_flight() + 1)
                 & pending_count + in_flight() < PENDING_DEPTH))
    & (answer = 0 | (accepted[(answer - 1) / PACKETS] > (answer - 1) % PACKETS
                     & packets[(answer - 1) / PACKETS][(answer - 1) % PACKETS].phase = AtCores
                     & !insert_register.valid & insert_count <= 1
                     & exists s: slot_t do !closing[s].valid end))
    & (answer != 0 | pass)
    & (raw = 0 | (raw_writes < RAW_WRITES & !insert_register.valid & insert_count <= 1 & answer = 0))
    & (upset = 0 | (errors < ERRORS & ways[(upset - 1) % WAYS].valid
                    & ways[(upset - 1) % WAYS].damage = Clean))
  ==>
  var h: handle_t;
  var f: flow_t;
  var i: index_t;
  var s: slot_t;
  var n: node_t;
  var m: node_t;
  var view: array [way_t] of way_word_t;
  var word: pending_word_t;
  var now: pending_word_t;
  var bank_read: boolean;
  var pending_read: boolean;
  var drained: bank_write_t;
  var pending_drained: pending_write_t;
  var touch: boolean;
  var touch_way: way_t;
  var victim: way_t;
  var tracked: boolean;
  var late: boolean;
  var expected: verdict_t;
  var repair: boolean;
  var repair_way: way_t;
  var repair_op: op_t;
  var close_slot: boolean;
  var fresh: array [slot_t] of boolean;
  var insert_pending: boolean;
  var pending_queued: 0..PENDING_DEPTH;
  var repair_word: way_word_t;
  var raw_word: way_word_t;
  begin
    insert_pending := insert_register.valid;
    pending_queued := pending_count;
    for t: slot_t do
      fresh[t] := false;
    endfor;
    bank_read := false;
    pending_read := false;
    touch := false;
    repair := false;
    close_slot := false;

    -- result path, decision cycle of a tracked result
    if answer != 0 then
      f := (answer - 1) / PACKETS;
      i := (answer - 1) % PACKETS;
      tracked := false;
      if pending_valid & !pending_closing then
        now := pending_now();
        if now.flow = f then
          tracked := !HEAD_MATCH | (nodes[now.head].handle.flow = f & nodes[now.head].handle.index = i);
        endif;
      endif;
      if tracked then
        for t: slot_t do
          if !closing[t].valid then
            s := t;
          endif;
        endfor;
        close_slot := true;
        fresh[s] := true;
        closing[s].valid := true;
        closing[s].flow := f;
        closing[s].count := 0;
        closing[s].pointer := now.head;
        closing[s].tail := now.tail;
        closing[s].reading := false;
        if pass then
          closing[s].status := Cached;
          insert_register.valid := true;
          insert_register.op := Insert;
          insert_register.word.valid := true;
          insert_register.word.flow := f;
          insert_register.word.damage := Clean;
        else
          closing[s].status := Rejected;
        endif;
        packets[f][i].phase := Answered;
        for k: stage_t do
          if pipe[k].valid then
            pipe[k].early := true;
          endif;
        endfor;
      else
        h.flow := f;
        h.index := i;
        release(h, f, false);
      endif;
    endif;

    -- cycle 10, pending-table decision
    if pipe[STAGES-1].valid then
      h := pipe[STAGES-1].handle;
      word := pending_search(pipe[STAGES-1].pending);
      now := pending_now();
      if pending_valid then
        assert word = now "miss read misses a pending-table write decided before it";
      endif;
      late := pending_closing & closing[closing_of()].count >= WINDOW_COUNT;
      if pending_closing then
        assert late = !pipe[STAGES-1].early "lookup misjudged against its flow's decision cycle";
      endif;

      if !pending_valid then
        expected := Miss;
      elsif now.flow = h.flow & (!pending_closing | pipe[STAGES-1].early) then
        expected := Park;
      else
        expected := Untracked;
      endif;

      alias p: packets[h.flow][h.index] do
        if !pending_valid then
          n := pop_free();
          m := pop_free();
          nodes[n].handle := h;
          nodes[n].next := m;
          word.flow := h.flow;
          word.head := n;
          word.tail := m;
          queue_pending_write(word);
          pending_valid := true;
          p.phase := AtCores;
          p.verdict := Miss;

        elsif word.flow = h.flow & (!pending_closing | !late | !LATE_UNTRACKED) then
          assert !(pending_closing & !pipe[STAGES-1].early) "closing queue grows after the decision";
          m := pop_free();
          nodes[word.tail].handle := h;
          nodes[word.tail].next := m;
          word.tail := m;
          queue_pending_write(word);
          if pending_closing | (close_slot & SAME_EDGE_TAIL) then
            closing[closing_of()].tail := m;
          endif;
          p.phase := Parked;
          p.verdict := Park;

        else
          p.phase := AtCores;
          p.verdict := Untracked;
        endif;
        assert p.verdict = expected "verdict differs from the pending-table rules";
      end;
    endif;

    -- cycle 8, pending-table read of a miss
    if pipe[7].valid then
      pending_read := true;
      pipe[7].pending := pending_sram;
    endif;

    -- cycle 7, pseudo-LRU touch
    if pipe[6].valid & pipe[6].hit then
      touch := true;
      touch_way := pipe[6].hit_way;
    endif;

    -- cycle 6, compare against the captured words and the insert queue
    if pipe[5].valid then
      h := pipe[5].handle;
      view := bank_search(pipe[5].words);
      pipe[5].hit := false;
      for w: way_t do
        if view[w].valid & view[w].flow = h.flow & view[w].damage != Double then
          pipe[5].hit := true;
          pipe[5].hit_way := w;
        endif;
      endfor;
      for w: way_t do
        if pipe[5].words[w].valid & pipe[5].words[w].damage != Clean then
          if !HIT_OVER_ERROR & pipe[5].words[w].damage = Double then
            pipe[5].hit := false;
          endif;
          if insert_count = 0 & (!(window_writes() | insert_pending | raw != 0) | !REPAIR_BEHIND_WINDOW) then
            repair := true;
            repair_way := w;
            repair_word := pipe[5].words[w];
            repair_word.damage := Clean;
            if pipe[5].words[w].damage = Double then
              repair_op := Erase;
              repair_word.valid := false;
              repair_word.flow := 0;
            else
              repair_op := Repair;
            endif;
          endif;
        endif;
      endfor;
      if pipe[5].expect_hit then
        assert pipe[5].hit "lookup misses a flow that its bank holds";
      endif;
      undefine pipe[5].words;
    endif;

    -- cycle 3, SRAM read or reuse of the words just read
    if pipe[2].valid then
      if last_valid | (!REUSE_CHECK & !isundefined(last_words[0].valid)) then
        pipe[2].words := last_words;
      else
        bank_read := true;
        pipe[2].words := ways;
        last_words := ways;
        last_valid := true;
      endif;
    endif;

    -- cycle 2, bank pins, expected outcome
    if pipe[1].valid then
      pipe[1].expect_hit := expect_hit(pipe[1].handle.flow);
    endif;

    -- release walk, one node every two edges
    for t: slot_t do
      if closing[t].valid & !fresh[t] then
        if closing[t].reading then
          n := closing[t].pointer;
          release(nodes[n].handle, closing[t].flow, true);
          closing[t].pointer := nodes[n].next;
          closing[t].reading := false;
          undefine nodes[n];
          push_free(n);
        elsif closing[t].pointer != closing[t].tail then
          closing[t].reading := true;
        elsif closing[t].count >= WINDOW_COUNT | !FREE_AFTER_WINDOW then
          assert !(exists k: stage_t do pipe[k].valid & pipe[k].early end)
            "pending entry freed before earlier lookups passed";
          undefine nodes[closing[t].tail];
          push_free(closing[t].tail);
          pending_valid := false;
          pending_closing := false;
          undefine closing[t];
          closing[t].valid := false;
        endif;
      endif;
    endfor;
    for t: slot_t do
      if closing[t].valid & closing[t].count < WINDOW_COUNT & !fresh[t] then
        closing[t].count := closing[t].count + 1;
      endif;
    endfor;
    if close_slot then
      pending_closing := true;
    endif;

    -- bank writes drain in a cycle without a read
    undefine drained;
    drained.valid := false;
    if !bank_read & insert_count > 0 then
      drained := insert_queue[0];
      ways[drained.way] := drained.word;
      last_valid := false;
      for k: 0..INSERT_DEPTH-2 do
        insert_queue[k] := insert_queue[k + 1];
      endfor;
      undefine insert_queue[INSERT_DEPTH-1];
      insert_count := insert_count - 1;
    endif;
    bank_window[2] := bank_window[1];
    bank_window[1] := bank_window[0];
    bank_window[0] := drained;
    if !bank_window[2].valid then
      undefine bank_window[2];
      bank_window[2].valid := false;
    endif;

    if touch then
      plru := 1 - touch_way;
    endif;
    if insert_pending then
      victim := plru;
      for k: 1..5 do
        if pipe[k].valid & intended[victim].valid then
          if pipe[k].handle.flow = intended[victim].flow then
            pipe[k].expect_hit := false;
          endif;
        endif;
      endfor;
      queue_bank_write(Insert, victim, insert_register.word);
      plru := 1 - victim;
      intended[victim] := insert_register.word;
      undefine insert_register;
      insert_register.valid := false;
    endif;
    if raw != 0 then
      raw_writes := raw_writes + 1;
      for k: 1..5 do
        if pipe[k].valid & intended[raw - 1].valid then
          if pipe[k].handle.flow = intended[raw - 1].flow then
            pipe[k].expect_hit := false;
          endif;
        endif;
      endfor;
      raw_word.valid := false;
      raw_word.flow := 0;
      raw_word.damage := Clean;
      queue_bank_write(Raw, raw - 1, raw_word);
      intended[raw - 1] := raw_word;
    endif;
    if repair then
      if repair_op = Repair then
        assert intended[repair_way] = repair_word "correction writes over a newer word";
      else
        assert !intended[repair_way].valid | intended[repair_way].damage = Double "erase writes over a newer word";
      endif;
      queue_bank_write(repair_op, repair_way, repair_word);
    endif;

    -- pending-table writes drain in a cycle without a read
    undefine pending_drained;
    pending_drained.valid := false;
    if !pending_read & pending_queued > 0 then
      pending_drained := pending_queue[0];
      pending_sram := pending_drained.word;
      for k: 0..PENDING_DEPTH-2 do
        pending_queue[k] := pending_queue[k + 1];
      endfor;
      undefine pending_queue[PENDING_DEPTH-1];
      pending_count := pending_count - 1;
    endif;
    pending_window[1] := pending_window[0];
    pending_window[0] := pending_drained;
    if !pending_window[1].valid then
      undefine pending_window[1];
      pending_window[1].valid := false;
    endif;

    -- soft error in a way
    if upset != 0 then
      errors := errors + 1;
      ways[(upset - 1) % WAYS].damage := (upset <= WAYS) ? Double : Single;
      if upset <= WAYS then
        intended[(upset - 1) % WAYS].damage := Double;
      endif;
      for k: 0..2 do
        if pipe[k].valid then
          pipe[k].expect_hit := false;
        endif;
      endfor;
    endif;

    -- advance the pipeline
    for k := STAGES-1 to 1 by -1 do
      pipe[k] := pipe[k - 1];
    endfor;
    undefine pipe[0];
    pipe[0].valid := false;
    if pipe[7].valid & pipe[7].hit then
      h := pipe[7].handle;
      packets[h.flow][h.index].phase := Released;
      packets[h.flow][h.index].verdict := Hit;
      undefine pipe[7];
      pipe[7].valid := false;
    endif;

    if take != 0 then
      f := take - 1;
      i := accepted[f];
      accepted[f] := accepted[f] + 1;
      packets[f][i].phase := Lookup;
      pipe[0].valid := true;
      pipe[0].handle.flow := f;
      pipe[0].handle.index := i;
      pipe[0].early := false;
    endif;
  end;
end;

-- properties

function owners(n: node_t): node_count_t;
var count: node_count_t;
var k: node_t;
var tail: node_t;
var done: boolean;
var word: pending_word_t;
begin
  count := 0;
  if free[n] then
    count := 1;
  endif;
  if pending_valid then
    word := pending_now();
    if pending_closing then
      k := closing[closing_of()].pointer;
      tail := closing[closing_of()].tail;
    else
      k := word.head;
      tail := word.tail;
    endif;
    done := false;
    for j: 0..NODES-1 do
      if !done then
        if k = n then
          count := count + 1;
        endif;
        if k = tail then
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
  return count;
end;

invariant "a node belongs to the free list or to one queue"
  forall n: node_t do owners(n) = 1 end;

invariant "no set holds two valid ways of one tuple"
  !(ways[0].valid & ways[1].valid & ways[0].flow = ways[1].flow
    & ways[0].damage != Double & ways[1].damage != Double);

liveness "every packet released and every entry freed"
  !PROVE_LIVENESS | ((forall f: flow_t do accepted[f] = packets_of(f) end)
  & (forall f: flow_t do forall i: index_t do i >= packets_of(f) | packets[f][i].phase = Released end end)
  & !pending_valid & free_count = NODES & insert_count = 0 & !insert_register.valid);
