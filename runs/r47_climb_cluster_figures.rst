Climbing bound and dense-cluster figure
=======================================

The interface note promised that a component that climbs 20 rows or fewer links in full. That cannot hold at
eight pixels a cycle with 32 row slots, so the note now states the bound that the RTL holds by construction: a
pixel *k* rows above the row *s* of the seed that it is traced from is claimed intact when the claim comes
within 256 (21 - *k*) cycles of the seed's release. The conditions of the promise also named dense clusters
without a figure. We ran single frames after reset to check the restated bound and to choose that figure.

Method
------

``runs/r47_scratch_cases.py`` writes the cases under a scratch folder. Each is one frame of 80 rows with an
empty gauge list. The bench executable that ``signoff run signoff/hsce.toml --only lock,design,bench`` built
for run r45's sign-off (the RTL of 79f78bc) played each with ``+test=debug +case=NAME`` from that folder, output
always ready and no input gaps. The one-engine figures come from the same bench built on a scratch copy of the
RTL with ``N_LINKERS`` set to 1. The scratch cases and builds are not kept.

Climbing bars
-------------

The ``climb_limit`` bars alone: ten bars 7 pixels wide, strong in rows 50 to 62 and weak above, climbing 15 to
24 rows, 0.83% edge pixels, 20 crossings in a row at most. Their seeds are all in row 50. The time of a bar's
first point record is counted from the first record of the frame.

.. list-table::
   :header-rows: 1

   * - Bar (climb)
     - Six engines: first record, pixels sent of linked
     - One engine: first record, pixels sent of linked
   * - 0 (15)
     - 0, 112 of 112
     - 0, 112 of 112
   * - 1 (16)
     - 9, 116 of 116
     - 317, 116 of 116
   * - 2 (17)
     - 20, 120 of 120
     - 687, 117 of 120
   * - 3 (18)
     - 37, 124 of 124
     - 1,062, 114 of 124
   * - 4 (19)
     - 351, 125 of 128
     - 1,263, 112 of 128
   * - 5 (20)
     - 358, 122 of 132
     - 1,680, 109 of 132
   * - 6 to 9 (21 to 24)
     - 393 to 840, 490 of 568
     - 2,101 to 3,677, 401 of 568

With six engines the traces of bars 0 to 3 start at once. Their branch entries then take a quarter of the branch
ring, and no seed that needs a trace starts until they drain, so bars 4 and 5 start some 350 cycles later. A
climb of 19 rows then has about 160 of its 512 cycles left and one of 20 rows none, and both bars are cut at
their tops (3 and 10 pixels). With one engine the two contexts take the bars in turn, and from bar 2 on the
wait alone uses most of the time that the climb allows. The restated bound leaves these bars out through the
wait for a context (*W*), and the bars that start within 40 cycles link in full.

Dense clusters
--------------

Tied patches (``t_low`` = ``t_high`` = 30, planes rising 10 a column and 8 a row, and -9 a column and 7 a row),
two a frame, as squares and as strips, judged by the most edge pixels in any 16 x 16 block:

.. list-table::
   :header-rows: 1

   * - Case
     - Densest block
     - Six engines
     - One engine
   * - squares of 8 to 32
     - 41 to 256
     - pass
     - pass
   * - squares of 36 to 52
     - 256
     - pass
     - 55, 50, 233 and 230 truncations
   * - squares of 56 and 64
     - 256
     - 236 and 356 truncations
     - 349 and 678 truncations
   * - strips of 8 and 9 rows, 512 and 2,000 columns
     - 76 to 91
     - pass
     - pass
   * - strips of 10 rows
     - 107 and 108
     - 3 and 5 truncations
     - pass
   * - strips of 12 rows
     - 142 and 143
     - 243 and 23 truncations
     - pass
   * - strips of 16 rows, 256 and 512 columns
     - 210
     - 299 and 972 truncations
     - 17 and 129 truncations

Long strips truncate from 107 edge pixels in a block with six engines, and every frame here with 91 or fewer
links in full with either engine count. The note's figure is 80, which keeps the bars (65 in their densest
block) and the workload's passing frames (65 to 74) inside the promise. The density run's ``limit_clusters``
frames hold 56 and 66 and stay a listed miss.

Not checked
-----------

The figure rests on these shapes alone; no search over other dense shapes was made. Nothing here ran on the
RTL of the frame-end mend, which changes only what happens at a frame's end.
