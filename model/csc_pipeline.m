-- Chiffchaff-CSC lookup and update pipeline, Q0 to Q5, one rule per core_clk cycle

-- Lines 0 and 1 share set 0 and read port A, line 2 sits alone in set 1 on
-- port B and uses slot 0 only. Each set has one way, and both sets keep their
-- words in one bank, as sets 0 and 4 do in the block, so that Q4 and the
-- install copies contend for its write port. A slot is a whole bank word.
-- Check words are update counts modulo VERSION_COUNT, kept relative to the
-- parity of the slot's current DRAM data, so a correct copy reads 0 and each
-- accepted update shifts every absolute copy of its slot down by one.

const
  LINE_COUNT: 3;
  SLOT_COUNT: 2;
  MISS_COUNT: 2;
  BUFFER_COUNT: 2;
  CHECK_DEPTH: 2;
  WT_DEPTH: 2;
  FILL_CREDITS: 2;
  VERSION_COUNT: 4;
  GENERATION_COUNT: 2;
  STAGE_COUNT: 6;

  -- Exploration limits: requests accepted in one run, of which one may be
  -- a port A reset instead, and the shortest port reset in core cycles.
  REQUEST_BUDGET: 3;
  RESET_BUDGET: 1;
  RESET_CYCLES: 3;

  -- port_up rises two cycles after the core side of a port reset ends
  RISE_CYCLES: 2;

  -- Cycles that a finished install waits for requests of its line before
  -- acceptance stops (31 in the block)
  INSTALL_STOP: 2;

  -- Resend after a port reset: 0 leaves whenever a credit and a buffer are
  -- free, 1 also holds acceptance while a resend of a running port waits,
  -- 2 holds it as well while an update that saw the port in reset is on its
  -- way to making a head that will resend.
  RESEND_RULE: 2;

  -- A port reset retires a waiting line: 0 at once, 1 only when no request
  -- in Q2 or Q3 has found its entries, 2 marks a head with an update, or one
  -- that an update in flight has found, at once and frees a bare head only
  -- when no request has found it.
  RESET_FREE_RULE: 2;

  -- A request whose Q1 compare finds its line missing or installing gives
  -- back its fill buffer and credit in Q1 (a lookup also its entry): 0 no,
  -- 1 yes, and a port reset keeps the entries that it found.
  EARLY_RELEASE: 0;

  -- A lookup whose Q0 compare finds its line waiting for its fill takes only
  -- its check-queue entry, and gives nothing back in Q1: 0 no, 1 yes, 2 also
  -- when a request of its line in Q2 did not hit and is not a dropped lookup.
  Q0_JOIN: 0;

  -- Fill lines of both ports that reach the merge in one cycle go in turn
  -- over the pool's one fill line, and the other waits a cycle: 0 no, 1 yes.
  FILL_TURNS: 1;

type
  Line: 0..LINE_COUNT-1;
  SetIndex: 0..1;
  Slot: 0..SLOT_COUNT-1;
  MissIndex: 0..MISS_COUNT-1;
  Port: 0..1;
  BufferIndex: 0..BUFFER_COUNT-1;
  Version: 0..VERSION_COUNT-1;
  Generation: 0..GENERATION_COUNT-1;
  Stage: 0..STAGE_COUNT-1;
  Words: array [Slot] of Version;
  Flags: array [Slot] of boolean;
  EntryFlags: array [MissIndex] of boolean;

  Op: enum { Lookup, Update, Configure };

  -- Q2 outcome: Fold, Convert and AllocSlot are updates of a missing line,
  -- Join is a lookup of one, and Ignored is a lookup that misses while its
  -- port is in reset.
  Class: enum { Unresolved, Hit, Fold, Convert, AllocHead, AllocSlot, Join, Ignored };

  Request: record
    valid: boolean;
    op: Op;
    line: Line;
    slot: Slot;
    tag_match: boolean;
    q1_hit: boolean;
    line_match: EntryFlags;
    slot_match: EntryFlags;
    bound: boolean;
    early: boolean;
    joined: boolean;
    class: Class;
    send: boolean;
    target: MissIndex;
    primary: MissIndex;
    after_pending: boolean;
    after_primary: MissIndex;
    after_bare: boolean;
    after_slot_valid: boolean;
    after_slot: MissIndex;
    read_word: Version;
    word: Version;
    expected: Version;
    buffer: BufferIndex;
    hold_check: boolean;
    hold_miss: boolean;
    hold_credit: boolean;
    hold_buffer: boolean;
    hold_wt: boolean;
  end;

  BankWrite: record
    valid: boolean;
    install: boolean;
    line: Line;
    set: SetIndex;
    slot: Slot;
    word: Version;
  end;

  HeadState: enum { Waiting, Filled, Installing, Resend };

  -- A line's head entry sends the fill, and each further updated slot has
  -- an entry of its own that names the head as owner
  MissEntry: record
    busy: boolean;
    live: boolean;
    primary: boolean;
    owner: MissIndex;
    state: HeadState;
    line: Line;
    updated: boolean;
    slot: Slot;
    fold: Version;
    generation: Generation;
    buffer: BufferIndex;
  end;

  BufferState: enum { Free, Reserved, Full, Install, Reading };

  FillBuffer: record
    state: BufferState;
    line: Line;
    word: Words;
  end;

  InstallPhase: enum { Idle, Start, Settle, Run, Push };

  InstallState: record
    phase: InstallPhase;
    owner: MissIndex;
    buffer: BufferIndex;
    victim_done: boolean;
    tag_done: boolean;
    dirty: Flags;
    blocked: 0..INSTALL_STOP;
    push_left: 0..2 * SLOT_COUNT;
  end;

  CheckEntry: record
    line: Line;
    slot: Slot;
    pending: boolean;
    word: Version;
    expected: Version;
    buffer: BufferIndex;
  end;

  CheckQueue: record
    count: 0..CHECK_DEPTH;
    issued: 0..CHECK_DEPTH;
    item: array [0..CHECK_DEPTH-1] of CheckEntry;
  end;

  ReadKind: enum { FillRead, DataRead };

  ReadReturn: record
    valid: boolean;
    kind: ReadKind;
    miss: MissIndex;
    generation: Generation;
    line: Line;
    word: Words;
  end;

  FillRequest: record
    valid: boolean;
    miss: MissIndex;
    generation: Generation;
    line: Line;
  end;

  RequestQueue: record
    count: 0..FILL_CREDITS;
    item: array [0..FILL_CREDITS-1] of FillRequest;
  end;

  WriteThrough: record
    line: Line;
    slot: Slot;
    word: Version;
  end;

  WtQueue: record
    count: 0..WT_DEPTH;
    item: array [0..WT_DEPTH-1] of WriteThrough;
  end;

  -- Asserted: pin low, not yet seen by the core. Held: the core side is in
  -- reset. Rising: the core side has left reset, port_up is still 0.
  ResetPhase: enum { Running, Asserted, Held, Rising };

  Hold: enum { HoldCheck, HoldMiss, HoldCredit, HoldBuffer, HoldWt };

