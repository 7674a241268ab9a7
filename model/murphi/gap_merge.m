-- Gap and merge protocol of the rxe_cluster top, one message at a time

-- sizes
const
  FLOWS: 1;
  CHUNKS: 3;
  CONTEXTS: 2;
  SLOTS: 2;
  CANDIDATES: 4;
  COMMIT_DEPTH: 2;

  -- WRONG is a candidate start that is not the in-order state, BAD the
  -- state after a byte scanned from any state but the in-order one.
  WRONG: 6;
  BAD: 7;

type
  flow_t: 0..FLOWS-1;
  chunk_t: 0..CHUNKS-1;
  ctx_t: scalarset(CONTEXTS);
  slot_t: scalarset(SLOTS);
  cand_t: 0..CANDIDATES-1;
  pos_t: 0..7;
  offset_t: 0..8;
  inc_t: 0..1;

  kind_t: enum { DIRECT, CONT, SPEC, RESCAN };
  slot_state_t: enum { FREE, HELD, DRAINING };
  walk_phase_t: enum { STEP, WAIT_DONE, WAIT_RESCAN };
  decision_t: enum { UNSORTED, TO_CONTEXT, TO_ANY };

  -- context record, as the top keeps it
  record_t: record
    valid: boolean;
    kind: kind_t;
    chunk: chunk_t;
    inc: inc_t;
    start: pos_t;
    skip: pos_t;
    slot: slot_t;
    cand: cand_t;
    cancelled: boolean;
    matched: boolean;
  end;

  context_t: record
    current: record_t;
    next: record_t;
    credit: boolean;
    last_end: pos_t;
  end;

  flow_state_t: record
    open: boolean;
    closing: boolean;
    row_state: pos_t;
    row_seq: pos_t;
    inc: inc_t;
    walk_pending: boolean;
    lost_queued: boolean;
    lost_sent: boolean;
    last_offset: offset_t;
  end;

  slot_entry_t: record
    state: slot_state_t;
    chunk: chunk_t;
    inc: inc_t;
    hit: 0..CANDIDATES;
    started: 0..CANDIDATES;
    done: array [cand_t] of boolean;
    overflow: array [cand_t] of boolean;
    end_state: array [cand_t] of pos_t;
    has_record: array [cand_t] of boolean;
  end;

  walk_t: record
    active: boolean;
    flow: flow_t;
    r: pos_t;
    e: pos_t;
    phase: walk_phase_t;
    slot: slot_t;
    cand: cand_t;
  end;

  ingress_t: record
    valid: boolean;
    chunk: chunk_t;
    decision: decision_t;
    target: ctx_t;
    skip: pos_t;
  end;

  match_record_t: record
    valid: boolean;
    flow: flow_t;
    offset: pos_t;
    inc: inc_t;
    good: boolean;
  end;

var
  spec_en: boolean;
  arrived: array [chunk_t] of boolean;
  ingress: ingress_t;
  ctx: array [ctx_t] of context_t;
  flows: array [flow_t] of flow_state_t;
  slots: array [slot_t] of slot_entry_t;
  walk: walk_t;
  pending_match: match_record_t;
  commit_queue: array [0..COMMIT_DEPTH-1] of match_record_t;
  flush_used: boolean;

-- chunk table
-- The flow gets [0,1), [1,2) and [1,3), so two chunks start at the same
-- sequence and one overlaps the other.
function chunk_flow(c: chunk_t): flow_t;
begin
  return 0;
end;

function chunk_seq(c: chunk_t): pos_t;
begin
  if c = 0 then return 0; endif;
  return 1;
end;

function chunk_end(c: chunk_t): pos_t;
begin
  if c = 0 then return 1; endif;
  if c = 2 then return 3; endif;
  return 2;
end;

-- abstract DFA
-- The state after byte b is b + 1 when the byte was reached from the
-- in-order state b, so a state equals the sequence number it stands for.
function scan_end(start: pos_t; skip: pos_t; c: chunk_t): pos_t;
begin
  if start = skip then return chunk_end(c); endif;
  return BAD;
end;

function candidate_start(s: slot_t; k: cand_t): pos_t;
begin
  if slots[s].hit = k then return chunk_seq(slots[s].chunk); endif;
  return WRONG;
end;

