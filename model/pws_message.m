-- SIZES
const
  VALUES: 2;            -- word values wrap at this
  WAYS: 2;              -- one set, both words map to it
  ENTRIES: 1;           -- refill entries
  QUEUE_DEPTH: 1;       -- column request FIFO of the slice
  WRITTEN_DEPTH: 1;     -- updates in host memory, not yet accepted
  ARMS_IN_FLIGHT: 1;    -- arms between the port and the cache
  RETRY_LIMIT: 2;       -- CTRL.RETRY_LIMIT after reset

-- DELIBERATE FAULTS
-- Each is false in the checked model. The Makefile turns one on in a copy
-- to show that the check fails without the rule it removes.
const
  ARM_WAITS_FOR_ENTRY: false;   -- arm miss stalls the queue until an entry frees
  HOST_PRESENTS_EARLY: false;   -- refill data ahead of the updates it includes
  DATA_OVERTAKES: false;        -- column passes refill data ahead of requests
  UPDATE_PASSES_SNOOP: false;   -- update presented before an older snoop

type
  Word: scalarset(2);
  Index: scalarset(3);
  Way: 0..WAYS-1;
  Entry: 0..ENTRIES-1;
  Value: 0..VALUES-1;
  QueueSlot: 0..QUEUE_DEPTH-1;
  WrittenSlot: 0..WRITTEN_DEPTH-1;

  LineState: enum { INVALID, VALID, FILLING };
  Kind: enum { SET, ADD, ARM };
  Status: enum { FIRED, SET_FULL, RETRY, REPLACED };
  RefillStep: enum { QUEUED, REQUESTED, READ, RETURNED };

  -- A processor write leaves a cached value stale until its snoop arrives.
  Origin: enum { CURRENT, STALE };

  Line: record
    state: LineState;
    word: Word;
    value: Value;        -- VALID only
    armed: boolean;
    index: Index;        -- armed only
    refetch: boolean;    -- FILLING only, refetch pending
    origin: Origin;      -- VALID only, checker
  end;

  -- includedBy and counted are bookkeeping of the checker, not hardware
  Request: record
    kind: Kind;
    word: Word;
    operand: Value;
    index: Index;
    behindSnoop: boolean;    -- written after a processor write not yet snooped
    includedBy: array [Entry] of boolean;
    counted: boolean;
  end;

  RefillEntry: record
    busy: boolean;
    way: Way;
    word: Word;
    raced: boolean;
    racedReturns: 0..RETRY_LIMIT;
    step: RefillStep;
    data: Value;
    includes: 0..WRITTEN_DEPTH;    -- written updates the data waits for
    ahead: 0..QUEUE_DEPTH;         -- requests accepted before the data
    stale: boolean;                -- data read before an unsnooped write
  end;

  Wait: record
    live: boolean;
    word: Word;
    operand: Value;
  end;

var
  -- HOST
  memory: array [Word] of Value;
  written: array [WrittenSlot] of Request;
  writtenCount: 0..WRITTEN_DEPTH;
  snoopPending: boolean;
  snoopWord: Word;
  waits: array [Index] of Wait;

  -- ENGINE
  queue: array [QueueSlot] of Request;
  queueCount: 0..QUEUE_DEPTH;
  refillPath: array [Entry] of Entry;
  refillCount: 0..ENTRIES;
  lines: array [Way] of Line;
  entries: array [Entry] of RefillEntry;
  pendingSet: boolean;

-- UPDATES
function Apply(kind: Kind; operand: Value; value: Value): Value;
begin
  if kind = SET then
    return operand;
  else
    return (value + operand) % VALUES;
  end;
end;

-- LOOKUPS
function Hit(word: Word): boolean;
begin
  return exists way: Way do lines[way].state != INVALID & lines[way].word = word end;
end;

function HitWay(word: Word): Way;
begin
  for way: Way do
    if lines[way].state != INVALID & lines[way].word = word then
      return way;
    end;
  end;
  error "no way holds the word";
end;

function FreeEntries(): boolean;
begin
  return exists entry: Entry do !entries[entry].busy end;
end;

function FirstFreeEntry(): Entry;
begin
  for entry: Entry do
    if !entries[entry].busy then
      return entry;
    end;
  end;
  error "no free entry";
end;

function EntryOf(way: Way): Entry;
begin
  for entry: Entry do
    if entries[entry].busy & entries[entry].way = way then
      return entry;
    end;
  end;
  error "FILLING line without its refill entry";
