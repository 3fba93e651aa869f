Whole sign-off with the review's bench cases
============================================

We ran ``signoff run signoff/hsce.toml --record -j 4`` at commit 23583b9 on the layout that ``make views``
(eight threads) built from the frozen RTL and flow, the same layout as run r16. The bench now holds the cases
of the bank-order review. The run took 78 minutes and ends SIGNOFF OPEN: 23 checks pass, and the five open
ones are all in ``signoff/pending``.

.. code-block:: text

   OPEN  coverage     1 of 2 items passed
   OPEN  bench        13 of 16 items passed
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      18 of 24 items passed
   OPEN  goals        1 of 2 items passed
   SIGNOFF OPEN hsce (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, fault

Against r16 three bench runs fail where one did: the workload run at the density limit, the grating run's
``crossing_bound`` case of 268 lines, and the density run's ``one_parity_gauges`` and ``limit_clusters``
frames, each on the RTL and on both netlists. All three are design misses of the frozen RTL that the review
foresaw (rows S11 to S13). Coverage and mutants need every run passing, and the throughput goal gets no
figure. The layout figures equal r16's, since the layout is the same.

.. list-table::
   :header-rows: 1

   * - Figure
     - r20
   * - setup, ``func``, SS / TT / FF
     - +22.0 / +185.7 / +235.0 ps
   * - setup, ``shift``, SS
     - +520.9 ps
   * - hold, SS / TT / FF, both modes
     - +23.5 / +15.8 / +11.1 ps
   * - clock skew, port skew, clock slew
     - 35.1, 11.2, 29.6 ps
   * - clock arrival, ``clk`` at SS
     - 331.8 ps
   * - cells placed, utilisation
     - 119,415, 58.7%
   * - power at TT (macros)
     - 251.6 mW (209.7 mW)
   * - IR drop, worst rail
     - 1.16% (8.1 mV)
   * - DRC, routing, LVS
     - pass (0 violations)
   * - die area
     - 94,389 um2 (goal at most 94,400)

``runs/signoff.csv`` was written by this run. It no longer holds the three bench throughput figures of the
grating, vertical-edge and density runs, which the bench prints only when a run passes.

The project's own checks ran on the same build after the sign-off: ``make check-slvt`` (SLVT 18.9% of logic
cells), ``check-floorplan`` (17 chains, 1,128 to 1,129 flops and one of 202), ``check-skew`` (both corners),
``check-scan`` (SCAN SHIFT PASS), ``check-reset-x`` (RESET X PASS) and ``check-abstract`` pass.
