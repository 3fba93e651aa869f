const
  ENGINES: 2;
  BANKS: 6;
  SKEW: 2;                 -- bank = (word + SKEW row) mod BANKS
  SLOTS: 6;                -- row slots, row mod SLOTS
  WORDS: 2;
  LANES: 4;
  WATCHED_SLOT: 1;
  WATCHED_WORD: 1;
  STEPS: 10;
  MAX_WAIT: 2;             -- cycles a request may be refused in a row, apart from the writer's
  TOP_WAIT: 1;             -- the same for the requester on top
  EARLY_ROWS: 1;           -- rows of the next frame written while the linking frame is traced
  TAGGED_WRITE_BACK: true; -- a claim writes back only when its slot showed the linking frame at the read

type
  Bank: 0..BANKS-1;
  Slot: 0..SLOTS-1;
  Word: 0..WORDS-1;
  Lane: 0..LANES-1;
  Engine: 0..ENGINES-1;
  StepNumber: 1..STEPS;
  Follow: 0..STEPS;          -- 0 end, else the next step
  Bits: array [Lane] of boolean;
  BankMask: 0..63;           -- 2^BANKS - 1
  Far: enum {NO_FAR, EAST, WEST};

  Phase: enum {IDLE, TAKEN, WAIT, ACTIVE};
  Context: record
    phase: Phase;
    step: StepNumber;
    request: boolean;        -- request register
    access: boolean;         -- access stage
    data: boolean;           -- data stage
    ready: boolean;          -- choose stage
    decided: boolean;        -- the choose stage has picked what follows
    follow: Follow;
    lost: boolean;           -- a slot of the window showed the next frame's tag at the read
    claim_turned: boolean;   -- the centre row's slot did
    waited: 0..MAX_WAIT;
  end;

  WriterStage: record
    valid: boolean;
    word: Word;
  end;
  WriterPhase: enum {W_IDLE, W_START, W_ROW, W_DRAIN};

var
  contexts: array [Engine] of Context;
  top: Engine;
  top_waited: 0..TOP_WAIT;

  -- writer: pop, then three registers, the last of which is the macro write
  writer_phase: WriterPhase;
  writer_slot: Slot;
  writer_next: Word;
  stages: array [1..3] of WriterStage;
  frame_done: boolean;       -- every row of the linking frame is written, and the next frame's follow

  -- row slots
  protect: boolean;          -- registered guard of running windows over the writer's slot
  turned: array [Slot] of boolean;      -- tag shows the next frame
  turned_fresh: boolean;     -- the writer's slot turned in the last cycle, which the linkers see next

  -- watched word
  memory: Bits;              -- visited bits in the macro
  next_frame: boolean;       -- the word holds the next frame's row, which has no edges
  claimed: Bits;             -- claims of that row in access order
  pending: boolean;          -- a claim of the word is in its data stage
  pending_value: Bits;

-- STEP TABLE
-- The watched word is word 1 of slot 1. A step is given by its centre slot, word and lane, and whether it
-- claims a run. Steps that leave the watched word alone matter only by their banks and slots, so one
-- step stands for each kind.
--  1..4    claim lane 1 or 2 of the watched word, each with and without a run
--  5       claim lane 0 of the watched word, with the far words of slots 0 to 2
--  6       claim lane 3 of word 0 in slot 1, with the watched word as far word
--  7..8    centre slots 0 and 2, the watched word in the lower and upper row
--  9       centre slot 1, word 0, in the same rows as the watched word's claims and in the other banks
--  10      centre slot 4, word 1, in the banks of the watched word's claims and in other rows

function CentreSlot(n: StepNumber): Slot;
begin
  switch n
  case 7: return 0;
  case 8: return 2;
  case 10: return 4;
  else return 1;
  end;
end;

function CentreWord(n: StepNumber): Word;
begin
  switch n
  case 6, 9: return 0;
  else return 1;
  end;
end;

function CentreLane(n: StepNumber): Lane;
begin
  switch n
  case 3, 4: return 2;
  case 5: return 0;
  case 6: return 3;
  else return 1;
  end;
