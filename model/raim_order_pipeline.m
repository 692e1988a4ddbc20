-- ============================================================================
-- raim_order_pipeline.m : port ordering unit, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINES           : 3;
  WRITES          : 3;
  SLOTS           : 3;
  LOG_DEPTH       : 5;
  LINK_DEPTH      : 2;
  RETRY_LIMIT     : 1;
  COMMANDS        : 3;
  SCRUBS          : 1;
  FAULTS          : 1;

-- A host read is held in its slot, so the read table is as large as the slots
  READS           : SLOTS;

-- Scrub reserve, never credited to the host
  RESERVE_SLOTS   : 1;
  RESERVE_ENTRIES : 1;
  RESERVE_ITEMS   : 2;

  HOST_SLOTS      : SLOTS - RESERVE_SLOTS;
  HOST_ENTRIES    : WRITES - RESERVE_ENTRIES;
  HOST_ITEMS      : LOG_DEPTH - RESERVE_ITEMS;

-- ----------------------------------------------------------------------------
-- Stalls and bypasses
-- ----------------------------------------------------------------------------

-- Each rule can be switched off to reproduce the counterexample that it fixes.
  RULE_SLOT_IN_ORDER   : true;
  RULE_MATCH_BYPASS    : true;
  RULE_MASK_BYPASS     : true;
  RULE_RETRY_OWN_ORDER : true;
  RULE_ACK_UNMARKED    : true;
  RULE_SCRUB_RESERVE   : true;
  RULE_RESERVE_FREE    : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line       : 0..LINES-1;
  ReadIndex  : 0..READS-1;
  WriteIndex : 0..WRITES-1;
  SlotIndex  : 0..SLOTS-1;
  Depth      : 0..LINK_DEPTH-1;
  LogIndex   : 0..LOG_DEPTH-1;
  Sequence   : 0..COMMANDS-1;
  Applied    : -1..COMMANDS-1;
  Tries      : 0..RETRY_LIMIT;
  Index      : 0..WRITES-1;

  HostInput  : 0..3*LINES;
  Choice     : 0..READS+2*WRITES+1;

  Kind       : enum { HostRead, FullWrite, PartialWrite };
  Source     : enum { NoIssue, ReadSource, MergeSource, WriteSource, ScrubReadSource };
  AnswerKind : enum { NoAnswer, AnswerGood, AnswerFault };

  ReadStage  : enum { ReadWait, ReadIssued, ReadFilled };
  WriteStage : enum { Reserved, MergeWait, MergeIssued, DataWait, WriteReady, WriteIssued };
  ScrubStage : enum { ScrubIdle, ScrubMatch, ScrubQueued, ScrubIssued, WriteBackReady, ScrubCopy };

  ReadEntry : record
    valid       : boolean;
    line        : Line;
    sequence    : Sequence;
    stage       : ReadStage;
    slot        : SlotIndex;
    has_slot    : boolean;
    tries       : Tries;
    wait_reads  : array [ReadIndex] of boolean;
    wait_writes : array [WriteIndex] of boolean;
  end;

  -- A scrub write-back holds an entry of its own (scrub), first as Reserved
  WriteEntry : record
    valid       : boolean;
    scrub       : boolean;
    line        : Line;
    sequence    : Sequence;
    seen        : Applied;
    partial     : boolean;
    stage       : WriteStage;
    slot        : SlotIndex;
    has_slot    : boolean;
    tries       : Tries;
    faulted     : boolean;
    wait_reads  : array [ReadIndex] of boolean;
    wait_writes : array [WriteIndex] of boolean;
  end;

  Scrub : record
    stage : ScrubStage;
    line  : Line;
    slot  : SlotIndex;
    entry : WriteIndex;
    dirty : boolean;
    tries : Tries;
  end;

  LinkCommand : record
    source : Source;
    index  : Index;
  end;

  LogItem : record
    live   : boolean;
    scrub  : boolean;
    source : Source;
    index  : Index;
  end;

  CommandRegister : record
    valid    : boolean;
    kind     : Kind;
    line     : Line;
    sequence : Sequence;
  end;

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  -- host side: credits and the distribution register
  slot_credits   : 0..SLOTS;
  entry_credits  : 0..WRITES;
  log_credits    : 0..LOG_DEPTH;
  distribution   : CommandRegister;

  -- slice
  arrival        : CommandRegister;
  second         : boolean;
  second_entry   : WriteIndex;

  reads          : array [ReadIndex] of ReadEntry;
  writes         : array [WriteIndex] of WriteEntry;
  slot_busy      : array [SlotIndex] of boolean;
  slot_filled    : array [SlotIndex] of boolean;
  data_queue     : array [WriteIndex] of WriteIndex;
  data_count     : 0..WRITES;

  log            : array [LogIndex] of LogItem;
  log_count      : 0..LOG_DEPTH;

  scrub          : Scrub;
  scrub_match    : boolean;
  next_scrub     : Line;

  link           : array [Depth] of LinkCommand;
  link_count     : 0..LINK_DEPTH;

  dead           : boolean;
  marked         : boolean;

  -- checks and budgets
  next_sequence  : 0..COMMANDS;
  applied        : array [Line] of Applied;
  finished       : boolean;

  commands_left  : 0..COMMANDS;
  scrubs_left    : 0..SCRUBS;
  faults_left    : 0..FAULTS;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------

