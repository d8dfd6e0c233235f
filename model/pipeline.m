const
  ENTRY_COUNT: 2;
  SLOT_COUNT: 3;
  WAITER_CAP: 2;
  BUFFER_DEPTH: 2;
  LINE_COUNT: 2;
  RANK_LIMIT: 6;        -- above the five requests that one line can hold
  DRAIN_LIMIT: 20;

type
  Line: 0..LINE_COUNT-1;
  Entry: 0..ENTRY_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Lane: 0..1;
  Rank: 0..RANK_LIMIT-1;
  Snoops: 0..1;
  Offer: 0..LINE_COUNT;   -- 0 is no request, else the line plus one
  WaiterCount: 0..WAITER_CAP;
  BufferCount: 0..BUFFER_DEPTH;
  QueueCount: 0..ENTRY_COUNT;

  EntryPhase: enum { LOADING, QUEUED, ISSUED };

  -- rank counts the same-line requests accepted ahead of this one and not yet released
  Request: record
    line: Line;
    rank: Rank;
  end;

  LookupRegister: record
    valid: boolean;
    older: boolean;       -- age bit
    request: Request;
  end;

  TableEntry: record
    valid: boolean;
    line: Line;
    phase: EntryPhase;
    rank: Rank;
    snoops: Snoops;
    pending: boolean;     -- release pending
    waiters: WaiterCount;
    head: Slot;
    tail: Slot;
  end;

  StoredWord: record
    live: boolean;        -- false for data of a slot that has been read out
    request: Request;
  end;

  BufferEntry: record
    slot: Slot;
    word: StoredWord;
  end;

  HandOff: record
    valid: boolean;
    entry: Entry;
    request: Request;
  end;

  Pipeline: record
    lane: array [Lane] of LookupRegister;
    table: array [Entry] of TableEntry;
    used: array [Slot] of boolean;
    next: array [Slot] of Slot;
    memory: array [Slot] of StoredWord;
    buffer: array [0..BUFFER_DEPTH-1] of BufferEntry;
    buffered: BufferCount;
    handoff: HandOff;
    queue: array [0..ENTRY_COUNT-1] of Entry;
    queued: QueueCount;
    parked: array [Slot] of Request;
    outstanding: array [Line] of 0..RANK_LIMIT;
  end;

var
  block: Pipeline;

-- FUNCTIONS

function Responds(p: Pipeline; e: Entry): boolean;
begin
  return p.table[e].valid & p.table[e].phase = ISSUED & p.table[e].snoops = 1;
end;

function Quiet(p: Pipeline): boolean;
begin
  return forall l: Line do p.outstanding[l] = 0 end;
end;

procedure ClearEntry(var p: Pipeline; e: Entry);
begin
  p.table[e].valid := false;
  undefine p.table[e].line;
  undefine p.table[e].phase;
  undefine p.table[e].rank;
  undefine p.table[e].snoops;
  undefine p.table[e].pending;
  undefine p.table[e].waiters;
  undefine p.table[e].head;
  undefine p.table[e].tail;
end;

procedure Enqueue(var p: Pipeline; e: Entry);
begin
  assert p.queued < ENTRY_COUNT "link queue overrun";
  p.queue[p.queued] := e;
  p.queued := p.queued + 1;
end;

procedure Retire(var p: Pipeline; line: Line);
begin
  for e: Entry do
    if p.table[e].valid & p.table[e].line = line & p.table[e].phase != LOADING then
      assert p.table[e].rank > 0 "two owners of one line";
      p.table[e].rank := p.table[e].rank - 1;
    end;
  end;
  for l: Lane do
    if p.lane[l].valid & p.lane[l].request.line = line then
      assert p.lane[l].request.rank > 0 "released ahead of a held request";
      p.lane[l].request.rank := p.lane[l].request.rank - 1;
    end;
  end;
  for s: Slot do
    if p.used[s] & p.parked[s].line = line then
      assert p.parked[s].rank > 0 "released ahead of a waiter";
      p.parked[s].rank := p.parked[s].rank - 1;
    end;
    if p.memory[s].live & p.memory[s].request.line = line then
      p.memory[s].request.rank := p.memory[s].request.rank - 1;
    end;
  end;
  for b: 0..BUFFER_DEPTH-1 do
    if b < p.buffered & p.buffer[b].word.live & p.buffer[b].word.request.line = line then
      p.buffer[b].word.request.rank := p.buffer[b].word.request.rank - 1;
    end;
  end;
  if p.handoff.valid & p.handoff.request.line = line then
    assert p.handoff.request.rank > 0 "released ahead of a hand-off";
    p.handoff.request.rank := p.handoff.request.rank - 1;
  end;
  p.outstanding[line] := p.outstanding[line] - 1;
