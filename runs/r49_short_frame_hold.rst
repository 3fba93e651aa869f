Short-frame hold: the input stops while five closed frames wait
================================================================

Since run r48 a frame of one to three rows writes no edge row, and its marker passes the edge-map writer at
once. Nothing further on then held the input behind such frames, although the bound of five closed frames
waiting for their records rested on those markers filling the writer's queue. Nine blank frames of one to
three rows, with their gauge lists late or the output held, all closed. The writer's three-bit frame number
then ran eight ahead of the linking frame, so the linking unit no longer saw frame 1 as begun, copy 0's
two-bit count of waiting frames wrapped at frame 8's request, and the output, which keeps five input-error
counts, gave frame 0 another frame's count. After frame 0's records the block sent nothing more.

The input now counts closed frames from the acceptance of their closing beat until the output releases them
after the frame-end record, and holds ``s_pix_tready`` low while five wait, whatever the frames' heights
(867a993). A sixth frame's closing beat comes at least 256 beats after the fifth one's, so the count's two
cycles of delay leave it no way through. The comments on the writer's frame number, the copy counts and the
output's five error slots now rest on that count. The interface note (Pixel stream) states the hold and that
beats are taken again within four cycles of the oldest record (8df56e1).

Bench
-----

The new case ``short_frames_pile`` plays both inputs last in the input run, each after a core reset, and a
new check in the input monitor fails, in every run, a closing beat taken while five closed frames wait
(``doc/verification.rst``, Frames that pile up behind their records). ``signoff run signoff/hsce.toml --only
lock,design,bench`` with the bench of 2112ea0:

.. list-table::
   :header-rows: 1

   * - Item
     - RTL of e9bc10e
     - RTL of 867a993
   * - ``short_frames_pile``, gauge lists 6,000 cycles late
     - frame 5's closing beat taken with five frames waiting, frame 0 sent with 8 input errors for its 3, then
       no transfer for 40,000 cycles
     - passes; the input waits at most 3,195 cycles, until frame 0's list arrives
   * - ``short_frames_pile``, output held from the reset
     - frame 14's closing beat taken with five frames waiting, frames 2 to 8 with 7 input errors each
     - passes; the input stops at beat 3 of frame 5's row 0
   * - the other eleven runs
     - as in run r48
     - as in run r48, on both revisions

Layout of the base
------------------

``make views THREADS=8`` on the RTL of 867a993. Global routing left no edge over its tracks, and the router's
first call ended with no violation. The flow's final report:

.. code-block:: text

   slow  setup worst      19.8 ps  total         0.0 ps
   slow  hold  worst      28.3 ps  total         0.0 ps
   fast  hold  worst      13.3 ps  total         0.0 ps

Layout of the late change
-------------------------

``make eco-layout THREADS=8`` on that base, with the flow of run r48 unchanged. The staged repair reached +2.6 ps
at its step of 925 ps (-18.7 ps in run r48) and +2.8 ps on the global routes after the two rounds at the block's
constraints (-30.9 ps in run r48). The flow's final report:

.. code-block:: text

   slow  setup worst       1.1 ps  total         0.0 ps
   slow  hold  worst      21.4 ps  total         0.0 ps
   fast  hold  worst      11.1 ps  total         0.0 ps

The late change's setup miss came from where the staged repair left the new logic of the link loop on run r48's
placement, with engine 3's gated clock about 50 ps later than that of ``truncations_q``. On this placement the
same script closes it, so the pending setup row is removed. Two scratch trials had started on this base before
that result came in, and neither is kept:

* the staged repair allowed to spend more area for each step of period, at four threads on a copy of the
  database: -7.8 ps at the step of 925 ps, against +2.6 ps without, stopped there;
* synthesis of the late change given 25 ps less on the paths from the linkers to ``truncations_q``: its
  estimate missed the clock by 40 ps on a path inside engine 5, against 1 ps to spare without.

The staged repair's effort and reach settings, which are the layout tool's own, moved into a hook under
``tools/`` (7f247f8, b2e9916). The late change's layout was made again with the hook and gave the same
``6_final.v``, ``6_final.def`` and ``6_final.spef``, to the checksum.

Sign-off of the base
--------------------

``make signoff SIGNOFF_RECORD=--record`` at e0b163d, whose base sign-off took 4,470 s at four jobs:

.. code-block:: text

   OPEN  bench        12 of 16 items passed, 878 s
   OPEN  mutants      0 of 1 items passed, 2149 s
   PASS  slack        48 of 48 items passed, 2226 s
   OPEN  gatesim      16 of 24 items passed, 3694 s
   PASS  drc          3 of 3 items passed, 4451 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN hsce (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r48
     - r49
   * - setup, func, SS / TT / FF
     - +5.4 / +184.8 / +252.6 ps
     - +22.2 / +165.4 / +230.8 ps
   * - setup, shift, SS
     - +569.6 ps
     - +606.1 ps
   * - hold, FF / SS / TT
     - +10.1 / +25.9 / +18.8 ps
     - +11.8 / +29.3 / +19.1 ps
   * - clock skew, port skew, clock slew
     - 33.1, 12.4, 28.6 ps
     - 33.1, 16.0, 27.0 ps
   * - synthesized cells (sign-off's count), placed cells, utilization
     - 108,884, 139,394, 61.5%
     - 109,166, 141,296, 61.7%
   * - power at TT (macros' stated power)
     - 281.2 mW (219.2)
     - 281.6 mW (219.3)
   * - static IR drop
     - 1.18% (8.3 mV)
     - 1.20% (8.4 mV)
   * - wire length
     - 1.54 m
     - 1.58 m
   * - SLVT share of the routed logic cells
     - 20.7%
     - 19.2%

The open items all come from the four bench runs listed in ``signoff/pending``, whose figures are those of
run r48: the workload run's 6,622 pixels a kilocycle and 167, 291 and 471 truncations in frames 5 to 7, the
density run's 7,152 and 3,320, ``climb_limit`` frame 2's 23 truncations and ``held_branches``' 3. The input
run, with ``short_frames_pile``, passes on the RTL and on both netlists. The project's checks of the routed
base pass: SLVT 19.2%, floorplan settings, scan flush through all 17 chains, four-state reset (896 samples,
none unknown), the clock tree stage's skew and the abstract's keep-out.

Sign-off of the late change
---------------------------

The same ``make signoff`` signed the change off after the base, at four jobs, in 4,751 s:

.. code-block:: text

   OPEN  frozen       6 of 7 items passed, 437 s
           fail placement: 16015 changes: _3770_ (was 71.658 161.73 MX, is 71.28 161.46 R0), ...
   PASS  slack        48 of 48 items passed, 1888 s
   OPEN  bench        12 of 16 items passed, 2156 s
   PASS  drc          3 of 3 items passed, 4725 s
   OPEN  goals        1 of 3 items passed, 0 s
           fail eco_cells_added_moved: 18186 (at most 150)
   SIGNOFF OPEN hsce-eco (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, frozen, goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r48
     - r49
   * - setup, func, SS / TT / FF
     - -17.7 ps at 9 endpoints / +177.7 / +241.9 ps
     - +12.9 / +147.5 / +216.2 ps
   * - setup in the flow's final report
     - -25.3 ps (-231.7 ps in all)
     - +1.1 ps
   * - hold, FF / SS / TT
     - +10.8 / +26.1 / +19.3 ps
     - +11.9 / +27.7 / +17.7 ps
   * - clock skew, port skew, clock slew
     - 33.5, 12.7, 29.4 ps
     - 34.2, 14.5, 29.3 ps
   * - standard cells added or moved
     - 21,254 (12,742 added, 8,512 moved; 9,552 removed, 16,014 resized)
     - 18,186 (11,611 added, 6,575 moved; 9,440 removed, 13,083 resized)
   * - frozen placement, sign-off's count of changes
     - 18,064
     - 16,015
   * - SLVT share of the routed logic cells
     - 24.0%
     - 22.5%
   * - workload, pixels a kilocycle
     - 6,564
     - 6,564
   * - power, IR drop
     - 282.1 mW, 1.18%
     - 281.8 mW, 1.20%

Its own checks: equivalence passes both proofs, the scan flush passes through all 17 chains (chains 7 to 10
longer by 1, 1, 15 and 9 flops), the four-state reset passes (896 samples, none unknown), the SLVT check passes
at 22.5%, and the cell count fails at 18,186, as listed. So ``make signoff`` ends with 14 of its 15 steps
passing. The bench runs fail as on the base and as their pending rows give, with the figures of run r48.

CI
--

``.ci/run`` from a clean clone of e0b163d, the signed-off tree, with an empty build folder and an empty HOME,
passed all 39 steps in 2,098 s, run at low priority beside this sign-off. Its layouts at four threads gave the
same ``6_final.v``, ``6_final.spef`` and ``6_final.def`` as the sign-off's at eight, for both revisions.
Over that build, at fe28a22, whose tree adds the sign-off's record and documents, ``.ci/run`` passed all 39
steps again in 600 s.

Not run
-------

The Murphi models of the claim protocol were not run again. Coverage and mutants can't be measured while the
four listed runs fail. The slack left at each interface (integration notes, Port budgets) is read from the
sign-off's tables by ``runs/r49_port_slack.py``, which sees an input's worst path only where that path is the
worst at its endpoint.
