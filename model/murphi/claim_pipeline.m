const
  ENGINES: 2;
  BANKS: 4;
  WORDS: 2;
  LANES: 2;
  WRITER: ENGINES;
  REQUESTERS: ENGINES + 1;
  WATCHED_BANK: 1;
  WATCHED_WORD: 0;
  MAX_WAIT: 3;             -- cycles a request may be refused in a row
  STEPS: BANKS * WORDS * LANES;

type
  Bank: 0..BANKS-1;
  Word: 0..WORDS-1;
  Lane: 0..LANES-1;
  Engine: 0..ENGINES-1;
  Requester: 0..REQUESTERS-1;
  Choice: 0..STEPS;           -- 0 no new step, else 1 + step number
  Bits: array [Lane] of boolean;
  Generation: 0..1;

  Phase: enum {IDLE, ASKING, BUSY};
  Context: record
    phase: Phase;
    age: 1..4;                -- cycles since the grant
    centre: Bank;
    word: Word;
    lane: Lane;
    read_value: Bits;         -- watched word as the macro returned it
    expected: Bits;           -- watched word in access order
    generation: Generation;
    waited: 0..MAX_WAIT;
  end;

  Buffer: record
    valid: boolean;
    word: Word;
    data: Bits;               -- watched word only
    generation: Generation;
  end;

  WriterPhase: enum {W_IDLE, W_ASK, W_WRITE};

var
  contexts: array [Engine] of Context;
  buffers: array [Bank] of Buffer;
  top: Requester;

  writer_phase: WriterPhase;
  writer_bank: Bank;
  writer_word: Word;
  writer_waited: 0..MAX_WAIT;

  memory: Bits;               -- watched word in the macro
  generation: Generation;     -- row held by the watched word
  claimed: Bits;              -- claims in access order
  won: Bits;                  -- claims that returned a clear bit

-- STEP SHAPE

function Boundary(e: Engine): boolean;
begin
  alias x: contexts[e] do
    return (x.lane = 0 & x.word > 0) | (x.lane = LANES - 1 & x.word < WORDS - 1);
  end;
end;

function SecondWord(e: Engine): Word;
begin
  if contexts[e].lane = 0 then
    return contexts[e].word - 1;
  end;
  return contexts[e].word + 1;
end;

function LastAge(e: Engine): 1..4;
begin
  if Boundary(e) then
    return 4;
  end;
  return 3;
end;

function InWindow(centre: Bank; b: Bank): boolean;
begin
  return b = centre | b = (centre + 1) % BANKS | b = (centre + BANKS - 1) % BANKS;
end;

function ClaimsWatched(e: Engine): boolean;
begin
  return contexts[e].centre = WATCHED_BANK & contexts[e].word = WATCHED_WORD;
end;

-- first access reads the centre word, second access the word across the boundary
function ReadsWatched(e: Engine; second: boolean): boolean;
begin
  if !InWindow(contexts[e].centre, WATCHED_BANK) then
    return false;
  end;
  if second then
    return Boundary(e) & SecondWord(e) = WATCHED_WORD;
  end;
  return contexts[e].word = WATCHED_WORD;
end;

function Accessing(e: Engine): boolean;
begin
  return contexts[e].phase = BUSY & (contexts[e].age = 1 | (contexts[e].age = 2 & Boundary(e)));
end;

function InFlight(e: Engine; b: Bank): boolean;
begin
  return contexts[e].phase != IDLE & InWindow(contexts[e].centre, b);
end;

-- RESERVATIONS

-- Banks held in the next cycle by grants of earlier cycles.
function HeldNext(b: Bank): boolean;
begin
  for e: Engine do
    alias x: contexts[e] do
      if x.phase = BUSY & x.age = 2 & x.centre = b then
        return true;
      end;
      if x.phase = BUSY & x.age = 1 & Boundary(e) & InWindow(x.centre, b) then
        return true;
      end;
    end;
  end;
  return false;
end;

-- Banks held two cycles ahead: write-backs of claims in their first access.
function HeldAfterNext(b: Bank): boolean;
begin
  for e: Engine do
    if contexts[e].phase = BUSY & contexts[e].age = 1 & contexts[e].centre = b then
      return true;
    end;
  end;
  return false;
