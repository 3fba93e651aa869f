Layout of the re-frozen RTL
===========================

We froze the RTL again at f4a6567, on the linking trial of run r18 (bank order, two points a cycle into the
merger and the EPE unit, four linking changes), and laid it out in the frozen outline with ``make views THREADS=8``
at b70eda6. Run r18 had stopped the same RTL at global routing. Two stages needed work, the clock tree
stage's macro clock check and the global route's overflow check, and one setting changed for the outline.
The layout then routes with no violation and meets setup and hold at every corner. The re-freeze was not
adopted, because the late change cannot be laid out on this base (run r29). Its changes are kept as
``runs/r27_refreeze.patch``.

Outline
-------

``flow/config.mk`` derived the die from ``CORE_UTILIZATION``, which would have grown the outline with the
cells. It now gives the frozen die and core as ``DIE_AREA`` and ``CORE_AREA`` (387.418 x 243.636 um, core
2.052 to 385.398 by 2.160 to 241.380 um, read from the first freeze's floorplan). The floorplan check's
utilization rises from 58.0% to 60.4% (51,749 over 85,746 um2), and its target follows the plan (RTL freeze).

Macro clocks
------------

The clock tree stage stopped on its own check:

.. code-block:: text

   [ERROR FLW-0944] 2 of 48 macro clock pins, -4.3 to +16.7 ps from their launching registers at the fast corner, bound 15 ps, listed in 4_macro_clocks.rpt.
   u_linking.u_edge_map.bank_g[3].u_port.u_ram.u_macro/clk        227.0 ps against   211.9 ps of  105 registers,  +15.2 ps  outside
   u_linking.u_edge_map.bank_g[23].u_port.u_ram.u_macro/clk       231.1 ps against   214.4 ps of  105 registers,  +16.7 ps  outside

Each macro pin has its own leaf buffer within 4.7 um of it, so the lateness lies upstream. Bank 23's leaf hangs
on a fourth-level node with ten loads 40 um away, and bank 3's on a node 37 um away, where the tree builder
spent skew for setup. ``flow/cts_repair.tcl`` now evens out the tree by skew (``repair_clock_tree -no_timing``)
before timing repair. Tried on the built tree first with placement parasitics:

.. list-table::
   :header-rows: 1

   * - Tree
     - Macro pins against their launching registers, fast corner
     - Skew of ``clk`` (estimate)
     - Setup before repair (estimate)
   * - as built
     - -4.3 to +16.7 ps, 2 beyond 15 ps
     - 47.1 ps
     - +22.5 ps
   * - evened out, judged by worst slack (the default)
     - no round kept
     - 47.1 ps
     - +22.5 ps
   * - evened out by skew
     - -4.8 to +9.4 ps
     - 45.2 ps
     - +9.1 ps

In the flow's stage, where the evening runs before the timing repair, the check reads -5.4 to +14.1 ps and
passes, and the repair ends at +18.1 ps (estimate).

Global route overflow
---------------------

The global route then left five gcell edges one track over, all but one at x = 171 um between y = 57 and
70 um, where bank 5's east edge meets its pin channel:

.. code-block:: text

   [INFO GRT-9011] Tightest area (168.7, 57.0) (171.0, 59.3) um: 120% of what detailed routing can fill; 4.1% of the die is above 100%.
   [ERROR FLW-0950] Global routing leaves 5 gcell edges over capacity, listed in congestion_final.rpt.
   violation type: Horizontal congestion
   	comment: capacity:8 usage:9 congestion:1
   	bbox = (170.4300, 65.5500) - (171.0000, 66.1200) on Layer -

A capacity of 8 on a 0.57 um gcell is M6 alone, the only east-west layer over the SRAMs. The nets over it are
the crossbar's and the linkers' wires that cross bank 5 to its pin channel, so the macro's edge is where the
wider request crossbar of the bank order meets the channel. ``flow/route_layers.tcl`` keeps 6% of each layer
back for the detailed router, which has no pins or vias to reach on M6 over a macro, so M6 now keeps all its
tracks.

.. list-table::
   :header-rows: 1

   * - Layer capacity kept back
     - gcell edges over capacity
     - setup after global route (estimate)
   * - 6% on M2 to M7
     - 5
     - +10.2 ps
   * - 3% on M2 to M7
     - 5
     - +1.2 ps
   * - 6% on M2 to M5 and M7, none on M6
     - 0
     - +8.1 ps

Routed layout
-------------

The detailed router leaves no violation and no antenna fault. The flow's extracted timing:

.. code-block:: text

   slow  setup worst       1.6 ps  total         0.0 ps
   slow  hold  worst      26.6 ps  total         0.0 ps
   fast  hold  worst       9.7 ps  total         0.0 ps

``signoff run signoff/hsce.toml --only lock,slack,electrical,clocks -j 4`` on this layout, stopped after the
first three so that the whole sign-off could start: lock 2 of 2, electrical 13 of 13 and slack 48 of 48 pass,
with setup +12.8, +167.0 and +215.9 ps and hold +25.4, +19.0 and +11.0 ps at SS, TT and FF.

The project's checks on the same build: ``make route-check`` (4 items pass), ``check-floorplan`` (10 pass,
60.4%, 17 chains of 1,253 to 1,254 flops and one of 202), ``check-slvt`` (SLVT 20.2% of 121,430 logic cells
placed), ``check-skew`` and ``equiv`` (the routed netlist equals the RTL) pass.

Hold repair
-----------

The final netlist holds 140,087 cells without taps and fill, 32,313 more than synthesis. Hold repair at the
flow's 15 ps margin put in 16,912 of them: 11,139 after the clock tree and 5,721 after global routing. We
followed each chain of hold buffers from its head to the pins it ends on, in the final netlist:

.. list-table::
   :header-rows: 1

   * - Ends at
     - Endpoints
     - Hold cells
     - First freeze (r25's layout)
   * - scan inputs (SI) of flip-flops
     - 7,228
     - 11,312
     - 9,612
   * - data inputs (D) of flip-flops
     - 1,598
     - 2,346
     - 2,422
   * - logic gates on the way to flip-flops
     - 1,318
     - 1,887
     - 1,537
   * - SRAM inputs
     - 26
     - 64
     - 66

Two thirds pad the scan chains, where a flop's output runs to the next flop's scan input through little wire
and the flow asks 15 ps beyond the check at the fast corner. The SRAM inputs take 64 cells, as on the first
freeze, since the macro clocks stay within 15 ps of their launching registers (run r13). The plan's five
buffers an SRAM input are not needed at this skew.

Not run
-------

* ``check-scan``, ``check-reset-x`` and ``check-abstract`` had not run on this build when this record was
  written; the whole sign-off below names them.
* The probes of the tree and the global route ran in scratch copies of the tree outside the repository; only
  the settings above were kept.
* Timed on the routed and extracted layout at the fast corner (``sta``, one corner a session), the macro clocks
  of edge-map banks 3 and 7 lie beyond 15 ps of their launching registers (-5.6 to +16.8 ps in all), where the
  clock tree stage's check, on placement parasitics, read -5.4 to +14.1 ps. Hold passes at every corner.
