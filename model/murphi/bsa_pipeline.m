-- Tag bank pipeline of one bank, cycle by cycle.
-- The clock rule is one rising edge of clk. Every other rule is a step of
-- the home agent, the cluster or a channel, which the next edge sees.

const
  SetCount: 1;
  WayCount: 1;
  LineCount: 2;
  GeneralCount: 4;
  SnoopEntryCount: 1;
  QueueDepth: 2;

  -- free general entries that an AR or AW needs at issue
  RequestFree: 2;

  -- rule fixes, each false gives back the rule as first written
  FixVictimRecheck: true;
  FixSnoopRematch: true;
  FixSharedPin: true;
  FixWriteHold: true;
  FixUpdateAfterRack: true;
  FixCleanUniquePin: true;
  FixAckBeforeUpdate: true;
  FixPinUntilAckSent: true;
  FixPinUntilAnswerSent: true;
  FixDirectHold: true;
  FixCrossWack: true;
  FixUniqueUpdateHit: true;

type
  SetIndex: 0 .. SetCount - 1;
  Way: 0 .. WayCount - 1;
  Line: scalarset(LineCount);
  Entry: 0 .. GeneralCount + SnoopEntryCount - 1;
  QueueIndex: 0 .. QueueDepth - 1;

  -- TagC is S with a CleanUnique outstanding, TagRS and TagRU a held line
  -- with a read outstanding; no victim takes them
  Shadow: enum { TagI, TagS, TagU, TagR, TagC, TagRS, TagRU };
  WayWord: record
    tag: Line;
    state: Shadow;
  end;
  Word: array [Way] of WayWord;

  Op: enum { OpSnoop, OpRead, OpCleanUnique, OpWriteBack, OpEvict, OpUpdate, OpRetry };

  Kind: enum { KindRead, KindCleanUnique, KindWriteBack, KindVictim, KindSnoop, KindReserve };
  Phase: enum {
    Lookup,      -- issued, waiting for its decision
    Request,     -- request to send on home_req
    Wait,        -- request sent
    Retry,       -- read found no way, lookup again
    RetryIssued,
    Immediate,   -- CleanUnique answered without a request
    Delivered,   -- completion in and passed on R, waiting for RACK
    Update,      -- completion in, tag update to issue
    UpdateIssued,
    Ack,         -- update done, COMP_ACK to send
    WaitW,       -- WriteBack waiting for its W beats
    WbData,      -- COMP in, WB_DATA to send
    BOnly,       -- waiting for B and WACK
    AcSnoop,     -- AC snoop to send, or sent and waiting for CR
    Respond,     -- snoop entry with its answer to send
    Held,        -- victim reservation
    Leaving,     -- done, its last response still in the CPU port
    BSent,       -- write that crossed an AC snoop, B sent, waiting for WACK
    CrossWack    -- snoop entry past its SNP_RESP, waiting for the WACK of a crossing write
  };

  EntryState: record
    valid: boolean;
    kind: Kind;
    phase: Phase;
    line: Line;
    way: Way;
    final: Shadow;
    cancel: boolean;
    pinned: boolean;
  end;

  QueueStatus: enum { QueueFree, QueueWait, QueuePipe, QueuePark, QueueAnswer };
  SnoopSlot: record
    status: QueueStatus;
    line: Line;
    invalid: boolean;
    waitSnoopEntry: boolean;
    waitEntry: Entry;
    lookedUp: boolean;
    behindRead: boolean;
    behindWrite: boolean;
  end;

  -- a response handed to the CPU port and not yet sent to the home agent
  PortKind: enum { PortNone, PortAck, PortAnswer, PortWbData };
  PortSlot: record
    kind: PortKind;
    pinned: boolean;
    way: Way;
  end;

  Stage: record
    valid: boolean;
    op: Op;
    line: Line;
    invalid: boolean;
    entry: Entry;
    hasHeld: boolean;
    held: Entry;
    match: array [Entry] of boolean;
    late: boolean;
    lateEntry: Entry;
    finalShared: boolean;
    uniqueUpdate: boolean;
    word: Word;
    pin: array [Way] of boolean;
  end;

  Cluster: enum { ClusterI, ClusterS, ClusterU };
  ArKind: enum { ArRead, ArCleanUnique };
  AwKind: enum { AwWriteBack, AwEvict };
  LastIssue: enum { IssuedNone, IssuedAr, IssuedAw };
  LineAction: enum {
    ActSnoopShared, ActSnoopInvalid, ActAnswerLeaves, ActResponseSent,
    ActReadShared, ActReadUnique, ActCleanUnique, ActWriteBack, ActEvict, ActDrop
  };
  EntryAction: enum {
    ActCompletionShared, ActCompletion, ActRequestSent, ActWbDataLeaves,
    ActEntryAnswerLeaves, ActWBeats, ActRack, ActCompAck, ActWack,
    ActCrClean, ActCrData, ActCrShared
  };

var
  -- tag bank
  ram: array [SetIndex] of Word;
  bufferValid: boolean;
  bufferSet: SetIndex;
  bufferWord: Word;
  s2: Stage;
  s3: Stage;
  roundRobin: Way;

  -- the last decision's write, for the op behind it
  lastValid: boolean;
  lastSet: SetIndex;
  lastWay: Way;
  lastWord: WayWord;
  lastEvict: boolean;
  lastVictimEntry: Entry;
  lastVictimLine: Line;
  lastPin: boolean;

  -- transient entries and the snoop queue
  entries: array [Entry] of EntryState;
  queue: array [QueueIndex] of SnoopSlot;

  -- ar and aw heads with their registered match
  arValid: boolean;
  arLine: Line;
  arKind: ArKind;
  arMatch: boolean;
  arEntry: boolean;
  arFresh: boolean;
  awValid: boolean;
  awLine: Line;
  awKind: AwKind;
  awMatch: boolean;
  awEntry: boolean;
  awCross: boolean;
  awFresh: boolean;
  headsSame: boolean;
  lastIssue: LastIssue;

  -- cpu port, one response of a line at most
  port: array [Line] of PortSlot;

  -- lines are spread over the sets at the start
  lineSet: array [Line] of SetIndex;

  -- environment
  cluster: array [Line] of Cluster;
  clusterBusy: array [Line] of boolean;
  homeSnoop: array [Line] of boolean;

function SetOf(l: Line): SetIndex;
begin
  return lineSet[l];
end;

function Holds(s: Shadow): boolean;
begin
  return s = TagS | s = TagU | s = TagC | s = TagRS | s = TagRU;
end;

-- the state that a snoop or a read sees
function Seen(s: Shadow): Shadow;
begin
  switch s
  case TagC, TagRS:
    return TagS;
  case TagRU:
    return TagU;
  else
    return s;
  end;
end;

function Reading(s: Shadow): boolean;
begin
  return s = TagRS | s = TagRU;
end;

-- the committed content of a set: the write buffer ahead of the sram
function TrueWord(s: SetIndex): Word;
begin
  if bufferValid & bufferSet = s then
    return bufferWord;
  end;
  return ram[s];
