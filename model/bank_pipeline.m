-- Bank pipeline and hub issue, cycle by cycle

const
  KEYS: 2;
  CONTEXTS: 2;
  WAYS: 2;
  WAIT_SLOTS: 1;
  SLICE: 2;
  QUEUE: 3;
  INJECTS: 1;

  -- Wait limits in cycles, 0 for no check
  HEAD_WAIT_LIMIT: 0;
  HEAD_WAIT_REL_ONLY: true;
  DRAIN_WAIT_LIMIT: 0;
  TRY_OPS: false;

  -- Set CHECK_DRAIN to check that every state can drain to an idle hub and
  -- bank. It roughly triples the run time.
  CHECK_DRAIN: false;

  -- Set MERGE to false for the first plan, in which the decide stage does
  -- not merge the registered result of the op just ahead (R1).
  MERGE: true;

  -- Set EXPIRY to false to keep lost ways until a release claims them.
  EXPIRY: true;

  -- Set FORWARD_READ_EDGE to false to drop the forwarding of the write that
  -- the SRAM takes on the read edge. The SRAM model returns old data there.
  FORWARD_READ_EDGE: true;

  STAGES: 7;

  -- OTHER_BANK adds acquires to a second bank. They only take response
  -- slots of the acquire port, so that deferred grants must queue.
  OTHER_BANK: false;

  -- Set EMPTY_SLOT_RULE to false to drop the empty issue slots that the
  -- acquire port leaves for queued grants. A grant can then wait forever.
  EMPTY_SLOT_RULE: true;

type
  key_t: 0..KEYS-1;
  ctx_t: 0..CONTEXTS-1;
  way_t: 0..WAYS-1;
  slot_t: 0..WAIT_SLOTS-1;
  count_t: 0..WAIT_SLOTS;
  port_t: enum { ACQ, REL };
  opcode_t: enum { ACQUIRE, TRY_ACQUIRE, RELEASE };
  code_t: enum { GRANT, STALL, RECIRC };

  op_t: record
    valid: boolean;
    opcode: opcode_t;
    ctx: ctx_t;
    key: key_t;
  end;

  entry_t: record
    valid: boolean;
    waiter: boolean;
    parity_ok: boolean;
    tag: key_t;
    owner: ctx_t;
  end;
  set_t: array [way_t] of entry_t;
  mask_t: array [way_t] of boolean;

  waiter_t: record
    valid: boolean;
    key: key_t;
    ctx: ctx_t;
    rank: 0..WAIT_SLOTS-1;
  end;
  wait_list_t: array [slot_t] of waiter_t;
  slot_mask_t: array [slot_t] of boolean;

  result_t: record
    code: code_t;
    deferred: boolean;
    deferred_ctx: ctx_t;
    release_error: boolean;
    parity_error: boolean;
    inject_taken: boolean;
  end;

  read_t: record
    op: op_t;
    data: set_t;
  end;

  compare_t: record
    op: op_t;
    ways: set_t;
    waiters: wait_list_t;
  end;

  decide_t: record
    op: op_t;
    deferred: boolean;
    ways: set_t;
    write: mask_t;
    occupied: slot_mask_t;
  end;

  return_t: record
    valid: boolean;
    port: port_t;
    key: key_t;
    deferred: boolean;
  end;

var
  -- hub
  head: array [port_t] of op_t;
  head_wait: array [port_t] of 0..HEAD_WAIT_LIMIT;
  head_far: boolean;
  older: port_t;
  pointer: port_t;
  queued: 0..QUEUE;
  drain_wait: 0..DRAIN_WAIT_LIMIT;

  -- trunk and bank stages
  launch: op_t;
  trunk: op_t;
  bank_in: op_t;
  read: read_t;
  compare: compare_t;
  decide: decide_t;
  trunk_return: return_t;
  far: array [1..STAGES] of boolean;

  -- bank storage
  sram: set_t;
  last_write: mask_t;
  last_data: set_t;
  wait_list: wait_list_t;
  inject_armed: boolean;
  injects_left: 0..INJECTS;

  -- the lost entry's time stamp is old enough (one parity error at most)
  expired: boolean;

  -- reference table, updated once per op in decide order
  ref_ways: set_t;
  ref_wait_list: wait_list_t;

