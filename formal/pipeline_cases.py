import pathlib
import sys

# CASE COPIES
# Writes one copy of the pipeline model for each case of the protocol note:
# pipeline_cases.py OUT [NAME ...]
src = (pathlib.Path(__file__).parent / 'treelet_pipeline.m').read_text()
out = pathlib.Path(sys.argv[1] if len(sys.argv) > 1 else '.')

def sub(text, old, new, count=1):
    n = text.count(old)
    if n != count:
        raise SystemExit(f'pattern found {n} times, expected {count}:\n{old}')
    return text.replace(old, new)

def drop_invariant(text, name):
    start = text.index(f'invariant "{name}"')
    end = text.index(';\n', start) + 2
    return text[:start] + text[end:]

cases = {}

# P1: fill end at the port's last beat instead of the last write report
def p1(t):
    t = sub(t, """        fillWritten := fillWritten + 1;
        if fillWritten = BEAT_COUNT then
          fillEnds := true;
          endSlot := fill[e].slot;
        endif;
""", "")
    t = sub(t, """  landing : array [RayId] of boolean;
begin""", """  landing : array [RayId] of boolean;
  offerSlot : SlotId;
  offerBeat : BeatIndex;
begin""")
    t = sub(t, """  fillEnds := false;
  pulse := false;
""", """  fillEnds := false;
  pulse := false;
  if offer then
    offerSlot := missQueue[0];
    offerBeat := fillAccepted;
    if fillAccepted = BEAT_COUNT - 1 then
      fillEnds := true;
      endSlot := missQueue[0];
    endif;
  endif;
""")
    t = sub(t, """  if offer then
    assert FillOwed() & FillRoom() "fill beat without ready";
    fill[fillAccepted % 2].full := true;
    fill[fillAccepted % 2].done := false;
    fill[fillAccepted % 2].slot := missQueue[0];
    fill[fillAccepted % 2].beat := fillAccepted;
    fill[fillAccepted % 2].wait := 0;
    fillAccepted := fillAccepted + 1;
  endif;""", """  if offer then
    fill[offerBeat % 2].full := true;
    fill[offerBeat % 2].done := false;
    fill[offerBeat % 2].slot := offerSlot;
    fill[offerBeat % 2].beat := offerBeat;
    fill[offerBeat % 2].wait := 0;
    if !fillEnds then
      fillAccepted := offerBeat + 1;
    endif;
  endif;""")
    # the copy's fill-end timer holds one fill end at a time
    t = sub(t, """    & (!offer | (FillOwed() & FillRoom()))""",
            """    & (!offer | (FillOwed() & FillRoom() & (fillAccepted > 0 | fillCopyTimer = 0)))""")
    return t
cases['p1'] = p1
cases['p1_data'] = lambda t: drop_invariant(p1(t), 'fill entries hold the oldest miss')

# P2a: a count that reaches zero in this cycle frees the slot in this cycle
def p2_count(t):
    t = sub(t, """  return slot[s].state != Pending & slot[s].count = 0 & takeFar[s] = 0;""",
            """  return slot[s].state != Pending & slot[s].count + takeFar[s] = dropFar[s];""")
    t = sub(t, """      if slot[hideSlot].count = 0 & takeFar[hideSlot] = 0 & missCount < MISS_DEPTH then""",
            """      if slot[hideSlot].count + takeFar[hideSlot] = dropFar[hideSlot] & missCount < MISS_DEPTH then""")
    return t
cases['p2_count'] = p2_count
cases['p2_count_data'] = lambda t: sub(p2_count(t), """  assert slot[v].count = 0 & takeFar[v] = 0 & takeNear[v] = 0 "slot replaced while referenced";""",
    """  assert Holders(v) = 0 "slot replaced while a ray holds it";""")

# P2b: valid victim allocated when served, without a hide
cases['p2_nohide'] = lambda t: sub(t, """      if slot[victim].state = Invalid then
        Allocate(victim, wantTreelet, update);""", """      if true then
        Allocate(victim, wantTreelet, update);""")

