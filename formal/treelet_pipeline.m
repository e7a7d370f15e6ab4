-- SIZES

const
  RAY_COUNT : 3;           -- ray r runs on tile r % 2
  SLOT_COUNT : 2;
  TREELET_COUNT : 3;
  MISS_DEPTH : 2;
  BANK_COUNT : 2;
  BEAT_COUNT : 4;          -- two beats a node, node n in bank n
  PRIORITY_WAIT : 4;
  WAIT_LIMIT : PRIORITY_WAIT + 1;

  NODE_CHOICES : TREELET_COUNT * BANK_COUNT;

-- TYPES

type
  RayId : 0..RAY_COUNT-1;
  SlotId : 0..SLOT_COUNT-1;
  TreeletId : 0..TREELET_COUNT-1;
  BankId : 0..BANK_COUNT-1;
  BeatIndex : 0..BEAT_COUNT-1;

  RayPhase : enum {Idle, Lookup, Unresolved, Parked, Ready, Reading, InTile};

  Ray : record
    phase : RayPhase;
    treelet : TreeletId;     -- treelet of the next node
    bank : BankId;           -- bank of the next node
    slot : SlotId;           -- referenced slot
    retry : boolean;
  end;

  SlotState : enum {Invalid, Pending, Valid};

  Slot : record
    state : SlotState;
    tag : TreeletId;
    count : 0..RAY_COUNT;
    written : array [BeatIndex] of boolean;   -- ghost, beat is in its bank
  end;

  FillRegister : record
    full : boolean;
    slot : SlotId;
    beat : BeatIndex;
    wait : 0..WAIT_LIMIT;
  end;

-- STATE

var
  ray : array [RayId] of Ray;
  slot : array [SlotId] of Slot;

  missQueue : array [0..MISS_DEPTH-1] of SlotId;
  missCount : 0..MISS_DEPTH;
  fillAccepted : 0..BEAT_COUNT;    -- beats of the oldest miss taken from the port

  fill : FillRegister;
  odd : boolean;                   -- cycle parity, odd tiles start on odd cycles
  quiet : boolean;                 -- no new rays, so the block must drain

-- HELPERS

function TileOf(r : RayId) : 0..1;
begin
  return r % 2;
end;

function StartsNow(r : RayId) : boolean;
begin
  return (TileOf(r) = 1) = odd;
end;

function FillBank() : BankId;
begin
  return fill.beat / 2;
end;

function HoldsReference(r : RayId) : boolean;
begin
  return ray[r].phase = Parked | ray[r].phase = Ready
       | ray[r].phase = Reading | ray[r].phase = InTile;
end;

function Holders(s : SlotId) : 0..RAY_COUNT;
var n : 0..RAY_COUNT;
begin
  n := 0;
  for r : RayId do
    if HoldsReference(r) then
      if ray[r].slot = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

function InMissQueue(s : SlotId) : boolean;
begin
  for i := 0 to MISS_DEPTH-1 do
    if i < missCount then
      if missQueue[i] = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

function SecondBeatOn(b : BankId) : boolean;
begin
  for r : RayId do
    if ray[r].phase = Reading then
      if ray[r].bank = b then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- A beat that has waited PRIORITY_WAIT cycles keeps new reads off its bank.
function FillHasPriority(b : BankId) : boolean;
begin
  return fill.full & fill.wait >= PRIORITY_WAIT & FillBank() = b;
end;

function CanIssue(r : RayId) : boolean;
begin
  return ray[r].phase = Ready & StartsNow(r)
       & !SecondBeatOn(ray[r].bank) & !FillHasPriority(ray[r].bank);
end;

function Looks(r : RayId) : boolean;
begin
  return ray[r].phase = Lookup | (ray[r].phase = Unresolved & ray[r].retry);
end;

function FillOwed() : boolean;
begin
  return missCount > 0 & fillAccepted < BEAT_COUNT;
end;

function ValidTag(t : TreeletId) : boolean;
begin
  for s : SlotId do
    if slot[s].state = Valid & slot[s].tag = t then
      return true;
    endif;
  endfor;
  return false;
end;

function VictimFree() : boolean;
begin
  for s : SlotId do
    if slot[s].state != Pending & slot[s].count = 0 then
      return true;
    endif;
  endfor;
  return false;
end;

procedure CheckRead(r : RayId; b : BankId);
var s : SlotId;
begin
  s := ray[r].slot;
  assert slot[s].state = Valid "node read from a slot that is not valid";
  assert slot[s].tag = ray[r].treelet "node read from another treelet";
  assert slot[s].written[2*b] & slot[s].written[2*b+1] "node read from a slot in mid-fill";
end;