end;

function TrueState(s: SetIndex; w: Way): Shadow;
var t: Word;
begin
  t := TrueWord(s);
  return t[w].state;
end;

function TrueTag(s: SetIndex; w: Way): Line;
var t: Word;
begin
  t := TrueWord(s);
  return t[w].tag;
end;

function SameWay(a: WayWord; b: WayWord): boolean;
begin
  if a.state != b.state then
    return false;
  end;
  if a.state = TagI then
    return true;
  end;
  return a.tag = b.tag;
end;

function SameWord(a: Word; b: Word): boolean;
begin
  for w: Way do
    if !SameWay(a[w], b[w]) then
      return false;
    end;
  end;
  return true;
end;

function EntryOn(l: Line): boolean;
begin
  for e: Entry do
    if entries[e].valid & entries[e].kind != KindReserve & entries[e].line = l then
      return true;
    end;
  end;
  return false;
end;

-- an AW of the line crosses an AC snoop to send or outstanding
function AcOut(e: Entry): boolean;
begin
  return entries[e].valid & (entries[e].kind = KindSnoop | entries[e].kind = KindVictim)
       & entries[e].phase = AcSnoop;
end;

function AcOutOn(l: Line): boolean;
begin
  for e: Entry do
    if AcOut(e) & entries[e].line = l then
      return true;
    end;
  end;
  return false;
end;

function WriteWaits(l: Line): boolean;
begin
  for e: Entry do
    if entries[e].valid & entries[e].kind != KindReserve & entries[e].line = l & !AcOut(e) then
      return true;
    end;
  end;
  return false;
end;

function Crossed(e: Entry): boolean;
begin
  return entries[e].valid & entries[e].kind = KindWriteBack & entries[e].phase = BSent;
end;

-- an AC snoop of the line now would reach the cluster between R and RACK,
-- or between B and WACK
function RackPending(l: Line): boolean;
begin
  for e: Entry do
    if entries[e].valid & (entries[e].kind = KindRead | entries[e].kind = KindCleanUnique)
       & entries[e].line = l & (entries[e].phase = Delivered | entries[e].phase = Immediate) then
      return true;
    end;
  end;
  return false;
end;

function WackPending(l: Line): boolean;
begin
  for e: Entry do
    if Crossed(e) & entries[e].line = l then
      return true;
    end;
  end;
  return false;
end;

-- snoops of the line that an AR or AW waits for; one that arrived behind
-- it waits for it instead
function SnoopAhead(l: Line; read: boolean): boolean;
begin
  for q: QueueIndex do
    if (queue[q].status = QueueWait | queue[q].status = QueuePipe | queue[q].status = QueuePark)
       & queue[q].line = l
       & !(read & queue[q].behindRead) & !(!read & queue[q].behindWrite) then
      return true;
    end;
  end;
  return false;
end;

-- an older snoop of the queue waits for a snoop entry
function EntryWaitAhead(q: QueueIndex): boolean;
begin
  for p: QueueIndex do
    if p < q & queue[p].status = QueuePark & queue[p].waitSnoopEntry then
      return true;
    end;
  end;
  return false;
end;

function GeneralFree(): 0 .. GeneralCount;
var n: 0 .. GeneralCount;
begin
  n := 0;
  for e: Entry do
    if e < GeneralCount & !entries[e].valid then
      n := n + 1;
    end;
  end;
  return n;
end;

function Room(): boolean;
begin
  return GeneralFree() >= RequestFree;
end;

function LowestFree(): Entry;
begin
  for e: Entry do
    if e < GeneralCount & !entries[e].valid then
      return e;
    end;
  end;
  error "no free entry";
end;

function HighestFree(): Entry;
var r: Entry;
    found: boolean;
begin
  found := false;
  for e: Entry do
    if e < GeneralCount & !entries[e].valid then
      r := e;
      found := true;
    end;
  end;
  assert "no free entry" found;
  return r;
end;

function SnoopEntryFree(): boolean;
begin
  for e: Entry do
    if e >= GeneralCount & !entries[e].valid then
      return true;
    end;
  end;
  return false;
end;

function FreeSnoopEntry(): Entry;
begin
  for e: Entry do
    if e >= GeneralCount & !entries[e].valid then
      return e;
    end;
  end;
  error "no free snoop entry";
end;

-- a read whose COMP_ACK has been handed over and whose line ends in S
function FinalShared(e: Entry): boolean;
begin
  return entries[e].valid & entries[e].kind = KindRead
       & (entries[e].phase = Update | entries[e].phase = UpdateIssued) & entries[e].final = TagS;
end;

-- what a snoop meeting an entry does
function SnoopParks(e: Entry): boolean;
begin
  switch entries[e].kind
  case KindRead, KindCleanUnique:
    return entries[e].phase = Delivered | entries[e].phase = Update | entries[e].phase = UpdateIssued
         | entries[e].phase = Ack | entries[e].phase = Immediate;
  case KindWriteBack:
    return entries[e].phase = WaitW | entries[e].phase = WbData | entries[e].phase = Lookup;
  case KindVictim:
    return entries[e].phase = AcSnoop | entries[e].phase = WbData;
  case KindSnoop:
    return true;
  else
    return false;
  end;
end;

function SnoopTakesData(e: Entry): boolean;
begin
  return (entries[e].kind = KindWriteBack | entries[e].kind = KindVictim)
       & (entries[e].phase = Request | entries[e].phase = Wait)
       & !entries[e].cancel;
end;

procedure ClearEntry(e: Entry);
begin
  undefine entries[e];
  entries[e].valid := false;
end;

procedure ForgetMatch(e: Entry);
begin
  if s2.valid & s2.op = OpSnoop then
    s2.match[e] := false;
  end;
  if s3.valid & s3.op = OpSnoop then
    s3.match[e] := false;
  end;
end;

procedure FreeEntry(e: Entry);
begin
  ClearEntry(e);
  ForgetMatch(e);
end;

procedure ClearStage(var s: Stage);
begin
  undefine s;
  s.valid := false;
end;

procedure Compact();
begin
  for q: QueueIndex do
    if q + 1 < QueueDepth & queue[q].status = QueueFree & queue[q + 1].status != QueueFree then
      queue[q] := queue[q + 1];
      undefine queue[q + 1];
      queue[q + 1].status := QueueFree;
    end;
  end;
end;

procedure RemoveSnoop(l: Line);
begin
  for q: QueueIndex do
    if queue[q].status != QueueFree & queue[q].line = l then
      undefine queue[q];
      queue[q].status := QueueFree;
    end;
  end;
  Compact();
end;

procedure SetSnoop(l: Line; st: QueueStatus);
begin
  for q: QueueIndex do
    if queue[q].status != QueueFree & queue[q].line = l then
      queue[q].status := st;
    end;
  end;
end;

function Allocates(op: Op): boolean;
begin
  return op = OpRead | op = OpRetry;
end;

