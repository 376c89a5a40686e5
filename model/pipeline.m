-- Cache protocol, lookup pipeline model

const
  HANDLES: 3;
  WAYS: 2;
  ENTRIES: 2;
  BINDS: 3;
  PREFETCHES: 1;
  INVALIDATES: 1;
  PAIRS: 2;

  -- The latest bind that the prefetch, and the invalidate, may come with: each is presented only while at most that
  -- many binds have been accepted. BINDS leaves them free. The liveness run narrows them to cut its states.
  PREFETCH_BY_BIND: BINDS;
  INVALIDATE_BY_BIND: BINDS;

  -- The RTL's rules. The Makefile edits these to run the rules as first written and see their counterexamples.
  RELEASE_AT_RETIRE: true;
  START_WAITS_FOR_ADDRESS: false;
  DISCARD_WAITS_FOR_COMPARE: false;
  START_WAITS_FOR_COMPARE: true;
  FINISH_WAITS_FOR_COMPARE: false;
  FINISH_CHECKS_MARK: true;
  FREE_WAITS_FOR_PROBE: false;

  -- Release 1.5. False gives the rule of releases 1.0 to 1.4, in which a request accepted before an invalidate can
  -- take its entry after the mark and leave it unmarked.
  MARK_AT_TAKE: true;

type
  Handle: scalarset(HANDLES);
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  BindId: 0..BINDS-1;
  BindCount: 0..BINDS;
  Epoch: 0..1;
  Pair: 0..PAIRS-1;

  -- Identity of one fetched block
  Copy: record
    handle: Handle;
    epoch: Epoch;
    version: Epoch;
  end;

  BindState: enum { B_FREE, B_QUEUED, B_LOOKUP, B_WAIT, B_HIT, B_EMPTY, B_READING, B_DONE };

  BindEntry: record
    state: BindState;
    handle: Handle;
    epoch: Epoch;
    probe: boolean;
    linked: boolean;
    link: Entry;
    failed: boolean;
    way: Way;
    copy: Copy;
    torn: boolean;
  end;

  WayEntry: record
    valid: boolean;
    written: boolean;
    tag: Handle;
    writing: boolean;
    data: Copy;
    holder: array [BindId] of boolean;
  end;

  EntryState: enum { E_FREE, E_FETCH, E_RETURNED, E_INSTALL, E_RETIRE };
  EntryKind: enum { K_PROBE, K_PREFETCH, K_BIND };

  -- epoch is the handle's epoch when the prefetch or bind was accepted, and sentVersion its memory version when the
  -- read address went out. They differ for a request that an invalidate overtook.
  MissEntry: record
    state: EntryState;
    kind: EntryKind;
    handle: Handle;
    epoch: Epoch;
    sentVersion: Epoch;
    marked: boolean;
    waiting: boolean;
    waiter: BindId;
    fill: Copy;
    failed: boolean;
    way: Way;
  end;

  -- Tag macro and data bank outputs of one way
  Sample: record
    written: boolean;
    tag: Handle;
    whole: boolean;
    data: Copy;
  end;

  LookupStage: enum { L_IDLE, L_ADDRESS, L_COMPARE };

  LookupRegister: record
    stage: LookupStage;
    bind: BindId;
    sample: array [Way] of Sample;
  end;

  PrefetchRegister: record
    pending: boolean;
    handle: Handle;
    epoch: Epoch;
  end;

  ProbeRegister: record
    valid: boolean;
    prefetch: boolean;
    bind: BindId;
    handle: Handle;
    epoch: Epoch;
    sample: array [Way] of Sample;
  end;

  AlignerRegister: record
    valid: boolean;
    bind: BindId;
    empty: boolean;
    pair: Pair;
  end;

  InvState: enum { I_FREE, I_HELD, I_DONE };

  Invalidate: record
    state: InvState;
    handle: Handle;
    before: BindCount;
    marking: boolean;
  end;

  -- Requests presented for the next clock edge
  Requests: record
    latched: boolean;
    inv: boolean;
    invHandle: Handle;
    bind: boolean;
    bindHandle: Handle;
    prefetch: boolean;
    prefetchHandle: Handle;
  end;

  Block: record
    epoch: array [Handle] of Epoch;
    binds: array [BindId] of BindEntry;
    accepted: BindCount;
    prefetchesLeft: 0..PREFETCHES;
    inv: Invalidate;
    ways: array [Way] of WayEntry;
    entries: array [Entry] of MissEntry;
    lookup: LookupRegister;
    prefetchProbe: PrefetchRegister;
    probe: ProbeRegister;
    aligner: AlignerRegister;
    request: Requests;
    startable: boolean;
    installing: boolean;
  end;