function MasksClear(r : array [ReadIndex] of boolean; w : array [WriteIndex] of boolean) : boolean;
begin
  return forall k : ReadIndex do !r[k] end & forall k : WriteIndex do !w[k] end;
end;

function FreeSlot() : boolean;
begin
  return exists s : SlotIndex do !slot_busy[s] end;
end;

-- A reserved write-back is not a pending write until it is queued
function Pushed(k : WriteIndex) : boolean;
begin
  return writes[k].valid & writes[k].stage != Reserved;
end;

function WriteMatches(l : Line) : boolean;
begin
  return exists k : WriteIndex do Pushed(k) & writes[k].line = l end;
end;

-- A read always takes a slot credit, a partial write only while slots are
-- taken at arrival
function NeedsSlot(kind : Kind) : boolean;
begin
  return kind = HostRead | (RULE_SLOT_IN_ORDER & kind = PartialWrite);
end;

-- Credited pools. Without the reserve the host is credited every slot, entry
-- and log place, and the scrub takes what is free. Without slots taken at
-- arrival the slot count covers the read table only.
function SlotPool() : 0..SLOTS;
begin
  if !RULE_SLOT_IN_ORDER then
    return READS;
  elsif RULE_SCRUB_RESERVE then
    return HOST_SLOTS;
  end;
  return SLOTS;
end;

function EntryPool() : 0..WRITES;
begin
  if RULE_SCRUB_RESERVE then
    return HOST_ENTRIES;
  end;
  return WRITES;
end;

function ItemPool() : 0..LOG_DEPTH;
begin
  if RULE_SCRUB_RESERVE then
    return HOST_ITEMS;
  end;
  return LOG_DEPTH;
end;

function Items(kind : Kind) : 1..2;
begin
  if kind = PartialWrite then
    return 2;
  end;
  return 1;
end;

-- Acceptance by credits. The port that was sent a partial write takes nothing
-- in the next cycle, which leaves the slice a cycle for the second log item.
function CanAccept(kind : Kind) : boolean;
begin
  if distribution.valid then
    if distribution.kind = PartialWrite then
      return false;
    end;
  end;
  if NeedsSlot(kind) & slot_credits = 0 then
    return false;
  end;
  if kind != HostRead & entry_credits = 0 then
    return false;
  end;
  return log_credits >= Items(kind);
end;

function ScrubItems() : 0..LOG_DEPTH;
var
  count : 0..LOG_DEPTH;
begin
  count := 0;
  for k : LogIndex do
    if k < log_count then
      if log[k].scrub then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

function ScrubEntryHeld() : boolean;
begin
  return exists k : WriteIndex do writes[k].valid & writes[k].scrub end;
end;

function ScrubHoldsSlot() : boolean;
begin
  return scrub.stage = ScrubQueued | scrub.stage = ScrubIssued | scrub.stage = WriteBackReady | scrub.stage = ScrubCopy;
end;

-- A log item not yet sent for the first time, so the walk has not reached the tail
function Unsent() : boolean;
begin
  return exists k : ReadIndex do reads[k].valid & reads[k].stage = ReadWait & reads[k].tries = 0 end
       | exists k : WriteIndex do
           writes[k].valid
         & (writes[k].stage = MergeWait | writes[k].stage = MergeIssued | writes[k].stage = DataWait
            | (writes[k].stage = WriteReady & writes[k].tries = 0))
         end
       | scrub.stage = ScrubQueued & scrub.tries = 0;
