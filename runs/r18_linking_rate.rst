Bank order, two-point intake and linking fixes together
=======================================================

This trial puts the bank order of run r15 and the two-point merger and EPE intake of run r17 into one RTL
(commit 1d4e3cd) and then changes the linking side six times, each change chosen from the stall counts of a
probe. The last RTL is commit 4a9f984, with the bench of 23583b9 merged in (5681a30). It was not laid out.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - 1d4e3cd
     - both patches, which apply without conflict
   * - 011050d
     - a trace that finds no park room waits in its context, and park room is shared only among engines with
       a context in the choose stage
   * - 94058d3
     - the seed release of review S10 by words of the row below, and the dispatcher's escape into the park
       ring removed
   * - 837346a
     - a seed that needs a trace no longer waits for branch entries on their way through the queue macro
   * - 1682c77
     - a parked trace waits in its engine's push register for ring room instead of reserving room at the
       choose stage
   * - 3ff56b5
     - a branch entry that finds the branch ring full waits in its context before it overflows into the park
       ring
   * - 4a9f984
     - the dispatcher reads a seed group's two words in one access

Figures
-------

The workload run at each step, from the simulator build of the bench with ``+test=workload``, on the content
of run r11 and on that of run r10 (``+workload_frames=5``). The first row is the frozen RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - r11 content, pixels a kilocycle
     - truncations in frames 5, 6, 7
     - r10 content
   * - frozen (34abe5a)
     - 2,663
     - 269, 310, 543
     - 4,294
   * - 1d4e3cd, both patches
     - 5,835
     - 220, 304, 601
     - 6,984
   * - 011050d, holds for park room
     - 5,832
     - 238, 346, 531
     - 6,984
   * - 94058d3, seed release by words
     - 5,814
     - 221, 347, 539
     - 7,039
   * - 837346a, seeds past passing branch entries
     - 6,513
     - 170, 306, 530
     - 7,119
   * - 1682c77, parked traces held in the push register
     - 6,380
     - 159, 264, 495
     - 7,122
   * - 3ff56b5, branch entries held before they overflow
     - 6,380
     - 159, 264, 495
     - 7,122
   * - 4a9f984, both words of a seed group in one access
     - 6,471
     - 174, 278, 447
     - 7,206

Frames 0 to 3 report their one allowed truncation each at every step, and the r10 content passes at every
step. On the r11 content the run fails on frames 5 to 7 throughout.

Bench
-----

``signoff run signoff/hsce.toml --only lock,design,bench --out build/signoff/b0 -j 3`` at 1d4e3cd, with the bench
of that branch: design 14 of 14, bench 14 of 16. Besides the workload run, the grating run fails on a grating
that the frozen RTL links in full:

.. code-block:: text

   BENCH FAIL [vertical_grating] at 10989.356 ns: frame 0 (case vertical_grating frame 0): 15 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [vertical_grating] at 10989.356 ns: frame 0 (case vertical_grating frame 0): 154 linked pixels outside the climbing components were not sent, first at (139, 17)
   FIGURE pixels_per_kcycle 5835

The same command at 4a9f984 (``build/signoff/m5``), with the bench of 23583b9 merged in: lock 2 of 2, design 14
of 14, bench 14 of 17. The grating run passes, including ``crossing_bound``, and sign-off fails the pending item
of that run because nothing fails under it any more. The row describes the frozen RTL, which this trial does not
replace, so it stays. The workload and density runs fail:

.. code-block:: text

   BENCH FAIL [workload] at 72186.872 ns: frame 5 (case workload frame 5): 174 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 72186.872 ns: frame 5 (case workload frame 5): 2961 linked pixels outside the climbing components were not sent, first at (84, 5)
   BENCH FAIL [workload] at 99495.050 ns: frame 6 (case workload frame 6): 278 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 99495.050 ns: frame 6 (case workload frame 6): 5254 linked pixels outside the climbing components were not sent, first at (1642, 4)
   BENCH FAIL [workload] at 145482.269 ns: frame 7 (case workload frame 7): 447 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 145482.269 ns: frame 7 (case workload frame 7): 11154 linked pixels outside the climbing components were not sent, first at (1862, 6)
   FIGURE pixels_per_kcycle 6471
   BENCH FAIL [one_parity_gauges] at 35239.658 ns: one_parity_pixels_per_kcycle is 7137 pixels a kilocycle with 23373 edge pixels in 131072, within the limit of 6 linkers
   BENCH FAIL [limit_clusters] at 76516.439 ns: frame 2 (case limit_clusters frame 0): 506 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [limit_clusters] at 76516.439 ns: frame 2 (case limit_clusters frame 0): 693 linked pixels outside the climbing components were not sent, first at (11, 5)
   BENCH FAIL [limit_clusters] at 108092.372 ns: frame 3 (case limit_clusters frame 1): 2106 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [limit_clusters] at 108092.372 ns: frame 3 (case limit_clusters frame 1): 25 linked pixels outside the climbing components were not sent, first at (1198, 19)
   BENCH FAIL [limit_clusters] at 108093.281 ns: clusters_pixels_per_kcycle is 3389 pixels a kilocycle with 46569 edge pixels in 262144, within the limit of 6 linkers

