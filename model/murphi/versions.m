-- dictionary versions, slot binding and in-order release, one step per message

const
  VARIANT: 0;
  IDS: 2;
  BATCHES: 2;
  CAPACITY: 2;
  DEPTH: 2;

  -- protocol variants, all but FIXED are known to be wrong
  FIXED: 0;
  NO_COUNT_CHECK: 1;
  ENGINE_RELEASE: 2;
  REJECT_WITHOUT_DONE: 3;
  REJECT_KEEPS_VALID: 4;
  OVERFLOW_DISCARDS: 5;
  REJECT_NOT_SENT: 6;
  CUT_END_EARLY: 7;

type
  id_t: scalarset(IDS);
  slot_t: 0..1;
  handle_t: 0..BATCHES-1;
  count_t: 0..BATCHES;
  entries_t: 0..CAPACITY;
  depth_t: 0..DEPTH;
  position_t: 0..DEPTH-1;
  kind_t: enum { RECORD_BATCH, REPLACEMENT, DELTA };
  verdict_t: enum { ACCEPTED, WALK_ERROR, OVERFLOW, INVALID, CUT };
  stage_t: enum { FREE, BOUND, ALLOCATED, RELEASED };
  phase_t: enum { SEND_BEGIN, SEND_LINE, SEND_END, WAIT_DONE, DONE };
  command_t: enum { DICT_BEGIN, DICT_LINE, DICT_END };

  version_t: record
    readable: boolean;
    open: boolean;
    entries: entries_t;
  end;

  reference_t: record
    valid: boolean;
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
    handle: handle_t;
    blockers: array [handle_t] of boolean;
    phase: phase_t;
    verdict: verdict_t;
    cut: boolean;
  end;

  header_t: record
    kind: kind_t;
    id: id_t;
    walk_error: boolean;
    cut: boolean;
  end;

var
  -- walker
  walker_busy: boolean;
  header: header_t;
  alloc_pending: boolean;
  alloc_handle: handle_t;

  -- the stream's own view of each id's current version
  reference: array [id_t] of reference_t;

  -- framer: the newest message is cut and has not left it yet, and whether that message is still in the
  -- scatter's queue
  framer_open: boolean;
  framer_queued: boolean;

  -- slot table
  current: array [id_t] of slot_t;
  count: array [id_t] of array [slot_t] of count_t;
  total: count_t;
  released: array [id_t] of array [slot_t] of boolean;

  -- unfinished record batches, oldest first
  batch: array [handle_t] of batch_t;
  batches: count_t;

  -- scatter, messages in stream order
  queue: array [position_t] of message_t;
  queue_length: depth_t;

  -- dictionary store
  store_active: boolean;
  store_position: position_t;
  store_verdict: verdict_t;
  version: array [id_t] of array [slot_t] of version_t;

  -- sequencer
  sequencer_valid: array [id_t] of boolean;
  finish_full: boolean;
  finish_slots: array [id_t] of slot_t;

  -- query engine
  newest_slot: array [id_t] of slot_t;

function other(s: slot_t): slot_t;
begin
  return 1 - s;
end;

-- only the newest message can still be inside the framer
function ended(p: position_t): boolean;
begin
  return !(framer_open & framer_queued & p = queue_length - 1);
end;

function sending(f: phase_t): boolean;
begin
  return f = SEND_BEGIN | f = SEND_LINE | f = SEND_END;
end;

function first_stage(f: stage_t): count_t;
begin
  for h: handle_t do
    if h < batches & batch[h].stage = f then
      return h;
    end;
  end;
  return BATCHES;
end;

function first_unevented(): count_t;
begin
  for h: handle_t do
    if h < batches & (batch[h].stage = BOUND | batch[h].stage = ALLOCATED) then
      return h;
    end;
  end;
  return BATCHES;
end;

-- a replacement is blocked by the unfinished batches ahead of it that name its slot
function blocked(m: message_t): boolean;
begin
  return exists h: handle_t do m.blockers[h] end;
end;

function unfinished_naming(i: id_t; s: slot_t): count_t;
var
  n: count_t;
begin
  n := 0;
  for h: handle_t do
    if h < batches & batch[h].slots[i] = s then
      n := n + 1;
    end;
  end;
  if finish_full & finish_slots[i] = s then
    n := n + 1;
  end;
  return n;
