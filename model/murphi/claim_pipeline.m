const
  ENGINES: 2;
  BANKS: 4;
  WORDS: 2;
  LANES: 4;
  WATCHED_BANK: 1;
  WATCHED_WORD: 0;
  STEPS: 12;
  MAX_WAIT: 2;             -- cycles a request may be refused in a row, apart from the writer's
  TOP_WAIT: 1;             -- the same for the requester on top
  EARLY_ROWS: 1;           -- rows of the next frame written while the linking frame is traced
  TAGGED_WRITE_BACK: true; -- a claim writes back only when its bank held the linking frame's row at the read

type
  Bank: 0..BANKS-1;
  Word: 0..WORDS-1;
  Lane: 0..LANES-1;
  Engine: 0..ENGINES-1;
  StepNumber: 1..STEPS;
  Choice: 0..STEPS+1;        -- 0 stay idle, 1 end, else 1 + step number
  Bits: array [Lane] of boolean;

  Half: enum {NONE, FIRST, SECOND};
  Phase: enum {IDLE, WAIT, ACTIVE};
  Context: record
    phase: Phase;
    step: StepNumber;
    request: Half;           -- request register
    access: Half;            -- access stage
    data: Half;              -- data stage
    ready: boolean;          -- choose stage
    lost: boolean;           -- a bank showed the next frame's tag at a read
    claim_turned: boolean;   -- the claim's own bank did
    waited: 0..MAX_WAIT;
  end;

  Slot: record
    valid: boolean;
    word: Word;
  end;
  WriterPhase: enum {W_IDLE, W_START, W_ROW, W_DRAIN};

var
  contexts: array [Engine] of Context;
  top: Engine;
  top_waited: 0..TOP_WAIT;

  -- writer: pop, then wr_valid, writer_valid (held from the grant) and the macro write
  writer_phase: WriterPhase;
  writer_bank: Bank;
  writer_next: Word;
  slots: array [1..3] of Slot;
  frame_done: boolean;       -- every row of the linking frame is written, and the next frame's follow

  -- banks
  protect: boolean;          -- registered guard of running windows over the writer's bank
  turned: array [Bank] of boolean;      -- tag shows the next frame
  turned_fresh: boolean;     -- the writer's bank turned in the last cycle, which the linkers see next

  -- watched word
  memory: Bits;              -- visited bits in the macro
  next_frame: boolean;       -- the word holds the next frame's row, which has no edges
  claimed: Bits;             -- claims of that row in access order
  pending: boolean;          -- a claim of the word is in its data stage
  pending_value: Bits;

-- STEP TABLE
-- Steps whose window leaves the watched word alone differ only in their shape, and steps that claim
-- another word than the watched one only in the order of their reads, so one step stands for each class.
--  1..2    centre 3: one word, two words
--  3..4    centre 0, and 5..6 centre 2: word 0 lane 1, word 1 lane 0 (the watched word read first)
--  7       centre 1, word 1 lane 0
--  8..12   centre 1, word 0: lane 1, lane 1 with a run, lane 2, lane 2 with a run, lane 3

function Centre(n: StepNumber): Bank;
begin
  if n <= 2 then return 3;
  elsif n <= 4 then return 0;
  elsif n <= 6 then return 2;
  else return 1;
  end;
end;

function CentreWord(n: StepNumber): Word;
begin
  if n = 4 | n = 6 | n = 7 then
    return 1;
  end;
  return 0;
end;

function CentreLane(n: StepNumber): Lane;
begin
  switch n
  case 1, 3, 5, 8, 9: return 1;
  case 4, 6, 7: return 0;
  case 10, 11: return 2;
  else return 3;
  end;
end;

function Run(n: StepNumber): boolean;
begin
  return n = 9 | n = 11;
end;

function Two(n: StepNumber): boolean;
begin
  return (CentreLane(n) = 0 & CentreWord(n) > 0) | (CentreLane(n) = LANES - 1 & CentreWord(n) < WORDS - 1);
end;

-- The first request of a two-word step reads the word across the boundary, the second the centre word.
function ReadWord(n: StepNumber; h: Half): Word;
begin
  if Two(n) & h = FIRST then
    if CentreLane(n) = 0 then
      return CentreWord(n) - 1;
    end;
    return CentreWord(n) + 1;
  end;
  return CentreWord(n);
end;

function ClaimsIn(n: StepNumber; h: Half): boolean;
begin
  return !Two(n) | h = SECOND;
end;

function InWindow(centre: Bank; b: Bank): boolean;
begin
  return b = centre | b = (centre + 1) % BANKS | b = (centre + BANKS - 1) % BANKS;
end;

function ReadsWatched(n: StepNumber; h: Half): boolean;
begin
  return InWindow(Centre(n), WATCHED_BANK) & ReadWord(n, h) = WATCHED_WORD;