end;

function Run(n: StepNumber): boolean;
begin
  return n = 2 | n = 4;
end;

function FarSide(n: StepNumber): Far;
begin
  if CentreLane(n) = 0 & CentreWord(n) > 0 then
    return WEST;
  elsif CentreLane(n) = LANES - 1 & CentreWord(n) < WORDS - 1 then
    return EAST;
  end;
  return NO_FAR;
end;

function BankOf(w: Word; s: Slot): Bank;
begin
  return (w + SKEW * s) % BANKS;
end;

function SlotAt(n: StepNumber; row: -1..1): Slot;
begin
  return (CentreSlot(n) + SLOTS + row) % SLOTS;
end;

function FarWord(n: StepNumber): Word;
begin
  if FarSide(n) = EAST then
    return CentreWord(n) + 1;
  end;
  return CentreWord(n) - 1;
end;

-- The base is the upper row's bank. The centre and lower rows follow at SKEW and 2 SKEW, and the far
-- words one bank on or back. The window's banks are kept as a mask, bank b in bit b.
function Has(mask: BankMask; b: Bank): boolean;
begin
  return ((mask >> b) & 1) = 1;
end;

function Meet(a: BankMask; b: BankMask): boolean;
begin
  return ((a >> 0) & b) != 0;
end;

function Joined(a: BankMask; b: BankMask): BankMask;
begin
  return (a >> 0) | b;
end;

function Bit(b: Bank): BankMask;
begin
  return 1 << b;
end;

function WindowMask(n: StepNumber): BankMask;
var mask: BankMask; b: Bank;
begin
  mask := 0;
  for row: -1..1 do
    b := BankOf(CentreWord(n), SlotAt(n, row));
    if !Has(mask, b) then
      mask := mask + (1 << b);
    end;
    if FarSide(n) != NO_FAR then
      b := BankOf(FarWord(n), SlotAt(n, row));
      if !Has(mask, b) then
        mask := mask + (1 << b);
      end;
    end;
  end;
  return mask;
end;

function InWindow(n: StepNumber; b: Bank): boolean;
begin
  return Has(WindowMask(n), b);
end;

function SlotMask(n: StepNumber): BankMask;
begin
  return Joined(Joined(Bit(SlotAt(n, -1)), Bit(CentreSlot(n))), Bit(SlotAt(n, 1)));
end;

function SlotInWindow(n: StepNumber; s: Slot): boolean;
begin
  return s = SlotAt(n, -1) | s = CentreSlot(n) | s = SlotAt(n, 1);
end;

function CentreBank(n: StepNumber): Bank;
begin
  return BankOf(CentreWord(n), CentreSlot(n));
end;

function ReadsWatched(n: StepNumber): boolean;
begin
  return SlotInWindow(n, WATCHED_SLOT)
       & (CentreWord(n) = WATCHED_WORD | (FarSide(n) != NO_FAR & FarWord(n) = WATCHED_WORD));
end;

function ClaimsWatched(n: StepNumber): boolean;
begin
  return CentreSlot(n) = WATCHED_SLOT & CentreWord(n) = WATCHED_WORD;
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

-- The floor passes one row before the writer starts its slot, and the slot opens again with the new row.
function Closed(s: Slot): boolean;
begin
  return !frame_done & writer_phase != W_IDLE & writer_slot = s;
end;

function Replacing(): boolean;
begin
  return (writer_phase = W_ROW | writer_phase = W_DRAIN) & writer_slot = WATCHED_SLOT;
end;

-- The tag that a bank port samples for word w of slot s. The edge map keeps one tag a row slot.
function TagTurned(s: Slot; w: Word): boolean;
begin
  return turned[s];
end;

-- A window takes in a row only above the floor, and only while its slot shows the linking frame.
function Present(s: Slot): boolean;
begin
  if turned_fresh & writer_slot = s then
    return true;
  end;
  return !Closed(s) & !turned[s];
end;

