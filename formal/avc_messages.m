-- Access-vector cache message protocol

const
  REQUESTERS : 2;
  CHUNKS : 2;
  ENTRIES : 2;
  MISS_CREDITS : 2;
  QUEUE_SLOTS : 3;
  LAST_VERSION : 1;
  REQUEST_BUDGET : 4;
  SHOOTDOWN_BUDGET : 1;
  TABLE_VALID_BUDGET : 4;
  ERROR_BUDGET : 1;

  -- make model-faults sets FAULT to one of these, each breaks one rule
  FAULT : 0;
  HANDSHAKE_BEFORE_CLOSE : 1;         -- expect: answered from the old table
  RETURNED_FILL_NOT_STALE : 2;        -- expect: stale fill installed
  BARRIER_WAITS_FOR_WALK_ONLY : 3;    -- expect: answered from the old table
  PORTS_OPEN_ON_TABLE_VALID : 4;      -- expect: answered from the old table
  ANSWER_BY_KEY : 5;                  -- expect: answered by another owner's fill
  ERROR_FILL_MATCHABLE : 6;           -- expect: got its table error
  DRAIN_WAITS_FOR_ANSWERS_ONLY : 7;   -- expect: answered from the old table
  CLEAR_REQUEST_DROPPED : 8;          -- expect: cache current while no shootdown runs

  -- chunk 0 lies in the shootdown range, chunk 1 outside it
  RANGE_CHUNK : 0;

type
  RequesterId : scalarset(REQUESTERS);
  Chunk : 0..CHUNKS-1;
  EntryId : 0..ENTRIES-1;
  Version : 0..LAST_VERSION;
  QueueIndex : 0..QUEUE_SLOTS-1;
  QueueCount : 0..QUEUE_SLOTS;
  FetchIndex : 0..MISS_CREDITS-1;
  FetchCount : 0..MISS_CREDITS;

  RequesterState : enum { IDLE, IN_TRANSIT, IN_SLICE };
  RangeKind : enum { RANGE_SEGMENT, RANGE_FULL };
  MessageKind : enum { MSG_REQUEST, MSG_BARRIER };
  FillState : enum { FETCH_PENDING, FETCH_OUT, RETURNED };
  BarrierState : enum { BARRIER_NONE, BARRIER_WALK, BARRIER_DRAIN };
  SequencerState : enum { SEQ_IDLE, SEQ_CLOSING, SEQ_HANDSHAKEN, SEQ_WAIT_DONE };

  Requester : record
    state : RequesterState;
    chunk : Chunk;
    need : Version;
    before_handshake : boolean;
  end;

  Message : record
    kind : MessageKind;
    requester : RequesterId;
    range : RangeKind;
  end;

  Entry : record
    valid : boolean;
    owner : boolean;
    owner_index : EntryId;
    requester : RequesterId;
    chunk : Chunk;
    answered : boolean;
    late : boolean;
    fill : FillState;
    version : Version;
    uncorrectable : boolean;
    stale : boolean;
    installed : boolean;
  end;

  Fetch : record
    entry : EntryId;
    chunk : Chunk;
    read : boolean;
    version : Version;
    uncorrectable : boolean;
  end;

  Line : record
    valid : boolean;
    version : Version;
  end;

var
  table : array[Chunk] of Version;
  committed : array[Chunk] of Version;
  table_valid : boolean;
  clear_pending : boolean;
  shootdown_valid : boolean;
  requests_left : 0..REQUEST_BUDGET;
  shootdowns_left : 0..SHOOTDOWN_BUDGET;
  table_valid_left : 0..TABLE_VALID_BUDGET;
  errors_left : 0..ERROR_BUDGET;
  finished : boolean;

  sequencer : SequencerState;
  sequencer_range : RangeKind;

  requester : array[RequesterId] of Requester;

  queue : array[QueueIndex] of Message;
  queue_count : QueueCount;
  cache : array[Chunk] of Line;
  entry : array[EntryId] of Entry;
  barrier : BarrierState;
  barrier_range : RangeKind;
  slice_floor : array[Chunk] of Version;
  slice_done : boolean;

  fetch : array[FetchIndex] of Fetch;
  fetch_count : FetchCount;

