Release run: make signoff from a clean checkout
==============================================

We cloned the repository at 9e05697 into an empty folder, with an empty build folder and an empty HOME, and ran
``make signoff`` once, from 22:48 to 01:53 (184 minutes at eight layout threads and sign-off at four). It
built both revisions from the committed files and ran every step of ``SIGNOFF_STEPS``:

.. code-block:: text

   === PASS views (307 s)
   === PASS check-abstract (2 s)
   === PASS signoff-whole (4452 s)
   === PASS check-slvt (15 s)
   === PASS check-floorplan (21 s)
   === PASS check-skew (8 s)
   === PASS check-scan (16 s)
   === PASS check-reset-x (1 s)
   === PASS eco-views (1535 s)
   === FAIL signoff-eco-whole (4637 s)
   === FAIL check-eco-count (10 s)
   === PASS eco-equiv (42 s)
   === PASS eco-check-scan (17 s)
   === PASS eco-check-reset-x (0 s)
   12 passed, 2 failed

Base
----

.. code-block:: text

   PASS  lock, size, structure, design, grid, placement, equiv, lvs, electrical, parasitics, slack, corners,
         crossings, power, macros, rtl, ir, exceptions, constrained, clocks, sdc, routing, drc, record
   OPEN  coverage, mutants, bench (13 of 16: workload, grating, density), gatesim (18 of 24), goals (1 of 2)
   figures: synth_cells=93368 die_area_um2=94389 core_area_um2=91704 cell_area_um2=17004 wire_length_um=1.3334e+06
            power_mw=251.61 period_ns=0.909 setup_slack_ns=0.022012 hold_slack_ns=0.011109 timed_endpoints=80658
   SIGNOFF OPEN hsce (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals

The base's figures equal those of run r20 to the last digit (setup +22.0 ps, hold +11.1 ps, skew 35.1 ps, clock
slew 29.6 ps, 119,415 cells placed, 58.7%, 251.6 mW, 1.16% drop), and so do the checksums of its views but
one. The GDS differs only in the dates of its library and cell records: with those set to zero, the GDS of r20
and of this run have the same checksum. The project's layout checks pass on the same build.

Second revision
---------------

.. code-block:: text

   OPEN  frozen       6 of 7 items passed
         fail placement: 12102 changes: _3595_ (was 86.13 68.85 R180, is 65.34 152.28 MY), ...
   OPEN  slack        47 of 48 items passed
         fail setup/func/SS: -0.039149 ns (at least 0), u_linking.u_link_g[0].u_linker.state[1][1]$_DFFE_PP_/QN
         to u_linking.truncations_q[1]$_DFF_P_/D; 304 of 40212 endpoints miss, by 2.538 ns in all
   OPEN  coverage, mutants, bench (13 of 16), gatesim (18 of 24) as on the base
   OPEN  goals        1 of 3 items passed
         fail eco_cells_added_moved: 15603 (at most 150)
   FAIL  record       15 of 16 items passed
         fail eco_cells_added_moved: 15603, recorded as 17342 (within 347)
   SIGNOFF FAIL hsce-eco (not signed off): 22 passed; failed: record; open: bench, coverage, mutants, gatesim,
         frozen, slack, goals

   FAIL eco_count: 15603 standard cells added or moved, limit 150
   PASS equiv eco_synth: .../eco/hsce/results/asap7/hsce/base/1_2_yosys.v equals the RTL
   PASS equiv eco_layout: .../eco/hsce/results/asap7/hsce/eco/6_final.def equals .../base/1_2_yosys.v

The late change's layout is that of run r24 to the picosecond (-53.7 ps by the flow's report). Sign-off reads
-39.1 ps at 304 endpoints (2.54 ns in all), where r22 read -56.2 ps at 1,181 on r21's layout. Hold is +9.8 ps at
the fast corner, skew 34.8 ps, clock slew 30.4 ps, 122,916 cells placed at 59.1%, 252.5 mW at TT and 1.16%
drop. ``checks/slvt_share.tcl`` on the same layout gives 23.0% SLVT.

Differences from the README and their correction
------------------------------------------------

* The record check failed. ``runs/signoff.csv`` held the late change's cell count of run r22 (17,342), and
  the stage of run r24 gives 15,603. The layout changed after the last recording and the file was not
  renewed. We renewed it by ``signoff run signoff/hsce-eco.toml --record`` on this run's build (run r26).
* The README and the integration notes gave the late change's figures of runs r21 and r22. They now give
  those of this run.
* Nothing else differed. The count's failure is the listed miss ``eco_count``, and every open item has its
  row in ``signoff/pending``.

Release 1.0 is the commit that holds the renewed record (b6f6ef8), with only the listed misses open. Its layouts are
those that this run built, since no file that the build reads changed after 9e05697.

Run r26: the late change's record renewed
-----------------------------------------

On the same build, with the clone brought to ca949e7 (later commits changed only records, documents and the
text of ``signoff/pending``), ``signoff run signoff/hsce-eco.toml --record -j 4`` took 74 minutes and renewed the
``hsce-eco`` rows of ``runs/signoff.csv``:

.. code-block:: text

   OPEN  slack        47 of 48 items passed
         fail setup/func/SS: -0.039149 ns (at least 0), ... 304 of 40212 endpoints miss, by 2.538 ns in all
   figures: synth_cells=92600 die_area_um2=94389 core_area_um2=91704 cell_area_um2=17399 wire_length_um=1.3567e+06
            power_mw=252.54 period_ns=0.909 setup_slack_ns=-0.039149 hold_slack_ns=0.009836 eco_cells_added_moved=15603
   SIGNOFF OPEN hsce-eco (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, frozen, slack,
         goals; not applicable: antenna, rebuilt, levels, faults, record

Every open item has its row in ``signoff/pending``.