-- Once the frame is written, a step down takes in the row below without a check.
function BelowOk(s: Slot): boolean;
begin
  return frame_done | Present(s);
end;

function TaskFits(n: StepNumber): boolean;
begin
  return Present(SlotAt(n, -1)) & Present(CentreSlot(n)) & Present(SlotAt(n, 1));
end;

function Continues(e: Engine; n: StepNumber): boolean;
var c: Slot; d: Slot;
begin
  c := CentreSlot(contexts[e].step);
  d := CentreSlot(n);
  if d = c then
    return true;
  elsif d = (c + SLOTS - 1) % SLOTS then
    return Present((c + SLOTS - 2) % SLOTS);
  elsif d = (c + 1) % SLOTS then
    return BelowOk((c + 2) % SLOTS);
  end;
  return false;
end;

-- The writer's rules fire before any context decides in a cycle, so that the decisions see the rows as
-- the clock edge does.
function Undecided(): boolean;
begin
  return forall e: Engine do contexts[e].phase != TAKEN & !(contexts[e].phase = ACTIVE & contexts[e].decided) end;
end;

function Choosing(e: Engine): boolean;
begin
  return contexts[e].phase = ACTIVE & contexts[e].ready & !contexts[e].decided;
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

function StageBank(k: 1..3): Bank;
begin
  return BankOf(stages[k].word, writer_slot);
end;

-- The writer refuses a request whose access meets its next macro write, and a claim whose write-back
-- meets the one after.
function WriterHolds(n: StepNumber): boolean;
begin
  return (stages[2].valid & InWindow(n, StageBank(2))) | (stages[1].valid & StageBank(1) = CentreBank(n));
end;

function Asking(e: Engine): boolean;
begin
  return contexts[e].phase = ACTIVE & contexts[e].request;
end;

procedure Enter(e: Engine; n: StepNumber);
begin
  alias x: contexts[e] do
    x.step := n;
    x.ready := false;
    x.decided := false;
    undefine x.follow;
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
  undefine writer_slot;
  undefine writer_next;
  for k: 1..3 do
    undefine stages[k];
    stages[k].valid := false;
  end;
  frame_done := false;
  for s: Slot do
    turned[s] := false;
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

-- What a context does in its choose stage, or when idle, is picked by the rules below before the
-- clock edge, in the state that the edge sees. An idle context may take one new task a cycle.
ruleset e: Engine; n: StepNumber do
  rule "context takes a task"
    contexts[e].phase = IDLE & !(exists k: Engine do contexts[k].phase = TAKEN end) & TaskFits(n)
  ==>
  begin
    Enter(e, n);
    contexts[e].phase := TAKEN;
  end;

  rule "context steps on"
    Choosing(e) & !contexts[e].lost & Continues(e, n)
  ==>
  begin
    contexts[e].decided := true;
    contexts[e].follow := n;
  end;
end;

ruleset e: Engine do
  rule "context ends"
    Choosing(e)
  ==>
  begin
    contexts[e].decided := true;
    contexts[e].follow := 0;
  end;
end;

-- One rule firing is one clock cycle, once every context in its choose stage has decided. The choice is
-- whether the writer pops a word.
ruleset pop: boolean do
rule "clock"
  !(exists e: Engine do Choosing(e) end) & (!pop | Pops())
==>
var
  used: BankMask;
  blocked: BankMask;
  taken: BankMask;
  kept: BankMask;
  granted: array [Engine] of boolean;
  excused: array [Engine] of boolean;  -- refused in one of the writer's cycles
  top_writer: boolean;                 -- the top is refused for the writer
  guard: BankMask;                     -- slots, slot s in bit s
  writing: boolean;
  turning: boolean;
  fits: boolean;
  open: Bits;
  bits: Bits;
  q: Engine;
  n: StepNumber;
  windows: array [Engine] of BankMask;