-- Entries

procedure clear_entry(var e: entry_t);
begin
  e.valid := false;
  e.waiter := false;
  e.parity_ok := true;
  undefine e.tag;
  undefine e.owner;
end;

function is_lost(e: entry_t; old: boolean): boolean;
begin
  return !e.valid & e.waiter & !old;
end;

function is_free(e: entry_t; old: boolean): boolean;
begin
  return !e.valid & (!e.waiter | old);
end;

procedure clear_waiter(var w: waiter_t);
begin
  w.valid := false;
  undefine w.key;
  undefine w.ctx;
  undefine w.rank;
end;

procedure clear_op(var o: op_t);
begin
  o.valid := false;
  undefine o.opcode;
  undefine o.ctx;
  undefine o.key;
end;

function port_of(o: op_t): port_t;
begin
  if o.opcode = RELEASE then
    return REL;
  endif;
  return ACQ;
end;

function waiters_of(wl: wait_list_t; k: key_t): count_t;
var n: count_t;
begin
  n := 0;
  for s: slot_t do
    if wl[s].valid then
      if wl[s].key = k then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

-- Lock-state table of the decide stage
-- Apply one op to a view of the set and the wait list, as the
-- specification's table says. Written ways are flagged in write.

procedure apply_op(o: op_t; old: boolean; var ways: set_t; var wl: wait_list_t;
                   var write: mask_t; var wl_write: slot_mask_t;
                   var armed: boolean; var r: result_t);
var
  hit: boolean;
  hit_way: way_t;
  target: way_t;
  have_target: boolean;
  slot: slot_t;
  have_slot: boolean;
  full: boolean;
  rank: count_t;
  new_owner: ctx_t;
  have_owner: boolean;
begin
  for w: way_t do
    write[w] := false;
  endfor;
  for s: slot_t do
    wl_write[s] := false;
  endfor;
  r.code := GRANT;
  r.deferred := false;
  undefine r.deferred_ctx;
  r.release_error := false;
  r.parity_error := false;
  r.inject_taken := false;

  -- rewrite failing ways as lost
  if exists w: way_t do !ways[w].parity_ok endexists then
    for w: way_t do
      if !ways[w].parity_ok then
        clear_entry(ways[w]);
        ways[w].waiter := true;
        write[w] := true;
      endif;
    endfor;
    r.code := RECIRC;
    r.parity_error := true;
    return;
  endif;

  hit := false;
  for w: way_t do
    if ways[w].valid then
      if ways[w].tag = o.key then
        hit := true;
        hit_way := w;
      endif;
    endif;
  endfor;

  target := 0;
  have_target := false;
  if o.opcode != RELEASE then
    if hit then
      full := true;
      for s: slot_t do
        if !wl[s].valid then
          full := false;
        endif;
      endfor;
      if ways[hit_way].owner = o.ctx then
        r.code := GRANT;
      elsif o.opcode = TRY_ACQUIRE | full then
        r.code := RECIRC;
      else
        have_slot := false;
        for s: slot_t do
          if !have_slot & !wl[s].valid then
            have_slot := true;
            slot := s;
          endif;
        endfor;
        rank := waiters_of(wl, o.key);
        wl_write[slot] := true;
        wl[slot].valid := true;
        wl[slot].key := o.key;
        wl[slot].ctx := o.ctx;
        wl[slot].rank := rank;
        if !ways[hit_way].waiter then
          ways[hit_way].waiter := true;
          target := hit_way;
          have_target := true;
        endif;
        r.code := STALL;
      endif;
    elsif exists w: way_t do is_lost(ways[w], old) endexists then
      r.code := RECIRC;
    else
      for w: way_t do
        if !have_target & is_free(ways[w], old) then
          have_target := true;
          target := w;
        endif;
      endfor;
      if have_target then
        ways[target].valid := true;
        ways[target].waiter := waiters_of(wl, o.key) > 0;
        ways[target].tag := o.key;
        ways[target].owner := o.ctx;
        r.code := GRANT;
      else
        r.code := RECIRC;
      endif;
    endif;
  else
    r.code := GRANT;
    if hit then
      if ways[hit_way].owner != o.ctx then
        r.release_error := true;
      else
        target := hit_way;
        have_target := true;
      endif;
    else
      -- not found: the lowest lost way, else for a waiter the lowest free way
      for w: way_t do
        if !have_target & is_lost(ways[w], old) then
          have_target := true;
          target := w;
        endif;
      endfor;
      if waiters_of(wl, o.key) > 0 then
        for w: way_t do
          if !have_target & is_free(ways[w], old) then
            have_target := true;
            target := w;
          endif;
        endfor;
        if !have_target then
          r.code := RECIRC;
        endif;
      endif;
      r.release_error := true;
    endif;

    -- hand the way to the oldest waiter, or free it
    if have_target then
      have_owner := false;
      for s: slot_t do
        if wl[s].valid then
          if wl[s].key = o.key & wl[s].rank = 0 then
            have_owner := true;
            new_owner := wl[s].ctx;
            clear_waiter(wl[s]);
            wl_write[s] := true;
          endif;
        endif;
      endfor;
      if have_owner then
        for s: slot_t do
          if wl[s].valid then
            if wl[s].key = o.key then
              wl[s].rank := wl[s].rank - 1;
              wl_write[s] := true;
            endif;
          endif;
        endfor;
        ways[target].valid := true;
        ways[target].tag := o.key;
        ways[target].owner := new_owner;
        ways[target].waiter := waiters_of(wl, o.key) > 0;
        r.deferred := true;
        r.deferred_ctx := new_owner;
      else
        clear_entry(ways[target]);
      endif;
    endif;
  endif;

  -- write back and inject
  if have_target then
    write[target] := true;
    if armed & ways[target].valid then
      ways[target].parity_ok := false;
      armed := false;
      r.inject_taken := true;
    endif;
  endif;
