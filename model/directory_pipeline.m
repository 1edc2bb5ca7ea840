-- Directory pipeline cycle model

const
  STOP_COUNT: 2;
  REGION_COUNT: 3;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  QUEUE_DEPTH: 2;

  -- Each run is limited to this many REQs, cross-die snoops and single-bit errors, so every run ends.
  REQUEST_LIMIT: 4;
  SNOOP_LIMIT: 3;
  ERROR_LIMIT: 1;

  -- A REQ may follow a snoop through M1, and is retried at M3 if that snoop's hit holds its region.
  REQUEST_FOLLOWS_SNOOP: true;

  -- Rule choices. Each false value reproduces one counterexample.
  SET_INTERLOCK: true;
  HOLD_SNOOP_ON_SAME_REGION: true;
  REPLAY_CHECKS_REGION: true;
  SCRUB_FROM_REPLAY: true;
  WRITE_WAITS_FOR_LOOKUP: true;
  RESERVE_AT_ACCEPT: true;
  RETRY_ON_HELD_REGION: true;
  RETRY_ON_HELD_VICTIM: true;
  SNOOP_WAITS_AT_FIFO: true;

type
  stop_t: scalarset(STOP_COUNT);
  region_t: scalarset(REGION_COUNT);
  way_t: 0..WAY_COUNT-1;
  way_search_t: 0..WAY_COUNT;
  entry_t: 0..ENTRY_COUNT-1;
  slot_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;
  reserve_t: 0..ENTRY_COUNT;
  request_limit_t: 0..REQUEST_LIMIT;
  snoop_limit_t: 0..SNOOP_LIMIT;
  error_limit_t: 0..ERROR_LIMIT;

  opcode_t: enum {READ, EVICT, WRITE};
  operation_t: enum {LOOKUP_SNOOP, LOOKUP_READ, LOOKUP_EVICT};
  snoop_t: enum {SNOOP_SHARED, SNOOP_INVALIDATE, BACK_INVALIDATE};
  tracker_state_t: enum {TRACK_FREE, TRACK_WAIT, TRACK_WRITE};
  request_state_t: enum {REQUEST_NONE, REQUEST_FABRIC, REQUEST_MESH};
  pick_t: enum {PICK_NONE, PICK_REPLAY, PICK_REQUEST, PICK_SNOOP};
  write_t: enum {NO_WRITE, WRITE_UPDATE, WRITE_SCRUB};

  -- One SRAM word. The error flag marks a correctable error, and the fields hold the corrected value.
  word_t: record
    valid: boolean;
    tag: region_t;
    presence: array[stop_t] of boolean;
    ecc_error: boolean;
  end;

  set_t: array[way_t] of word_t;

  lookup_t: record
    valid: boolean;
    operation: operation_t;
    stop: stop_t;
    region: region_t;
    kind: snoop_t;
    replay: boolean;
    set: set_t;
  end;

  queue_entry_t: record
    stop: stop_t;
    region: region_t;
    opcode: opcode_t;
  end;

  update_t: record
    valid: boolean;
    write: array[way_t] of write_t;
    set: set_t;
    forward: boolean;
    stop: stop_t;
  end;

  tracker_entry_t: record
    state: tracker_state_t;
    region: region_t;
    kind: snoop_t;
    way: way_t;
    target: array[stop_t] of boolean;
    answered: array[stop_t] of boolean;
    requester: stop_t;
    new_region: region_t;
    word: word_t;
  end;

  table_entry_t: record
    valid: boolean;
    kind: snoop_t;
    region: region_t;
  end;

  agent_t: record
    request: request_state_t;
    opcode: opcode_t;
    region: region_t;
    drop: boolean;
    granted: array[region_t] of boolean;
    table: array[entry_t] of table_entry_t;
  end;

var
  sram: set_t;
  m2: lookup_t;
  m3: lookup_t;
  replay: lookup_t;
  update: update_t;
  tracker: array[entry_t] of tracker_entry_t;
  reserved: reserve_t;

  queue: array[slot_t] of queue_entry_t;
  queue_count: queue_count_t;
  snoop_in: lookup_t;

  agent: array[stop_t] of agent_t;

  requests_left: request_limit_t;
  snoops_left: snoop_limit_t;
  errors_left: error_limit_t;

