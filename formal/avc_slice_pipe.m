-- Access-vector cache slice pipeline

const
  REQUESTERS : 3;
  CHANNELS : 2;
  CHUNKS : 2;
  ENTRIES : 3;
  WAYS : 2;
  MISS_CREDITS : 2;
  QUEUE_SLOTS : 4;
  REQUEST_BUDGET : 4;
  SHOOTDOWN_BUDGET : 2;
  ERROR_BUDGET : 1;

  -- make model-faults sets FAULT to one of these, each breaks one rule
  FAULT : 0;
  OWNER_DECIDED_AT_ISSUE : 1;         -- expect: one fetch per chunk
  OWNER_FREED_UNDER_PARK : 2;         -- expect: parked entries point at a live owner
  RETURNED_FILL_NOT_STALE : 3;        -- expect: revoked chunk valid after done
  BARRIER_WAITS_FOR_WALK_ONLY : 4;    -- expect: no error
  ERROR_FILL_MATCHABLE : 5;           -- expect: got its table error
  ANSWER_BY_KEY : 6;                  -- expect: answered by another owner's fill
  STALE_NOT_MATCHABLE : 7;            -- expect: one fetch per chunk

  -- both chunks map to set 0; chunk 0 lies in the shootdown range
  RANGE_CHUNK : 0;

type
  RequesterId : 0..REQUESTERS-1;
  Channel : 0..CHANNELS-1;
  Chunk : 0..CHUNKS-1;
  EntryId : 0..ENTRIES-1;
  EntryCount : 0..ENTRIES;
  Way : 0..WAYS-1;
  Slot : 0..1;
  Version : 0..1;
  QueueIndex : 0..QUEUE_SLOTS-1;
  QueueCount : 0..QUEUE_SLOTS;
  FetchIndex : 0..MISS_CREDITS-1;
  FetchCount : 0..MISS_CREDITS;
  Arrival : 0..CHUNKS;

  MessageKind : enum { MSG_REQUEST, MSG_BARRIER };
  FillState : enum { FETCH_PENDING, FETCH_OUT, RETURNED };
  BarrierState : enum { BARRIER_NONE, BARRIER_MARKED, BARRIER_WALK, BARRIER_DRAIN };
  FillReturn : enum { FILL_NONE, FILL_GOOD, FILL_UNCORRECTABLE };
  Grant : enum { GRANT_NONE, GRANT_LOOKUP, GRANT_INSTALL, GRANT_WALK };

  Requester : record
    busy : boolean;
    chunk : Chunk;
    need : Version;
  end;

  Message : record
    kind : MessageKind;
    requester : RequesterId;
  end;

  Lookup : record
    valid : boolean;
    requester : RequesterId;
    hit : boolean;
    version : Version;
    match_found : boolean;
    match : EntryId;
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
    version : Version;
  end;

  WayWord : record
    valid : boolean;
    chunk : Chunk;
    version : Version;
  end;

  EntryArray : array[EntryId] of Entry;
  LookupCount : 0..6;

var
  table_version : Version;
  requests_left : 0..REQUEST_BUDGET;
  shootdowns_left : 0..SHOOTDOWN_BUDGET;
  errors_left : 0..ERROR_BUDGET;
  finished : boolean;

  requester : array[RequesterId] of Requester;

  queue : array[QueueIndex] of Message;
  queue_count : QueueCount;
  sram_stage : array[Slot] of Lookup;
  read_stage : array[Slot] of Lookup;
  result_stage : array[Slot] of Lookup;
  entry : EntryArray;
  set0 : array[Way] of WayWord;
  set1_valid : boolean;
  install_stage : 0..3;
  install_entry : EntryId;
  barrier : BarrierState;
  walk_step : 0..3;

  fetch : array[FetchIndex] of Fetch;
  fetch_count : FetchCount;

-- Helpers

function table_of(chunk : Chunk) : Version;
begin
  if chunk = RANGE_CHUNK then
    return table_version;
  end;
  return 0;
end;

function free_entries(entries : EntryArray) : EntryCount;
var
  count : EntryCount;
begin
  count := 0;
  for e : EntryId do
    if !entries[e].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function lookups_in_flight() : LookupCount;
var
  count : LookupCount;
