Edge-map claim protocol
=======================

The linker engines, the writer and the seed dispatcher share the 32 edge-map banks. A step reads the three
rows of its window and claims its centre pixel: the bank port reads the word, returns it as read, and writes
it back with the visited bit set. The claim alone decides which context owns a pixel, so the choice of a
successor may use stale data. We checked the protocol as the RTL builds it in two Murphi models, one of its
messages and one of the bank port pipeline cycle by cycle. Both are in ``model/murphi/`` and run with
``make model``.

Scheme as built
---------------

* The grant (``hsce_grant``) takes one rotating priority order over the engines and the dispatcher, and
  grants a request only with all three banks of its window. The requester on top stays on top until it is
  served or asks for nothing. It is refused only for a bank that an earlier grant holds. While it is
  refused, its window's banks stay out of the rest of the pass, so no requester below it takes them.
* A granted request is registered at the bank port (access stage), and the macro's word returns one cycle
  later (data stage). A claim writes its word back in the data stage, straight from the macro output with
  the visited bits set. There is no write-back buffer and no forwarding. The grant holds the claimed bank in
  the cycle after the claim's grant, so no access meets the write-back and every later read sees it.
* A step whose window crosses a word boundary makes two requests. The first reads the word across the
  boundary without a claim, the second reads the centre word and claims. Other requests can be granted
  between the two, so the first word may be stale at the claim.
* A straight step east or west onto lanes 1 to 6 claims, in the same read-modify-write, the run of open
  pixels after the centre up to the word's last inner lane (``hsce_run``).
* The writer is outside the priority order. Its bank is held from the grant in the cycle before each word
  that it writes. A write-back that falls in the writer's cycle on the same bank is dropped.
* The writer starts a row of the linking frame when the registered guard of running windows, waiting branch
  entries and seed entries, and of the three rows above each of those windows, is clear for its bank. That
  is three cycles before its first macro write. New
  windows keep off the row it replaces, because the floor passes that row one row earlier.
* Once the linking frame is written, the next frame's first three rows go to their banks under the guard
  alone, without a floor, since they hold no edges. The linkers keep those banks until the bank's frame tag
  turns with the row's first word. A read that finds the other tag marks the step lost, which ends it with
  a truncation. The bank port takes the linking frame bit and writes a claim back only when its own bank
  showed that tag at the read, so no visited bit lands in the next frame's row. A step down takes in the
  row below without a check.
* A neighbour that touches the successor is not pushed as a branch entry, since the successor's claim reads
  its window as well. A two-word claim keeps it when the successor lies in the word read first.
* A neighbour that touches the pixel of the trace's last entry is not pushed either, since that entry's
  re-read reads it (``hsce_linker`` keeps the pixel of the last entry for each context). A re-read leaves
  nothing to its successor and pushes its entry again while any other open neighbour remains, because the
  successor's claim may have left that neighbour to the re-read.
* The run emitter pushes a run pixel's entry only when neither of the two pixels before it in the run
  pushed one, since that entry's re-read reads the neighbours that they leave.
* The dispatcher reads a seed group's words, and for a group with a seed that has no seed beside it also
  the rows above and below, in one grant of the three banks. A seed with no other edge pixel in its window
  goes to a context as a one-point segment without a request or a claim, so its visited bit stays clear.
  No trace can reach such a pixel, so no claim ever meets it. The group's rows and the three rows above
  them stay guarded from its take until its last seed has gone to a context.

Message model
-------------

``claim_message.m`` holds two engines of one context each, the dispatcher, four banks, rows of two words of
two pixels and frames of five rows, so that the writer replaces the first row with the fifth. Each grant
round is one cycle. The writer takes its bank first, then the requests are granted in priority order. A
claim is one read-modify-write in its round, and its bank is held in the next round. Two-word steps make
two requests, the second with the claim. Contexts choose, park, wake and take work at any time between
rounds, and any asking requester may be on top in a round, which covers every rotation schedule and a top
that stays until served. The successor is left free among the open candidates. The model runs three
pictures: an arch whose two seeds meet, a hook that parks, wakes and climbs back into the oldest row, and a
row traced from both ends whose traces meet across the word boundary above a pixel that touches both.

It checks:

* ownership: no pixel is claimed or owned twice, every visited pixel is owned at frame end, and without
  truncation the owned pixels are exactly the linked set;
* no lost visited bit: the visited bits of every word equal the claims made on its row;
* order: every read finds the row it asked for, and rows are written in order;
* messages: data for a context or dispatcher that expects none is an error;
* deadlock: every state but the end of the frame has a rule to fire.

Pipeline model
--------------

``claim_pipeline.m`` fires one rule per clock cycle. It holds two engines of one context each, four banks of
two words of four pixels, the grant and its rotation, each context's request, access, data and choose
stages, the writer's pop, ``wr_valid``, ``writer_valid`` and macro write, the registered guard, the floor,
the frame tags and their registered copy. Four pixels a word is the smallest size at which a run claims a
pixel past its centre. A free context takes any step whose window is present, one new task a cycle, and a
context in its choose stage steps up, straight or down under the rules above, or ends. The writer replaces
rows of the linking frame, then, once the frame is written, writes one early row of the next frame.

One word (bank 1, word 0) carries its visited bits and claims. Banks are alike under rotation, so the steps
that leave that word alone are kept only by their shape, and twelve step classes cover every timing of a
read or claim of it: one word or two, which request reads it, and centre lanes 1 to 3 with and without a run.

It checks:

* no bank port gets two operations in one cycle;
* every read of the watched word returns the claims made before it in access order, and no pixel is claimed
  twice;
* no lost visited bit: the macro holds exactly the claims made whenever no write-back is pending and the row
  is not being replaced;
