-- Directory pipeline cycle model

const
  STOP_COUNT: 2;
  REGION_COUNT: 3;
  WAY_COUNT: 2;
  ENTRY_COUNT: 2;
  LOOKUP_DEPTH: 2;
  DIRECT_DEPTH: 2;
  REPLAY_DEPTH: 2;

  -- Each run is limited to this many REQs, cross-die snoops and single-bit errors, so every run ends.
  REQUEST_LIMIT: 3;
  SNOOP_LIMIT: 3;
  ERROR_LIMIT: 1;

  -- A REQ may follow a snoop through M1, and is retried at M3 if that snoop's hit holds its region.
  REQUEST_FOLLOWS_SNOOP: true;

  -- Check that replays leave M1 to other operations within STREAK_LIMIT cycles, and that every run can still
  -- end from every state. The second check is slow, so it runs at a smaller size.
  CHECK_PROGRESS: false;
  CHECK_ENDS: false;
  STREAK_LIMIT: 6;

  -- Check that snoops of one region are looked up in their order of arrival. Without it, the replay rules as
  -- first built show their other fault, replays that hold one another for ever.
  CHECK_ORDER: true;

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
  ONLY_OPEN_ENTRY_HOLDS: true;
  FOLLOW_WAITING_SNOOPS: true;
  REPLAY_BY_AGE: true;

  -- The bridge queues READ and EVICT for the directory and WRITE for the mesh. With false, every REQ waits in
  -- the lookup queue, one FIFO, as the bridge was first built.
  SPLIT_REQ_QUEUE: true;

type
  stop_t: scalarset(STOP_COUNT);
  region_t: scalarset(REGION_COUNT);
  way_t: 0..WAY_COUNT-1;
  way_search_t: 0..WAY_COUNT;
  entry_t: 0..ENTRY_COUNT-1;
  entry_search_t: 0..ENTRY_COUNT;
  lookup_slot_t: 0..LOOKUP_DEPTH-1;
  lookup_count_t: 0..LOOKUP_DEPTH;
  direct_slot_t: 0..DIRECT_DEPTH-1;
  direct_count_t: 0..DIRECT_DEPTH;
  replay_slot_t: scalarset(REPLAY_DEPTH);
  replay_count_t: 0..REPLAY_DEPTH;
  replay_rank_t: 0..REPLAY_DEPTH-1;
  reserve_t: 0..ENTRY_COUNT;
  request_limit_t: 0..REQUEST_LIMIT;
  snoop_limit_t: 0..SNOOP_LIMIT;
  error_limit_t: 0..ERROR_LIMIT;
  streak_t: 0..STREAK_LIMIT;

  opcode_t: enum {READ, EVICT, WRITE};
  operation_t: enum {LOOKUP_SNOOP, LOOKUP_READ, LOOKUP_EVICT};
  snoop_t: enum {SNOOP_SHARED, SNOOP_INVALIDATE, BACK_INVALIDATE};
  tracker_state_t: enum {TRACK_FREE, TRACK_WAIT, TRACK_WRITE};
  request_state_t: enum {REQUEST_NONE, REQUEST_FABRIC, REQUEST_MESH};
  pick_t: enum {PICK_NONE, PICK_REPLAY, PICK_REQUEST, PICK_SNOOP};
  write_t: enum {NO_WRITE, WRITE_UPDATE, WRITE_SCRUB};
  outcome_t: enum {AHEAD_NONE, AHEAD_OPENED, AHEAD_KEPT, AHEAD_MISSED};

  -- One SRAM word. The error flag marks a correctable error, and the fields hold the corrected value.
  word_t: record
    valid: boolean;
    tag: region_t;
    presence: array[stop_t] of boolean;
    ecc_error: boolean;
  end;

  set_t: array[way_t] of word_t;

  -- A lookup in M1 to M3. A queued lookup is a replay from the queue entry named by slot. Holder, follows
  -- and ahead are found in M2.
  lookup_t: record
    valid: boolean;
    operation: operation_t;
    stop: stop_t;
    region: region_t;
    kind: snoop_t;
    replay: boolean;
    queued: boolean;
    slot: replay_slot_t;
    set: set_t;
    holder: entry_search_t;
    follows: boolean;
    ahead: boolean;
  end;

  -- A replay queue entry keeps its age while its replay is in M2 and M3
  replay_t: record
    valid: boolean;
    lookup: lookup_t;
    rank: replay_rank_t;
    in_flight: boolean;
    waiting: boolean;
    wait: entry_t;
  end;

  lookup_entry_t: record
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
  replays: array[replay_slot_t] of replay_t;
  update: update_t;
  tracker: array[entry_t] of tracker_entry_t;
  reserved: reserve_t;

  -- Entries freed in this cycle, and those freed in the cycle before as the registered vector
  freeing: array[entry_t] of boolean;
  freed: array[entry_t] of boolean;

  -- What the snoop that left M3 in the cycle before did, for the lookup behind it
  ahead_outcome: outcome_t;
  ahead_entry: entry_t;
  ahead_hit: boolean;

  lookup_queue: array[lookup_slot_t] of lookup_entry_t;
  lookup_count: lookup_count_t;
  direct_queue: array[direct_slot_t] of stop_t;
  direct_count: direct_count_t;
  snoop_in: lookup_t;

  agent: array[stop_t] of agent_t;

  requests_left: request_limit_t;
  snoops_left: snoop_limit_t;
  errors_left: error_limit_t;

  -- Cycles running in which M1 took a replay
  replay_streak: streak_t;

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
  undefine l.queued;
  undefine l.slot;
  undefine l.set;
  undefine l.holder;
  undefine l.follows;
  undefine l.ahead;
