Frame mends: row slots across frames, short frames, shared copies
==================================================================

Three RTL faults had bench cases that failed (``frame_end_climbs`` and ``short_frame_arms`` in the boundary run,
the short blank frames and ``shared_copy`` in the input run):

* Edge row *e* of every frame took row slot *e* mod 32, so the next frame's first rows replaced rows that the
  frame's last traces still climbed into. The edge rows now take the slots in turn across frames: the writer
  keeps the slot of the row it writes next, a frame's row 0 takes the slot after the last row of the frame
  before, and each reader maps the linking frame's rows with that frame's offset. A context keeps its row's slot
  beside the row, so the step loop gains no adder.
* A frame of one to three rows was written as no-edge rows after its marker, and the writer popped nothing else
  meanwhile, so markers of short frames filled its queue and stopped the input. Such a frame now takes no row,
  since nothing can read it. The writer numbers frames modulo 8, and the linking unit compares frame numbers.
* A shared configuration copy was freed by the earlier of its two frames. Each copy now counts its frames in use
  and waiting, and passes on once the last one has sent its record.

Letting short frames pass the writer brought two faults of its own, found by bench cases written against them
(``frame_bit_alias`` and ``frame_height_alias``, both in the input run):

* The writer's rule against starting a frame beyond the next one compared frame bits. After two short frames a
  frame with rows that shared a short frame's copy was written while the frame before them was still linked,
  and its seeds carried the bit of a frame still to be linked, which then sent them as its own (65d0e2a). The
  rule now counts frame numbers.
* The linking unit took a frame's height only while the writer was in that frame, so a frame written in full
  before it was linked was linked with the height of the one before (bf0a235). Heights are kept by frame bit.

Bench
-----

