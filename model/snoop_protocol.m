-- Snoop protocol message model

const
  STOP_COUNT: 2;
  REGION_COUNT: 2;
  ENTRY_COUNT: 2;
  LOOKUP_DEPTH: 2;
  DIRECT_DEPTH: 2;

  -- Each run is limited to this many agent operations and cross-die snoops, so every run ends.
  OPERATION_LIMIT: 5;
  SNOOP_LIMIT: 2;

  -- Rule choices. Each false value reproduces one counterexample.
  RETRY_ON_HELD_REGION: true;
  ANSWER_BESIDE_READ: true;
  WRITE_BACK_BESIDE_READ: true;
  RETRY_ON_HELD_VICTIM: true;

  -- The bridge queues READ and EVICT for the directory and WRITE for the mesh. With false, every REQ waits in
  -- the lookup queue, one FIFO, as the bridge was first built.
  SPLIT_REQ_QUEUE: true;

  -- A home that orders each line answers a READ only when no snoop of its region is open.
  HOME_ORDERS_READS: true;

type
  stop_t: scalarset(STOP_COUNT);
  region_t: scalarset(REGION_COUNT);
  entry_t: 0..ENTRY_COUNT-1;
  lookup_slot_t: 0..LOOKUP_DEPTH-1;
  lookup_count_t: 0..LOOKUP_DEPTH;
  direct_slot_t: 0..DIRECT_DEPTH-1;
  direct_count_t: 0..DIRECT_DEPTH;
  fifo_t: 0..REGION_COUNT-1;
  fifo_count_t: 0..REGION_COUNT;
  reserve_t: 0..ENTRY_COUNT;
  operation_count_t: 0..OPERATION_LIMIT;
  snoop_limit_t: 0..SNOOP_LIMIT;

  -- Channel 0 carries the region's own REQ, channel 1 a write-back for a back-invalidation.
  channel_t: 0..1;

  cache_t: enum {INVALID, CLEAN, DIRTY};
  opcode_t: enum {READ, WRITE, EVICT};
  reply_t: enum {DATA, DONE, RETRY};
  snoop_t: enum {SNOOP_SHARED, SNOOP_INVALIDATE, BACK_INVALIDATE};
  answer_t: enum {ANSWER_CLEAN, ANSWER_DIRTY};
  directory_state_t: enum {DIR_INVALID, DIR_VALID};
  tracker_state_t: enum {TRACK_FREE, TRACK_SNOOP, TRACK_BACK};

  request_t: record
    valid: boolean;
    opcode: opcode_t;
  end;

  reply_message_t: record
    valid: boolean;
    opcode: reply_t;
  end;

  snoop_message_t: record
    valid: boolean;
    kind: snoop_t;
    region: region_t;
  end;

  answer_message_t: record
    valid: boolean;
    opcode: answer_t;
    region: region_t;
  end;

  agent_t: record
    cache: array[region_t] of cache_t;
    outstanding: array[region_t] of array[channel_t] of request_t;
    drop: array[region_t] of boolean;
    table: array[entry_t] of snoop_message_t;
  end;

  lookup_entry_t: record
    stop: stop_t;
    region: region_t;
    channel: channel_t;
    opcode: opcode_t;
  end;

  direct_entry_t: record
    stop: stop_t;
    region: region_t;
    channel: channel_t;
  end;

  tracker_entry_t: record
    state: tracker_state_t;
    region: region_t;
    kind: snoop_t;
    target: array[stop_t] of boolean;
    answered: array[stop_t] of boolean;
    requester: stop_t;
    new_region: region_t;
  end;

  directory_entry_t: record
    state: directory_state_t;
    tag: region_t;
    presence: array[stop_t] of boolean;
  end;

  mesh_snoop_t: record
    region: region_t;
    kind: snoop_t;
  end;

  mesh_t: record
    open: array[region_t] of boolean;
    current: array[region_t] of boolean;
    pending: array[stop_t] of array[region_t] of array[channel_t] of request_t;
  end;

