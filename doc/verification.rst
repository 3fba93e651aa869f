Verification of the hot-spot contour extractor
==============================================

The testbench drives the block from vectors that the reference model writes, and checks its records
against the model's results and the rules of the interface note.

Vector files
------------

The reference model (``model/hsce_model.py``) computes each frame exactly as the interface note gives it:
gradients, direction codes, suppression, thresholds, the sub-pixel offset by the restoring divide, the edge
map, the seeds, the linked set, gauge acceptance and statistics, and every frame-end field that does not
depend on arbitration. ``model/gen_cases.py`` builds the cases below and writes one folder for each in
``tests/cases/``. ``make vectors`` writes them again, and ``make check-vectors`` fails when the committed
files differ from a fresh generation, or when the record check no longer passes a legal record stream of a
case.

Every file holds one hexadecimal word a line, after a first comment line saying that the file is generated
and must not be edited. ``$readmemh`` reads them as they are, and so does ``$fgets`` followed by ``$sscanf``
with ``%h`` once the comment line is skipped. Frames are numbered from 0 within a case, and each case is
meant to start after a reset, so that the frame number in the frame-end beat is the same as the frame's
index in the case.

.. list-table::
   :header-rows: 1

   * - File
     - Digits
     - One line for
     - Fields
   * - ``case.hex``
     - 8
     - each count
     - pixel beats, gauge beats, frames, lines of ``points.hex``, ``gauge_results.hex``, ``edges.hex`` and
       ``order.hex``, input errors since reset after the last beat (``input_errors``), output back-pressure
       wanted (1 or 0), and an estimate of the cycles at eight pixels a cycle with no back-pressure
   * - ``pixels.hex``
     - 33
     - each ``s_pix_`` beat
     - 131 hold, 130 ``tuser[1]``, 129 ``tuser[0]``, 128 ``tlast``, 127:0 ``tdata``
   * - ``gauges.hex``
     - 17
     - each ``s_gauge_`` beat
     - 64 ``tlast``, 63:0 ``tdata``; one list a frame, an empty list as a null beat with ``tlast``
   * - ``config.hex``
     - 12
     - each frame
     - 47:32 ``t_low``, 31:16 ``t_high``, 15:0 ``tolerance``
   * - ``points.hex``
     - 13
     - each linked pixel
     - 51:36 frame, 35:24 row, 23:12 column, 11:8 direction code, 7:0 offset field as stored; sorted by
       frame, row and column
   * - ``edges.hex``
     - 14
     - each edge pixel
     - 55:40 frame, 39:28 row, 27:16 column, 11 climbing, 10 linked, 9 seed, 8 strong, 7:0 edge-map byte
       with visited clear; same order
   * - ``gauge_results.hex``
     - 32
     - each gauge beat
     - the expected ``m_rec_tdata``, frame after frame, as many a frame as it accepted
   * - ``frame_end.hex``
     - 32
     - each frame
     - the expected frame-end ``m_rec_tdata``, with contours opened (43:28) and truncations (27:12) zero
   * - ``contours.hex``
     - 16
     - each frame
     - 63:48 most crossings in a row, 47:32 climbing components, 31:16 fewest contours (components of the linked set), 15:0 most contours
       (seeds)
   * - ``order.hex``
     - 15
     - each point of a listed segment
     - 59:52 segment, then the fields of ``points.hex``; only in ``left_diagonal``
   * - ``turn_order.hex``
     - 15
     - each point of a segment listed under the turn rule
     - as ``order.hex``; only in the ``turn_`` cases, which have no ``order.hex`` and count no listed points
       in ``case.hex``

The hold bit marks the first beat after a frame's closing beat in ``malformed``. The testbench holds that
beat until the frame-end records of all earlier frames have been received. Each frame-end record then
reports exactly the input errors from the beat after the previous frame's closing beat up to its own closing
beat, and errors after the last frame show only in ``input_errors``. Without the hold, where a gap error
lands depends on how far linking lags the input.

A case's configuration is written over the ring before its frame opens. Where it changes between frames
(``back_to_back``), the next frame's values are written after the current frame's copy has been taken and
before the next frame opens.

A component of the linked set is climbing when it reaches more than 20 rows above its topmost strong pixel.
The interface note allows such a component to be truncated by a climb into a replaced row, so the model marks
its pixels. The note's bound rests on the time from a seed's release to each claim, which the bench does not
see, so the bench keeps this stricter rule. The testbench accepts a frame's truncations
when there are no more of them than climbing components. Every pixel sent must still be linked, every
pixel of the other components must be sent, and gauges whose tiles hold no unsent pixel must give the
model's results exactly. A frame without a climbing component must report no truncation, and then the
expected results hold as they stand. Contour numbers, the split into segments and the order of point records are free, so the testbench checks them by
the rules of the interface note. In ``order.hex`` each segment starts at a seed, and the testbench compares
the segment that starts at that seed point by point. Both listed segments meet a left-diagonal choice: a
strong stem traced south reaches a weak edge at a gap and turns south-east, and that edge, traced east, meets
a tee with a gap at its own row and turns north-east. Both choices follow a straight step, so the second
revision takes the same path there.

The ``turn_`` cases hold the second revision's tie between the diagonals (see Traces in the interface note).
``make eco-vectors`` writes them with the model and generator of ``eco/model.patch`` in the patched copy
(``gen_cases.py --turn-rule``). ``make eco-check-vectors`` runs the patched model with the rule off on every
case, which must give the base results and vectors bit for bit, and then writes the ``turn_`` cases again and
compares them with the committed files. ``make eco-check-vectors-cases`` shows that check failing on
``turn_order_bad``, a patch that moves one point of a ``turn_right`` segment onto the left diagonal, and on
a folder without the cases. The listed segments lie in ``turn_order.hex``, so the base model and testbench
read none of them. Each starts at the only seed of its component, on row 3. The generator checks the turn
record and the side taken at every tie on the way, and that the trace stays above row 11, where it cannot
park, in every case but ``turn_parked``.

The turn cases of a22a6df were played once through the base testbench's ``+test=debug``, in a copy where
each ``turn_order.hex`` stood as ``order.hex``. The patched RTL passed all five and ``left_diagonal``. The
base RTL failed ``turn_right``, ``turn_word_boundary`` and ``turn_parked`` at their first right-turn tie
and passed the other three. A copy of the patched RTL that restores straight on waking failed
``turn_parked`` alone. In that run the trace of ``turn_parked`` parked from context 0, context 0 later ran a
branch trace that turns left, and the woken trace went on in context 10. With the stem on lane 0 instead,
the claim before the turn leaves its west neighbour for a branch entry across the word boundary, so it
parks itself as a re-read, and the woken trace went south as the interface note gives. No case lists that
path, because the model does not follow parking.

``python3 model/hsce_model.py check CASE_DIR RECORDS`` applies the same checks to a captured record stream,
one beat a line (a ``tlast`` digit and 32 digits of ``m_rec_tdata``). Its ``self-test`` command shows that it
passes legal streams and fails changed ones.

Cases
-----

Densities count edge pixels over every pixel of the case's frames, border rows included. Cycles are the
estimate from ``case.hex``.

