-- Miss protocol messages of one slice

const
  WAYS: 2;
  LINES: 2;
  TENANTS: 2;
  ENTRIES: 2;
  MSHR_ENTRIES: 1;
  QUEUED_LIMIT: 1;
  TARGETS: 2;
  OUTSTANDING: 3;
  OLD: 3;
  DP_CREDITS: 2;
  MEM_CREDITS: 2;
  FILL_CREDITS: 1;
  EVICT_SLOTS: 1;

  -- Set false to check the specification without the evict-before-fill change
  EVICT_BEFORE_FILL: true;

  -- Fill data that the data partition holds for one entry, 1 as written
  FILL_DATA_DEPTH: 2;

type
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Tenant: 0..TENANTS-1;
  Entry: 0..ENTRIES-1;
  -- Data are kept as the age of a version of a line: 0 is the last write
  -- accepted, and OLD stands for every version older than any request that
  -- is still outstanding can expect, so the state never grows with time.
  Value: 0..OLD;

  -- Position of a request among its line's requests whose command the data
  -- partition has not yet taken
  Seq: 0..OUTSTANDING-1;

  Datum: record
    line: Line;
    age: Value;
  end;
  TargetCount: 0..TARGETS;

  Request: record
    line: Line;
    tenant: Tenant;
    write: boolean;
    value: Value;
    seq: Seq;
  end;

  Target: record
    write: boolean;
    value: Value;
    seq: Seq;
  end;

  EntryState: enum { FREE, QUEUED, ISSUED, FILLED };

  PendingEntry: record
    state: EntryState;
    line: Line;
    tenant: Tenant;
    way: Way;
    victimHeld: boolean;
    victimLine: Line;
    evictPending: boolean;
    count: TargetCount;
    targets: array [0..TARGETS-1] of Target;
  end;

  TagWay: record
    valid: boolean;
    dirty: boolean;
    line: Line;
    owner: Tenant;
  end;

  CommandKind: enum { READ, WRITE, FILL, EVICT };

  -- line, value and seq are model fields, not command bits
  Command: record
    kind: CommandKind;
    way: Way;
    entry: Entry;
    line: Line;
    value: Value;
    seq: Seq;
  end;

  MemoryKind: enum { FILL_REQUEST, WRITEBACK };

  Outcome: enum { WAIT, MERGE, HIT, ALLOCATE };

  FillData: record
    count: 0..FILL_DATA_DEPTH;
    data: array [0..FILL_DATA_DEPTH-1] of Datum;
  end;

  MemoryRequest: record
    kind: MemoryKind;
    line: Line;
    entry: Entry;
  end;

var
  -- crossbar reference
  nextSeq: array [Line] of 0..OUTSTANDING;

  -- accepted requests not yet decided, in acceptance order
  requests: array [0..OUTSTANDING-1] of Request;
  requestCount: 0..OUTSTANDING;

  -- slice state
  tags: array [Way] of TagWay;
  plru: Way;
  table: array [Entry] of PendingEntry;
  dpCredits: 0..DP_CREDITS;
  memCredits: 0..MEM_CREDITS;
  eastPort: array [0..1] of MemoryRequest;
  eastCount: 0..2;
  evictQueue: array [0..EVICT_SLOTS-1] of Entry;
  evictCount: 0..EVICT_SLOTS;
  fillQueue: array [0..FILL_CREDITS-1] of Entry;
  fillCount: 0..FILL_CREDITS;
  sequencerStep: 0..TARGETS;

  -- north channel and data partition
  north: array [0..DP_CREDITS-1] of Command;
  northCount: 0..DP_CREDITS;
  dpData: array [Way] of Datum;
  fillBuffer: array [Entry] of FillData;
  writebackBuffer: array [Entry] of Datum;

  -- east channel and memory side
  memoryQueue: array [0..MEM_CREDITS-1] of MemoryRequest;
  memoryCount: 0..MEM_CREDITS;
  memory: array [Line] of Value;
  fillCredits: 0..FILL_CREDITS;
  fillChannel: array [0..FILL_CREDITS-1] of Entry;
  fillChannelCount: 0..FILL_CREDITS;

