-- SIZES

const
  RAY_COUNT : 4;
  SLOT_COUNT : 3;
  TREELET_COUNT : 4;
  MISS_DEPTH : 2;
  BEAT_COUNT : 2;
  LEAF_DEPTH : 2;
  TMAX_DEPTH : 2;

-- TYPES

type
  RayId : scalarset(RAY_COUNT);
  SlotId : scalarset(SLOT_COUNT);
  TreeletId : scalarset(TREELET_COUNT);
  BeatIndex : 0..BEAT_COUNT-1;

  RayPhase : enum {Idle, Lookup, Unresolved, Parked, Ready, Issued, Finished};

  Ray : record
    phase : RayPhase;
    treelet : TreeletId;     -- treelet of the next node
    slot : SlotId;           -- referenced slot
    retry : boolean;         -- unresolved ray may look up again
    generation : boolean;    -- ghost, flips with each new ray in the slot
  end;

  SlotState : enum {Invalid, Pending, Valid};

  Slot : record
    state : SlotState;
    tag : TreeletId;
    count : 0..RAY_COUNT;
    beats : 0..BEAT_COUNT;   -- beats written while pending
  end;

  MissEntry : record
    slot : SlotId;
    sent : boolean;
  end;

  Request : record
    treelet : TreeletId;
    slot : SlotId;           -- ghost
  end;

  Beat : record
    treelet : TreeletId;     -- ghost
    slot : SlotId;           -- ghost
    index : BeatIndex;
  end;

  LeafKind : enum {LeafRequest, DoneMessage};

  LeafMessage : record
    kind : LeafKind;
    ray : RayId;
    generation : boolean;    -- ghost
  end;

  TmaxKind : enum {TmaxUpdate, DoneAcknowledge};

  TmaxMessage : record
    kind : TmaxKind;
    ray : RayId;
    generation : boolean;    -- ghost
  end;

  Tester : record
    owesUpdate : boolean;
    doneSeen : boolean;
    generation : boolean;
  end;

-- STATE

var
  ray : array [RayId] of Ray;
  slot : array [SlotId] of Slot;

  missQueue : array [0..MISS_DEPTH-1] of MissEntry;
  missCount : 0..MISS_DEPTH;

  owed : array [0..MISS_DEPTH-1] of Request;   -- fill source
  owedCount : 0..MISS_DEPTH;
  owedBeat : BeatIndex;

  fillPort : Beat;         -- fill_data input register
  fillFull : boolean;

  leafPort : array [0..LEAF_DEPTH-1] of LeafMessage;
  leafCount : 0..LEAF_DEPTH;

  tmaxPort : array [0..TMAX_DEPTH-1] of TmaxMessage;
  tmaxCount : 0..TMAX_DEPTH;

  tester : array [RayId] of Tester;

  resetPin : boolean;      -- rst_n asserted at the port
  resetPending : boolean;  -- asserted, internal reset not yet in effect
  inReset : boolean;       -- block logic held in reset
  quiet : boolean;         -- no new rays and no reset, so the block must drain

-- HELPERS

function Present(t : TreeletId) : boolean;
begin
  for s : SlotId do
    if slot[s].state != Invalid & slot[s].tag = t then
      return true;
    endif;
  endfor;
  return false;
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

function IsVictim(s : SlotId) : boolean;
begin
  return slot[s].state != Pending & slot[s].count = 0;
end;

function VictimExists() : boolean;
begin
  for s : SlotId do
    if IsVictim(s) then
      return true;
    endif;
  endfor;
  return false;
end;

function CanLookup(r : RayId) : boolean;
begin
  return ray[r].phase = Lookup | (ray[r].phase = Unresolved & ray[r].retry);
end;

function HoldsReference(r : RayId) : boolean;
begin
  return ray[r].phase = Parked | ray[r].phase = Ready | ray[r].phase = Issued;
end;

function SentCount() : 0..MISS_DEPTH;
var n : 0..MISS_DEPTH;
begin
  n := 0;
  for i := 0 to MISS_DEPTH-1 do
    if i < missCount then
      if missQueue[i].sent then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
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

function MissEntries(s : SlotId) : 0..MISS_DEPTH;
var n : 0..MISS_DEPTH;
begin
  n := 0;
  for i := 0 to MISS_DEPTH-1 do
    if i < missCount then
      if missQueue[i].slot = s then
        n := n + 1;
      endif;
    endif;
  endfor;
  return n;
