Design review
=============

The plan was reviewed from the requirements and the plan alone, before any design work, and again later
from the plan. Rows S7 and S8 were found later, by working cases through the design as built. Rows S9 to S17
come from a review of the next revision's edge-map bank order (plan, Edge-map bank order), from the
requirements and the plan alone. Each row gives the failing case, its severity, the fix now in the
specification or the reason for none, and the bench run or check that covers it. Bench runs are named by
their ``+test`` argument, and a run marked "to be written" is not yet in the bench.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With eight contexts, nine long vertical edges deadlock the block. Each downward trace waits at the
       newest row holding its context, the ninth edge finds no context, the seed queue fills and the writer
       stalls for good.
     - high
     - No context waits for a row. A trace parks in the park ring and wakes when the writer is eight rows
       past it. Seeds of row *s* go out at row *s* + 8, or at *s* + 1 when the seed ring is nearly full.
     - ``+test=grating`` (vertical grating at the density limit, 16 long vertical edges), Murphi deadlock
       check
   * - R2
     - A horizontal edge traced east reaches column 8 *k* + 7, whose candidates lie in the next word, so the
       contour ends every eight pixels.
     - high
     - A window across a word boundary reads the second word of each of its banks, as a bank conflict, in
       five cycles.
     - ``+test=boundary``
   * - R3
     - A single frame never ends, and back-to-back frames mix their gauges, tolerances and records.
     - high
     - The writer completes the last three edge rows at the frame's last beat. Two configuration copies are
       kept by frame bit. Frame *n* + 1's seeds wait for frame *n*'s frame-end record.
     - ``+test=frames``
   * - R4
     - The cut point of a long weak edge moved with input gaps and output stalls, so the model could not
       predict it.
     - high
     - The writer stalls rather than overwrite a row that a running trace reads. Only a woken trace whose
       window is gone, a climb into a replaced row or into the next frame, and a full ring truncate, and
       truncations are reported. A component that climbs more than 20 rows, as the interface note measures a
       climb, may still be cut, with one truncation for each trace that is cut, because the seed waits
       ``LINK_LAG`` rows while the rows above it are replaced.
     - ``+test=backpressure``
   * - R5
     - Isolated strong pixels at one in eight overran the queue and the output.
     - high
     - No branch entry is pushed without an open neighbour. A one-point segment is one 64-bit record, two
       records a beat.
     - ``+test=workload`` (speckle frames in the sustained workload)
   * - R6
     - A partial grant let one bank perform a claim for an engine that was refused elsewhere, so a pixel
       stayed visited and untraced.
     - high
     - Grants are all or nothing, in one rotating priority order. A refused requester on top keeps its
       window's banks out of the rest of that cycle's pass, so the requesters below cannot hold it off.
     - Murphi grant and claim models, ``+test=overlap``, ``+test=claims`` (``top_starved`` image)
   * - R7
     - The array ran into the keep-out, and the queue macros did not fit the spine.
     - medium
     - West region of about 100 um, array from 105 to 290 um, spine of at least 46 um, queues west of the
       array.
     - floorplan check in CI, early sign-off of the placed design
   * - R8
     - A handshake register with a synchronous reset could complete a transfer in the first cycle of a
       reset.
     - high
     - The four handshake registers are asynchronous-clear flip-flops cleared by the synchroniser output.
     - ``+test=resets``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - While frame *n*'s gauge results wait on the output, the writer overwrote the rows of frame *n* + 1's
       waiting seeds, and their contours were lost without a truncation.
     - high
     - The writer also waits before it overwrites a row in the window of a waiting seed or branch entry.
     - ``+test=backpressure``
   * - S2
     - The later turn record would be lost whenever a trace parks, since the parked entry had no room for it.
     - medium
     - Parked entries reserve two bits, with their paths to and from the contexts.
     - the correction's own bench run
   * - S3
     - A vertical grating at the legal density overflowed both queues, and an entry needed 35 bits.
     - high
     - Only strong pixels with no strong neighbour in the row above are seeds. Branch entries carry no mask
       and re-read their window. Parked traces have one macro, seeds and branches share the other. A claimed
       pixel pushes no entry for a neighbour of its trace's last entry, and a run pushes at most one entry
       for every three pixels.
     - ``+test=grating``, ``+test=claims`` (``blobs`` image)
   * - S4
     - Horizontal edges every eight rows put every step of all contexts on one bank, which cannot serve
       eight pixels a cycle.
     - high
     - One access claims the straight run inside the fetched word. A run of seeds along a row files seed
       entries for its first two groups only, so one context traces the edge on its own banks, and each
       engine's point slot has a spare, so that context sends a point every cycle. The density run holds
       8,000 pixels per thousand cycles (run r07).
     - ``+test=density``
   * - S5
     - The EPE unit had no structure to match one point a cycle against its gauges.
     - high
     - Gauges rise strictly by 64 x 64 tile, one a tile at most, and a table of the tile rows still being
       traced gives each point its gauge in one lookup.
     - ``+test=workload``, ``+test=frames``
   * - S6
     - A closed clock gate kept the synchronous reset from an idle unit, so counters kept stale values.
     - high
     - Every clock gate is held open while its reset is asserted, and the minimum reset length covers it.
     - ``+test=resets``
   * - S7
     - Isolated strong pixels at one in eight put all of a row's claims in that row's bank. A bank does one
       read-modify-write every two cycles, so a row's 256 claims take 512 cycles against the 256 cycles of
       its input. Speckle at that density cannot hold eight pixels a cycle unless several rows are traced
       at once or the dispatcher handles isolated seeds itself.
     - high
     - Open in the frozen RTL. The workload run at c476bb1 (run r09) crowds its traces into three to five
       rows, refuses 84% of the engines' requests and grants 0.66 steps a cycle against the 1.25 needed.
       The next revision stores word *w* of row *e* in bank (*w* + 9 *e*) mod 32, so that steps in the same
       rows share a cycle (plan, Edge-map bank order). A grant model gives 1.6 to 1.9 steps a cycle (run
       r14). It stays open until the new RTL passes the run at the limit (S13).
     - ``+test=workload`` (``speckle`` case), run r09, run r14
   * - S8
     - At the density limit with six engines, three edge pixels in 16, the linked pixels need 1.5 point
       records a cycle. The merger takes one point a cycle from the engines' slots, and the EPE unit's point
       queue takes one a cycle, so such a frame falls behind its input by a third.
     - high
     - Open in the frozen RTL, where it is not yet the limit (run r09). In the next revision the merger takes
       two points a cycle and the EPE unit two, with a second lookup and projection lane and a statistics
       pipeline for each macro (plan, Edge-map bank order, and S12 and S15).
     - ``+test=workload`` at the six-engine limit (run r11), ``+test=density`` (``one_parity_gauges`` and
       ``limit_clusters``), run r09