var
  stage: array [Stage] of Request;
  valid: array [SetIndex] of boolean;
  tag: array [SetIndex] of Line;
  bank: array [SetIndex] of Words;
  launch: BankWrite;
  miss: array [MissIndex] of MissEntry;
  install: InstallState;
  bubble_given: boolean;
  fill_buffer: array [BufferIndex] of FillBuffer;
  fill_out: FillRequest;
  resend_stage: 0..3;
  resend_index: MissIndex;
  check_queue: array [Port] of CheckQueue;
  wt_queue: WtQueue;
  fill_credits: 0..FILL_CREDITS;
  dram: array [Line] of Words;
  requests: array [Port] of RequestQueue;
  returns: array [Port] of ReadReturn;
  fill_priority: Port;
  port_reset: array [Port] of ResetPhase;
  reset_clocks: 0..RESET_CYCLES;
  requests_left: 0..REQUEST_BUDGET;
  resets_left: 0..RESET_BUDGET;
  draining: boolean;
  req_ready: boolean;

-- Address map

function SetOf(line: Line): SetIndex;
begin
  if line = 2 then
    return 1;
  end;
  return 0;
end;

function PortOf(line: Line): Port;
begin
  return SetOf(line);
end;

function Next(value: Version): Version;
begin
  return (value + 1) % VERSION_COUNT;
end;

function Previous(value: Version): Version;
begin
  return (value + VERSION_COUNT - 1) % VERSION_COUNT;
end;

function Difference(a: Version; b: Version): Version;
begin
  return (a + VERSION_COUNT - b) % VERSION_COUNT;
end;

-- Port state as the core sees it

function PortUp(port: Port): boolean;
begin
  return port_reset[port] = Running | port_reset[port] = Asserted;
end;

function CoreReleased(port: Port): boolean;
begin
  return port_reset[port] != Held;
end;

-- port_up after the closing edge, unless the pin falls
function UpNext(port: Port): boolean;
begin
  return PortUp(port) | (port_reset[port] = Rising & reset_clocks = RISE_CYCLES - 1);
end;

-- Tables

function EntryOf(line: Line): boolean;
begin
  return exists m: MissIndex do miss[m].busy & miss[m].line = line end;
end;

function LiveEntryOf(line: Line): boolean;
begin
  return exists m: MissIndex do miss[m].live & miss[m].line = line end;
end;

function Cached(line: Line): boolean;
begin
  if !valid[SetOf(line)] then
    return false;
  end;
  return tag[SetOf(line)] = line;
end;

function InstallActive(): boolean;
begin
  return install.phase != Idle;
end;

function InstallLine(): Line;
begin
  return miss[install.owner].line;
end;

function OfInstall(m: MissIndex): boolean;
begin
  return InstallActive() & miss[m].busy & miss[m].owner = install.owner;
end;

-- The fold of a slot of the installing line
function InstallFold(slot: Slot): Version;
begin
  for m: MissIndex do
    if OfInstall(m) & miss[m].updated then
      if miss[m].slot = slot then
        return miss[m].fold;
      end;
    end;
  end;
  return 0;
end;

function InstallWord(slot: Slot): Version;
begin
  return (fill_buffer[install.buffer].word[slot] + InstallFold(slot)) % VERSION_COUNT;
end;

-- The fold of a slot of a line with a live head
function LineFold(head: MissIndex; slot: Slot): Version;
begin
  for m: MissIndex do
    if miss[m].busy & miss[m].owner = head & miss[m].updated then
      if miss[m].slot = slot then
        return miss[m].fold;
      end;
    end;
  end;
  return 0;
end;

-- The installing line's word as the fill XOR the folds of its entries,
-- read from the entries as they stood at the start of the cycle
function CurrentWord(entries: array [MissIndex] of MissEntry; slot: Slot): Version;
var
  fold: Version;
begin
  fold := 0;
  for m: MissIndex do
    if entries[m].busy & entries[m].updated then
      if entries[m].owner = install.owner & entries[m].slot = slot then
        fold := entries[m].fold;
      end;
    end;
  end;
  return (fill_buffer[install.buffer].word[slot] + fold) % VERSION_COUNT;
end;

-- The line whose words a bank holds, if any
function BankHolds(set: SetIndex; line: Line): boolean;
begin
  if SetOf(line) != set then
    return false;
  end;
  if valid[set] then
    return tag[set] = line;
  end;
  if InstallActive() & install.victim_done then
    return InstallLine() = line;
  end;
  return false;
end;

function WtQueued(line: Line): boolean;
begin
  for i: 0..WT_DEPTH-1 do
    if i < wt_queue.count then
      if wt_queue.item[i].line = line then
        return true;
      end;
    end;
  end;
  return false;
end;

-- A write-through of the line in Q4, in Q5 or in the queue
function WtInFlight(line: Line): boolean;
begin
  for s: 4..5 do
    if stage[s].valid & stage[s].op = Update & stage[s].class = Hit & stage[s].line = line then
      return true;
    end;
  end;
  return WtQueued(line);
end;

function Drained(line: Line; slot: Slot): Version;
var
  value: Version;
begin
  value := dram[line][slot];
  for i: 0..WT_DEPTH-1 do
    if i < wt_queue.count then
      if wt_queue.item[i].line = line & wt_queue.item[i].slot = slot then
        value := wt_queue.item[i].word;
      end;
    end;
  end;
  return value;
end;

function WtReserved(): 0..MISS_COUNT;
var
  total: 0..MISS_COUNT;
begin
  total := 0;
  for m: MissIndex do
    if miss[m].busy & miss[m].updated then
      total := total + 1;
    end;
  end;
  return total;
end;

-- Lookups that will read a buffer at the merge: those past Q3 and the
-- pending check-queue entries
function Readers(buffer: BufferIndex): boolean;
begin
  for s: 4..5 do
    if stage[s].valid & stage[s].op = Lookup then
      if (stage[s].class = Join | stage[s].class = AllocHead) & PortUp(PortOf(stage[s].line)) then
        if !isundefined(stage[s].buffer) then
          if stage[s].buffer = buffer then
            return true;
          end;
        end;
      end;
    end;
  end;
  for port: Port do
    for i: 0..CHECK_DEPTH-1 do
      if i < check_queue[port].count then
        if check_queue[port].item[i].pending then
          if !isundefined(check_queue[port].item[i].buffer) then
            if check_queue[port].item[i].buffer = buffer then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

-- Reservations

function HeldCount(port: Port; kind: Hold): 0..STAGE_COUNT;
var
  total: 0..STAGE_COUNT;
  held: boolean;
begin
  total := 0;
  for s: Stage do
    if stage[s].valid & stage[s].op != Configure then
      switch kind
        case HoldCheck: held := stage[s].hold_check & PortOf(stage[s].line) = port;
        case HoldMiss: held := stage[s].hold_miss;
        case HoldCredit: held := stage[s].hold_credit;
        case HoldBuffer: held := stage[s].hold_buffer;
        else held := stage[s].hold_wt;
      end;
      if held then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function FreeBuffers(): 0..BUFFER_COUNT;
var
  total: 0..BUFFER_COUNT;
begin
  total := 0;
  for buffer: BufferIndex do
    if fill_buffer[buffer].state = Free then
      total := total + 1;
    end;
  end;
  return total;
end;

function FreeMisses(): 0..MISS_COUNT;
var
  total: 0..MISS_COUNT;
begin
  total := 0;
  for m: MissIndex do
    if !miss[m].busy then
      total := total + 1;
    end;
  end;
  return total;
end;

function CheckFree(port: Port): boolean;
begin
  return check_queue[port].count + HeldCount(port, HoldCheck) < CHECK_DEPTH;
end;

function MissFree(): boolean;
begin
  return FreeMisses() > HeldCount(0, HoldMiss);
end;

