The re-freeze adopted: layout and whole sign-off of the base
============================================================

The RTL is frozen again at 94ea9fa, run r18's linking with the stalls and wake rules of run r33, and the block
is laid out in the locked outline with the trial's layout fixes of run r27 and room held at the spine's east end
for the late change (run r34). ``make views THREADS=8`` at 227ed5b built the base, and
``signoff run signoff/hsce.toml --record -j 3`` at the same commit signed it off. Run r37 lays out the late
change on this base.

Room at the spine's east end
----------------------------

Run r34 held the spine's east end (x = 248.1 to 298.1 um) to 70% of its rows during global placement, so that
the late change finds free sites beside the engines' cells there, and passed the global route's overflow
check only with a fixed draw of the placer. A draw is not a cause, so the frozen flow keeps the placer's own
draw. With it, on this RTL, 70% left two gcell edges over their adjusted capacity after the final global
route:

.. code-block:: text

   [INFO GRT-9010] 2 gcell edges exceed the adjusted capacity by 2 tracks; all have free tracks.
   violation type: Horizontal congestion   bbox = (171.5700, 96.3300) - (172.1400, 96.9000)
   violation type: Vertical congestion     bbox = (215.4600, 86.6400) - (216.0300, 87.2100)

The first lies just west of the spine centre's 60% window (x = 179.2 to 219.2 um), and the second at the mouth
of a bank channel on the spine's south edge. Both take cells that the east end's blockage keeps out. Widening
the centre's window to 50 um left 12 edges over. Holding the east end to 75% instead leaves none, and the east
end keeps room for the change (run r37).

.. list-table::
   :header-rows: 1

   * - Base placement (placer's own draw)
     - Gcell edges over capacity after the final global route
     - Routed
   * - east end at 70%
     - 2
     - no (stage stops)
   * - east end at 70%, centre window 50 um wide
     - 12
     - no (stage stops)
   * - east end at 75% (frozen)
     - 0
     - 0 violations, setup +12.9 ps, hold +17.3 ps slow and +9.8 ps fast (flow's final report)

Whole sign-off
--------------

The whole sign-off took 100 minutes at three jobs and ends SIGNOFF OPEN. 23 checks pass, and the five open
ones are all listed in ``signoff/pending``: the workload and density runs fail on the RTL as design misses, so
gate simulation fails on the same two runs on both netlists, coverage and mutants can't run, and the workload
gives no throughput figure. The grating and vertical-edge runs give 8,000 pixels a kilocycle each, and the
claims run passes on both netlists.

.. code-block:: text

   OPEN  coverage     1 of 2 items passed, 1024 s
   OPEN  bench        14 of 16 items passed, 2680 s
   OPEN  mutants      0 of 1 items passed, 3992 s
   OPEN  gatesim      20 of 24 items passed, 4855 s
   PASS  drc          3 of 3 items passed, 6003 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN hsce (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r36 (re-freeze)
     - r28 (trial on r18's RTL)
     - r20 (first freeze)
   * - setup, ``func``, SS / TT / FF
     - +20.7 / +178.8 / +235.6 ps
     - +12.8 / +167.0 / +215.9 ps
     - +22.0 / +185.7 / +235.0 ps
   * - setup, ``shift``, SS
     - +600.3 ps
     - +497.9 ps
     - +520.9 ps
   * - hold, SS / TT / FF, both modes
     - +18.8 / +16.7 / +9.4 ps
     - +25.4 / +19.0 / +11.0 ps
     - +23.5 / +15.8 / +11.1 ps
   * - clock skew, port skew, clock slew
     - 34.9, 16.4, 26.7 ps
     - 34.7, 15.3, 26.9 ps
     - 35.1, 11.2, 29.6 ps
   * - cells synthesized (sign-off's count), placed, utilisation
     - 106,216, 138,794, 61.3%
     - 107,728, 140,087, 61.6%
     - 93,368, 119,415, 58.7%
   * - power at TT (macros)
     - 276.8 mW (217.4 mW)
     - 277.5 mW (217.5 mW)
     - 251.6 mW (209.7 mW)
   * - IR drop, worst rail
     - 1.11% (7.8 mV, VSS)
     - 1.11% (7.8 mV, VSS)
     - 1.16% (8.1 mV)
   * - DRC, routing, LVS
     - pass (0 violations)
     - pass
     - pass
   * - die area
     - 94,389 um2
     - 94,389 um2
     - 94,389 um2

Hold at the fast corner is the tightest figure, +9.4 ps into an SRAM pin of the line buffers. ``runs/signoff.csv``
was renewed by this run.

Hold repair
-----------

Hold repair added 14,234 buffers in the flow: 60 after placement, 10,069 in the clock tree stage, where a first
round inserted exactly 10,000 and two more rounds added 69, and 4,105 at global routing. Sign-off's hold is +9.4
ps at the fast corner. The endpoints were not split by kind on this layout. On the trial layout of run r27,
11,312 of 16,912 hold cells sat on scan inputs, where the chain's previous flop is near, and 64 at SRAM inputs.

Project checks on the same build
--------------------------------

``make check-floorplan`` gives 60.2% utilization outside the keep-out (51,633 um2 of cells and macros) and
17 scan chains of 1,254 and 1,255 flops and one of 202. ``make check-slvt`` gives 24,470 SLVT cells of 123,252
(19.9%) after placement. The routed base holds 138,794 cells without taps, decap and fill. The scan flush,
four-state reset, clock skew and the equivalence of the placed and routed netlists ran in ``make test`` from
a clean clone (run r38).

Not run
-------

* The release run: ``make signoff`` from a clean checkout of the adopted tree.
* The placer's draw was not varied on the frozen settings. Run r34 found that the overflow check and setup
  after routing move by about their margin from one draw to another, so a change of the netlist or of the
  placement settings can tip the check again.
