-- SIZES
const
  VALUES: 2;            -- word values wrap at this
  WAYS: 2;              -- one set
  INTAKE_DEPTH: 2;
  REQUESTS: 2;          -- updates and arms presented in one run
  SNOOPS: 2;
  CHECK_DRAIN: false;   -- the drain proof takes twice the search time

-- DELIBERATE FAULTS
-- Each is false in the checked model. The Makefile turns one on in a copy
-- to show that the check fails without the stall or bypass it removes.
const
  NO_WAIT_FORWARDING: false;    -- younger merged op evaluates its own copy
  NO_ARM_HOLD: false;           -- arms hold nothing at intake
  ARM_HOLD_AS_PLANNED: false;   -- an arm holds younger ops only
  NO_SNOOP_TO_COPIES: false;    -- snoop decision leaves in-flight copies alone
  NO_WRITE_TO_SNOOP: false;     -- snoop decides without the W write of its cycle
  NO_READ_THROUGH: false;       -- reads ignore the buffered snoop write

type
  Word: scalarset(2);
  Index: scalarset(2);
  Way: 0..WAYS-1;
  Value: 0..VALUES-1;
  Slot: 0..INTAKE_DEPTH-1;

  LineState: enum { INVALID, VALID, FILLING };
  Kind: enum { SET, ADD, ARM, FILL };
  Outcome: enum { HIT, MISS, FULL };
  Status: enum { FIRED, SET_FULL, RETRY, REPLACED };

  -- one tag memory word; conditions are GE only
  Tag: record
    state: LineState;
    word: Word;
    armed: boolean;
    index: Index;
  end;

  Line: record
    value: Value;
    operand: Value;     -- wait operand
  end;

  Tags: array [Way] of Tag;

  Op: record
    full: boolean;
    kind: Kind;
    word: Word;
    operand: Value;         -- update operand or wait operand
    index: Index;           -- arm
    data: Value;            -- refill data
    merged: boolean;        -- issued right behind an update to the same word
    outcome: Outcome;       -- from T2
    way: Way;               -- from T2
    copy: Tags;             -- taken at the tag read
    value: Value;           -- data read at D1, add result from A
    waitOperand: Value;     -- data read at D1
    forwarded: boolean;     -- wait control came from the op ahead
    forwardArmed: boolean;
    forwardIndex: Index;
    forwardOperand: Value;
  end;

  Snoop: record
    full: boolean;
    word: Word;
    copy: Tags;
  end;

  -- a snoop's tag write waits here until the port is free of snoop reads
  Buffer: record
    full: boolean;
    way: Way;
    tag: Tag;
    base: Tag;          -- the copy the write was built from
  end;

  SnoopIn: record
    full: boolean;
    word: Word;
  end;

  Refill: record
    busy: boolean;
    way: Way;
    word: Word;
    raced: boolean;
    returned: boolean;
  end;

  Wait: record
    live: boolean;
    word: Word;
    operand: Value;
  end;

var
  -- MEMORIES
  tags: Tags;
  lines: array [Way] of Line;

  -- INTAKE AND PIPELINE
  intake: array [Slot] of Op;
  intakeCount: 0..INTAKE_DEPTH;
  stageT2: Op;
  stageD1: Op;
  stageD2: Op;
  stageA: Op;
  stageW: Op;

  -- SNOOP
  snoopAtCompare: Snoop;
  buffer: Buffer;

  -- REFILL QUEUE (one entry, retry limit 1)
  refill: Refill;

  -- HOST
  memory: array [Word] of Value;
  waits: array [Index] of Wait;
  requestsLeft: 0..REQUESTS;
  snoopsLeft: 0..SNOOPS;

-- TAG WORDS
function InvalidTag(): Tag;
var tag: Tag;
begin
  undefine tag;
  tag.state := INVALID;
  tag.armed := false;
  return tag;
end;

function SameTag(first: Tag; second: Tag): boolean;
begin
  return first.state = second.state &
         (first.state = INVALID | first.word = second.word) &
         first.armed = second.armed &
         (!first.armed | first.index = second.index);
end;

function Holds(tag: Tag; word: Word): boolean;
begin
  return tag.state != INVALID & tag.word = word;
end;

function EmptyOp(): Op;
var op: Op;
begin
  undefine op;
  op.full := false;
  return op;
end;