var
  agent: array[stop_t] of agent_t;

  -- ring messages, in no order
  request_ring: array[stop_t] of array[region_t] of array[channel_t] of request_t;
  reply_ring: array[stop_t] of array[region_t] of array[channel_t] of reply_message_t;
  snoop_ring: array[entry_t] of array[stop_t] of snoop_message_t;
  answer_ring: array[entry_t] of array[stop_t] of answer_message_t;

  -- bridge and directory
  lookup_queue: array[lookup_slot_t] of lookup_entry_t;
  lookup_count: lookup_count_t;
  direct_queue: array[direct_slot_t] of direct_entry_t;
  direct_count: direct_count_t;
  reserved: reserve_t;
  tracker: array[entry_t] of tracker_entry_t;
  directory: directory_entry_t;
  snoop_fifo: array[fifo_t] of mesh_snoop_t;
  snoop_count: fifo_count_t;

  mesh: mesh_t;

  operations_left: operation_count_t;
  snoops_left: snoop_limit_t;

-- Functions

function region_held(r: region_t): boolean;
begin
  for t: entry_t do
    if tracker[t].state = TRACK_SNOOP & tracker[t].region = r then
      return true;
    end;
    if tracker[t].state = TRACK_BACK & (tracker[t].region = r | tracker[t].new_region = r) then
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
  error "no free tracker entry";
end;

function read_outstanding(s: stop_t; r: region_t): boolean;
begin
  return agent[s].outstanding[r][0].valid & agent[s].outstanding[r][0].opcode = READ;
end;

function write_outstanding(s: stop_t; r: region_t): boolean;
begin
  for c: channel_t do
    if agent[s].outstanding[r][c].valid & agent[s].outstanding[r][c].opcode = WRITE then
      return true;
    end;
  end;
  return false;
end;

function any_outstanding(s: stop_t; r: region_t): boolean;
begin
  return agent[s].outstanding[r][0].valid | agent[s].outstanding[r][1].valid;
end;

function back_invalidate_pending(s: stop_t; r: region_t): boolean;
begin
  for t: entry_t do
    if agent[s].table[t].valid & agent[s].table[t].kind = BACK_INVALIDATE & agent[s].table[t].region = r then
      return true;
    end;
  end;
  return false;
end;

-- A stop holds a region when it caches it or when the data of a looked-up READ is on its way and will be kept.
function holding(s: stop_t; r: region_t): boolean;
begin
  if agent[s].cache[r] != INVALID then
    return true;
  end;
  if agent[s].drop[r] then
    return false;
  end;
  if mesh.pending[s][r][0].valid & mesh.pending[s][r][0].opcode = READ then
    return true;
  end;
  return reply_ring[s][r][0].valid & reply_ring[s][r][0].opcode = DATA;
end;

function directory_covers(s: stop_t; r: region_t): boolean;
begin
  return directory.state = DIR_VALID & directory.tag = r & directory.presence[s];
end;

procedure send_reply(s: stop_t; r: region_t; c: channel_t; opcode: reply_t);
begin
  assert !reply_ring[s][r][c].valid "second reply on one tag";
  reply_ring[s][r][c].valid := true;
  reply_ring[s][r][c].opcode := opcode;
end;

procedure send_to_mesh(s: stop_t; r: region_t; c: channel_t; opcode: opcode_t);
begin
  assert !mesh.pending[s][r][c].valid "second request on one tag at the mesh";
  mesh.pending[s][r][c].valid := true;
  mesh.pending[s][r][c].opcode := opcode;
  if opcode = WRITE then
    assert agent[s].cache[r] = DIRTY "write-back without dirty data";
    mesh.current[r] := true;
  end;
end;

procedure send_snoop(t: entry_t; s: stop_t; kind: snoop_t; r: region_t);
begin
  assert !snoop_ring[t][s].valid "second snoop on one tracker tag";
  snoop_ring[t][s].valid := true;
  snoop_ring[t][s].kind := kind;
  snoop_ring[t][s].region := r;
end;

procedure clear_directory();
begin
  directory.state := DIR_INVALID;
  undefine directory.tag;
  for s: stop_t do
    directory.presence[s] := false;
  end;
