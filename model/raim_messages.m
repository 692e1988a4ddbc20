-- ============================================================================
-- raim_messages.m : port ordering protocol, message level
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Sizes
-- ----------------------------------------------------------------------------

const
  LINES        : 2;
  VALUES       : 2;
  ENTRIES      : 3;
  LINK_DEPTH   : 2;
  RETRY_LIMIT  : 1;
  COMMANDS     : 3;
  SCRUBS       : 1;
  FAULTS       : 1;
  LINK_RESETS  : 1;
  CORE_RESETS  : 1;

-- ----------------------------------------------------------------------------
-- Ordering rules
-- ----------------------------------------------------------------------------

-- Each rule can be switched off to reproduce the counterexample that it fixes.
  RULE_READ_AFTER_READ   : true;
  RULE_WRITE_AFTER_READ  : true;
  RULE_READ_AFTER_WRITE  : true;
  RULE_WRITE_AFTER_WRITE : true;
  RULE_SCRUB_MATCH       : true;
  RULE_SCRUB_DROP        : true;
  RULE_POISON            : true;
  RULE_QUIET             : true;
  RULE_FLUSH_CLEAR       : true;
  RULE_STORE_GOOD        : true;

-- ----------------------------------------------------------------------------
-- Types
-- ----------------------------------------------------------------------------

type
  Line    : 0..LINES-1;
  Data    : 0..VALUES-1;
  Content : 0..VALUES;
  Ghost   : 0..VALUES+1;
  Slot    : 0..ENTRIES-1;
  Tag     : 0..ENTRIES;
  Depth   : 0..LINK_DEPTH-1;
  Tries   : 0..RETRY_LIMIT;

  Kind  : enum { HostRead, FullWrite, PartialWrite };
  Stage : enum { MergeWait, MergeSent, DataWait, Ready, Sent };

  Entry : record
    kind   : Kind;
    line   : Line;
    stage  : Stage;
    tries  : Tries;
    data   : Data;
    expect : Ghost;
    value  : Content;
  end;

  ScrubStage : enum { ScrubIdle, ScrubReady, ScrubSent, WriteBackReady, WriteBackSent };

  Scrub : record
    stage : ScrubStage;
    line  : Line;
    value : Content;
    drop  : boolean;
    tries : Tries;
  end;

  Command : record
    write : boolean;
    line  : Line;
    value : Content;
  end;

  Answer : record
    write : boolean;
    value : Content;
    fault : boolean;
  end;

  LinkState : enum { LinkUp, LinkInReset, LinkQuiet };

-- ----------------------------------------------------------------------------
-- State
-- ----------------------------------------------------------------------------

var
  table         : array [Slot] of Entry;
  used          : 0..ENTRIES;
  scrub         : Scrub;
  next_scrub    : Line;

  commands      : array [Depth] of Command;
  command_count : 0..LINK_DEPTH;
  answers       : array [Depth] of Answer;
  answer_count  : 0..LINK_DEPTH;
  tags          : array [Depth] of Tag;
  tag_count     : 0..LINK_DEPTH;
  link          : LinkState;
  flush         : 0..LINK_DEPTH;

  memory        : array [Line] of Content;
  dead          : boolean;
  marked        : boolean;

  reference     : array [Line] of Ghost;

  commands_left : 0..COMMANDS;
  scrubs_left   : 0..SCRUBS;
  faults_left   : 0..FAULTS;
  link_resets   : 0..LINK_RESETS;
  core_resets   : 0..CORE_RESETS;

-- ----------------------------------------------------------------------------
-- Common functions
-- ----------------------------------------------------------------------------

function Merge(old : Ghost; operand : Data) : Ghost;
begin
  if old < VALUES then
    return (old + operand) % VALUES;
  end;
  return old;
end;

function IsWrite(i : Slot) : boolean;
begin
  return table[i].kind != HostRead;
end;

function Reading(i : Slot) : boolean;
begin
  return table[i].kind = HostRead | table[i].stage = MergeWait;
end;

function CanIssue() : boolean;
begin
  return link = LinkUp
       & flush = 0
       & command_count + answer_count < LINK_DEPTH
       & tag_count < LINK_DEPTH;
end;

function WritePending(l : Line) : boolean;
begin
  for j : Slot do
    if j < used then
      if table[j].line = l & IsWrite(j) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- An older command to the same line that must complete first
