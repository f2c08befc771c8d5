-- ==============================================================
-- compare_retire.m
-- Compare and retire pipelines of one SoC, cycle by cycle
-- ==============================================================

-- --------------------------------------------------------------
-- Sizes
-- --------------------------------------------------------------

const
  MASTERS     : 2;
  HOLD        : 2;      -- hold buffer entries and credits each way
  LOG_SIZE    : 2;      -- log region per master, in records
  BANKS       : 2;
  WRITES      : 2;      -- beats per master
  TABLE       : 2;      -- outstanding memory writes
  FIFO_DEPTH  : 2;      -- receive FIFO, in pairs
  DIFF_MAX    : 1;      -- cross-master order difference against the partner

  TOTAL       : MASTERS * WRITES;

  NONE_MASTER : MASTERS;
  NONE_ENTRY  : HOLD;

type
  Master      : 0..MASTERS - 1;
  MasterInput : 0..MASTERS;
  Entry       : 0..HOLD - 1;
  EntryLink   : 0..HOLD;
  Tag         : 0..WRITES - 1;
  Count       : 0..WRITES;
  Slot        : 0..LOG_SIZE - 1;
  Bank        : 0..BANKS - 1;
  TableIndex  : 0..TABLE - 1;
  Credits     : 0..HOLD;
  FifoSlot    : 0..FIFO_DEPTH - 1;
  Position    : 0..TOTAL;
  Step        : 0..TOTAL - 1;
  Script      : array [Step] of Master;

  HoldEntry : record
    master : Master;
    tag    : Tag;
    next   : EntryLink;
  end;

  CompareStage : record
    valid      : boolean;
    master     : Master;
    entry      : Entry;
    partnerTag : Tag;
    localTag   : Tag;
  end;

  ReleaseStage : record
    valid    : boolean;
    master   : Master;
    tag      : Tag;
    localTag : Tag;
    row      : TableIndex;
  end;

  TableEntry : record
    valid  : boolean;
    master : Master;
    tag    : Tag;
    sent   : boolean;
  end;

  Arrival : record
    master : Master;
    tag    : Tag;
  end;

  BankUse : enum { IDLE, CAPTURE_WRITE, COMPARE_READ, RELEASE_READ };

var
  -- capture
  localScript : Script;
  offered     : Position;
  holding     : MasterInput;
  captureGap  : boolean;
  captured    : array [Master] of Count;
  logTag      : array [Master] of array [Slot] of Tag;
  credits     : Credits;

  -- receive FIFO and hold buffer
  fifoCount   : 0..FIFO_DEPTH;
  fifo        : array [FifoSlot] of Arrival;
  hold        : array [Entry] of HoldEntry;
  freeHead    : EntryLink;
  listHead    : array [Master] of EntryLink;
  listTail    : array [Master] of EntryLink;

  -- compare, stages O (OR-bus), S (syndrome), K (correct and compare)
  compareNext : array [Master] of Count;
  matched     : array [Master] of Count;
  compareTurn : Master;
  stageO      : CompareStage;
  stageS      : CompareStage;
  stageK      : CompareStage;
  grantsOwed  : Credits;

  -- release, stages R1 (OR-bus), R2 (syndrome), R3 (correct), AXI register
  confirmed   : array [Master] of Count;
  released    : array [Master] of Count;
  releaseTurn : Master;
  stageR1     : ReleaseStage;
  stageR2     : ReleaseStage;
  stageR3     : ReleaseStage;
  stageAxi    : ReleaseStage;
  table       : array [TableIndex] of TableEntry;
  memorySent  : array [Master] of Count;
  memoryDone  : array [Master] of Count;
  westDone    : array [Master] of Count;

  -- partner
  partnerScript  : Script;
  partnerNext    : Position;
  partnerSent    : array [Master] of Count;
  partnerCredits : Credits;

  studied     : boolean;
  parked      : boolean;      -- toggles once done, so the end state is not a stutter

-- --------------------------------------------------------------
-- Helpers
-- --------------------------------------------------------------

-- Master 0 writes single beats, the others bursts of two
function LastBeat(m : Master; t : Tag) : boolean;
begin
  return m = 0 | t % 2 = 1 | t = WRITES - 1;
end;

function BurstOf(m : Master; t : Tag) : Count;
begin
  if m = 0 then return t; end;
  return t / 2;
end;

function Bursts(m : Master) : Count;
begin
  return BurstOf(m, WRITES - 1) + 1;
end;

function SlotOf(t : Tag) : Slot;
begin
  return t % LOG_SIZE;