function EmptySnoop(): Snoop;
var snoop: Snoop;
begin
  undefine snoop;
  snoop.full := false;
  return snoop;
end;

function EmptyBuffer(): Buffer;
var result: Buffer;
begin
  undefine result;
  result.full := false;
  return result;
end;

function OnWord(op: Op; word: Word): boolean;
begin
  return op.full & op.word = word;
end;

function IsUpdate(op: Op): boolean;
begin
  return op.full & (op.kind = SET | op.kind = ADD);
end;

function IsArm(op: Op): boolean;
begin
  return op.full & op.kind = ARM;
end;

function PipelineEmpty(): boolean;
begin
  return !stageT2.full & !stageD1.full & !stageD2.full & !stageA.full & !stageW.full;
end;

function ArmInFlight(): boolean;
begin
  return IsArm(stageT2) | IsArm(stageD1) | IsArm(stageD2) | IsArm(stageA) | IsArm(stageW);
end;

function WordInFlight(word: Word): boolean;
begin
  return OnWord(stageT2, word) | OnWord(stageD1, word) | OnWord(stageD2, word) |
         OnWord(stageA, word) | OnWord(stageW, word);
end;

function HasEntry(way: Way): boolean;
begin
  return refill.busy & refill.way = way;
end;

-- CHECKER
function Carries(op: Op; index: Index): 0..1;
begin
  return (IsArm(op) & op.index = index) ? 1 : 0;
end;

function Places(index: Index): 0..8;
var count: 0..8;
begin
  count := Carries(stageT2, index) + Carries(stageD1, index) + Carries(stageD2, index) +
           Carries(stageA, index) + Carries(stageW, index);
  for slot: Slot do
    if slot < intakeCount then
      count := count + Carries(intake[slot], index);
    end;
  end;
  for way: Way do
    if tags[way].armed & tags[way].index = index then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure Notify(index: Index; status: Status; value: Value);
begin
  assert waits[index].live "notification for a wait that has already ended";
  if status = FIRED then
    assert value >= waits[index].operand "FIRED on a value that does not meet the condition";
  end;
  undefine waits[index];
  waits[index].live := false;
end;

-- Every pipeline tag write rebuilds the whole word from the copy that the
-- op read, so the copy must still be what the memory holds.
procedure WriteTag(way: Way; base: Tag; tag: Tag; install: boolean);
begin
  if !install & tag.state = VALID & tags[way].state != VALID then
    error "stale tag write resurrects an invalidated line";
  end;
  if tag.armed & !waits[tag.index].live then
    error "stale tag write re-arms a fired wait";
  end;
  assert SameTag(base, tags[way]) "tag write from a stale copy";
  tags[way] := tag;
  if tag.state = INVALID then
    undefine tags[way];
    tags[way] := InvalidTag();
  end;
end;

-- T2: TAG COMPARE AND WAY SELECT
function Lookup(op: Op): Op;
var result: Op; found: boolean;
begin
  result := op;
  found := false;
  if op.kind = FILL then
    result.outcome := HIT;
    result.way := refill.way;
    return result;
  end;
  for way: Way do
    if !found & Holds(op.copy[way], op.word) then
      found := true;
      result.outcome := HIT;
      result.way := way;
    end;
  end;
  if !found then
    result.outcome := MISS;
    if op.kind = ARM then
      result.outcome := FULL;
      for way: Way do
        if !found & op.copy[way].state = INVALID then
          found := true;
          result.outcome := MISS;
          result.way := way;
        end;
      end;
      for way: Way do
        if !found & op.copy[way].state = VALID & !op.copy[way].armed then
          found := true;
          result.outcome := MISS;
          result.way := way;
        end;
      end;
    end;
  end;
  return result;
end;

function ReadsData(op: Op): boolean;
begin
  return op.full & op.outcome = HIT;
end;

-- A: ADD AND FORWARD
function Add(op: Op; ahead: Op): Op;
var result: Op; input: Value;
begin
  result := op;
  if IsUpdate(op) then
    if op.merged then
      assert OnWord(ahead, op.word) "merged op lost the op it merges with";
      if isundefined(ahead.value) then
        undefine result.value;
        return result;
      end;
      input := ahead.value;
    elsif isundefined(op.value) then
      return result;
    else
      input := op.value;
    end;
    if op.kind = SET then
      result.value := op.operand;
    else
      result.value := (input + op.operand) % VALUES;
    end;
  end;
  return result;