end;

procedure RetryUnresolved();
begin
  for r : RayId do
    if ray[r].phase = Unresolved then
      ray[r].retry := true;
    endif;
  endfor;
end;

procedure ClearRay(r : RayId);
begin
  undefine ray[r].treelet;
  undefine ray[r].slot;
  undefine ray[r].retry;
end;

procedure DropReference(r : RayId);
var s : SlotId;
begin
  s := ray[r].slot;
  slot[s].count := slot[s].count - 1;
  if slot[s].count = 0 then
    RetryUnresolved();
  endif;
  undefine ray[r].slot;
end;

procedure PopMiss();
begin
  for i := 0 to MISS_DEPTH-2 do
    missQueue[i] := missQueue[i+1];
  endfor;
  undefine missQueue[MISS_DEPTH-1];
  missCount := missCount - 1;
end;

procedure PopOwed();
begin
  for i := 0 to MISS_DEPTH-2 do
    owed[i] := owed[i+1];
  endfor;
  undefine owed[MISS_DEPTH-1];
  owedCount := owedCount - 1;
end;

procedure PopLeaf();
begin
  for i := 0 to LEAF_DEPTH-2 do
    leafPort[i] := leafPort[i+1];
  endfor;
  undefine leafPort[LEAF_DEPTH-1];
  leafCount := leafCount - 1;
end;

procedure PopTmax();
begin
  for i := 0 to TMAX_DEPTH-2 do
    tmaxPort[i] := tmaxPort[i+1];
  endfor;
  undefine tmaxPort[TMAX_DEPTH-1];
  tmaxCount := tmaxCount - 1;
end;

procedure PushLeaf(k : LeafKind; r : RayId);
begin
  leafPort[leafCount].kind := k;
  leafPort[leafCount].ray := r;
  leafPort[leafCount].generation := ray[r].generation;
  leafCount := leafCount + 1;
end;

procedure PushTmax(k : TmaxKind; r : RayId);
begin
  tmaxPort[tmaxCount].kind := k;
  tmaxPort[tmaxCount].ray := r;
  tmaxPort[tmaxCount].generation := tester[r].generation;
  tmaxCount := tmaxCount + 1;
end;

procedure ClearTester(r : RayId);
begin
  tester[r].owesUpdate := false;
  tester[r].doneSeen := false;
  undefine tester[r].generation;
end;

-- Both neighbours see rst_n at once, the block logic two cycles later. The
-- tmax input is emptied here rather than at the internal reset, which makes
-- no difference because the block clears it there anyway.
procedure CancelOwed();
begin
  undefine owed;
  owedCount := 0;
  undefine owedBeat;
  for r : RayId do
    ClearTester(r);
  endfor;
  undefine tmaxPort;
  tmaxCount := 0;
end;

procedure ClearBlock();
begin
  for r : RayId do
    ray[r].phase := Idle;
    ClearRay(r);
  endfor;
  for s : SlotId do
    slot[s].state := Invalid;
    undefine slot[s].tag;
    slot[s].count := 0;
    undefine slot[s].beats;
  endfor;
  undefine missQueue;
  missCount := 0;
  undefine fillPort;
  fillFull := false;
  undefine leafPort;
  leafCount := 0;
end;

-- START

startstate "reset"
begin
  ClearBlock();
  for r : RayId do
    ray[r].generation := false;
  endfor;
  undefine owed;
  owedCount := 0;
  undefine owedBeat;
  for r : RayId do
    ClearTester(r);
  endfor;
  undefine tmaxPort;
  tmaxCount := 0;
  resetPin := false;
  resetPending := false;
  inReset := false;
  quiet := false;
end;

-- RAYS

ruleset r : RayId; t : TreeletId do
  rule "dispatch ray"
    !inReset & !quiet & ray[r].phase = Idle
  ==>
    ray[r].phase := Lookup;
    ray[r].treelet := t;
    ray[r].generation := !ray[r].generation;
  endrule;
endruleset;