.. list-table::
   :header-rows: 1

   * - Case
     - Frames
     - Beats
     - Cycles
     - Edge pixels
     - Density
     - Linked
     - Content
   * - ``workload``
     - 8
     - 126,976
     - 163,190
     - 192,792
     - 1 in 5.3
     - 191,414
     - frames 0 to 4 of 40 rows with gratings, rings, lines at several angles, arcs, discs and fading lines,
       128 columns each, with noise, where frame 2's list overruns 256 gauges and holds a null beat and a
       falling tile; frames 5 to 7 of 64, 88 and 144 rows at 1 in 4.3, with gratings and line families at
       pitches of 8 to 12 and five angles, rings, arcs, discs and blobs of smoothed noise
   * - ``vertical_grating``
     - 1
     - 8,192
     - 12,293
     - 6,656
     - 1 in 9.8
     - 6,656
     - a line every eight columns at 8 *k* + 3, 256 contours crossing every row
   * - ``long_vertical``
     - 1
     - 10,240
     - 11,286
     - 544
     - 1 in 151
     - 544
     - 16 vertical edges over 34 rows, some of them with weak stretches
   * - ``word_boundary``
     - 1
     - 6,144
     - 8,125
     - 2,408
     - 1 in 20
     - 2,408
     - vertical edges on columns 8 *k* + 7 and 8 *k*, horizontal edges across words, both diagonals, slanted
       edges
   * - ``single_frame``
     - 1
     - 4,096
     - 5,941
     - 2,142
     - 1 in 15
     - 2,142
     - a long contour and rings on the last edge rows of a lone frame
   * - ``back_to_back``
     - 3
     - 12,288
     - 14,135
     - 6,424
     - 1 in 15
     - 6,424
     - as ``single_frame`` in three frames, with ``tolerance`` 16, 3 and 40, so that the flags change
   * - ``long_weak_edge``
     - 1
     - 10,240
     - 12,034
     - 2,042
     - 1 in 40
     - 2,042
     - a weak edge on row 4 across the swath, strong only at column 3, run under output back-pressure
   * - ``speckle``
     - 1
     - 8,192
     - 13,388
     - 8,847
     - 1 in 7.4
     - 8,847
     - isolated strong pixels, each its own contour, with ``t_low`` = ``t_high`` = 900
   * - ``overlap``
     - 1
     - 6,144
     - 9,747
     - 5,683
     - 1 in 8.6
     - 5,655
     - short dashes two rows apart, crossing diagonals and overlapping rings
   * - ``flat_peak``
     - 1
     - 5,120
     - 6,606
     - 1,662
     - 1 in 25
     - 1,424
     - ramps whose plateaus give flat peaks of all four direction codes
   * - ``left_diagonal``
     - 1
     - 5,120
     - 6,158
     - 525
     - 1 in 78
     - 525
     - two contours with one seed each and their segment order
   * - ``malformed``
     - 4
     - 8,448
     - 9,217
     - 38
     - 1 in 1,509
     - 38
     - every kind of side-band error but the forced close, 16 input errors in all, a frame of one row
   * - ``horizontal_density``
     - 1
     - 10,240
     - 16,119
     - 10,210
     - 1 in 8.0
     - 10,210
     - a strong horizontal edge every eight rows across the swath, every pixel a seed
   * - ``gauge_rows``
     - 1
     - 18,432
     - 20,467
     - 2,518
     - 1 in 59
     - 2,518
     - diagonal bands and vertical bars over 72 rows, with gauges 1, 3 and 5 each opening a tile row and a list
       that ends on an even-numbered gauge
   * - ``climb_limit``
     - 3
     - 43,008
     - 44,427
     - 1,672
     - 1 in 206
     - 1,612
     - a weak vertical edge whose topmost strong pixel is on row 27, climbing 20 rows in frame 0 and 21 rows
       (climbing) in frame 1, beside a strong bar; in frame 2 (80 rows, empty list), ten bars 7 pixels wide at
       columns 100 + 150 *i*, strong (contrast 1,200) in rows 50 to 62 and weak (contrast 500) above, which
       climb 15 + *i* rows, so that bars 6 to 9 are climbing
   * - ``thresholds``
     - 2
     - 8,192
     - 8,984
     - 100
     - 1 in 655
     - 60
     - bars of several contrasts under ``t_low``/``t_high`` of 200/1,000 and then 300/450, each frame with one
       bar that is strong only under its own ``t_high`` or only under the reset value
   * - ``entry_guard``
     - 1
     - 20,480
     - 22,239
     - 2,184
     - 1 in 75
     - 1,968
     - twelve strong lines that widen into weak two-column bands over rows 39 to 41 and turn east on row 44,
       run under a held output
   * - ``frame_turn_walk``
     - 3
     - 48,128
     - 50,361
     - 10,193
     - 1 in 38
     - 10,193
     - frames of 44, 100 and 44 rows, each with a contour and rings on its last edge rows as in
       ``single_frame``
   * - ``crossing_bound``
     - 2
     - 20,480
     - 27,781
     - 22,168
     - 1 in 7.4
     - 22,168
     - vertical gratings of 40 rows, 268 lines at columns 3 + floor(7.6 *i*) and 384 lines at columns
       3 + floor(5.32 *i*), each line its own contour and one edge pixel a row
   * - ``one_parity_gauges``
     - 1
     - 16,384
     - 28,872
     - 23,373
     - 1 in 5.6
     - 23,373
     - horizontal edges every two or three rows in the 16 tiles of even gauges, one gauge in each of the 32
       tiles
   * - ``limit_clusters``
     - 2
     - 32,768
     - 44,987
     - 46,569
     - 1 in 5.6
     - 46,569
     - frame 0: a periodic pattern whose edges under ``t_low`` = ``t_high`` = 420 are X-shaped clusters of five
       pixels (a centre and its four diagonal neighbours), 5.8 edge pixels in 32 and 246 crossings in a row;
       frame 1: crossed strokes of seven pixels 23 columns and 12 rows apart, whose edges form clusters of 52
       pixels with branches at the crossing, 264 crossings in a row
   * - ``gauge_load_at_limit``
     - 2
     - 51,200
     - 53,497
     - 27,048
     - 1 in 15
     - 27,048
     - a frame of horizontal edges at 6.0 edge pixels in 32 with a list of four gauges, then a frame of 136
       rows whose bars cross rows 64 and 128, with a list of 256 gauges, four in each of 64 tile rows
   * - ``short_frame_arms``
     - 6
     - 19,968
     - 21,641
     - 11,381
     - 1 in 14
     - 11,201
     - frames of 13 rows on a background of 1,500 with 140 small discs, noise of 30, and twelve arms between
       columns 1,850 and 2,035, each a strong foot (contrast 1,000 to 1,200) from row 8 down under a weak part
       (contrast 500) in rows 3 to 7, 5 pixels wide; no component climbs more than 7 rows
   * - ``frame_end_climbs``
     - 3
     - 57,600
     - 59,456
     - 6,730
     - 1 in 68
     - 6,693
     - frames of 75 rows on a background of 1,500 with 46 ellipses of contrast 1,200 (radii 3 to 14 by 2 to 6,
       centred in rows 8 to 58), noise of 30, and twelve arms 5 pixels wide at random columns, each a strong
       foot in rows 70 to 74 (contrast 1,200 falling to 1,000) under a weak part (contrast 500) in rows 65 to
       69; no component climbs more than 5 rows, and each list holds two gauges
   * - ``shared_copy``
     - 7
     - 10,240
     - 11,029
     - 1,645
     - 1 in 50
     - 1,645
     - frames of 8, 1, 1 and 1 rows of 1,500 and a frame of 20 rows with 60 ellipses of contrast 1,200
       (centred in rows 12 to 15, radii 4 to 14 by 2 to 3), each with a list of 24 gauges and ``tolerance`` 1;
       the last frame's gauges lie on the ellipses, and 21 of them are flagged under 1 but not under 400;
       then a blank frame of one row and a frame of 8 rows with five bars, both with ``tolerance`` 400 and
       empty lists; output back-pressure asked for
   * - ``frame_bit_alias``
     - 5
     - 26,112
     - 27,871
     - 8,092
     - 1 in 26
     - 8,090
     - a blank frame of 40 rows, a frame of 40 rows with edges across the swath on rows 26, 30 and 33, two
       blank frames of one row and a frame of 20 rows with 60 ellipses in rows 3 to 12; lists of 8, 6, 0, 0
       and 8 gauges; output back-pressure asked for
   * - ``frame_height_alias``
     - 5
     - 17,920
     - 19,679
     - 8,092
     - 1 in 18
     - 8,090
     - the frames of ``frame_bit_alias`` after a blank frame of 8 rows in place of 40
   * - ``short_frames_pile``
     - 18
     - 9,984
     - 10,753
     - 0
     - none
     - 0
     - two parts of nine blank frames of one to three rows (3, 1, 3, 1, 3, 3, 1, 2 and 3, then 2, 3, 1, 3, 1,
       3, 2, 2 and 2), every pixel 1,000 and every list empty; each frame of a part carries its own number of
       side-band errors, 1 to 9
   * - ``turn_right``
     - 1
     - 5,120
     - 6,041
     - 297
     - 1 in 138
     - 297
     - three stems that step one column west (a right turn) onto rows 8 and 9, lanes 3 and 4, where straight
       on is closed and both diagonals open; the turn rule goes on west, the base rule south
   * - ``turn_left``
     - 1
     - 5,120
     - 6,041
     - 297
     - 1 in 138
     - 297
     - ``turn_right`` mirrored, each stem stepping east (a left turn); both rules go on east
   * - ``turn_straight``
     - 1
     - 5,120
     - 6,138
     - 494
     - 1 in 83
     - 494
     - two stems that jog one column east, a left and then a right turn, and go straight for one or two
       steps into a tee as in ``left_diagonal``; the record is straight again at the tee, so both rules take
       the left diagonal, as they do where the run east meets the second tee
   * - ``turn_word_boundary``
     - 1
     - 5,120
     - 6,090
     - 544
     - 1 in 75
     - 394
     - the junctions of ``turn_right`` and ``turn_left`` with the tie on columns 8 *k* and 8 *k* + 7 (416 and
       663 after a right turn, 919 and 1,152 after a left turn); the stems from 664 and 1,151, whose step onto
       the tie crosses a word boundary, end with no other edge pixel beside their last pixel, which leaves a
       faint unlinked edge on row 8 behind each stem
   * - ``turn_run``
     - 1
     - 5,120
     - 6,251
     - 717
     - 1 in 57
     - 717
     - three junctions of ``turn_right`` on row 7 whose west step lands on lane 5, each followed by a level
       region that ends the weak edge one, two or three pixels on in the same word; the turn rule goes west
       at the junction, and the straight run from the landing pixel ends at a tie that the straight record
       gives to the left diagonal
   * - ``turn_parked``
     - 1
     - 8,192
     - 9,413
     - 1,933
     - 1 in 34
     - 901
     - 32 rows; a stem on lane 3 from row 3 reaches row 10 as its seed is released and steps west (a right
       turn) onto row 11, whose window needs row 12, so the successor parks with the record; twelve blocks
       with seeds on rows 4 to 9 are released while it waits, and each of their traces turns left; the
       woken trace must go on west

In ``workload``, frames 0 to 3 each hold one climbing component, a steep line of the fading tile whose topmost
strong pixel lies 28 to 31 rows below its top. No other case but ``climb_limit`` holds one.