end;

-- Each master's stripe starts at bank (master mod BANKS)
function BankOf(m : Master; t : Tag) : Bank;
begin
  return (m + SlotOf(t)) % BANKS;
end;

function TableFree() : boolean;
begin
  return exists i : TableIndex do !table[i].valid end;
end;

function FirstFreeTable() : TableIndex;
var found : TableIndex;
begin
  found := 0;
  for i : TableIndex do
    if !table[TABLE - 1 - i].valid then found := TABLE - 1 - i; end;
  end;
  return found;
end;

function CompareReady(m : Master) : boolean;
begin
  return listHead[m] != NONE_ENTRY & compareNext[m] < captured[m];
end;

function ReleaseReady(m : Master) : boolean;
begin
  return released[m] < matched[m] & released[m] < confirmed[m];
end;

-- Times an entry appears on the free list, the master lists and the
-- compare stages
function Owners(e : Entry) : 0..3 * HOLD + 3;
var total : 0..3 * HOLD + 3;
var at    : EntryLink;
begin
  total := 0;
  at := freeHead;
  for step : Entry do
    if at != NONE_ENTRY then
      if at = e then total := total + 1; end;
      at := hold[at].next;
    end;
  end;
  for m : Master do
    at := listHead[m];
    for step : Entry do
      if at != NONE_ENTRY then
        if at = e then total := total + 1; end;
        at := hold[at].next;
      end;
    end;
  end;
  if stageO.valid & stageO.entry = e then total := total + 1; end;
  if stageS.valid & stageS.entry = e then total := total + 1; end;
  if stageK.valid & stageK.entry = e then total := total + 1; end;
  return total;
end;

function ListsOrdered() : boolean;
var at       : EntryLink;
var expected : 0..WRITES + HOLD;
var ok       : boolean;
begin
  ok := true;
  for m : Master do
    at := listHead[m];
    expected := compareNext[m];
    for step : Entry do
      if at != NONE_ENTRY then
        ok := ok & hold[at].master = m & hold[at].tag = expected;
        if hold[at].next = NONE_ENTRY then ok := ok & listTail[m] = at; end;
        expected := expected + 1;
        at := hold[at].next;
      end;
    end;
    ok := ok & (listHead[m] = NONE_ENTRY) = (listTail[m] = NONE_ENTRY);
  end;
  return ok;
end;

function EntriesListed() : 0..HOLD;
var total : 0..HOLD;
var at    : EntryLink;
begin
  total := 0;
  for m : Master do
    at := listHead[m];
    for step : Entry do
      if at != NONE_ENTRY then
        total := total + 1;
        at := hold[at].next;
      end;
    end;
  end;
  return total;
end;

function StageHolds(s : ReleaseStage; i : TableIndex) : 0..1;
begin
  if s.valid & s.row = i then return 1; end;
  return 0;
end;

function TableOwners(i : TableIndex) : 0..5;
var total : 0..5;
begin
  total := StageHolds(stageR1, i) + StageHolds(stageR2, i)
         + StageHolds(stageR3, i) + StageHolds(stageAxi, i);
  if table[i].valid & table[i].sent then total := total + 1; end;
  return total;
end;

function ScriptValid(s : Script) : boolean;
var seen : array [Master] of Position;
begin
  for m : Master do seen[m] := 0; end;
  for i : Step do seen[s[i]] := seen[s[i]] + 1; end;
  return forall m : Master do seen[m] = WRITES end;
end;

function ScriptIndex(s : Script; m : Master; t : Tag) : Step;
var seen  : Count;
var found : Step;
begin
  seen := 0;
  found := 0;
  for i : Step do
    if s[i] = m then
      if seen = t then found := i; end;
      seen := seen + 1;
    end;
  end;
  return found;
end;

-- Largest number of writes that one SoC captures before a given write
-- and the other SoC captures after it
function OneWay(s : Script; other : Script) : Position;
var worst : Position;
var ahead : Position;
var tagOf : array [Step] of Tag;
var seen  : array [Master] of Count;
begin
  worst := 0;
  for m : Master do seen[m] := 0; end;
  for i : Step do
    tagOf[i] := seen[s[i]];
    seen[s[i]] := seen[s[i]] + 1;
  end;
  for i : Step do
    ahead := 0;
    for j : Step do
      if j < i then
        if ScriptIndex(other, s[j], tagOf[j]) > ScriptIndex(other, s[i], tagOf[i]) then
          ahead := ahead + 1;
        end;
      end;
    end;
    if ahead > worst then worst := ahead; end;
  end;
  return worst;
