-- ============================================================================
-- raim_order_pipeline.m : port ordering unit, cycle by cycle
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINES        : 3;
  READS        : 2;
  WRITES       : 3;
  SLOTS        : 2;
  LINK_DEPTH   : 2;
  RETRY_LIMIT  : 1;
  COMMANDS     : 4;
  SCRUBS       : 1;
  FAULTS       : 1;

-- ----------------------------------------------------------------------------
-- Stalls and bypasses
-- ----------------------------------------------------------------------------

-- Each rule can be switched off to reproduce the counterexample that it fixes.
  RULE_SLOT_IN_ORDER   : true;
  RULE_MATCH_BYPASS    : true;
  RULE_MASK_BYPASS     : true;
  RULE_RETRY_OWN_ORDER : true;
  RULE_ACK_UNMARKED    : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line       : 0..LINES-1;
  ReadIndex  : 0..READS-1;
  WriteIndex : 0..WRITES-1;
  SlotIndex  : 0..SLOTS-1;
  Depth      : 0..LINK_DEPTH-1;
  Sequence   : 0..COMMANDS-1;
  Applied    : -1..COMMANDS-1;
  Tries      : 0..RETRY_LIMIT;
  Index      : 0..2;

  HostInput  : 0..3*LINES;
  Choice     : 0..READS+2*WRITES+2;

  Kind       : enum { HostRead, FullWrite, PartialWrite };
  Source     : enum { NoIssue, ReadSource, MergeSource, WriteSource, ScrubReadSource, ScrubWriteSource };
  AnswerKind : enum { NoAnswer, AnswerGood, AnswerFault };

  ReadStage  : enum { ReadWait, ReadIssued, ReadFilled };
  WriteStage : enum { MergeWait, MergeIssued, DataWait, WriteReady, WriteIssued };
  ScrubStage : enum { ScrubIdle, ScrubMatch, ScrubIssued, WriteBackReady, WriteBackIssued };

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

  WriteEntry : record
    valid       : boolean;
    line        : Line;
    sequence    : Sequence;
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
    stage    : ScrubStage;
    line     : Line;
    slot     : SlotIndex;
    drop     : boolean;
    tries    : Tries;
    seen     : Applied;
  end;

  LinkCommand : record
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
  command_register : CommandRegister;
  ready            : boolean;

  reads            : array [ReadIndex] of ReadEntry;
  writes           : array [WriteIndex] of WriteEntry;
  slot_busy        : array [SlotIndex] of boolean;
  slot_filled      : array [SlotIndex] of boolean;
  data_queue       : array [WriteIndex] of WriteIndex;
  data_count       : 0..WRITES;

  scrub            : Scrub;
  scrub_match      : boolean;
  next_scrub       : Line;

  link             : array [Depth] of LinkCommand;
  link_count       : 0..LINK_DEPTH;

  dead             : boolean;
  marked           : boolean;

  next_sequence    : 0..COMMANDS;
  applied          : array [Line] of Applied;
  finished         : boolean;

  commands_left    : 0..COMMANDS;
  scrubs_left      : 0..SCRUBS;
  faults_left      : 0..FAULTS;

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

function WriteMatches(l : Line) : boolean;
begin
  return exists k : WriteIndex do writes[k].valid & writes[k].line = l end;
end;

-- No live command to the same line is older than the one completing
procedure CheckOrder(l : Line; s : Sequence);
begin
  for k : ReadIndex do
    if reads[k].valid then
      assert !(reads[k].line = l & reads[k].sequence < s) "same-line commands completed out of acceptance order";
    end;
  end;
  for k : WriteIndex do
    if writes[k].valid then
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