The workload run (``+test=workload``) plays ``workload`` and then ``speckle`` with the output always ready,
and its figure covers both. Together they hold 201,639 edge pixels in 1,081,344 (5.97 in 32), 0.5% under the
density limit of six linkers, and 1.48 linked pixels a beat. At eight pixels a cycle that offers the linkers
the 1.5 linked pixels a cycle that the interface note allows. The dense frames 5 to 7 lie over the limit, so
that the whole run reaches it with the first five frames and ``speckle`` at 1 in 7.9. ``model/gen_cases.py``
prints the run's density with the cases. The run's watchdog is 700,000 cycles.

``make crossings`` prints, for every frame of the run, the most crossings in any row as the interface note
defines them (Parking and truncation), and the components that climb more than 20 rows. The reference model
counts them from the linked set (``row_crossings`` in ``model/hsce_model.py``). The crossing bound is
256 + 2 ``N_LINKERS``, 268 with six linkers.

.. list-table::
   :header-rows: 1

   * - Frame
     - Rows
     - Most crossings in a row
     - At row
     - Components climbing more than 20 rows
   * - ``workload`` 0
     - 40
     - 189
     - 19
     - 1
   * - ``workload`` 1
     - 40
     - 180
     - 15
     - 1
   * - ``workload`` 2
     - 40
     - 197
     - 30
     - 1
   * - ``workload`` 3
     - 40
     - 186
     - 15
     - 1
   * - ``workload`` 4
     - 40
     - 178
     - 19
     - 0
   * - ``workload`` 5
     - 64
     - 270
     - 20
     - 0
   * - ``workload`` 6
     - 88
     - 295
     - 48
     - 0
   * - ``workload`` 7
     - 144
     - 289
     - 76
     - 0
   * - ``speckle``
     - 32
     - 0
     - 0
     - 0

The dense frames 5, 6 and 7 lie beyond the crossing bound, although the run as a whole is within the density
limit. The interface note lets a full ring truncate anywhere in such a frame. The run keeps its rule all the
same, so its content, pass rule and figure stay comparable with runs r11, r15 and r17: a frame may report no
more truncations than it has climbing components, and every other linked pixel must be sent. The failures of
frames 5 to 7 (see Failing runs) are therefore failures of that stricter rule and not of the interface note's
promise. The first five frames and ``speckle`` lie within the bound.

With ``+workload_frames=N`` the workload run plays only the first *N* frames of ``workload`` before
``speckle``. It prints the same figures (``pixels_per_kcycle``, ``cycles``, ``workload_start_ns`` and
``workload_end_ns``) over its own window. Sign-off's power check takes its activity from
``+test=workload +workload_frames=5``, the content of run r10 at 1 edge pixel in 7.9, because that run must
pass on the final netlist (see Failing runs).

All cases together come to 622,336 pixel beats and about 740,000 cycles, and the five ``turn_`` cases,
whose figures ``make eco-vectors`` prints, add 28,672 beats and about 33,700 cycles. The grating run ends with
a bench-made frame of 4,096 rows closed by ``tuser[1]`` (see Frame ends, climbs and the idle input). The forced
close after 4,096 rows is not covered, because a second such frame would take another million cycles.

Phases for surviving mutants
----------------------------

The sign-off's mutant check left survivors that no phase reached. Three phases answer those whose effect
reaches the ports.

* ``+test=frames`` plays ``thresholds`` back to back after ``back_to_back``. Each frame has a bar whose
  edges are strong only under the reset ``t_high`` and one that is strong only under the frame's own, so a
  configuration copy that keeps a reset value links the wrong bars. The two frames have opposite frame bits,
  so both copies are loaded with values other than their reset values.
* ``+test=grating`` ends with a bench-made frame of 1,032 rows. The bench repeats the image's first row
  above its 24 drawn rows, so the frame costs no more edge detection than a short one. A bar and a block
  cross row 1,024, so bit 10 of the row number is set in point records, gauge tiles and the writer's
  completion of the last three rows. The run's watchdog is 1,600,000 cycles, since it also plays the frame
  of 4,096 rows.
* ``+test=backpressure`` plays ``entry_guard`` under sink mode 5. The output is ready until a point on row
  40 or below is taken, and is then held until ``s_pix_tready`` has been low for 2,000 cycles in a row with a
  beat waiting. Each band leaves a branch entry on row 40, whose re-reads take the west column's pixels and
  then climb to row 39. While these entries wait, the writer must not start row 68, which replaces row 36,
  the third row above their windows. The input stops there, and once the output is released every re-read
  links its pixel. The case asks for back-pressure, so any truncation fails the phase, and so does a hold
  that never starts or that ends before the input stops.

The other survivors change nothing that the interface note lets a port show:

* Offsets ``10010`` and ``10011`` are taken as flat peaks in the EPE unit. No edge-map byte holds them,
  because offsets lie between -8 and +8.
* The image row buffers move to their next macro at beat 223 instead of beat 255. Every row is written and
  read with the same split, since rows always run from beat 0 to beat 255.
* One engine pushes a branch entry for a neighbour that the trace's last entry already covers, either the
  west neighbour or the south neighbour one column west of that entry. The entry's re-read finds the
  neighbour claimed or claims it itself, so only the cycles change. A full ring would show as a truncation,
  but the interface note rules out a full ring within the density limit, and beyond it a truncation is
  allowed anyway.
* One engine's register for the second request of a two-word step loses its reset. The register is written
  with each new request before it is read.


Cases of the bank-order review
------------------------------

The review of the next revision's bank order (design review, S8 to S15) and the findings of the claim
protocol note name bench cases. They stand in the runs below. The workload run keeps its content, so the new
frames at the six-engine limit go into the density run, where each is measured on its own and judged against
8,000 pixels a kilocycle like ``horizontal_density``.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it provokes
     - What the bench checks
   * - ``frame_turn_walk``
     - ``frames``
     - traces across word boundaries on a frame's last rows while the writer turns to the next frame, after
       44 and after 100 rows (S9)
     - every frame links in full with no truncation
   * - ``gauge_load_at_limit``
     - ``frames``
     - frame 1's list of 256 gauges over 64 tile rows offered at a gauge a cycle 6,000 cycles after frame 0's
       list, while frame 0's points at the limit reach the EPE unit, and bars of frame 1 that cross tile rows
       1 and 2 (S15)
     - the list is taken before frame 0's frame-end record, and every gauge result is exact
   * - ``crossing_bound``
     - ``grating``
     - 268 traces in a row, the crossing bound of six linkers, and 384 beyond it (S11)
     - no truncation at 268 lines; at 384 lines truncations are counted, and the records must still be a
       subset of the linked set with no pixel twice
   * - ``one_parity_gauges``
     - ``density``
     - every traced gauge even, so every update goes to one statistics macro (S12)
     - every gauge result exact, and the figure judged against 8,000
   * - ``limit_clusters``
     - ``density``
     - X-shaped clusters of five pixels, which take seven steps each, and crossed strokes, at the six-engine
       limit (S13)
     - every pixel linked, and the figure of both frames judged against 8,000
   * - ``paired_speckle`` image
     - ``claims``
     - a seed entry in every group of two neighbouring rows, four bands of them (S10), under
       ``t_low`` = ``t_high`` = 900
     - every isolated seed sent, and no hang; the longest wait of the input is printed
   * - ``writer_top`` image
     - ``claims``
     - a boundary step on 8 *k* + 7 beside a step in its far word on 8 *k* + 10, seeded in one group and
       stepping in the same rows, parked and woken just behind the writer (claim protocol note, the top held
       by the writer)
     - both traces of every pair link in full
   * - ``three_requesters`` image
     - ``claims``
     - three edges on 8 *k* + 1, 8 *k* + 4 and 8 *k* + 7 seeded in one group, whose windows share banks in
       every row (claim protocol note, three requesters)
     - all three traces of every group link in full
   * - ``probe_stall`` image
     - ``claims``
     - isolated seeds in every group of rows 3 to 31, more groups than the dispatcher takes in a row's time
       (claim protocol note, the probe's stall)
     - the frame ends and links in full; the input's waits are counted and printed
   * - ``meeting_traces`` image
     - ``claims``
     - traces of one row from both ends that meet at 8 *k* + 7 and 8 *k* + 8 above a pixel that touches both
       (claim protocol note, the neighbour across the word boundary)
     - every pixel linked once; the second revision's bench runs it with the late change

Frames beyond the crossing bound may truncate anywhere, as the interface note allows, in every run but the
workload run (see Cases). The crossings of a bench-made image come from the bench's own linked set,
which it computes as the model does.

Some checks need signals inside the block, which the bench does not reach, and are left for the RTL of the
bank order:

* the grant's refusals by the writer, at most three cycles in a row across a frame's turn (S9), which
  ``frame_turn_walk`` can only provoke;
* a double miss of the two lookup lanes in the tile-row table (S15), since the bench cannot place two points
  of one cycle;
* the cycles that the writer waits for the seed ring's guard, and the probe's ring of 640 entries, since
  the bench cannot set the ring's size. The bench counts the input's waits instead.

We ran the whole bench of 87bf394 with ``signoff run signoff/hsce.toml --only lock,design,bench --out
build/signoff/b -j 3`` on the frozen RTL, and in a scratch copy outside the tree with the RTL of run r15
(``runs/r15_bank_order_rtl.patch``) applied.

.. list-table::
   :header-rows: 1

   * - Case
     - Frozen RTL
     - RTL of run r15
   * - ``frame_turn_walk``
     - passes, two of three frame-end records after the next frame opened
     - passes, the same
   * - ``gauge_load_at_limit``
     - passes, the list taken in 256 cycles
     - passes, the list taken in 256 cycles
   * - ``crossing_bound``, 268 lines
     - fails, 100 truncations and 493 linked pixels not sent
     - fails, 27 truncations and 163 linked pixels not sent
   * - ``crossing_bound``, 384 lines
     - 134 truncations, allowed
     - 141 truncations, allowed
   * - ``one_parity_gauges``
     - gauge results exact, 3,090 pixels a kilocycle, fails
     - gauge results exact, 4,920 pixels a kilocycle, fails
   * - ``limit_clusters``
     - fails, 528 truncations and 2,326 linked pixels not sent in the X-shaped clusters, 1,294 truncations and
       2 pixels in the strokes, 1,770 pixels a kilocycle
     - fails, 533 truncations and 2,353 linked pixels not sent in the X-shaped clusters, 1,662 truncations and
       111 pixels in the strokes, 2,659 pixels a kilocycle
   * - ``paired_speckle``
     - passes, the input waits at most 28 cycles in a row
     - passes, at most 30 cycles in a row
   * - ``writer_top``
     - passes
     - fails with another frame behind it, 24 truncations and 143 linked pixels from row 31 on not sent;
       passes alone
   * - ``three_requesters``
     - passes
     - passes
   * - ``probe_stall``
     - passes, the input waits 20,657 cycles in all and at most 8 in a row
     - passes, 20,337 cycles in all and at most 8 in a row

On the frozen RTL all windows of one row take the same bank, so ``writer_top`` and ``three_requesters``
test only the grant's order there. The walking writer and its refusals exist in the r15 RTL alone.
``writer_top`` fails on that RTL within the density limit and the crossing bound, but only with a frame
behind it. In a scratch copy of the bench it passed alone and failed in the same way when followed by itself
or by ``three_requesters``. Its 126 traces park every eight rows, and the pixels lost are those from row 31
on, below the last park of the frame. That fits woken traces that wait for a context while the next frame
starts their rows, which the interface note leaves unbounded (Parking and truncation), but we did not trace
it inside the block. The next bank-order RTL must link this content in full.

Frame ends, climbs and the idle input
-------------------------------------

Three faults of the frozen RTL have cases of their own, written from the interface note (Pixel stream,
Parking and truncation, Flow control). The bench has its twelve runs, so the cases stand in existing runs.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it provokes
     - What the bench checks
   * - ``frame_end_rows`` image, then ``short_bars``
     - ``grating``, last
     - a frame of 4,096 rows closed by ``tuser[1]``, blank down to row 4,039, with an ellipse of contrast
       1,200 on 1,500 at column 700 and row 4,090 (radii 20 and 5), whose seeds lie within eight rows of the
       frame's end, and a bar at columns 1,500 and 1,501 from row 4,040 down, whose trace parks every eight
       rows into the last edge rows; a list of four gauges; then a frame of 8 rows with a list of three
     - every linked pixel, the four gauge beats and the frame-end record, then the short frame's records,
       within the run's drain budget after the last beat
   * - ``climb_limit``, frame 2
     - ``boundary``
     - ten bars that climb 15 to 24 rows above their topmost strong pixel in the middle of a frame of 80 rows,
       with the output ready and no input gaps
     - the six bars that climb 20 rows or fewer link in full, pixel by pixel from the model's climbing flags,
       and no more truncations than the four climbing bars
   * - ``short_frame_arms``
     - ``boundary``
     - frames of 13 rows back to back with the output ready, whose arms are traced last and climb into the
       slots that the next frame starts
     - no truncation, and every linked pixel sent
   * - blank frames of 12, 40 and 8 rows
     - ``input``, first after reset
     - frames without an edge pixel, back to back with ``s_pix_tvalid`` high throughout and empty lists
     - ``s_pix_tready`` low only while five closed frames wait for their frame-end records, or from beat 0 to
       beat 3 of a frame's row 3 while its configuration copy may still be on its way, and
       ``blank_frames_pixels_per_kcycle`` judged against 8,000

With no edge pixel since reset and the output ready, no linker pushes back, so those two are the only reasons
left. The bench gives each copy the interface note's time to arrive (see Short frames, shared copies and
frame-end climbs) and reports the first unexplained cycle of each stretch of ``s_pix_tready`` low.

