Stalls for the push register and the park ring's drain
======================================================

This run changes the linking of the re-frozen RTL (88b409a) for design review L1 and L2, in commits f95fa19,
f3dace7, c46a4ae, 5f5f0ea and 94ea9fa, and the context-hold model and its cases in d1d7c5a. The RTL was
simulated, model-checked and synthesized, but not laid out.

Cause
-----

A probe bound into the engines and the queues outside the tree, built by the simulator from the same sources
and plusargs, counted the ``held_branches`` frame of ``+test=claims`` with the output ready.

A trace waits for its engine's park push register while the park ring has room because the queue takes the
registers through one holding register, in rotating engine order, and writes the park macro only in every
other cycle. An entry that needs a row marker takes two such writes, and the next register is taken only
once the holding register is empty, so a register waits for up to five other engines' pushes. In this frame
the choose stage met a taken register with ring room in 653 cycles. Each such wait set the context's held
bit without the allowance, and the bit then kept the context as a hold for the branch ring (L1). Run r31
stopped the keeping, and the branch entries that had waited then overflowed into the park ring instead,
which is why its ``held_branches`` figure rose.

The 24 truncations are 6 branch entries and 11 parked traces cut by a full park ring, and 7 woken traces
whose rows had been replaced. The ring fills while the writer is stopped by the seed ring's guard, because no seed that needs a trace
starts while a quarter of the branch ring is taken. Nothing in
the ring wakes while the writer waits. At the first fill the ring held 254 words:

.. code-block:: text

   TRACE t=251392 writer_row=25 park=254 markers=98 successors=67 rereads=89 branch=74 holds=0 guard seed=1

The overflowed branch entries and their row markers take three quarters of the ring, since the six engines
push re-reads of rows scattered over a band of blobs between the bars' parked traces. Later, as the writer
goes on, the woken re-reads are not taken either. Branch entries go before woken traces while half the
branch ring is taken, and the blobs keep it full, so re-reads pile up behind the head (123 of them with the
first two changes below). The 7 cut woken traces are such re-reads, filed under rows 24 to 27 and reached at
the head only once 53 and 58 rows were written. They had been filed behind entries of much later rows, and
the ring wakes its head by the head's own row, so they could not leave before those rows were written. This
cut was there before the change too, and the interface note's text had said that no run within the density
limit showed it.

Change
------

* Linker (f95fa19, then 5f5f0ea): a trace that finds its push register taken while the park ring has room
  stalls in the choose stage as for a taken point register. The held bit is now formed only from the holds
  that were admitted, a hold for branch room or for a full park ring under the allowance, so no hold goes
  on that the allowance never admitted. The first commit wrote the stall into the fire condition, which is
  the same function, but synthesis then built a choose path that missed the estimate by 93 ps. 5f5f0ea
  leaves the wait as it was and adds only the held bit's own term.
* Queues (f3dace7): the park macro is written in every cycle in which it is not read, and the queue takes
  the next push in the cycle that writes its held entry. The registers then drain in one or two cycles each
  while the ring has room.
* Linking (c46a4ae): woken traces go before branch entries while the park ring is crowded (three quarters
  taken), so that overflowed re-reads and parked traces leave the ring before it fills. This left the 7 cut
  re-reads.
* Queues and linking (94ea9fa): a re-read whose row marker follows a marker 16 or more rows later is marked
  in its turn bits, which re-reads do not use, and the queue counts such entries. While one waits in the
  ring, the head wakes early as in a crowded ring, once the row below its filed row is written, so the
  entries ahead of the late re-read leave in time. This adds a 9-bit count and a flag, and synthesis gives 12
  registers more.

Model
-----

In the context-hold model a register taken while the park ring has room stalls the trace's rule, a hold
whose ring regains room turns into such a stall, and every hold is one that the allowance admitted. Branch
entries go before woken traces only while the park ring is not full. The new invariant ``holds stay within
the allowance`` checks that at most 2 ``N_LINKERS`` - 1 contexts hold. The former rule, a stall kept as a
hold, is the case ``context_holds_register_wait``, caught by that invariant after 2,307 states. Without the
invariant the same case deadlocks after 14 steps, as the model of 88b409a did.

