-- Cache protocol, message model

const
  HANDLES: 3;
  WAYS: 2;
  ENTRIES: 2;
  BINDS: 3;
  PREFETCHES: 1;
  INVALIDATES: 1;
  PROBE_SLOTS: BINDS + PREFETCHES + INVALIDATES;
  LOOKUP_SLOTS: BINDS + INVALIDATES;

  -- Flip to run a rule as first written and see its counterexample.
  PROBE_WHEN_HELD: false;
  PROBE_KEEPS_LAST_ENTRY: true;
  HOLD_FOR_NEXT_ONLY: true;

type
  Handle: scalarset(HANDLES);
  Way: scalarset(WAYS);
  Entry: scalarset(ENTRIES);
  BindId: 0..BINDS-1;
  BindCount: 0..BINDS;
  Epoch: 0..1;

  -- Identity of one fetched block
  Copy: record
    handle: Handle;
    epoch: Epoch;
    version: Epoch;
  end;

  ScoreState: enum { S_FREE, S_ACCEPTED, S_SENT, S_DONE };
  InvState: enum { I_FREE, I_MARKING, I_HELD, I_DONE };
  EntryState: enum { E_FREE, E_FETCH, E_RETURNED };
  EntryKind: enum { K_PROBE, K_PREFETCH, K_BIND };
  WaitKind: enum { W_NONE, W_PROBE, W_LOOKUP };
  ProbeKind: enum { P_PROBE, P_PREFETCH, P_MARK };
  LookupKind: enum { L_LOOKUP, L_REMOVE };

  ScoreEntry: record
    state: ScoreState;
    handle: Handle;
    epoch: Epoch;
  end;

  Invalidate: record
    state: InvState;
    handle: Handle;
    before: BindCount;
  end;

  WayEntry: record
    valid: boolean;
    copy: Copy;
    holder: array [BindId] of boolean;
  end;

  MissEntry: record
    state: EntryState;
    kind: EntryKind;
    handle: Handle;
    epoch: Epoch;
    marked: boolean;
    wait: WaitKind;
    waiter: BindId;
    fill: Copy;
    failed: boolean;
  end;

  ProbeMessage: record
    kind: ProbeKind;
    bind: BindId;
    handle: Handle;
  end;

  LookupMessage: record
    kind: LookupKind;
    bind: BindId;
    handle: Handle;
  end;

  ReadMessage: record
    bind: BindId;
    empty: boolean;
    way: Way;
  end;

  FetchSlot: record
    valid: boolean;
    handle: Handle;
    epoch: Epoch;
  end;

  -- Entry that a bind's probe or lookup linked it to, and an error fill that it will read
  BindLink: record
    linked: boolean;
    entry: Entry;
    failed: boolean;
  end;

  ReaderState: record
    busy: boolean;
    bind: BindId;
    way: Way;
    copy: Copy;
    torn: boolean;
  end;

var
  -- memory versions, one step per invalidate
  epoch: array [Handle] of Epoch;

  -- scoreboard
  score: array [BindId] of ScoreEntry;
  accepted: BindCount;
  sent: BindCount;
  inv: Invalidate;
  prefetchesLeft: 0..PREFETCHES;

  -- lookup tables
  ways: array [Way] of WayEntry;
  entries: array [Entry] of MissEntry;
  probed: array [BindId] of boolean;
  links: array [BindId] of BindLink;
  entryWait: boolean;
  entryWaiter: BindId;

  -- fabric
  outstanding: array [Entry] of FetchSlot;

  -- reader
  reader: ReaderState;
  nextRead: BindCount;

  -- channels
  probeQueue: array [0..PROBE_SLOTS-1] of ProbeMessage;
  probeCount: 0..PROBE_SLOTS;
  lookupQueue: array [0..LOOKUP_SLOTS-1] of LookupMessage;
  lookupCount: 0..LOOKUP_SLOTS;
  readQueue: array [BindId] of ReadMessage;
  readCount: BindCount;
  endQueue: array [BindId] of BindId;
  endCount: BindCount;