-- Helpers

function in_range(range : RangeKind; chunk : Chunk) : boolean;
begin
  return range = RANGE_FULL | chunk = RANGE_CHUNK;
end;

function ingress_open() : boolean;
begin
  if FAULT = PORTS_OPEN_ON_TABLE_VALID then
    return table_valid & sequencer != SEQ_CLOSING;
  end;
  return table_valid & !clear_pending & sequencer != SEQ_CLOSING
         & !(sequencer != SEQ_IDLE & sequencer_range = RANGE_FULL);
end;

function any_in_transit() : boolean;
begin
  return exists r : RequesterId do requester[r].state = IN_TRANSIT end;
end;

function barrier_queued() : boolean;
begin
  return barrier != BARRIER_NONE
         | exists i : QueueIndex do i < queue_count & queue[i].kind = MSG_BARRIER end;
end;

function free_entry_exists() : boolean;
begin
  return exists e : EntryId do !entry[e].valid end;
end;

function first_free_entry() : EntryId;
begin
  for e : EntryId do
    if !entry[e].valid then
      return e;
    end;
  end;
  error "no free merge entry";
end;

function matchable(o : EntryId; chunk : Chunk) : boolean;
begin
  if !entry[o].valid | !entry[o].owner | entry[o].chunk != chunk then
    return false;
  end;
  if FAULT != ERROR_FILL_MATCHABLE & entry[o].fill = RETURNED & entry[o].uncorrectable then
    return false;
  end;
  return true;
end;

function parked_on(o : EntryId) : boolean;
begin
  return exists p : EntryId do
    p != o & entry[p].valid & !entry[p].owner & entry[p].owner_index = o
  end;
end;

function merge_buffer_empty() : boolean;
begin
  return forall e : EntryId do !entry[e].valid end;
end;

function drained() : boolean;
begin
  if FAULT = DRAIN_WAITS_FOR_ANSWERS_ONLY then
    return forall e : EntryId do
      entry[e].valid -> (entry[e].owner & entry[e].answered)
    end;
  end;
  return merge_buffer_empty();
end;

procedure clear_entry(e : EntryId);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

procedure pop_queue();
begin
  for i : QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[queue_count - 1];
  queue_count := queue_count - 1;
end;

procedure push_barrier(range : RangeKind);
begin
  assert !barrier_queued() "second barrier reached the slice";
  assert queue_count < QUEUE_SLOTS "slice queue overflow";
  queue[queue_count].kind := MSG_BARRIER;
  queue[queue_count].range := range;
  queue_count := queue_count + 1;
end;

procedure handshake(range : RangeKind);
begin
  if range = RANGE_SEGMENT then
    shootdown_valid := false;
    committed[RANGE_CHUNK] := table[RANGE_CHUNK];
  end;
  for r : RequesterId do
    if requester[r].state != IDLE then
      requester[r].before_handshake := true;
    end;
  end;
end;

procedure respond(r : RequesterId; version : Version; fill_error : boolean);
begin
  assert requester[r].state = IN_SLICE "response to a requester with nothing outstanding";
  if !fill_error then
    assert version >= requester[r].need "request answered from the old table";
  end;
  undefine requester[r];
  requester[r].state := IDLE;
end;

-- Start

startstate
begin
  for c : Chunk do
    table[c] := 0;
    committed[c] := 0;
    slice_floor[c] := 0;
    cache[c].valid := false;
    undefine cache[c].version;
  end;
  table_valid := true;
  clear_pending := false;
  shootdown_valid := false;
  requests_left := REQUEST_BUDGET;
  shootdowns_left := SHOOTDOWN_BUDGET;
  table_valid_left := TABLE_VALID_BUDGET;
  errors_left := ERROR_BUDGET;
  finished := false;
  sequencer := SEQ_IDLE;
  undefine sequencer_range;
  for r : RequesterId do
    undefine requester[r];
    requester[r].state := IDLE;
  end;
  undefine queue;
  queue_count := 0;
  for e : EntryId do
    clear_entry(e);
  end;
  barrier := BARRIER_NONE;
  undefine barrier_range;
  slice_done := false;
  undefine fetch;
  fetch_count := 0;