function Blocked(i : Slot) : boolean;
begin
  for j : Slot do
    if j < i then
      if table[j].line = table[i].line then
        if IsWrite(j) then
          if Reading(i) then
            if RULE_READ_AFTER_WRITE | table[j].stage != Sent then
              return true;
            end;
          else
            if RULE_WRITE_AFTER_WRITE | table[j].stage != Sent then
              return true;
            end;
          end;
        else
          if Reading(i) then
            if RULE_READ_AFTER_READ | table[j].stage != Sent then
              return true;
            end;
          else
            if RULE_WRITE_AFTER_READ | table[j].stage != Sent then
              return true;
            end;
          end;
        end;
      end;
    end;
  end;
  if (scrub.stage = ScrubSent | scrub.stage = WriteBackSent) & scrub.line = table[i].line then
    return true;
  end;
  return false;
end;

function LineQuiet(l : Line) : boolean;
begin
  for j : Slot do
    if j < used then
      if table[j].line = l then
        return false;
      end;
    end;
  end;
  for k : Depth do
    if k < command_count then
      if commands[k].line = l then
        return false;
      end;
    end;
  end;
  return flush = 0 & (scrub.stage = ScrubIdle | scrub.line != l);
end;

function Quiescent() : boolean;
begin
  return used = 0
       & scrub.stage = ScrubIdle
       & command_count = 0
       & answer_count = 0
       & link = LinkUp
       & flush = 0;
end;

-- Recompute the reference from entry i on, once its own result is known
procedure Replay(i : Slot; result : Ghost);
var
  current : Ghost;
begin
  current := result;
  for k : Slot do
    if k > i & k < used then
      if table[k].line = table[i].line then
        switch table[k].kind
        case HostRead:
          table[k].expect := current;
        case FullWrite:
          current := table[k].data;
        case PartialWrite:
          table[k].expect := current;
          current := Merge(current, table[k].data);
        end;
      end;
    end;
  end;
  reference[table[i].line] := current;
end;

procedure Retire(i : Slot);
begin
  for j : Slot do
    if j < i then
      assert table[j].line != table[i].line "same-line commands completed out of acceptance order";
    end;
  end;

  for k : Slot do
    if k >= i & k + 1 < used then
      table[k] := table[k + 1];
    end;
  end;
  undefine table[used - 1];
  used := used - 1;

  for k : Depth do
    if k < tag_count then
      if tags[k] != ENTRIES & tags[k] > i then
        tags[k] := tags[k] - 1;
      end;
    end;
  end;
end;

procedure ReturnRead(i : Slot; value : Content; uncorrectable : boolean);
begin
  if !uncorrectable then
    assert table[i].expect != VALUES "uncorrectable line returned as good";
    assert table[i].expect = VALUES + 1 | table[i].expect = value "read returned data other than the latest accepted write";
  end;
  Retire(i);
end;

procedure SendCommand(write : boolean; line : Line; value : Content; tag : Tag);
begin
  commands[command_count].write := write;
  commands[command_count].line := line;
  if write then
    commands[command_count].value := value;
  end;
  command_count := command_count + 1;
  tags[tag_count] := tag;
  tag_count := tag_count + 1;
end;

procedure ScrubIdleState();
begin
  undefine scrub;
  scrub.stage := ScrubIdle;
end;

procedure PopAnswer();
begin
  for k : Depth do
    if k + 1 < answer_count then
      answers[k] := answers[k + 1];
    end;
  end;
  undefine answers[answer_count - 1];
  answer_count := answer_count - 1;
end;

procedure PopTag();
begin
  for k : Depth do
    if k + 1 < tag_count then
      tags[k] := tags[k + 1];
    end;
  end;
  undefine tags[tag_count - 1];
  tag_count := tag_count - 1;
end;

-- Partition verdict on a CRC result; a dead unmarked channel gets the mark
function Failed(fault : boolean) : boolean;
begin
  return fault | (dead & !marked);
end;

procedure MarkDead();
begin
  if dead then
    marked := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Start
-- ----------------------------------------------------------------------------

ruleset first : boolean; second : boolean; broken : boolean do
  startstate "start"
  begin
    undefine table;
    used := 0;
    ScrubIdleState();
    next_scrub := 0;
    undefine commands;
    command_count := 0;
    undefine answers;
    answer_count := 0;
    undefine tags;
    tag_count := 0;
    link := LinkUp;
    flush := 0;
    memory[0] := first ? VALUES : 0;
    memory[1] := second ? VALUES : 0;
    dead := broken;
    marked := false;
    for l : Line do
      reference[l] := memory[l];
    end;
    commands_left := COMMANDS;
    scrubs_left := SCRUBS;
    faults_left := FAULTS;
    link_resets := LINK_RESETS;
    core_resets := CORE_RESETS;
  end;
end;

-- ----------------------------------------------------------------------------
-- Host commands
-- ----------------------------------------------------------------------------

