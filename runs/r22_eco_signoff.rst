Whole sign-off of the late change
=================================

We ran ``signoff run signoff/hsce-eco.toml --record -j 4`` on the late change's layout of run r21 (the stage
of commit c938e9a on the base of run r20), from 19:25 on. These lines were read from its log while the DRC
check was still running, so the verdict and the recorded figures are not in this record.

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

Every open item has its row in ``signoff/pending``. The frozen clock tree passes with the turn records as its
only new sinks. rtl passes, with 79 of 59,070 compare points resting on random cycles (``u_epe.q2_rank`` and
others). IR drop is 1.16% (8.1 mV) on each rail. The setup miss lies in the link loop of the engines, where the
new logic sits; the flow's own report read -67.6 ps for the same layout.

Not in this record: the DRC check, the goals and the verdict line, and the recorded figures, which had not
come when the record was written. ``runs/signoff.csv`` is renewed only if the run ended before the commit
that carries it.