end;

procedure clear_replay(s: replay_slot_t);
begin
  replays[s].valid := false;
  clear_lookup(replays[s].lookup);
  undefine replays[s].rank;
  undefine replays[s].in_flight;
  undefine replays[s].waiting;
  undefine replays[s].wait;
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

procedure free_entry(t: entry_t);
begin
  clear_tracker(t);
  freeing[t] := true;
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

function region_holder(r: region_t): entry_search_t;
begin
  for t: entry_t do
    if tracker[t].state != TRACK_FREE & tracker[t].region = r then
      return t;
    end;
    if tracker[t].state != TRACK_FREE & tracker[t].kind = BACK_INVALIDATE & tracker[t].new_region = r then
      return t;
    end;
  end;
  return ENTRY_COUNT;
end;

function region_held(r: region_t): boolean;
begin
  return region_holder(r) != ENTRY_COUNT;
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

function fresh_snoop(l: lookup_t): boolean;
begin
  return l.valid & l.operation = LOOKUP_SNOOP & !l.queued;
end;

-- Replay queue

function replay_count(): replay_count_t;
var count: replay_count_t;
begin
  count := 0;
  for s: replay_slot_t do
    if replays[s].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function replay_free(): replay_slot_t;
begin
  for s: replay_slot_t do
    if !replays[s].valid then
      return s;
    end;
  end;
  error "replay queue has no free entry";
end;

-- A new snoop reserves a replay entry when it leaves M1, so it counts from then on
function replay_room(): boolean;
var count: 0..REPLAY_DEPTH + 2;
begin
  count := replay_count();
  if fresh_snoop(m2) then
    count := count + 1;
  end;
  if fresh_snoop(m3) then
    count := count + 1;
  end;
  return count < REPLAY_DEPTH;
end;

-- A snoop waits in the queue behind every older snoop of its region
function replay_blocked(s: replay_slot_t): boolean;
begin
  if !REPLAY_BY_AGE | replays[s].lookup.operation != LOOKUP_SNOOP then
    return false;
  end;
  return exists j: replay_slot_t do
    replays[j].valid & j != s & replays[j].lookup.operation = LOOKUP_SNOOP
    & replays[j].lookup.region = replays[s].lookup.region & replays[j].rank < replays[s].rank
  end;
end;

-- A new snoop in M2 follows every snoop of its region in the queue except the one in M3, whose outcome
-- counts in the next cycle
function snoop_queued(r: region_t; ahead: lookup_t): boolean;
begin
  return exists j: replay_slot_t do
    replays[j].valid & !(ahead.valid & ahead.queued & ahead.slot = j)
    & replays[j].lookup.operation = LOOKUP_SNOOP & replays[j].lookup.region = r
  end;