end;

function replacement_ready(i: id_t): boolean;
begin
  if VARIANT = NO_COUNT_CHECK then
    return true;
  elsif VARIANT = ENGINE_RELEASE then
    return released[i][other(current[i])];
  else
    return count[i][other(current[i])] = 0;
  end;
end;

procedure discard_version(i: id_t; s: slot_t);
begin
  version[i][s].readable := false;
  version[i][s].open := false;
  version[i][s].entries := 0;
end;

-- the data of a slot that is not current and that nothing names is dead until the
-- next replacement resets it, so the model forgets it to keep the state space small
procedure forget_unused();
begin
  if VARIANT = REJECT_NOT_SENT then
    return;
  end;
  for i: id_t do
    for s: slot_t do
      if s != current[i] &
         !(exists h: handle_t do h < batches & batch[h].slots[i] = s end) &
         !(exists p: position_t do
             p < queue_length & queue[p].kind != RECORD_BATCH & queue[p].id = i & queue[p].slot = s
           end) then
        discard_version(i, s);
      end;
    end;
  end;
end;

-- remove the oldest batch and renumber the handles that name the others
procedure shift_out();
begin
  for h: handle_t do
    if h + 1 < batches then
      batch[h] := batch[h + 1];
    end;
  end;
  batches := batches - 1;
  batch[batches].stage := FREE;
  undefine batch[batches].slots;
  undefine batch[batches].expected;
  undefine batch[batches].valid;

  for p: position_t do
    if p < queue_length then
      if queue[p].kind = RECORD_BATCH then
        queue[p].handle := queue[p].handle - 1;
      elsif queue[p].kind = REPLACEMENT then
        for h: handle_t do
          queue[p].blockers[h] := (h + 1 < BATCHES ? queue[p].blockers[h + 1] : false);
        end;
      end;
    end;
  end;
  if alloc_pending then
    alloc_handle := alloc_handle - 1;
  end;
  forget_unused();
end;

procedure pop_queue();
begin
  for p: position_t do
    if p + 1 < queue_length then
      queue[p] := queue[p + 1];
    end;
  end;
  if framer_open & queue_length = 1 then
    framer_queued := false;
  end;
  queue_length := queue_length - 1;
  undefine queue[queue_length];
  if store_active then
    store_position := store_position - 1;
  end;
  forget_unused();
end;

startstate "reset"
begin
  walker_busy := false;
  undefine header;
  alloc_pending := false;
  undefine alloc_handle;
  framer_open := false;
  undefine framer_queued;
  for i: id_t do
    reference[i].valid := false;
    reference[i].entries := 0;
    current[i] := 0;
    for s: slot_t do
      count[i][s] := 0;
      discard_version(i, s);
    end;
    if VARIANT = ENGINE_RELEASE then
      released[i][0] := false;
      released[i][1] := true;
      newest_slot[i] := 0;
    else
      undefine released[i];
      undefine newest_slot[i];
    end;
    sequencer_valid[i] := false;
  end;
  total := 0;
  for h: handle_t do
    batch[h].stage := FREE;
    undefine batch[h].slots;
    undefine batch[h].expected;
    undefine batch[h].valid;
  end;
  batches := 0;
  undefine queue;
  queue_length := 0;
  store_active := false;
  undefine store_position;
  undefine store_verdict;
  finish_full := false;
  undefine finish_slots;
end;

-- walker

-- a header whose binding must wait stays in the walker, so the stream cannot go around it

function record_ready(): boolean;
begin
  return queue_length < DEPTH & total < BATCHES;
end;

function dictionary_ready(k: kind_t; i: id_t): boolean;
begin
  return queue_length < DEPTH & (k = REPLACEMENT -> replacement_ready(i));
end;

-- a message that is not cut leaves the framer at once, because its verdict only lets work go on that waits
-- for it, and one that is cut leaves it at any later step
procedure framer_takes(c: boolean);
begin
  if c then
    framer_open := true;
    framer_queued := true;
  end;
end;

procedure bind_record();
var
  h: handle_t;
  m: message_t;
