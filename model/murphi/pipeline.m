-- slot table, store and sequencer pipeline, one rule firing per clk_core cycle

const
  VARIANT: 0;
  IDS: 1;
  BATCHES: 2;
  CAPACITY: 2;
  DEPTH: 2;

  -- pipeline variants, all but FIXED are known to be wrong
  FIXED: 0;
  NO_SLOT_BYPASS: 1;
  NO_OFFER_BUBBLE: 2;
  EARLY_COMMIT: 3;
  VALID_AT_RELEASE: 4;
  CUT_END_EARLY: 5;
  CUT_EVENT_EARLY: 6;

type
  id_t: scalarset(IDS);
  slot_t: 0..1;
  handle_t: 0..BATCHES-1;
  count_t: 0..BATCHES;
  entries_t: 0..CAPACITY;
  depth_t: 0..DEPTH;
  position_t: 0..DEPTH-1;
  phase_t: 0..3;
  kind_t: enum { RECORD_BATCH, REPLACEMENT, DELTA };
  verdict_t: enum { ACCEPTED, WALK_ERROR, OVERFLOW, INVALID, CUT };
  stage_t: enum { BOUND, ALLOCATED, EVENTED, OFFERED, TAKEN, DONE };
  progress_t: enum { SEND_BEGIN, SEND_LINE, SEND_END, WAIT_DONE, COMPLETE };
  command_t: enum { DICT_BEGIN, DICT_LINE, DICT_END };
  walker_t: enum { WALKER_IDLE, WALKER_HEADER, WALKER_ALLOC };
  choice_t: enum { NOTHING, NEW_RECORD, NEW_REPLACEMENT, NEW_BAD_REPLACEMENT, NEW_DELTA };

  version_t: record
    readable: boolean;
    open: boolean;
    entries: entries_t;
    written: entries_t;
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
    written: boolean;
    progress: progress_t;
    verdict: verdict_t;
    cut: boolean;
  end;

var
  phase: phase_t;

  -- walker
  walker: walker_t;
  header_kind: kind_t;
  header_id: id_t;
  header_error: boolean;
  header_cut: boolean;
  alloc_handle: handle_t;
  reference: array [id_t] of reference_t;

  -- framer: the newest message has not left it yet, whether it is cut, and whether it is still in the
  -- scatter's queue
  framer_open: boolean;
  framer_cut: boolean;
  framer_record: boolean;
  framer_queued: boolean;

  -- slot table registers
  current: array [id_t] of slot_t;
  count: array [id_t] of array [slot_t] of count_t;
  total: count_t;

  -- record batches from binding to the finish, oldest first
  batch: array [handle_t] of batch_t;
  batches: count_t;

  -- scatter, in stream order, registers on clk_quarter
  queue: array [position_t] of message_t;
  queue_length: depth_t;
  event_valid: boolean;
  dict_valid: boolean;
  dict_command: command_t;
  dict_position: position_t;

  -- dictionary store registers
  dict_ready: boolean;
  line_full: boolean;
  line_command: command_t;
  line_position: position_t;
  store_verdict: verdict_t;
  done_valid: boolean;
  version: array [id_t] of array [slot_t] of version_t;

  -- sequencer registers
  event_ready: boolean;
  sequencer_valid: array [id_t] of boolean;
  out_valid: boolean;
  out_handle: handle_t;
  just_loaded: boolean;
  done_registered: boolean;
  finish_valid: boolean;
  finish_slots: array [id_t] of slot_t;

function other(s: slot_t): slot_t;
begin
  return 1 - s;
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

-- only the newest message can still be inside the framer
function ended(p: position_t): boolean;
begin
  return !(framer_open & framer_queued & p = queue_length - 1);
end;

function oldest_dictionary_to_send(): depth_t;
begin
  for p: position_t do
    if p < queue_length & queue[p].kind != RECORD_BATCH &
       (queue[p].progress = SEND_BEGIN | queue[p].progress = SEND_LINE | queue[p].progress = SEND_END) then
      return p;
    end;
  end;
  return DEPTH;