On the RTL before the tall-frame and writer mends (00558b1), the sign-off bench failed all three runs:

.. code-block:: text

   BENCH FAIL [a frame of 4,096 rows with seeds and a parked trace on its last edge rows, then a frame of 8 rows] at 1273548.542 ns: records still due 21647 cycles after the last input, more than 21646
   BENCH FAIL [climb_limit] at 54902.237 ns: frame 4 (case climb_limit frame 2): 24 truncations reported, 4 components climb more than 20 rows
   BENCH FAIL [frames of 13 rows back to back with arms that climb from their last rows] at 59893.556 ns: frame 5 (case short_frame_arms frame 0): 10 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [frames of 12, 40 and 8 rows without an edge pixel, back to back after reset] at 5958.041 ns: s_pix_tready low at row 3 beat 23 of frame 1 since reset, in frames without an edge pixel with 1 closed frames waiting
   BENCH FAIL [frames of 12, 40 and 8 rows without an edge pixel, back to back after reset] at 17140.559 ns: blank_frames_pixels_per_kcycle is 7997 pixels a kilocycle with 0 edge pixels in 122880, within the limit of 6 linkers

In scratch copies of the bench outside the tree, the ellipse alone and the bar alone each hung the tall frame
on that RTL, so both the seed release and the wake at the frame's end are covered.

With the mends the grating and input runs pass: the tall frame and the frame after it send all their
records, and the blank frames never see ``s_pix_tready`` low after their copies have been taken and give
8,000 pixels a kilocycle. The boundary run still fails on ``climb_limit`` frame 2 under the bench's stricter
rule. Its bars that climb 19 and 20 rows start some 350 cycles after their seeds' release, later than the
interface note's bound allows such climbs (run r47). In frame 2 of ``climb_limit`` the
first unsent pixel outside the climbing bars, (858, 29), lies on the bar that climbs 20 rows.
``short_frame_arms`` links in full, since the next frame's rows take the row slots after the frame's last
row. The case depends on timing: of 13 drafts, 10 passed on the RTL before the mends, and a change of
dispatch order could weaken it without failing it.

Short frames, shared copies and frame-end climbs
------------------------------------------------

Three faults of the RTL before run r48 have cases of their own, written from the interface note (Pixel
stream, Configuration ring, Gauges, and Parking and truncation).

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it provokes
     - What the bench checks
   * - blank frames of 1, 1, 1, 1, 2, 2, 2, 3, 3, 3, 1, 5, 1 and 1 rows
     - ``input``, after the blank frames of 12, 40 and 8 rows
     - frames of one to three rows that close while the frames before them are still completed, with
       ``s_pix_tvalid`` high throughout, the output ready and empty lists
     - ``s_pix_tready`` low only for the reasons below
   * - blank frames of 3, 1, 1 and 8 rows
     - ``input``, next
     - the same with the output held until the fourth frame's input has waited 32 cycles at its row 3, where
       its copy waits for frame 1's record
     - the input stops only there, with three closed frames waiting
   * - ``shared_copy``
     - ``input``, last
     - with the output held, frame 4's request joins frame 2's, which waits for frame 0's record; the output
       is released once frame 4's input waits at row 3, ``tolerance`` is written to 400 once its row 4 has
       begun, and frames 5 and 6 follow at once
     - frame 4's gauge flags and results under ``tolerance`` 1, and frame 6's copy taken only after frame 4's
       frame-end record
   * - ``frame_end_climbs``
     - ``boundary``, after ``short_frame_arms``
     - frames of 75 rows back to back with the output ready and no input gaps, whose arms climb 5 rows from
       the last edge rows while the next frame's first rows arrive
     - no truncation and every linked pixel sent; the last frame, which nothing follows, is the control
   * - ``frame_bit_alias``
     - ``input``, after ``shared_copy``
     - with the output held, frame 4's request joins frame 2's and frame 3 closes before frame 1 is linked;
       the output is released once frame 4's input waits at row 3, and frame 1's edges then take about
       5,800 cycles to link, while frame 4 holds frame 2's frame bit
     - every frame's points, gauges and frame-end record, and that the input stops at frame 4's row 3
   * - ``frame_height_alias``
     - ``input``, after ``frame_bit_alias``
     - the same, so frame 1 is written in full and frames 2 and 3 pass the writer before frame 1, taller than
       frame 0, is linked
     - the same

The order of the configuration copies is checked in every run. Frame *n* + 2 takes the copy that frame *n*
uses until frame *n*'s frame-end record has been sent, unless it opens while the request serving frame *n*
still waits, in which case it joins that request. Beat 0 of row 3 waits for the copy and the input takes at
most two beats after it, so beat 3 of row 3 shows that the copy has been taken. The bench fails a frame whose
beat 3 of row 3 is taken before the record of the frame two before the one whose request serves it.

In frames without an edge pixel since reset, the bench allows a cycle with ``s_pix_tvalid`` high and
``s_pix_tready`` low in these cases only:

* five closed frames wait for their frame-end records, and once the oldest has been sent, for 256 cycles
  for each row of the frame still open at the input, the row under way included;
* the input is at beat 0 to 3 of a frame's row 3, and the request that serves the frame still waits for a
  frame-end record;
* the same position within 4 ``ring_clk`` and 8 ``clk`` cycles of that request, or within 12 ``ring_clk``
  and 17 ``clk`` cycles when the other copy's request came less than 12 ``ring_clk`` and 16 ``clk`` cycles
  before it.

