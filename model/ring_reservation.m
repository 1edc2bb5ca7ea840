-- Ring reservation model

const
  POSITION_COUNT: 6;

  -- The hot destination ejects at two positions, its token lane at position 0 and its other lane at
  -- OTHER_POSITION. Every other position holds a starving stop.
  OTHER_POSITION: 3;

  -- The ring of 18 positions is scaled to POSITION_COUNT, so two round trips are 2 * POSITION_COUNT
  -- cycles instead of 36.
  ROUND_TRIP: POSITION_COUNT;

  -- Only the token lane keeps an eject entry for flits from token slots. The other lane treats them
  -- like any other flit.
  TOKEN_LANE_ONLY: true;

  -- The kept entry has room when the agent port takes it in the same cycle.
  ROOM_AHEAD: true;

  -- The token lane's queue keeps an entry for flits from token slots.
  KEPT_ENTRY: true;

  -- Every run starts with one count and one eject queue depth from these ranges. The bound is derived
  -- for a count of at least one round trip.
  COUNT_MIN: ROUND_TRIP;
  COUNT_MAX: ROUND_TRIP + 2;
  DEPTH_MIN: 2;
  DEPTH_MAX: 6;

  -- The agent port sends a flit at least every PORT_GAP cycles while one waits.
  PORT_GAP: 1;

  -- The derivation of the bound needs every token flit ejected at the latest at its destination's token
  -- lane.
  CHECK_FIRST_PASS: true;

  -- With the bridge as the destination, position 0 is its arrival position and takes SRSPs into a queue of
  -- two shared entries and the kept entry. Every other position holds a starving stop.
  BRIDGE_DESTINATION: false;
  BRIDGE_SHARED: 2;

  -- The adapter returns each SRSP credit at the latest MESH_CREDIT_DELAY cycles after the cycle in which
  -- the flit reached it, at most one per cycle, and the bridge starts with MESH_CREDITS.
  MESH_CREDITS: 4;
  MESH_CREDIT_DELAY: 1;

  -- REQs may take the mesh port from the SRSPs in turn whenever a REQ credit is left.
  REQ_TURNS: false;

type
  position_t: 0..POSITION_COUNT-1;
  lane_t: 0..1;
  count_t: 0..COUNT_MAX;
  depth_t: 0..DEPTH_MAX;
  wait_t: 0..COUNT_MAX+2*ROUND_TRIP+1;
  gap_t: 0..PORT_GAP-1;
  reservation_t: enum {NO_RESERVATION, TOKEN, CLAIM};
  port_choice_t: enum {PORT_IDLE, PORT_TOKEN_LANE, PORT_OTHER_LANE};
  answer_t: enum {CLEAN, DIRTY};
  shared_index_t: 0..BRIDGE_SHARED;
  shared_count_t: 0..BRIDGE_SHARED+1;
  credit_t: 0..MESH_CREDITS;
  age_t: 1..MESH_CREDIT_DELAY;

  slot_t: record
    full: boolean;
    reservation: reservation_t;
    owner: position_t;
  end;

  queue_t: record
    kept: boolean;
    shared: depth_t;
  end;

var
  reserve_count: count_t;
  eject_depth: depth_t;

  ring: array[position_t] of slot_t;
  wait: array[position_t] of wait_t;

  -- eject queues of the destination, lane 0 the token lane
  queue: array[lane_t] of queue_t;
  idle_cycles: gap_t;

  -- bridge SRSP queue
  kept_answer: answer_t;
  kept_full: boolean;
  shared_answer: array[shared_index_t] of answer_t;
  shared_count: shared_count_t;

  -- directory output register and mesh port
  output_full: boolean;
  credits: credit_t;
  credit_registered: boolean;
  delivered: boolean;
  pending: array[age_t] of boolean;
  srsp_last: boolean;

-- Functions

function is_stop(p: position_t): boolean;
begin
  if BRIDGE_DESTINATION then
    return p != 0;
  end;
  return p != 0 & p != OTHER_POSITION;
end;

function lane_at(p: position_t): lane_t;
begin
  if p = 0 then
    return 0;
  end;
  return 1;
end;

function has_kept(l: lane_t): boolean;
begin
  return KEPT_ENTRY & (l = 0 | !TOKEN_LANE_ONLY);
end;

function shared_size(l: lane_t): depth_t;
begin
  if has_kept(l) then
    return eject_depth - 1;
  end;
  return eject_depth;
end;

function queued(l: lane_t): boolean;
begin
  return queue[l].kept | queue[l].shared > 0;
end;

function outstanding(p: position_t): boolean;
begin
  return exists q: position_t do ring[q].reservation != NO_RESERVATION & ring[q].owner = p end;
end;

function wait_bound(): wait_t;
begin
  return reserve_count + 2 * ROUND_TRIP;
end;