function CreditFree(): boolean;
begin
  return fill_credits > HeldCount(0, HoldCredit);
end;

function BufferAvailable(): boolean;
begin
  return FreeBuffers() > HeldCount(0, HoldBuffer);
end;

function WtFree(): boolean;
begin
  return wt_queue.count + WtReserved() + HeldCount(0, HoldWt) < WT_DEPTH;
end;

function ResendWaiting(m: MissIndex): boolean;
begin
  return miss[m].busy & miss[m].primary & miss[m].state = Resend;
end;

function ResendHold(): boolean;
begin
  return exists m: MissIndex do
    ResendWaiting(m) & CoreReleased(PortOf(miss[m].line))
  end;
end;

function ConfigureInFlight(): boolean;
begin
  return exists s: Stage do stage[s].valid & stage[s].op = Configure end;
end;

function PipelineEmpty(): boolean;
begin
  return forall s: Stage do !stage[s].valid end;
end;

function BlockIdle(): boolean;
begin
  return check_queue[0].count = 0 & check_queue[1].count = 0 &
         (forall m: MissIndex do !miss[m].busy end) &
         !InstallActive() &
         wt_queue.count = 0;
end;

-- req_ready is registered. The holds are those of the closing cycle, and
-- the counts are taken after the edge with the new request in Q0.
function ReadyNext(held: boolean): boolean;
begin
  if ConfigureInFlight() | held then
    return false;
  end;
  return MissFree() & CreditFree() & CheckFree(0) & CheckFree(1) &
         BufferAvailable() & WtFree();
end;

-- Upkeep

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

-- Fields that the later stages no longer read are dropped
procedure Tidy(s: Stage);
begin
  if stage[s].valid & stage[s].op != Configure then
    if s >= 2 then
      undefine stage[s].early;
    end;
    if s >= 3 then
      undefine stage[s].tag_match;
      undefine stage[s].q1_hit;
      undefine stage[s].line_match;
      undefine stage[s].slot_match;
    end;
    if s >= 4 then
      undefine stage[s].bound;
      undefine stage[s].send;
      undefine stage[s].target;
      undefine stage[s].primary;
      undefine stage[s].joined;
    end;
    if s >= 5 then
      undefine stage[s].after_pending;
      undefine stage[s].after_primary;
      undefine stage[s].after_bare;
      undefine stage[s].after_slot_valid;
      undefine stage[s].after_slot;
      undefine stage[s].read_word;
    end;
  end;
end;

procedure ClearBuffer(buffer: BufferIndex);
begin
  fill_buffer[buffer].state := Free;
  undefine fill_buffer[buffer].line;
  undefine fill_buffer[buffer].word;
end;

procedure FreeEntry(m: MissIndex);
var
  generation: Generation;
begin
  generation := miss[m].generation;
  undefine miss[m];
  miss[m].busy := false;
  miss[m].live := false;
  miss[m].generation := generation;
end;

function FirstFreeBuffer(): BufferIndex;
begin
  for buffer: BufferIndex do
    if fill_buffer[buffer].state = Free then
      return buffer;
    end;
  end;
  error "no free fill buffer";
end;

procedure PushWt(line: Line; slot: Slot; word: Version);
begin
  assert wt_queue.count < WT_DEPTH "write-through queue overflow";
  wt_queue.item[wt_queue.count].line := line;
  wt_queue.item[wt_queue.count].slot := slot;
  wt_queue.item[wt_queue.count].word := word;
  wt_queue.count := wt_queue.count + 1;
end;

procedure PopCheck(port: Port);
begin
  for i: 1..CHECK_DEPTH-1 do
    if i < check_queue[port].count then
      check_queue[port].item[i - 1] := check_queue[port].item[i];
    end;
  end;
  check_queue[port].count := check_queue[port].count - 1;
  check_queue[port].issued := check_queue[port].issued - 1;
  undefine check_queue[port].item[check_queue[port].count];
end;

procedure PopRequest(port: Port);
begin
  for i: 1..FILL_CREDITS-1 do
    if i < requests[port].count then
      requests[port].item[i - 1] := requests[port].item[i];
    end;
  end;
  requests[port].count := requests[port].count - 1;
  undefine requests[port].item[requests[port].count];
end;

procedure ClearReturn(port: Port);
begin
  undefine returns[port];
  returns[port].valid := false;
end;

procedure FlushCheckQueue(port: Port);
begin
  check_queue[port].count := 0;
  check_queue[port].issued := 0;
  undefine check_queue[port].item;
end;

-- An accepted update moves the DRAM data on, so every absolute copy of its
-- slot falls one behind. Folded parities and stored folds are differences.
procedure Shift(line: Line; slot: Slot);
begin
  if BankHolds(SetOf(line), line) then
    if !isundefined(bank[SetOf(line)][slot]) then
      bank[SetOf(line)][slot] := Previous(bank[SetOf(line)][slot]);
    end;
  end;
  if launch.valid then
    if launch.line = line & launch.slot = slot then
      launch.word := Previous(launch.word);
    end;
  end;
  dram[line][slot] := Previous(dram[line][slot]);
  for i: 0..WT_DEPTH-1 do
    if i < wt_queue.count then
      if wt_queue.item[i].line = line & wt_queue.item[i].slot = slot then
        wt_queue.item[i].word := Previous(wt_queue.item[i].word);
      end;
    end;
  end;
  for s: Stage do
    if stage[s].valid & stage[s].op != Configure then
      if stage[s].line = line & stage[s].slot = slot then
        if stage[s].op = Lookup then
          stage[s].expected := Previous(stage[s].expected);
        end;
        if !isundefined(stage[s].read_word) then
          stage[s].read_word := Previous(stage[s].read_word);
        end;
        if !isundefined(stage[s].word) & stage[s].class = Hit then
          stage[s].word := Previous(stage[s].word);
        end;
      end;
    end;
  end;
  for buffer: BufferIndex do
    if fill_buffer[buffer].state != Free & fill_buffer[buffer].state != Reserved then
      if fill_buffer[buffer].line = line then
        fill_buffer[buffer].word[slot] := Previous(fill_buffer[buffer].word[slot]);
      end;
    end;
  end;
  for port: Port do
    if returns[port].valid then
      if returns[port].kind = FillRead & returns[port].line = line then
        returns[port].word[slot] := Previous(returns[port].word[slot]);
      end;
    end;
    for i: 0..CHECK_DEPTH-1 do
      if i < check_queue[port].count then
        if check_queue[port].item[i].pending then
          if check_queue[port].item[i].line = line & check_queue[port].item[i].slot = slot then
            check_queue[port].item[i].expected := Previous(check_queue[port].item[i].expected);
          end;
        end;
      end;
    end;
  end;
end;

-- Read side of the block, in the cycle a line arrives

function FillReturn(port: Port): boolean;
begin
  return returns[port].valid & returns[port].kind = FillRead;
end;

procedure Arrive(port: Port);
var
  item: ReadReturn;
  head: CheckEntry;
  word: Version;
  m: MissIndex;