# P3: the wake-up reaches only rays parked (in the ray table) before the fill end's cycle
def p3(t):
    t = sub(t, """  WakeStage : record
    full : boolean;
    slot : SlotId;
  end;""", """  WakeStage : record
    full : boolean;
    slot : SlotId;
    set : array [RayId] of boolean;
  end;""")
    t = sub(t, """  landing : array [RayId] of boolean;
begin""", """  landing : array [RayId] of boolean;
  wasParked : array [RayId] of boolean;
begin""")
    t = sub(t, """  fillEnds := false;
  pulse := false;
""", """  fillEnds := false;
  pulse := false;
  for r : RayId do
    wasParked[r] := ray[r].phase = Parked;
  endfor;
""")
    t = sub(t, """      if ray[r].phase = Parked & ray[r].slot = wake[WAKE_DELAY].slot then""",
            """      if ray[r].phase = Parked & ray[r].slot = wake[WAKE_DELAY].slot & wake[WAKE_DELAY].set[r] then""")
    t = sub(t, """  wake[1].full := fillEnds;
  if fillEnds then
    wake[1].slot := endSlot;
  else
    undefine wake[1].slot;
  endif;""", """  wake[1].full := fillEnds;
  if fillEnds then
    wake[1].slot := endSlot;
    for r : RayId do
      wake[1].set[r] := wasParked[r] & ray[r].slot = endSlot;
    endfor;
  else
    undefine wake[1].slot;
    undefine wake[1].set;
  endif;""")
    t = sub(t, """    wake[i].full := false;
    undefine wake[i].slot;""", """    wake[i].full := false;
    undefine wake[i].slot;
    undefine wake[i].set;""")
    return t
cases['p3'] = p3

# P4a: served request allocates without looking for its treelet in the table
cases['p4_notable'] = lambda t: sub(t, """    if present then
      pulse := true;
    elsif missCount < MISS_DEPTH & found then""", """    if false then
      pulse := true;
    elsif missCount < MISS_DEPTH & found then""")

# P4b: every request served in the next cycle against the table at its start
def p4_two(t):
    t = sub(t, """  copyNear : CopyUpdate;                  -- manager's output register
  copyFar : CopyUpdate;                   -- lane's input register""",
            """  copyNear : array [RayId] of CopyUpdate;
  copyFar : array [RayId] of CopyUpdate;""")
    t = sub(t, """  wantValid : boolean;
  wantTreelet : TreeletId;""", """  wantValid : array [RayId] of boolean;
  wantTreelet : array [RayId] of TreeletId;""")
    t = sub(t, """  update : CopyUpdate;
  pulse : boolean;""", """  update : array [RayId] of CopyUpdate;
  known : array [RayId] of boolean;
  pulse : boolean;""")
    t = sub(t, """  ClearUpdate(update);
  fillEnds := false;""", """  for r : RayId do
    ClearUpdate(update[r]);
  endfor;
  fillEnds := false;""")
    old_serve = t[t.index("  wasHiding := hiding;\n"):t.index("  -- tile result, fixed latency")]
    new_serve = """  wasHiding := hiding;
  if hiding then
    if hideTimer = 0 then
      if slot[hideSlot].count = 0 & takeFar[hideSlot] = 0 & missCount < MISS_DEPTH then
        Allocate(hideSlot, hideTreelet, update[0]);
      else
        update[0].op := ShowOp;
        update[0].slot := hideSlot;
      endif;
      hiding := false;
      undefine hideTimer;
      undefine hideSlot;
      undefine hideTreelet;
      pulse := true;
    else
      hideTimer := hideTimer - 1;
    endif;
  else
    for w : RayId do
      known[w] := false;
      if wantValid[w] then
        for u : SlotId do
          if slot[u].state != Invalid & slot[u].tag = wantTreelet[w] then
            known[w] := true;
          endif;
        endfor;
      endif;
    endfor;
    for w : RayId do
      if wantValid[w] then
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
        if known[w] | hiding then
          pulse := true;
        elsif missCount < MISS_DEPTH & found then
          if slot[victim].state = Invalid then
            Allocate(victim, wantTreelet[w], update[w]);
            pulse := true;
          else
            hiding := true;
            hideTimer := HIDE_CYCLES;
            hideSlot := victim;
            hideTreelet := wantTreelet[w];
            update[w].op := HideOp;
            update[w].slot := victim;
          endif;
        endif;
      endif;
    endfor;
  endif;
  for r : RayId do
    wantValid[r] := requestFar[r];
    if requestFar[r] then
      wantTreelet[r] := ray[r].treelet;
    else
      undefine wantTreelet[r];
    endif;
  endfor;

"""
    t = t.replace(old_serve, new_serve)
    t = sub(t, """  switch copyFar.op
    case WriteOp:
      copy[copyFar.slot].state := Pending;
      copy[copyFar.slot].tag := copyFar.tag;
    case HideOp:
      copy[copyFar.slot].state := Invalid;
    case ShowOp:
      copy[copyFar.slot].state := Valid;
  endswitch;""", """  for w : RayId do
    switch copyFar[w].op
      case WriteOp:
        copy[copyFar[w].slot].state := Pending;
        copy[copyFar[w].slot].tag := copyFar[w].tag;
      case HideOp:
        copy[copyFar[w].slot].state := Invalid;
      case ShowOp:
        copy[copyFar[w].slot].state := Valid;
    endswitch;
  endfor;""")
    t = sub(t, """  copyFar := copyNear;
  copyNear := update;""", """  for w : RayId do
    copyFar[w] := copyNear[w];
    copyNear[w] := update[w];
  endfor;""")
    t = sub(t, """  ClearUpdate(copyNear);
  ClearUpdate(copyFar);""", """  for r : RayId do
    ClearUpdate(copyNear[r]);
    ClearUpdate(copyFar[r]);
  endfor;""")
    t = sub(t, """  wantValid := false;
  undefine wantTreelet;
  hiding := false;""", """  for r : RayId do
    wantValid[r] := false;
  endfor;
  undefine wantTreelet;
  hiding := false;""")
    t = sub(t, """    & (serve = RAY_COUNT | requestFar[serve])
    & (serve < RAY_COUNT | !exists r : RayId do requestFar[r] endexists)""",
            """    & serve = RAY_COUNT""")
    return t