end;

procedure clear_tracker(t: entry_t);
begin
  tracker[t].state := TRACK_FREE;
  undefine tracker[t].region;
  undefine tracker[t].kind;
  undefine tracker[t].requester;
  undefine tracker[t].new_region;
  for s: stop_t do
    tracker[t].target[s] := false;
    tracker[t].answered[s] := false;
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
    if i < DIRECT_DEPTH - 1 then
      direct_queue[i] := direct_queue[i + 1];
    end;
  end;
  undefine direct_queue[DIRECT_DEPTH - 1];
  direct_count := direct_count - 1;
end;

procedure pop_snoop_fifo();
begin
  for i: fifo_t do
    if i < REGION_COUNT - 1 then
      snoop_fifo[i] := snoop_fifo[i + 1];
    end;
  end;
  undefine snoop_fifo[REGION_COUNT - 1];
  snoop_count := snoop_count - 1;
end;

-- The mesh takes the final answer of its snoop. Every dirty line must have reached it by then.
procedure close_mesh_snoop(r: region_t);
begin
  assert mesh.open[r] "final snoop answer with no snoop open";
  assert mesh.current[r] "snoop answered with stale data";
  mesh.open[r] := false;
end;

-- Start state

startstate
begin
  for s: stop_t do
    for r: region_t do
      agent[s].cache[r] := INVALID;
      agent[s].drop[r] := false;
      for c: channel_t do
        agent[s].outstanding[r][c].valid := false;
        undefine agent[s].outstanding[r][c].opcode;
        request_ring[s][r][c].valid := false;
        undefine request_ring[s][r][c].opcode;
        reply_ring[s][r][c].valid := false;
        undefine reply_ring[s][r][c].opcode;
        mesh.pending[s][r][c].valid := false;
        undefine mesh.pending[s][r][c].opcode;
      end;
    end;
    for t: entry_t do
      agent[s].table[t].valid := false;
      undefine agent[s].table[t].kind;
      undefine agent[s].table[t].region;
      snoop_ring[t][s].valid := false;
      undefine snoop_ring[t][s].kind;
      undefine snoop_ring[t][s].region;
      answer_ring[t][s].valid := false;
      undefine answer_ring[t][s].opcode;
      undefine answer_ring[t][s].region;
    end;
  end;
  undefine lookup_queue;
  lookup_count := 0;
  undefine direct_queue;
  direct_count := 0;
  reserved := 0;
  for t: entry_t do
    clear_tracker(t);
  end;
  clear_directory();
  undefine snoop_fifo;
  snoop_count := 0;
  for r: region_t do
    mesh.open[r] := false;
    mesh.current[r] := true;
  end;
  operations_left := OPERATION_LIMIT;
  snoops_left := SNOOP_LIMIT;
end;

-- Environment

-- Let the agents and the mesh stop early, so that the shortest trace to a deadlock carries no padding.
rule "environment stops"
  operations_left > 0 | snoops_left > 0
==>
begin
  operations_left := 0;
  snoops_left := 0;
end;

-- Agent rules

