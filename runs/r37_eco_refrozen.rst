Late change on the re-frozen base
=================================

The late change's stage (``make eco-layout THREADS=8``) ran on the routed base of run r36. The base holds the
spine's east end to 75% during global placement, and the change's cells are legalized without free sites
beside them (run r34). The change then routes with no violation and misses setup by a few tens of
picoseconds at four registers. A trial closed that miss by useful skew on the capturing registers' clock
pins, which changes the clock tree that the change must leave as the base has it, so the trial is kept beside
this record (``r37_eco_skew.tcl``) and not in the stage.

Layout
------

At 227ed5b the stage took 16 minutes and routed with no violation. The stage at 94e6897 is the same. The
flow's final report gave:

.. code-block:: text

   slow  setup worst     -38.0 ps  total      -184.1 ps
   slow  hold  worst      16.9 ps  total         0.0 ps
   fast  hold  worst       9.1 ps  total         0.0 ps

The four worst ends were the bits of ``u_linking.truncations_q``, the register of the truncations counted in a
cycle. Their paths start at an engine's context state and run through 36 gates of the new choice, the engine's
truncation decision and the adder across the six engines, and they are gate delay more than wire. The
capturing register's clock arrives 56 ps before the launching one's (311.5 against 367.9 ps at the slow
corner), since the engines sit deeper in the tree. The same held for several point and request registers of
engines 0, 2 and 4.

Trial: useful skew
------------------

``r37_eco_skew.tcl`` ran in the stage after the timing repair, on global routes (commits b14b76c and
c21271b, sourced from ``flow/eco_edit.tcl`` there). For each end that misses
setup, it takes the capturing register and adds a BUFx2 delay buffer in front of its clock pin, one at a time
and at most four, while the register's own paths out and hold into its data input keep 5 ps. A repair round
then repairs hold on the scan inputs, whose short paths from the chain's previous flop the skew shortens, and
takes the rest of the setup misses. The tree and every other register's clock are untouched.

The first version also kept hold room at the scan input. It skewed the truncation count's register anyway,
since that check did not see the scan input, and left -7.5 ps of hold on global routes. Judged at every input,
the register could not be skewed at all, because its scan input had 13 ps of hold. The version kept judges
the data inputs and leaves the scan input to the repair round.

.. code-block:: text

   [INFO FLW-0974] u_linking.truncations_q[0]$_DFF_P_: 3 clock delay buffers, slack 10.4 ps.
   [INFO FLW-0973] No room to skew u_linking.u_link_g[4].u_linker.request_base_q[3]$_DFFE_PP_: miss 23.9 ps, out 13.8 ps, hold 98.2 ps.
   [INFO FLW-0975] Useful skew on 33 registers.

.. list-table::
   :header-rows: 1

   * - Late change's layout
     - Setup on global routes
     - Final setup, slow corner (flow)
     - Hold, slow and fast (flow)
     - Router violations
     - Cells added or moved
   * - without skew (227ed5b)
     - -40.1 ps
     - -38.0 ps, total -184.1 ps
     - +16.9, +9.1 ps
     - 0
     - 22,183
   * - with skew (c21271b)
     - -22.5 ps after the skew and the repair round
     - -2.4 ps at one end (``u_link_g[4]`` ``request_base_q[0]``), total -2.4 ps
     - +16.9, +9.1 ps
     - 0
     - 22,271

The last end belongs to engine 4's request register, whose own paths out to the bank ports had no room for
skew. The stage took 14.7 minutes at eight threads. The whole sign-off of the skewed layout was stopped after
its slack check, which found every setup and hold item met and reported only that the pending row for the
change's setup no longer matched a failure. Its frozen check counted 75 changes of the clock tree, the 24 turn
flops that the configuration excepts and the 51 delay buffers:

.. code-block:: text

   fail pending/*: nothing fails under the pending row hsce-eco:slack: remove the row
   fail clock_tree: 75 changes: skew217689 (added), skew217690 (added), skew217691 (added), ...
   note: clock_tree: frozen.except allows 24 changes

The change must join its new flops to existing clock leaves and leave the tree unchanged, so the skew would
need an exception to that rule. The figures show what it would take to meet setup.

Cell count
----------

``make check-eco-count`` on the layout (the skewed one gave 22,271):

.. code-block:: text

   logic  added 14440  removed 9647  moved 7743  resized 13852
   scan flops in chains: 20269 before, 20295 after
   FAIL eco_count: 22183 standard cells added or moved, limit 150

The first freeze's change needed 15,603 (run r24). The repair of the change's paths rebuilds more of the
denser base, and the count stays far over the limit, which run r35 traces to how the change is made.

Whole sign-off
--------------

``signoff run signoff/hsce-eco.toml --record -j 4`` at 94e6897 on the layout kept took 75 minutes and ends
SIGNOFF OPEN. 22 checks pass, and the seven open ones are all in ``signoff/pending``:

.. code-block:: text

   OPEN  frozen       5 of 7 items passed, 510 s
   OPEN  slack        47 of 48 items passed, 1004 s
           fail setup/func/SS: -0.026077 ns (at least 0), u_linking.u_link_g[0].u_linker.state[0][1]$_DFFE_PP_/QN to u_linking.truncations_q[2]$_DFF_P_/D; 4 of 44260 endpoints miss, by 0.08714 ns in all
   OPEN  bench        13 of 16 items passed, 1878 s
   OPEN  mutants      0 of 1 items passed, 2959 s
   OPEN  gatesim      18 of 24 items passed, 3710 s
   PASS  drc          3 of 3 items passed, 4507 s
   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN hsce-eco (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, frozen, slack, goals; not applicable: antenna, rebuilt, levels, faults, record

The frozen check counted two more new flops than its table then excepted, bit 27 of the park queue's two
output words. On this RTL the base never reads that bit of the parked entry, so its synthesis left the flops
out, and the change needs them for the turn record. The table now names them with the turn flops (792fc0a), and
``signoff run signoff/hsce-eco.toml --only frozen`` then passes the clock tree item with 26 flops excepted,
leaving only the placement item open. The bench fails the workload and density runs as the base does, and the
claims run's ``held_branches`` image truncates 4 traces and leaves 74 linked pixels unsent on the patched RTL,
where the base's RTL links it in full. That cause has not been traced.

.. list-table::
   :header-rows: 1

   * - Figure
     - r37 (second revision)
     - r36 (base)
   * - setup, ``func``, SS / TT / FF
     - -26.1 / +160.6 / +200.3 ps
     - +20.7 / +178.8 / +235.6 ps
   * - setup, ``shift``, SS
     - +599.9 ps
     - +600.3 ps
   * - hold, SS / TT / FF, both modes
     - +18.5 / +16.4 / +9.4 ps
     - +18.8 / +16.7 / +9.4 ps
   * - clock skew, port skew, clock slew
     - 35.9, 17.7, 28.3 ps
     - 34.9, 16.4, 26.7 ps
   * - cells synthesized (sign-off's count), placed, utilisation
     - 106,313, 143,587, 61.9%
     - 106,216, 138,794, 61.3%
   * - power at TT, IR drop
     - 277.7 mW, 1.11%
     - 276.8 mW, 1.11%
   * - DRC, routing, LVS, equivalence
     - pass
     - pass

``make eco-equiv``, ``make eco-check-scan`` (17 chains, 0 bits wrong) and ``make eco-check-reset-x`` (896
samples, 0 unknown) passed on the same build. ``runs/signoff.csv`` was renewed by this run.

Not run
-------

* The release run of the re-frozen tree, ``make signoff`` from a clean checkout.
* The SLVT share of the change's layout in this record; the integration notes give 24.2% on its routed netlist.
