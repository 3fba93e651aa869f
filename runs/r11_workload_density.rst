Workload at the density limit
=============================

The workload run (``+test=workload``) held one edge pixel in 7.9, the limit of four linkers. From 62d0db1
the ``workload`` case keeps its five frames of 40 rows and adds three dense frames of 64, 88 and 144 rows.
Their 128-column tiles hold gratings and line families at pitches of 8 to 12 pixels and five angles, rings,
arcs, discs and blobs of smoothed noise, all strong, with the same noise as before. ``speckle`` still follows.
The edge map of the reference model gives these counts, border rows included:

.. list-table::
   :header-rows: 1

   * - Frames
     - Pixels
     - Edge pixels
     - Density
     - Linked
   * - ``workload`` 0 to 4
     - 409,600
     - 51,644
     - 1 in 7.9
     - 50,654
   * - ``workload`` 5 (64 rows)
     - 131,072
     - 28,812
     - 1 in 4.55
     - 28,699
   * - ``workload`` 6 (88 rows)
     - 180,224
     - 41,313
     - 1 in 4.36
     - 41,219
   * - ``workload`` 7 (144 rows)
     - 294,912
     - 71,023
     - 1 in 4.15
     - 70,842
   * - ``speckle``
     - 65,536
     - 8,847
     - 1 in 7.4
     - 8,847
   * - whole run
     - 1,081,344
     - 201,639
     - 5.97 in 32
     - 200,261

The run is 0.5% under the density limit of six linkers. At one beat a cycle it offers 1.49 edge pixels and
1.48 linked pixels a cycle, against the 1.5 of the interface note. The dense frames must be well over the
limit, because the kept frames are well under it.

Result
------

``signoff run signoff/hsce.toml --only lock,design,bench --out build/signoff/workload -j 3`` at 2bf5f73, on
the RTL of aa0d82e: lock 2 of 2, design 14 of 14, bench 15 of 16. The workload run fails, and every other run
passes. Sign-off takes no figure from a failing run, so the figure is read from the run's log:

.. code-block:: text

   BENCH FAIL [workload] at 148839.206 ns: frame 5 (case workload frame 5): 269 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 148839.206 ns: frame 5 (case workload frame 5): 2911 linked pixels outside the climbing components were not sent, first at (1476, 4)
   BENCH FAIL [workload] at 229557.497 ns: frame 6 (case workload frame 6): 310 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 229557.497 ns: frame 6 (case workload frame 6): 5607 linked pixels outside the climbing components were not sent, first at (1642, 4)
   BENCH FAIL [workload] at 361746.095 ns: frame 7 (case workload frame 7): 543 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 361746.095 ns: frame 7 (case workload frame 7): 10852 linked pixels outside the climbing components were not sent, first at (1869, 6)
   FIGURE pixels_per_kcycle 2663
   FIGURE cycles 407884
   BENCH FAIL 6 failures in +test=workload

These six lines are the run's only failures. Every point sent is a linked pixel, and the other checks of the
records, gauges and frame-end fields pass. Frames 0 to 3 still report their one allowed truncation each, and
frame 4 and ``speckle`` link in full.

Counts
------

We counted with a probe bound into the bench outside the tree, in the same simulator build and plusargs, over
the cycles in which the bench measures. On the old content it gives r09's figures exactly.

.. list-table::
   :header-rows: 1

   * - Count
     - old content
     - new content
   * - measured cycles
     - 112,470
     - 407,884
   * - ``s_pix_tready`` low with ``s_pix_tvalid`` high
     - 46%
     - 67%
   * - engine requests refused
     - 84%
     - 87%
   * - grants a cycle
     - 0.66
     - 0.65
   * - engines busy, of six
     - 4.7
     - 5.3
   * - points taken by the merger a cycle
     - 0.53
     - 0.44
   * - seed ring, mean of 160, and cycles full
     - 134.8, 43%
     - 152.0, 70%
   * - park ring, mean of 256, and cycles three-quarters taken
     - 140.3, 36%
     - 204.3, 79%
   * - branch ring, mean of 96
     - 10.3
     - 12.4
   * - truncations
     - 4, climbs
     - 1,126: 1,057 park ring full, 69 climbs

Cause
-----

The grant is the limit, as in r09, and stays at 0.65 steps a cycle on the denser frames. The seed ring is full
in 70% of the cycles, so seeds go out as soon as the row below them is written and their traces soon need
rows that are not written yet. Such a trace parks. The park ring is three-quarters taken in 79% of the cycles
and reaches 255 of its 256 entries. A trace that must park and finds no room ends with a truncation, which
accounts for 1,057 of the 1,126 truncations. The other 69 are climbs into a replaced row, four of them in
the climbing components of frames 0 to 3.

This is not only the dense frames' excess. In a scratch case outside the tree, with the same tile kinds at
1.4 times the pitch, the three dense frames came to 1 in 6.05, 5.75 and 5.66, each within the limit, and the
run with ``speckle`` to 1 in 5.89. It gave 2,549 pixels a kilocycle, and frames of 20, 51 and 22
truncations (91 park ring full, 2 climbs), with 952 linked pixels not sent. The interface note (Parking and
truncation) rules out a full ring within the density limit with the output ready, so the present RTL misses
it there. A fix of the grant (r09) would shorten the traces' wait, but whether it keeps the park ring from
filling has not been tried.

Run times
---------

.. list-table::
   :header-rows: 1

   * - Run
     - old content
     - new content
   * - RTL workload run
     - 1.9 s
     - 6.6 s
   * - all twelve RTL runs, summed
     - 21.0 s
     - 26.0 s
   * - bench check with its build, three threads
     - 38 s
     - 46 s
   * - gate-level workload run, synthesized netlist, one start
     - 12.3 s
     - 47.6 s

The runs stay under the bench's 40 seconds. A ``gatesim`` check on the synthesized netlist alone, with three
threads, took 422 s with its build. The workload run failed there from all four starts with the same lines,
and the other eleven runs passed. Gate-level times were taken with other jobs on the machine. With the
workload at 8,000 pixels a kilocycle the run would take about 140,000 cycles, a third of today's.

Not run
-------

No layout was built, so ``gatesim`` on the final netlist and the ``power`` and ``ir`` checks did not run. They
need the workload passing on the final netlist, so they cannot pass until the RTL stops truncating. Their
workload run should take about a minute on the final netlist, a scaled estimate and not a measurement.
``coverage`` and ``mutants`` need every run passing, and were not run. The late change's configuration
(``signoff/hsce-eco.toml``) was not run on the new content. The probe and the scratch case are not in the
tree.
