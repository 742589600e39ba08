-- Relocation protocol of one table

const
  KEY_COUNT: 3;
  VALUE_COUNT: 2;
  BUCKET_COUNT: 3;
  SLOT_COUNT: 1;
  STASH_COUNT: 2;
  LOOKUP_COUNT: 2;
  KICK_LIMIT: 2;
  STEP_LIMIT: 24;

type
  Key: scalarset(KEY_COUNT);
  Value: scalarset(VALUE_COUNT);
  Bucket: 0..BUCKET_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  StashIndex: 0..STASH_COUNT-1;
  LookupIndex: scalarset(LOOKUP_COUNT);
  Way: 0..1;
  KickCount: 0..KICK_LIMIT;
  StepCount: 0..STEP_LIMIT;

  Entry: record
    valid: boolean;
    key: Key;
    value: Value;
  end;

  -- Committed contents of one key
  Content: record
    valid: boolean;
    value: Value;
  end;

  -- Outcomes that a lookup may return
  Outcomes: record
    miss: boolean;
    value: array [Value] of boolean;
  end;

  Op: enum { OP_INSERT, OP_DELETE };
  UpdateOp: enum { FIND, WRITE_IF_FREE, WRITE_IF_MATCH };

  Phase: enum {
    IDLE,
    INSERT_FIND0, INSERT_FIND1, INSERT_WRITE,
    KICK_COPY, KICK_SNAPSHOT, KICK_WAIT, KICK_OVERWRITE, KICK_FIND, KICK_PLACE,
    DELETE_FIND0, DELETE_FIND1, DELETE_CLEAR,
    RETRY_FIND0, RETRY_FIND1, RETRY_WRITE
  };

  -- Engine to bank, one request in flight
  UpdateRequest: record
    valid: boolean;
    op: UpdateOp;
    bucket: Bucket;
    slot: Slot;
    key: Key;
    data: Entry;
  end;

  -- Bank to engine
  UpdateResponse: record
    valid: boolean;
    found: boolean;
    found_slot: Slot;
    free: boolean;
    free_slot: Slot;
    done: boolean;
    data: Entry;
  end;

  Command: record
    pending: boolean;
    started: boolean;
    op: Op;
    key: Key;
    value: Value;
  end;

  Lookup: record
    active: boolean;
    key: Key;
    stash_hit: boolean;
    stash_value: Value;
    done: array [Way] of boolean;
    hit: array [Way] of boolean;
    value: array [Way] of Value;
    allowed: Outcomes;
  end;

  Engine: record
    phase: Phase;
    placing: Entry;
    placing_index: StashIndex;
    placing_in_stash: boolean;
    bucket: Bucket;
    way: Way;
    victim: Entry;
    victim_slot: Slot;
    victim_index: StashIndex;
    first: UpdateResponse;
    retry_index: StashIndex;
    kicks: KickCount;
    steps: StepCount;
  end;

var
  buckets: array [Bucket] of array [Slot] of Entry;
  stash: array [StashIndex] of Entry;
  request: UpdateRequest;
  response: UpdateResponse;
  command: Command;
  engine: Engine;
  victim_counter: Slot;
  snapshot: array [LookupIndex] of boolean;
  lookups: array [LookupIndex] of Lookup;
  present: array [Key] of Content;
  way1_bucket: array [Key] of Bucket;

-- Key to bucket map, way 0 in bucket 0

function bucket_of(key: Key; way: Way): Bucket;
begin
  if way = 0 then
    return 0;
  else
    return way1_bucket[key];
  endif;
end;

function next_slot(slot: Slot): Slot;
begin
  if slot = SLOT_COUNT - 1 then
    return 0;
  else
    return slot + 1;
  endif;
end;

function stash_has_free(): boolean;
begin
  return exists i: StashIndex do !stash[i].valid endexists;
end;

function lowest_free_stash(): StashIndex;
begin
  for i: StashIndex do
    if !stash[i].valid then
      return i;
    endif;
  endfor;
  error "no free stash entry";
end;

procedure empty_entry(var entry: Entry);
begin
  entry.valid := false;
  undefine entry.key;
  undefine entry.value;
end;

procedure clear_response();
begin
  undefine response;
  response.valid := false;
end;

procedure clear_request();
begin
  undefine request;
  request.valid := false;
