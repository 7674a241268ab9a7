-- Dispatcher flow-table pipeline of the rxe_cluster top, one cycle a step

const
  CHUNKS: 4;
  CONTEXTS: 2;
  SLOTS: 2;
  MAX_BEATS: 3;
  QUEUE_DEPTH: 4;
  AHB_ACCESSES: 1;
  BAD: 7;

type
  chunk_t: 0..CHUNKS-1;
  ctx_t: 0..CONTEXTS-1;
  pos_t: 0..7;
  beats_t: 0..MAX_BEATS;

  where_t: enum { WAITING, INGRESS, SORTING, IN_FLIGHT, HELD, RESCAN, FINISHED, DROPPED };
  kind_t: enum { DIRECT, CONT, RESCAN_PASS };
  write_kind_t: enum { WRITE_BACK, WALK_END, CLOSURE };

  -- what the sort stages know of the flow
  view_t: record
    open: boolean;
    row_state: pos_t;
    row_seq: pos_t;
    in_flight: boolean;
    flight_ctx: ctx_t;
    flight_end: pos_t;
    walk_busy: boolean;
    walk_e: pos_t;
  end;

  stage_t: record
    valid: boolean;
    chunk: chunk_t;
    view: view_t;
  end;

  write_t: record
    kind: write_kind_t;
    open: boolean;
    state: pos_t;
    seq: pos_t;
  end;

  chunk_entry_t: record
    where: where_t;
    beats: beats_t;
    kind: kind_t;
    ctx: ctx_t;
    start: pos_t;
    cancelled: boolean;
  end;

var
  chunks: array [chunk_t] of chunk_entry_t;

  -- ingress register
  ingress_valid: boolean;
  ingress_chunk: chunk_t;
  ingress_left: beats_t;
  ingress_first: boolean;

  -- sort stages, the lookup itself is S0
  s1: stage_t;
  s2: stage_t;

  -- flow-table row of the flow and its write queue
  table_open: boolean;
  table_state: pos_t;
  table_seq: pos_t;
  queue: array [0..QUEUE_DEPTH-1] of write_t;
  queue_count: 0..QUEUE_DEPTH;
  ahb_pending: boolean;
  ahb_used: 0..AHB_ACCESSES;

  -- context records, oldest first
  ctx_count: array [ctx_t] of 0..CHUNKS;
  ctx_order: array [ctx_t] of array [chunk_t] of chunk_t;
  ctx_last_end: array [ctx_t] of pos_t;

  -- walk engine
  walk_active: boolean;
  walk_pending: boolean;
  walk_waiting: boolean;
  walk_r: pos_t;
  walk_e: pos_t;

  flush_used: boolean;
  long_chunks_only: boolean;
  long_lookup_waited: boolean;

-- chunk c covers [c, c+1)
function chunk_end(c: chunk_t): pos_t;
begin
  return c + 1;
end;

-- newest row value, with writes still queued for the port
function newest_open(): boolean;
begin
  if queue_count > 0 then return queue[queue_count-1].open; endif;
  return table_open;
end;

function newest_state(): pos_t;
begin
  if queue_count > 0 then return queue[queue_count-1].state; endif;
  return table_state;
end;

function newest_seq(): pos_t;
begin
  if queue_count > 0 then return queue[queue_count-1].seq; endif;
  return table_seq;
end;

-- the flow's latest direct or continued chunk in a context
function flight_chunk_exists(): boolean;
begin
  return exists c: chunk_t do
    chunks[c].where = IN_FLIGHT & chunks[c].kind != RESCAN_PASS & !chunks[c].cancelled
  end;
end;

function flight_chunk(): chunk_t;
var best: chunk_t;
begin
  undefine best;
  for c: chunk_t do
    if chunks[c].where = IN_FLIGHT & chunks[c].kind != RESCAN_PASS & !chunks[c].cancelled then
      if isundefined(best) then
        best := c;
      elsif chunk_end(c) > chunk_end(best) then
        best := c;
      endif;
    endif;
  endfor;
  return best;
end;

-- the view that a sort taking effect now must see
procedure current_view(var v: view_t);
var c: chunk_t;
begin
  undefine v;
  v.open := newest_open();
  v.row_state := newest_state();
  v.row_seq := newest_seq();
  v.in_flight := flight_chunk_exists();
  if v.in_flight then
    c := flight_chunk();
    v.flight_ctx := chunks[c].ctx;
    v.flight_end := chunk_end(c);
  endif;
  v.walk_busy := walk_active | walk_pending;
  if walk_active then v.walk_e := walk_e; endif;