end;

-- No live host command to the same line is older than the one completing
procedure CheckOrder(l : Line; s : Sequence);
begin
  for k : ReadIndex do
    if reads[k].valid then
      assert !(reads[k].line = l & reads[k].sequence < s) "same-line commands completed out of acceptance order";
    end;
  end;
  for k : WriteIndex do
    if writes[k].valid & !writes[k].scrub then
      assert !(writes[k].line = l & writes[k].sequence < s) "same-line commands completed out of acceptance order";
    end;
  end;
end;

-- Host input 0 is no command; then reads, full writes and partial writes to each line
function HostKind(h : HostInput) : Kind;
begin
  if h <= LINES then
    return HostRead;
  elsif h <= 2*LINES then
    return FullWrite;
  end;
  return PartialWrite;
end;

-- Arbiter choice 0 is no issue; then read entries, merge reads, writes and the scrub read
function ChoiceSource(c : Choice) : Source;
begin
  if c = 0 then
    return NoIssue;
  elsif c <= READS then
    return ReadSource;
  elsif c <= READS + WRITES then
    return MergeSource;
  elsif c <= READS + 2*WRITES then
    return WriteSource;
  end;
  return ScrubReadSource;
end;

function ChoiceIndex(c : Choice) : Index;
begin
  if c = 0 | c > READS + 2*WRITES then
    return 0;
  elsif c <= READS then
    return c - 1;
  elsif c <= READS + WRITES then
    return c - 1 - READS;
  end;
  return c - 1 - READS - WRITES;
end;

function Eligible(source : Source; index : Index) : boolean;
begin
  if link_count = LINK_DEPTH then
    return source = NoIssue;
  end;
  switch source
  case NoIssue:
    return true;
  case ReadSource:
    if index >= READS then return false; end;
    if !reads[index].valid then return false; end;
    if reads[index].stage != ReadWait then return false; end;
    if !MasksClear(reads[index].wait_reads, reads[index].wait_writes) then return false; end;
    if !RULE_RETRY_OWN_ORDER & reads[index].tries > 0 & WriteMatches(reads[index].line) then return false; end;
    return reads[index].has_slot | FreeSlot();
  case MergeSource:
    if !writes[index].valid then return false; end;
    if writes[index].stage != MergeWait then return false; end;
    if !MasksClear(writes[index].wait_reads, writes[index].wait_writes) then return false; end;
    return writes[index].has_slot | FreeSlot();
  case WriteSource:
    if !writes[index].valid then return false; end;
    if writes[index].stage != WriteReady then return false; end;
    return MasksClear(writes[index].wait_reads, writes[index].wait_writes);
  case ScrubReadSource:
    -- a repeat waits for the scrub match, the first send does not
    return index = 0 & scrub.stage = ScrubQueued & (scrub.tries = 0 | !scrub_match);
  end;
end;

function TakeSlot() : SlotIndex;
begin
  for s : SlotIndex do
    if !slot_busy[s] then
      return s;
    end;
  end;
  error "no free slot";
end;

procedure FreeSlotIndex(s : SlotIndex);
begin
  slot_busy[s] := false;
  slot_filled[s] := false;
end;

procedure ClearRead(i : ReadIndex);
begin
  undefine reads[i];
  reads[i].valid := false;
  for k : WriteIndex do
    if writes[k].valid & writes[k].stage != Reserved then
      writes[k].wait_reads[i] := false;
    end;
  end;
  for k : ReadIndex do
    if reads[k].valid then
      reads[k].wait_reads[i] := false;
    end;
  end;
end;

procedure ClearWrite(i : WriteIndex);
begin
  undefine writes[i];
  writes[i].valid := false;
  for k : WriteIndex do
    if writes[k].valid & writes[k].stage != Reserved then
      writes[k].wait_writes[i] := false;
    end;
  end;
  for k : ReadIndex do
    if reads[k].valid then
      reads[k].wait_writes[i] := false;
    end;
  end;
end;

procedure ScrubToIdle();
begin
  undefine scrub;
  scrub.stage := ScrubIdle;
end;

-- ----------------------------------------------------------------------------
-- Issue log
-- ----------------------------------------------------------------------------