ruleset kind : Kind; line : Line; data : Data do
  rule "accept command"
    commands_left > 0
  & used < ENTRIES
  & flush = 0
  & !(kind = HostRead & data != 0)
  & !(kind = PartialWrite & data = 0)
  ==>
  begin
    table[used].kind := kind;
    table[used].line := line;
    table[used].tries := 0;
    switch kind
    case HostRead:
      table[used].stage := Ready;
      table[used].expect := reference[line];
    case FullWrite:
      table[used].stage := DataWait;
      table[used].data := data;
      reference[line] := data;
    case PartialWrite:
      table[used].stage := MergeWait;
      table[used].data := data;
      table[used].expect := reference[line];
      reference[line] := Merge(reference[line], data);
    end;
    used := used + 1;
    commands_left := commands_left - 1;

    -- scrub write-back loses to any write accepted after the scrub read
    if kind != HostRead & RULE_SCRUB_DROP & scrub.stage != ScrubIdle & scrub.line = line then
      if scrub.stage = WriteBackReady then
        ScrubIdleState();
      elsif scrub.stage != ScrubReady then
        scrub.drop := true;
      end;
    end;
  end;
end;

-- Write data is taken in acceptance order, and a partial write only once its old line is in
ruleset i : Slot do
  rule "take write data"
    i < used
  & table[i].stage = DataWait
  & forall j : Slot do
      j >= i | !IsWrite(j) | (table[j].stage != MergeWait & table[j].stage != MergeSent & table[j].stage != DataWait)
    end
  ==>
  begin
    if table[i].kind = FullWrite then
      table[i].value := table[i].data;
    elsif table[i].value != VALUES then
      table[i].value := Merge(table[i].value, table[i].data);
    end;
    table[i].stage := Ready;
    table[i].tries := 0;
  end;
end;

-- ----------------------------------------------------------------------------
-- Issue to the link
-- ----------------------------------------------------------------------------

ruleset i : Slot do
  rule "issue command"
    i < used
  & (table[i].stage = Ready | table[i].stage = MergeWait)
  & CanIssue()
  & !Blocked(i)
  ==>
  begin
    if Reading(i) then
      SendCommand(false, table[i].line, 0, i);
    else
      SendCommand(true, table[i].line, table[i].value, i);
    end;
    if table[i].stage = MergeWait then
      table[i].stage := MergeSent;
    else
      table[i].stage := Sent;
    end;
  end;
end;

rule "start scrub"
  scrubs_left > 0
& scrub.stage = ScrubIdle
& forall j : Slot do
    j >= used | (table[j].stage != Ready & table[j].stage != MergeWait)
  end
==>
begin
  scrub.stage := ScrubReady;
  scrub.line := next_scrub;
  scrub.drop := false;
  scrub.tries := 0;
  next_scrub := (next_scrub + 1) % LINES;
  scrubs_left := scrubs_left - 1;
end;

rule "issue scrub read"
  scrub.stage = ScrubReady
& CanIssue()
& !(RULE_SCRUB_MATCH & WritePending(scrub.line))
==>
begin
  SendCommand(false, scrub.line, 0, ENTRIES);
  scrub.stage := ScrubSent;
end;

rule "issue scrub write-back"
  scrub.stage = WriteBackReady
& CanIssue()
==>
begin
  SendCommand(true, scrub.line, scrub.value, ENTRIES);
  scrub.stage := WriteBackSent;
end;

-- ----------------------------------------------------------------------------
-- Far end
-- ----------------------------------------------------------------------------

ruleset fault : boolean do
  rule "far end answers"
    command_count > 0
  & answer_count < LINK_DEPTH
  & (!fault | faults_left > 0)
  ==>
  var
    request : Command;
  begin
    request := commands[0];
    for k : Depth do
      if k + 1 < command_count then
        commands[k] := commands[k + 1];
      end;
    end;
    undefine commands[command_count - 1];
    command_count := command_count - 1;
    if fault then
      faults_left := faults_left - 1;
    end;

    answers[answer_count].write := request.write;
    answers[answer_count].fault := fault;
    if request.write then
      -- a dead channel fails on every write; the far end still stores the channels that pass
      if !fault & (RULE_STORE_GOOD | !dead) then
        memory[request.line] := request.value;
      end;
    else
      answers[answer_count].value := memory[request.line];
    end;
    answer_count := answer_count + 1;
  end;
end;

-- ----------------------------------------------------------------------------
-- Answers
-- ----------------------------------------------------------------------------

rule "drop answer while the link restarts"
  answer_count > 0
& link != LinkUp
==>
begin
  PopAnswer();
end;

rule "drop answer after core reset"
  answer_count > 0
& link = LinkUp
& flush > 0
==>
begin
  PopAnswer();
  flush := flush - 1;
  if flush = 0 then
    for l : Line do
      reference[l] := memory[l];
    end;
  end;
end;

rule "receive answer"
  answer_count > 0
& link = LinkUp
& flush = 0
==>
var
  answer : Answer;
  tag    : Tag;
  failed : boolean;
