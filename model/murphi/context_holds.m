const
  SLOTS: 6;
  LINK_LAG: 2;
  CLIMB: 2;                 -- rows above a window that the guard holds for climbs
  ROWS: 8;
  ENGINES: 1;
  CONTEXTS: 2;              -- an engine
  HOLD_LIMIT: 1;            -- 2 ENGINES - 1
  SEED_DEPTH: 3;
  NEARLY_FULL: 2;
  BRANCH_DEPTH: 1;
  PARK_DEPTH: 1;

type
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  RowPlace: -SLOTS..ROWS+SLOTS;
  Slot: 0..SLOTS-1;
  Engine: scalarset(ENGINES);
  Context: scalarset(CONTEXTS);

  -- A parked entry is filed under the row whose writing wakes it. A re-read reads the window of the row
  -- above that.
  ParkEntry: record
    wake: RowCount;
    reread: boolean;
  end;

  Phase: enum {IDLE, TRACE, HOLD};
  HoldKind: enum {FOR_ROW, FOR_BRANCH};
  ContextState: record
    phase: Phase;
    row: Row;
    kind: HoldKind;
  end;

  PushRegister: record
    valid: boolean;
    entry: ParkEntry;
  end;

  EngineState: record
    contexts: array [Context] of ContextState;
    push: PushRegister;
  end;

var
  written: RowCount;
  seed_next: boolean;       -- the next row files a seed entry
  seeds: array [0..SEED_DEPTH-1] of Row;
  seed_count: 0..SEED_DEPTH;
  dispatch_valid: boolean;
  dispatch_row: Row;
  engines: array [Engine] of EngineState;
  branches: array [0..BRANCH_DEPTH-1] of Row;
  branch_count: 0..BRANCH_DEPTH;
  parked: array [0..PARK_DEPTH-1] of ParkEntry;
  park_count: 0..PARK_DEPTH;

-- ROWS

-- Row r may be taken in from the floor up: it counts as replaced once row r + SLOTS - 2 is written, a row
-- before the writer may start its slot.
function Present(r: RowPlace): boolean;
begin
  return r < 0 | (r < written & r + SLOTS - 2 >= written) | (r >= ROWS & written = ROWS);
end;

function WindowPresent(r: RowPlace): boolean;
begin
  return Present(r - 1) & Present(r) & Present(r + 1);
end;

-- A row stays intact until the writer writes a later row in its slot. The guard must keep every window
-- that it holds intact, below the floor too.
function Intact(r: RowPlace): boolean;
begin
  return r < 0 | (r < written & r + SLOTS >= written) | (r >= ROWS & written = ROWS);
end;

function WindowIntact(r: RowPlace): boolean;
begin
  return Intact(r - 1) & Intact(r) & Intact(r + 1);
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

function WindowHolds(r: Row; s: Slot): boolean;
begin
  return Holds(r - CLIMB - 1, r + 1, s);
end;

-- The seed ring guards from its oldest entry's window and climb to its newest entry's row, and the row
-- below once written.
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

-- Running and held windows guard their rows. Parked traces, in the ring or in a push register, guard
-- nothing.
function Guarded(s: Slot): boolean;
begin
  if RingHolds(s) then
    return true;
  end;
  if dispatch_valid & WindowHolds(dispatch_row, s) then
    return true;
  end;
  for e: Engine do
    for c: Context do
      if engines[e].contexts[c].phase != IDLE & WindowHolds(engines[e].contexts[c].row, s) then
        return true;
      end;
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
  return Written(seeds[0] + LINK_LAG) | (seed_count >= NEARLY_FULL & Written(seeds[0] + 1));
end;

function ParkWindow(entry: ParkEntry): RowPlace;
begin
  if entry.reread then
    return entry.wake - 1;
  end;
  return entry.wake;
end;

