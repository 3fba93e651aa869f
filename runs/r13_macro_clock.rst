Macro clocks on the register tree
=================================

Run r12 found the SRAM clocks late against their data on the r10 layout, and hold repair making up for it
with 4,525 buffers on macro paths. We fixed the clock tree stage and rebuilt the block with ``make views``
at commit 0095fe5 (eight threads), from the saved placement of r10, which this change does not touch. The
layout then went through ``make route-check``, ``make check-skew``, ``make check-abstract`` and a partial
sign-off, ``signoff run signoff/hsce.toml -D results=build/hsce/results/asap7/hsce/base --only
lock,slack,clocks,electrical -j 4``.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  electrical   13 of 13 items passed, 647 s
   PASS  slack        48 of 48 items passed, 648 s
         note: paths that touch fakeram7_256x32, fakeram_256x128, fakeram_256x64 and 1 more are estimates
   PASS  clocks       16 of 16 items passed, 1450 s
   figures: period_ns=0.909 setup_slack_ns=0.022012 hold_slack_ns=0.011109
   SIGNOFF PARTIAL hsce (not signed off): 4 passed; not run: design, bench, coverage, ...

Cause
-----

``flow/cts_prepare.tcl`` took the 48 macro clock pins off their nets before the tree was built, and
``flow/cts_repair.tcl`` hung each on a ``BUFx6f`` placed at the pin and driven from the net one level above
the nearest register leaf. Two things went wrong in the north half.

* The buffer stood at the pin, so the wire from the feed net's driver to it was as long as the distance to
  the pin, 68 to 209 um for the ten north banks. Those branches slowed the feed nets' edges for their own
  leaf buffers too. The registers that launch into banks 16 to 19 came about 8 ps after those of the other
  banks at the fast corner, and the flip-flops' skew was 58.3 ps at the slow corner.
* The search for the nearest register leaf went through every buffer, the macro buffers already placed
  included, and counted their nets as leaves. Later banks therefore chose an earlier bank's buffer net,
  and their buffers joined the same far feed.

We measured each macro clock pin against the mean clock arrival at the flip-flops that launch into its
address, data and enable pins, at the fast corner, midway between early and late arrival. On r10's clock
tree database ten pins of the north banks were 42 to 91 ps late, and six more (four line buffers and the
two queues) 17 to 32 ps.

Fix
---

The tree builder is now given the macro clock pins as sinks. It puts each on a leaf buffer of its own
(``BUFx12`` or ``BUFx12f``, one sink each) beside the macro and balances it with the registers. The
disconnection in ``flow/cts_prepare.tcl`` and the hand-made branches in ``flow/cts_repair.tcl`` are gone.
On the same placement we first tried the fix that r12 proposed and two variants of it, each as a script on
the built tree, with arrivals from placement parasitics.

.. list-table::
   :header-rows: 1

   * - Macro clock branch, r10 placement, fast corner
     - Against the launching registers (ps)
     - Pins beyond 15 ps
   * - r10, ``BUFx6f`` at the pin on the feed of the nearest leaf
     - -0.4 to +91.0
     - 16
   * - ``BUFx12f`` beside the buffer of the nearest launching-register leaf
     - -3.9 to +89.8
     - 22
   * - as above, with a second buffer at the pin beyond 10 um and the sizes chosen by timing
     - -10.6 to +35.4
     - 9
   * - the tree builder's own leaf buffers
     - -2.3 to +13.8
     - 0

The r12 proposal fails because the north banks' clock pins lie 45 to 53 um from the nearest register leaf,
at the far end of the macro, and 25 fF at the end of that wire costs 30 to 45 ps however strong the
driver. Counting launching registers by leaf does not help either: the crossbar's grant registers make the
same spine leaf the most common one for all 32 banks.

``flow/macro_clocks.tcl`` now ends the clock tree stage. It reports every macro clock pin against its
launching registers in ``reports/4_macro_clocks.rpt`` and stops the stage with FLW-0944 when one lies more
than 15 ps either side, which is about half the flip-flops' own spread at the fast corner. It also stops on
a macro with no clocked pin or no launching register (FLW-0946) and on a pin with no arrival (FLW-0945).
``make macro-clocks-cases`` runs it on the stage's database with bank 31's clock buffer moved 150 um south
(FLW-0944, +155.7 ps) and with that bank's clock pin left open (FLW-0946).

.. code-block:: text

   [INFO FLW-0943] 48 macro clock pins, -2.2 to +13.7 ps from their launching registers at the fast corner, bound 15 ps.

