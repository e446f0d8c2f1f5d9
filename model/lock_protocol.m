-- Lock protocol of one bank set

const
  PACKETS: 3;
  LOCKS: 3;
  WAYS: 2;
  WAIT_SLOTS: 2;
  UPSETS: 1;

  -- Set PLAN_INVALIDATE to check the first parity rule (a failing way is
  -- freed and orphaned waiters get RECIRC). It lets two packets own a lock.
  PLAN_INVALIDATE: false;

  -- Set UPSET_FREE_WAY to false to let upsets hit valid entries only.
  UPSET_FREE_WAY: true;

  -- Set EXPIRY to false for the rule before lost ways expired. A lost way
  -- that no lock owned is then never claimed, so acquires of new locks in
  -- its set recirculate for ever.
  EXPIRY: true;

  -- Set TIMED_GUARD to let a lost way expire once every packet that held a
  -- lock when it was lost has released, which is what the time limits give.
  -- Without it a lost way waits only for the owner of the lock it held.
  TIMED_GUARD: false;

  -- Set SET_TIMER to restart the expiry time of every lost way of the set at
  -- each parity error, so that the lost ways of a set expire together.
  SET_TIMER: false;

type
  packet_t: scalarset(PACKETS);
  lock_t: scalarset(LOCKS);
  way_t: 0..WAYS-1;
  slot_t: 0..WAIT_SLOTS-1;
  count_t: 0..WAIT_SLOTS;
  opcode_t: enum { ACQUIRE, TRY_ACQUIRE, RELEASE };
  code_t: enum { GRANT, DEFERRED, STALL, RECIRC };
  phase_t: enum { IDLE, ACQ_SENT, WAITING, OWNER, REL_SENT };

  entry_t: record
    valid: boolean;
    waiter: boolean;
    parity_ok: boolean;
    tag: lock_t;
    owner: packet_t;
  end;

  waiter_t: record
    valid: boolean;
    lock: lock_t;
    ctx: packet_t;
    rank: 0..WAIT_SLOTS-1;
  end;

  packet_r: record
    phase: phase_t;
    lock: lock_t;
    opcode: opcode_t;
    request: boolean;
    count: 0..2;
    rsp: array [0..1] of code_t;
  end;

  order_t: record
    count: count_t;
    ctx: array [slot_t] of packet_t;
  end;

var
  packet: array [packet_t] of packet_r;
  way: array [way_t] of entry_t;
  wait_list: array [slot_t] of waiter_t;
  order: array [lock_t] of order_t;
  upsets_left: 0..UPSETS;

  -- lock that each upset way held, for the expiry guard
  held: array [way_t] of boolean;
  held_lock: array [way_t] of lock_t;
  pending: array [way_t] of array [packet_t] of boolean;

-- Packet states

function granted(p: packet_t; l: lock_t): boolean;
begin
  if packet[p].phase = IDLE then
    return false;
  endif;
  if packet[p].lock != l then
    return false;
  endif;
  if packet[p].phase = OWNER then
    return true;
  endif;
  if packet[p].phase = REL_SENT then
    return packet[p].count = 0 | packet[p].rsp[0] != GRANT;
  endif;
  for i: 0..1 do
    if i < packet[p].count then
      if packet[p].rsp[i] = GRANT | packet[p].rsp[i] = DEFERRED then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- Table lookups

function is_lost(w: way_t): boolean;
begin
  return !way[w].valid & way[w].waiter;
end;

function is_free(w: way_t): boolean;
begin
  return !way[w].valid & !way[w].waiter;
end;

function any_lost(): boolean;
begin
  return exists w: way_t do is_lost(w) endexists;
end;