begin
  item := returns[port];
  ClearReturn(port);
  if item.kind = FillRead then
    m := item.miss;
    if miss[m].busy & miss[m].primary & miss[m].state = Waiting &
       miss[m].generation = item.generation & PortOf(miss[m].line) = port & PortUp(port) then
      assert miss[m].line = item.line "fill taken for another line";
      assert fill_buffer[miss[m].buffer].state = Reserved "fill taken into a buffer that is not reserved";
      fill_buffer[miss[m].buffer].state := Full;
      fill_buffer[miss[m].buffer].word := item.word;
      miss[m].state := Filled;
    end;
  else
    assert check_queue[port].count > 0 "data line without a check-queue entry";
    assert check_queue[port].issued > 0 "data line ahead of its read";
    head := check_queue[port].item[0];
    if head.pending then
      if isundefined(head.buffer) then
        error "data reached the merge before its fill was requested";
      end;
      if fill_buffer[head.buffer].state = Free | fill_buffer[head.buffer].state = Reserved then
        error "data reached the merge before its fill";
      end;
      assert fill_buffer[head.buffer].line = head.line "fill buffer holds another line";
      word := (fill_buffer[head.buffer].word[head.slot] + head.word) % VERSION_COUNT;
      assert word = head.expected "check word differs from the data it covers";
    else
      assert head.word = 0 "check word differs from the data it covers";
    end;
    PopCheck(port);
  end;
end;

-- Scheduler and DRAM. A read issued at an edge reaches the merge in the
-- next cycle, and a fill read sees every write-through that left before it.

procedure Issue(port: Port);
var
  request: FillRequest;
begin
  -- A port's lines are two cycles apart in the block, so none
  -- completes over a line that waits.
  if returns[port].valid then
    return;
  end;
  if requests[port].count > 0 then
    request := requests[port].item[0];
    PopRequest(port);
    fill_credits := fill_credits + 1;
    assert !WtInFlight(request.line) "fill overtakes a write-through of its line";
    returns[port].valid := true;
    returns[port].kind := FillRead;
    returns[port].miss := request.miss;
    returns[port].generation := request.generation;
    returns[port].line := request.line;
    returns[port].word := dram[request.line];
  elsif check_queue[port].issued < check_queue[port].count then
    check_queue[port].issued := check_queue[port].issued + 1;
    returns[port].valid := true;
    returns[port].kind := DataRead;
  end;
end;

procedure WtLeaves();
begin
  dram[wt_queue.item[0].line][wt_queue.item[0].slot] := wt_queue.item[0].word;
  for i: 1..WT_DEPTH-1 do
    if i < wt_queue.count then
      wt_queue.item[i - 1] := wt_queue.item[i];
    end;
  end;
  wt_queue.count := wt_queue.count - 1;
  undefine wt_queue.item[wt_queue.count];
end;

-- One core_clk cycle. Every stage reads the registers as they stood at the
-- start of the cycle, and writes land at the closing edge.

procedure Clock(op: Op; line: Line; slot: Slot; accept: boolean;
                issue_a: boolean; issue_b: boolean; wt_leave: boolean; release: boolean);
var
  request: Request;
  old_valid: array [SetIndex] of boolean;
  old_tag: array [SetIndex] of Line;
  old_miss: array [MissIndex] of MissEntry;
  old_buffer: array [BufferIndex] of FillBuffer;
  old_phase: InstallPhase;
  old_victim_done: boolean;
  old_tag_done: boolean;
  freeable: array [BufferIndex] of boolean;
  waits: array [Port] of boolean;
  leaving: EntryFlags;
  write: BankWrite;
  fill_next: FillRequest;
  held: boolean;
  bubble_request: boolean;
  bubble_now: boolean;
  resend_grant: boolean;
  q3_send: boolean;
  dirty_mark: boolean;
  dirty_slot: Slot;
  pending: boolean;
  bare: boolean;
  slot_valid: boolean;
  from_3: boolean;
  from_4: boolean;
  q2_from_4: boolean;
  found: boolean;
  bound: boolean;
  eligible: boolean;
  guarded: boolean;
  marked: boolean;
  reset_hold: boolean;
  primary: MissIndex;
  slot_entry: MissIndex;
  pick: MissIndex;
  m: MissIndex;
  set: SetIndex;
  buffer: BufferIndex;
  count: 0..SLOT_COUNT;
  copy_slot: Slot;