``make model`` with three threads took 5 minutes 42 seconds, and ``make model-cases`` 1 minute 41 seconds with
all 13 cases caught by their own property. A copy of the model with two engines and a limit of three holds,
outside ``make model``, found no error in 26.5 million states before its five-minute time-out stopped it with
states still queued.

.. list-table::
   :header-rows: 1

   * - Model
     - 88b409a
     - d1d7c5a
   * - ``claim_message``
     - no error
     - no error, 2,064,247 states, 53 s
   * - ``claim_pipeline``
     - no error
     - no error, 16,006,762 states, 151 s
   * - ``seed_guard``
     - no error, liveness proved
     - no error, liveness proved, 3,735,592 states, 104 s
   * - ``context_holds``
     - deadlock after 14 steps
     - no error, every cover reached, liveness proved, 538,115 states, 15 s

Bench
-----

``signoff run signoff/hsce.toml --only lock,design,bench -j 3`` on 88b409a (``b0``), on 5f5f0ea (``b2``) and on
94ea9fa (``b3``). The first two end with 13 of 16 bench runs passing and the same three failing (workload,
density and claims). c46a4ae gave the figures of 5f5f0ea (``b1``), since 5f5f0ea changes no behaviour. At 94ea9fa the claims run passes, and the bench fails only on the claims run's pending row. With the row
removed (``b4``) the bench is open with 14 of 16 items passing, the workload and density runs failing under
their rows.

.. list-table::
   :header-rows: 1

   * - Figure
     - 88b409a
     - 5f5f0ea
     - 94ea9fa
   * - workload, pixels a kilocycle
     - 6,471
     - 6,475
     - 6,506
   * - workload, truncations in frames 5, 6, 7
     - 174, 278, 447
     - 164, 258, 498
     - 159, 281, 409
   * - workload, linked pixels unsent in frames 5, 6, 7
     - 2,961, 5,254, 11,154
     - 2,853, 5,578, 10,807
     - 2,981, 5,354, 11,541
   * - ``one_parity_gauges``, pixels a kilocycle
     - 7,137
     - 7,137
     - 7,137
   * - ``limit_clusters``, truncations (clusters, strokes)
     - 506, 2,106
     - 505, 2,304
     - 505, 2,286
   * - ``limit_clusters``, linked pixels unsent
     - 718
     - 762
     - 749
   * - ``limit_clusters``, pixels a kilocycle
     - 3,389
     - 3,328
     - 3,353
   * - ``held_branches``, truncations and unsent pixels, output ready
     - 24, 407
     - 7, 0
     - 0, 0
   * - ``held_branches``, truncations and unsent pixels under output stalls
     - 3, 1
     - 0, 0
     - 52, 1,135
   * - ``crossing_bound``, 268 lines, and 384 lines (truncations)
     - pass, 116
     - pass, 115
     - pass, 115

.. code-block:: text

   FAIL  bench        14 of 17 items passed, 69 s
           fail pending/run/test=claims: nothing fails under the pending row hsce:bench:run/test=claims: remove the row

Under output stalls the run allows truncations, so the 52 of 94ea9fa pass, but they are many more than
before. The claims cases beyond the crossing bound move as they may (``forks`` from 1,345 to 1,710
truncations, ``busy_seeds`` from 461 to 460, ``oldest_rows`` from 7 to 5, the same at both later commits).

The probe's counts for the ``held_branches`` frame with the output ready:

.. list-table::
   :header-rows: 1

   * - Count
     - 88b409a
     - 5f5f0ea
     - 94ea9fa
   * - truncations: full park ring, rows replaced
     - 17, 7
     - 0, 7
     - 0, 0
   * - cycles with the park ring full
     - 298
     - 0
     - 0
   * - choose cycles with the push register taken and ring room
     - 653
     - 255
     - 347
   * - branch entries overflowed into the park ring
     - 169
     - 218
     - 240
   * - most contexts holding at once
     - 11
     - 11
     - 11