-- functions

function quota(t: Tenant): Way;
begin
  if t = 0 then
    return 1;
  end;
  return 2;
end;

function entryOfLine(l: Line): 0..ENTRIES;
begin
  for e: Entry do
    if table[e].state != FREE & table[e].line = l then
      return e;
    end;
  end;
  return ENTRIES;
end;

function dirtyVictimEntry(l: Line): 0..ENTRIES;
begin
  for e: Entry do
    if table[e].state != FREE & table[e].victimHeld & table[e].victimLine = l then
      return e;
    end;
  end;
  return ENTRIES;
end;

function wayOfLine(l: Line): 0..WAYS;
begin
  for w: Way do
    if tags[w].valid & tags[w].line = l then
      return w;
    end;
  end;
  return WAYS;
end;

function queuedOf(t: Tenant): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if table[e].state = QUEUED & table[e].tenant = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function mshrsInUse(): 0..ENTRIES;
var n: 0..ENTRIES;
begin
  n := 0;
  for e: Entry do
    if table[e].state = ISSUED | table[e].state = FILLED then
      n := n + 1;
    end;
  end;
  return n;
end;

function freeEntry(): 0..ENTRIES;
begin
  for e: Entry do
    if table[e].state = FREE then
      return e;
    end;
  end;
  return ENTRIES;
end;

function wayHeld(w: Way): boolean;
begin
  return exists e: Entry do table[e].state != FREE & table[e].way = w end;
end;

function ownedBy(t: Tenant): 0..WAYS;
var n: 0..WAYS;
begin
  n := 0;
  for w: Way do
    if tags[w].valid & tags[w].owner = t then
      n := n + 1;
    end;
  end;
  return n;
end;

function legalVictim(w: Way; t: Tenant): boolean;
begin
  if wayHeld(w) then
    return false;
  end;
  if ownedBy(t) >= quota(t) then
    return tags[w].valid & tags[w].owner = t;
  end;
  return true;
end;

-- invalid legal way first, lowest first, then the pseudo-LRU walk
function chooseVictim(t: Tenant): 0..WAYS;
begin
  for w: Way do
    if !tags[w].valid & legalVictim(w, t) then
      return w;
    end;
  end;
  if legalVictim(plru, t) then
    return plru;
  end;
  if legalVictim(1 - plru, t) then
    return 1 - plru;
  end;
  return WAYS;
end;

function outstanding(): 0..OUTSTANDING + ENTRIES * TARGETS + DP_CREDITS;
var n: 0..OUTSTANDING + ENTRIES * TARGETS + DP_CREDITS;
begin
  n := requestCount;
  for e: Entry do
    for k: 0..TARGETS-1 do
      if !isundefined(table[e].targets[k].seq) then
        n := n + 1;
      end;
    end;
  end;
  for j: 0..DP_CREDITS-1 do
    if j < northCount then
      if north[j].kind = READ | north[j].kind = WRITE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function olderSameLine(i: 0..OUTSTANDING-1): boolean;
begin
  return exists j: 0..OUTSTANDING-1 do j < i & requests[j].line = requests[i].line end;
end;

procedure dropRequest(i: 0..OUTSTANDING-1);
begin
  for j: 0..OUTSTANDING-1 do
    if j >= i & j + 1 < requestCount then
      requests[j] := requests[j + 1];
    end;
  end;
  undefine requests[requestCount - 1];
  requestCount := requestCount - 1;
end;

procedure sendNorth(c: Command);
begin
  assert dpCredits > 0 "command without a credit";
  dpCredits := dpCredits - 1;
  north[northCount] := c;
  northCount := northCount + 1;
end;

procedure touch(w: Way);
begin
  plru := 1 - w;
end;

procedure freeSlot(e: Entry);
begin
  undefine table[e];
  table[e].state := FREE;
end;

