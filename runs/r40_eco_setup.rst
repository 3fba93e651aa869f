Late change: setup fix by sizing on the routed layout
=====================================================

The late change's layout misses setup in sign-off by 26.1 ps at the four bits of ``u_linking.truncations_q``
(run r37). We read the failing paths, wrote a stage that sizes the cells of the worst late paths on the routed
database of the change and leaves the clock tree and its nets alone, and judged it by sign-off's slack check
on a layout of its own. Sizing, threshold swaps and buffering cannot close this miss. The stage made it 0.8 ps
worse, so it is kept beside this record (``r40_eco_fix.tcl``) and not in the flow, and the pending row stays.

Build
-----

The build folder is a copy of the re-frozen tree's. Its base stamps had been written before the typical
timing model came in (51c7a37), whose library setting changes the settings checksum of every base stage. That
setting only feeds the typical views, so we wrote the stamps again with the tree's checksums and kept their
dates, and ``make eco-layout`` then had nothing to do.

The failing paths
-----------------

``signoff run signoff/hsce-eco.toml --only slack -j 2`` takes 16 to 17 minutes. It exports the layout,
extracts the parasitics once for all three corners, since the kit has one set of rules, copies the sequential
libraries with its own change to the clock gate's arcs, and times both modes at the three corners. Its worst
path runs from engine 0's context state to the count register:

.. code-block:: text

   fail setup/func/SS: -0.026077 ns (at least 0), u_linking.u_link_g[0].u_linker.state[0][1]$_DFFE_PP_/QN to u_linking.truncations_q[2]$_DFF_P_/D; 4 of 44260 endpoints miss, by 0.08714 ns in all

The router's failing-path report, read on sign-off's parasitics, splits that path as follows (ps):

.. list-table::
   :header-rows: 1

   * - Clock skew
     - Clock to Q
     - Logic, 31 gates
     - Buffers, 4
     - Wire
     - Setup
     - Uncertainty
     - Slack
   * - -38.2
     - 52.6
     - 673.0
     - 63.4
     - 61.5 (11.8 on straight wires)
     - 19.3
     - 27.0
     - -26.0

* All 35 gates are SLVT, 11 of them of drive 1 and 20 of drive 2. The repairs of the layout stage left them
  at the sizes that their loads call for.
* The cone of the new choice stays within about 12 by 15 um beside engine 0. Only four nets are longer than
  8 um, the longest being the 19 um from the adder's first sum gate (``XNOR2x2``) to its carry gate beside
  the register, whose delay is mostly the gate's own.
* The path covers 88 um between ends 37 um apart, which costs about 50 ps of load on the gates. That detour
  lies in the dense cluster of the choice logic.
* The launching register stands at (293, 164) um and the capturing one at (304, 139) um. Neither is far away.
  The capture clock arrives 53 ps before the launch clock, 38 ps after the reconvergence credit.

The flow's own final report reads the same paths 12 ps worse (-38.0 ps, total -184.1 ps), since its
extraction differs from sign-off's. Read on sign-off's parasitics, the flow's timing gives sign-off's slack
within 0.1 ps.

The stage
---------

``r40_eco_fix.tcl`` ran as the stage after the detailed route of the change at 8bfe68a, which wrote
``eco_6_route.odb`` for it and took ``5_route.odb`` from it to the finishing steps. It:

* extracts the routed database and reads the parasitics at both corners;
* tries each combinational cell on the worst late paths (slack under 5 ps) in every drive strength of its
  function in LVT and SLVT, keeps the one with the best worst slack and then total, and refuses a change that
  takes hold under 5 ps at either corner or SLVT over a quarter of the logic cells;
* locks every unchanged cell around the detailed placement, removes the wires of the nets of the changed
  cells, closes the incremental global route and routes in detail, then fills and connects the supplies;
* holds the clock nets' wires as fixed during the route and stops if any clock net, clock-tree cell or sink
  has changed.

The first version did not hold the clock wires. The router then moved the wire of engine 0's gated clock root
(108.30 to 108.34 um), which the stage's check caught (``FLW-0984``). Marking the nets dont_touch or routing
them first did not keep them. Holding the wires as fixed did, with no router violation.

