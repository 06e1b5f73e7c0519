-- Chiffchaff-CSC lookup and update pipeline, Q0 to Q5, one rule per core_clk cycle

-- Lines 0 and 1 share set 0 and read port A, line 2 sits alone in set 1 on
-- port B and uses slot 0 only. Each set has one way, and both sets keep their
-- words in one bank, as sets 0 and 4 do in the block, so that Q4 and the
-- install sequencer contend for its write port. A slot is a whole bank word.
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

  -- Resend after a port reset: 0 leaves whenever a credit and a buffer are
  -- free, 1 also holds acceptance while a resend of a running port waits.
  RESEND_RULE: 1;

  -- A port reset frees a miss entry that holds no update: 0 at once, 1 only
  -- when no update bound to the entry is in Q1 to Q3.
  RESET_FREE_RULE: 1;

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

  Op: enum { Lookup, Update, Configure };
  Class: enum { Unresolved, Hit, Join, InstallRead, Allocate, Dropped };

  Request: record
    valid: boolean;
    op: Op;
    line: Line;
    slot: Slot;
    tag_match: boolean;
    found: boolean;
    found_miss: MissIndex;
    found_installing: boolean;
    class: Class;
    miss: MissIndex;
    read_word: Version;
    read_bad: boolean;
    word: Version;
    expected: Version;
    buffer: BufferIndex;
    hold_check: boolean;
    hold_miss: boolean;
    hold_credit: boolean;
    hold_buffer: boolean;
    hold_wt: boolean;
  end;

  BankWord: record
    valid: boolean;
    set: SetIndex;
    slot: Slot;
    word: Version;
  end;

  Phase: enum { Free, Allocated, Requested, Resend, Buffered, Installing };

  MissEntry: record
    phase: Phase;
    line: Line;
    generation: Generation;
    fold: Words;
    updated: Flags;
    buffer: BufferIndex;
  end;

  InstallState: record
    active: boolean;
    miss: MissIndex;
    word: Words;
    victim_chosen: boolean;
    tag_written: boolean;
    copied: Flags;
    marked: Flags;
  end;

  FillBuffer: record
    full: boolean;
    line: Line;
    word: Words;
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

  ResetPhase: enum { Running, Asserted, Held };

  Hold: enum { HoldCheck, HoldMiss, HoldCredit, HoldBuffer, HoldWt };

var
  stage: array [Stage] of Request;
  valid: array [SetIndex] of boolean;
  tag: array [SetIndex] of Line;
  bank: array [SetIndex] of Words;
  forward: BankWord;
  miss: array [MissIndex] of MissEntry;
  install: InstallState;
  fill_buffer: array [Port] of array [BufferIndex] of FillBuffer;
  check_queue: array [Port] of CheckQueue;
  wt_queue: WtQueue;
  fill_credits: 0..FILL_CREDITS;
  dram: array [Line] of Words;
  requests: array [Port] of RequestQueue;
  returns: array [Port] of ReadReturn;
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

-- Tables

function Live(m: MissIndex): boolean;
begin
  return miss[m].phase != Free;
end;

function EntryOf(line: Line): boolean;
begin
  return exists m: MissIndex do Live(m) & miss[m].line = line end;
end;

function Cached(line: Line): boolean;
begin
  if !valid[SetOf(line)] then
    return false;
  end;
  return tag[SetOf(line)] = line;
end;

function InstallLine(): Line;
begin
  return miss[install.miss].line;
end;

-- The line whose words a bank holds, if any
function BankHolds(set: SetIndex; line: Line): boolean;
begin
  if valid[set] then
    return tag[set] = line;
  end;
  if install.active & install.victim_chosen then
    return InstallLine() = line & SetOf(line) = set;
  end;
  return false;
end;

function HoldsBuffer(m: MissIndex): boolean;
begin
  return miss[m].phase = Allocated | miss[m].phase = Requested |
         miss[m].phase = Buffered | miss[m].phase = Installing;
end;

function PendingUser(request: Request): boolean;
begin
  return request.valid & request.op = Lookup &
         (request.class = Join | request.class = Allocate) &
         !isundefined(request.buffer);
end;