end;

-- Software and fabric manager

rule "table update"
  table[RANGE_CHUNK] < LAST_VERSION
==>
begin
  table[RANGE_CHUNK] := table[RANGE_CHUNK] + 1;
end;

rule "shootdown command"
  !shootdown_valid & shootdowns_left > 0
==>
begin
  shootdowns_left := shootdowns_left - 1;
  shootdown_valid := true;
end;

rule "table valid set"
  !table_valid & table_valid_left > 0
==>
begin
  table_valid_left := table_valid_left - 1;
  table_valid := true;
  clear_pending := true;
  committed := table;
end;

rule "table valid clear"
  table_valid & table_valid_left > 0
==>
begin
  table_valid_left := table_valid_left - 1;
  table_valid := false;
end;

rule "table rebase"
  !table_valid & forall c : Chunk do table[c] < LAST_VERSION end
==>
begin
  for c : Chunk do
    table[c] := table[c] + 1;
  end;
end;

-- Requesters and distributor

ruleset r : RequesterId; c : Chunk do
  rule "request accepted"
    requester[r].state = IDLE & ingress_open() & requests_left > 0
  ==>
  begin
    requests_left := requests_left - 1;
    requester[r].state := IN_TRANSIT;
    requester[r].chunk := c;
    requester[r].need := committed[c];
    requester[r].before_handshake := false;
  end;
end;

ruleset r : RequesterId do
  rule "request reaches slice"
    requester[r].state = IN_TRANSIT & queue_count < QUEUE_SLOTS
  ==>
  begin
    queue[queue_count].kind := MSG_REQUEST;
    queue[queue_count].requester := r;
    queue_count := queue_count + 1;
    requester[r].state := IN_SLICE;
  end;
end;

-- Shootdown sequencer

rule "internal clear starts"
  sequencer = SEQ_IDLE & clear_pending
==>
begin
  if FAULT != CLEAR_REQUEST_DROPPED then
    clear_pending := false;
  end;
  sequencer := SEQ_CLOSING;
  sequencer_range := RANGE_FULL;
end;

rule "shootdown seen"
  sequencer = SEQ_IDLE & !clear_pending & shootdown_valid
==>
begin
  sequencer_range := RANGE_SEGMENT;
  if FAULT = HANDSHAKE_BEFORE_CLOSE then
    handshake(RANGE_SEGMENT);
    sequencer := SEQ_HANDSHAKEN;
  else
    sequencer := SEQ_CLOSING;
  end;
end;

rule "shootdown handshake"
  sequencer = SEQ_CLOSING & !any_in_transit()
==>
begin
  handshake(sequencer_range);
  push_barrier(sequencer_range);
  sequencer := SEQ_WAIT_DONE;
end;

rule "barrier sent late"
  sequencer = SEQ_HANDSHAKEN & !any_in_transit()
==>
begin
  push_barrier(sequencer_range);
  sequencer := SEQ_WAIT_DONE;
end;

rule "shootdown done"
  sequencer = SEQ_WAIT_DONE & slice_done
  & !exists r : RequesterId do
       requester[r].state != IDLE & requester[r].before_handshake
     end
==>
begin
  for c : Chunk do
    if in_range(sequencer_range, c) & cache[c].valid then
      assert cache[c].version >= slice_floor[c] "revoked chunk valid after done";
    end;
  end;
  slice_done := false;
  if FAULT = CLEAR_REQUEST_DROPPED & sequencer_range = RANGE_FULL then
    clear_pending := false;
  end;
  undefine sequencer_range;
  sequencer := SEQ_IDLE;
end;

-- Slice lookup

rule "lookup"
  queue_count > 0 & queue[0].kind = MSG_REQUEST
  & (barrier = BARRIER_NONE
     | (FAULT = BARRIER_WAITS_FOR_WALK_ONLY & barrier = BARRIER_DRAIN))
  & (cache[requester[queue[0].requester].chunk].valid | free_entry_exists())
==>
var
  r : RequesterId;
  c : Chunk;
  e : EntryId;
  owner_found : boolean;
  o : EntryId;
