Write-back buffer and a request register a context
==================================================

This trial builds the two changes of the plan (Write-back buffer and a request register a context) on the RTL
of run r18, taken from ``runs/r18_linking_rate.patch`` as commit f591a69. Each change is one commit. The RTL
was simulated, probed and synthesized, but not laid out, and it is kept as ``runs/r23_write_back_buffer.patch``
rather than in the tree.

.. list-table::
   :header-rows: 1

   * - Commit
     - Change
   * - f591a69
     - the RTL of run r18, applied without conflict
   * - 59143af
     - a one-entry write-back buffer in each bank port (address and visited bits), drained by a read and a
       write in two free cycles, a read that ORs the buffered bits of its word into what it returns, and a
       grant that lets a claim go without holding its centre bank when the buffer is empty and no claim of
       that bank was granted in the two cycles before
   * - fef02fb
     - a refused request gives its engine's request register to the other context's waiting request, except
       on top

Figures
-------

The workload run with ``+test=workload`` on the content of run r11, and on that of run r10
(``+workload_frames=5``), from the simulator build of the bench. The density run's two figures come from
``signoff run signoff/hsce.toml --only lock,design,bench`` on the same RTL.

.. list-table::
   :header-rows: 1

   * - RTL
     - r11 content, pixels a kilocycle
     - truncations in frames 5, 6, 7
     - r10 content
     - ``one_parity_gauges``
     - ``limit_clusters``, pixels a kilocycle and truncations
   * - f591a69, run r18
     - 6,471
     - 174, 278, 447
     - 7,206
     - 7,137
     - 3,389 (506, 2,106)
   * - 59143af, write-back buffer
     - 6,694
     - 182, 263, 483
     - 7,217
     - 7,175
     - 3,419 (510, 2,124)
   * - fef02fb, request register a context
     - 6,691
     - 162, 267, 482
     - 7,212
     - 7,172
     - 3,418 (503, 2,176)

The buffer gains 3.4% on the workload, against the 14% of the grant model. The request register gains nothing
measurable. The workload run still fails on frames 5 to 7, and the target of 8,000 stays open.

Bench
-----

``signoff run signoff/hsce.toml --only lock,design,bench --out build/signoff/b2 -j 3`` at fef02fb: lock 2 of 2,
design 14 of 14, bench 14 of 17. The same three items fail as at f591a69 (``build/signoff/b0``) and at 59143af
(``b1``): the workload and density runs, and the pending row of the grating run, under which nothing fails any
more, as in run r18. Every other run passes, the grating run's ``crossing_bound`` case included.

.. code-block:: text

   BENCH FAIL [workload] at 71129.705 ns: frame 5 (case workload frame 5): 162 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 97382.534 ns: frame 6 (case workload frame 6): 267 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 140487.314 ns: frame 7 (case workload frame 7): 482 truncations reported, 0 components climb more than 20 rows
   FIGURE pixels_per_kcycle 6691
   BENCH FAIL [one_parity_gauges] at 35085.128 ns: one_parity_pixels_per_kcycle is 7172 pixels a kilocycle with 23373 edge pixels in 131072, within the limit of 6 linkers
   BENCH FAIL [limit_clusters] at 75815.600 ns: frame 2 (case limit_clusters frame 0): 503 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [limit_clusters] at 107366.081 ns: frame 3 (case limit_clusters frame 1): 2176 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [limit_clusters] at 107366.990 ns: clusters_pixels_per_kcycle is 3418 pixels a kilocycle with 46569 edge pixels in 262144, within the limit of 6 linkers

Each run also prints, for every frame that truncates, how many linked pixels outside the climbing components
were not sent: 3,013, 5,486 and 11,040 in frames 5 to 7 of the workload, 699 and 31 in the density run's two
frames. ``make check-reset-x`` on the RTL of fef02fb passes with 896 samples, none unknown.

Counts
------

A probe bound into the bench outside the tree, built by the simulator from the same sources and plusargs,
counted every cycle from the first input beat, by the frame being linked. The figures are for frames 5 to 7
of the r11 content, and a context's states are averaged over the cycles.

.. list-table::
   :header-rows: 1

   * - Count
     - f591a69
     - 59143af
     - fef02fb
   * - cycles of frames 5 to 7
     - 101,801
     - 96,434
     - 96,354
   * - grants a cycle, all frames and frames 5 to 7
     - 1.27, 1.40
     - 1.32, 1.48
     - 1.31, 1.48
   * - requests refused
     - 44.5%
     - 31.8%
     - 30.9%
   * - claims that held their bank
     - all
     - 15.0%
     - 14.6%
   * - buffers taken, of 32, on average
     - -
     - 1.01
     - 0.98
   * - contexts idle, waiting for the request register, in request, access or data, ready, flushing
     - 2.37, 1.08, 5.33, 2.17, 1.04
     - 2.44, 0.94, 5.13, 2.38, 1.11
     - 2.49, 0.92, 5.09, 2.38, 1.12
   * - refused requests swapped for the other context's
     - -
     - -
     - 10,452 of 63,741
   * - engine cycles with a context ready, and fired
     - 205,449, 142,737
     - 210,937, 142,807
     - 210,867, 142,346
   * - ready and held for the point, branch or park register or the run emitter
     - 16,968, 10,009, 34,546, 1,189
     - 19,316, 13,064, 34,234, 1,516
     - 19,685, 13,755, 33,375, 1,706

The buffer cuts the refusals from 44.5% to 31.8% and raises the grants from 1.40 to 1.48 steps a cycle in the
dense frames. The plan expected about 1.60. The buffer is taken when a claim arrives in about one claim in
seven, which then holds its bank as before, and the steps freed by the grant are spent in the choose stage,
where ready contexts wait. A swap follows one refusal in six, and the ready contexts and the contexts held for
park room take up what it gains.