end;

-- Hub issue
-- A head stalls on a scoreboard match, a full slice, an older head of the
-- same key, a lost round robin or (acquire port) the deferred-queue throttle.

function in_flight_port(p: port_t): 0..STAGES;
var n: 0..STAGES;
begin
  n := 0;
  if launch.valid then if port_of(launch) = p then n := n + 1; endif; endif;
  if trunk.valid then if port_of(trunk) = p then n := n + 1; endif; endif;
  if bank_in.valid then if port_of(bank_in) = p then n := n + 1; endif; endif;
  if read.op.valid then if port_of(read.op) = p then n := n + 1; endif; endif;
  if compare.op.valid then if port_of(compare.op) = p then n := n + 1; endif; endif;
  if decide.op.valid then if port_of(decide.op) = p then n := n + 1; endif; endif;
  if trunk_return.valid then if trunk_return.port = p then n := n + 1; endif; endif;
  if OTHER_BANK & p = ACQ then
    for i: 1..STAGES do
      if far[i] then n := n + 1; endif;
    endfor;
  endif;
  return n;
end;

function key_in_flight(k: key_t): boolean;
begin
  if launch.valid then if launch.key = k then return true; endif; endif;
  if trunk.valid then if trunk.key = k then return true; endif; endif;
  if bank_in.valid then if bank_in.key = k then return true; endif; endif;
  if read.op.valid then if read.op.key = k then return true; endif; endif;
  if compare.op.valid then if compare.op.key = k then return true; endif; endif;
  if decide.op.valid then if decide.op.key = k then return true; endif; endif;
  if trunk_return.valid then if trunk_return.key = k then return true; endif; endif;
  return false;
end;

function throttle_open(): boolean;
var releases: 0..STAGES;
var empty_slots: 0..STAGES;
begin
  releases := in_flight_port(REL);
  empty_slots := STAGES - in_flight_port(ACQ);
  return QUEUE - queued >= releases + 1 & (queued <= empty_slots | !EMPTY_SLOT_RULE);
end;

function other(p: port_t): port_t;
begin
  if p = ACQ then
    return REL;
  endif;
  return ACQ;
end;

function requests(p: port_t): boolean;
begin
  if !head[p].valid then
    return false;
  endif;
  if in_flight_port(p) >= SLICE then
    return false;
  endif;
  if p = ACQ & !throttle_open() then
    return false;
  endif;
  if p = ACQ & head_far then
    return true;
  endif;
  if key_in_flight(head[p].key) then
    return false;
  endif;
  if head[other(p)].valid & !(p = REL & head_far) then
    if head[other(p)].key = head[p].key & older != p then
      return false;
    endif;
  endif;
  return true;