The request is the beat that opened the serving frame, or the frame-end transfer that ended its wait if that
came later. The extra ``clk`` cycle is for the flip-flop of ``s_pix_tready``.

On the RTL before the mends of run r48 all four cases fail for the reasons in the table, and the boundary and
input runs fail with them (``signoff run signoff/hsce.toml --only lock,design,bench``):

.. code-block:: text

   BENCH FAIL [frames of 1 to 5 rows without an edge pixel, back to back] at 22510.931 ns: s_pix_tready low at row 3 beat 23 of frame 14 since reset, in frames without an edge pixel with 1 closed frames waiting
   BENCH FAIL [frames of 3, 1, 1 and 8 rows without an edge pixel behind a held output] at 25337.012 ns: s_pix_tready low at row 0 beat 21 of frame 20 since reset, in frames without an edge pixel with 3 closed frames waiting
   BENCH FAIL [shared_copy: one configuration copy for frames 2 and 4, and a tolerance written while frame 4 runs] at 137647.598 ns: frame 35 (case shared_copy frame 6) took beat 3 of its row 3, so its configuration copy, before frame 33 (case shared_copy frame 4) sent its frame-end record, which still uses that copy
   BENCH FAIL [shared_copy: one configuration copy for frames 2 and 4, and a tolerance written while frame 4 runs] at 138367.526 ns: frame 33 (case shared_copy frame 4) gauge 0: flagged 0 with count 52, minimum 2, maximum 268 and tolerance 1
   BENCH FAIL [frames of 75 rows back to back with arms that climb from their last rows] at 96426.266 ns: frame 11 (case frame_end_climbs frame 0): 29 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [frames of 75 rows back to back with arms that climb from their last rows] at 113868.158 ns: frame 12 (case frame_end_climbs frame 1): 25 truncations reported, 0 components climb more than 20 rows

On the RTL of 7e6c0be, whose writer compared frame bits alone, ``frame_bit_alias`` fails. Frame 4's first nine
rows are written and its seeds filed while frame 1 is linked, and frame 2 then links them as its own:

.. code-block:: text

   BENCH FAIL [frame_bit_alias: frame 4 shares frame 2's copy and frame bit while frame 1 is linked] at 164216.759 ns: frame 38 (case frame_bit_alias frame 2) point (985, 3) context 4 contour 0: not in the linked set

The writer of 65d0e2a starts no row of frame 4 before frame 3 is the linking frame, and the case passes.

On the RTL of 65d0e2a, which kept a frame's height only while the writer was in that frame and it was the
linking frame, ``frame_height_alias`` fails. Frame 1 is linked with frame 0's height of 8 rows, and its points
on row 26 are sent 256 rows off, on row 3,866:

.. code-block:: text

   BENCH FAIL [frame_height_alias: frame 1 is written in full and two short frames pass before it is linked] at 182134.058 ns: frame 42 (case frame_height_alias frame 1) point (3, 3866) context 2 contour 0: not in the linked set

``frame_bit_alias`` passes there, because its frames 0 and 1 have the same height.

The 5-row frame stops at beat 23 of its row 3, and the held run's fourth frame stops at beat 21 of its row 0,
long before its row 3. After the output is released, that frame stops again at beat 23 of its row 3. In
``shared_copy`` the other gauges of frame 4 that are clear under 400 fail as well, until the input run stops
at its limit of 25 failures. Frames 0 and 1 of ``frame_end_climbs`` leave 62 and 67 linked pixels of their
arms unsent, from row 64 on, and frame 2 links in full.

Frames that pile up behind their records
----------------------------------------

A frame of one to three rows has no edge row, so neither a configuration copy nor the linkers stop the
input behind it. The interface note (Pixel stream) lets at most five closed frames wait for their frame-end
records, the oldest included, and holds ``s_pix_tready`` low before a sixth frame closes.

The input monitor checks that bound in every run. A frame waits from the acceptance of its closing beat until
its frame-end beat is transferred, and a closing beat taken while five frames wait fails. A frame-end beat at
the same edge as the closing beat still counts as waiting, because ``s_pix_tready`` comes from a flip-flop and
cannot follow ``m_rec_tready`` within the cycle. Before this check the bound was seen only by the stop check of
frames without an edge pixel, and only from the other side, as a stop that came too early.

A frame whose records never come fails in one of three ways, which we read in the bench rather than take on
trust:

* the hang watch fails after 40,000 cycles without a transfer on any port while frames are open or a driver
  is busy, unless the output offers a beat or a configuration write is under way, and then resets the core so
  that the run goes on;
* each scenario fails when records are still due after a budget of cycles that starts with its last input;
* the run's watchdog ends the run with a failure.

The first of these fails the first part of the case below on the RTL of e9bc10e.

.. list-table::
   :header-rows: 1

   * - Case
     - Run
     - What it provokes
     - What the bench checks
   * - ``short_frames_pile``, frames 0 to 8
     - ``input``, last, after a core reset
     - frames of 3, 1, 3, 1, 3, 3, 1, 2 and 3 rows back to back, with ``s_pix_tvalid`` high from beat 0 on and
       the output ready, whose empty lists come 6,000 cycles after the first beat, so that frame 0's records
       wait for its list
     - no sixth closing beat while five frames wait, the stop check of frames without an edge pixel, and every
       frame's records in order, each with its own input-error count
   * - ``short_frames_pile``, frames 9 to 17
     - ``input``, next, after another core reset
     - frames of 2, 3, 1, 3, 1, 3, 2, 2 and 2 rows with their empty lists offered at once, behind an output
       held from the reset until the input has waited 1,000 cycles in a row or all nine frames have closed
     - the same

Each part follows a reset, so its frames are the only ones since, and the stop check of frames without an
edge pixel applies. The bench plays a part of a case from any frame and finds the part's first beat by the
input stage's rules, so that a stray ``tuser[1]`` inside a frame is not taken for a close. The input run's
watchdog is 400,000 cycles, so that a block that hangs in both parts is still judged to the end.

The reset before the first part brought out a fault of the bench. After a core reset the ring side keeps the
last snapshot until the first frame-end record after the reset renews it (interface note, Resets), and its
``input_errors`` may exceed the sum of the frame-end fields by errors outside frames and past 255 in a frame.
After the input run's saturation scenarios the bench compared such a read with the new count since the reset:

.. code-block:: text

   BENCH FAIL [short_frames_pile: frames of 3, 1, 3, 1, 3, 3, 1, 2 and 3 rows whose gauge lists come 6,000 cycles late] at 194065.534 ns: input_errors reads 65535, expected 268 to 6

Until the next snapshot lands, a read may now give any value from the bench's model of the old snapshot up to
the count at the reset.

On the RTL of e9bc10e the input run fails with 19 failures (``signoff run signoff/hsce.toml --only
lock,design,bench``). In each part the closing beats of frames 5 to 8 are taken with five to eight frames
waiting. In the first part frame 0's frame-end record then leaves with 8 input errors for its 3, and nothing
more leaves until the hang watch fails. In the second all records come once the output is released, with 7
input errors in each of frames 2 to 8:

.. code-block:: text

   BENCH FAIL [short_frames_pile: frames of 3, 1, 3, 1, 3, 3, 1, 2 and 3 rows whose gauge lists come 6,000 cycles late] at 196275.371 ns: the closing beat of frame 5 (case short_frames_pile frame 5) was taken while 5 closed frames waited for their frame-end records, from frame 0 (case short_frames_pile frame 0) on
   BENCH FAIL [short_frames_pile: frames of 3, 1, 3, 1, 3, 3, 1, 2 and 3 rows whose gauge lists come 6,000 cycles late] at 198481.514 ns: frame 0 (case short_frames_pile frame 0): 8 input errors, expected 3
   BENCH FAIL [short_frames_pile: frames of 3, 1, 3, 1, 3, 3, 1, 2 and 3 rows whose gauge lists come 6,000 cycles late] at 234842.423 ns: hang: no transfer for 40000 cycles with work outstanding; 9 frames opened, 1 checked, input at row 3 beat 0, 14273 records in all, s_pix_tready 1, s_gauge_tready 0, m_rec_tvalid 0
   BENCH FAIL [short_frames_pile: frames of 2, 3, 1, 3, 1, 3, 2, 2 and 2 rows behind an output held from reset] at 237878.483 ns: the closing beat of frame 5 (case short_frames_pile frame 14) was taken while 5 closed frames waited for their frame-end records, from frame 0 (case short_frames_pile frame 9) on
   BENCH FAIL [short_frames_pile: frames of 2, 3, 1, 3, 1, 3, 2, 2 and 2 rows behind an output held from reset] at 239300.159 ns: frame 2 (case short_frames_pile frame 11): 7 input errors, expected 1

The other eleven runs give the same failures and figures as the bench of e9bc10e, so the check in every run
fails nothing else there.

On the RTL of 867a993, which holds the pixel port while five closed frames wait, the input run passes. In the
first part the input waits at most 3,195 cycles in a row, until frame 0's list arrives. In the second it stops
at beat 3 of frame 5's row 0 with five closed frames waiting, and the output is released there. The whole
bench on that RTL gives the listed failures of the workload, density, boundary and claims runs with the
figures of ``signoff/pending`` unchanged, and every other run passes. So does the second revision's bench on
that RTL with ``eco/rtl.patch`` applied.

The case adds 15,061 cycles (14 us) of simulated time to the input run on the RTL of 867a993, from 212,346 to
227,407 cycles. Ten runs of the input run with each bench, taken in turn on a loaded machine, gave medians
of 1.25 s before the case and 1.38 s with it. The simulator's instruction count under callgrind, which load
does not change, rose by 6.5% for the input run (9.86 to 10.51 billion) and by 0.6% for the overlap and claims
runs, which the check alone reaches. The twelve runs one after the other on the RTL of 867a993, with the bench of
e9bc10e and with this one in turn and the faster of two rounds for each, took 34.5 s with either bench, a
difference below the machine's noise. On the RTL of e9bc10e the hang in the first part takes the input run to
264,217 cycles.

Failing runs
------------

The workload run fails at 2bf5f73 (run r11). Frames 5 to 7 report 269, 310 and 543 truncations with no
climbing component, and 19,370 of their linked pixels are not sent, mostly because the park ring is full.
Its figure is 2,663 pixels a kilocycle. The run stays in as it is until the design links the content in
full.

The review's cases add two failing runs on the frozen RTL, with the bench of 87bf394. Both stay in as they
are, listed in ``signoff/pending``. The grating run fails on the grating of 268 lines, which is within the
crossing bound:

.. code-block:: text

   BENCH FAIL [vertical gratings of 268 and 384 lines, at the crossing bound and beyond it] at 287159.009 ns: frame 5 (case crossing_bound frame 0): 100 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [vertical gratings of 268 and 384 lines, at the crossing bound and beyond it] at 287159.009 ns: frame 5 (case crossing_bound frame 0): 493 linked pixels outside the climbing components were not sent, first at (1895, 30)

The density run fails on both frames at the six-engine limit. ``one_parity_gauges`` links in full with exact
gauge results but falls short of the target, and ``limit_clusters`` truncates as well:

.. code-block:: text

   BENCH FAIL [one_parity_gauges] at 60401.687 ns: one_parity_pixels_per_kcycle is 3090 pixels a kilocycle with 23373 edge pixels in 131072, within the limit of 6 linkers
   BENCH FAIL [limit_clusters] at 139185.626 ns: frame 2 (case limit_clusters frame 0): 528 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [limit_clusters] at 139185.626 ns: frame 2 (case limit_clusters frame 0): 2326 linked pixels outside the climbing components were not sent, first at (116, 4)
   BENCH FAIL [limit_clusters] at 201005.807 ns: frame 3 (case limit_clusters frame 1): 1294 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [limit_clusters] at 201005.807 ns: frame 3 (case limit_clusters frame 1): 2 linked pixels outside the climbing components were not sent, first at (1118, 7)
   BENCH FAIL [limit_clusters] at 201006.716 ns: clusters_pixels_per_kcycle is 1770 pixels a kilocycle with 46569 edge pixels in 262144, within the limit of 6 linkers

On the RTL frozen again from run r18 the grating run passes, and the claims run fails on ``held_branches``
(Models, Bench case). With the linking changes of run r33 both pass, and the claims run's row in
``signoff/pending`` is gone.

Of the cases of Frame ends, climbs and the idle input, only ``climb_limit`` frame 2 fails on the RTL of this
tree, under the bench's stricter climbing rule. It stays in as it is, listed in ``signoff/pending``. The cases
of Short frames, shared copies and frame-end climbs pass since the mends of run r48.

The check that the list of 256 gauges is taken before frame 0's frame-end record was seen to fail once, in a
scratch copy outside the tree that offers the list 60,000 cycles after frame 0's:

.. code-block:: text

   BENCH FAIL [a list of 256 gauges over 64 tile rows loaded while a frame at the limit is measured] at 202618.373 ns: the list of 256 gauges was still loading when frame 0's frame-end record was sent

Power and IR drop follow the activity of a run that must pass, so both sign-off configurations take it from
the workload run with ``+workload_frames=5``. We ran it on both revisions' RTL at 991ed49 with the bench that
``signoff run ... --only lock,design,bench`` had built, outside sign-off. It passes on both and gives r10's
figures on the base. Frames 0 to 3 each report their one allowed truncation.

.. list-table::
   :header-rows: 1

   * - Run at 991ed49
     - ``pixels_per_kcycle``
     - ``cycles``
     - ``workload_start_ns``
     - ``workload_end_ns``
   * - base, ``+workload_frames=5``
     - 4,294
     - 112,470
     - 2,446
     - 104,681
   * - second revision, ``+workload_frames=5``
     - 4,344
     - 111,202
     - 2,446
     - 103,528
   * - base, full run (fails)
     - 2,663
     - 407,884
     - 2,446
     - 373,212
   * - second revision, full run (fails)
     - 2,676
     - 405,874
     - 2,446
     - 371,385

The full run stays the throughput figure. Its failures on the second revision are those of the base, with
251, 317 and 482 truncations in frames 5 to 7 and 19,654 linked pixels not sent.

Second revision
---------------

The second revision breaks a tie between the diagonals by the turn record (see Traces in the interface note).
Its testbench is ``tb/hsce_tb.sv`` with ``eco/bench.patch`` applied, which ``make eco-tree`` does in the
patched copy, and ``signoff/hsce-eco.toml`` runs it on the patched RTL with the same twelve runs. The patch
reads every case from the patched copy (``build/eco/tree/tests/cases``). It keeps the base bench's checks and
adds the following.

* The ``ident`` register must read 0x5CF0 + ``N_LINKERS``. The bench's ``IDENT_BASE`` is 0x5CF0, so the
  base revision's value fails at the first read, as does 0x5CF0 + ``N_LINKERS`` in the base bench.
* The boundary run (``+test=boundary``) plays the six ``turn_`` cases after ``left_diagonal``. Their listed
  traces stand in ``turn_order.hex`` and are compared point by point, as those of ``order.hex`` are.
* A listed trace may end where it parks and go on in a later segment that starts at its next point, in any
  context.
* Within a segment the bench knows the turn into a point from the segment's third point on. A diagonal
  passed over must then have been closed: the left one unless the step before turned right, and the right
  one when the left is taken after a right turn. The same segment may not claim it later.

``left_diagonal`` stays as it is, because both of its ties follow a straight step and so keep their
successor in the second revision.

.. list-table::
   :header-rows: 1

   * - Case
     - Tie
     - Successor that the bench expects
   * - ``turn_straight``
     - after a jog east (a left and then a right turn) and one or two straight steps into a tee
     - left diagonal, since a straight step clears the record
   * - ``turn_left``
     - right after a left turn
     - left diagonal, the same as in the base
   * - ``turn_right``
     - right after a right turn
     - right diagonal, where the base takes the left one
   * - ``turn_word_boundary``
     - on centre columns 8 *k* and 8 *k* + 7, where the step reads a second word, after a right turn and
       after a left turn
     - the side of the turn
   * - ``turn_run``
     - at the last pixel of a straight run west that starts right after a right turn
     - left diagonal, since the run's pixels are straight steps
   * - ``turn_parked``
     - right after a right turn, on the first pixel of the trace's woken segment
     - right diagonal, with the record restored from the park entry

Each listed trace must follow its points to the end. After the successor of its last tie, the rest of the
trace is only the reference model's order of claims, so a segment of the same contour may claim its next
point first, which the interface note leaves free. The bench notes such a cut there and fails one that comes
before the trace has shown the successor of its last tie, because the tie was then not seen. The log gives
each trace's ties by the turn before them and every place where it went on in another segment.

``turn_parked`` must show its scenario as well. The listed trace must end exactly after its right turn onto
the tie and go on from there with the right diagonal, and it must wake in another context than the one it
left, which must have traced a left turn in the meantime.

Runs
~~~~

The bench of commit 5acf040 on the patched RTL, with the ``turn_`` cases that ``make eco-vectors`` writes,
failed the boundary run in ``turn_word_boundary`` and passed every other run (``signoff run
signoff/hsce-eco.toml --only lock,design,bench``). The trace from seed (1151, 3) turns left onto its tie at
(1152, 8), on column 8 *k*, after a two-word step from column 8 *k* + 7. That step read the word of its
successor before its claim, so the strong pixel (1152, 7) beside it is pushed as a branch entry rather than
left to the successor. The entry's trace claimed (1153, 8) before the listed trace reached it, and the tie
was not seen:

.. code-block:: text

   BENCH FAIL [turn_word_boundary] at 36439.538 ns: frame 5 (case turn_word_boundary frame 0): the trace
   from seed (1151, 3) ends at its point 5 of 90, and another segment claimed (1153, 8) before its tie at
   point 5 was seen

The specification allows that order, so the vectors were at fault. From 3727086 the two stems whose step
onto the tie crosses a word boundary (from 664 and 1,151) end with no other edge pixel beside their last
pixel, and the ties stay on columns 663 and 1,152. The bench of 991ed49 then passes every run of the second
revision but the workload run, whose failures are listed under Failing runs. All four traces of
``turn_word_boundary`` show their tie. In ``turn_parked`` the trace went on at its point 8, (1002, 11), in
context 6 after context 8, which had traced a left turn meanwhile. At 5acf040 the same trace had woken in
context 10 after context 0. On the base, ``signoff run signoff/hsce.toml --only lock,design,bench`` at
991ed49 also passes every run but the workload run.

The sign-off's mutant check of the second revision (``signoff run signoff/hsce-eco.toml --only
lock,design,mutants``) passed with five survivors. They are the kinds listed above under Phases for surviving
mutants: the flat-peak offsets in the EPE unit, the row buffers' split at beat 223, two that push a branch
entry for a neighbour that the trace's last entry covers, and the lost reset of the second-request register.
The draw held no mutant of the turn logic. That run had the trace from seed (1151, 3) taken out of a
scratch copy of ``turn_order.hex``, because every run must pass without a mutant.

