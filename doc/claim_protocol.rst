Edge-map claim protocol
=======================

The linker engines, the writer and the seed dispatcher share the 32 edge-map banks through one central
grant. A step reads the three rows of its window and claims its centre pixel in the same access: the bank
port reads the word, returns it as read, sets the visited bit and writes the word back. The claim alone
decides which context owns a pixel. We checked this protocol in two Murphi models before the crossbar is
built, one of its messages and one of the bank port pipeline cycle by cycle. Both are in ``model/murphi/``
and run with ``make model``.

Protocol as modelled
--------------------

* The grant takes one rotating priority order over the engines, the writer and the dispatcher. A request
  is granted only with all of its banks, so a claim happens only as part of a whole step.
* A step whose window crosses a word boundary is granted as a whole. Its three banks are held for two
  access cycles, the centre word first and the word across the boundary second. The claim is made in the
  first access.
* The claimed word, with its visited bit set, is written back two cycles after its access, in the cycle
  after its data stage. The grant holds the centre bank for that cycle. Until then the word waits in the
  port's one-entry write-back buffer.
* A read of the same word whose access falls in the claim's data cycle returns in the write-back cycle,
  with the macro's stale word. Its data stage compares its word address with the buffer and takes the
  buffer's word. The compare must be made in the data stage: at access time the buffer is still empty.
* The writer starts a row only when no running trace, no queued or held seed entry and no waiting branch
  entry has the old row of that bank in its window. It never waits for a parked trace. The old row is
  gone from the cycle in which the writer starts its replacement.
* A trace steps to a successor among its open candidates. It parks when the successor's window needs a
  row not yet written, and it ends with a truncation when the window needs a row that is gone or when its
  ring is full. A claim that finds the visited bit set ends the trace.
* A branch entry is popped by a step that reads its pixel's window and claims nothing. The popped entry
  keeps its ring slot until that step has chosen, so that pushing it again always fits.

Message model
-------------

``claim_message.m`` holds two engines of one context each, four banks, rows of two words of two pixels and
frames of five rows, so that the writer replaces the first row with the fifth. Each grant round is one
cycle of the central grant: the granted requests go to their bank ports, which answer within the round.
Contexts choose, park, wake and take work at any time between rounds, the writer starts rows at any time
its stall allows, and any asking requester may be on top in a round, which covers every rotation schedule.
The successor is left free among the open candidates, so both the left-diagonal rule and the later turn
record are covered. The model runs two pictures: an arch whose two seeds meet and whose branch pixels share
a word, and a hook that parks, wakes and climbs back into the oldest row.

It checks:

* ownership: no pixel is claimed twice or owned twice, every pixel that is visited at frame end is owned
  by a trace, and without truncation the owned pixels are exactly the linked set;
* no lost visited bit: in every state the visited bits of every word, as a read would return them, equal
  the claims made;
* order: every read finds the row it asked for, every write-back lands on the row it was read from, and
  rows are written in order;
* messages: data for a context or dispatcher that expects none, a write acknowledge that the writer does
  not expect, and a refused requester on top are errors;
* deadlock: every state but the end of the frame has a rule to fire.

Pipeline model
--------------

``claim_pipeline.m`` fires one rule per clock cycle. It holds two engines of one context each, the writer,
four banks of two words of two pixels, the grant with its held slots, the access and data stages, and the
write-back buffers. Steps are chosen freely at every free context, with any centre bank, word and pixel.
One word (bank 1, word 0) carries its data and its claims, which covers every word because banks are
alike under rotation and the two words are mirror images. The writer fills one bank at a time, starts only
when no step touches that bank, and steps keep off it while it writes.

It checks that no bank port gets two operations in one cycle, that every read returns the watched word as
it stands in access order, that no pixel is claimed twice, that the macro holds exactly the claims made
whenever no write-back is pending, that no write-back lands on a newer row, and that no request is refused
more than three cycles in a row. With a bound of two cycles the check fails, so three is the longest wait
at this size.

Results
-------

Both runs use four threads on the project's machine. The time is the checker's own, without about ten
seconds of code generation and compilation.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``claim_message``
     - 4,857,174
     - 14,351,368
     - 93 s
     - no error, every cover reached
   * - ``claim_pipeline``
     - 543,756
     - 4,001,652
     - 43 s
     - no error, every cover reached

The covers show that the runs reach the cases that matter: claims that find the bit set, claims merged
into a buffered word, reads forwarded from the buffer, refused grants, writer stalls, parks, wakes,
truncations of each kind, and frames that end with every pixel linked.

What the models leave out
-------------------------