begin
  assert batches < BATCHES "more record batches than the slot table counts";
  h := batches;
  batch[h].stage := BOUND;
  for j: id_t do
    batch[h].slots[j] := current[j];
    batch[h].expected[j].valid := reference[j].valid;
    batch[h].expected[j].entries := reference[j].entries;
    count[j][current[j]] := count[j][current[j]] + 1;
  end;
  total := total + 1;
  batches := batches + 1;

  undefine m;
  m.kind := RECORD_BATCH;
  m.handle := h;
  queue[queue_length] := m;
  queue_length := queue_length + 1;

  alloc_pending := true;
  alloc_handle := h;
  walker_busy := false;
  undefine header;
end;

-- the stream sees a cut dictionary batch as one that the walker rejected
procedure bind_dictionary(k: kind_t; i: id_t; e: boolean; c: boolean);
var
  m: message_t;
begin
  undefine m;
  m.kind := k;
  m.id := i;
  m.walk_error := e;
  m.cut := c;

  if k = REPLACEMENT then
    for h: handle_t do
      m.blockers[h] := h < batches & batch[h].slots[i] = other(current[i]);
    end;
    current[i] := other(current[i]);
    if VARIANT = ENGINE_RELEASE then
      released[i][current[i]] := false;
    end;
    reference[i].valid := !(e | c);
    reference[i].entries := (e | c ? 0 : 1);
  else
    if e | c | !reference[i].valid | reference[i].entries = CAPACITY then
      reference[i].valid := false;
      reference[i].entries := 0;
    else
      reference[i].entries := reference[i].entries + 1;
    end;
  end;
  m.slot := current[i];
  m.phase := SEND_BEGIN;

  queue[queue_length] := m;
  queue_length := queue_length + 1;
  framer_takes(c);
  walker_busy := false;
  undefine header;
end;

-- the framer announces the next message only after the last one has left it. only replacements are cut
-- here, because a cut delta and a cut record batch meet the same waits in the pipeline model
rule "walker walks a record batch header"
  !walker_busy & !alloc_pending & !framer_open
==>
begin
  if record_ready() then
    bind_record();
  else
    walker_busy := true;
    header.kind := RECORD_BATCH;
    header.walk_error := false;
  end;
end;

ruleset k: kind_t; i: id_t; e: boolean; c: boolean do
  rule "walker walks a dictionary batch header"
    !walker_busy & !alloc_pending & !framer_open & k != RECORD_BATCH & (k = DELTA -> !e) & (c -> (k = REPLACEMENT & !e))
  ==>
  begin
    if dictionary_ready(k, i) then
      bind_dictionary(k, i, e, c);
    else
      walker_busy := true;
      header.kind := k;
      header.id := i;
      header.walk_error := e;
      header.cut := c;
    end;
  end;
end;

rule "slot table binds a waiting record batch"
  walker_busy & header.kind = RECORD_BATCH & record_ready()
==>
begin
  bind_record();
end;

rule "slot table binds a waiting dictionary batch"
  walker_busy & header.kind != RECORD_BATCH & dictionary_ready(header.kind, header.id)
==>
begin
  bind_dictionary(header.kind, header.id, header.walk_error, header.cut);
end;

-- the framer's verdict on the newest message, which may come after its writes or its dictionary lines
rule "framer ends the cut message"
  framer_open & !walker_busy
==>
begin
  framer_open := false;
  undefine framer_queued;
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

-- scatter to store, in stream order; the store answers each END with a done

procedure store_takes(c: command_t; p: position_t);
var
  i: id_t;
  s: slot_t;
begin
  i := queue[p].id;
  s := queue[p].slot;

  switch c
  case DICT_BEGIN:
    if store_active then
      error "BEGIN while a dictionary batch is open";
    end;
    store_active := true;
    store_position := p;
    if queue[p].kind = REPLACEMENT then
      if blocked(queue[p]) then
        error "replacement resets a slot that an unfinished batch names";
      end;
      discard_version(i, s);
      store_verdict := (queue[p].walk_error ? WALK_ERROR : ACCEPTED);
    else
      if queue[p].walk_error then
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
    if !store_active | store_position != p then
      error "LINE outside its dictionary batch";
    end;
    if queue[p].walk_error then
      error "LINE of a batch that the walker rejected";
    end;
    if store_verdict = ACCEPTED & queue[p].kind = REPLACEMENT & blocked(queue[p]) then
      error "replacement writes a slot that an unfinished batch names";
    end;

  case DICT_END:
    if !store_active | store_position != p then
      error "END outside its dictionary batch";
    end;
    -- a cut replacement is refused at END, which leaves its slot as the BEGIN left it
    if queue[p].cut & ended(p) then
      store_verdict := CUT;
    end;
    if store_verdict = ACCEPTED & queue[p].cut then
      error "cut dictionary batch becomes readable";
    end;
    if store_verdict = ACCEPTED then
      if queue[p].kind = DELTA then
        version[i][s].entries := version[i][s].entries + 1;
      else
        version[i][s].readable := true;
        version[i][s].open := true;
        version[i][s].entries := 1;
      end;
    end;
    queue[p].verdict := store_verdict;
    if !(VARIANT = REJECT_WITHOUT_DONE & store_verdict != ACCEPTED) then
      queue[p].phase := DONE;
    end;
    store_active := false;
    undefine store_position;
    undefine store_verdict;
  end;