-- queries
function flow_in_flight(f: flow_t): boolean;
begin
  return exists c: ctx_t do
    (ctx[c].current.valid & (ctx[c].current.kind = DIRECT | ctx[c].current.kind = CONT)
       & chunk_flow(ctx[c].current.chunk) = f & !ctx[c].current.cancelled)
    | (ctx[c].next.valid & (ctx[c].next.kind = DIRECT | ctx[c].next.kind = CONT)
       & chunk_flow(ctx[c].next.chunk) = f & !ctx[c].next.cancelled)
  end;
end;

function flow_records(f: flow_t): boolean;
begin
  return exists c: ctx_t do
    (ctx[c].current.valid & chunk_flow(ctx[c].current.chunk) = f)
    | (ctx[c].next.valid & chunk_flow(ctx[c].next.chunk) = f)
  end;
end;

function is_flow_scan(r: record_t; f: flow_t): boolean;
begin
  return r.valid & !r.cancelled & (r.kind = DIRECT | r.kind = CONT) & chunk_flow(r.chunk) = f;
end;

-- A chunk may follow its flow into context c only while the flow's chunk
-- is the last one started there.
function last_in_context(c: ctx_t; f: flow_t): boolean;
begin
  if ctx[c].next.valid then return is_flow_scan(ctx[c].next, f); endif;
  return is_flow_scan(ctx[c].current, f);
end;

function flow_held(f: flow_t): boolean;
begin
  return exists s: slot_t do
    slots[s].state = HELD & chunk_flow(slots[s].chunk) = f
  end;
end;

function walk_busy(f: flow_t): boolean;
begin
  return (walk.active & walk.flow = f) | flows[f].walk_pending;
end;

function expected_seq(f: flow_t): pos_t;
var e: pos_t;
begin
  e := flows[f].row_seq;
  if walk.active & walk.flow = f then e := walk.e; endif;
  for c: ctx_t do
    if ctx[c].current.valid & !ctx[c].current.cancelled
       & (ctx[c].current.kind = DIRECT | ctx[c].current.kind = CONT)
       & chunk_flow(ctx[c].current.chunk) = f
       & chunk_end(ctx[c].current.chunk) > e then
      e := chunk_end(ctx[c].current.chunk);
    endif;
    if ctx[c].next.valid & !ctx[c].next.cancelled
       & (ctx[c].next.kind = DIRECT | ctx[c].next.kind = CONT)
       & chunk_flow(ctx[c].next.chunk) = f
       & chunk_end(ctx[c].next.chunk) > e then
      e := chunk_end(ctx[c].next.chunk);
    endif;
  endfor;
  return e;
end;

function passes_done(s: slot_t): 0..CANDIDATES;
var n: 0..CANDIDATES;
begin
  n := 0;
  for k: cand_t do
    if slots[s].done[k] then n := n + 1; endif;
  endfor;
  return n;
end;

-- slot release
-- A slot with passes still running is kept, draining, until the last
-- DONE, because those DONEs write its gap-table row.
procedure free_slot(s: slot_t);
begin
  undefine slots[s];
  slots[s].state := FREE;
end;

procedure release_slot(s: slot_t);
begin
  if passes_done(s) = slots[s].started then
    free_slot(s);
  else
    slots[s].state := DRAINING;
  endif;
end;

-- context records
procedure clear_record(var r: record_t);
begin
  undefine r;
  r.valid := false;
end;

procedure place(c: ctx_t; r: record_t);
begin
  if !ctx[c].credit then error "FIRST sent to a context without its credit"; endif;
  if !ctx[c].current.valid then
    ctx[c].current := r;
    if r.kind = CONT then ctx[c].current.start := ctx[c].last_end; endif;
  elsif !ctx[c].next.valid then
    ctx[c].next := r;
  else
    error "FIRST sent to a context holding two chunks";
  endif;
  ctx[c].credit := false;
end;

-- closing a flow
procedure check_closed(f: flow_t);
begin
  if flows[f].closing & !flow_records(f) then
    flows[f].closing := false;
    flows[f].lost_queued := true;
  endif;
end;

