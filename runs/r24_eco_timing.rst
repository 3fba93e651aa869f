Late change: legalization in the repair's steps, the price of speed and repair on extracted wires
===============================================================================================

Run r21 left the late change at -67.6 ps of setup by the flow's final report (-56.2 ps in sign-off run r22),
with 17,342 cells added or moved. Its record named a variant that came out better and was not committed: the
cells of the change legalized alone between the repair's steps, with every other cell locked. This run lays
that variant out again from the base of run r20, reads its worst paths, and tries three further fixes. Every
layout was made with ``make eco-layout THREADS=8`` in a build folder of its own.

Worst paths
-----------

The report of failing paths on layout A (below), slow corner, with its split of each path's time:

.. list-table::
   :header-rows: 1

   * - End register
     - Slack
     - Logic
     - Wire
     - Best wire
     - Gates
     - Length (um)
     - Distance (um)
   * - ``u_link_g[5].u_linker.request_word_q``
     - -53.7
     - 736.1
     - 93.9
     - 4.5
     - 31
     - 114.3
     - 13.8
   * - ``truncations_q``
     - -53.2
     - 689.7
     - 99.3
     - 13.9
     - 33
     - 110.8
     - 42.3
   * - ``u_link_g[0].u_linker.request_word_q``
     - -48.7
     - 751.0
     - 100.1
     - 2.9
     - 34
     - 96.4
     - 8.7
   * - ``u_link_g[0].u_linker.request_run_q``
     - -41.4
     - 722.7
     - 98.3
     - 4.1
     - 32
     - 96.9
     - 12.8

Every failing path starts at an engine's context state and runs through about thirty gates of the link
loop, most of them the change's new logic. The gates alone fit the period. Their wires take about 95 ps where
the best wires would take under 15, because the new cells found free sites up to a hundred microns along a
path whose ends lie ten apart. The placement of the new logic among the base's cells is the limit, as r21
found.

Variants
--------

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against r21's committed stage
     - Global-route estimate after repair
     - Final report, slow corner
     - Cells added or moved
   * - r21
     - none
     - -78.6
     - -67.6 ps, total -33,992 ps
     - 17,342
   * - A (committed)
     - only the change's cells legalized between the repair's steps
     - -64.6
     - -53.7 ps, total -7,300 ps
     - 15,603
   * - C
     - A, with speed priced at 20% of area a percent of period in the steps
     - stopped at -103.9 at 925 ps
     - not laid out
     - -
   * - D
     - A, with that price in the repair at global route, then rounds of repair on extracted wires
     - -61.5
     - -60.2 ps, total -6,644 ps
     - 21,032

Layout A repeats r21's second variant exactly (-21.4 ps at the last step on placement estimates). The repair
had stopped in several steps with room left on the die, its gains judged too small for their area, so C and D
priced speed higher. In the steps the higher price made the repair take other cells early, and the steps
ended worse, so C was stopped at 925 ps. In the rounds at global route it gained 3 ps. D's rounds on extracted wires found -58.1 ps after
routing, reached -53.2 ps in a first round and took it back for the loss in total slack, and then closed only
the ends within reach. D came out 6.5 ps worse than A, with 5,429 more cells, and was not taken.

Trials from layout A's repaired database (``eco_4_repair.odb``), judged on global-route estimates:

.. list-table::
   :header-rows: 1

   * - Trial
     - Before
     - After
   * - two repair rounds at global route, speed priced at 20
     - -64.2 ps, total -15,897 ps
     - -49.5 ps, total -8,862 ps
   * - the same, priced at 40
     - -64.2 ps
     - -54.1 ps
   * - the linker modules' 37,128 cells annealed for timing with all others locked, then the round at 20
     - -64.2 ps
     - -60.2 ps after the annealing, -45.2 ps after the round

A first round of repair on the extracted wires of r21's routed layout, with the flow's hold margin of 15 ps,
added 5,943 hold buffers at ends that already met hold (13.1 ps at the fast corner), and took setup from -67.6
to about -61 ps. With a hold margin of 0 it added none.

None of these comes near closing, and the last one moves about 37,000 cells, which the limit of 150 was meant
to prevent. The committed stage is layout A. Setup stays a listed miss (``hsce-eco:slack``), and so does the
count (``eco_count``).

Layout A, checked on the same build:

.. code-block:: text

   logic  added 10081  removed 6580  moved 5522  resized 13759
   scan chains, flops before and after: ... 8: 1129 1149, ... 10: 1128 1132, ...
   scan flops in chains: 18263 before, 18287 after
   FAIL eco_count: 15603 standard cells added or moved, limit 150
   slow  setup worst     -53.7 ps  total     -7300.0 ps
   slow  hold  worst      24.5 ps  total         0.0 ps
   fast  hold  worst      12.4 ps  total         0.0 ps

The stage takes 23 minutes at eight threads, as before.

Not run here: sign-off of layout A, which the release run makes from a clean checkout; a placement of the new
logic in a region kept free for it on the base, which would need a re-frozen base.