end;

function Done() : boolean;
begin
  return forall m : Master do
           westDone[m] = Bursts(m) & memoryDone[m] = WRITES
           & partnerSent[m] = WRITES & matched[m] = WRITES
         end
         & credits = HOLD & partnerCredits = HOLD & holding = NONE_MASTER;
end;

procedure ClearCompare(var s : CompareStage);
begin
  undefine s;
  s.valid := false;
end;

procedure ClearRelease(var s : ReleaseStage);
begin
  undefine s;
  s.valid := false;
end;

-- --------------------------------------------------------------
-- Reset state, link up and every credit granted
-- --------------------------------------------------------------

ruleset localOrder : 0..(1 << TOTAL) - 1; partnerOrder : 0..(1 << TOTAL) - 1 do
startstate "reset"
begin
  for i : Step do
    localScript[i] := (localOrder >> i) & 1;
    partnerScript[i] := (partnerOrder >> i) & 1;
  end;
  studied := false;
  if ScriptValid(localScript) & ScriptValid(partnerScript) then
    studied := OneWay(localScript, partnerScript) <= DIFF_MAX
             & OneWay(partnerScript, localScript) <= DIFF_MAX;
  end;
  offered := 0;
  partnerNext := 0;

  undefine logTag;
  undefine hold;
  undefine fifo;
  undefine table;

  holding := NONE_MASTER;
  captureGap := false;
  credits := HOLD;
  fifoCount := 0;
  freeHead := 0;
  for e : Entry do
    if e + 1 < HOLD then hold[e].next := e + 1; else hold[e].next := NONE_ENTRY; end;
  end;
  for m : Master do
    captured[m] := 0;
    listHead[m] := NONE_ENTRY;
    listTail[m] := NONE_ENTRY;
    compareNext[m] := 0;
    matched[m] := 0;
    confirmed[m] := 0;
    released[m] := 0;
    memorySent[m] := 0;
    memoryDone[m] := 0;
    westDone[m] := 0;
    partnerSent[m] := 0;
  end;
  compareTurn := 0;
  releaseTurn := 0;
  ClearCompare(stageO);
  ClearCompare(stageS);
  ClearCompare(stageK);
  ClearRelease(stageR1);
  ClearRelease(stageR2);
  ClearRelease(stageR3);
  ClearRelease(stageAxi);
  for i : TableIndex do table[i].valid := false; end;
  grantsOwed := 0;
  partnerCredits := HOLD;
  parked := false;
end;
end;

assume "scripts within the studied set"
  studied;

-- --------------------------------------------------------------
-- One core clock cycle
-- --------------------------------------------------------------

-- The inputs are the next beat of the local script on the west port, the
-- next partner record reaching the receive FIFO, a confirmation with its
-- credit from the partner, a memory B response for an ID, a returned credit
-- reaching the partner, and the east AXI ready. The partner confirms only
-- records that it has captured itself.
ruleset beat : boolean; arrival : boolean; confirm : MasterInput;
        response : MasterInput; grantArrives : boolean; ready : boolean do
rule "cycle"
  (!beat | (holding = NONE_MASTER & offered < TOTAL))
  & (!arrival | (partnerCredits > 0 & partnerNext < TOTAL & fifoCount < FIFO_DEPTH))
  & (confirm = NONE_MASTER
     | (confirmed[confirm] < captured[confirm]
        & confirmed[confirm] < partnerSent[confirm] & credits < HOLD))
  & (response = NONE_MASTER
     | exists i : TableIndex do
         table[i].valid & table[i].sent & table[i].master = response
       end)
  & (!grantArrives | grantsOwed > 0)
  & (!ready | stageAxi.valid)
  & !Done()