procedure close_flow(f: flow_t);
begin
  flows[f].open := false;
  flows[f].closing := true;
  flows[f].walk_pending := false;
  if walk.active & walk.flow = f then
    undefine walk;
    walk.active := false;
  endif;
  for s: slot_t do
    if slots[s].state = HELD & chunk_flow(slots[s].chunk) = f then
      release_slot(s);
    endif;
  endfor;
  for c: ctx_t do
    if ctx[c].current.valid & chunk_flow(ctx[c].current.chunk) = f then
      ctx[c].current.cancelled := true;
    endif;
    if ctx[c].next.valid & chunk_flow(ctx[c].next.chunk) = f then
      ctx[c].next.cancelled := true;
    endif;
  endfor;
  if ingress.valid & chunk_flow(ingress.chunk) = f then
    undefine ingress;
    ingress.valid := false;
  endif;
  check_closed(f);
end;

-- walk start
procedure start_walk(f: flow_t);
begin
  if walk.active then
    flows[f].walk_pending := true;
  else
    walk.active := true;
    walk.flow := f;
    walk.r := flows[f].row_state;
    walk.e := flows[f].row_seq;
    walk.phase := STEP;
    undefine walk.slot;
    undefine walk.cand;
  endif;
end;

-- egress
procedure queue_commit(f: flow_t; offset: pos_t; inc: inc_t; good: boolean);
var i: 0..COMMIT_DEPTH;
begin
  i := 0;
  while i < COMMIT_DEPTH & commit_queue[i].valid do i := i + 1; endwhile;
  if i = COMMIT_DEPTH then error "commit queue overrun"; endif;
  commit_queue[i].valid := true;
  commit_queue[i].flow := f;
  commit_queue[i].offset := offset;
  commit_queue[i].inc := inc;
  commit_queue[i].good := good;
end;

procedure emit(m: match_record_t);
var f: flow_t;
begin
  f := m.flow;
  if m.inc != flows[f].inc | flows[f].lost_sent then
    error "record of a flow after its lost record";
  endif;
  if !m.good then error "record from a scan that did not start in order"; endif;
  if m.offset + 1 <= flows[f].last_offset then error "records of a flow out of order"; endif;
  flows[f].last_offset := m.offset + 1;
end;

startstate "spec off"
begin
  spec_en := false;
  for c: chunk_t do arrived[c] := false; endfor;
  undefine ingress;
  ingress.valid := false;
  for c: ctx_t do
    clear_record(ctx[c].current);
    clear_record(ctx[c].next);
    ctx[c].credit := true;
    undefine ctx[c].last_end;
  endfor;
  for f: flow_t do
    flows[f].open := true;
    flows[f].closing := false;
    flows[f].row_state := 0;
    flows[f].row_seq := 0;
    flows[f].inc := 0;
    flows[f].walk_pending := false;
    flows[f].lost_queued := false;
    flows[f].lost_sent := false;
    flows[f].last_offset := 0;
  endfor;
  for s: slot_t do free_slot(s); endfor;
  undefine walk;
  walk.active := false;
  undefine pending_match;
  pending_match.valid := false;
  for i: 0..COMMIT_DEPTH-1 do
    undefine commit_queue[i];
    commit_queue[i].valid := false;
  endfor;
  flush_used := false;
end;

startstate "spec on"
begin
  spec_en := true;
  for c: chunk_t do arrived[c] := false; endfor;
  undefine ingress;
  ingress.valid := false;
  for c: ctx_t do
    clear_record(ctx[c].current);
    clear_record(ctx[c].next);
    ctx[c].credit := true;
    undefine ctx[c].last_end;
  endfor;
  for f: flow_t do
    flows[f].open := true;
    flows[f].closing := false;
    flows[f].row_state := 0;
    flows[f].row_seq := 0;
    flows[f].inc := 0;
    flows[f].walk_pending := false;
    flows[f].lost_queued := false;
    flows[f].lost_sent := false;
    flows[f].last_offset := 0;
  endfor;
  for s: slot_t do free_slot(s); endfor;
  undefine walk;
  walk.active := false;
  undefine pending_match;
  pending_match.valid := false;
  for i: 0..COMMIT_DEPTH-1 do
    undefine commit_queue[i];
    commit_queue[i].valid := false;
  endfor;
  flush_used := false;
end;

-- chunk arrival, any order
ruleset c: chunk_t do
  rule "arrive"
    !arrived[c] & !ingress.valid
  ==>
  begin
    arrived[c] := true;
    ingress.valid := true;
    ingress.chunk := c;
    ingress.decision := UNSORTED;
    undefine ingress.target;
    undefine ingress.skip;
  end;