end;

-- W: EVALUATE AND WRITE BACK
-- The control that W evaluates: forwarded from the op ahead in a merged
-- run, else the op's own copy and data read.
function ControlArmed(op: Op): boolean;
begin
  if op.forwarded then
    return op.forwardArmed;
  elsif op.outcome = HIT then
    return op.copy[op.way].armed;
  else
    return false;
  end;
end;

function ControlIndex(op: Op): Index;
begin
  if op.forwarded then
    return op.forwardIndex;
  end;
  return op.copy[op.way].index;
end;

function ControlOperand(op: Op): Value;
begin
  if op.forwarded then
    return op.forwardOperand;
  end;
  return op.waitOperand;
end;

-- whether the op at W will write its tag word this cycle
function NeedsTagWrite(op: Op): boolean;
var tag: Tag;
begin
  if !op.full then
    return false;
  end;
  switch op.kind
  case SET, ADD:
    if op.outcome != HIT then
      return false;
    end;
    tag := op.copy[op.way];
    return tag.state = VALID & tag.word = op.word & ControlArmed(op) &
           op.value >= ControlOperand(op);
  case ARM:
    if op.outcome = FULL then
      return false;
    end;
    tag := op.copy[op.way];
    if op.outcome = HIT & tag.state = VALID & tag.word = op.word then
      return tag.armed | op.value < op.operand;
    end;
    return true;
  case FILL:
    return true;
  end;
end;

function NeedsDataWrite(op: Op; behind: Op): boolean;
var tag: Tag;
begin
  if !op.full | op.outcome = FULL | (op.kind != ARM & op.outcome = MISS) then
    return false;
  end;
  tag := op.copy[op.way];
  switch op.kind
  case SET, ADD:
    return tag.state = VALID & tag.word = op.word &
           !(behind.full & behind.merged & behind.word = op.word);
  case ARM:
    return !(op.outcome = HIT & tag.state = VALID & tag.word = op.word &
             op.value >= op.operand);
  case FILL:
    return !refill.raced;
  end;
end;

-- Commit the op at W. Returns the op with the wait control that a merged
-- op behind it must see.
function Commit(op: Op; behind: Op): Op;
var result: Op; tag: Tag; changed: Tag; armed: boolean; index: Index; operand: Value;
begin
  result := op;
  if !isundefined(op.way) then
    tag := op.copy[op.way];
  end;
  switch op.kind

  case SET, ADD:
    armed := ControlArmed(op);
    if armed then
      index := ControlIndex(op);
      operand := ControlOperand(op);
    end;
    if op.outcome = HIT & tag.state = VALID & tag.word = op.word then
      if armed & op.value >= operand then
        Notify(index, FIRED, op.value);
        armed := false;
        changed := tag;
        changed.armed := false;
        undefine changed.index;
        WriteTag(op.way, tag, changed, false);
      end;
      if !(behind.full & behind.merged & behind.word = op.word) then
        lines[op.way].value := op.value;
      end;
    elsif op.outcome = HIT & tag.state = FILLING & tag.word = op.word & HasEntry(op.way) then
      refill.raced := true;
    end;
    result.forwardArmed := armed;
    if armed then
      result.forwardIndex := index;
      result.forwardOperand := operand;
    else
      undefine result.forwardIndex;
      undefine result.forwardOperand;
    end;

  case ARM:
    if op.outcome = FULL then
      assert forall way: Way do tags[way].armed end "SET_FULL while a way of the set is unarmed";
      Notify(op.index, SET_FULL, 0);
    elsif op.outcome = HIT & tag.state != INVALID & tag.word = op.word then
      if tag.armed then
        Notify(tag.index, REPLACED, 0);
      end;
      if tag.state = VALID & op.value >= op.operand then
        Notify(op.index, FIRED, op.value);
        if tag.armed then
          changed := tag;
          changed.armed := false;
          undefine changed.index;
          WriteTag(op.way, tag, changed, false);
        end;
      else
        changed := tag;
        changed.armed := true;
        changed.index := op.index;
        WriteTag(op.way, tag, changed, false);
        lines[op.way].operand := op.operand;
      end;
    else
      -- A miss, or a hit whose line a snoop invalidated since the tag read:
      -- the way is allocated either way.
      if tags[op.way].armed & !tag.armed then
        error "two arms take the same way";
      end;
      changed.state := FILLING;
      changed.word := op.word;
      changed.armed := true;
      changed.index := op.index;
      WriteTag(op.way, tag, changed, false);
      undefine lines[op.way].value;
      lines[op.way].operand := op.operand;
      if !refill.busy then
        refill.busy := true;
        refill.way := op.way;
        refill.word := op.word;
        refill.raced := false;
        refill.returned := false;
      end;
    end;

  case FILL:
    assert tag.state = FILLING & tag.word = op.word & HasEntry(op.way)
      "refill data for a line that is not waiting for it";
    if refill.raced then
      Notify(tag.index, RETRY, 0);
      WriteTag(op.way, tag, InvalidTag(), false);
      undefine lines[op.way];
    else
      changed := tag;
      changed.state := VALID;
      if op.data >= op.waitOperand then
        Notify(tag.index, FIRED, op.data);
        changed.armed := false;
        undefine changed.index;
      end;
      WriteTag(op.way, tag, changed, true);
      lines[op.way].value := op.data;
    end;
    undefine refill;
    refill.busy := false;
  end;
  return result;