begin
  r := queue[0].requester;
  c := requester[r].chunk;
  assert requester[r].state = IN_SLICE "lookup of a request not in the slice";
  pop_queue();

  -- Answer a hit at once
  if cache[c].valid then
    respond(r, cache[c].version, false);
  else

    -- Park behind a live owner, else own a new fetch
    owner_found := false;
    for i : EntryId do
      if !owner_found & matchable(i, c) then
        owner_found := true;
        o := i;
      end;
    end;
    e := first_free_entry();
    entry[e].valid := true;
    entry[e].requester := r;
    entry[e].chunk := c;
    entry[e].answered := false;
    if owner_found then
      entry[e].owner := false;
      entry[e].owner_index := o;
      entry[e].late := entry[o].fill = RETURNED;
    else
      entry[e].owner := true;
      entry[e].owner_index := e;
      entry[e].late := false;
      entry[e].fill := FETCH_PENDING;
      entry[e].stale := false;
      entry[e].installed := false;
    end;
  end;
end;

-- Fetch and fill

ruleset e : EntryId do
  rule "fetch sent"
    entry[e].valid & entry[e].owner & entry[e].fill = FETCH_PENDING
    & fetch_count < MISS_CREDITS
  ==>
  begin
    fetch[fetch_count].entry := e;
    fetch[fetch_count].chunk := entry[e].chunk;
    fetch[fetch_count].read := false;
    fetch_count := fetch_count + 1;
    entry[e].fill := FETCH_OUT;
  end;
end;

ruleset f : FetchIndex; fill_error : boolean do
  rule "memory reads table"
    f < fetch_count & !fetch[f].read
    & forall g : FetchIndex do g < f -> fetch[g].read end
    & (!fill_error | errors_left > 0)
  ==>
  begin
    if fill_error then
      errors_left := errors_left - 1;
    end;
    fetch[f].read := true;
    fetch[f].version := table[fetch[f].chunk];
    fetch[f].uncorrectable := fill_error;
  end;
end;

rule "fill returns"
  fetch_count > 0 & fetch[0].read
==>
var
  returned : Fetch;
begin
  returned := fetch[0];
  for f : FetchIndex do
    if f + 1 < fetch_count then
      fetch[f] := fetch[f + 1];
    end;
  end;
  undefine fetch[fetch_count - 1];
  fetch_count := fetch_count - 1;

  alias owner : entry[returned.entry] do
    assert owner.valid & owner.owner & owner.fill = FETCH_OUT
      "fill returned to an entry that has no fetch out";
    assert owner.chunk = returned.chunk "fill landed on another chunk's entry";

    -- Drop a stale fill and fetch again
    if owner.stale then
      owner.stale := false;
      owner.fill := FETCH_PENDING;
    else
      owner.fill := RETURNED;
      owner.version := returned.version;
      owner.uncorrectable := returned.uncorrectable;
    end;
  end;
end;

ruleset o : EntryId; p : EntryId do
  rule "fill answers"
    entry[o].valid & entry[o].owner & entry[o].fill = RETURNED
    & entry[p].valid & (!entry[p].owner | !entry[p].answered)
    & (entry[p].owner_index = o
       | (FAULT = ANSWER_BY_KEY & entry[p].chunk = entry[o].chunk))
  ==>
  begin
    assert entry[p].owner_index = o "request answered by another owner's fill";
    assert !(entry[p].late & entry[o].uncorrectable)
      "request that missed after an uncorrectable fill got its table error";
    respond(entry[p].requester, entry[o].version, entry[o].uncorrectable);
    if entry[p].owner then
      entry[p].answered := true;
    else
      clear_entry(p);
    end;
  end;
end;

ruleset o : EntryId do
  rule "fill installed"
    entry[o].valid & entry[o].owner & entry[o].fill = RETURNED
    & !entry[o].uncorrectable & !entry[o].stale & !entry[o].installed
  ==>
  begin
    assert entry[o].version >= slice_floor[entry[o].chunk] "stale fill installed";
    cache[entry[o].chunk].valid := true;
    cache[entry[o].chunk].version := entry[o].version;
    entry[o].installed := true;
  end;

  rule "owner freed"
    entry[o].valid & entry[o].owner & entry[o].fill = RETURNED & entry[o].answered
    & !parked_on(o)
    & (entry[o].installed | entry[o].uncorrectable | entry[o].stale)
  ==>
  begin
    clear_entry(o);
  end;