==>
var bankUse     : array [Bank] of BankUse;
var holdWritten : boolean;
var m           : Master;
var t           : Tag;
var e           : Entry;
var pick        : MasterInput;
var loadR1      : boolean;
var loadR2      : boolean;
var loadR3      : boolean;
var loadAxi     : boolean;
var newR1       : ReleaseStage;
var newO        : CompareStage;
var writeMaster : MasterInput;
var writeTag    : Tag;
var oldest      : TableIndex;
var found       : boolean;
begin
  for b : Bank do bankUse[b] := IDLE; end;
  ClearRelease(newR1);
  ClearCompare(newO);

  -- Capture write, at most every second cycle
  writeMaster := NONE_MASTER;
  if holding != NONE_MASTER & !captureGap & credits > 0
     & captured[holding] - released[holding] < LOG_SIZE then
    writeMaster := holding;
    writeTag := captured[holding];
    bankUse[BankOf(writeMaster, writeTag)] := CAPTURE_WRITE;
    captureGap := true;
  else
    captureGap := false;
  end;

  -- Hold buffer write of the FIFO head
  holdWritten := fifoCount > 0;
  if holdWritten then
    if freeHead = NONE_ENTRY then
      error "record reached the hold buffer with no free entry";
    end;
    e := freeHead;
    m := fifo[0].master;
    freeHead := hold[e].next;
    hold[e].master := m;
    hold[e].tag := fifo[0].tag;
    hold[e].next := NONE_ENTRY;
    if listTail[m] = NONE_ENTRY then
      listHead[m] := e;
    else
      hold[listTail[m]].next := e;
    end;
    listTail[m] := e;
    for i : FifoSlot do
      if i + 1 < fifoCount then fifo[i] := fifo[i + 1]; end;
    end;
    undefine fifo[fifoCount - 1];
    fifoCount := fifoCount - 1;
  end;

  -- Compare request, in the cycles without a hold buffer write
  cover "compare held off by a hold buffer write"
    holdWritten & exists k : Master do CompareReady(k) end;
  if !holdWritten then
    pick := NONE_MASTER;
    for k : Master do
      if pick = NONE_MASTER & CompareReady((compareTurn + k) % MASTERS) then
        pick := (compareTurn + k) % MASTERS;
      end;
    end;
    if pick != NONE_MASTER then
      m := pick;
      t := compareNext[m];
      cover "compare request retried behind a capture write"
        bankUse[BankOf(m, t)] = CAPTURE_WRITE;
      if bankUse[BankOf(m, t)] = IDLE then
        bankUse[BankOf(m, t)] := COMPARE_READ;
        e := listHead[m];
        newO.valid := true;
        newO.master := m;
        newO.entry := e;
        newO.partnerTag := hold[e].tag;
        newO.localTag := logTag[m][SlotOf(t)];
        listHead[m] := hold[e].next;
        if listHead[m] = NONE_ENTRY then listTail[m] := NONE_ENTRY; end;
        hold[e].next := NONE_ENTRY;
        compareNext[m] := compareNext[m] + 1;
        compareTurn := (m + 1) % MASTERS;
      end;
    end;
  end;

  -- Release pipeline movement
  loadAxi := !stageAxi.valid | ready;
  loadR3 := loadAxi | !stageR3.valid;
  loadR2 := loadR3 | !stageR2.valid;
  loadR1 := loadR2 | !stageR1.valid;

  -- Release request, lowest bank priority
  cover "release waits for a free table entry"
    loadR1 & !TableFree() & exists k : Master do ReleaseReady(k) end;
  if loadR1 & TableFree() then
    pick := NONE_MASTER;
    for k : Master do
      if pick = NONE_MASTER & ReleaseReady((releaseTurn + k) % MASTERS) then
        pick := (releaseTurn + k) % MASTERS;
      end;
    end;
    if pick != NONE_MASTER then
      m := pick;
      t := released[m];
      cover "release request retried behind a capture write"
        bankUse[BankOf(m, t)] = CAPTURE_WRITE;
      cover "release request retried behind a compare read"
        bankUse[BankOf(m, t)] = COMPARE_READ;
      if bankUse[BankOf(m, t)] = IDLE then
        bankUse[BankOf(m, t)] := RELEASE_READ;
        newR1.valid := true;
        newR1.master := m;
        newR1.tag := t;
        newR1.localTag := logTag[m][SlotOf(t)];
        newR1.row := FirstFreeTable();
        table[newR1.row].valid := true;
        table[newR1.row].master := m;
        table[newR1.row].tag := t;
        table[newR1.row].sent := false;
        -- The slot is freed only once its read has won the bank
        undefine logTag[m][SlotOf(t)];
        released[m] := released[m] + 1;
        releaseTurn := (m + 1) % MASTERS;
      end;
    end;
  end;

  -- East AXI write
  cover "east write held by AXI ready"
    stageAxi.valid & !ready & stageR3.valid;
  if stageAxi.valid & ready then
    m := stageAxi.master;
    if stageAxi.tag != memorySent[m] then
      error "memory write out of tag order for its ID";
    end;
    if stageAxi.localTag != stageAxi.tag then
      error "release sent another record's data";
    end;
    table[stageAxi.row].sent := true;
    memorySent[m] := memorySent[m] + 1;
  end;
  if loadAxi then stageAxi := stageR3; end;
  if loadR3 then stageR3 := stageR2; end;
  if loadR2 then stageR2 := stageR1; end;
  if loadR1 then stageR1 := newR1; end;

  -- Correct and compare
  if stageK.valid then
    m := stageK.master;
    e := stageK.entry;
    if stageK.partnerTag != matched[m] then
      error "compare took a partner record out of tag order";
    end;
    if stageK.localTag != stageK.partnerTag then
      error "compare read another local record";
    end;
    matched[m] := matched[m] + 1;
    undefine hold[e];
    hold[e].next := freeHead;
    freeHead := e;
    if grantsOwed = HOLD then
      error "credit owed beyond the hold buffer size";
    end;
    grantsOwed := grantsOwed + 1;
  end;
  stageK := stageS;
  stageS := stageO;
  stageO := newO;

  -- Memory B response, oldest first for its ID
  if response != NONE_MASTER then
    found := false;
    for i : TableIndex do
      if table[i].valid & table[i].sent & table[i].master = response then
        if !found | table[i].tag < table[oldest].tag then
          oldest := i;
          found := true;
        end;
      end;
    end;
    t := table[oldest].tag;
    if t != memoryDone[response] then
      error "memory B out of order for its ID";
    end;
    memoryDone[response] := memoryDone[response] + 1;
    if LastBeat(response, t) then
      if BurstOf(response, t) != westDone[response] then
        error "west B out of order for its ID";
      end;
      westDone[response] := westDone[response] + 1;
      cover "west B after the last beat of a two-beat burst"
        response != 0 & t % 2 = 1;
    end;
    undefine table[oldest];
    table[oldest].valid := false;
  end;

  -- Log write completes at the clock edge
  if writeMaster != NONE_MASTER then
    logTag[writeMaster][SlotOf(writeTag)] := writeTag;
    captured[writeMaster] := captured[writeMaster] + 1;
    credits := credits - 1;
    holding := NONE_MASTER;
  end;

  -- Inputs
  if beat then
    holding := localScript[offered];
    offered := offered + 1;
  end;
  if arrival then
    m := partnerScript[partnerNext];
    fifo[fifoCount].master := m;
    fifo[fifoCount].tag := partnerSent[m];
    fifoCount := fifoCount + 1;
    partnerSent[m] := partnerSent[m] + 1;
    partnerNext := partnerNext + 1;
    partnerCredits := partnerCredits - 1;
  end;
  if confirm != NONE_MASTER then
    confirmed[confirm] := confirmed[confirm] + 1;
    credits := credits + 1;
  end;
  if grantArrives then
    grantsOwed := grantsOwed - 1;
    partnerCredits := partnerCredits + 1;
  end;