procedure ClearRay(r : RayId);
begin
  undefine ray[r].treelet;
  undefine ray[r].bank;
  undefine ray[r].slot;
  undefine ray[r].retry;
end;

-- CLOCK

-- Every decision below is taken from the registers at the start of the
-- cycle. The only same-cycle paths are the ones written out.
procedure Clock(next : 0..NODE_CHOICES; issue : 0..RAY_COUNT; offer : boolean);
var
  read : array [BankId] of boolean;
  fillEnds : boolean;
  endSlot : SlotId;
  hit : array [SlotId] of boolean;
  added : array [SlotId] of 0..RAY_COUNT;
  dropped : array [SlotId] of 0..RAY_COUNT;
  allocated : boolean;
  released : boolean;
  found : boolean;
  victim : SlotId;
  wasFull : boolean;
  wasParked : array [RayId] of boolean;
  tileResult : boolean;
  resulting : RayId;
begin
  for b : BankId do
    read[b] := false;
  endfor;
  for u : SlotId do
    hit[u] := false;
    added[u] := 0;
    dropped[u] := 0;
  endfor;
  fillEnds := false;
  allocated := false;
  wasFull := fill.full;
  for r : RayId do
    wasParked[r] := ray[r].phase = Parked;
  endfor;

  -- bank reads, second beats then the new issue
  for r : RayId do
    if ray[r].phase = Reading then
      assert !read[ray[r].bank] "two reads on one bank";
      read[ray[r].bank] := true;
      CheckRead(r, ray[r].bank);
    endif;
  endfor;
  if issue < RAY_COUNT then
    assert !read[ray[issue].bank] "two reads on one bank";
    read[ray[issue].bank] := true;
    CheckRead(issue, ray[issue].bank);
  endif;

  -- fill write into an unread bank
  if fill.full then
    if !read[FillBank()] then
      slot[fill.slot].written[fill.beat] := true;
      if fill.beat = BEAT_COUNT-1 then
        fillEnds := true;
        endSlot := fill.slot;
      endif;
      fill.full := false;
      undefine fill.slot;
      undefine fill.beat;
      undefine fill.wait;
    else
      assert fill.wait < WAIT_LIMIT "fill beat starved";
      fill.wait := fill.wait + 1;
    endif;
  endif;

  -- lookups, hits first
  for r : RayId do
    if Looks(r) then
      for u : SlotId do
        if slot[u].state != Invalid & slot[u].tag = ray[r].treelet then
          hit[u] := true;
          added[u] := added[u] + 1;
          ray[r].slot := u;
          -- A lookup that meets the last beat's write sees the slot valid,
          -- because the wake-up only covers rays parked before this cycle.
          if slot[u].state = Valid | (fillEnds & endSlot = u) then
            ray[r].phase := Ready;
          else
            ray[r].phase := Parked;
          endif;
          undefine ray[r].retry;
        endif;
      endfor;
    endif;
  endfor;

  -- lookups, misses
  for r : RayId do
    if Looks(r) then
      -- One allocation a cycle, never into a slot that a lookup hits now.
      found := false;
      if !allocated & missCount < MISS_DEPTH then
        for u : SlotId do
          if !found & slot[u].state != Pending & slot[u].count = 0 & !hit[u] then
            found := true;
            victim := u;
          endif;
        endfor;
      endif;
      if found then
        assert slot[victim].count = 0 & added[victim] = 0 "slot replaced while referenced";
        slot[victim].state := Pending;
        slot[victim].tag := ray[r].treelet;
        for i : BeatIndex do
          slot[victim].written[i] := false;
        endfor;
        added[victim] := added[victim] + 1;
        missQueue[missCount] := victim;
        missCount := missCount + 1;
        allocated := true;
        ray[r].phase := Parked;
        ray[r].slot := victim;
        undefine ray[r].retry;
      else
        -- A ray that lost the allocation to another lookup retries at once.
        ray[r].phase := Unresolved;
        ray[r].retry := allocated;
      endif;
    endif;
  endfor;

  -- tile result, fixed latency
  tileResult := false;
  for r : RayId do
    if ray[r].phase = InTile then
      tileResult := true;
      resulting := r;
    endif;
  endfor;
  if tileResult then
    dropped[ray[resulting].slot] := dropped[ray[resulting].slot] + 1;
    if next = NODE_CHOICES then
      ray[resulting].phase := Idle;
      ClearRay(resulting);
    else
      ray[resulting].phase := Lookup;
      ray[resulting].treelet := next / BANK_COUNT;
      ray[resulting].bank := next % BANK_COUNT;
      undefine ray[resulting].slot;
    endif;
  endif;

  -- reads advance
  for r : RayId do
    if ray[r].phase = Reading then
      ray[r].phase := InTile;
    endif;
  endfor;
  if issue < RAY_COUNT then
    ray[issue].phase := Reading;
  endif;

  -- reference counts
  released := false;
  for u : SlotId do
    if slot[u].count > 0 & slot[u].count + added[u] - dropped[u] = 0 then
      released := true;
    endif;
    slot[u].count := slot[u].count + added[u] - dropped[u];
  endfor;

  -- end of fill
  if fillEnds then
    slot[endSlot].state := Valid;
    for r : RayId do
      if wasParked[r] & ray[r].slot = endSlot then
        ray[r].phase := Ready;
      endif;
    endfor;
    assert missQueue[0] = endSlot "fill retired out of order";
    for i := 0 to MISS_DEPTH-1 do
      if i + 1 < missCount then
        missQueue[i] := missQueue[i+1];
      else
        undefine missQueue[i];
      endif;
    endfor;
    missCount := missCount - 1;
    fillAccepted := 0;
  endif;

  -- retry, also for a ray parked unresolved in this same cycle
  if fillEnds | released then
    for r : RayId do
      if ray[r].phase = Unresolved then
        ray[r].retry := true;
      endif;
    endfor;
  endif;

  -- fill port, ready only while the register was empty at the cycle start
  if offer then
    assert !wasFull & FillOwed() "fill beat without ready";
    fill.full := true;
    fill.slot := missQueue[0];
    fill.beat := fillAccepted;
    fill.wait := 0;
    fillAccepted := fillAccepted + 1;
  endif;

  odd := !odd;