end;

-- The lowest INVALID way, else any unarmed VALID way. The pseudo-LRU pick
-- is left open, so every unarmed way is tried.
function Allocatable(way: Way): boolean;
begin
  if exists other: Way do lines[other].state = INVALID end then
    return lines[way].state = INVALID &
           forall lower: Way do lower >= way | lines[lower].state != INVALID end;
  else
    return lines[way].state = VALID & !lines[way].armed;
  end;
end;

function SetFull(): boolean;
begin
  return forall way: Way do lines[way].state != INVALID & lines[way].armed end;
end;

-- CHECKER
procedure Notify(index: Index; status: Status; value: Value);
begin
  assert waits[index].live "notification for a wait that has already ended";
  if status = FIRED then
    assert value = waits[index].operand "FIRED on a value that does not meet the condition";
  end;
  undefine waits[index];
  waits[index].live := false;
end;

function Settled(word: Word): boolean;
begin
  return !(snoopPending & snoopWord = word) &
         !(exists slot: WrittenSlot do slot < writtenCount & written[slot].word = word end) &
         !(exists slot: QueueSlot do slot < queueCount & queue[slot].word = word end) &
         !(exists entry: Entry do entries[entry].busy & entries[entry].word = word end) &
         !(exists way: Way do lines[way].state = FILLING & lines[way].word = word end);
end;

-- LINE CHANGES
procedure Invalidate(way: Way);
begin
  undefine lines[way];
  lines[way].state := INVALID;
  lines[way].armed := false;
  lines[way].refetch := false;
end;

procedure Disarm(way: Way);
begin
  lines[way].armed := false;
  undefine lines[way].index;
end;

procedure Evaluate(way: Way);
var index: Index;
begin
  if lines[way].armed then
    index := lines[way].index;
    if lines[way].value = waits[index].operand then
      Notify(index, FIRED, lines[way].value);
      Disarm(way);
    end;
  end;
end;

procedure IssueRefill(way: Way; entry: Entry);
begin
  entries[entry].busy := true;
  entries[entry].way := way;
  entries[entry].word := lines[way].word;
  entries[entry].raced := false;
  entries[entry].racedReturns := 0;
  entries[entry].step := QUEUED;
  lines[way].refetch := false;
end;

-- A request still waiting to leave the slice reads host memory after
-- whatever reaches the line now, so only an outstanding one is raced.
procedure MarkRaced(way: Way);
var entry: Entry;
begin
  if !lines[way].refetch then
    entry := EntryOf(way);
    if entries[entry].step != QUEUED then
      entries[entry].raced := true;
    end;
  end;
end;

procedure UpdatePendingSet();
begin
  pendingSet := exists way: Way do lines[way].state = FILLING & lines[way].refetch end;
end;

procedure FreeEntry(entry: Entry);
begin
  for slot: QueueSlot do
    if slot < queueCount then
      queue[slot].includedBy[entry] := false;
    end;
  end;
  for slot: WrittenSlot do
    if slot < writtenCount then
      written[slot].includedBy[entry] := false;
    end;
  end;
  undefine entries[entry];
  entries[entry].busy := false;
end;

-- QUEUES
procedure PopQueue();
begin
  for slot: QueueSlot do
    if slot + 1 < queueCount then
      queue[slot] := queue[slot + 1];
    end;
  end;
  queueCount := queueCount - 1;
  undefine queue[queueCount];
  for entry: Entry do
    if entries[entry].busy & entries[entry].step = RETURNED & entries[entry].ahead > 0 then
      entries[entry].ahead := entries[entry].ahead - 1;
    end;
  end;
end;

procedure PushQueue(request: Request);
begin
  queue[queueCount] := request;
  queueCount := queueCount + 1;
end;

function ArmsQueued(): 0..QUEUE_DEPTH;
var count: 0..QUEUE_DEPTH;
begin
  count := 0;
  for slot: QueueSlot do
    if slot < queueCount & queue[slot].kind = ARM then
      count := count + 1;
    end;
  end;
  return count;
end;

function OlderDataWaits(): boolean;
begin
  return refillCount > 0 & entries[refillPath[0]].ahead = 0;
end;

function NewRequest(kind: Kind; word: Word; operand: Value): Request;
var request: Request;
begin
  undefine request;
  request.kind := kind;
  request.word := word;
  request.operand := operand;
  for entry: Entry do
    request.includedBy[entry] := false;
  end;
  request.counted := false;
  request.behindSnoop := snoopPending & snoopWord = word;
  return request;
