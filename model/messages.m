const
  TAG_COUNT: 3;
  ENTRY_COUNT: 2;
  SLOT_COUNT: 1;
  VC_COUNT: 2;
  REGION_DEPTH: 1;
  BUFFER_SIZE: 2;       -- largest partner buffer, VC 0
  WAITER_CAP: 1;
  SNOOP_LIMIT: 2;
  LOOKUP_DEPTH: 2;      -- one lookup register a port

type
  Tag: 0..TAG_COUNT-1;
  Line: 0..1;
  Entry: 0..ENTRY_COUNT-1;
  Slot: 0..SLOT_COUNT-1;
  Vc: 0..VC_COUNT-1;
  Generation: 0..1;
  Snoops: 0..SNOOP_LIMIT;
  Credits: 0..BUFFER_SIZE;

  Phase: enum { DRAIN, RUN };
  EntryState: enum { FREE, QUEUED, ISSUED };

  Request: record
    tag: Tag;
    vc: Vc;
    snoops: Snoops;
  end;

  TableEntry: record
    state: EntryState;
    generation: Generation;
    request: Request;
    waiters: 0..SLOT_COUNT;
    head: Slot;
    tail: Slot;
  end;

  Waiter: record
    valid: boolean;
    request: Request;
    next: Slot;
  end;

  Region: record
    count: 0..REGION_DEPTH;
    entries: array [0..REGION_DEPTH-1] of Entry;
  end;

  Order: record
    count: 0..TAG_COUNT;
    tags: array [0..TAG_COUNT-1] of Tag;
  end;

var
  phase: Phase;

  -- CACHE
  sent: array [Tag] of boolean;
  accepted: array [Line] of Order;

  -- BLOCK
  lookup: record
    count: 0..LOOKUP_DEPTH;
    requests: array [0..LOOKUP_DEPTH-1] of Request;
  end;
  table: array [Entry] of TableEntry;
  waiter: array [Slot] of Waiter;
  region: array [Vc] of Region;
  outstanding: array [Vc] of Credits;
  limit: array [Vc] of Credits;
  linkHeld: array [Line] of boolean;

  -- LINK PARTNER
  held: array [Vc] of Credits;
  returns: array [Vc] of Credits;
  responses: array [Entry] of array [Generation] of Snoops;

-- FUNCTIONS

function LineOf(tag: Tag): Line;
begin
  if tag = 2 then
    return 1;
  end;
  return 0;
end;

function InFlight(line: Line): boolean;
begin
  return exists e: Entry do
    table[e].state != FREE & LineOf(table[e].request.tag) = line
  end;
end;

function OwnerOf(line: Line): Entry;
begin
  for e: Entry do
    if table[e].state != FREE & LineOf(table[e].request.tag) = line then
      return e;
    end;
  end;
  error "line has no entry";
end;

function OldestForLine(position: 0..LOOKUP_DEPTH-1): boolean;
begin
  return forall p: 0..LOOKUP_DEPTH-1 do
    p < position -> LineOf(lookup.requests[p].tag) != LineOf(lookup.requests[position].tag)
  end;
end;

-- The partner's buffer of a VC, which is also its default limit.
function BufferOf(v: Vc): Credits;
begin
  if v = 0 then
    return BUFFER_SIZE;
  end;
  return 1;
end;

function PartnerIdle(): boolean;
begin
  return (forall v: Vc do held[v] = 0 & returns[v] = 0 end)
       & (forall e: Entry do forall g: Generation do responses[e][g] = 0 end end);
end;

procedure RemoveLookup(position: 0..LOOKUP_DEPTH-1);
begin
  for p: 0..LOOKUP_DEPTH-1 do
    if p >= position & p + 1 < lookup.count then
      lookup.requests[p] := lookup.requests[p + 1];
    end;
  end;
  lookup.count := lookup.count - 1;
  undefine lookup.requests[lookup.count];
end;

procedure Enqueue(vc: Vc; e: Entry);
begin
  assert region[vc].count < REGION_DEPTH "region overrun";
  region[vc].entries[region[vc].count] := e;
  region[vc].count := region[vc].count + 1;
end;

procedure Dequeue(vc: Vc);
begin
  for p: 0..REGION_DEPTH-1 do
    if p + 1 < region[vc].count then
      region[vc].entries[p] := region[vc].entries[p + 1];
    end;
  end;
  region[vc].count := region[vc].count - 1;
  undefine region[vc].entries[region[vc].count];
