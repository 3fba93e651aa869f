const
  SLOTS: 6;
  LINK_LAG: 2;
  CLIMB: 2;                 -- rows above a window that the guard holds for climbs
  ROWS: 8;
  WORDS: 3;
  CONTEXTS: 2;
  SEED_DEPTH: 4;
  NEARLY_FULL: 3;           -- seed ring as built: early release from here
  BRANCH_DEPTH: 2;
  PARK_DEPTH: 2;

type
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  Word: 0..WORDS-1;
  RowPlace: -SLOTS..ROWS+SLOTS;
  Slot: 0..SLOTS-1;
  Context: 0..CONTEXTS-1;
  Threshold: 0..SEED_DEPTH+1;

  Place: record
    row: Row;
    word: Word;             -- kept only while the row below is being written
  end;

  -- A parked entry is filed under the row whose writing wakes it. A re-read reads the window of the row
  -- above that.
  ParkEntry: record
    wake: RowCount;
    reread: boolean;
  end;

  ContextPhase: enum {IDLE, TRACE};
  ContextState: record
    phase: ContextPhase;
    at: Place;
  end;
  DispatchPhase: enum {D_IDLE, D_HOLD};

var
  nearly_full: Threshold;
  written: RowCount;
  words: Word;              -- words written of row written
  seed_next: boolean;       -- the next word files a seed entry
  seeds: array [0..SEED_DEPTH-1] of Place;
  seed_count: 0..SEED_DEPTH;
  dispatch_phase: DispatchPhase;
  dispatch: Place;
  contexts: array [Context] of ContextState;
  branches: array [0..BRANCH_DEPTH-1] of Place;
  branch_count: 0..BRANCH_DEPTH;
  parked: array [0..PARK_DEPTH-1] of ParkEntry;
  park_count: 0..PARK_DEPTH;

-- ROWS

-- Row r is present from the floor up: it counts as replaced once row r + SLOTS - 2 is written, a row
-- before the writer may start its slot.
function Present(r: RowPlace): boolean;
begin
  return r < 0 | (r < written & r + SLOTS - 2 >= written) | (r >= ROWS & written = ROWS);
end;

function WindowPresent(r: RowPlace): boolean;
begin
  return Present(r - 1) & Present(r) & Present(r + 1);
end;

-- A row stays intact until the writer starts a later row in its slot. The guard must keep every window that
-- it holds intact, below the floor too. A window at word p whose lower row is still being written takes in
-- that row's words up to p + 1.
function Started(): RowPlace;
begin
  if words > 0 then
    return written;
  end;
  return written - 1;
end;

function Intact(r: RowPlace): boolean;
begin
  return r < 0 | (r < written & r + SLOTS > Started()) | (r >= ROWS & written = ROWS);
end;

function WindowIntact(at: Place): boolean;
begin
  return Intact(at.row - 1) & Intact(at.row) & (Intact(at.row + 1) | (at.row + 1 = written & words >= at.word + 2));
end;

-- Rows beyond the frame count as written once its last row is.
function Written(r: RowPlace): boolean;
begin
  return r < written | (r >= ROWS & written = ROWS);
end;

-- GUARD

-- Rows first to last hold slot s.
function Holds(first: RowPlace; last: RowPlace; s: Slot): boolean;
begin
  if last - first + 1 >= SLOTS then
    return true;
  end;
  for r: RowPlace do
    if r >= first & r <= last & (r + SLOTS * 3) % SLOTS = s then
      return true;
    end;
  end;
  return false;
end;

-- A window and the rows above it that a climb may reach.
function WindowHolds(r: Row; s: Slot): boolean;
begin
  return Holds(r - CLIMB - 1, r + 1, s);
end;

-- The seed ring guards from its oldest entry's window and climb to its newest entry's row, and the row
-- below once written. A span of a whole map guards every slot.
function RingHolds(s: Slot): boolean;
var last: RowPlace;
begin
  if seed_count = 0 then
    return false;
  end;
  last := seeds[seed_count - 1].row;
  if Written(last + 1) then
    last := last + 1;
  end;
  return Holds(seeds[0].row - CLIMB - 1, last, s);
end;