end;

-- A tracker write waits while M2 or M3 holds a REQ or a scrub replay of the set, which decide from their own read.
function tracker_write_allowed(): boolean;
begin
  if !WRITE_WAITS_FOR_LOOKUP then
    return true;
  end;
  return !(m2.valid & !plain_snoop(m2)) & !(m3.valid & !plain_snoop(m3));
end;

-- A REQ may follow a snoop, and snoops, which write nothing, may follow each other every cycle
function may_overlap(l: lookup_t; other: lookup_t): boolean;
begin
  if REQUEST_FOLLOWS_SNOOP & l.operation != LOOKUP_SNOOP & !l.replay & plain_snoop(other) then
    return true;
  end;
  return plain_snoop(l) & plain_snoop(other);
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

function snoop_can_start(): boolean;
begin
  return free_entries() > reserved;
end;

function replay_ready(s: replay_slot_t): boolean;
begin
  if !replays[s].valid | replays[s].in_flight | replays[s].waiting | replay_blocked(s) then
    return false;
  end;
  if !interlock_clear(replays[s].lookup) then
    return false;
  end;
  return replays[s].lookup.operation != LOOKUP_SNOOP | snoop_can_start();
end;

-- The oldest ready replay goes. As first built, any ready replay may go, which covers the lowest-numbered.
function replay_chosen(s: replay_slot_t): boolean;
begin
  if !replay_ready(s) then
    return false;
  end;
  return !REPLAY_BY_AGE | !exists j: replay_slot_t do replay_ready(j) & replays[j].rank < replays[s].rank end;
end;

function any_replay_ready(): boolean;
begin
  return exists s: replay_slot_t do replay_ready(s) end;
end;

function request_lookup(): lookup_t;
var l: lookup_t;
begin
  clear_lookup(l);
  l.valid := true;
  l.operation := (lookup_queue[0].opcode = READ ? LOOKUP_READ : LOOKUP_EVICT);
  l.stop := lookup_queue[0].stop;
  l.region := lookup_queue[0].region;
  l.replay := false;
  l.queued := false;
  return l;
end;

function request_at_head(): boolean;
begin
  return lookup_count > 0 & lookup_queue[0].opcode != WRITE;
end;

-- Candidates for M1, when no write takes the SRAM this cycle. A replay goes first.
function request_ready(): boolean;
begin
  if !request_at_head() | any_replay_ready() then
    return false;
  end;
  if snoop_in.valid & !SNOOP_WAITS_AT_FIFO & !snoop_can_start() then
    return false;
  end;
  if !interlock_clear(request_lookup()) then
    return false;
  end;
  return RETRY_ON_HELD_REGION | !region_held(lookup_queue[0].region);
end;

function snoop_ready(): boolean;
begin
  return snoop_in.valid & !any_replay_ready() & interlock_clear(snoop_in) & snoop_can_start() & replay_room();
end;

function pick_allowed(p: pick_t; s: replay_slot_t): boolean;
begin
  if write_pending() then
    return p = PICK_NONE;
  end;
  switch p
  case PICK_REPLAY:
    return replay_chosen(s);
  case PICK_REQUEST:
    return request_ready();
  case PICK_SNOOP:
    return snoop_ready();
  else
    return !any_replay_ready() & !request_ready() & !snoop_ready();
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

procedure pop_lookup();
begin
  for i: lookup_slot_t do
    if i < LOOKUP_DEPTH - 1 then
      lookup_queue[i] := lookup_queue[i + 1];
    end;
  end;
  undefine lookup_queue[LOOKUP_DEPTH - 1];
  lookup_count := lookup_count - 1;
end;

procedure pop_direct();
begin
  for i: direct_slot_t do
    if i + 1 < direct_count then
      direct_queue[i] := direct_queue[i + 1];
    end;
  end;
  undefine direct_queue[DIRECT_DEPTH - 1];
  direct_count := direct_count - 1;
end;

