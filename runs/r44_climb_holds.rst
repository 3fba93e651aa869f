Climbing bound by anchored holds (not adopted)
==============================================

The interface note promises that a component that climbs 20 rows or fewer links in full, within the density
limit and the crossing bound with the output ready. Two bench cases of the boundary run show otherwise: in
``climb_limit`` frame 2 the bars that climb 19 and 20 rows are cut at row 31, and in ``short_frame_arms``
arms that climb 5 rows from a frame's last rows are cut once the next frame's first rows replace the rows
above them. Every guard that holds the writer covers a window and the three rows above it: a running context,
a waiting seed entry, a waiting branch entry and the dispatcher's group. The rows that a climb needs are
therefore replaced while a seed waits for a context, while its branch entries wait and while its trace climbs.

The trial (``r44_climb_holds.patch``, branch ``fix-climb``) gives every holder an anchor row: seed groups and
seed entries their row, a running context the row it started from, a branch entry or a parked trace its own
row, and the park ring's head its filed row and the row above. The writer starts no row in a slot from 21 rows
above an anchor down to the row below it. A slot record of the last row begun in each slot lets a climb within
its own kept rows go without the row of margin. Holds above the window are released while the park ring is
three quarters full, so that the writer can wake the traces parked there.

Results
-------

Bench of the base (``signoff run signoff/hsce.toml --only lock,design,bench -j 2``) on the trial merged with the
tall-frame and writer mends and the new cases:

.. list-table::
   :header-rows: 1

   * - Item
     - Without the trial
     - With the trial
   * - ``climb_limit`` frame 2, truncations (4 bars climb more than 20 rows)
     - 24
     - 10, the bars that climb 20 rows or fewer whole
   * - boundary run
     - fails
     - fails: 10 truncations against the bench's bound of one a climbing component, and 2 linked pixels of
       frame 1 unsent
   * - ``horizontal_density``, pixels a kilocycle
     - 8,000
     - 6,154
   * - ``held_branches`` truncations
     - 23
     - 63
   * - workload, pixels a kilocycle
     - 6,467
     - 6,446 (a bench run of the trial alone, before the other mends)

Synthesis gives 109,507 cells against 107,215 without the trial. Placed and routed globally at four threads,
the flow's estimate after repair is +12.2 ps setup and hold met, but global routing leaves two gcell edges a
track over capacity at x = 171 um and x = 215 um, y = 86.6 um, which the flow refuses. A whole reroute without
timing weights, and one with 300 congestion rounds, left the same two edges.

Why it is not adopted
---------------------

With 32 row slots and seeds released eight rows after their row, holding rows *s* - 21 to *s* + 8 leaves the
writer two rows of slack. A trace that runs along a row for longer than about 500 cycles then stops the input,
so the horizontal density frames fall to 6,154 pixels a kilocycle, within the density limit where eight pixels
a cycle are required. The bound cannot hold by construction together with the stated throughput for long row
traces at this edge-map depth; one of the two has to change in the specification or the edge map has to hold
more rows. The boundary run's remaining failures and the ``held_branches`` count were not analysed further.
