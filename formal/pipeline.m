-- Lookup pipeline of one slice, cycle by cycle

const
  WAYS: 2;
  LINES: 2;
  TENANTS: 2;
  ENTRIES: 2;
  MSHR_ENTRIES: 1;
  QUEUED_LIMIT: 1;
  TARGETS: 2;
  REPLAY_ENTRIES: 2;
  SKID_ENTRIES: 2;
  OUTSTANDING: 2;
  OLD: 3;
  DP_CREDITS: 2;
  MEM_CREDITS: 2;
  FILL_SLOTS: 1;
  EVICT_SLOTS: 1;

  -- Proposed changes; set one false to check the specification as written
  EVICT_BEFORE_FILL: true;
  FORWARD_ALLOCATED_WAY: true;
  FORWARD_ALLOCATED_VICTIM: true;

type
  Way: 0..WAYS-1;
  Line: 0..LINES-1;
  Tenant: 0..TENANTS-1;
  Entry: 0..ENTRIES-1;
  Slot: 0..REPLAY_ENTRIES-1;
  TargetIndex: 0..TARGETS-1;
  Value: 0..OLD;
  Seq: 0..OUTSTANDING-1;
  EntryOrNone: 0..ENTRIES;
  SlotOrNone: 0..REPLAY_ENTRIES;
  TenantOrNone: 0..TENANTS;

  Datum: record
    line: Line;
    age: Value;
  end;

  TagWay: record
    valid: boolean;
    dirty: boolean;
    line: Line;
  end;

  TagRow: array [Way] of TagWay;

  HeldWays: array [Way] of boolean;

  VictimRow: record
    owner: array [Way] of Tenant;
    plru: Way;
  end;

  Access: record
    line: Line;
    tenant: Tenant;
    write: boolean;
    value: Value;
    seq: Seq;
  end;

  OpKind: enum { NONE, TAG_WRITE, FILL_COMMAND, TARGET_COMMAND, EVICT_COMMAND, LOOKUP, REPLAY };

  Op: record
    kind: OpKind;
    access: Access;
    slot: Slot;
    entry: Entry;
    target: TargetIndex;
    last: boolean;
    tagRow: TagRow;
    victimRow: VictimRow;
    lineMatch: EntryOrNone;
    victimMatch: EntryOrNone;
    held: HeldWays;
  end;

  EntryState: enum { FREE, QUEUED, ISSUED, FILLED };

  Target: record
    write: boolean;
    value: Value;
    seq: Seq;
  end;

  PendingEntry: record
    state: EntryState;
    line: Line;
    tenant: Tenant;
    way: Way;
    victimHeld: boolean;
    victimLine: Line;
    evictPending: boolean;
    count: 0..TARGETS;
    targets: array [TargetIndex] of Target;
  end;

  EventKind: enum { BEHIND, WRITEBACK, FREE_EVENT, QUEUE, SET };

  ReplayEntry: record
    valid: boolean;
    access: Access;
    rank: Slot;
    event: EventKind;
    argument: 0..2;
    woken: boolean;
    inFlight: boolean;
  end;

  Events: record
    behind: SlotOrNone;
    writeback: EntryOrNone;
    freed: EntryOrNone;
    queue: TenantOrNone;
  end;

  Allocation: record
    entry: Entry;
    line: Line;
    way: Way;
    victimHeld: boolean;
    victimLine: Line;
  end;

  MemoryKind: enum { FILL_REQUEST, WRITEBACK_REQUEST };

  MemoryRequest: record
    kind: MemoryKind;
    line: Line;
    entry: Entry;
  end;

var
  -- ingress and pipeline registers
  skid: array [0..SKID_ENTRIES-1] of Access;
  skidCount: 0..SKID_ENTRIES;
  l1: Op;
  l2: Op;
  l3: Op;
  nextSeq: array [Line] of 0..OUTSTANDING;

  -- arrays and tables
  tags: TagRow;
  victims: VictimRow;
  table: array [Entry] of PendingEntry;
  replay: array [Slot] of ReplayEntry;

  -- L3 forwarding and event history, index 1 is the cycle before
  forwardTag: array [1..2] of TagRow;
  forwardVictim: array [1..2] of VictimRow;
  recent: array [1..2] of Allocation;
  history: array [1..2] of Events;

  -- queues and credits
  credits: 0..DP_CREDITS;
  owed: 0..DP_CREDITS;
  evictQueue: array [0..EVICT_SLOTS-1] of Entry;
  evictCount: 0..EVICT_SLOTS;
  fillQueue: array [0..FILL_SLOTS-1] of Entry;
  fillCount: 0..FILL_SLOTS;
  sequencerStep: 0..TARGETS;
  memCredits: 0..MEM_CREDITS;
  eastPort: array [0..1] of MemoryRequest;
  eastCount: 0..2;

  -- data partition and memory side
  dpData: array [Way] of Datum;
  fillBuffer: array [Entry] of Datum;
  writebackBuffer: array [Entry] of Datum;
  memoryQueue: array [0..MEM_CREDITS-1] of MemoryRequest;
  memoryCount: 0..MEM_CREDITS;
  memory: array [Line] of Value;
  fillCredits: 0..FILL_SLOTS;