At 1682c77 and 3ff56b5 the same runs fail, with the counts of the figures above and 7,080 and 3,323 (3,310 at
3ff56b5) on the density run.

The review's cases on that bench, where the frozen figures are those of ``signoff/pending``:

.. list-table::
   :header-rows: 1

   * - Case
     - frozen
     - 1d4e3cd
     - 4a9f984
   * - ``vertical_grating``, 256 lines
     - links in full
     - 15 truncations, 154 pixels unsent
     - links in full
   * - ``crossing_bound``, 268 lines
     - 100 truncations, 493 unsent
     - 27 truncations, 468 unsent
     - links in full
   * - ``one_parity_gauges``, pixels a kilocycle
     - 3,090
     - 5,664
     - 7,137
   * - ``limit_clusters``, truncations
     - 528 and 1,294
     - 530 and 1,656
     - 506 and 2,106
   * - ``limit_clusters``, pixels unsent, pixels a kilocycle
     - 2,328, 1,770
     - 2,468, 2,658
     - 718, 3,389

``make check-reset-x`` on the RTL of 4a9f984 passes with 896 samples, none unknown.

Crossings of the workload frames
--------------------------------

``make crossings`` gives the most crossings in a row of each frame from the reference model: 270, 295 and 289 in
frames 5, 6 and 7, against the bound of 268 for six linkers. A count of every row with the same model, in a
script outside the tree, shows how far they lie beyond it:

.. list-table::
   :header-rows: 1

   * - Frame
     - Rows
     - Median crossings a row
     - Rows above 256
     - Rows above 268
   * - 5
     - 64
     - 249
     - 16
     - 1
   * - 6
     - 88
     - 261
     - 58
     - 32
   * - 7
     - 144
     - 271
     - 95
     - 78

All three frames lie beyond the crossing bound, frame 5 by a single row. The interface note lets such frames
truncate, and the workload run keeps its rule of no truncation, which this trial does not change. Frames 0 to 4
reach at most 197.

Why the ring filled within the bound
------------------------------------

The vertical grating of 256 lines lies within the bound, and the frozen RTL links it in full, but the faster
merger of 1d4e3cd left it 15 truncations. A trace of the grating follows its line to the writer's row and
parks, and a crowded ring wakes it two rows later. The contexts are therefore idle most of the time (2.5 engines
busy on average), and the ring must hold nearly every line at once. The ring counts words, and each row among
its entries takes a marker word, about four at a time here. Each engine also needed 2 (*e* + 1) words free
before it could park, because it reserved room at its choose stage against the engines ahead of it. Around the
truncations the ring held 239 and 240 words with 12 and 13 free, so engine 5 and the dispatcher, which needed
12 and 14, found it full.

The bound of 256 + 2 ``N_LINKERS`` counts one trace a context, so traces must be able to wait in the contexts
and the push registers. Two commits do that:

* 011050d lets a trace that finds no park room stay in its context until its row is written. At most
  2 ``N_LINKERS`` - 1 contexts may do so at once, so one context can always take the seeds and woken traces that
  the writer and the ring wait for. The holds are given up while the seed ring is nearly full, because seeds
  then need the contexts. Room is shared only among engines with a context in the choose stage. With this the
  grating of 256 lines links in full. A limit of two to six holds left 5 to 7 truncations, and holds without
  the seed-ring rule cost the workload a quarter of its rate (4,212).