end;

procedure Release(tag: Tag);
var
  line: Line;
begin
  line := LineOf(tag);
  assert sent[tag] "release of a request that is not outstanding";
  assert accepted[line].count > 0 & accepted[line].tags[0] = tag "release out of acceptance order";
  for p: 0..TAG_COUNT-1 do
    if p + 1 < accepted[line].count then
      accepted[line].tags[p] := accepted[line].tags[p + 1];
    end;
  end;
  accepted[line].count := accepted[line].count - 1;
  undefine accepted[line].tags[accepted[line].count];
  sent[tag] := false;
  linkHeld[line] := false;
end;

-- RESET STATE
-- Every start state is the moment rst_n rises. The block is at its defaults, and the
-- partner, which is not reset with it, may still hold flits from before the reset,
-- have their credits on the way back and owe any responses. The idle partner is
-- power-on. Accepted requests are discarded, so the cache starts empty too.

ruleset held0: Credits; held1: Credits; return0: Credits; return1: Credits;
        response00: Snoops; response01: Snoops; response10: Snoops; response11: Snoops do
  startstate "drain after rst_n"
  begin
    phase := DRAIN;

    for t: Tag do
      sent[t] := false;
    end;
    for l: Line do
      accepted[l].count := 0;
      undefine accepted[l].tags;
      linkHeld[l] := false;
    end;

    lookup.count := 0;
    undefine lookup.requests;
    for e: Entry do
      table[e].state := FREE;
      table[e].generation := 0;
      table[e].waiters := 0;
      undefine table[e].request;
      undefine table[e].head;
      undefine table[e].tail;
    end;
    for s: Slot do
      waiter[s].valid := false;
      undefine waiter[s].request;
      undefine waiter[s].next;
    end;

    for v: Vc do
      region[v].count := 0;
      undefine region[v].entries;
      outstanding[v] := 0;
      limit[v] := BufferOf(v);
    end;

    -- a buffer never holds more than its size, with or without returns
    held[0] := held0;
    held[1] := (held1 > BufferOf(1)) ? BufferOf(1) : held1;
    returns[0] := (held[0] + return0 > BufferOf(0)) ? BufferOf(0) - held[0] : return0;
    returns[1] := (held[1] + return1 > BufferOf(1)) ? BufferOf(1) - held[1] : return1;

    responses[0][0] := response00;
    responses[0][1] := response01;
    responses[1][0] := response10;
    responses[1][1] := response11;
  end;
end;

-- DRAIN

rule "drain ends"
  phase = DRAIN & PartnerIdle()
==>
begin
  phase := RUN;
end;

-- REGISTER PORT
-- Only VC 0 has its limit rewritten, to bound the states. VC 1 keeps its default.

ruleset value: Credits do
  rule "limit write"
    limit[0] != value
  ==>
  begin
    limit[0] := value;
  end;
end;

-- CACHE

ruleset t: Tag; v: Vc; n: Snoops do
  rule "cache offers request"
    phase = RUN & !sent[t] & lookup.count < LOOKUP_DEPTH
  ==>
  var
    line: Line;
  begin
    sent[t] := true;
    lookup.requests[lookup.count].tag := t;
    lookup.requests[lookup.count].vc := v;
    lookup.requests[lookup.count].snoops := n;
    lookup.count := lookup.count + 1;
    line := LineOf(t);
    accepted[line].tags[accepted[line].count] := t;
    accepted[line].count := accepted[line].count + 1;
  end;
end;

-- LOOKUP

ruleset position: 0..LOOKUP_DEPTH-1; e: Entry do
  rule "lookup takes an entry"
    position < lookup.count
    & OldestForLine(position)
    & !InFlight(LineOf(lookup.requests[position].tag))
    & table[e].state = FREE
    & region[lookup.requests[position].vc].count < REGION_DEPTH
  ==>
  begin
    table[e].state := QUEUED;
    table[e].generation := 1 - table[e].generation;
    table[e].request := lookup.requests[position];
    table[e].waiters := 0;
    Enqueue(lookup.requests[position].vc, e);
    RemoveLookup(position);
  end;
end;

