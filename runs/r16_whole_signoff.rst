Whole sign-off with the macro clocks on the tree
================================================

We ran ``signoff run signoff/hsce.toml --record -j 4`` on the layout that ``make views`` built from commit
ffe4d27 (RTL of the aa0d82e freeze, macro clocks left to the tree builder as in run r13). The run took about
80 minutes. Its verdict is SIGNOFF OPEN: 23 checks pass, and the five open ones are all in ``signoff/pending``.

.. code-block:: text

   OPEN  coverage     1 of 2 items passed
   OPEN  bench        15 of 16 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim
   OPEN  goals        1 of 2 items passed
   SIGNOFF OPEN hsce (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals

The five open checks have one cause. The workload run now sits at the density limit of six linkers (run r11)
and fails on park-ring truncations in frames 5 to 7, on the RTL and on both netlists. Coverage and mutants need
every run passing, so they could not be measured, and the throughput goal gets no figure. Power and IR take their
activity from the workload run's first five frames and speckle (``+workload_frames=5``), the content of run
r10, which the design links in full.

.. list-table::
   :header-rows: 1

   * - Figure
     - r10
     - r16
   * - setup, ``func``, SS / TT / FF
     - +14.8 / +188.1 / +210.4 ps
     - +22.0 / +185.7 / +235.0 ps
   * - setup, ``shift``, SS
     - +527.9 ps
     - +520.9 ps
   * - hold, SS / TT / FF, both modes
     - +14.3 / +13.8 / +12.8 ps
     - +23.5 / +15.8 / +11.1 ps
   * - clock skew, clock slew
     - 60.8, 25.6 ps
     - 35.1, 29.6 ps
   * - cells placed, utilisation
     - 122,978, 59.0%
     - 119,415, 58.7%
   * - power at TT (macros)
     - 252 mW (210 mW)
     - 251.6 mW (209.7 mW)
   * - IR drop, worst rail
     - 1.16%
     - 1.16% (8.1 mV)
   * - DRC, routing, LVS
     - pass
     - pass
   * - die area
     - 94,389 um2
     - 94,389 um2 (goal at most 94,400)

``runs/signoff.csv`` was written by this run. The project's own checks of the layout (scan flush, four-state
reset, SLVT share, floorplan, skew) were not run on this exact build. Run r13 ran check-skew and route-check on
the same flow settings and RTL.