end;

ruleset p: position_t do
  rule "scatter sends a dictionary command"
    p < queue_length & queue[p].kind != RECORD_BATCH & sending(queue[p].phase) &
    (queue[p].phase = SEND_END -> (ended(p) | VARIANT = CUT_END_EARLY)) &
    (forall q: position_t do
      q < p -> (queue[q].kind = RECORD_BATCH | !sending(queue[q].phase))
    end)
  ==>
  begin
    if queue[p].phase = SEND_BEGIN & queue[p].walk_error & VARIANT = REJECT_NOT_SENT then
      queue[p].verdict := WALK_ERROR;
      queue[p].phase := DONE;
    elsif queue[p].phase = SEND_BEGIN then
      queue[p].phase := (queue[p].walk_error ? SEND_END : SEND_LINE);
      store_takes(DICT_BEGIN, p);
    elsif queue[p].phase = SEND_LINE then
      queue[p].phase := SEND_END;
      store_takes(DICT_LINE, p);
    else
      queue[p].phase := WAIT_DONE;
      store_takes(DICT_END, p);
    end;
  end;
end;

-- scatter events, in stream order, taken by the sequencer

rule "sequencer takes a dictionary event"
  queue_length > 0 & queue[0].kind != RECORD_BATCH & queue[0].phase = DONE
==>
begin
  if VARIANT = REJECT_KEEPS_VALID then
    if queue[0].verdict = ACCEPTED then
      sequencer_valid[queue[0].id] := true;
    end;
  else
    sequencer_valid[queue[0].id] := queue[0].verdict = ACCEPTED;
  end;
  pop_queue();
end;

rule "sequencer takes a record batch event and releases it"
  queue_length > 0 & queue[0].kind = RECORD_BATCH & first_stage(ALLOCATED) < BATCHES &
  first_stage(ALLOCATED) = first_unevented()
==>
var
  h: handle_t;
begin
  h := first_stage(ALLOCATED);
  if queue[0].handle != h then
    error "record batch event out of stream order";
  end;
  for j: id_t do
    batch[h].valid[j] := sequencer_valid[j];
    if batch[h].valid[j] != batch[h].expected[j].valid then
      error "valid vector differs from the stream";
    end;
    if VARIANT = ENGINE_RELEASE then
      newest_slot[j] := batch[h].slots[j];
    end;
  end;
  batch[h].stage := RELEASED;
  pop_queue();
end;

-- query engine

rule "query engine finishes the oldest batch"
  batches > 0 & batch[0].stage = RELEASED & !finish_full
==>
begin
  finish_full := true;
  finish_slots := batch[0].slots;
  shift_out();
end;

ruleset i: id_t; s: slot_t do
  rule "query engine releases a version"
    VARIANT = ENGINE_RELEASE & !released[i][s] & newest_slot[i] != s &
    !(exists h: handle_t do h < batches & batch[h].stage = RELEASED & batch[h].slots[i] = s end)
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
    (h < batches & batch[h].stage = RELEASED) ->
      forall j: id_t do
        batch[h].valid[j] ->
          (version[j][batch[h].slots[j]].readable &
           version[j][batch[h].slots[j]].entries >= batch[h].expected[j].entries)
      end
  end;

invariant "counts match the unfinished batches"
  forall j: id_t do
    forall s: slot_t do
      count[j][s] = unfinished_naming(j, s)
    end
  end;
