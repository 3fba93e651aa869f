const
  ENGINES: 2;
  BANKS: 6;
  SKEW: 2;                  -- bank = (word + SKEW row) mod BANKS
  SLOTS: 6;                 -- row slots, row mod SLOTS
  WORDS: 2;
  LANES: 2;
  COLUMNS: 4;               -- WORDS * LANES
  ROWS: 7;
  LINK_LAG: 1;
  SEED_SLOTS: 4;            -- two rows of seed entries
  BRANCH_SLOTS: 2;
  PARK_SLOTS: 2;
  PICTURES: 3;
  DISPATCHER: ENGINES;
  REQUESTERS: ENGINES + 1;  -- the writer stands outside the priority order
  UNDIRECTED: 8;            -- a seed's first step

type
  Row: 0..ROWS-1;
  RowCount: 0..ROWS;
  RowTag: -1..ROWS-1;       -- -1 before the slot's first row
  RowPlace: -2..ROWS+LINK_LAG+1;
  Slot: 0..SLOTS-1;
  Column: 0..COLUMNS-1;
  ColumnPlace: -2..COLUMNS+1;
  Bank: 0..BANKS-1;
  Word: 0..WORDS-1;
  WriterWord: -1..WORDS-1;  -- -1 no word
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
  ContextState: record
    phase: Phase;
    step: StepKind;
    row: Row;
    column: Column;
    direction: Heading;
    seen: array [Offset] of array [Offset] of boolean;
    won: boolean;
  end;

  WriterPhase: enum {W_START, W_ROW, W_DONE};
  DispatchPhase: enum {D_IDLE, D_ASK, D_HOLD};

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
  frame_rows: RowCount;

  memory_row: array [Slot] of array [Word] of RowTag;
  memory_visited: array [Slot] of array [Word] of array [Lane] of boolean;
  held: array [Bank] of boolean;   -- a claim of the last round writes back in this one
  contexts: array [Context] of ContextState;

  -- the writer writes word writer_now in this round and writer_next in the next one
  writer_phase: WriterPhase;
  written: RowCount;
  writer_now: WriterWord;
  writer_next: WriterWord;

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
-- 0 arch: S..S / WW.W / ..W. / ....
-- 1 hook: S... / W.W. / W.W. / W.W. / W.W. / .W.. / ....
-- 2 meet: S..S / WWWW / .W.. / ....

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
    case 0: return 2;
    case 1, 2, 3, 4: return 17;
    case 5: return 4;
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

function PictureRows(p: Picture): RowCount;
begin
  if p = 1 then
    return ROWS;
  end;
  return 4;
end;

function ClassAt(r: RowPlace; c: ColumnPlace): PixelClass;
begin
  if r < 0 | r >= frame_rows | c < 0 | c >= COLUMNS then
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

-- BANK ORDER

function BankOf(w: Word; r: Row): Bank;
begin
  return (w + SKEW * r) % BANKS;
end;

function InFrame(r: RowPlace): boolean;
begin
  return r >= 0 & r < frame_rows;
end;

-- A step at a word's first or last lane also reads the word across the boundary.
function FarWord(c: Column): WriterWord;
begin
  if c % LANES = 0 & c / LANES > 0 then
    return c / LANES - 1;
  elsif c % LANES = LANES - 1 & c / LANES < WORDS - 1 then
    return c / LANES + 1;
  end;
  return -1;
end;

-- ROW STATE

function Complete(r: RowPlace): boolean;
begin
  return r < written | r >= frame_rows;
end;

-- A row is gone once the writer has started the row that replaces it.
function Gone(r: RowPlace): boolean;
var started: RowCount;
begin
  started := written;
  if writer_phase = W_ROW then
    started := written + 1;
  end;
  return r >= 0 & r + SLOTS < started;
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
  if written < SLOTS then
    return false;
  end;
  victim := written - SLOTS;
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

function Writing(): boolean;
begin
  return writer_now >= 0 | writer_next >= 0;
end;

function Asking(q: Requester): boolean;
begin
  if q < ENGINES then
    return contexts[q].phase = ASKING;
  else
    return dispatch_phase = D_ASK;
  end;
end;

-- The banks of a context's window: three rows of the centre word, and of the far word at a boundary.
function Needs(q: Requester; b: Bank): boolean;
var r: RowPlace; far: WriterWord;
begin
  if q < ENGINES then
    alias x: contexts[q] do
      far := FarWord(x.column);
      for o: Offset do
        r := x.row + o;
        if InFrame(r) then
          if BankOf(x.column / LANES, r) = b then
            return true;
          end;
          if far >= 0 & BankOf(far, r) = b then
            return true;
          end;
        end;
      end;
    end;
    return false;
  else
    return BankOf(dispatch.word, dispatch.row) = b;
  end;
end;

function ClaimBank(q: Requester): Bank;
begin
  return BankOf(contexts[q].column / LANES, contexts[q].row);
end;

function Claims(q: Requester): boolean;
begin
  return q < ENGINES & contexts[q].step = CLAIM;
end;