end;

-- sort
-- hit is the candidate whose start equals the in-order state, or
-- CANDIDATES for none, chosen when the chunk is held. The first and the
-- last pass stand for the four.
ruleset hit: 0..CANDIDATES do
  rule "sort"
    ingress.valid & ingress.decision = UNSORTED
    & (hit = 0 | hit = CANDIDATES - 1 | hit = CANDIDATES)
  ==>
  var f: flow_t; q: pos_t; e: pos_t; found: boolean; free: boolean; s: slot_t; target: ctx_t;
  begin
    f := chunk_flow(ingress.chunk);
    q := chunk_seq(ingress.chunk);
    e := expected_seq(f);
    if !flows[f].open then
      undefine ingress;
      ingress.valid := false;
    elsif chunk_end(ingress.chunk) <= e then
      undefine ingress;
      ingress.valid := false;
    elsif q <= e & !walk_busy(f) then
      found := false;
      for c: ctx_t do
        if (ctx[c].current.valid & !ctx[c].current.cancelled
              & (ctx[c].current.kind = DIRECT | ctx[c].current.kind = CONT)
              & chunk_flow(ctx[c].current.chunk) = f)
           | (ctx[c].next.valid & !ctx[c].next.cancelled
              & (ctx[c].next.kind = DIRECT | ctx[c].next.kind = CONT)
              & chunk_flow(ctx[c].next.chunk) = f) then
          if found & target != c then error "flow in flight in two contexts"; endif;
          found := true;
          target := c;
        endif;
      endfor;
      ingress.skip := e;
      if found then
        ingress.decision := TO_CONTEXT;
        ingress.target := target;
      else
        ingress.decision := TO_ANY;
      endif;
    else
      free := false;
      for i: slot_t do
        if !free & slots[i].state = FREE then free := true; s := i; endif;
      endfor;
      if free then
        slots[s].state := HELD;
        slots[s].chunk := ingress.chunk;
        slots[s].inc := flows[f].inc;
        slots[s].hit := hit;
        slots[s].started := 0;
        for k: cand_t do
          slots[s].done[k] := false;
          slots[s].overflow[k] := false;
          slots[s].has_record[k] := false;
        endfor;
        undefine ingress;
        ingress.valid := false;
      else
        undefine ingress;
        ingress.valid := false;
        close_flow(f);
      endif;
    endif;
  end;
end;

-- dispatch a sorted chunk
ruleset c: ctx_t do
  rule "dispatch"
    ingress.valid & ingress.decision != UNSORTED & ctx[c].credit & !ctx[c].next.valid
    & (ingress.decision = TO_ANY
       | (ingress.target = c & last_in_context(c, chunk_flow(ingress.chunk))))
  ==>
  var r: record_t; f: flow_t;
  begin
    f := chunk_flow(ingress.chunk);
    undefine r;
    r.valid := true;
    r.chunk := ingress.chunk;
    r.inc := flows[f].inc;
    r.skip := ingress.skip;
    r.cancelled := false;
    r.matched := false;
    if ingress.decision = TO_CONTEXT then
      r.kind := CONT;
    else
      r.kind := DIRECT;
      r.start := flows[f].row_state;
    endif;
    place(c, r);
    undefine ingress;
    ingress.valid := false;
  end;
end;

-- The flow's chunk ahead has ended with another chunk started behind it
-- in its context, so the waiting chunk is sorted again from the row.
rule "sort again"
  ingress.valid & ingress.decision = TO_CONTEXT
  & !(exists c: ctx_t do
        is_flow_scan(ctx[c].current, chunk_flow(ingress.chunk))
        | is_flow_scan(ctx[c].next, chunk_flow(ingress.chunk)) end)
==>
begin
  ingress.decision := UNSORTED;
  undefine ingress.target;
  undefine ingress.skip;
end;

-- speculative passes
ruleset s: slot_t; c: ctx_t do
  rule "speculate"
    spec_en & slots[s].state = HELD & slots[s].started < CANDIDATES
    & ctx[c].credit & !ctx[c].next.valid
  ==>
  var r: record_t;
  begin
    undefine r;
    r.valid := true;
    r.kind := SPEC;
    r.chunk := slots[s].chunk;
    r.inc := slots[s].inc;
    r.slot := s;
    r.cand := slots[s].started;
    r.start := candidate_start(s, slots[s].started);
    r.skip := chunk_seq(slots[s].chunk);
    r.cancelled := false;
    r.matched := false;
    place(c, r);
    slots[s].started := slots[s].started + 1;
  end;
