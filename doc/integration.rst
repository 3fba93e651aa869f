Integration notes for the hot-spot contour extractor
====================================================

``hsce`` is one hardened block in ASAP7 at 909 ps, and the die carries twelve of them, chained on the
configuration ring. It is handed over as GDS, an abstract LEF, timing models at the slow and fast corners,
the routed netlist with its parasitics, and constraints for the functional and scan-shift modes. These notes
give what the die needs from the block and what the block expects from the die. What is seen at the ports is
specified in the interface note, and the structure in the plan.

The figures come from the re-frozen RTL. The RTL was frozen again at f4a6567, with the bank order, the
two-point intake of the merger and the EPE unit and the linking changes of run r18. Run r27 laid it out in
the outline of the first freeze, built by ``make views THREADS=8`` at b70eda6, and run r28 is the whole
sign-off of that layout. Pin counts were read from r27's abstract, and clock arrivals and the slack left at
the ports from its routed netlist and the parasitics handed over with it (``hsce.spef``), by timing queries
at one corner a session. Release 1.0 (commit b6f6ef8) is the first freeze, built from a clean checkout and
run through sign-off in runs r25 and r26. The re-frozen tree has not had a release run from a clean checkout.
The block is not signed off (see Open items).

Outline and keep-out
--------------------