-- Put a lookup back into its own replay entry, or into a free one behind every other entry
procedure push_replay(l: lookup_t; waiting: boolean; wait: entry_search_t);
var s: replay_slot_t;
begin
  if !l.queued then
    s := replay_free();
    replays[s].valid := true;
    replays[s].rank := replay_count() - 1;
  else
    s := l.slot;
    assert replays[s].valid & replays[s].in_flight "replay returns to an entry it does not own";
  end;
  replays[s].lookup := l;
  replays[s].lookup.queued := true;
  replays[s].lookup.slot := s;
  undefine replays[s].lookup.set;
  undefine replays[s].lookup.holder;
  undefine replays[s].lookup.follows;
  undefine replays[s].lookup.ahead;
  replays[s].in_flight := false;
  replays[s].waiting := waiting;
  if waiting then
    replays[s].wait := wait;
  else
    undefine replays[s].wait;
  end;
end;

procedure remove_replay(s: replay_slot_t);
var rank: replay_rank_t;
begin
  rank := replays[s].rank;
  clear_replay(s);
  for j: replay_slot_t do
    if replays[j].valid & replays[j].rank > rank then
      replays[j].rank := replays[j].rank - 1;
    end;
  end;
end;

procedure write_way(w: way_t; word: word_t);
begin
  sram[w] := word;
  sram[w].ecc_error := false;
end;

-- M2: compare the lookup with the tracker, the snoop in M3 and the waiting snoops, before this cycle's M3
procedure compare_in_m2(var l: lookup_t; ahead: lookup_t);
begin
  if l.operation != LOOKUP_SNOOP then
    undefine l.holder;
    undefine l.follows;
    undefine l.ahead;
    return;
  end;
  if !l.queued | REPLAY_CHECKS_REGION then
    l.holder := region_holder(l.region);
  else
    l.holder := ENTRY_COUNT;
  end;
  l.follows := FOLLOW_WAITING_SNOOPS & !l.queued & snoop_queued(l.region, ahead);
  l.ahead := ahead.valid & ahead.operation = LOOKUP_SNOOP & ahead.region = l.region;
end;

-- M3: act on the corrected set
procedure finish_lookup(l: lookup_t; scrub_allowed: boolean; victim: way_t);
var set: set_t;
    write: array[way_t] of write_t;
    hit: way_search_t;
    free: way_search_t;
    t: entry_t;
    forward: boolean;
begin
  set := l.set;
  for w: way_t do
    set[w].ecc_error := false;
    write[w] := NO_WRITE;
  end;
  hit := find_way(set, l.region);
  free := free_way(set);
  forward := false;

  switch l.operation
  case LOOKUP_SNOOP:
    assert !region_held(l.region) "snoop looked up while its region is held";
    assert !CHECK_ORDER | !exists j: replay_slot_t do
      replays[j].valid & !(l.queued & l.slot = j) & replays[j].lookup.operation = LOOKUP_SNOOP
      & replays[j].lookup.region = l.region
      & (!l.queued | replays[j].rank < replays[l.slot].rank)
    end "snoop looked up ahead of an older snoop of its region";
    if hit < WAY_COUNT then
      for s: stop_t do
        assert set[hit].presence[s] | !agent[s].granted[l.region] "snoop hit misses a granted stop";
      end;
      t := first_free_entry();
      start_entry(t, l.kind, l.region, hit, set[hit]);
      ahead_outcome := AHEAD_OPENED;
      ahead_entry := t;
    else
      for s: stop_t do
        assert !agent[s].granted[l.region] "snoop miss on a granted region";
      end;
      ahead_outcome := AHEAD_MISSED;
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

-- M3 for one lookup. A snoop is held when the tracker has its region, when the snoop ahead of it opened an
-- entry for its region, or, for a new snoop, when an older snoop of its region has not been looked up.
procedure leave_m3(l: lookup_t; victim: way_t; entering: lookup_t);
var opened: boolean;
    kept: boolean;
    behind_held: boolean;
    held: boolean;
    wait: entry_search_t;
    single: boolean;
    room: 0..REPLAY_DEPTH + 2;
    outcome: outcome_t;
    hit: boolean;
    scrub: lookup_t;