var
  now: Block;

-- Queries on the present state

function Held(w: Way): boolean;
begin
  return exists b: BindId do now.ways[w].holder[b] end;
end;

function Holders(s: Block): BindCount;
var n: BindCount;
begin
  n := 0;
  for b: BindId do
    if exists w: Way do s.ways[w].holder[b] end then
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
    if now.entries[e].state = E_FREE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- An entry that retires is no longer matched or joined.
function Live(s: EntryState): boolean;
begin
  return s != E_FREE & s != E_RETIRE;
end;

function AnyEntryFor(h: Handle): boolean;
begin
  return exists e: Entry do
    Live(now.entries[e].state) & now.entries[e].handle = h
  end;
end;

-- A bind older than the invalidate may still join a fetch that the invalidate marked.
function MayJoin(e: Entry; b: BindId; h: Handle): boolean;
begin
  return Live(now.entries[e].state)
       & now.entries[e].handle = h
       & (!now.entries[e].marked | b < now.inv.before);
end;

-- An unmarked entry is joined in preference to a marked one.
function JoinChoice(e: Entry; b: BindId; h: Handle): boolean;
begin
  return MayJoin(e, b, h)
       & (!now.entries[e].marked
          | !exists f: Entry do MayJoin(f, b, h) & !now.entries[f].marked end);
end;

function HeldByInvalidate(b: BindId; h: Handle): boolean;
begin
  return now.inv.state = I_HELD & now.inv.handle = h & b >= now.inv.before;
end;

-- A request accepted before the invalidate that reaches no entry by the mark's edge
function Overtaken(h: Handle; requested: Epoch): boolean;
begin
  return now.inv.marking & now.inv.handle = h & requested < now.epoch[h];
end;

function Installing(): boolean;
begin
  return exists e: Entry do now.entries[e].state = E_INSTALL end;
end;

function SampleHits(s: Sample; w: Way; h: Handle): boolean;
begin
  return now.ways[w].valid & s.written & s.tag = h;
end;

-- The lookup's address cycle reads every tag macro and data bank, so installs wait.
function StartBlocked(): boolean;
begin
  return (START_WAITS_FOR_ADDRESS & now.lookup.stage = L_ADDRESS)
       | (START_WAITS_FOR_COMPARE & now.lookup.stage = L_COMPARE);
end;

-- A probe that links its bind to an entry must not see that entry freed at the same edge.
function ProbeCompares(): boolean;
begin
  return FREE_WAITS_FOR_PROBE & now.probe.valid & !now.probe.prefetch;
end;

function FinishBlocked(): boolean;
begin
  return now.lookup.stage = L_ADDRESS
       | (FINISH_WAITS_FOR_COMPARE & now.lookup.stage = L_COMPARE)
       | ProbeCompares();
end;

function DiscardBlocked(): boolean;
begin
  return (DISCARD_WAITS_FOR_COMPARE & now.lookup.stage = L_COMPARE)
       | ProbeCompares();
end;

function Installable(e: Entry): boolean;
begin
  return now.entries[e].state = E_RETURNED
       & !now.entries[e].failed
       & !(now.entries[e].marked & !now.entries[e].waiting);
end;

-- Entry whose install starts this cycle, lowest index first
function StartsInstall(e: Entry): boolean;
begin
  return Installable(e)
       & !StartBlocked()
       & !Installing()
       & (exists w: Way do !Held(w) end)
       & !(exists f: Entry do f < e & Installable(f) end);
end;

function AnyStart(): boolean;
begin
  return exists e: Entry do StartsInstall(e) end;
end;

function VictimChoice(victim: Way): boolean;
begin
  if now.startable then
    return !Held(victim);
  end;
  return victim = 0;
end;

function AllAcceptedDone(): boolean;
begin
  return forall b: BindId do
    now.binds[b].state = B_FREE | now.binds[b].state = B_DONE
  end;
end;

function Pending(): boolean;
begin
  return !AllAcceptedDone()
       | now.prefetchProbe.pending
       | exists e: Entry do now.entries[e].state != E_FREE end;
end;

function Fetching(): boolean;
begin
  return exists e: Entry do now.entries[e].state = E_FETCH end;
end;

function OlderDone(s: Block; b: BindId): boolean;
begin
  return forall older: BindId do
    older >= b | s.binds[older].state = B_DONE
  end;
end;

-- Next-state updates

procedure Unlink(var n: Block; b: BindId);
begin
  n.binds[b].linked := false;
  undefine n.binds[b].link;
end;

procedure Link(var n: Block; b: BindId; e: Entry);
begin
  n.binds[b].linked := true;
  n.binds[b].link := e;