end;

-- joint transfer
-- A held chunk with no pass started goes down once for the passes of
-- two partitions, which take the same slot number and start together.
-- The two contexts stand for that slot in the two partitions; the other
-- candidates start one at a time.
ruleset s: slot_t; c: ctx_t; d: ctx_t do
  rule "speculate jointly"
    spec_en & slots[s].state = HELD & slots[s].started = 0 & c != d
    & ctx[c].credit & !ctx[c].next.valid
    & ctx[d].credit & !ctx[d].next.valid
  ==>
  var r: record_t;
  begin
    undefine r;
    r.valid := true;
    r.kind := SPEC;
    r.chunk := slots[s].chunk;
    r.inc := slots[s].inc;
    r.slot := s;
    r.skip := chunk_seq(slots[s].chunk);
    r.cancelled := false;
    r.matched := false;
    r.cand := 0;
    r.start := candidate_start(s, 0);
    place(c, r);
    r.cand := 1;
    r.start := candidate_start(s, 1);
    place(d, r);
    slots[s].started := 2;
  end;
end;

-- partition MATCH event
-- The chunk's rows have all been read by its last byte, so the CREDIT is
-- folded into the MATCH event.
ruleset c: ctx_t do
  rule "match"
    ctx[c].current.valid & !ctx[c].current.matched & !ctx[c].next.valid
    & (ctx[c].current.cancelled | ctx[c].current.kind = SPEC | !pending_match.valid)
  ==>
  var r: record_t; s: slot_t;
  begin
    r := ctx[c].current;
    if r.cancelled then
    elsif r.kind = SPEC then
      s := r.slot;
      if slots[s].state = FREE | slots[s].chunk != r.chunk then
        error "MATCH of a pass for a slot that another chunk owns";
      endif;
      slots[s].has_record[r.cand] := true;
    else
      pending_match.valid := true;
      pending_match.flow := chunk_flow(r.chunk);
      pending_match.offset := chunk_end(r.chunk) - 1;
      pending_match.inc := r.inc;
      pending_match.good := r.start = r.skip;
    endif;
    ctx[c].current.matched := true;
    if ctx[c].credit then error "CREDIT for a context whose credit is free"; endif;
    ctx[c].credit := true;
  end;
end;

-- partition DONE event
-- A DONE is taken from the upstream bus only once the MATCH events ahead
-- of it have left the arbiter. Otherwise a merge commit or a lost record
-- that the DONE sets off overtakes them at the egress.
ruleset c: ctx_t; ovf: boolean do
  rule "done"
    ctx[c].current.valid & ctx[c].current.matched & !pending_match.valid
    & (!ovf | (ctx[c].current.kind = SPEC & slots[ctx[c].current.slot].hit = ctx[c].current.cand))
  ==>
  var r: record_t; f: flow_t; e: pos_t; s: slot_t;
  begin
    r := ctx[c].current;
    f := chunk_flow(r.chunk);
    e := scan_end(r.start, r.skip, r.chunk);

    -- retire current, promote next
    ctx[c].current := ctx[c].next;
    clear_record(ctx[c].next);
    ctx[c].last_end := e;
    if ctx[c].current.valid & ctx[c].current.kind = CONT then
      ctx[c].current.start := e;
    endif;

    switch r.kind
    case DIRECT, CONT:
      if !r.cancelled then
        if !flows[f].open | flows[f].inc != r.inc then
          error "write-back to a closed or reopened flow";
        endif;
        if e != chunk_end(r.chunk) then error "committed state differs from the in-order scan"; endif;
        flows[f].row_state := e;
        flows[f].row_seq := chunk_end(r.chunk);
        if flow_held(f) & !flow_in_flight(f) then
          start_walk(f);
        endif;
      endif;

    case SPEC:
      s := r.slot;
      if slots[s].state = FREE | slots[s].chunk != r.chunk then
        error "DONE of a pass for a slot that another chunk owns";
      endif;
      if !r.matched then error "DONE of a pass before its MATCH"; endif;
      slots[s].done[r.cand] := true;
      slots[s].end_state[r.cand] := e;
      slots[s].overflow[r.cand] := ovf;
      if slots[s].state = DRAINING & passes_done(s) = slots[s].started then
        free_slot(s);
      endif;

    case RESCAN:
      if !r.cancelled then
        if !walk.active | walk.phase != WAIT_RESCAN | walk.flow != f then
          error "rescan DONE with no walk waiting for it";
        endif;
        walk.r := e;
        walk.phase := STEP;
      endif;
    endswitch;

    if r.cancelled then check_closed(f); endif;
  end;
