Hold repair on the base layout
==============================

We counted what hold repair added to the layout of run r10 (commit 187fcaf, built by ``make views``) and
looked for the reason. The counts come from the flow's stage logs and from the saved database of each stage.
The slack before repair comes from a timing run that built the clock tree again from r10's placed
database with the flow's own steps, joined the macro clock pins as ``flow/cts_repair.tcl`` does, and stopped
before the repair (two threads, placement parasitics). Clock arrivals after routing come from timing queries
on r10's routed database with its extracted parasitics. Nothing in the flow was changed.

That run's tree matches the flow's (latency 340.4 to 359.2 ps, skew 18.8 ps, as in the stage log). Its hold
figures at the fast corner are a little apart from the flow's, since the flow's setup pass ran first in the
same command, so the endpoint counts below are that run's and the log lines are the flow's.

.. code-block:: text

   placement, ideal clocks, setup repair only asked for:
   [INFO RSZ-0046] Found 18 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% |  -7.545 | -332.637 | ...bank_g\[10\].u_port.u_ram.u_macro/ce_in
   [INFO RSZ-0032] Inserted 36 hold buffers.

   clock tree, repair_timing -setup_margin 0 -hold_margin 15 -repair_tns 100:
   [INFO RSZ-0046] Found 7743 endpoints with hold violations.
           0 |       0 |       0 |            0 |    +0.0% | -97.157 | -30801.599 | ...bank_g\[27\].u_port.u_ram.u_macro/addr_in[0]
   [INFO RSZ-0032] Inserted 11227 hold buffers.
   [INFO RSZ-0032] Inserted 112 hold buffers.

   global route, stock repair and then the flow's own hold pass after the new route:
   [INFO RSZ-0046] Found 2586 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 6195 hold buffers.
   [INFO RSZ-0046] Found 77 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 709 hold buffers.

Counts
------

Hold buffers keep the repair's names (``hold`` and a number), so they were counted by name in each stage's
database. Of the 18,279 inserted, 106 were taken out again by the setup pass that follows hold repair at the
clock tree. The 18,173 that remain are 14.8% of the routed block's 122,978 cells and 1,521 um2, 8.8% of its
standard-cell area. They are 11,411 ``BUFx2_ASAP7_75t_L``, 6,714 ``BUFx4_ASAP7_75t_L`` and 48
``BUFx2_ASAP7_75t_SL``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells without taps, fill and macros
     - Buffers of all kinds
     - Clock buffers
     - Hold buffers
   * - synthesis (``1_2_yosys.v``)
     - 93,368
     - 642
     - 0
     - 0
   * - placement (``3_place``)
     - 103,676
     - 3,496
     - 0
     - 36
   * - clock tree (``4_cts``)
     - 116,062
     - 15,926
     - 1,056
     - 11,269
   * - global route (``5_1_grt``)
     - 122,978
     - 22,842
     - 1,056
     - 18,173
   * - routed (``6_final``)
     - 122,978
     - 22,842
     - 1,056
     - 18,173

The 18,271 flip-flops stay the same through every stage. The clock buffers are the tree's 1,008 and the 48
macro clock buffers.

Endpoints
---------

Each hold buffer of the routed netlist was followed through the buffers and gates after it to the register,
macro or port pins it delays. Before repair, every endpoint below the repair's 15 ps margin at the slow corner
is below it at the fast corner too, so endpoints are counted at the fast corner.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Below the margin before repair (below 0)
     - Worst slack before repair (ps)
     - Hold buffers in the routed block
   * - macro address, data and enable pins, ten edge-map banks (16 to 19, 21, 23, 25, 27, 29, 31)
     - 541 (414)
     - -95.2
     - 2,116
   * - macro pins, the other 36 macros
     - 858 (428)
     - -24.2
     - 2,409
   * - flip-flop scan inputs, from flip-flops
     - 5,389 (1,245)
     - -32.7
     - 9,781
   * - flip-flop scan inputs, from ``scan_in``
     - 17 (16)
     - -43.4
     - 91
   * - flip-flop data inputs, from flip-flops
     - 887 (8)
     - -6.5
     - 1,870
   * - flip-flop data inputs, from input ports
     - 133 (131)
     - -35.2
     - 697
   * - a flip-flop output that feeds both a data and a scan input
     - (counted above)
     -
     - 982
   * - output ports
     - 0
     -
     - 227

The output ports needed buffers only once the wires had been routed globally. A quarter of the buffers
serve 3,654 macro pins, which ask for 50 ps of hold in their typical-only view. The largest share is the scan
path, a plain wire from one flip-flop's output to the next one's scan input, which takes about 32 ps from
the clock at the fast corner against 6 ps of hold, 8 ps of uncertainty and the 15 ps margin. That share is set
by the margin and the stitch order, since only 1,245 of the 5,389 were below zero. The data inputs behind
flip-flops needed buffers for the margin alone (8 of 887 below zero).