end;

-- Free entry e. An error fill fails the binds linked to it now, except the one that reads it at once.
procedure FreeEntry(var n: Block; e: Entry; failing: boolean);
begin
  for b: BindId do
    if now.binds[b].state != B_FREE & now.binds[b].state != B_DONE then
      if now.binds[b].linked & now.binds[b].link = e then
        Unlink(n, b);
        if failing then
          n.binds[b].failed := true;
        end;
      end;
    end;
  end;
  undefine n.entries[e];
  n.entries[e].state := E_FREE;
end;

-- Release entry e, at once or one edge later through its retire state.
procedure Release(var n: Block; e: Entry; failing: boolean);
begin
  if RELEASE_AT_RETIRE then
    n.entries[e].state := E_RETIRE;
  else
    FreeEntry(n, e, failing);
  end;
end;

-- Free a retiring entry. Its waiter looks up again, or is presented as an empty pair after an error fill.
procedure Retire(var n: Block; e: Entry);
var b: BindId;
begin
  if now.entries[e].waiting then
    b := now.entries[e].waiter;
    if now.entries[e].failed then
      n.binds[b].state := B_EMPTY;
    else
      n.binds[b].state := B_LOOKUP;
      n.lookup.stage := L_ADDRESS;
      n.lookup.bind := b;
    end;
  end;
  FreeEntry(n, e, now.entries[e].failed);
  if now.entries[e].waiting & now.entries[e].failed then
    n.binds[b].failed := false;
  end;
end;

-- Flag every bind that reads or will read way w when w is rewritten or removed.
procedure MarkTorn(var n: Block; w: Way);
begin
  for b: BindId do
    if (n.binds[b].state = B_HIT | n.binds[b].state = B_READING)
       & !isundefined(n.binds[b].way) then
      if n.binds[b].way = w then
        n.binds[b].torn := true;
      end;
    end;
  end;
end;

-- Check the first pair that a bind reads and record its copy.
procedure ReadFirst(var n: Block; b: BindId; w: Way; whole: boolean; c: Copy);
begin
  if !whole then
    error "ownership: bind reads a way that is being written";
  end;
  if !n.ways[w].holder[b] then
    error "bind reads a way that it does not hold";
  end;
  if n.binds[b].torn then
    error "ownership: way rewritten before its bind read it";
  end;
  if c.handle != now.binds[b].handle then
    error "data: bind reads a block of another handle";
  end;
  if c.version < now.binds[b].epoch then
    error "data: bind reads memory older than its invalidate";
  end;
  if c.epoch < now.binds[b].epoch then
    error "ownership: bind reads a copy fetched before an older invalidate";
  end;
  n.binds[b].state := B_READING;
  n.binds[b].way := w;
  n.binds[b].copy := c;
  n.aligner.valid := true;
  n.aligner.bind := b;
  n.aligner.empty := false;
  n.aligner.pair := 0;
end;

procedure ReadEmpty(var n: Block; b: BindId);
begin
  n.binds[b].state := B_READING;
  n.binds[b].failed := false;
  n.aligner.valid := true;
  n.aligner.bind := b;
  n.aligner.empty := true;
  n.aligner.pair := 0;
end;

procedure Allocate(var n: Block; kind: EntryKind; h: Handle; requested: Epoch;
                   linking: boolean; waiting: boolean; b: BindId);
var done: boolean;
begin
  done := false;
  for e: Entry do
    if !done & now.entries[e].state = E_FREE then
      done := true;
      n.entries[e].state := E_FETCH;
      n.entries[e].kind := kind;
      n.entries[e].handle := h;
      n.entries[e].epoch := requested;
      n.entries[e].sentVersion := n.epoch[h];
      -- mark an entry taken at the mark's edge, or later for a bind older than the held invalidate
      n.entries[e].marked := MARK_AT_TAKE & now.inv.state = I_HELD & now.inv.handle = h
                             & (now.inv.marking | (kind != K_PREFETCH & b < now.inv.before));
      n.entries[e].waiting := waiting;
      if waiting then
        n.entries[e].waiter := b;
        n.binds[b].state := B_WAIT;
      end;
      if linking then
        Link(n, b, e);
      end;
    end;
  end;
  assert done "no free entry";
end;

-- Sample the tags for a probe.
procedure SampleProbe(var n: Block; prefetch: boolean; b: BindId; h: Handle);
begin
  n.probe.valid := true;
  n.probe.prefetch := prefetch;
  if prefetch then
    n.probe.epoch := now.prefetchProbe.epoch;
  else
    n.probe.bind := b;
  end;
  n.probe.handle := h;
  for x: Way do
    n.probe.sample[x].written := now.ways[x].written;
    if now.ways[x].written then
      n.probe.sample[x].tag := now.ways[x].tag;
    end;
  end;
