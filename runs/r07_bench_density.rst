Horizontal density run
======================

The density run (``+test=density``) plays one frame of 40 rows with a strong horizontal edge every eight rows,
10,210 edge pixels in 81,920. At 228240c it measured 5,547 pixels a kilocycle, 14,766 cycles with
``s_pix_tvalid`` high for 10,240 beats. We counted the stalls with a probe bound into the bench outside the
tree.

Cause
-----

Every one of the 4,528 stall cycles was the writer waiting on a full seed register, and none came from the
overwrite guard or the configuration copy. Every pixel of a strong edge along a row is a seed, so each edge
row filed about 127 group entries. Seeds wait until eight rows beyond theirs are written, and the count sat
at 119, just under the nearly-full mark of 120, so the next edge row's entries arrived while they still
waited and the 160-entry ring filled at rows 13, 21, 29 and 37. Until then the contexts were 54% idle.
Once released, all twelve traced one row on the same three banks, and 86% of their request cycles were
refused.

With fewer entries a single context traces each edge, and then the output's point slot held it to 0.38
points a cycle. The slot's registered ready fell in the cycle after each push, so an engine sent a point
every other cycle, and the edge was not done before the writer needed its banks again (857 stall cycles on
the overwrite guard in a trial).

Fix
---

* e4265dc gives each engine's slot in the merger a spare behind it, so the registered ready stays high at
  one point a cycle.
* 767245d files seed entries for only the first two 16-pixel groups of a run of seeds along a row. The
  trace from the run's start claims the rest, so the linked set is unchanged, and short runs keep their
  entries. A first trial that dropped every seed with a strong west neighbour passed the density run too,
  but left solid blobs with one trace each, and the blobs frame of ``claims`` rose from 12 to 119
  truncations with the branch and park rings full.

Result
------

``signoff run signoff/hsce.toml --only lock,design,bench -j 2``, the same bench on both sides:

.. list-table::
   :header-rows: 1

   * - Run
     - 228240c
     - 767245d
   * - density, pixels a kilocycle
     - 5,547
     - 8,000 (no stall cycle)
   * - workload, pixels a kilocycle
     - 3,702
     - 3,838
   * - workload, truncations
     - one in each of frames 0 to 3
     - the same
   * - resets, truncations
     - one
     - one
   * - claims, blobs frame
     - 12 truncations
     - 14 truncations
   * - frames, input
     - fail on error counts
     - the same
   * - other six runs
     - pass
     - pass

Each edge now takes one context about 4,100 cycles, 16 rows, against the 19 rows before the writer needs
its banks. The blobs frame is two truncations worse, from timing alone, since the output change by itself
gives the same 14. The merger and the EPE unit still take one point a cycle, which is short of the full
density limit (review S8). Synthesis (``make synth``) estimates, with ideal clocks at the slow corner, at
least 175 ps of slack into every register of the merger's slots and of the writer's seed logic. That is an
estimate before layout, and the block's worst path (-115 ps, in the ring node's reset) is not in these units.