-- A full park ring wakes its head once the row below it is written.
function Woken(): boolean;
begin
  return park_count > 0
       & (Written(parked[0].wake + LINK_LAG) | (park_count = PARK_DEPTH & Written(parked[0].wake + 1)));
end;

function WokenTask(): boolean;
begin
  return Woken() & WindowPresent(ParkWindow(parked[0]));
end;

function ParkFull(): boolean;
begin
  return park_count = PARK_DEPTH;
end;

-- Branch entries go before woken traces once half their ring is taken, unless the park ring is crowded,
-- which the model takes as full.
function BranchFirst(): boolean;
begin
  return branch_count > 0 & branch_count * 2 >= BRANCH_DEPTH & !ParkFull();
end;

function HoldCount(): RowCount;
var count: RowCount;
begin
  count := 0;
  for e: Engine do
    for c: Context do
      if engines[e].contexts[c].phase = HOLD then
        count := count + 1;
      end;
    end;
  end;
  return count;
end;

-- A new hold for a full park ring or a full branch ring
function HoldAllowed(): boolean;
begin
  return HoldCount() < HOLD_LIMIT & seed_count < NEARLY_FULL;
end;

-- Every hold was allowed as it began, and it is kept while the seed ring is not nearly full.
function HoldKept(): boolean;
begin
  return seed_count < NEARLY_FULL;
end;

-- A push register taken while the park ring has room drains without a context, so a trace that finds it
-- so only stalls, and its rule waits.
function RegisterStall(e: Engine): boolean;
begin
  return engines[e].push.valid & !ParkFull();
end;

procedure PopSeed();
begin
  for n: 0..SEED_DEPTH-1 do
    if n + 1 < seed_count then
      seeds[n] := seeds[n+1];
    end;
  end;
  seed_count := seed_count - 1;
  undefine seeds[seed_count];
end;

procedure PopPark();
begin
  for n: 0..PARK_DEPTH-1 do
    if n + 1 < park_count then
      parked[n] := parked[n+1];
    end;
  end;
  park_count := park_count - 1;
  undefine parked[park_count];
end;

procedure PopBranch();
begin
  for n: 0..BRANCH_DEPTH-1 do
    if n + 1 < branch_count then
      branches[n] := branches[n+1];
    end;
  end;
  branch_count := branch_count - 1;
  undefine branches[branch_count];
end;

procedure PushBranch(r: Row);
begin
  branches[branch_count] := r;
  branch_count := branch_count + 1;
end;

procedure PushPark(var push: PushRegister; wake: RowCount; reread: boolean);
begin
  push.valid := true;
  push.entry.wake := wake;
  push.entry.reread := reread;
end;

procedure Release(var context: ContextState);
begin
  undefine context;
  context.phase := IDLE;
end;

procedure Trace(var context: ContextState; r: Row);
begin
  undefine context;
  context.phase := TRACE;
  context.row := r;
end;

procedure Hold(var context: ContextState; kind: HoldKind);
begin
  context.phase := HOLD;
  context.kind := kind;
end;

function Done(): boolean;
begin
  return written = ROWS & seed_count = 0 & !dispatch_valid & branch_count = 0 & park_count = 0
       & forall e: Engine do !engines[e].push.valid
           & forall c: Context do engines[e].contexts[c].phase = IDLE end end;
end;

-- START

ruleset first_seed: boolean do
  startstate "frame start"
  begin
    written := 0;
    seed_next := first_seed;
    undefine seeds;
    seed_count := 0;
    dispatch_valid := false;
    undefine dispatch_row;
    for e: Engine do
      for c: Context do
        Release(engines[e].contexts[c]);
      end;
      engines[e].push.valid := false;
      undefine engines[e].push.entry;
    end;
    undefine branches;
    branch_count := 0;
    undefine parked;
    park_count := 0;
  end;
end;

-- WRITER

