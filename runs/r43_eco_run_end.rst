Late change: layout with the run-end fix
========================================

Run r41 found that the late change's choice took a tie at the end of a straight run with the turn record of
the step onto the run, where the interface note gives a run a straight record, and fixed it in the patch
(ec6a99f). The fix feeds the choice a straight record while the run goes past the centre. We laid the
change out again on the re-frozen base with that fix, read the timing, and rewrote the fix so that it no longer
lengthens the link loop. A trial that also takes the adder out of the truncation count's paths is kept as a
patch beside this record (``r43_truncation_bits.patch``) and is not in the tree.

The base is that of run r36, built again from the same files. Each layout is ``make eco-layout`` at eight
threads (six for the trial). Slack is the flow's final report, whose extraction reads these paths about 12 ps
worse than sign-off's (run r40).

Run-end test from the run's last lane
-------------------------------------

ec6a99f selects the record with ``run_longer``, which compares the run's last lane with the centre's. The
last lane comes out of the run's lane search, the deepest logic ahead of the choice, so the record now
arrived after the neighbours. The flow's final report:

.. code-block:: text

   slow  setup worst     -73.5 ps  total    -12382.5 ps
   slow  hold  worst      17.0 ps  total         0.0 ps
   fast  hold  worst       9.6 ps  total         0.0 ps

565 endpoints missed, most of them the request, point and context registers of the engines. Run r37's layout
had missed only at the four bits of the truncation count.

Run-end test from the window
----------------------------

A run claims the pixel after the centre exactly when it goes past the centre, so the test can be read from the
window and the centre's lane alone (2b440e4)::

   run_continues = run_step & open(centre) & (west ? centre_lane >= 2 & open(centre - 1)
                                                   : centre_lane <= 5 & open(centre + 1))

It equals ``run_longer`` on all 8,192 combinations of the open pixels, the lane, the run request and the
direction, by an exhaustive comparison of the two expressions written out in Python. The bench on the patched
RTL gives the same results with either form: the workload's frame 5 reports 153 truncations, the density run
gives 7,137 pixels a kilocycle, and ``held_branches`` 9 truncations, as in run r41.

.. code-block:: text

   slow  setup worst     -39.9 ps  total     -1594.5 ps
   slow  hold  worst      16.7 ps  total         0.0 ps
   fast  hold  worst       9.2 ps  total         0.0 ps

243 endpoints miss in the flow's report. The worst are again the count register (-39.9 to -30.2 ps), then
registers of engine 0 (``point_row[9]`` at -30.4 ps). That engine's capture clock arrives 52 ps before its
launching context state (317.9 against 369.6 ps), and the same path of the other engines ranges from -5.2 to
+28.8 ps. The frozen tree's skew inside engine 0, together with the choice's new logic, sets the miss, as it did
for the count register in run r40.

``make check-eco-count`` on this layout:

.. code-block:: text

   logic  added 9860  removed 7897  moved 6901  resized 17007
   scan flops in chains: 20269 before, 20295 after
   FAIL eco_count: 16761 standard cells added or moved, limit 150

Trial: truncation bits counted after the register
-------------------------------------------------

The count register ``truncations_q`` held the sum of the eight sources of truncations, so every engine's
truncation decision ran through the adder across the engines before the register. The trial registers each
source on its own bit and adds the bits after the register, which gives the same count in the same cycle at
every port. The four base flops keep their names, so the base's scan chains stay as they were, and the four new
bits are excepted in the frozen table. The bench gives the same results as above.

.. code-block:: text

   slow  setup worst     -42.1 ps  total     -1384.1 ps
   slow  hold  worst      16.9 ps  total         0.0 ps
   fast  hold  worst      10.8 ps  total         0.0 ps

The count register left the misses, and 138 endpoints miss in all, but engine 0's context state
(``state[1][1]``) became the worst at -42.1 ps. The worst slack did not improve, so the trial was not taken
into the patch.

Results
-------

.. list-table::
   :header-rows: 1

   * - Layout
     - Setup worst (flow)
     - Setup total (flow)
     - Endpoints missing (flow)
     - Hold, fast
   * - run r37's patch, before the fix
     - -38.0 ps
     - -184.1 ps
     - not counted (4 in sign-off)
     - +9.1 ps
   * - run-end test from the last lane (ec6a99f)
     - -73.5 ps
     - -12,382.5 ps
     - 565
     - +9.6 ps
   * - run-end test from the window (2b440e4), kept
     - -39.9 ps
     - -1,594.5 ps
     - 243
     - +9.2 ps
   * - and the truncation bits (trial)
     - -42.1 ps
     - -1,384.1 ps
     - 138
     - +10.8 ps

Sign-off's figures for the kept layout are those of the release run (run r39).

Not done
--------

* The late change still misses setup. Its limit is the skew of the frozen tree inside engine 0 and at the
  count register against the choice's added logic, which sizing could not recover (run r40) and useful skew
  would recover only by changing the tree (run r37).
* Sign-off was not run on the two layouts that were not kept.