begin
  writing := stages[3].valid;
  for e: Engine do
    if contexts[e].phase = IDLE then
      windows[e] := 0;
    else
      windows[e] := WindowMask(contexts[e].step);
    end;
  end;

  -- BANK PORT OPERATIONS
  used := 0;
  if writing then
    used := Bit(StageBank(3));
  end;
  for e: Engine do
    alias x: contexts[e] do
      if x.phase = ACTIVE & x.data & !(TAGGED_WRITE_BACK & x.claim_turned) then
        assert !Has(used, CentreBank(x.step)) "write-back meets the writer's word";
      end;
    end;
  end;
  for e: Engine do
    alias x: contexts[e] do
      if x.phase = ACTIVE & x.access then
        assert !Meet(used, windows[e]) "two operations at one bank port in a cycle";
        used := Joined(used, windows[e]);
      end;
      if x.phase = ACTIVE & x.data & !(TAGGED_WRITE_BACK & x.claim_turned) then
        assert !Has(used, CentreBank(x.step)) "two operations at one bank port in a cycle";
        used := Joined(used, Bit(CentreBank(x.step)));
      end;
    end;
  end;

  -- DATA STAGE WRITE-BACK
  for e: Engine do
    alias x: contexts[e] do
      if x.phase = ACTIVE & x.data & ClaimsWatched(x.step) then
        if TAGGED_WRITE_BACK & x.claim_turned then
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
      if x.phase = ACTIVE & x.access then
        for row: -1..1 do
          if TagTurned(SlotAt(x.step, row), CentreWord(x.step))
             | (FarSide(x.step) != NO_FAR & TagTurned(SlotAt(x.step, row), FarWord(x.step))) then
            x.lost := true;
          end;
        end;
        x.claim_turned := TagTurned(CentreSlot(x.step), CentreWord(x.step));
        if ReadsWatched(x.step) then
          if TagTurned(WATCHED_SLOT, WATCHED_WORD) then
            cover "read of a started slot is lost" true;
            if !next_frame then
              cover "read of a started slot is lost while its word is old" true;
            end;
          else
            assert !next_frame "untagged read of the next frame's row";
            assert memory = claimed "read returns stale data";
          end;
        end;

        -- read-modify-write of the watched word
        if ClaimsWatched(x.step) then
          for l: Lane do
            open[l] := !next_frame & !memory[l];
          end;
          bits := RunClaims(open, CentreLane(x.step), Run(x.step));
          if !open[CentreLane(x.step)] then
            cover "claim finds visited set" true;
          end;
          if !TagTurned(WATCHED_SLOT, WATCHED_WORD) then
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
    if writer_slot = WATCHED_SLOT & stages[3].word = WATCHED_WORD then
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
          assert !SlotInWindow(contexts[e].step, writer_slot) "writer replaces a row that a window holds";
        end;
      end;
    end;
    if frame_done & stages[3].word = 0 then
      turning := true;
    end;
  end;

  -- CENTRAL GRANT
  blocked := 0;
  if stages[2].valid then
    blocked := Bit(StageBank(2));
  end;
  taken := 0;
  kept := 0;
  top_writer := false;
  for e: Engine do
    alias x: contexts[e] do
      if x.phase = ACTIVE & x.access then
        blocked := Joined(blocked, Bit(CentreBank(x.step)));
      end;
    end;
  end;
  for k: 0..ENGINES-1 do
    q := (top + k) % ENGINES;
    granted[q] := false;
    excused[q] := false;
    if Asking(q) then
      n := contexts[q].step;
      excused[q] := WriterHolds(n);
      fits := !Meet(windows[q], Joined(blocked, taken));
      if fits & stages[1].valid & StageBank(1) = CentreBank(n) then
        cover "claim refused for the writer's word in its write-back" true;
        fits := false;
      end;
      if fits & Has(kept, CentreBank(n)) then
        cover "claim kept out of a refused top's window" true;
        if top_writer then
          cover "claim kept out while the writer holds the top" true;
          excused[q] := true;
        end;
        fits := false;
      end;
      if fits then
        granted[q] := true;
        taken := Joined(taken, windows[q]);
        if k > 0 & granted[top] & CentreSlot(n) = CentreSlot(contexts[top].step) then
          cover "two steps in the same rows granted in one cycle" true;
        end;
      elsif k = 0 then
        cover "requester on top refused" true;
        top_writer := excused[q];
        kept := windows[q];
      end;
    end;
  end;
  if !Asking(top) | granted[top] then
    top := (top + 1) % ENGINES;
    top_waited := 0;
  elsif !excused[top] then
    assert top_waited < TOP_WAIT "requester on top refused twice in a row";
    top_waited := top_waited + 1;
  end;

  -- GUARD FOR THE NEXT CYCLE
  guard := 0;
  for e: Engine do
    if contexts[e].phase != IDLE then
      guard := Joined(guard, SlotMask(contexts[e].step));
    end;
  end;
  if writer_phase = W_START & protect then
    cover "writer waits for a running window" true;
  end;

  -- ADVANCE
  for e: Engine do
    alias x: contexts[e] do
      switch x.phase
      case IDLE:
      case TAKEN:
        x.phase := WAIT;
      case WAIT:
        x.phase := ACTIVE;
        x.request := true;
        x.access := false;
        x.data := false;
        x.waited := 0;
      else
        if x.ready then
          if x.follow = 0 then
            undefine contexts[e];
            x.phase := IDLE;
          else
            Enter(e, x.follow);
            x.request := true;
            x.waited := 0;
          end;
        else
          if x.data then
            x.ready := true;
          end;
          x.data := x.access;
          x.access := false;
          if x.request then
            if granted[e] then
              x.access := true;
              x.request := false;
              undefine x.waited;
            elsif excused[e] then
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

  stages[3] := stages[2];
  stages[2] := stages[1];
  undefine stages[1];
  stages[1].valid := false;
  if pop then
    stages[1].valid := true;
    stages[1].word := writer_next;
    if writer_next = WORDS - 1 then
      writer_phase := W_DRAIN;
      undefine writer_next;
    else
      writer_phase := W_ROW;
      writer_next := writer_next + 1;
    end;
  elsif writer_phase = W_DRAIN & !stages[2].valid & !stages[3].valid then
    writer_phase := W_IDLE;
    undefine writer_slot;
  end;
  for k: 1..3 do
    if !stages[k].valid then
      undefine stages[k];
      stages[k].valid := false;
    end;
  end;

  if writer_phase = W_IDLE then
    protect := false;
  else
    protect := Has(guard, writer_slot);
  end;
  turned_fresh := turning;
  if turning then
    turned[writer_slot] := true;
  end;
