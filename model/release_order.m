const
  ENTRY_COUNT: 4;
  CHOICE_SETS: 81;      -- 3 ^ ENTRY_COUNT
  PASS_LIMIT: 2;        -- one above the bound for each passing entry
  WAIT_LIMIT: ENTRY_COUNT;

type
  Entry: 0..ENTRY_COUNT-1;
  Pick: 0..ENTRY_COUNT; -- ENTRY_COUNT is no entry
  Vector: array [Entry] of boolean;
  Passes: 0..PASS_LIMIT;
  Cycles: 0..WAIT_LIMIT;

  Selection: record
    handoff: Vector;
    valid: boolean;
    free: Vector;
    slot0: Vector;
    slot1: Vector;
    freeLast: Pick;
  end;

var
  -- INPUTS FROM THE CONFLICT TABLE
  pending: Vector;
  hasWaiters: Vector;   -- undefined while not pending

  -- REGISTERS
  firstOlder: array [Entry] of array [Entry] of boolean;   -- [first][second], first < second
  freeTurn: Entry;

  -- COUNTERS AND FAULTS
  passes: array [Entry] of array [Entry] of Passes;   -- [waiting][handed off]
  freeWait: array [Entry] of Cycles;   -- cycles pending without waiters, not released
  fault: record
    twice: boolean;     -- two hand-offs in a cycle
    notReady: boolean;  -- hand-off of an entry not waiting with its slot ready
    unserved: boolean;  -- no hand-off while a waiting entry has its slot ready
    slots: boolean;     -- release slots out of order
  end;

-- FUNCTIONS

function Waiting(e: Entry): boolean;
begin
  return pending[e] & hasWaiters[e];
end;

function FreeCandidate(e: Entry): boolean;
begin
  return pending[e] & !hasWaiters[e];
end;

-- j started waiting before e
function Earlier(e: Entry; j: Entry): boolean;
begin
  if j < e then
    return firstOlder[j][e];
  elsif j > e then
    return !firstOlder[e][j];
  end;
  return false;
end;

function Digit(choice: 0..CHOICE_SETS-1; e: Entry): 0..2;
var
  rest: 0..CHOICE_SETS-1;
begin
  rest := choice;
  for k: Entry do
    if k < e then
      rest := rest / 3;
    end;
  end;
  return rest % 3;
end;

function Next(e: Entry): Entry;
begin
  return (e + 1) % ENTRY_COUNT;
end;

function FirstFrom(vector: Vector; turn: Entry): Pick;
var
  e: Entry;
begin
  e := turn;
  for k: Entry do
    if vector[e] then
      return e;
    end;
    e := Next(e);
  end;
  return ENTRY_COUNT;
end;

function PassTotal(e: Entry): 0..ENTRY_COUNT*PASS_LIMIT;
var
  total: 0..ENTRY_COUNT*PASS_LIMIT;
begin
  total := 0;
  for j: Entry do
    total := total + passes[e][j];
  end;
  return total;
end;

function Count(vector: Vector): Pick;
var
  total: Pick;
begin
  total := 0;
  for e: Entry do
    if vector[e] then
      total := total + 1;
    end;
  end;
  return total;
end;

-- SELECTION

function Select(ready: Vector): Selection;
var
  s: Selection;
  candidate: Vector;
  free: Vector;
  first: Pick;
  second: Pick;
  olderReady: boolean;
begin
  for e: Entry do
    candidate[e] := Waiting(e) & ready[e];
    free[e] := FreeCandidate(e);
  end;

  -- hand-off, oldest first
  for e: Entry do
    olderReady := false;
    for j: Entry do
      if candidate[j] & Earlier(e, j) then
        olderReady := true;
      end;
    end;
    s.handoff[e] := candidate[e] & !olderReady;
  end;
  s.valid := exists e: Entry do candidate[e] end;

  -- free releases
  first := FirstFrom(free, freeTurn);
  if first != ENTRY_COUNT then
    free[first] := false;
  end;
  second := FirstFrom(free, freeTurn);

  -- slots
  for e: Entry do
    s.slot0[e] := s.valid ? s.handoff[e] : (first = e);
    s.slot1[e] := s.valid ? (first = e) : (second = e);
    s.free[e] := (first = e) | (!s.valid & second = e);
  end;
  s.freeLast := (s.valid | second = ENTRY_COUNT) ? first : second;
  return s;
end;

-- Slot 0 carries the hand-off if there is one, so a cycle has one free release with a
-- hand-off and up to two without.
function SlotsRight(s: Selection): boolean;
begin
  return (forall e: Entry do
            (s.free[e] -> FreeCandidate(e))
            & ((s.slot0[e] | s.slot1[e]) = (s.free[e] | s.handoff[e]))
            & !(s.slot0[e] & s.slot1[e])
            & (s.valid -> s.slot0[e] = s.handoff[e])
          end)
         & Count(s.slot0) <= 1
         & Count(s.slot1) <= Count(s.slot0)
         & Count(s.free) <= (s.valid ? 1 : 2);