end;

function ClaimsWatched(n: StepNumber; h: Half): boolean;
begin
  return ClaimsIn(n, h) & Centre(n) = WATCHED_BANK & ReadWord(n, h) = WATCHED_WORD;
end;

function LastHalf(n: StepNumber; h: Half): boolean;
begin
  return !Two(n) | h = SECOND;
end;

-- The centre and, on a run, the open pixels after it up to the word's last inner lane.
function RunClaims(open: Bits; lane: Lane; run: boolean): Bits;
var bits: Bits; going: boolean;
begin
  for l: Lane do
    bits[l] := l = lane;
  end;
  going := run & open[lane];
  if lane * 2 < LANES then
    for l: Lane do
      if l > lane & l < LANES - 1 then
        going := going & open[l];
        bits[l] := going;
      end;
    end;
  else
    for k: 0..LANES-1 do
      if LANES - 1 - k < lane & LANES - 1 - k > 0 then
        going := going & open[LANES - 1 - k];
        bits[LANES - 1 - k] := going;
      end;
    end;
  end;
  return bits;
end;

-- ROWS SEEN BY THE LINKERS

-- The floor passes one row before the writer starts its bank, and the bank opens again with the new row.
function Closed(b: Bank): boolean;
begin
  return !frame_done & writer_phase != W_IDLE & writer_bank = b;
end;

function Replacing(): boolean;
begin
  return (writer_phase = W_ROW | writer_phase = W_DRAIN) & writer_bank = WATCHED_BANK;
end;

-- A window takes in a row only above the floor, and only while its bank shows the linking frame.
function Present(b: Bank): boolean;
begin
  if turned_fresh & writer_bank = b then
    return true;
  end;
  return !Closed(b) & !turned[b];
end;

-- Once the frame is written, a step down takes in the row below without a check.
function BelowOk(b: Bank): boolean;
begin
  return frame_done | Present(b);
end;

function TaskFits(n: StepNumber): boolean;
var c: Bank;
begin
  c := Centre(n);
  return Present((c + BANKS - 1) % BANKS) & Present(c) & Present((c + 1) % BANKS);
end;

function Continues(e: Engine; n: StepNumber): boolean;
var c: Bank; d: Bank;
begin
  c := Centre(contexts[e].step);
  d := Centre(n);
  if d = c then
    return true;
  elsif d = (c + BANKS - 1) % BANKS then
    return Present((c + BANKS - 2) % BANKS);
  elsif d = (c + 1) % BANKS then
    return BelowOk((c + 2) % BANKS);
  end;
  return false;
end;

-- An idle context takes a task, a context in its choose stage ends or steps on.
function Allowed(e: Engine; choice: Choice): boolean;
begin
  alias x: contexts[e] do
    switch x.phase
    case IDLE:
      return choice = 0 | (choice >= 2 & TaskFits(choice - 1));
    case WAIT:
      return choice = 0;
    else
      if !x.ready then
        return choice = 0;
      elsif x.lost then
        return choice = 1;
      end;
      return choice = 1 | (choice >= 2 & Continues(e, choice - 1));
    end;
  end;
end;

function NewTask(e: Engine; choice: Choice): boolean;
begin
  return contexts[e].phase = IDLE & choice >= 2;
end;

function Pops(): boolean;
begin
  switch writer_phase
  case W_START:
    return !protect;
  case W_ROW:
    return true;
  else
    return false;
  end;
end;

-- The writer holds its bank in the cycle before each word it writes.
function WriterHolds(n: StepNumber): boolean;
begin
  return slots[2].valid & InWindow(Centre(n), writer_bank);
end;

function Asking(e: Engine): boolean;
begin
  if contexts[e].phase = ACTIVE then
    return contexts[e].request != NONE;
  end;
  return false;
end;

procedure Enter(e: Engine; n: StepNumber);
begin
  alias x: contexts[e] do
    x.step := n;
    x.ready := false;
    x.lost := false;
    undefine x.claim_turned;
  end;
end;

-- START

startstate "reset"
begin
  for e: Engine do
    undefine contexts[e];
    contexts[e].phase := IDLE;
  end;
  top := 0;
  top_waited := 0;
  writer_phase := W_IDLE;
  undefine writer_bank;
  undefine writer_next;
  for s: 1..3 do
    undefine slots[s];
    slots[s].valid := false;
  end;
  frame_done := false;
  for b: Bank do
    turned[b] := false;
  end;
  protect := false;
  turned_fresh := false;
  for l: Lane do
    memory[l] := false;
    claimed[l] := false;
  end;
  next_frame := false;
  pending := false;
  undefine pending_value;
end;

-- CLOCK