* no visited bit carried into a replaced row: no write-back lands on a row of the next frame, and the writer
  never replaces a row that a running window holds;
* a request is refused at most two cycles in a row, and the requester on top at most once, not counting the
  cycles in which the writer holds one of its banks.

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
     - 2,543,391
     - 7,084,624
     - 43 s
     - no error, every cover reached
   * - ``claim_pipeline``
     - 3,147,924
     - 12,493,936
     - 143 s
     - no error, every cover reached

The covers show that the runs reach the cases that matter: claims that find the bit set, claims in the
second request of a two-word step, runs that claim past their centre, refused tops, writer stalls, write-backs
dropped for the writer, reads that find the next frame's tag, parks, wakes, truncations of each kind, and
frames that end with every pixel linked. With a wait bound of one cycle for any request the pipeline model
fails, so two is the longest wait at this size.

Findings
--------

.. list-table::
   :header-rows: 1

   * - Finding
     - Scenario for the bench
     - Rule that fixes it
   * - A claim whose read found the next frame's tag still writes back. Its visited bit lands in the next
       frame's row. Those rows hold no edges today, so nothing is lost at the ports.
     - Back-to-back frames with a trace still running in frame *n*'s rows of banks 0 to 2 when frame *n* + 1
       starts there: a claim read after the tag turned writes back into the new row. The ports show no
       difference, and the bench runs the case as the ``last_rows`` image of ``+test=claims``.
     - Built. The bank port takes the linking frame bit and writes a claim back only when the tag at its
       read equals it.
   * - The requester on top can be refused without bound. Lower requesters take its banks while it waits,
       and their write-backs hold those banks in each following cycle.
     - Two engines trace horizontal edges in rows *r* - 1 and *r* + 1 with both contexts each, so that claims
       alternate between the two rows every cycle, while a third engine's step is centred on row *r*: it stays
       on top and can be refused for as long as both edges are traced (the ``top_starved`` image of
       ``+test=claims``).
     - Built. A refused top keeps its window's banks out of the rest of the greedy pass. It then waits only
       for the write-back of a claim granted in the cycle before, or for the writer.
   * - A neighbour left to a successor that was read in the first request of a two-word claim is lost without
       truncation. The RTL already keeps it (``hsce_choose``), and the model confirms that rule.
     - A row of edge pixels traced from both ends whose traces meet at columns 8 *k* + 7 and 8 *k* + 8 above a
       pixel that touches both.
     - Kept as built.

We also found these, which need no change to the RTL:

* The writer's dropped write-back is safe. Within a frame the floor and the guard keep every claim off the
  writer's bank, so a drop only happens at the frame turn, on a row that is being replaced.
* At the frame turn a request whose window holds a bank that the writer fills is refused in every cycle the
  writer writes, up to a row of 256 cycles. Its read then comes back lost. The wait bounds above leave these
  cycles out.
* A step that takes in a bank already started by the next frame is lost and ends with a truncation, which
  the interface counts with the other truncations.

Test cases
----------

Each case patches one model with a fault or with the RTL rule as built, and must be caught by the property
named. ``make model-cases`` runs them and fails when a patched model passes or fails on another property.

.. list-table::
   :header-rows: 1

   * - Case
     - Model
     - Fault
     - Property that fails
   * - ``claim_partial_grant``
     - message
     - the free banks of a refused request do their part of its claim
     - every claimed pixel is owned at frame end
   * - ``claim_early_neighbour``
     - message
     - a two-word claim leaves a neighbour to a successor read in its first request
     - linked set is complete at frame end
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
   * - ``claim_top_starved``
     - pipeline
     - claims of further engines at the lowest priority, with the models' top rule
     - requester on top refused twice in a row

What the models leave out
-------------------------

The models were written before several rules of the RTL and have not been brought up to them. Neither
model covers these rules, which only the bench checks:

* The grant rule for a refused top. In both models a refused top's banks still go to the requesters below
  it in the same pass, as in the RTL before the fix. ``claim_top_starved`` shows the fault that the rule
  removes, and a run of the pipeline model with the rule and the claims of further engines went 25 minutes
  without an error but did not finish. The wait bounds under Results are therefore those of the old rule.
* The last-entry rule. The message model pushes branch entries by the successor rule alone and never
  leaves a neighbour to the trace's last entry. The pipeline model has no branch entries.
* The re-read rule. In the message model a re-read still leaves the neighbours that touch its successor to
  the successor's claim, where the RTL leaves nothing to the successor of a re-read.
* The run emitter's entries. The message model has no runs, and the pipeline model claims runs but pushes
  no entries for them.
* The dispatcher's three-bank read, its guard, and isolated seeds sent without a claim. The pipeline model
  has no dispatcher, and the message model's dispatcher reads one word and hands every seed to a trace.
* Seed groups that wait in the park ring, the early release of seeds from a nearly full seed ring, the
  early wake from a crowded park ring, and the thinning of seeds along a row.

The models also simplify what they do cover:

* One context an engine and two engines, so the two contexts of an engine and their shared request
  register are not modelled. ``claim_top_starved`` adds the claims of further engines only to the grant,
  without their bank port operations.
* In the pipeline model, rows of two words, so a row takes a few cycles where the RTL takes 256. The floor
  closes a bank one cycle before the writer may start it, the least that the guard's latency needs, and
  one early row of the next frame stands for three. The guard holds only the window's banks, because with
  four banks the three rows above a window would hold every bank.
* The message model does not follow the writer's latency, so in it the writer can write in the round after
  a claim.
* The message model covers one frame with a link lag of one row, and no frame bits, contour numbers,
  records, output back-pressure or queue alternation.
* Livelock is not checked by the tool. The bounded waits cover the grant, and every other rule claims a
  pixel, writes a row, moves an entry or shrinks the set of open neighbours that a re-read can find.