``signoff run signoff/hsce.toml --only lock,design,bench`` before (7cdea81's RTL with the new cases) and after:

.. list-table::
   :header-rows: 1

   * - Item
     - Before
     - After (8b93200)
   * - ``frame_end_climbs`` frames 0 and 1
     - 29 and 25 truncations, 62 and 67 arm pixels unsent
     - linked in full
   * - ``short_frame_arms`` frame 0
     - 10 truncations, 31 pixels unsent
     - linked in full
   * - short blank frames, output ready and held
     - ``s_pix_tready`` low at beat 23 of row 3 of the 5-row frame, and at beat 21 of row 0 behind the held output
     - passes
   * - ``shared_copy``
     - frame 4 judged with the tolerance written while it ran
     - passes
   * - ``climb_limit`` frame 2
     - 24 truncations
     - 23 truncations (the bench's stricter climbing rule, run r47)
   * - ``held_branches``
     - 23 truncations
     - 3 truncations
   * - workload, pixels a kilocycle; frames 5 to 7 truncations
     - 6,467; 172, 313, 426
     - 6,622; 167, 291, 471
   * - density run
     - 7,152 and 3,320
     - unchanged

The input and boundary runs' new cases fail on the RTL before the mends with the lines that the verification
note gives. The boundary run now fails on ``climb_limit`` frame 2 alone.

Layout
------

The first layout of the mended RTL routed with no violation. The next, after the rule on frame numbers, left one
gcell edge a track over capacity at the north-east corner of bank 9 (x = 215.5 um, y = 86.6 um), where the
channel to bank 11 meets the spine and the macro takes M3 from the gcell; the flow stops there. The same spot had
been over in run r44. M5 and M7, which reach no pin or via over the SRAMs either, now keep all their tracks, as
M6 does since run r27 (``flow/route_layers.tcl``), and global routing leaves no edge over. The flow's final
report of the base at 8b93200, 8 threads:

.. code-block:: text

   slow  setup worst       1.7 ps  total         0.0 ps
   slow  hold  worst      19.0 ps  total         0.0 ps
   fast  hold  worst      10.3 ps  total         0.0 ps

The router's first call ended with no violation. Synthesis gives 108,930 cells (107,169 in run r45).

Sign-off of the base
--------------------

``make signoff SIGNOFF_RECORD=--record`` at 8b93200, whose base sign-off took 4,683 s at four jobs:

.. code-block:: text

   OPEN  coverage     1 of 2 items passed, 505 s
   OPEN  bench        12 of 16 items passed, 1158 s
   PASS  slack        48 of 48 items passed, 1284 s
   OPEN  mutants      0 of 1 items passed, 2701 s
   OPEN  gatesim      16 of 24 items passed, 3858 s
   PASS  drc          3 of 3 items passed, 4683 s
   OPEN  goals        1 of 2 items passed, 0 s
   SIGNOFF OPEN hsce (not signed off): 23 passed; open: bench, coverage, mutants, gatesim, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r45
     - r48
   * - setup, func, SS / TT / FF
     - +16.0 / +170.4 / +230.8 ps
     - +5.4 / +184.8 / +252.6 ps
   * - setup, shift, SS
     - +603.1 ps
     - +569.6 ps
   * - hold, FF / SS / TT
     - +6.0 / +12.8 / +8.3 ps
     - +10.1 / +25.9 / +18.8 ps
   * - clock skew, port skew, clock slew
     - 27.8, 9.5, 33.7 ps
     - 33.1, 12.4, 28.6 ps
   * - synthesized cells (sign-off's count), placed cells, utilization
     - 107,169, 138,039, 61.4%
     - 108,884, 139,394, 61.5%
   * - power at TT (macros' stated power)
     - 277.0 mW (217.5)
     - 281.2 mW (219.2)
   * - static IR drop
     - 1.11% (7.8 mV)
     - 1.18% (8.3 mV)
   * - wire length
     - 1.55 m
     - 1.54 m
   * - SLVT share of the routed logic cells
     - 19.5%
     - 20.7%

The four open items all come from the bench runs listed in ``signoff/pending``. The project's checks of the
routed base pass: SLVT 20.7%, floorplan settings, scan flush through all 17 chains, four-state reset (896
samples, none unknown), the clock tree stage's skew and the abstract's keep-out.

Sign-off of the late change
---------------------------

The same ``make signoff`` laid the change out on the new base (the patches unchanged, applying with offsets)
and signed it off after the base, at four jobs, in 4,190 s:

.. code-block:: text

   OPEN  frozen       6 of 7 items passed, 399 s
   OPEN  slack        47 of 48 items passed, 978 s
           fail setup/func/SS: -0.017668 ns (at least 0), u_linking.u_link_g[3].u_linker.state[0][1]$_DFFE_PP_/QN to u_linking.truncations_q[1]$_DFF_P_/D; 9 of 44550 endpoints miss, by 0.04155 ns in all
   PASS  drc          3 of 3 items passed, 4190 s
   OPEN  goals        1 of 3 items passed, 0 s
   SIGNOFF OPEN hsce-eco (not signed off): 22 passed; open: bench, coverage, mutants, gatesim, frozen, slack, goals; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r46 (on r45's base)
     - r48
   * - setup, func, SS / TT / FF
     - -13.9 ps at 17 endpoints / +178.4 / +250.2 ps
     - -17.7 ps at 9 endpoints / +177.7 / +241.9 ps
   * - setup in the flow's final report
     - -23.9 ps
     - -25.3 ps (-231.7 ps in all)
   * - hold, FF / SS / TT
     - +10.6 / +24.6 / +16.6 ps
     - +10.8 / +26.1 / +19.3 ps
   * - standard cells added or moved
     - 22,229
     - 21,254 (12,742 added, 8,512 moved; 9,552 removed, 16,014 resized)
   * - frozen placement, sign-off's count of changes
     - 18,445
     - 18,064
   * - SLVT share of the routed logic cells
     - 20.9%
     - 24.0% (26.0% before the recovery step, which moved 2,767 cells back to LVT)
   * - workload, pixels a kilocycle
     - 6,454 (run r45)
     - 6,564
   * - power, IR drop
     - 277.2 mW, 1.11%
     - 282.1 mW, 1.18%

Its own checks: equivalence passes both proofs, the scan flush passes through all 17 chains (chains 7 to 11
longer by 1, 1, 18, 3 and 2 flops), the four-state reset passes, the SLVT check passes at 24.0% and the cell
count fails at 21,254. The setup miss stays on the link loop's new logic, now on engine 3's path to
``truncations_q``; no new attempt was made on it.

CI
--

``.ci/run`` from a clean clone of 46ce0da (8b93200 with the ``frame_height_alias`` case, whose tree differs from
the signed-off one in the bench, the model's cases and the verification note), with an empty build folder and
an empty HOME, passed all 39 steps in 2,319 s while the late change's sign-off ran beside it. Its layouts at
four threads gave the same ``6_final.v``, ``6_final.spef`` and, for the late change, ``6_final.def`` as the
sign-off's at eight. The sign-off's bench ran at 8b93200, without ``frame_height_alias``; CI's function checks
ran it on both revisions, with the same four runs open. Over that build, at e938510, whose tree adds records,
pending texts and documents, ``.ci/run`` passed all 39 steps again in 601 s.