-- A fill buffer is taken while a miss entry, a pending lookup in the
-- pipeline or a pending check-queue entry refers to it
function BufferFree(port: Port; buffer: BufferIndex): boolean;
begin
  for m: MissIndex do
    if HoldsBuffer(m) then
      if PortOf(miss[m].line) = port & miss[m].buffer = buffer then
        return false;
      end;
    end;
  end;
  for s: Stage do
    if PendingUser(stage[s]) then
      if PortOf(stage[s].line) = port & stage[s].buffer = buffer then
        return false;
      end;
    end;
  end;
  for i: 0..CHECK_DEPTH-1 do
    if i < check_queue[port].count then
      if check_queue[port].item[i].pending then
        if !isundefined(check_queue[port].item[i].buffer) then
          if check_queue[port].item[i].buffer = buffer then
            return false;
          end;
        end;
      end;
    end;
  end;
  return true;
end;

function FirstFreeBuffer(port: Port): BufferIndex;
begin
  for buffer: BufferIndex do
    if BufferFree(port, buffer) then
      return buffer;
    end;
  end;
  error "no free fill buffer";
end;

function FirstFreeMiss(): MissIndex;
begin
  for m: MissIndex do
    if !Live(m) then
      return m;
    end;
  end;
  error "no free miss entry";
end;

function WtReserved(): 0..MISS_COUNT * SLOT_COUNT;
var
  total: 0..MISS_COUNT * SLOT_COUNT;
begin
  total := 0;
  for m: MissIndex do
    if Live(m) then
      for slot: Slot do
        if miss[m].updated[slot] then
          total := total + 1;
        end;
      end;
    end;
  end;
  return total;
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
        case HoldBuffer: held := stage[s].hold_buffer & PortOf(stage[s].line) = port;
        else held := stage[s].hold_wt;
      end;
      if held then
        total := total + 1;
      end;
    end;
  end;
  return total;
end;

function FreeBuffers(port: Port): 0..BUFFER_COUNT;
var
  total: 0..BUFFER_COUNT;
begin
  total := 0;
  for buffer: BufferIndex do
    if BufferFree(port, buffer) then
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
    if !Live(m) then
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

function BufferAvailable(port: Port): boolean;
begin
  return FreeBuffers(port) > HeldCount(port, HoldBuffer);
end;

function WtFree(): boolean;
begin
  return wt_queue.count + WtReserved() + HeldCount(0, HoldWt) < WT_DEPTH;
end;

function ResendWaiting(): boolean;
begin
  return exists m: MissIndex do
    miss[m].phase = Resend & port_reset[PortOf(miss[m].line)] = Running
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
         (forall m: MissIndex do !Live(m) end) &
         !install.active &
         wt_queue.count = 0;
end;

-- req_ready is registered: it falls in the cycle after an acceptance that
-- left any resource without a free unit
function ReadyNext(): boolean;
begin
  if ConfigureInFlight() then
    return false;
  end;
  if install.active & install.victim_chosen & !install.tag_written then
    return false;
  end;
  if RESEND_RULE = 1 & ResendWaiting() then
    return false;
  end;
  return MissFree() & CreditFree() & CheckFree(0) & CheckFree(1) &
         BufferAvailable(0) & BufferAvailable(1) & WtFree();
end;

-- Upkeep

procedure ClearRequest(var request: Request);
begin
  undefine request;
  request.valid := false;
end;

procedure ReleaseMissHolds(var request: Request);
begin
  request.hold_miss := false;
  request.hold_credit := false;
  request.hold_buffer := false;
end;

procedure ClearFillBuffer(port: Port; buffer: BufferIndex);
begin
  fill_buffer[port][buffer].full := false;
  undefine fill_buffer[port][buffer].line;
  undefine fill_buffer[port][buffer].word;
end;

procedure ReleaseBuffers();
begin
  for port: Port do
    for buffer: BufferIndex do
      if BufferFree(port, buffer) then
        ClearFillBuffer(port, buffer);
      end;
    end;
  end;
end;

procedure FreeEntry(m: MissIndex);
begin
  miss[m].phase := Free;
  undefine miss[m].line;
  undefine miss[m].fold;
  undefine miss[m].updated;
  undefine miss[m].buffer;
end;

procedure SendFill(m: MissIndex);
var
  port: Port;
begin
  port := PortOf(miss[m].line);
  assert fill_credits > 0 "fill request without a credit";
  fill_credits := fill_credits - 1;
  miss[m].phase := Requested;
  requests[port].item[requests[port].count].miss := m;
  requests[port].item[requests[port].count].generation := miss[m].generation;
  requests[port].item[requests[port].count].line := miss[m].line;
  requests[port].count := requests[port].count + 1;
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