ruleset position: 0..LOOKUP_DEPTH-1; s: Slot do
  rule "lookup parks"
    position < lookup.count
    & OldestForLine(position)
    & InFlight(LineOf(lookup.requests[position].tag))
    & !waiter[s].valid
    & table[OwnerOf(LineOf(lookup.requests[position].tag))].waiters < WAITER_CAP
  ==>
  var
    owner: Entry;
  begin
    owner := OwnerOf(LineOf(lookup.requests[position].tag));
    waiter[s].valid := true;
    waiter[s].request := lookup.requests[position];
    if table[owner].waiters = 0 then
      table[owner].head := s;
    else
      waiter[table[owner].tail].next := s;
    end;
    table[owner].tail := s;
    table[owner].waiters := table[owner].waiters + 1;
    RemoveLookup(position);
  end;
end;

-- LINK

ruleset v: Vc do
  rule "flit leaves"
    region[v].count > 0 & outstanding[v] < limit[v]
  ==>
  var
    e: Entry;
    line: Line;
  begin
    e := region[v].entries[0];
    line := LineOf(table[e].request.tag);
    assert table[e].state = QUEUED "queued flit of an entry that is not queued";
    assert !linkHeld[line] "two requests of one line on the link";
    assert held[v] < BufferOf(v) "flit without a partner buffer";
    assert responses[e][table[e].generation] = 0 "responses of two requests on one entry";
    linkHeld[line] := true;
    outstanding[v] := outstanding[v] + 1;
    held[v] := held[v] + 1;
    responses[e][table[e].generation] := table[e].request.snoops;
    table[e].state := ISSUED;
    Dequeue(v);
  end;
end;

-- Responses are on their way from the flit's arrival, so they may overtake or
-- trail the credit.
ruleset v: Vc do
  rule "partner frees a buffer"
    held[v] > 0
  ==>
  begin
    held[v] := held[v] - 1;
    returns[v] := returns[v] + 1;
  end;
end;

ruleset e: Entry; g: Generation do
  rule "response arrives"
    responses[e][g] > 0
  ==>
  begin
    responses[e][g] := responses[e][g] - 1;
    if phase = RUN then
      if table[e].state = ISSUED & table[e].generation = g & table[e].request.snoops > 0 then
        table[e].request.snoops := table[e].request.snoops - 1;
      else
        error "unexpected snoop response";
      end;
    end;
  end;
end;

ruleset v: Vc do
  rule "credit arrives"
    returns[v] > 0
  ==>
  begin
    returns[v] := returns[v] - 1;
    if phase = RUN then
      if outstanding[v] > 0 then
        outstanding[v] := outstanding[v] - 1;
      else
        error "credit return with nothing outstanding";
      end;
    end;
  end;
end;

-- RELEASE AND HAND-OFF

ruleset e: Entry do
  rule "ordering completes"
    table[e].state = ISSUED
    & table[e].request.snoops = 0
    & (table[e].waiters = 0 | region[waiter[table[e].head].request.vc].count < REGION_DEPTH)
  ==>
  var
    head: Slot;
  begin
    Release(table[e].request.tag);
    if table[e].waiters = 0 then
      table[e].state := FREE;
      undefine table[e].request;
    else
      head := table[e].head;
      table[e].state := QUEUED;
      table[e].generation := 1 - table[e].generation;
      table[e].request := waiter[head].request;
      table[e].waiters := table[e].waiters - 1;
      if table[e].waiters > 0 then
        table[e].head := waiter[head].next;
      else
        undefine table[e].head;
        undefine table[e].tail;
      end;
      Enqueue(waiter[head].request.vc, e);
      waiter[head].valid := false;
      undefine waiter[head].request;
      undefine waiter[head].next;
    end;
  end;
end;

-- PROPERTIES

invariant "one entry a line"
  forall a: Entry do forall b: Entry do
    (a != b & table[a].state != FREE & table[b].state != FREE)
      -> LineOf(table[a].request.tag) != LineOf(table[b].request.tag)
  end end;

invariant "counts stay clear in the drain"
  phase = DRAIN -> forall v: Vc do outstanding[v] = 0 end;

invariant "every flit at the partner is counted"
  phase = RUN -> forall v: Vc do held[v] + returns[v] <= outstanding[v] end;

invariant "no credit is lost"
  phase = RUN -> forall v: Vc do outstanding[v] <= held[v] + returns[v] end;

invariant "queued entries are queued"
  forall v: Vc do forall p: 0..REGION_DEPTH-1 do
    p < region[v].count -> table[region[v].entries[p]].state = QUEUED
  end end;

liveness "every accepted request is released"
  forall l: Line do accepted[l].count = 0 end;