cases['p4_two'] = p4_two

# P5: no retry event for a request that was not chosen
cases['p5'] = lambda t: sub(t, """      if requestFar[r] & r != serve then
        pulse := true;
      endif;""", """      if false then
        pulse := true;
      endif;""")

# P6: a retry event reaches only the rays that were stalled (unresolved with
# the flag clear in the ray table) at the start of the event's cycle
def p6(t):
    t = sub(t, """  retryNear : boolean;                    -- manager's retry register
  retryFar : boolean;                     -- band's retry register""",
            """  retryNear : boolean;                    -- manager's retry register
  retryFar : boolean;                     -- band's retry register
  releaseSet : array [RayId] of boolean;
  retryNearSet : array [RayId] of boolean;
  retryFarSet : array [RayId] of boolean;""")
    t = sub(t, """  landing : array [RayId] of boolean;
begin""", """  landing : array [RayId] of boolean;
  waiting : array [RayId] of boolean;
begin""")
    t = sub(t, """  for r : RayId do
    landing[r] := ray[r].phase = Resolving;
  endfor;""", """  for r : RayId do
    landing[r] := ray[r].phase = Resolving;
    waiting[r] := ray[r].phase = Unresolved & !ray[r].retry;
  endfor;""")
    t = sub(t, """      if ray[r].phase = Unresolved then
        ray[r].retry := true;
      endif;""", """      if ray[r].phase = Unresolved & retryFarSet[r] then
        ray[r].retry := true;
      endif;""")
    t = sub(t, """        ray[r].retry := retryFar;""", """        ray[r].retry := false;""")
    t = sub(t, """      ray[r].phase := Resolving;
      undefine ray[r].retry;""", """      ray[r].phase := Resolving;
      undefine ray[r].retry;
      releaseSet[r] := false;
      retryNearSet[r] := false;
      retryFarSet[r] := false;
      waiting[r] := false;""")
    t = sub(t, """  retryFar := retryNear;
  retryNear := pulse | fillEnds | releaseLast;
  releaseLast := released;""", """  retryFar := retryNear;
  retryNear := pulse | fillEnds | releaseLast;
  releaseLast := released;
  for r : RayId do
    retryFarSet[r] := retryNearSet[r];
    retryNearSet[r] := ((pulse | fillEnds) & waiting[r]) | releaseSet[r];
    releaseSet[r] := released & waiting[r];
  endfor;""")
    t = sub(t, """  retryNear := false;
  retryFar := false;""", """  retryNear := false;
  retryFar := false;
  for r : RayId do
    releaseSet[r] := false;
    retryNearSet[r] := false;
    retryFarSet[r] := false;
  endfor;""")
    return t