-- An accepted update moves the DRAM data on, so every absolute copy of its
-- slot falls one behind. Folded parities and stored folds are differences.
procedure Shift(line: Line; slot: Slot);
begin
  if BankHolds(SetOf(line), line) then
    if !isundefined(bank[SetOf(line)][slot]) then
      bank[SetOf(line)][slot] := Previous(bank[SetOf(line)][slot]);
    end;
    if forward.valid then
      if forward.set = SetOf(line) & forward.slot = slot then
        forward.word := Previous(forward.word);
      end;
    end;
  end;
  if install.active then
    if InstallLine() = line then
      install.word[slot] := Previous(install.word[slot]);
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
        if !isundefined(stage[s].word) & (stage[s].class = Hit | stage[s].class = InstallRead) then
          stage[s].word := Previous(stage[s].word);
        end;
      end;
    end;
  end;
  for port: Port do
    for buffer: BufferIndex do
      if fill_buffer[port][buffer].full then
        if fill_buffer[port][buffer].line = line then
          fill_buffer[port][buffer].word[slot] := Previous(fill_buffer[port][buffer].word[slot]);
        end;
      end;
    end;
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
    if miss[m].phase = Requested & miss[m].generation = item.generation then
      assert miss[m].line = item.line "fill taken for another line";
      fill_buffer[port][miss[m].buffer].full := true;
      fill_buffer[port][miss[m].buffer].line := item.line;
      fill_buffer[port][miss[m].buffer].word := item.word;
      miss[m].phase := Buffered;
    end;
  else
    assert check_queue[port].count > 0 "data line without a check-queue entry";
    assert check_queue[port].issued > 0 "data line ahead of its read";
    head := check_queue[port].item[0];
    if head.pending then
      if isundefined(head.buffer) then
        error "data reached the merge before its fill was requested";
      end;
      if !fill_buffer[port][head.buffer].full then
        error "data reached the merge before its fill";
      end;
      assert fill_buffer[port][head.buffer].line = head.line "fill buffer holds another line";
      word := (fill_buffer[port][head.buffer].word[head.slot] + head.word) % VERSION_COUNT;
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
  old_tag: array [SetIndex] of Line;
  old_miss: array [MissIndex] of MissEntry;
  write: BankWord;
  base: Version;
  m: MissIndex;
  set: SetIndex;
  copy_slot: Slot;
  found: boolean;
  bound: boolean;
  eligible: boolean;
  fill_due: boolean;
  q3_fold: boolean;