-- Table queries

function Hits(h: Handle): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if ways[w].valid & ways[w].copy.handle = h then
      n := n + 1;
    end;
  end;
  return n;
end;

function Held(w: Way): boolean;
begin
  return exists b: BindId do ways[w].holder[b] end;
end;

function HoldsAny(b: BindId): boolean;
begin
  return exists w: Way do ways[w].holder[b] end;
end;

function Holders(): BindCount;
var n: BindCount;
begin
  n := 0;
  for b: BindId do
    if HoldsAny(b) then
      n := n + 1;
    end;
  end;
  return n;
end;

function FreeEntries(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if entries[e].state = E_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

function AnyEntryFor(h: Handle): boolean;
begin
  return exists e: Entry do
    entries[e].state != E_FREE & entries[e].handle = h
  end;
end;

-- A bind older than the invalidate may still join a fetch that the invalidate marked.
function MayJoin(e: Entry; b: BindId; h: Handle): boolean;
begin
  return entries[e].state != E_FREE
       & entries[e].handle = h
       & (!entries[e].marked | b < inv.before);
end;

function AnyJoinable(b: BindId; h: Handle): boolean;
begin
  return exists e: Entry do MayJoin(e, b, h) end;
end;

-- An unmarked entry is joined in preference to a marked one.
function JoinChoice(e: Entry; b: BindId; h: Handle): boolean;
begin
  return MayJoin(e, b, h)
       & (!entries[e].marked
          | !exists f: Entry do MayJoin(f, b, h) & !entries[f].marked end);
end;

function HeldByInvalidate(b: BindId; h: Handle): boolean;
begin
  return (inv.state = I_MARKING | inv.state = I_HELD)
       & inv.handle = h & b >= inv.before;
end;

function Waiting(): boolean;
begin
  return entryWait
       | exists e: Entry do
           entries[e].state != E_FREE & entries[e].wait = W_LOOKUP
         end;
end;

function OlderBindsOfHandleDone(h: Handle; before: BindCount): boolean;
begin
  return forall b: BindId do
    b >= before | score[b].state = S_DONE | score[b].handle != h
  end;
end;

function AllAcceptedDone(): boolean;
begin
  return forall b: BindId do
    score[b].state = S_FREE | score[b].state = S_DONE
  end;
end;

function Quiet(): boolean;
begin
  return accepted = BINDS & prefetchesLeft = 0
       & (inv.state = I_DONE | INVALIDATES = 0)
       & AllAcceptedDone()
       & FreeEntries() = ENTRIES & !entryWait
       & probeCount = 0 & lookupCount = 0 & readCount = 0
       & !reader.busy & endCount = 0
       & (forall e: Entry do !outstanding[e].valid end);
end;

-- Channel and table updates

procedure PushProbe(kind: ProbeKind; b: BindId; h: Handle);
begin
  probeQueue[probeCount].kind := kind;
  probeQueue[probeCount].bind := b;
  probeQueue[probeCount].handle := h;
  probeCount := probeCount + 1;
end;

procedure PopProbe();
begin
  for i := 1 to PROBE_SLOTS-1 do
    if i < probeCount then
      probeQueue[i-1] := probeQueue[i];
    end;
  end;
  undefine probeQueue[probeCount - 1];
  probeCount := probeCount - 1;
end;

procedure PushLookup(kind: LookupKind; b: BindId; h: Handle);
begin
  lookupQueue[lookupCount].kind := kind;
  lookupQueue[lookupCount].bind := b;
  lookupQueue[lookupCount].handle := h;
  lookupCount := lookupCount + 1;
end;

procedure PopLookup();
begin
  for i := 1 to LOOKUP_SLOTS-1 do
    if i < lookupCount then
      lookupQueue[i-1] := lookupQueue[i];
    end;
  end;
  undefine lookupQueue[lookupCount - 1];
  lookupCount := lookupCount - 1;
end;

procedure PushStart(b: BindId; w: Way);
begin
  readQueue[readCount].bind := b;
  readQueue[readCount].empty := false;
  readQueue[readCount].way := w;
  readCount := readCount + 1;
end;

procedure PushEmpty(b: BindId);
begin
  readQueue[readCount].bind := b;
  readQueue[readCount].empty := true;
  readCount := readCount + 1;
end;

procedure PopRead();
begin
  for i := 1 to BINDS-1 do
    if i < readCount then
      readQueue[i-1] := readQueue[i];
    end;
  end;
  undefine readQueue[readCount - 1];
  readCount := readCount - 1;
end;

procedure PushEnd(b: BindId);
begin
  endQueue[endCount] := b;
  endCount := endCount + 1;
end;

procedure PopEnd();
begin
  for i := 1 to BINDS-1 do
    if i < endCount then
      endQueue[i-1] := endQueue[i];
    end;
  end;
  undefine endQueue[endCount - 1];
  endCount := endCount - 1;
end;

-- Free entry e. An error fill fails the linked binds that do not read it now.
procedure FreeEntry(e: Entry);
begin
  for b: BindId do
    if links[b].linked then
      if links[b].entry = e then
        links[b].linked := false;
        undefine links[b].entry;
        if entries[e].state = E_RETURNED & entries[e].failed
           & !(entries[e].wait = W_LOOKUP & entries[e].waiter = b) then
          links[b].failed := true;
        end;
      end;
    end;
  end;
  undefine entries[e];
  entries[e].state := E_FREE;
end;

procedure Link(b: BindId; e: Entry);
begin
  links[b].linked := true;
  links[b].entry := e;
end;

procedure Allocate(kind: EntryKind; h: Handle; wait: WaitKind; b: BindId);
var done: boolean;
begin
  done := false;
  for e: Entry do
    if !done & entries[e].state = E_FREE then
      done := true;
      entries[e].state := E_FETCH;
      entries[e].kind := kind;
      entries[e].handle := h;
      entries[e].epoch := epoch[h];
      entries[e].marked := false;
      entries[e].wait := wait;
      if wait != W_NONE then
        entries[e].waiter := b;
      end;
      if kind != K_PREFETCH then
        Link(b, e);
      end;
      if outstanding[e].valid then
        error "read address reuses an outstanding ID";
      end;
      outstanding[e].valid := true;
      outstanding[e].handle := h;
      outstanding[e].epoch := epoch[h];
    end;
  end;
  assert done "no free entry";
end;

-- Mark the reader's copy as broken when its way is written under it.
procedure Overwrite(w: Way);
begin
  if reader.busy & reader.way = w then
    reader.torn := true;
  end;
end;

startstate "reset"
begin
  for h: Handle do
    epoch[h] := 0;
  end;
  for b: BindId do
    undefine score[b];
    score[b].state := S_FREE;
    probed[b] := false;
    undefine links[b];
    links[b].linked := false;
    links[b].failed := false;
    undefine readQueue[b];
    undefine endQueue[b];
  end;
  accepted := 0;
  sent := 0;
  undefine inv;
  inv.state := I_FREE;
  prefetchesLeft := PREFETCHES;
  entryWait := false;
  undefine entryWaiter;
  for w: Way do
    ways[w].valid := false;
    undefine ways[w].copy;
    for b: BindId do
      ways[w].holder[b] := false;
    end;
  end;
  for e: Entry do
    undefine entries[e];
    entries[e].state := E_FREE;
    undefine outstanding[e];
    outstanding[e].valid := false;
  end;
  undefine reader;
  reader.busy := false;
  nextRead := 0;
  undefine probeQueue;
  probeCount := 0;
  undefine lookupQueue;
  lookupCount := 0;
  readCount := 0;
  endCount := 0;
end;

-- Parser requests

ruleset h: Handle do

  rule "accept bind"
    accepted < BINDS
  ==>
  var b: BindId;
  begin
    b := accepted;
    score[b].state := S_ACCEPTED;
    score[b].handle := h;
    score[b].epoch := epoch[h];
    accepted := accepted + 1;
    PushProbe(P_PROBE, b, h);
  end;

  rule "accept invalidate"
    INVALIDATES > 0 & inv.state = I_FREE
  ==>
  begin
    inv.state := I_MARKING;
    inv.handle := h;
    inv.before := accepted;
    epoch[h] := 1;
    PushProbe(P_MARK, 0, h);
  end;

  rule "accept prefetch"
    prefetchesLeft > 0
  ==>
  begin
    prefetchesLeft := prefetchesLeft - 1;
    PushProbe(P_PREFETCH, 0, h);
  end;

end;

-- Scoreboard

rule "send lookup"
  sent < accepted
  & !(inv.state != I_FREE & inv.state != I_DONE
      & inv.handle = score[sent].handle & sent >= inv.before)
==>
begin
  assert score[sent].state = S_ACCEPTED "lookup out of order";
  score[sent].state := S_SENT;
  PushLookup(L_LOOKUP, sent, score[sent].handle);
  sent := sent + 1;
end;

rule "invalidate takes effect"
  inv.state = I_HELD & OlderBindsOfHandleDone(inv.handle, inv.before)
==>
begin
  PushLookup(L_REMOVE, 0, inv.handle);
  inv.state := I_DONE;
end;

procedure Complete(b: BindId);
begin
  if score[b].state != S_SENT then
    error "done for a bind not in lookup";
  end;
  if exists older: BindId do older < b & score[older].state != S_DONE end then
    error "bind completed out of order";
  end;
  undefine score[b];
  score[b].state := S_DONE;
end;

-- Lookup: acceptance probe, prefetch and invalidate marking

rule "probe"
  probeCount > 0
==>
var m: ProbeMessage;
begin
  m := probeQueue[0];
  PopProbe();
  switch m.kind
  case P_PROBE:
    probed[m.bind] := true;
    if Hits(m.handle) > 0 then
    elsif HeldByInvalidate(m.bind, m.handle) & !PROBE_WHEN_HELD then
    elsif AnyJoinable(m.bind, m.handle) then
      for e: Entry do
        if JoinChoice(e, m.bind, m.handle) then
          Link(m.bind, e);
          if !HOLD_FOR_NEXT_ONLY & entries[e].wait = W_NONE then
            entries[e].wait := W_PROBE;
            entries[e].waiter := m.bind;
          end;
        end;
      end;
    elsif !entryWait & (FreeEntries() >= 2 | (!PROBE_KEEPS_LAST_ENTRY & FreeEntries() = 1)) then
      if HOLD_FOR_NEXT_ONLY then
        Allocate(K_PROBE, m.handle, W_NONE, m.bind);
      else
        Allocate(K_PROBE, m.handle, W_PROBE, m.bind);
      end;
    end;
  case P_PREFETCH:
    if Hits(m.handle) > 0 | AnyEntryFor(m.handle) then
    elsif FreeEntries() >= 2 & !entryWait then
      Allocate(K_PREFETCH, m.handle, W_NONE, 0);
    end;
  case P_MARK:
    for e: Entry do
      if entries[e].state != E_FREE & entries[e].handle = m.handle then
        entries[e].marked := true;
      end;
    end;
    if inv.state != I_MARKING then
      error "mark for an invalidate that is not marking";
    end;
    inv.state := I_HELD;
  end;
end;

-- Lookup: in-order bind lookup and invalidate removal

rule "lookup"
  lookupCount > 0
  & (lookupQueue[0].kind = L_REMOVE
     | (probed[lookupQueue[0].bind] & !Waiting()
        & (Holders() <= 1 | !HOLD_FOR_NEXT_ONLY)))
==>
var m: LookupMessage;
begin
  m := lookupQueue[0];
  PopLookup();
  switch m.kind
  case L_LOOKUP:
    probed[m.bind] := false;
    if Hits(m.handle) > 1 then
      error "lookup hits two copies of one handle";
    end;
    if links[m.bind].failed then
      links[m.bind].failed := false;
      PushEmpty(m.bind);
    elsif Hits(m.handle) = 1 then
      if links[m.bind].linked then
        links[m.bind].linked := false;
        undefine links[m.bind].entry;
      end;
      for w: Way do
        if ways[w].valid & ways[w].copy.handle = m.handle then
          ways[w].holder[m.bind] := true;
          PushStart(m.bind, w);
        end;
      end;
    elsif AnyJoinable(m.bind, m.handle) then
      for e: Entry do
        if JoinChoice(e, m.bind, m.handle) then
          if entries[e].wait = W_LOOKUP then
            error "two binds wait for one fill";
          end;
          entries[e].wait := W_LOOKUP;
          entries[e].waiter := m.bind;
          Link(m.bind, e);
        end;
      end;
    elsif FreeEntries() > 0 then
      Allocate(K_BIND, m.handle, W_LOOKUP, m.bind);
    elsif PROBE_KEEPS_LAST_ENTRY then
      error "lookup finds no free miss entry";
    else
      entryWait := true;
      entryWaiter := m.bind;
    end;
  case L_REMOVE:
    for w: Way do
      if ways[w].valid & ways[w].copy.handle = m.handle then
        if Held(w) then
          error "invalidate removes a held copy";
        end;
        Overwrite(w);
        ways[w].valid := false;
        undefine ways[w].copy;
      end;
    end;
  end;
end;

-- Binds wait for an entry only under the rule that lets a bind's probe take the last one.
rule "allocate for waiting bind"
  entryWait & FreeEntries() > 0
==>
begin
  Allocate(K_BIND, score[entryWaiter].handle, W_LOOKUP, entryWaiter);
  entryWait := false;
  undefine entryWaiter;
end;

-- Fabric: read address and fill data, in any order across entries

ruleset e: Entry do

  ruleset version: Epoch do
    ruleset bad: boolean do
      rule "fabric returns fill"
        outstanding[e].valid
        & version >= outstanding[e].epoch
        & version <= epoch[outstanding[e].handle]
      ==>
      begin
        if entries[e].state != E_FETCH then
          error "fill for an entry that is not fetching";
        end;
        if outstanding[e].handle != entries[e].handle then
          error "fill for another handle";
        end;
        entries[e].state := E_RETURNED;
        entries[e].fill.handle := outstanding[e].handle;
        entries[e].fill.epoch := outstanding[e].epoch;
        entries[e].fill.version := version;
        entries[e].failed := bad;
        undefine outstanding[e];
        outstanding[e].valid := false;
      end;
    end;
  end;

  -- Error fills and fills that no bind may read
  rule "discard fill"
    entries[e].state = E_RETURNED
    & (entries[e].failed
       | (entries[e].marked & entries[e].wait = W_NONE)
       | (entries[e].kind = K_PREFETCH & entries[e].wait = W_NONE
          & forall w: Way do Held(w) end))
  ==>
  begin
    if entries[e].marked & entries[e].wait != W_NONE & entries[e].waiter >= inv.before then
      error "a younger bind waits for a marked fill";
    end;
    if entries[e].failed & entries[e].wait = W_LOOKUP then
      PushEmpty(entries[e].waiter);
    end;
    FreeEntry(e);
  end;

  ruleset w: Way do
    rule "install fill"
      entries[e].state = E_RETURNED
      & !entries[e].failed
      & !(entries[e].marked & entries[e].wait = W_NONE)
      & !Held(w)
    ==>
    begin
      if entries[e].marked & entries[e].waiter >= inv.before then
        error "a younger bind waits for a marked fill";
      end;
      Overwrite(w);
      ways[w].valid := true;
      ways[w].copy := entries[e].fill;
      if entries[e].wait != W_NONE then
        ways[w].holder[entries[e].waiter] := true;
      end;
      if entries[e].wait = W_LOOKUP then
        PushStart(entries[e].waiter, w);
      end;
      FreeEntry(e);
    end;
  end;

end;

-- Lookup: end of a bind's reading

rule "receive end"
  endCount > 0
==>
var b: BindId;
begin
  b := endQueue[0];
  PopEnd();
  if nextRead <= b then
    error "end for a bind that has not read";
  end;
  for w: Way do
    ways[w].holder[b] := false;
  end;
  Complete(b);
end;

-- Reader: one copy per bind, first and last read

rule "read first"
  !reader.busy & readCount > 0
==>
var m: ReadMessage;
var c: Copy;
begin
  m := readQueue[0];
  PopRead();
  if m.bind != nextRead then
    error "read message for a bind out of order";
  end;
  if m.empty then
    nextRead := nextRead + 1;
    PushEnd(m.bind);
  else
    if !ways[m.way].valid then
      error "bind reads an invalid way";
    end;
    if !ways[m.way].holder[m.bind] then
      error "bind reads a way it does not hold";
    end;
    c := ways[m.way].copy;
    if c.handle != score[m.bind].handle then
      error "data: bind reads a block of another handle";
    end;
    if c.version < score[m.bind].epoch then
      error "data: bind reads memory older than its invalidate";
    end;
    if c.epoch < score[m.bind].epoch then
      error "ownership: bind reads a copy fetched before an older invalidate";
    end;
    reader.busy := true;
    reader.bind := m.bind;
    reader.way := m.way;
    reader.copy := c;
    reader.torn := false;
  end;
end;

rule "read last"
  reader.busy
==>
begin
  if reader.torn | !ways[reader.way].valid | ways[reader.way].copy != reader.copy then
    error "ownership: way rewritten while its bind reads";
  end;
  PushEnd(reader.bind);
  nextRead := nextRead + 1;
  undefine reader;
  reader.busy := false;
end;

rule "quiet"
  Quiet()
==>
begin
end;

-- Limit holders only under the rule that holds ways for the next bind alone
invariant "at most two binds hold ways"
  !HOLD_FOR_NEXT_ONLY | Holders() <= 2;

invariant "every link names a busy entry of the bind's handle"
  forall b: BindId do
    !links[b].linked
    | (entries[links[b].entry].state != E_FREE
       & score[b].state != S_DONE
       & entries[links[b].entry].handle = score[b].handle)
  end;

liveness "every accepted bind completes"
  AllAcceptedDone();

-- Situations the run must reach

cover "both miss entries are busy"
  FreeEntries() = 0;

cover "a marked fill waits for a bind older than the invalidate"
  exists e: Entry do
    entries[e].state != E_FREE & entries[e].marked & entries[e].wait = W_LOOKUP
  end;

cover "a fill waits while every way is held"
  exists e: Entry do
    entries[e].state = E_RETURNED & forall w: Way do Held(w) end
  end;

cover "an error fill reaches its bind"
  exists i: BindId do i < readCount & readQueue[i].empty end;

cover "a bind fails through the error fill of its probe"
  exists b: BindId do links[b].failed end;

cover "two binds hold ways"
  Holders() = 2;

cover "an older bind reads its handle while the invalidate is held"
  reader.busy & inv.state = I_HELD & reader.copy.handle = inv.handle;

cover "a younger bind reads a copy fetched after the invalidate"
  reader.busy & inv.state = I_DONE & reader.bind >= inv.before
  & reader.copy.handle = inv.handle;