The patched bench of 5acf040 was also run once on the base RTL, outside the tree. It fails every listed trace
whose tie follows a right turn:

.. code-block:: text

   BENCH FAIL [turn_right] ... point (419, 9) context 4 contour 0: the segment from seed (420, 3) leaves the successor path at its point 6
   BENCH FAIL [turn_right] ... point (804, 9) context 6 contour 1: the segment from seed (805, 3) leaves the successor path at its point 6
   BENCH FAIL [turn_right] ... point (1187, 10) context 8 contour 2: the segment from seed (1188, 3) leaves the successor path at its point 7
   BENCH FAIL [turn_word_boundary] ... point (416, 9) context 10 contour 0: the segment from seed (417, 3) leaves the successor path at its point 6
   BENCH FAIL [turn_word_boundary] ... point (663, 9) context 0 contour 1: the segment from seed (664, 3) leaves the successor path at its point 6
   BENCH FAIL [turn_parked] ... point (1002, 12) context 6 contour 0: the segment from seed (1003, 3) leaves the successor path at its point 9

The patched bench of 991ed49 on the base RTL fails already at start-up, on ``ident`` (``+test=input``, outside
the tree):

.. code-block:: text

   BENCH FAIL [start-up reset] at 105.534 ns: ident low byte e6 is not f0 plus 1 to 6 linkers

``turn_straight`` and ``turn_left`` pass on the base RTL, because both revisions take the left diagonal
there. They catch faults of the change itself instead, as ``turn_run`` does at its second tie. Six faulty
copies of the patched RTL, also run once outside the tree, and the patch before run r41 each fail the boundary
run:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - a straight step keeps the record of the turn before it
     - ``turn_straight``, both traces
   * - any turn, left or right, sends the tie to the right
     - ``turn_left``, all three traces, and the two traces of ``turn_word_boundary`` that turn left
   * - a woken trace restores a straight record
     - ``turn_parked``
   * - a park entry saves a straight record
     - ``turn_parked``
   * - a new task leaves the context's record as the last trace left it
     - ``turn_parked``
   * - a left turn records right and a right turn records left
     - ``turn_left`` and ``turn_right``, all six traces
   * - the tie at a run's last pixel reads the record of the step onto the run (the patch before run r41)
     - ``turn_run``, all three traces

The last fault was the patch itself until run r41 found it with a probe of the claims run, where it took 199
ties in ``oldest_rows`` to the wrong side and passed, because other segments claimed the pixels passed over.
``turn_run`` was added for it, and on the patch before the fix the boundary run fails at each trace:

.. code-block:: text

   BENCH FAIL [turn_run] at 39714.665 ns: frame 6 (case turn_run frame 0) point (419, 6) context 10 contour 0: the segment from seed (423, 3) leaves the successor path at its point 7


Models
------

``make model`` runs four Murphi models, each pinned to three threads and stopped after five minutes, and
``make model-cases`` runs their failing cases. The claim message, claim pipeline and seed-guard models are
described in the claim protocol note. The context-hold model checks the waits of the re-frozen linking (plan,
Linking changes of run r18, and Stalls for the push register). The figures below are the checker's own on
the project's machine, for the models of commit d1d7c5a (run r33), without about five seconds of code
generation and compilation.

.. list-table::
   :header-rows: 1

   * - Model
     - What it holds
     - States
     - Rules fired
     - Time
     - Result
   * - ``claim_message``
     - claims, grant rounds, parking and the writer's guard as messages, two engines and the dispatcher
     - 2,064,247
     - 5,986,166
     - 53 s
     - no error, every cover reached
   * - ``claim_pipeline``
     - the bank ports, the grant and the writer cycle by cycle, two engines
     - 16,006,762
     - 35,118,626
     - 151 s
     - no error, every cover reached
   * - ``seed_guard``
     - the seed ring, the guard and the writer word by word, the release by words and the step along a row
     - 3,735,592
     - 19,666,106
     - 104 s
     - no error, every cover reached, liveness proved
   * - ``context_holds``
     - one engine's two contexts, their push register, the holds for park and branch room, the three rings
     - 538,115
     - 2,404,376
     - 15 s
     - no error, every cover reached, liveness proved

``make model`` took 5 minutes 42 seconds in all, and ``make model-cases`` took 1 minute 41 seconds, with
all 13 cases caught by their own property.

Context-hold model
~~~~~~~~~~~~~~~~~~

``context_holds.m`` works at row level with the seed-guard model's proportions (6 slots, a link lag of 2
rows, 2 climb rows, an 8-row frame). It holds one engine of two contexts, which share one push register, a
seed ring of three entries that is nearly full at two, and a branch ring and a park ring of one entry each.
The writer writes a row once its slot is free, and whether the next row files a seed entry is fixed as a row
is written. Contexts take woken traces, then branch entries, then seeds, and branch entries first once half
their ring is taken. A trace ends, pushes a branch entry or steps down.

* A trace that needs a row not yet written goes into the push register when it is free. While the register
  is taken and the park ring has room the trace stalls, because the register drains without a context. Once
  the ring is full it holds while a hold is allowed (fewer than 2 ``N_LINKERS`` - 1 holds, 1 here, and the
  seed ring not nearly full), and is truncated otherwise.
* A branch entry that finds its ring full holds while a hold is allowed. Otherwise it overflows into the park
  ring through the push register as a re-read, stalls while the register is taken and the park ring has
  room, and is truncated once the ring is full.
* A held context tries again at each step. It goes on once its row is written or the branch ring has room,
  and parks once the register frees. Its hold is kept while the seed ring is not nearly full. A hold whose
  park ring has room again while the register is still taken turns into a stall, and a hold that is not kept
  gives up once a full park ring holds the register.
* Branch entries go before woken traces once half their ring is taken, unless the park ring is crowded,
  which the model takes as full.

Every hold is one that the allowance admitted. The model checks that running and held windows, waiting
branch entries and the dispatcher's seed stay intact, that at most 2 ``N_LINKERS`` - 1 contexts hold, that
no state but the end of the frame is stuck, and that the end of the frame stays reachable.

The rule of the RTL frozen from run r18 is the case ``context_holds_register_wait``, in which a trace that
finds its register taken while the park ring has room waits as a hold. It breaks the allowance after 2,307
states. Without that invariant it deadlocks after 14 steps, as the model did before run r33. A trace and the
branch entry that it pushed run in both contexts. The first finds the branch ring full and holds, which
takes the one allowed hold. The second overflows a re-read into the push register and pushes again while
the register is still taken and the park ring has room, so it waits without the allowance. The park ring
takes the register, and from then on the second context keeps its wait as a hold for the branch ring. Both
contexts hold, the entry in the branch ring guards the writer's next slot, and no context is left to take it
(design review, L1).

Before run r33 the same model, with the former rule selectable, also gave these runs outside ``make model``:

.. list-table::
   :header-rows: 1

   * - Run
     - States
     - Time
     - Result
   * - a wait for the register kept only once a hold is allowed
     - 979,362
     - 23 s
     - no error, every cover reached, liveness proved
   * - two engines of two contexts and a limit of three, the former rule
     - 792,268
     - 5 s
     - deadlock after 20 steps, all four contexts holding for the branch ring
   * - two engines, a wait kept only once allowed, a 6-row frame and a seed ring of two
     - 99.9 million
     - 954 s
     - no error found, stopped by hand with 10.3 million states still queued

The one-context rule therefore keeps the linking live at one engine. With two or more engines that is argued,
not checked, because no run of that size ended. A two-engine copy of the model of run r33, with a limit of
three holds, found no error in 26.5 million states before its five-minute time-out. The model leaves out:

* words, which the seed-guard model follows, so the holds of a step along a row are those of a step down;
* steps up, although the guard holds the climb rows;
* the count of engines ahead with a context in the choose stage, since the model moves one context at a
  time and two holds never begin in one cycle;
* time, so the push register may stay taken for any number of steps, where the RTL's takes one or two
  cycles a push while the park ring has room;
* the park ring's order, words and row markers, the run emitter's entries, frame bits and records, and the
  crowded park ring's early wake and turn before branch entries, which are modelled as those of a full ring.

No model takes the dispatcher's read of a group's two words in one access. It claims nothing and is granted
whole or not at all, in the shape of a boundary window with its far words east, so it adds no case of
ownership or lost visited bits beyond a boundary step's read, which the pipeline model holds. The isolated-seed
test that rests on it reads edge bits, which no claim changes, and no trace can reach an isolated seed. The
open bits of a seed that needs a trace may be stale, because its own claim decides. This is argued, not
checked.

Bench case
~~~~~~~~~~

The deadlock becomes the ``held_branches`` image of ``+test=claims``: two bands of 21 solid blobs, each pixel
an edge with open neighbours, fill the branch ring, and bars between them park at the writer's row so that
the engines' push registers stay taken. The frame has 15,288 edge pixels in 131,072, within the six-engine
density limit, and at most 147 crossings in a row, within the crossing bound. The RTL frozen from run r18
fails it with the output ready (``signoff run signoff/hsce.toml --only lock,design,bench``):

