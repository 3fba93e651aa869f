Late change with its ports and clock tree kept and its SLVT share bounded
========================================================================

Run r45's layout of the late change failed its sign-off on one port: ``ring_in_data[4]`` met the ring node's new
gates with no buffer between. Its SLVT share was 26.0%, over the quarter that the requirements allow. Run r46
lays the late change out again on the same base and signs it off with ``--record``. The base is not laid out
again: its route and final stages ran again at the start of this run, for a comment changed in the setup fix,
and gave the same ``6_final.v`` and ``6_final.spef`` as r45, to the checksum. So run r45's sign-off of the
base stands for this base.

Causes
------

* Port buffer. After the take-on, every input port still met a buffer (``eco_1_netlist.odb``: no port net
  reached anything else). The timing repair then removed ``hold62145``, the hold buffer between
  ``ring_in_data[4]`` and the ring node, and left the port on five of the node's gates.
* SLVT share. The staged repair and the rounds after it swapped cells to SLVT wherever that gained, with
  nothing to bound the share.
* Clock tree. The first layout of this run (below) came out with a leaf buffer of engine 4,
  ``clkbuf_leaf_11_u_linking_u_link_g_4__u_linker__00368_``, 0.162 um from its place. That failed the frozen
  clock tree in sign-off. The buffer was where the base had it in ``eco_3_place.odb`` and had moved by
  ``eco_4_repair.odb``, that is during the timing repair and the legalizations between its steps. Those
  legalizations move only cells that differ from the base at that moment. Which repair command changed the
  buffer was not traced.

Changes
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Stage
     - Change
   * - c8faf0e
     - ``flow/eco_edit.tcl``
     - Cells on the ports' nets are kept out of every repair (dont-touch) until the detailed wires are removed.
       That is 317 cells.
   * - c8faf0e
     - ``flow/eco_route.tcl``, ``flow/eco_thresholds.tcl``
     - On the extracted route, SLVT logic cells go back to LVT of the same size until at most 24% of the logic
       cells are SLVT. Cells with the most setup slack go first, and a swap is kept only while every path
       through the cell keeps 20 ps. The LVT cell has the SLVT cell's outline and pins, so no wire changes.
   * - 5964e51
     - ``flow/eco_edit.tcl``
     - The 873 cells that drive a clock net (buffers and clock gates) are kept out of the repairs as well. The
       stage warns if any kept cell changes all the same; none did.

Layouts
-------

``make eco-layout THREADS=8``, each over the r45 base:

.. list-table::
   :header-rows: 1

   * - Layout
     - Flow's final report, slow setup
     - SLVT share (``checks/slvt_share.tcl``)
     - Added or moved (``make check-eco-count``)
     - Outcome
   * - r45, for comparison
     - -27.3 ps
     - 26.0%
     - 27,796
     - sign-off FAIL on the port buffer
   * - A: ports kept, thresholds, and the base's setup fix after the route
     - -32.3 ps
     - not measured
     - not measured
     - the setup fix gained 7.2 ps on the old wires (-28.3 to -21.1 ps over four passes, 58 cells). It then
       legalized the 47 resized cells, routed their 118 nets again and left -32.3 ps, so it was dropped
   * - B: ports kept, thresholds (c8faf0e)
     - -28.2 ps
     - 24.0%: 2,993 cells to LVT, 3 refused, setup unchanged
     - 25,872
     - sign-off FAIL on the frozen clock tree (one leaf buffer 0.162 um off), setup -16.8 ps at 24 endpoints
   * - C: ports and clock tree kept, thresholds (5964e51)
     - -23.9 ps (hold +25.3 slow, +11.0 fast)
     - 20.9% (26.1% in B at the same point), so the threshold step found nothing to do. Why keeping the
       clock tree's cells changes the repair's threshold mix this much was not traced
     - 22,229
     - sign-off OPEN, below

Layout C routed with no violation after the router's first call.