end;

-- a view as the lookup gives it, the macro's row overlaid by the newest
-- write of the flow still queued
procedure lookup_view(var v: view_t);
var c: chunk_t;
begin
  undefine v;
  v.open := newest_open();
  v.row_state := newest_state();
  v.row_seq := newest_seq();
  v.in_flight := flight_chunk_exists();
  if v.in_flight then
    c := flight_chunk();
    v.flight_ctx := chunks[c].ctx;
    v.flight_end := chunk_end(c);
  endif;
  v.walk_busy := walk_active | walk_pending;
  if walk_active then v.walk_e := walk_e; endif;
end;

function expected(v: view_t): pos_t;
begin
  if v.in_flight then return v.flight_end; endif;
  if v.walk_busy & !isundefined(v.walk_e) then return v.walk_e; endif;
  return v.row_seq;
end;

function same_view(a: view_t; b: view_t): boolean;
begin
  if a.open != b.open then return false; endif;
  if !a.open then return true; endif;
  if a.in_flight != b.in_flight | a.walk_busy != b.walk_busy then return false; endif;

  -- While a walk runs every chunk is held, and one held behind an older E
  -- is released by the walk as stale, so E is not compared then.
  if (a.in_flight | !a.walk_busy) & expected(a) != expected(b) then return false; endif;
  if a.in_flight & a.flight_ctx != b.flight_ctx then return false; endif;
  if !a.in_flight & !a.walk_busy & a.row_state != b.row_state then return false; endif;
  return true;
end;

-- A write to a row with a write still queued replaces that entry, so a
-- DONE whose walk ends at once costs one port cycle. The model has one
-- flow, so every queued write is to its row.
procedure push_write(kind: write_kind_t; open: boolean; state: pos_t; seq: pos_t);
begin
  if queue_count = 0 then queue_count := 1; endif;
  queue[queue_count-1].kind := kind;
  queue[queue_count-1].open := open;
  queue[queue_count-1].state := state;
  queue[queue_count-1].seq := seq;
end;

procedure add_record(c: chunk_t; x: ctx_t);
begin
  ctx_order[x][ctx_count[x]] := c;
  ctx_count[x] := ctx_count[x] + 1;
  chunks[c].ctx := x;
end;

function held_exists(): boolean;
begin
  return exists c: chunk_t do chunks[c].where = HELD end;
end;

function free_slots(): 0..SLOTS;
var n: 0..CHUNKS;
begin
  n := 0;
  for c: chunk_t do
    if chunks[c].where = HELD then n := n + 1; endif;
  endfor;
  return SLOTS - n;
end;

-- closing the flow
procedure close_flow();
begin
  push_write(CLOSURE, false, newest_state(), newest_seq());
  for h: chunk_t do
    if chunks[h].where = HELD then chunks[h].where := DROPPED; endif;
    if chunks[h].where = IN_FLIGHT | chunks[h].where = RESCAN then chunks[h].cancelled := true; endif;
  endfor;
  walk_active := false;
  walk_pending := false;
  walk_waiting := false;
  undefine walk_r;
  undefine walk_e;
end;

-- forwarding into the sort stages
-- Results of a first beat in S2 go to S1 and S0. Write-backs, walk ends
-- and closures go to S0, S1 and S2.
procedure forward_decision(v: view_t; var fresh: stage_t);
begin
  if s1.valid then s1.view := v; endif;
  if fresh.valid then fresh.view := v; endif;
end;

-- The lookup of the same cycle read the macro before the queued write
-- lands, so it takes the forwarded row as well.
procedure forward_write(v: view_t; var fresh: stage_t);
begin
  if fresh.valid then fresh.view := v; endif;
  if s1.valid then s1.view := v; endif;
  if s2.valid then s2.view := v; endif;
end;

startstate
begin
  for c: chunk_t do
    undefine chunks[c];
    chunks[c].where := WAITING;
  endfor;
  ingress_valid := false;
  undefine ingress_chunk;
  ingress_left := 0;
  ingress_first := false;
  undefine s1; s1.valid := false;
  undefine s2; s2.valid := false;
  table_open := true;
  table_state := 0;
  table_seq := 0;
  undefine queue;
  queue_count := 0;
  ahb_pending := false;
  ahb_used := 0;
  for x: ctx_t do
    ctx_count[x] := 0;
    undefine ctx_order[x];
    undefine ctx_last_end[x];
  endfor;
  walk_active := false;
  walk_pending := false;
  walk_waiting := false;
  undefine walk_r;
  undefine walk_e;
  flush_used := false;
  long_chunks_only := true;
  long_lookup_waited := false;
