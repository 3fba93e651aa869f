CI time: steps side by side within six threads
==============================================

CI aims at about 30 minutes. We timed ``make test`` from an empty build folder and an empty HOME on two trees
with the same scripts: the re-frozen RTL of f4a6567, whose base does not route yet, and the RTL of e5ca01f, the
last one that routes, so that the late change's layout is timed too. Each "before" run is the CI of f4a6567,
one step at a time with ``THREADS=4`` and sign-off at ``-j 4``. Each "after" run is commit 605d6ef, within six
threads in all. Other work shared the machine during every run.

Where the time went
-------------------

On the routed tree the late change's layout took 2,113 of the 3,211 s, and its timing repair alone 1,818 s at
four threads (``repair_timing`` used about 3.1 cores on average). The base from synthesis to GDS took 283 s and
the checks 815 s, one after the other, although none of them reads the late change and most read only the
sources or the placed design. On the re-frozen RTL global routing stops with
``[ERROR FLW-0950] Global routing leaves 7 gcell edges over capacity``, and the late change's layout then tried
global routing once more before it failed (56 s).

Changes
-------

* ``scripts/run_steps.sh`` runs steps side by side within a pinned number of threads. Each group of steps takes
  a set number of threads and its own make variables, a step waits for the steps whose results it reads
  (``step@stage``), and a step whose stage failed fails without running, so that no check starts the flow
  itself.
* ``make test`` gives each layout stage four threads, each check that uses threads two (sign-off, equivalence
  and the simulator at two jobs) and the rest one. Early sign-off, which took every core before, now has its
  own ``-j``.
* The late change's synthesis runs among the checks, ready long before the base is routed. Its netlist is the
  same at two and four threads.
* The placed design's equivalence has its own target (``equiv-place``), because the newest netlist is no longer
  the placed one when the check runs. The equivalence of the last netlist still runs once the flow has ended.
* Stamps, the late change's copy and the simulator's cell models are written through temporary files, and the
  clock skew check's failing cases have folders of their own, so that steps that start together cannot spoil
  each other's files.
* The late change's netlist, placement and route steps have content stamps of their scripts, like the base's
  stages. A fresh checkout over a kept build folder then lays out nothing that has not changed.

Results
-------

.. list-table::
   :header-rows: 1

   * - Tree
     - Before
     - After
     - Steps after
   * - e5ca01f, routed
     - 3,211 s, 25 of 25 passed
     - 2,270 s, 33 of 33 passed
     - 327 s of base stages, then 1,923 s of the late change's layout
   * - f4a6567, re-frozen
     - 1,135 s, 18 of 25 passed
     - 773 s, 23 of 33 passed
     - global routing and the 9 steps behind it fail, as before
   * - e5ca01f, fresh checkout over the after run's build folder
     - not run
     - 409 s, 33 of 33 passed
     - no stage built again, every check run

The step count grows because the flow's stages and the late change's synthesis are steps of their own. The
layouts are the same: on the routed tree the base's and the late change's ``6_final.def`` and ``6_final.v`` have
the same checksums before and after. Every check ran in both runs with the same verdicts, and each failing case
was caught with the same line. On the re-frozen RTL the late change's synthesis and its equivalence with the
patched RTL now pass, because they no longer wait for the routed base. Sampled every 10 s, the processes of
the after runs never kept more than 5.4 cores busy.

For the last row the tree was checked out again over the kept build folder, with every file's date set to the
time of the run. Before the late change had content stamps, its placement and route steps read the dates of
their scripts and would have been laid out again.

Step times of the routed tree, in seconds (after: with other steps beside it):

.. list-table::
   :header-rows: 1

   * - Step
     - Before
     - After
   * - synthesis, floorplan, placement (``place``)
     - 125
     - 59 + 14 + 67
   * - clock tree to GDS (``route-check``)
     - 158
     - 56 + 34 + 58 + 39, check 0
   * - late change's synthesis
     - in its layout
     - 109
   * - late change's layout
     - 2,113
     - 1,923
   * - ``signoff-function``, ``signoff-mutants``
     - 83, 93
     - 127, 198
   * - ``signoff-early``
     - 184
     - 432
   * - ``equiv`` (placed), ``equiv-selftest``, ``equiv`` (routed)
     - 32, 138, 36
     - 57, 249, 49
   * - ``eco-equiv``, ``eco-equiv-selftest``
     - 39, 10
     - 46 + 7, 12
   * - scan, four-state reset, skew and their cases
     - 144
     - 170
   * - other checks and cases
     - 56
     - 60

Threads of the late change's layout
-----------------------------------

On the routed tree's build folder we removed the late change's layout and ran ``make eco-layout THREADS=6``
alone. From the netlist edit to the GDS it took 1,408 s, against 1,923 s for the whole step at four threads,
and the timing repair 1,259 s instead of 1,741 s (about 4.3 cores busy on average). Its ``6_final.def`` and ``6_final.v`` have the same checksums as at four
threads, so the thread count does not shape this layout.

Open
----

CI is still over its aim on a design that routes. The base's stages and the late change's layout form a chain
of 2,250 s, which other steps cannot shorten. Within six threads the change runs at four beside the checks,
because at six it would have to wait for the checks running at that moment and push the rest behind it, which
by the figures above gains about a minute (an estimate, not run). After the checks end (about 25 minutes into
the run) two threads stand idle. On a machine of CI's own, ``make test TEST_LAYOUT_THREADS=8 TEST_THREADS=10``
gives the layout eight threads. The change took about 23 minutes at eight threads in runs r21 and r24, its
synthesis included, so CI should then come in under 30 minutes (an estimate, not run). The base's stages were
not compared across thread counts.

Clean clone of the landed tree
------------------------------

``make test`` from a clean clone of 5aafc27 (this tree with the re-freeze trial's records), with an empty HOME
and the build folder linked to an empty cache folder, on a machine with no other run of ours:

.. code-block:: text

   === PASS eco-layout (1571 s)
   === PASS eco-equiv-layout (5 s)
   === PASS eco-equiv-selftest (11 s)
   33 passed, 0 failed, 1851 s
