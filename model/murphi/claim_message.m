const
  ENGINES: 2;
  BANKS: 4;
  WORDS: 2;
  LANES: 2;
  COLUMNS: 4;               -- WORDS * LANES
  ROWS: 5;
  LINK_LAG: 1;
  SEED_SLOTS: 4;            -- two rows of seed entries
  BRANCH_SLOTS: 2;
  PARK_SLOTS: 2;
  PICTURES: 3;
  DISPATCHER: ENGINES;
  REQUESTERS: ENGINES + 1;   -- the writer stands outside the priority order
  UNDIRECTED: 8;            -- a seed's first step

type
  Row: 0..ROWS-1;
  RowTag: -1..ROWS-1;       -- -1 before the bank's first row
  RowPlace: -2..ROWS+LINK_LAG+1;
  Column: 0..COLUMNS-1;
  ColumnPlace: -2..COLUMNS+1;
  Bank: 0..BANKS-1;
  Word: 0..WORDS-1;
  Lane: 0..LANES-1;
  Offset: -1..1;
  Direction: 0..7;          -- 0 east, then clockwise
  Heading: 0..8;
  Context: 0..ENGINES-1;
  Requester: 0..REQUESTERS-1;
  Picture: 0..PICTURES-1;
  PixelClass: 0..2;         -- none, weak, strong
  Pattern: 0..255;          -- two bits a column

  Phase: enum {IDLE, ASKING, READING};
  StepKind: enum {CLAIM, REREAD};
  Half: enum {ONLY, FIRST, SECOND};   -- a two-word step reads the word across the boundary first
  ContextState: record
    phase: Phase;
    step: StepKind;
    half: Half;
    row: Row;
    column: Column;
    direction: Heading;
    waiting: array [Offset] of boolean;
    seen: array [Offset] of array [Offset] of boolean;
    won: boolean;
  end;

  WriterPhase: enum {W_START, W_ASK, W_WAIT, W_DONE};
  DispatchPhase: enum {D_IDLE, D_ASK, D_WAIT, D_HOLD};

  SeedEntry: record
    row: Row;
    word: Word;
    mask: array [Lane] of boolean;
  end;
  BranchEntry: record
    row: Row;
    column: Column;
  end;
  ParkEntry: record
    row: Row;
    column: Column;
    direction: Direction;
  end;

var
  classes: array [Row] of array [Column] of PixelClass;
  linked: array [Row] of array [Column] of boolean;

  memory_row: array [Bank] of array [Word] of RowTag;
  memory_visited: array [Bank] of array [Word] of array [Lane] of boolean;
  held: array [Bank] of boolean;   -- a claim of the last round writes back in this one
  contexts: array [Context] of ContextState;

  writer_phase: WriterPhase;
  written: 0..ROWS;

  dispatch_phase: DispatchPhase;
  dispatch: SeedEntry;
  seeds: array [0..SEED_SLOTS-1] of SeedEntry;
  seed_count: 0..SEED_SLOTS;
  branches: array [0..BRANCH_SLOTS-1] of BranchEntry;
  branch_count: 0..BRANCH_SLOTS;
  parked: array [0..PARK_SLOTS-1] of ParkEntry;
  park_count: 0..PARK_SLOTS;

  claimed: array [Row] of array [Column] of boolean;
  owned: array [Row] of array [Column] of boolean;
  truncated: boolean;

-- PICTURES
-- Rows are given with column 0 in the low bits: 1 weak, 2 strong.
-- 0 arch: S..S / WW.W / ..W. / .... / ....
-- 1 hook: S..S / W.WW / W.W. / .W.. / ....
-- 2 meet: S..S / WWWW / .W.. / .... / ....

function RowPattern(p: Picture; r: Row): Pattern;
begin
  switch p
  case 0:
    switch r
    case 0: return 130;
    case 1: return 69;
    case 2: return 16;
    else return 0;
    end;
  case 1:
    switch r
    case 0: return 130;
    case 1: return 81;
    case 2: return 17;
    case 3: return 4;
    else return 0;
    end;
  else
    switch r
    case 0: return 130;
    case 1: return 85;
    case 2: return 4;
    else return 0;
    end;
  end;