-- an allocation of the same set between its read and its write
function AllocationAhead(l: Line): boolean;
begin
  return (s2.valid & Allocates(s2.op) & SetOf(s2.line) = SetOf(l))
       | (s3.valid & Allocates(s3.op) & SetOf(s3.line) = SetOf(l));
end;

function MayWrite(var s: Stage): boolean;
begin
  return s.valid;
end;


-- ways pinned by an AC ReadShared outstanding, or by a COMP_ACK or
-- SNP_RESP that the CPU port has not yet sent
function PinnedWays(s: SetIndex): array [Way] of boolean;
var p: array [Way] of boolean;
begin
  for w: Way do
    p[w] := false;
  end;
  for e: Entry do
    if FixSharedPin & entries[e].valid & entries[e].kind = KindSnoop & entries[e].pinned
       & SetOf(entries[e].line) = s then
      p[entries[e].way] := true;
    end;
  end;
  for l: Line do
    if port[l].kind != PortNone & port[l].pinned & SetOf(l) = s
       & ((port[l].kind = PortAck & FixPinUntilAckSent)
          | (port[l].kind = PortAnswer & FixPinUntilAnswerSent)) then
      p[port[l].way] := true;
    end;
  end;
  return p;
end;

startstate
var n: 0 .. LineCount;
begin
  n := 0;
  for l: Line do
    lineSet[l] := n % SetCount;
    n := n + 1;
  end;
  for s: SetIndex do
    for w: Way do
      undefine ram[s][w].tag;
      ram[s][w].state := TagI;
    end;
  end;
  bufferValid := false;
  undefine bufferSet;
  undefine bufferWord;
  ClearStage(s2);
  ClearStage(s3);
  roundRobin := 0;
  lastValid := false;
  undefine lastSet;
  undefine lastWay;
  undefine lastWord;
  lastEvict := false;
  undefine lastVictimEntry;
  undefine lastVictimLine;
  lastPin := false;
  for e: Entry do
    ClearEntry(e);
  end;
  for q: QueueIndex do
    undefine queue[q];
    queue[q].status := QueueFree;
  end;
  arValid := false;
  undefine arLine;
  undefine arKind;
  arMatch := false;
  arEntry := false;
  arFresh := false;
  awValid := false;
  undefine awLine;
  undefine awKind;
  awMatch := false;
  awEntry := false;
  awCross := false;
  awFresh := false;
  headsSame := false;
  lastIssue := IssuedNone;
  for l: Line do
    undefine port[l];
    port[l].kind := PortNone;
    cluster[l] := ClusterI;
    clusterBusy[l] := false;
    homeSnoop[l] := false;
  end;
end;

-- one rising edge of clk
procedure Clock();
var
  -- registered matches for the heads
  nextArMatch: boolean;
  nextArEntry: boolean;
  nextArFresh: boolean;
  nextAwMatch: boolean;
  nextAwEntry: boolean;
  nextAwCross: boolean;
  nextAwFresh: boolean;
  nextSame: boolean;
  readStuck: boolean;
  writeStuck: boolean;

  -- s2 to s3
  nextS3: Stage;

  -- decision
  eff: Word;
  pin: array [Way] of boolean;
  known: array [Entry] of boolean;
  hit: boolean;
  hitWay: Way;
  freeFound: boolean;
  freeWay: Way;
  victimFound: boolean;
  victimWay: Way;
  park: boolean;
  parkEntry: Entry;
  takeData: boolean;
  dataEntry: Entry;
  decWrite: boolean;
  decWay: Way;
  decWord: WayWord;
  decEvict: boolean;
  decVictimEntry: Entry;
  decVictimLine: Line;
  decPin: boolean;
  w: Way;

  -- issue
  readAllowed: boolean;
  otherAllowed: boolean;
  snoopPick: boolean;
  snoopSlot: QueueIndex;
  clusterPick: boolean;
  pickAr: boolean;
  readReady: boolean;
  writeReady: boolean;
  crossPick: boolean;
  entryPick: boolean;
  entryOp: Entry;
  issueWrite: boolean;
  blocked: boolean;
  nextS2: Stage;
  request: Entry;
  held: Entry;
  wake: array [Line] of boolean;
  issuedLine: Line;
  issuedCluster: boolean;
  e2: Entry;