-- A row is written once its slot is free. Whether it files a seed entry is fixed as the row before is
-- written, so that a writer that waits for seed room cannot drop its entry.
ruleset next_seed: boolean do
  rule "writer writes a row"
    written < ROWS & !Guarded(written % SLOTS) & (!seed_next | seed_count < SEED_DEPTH)
    & (next_seed = false | written < ROWS - 1)
  ==>
  begin
    if seed_next then
      seeds[seed_count] := written;
      seed_count := seed_count + 1;
    end;
    written := written + 1;
    seed_next := next_seed;
  end;
end;

-- DISPATCHER

rule "dispatcher takes the seed head"
  !dispatch_valid & seed_count > 0 & HeadReady()
==>
begin
  if !Written(seeds[0] + LINK_LAG) then
    cover "nearly full ring releases its head early" true;
  end;
  dispatch_valid := true;
  dispatch_row := seeds[0];
  PopSeed();
end;

-- PARK RING

ruleset e: Engine do
  rule "park ring takes a push register"
    engines[e].push.valid & park_count < PARK_DEPTH
  ==>
  begin
    parked[park_count] := engines[e].push.entry;
    park_count := park_count + 1;
    engines[e].push.valid := false;
    undefine engines[e].push.entry;
  end;
end;

rule "woken trace finds its rows replaced"
  Woken() & !WindowPresent(ParkWindow(parked[0]))
==>
begin
  cover "woken trace finds its rows replaced" true;
  PopPark();
end;

-- CONTEXTS