end;

-- one core cycle
-- arrival: chunk to offer (CHUNKS for none) and its beats; finish: the
-- context whose chunk sends DONE (CONTEXTS for none); at most one DONE a
-- cycle, as the two contexts share a partition's upstream bus.
ruleset arrival: 0..CHUNKS; beats: 1..MAX_BEATS; finish: 0..CONTEXTS; flush: boolean; ahb: boolean do
  rule "cycle"
    (arrival = CHUNKS | (!ingress_valid & chunks[arrival].where = WAITING))
    & (arrival != CHUNKS | beats = 1)
    & (finish = CONTEXTS | (ctx_count[finish] > 0
         & !(ingress_valid & ingress_chunk = ctx_order[finish][0])))
    & (!flush | (!flush_used & table_open))
    & (!ahb | (!ahb_pending & ahb_used < AHB_ACCESSES))
  ==>
  var v: view_t; c: chunk_t; e: pos_t; q: pos_t; x: ctx_t; took_port: boolean; write_port: boolean;
      first_beat: boolean;
      end_state: pos_t; fresh: stage_t;
  begin
    -- flow-table port, granted on the requests standing at the clock edge
    -- Queued writes take the port ahead of a lookup only when two are
    -- waiting, and otherwise use the cycles without one.
    first_beat := (ingress_valid & ingress_first) | arrival != CHUNKS;
    write_port := queue_count > 0
      & (!first_beat | queue_count >= 2);
    took_port := write_port | ahb_pending;

    -- port write of this cycle, from the queue as it stood at the edge
    if write_port then
      table_open := queue[0].open;
      table_state := queue[0].state;
      table_seq := queue[0].seq;
      for i: 0..QUEUE_DEPTH-2 do
        if i + 1 < queue_count then queue[i] := queue[i+1]; else undefine queue[i]; endif;
      endfor;
      undefine queue[QUEUE_DEPTH-1];
      queue_count := queue_count - 1;
    elsif ahb_pending then
      ahb_pending := false;
    endif;

    -- lookup of a first beat, S0
    undefine fresh;
    fresh.valid := false;
    if ingress_valid & ingress_first & write_port & long_chunks_only & ahb_used = 0 & !flush_used then
      long_lookup_waited := true;
    endif;
    if ingress_valid & ingress_first & !took_port then
      fresh.valid := true;
      fresh.chunk := ingress_chunk;
      lookup_view(fresh.view);
    endif;

    -- new chunk at the ingress register
    if arrival != CHUNKS then
      ingress_valid := true;
      ingress_chunk := arrival;
      ingress_left := beats;
      ingress_first := true;
      chunks[arrival].where := INGRESS;
      if !took_port then
        fresh.valid := true;
        fresh.chunk := arrival;
        lookup_view(fresh.view);
      elsif write_port & long_chunks_only & beats = MAX_BEATS & ahb_used = 0 & !flush_used then
        long_lookup_waited := true;
      endif;
      chunks[arrival].beats := beats;
      if beats < MAX_BEATS then long_chunks_only := false; endif;
    endif;
    if ahb then
      ahb_pending := true;
      ahb_used := ahb_used + 1;
    endif;

    -- DONE event
    if finish != CONTEXTS then
      x := finish;
      c := ctx_order[x][0];
      for i: 0..CHUNKS-2 do
        if i + 1 < ctx_count[x] then
          ctx_order[x][i] := ctx_order[x][i+1];
        else
          undefine ctx_order[x][i];
        endif;
      endfor;
      undefine ctx_order[x][CHUNKS-1];
      ctx_count[x] := ctx_count[x] - 1;
      if chunks[c].where != IN_FLIGHT & chunks[c].where != RESCAN then
        error "DONE of a context with no chunk in flight";
      endif;
      if chunks[c].where = IN_FLIGHT & chunks[c].kind = CONT then
        chunks[c].start := ctx_last_end[x];
      endif;
      if chunks[c].start = c then end_state := chunk_end(c); else end_state := BAD; endif;
      ctx_last_end[x] := end_state;
      chunks[c].where := FINISHED;
      if !chunks[c].cancelled then
        if chunks[c].kind = RESCAN_PASS then
          if !walk_active | !walk_waiting then error "rescan DONE with no walk waiting"; endif;
          walk_r := end_state;
          walk_waiting := false;
        else
          if end_state != chunk_end(c) then error "write-back differs from the in-order scan"; endif;
          push_write(WRITE_BACK, true, end_state, chunk_end(c));
          if held_exists() & !flight_chunk_exists() then
            if walk_active then
              walk_pending := true;
            else
              walk_active := true;
              walk_waiting := false;
              walk_r := end_state;
              walk_e := chunk_end(c);
            endif;
          endif;
          current_view(v);
          forward_write(v, fresh);
        endif;
      endif;
    endif;

    -- walk step
    if walk_active & !walk_waiting then
      for h: chunk_t do
        if chunks[h].where = HELD & chunk_end(h) <= walk_e then
          chunks[h].where := DROPPED;
        endif;
      endfor;
      if exists h: chunk_t do chunks[h].where = HELD & h <= walk_e & walk_e < chunk_end(h) end then
        for h: chunk_t do
          if !walk_waiting & chunks[h].where = HELD & h <= walk_e & walk_e < chunk_end(h) then
            chunks[h].where := RESCAN;
            chunks[h].kind := RESCAN_PASS;
            chunks[h].cancelled := false;
            chunks[h].start := walk_r;
            if ctx_count[0] <= ctx_count[1] then add_record(h, 0); else add_record(h, 1); endif;
            walk_e := chunk_end(h);
            walk_waiting := true;
          endif;
        endfor;
      else
        if walk_r != walk_e then error "walk ends with a state that differs from the in-order scan"; endif;
        push_write(WALK_END, true, walk_r, walk_e);
        walk_active := false;
        undefine walk_r;
        undefine walk_e;
        if walk_pending then
          walk_pending := false;
          walk_active := true;
          walk_r := newest_state();
          walk_e := newest_seq();
        endif;
        current_view(v);
        forward_write(v, fresh);
      endif;
    endif;

    -- flush from software
    if flush then
      flush_used := true;
      close_flow();
      current_view(v);
      forward_write(v, fresh);
    endif;

    -- decision in S2
    if s2.valid then
      c := s2.chunk;
      current_view(v);
      if !same_view(s2.view, v) then error "sort decision from a stale view"; endif;
      v := s2.view;
      e := expected(v);
      q := c;
      if !v.open then
        chunks[c].where := DROPPED;
      elsif chunk_end(c) <= e then
        chunks[c].where := DROPPED;
      elsif q <= e & !v.walk_busy then
        chunks[c].where := IN_FLIGHT;
        chunks[c].cancelled := false;
        if v.in_flight then
          chunks[c].kind := CONT;
          undefine chunks[c].start;
          add_record(c, v.flight_ctx);
        else
          chunks[c].kind := DIRECT;
          chunks[c].start := v.row_state;
          if ctx_count[0] <= ctx_count[1] then add_record(c, 0); else add_record(c, 1); endif;
        endif;
      elsif free_slots() > 0 then
        chunks[c].where := HELD;
      else
        chunks[c].where := DROPPED;
        close_flow();
      endif;
      current_view(v);
      forward_decision(v, fresh);
    endif;

    -- ingress beat, a first beat only with its lookup
    if ingress_valid then
      if fresh.valid then
        ingress_first := false;
        ingress_left := ingress_left - 1;
        chunks[ingress_chunk].where := SORTING;
      elsif !ingress_first then
        ingress_left := ingress_left - 1;
      endif;
    endif;

    -- stages advance
    s2 := s1;
    s1 := fresh;
    if ingress_valid & !ingress_first & ingress_left = 0 then
      ingress_valid := false;
      undefine ingress_chunk;
      ingress_left := 0;
    endif;
  end;
end;

-- checks
invariant "lookup never waits with chunks of 24 bytes or more"
  !long_lookup_waited;

invariant "held chunk not stranded"
  forall c: chunk_t do
    (chunks[c].where = HELD & table_open & c <= newest_seq())
    -> (walk_active | walk_pending | flight_chunk_exists()
        | exists h: chunk_t do chunks[h].where = SORTING | chunks[h].where = INGRESS end)
  end;

liveness "every chunk resolved"
  forall c: chunk_t do chunks[c].where = FINISHED | chunks[c].where = DROPPED end;