Cause at the macros
-------------------

The macros' clock is late against their data. Each macro clock pin has its own ``BUFx6f_ASAP7_75t_L``, which
``flow/cts_repair.tcl`` drives from the net that feeds the register leaf nearest the pin. The leaf is chosen by
the place of its own driver, but the buffer is joined one level up, to the leaf buffer's input net, and is
placed at the macro pin. The wire from that net's driver to the buffer is then long wherever the tree's
upper level stands far away. For the ten banks above, the feed is ``clknet_3_4__f_u_linking__04861_``, whose
driver stands at (244.8, 148.1) um, and their buffers stand 68 to 209 um from it at the banks' clock pins
(209 um for bank 31). That net drives these ten buffers besides its own leaf buffers, and the slow ramp at
their inputs is the fast corner's worst slew in the sign-off (208 ps at ``clkbuf_macro_38/A``).

The worst path before repair, at the fast corner:

.. code-block:: text

   launch  clock at bank_g[27].u_port.access_q/CLK                        187.74
           QN, NAND2x1, to u_macro/ce_in                                 262.59  data arrival
   capture clkbuf_3_4__f_u_linking__04861_/Y                              198.83
           clkbuf_macro_33/Y (BUFx6f_ASAP7_75t_L)                121.51  320.33
           u_macro/clk                                                    321.49
           uncertainty 8.00, pessimism removed -21.70, hold 50.00         357.79  data required
                                                                          -95.20  slack

With the common part of the two clock paths taken out, the capture clock at a macro pin comes after the launch
clock at the register that drives it by these amounts. Paths that start at the macro's own read data are left
out.

.. list-table::
   :header-rows: 1

   * - Fast corner
     - Ten banks, median (range)
     - Other 36 macros, median (range)
   * - before repair, placement parasitics
     - 82.2 ps (21.0 to 113.0)
     - 18.8 ps (2.2 to 50.5)
   * - routed, extracted parasitics
     - 72.5 ps (19.0 to 89.1)
     - 15.9 ps (0 to 44.4)

At the slow corner after routing, the latest macro clock pin (bank 31) sees the clock at 420.4 ps against a
mean of 327.6 ps over the flip-flops, 93 ps late. At ideal clocks the macro pins missed hold by 7.5 ps at
worst, so the tree's lateness is the larger part of what they needed. The repair made it up with about 75 ps of
buffers on each path into the ten banks (their median data delay from the launch clock rose from 127 to
201 ps), 212 buffers a bank against 67 a macro elsewhere. Those buffers also cost setup: the access paths
into five of these banks keep only 20 to 28 ps at the slow corner.

Proposed clock-tree fix
-----------------------

Not applied, since this record changes no flow script.

* Choose each macro's leaf by the registers that launch into it, the leaf that clocks most of the flip-flops
  in the fan-in of its address, data and enable pins, not by distance alone.
* Place the macro's buffer beside that leaf's buffer, on the same feed net, so that both see the same wire
  from the feed's driver, and size it (``BUFx12f_ASAP7_75t_L``) for the route from there to the macro pin.
* After the tree, report each macro's clock arrival against the mean arrival of its launching registers at
  the fast corner, and stop the stage when it is more than 15 ps late.

The read paths out of the late banks would gain by the same move. At the slow corner the worst of them keep
49 ps (bank 19 into ``u_dispatch.middle_edges``) and 52 ps (bank 31 into ``u_dispatch.down_edges``).

Estimate of the gain
--------------------

The estimate takes the paths before repair and moves every macro's capture clock to the launch
clock of each path, with nothing else changed. It assumes that the repair's buffers scale with the slack that
is missing below the margin, about 8 ps a buffer at the macro pins today.

.. list-table::
   :header-rows: 1

   * - Macro pins, fast corner, before repair
     - Now
     - Macro clock at its launch clock (estimate)
   * - below the 15 ps margin
     - 1,399
     - 452
   * - below 0
     - 842
     - 59
   * - worst slack
     - -95.2 ps
     - -4.6 ps
   * - slack missing below the margin, summed
     - 35,234 ps
     - 3,355 ps
   * - hold buffers on macro paths
     - 4,525
     - about 430

Not checked
-----------

* No layout was made with the fix, so its setup, slew and route are unknown. The estimate moves each clock to
  each path's own launch clock, which no single buffer position gives for every pin of a macro.
* Hold into the SRAM pins rests on their typical-only view with a 10% derate, so every macro figure here is
  an estimate.
* The run before repair skipped the setup pass that the flow runs first in the same command, so its
  endpoint counts (7,825 below the margin, worst -95.2 ps) differ slightly from the log's (7,743, -97.2 ps).
* The scan and flip-flop shares were not studied further. A margin kept for the macro pins only, and a
  restitch of the chains by clock leaf after the tree, would each take buffers off the scan path, and neither
  was tried.