end;

-- Send one update request

procedure send(op: UpdateOp; bucket: Bucket; slot: Slot; key: Key; data: Entry);
begin
  assert !request.valid & !response.valid "second update request in flight";
  request.valid := true;
  request.op := op;
  request.bucket := bucket;
  request.slot := slot;
  request.key := key;
  request.data := data;
end;

procedure send_find(bucket: Bucket; slot: Slot; key: Key);
var empty: Entry;
begin
  empty_entry(empty);
  send(FIND, bucket, slot, key, empty);
  undefine request.data;
end;

procedure step();
begin
  assert engine.steps < STEP_LIMIT "command exceeds its step bound";
  engine.steps := engine.steps + 1;
end;

procedure go_idle();
begin
  undefine engine;
  engine.phase := IDLE;
  engine.steps := 0;
  for i: LookupIndex do
    snapshot[i] := false;
  endfor;
end;

-- End the command and publish its effect

procedure finish(changed: boolean);
begin
  if changed then
    if command.op = OP_INSERT then
      present[command.key].valid := true;
      present[command.key].value := command.value;
    else
      present[command.key].valid := false;
      undefine present[command.key].value;
    endif;
  endif;
  undefine command;
  command.pending := false;
  command.started := false;
  go_idle();
end;

function retry_bucket(way: Way): Bucket;
begin
  return bucket_of(stash[engine.retry_index].key, way);
end;

procedure release(index: StashIndex);
begin
  assert stash[index].valid "release of an empty stash entry";
  empty_entry(stash[index]);
end;

-- Start a kick from the bucket of the entry being placed

procedure start_kick(victim: Entry);
begin
  assert victim.valid "victim slot is empty";
  engine.victim := victim;
  engine.victim_slot := victim_counter;
  engine.phase := KICK_COPY;
end;

-- Way 1 buckets: all keys in bucket 1, or one key in bucket 2

ruleset spread: 0..1 do
  startstate
  var
    index: 0..KEY_COUNT;
  begin
    for b: Bucket do
      for s: Slot do
        empty_entry(buckets[b][s]);
      endfor;
    endfor;
    for i: StashIndex do
      empty_entry(stash[i]);
    endfor;
    clear_request();
    clear_response();
    undefine command;
    command.pending := false;
    command.started := false;
    victim_counter := 0;
    for l: LookupIndex do
      undefine lookups[l];
      lookups[l].active := false;
    endfor;
    index := 0;
    for k: Key do
      present[k].valid := false;
      undefine present[k].value;
      if index < spread then
        way1_bucket[k] := 2;
      else
        way1_bucket[k] := 1;
      endif;
      index := index + 1;
    endfor;
    go_idle();
  end;
endruleset;

-- APB command arrives

ruleset k: Key; v: Value do
  rule "insert arrives"
    !command.pending
  ==>
  begin
    command.pending := true;
    command.started := false;
    command.op := OP_INSERT;
    command.key := k;
    command.value := v;
    for l: LookupIndex do
      if lookups[l].active & lookups[l].key = k then
        lookups[l].allowed.value[v] := true;
      endif;
    endfor;
  end;
endruleset;

ruleset k: Key do
  rule "delete arrives"
    !command.pending
  ==>
  begin
    command.pending := true;
    command.started := false;
    command.op := OP_DELETE;
    command.key := k;
    undefine command.value;
    for l: LookupIndex do
      if lookups[l].active & lookups[l].key = k then
        lookups[l].allowed.miss := true;
      endif;
    endfor;
  end;
endruleset;

-- Lookup issue with the stash probe

ruleset l: LookupIndex; k: Key do
  rule "lookup issues"
    !lookups[l].active
  ==>
  begin
    undefine lookups[l];
    lookups[l].active := true;
    lookups[l].key := k;
    lookups[l].stash_hit := false;
    for i: StashIndex do
      if stash[i].valid & stash[i].key = k then
        lookups[l].stash_hit := true;
        lookups[l].stash_value := stash[i].value;
      endif;
    endfor;
    for w: Way do
      lookups[l].done[w] := false;
    endfor;
    lookups[l].allowed.miss := !present[k].valid;
    for v: Value do
      lookups[l].allowed.value[v] := false;
    endfor;
    if present[k].valid then
      lookups[l].allowed.value[present[k].value] := true;
    endif;
    if command.pending then
      if command.key = k then
        if command.op = OP_INSERT then
          lookups[l].allowed.value[command.value] := true;
        else
          lookups[l].allowed.miss := true;
        endif;
      endif;
    endif;
  end;