cases['p6'] = p6

# P7: no fill priority
cases['p7'] = lambda t: sub(t, """  return ray[r].phase = Ready & StartsNow(r) & !FillHasPriority(ray[r].pair);""",
                            """  return ray[r].phase = Ready & StartsNow(r);""")

# P8: reference taken at issue
def p8(t):
    t = sub(t, """  return ray[r].phase = Parked | ray[r].phase = Ready
       | ray[r].phase = Reading | ray[r].phase = InTile
       | (ray[r].phase = Resolving & ray[r].outcome != Unresolved);""", """  return ray[r].phase = Reading | ray[r].phase = InTile;""")
    t = sub(t, """          present := true;
          added[u] := added[u] + 1;
          ray[r].slot := u;""", """          present := true;
          ray[r].slot := u;""")
    t = sub(t, """    CheckRead(issue, 2 * ray[issue].pair);
""", """    CheckRead(issue, 2 * ray[issue].pair);
    added[ray[issue].slot] := added[ray[issue].slot] + 1;
""")
    return t
cases['p8'] = p8

# P9 and P10
cases['hide2'] = lambda t: sub(t, "  HIDE_CYCLES : 4;", "  HIDE_CYCLES : 2;")
cases['hide3'] = lambda t: sub(t, "  HIDE_CYCLES : 4;", "  HIDE_CYCLES : 3;")
cases['wake3'] = lambda t: sub(t, "  WAKE_DELAY : 4;", "  WAKE_DELAY : 3;")
cases['wake2'] = lambda t: sub(t, "  WAKE_DELAY : 4;", "  WAKE_DELAY : 2;")

LOST_RETRY = """
invariant "unresolved ray without a retry on its way cannot resolve"
  forall r : RayId do
    (ray[r].phase = Unresolved & !ray[r].retry & !requestNear[r] & !requestFar[r]
     & !wantValid & !hiding & !releaseLast & !retryNear & !retryFar)
    -> (!exists u : SlotId do slot[u].state != Invalid & slot[u].tag = ray[r].treelet endexists
        & !exists u : SlotId do copy[u].state != Invalid & copy[u].tag = ray[r].treelet endexists
        & (missCount = MISS_DEPTH | !exists u : SlotId do Free(u) endexists))
  endforall;
"""

def with_lost_retry(t):
    return sub(t, "-- FILL\n", LOST_RETRY + "\n-- FILL\n")

cases['base_retry'] = with_lost_retry
cases['p5_retry'] = lambda t: with_lost_retry(cases['p5'](t))
cases['p6_retry'] = lambda t: with_lost_retry(cases['p6'](t))
cases['norelease_retry'] = lambda t: with_lost_retry(sub(t, "  retryNear := pulse | fillEnds | releaseLast;", "  retryNear := pulse | fillEnds;"))
cases['nofillend_retry'] = lambda t: with_lost_retry(sub(t, "  retryNear := pulse | fillEnds | releaseLast;", "  retryNear := pulse | releaseLast;"))

# a served request that finds no victim or no room
cases['probe_novictim'] = lambda t: sub(t, """    if present then
      pulse := true;
    elsif missCount < MISS_DEPTH & found then""", """    assert present | (missCount < MISS_DEPTH & found) "probe: request finds no victim";
    if present then
      pulse := true;
    elsif missCount < MISS_DEPTH & found then""")

def three(f):
    return lambda t: f(sub(t, "  RAY_COUNT : 2;           -- ray r runs on tile r", "  RAY_COUNT : 3;           -- ray r runs on tile r % 2"))
for name in ['base_retry', 'p5_retry', 'p6_retry', 'norelease_retry']:
    cases[name + '_three'] = three(cases[name])
cases['three'] = three(lambda t: t)

names = sys.argv[2:] or list(cases)
for name in names:
    d = out / name
    d.mkdir(parents=True, exist_ok=True)
    (d / 'treelet_pipeline.m').write_text(cases[name](src))
    print(name)