end;

procedure Assign(e: Engine; choice: Choice);
var n: 0..STEPS-1;
begin
  undefine contexts[e];
  if choice = 0 then
    contexts[e].phase := IDLE;
  else
    n := choice - 1;
    contexts[e].phase := ASKING;
    contexts[e].centre := n / (WORDS * LANES);
    contexts[e].word := (n / LANES) % WORDS;
    contexts[e].lane := n % LANES;
    contexts[e].waited := 0;
  end;
end;

function ChoiceBank(choice: Choice): Bank;
begin
  return (choice - 1) / (WORDS * LANES);
end;

function Free(e: Engine): boolean;
begin
  return contexts[e].phase = IDLE
       | (contexts[e].phase = BUSY & contexts[e].age = LastAge(e));
end;

-- START

startstate "reset"
begin
  for e: Engine do
    undefine contexts[e];
    contexts[e].phase := IDLE;
  end;
  for b: Bank do
    undefine buffers[b];
    buffers[b].valid := false;
  end;
  top := 0;
  writer_phase := W_IDLE;
  writer_bank := 0;
  undefine writer_word;
  undefine writer_waited;
  for l: Lane do
    memory[l] := false;
    claimed[l] := false;
    won[l] := false;
  end;
  generation := 0;
end;

-- CLOCK

-- One rule firing is one clock cycle. The choices are the new steps that
-- free contexts ask for and whether the writer starts its next bank.
ruleset c0: Choice; c1: Choice; start: boolean do
rule "clock"
  (Free(0) | c0 = 0) & (Free(1) | c1 = 0)
  & (!start | (writer_phase = W_IDLE & forall e: Engine do !InFlight(e, writer_bank) end))
  & ((writer_phase = W_IDLE & !start)
     | ((c0 = 0 | !InWindow(ChoiceBank(c0), writer_bank)) & (c1 = 0 | !InWindow(ChoiceBank(c1), writer_bank))))
==>
var
  uses: array [Bank] of 0..3;
  next_buffers: array [Bank] of Buffer;
  value: Bits;
  taken: array [Bank] of boolean;
  taken_after: array [Bank] of boolean;
  q: Requester;
  fits: boolean;
  granted: array [Requester] of boolean;
  choice: Choice;