-- Functions

procedure clear_word(var w: word_t);
begin
  w.valid := false;
  undefine w.tag;
  for s: stop_t do
    w.presence[s] := false;
  end;
  w.ecc_error := false;
end;

procedure clear_lookup(var l: lookup_t);
begin
  l.valid := false;
  undefine l.operation;
  undefine l.stop;
  undefine l.region;
  undefine l.kind;
  undefine l.replay;
  undefine l.set;
end;

procedure clear_update();
begin
  update.valid := false;
  undefine update.write;
  undefine update.set;
  undefine update.forward;
  undefine update.stop;
end;

procedure clear_tracker(t: entry_t);
begin
  tracker[t].state := TRACK_FREE;
  undefine tracker[t].region;
  undefine tracker[t].kind;
  undefine tracker[t].way;
  undefine tracker[t].requester;
  undefine tracker[t].new_region;
  undefine tracker[t].word;
  for s: stop_t do
    tracker[t].target[s] := false;
    tracker[t].answered[s] := false;
  end;
end;

function same_entry(a: word_t; b: word_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  end;
  if !a.valid then
    return true;
  end;
  return a.tag = b.tag & forall s: stop_t do a.presence[s] = b.presence[s] end;
end;

function find_way(set: set_t; r: region_t): way_search_t;
begin
  for w: way_t do
    if set[w].valid & set[w].tag = r then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function free_way(set: set_t): way_search_t;
begin
  for w: way_t do
    if !set[w].valid then
      return w;
    end;
  end;
  return WAY_COUNT;
end;

function set_has_error(set: set_t): boolean;
begin
  return exists w: way_t do set[w].ecc_error end;
end;

function region_held(r: region_t): boolean;
begin
  for t: entry_t do
    if tracker[t].state != TRACK_FREE & tracker[t].region = r then
      return true;
    end;
    if tracker[t].state != TRACK_FREE & tracker[t].kind = BACK_INVALIDATE & tracker[t].new_region = r then
      return true;
    end;
  end;
  return false;
end;

function free_entries(): reserve_t;
var count: reserve_t;
begin
  count := 0;
  for t: entry_t do
    if tracker[t].state = TRACK_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function first_free_entry(): entry_t;
begin
  for t: entry_t do
    if tracker[t].state = TRACK_FREE then
      return t;
    end;
  end;
  error "allocation finds no free tracker entry";
end;

function write_pending(): boolean;
begin
  return update.valid | exists t: entry_t do tracker[t].state = TRACK_WRITE end;
end;

function plain_snoop(l: lookup_t): boolean;
begin
  return l.operation = LOOKUP_SNOOP & !l.replay;
end;

-- A tracker write waits while M2 or M3 holds a REQ or a replay of the set, which decide from their own read.
function tracker_write_allowed(): boolean;
begin
  if !WRITE_WAITS_FOR_LOOKUP then
    return true;
  end;
  return !(m2.valid & !plain_snoop(m2)) & !(m3.valid & !plain_snoop(m3));
end;

-- A REQ may follow a snoop, and snoops, which write nothing, may follow each other every cycle unless
-- they name one region.
function may_overlap(l: lookup_t; other: lookup_t): boolean;
begin
  if REQUEST_FOLLOWS_SNOOP & l.operation != LOOKUP_SNOOP & !l.replay & plain_snoop(other) then
    return true;
  end;
  if !(plain_snoop(l) & plain_snoop(other)) then
    return false;
  end;
  return !(HOLD_SNOOP_ON_SAME_REGION & l.region = other.region);
end;

-- Hold an operation while M2 or M3 holds one of the set
function interlock_clear(l: lookup_t): boolean;
begin
  if !SET_INTERLOCK then
    return true;
  end;
  if m2.valid & !may_overlap(l, m2) then
    return false;
  end;
  if m3.valid & !may_overlap(l, m3) then
    return false;
  end;
  return true;
end;

function snoop_can_start(l: lookup_t): boolean;
begin
  return !region_held(l.region) & free_entries() > reserved;
end;

function request_lookup(): lookup_t;
var l: lookup_t;
begin
  l.valid := true;
  l.operation := (queue[0].opcode = READ ? LOOKUP_READ : LOOKUP_EVICT);
  l.stop := queue[0].stop;
  l.region := queue[0].region;
  undefine l.kind;
  l.replay := false;
  undefine l.set;
  return l;
end;

function request_at_head(): boolean;
begin
  return queue_count > 0 & queue[0].opcode != WRITE;
end;

-- Candidates for M1, when no write takes the SRAM this cycle. A replay goes first and keeps its
-- reservation, and a snoop replay waits while the tracker holds its region.
function replay_ready(): boolean;
begin
  if !replay.valid | !interlock_clear(replay) then
    return false;
  end;
  return replay.operation != LOOKUP_SNOOP | !REPLAY_CHECKS_REGION | !region_held(replay.region);
end;

function request_ready(): boolean;
begin
  if !request_at_head() | replay_ready() then
    return false;
  end;
  if snoop_in.valid & !SNOOP_WAITS_AT_FIFO & !snoop_can_start(snoop_in) then
    return false;
  end;
  if !interlock_clear(request_lookup()) then
    return false;
  end;
  return RETRY_ON_HELD_REGION | !region_held(queue[0].region);
end;

function snoop_ready(): boolean;
begin
  return snoop_in.valid & !replay_ready() & interlock_clear(snoop_in) & snoop_can_start(snoop_in);
end;

function pick_allowed(p: pick_t): boolean;
begin
  if write_pending() then
    return p = PICK_NONE;
  end;
  switch p
  case PICK_REPLAY:
    return replay_ready();
  case PICK_REQUEST:
    return request_ready();
  case PICK_SNOOP:
    return snoop_ready();
  else
    return !replay_ready() & !request_ready() & !snoop_ready();
  end;
end;

-- A READ in M3 that misses in a full set needs a victim, which the clock rule chooses freely.
function victim_allowed(v: way_t): boolean;
begin
  if m3.valid & m3.operation = LOOKUP_READ
     & find_way(m3.set, m3.region) = WAY_COUNT & free_way(m3.set) = WAY_COUNT then
    return true;
  end;
  return v = 0;
end;

procedure send_retry(s: stop_t);
begin
  assert agent[s].request = REQUEST_FABRIC "RETRY for no outstanding REQ";
  agent[s].request := REQUEST_NONE;
  undefine agent[s].opcode;
  undefine agent[s].region;
  agent[s].drop := false;
end;

procedure release_request();
begin
  if RESERVE_AT_ACCEPT then
    reserved := reserved - 1;
  end;
end;

procedure forward_to_mesh(s: stop_t);
begin
  assert agent[s].request = REQUEST_FABRIC "forwarded REQ is not outstanding";
  agent[s].request := REQUEST_MESH;
  if agent[s].opcode = READ & !agent[s].drop then
    agent[s].granted[agent[s].region] := true;
  end;
end;

procedure start_entry(t: entry_t; kind: snoop_t; r: region_t; w: way_t; word: word_t);
begin
  tracker[t].state := TRACK_WAIT;
  tracker[t].region := r;
  tracker[t].kind := kind;
  tracker[t].way := w;
  for s: stop_t do
    tracker[t].target[s] := word.presence[s];
    tracker[t].answered[s] := false;
    if word.presence[s] then
      assert !agent[s].table[t].valid "SNP on a busy snoop table entry";
      agent[s].table[t].valid := true;
      agent[s].table[t].kind := kind;
      agent[s].table[t].region := r;
    end;
  end;
end;

procedure pop_queue();
begin
  for i: slot_t do
    if i < QUEUE_DEPTH - 1 then
      queue[i] := queue[i + 1];
    end;
  end;
  undefine queue[QUEUE_DEPTH - 1];
  queue_count := queue_count - 1;
end;

procedure start_replay(l: lookup_t);
begin
  replay := l;
  replay.replay := true;
  undefine replay.set;
end;

procedure write_way(w: way_t; word: word_t);
begin
  sram[w] := word;
  sram[w].ecc_error := false;
end;

-- M3: act on the corrected set
procedure finish_lookup(l: lookup_t; scrub_allowed: boolean; victim: way_t);
var set: set_t;
    write: array[way_t] of write_t;
    hit: way_search_t;
    free: way_search_t;
    t: entry_t;
    forward: boolean;
    parked: boolean;
begin
  set := l.set;
  for w: way_t do
    set[w].ecc_error := false;
    write[w] := NO_WRITE;
  end;
  hit := find_way(set, l.region);
  free := free_way(set);
  forward := false;
  parked := false;

  switch l.operation
  case LOOKUP_SNOOP:
    reserved := reserved - 1;
    if hit < WAY_COUNT then
      for s: stop_t do
        assert set[hit].presence[s] | !agent[s].granted[l.region] "snoop hit misses a granted stop";
      end;
      start_entry(first_free_entry(), l.kind, l.region, hit, set[hit]);
    else
      for s: stop_t do
        assert !agent[s].granted[l.region] "snoop miss on a granted region";
      end;
    end;

  case LOOKUP_READ:
    release_request();
    if region_held(l.region) then
      cover "READ retried at M3 behind a snoop hit" true;
      send_retry(l.stop);
    elsif hit < WAY_COUNT then
      if !set[hit].presence[l.stop] then
        set[hit].presence[l.stop] := true;
        write[hit] := WRITE_UPDATE;
      end;
      forward := true;
    elsif free < WAY_COUNT then
      set[free].valid := true;
      set[free].tag := l.region;
      set[free].presence[l.stop] := true;
      write[free] := WRITE_UPDATE;
      forward := true;
    elsif RETRY_ON_HELD_VICTIM & region_held(set[victim].tag) then
      cover "READ retried on a held victim" true;
      send_retry(l.stop);
    else
      -- Evict the victim: back-invalidate its stops and park the READ in the entry
      cover "allocation back-invalidates" true;
      t := first_free_entry();
      start_entry(t, BACK_INVALIDATE, set[victim].tag, victim, set[victim]);
      tracker[t].requester := l.stop;
      tracker[t].new_region := l.region;
      parked := true;
    end;

  case LOOKUP_EVICT:
    release_request();
    if region_held(l.region) then
      send_retry(l.stop);
    else
      if hit < WAY_COUNT & set[hit].presence[l.stop] then
        set[hit].presence[l.stop] := false;
        write[hit] := WRITE_UPDATE;
        if forall s: stop_t do !set[hit].presence[s] end then
          clear_word(set[hit]);
        end;
      end;
      forward := true;
    end;
  end;

  -- Scrub every way that read an error and is not written anyway
  if scrub_allowed then
    for w: way_t do
      if l.set[w].ecc_error & write[w] = NO_WRITE then
        write[w] := WRITE_SCRUB;
      end;
    end;
  end;

  -- Write the new words before the REQ goes to the mesh
  if exists w: way_t do write[w] != NO_WRITE end then
    assert !update.valid "second directory update in one cycle";
    update.valid := true;
    update.write := write;
    update.set := set;
    update.forward := forward & exists w: way_t do write[w] = WRITE_UPDATE end;
    if update.forward then
      update.stop := l.stop;
    else
      undefine update.stop;
    end;
  end;
  if forward & !(exists w: way_t do write[w] = WRITE_UPDATE end) then
    forward_to_mesh(l.stop);
  end;
end;

procedure initialize();
begin
  for w: way_t do
    clear_word(sram[w]);
  end;
  clear_lookup(m2);
  clear_lookup(m3);
  clear_lookup(replay);
  clear_update();
  for t: entry_t do
    clear_tracker(t);
  end;
  reserved := 0;
  undefine queue;
  queue_count := 0;
  clear_lookup(snoop_in);
  for s: stop_t do
    agent[s].request := REQUEST_NONE;
    undefine agent[s].opcode;
    undefine agent[s].region;
    agent[s].drop := false;
    for r: region_t do
      agent[s].granted[r] := false;
    end;
    for t: entry_t do
      agent[s].table[t].valid := false;
      undefine agent[s].table[t].kind;
      undefine agent[s].table[t].region;
    end;
  end;
  requests_left := REQUEST_LIMIT;
  snoops_left := SNOOP_LIMIT;
  errors_left := ERROR_LIMIT;
end;

function busy(): boolean;
begin
  return m2.valid | m3.valid | replay.valid | update.valid | queue_count > 0 | snoop_in.valid
    | (exists t: entry_t do tracker[t].state != TRACK_FREE end)
    | (exists s: stop_t do agent[s].request != REQUEST_NONE end);
end;

startstate
begin
  initialize();
end;

-- Clock: one cycle of M1, M2 and M3

ruleset pick: pick_t; victim: way_t do

  rule "clock"
    busy() & pick_allowed(pick) & victim_allowed(victim)
  ==>
  var entering: lookup_t;
      leaving: lookup_t;
      done: boolean;
  begin
    clear_lookup(entering);

    -- Write first: the M3 update, else one tracker entry
    done := false;
    if update.valid then
      for w: way_t do
        if update.write[w] = WRITE_SCRUB then
          assert same_entry(update.set[w], sram[w]) "scrub overwrites a newer entry";
        end;
        if update.write[w] != NO_WRITE then
          write_way(w, update.set[w]);
        end;
      end;
      if update.forward then
        forward_to_mesh(update.stop);
      end;
      clear_update();
      done := true;
    end;
    for t: entry_t do
      if !done & tracker[t].state = TRACK_WRITE & tracker_write_allowed() then
        write_way(tracker[t].way, tracker[t].word);
        if tracker[t].kind = BACK_INVALIDATE then
          forward_to_mesh(tracker[t].requester);
        end;
        clear_tracker(t);
        done := true;
      end;
    end;
    leaving := m3;

    -- Else M1 takes the picked operation and reads the set
    switch pick
    case PICK_REPLAY:
      if replay.operation != LOOKUP_SNOOP & region_held(replay.region) then
        send_retry(replay.stop);
        release_request();
      else
        entering := replay;
      end;
      clear_lookup(replay);
    case PICK_REQUEST:
      if region_held(queue[0].region) then
        cover "REQ retried on a held region" true;
        send_retry(queue[0].stop);
        release_request();
      else
        entering := request_lookup();
      end;
      pop_queue();
    case PICK_SNOOP:
      entering := snoop_in;
      clear_lookup(snoop_in);
    end;
    if entering.valid then
      if entering.operation = LOOKUP_SNOOP & !entering.replay then
        reserved := reserved + 1;
      end;
      entering.set := sram;
    end;

    -- Pass WRITE at the REQ queue head straight to the mesh
    if pick != PICK_REQUEST & queue_count > 0 & queue[0].opcode = WRITE then
      forward_to_mesh(queue[0].stop);
      pop_queue();
    end;

    -- M3: replay on a single-bit error unless a replay already waits, else finish
    if leaving.valid then
      if set_has_error(leaving.set) & !leaving.replay & SCRUB_FROM_REPLAY & !replay.valid then
        cover "lookup replayed on a single-bit error" true;
        start_replay(leaving);
      else
        if set_has_error(leaving.set) & (leaving.replay | !SCRUB_FROM_REPLAY) then
          cover "scrub" true;
        end;
        finish_lookup(leaving, leaving.replay | !SCRUB_FROM_REPLAY, victim);
      end;
    end;

    if m2.valid & m3.valid & plain_snoop(m2) & plain_snoop(m3) then
      cover "snoop lookups of one set in consecutive cycles" true;
    end;

    m3 := m2;
    m2 := entering;
  end;

end;

-- Bridge REQ queue: a READ or EVICT is taken only with an unreserved tracker entry

ruleset s: stop_t; r: region_t; opcode: opcode_t do

  rule "agent sends REQ"
    requests_left > 0 & agent[s].request = REQUEST_NONE & queue_count < QUEUE_DEPTH
    & (opcode = READ | agent[s].granted[r])
    & (opcode = WRITE | !RESERVE_AT_ACCEPT | free_entries() > reserved)
  ==>
  begin
    requests_left := requests_left - 1;
    agent[s].request := REQUEST_FABRIC;
    agent[s].opcode := opcode;
    agent[s].region := r;
    agent[s].drop := false;
    if opcode = EVICT then
      agent[s].granted[r] := false;
    end;
    queue[queue_count].stop := s;
    queue[queue_count].region := r;
    queue[queue_count].opcode := opcode;
    queue_count := queue_count + 1;
    if opcode != WRITE & RESERVE_AT_ACCEPT then
      reserved := reserved + 1;
    end;
  end;

end;

ruleset s: stop_t do

  rule "mesh answers REQ"
    agent[s].request = REQUEST_MESH
  ==>
  begin
    agent[s].request := REQUEST_NONE;
    undefine agent[s].opcode;
    undefine agent[s].region;
    agent[s].drop := false;
  end;

end;

ruleset r: region_t; kind: snoop_t do

  rule "mesh sends SNP"
    snoops_left > 0 & !snoop_in.valid & kind != BACK_INVALIDATE
  ==>
  begin
    snoops_left := snoops_left - 1;
    snoop_in.valid := true;
    snoop_in.operation := LOOKUP_SNOOP;
    snoop_in.region := r;
    snoop_in.kind := kind;
    snoop_in.replay := false;
  end;

end;

ruleset w: way_t do

  rule "single-bit error in a way"
    errors_left > 0 & !set_has_error(sram)
  ==>
  begin
    errors_left := errors_left - 1;
    sram[w].ecc_error := true;
  end;

end;

-- The agent answers after its write-back of the region has returned. The SRSP is matched to the entry by tag.
ruleset t: entry_t; s: stop_t do

  rule "agent answers SNP"
    agent[s].table[t].valid
    & !(agent[s].request != REQUEST_NONE & agent[s].opcode = WRITE & agent[s].region = agent[s].table[t].region)
  ==>
  var r: region_t;
  begin
    r := agent[s].table[t].region;
    if agent[s].table[t].kind != SNOOP_SHARED then
      agent[s].granted[r] := false;
      if agent[s].request != REQUEST_NONE & agent[s].opcode = READ & agent[s].region = r then
        agent[s].drop := true;
      end;
    end;
    agent[s].table[t].valid := false;
    undefine agent[s].table[t].kind;
    undefine agent[s].table[t].region;

    assert tracker[t].state = TRACK_WAIT & tracker[t].target[s] & !tracker[t].answered[s] "SRSP not expected";
    tracker[t].answered[s] := true;

    -- Complete the entry when the last target has answered
    if forall i: stop_t do tracker[t].answered[i] = tracker[t].target[i] end then
      switch tracker[t].kind
      case SNOOP_SHARED:
        clear_tracker(t);
      case SNOOP_INVALIDATE:
        tracker[t].state := TRACK_WRITE;
        clear_word(tracker[t].word);
      case BACK_INVALIDATE:
        tracker[t].state := TRACK_WRITE;
        clear_word(tracker[t].word);
        tracker[t].word.valid := true;
        tracker[t].word.tag := tracker[t].new_region;
        tracker[t].word.presence[tracker[t].requester] := true;
      end;
    end;
  end;

end;

-- End of a run: every operation has completed, so start again
rule "run ends"
  !busy() & requests_left = 0 & snoops_left = 0
==>
begin
  initialize();
end;

rule "environment stops"
  requests_left > 0 | snoops_left > 0 | errors_left > 0
==>
begin
  requests_left := 0;
  snoops_left := 0;
  errors_left := 0;
end;

-- Properties

invariant "no write lost: every granted stop is in the presence vector"
  forall s: stop_t do forall r: region_t do
    agent[s].granted[r] -> exists w: way_t do sram[w].valid & sram[w].tag = r & sram[w].presence[s] end
  end end;

invariant "one way per region"
  forall i: way_t do forall j: way_t do
    (i != j & sram[i].valid & sram[j].valid) -> sram[i].tag != sram[j].tag
  end end;

invariant "tracker reservations within free entries"
  reserved <= free_entries();