Review of the edge-map bank order
---------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S9
     - The writer completed a frame's last three rows at once, while the grant checks one writer bank a
       cycle. With 100 rows, word 0 of rows 97 to 99 goes to banks 9, 18 and 27 in one cycle, under a step
       granted there. Completed one word a cycle, the walk runs straight into the next frame. After 44 rows
       it takes banks 29, 30, 31, 0, 1 and 2 and then 0 to 3, so a boundary claim on banks 23, 24, 0, 1, 9
       and 10 is refused six cycles in a row, where the interface note states three.
     - high
     - The writer completes a frame one word a cycle in row and word order, then leaves at least two idle
       cycles before the next frame's word 0. The longest run is then three for every frame height, base
       and window shape (run r14).
     - claim-pipeline model with the frame's turn (to be written), ``+test=frames`` (``frame_turn_walk``:
       frames of 44, 100 and 44 rows back to back, traced across word boundaries at each turn and checked
       end to end; the grant assertion of at most three refusals in a row by the writer is left for the
       RTL of the bank order)
   * - S10
     - An isolated strong pixel in every group of two neighbouring rows (columns 16 *g* + 2 in row *s*,
       16 *g* + 10 in row *s* + 1), far below the density limit. Row *s* files 128 seed entries that wait for
       the whole of row *s* + 1, whose 33rd entry finds the 160-entry ring full at word 65, so the writer
       waits for good. A cycle model writes one row in 20,000 cycles.
     - high
     - While the ring is nearly full, group *g* of row *s* goes once row *s* + 1 is written through word
       2 *g* + 2, and windows on the row being written count as written word by word. A full ring then
       always has a head that can go, and the model writes 78 rows (run r14). The frozen RTL's escape into
       the park ring goes. In the trial RTL of run r18 the word count serves the seed release and a step
       along the row of such a seed. Counted for every step down too, it made traces park at each row's end
       and truncate 35 traces of the 256-line grating, so steps down still wait for the whole row.
     - ``+test=claims`` (``paired_speckle`` image), run r14, run r18
   * - S11
     - A vertical grating of 384 lines at columns 3 + floor(5.32 *i*), each its own contour, is within the
       six-engine limit of 6 in 32. Twelve contexts hold twelve traces and the other 372 wait for rows in a
       park ring of 256, so traces are truncated where the interface note promised none.
     - high
     - The rings cannot grow, since the two 256x32 queue macros are the customer's, and the density limit
       does not bound the need. The promise of no truncation is narrowed to frames with at most
       256 + 2 ``N_LINKERS`` crossings in a row (268 with six engines). That bound is argued, not proved,
       and is listed as a weakness. The throughput target is unchanged. Run r18 shows that the bound holds
       only if every context can keep a trace and no ring word is lost to reservations. Row markers (about
       four words) and a reservation of 2 (*e* + 1) words an engine left the 256-line grating 15
       truncations. With traces held in all but one context and parked traces held in the engines' push
       registers, the gratings of 256 and 268 lines link in full in that trial. The workload's frames 5 to 7
       lie beyond the bound (270, 295 and 289 crossings in a row).
     - ``+test=grating`` (``crossing_bound``: gratings of 268 lines, no truncation allowed, and 384 lines,
       truncations counted, with each frame's crossings from the model; fails on the frozen RTL, passes on
       the RTL of run r18)
   * - S12
     - One gauge a tile, and twelve contexts on twelve different even gauges. The four points at the issue
       stage come from four contexts and none has a partner, so the EPE unit takes one point a cycle against
       the 1.5 that the limit needs.
     - high
     - A pairing stage holds one point a context, and a context's two consecutive points of one gauge go as
       one update, so 1.5 points a cycle need about 0.75 updates. The intake still falls to one a cycle when
       most contexts change between gauges of one parity at nearly every point, which is listed.
     - ``+test=density`` (``one_parity_gauges`` frame at the six-engine limit, gauge results checked and its
       figure judged against 8,000; in this run rather than the workload run, so that the workload figure
       stays comparable with runs r11, r15 and r17; fails on the frozen RTL)
   * - S13
     - The interface note promises 8,000 pixels a kilocycle at the density limit, but the plan's scaled
       estimates give 1.62 to 1.67 steps a cycle against the 1.875 needed if every grant of run r09 was a
       step, and X-shaped clusters of five pixels take seven steps, 2.1 a cycle at the limit.
     - high
     - None in the design. The target stays as the customer states it. The plan says plainly that the
       estimates do not show it, and the workload run at the six-engine limit on the new RTL is its
       acceptance test, open in ``signoff/pending`` until it passes. Should it fall short, a write-back
       buffer in each bank port and a request register a context come next, each with its own review.
       The bank order, the two-point intake and the linking changes of run r18 together give 6,471 on the
       workload run and 3,389 on ``limit_clusters``. The contexts are then the limit, granted 1.40 steps a
       cycle in the dense frames with 45% of the requests refused.
     - ``+test=density`` (``limit_clusters``: X-shaped clusters of five pixels and crossed strokes, each frame
       at the six-engine limit, judged against 8,000; in this run rather than the workload run, so that the
       workload figure stays comparable with runs r11, r15 and r17; fails on the frozen RTL)
   * - S14
     - The plan gave only the utilization after routing. At placement the revision brings the floorplan
       check's figure from 58.0% to 59.3% (59.6% with the fixes of S10, S12 and S15), outside 58% within
       one point, and the outline is locked.
     - medium
     - The plan states the placed figure against 58% and the locked outline, budgets the revision's
       synthesis at 855 um2 of added cells (59.0%), and lists the estimate's excess of about 500 um2 as a
       weakness. A miss stands in ``signoff/pending`` with its figure, and no target or outline changes.
     - floorplan check in CI on the new RTL's placed design, early sign-off
   * - S15
     - A list of 256 gauges over 64 tile rows is 128 loader words. Written into both buffers with priority,
       they hold both lookup lanes in 128 of 256 cycles, so the intake falls to one point a cycle while a
       list loads. Two lanes that miss in the tile-row table in one cycle had no stated outcome.
     - medium
     - Loader words wait in a queue of four and are written into each buffer in a cycle without a lookup
       there, and ``s_gauge_tready`` falls while the queue is full. On a double miss lane 0's tile row is
       filled first and both lanes look up again, one fill for one tile row.
     - ``+test=frames`` (``gauge_load_at_limit``: a 256-gauge list over 64 tile rows at a gauge a cycle
       while a frame at the limit is measured, and bars that cross tile rows 1 and 2; a double miss of the
       two lookup lanes is left to the RTL of the two-point intake, since the bench cannot place it)
   * - S16
     - The heading "With a boundary window" carried the figures of two boundary windows (7, 3, 2, 2, 2). With
       one boundary window and one of three banks they are 8, 4, 3, 3, 3.
     - low
     - The table gives both.
     - run r14 (enumeration of word distances)
   * - S17
     - A trace taken up from a seed, branch or park entry needs the base (*w* + 9 (*r* - 1)) mod 32, which is
       not among the choose stage's nine candidates, and the plan did not say where it is formed.
     - low
     - The context forms it in the cycle in which it loads the task's row and column, before the first
       request and outside the link loop.
     - every tracing run of the new RTL (``+test=claims``, ``+test=grating``)