-- The port takes the kept entries first, and otherwise either lane
function port_allowed(choice: port_choice_t): boolean;
begin
  switch choice
  case PORT_IDLE:
    return !(queued(0) | queued(1)) | idle_cycles < PORT_GAP - 1;
  case PORT_TOKEN_LANE:
    return queued(0) & !(queue[1].kept & !queue[0].kept);
  case PORT_OTHER_LANE:
    return queued(1) & !(queue[0].kept & !queue[1].kept);
  end;
  return false;
end;

function port_takes(choice: port_choice_t; l: lane_t): boolean;
begin
  return (choice = PORT_TOKEN_LANE & l = 0) | (choice = PORT_OTHER_LANE & l = 1);
end;

procedure clear_reservation(var s: slot_t);
begin
  s.reservation := NO_RESERVATION;
  undefine s.owner;
end;

-- A starving stop inserts its head unless another stop claims the slot, and otherwise counts and may
-- send its token
procedure stop_step(p: position_t; var s: slot_t);
begin
  if !s.full & !(s.reservation = CLAIM & s.owner != p) then
    s.full := true;
    if s.reservation = CLAIM then
      cover "claim filled by its owner" true;
      clear_reservation(s);
    end;
    wait[p] := 0;
  else
    if wait[p] <= wait_bound() then
      wait[p] := wait[p] + 1;
    end;

    -- Send a token on the next full slot without a reservation
    if wait[p] >= reserve_count & !outstanding(p) & s.full & s.reservation = NO_RESERVATION then
      cover "token sent" true;
      s.reservation := TOKEN;
      s.owner := p;
    end;
  end;
end;

-- The adapter holds an SRSP credit
function oldest_pending(): boolean;
begin
  return delivered | exists a: age_t do pending[a] end;
end;

-- Without the kept entry its place joins the shared entries
function bridge_shared_size(): shared_count_t;
begin
  if KEPT_ENTRY then
    return BRIDGE_SHARED;
  end;
  return BRIDGE_SHARED + 1;
end;

function held_credits(): credit_t;
var held: credit_t;
begin
  held := 0;
  for a: age_t do
    if pending[a] then
      held := held + 1;
    end;
  end;
  return held;
end;

ruleset count: COUNT_MIN..COUNT_MAX; depth: DEPTH_MIN..DEPTH_MAX do

  startstate
  begin
    reserve_count := count;
    if BRIDGE_DESTINATION then
      undefine eject_depth;
    else
      eject_depth := depth;
    end;
    for p: position_t do
      ring[p].full := false;
      clear_reservation(ring[p]);
      wait[p] := 0;
    end;
    for l: lane_t do
      queue[l].kept := false;
      queue[l].shared := 0;
    end;
    idle_cycles := 0;
    kept_full := false;
    shared_count := 0;
    output_full := false;
    credits := MESH_CREDITS;
    credit_registered := false;
    delivered := false;
    for a: age_t do
      pending[a] := false;
    end;
    srsp_last := false;
  end;

end;

-- Clock: the port makes its choice, every position checks its incoming slot, then every slot moves one
-- position on

ruleset choice: port_choice_t do

  rule "clock"
    !BRIDGE_DESTINATION & port_allowed(choice)
  ==>
  var next: array[position_t] of slot_t;
      s: slot_t;
      l: lane_t;
      token_slot: boolean;
      kept_free: boolean;
      to_kept: array[lane_t] of boolean;
      to_shared: array[lane_t] of boolean;
  begin
    for k: lane_t do
      to_kept[k] := false;
      to_shared[k] := false;
    end;

    for p: position_t do
      s := ring[(p + POSITION_COUNT - 1) % POSITION_COUNT];

      if !is_stop(p) then
        -- Eject into the kept entry or the shared entries, and turn a token into a claim
        l := lane_at(p);
        token_slot := s.reservation = TOKEN & has_kept(l);
        kept_free := !queue[l].kept | (ROOM_AHEAD & port_takes(choice, l));
        if s.full & token_slot & kept_free then
          to_kept[l] := true;
        elsif s.full & queue[l].shared < shared_size(l) then
          to_shared[l] := true;
        elsif s.full & s.reservation = TOKEN & (l = 0 | !TOKEN_LANE_ONLY) then
          assert !CHECK_FIRST_PASS "token flit passes its destination";
        end;
        if to_kept[l] | to_shared[l] then
          if s.reservation = TOKEN then
            s.reservation := CLAIM;
          end;
          s.full := false;
        end;

      else
        stop_step(p, s);
      end;

      next[p] := s;
    end;

    -- Send one flit to the agent, the kept entry first
    for k: lane_t do
      if port_takes(choice, k) then
        if queue[k].kept then
          queue[k].kept := false;
        else
          queue[k].shared := queue[k].shared - 1;
        end;
      end;
    end;
    if choice = PORT_IDLE & (queued(0) | queued(1)) then
      idle_cycles := idle_cycles + 1;
    else
      idle_cycles := 0;
    end;

    -- Write the ejected flits
    for k: lane_t do
      if to_kept[k] then
        queue[k].kept := true;
      end;
      if to_shared[k] then
        queue[k].shared := queue[k].shared + 1;
      end;
    end;

    ring := next;
  end;

