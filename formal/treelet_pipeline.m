-- SIZES

const
  RAY_COUNT : 2;           -- ray r runs on tile r
  SLOT_COUNT : 2;
  TREELET_COUNT : 3;
  MISS_DEPTH : 2;
  PAIR_COUNT : 1;          -- node n in pair n, beat 0 in the even bank, beat 1 in the odd bank
  BEAT_COUNT : 2;          -- beat b of a treelet is beat b % 2 of node b / 2
  PRIORITY_WAIT : 4;
  WAIT_LIMIT : PRIORITY_WAIT + 2;
  HIDE_CYCLES : 4;         -- wait after a hide before the slot is given away
  WAKE_DELAY : 4;          -- fill end to the band's wake register

  NODE_CHOICES : TREELET_COUNT * PAIR_COUNT;

-- TYPES

type
  RayId : 0..RAY_COUNT-1;
  SlotId : 0..SLOT_COUNT-1;
  TreeletId : 0..TREELET_COUNT-1;
  PairId : 0..PAIR_COUNT-1;
  BeatIndex : 0..BEAT_COUNT-1;
  Side : 0..1;

  RayPhase : enum {Idle, Lookup, Unresolved, Resolving, Parked, Ready, Reading, InTile};

  -- A look-up's outcome is registered in the lane and written into the ray
  -- table at the end of the next cycle, as Resolving.
  Ray : record
    phase : RayPhase;
    treelet : TreeletId;     -- treelet of the next node
    pair : PairId;           -- bank pair of the next node
    slot : SlotId;           -- referenced slot
    retry : boolean;
    outcome : RayPhase;      -- Ready, Parked or Unresolved while Resolving
  end;

  -- one register of the fill end's way to the bands
  WakeStage : record
    full : boolean;
    slot : SlotId;
  end;

  SlotState : enum {Invalid, Pending, Valid};

  Slot : record
    state : SlotState;
    tag : TreeletId;
    count : 0..RAY_COUNT;
    written : array [BeatIndex] of boolean;   -- ghost, beat is in its bank
  end;

  -- The lane copy of one slot. It follows the table two cycles late.
  CopyEntry : record
    state : SlotState;
    tag : TreeletId;
  end;

  CopyOp : enum {NoOp, WriteOp, HideOp, ShowOp};

  CopyUpdate : record
    op : CopyOp;
    slot : SlotId;
    tag : TreeletId;
  end;

  FillEntry : record
    full : boolean;
    slot : SlotId;
    beat : BeatIndex;
    wait : 0..WAIT_LIMIT;
    done : boolean;          -- written in the last cycle, reported now
  end;

-- STATE

var
  ray : array [RayId] of Ray;
  slot : array [SlotId] of Slot;
  copy : array [SlotId] of CopyEntry;

  -- register stages between the lanes and the treelet manager
  copyNear : CopyUpdate;                  -- manager's output register
  copyFar : CopyUpdate;                   -- lane's input register
  fillCopyTimer : 0..2;                   -- fill end on its way to the copies
  fillCopySlot : SlotId;
  takeNear : array [SlotId] of 0..RAY_COUNT;   -- lane registers
  takeFar : array [SlotId] of 0..RAY_COUNT;    -- manager's input registers
  dropNear : array [SlotId] of 0..RAY_COUNT;
  dropFar : array [SlotId] of 0..RAY_COUNT;
  requestNear : array [RayId] of boolean;
  requestFar : array [RayId] of boolean;
  releaseLast : boolean;                  -- a count reads zero for the first cycle
  retryNear : boolean;                    -- manager's retry register
  retryFar : boolean;                     -- band's retry register
  wake : array [1..WAKE_DELAY] of WakeStage;   -- the last is the band's wake register

  -- the request chosen in the last cycle, served now
  wantValid : boolean;
  wantTreelet : TreeletId;

  -- allocation through a hide
  hiding : boolean;
  hideTimer : 0..HIDE_CYCLES;
  hideSlot : SlotId;
  hideTreelet : TreeletId;

  missQueue : array [0..MISS_DEPTH-1] of SlotId;
  missCount : 0..MISS_DEPTH;
  fillAccepted : 0..BEAT_COUNT;    -- beats of the oldest miss taken from the port
  fillWritten : 0..BEAT_COUNT;     -- beats of the oldest miss reported written

  fill : array [Side] of FillEntry;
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