begin
  answer := answers[0];
  PopAnswer();
  if tag_count = 0 then
    error "answer with no command outstanding";
  end;
  tag := tags[0];
  PopTag();
  failed := Failed(answer.fault);
  MarkDead();

  if tag = ENTRIES then
    -- scrub
    if answer.write then
      if scrub.stage != WriteBackSent then
        error "unexpected write acknowledge for the scrub";
      end;
      if failed & !scrub.drop & scrub.tries < RETRY_LIMIT then
        scrub.tries := scrub.tries + 1;
        scrub.stage := WriteBackReady;
      else
        ScrubIdleState();
      end;
    else
      if scrub.stage != ScrubSent then
        error "unexpected read answer for the scrub";
      end;
      if failed & scrub.tries < RETRY_LIMIT then
        scrub.tries := scrub.tries + 1;
        scrub.stage := ScrubReady;
      elsif failed | answer.value = VALUES | scrub.drop then
        ScrubIdleState();
      else
        scrub.value := answer.value;
        scrub.tries := 0;
        scrub.stage := WriteBackReady;
      end;
    end;
  else
    if tag >= used then
      error "answer for an empty table entry";
    end;
    if answer.write then
      if table[tag].stage != Sent | table[tag].kind = HostRead then
        error "unexpected write acknowledge";
      end;
      if !failed then
        Retire(tag);
      elsif table[tag].tries < RETRY_LIMIT then
        table[tag].tries := table[tag].tries + 1;
        table[tag].stage := Ready;
      else
        -- write lost: the line is unchecked until it is written again
        Replay(tag, VALUES + 1);
        Retire(tag);
      end;
    elsif table[tag].kind = HostRead then
      if table[tag].stage != Sent then
        error "unexpected read answer";
      end;
      if failed & table[tag].tries < RETRY_LIMIT then
        table[tag].tries := table[tag].tries + 1;
        table[tag].stage := Ready;
      else
        ReturnRead(tag, answer.value, failed | answer.value = VALUES);
      end;
    else
      if table[tag].stage != MergeSent then
        error "unexpected merge read answer";
      end;
      if failed & table[tag].tries < RETRY_LIMIT then
        table[tag].tries := table[tag].tries + 1;
        table[tag].stage := MergeWait;
      elsif failed | answer.value = VALUES then
        if RULE_POISON then
          table[tag].value := VALUES;
          Replay(tag, VALUES);
        else
          table[tag].value := 0;
        end;
        table[tag].stage := DataWait;
      else
        assert table[tag].expect = VALUES + 1 | table[tag].expect = answer.value "merge read returned stale data";
        table[tag].value := answer.value;
        table[tag].stage := DataWait;
      end;
    end;
  end;
end;

-- ----------------------------------------------------------------------------
-- Resets
-- ----------------------------------------------------------------------------

rule "link reset"
  link_resets > 0
& link = LinkUp
==>
begin
  link_resets := link_resets - 1;
  link := LinkInReset;
  undefine commands;
  command_count := 0;
  undefine tags;
  tag_count := 0;
  if RULE_FLUSH_CLEAR & flush > 0 then
    flush := 0;
    for l : Line do
      reference[l] := memory[l];
    end;
  end;

  for j : Slot do
    if j < used then
      if table[j].stage = Sent then
        table[j].stage := Ready;
      elsif table[j].stage = MergeSent then
        table[j].stage := MergeWait;
      end;
    end;
  end;
  if scrub.stage = ScrubSent then
    scrub.stage := ScrubReady;
  elsif scrub.stage = WriteBackSent then
    if scrub.drop then
      ScrubIdleState();
    else
      scrub.stage := WriteBackReady;
    end;
  end;
end;

rule "link reset released"
  link = LinkInReset
==>
begin
  link := LinkQuiet;
end;

-- The quiet time outlasts the far end's response time, so every old answer has arrived
rule "link quiet time ends"
  link = LinkQuiet
& (!RULE_QUIET | answer_count = 0)
==>
begin
  link := LinkUp;
end;

rule "core reset"
  core_resets > 0
==>
begin
  core_resets := core_resets - 1;
  undefine table;
  used := 0;
  ScrubIdleState();
  undefine tags;
  tag_count := 0;
  if link = LinkUp then
    flush := command_count + answer_count;
  else
    flush := 0;
  end;
  if flush = 0 then
    for l : Line do
      reference[l] := memory[l];
    end;
  end;
end;

rule "idle"
  Quiescent()
& commands_left = 0
& scrubs_left = 0
==>
begin
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------

invariant "every quiet line holds the latest accepted write"
  forall l : Line do
    !LineQuiet(l) | reference[l] = VALUES + 1 | reference[l] = memory[l]
  end;