function Guarded(s: Slot): boolean;
begin
  if RingHolds(s) then
    return true;
  end;
  if dispatch_phase = D_HOLD & WindowHolds(dispatch.row, s) then
    return true;
  end;
  for i: Context do
    if contexts[i].phase = TRACE & WindowHolds(contexts[i].at.row, s) then
      return true;
    end;
  end;
  for n: 0..BRANCH_DEPTH-1 do
    if n < branch_count & WindowHolds(branches[n].row, s) then
      return true;
    end;
  end;
  return false;
end;

-- The word of a place matters only while the row below it is being written.
procedure Settle(var place: Place);
begin
  if Written(place.row + 1) then
    place.word := 0;
  end;
end;

procedure SettleAll();
begin
  for n: 0..SEED_DEPTH-1 do
    if n < seed_count then
      Settle(seeds[n]);
    end;
  end;
  if dispatch_phase = D_HOLD then
    Settle(dispatch);
  end;
  for i: Context do
    if contexts[i].phase = TRACE then
      Settle(contexts[i].at);
    end;
  end;
  for n: 0..BRANCH_DEPTH-1 do
    if n < branch_count then
      Settle(branches[n]);
    end;
  end;
end;

-- QUEUES

-- While the ring is nearly full the head goes once the row below is written through the last word that its
-- window takes in.
function HeadReady(): boolean;
begin
  return Written(seeds[0].row + LINK_LAG)
       | (seed_count >= nearly_full & (Written(seeds[0].row + 1)
          | (seeds[0].row + 1 = written & words >= seeds[0].word + 2)));
end;

-- A full park ring wakes its head once the row below it is written.
function WokenTrace(): boolean;
begin
  return park_count > 0
       & (Written(parked[0].wake + LINK_LAG) | (park_count = PARK_DEPTH & Written(parked[0].wake + 1)));
end;

procedure PopSeed();
begin
  for n: 0..SEED_DEPTH-2 do
    if n + 1 < seed_count then
      seeds[n] := seeds[n+1];
    end;
  end;
  seed_count := seed_count - 1;
  undefine seeds[seed_count];
end;

procedure PopPark();
begin
  for n: 0..PARK_DEPTH-2 do
    if n + 1 < park_count then
      parked[n] := parked[n+1];
    end;
  end;
  park_count := park_count - 1;
  undefine parked[park_count];
end;

procedure Park(wake: RowCount; reread: boolean);
begin
  if park_count = PARK_DEPTH then
    cover "park ring full" true;
  else
    parked[park_count].wake := wake;
    parked[park_count].reread := reread;
    park_count := park_count + 1;
  end;
end;

procedure Release(i: Context);
begin
  undefine contexts[i];
  contexts[i].phase := IDLE;
end;

procedure Trace(i: Context; at: Place);
begin
  contexts[i].phase := TRACE;
  contexts[i].at := at;
  Settle(contexts[i].at);
end;

function Done(): boolean;
begin
  return written = ROWS & seed_count = 0 & dispatch_phase = D_IDLE & branch_count = 0 & park_count = 0
       & forall i: Context do contexts[i].phase = IDLE end;
end;

-- START

-- The seed ring as built, which releases its head early once nearly full, and the same ring without the
-- early release, in which every seed waits for its lag.
ruleset waiting: boolean; first_seed: boolean do
  startstate "frame start"
  begin
    if waiting then
      nearly_full := SEED_DEPTH + 1;
    else
      nearly_full := NEARLY_FULL;
    end;
    written := 0;
    words := 0;
    seed_next := first_seed;
    undefine seeds;
    seed_count := 0;
    dispatch_phase := D_IDLE;
    undefine dispatch;
    for i: Context do
      Release(i);
    end;
    undefine branches;
    branch_count := 0;
    undefine parked;
    park_count := 0;
  end;
end;

-- WRITER

-- The writer starts a row once its slot is free, and then writes one word a step. Words 0 and 1 may each
-- file a seed entry, which waits for room in the ring. Whether the next word files one is fixed as this one
-- is written, so that a writer that waits cannot drop its entry. The ring without the early release stands
-- for one large enough never to fill, so there an entry that finds no room is dropped. The guard applies to
-- the first rows of a frame too, although their slots hold nothing yet.
ruleset next_seed: boolean do
  rule "writer writes a word"
    written < ROWS & (words > 0 | !Guarded(written % SLOTS))
    & (!seed_next | seed_count < SEED_DEPTH | nearly_full > SEED_DEPTH)
    & (!next_seed | words = 0 | (words = WORDS - 1 & written < ROWS - 1))
  ==>
  begin
    if seed_next & seed_count < SEED_DEPTH then
      seeds[seed_count].row := written;
      seeds[seed_count].word := words;
      seed_count := seed_count + 1;
    end;
    if words = WORDS - 1 then
      written := written + 1;
      words := 0;
    else
      words := words + 1;
    end;
    seed_next := next_seed;
    SettleAll();
  end;
