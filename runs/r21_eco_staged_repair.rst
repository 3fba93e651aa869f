Late change: staged timing repair on the routed base
====================================================

Run r19 left the late change, laid out by having the routed base take on the whole resynthesized netlist, at
-257.5 ps of setup. The new logic of each engine's link loop arrives from synthesis with no regard for the
base's placement, about 1 ns long before repair, and a repair at the clock's period judged the target out of
reach after two rounds and stopped early. We replaced the two rounds by a repair in steps: the clock is
defined at 1,150 ps and tightened to 909 ps, with a repair at each period and the highest effort in the last
steps, and the block's constraints are read again afterwards. Three variants were laid out with ``make
eco-layout THREADS=8`` on the base of run r20:

.. list-table::
   :header-rows: 1

   * - Variant of the steps
     - slack at 909 ps after the steps (estimate)
     - after the repair at global route
     - final report, slow corner
   * - none (run r19)
     - -
     - -256.5
     - -257.5 ps, total -258,987.5 ps
   * - placement estimates, changed cells legalized alone
     - -21.4
     - -64.6
     - -53.7 ps, total -7,300.0 ps
   * - global-route estimates in every step
     - -165.3
     - -163.5
     - laid out to the end, report not kept
   * - placement estimates, every cell legalized (committed)
     - -59.1
     - -78.6
     - -67.6 ps, total -33,992.4 ps

The committed stage is the last variant, and the whole sign-off of the late change (run r22) ran on its
layout. The second variant came out 14 ps better at the final report with a fifth of the total negative
slack; the last variant was chosen because a trial outside the flow, which started after r19's two rounds, had
reached -3.7 ps on placement estimates with every cell legalized, and there was no time left for a fourth layout ahead of the sign-off. Reading the
committed layout's worst paths, the link loop of engine 5 runs from a context's state register through about
thirty levels of the new logic into ``request_word_q``; the steps gain up to 90 ps less once the new cells
are routed, so the new logic's placement, not its gates, is now the limit.

The committed layout, checked on the same build:

.. code-block:: text

   logic  added 10180  removed 4966  moved 7162  resized 14266
   scan chains, flops before and after: ... 8: 1129 1149, ... 10: 1128 1132, ...
   scan flops in chains: 18263 before, 18287 after
   FAIL eco_count: 17342 standard cells added or moved, limit 150
   PASS equiv eco_synth: .../eco/hsce/results/asap7/hsce/base/1_2_yosys.v equals the RTL
   PASS equiv eco_layout: .../eco/hsce/results/asap7/hsce/eco/6_final.def equals .../base/1_2_yosys.v
   SCAN SHIFT PASS
   RESET X PASS
   slow  setup worst     -67.6 ps  total    -33992.4 ps
   slow  hold  worst      24.7 ps  total         0.0 ps
   fast  hold  worst      13.1 ps  total         0.0 ps

The steps trade cells for slack: 17,342 standard cells are added or moved, against 7,811 in r19, and the
limit of 150 stays missed as listed (run r19 shows why an insertion can't meet it on this base). The stage
now takes about 23 minutes at eight threads, against about 5, which lengthens CI by as much.

Not run: a fourth layout with the second variant, a repair on the routed database after detailed routing,
and the views of the late change (``make eco-views``).