ruleset s: stop_t; r: region_t do

  rule "agent sends READ"
    operations_left > 0 & !agent[s].outstanding[r][0].valid & !agent[s].outstanding[r][1].valid
  ==>
  begin
    operations_left := operations_left - 1;
    agent[s].outstanding[r][0].valid := true;
    agent[s].outstanding[r][0].opcode := READ;
    agent[s].drop[r] := false;
    request_ring[s][r][0].valid := true;
    request_ring[s][r][0].opcode := READ;
  end;

  -- Count a write-back against the limit unless a back-invalidation asks for it.
  rule "agent writes back"
    agent[s].cache[r] = DIRTY & !any_outstanding(s, r) & (operations_left > 0 | back_invalidate_pending(s, r))
  ==>
  begin
    if back_invalidate_pending(s, r) then
      cover "write-back for a back-invalidation" true;
    else
      operations_left := operations_left - 1;
    end;
    agent[s].outstanding[r][0].valid := true;
    agent[s].outstanding[r][0].opcode := WRITE;
    request_ring[s][r][0].valid := true;
    request_ring[s][r][0].opcode := WRITE;
  end;

  -- Write back for a back-invalidation on the second channel while the region's READ is out.
  rule "agent writes back beside READ"
    WRITE_BACK_BESIDE_READ & agent[s].cache[r] = DIRTY & read_outstanding(s, r)
    & !agent[s].outstanding[r][1].valid & back_invalidate_pending(s, r)
  ==>
  begin
    agent[s].outstanding[r][1].valid := true;
    agent[s].outstanding[r][1].opcode := WRITE;
    request_ring[s][r][1].valid := true;
    request_ring[s][r][1].opcode := WRITE;
  end;

  rule "agent sends EVICT"
    operations_left > 0 & agent[s].cache[r] = CLEAN & !any_outstanding(s, r)
  ==>
  begin
    operations_left := operations_left - 1;
    agent[s].cache[r] := INVALID;
    agent[s].outstanding[r][0].valid := true;
    agent[s].outstanding[r][0].opcode := EVICT;
    request_ring[s][r][0].valid := true;
    request_ring[s][r][0].opcode := EVICT;
  end;

  -- The home grants a line to one writer, and only while it has the latest data and no snoop of it open.
  rule "agent modifies line"
    agent[s].cache[r] = CLEAN & !any_outstanding(s, r) & mesh.current[r] & !mesh.open[r]
    & forall u: stop_t do agent[u].cache[r] != DIRTY end & operations_left > 0
  ==>
  begin
    operations_left := operations_left - 1;
    agent[s].cache[r] := DIRTY;
    mesh.current[r] := false;
  end;

end;

ruleset s: stop_t; r: region_t; c: channel_t do

  rule "agent takes RSP"
    reply_ring[s][r][c].valid
  ==>
  var opcode: reply_t;
  begin
    opcode := reply_ring[s][r][c].opcode;
    reply_ring[s][r][c].valid := false;
    undefine reply_ring[s][r][c].opcode;
    assert agent[s].outstanding[r][c].valid "RSP with no outstanding REQ";

    switch agent[s].outstanding[r][c].opcode
    case READ:
      assert opcode = DATA | opcode = RETRY "READ answered with DONE";
      if opcode = DATA & !agent[s].drop[r] & agent[s].cache[r] = INVALID then
        agent[s].cache[r] := CLEAN;
      end;
      agent[s].drop[r] := false;
    case WRITE:
      assert opcode = DONE | opcode = RETRY "WRITE answered with DATA";
      assert agent[s].cache[r] = DIRTY "write-back finished without dirty data";
      if opcode = DONE then
        agent[s].cache[r] := CLEAN;
      end;
    case EVICT:
      assert opcode = DONE | opcode = RETRY "EVICT answered with DATA";
    end;

    agent[s].outstanding[r][c].valid := false;
    undefine agent[s].outstanding[r][c].opcode;
  end;

end;

ruleset t: entry_t; s: stop_t do

  rule "agent takes SNP"
    snoop_ring[t][s].valid
  ==>
  begin
    assert !agent[s].table[t].valid "SNP on a busy snoop table entry";
    agent[s].table[t] := snoop_ring[t][s];
    snoop_ring[t][s].valid := false;
    undefine snoop_ring[t][s].kind;
    undefine snoop_ring[t][s].region;
  end;

  -- The agent answers after its write-backs of the region, and after its READs too unless ANSWER_BESIDE_READ.
  rule "agent answers SNP"
    agent[s].table[t].valid
    & !write_outstanding(s, agent[s].table[t].region)
    & (ANSWER_BESIDE_READ | !any_outstanding(s, agent[s].table[t].region))
    & !(agent[s].table[t].kind = BACK_INVALIDATE & agent[s].cache[agent[s].table[t].region] = DIRTY)
  ==>
  var r: region_t;
      opcode: answer_t;
  begin
    r := agent[s].table[t].region;
    opcode := (agent[s].cache[r] = DIRTY ? ANSWER_DIRTY : ANSWER_CLEAN);

    switch agent[s].table[t].kind
    case SNOOP_SHARED:
      if agent[s].cache[r] = DIRTY then
        agent[s].cache[r] := CLEAN;
      end;
    case SNOOP_INVALIDATE, BACK_INVALIDATE:
      agent[s].cache[r] := INVALID;
      if read_outstanding(s, r) then
        agent[s].drop[r] := true;
      end;
    end;

    assert !answer_ring[t][s].valid "second SRSP on one tracker tag";
    answer_ring[t][s].valid := true;
    answer_ring[t][s].opcode := opcode;
    answer_ring[t][s].region := r;
    agent[s].table[t].valid := false;
    undefine agent[s].table[t].kind;
    undefine agent[s].table[t].region;
  end;

