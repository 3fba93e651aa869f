Release run of the re-frozen tree: make signoff from a clean checkout
=====================================================================

We cloned the repository at e36ca2e into an empty folder, with an empty build folder and an empty HOME, and ran
``make signoff`` once, from 19:18 to 20:48 (5,368 s). It built both revisions from the committed files, with
the steps side by side within 14 threads: eight for each layout, three for each sign-off and one or two for each
check.

.. code-block:: text

   === PASS views (309 s)
   === PASS check-scan (15 s)
   === PASS check-reset-x (1 s)
   === PASS check-abstract (1 s)
   === PASS check-skew (6 s)
   === PASS check-slvt (15 s)
   === PASS check-floorplan (23 s)
   === PASS eco-views (843 s)
   === PASS eco-check-reset-x (0 s)
   === FAIL check-eco-count (7 s)
   === PASS eco-check-scan (15 s)
   === PASS eco-equiv (58 s)
   === FAIL signoff-eco-whole (249 s)
   === PASS signoff-whole (5056 s)
   failed: signoff-eco-whole check-eco-count
   12 passed, 2 failed, 5368 s

An earlier release run at 454a43a built and signed off the base the same way, one step after another (views in
320 s, sign-off in 4,076 s, SIGNOFF OPEN with the figures below). It was stopped in the late change's sign-off
once run r41 had found the run-end fault of the patch, since that revision was then to be laid out again.

Base
----

.. code-block:: text

   PASS  lock, size, structure, placement, design, grid, crossings, lvs, equiv, rtl, power, ir, electrical,
         parasitics, slack, corners, macros, constrained, exceptions, clocks, sdc, routing, drc, record
   OPEN  bench        14 of 16 items passed (workload, density)
   OPEN  coverage, mutants (the bench fails), gatesim 20 of 24 items passed, goals 1 of 2 items passed
   SIGNOFF OPEN hsce (not signed off): 24 passed; open: bench, coverage, mutants, gatesim, goals; not
         applicable: frozen, antenna, rebuilt, levels, faults

The base's figures equal those of run r36: setup +20.7 ps at the slow corner (+178.8 typical, +235.6 fast,
+600.3 in ``shift``), hold +9.4 ps at the fast corner (+18.8 slow, +16.7 typical), clock skew 34.9 ps, port
skew 16.4 ps, clock slew 26.7 ps, 138,794 cells placed at 61.3%, 276.8 mW at TT, 1.11% (7.8 mV) of drop, no
router or DRC violation. Its views have r36's checksums but the GDS's, whose records carry the date on which it
was written. The typical timing model, which came in after r36, is new among them. The project's layout checks
(SLVT share, floorplan settings, clock skew and insertion, scan flush through all 17 chains, four-state reset,
the abstract's keep-out) pass on the same build.

Second revision
---------------

The late change's layout, views, equivalence, scan flush and four-state reset pass. Its layout is that of run
r43: the final DEF and netlist of both revisions have the same checksums as the build of run r43, which laid
them out at other thread counts. ``make check-eco-count`` fails on the listed miss ``eco_count``:

.. code-block:: text

   logic  added 9860  removed 7897  moved 6901  resized 17007
   scan flops in chains: 20269 before, 20295 after
   FAIL eco_count: 16761 standard cells added or moved, limit 150
   PASS equiv eco_synth: .../eco/hsce/results/asap7/hsce/base/1_2_yosys.v equals the RTL
   PASS equiv eco_layout: .../eco/hsce/results/asap7/hsce/eco/6_final.def equals .../base/1_2_yosys.v

The late change's sign-off was killed by the machine's memory limit after 249 s, while the base's sign-off and
a third sign-off run (run r43's ``--record`` run on another build) ran beside it. Each sign-off holds about
12 GB in its main process and up to 3 GB in each job. ``make signoff`` now runs the two sign-offs one after
the other (ce8c207), with the late change's layout and checks still beside the base's sign-off.

We then ran ``make signoff-eco-whole SIGNOFF_JOBS=6`` alone on the same build, after moving the clone to
7989416. The commits between change only the step order of ``make signoff``, the run records, the pending rows
and the recorded figures, which run r43 renewed on the same layout. No stage of either revision was built again.

.. code-block:: text

   PASS  lock, size, placement, structure, grid, design, equiv, electrical, parasitics, macros, corners, lvs,
         crossings, power, rtl, ir, exceptions, clocks, constrained, sdc, routing, drc, record
   OPEN  frozen       6 of 7 items passed
         fail placement: 14798 changes: _3949_ (was 74.142 68.85 MX, is 71.874 80.73 MX), ...
   OPEN  slack        47 of 48 items passed
         fail setup/func/SS: -0.030097 ns (at least 0), u_linking.u_link_g[0].u_linker.state[0][1]$_DFFE_PP_/QN
         to u_linking.truncations_q[2]$_DFF_P_/D; 67 of 44260 endpoints miss, by 0.3599 ns in all
   OPEN  bench        13 of 16 items passed (workload, density, claims)
   OPEN  coverage, mutants (the bench fails), gatesim 18 of 24 items passed
   OPEN  goals        1 of 3 items passed
         fail eco_cells_added_moved: 16761 (at most 150)
   SIGNOFF OPEN hsce-eco (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, frozen, slack,
         goals; not applicable: antenna, rebuilt, levels, faults

It took 44 minutes at six jobs and held 22.4 GB at its peak. Every open item has its row in
``signoff/pending``, and the record check passes on the figures that run r43 renewed. Hold is +9.3 ps at the
fast corner (+18.4 slow, +16.3 typical), setup +158.7 ps typical, +186.9 ps fast and +601.3 ps in ``shift``,
clock skew 39.0 ps, port skew 19.0 ps, clock slew 36.1 ps, 140,757 cells placed at 61.8%, 277.8 mW at TT and
1.11% (7.8 mV) of drop, with no router or DRC violation.

Continuous integration
----------------------

``.ci/run`` on a clean clone of c6a6350, the commit that records this run, with an empty HOME and nothing else
running, passed all 33 steps of ``make test`` in 1,417 s. A first attempt stopped when the machine's disk filled
with the build folders of earlier trials, which were then removed.

Differences from the README and their correction
------------------------------------------------

* The README named release 1.0 as b6f6ef8, the first freeze, and said that the re-frozen tree had had no
  release run. It now names the commit that records this run.
* The README and the integration notes gave the late change's figures of run r37, before the run-end fix. They
  now give those of run r43 and of this run.
* The integration notes listed r36's view checksums without the typical model. They now list this run's.
* The README described ``make signoff`` as running its steps one after the other. It now gives the side-by-side
  order with the two sign-offs in turn.
* Nothing else differed. Every failure is listed in ``signoff/pending``.