function waiters_of(l: lock_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if wait_list[s].valid then
      if wait_list[s].lock = l then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function wait_count(): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if wait_list[s].valid then
      n := n + 1;
    endif;
  endfor;
  return n;
end;

function in_section(p: packet_t): boolean;
begin
  return packet[p].phase != IDLE & granted(p, packet[p].lock);
end;

procedure forget_lock(w: way_t);
begin
  held[w] := false;
  undefine held_lock[w];
  for p: packet_t do
    pending[w][p] := false;
  endfor;
end;

procedure left_section(p: packet_t);
begin
  for w: way_t do
    pending[w][p] := false;
  endfor;
end;

procedure clear_entry(w: way_t);
begin
  way[w].valid := false;
  way[w].waiter := false;
  way[w].parity_ok := true;
  undefine way[w].tag;
  undefine way[w].owner;
  forget_lock(w);
end;

procedure mark_lost(w: way_t);
var
  was_held: boolean;
  lock: lock_t;
begin
  was_held := held[w];
  if was_held then
    lock := held_lock[w];
  endif;
  clear_entry(w);
  way[w].waiter := true;
  held[w] := was_held;
  if was_held then
    held_lock[w] := lock;
  endif;
  for v: way_t do
    if v = w | (SET_TIMER & is_lost(v)) then
      for p: packet_t do
        pending[v][p] := TIMED_GUARD & in_section(p);
      endfor;
    endif;
  endfor;
end;

procedure write_entry(w: way_t; l: lock_t; owner: packet_t; waiter: boolean);
begin
  way[w].valid := true;
  way[w].parity_ok := true;
  way[w].tag := l;
  way[w].owner := owner;
  way[w].waiter := waiter;
  forget_lock(w);
end;

-- Response channel, one ordered queue per packet

procedure respond(p: packet_t; code: code_t);
begin
  assert packet[p].count < 2 "response queue overflow";
  packet[p].rsp[packet[p].count] := code;
  packet[p].count := packet[p].count + 1;
end;

procedure pop_response(p: packet_t);
begin
  if packet[p].count = 2 then
    packet[p].rsp[0] := packet[p].rsp[1];
  endif;
  undefine packet[p].rsp[packet[p].count - 1];
  packet[p].count := packet[p].count - 1;
end;

-- Oldest waiter of lock l takes way w

procedure hand_over(l: lock_t; w: way_t);
var
  oldest: packet_t;
  found: boolean;
begin
  found := false;
  for s: slot_t do
    if wait_list[s].valid then
      if wait_list[s].lock = l & wait_list[s].rank = 0 then
        assert !found "two waiters of one lock with rank 0";
        found := true;
        oldest := wait_list[s].ctx;
        wait_list[s].valid := false;
        undefine wait_list[s].lock;
        undefine wait_list[s].ctx;
        undefine wait_list[s].rank;
      endif;
    endif;
  endfor;
  assert found "waiter bit set but no waiter with rank 0";
  assert order[l].count > 0 & order[l].ctx[0] = oldest "waiter granted out of order";

  -- shift the reference order and the ranks
  for i: slot_t do
    if i + 1 < order[l].count then
      order[l].ctx[i] := order[l].ctx[i + 1];
    endif;
  endfor;
  undefine order[l].ctx[order[l].count - 1];
  order[l].count := order[l].count - 1;
  for s: slot_t do
    if wait_list[s].valid then
      if wait_list[s].lock = l then
        wait_list[s].rank := wait_list[s].rank - 1;
      endif;
    endif;
  endfor;

  write_entry(w, l, oldest, waiters_of(l) > 0);
  respond(oldest, DEFERRED);
end;

-- Waiters whose lock has no entry get a final RECIRC (plan variant)

procedure drop_orphans();
var has_entry: boolean;
begin
  for s: slot_t do
    if wait_list[s].valid then
      has_entry := false;
      for w: way_t do
        if way[w].valid then
          if way[w].tag = wait_list[s].lock then
            has_entry := true;
          endif;
        endif;
      endfor;
      if !has_entry then
        respond(wait_list[s].ctx, RECIRC);
        order[wait_list[s].lock].count := 0;
        for i: slot_t do
          undefine order[wait_list[s].lock].ctx[i];
        endfor;
        wait_list[s].valid := false;
        undefine wait_list[s].lock;
        undefine wait_list[s].ctx;
        undefine wait_list[s].rank;
      endif;
    endif;
  endfor;
end;

-- Bank decision for one request

procedure decide(p: packet_t; op: opcode_t);
var
  l: lock_t;
  hit: boolean;
  hit_way: way_t;
  target: way_t;
  have_target: boolean;
  slot: slot_t;
  have_slot: boolean;
begin
  l := packet[p].lock;

  -- check parity first
  if exists w: way_t do !way[w].parity_ok endexists then
    for w: way_t do
      if !way[w].parity_ok then
        if PLAN_INVALIDATE then
          clear_entry(w);
        else
          mark_lost(w);
        endif;
      endif;
    endfor;
    if PLAN_INVALIDATE then
      drop_orphans();
    endif;
    respond(p, RECIRC);
    return;
  endif;

  -- look the lock up
  hit := false;
  for w: way_t do
    if way[w].valid then
      if way[w].tag = l then
        hit := true;
        hit_way := w;
      endif;
    endif;
  endfor;

  if op != RELEASE then
    if hit then
      if way[hit_way].owner = p then
        respond(p, GRANT);
      elsif op = TRY_ACQUIRE | wait_count() = WAIT_SLOTS then
        respond(p, RECIRC);
      else
        have_slot := false;
        for s: slot_t do
          if !have_slot & !wait_list[s].valid then
            have_slot := true;
            slot := s;
          endif;
        endfor;
        wait_list[slot].rank := waiters_of(l);
        wait_list[slot].valid := true;
        wait_list[slot].lock := l;
        wait_list[slot].ctx := p;
        order[l].ctx[order[l].count] := p;
        order[l].count := order[l].count + 1;
        way[hit_way].waiter := true;
        respond(p, STALL);
      endif;
    elsif any_lost() then
      respond(p, RECIRC);
    else
      have_target := false;
      for w: way_t do
        if !have_target & is_free(w) then
          have_target := true;
          target := w;
        endif;
      endfor;
      if have_target then
        assert UPSETS > 1 | waiters_of(l) = 0 "allocation with parked waiters after one upset";
        write_entry(target, l, p, waiters_of(l) > 0);
        respond(p, GRANT);
      else
        respond(p, RECIRC);
      endif;
    endif;
  else
    if hit then
      assert way[hit_way].owner = p "release of a foreign lock";
      if way[hit_way].waiter then
        hand_over(l, hit_way);
      else
        clear_entry(hit_way);
      endif;
      left_section(p);
      respond(p, GRANT);
    else
      -- not found: the lowest lost way, else for a waiter the lowest free way
      assert UPSETS > 1 | any_lost() "release finds neither its lock nor a lost way after one upset";
      have_target := false;
      for w: way_t do
        if !have_target & is_lost(w) then
          have_target := true;
          target := w;
        endif;
      endfor;
      if waiters_of(l) > 0 then
        for w: way_t do
          if !have_target & is_free(w) then
            have_target := true;
            target := w;
          endif;
        endfor;
        if have_target then
          hand_over(l, target);
          left_section(p);
          respond(p, GRANT);
        else
          respond(p, RECIRC);
        endif;
      else
        if have_target then
          clear_entry(target);
        endif;
        left_section(p);
        respond(p, GRANT);
      endif;
    endif;
  endif;
end;

startstate "reset"
begin
  for p: packet_t do
    packet[p].phase := IDLE;
    packet[p].request := false;
    packet[p].count := 0;
    undefine packet[p].lock;
    undefine packet[p].opcode;
    undefine packet[p].rsp;
  endfor;
  for w: way_t do
    clear_entry(w);
  endfor;
  for s: slot_t do
    wait_list[s].valid := false;
    undefine wait_list[s].lock;
    undefine wait_list[s].ctx;
    undefine wait_list[s].rank;
  endfor;
  for l: lock_t do
    order[l].count := 0;
    undefine order[l].ctx;
  endfor;
  upsets_left := UPSETS;
end;

-- Packets

ruleset p: packet_t; l: lock_t; op: opcode_t do
  rule "acquire"
    packet[p].phase = IDLE & op != RELEASE
  ==>
  begin
    packet[p].phase := ACQ_SENT;
    packet[p].lock := l;
    packet[p].opcode := op;
    packet[p].request := true;
  end;
end;

ruleset p: packet_t do
  rule "release"
    packet[p].phase = OWNER
  ==>
  begin
    packet[p].phase := REL_SENT;
    undefine packet[p].opcode;
    packet[p].request := true;
  end;

  rule "bank takes request"
    packet[p].request
  ==>
  begin
    packet[p].request := false;
    if packet[p].phase = REL_SENT then
      decide(p, RELEASE);
    else
      decide(p, packet[p].opcode);
    endif;
  end;

  rule "packet takes response"
    packet[p].count > 0
  ==>
  var code: code_t;
  begin
    code := packet[p].rsp[0];
    pop_response(p);
    switch packet[p].phase
    case ACQ_SENT:
      if packet[p].request then
        error "response before the request reached the bank";
      endif;
      switch code
      case GRANT:
        packet[p].phase := OWNER;
        undefine packet[p].opcode;
      case STALL:
        if packet[p].opcode = TRY_ACQUIRE then
          error "STALL answers TRY_ACQUIRE";
        endif;
        packet[p].phase := WAITING;
      case RECIRC:
        packet[p].request := true;
      else
        error "DEFERRED before STALL";
      endswitch;
    case WAITING:
      switch code
      case DEFERRED:
        packet[p].phase := OWNER;
        undefine packet[p].opcode;
      case RECIRC:
        if !PLAN_INVALIDATE then
          error "RECIRC to a parked packet";
        endif;
        packet[p].phase := ACQ_SENT;
        packet[p].request := true;
      else
        error "unexpected response to a parked packet";
      endswitch;
    case REL_SENT:
      if packet[p].request then
        error "response before the release reached the bank";
      endif;
      switch code
      case GRANT:
        packet[p].phase := IDLE;
        undefine packet[p].lock;
      case RECIRC:
        packet[p].request := true;
      else
        error "unexpected response to a release";
      endswitch;
    else
      error "response to a packet that sent no request";
    endswitch;
  end;

  liveness "stalled packet gets its grant" packet[p].phase != WAITING;
  liveness "packet gets the lock" packet[p].phase = OWNER;
end;

-- Parity upset on an entry

ruleset w: way_t do
  rule "parity upset"
    upsets_left > 0 & way[w].parity_ok & (way[w].valid | UPSET_FREE_WAY)
  ==>
  begin
    way[w].parity_ok := false;
    if way[w].valid then
      held[w] := true;
      held_lock[w] := way[w].tag;
    endif;
    upsets_left := upsets_left - 1;
  end;
end;

-- Properties

function stalled_on(p: packet_t; l: lock_t): boolean;
begin
  if packet[p].phase = IDLE then
    return false;
  endif;
  if packet[p].lock != l then
    return false;
  endif;
  if packet[p].count = 0 then
    return packet[p].phase = WAITING;
  endif;
  return packet[p].rsp[packet[p].count - 1] = STALL;
end;

-- Expiry of a lost way
-- The pipeline releases every lock within 15,000 cycles of its grant, and a
-- lost way expires 16,384 cycles after its parity error. So a lost way can
-- expire only once the lock it held, if any, has no owner left.

function lock_has_owner(l: lock_t): boolean;
begin
  return exists p: packet_t do granted(p, l) endexists;
end;

ruleset w: way_t do
  rule "lost way expires"
    EXPIRY & is_lost(w) &
    (TIMED_GUARD ? !(exists p: packet_t do pending[w][p] endexists)
                 : (!held[w] | !lock_has_owner(held_lock[w])))
  ==>
  begin
    clear_entry(w);
  end;
end;

invariant "one owner per lock"
  forall l: lock_t do
    forall p: packet_t do
      forall q: packet_t do
        (p != q & granted(p, l)) -> !granted(q, l)
      endforall
    endforall
  endforall;

invariant "every owner is in the table or behind a lost way"
  forall l: lock_t do
    forall p: packet_t do
      (granted(p, l) & !PLAN_INVALIDATE) ->
        (any_lost() |
         exists w: way_t do
           way[w].valid & way[w].tag = l & way[w].owner = p
         endexists)
    endforall
  endforall;

invariant "every valid entry has its owner"
  forall w: way_t do
    way[w].valid -> granted(way[w].owner, way[w].tag)
  endforall;

invariant "every stalled packet is parked"
  forall p: packet_t do
    forall l: lock_t do
      stalled_on(p, l) ->
        (exists s: slot_t do
           wait_list[s].valid & wait_list[s].ctx = p & wait_list[s].lock = l
         endexists)
    endforall
  endforall;

invariant "every parked packet is stalled"
  forall s: slot_t do
    wait_list[s].valid -> stalled_on(wait_list[s].ctx, wait_list[s].lock)
  endforall;

invariant "ranks follow the parking order"
  forall s: slot_t do
    wait_list[s].valid ->
      (wait_list[s].rank < order[wait_list[s].lock].count &
       order[wait_list[s].lock].ctx[wait_list[s].rank] = wait_list[s].ctx)
  endforall;

invariant "every parked packet has an owner to wait for"
  forall s: slot_t do
    wait_list[s].valid ->
      exists q: packet_t do granted(q, wait_list[s].lock) endexists
  endforall;