begin
  old_valid := valid;
  old_tag := tag;
  old_miss := miss;
  old_buffer := fill_buffer;
  old_phase := install.phase;
  old_victim_done := install.victim_done;
  old_tag_done := install.tag_done;
  undefine write;
  write.valid := false;
  undefine fill_next;
  fill_next.valid := false;
  resend_grant := false;
  reset_hold := false;
  dirty_mark := false;
  q2_from_4 := false;

  -- Acceptance holds of this cycle
  bubble_request := install.phase = Run & install.victim_done & !install.tag_done;
  bubble_now := bubble_request & !bubble_given;
  held := bubble_now | install.blocked = INSTALL_STOP;
  if RESEND_RULE >= 1 & ResendHold() then
    held := true;
  end;

  -- Buffers that have lost their last reader or their port
  for b: BufferIndex do
    freeable[b] := false;
    if fill_buffer[b].state = Reading & !Readers(b) then
      freeable[b] := true;
    end;
    if fill_buffer[b].state != Free & fill_buffer[b].state != Install then
      if !PortUp(PortOf(fill_buffer[b].line)) then
        freeable[b] := true;
      end;
    end;
  end;

  -- Q5: check word into the check queue, write-through into its queue
  alias r: stage[5] do
    if r.valid & r.op != Configure then
      if r.op = Lookup then
        if PortUp(PortOf(r.line)) then
          if r.class = Ignored then
            error "a lookup that took no entry reaches its check queue";
          end;
          alias queue: check_queue[PortOf(r.line)] do
            assert queue.count < CHECK_DEPTH "check queue overflow";
            alias item: queue.item[queue.count] do
              item.line := r.line;
              item.slot := r.slot;
              if r.class = Hit then
                item.pending := false;
                item.word := Difference(r.word, r.expected);
              else
                item.pending := true;
                item.word := r.word;
                item.expected := r.expected;
                if !isundefined(r.buffer) then
                  item.buffer := r.buffer;
                end;
              end;
            end;
            queue.count := queue.count + 1;
          end;
        end;
        r.hold_check := false;
      end;
      if r.op = Update & r.class = Hit then
        PushWt(r.line, r.slot, r.word);
        r.hold_wt := false;
      end;
    end;
  end;

  -- Q4: bank read data or forward, update, bank write at the end
  alias r: stage[4] do
    if r.valid & r.op != Configure & r.class = Hit then
      if r.op = Lookup then
        r.word := r.read_word;
      else
        r.word := Next(r.read_word);
        write.valid := true;
        write.install := false;
        write.line := r.line;
        write.set := SetOf(r.line);
        write.slot := r.slot;
        write.word := r.word;
      end;
    end;
  end;

  -- An install copy launched in the last cycle is written now
  if launch.valid then
    if write.valid then
      error "an install copy meets an update write of its bank";
    end;
    write := launch;
    undefine launch;
    launch.valid := false;
  end;

  -- Q3: bank read address, miss-entry allocation, conversion or fold, fill
  -- request register. What the Q2 result does not use is given back here,
  -- which the counts see from this cycle on.
  q3_send := false;
  alias r: stage[3] do
    if r.valid & r.op != Configure then
      if r.joined & (r.class = AllocHead | r.class = AllocSlot | r.send) then
        error "a request that took nothing allocates a miss entry or sends a fill";
      end;

      set := SetOf(r.line);
      switch r.class
      case Hit:
        if write.valid & write.set = set & write.slot = r.slot then
          if write.install then
            error "bank word read while an install copy writes it";
          end;
          r.read_word := write.word;
        else
          if isundefined(bank[set][r.slot]) then
            error "read of a bank word with no value";
          end;
          r.read_word := bank[set][r.slot];
        end;

      case AllocHead:
        m := r.target;
        if old_miss[m].busy then
          error "a busy miss entry allocated again";
        end;
        if !r.hold_miss then
          error "a request allocates the miss entry that it gave back";
        end;
        miss[m].busy := true;
        miss[m].live := true;
        miss[m].primary := true;
        miss[m].owner := m;
        miss[m].line := r.line;
        miss[m].slot := r.slot;
        miss[m].updated := r.op = Update;
        if r.op = Update then
          miss[m].fold := 1;
          r.hold_wt := false;
        else
          miss[m].fold := 0;
          r.word := 0;
        end;
        if r.send then
          if !r.hold_credit then
            error "a missing request has given back its fill credit";
          end;
          if !r.hold_buffer then
            error "a missing request has given back its fill buffer";
          end;
          buffer := FirstFreeBuffer();
          fill_buffer[buffer].state := Reserved;
          fill_buffer[buffer].line := r.line;
          miss[m].buffer := buffer;
          miss[m].state := Waiting;
          assert fill_credits > 0 "fill request without a credit";
          fill_credits := fill_credits - 1;
          fill_next.valid := true;
          fill_next.miss := m;
          fill_next.generation := miss[m].generation;
          fill_next.line := r.line;
          q3_send := true;
          if r.op = Lookup then
            r.buffer := buffer;
          end;
        else
          miss[m].state := Resend;
        end;
        r.hold_miss := false;

      case AllocSlot:
        m := r.target;
        if old_miss[m].busy then
          error "a busy miss entry allocated again";
        end;
        if !r.hold_miss then
          error "a request allocates the miss entry that it gave back";
        end;
        if !old_miss[r.primary].live then
          error "request bound to a miss entry that was freed";
        end;
        assert old_miss[r.primary].line = r.line "request bound to another line's miss entry";
        miss[m].busy := true;
        miss[m].live := true;
        miss[m].primary := false;
        miss[m].owner := r.primary;
        miss[m].line := r.line;
        miss[m].slot := r.slot;
        miss[m].updated := true;
        miss[m].fold := 1;
        r.hold_miss := false;
        r.hold_wt := false;

      case Convert, Fold:
        m := r.target;
        if !old_miss[m].live then
          error "request bound to a miss entry that was freed";
        end;
        assert old_miss[m].line = r.line "request bound to another line's miss entry";
        if r.class = Convert then
          assert old_miss[m].primary & !old_miss[m].updated "conversion of an entry that is not a bare head";
          miss[m].updated := true;
          miss[m].slot := r.slot;
          miss[m].fold := 1;
        else
          assert old_miss[m].updated & old_miss[m].slot = r.slot "fold into an entry of another slot";
          miss[m].fold := Next(old_miss[m].fold);
        end;
        r.hold_wt := false;

      case Join:
        if !old_miss[r.primary].live then
          error "request bound to a miss entry that was freed";
        end;
        assert old_miss[r.primary].line = r.line "request bound to another line's miss entry";
        r.word := 0;
        if r.after_slot_valid then
          if !old_miss[r.after_slot].live then
            error "request bound to a miss entry that was freed";
          end;
          assert old_miss[r.after_slot].line = r.line & old_miss[r.after_slot].slot = r.slot
            "lookup reads the fold of another slot";
          r.word := old_miss[r.after_slot].fold;
        end;
        if old_miss[r.primary].state != Resend then
          r.buffer := old_miss[r.primary].buffer;
          if PortUp(PortOf(r.line)) then
            assert fill_buffer[r.buffer].state != Reading "a lookup joins a fill buffer that is being freed";
          end;
        end;

      else
      end;

      if r.class != AllocHead & r.class != AllocSlot then
        r.hold_miss := false;
      end;
      if r.class != AllocHead | !r.send then
        r.hold_credit := false;
        r.hold_buffer := false;
      end;
      if r.class = Fold then
        r.hold_wt := false;
      end;

      -- Updates of the installing line mark their word for another copy
      if r.bound & r.op = Update then
        dirty_mark := true;
        dirty_slot := r.slot;
      end;
    end;
  end;

  if write.valid then
    bank[write.set][write.slot] := write.word;
  end;

  -- Q2: hit from the Q1 match and the valid bits after the Q1 edge, the
  -- line's miss state from the youngest older request to it, else from the
  -- Q1 compare
  alias r: stage[2] do
    if r.valid & r.op != Configure then
      set := SetOf(r.line);
      from_3 := stage[3].valid & stage[3].op != Configure & stage[3].line = r.line & stage[3].after_pending;
      from_4 := stage[4].valid & stage[4].op != Configure & stage[4].line = r.line & stage[4].after_pending;
      q2_from_4 := from_4;
      if r.tag_match & old_valid[set] then
        r.class := Hit;
        r.send := false;
        r.after_pending := false;
      else
        if r.q1_hit then
          error "a Q1 hit is lost before Q2";
        end;

        undefine primary;
        bare := false;
        if from_3 then
          pending := true;
          primary := stage[3].after_primary;
          bare := stage[3].after_bare;
        elsif from_4 then
          pending := true;
          primary := stage[4].after_primary;
          bare := stage[4].after_bare;
        else
          pending := false;
          for e: MissIndex do
            if r.line_match[e] & old_miss[e].live then
              pending := true;
              if old_miss[e].primary then
                primary := e;
                bare := !old_miss[e].updated;
              end;
            end;
          end;
        end;

        slot_valid := false;
        undefine slot_entry;
        if from_3 & stage[3].slot = r.slot then
          slot_valid := stage[3].after_slot_valid;
          if slot_valid then
            slot_entry := stage[3].after_slot;
          end;
        elsif from_4 & stage[4].slot = r.slot then
          slot_valid := stage[4].after_slot_valid;
          if slot_valid then
            slot_entry := stage[4].after_slot;
          end;
        else
          for e: MissIndex do
            if r.slot_match[e] & old_miss[e].live then
              slot_valid := true;
              slot_entry := e;
            end;
          end;
        end;

        -- Next free entry, leaving out the one that Q3 takes
        found := false;
        undefine pick;
        for e: MissIndex do
          if !found & !old_miss[e].busy then
            if !(stage[3].valid & stage[3].op != Configure &
                 (stage[3].class = AllocHead | stage[3].class = AllocSlot) & stage[3].target = e) then
              found := true;
              pick := e;
            end;
          end;
        end;

        r.send := false;
        if pending then
          assert !isundefined(primary) "a missing line without a head entry";
          r.primary := primary;
          if r.op = Update then
            if slot_valid then
              r.class := Fold;
              r.target := slot_entry;
            elsif bare then
              r.class := Convert;
              r.target := primary;
            else
              if !found then
                error "no free miss entry for a reserved update";
              end;
              r.class := AllocSlot;
              r.target := pick;
            end;
          else
            r.class := Join;
          end;
        elsif r.op = Update | PortUp(PortOf(r.line)) then
          if !found then
            error "no free miss entry for a reserved request";
          end;
          r.class := AllocHead;
          r.target := pick;
          r.primary := pick;
          r.send := PortUp(PortOf(r.line));
        else
          r.class := Ignored;
        end;

        -- The line as this request leaves it, for the two behind it
        r.after_pending := pending | r.class = AllocHead;
        if r.after_pending then
          r.after_primary := r.primary;
          if r.class = AllocHead then
            r.after_bare := r.op = Lookup;
          else
            r.after_bare := bare & r.op = Lookup;
          end;
          if r.op = Update then
            r.after_slot_valid := true;
            r.after_slot := r.target;
          else
            r.after_slot_valid := slot_valid;
            if slot_valid then
              r.after_slot := slot_entry;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Q1: tag compare with the tag read in Q0, miss-queue compare. A hit
  -- gives back its entry, credit and buffer late in the cycle.
  alias r: stage[1] do
    if r.valid & r.op != Configure then
      set := SetOf(r.line);
      if isundefined(old_tag[set]) then
        r.tag_match := false;
      else
        r.tag_match := old_tag[set] = r.line;
      end;
      r.q1_hit := r.tag_match & old_valid[set];
      found := false;
      for e: MissIndex do
        r.line_match[e] := old_miss[e].live & old_miss[e].line = r.line;
        r.slot_match[e] := r.line_match[e] & old_miss[e].updated & old_miss[e].slot = r.slot;
        if r.line_match[e] then
          found := true;
        end;
      end;
      r.bound := false;
      if old_phase != Idle then
        if old_miss[install.owner].live & old_miss[install.owner].line = r.line then
          r.bound := true;
        end;
      end;
      r.early := false;
      if r.q1_hit then
        r.hold_miss := false;
        r.hold_credit := false;
        r.hold_buffer := false;
      elsif EARLY_RELEASE = 1 & !r.joined then
        for s: 2..3 do
          if stage[s].valid & stage[s].op != Configure then
            if stage[s].line = r.line & stage[s].class != Hit then
              found := true;
            end;
          end;
        end;
        if found then
          r.early := true;
          r.hold_credit := false;
          r.hold_buffer := false;
          if r.op = Lookup then
            r.hold_miss := false;
          end;
        end;
      end;
    end;
  end;

  -- A lookup that the core serves never finds its port owing a resend. Q0
  -- drops are not modelled, so a lookup whose port has gone down is skipped.
  if stage[1].valid & stage[1].op = Lookup & PortUp(PortOf(stage[1].line)) then
    if exists e: MissIndex do
         old_miss[e].busy & old_miss[e].primary & old_miss[e].state = Resend &
         PortOf(old_miss[e].line) = PortOf(stage[1].line)
       end then
      error "a lookup accepted while its port owes a resend";
    end;
  end;

  -- Q0: join of a line waiting for its fill. The release lands late in the
  -- cycle, so the request holds its entry, credit and buffer over its
  -- acceptance edge only.
  alias r: stage[0] do
    if Q0_JOIN >= 1 & r.valid & r.op = Lookup then
      found := exists e: MissIndex do
        old_miss[e].live & old_miss[e].primary & old_miss[e].state = Waiting & old_miss[e].line = r.line
      end;
      if Q0_JOIN = 2 & stage[2].valid & stage[2].op != Configure then
        if stage[2].line = r.line & stage[2].class != Hit & stage[2].class != Ignored then
          found := true;
        end;
      end;
      if found then
        r.joined := true;
        r.hold_miss := false;
        r.hold_credit := false;
        r.hold_buffer := false;
      end;
    end;
  end;

  -- Install sequencer
  switch install.phase
  case Push:
    if install.push_left = 0 then
      for e: MissIndex do
        leaving[e] := OfInstall(e);
      end;
      for e: MissIndex do
        if leaving[e] then
          FreeEntry(e);
        end;
      end;
      fill_buffer[install.buffer].state := Reading;
      undefine install;
      install.phase := Idle;
      install.blocked := 0;
      install.victim_done := false;
      install.tag_done := false;
    else
      install.push_left := install.push_left - 1;
    end;

  case Run:
    set := SetOf(InstallLine());

    -- Valid once every word is copied and no request in Q2 or Q3 is bound
    -- for the line. Its updated slots then queue their write-throughs.
    if old_victim_done & old_tag_done & (forall s: Slot do !install.dirty[s] end) then
      bound := false;
      for s: 2..3 do
        if stage[s].valid & stage[s].op != Configure then
          if stage[s].bound then
            bound := true;
          end;
        end;
      end;
      if !bound then
        if Cached(InstallLine()) then
          error "line installed twice";
        end;
        assert tag[set] = InstallLine() "valid line under a stale tag";
        valid[set] := true;
        count := 0;
        for e: MissIndex do
          if OfInstall(e) then
            miss[e].live := false;
            if miss[e].updated then
              PushWt(InstallLine(), miss[e].slot, CurrentWord(miss, miss[e].slot));
              count := count + 1;
            end;
          end;
        end;
        for e: MissIndex do
          if OfInstall(e) then
            miss[e].updated := false;
          end;
        end;
        install.push_left := 2 * count;
        install.phase := Push;
        install.blocked := 0;
      elsif install.blocked < INSTALL_STOP then
        install.blocked := install.blocked + 1;
      end;
    end;

    if install.phase = Run then
      -- Copy the lowest dirty word, unless Q3 holds an update that writes
      -- the bank in the next cycle
      if old_victim_done & (exists s: Slot do install.dirty[s] end) then
        if !(stage[3].valid & stage[3].op = Update & stage[3].class = Hit) then
          found := false;
          for s: Slot do
            if !found & install.dirty[s] then
              found := true;
              copy_slot := s;
            end;
          end;
          launch.valid := true;
          launch.install := true;
          launch.line := InstallLine();
          launch.set := set;
          launch.slot := copy_slot;
          launch.word := CurrentWord(old_miss, copy_slot);
          install.dirty[copy_slot] := false;
        end;
      end;

      -- Tag write in a cycle in which Q0 does not read the macro
      if old_victim_done & !old_tag_done & !(stage[0].valid & stage[0].op != Configure) then
        tag[set] := InstallLine();
        install.tag_done := true;
      end;

      -- Victim: never a way with a write-through in flight, nor one hit by
      -- the Q1 compare of this cycle or by a request in Q2 or Q3
      if !old_victim_done then
        eligible := true;
        if old_valid[set] then
          if WtInFlight(old_tag[set]) then
            eligible := false;
          end;
          if stage[1].valid & stage[1].op != Configure then
            if SetOf(stage[1].line) = set & stage[1].q1_hit then
              eligible := false;
            end;
          end;
          for s: 2..3 do
            if stage[s].valid & stage[s].op != Configure then
              if SetOf(stage[s].line) = set & stage[s].class = Hit then
                eligible := false;
              end;
            end;
          end;
        end;
        if eligible then
          valid[set] := false;
          undefine bank[set];
          install.victim_done := true;
        end;
      end;

      if dirty_mark then
        install.dirty[dirty_slot] := true;
      end;
    end;

  case Settle:
    if dirty_mark then
      install.dirty[dirty_slot] := true;
    end;
    install.phase := Run;

  case Start:
    install.phase := Settle;

  case Idle:
    -- The lowest filled buffer of a port that is up starts an install
    found := false;
    for b: BufferIndex do
      if !found & old_buffer[b].state = Full then
        if PortUp(PortOf(old_buffer[b].line)) then
          found := true;
          buffer := b;
        end;
      end;
    end;
    if found then
      bound := false;
      for e: MissIndex do
        if old_miss[e].busy & old_miss[e].primary then
          if old_miss[e].state = Filled & old_miss[e].buffer = buffer then
            assert !bound "two heads own one fill buffer";
            bound := true;
            install.owner := e;
          end;
        end;
      end;
      assert bound "a filled buffer without its head entry";
      install.phase := Start;
      install.buffer := buffer;
      install.victim_done := false;
      install.tag_done := false;
      install.blocked := 0;
      for s: Slot do
        install.dirty[s] := true;
      end;
      fill_buffer[buffer].state := Install;
      miss[install.owner].state := Installing;
    end;
  end;

  -- Resends after a port reset, one at a time, each waiting for a cycle
  -- without an install, then for a free credit and buffer
  switch resend_stage
  case 0:
    found := false;
    for e: MissIndex do
      if !found & ResendWaiting(e) then
        if PortUp(PortOf(miss[e].line)) then
          found := true;
          resend_index := e;
          resend_stage := 1;
        end;
      end;
    end;
  case 1:
    if old_phase = Idle then
      resend_stage := 2;
    end;
  case 2:
    resend_stage := 3;
  case 3:
    if ResendWaiting(resend_index) & PortUp(PortOf(miss[resend_index].line)) & !q3_send &
       (RESEND_RULE = 0 | !req_ready) & CreditFree() & BufferAvailable() then
      m := resend_index;
      buffer := FirstFreeBuffer();
      fill_buffer[buffer].state := Reserved;
      fill_buffer[buffer].line := miss[m].line;
      miss[m].buffer := buffer;
      miss[m].state := Waiting;
      assert fill_credits > 0 "fill request without a credit";
      fill_credits := fill_credits - 1;
      assert !fill_next.valid "two fill requests in one cycle";
      fill_next.valid := true;
      fill_next.miss := m;
      fill_next.generation := miss[m].generation;
      fill_next.line := miss[m].line;
      resend_grant := true;
      resend_stage := 0;
    elsif !ResendWaiting(resend_index) then
      resend_stage := 0;
    end;
  end;
  if resend_stage = 0 then
    undefine resend_index;
  end;

  -- A port in reset retires the waiting fills of its lines by generation.
  -- An entry that holds no update is freed, and the others resend.
  for port: Port do
    if !PortUp(port) then
      FlushCheckQueue(port);
      for e: MissIndex do
        if old_miss[e].busy & old_miss[e].primary then
          if PortOf(old_miss[e].line) = port & (old_miss[e].state = Waiting | old_miss[e].state = Filled) then
            guarded := false;
            marked := old_miss[e].updated;
            if RESET_FREE_RULE >= 1 then
              if stage[2].valid & stage[2].op != Configure then
                if stage[2].line_match[e] then
                  guarded := true;
                  marked := marked | stage[2].op = Update;
                end;
                if q2_from_4 then
                  if stage[4].after_primary = e then
                    guarded := true;
                    marked := marked | stage[2].op = Update;
                  end;
                end;
              end;
              if stage[3].valid & stage[3].op != Configure & stage[3].class != Hit & stage[3].class != Ignored then
                if !isundefined(stage[3].target) then
                  if stage[3].target = e then
                    guarded := true;
                    marked := marked | stage[3].op = Update;
                  end;
                end;
                if stage[3].primary = e then
                  guarded := true;
                  marked := marked | stage[3].op = Update;
                end;
              end;
              if EARLY_RELEASE = 1 & stage[1].valid & stage[1].op != Configure then
                if stage[1].early & stage[1].line_match[e] then
                  guarded := true;
                end;
              end;
              if stage[1].valid & stage[1].op = Update then
                if stage[1].line_match[e] then
                  marked := true;
                end;
              end;
            end;
            if RESET_FREE_RULE = 2 & marked then
              guarded := false;
            end;
            if !guarded then
              miss[e].generation := (old_miss[e].generation + 1) % GENERATION_COUNT;
              miss[e].state := Resend;
              undefine miss[e].buffer;
              if RESET_FREE_RULE = 2 & marked then
                if CoreReleased(port) then
                  reset_hold := true;
                end;
              elsif !old_miss[e].updated then
                FreeEntry(e);
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Updates that saw their port in reset and will make a head to resend
  alias r: stage[1] do
    if r.valid & r.op = Update & !r.q1_hit then
      if CoreReleased(PortOf(r.line)) & !UpNext(PortOf(r.line)) then
        reset_hold := true;
      end;
    end;
  end;
  for s: 2..3 do
    if stage[s].valid & stage[s].op = Update & stage[s].class = AllocHead then
      if !stage[s].send & CoreReleased(PortOf(stage[s].line)) then
        reset_hold := true;
      end;
    end;
  end;

  -- Read side
  for port: Port do
    waits[port] := FILL_TURNS = 1 & port != fill_priority & FillReturn(port) & FillReturn(1 - port);
  end;
  for port: Port do
    if returns[port].valid & !waits[port] then
      if FillReturn(port) then
        fill_priority := 1 - port;
      end;
      Arrive(port);
    end;
  end;

  for b: BufferIndex do
    if freeable[b] then
      ClearBuffer(b);
    end;
  end;

  -- Configuration waits in Q0 for an empty block
  if stage[0].valid & stage[0].op = Configure then
    if (forall s: 1..5 do !stage[s].valid end) & BlockIdle() then
      for s: SetIndex do
        valid[s] := false;
        undefine bank[s];
      end;
      ClearRequest(stage[0]);
    end;
  end;

  -- Advance
  for s := 5 to 2 by -1 do
    stage[s] := stage[s - 1];
  end;
  if stage[0].valid & stage[0].op = Configure then
    ClearRequest(stage[1]);
  else
    stage[1] := stage[0];
    ClearRequest(stage[0]);
  end;
  if stage[5].valid & stage[5].op = Update & stage[5].class != Hit then
    ClearRequest(stage[5]);
  end;
  for s: Stage do
    Tidy(s);
  end;

  -- Q0: request register
  if accept then
    ClearRequest(request);
    request.valid := true;
    request.op := op;
    if op != Configure then
      request.line := line;
      request.slot := slot;
      request.class := Unresolved;
      request.hold_check := op = Lookup;
      request.hold_miss := true;
      request.hold_credit := true;
      request.hold_buffer := true;
      request.hold_wt := op = Update;
      request.joined := false;
      if op = Lookup then
        request.expected := 0;
      end;
    end;
    stage[0] := request;
    requests_left := requests_left - 1;
    if op = Update then
      Shift(line, slot);
    end;
  end;

  -- Scheduler moves at the same edge, and samples the fill request register
  if wt_leave then
    WtLeaves();
  end;
  if issue_a then
    Issue(0);
  end;
  if issue_b then
    Issue(1);
  end;
  if fill_out.valid then
    alias queue: requests[PortOf(fill_out.line)] do
      queue.item[queue.count] := fill_out;
      queue.count := queue.count + 1;
    end;
  end;
  fill_out := fill_next;

  -- Port A reset: the core side ends, and port_up follows two cycles later
  if release then
    port_reset[0] := Rising;
    reset_clocks := 0;
  elsif port_reset[0] = Held & reset_clocks < RESET_CYCLES then
    reset_clocks := reset_clocks + 1;
  elsif port_reset[0] = Rising then
    if reset_clocks = RISE_CYCLES - 1 then
      port_reset[0] := Running;
      reset_clocks := 0;
    else
      reset_clocks := reset_clocks + 1;
    end;
  end;

  bubble_given := bubble_request & (bubble_given | bubble_now);
  req_ready := ReadyNext(held | resend_grant | (RESEND_RULE = 2 & reset_hold));
