Merger and EPE intake of two points a cycle
===========================================

Commit 7160d78 builds the merger and the EPE intake of the next revision (plan, Edge-map bank order, Merger
and EPE intake at two points a cycle; review S8, S12 and S15) on the frozen linking side. The merger takes a
second point a cycle, from the next engine in the rotating order after the first, and copies both to the EPE
unit, which takes them only while it has room for two. The EPE unit has two lookup and projection lanes, two
gauge buffers that each hold both lists and take loader words from a queue of four in cycles that no lookup or
fill uses, a tile-row table with a port a lane, a pairing stage of one point a context and a statistics
pipeline for each macro behind an issue stage of two updates a macro. The linking side, the engines' point
ports and the macros are unchanged.

Bench
-----

``signoff run signoff/hsce.toml --only lock,design,bench --out build/signoff/b -j 3`` at 7160d78: lock 2 of 2,
design 14 of 14, bench 15 of 16. Eleven of the twelve runs pass. The workload fails as in r11, on truncations
at the density limit, which come from the linking side's park ring:

.. code-block:: text

   BENCH FAIL [workload] at 146593.976 ns: frame 5 (case workload frame 5): 262 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 146593.976 ns: frame 5 (case workload frame 5): 2831 linked pixels outside the climbing components were not sent, first at (1476, 4)
   BENCH FAIL [workload] at 226745.960 ns: frame 6 (case workload frame 6): 315 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 226745.960 ns: frame 6 (case workload frame 6): 5535 linked pixels outside the climbing components were not sent, first at (1642, 4)
   BENCH FAIL [workload] at 359126.357 ns: frame 7 (case workload frame 7): 589 truncations reported, 0 components climb more than 20 rows
   BENCH FAIL [workload] at 359126.357 ns: frame 7 (case workload frame 7): 10949 linked pixels outside the climbing components were not sent, first at (1869, 6)
   FIGURE pixels_per_kcycle 2682
   BENCH FAIL 6 failures in +test=workload

The log has the same lines as the run on the frozen RTL, with other counts. Every point sent is a linked
pixel, the gauges of the tiles that no cut reaches equal the model's, and the frame-end fields pass. Frames 0
to 3 still report one allowed truncation each. We counted with a probe bound into the bench outside the tree,
in the same simulator build and plusargs, over the cycles in which the bench measures.

.. list-table::
   :header-rows: 1

   * - Workload run
     - frozen RTL (r11)
     - 7160d78
   * - ``pixels_per_kcycle``
     - 2,663
     - 2,682
   * - measured cycles
     - 407,884
     - 404,985
   * - truncations in frames 5, 6 and 7
     - 269, 310, 543
     - 262, 315, 589
   * - points taken by the merger a cycle
     - 0.44
     - 0.447
   * - merger cycles with two points
     - none
     - 18,805 of 162,117
   * - records sent
     - 181,286
     - 162,537
   * - EPE updates of two points, of one point
     - none
     - 28,690, 24,276
   * - cycles with the EPE lanes held
     - none
     - 1,064

The merger is not the limit on this content, since the grant and the park ring hold the engines to 0.45
points a cycle (r11). The rate of 1.5 points a cycle at the limit is therefore not measured on the full block.

Scratch runs
------------

The bench has no frame whose traced gauges all have one parity, and none that loads a long list while points
take the buffers. We ran these cases outside the tree. They are not committed.

* ``one_parity``, three frames of 64, 128 and 64 rows, played with ``+test=debug``. The frames are blank at
  500 but for the columns 128 *k* + 4 to 128 *k* + 59 (*k* = 0 to 15), which lie inside the even 64-column
  tiles. Each such band holds line families of the dense workload frames (vertical lines at a pitch of 8,
  rings of 9, diagonals of 12, steep lines of 8, arcs of 10, antidiagonals of 10, vertical lines of 10 and
  shallow lines of 12, in turn) at 1,500 to 3,000 above the background, with noise of 6. Thresholds are 200
  and 600 and the tolerance 512. Every tile of a frame has one gauge, on a linked pixel where the tile has
  one, so gauge *k* lies on tile *k* and every traced gauge is even. The frames hold 3.3 edge pixels in 32,
  6.6 in 32 within the traced tiles. A frame at the six-engine limit with one parity would need 12 in 32
  within the traced tiles, since every second tile must stay empty, which no line family reaches.