function older(v: Value): Value;
begin
  if v < OLD then
    return v + 1;
  end;
  return OLD;
end;

-- age every copy of line l by one version, for a newly accepted write
procedure ageLine(l: Line);
begin
  memory[l] := older(memory[l]);
  for w: Way do
    if !isundefined(dpData[w].line) then
      if dpData[w].line = l then
        dpData[w].age := older(dpData[w].age);
      end;
    end;
  end;
  for e: Entry do
    for j: 0..FILL_DATA_DEPTH-1 do
      if j < fillBuffer[e].count then
        if fillBuffer[e].data[j].line = l then
          fillBuffer[e].data[j].age := older(fillBuffer[e].data[j].age);
        end;
      end;
    end;
    if !isundefined(writebackBuffer[e].line) then
      if writebackBuffer[e].line = l then
        writebackBuffer[e].age := older(writebackBuffer[e].age);
      end;
    end;
    if table[e].state != FREE then
      if table[e].line = l then
        for k: 0..TARGETS-1 do
          if !isundefined(table[e].targets[k].value) then
            table[e].targets[k].value := older(table[e].targets[k].value);
          end;
        end;
      end;
    end;
  end;
  for j: 0..OUTSTANDING-1 do
    if j < requestCount then
      if requests[j].line = l then
        requests[j].value := older(requests[j].value);
      end;
    end;
  end;
  for j: 0..DP_CREDITS-1 do
    if j < northCount then
      if north[j].kind = READ | north[j].kind = WRITE then
        if north[j].line = l then
          north[j].value := older(north[j].value);
        end;
      end;
    end;
  end;
end;

-- renumber line l after the data partition takes its oldest command
procedure advanceLine(l: Line);
begin
  nextSeq[l] := nextSeq[l] - 1;
  for e: Entry do
    if table[e].state != FREE then
      if table[e].line = l then
        for k: 0..TARGETS-1 do
          if !isundefined(table[e].targets[k].seq) then
            table[e].targets[k].seq := table[e].targets[k].seq - 1;
          end;
        end;
      end;
    end;
  end;
  for j: 0..OUTSTANDING-1 do
    if j < requestCount then
      if requests[j].line = l then
        requests[j].seq := requests[j].seq - 1;
      end;
    end;
  end;
  for j: 0..DP_CREDITS-1 do
    if j > 0 & j < northCount then
      if north[j].kind = READ | north[j].kind = WRITE then
        if north[j].line = l then
          north[j].seq := north[j].seq - 1;
        end;
      end;
    end;
  end;
end;

startstate
begin
  undefine requests;
  undefine table;
  undefine eastPort;
  undefine evictQueue;
  undefine fillQueue;
  undefine north;
  undefine dpData;
  undefine fillBuffer;
  for e: Entry do
    fillBuffer[e].count := 0;
  end;
  undefine writebackBuffer;
  undefine memoryQueue;
  undefine fillChannel;
  undefine tags;
  for l: Line do
    nextSeq[l] := 0;
    memory[l] := 0;
  end;
  requestCount := 0;
  for w: Way do
    tags[w].valid := false;
  end;
  plru := 0;
  for e: Entry do
    table[e].state := FREE;
  end;
  dpCredits := DP_CREDITS;
  memCredits := MEM_CREDITS;
  eastCount := 0;
  evictCount := 0;
  fillCount := 0;
  sequencerStep := 0;
  northCount := 0;
  memoryCount := 0;
  fillCredits := FILL_CREDITS;
  fillChannelCount := 0;
end;

-- crossbar request

ruleset l: Line; t: Tenant; w: boolean do
  rule "accept request"
    outstanding() < OUTSTANDING & requestCount < OUTSTANDING
  ==>
  var r: Request;
  begin
    r.line := l;
    r.tenant := t;
    r.write := w;
    if w then
      ageLine(l);
    end;
    r.value := 0;
    r.seq := nextSeq[l];
    nextSeq[l] := nextSeq[l] + 1;
    requests[requestCount] := r;
    requestCount := requestCount + 1;
  end;
