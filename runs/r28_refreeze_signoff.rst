Whole sign-off of the re-frozen base
====================================

We ran ``signoff run signoff/hsce.toml --record -j 4`` at commit 7ffc230 on the layout of run r27 (``make views
THREADS=8`` at b70eda6, the re-frozen RTL of f4a6567). The run took 78 minutes and ends SIGNOFF OPEN: 23 checks
pass, and the five open ones were all listed in the trial's ``signoff/pending``.

.. code-block:: text

   OPEN  bench        14 of 16 items passed, 1126 s
   OPEN  coverage     1 of 2 items passed, 1444 s
   OPEN  mutants      0 of 1 items passed, 1879 s
   OPEN  gatesim      20 of 24 items passed, 3841 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN hsce (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

Two bench runs fail where three did on the first freeze (run r20): the workload run at the density limit
(174, 278 and 447 truncations in frames 5 to 7, 6,471 pixels a kilocycle) and the density run
(``one_parity_gauges`` at 7,137, ``limit_clusters`` with 506 and 2,106 truncations at 3,389). The grating
run passes with its ``crossing_bound`` case, and its pending row is gone. Gate simulation fails on the same
two runs on both netlists, coverage and mutants need every run passing, and the throughput goal stays open.
Every layout check passes.

.. list-table::
   :header-rows: 1

   * - Figure
     - r28 (re-freeze)
     - r20 (first freeze)
   * - setup, ``func``, SS / TT / FF
     - +12.8 / +167.0 / +215.9 ps
     - +22.0 / +185.7 / +235.0 ps
   * - setup, ``shift``, SS
     - +497.9 ps
     - +520.9 ps
   * - hold, SS / TT / FF, both modes
     - +25.4 / +19.0 / +11.0 ps
     - +23.5 / +15.8 / +11.1 ps
   * - clock skew, port skew, clock slew
     - 34.7, 15.3, 26.9 ps
     - 35.1, 11.2, 29.6 ps
   * - cells synthesized (sign-off's count), placed, utilisation
     - 107,728, 140,087, 61.6%
     - 93,368, 119,415, 58.7%
   * - power at TT (macros)
     - 277.5 mW (217.5 mW)
     - 251.6 mW (209.7 mW)
   * - IR drop, worst rail
     - 1.11% (7.8 mV, VSS)
     - 1.16% (8.1 mV)
   * - DRC, routing, LVS
     - pass (0 violations)
     - pass
   * - die area
     - 94,389 um2
     - 94,389 um2
   * - bench throughput figures recorded
     - grating and vertical edges 8,000 each
     - none

The claims run's ``held_branches`` image came into the bench after this run, from the context-hold model
(review L2). It fails on the same RTL and was listed in the trial's ``signoff/pending``. ``signoff run signoff/hsce.toml
--only lock,design,bench -j 3`` with it gives lock 2 of 2, design 14 of 14 and bench 13 of 16, OPEN.

``runs/signoff.csv`` was written by this run on the trial's branch. The frozen tree keeps the record of the
first freeze (runs r20 and r26), since the re-freeze was not adopted (run r29).