end;

function Inputs(issue_a: boolean; issue_b: boolean; wt_leave: boolean; release: boolean): boolean;
begin
  return (issue_a -> port_reset[0] = Running) &
         (issue_b -> port_reset[1] = Running) &
         (wt_leave -> wt_queue.count > 0) &
         (release -> (port_reset[0] = Held & reset_clocks = RESET_CYCLES));
end;

-- Start after a core reset, cold or with line 0 and line 2 already cached,
-- so that the request budget goes to the hazards rather than to warm-up

ruleset warm_a: boolean; warm_b: boolean do
startstate "core reset"
begin
  for s: Stage do
    ClearRequest(stage[s]);
  end;
  for set: SetIndex do
    valid[set] := false;
    undefine tag[set];
    undefine bank[set];
  end;
  undefine launch;
  launch.valid := false;
  for m: MissIndex do
    undefine miss[m];
    miss[m].generation := 0;
    FreeEntry(m);
  end;
  undefine install;
  install.phase := Idle;
  install.victim_done := false;
  install.tag_done := false;
  install.blocked := 0;
  bubble_given := false;
  fill_priority := 0;
  for buffer: BufferIndex do
    ClearBuffer(buffer);
  end;
  undefine fill_out;
  fill_out.valid := false;
  resend_stage := 0;
  undefine resend_index;
  for port: Port do
    FlushCheckQueue(port);
    requests[port].count := 0;
    undefine requests[port].item;
    ClearReturn(port);
    port_reset[port] := Running;
  end;
  for line: Line do
    for slot: Slot do
      dram[line][slot] := 0;
    end;
  end;
  wt_queue.count := 0;
  undefine wt_queue.item;
  fill_credits := FILL_CREDITS;
  reset_clocks := 0;
  requests_left := REQUEST_BUDGET;
  resets_left := RESET_BUDGET;
  draining := false;
  req_ready := true;
  for set: SetIndex do
    if (set = 0 & warm_a) | (set = 1 & warm_b) then
      valid[set] := true;
      tag[set] := 2 * set;
      for slot: Slot do
        bank[set][slot] := 0;
      end;
    end;
  end;
