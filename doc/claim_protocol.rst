Edge-map claim protocol
=======================

The linker engines, the writer and the seed dispatcher share the 32 edge-map banks. A step reads the three
rows of its window and claims its centre pixel: the bank port reads the word, returns it as read, and writes
it back with the visited bit set. The claim alone decides which context owns a pixel, so the choice of a
successor may use stale data.

This note describes the protocol under the next revision's bank order (plan, Edge-map bank order), in which
word *w* of the row in slot *s* is stored in bank (*w* + 9 *s*) mod 32 at address 8 *s* + (*w* >> 5). We
checked it in three Murphi models in ``model/murphi/``: one of the claim messages, one of the bank port
pipeline cycle by cycle, and one of the seed ring and the writer's guard word by word. The rows take the slots
in turn across frames since run r48, and the models, which hold the rows of one frame, were not run again for
that change. ``make model`` runs
them with the context-hold model (verification note, Models), and ``make model-cases`` runs their failing
cases.

Scheme under the new bank order
-------------------------------

* The grant takes one rotating priority order over the engines and the dispatcher and grants a request
  only with all banks of its window: three, or six for a step at a word boundary. Two steps in the same rows
  and different words take different banks and can be granted in one cycle.
* A granted request is registered at the bank ports (access stage), and the words return one cycle later
  (data stage). A claim writes its word back in the data stage, straight from the macro output with the
  visited bits set. There is no write-back buffer. The grant holds the claim's centre bank in the cycle after
  the claim's grant, so no access meets the write-back and every later read sees it.
* A step at a word boundary reads all six words in one access, so its far words are as new as its claim.
* The writer walks the banks one word a cycle, outside the priority order. Its word is registered three
  times, so that the grant sees the word's bank two cycles and one cycle before the macro write. A request
  is refused for the bank of the word written in its access cycle, and a claim also when the word written
  in its write-back cycle takes its centre bank. No write-back meets the writer, and none is dropped.
* The requester on top stays on top until it is granted. While it is refused, the claims below it whose
  centre bank lies in its window are kept out of the rest of the pass. Reads below it are still granted,
  because their banks are free again before its next access.
* The guard counts row slots. The writer starts row *e* only when no running window, waiting branch entry,
  waiting seed entry or held seed group, nor the three rows above any of those windows, holds its slot.
  The seed ring guards the span from its oldest entry's window and climb rows to its newest entry's row,
  and every slot once that span reaches 32 rows.
* One frame tag is kept a row slot, turned by the macro write of the row's word 0. Each bank port samples
  the tag of the slot that it reads, at the read, so a read after the turn is lost even where its own word
  is still the old one. A claim writes back only when its centre row's slot showed the linking frame's tag
  at the read.

Models
------

Size
~~~~

The message and pipeline models use six banks, six row slots and rows of two words, with bank
(*w* + 2 *e*) mod 6. Six banks is the fewest in which a boundary step's six words lie in six banks, as the
design's order gives. The slot count must equal the bank count, because the order repeats only when
2 times the slot count is a multiple of 6. With three slots every window would hold every slot and the
writer could never work beside a running trace. Two words a row is the fewest that have a boundary.

At this size a three-bank window takes the three even or the three odd banks, so two such windows share
all their banks or none, and a boundary window meets every other window and every writer's word. In the
design two three-bank windows may also share one or two banks. The grant treats every shared bank alike,
so partial overlaps add no new outcome, and a boundary window at this size is a worse case than in the
design. The walking writer refuses a boundary window in every cycle in which it writes here, where the
design bounds that run at three cycles. The models leave the writer's cycles out of their wait bounds, so
they do not check that bound.

The seed-guard model works with 6 slots, rows of three words, a link lag of 2 rows, 2 climb rows above a
window, and an 8-row frame. These keep the design's proportions where they matter. The design releases a seed of row
*s* at row *s* + 8 and guards its rows from *s* - 4, and 8 + 3 + 1 rows stay below the 32 slots. The model
has 2 + 2 + 1 rows against 6 slots, the tightest margin that still has one row in hand. At least two climb
rows are needed, since with one the floor would pass a held seed's upper row before the guard stops the
writer.

Message model
~~~~~~~~~~~~~

``claim_message.m`` holds two engines of one context each, the dispatcher, and rows of two words of two
pixels. Each grant round is one cycle. The writer commits to a row at least a round before its first word, then
takes one bank a round, and the grant refuses a claim whose write-back round meets the writer's next word.
Contexts choose, park, wake and take work at any time between rounds, and any asking requester may be on
top in a round, which covers every rotation schedule. The successor is free among the open candidates. When
a boundary claim's successor lies in the far word, the model both keeps and leaves the neighbours that touch
it, so the rule of ``hsce_choose`` and its removal are both checked. It runs three pictures: an arch whose
two seeds meet (4 rows), a hook of 7 rows that parks at the bottom, wakes once the first row's slot is
rewritten and climbs back into it, and a row traced from both ends whose traces meet across the word
boundary above a pixel that touches both (4 rows).

