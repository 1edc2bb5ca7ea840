-- Ring reservation model

const
  POSITION_COUNT: 4;

  -- The hot destination sits at position 0 and every other position holds a starving stop.
  DESTINATION: 0;

  -- The ring of 18 positions is scaled to 4, so two round trips are 8 cycles instead of 36.
  ROUND_TRIP: POSITION_COUNT;

  -- Entries of the eject queue that only flits from token slots may use
  TOKEN_ENTRIES: 2;
  TOKEN_FIRST_OUT: true;

  -- Every run starts with one count and one eject queue depth from these ranges. The bound is derived
  -- for a count of at least one round trip.
  COUNT_MIN: ROUND_TRIP;
  COUNT_MAX: ROUND_TRIP + 2;
  DEPTH_MIN: TOKEN_ENTRIES + 1;
  DEPTH_MAX: 6;

  -- The agent port takes the queue head at least every DRAIN_GAP cycles.
  DRAIN_GAP: 2;

  -- The derivation of the bound needs every token flit ejected the first time it reaches its destination.
  CHECK_FIRST_PASS: true;

type
  position_t: 0..POSITION_COUNT-1;
  count_t: 0..COUNT_MAX;
  depth_t: 0..DEPTH_MAX;
  wait_t: 0..COUNT_MAX+2*ROUND_TRIP+1;
  gap_t: 0..DRAIN_GAP-1;
  reservation_t: enum {NO_RESERVATION, TOKEN, CLAIM};

  slot_t: record
    full: boolean;
    reservation: reservation_t;
    owner: position_t;
  end;

var
  reserve_count: count_t;
  eject_depth: depth_t;

  ring: array[position_t] of slot_t;
  wait: array[position_t] of wait_t;

  -- eject queue of the destination: flits from token slots, and the rest
  token_count: depth_t;
  plain_count: depth_t;
  idle_cycles: gap_t;

-- Functions

function outstanding(p: position_t): boolean;
begin
  return exists q: position_t do ring[q].reservation != NO_RESERVATION & ring[q].owner = p end;
end;

function queue_room(token_slot: boolean): boolean;
var used: 0..2*DEPTH_MAX;
begin
  used := token_count + plain_count;
  if token_slot then
    return used < eject_depth;
  end;
  return used + TOKEN_ENTRIES < eject_depth;
end;

function wait_bound(): wait_t;
begin
  return reserve_count + 2 * ROUND_TRIP;
end;

procedure clear_reservation(var s: slot_t);
begin
  s.reservation := NO_RESERVATION;
  undefine s.owner;
end;

ruleset count: COUNT_MIN..COUNT_MAX; depth: DEPTH_MIN..DEPTH_MAX do

  startstate
  begin
    reserve_count := count;
    eject_depth := depth;
    for p: position_t do
      ring[p].full := false;
      clear_reservation(ring[p]);
      wait[p] := 0;
    end;
    token_count := 0;
    plain_count := 0;
    idle_cycles := 0;
  end;

end;

-- Clock: every position checks its incoming slot, then every slot moves one position on

ruleset drain: boolean do

  rule "clock"
    (drain & token_count + plain_count > 0)
    | (!drain & (idle_cycles < DRAIN_GAP - 1 | token_count + plain_count = 0))
  ==>
  var next: array[position_t] of slot_t;
      s: slot_t;
      eject_token: boolean;
      eject_plain: boolean;
  begin
    eject_token := false;
    eject_plain := false;

    for p: position_t do
      s := ring[(p + POSITION_COUNT - 1) % POSITION_COUNT];

      if p = DESTINATION then
        -- Eject into the queue when there is room, and turn a token into a claim
        if s.full & queue_room(s.reservation = TOKEN) then
          if s.reservation = TOKEN then
            s.reservation := CLAIM;
            eject_token := TOKEN_FIRST_OUT;
            eject_plain := !TOKEN_FIRST_OUT;
          else
            eject_plain := true;
          end;
          s.full := false;
        elsif s.full & s.reservation = TOKEN then
          assert !CHECK_FIRST_PASS "token flit passes its destination";
        end;

      else
        -- Insert the head unless another stop claims the slot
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

      next[p] := s;
    end;

    -- Drain one flit to the agent, token flits first
    if drain then
      if token_count > 0 then
        token_count := token_count - 1;
      else
        plain_count := plain_count - 1;
      end;
      idle_cycles := 0;
    elsif token_count + plain_count > 0 then
      idle_cycles := idle_cycles + 1;
    end;
    if eject_token then
      token_count := token_count + 1;
    end;
    if eject_plain then
      plain_count := plain_count + 1;
    end;

    ring := next;
  end;

end;

-- Properties

invariant "every head waits at most the count plus two round trips"
  forall p: position_t do wait[p] <= wait_bound() end;

invariant "eject queue within its depth"
  token_count + plain_count <= eject_depth;