-- sizes

function quota(t: Tenant): 0..WAYS;
begin
  if t = 0 then
    return 1;
  end;
  return WAYS;
end;

function isAccess(o: Op): boolean;
begin
  return o.kind = LOOKUP | o.kind = REPLAY;
end;

function requestsInSystem(): 0..16;
var n: 0..16;
begin
  n := skidCount;
  if isAccess(l1) then n := n + 1; end;
  if isAccess(l2) then n := n + 1; end;
  if isAccess(l3) then n := n + 1; end;
  for s: Slot do
    if replay[s].valid & !replay[s].inFlight then
      n := n + 1;
    end;
  end;
  for e: Entry do
    for k: TargetIndex do
      if !isundefined(table[e].targets[k].seq) then
        n := n + 1;
      end;
    end;
  end;
  return n;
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

function freeSlots(): 0..REPLAY_ENTRIES;
var n: 0..REPLAY_ENTRIES;
begin
  n := 0;
  for s: Slot do
    if !replay[s].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function usedSlots(): 0..REPLAY_ENTRIES;
begin
  return REPLAY_ENTRIES - freeSlots();
end;

function newInFlight(): 0..3;
var n: 0..3;
begin
  n := 0;
  if l1.kind = LOOKUP then n := n + 1; end;
  if l2.kind = LOOKUP then n := n + 1; end;
  if l3.kind = LOOKUP then n := n + 1; end;
  return n;
end;

-- grant eligibility of tenant t's queued entry
function grantEntry(t: Tenant): EntryOrNone;
begin
  if mshrsInUse() >= MSHR_ENTRIES | eastCount > 1 then
    return ENTRIES;
  end;
  for e: Entry do
    if table[e].state = QUEUED & table[e].tenant = t then
      if table[e].victimHeld then
        if memCredits >= 2 & evictCount < EVICT_SLOTS then
          return e;
        end;
      elsif memCredits >= 1 then
        return e;
      end;
    end;
  end;
  return ENTRIES;
end;

-- oldest fill request that memory may complete
function fillReady(): 0..MEM_CREDITS;
begin
  if fillCredits = 0 then
    return MEM_CREDITS;
  end;
  for i: 0..MEM_CREDITS-1 do
    if i < memoryCount then
      if memoryQueue[i].kind = FILL_REQUEST
         & !(exists j: 0..MEM_CREDITS-1 do j < i & memoryQueue[j].line = memoryQueue[i].line end) then
        return i;
      end;
    end;
  end;
  return MEM_CREDITS;
end;

function older(v: Value): Value;
begin
  if v < OLD then
    return v + 1;
  end;
  return OLD;
end;

-- event matching, the current cycle and the two before

function matches(kind: EventKind; argument: 0..2; ev: Events): boolean;
begin
  switch kind
  case BEHIND:
    return ev.behind = argument;
  case WRITEBACK:
    return ev.writeback = argument;
  case FREE_EVENT:
    return ev.freed = argument;
  case QUEUE:
    return ev.queue = argument;
  case SET:
    return ev.freed != ENTRIES;
  end;
  return false;
end;

-- victim choice on the forwarded rows

-- pseudo-LRU bit pointing away from way w
function away(w: Way): Way;
begin
  if WAYS = 1 then
    return 0;
  end;
  return 1 - w;
end;

function legal(w: Way; t: Tenant; row: TagRow; vrow: VictimRow; held: HeldWays): boolean;
var owned: 0..WAYS;
begin
  if held[w] then
    return false;
  end;
  owned := 0;
  for x: Way do
    if row[x].valid & vrow.owner[x] = t then
      owned := owned + 1;
    end;
  end;
  if owned >= quota(t) then
    return row[w].valid & vrow.owner[w] = t;
  end;
  return true;
end;

function chooseVictim(t: Tenant; row: TagRow; vrow: VictimRow; held: HeldWays): 0..WAYS;
begin
  for w: Way do
    if !row[w].valid & legal(w, t, row, vrow, held) then
      return w;
    end;
  end;
  if legal(vrow.plru, t, row, vrow, held) then
    return vrow.plru;
  end;
  if legal(away(vrow.plru), t, row, vrow, held) then
    return away(vrow.plru);
  end;
  return WAYS;
