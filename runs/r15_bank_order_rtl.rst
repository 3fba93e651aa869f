Edge-map bank order in the RTL
==============================

Commit 928f4f3 builds the bank order of the plan (Edge-map bank order) in the RTL. Word *w* of edge row *e*
is stored in bank (*w* + 9 *e*) mod 32 at address 8 (*e* mod 32) + *w* / 32. The merger and the EPE unit
still take one point a cycle, and the queues keep their sizes.

What was built
--------------

* The writer puts each word into its own bank (``wr_bank`` per word, ``wr_address``, ``wr_row_start``). The
  no-edge rows that complete a frame go one word a cycle like any row, and the writer idles for two cycles
  after a frame's last word before the next frame's word 0.
* The edge map registers the writer's word three times. The grant refuses a request for the writer's bank
  in its access cycle, and a claim whose centre bank the writer takes in the write-back cycle.
* Frame tags are kept per row slot (32 flip-flops), turned by the macro write of a row's word 0 and sampled
  by each bank port for the slot it reads. ``slot_present`` takes the place of ``bank_present``.
* The grant forms each request's banks as a mask from its base and far side and compares masks. Refusals
  come from the writer, the write-back banks of the cycle before and the banks granted ahead. A refused top
  keeps out only the claims whose centre bank lies in its window.
* A boundary step reads its six banks in one access. The second request and the merge of a second word are
  gone. ``hsce_choose`` is unchanged and keeps its far-word rule, and ``make eco-tree`` applies the late
  change's patch to the new RTL.
* Each bank port takes the owner's upper slot, place in the window and word high bits through the request
  crossbar (19 bits a bank) and forms the macro address in the access stage.
* Each context keeps its window base. A task brings its base from the linking unit, where the task is
  chosen, and the choose stage picks the next base from nine candidates. The data stage selects the returned
  words by registered banks, with a one-bit select for each far column.
* The dispatcher reads a group's low and high word in two grants, at banks computed from row and word.
* The overwrite guard and the protect masks are unchanged in function and are named by row slot.

Bench
-----

``signoff run signoff/hsce.toml --only lock,design,bench --out build/signoff/b -j 3`` at 928f4f3: lock 2 of 2,
design 14 of 14, bench 15 of 16. Every run but workload passes, and the grating, vertical-edge and density
figures stay at 8,000. The workload run fails with the same kind of lines as on the frozen RTL (run r11):

.. code-block:: text

   BENCH FAIL [workload] at 88408.886 ns: frame 5 (case workload frame 5): 189 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 88408.886 ns: frame 5 (case workload frame 5): 3805 linked pixels outside the climbing components were not sent, first at (1476, 4)
   BENCH FAIL [workload] at 124672.532 ns: frame 6 (case workload frame 6): 283 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 124672.532 ns: frame 6 (case workload frame 6): 6347 linked pixels outside the climbing components were not sent, first at (1642, 4)
   BENCH FAIL [workload] at 184720.163 ns: frame 7 (case workload frame 7): 601 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 184720.163 ns: frame 7 (case workload frame 7): 12398 linked pixels outside the climbing components were not sent, first at (1834, 6)
   FIGURE pixels_per_kcycle 5122
   FIGURE cycles 212783
   BENCH FAIL 6 failures in +test=workload

Every point sent is a linked pixel, and the record, gauge and frame-end checks pass. Frames 0 to 3 report
their one allowed truncation each, and frame 4 and ``speckle`` link in full.

We also measured the content of r09 and r10 (the first five ``workload`` frames and ``speckle``) from a
scratch copy of the case outside the tree, taken from the commit before 62d0db1. The same bench passes
there, with the four allowed truncations.

.. list-table::
   :header-rows: 1

   * - Content
     - Frozen RTL
     - 928f4f3
   * - r10 (five frames and ``speckle``), pixels a kilocycle
     - 4,294 (r09)
     - 6,169
   * - r11 (eight frames and ``speckle``), pixels a kilocycle
     - 2,663 (r11)
     - 5,122
   * - r11, truncations
     - 1,126 (1,057 park ring full, 69 climbs)
     - 1,077 (996 park ring full, 81 climbs)
   * - r11, linked pixels not sent in frames 5 to 7
     - 19,370
     - 22,550

Counts
------

We counted with a probe bound into the bench outside the tree, built by the simulator from the same sources
and plusargs, over the cycles in which the bench measures. On the frozen RTL it gives r09's counts exactly.

.. list-table::
   :header-rows: 1

   * - Count
     - frozen, r10 content
     - 928f4f3, r10 content
     - 928f4f3, r11 content
   * - measured cycles
     - 112,470
     - 78,697
     - 212,783
   * - ``s_pix_tready`` low with ``s_pix_tvalid`` high
     - 46%
     - 23%
     - 36%
   * - engine requests, refused
     - 459,887, 84%
     - 88,075, 34%
     - 302,481, 34%
   * - refused for the writer's access bank, of all requests
     - 0
     - 11.2%
     - 9.0%
   * - refused for the writer's bank in a claim's write-back cycle
     - 0
     - 1.5%
     - 1.2%
   * - refused for a write-back bank
     - 34%
     - 11.0%
     - 12.1%
   * - refused for a bank granted ahead
     - 50%
     - 10.5%
     - 11.7%
   * - refused by a refused top
     - not counted
     - 0.2%
     - 0.2%
   * - grants a cycle (a boundary step counts once)
     - 0.66
     - 0.73
     - 0.94
   * - cycles with none, one, two, three or more grants
     - 41%, 51%, 7%, 0.1%
     - 47%, 35%, 16%, 2.3%
     - 33%, 43%, 20%, 3.1%
   * - boundary steps, of the grants
     - two requests each
     - 28%
     - 28%
   * - contexts busy, of twelve
     - 8.6
     - 6.8
     - 8.2
   * - points taken by the merger a cycle
     - 0.53
     - 0.76
     - 0.84
   * - engine-cycles with the point port held
     - 7,479
     - 135,511
     - 357,267
   * - seed ring, mean of 160, and cycles full
     - 134.8, 43%
     - 123.0, 21%
     - 142.5, 40%
   * - park ring, mean of 256, cycles three-quarters taken, most
     - 140.3, 30%, 226
     - 129.4, 39%, 225
     - 188.3, 73%, 255
   * - writer waits for the seed register, on the overwrite guard
     - 43,142, 8,097
     - 13,604, 4,019
     - 71,710, 4,217

