const
  SLOTS: 6;
  LINK_LAG: 2;
  CLIMB: 2;                 -- rows above a window that the guard holds for climbs
  ROWS: 8;
  CONTEXTS: 2;
  SEED_DEPTH: 4;
  NEARLY_FULL: 3;           -- seed ring as built: early release from here
  BRANCH_DEPTH: 2;
  PARK_DEPTH: 2;

type
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  RowPlace: -SLOTS..ROWS+SLOTS;
  Slot: 0..SLOTS-1;
  Context: 0..CONTEXTS-1;
  Threshold: 0..SEED_DEPTH+1;

  ContextPhase: enum {IDLE, TRACE};
  ContextState: record
    phase: ContextPhase;
    row: Row;
  end;
  DispatchPhase: enum {D_IDLE, D_HOLD};

var
  nearly_full: Threshold;
  written: RowCount;
  seeds: array [0..SEED_DEPTH-1] of Row;
  seed_count: 0..SEED_DEPTH;
  dispatch_phase: DispatchPhase;
  dispatch_row: Row;
  contexts: array [Context] of ContextState;
  branches: array [0..BRANCH_DEPTH-1] of Row;
  branch_count: 0..BRANCH_DEPTH;
  parked: array [0..PARK_DEPTH-1] of Row;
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
  last := seeds[seed_count - 1];
  if Written(last + 1) then
    last := last + 1;
  end;
  return Holds(seeds[0] - CLIMB - 1, last, s);
end;

function Guarded(s: Slot): boolean;
begin
  if RingHolds(s) then
    return true;
  end;
  if dispatch_phase = D_HOLD & WindowHolds(dispatch_row, s) then
    return true;
  end;
  for i: Context do
    if contexts[i].phase = TRACE & WindowHolds(contexts[i].row, s) then
      return true;
    end;
  end;
  for n: 0..BRANCH_DEPTH-1 do
    if n < branch_count & WindowHolds(branches[n], s) then
      return true;
    end;
  end;
  return false;
end;

-- QUEUES

function HeadReady(): boolean;
begin
  return Written(seeds[0] + LINK_LAG) | (seed_count >= nearly_full & Written(seeds[0] + 1));
end;

-- A full park ring wakes its head once the row below it is written.
function WokenTrace(): boolean;
begin
  return park_count > 0 & (Written(parked[0] + LINK_LAG) | (park_count = PARK_DEPTH & Written(parked[0] + 1)));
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

procedure Park(r: Row);
begin
  if park_count = PARK_DEPTH then
    cover "park ring full" true;
  else
    parked[park_count] := r;
    park_count := park_count + 1;
  end;
end;

procedure Release(i: Context);
begin
  undefine contexts[i];
  contexts[i].phase := IDLE;
end;

function Done(): boolean;
begin
  return written = ROWS & seed_count = 0 & dispatch_phase = D_IDLE & branch_count = 0 & park_count = 0
       & forall i: Context do contexts[i].phase = IDLE end;
end;

-- START

-- The seed ring as built, which releases its head early once nearly full, and the same ring without the
-- early release, in which every seed waits for its lag.
ruleset waiting: boolean do
  startstate "frame start"
  begin
    if waiting then
      nearly_full := SEED_DEPTH + 1;
    else
      nearly_full := NEARLY_FULL;
    end;
    written := 0;
    undefine seeds;
    seed_count := 0;
    dispatch_phase := D_IDLE;
    undefine dispatch_row;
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

-- A row is written with up to two seed entries, once its slot is free and the ring has room. The guard
-- applies to the first rows of a frame too, although their slots hold nothing yet.
ruleset entries: 0..2 do
  rule "writer writes a row"
    written < ROWS & !Guarded(written % SLOTS) & seed_count + entries <= SEED_DEPTH
  ==>
  begin
    for n: 1..2 do
      if n <= entries then
        seeds[seed_count] := written;
        seed_count := seed_count + 1;
      end;
    end;
    written := written + 1;
  end;
end;

-- DISPATCHER

rule "dispatcher takes the seed head"
  dispatch_phase = D_IDLE & seed_count > 0 & HeadReady()
==>
begin
  if seed_count >= nearly_full & !Written(seeds[0] + LINK_LAG) then
    cover "nearly full ring releases its head early" true;
  end;
  dispatch_phase := D_HOLD;
  dispatch_row := seeds[0];
  PopSeed();
end;

-- CONTEXTS

ruleset i: Context do
  rule "context takes a woken trace"
    contexts[i].phase = IDLE & WokenTrace()
  ==>
  var r: Row;
  begin
    r := parked[0];
    PopPark();
    if WindowPresent(r) then
      contexts[i].phase := TRACE;
      contexts[i].row := r;
    else
      cover "woken trace finds its rows replaced" true;
    end;
  end;

  rule "context takes a branch entry"
    contexts[i].phase = IDLE & !WokenTrace() & branch_count > 0
  ==>
  begin
    assert WindowPresent(branches[0]) "waiting branch entry lost its rows";
    contexts[i].phase := TRACE;
    contexts[i].row := branches[0];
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
    assert WindowPresent(dispatch_row) "held seed lost its rows";
    contexts[i].phase := TRACE;
    contexts[i].row := dispatch_row;
    dispatch_phase := D_IDLE;
    undefine dispatch_row;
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
      branches[branch_count] := contexts[i].row;
      branch_count := branch_count + 1;
    end;
  end;

  rule "trace steps down"
    contexts[i].phase = TRACE & contexts[i].row < ROWS - 1
  ==>
  var r: Row;
  begin
    r := contexts[i].row + 1;
    if Written(r + 1) then
      contexts[i].row := r;
    else
      cover "trace parks" true;
      Park(r);
      Release(i);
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

invariant "running window is present"
  forall i: Context do contexts[i].phase = TRACE -> WindowPresent(contexts[i].row) end;

cover "writer waits for released seeds"
  written < ROWS & RingHolds(written % SLOTS) & seed_count > 0 & HeadReady();

liveness "the frame can always end"
  Done();
