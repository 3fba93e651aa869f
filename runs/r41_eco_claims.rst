Truncations of held_branches on the late change
================================================

Run r37 left the claims run failing on the patched RTL. Its ``held_branches`` frame, with the output ready,
reported 4 truncations and left 74 linked pixels unsent, where the base links it in full since run r33. We traced
that frame with a probe, found a fault of the patch at the end of straight runs and fixed it in ec6a99f. The
fix does not remove the truncations. They come from the image, which fills the park ring to its margin on both
revisions, and their count follows the arbitration state that the claims run's earlier frames leave.

Probe
-----

The probe was a scratch copy of the patched tree under the build folder, with prints in the linker, the
linking unit, the queues and the grant, built by the simulator from the bench's sources and plusargs as
sign-off builds them. For each fired choice it printed the window, the turn record and the choice, and it also
printed each task, each wake and truncation, and every 64 cycles the ring and queue counts. A plusarg held the
turn record at straight outside a window of time, so that the rule could be switched on or off for one frame.
With the rule off throughout, the patched copy gave the base's figures exactly, with frame 17 ending at the same
nanosecond (253,262.4) with no truncation.

The truncated traces
--------------------

All four truncations fall within 7 ns of frame 17, while the writer has been waiting at row 25 for about 1,500
cycles:

* two bars, contours 21 and 22 at columns 488 and 536, which are woken at row 22 in the crowded ring, step
  one row and then find the park ring full when they need row 24. Their columns from row 24 down, 37 pixels
  each, are the 74 unsent pixels.
* two blob traces, contours 116 and 117 at rows 16 and 20, which find the branch ring full.

.. code-block:: text

   STEP  t=229088.5 e=3 c=1 row=21 col=488 dir=2 turn=0 nd=2 park=1 pp=1 ct=21
   TASK  t=231089   e=3 c=0 row=22 col=488 dir=2 turn=0 ct=21
   TRUNC t=231119.2 e=3 c=0 row=23 col=488 dir=2 pfull=1 ct=21 rows=25
   TRUNC t=231119.2 e=1 c=0 row=20 col=1669 dir=4 bfull=1 ct=117 rows=25
   QSTAT t=231119.2 park_count=253 park_credits=1 branch_count=92 branch_credits=0 seed_count=160 full=1
   LSTAT t=231119.2 rows=25 holds=0 park_crowded=1 park_full=1 branch_crowded=1 seed_nearly_full=1 busy=111111

At that point the park ring held 253 of its 256 words, the branch ring had no credit, and the seed ring was
nearly full with 160 entries, so no context could hold a trace. All twelve contexts were busy. The park ring
had risen from 214 to 253 words in about 95 cycles before, while the full branch ring sent its entries to it as
re-reads. The ring was full for 16 cycles in the frame.

Is the patch at fault here
--------------------------

* Choice. The probe checked every fired choice against the rule of the interface note. In frames 17 and 18
  the 25,117 choices include 30 ties and all follow the rule. Only one tie in frame 17 met a right turn
  record, at 231,973 ns, after the truncations.
* Park and wake. All 1,656 traces that parked as successors in the two frames woke with the record and the
  direction that they had saved, four of them with a right turn record.
* Expected contours. The reference model's sequential linker gives the same 1,092 segments for the image
  with and without the turn rule, and at most 147 crossings in a row either way. The rule changes no expected
  contour of this image.
* Start state. The patched RTL reaches frame 17 with other arbitration state than the base. The task pointer
  is 4 against 2, and the queues' engine pointers are 4 and 3 against 5 and 4 (branch and park). The turn
  rule changes the earlier frames (``forks`` truncates 1,440 traces on the patched RTL against 1,710 on the
  base), so the later frames start from other states.

The rule switched on or off for frame 17 alone shows which of these matters:

.. list-table::
   :header-rows: 1

   * - Turn rule before frame 17
     - Turn rule in frame 17
     - Truncations in frame 17, output ready
   * - off (the base)
     - off
     - 0
   * - off
     - on
     - 42
   * - on (run r37's patch)
     - off
     - 26
   * - on (run r37's patch)
     - on
     - 4

So the base's rule truncates the image from the patched RTL's start state, and the patched rule truncates it
from the base's. The base RTL alone shows the same margin. Played first after a reset, and three times in a row,
the image truncates 21, 49 and 31 traces on the base. After one other image of the claims run, its first play
truncates 2 to 49 (``blobs`` 49, ``paired_speckle`` 31, ``dashes`` 23, ``probe_stall`` 15, ``partial_grant``
12, ``forks`` 6, ``diagonals`` 2), and the two plays after it 0 to 60. In the claims run itself the base's park
ring holds at most 242 of its 256 words in this frame and comes within 13 words of full.

The cause is therefore not the turn rule's shapes in this image. The image keeps the park ring within a few
words of full on both revisions, and whether it overflows depends on the order in which the engines and the
queue take work, which the frames before it set. The base passes only from the state that its own earlier
frames leave. This is design review L2 again, and the change of run r33 fixed it only for that order.

A fault of the patch
--------------------

The same check over the whole claims run found 199 choices against the rule, all in frame 12 (``oldest_rows``),
and one in the workload run. Each is a tie at the last pixel of a straight run east or west that was entered
by a right turn:

.. code-block:: text

   STEP t=147323.9 e=0 c=0 row=8 col=17 dir=0 first=0 claim=1 turn=2 nd=1 nt=2 run=1 last=4 nb=10000110

The run's pixels are straight steps, and the interface note says that a run leaves the record straight, so the
tie at its end goes left. The choice read the record of the step onto the run's first pixel instead and went
right. The bench let it pass because the pixels passed over were claimed by other segments, and no listed
trace of the turn cases ends a run on a tie.

The linker now gives the choice a straight record when the step ends a run (ec6a99f, in ``eco/rtl.patch``). The
probe then finds no choice against the rule in the claims, workload, density and boundary runs (105,835,
128,666, 36,110 and 4,816 choices). Frames 0 to 11 of the claims run are unchanged, ``oldest_rows`` ends
248 ns later, and ``held_branches`` then truncates 9 traces, with its park ring full for 108 cycles.

The new turn case ``turn_run`` lists three traces that turn right onto row 7 going west, land on lane 5 and
end a straight run of one, two or three pixels at a tie in the same word. The patched model and generator
write it, and the boundary run plays it after ``turn_word_boundary``. A copy of the bench with run r37's patch
fails each trace there and passes with the fix:

.. code-block:: text

   BENCH FAIL [turn_run] at 39714.665 ns: frame 6 (case turn_run frame 0) point (419, 6) context 10 contour 0: the segment from seed (423, 3) leaves the successor path at its point 7
   BENCH FAIL [turn_run] at 39721.028 ns: frame 6 (case turn_run frame 0) point (802, 6) context 0 contour 1: the segment from seed (807, 3) leaves the successor path at its point 8
   BENCH FAIL [turn_run] at 39734.663 ns: frame 6 (case turn_run frame 0) point (1185, 6) context 2 contour 2: the segment from seed (1191, 3) leaves the successor path at its point 9

``make eco-check-vectors`` passes with the new case (the base model on every case, 6 turn cases written again
with no file differing), and so does ``make eco-check-vectors-cases``.

Bench
-----

``signoff run signoff/hsce-eco.toml --only lock,design,bench -j 2`` before the fix (``b01``, run r37's patch) and
after it (``b03``), with the base's configuration on the same tree for reference (``b02``). Each ends with 13 of
16 bench items passing on the patched RTL and 14 on the base. With the pending rows renewed for the fix
(``b04``), and then with ``turn_run`` in the boundary run (``b05``), the bench is open with each of the three
failures under its row, and the other figures do not move.

.. list-table::
   :header-rows: 1

   * - Run
     - Base (b02)
     - Patched, run r37 (b01)
     - Patched, fixed (b03)
   * - workload
     - fails, 6,506 pixels a kilocycle, frames 5 to 7 truncate 159, 281, 409
     - fails, 6,501, truncations 153, 274, 478
     - fails, 6,503, truncations 153, 274, 476
   * - density
     - fails, 7,137 and 3,353, ``limit_clusters`` truncates 505 and 2,286
     - fails, 7,137 and 3,334, 505 and 2,272, 690 linked pixels unsent
     - the same as b01
   * - claims, ``held_branches`` with the output ready
     - passes, 0 truncations
     - fails, 4 truncations, 74 linked pixels unsent
     - fails, 9 truncations, 212 linked pixels unsent
   * - claims, ``held_branches`` under output stalls (allowed)
     - 52 truncations
     - 0
     - 5
   * - grating, boundary, frames, backpressure, overlap, input, resets, reset_min, transfer
     - pass
     - pass
     - pass

.. code-block:: text

   fail run/test=claims: BENCH FAIL [contexts held for a full branch ring while its entries guard the writer's next rows] at 245347.736 ns: frame 17 (case held_branches frame 0): 9 truncations reported, 0 components climb more than 20 rows

Synthesis
---------

``make eco-synth THREADS=2`` on the fixed patch, and the same synthesis of run r37's patched RTL:

.. list-table::
   :header-rows: 1

   * - Figure
     - Patched, run r37
     - Patched, fixed
   * - cells, without the macros
     - 106,359
     - 106,797
   * - registers
     - 20,303
     - 20,303
   * - area with the macros (um2)
     - 50,912.9
     - 50,936.2
   * - estimate of the layout, slack at 909 ps
     - +2 ps
     - +1 ps
   * - worst slack, ideal clocks and fan-out wires, before repair
     - -285.0 ps
     - -218.3 ps

The fix adds 438 cells and no register. As in runs r31 and r33, synthesis moves the count by more than the
change explains. The estimate's latest path now runs from engine 0's choose toggle to the truncation count's
register, where the layout of run r37 missed setup. The estimate rests on the typical-only SRAM view.

Not run
-------

* The late change's layout, its cell count against the base, gate simulation, coverage, mutants, equivalence
  and the whole sign-off. The layout of run r37 holds the former choice.
* The new case on the base RTL, whose rule takes the left diagonal at the first tie of each trace, as in
  ``turn_right``.
* A bench run of ``held_branches`` from other start states. The figures above come from the probe's copy of the
  bench, which played the image after a reset and after single images, and are not in the tree.
* The net analysis of the change (``make eco-nets``). ``eco/keep.patch`` still applies to the fixed patch in a
  dry run.
* The probe and its copy of the tree are not in the tree.