Review of the write-back buffer
-------------------------------

Rows W1 to W7 come from a review of the plan's fourth throughput attempt (plan, Write-back buffer and a request
register a context), from the requirements, the architecture and the changed plan alone, held while its RTL
was being written. The attempt (run r23) was not adopted, so the fixes stand in the plan's text or in this
table for a later attempt, and no bench case was added.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - W1
     - The gains do not follow from r18's figures. With r18's refusal share of 45% the plan's own supply
       formula gives 1.74 to 1.81 steps a cycle against 1.40 measured, so a fifth of a busy context's time
       goes to waits outside the grant. Removing every write-back refusal gives about 7% to 9%, the swap 0,
       and both at the model's gains reach about 7,890 pixels a kilocycle.
     - high
     - Before another change, split a busy context's cycles by cause from a trace and predict each change from
       that split. Run r23 measured 3.4% and 0%, as the finding expects.
     - run r23's probe; the workload run
   * - W2
     - A claim that goes without holding its bank may write back in the writer's cycle on that bank, against
       the plan's statements that no write-back meets the writer's word and the model property that checks it.
     - medium
     - Amend the three statements for a buffered revision. Split the property: a write-back at another address
       enters an empty entry, and none meets the writer's word at its own address.
     - claim pipeline model of run r23 (``runs/r23_models.patch``); bench assertion to be written
   * - W3
     - With the swap, an engine whose offers are refused off top can leave one context's request unoffered on
       top for good (context A refused at cycles 201 to 207, B offered on top at 208 and granted), so the
       writer stalls at the guard behind A's row.
     - medium
     - One age bit an engine: the first request offered on top belongs to the context that has waited longer.
       Report the longest wait of any context in every run.
     - not covered; the swap is in no model, and r23's bench did not report the wait
   * - W4
     - The cell estimate of about 2,000 leaves out the grant's two-cycle claim history and its 32-way select
       in each engine, and the result would exceed the 110,000 cells that sign-off fits at this level.
     - medium
     - Synthesize one bank port and the grant's test before committing. Run r23 gave 6,327 cells, 114,101 in
       all.
     - run r23's synthesis
   * - W5
     - The rule that a claim may go without holding its bank when the entry is empty and no claim in that bank
       was granted in the two cycles before holds only if the grant sees the entry's own valid flip-flop. One
       register between the ports and the grant lets a second address overwrite the entry and a pixel be
       linked twice.
     - high if broken
     - State the rule as two cycles plus every cycle of delay between the valid flip-flop and the grant, and
       model the RTL's registers.
     - claim pipeline model of run r23 (entry never overwritten); bench assertion to be written
   * - W6
     - The model check leaves out the swap and the rule that a top never swaps.
     - medium
     - Add one engine with two contexts and the swap to the pipeline model, with a bound on each context's
       wait.
     - not covered
   * - W7
     - The named bench runs use random content and are not shown to reach the buffer's cases (a fill in the
       cycle of a later claim's access, a hit on the entry, a drain dropped by an access or by the writer, a
       frame end or a reset with a valid entry).
     - low
     - Directed cases with a coverage counter each that fails the run when it stays at zero.
     - to be written

