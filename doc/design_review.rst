Design review
=============

The plan was reviewed from the requirements and the plan alone, before any design work, and again later
from the plan. Rows S7 and S8 were found later, by working cases through the design as built. Each row gives the
failing case, its severity, the fix now in the specification or the reason for none, and the bench run or
check that covers it. Bench runs are named by their ``+test`` argument.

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
       truncations are reported. A component that climbs more than 20 rows above its topmost strong pixel
       may still be cut, once, because the seed waits ``LINK_LAG`` rows while the rows above it are replaced.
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
     - None yet. Open. The workload run at c476bb1 was measured (run r09). Its traces crowd into three to
       five rows, 84% of the engines' requests are refused and they are granted 0.66 steps a cycle against
       the 1.25 that eight pixels a cycle need. Even a write-back that took no bank cycle would give 5,545 of
       8,000, and seeds taken from two row bands in turn gave nothing. The fix must let steps in the same
       rows share a cycle, for example by spreading each row over several banks.
     - ``+test=workload`` (``speckle`` case), run r09
   * - S8
     - At the density limit with six engines, three edge pixels in 16, the linked pixels need 1.5 point
       records a cycle. The merger takes one point a cycle from the engines' slots, and the EPE unit's point
       queue takes one a cycle, so such a frame falls behind its input by a third.
     - high
     - None yet. Open. Today the merger takes every point that it is offered in the workload run, and an output
       of unlimited rate raises that run from 4,294 to 4,337 only (run r09). It becomes the limit once S7 is
       fixed, because that run needs one point a cycle at eight pixels a cycle.
     - no run yet at the full limit (the density run is at one edge pixel in eight), run r09