begin
  old_tag := tag;
  old_miss := miss;
  undefine write;
  write.valid := false;
  fill_due := false;

  -- Q5: check word into the check queue, write-through, fixed-latency fill
  request := stage[5];
  if request.valid & request.op != Configure then
    if request.op = Lookup & request.class != Dropped then
      if port_reset[PortOf(request.line)] = Held then
        request.hold_check := false;
      else
        alias item: check_queue[PortOf(request.line)].item[check_queue[PortOf(request.line)].count] do
          item.line := request.line;
          item.slot := request.slot;
          if request.class = Hit | request.class = InstallRead then
            item.pending := false;
            item.word := Difference(request.word, request.expected);
          else
            item.pending := true;
            item.word := request.word;
            item.expected := request.expected;
            if !isundefined(request.buffer) then
              item.buffer := request.buffer;
            end;
          end;
        end;
        check_queue[PortOf(request.line)].count := check_queue[PortOf(request.line)].count + 1;
      end;
    end;
    if request.op = Update & request.class = Hit then
      PushWt(request.line, request.slot, request.word);
    end;
    if request.class = Allocate & request.hold_credit then
      if miss[request.miss].phase = Allocated & miss[request.miss].line = request.line &
         port_reset[PortOf(request.line)] != Held then
        fill_credits := fill_credits - 1;
        miss[request.miss].phase := Requested;
        alias queue: requests[PortOf(request.line)] do
          queue.item[queue.count].miss := request.miss;
          queue.item[queue.count].generation := miss[request.miss].generation;
          queue.item[queue.count].line := request.line;
          queue.count := queue.count + 1;
        end;
        fill_due := true;
      end;
    end;
  end;

  -- Q4: bank read data, forwarding, update, bank write
  alias r: stage[4] do
    if r.valid & r.op != Configure then
      set := SetOf(r.line);
      if r.class = Hit then
        if forward.valid & forward.set = set & forward.slot = r.slot then
          base := forward.word;
        else
          if r.read_bad then
            error "bank word read in the cycle it was written, without a forward";
          end;
          base := r.read_word;
        end;
        if r.op = Lookup then
          r.word := base;
        else
          r.word := Next(base);
          write.valid := true;
          write.set := set;
          write.slot := r.slot;
          write.word := r.word;
        end;
      end;
    end;
  end;

  -- Install words go to the bank in cycles in which Q4 does not write it
  if install.active & install.victim_chosen then
    set := SetOf(InstallLine());
    if !write.valid then
      found := false;
      for s: Slot do
        if !found & (!install.copied[s] | install.marked[s]) then
          found := true;
          copy_slot := s;
        end;
      end;
      if found then
        write.valid := true;
        write.set := set;
        write.slot := copy_slot;
        write.word := install.word[copy_slot];
        install.copied[copy_slot] := true;
        install.marked[copy_slot] := false;
      end;
    end;
  end;

  -- Q4 against the install buffer
  alias r: stage[4] do
    if r.valid & r.op != Configure then
      if r.class = InstallRead then
        base := install.word[r.slot];
        if r.op = Lookup then
          r.word := base;
        else
          r.word := Next(base);
          install.word[r.slot] := r.word;
          if install.copied[r.slot] then
            install.marked[r.slot] := true;
          end;
          miss[install.miss].updated[r.slot] := true;
          r.hold_wt := false;
        end;
      end;
    end;
  end;

  -- Q3: bank read address, miss entry allocation or fold
  q3_fold := false;
  alias r: stage[3] do
    if r.valid & r.op != Configure then
      set := SetOf(r.line);
      if r.op = Lookup & port_reset[PortOf(r.line)] = Held then
        r.class := Dropped;
        r.hold_check := false;
        ReleaseMissHolds(r);
      elsif r.class = Hit then
        if write.valid & write.set = set & write.slot = r.slot then
          r.read_bad := true;
        else
          r.read_bad := false;
          r.read_word := bank[set][r.slot];
        end;
        ReleaseMissHolds(r);
      elsif r.class = Join then
        m := r.miss;
        if miss[m].phase = Free then
          error "request bound to a miss entry that was freed";
        end;
        assert miss[m].line = r.line "request bound to another line's miss entry";
        if miss[m].phase = Installing then
          r.class := InstallRead;
        elsif r.op = Update then
          miss[m].fold[r.slot] := Next(miss[m].fold[r.slot]);
          if !miss[m].updated[r.slot] then
            miss[m].updated[r.slot] := true;
          end;
          r.hold_wt := false;
          q3_fold := true;
        else
          r.word := miss[m].fold[r.slot];
          if miss[m].phase != Resend then
            r.buffer := miss[m].buffer;
          end;
        end;
        ReleaseMissHolds(r);
      elsif r.class = InstallRead then
        ReleaseMissHolds(r);
      elsif r.class = Allocate then
        if EntryOf(r.line) then
          error "a second miss entry for one line";
        end;
        m := FirstFreeMiss();
        r.miss := m;
        miss[m].line := r.line;
        for s: Slot do
          miss[m].fold[s] := 0;
          miss[m].updated[s] := false;
        end;
        if r.op = Update then
          miss[m].fold[r.slot] := 1;
          miss[m].updated[r.slot] := true;
          r.hold_wt := false;
        else
          r.word := 0;
        end;
        if port_reset[PortOf(r.line)] = Held then
          miss[m].phase := Resend;
          r.hold_credit := false;
        else
          miss[m].buffer := FirstFreeBuffer(PortOf(r.line));
          miss[m].phase := Allocated;
          if r.op = Lookup then
            r.buffer := miss[m].buffer;
          end;
        end;
        r.hold_miss := false;
        r.hold_buffer := false;
      end;
    end;
  end;

  -- Bank writes land at the closing edge, through the update slice
  if write.valid then
    bank[write.set][write.slot] := write.word;
    forward := write;
  end;

  -- Q2: tag compare, miss-queue compare with the Q2 and Q3 misses. A request
  -- that will not allocate gives back its entry, credit and buffer here.
  alias r: stage[2] do
    if r.valid & r.op != Configure then
      if r.tag_match & valid[SetOf(r.line)] then
        r.class := Hit;
        ReleaseMissHolds(r);
      elsif r.found then
        r.miss := r.found_miss;
        if r.found_installing then
          r.class := InstallRead;
        else
          r.class := Join;
        end;
        ReleaseMissHolds(r);
      else
        r.class := Allocate;
        for s: 3..4 do
          if r.class = Allocate & stage[s].valid & stage[s].op != Configure then
            if stage[s].line = r.line &
               (stage[s].class = Join | stage[s].class = Allocate | stage[s].class = InstallRead) then
              r.miss := stage[s].miss;
              if stage[s].class = InstallRead then
                r.class := InstallRead;
              else
                r.class := Join;
              end;
              ReleaseMissHolds(r);
            end;
          end;
        end;
      end;
    end;
  end;

  -- Install completes when every word is in the bank, none is marked for
  -- rewriting, and no request bound for the install buffer is in Q1 to Q4
  if install.active & install.victim_chosen & install.tag_written &
     (forall s: Slot do install.copied[s] & !install.marked[s] end) then
    bound := false;
    if stage[1].valid & stage[1].op != Configure then
      if stage[1].line = InstallLine() then
        bound := true;
      end;
    end;
    for s: 2..4 do
      if stage[s].valid & stage[s].op != Configure then
        if (stage[s].class = Join | stage[s].class = InstallRead) & stage[s].miss = install.miss then
          bound := true;
        end;
      end;
    end;
    if !bound then
      set := SetOf(InstallLine());
      if Cached(InstallLine()) then
        error "line installed twice";
      end;
      valid[set] := true;
      assert tag[set] = InstallLine() "valid line under a stale tag";
      for s: Slot do
        if miss[install.miss].updated[s] then
          PushWt(InstallLine(), s, install.word[s]);
        end;
      end;
      FreeEntry(install.miss);
      undefine install;
      install.active := false;
    end;
  end;

  -- Tag write in a cycle in which Q1 leaves the tag macro free
  if install.active & install.victim_chosen & !install.tag_written & !stage[1].valid then
    tag[SetOf(InstallLine())] := InstallLine();
    install.tag_written := true;
  end;

  -- Victim: never a way with a write-through in flight or hit in Q2 or Q3
  if install.active & !install.victim_chosen then
    set := SetOf(InstallLine());
    eligible := true;
    if valid[set] then
      if WtInFlight(tag[set]) then
        eligible := false;
      end;
      for s: 2..3 do
        if stage[s].valid & stage[s].op != Configure then
          if stage[s].class = Hit & SetOf(stage[s].line) = set then
            eligible := false;
          end;
        end;
      end;
    end;
    if eligible then
      valid[set] := false;
      undefine bank[set];
      if forward.valid then
        if forward.set = set then
          undefine forward;
          forward.valid := false;
        end;
      end;
      install.victim_chosen := true;
    end;
  end;

  -- A buffered fill moves to the install buffer, not while Q3 folds into it
  if !install.active then
    found := false;
    for e: MissIndex do
      if !found & miss[e].phase = Buffered then
        if !(q3_fold & stage[3].miss = e) then
          found := true;
          m := e;
        end;
      end;
    end;
    if found then
      install.active := true;
      install.miss := m;
      for s: Slot do
        install.word[s] := (fill_buffer[PortOf(miss[m].line)][miss[m].buffer].word[s] + old_miss[m].fold[s]) % VERSION_COUNT;
        install.copied[s] := false;
        install.marked[s] := false;
      end;
      install.victim_chosen := false;
      install.tag_written := false;
      miss[m].phase := Installing;
      undefine miss[m].fold;
    end;
  end;

  -- Q1: tag macro read and miss-queue compare
  alias r: stage[1] do
    if r.valid & r.op != Configure then
      if isundefined(old_tag[SetOf(r.line)]) then
        r.tag_match := false;
      else
        r.tag_match := old_tag[SetOf(r.line)] = r.line;
      end;
      r.found := false;
      for e: MissIndex do
        if old_miss[e].phase != Free then
          if old_miss[e].line = r.line then
            r.found := true;
            r.found_miss := e;
            r.found_installing := old_miss[e].phase = Installing;
          end;
        end;
      end;
    end;
  end;

  -- Read side
  for port: Port do
    if returns[port].valid then
      Arrive(port);
    end;
  end;

  -- Configuration waits in Q0 for an empty block
  if stage[0].valid & stage[0].op = Configure then
    if (forall s: 1..5 do !stage[s].valid end) & BlockIdle() then
      for s: SetIndex do
        valid[s] := false;
        undefine bank[s];
        undefine forward;
        forward.valid := false;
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
  for s: Stage do
    if stage[s].valid & stage[s].op != Configure then
      if !stage[s].hold_check & !stage[s].hold_miss & !stage[s].hold_credit &
         !stage[s].hold_buffer & !stage[s].hold_wt & stage[s].class = Dropped then
        ClearRequest(stage[s]);
      end;
    end;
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

  -- Resent fills take a free credit and buffer when no fixed fill is due
  if !fill_due then
    found := false;
    for e: MissIndex do
      if !found & miss[e].phase = Resend then
        if port_reset[PortOf(miss[e].line)] != Held & CreditFree() & BufferAvailable(PortOf(miss[e].line)) then
          found := true;
          miss[e].buffer := FirstFreeBuffer(PortOf(miss[e].line));
          SendFill(e);
        end;
      end;
    end;
  end;

  ReleaseBuffers();

  -- Scheduler moves at the same edge
  if wt_leave then
    WtLeaves();
  end;
  if issue_a then
    Issue(0);
  end;
  if issue_b then
    Issue(1);
  end;

  -- The core sees the end of a port reset at an edge
  if release then
    port_reset[0] := Running;
    reset_clocks := 0;
  elsif port_reset[0] = Held & reset_clocks < RESET_CYCLES then
    reset_clocks := reset_clocks + 1;
  end;
  req_ready := ReadyNext();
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
  for m: MissIndex do
    miss[m].generation := 0;
    FreeEntry(m);
  end;
  undefine install;
  install.active := false;
  undefine forward;
  forward.valid := false;
  for port: Port do
    for buffer: BufferIndex do
      ClearFillBuffer(port, buffer);
    end;
    check_queue[port].count := 0;
    check_queue[port].issued := 0;
    undefine check_queue[port].item;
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
      port_reset[PortOf(line)] = Running &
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
var
  busy: boolean;
