Integration notes for the hot-spot contour extractor
====================================================

``hsce`` is one hardened block in ASAP7 at 909 ps, and the die carries twelve of them, chained on the
configuration ring. It is handed over as GDS, an abstract LEF, timing models at the slow and fast corners,
the routed netlist with its parasitics, and constraints for the functional and scan-shift modes. These notes
give what the die needs from the block and what the block expects from the die. What is seen at the ports is
specified in ``doc/interface.rst``, and the structure in ``doc/plan.rst``.

The figures come from run r10, the layout of commit 187fcaf built by ``make views`` and its whole sign-off
(``runs/r10_whole_signoff.rst``). Pin counts, clock arrivals and the slack left at the ports were read from
r10's views and routed database, with its extracted parasitics, by timing queries. The block is not signed
off (see Open items).

Outline and keep-out
--------------------

The origin is the block's south-west corner. The die's process monitor takes the north-east corner, and the
block leaves it empty.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (r10)
   * - block (die of the level)
     - 387.418 x 243.636 um, 94,389 um2
   * - core
     - 383.3 x 239.2 um, about 2 um inside the block's edges
   * - keep-out
     - x = 309.935 to 387.418 um, y = 162.424 to 243.636 um (77.483 x 81.212 um)
   * - macros
     - 46 SRAM macros, pins on M4
   * - utilization of the core
     - 59.0%
   * - signal wires
     - M2 to M7
   * - power grid
     - rails on M1 and M2, straps on M5 to M9, M8 and M9 for the grid alone