ruleset r : RayId do
  rule "lookup hit"
    !inReset & CanLookup(r) & Present(ray[r].treelet)
  ==>
    for s : SlotId do
      if slot[s].state != Invalid & slot[s].tag = ray[r].treelet then
        slot[s].count := slot[s].count + 1;
        ray[r].slot := s;
        if slot[s].state = Valid then
          ray[r].phase := Ready;
        else
          ray[r].phase := Parked;
        endif;
      endif;
    endfor;
    undefine ray[r].retry;
  endrule;

  rule "lookup stall"
    !inReset & CanLookup(r) & !Present(ray[r].treelet)
    & (!VictimExists() | missCount = MISS_DEPTH)
  ==>
    ray[r].phase := Unresolved;
    ray[r].retry := false;
  endrule;
endruleset;

ruleset r : RayId; v : SlotId do
  rule "lookup miss"
    !inReset & CanLookup(r) & !Present(ray[r].treelet)
    & IsVictim(v) & missCount < MISS_DEPTH
  ==>
    assert slot[v].count = 0 "slot replaced while referenced";
    slot[v].state := Pending;
    slot[v].tag := ray[r].treelet;
    slot[v].count := 1;
    slot[v].beats := 0;
    missQueue[missCount].slot := v;
    missQueue[missCount].sent := false;
    missCount := missCount + 1;
    ray[r].phase := Parked;
    ray[r].slot := v;
    undefine ray[r].retry;
  endrule;
endruleset;

ruleset r : RayId do
  rule "issue node"
    !inReset & ray[r].phase = Ready
  ==>
    assert slot[ray[r].slot].state = Valid "node read from a slot that is not valid";
    assert slot[ray[r].slot].tag = ray[r].treelet "node read from another treelet";
    ray[r].phase := Issued;
  endrule;
endruleset;

ruleset r : RayId; t : TreeletId do
  rule "node result, next node"
    !inReset & ray[r].phase = Issued
  ==>
    DropReference(r);
    ray[r].phase := Lookup;
    ray[r].treelet := t;
  endrule;
endruleset;

ruleset r : RayId do
  rule "node result, last"
    !inReset & ray[r].phase = Issued & leafCount + 2 <= LEAF_DEPTH
  ==>
    DropReference(r);
    PushLeaf(LeafRequest, r);
    PushLeaf(DoneMessage, r);
    ray[r].phase := Finished;
    ClearRay(r);
  endrule;
endruleset;

-- MISS PORT AND FILL SOURCE

rule "send miss"
  !inReset & SentCount() < missCount
==>
  alias e : missQueue[SentCount()] do
    if !resetPending then
      assert owedCount < MISS_DEPTH "fill source owes more than the miss queue holds";
      owed[owedCount].treelet := slot[e.slot].tag;
      owed[owedCount].slot := e.slot;
      if owedCount = 0 then
        owedBeat := 0;
      endif;
      owedCount := owedCount + 1;
    endif;
    e.sent := true;
  endalias;
endrule;

rule "send fill beat"
  owedCount > 0 & !fillFull
==>
  fillPort.treelet := owed[0].treelet;
  fillPort.slot := owed[0].slot;
  fillPort.index := owedBeat;
  fillFull := true;
  if owedBeat = BEAT_COUNT-1 then
    PopOwed();
    if owedCount = 0 then
      undefine owedBeat;
    else
      owedBeat := 0;
    endif;
  else
    owedBeat := owedBeat + 1;
  endif;
endrule;

rule "write fill beat"
  !inReset & fillFull
==>
var s : SlotId;
begin
  if missCount = 0 then
    error "fill beat with no miss outstanding";
  endif;
  if !missQueue[0].sent then
    error "fill beat before its miss was sent";
  endif;
  s := missQueue[0].slot;
  alias b : fillPort do
    assert b.slot = s "beat written into a slot that did not request it";
    assert slot[s].state = Pending "beat written into a slot that is not pending";
    assert b.treelet = slot[s].tag "fill out of request order";
    assert b.index = slot[s].beats "beat out of order";
    slot[s].beats := slot[s].beats + 1;
    if slot[s].beats = BEAT_COUNT then
      slot[s].state := Valid;
      undefine slot[s].beats;
      for r : RayId do
        if ray[r].phase = Parked & ray[r].slot = s then
          ray[r].phase := Ready;
        endif;
      endfor;
      PopMiss();
      RetryUnresolved();
    endif;
  endalias;
  undefine fillPort;
  fillFull := false;
endrule;

-- PRIMITIVE TESTER

rule "tester takes leaf message"
  leafCount > 0
