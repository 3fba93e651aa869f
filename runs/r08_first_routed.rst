First routed design and first whole sign-off
============================================

Two routed layouts of the full block, each made by ``make views`` from a clean build folder with eight threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - d1472aa
     - aa0d82e
   * - setup WNS / TNS, slow corner, extracted (ps)
     - -97.3 / -14,622
     - +7.7 / 0
   * - hold WNS, slow and fast corner (ps)
     - +12.1, +2.4
     - +20.8, +8.3
   * - global-route overflow, router violations
     - 0, 0
     - 0, 0
   * - synthesized cells
     - 87,501
     - about 95,000 (isolated-seed path merged)
   * - utilization, die
     - 59%, 384.6 x 241.9 um
     - not read

The d1472aa layout went through one whole ``signoff run signoff/hsce.toml -j 2`` (about three hours with the
other jobs of the machine). Verdicts read from its log:

* pass: lock, size, design, structure, placement, equiv, lvs (no device extraction in ASAP7), grid, crossings,
  electrical, parasitics, corners, exceptions, constrained, sdc, routing;
* fail: slack (setup/func/SS -88.9 ps, 470 endpoints, the queue clock gate's enable, fixed in 026b683 and the
  three commits after it); clocks (clock slew 132 ps against 60 ps at TT on 464 edge-map write-data flops);
  rtl (404 registers whose next states differ, read through the fallback reader that the reset synchroniser of
  73cfd4a forced, rewritten in aa0d82e); gatesim and bench (the workload and resets runs of the bench of that
  time, since fixed in the bench's truncation rule);
* error: power and ir (they need the workload run passing on the final netlist), coverage and mutants (they
  need every run passing), macros (read while a merge was in the working tree).

The aa0d82e layout has not been through a whole sign-off run; ``make route-check`` passes on it. At aa0d82e
all twelve bench runs pass and the workload figure is 4,294 of 8,000.