end;

-- One clock cycle of the lookup, miss and read path

procedure Clock(var n: Block; fillOn: boolean; fe: Entry; bad: boolean; version: Epoch;
                take: boolean; victim: Way; slow: boolean);
var b: BindId;
var w: Way;
var h: Handle;
var alignerFree: boolean;
var oldest: BindCount;
var hits: 0..WAYS;
var hitWay: Way;
var joined: boolean;
var allocated: boolean;
var candidate: BindCount;
var finishing: boolean;
var removing: boolean;
var portTaken: boolean;
begin
  -- return the last fill beat
  if fillOn then
    n.entries[fe].state := E_RETURNED;
    n.entries[fe].fill.handle := now.entries[fe].handle;
    n.entries[fe].fill.epoch := now.entries[fe].epoch;
    n.entries[fe].fill.version := version;
    n.entries[fe].failed := bad;
  end;

  -- free the entries that retire
  for e: Entry do
    if now.entries[e].state = E_RETIRE then
      Retire(n, e);
    end;
  end;

  -- take the aligner pair, end the bind or read its next pair
  alignerFree := !now.aligner.valid;
  if now.aligner.valid & take then
    b := now.aligner.bind;
    if now.aligner.empty | now.aligner.pair = PAIRS-1 then
      if !OlderDone(now, b) then
        error "bind completed out of order";
      end;
      for x: Way do
        n.ways[x].holder[b] := false;
      end;
      undefine n.binds[b];
      n.binds[b].state := B_DONE;
      undefine n.aligner;
      n.aligner.valid := false;
      alignerFree := true;
    else
      w := now.binds[b].way;
      if !now.ways[w].valid | now.ways[w].writing | now.binds[b].torn
         | now.ways[w].data != now.binds[b].copy then
        error "ownership: way rewritten while its bind reads";
      end;
      n.aligner.pair := now.aligner.pair + 1;
    end;
  end;

  -- find the oldest bind that has not completed after this edge
  oldest := BINDS;
  for x: BindId do
    if oldest = BINDS & n.binds[x].state != B_DONE & n.binds[x].state != B_FREE then
      oldest := x;
    end;
  end;

  -- present pair 0 of the next bind that already holds its way
  if alignerFree & oldest < BINDS then
    if now.binds[oldest].state = B_HIT then
      w := now.binds[oldest].way;
      ReadFirst(n, oldest, w, now.ways[w].valid & !now.ways[w].writing, now.ways[w].data);
      alignerFree := false;
    elsif now.binds[oldest].state = B_EMPTY then
      ReadEmpty(n, oldest);
      alignerFree := false;
    end;
  end;

  -- compare tags and select the way (E3)
  allocated := false;
  if now.lookup.stage = L_COMPARE then
    b := now.lookup.bind;
    h := now.binds[b].handle;
    hits := 0;
    for x: Way do
      if SampleHits(now.lookup.sample[x], x, h) then
        hits := hits + 1;
        hitWay := x;
      end;
    end;
    if hits > 1 then
      error "lookup hits two copies of one handle";
    end;
    if RELEASE_AT_RETIRE then
      for x: Way do
        n.ways[x].holder[b] := false;
      end;
    end;
    if now.binds[b].failed then
      n.binds[b].state := B_EMPTY;
    elsif hits = 1 then
      n.ways[hitWay].holder[b] := true;
      n.binds[b].way := hitWay;
      if now.binds[b].linked then
        Unlink(n, b);
      end;
      if alignerFree & oldest = b then
        ReadFirst(n, b, hitWay, now.lookup.sample[hitWay].whole, now.lookup.sample[hitWay].data);
        alignerFree := false;
      else
        n.binds[b].state := B_HIT;
      end;
    else
      joined := false;
      for e: Entry do
        if !joined & JoinChoice(e, b, h) then
          joined := true;
          if now.entries[e].waiting then
            error "two binds wait for one fill";
          end;
          n.entries[e].waiting := true;
          n.entries[e].waiter := b;
          n.binds[b].state := B_WAIT;
          Link(n, b, e);
          if RELEASE_AT_RETIRE & now.entries[e].state = E_INSTALL then
            n.ways[now.entries[e].way].holder[b] := true;
          end;
        end;
      end;
      if !joined then
        if FreeEntries() = 0 then
          error "lookup finds no free miss entry";
        end;
        Allocate(n, K_BIND, h, now.binds[b].epoch, true, true, b);
        allocated := true;
      end;
    end;
    undefine n.lookup;
    n.lookup.stage := L_IDLE;
  end;

  -- sample the tag macros and all data banks (E2)
  if now.lookup.stage = L_ADDRESS then
    for x: Way do
      n.lookup.sample[x].written := now.ways[x].written;
      if now.ways[x].written then
        n.lookup.sample[x].tag := now.ways[x].tag;
      end;
      n.lookup.sample[x].whole := now.ways[x].valid & !now.ways[x].writing;
      if n.lookup.sample[x].whole then
        n.lookup.sample[x].data := now.ways[x].data;
      end;
    end;
    n.lookup.stage := L_COMPARE;
  end;

  -- load the next bind into the lookup register (E1) and drop its probe
  candidate := BINDS;
  if now.lookup.stage = L_IDLE then
    for x: BindId do
      if candidate = BINDS & now.binds[x].state = B_QUEUED then
        candidate := x;
      end;
    end;
    if candidate < BINDS then
      if (forall older: BindId do
            older >= candidate | now.binds[older].state = B_DONE
            | (now.aligner.valid & now.aligner.bind = older)
          end)
         & !HeldByInvalidate(candidate, now.binds[candidate].handle) then
        n.lookup.stage := L_ADDRESS;
        n.lookup.bind := candidate;
        n.binds[candidate].state := B_LOOKUP;
        n.binds[candidate].probe := false;
      else
        candidate := BINDS;
      end;
    end;
  end;

  -- compare a probe: link to an entry, or fetch if that leaves an entry free
  if now.probe.valid then
    h := now.probe.handle;
    if (exists x: Way do SampleHits(now.probe.sample[x], x, h) end) then
    elsif now.probe.prefetch then
      if !AnyEntryFor(h) & FreeEntries() >= 2 & !allocated
         & !(MARK_AT_TAKE & Overtaken(h, now.probe.epoch)) then
        Allocate(n, K_PREFETCH, h, now.probe.epoch, false, false, 0);
        allocated := true;
      end;
    elsif now.binds[now.probe.bind].state = B_QUEUED | now.binds[now.probe.bind].state = B_LOOKUP then
      b := now.probe.bind;
      joined := false;
      for e: Entry do
        if !joined & JoinChoice(e, b, h) then
          joined := true;
          if !now.binds[b].linked then
            Link(n, b, e);
          end;
        end;
      end;
      if !joined & FreeEntries() >= 2 & !allocated then
        Allocate(n, K_PROBE, h, now.binds[b].epoch, true, false, b);
        allocated := true;
      end;
    end;
  end;

  -- discard error fills and fills that no bind may read
  for e: Entry do
    if now.entries[e].state = E_RETURNED & !DiscardBlocked() then
      if now.entries[e].failed then
        if RELEASE_AT_RETIRE then
          Release(n, e, true);
        else
          if now.entries[e].waiting then
            n.binds[now.entries[e].waiter].state := B_EMPTY;
          end;
          FreeEntry(n, e, true);
          if now.entries[e].waiting then
            n.binds[now.entries[e].waiter].failed := false;
          end;
        end;
      elsif now.entries[e].marked & !now.entries[e].waiting then
        Release(n, e, false);
      elsif now.entries[e].kind = K_PREFETCH & !now.entries[e].waiting
            & (forall x: Way do Held(x) end) then
        Release(n, e, false);
      end;
    end;
  end;

  -- start an install: choose the victim and clear its valid bit at the first beat
  for e: Entry do
    if StartsInstall(e) then
      assert !Held(victim) "victim is held";
      n.entries[e].state := E_INSTALL;
      n.entries[e].way := victim;
      n.ways[victim].valid := false;
      n.ways[victim].writing := true;
      undefine n.ways[victim].data;
      MarkTorn(n, victim);
    end;
  end;

  -- finish an install: write the tag and set the valid bit in a cycle of their own
  finishing := false;
  for e: Entry do
    if now.entries[e].state = E_INSTALL & !FinishBlocked() & !slow then
      finishing := true;
      w := now.entries[e].way;
      n.ways[w].writing := false;
      if FINISH_CHECKS_MARK & now.entries[e].marked & !now.entries[e].waiting then
        undefine n.ways[w].data;
      else
        n.ways[w].valid := true;
        n.ways[w].written := true;
        n.ways[w].tag := now.entries[e].handle;
        n.ways[w].data := now.entries[e].fill;
        if now.entries[e].waiting then
          n.ways[w].holder[now.entries[e].waiter] := true;
          if !RELEASE_AT_RETIRE then
            n.binds[now.entries[e].waiter].state := B_HIT;
            n.binds[now.entries[e].waiter].way := w;
          end;
        end;
      end;
      Release(n, e, false);
    end;
  end;

  -- let a held invalidate take effect once it has marked and its older binds have read
  portTaken := finishing | now.lookup.stage = L_ADDRESS;
  removing := !portTaken & now.inv.state = I_HELD & !now.inv.marking
     & (forall x: BindId do
          x >= now.inv.before | now.binds[x].state = B_DONE
          | now.binds[x].handle != now.inv.handle
        end);
  if removing then
    for x: Way do
      if now.ways[x].valid & now.ways[x].tag = now.inv.handle then
        if Held(x) then
          error "invalidate removes a held copy";
        end;
        n.ways[x].valid := false;
        MarkTorn(n, x);
      end;
    end;
    n.inv.state := I_DONE;
    portTaken := true;
  end;

  -- drop a prefetch that the mark overtakes, else give the rest of the tag port to the prefetch probe, then the oldest
  -- bind probe
  undefine n.probe;
  n.probe.valid := false;
  if MARK_AT_TAKE & now.prefetchProbe.pending
     & Overtaken(now.prefetchProbe.handle, now.prefetchProbe.epoch) then
    undefine n.prefetchProbe;
    n.prefetchProbe.pending := false;
  elsif !portTaken & now.prefetchProbe.pending then
    SampleProbe(n, true, 0, now.prefetchProbe.handle);
    undefine n.prefetchProbe;
    n.prefetchProbe.pending := false;
    portTaken := true;
  end;
  if !portTaken then
    for x: BindId do
      if !portTaken & now.binds[x].state = B_QUEUED & now.binds[x].probe
         & x != candidate & !HeldByInvalidate(x, now.binds[x].handle) then
        SampleProbe(n, false, x, now.binds[x].handle);
        n.binds[x].probe := false;
        portTaken := true;
      end;
    end;
  end;