ruleset e: Engine; c: Context do

  -- new work
  rule "context takes a woken trace"
    engines[e].contexts[c].phase = IDLE & WokenTask() & !BranchFirst()
  ==>
  begin
    Trace(engines[e].contexts[c], ParkWindow(parked[0]));
    PopPark();
  end;

  rule "context takes a branch entry"
    engines[e].contexts[c].phase = IDLE & branch_count > 0 & (BranchFirst() | !WokenTask())
  ==>
  begin
    assert WindowIntact(branches[0]) "waiting branch entry lost its rows";
    Trace(engines[e].contexts[c], branches[0]);
    PopBranch();
  end;

  rule "context takes a seed"
    engines[e].contexts[c].phase = IDLE & dispatch_valid & branch_count = 0 & !WokenTask()
  ==>
  begin
    assert WindowIntact(dispatch_row) "held seed lost its rows";
    Trace(engines[e].contexts[c], dispatch_row);
    dispatch_valid := false;
    undefine dispatch_row;
  end;

  -- running trace
  rule "trace ends"
    engines[e].contexts[c].phase = TRACE
  ==>
  begin
    Release(engines[e].contexts[c]);
  end;

  -- A branch entry that finds its ring full holds the context while a hold is allowed. Otherwise it
  -- overflows into the park ring as a re-read, filed under the row below, stalls while the push register
  -- is taken and the park ring has room, and is truncated once the ring is full.
  rule "trace pushes a branch entry"
    engines[e].contexts[c].phase = TRACE
    & !(branch_count = BRANCH_DEPTH & !HoldAllowed() & RegisterStall(e))
  ==>
  begin
    if branch_count < BRANCH_DEPTH then
      PushBranch(engines[e].contexts[c].row);
    elsif HoldAllowed() then
      cover "branch entry holds its context" true;
      Hold(engines[e].contexts[c], FOR_BRANCH);
    elsif !engines[e].push.valid then
      cover "branch entry overflows into the park ring" true;
      PushPark(engines[e].push, engines[e].contexts[c].row + 1, true);
    else
      cover "full branch ring truncates" true;
      Release(engines[e].contexts[c]);
    end;
  end;

  -- A trace that needs a row not yet written parks into the push register when it is free, and stalls
  -- while the register is taken and the park ring has room. Once the ring is full it holds while a hold is
  -- allowed, and is truncated otherwise.
  rule "trace steps down"
    engines[e].contexts[c].phase = TRACE & engines[e].contexts[c].row < ROWS - 1
    & !(!Written(engines[e].contexts[c].row + 2) & RegisterStall(e))
  ==>
  begin
    if Written(engines[e].contexts[c].row + 2) then
      engines[e].contexts[c].row := engines[e].contexts[c].row + 1;
    elsif !engines[e].push.valid then
      cover "trace parks" true;
      PushPark(engines[e].push, engines[e].contexts[c].row + 1, false);
      Release(engines[e].contexts[c]);
    elsif HoldAllowed() then
      cover "trace holds for a full park ring" true;
      Hold(engines[e].contexts[c], FOR_ROW);
    else
      cover "full park ring truncates" true;
      Release(engines[e].contexts[c]);
    end;
  end;

  -- held trace, tried again each time its context is chosen
  rule "held trace goes on"
    engines[e].contexts[c].phase = HOLD
    & ((engines[e].contexts[c].kind = FOR_ROW & Written(engines[e].contexts[c].row + 2))
     | (engines[e].contexts[c].kind = FOR_BRANCH & branch_count < BRANCH_DEPTH))
  ==>
  begin
    cover "held trace goes on" true;
    if engines[e].contexts[c].kind = FOR_ROW then
      Trace(engines[e].contexts[c], engines[e].contexts[c].row + 1);
    else
      PushBranch(engines[e].contexts[c].row);
      Trace(engines[e].contexts[c], engines[e].contexts[c].row);
    end;
  end;

  rule "held trace parks"
    engines[e].contexts[c].phase = HOLD & !engines[e].push.valid
    & ((engines[e].contexts[c].kind = FOR_ROW & !Written(engines[e].contexts[c].row + 2))
     | (engines[e].contexts[c].kind = FOR_BRANCH & branch_count = BRANCH_DEPTH & !HoldKept()))
  ==>
  begin
    if engines[e].contexts[c].kind = FOR_ROW then
      PushPark(engines[e].push, engines[e].contexts[c].row + 1, false);
      Release(engines[e].contexts[c]);
    else
      PushPark(engines[e].push, engines[e].contexts[c].row + 1, true);
      Trace(engines[e].contexts[c], engines[e].contexts[c].row);
    end;
  end;

  -- A hold whose park ring has room again while the register is still taken turns into a stall, and its
  -- held bit clears.
  rule "held trace stalls for its push register"
    engines[e].contexts[c].phase = HOLD & RegisterStall(e)
    & ((engines[e].contexts[c].kind = FOR_ROW & !Written(engines[e].contexts[c].row + 2))
     | (engines[e].contexts[c].kind = FOR_BRANCH & branch_count = BRANCH_DEPTH & !HoldKept()))
  ==>
  begin
    cover "hold turns into a stall" true;
    engines[e].contexts[c].phase := TRACE;
    undefine engines[e].contexts[c].kind;
  end;

  rule "held trace gives up"
    engines[e].contexts[c].phase = HOLD & engines[e].push.valid & ParkFull() & !HoldKept()
    & ((engines[e].contexts[c].kind = FOR_ROW & !Written(engines[e].contexts[c].row + 2))
     | (engines[e].contexts[c].kind = FOR_BRANCH & branch_count = BRANCH_DEPTH))
  ==>
  begin
    cover "hold given up while the seed ring is nearly full" true;
    Release(engines[e].contexts[c]);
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
  forall e: Engine do forall c: Context do
    engines[e].contexts[c].phase != IDLE -> WindowIntact(engines[e].contexts[c].row)
  end end;

invariant "holds stay within the allowance"
  HoldCount() <= HOLD_LIMIT;

cover "holds reach the limit"
  HoldCount() = HOLD_LIMIT;

cover "trace stalls for its push register"
  exists e: Engine do exists c: Context do
    engines[e].contexts[c].phase = TRACE & !Written(engines[e].contexts[c].row + 2) & RegisterStall(e)
  end end;

cover "push register waits for ring room"
  exists e: Engine do engines[e].push.valid end & ParkFull();

liveness "the frame can always end"
  Done();