Changes tried and not kept
--------------------------

Each was built and run in the worktree and then taken out.

* The point register taken as free when the merger takes its point in the same cycle (``point_ready`` is a
  register of the merger): 6,799 on the workload, 7,235 on the r10 content, the flushing contexts fall from
  1.12 to 0.71 and the choose stage's holds for the point register from 19,685 to 4,467. The grating run then
  fails its ``crossing_bound`` case, which the RTL of fef02fb passes, so the change was not kept:

  .. code-block:: text

     BENCH FAIL [vertical gratings of 268 and 384 lines, at the crossing bound and beyond it] at 282549.470 ns: frame 5 (case crossing_bound frame 0): 1 truncations reported, 0 components climb more than 20 rows
     BENCH FAIL [vertical gratings of 268 and 384 lines, at the crossing bound and beyond it] at 282549.470 ns: frame 5 (case crossing_bound frame 0): 19 linked pixels outside the climbing components were not sent, first at (2024, 18)

* The buffer's test in the grant counting only claims that left their write-back in the buffer, not those
  that held their bank: 6,654, with as many holding claims, since nearly every holding claim finds the buffer
  itself taken.

Models
------

The claim pipeline model now has the buffer (plan, Write-back buffer and a request register a context). The
other two models are unchanged and pass as before. ``make model`` took 4 minutes 47 seconds with three threads,
and the run with all ten step classes was made once beside it. No run found a fault in the scheme, so no counterexample
became a bench case or a change of the plan.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - Time
     - Result
   * - ``claim_pipeline`` in ``make model``, steps 3 and 4 left out
     - 20,673,172
     - 44,326,490
     - 219 s
     - no error, every cover reached
   * - ``claim_pipeline`` with all ten step classes, two threads, outside ``make model``
     - 51,259,706
     - 112,482,460
     - 865 s
     - no error, every cover reached
   * - ``claim_message``
     - 2,064,247
     - 5,986,166
     - 49 s
     - no error
   * - ``seed_guard``
     - 454,028
     - 2,146,688
     - 8 s
     - no error, liveness proved

``make model-cases`` (2 minutes 29 seconds) catches all eleven cases, the three new ones (``claim_buffer_bypass``,
``claim_buffer_writer``, ``claim_buffer_taken``) among them, each by its property. The patches of four old
cases were written again for the new model's text. A fourth new case, a write-back that meets the writer's
word at its own address put into the buffer, was not caught, because the model empties the buffer for the
writer's word after the write-back has entered it in the same cycle, which has the same outcome. It was not
kept, and the note's text in the patch below says so. With all ten step classes and a buffer in every bank port, the
model passed five minutes at 33 million states without an error, and it was cut to one buffer. The message
model has no buffer.

The committed models, their failing cases and the claim protocol note stay as they were, since the buffer is
not part of the planned revision. The buffered model, its three new cases, the four rewritten ones and the
note's text are kept as ``runs/r23_models.patch``, which applies to the commit of this record.

Synthesis
---------

``make synth THREADS=4`` on fef02fb, and the same script on scratch copies of f591a69 and 59143af:

.. list-table::
   :header-rows: 1

   * - Figure
     - f591a69 (r18)
     - 59143af
     - fef02fb
   * - cells, without the macros
     - 107,774
     - 112,670
     - 114,101
   * - registers
     - 20,265
     - 21,161
     - 21,161
   * - area with the macros (um2)
     - 51,009.6
     - 51,689.3
     - 51,828.5
   * - estimate of the layout, slack at 909 ps
     - 0 ps
     - +1 ps
     - +6 ps
   * - worst slack, ideal clocks and fan-out wires, before repair
     - -250.9 ps
     - -289.4 ps
     - -310.5 ps

The buffer costs 4,896 cells and 896 registers, and the swap 1,431 cells, where the plan estimated about 2,000
for both. The final RTL has 6,327 cells more than r18 and lies above the 110,000 cells that sign-off fits on
one machine at this level. The estimate meets 909 ps. Its latest path runs from an engine's context state into
its point register's context bit, where at r18 it ran into the request register.

Next limit
----------

In the dense frames the grant now refuses 31% of the requests and gives 1.48 steps a cycle, and the steps are
held elsewhere:

* Ready contexts wait for the choose stage in a third of their cycles. Of 68,521 held engine cycles in frames 5
  to 7, 33,375 wait for a park push register that the full park ring has not taken, 13,755 for the branch
  register and 19,685 for the point register. These frames lie beyond the crossing bound (run r18), so their
  park ring is full for the content's sake.
* About 1.1 contexts are flushing a last point, and 2.5 stay idle, as in run r18 (2.37).
* The point register waits a cycle after each point because the choose stage takes it as free only when
  empty. Freeing it as the merger takes its point removes most of that wait (6,799) but costs the 268-line
  grating one truncation, so the next step there needs the grating's margin understood first.

The next limit is therefore the park ring and the choose stage, not the grant. Since they hold the steps that
the grant frees, we expect a larger buffer, or both requests offered to the grant, to gain little. Neither was
run.

Not run
-------

* No layout, so no routed timing, floorplan check, gate simulation, equivalence, power or drop. Cell and slack
  figures are synthesis estimates.
* ``coverage`` and ``mutants``, which need every bench run passing.
* The full form of the request register (both requests offered to the grant), and a buffer of more than one
  entry.
* The late change's configuration (``signoff/hsce-eco.toml``) on this RTL.
* The probe, the scratch copies and the changes not kept are not in the tree.

The RTL change of this run against main is ``runs/r23_write_back_buffer.patch`` (``git diff main -- rtl/``),
which holds the changes of run r18 as well. It is not in the tree.