end;

-- The mark, one edge after the invalidate's acceptance

-- An entry taken at this edge is not live yet, so the mark misses it. Only release 1.5 marks it, in Allocate.
procedure Mark(var n: Block);
begin
  for e: Entry do
    if Live(now.entries[e].state) & now.entries[e].handle = now.inv.handle then
      n.entries[e].marked := true;
    end;
  end;
  n.inv.marking := false;
end;

-- Requests accepted at the clock edge, invalidate first, then bind, then prefetch

procedure AcceptInvalidate(var n: Block; h: Handle);
begin
  n.inv.state := I_HELD;
  n.inv.handle := h;
  n.inv.before := now.accepted;
  n.inv.marking := true;
  n.epoch[h] := 1;
end;

-- A bind held by an invalidate of its handle does not probe.
procedure AcceptBind(var n: Block; h: Handle);
var b: BindId;
begin
  b := now.accepted;
  n.binds[b].state := B_QUEUED;
  n.binds[b].handle := h;
  n.binds[b].epoch := n.epoch[h];
  n.binds[b].probe := !(n.inv.state = I_HELD & n.inv.handle = h);
  n.binds[b].linked := false;
  n.binds[b].failed := false;
  n.binds[b].torn := false;
  n.accepted := now.accepted + 1;