function PairOf(b : BeatIndex) : PairId;
begin
  return b / 2;
end;

function HoldsReference(r : RayId) : boolean;
begin
  return ray[r].phase = Parked | ray[r].phase = Ready
       | ray[r].phase = Reading | ray[r].phase = InTile
       | (ray[r].phase = Resolving & ray[r].outcome != Unresolved);
end;

function WaitsParked(r : RayId) : boolean;
begin
  return ray[r].phase = Parked | (ray[r].phase = Resolving & ray[r].outcome = Parked);
end;

function WakeOnItsWay(s : SlotId) : boolean;
begin
  for i := 1 to WAKE_DELAY do
    if wake[i].full then
      if wake[i].slot = s then
        return true;
      endif;
    endif;
  endfor;
  return false;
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

-- A beat that has waited PRIORITY_WAIT cycles keeps new reads off its pair.
function FillHasPriority(p : PairId) : boolean;
begin
  for e : Side do
    if fill[e].full & !fill[e].done & fill[e].wait >= PRIORITY_WAIT & PairOf(fill[e].beat) = p then
      return true;
    endif;
  endfor;
  return false;
end;

function CanIssue(r : RayId) : boolean;
begin
  return ray[r].phase = Ready & StartsNow(r) & !FillHasPriority(ray[r].pair);
end;

function Looks(r : RayId) : boolean;
begin
  return ray[r].phase = Lookup | (ray[r].phase = Unresolved & ray[r].retry);
end;

function FillOwed() : boolean;
begin
  return missCount > 0 & fillAccepted < BEAT_COUNT;
end;

-- The entry for the next beat from the port is empty, or its beat is
-- reported written in this cycle.
function FillRoom() : boolean;
begin
  return !fill[fillAccepted % 2].full | fill[fillAccepted % 2].done;
end;

function Free(s : SlotId) : boolean;
begin
  return slot[s].state != Pending & slot[s].count = 0 & takeFar[s] = 0;
end;

procedure CheckRead(r : RayId; b : BeatIndex);
var s : SlotId;
begin
  s := ray[r].slot;
  assert slot[s].state = Valid "node read from a slot that is not valid";
  assert slot[s].tag = ray[r].treelet "node read from another treelet";
  assert slot[s].written[b] "node read from a slot in mid-fill";
end;

procedure ClearRay(r : RayId);
begin
  undefine ray[r].treelet;
  undefine ray[r].pair;
  undefine ray[r].slot;
  undefine ray[r].retry;
  undefine ray[r].outcome;
end;

procedure ClearUpdate(var u : CopyUpdate);
begin
  u.op := NoOp;
  undefine u.slot;
  undefine u.tag;
end;

procedure Allocate(v : SlotId; t : TreeletId; var update : CopyUpdate);
begin
  assert slot[v].count = 0 & takeFar[v] = 0 & takeNear[v] = 0 "slot replaced while referenced";
  assert copy[v].state = Invalid "slot replaced while a lane copy shows it";
  slot[v].state := Pending;
  slot[v].tag := t;
  for i : BeatIndex do
    slot[v].written[i] := false;
  endfor;
  missQueue[missCount] := v;
  missCount := missCount + 1;
  update.op := WriteOp;
  update.slot := v;
  update.tag := t;
end;

-- CLOCK

-- Every decision below is taken from the registers at the start of the
-- cycle. The only same-cycle paths are the ones written out.
procedure Clock(next : 0..NODE_CHOICES; issue : 0..RAY_COUNT; offer : boolean;
                serve : 0..RAY_COUNT);