end;

-- SNOOP DECISION
-- A VALID line goes to FILLING if armed, else to INVALID. Anything else
-- is left alone, so no write is buffered.
function SnoopChanges(tag: Tag; word: Word): boolean;
begin
  return tag.state = VALID & tag.word = word;
end;

function SnoopTag(tag: Tag): Tag;
var result: Tag;
begin
  result := tag;
  if tag.armed then
    result.state := FILLING;
    return result;
  end;
  return InvalidTag();
end;

-- what a tag read returns: the memory, through the buffered snoop write
function ReadThrough(): Tags;
var view: Tags;
begin
  view := tags;
  if buffer.full & !NO_READ_THROUGH then
    view[buffer.way] := buffer.tag;
  end;
  return view;
end;

procedure UpdateCopy(var op: Op; way: Way; tag: Tag);
begin
  if op.full then
    op.copy[way] := tag;
  end;
end;

-- ONE CLOCK CYCLE
procedure Cycle(request: Op; snoopIn: SnoopIn);
var
  drain: boolean; drainWay: Way;
  freeze: boolean; wTagWrite: boolean; wDataWrite: boolean; wWrote: boolean; wWay: Way;
  committed: Op; stall: boolean; issue: boolean; head: Op; hazard: boolean;
  decided: boolean; decidedWay: Way; decidedTag: Tag;
  copy: Tags; truth: Tags; view: Tags; found: boolean; newSnoop: Snoop;
  nextW: Op; nextA: Op; nextD2: Op; nextD1: Op; nextT2: Op;