begin
  single := set_has_error(l.set) & !l.replay & SCRUB_FROM_REPLAY;
  outcome := AHEAD_NONE;
  hit := find_way(l.set, l.region) < WAY_COUNT;

  if l.operation = LOOKUP_SNOOP then
    reserved := reserved - 1;
    opened := HOLD_SNOOP_ON_SAME_REGION & l.ahead & ahead_outcome = AHEAD_OPENED;
    kept := l.ahead & ahead_outcome = AHEAD_KEPT & !l.queued & FOLLOW_WAITING_SNOOPS;
    behind_held := !ONLY_OPEN_ENTRY_HOLDS & l.ahead & ahead_outcome = AHEAD_KEPT & ahead_hit;
    held := l.holder != ENTRY_COUNT | l.follows | opened | kept | behind_held;
    wait := opened ? ahead_entry : l.holder;
    if single then
      cover "snoop replayed on a single-bit error" true;
      scrub := l;
      scrub.replay := true;
      push_replay(scrub, false, ENTRY_COUNT);
      outcome := AHEAD_KEPT;
    elsif held then
      cover "snoop held in M2" true;
      if wait != ENTRY_COUNT & !behind_held then
        push_replay(l, !freed[wait], wait);
      else
        push_replay(l, false, ENTRY_COUNT);
      end;
      outcome := AHEAD_KEPT;
    else
      if set_has_error(l.set) then
        cover "scrub" true;
      end;
      finish_lookup(l, l.replay | !SCRUB_FROM_REPLAY, victim);
      outcome := ahead_outcome;
      if l.queued then
        remove_replay(l.slot);
      end;
    end;
  else
    room := replay_count();
    if fresh_snoop(m2) then
      room := room + 1;
    end;
    if fresh_snoop(entering) then
      room := room + 1;
    end;
    if single & (l.queued | room < REPLAY_DEPTH) then
      cover "REQ replayed on a single-bit error" true;
      scrub := l;
      scrub.replay := true;
      push_replay(scrub, false, ENTRY_COUNT);
    elsif single then
      cover "REQ retried for want of a replay entry" true;
      release_request();
      send_retry(l.stop);
    else
      if set_has_error(l.set) then
        cover "scrub" true;
      end;
      finish_lookup(l, l.replay | !SCRUB_FROM_REPLAY, victim);
      if l.queued then
        remove_replay(l.slot);
      end;
    end;
  end;

  ahead_outcome := outcome;
  if outcome = AHEAD_OPENED then
    ahead_hit := true;
  elsif outcome = AHEAD_NONE then
    undefine ahead_hit;
    undefine ahead_entry;
  else
    ahead_hit := hit;
    undefine ahead_entry;
  end;
end;

procedure initialize();
begin
  for w: way_t do
    clear_word(sram[w]);
  end;
  clear_lookup(m2);
  clear_lookup(m3);
  for s: replay_slot_t do
    clear_replay(s);
  end;
  clear_update();
  for t: entry_t do
    clear_tracker(t);
    freeing[t] := false;
    freed[t] := false;
  end;
  reserved := 0;
  ahead_outcome := AHEAD_NONE;
  undefine ahead_entry;
  undefine ahead_hit;
  undefine lookup_queue;
  lookup_count := 0;
  undefine direct_queue;
  direct_count := 0;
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
  replay_streak := 0;
end;

function busy(): boolean;
begin
  return m2.valid | m3.valid | replay_count() > 0 | update.valid | lookup_count > 0 | direct_count > 0
    | snoop_in.valid
    | (exists t: entry_t do tracker[t].state != TRACK_FREE end)
    | (exists s: stop_t do agent[s].request != REQUEST_NONE end);
end;

startstate
begin
  initialize();
end;

-- Clock: one cycle of M1, M2 and M3