* 1682c77 drops the reservation. A parked trace waits in its engine's push register until the ring has two
  words for it and a marker, and only a trace that finds that register held by a full ring, with no hold
  allowed, is truncated. The six push registers then hold traces beyond the ring's words, and the grating of
  268 lines links in full. The workload loses 2% (6,513 to 6,380), with 88 fewer truncations in frames 5 to 7.

Seed release by words
---------------------

94058d3 builds the release of the plan (review S10). The writer counts the words written of the row that it is
writing (``written_words``), and while the seed ring is nearly full, group *g* of row *s* goes once row *s* + 1
is written through word 2 *g* + 2. The dispatcher's deferral into the park ring and the wake of deferred groups
are removed, so the park ring holds parked traces only. A step along the row of such a seed waits for the words
of the row below its next window, and parks as a re-read when they are missing. That check never fired in the
workload run. Applying the word count to every step down, as the plan also allows, made traces park at every
row end: the grating of 256 lines then truncated 35 traces and frames 1 and 2 failed, so only the step along
the row has it. The release changes the workload little (5,832 to 5,814), because its seed ring fills for
want of contexts, not by the paired-row pattern of S10. The claims run of 23583b9, which holds the paired rows and
the seed-ring stall, passes.

Seeds behind passing branch entries
-----------------------------------

The probe at 94058d3 showed 3.5 to 4.1 idle contexts of twelve in frames 5 to 7 while seeds waited and the
writer waited for the seed register. An offer stood untaken in 33,201 cycles of frame 7, and in only 4,138 of
them was no engine free. A seed that needs a trace waited while any branch entry was in the ring or on its way
through the queue macro, which takes several cycles from the push to the head. 837346a lets it go whenever no
branch entry is at the head and less than a quarter of the branch ring is taken. Branch entries keep their
priority. With the half-taken mark of the branch-first rule in place of the quarter, the ``blobs`` image of the
claims run truncated 17 traces on a full branch ring (6,670 on the workload). Marks of 60 and 72 free entries
pass it where 66 fails, so the margin is small. The workload rises to 6,513.

Branch overflow and the dispatcher's read
-----------------------------------------

The dispatcher read a group's low and high word in two grants, and in ``speckle`` a ready seed head waited 7,145
cycles for its reads (4.3 cycles a group). The six banks of both words differ, as those of a boundary step do,
so 4a9f984 reads them in one access, with the high word's banks placed as far words, and selects the returned
words by registered banks. Each bank's edge bits are formed once before the selects, which keeps the second set
of selects to eight bits a row. ``speckle`` then takes 11,388 cycles where it took 12,215, and the workload gives
6,471.

Built on 837346a or 1682c77 alone, the same read made the ``blobs`` image of the claims run truncate 54 and 21
traces. Its branch ring filled, 178 entries overflowed into the park ring as re-reads and took 167 row markers
with them, and the park ring filled in turn. 3ff56b5 lets a trace whose branch entry finds the branch ring full
wait in its context, under the limits of a wait for park room, before the entry overflows. With both changes
``blobs`` overflows 87 entries, the park ring reaches 110 words, and the image links in full. The workload
figure does not change with 3ff56b5 alone.

Counts
------

We counted with a probe bound into the bench outside the tree, built by the simulator from the same sources and
plusargs, over the cycles in which the bench measures, on the r11 content.

.. list-table::
   :header-rows: 1

   * - Count
     - 1d4e3cd
     - 4a9f984
   * - measured cycles (frames 5 to 7)
     - 186,958 (118,045)
     - 168,690 (101,796)
   * - grants a cycle, all frames and frames 5 to 7
     - 1.07, 1.21
     - 1.19, 1.40
   * - requests refused
     - 40.4%
     - 43.8%
   * - points taken by the merger a cycle, all and frames 5 to 7
     - 0.95, 1.01
     - 1.07, 1.19
   * - contexts idle of twelve, frames 5 to 7
     - 3.74
     - 2.37
   * - contexts in flight, choose, request wait and flush, frames 5 to 7
     - 4.41, 2.09, 0.88, 0.88
     - 5.33, 2.17, 1.08, 1.04
   * - seed ring full, cycles
     - 56,483
     - 30,665
   * - writer waits for the seed register, cycles
     - 52,725
     - 32,428
   * - park ring mean, of 256 words
     - 184.9
     - 190.6
   * - seed offer untaken, cycles, and of them with no engine free
     - 74,850, 9,901
     - 48,323, 13,520
   * - ready seed head held by the dispatcher reading, by offers waiting
     - 52,914, 78,910
     - 43,440, 53,058
   * - parks (traces, re-reads), wakes of a crowded ring
     - 48,638, 14,408, 61,517
     - 41,257, 12,765, 52,492
   * - truncations: park ring full, climbs
     - 1,043, 86
     - 810, 93
   * - ``speckle`` cycles, groups read, cycles reading
     - 12,445, 1,664, 7,145
     - 11,388, 1,664, 5,608