end;

procedure AcceptPrefetch(var n: Block; h: Handle);
begin
  n.prefetchesLeft := now.prefetchesLeft - 1;
  n.prefetchProbe.pending := true;
  n.prefetchProbe.handle := h;
  n.prefetchProbe.epoch := n.epoch[h];
end;

-- Unused environment choices take one value, to avoid duplicate successors.
function Choices(fillOn: boolean; fe: Entry; bad: boolean; version: Epoch;
                 take: boolean; victim: Way; slow: boolean): boolean;
begin
  return (!take | now.aligner.valid)
       & (!slow | now.installing)
       & (!fillOn | (now.entries[fe].state = E_FETCH
                     & version >= now.entries[fe].sentVersion
                     & version <= now.epoch[now.entries[fe].handle]))
       & VictimChoice(victim);
end;

-- The prefetch ready stays low while a prefetch waits for its probe.
function PrefetchReady(): boolean;
begin
  return now.prefetchesLeft > 0 & !now.prefetchProbe.pending
       & !(now.probe.valid & now.probe.prefetch)
       & now.accepted <= PREFETCH_BY_BIND;
end;

function InvalidateReady(): boolean;
begin
  return INVALIDATES > 0 & now.inv.state = I_FREE & now.accepted <= INVALIDATE_BY_BIND;
end;

-- A prefetch or invalidate that can no longer be presented is not left to send.
function RequestsLeft(): boolean;
begin
  return now.accepted < BINDS
       | (now.prefetchesLeft > 0 & now.accepted <= PREFETCH_BY_BIND)
       | InvalidateReady();