end;
end;

-- Clock, with the request offered in this cycle, what the scheduler does at
-- its closing edge, and the end of a port A reset

ruleset issue_a: boolean; issue_b: boolean; wt_leave: boolean; release: boolean do

  rule "idle cycle"
    Inputs(issue_a, issue_b, wt_leave, release)
  ==>
  begin
    Clock(Lookup, 0, 0, false, issue_a, issue_b, wt_leave, release);
  end;

  rule "configuration accepted"
    req_ready & !draining & requests_left > 0 &
    Inputs(issue_a, issue_b, wt_leave, release)
  ==>
  begin
    Clock(Configure, 0, 0, true, issue_a, issue_b, wt_leave, release);
  end;

  ruleset line: Line; slot: Slot do

    rule "lookup accepted"
      req_ready & !draining & requests_left > 0 & (line != 2 | slot = 0) &
      (port_reset[PortOf(line)] = Running | (port_reset[PortOf(line)] = Rising & reset_clocks = RISE_CYCLES - 1)) &
      Inputs(issue_a, issue_b, wt_leave, release)
    ==>
    begin
      Clock(Lookup, line, slot, true, issue_a, issue_b, wt_leave, release);
    end;

    rule "update accepted"
      req_ready & !draining & requests_left > 0 & (line != 2 | slot = 0) &
      Inputs(issue_a, issue_b, wt_leave, release)
    ==>
    begin
      Clock(Update, line, slot, true, issue_a, issue_b, wt_leave, release);
    end;

  end;