Model check of the re-frozen linking
------------------------------------

Rows L1 and L2 come from the context-hold model and its bench case (verification note, Models), run on the
RTL frozen again from run r18. Run r33 changed the linker, the queues and the task order for them.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A context whose branch entry finds the branch ring full while no hold is allowed, and whose engine's
       push register is still taken by a re-read while the park ring has room, waits without the allowance
       and is marked held. From then on its held bit keeps the hold while the seed ring is not nearly full,
       so all 2 ``N_LINKERS`` contexts can hold for a branch ring that only a context drains. The waiting
       entries and seeds keep the writer off their slots about 28 rows on, and unless the seed ring is
       nearly full by then the block stops. The model deadlocks after 14 steps with one engine and after 20
       with two.
     - high
     - Closed (run r33). A trace that finds its push register taken while the park ring has room stalls
       without a hold, since the register drains without a context, and the held bit comes only from holds
       that the allowance admitted. The park macro is written in every cycle that does not read it, so the
       registers drain in one or two cycles each. The model passes at one engine (538,115 states) and checks
       that at most 2 ``N_LINKERS`` - 1 contexts hold. At two engines that is argued, not checked.
     - ``context_holds`` (``make model``); ``context_holds_register_wait`` (``make model-cases``, the former
       rule, caught by the allowance invariant); ``+test=claims`` (``held_branches`` image)
   * - L2
     - Two bands of solid blobs with bars between them, 15,288 edge pixels in 131,072 and at most 147
       crossings in a row, within the density limit and the crossing bound. With the output ready the park
       ring fills, and 24 traces are truncated with 407 linked pixels unsent. The bound's argument counts
       parked traces only, and branch entries that overflow into the park ring as re-reads, each with a row
       marker, are the likely cause, as in ``blobs`` in run r18.
     - high
     - Closed (run r33). The ring filled while the writer waited for the seed ring's guard, with
       overflowed re-reads and their row markers in three quarters of it, and the woken re-reads were not
       taken while branch entries went first. Woken traces now go before branch entries while the park ring
       is crowded. Seven re-reads filed behind much later rows were then still cut, as on the frozen RTL,
       since the ring wakes its head by the head's own row. A re-read filed 16 or more rows behind the
       marker before it is now marked, and while one waits the head wakes early, as in a crowded ring.
       Nothing bounds in general how long a woken trace waits for a context. Run r41 found that this holds
       only for the claims run's order of images. Played first after a reset, the image still truncates 21
       traces on a full park ring, and the late change truncates 9 in the claims run.
     - ``+test=claims`` (``held_branches`` image: no truncation with the output ready; 52 truncations, which
       are allowed, under output stalls)