end;

function ClassAt(r: RowPlace; c: ColumnPlace): PixelClass;
begin
  if r < 0 | r >= ROWS | c < 0 | c >= COLUMNS then
    return 0;
  end;
  return classes[r][c];
end;

function SeedPixel(r: Row; c: Column): boolean;
begin
  return ClassAt(r, c) = 2 & ClassAt(r-1, c-1) != 2 & ClassAt(r-1, c) != 2 & ClassAt(r-1, c+1) != 2;
end;

function RowStep(d: Direction): Offset;
begin
  switch d
  case 5, 6, 7: return -1;
  case 0, 4: return 0;
  else return 1;
  end;
end;

function ColumnStep(d: Direction): Offset;
begin
  switch d
  case 7, 0, 1: return 1;
  case 2, 6: return 0;
  else return -1;
  end;
end;

-- ROW STATE

function Writing(): boolean;
begin
  return writer_phase = W_ASK | writer_phase = W_WAIT;
end;

function Complete(r: RowPlace): boolean;
begin
  return r < written | r >= ROWS;
end;

-- A row is gone once the writer has started the row that replaces it.
function Gone(r: RowPlace): boolean;
var started: 0..ROWS;
begin
  started := written;
  if Writing() then
    started := written + 1;
  end;
  return r >= 0 & r + BANKS < started;
end;

-- The window of centre row r has lost a row.
function WindowGone(r: RowPlace): boolean;
begin
  return Gone(r - 1) | Gone(r);
end;

function Near(a: RowPlace; b: RowPlace): boolean;
begin
  return a - b <= 1 & b - a <= 1;
end;

-- The writer stalls for running traces, held seeds and waiting entries.
function WriterStalled(): boolean;
var victim: RowPlace;
begin
  if written < BANKS then
    return false;
  end;
  victim := written - BANKS;
  for i: Context do
    if contexts[i].phase != IDLE & Near(contexts[i].row, victim) then
      return true;
    end;
  end;
  for n: 0..SEED_SLOTS-1 do
    if n < seed_count & Near(seeds[n].row, victim) then
      return true;
    end;
  end;
  if dispatch_phase != D_IDLE & Near(dispatch.row, victim) then
    return true;
  end;
  for n: 0..BRANCH_SLOTS-1 do
    if n < branch_count & Near(branches[n].row, victim) then
      return true;
    end;
  end;
  return false;
end;

function Rereading(): 0..ENGINES;
var count: 0..ENGINES;
begin
  count := 0;
  for i: Context do
    if contexts[i].phase != IDLE & contexts[i].step = REREAD then
      count := count + 1;
    end;
  end;
  return count;
end;

-- REQUESTS

function SeedEntries(r: Row): 0..WORDS;
var count: 0..WORDS; any: boolean;
begin
  count := 0;
  for w: Word do
    any := false;
    for l: Lane do
      any := any | SeedPixel(r, w * LANES + l);
    end;
    if any then
      count := count + 1;
    end;
  end;
  return count;
end;

function WriterReady(): boolean;
begin
  return writer_phase = W_ASK & seed_count + SeedEntries(written) <= SEED_SLOTS;
end;

function Asking(q: Requester): boolean;
begin
  if q < ENGINES then
    return contexts[q].phase = ASKING;
  else
    return dispatch_phase = D_ASK;
  end;
end;

function Needs(q: Requester; b: Bank): boolean;
var r: RowPlace;
begin
  if q < ENGINES then
    for o: Offset do
      r := contexts[q].row + o;
      if r >= 0 & r < ROWS & r % BANKS = b then
        return true;
      end;
    end;
    return false;
  else
    return dispatch.row % BANKS = b;
  end;
end;

function Boundary(c: Column): boolean;
begin
  return (c % LANES = 0 & c / LANES > 0) | (c % LANES = LANES - 1 & c / LANES < WORDS - 1);
end;