end;

-- age every copy of line l by one version, for a newly accepted write

procedure ageAccess(var a: Access; l: Line);
begin
  if a.line = l then
    a.value := older(a.value);
  end;
end;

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
    if !isundefined(fillBuffer[e].line) then
      if fillBuffer[e].line = l then
        fillBuffer[e].age := older(fillBuffer[e].age);
      end;
    end;
    if !isundefined(writebackBuffer[e].line) then
      if writebackBuffer[e].line = l then
        writebackBuffer[e].age := older(writebackBuffer[e].age);
      end;
    end;
    if table[e].state != FREE then
      if table[e].line = l then
        for k: TargetIndex do
          if !isundefined(table[e].targets[k].value) then
            table[e].targets[k].value := older(table[e].targets[k].value);
          end;
        end;
      end;
    end;
  end;
  for i: 0..SKID_ENTRIES-1 do
    if i < skidCount then
      ageAccess(skid[i], l);
    end;
  end;
  if isAccess(l1) then ageAccess(l1.access, l); end;
  if isAccess(l2) then ageAccess(l2.access, l); end;
  if isAccess(l3) then ageAccess(l3.access, l); end;
  for s: Slot do
    if replay[s].valid & !replay[s].inFlight then
      ageAccess(replay[s].access, l);
    end;
  end;
end;

-- renumber line l after the data partition takes its oldest command

procedure advanceAccess(var a: Access; l: Line);
begin
  if a.line = l then
    a.seq := a.seq - 1;
  end;
end;

procedure advanceLine(l: Line);
begin
  nextSeq[l] := nextSeq[l] - 1;
  for e: Entry do
    if table[e].state != FREE then
      if table[e].line = l then
        for k: TargetIndex do
          if !isundefined(table[e].targets[k].seq) then
            table[e].targets[k].seq := table[e].targets[k].seq - 1;
          end;
        end;
      end;
    end;
  end;
  for i: 0..SKID_ENTRIES-1 do
    if i < skidCount then
      advanceAccess(skid[i], l);
    end;
  end;
  if isAccess(l1) then advanceAccess(l1.access, l); end;
  if isAccess(l2) then advanceAccess(l2.access, l); end;
  for s: Slot do
    if replay[s].valid & !replay[s].inFlight then
      advanceAccess(replay[s].access, l);
    end;
  end;
end;

-- data partition, taking a command in north-port order

procedure dataPartition(kind: OpKind; a: Access; w: Way; e: Entry);
begin
  if kind = FILL_COMMAND then
    if isundefined(fillBuffer[e].line) then
      error "FILL command before the fill data";
    end;
    dpData[w] := fillBuffer[e];
    undefine fillBuffer[e];
  elsif kind = EVICT_COMMAND then
    if isundefined(dpData[w].line) then
      error "EVICT of a way that holds no data";
    end;
    if !isundefined(writebackBuffer[e].line) then
      error "second EVICT for one entry";
    end;
    writebackBuffer[e] := dpData[w];
  else
    assert a.seq = 0 "command out of acceptance order";
    if a.write then
      dpData[w].line := a.line;
      dpData[w].age := a.value;
    else
      if isundefined(dpData[w].line) then
        error "READ of a way that holds no data";
      end;
      assert dpData[w].line = a.line & dpData[w].age = a.value
        "read does not return the last write";
    end;
  end;
  owed := owed + 1;
end;

procedure clearOp(var o: Op);
begin
  undefine o;
  o.kind := NONE;
end;

startstate
begin
  undefine skid;
  skidCount := 0;
  clearOp(l1);
  clearOp(l2);
  clearOp(l3);
  for l: Line do
    nextSeq[l] := 0;
    memory[l] := 0;
  end;
  undefine tags;
  for w: Way do
    tags[w].valid := false;
  end;
  for w: Way do
    victims.owner[w] := 0;
  end;
  victims.plru := 0;
  undefine table;
  for e: Entry do
    table[e].state := FREE;
  end;
  undefine replay;
  for s: Slot do
    replay[s].valid := false;
  end;
  undefine forwardTag;
  undefine forwardVictim;
  undefine recent;
  for i: 1..2 do
    history[i].behind := REPLAY_ENTRIES;
    history[i].writeback := ENTRIES;
    history[i].freed := ENTRIES;
    history[i].queue := TENANTS;
  end;
  credits := DP_CREDITS;
  owed := 0;
  undefine evictQueue;
  evictCount := 0;
  undefine fillQueue;
  fillCount := 0;
  sequencerStep := 0;
  memCredits := MEM_CREDITS;
  undefine eastPort;
  eastCount := 0;
  undefine dpData;
  undefine fillBuffer;
  undefine writebackBuffer;
  undefine memoryQueue;
  memoryCount := 0;
  fillCredits := FILL_SLOTS;