end;

-- CYCLE

procedure Cycle(var p: Pipeline; offer0: Offer; offer1: Offer; respond0: boolean; respond1: boolean; grant: boolean);
var
  now: Pipeline;
  offer: array [Lane] of Offer;
  respond: array [Entry] of boolean;
  complete: array [Entry] of boolean;
  selected: boolean;
  chosen: Entry;
  popping: boolean;
  popped: Slot;
  data: StoredWord;
  found: boolean;
  releasedLine: Line;
  handoff: HandOff;
  first: Lane;
  second: Lane;
  lane: Lane;
  request: Request;
  line: Line;
  proceeded: array [Lane] of boolean;
  parkedBy: array [Lane] of boolean;
  allocated: array [Lane] of boolean;
  allocatedEntry: array [Lane] of Entry;
  parkMade: boolean;
  parkSlot: Slot;
  parkRequest: Request;
  hit: boolean;
  hitEntry: Entry;
  target: Entry;
  freeSlot: boolean;
  slot: Slot;
  freeEntry: boolean;
  newEntry: Entry;
  taken: boolean;
  stay: array [Lane] of boolean;
begin
  now := p;
  offer[0] := offer0;
  offer[1] := offer1;
  respond[0] := respond0;
  respond[1] := respond1;

  -- RESPONSES
  for e: Entry do
    if respond[e] then
      p.table[e].snoops := 0;
    end;
    complete[e] := now.table[e].valid & now.table[e].phase = ISSUED & p.table[e].snoops = 0;
  end;

  -- RELEASE SELECTION
  -- One release a cycle here, so that two entries compete for it as 40 entries
  -- compete for two. A pending release goes first, then the lower index.
  selected := false;
  for e: Entry do
    if complete[e] & now.table[e].pending & !selected then
      selected := true;
      chosen := e;
    end;
  end;
  for e: Entry do
    if complete[e] & !selected then
      selected := true;
      chosen := e;
    end;
  end;
  for e: Entry do
    if complete[e] & !(selected & chosen = e) then
      p.table[e].pending := true;
    end;
  end;

  -- RELEASE AND HAND-OFF READ
  popping := false;
  handoff.valid := false;
  if selected then
    assert now.table[chosen].rank = 0 "release out of acceptance order";
    releasedLine := now.table[chosen].line;
    if now.table[chosen].waiters = 0 then
      ClearEntry(p, chosen);
    else
      assert !isundefined(now.table[chosen].head) "waiter list lost its head";
      popping := true;
      popped := now.table[chosen].head;

      -- a slot whose park is still buffered is read from the newest buffer entry
      found := false;
      for b: 0..BUFFER_DEPTH-1 do
        if b < now.buffered & now.buffer[b].slot = popped then
          found := true;
          data := now.buffer[b].word;
        end;
      end;
      if !found then
        data := now.memory[popped];
      end;
      assert data.live & data.request = now.parked[popped] "hand-off read returned another request";

      handoff.valid := true;
      handoff.entry := chosen;
      handoff.request := data.request;

      p.table[chosen].phase := LOADING;
      undefine p.table[chosen].rank;
      undefine p.table[chosen].snoops;
      p.table[chosen].pending := false;
      p.table[chosen].waiters := now.table[chosen].waiters - 1;
      if now.table[chosen].waiters > 1 then
        p.table[chosen].head := now.next[popped];
      else
        undefine p.table[chosen].head;
        undefine p.table[chosen].tail;
      end;

      p.used[popped] := false;
      undefine p.next[popped];
      undefine p.parked[popped];
      p.memory[popped].live := false;
      undefine p.memory[popped].request;
      for b: 0..BUFFER_DEPTH-1 do
        if b < now.buffered & now.buffer[b].slot = popped then
          p.buffer[b].word.live := false;
          undefine p.buffer[b].word.request;
        end;
      end;
    end;
  end;

  -- LINK ISSUE
  if grant then
    p.table[now.queue[0]].phase := ISSUED;
    p.table[now.queue[0]].snoops := 1;
    for q: 0..ENTRY_COUNT-1 do
      if q + 1 < now.queued then
        p.queue[q] := now.queue[q + 1];
      end;
    end;
    p.queued := now.queued - 1;
    undefine p.queue[p.queued];
  end;

  -- HAND-OFF DATA
  if now.handoff.valid then
    p.table[now.handoff.entry].phase := QUEUED;
    p.table[now.handoff.entry].rank := now.handoff.request.rank;
    Enqueue(p, now.handoff.entry);
  end;

  -- LOOKUP, OLDER LANE FIRST
  if now.lane[0].valid & now.lane[1].valid then
    if now.lane[0].older then
      first := 0;
    else
      first := 1;
    end;
  elsif now.lane[1].valid then
    first := 1;
  else
    first := 0;
  end;
  second := 1 - first;

  parkMade := false;
  for l: Lane do
    proceeded[l] := false;
    parkedBy[l] := false;
    allocated[l] := false;
  end;

  freeSlot := false;
  for s: Slot do
    if !now.used[s] & !freeSlot then
      freeSlot := true;
      slot := s;
    end;
  end;

  for step: 0..1 do
    if step = 0 then
      lane := first;
    else
      lane := second;
    end;

    if now.lane[lane].valid then
      request := now.lane[lane].request;

      hit := false;
      for e: Entry do
        if now.table[e].valid & now.table[e].line = request.line then
          hit := true;
          hitEntry := e;
        end;
      end;

      if step = 1 & now.lane[first].valid & now.lane[first].request.line = request.line then
        -- never pass an older request to the same line
        if allocated[first] & freeSlot & now.buffered < BUFFER_DEPTH then
          proceeded[lane] := true;
          parkedBy[lane] := true;
          target := allocatedEntry[first];
        end;
      elsif hit then
        -- an entry that completes with no waiter is freed, so the lookup waits for that
        if !(complete[hitEntry] & now.table[hitEntry].waiters = 0)
           & !parkMade & freeSlot & now.buffered < BUFFER_DEPTH
           & now.table[hitEntry].waiters < WAITER_CAP then
          proceeded[lane] := true;
          parkedBy[lane] := true;
          target := hitEntry;
        end;
      else
        freeEntry := false;
        for e: Entry do
          taken := step = 1 & allocated[first] & allocatedEntry[first] = e;
          if !now.table[e].valid & !taken & !freeEntry then
            freeEntry := true;
            newEntry := e;
          end;
        end;
        if freeEntry then
          proceeded[lane] := true;
          allocated[lane] := true;
          allocatedEntry[lane] := newEntry;
          p.table[newEntry].valid := true;
          p.table[newEntry].line := request.line;
          p.table[newEntry].phase := QUEUED;
          p.table[newEntry].rank := request.rank;
          p.table[newEntry].pending := false;
          p.table[newEntry].waiters := 0;
          Enqueue(p, newEntry);
        end;
      end;

      -- PARK
      if parkedBy[lane] then
        assert p.table[target].valid "waiter parked on an entry that is being freed";
        parkMade := true;
        parkSlot := slot;
        parkRequest := request;
        p.used[slot] := true;
        p.parked[slot] := request;
        if step = 1 & allocated[first] & allocatedEntry[first] = target then
          p.table[target].head := slot;
        elsif popping & chosen = target & now.table[target].waiters = 1 then
          -- pop and push on a one-waiter list
          p.table[target].head := slot;
        elsif now.table[target].waiters = 0 then
          p.table[target].head := slot;
        else
          p.next[now.table[target].tail] := slot;
        end;
        p.table[target].tail := slot;
        p.table[target].waiters := p.table[target].waiters + 1;
      end;
    end;
  end;

  -- PARK WRITE BUFFER
  if !popping & now.buffered > 0 then
    p.memory[p.buffer[0].slot] := p.buffer[0].word;
    for b: 0..BUFFER_DEPTH-1 do
      if b + 1 < now.buffered then
        p.buffer[b] := p.buffer[b + 1];
      end;
    end;
    p.buffered := now.buffered - 1;
    undefine p.buffer[p.buffered];
  end;
  if parkMade then
    assert p.buffered < BUFFER_DEPTH "park write buffer overrun";
    p.buffer[p.buffered].slot := parkSlot;
    p.buffer[p.buffered].word.live := true;
    p.buffer[p.buffered].word.request := parkRequest;
    p.buffered := p.buffered + 1;
  end;

  p.handoff := handoff;
  if !handoff.valid then
    undefine p.handoff.entry;
    undefine p.handoff.request;
  end;

  if selected then
    Retire(p, releasedLine);
  end;

  -- ACCEPTANCE, PORT 0 FIRST
  for l: Lane do
    stay[l] := now.lane[l].valid & !proceeded[l];
    if !stay[l] then
      p.lane[l].valid := false;
      undefine p.lane[l].older;
      undefine p.lane[l].request;
      if offer[l] != 0 then
        line := offer[l] - 1;
        p.lane[l].valid := true;
        p.lane[l].request.line := line;
        p.lane[l].request.rank := p.outstanding[line];
        p.outstanding[line] := p.outstanding[line] + 1;
      end;
    end;
  end;
  if p.lane[0].valid & p.lane[1].valid then
    if stay[0] & stay[1] then
      p.lane[0].older := now.lane[0].older;
      p.lane[1].older := now.lane[1].older;
    else
      p.lane[0].older := stay[0] | !stay[1];
      p.lane[1].older := !p.lane[0].older;
    end;
  else
    for l: Lane do
      if p.lane[l].valid then
        p.lane[l].older := true;
      end;
    end;
  end;