.. code-block:: text

   BENCH FAIL [contexts held for a full branch ring while its entries guard the writer's next rows] at 240648.206 ns: frame 17 (case held_branches frame 0): 24 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [contexts held for a full branch ring while its entries guard the writer's next rows] at 240648.206 ns: frame 17 (case held_branches frame 0): 407 linked pixels outside the climbing components were not sent, first at (587, 24)

The RTL of run r33 (94ea9fa) links the frame in full with no truncation, and the claims run passes. Under
output stalls it reports 52 truncations, which the run allows, against 3 before. A probe bound into the engines and the queues outside the tree, built by the simulator from
the same sources, found the cause (run r33). With the writer stopped by the seed ring's guard, overflowed
branch entries and their row markers took three quarters of the park ring, and the woken re-reads waited
while branch entries went first, until the ring filled and cut 6 branch entries and 11 parked traces. The
same probe counted at most 11 of the 12 contexts holding at once, before and after the change. With that fixed, 7 woken re-reads were still cut, filed behind entries of much later rows until the
writer had replaced their rows. The early wake for such late re-reads removes them (design review, L2).
The other runs give the results of run r33.

Known weaknesses
----------------

* Coverage leaves two branches unreached (run r10): both configuration copies pending at once in
  ``hsce_config_sync`` (line 113), and a lost seed-group read in ``hsce_seed_dispatch`` (line 355).
* ``frame_bit_alias`` relies on frame 1 still being linked when frame 4's first rows could be written. On the
  RTL of 7e6c0be frame 4's seeds were filed from about 940 cycles after frame 0's frame-end record, and
  frame 1 was linked for about 5,800. A faster linking of long horizontal edges could weaken the case without failing it, and
  on the mended RTL the bench sees only the records, not whether the writer waited.
* The ``entry_guard`` phase relies on the design's scheduling. The traces must be past row 40 when the hold
  starts, with their entries still waiting. A change in dispatch could weaken the phase without failing it,
  since the bench sees only that the hold starts and that the input stops.
* The ``thresholds`` case changes ``t_low`` as well, but no bar in it depends on ``t_low``.
* The bench fails any truncation of a component that climbs 20 rows or fewer, within the density limit and
  with the output ready. The interface note's bound allows a pixel to be cut when its claim comes later than
  256 (21 - *k*) cycles after its seed's release, which the bench does not measure, so the bench is stricter
  than the note. Frame 2 of ``climb_limit`` fails on this (run r47). On the RTL of run r15, ``writer_top``
  followed by another frame may show such a truncation too (see Cases of the bank-order review).
* The figure of 80 edge pixels in a 16 x 16 block that marks a dense cluster in the interface note rests on
  the scratch frames of run r47. The bench's ``flat_peak``, ``overlap`` and ``one_parity_gauges`` frames hold
  more (152, 90 and 139) and link in full, and no case holds a dense cluster that truncates.
* ``short_frame_arms`` relies on the dispatch order. Its arms lie near the swath's east end, so that their
  seeds go last and their climbs come after the next frame has started. Thirteen drafts with other discs,
  seeds and arm positions, at 5.0% to 7.6% edge pixels, were played once in a scratch copy of the bench on
  the frozen RTL. Ten linked in full, and the three that were cut had their arms east of column 1,850. The
  case is one of those three, and only its frame 0 is cut. A change in dispatch could weaken the case
  without failing it.
* The blank frames' check takes the longer copy time whenever the other copy's request came shortly before,
  whether or not its handshake was still under way, so a copy that is late by up to 8 ``ring_clk`` and 9
  ``clk`` cycles there is not caught. After five closed frames, it takes the rows of the frame open at the
  input as those that the writer must take before the input goes on.
* A frame that opens in the few cycles in which a waiting request is being answered is taken as not joining
  it. A design that lets it join would fail the copy order check there.
* ``frame_end_climbs`` shows the fault only while the arms' traces still wait or climb as the next frame's
  first rows are written, which depends on how long the dispatcher takes over the last rows' seeds. A faster
  dispatch could weaken the case without failing it.
* The frame of 4,096 rows is closed by ``tuser[1]``. A frame of 4,095 rows and the forced close after row
  4,095 are not played, since each would take another million cycles.
* ``turn_parked`` relies on the writer and the dispatcher for its second half. The trace must reach row 10
  before row 12 is written, and that its context is reused by a left-turning trace and that it wakes in
  another context follows from the dispatch order. A change in either could weaken the case without failing
  it, and only the points' context fields show whether it still holds.
* The bound of five closed frames waiting for their frame-end records is checked at every closing beat of
  every run, but not proved. ``short_frames_pile`` is the only case written to reach it with frames of one to
  three rows, and it plays them only after a reset.
* The second part of ``short_frames_pile`` releases the output as soon as all nine frames have closed on a
  block without the bound. On the RTL of e9bc10e its records then all come, with wrong input-error counts, so
  that part fails by the pile check and the counts, not by a hang. A longer hold was not played.
* A stop that comes before five frames wait is failed only in the input run's scenarios of frames without an
  edge pixel since a reset. Elsewhere a block that held the input too early would pass the pile check and
  lose only throughput.
* After a core reset, and until the next snapshot lands, the bench checks a read of ``input_errors`` against
  a range that reaches the count at the reset, not against one value.
* A probe with a seed ring of 640 entries, outside the tree, stopped with no transfer at row 33. The
  seed-guard model (claim protocol note, Findings) finds no deadlock of the writer's guard against waiting
  seeds, but a stall of the first frame's writer once the oldest waiting seed lies 28 rows behind it, which
  fits the probe. The bench has no run of that stall, and no proof bounds the rows that the seeds of the
  design's 160-entry ring span.
* The ``turn_parked`` check relies on the design's scheduling. The woken trace must land in another context,
  and the context it left must trace a left turn before the wake. A change in dispatch fails the case
  rather than weakening it without notice.
* The passed-over check sees a wrong tie only when the same segment later claims the pixel that it passed
  over, so the turn record rests on the listed traces of the directed cases.
* A run's last pixel is listed only after a right turn onto a run west (``turn_run``). Runs east, and runs
  entered by a left turn, rest on the same rule without a case of their own.
* In ``turn_word_boundary`` the traces from seeds (417, 3) and (918, 3) reach their tie without a word
  crossing, but the tie's successor lies in the next word. By the rules of the interface note, the pixel
  beside the tie is then pushed as a branch entry whose trace could claim the successor first, which the
  bench would fail. No run has shown it.
* The X-shaped clusters of ``limit_clusters`` rest on a margin of four in magnitude (422 against 418) between
  a cluster's pixels and every other local maximum. They are exact under the interface's arithmetic, which
  the model and the bench's detector check, but a change of the gradient or suppression rules would break
  them up rather than fail a check.
* The claims run, ``held_branches`` included, reaches at most eleven holding contexts at once, so no run
  shows the former rule's deadlock in the RTL, and the liveness of the holds with two or more engines is
  argued rather than checked (Models).
* No model holds the park ring's order, so the late re-reads and their early wake are checked by the
  ``held_branches`` image alone, and the image's figures move by tens of truncations with any change of
  the task order (run r33).
* Under output stalls ``held_branches`` truncates 52 traces since run r33, against 3 before. The run allows
  truncations there and checks only that the frame ends.
* ``held_branches`` links in full on the base only from the state that the claims run's earlier images leave.
  Its park ring comes within 13 words of full there. Played first after a reset the base truncates 21 traces,
  and after single other images up to 60, and the patched RTL truncates 9 in the claims run (run r41). The
  image therefore shows the park ring's margin more than the effect of a change.
* The claim protocol scenarios and ``frame_turn_walk`` provoke their cycle sequences many times over, but the
  bench cannot see whether the exact sequence of the models occurred, for example a top refused twice by
  the writer's word and then once for a write-back. Only the end-to-end outcome is checked.
* ``crossing_bound`` holds 268 crossings in every edge row, exactly the bound, and the bound itself is argued
  rather than proved. A grating with fewer lines passing would not show that the bound is high enough.
* The workload run keeps its stricter rule in frames 5 to 7, which lie beyond the crossing bound. Its
  failures there are not failures of the interface note's promise.
* The twelve runs take about 48 s one after the other on the project's machine with the review's cases,
  against about 36 s before them and the 40 s that sign-off asks for, because gate simulation and the
  mutant check repeat every run. The density, frames and claims runs grew most. With the cases of Frame
  ends, climbs and the idle input, the runs of the sign-off's bench, three at a time, took 41.4 s together
  against 31.4 s before on the RTL of this tree. The frame of 4,096 rows takes the grating run from 3.8 s to
  14.9 s, and the other cases add about 0.6 s. The cases of Short frames, shared copies and frame-end climbs
  add 53 us of simulated time to the boundary run and about 22 us to the input run. One after the other, the
  boundary run went from 0.85 s to 1.50 s and the input run from 0.62 s to 0.77 s, each the mean of three
  runs, so the bench grows by about 0.8 s. ``frame_bit_alias`` adds 31 us of simulated time to the input
  run, which went from 0.79 s to 1.25 s, each the mean of three runs. ``frame_height_alias`` adds 23 us
  more, and the input run went from 1.18 s to 1.65 s, each the mean of six runs on a loaded machine. The
  sign-off's twelve runs, two at a time, took 22.1 s together on the base and 25.9 s on the second revision.
  ``short_frames_pile`` adds 14 us of simulated time and 6.5% of the simulator's instructions to the input
  run (Frames that pile up behind their records).