-- Deliver the columns of one word of a granted read, and do the claim as a read-modify-write. The claim's
-- bank is held in the next round, in which the word is written back, so no read comes between.
procedure ServeWord(q: Requester; o: Offset; r: Row; w: Word; claim: boolean);
var s: Slot; c: Column; value: boolean;
begin
  s := r % SLOTS;
  assert memory_row[s][w] = r "read finds another row in the slot";
  for l: Lane do
    c := w * LANES + l;
    value := memory_visited[s][w][l];
    if q < ENGINES then
      alias x: contexts[q] do
        assert x.phase = READING "data for a context that expects none";
        if c - x.column >= -1 & c - x.column <= 1 then
          x.seen[o][c - x.column] := value;
        end;
      end;
    else
      assert dispatch_phase = D_ASK "data for a dispatcher that expects none";
    end;
    if q = DISPATCHER & value & dispatch.mask[l] then
      cover "dispatcher drops a visited seed" true;
      dispatch.mask[l] := false;
    end;
  end;

  if claim then
    alias x: contexts[q] do
      c := x.column;
      x.won := !memory_visited[s][w][c % LANES];
      if x.won then
        assert !claimed[r][c] "pixel claimed twice";
        claimed[r][c] := true;
        memory_visited[s][w][c % LANES] := true;
      else
        cover "claim finds visited set" true;
      end;
    end;
    held[BankOf(w, r)] := true;
  end;
end;

-- The writer's word goes to its own bank. The row's seed entries are filed with its last word.
procedure WriteWord(w: Word);
var r: Row; s: Slot; mask: array [Lane] of boolean; any: boolean;
begin
  r := written;
  s := r % SLOTS;
  if r < SLOTS then
    assert memory_row[s][w] = -1 "rows written out of order";
  else
    assert memory_row[s][w] = r - SLOTS "rows written out of order";
  end;
  memory_row[s][w] := r;
  for l: Lane do
    memory_visited[s][w][l] := false;
  end;

  if w = WORDS - 1 then
    for v: Word do
      any := false;
      for l: Lane do
        mask[l] := SeedPixel(r, v * LANES + l);
        any := any | mask[l];
      end;
      if any then
        assert seed_count < SEED_SLOTS "seed queue overflow";
        seeds[seed_count].row := r;
        seeds[seed_count].word := v;
        seeds[seed_count].mask := mask;
        seed_count := seed_count + 1;
      end;
    end;
    written := written + 1;
    if written = frame_rows then
      writer_phase := W_DONE;
    else
      writer_phase := W_START;
    end;
  end;
end;

-- A granted request is sent to its bank ports, which answer in the same round. A step at a word boundary
-- reads the far word of each row in the access of its claim.
procedure Issue(q: Requester);
var r: RowPlace; far: WriterWord; any: boolean;
begin
  if q < ENGINES then
    alias x: contexts[q] do
      far := FarWord(x.column);
      x.phase := READING;
      for o: Offset do
        r := x.row + o;
        if InFrame(r) then
          ServeWord(q, o, r, x.column / LANES, o = 0 & x.step = CLAIM);
          if far >= 0 then
            ServeWord(q, o, r, far, false);
          end;
        end;
      end;
      if far >= 0 & x.step = CLAIM then
        cover "claim reads its far words in the same access" true;
      end;
    end;
  else
    ServeWord(q, 0, dispatch.row, dispatch.word, false);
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
    x.row := r;
    x.column := c;
    if kind = CLAIM then
      x.direction := d;
    end;
    for o: Offset do
      for p: Offset do
        place := r + o;
        column := c + p;
        if !InFrame(place) | column < 0 | column >= COLUMNS then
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

-- The claim's successor k lies in the word across the boundary, which the claim read in its own access.
function Across(i: Context; k: 0..8): boolean;
begin
  alias x: contexts[i] do
    return k < 8 & x.step = CLAIM & FarWord(x.column) >= 0
         & (x.column + ColumnStep(k)) / LANES = FarWord(x.column);
  end;
end;

-- A neighbour that touches the successor is left to the successor's claim, which reads its window too.
-- Where the successor lies across the word boundary, keep says whether the claim pushes such a
-- neighbour all the same, as hsce_choose does. Both choices are explored.
function Left(i: Context; k: 0..8; keep: boolean; d: Direction): boolean;
var apart: Direction;
begin
  if k = 8 then
    return false;
  elsif d = k then
    return true;
  elsif keep & Across(i, k) then
    return false;
  end;
  apart := (d + 8 - k) % 8;
  return apart = 1 | apart = 7 | (k % 2 = 0 & (apart = 2 | apart = 6));
end;

function Done(): boolean;
begin
  return writer_phase = W_DONE & !Writing() & seed_count = 0 & dispatch_phase = D_IDLE
       & branch_count = 0 & park_count = 0
       & (forall i: Context do contexts[i].phase = IDLE end)
       & (forall b: Bank do !held[b] end);
end;

-- START