begin
  -- matches
  nextArEntry := arValid & EntryOn(arLine);
  nextArMatch := nextArEntry | (arValid & SnoopAhead(arLine, true));
  nextArFresh := arValid;
  nextAwEntry := awValid & WriteWaits(awLine);
  nextAwCross := awValid & AcOutOn(awLine);
  nextAwMatch := nextAwEntry | (awValid & SnoopAhead(awLine, false));
  nextAwFresh := awValid;
  nextSame := arValid & awValid & arLine = awLine;

  -- a head held by an entry of its line or by the free entries can wait on
  -- the home agent, so the snoops behind it pass it
  readStuck := arValid & arFresh & (arEntry | !Room());
  writeStuck := awValid & awFresh & (awEntry | !Room());

  -- s2 read
  ClearStage(nextS3);
  if s2.valid then
    nextS3 := s2;
    nextS3.word := TrueWord(SetOf(s2.line));
    nextS3.pin := PinnedWays(SetOf(s2.line));
    -- victim allocated at the last edge, missed by the first match
    nextS3.late := false;
    if FixSnoopRematch & lastValid & lastEvict & lastVictimLine = s2.line then
      nextS3.late := true;
      nextS3.lateEntry := lastVictimEntry;
    end;
    -- SNP_SHARED of such a read is answered shared at once
    nextS3.finalShared := false;
    if s2.op = OpSnoop & !s2.invalid then
      for e: Entry do
        if s2.match[e] & FinalShared(e) then
          nextS3.finalShared := true;
        end;
      end;
    end;
    -- a snoop after the COMP_ACK of a CleanUnique parks only on a held line
    nextS3.uniqueUpdate := false;
    if FixUniqueUpdateHit & s2.op = OpSnoop then
      for e: Entry do
        if s2.match[e] & entries[e].valid & entries[e].kind = KindCleanUnique
           & (entries[e].phase = Update | entries[e].phase = UpdateIssued) then
          nextS3.uniqueUpdate := true;
        end;
      end;
    end;
  end;

  -- parked snoops
  for l: Line do
    wake[l] := false;
  end;
  for q: QueueIndex do
    if queue[q].status = QueuePark then
      if queue[q].waitSnoopEntry then
        wake[queue[q].line] := SnoopEntryFree();
      else
        wake[queue[q].line] := !entries[queue[q].waitEntry].valid | !SnoopParks(queue[q].waitEntry);
      end;
    end;
  end;

  -- issue
  -- a read may take the port unless a buffered write of another set would
  -- be overwritten by the decision of this cycle
  readAllowed := !bufferValid | !MayWrite(s3) | (FixWriteHold & bufferSet = SetOf(s3.line));
  if !FixWriteHold then
    readAllowed := true;
  end;

  -- reads other than snoops leave the buffer free for the decision that
  -- follows them, so a snoop that follows no other snoop never waits
  otherAllowed := readAllowed & (!bufferValid | !s3.valid | bufferSet = SetOf(s3.line));

  -- only a snoop that waits for a snoop entry holds back the ones behind it
  snoopPick := false;
  blocked := false;
  for q: QueueIndex do
    if !snoopPick & !blocked then
      if queue[q].status = QueuePark & queue[q].waitSnoopEntry then
        blocked := true;
      elsif queue[q].status = QueueWait & !queue[q].behindRead & !queue[q].behindWrite then
        snoopPick := true;
        snoopSlot := q;
      end;
    end;
  end;

  clusterPick := false;
  pickAr := false;
  crossPick := false;
  blocked := lastValid & lastEvict & FixVictimRecheck;
  readReady := !blocked & arValid & arFresh & !arMatch & !(lastIssue = IssuedAw & headsSame)
             & !(FixVictimRecheck & AllocationAhead(arLine))
             & Room();
  writeReady := !blocked & awValid & awFresh & !awMatch & !(lastIssue = IssuedAr & headsSame)
              & !(FixVictimRecheck & AllocationAhead(awLine))
              & Room();
  -- a crossing AW needs no lookup, so a snoop does not hold it back
  if readReady then
    clusterPick := !snoopPick;
    pickAr := !snoopPick;
  elsif writeReady & awCross then
    crossPick := true;
  elsif writeReady then
    clusterPick := !snoopPick;
  end;

  entryPick := false;
  if !snoopPick & !clusterPick & !crossPick then
    for e: Entry do
      if !entryPick & entries[e].valid then
        if entries[e].phase = Update then
          entryPick := true;
          entryOp := e;
        elsif entries[e].phase = Retry & GeneralFree() >= 1 then
          entryPick := true;
          entryOp := e;
        end;
      end;
    end;
  end;

  if !readAllowed then
    snoopPick := false;
    clusterPick := false;
    entryPick := false;
  end;
  if !otherAllowed then
    clusterPick := false;
    entryPick := false;
  end;
  issueWrite := bufferValid & !snoopPick & !clusterPick & !entryPick;

  -- snoops behind a head that leaves or is stuck
  for q: QueueIndex do
    if queue[q].status != QueueFree then
      if readStuck | (clusterPick & pickAr) then
        queue[q].behindRead := false;
      end;
      if writeStuck | (clusterPick & !pickAr) | crossPick then
        queue[q].behindWrite := false;
      elsif awValid & awFresh & !awEntry & Room() & awLine = queue[q].line
            & (queue[q].status = QueuePark
               | (queue[q].status = QueueWait & (!snoopPick | snoopSlot != q)
                  & (!queue[q].lookedUp | EntryWaitAhead(q)))) then
        -- a WriteBack or Evict goes ahead of a snoop of its line that
        -- waits or is parked, except the one issued at this edge and one
        -- that has parked on an entry, unless a snoop that waits for a
        -- snoop entry holds that one back
        queue[q].behindWrite := true;
      end;
    end;
  end;

  ClearStage(nextS2);
  issuedCluster := clusterPick;
  undefine issuedLine;
  if snoopPick then
    nextS2.valid := true;
    nextS2.op := OpSnoop;
    nextS2.line := queue[snoopSlot].line;
    nextS2.invalid := queue[snoopSlot].invalid;
    for e: Entry do
      nextS2.match[e] := entries[e].valid & entries[e].kind != KindReserve
                         & entries[e].line = queue[snoopSlot].line;
    end;
    queue[snoopSlot].status := QueuePipe;
  elsif clusterPick then
    request := LowestFree();
    nextS2.valid := true;
    nextS2.entry := request;
    nextS2.hasHeld := false;
    entries[request].valid := true;
    entries[request].phase := Lookup;
    entries[request].cancel := false;
    entries[request].pinned := false;
    if pickAr then
      issuedLine := arLine;
      nextS2.line := arLine;
      entries[request].line := arLine;
      if arKind = ArRead then
        nextS2.op := OpRead;
        entries[request].kind := KindRead;
        held := HighestFree();
        nextS2.hasHeld := true;
        nextS2.held := held;
        entries[held].valid := true;
        entries[held].kind := KindReserve;
        entries[held].phase := Held;
      else
        nextS2.op := OpCleanUnique;
        entries[request].kind := KindCleanUnique;
      end;
      arValid := false;
      undefine arLine;
      undefine arKind;
      lastIssue := IssuedAr;
    else
      issuedLine := awLine;
      nextS2.line := awLine;
      entries[request].line := awLine;
      entries[request].kind := KindWriteBack;
      if awKind = AwWriteBack then
        nextS2.op := OpWriteBack;
      else
        nextS2.op := OpEvict;
      end;
      awValid := false;
      undefine awLine;
      undefine awKind;
      lastIssue := IssuedAw;
    end;
  elsif entryPick then
    nextS2.valid := true;
    nextS2.entry := entryOp;
    nextS2.line := entries[entryOp].line;
    nextS2.hasHeld := false;
    if entries[entryOp].phase = Update then
      nextS2.op := OpUpdate;
      entries[entryOp].phase := UpdateIssued;
    else
      nextS2.op := OpRetry;
      entries[entryOp].phase := RetryIssued;
      held := HighestFree();
      nextS2.hasHeld := true;
      nextS2.held := held;
      entries[held].valid := true;
      entries[held].kind := KindReserve;
      entries[held].phase := Held;
    end;
  end;
  if crossPick then
    request := LowestFree();
    entries[request].valid := true;
    entries[request].kind := KindWriteBack;
    entries[request].phase := BSent;
    entries[request].line := awLine;
    entries[request].cancel := false;
    entries[request].pinned := false;
    awValid := false;
    undefine awLine;
    undefine awKind;
    lastIssue := IssuedAw;
  elsif !clusterPick then
    lastIssue := IssuedNone;
  end;

  -- s3 decision
  decWrite := false;
  decEvict := false;
  decPin := false;
  undefine decWay;
  undefine decWord;
  undefine decVictimEntry;
  undefine decVictimLine;
  park := false;
  takeData := false;
  if s3.valid then
    eff := s3.word;
    pin := s3.pin;
    for e: Entry do
      known[e] := false;
    end;

    -- the op ahead wrote this set at the last edge
    if lastValid & lastSet = SetOf(s3.line) then
      if FixSnoopRematch & lastEvict & Holds(s3.word[lastWay].state) & s3.word[lastWay].tag = s3.line then
        known[lastVictimEntry] := true;
      end;
      eff[lastWay] := lastWord;
      if lastPin then
        pin[lastWay] := true;
      end;
    end;
    assert "bypass: decision sees a stale word" SameWord(eff, TrueWord(SetOf(s3.line)));

    hit := false;
    freeFound := false;
    victimFound := false;
    undefine hitWay;
    undefine freeWay;
    undefine victimWay;
    for v: Way do
      if Holds(eff[v].state) & eff[v].tag = s3.line then
        hit := true;
        hitWay := v;
      end;
    end;
    for v: Way do
      if !freeFound & eff[v].state = TagI then
        freeFound := true;
        freeWay := v;
      end;
    end;
    for k: Way do
      w := (roundRobin + k) % WayCount;
      if !victimFound & (eff[w].state = TagS | eff[w].state = TagU) & !pin[w] then
        victimFound := true;
        victimWay := w;
      end;
    end;

    switch s3.op
    case OpSnoop:
      for e: Entry do
        if s3.match[e] & entries[e].valid then
          known[e] := true;
        end;
      end;
      if s3.late & entries[s3.lateEntry].valid then
        known[s3.lateEntry] := true;
      end;
      for e: Entry do
        if entries[e].valid & entries[e].kind != KindReserve & entries[e].line = s3.line & !Crossed(e) then
          assert "R3: snoop misses an entry of its line" known[e];
        end;
      end;
      for e: Entry do
        if known[e] & entries[e].valid & SnoopParks(e)
           & !(s3.finalShared & entries[e].kind = KindRead)
           & !(s3.uniqueUpdate & !hit & entries[e].kind = KindCleanUnique) then
          park := true;
          parkEntry := e;
        end;
      end;
      -- past a COMP_ACK, a line that ends in I, or in S for SNP_SHARED, needs
      -- neither an AC snoop nor a wait
      for e: Entry do
        if known[e] & entries[e].valid & (entries[e].phase = Update | entries[e].phase = UpdateIssued)
           & ((entries[e].kind = KindRead & entries[e].final = TagS & !s3.invalid)
              | (entries[e].kind = KindCleanUnique & !hit)) then
          assert "snoop parked after COMP_ACK with no AC snoop to send" !park;
        end;
      end;
      if !park then
        for e: Entry do
          if known[e] & entries[e].valid & SnoopTakesData(e) then
            takeData := true;
            dataEntry := e;
          end;
        end;
      end;
      if park then
        for q: QueueIndex do
          if queue[q].status = QueuePipe & queue[q].line = s3.line then
            queue[q].status := QueuePark;
            queue[q].waitSnoopEntry := false;
            queue[q].waitEntry := parkEntry;
            queue[q].lookedUp := true;
          end;
        end;
      elsif takeData then
        entries[dataEntry].cancel := true;
        SetSnoop(s3.line, QueueAnswer);
      elsif s3.finalShared | !hit | (Seen(eff[hitWay].state) != TagU & !s3.invalid) then
        SetSnoop(s3.line, QueueAnswer);
      elsif !SnoopEntryFree() then
        for q: QueueIndex do
          if queue[q].status = QueuePipe & queue[q].line = s3.line then
            queue[q].status := QueuePark;
            queue[q].waitSnoopEntry := true;
            undefine queue[q].waitEntry;
            queue[q].lookedUp := false;
          end;
        end;
      else
        assert "no AC snoop of a line between R and RACK" !RackPending(s3.line);
        assert "no AC snoop of a line between B and WACK" !WackPending(s3.line);
        e2 := FreeSnoopEntry();
        entries[e2].valid := true;
        entries[e2].kind := KindSnoop;
        entries[e2].phase := AcSnoop;
        entries[e2].line := s3.line;
        entries[e2].cancel := false;
        entries[e2].pinned := false;
        decWrite := true;
        decWay := hitWay;
        decWord.tag := s3.line;
        if s3.invalid & Reading(eff[hitWay].state) then
          decWord.state := TagR;
        elsif s3.invalid then
          decWord.state := TagI;
          undefine decWord.tag;
        else
          if Reading(eff[hitWay].state) then
            decWord.state := TagRS;
          else
            decWord.state := TagS;
          end;
          entries[e2].pinned := true;
          entries[e2].way := hitWay;
          decPin := true;
        end;
        RemoveSnoop(s3.line);
      end;

    case OpRead, OpRetry:
      if hit then
        assert "read hits a line with a transaction open"
          eff[hitWay].state = TagS | eff[hitWay].state = TagU;
        decWrite := true;
        decWay := hitWay;
      elsif freeFound then
        decWrite := true;
        decWay := freeWay;
      elsif victimFound then
        decWrite := true;
        decWay := victimWay;
        decEvict := true;
        decVictimEntry := s3.held;
        decVictimLine := eff[victimWay].tag;
        for e: Entry do
          if entries[e].valid & entries[e].kind = KindSnoop & entries[e].line = decVictimLine then
            error "victim taken from a line with an AC snoop outstanding";
          end;
          if entries[e].valid & (entries[e].kind = KindRead | entries[e].kind = KindCleanUnique)
             & entries[e].line = decVictimLine
             & (entries[e].phase = Delivered | entries[e].phase = Update | entries[e].phase = UpdateIssued
                | (entries[e].phase = Ack & !FixUpdateAfterRack)) then
            error "victim snoop sent before the RACK of its line";
          end;
          if entries[e].valid & (entries[e].kind = KindRead | entries[e].kind = KindCleanUnique)
             & entries[e].line = decVictimLine & entries[e].phase = Ack & FixAckBeforeUpdate then
            error "victim snoop sent before the COMP_ACK of its line";
          end;
        end;
        assert "no AC snoop of a line between R and RACK" !RackPending(decVictimLine);
        assert "no AC snoop of a line between B and WACK" !WackPending(decVictimLine);
        entries[s3.held].kind := KindVictim;
        entries[s3.held].phase := AcSnoop;
        entries[s3.held].line := decVictimLine;
        entries[s3.held].cancel := false;
        roundRobin := (victimWay + 1) % WayCount;
      end;
      if decWrite then
        decWord.tag := s3.line;
        decWord.state := TagR;
        if hit & eff[hitWay].state = TagU then
          decWord.state := TagRU;
        elsif hit then
          decWord.state := TagRS;
        end;
        entries[s3.entry].phase := Request;
        entries[s3.entry].way := decWay;
      else
        entries[s3.entry].phase := Retry;
      end;
      if !decEvict then
        FreeEntry(s3.held);
      end;

    case OpCleanUnique:
      if hit & eff[hitWay].state = TagS then
        entries[s3.entry].phase := Request;
        entries[s3.entry].way := hitWay;
        if FixCleanUniquePin then
          decWrite := true;
          decWay := hitWay;
          decWord.tag := s3.line;
          decWord.state := TagC;
        end;
      elsif FixDirectHold & hit & eff[hitWay].state = TagU then
        -- answered at once, the way held in RU until the update after RACK
        entries[s3.entry].phase := Immediate;
        entries[s3.entry].way := hitWay;
        entries[s3.entry].pinned := true;
        decWrite := true;
        decWay := hitWay;
        decWord.tag := s3.line;
        decWord.state := TagRU;
      else
        entries[s3.entry].phase := Immediate;
      end;

    case OpWriteBack, OpEvict:
      if hit then
        decWrite := true;
        decWay := hitWay;
        decWord.state := TagI;
        undefine decWord.tag;
      end;
      if s3.op = OpWriteBack & hit & eff[hitWay].state = TagU then
        entries[s3.entry].phase := WaitW;
      else
        entries[s3.entry].phase := BOnly;
      end;

    case OpUpdate:
      if entries[s3.entry].kind = KindRead then
        assert "update finds its way reserved"
          (eff[entries[s3.entry].way].state = TagR | Reading(eff[entries[s3.entry].way].state))
          & eff[entries[s3.entry].way].tag = s3.line;
        decWrite := true;
        decWay := entries[s3.entry].way;
        decWord.tag := s3.line;
        decWord.state := entries[s3.entry].final;
      elsif entries[s3.entry].pinned then
        assert "update finds its way reserved"
          eff[entries[s3.entry].way].state = TagRU & eff[entries[s3.entry].way].tag = s3.line;
        decWrite := true;
        decWay := entries[s3.entry].way;
        decWord.tag := s3.line;
        decWord.state := TagU;
      elsif hit & (eff[hitWay].state = TagC | (!FixCleanUniquePin & eff[hitWay].state = TagS)) then
        decWrite := true;
        decWay := hitWay;
        decWord.tag := s3.line;
        decWord.state := TagU;
      end;
      if entries[s3.entry].kind = KindCleanUnique & entries[s3.entry].pinned then
        FreeEntry(s3.entry);
      elsif !FixAckBeforeUpdate then
        entries[s3.entry].phase := Ack;
      elsif port[s3.line].kind = PortAck then
        entries[s3.entry].phase := Leaving;
      else
        FreeEntry(s3.entry);
      end;
    end;
  end;

  -- edge
  if issueWrite then
    ram[bufferSet] := bufferWord;
  end;
  if decWrite then
    if bufferValid & !issueWrite & bufferSet != SetOf(s3.line) then
      error "write buffer overwritten before its write";
    end;
    bufferWord := eff;
    bufferWord[decWay] := decWord;
    bufferSet := SetOf(s3.line);
    bufferValid := true;
  elsif issueWrite then
    bufferValid := false;
    undefine bufferSet;
    undefine bufferWord;
  end;

  lastValid := decWrite;
  if decWrite then
    lastSet := SetOf(s3.line);
    lastWay := decWay;
    lastWord := decWord;
  else
    undefine lastSet;
    undefine lastWay;
    undefine lastWord;
  end;
  lastEvict := decEvict;
  lastPin := decPin;
  if decEvict then
    lastVictimEntry := decVictimEntry;
    lastVictimLine := decVictimLine;
  else
    undefine lastVictimEntry;
    undefine lastVictimLine;
  end;

  s3 := nextS3;
  s2 := nextS2;

  for q: QueueIndex do
    if queue[q].status = QueuePark & wake[queue[q].line] then
      queue[q].status := QueueWait;
      queue[q].waitSnoopEntry := false;
      undefine queue[q].waitEntry;
    end;
  end;

  -- an AR or AW issued at this edge is alone on its line; a snoop still
  -- queued will meet its entry, one already looked up would not
  if issuedCluster then
    for q: QueueIndex do
      if queue[q].status = QueuePipe & queue[q].line = issuedLine then
        error "R3: AR or AW issued while a snoop of its line is in the pipeline";
      end;
    end;
    for e: Entry do
      if entries[e].valid & entries[e].kind != KindReserve & entries[e].line = issuedLine then
        assert "R3: AR or AW issued over an entry of its line" e = s2.entry;
      end;
    end;
  end;

  arMatch := nextArMatch;
  arEntry := nextArEntry;
  arFresh := nextArFresh & arValid;
  awMatch := nextAwMatch;
  awEntry := nextAwEntry;
  awCross := nextAwCross;
  awFresh := nextAwFresh & awValid;
  headsSame := nextSame;
  if !arValid then
    arMatch := false;
    arEntry := false;
  end;
  if !awValid then
    awMatch := false;
    awEntry := false;
    awCross := false;
  end;