procedure PushItem(source : Source; index : Index; scrub_item : boolean);
begin
  assert log_count < LOG_DEPTH "issue log overrun";
  log[log_count].live := true;
  log[log_count].scrub := scrub_item;
  log[log_count].source := source;
  log[log_count].index := index;
  log_count := log_count + 1;
end;

-- A final answer retires its item, which the head passes later
procedure RetireItem(source : Source; index : Index);
var
  found : boolean;
begin
  found := false;
  for k : LogIndex do
    if !found & k < log_count then
      if log[k].live then
        if log[k].source = source & log[k].index = index then
          found := true;
          log[k].live := false;
          undefine log[k].source;
          undefine log[k].index;
        end;
      end;
    end;
  end;
  assert found "final answer to a command without a live log item";
end;

function Quiescent() : boolean;
begin
  return !distribution.valid
       & !arrival.valid
       & !second
       & forall k : ReadIndex do !reads[k].valid end
       & forall k : WriteIndex do !writes[k].valid end
       & link_count = 0
       & log_count = 0
       & scrub.stage = ScrubIdle;
end;

function SlotOwners(s : SlotIndex) : 0..READS+WRITES+1;
var
  count : 0..READS+WRITES+1;
begin
  count := 0;
  for k : ReadIndex do
    if reads[k].valid then
      if reads[k].has_slot then
        if reads[k].slot = s then
          count := count + 1;
        end;
      end;
    end;
  end;
  for k : WriteIndex do
    if writes[k].valid then
      if writes[k].has_slot then
        if writes[k].slot = s then
          count := count + 1;
        end;
      end;
    end;
  end;
  if ScrubHoldsSlot() then
    if scrub.slot = s then
      count := count + 1;
    end;
  end;
  return count;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset broken : boolean do
  startstate "start"
  begin
    slot_credits := SlotPool();
    entry_credits := EntryPool();
    log_credits := ItemPool();
    undefine distribution;
    distribution.valid := false;

    undefine arrival;
    arrival.valid := false;
    second := false;
    undefine second_entry;

    for k : ReadIndex do
      undefine reads[k];
      reads[k].valid := false;
    end;
    for k : WriteIndex do
      undefine writes[k];
      writes[k].valid := false;
    end;
    for s : SlotIndex do
      slot_busy[s] := false;
      slot_filled[s] := false;
    end;
    undefine data_queue;
    data_count := 0;
    undefine log;
    log_count := 0;

    ScrubToIdle();
    scrub_match := false;
    next_scrub := 0;
    undefine link;
    link_count := 0;
    dead := broken;
    marked := false;

    next_sequence := 0;
    for l : Line do
      applied[l] := -1;
    end;
    finished := false;
    commands_left := COMMANDS;
    scrubs_left := SCRUBS;
    faults_left := FAULTS;
  end;
end;

-- ----------------------------------------------------------------------------
-- One core clock cycle
-- ----------------------------------------------------------------------------

-- The arbiter may pick any eligible command, and idles only when none is eligible.
function AnyEligible() : boolean;
begin
  return exists c : Choice do c > 0 & Eligible(ChoiceSource(c), ChoiceIndex(c)) end;
end;