end;

-- DRAIN CHECK
-- With no new offers, a grant whenever a flit is queued and every response at its
-- earliest cycle, the block must release everything it holds.

function DrainCycles(start: Pipeline): 0..DRAIN_LIMIT+1;
var
  p: Pipeline;
begin
  p := start;
  for cycle: 0..DRAIN_LIMIT do
    if Quiet(p) then
      return cycle;
    end;
    Cycle(p, 0, 0, Responds(p, 0), Responds(p, 1), p.queued > 0);
  end;
  return DRAIN_LIMIT + 1;
end;

-- START

startstate "after reset"
begin
  for l: Lane do
    block.lane[l].valid := false;
    undefine block.lane[l].older;
    undefine block.lane[l].request;
  end;
  for e: Entry do
    ClearEntry(block, e);
  end;
  for s: Slot do
    block.used[s] := false;
    undefine block.next[s];
    block.memory[s].live := false;
    undefine block.memory[s].request;
    undefine block.parked[s];
  end;
  block.buffered := 0;
  undefine block.buffer;
  block.handoff.valid := false;
  undefine block.handoff.entry;
  undefine block.handoff.request;
  block.queued := 0;
  undefine block.queue;
  for l: Line do
    block.outstanding[l] := 0;
  end;
end;

-- CLOCK

ruleset offer0: Offer; offer1: Offer; respond0: boolean; respond1: boolean; grant: boolean do
  rule "clock"
    (respond0 -> Responds(block, 0))
    & (respond1 -> Responds(block, 1))
    & (grant -> block.queued > 0)
    & (offer0 != 0 -> block.outstanding[offer0 - 1] < RANK_LIMIT)
    & (offer1 != 0 -> block.outstanding[offer1 - 1] + (offer0 = offer1 ? 1 : 0) < RANK_LIMIT)
  ==>
  begin
    Cycle(block, offer0, offer1, respond0, respond1, grant);
  end;
end;

-- PROPERTIES

invariant "one entry a line"
  forall a: Entry do forall b: Entry do
    (a != b & block.table[a].valid & block.table[b].valid) -> block.table[a].line != block.table[b].line
  end end;

invariant "waiter count matches the free map"
  (block.table[0].valid ? block.table[0].waiters : 0)
  + (block.table[1].valid ? block.table[1].waiters : 0)
  = (block.used[0] ? 1 : 0) + (block.used[1] ? 1 : 0) + (block.used[2] ? 1 : 0);

invariant "traffic drains"
  DrainCycles(block) <= DRAIN_LIMIT;