* ``gauge_load``, frames of 16, 128 and 64 rows of the same kind, whose third list holds 256 gauges over 64
  tile rows and loads while the second frame is measured.
* A unit bench of ``hsce_epe`` that offers two points in four cycles of five, from twelve contexts, against a
  sequential fold of every point in the bench. It loads a list of 256 gauges over 64 tile rows at a gauge a
  cycle while the first frame is measured, and sends points of one cycle that miss on one and on two tile
  rows, and on two tile rows of one slot.

.. list-table::
   :header-rows: 1

   * - Scratch run
     - Result
     - Counts
   * - ``one_parity``
     - BENCH PASS, 128 gauge results equal the model's
     - 55,567 points, 12,436 merger cycles with two, 3,531 cycles with both lanes on one gauge, 25,613
       updates of two points, 29,022 issued, all to the even macro
   * - ``gauge_load``
     - BENCH PASS, 322 gauge results equal the model's
     - 9,840 merger cycles with two points, 15,047 updates of two points
   * - unit bench
     - UNIT PASS, 354 gauges equal the sequential fold
     - 1.50 points a cycle in the first frame while the list loads (1.61 when every cycle offers two),
       ``s_gauge_tready`` low for a full word queue in 234 cycles, 2,703 double misses on two tile rows, one
       on one tile row, 1,073 cycles with lane 0 alone

Three faults put into a scratch copy of the RTL each failed the unit bench: a combined update that counts its
second update as one point, a pair whose higher deviation is always the new one, and a held lane that reads
the buffer again instead of its kept entry. The four-state reset run (``make check-reset-x``) passes on the RTL
and on the synthesized netlist, with 896 samples and none unknown.

Synthesis
---------

``make synth`` at 7160d78 and on the frozen RTL, one after the other with eight threads. Both figures come from
this machine. Run r10 recorded 93,368 cells for the frozen RTL.

.. list-table::
   :header-rows: 1

   * - Figure
     - frozen RTL
     - 7160d78
   * - cells, registers
     - 93,414, 18,271
     - 101,062, 19,817
   * - area, macros included (um2)
     - 48,996.1
     - 50,084.6
   * - EPE unit, merger (um2)
     - 825.1, 767.8
     - 1,804.6, 832.9
   * - synthesis estimate of timing after layout
     - met by 3 ps
     - met by 1 ps
   * - worst slack, ideal clocks and wires by fan-out
     - -248.6 ps
     - -227.5 ps

The change adds 1,089 um2, of which the EPE unit takes 980, the merger 65 and the gauge buffers' wrappers 36.
The plan estimated 3,250 cells and about 490 um2 for this part and budgets the whole revision at 855 um2. The
EPE unit gains 1,507 flip-flops (1,436 to 2,943), each about 0.45 um2 with its enable select: about 560 in the
second statistics pipeline, the issue stage and the wider update fields, about 310 in the second lane and the
context and kept-entry fields of both lanes, 264 in the pairing slots, 256 in the loader's words and 80 more in
the point entries. The floorplan check's figure would rise from 58.0% to
about 59.3%, outside its band of 58% within one point, before the linking side's part is added. The latest
paths of the estimate stay in the linkers. Timed on the netlist without repair, the EPE unit's latest path
runs from the pairing slots to the issue stage at -115.0 ps, where the frozen EPE's runs from the point queue
to the lookup stage at -113.7 ps.

Not run
-------

No layout was built, so the floorplan check, ``gatesim``, equivalence, timing after placement and the power
and drop checks did not run. ``coverage`` and ``mutants`` need every bench run passing and were not run. The
bench runs of the plan that would cover S12 and S15 (``one_parity_gauges``, ``gauge_load_at_limit``) are not
written, and the rate at the six-engine limit waits for the linking side. The probe, the scratch cases and the
unit bench are not in the tree.

The RTL change of this run is kept as ``runs/r17_two_point_intake.patch`` (written by ``git diff`` of the RTL
between the frozen tree and the trial, for ``patch -p1``). It is not in the frozen tree, and it was tried on
the frozen linking side, not together with the bank order of run r15.