end;

-- CYCLE

-- Digit e of the choice: for a waiting entry, its slot is ready (1) or not (0); for an
-- entry that is not pending, it stays idle (0) or becomes pending with waiters (1) or
-- without (2). A pending entry without waiters takes 0 only.
function Allowed(choice: 0..CHOICE_SETS-1): boolean;
begin
  return forall e: Entry do
    Waiting(e) ? Digit(choice, e) != 2 : (FreeCandidate(e) -> Digit(choice, e) = 0)
  end;
end;

procedure Cycle(choice: 0..CHOICE_SETS-1);
var
  ready: Vector;
  waiting: Vector;
  s: Selection;
begin
  for e: Entry do
    waiting[e] := Waiting(e);
    ready[e] := waiting[e] & Digit(choice, e) = 1;
  end;
  s := Select(ready);

  -- faults
  if Count(s.handoff) > 1 then
    fault.twice := true;
  end;
  if exists e: Entry do s.handoff[e] & !ready[e] end then
    fault.notReady := true;
  end;
  if (s.valid != (exists e: Entry do ready[e] end)) | (s.valid & Count(s.handoff) = 0) then
    fault.unserved := true;
  end;
  if !SlotsRight(s) then
    fault.slots := true;
  end;

  -- passes over waiting entries
  for e: Entry do
    if s.handoff[e] | !waiting[e] then
      for j: Entry do
        passes[e][j] := 0;
      end;
    elsif ready[e] then
      for j: Entry do
        if s.handoff[j] & passes[e][j] < PASS_LIMIT then
          passes[e][j] := passes[e][j] + 1;
        end;
      end;
    end;
  end;

  -- free release waits
  for e: Entry do
    if !FreeCandidate(e) | s.free[e] then
      freeWait[e] := 0;
    elsif freeWait[e] < WAIT_LIMIT then
      freeWait[e] := freeWait[e] + 1;
    end;
  end;

  -- age bits
  for first: Entry do
    for second: Entry do
      if first < second & !(waiting[first] & waiting[second]) then
        firstOlder[first][second] := !waiting[second];
      end;
    end;
  end;

  -- free turn
  if s.freeLast != ENTRY_COUNT then
    freeTurn := Next(s.freeLast);
  end;

  -- next inputs
  -- A released entry stays idle for at least one cycle, as in the table entry, so its
  -- age bits are rewritten before it can wait again.
  for e: Entry do
    if s.handoff[e] | s.free[e] then
      pending[e] := false;
      undefine hasWaiters[e];
    elsif !pending[e] & Digit(choice, e) != 0 then
      pending[e] := true;
      hasWaiters[e] := Digit(choice, e) = 1;
    end;
  end;
end;

-- START

-- The age bits have no reset. They are left undefined, so a read before the first
-- write is an error.
startstate "after reset"
begin
  for e: Entry do
    pending[e] := false;
    undefine hasWaiters[e];
    freeWait[e] := 0;
    for j: Entry do
      passes[e][j] := 0;
    end;
  end;
  undefine firstOlder;
  freeTurn := 0;
  fault.twice := false;
  fault.notReady := false;
  fault.unserved := false;
  fault.slots := false;
end;

-- CLOCK

ruleset choice: 0..CHOICE_SETS-1 do
  rule "clock"
    Allowed(choice)
  ==>
  begin
    Cycle(choice);
  end;
end;

-- PROPERTIES

invariant "at most one hand-off a cycle"
  !fault.twice;

invariant "hand-off only of a waiting entry with its slot ready"
  !fault.notReady;

invariant "a ready waiting entry is handed off"
  !fault.unserved;

invariant "slot 0 carries the hand-off, slot 1 a free release"
  !fault.slots;

invariant "a waiting entry is passed at most ENTRY_COUNT - 1 times"
  forall e: Entry do
    PassTotal(e) <= ENTRY_COUNT - 1
  end;

invariant "each entry passes a waiting entry at most once"
  forall e: Entry do forall j: Entry do
    passes[e][j] <= 1
  end end;

invariant "free release within ENTRY_COUNT - 1 cycles"
  forall e: Entry do
    freeWait[e] <= ENTRY_COUNT - 1
  end;

invariant "age order is antisymmetric"
  forall a: Entry do forall b: Entry do
    (a != b & Waiting(a) & Waiting(b)) -> Earlier(a, b) != Earlier(b, a)
  end end;

invariant "age order is transitive"
  forall a: Entry do forall b: Entry do forall c: Entry do
    (Waiting(a) & Waiting(b) & Waiting(c) & Earlier(a, b) & Earlier(b, c)) -> Earlier(a, c)
  end end end;