-- Deliver one bank's columns of a granted read, and do its claim as a read-modify-write. The bank is
-- held from the grant in the next round, in which the word is written back, so no read comes between.
procedure ServeRead(b: Bank; q: Requester; o: Offset; r: Row; low: Column; high: Column; claim: boolean; centre: Column);
var w: Word; l: Lane; value: boolean;
begin
  for c: Column do
    if c >= low & c <= high then
      w := c / LANES;
      l := c % LANES;
      assert memory_row[b][w] = r "read finds another row in the bank";
      value := memory_visited[b][w][l];
      if q < ENGINES then
        alias x: contexts[q] do
          assert x.phase = READING & x.waiting[o] "data for a context that expects none";
          x.seen[o][c - x.column] := value;
        end;
      else
        assert dispatch_phase = D_WAIT "data for a dispatcher that expects none";
        if value & dispatch.mask[l] then
          cover "dispatcher drops a visited seed" true;
          dispatch.mask[l] := false;
        end;
      end;
    end;
  end;

  if claim then
    w := centre / LANES;
    l := centre % LANES;
    contexts[q].won := !memory_visited[b][w][l];
    if memory_visited[b][w][l] then
      cover "claim finds visited set" true;
    else
      assert !claimed[r][centre] "pixel claimed twice";
      claimed[r][centre] := true;
      memory_visited[b][w][l] := true;
    end;
    held[b] := true;
  end;

  if q < ENGINES then
    contexts[q].waiting[o] := false;
  end;
end;

procedure ServeWrite(b: Bank; r: Row);
var mask: array [Lane] of boolean; any: boolean;
begin
  for w: Word do
    if r < BANKS then
      assert memory_row[b][w] = -1 "rows written out of order";
    else
      assert memory_row[b][w] = r - BANKS "rows written out of order";
    end;
    memory_row[b][w] := r;
    for l: Lane do
      memory_visited[b][w][l] := false;
    end;

    any := false;
    for l: Lane do
      mask[l] := SeedPixel(r, w * LANES + l);
      any := any | mask[l];
    end;
    if any then
      assert seed_count < SEED_SLOTS "seed queue overflow";
      seeds[seed_count].row := r;
      seeds[seed_count].word := w;
      seeds[seed_count].mask := mask;
      seed_count := seed_count + 1;
    end;
  end;

  written := written + 1;
  if written = ROWS then
    writer_phase := W_DONE;
  else
    writer_phase := W_START;
  end;
end;

-- A granted request is sent to its bank ports, which answer in the same round. A two-word step reads
-- the one column across the boundary in its first request and the centre word with the claim in its
-- second.
procedure Issue(q: Requester);
var r: RowPlace; low: Column; high: Column; any: boolean;
begin
  if q < ENGINES then
    alias x: contexts[q] do
      low := x.column;
      high := x.column;
      switch x.half
      case FIRST:
        if x.column % LANES = 0 then
          low := x.column - 1;
        else
          low := x.column + 1;
        end;
        high := low;
      case SECOND:
        if x.column % LANES > 0 then low := x.column - 1; end;
        if x.column % LANES < LANES - 1 then high := x.column + 1; end;
      else
        if x.column > 0 then low := x.column - 1; end;
        if x.column < COLUMNS - 1 then high := x.column + 1; end;
      end;
      x.phase := READING;
      for o: Offset do
        r := x.row + o;
        x.waiting[o] := r >= 0 & r < ROWS;
      end;
      for o: Offset do
        r := x.row + o;
        if r >= 0 & r < ROWS then
          ServeRead(r % BANKS, q, o, r, low, high, o = 0 & x.step = CLAIM & x.half != FIRST, x.column);
        end;
      end;
      if x.half = SECOND & x.step = CLAIM then
        cover "claim in the second request of a two-word step" true;
      end;
      if x.half = FIRST then
        x.phase := ASKING;
        x.half := SECOND;
      end;
    end;
  else
    dispatch_phase := D_WAIT;
    ServeRead(dispatch.row % BANKS, q, 0, dispatch.row, dispatch.word * LANES, dispatch.word * LANES + LANES - 1, false, 0);
    any := false;
    for n: Lane do
      any := any | dispatch.mask[n];
    end;
    if any then
      dispatch_phase := D_HOLD;
    else
      dispatch_phase := D_IDLE;
      undefine dispatch;
    end;
  end;