* One context an engine, so the rule of one request an engine a cycle is not exercised.
* A link lag of one row against four banks. Seeds are dispatched once the next row is written, so the
  earlier dispatch of a nearly full seed queue is not modelled. Its capacity must hold the entries of two
  rows, because a row's seeds wait for the next row, which the writer cannot finish while it waits for room.
* One frame. Frame bits, the wait of the next frame's seeds, contour numbers, records and output
  back-pressure are not modelled.
* The queues' alternate push and pop cycles, and the two rings that share one macro.
* In the message model, a buffered write-back drains in a round that leaves its bank free, or before a
  claim of another word in that bank. The pipeline model gives the real slot.
* The pipeline model has no seed dispatcher. Its single-word reads are like the side rows of a step.
* Livelock is not checked by the tool. Its liveness proof had not finished after five minutes on ten
  million states, so we check only that no state is stuck. Every rule either claims a pixel, writes a row,
  moves an entry or shrinks the set of open neighbours that a re-read can find, so no cycle of states
  makes no progress.

Decisions
---------

* The write-back has a fixed slot, the cycle after its data stage, held by the grant. Every claim uses it,
  whether it won or not.
* The forwarding compare is made in the data stage, against the buffer entry of that cycle.
* The requester on top is granted unless a slot held by an earlier grant takes one of its banks. In the
  model that wait is at most three cycles. The plan's rule that the engine on top is always granted holds
  only in this weaker form.
* A failed claim ends the trace. The other candidates of the previous pixel are already in its branch
  entry.
* A branch pop reads the window without a claim, and its slot stays reserved until the re-read has chosen.
* A seed entry held by the dispatcher after its read stalls the writer like a queued one, until its last
  pixel has gone to a context.
* A running trace that steps up into a row that is gone also ends with a truncation. The stall covers only
  the rows of the current window, and the row above it may already be replaced. This case must be added to
  the interface's list of truncations, or the writer's stall must keep one or more rows above every
  running window, which lets a trace climb that many rows safely.

Counterexamples
---------------

Each rule below was removed from a copy of a model, or replaced by the alternative named, and the checker
gave the counterexample shown. The rule stays in both models.

.. list-table::
   :header-rows: 1

   * - Fault
     - Property that failed
     - Counterexample
     - Rule that fixes it
   * - partial grants (finding R6)
     - every claimed pixel is owned at frame end
     - a seed step in row 0 is refused bank 1, held by a step in row 2, but bank 0 makes its claim; the
       retried claim finds its own bit set
     - all or nothing grants
   * - no forwarding, or the compare made at access
     - read returns stale data
     - a claim in row 1; one cycle later a step whose window holds row 1 reads the same word
     - compare in the data stage
   * - write-back drained in the first free cycle of its bank
     - write-back buffer overflow
     - a claim, then one cycle later a boundary claim on the same bank, whose second access keeps the
       first write-back from draining
     - fixed write-back slot
   * - grant ignores write-back slots
     - two operations at one bank port in a cycle
     - a claim in row 2, and two cycles later a step on the same banks, whose access meets the write-back
     - write-back slot held by the grant
   * - grant ignores boundary second words
     - two operations at one bank port in a cycle
     - a boundary step, and one cycle later a step on the same banks
     - whole-step grant over both access cycles
   * - writer does not wait for the drain
     - visited bit matches the claims
     - a claim in the oldest row is still buffered when the writer replaces that row
     - writer's write after the drain
   * - writer ignores waiting branch entries
     - waiting branch entry lost its rows
     - branch entries of rows 0 and 1 wait while a context traces row 2, and the writer starts row 4
     - stall for branch windows
   * - writer ignores queued and held seeds
     - held seed lost its rows
     - the dispatcher holds row 0's seeds after its read, and the writer starts row 4 before a context
       takes them
     - stall for seed windows
   * - popped branch entry without a reserved slot
     - branch entry lost its reserved slot
     - another context fills the branch ring while the re-read is in flight
     - slot kept until the re-read chooses
   * - no check when a trace climbs
     - read finds another row in the bank
     - a branch trace from row 2 steps north-west into row 1 after the writer has started row 4
     - truncation when a climb needs a row that is gone
   * - no check when a parked trace wakes
     - read finds another row in the bank
     - a trace parked in row 1 for row 2 is taken by a context only after the writer has replaced row 0
     - truncation at wake

``make model-cases`` keeps two of them as test cases, ``tests/cases/claim_partial_grant`` and
``tests/cases/claim_no_forwarding``. Each is a patch to one model and the property that must catch it, and
the target fails when the patched model passes or fails on another property.
