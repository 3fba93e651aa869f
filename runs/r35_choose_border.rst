Late change: a base synthesized with the choice's border kept
=============================================================

The late change alters only ``hsce_choose`` and the turn record that the linker already carries (interface
specification, Traces). Run r19 found that the flow's synthesis optimizes across module borders, so the choice
is folded into its consumers, the step directions and the branch flag are built beside ``next_direction``,
and the turn registers go because their only reader, the choice's ``turn`` input, is unused in the base. The
netlist update of the late change's layout stage then brings in several thousand cells. We asked how many
cells the change would need if the base were synthesized with the choice's border kept strictly and every
other border optimized as today, a choice that a new RTL freeze could take. The RTL is the re-frozen tree of
runs r18 and r27 (88b409a).

Method
------

``make eco-border-count THREADS=3`` at 28140dc synthesizes the base and the patched RTL with the choice's
border kept (``tools/synth_choose_border.tcl``). No logic and no constant crosses the ports of the six
``hsce_choose`` instances, each is built in place with the times of the whole design, and the rest is
optimized across its borders as before. The synthesized base is then linked without a floorplan and takes on
the patched netlist by the same netlist update as the late change's layout stage. The update proves which nets
of the two netlists are equal and brings in only gates whose function is new. We count the cells that it
brings in and the base cells that it drops, by unit, from the instance names. A cell that the update names
itself takes the unit of the cells and nets that it connects, the choice first. A base cell replaced by a new
cell under its own name counts on both sides, so each split adds up to the update's own totals.

The flow's own pair is counted the same way. Its two netlists were copied from the build folder of the
re-frozen tree, whose synthesis stamps match this tree's inputs. ``ECO_BORDER_MODE=ports`` gives a second
variant, in which the choice is built once for all six engines and the patched run keeps the base's times at
every module border. Both variants were run twice, by hand and by make, with the same netlists.

Synthesis
---------

Slack is the synthesis estimate of the layout (wires, clock tree, port buffers) at the 909 ps clock, and in
brackets the worst slack by ideal clocks and fan-out wires before repair.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Registers
     - Area (um2)
     - Slack (ps)
     - Choice cells, six engines
   * - flow, base
     - 107,774
     - 20,265
     - 51,009.6
     - 0 (-250.9)
     - folded
   * - flow, patched
     - 108,999
     - 20,293
     - 51,126.0
     - +6 (-308.9)
     - folded
   * - border kept in place, base
     - 109,171
     - 20,353
     - 51,053.1
     - -1 (-232.2)
     - 1,338
   * - border kept in place, patched
     - 109,638
     - 20,353
     - 51,087.6
     - +2 (-329.7)
     - 1,600
   * - choice built once, base
     - 106,228
     - 20,353
     - 50,741.1
     - -175 (-276.1)
     - 708
   * - choice built once, patched
     - 106,321
     - 20,353
     - 50,751.5
     - -163 (-286.4)
     - 804

The bordered base keeps all 24 turn registers (``u_linking.u_link_g[*].u_linker.turn[*][*]``) and the four park
output bits that carry the turn record (``u_linking.u_queues.park_out[0..1][27..28]``), because the choice's port
still reads them. The patched netlist has the same 20,353 registers. The bordered base also keeps 60 bits of
``u_out.epe_point`` that the flow's synthesis does not, which we did not look into. The in-place variant costs
43.5 um2 and misses the clock by 1 ps by the estimate, where the flow meets it with none to spare. The built-once
variant is not the flow with one border kept: the synthesis then builds the other modules once as well, with
guessed shares of the period at their borders, and misses the clock by 175 ps by its estimate.

Cells of the change
-------------------

The count's summary for the flow's pair and for the border kept in place:

.. code-block:: text

   added choose 0 (0 flops) linker 1109 (24 flops) elsewhere 3068 (4 flops)
   removed choose 0 linker 600 elsewhere 1023
   replaced choose 0 linker 69 elsewhere 493

   added choose 885 (0 flops) linker 99 (0 flops) elsewhere 5 (0 flops)
   removed choose 299 linker 47 elsewhere 2
   replaced choose 204 linker 2 elsewhere 0

Replaced cells count both as brought in and as dropped.

.. list-table::
   :header-rows: 1

   * - Pair
     - Cells brought in: choice, linker, elsewhere, total
     - Of them flops
     - Base cells dropped: choice, linker, elsewhere, total
   * - flow
     - folded, 1,178, 3,561, 4,739
     - 28
     - folded, 669, 1,516, 2,185
   * - border kept in place
     - 1,089, 101, 5, 1,195
     - 0
     - 503, 49, 2, 554
   * - choice built once
     - 538, 3, 2, 543
     - 0
     - 167, 12, 0, 179

In the flow's pair the change spreads well beyond the engines. Of the 3,561 cells brought in elsewhere, 1,983
lie at the level of ``u_linking``, where cross-border optimization placed the engines' logic, 960 in the
edge map's bank ports, 592 are cells that the update made itself without a path, and 26 are in the ring node
and the queues. The 28 flops are the 24 turn registers and the four park bits. On the first freeze's RTL, run
r19 counted 10,081 cells of the patched synthesis without a function in the routed base, by their values on
random states. The update needs fewer because it reuses nets that it proves equal and moves pins to them.

With the border kept in place, the change stays in the engines. The five cells elsewhere are identity bit 4 in the
ring node. The 101 in the linker most likely come from its resynthesis, since the times at the choice's ports
moved. The choice itself is the cost. Built for the link loop's timing it has about 220 cells an engine in the
base and 270 patched, and the new tie term restructures it, so 1,089 cells come into the six choices, 316 of them
inverters, ties and buffers that the update adds itself. Built once, with the base's times kept at the other
borders, the rest stays as it was and 538 cells come into the choice, about 90 an engine.

For scale we synthesized ``hsce_choose`` alone for area, without a clock, as run r19 did (80 cells in the base, 79
patched), and counted the update on that pair with ``ECO_TOP=hsce_choose``: 22 cells come (15 gates of the new
netlist, six inverters or buffers, one replaced) and three go, 132 for six engines. We then put these two netlists
in place of ``hsce_choose.v`` in copies of the base and the patched RTL under the build folder and synthesized
both with the border kept in place, by hand. The count falls to 271 cells brought in (130 in the choice, 136 in
the linker, five elsewhere) and 106 dropped, but the estimate misses the clock by 444 ps in the base and 568 ps
patched, on paths from an engine's context registers through the choice's cells. A choice built for area does not
fit the link loop.

What it means for the limit
---------------------------

* With the border kept, the change needs no new flops. The turn record and the park bits are already
  registers of the base, so they join its clock tree and scan chains like every other register.
* The gates are still far over the limit of 150 standard cells added or moved: 1,195 brought in with the
  choice built in place, 543 with the choice built once (which costs 175 ps of the estimate), against 4,739 for
  the flow's pair. A layout adds repair buffers and moved cells on top of this: on the routed base the flow's
  layout stage added or moved 7,811 (run r19) to 15,603 cells (run r24).
* Only a choice built for area comes near the limit (271 cells, about 137 of them for the choice and the
  identity alone), and it misses the clock by 444 ps. A base that already holds both revisions (run r19,
  revision select) remains the only trial that met the limit.

Not run
-------

* No layout of either bordered base and no late-change layout on one. The bordered counts, 1,195 and 543
  cells, are several times the limit before any repair, so a layout's needs were not worked out.
* No equivalence proof of the bordered netlists against their RTL. Synthesis reported its own self-check
  as proved for each step in both in-place runs.
* No timing beyond the synthesis estimate, no bench, no sign-off check.
* The count was seen to fail on a bad input: with the patched netlist missing, it stopped on the missing
  file with exit status 1.