-- Arbiter choice 0 is no issue; then read entries, merge reads, writes, scrub read, scrub write-back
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
  elsif c = READS + 2*WRITES + 1 then
    return ScrubReadSource;
  end;
  return ScrubWriteSource;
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
    if index >= WRITES then return false; end;
    if !writes[index].valid then return false; end;
    if writes[index].stage != MergeWait then return false; end;
    if !MasksClear(writes[index].wait_reads, writes[index].wait_writes) then return false; end;
    return writes[index].has_slot | FreeSlot();
  case WriteSource:
    if index >= WRITES then return false; end;
    if !writes[index].valid then return false; end;
    if writes[index].stage != WriteReady then return false; end;
    return MasksClear(writes[index].wait_reads, writes[index].wait_writes);
  case ScrubReadSource:
    return index = 0 & scrub.stage = ScrubMatch & !scrub_match & FreeSlot();
  case ScrubWriteSource:
    return index = 0 & scrub.stage = WriteBackReady & !scrub.drop;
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
    if writes[k].valid then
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
    if writes[k].valid then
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

function Quiescent() : boolean;
begin
  return !command_register.valid
       & forall k : ReadIndex do !reads[k].valid end
       & forall k : WriteIndex do !writes[k].valid end
       & link_count = 0
       & scrub.stage = ScrubIdle;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset broken : boolean do
  startstate "start"
  begin
    undefine command_register;
    command_register.valid := false;
    ready := true;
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