end;

-- environment, at most one step of the home agent, the cluster or a
-- channel at each edge; the step is enabled by the state before the edge
-- and takes effect at it, so the pipeline sees it in the next cycle

-- an AR or AW that the port held since before a snoop arrives, and that
-- is not stuck, is older than the snoop
function ReadBefore(l: Line): boolean;
begin
  return arValid & arFresh & arLine = l & !arEntry & Room();
end;

function WriteBefore(l: Line): boolean;
begin
  return awValid & awFresh & awLine = l & !awEntry & Room();
end;

-- the cluster sends the WACK of a crossing write before its next AR or AW
function WackOwed(): boolean;
begin
  return exists e: Entry do Crossed(e) end;
end;

-- a CleanUnique of a unique line only while the cluster holds no other
-- line and has no AC snoop of the line to answer
function UniqueCleanAllowed(l: Line): boolean;
begin
  return !AcOutOn(l)
       & forall m: Line do m = l | (cluster[m] = ClusterI & !clusterBusy[m]) end;
end;

function LineEnabled(a: LineAction; l: Line): boolean;
begin
  switch a
  case ActSnoopShared, ActSnoopInvalid:
    return !homeSnoop[l]
      & queue[QueueDepth - 1].status = QueueFree
      & port[l].kind != PortAck & port[l].kind != PortWbData
      & !exists f: Entry do
          entries[f].valid & entries[f].kind != KindReserve & entries[f].line = l
          & (entries[f].phase = Delivered | entries[f].phase = Ack | entries[f].phase = WbData
             | (!FixAckBeforeUpdate & (entries[f].phase = Update | entries[f].phase = UpdateIssued)))
        end;
  case ActAnswerLeaves:
    return exists q: QueueIndex do
        queue[q].status = QueueAnswer & queue[q].line = l
      end;
  case ActResponseSent:
    return port[l].kind != PortNone;
  case ActReadShared:
    return !arValid & !WackOwed() & cluster[l] = ClusterI & !clusterBusy[l];
  case ActReadUnique:
    return !arValid & !WackOwed() & cluster[l] = ClusterS & !clusterBusy[l];
  case ActCleanUnique:
    return !arValid & !WackOwed() & !clusterBusy[l]
         & (cluster[l] = ClusterS | (cluster[l] = ClusterU & UniqueCleanAllowed(l)));
  case ActWriteBack:
    return !awValid & !WackOwed() & cluster[l] = ClusterU & !clusterBusy[l];
  case ActEvict:
    return !awValid & !WackOwed() & cluster[l] != ClusterI & !clusterBusy[l] & !AcOutOn(l);
  case ActDrop:
    return cluster[l] != ClusterI & !clusterBusy[l];
  end;
  return false;
