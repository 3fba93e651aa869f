Integration notes for the hot-spot contour extractor
====================================================

``hsce`` is one hardened block in ASAP7 at 909 ps, and the die carries twelve of them, chained on the
configuration ring. It is handed over as GDS, an abstract LEF, timing models at the slow, typical and fast
corners, the routed netlist with its parasitics, and constraints for the functional and scan-shift modes.
These notes give what the die needs from the block and what the block expects from the die. What is seen at
the ports is specified in the interface note, and the structure in the plan.

The figures come from the RTL of run r49, the re-frozen RTL of run r33 with the tall-frame and writer mends of
00558b1, the frame mends of run r48 and the short-frame hold of run r49. It holds the bank order, the two-point
intake of the merger and the EPE unit, the linking changes of run r18, the stall for a taken push register, the
park macro written in every cycle that does not read it, and the wake rules of run r33. A complete frame reads as
8,191 written rows, and the edge-map writer has a second seed register. The edge rows take the row slots in turn
across frames, frames of one to three rows take none, the writer starts rows of the linking frame and the next
one only, and a shared configuration copy stays in use until the later of its frames has sent its record. The
input stops while five closed frames wait for their records. Synthesis gives 109,166 cells (sign-off's count).
Run r49 laid it out in the outline of the first freeze, with the cells at the linker spine's east end held to 75%
during global placement (run r34, setting of 227ed5b), and signed it off with ``make signoff
SIGNOFF_RECORD=--record`` at e0b163d. Figures that name r45 were read on run r45's layout of the RTL before the
frame mends and were not measured again. The hold buffers by endpoint need timing queries on the routed netlist,
so those figures are r36's.

Release 1.0 (commit c6a6350) is the earlier release, on the re-frozen RTL before the mends, laid out in run
r36 and run through ``make signoff`` from a clean checkout in run r39. Run r49's layout replaces it. It was
not a release run from a clean checkout, and the block is not signed off either (see Open items).

Outline and keep-out
--------------------

The origin is the block's south-west corner. The die's process monitor takes the north-east corner, and the
block leaves it empty.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (r49)
   * - block (die of the level)
     - 387.418 x 243.636 um, 94,389 um2
   * - core
     - 383.3 x 239.2 um, about 2 um inside the block's edges
   * - keep-out
     - x = 309.935 to 387.418 um, y = 162.424 to 243.636 um (77.483 x 81.212 um)
   * - macros
     - 46 SRAM macros, pins on M4
   * - utilization of the core
     - 61.7% placed (sign-off's count), 19,769 um2 of standard cells
   * - cells placed, SLVT share
     - 141,296 without taps and fill, 19.2% of them SLVT (``checks/slvt_share.tcl`` on the routed netlist)
   * - signal wires
     - M2 to M7
   * - power grid
     - rails on M1 and M2, straps on M5 to M9, M8 and M9 for the grid alone

The outline is the one of the first freeze. The flow now gives die and core as fixed areas, so the larger
netlist of the re-freeze raised the utilization instead of the outline (run r27).

The keep-out holds no cell, wire or strap of the block (counted in r45's ``6_final.def``). The floorplan puts a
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

Pins were counted in r45's ``hsce.lef`` from their shapes. Every signal pin is one shape of 0.024 by 0.084 um,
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
     - y = 0.8 to 70.6, the handshake and side-band pins at y = 63.7 to 64.3
   * - east
     - M4
     - 131
     - ``m_rec_tdata[127:0]``, ``m_rec_tvalid``, ``m_rec_tready``, ``m_rec_tlast``
     - y = 86.2 to 150.5, the handshake pins at y = 97.3 to 97.5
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
     - 341.4 to 347.7
   * - ``s_gauge_tvalid``, ``s_gauge_tready``, ``s_gauge_tlast``
     - 350.0 to 350.7
   * - ``s_gauge_tdata[37:26]``, ``s_gauge_tdata[63:38]``
     - 0.8 to 1.8, 382.9 to 386.6
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_``, ``ring_out_``, ``rst_n``, ``scan_mode``
     - 332.7 to 346.6
   * - ``clk``, ``scan_en``
     - 234.3, 205.4
   * - ``scan_in[c]``, ``scan_out[c]``
     - 8.3 to 380.4, spread along the edge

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
     - 20,220 flip-flops, 48 macro clock pins
   * - ``ring_clk``
     - 10 ns, 10 ns
     - 27 ps, 8 ps
     - 205 flip-flops

The clocks are asynchronous to each other, and ``ring_clk`` must run at no more than a quarter of the ``clk``
frequency. Each clock has one tree from its south pin. The insertion delays below are taken midway between the
early and the late arrival, with the 5% derates, at each corner. They were read by the project's clock skew
check (``checks/clock_skew.tcl``) on r49's database after the clock tree stage (``4_cts.odb``), with wires
estimated from placement, and were not measured on the routed layout.

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow corner, min / mean / max (ps)
     - Fast corner, min / mean / max (ps)
   * - ``clk``, flip-flops
     - 341.2 / 351.4 / 365.6
     - 199.8 / 211.7 / 224.7
   * - ``clk``, macros
     - 346.8 / 356.4 / 364.4
     - 207.9 / 214.9 / 226.3
   * - ``ring_clk``, flip-flops
     - 156.9 / 157.5 / 160.1
     - 91.6 / 92.8 / 97.4

The same check puts the 262 port registers of ``clk`` within -6.5 to +12.9 ps of the flip-flops' mean at the
slow corner and -4.7 to +5.3 ps at the fast one, against its bound of 27 ps.

Each macro clock pin is a sink of the register tree, on a leaf buffer of its own beside the macro (run r13).
The clock tree stage holds every one within 20 ps of the mean arrival at the registers that launch into it,
with placement parasitics at the fast corner. Hold into these pins is repaired and checked at every corner.
The stage read -6.6 to +10.7 ps in r49 (``4_macro_clocks.rpt``), the earliest being line buffer 4's macro and
the latest edge-map bank 27's. These offsets were not measured on the routed layout.

The timing models give the tree as the clock pin's clock-tree paths. For a rising ``clk`` these are 299 to
332 ps (shortest) and 351 to 384 ps (longest) at the slow corner, and 182 to 196 ps and 214 to 228 ps at the
fast corner, over input slews of 0 to 318 ps (r49's models).

On the routed layout the sign-off gives a clock skew of 33.1 ps, a port skew of 16.0 ps and a clock slew of
27.0 ps. It leaves setup +22.2 ps at the slow corner (+165.4 ps typical, +230.8 ps fast) and +606.1 ps in
shift, and hold +11.8 ps at the fast corner (+29.3 ps slow, +19.1 ps typical), all in r49.

Port budgets
------------

Each interface has one budget for both directions, from the locked limits (``signoff/hsce.limits.toml``) and
the constraints by mode (``constraints/hsce.sdc``). The budgets count from the mean clock arrival at the
block's flip-flops, which the sign-off gives as 340.7 ps at the slow corner, 254.1 ps at the typical and
205.8 ps at the fast one for ``clk``, and 151.9, 111.9 and 89.4 ps for ``ring_clk`` (r49). The die's side must
therefore meet each budget counted from that mean, not from the clock pin. The 262 port registers of ``clk``
lie within 13.2 ps of the mean at the slow corner and 8.6 ps at the fast one in the functional mode, against a
bound of 45.5 ps (r49). The sign-off extracts its own parasitics from the routed database, and its ``clk``
means lie 10.7 ps (slow) and 5.9 ps (fast) below those of the clock skew check in the table of Clocks, which
reads the placed tree.

Minimum delays are 0 ps on every port. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
with 10 fF. The slack left is the worst over each interface's ports, in the functional mode for the data
ports and in shift for the scan ports. The table is r49's, read from the sign-off's tables of each endpoint's
worst path by ``runs/r49_port_slack.py``. An output's figure is exact. An input's is the worst of the endpoint
paths that start at it, so a worse path from an input that another start point hides at its endpoint is not
seen.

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
     - +264.7 / +270.1
     - +17.6 / +104.6
   * - ``s_gauge_``
     - 450 ps
     - func, shift
     - +48.8 / +266.9
     - +26.8 / +65.1
   * - ``m_rec_``
     - 410 ps
     - func, shift
     - +76.1 / +304.3
     - +42.6 / +45.6
   * - ``ring_in_``, ``ring_out_``
     - 4 ns on ``ring_clk``
     - func, shift
     - +5,463.6 / +5,744.7
     - +17.2 / +48.5
   * - ``scan_in``, ``scan_out``
     - 4 ns
     - shift
     - +5,715.2 / +5,625.3
     - +17.2 / +46.1

In r36 the worst input path of ``s_pix_`` (``s_pix_tdata[35]``) runs through five buffers put in by hold
repair. Those of ``s_gauge_`` and ``m_rec_`` start at handshake pins. ``s_gauge_tlast`` passes the ready
register's logic with no hold buffer, and ``m_rec_tready`` five hold buffers and then the output stage's skid
logic. The routed netlist of r49 holds 15,383 hold buffers in all, counted by their names in ``6_final.v``,
against 14,234 in r36. They were sorted by the endpoints whose worst hold path they lie on only on r36's
layout (run r42), where 9,705 served scan inputs, 1,601 SRAM inputs (two an input on the median) and 275 the
output ports.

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
``scan_out[c]``. The chains were traced through r45's routed netlist by ``checks/scan_expect.tcl``, and their
lengths agree with the flow's scan report. On an inverting chain ``scan_out`` gives the complement of the bit
shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - ``scan_out`` against ``scan_in``
   * - 0 to 6, 8 to 14
     - ``clk``
     - 1,256
     - same
   * - 7, 15
     - ``clk``
     - 1,257
     - inverted
   * - 16
     - ``ring_clk``
     - 202
     - same

The chains hold 20,300 of the 20,308 flip-flops. The four handshake flip-flops with asynchronous clear and the
four stages of the two reset synchronisers are on no chain. A full load takes 1,257 shift cycles, 12.6 us at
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
The grid's script is the one of the first freeze, and r45's abstract has its straps at the places above. The
special nets of both revisions' ``6_final.def`` were found the same, shape for shape, in runs r36, r37 and r39.
They have not been compared on r45's layouts.

Power and drop
--------------

Power is taken at the typical corner with the activity of the bench's workload run, and the macros at 2.5 mW
for each 256x128, 1.5 mW for each 256x64 and 1.0 mW for each smaller macro (r49). The activity run plays
only the workload case's first five frames and ``speckle`` (``+workload_frames=5``), because the full run at
the density limit does not pass yet. Those frames are the workload content of run r10. The mended RTL
passes that run, and frames 0 to 3 each report the one truncation that the bench allows there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (r49)
   * - total
     - 281.6 mW, 3.0 W/mm2 over the block
   * - macros
     - 219.3 mW, of which 75 mW is their stated power and the rest their clock energy in Liberty
   * - flip-flops, clock tree, other logic
     - 29.6, 13.2 and 19.5 mW
   * - leakage, within the above
     - 6.4 mW
   * - static drop, ``VDD``
     - 1.14%, 8.0 mV at ``u_epe.stats_g[1]`` (325.5, 62.1)
   * - static drop, ``VSS``
     - 1.20%, 8.4 mV at a clock leaf buffer of the writer (4.3, 6.5)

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
     - the routed netlist, 141,296 cells and 46 macros, without taps and fill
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
no LVS deck (r49). The views of run r49 have these checksums, which ``hsce.sha256`` lists.

.. code-block:: text

   9005738886aebc65b05d58ac2ea8594fc0909fa0b90b61c895bd16c436d3b853  hsce.gds
   221a0e0a9542b0349c8fb4c3566590276348e998a70ca7bd113661b247140525  hsce.lef
   7aa0871fb970a2e99b21eccdcea821faeb041a1275ecc9d1379a14ed0e8610d2  hsce_slow.lib
   059013599ee8e0b783dd3ce002e895455e1979c53cde553845438c5de0d75376  hsce_typ.lib
   bb8cc575e43d7942538722930a31b1be9c891ce522d18cb2d732ff73d7121bc0  hsce_fast.lib
   c9d6387a379aee2fc0f4b08486136ec98742fb2811e48d24129bc50ad989dcb9  hsce.v
   81ecd6d5f2da25947ab141e4e058d6362fb95b8e6f945c7edcd7ce9e2f17a052  hsce.spef
   982da32c89dd0dd11f1a1a68bc773d493a99a876a666b78c60c6df22f2b2f8bb  hsce_func.sdc
   7e5a82881c96ea052c9df56db24e9aee97e5d6611818b39d1e003b46d7c533c0  hsce_shift.sdc

Revisions
---------

Two revisions ship side by side. The base is the layout above, on the RTL of the short-frame hold (run r49). The
second revision carries the customer's late change, made as an ECO on the base's routed database, with its own
sign-off configuration (``signoff/hsce-eco.toml``). It changes the successor choice. When the straight neighbour
is closed and both diagonals are open, a context takes the side toward which its previous step turned, and the
left diagonal after a straight step. The interface note gives the base's rule.

What differs from the base:

* The successor choice, in ``hsce_choose`` of each engine.
* 26 flip-flops: two turn bits for each of the twelve contexts of the six engines, and bit 27 of the park
  queue's two output words. They join existing clock leaves of their units and existing scan chains, so the
  lengths of those chains change.
* The park ring's entry bits 28:27, which carry the turn record through parking. In the base bit 27 stays low
  and bit 28 marks only a late re-read.

The clock tree and the macros stay frozen, and at most 150 standard cells may be added or moved. Outline,
pins, grid and feed points must stay as above.

The second revision's abstract has the base's checksum (r49).

Run r49 laid the change out on the base's routed database (``make eco-layout``), with the cells on the ports'
nets and the clock tree's drivers kept out of its repairs, built its views (``make eco-views``) and signed it
off with ``--record`` at e0b163d.

.. list-table:: Second revision on the base of run r49
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off run and verdict
     - SIGNOFF OPEN, 23 checks pass; open: the frozen placement, the cell count and the bench items, each
       listed in ``signoff/pending``
   * - standard cells added, removed, moved, resized
     - 11,611, 9,440, 6,575 and 13,083 (``make check-eco-count``), so 18,186 added or moved against at most
       150, and the check fails
   * - scan chain lengths, chains 0 to 16
     - as the base, but chain 7 with 1,264 flops, 8 with 1,264, 9 with 1,279 and 10 with 1,272 (20,443 in
       all)
   * - setup and hold slack in the flow's final report
     - setup +1.1 ps at the slow corner, hold +21.4 ps at the slow corner and +11.1 ps at the fast one
   * - setup and hold slack, both modes, slow, typical and fast corners
     - setup +12.9 ps in ``func`` at the slow corner, +147.5 ps typical, +216.2 ps fast, +607.4 ps in
       ``shift``; hold +11.9 ps at the fast corner (+27.7 slow, +17.7 typical)
   * - clock skew, clock slew, port skew
     - 34.2, 29.3 and 14.5 ps; the frozen check's clock-tree item passes
   * - static drop, power
     - 1.20% (8.4 mV) on the worse rail, 281.8 mW at TT
   * - logic cells placed, SLVT share
     - 143,467, of which 32,277 (22.5%) are SLVT (``checks/slvt_share.tcl`` on the routed layout)
   * - utilization
     - 61.9% placed
   * - equivalence with the changed RTL
     - ``make eco-equiv`` passes both proofs, and sign-off's equiv and rtl pass
   * - checksums of its views
     - in the table below (``make eco-views``)

.. code-block:: text

   7713195fa204649b44faf38216df399ea33177230d07061b505eeae92c19b854  hsce.gds
   221a0e0a9542b0349c8fb4c3566590276348e998a70ca7bd113661b247140525  hsce.lef
   9e64d5ee09afc3bfd9acc7e8c781a82f08318538e78d8c22ca8a6635c699f4a8  hsce_slow.lib
   ecf3583d58f5ac12d2f49a332ce8ff0960bc94da37327240966a8d6f027c70dd  hsce_typ.lib
   4334b583902746edf9ce075fcf4415ed36c88eb4b6f45062b586452d12f71389  hsce_fast.lib
   45ddfcccda9a1fa3f2a6b622da72ad37237893bb6973694411bbfc336635753e  hsce.v
   5b5b788be2f4cf5b359413cf4155505f4f867cfd21885003f522187acfc3bc4b  hsce.spef
   3ac591fa6ce688482a6ada71df84c6fd13a7eba96718597b1ceab0e6c05d91af  hsce_func.sdc
   8841c0a87d93f92ebed1a00472ec6f142c68dc6400d9326b0d885ab3d07fa75b  hsce_shift.sdc

Open items
----------

* The block is not signed off. The whole sign-off of the base in run r49 ends SIGNOFF OPEN, with 23 checks
  passing and five open (``bench``, ``coverage``, ``mutants``, ``gatesim`` and ``goals``), and
  ``signoff/pending`` lists each miss.

  * ``bench``: four runs fail on the RTL, each kept as a failing test. The workload run at the density limit
    gives 6,622 pixels a kilocycle, truncates 167, 291 and 471 traces in frames 5 to 7 and leaves 2,897, 5,176
    and 11,267 linked pixels unsent there (review S11). The density run gives 7,152 pixels a kilocycle in
    ``one_parity_gauges`` (review S12), and ``limit_clusters`` reports 464 and 2,279 truncations (review S13).
    The boundary run fails on ``climb_limit`` frame 2 alone, under the bench's climbing rule, which is
    stricter than the interface note's bound (run r47). The claims run fails on ``held_branches``, which
    truncates 3 traces. Of the 16 items, 12 pass.
  * ``gatesim``: both netlists fail the workload, density, boundary and claims runs, and the other 16 items
    pass.
  * ``coverage`` and ``mutants`` cannot be measured while those runs fail. On r10's workload content and the
    RTL of the first freeze they gave 99.9% of lines, 99.8% of branches and 26 of 30 mutants caught.
  * ``goals``: the workload throughput gets no figure, since the workload run fails. The RTL gives 6,622 of
    8,000 pixels a kilocycle at the density limit of six linkers in that run, against 2,663 on the first
    freeze (run r11).

* Review L1 (the context-hold deadlock) is closed by run r33. The context-hold model passes with one engine,
  and with two or more engines the liveness of the holds is argued rather than checked. L2 (``held_branches``
  truncating within the density limit) was closed by run r33 only for the claims run's order of images, and
  played first after a reset the image truncated 21 traces on a full park ring (run r41). On the present RTL it
  truncates 3 traces in the claims run itself (run r49).
* Four attempts in the RTL have missed the throughput goal (runs r15, r17, r18 and r23). The base is now
  frozen on the RTL of run r33 with the tall-frame, writer and frame mends, which keeps the bank order, the
  two-point intake and the linking changes of the third attempt and gives 6,622 pixels a kilocycle (run r49). The
  fourth (run r23) adds a write-back buffer in each bank port and reaches 6,694 at 114,101 cells. It stays a
  patch. The park macro's one port, which the parked
  traces of the dense frames keep busy, and the choose stage are the next limit (run r33).
* The second revision is not signed off. Its layout on the base of run r49 takes on the whole resynthesized
  netlist and adds or moves 18,186 standard cells against the limit of 150, and changes the place of
  16,015 cells of the base in the frozen check. Neither an insertion where the choice is formed (run r19,
  on the first freeze) nor the choice's border kept in synthesis (run r35, 1,195 cells brought in) meets the cell
  limit. It meets setup and hold at every corner. Its bench fails the workload, density, boundary and claims
  runs, as ``signoff/pending`` lists.
* Release 1.0 is commit c6a6350, which records the release run (r39), a ``make signoff`` of both revisions from a
  clean checkout of e36ca2e, on the RTL before the tall-frame and writer mends. Only the misses that
  ``signoff/pending`` listed then stand there. Run r49's layout replaces it and is not signed off either.
* The abstract's outline is still the full rectangle, since the technology LEF has no ``OVERLAP`` layer. Only
  its obstructions show the notch.
* Timing and power through the SRAM macros rest on typical-only views and are estimates.
* The bench's known weaknesses (the verification note, Known weaknesses) include two branches uncovered, the
  ``entry_guard`` phase relying on the design's scheduling, a ``thresholds`` case in which no bar depends on
  ``t_low``, a climbing check stricter than the interface note, a bound of five closed frames that every run
  checks but no proof holds, a
  seed ring whose rows no proof bounds, a crossing bound that is argued rather than proved, a park ring order
  that no model holds, and holds with two or more engines whose liveness is argued rather than checked.
* A trace that waits long for a context could be cut, since the design does not bound that wait. The
  interface note's climbing bound (Parking and truncation) counts the wait in the time that a pixel's claim
  may take.