end;
end;

-- WRITER'S ROWS

-- The next frame's first rows go to consecutive slots.
function Early(s: Slot): boolean;
var count: 0..SLOTS;
begin
  count := 0;
  for k: Slot do
    if turned[k] then
      count := count + 1;
    end;
  end;
  return count = 0 | (count < EARLY_ROWS & turned[(s + SLOTS - 1) % SLOTS]);
end;

-- The floor passes the row that the writer replaces next, a row before it starts. Once the linking frame
-- is written the next frame's first rows follow without a floor, since they hold no edges and the
-- linkers keep their slots until the tags turn.
ruleset s: Slot do
  rule "floor passes a slot's row"
    !frame_done & writer_phase = W_IDLE & Undecided()
  ==>
  begin
    writer_phase := W_START;
    writer_slot := s;
    writer_next := 0;
    protect := true;
  end;

  rule "writer takes a first row of the next frame"
    frame_done & writer_phase = W_IDLE & !turned[s] & Early(s) & Undecided()
  ==>
  begin
    writer_phase := W_START;
    writer_slot := s;
    writer_next := 0;
    protect := true;
  end;
end;

rule "frame written"
  !frame_done & writer_phase = W_IDLE & Undecided()
==>
begin
  frame_done := true;
end;

-- PROPERTIES

invariant "visited bit matches the claims"
  (!next_frame & !Replacing() & !turned[WATCHED_SLOT] & !pending) -> memory = claimed;