With the new netlist, global routing left one gcell edge a track over at the mouth of bank 5's channel,
which the stage fails on. Keeping 6% of each layer back for the detailed router, not 5%, cured it. At 3%
the edge stayed over, 4% passed only on the stage's second whole route, and 7% passed too.

Results
-------

Lateness is over the ten north banks (16 to 19 and the odd ones from 21 to 31), at the fast corner, as
above. The clock tree figures are those of ``make check-skew`` on each layout's clock tree database.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10 (r12)
     - r13
   * - macro clock lateness, clock tree database, median / max
     - 79.0 / 91.0 ps (r12, by paths: 82.2 / 113.0)
     - 7.7 / 11.8 ps
   * - macro clock lateness, routed and extracted, median / max
     - 61.3 / 70.2 ps (r12, by paths: 72.5 / 89.1)
     - 4.3 / 8.3 ps
   * - all 48 macro clock pins, routed and extracted
     - +0.2 to +70.2 ps
     - -2.0 to +15.3 ps
   * - hold endpoints below the margin and worst slack before repair
     - 7,743, -97.2 ps
     - 7,585, -56.7 ps (a scan input)
   * - hold buffers at placement, clock tree, global route (two passes)
     - 36, 11,227 + 112, 6,195 + 709
     - 36, 10,343, 3,775 + 681
   * - hold buffers in the routed block
     - 18,173 (106 taken out again)
     - 14,835
   * - of these on paths into the north banks, other macros, scan inputs
     - 2,206, 2,319, 9,872
     - 355, 1,969, 9,324
   * - of these on flip-flop data inputs, both, output ports
     - 2,567, 982, 227
     - 2,371, 816, 0
   * - clock buffers (``clk`` and ``ring_clk``)
     - 1,056
     - 933
   * - cells routed, without taps and fill
     - 122,978
     - 119,415
   * - design area, utilization of the core (final report)
     - 54,068 um2, 59.0%
     - 53,790 um2, 58.7%
   * - flow's final report, setup slow / hold slow / hold fast
     - +6.3 / +16.6 / +13.4 ps
     - +14.4 / +25.8 / +12.0 ps
   * - sign-off, setup SS / hold SS / TT / FF (``func``)
     - +14.8 / +14.3 / +13.8 / +12.8 ps
     - +22.0 / +23.5 / +15.8 / +11.1 ps
   * - ``clk`` flip-flops, slow: insertion, skew
     - 331.8 to 390.0 ps, 58.3 ps
     - 331.3 to 358.3 ps, 27.0 ps
   * - ``clk`` flip-flops, fast: insertion, skew
     - 197.4 to 252.9 ps, 55.4 ps
     - 195.3 to 223.1 ps, 27.8 ps
   * - ``clk`` macro pins, slow / fast insertion
     - 350.2 to 448.7 / 209.6 to 301.3 ps
     - 333.6 to 358.5 / 200.7 to 224.2 ps
   * - sign-off clock skew, port skew, clock slew
     - 60.8 ps, 22.2 ps, 25.6 ps
     - 35.1 ps, 11.2 ps, 29.6 ps
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0

Hold buffers into the north banks fell from 2,206 to 355, and the output ports need none now. The other
macros kept 1,969, against the roughly 430 that r12 estimated for all macro paths: their pins ask for 50 ps
of hold, and the repair pads every endpoint to 15 ps beyond it, so most of those buffers answer the hold
time and the margin, not the clock. The scan path keeps its 9,324 for the reasons r12 gave. Hold at the fast
corner is 1.7 ps lower than r10's and still positive. The repair stops at its margin whatever the skew, so
fewer buffers leave about the same slack.

The abstract written with this layout leaves the keep-out free, as ``doc/integration.rst`` describes, and
``make check-abstract`` passes on it and fails on its three cases.

Not checked
-----------

* After routing, two macro clock pins are outside the stage's 15 ps: the seed queue at +15.2 ps and line
  buffer 0 at +15.3 ps. The stage judges placement parasitics, where they stood at +12.7 and +13.7 ps, and no
  later stage repeats the check.
* The whole sign-off was not run. Function, equivalence, power, IR drop, DRC and LVS of this layout are
  unchecked, and the sign-off figures in ``doc/integration.rst`` and ``runs/signoff.csv`` stay r10's.
* The macro figures rest on typical-only SRAM views with a 10% derate, so they are estimates.
* The tried branches in the table above were scripts on r10's placement and are not in the flow.