It checks:

* ownership: no pixel is claimed or owned twice, every visited pixel is owned at frame end, and without
  truncation the owned pixels are exactly the linked set;
* no lost visited bit: the visited bits of every word equal the claims made on its row;
* order: every read finds the row that it asked for, and rows are written in order;
* messages: data for a context or dispatcher that expects none is an error;
* no write-back meets the writer's word;
* deadlock: every state but the end of the frame has a rule to fire.

Pipeline model
~~~~~~~~~~~~~~

``claim_pipeline.m`` fires one rule per clock cycle. It holds two engines of one context each, six banks
and slots, rows of two words of four pixels, the grant with its rotation and top rule, each context's
request, access, data and choose stages, the writer's pop, three word registers and macro write, the
registered guard, the floor, the slot tags and the linkers' copy of a turned tag one cycle late. What a
context does in its choose stage, or when idle, is decided by rules of its own just before the clock rule,
in the state that the clock edge sees. The writer takes any slot, then writes its two words with or without
gaps. Once the frame is written it writes one early row of the next frame.

One word (slot 1, word 1, bank 3) carries its visited bits and claims. Ten step classes cover its reads and
claims and the other banks and rows: claims of lanes 1 and 2 with and without a run, a boundary claim of
lane 0, a boundary claim in word 0 that reads the watched word as its far word, reads from the rows above
and below, a step in the same rows and the other banks, and a step in the same banks and other rows.
The watched word is word 1, because its slot's tag turns with word 0, so reads of it after the turn and
before its own rewrite are covered.

It checks:

* no bank port gets two operations in one cycle, and no write-back meets the writer's macro write;
* every read of the watched word returns the claims made before it in access order, and no pixel is
  claimed twice;
* no lost visited bit: the macro holds exactly the claims made whenever no write-back is pending and the
  row is not being replaced;
* no untagged read of the next frame's row, and no visited bit carried into it;
* the writer never replaces a row that a running window holds;
* the requester on top is refused at most one cycle in a row apart from the writer's cycles, and with the
  model's two engines any request at most two.

The writer's cycles of a request are those in which the writer's word takes one of its banks in the access
cycle or its centre bank in the write-back cycle, and, for a claim below the top, those in which it is kept
out by a top that the writer holds.

Seed-guard model
~~~~~~~~~~~~~~~~

``seed_guard.m`` follows rows of three words. The writer starts a row once its slot is free of every guard, in
the first rows of a frame too, and then writes one word a step. Words 0 and 1 may each file a seed entry, and
whether the next word files one is fixed as a word is written, so that a writer waiting for ring room cannot
drop the entry. The dispatcher takes the ring's head once row *s* + lag is written, or while the ring is
nearly full once row *s* + 1 is written through the word after the seed's (the release by words), and
holds it until a context is free. Contexts take woken traces first, then branch entries, then seeds. A trace
may end, push a branch entry or step down, and parks when the row below its next window is missing. A step
along a row whose lower row is still being written needs that row through two words past its centre word,
and otherwise parks as a re-read filed under the row below. A parked trace wakes at the lag, or at the next
row while the park ring is full. Two rings are explored: the design's, which
releases early once nearly full, and the same ring without the early release, in which every seed waits for
its lag, as in the probe of a 640-entry ring (verification note, Known weaknesses). That ring stands for one
that never fills, so there an entry that finds no room is dropped.

It checks that running windows, the dispatcher's seed and waiting entries stay intact, each window with the
words that it takes in of a row still being written, that no state but the end of the frame is stuck, and
that the end of the frame stays reachable from every state (a liveness property, so a writer that waits
forever is caught even while traces keep moving).

Results
-------

Every run uses three threads on the project's machine. The states, rules fired and time of the last run of
each model are given in the verification note (Models). The pipeline model's count includes the states
between the choose rules and the clock rule.