ruleset p: Picture do
  startstate "frame start"
  var grown: boolean; r: RowPlace; c: ColumnPlace;
  begin
    frame_rows := PictureRows(p);
    for y: Row do
      for x: Column do
        if y < frame_rows then
          classes[y][x] := (RowPattern(p, y) >> (2 * x)) & 3;
        else
          classes[y][x] := 0;
        end;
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
              if InFrame(r) & c >= 0 & c < COLUMNS then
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

    for s: Slot do
      for w: Word do
        memory_row[s][w] := -1;
        for l: Lane do
          memory_visited[s][w][l] := false;
        end;
      end;
    end;
    for b: Bank do
      held[b] := false;
    end;
    for i: Context do
      Release(i);
    end;
    writer_phase := W_START;
    written := 0;
    writer_now := -1;
    writer_next := -1;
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

-- The writer commits to a row when the guard and the seed ring allow it, and its first word reaches the
-- macro two rounds later, so the grant knows each word's bank a round ahead.
rule "writer starts a row"
  writer_phase = W_START & !Writing() & !WriterStalled() & seed_count + SeedEntries(written) <= SEED_SLOTS
==>
begin
  writer_phase := W_ROW;
  writer_next := 0;
end;

-- GRANT

-- One grant round a cycle, all or nothing, in rotating priority order. The writer stands outside the
-- order and takes its word's bank first. Any asking requester may be on top, which covers every rotation
-- schedule, including a top that stays until it is served.
ruleset top: Requester do
rule "grant"
  Asking(top) | (top = 0 & !(exists q: Requester do Asking(q) end) & (Writing() | exists b: Bank do held[b] end))
==>
var taken: array [Bank] of boolean; kept: array [Bank] of boolean; q: Requester; clash: boolean;
    writer_bank: Bank; next_bank: Bank; granted_row: RowPlace;
begin
  if writer_phase = W_START & !Writing() & WriterStalled() then
    cover "writer stalls" true;
  end;
  for b: Bank do
    taken[b] := held[b];
    kept[b] := false;
    held[b] := false;
  end;
  granted_row := -2;

  if writer_now >= 0 then
    writer_bank := BankOf(writer_now, written);
    assert !taken[writer_bank] "write-back meets the writer's word";
    taken[writer_bank] := true;
    WriteWord(writer_now);
  end;
  if writer_next >= 0 then
    next_bank := BankOf(writer_next, written);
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
      if Claims(q) & !clash then
        if writer_next >= 0 & ClaimBank(q) = next_bank then
          cover "claim refused for the writer's next word" true;
          clash := true;
        elsif kept[ClaimBank(q)] then
          cover "claim kept out of a refused top's window" true;
          clash := true;
        end;
      end;
      if clash then
        -- A refused top keeps claims that would write back in its window out of the rest of the pass.
        if n = 0 then
          cover "requester on top refused" true;
          for b: Bank do
            kept[b] := Needs(q, b);
          end;
        end;
      else
        for b: Bank do
          if Needs(q, b) then
            taken[b] := true;
          end;
        end;
        if q < ENGINES then
          if granted_row = contexts[q].row then
            cover "two steps in one row granted in one round" true;
          end;
          granted_row := contexts[q].row;
        end;
        Issue(q);
      end;
    end;
  end;

  writer_now := writer_next;
  if writer_next >= 0 & writer_next < WORDS - 1 then
    writer_next := writer_next + 1;
  else
    writer_next := -1;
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
    contexts[i].phase = READING & contexts[i].step = CLAIM & !contexts[i].won
  ==>
  begin
    Release(i);
  end;

  -- Candidates are the straight neighbour and its diagonals, or every
  -- neighbour at a seed. The choice among open candidates is left free.
  ruleset k: 0..8; keep: boolean do
    rule "claim won"
      contexts[i].phase = READING & contexts[i].step = CLAIM & contexts[i].won
      & (k = 8 -> forall d: Direction do !(Candidate(i, d) & Open(i, d)) end)
      & (k < 8 -> Candidate(i, k) & Open(i, k))
      & (keep -> Across(i, k))
    ==>
    var others: boolean;
    begin
      alias x: contexts[i] do
        assert !owned[x.row][x.column] "pixel owned twice";
        owned[x.row][x.column] := true;
        others := false;
        for d: Direction do
          if Open(i, d) & !Left(i, k, keep, d) then
            others := true;
          end;
        end;
        if Across(i, k) & !keep then
          cover "claim leaves a neighbour to a successor across the boundary"
            exists d: Direction do Open(i, d) & d != k & Left(i, k, false, d) end;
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
      contexts[i].phase = READING & contexts[i].step = REREAD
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
          if Open(i, d) & !Left(i, k, false, d) then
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
  forall s: Slot do forall w: Word do forall l: Lane do
    memory_row[s][w] >= 0 -> memory_visited[s][w][l] = claimed[memory_row[s][w]][w * LANES + l]
  end end end;

invariant "ownership follows a claim"
  forall r: Row do forall c: Column do owned[r][c] -> claimed[r][c] end end;

invariant "every claimed pixel is owned at frame end"
  Done() -> forall r: Row do forall c: Column do claimed[r][c] = owned[r][c] end end;

invariant "linked set is complete at frame end"
  Done() & !truncated -> forall r: Row do forall c: Column do owned[r][c] = linked[r][c] end end;