end;

-- DISPATCHER

rule "dispatcher takes the seed head"
  dispatch_phase = D_IDLE & seed_count > 0 & HeadReady()
==>
begin
  if seed_count >= nearly_full & !Written(seeds[0].row + LINK_LAG) then
    cover "nearly full ring releases its head early" true;
  end;
  if !Written(seeds[0].row + 1) then
    cover "seed released by words" true;
  end;
  dispatch_phase := D_HOLD;
  dispatch := seeds[0];
  PopSeed();
end;

-- CONTEXTS

ruleset i: Context do
  rule "context takes a woken trace"
    contexts[i].phase = IDLE & WokenTrace()
  ==>
  var r: RowPlace;
  var at: Place;
  begin
    r := parked[0].wake;
    if parked[0].reread then
      r := r - 1;
    end;
    PopPark();
    if WindowPresent(r) then
      at.row := r;
      at.word := 0;
      Trace(i, at);
    else
      cover "woken trace finds its rows replaced" true;
    end;
  end;

  rule "context takes a branch entry"
    contexts[i].phase = IDLE & !WokenTrace() & branch_count > 0
  ==>
  begin
    assert WindowIntact(branches[0]) "waiting branch entry lost its rows";
    Trace(i, branches[0]);
    for n: 0..BRANCH_DEPTH-2 do
      if n + 1 < branch_count then
        branches[n] := branches[n+1];
      end;
    end;
    branch_count := branch_count - 1;
    undefine branches[branch_count];
  end;

  rule "context takes a seed"
    contexts[i].phase = IDLE & !WokenTrace() & branch_count = 0 & dispatch_phase = D_HOLD
  ==>
  begin
    assert WindowIntact(dispatch) "held seed lost its rows";
    Trace(i, dispatch);
    dispatch_phase := D_IDLE;
    undefine dispatch;
  end;

  rule "trace ends"
    contexts[i].phase = TRACE
  ==>
  begin
    Release(i);
  end;

  rule "trace pushes a branch entry"
    contexts[i].phase = TRACE
  ==>
  begin
    if branch_count = BRANCH_DEPTH then
      Release(i);
    else
      branches[branch_count] := contexts[i].at;
      branch_count := branch_count + 1;
    end;
  end;

  rule "trace steps down"
    contexts[i].phase = TRACE & contexts[i].at.row < ROWS - 1
  ==>
  var r: Row;
  begin
    r := contexts[i].at.row + 1;
    if Written(r + 1) then
      contexts[i].at.row := r;
      contexts[i].at.word := 0;
    else
      cover "trace parks" true;
      Park(r, false);
      Release(i);
    end;
  end;

  -- A step along a row whose lower row is still being written needs that row through the next window's far
  -- word, two words on from the centre word, and otherwise parks as a re-read of its own pixel. The re-read
  -- is filed under the row below, which is where a trace parked from this row waits, so it wakes as one.
  ruleset p: Word do
    rule "trace steps along the row"
      contexts[i].phase = TRACE & !Written(contexts[i].at.row + 1)
      & (p = contexts[i].at.word + 1 | p + 1 = contexts[i].at.word)
    ==>
    begin
      if words >= contexts[i].at.word + 3 then
        contexts[i].at.word := p;
      else
        cover "step along waits for words" true;
        Park(contexts[i].at.row + 1, true);
        Release(i);
      end;
    end;
  end;
end;

rule "frame done"
  Done()
==>
begin
  cover "frame ends" true;
end;

-- PROPERTIES

invariant "running window is intact"
  forall i: Context do contexts[i].phase = TRACE -> WindowIntact(contexts[i].at) end;

invariant "dispatched seed's window is intact"
  dispatch_phase = D_HOLD -> WindowIntact(dispatch);

cover "writer waits for released seeds"
  written < ROWS & RingHolds(written % SLOTS) & seed_count > 0 & HeadReady();

liveness "the frame can always end"
  Done();
