CI on the re-frozen tree
========================

``.ci/run`` ran twice from a clean clone with an empty HOME, each in a build folder of its own: at c21271b, whose
late change's stage still held the useful skew of run r37's trial, and at 94e6897, the stage as kept. A whole
sign-off of the late change ran on the same machine at the same time, at three and four jobs.

.. code-block:: text

   94e6897:
   === PASS eco-layout (1150 s)
   33 passed, 0 failed, 1700 s

   c21271b:
   === PASS eco-layout (1399 s)
   === PASS signoff-early (568 s)
   === PASS equiv-selftest (305 s)
   === PASS signoff-mutants (229 s)
   === PASS signoff-function (166 s)
   33 passed, 0 failed, 1872 s

All 33 steps passed both times, in 28 minutes at 94e6897 and 31 at c21271b, against 1,851 s for the first
freeze's tree in run r32. The base's layout stages took under six minutes together (synthesis 59 s, placement 96
s, tree 109 s, global route 48 s, detailed route 62 s), and the late change's layout at four threads is most of
the run. The base's scan flush, four-state reset, clock skew, floorplan and SLVT checks, the equivalence of its
placed and routed netlists, the late change's equivalence and its self-test, the route check and every failing
case passed.

Not run here: the whole sign-off (``make signoff``), which CI does not run.