endruleset;

-- Bank read of a lookup, merged with its result at the top

ruleset l: LookupIndex; w: Way do
  rule "lookup bank read"
    lookups[l].active & !lookups[l].done[w]
  ==>
  begin
    alias lookup: lookups[l] do
      lookup.done[w] := true;
      lookup.hit[w] := false;
      for s: Slot do
        alias entry: buckets[bucket_of(lookup.key, w)][s] do
          if !lookup.hit[w] & entry.valid then
            if entry.key = lookup.key then
              lookup.hit[w] := true;
              lookup.value[w] := entry.value;
            endif;
          endif;
        endalias;
      endfor;

      if lookup.done[0] & lookup.done[1] then
        snapshot[l] := false;

        -- Every place that hit held a value the key had
        for v: Way do
          if lookup.hit[v] then
            assert lookup.allowed.value[lookup.value[v]] "bank returned a value the key never held";
          endif;
        endfor;
        if lookup.stash_hit then
          assert lookup.allowed.value[lookup.stash_value] "stash returned a value the key never held";
        endif;

        -- Stash first, then way 0, then way 1
        if !lookup.stash_hit & !lookup.hit[0] & !lookup.hit[1] then
          assert lookup.allowed.miss "lookup missed a present key";
        endif;

        undefine lookup;
        lookup.active := false;
      endif;
    endalias;
  end;
endruleset;

-- Bank serves the update request in one read-modify-write

rule "bank update"
  request.valid & !response.valid
==>
begin
  alias bucket: buckets[request.bucket] do
    undefine response;
    response.valid := true;
    response.found := false;
    response.free := false;
    response.done := false;
    for s: Slot do
      if !response.found & bucket[s].valid then
        if bucket[s].key = request.key then
          response.found := true;
          response.found_slot := s;
        endif;
      endif;
      if !response.free & !bucket[s].valid then
        response.free := true;
        response.free_slot := s;
      endif;
    endfor;
    response.data := bucket[request.slot];

    switch request.op
    case WRITE_IF_FREE:
      if !bucket[request.slot].valid then
        bucket[request.slot] := request.data;
        response.done := true;
      endif;
    case WRITE_IF_MATCH:
      if bucket[request.slot].valid then
        if bucket[request.slot].key = request.key then
          bucket[request.slot] := request.data;
          response.done := true;
        endif;
      endif;
    else
    endswitch;
  endalias;
  clear_request();
end;

-- Engine starts a command, ahead of any retry

rule "engine starts command"
  engine.phase = IDLE & command.pending & !command.started
==>
var
  index: StashIndex;
  in_stash: boolean;
begin
  command.started := true;
  step();
  in_stash := false;
  for i: StashIndex do
    if stash[i].valid & stash[i].key = command.key then
      in_stash := true;
      index := i;
    endif;
  endfor;

  if command.op = OP_INSERT then
    if in_stash then
      -- Replace a stash resident in place
      stash[index].value := command.value;
      finish(true);
    else
      engine.phase := INSERT_FIND0;
      send_find(bucket_of(command.key, 0), victim_counter, command.key);
    endif;
  else
    if in_stash then
      release(index);
    endif;
    engine.phase := DELETE_FIND0;
    send_find(bucket_of(command.key, 0), 0, command.key);
  endif;
end;

-- Engine starts a background retry

ruleset i: StashIndex do
  rule "engine starts retry"
    engine.phase = IDLE & !command.pending & stash[i].valid
  ==>
  begin
    step();
    engine.phase := RETRY_FIND0;
    engine.retry_index := i;
    send_find(bucket_of(stash[i].key, 0), 0, stash[i].key);
  end;
endruleset;

-- Kick steps that need no bank response

rule "kick copies victim"
  engine.phase = KICK_COPY
==>
begin
  step();
  assert stash_has_free() "no stash entry for the victim";
  engine.victim_index := lowest_free_stash();
  stash[engine.victim_index] := engine.victim;
  victim_counter := next_slot(victim_counter);
  engine.kicks := engine.kicks + 1;
  engine.phase := KICK_SNAPSHOT;