Changes tried and not kept
--------------------------

Each was built and run in the worktree and then taken out.

* The next seed group read while the offer before it waits for a context: 6,551, and ``blobs`` failed.
* A seed given to a second engine in the cycle in which a woken trace or branch entry takes the first: 6,531,
  since the seed then seldom finds a second engine with an idle context.
* At 837346a (6,513), a crowded park ring at seven eighths or at five eighths taken, or its wake four rows on:
  6,381, 6,482 and 6,047.

Synthesis
---------

``make synth THREADS=4`` on 1682c77 and 4a9f984, and with the same script on scratch copies of the frozen RTL and
of 1d4e3cd:

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen (34abe5a)
     - 1d4e3cd
     - 1682c77
     - 4a9f984
   * - cells, without the macros
     - 93,414 (93,368 in r10)
     - 106,577
     - 105,546
     - 107,774
   * - registers
     - 18,271
     - 20,246
     - 20,270
     - 20,265
   * - area with the macros (um2)
     - 48,996.1
     - 50,822.2
     - 50,759.9
     - 51,009.6
   * - estimate of the layout, slack at 909 ps
     - +3 ps
     - +1 ps
     - +7 ps
     - 0 ps
   * - worst slack, ideal clocks and fan-out wires, before repair
     - -248.6 ps
     - -325.4 ps
     - -225.2 ps
     - -250.9 ps

The RTL has 14,406 cells and 2,014 um2 more than the frozen figure of 93,368, against r15's 100,444 cells alone.
The dispatcher's read in one access takes 2,228 of them, and 4,087 before each bank's edge bits were formed once.
The estimate meets 909 ps with nothing to spare. Its latest path runs from an engine's context state into its
request register, where at 1682c77 it ran from the choose state into a context's column register and at 1d4e3cd
from the seed ring's output stage into its frame count. The floorplan check's figure would rise from 58.0% to
about 60.4%, outside its band of 58% within one point.

Next limit
----------

The dense frames are held by the contexts. In frames 5 to 7 the grant gives 1.40 steps a cycle with 45% of the
requests refused, 2.4 contexts are idle, and a ready seed head waits 47,152 cycles behind offers that no context
takes, so the writer waits for the seed register in 27,971 cycles. Traces park and wake every two rows on a
crowded ring, 38,083 wakes there, each another task and window read. The next steps are those of the plan, a
request register for each context and a write-back buffer in each bank port, each with its review and model
check. ``speckle`` is held by the dispatcher (3.4 cycles a group) and then by one seed a cycle (8,847 seeds in
8,192 beats). On the r10 content (7,206) the frames lose about 540 cycles each at the frame's turn, where the
writer waits on the overwrite guard for the old frame's last seeds (seed protection in 92% of those waits).
``blobs`` shows that the branch ring's overflow into the park ring costs about a word of marker for each
entry, so a faster start of traces soon fills both rings, and its margin is small.

Not run
-------

* No layout, so no placed or routed timing, floorplan check, gatesim, equivalence, power or drop. The cell and
  slack figures are synthesis estimates.
* ``coverage`` and ``mutants``, which need every bench run passing.
* The claim models (``make model``) on the holds, the push-register wait, the release by words and the
  dispatcher's read in one access. That one context free of holds keeps the linking live is argued, not
  checked.
* The late change's configuration (``signoff/hsce-eco.toml``) on this RTL.
* At 94058d3 the resets run failed once: a ring reset fell between a configuration request and its
  acknowledge, and the copy took the reset tolerance of 16, as the interface note states, where the bench's
  ring resets under core traffic expected the 3 it had written. The bench allows both values only in the
  transfer run. The run passes at 837346a and later, whose timing differs.
* The probe, the scratch cases, the crossing count by row and the changes not kept are not in the tree.

The RTL change of this run is kept as ``runs/r18_linking_rate.patch`` (written by ``git diff`` of the RTL between
the frozen tree and the trial, for ``patch -p1``). It is not in the frozen tree.