end;

procedure Cycle(fillOn: boolean; fe: Entry; bad: boolean; version: Epoch;
                take: boolean; victim: Way; slow: boolean);
var n: Block;
var idle: boolean;
begin
  n := now;
  undefine n.request;
  n.request.latched := false;
  idle := !now.request.latched & !fillOn & take = now.aligner.valid & !slow;
  if now.inv.marking then
    Mark(n);
  end;
  if now.request.latched & now.request.inv then
    AcceptInvalidate(n, now.request.invHandle);
  end;
  Clock(n, fillOn, fe, bad, version, take, victim, slow);
  if now.request.latched & now.request.bind then
    AcceptBind(n, now.request.bindHandle);
  end;
  if now.request.latched & now.request.prefetch then
    AcceptPrefetch(n, now.request.prefetchHandle);
  end;
  if idle & n = now & Pending() & !Fetching() then
    error "no progress: work is pending and nothing can move";
  end;
  now := n;
  now.startable := AnyStart();
  now.installing := Installing();
end;

procedure Present(inv: boolean; bind: boolean; prefetch: boolean);
begin
  now.request.latched := true;
  now.request.inv := inv;
  now.request.bind := bind;
  now.request.prefetch := prefetch;
end;

startstate "reset"
begin
  undefine now;
  for h: Handle do
    now.epoch[h] := 0;
  end;
  for b: BindId do
    now.binds[b].state := B_FREE;
  end;
  now.accepted := 0;
  now.prefetchesLeft := PREFETCHES;
  now.inv.state := I_FREE;
  now.inv.marking := false;
  for w: Way do
    now.ways[w].valid := false;
    now.ways[w].written := false;
    now.ways[w].writing := false;
    for b: BindId do
      now.ways[w].holder[b] := false;
    end;
  end;
  for e: Entry do
    now.entries[e].state := E_FREE;
  end;
  now.lookup.stage := L_IDLE;
  now.prefetchProbe.pending := false;
  now.probe.valid := false;
  now.aligner.valid := false;
  now.request.latched := false;
  now.startable := false;
  now.installing := false;
end;

-- Requests for the next edge, while any are left to send

rule "present nothing"
  !now.request.latched & RequestsLeft()
==>
begin
  Present(false, false, false);
end;

ruleset ih: Handle do
  rule "present invalidate"
    !now.request.latched & InvalidateReady()
  ==>
  begin
    Present(true, false, false);
    now.request.invHandle := ih;
  end;
end;

ruleset bh: Handle do
  rule "present bind"
    !now.request.latched & now.accepted < BINDS
  ==>
  begin
    Present(false, true, false);
    now.request.bindHandle := bh;
  end;
end;

ruleset ph: Handle do
  rule "present prefetch"
    !now.request.latched & PrefetchReady()
  ==>
  begin
    Present(false, false, true);
    now.request.prefetchHandle := ph;
  end;
end;

ruleset ih: Handle; bh: Handle do
  rule "present invalidate and bind"
    !now.request.latched & InvalidateReady()
    & now.accepted < BINDS
  ==>
  begin
    Present(true, true, false);
    now.request.invHandle := ih;
    now.request.bindHandle := bh;
  end;
end;

ruleset ih: Handle; ph: Handle do
  rule "present invalidate and prefetch"
    !now.request.latched & InvalidateReady()
    & PrefetchReady()
  ==>
  begin
    Present(true, false, true);
    now.request.invHandle := ih;
    now.request.prefetchHandle := ph;
  end;
end;

ruleset bh: Handle; ph: Handle do
  rule "present bind and prefetch"
    !now.request.latched & now.accepted < BINDS & PrefetchReady()
  ==>
  begin
    Present(false, true, true);
    now.request.bindHandle := bh;
    now.request.prefetchHandle := ph;
  end;
end;

ruleset ih: Handle; bh: Handle; ph: Handle do
  rule "present invalidate, bind and prefetch"
    !now.request.latched & InvalidateReady()
    & now.accepted < BINDS & PrefetchReady()
  ==>
  begin
    Present(true, true, true);
    now.request.invHandle := ih;
    now.request.bindHandle := bh;
    now.request.prefetchHandle := ph;
  end;
end;

-- One clock edge with the fabric and expander choices