The r45 record names an unjudged trial on a copy of the build, ``repair_timing -recover_power 100`` after the
staged repair. Its log shows that the command changed no cell (no resize, buffer or swap in its report). The
threshold step above replaces it.

Sign-off of the late change
---------------------------

``make`` steps ``eco-views signoff-eco-whole check-eco-count eco-check-slvt eco-equiv eco-check-scan
eco-check-reset-x eco-route-check`` with ``SIGNOFF_RECORD=--record`` and ``SIGNOFF_JOBS=6``, at 5964e51, on
layout C. Sign-off took 3,200 s:

.. code-block:: text

   OPEN  frozen       6 of 7 items passed, 409 s
   OPEN  bench        12 of 16 items passed, 696 s
   PASS  electrical   13 of 13 items passed, 940 s
   OPEN  slack        47 of 48 items passed, 948 s
   PASS  equiv        6 of 6 items passed, 1341 s
   OPEN  gatesim      16 of 24 items passed, 2590 s
   PASS  routing      5 of 5 items passed, 2610 s
   PASS  drc          3 of 3 items passed, 3174 s
   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN hsce-eco (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, frozen, slack, goals; not applicable: antenna, rebuilt, levels, faults, record

Open items (``signoff/pending``):

* ``slack`` setup/func/SS: -13.9 ps at 17 of 44,322 endpoints, 55.9 ps in all. The worst path runs from
  engine 3's context state through 35 gates to its ``request_far_q`` register.
* ``frozen`` placement: 18,445 changes. The frozen clock tree, ports, pins, pin order and outline pass.
* ``goals``: 22,229 cells added or moved against at most 150. The workload throughput gets no figure.
* The bench items, gate simulation, coverage and mutants, as in r45. The RTL is unchanged, and the workload,
  boundary, density and claims runs fail as before.

.. list-table::
   :header-rows: 1

   * - Figure
     - r45
     - r46
   * - setup, func, SS / TT / FF
     - -19.6 ps at 6 endpoints / +187.5 / +210.5 ps
     - -13.9 ps at 17 endpoints / +178.4 / +250.2 ps
   * - setup, shift, SS
     - +589.8 ps
     - +584.1 ps
   * - hold, FF / SS / TT
     - +12.1 / +25.8 / +17.4 ps
     - +10.6 / +24.6 / +16.6 ps
   * - clock skew, port skew, clock slew
     - 31.6, 9.1, 33.7 ps
     - 32.8, 9.4, 33.7 ps
   * - standard cells added or moved
     - 27,796
     - 22,229 (14,624 added, 7,605 moved; 10,840 removed, 12,850 resized)
   * - frozen placement, sign-off's count of changes
     - 22,631
     - 18,445
   * - SLVT share of the routed logic cells
     - 26.0% of 143,204
     - 20.9% of 141,823 (29,615 SLVT)
   * - power at TT, IR drop
     - 277.7 mW, 1.11%
     - 277.2 mW, 1.11% (7.8 mV)
   * - placed cells, utilization, wire length
     - 143,204, 62.0%, 1.61 m
     - 141,823, 61.8%, 1.60 m

The late change's own checks on layout C:

* Both equivalence proofs pass (synthesis against the patched RTL, and layout against synthesis).
* The scan flush passes through all 17 chains. Chains 8, 9 and 10 are longer by 2, 20 and 4 flops.
* The four-state reset passes (896 samples, none unknown).
* The SLVT check passes at 20.9%, and the route check passes with setup pending.
* The cell count fails at 22,229, as listed.

CI
--

``.ci/run`` (``make test``, 39 steps) at c8faf0e, in the CI replica's clone and over its kept build of the same
base, passed all 39 steps in 2,447 s at CI's four layout threads. Its late-change layout gave the same SLVT
count as layout B at eight threads (34,556 of 143,984). At 8a54a3f, which holds 5964e51 and these records,
the same replica passed all 39 steps in 1,670 s. Its late-change layout at four threads gave layout C's
figures: the flow's setup -23.9 ps (-763.0 ps in all) and 29,615 SLVT cells of 141,823.