end;

-- START
startstate "after the sweep"
begin
  for word: Word do
    memory[word] := 0;
  end;
  undefine written;
  writtenCount := 0;
  snoopPending := false;
  undefine snoopWord;
  for index: Index do
    undefine waits[index];
    waits[index].live := false;
  end;
  undefine queue;
  queueCount := 0;
  undefine refillPath;
  refillCount := 0;
  for way: Way do
    Invalidate(way);
  end;
  for entry: Entry do
    undefine entries[entry];
    entries[entry].busy := false;
  end;
  pendingSet := false;
end;

-- RECEIVE PIPELINE
-- The pipeline writes host memory first and presents the update after.
ruleset word: Word; operand: Value do
  rule "pipeline writes SET"
    writtenCount < WRITTEN_DEPTH
  ==>
  begin
    memory[word] := operand;
    written[writtenCount] := NewRequest(SET, word, operand);
    writtenCount := writtenCount + 1;
  end;
end;

ruleset word: Word do
  rule "pipeline writes ADD"
    writtenCount < WRITTEN_DEPTH
  ==>
  begin
    memory[word] := (memory[word] + 1) % VALUES;
    written[writtenCount] := NewRequest(ADD, word, 1);
    writtenCount := writtenCount + 1;
  end;
end;

-- An update written after a processor write to its word waits until the
-- snoop of that write has been delivered. Applied to the stale line, it
-- would give a value that the word never held.
rule "update accepted"
  writtenCount > 0 & queueCount < QUEUE_DEPTH &
  (!written[0].behindSnoop | !snoopPending | UPDATE_PASSES_SNOOP)
==>
begin
  PushQueue(written[0]);
  for slot: WrittenSlot do
    if slot + 1 < writtenCount then
      written[slot] := written[slot + 1];
    end;
  end;
  writtenCount := writtenCount - 1;
  undefine written[writtenCount];
  for entry: Entry do
    if entries[entry].busy & entries[entry].step = READ & entries[entry].includes > 0 then
      entries[entry].includes := entries[entry].includes - 1;
    end;
  end;
end;

-- HOST
ruleset word: Word; index: Index; operand: Value do
  rule "host arms"
    !waits[index].live & queueCount < QUEUE_DEPTH & ArmsQueued() < ARMS_IN_FLIGHT
  ==>
  var request: Request;
  begin
    waits[index].live := true;
    waits[index].word := word;
    waits[index].operand := operand;
    request := NewRequest(ARM, word, operand);
    request.index := index;
    PushQueue(request);
  end;
end;

ruleset word: Word; value: Value do
  rule "processor writes"
    !snoopPending & value != memory[word]
  ==>
  begin
    memory[word] := value;
    snoopPending := true;
    snoopWord := word;
    for way: Way do
      if lines[way].state = VALID & lines[way].word = word & lines[way].origin = CURRENT then
        lines[way].origin := STALE;
      end;
    end;
    for entry: Entry do
      if entries[entry].busy & entries[entry].word = word &
         (entries[entry].step = READ | entries[entry].step = RETURNED) then
        entries[entry].stale := true;
      end;
    end;
  end;
end;

ruleset entry: Entry do
  rule "refill request leaves the slice"
    entries[entry].busy & entries[entry].step = QUEUED
  ==>
  begin
    entries[entry].step := REQUESTED;
  end;
end;

-- The data includes every update written so far. The ones still waiting
-- to be accepted are marked, so that a second application shows up.
ruleset entry: Entry do
  rule "host reads memory"
    entries[entry].busy & entries[entry].step = REQUESTED
  ==>
  var word: Word;
  begin
    word := entries[entry].word;
    entries[entry].step := READ;
    entries[entry].data := memory[word];
    entries[entry].stale := false;
    entries[entry].includes := writtenCount;
    for slot: WrittenSlot do
      if slot < writtenCount & written[slot].word = word then
        written[slot].includedBy[entry] := true;
      end;
    end;
    for slot: QueueSlot do
      if slot < queueCount & queue[slot].kind != ARM & queue[slot].word = word then
        queue[slot].includedBy[entry] := true;
      end;
    end;
  end;
end;

ruleset entry: Entry do
  rule "host returns refill data"
    entries[entry].busy & entries[entry].step = READ &
    (entries[entry].includes = 0 | HOST_PRESENTS_EARLY)
  ==>
  begin
    entries[entry].step := RETURNED;
    entries[entry].ahead := queueCount;
    undefine entries[entry].includes;
    refillPath[refillCount] := entry;
    refillCount := refillCount + 1;
  end;