end;

-- One rule is one core cycle. The crossbar, the credit return, the memory
-- side and the token buckets are its inputs. Every register reads the state
-- at the start of the cycle and is written at its end.

ruleset arrival: 0..LINES * TENANTS * 2; creditReturn: boolean; fillReturn: boolean; granted: TenantOrNone do
  rule "cycle"
    (arrival = LINES * TENANTS * 2 | (skidCount < SKID_ENTRIES & requestsInSystem() < OUTSTANDING))
    & (!creditReturn | owed > 0)
    & (!fillReturn | fillReady() != MEM_CREDITS)
    & (granted = TENANTS | grantEntry(granted) != ENTRIES)
  ==>
  var now: Events;
      grantedEntry: EntryOrNone;
      compare: Op;
      snapshot: Op;
      candidate: Op;
      candidateSlot: SlotOrNone;
      takeSequencer: boolean;
      takeEvict: boolean;
      takeSkid: boolean;
      tagRow: TagRow;
      victimRow: VictimRow;
      held: HeldWays;
      lineEntry: EntryOrNone;
      victimEntry: EntryOrNone;
      behindSlot: SlotOrNone;
      rank: 0..REPLAY_ENTRIES;
      way: 0..WAYS;
      e: EntryOrNone;
      s: SlotOrNone;
      k: 0..TARGETS;
      park: boolean;
      parkEvent: EventKind;
      parkArgument: 0..2;
      completed: boolean;
      tagWrite: boolean;
      tagUpdate: boolean;
      victimUpdate: boolean;
      allocation: boolean;
      allocated: Allocation;
      returnCredit: boolean;
      freedEntry: EntryOrNone;
      m: MemoryRequest;
      fi: 0..MEM_CREDITS;
      a: Access;
      line: Line;
  begin
    -- read the start-of-cycle state for L1 and L2

    -- L2 compares its line and set with every pending entry
    clearOp(compare);
    if isAccess(l2) then
      compare.lineMatch := ENTRIES;
      compare.victimMatch := ENTRIES;
      for w: Way do
        compare.held[w] := false;
      end;
      for x: Entry do
        if table[x].state != FREE then
          compare.held[table[x].way] := true;
          if table[x].line = l2.access.line then
            compare.lineMatch := x;
          end;
          if table[x].victimHeld then
            if table[x].victimLine = l2.access.line then
              compare.victimMatch := x;
            end;
          end;
        end;
      end;
    end;

    -- L1 reads the tag and victim rows
    clearOp(snapshot);
    snapshot.tagRow := tags;
    snapshot.victimRow := victims;

    -- arbiter candidate below the tag write
    clearOp(candidate);
    candidateSlot := REPLAY_ENTRIES;
    takeSequencer := false;
    takeEvict := false;
    takeSkid := false;
    if credits > 0 then
      if fillCount > 0 & !(EVICT_BEFORE_FILL & evictCount > 0) then
        takeSequencer := true;
        candidate.entry := fillQueue[0];
        if sequencerStep = 0 then
          candidate.kind := FILL_COMMAND;
        else
          candidate.kind := TARGET_COMMAND;
          candidate.target := sequencerStep - 1;
          candidate.last := sequencerStep = table[fillQueue[0]].count;
        end;
      elsif evictCount > 0 then
        takeEvict := true;
        candidate.kind := EVICT_COMMAND;
        candidate.entry := evictQueue[0];
      else
        rank := REPLAY_ENTRIES;
        for r: Slot do
          if replay[r].valid & replay[r].woken & !replay[r].inFlight then
            if rank = REPLAY_ENTRIES | replay[r].rank < rank then
              candidateSlot := r;
              rank := replay[r].rank;
            end;
          end;
        end;
        if candidateSlot != REPLAY_ENTRIES then
          candidate.kind := REPLAY;
          candidate.slot := candidateSlot;
        elsif skidCount > 0 & newInFlight() < freeSlots() then
          takeSkid := true;
          candidate.kind := LOOKUP;
        end;
      end;
    end;

    -- events raised outside L3
    now.behind := REPLAY_ENTRIES;
    now.writeback := ENTRIES;
    now.freed := ENTRIES;
    now.queue := TENANTS;
    if eastCount > 0 then
      if eastPort[0].kind = WRITEBACK_REQUEST then
        now.writeback := eastPort[0].entry;
      end;
    end;
    grantedEntry := ENTRIES;
    if granted != TENANTS then
      grantedEntry := grantEntry(granted);
      now.queue := granted;
    end;

    -- L3 lookup and woken replay
    undefine tagRow;
    undefine victimRow;
    for w: Way do
      held[w] := false;
    end;
    park := false;
    completed := false;
    tagWrite := false;
    tagUpdate := false;
    victimUpdate := false;
    allocation := false;
    returnCredit := false;
    freedEntry := ENTRIES;
    behindSlot := REPLAY_ENTRIES;
    undefine parkEvent;
    undefine parkArgument;
    undefine allocated;

    if isAccess(l3) then

      -- apply the last two row updates
      tagRow := l3.tagRow;
      victimRow := l3.victimRow;
      if !isundefined(forwardTag[2][0].valid) then
        tagRow := forwardTag[2];
      end;
      if !isundefined(forwardTag[1][0].valid) then
        tagRow := forwardTag[1];
      end;
      if !isundefined(forwardVictim[2].plru) then
        victimRow := forwardVictim[2];
      end;
      if !isundefined(forwardVictim[1].plru) then
        victimRow := forwardVictim[1];
      end;

      -- reread the entry of the L2 line compare, add recent allocations
      lineEntry := ENTRIES;
      if l3.lineMatch != ENTRIES then
        if table[l3.lineMatch].state != FREE then
          if table[l3.lineMatch].line = l3.access.line then
            lineEntry := l3.lineMatch;
          end;
        end;
      end;
      victimEntry := l3.victimMatch;
      held := l3.held;
      for i: 1..2 do
        if !isundefined(recent[i].line) then
          if recent[i].line = l3.access.line & table[recent[i].entry].state != FREE then
            lineEntry := recent[i].entry;
          end;
          if FORWARD_ALLOCATED_WAY then
            held[recent[i].way] := true;
          end;
          if FORWARD_ALLOCATED_VICTIM & recent[i].victimHeld then
            if recent[i].victimLine = l3.access.line & table[recent[i].entry].victimHeld then
              victimEntry := recent[i].entry;
            end;
          end;
        end;
      end;

      -- find the youngest older operation of the line in the replay queue
      rank := 0;
      for r: Slot do
        if replay[r].valid then
          if replay[r].access.line = l3.access.line
             & (l3.kind = LOOKUP | replay[r].rank < replay[l3.slot].rank) then
            if behindSlot = REPLAY_ENTRIES | replay[r].rank >= rank then
              behindSlot := r;
              rank := replay[r].rank;
            end;
          end;
        end;
      end;

      -- rule 1
      if behindSlot != REPLAY_ENTRIES then
        park := true;
        parkEvent := BEHIND;
        parkArgument := behindSlot;

      -- rule 2
      elsif victimEntry != ENTRIES then
        park := true;
        parkEvent := WRITEBACK;
        parkArgument := victimEntry;

      -- rules 3 and 4
      elsif lineEntry != ENTRIES then
        if table[lineEntry].state != FILLED & table[lineEntry].count < TARGETS then
          k := table[lineEntry].count;
          table[lineEntry].targets[k].write := l3.access.write;
          table[lineEntry].targets[k].value := l3.access.value;
          table[lineEntry].targets[k].seq := l3.access.seq;
          table[lineEntry].count := k + 1;
          if l3.access.write & !tagRow[table[lineEntry].way].dirty then
            tagRow[table[lineEntry].way].dirty := true;
            tagWrite := true;
            tagUpdate := true;
          end;
          completed := true;
          returnCredit := true;
        else
          park := true;
          parkEvent := FREE_EVENT;
          parkArgument := lineEntry;
        end;

      else
        way := WAYS;
        for w: Way do
          if tagRow[w].valid then
            if tagRow[w].line = l3.access.line then
              way := w;
            end;
          end;
        end;

        -- rule 5
        if way != WAYS then
          dataPartition(LOOKUP, l3.access, way, 0);
          advanceLine(l3.access.line);
          if l3.access.write & !tagRow[way].dirty then
            tagRow[way].dirty := true;
            tagWrite := true;
            tagUpdate := true;
          end;
          victimRow.plru := away(way);
          victimUpdate := true;
          completed := true;

        -- rule 6
        elsif queuedOf(l3.access.tenant) >= QUEUED_LIMIT then
          park := true;
          parkEvent := QUEUE;
          parkArgument := l3.access.tenant;

        else
          way := chooseVictim(l3.access.tenant, tagRow, victimRow, held);

          -- rule 7
          if way = WAYS then
            park := true;
            parkEvent := SET;
            parkArgument := 0;

          -- rule 8
          else
            e := ENTRIES;
            for x: Entry do
              if e = ENTRIES & table[x].state = FREE then
                e := x;
              end;
            end;
            assert e != ENTRIES "no free pending entry at allocation";
            assert !(exists x: Entry do table[x].state != FREE & table[x].way = way end)
              "allocation of a way that a pending entry holds";
            table[e].state := QUEUED;
            table[e].line := l3.access.line;
            table[e].tenant := l3.access.tenant;
            table[e].way := way;
            table[e].evictPending := false;
            if tagRow[way].valid & tagRow[way].dirty then
              table[e].victimHeld := true;
              table[e].victimLine := tagRow[way].line;
            else
              table[e].victimHeld := false;
            end;
            table[e].count := 1;
            table[e].targets[0].write := l3.access.write;
            table[e].targets[0].value := l3.access.value;
            table[e].targets[0].seq := l3.access.seq;
            allocated.entry := e;
            allocated.line := l3.access.line;
            allocated.way := way;
            allocated.victimHeld := table[e].victimHeld;
            if table[e].victimHeld then
              allocated.victimLine := table[e].victimLine;
            end;
            allocation := true;
            tagRow[way].valid := true;
            tagRow[way].dirty := l3.access.write;
            tagRow[way].line := l3.access.line;
            victimRow.owner[way] := l3.access.tenant;
            victimRow.plru := away(way);
            tagWrite := true;
            tagUpdate := true;
            victimUpdate := true;
            completed := true;
            returnCredit := true;
          end;
        end;
      end;

      if park then
        returnCredit := true;
      end;
    end;

    -- L3 fill, target and evict commands
    if l3.kind = FILL_COMMAND then
      assert !table[l3.entry].evictPending "FILL command ahead of the entry's EVICT";
      dataPartition(FILL_COMMAND, l3.access, table[l3.entry].way, l3.entry);
    elsif l3.kind = EVICT_COMMAND then
      dataPartition(EVICT_COMMAND, l3.access, table[l3.entry].way, l3.entry);
      table[l3.entry].evictPending := false;
    elsif l3.kind = TARGET_COMMAND then
      a.line := table[l3.entry].line;
      a.tenant := table[l3.entry].tenant;
      a.write := table[l3.entry].targets[l3.target].write;
      a.value := table[l3.entry].targets[l3.target].value;
      a.seq := table[l3.entry].targets[l3.target].seq;
      undefine table[l3.entry].targets[l3.target];
      dataPartition(LOOKUP, a, table[l3.entry].way, l3.entry);
      advanceLine(a.line);
      if l3.last then
        freedEntry := l3.entry;
        undefine table[l3.entry];
        table[l3.entry].state := FREE;
      end;
    end;

    -- replay queue at L3
    if isAccess(l3) then
      if park then
        if l3.kind = LOOKUP then
          s := REPLAY_ENTRIES;
          for r: Slot do
            if s = REPLAY_ENTRIES & !replay[r].valid then
              s := r;
            end;
          end;
          assert s != REPLAY_ENTRIES "replay queue overflow";
          replay[s].rank := usedSlots();
          replay[s].valid := true;
        else
          s := l3.slot;
        end;
        replay[s].access := l3.access;
        replay[s].event := parkEvent;
        replay[s].argument := parkArgument;
        replay[s].inFlight := false;
        replay[s].woken := matches(parkEvent, parkArgument, now)
                         | matches(parkEvent, parkArgument, history[1])
                         | matches(parkEvent, parkArgument, history[2]);
      else
        assert behindSlot = REPLAY_ENTRIES "a younger operation passed a parked one";
        if l3.kind = REPLAY then
          now.behind := l3.slot;
          rank := replay[l3.slot].rank;
          undefine replay[l3.slot];
          replay[l3.slot].valid := false;
          for r: Slot do
            if replay[r].valid then
              if replay[r].rank > rank then
                replay[r].rank := replay[r].rank - 1;
              end;
            end;
          end;
        end;
      end;
    end;
    now.freed := freedEntry;

    -- wake parked operations on this cycle's events
    for r: Slot do
      if replay[r].valid & !replay[r].woken & !replay[r].inFlight then
        if matches(replay[r].event, replay[r].argument, now) then
          replay[r].woken := true;
        end;
      end;
    end;

    -- grant
    if grantedEntry != ENTRIES then
      table[grantedEntry].state := ISSUED;
    end;

    -- east port sends one request
    if eastCount > 0 then
      m := eastPort[0];
      if m.kind = WRITEBACK_REQUEST then
        assert table[m.entry].victimHeld "writeback without a held victim";
        table[m.entry].victimHeld := false;
        undefine table[m.entry].victimLine;
      else
        assert !(exists x: Entry do table[x].state != FREE & table[x].victimHeld
                   & table[x].victimLine = m.line end)
          "fill request ahead of the line's writeback";
      end;
      memoryQueue[memoryCount] := m;
      memoryCount := memoryCount + 1;
      eastPort[0] := eastPort[1];
      undefine eastPort[1];
      eastCount := eastCount - 1;
    end;
    if grantedEntry != ENTRIES then
      e := grantedEntry;
      if table[e].victimHeld then
        memCredits := memCredits - 2;
        eastPort[eastCount].kind := WRITEBACK_REQUEST;
        eastPort[eastCount].line := table[e].victimLine;
        eastPort[eastCount].entry := e;
        eastCount := eastCount + 1;
        evictQueue[evictCount] := e;
        evictCount := evictCount + 1;
        table[e].evictPending := true;
      else
        memCredits := memCredits - 1;
      end;
      eastPort[eastCount].kind := FILL_REQUEST;
      eastPort[eastCount].line := table[e].line;
      eastPort[eastCount].entry := e;
      eastCount := eastCount + 1;
    end;

    -- memory side: writebacks whose data has arrived, then one fill
    fi := MEM_CREDITS;
    if fillReturn then
      fi := fillReady();
    end;
    for i: 0..MEM_CREDITS-1 do
      if i < memoryCount then
        if memoryQueue[i].kind = FILL_REQUEST & i = fi then
          m := memoryQueue[i];
          if !isundefined(fillBuffer[m.entry].line) then
            error "fill data for an entry that already holds some";
          end;
          fillBuffer[m.entry].line := m.line;
          fillBuffer[m.entry].age := memory[m.line];
          fillCredits := fillCredits - 1;
          if table[m.entry].state != ISSUED then
            error "fill return for an entry that is not waiting for a fill";
          end;
          table[m.entry].state := FILLED;
          fillQueue[fillCount] := m.entry;
          fillCount := fillCount + 1;
          undefine memoryQueue[i];
        elsif memoryQueue[i].kind = WRITEBACK_REQUEST then
          m := memoryQueue[i];
          if !isundefined(writebackBuffer[m.entry].line)
             & !(exists j: 0..MEM_CREDITS-1 do j < i & memoryQueue[j].line = m.line end) then
            assert writebackBuffer[m.entry].line = m.line "writeback data of another line";
            memory[m.line] := writebackBuffer[m.entry].age;
            undefine writebackBuffer[m.entry];
            undefine memoryQueue[i];
          end;
        end;
      end;
    end;
    k := 0;
    for i: 0..MEM_CREDITS-1 do
      if i < memoryCount then
        if !isundefined(memoryQueue[i].kind) then
          memoryQueue[k] := memoryQueue[i];
          k := k + 1;
        end;
      end;
    end;
    for i: 0..MEM_CREDITS-1 do
      if i >= k then
        undefine memoryQueue[i];
      end;
    end;
    memCredits := memCredits + (memoryCount - k);
    memoryCount := k;

    -- credits
    if returnCredit then
      credits := credits + 1;
    end;
    if creditReturn then
      owed := owed - 1;
      credits := credits + 1;
    end;

    -- L1 arbitration: the tag write wins, or the candidate takes a credit
    if tagWrite then
      clearOp(candidate);
      candidate.kind := TAG_WRITE;
      candidate.tagRow := tagRow;
    elsif candidate.kind != NONE then
      credits := credits - 1;
      if takeSequencer then
        if candidate.kind = FILL_COMMAND then
          sequencerStep := 1;
        elsif candidate.last then
          sequencerStep := 0;
          for j: 0..FILL_SLOTS-1 do
            if j + 1 < FILL_SLOTS then
              fillQueue[j] := fillQueue[j + 1];
            end;
          end;
          undefine fillQueue[fillCount - 1];
          fillCount := fillCount - 1;
          fillCredits := fillCredits + 1;
        else
          sequencerStep := sequencerStep + 1;
        end;
      elsif takeEvict then
        for j: 0..EVICT_SLOTS-1 do
          if j + 1 < EVICT_SLOTS then
            evictQueue[j] := evictQueue[j + 1];
          end;
        end;
        undefine evictQueue[evictCount - 1];
        evictCount := evictCount - 1;
      elsif candidate.kind = REPLAY then
        candidate.access := replay[candidateSlot].access;
        replay[candidateSlot].inFlight := true;
        undefine replay[candidateSlot].access.tenant;
        undefine replay[candidateSlot].access.write;
        undefine replay[candidateSlot].access.value;
        undefine replay[candidateSlot].access.seq;
        undefine replay[candidateSlot].event;
        undefine replay[candidateSlot].argument;
        replay[candidateSlot].woken := true;
      elsif takeSkid then
        candidate.access := skid[0];
        for j: 0..SKID_ENTRIES-1 do
          if j + 1 < SKID_ENTRIES then
            skid[j] := skid[j + 1];
          end;
        end;
        undefine skid[skidCount - 1];
        skidCount := skidCount - 1;
      end;
    end;

    -- tag write of L1 reaches the macro
    if l1.kind = TAG_WRITE then
      tags := l1.tagRow;
    end;
    if victimUpdate then
      victims := victimRow;
    end;

    -- forwarding and history registers
    forwardTag[2] := forwardTag[1];
    forwardVictim[2] := forwardVictim[1];
    recent[2] := recent[1];
    history[2] := history[1];
    undefine forwardTag[1];
    undefine forwardVictim[1];
    undefine recent[1];
    if tagUpdate then
      forwardTag[1] := tagRow;
    end;
    if victimUpdate then
      forwardVictim[1] := victimRow;
    end;
    if allocation then
      recent[1] := allocated;
    end;
    history[1] := now;

    -- clear state that no operation will read
    if !isAccess(l2) then
      undefine forwardTag[2];
      undefine forwardVictim[2];
      undefine recent[2];
      history[2].behind := REPLAY_ENTRIES;
      history[2].writeback := ENTRIES;
      history[2].freed := ENTRIES;
      history[2].queue := TENANTS;
      if !isAccess(l1) then
        undefine forwardTag[1];
        undefine forwardVictim[1];
        undefine recent[1];
        history[1].behind := REPLAY_ENTRIES;
        history[1].writeback := ENTRIES;
        history[1].freed := ENTRIES;
        history[1].queue := TENANTS;
      end;
    end;
    for w: Way do
      if !tags[w].valid then
        victims.owner[w] := 0;
      end;
    end;

    -- advance the pipeline
    l3 := l2;
    if isAccess(l3) then
      l3.lineMatch := compare.lineMatch;
      l3.victimMatch := compare.victimMatch;
      l3.held := compare.held;
    end;
    l2 := l1;
    if isAccess(l2) then
      l2.tagRow := snapshot.tagRow;
      l2.victimRow := snapshot.victimRow;
    elsif l2.kind = TAG_WRITE then
      undefine l2.tagRow;
    end;
    l1 := candidate;

    -- crossbar request into the skid buffer
    if arrival != LINES * TENANTS * 2 then
      line := arrival / (TENANTS * 2);
      a.line := line;
      a.tenant := (arrival / 2) % TENANTS;
      a.write := arrival % 2 = 1;
      if a.write then
        ageLine(line);
      end;
      a.value := 0;
      a.seq := nextSeq[line];
      nextSeq[line] := nextSeq[line] + 1;
      skid[skidCount] := a;
      skidCount := skidCount + 1;
    end;
  end;