The origin is the block's south-west corner. The die's process monitor takes the north-east corner, and the
block leaves it empty.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure (r27)
   * - block (die of the level)
     - 387.418 x 243.636 um, 94,389 um2
   * - core
     - 383.3 x 239.2 um, about 2 um inside the block's edges
   * - keep-out
     - x = 309.935 to 387.418 um, y = 162.424 to 243.636 um (77.483 x 81.212 um)
   * - macros
     - 46 SRAM macros, pins on M4
   * - utilization of the core
     - 61.6% (sign-off's count in r28)
   * - signal wires
     - M2 to M7
   * - power grid
     - rails on M1 and M2, straps on M5 to M9, M8 and M9 for the grid alone

The outline is the one of the first freeze. The flow now gives die and core as fixed areas, so the larger
netlist of the re-freeze raised the utilization instead of the outline (run r27).

The keep-out holds no cell, wire or strap of the block (counted in r27's ``6_final.def``). The floorplan puts a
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

Pins were counted in r27's ``hsce.lef`` from their shapes. Every signal pin is one shape of 0.024 by 0.084 um,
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
     - y = 0.8 to 70.6, the handshake and side-band pins at y = 63.3 to 63.8
   * - east
     - M4
     - 131
     - ``m_rec_tdata[127:0]``, ``m_rec_tvalid``, ``m_rec_tready``, ``m_rec_tlast``
     - y = 84.1 to 150.2, the handshake pins at y = 104.5 to 104.9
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
     - 290.1 to 346.0
   * - ``s_gauge_tvalid``, ``s_gauge_tready``, ``s_gauge_tlast``
     - 350.0 to 350.3
   * - ``s_gauge_tdata[37:26]``, ``s_gauge_tdata[63:38]``
     - 0.8 to 1.8, 382.9 to 386.6
   * - ``ring_clk``, ``ring_rst_n``, ``ring_in_``, ``ring_out_``, ``rst_n``, ``scan_mode``
     - 332.7 to 357.7
   * - ``clk``, ``scan_en``
     - 234.7, 203.3
   * - ``scan_in[c]``, ``scan_out[c]``
     - 6.8 to 378.0, spread along the edge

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
     - 20,060 flip-flops, 48 macro clock pins
   * - ``ring_clk``
     - 10 ns, 10 ns
     - 27 ps, 8 ps
     - 205 flip-flops

The clocks are asynchronous to each other, and ``ring_clk`` must run at no more than a quarter of the ``clk``
frequency. Each clock has one tree from its south pin. The insertion delays below are taken midway between the
early and the late arrival, with the 5% derates, at each corner (r27).

.. list-table::
   :header-rows: 1

   * - Sinks
     - Slow corner, min / mean / max (ps)
     - Fast corner, min / mean / max (ps)
   * - ``clk``, flip-flops
     - 325.1 / 340.7 / 361.7
     - 196.2 / 206.6 / 225.2
   * - ``clk``, macro clock pins
     - 336.0 / 349.5 / 369.8
     - 201.9 / 211.7 / 227.5
   * - ``ring_clk``, flip-flops
     - 146.5 / 148.2 / 149.6
     - 85.0 / 87.5 / 89.3

Each macro clock pin is a sink of the register tree, on a leaf buffer of its own beside the macro (run r13).
At the fast corner every one lies within -5.6 to +16.8 ps of the mean arrival at the registers that launch
into it (r27). The latest are edge-map banks 3 and 7 at +16.8 and +15.0 ps, beyond the 15 ps that the clock
tree stage holds them to with placement parasitics. There the stage read -5.4 to +14.1 ps after evening out
the tree by skew (run r27).

The timing models give the tree as the clock pin's clock-tree paths. For a rising ``clk`` these are 303 to
335 ps (shortest) and 364 to 396 ps (longest) at the slow corner, and 187 to 200 ps and 226 to 240 ps at the
fast corner, over input slews of 0 to 318 ps (r27).

Port budgets
------------

Each interface has one budget for both directions, from the locked limits (``signoff/hsce.limits.toml``) and
the constraints by mode (``constraints/hsce.sdc``). The budgets count from the mean clock arrival at the
block's flip-flops, which the sign-off gives as 343.3 ps at the slow corner, 257.8 ps at the typical and
209.6 ps at the fast one for ``clk``, and 150.9, 111.5 and 89.7 ps for ``ring_clk`` (r28). The die's side must
therefore meet each budget counted from that mean, not from the clock pin. The 262 port registers of ``clk``
lie within 10.5 ps of the mean at the slow corner and 9.2 ps at the fast one, against a bound of 45.5 ps.
The sign-off extracts its own parasitics from the routed database, and its slow mean lies 2.6 ps above the
340.7 ps that the handed-over parasitics give in the table of Clocks.

Minimum delays are 0 ps on every port. Every input is driven by ``BUFx4_ASAP7_75t_R`` and every output loaded
with 10 fF. The slack left is the worst over each interface's ports, in the functional mode for the data
ports and in shift for the scan ports (r27).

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
     - +264.8 / +341.1
     - +26.5 / +71.8
   * - ``s_gauge_``
     - 450 ps
     - func, shift
     - +175.6 / +278.5
     - +19.7 / +57.5
   * - ``m_rec_``
     - 410 ps
     - func, shift
     - +143.2 / +281.9
     - +19.5 / +64.1
   * - ``ring_in_``, ``ring_out_``
     - 4 ns on ``ring_clk``
     - func, shift
     - +5,473.0 / +5,774.0
     - +18.1 / +47.2
   * - ``scan_in``, ``scan_out``
     - 4 ns
     - shift
     - +5,688.7 / +5,684.2
     - +16.9 / +51.5

The worst input path of ``s_pix_`` (``s_pix_tdata[9]``) runs through five buffers put in by hold repair.
Those of ``s_gauge_`` and ``m_rec_`` start at handshake pins. ``s_gauge_tlast`` passes the ready register's
logic and one hold buffer, and ``m_rec_tready`` the output stage's skid logic with none. The routed netlist
holds 16,912 hold buffers in all (r27), and two thirds of them end at the flip-flops' scan inputs.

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
``scan_out[c]``. The chains were traced through r27's routed netlist by ``checks/scan_expect.tcl``, and their
lengths agree with the flow's scan report. On an inverting chain ``scan_out`` gives the complement of the bit
shifted in.

.. list-table::
   :header-rows: 1

   * - Chains
     - Clock
     - Flip-flops each
     - ``scan_out`` against ``scan_in``
   * - 0, 1, 3, 5, 7, 8, 10, 12, 14
     - ``clk``
     - 1,253
     - inverted
   * - 2, 4, 6, 9, 11, 13, 15
     - ``clk``
     - 1,254
     - same
   * - 16
     - ``ring_clk``
     - 202
     - same

The chains hold 20,257 of the 20,265 flip-flops. The four handshake flip-flops with asynchronous clear and the
four stages of the two reset synchronisers are on no chain. A full load takes 1,254 shift cycles, 12.5 us at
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
The grid in r27's ``6_final.def`` is the one of the first freeze, shape for shape.

Power and drop
--------------

Power is taken at the typical corner with the activity of the bench's workload run, and the macros at 2.5 mW
for each 256x128, 1.5 mW for each 256x64 and 1.0 mW for each smaller macro (r28). The activity run plays
only the workload case's first five frames and ``speckle`` (``+workload_frames=5``), because the full run at
the density limit does not pass yet. Those frames are the workload content of run r10. The re-frozen RTL
passes that run, and frames 0 to 3 each report the one truncation that the bench allows there.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value (r28)
   * - total
     - 277.5 mW, 2.9 W/mm2 over the block
   * - macros
     - 217.5 mW, of which 75 mW is their stated power and the rest their clock energy in Liberty
   * - flip-flops, clock tree, other logic
     - 28.4, 12.8 and 18.8 mW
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
   * - ``hsce_slow.lib``, ``hsce_fast.lib``
     - timing models at SS 0.63 V 100 C and FF 0.77 V 0 C, in ps and fF
     - ``write_timing_model``, one corner at a time, from the functional constraints without the driving
       cells and with no source latency
   * - ``hsce.v``
     - the routed netlist, 140,087 cells and 46 macros, without taps and fill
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
no LVS deck (r28). The views of run r27 have these checksums, which ``hsce.sha256`` lists. A rebuild of the
same layout is expected to change only the GDS's checksum, as it did on the first freeze (runs r20 and r25),
because the GDS's library and cell records carry the date on which it was written.

.. code-block:: text

   ceedc536ce3401cc888caa4f94325607e0c4bf7a8bf92019cead880ecc8137a6  hsce.gds
   134782db94d5ac43e3575a45e8cc6dce758bd06530b427391cd758b5d0e716b5  hsce.lef
   e0c6e67ee62e5240f15b2cdad6b565eb584d16f89142f8d24154cdf9a36ba5d7  hsce_slow.lib
   b0ca0827224f365579459dbd0d47196e69e4c1c9ca19194473d38e95c77e3b64  hsce_fast.lib
   b4cd1ba55d1f3bef3b65cc5e1a16fddce7219bdb8b49ddc6405e7b04db9087ba  hsce.v
   3a840f6f5668a8fb531b5a0a0ad2af696a2b6c4c77d52dc377d547650bc377bd  hsce.spef
   aea4123b34e37fd5d2161143d4c5187ff00a427076cb3fa8da277c5d1268e81c  hsce_func.sdc
   4306ede1523c960b9a93826dd51c8587eb66b75b4702e01e50fe943c208cc45a  hsce_shift.sdc

Revisions
---------

Two revisions ship side by side. The base is the layout above, with the RTL frozen again at f4a6567. The
second revision carries the customer's late change, made as an ECO on the base's routed database, with its
own sign-off configuration (``signoff/hsce-eco.toml``). It changes the successor choice. When the straight
neighbour is closed and both diagonals are open, a context takes the side toward which its previous step
turned, and the left diagonal after a straight step. The interface note gives the base's rule.

What differs from the base:

* The successor choice, in ``hsce_choose`` of each engine.
* 24 turn flip-flops, two bits for each of the twelve contexts of the six engines. They join existing clock
  leaves of their engines and existing scan chains, so the lengths of those chains change.
* The park ring's entry bits 28:27, low in the base, which carry the turn record through parking.

The clock tree and the macros stay frozen, and at most 150 standard cells may be added or moved. Outline,
pins, grid and feed points must stay as above.

The table below gives the second revision as laid out and signed off on the first freeze's base. On the
re-frozen base the late change is laid out again (run r29) and signed off again (run r30), and those runs had
not ended when these notes were brought to run r28.

.. list-table:: Second revision on the first freeze (runs r24, r25 and r26)
   :header-rows: 1

   * - Figure
     - Value
   * - sign-off run and verdict
     - r25, ``make signoff`` from a clean checkout of 9e05697, and r26, ``signoff run signoff/hsce-eco.toml
       --record`` on that build: SIGNOFF OPEN, with setup at the slow corner, frozen placement, the bench runs
       of the base, gate simulation, coverage, mutants and goals open, all listed
   * - standard cells added, removed, moved, resized
     - 10,081, 6,580, 5,522 and 13,759 (``make check-eco-count``, r25), against at most 150 added or moved
   * - scan chain lengths, chains 0 to 16
     - as the base, but chain 8 with 1,149 flops and chain 10 with 1,132 (18,287 in all, r25)
   * - setup and hold slack, both modes, slow, typical and fast corners
     - setup -39.1 ps in ``func`` at the slow corner (304 endpoints, 2.54 ns in all), all else passes; hold
       +9.8 ps at the fast corner (r25)
   * - clock skew, clock slew, port skew
     - 34.8, 30.4 and 10.1 ps; the clock tree is the base's, with the 24 turn flip-flops as its only new sinks
       (r25)
   * - static drop, power
     - 1.16% (8.1 mV) on each rail, 252.5 mW at TT (r25)
   * - cells placed, utilization, SLVT share
     - 122,916, 59.1%, 23.0% (r25)
   * - equivalence with the changed RTL
     - ``make eco-equiv`` passes both proofs, and sign-off's equiv and rtl pass (r25)
   * - checksums of its views
     - in the table below (``make eco-views`` in r25)

.. code-block:: text

   b1126672792efabfbd7deefe31a6c75b8188529c5684dda7b50ae03775c38dd5  hsce.gds
   20d66b59543d32a9e2f294998d926ff1f20e271cebb35257ebeb1f96f85fcee7  hsce.lef
   ae5748abf94b42a9951c280ab2c1677cf1f3c6a80127475bb5b2b17c2be562ca  hsce_slow.lib
   dc971ed6a24eb6a9895654a9a34595938e7d0e1733daf9025bb38c5171174b05  hsce_fast.lib
   79fb359db05bc49cc2dc86122b1097aa38cd4eb95d68c95f46d29f0d8f742da8  hsce.v
   74a6d7fcb3d9f52e77fc4a3b12eb0d602750b68ed27c154c256645f74fd9d0b2  hsce.spef
   66306dc7c0b57ccd595dfabbea1e90ecb4b0f94657f78bbb8ec65fd26ab945b3  hsce_func.sdc
   fb721d1046ce4f45f6a6a33de0b1cb5a1759f318ddc329fbace7a204eb9b5fbf  hsce_shift.sdc

Open items
----------

* The block is not signed off. The whole sign-off of the re-frozen base (r28) ends SIGNOFF OPEN, with 23
  checks passing and five open, and ``signoff/pending`` lists each miss.

  * ``bench``: three runs fail on the re-frozen RTL, and each is kept as a failing test of a design miss.
    The workload run at the density limit truncates 174, 278 and 447 traces in frames 5 to 7 (review
    S11). The density run gives 7,137 pixels a kilocycle in ``one_parity_gauges`` (review S12), and
    ``limit_clusters`` reports 506 and 2,106 truncations (review S13). The claims run's ``held_branches``
    image, which joined the bench after r28, reports 24 truncations and leaves 407 linked pixels unsent
    within the density limit (review L2). The grating run, which failed on the first freeze, passes.
  * ``gatesim``: in r28 both netlists fail the workload and density runs and pass the other ten. The
    ``held_branches`` image has not been run on the netlists.
  * ``coverage`` and ``mutants`` cannot be measured while those runs fail. On r10's workload content and the
    RTL of the first freeze they gave 99.9% of lines, 99.8% of branches and 26 of 30 mutants caught.
  * ``goals``: the workload throughput gets no figure. The re-frozen RTL gives 6,471 of 8,000 pixels a
    kilocycle at the density limit of six linkers, against 2,663 on the first freeze (run r11).

* The context-hold model finds that the linking can stop (review L1). A context that waits for its engine's
  push register while the park ring has room keeps that wait as a hold, and once every context holds for the
  branch ring, the block stops. The model deadlocks after 14 steps with one engine. The RTL is not changed
  for it, and the claims run reaches at most eleven of the twelve holds that the deadlock needs.
* Four attempts in the RTL have missed the throughput goal. The base is now frozen on the third (run r18),
  which puts the bank order of run r15, the two-point intake of run r17 and its own linking changes together.
  The fourth (run r23) adds a write-back buffer in each bank port and reaches 6,694 pixels a kilocycle at
  114,101 cells. It stays a patch, and the park ring's push register and the choose stage are the next limit.
* The second revision is not signed off. On the first freeze its layout took on the whole resynthesized
  netlist and repaired timing in steps (runs r21 and r24). It added or moved 15,603 standard cells against
  the limit of 150, and its whole sign-off (runs r25 and r26) missed setup by 39.1 ps at the slow corner and
  the frozen placement, as ``signoff/pending`` lists. Run r19 shows that an insertion where the choice is
  formed can't meet the limit on that base. On the re-frozen base its bench fails the workload, density and
  claims runs as the base does.
* Release 1.0 (commit b6f6ef8) holds the first freeze. The re-frozen tree has not had a release run, ``make
  signoff`` from a clean checkout, so its views are those of run r27's build.
* The abstract's outline is still the full rectangle, since the technology LEF has no ``OVERLAP`` layer. Only
  its obstructions show the notch.
* Timing and power through the SRAM macros rest on typical-only views and are estimates.
* The bench's known weaknesses (the verification note, Known weaknesses) include two branches uncovered, the
  ``entry_guard`` phase relying on the design's scheduling, a ``thresholds`` case in which no bar depends on
  ``t_low``, a climbing check stricter than the interface note, an unproven bound of five closed frames, a
  seed ring whose rows no proof bounds, a crossing bound that is argued rather than proved, and holds with
  two or more engines whose liveness is argued rather than checked.
* A woken trace that waits long for a context could be cut, since the design does not bound that wait
  (the interface note, Parking and truncation).