ruleset pick: pick_t; victim: way_t; s: replay_slot_t do

  rule "clock"
    busy() & pick_allowed(pick, s) & victim_allowed(victim)
  ==>
  var entering: lookup_t;
      leaving: lookup_t;
      done: boolean;
  begin
    clear_lookup(entering);
    leaving := m3;

    -- M2 compares from the state at the start of the cycle
    if m2.valid then
      compare_in_m2(m2, leaving);
    end;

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
        free_entry(t);
        done := true;
      end;
    end;

    -- Cover a REQ that meets its held region, retried at M1 or, without that rule, waiting at the queue head
    if request_at_head() & region_held(lookup_queue[0].region) & (pick = PICK_REQUEST | !RETRY_ON_HELD_REGION) then
      cover "REQ meets its held region" true;
    end;

    -- Else M1 takes the picked operation and reads the set
    switch pick
    case PICK_REPLAY:
      if replays[s].lookup.operation != LOOKUP_SNOOP & region_held(replays[s].lookup.region) then
        send_retry(replays[s].lookup.stop);
        release_request();
        remove_replay(s);
      else
        entering := replays[s].lookup;
        replays[s].in_flight := true;
      end;
    case PICK_REQUEST:
      if region_held(lookup_queue[0].region) then
        send_retry(lookup_queue[0].stop);
        release_request();
      else
        entering := request_lookup();
      end;
      pop_lookup();
    case PICK_SNOOP:
      entering := snoop_in;
      entering.queued := false;
      clear_lookup(snoop_in);
    end;
    if entering.valid then
      if entering.operation = LOOKUP_SNOOP then
        reserved := reserved + 1;
      end;
      entering.set := sram;
    end;
    if CHECK_PROGRESS & pick = PICK_REPLAY then
      assert replay_streak < STREAK_LIMIT "replays take M1 in every cycle";
      replay_streak := replay_streak + 1;
    else
      replay_streak := 0;
    end;

    -- Send the direct queue head to the mesh
    if direct_count > 0 then
      forward_to_mesh(direct_queue[0]);
      pop_direct();
    end;

    -- Pass a WRITE at the head of the one FIFO, as the bridge was first built
    if !SPLIT_REQ_QUEUE & pick != PICK_REQUEST & lookup_count > 0 & lookup_queue[0].opcode = WRITE then
      forward_to_mesh(lookup_queue[0].stop);
      pop_lookup();
    end;

    -- Wake the replays whose tracker entry was freed in the cycle before
    for j: replay_slot_t do
      if replays[j].valid & !replays[j].in_flight & replays[j].waiting then
        if freed[replays[j].wait] then
          replays[j].waiting := false;
          undefine replays[j].wait;
        end;
      end;
    end;

    -- M3
    if leaving.valid then
      leave_m3(leaving, victim, entering);
    else
      ahead_outcome := AHEAD_NONE;
      undefine ahead_entry;
      undefine ahead_hit;
    end;

    if m2.valid & m3.valid & plain_snoop(m2) & plain_snoop(m3) then
      cover "snoop lookups of one set in consecutive cycles" true;
    end;

    m3 := m2;
    m2 := entering;

    -- Keep the outcome and the freed entries only where a later cycle reads them
    if !(m3.valid & m3.operation = LOOKUP_SNOOP & m3.ahead) then
      ahead_outcome := AHEAD_NONE;
      undefine ahead_entry;
      undefine ahead_hit;
    end;
    for t: entry_t do
      freed[t] := freeing[t]
                  & ((m3.valid & m3.operation = LOOKUP_SNOOP)
                     | exists j: replay_slot_t do replays[j].valid & replays[j].waiting & replays[j].wait = t end);
      freeing[t] := false;
    end;
  end;

end;

-- Bridge arrival: every REQ needs direct queue room, and a READ or EVICT also lookup queue room and an
-- unreserved tracker entry

ruleset s: stop_t; r: region_t; opcode: opcode_t do

  rule "agent sends REQ"
    requests_left > 0 & agent[s].request = REQUEST_NONE
    & (!SPLIT_REQ_QUEUE | direct_count < DIRECT_DEPTH)
    & ((SPLIT_REQ_QUEUE & opcode = WRITE) | lookup_count < LOOKUP_DEPTH)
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
    if SPLIT_REQ_QUEUE & opcode = WRITE then
      direct_queue[direct_count] := s;
      direct_count := direct_count + 1;
    else
      lookup_queue[lookup_count].stop := s;
      lookup_queue[lookup_count].region := r;
      lookup_queue[lookup_count].opcode := opcode;
      lookup_count := lookup_count + 1;
    end;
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
    clear_lookup(snoop_in);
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
        free_entry(t);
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

-- Replays that hold one another, or REQs starved by them, never let a run end
liveness "every run ends"
  !CHECK_ENDS | !busy();