.. code-block:: text

   [INFO FLW-0980] Routed change: setup -38.0 ps (total -184.1 ps), hold 16.9 ps slow, 9.1 ps fast.
   [INFO FLW-0981] SLVT cells: 34717 of 143587, at most 35896.
   [INFO FLW-0980] Sizing pass 4, 0 cells: setup -37.0 ps (total -166.1 ps), hold 16.9 ps slow, 9.1 ps fast.
   [INFO FLW-0983] Cells resized or moved by the fix: 13, removed: 0.
   [INFO FLW-0985] Wires removed from 36 nets.

The 1 ps gained on the old wires did not survive the new route. The flow's final report gave -38.2 ps
(total -189.7 ps), and sign-off gave -26.9 ps at 6 endpoints. The stage took under 1.5 minutes at three or
four threads, and ``make eco-layout`` from the routed change to the GDS 2 minutes.

Attempts
--------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Cells
     - Setup before
     - Setup after
   * - Sizing and threshold swaps of the paths' cells (the stage), sign-off on the new layout
     - 13
     - -26.1 ps
     - -26.9 ps
   * - The same with the side loads of the paths' nets, sign-off's parasitics, no new route
     - 33
     - -26.0 ps
     - -24.5 ps (total -87.0 to -93.6 ps)
   * - A buffer on the 19 um net of the adder, placement estimates
     - 1
     - -24.8 ps
     - -29.7 ps
   * - The router's setup repair with every data-path move (sizes, thresholds, buffers, copies, pin swaps,
       rebuilt logic) and the clock tree held, the flow's extraction
     - 0
     - -38.0 ps
     - -38.0 ps, every step taken back
   * - The paths' cells moved to the median of their pins, legalized and routed, the flow's extraction
     - 199 moved
     - -38.0 ps
     - -98.4 ps

The last two go beyond the stage's edits and were tried only to see what is left. What limits the fix is the
depth of the new choice on engine 0's path, 31 gates and 673 ps at the slow corner in SLVT at fitting sizes,
together with the 38 ps by which the frozen tree clocks the count register before the engines. Closing it
needs fewer gates between the context state and the count register, which is a change of the RTL, or a later
capture clock, which the frozen tree rules out (run r37).

Before and after
----------------

Sign-off's slack check, each on its own output folder:

.. list-table::
   :header-rows: 1

   * - Figure
     - Layout kept (r37)
     - With the stage (8bfe68a)
   * - setup, ``func``, SS / TT / FF
     - -26.1 / +160.6 / +200.3 ps
     - -26.9 / +160.6 / +200.3 ps
   * - endpoints missing setup, sum
     - 4, 87.1 ps
     - 6, 95.2 ps
   * - setup, ``shift``, SS / TT / FF
     - +599.9 / +691.6 / +743.7 ps
     - +599.9 / +691.6 / +743.7 ps
   * - hold, SS / TT / FF, both modes
     - +18.5 / +16.4 / +9.4 ps
     - +18.5 / +16.4 / +9.4 ps
   * - flow's final report, setup, hold slow, hold fast
     - -38.0 (total -184.1), +16.9, +9.1 ps
     - -38.2 (total -189.7), +16.9, +9.1 ps
   * - SLVT share
     - 34,717 of 143,587 (24.2%)
     - 34,715 of 143,587 (24.2%)
   * - ``make check-eco-count``, added or moved
     - 22,183
     - 22,183

The 13 cells that the stage changed were all counted already. With the stage taken out, the rebuilt layout's
final report matches run r37's to the figure, and sign-off's slack check on it gives -26.1 ps at the same 4
endpoints again, so the first column is the layout as kept and the pending row still matches its failure.

Not run
-------

* ``make eco-equiv``, ``make eco-check-scan`` and ``make eco-check-reset-x``, since the stage does not stay in
  the flow. The layout as kept is run r37's, where they passed.
* The whole sign-off of either layout. Only the slack check was run.