-- One rule firing is one clock cycle. The choices are what each context does in its choose stage or
-- when idle, with one new task a cycle, and whether the writer pops a word.
ruleset c0: Choice; c1: Choice; pop: boolean do
rule "clock"
  Allowed(0, c0) & Allowed(1, c1) & !(NewTask(0, c0) & NewTask(1, c1)) & (!pop | Pops())
==>
var
  uses: array [Bank] of 0..4;
  blocked: array [Bank] of boolean;
  taken: array [Bank] of boolean;
  granted: array [Engine] of boolean;
  guard: array [Bank] of boolean;
  writing: boolean;
  turning: boolean;
  fits: boolean;
  open: Bits;
  bits: Bits;
  q: Engine;
  choice: Choice;
  c: Bank;
begin
  writing := slots[3].valid;

  -- BANK PORT OPERATIONS
  -- The writer's macro write takes the place of a write-back in the same cycle, which is dropped.
  for b: Bank do
    uses[b] := 0;
  end;
  for e: Engine do
    alias x: contexts[e] do
      if x.phase = ACTIVE & x.access != NONE then
        for b: Bank do
          if InWindow(Centre(x.step), b) then
            uses[b] := uses[b] + 1;
          end;
        end;
      end;
      if x.phase = ACTIVE & x.data != NONE then
        if ClaimsIn(x.step, x.data) & !(TAGGED_WRITE_BACK & x.claim_turned)
           & !(writing & writer_bank = Centre(x.step)) then
          uses[Centre(x.step)] := uses[Centre(x.step)] + 1;
        end;
      end;
    end;
  end;
  if writing then
    uses[writer_bank] := uses[writer_bank] + 1;
  end;
  for b: Bank do
    assert uses[b] <= 1 "two operations at one bank port in a cycle";
  end;

  -- DATA STAGE WRITE-BACK
  for e: Engine do
    alias x: contexts[e] do
      if x.phase = ACTIVE & x.data != NONE & ClaimsWatched(x.step, x.data) then
        if writing & writer_bank = WATCHED_BANK then
          cover "write-back dropped for the writer" true;
        elsif TAGGED_WRITE_BACK & x.claim_turned then
          cover "write-back of a lost claim held back" true;
        else
          assert !next_frame "visited bit carried into a replaced row";
          memory := pending_value;
        end;
      end;
    end;
  end;
  pending := false;
  undefine pending_value;

  -- ACCESS STAGE
  for e: Engine do
    alias x: contexts[e] do
      if x.phase = ACTIVE & x.access != NONE then
        for b: Bank do
          if InWindow(Centre(x.step), b) & turned[b] then
            x.lost := true;
          end;
        end;
        if ClaimsIn(x.step, x.access) then
          x.claim_turned := turned[Centre(x.step)];
        end;
        if ReadsWatched(x.step, x.access) then
          if turned[WATCHED_BANK] then
            cover "read of a turned bank is lost" true;
          else
            assert !next_frame "untagged read of the next frame's row";
            assert memory = claimed "read returns stale data";
          end;
        end;

        -- read-modify-write of the watched word
        if ClaimsWatched(x.step, x.access) then
          for l: Lane do
            open[l] := !next_frame & !memory[l];
          end;
          bits := RunClaims(open, CentreLane(x.step), Run(x.step));
          if !open[CentreLane(x.step)] then
            cover "claim finds visited set" true;
          end;
          if !turned[WATCHED_BANK] then
            for l: Lane do
              if bits[l] & open[l] then
                assert !claimed[l] "pixel claimed twice";
                claimed[l] := true;
                if l != CentreLane(x.step) then
                  cover "run claims a pixel past its centre" true;
                end;
              end;
            end;
          end;
          pending := true;
          for l: Lane do
            pending_value[l] := memory[l] | bits[l];
          end;
        end;
      end;
    end;
  end;

  -- WRITER'S MACRO WRITE
  turning := false;
  if writing then
    if writer_bank = WATCHED_BANK & slots[3].word = WATCHED_WORD then
      for l: Lane do
        memory[l] := false;
        claimed[l] := false;
      end;
      if frame_done then
        next_frame := true;
      else
        cover "watched row replaced in the frame" true;
      end;
    end;
    if !frame_done then
      for e: Engine do
        if contexts[e].phase != IDLE then
          assert !InWindow(Centre(contexts[e].step), writer_bank) "writer replaces a row that a window holds";
        end;
      end;
    end;
    if frame_done & slots[3].word = 0 then
      turning := true;
    end;
  end;

  -- CENTRAL GRANT
  for b: Bank do
    blocked[b] := slots[2].valid & writer_bank = b;
    taken[b] := false;
  end;
  for e: Engine do
    alias x: contexts[e] do
      if x.phase = ACTIVE & x.access != NONE & ClaimsIn(x.step, x.access) then
        blocked[Centre(x.step)] := true;
      end;
    end;
  end;
  for n: 0..ENGINES-1 do
    q := (top + n) % ENGINES;
    granted[q] := false;
    if Asking(q) then
      c := Centre(contexts[q].step);
      fits := true;
      for b: Bank do
        if InWindow(c, b) & (blocked[b] | taken[b]) then
          fits := false;
        end;
      end;
      if fits then
        granted[q] := true;
        for b: Bank do
          if InWindow(c, b) then
            taken[b] := true;
          end;
        end;
      elsif n = 0 then
        cover "requester on top refused" true;
      end;
    end;
  end;
  if !Asking(top) | granted[top] then
    top := (top + 1) % ENGINES;
    top_waited := 0;
  elsif !WriterHolds(contexts[top].step) then
    assert top_waited < TOP_WAIT "requester on top refused twice in a row";
    top_waited := top_waited + 1;
  end;

  -- GUARDS FOR THE NEXT CYCLE
  for b: Bank do
    guard[b] := false;
  end;
  for e: Engine do
    if contexts[e].phase != IDLE then
      for b: Bank do
        if InWindow(Centre(contexts[e].step), b) then
          guard[b] := true;
        end;
      end;
    end;
  end;
  if writer_phase = W_START & protect then
    cover "writer waits for a running window" true;
  end;

  -- ADVANCE
  for e: Engine do
    alias x: contexts[e] do
      if e = 0 then
        choice := c0;
      else
        choice := c1;
      end;
      switch x.phase
      case IDLE:
        if choice >= 2 then
          Enter(e, choice - 1);
          x.phase := WAIT;
        end;
      case WAIT:
        x.phase := ACTIVE;
        x.request := FIRST;
        x.access := NONE;
        x.data := NONE;
        x.waited := 0;
      else
        if x.ready then
          if choice = 1 then
            undefine contexts[e];
            x.phase := IDLE;
          else
            Enter(e, choice - 1);
            x.request := FIRST;
            x.waited := 0;
          end;
        else
          if x.data != NONE & LastHalf(x.step, x.data) then
            x.ready := true;
          end;
          x.data := x.access;
          x.access := NONE;
          if x.request != NONE then
            if granted[e] then
              x.access := x.request;
              if Two(x.step) & x.request = FIRST then
                x.request := SECOND;
                x.waited := 0;
              else
                x.request := NONE;
                undefine x.waited;
              end;
            elsif WriterHolds(x.step) then
              cover "request waits for the writer" true;
            else
              assert x.waited < MAX_WAIT "request starved at the grant";
              x.waited := x.waited + 1;
            end;
          end;
        end;
      end;
    end;
  end;

  slots[3] := slots[2];
  slots[2] := slots[1];
  undefine slots[1];
  slots[1].valid := false;
  if pop then
    slots[1].valid := true;
    slots[1].word := writer_next;
    if writer_next = WORDS - 1 then
      writer_phase := W_DRAIN;
      undefine writer_next;
    else
      writer_phase := W_ROW;
      writer_next := writer_next + 1;
    end;
  elsif writer_phase = W_DRAIN & !slots[2].valid & !slots[3].valid then
    writer_phase := W_IDLE;
    undefine writer_bank;
  end;
  for s: 1..3 do
    if !slots[s].valid then
      undefine slots[s];
      slots[s].valid := false;
    end;
  end;

  if writer_phase = W_IDLE then
    protect := false;
  else
    protect := guard[writer_bank];
  end;
  turned_fresh := turning;
  if turning then
    turned[writer_bank] := true;
  end;