end;

function issues(p: port_t): boolean;
begin
  if !requests(p) then
    return false;
  endif;
  if head_far then
    return true;
  endif;
  return !requests(other(p)) | pointer = p;
end;

-- Arrival choices: 0 is no request

function arrival(p: port_t; choice: 0..2*CONTEXTS*KEYS+1): op_t;
var o: op_t;
var n: 0..2*CONTEXTS*KEYS+1;
begin
  clear_op(o);
  if choice = 0 then
    return o;
  endif;
  if p = ACQ & OTHER_BANK & choice = (TRY_OPS ? 2 : 1)*CONTEXTS*KEYS + 1 then
    o.valid := true;
    o.opcode := ACQUIRE;
    return o;
  endif;
  n := choice - 1;
  o.valid := true;
  o.key := n % KEYS;
  n := n / KEYS;
  o.ctx := n % CONTEXTS;
  n := n / CONTEXTS;
  if p = REL then
    o.opcode := RELEASE;
  elsif n = 0 then
    o.opcode := ACQUIRE;
  else
    o.opcode := TRY_ACQUIRE;
  endif;
  return o;
end;

startstate "reset"
begin
  for p: port_t do
    clear_op(head[p]);
    head_wait[p] := 0;
  endfor;
  head_far := false;
  for i: 1..STAGES do
    far[i] := false;
  endfor;
  older := ACQ;
  pointer := ACQ;
  queued := 0;
  drain_wait := 0;

  clear_op(launch);
  clear_op(trunk);
  clear_op(bank_in);
  clear_op(read.op);
  undefine read.data;
  clear_op(compare.op);
  undefine compare.ways;
  undefine compare.waiters;
  clear_op(decide.op);
  decide.deferred := false;
  undefine decide.ways;
  undefine decide.write;
  undefine decide.occupied;
  trunk_return.valid := false;
  undefine trunk_return.port;
  undefine trunk_return.key;
  trunk_return.deferred := false;

  for w: way_t do
    clear_entry(sram[w]);
    clear_entry(ref_ways[w]);
    last_write[w] := false;
  endfor;
  undefine last_data;
  for s: slot_t do
    clear_waiter(wait_list[s]);
    clear_waiter(ref_wait_list[s]);
  endfor;
  inject_armed := false;
  injects_left := INJECTS;
  expired := false;
end;

-- A lost way expires at an edge after the decide stage wrote it. Only one
-- parity error can happen, so one flag covers every copy of its time stamp.
function lost_in_table(): boolean;
begin
  return exists w: way_t do is_lost(ref_ways[w], false) endexists;
end;

-- One clock edge