end;

-- CONTEXT STEPS

procedure Release(i: Context);
begin
  undefine contexts[i];
  contexts[i].phase := IDLE;
end;

procedure Start(i: Context; kind: StepKind; r: Row; c: Column; d: Heading);
var place: RowPlace; column: ColumnPlace;
begin
  undefine contexts[i];
  alias x: contexts[i] do
    x.phase := ASKING;
    x.step := kind;
    if Boundary(c) then
      x.half := FIRST;
    else
      x.half := ONLY;
    end;
    x.row := r;
    x.column := c;
    if kind = CLAIM then
      x.direction := d;
    end;
    for o: Offset do
      for p: Offset do
        place := r + o;
        column := c + p;
        if place < 0 | place >= ROWS | column < 0 | column >= COLUMNS then
          x.seen[o][p] := true;
        end;
      end;
    end;
  end;
end;

procedure Truncate(i: Context);
begin
  truncated := true;
  Release(i);
end;

-- Step on to pixel (r, c): park for a missing row, end at an overwritten one.
procedure Continue(i: Context; r: Row; c: Column; d: Direction);
begin
  if !Complete(r + 1) then
    if park_count = PARK_SLOTS then
      cover "park ring full" true;
      Truncate(i);
    else
      parked[park_count].row := r;
      parked[park_count].column := c;
      parked[park_count].direction := d;
      park_count := park_count + 1;
      cover "trace parks" true;
      Release(i);
    end;
  elsif WindowGone(r) then
    cover "trace climbs into an overwritten row" true;
    Truncate(i);
  else
    Start(i, CLAIM, r, c, d);
  end;
end;

function Open(i: Context; d: Direction): boolean;
begin
  alias x: contexts[i] do
    return ClassAt(x.row + RowStep(d), x.column + ColumnStep(d)) != 0
         & !x.seen[RowStep(d)][ColumnStep(d)];
  end;
end;

function Candidate(i: Context; d: Direction): boolean;
var heading: Heading;
begin
  heading := contexts[i].direction;
  return heading = UNDIRECTED | d = heading | d = (heading + 1) % 8 | d = (heading + 7) % 8;
end;

-- A neighbour that touches the successor is left to the successor's claim, which reads its window too.
-- That holds only where the successor was seen in the claim's own access, so a two-word claim keeps
-- the neighbours of a successor in the word it read first.
function Left(i: Context; k: 0..8; d: Direction): boolean;
var apart: Direction; early: boolean;
begin
  if k = 8 then
    return false;
  elsif d = k then
    return true;
  end;
  alias x: contexts[i] do
    early := x.step = CLAIM & Boundary(x.column)
           & ((x.column % LANES = LANES - 1 & ColumnStep(k) = 1) | (x.column % LANES = 0 & ColumnStep(k) = -1));
  end;
  if early then
    return false;
  end;
  apart := (d + 8 - k) % 8;
  return apart = 1 | apart = 7 | (k % 2 = 0 & (apart = 2 | apart = 6));
end;

function Settled(i: Context): boolean;
begin
  return contexts[i].phase = READING
       & forall o: Offset do !contexts[i].waiting[o] end;
end;

function Done(): boolean;
begin
  return writer_phase = W_DONE & seed_count = 0 & dispatch_phase = D_IDLE
       & branch_count = 0 & park_count = 0
       & (forall i: Context do contexts[i].phase = IDLE end)
       & (forall b: Bank do !held[b] end);
end;

-- START