end;

-- Bridge arrival: queue the REQ or turn it into RETRY in the same slot. Every REQ needs direct queue room,
-- and a READ or EVICT also lookup queue room and an unreserved tracker entry.

ruleset s: stop_t; r: region_t; c: channel_t do

  rule "bridge takes REQ"
    request_ring[s][r][c].valid
  ==>
  var opcode: opcode_t;
  begin
    opcode := request_ring[s][r][c].opcode;
    request_ring[s][r][c].valid := false;
    undefine request_ring[s][r][c].opcode;

    if SPLIT_REQ_QUEUE & direct_count = DIRECT_DEPTH then
      send_reply(s, r, c, RETRY);
    elsif (opcode != WRITE | !SPLIT_REQ_QUEUE) & lookup_count = LOOKUP_DEPTH then
      cover "REQ retried on a full lookup queue" true;
      send_reply(s, r, c, RETRY);
    elsif opcode != WRITE & free_entries() = reserved then
      cover "REQ retried with no unreserved tracker entry" true;
      send_reply(s, r, c, RETRY);
    elsif opcode = WRITE & SPLIT_REQ_QUEUE then
      direct_queue[direct_count].stop := s;
      direct_queue[direct_count].region := r;
      direct_queue[direct_count].channel := c;
      direct_count := direct_count + 1;
    else
      lookup_queue[lookup_count].stop := s;
      lookup_queue[lookup_count].region := r;
      lookup_queue[lookup_count].channel := c;
      lookup_queue[lookup_count].opcode := opcode;
      lookup_count := lookup_count + 1;
      if opcode != WRITE then
        reserved := reserved + 1;
      end;
    end;
  end;

end;

-- Bridge: direct queue head to the mesh

rule "bridge sends WRITE"
  direct_count > 0
==>
begin
  cover "WRITE passes a waiting lookup" lookup_count > 0;
  send_to_mesh(direct_queue[0].stop, direct_queue[0].region, direct_queue[0].channel, WRITE);
  pop_direct();
end;

-- Send a WRITE at the head of the one FIFO, as the bridge was first built
rule "bridge sends WRITE from the FIFO"
  !SPLIT_REQ_QUEUE & lookup_count > 0 & lookup_queue[0].opcode = WRITE
==>
begin
  send_to_mesh(lookup_queue[0].stop, lookup_queue[0].region, lookup_queue[0].channel, WRITE);
  pop_lookup();
end;

-- Directory: REQ at the head of the bridge lookup queue

rule "directory retries REQ on held region"
  lookup_count > 0 & lookup_queue[0].opcode != WRITE & region_held(lookup_queue[0].region) & RETRY_ON_HELD_REGION
==>
begin
  send_reply(lookup_queue[0].stop, lookup_queue[0].region, lookup_queue[0].channel, RETRY);
  reserved := reserved - 1;
  pop_lookup();
end;

function victim_held(): boolean;
begin
  return lookup_queue[0].opcode = READ & directory.state = DIR_VALID & directory.tag != lookup_queue[0].region
         & region_held(directory.tag);
end;

rule "directory retries READ on held victim"
  lookup_count > 0 & lookup_queue[0].opcode != WRITE & !region_held(lookup_queue[0].region) & victim_held()
  & RETRY_ON_HELD_VICTIM
