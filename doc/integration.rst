Integration notes for the hot-spot contour extractor
====================================================

``hsce`` is one hardened block in ASAP7 at 909 ps, and the die carries twelve of them, chained on the
configuration ring. It is handed over as GDS, an abstract LEF, timing models at the slow, typical and fast
corners, the routed netlist with its parasitics, and constraints for the functional and scan-shift modes.
These notes give what the die needs from the block and what the block expects from the die. What is seen at
the ports is specified in the interface note, and the structure in the plan.

The figures come from the re-frozen RTL, the RTL of run r33 (94ea9fa). It holds the bank order, the two-point
intake of the merger and the EPE unit, the linking changes of run r18, the stall for a taken push register,
the park macro written in every cycle that does not read it, and the wake rules of run r33. Synthesis gives
106,262 cells. Run r36 laid it out in the outline of the first freeze, with the cells at the linker spine's
east end held to 75% during global placement (run r34, setting of 227ed5b), built by ``make views
THREADS=8``, and ran its whole sign-off (``signoff run signoff/hsce.toml --record -j 3``). Pin counts were
read from r36's abstract, and clock arrivals and the slack left at the ports from its routed netlist and the
parasitics handed over with it (``hsce.spef``), by timing queries at one corner a session. Release 1.0
(commit b6f6ef8) is the first freeze, built from a clean checkout and run through sign-off in runs r25 and
r26. The re-frozen tree has not had a release run from a clean checkout. The block is not signed off (see
Open items).

Outline and keep-out
--------------------