end;
end;

-- WRITER'S ROWS

-- The next frame's first rows go to consecutive banks.
function Early(b: Bank): boolean;
var count: 0..BANKS;
begin
  count := 0;
  for k: Bank do
    if turned[k] then
      count := count + 1;
    end;
  end;
  return count = 0 | (count < EARLY_ROWS & turned[(b + BANKS - 1) % BANKS]);
end;

-- The floor passes the row that the writer replaces next, a row before it starts. Once the linking frame
-- is written the next frame's first rows follow without a floor, since they hold no edges and the
-- linkers keep their banks until the tags turn.
ruleset b: Bank do
  rule "floor passes a bank's row"
    !frame_done & writer_phase = W_IDLE
  ==>
  begin
    writer_phase := W_START;
    writer_bank := b;
    writer_next := 0;
    protect := true;
  end;

  rule "writer takes a first row of the next frame"
    frame_done & writer_phase = W_IDLE & !turned[b] & Early(b)
  ==>
  begin
    writer_phase := W_START;
    writer_bank := b;
    writer_next := 0;
    protect := true;
  end;
end;

rule "frame written"
  !frame_done & writer_phase = W_IDLE
==>
begin
  frame_done := true;
end;

-- PROPERTIES

invariant "visited bit matches the claims"
  (!next_frame & !Replacing() & !turned[WATCHED_BANK] & !pending) -> memory = claimed;