==>
begin
  cover "READ retried on a held victim" true;
  send_reply(lookup_queue[0].stop, lookup_queue[0].region, lookup_queue[0].channel, RETRY);
  reserved := reserved - 1;
  pop_lookup();
end;

rule "directory looks up REQ"
  lookup_count > 0 & lookup_queue[0].opcode != WRITE & !region_held(lookup_queue[0].region)
  & !(victim_held() & RETRY_ON_HELD_VICTIM)
==>
var s: stop_t;
    r: region_t;
    t: entry_t;
begin
  s := lookup_queue[0].stop;
  r := lookup_queue[0].region;
  assert lookup_queue[0].channel = 0 "READ or EVICT on the write-back channel";
  reserved := reserved - 1;

  if lookup_queue[0].opcode = EVICT then
    if directory.state = DIR_VALID & directory.tag = r then
      directory.presence[s] := false;
      if forall i: stop_t do !directory.presence[i] end then
        clear_directory();
      end;
    end;
    send_to_mesh(s, r, 0, EVICT);

  elsif directory.state = DIR_VALID & directory.tag = r then
    directory.presence[s] := true;
    send_to_mesh(s, r, 0, READ);

  elsif directory.state = DIR_INVALID then
    directory.state := DIR_VALID;
    directory.tag := r;
    directory.presence[s] := true;
    send_to_mesh(s, r, 0, READ);

  else
    -- Evict the way: back-invalidate its stops and park the READ in the tracker entry.
    t := first_free_entry();
    tracker[t].state := TRACK_BACK;
    tracker[t].region := directory.tag;
    tracker[t].kind := BACK_INVALIDATE;
    tracker[t].requester := s;
    tracker[t].new_region := r;
    for i: stop_t do
      tracker[t].target[i] := directory.presence[i];
      if directory.presence[i] then
        send_snoop(t, i, BACK_INVALIDATE, directory.tag);
      end;
    end;
  end;

  pop_lookup();
end;

-- Directory: cross-die snoop at the head of the snoop FIFO

rule "directory looks up SNP"
  snoop_count > 0 & !region_held(snoop_fifo[0].region) & free_entries() > reserved
==>
var r: region_t;
    t: entry_t;
begin
  r := snoop_fifo[0].region;

  if directory.state = DIR_VALID & directory.tag = r then
    for i: stop_t do
      assert directory.presence[i] | !holding(i, r) "snoop hit misses a holding stop";
    end;
    t := first_free_entry();
    tracker[t].state := TRACK_SNOOP;
    tracker[t].region := r;
    tracker[t].kind := snoop_fifo[0].kind;
    for i: stop_t do
      tracker[t].target[i] := directory.presence[i];
      if directory.presence[i] then
        send_snoop(t, i, snoop_fifo[0].kind, r);
      end;
    end;
  else
    cover "cross-die snoop miss" true;
    for i: stop_t do
      assert !holding(i, r) "snoop miss on a region that a stop holds";
    end;
    close_mesh_snoop(r);
  end;

  pop_snoop_fifo();
end;

-- Bridge: SRSP from a stop, matched to the tracker by tag