end;

-- START

startstate "reset"
begin
  for r : RayId do
    ray[r].phase := Idle;
    ClearRay(r);
  endfor;
  for u : SlotId do
    slot[u].state := Invalid;
    undefine slot[u].tag;
    slot[u].count := 0;
    undefine slot[u].written;
  endfor;
  undefine missQueue;
  missCount := 0;
  fillAccepted := 0;
  fill.full := false;
  undefine fill.slot;
  undefine fill.beat;
  undefine fill.wait;
  odd := false;
  quiet := false;
end;

-- CYCLE

ruleset next : 0..NODE_CHOICES; issue : 0..RAY_COUNT; offer : boolean do
  rule "clock"
    (next = 0 | exists r : RayId do ray[r].phase = InTile endexists)
    & (issue = RAY_COUNT | CanIssue(issue))
    & (!offer | (!fill.full & FillOwed()))
  ==>
    Clock(next, issue, offer);
  endrule;
endruleset;

-- A dispatched ray looks up its root node in the next cycle. Several rays
-- may arrive between two edges, which covers lookups from several lanes.
ruleset r : RayId; t : TreeletId; b : BankId do
  rule "dispatch ray"
    !quiet & ray[r].phase = Idle
  ==>
    ray[r].phase := Lookup;
    ray[r].treelet := t;
    ray[r].bank := b;
  endrule;
endruleset;

rule "stop new rays"
  !quiet
==>
  quiet := true;
endrule;

-- OWNERSHIP

invariant "reference count matches the rays that hold the slot"
  forall u : SlotId do
    slot[u].count = Holders(u)
  endforall;

invariant "a treelet is held in at most one slot"
  forall u : SlotId do
    forall v : SlotId do
      (u != v & slot[u].state != Invalid & slot[v].state != Invalid) -> slot[u].tag != slot[v].tag
    endforall
  endforall;

invariant "pending slots and the miss queue agree"
  forall u : SlotId do
    (slot[u].state = Pending) = InMissQueue(u)
  endforall;

invariant "ray holds a slot of its own treelet"
  forall r : RayId do
    HoldsReference(r) -> slot[ray[r].slot].tag = ray[r].treelet
  endforall;

-- WAKE-UP AND RETRY

invariant "parked ray waits on a pending slot"
  forall r : RayId do
    ray[r].phase = Parked -> slot[ray[r].slot].state = Pending
  endforall;

invariant "unresolved ray without retry could resolve now"
  forall r : RayId do
    (ray[r].phase = Unresolved & !ray[r].retry) ->
      (!VictimFree() | missCount = MISS_DEPTH) & !ValidTag(ray[r].treelet)
  endforall;

-- FILL

invariant "fill beat waits at most one read past its priority"
  fill.full -> fill.wait <= WAIT_LIMIT;

invariant "fill register holds the oldest miss"
  fill.full -> (missCount > 0 & fill.slot = missQueue[0]);

-- PROGRESS

ruleset r : RayId do
  liveness "ray finishes"
    !quiet | ray[r].phase = Idle;
endruleset;

liveness "fill completes"
  !quiet | missCount = 0;
