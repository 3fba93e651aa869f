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

@ECO_SIGNOFF_RECORD@

Not run
-------

* The release run of the re-frozen tree, ``make signoff`` from a clean checkout.
* The scan flush and four-state reset of the change's netlist ran on the skewed layout (17 chains, 0 bits wrong;
  896 samples, 0 unknown), not on the layout kept.
* The SLVT share of the change's layout.