end;

-- lookup outcome, rules 2 to 8; rule 1 is the per-line order of the buffer

function outcome(i: 0..OUTSTANDING-1): Outcome;
var r: Request;
    e: 0..ENTRIES;
begin
  r := requests[i];
  if dirtyVictimEntry(r.line) != ENTRIES then
    return WAIT;
  end;
  e := entryOfLine(r.line);
  if e != ENTRIES then
    if table[e].state != FILLED & table[e].count < TARGETS then
      return MERGE;
    end;
    return WAIT;
  end;
  if wayOfLine(r.line) != WAYS then
    if dpCredits > 0 then
      return HIT;
    end;
    return WAIT;
  end;
  if queuedOf(r.tenant) >= QUEUED_LIMIT | chooseVictim(r.tenant) = WAYS then
    return WAIT;
  end;
  return ALLOCATE;
end;

ruleset i: 0..OUTSTANDING-1 do
  rule "lookup"
    i < requestCount & !olderSameLine(i) & outcome(i) != WAIT
  ==>
  var r: Request;
      e: 0..ENTRIES;
      w: 0..WAYS;
      c: Command;
      k: TargetCount;
  begin
    r := requests[i];
    switch outcome(i)
    case MERGE:
      e := entryOfLine(r.line);
      k := table[e].count;
      table[e].targets[k].write := r.write;
      table[e].targets[k].value := r.value;
      table[e].targets[k].seq := r.seq;
      table[e].count := k + 1;
      if r.write then
        tags[table[e].way].dirty := true;
      end;

    case HIT:
      w := wayOfLine(r.line);
      undefine c;
      if r.write then
        c.kind := WRITE;
        tags[w].dirty := true;
      else
        c.kind := READ;
      end;
      c.way := w;
      c.entry := 0;
      c.line := r.line;
      c.value := r.value;
      c.seq := r.seq;
      sendNorth(c);
      touch(w);

    case ALLOCATE:
      w := chooseVictim(r.tenant);
      e := freeEntry();
      assert e != ENTRIES "no free pending entry at allocation";
      table[e].state := QUEUED;
      table[e].line := r.line;
      table[e].tenant := r.tenant;
      table[e].way := w;
      table[e].evictPending := false;
      if tags[w].valid & tags[w].dirty then
        table[e].victimHeld := true;
        table[e].victimLine := tags[w].line;
      else
        table[e].victimHeld := false;
      end;
      table[e].count := 1;
      table[e].targets[0].write := r.write;
      table[e].targets[0].value := r.value;
      table[e].targets[0].seq := r.seq;
      tags[w].valid := true;
      tags[w].dirty := r.write;
      tags[w].line := r.line;
      tags[w].owner := r.tenant;
      touch(w);
    end;
    dropRequest(i);
  end;
end;

-- QoS grant; tokens are free to come or not, so any eligible entry may go

ruleset e: Entry do
  rule "grant"
    table[e].state = QUEUED
    & mshrsInUse() < MSHR_ENTRIES
    & eastCount = 0
    & memCredits >= (table[e].victimHeld ? 2 : 1)
    & (!table[e].victimHeld | evictCount < EVICT_SLOTS)
  ==>
  begin
    table[e].state := ISSUED;
    if table[e].victimHeld then
      memCredits := memCredits - 2;
      eastPort[0].kind := WRITEBACK;
      eastPort[0].line := table[e].victimLine;
      eastPort[0].entry := e;
      eastPort[1].kind := FILL_REQUEST;
      eastPort[1].line := table[e].line;
      eastPort[1].entry := e;
      eastCount := 2;
      evictQueue[evictCount] := e;
      evictCount := evictCount + 1;
      table[e].evictPending := true;
    else
      memCredits := memCredits - 1;
      eastPort[0].kind := FILL_REQUEST;
      eastPort[0].line := table[e].line;
      eastPort[0].entry := e;
      eastCount := 1;
    end;
  end;
end;

-- east port, one request at a time, writeback first