end;

rule "kick takes snapshot"
  engine.phase = KICK_SNAPSHOT
==>
begin
  step();
  for l: LookupIndex do
    snapshot[l] := lookups[l].active;
  endfor;
  engine.phase := KICK_WAIT;
end;

rule "kick overwrites victim slot"
  engine.phase = KICK_WAIT & forall l: LookupIndex do !snapshot[l] endforall
==>
begin
  step();
  engine.phase := KICK_OVERWRITE;
  send(WRITE_IF_MATCH, engine.bucket, engine.victim_slot, engine.victim.key, engine.placing);
end;

-- Engine takes a bank response

rule "engine takes update response"
  response.valid
==>
var
  empty: Entry;
  answer: UpdateResponse;
begin
  step();
  empty_entry(empty);
  answer := response;
  clear_response();
  switch engine.phase

  -- Insert: look for the key in both buckets
  case INSERT_FIND0:
    engine.first := answer;
    engine.phase := INSERT_FIND1;
    send_find(bucket_of(command.key, 1), 0, command.key);

  case INSERT_FIND1:
    engine.placing.valid := true;
    engine.placing.key := command.key;
    engine.placing.value := command.value;
    if engine.first.found then
      engine.phase := INSERT_WRITE;
      send(WRITE_IF_MATCH, bucket_of(command.key, 0), engine.first.found_slot, command.key, engine.placing);
    elsif answer.found then
      engine.phase := INSERT_WRITE;
      send(WRITE_IF_MATCH, bucket_of(command.key, 1), answer.found_slot, command.key, engine.placing);
    elsif engine.first.free then
      engine.phase := INSERT_WRITE;
      send(WRITE_IF_FREE, bucket_of(command.key, 0), engine.first.free_slot, command.key, engine.placing);
    elsif answer.free then
      engine.phase := INSERT_WRITE;
      send(WRITE_IF_FREE, bucket_of(command.key, 1), answer.free_slot, command.key, engine.placing);
    elsif stash_has_free() then
      engine.placing_in_stash := false;
      engine.bucket := bucket_of(command.key, 0);
      engine.way := 0;
      engine.kicks := 0;
      start_kick(engine.first.data);
    else
      finish(false);
    endif;
    undefine engine.first;

  case INSERT_WRITE:
    assert answer.done "insert write refused";
    finish(true);

  -- Kick: overwrite done, release the placed entry, try the victim's other bucket
  case KICK_OVERWRITE:
    assert answer.done "victim slot changed before the overwrite";
    if engine.placing_in_stash then
      release(engine.placing_index);
    endif;
    engine.way := 1 - engine.way;
    engine.bucket := bucket_of(engine.victim.key, engine.way);
    engine.phase := KICK_FIND;
    send_find(engine.bucket, victim_counter, engine.victim.key);

  case KICK_FIND:
    if answer.free then
      engine.phase := KICK_PLACE;
      send(WRITE_IF_FREE, engine.bucket, answer.free_slot, engine.victim.key, engine.victim);
    elsif engine.kicks = KICK_LIMIT | !stash_has_free() then
      -- The victim stays in the stash as a resident
      finish(true);
    else
      engine.placing := engine.victim;
      engine.placing_index := engine.victim_index;
      engine.placing_in_stash := true;
      start_kick(answer.data);
    endif;

  case KICK_PLACE:
    assert answer.done "victim placement refused";
    release(engine.victim_index);
    finish(true);

  -- Delete: clear the key from its bucket
  case DELETE_FIND0:
    if answer.found then
      engine.phase := DELETE_CLEAR;
      send(WRITE_IF_MATCH, bucket_of(command.key, 0), answer.found_slot, command.key, empty);
      undefine request.data.key;
      undefine request.data.value;
    else
      engine.phase := DELETE_FIND1;
      send_find(bucket_of(command.key, 1), 0, command.key);
    endif;

  case DELETE_FIND1:
    if answer.found then
      engine.phase := DELETE_CLEAR;
      send(WRITE_IF_MATCH, bucket_of(command.key, 1), answer.found_slot, command.key, empty);
      undefine request.data.key;
      undefine request.data.value;
    else
      finish(true);
    endif;

  case DELETE_CLEAR:
    assert answer.done "delete write refused";
    finish(true);

  -- Retry: place a resident in a free slot, then release it
  case RETRY_FIND0:
    if answer.free then
      engine.phase := RETRY_WRITE;
      send(WRITE_IF_FREE, retry_bucket(0), answer.free_slot,
           stash[engine.retry_index].key, stash[engine.retry_index]);
    else
      engine.phase := RETRY_FIND1;
      send_find(retry_bucket(1), 0, stash[engine.retry_index].key);
    endif;

  case RETRY_FIND1:
    if answer.free then
      engine.phase := RETRY_WRITE;
      send(WRITE_IF_FREE, retry_bucket(1), answer.free_slot,
           stash[engine.retry_index].key, stash[engine.retry_index]);
    else
      go_idle();
    endif;

  case RETRY_WRITE:
    assert answer.done "retry write refused";
    release(engine.retry_index);
    go_idle();

  else
    error "update response not expected in this phase";
  endswitch;
