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
     - 12
     - each frame
     - 47:32 climbing components, 31:16 fewest contours (components of the linked set), 15:0 most contours
       (seeds)
   * - ``order.hex``
     - 15
     - each point of a listed segment
     - 59:52 segment, then the fields of ``points.hex``; only in ``left_diagonal``

The hold bit marks the first beat after a frame's closing beat in ``malformed``. The testbench holds that
beat until the frame-end records of all earlier frames have been received. Each frame-end record then
reports exactly the input errors from the beat after the previous frame's closing beat up to its own closing
beat, and errors after the last frame show only in ``input_errors``. Without the hold, where a gap error
lands depends on how far linking lags the input.

A case's configuration is written over the ring before its frame opens. Where it changes between frames
(``back_to_back``), the next frame's values are written after the current frame's copy has been taken and
before the next frame opens.

A component of the linked set is climbing when it reaches more than 20 rows above its topmost strong pixel.
The interface note allows such a component to be truncated by a climb into a replaced row, even with every
context free and the output ready, so the model marks its pixels. The testbench accepts a frame's truncations
when there are no more of them than climbing components. Every pixel sent must still be linked, every
pixel of the other components must be sent, and gauges whose tiles hold no unsent pixel must give the
model's results exactly. A frame without a climbing component must report no truncation, and then the
expected results hold as they stand. Contour numbers, the split into segments and the order of point records are free, so the testbench checks them by
the rules of the interface note. In ``order.hex`` each segment starts at a seed, and the testbench compares
the segment that starts at that seed point by point. Both listed segments meet a left-diagonal choice: a
strong stem traced south reaches a weak edge at a gap and turns south-east, and that edge, traced east, meets
a tee with a gap at its own row and turns north-east.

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
     - 5
     - 51,200
     - 57,131
     - 51,644
     - 1 in 7.9
     - 50,654
     - gratings, rings, lines at several angles, arcs, discs and fading lines, 128 columns each, with noise;
       frame 2's list overruns 256 gauges and holds a null beat and a falling tile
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
     - 2
     - 22,528
     - 23,378
     - 312
     - 1 in 578
     - 312
     - a weak vertical edge whose topmost strong pixel is on row 27, climbing 20 rows in frame 0 and 21 rows
       (climbing) in frame 1, beside a strong bar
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

In ``workload``, frames 0 to 3 each hold one climbing component, a steep line of the fading tile whose topmost
strong pixel lies 28 to 31 rows below its top. No other case but ``climb_limit`` holds one.

All cases together come to 215,296 pixel beats and about 257,000 cycles. The forced close after 4,096 rows
is not covered, because one such frame alone takes more than a million beats.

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
  completion of the last three rows. The run's watchdog is 500,000 cycles for its 264,000 beats.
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


Known weaknesses
----------------

* Coverage leaves two branches unreached (run r10): both configuration copies pending at once in
  ``hsce_config_sync`` (line 113), and a lost seed-group read in ``hsce_seed_dispatch`` (line 355).
* The ``entry_guard`` phase relies on the design's scheduling. The traces must be past row 40 when the hold
  starts, with their entries still waiting. A change in dispatch could weaken the phase without failing it,
  since the bench sees only that the hold starts and that the input stops.
* The ``thresholds`` case changes ``t_low`` as well, but no bar in it depends on ``t_low``.
* The bench fails any truncation of a component that climbs 20 rows or fewer, within the density limit and
  with the output ready. The design does not bound how long a woken trace waits for a context, so the bench
  is stricter here than the interface note's guarantee. No run has shown such a truncation.
* The bound of five closed frames waiting for their frame-end record comes from the output stage's design
  and the ``frames`` run. It has not been proved.
* A probe with a seed ring of 640 entries, outside the tree, stopped with no transfer at row 33. The
  seed-guard model (claim protocol note, Findings) finds no deadlock of the writer's guard against waiting
  seeds, but a stall of the first frame's writer once the oldest waiting seed lies 28 rows behind it, which
  fits the probe. The bench has no run of that stall, and no proof bounds the rows that the seeds of the
  design's 160-entry ring span.