end;

-- readBefore and writeBefore are taken before the edge, the rest after it
procedure LineApply(a: LineAction; l: Line; readBefore: boolean; writeBefore: boolean);
var placed: boolean;
begin
  switch a
  case ActSnoopShared, ActSnoopInvalid:
    homeSnoop[l] := true;
    placed := false;
    for q: QueueIndex do
      if !placed & queue[q].status = QueueFree then
        placed := true;
        queue[q].status := QueueWait;
        queue[q].line := l;
        queue[q].invalid := a = ActSnoopInvalid;
        queue[q].waitSnoopEntry := false;
        undefine queue[q].waitEntry;
        queue[q].lookedUp := false;
        queue[q].behindRead := readBefore & arValid;
        queue[q].behindWrite := writeBefore & awValid;
      end;
    end;
  case ActAnswerLeaves:
    homeSnoop[l] := false;
    RemoveSnoop(l);
  case ActResponseSent:
    if port[l].kind = PortAnswer then
      homeSnoop[l] := false;
    end;
    for e: Entry do
      if entries[e].valid & entries[e].kind != KindReserve & entries[e].line = l
         & entries[e].phase = Leaving then
        FreeEntry(e);
      end;
    end;
    undefine port[l];
    port[l].kind := PortNone;
  case ActReadShared, ActReadUnique, ActCleanUnique:
    arValid := true;
    arLine := l;
    if a = ActCleanUnique then
      arKind := ArCleanUnique;
    else
      arKind := ArRead;
    end;
    arFresh := false;
    arMatch := false;
    arEntry := false;
    clusterBusy[l] := true;
  case ActWriteBack, ActEvict:
    awValid := true;
    awLine := l;
    if a = ActWriteBack then
      awKind := AwWriteBack;
    else
      awKind := AwEvict;
      cluster[l] := ClusterI;
    end;
    awFresh := false;
    awMatch := false;
    awEntry := false;
    awCross := false;
    clusterBusy[l] := true;
  case ActDrop:
    cluster[l] := ClusterI;
  end;