ruleset acq_choice: 0..(TRY_OPS ? 2 : 1)*CONTEXTS*KEYS + (OTHER_BANK ? 1 : 0); rel_choice: 0..CONTEXTS*KEYS; arm: boolean; expire: boolean do
  rule "clock edge"
    (acq_choice = 0 | !head[ACQ].valid | issues(ACQ)) &
    (rel_choice = 0 | !head[REL].valid | issues(REL)) &
    (!arm | (injects_left > 0 & !inject_armed)) &
    (!expire | (EXPIRY & !expired & lost_in_table()))
  ==>
  var
    issued: array [port_t] of boolean;
    arrived: array [port_t] of boolean;
    winner: op_t;
    old_decide: decide_t;
    old_sram: set_t;
    old_wait_list: wait_list_t;
    view_ways: set_t;
    view_waiters: wait_list_t;
    write: mask_t;
    wl_write: slot_mask_t;
    result: result_t;
    ref_write: mask_t;
    ref_wl_write: slot_mask_t;
    ref_result: result_t;
    ref_armed: boolean;
    armed: boolean;
    acq_response: boolean;
    new_grant: boolean;
    delivered: boolean;
    forwarded: set_t;
  begin
    old_decide := decide;
    old_sram := sram;
    old_wait_list := wait_list;

    -- sample the issue decision before the edge
    for p: port_t do
      issued[p] := issues(p);
    endfor;
    clear_op(winner);
    for p: port_t do
      if issued[p] & !(p = ACQ & head_far) then
        winner := head[p];
        pointer := other(p);
      endif;
    endfor;

    -- gather responses at the hub response register
    acq_response := false;
    new_grant := false;
    if trunk_return.valid then
      acq_response := trunk_return.port = ACQ;
      new_grant := trunk_return.deferred;
    endif;
    if far[STAGES] then
      acq_response := true;
    endif;
    delivered := !acq_response & (queued > 0 | new_grant);
    if new_grant & !delivered then
      assert queued < QUEUE "deferred queue overflow";
      queued := queued + 1;
    elsif !new_grant & delivered then
      queued := queued - 1;
    endif;
    if queued > 0 & !delivered & DRAIN_WAIT_LIMIT > 0 then
      assert drain_wait < DRAIN_WAIT_LIMIT "queued grant waits too long";
      drain_wait := drain_wait + 1;
    else
      drain_wait := 0;
    endif;

    -- decide stage, merging the registered result of the op just ahead
    armed := inject_armed;
    ref_armed := inject_armed;
    if compare.op.valid then
      view_ways := compare.ways;
      view_waiters := compare.waiters;
      if MERGE & old_decide.op.valid then
        view_ways := old_decide.ways;
        for s: slot_t do
          if old_decide.occupied[s] & !view_waiters[s].valid then
            view_waiters[s].valid := true;
            view_waiters[s].key := old_decide.op.key;
            view_waiters[s].ctx := old_decide.op.ctx;
            view_waiters[s].rank := 0;
          elsif !old_decide.occupied[s] & view_waiters[s].valid then
            clear_waiter(view_waiters[s]);
          endif;
        endfor;
      endif;
      apply_op(compare.op, expired, view_ways, view_waiters, write, wl_write, armed, result);
      for s: slot_t do
        if wl_write[s] then
          wait_list[s] := view_waiters[s];
        endif;
      endfor;

      -- check against the reference table
      apply_op(compare.op, expired, ref_ways, ref_wait_list, ref_write, ref_wl_write, ref_armed, ref_result);
      assert result.code = ref_result.code "response code differs from the reference";
      assert result.deferred = ref_result.deferred "deferred grant differs from the reference";
      if result.deferred then
        assert result.deferred_ctx = ref_result.deferred_ctx "deferred grant to the wrong waiter";
      endif;
      assert result.release_error = ref_result.release_error "release error differs from the reference";
      assert result.parity_error = ref_result.parity_error "parity error differs from the reference";
      assert result.inject_taken = ref_result.inject_taken "injection taken by another op";

      decide.op := compare.op;
      decide.deferred := result.deferred;
      decide.ways := view_ways;
      decide.write := write;
      for s: slot_t do
        decide.occupied[s] := view_waiters[s].valid;
      endfor;
    else
      clear_op(decide.op);
      decide.deferred := false;
      undefine decide.ways;
      undefine decide.write;
      undefine decide.occupied;
    endif;
    inject_armed := armed | arm;
    if arm then
      injects_left := injects_left - 1;
    endif;

    -- the time stamp of the lost way passes the limit after this edge
    if expire then
      expired := true;
    endif;

    -- compare stage, forwarding the write taken on the read edge and the
    -- registered write that the SRAM takes on this edge
    if read.op.valid then
      forwarded := read.data;
      for w: way_t do
        if FORWARD_READ_EDGE & last_write[w] then
          forwarded[w] := last_data[w];
        endif;
        if old_decide.op.valid then
          if old_decide.write[w] then
            forwarded[w] := old_decide.ways[w];
          endif;
        endif;
      endfor;
      compare.op := read.op;
      compare.ways := forwarded;
      compare.waiters := old_wait_list;
    else
      clear_op(compare.op);
      undefine compare.ways;
      undefine compare.waiters;
    endif;

    -- SRAM write edge
    for w: way_t do
      last_write[w] := false;
    endfor;
    undefine last_data;
    if old_decide.op.valid then
      for w: way_t do
        if old_decide.write[w] then
          sram[w] := old_decide.ways[w];
          last_write[w] := true;
          last_data[w] := old_decide.ways[w];
        endif;
      endfor;
    endif;

    -- SRAM read edge returns the data from before this edge's write
    if bank_in.valid then
      read.op := bank_in;
      read.data := old_sram;
    else
      clear_op(read.op);
      undefine read.data;
    endif;

    -- trunk stages
    bank_in := trunk;
    trunk := launch;
    launch := winner;
    for i: 1..STAGES-1 do
      far[STAGES + 1 - i] := far[STAGES - i];
    endfor;
    far[1] := issued[ACQ] & head_far;
    trunk_return.valid := old_decide.op.valid;
    if old_decide.op.valid then
      trunk_return.port := port_of(old_decide.op);
      trunk_return.key := old_decide.op.key;
      trunk_return.deferred := old_decide.deferred;
    else
      undefine trunk_return.port;
      undefine trunk_return.key;
      trunk_return.deferred := false;
    endif;

    -- port heads and their age order
    arrived[ACQ] := acq_choice != 0;
    arrived[REL] := rel_choice != 0;
    for p: port_t do
      if arrived[p] then
        head[p] := arrival(p, p = ACQ ? acq_choice : rel_choice);
        head_wait[p] := 0;
        if p = ACQ then
          head_far := isundefined(head[p].key);
        endif;
      elsif issued[p] then
        clear_op(head[p]);
        head_wait[p] := 0;
        if p = ACQ then
          head_far := false;
        endif;
      elsif head[p].valid & HEAD_WAIT_LIMIT > 0 & (p = REL | !HEAD_WAIT_REL_ONLY) then
        assert head_wait[p] < HEAD_WAIT_LIMIT "port head waits too long";
        head_wait[p] := head_wait[p] + 1;
      endif;
    endfor;
    if head[ACQ].valid & head[REL].valid & !head_far then
      if arrived[ACQ] & !arrived[REL] then
        older := REL;
      elsif arrived[REL] & !arrived[ACQ] then
        older := ACQ;
      elsif arrived[ACQ] & arrived[REL] then
        older := ACQ;
      endif;
    elsif head[REL].valid & !head[ACQ].valid then
      older := REL;
    else
      older := ACQ;
    endif;
  end;