ruleset p: Picture do
  startstate "frame start"
  var grown: boolean; r: RowPlace; c: ColumnPlace;
  begin
    for y: Row do
      for x: Column do
        classes[y][x] := (RowPattern(p, y) >> (2 * x)) & 3;
      end;
    end;
    for y: Row do
      for x: Column do
        linked[y][x] := ClassAt(y, x) = 2;
        claimed[y][x] := false;
        owned[y][x] := false;
      end;
    end;
    grown := true;
    while grown do
      grown := false;
      for y: Row do
        for x: Column do
          if !linked[y][x] & ClassAt(y, x) != 0 then
            for d: Direction do
              r := y + RowStep(d);
              c := x + ColumnStep(d);
              if r >= 0 & r < ROWS & c >= 0 & c < COLUMNS then
                if linked[r][c] & !linked[y][x] then
                  linked[y][x] := true;
                  grown := true;
                end;
              end;
            end;
          end;
        end;
      end;
    end;

    for b: Bank do
      for w: Word do
        memory_row[b][w] := -1;
        for l: Lane do
          memory_visited[b][w][l] := false;
        end;
      end;
      held[b] := false;
    end;
    for i: Context do
      Release(i);
    end;
    writer_phase := W_START;
    written := 0;
    dispatch_phase := D_IDLE;
    undefine dispatch;
    undefine seeds;
    seed_count := 0;
    undefine branches;
    branch_count := 0;
    undefine parked;
    park_count := 0;
    truncated := false;
  end;
end;

-- WRITER

rule "writer starts a row"
  writer_phase = W_START & !WriterStalled()
==>
begin
  writer_phase := W_ASK;
end;

-- GRANT

-- One grant round a cycle, all or nothing, in rotating priority order. The writer stands outside the
-- order and takes its bank first. Any asking requester may be on top, which covers every rotation
-- schedule, including a top that stays until it is served.
ruleset top: Requester do
rule "grant"
  Asking(top) | (top = 0 & !(exists q: Requester do Asking(q) end) & (WriterReady() | exists b: Bank do held[b] end))
==>
var taken: array [Bank] of boolean; q: Requester; clash: boolean;
begin
  if writer_phase = W_START & WriterStalled() then
    cover "writer stalls" true;
  end;
  for b: Bank do
    taken[b] := held[b];
    held[b] := false;
  end;
  if WriterReady() then
    -- A write-back in the writer's cycle is dropped. It belongs to the row being replaced.
    if taken[written % BANKS] then
      cover "write-back dropped for the writer" true;
    end;
    taken[written % BANKS] := true;
    writer_phase := W_WAIT;
    ServeWrite(written % BANKS, written);
  end;
  for n: 0..REQUESTERS-1 do
    q := (top + n) % REQUESTERS;
    if Asking(q) then
      clash := false;
      for b: Bank do
        if Needs(q, b) & taken[b] then
          clash := true;
        end;
      end;
      if clash then
        if n = 0 then
          cover "requester on top waits for a held bank" true;
        else
          cover "grant refused" true;
        end;
      else
        for b: Bank do
          if Needs(q, b) then
            taken[b] := true;
          end;
        end;
        Issue(q);
      end;
    end;
  end;
end;
end;

-- SEED DISPATCH

rule "dispatcher takes a seed entry"
  dispatch_phase = D_IDLE & seed_count > 0 & Complete(seeds[0].row + LINK_LAG)
==>
begin
  dispatch := seeds[0];
  for n: 0..SEED_SLOTS-2 do
    seeds[n] := seeds[n+1];
  end;
  undefine seeds[SEED_SLOTS-1];
  seed_count := seed_count - 1;
  dispatch_phase := D_ASK;
end;

-- CONTEXTS