The covers show that the runs reach the cases that matter: two steps in one row granted in one cycle, claims
refused for the writer's next word, claims kept out of a refused top's window, boundary claims that read their
far words with the claim, claims that find the bit set, runs that claim past their centre, reads of a started
slot that are lost while their word is still old, lost claims held back, writer stalls, parks, wakes,
truncations of each kind, and frames that end with every pixel linked. In the seed-guard model the writer
waits for released seeds (the probe's stall), the nearly full ring releases early, seeds go by words, steps
along a row wait for words, and both rings reach the end of the frame.

The top rule needs a third requester to be tested against write-backs, since with two engines of one context
the other engine cannot claim in the cycle after its own claim. We ran the pipeline model once more, patched
with the further engines' claims of ``claim_top_claims`` but keeping the top rule, and with the bound for
requests below the top raised to 8, since each requester ahead lengthens that wait. It found no error in
28,060,382 states and 96,821,092 rules fired (456 s), and a refused top kept out the claims of the other
engine, not counting the writer's cycles, 7,464 times. The run exceeds five minutes, so ``make model`` does
not repeat it. Without the raised bound it fails at once: a claim below the top waits three cycles behind a
further claim's write-back and then behind the top.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Finding
     - Scenario for the bench
     - Rule
   * - A claim below the top can wait through the top's writer cycles and one more. The walking writer
       refuses a boundary step on top, in the cycle two before its word reaches the step's centre bank and
       the cycle one before. The top rule then keeps out every claim whose centre bank lies in the top's
       six banks, and in the next cycle the granted top takes those banks. The pipeline model found a claim
       refused three cycles in a row in this way.
     - Engine A is on top with a step at column 8 *k* + 7 whose centre row's word *k* lies in the bank that
       the writer reaches two cycles later. Engine B, below it, asks in the same cycle for a claim in the
       same rows, word *k* + 1. Cycle 1: the writer's word is two cycles from its macro write, A is refused
       for its write-back, B is kept out. Cycle 2: the word is one cycle away, A is refused for its access, B
       is kept out. Cycle 3: A is granted, B is refused for A's banks. B can be granted in cycle 4. The bench
       checks that both traces link in full (``writer_top`` image, ``+test=claims``).
     - As designed. The interface bounds only the top's wait. The model counts the cycles in which a claim
       is kept out by a top that the writer holds as writer's cycles.
   * - With three requesters a request below the top waits three cycles without the writer. The run with
       further claims found it: a claim granted at the lowest priority writes back in the banks of both
       engines' requests, then the top is granted and the other is refused for its banks, and then that
       one, now on top, is refused once for the top's write-back.
     - Three engines start steps in the same banks in one cycle, C at the lowest priority with a claim
       granted in cycle 0. Cycle 1: A (top) and B are refused for C's write-back. Cycle 2: A is granted, B
       is refused for A's banks. Cycle 3: B is on top and refused for A's write-back. Cycle 4: B is granted.
       The bench checks that all three traces link in full (``three_requesters`` image, ``+test=claims``).
     - As designed. Only the top's wait is bounded. The wait of a request below it grows with the number of
       requesters ahead of it.
   * - The rule of ``hsce_choose`` that keeps a neighbour which touches a successor in the far word is no
       longer needed for ownership. The message model explores a boundary claim that keeps such a neighbour
       and one that leaves it to the successor, and both link the whole set.
     - A row of edge pixels traced from both ends whose traces meet at columns 8 *k* + 7 and 8 *k* + 8 above
       a pixel that touches both, with and without the late change (``meeting_traces`` image,
       ``+test=claims``).
     - Kept as built, since the late change's patch touches ``hsce_choose``. It costs branch entries only.
   * - The seed ring's guard stops the writer in the first frame once the oldest waiting seed lies 28 rows
       behind it. The slots of the climb rows above that seed (rows *s* - 4 to *s* - 1) are the slots of
       rows *s* + 28 to *s* + 31, empty or not. Seeds can wait that long because no seed that needs a
       trace starts while a quarter of the branch ring is taken or a branch entry is at its head. The probe's stop at row 33 of the first frame is consistent with seeds of edge
       row 3, the first with edges, still waiting when the writer reaches edge row 31, three rows behind
       the input. It is a stall, not a deadlock: the seed has been released since row *s* + 8, and the
       writer goes on once a context takes it. The model deadlocks only when the lag, the climb rows and the
       window's upper row reach the slot count (8 + 3 + 1 of 32 in the design, see ``seed_guard_lag``).
     - A frame whose rows 3 to 31 each hold more seed groups than the engines trace in a row's time, with
       the seed ring made large enough that no early release happens (the probe), and the output ready.
       The input stops while edge row 31 waits for slot 31, the dispatcher keeps taking row 3's groups,
       and the input resumes. The bench counts the cycles that the writer waits for the ring's guard and
       fails only if the frame does not end (``probe_stall`` image, ``+test=claims``, on the design's ring
       of 160 entries, counting the input's waits, since the bench can neither set the ring's size nor see
       the writer).
     - As designed. The ring of 160 entries releases early once nearly full, which keeps its span short.
       No proof bounds the span, and the stall lowers throughput while it lasts.

Decisions
---------

Writing the models forced these choices, which the RTL must follow:

* The writer's word reaches the grant two cycles before its macro write, and a claim is refused when that
  word takes its centre bank. Refusing it in the write-back cycle itself would be one cycle late, because
  the claim's grant is two cycles before its write-back.
* The top rule keeps out claims only. A read granted in the top's banks uses them in its access cycle,
  which is over before the top's next access.
* A bank port samples the tag of the slot it reads, not a tag of its own bank. With the walking writer a
  bank holds words of many slots, and only word 0's bank sees the turn (``claim_slot_tag``).
* The guard applies to the first rows of a frame as well, although their slots hold nothing yet. It
  compares slots, not rows.
* The choose stage and the floor see the same state at a clock edge. In the pipeline model the writer's
  floor rules fire before a context decides in a cycle, because a context that picks a window and a floor
  that passes one of its rows in one cycle would leave the window outside the registered guard.

Test cases
----------

Each case patches one model with a fault, and must be caught by the property named. ``make model-cases``
runs them and fails when a patched model passes or fails on another property.

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - Fault
     - Property that fails
   * - ``claim_partial_grant``
     - message
     - the free centre bank of a refused claim does its part of the claim
     - every claimed pixel is owned at frame end
   * - ``claim_write_back_slot``
     - pipeline
     - the grant does not hold the claimed bank in the write-back cycle
     - two operations at one bank port in a cycle
   * - ``claim_writer_guard``
     - pipeline
     - the writer starts without the guard of running windows
     - writer replaces a row that a window holds
   * - ``claim_lost_write_back``
     - pipeline
     - a lost claim writes back
     - visited bit carried into a replaced row
   * - ``claim_writer_write_back``
     - pipeline
     - the grant ignores the writer's word in the write-back cycle
     - write-back meets the writer's word
   * - ``claim_slot_tag``
     - pipeline
     - a tag per bank, turned by word 0's macro write in that bank
     - untagged read of the next frame's row
   * - ``claim_top_claims``
     - pipeline
     - claims of further engines in the top's banks, and a refused top that keeps none out
     - requester on top refused twice in a row
   * - ``seed_guard_lag``
     - seed guard
     - a link lag of 3 rows, so that lag, climb rows and upper row reach the 6 slots
     - deadlock
   * - ``seed_guard_word_release``
     - seed guard
     - a nearly full ring's head goes once the row below is written through the seed's own word
     - dispatched seed's window is intact
   * - ``seed_guard_step_along``
     - seed guard
     - a step along the row needs the row below only through one word past its centre word
     - running window is intact
   * - ``context_holds_guard``
     - context holds
     - held windows do not guard their rows
     - running window is intact
   * - ``context_holds_limit``
     - context holds
     - a limit of holds equal to the contexts, so that none is left free
     - deadlock
   * - ``context_holds_register_wait``
     - context holds
     - a trace that finds its push register taken while the park ring has room holds instead of stalling,
       the rule of the RTL frozen from run r18
     - holds stay within the allowance

``claim_slot_tag`` fails on the read before the write-back that would carry the bit: the next frame's row in
slot 1 is written word 0 then word 1, a step of slot 1 word 1 is refused in the writer's cycles and granted
after word 1's macro write, and the tag of word 1's bank never turned. ``claim_writer_write_back`` fails on
the property named, one cycle before the visited bit that the dropped write-back would lose.

What the models leave out
-------------------------

* Two contexts an engine and their shared request register, and a third requester in the runs of
  ``make model``. Only ``claim_top_claims``, and the longer run under Results, add claims of further
  engines, at the lowest priority and to the grant alone.
* Partial overlaps of two three-bank windows, and the writer's bound of three refusals in a row, as given
  under Size.
* The last-entry rule, the re-read rule (in the message model a re-read still leaves the neighbours that
  touch its successor to the successor's claim), and the run emitter's entries. The pipeline model has no
  branch entries.
* The dispatcher's read of both words of a group, and of the rows beside them, in one access, and isolated
  seeds sent without a claim. The message model's dispatcher reads one word in one bank and hands every
  seed to a trace. The seed-guard model does not read at all.
* The early wake of a crowded park ring is modelled as a wake of a full one. The thinning of seeds along a
  row, frame bits, contour numbers, records, output back-pressure and queue alternation are left out.
* In the pipeline model the floor closes a slot one cycle before the writer may start it, the least that
  the guard's latency needs, one early row of the next frame stands for three, and the guard holds only the
  window's slots, because with six slots the three rows above a window would hold every slot. The writer
  drains between rows, so its walk across a row turn is not followed.
* The message model covers one frame with a link lag of one row, and its guard holds only the window.
* Livelock is checked only in the seed-guard model. In the others the bounded waits cover the grant, and
  every other rule claims a pixel, writes a word, moves an entry or shrinks the set of open neighbours that
  a re-read can find.
