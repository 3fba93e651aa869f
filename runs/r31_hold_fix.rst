Holds kept only under the allowance
===================================

This trial changes the linker to remove the deadlock that the context-hold model finds (design review, L1).
The RTL change is commit d49df56 on the re-frozen RTL of fb1a221, and the model follows it in 8d820d8. The
change is kept as ``runs/r31_hold_fix.patch`` (``patch -p1`` on fb1a221). It was simulated and synthesized,
but not laid out.

Cause
-----

Each context has a held bit, set at every choose in which the context waits. The bit counts against the
limit of 2 ``N_LINKERS`` - 1 holds, and it also kept the hold going while the seed ring was not nearly full.
A trace that finds its engine's push register taken while the park ring has room always waits, allowed or
not, so such a wait set the bit without being admitted. On its next choose the bit kept it as a hold for the
branch ring, and in the model every context can come to hold for a branch ring that only a context drains.

Change
------

A second bit a context (``kept``) now decides whether a hold goes on. It is set when the wait is one that
the allowance admits, which is a hold for a full branch ring or a wait while the park ring is full, and it
stays set while the context goes on waiting. A wait for the push register begun while the park ring had room
still sets the held bit and counts against the limit, but it is not kept. Once the register frees, such a
trace parks or overflows into the park ring as before, and if the ring fills first it needs the allowance or
is truncated. The change adds 12 flops for six engines.

In the context-hold model the constant ``REGISTER_WAIT_KEPT`` is gone, and a hold keeps the allowance only
where it was admitted. The former rule is now the case ``context_holds_register_wait``, which must deadlock.

Model
-----

``make model`` with 3 threads:

.. list-table::
   :header-rows: 1

   * - Model
     - fb1a221
     - d49df56 and 8d820d8
   * - ``claim_message``
     - no error
     - no error, 2,064,247 states, 46 s
   * - ``claim_pipeline``
     - no error
     - no error, 16,006,762 states, 139 s
   * - ``seed_guard``
     - no error, liveness proved
     - no error, liveness proved, 3,735,592 states, 92 s
   * - ``context_holds``
     - deadlock after 14 steps
     - no error, every cover reached, liveness proved, 979,362 states, 22 s

The whole target took 5 minutes 10 seconds. ``make model-cases`` took 1 minute 21 seconds, and all 13 cases
are caught by their own property. The new case finds the former deadlock after 14 steps.

A copy of the model with two engines and a limit of three holds, outside ``make model``, found no error in
39.4 million states and was stopped by its five-minute time-out with 5.4 million states still queued. The
liveness of the holds at more than one engine therefore remains argued, not checked.

Bench
-----

``signoff run signoff/hsce.toml --only lock,design,bench -j 3``, with the same command on the RTL of fb1a221
for the first column. Both end with 13 of 16 bench runs passing, and the same three fail (workload, density
and claims).

.. list-table::
   :header-rows: 1

   * - Figure
     - fb1a221
     - d49df56
   * - workload, pixels a kilocycle
     - 6,471
     - 6,471
   * - workload, truncations in frames 5, 6, 7
     - 174, 278, 447
     - 174, 278, 447
   * - ``one_parity_gauges``, pixels a kilocycle
     - 7,137
     - 7,137
   * - ``limit_clusters``, truncations (clusters, strokes)
     - 506, 2,106
     - 506, 2,149
   * - ``limit_clusters``, linked pixels unsent
     - 718
     - 714
   * - ``limit_clusters``, pixels a kilocycle
     - 3,389
     - 3,395
   * - ``held_branches``, truncations and unsent pixels, output ready
     - 24, 407
     - 59, 605
   * - ``held_branches``, truncations under output stalls
     - 3
     - 14

.. code-block:: text

   BENCH FAIL [contexts held for a full branch ring while its entries guard the writer's next rows] at 242262.590 ns: frame 17 (case held_branches frame 0): 59 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [contexts held for a full branch ring while its entries guard the writer's next rows] at 242262.590 ns: frame 17 (case held_branches frame 0): 605 linked pixels outside the climbing components were not sent, first at (203, 20)

The workload run does not change at all. The claims cases beyond the crossing bound move a little
(``forks`` from 1,345 to 1,239 truncations, ``oldest_rows`` from 7 to 5), as they are allowed to.

The fix makes review L2 worse. In ``held_branches`` the branch entries that waited for a taken push register
used to stay in their contexts until the branch ring drained. They now overflow into the park ring as
re-reads once the register frees, and the ring fills sooner. This fits the likely cause of L2, branch
overflow into the park ring, but no probe counted the ring's entries by kind. We also ran one variant that
keeps every wait admitted by the allowance, a step down while the park ring has room included. It gave the
same ``held_branches`` figures and 2,115 truncations at 3,404 in ``limit_clusters``, so the rise comes from
the branch entries. It was not kept, because it departs from the model's rule. Nothing was tuned for L2.

Synthesis
---------

``make synth`` with 3 threads on d49df56, and the same target on a scratch copy of the RTL of fb1a221, which
gives the figures of run r18 again:

.. list-table::
   :header-rows: 1

   * - Figure
     - fb1a221
     - d49df56
   * - cells, without the macros
     - 107,774
     - 105,618
   * - registers
     - 20,265
     - 20,277
   * - area with the macros (um2)
     - 51,009.6
     - 50,835.3
   * - estimate of the layout, slack at 909 ps
     - 0 ps
     - +1 ps
   * - worst slack, ideal clocks and fan-out wires, before repair
     - -250.9 ps
     - -221.1 ps

The netlist has 2,156 fewer cells, which a change of two gates and two flops an engine does not explain,
and we did not trace where synthesis saved them. The worst path of the estimate moves from a linker's state
register to an edge-map bank's read data. Both estimates rest on the typical-only SRAM view.

Not run
-------

* The layout flow, gate simulation, coverage, mutants, equivalence and the whole sign-off.
* The context-hold model with two engines to its end.
* The documents that state the frozen rule (the plan's Linking changes of run r18, the interface note's
  Parking and truncation, design review L1 and the verification note's Models) are not changed, because the
  trial is not adopted. ``signoff/pending`` still gives the base's 24 truncations for ``held_branches``.