The bank order does what the plan wanted of it. Refusals fall from 84% to 34% of the requests, about a
third each for the writer, the write-back banks and the banks granted ahead, and two or more steps share a
cycle in 18% to 24% of the cycles where r09 had 7%. The refused top keeps out a claim in 0.2% of the
requests.

Where the rate goes
-------------------

The probe also split the run by frame. The last two columns are the r10 content.

.. list-table::
   :header-rows: 1

   * - Frame
     - frozen
     - 928f4f3
     - 928f4f3, output unlimited
   * - ``workload`` 0 to 4
     - 3,360 to 5,049
     - 6,071 to 6,889
     - 7,092 to 7,887
   * - ``workload`` 5, 6, 7 (r11 content only)
     - not split
     - 4,566, 4,519, 4,458
     - not split
   * - ``speckle``
     - 4,396
     - 4,994 (5,251 after the dense frames)
     - 5,014
   * - whole run, r10 content
     - 4,294
     - 6,169
     - 6,991
   * - whole run, r11 content
     - 2,663
     - 5,122
     - 5,845

"Output unlimited" is a scratch change outside the tree that ties the engines' point ready high, so points
are dropped and the record checks fail while the figure still prints, as in r09.

* The merger is now the first limit (review S8). It takes 0.85 to 0.89 points a cycle in the dense frames,
  leaves a waiting point in only 20 cycles of the run, and holds the engines at their point ports in 357,267 engine-cycles. At
  eight pixels a cycle the r11 content needs 1.48 points a cycle. With the output unlimited the run gives
  5,845, and the r10 content 6,991.
* The park ring still overflows (review F3). It accounts for 996 of the 1,077 truncations, and for 1,046
  with the output unlimited, so the merger alone will not remove the failures. The ring is three-quarters
  taken in 73% of the cycles and reaches 255 of its 256 entries.
* ``speckle`` is held by the seed dispatcher at about 5,000 with or without the output. In that frame the
  dispatcher takes 1,695 groups in 12,480 cycles, spends 7,222 of them reading and 1,696 sorting, and about
  5.3 cycles a group. The writer waits for the seed register in 4,286 cycles, while the contexts leave an
  offer untaken in only 565. The dispatcher reads a group's two words in two grants and sorts them before it
  takes the next group. The frozen RTL spent about as long a group there (7,828 cycles reading for 1,685
  groups).
* With the output unlimited the engines are granted 1.07 steps a cycle on the r11 content, with 7.3 contexts
  busy, against the 1.5 the limit needs. We did not take this further.

Synthesis
---------

``make synth`` (eight threads, nothing else synthesizing) on 928f4f3 and, for comparison, on a scratch copy
of the commit before it with the same script and tools:

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen RTL
     - 928f4f3
   * - cells, without the macros
     - 93,414 (93,368 in r10)
     - 100,444
   * - registers
     - 18,271
     - 18,700
   * - area with the macros (um2)
     - 48,996.1
     - 49,873.8
   * - estimate of the layout, slack at 909 ps
     - +2.9 ps
     - +7.0 ps
   * - worst slack, ideal clocks and fan-out wires, before repair
     - -248.6 ps
     - -235.0 ps

The new RTL has 7,076 cells more than the frozen figure of 93,368, against the plan's 5,400 for the edge map,
the grant and the engines. The standard-cell area grows by about 880 um2. The latest path of the estimate is
now an engine's choose state into the truncation count. On the frozen RTL it was an engine's request base
through the grant into a bank port's claim register, which in the new RTL is no longer the latest.

Not run
-------

* No layout, so no routed timing, utilization or hold figures, and ``gatesim``, ``power``, ``ir``,
  ``coverage`` and ``mutants`` did not run. The cell and slack figures above are synthesis estimates.
* The claim models were not moved to the new order, so the wait bound of three writer cycles, the tag per
  slot and the top rule on claims are checked by the bench runs alone.
* The bench has no run of a frame whose traced gauges have one parity, nor a case aimed at boundary steps at
  words 31 and 32. The ``boundary`` run passes.
* The late change's configuration (``signoff/hsce-eco.toml``) on the new RTL: lock and design pass, and all
  twelve bench runs stop at start-up on the ident check (``ident low byte f6 is not e0 plus 1 to 6
  linkers``). The patch sets 0x5CF0 + ``N_LINKERS`` since ec6fd1d and the bench still expects 0x5CE0, so this
  does not come from the bank order.
* The probe, the scratch cases and the scratch change are not in the tree.

The RTL change of this run is kept as ``runs/r15_bank_order_rtl.patch`` (written by ``git diff`` of the RTL
between the frozen tree and the trial, for ``patch -p1``). It is not in the frozen tree, which stays at the
aa0d82e freeze until the next revision is laid out.