end;

-- row as the array will hold it once the pending tag write lands

function currentRow(): TagRow;
begin
  if l1.kind = TAG_WRITE then
    return l1.tagRow;
  end;
  return tags;
end;

function lineInTwoWays(): boolean;
var row: TagRow;
begin
  row := currentRow();
  for a: Way do
    for b: Way do
      if a < b & row[a].valid & row[b].valid then
        if row[a].line = row[b].line then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function holdsLine(w: Way; l: Line): boolean;
var row: TagRow;
begin
  row := currentRow();
  if !row[w].valid then
    return false;
  end;
  return row[w].line = l;
end;

function canWake(r: Slot): boolean;
begin
  switch replay[r].event
  case BEHIND:
    return replay[replay[r].argument].valid & replay[r].argument != r;
  case WRITEBACK:
    return table[replay[r].argument].state != FREE & table[replay[r].argument].victimHeld;
  case FREE_EVENT:
    return table[replay[r].argument].state != FREE;
  case QUEUE:
    return queuedOf(replay[r].argument) > 0;
  case SET:
    return exists x: Entry do table[x].state != FREE end;
  end;
  return false;
end;

-- ownership

invariant "no line valid in two ways"
  lineInTwoWays() = false;

invariant "one pending entry per line"
  forall a: Entry do forall b: Entry do
    (a < b & table[a].state != FREE & table[b].state != FREE) -> table[a].line != table[b].line
  end end;

invariant "a pending line is valid in its way"
  forall x: Entry do
    table[x].state != FREE -> holdsLine(table[x].way, table[x].line)
  end;

-- replay

invariant "no operation waits with no event that can wake it"
  forall r: Slot do
    (replay[r].valid & !replay[r].woken & !replay[r].inFlight) -> canWake(r)
  end;

invariant "credits are conserved"
  credits + owed
    + (l1.kind != NONE & l1.kind != TAG_WRITE ? 1 : 0)
    + (l2.kind != NONE & l2.kind != TAG_WRITE ? 1 : 0)
    + (l3.kind != NONE & l3.kind != TAG_WRITE ? 1 : 0) = DP_CREDITS;

-- deadlock freedom

liveness "every accepted request gets its command"
  requestsInSystem() = 0;