ruleset host : HostInput; answer : AnswerKind; choice : Choice do
  rule "cycle"
    (host = 0 | (commands_left > 0 & ready))
  & (answer = NoAnswer | link_count > 0)
  & (answer != AnswerFault | faults_left > 0)
  & (choice = 0 | Eligible(ChoiceSource(choice), ChoiceIndex(choice)))
  & (choice != 0 | !AnyEligible())
  ==>
  var
    offer       : boolean;
    kind        : Kind;
    line        : Line;
    source      : Source;
    index       : Index;
    head        : LinkCommand;
    failed      : boolean;
    snap_read   : array [ReadIndex] of boolean;
    snap_write  : array [WriteIndex] of boolean;
    line_read   : array [ReadIndex] of Line;
    line_write  : array [WriteIndex] of Line;
    filled_read : array [ReadIndex] of boolean;
    filled_slot : array [SlotIndex] of boolean;
    free_read   : ReadIndex;
    free_write  : WriteIndex;
    found       : boolean;
    drained     : boolean;
    slot        : SlotIndex;
    entry_line  : Line;
  begin
    offer := host > 0;
    if offer then
      kind := HostKind(host);
      line := (host - 1) % LINES;
    end;
    source := ChoiceSource(choice);
    index := ChoiceIndex(choice);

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
      if writes[k].valid then
        line_write[k] := writes[k].line;
      end;
    end;
    for s : SlotIndex do
      filled_slot[s] := slot_filled[s];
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
        if !failed then
          assert writes[head.index].sequence >= applied[writes[head.index].line] "writes to one line applied out of acceptance order";
          applied[writes[head.index].line] := writes[head.index].sequence;
          CheckOrder(writes[head.index].line, writes[head.index].sequence);
          ClearWrite(head.index);
        elsif writes[head.index].tries < RETRY_LIMIT then
          writes[head.index].tries := writes[head.index].tries + 1;
          writes[head.index].stage := WriteReady;
        else
          assert writes[head.index].faulted "write lost although only the marked channel failed";
          CheckOrder(writes[head.index].line, writes[head.index].sequence);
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
          scrub.stage := ScrubMatch;
          FreeSlotIndex(scrub.slot);
          undefine scrub.slot;
        elsif failed | scrub.drop then
          FreeSlotIndex(scrub.slot);
          ScrubToIdle();
        else
          scrub.seen := applied[scrub.line];
          scrub.tries := 0;
          scrub.stage := WriteBackReady;
          slot_filled[scrub.slot] := true;
        end;
      case ScrubWriteSource:
        failed := answer = AnswerFault | (dead & !marked);
        if dead then marked := true; end;
        if scrub.stage != WriteBackIssued then
          error "unexpected scrub write acknowledge";
        end;
        if !failed then
          assert applied[scrub.line] = scrub.seen "scrub write-back over a newer write";
        end;
        if failed & !scrub.drop & scrub.tries < RETRY_LIMIT then
          scrub.tries := scrub.tries + 1;
          scrub.stage := WriteBackReady;
        else
          FreeSlotIndex(scrub.slot);
          ScrubToIdle();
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
        scrub.slot := TakeSlot();
        slot_busy[scrub.slot] := true;
        scrub.stage := ScrubIssued;
      case ScrubWriteSource:
        scrub.stage := WriteBackIssued;
      end;
    end;

    -- read return, one line at a time
    drained := false;
    for k : ReadIndex do
      if !drained & filled_read[k] then
        if reads[k].valid then
          drained := true;
          CheckOrder(reads[k].line, reads[k].sequence);
          FreeSlotIndex(reads[k].slot);
          ClearRead(k);
        end;
      end;
    end;

    -- shared write-data channel, in acceptance order
    if data_count > 0 then
      free_write := data_queue[0];
      if !writes[free_write].partial
       | (writes[free_write].stage = DataWait & filled_slot[writes[free_write].slot]) then
        writes[free_write].stage := WriteReady;
        if writes[free_write].partial then
          FreeSlotIndex(writes[free_write].slot);
          undefine writes[free_write].slot;
          writes[free_write].has_slot := false;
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

    -- table entry from the command register
    if command_register.valid then
      entry_line := command_register.line;
      found := false;
      if command_register.kind = HostRead then
        for k : ReadIndex do
          if !found & !snap_read[k] & !reads[k].valid then
            found := true;
            free_read := k;
          end;
        end;
      else
        for k : WriteIndex do
          if !found & !snap_write[k] & !writes[k].valid then
            found := true;
            free_write := k;
          end;
        end;
      end;
      if found & RULE_SLOT_IN_ORDER & command_register.kind != FullWrite then
        found := FreeSlot();
      end;

      if found then
        if RULE_SLOT_IN_ORDER & command_register.kind != FullWrite then
          slot := TakeSlot();
          slot_busy[slot] := true;
        end;
        if command_register.kind = HostRead then
          reads[free_read].valid := true;
          reads[free_read].line := entry_line;
          reads[free_read].sequence := command_register.sequence;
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
              reads[free_read].wait_writes[k] := writes[k].valid & writes[k].line = entry_line;
            else
              reads[free_read].wait_writes[k] := snap_write[k] & line_write[k] = entry_line;
            end;
          end;
        else
          writes[free_write].valid := true;
          writes[free_write].line := entry_line;
          writes[free_write].sequence := command_register.sequence;
          writes[free_write].partial := command_register.kind = PartialWrite;
          writes[free_write].tries := 0;
          writes[free_write].faulted := false;
          if command_register.kind = PartialWrite then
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
              writes[free_write].wait_writes[k] := k != free_write & writes[k].valid & writes[k].line = entry_line;
            else
              writes[free_write].wait_writes[k] := snap_write[k] & line_write[k] = entry_line;
            end;
          end;
          data_queue[data_count] := free_write;
          data_count := data_count + 1;

          -- scrub write-back loses to a write that enters after the scrub read
          if scrub.stage != ScrubIdle & scrub.stage != ScrubMatch then
            if scrub.line = entry_line then
              if scrub.stage = WriteBackReady then
                FreeSlotIndex(scrub.slot);
                ScrubToIdle();
              else
                scrub.drop := true;
              end;
            end;
          end;
        end;
        undefine command_register;
        command_register.valid := false;
      end;
    end;

    -- host command into the pin register
    if offer then
      command_register.valid := true;
      command_register.kind := kind;
      command_register.line := line;
      command_register.sequence := next_sequence;
      next_sequence := next_sequence + 1;
      commands_left := commands_left - 1;
    end;
    ready := !command_register.valid;

    -- scrub start and its one-cycle match
    if scrub.stage = ScrubIdle & scrubs_left > 0 & !command_register.valid then
      scrub.stage := ScrubMatch;
      scrub.line := next_scrub;
      scrub.drop := false;
      scrub.tries := 0;
      next_scrub := (next_scrub + 1) % LINES;
      scrubs_left := scrubs_left - 1;
    end;
    if scrub.stage = ScrubMatch then
      if RULE_MATCH_BYPASS then
        scrub_match := WriteMatches(scrub.line);
      else
        scrub_match := exists k : WriteIndex do snap_write[k] & line_write[k] = scrub.line end;
      end;
    else
      scrub_match := false;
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
  finished := !finished;
end;