begin
  view := ReadThrough();
  truth := tags;
  if buffer.full then
    truth[buffer.way] := buffer.tag;
  end;

  -- tag port: snoop read, then the buffered snoop write, then W, then lookups
  drain := buffer.full & !snoopIn.full;
  if drain then
    drainWay := buffer.way;
  end;
  wTagWrite := NeedsTagWrite(stageW);
  freeze := wTagWrite & (snoopIn.full | (drain & drainWay = stageW.way));

  -- W
  wDataWrite := false;
  wWrote := false;
  if stageW.full & !freeze then
    wDataWrite := NeedsDataWrite(stageW, stageA);
    wWrote := wTagWrite;
    if wWrote then
      wWay := stageW.way;
    end;
    committed := Commit(stageW, stageA);
  end;

  -- data memory: a read and a write of one way collide, the younger waits
  stall := !freeze & wDataWrite & ReadsData(stageD1) & stageD1.way = stageW.way;

  -- intake
  issue := false;
  if intakeCount > 0 & !freeze & !stall & !snoopIn.full & !drain & !wWrote then
    head := intake[0];
    hazard := WordInFlight(head.word) &
              !(IsUpdate(head) & IsUpdate(stageT2) & stageT2.word = head.word);
    if !NO_ARM_HOLD then
      hazard := hazard | ArmInFlight();
      if !ARM_HOLD_AS_PLANNED & head.kind = ARM then
        hazard := hazard | !PipelineEmpty();
      end;
    end;
    issue := !hazard;
  end;

  -- buffered snoop write lands
  if drain then
    assert SameTag(buffer.base, tags[drainWay]) "snoop tag write from a stale copy";
    if buffer.tag.armed & !waits[buffer.tag.index].live then
      error "stale snoop write re-arms a fired wait";
    end;
    tags[drainWay] := buffer.tag;
    buffer := EmptyBuffer();
  end;

  -- snoop decision, from the registered read and a W write of this cycle
  decided := false;
  if snoopAtCompare.full then
    copy := snoopAtCompare.copy;
    if wWrote & !NO_WRITE_TO_SNOOP then
      copy[wWay] := tags[wWay];
    end;
    found := false;
    for way: Way do
      if !found & Holds(snoopAtCompare.copy[way], snoopAtCompare.word) then
        found := true;
        assert Holds(truth[way], snoopAtCompare.word) &
               truth[way].armed = snoopAtCompare.copy[way].armed &
               truth[way].state = snoopAtCompare.copy[way].state
          "snoop response differs from the line at the snoop's read";
      end;
    end;
    assert found = (exists way: Way do Holds(truth[way], snoopAtCompare.word) end)
      "snoop response differs from the line at the snoop's read";

    for way: Way do
      if Holds(copy[way], snoopAtCompare.word) then
        if copy[way].state = FILLING & HasEntry(way) then
          refill.raced := true;
        elsif SnoopChanges(copy[way], snoopAtCompare.word) then
          assert !buffer.full "snoop write buffer holds two writes";
          decided := true;
          decidedWay := way;
          decidedTag := SnoopTag(copy[way]);
          buffer.full := true;
          buffer.way := way;
          buffer.tag := decidedTag;
          buffer.base := copy[way];
        end;
      end;
    end;
  end;

  -- snoop read
  if snoopIn.full then
    memory[snoopIn.word] := (memory[snoopIn.word] + 1) % VALUES;
    newSnoop := EmptySnoop();
    newSnoop.full := true;
    newSnoop.word := snoopIn.word;
    newSnoop.copy := view;
  else
    newSnoop := EmptySnoop();
  end;
  snoopAtCompare := newSnoop;

  -- pipeline advance
  if !freeze then
    if stageA.full then
      nextW := stageA;
      if IsUpdate(stageA) & stageA.merged & !NO_WAIT_FORWARDING then
        assert stageW.full & stageW.word = stageA.word "merged op lost the op it merges with";
        nextW.forwarded := true;
        nextW.forwardArmed := committed.forwardArmed;
        if committed.forwardArmed then
          nextW.forwardIndex := committed.forwardIndex;
          nextW.forwardOperand := committed.forwardOperand;
        end;
      else
        nextW.forwarded := false;
      end;
    else
      nextW := EmptyOp();
    end;
    nextA := Add(stageD2, stageA);
    if stall then
      nextD2 := EmptyOp();
      nextD1 := stageD1;
      nextT2 := stageT2;
    else
      nextD2 := stageD1;
      if ReadsData(stageD1) then
        if isundefined(lines[stageD1.way].value) then
          undefine nextD2.value;
        else
          nextD2.value := lines[stageD1.way].value;
        end;
        if isundefined(lines[stageD1.way].operand) then
          undefine nextD2.waitOperand;
        else
          nextD2.waitOperand := lines[stageD1.way].operand;
        end;
      end;
      if stageT2.full then
        nextD1 := Lookup(stageT2);
      else
        nextD1 := EmptyOp();
      end;
      if issue then
        nextT2 := intake[0];
        nextT2.copy := view;
        nextT2.merged := IsUpdate(head) & IsUpdate(stageT2) & stageT2.word = head.word;
        for slot: Slot do
          if slot + 1 < intakeCount then
            intake[slot] := intake[slot + 1];
          end;
        end;
        intakeCount := intakeCount - 1;
        intake[intakeCount] := EmptyOp();
      else
        nextT2 := EmptyOp();
      end;
    end;
    stageW := nextW;
    stageA := nextA;
    stageD2 := nextD2;
    stageD1 := nextD1;
    stageT2 := nextT2;
  end;

  -- the decision reaches every op in flight, the one issued now included
  if decided & !NO_SNOOP_TO_COPIES then
    UpdateCopy(stageT2, decidedWay, decidedTag);
    UpdateCopy(stageD1, decidedWay, decidedTag);
    UpdateCopy(stageD2, decidedWay, decidedTag);
    UpdateCopy(stageA, decidedWay, decidedTag);
    UpdateCopy(stageW, decidedWay, decidedTag);
  end;

  -- pending refetch takes a free entry
  if !refill.busy then
    for way: Way do
      if !refill.busy & tags[way].state = FILLING then
        refill.busy := true;
        refill.way := way;
        refill.word := tags[way].word;
        refill.raced := false;
        refill.returned := false;
      end;
    end;
  end;

  -- new request at the slice port
  if request.full then
    intake[intakeCount] := request;
    intakeCount := intakeCount + 1;
    if request.kind = SET then
      memory[request.word] := request.operand;
    elsif request.kind = ADD then
      memory[request.word] := (memory[request.word] + request.operand) % VALUES;
    end;
  end;
