Late change on the re-frozen base
=================================

The late change's stage (``make eco-layout THREADS=8``, ``flow/eco_edit.tcl`` and ``flow/eco_route.tcl``) was
run on the routed base of run r27. It takes on the patched RTL's synthesis (108,999 cells, estimate +5.6 ps
at 909 ps), whose update pairs 9,201 nets with other pins, and repairs timing in steps as on the first freeze
(runs r21 and r24). On this base it needed two changes, and it still does not route.

Stage stopped on a replaced net
-------------------------------

The first run stopped before detailed routing, on a net that the stage kept for the new registers and that
timing repair had since replaced (``dbNet_getName: the object was destroyed``). The stage now keeps those nets
by name (a904304).

A trial that spread the new cells by an incremental timing-driven placement with the base locked, before
legalization, spread them over the free area at the placer's density of 0.5 and ended the first step at
-75.3 ps at 1,150 ps where the stage had -18.6; it was stopped there.

Crowded spine
-------------

With that fixed, the repair ended at -184.2 ps on global routes (worst path from ``u_link_g[2]``'s context
state into its request register, needing 1,093 ps), and the detailed router gave up:

.. code-block:: text

   [WARNING DRT-9910] 6828 violations are left after 22 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0. Cure: more room at the places above: a lower density or more padding, a larger die, or more layers.
   [ERROR FLW-0969] The change leaves unrouted nets.

The violations lay in a 40 x 40 um window at the east end of the linker spine (x = 260 to 300, y = 80 to
120 um). We counted the cells there: the base has 6,197 (46% of the window), the change's database 9,646
(70%), of which 4,400 were new cells that the netlist update had placed beside their neighbours and that
legalization, which moves only the change's cells, kept there. On the first freeze the change's routed
database held 7,866 cells in that window (56%), and its route closed in six rounds (run r24).

The stage now keeps two free sites on each side of the change's cells when it legalizes them (2bb76c6).
The repair then reached -10.2 ps at 925 ps and -34.2 ps at 909 ps on placement estimates, where the
unpadded run had -175.1 and -187.5, since sized and added cells found room beside their paths. On global
routes, however, it read -119.3 ps (2,421 endpoints), and the router again stopped:

.. code-block:: text

   [WARNING DRT-9910] 2095 violations are left after 11 rounds; this call does not close the route.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (1536 to 1605 in 16 passes).
   [ERROR FLW-0969] The change leaves unrouted nets.

The violations (end-of-line keep-out 1,023, end-of-line spacing 443, shorts 292, mostly on M2 and M4) lie in
the same spine window, x = 250 to 290 um. The global route left 499 gcell edges over their adjusted capacity
there, against 58 on the first freeze.

Wider padding
-------------

Four and six free sites on each side were tried next, each in a build folder of its own from the same base
(the stage gives the same layout at four and eight threads). Both pushed the change's cells far from their
paths at legalization: after the 970 ps step the four-site run read -1,096.8 ps on placement estimates, and
the six-site run -3,959.0 ps after the 1,050 ps step, where two sites gave -109.8 ps there. Both were stopped
before routing.

.. list-table::
   :header-rows: 1

   * - Legalization of the change
     - Setup at 909 ps, global routes
     - Gcell edges over capacity
     - Detailed route
   * - change's cells alone (as on the first freeze)
     - -184.2 ps
     - 133
     - stops, 6,828 violations, unrouted nets
   * - two free sites beside them
     - -119.3 ps (2,421 endpoints)
     - 499
     - stops, 2,095 violations, unrouted nets
   * - four and six free sites
     - not reached (-1,096.8 and -3,959.0 ps on estimates at 970 and 1,050 ps)
     - -
     - -

Outcome
-------

The late change cannot be laid out by this stage on the re-frozen base, so the block is not frozen on it:
``make eco-layout`` would fail in CI and in ``make signoff``. The base stays at the first freeze, and the
re-freeze (RTL, flow and check changes of runs r27 and r28, with the two stage changes above) is kept as
``runs/r27_refreeze.patch``, written by ``git diff`` of ``rtl``, ``flow`` and ``checks`` between this tree and
the trial's last commit, for ``patch -p1``. The cause lies in the change itself: resynthesis of the patched
RTL brings about 10,000 new cells, and on a base at 61.6% they crowd the spine's east end, where the first
freeze had room. A change made by fewer cells, or room held free in the spine at the re-freeze, is the next
step.

Not run: the second revision's views and sign-off on this base (no routed layout), its equivalence and scan
checks, and a clean-checkout run of the re-frozen tree.