end;

-- SNOOP
-- A snoop takes its own port and overtakes queued updates and arms.
rule "snoop reaches the cache"
  snoopPending
==>
var way: Way;
begin
  if Hit(snoopWord) then
    way := HitWay(snoopWord);
    if lines[way].state = VALID then
      if lines[way].armed then
        lines[way].state := FILLING;
        undefine lines[way].value;
        undefine lines[way].origin;
        lines[way].refetch := true;
        pendingSet := true;
      else
        Invalidate(way);
      end;
    else
      MarkRaced(way);
    end;
  end;
  snoopPending := false;
  undefine snoopWord;
  for slot: WrittenSlot do
    if slot < writtenCount then
      written[slot].behindSnoop := false;
    end;
  end;
end;

-- UPDATE AT THE CACHE
rule "update reaches the cache"
  queueCount > 0 & queue[0].kind != ARM & (!OlderDataWaits() | DATA_OVERTAKES)
==>
var request: Request; way: Way;
begin
  assert !OlderDataWaits() "update reached the cache behind refill data accepted after it";
  request := queue[0];
  PopQueue();
  if Hit(request.word) then
    way := HitWay(request.word);
    if lines[way].state = VALID then
      assert !(request.counted & request.kind = ADD) "ADD counted twice: the refill data included it";

      -- An ADD written after the processor write, added to the value that
      -- the write replaced, gives a sum that host memory never held, and a
      -- wait can fire on it.
      if request.behindSnoop & lines[way].origin = STALE then
        if request.kind = ADD then
          error "ADD applied to a line made stale by an unsnooped processor write";
        end;
        lines[way].origin := CURRENT;
      end;
      lines[way].value := Apply(request.kind, request.operand, lines[way].value);
      Evaluate(way);
    else
      MarkRaced(way);
    end;
  end;
end;

-- ARM AT THE CACHE
rule "arm hits"
  queueCount > 0 & queue[0].kind = ARM & Hit(queue[0].word) &
  (!OlderDataWaits() | DATA_OVERTAKES)
==>
var request: Request; way: Way;
begin
  assert !OlderDataWaits() "arm reached the cache behind refill data accepted after it";
  request := queue[0];
  PopQueue();
  way := HitWay(request.word);
  if lines[way].armed then
    Notify(lines[way].index, REPLACED, 0);
    Disarm(way);
  end;
  if lines[way].state = VALID & lines[way].value = request.operand then
    Notify(request.index, FIRED, lines[way].value);
  else
    lines[way].armed := true;
    lines[way].index := request.index;
  end;
end;

ruleset way: Way do
  rule "arm allocates a way"
    queueCount > 0 & queue[0].kind = ARM & !Hit(queue[0].word) & Allocatable(way) &
    (!OlderDataWaits() | DATA_OVERTAKES) &
    (FreeEntries() | !ARM_WAITS_FOR_ENTRY)
  ==>
  var request: Request;
  begin
    assert !OlderDataWaits() "arm reached the cache behind refill data accepted after it";
    request := queue[0];
    PopQueue();
    undefine lines[way];
    lines[way].state := FILLING;
    lines[way].word := request.word;
    lines[way].armed := true;
    lines[way].index := request.index;
    if FreeEntries() then
      IssueRefill(way, FirstFreeEntry());
    else
      lines[way].refetch := true;
      pendingSet := true;
    end;
  end;
end;

rule "arm finds the set full"
  queueCount > 0 & queue[0].kind = ARM & !Hit(queue[0].word) & SetFull() &
  (!OlderDataWaits() | DATA_OVERTAKES)
==>
var request: Request;
begin
  assert !OlderDataWaits() "arm reached the cache behind refill data accepted after it";
  request := queue[0];
  PopQueue();
  Notify(request.index, SET_FULL, 0);
end;

-- REFILL DATA AT THE CACHE
rule "refill data reaches the cache"
  refillCount > 0 & (entries[refillPath[0]].ahead = 0 | DATA_OVERTAKES)