end;

-- Slice barrier and walk

rule "barrier reaches head"
  queue_count > 0 & queue[0].kind = MSG_BARRIER & barrier = BARRIER_NONE
==>
begin
  barrier_range := queue[0].range;
  pop_queue();
  for c : Chunk do
    if in_range(barrier_range, c) then
      slice_floor[c] := committed[c];
    end;
  end;

  -- Mark every entry of the range that is not installed
  for e : EntryId do
    if entry[e].valid & entry[e].owner & in_range(barrier_range, entry[e].chunk)
       & !entry[e].installed
       & !(FAULT = RETURNED_FILL_NOT_STALE & entry[e].fill = RETURNED) then
      entry[e].stale := true;
    end;
  end;
  barrier := BARRIER_WALK;
end;

rule "walk"
  barrier = BARRIER_WALK
==>
begin
  for c : Chunk do
    if in_range(barrier_range, c) then
      cache[c].valid := false;
      undefine cache[c].version;
    end;
  end;
  barrier := BARRIER_DRAIN;
end;

rule "slice done"
  barrier = BARRIER_DRAIN & drained()
==>
begin
  assert sequencer = SEQ_WAIT_DONE & !slice_done "slice done that the sequencer does not expect";
  slice_done := true;
  barrier := BARRIER_NONE;
  undefine barrier_range;
end;

-- Toggle a bit once all is answered, so that a finished run is not a deadlock
rule "quiescent"
  !shootdown_valid & sequencer = SEQ_IDLE & !clear_pending & !slice_done
  & forall r : RequesterId do requester[r].state = IDLE end
  & queue_count = 0 & barrier = BARRIER_NONE & merge_buffer_empty() & fetch_count = 0
==>
begin
  finished := !finished;
end;

-- Properties

invariant "one fetch per chunk"
  forall a : EntryId do forall b : EntryId do
    (a != b & entry[a].valid & entry[a].owner & entry[b].valid & entry[b].owner
     & entry[a].chunk = entry[b].chunk)
    -> !(entry[a].fill != RETURNED & entry[b].fill != RETURNED)
  end end;

invariant "parked entries point at a live owner"
  forall p : EntryId do
    (entry[p].valid & !entry[p].owner)
    -> (entry[entry[p].owner_index].valid & entry[entry[p].owner_index].owner
        & entry[entry[p].owner_index].chunk = entry[p].chunk)
  end;

invariant "cache current while no shootdown runs"
  (sequencer = SEQ_IDLE & !clear_pending)
  -> forall c : Chunk do cache[c].valid -> cache[c].version >= committed[c] end;


-- Collisions that the run must reach

cover "request parked behind a returned fill"
  exists p : EntryId do entry[p].valid & !entry[p].owner & entry[p].late end;

cover "stale owner fetching again"
  exists o : EntryId do
    entry[o].valid & entry[o].owner & entry[o].stale & entry[o].fill = FETCH_OUT
  end;

cover "stale fill returned and answering"
  exists o : EntryId do
    entry[o].valid & entry[o].owner & entry[o].stale & entry[o].fill = RETURNED
  end;

cover "owner of an uncorrectable fill beside a new owner"
  exists a : EntryId do exists b : EntryId do
    a != b & entry[a].valid & entry[a].owner & entry[a].fill = RETURNED
    & entry[a].uncorrectable
    & entry[b].valid & entry[b].owner & entry[b].chunk = entry[a].chunk
  end end;

cover "request behind a barrier"
  barrier != BARRIER_NONE & queue_count > 0;

cover "table valid raised while an internal clear runs"
  clear_pending & sequencer != SEQ_IDLE & sequencer_range = RANGE_FULL;

cover "shootdown waiting behind an internal clear"
  shootdown_valid & sequencer != SEQ_IDLE & sequencer_range = RANGE_FULL;
