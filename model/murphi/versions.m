-- dictionary versions, slot binding and in-order release, one step per message

const
  VARIANT: 0;
  IDS: 2;
  BATCHES: 2;
  CAPACITY: 2;
  DEPTH: 3;
  GENERATIONS: 3;

  -- protocol variants, all but FIXED are known to be wrong
  FIXED: 0;
  NO_COUNT_CHECK: 1;
  ENGINE_RELEASE: 2;
  REJECT_WITHOUT_DONE: 3;
  REJECT_KEEPS_VALID: 4;
  OVERFLOW_DISCARDS: 5;

type
  id_t: 0..IDS-1;
  slot_t: 0..1;
  handle_t: 0..BATCHES-1;
  count_t: 0..BATCHES;
  entries_t: 0..CAPACITY;
  generation_t: 0..GENERATIONS-1;
  depth_t: 0..DEPTH;
  position_t: 0..DEPTH-1;
  kind_t: enum { RECORD_BATCH, REPLACEMENT, DELTA };
  verdict_t: enum { ACCEPTED, WALK_ERROR, OVERFLOW, INVALID };
  stage_t: enum { FREE, BOUND, ALLOCATED, EVENTED, RELEASED };
  phase_t: enum { SEND_BEGIN, SEND_LINE, SEND_END, WAIT_DONE, DONE };
  command_t: enum { DICT_BEGIN, DICT_LINE, DICT_END };

  version_t: record
    readable: boolean;
    open: boolean;
    generation: generation_t;
    entries: entries_t;
  end;

  reference_t: record
    valid: boolean;
    generation: generation_t;
    entries: entries_t;
  end;

  batch_t: record
    stage: stage_t;
    slots: array [id_t] of slot_t;
    expected: array [id_t] of reference_t;
    valid: array [id_t] of boolean;
  end;

  message_t: record
    kind: kind_t;
    id: id_t;
    slot: slot_t;
    walk_error: boolean;
    generation: generation_t;
    handle: handle_t;
    blockers: array [handle_t] of boolean;
    phase: phase_t;
    verdict: verdict_t;
  end;

  header_t: record
    kind: kind_t;
    id: id_t;
    walk_error: boolean;
  end;

  store_input_t: record
    command: command_t;
    id: id_t;
    slot: slot_t;
    delta: boolean;
    walk_error: boolean;
    generation: generation_t;
    blockers: array [handle_t] of boolean;
  end;

  event_t: record
    kind: kind_t;
    id: id_t;
    rejected: boolean;
    handle: handle_t;
  end;

var
  -- walker
  walker_busy: boolean;
  walker_header: header_t;
  alloc_pending: boolean;
  alloc_handle: handle_t;
  next_handle: handle_t;

  -- stream reference, in stream order
  reference: array [id_t] of reference_t;

  -- slot table
  current: array [id_t] of slot_t;
  count: array [id_t] of array [slot_t] of count_t;
  total: count_t;
  released: array [id_t] of array [slot_t] of boolean;

  -- record batches by handle
  batch: array [handle_t] of batch_t;

  -- scatter, messages in stream order
  queue: array [position_t] of message_t;
  queue_length: depth_t;

  -- dictionary store
  store_input_full: boolean;
  store_input: store_input_t;
  store_active: boolean;
  store_current: store_input_t;
  store_verdict: verdict_t;
  version: array [id_t] of array [slot_t] of version_t;
  done_full: boolean;
  done_verdict: verdict_t;

  -- sequencer
  event_full: boolean;
  event: event_t;
  sequencer_valid: array [id_t] of boolean;
  event_pointer: handle_t;
  release_pointer: handle_t;
  finish_pointer: handle_t;
  finish_full: boolean;
  finish_slots: array [id_t] of slot_t;

  -- query engine
  newest_slot: array [id_t] of slot_t;

function other(s: slot_t): slot_t;
begin
  return 1 - s;
end;

function sending(f: phase_t): boolean;
begin
  return f = SEND_BEGIN | f = SEND_LINE | f = SEND_END;
end;

function next(h: handle_t): handle_t;
begin
  return (h + 1) % BATCHES;
end;

-- a replacement is blocked by the unfinished batches ahead of it that name its slot
function blocked(c: store_input_t): boolean;
begin
  return exists h: handle_t do c.blockers[h] end;