ruleset host : HostInput; answer : AnswerKind; choice : Choice; start : boolean do
  rule "cycle"
    (host = 0 | (commands_left > 0 & CanAccept(HostKind(host))))
  & (!start | (scrub.stage = ScrubIdle & scrubs_left > 0 & !arrival.valid & !Unsent()))
  & (answer = NoAnswer | link_count > 0)
  & (answer != AnswerFault | faults_left > 0)
  & (choice = 0 | Eligible(ChoiceSource(choice), ChoiceIndex(choice)))
  & (choice != 0 | !AnyEligible())
  ==>
  var
    offer        : boolean;
    kind         : Kind;
    line         : Line;
    source       : Source;
    index        : Index;
    head         : LinkCommand;
    failed       : boolean;
    arrived      : boolean;
    was_second   : boolean;
    stage_before : ScrubStage;
    log_used     : 0..LOG_DEPTH;
    scrub_items  : 0..LOG_DEPTH;
    entry_held   : boolean;
    snap_read    : array [ReadIndex] of boolean;
    snap_write   : array [WriteIndex] of boolean;
    snap_pushed  : array [WriteIndex] of boolean;
    snap_slot    : array [SlotIndex] of boolean;
    line_read    : array [ReadIndex] of Line;
    line_write   : array [WriteIndex] of Line;
    filled_read  : array [ReadIndex] of boolean;
    filled_slot  : array [SlotIndex] of boolean;
    free_read    : ReadIndex;
    free_write   : WriteIndex;
    oldest       : ReadIndex;
    found        : boolean;
    slot         : SlotIndex;
    entry_line   : Line;
    slot_event   : 0..2;
    entry_event  : boolean;
    log_event    : boolean;
  begin
    offer := host > 0;
    if offer then
      kind := HostKind(host);
      line := (host - 1) % LINES;
    end;
    source := ChoiceSource(choice);
    index := ChoiceIndex(choice);
    arrived := arrival.valid;
    was_second := second;
    stage_before := scrub.stage;
    slot_event := 0;
    entry_event := false;
    log_event := false;

    -- registered view at the start of the cycle
    for k : ReadIndex do
      snap_read[k] := reads[k].valid;
      filled_read[k] := reads[k].valid & reads[k].stage = ReadFilled;
      if reads[k].valid then
        line_read[k] := reads[k].line;
      end;
    end;
    for k : WriteIndex do
      snap_write[k] := writes[k].valid;
      snap_pushed[k] := Pushed(k);
      if writes[k].valid then
        line_write[k] := writes[k].line;
      end;
    end;
    for s : SlotIndex do
      snap_slot[s] := slot_busy[s];
      filled_slot[s] := slot_filled[s];
    end;
    log_used := log_count;
    scrub_items := ScrubItems();
    entry_held := ScrubEntryHeld();

    -- log head passes one retired item
    if log_count > 0 then
      if !log[0].live then
        log_event := !log[0].scrub;
        for k : LogIndex do
          if k + 1 < log_count then
            log[k] := log[k + 1];
          end;
        end;
        undefine log[log_count - 1];
        log_count := log_count - 1;
      end;
    end;

    -- link answer, oldest command first
    if answer != NoAnswer then
      head := link[0];
      for k : Depth do
        if k + 1 < link_count then
          link[k] := link[k + 1];
        end;
      end;
      undefine link[link_count - 1];
      link_count := link_count - 1;
      if answer = AnswerFault then
        faults_left := faults_left - 1;
      end;

      switch head.source
      case ReadSource:
        failed := answer = AnswerFault | (dead & !marked);
        if dead then marked := true; end;
        if reads[head.index].stage != ReadIssued then
          error "unexpected read answer";
        end;
        if failed & reads[head.index].tries < RETRY_LIMIT then
          reads[head.index].tries := reads[head.index].tries + 1;
          reads[head.index].stage := ReadWait;
        else
          reads[head.index].stage := ReadFilled;
          slot_filled[reads[head.index].slot] := true;
          RetireItem(ReadSource, head.index);
        end;
      case MergeSource:
        failed := answer = AnswerFault | (dead & !marked);
        if dead then marked := true; end;
        if writes[head.index].stage != MergeIssued then
          error "unexpected merge read answer";
        end;
        if failed & writes[head.index].tries < RETRY_LIMIT then
          writes[head.index].tries := writes[head.index].tries + 1;
          writes[head.index].stage := MergeWait;
        else
          writes[head.index].stage := DataWait;
          writes[head.index].tries := 0;
          slot_filled[writes[head.index].slot] := true;
          RetireItem(MergeSource, head.index);
        end;
      case WriteSource:
        if RULE_ACK_UNMARKED then
          failed := answer = AnswerFault | (dead & !marked);
        else
          failed := answer = AnswerFault | dead;
        end;
        if dead then marked := true; end;
        if writes[head.index].stage != WriteIssued then
          error "unexpected write acknowledge";
        end;
        if answer = AnswerFault then
          writes[head.index].faulted := true;
        end;
        if failed & writes[head.index].tries < RETRY_LIMIT then
          writes[head.index].tries := writes[head.index].tries + 1;
          writes[head.index].stage := WriteReady;
        else
          if !failed & writes[head.index].scrub then
            assert applied[writes[head.index].line] = writes[head.index].seen "scrub write-back over a newer write";
          elsif !failed then
            assert writes[head.index].sequence >= applied[writes[head.index].line] "writes to one line applied out of acceptance order";
            applied[writes[head.index].line] := writes[head.index].sequence;
          else
            assert writes[head.index].faulted "write lost although only the marked channel failed";
          end;
          if !writes[head.index].scrub then
            CheckOrder(writes[head.index].line, writes[head.index].sequence);
            entry_event := true;
          end;
          RetireItem(WriteSource, head.index);
          ClearWrite(head.index);
        end;
      case ScrubReadSource:
        failed := answer = AnswerFault | (dead & !marked);
        if dead then marked := true; end;
        if scrub.stage != ScrubIssued then
          error "unexpected scrub read answer";
        end;
        if failed & scrub.tries < RETRY_LIMIT then
          scrub.tries := scrub.tries + 1;
          scrub.stage := ScrubQueued;
        elsif failed | scrub.dirty then
          RetireItem(ScrubReadSource, 0);
          FreeSlotIndex(scrub.slot);
          ClearWrite(scrub.entry);
          ScrubToIdle();
        else
          RetireItem(ScrubReadSource, 0);
          writes[scrub.entry].seen := applied[scrub.line];
          scrub.stage := WriteBackReady;
          slot_filled[scrub.slot] := true;
        end;
      else
        error "answer with no command outstanding";
      end;
    end;

    -- issue one command to the partition
    if source != NoIssue then
      link[link_count].source := source;
      link[link_count].index := index;
      link_count := link_count + 1;
      switch source
      case ReadSource:
        if !reads[index].has_slot then
          reads[index].slot := TakeSlot();
          reads[index].has_slot := true;
          slot_busy[reads[index].slot] := true;
        end;
        reads[index].stage := ReadIssued;
      case MergeSource:
        if !writes[index].has_slot then
          writes[index].slot := TakeSlot();
          writes[index].has_slot := true;
          slot_busy[writes[index].slot] := true;
        end;
        writes[index].stage := MergeIssued;
      case WriteSource:
        writes[index].stage := WriteIssued;
      case ScrubReadSource:
        scrub.stage := ScrubIssued;
      end;
    end;

    -- read return, in acceptance order
    found := false;
    for k : ReadIndex do
      if snap_read[k] then
        if !found then
          found := true;
          oldest := k;
        elsif reads[k].sequence < reads[oldest].sequence then
          oldest := k;
        end;
      end;
    end;
    if found then
      if filled_read[oldest] then
        CheckOrder(reads[oldest].line, reads[oldest].sequence);
        FreeSlotIndex(reads[oldest].slot);
        ClearRead(oldest);
        slot_event := slot_event + 1;
      end;
    end;

    -- write-merge buffer: the scrub copy first, then host data in arrival order
    if scrub.stage = ScrubCopy then
      FreeSlotIndex(scrub.slot);
      writes[scrub.entry].stage := WriteReady;
      ScrubToIdle();
    elsif data_count > 0 then
      free_write := data_queue[0];
      if !writes[free_write].partial
       | (writes[free_write].stage = DataWait & filled_slot[writes[free_write].slot]) then
        writes[free_write].stage := WriteReady;
        if writes[free_write].partial then
          FreeSlotIndex(writes[free_write].slot);
          undefine writes[free_write].slot;
          writes[free_write].has_slot := false;
          if RULE_SLOT_IN_ORDER then
            slot_event := slot_event + 1;
          end;
        end;
        for k : WriteIndex do
          if k + 1 < data_count then
            data_queue[k] := data_queue[k + 1];
          end;
        end;
        undefine data_queue[data_count - 1];
        data_count := data_count - 1;
      end;
    end;

    -- second log item of a partial write that arrived in the last cycle
    assert !(was_second & arrived) "two log pushes in one cycle";
    if was_second then
      PushItem(WriteSource, second_entry, false);
      second := false;
      undefine second_entry;
    end;

    -- the slice takes an arriving command in the same cycle
    if arrived then
      entry_line := arrival.line;
      found := false;
      if arrival.kind = HostRead then
        for k : ReadIndex do
          if !found & !snap_read[k] & !reads[k].valid then
            found := true;
            free_read := k;
          end;
        end;
        assert found "command arrived without a free read entry";
      else
        for k : WriteIndex do
          if !found & !snap_write[k] & !writes[k].valid then
            found := true;
            free_write := k;
          end;
        end;
        assert found "command arrived without a free pending-write entry";
      end;
      if RULE_SLOT_IN_ORDER & arrival.kind != FullWrite then
        found := false;
        for s : SlotIndex do
          if !found & !snap_slot[s] & !slot_busy[s] then
            found := true;
            slot := s;
          end;
        end;
        assert found "command arrived without a free slot";
        slot_busy[slot] := true;
      end;
      assert log_used + Items(arrival.kind) <= LOG_DEPTH "command arrived without a free log place";

      if arrival.kind = HostRead then
        reads[free_read].valid := true;
        reads[free_read].line := entry_line;
        reads[free_read].sequence := arrival.sequence;
        reads[free_read].stage := ReadWait;
        reads[free_read].tries := 0;
        reads[free_read].has_slot := RULE_SLOT_IN_ORDER;
        if RULE_SLOT_IN_ORDER then
          reads[free_read].slot := slot;
        end;
        for k : ReadIndex do
          if RULE_MASK_BYPASS then
            reads[free_read].wait_reads[k] := k != free_read & reads[k].valid & reads[k].line = entry_line;
          else
            reads[free_read].wait_reads[k] := snap_read[k] & line_read[k] = entry_line;
          end;
        end;
        for k : WriteIndex do
          if RULE_MASK_BYPASS then
            reads[free_read].wait_writes[k] := Pushed(k) & writes[k].line = entry_line;
          else
            reads[free_read].wait_writes[k] := snap_pushed[k] & line_write[k] = entry_line;
          end;
        end;
        PushItem(ReadSource, free_read, false);
      else
        writes[free_write].valid := true;
        writes[free_write].scrub := false;
        writes[free_write].line := entry_line;
        writes[free_write].sequence := arrival.sequence;
        writes[free_write].partial := arrival.kind = PartialWrite;
        writes[free_write].tries := 0;
        writes[free_write].faulted := false;
        if arrival.kind = PartialWrite then
          writes[free_write].stage := MergeWait;
          writes[free_write].has_slot := RULE_SLOT_IN_ORDER;
          if RULE_SLOT_IN_ORDER then
            writes[free_write].slot := slot;
          end;
        else
          writes[free_write].stage := DataWait;
          writes[free_write].has_slot := false;
        end;
        for k : ReadIndex do
          if RULE_MASK_BYPASS then
            writes[free_write].wait_reads[k] := reads[k].valid & reads[k].line = entry_line;
          else
            writes[free_write].wait_reads[k] := snap_read[k] & line_read[k] = entry_line;
          end;
        end;
        for k : WriteIndex do
          if RULE_MASK_BYPASS then
            writes[free_write].wait_writes[k] := k != free_write & Pushed(k) & writes[k].line = entry_line;
          else
            writes[free_write].wait_writes[k] := snap_pushed[k] & line_write[k] = entry_line;
          end;
        end;
        data_queue[data_count] := free_write;
        data_count := data_count + 1;
        if arrival.kind = PartialWrite then
          PushItem(MergeSource, free_write, false);
          second := true;
          second_entry := free_write;
        else
          PushItem(WriteSource, free_write, false);
        end;

        -- a write that arrives after the scrub read was queued ends its write-back
        if scrub.stage = ScrubQueued | scrub.stage = ScrubIssued then
          if scrub.line = entry_line then
            scrub.dirty := true;
          end;
        elsif scrub.stage = WriteBackReady then
          if scrub.line = entry_line then
            FreeSlotIndex(scrub.slot);
            ClearWrite(scrub.entry);
            ScrubToIdle();
          end;
        end;
      end;
    end;

    -- A scrub read takes its slot and write-back entry only with the whole
    -- reserve free, because the last write-back can hold its entry and log
    -- items long after the scrub has gone idle.
    if stage_before = ScrubMatch & scrub.stage = ScrubMatch & !scrub_match & !arrived & !was_second
     & log_used < LOG_DEPTH
     & (!RULE_RESERVE_FREE | (!entry_held & scrub_items = 0)) then
      found := false;
      for s : SlotIndex do
        if !found & !snap_slot[s] & !slot_busy[s] then
          found := true;
          slot := s;
        end;
      end;
      if found then
        found := false;
        for k : WriteIndex do
          if !found & !snap_write[k] & !writes[k].valid then
            found := true;
            free_write := k;
          end;
        end;
      end;
      if found then
        slot_busy[slot] := true;
        scrub.slot := slot;
        scrub.entry := free_write;
        scrub.stage := ScrubQueued;
        writes[free_write].valid := true;
        writes[free_write].scrub := true;
        writes[free_write].line := scrub.line;
        writes[free_write].partial := false;
        writes[free_write].stage := Reserved;
        writes[free_write].has_slot := false;
        writes[free_write].tries := 0;
        writes[free_write].faulted := false;
        PushItem(ScrubReadSource, 0, true);
      end;
    end;

    -- write-back queued behind every live command to its line
    if stage_before = WriteBackReady & scrub.stage = WriteBackReady & !arrived & !was_second
     & log_used < LOG_DEPTH then
      writes[scrub.entry].stage := DataWait;
      for k : ReadIndex do
        writes[scrub.entry].wait_reads[k] := reads[k].valid & reads[k].line = scrub.line;
      end;
      for k : WriteIndex do
        writes[scrub.entry].wait_writes[k] := k != scrub.entry & Pushed(k) & writes[k].line = scrub.line;
      end;
      PushItem(WriteSource, scrub.entry, true);
      scrub.stage := ScrubCopy;
    end;

    -- scrub start, after any interval, in a cycle without an arriving command
    if start & scrub.stage = ScrubIdle then
      scrub.stage := ScrubMatch;
      scrub.line := next_scrub;
      scrub.dirty := false;
      scrub.tries := 0;
      next_scrub := (next_scrub + 1) % LINES;
      scrubs_left := scrubs_left - 1;
    end;

    -- registered scrub match against the pending writes, with the arriving one
    if scrub.stage = ScrubMatch | (scrub.stage = ScrubQueued & scrub.tries > 0) then
      scrub_match := exists k : WriteIndex do snap_pushed[k] & line_write[k] = scrub.line end;
      if RULE_MATCH_BYPASS & arrived then
        if arrival.kind != HostRead & arrival.line = scrub.line then
          scrub_match := true;
        end;
      end;
    else
      scrub_match := false;
    end;

    -- credits taken by the command offered, returned for what freed
    if offer & NeedsSlot(kind) then
      slot_credits := slot_credits + slot_event - 1;
    else
      slot_credits := slot_credits + slot_event;
    end;
    if offer & kind != HostRead then
      entry_credits := entry_credits - 1;
    end;
    if entry_event then
      entry_credits := entry_credits + 1;
    end;
    if offer then
      log_credits := log_credits - Items(kind);
    end;
    if log_event then
      log_credits := log_credits + 1;
    end;

    -- distribution register, then the slice arrival register
    arrival := distribution;
    if offer then
      distribution.valid := true;
      distribution.kind := kind;
      distribution.line := line;
      distribution.sequence := next_sequence;
      next_sequence := next_sequence + 1;
      commands_left := commands_left - 1;
    else
      undefine distribution;
      distribution.valid := false;
    end;
  end;