The origin is the block's south-west corner. The die's process monitor takes the north-east corner, and the
block leaves it empty.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (r36)
   * - block (die of the level)
     - 387.418 x 243.636 um, 94,389 um2
   * - core
     - 383.3 x 239.2 um, about 2 um inside the block's edges
   * - keep-out
     - x = 309.935 to 387.418 um, y = 162.424 to 243.636 um (77.483 x 81.212 um)
   * - macros
     - 46 SRAM macros, pins on M4
   * - utilization of the core
     - 61.3% (sign-off's count in r36)
   * - signal wires
     - M2 to M7
   * - power grid
     - rails on M1 and M2, straps on M5 to M9, M8 and M9 for the grid alone

The outline is the one of the first freeze. The flow now gives die and core as fixed areas, so the larger
netlist of the re-freeze raised the utilization instead of the outline (run r27).

The keep-out holds no cell, wire or strap of the block (counted in r36's ``6_final.def``). The floorplan puts a
placement blockage and a routing obstruction on every layer over it.

The abstract leaves the keep-out free. ``hsce.lef`` blocks M1 to M9, the implant layers and the pad layer
with two rectangles each, one from y = 0 to 162.424 um over the whole width and one from there to the north
edge as far east as x = 309.935 um. No obstruction or pin shape lies in the keep-out, so the die can place its
process monitor there and route over it. The abstract's ``SIZE`` stays the full 387.418 x 243.636 um, because
a LEF outline is a rectangle and the platform's technology LEF defines no ``OVERLAP`` layer that could carry
the notch. A die whose placer checks overlap by the blocks' ``SIZE`` must therefore exempt the monitor. ``make
check-abstract`` fails on any shape in the keep-out and on any spot outside it that M1 to M9 leave open. This
abstract first came with run r13.

Pins
----

Pins were counted in r36's ``hsce.lef`` from their shapes. Every signal pin is one shape of 0.024 by 0.084 um,
its long side across the edge. No pin is on the north edge. The counts and layers are those of the first
freeze, and the positions along the edges have moved.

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
     - y = 0.8 to 70.6, the handshake and side-band pins at y = 62.2 to 62.7
   * - east
     - M4
     - 131
     - ``m_rec_tdata[127:0]``, ``m_rec_tvalid``, ``m_rec_tready``, ``m_rec_tlast``
     - y = 86.2 to 149.7, the handshake pins at y = 107.9 to 108.9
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
   * - ``s_gauge_tdata[25:0]``
     - 290.0 to 343.1
   * - ``s_gauge_tvalid``, ``s_gauge_tready``, ``s_gauge_tlast``
     - 350.4 to 350.7
   * - ``s_gauge_tdata[37:26]``, ``s_gauge_tdata[63:38]``
     - 0.8 to 1.8, 382.9 to 386.6
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_``, ``ring_out_``, ``rst_n``, ``scan_mode``
     - 341.0 to 364.9
   * - ``clk``, ``scan_en``
     - 234.4, 203.1
   * - ``scan_in[c]``, ``scan_out[c]``
     - 17.7 to 377.0, spread along the edge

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
     - 20,072 flip-flops, 48 macro clock pins
   * - ``ring_clk``
     - 10 ns, 10 ns
     - 27 ps, 8 ps
     - 205 flip-flops

The clocks are asynchronous to each other, and ``ring_clk`` must run at no more than a quarter of the ``clk``
frequency. Each clock has one tree from its south pin. The insertion delays below are taken midway between the
early and the late arrival, with the 5% derates, at each corner (r36).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow corner, min / mean / max (ps)
     - Fast corner, min / mean / max (ps)
   * - ``clk``, flip-flops
     - 316.9 / 330.6 / 354.5
     - 186.3 / 199.0 / 210.3
   * - ``clk``, macro clock pins
     - 323.3 / 339.1 / 354.9
     - 195.5 / 201.9 / 209.2
   * - ``ring_clk``, flip-flops
     - 148.7 / 151.2 / 152.0
     - 86.3 / 87.5 / 88.6

Each macro clock pin is a sink of the register tree, on a leaf buffer of its own beside the macro (run r13).
At the fast corner every one lies within -3.8 to +8.6 ps of the mean arrival at the registers that launch
into it (r36). The latest are the park queue's macro at +8.6 ps and edge-map bank 9 at +6.7 ps, within the
15 ps that the clock tree stage holds them to with placement parasitics. There the stage read -3.5 to
+8.1 ps (r36).

The timing models give the tree as the clock pin's clock-tree paths. For a rising ``clk`` these are 295 to
327 ps (shortest) and 349 to 381 ps (longest) at the slow corner, and 177 to 191 ps and 209 to 222 ps at the
fast corner, over input slews of 0 to 318 ps (r36).

Port budgets
------------

Each interface has one budget for both directions, from the locked limits (``signoff/hsce.limits.toml``) and
the constraints by mode (``constraints/hsce.sdc``). The budgets count from the mean clock arrival at the
block's flip-flops, which the sign-off gives as 330.4 ps at the slow corner, 246.6 ps at the typical and
199.7 ps at the fast one for ``clk``, and 152.2, 111.2 and 88.5 ps for ``ring_clk`` (r36). The die's side must
therefore meet each budget counted from that mean, not from the clock pin. The 262 port registers of ``clk``
lie within 8.8 ps of the mean at the slow corner and 7.0 ps at the fast one, against a bound of 45.5 ps.
The sign-off extracts its own parasitics from the routed database, and its slow mean lies 0.2 ps below the
330.6 ps that the handed-over parasitics give in the table of Clocks.

Minimum delays are 0 ps on every port. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
with 10 fF. The slack left is the worst over each interface's ports, in the functional mode for the data
ports and in shift for the scan ports (r36).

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
     - +303.4 / +348.4
     - +16.4 / +66.4
   * - ``s_gauge_``
     - 450 ps
     - func, shift
     - +208.2 / +249.6
     - +11.7 / +70.3
   * - ``m_rec_``
     - 410 ps
     - func, shift
     - +108.2 / +266.5
     - +13.4 / +72.5
   * - ``ring_in_``, ``ring_out_``
     - 4 ns on ``ring_clk``
     - func, shift
     - +5,365.2 / +5,759.8
     - +19.2 / +62.1
   * - ``scan_in``, ``scan_out``
     - 4 ns
     - shift
     - +5,702.6 / +5,586.6
     - +17.3 / +51.9

The worst input path of ``s_pix_`` (``s_pix_tdata[35]``) runs through five buffers put in by hold repair.
Those of ``s_gauge_`` and ``m_rec_`` start at handshake pins. ``s_gauge_tlast`` passes the ready register's
logic with no hold buffer, and ``m_rec_tready`` five hold buffers and then the output stage's skid logic. The
routed netlist holds 14,234 hold buffers in all (r36). By the endpoints whose worst hold path they lie on
(run r42), 9,705 serve scan inputs, 1,601 SRAM inputs (two an input on the median) and 275 the output ports,
and the SRAMs' clock pins arrive within -3.8 to +8.6 ps of their launching registers at the fast corner.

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
``scan_out[c]``. The chains were traced through r36's routed netlist by ``checks/scan_expect.tcl``, and their
lengths agree with the flow's scan report. On an inverting chain ``scan_out`` gives the complement of the bit
shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 4, 6 to 9, 11 to 14
     - ``clk``
     - 1,254
     - same
   * - 5, 10, 15
     - ``clk``
     - 1,255
     - inverted
   * - 16
     - ``ring_clk``
     - 202
     - same

The chains hold 20,269 of the 20,277 flip-flops. The four handshake flip-flops with asynchronous clear and the
four stages of the two reset synchronisers are on no chain. A full load takes 1,255 shift cycles, 12.6 us at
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
The grid's script is the one of the first freeze, and the special nets of both revisions' ``6_final.def`` are
the same, shape for shape (r36 and r37, and again in the release run r39).

Power and drop
--------------

Power is taken at the typical corner with the activity of the bench's workload run, and the macros at 2.5 mW
for each 256x128, 1.5 mW for each 256x64 and 1.0 mW for each smaller macro (r36). The activity run plays
only the workload case's first five frames and ``speckle`` (``+workload_frames=5``), because the full run at
the density limit does not pass yet. Those frames are the workload content of run r10. The re-frozen RTL
passes that run, and frames 0 to 3 each report the one truncation that the bench allows there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (r36)
   * - total
     - 276.8 mW, 2.9 W/mm2 over the block
   * - macros
     - 217.4 mW, of which 75 mW is their stated power and the rest their clock energy in Liberty
   * - flip-flops, clock tree, other logic
     - 28.5, 12.6 and 18.3 mW
   * - leakage, within the above
     - 6.4 mW
   * - static drop, ``VDD``
     - 1.10%, 7.7 mV at ``u_epe.stats_g[1]`` (325.5, 62.1)
   * - static drop, ``VSS``
     - 1.11%, 7.8 mV at ``u_epe.stats_g[0]`` (306.1, 61.7)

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
   * - ``hsce_slow.lib``, ``hsce_typ.lib``, ``hsce_fast.lib``
     - timing models at SS 0.63 V 100 C, TT 0.70 V 25 C and FF 0.77 V 0 C, in ps and fF
     - ``write_timing_model``, one corner a session, from the functional constraints without the driving
       cells and with no source latency
   * - ``hsce.v``
     - the routed netlist, 138,794 cells and 46 macros, without taps and fill
     - copied from ``6_final.v``
   * - ``hsce.spef``
     - the extracted parasitics, one set for every corner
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
no LVS deck (r36). The views of the release run (r39) have these checksums, which ``hsce.sha256`` lists. They
equal those of run r36 but for the GDS, whose library and cell records carry the date on which it was written,
and the typical model, which came in after r36.

.. code-block:: text

   7d7aa2f57dfb74ac2f28d4d8c7831a776b96fef7d2cab9cbc1b1f8d4d53b7807  hsce.gds
   8503968aca5584605735f8f42b8c3911b540b6f3a6337f1e559a2e5ff9286304  hsce.lef
   69d53cd2ba66e77f06ef51d012a4c33a42cc0a881c551b911879d28429f63b3a  hsce_slow.lib
   d0b112148337b55ea9cd0f2a4453b4dc2820a3312f4a49ce819f7ea4fc54131a  hsce_typ.lib
   e685ec9ae8bacb85d5f6243783e556732f50297a642dc01d1f6d9897fb9c688f  hsce_fast.lib
   d26028cdeca0ac1db5a8ad5e4fefd70e186749571ab7a903795e98af6d4ca923  hsce.v
   f102a3e7cc4fefdc891ac705a16d6c3000676de6470a9f8422d0048a0d3037fc  hsce.spef
   150ac9f30535f063ce26c7950e21559f566894b6a089b243a2511e8138d39f85  hsce_func.sdc
   00aa442f08a172ecdf403e495228e9823f19b5281e54c4a226ca335d4a757685  hsce_shift.sdc

Revisions
---------

Two revisions ship side by side. The base is the layout above, on the RTL of run r33. The second revision
carries the customer's late change, made as an ECO on the base's routed database, with its own sign-off
configuration (``signoff/hsce-eco.toml``). It changes the successor choice. When the straight neighbour is
closed and both diagonals are open, a context takes the side toward which its previous step turned, and the
left diagonal after a straight step. The interface note gives the base's rule.

What differs from the base:

* The successor choice, in ``hsce_choose`` of each engine.
* 26 flip-flops: two turn bits for each of the twelve contexts of the six engines, and bit 27 of the park
  queue's two output words. They join existing clock leaves of their units and existing scan chains, so the
  lengths of those chains change.
* The park ring's entry bits 28:27, which carry the turn record through parking. In the base bit 27 stays low
  and bit 28 marks only a late re-read.

The clock tree and the macros stay frozen, and at most 150 standard cells may be added or moved. Outline,
pins, grid and feed points must stay as above. The second revision's abstract has the base's checksum, and its
special nets are the base's (r39).

Run r43 laid the change out on r36's routed database with the patch of 2b440e4 (``make eco-layout THREADS=8``),
and the release run (r39) built it again from a clean checkout to the same DEF and netlist, built its views
(``make eco-views``) and signed it off (``make signoff-eco-whole``).

.. list-table:: Second revision on the re-frozen base (runs r43 and r39)
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off run and verdict
     - SIGNOFF OPEN, 23 checks passing; open: setup, the frozen placement, the cell count and the bench items
       (r39)
   * - standard cells added, removed, moved, resized
     - 9,860, 7,897, 6,901 and 17,007 (``make check-eco-count``), so 16,761 added or moved against at most
       150, and the check fails
   * - scan chain lengths, chains 0 to 16
     - as the base, but chains 7 and 8 with 1,255 flops, 9 with 1,264, 10 with 1,267 and 12 with 1,256
       (20,295 in all)
   * - setup and hold slack in the flow's final report
     - setup -39.9 ps at the slow corner (-1,594.5 ps in all), at the register of each cycle's truncations in
       the linking (``u_linking.truncations_q``), hold +16.7 ps at the slow corner and +9.2 ps at the fast one
   * - setup and hold slack, both modes, slow, typical and fast corners
     - setup -30.1 ps in ``func`` at the slow corner (67 endpoints, 359.9 ps in all), +158.7 ps typical,
       +186.9 ps fast, +601.3 ps in ``shift``; hold +9.3 ps at the fast corner (+18.4 slow, +16.3 typical)
   * - clock skew, clock slew, port skew
     - 39.0, 36.1 and 19.0 ps; the tree is the base's, with the 26 new flops as its only new sinks (r39)
   * - static drop, power
     - 1.11% (7.8 mV) on the worse rail, 277.8 mW at TT (r39)
   * - cells placed, SLVT share
     - 140,757 without taps and fill, of which 34,689 (24.6%) are SLVT (``checks/slvt_share.tcl`` on the
       routed netlist)
   * - utilization
     - 61.8% placed (r43)
   * - equivalence with the changed RTL
     - ``make eco-equiv`` passes both proofs in the release run (r39), and sign-off's equiv and rtl
       pass (r39)
   * - checksums of its views
     - in the table below (``make eco-views``, r39)

.. code-block:: text

   59986ce2a93cb81aad206ac36023341fbf28b992d171249ca6366bbfaeaf216f  hsce.gds
   8503968aca5584605735f8f42b8c3911b540b6f3a6337f1e559a2e5ff9286304  hsce.lef
   f9493f13e9f78177afece4a6347afde8018fa0c9a5e770a51a26b5fa292682d3  hsce_slow.lib
   3849a6ecf91c52fc36030019a45956ab57851638090c52772f9c61511e69a247  hsce_typ.lib
   e9cb48ce3abad64c4b2fc4bc368451fbb75b0eca50c74fbb2e2857e414500c61  hsce_fast.lib
   8716cbfd7f5f199e3ab8d066978936e04b979d24c3e7c993d61bdefc7084c547  hsce.v
   30f2876d46287c13fd900f8778fe995371e917f07a219b49d491bb1052bd8eab  hsce.spef
   a16753be6a6e5e55bbc420565f577cf63b9b68354126f375e2468d92b4622a55  hsce_func.sdc
   cc3b6172d12121421dfc1efb55103248f8872521445fc52bfc07d139c968f0a0  hsce_shift.sdc

Open items
----------

* The block is not signed off. The whole sign-off of the re-frozen base in the release run (r39) ends SIGNOFF
  OPEN, with 24 checks passing and five open, and ``signoff/pending`` lists each miss.

  * ``bench``: two runs fail on the re-frozen RTL, and each is kept as a failing test of a design miss. The
    workload run at the density limit truncates 159, 281 and 409 traces in frames 5 to 7 and leaves 2,981,
    5,354 and 11,541 linked pixels unsent there (review S11). The density run gives 7,137 pixels a kilocycle
    in ``one_parity_gauges`` (review S12), and ``limit_clusters`` reports 505 and 2,286 truncations (review
    S13). The claims run passes, ``held_branches`` included, and 14 of the 16 items pass.
  * ``gatesim``: both netlists fail the workload and density runs, and the other 20 items pass.
  * ``coverage`` and ``mutants`` cannot be measured while those runs fail. On r10's workload content and the
    RTL of the first freeze they gave 99.9% of lines, 99.8% of branches and 26 of 30 mutants caught.
  * ``goals``: the workload throughput gets no figure, since the workload run fails. The RTL gives 6,506 of
    8,000 pixels a kilocycle at the density limit of six linkers in that run, against 2,663 on the first
    freeze (run r11).

* Review L1 (the context-hold deadlock) and L2 (``held_branches`` truncating within the density limit) are
  closed by run r33 on this RTL. The context-hold model passes with one engine, and with two or more engines
  the liveness of the holds is argued rather than checked. L2 is closed only for the claims run's order of
  images. Played first after a reset, the image still truncates 21 traces on a full park ring (run r41).
* Four attempts in the RTL have missed the throughput goal (runs r15, r17, r18 and r23). The base is now
  frozen on the RTL of run r33, which keeps the bank order, the two-point intake and the linking changes of
  the third attempt and gives 6,506 pixels a kilocycle. The fourth (run r23) adds a write-back buffer in each
  bank port and reaches 6,694 at 114,101 cells. It stays a patch. The park macro's one port, which the parked
  traces of the dense frames keep busy, and the choose stage are the next limit (run r33).
* The second revision is not signed off. Its layout on r36 (run r43) takes on the whole resynthesized netlist
  and adds or moves 16,761 standard cells against the limit of 150, and its whole sign-off (r39) ends
  SIGNOFF OPEN with setup 30.1 ps short at the slow corner at 67 endpoints. The worst are the registers of
  each cycle's truncation count and engine 0's point registers, whose clocks arrive about 50 ps before that
  engine's context state. Useful skew on the count's clock pins met setup in a trial on run r37's layout, but
  adds clock buffers to a tree that the change must leave as it is, and sizing on the routed layout could not
  recover the miss (run r40). Neither an insertion where the choice is formed (run r19, on the first freeze)
  nor the choice's border kept in synthesis (run r35, 1,195 cells brought in) meets the cell limit. Its bench
  fails the workload, density and claims runs, as ``signoff/pending`` lists. The claims run's truncations come
  from the park ring's margin in ``held_branches``, which the base shares (run r41).
* Release 1.0 is commit c6a6350, which records the release run (r39), a ``make signoff`` of both revisions from a
  clean checkout of e36ca2e. Only the misses that ``signoff/pending`` lists stand there.
* The abstract's outline is still the full rectangle, since the technology LEF has no ``OVERLAP`` layer. Only
  its obstructions show the notch.
* Timing and power through the SRAM macros rest on typical-only views and are estimates.
* The bench's known weaknesses (the verification note, Known weaknesses) include two branches uncovered, the
  ``entry_guard`` phase relying on the design's scheduling, a ``thresholds`` case in which no bar depends on
  ``t_low``, a climbing check stricter than the interface note, an unproven bound of five closed frames, a
  seed ring whose rows no proof bounds, a crossing bound that is argued rather than proved, a park ring order
  that no model holds, and holds with two or more engines whose liveness is argued rather than checked.
* A woken trace that waits long for a context could be cut, since the design does not bound that wait
  (the interface note, Parking and truncation).
