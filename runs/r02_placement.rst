Placement of the full-size block
================================

The block with six engines was synthesized, floorplanned and placed at 909 ps (``make place-timing``,
8 threads, commit 503ff1d). Scan flip-flops are swapped in after the floorplan and the 17 chains are stitched
by location after global placement. Timing is at ideal clocks with 5% derates, 10% on the macros and the
27 ps and 8 ps uncertainty.

.. code-block:: text

   slow  setup worst      3.2 ps  total        0.0 ps
   slow  hold  worst      8.5 ps  total        0.0 ps
   fast  hold  worst     -8.2 ps  total      -86.1 ps

The worst setup path is the lanes' vertical smoothing adder (``smooth_next``), which meets with 3 ps. The
fast-corner hold misses are left to the repair after the clock tree, where the macro clock pins join the
register tree.

The project's checks on the placed DEF:

.. code-block:: text

   PASS slvt_share: SLVT 12916 of 90674 logic cells (14.2%), LVT 77739, RVT 19, limit 25%
   PASS utilization: 58.0% (target 58%), 48401 um2 of cells and macros over 83443 um2, core 378.2 x 236.0 um
   PASS keepout_blocked: 76.4 x 80.1 um at (305.8, 160.3), unblocked on: none
   PASS spine: 68.0 um between the halves (at least 46)
   PASS scan_chains: lengths 1056 1056 1056 1057 ... 202, 8 flops off the chains; no problems

The early sign-off run on the placed DEF (``make signoff-early``) passed lock, placement, sdc, constrained
and exceptions in both modes, with 76,020 timed endpoints and 14 exceptions. Its verdict is SIGNOFF PARTIAL,
as an early run's always is. Routing, the clock tree and the whole sign-off run were not reached.