rule "send miss request"
  eastCount > 0
==>
var m: MemoryRequest;
begin
  m := eastPort[0];
  if m.kind = WRITEBACK then
    assert table[m.entry].victimHeld "writeback without a held victim";
    table[m.entry].victimHeld := false;
    undefine table[m.entry].victimLine;
  else
    assert dirtyVictimEntry(m.line) = ENTRIES "fill request ahead of the line's writeback";
  end;
  memoryQueue[memoryCount] := m;
  memoryCount := memoryCount + 1;
  eastPort[0] := eastPort[1];
  undefine eastPort[1];
  eastCount := eastCount - 1;
end;

-- evict queue

rule "evict command"
  evictCount > 0 & dpCredits > 0
  & (EVICT_BEFORE_FILL | fillCount = 0)
==>
var e: Entry;
    c: Command;
begin
  e := evictQueue[0];
  undefine c;
  c.kind := EVICT;
  c.way := table[e].way;
  c.entry := e;
  sendNorth(c);
  table[e].evictPending := false;
  for j: 0..EVICT_SLOTS-1 do
    if j + 1 < EVICT_SLOTS then
      evictQueue[j] := evictQueue[j + 1];
    end;
  end;
  undefine evictQueue[EVICT_SLOTS - 1];
  evictCount := evictCount - 1;
end;

-- fill return into the slice

rule "accept fill return"
  fillChannelCount > 0
==>
var e: Entry;
begin
  e := fillChannel[0];
  if table[e].state != ISSUED then
    error "fill return for an entry that is not waiting for a fill";
  end;
  table[e].state := FILLED;
  assert fillCount < FILL_CREDITS "fill queue overflow";
  fillQueue[fillCount] := e;
  fillCount := fillCount + 1;
  for j: 0..FILL_CREDITS-1 do
    if j + 1 < FILL_CREDITS then
      fillChannel[j] := fillChannel[j + 1];
    end;
  end;
  undefine fillChannel[FILL_CREDITS - 1];
  fillChannelCount := fillChannelCount - 1;
end;

-- fill sequencer: FILL, then the targets in order, then free

rule "fill sequencer"
  fillCount > 0 & dpCredits > 0
  & (!EVICT_BEFORE_FILL | evictCount = 0)
==>
var e: Entry;
    c: Command;
    t: Target;
begin
  e := fillQueue[0];
  undefine c;
  if sequencerStep = 0 then
    assert !table[e].evictPending "FILL command ahead of the entry's EVICT";
    c.kind := FILL;
    c.way := table[e].way;
    c.entry := e;
    sendNorth(c);
    sequencerStep := 1;
  else
    t := table[e].targets[sequencerStep - 1];
    if t.write then
      c.kind := WRITE;
    else
      c.kind := READ;
    end;
    c.way := table[e].way;
    c.entry := e;
    c.line := table[e].line;
    c.value := t.value;
    c.seq := t.seq;
    sendNorth(c);
    undefine table[e].targets[sequencerStep - 1];
    if sequencerStep = table[e].count then
      freeSlot(e);
      sequencerStep := 0;
      for j: 0..FILL_CREDITS-1 do
        if j + 1 < FILL_CREDITS then
          fillQueue[j] := fillQueue[j + 1];
        end;
      end;
      undefine fillQueue[FILL_CREDITS - 1];
      fillCount := fillCount - 1;
      fillCredits := fillCredits + 1;
    else
      sequencerStep := sequencerStep + 1;
    end;
  end;
end;

-- data partition: one command, in order, then its credit

rule "data partition"
  northCount > 0
