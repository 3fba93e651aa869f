Whole sign-off of the routed block
==================================

The layout of commit 187fcaf, built by ``make views`` in an empty build folder with eight threads, went
through one whole ``signoff run signoff/hsce.toml --record -j 4``, in both modes and at the slow, typical and
fast corners. The RTL is that of aa0d82e. The verdict is SIGNOFF OPEN: 27 checks pass and only the
throughput goal is open, as ``signoff/pending`` lists it. The figures went into ``runs/signoff.csv``.

.. code-block:: text

   PASS  size 2/2   structure 7/7   design 14/14   placement 4/4   grid 7/7   crossings 9/9   equiv 6/6
   PASS  lvs 7/7    coverage 3/3    bench 16/16    power 4/4       parasitics 3/3   electrical 13/13
   PASS  slack 48/48   corners 11/11   ir 2/2   macros 19/19   rtl 7/7   routing 5/5   exceptions 3/3
   PASS  constrained 19/19   clocks 16/16   sdc 21/21   gatesim 24/24   mutants 2/2   drc 3/3   lock 2/2
   OPEN  goals 0/1: bench_pixels_per_kcycle 4294 (at least 8000)
   SIGNOFF OPEN hsce (not signed off): 27 passed; open: goals; not applicable: frozen, antenna, rebuilt,
         levels, faults, record

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``func``
     - ``shift``
   * - setup WNS at SS / TT / FF (ps)
     - +14.8 / +188.1 / +210.4
     - +527.9 / +637.9 / +699.6
   * - hold WNS at SS / TT / FF (ps)
     - +14.3 / +13.8 / +12.8
     - +14.3 / +13.8 / +12.8
   * - setup and hold TNS
     - 0
     - 0

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - global-route overflow, router violations, DRC
     - 0, 0, pass
   * - cells after routing, without taps and fill
     - 122,978 (93,368 synthesized)
   * - standard-cell and macro area
     - 17,281 um2 and 36,376 um2
   * - utilization of the core
     - 59.0%
   * - die, core
     - 387.4 x 243.6 um, 383.3 x 239.2 um
   * - wire length
     - 1.34 m
   * - power, workload activity at TT
     - 252 mW
   * - static IR drop at the 168 VDD and 141 VSS feed points
     - 1.16% on VDD and on VSS (8.1 mV, at the statistics macros)
   * - coverage, lines and branches
     - 99.9%, 99.8%
   * - mutants caught, all and control
     - 26 of 30, 19 of 20

The instance table of the power check gives 135 mW to the 46 macros, 21 mW to the flip-flops, 11 mW to the
clock tree and 11 mW to the other logic. The rest of the 252 mW is the macros' stated power.

Fixes since r08
---------------

Three layout fixes came from the first whole run on this layout (commit c476bb1), which failed ``clocks`` and
``ir``:

* Clock slew was 151.8 ps at the typical corner against 60 ps, on 378 pins. A macro clock pin loads the tree
  like fifty flip-flops, and the flow had hung up to four of them on one register leaf, one of them on a
  BUFx3. Each macro clock pin now takes its own buffer, driven from the net that feeds the nearest register
  leaf. Flop skew at the slow corner fell from 100 to 58 ps and the macros' spread from 123 to 99 ps.
* Static drop was 4.11% on VSS and 1.76% on VDD. The VSS bumps fed M9 straps that cross their M8 straps up
  to 9 um away, and M9 has 0.25 ohm a micrometre. M8 and M9 now run at a 10 um pitch with each pair centred
  on the bump grid, and a strap counts as fed only when it lies wholly under a pad.
* The incremental route after the last hold repair left one gcell edge over capacity. The netlist is then
  routed whole again.

.. list-table::
   :header-rows: 1

   * - Figure
     - c476bb1
     - 187fcaf
   * - clock slew at TT, worst
     - 151.8 ps, fail
     - pass
   * - static drop VDD / VSS
     - 1.76% / 4.11%, fail
     - 1.16% / 1.16%
   * - setup WNS ``func`` SS (sign-off)
     - +13.7 ps
     - +14.8 ps
   * - hold WNS ``func`` FF (sign-off)
     - +6.1 ps
     - +12.8 ps

Not checked
-----------

``levels`` and ``faults`` have nothing to judge, and ``record`` wrote the figures instead of comparing them.
The workload run gives the activity without cell delays, so glitch power is left out, and the macros' power
is what their Liberty and the specification state.