end;

function oldest_waiting_done(): depth_t;
begin
  for p: position_t do
    if p < queue_length & queue[p].kind != RECORD_BATCH & queue[p].progress = WAIT_DONE then
      return p;
    end;
  end;
  return DEPTH;
end;

function head_complete(): boolean;
begin
  return queue_length > 0 &
         ((queue[0].kind = RECORD_BATCH & queue[0].written) |
          (queue[0].kind != RECORD_BATCH & queue[0].progress = COMPLETE));
end;

procedure discard_version(i: id_t; s: slot_t);
begin
  version[i][s].readable := false;
  version[i][s].open := false;
  version[i][s].entries := 0;
  version[i][s].written := 0;
end;

-- the data of a slot that is not current and that nothing names is dead until the
-- next replacement resets it, so the model forgets it to keep the state space small
procedure forget_unused();
begin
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

procedure remove_oldest_batch();
begin
  for h: handle_t do
    if h + 1 < batches then
      batch[h] := batch[h + 1];
    end;
  end;
  batches := batches - 1;
  undefine batch[batches];
  if out_valid then
    out_handle := out_handle - 1;
  end;
  if walker = WALKER_ALLOC then
    alloc_handle := alloc_handle - 1;
  end;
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
  if dict_valid then
    dict_position := dict_position - 1;
  end;
  if line_full then
    line_position := line_position - 1;
  end;
end;

-- a message that is not cut leaves the framer at once, because its verdict only lets work go on that waits
-- for it, and one that is cut leaves it in any later cycle
procedure framer_takes(r: boolean);
begin
  if header_cut then
    framer_open := true;
    framer_cut := true;
    framer_record := r;
    framer_queued := true;
  end;
end;

procedure bind_record();
var
  h: handle_t;
  m: message_t;
begin
  h := batches;
  batch[h].stage := BOUND;
  for j: id_t do
    batch[h].slots[j] := current[j];
    batch[h].expected[j] := reference[j];
  end;
  batches := batches + 1;
  undefine m;
  m.kind := RECORD_BATCH;
  m.written := false;
  queue[queue_length] := m;
  queue_length := queue_length + 1;
  alloc_handle := h;
  framer_takes(true);
end;

-- the stream sees a cut dictionary batch as one that the walker rejected
procedure bind_dictionary();
var
  i: id_t;
  m: message_t;
  rejected: boolean;
begin
  i := header_id;
  rejected := header_error | header_cut;
  undefine m;
  m.kind := header_kind;
  m.id := i;
  m.walk_error := header_error;
  m.cut := header_cut;
  if header_kind = REPLACEMENT then
    if exists h: handle_t do
         h < batches & batch[h].stage != DONE & batch[h].slots[i] = other(current[i])
       end then
      error "replacement binds a slot that an unfinished batch names";
    end;
    if VARIANT != NO_SLOT_BYPASS then
      current[i] := other(current[i]);
    end;
    m.slot := current[i];
    if VARIANT = NO_SLOT_BYPASS then
      current[i] := other(current[i]);
    end;
    reference[i].valid := !rejected;
    reference[i].entries := (rejected ? 0 : 1);
  else
    if rejected | !reference[i].valid | reference[i].entries = CAPACITY then
      reference[i].valid := false;
      reference[i].entries := 0;
    else
      reference[i].entries := reference[i].entries + 1;
    end;
    m.slot := current[i];
  end;
  m.progress := SEND_BEGIN;
  queue[queue_length] := m;
  queue_length := queue_length + 1;
  framer_takes(false);
end;