==>
var c: Command;
begin
  c := north[0];
  switch c.kind
  case READ:
    if isundefined(dpData[c.way].line) then
      error "READ of a way that holds no data";
    end;
    assert dpData[c.way].line = c.line & dpData[c.way].age = c.value
      "read does not return the last write";
    assert c.seq = 0 "command out of acceptance order";
    advanceLine(c.line);
  case WRITE:
    dpData[c.way].line := c.line;
    dpData[c.way].age := c.value;
    assert c.seq = 0 "command out of acceptance order";
    advanceLine(c.line);
  case FILL:
    if fillBuffer[c.entry].count = 0 then
      error "FILL command before the fill data";
    end;
    dpData[c.way] := fillBuffer[c.entry].data[0];
    for j: 0..FILL_DATA_DEPTH-1 do
      if j + 1 < fillBuffer[c.entry].count then
        fillBuffer[c.entry].data[j] := fillBuffer[c.entry].data[j + 1];
      end;
    end;
    undefine fillBuffer[c.entry].data[fillBuffer[c.entry].count - 1];
    fillBuffer[c.entry].count := fillBuffer[c.entry].count - 1;
  case EVICT:
    if isundefined(dpData[c.way].line) then
      error "EVICT of a way that holds no data";
    end;
    if !isundefined(writebackBuffer[c.entry].line) then
      error "second EVICT for one entry";
    end;
    writebackBuffer[c.entry] := dpData[c.way];
  end;
  for j: 0..DP_CREDITS-1 do
    if j + 1 < DP_CREDITS then
      north[j] := north[j + 1];
    end;
  end;
  undefine north[DP_CREDITS - 1];
  northCount := northCount - 1;
  assert dpCredits < DP_CREDITS "credit above the initial count";
  dpCredits := dpCredits + 1;
end;

-- memory side: any request that is the oldest of its line

ruleset i: 0..MEM_CREDITS-1 do
  rule "memory completes"
    i < memoryCount
    & !(exists j: 0..MEM_CREDITS-1 do j < i & memoryQueue[j].line = memoryQueue[i].line end)
    & (memoryQueue[i].kind = WRITEBACK
         ? !isundefined(writebackBuffer[memoryQueue[i].entry].line)
         : fillCredits > 0)
  ==>
  var m: MemoryRequest;
  begin
    m := memoryQueue[i];
    if m.kind = WRITEBACK then
      assert writebackBuffer[m.entry].line = m.line "writeback data of another line";
      memory[m.line] := writebackBuffer[m.entry].age;
      undefine writebackBuffer[m.entry];
    else
      if fillBuffer[m.entry].count = FILL_DATA_DEPTH then
        error "fill data for an entry whose earlier fill data is still held";
      end;
      fillBuffer[m.entry].data[fillBuffer[m.entry].count].line := m.line;
      fillBuffer[m.entry].data[fillBuffer[m.entry].count].age := memory[m.line];
      fillBuffer[m.entry].count := fillBuffer[m.entry].count + 1;
      fillCredits := fillCredits - 1;
      fillChannel[fillChannelCount] := m.entry;
      fillChannelCount := fillChannelCount + 1;
    end;
    for j: 0..MEM_CREDITS-1 do
      if j >= i & j + 1 < MEM_CREDITS then
        memoryQueue[j] := memoryQueue[j + 1];
      end;
    end;
    undefine memoryQueue[MEM_CREDITS - 1];
    memoryCount := memoryCount - 1;
    assert memCredits < MEM_CREDITS "request credit above the initial count";
    memCredits := memCredits + 1;
  end;
end;

-- ownership

invariant "no line valid in two ways"
  forall a: Way do forall b: Way do
    (a < b & tags[a].valid & tags[b].valid) -> tags[a].line != tags[b].line
  end end;

invariant "one pending entry per line"
  forall a: Entry do forall b: Entry do
    (a < b & table[a].state != FREE & table[b].state != FREE) -> table[a].line != table[b].line
  end end;

invariant "a pending line is valid in its way"
  forall e: Entry do
    table[e].state != FREE -> (tags[table[e].way].valid & tags[table[e].way].line = table[e].line)
  end;

invariant "queued entries within the limit"
  forall t: Tenant do queuedOf(t) <= QUEUED_LIMIT end;

-- deadlock freedom: every accepted request can still get its command

liveness "every accepted request gets its command"
  requestCount = 0 & forall e: Entry do table[e].state = FREE end;