var
  read : array [PairId] of array [Side] of boolean;
  fillEnds : boolean;
  endSlot : SlotId;
  added : array [SlotId] of 0..RAY_COUNT;
  dropped : array [SlotId] of 0..RAY_COUNT;
  requested : array [RayId] of boolean;
  update : CopyUpdate;
  pulse : boolean;
  released : boolean;
  present : boolean;
  victim : SlotId;
  found : boolean;
  tileResult : boolean;
  resulting : RayId;
  wasCount : 0..RAY_COUNT;
  wasHiding : boolean;
  landing : array [RayId] of boolean;
begin
  for p : PairId do
    for e : Side do
      read[p][e] := false;
    endfor;
  endfor;
  for u : SlotId do
    added[u] := 0;
    dropped[u] := 0;
  endfor;
  for r : RayId do
    requested[r] := false;
  endfor;
  ClearUpdate(update);
  fillEnds := false;
  pulse := false;

  -- look-ups of the last cycle, written into the ray table at the end of this one
  for r : RayId do
    landing[r] := ray[r].phase = Resolving;
  endfor;

  -- bank reads, second beats in odd banks and the new issue in an even bank
  for r : RayId do
    if ray[r].phase = Reading then
      assert !read[ray[r].pair][1] "two reads on one bank";
      read[ray[r].pair][1] := true;
      CheckRead(r, 2 * ray[r].pair + 1);
    endif;
  endfor;
  if issue < RAY_COUNT then
    assert !read[ray[issue].pair][0] "two reads on one bank";
    read[ray[issue].pair][0] := true;
    CheckRead(issue, 2 * ray[issue].pair);
  endif;

  -- fill entries: a beat reported written leaves, another is written into
  -- an unread bank, and the report follows a cycle later
  for e : Side do
    if fill[e].full then
      if fill[e].done then
        fillWritten := fillWritten + 1;
        if fillWritten = BEAT_COUNT then
          fillEnds := true;
          endSlot := fill[e].slot;
        endif;
        fill[e].full := false;
        fill[e].done := false;
        undefine fill[e].slot;
        undefine fill[e].beat;
        undefine fill[e].wait;
      elsif !read[PairOf(fill[e].beat)][e] then
        slot[fill[e].slot].written[fill[e].beat] := true;
        fill[e].done := true;
      else
        assert fill[e].wait < WAIT_LIMIT "fill beat starved";
        fill[e].wait := fill[e].wait + 1;
      endif;
    endif;
  endfor;

  -- lookups in the lane copy
  for r : RayId do
    if Looks(r) then
      present := false;
      for u : SlotId do
        if copy[u].state != Invalid & copy[u].tag = ray[r].treelet then
          present := true;
          added[u] := added[u] + 1;
          ray[r].slot := u;
          if copy[u].state = Valid then
            ray[r].outcome := Ready;
          else
            ray[r].outcome := Parked;
          endif;
        endif;
      endfor;
      if !present then
        ray[r].outcome := Unresolved;
        undefine ray[r].slot;
        requested[r] := true;
      endif;
      ray[r].phase := Resolving;
      undefine ray[r].retry;
    endif;
  endfor;

  -- requests at the treelet manager: one chosen a cycle and served in the
  -- next, unless a hide is under way
  wasHiding := hiding;
  if hiding then
    if hideTimer = 0 then
      if slot[hideSlot].count = 0 & takeFar[hideSlot] = 0 & missCount < MISS_DEPTH then
        Allocate(hideSlot, hideTreelet, update);
      else
        update.op := ShowOp;
        update.slot := hideSlot;
      endif;
      hiding := false;
      undefine hideTimer;
      undefine hideSlot;
      undefine hideTreelet;
      pulse := true;
    else
      hideTimer := hideTimer - 1;
    endif;
  elsif wantValid then
    present := false;
    for u : SlotId do
      if slot[u].state != Invalid & slot[u].tag = wantTreelet then
        present := true;
      endif;
    endfor;
    -- invalid slots first, then any free slot
    found := false;
    for u : SlotId do
      if !found & Free(u) & slot[u].state = Invalid then
        found := true;
        victim := u;
      endif;
    endfor;
    for u : SlotId do
      if !found & Free(u) then
        found := true;
        victim := u;
      endif;
    endfor;
    if present then
      pulse := true;
    elsif missCount < MISS_DEPTH & found then
      if slot[victim].state = Invalid then
        Allocate(victim, wantTreelet, update);
        pulse := true;
      else
        hiding := true;
        hideTimer := HIDE_CYCLES;
        hideSlot := victim;
        hideTreelet := wantTreelet;
        update.op := HideOp;
        update.slot := victim;
      endif;
    endif;
  endif;
  if !wasHiding then
    for r : RayId do
      if requestFar[r] & r != serve then
        pulse := true;
      endif;
    endfor;
  endif;
  if serve < RAY_COUNT then
    wantValid := true;
    wantTreelet := ray[serve].treelet;
  else
    wantValid := false;
    undefine wantTreelet;
  endif;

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
      ray[resulting].treelet := next / PAIR_COUNT;
      ray[resulting].pair := next % PAIR_COUNT;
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

  -- reference counts take the references that reached the manager's inputs
  released := false;
  for u : SlotId do
    wasCount := slot[u].count;
    slot[u].count := slot[u].count + takeFar[u] - dropFar[u];
    if wasCount > 0 & slot[u].count = 0 then
      released := true;
    endif;
    takeFar[u] := takeNear[u];
    takeNear[u] := added[u];
    dropFar[u] := dropNear[u];
    dropNear[u] := dropped[u];
  endfor;

  -- ray table writes, in the bands' order: a look-up's outcome goes ahead
  -- of the wake-up, and the retry register sets the flag over a clear
  if wake[WAKE_DELAY].full then
    for r : RayId do
      if ray[r].phase = Parked & ray[r].slot = wake[WAKE_DELAY].slot then
        ray[r].phase := Ready;
      endif;
    endfor;
  endif;
  if retryFar then
    for r : RayId do
      if ray[r].phase = Unresolved then
        ray[r].retry := true;
      endif;
    endfor;
  endif;
  for r : RayId do
    if landing[r] then
      ray[r].phase := ray[r].outcome;
      undefine ray[r].outcome;
      if ray[r].phase = Unresolved then
        ray[r].retry := retryFar;
      endif;
    endif;
  endfor;

  -- end of fill
  if fillEnds then
    slot[endSlot].state := Valid;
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
    fillWritten := 0;
    assert fillCopyTimer = 0 "fill ends too close together";
    fillCopyTimer := 2;
    fillCopySlot := endSlot;
  endif;
  for i := WAKE_DELAY to 2 by -1 do
    wake[i] := wake[i-1];
  endfor;
  wake[1].full := fillEnds;
  if fillEnds then
    wake[1].slot := endSlot;
  else
    undefine wake[1].slot;
  endif;

  -- lane copies take the update that reached their input registers
  switch copyFar.op
    case WriteOp:
      copy[copyFar.slot].state := Pending;
      copy[copyFar.slot].tag := copyFar.tag;
    case HideOp:
      copy[copyFar.slot].state := Invalid;
    case ShowOp:
      copy[copyFar.slot].state := Valid;
  endswitch;
  if fillCopyTimer = 1 then
    copy[fillCopySlot].state := Valid;
    undefine fillCopySlot;
  endif;
  if fillCopyTimer > 0 & !fillEnds then
    fillCopyTimer := fillCopyTimer - 1;
  endif;
  copyFar := copyNear;
  copyNear := update;

  -- retry events and request registers
  retryFar := retryNear;
  retryNear := pulse | fillEnds | releaseLast;
  releaseLast := released;
  for r : RayId do
    requestFar[r] := requestNear[r];
    requestNear[r] := requested[r];
  endfor;

  -- fill port, ready while the entry for the next beat is free
  if offer then
    assert FillOwed() & FillRoom() "fill beat without ready";
    fill[fillAccepted % 2].full := true;
    fill[fillAccepted % 2].done := false;
    fill[fillAccepted % 2].slot := missQueue[0];
    fill[fillAccepted % 2].beat := fillAccepted;
    fill[fillAccepted % 2].wait := 0;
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
    requestNear[r] := false;
    requestFar[r] := false;
  endfor;
  for u : SlotId do
    slot[u].state := Invalid;
    undefine slot[u].tag;
    slot[u].count := 0;
    undefine slot[u].written;
    copy[u].state := Invalid;
    undefine copy[u].tag;
    takeNear[u] := 0;
    takeFar[u] := 0;
    dropNear[u] := 0;
    dropFar[u] := 0;
  endfor;
  ClearUpdate(copyNear);
  ClearUpdate(copyFar);
  fillCopyTimer := 0;
  undefine fillCopySlot;
  releaseLast := false;
  retryNear := false;
  retryFar := false;
  for i := 1 to WAKE_DELAY do
    wake[i].full := false;
    undefine wake[i].slot;
  endfor;
  wantValid := false;
  undefine wantTreelet;
  hiding := false;
  undefine hideTimer;
  undefine hideSlot;
  undefine hideTreelet;
  undefine missQueue;
  missCount := 0;
  fillAccepted := 0;
  fillWritten := 0;
  for e : Side do
    fill[e].full := false;
    fill[e].done := false;
    undefine fill[e].slot;
    undefine fill[e].beat;
    undefine fill[e].wait;
  endfor;
  odd := false;
  quiet := false;