end;

-- walk engine
rule "walk start"
  !walk.active & exists f: flow_t do flows[f].walk_pending end
==>
begin
  for f: flow_t do
    if !walk.active & flows[f].walk_pending then
      flows[f].walk_pending := false;
      start_walk(f);
    endif;
  endfor;
end;

-- Stale slots go first, then one slot covering E. With two slots at E the
-- choice is free, so both orders are explored.
ruleset s: slot_t; c: ctx_t do
  rule "walk step"
    walk.active & walk.phase = STEP
  ==>
  var f: flow_t; e: pos_t; k: 0..CANDIDATES; covering: boolean; r: record_t;
  begin
    f := walk.flow;
    e := walk.e;
    for i: slot_t do
      if slots[i].state = HELD & chunk_flow(slots[i].chunk) = f & chunk_end(slots[i].chunk) <= e then
        release_slot(i);
      endif;
    endfor;

    covering := exists i: slot_t do
      slots[i].state = HELD & chunk_flow(slots[i].chunk) = f
      & chunk_seq(slots[i].chunk) <= e & e < chunk_end(slots[i].chunk)
    end;

    if !covering then
      if walk.r != e then error "walk ends with a state that differs from the in-order scan"; endif;
      flows[f].row_state := walk.r;
      flows[f].row_seq := e;
      undefine walk;
      walk.active := false;
    elsif slots[s].state = HELD & chunk_flow(slots[s].chunk) = f
          & chunk_seq(slots[s].chunk) <= e & e < chunk_end(slots[s].chunk) then
      k := CANDIDATES;
      if chunk_seq(slots[s].chunk) = e & slots[s].started = CANDIDATES then
        for j: cand_t do
          if k = CANDIDATES & candidate_start(s, j) = walk.r then k := j; endif;
        endfor;
      endif;
      if k != CANDIDATES then
        walk.phase := WAIT_DONE;
        walk.slot := s;
        walk.cand := k;
      elsif ctx[c].credit & !ctx[c].next.valid then
        undefine r;
        r.valid := true;
        r.kind := RESCAN;
        r.chunk := slots[s].chunk;
        r.inc := slots[s].inc;
        r.start := walk.r;
        r.skip := e;
        r.slot := s;
        r.cancelled := false;
        r.matched := false;
        place(c, r);
        walk.e := chunk_end(slots[s].chunk);
        walk.phase := WAIT_RESCAN;
        release_slot(s);
      endif;
    endif;
  end;
end;

ruleset c: ctx_t do
  rule "walk merge"
    walk.active & walk.phase = WAIT_DONE & slots[walk.slot].done[walk.cand]
  ==>
  var s: slot_t; k: cand_t; f: flow_t; r: record_t;
  begin
    s := walk.slot;
    k := walk.cand;
    f := walk.flow;
    if slots[s].state != HELD | chunk_flow(slots[s].chunk) != f then
      error "merge of a slot that its chunk no longer owns";
    endif;
    if !slots[s].overflow[k] then
      if !slots[s].has_record[k] then error "commit of a candidate with no records"; endif;
      queue_commit(f, chunk_end(slots[s].chunk) - 1, slots[s].inc, candidate_start(s, k) = chunk_seq(slots[s].chunk));
      walk.r := slots[s].end_state[k];
      walk.e := chunk_end(slots[s].chunk);
      walk.phase := STEP;
      undefine walk.slot;
      undefine walk.cand;
      release_slot(s);
    elsif ctx[c].credit & !ctx[c].next.valid then
      undefine r;
      r.valid := true;
      r.kind := RESCAN;
      r.chunk := slots[s].chunk;
      r.inc := slots[s].inc;
      r.start := walk.r;
      r.skip := walk.e;
      r.slot := s;
      r.cancelled := false;
      r.matched := false;
      place(c, r);
      walk.e := chunk_end(slots[s].chunk);
      walk.phase := WAIT_RESCAN;
      undefine walk.slot;
      undefine walk.cand;
      release_slot(s);
    endif;
  end;