end;

-- Properties

invariant "one live value per key"
  forall k: Key do
    forall b: Bucket do forall s: Slot do
      forall i: StashIndex do
        (buckets[b][s].valid & stash[i].valid
         & buckets[b][s].key = k & stash[i].key = k) ->
        buckets[b][s].value = stash[i].value
      endforall
    endforall endforall
  endforall;

invariant "no key twice in the buckets"
  forall b1: Bucket do forall s1: Slot do
    forall b2: Bucket do forall s2: Slot do
      (buckets[b1][s1].valid & buckets[b2][s2].valid & (b1 != b2 | s1 != s2)) ->
      buckets[b1][s1].key != buckets[b2][s2].key
    endforall endforall
  endforall endforall;

invariant "no key twice in the stash"
  forall i1: StashIndex do forall i2: StashIndex do
    (stash[i1].valid & stash[i2].valid & i1 != i2) -> stash[i1].key != stash[i2].key
  endforall endforall;

invariant "idle table matches the committed contents"
  (engine.phase = IDLE & !command.pending) ->
  forall k: Key do
    (forall b: Bucket do forall s: Slot do
       (buckets[b][s].valid & buckets[b][s].key = k) ->
       (present[k].valid & buckets[b][s].value = present[k].value)
     endforall endforall)
    &
    (forall i: StashIndex do
       (stash[i].valid & stash[i].key = k) ->
       (present[k].valid & stash[i].value = present[k].value)
     endforall)
    &
    (present[k].valid ->
      ((exists b: Bucket do exists s: Slot do
          buckets[b][s].valid & buckets[b][s].key = k endexists endexists)
       != (exists i: StashIndex do stash[i].valid & stash[i].key = k endexists)))
  endforall;

invariant "waiting engine can progress"
  (engine.phase = KICK_WAIT ->
     forall l: LookupIndex do snapshot[l] -> lookups[l].active endforall)
  &
  ((engine.phase != IDLE & engine.phase != KICK_COPY & engine.phase != KICK_SNAPSHOT
    & engine.phase != KICK_WAIT) -> (request.valid | response.valid));

liveness "engine returns to idle"
  engine.phase = IDLE;

liveness "command completes"
  !command.pending;

-- Reachability of the interesting cases

cover "snapshot waits on a lookup of the victim"
  engine.phase = KICK_WAIT
  & exists l: LookupIndex do snapshot[l] & lookups[l].key = engine.victim.key endexists;

cover "victim placed in its other bucket"
  engine.phase = KICK_PLACE;

cover "chain reaches the kick limit"
  engine.phase = KICK_FIND & engine.kicks = KICK_LIMIT;

cover "delete arrives for a stash resident"
  command.pending & !command.started & command.op = OP_DELETE
  & exists i: StashIndex do stash[i].valid & stash[i].key = command.key endexists;

cover "delete arrives during a retry of its key"
  command.pending & command.op = OP_DELETE
  & (engine.phase = RETRY_FIND0 | engine.phase = RETRY_FIND1 | engine.phase = RETRY_WRITE)
  & stash[engine.retry_index].valid & stash[engine.retry_index].key = command.key;

cover "retry writes a resident"
  engine.phase = RETRY_WRITE;