Synthesis
---------

``make synth THREADS=3`` on scratch copies of each commit:

.. list-table::
   :header-rows: 1

   * - Figure
     - 88b409a
     - c46a4ae
     - 5f5f0ea
     - 94ea9fa
   * - cells, without the macros
     - 107,774
     - 107,203
     - 105,858
     - 106,262
   * - registers
     - 20,265
     - 20,265
     - 20,265
     - 20,277
   * - area with the macros (um2)
     - 51,009.6
     - 50,957.6
     - 50,822.1
     - 50,894.2
   * - estimate of the layout, slack at 909 ps
     - 0 ps
     - -93 ps
     - +1 ps
     - +1 ps
   * - worst slack, ideal clocks and fan-out wires, before repair
     - -250.9 ps
     - -344.6 ps
     - -265.1 ps
     - -346.9 ps

The cell count moves by more than the changes explain, in both directions, as in run r31. 94ea9fa adds 12
registers and 404 cells to 5f5f0ea, and has 1,512 cells fewer than 88b409a. The estimate's latest path runs
from a linker's request register to a bank port's run flag at 5f5f0ea, and from a linker's choose toggle to
its point register at 94ea9fa, which does not change the linker. Both estimates rest on the typical-only
SRAM view.

Tried and not kept
------------------

Each was built and run in the worktree and then taken out.

* Seeds before branch entries while the seed ring's or dispatcher's guard holds the writer's next slot: 333
  truncations in ``held_branches``, with the writer then held by branch entries, and 74 in ``dashes``.
* Woken traces before branch entries once the head's row is 17 rows behind the writer (45 truncations), or 24
  rows (95). Both take more re-reads into the full branch ring.
* A guard of the woken head's rows: no change, since the cut re-reads wait behind later rows, not at the
  head. This led to 94ea9fa.
* The crowded ring's early wake two rows later: 6,078 on the workload, and ``dashes`` truncates 20.
* The push register taken as free when the queue takes it in the same cycle: 6,481 on the workload,
  ``held_branches`` 32 truncations, and the queue's ready in the choose path.
* The point register taken as free when the merger takes its point, as in run r23: 6,630 on the workload at
  5f5f0ea and 6,604 at 94ea9fa, and the 268-line grating passes with it, but ``held_branches`` truncates 92
  traces on a full park ring at both and leaves 1,442 linked pixels unsent, and ``one_parity_gauges`` falls
  to 7,117.
* Park macro reads also in write phases while no entry waits to be written (at 94ea9fa): 6,468 on the
  workload, 41 truncations in ``held_branches`` and 3 in the 268-line grating.

Every change of the task order or of a register's turn-over moved ``held_branches`` by tens of truncations in
either direction, so that image is a sensitive check of any later change to the linking.

Next limit
----------

In frames 5 to 7 of the workload the choose stage's waits for a taken push register fall from 37,007 to
17,194 cycles at 94ea9fa and the engine cycles with a register waiting from 126,414 to 76,680, yet the frames
take nearly as many cycles (101,071 against 101,796). The writer waits for the seed ring's guard in 21,528 of
them, because the contexts are busy with the parked traces of these frames, which park and wake 0.38 times a
cycle and keep the park macro's one port busy with a write and a read for each. The park ring is full in
7,673 cycles and truncates 786 traces.

Not run
-------

* The layout flow, gate simulation, coverage, mutants, equivalence and the whole sign-off.
* The late change's configuration (``signoff/hsce-eco.toml``). ``eco/rtl.patch`` still applies to this RTL,
  and ``eco/keep.patch`` fails on it as on 88b409a.
* The context-hold model with two engines to its end. The one-engine model checks that holds stay within the
  allowance and that the frame can always end, and with two or more engines this remains argued.
* No model holds the park ring's order, so the late re-reads and their early wake are checked by the bench
  alone.
* The probe and the changes not kept are not in the tree.