end;

-- age-out, flush and reopen
ruleset f: flow_t do
  rule "age out"
    flows[f].open & flow_held(f)
  ==>
  begin
    close_flow(f);
  end;

  rule "flush"
    flows[f].open & !flush_used
  ==>
  begin
    flush_used := true;
    close_flow(f);
  end;

  rule "reopen"
    !flows[f].open & !flows[f].closing & !flows[f].lost_queued & flows[f].inc = 0
  ==>
  begin
    flows[f].open := true;
    flows[f].inc := 1;
    flows[f].row_state := flows[f].row_seq;
    flows[f].lost_sent := false;
    flows[f].last_offset := 0;
  end;
end;

-- egress arbiter, committed records, then lost records, then MATCH events
rule "egress committed"
  commit_queue[0].valid
==>
begin
  emit(commit_queue[0]);
  for i: 0..COMMIT_DEPTH-2 do commit_queue[i] := commit_queue[i+1]; endfor;
  undefine commit_queue[COMMIT_DEPTH-1];
  commit_queue[COMMIT_DEPTH-1].valid := false;
end;

ruleset f: flow_t do
  rule "egress lost"
    !commit_queue[0].valid & flows[f].lost_queued
  ==>
  begin
    -- The lost record carries the row's sequence, the first byte not
    -- committed. MATCH events of a chunk cancelled mid-scan may already
    -- have gone out at or past it, so no offset order is checked here.
    flows[f].lost_queued := false;
    flows[f].lost_sent := true;
  end;
end;

rule "egress match"
  !commit_queue[0].valid & !(exists f: flow_t do flows[f].lost_queued end) & pending_match.valid
==>
begin
  emit(pending_match);
  undefine pending_match;
  pending_match.valid := false;
end;

-- checks
function quiet(): boolean;
begin
  return (forall c: chunk_t do arrived[c] end)
    & !ingress.valid & !walk.active & !pending_match.valid & !commit_queue[0].valid
    & (forall c: ctx_t do !ctx[c].current.valid end)
    & (forall f: flow_t do !flows[f].walk_pending & !flows[f].closing & !flows[f].lost_queued end);
end;

invariant "slot owned by one chunk"
  forall c: ctx_t do
    (ctx[c].current.valid & ctx[c].current.kind = SPEC
       -> slots[ctx[c].current.slot].state != FREE & slots[ctx[c].current.slot].chunk = ctx[c].current.chunk)
  & (ctx[c].next.valid & ctx[c].next.kind = SPEC
       -> slots[ctx[c].next.slot].state != FREE & slots[ctx[c].next.slot].chunk = ctx[c].next.chunk)
  end;

invariant "held chunk not stranded"
  forall s: slot_t do
    (slots[s].state = HELD & flows[chunk_flow(slots[s].chunk)].open
       & chunk_seq(slots[s].chunk) <= flows[chunk_flow(slots[s].chunk)].row_seq)
    -> (flow_in_flight(chunk_flow(slots[s].chunk)) | walk_busy(chunk_flow(slots[s].chunk))
        | (ingress.valid & chunk_flow(ingress.chunk) = chunk_flow(slots[s].chunk)))
  end;

invariant "open flow scanned to its end when quiet"
  quiet() -> forall f: flow_t do
    (flows[f].open & flows[f].inc = 0) -> (flows[f].row_state = flows[f].row_seq & flows[f].row_seq = 3)
  end;

-- Start over once everything has drained, so that a state with no
-- progress left shows up as a deadlock.
rule "restart"
  quiet()
==>
begin
  for c: chunk_t do arrived[c] := false; endfor;
  for f: flow_t do
    flows[f].open := true;
    flows[f].closing := false;
    flows[f].row_state := 0;
    flows[f].row_seq := 0;
    flows[f].inc := 0;
    flows[f].walk_pending := false;
    flows[f].lost_queued := false;
    flows[f].lost_sent := false;
    flows[f].last_offset := 0;
  endfor;
  for s: slot_t do free_slot(s); endfor;
  for c: ctx_t do undefine ctx[c].last_end; endfor;
  flush_used := false;
end;
