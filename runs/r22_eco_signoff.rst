Whole sign-off of the late change
=================================

We ran ``signoff run signoff/hsce-eco.toml --record -j 4`` on the late change's layout of run r21 (the stage
of commit c938e9a on the base of run r20), from 19:25 on. It took 78 minutes and ends SIGNOFF OPEN: 22 checks pass and seven are open, each with its row
in ``signoff/pending``.

.. code-block:: text

   PASS  lock, size, placement, structure, grid, design, crossings, equiv, electrical, parasitics, corners,
         lvs, power, constrained, clocks, sdc, ir, macros, routing, rtl
   OPEN  frozen       6 of 7 items passed
         fail placement: 12128 changes: _3595_ (was 86.13 68.85 R180, is 65.34 152.28 MY), ...
   OPEN  coverage     1 of 2 items passed
   OPEN  slack        47 of 48 items passed
         fail setup/func/SS: -0.056246 ns (at least 0), u_linking.u_link_g[0].u_linker.state[0][1]$_DFFE_PP_/QN
         to u_linking.u_link_g[0].u_linker.request_word_q[0]$_DFFE_PP_/D; 1181 of 40212 endpoints miss, by 20.15 ns in all
   OPEN  bench        13 of 16 items passed (workload, grating, density, as on the base)
   OPEN  mutants      0 of 1 items passed
   OPEN  gatesim      18 of 24 items passed
   PASS  drc          3 of 3 items passed
   OPEN  goals        1 of 3 items passed
         error bench_pixels_per_kcycle: this run measured no figure bench_pixels_per_kcycle; ...
         fail eco_cells_added_moved: 17342 (at most 150)
   SIGNOFF OPEN hsce-eco (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, frozen, slack, goals; not applicable: antenna, rebuilt, levels, faults, record

Every open item has its row in ``signoff/pending``. The frozen clock tree passes with the turn records as its
only new sinks. rtl passes, with 79 of 59,070 compare points resting on random cycles (``u_epe.q2_rank`` and
others). IR drop is 1.16% (8.1 mV) on each rail. The setup miss lies in the link loop of the engines, where the
new logic sits; the flow's own report read -67.6 ps for the same layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - base, r20
     - late change, r22
   * - setup, ``func``, SS
     - +22.0 ps
     - -56.2 ps
   * - hold, worst of both modes and all corners
     - +11.1 ps
     - +10.8 ps
   * - clock skew, clock slew
     - 35.1, 29.6 ps
     - 35.5, 30.8 ps
   * - cells placed, utilisation
     - 119,415, 58.7%
     - 124,629, 59.2%
   * - power at TT, IR drop
     - 251.6 mW, 1.16%
     - 252.6 mW, 1.16%
   * - DRC, routing, LVS
     - pass
     - pass

``runs/signoff.csv`` was given the run's rows under ``hsce-eco``.