ruleset take: boolean; victim: Way; slow: boolean do

  rule "clock"
    (now.request.latched | !RequestsLeft())
    & Choices(false, 0, false, 0, take, victim, slow)
  ==>
  begin
    Cycle(false, 0, false, 0, take, victim, slow);
  end;

  ruleset fe: Entry; bad: boolean; version: Epoch do
    rule "clock, fill returns"
      (now.request.latched | !RequestsLeft())
      & Choices(true, fe, bad, version, take, victim, slow)
    ==>
    begin
      Cycle(true, fe, bad, version, take, victim, slow);
    end;
  end;

end;

invariant "at most two binds hold ways"
  Holders(now) <= 2;

invariant "a waiting bind names a busy entry that waits for it"
  forall b: BindId do
    now.binds[b].state != B_WAIT
    | exists e: Entry do
        now.entries[e].state != E_FREE & now.entries[e].waiting & now.entries[e].waiter = b
      end
  end;

invariant "every link names a busy entry of the bind's handle"
  forall b: BindId do
    now.binds[b].state = B_FREE | now.binds[b].state = B_DONE | !now.binds[b].linked
    | (now.entries[now.binds[b].link].state != E_FREE
       & now.entries[now.binds[b].link].handle = now.binds[b].handle)
  end;

invariant "a bind younger than the invalidate never hits or joins a copy requested before it"
  forall b: BindId do
    (now.binds[b].state != B_WAIT
     | forall e: Entry do
         now.entries[e].state = E_FREE | !now.entries[e].waiting | now.entries[e].waiter != b
         | now.entries[e].epoch >= now.binds[b].epoch
       end)
    & (now.binds[b].state != B_HIT | isundefined(now.binds[b].way)
       | isundefined(now.ways[now.binds[b].way].data.epoch)
       | now.ways[now.binds[b].way].data.epoch >= now.binds[b].epoch)
  end;

-- Situations the run must reach

cover "both miss entries are busy"
  FreeEntries() = 0;

cover "a marked fill waits for a bind older than the invalidate"
  exists e: Entry do
    now.entries[e].state != E_FREE & now.entries[e].marked & now.entries[e].waiting
  end;

cover "a fill waits while every way is held"
  exists e: Entry do
    now.entries[e].state = E_RETURNED & forall w: Way do Held(w) end
  end;

-- Both ways held while a third bind's fill waits for one, the pressure of the hold-for-any-waiter trace. It needs
-- three binds and three handles.
cover "a third bind's probe fill waits while two other binds hold both ways"
  Holders(now) = 2 & (forall w: Way do Held(w) end)
  & exists e: Entry do
      now.entries[e].state = E_RETURNED & now.entries[e].kind = K_PROBE & !now.entries[e].failed
      & exists b: BindId do
          now.binds[b].state = B_QUEUED & now.binds[b].linked & now.binds[b].link = e
          & !exists w: Way do now.ways[w].holder[b] end
        end
    end;

cover "an error fill reaches its bind"
  now.aligner.valid & now.aligner.empty;

cover "a bind fails through the error fill of its probe"
  exists b: BindId do
    now.binds[b].state = B_QUEUED & now.binds[b].failed
  end;

cover "two binds hold ways"
  Holders(now) = 2;

cover "the next lookup overlaps the last pair"
  now.aligner.valid & now.aligner.pair = PAIRS-1 & now.lookup.stage != L_IDLE;

cover "an install waits for a lookup compare"
  now.lookup.stage = L_COMPARE
  & exists e: Entry do
      now.entries[e].state = E_INSTALL | Installable(e)
    end;

cover "a lookup compares while an install of its handle may finish"
  now.lookup.stage = L_COMPARE
  & exists e: Entry do
      now.entries[e].state = E_INSTALL & !now.entries[e].waiting
      & now.entries[e].handle = now.binds[now.lookup.bind].handle
    end;

cover "a bind looks up again after its entry retires"
  now.lookup.stage = L_ADDRESS
  & exists w: Way do now.ways[w].holder[now.lookup.bind] end;

cover "a prefetch waits for the tag port"
  now.prefetchProbe.pending & now.lookup.stage = L_ADDRESS;

cover "the mark overtakes a prefetch of its handle"
  (now.prefetchProbe.pending & Overtaken(now.prefetchProbe.handle, now.prefetchProbe.epoch))
  | (now.probe.valid & now.probe.prefetch & Overtaken(now.probe.handle, now.probe.epoch));

cover "an older bind reads its handle while the invalidate is held"
  now.aligner.valid & !now.aligner.empty & now.inv.state = I_HELD
  & now.binds[now.aligner.bind].handle = now.inv.handle;

cover "a younger bind reads a copy fetched after the invalidate"
  now.aligner.valid & !now.aligner.empty & now.inv.state = I_DONE
  & now.aligner.bind >= now.inv.before
  & now.binds[now.aligner.bind].handle = now.inv.handle;