ruleset i: Context do

  ruleset l: Lane do
    rule "context takes a seed"
      contexts[i].phase = IDLE & dispatch_phase = D_HOLD & dispatch.mask[l]
    ==>
    var any: boolean;
    begin
      assert !WindowGone(dispatch.row) "held seed lost its rows";
      Start(i, CLAIM, dispatch.row, dispatch.word * LANES + l, UNDIRECTED);
      dispatch.mask[l] := false;
      any := false;
      for n: Lane do
        any := any | dispatch.mask[n];
      end;
      if !any then
        dispatch_phase := D_IDLE;
        undefine dispatch;
      end;
    end;
  end;

  rule "context takes a branch entry"
    contexts[i].phase = IDLE & branch_count > 0
  ==>
  begin
    assert !WindowGone(branches[0].row) "waiting branch entry lost its rows";
    Start(i, REREAD, branches[0].row, branches[0].column, 0);
    for n: 0..BRANCH_SLOTS-2 do
      branches[n] := branches[n+1];
    end;
    undefine branches[BRANCH_SLOTS-1];
    branch_count := branch_count - 1;
  end;

  rule "context takes a woken trace"
    contexts[i].phase = IDLE & park_count > 0 & Complete(parked[0].row + LINK_LAG)
  ==>
  var entry: ParkEntry;
  begin
    entry := parked[0];
    for n: 0..PARK_SLOTS-2 do
      parked[n] := parked[n+1];
    end;
    undefine parked[PARK_SLOTS-1];
    park_count := park_count - 1;
    if WindowGone(entry.row) then
      cover "woken trace finds its row overwritten" true;
      Truncate(i);
    else
      cover "woken trace resumes" true;
      Start(i, CLAIM, entry.row, entry.column, entry.direction);
    end;
  end;

  rule "claim lost"
    Settled(i) & contexts[i].step = CLAIM & !contexts[i].won
  ==>
  begin
    Release(i);
  end;

  -- Candidates are the straight neighbour and its diagonals, or every
  -- neighbour at a seed. The choice among open candidates is left free.
  ruleset k: 0..8 do
    rule "claim won"
      Settled(i) & contexts[i].step = CLAIM & contexts[i].won
      & (k = 8 -> forall d: Direction do !(Candidate(i, d) & Open(i, d)) end)
      & (k < 8 -> Candidate(i, k) & Open(i, k))
    ==>
    var others: boolean;
    begin
      alias x: contexts[i] do
        assert !owned[x.row][x.column] "pixel owned twice";
        owned[x.row][x.column] := true;
        others := false;
        for d: Direction do
          if Open(i, d) & !Left(i, k, d) then
            others := true;
          end;
        end;
        if others then
          if branch_count + Rereading() >= BRANCH_SLOTS then
            cover "branch ring full" true;
            Truncate(i);
            return;
          end;
          branches[branch_count].row := x.row;
          branches[branch_count].column := x.column;
          branch_count := branch_count + 1;
        end;
        if k = 8 then
          Release(i);
        else
          Continue(i, x.row + RowStep(k), x.column + ColumnStep(k), k);
        end;
      end;
    end;
  end;

  ruleset k: 0..8 do
    rule "branch window re-read"
      Settled(i) & contexts[i].step = REREAD
      & (k = 8 -> forall d: Direction do !Open(i, d) end)
      & (k < 8 -> Open(i, k))
    ==>
    var others: boolean;
    begin
      alias x: contexts[i] do
        if k = 8 then
          Release(i);
          return;
        end;
        others := false;
        for d: Direction do
          if Open(i, d) & !Left(i, k, d) then
            others := true;
          end;
        end;
        if others then
          assert branch_count < BRANCH_SLOTS "branch entry lost its reserved slot";
          branches[branch_count].row := x.row;
          branches[branch_count].column := x.column;
          branch_count := branch_count + 1;
        end;
        Continue(i, x.row + RowStep(k), x.column + ColumnStep(k), k);
      end;
    end;
  end;

end;

rule "frame done"
  Done()
==>
begin
  cover "frame ends with every pixel linked" !truncated;
  cover "frame ends truncated" truncated;
end;

-- PROPERTIES

invariant "visited bit matches the claims"
  forall b: Bank do forall w: Word do forall l: Lane do
    memory_row[b][w] >= 0 -> memory_visited[b][w][l] = claimed[memory_row[b][w]][w * LANES + l]
  end end end;

invariant "ownership follows a claim"
  forall r: Row do forall c: Column do owned[r][c] -> claimed[r][c] end end;

invariant "every claimed pixel is owned at frame end"
  Done() -> forall r: Row do forall c: Column do claimed[r][c] = owned[r][c] end end;

invariant "linked set is complete at frame end"
  Done() & !truncated -> forall r: Row do forall c: Column do owned[r][c] = linked[r][c] end end;