end;

-- INPUTS
function Request(kind: Kind; word: Word; operand: Value): Op;
var op: Op;
begin
  op := EmptyOp();
  op.full := true;
  op.kind := kind;
  op.word := word;
  op.operand := operand;
  op.merged := false;
  op.forwarded := false;
  return op;
end;

function SnoopAllowed(): boolean;
begin
  return snoopsLeft > 0 & !snoopAtCompare.full;
end;

function RequestAllowed(): boolean;
begin
  return requestsLeft > 0 & intakeCount < INTAKE_DEPTH;
end;

procedure Present(request: Op; snoopIn: SnoopIn);
begin
  if request.full & request.kind != FILL then
    requestsLeft := requestsLeft - 1;
  end;
  if snoopIn.full then
    snoopsLeft := snoopsLeft - 1;
  end;
  Cycle(request, snoopIn);
end;

-- START
-- The run starts from any legal contents of the set, so the hazards are
-- reached without spending requests on filling it.
procedure Reset();
begin
  for way: Way do
    tags[way] := InvalidTag();
    undefine lines[way];
  end;
  for slot: Slot do
    intake[slot] := EmptyOp();
  end;
  intakeCount := 0;
  stageT2 := EmptyOp();
  stageD1 := EmptyOp();
  stageD2 := EmptyOp();
  stageA := EmptyOp();
  stageW := EmptyOp();
  snoopAtCompare := EmptySnoop();
  buffer := EmptyBuffer();
  undefine refill;
  refill.busy := false;
  for index: Index do
    undefine waits[index];
    waits[index].live := false;
  end;
  requestsLeft := REQUESTS;
  snoopsLeft := SNOOPS;
end;

ruleset first: Word; firstValue: Value do
  startstate "memory"
  begin
    Reset();
    for word: Word do
      if word = first then
        memory[word] := firstValue;
      else
        memory[word] := 0;
      end;
    end;
  end;
end;

-- A way is loaded with a word, valid or filling, with or without a wait.
function MayLoad(way: Way; word: Word): boolean;
begin
  return requestsLeft = REQUESTS & snoopsLeft = SNOOPS & PipelineEmpty() &
         intakeCount = 0 & tags[way].state = INVALID &
         !(exists other: Way do Holds(tags[other], word) end);
end;

ruleset way: Way; word: Word do
  rule "load a VALID way"
    MayLoad(way, word)
  ==>
  begin
    tags[way].state := VALID;
    tags[way].word := word;
    lines[way].value := memory[word];
  end;
end;

ruleset way: Way; word: Word; state: LineState; index: Index do
  rule "load a way with a wait"
    MayLoad(way, word) & state != INVALID & !waits[index].live &
    !(state = VALID & memory[word] >= VALUES - 1)
  ==>
  var operand: Value;
  begin
    operand := VALUES - 1;
    tags[way].state := state;
    tags[way].word := word;
    tags[way].armed := true;
    tags[way].index := index;
    waits[index].live := true;
    waits[index].word := word;
    waits[index].operand := operand;
    lines[way].operand := operand;
    if state = VALID then
      lines[way].value := memory[word];
    elsif !refill.busy then
      refill.busy := true;
      refill.way := way;
      refill.word := word;
      refill.raced := false;
      refill.returned := false;
    end;
  end;
end;

-- CLOCK
-- Each cycle may bring one request or refill data, and one snoop. The
-- processor write behind a snoop changes the word, so a stale line shows.
procedure Arm(word: Word; index: Index; snoopIn: SnoopIn);
var request: Op;
begin
  waits[index].live := true;
  waits[index].word := word;
  waits[index].operand := VALUES - 1;
  request := Request(ARM, word, VALUES - 1);
  request.index := index;
  Present(request, snoopIn);