==>
var entry: Entry; way: Way;
begin
  entry := refillPath[0];
  assert entries[entry].ahead = 0 "refill data overtook a request accepted before it";
  for slot: Entry do
    if slot + 1 < refillCount then
      refillPath[slot] := refillPath[slot + 1];
    end;
  end;
  refillCount := refillCount - 1;
  undefine refillPath[refillCount];

  way := entries[entry].way;
  assert lines[way].state = FILLING & !lines[way].refetch & lines[way].word = entries[entry].word
    "refill data for a line that is not waiting for it";
  if !entries[entry].raced then
    for slot: QueueSlot do
      if slot < queueCount & queue[slot].includedBy[entry] then
        queue[slot].counted := true;
      end;
    end;
    for slot: WrittenSlot do
      if slot < writtenCount & written[slot].includedBy[entry] then
        written[slot].counted := true;
      end;
    end;
    lines[way].state := VALID;
    lines[way].value := entries[entry].data;
    lines[way].origin := entries[entry].stale ? STALE : CURRENT;
    Evaluate(way);
    FreeEntry(entry);
  elsif entries[entry].racedReturns + 1 < RETRY_LIMIT then
    entries[entry].racedReturns := entries[entry].racedReturns + 1;
    entries[entry].raced := false;
    entries[entry].step := QUEUED;
    undefine entries[entry].data;
    undefine entries[entry].ahead;
    undefine entries[entry].stale;
    for slot: QueueSlot do
      if slot < queueCount then
        queue[slot].includedBy[entry] := false;
      end;
    end;
    for slot: WrittenSlot do
      if slot < writtenCount then
        written[slot].includedBy[entry] := false;
      end;
    end;
  else
    Notify(lines[way].index, RETRY, 0);
    Invalidate(way);
    FreeEntry(entry);
  end;
end;

-- REFETCH
ruleset way: Way do
  rule "pending refetch issued"
    lines[way].state = FILLING & lines[way].refetch & FreeEntries()
  ==>
  begin
    IssueRefill(way, FirstFreeEntry());
    UpdatePendingSet();
  end;
end;

-- OWNERSHIP
invariant "a word is held in at most one way"
  forall first: Way do forall second: Way do
    first = second | lines[first].state = INVALID | lines[second].state = INVALID |
    lines[first].word != lines[second].word
  end end;

invariant "a FILLING line holds an armed wait"
  forall way: Way do lines[way].state != FILLING | lines[way].armed end;

invariant "an INVALID line holds no wait"
  forall way: Way do lines[way].state != INVALID | !lines[way].armed end;

invariant "every busy entry belongs to its FILLING line"
  forall entry: Entry do
    !entries[entry].busy |
    (lines[entries[entry].way].state = FILLING & !lines[entries[entry].way].refetch &
     lines[entries[entry].way].word = entries[entry].word)
  end;

invariant "every outstanding refill has exactly one entry"
  forall way: Way do
    lines[way].state != FILLING | lines[way].refetch |
    (exists entry: Entry do entries[entry].busy & entries[entry].way = way end &
     forall first: Entry do forall second: Entry do
       first = second | !entries[first].busy | !entries[second].busy |
       entries[first].way != entries[second].way
     end end)
  end;

invariant "a pending refetch has no entry"
  forall way: Way do
    lines[way].state != FILLING | !lines[way].refetch |
    !(exists entry: Entry do entries[entry].busy & entries[entry].way = way end)
  end;

invariant "the pending vector marks exactly the sets with a pending refetch"
  pendingSet = exists way: Way do lines[way].state = FILLING & lines[way].refetch end;

invariant "a stored wait is live and on its own word"
  forall way: Way do
    !lines[way].armed |
    (waits[lines[way].index].live & waits[lines[way].index].word = lines[way].word)
  end;

invariant "every live wait is in exactly one place"
  forall index: Index do
    !waits[index].live |
    ((exists slot: QueueSlot do slot < queueCount & queue[slot].kind = ARM &
                               queue[slot].index = index end) !=
     (exists way: Way do lines[way].armed & lines[way].index = index end)) &
    (forall first: Way do forall second: Way do
       first = second | !lines[first].armed | !lines[second].armed |
       lines[first].index != index | lines[second].index != index
     end end)
  end;

-- DATA
invariant "a VALID word equals host memory once its updates are in"
  forall way: Way do
    lines[way].state != VALID | !Settled(lines[way].word) |
    lines[way].value = memory[lines[way].word]
  end;

-- PROGRESS
liveness "the engine drains with the host answering"
  writtenCount = 0 & queueCount = 0 & refillCount = 0 & !snoopPending &
  (forall entry: Entry do !entries[entry].busy end) &
  (forall way: Way do lines[way].state != FILLING end);