end;

function unfinished_naming(i: id_t; s: slot_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for h: handle_t do
    if batch[h].stage != FREE & batch[h].slots[i] = s then
      n := n + 1;
    end;
  end;
  if finish_full & finish_slots[i] = s then
    n := n + 1;
  end;
  return n;
end;

function bind_ready(k: kind_t; i: id_t): boolean;
begin
  if k = RECORD_BATCH then
    return total < BATCHES;
  elsif k = REPLACEMENT then
    if VARIANT = NO_COUNT_CHECK then
      return true;
    elsif VARIANT = ENGINE_RELEASE then
      return released[i][other(current[i])];
    else
      return count[i][other(current[i])] = 0;
    end;
  else
    return true;
  end;
end;

procedure pop_queue();
begin
  for p: position_t do
    if p + 1 < queue_length then
      queue[p] := queue[p + 1];
    end;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
end;

procedure discard_version(i: id_t; s: slot_t);
begin
  version[i][s].readable := false;
  version[i][s].open := false;
  version[i][s].entries := 0;
  undefine version[i][s].generation;
end;

startstate "reset"
begin
  walker_busy := false;
  undefine walker_header;
  alloc_pending := false;
  undefine alloc_handle;
  next_handle := 0;
  for i: id_t do
    reference[i].valid := false;
    reference[i].generation := 0;
    reference[i].entries := 0;
    current[i] := 0;
    for s: slot_t do
      count[i][s] := 0;
      discard_version(i, s);
    end;
    released[i][0] := false;
    released[i][1] := true;
    sequencer_valid[i] := false;
    newest_slot[i] := 0;
  end;
  total := 0;
  for h: handle_t do
    batch[h].stage := FREE;
    undefine batch[h].slots;
    undefine batch[h].expected;
    undefine batch[h].valid;
  end;
  undefine queue;
  queue_length := 0;
  store_input_full := false;
  undefine store_input;
  store_active := false;
  undefine store_current;
  undefine store_verdict;
  done_full := false;
  undefine done_verdict;
  event_full := false;
  undefine event;
  event_pointer := 0;
  release_pointer := 0;
  finish_pointer := 0;
  finish_full := false;
  undefine finish_slots;
end;

-- walker

ruleset k: kind_t; i: id_t; e: boolean do
  rule "walker reads a header"
    !walker_busy & !alloc_pending & (k = RECORD_BATCH -> (i = 0 & !e))
  ==>
  begin
    walker_busy := true;
    walker_header.kind := k;
    walker_header.id := i;
    walker_header.walk_error := e;
  end;
end;

rule "slot table binds the header"
  walker_busy & queue_length < DEPTH & bind_ready(walker_header.kind, walker_header.id)
==>
var
  k: kind_t;
  i: id_t;
  m: message_t;
begin
  k := walker_header.kind;
  i := walker_header.id;
  undefine m;
  m.kind := k;
  m.id := i;
  m.walk_error := walker_header.walk_error;

  if k = RECORD_BATCH then
    assert batch[next_handle].stage = FREE "record batch handle still in use";
    batch[next_handle].stage := BOUND;
    for j: id_t do
      batch[next_handle].slots[j] := current[j];
      batch[next_handle].expected[j].valid := reference[j].valid;
      if reference[j].valid then
        batch[next_handle].expected[j].generation := reference[j].generation;
        batch[next_handle].expected[j].entries := reference[j].entries;
      end;
      count[j][current[j]] := count[j][current[j]] + 1;
    end;
    total := total + 1;
    m.handle := next_handle;
    alloc_pending := true;
    alloc_handle := next_handle;
    next_handle := next(next_handle);
  else
    if k = REPLACEMENT then
      for h: handle_t do
        m.blockers[h] := batch[h].stage != FREE & batch[h].slots[i] = other(current[i]);
      end;
      current[i] := other(current[i]);
      released[i][current[i]] := false;
      reference[i].generation := (reference[i].generation + 1) % GENERATIONS;
      reference[i].valid := !m.walk_error;
      reference[i].entries := (m.walk_error ? 0 : 1);
    else
      if m.walk_error | !reference[i].valid | reference[i].entries = CAPACITY then
        reference[i].valid := false;
        reference[i].entries := 0;
      else
        reference[i].entries := reference[i].entries + 1;
      end;
    end;
    m.slot := current[i];
    m.generation := reference[i].generation;
    m.phase := SEND_BEGIN;
  end;

  queue[queue_length] := m;
  queue_length := queue_length + 1;
  walker_busy := false;
  undefine walker_header;
end;

rule "walker sends the batch allocation"
  alloc_pending
==>
begin
  assert batch[alloc_handle].stage = BOUND "allocation of a batch that is not bound";
  batch[alloc_handle].stage := ALLOCATED;
  alloc_pending := false;
  undefine alloc_handle;
end;

-- scatter to store, one dictionary batch at a time in stream order

ruleset p: position_t do
  rule "scatter sends a dictionary command"
    p < queue_length & queue[p].kind != RECORD_BATCH & sending(queue[p].phase) &
    !store_input_full &
    (forall q: position_t do
      q < p -> (queue[q].kind = RECORD_BATCH | !sending(queue[q].phase))
    end)
  ==>
  begin
    store_input.id := queue[p].id;
    store_input.slot := queue[p].slot;
    store_input.delta := queue[p].kind = DELTA;
    store_input.walk_error := queue[p].walk_error;
    store_input.generation := queue[p].generation;
    if queue[p].kind = REPLACEMENT then
      store_input.blockers := queue[p].blockers;
    end;
    if queue[p].phase = SEND_BEGIN then
      store_input.command := DICT_BEGIN;
      queue[p].phase := (queue[p].walk_error ? SEND_END : SEND_LINE);
    elsif queue[p].phase = SEND_LINE then
      store_input.command := DICT_LINE;
      queue[p].phase := SEND_END;
    else
      store_input.command := DICT_END;
      queue[p].phase := WAIT_DONE;
    end;
    store_input_full := true;
  end;
end;

rule "store takes a command"
  store_input_full & !(store_input.command = DICT_END & done_full)
==>
var
  i: id_t;
  s: slot_t;
begin
  i := store_input.id;
  s := store_input.slot;

  switch store_input.command
  case DICT_BEGIN:
    if store_active then
      error "DICT_BEGIN while a dictionary batch is open";
    end;
    store_active := true;
    store_current := store_input;
    if !store_input.delta then
      if blocked(store_input) then
        error "replacement resets a slot that an unfinished batch names";
      end;
      discard_version(i, s);
      version[i][s].generation := store_input.generation;
      store_verdict := (store_input.walk_error ? WALK_ERROR : ACCEPTED);
    else
      if store_input.walk_error then
        store_verdict := WALK_ERROR;
      elsif !version[i][s].open then
        store_verdict := INVALID;
      elsif version[i][s].entries = CAPACITY then
        store_verdict := OVERFLOW;
      else
        store_verdict := ACCEPTED;
      end;
      if store_verdict != ACCEPTED then
        if VARIANT = OVERFLOW_DISCARDS then
          discard_version(i, s);
        else
          version[i][s].open := false;
        end;
      end;
    end;

  case DICT_LINE:
    if !store_active then
      error "DICT_LINE outside a dictionary batch";
    end;
    if store_current.walk_error then
      error "DICT_LINE of a batch that the walker rejected";
    end;
    if store_verdict = ACCEPTED & !store_current.delta & blocked(store_current) then
      error "replacement writes a slot that an unfinished batch names";
    end;

  case DICT_END:
    if !store_active then
      error "DICT_END outside a dictionary batch";
    end;
    if store_verdict = ACCEPTED then
      if store_current.delta then
        version[i][s].entries := version[i][s].entries + 1;
      else
        version[i][s].readable := true;
        version[i][s].open := true;
        version[i][s].entries := 1;
      end;
    end;
    if !(VARIANT = REJECT_WITHOUT_DONE & store_verdict != ACCEPTED) then
      done_full := true;
      done_verdict := store_verdict;
    end;
    store_active := false;
    undefine store_current;
    undefine store_verdict;
  end;

  store_input_full := false;
  undefine store_input;
end;

rule "scatter takes a done"
  done_full
==>
var
  found: boolean;
begin
  found := false;
  for p: position_t do
    if !found & p < queue_length then
      if queue[p].kind != RECORD_BATCH & queue[p].phase = WAIT_DONE then
        queue[p].phase := DONE;
        queue[p].verdict := done_verdict;
        found := true;
      end;
    end;
  end;
  if !found then
    error "done without a dictionary batch waiting for it";
  end;
  done_full := false;
  undefine done_verdict;
end;

rule "scatter sends the oldest message event"
  queue_length > 0 & !event_full & (queue[0].kind = RECORD_BATCH | queue[0].phase = DONE)
==>
begin
  event.kind := queue[0].kind;
  event.id := queue[0].id;
  if queue[0].kind = RECORD_BATCH then
    event.rejected := false;
    event.handle := queue[0].handle;
  else
    event.rejected := queue[0].verdict != ACCEPTED;
  end;
  event_full := true;
  pop_queue();
end;

-- sequencer

rule "sequencer takes a dictionary event"
  event_full & event.kind != RECORD_BATCH
==>
begin
  if VARIANT = REJECT_KEEPS_VALID then
    if !event.rejected then
      sequencer_valid[event.id] := true;
    end;
  else
    sequencer_valid[event.id] := !event.rejected;
  end;
  event_full := false;
  undefine event;
end;

rule "sequencer takes a record batch event"
  event_full & event.kind = RECORD_BATCH & batch[event_pointer].stage = ALLOCATED
==>
begin
  if event.handle != event_pointer then
    error "record batch event out of stream order";
  end;
  batch[event_pointer].stage := EVENTED;
  for j: id_t do
    batch[event_pointer].valid[j] := sequencer_valid[j];
  end;
  event_pointer := next(event_pointer);
  event_full := false;
  undefine event;
end;

rule "sequencer releases a descriptor"
  batch[release_pointer].stage = EVENTED
==>
begin
  for j: id_t do
    if batch[release_pointer].valid[j] != batch[release_pointer].expected[j].valid then
      error "valid vector differs from the stream";
    end;
    newest_slot[j] := batch[release_pointer].slots[j];
  end;
  batch[release_pointer].stage := RELEASED;
  release_pointer := next(release_pointer);
end;

-- query engine

rule "query engine finishes the oldest batch"
  batch[finish_pointer].stage = RELEASED & !finish_full
==>
begin
  finish_full := true;
  finish_slots := batch[finish_pointer].slots;
  batch[finish_pointer].stage := FREE;
  undefine batch[finish_pointer].slots;
  undefine batch[finish_pointer].expected;
  undefine batch[finish_pointer].valid;
  for p: position_t do
    if p < queue_length & queue[p].kind = REPLACEMENT then
      queue[p].blockers[finish_pointer] := false;
    end;
  end;
  if store_input_full & !store_input.delta then
    store_input.blockers[finish_pointer] := false;
  end;
  if store_active & !store_current.delta then
    store_current.blockers[finish_pointer] := false;
  end;
  finish_pointer := next(finish_pointer);
end;

ruleset i: id_t; s: slot_t do
  rule "query engine releases a version"
    VARIANT = ENGINE_RELEASE & !released[i][s] & newest_slot[i] != s &
    !(exists h: handle_t do batch[h].stage = RELEASED & batch[h].slots[i] = s end)
  ==>
  begin
    released[i][s] := true;
  end;
end;

rule "slot table takes a finish"
  finish_full
==>
begin
  for j: id_t do
    if count[j][finish_slots[j]] = 0 then
      error "finish of a slot with no unfinished batch";
    end;
    count[j][finish_slots[j]] := count[j][finish_slots[j]] - 1;
  end;
  total := total - 1;
  finish_full := false;
  undefine finish_slots;
end;

-- properties

invariant "released batch reads a complete version"
  forall h: handle_t do
    batch[h].stage = RELEASED ->
      forall j: id_t do
        batch[h].valid[j] ->
          (version[j][batch[h].slots[j]].readable &
           version[j][batch[h].slots[j]].generation = batch[h].expected[j].generation &
           version[j][batch[h].slots[j]].entries >= batch[h].expected[j].entries)
      end
  end;

invariant "counts match the unfinished batches"
  forall j: id_t do
    forall s: slot_t do
      count[j][s] = unfinished_naming(j, s)
    end
  end;

liveness "stream progresses"
  !walker_busy & !alloc_pending;