==>
  alias m : leafPort[0]; p : tester[leafPort[0].ray] do
    if !resetPending then
      if m.kind = LeafRequest then
        if p.owesUpdate | p.doneSeen then
          error "leaf request for a ray that is done";
        endif;
        p.owesUpdate := true;
        p.generation := m.generation;
      else
        if p.doneSeen then
          error "second done message";
        endif;
        p.doneSeen := true;
        p.generation := m.generation;
      endif;
    endif;
  endalias;
  PopLeaf();
endrule;

ruleset r : RayId do
  rule "tester sends tmax update"
    tester[r].owesUpdate & tmaxCount < TMAX_DEPTH
  ==>
    PushTmax(TmaxUpdate, r);
    tester[r].owesUpdate := false;
  endrule;

  rule "tester finds no closer hit"
    tester[r].owesUpdate
  ==>
    tester[r].owesUpdate := false;
  endrule;

  rule "tester acknowledges done"
    tester[r].doneSeen & !tester[r].owesUpdate & tmaxCount < TMAX_DEPTH
  ==>
    PushTmax(DoneAcknowledge, r);
    ClearTester(r);
  endrule;
endruleset;

rule "take tmax word"
  !inReset & tmaxCount > 0
==>
  alias m : tmaxPort[0]; x : ray[tmaxPort[0].ray] do
    if m.kind = TmaxUpdate then
      if x.phase != Idle then
        assert m.generation = x.generation "tmax update reached the next ray in its slot";
      endif;
    else
      if x.phase != Finished then
        error "done acknowledge for a ray that has not finished";
      endif;
      assert m.generation = x.generation "done acknowledge for another ray";
      x.phase := Idle;
    endif;
  endalias;
  PopTmax();
endrule;

-- RESET

rule "assert rst_n"
  !resetPin & !quiet
==>
  resetPin := true;
  resetPending := true;
  CancelOwed();
endrule;

rule "internal reset takes effect"
  resetPending
==>
  ClearBlock();
  resetPending := false;
  inReset := true;
endrule;

rule "release rst_n"
  resetPin & !resetPending
==>
  resetPin := false;
endrule;

rule "internal reset ends"
  inReset & !resetPin & !resetPending
==>
  inReset := false;
endrule;

-- DRAIN

rule "stop new traffic"
  !quiet
==>
  quiet := true;
endrule;

rule "resume traffic"
  quiet & !resetPin & !resetPending & !inReset
  & forall r : RayId do ray[r].phase = Idle endforall
  & leafCount = 0 & tmaxCount = 0
==>
  quiet := false;
endrule;

-- OWNERSHIP

invariant "reference count matches the rays that hold the slot"
  forall s : SlotId do
    slot[s].count = Holders(s)
  endforall;

invariant "parked ray waits on a pending slot of its treelet"
  forall r : RayId do
    ray[r].phase = Parked ->
      slot[ray[r].slot].state = Pending & slot[ray[r].slot].tag = ray[r].treelet
  endforall;

invariant "ready or issued ray holds a valid slot of its treelet"
  forall r : RayId do
    (ray[r].phase = Ready | ray[r].phase = Issued) ->
      slot[ray[r].slot].state = Valid & slot[ray[r].slot].tag = ray[r].treelet
  endforall;

invariant "a treelet is held in at most one slot"
  forall s : SlotId do
    forall u : SlotId do
      (s != u & slot[s].state != Invalid & slot[u].state != Invalid) -> slot[s].tag != slot[u].tag
    endforall
  endforall;

invariant "every pending slot has exactly one miss queue entry"
  forall s : SlotId do
    (slot[s].state = Pending ? 1 : 0) = MissEntries(s)
  endforall;

-- LOST RETRY

invariant "unresolved ray without retry could resolve now"
  forall r : RayId do
    (ray[r].phase = Unresolved & !ray[r].retry) ->
      (!VictimExists() | missCount = MISS_DEPTH) & !ValidTag(ray[r].treelet)
  endforall;

-- PROGRESS

ruleset r : RayId do
  liveness "parked ray is woken"
    !quiet | ray[r].phase != Parked;

  liveness "unresolved ray resolves"
    !quiet | ray[r].phase != Unresolved;

  liveness "ray finishes and its slot is freed"
    !quiet | ray[r].phase = Idle;
endruleset;