end;

-- Clock with the bridge as the destination: the mesh port sends, the directory takes the head of the SRSP
-- queue, the arrival position ejects, the stops insert, then every slot moves one position on

ruleset answer: answer_t; pulse: boolean; req: boolean do

  rule "clock, bridge destination"
    BRIDGE_DESTINATION
    & (REQ_TURNS | !req)
    & (answer = CLEAN | ring[POSITION_COUNT - 1].full)
    & (!pulse | oldest_pending())
    & (!pending[MESH_CREDIT_DELAY] | pulse)
  ==>
  var next: array[position_t] of slot_t;
      s: slot_t;
      send_srsp: boolean;
      send_req: boolean;
      head_full: boolean;
      head_dirty: boolean;
      take: boolean;
      room: boolean;
      to_kept: boolean;
      to_shared: boolean;
      returned: boolean;
      a: age_t;
  begin
    -- Send the output register on a credit, giving a waiting REQ every other turn
    send_srsp := output_full & credits > 0 & (!req | !srsp_last);
    send_req := req & !send_srsp;
    if send_srsp | send_req then
      srsp_last := send_srsp;
    end;

    -- Take the head, the kept entry first. A CLEAN answer is taken at once, and a DIRTY one needs the
    -- output register.
    head_full := kept_full | shared_count > 0;
    head_dirty := false;
    if kept_full then
      head_dirty := kept_answer = DIRTY;
    elsif shared_count > 0 then
      head_dirty := shared_answer[0] = DIRTY;
    end;
    take := head_full & (!head_dirty | !output_full | send_srsp);
    output_full := (take & head_dirty) | (output_full & !send_srsp);

    -- Eject at the arrival position. The room flags are registered and see no pop of this cycle.
    s := ring[POSITION_COUNT - 1];
    room := shared_count < bridge_shared_size() | (KEPT_ENTRY & s.reservation = TOKEN & !kept_full);
    to_kept := false;
    to_shared := false;
    if s.full & room then
      if KEPT_ENTRY & s.reservation = TOKEN & (!kept_full | take) then
        to_kept := true;
      else
        to_shared := true;
      end;
      if s.reservation = TOKEN then
        s.reservation := CLAIM;
      end;
      s.full := false;
    elsif s.full & s.reservation = TOKEN then
      assert !CHECK_FIRST_PASS "token flit passes the bridge";
    end;
    next[0] := s;

    -- Update the SRSP queue
    if take then
      if kept_full then
        kept_full := false;
        undefine kept_answer;
      else
        for i: shared_index_t do
          if i + 1 < shared_count then
            shared_answer[i] := shared_answer[i + 1];
          end;
        end;
        shared_count := shared_count - 1;
        undefine shared_answer[shared_count];
      end;
    end;
    if to_kept then
      kept_full := true;
      kept_answer := answer;
    end;
    if to_shared then
      shared_answer[shared_count] := answer;
      shared_count := shared_count + 1;
    end;

    -- Return the oldest held credit on a pulse, which reaches the count two cycles later
    if credit_registered then
      credits := credits + 1;
    end;
    if send_srsp then
      credits := credits - 1;
    end;
    credit_registered := pulse;
    returned := !pulse;
    for k: age_t do
      a := MESH_CREDIT_DELAY + 1 - k;
      if !returned & pending[a] then
        pending[a] := false;
        returned := true;
      end;
    end;
    if !returned then
      delivered := false;
    end;
    for k: age_t do
      a := MESH_CREDIT_DELAY + 1 - k;
      if a > 1 then
        pending[a] := pending[a - 1];
      end;
    end;
    pending[1] := delivered;
    delivered := send_srsp;

    for p: position_t do
      if p != 0 then
        s := ring[p - 1];
        stop_step(p, s);
        next[p] := s;
      end;
    end;

    ring := next;
  end;

end;

-- Properties

invariant "every head waits at most the count plus two round trips"
  forall p: position_t do wait[p] <= wait_bound() end;

cover "kept entry written"
  !KEPT_ENTRY | queue[0].kept | queue[1].kept | kept_full;

invariant "eject queues within their depth"
  BRIDGE_DESTINATION | forall l: lane_t do queue[l].shared <= shared_size(l) end;

invariant "every SRSP credit is counted once"
  !BRIDGE_DESTINATION
  | credits + (credit_registered ? 1 : 0) + (delivered ? 1 : 0)
    + held_credits() = MESH_CREDITS;