end;
end;

rule "finished"
  Done()
==>
begin
  parked := !parked;
end;

-- --------------------------------------------------------------
-- Properties
-- --------------------------------------------------------------

invariant "every hold entry has exactly one owner"
  forall e : Entry do Owners(e) = 1 end;

invariant "hold lists in tag order"
  ListsOrdered();

-- Credits held by the partner, records in the FIFO, entries in use and
-- credits owed always add up to the hold buffer size
invariant "hold credits conserved"
  partnerCredits + fifoCount + EntriesListed()
  + (stageO.valid ? 1 : 0) + (stageS.valid ? 1 : 0) + (stageK.valid ? 1 : 0)
  + grantsOwed = HOLD;

invariant "every table entry has exactly one owner"
  forall i : TableIndex do
    table[i].valid -> TableOwners(i) = 1
  end
  & forall i : TableIndex do
    !table[i].valid -> TableOwners(i) = 0
  end;

invariant "counts in order"
  forall m : Master do
    released[m] <= matched[m] & released[m] <= confirmed[m]
    & matched[m] <= compareNext[m] & compareNext[m] <= captured[m]
    & memoryDone[m] <= memorySent[m] & memorySent[m] <= released[m]
    & captured[m] - released[m] <= LOG_SIZE
  end;

cover "hold buffer full"
  freeHead = NONE_ENTRY;

cover "both masters waiting in the hold buffer"
  listHead[0] != NONE_ENTRY & listHead[1] != NONE_ENTRY;

cover "partner record waits for the local log write"
  exists m : Master do
    listHead[m] != NONE_ENTRY & compareNext[m] = captured[m]
  end;

cover "capture waits for log space"
  LOG_SIZE >= WRITES
  | holding != NONE_MASTER
  & captured[holding] - released[holding] = LOG_SIZE;

liveness "every write retired"
  Done();