begin
  port_reset[0] := Held;
  reset_clocks := 0;
  check_queue[0].count := 0;
  check_queue[0].issued := 0;
  undefine check_queue[0].item;
  for buffer: BufferIndex do
    ClearFillBuffer(0, buffer);
  end;
  for m: MissIndex do
    if Live(m) & miss[m].phase != Installing then
      if PortOf(miss[m].line) = 0 then
        miss[m].generation := (miss[m].generation + 1) % GENERATION_COUNT;
        busy := false;
        for s: 1..3 do
          if stage[s].valid & stage[s].op = Update then
            if stage[s].line = miss[m].line & (s < 3 | stage[s].class = Join) then
              busy := true;
            end;
          end;
        end;
        if (exists slot: Slot do miss[m].updated[slot] end) | (RESET_FREE_RULE = 1 & busy) then
          miss[m].phase := Resend;
          undefine miss[m].buffer;
        else
          FreeEntry(m);
        end;
      end;
    end;
  end;
  ReleaseBuffers();
end;


-- Ownership

invariant "a line has at most one miss entry"
  forall a: MissIndex do forall b: MissIndex do
    (a != b & Live(a) & Live(b)) -> miss[a].line != miss[b].line
  end end;

invariant "a line with a miss entry is not valid in the cache"
  forall m: MissIndex do
    Live(m) -> !Cached(miss[m].line)
  end;

-- Data, whenever no request is in flight

invariant "a cached word equals the parity of the DRAM data"
  PipelineEmpty() ->
    forall set: SetIndex do
      valid[set] -> forall slot: Slot do bank[set][slot] = 0 end
    end;

invariant "the install buffer holds the current parity"
  (PipelineEmpty() & install.active) ->
    forall slot: Slot do install.word[slot] = 0 end;

invariant "a pending line's DRAM check word and its folds make the current parity"
  PipelineEmpty() ->
    forall m: MissIndex do
      (miss[m].phase = Allocated | miss[m].phase = Requested |
       miss[m].phase = Resend | miss[m].phase = Buffered) ->
        forall slot: Slot do
          (dram[miss[m].line][slot] + miss[m].fold[slot]) % VERSION_COUNT = 0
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