end;

function EntryEnabled(a: EntryAction; e: Entry): boolean;
begin
  if !entries[e].valid then
    return false;
  end;
  switch a
  case ActCompletionShared:
    return entries[e].phase = Wait & !homeSnoop[entries[e].line] & entries[e].kind = KindRead;
  case ActCompletion:
    return entries[e].phase = Wait & !homeSnoop[entries[e].line];
  case ActRequestSent:
    return entries[e].phase = Request;
  case ActWbDataLeaves:
    return entries[e].phase = WbData;
  case ActEntryAnswerLeaves:
    return entries[e].kind = KindSnoop & entries[e].phase = Respond;
  case ActWBeats:
    return entries[e].phase = WaitW;
  case ActRack:
    return entries[e].phase = Delivered | entries[e].phase = Immediate
         | (!FixUpdateAfterRack & entries[e].phase = Ack);
  case ActCompAck:
    return entries[e].phase = Ack & FixUpdateAfterRack;
  case ActWack:
    return entries[e].phase = BOnly | entries[e].phase = BSent;
  case ActCrClean:
    return entries[e].phase = AcSnoop;
  case ActCrData:
    return entries[e].phase = AcSnoop & cluster[entries[e].line] = ClusterU;
  case ActCrShared:
    return entries[e].phase = AcSnoop & entries[e].kind = KindSnoop
      & entries[e].pinned & cluster[entries[e].line] = ClusterU;
  end;
  return false;
end;

procedure EntryApply(a: EntryAction; e: Entry);
var m: Line;
begin
  switch a
  case ActCompletionShared, ActCompletion:
    m := entries[e].line;
    switch entries[e].kind
    case KindRead:
      if FixUpdateAfterRack then
        entries[e].phase := Delivered;
      else
        entries[e].phase := Update;
      end;
      if a = ActCompletion then
        entries[e].final := TagU;
        cluster[m] := ClusterU;
      else
        entries[e].final := TagS;
        cluster[m] := ClusterS;
      end;
    case KindCleanUnique:
      if FixUpdateAfterRack then
        entries[e].phase := Delivered;
      else
        entries[e].phase := Update;
      end;
      if cluster[m] = ClusterS then
        cluster[m] := ClusterU;
      end;
    else
      entries[e].phase := WbData;
    end;
  case ActRequestSent:
    entries[e].phase := Wait;
  case ActWbDataLeaves:
    m := entries[e].line;
    port[m].kind := PortWbData;
    port[m].pinned := false;
    if entries[e].kind = KindWriteBack then
      entries[e].phase := BOnly;
    else
      entries[e].phase := Leaving;
    end;
  case ActEntryAnswerLeaves:
    m := entries[e].line;
    port[m].kind := PortAnswer;
    port[m].pinned := entries[e].pinned;
    if entries[e].pinned then
      port[m].way := entries[e].way;
    end;
    -- the line stays in S, so the entry keeps its pin until the WACK of a
    -- write that crossed its ReadShared
    if FixCrossWack & entries[e].pinned & WackPending(m) then
      entries[e].phase := CrossWack;
    else
      FreeEntry(e);
    end;
  case ActWBeats:
    entries[e].phase := Request;
  case ActRack:
    if entries[e].phase = Delivered & FixAckBeforeUpdate then
      entries[e].phase := Ack;
    elsif entries[e].phase = Delivered then
      entries[e].phase := Update;
    elsif entries[e].phase = Immediate & entries[e].pinned then
      clusterBusy[entries[e].line] := false;
      entries[e].phase := Update;
    else
      clusterBusy[entries[e].line] := false;
      FreeEntry(e);
    end;
  case ActCompAck:
    -- the home agent may snoop the line once the port has sent COMP_ACK;
    -- SNP_SHARED of a line ending in S is answered at once, any other
    -- snoop parks on the entry until its update
    m := entries[e].line;
    clusterBusy[m] := false;
    port[m].kind := PortAck;
    port[m].pinned := true;
    port[m].way := entries[e].way;
    if FixAckBeforeUpdate then
      entries[e].phase := Update;
    else
      entries[e].phase := Leaving;
    end;
  case ActWack:
    -- a WriteBack leaves the line invalid in the cluster
    m := entries[e].line;
    clusterBusy[m] := false;
    cluster[m] := ClusterI;
    for f: Entry do
      if entries[f].valid & entries[f].phase = CrossWack & entries[f].line = m then
        FreeEntry(f);
      end;
    end;
    if port[m].kind = PortWbData & entries[e].phase = BOnly then
      entries[e].phase := Leaving;
    else
      FreeEntry(e);
    end;
  case ActCrClean, ActCrData, ActCrShared:
    m := entries[e].line;
    if a = ActCrShared then
      cluster[m] := ClusterS;
    else
      cluster[m] := ClusterI;
    end;
    if entries[e].kind = KindSnoop then
      entries[e].phase := Respond;
    elsif a = ActCrData then
      entries[e].phase := Request;
    else
      FreeEntry(e);
    end;
  end;
end;

rule "edge"
  true
==>
begin
  Clock();
end;

ruleset a: LineAction; l: Line do
  rule "edge with a line step"
    LineEnabled(a, l)
  ==>
  var readBefore: boolean;
      writeBefore: boolean;
  begin
    readBefore := ReadBefore(l);
    writeBefore := WriteBefore(l);
    Clock();
    LineApply(a, l, readBefore, writeBefore);
  end;
end;

ruleset a: EntryAction; e: Entry do
  rule "edge with an entry step"
    EntryEnabled(a, e)
  ==>
  begin
    Clock();
    EntryApply(a, e);
  end;
end;

-- properties