begin
  -- BANK PORT OPERATIONS
  for b: Bank do
    uses[b] := 0;
    if buffers[b].valid then
      uses[b] := uses[b] + 1;
    end;
    if writer_phase = W_WRITE & writer_bank = b then
      uses[b] := uses[b] + 1;
    end;
    for e: Engine do
      if Accessing(e) & InWindow(contexts[e].centre, b) then
        uses[b] := uses[b] + 1;
      end;
    end;
    assert uses[b] <= 1 "two operations at one bank port in a cycle";
  end;

  -- DATA STAGE
  for b: Bank do
    undefine next_buffers[b];
    next_buffers[b].valid := false;
  end;
  for e: Engine do
    alias x: contexts[e] do
      if x.phase = BUSY & (x.age = 2 | (x.age = 3 & Boundary(e))) then
        if ReadsWatched(e, x.age = 3) then
          if buffers[WATCHED_BANK].valid & buffers[WATCHED_BANK].word = WATCHED_WORD then
            value := buffers[WATCHED_BANK].data;
            cover "read forwarded from the write-back buffer" true;
          else
            value := x.read_value;
          end;
          assert value = x.expected "read returns stale data";
        end;

        -- claim result and write-back entry
        if x.age = 2 then
          next_buffers[x.centre].valid := true;
          next_buffers[x.centre].word := x.word;
          if ClaimsWatched(e) then
            if !value[x.lane] then
              assert !won[x.lane] "pixel claimed twice";
              won[x.lane] := true;
            else
              cover "claim finds visited set" true;
            end;
            value[x.lane] := true;
            next_buffers[x.centre].data := value;
            next_buffers[x.centre].generation := x.generation;
          end;
        end;
      end;
    end;
  end;

  -- WRITE-BACK SLOT
  if buffers[WATCHED_BANK].valid & buffers[WATCHED_BANK].word = WATCHED_WORD then
    assert buffers[WATCHED_BANK].generation = generation "write-back lands on a newer row";
    memory := buffers[WATCHED_BANK].data;
  end;

  -- ACCESS STAGE
  for e: Engine do
    alias x: contexts[e] do
      if Accessing(e) & ReadsWatched(e, x.age = 2) then
        x.read_value := memory;
        x.expected := claimed;
        x.generation := generation;
        if x.age = 1 & ClaimsWatched(e) then
          claimed[x.lane] := true;
        end;
      end;
    end;
  end;
  if writer_phase = W_WRITE & writer_bank = WATCHED_BANK & writer_word = WATCHED_WORD then
    for l: Lane do
      memory[l] := false;
      claimed[l] := false;
      won[l] := false;
    end;
    generation := 1 - generation;
  end;
  buffers := next_buffers;

  -- CENTRAL GRANT
  for b: Bank do
    taken[b] := HeldNext(b);
    taken_after[b] := HeldAfterNext(b);
  end;
  for n: 0..REQUESTERS-1 do
    q := (top + n) % REQUESTERS;
    granted[q] := false;
    if q < ENGINES then
      if contexts[q].phase = ASKING then
        fits := true;
        for b: Bank do
          if InWindow(contexts[q].centre, b) then
            if taken[b] | (Boundary(q) & taken_after[b]) then
              fits := false;
            end;
          end;
        end;
        if !fits & n = 0 then
          cover "requester on top waits for an earlier slot" true;
        end;
        if fits then
          for b: Bank do
            if InWindow(contexts[q].centre, b) then
              taken[b] := true;
              if Boundary(q) then
                taken_after[b] := true;
              end;
            end;
          end;
          granted[q] := true;
        end;
      end;
    elsif writer_phase = W_ASK then
      if !taken[writer_bank] then
        taken[writer_bank] := true;
        granted[q] := true;
      end;
    end;
  end;
  top := (top + 1) % REQUESTERS;

  -- ADVANCE
  for e: Engine do
    alias x: contexts[e] do
      if e = 0 then
        choice := c0;
      else
        choice := c1;
      end;
      if x.phase = ASKING then
        if granted[e] then
          x.phase := BUSY;
          x.age := 1;
          undefine x.waited;
        else
          assert x.waited < MAX_WAIT "context starved at the grant";
          x.waited := x.waited + 1;
        end;
      elsif x.phase = BUSY & x.age < LastAge(e) then
        x.age := x.age + 1;
        if x.age = 4 | (x.age = 3 & !Boundary(e)) then
          undefine x.read_value;
          undefine x.expected;
          undefine x.generation;
        end;
      else
        Assign(e, choice);
      end;
    end;
  end;

  switch writer_phase
  case W_WRITE:
    if writer_word = WORDS - 1 then
      writer_phase := W_IDLE;
      writer_bank := (writer_bank + 1) % BANKS;
      undefine writer_word;
    else
      writer_word := writer_word + 1;
      writer_phase := W_ASK;
      writer_waited := 0;
    end;
  case W_ASK:
    if granted[WRITER] then
      writer_phase := W_WRITE;
      undefine writer_waited;
    else
      assert writer_waited < MAX_WAIT "writer starved at the grant";
      writer_waited := writer_waited + 1;
    end;
  case W_IDLE:
    if start then
      writer_phase := W_ASK;
      writer_word := 0;
      writer_waited := 0;
    end;
  end;
end;
end;

-- The writer starts a bank only when no step reads its old row, and steps
-- keep off a bank while the writer fills it. Both are choices of the rule
-- above, so the writer never waits at the grant for a running step.
-- PROPERTIES

invariant "visited bit matches the claims"
  ((forall e: Engine do !(contexts[e].phase = BUSY & contexts[e].age = 2 & ClaimsWatched(e)) end)
   & !(buffers[WATCHED_BANK].valid & buffers[WATCHED_BANK].word = WATCHED_WORD))
  -> memory = claimed & won = claimed;