end;

-- Properties

function same_entry(a: entry_t; b: entry_t): boolean;
begin
  if a.valid != b.valid | a.waiter != b.waiter | a.parity_ok != b.parity_ok then
    return false;
  endif;
  if a.valid then
    return a.tag = b.tag & a.owner = b.owner;
  endif;
  return true;
end;

function same_waiter(a: waiter_t; b: waiter_t): boolean;
begin
  if a.valid != b.valid then
    return false;
  endif;
  if a.valid then
    return a.key = b.key & a.ctx = b.ctx & a.rank = b.rank;
  endif;
  return true;
end;

-- The SRAM plus the write registered for the next edge must equal the
-- reference table after every op that has decided.
function pending_write(w: way_t): boolean;
begin
  if !decide.op.valid then
    return false;
  endif;
  return decide.write[w];
end;

invariant "SRAM holds the reference table"
  forall w: way_t do
    pending_write(w) ? same_entry(decide.ways[w], ref_ways[w]) : same_entry(sram[w], ref_ways[w])
  endforall;

invariant "wait list holds the reference wait list"
  forall s: slot_t do
    same_waiter(wait_list[s], ref_wait_list[s])
  endforall;

invariant "one entry per lock"
  forall w: way_t do
    forall v: way_t do
      (w != v & sram[w].valid & sram[v].valid) -> sram[w].tag != sram[v].tag
    endforall
  endforall;

invariant "one waiter of a lock per rank"
  forall s: slot_t do
    forall t: slot_t do
      (s != t & wait_list[s].valid & wait_list[t].valid) ->
        (wait_list[s].key != wait_list[t].key | wait_list[s].rank != wait_list[t].rank)
    endforall
  endforall;

invariant "ranks below the waiter count"
  forall s: slot_t do
    wait_list[s].valid -> wait_list[s].rank < waiters_of(wait_list, wait_list[s].key)
  endforall;

liveness "pipeline drains"
  !CHECK_DRAIN |
  (forall i: 1..STAGES do !far[i] endforall) &
  !head[ACQ].valid & !head[REL].valid & !launch.valid & !trunk.valid &
  !bank_in.valid & !read.op.valid & !compare.op.valid & !decide.op.valid &
  !trunk_return.valid & queued = 0;