end;

-- Lets a finished run change state, so that only a stuck pipeline counts as a deadlock
rule "finished"
  Quiescent()
& commands_left = 0
& scrubs_left = 0
==>
begin
  assert slot_credits = SlotPool() & entry_credits = EntryPool() & log_credits = ItemPool()
    "credits not returned after every command completed";
  finished := !finished;
end;

invariant "a busy slot has exactly one owner, a free slot none"
  forall s : SlotIndex do
    (slot_busy[s] -> SlotOwners(s) = 1) & (!slot_busy[s] -> SlotOwners(s) = 0)
  end;

-- ----------------------------------------------------------------------------
-- Not modeled
-- ----------------------------------------------------------------------------

-- The host pin buffer. The host may offer a command in any cycle that the
-- credits allow, which covers every wait in the buffer.
-- The two-cycle return of a credit. A credit is given back in the cycle that
-- frees its slot, entry or log place, which only lets the host send sooner.
-- The write-data queue of four lines. The model queues every write of the
-- table, so queue space never stops acceptance.
-- The log walk and the candidate register. The arbiter sends any eligible
-- command, and the masks stand for the walk's address match.
-- The scrub interval, the cycle after a scrub end (scrub_advance), the
-- read-return lock of the copy, issue_hold and the rate switch.
-- A line drain, a line of write data and the scrub copy each take one cycle.
-- In the RTL the scrub goes idle when the copy starts and its slot frees at
-- the last beat, but the write-back entry is held until its acknowledge, so
-- the entry check of the reserve also covers the slot.
-- Resets, data and poison, which the message model covers.