begin
  count := 0;
  for s : Slot do
    if sram_stage[s].valid then
      count := count + 1;
    end;
    if read_stage[s].valid then
      count := count + 1;
    end;
    if result_stage[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function reservable() : EntryCount;
begin
  if free_entries(entry) < lookups_in_flight() then
    return 0;
  end;
  return free_entries(entry) - lookups_in_flight();
end;

function pipeline_empty() : boolean;
begin
  return lookups_in_flight() = 0;
end;

function merge_buffer_empty() : boolean;
begin
  return forall e : EntryId do !entry[e].valid end;
end;

function barrier_pending() : boolean;
begin
  return barrier != BARRIER_NONE
         | exists i : QueueIndex do i < queue_count & queue[i].kind = MSG_BARRIER end;
end;

function matchable(entries : EntryArray; o : EntryId; chunk : Chunk) : boolean;
begin
  if !entries[o].valid | !entries[o].owner | entries[o].chunk != chunk then
    return false;
  end;
  if FAULT != ERROR_FILL_MATCHABLE & entries[o].fill = RETURNED & entries[o].uncorrectable then
    return false;
  end;
  if FAULT = STALE_NOT_MATCHABLE & entries[o].stale then
    return false;
  end;
  return true;
end;

function lookup_allowed() : boolean;
begin
  return barrier = BARRIER_NONE
         | (FAULT = BARRIER_WAITS_FOR_WALK_ONLY & barrier = BARRIER_DRAIN);
end;

function marking_now() : boolean;
begin
  return barrier = BARRIER_NONE & queue_count > 0 & queue[0].kind = MSG_BARRIER;
end;

function install_candidate(o : EntryId) : boolean;
begin
  return entry[o].valid & entry[o].owner & entry[o].fill = RETURNED
         & !entry[o].uncorrectable & !entry[o].stale & !entry[o].installed
         & !(marking_now() & entry[o].chunk = RANGE_CHUNK & FAULT != RETURNED_FILL_NOT_STALE);
end;

function port_free() : boolean;
begin
  return barrier != BARRIER_WALK & install_stage != 3;
end;

function lookup_ready() : boolean;
begin
  return lookup_allowed() & queue_count > 0 & queue[0].kind = MSG_REQUEST & reservable() > 0;
end;

function install_ready() : boolean;
begin
  return install_stage = 0 & exists o : EntryId do install_candidate(o) end;
end;

function walk_ready() : boolean;
begin
  return barrier = BARRIER_MARKED & install_stage = 0;
end;

function grant_legal(grant : Grant) : boolean;
begin
  if !port_free() then
    return grant = GRANT_NONE;
  end;
  switch grant
  case GRANT_LOOKUP:
    return lookup_ready();
  case GRANT_INSTALL:
    return install_ready();
  case GRANT_WALK:
    return walk_ready();
  else
    return !lookup_ready() & !install_ready() & !walk_ready();
  end;
end;

function channel_of(r : RequesterId) : Channel;
begin
  return r % CHANNELS;
end;

function idle_requester(channel : Channel) : boolean;
begin
  return exists r : RequesterId do channel_of(r) = channel & !requester[r].busy end;
end;

function inputs_legal(arrival0 : Arrival; arrival1 : Arrival; barrier_in : boolean;
                      fill_return : FillReturn) : boolean;
var
  arrivals : 0..2;
begin
  if fill_return != FILL_NONE & fetch_count = 0 then
    return false;
  end;
  if fill_return = FILL_UNCORRECTABLE & errors_left = 0 then
    return false;
  end;
  if (arrival0 != 0 & !idle_requester(0)) | (arrival1 != 0 & !idle_requester(1)) then
    return false;
  end;
  arrivals := 0;
  if arrival0 != 0 then arrivals := arrivals + 1; end;
  if arrival1 != 0 then arrivals := arrivals + 1; end;
  if arrivals > requests_left then
    return false;
  end;
  if barrier_in & (arrivals > 0 | barrier_pending() | shootdowns_left = 0) then
    return false;
  end;
  return true;
end;

procedure clear_entry(e : EntryId);
begin
  undefine entry[e];
  entry[e].valid := false;
end;

procedure clear_lookup(var lookup : Lookup);
begin
  undefine lookup;
  lookup.valid := false;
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

procedure respond(r : RequesterId; version : Version; fill_error : boolean);
begin
  assert requester[r].busy "response to a requester with nothing outstanding";
  if !fill_error then
    assert version >= requester[r].need "request answered from the old table";
  end;
  undefine requester[r];
  requester[r].busy := false;
end;

function first_free() : EntryId;
begin
  for e : EntryId do
    if !entry[e].valid then
      return e;
    end;
  end;
  error "no merge entry for a lookup that reserved one";
end;

-- Park or own at the entry-write stage
procedure write_entry(lookup : Lookup; before : EntryArray);
var
  r : RequesterId;
  c : Chunk;
  found : boolean;
  o : EntryId;
  e : EntryId;
begin
  r := lookup.requester;
  c := requester[r].chunk;

  -- Compare with live entries, including the older lookup written this edge
  found := false;
  if FAULT = OWNER_DECIDED_AT_ISSUE then
    found := lookup.match_found;
    if found then
      o := lookup.match;
    end;
  else
    for i : EntryId do
      if !found & matchable(entry, i, c) then
        found := true;
        o := i;
      end;
    end;
  end;

  e := first_free();
  entry[e].valid := true;
  entry[e].requester := r;
  entry[e].chunk := c;
  entry[e].answered := false;
  if found then
    assert entry[o].valid & entry[o].owner & entry[o].chunk = c
      "request parked behind an entry that no longer owns its chunk";
    entry[e].owner := false;
    entry[e].owner_index := o;
    entry[e].late := before[o].valid & before[o].fill = RETURNED;
  else
    entry[e].owner := true;
    entry[e].owner_index := e;
    entry[e].late := false;
    entry[e].fill := FETCH_PENDING;
    entry[e].stale := false;
    entry[e].installed := false;
  end;
end;

-- Read set 0 for one lookup
procedure issue_lookup(var lookup : Lookup; r : RequesterId; before : EntryArray);
var
  c : Chunk;
begin
  c := requester[r].chunk;
  lookup.valid := true;
  lookup.requester := r;
  lookup.hit := false;
  for w : Way do
    if set0[w].valid & set0[w].chunk = c then
      assert !lookup.hit "chunk valid in two ways";
      lookup.hit := true;
      lookup.version := set0[w].version;
    end;
  end;
  if FAULT = OWNER_DECIDED_AT_ISSUE then
    lookup.match_found := false;
    for i : EntryId do
      if !lookup.match_found & matchable(before, i, c) then
        lookup.match_found := true;
        lookup.match := i;
      end;
    end;
  end;
end;

-- Start

startstate
begin
  table_version := 0;
  requests_left := REQUEST_BUDGET;
  shootdowns_left := SHOOTDOWN_BUDGET;
  errors_left := ERROR_BUDGET;
  finished := false;
  for r : RequesterId do
    undefine requester[r];
    requester[r].busy := false;
  end;
  undefine queue;
  queue_count := 0;
  for s : Slot do
    clear_lookup(sram_stage[s]);
    clear_lookup(read_stage[s]);
    clear_lookup(result_stage[s]);
  end;
  for e : EntryId do
    clear_entry(e);
  end;
  for w : Way do
    undefine set0[w];
    set0[w].valid := false;
  end;
  set1_valid := true;
  install_stage := 0;
  undefine install_entry;
  barrier := BARRIER_NONE;
  undefine walk_step;
  undefine fetch;
  fetch_count := 0;
end;

-- One clock cycle

ruleset arrival0 : Arrival; arrival1 : Arrival; barrier_in : boolean;
        fill_return : FillReturn; grant : Grant do
rule "cycle"
  inputs_legal(arrival0, arrival1, barrier_in, fill_return) & grant_legal(grant)
==>
var
  before : EntryArray;
  issued : array[Slot] of Lookup;
  old_fetch_count : FetchCount;
  reserve : EntryCount;
  drain_ready : boolean;
  marking : boolean;
  install_found : boolean;
  install_choice : EntryId;
  answer_found : boolean;
  answer_owner : EntryId;
  answer_entry : EntryId;
  send_found : boolean;
  send_entry : EntryId;
  returned : Fetch;
  target : Way;
  way_found : boolean;
  c : Chunk;
  parked : boolean;
  lane_busy : array[Channel] of boolean;
  arrival : Arrival;
  arrived : boolean;
begin
  -- Sample the state at the start of the cycle
  before := entry;
  old_fetch_count := fetch_count;
  reserve := reservable();
  drain_ready := barrier = BARRIER_DRAIN & merge_buffer_empty() & pipeline_empty();
  marking := marking_now();
  install_found := false;
  for o : EntryId do
    if !install_found & install_candidate(o) then
      install_found := true;
      install_choice := o;
    end;
  end;
  for s : Slot do
    clear_lookup(issued[s]);
  end;

  -- Answer hits and write entries for misses at the result stage
  for channel : Channel do
    lane_busy[channel] := false;
  end;
  for s : Slot do
    if result_stage[s].valid then
      if result_stage[s].hit then
        lane_busy[channel_of(result_stage[s].requester)] := true;
        respond(result_stage[s].requester, result_stage[s].version, false);
      else
        write_entry(result_stage[s], before);
      end;
    end;
  end;

  -- Answer one parked request from a returned fill on a lane left free
  answer_found := false;
  for o : EntryId do
    for p : EntryId do
      if !answer_found
         & before[o].valid & before[o].owner & before[o].fill = RETURNED
         & before[p].valid & (!before[p].owner | !before[p].answered)
         & !lane_busy[channel_of(before[p].requester)]
         & (before[p].owner_index = o
            | (FAULT = ANSWER_BY_KEY & before[p].chunk = before[o].chunk)) then
        answer_found := true;
        answer_owner := o;
        answer_entry := p;
      end;
    end;
  end;
  if answer_found then
    assert before[answer_entry].owner_index = answer_owner
      "request answered by another owner's fill";
    assert !(before[answer_entry].late & before[answer_owner].uncorrectable)
      "request that missed after an uncorrectable fill got its table error";
    respond(before[answer_entry].requester, before[answer_owner].version,
            before[answer_owner].uncorrectable);
    if before[answer_entry].owner then
      entry[answer_entry].answered := true;
    else
      clear_entry(answer_entry);
    end;
  end;

  -- Take a fill return, dropping a stale one
  if fill_return != FILL_NONE then
    returned := fetch[0];
    for f : FetchIndex do
      if f + 1 < fetch_count then
        fetch[f] := fetch[f + 1];
      end;
    end;
    undefine fetch[fetch_count - 1];
    fetch_count := fetch_count - 1;
    if fill_return = FILL_UNCORRECTABLE then
      errors_left := errors_left - 1;
    end;
    alias owner : entry[returned.entry] do
      assert owner.valid & owner.owner & owner.fill = FETCH_OUT
        "fill returned to an entry that has no fetch out";
      assert owner.chunk = returned.chunk "fill landed on another chunk's entry";
      if owner.stale then
        owner.stale := false;
        owner.fill := FETCH_PENDING;
      else
        owner.fill := RETURNED;
        owner.version := returned.version;
        owner.uncorrectable := fill_return = FILL_UNCORRECTABLE;
      end;
    end;
  end;

  -- Send one fetch, the memory reads the table at once
  send_found := false;
  if old_fetch_count < MISS_CREDITS then
    for e : EntryId do
      if !send_found & before[e].valid & before[e].owner & before[e].fill = FETCH_PENDING then
        send_found := true;
        send_entry := e;
      end;
    end;
  end;
  if send_found then
    fetch[fetch_count].entry := send_entry;
    fetch[fetch_count].chunk := entry[send_entry].chunk;
    fetch[fetch_count].version := table_of(entry[send_entry].chunk);
    fetch_count := fetch_count + 1;
    entry[send_entry].fill := FETCH_OUT;
  end;

  -- Mark the range stale when the barrier reaches the queue head
  if marking then
    pop_queue();
    for e : EntryId do
      if entry[e].valid & entry[e].owner & entry[e].chunk = RANGE_CHUNK
         & !entry[e].installed
         & !(FAULT = RETURNED_FILL_NOT_STALE & entry[e].fill = RETURNED) then
        entry[e].stale := true;
      end;
    end;
    barrier := BARRIER_MARKED;
  end;

  -- Use the tag RAM port
  if barrier = BARRIER_WALK then
    if walk_step = 2 then
      for w : Way do
        if set0[w].valid & set0[w].chunk = RANGE_CHUNK then
          undefine set0[w];
          set0[w].valid := false;
        end;
      end;
    end;
    if walk_step = 3 then
      set1_valid := false;
      barrier := BARRIER_DRAIN;
      undefine walk_step;
    else
      walk_step := walk_step + 1;
    end;
  elsif install_stage = 3 then

    -- Write the fill over its own way, else into an invalid way
    c := entry[install_entry].chunk;
    assert !entry[install_entry].stale "stale fill installed";
    way_found := false;
    for w : Way do
      if !way_found & set0[w].valid & set0[w].chunk = c then
        way_found := true;
        target := w;
      end;
    end;
    for w : Way do
      if !way_found & !set0[w].valid then
        way_found := true;
        target := w;
      end;
    end;
    assert way_found "no way for the fill";
    set0[target].valid := true;
    set0[target].chunk := c;
    set0[target].version := entry[install_entry].version;
    install_stage := 0;
    undefine install_entry;
  else
    if install_stage != 0 then
      install_stage := install_stage + 1;
    end;
    switch grant
    case GRANT_LOOKUP:
      issue_lookup(issued[0], queue[0].requester, before);
      pop_queue();
      if reserve >= 2 & queue_count > 0 & queue[0].kind = MSG_REQUEST then
        issue_lookup(issued[1], queue[0].requester, before);
        pop_queue();
      end;
    case GRANT_INSTALL:
      install_stage := 1;
      install_entry := install_choice;
      entry[install_choice].installed := true;
    case GRANT_WALK:
      barrier := BARRIER_WALK;
      walk_step := 1;
    end;
  end;

  -- Accept the barrier and requests from the distributor
  if barrier_in then

    -- Change the table with its barrier, so every later request must see it
    shootdowns_left := shootdowns_left - 1;
    table_version := 1;
    assert queue_count < QUEUE_SLOTS "slice queue overflow";
    queue[queue_count].kind := MSG_BARRIER;
    queue_count := queue_count + 1;
  end;
  for channel : Channel do
    arrival := (channel = 0 ? arrival0 : arrival1);
    if arrival != 0 then
      arrived := false;
      for r : RequesterId do
        if !arrived & channel_of(r) = channel & !requester[r].busy then
          arrived := true;
          requests_left := requests_left - 1;
          requester[r].busy := true;
          requester[r].chunk := arrival - 1;
          requester[r].need := table_of(requester[r].chunk);
          assert queue_count < QUEUE_SLOTS "slice queue overflow";
          queue[queue_count].kind := MSG_REQUEST;
          queue[queue_count].requester := r;
          queue_count := queue_count + 1;
        end;
      end;
    end;
  end;

  -- Advance the pipeline
  result_stage := read_stage;
  read_stage := sram_stage;
  sram_stage := issued;

  -- Report done once the walk is over and the slice has drained
  if drain_ready then
    for w : Way do
      if set0[w].valid & set0[w].chunk = RANGE_CHUNK then
        assert set0[w].version >= table_version "revoked chunk valid after done";
      end;
    end;
    assert !set1_valid "walk missed the second set";
    barrier := BARRIER_NONE;
  end;

  -- Free owners whose fill has answered and installed
  for o : EntryId do
    if entry[o].valid & entry[o].owner & entry[o].fill = RETURNED & entry[o].answered
       & !(install_stage != 0 & install_entry = o)
       & (entry[o].installed | entry[o].uncorrectable | entry[o].stale) then
      if FAULT = OWNER_FREED_UNDER_PARK then
        parked := exists p : EntryId do
          p != o & before[p].valid & !before[p].owner & before[p].owner_index = o
        end;
      else
        parked := exists p : EntryId do
          p != o & entry[p].valid & !entry[p].owner & entry[p].owner_index = o
        end;
      end;
      if !parked then
        clear_entry(o);
      end;
    end;
  end;
end;
end;

-- Toggle a bit once the slice is empty, so that a finished run is not a deadlock
rule "quiescent"
  queue_count = 0 & pipeline_empty() & merge_buffer_empty() & fetch_count = 0
  & barrier = BARRIER_NONE & install_stage = 0
  & forall r : RequesterId do !requester[r].busy end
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

invariant "chunk in one way only"
  !(set0[0].valid & set0[1].valid & set0[0].chunk = set0[1].chunk);

invariant "cache current while no shootdown runs"
  !barrier_pending()
  -> forall w : Way do
       (set0[w].valid & set0[w].chunk = RANGE_CHUNK) -> set0[w].version >= table_version
     end;

-- Collisions that the run must reach

cover "pair of misses to one chunk at the result stage"
  result_stage[0].valid & result_stage[1].valid
  & !result_stage[0].hit & !result_stage[1].hit
  & requester[result_stage[0].requester].chunk = requester[result_stage[1].requester].chunk;

cover "lookup reads the set between an install read and its write"
  install_stage = 3 & sram_stage[0].valid;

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

cover "miss at the result stage for a chunk installed since its read"
  exists s : Slot do exists w : Way do
    result_stage[s].valid & !result_stage[s].hit
    & set0[w].valid & set0[w].chunk = requester[result_stage[s].requester].chunk
  end end;

cover "owner of an uncorrectable fill beside a new owner"
  exists a : EntryId do exists b : EntryId do
    a != b & entry[a].valid & entry[a].owner & entry[a].fill = RETURNED
    & entry[a].uncorrectable
    & entry[b].valid & entry[b].owner & entry[b].chunk = entry[a].chunk
  end end;

cover "both ways valid"
  set0[0].valid & set0[1].valid;