end;

-- Port A reset. The scheduler discards its unissued reads and fill requests
-- of the port when it asserts the reset, and reads in flight are lost.

rule "scheduler asserts the port A reset"
  !draining & resets_left > 0 & requests_left > 0 & port_reset[0] = Running
==>
begin
  resets_left := resets_left - 1;
  requests_left := requests_left - 1;
  port_reset[0] := Asserted;
  ClearReturn(0);
  while requests[0].count > 0 do
    PopRequest(0);
    fill_credits := fill_credits + 1;
  end;
end;

rule "block sees the port A reset"
  port_reset[0] = Asserted
==>
begin
  port_reset[0] := Held;
  reset_clocks := 0;
  FlushCheckQueue(0);
end;

-- Ownership

invariant "a line has at most one head entry"
  forall a: MissIndex do forall b: MissIndex do
    (a != b & miss[a].busy & miss[a].primary & miss[b].busy & miss[b].primary) -> miss[a].line != miss[b].line
  end end;

invariant "a line with a live miss entry is not valid in the cache"
  forall m: MissIndex do
    miss[m].live -> !Cached(miss[m].line)
  end;

invariant "a slot entry belongs to an updated head of its line"
  forall m: MissIndex do
    (miss[m].live & !miss[m].primary) ->
      (miss[m].updated & miss[miss[m].owner].live & miss[miss[m].owner].primary &
       miss[miss[m].owner].line = miss[m].line & miss[miss[m].owner].updated &
       miss[miss[m].owner].slot != miss[m].slot)
  end;

invariant "a slot has at most one updated entry"
  forall a: MissIndex do forall b: MissIndex do
    (a != b & miss[a].busy & miss[b].busy & miss[a].updated & miss[b].updated & miss[a].line = miss[b].line) ->
      miss[a].slot != miss[b].slot
  end end;

-- Data, whenever no request is in flight

invariant "a cached word equals the parity of the DRAM data"
  PipelineEmpty() ->
    forall set: SetIndex do
      valid[set] -> forall slot: Slot do bank[set][slot] = 0 end
    end;

invariant "a missing line's DRAM check word and its folds make the current parity"
  PipelineEmpty() ->
    forall m: MissIndex do
      (miss[m].live & miss[m].primary) ->
        forall slot: Slot do
          (dram[miss[m].line][slot] + LineFold(m, slot)) % VERSION_COUNT = 0
        end
    end;

invariant "a filled or installing line's fill buffer and folds make the current parity"
  PipelineEmpty() ->
    forall m: MissIndex do
      (miss[m].live & miss[m].primary & (miss[m].state = Filled | miss[m].state = Installing)) ->
        forall slot: Slot do
          (fill_buffer[miss[m].buffer].word[slot] + LineFold(m, slot)) % VERSION_COUNT = 0
        end
    end;

invariant "write-through reservations fit the queue"
  wt_queue.count + WtReserved() + HeldCount(0, HoldWt) <= WT_DEPTH;

-- Order

invariant "DRAM's check line equals the cached copy once write-throughs drain"
  PipelineEmpty() ->
    forall set: SetIndex do
      valid[set] -> forall slot: Slot do Drained(tag[set], slot) = bank[set][slot] end
    end;

invariant "an uncached line's DRAM check line is current"
  forall line: Line do
    (!Cached(line) & !EntryOf(line)) ->
      (!WtQueued(line) & (PipelineEmpty() -> forall slot: Slot do dram[line][slot] = 0 end))
  end;

-- Deadlock

-- The scheduler may stop sending requests at any time, and the block must
-- then drain. A state whose every move leads back to itself is reported.
rule "scheduler stops sending requests"
  !draining
==>
begin
  draining := true;
end;

rule "block drained"
  draining & PipelineEmpty() & BlockIdle() & port_reset[0] = Running
==>
begin
  draining := false;
end;