startstate "reset"
begin
  phase := 0;
  walker := WALKER_IDLE;
  undefine header_kind;
  undefine header_id;
  undefine header_error;
  undefine header_cut;
  undefine alloc_handle;
  framer_open := false;
  undefine framer_cut;
  undefine framer_record;
  undefine framer_queued;
  for i: id_t do
    reference[i].valid := false;
    reference[i].entries := 0;
    current[i] := 0;
    for s: slot_t do
      count[i][s] := 0;
      discard_version(i, s);
    end;
    sequencer_valid[i] := false;
  end;
  total := 0;
  undefine batch;
  batches := 0;
  undefine queue;
  queue_length := 0;
  event_valid := false;
  dict_valid := false;
  undefine dict_command;
  undefine dict_position;
  dict_ready := false;
  line_full := false;
  undefine line_command;
  undefine line_position;
  undefine store_verdict;
  done_valid := false;
  event_ready := false;
  out_valid := false;
  undefine out_handle;
  just_loaded := false;
  done_registered := false;
  finish_valid := false;
  undefine finish_slots;
end;

ruleset choice: choice_t; i: id_t; engine_ready: boolean; engine_done: boolean; writes: boolean;
        cut: boolean; framer_end: boolean do
  rule "clock"
    (walker != WALKER_IDLE -> choice = NOTHING) &
    (cut -> (choice = NEW_RECORD | choice = NEW_REPLACEMENT | choice = NEW_DELTA)) &
    (choice != NOTHING -> !framer_open) &
    (framer_end -> (framer_open & walker != WALKER_HEADER)) &
    (engine_done -> exists h: handle_t do h < batches & batch[h].stage = TAKEN end) &
    (writes -> (queue_length > 0 & queue[0].kind = RECORD_BATCH & !queue[0].written))
  ==>
  var
    quarter_edge: boolean;
    bind_ready: boolean;
    bind_transfer: boolean;
    event_transfer: boolean;
    dict_transfer: boolean;
    done_transfer: boolean;
    load: boolean;
    offer: count_t;
    old_finish_valid: boolean;
    old_finish_slots: array [id_t] of slot_t;
    old_done_registered: boolean;
    old_current: array [id_t] of slot_t;
    old_count: array [id_t] of array [slot_t] of count_t;
    old_sequencer_valid: array [id_t] of boolean;
    store_waits: boolean;
    h: count_t;
    p: depth_t;
  begin
    quarter_edge := phase = 3;
    old_finish_valid := finish_valid;
    old_finish_slots := finish_slots;
    old_done_registered := done_registered;
    old_current := current;
    old_count := count;
    old_sequencer_valid := sequencer_valid;

    -- handshakes decided by the registers of the ending cycle
    bind_ready := false;
    if walker = WALKER_HEADER & queue_length < DEPTH then
      if header_kind = RECORD_BATCH then
        bind_ready := total < BATCHES;
      elsif header_kind = REPLACEMENT then
        bind_ready := count[header_id][other(current[header_id])] = 0;
      else
        bind_ready := true;
      end;
    end;
    bind_transfer := bind_ready;
    event_transfer := quarter_edge & event_valid & event_ready;
    dict_transfer := quarter_edge & dict_valid & dict_ready;
    done_transfer := quarter_edge & done_valid;

    -- query engine side of the descriptor register
    load := !out_valid | engine_ready;
    if out_valid & engine_ready then
      batch[out_handle].stage := TAKEN;
    end;
    if engine_done then
      h := first_stage(TAKEN);
      batch[h].stage := DONE;
    end;

    -- slot table
    if bind_transfer then
      if header_kind = RECORD_BATCH then
        bind_record();
        for j: id_t do
          count[j][old_current[j]] := count[j][old_current[j]] + 1;
        end;
        total := total + 1;
        walker := WALKER_ALLOC;
      else
        bind_dictionary();
        walker := WALKER_IDLE;
      end;
      undefine header_kind;
      undefine header_id;
      undefine header_error;
      undefine header_cut;
    elsif walker = WALKER_ALLOC then
      batch[alloc_handle].stage := ALLOCATED;
      undefine alloc_handle;
      walker := WALKER_IDLE;
    end;
    if old_finish_valid then
      for j: id_t do
        if count[j][old_finish_slots[j]] = 0 then
          error "finish of a slot with no unfinished batch";
        end;
        count[j][old_finish_slots[j]] := count[j][old_finish_slots[j]] - 1;
      end;
      total := total - 1;
    end;

    -- sequencer finish path: qe_batch_done is registered, then finish_valid
    finish_valid := old_done_registered;
    if old_done_registered then
      assert batches > 0 & batch[0].stage = DONE "finish without a finished batch";
      finish_slots := batch[0].slots;
      remove_oldest_batch();
    else
      undefine finish_slots;
    end;
    done_registered := engine_done;

    -- sequencer events
    if event_transfer then
      if queue[0].kind = RECORD_BATCH then
        h := first_unevented();
        if h = BATCHES then
          error "record batch event without its allocation";
        end;
        if batch[h].stage != ALLOCATED then
          error "record batch event before its allocation";
        end;
        batch[h].stage := EVENTED;
        for j: id_t do
          batch[h].valid[j] := old_sequencer_valid[j];
        end;
      else
        sequencer_valid[queue[0].id] := queue[0].verdict = ACCEPTED;
      end;
      pop_queue();
      event_valid := false;
    end;

    -- descriptor register, loaded only through its enable
    if load then
      if VARIANT = NO_OFFER_BUBBLE & just_loaded then
        error "descriptor offered twice";
      end;
      offer := first_stage(EVENTED);
      if offer < BATCHES & !just_loaded &
         (forall q: handle_t do q < offer -> batch[q].stage != EVENTED end) then
        if VARIANT = VALID_AT_RELEASE then
          for j: id_t do
            batch[offer].valid[j] := old_sequencer_valid[j];
          end;
        end;
        for j: id_t do
          if batch[offer].valid[j] != batch[offer].expected[j].valid then
            error "valid vector differs from the stream";
          end;
        end;
        batch[offer].stage := OFFERED;
        out_valid := true;
        out_handle := offer;
        just_loaded := true;
      else
        out_valid := false;
        undefine out_handle;
        just_loaded := false;
      end;
    else
      just_loaded := false;
    end;

    -- store pipeline on clk_core; an END waits for the framer's verdict on its batch
    store_waits := line_full & line_command = DICT_END & VARIANT != CUT_END_EARLY;
    if store_waits then
      store_waits := !ended(line_position);
    end;
    if line_full & !store_waits then
      p := line_position;
      switch line_command
      case DICT_BEGIN:
        if queue[p].kind = REPLACEMENT then
          if exists q: handle_t do
               q < batches & batch[q].stage != DONE & batch[q].slots[queue[p].id] = queue[p].slot &
               (batch[q].stage = OFFERED | batch[q].stage = TAKEN)
             end then
            error "replacement resets a slot that a released batch names";
          end;
          discard_version(queue[p].id, queue[p].slot);
          store_verdict := (queue[p].walk_error ? WALK_ERROR : ACCEPTED);
        else
          if queue[p].walk_error then
            store_verdict := WALK_ERROR;
          elsif !version[queue[p].id][queue[p].slot].open then
            store_verdict := INVALID;
          elsif version[queue[p].id][queue[p].slot].entries = CAPACITY then
            store_verdict := OVERFLOW;
          else
            store_verdict := ACCEPTED;
          end;
          if store_verdict != ACCEPTED then
            version[queue[p].id][queue[p].slot].open := false;
          elsif VARIANT = EARLY_COMMIT then
            version[queue[p].id][queue[p].slot].entries := version[queue[p].id][queue[p].slot].entries + 1;
          end;
        end;
      case DICT_LINE:
        if store_verdict = ACCEPTED then
          if queue[p].kind = DELTA then
            version[queue[p].id][queue[p].slot].written := version[queue[p].id][queue[p].slot].written + 1;
          else
            version[queue[p].id][queue[p].slot].written := 1;
          end;
        end;
      case DICT_END:
        -- a cut batch is refused at END as one that the walker rejected
        if queue[p].cut & ended(p) then
          if store_verdict = ACCEPTED & queue[p].kind = DELTA then
            version[queue[p].id][queue[p].slot].open := false;
          end;
          store_verdict := CUT;
        end;
        if store_verdict = ACCEPTED & queue[p].cut then
          error "cut dictionary batch becomes readable";
        end;
        if store_verdict = ACCEPTED then
          if queue[p].kind = DELTA then
            if VARIANT != EARLY_COMMIT then
              version[queue[p].id][queue[p].slot].entries := version[queue[p].id][queue[p].slot].entries + 1;
            end;
          else
            version[queue[p].id][queue[p].slot].readable := true;
            version[queue[p].id][queue[p].slot].open := true;
            version[queue[p].id][queue[p].slot].entries := 1;
          end;
        end;
        queue[p].verdict := store_verdict;
        undefine store_verdict;
        done_valid := true;
      end;
      line_full := false;
      undefine line_command;
      undefine line_position;
    end;
    if dict_transfer then
      line_full := true;
      line_command := dict_command;
      line_position := dict_position;
    end;
    if done_transfer then
      done_valid := false;
    end;
    dict_ready := !line_full & !done_valid & !dict_transfer;

    -- scatter registers on clk_quarter edges
    if writes then
      queue[0].written := true;
    end;
    if quarter_edge then
      if done_transfer then
        p := oldest_waiting_done();
        if p = DEPTH then
          error "done without a dictionary batch waiting for it";
        end;
        queue[p].progress := COMPLETE;
      end;
      if dict_transfer then
        dict_valid := false;
        undefine dict_command;
        undefine dict_position;
      end;
      if !dict_valid | dict_transfer then
        p := oldest_dictionary_to_send();
        if p < DEPTH then
          dict_valid := true;
          dict_position := p;
          switch queue[p].progress
          case SEND_BEGIN:
            dict_command := DICT_BEGIN;
            queue[p].progress := (queue[p].walk_error ? SEND_END : SEND_LINE);
          case SEND_LINE:
            dict_command := DICT_LINE;
            queue[p].progress := SEND_END;
          case SEND_END:
            dict_command := DICT_END;
            queue[p].progress := WAIT_DONE;
          end;
        end;
      end;
      if !event_valid then
        event_valid := head_complete();
      end;
    end;

    -- sequencer event ready: a record batch event needs its allocation first
    -- framer's verdict on the newest message
    if framer_end then
      if !framer_queued & framer_cut & framer_record then
        error "cut record batch released as accepted";
      end;
      framer_open := false;
      undefine framer_cut;
      undefine framer_record;
      undefine framer_queued;
    end;

    -- sequencer event ready: an event needs its message to have left the framer, and a record batch event
    -- its allocation
    event_ready := (queue_length = 0 | VARIANT = CUT_EVENT_EARLY | ended(0)) &
                   (!(queue_length > 0 & queue[0].kind = RECORD_BATCH) |
                    (first_unevented() < BATCHES & first_stage(ALLOCATED) = first_unevented()));

    -- walker takes a new header
    if walker = WALKER_IDLE & choice != NOTHING then
      walker := WALKER_HEADER;
      header_error := false;
      header_cut := cut;
      switch choice
      case NEW_RECORD:
        header_kind := RECORD_BATCH;
      case NEW_REPLACEMENT:
        header_kind := REPLACEMENT;
        header_id := i;
      case NEW_BAD_REPLACEMENT:
        header_kind := REPLACEMENT;
        header_id := i;
        header_error := true;
      case NEW_DELTA:
        header_kind := DELTA;
        header_id := i;
      end;
    end;

    forget_unused();
    phase := (phase + 1) % 4;
  end;
end;

invariant "released batch reads a complete version"
  forall h: handle_t do
    (h < batches & (batch[h].stage = OFFERED | batch[h].stage = TAKEN)) ->
      forall j: id_t do
        batch[h].valid[j] ->
          (version[j][batch[h].slots[j]].readable &
           version[j][batch[h].slots[j]].entries >= batch[h].expected[j].entries)
      end
  end;

invariant "no entry is readable before it is written"
  forall j: id_t do
    forall s: slot_t do
      version[j][s].readable -> version[j][s].entries <= version[j][s].written
    end
  end;