end;

-- CYCLE

ruleset next : 0..NODE_CHOICES; issue : 0..RAY_COUNT; offer : boolean; serve : 0..RAY_COUNT do
  rule "clock"
    (next = 0 | exists r : RayId do ray[r].phase = InTile endexists)
    & (issue = RAY_COUNT | CanIssue(issue))
    & (!offer | (FillOwed() & FillRoom()))
    & (serve = RAY_COUNT | requestFar[serve])
    & (serve < RAY_COUNT | !exists r : RayId do requestFar[r] endexists)
  ==>
    Clock(next, issue, offer, serve);
  endrule;
endruleset;

-- A dispatched ray looks up its root node in the next cycle. Several rays
-- may arrive between two edges, which covers lookups from several lanes.
ruleset r : RayId; t : TreeletId; p : PairId do
  rule "dispatch ray"
    !quiet & ray[r].phase = Idle
  ==>
    ray[r].phase := Lookup;
    ray[r].treelet := t;
    ray[r].pair := p;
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
    slot[u].count + takeFar[u] + takeNear[u] - dropFar[u] - dropNear[u] = Holders(u)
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

invariant "a lane copy shows only what the table holds"
  forall u : SlotId do
    copy[u].state != Invalid -> (slot[u].state != Invalid & slot[u].tag = copy[u].tag)
  endforall;

-- WAKE-UP

invariant "parked ray waits on a pending slot or a wake-up on its way"
  forall r : RayId do
    WaitsParked(r) -> (slot[ray[r].slot].state = Pending | WakeOnItsWay(ray[r].slot))
  endforall;

-- FILL

invariant "fill beat waits at most two reads past its priority"
  forall e : Side do
    fill[e].full -> fill[e].wait <= WAIT_LIMIT
  endforall;

invariant "fill entries hold the oldest miss"
  forall e : Side do
    fill[e].full -> (missCount > 0 & fill[e].slot = missQueue[0])
  endforall;

-- PROGRESS

ruleset r : RayId do
  liveness "ray finishes"
    !quiet | ray[r].phase = Idle;
endruleset;

liveness "fill completes"
  !quiet | missCount = 0;