-- a line that the cluster may hold is in the shadow tag or covered by an entry
invariant "no line lost"
  forall l: Line do
    cluster[l] = ClusterI
    | EntryOn(l)
    | exists w: Way do
        Holds(TrueState(SetOf(l), w)) & TrueTag(SetOf(l), w) = l
        & (cluster[l] = ClusterS | Seen(TrueState(SetOf(l), w)) = TagU)
      end
  end;

-- an AC CleanInvalid of a victim eviction is to be sent or outstanding
-- while a response of its line waits in the CPU port, or a COMP_ACK of its
-- line has not yet been handed over
function VictimAhead(k: PortKind): boolean;
begin
  return exists e: Entry do
      entries[e].valid & entries[e].kind = KindVictim & entries[e].phase = AcSnoop
      & (port[entries[e].line].kind = k
         | (k = PortAck
            & exists f: Entry do
                entries[f].valid & entries[f].phase = Ack & entries[f].line = entries[e].line
              end))
    end;
end;

invariant "no victim eviction ahead of a COMP_ACK of its line"
  !VictimAhead(PortAck);

invariant "no victim eviction ahead of a SNP_RESP of its line"
  !VictimAhead(PortAnswer);

function ReadOut(e: Entry): boolean;
begin
  return entries[e].kind = KindRead & (entries[e].phase = Request | entries[e].phase = Wait);
end;

-- a CleanUnique waiting for COMP may share its line with a snoop or a
-- victim entry, and so may a read that has only its COMP_ACK left to send.
-- A read of a held line shares it with a snoop entry until its completion,
-- and a crossing write with the entry whose AC snoop it crossed. Every
-- other entry owns its line.
invariant "one entry per line"
  forall l: Line do
    forall a: Entry do
      forall b: Entry do
        a = b
        | !entries[a].valid | !entries[b].valid
        | entries[a].kind = KindReserve | entries[b].kind = KindReserve
        | entries[a].kind = KindCleanUnique | entries[b].kind = KindCleanUnique
        | entries[a].phase = Ack | entries[b].phase = Ack
        | (ReadOut(a) & entries[b].kind = KindSnoop) | (ReadOut(b) & entries[a].kind = KindSnoop)
        | Crossed(a) | Crossed(b)
        | entries[a].line != l | entries[b].line != l
      end
    end
  end;

invariant "one way per line"
  forall s: SetIndex do
    forall a: Way do
      forall b: Way do
        a = b
        | TrueState(s, a) = TagI
        | TrueState(s, b) = TagI
        | TrueTag(s, a) != TrueTag(s, b)
      end
    end
  end;

invariant "reserved way belongs to a read entry"
  forall s: SetIndex do
    forall w: Way do
      (TrueState(s, w) != TagR & !Reading(TrueState(s, w)))
      | exists e: Entry do
          entries[e].valid & entries[e].kind = KindRead & entries[e].line = TrueTag(s, w)
          & entries[e].phase != Lookup & entries[e].phase != Retry & entries[e].phase != RetryIssued
          & entries[e].way = w
        end
      | exists e: Entry do
          entries[e].valid & entries[e].kind = KindCleanUnique & entries[e].pinned
          & entries[e].line = TrueTag(s, w) & entries[e].way = w
        end
    end
  end;

-- reachability of the rules above
cover "read of a held line"
  exists s: SetIndex do exists w: Way do Reading(TrueState(s, w)) end end;

cover "snoop entry beside a read of a held line"
  exists a: Entry do exists b: Entry do
    entries[a].valid & entries[b].valid & ReadOut(a) & entries[b].kind = KindSnoop
    & entries[a].line = entries[b].line
  end end;

cover "snoop behind an AR"
  exists q: QueueIndex do queue[q].status = QueueWait & queue[q].behindRead end;

cover "snoop behind an AW"
  exists q: QueueIndex do queue[q].status = QueueWait & queue[q].behindWrite end;

cover "parked snoop behind an AW"
  exists q: QueueIndex do queue[q].status = QueuePark & queue[q].waitSnoopEntry & queue[q].behindWrite end;

cover "snoop looked up past a parked one"
  exists p: QueueIndex do exists q: QueueIndex do
    p < q & queue[p].status = QueuePark & !queue[p].waitSnoopEntry & queue[q].status = QueuePipe
  end end;

cover "snoop kept ahead of a write after parking"
  exists q: QueueIndex do
    queue[q].status = QueueWait & queue[q].lookedUp & awValid & awLine = queue[q].line
    & !queue[q].behindWrite
  end;

cover "read leaving"
  exists e: Entry do entries[e].valid & entries[e].kind = KindRead & entries[e].phase = Leaving end;

cover "write-back leaving"
  exists e: Entry do
    entries[e].valid & (entries[e].kind = KindWriteBack | entries[e].kind = KindVictim)
    & entries[e].phase = Leaving
  end;

cover "victim candidate pinned by a response in the CPU port"
  exists l: Line do
    port[l].kind != PortNone & port[l].pinned
    & (TrueState(SetOf(l), port[l].way) = TagS | TrueState(SetOf(l), port[l].way) = TagU)
    & TrueTag(SetOf(l), port[l].way) = l
  end;

cover "way held by a CleanUnique answered at once"
  exists e: Entry do
    entries[e].valid & entries[e].kind = KindCleanUnique & entries[e].pinned & entries[e].phase = Update
  end;

cover "snoop parked on a CleanUnique answered at once"
  exists q: QueueIndex do
    queue[q].status = QueuePark & !queue[q].waitSnoopEntry
    & entries[queue[q].waitEntry].valid & entries[queue[q].waitEntry].kind = KindCleanUnique
    & entries[queue[q].waitEntry].pinned
  end;

cover "write crossing an AC snoop between B and WACK"
  exists a: Entry do exists b: Entry do
    entries[a].valid & entries[a].phase = BSent & AcOut(b) & entries[a].line = entries[b].line
  end end;

cover "snoop entry kept until WACK"
  exists e: Entry do entries[e].valid & entries[e].phase = CrossWack end;

cover "snoop parked on a snoop entry kept until WACK"
  exists q: QueueIndex do
    queue[q].status = QueuePark & !queue[q].waitSnoopEntry
    & entries[queue[q].waitEntry].valid & entries[queue[q].waitEntry].phase = CrossWack
  end;

cover "snoop answered at once behind a CleanUnique update"
  exists q: QueueIndex do exists e: Entry do
    queue[q].status = QueueAnswer & entries[e].valid & entries[e].kind = KindCleanUnique
    & (entries[e].phase = Update | entries[e].phase = UpdateIssued) & entries[e].line = queue[q].line
  end end;

cover "snoop answered shared at once behind a read update"
  exists q: QueueIndex do exists e: Entry do
    queue[q].status = QueueAnswer & FinalShared(e) & entries[e].line = queue[q].line
  end end;

liveness "everything drains"
  !s2.valid & !s3.valid & !arValid & !awValid
  & forall e: Entry do !entries[e].valid end
  & forall q: QueueIndex do queue[q].status = QueueFree end
  & forall l: Line do port[l].kind = PortNone end;