The keep-out holds no cell, wire or strap of the block (counted in r10's ``6_final.def``). The floorplan puts a
placement blockage and a routing obstruction on every layer over it.

The abstract leaves the keep-out free. ``hsce.lef`` blocks M1 to M9, the implant layers and the pad layer
with two rectangles each, one from y = 0 to 162.424 um over the whole width and one from there to the north
edge as far east as x = 309.935 um. No obstruction or pin shape lies in the keep-out, so the die can place its
process monitor there and route over it. The abstract's ``SIZE`` stays the full 387.418 x 243.636 um, because
a LEF outline is a rectangle and the platform's technology LEF defines no ``OVERLAP`` layer that could carry
the notch. A die whose placer checks overlap by the blocks' ``SIZE`` must therefore exempt the monitor. ``make
check-abstract`` fails on any shape in the keep-out and on any spot outside it that M1 to M9 leave open. This
abstract first came with run r13 (``runs/r13_macro_clock.rst``).

Pins
----

Pins were counted in r10's ``hsce.lef`` from their shapes. Every signal pin is one shape of 0.024 by 0.084 um,
its long side across the edge. No pin is on the north edge.

.. list-table::
   :header-rows: 1

   * - Side
     - Layer
     - Pins
     - Ports
     - Along the edge (um)
   * - west
     - M4
     - 133
     - ``s_pix_tdata[127:0]``, ``s_pix_tvalid``, ``s_pix_tready``, ``s_pix_tlast``, ``s_pix_tuser[1:0]``
     - y = 0.8 to 70.6, the handshake and side-band pins at y = 61.7 to 62.5
   * - east
     - M4
     - 131
     - ``m_rec_tdata[127:0]``, ``m_rec_tvalid``, ``m_rec_tready``, ``m_rec_tlast``
     - y = 61.2 to 86.9
   * - south
     - M5
     - 125
     - ``s_gauge_`` (67), ``ring_clk``, ``ring_rst_n``, ``ring_in_`` (9), ``ring_out_`` (9), ``scan_en``,
       ``scan_mode``, ``scan_in[16:0]``, ``scan_out[16:0]``, ``clk``, ``rst_n``
     - x = 0.8 to 386.6
   * - over the block
     - M9
     - 38 straps each
     - ``VDD``, ``VSS``
     - see Supply

On the south edge the ports are grouped as follows.

.. list-table::
   :header-rows: 1

   * - Ports
     - x (um)
   * - ``s_gauge_tdata[25:0]``, ``s_gauge_tvalid``, ``s_gauge_tready``, ``s_gauge_tlast``
     - 312.3 to 344.4
   * - ``s_gauge_tdata[37:26]``, ``s_gauge_tdata[63:38]``
     - 0.8 to 1.8, 382.9 to 386.6
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_``, ``ring_out_``, ``rst_n``, ``scan_mode``
     - 339.8 to 348.2
   * - ``clk``, ``scan_en``
     - 225.5, 219.4
   * - ``scan_in[c]``, ``scan_out[c]``
     - 18.8 to 380.3, spread along the edge

``s_gauge_tdata[63:26]`` and bits 15:12 of each pixel slot of ``s_pix_tdata`` are read by nothing and must be
zero by the interface note, so the die ties them low.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period, ``func`` and ``shift``
     - Uncertainty, setup and hold
     - Sinks
   * - ``clk``
     - 909 ps, 10 ns
     - 27 ps, 8 ps
     - 18,066 flip-flops, 48 macro clock pins
   * - ``ring_clk``
     - 10 ns, 10 ns
     - 27 ps, 8 ps
     - 205 flip-flops

The clocks are asynchronous to each other, and ``ring_clk`` must run at no more than a quarter of the ``clk``
frequency. Each clock has one tree from its south pin. The insertion delays below are taken midway between the
early and the late arrival, with the 5% derates, at each corner (r10).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow corner, min / mean / max (ps)
     - Fast corner, min / mean / max (ps)
   * - ``clk``, flip-flops
     - 313.2 / 327.6 / 373.2
     - 182.2 / 197.7 / 237.7
   * - ``clk``, macro clock pins
     - 333.1 / 363.9 / 420.4
     - 200.1 / 222.0 / 275.5
   * - ``ring_clk``, flip-flops
     - 140.6 / 141.5 / 142.6
     - 81.1 / 82.8 / 84.7

The latest macro clock pins are those of ten edge-map banks in the north half (16 to 19 and the odd banks from
21 to 31), whose clock buffers are driven from far away (run r12). Run r13 leaves the macro clock pins to the
tree builder, and its routed macro clock pins come within -2.0 to +15.3 ps of the registers that launch into
them at the fast corner, against up to 70.2 ps in r10. Its whole sign-off and views are still to come, so the
figures of this section stay r10's. The timing models give the tree as the clock
pin's clock-tree paths. For ``clk`` these are 295 to 328 ps (shortest) and 419 to 451 ps (longest) at the slow
corner, and 174 to 188 ps and 277 to 290 ps at the fast corner, over input slews of 0 to 319 ps.

Port budgets
------------

Each interface has one budget for both directions, from the locked limits (``signoff/hsce.limits.toml``) and
the constraints by mode (``constraints/hsce.sdc``). The budgets count from the mean clock arrival at the
block's port registers, which the sign-off gives as 327.1 ps at the slow corner, 244.7 ps at the typical and
198.7 ps at the fast one for ``clk``, and 141.1, 103.6 and 82.8 ps for ``ring_clk`` (r10). The die's side must
therefore meet each budget counted from that mean, not from the clock pin. The port registers lie within
11.3 ps of the mean at the slow corner, against a bound of 45.5 ps.

Minimum delays are 0 ps on every port. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
with 10 fF. The slack left is the worst over each interface's ports, in the functional mode for the data
ports and in shift for the scan ports (r10).

.. list-table::
   :header-rows: 1

   * - Interface
     - Input and output delay
     - Modes
     - Setup slack left, slow corner, in / out (ps)
     - Hold slack left, fast corner, in / out (ps)
   * - ``s_pix_``
     - 360 ps
     - func, shift
     - +264.2 / +299.9
     - +28.8 / +44.1
   * - ``s_gauge_``
     - 450 ps
     - func, shift
     - +165.3 / +239.9
     - +18.0 / +50.9
   * - ``m_rec_``
     - 410 ps
     - func, shift
     - +134.4 / +245.7
     - +21.8 / +38.3
   * - ``ring_in_``, ``ring_out_``
     - 4 ns on ``ring_clk``
     - func, shift
     - +5,568.9 / +5,762.0
     - +13.5 / +43.6
   * - ``scan_in``, ``scan_out``
     - 4 ns
     - shift
     - +5,649.5 / +5,450.3
     - +24.0 / +23.4

In the functional mode the scan ports are not timed. The SDC views name the budgets' reference as a register
clock pin (``-reference_pin``), the one nearest the mean, so they serve with the netlist and its parasitics.
With the timing models, the die counts each budget from the clock pin plus the mean insertion delay above.

Resets
------

Each reset asserts at once and is released through a two-stage synchroniser in its own clock domain. The
interface note (Resets) gives what each one clears and keeps.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Minimum length
     - Logic acts from
     - Timed as
   * - ``rst_n``
     - ``clk``
     - 4 ``clk`` cycles
     - the third rising edge after the pin rises, the second with ``scan_mode`` high
     - at most 909 ps from the pin, no hold check
   * - ``ring_rst_n``
     - ``ring_clk``
     - 4 ``ring_clk`` cycles
     - as for ``rst_n``, on ``ring_clk``
     - at most 5 ns from the pin, no hold check

No transfer completes at a rising edge that comes 1.0 ns or more after its reset falls, because
``s_pix_tready``, ``s_gauge_tready``, ``m_rec_tvalid`` and ``ring_out_valid`` are then cleared. Either reset may
be applied alone, and neither waits for a handshake across the clocks. In scan shift the tester holds both
resets high.

Scan
----

With ``scan_mode`` and ``scan_en`` high and both clocks at 10 ns, each chain shifts from ``scan_in[c]`` to
``scan_out[c]``. The chains were traced through r10's routed netlist by ``checks/scan_expect.tcl``. On an
inverting chain ``scan_out`` gives the complement of the bit shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 5, 10
     - ``clk``
     - 1,128
     - same
   * - 1 to 4, 6 to 9, 11 to 15
     - ``clk``
     - 1,129
     - inverted
   * - 16
     - ``ring_clk``
     - 202
     - same

The chains hold 18,263 of the 18,271 flip-flops. The four handshake flip-flops with asynchronous clear and the
four stages of the two reset synchronisers are on no chain. A full load takes 1,129 shift cycles, 11.3 us at
100 MHz.

Supply
------

The die feeds the block through bumps on a 40 um grid counted from the block's south-west corner. Each bump's
16 um pad lands on the M9 strap of its net that lies wholly under it, at the pad's centre and at its north and
south edges. ``signoff/hsce_feed_points.toml`` lists these points for the sign-off, and ``make feed-points``
writes them again from the floorplan's straps.

.. list-table::
   :header-rows: 1

   * - Net
     - Bumps
     - Feed points
     - M9 straps in the LEF
   * - ``VDD``
     - 56, at (20 + 40 *i*, 20 + 40 *j*) um
     - 168
     - 38, at x = 8.7 + 10 *k* um
   * - ``VSS``
     - 50, at (40 + 40 *i*, 40 + 40 *j*) um
     - 141
     - 38, at x = 11.3 + 10 *k* um

The straps are 1.6 um wide and run from y = 2.2 to 241.4 um. Those from x = 308 um eastward stop at
y = 161.4 um, below the keep-out. Bumps over the keep-out feed nothing. The pads of the two ``VSS`` bumps at
y = 160 um reach into the keep-out and feed the straps below it, and the top row of ``VSS`` pads (y = 240 um)
overhangs the block's north edge by 4.4 um. M8 carries straps of the same width and pitch east-west, under M9.

Power and drop
--------------

Power is taken at the typical corner with the activity of the bench's workload run, and the macros at 2.5 mW
for each 256x128, 1.5 mW for each 256x64 and 1.0 mW for each smaller macro (r10). The activity run now plays
only the workload case's first five frames and ``speckle`` (``+workload_frames=5``), which is the content
that r10 ran, because the full run at the density limit does not pass yet.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (r10)
   * - total
     - 252.0 mW, 2.7 W/mm2 over the block
   * - macros
     - 209.7 mW, of which 75 mW is their stated power and the rest their clock energy in Liberty
   * - flip-flops, clock tree, other logic
     - 21.2, 10.6 and 10.5 mW
   * - leakage, within the above
     - 6.3 mW
   * - static drop, ``VDD``
     - 1.16%, 8.1 mV at ``u_epe.stats_g[1]`` (325.5, 62.1)
   * - static drop, ``VSS``
     - 1.16%, 8.1 mV at ``u_epe.stats_g[0]`` (306.1, 61.7)

The drop is static, with ideal supplies at the feed points, against a limit of 2% a rail (14 mV at 0.7 V).
The plan gives the block the whole 2%, so the drop in the die's own network up to the bumps adds to these
figures. Power and drop are estimates, since the macros' power is only what their Liberty and the
specification state, and the activity comes from a run without cell delays.

Hand-off views
--------------

``make views`` builds the views from the routed database into ``build/hsce/views/``. Each stage of the flow
runs again only when the checksums of its inputs change, and the views follow the final stage.

.. list-table::
   :header-rows: 1

   * - File
     - Content
     - Made by
   * - ``hsce.gds``
     - the merged layout, database unit 0.25 nm
     - the flow's GDS merge, copied from ``6_final.gds``
   * - ``hsce.lef``
     - the abstract, 387.418 x 243.636 um, 389 signal pins, ``VDD`` and ``VSS`` as M9 straps
     - ``write_abstract_lef -bloat_occupied_layers``, with the slow corner loaded, its obstructions then cut
       back around the keep-out (``flow/write_views.tcl``)
   * - ``hsce_slow.lib``, ``hsce_fast.lib``
     - timing models at SS 0.63 V 100 C and FF 0.77 V 0 C, in ps and fF
     - ``write_timing_model``, one corner at a time, from the functional constraints without the driving
       cells and with no source latency
   * - ``hsce.v``
     - the routed netlist, 122,978 cells and 46 macros, without taps and fill
     - copied from ``6_final.v``
   * - ``hsce.spef``
     - the extracted parasitics, one set for both corners
     - copied from ``6_final.spef``
   * - ``hsce_func.sdc``, ``hsce_shift.sdc``
     - the constraints of each mode, written whole against the built tree
     - ``write_sdc`` after reading ``constraints/func.sdc`` or ``shift.sdc``
   * - ``hsce.sha256``
     - the checksums of the files above
     - make

The SRAM macros are the platform's abstract models. The GDS holds empty cells under their names, and their
timing is a typical view with a 10% derate, so every timing figure through them is an estimate. The sign-off
checked DRC on 195 of the block's 975 windows and LVS by tracing metal and vias to the pins, since the kit has
no LVS deck. The views of r10 have these checksums:

.. code-block:: text

   d6f5c217e597878267ffe76d69c4a1242e2880618fc5ff0b055749e3fa7c8769  hsce.gds
   02f28afdae3a8d59b8b66a4d867944be88ab3101948e6243068976a558b556de  hsce.lef
   0173dc1baeb7ffd862afafca8f4df302c4899a2430f3ecae185049a545bcf510  hsce_slow.lib
   abe50d973ad138faebf99f8e5433b00eaed19dd67f1ffd0aa3aedba20fba48d3  hsce_fast.lib
   f2f2415783f2e70806e5124814c1983ce9301f862a85ea2a821ef4570468016d  hsce.v
   fcc769b063dc783599b88ff848b725703169a2e67cf80988f5f89bbca17ffc62  hsce.spef
   baa5c111672748c2b4f60b46c7f27d133773ca89a2892c887536bafdf96c1a76  hsce_func.sdc
   6addbeecac9fc5011692fc5d6b530560dab74495dc8c97acbb18a8297c146db6  hsce_shift.sdc

Revisions
---------

Two revisions ship side by side. The base is the layout above, with the RTL frozen at aa0d82e. The second
revision carries the customer's late change, made as an ECO on the base's routed database, with its own
sign-off configuration (``signoff/hsce-eco.toml``). It changes the successor choice. When the straight
neighbour is closed and both diagonals are open, a context takes the side toward which its previous step
turned, and the left diagonal after a straight step. The interface note gives the base's rule.

What differs from the base:

* The successor choice, in ``hsce_choose`` of each engine.
* 24 turn flip-flops, two bits for each of the twelve contexts of the six engines. They join existing clock
  leaves of their engines and existing scan chains, so the lengths of those chains change.
* The park ring's entry bits 28:27, low in the base, which carry the turn record through parking.

The clock tree and the macros stay frozen, and at most 150 standard cells may be added or moved. Outline,
pins, grid and feed points must stay as above.

.. list-table:: Second revision: TO BE FILLED FROM THE ECO'S SIGN-OFF RUN
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off run and verdict
     - to be filled from the ECO's sign-off run
   * - standard cells added, moved
     - to be filled from the ECO's sign-off run
   * - scan chain lengths, chains 0 to 16
     - to be filled from the ECO's sign-off run
   * - setup and hold slack, both modes, slow and fast corners
     - to be filled from the ECO's sign-off run
   * - static drop, power
     - to be filled from the ECO's sign-off run
   * - equivalence with the changed RTL
     - to be filled from the ECO's sign-off run
   * - checksums of its views
     - to be filled from the ECO's sign-off run

Open items
----------

* The block is not signed off. Sign-off of r10 ends SIGNOFF OPEN on the workload throughput goal, 4,294 of
  8,000 pixels a kilocycle, which ``signoff/pending`` lists. Traces crowded into a few rows share edge-map
  banks (review S7), and the merger and EPE intake of one point a cycle are the next limit (review S8).
* The second revision has no sign-off yet, and its figures above are open.
* The abstract's outline is still the full rectangle, since the technology LEF has no ``OVERLAP`` layer. Only
  its obstructions show the notch.
* The macro clock fix of run r13 (14,835 hold buffers against r10's 18,173) has been through part of the
  sign-off only. The figures and checksums in these notes are r10's until a whole sign-off of that layout.
* Timing and power through the SRAM macros rest on typical-only views and are estimates.
* The bench's known weaknesses (the verification note, Known weaknesses): two branches uncovered, the
  ``entry_guard`` phase relying on the design's scheduling, a ``thresholds`` case in which no bar depends on
  ``t_low``, a climbing check stricter than the interface note, an unproven bound of five closed frames, and a
  seed ring whose rows no proof bounds.
* A woken trace that waits long for a context could be cut, since the design does not bound that wait
  (the interface note, Parking and truncation).