end;

procedure ReturnData(snoopIn: SnoopIn);
var request: Op;
begin
  refill.returned := true;
  request := Request(FILL, refill.word, 0);
  undefine request.operand;
  request.data := memory[refill.word];
  Present(request, snoopIn);
end;

function NoSnoop(): SnoopIn;
var snoop: SnoopIn;
begin
  undefine snoop;
  snoop.full := false;
  return snoop;
end;

function SnoopOn(word: Word): SnoopIn;
var snoop: SnoopIn;
begin
  snoop.full := true;
  snoop.word := word;
  return snoop;
end;

function DataAllowed(): boolean;
begin
  return refill.busy & !refill.returned & intakeCount < INTAKE_DEPTH;
end;

rule "cycle"
  true
==>
begin
  Present(EmptyOp(), NoSnoop());
end;

ruleset word: Word; operand: Value do
  rule "cycle, SET"
    RequestAllowed()
  ==>
  begin
    Present(Request(SET, word, operand), NoSnoop());
  end;
end;

ruleset word: Word do
  rule "cycle, ADD 1"
    RequestAllowed()
  ==>
  begin
    Present(Request(ADD, word, 1), NoSnoop());
  end;
end;

ruleset word: Word; index: Index do
  rule "cycle, arm GE"
    RequestAllowed() & !waits[index].live
  ==>
  begin
    Arm(word, index, NoSnoop());
  end;
end;

rule "cycle, refill data"
  DataAllowed()
==>
begin
  ReturnData(NoSnoop());
end;

ruleset snoopWord: Word do
  rule "cycle, snoop"
    SnoopAllowed()
  ==>
  begin
    Present(EmptyOp(), SnoopOn(snoopWord));
  end;

  ruleset word: Word; operand: Value do
    rule "cycle, SET and snoop"
      RequestAllowed() & SnoopAllowed()
    ==>
    begin
      Present(Request(SET, word, operand), SnoopOn(snoopWord));
    end;
  end;

  ruleset word: Word do
    rule "cycle, ADD 1 and snoop"
      RequestAllowed() & SnoopAllowed()
    ==>
    begin
      Present(Request(ADD, word, 1), SnoopOn(snoopWord));
    end;
  end;

  ruleset word: Word; index: Index do
    rule "cycle, arm GE and snoop"
      RequestAllowed() & SnoopAllowed() & !waits[index].live
    ==>
    begin
      Arm(word, index, SnoopOn(snoopWord));
    end;
  end;

  rule "cycle, refill data and snoop"
    DataAllowed() & SnoopAllowed()
  ==>
  begin
    ReturnData(SnoopOn(snoopWord));
  end;
end;

-- OWNERSHIP
invariant "a word is held in at most one way"
  forall first: Way do forall second: Way do
    first = second | tags[first].state = INVALID | tags[second].state = INVALID |
    tags[first].word != tags[second].word
  end end;

invariant "a FILLING line holds an armed wait"
  forall way: Way do tags[way].state != FILLING | tags[way].armed end;

invariant "an INVALID line holds no wait"
  forall way: Way do tags[way].state != INVALID | !tags[way].armed end;

invariant "a stored wait is live and on its own word"
  forall way: Way do
    !tags[way].armed | (waits[tags[way].index].live & waits[tags[way].index].word = tags[way].word)
  end;

invariant "every live wait is in exactly one place"
  forall index: Index do Places(index) = (waits[index].live ? 1 : 0) end;

invariant "the refill entry belongs to its FILLING line"
  !refill.busy |
  (tags[refill.way].state = FILLING & tags[refill.way].word = refill.word);

-- DATA
invariant "a VALID word equals host memory once nothing about it is in flight"
  forall way: Way do
    tags[way].state != VALID |
    (exists slot: Slot do slot < intakeCount & intake[slot].word = tags[way].word end) |
    WordInFlight(tags[way].word) |
    (snoopAtCompare.full & snoopAtCompare.word = tags[way].word) |
    (buffer.full & buffer.way = way) |
    lines[way].value = memory[tags[way].word]
  end;

-- PROGRESS
liveness "the pipeline drains"
  !CHECK_DRAIN | (intakeCount = 0 & PipelineEmpty() & !snoopAtCompare.full & !buffer.full);