ruleset t: entry_t; s: stop_t do

  rule "bridge takes SRSP"
    answer_ring[t][s].valid
  ==>
  var r: region_t;
  begin
    assert tracker[t].state != TRACK_FREE "SRSP for a free tracker entry";
    assert tracker[t].target[s] & !tracker[t].answered[s] "SRSP from a stop that was not snooped";
    assert answer_ring[t][s].region = tracker[t].region "SRSP for another region";
    r := tracker[t].region;

    if tracker[t].state = TRACK_SNOOP then
      if answer_ring[t][s].opcode = ANSWER_DIRTY then
        cover "DIRTY answer forwarded to the mesh" true;
        assert mesh.open[r] "DIRTY forwarded with no snoop open";
        mesh.current[r] := true;
      end;
    else
      assert answer_ring[t][s].opcode = ANSWER_CLEAN "back-invalidation answered DIRTY";
    end;
    tracker[t].answered[s] := true;
    answer_ring[t][s].valid := false;
    undefine answer_ring[t][s].opcode;
    undefine answer_ring[t][s].region;

    -- Finish when every target has answered
    if forall i: stop_t do tracker[t].answered[i] = tracker[t].target[i] end then
      if tracker[t].state = TRACK_SNOOP then
        cover "cross-die snoop hit completes" true;
        close_mesh_snoop(r);
        if tracker[t].kind = SNOOP_INVALIDATE then
          assert directory.state = DIR_VALID & directory.tag = r "invalidated entry changed under the tracker";
          for i: stop_t do
            if tracker[t].target[i] then
              directory.presence[i] := false;
            end;
          end;
          if forall i: stop_t do !directory.presence[i] end then
            clear_directory();
          end;
        end;
      else
        -- Write the new entry, then release the parked READ to the mesh
        cover "back-invalidation completes" true;
        for i: stop_t do
          assert !holding(i, r) "evicted region still held";
        end;
        directory.state := DIR_VALID;
        directory.tag := tracker[t].new_region;
        for i: stop_t do
          directory.presence[i] := (i = tracker[t].requester);
        end;
        send_to_mesh(tracker[t].requester, tracker[t].new_region, 0, READ);
      end;
      clear_tracker(t);
    end;
  end;

end;

-- Mesh: home of every line, ordered per region

ruleset r: region_t; kind: snoop_t do

  rule "mesh sends SNP"
    kind != BACK_INVALIDATE & !mesh.open[r] & snoops_left > 0
  ==>
  begin
    snoops_left := snoops_left - 1;
    mesh.open[r] := true;
    snoop_fifo[snoop_count].region := r;
    snoop_fifo[snoop_count].kind := kind;
    snoop_count := snoop_count + 1;
  end;

end;

ruleset s: stop_t; r: region_t; c: channel_t do

  rule "mesh answers REQ"
    mesh.pending[s][r][c].valid & !(HOME_ORDERS_READS & mesh.pending[s][r][c].opcode = READ & mesh.open[r])
  ==>
  begin
    send_reply(s, r, c, (mesh.pending[s][r][c].opcode = READ ? DATA : DONE));
    mesh.pending[s][r][c].valid := false;
    undefine mesh.pending[s][r][c].opcode;
  end;

end;

-- Properties

invariant "ownership: every holding stop is in the presence vector"
  forall s: stop_t do forall r: region_t do
    holding(s, r) -> directory_covers(s, r)
  end end;

invariant "data: at most one dirty copy of a region"
  forall r: region_t do forall s: stop_t do forall u: stop_t do
    (s != u & agent[s].cache[r] = DIRTY) -> agent[u].cache[r] != DIRTY
  end end end;

invariant "tracker reservations within free entries"
  reserved <= free_entries();

-- Cover a lookup that meets its held region, whether it is retried or waits
cover "READ or EVICT at the lookup queue head on a held region"
  lookup_count > 0 & lookup_queue[0].opcode != WRITE & region_held(lookup_queue[0].region);

-- Cover the new agent behaviour only where its rule choice is on
cover "write-back beside an outstanding READ"
  !WRITE_BACK_BESIDE_READ
  | exists s: stop_t do exists r: region_t do agent[s].outstanding[r][1].valid end end;

cover "READ data dropped after an invalidating snoop"
  !ANSWER_BESIDE_READ
  | exists s: stop_t do exists r: region_t do
      agent[s].drop[r] & reply_ring[s][r][0].valid & reply_ring[s][r][0].opcode = DATA
    end end;

-- A run ends only when every request, snoop and back-invalidation has completed. The verifier is run with
-- deadlock detection on stuck states, so any other end is reported as a deadlock.
function quiescent(): boolean;
begin
  return lookup_count = 0 & direct_count = 0 & snoop_count = 0 & reserved = 0
    & (forall t: entry_t do tracker[t].state = TRACK_FREE end)
    & (forall r: region_t do !mesh.open[r] end)
    & (forall s: stop_t do forall r: region_t do forall c: channel_t do
         !agent[s].outstanding[r][c].valid end end end);
end;

rule "fabric idle"
  quiescent()
==>
begin
end;
