Hold repair on the adopted base, by endpoint and cause
======================================================

Run r36 left the hold repair of the re-frozen base uncounted by endpoint. We counted it on that layout (built
by ``make views`` at 227ed5b), with ``make hold-count`` at e5cd84d, two threads, on the routed database, its
extracted parasitics and the constraints that the flow wrote beside it. No layout was run and no flow script was
changed.

The repair names every buffer that it inserts ``hold`` and a number, and later steps keep the names, so
``checks/hold_count.tcl`` finds the cells by that name. It follows each one forward through buffers and gates
to the register, SRAM and port pins that it delays, and takes each such endpoint's worst hold path at the fast
corner. From that path it reads the skew (capture clock less launch clock, pessimism removed), the hold time of
the endpoint's view, the data delay from the launch clock without the hold cells' own delay, and the slack. A
cell is counted under the endpoints whose worst path it lies on, and an endpoint counts when at least one hold
cell lies on its worst path. Taking the cells' delay off the slack estimates where an endpoint stood before
repair. It ignores the wire and load changes that the cells made, so it is rough.

.. code-block:: text

   Hold cells in 6_final.odb: 14234, inserted by the stage logs: 14236
   Constraints 6_final.sdc, parasitics 6_final.spef
   Worst hold, slow 17.3 ps, fast 9.8 ps; repair margin 15 ps
   Served scan inputs fed straight from a flop, of 7300                       7122
   fakeram_256x64       34 clock pins, late by -3.8 to +6.7 ps, median -0.5 ps
   fakeregfile_128x64    4 clock pins, late by +3.0 to +4.7 ps, median +3.8 ps
   fakeram_256x128       8 clock pins, late by -0.6 to +6.4 ps, median +1.1 ps
   fakeram7_256x32       2 clock pins, late by +3.6 to +8.6 ps, median +6.1 ps

The worst hold slacks are those of the flow's final report. The logs count two cells more than the database
holds, because the floorplan's setup repair inserted two (``hold580``, ``hold581``) that were gone after
placement.

Counts
------

The 14,234 cells are 10.3% of the routed block's 138,794 cells and 1,170 um2, 6.0% of its standard-cell area
(9,677 ``BUFx2_ASAP7_75t_L``, 4,552 ``BUFx4_ASAP7_75t_L``, 5 ``BUFx3_ASAP7_75t_SL``). They account for 44% of
the 32,532 cells that the layout added to the synthesized netlist's 106,262.

Medians are over the endpoints of each row, at the fast corner, in ps. The last two columns count endpoints by
their estimated slack before repair.

.. list-table::
   :header-rows: 1

   * - Endpoints
     - Hold cells
     - Endpoints
     - Cells on the worst path, median (max)
     - Skew
     - Hold time
     - Data delay without the cells
     - Below 0 before
     - Only below the 15 ps margin
   * - scan inputs (SI), from the previous flop of the chain
     - 9,705
     - 7,284
     - 1 (6)
     - 7.9
     - 6.7
     - 31.0
     - 1,096
     - 5,573
   * - scan inputs (SI), from ``scan_in``
     - (above)
     - 16
     - 5 (7)
     - 27.1
     - 6.6
     - 13.3
     - 15
     - 1
   * - flip-flop data inputs (D), from flip-flops
     - 1,729
     - 1,508
     - 1 (5)
     - 7.7
     - 6.5
     - 32.2
     - 34
     - 1,109
   * - flip-flop data inputs (D), from input ports
     - (above)
     - 139
     - 5 (8)
     - 23.8
     - 5.9
     - 14.1
     - 130
     - 6
   * - SRAM inputs, ``fakeram_256x64`` (edge map, gauge buffers)
     - 773
     - 928
     - 1 (4)
     - 8.1
     - 50.0
     - 91.1
     - 205
     - 193
   * - SRAM inputs, ``fakeram_256x128`` (line buffers)
     - 367
     - 453
     - 2 (5)
     - 18.9
     - 50.0
     - 82.3
     - 159
     - 120
   * - SRAM inputs, ``fakeregfile_128x64`` (gauge statistics)
     - 364
     - 144
     - 3 (4)
     - 12.5
     - 50.0
     - 61.2
     - 123
     - 19
   * - SRAM inputs, ``fakeram7_256x32`` (queues)
     - 97
     - 46
     - 2 (3)
     - 6.6
     - 50.0
     - 60.7
     - 36
     - 9
   * - output ports
     - 275
     - 140
     - 2 (2)
     - 19.3
     - 0
     - 52.3
     - 0
     - 2
   * - cells on the worst paths of both D and SI inputs
     - 564
     -
     -
     -
     -
     -
     -
     -
   * - cells on the worst paths of SRAM and register inputs
     - 154
     -
     -
     -
     -
     -
     -
     -
   * - cells on no endpoint's worst path (SRAM inputs 119, D inputs 79, both 8)
     - 206
     -
     -
     -
     -
     -
     -
     -

Every endpoint must see its data after the capture clock plus the hold time, 8 ps of uncertainty and the
repair's 15 ps margin. The flow inserted 60 cells at placement, 10,069 at the clock tree stage and 4,105 at
global routing. All 275 cells at the output ports came at global routing, and so did 2,603 of the scan inputs'
cells.

Causes
------

**Scan inputs** take two thirds of the cells. 7,122 of the 7,300 scan inputs with a cell on their worst path
are fed straight from the previous flop of their chain, a clock-to-output delay and a short wire of about
31 ps. Where the chain's link stays within one clock gate, the skew is small and the cells pay for the margin
alone. Where the link crosses to a flop under another unit's clock gate, the skew is about 18 ps and a third of
those links were below zero:

.. list-table::
   :header-rows: 1

   * - Previous flop of the chain
     - Scan inputs
     - Hold cells on their worst paths
     - Skew (median)
     - Below 0 before
     - Only below the margin
   * - on the same clock leaf
     - 1,699
     - 1,704
     - 0.4
     - 0
     - 1,512
   * - on another leaf of the same clock gate
     - 2,397
     - 2,445
     - 5.2
     - 22
     - 2,266
   * - under another clock gate
     - 3,026
     - 5,863
     - 17.7
     - 1,073
     - 1,736

The chains are stitched by location after the first global placement, in stripes across the units, so 3,026
of these links join flops of different clock gates. Their clock paths part at the gates or above them, so the
5% early and late derates act on a longer unshared part, and the gated branches also differ in latency. That
is where the real misses are.

**Flip-flop data inputs** behind flip-flops needed their cells for the margin (34 of 1,508 were below zero).
Behind input ports the cause is the port budget itself. The minimum input delay is 0 ps from the mean clock
arrival, and the port register's late capture clock stands about 24 ps after that reference. Each of these
paths then needs about 53 ps of delay where the wire gives 14 ps, and gets five cells. The 16 scan inputs fed from ``scan_in`` are the same case.

**SRAM inputs** need their cells for the 50 ps hold time of the macros' typical-only views. With the
uncertainty and the margin an SRAM pin asks for about 73 ps of data delay plus the skew, while a register that
drives it directly gives about 60 ps. The statistics macros and the queues, whose pins hang on registers, need
two to three cells a pin. The edge-map banks and the line buffers have more logic in front of their pins and
need about one a pin. The macros' clocks are not late. Midway between early and late arrival, every macro clock
pin lies within -3.8 and +8.6 ps of the mean of its launching registers on the extracted layout, as the clock
tree stage's check found on placement parasitics (-3.5 to +8.1 ps).

The line buffers show the largest path skew (17.7 to 25.1 ps for pins whose clock lies -0.6 to +6.4 ps from
their launching registers). Their clock comes through the line buffers' gate, while the registers that launch
into them hang on the lanes' and the input stage's gates, so only 9.1 ps of pessimism is removed on their
paths. On the macros that we sampled with their launching registers under one gate, 15.3 ps (bank 9) and
20.6 ps (gauge buffer 0, statistics macro 1) are removed.

**Output ports** took 275 cells at global routing, two a port on the record stream. On the extracted layout
their worst slack is +33.8 ps, and without the cells' delay it would still be about +26 ps, above the margin.
We did not find what the global route's estimate saw there.

The plan expected about five buffers on each SRAM input. The block has 3,992 connected SRAM inputs, of which
1,571 have a hold cell on their worst path, with two on the median and at most five. The cells that serve only
SRAM inputs number 1,601, about one a served pin and 0.4 per connected input.

Comparison with the first freeze
--------------------------------

Runs r12 and r13 counted a cell under every endpoint it reaches, so the count is repeated here that way (the
script's second listing).

.. list-table::
   :header-rows: 1

   * - Figure
     - r12 (r10 layout)
     - r13
     - r36 base (this count)
   * - hold cells in the routed block
     - 18,173
     - 14,835
     - 14,234
   * - reaching an SRAM input
     - 4,525
     - 2,324
     - 1,894
   * - reaching scan inputs only
     - 9,872
     - 9,324
     - 9,601
   * - reaching data inputs only
     - 2,567
     - 2,371
     - 1,805
   * - reaching both data and scan inputs
     - 982
     - 816
     - 659
   * - reaching output ports
     - 227
     - 0
     - 275
   * - inserted at placement, clock tree, global route
     - 36, 11,339, 6,904
     - 36, 10,343, 4,456
     - 60, 10,069, 4,105
   * - macro clock pins against launching registers, routed
     - +0.2 to +70.2 ps
     - -2.0 to +15.3 ps
     - -3.8 to +8.6 ps

The macro clock fix of r13 holds on this layout, and the SRAM share kept falling. What remains at the SRAM pins
is their hold time and the margin. The scan path is unchanged since r12 at about two thirds of all cells.

Run r36 quoted run r27's count of 64 cells at SRAM inputs. That count followed each chain of hold cells to the
pins it ends on and put chains that end on a gate among the flip-flops. On this layout 439 chains end right on
an SRAM pin, and most other cells that serve SRAM pins end on an inverter or gate in front of them, so that
figure should not be carried to this layout. We did not recount r27's layout.

What could reduce the count
---------------------------

None of these was tried.

* Stitch each chain stripe by clock gate first and by location within a gate. That removes most of the 3,026
  links across gates, which hold the real scan misses and 5,863 cells.
* Keep the 15 ps margin for SRAM pins, where it covers the estimate of their wires, and use a smaller one for
  flip-flop inputs. About 6,700 scan and data inputs sat between 0 and 15 ps before repair.
* Hang the line buffers' clock gate on the branch of the tree that feeds the lanes' and the input stage's
  gates, so that more of the launch and capture paths is shared. About 6 to 11 ps of pessimism is at stake
  on about 450 pins, and the saving in cells was not estimated. The macro clocks are not late, so the tree
  needs no other fix.

Check on bad inputs
-------------------

``make hold-count-cases`` runs the count on the synthesized database, which has no hold cells, on a text file in
place of a database and on a missing file. Each fails with its reason:

.. code-block:: text

   FAIL hold_count: .../1_synth.odb holds no cells named by ^hold[0-9]+$
   FAIL hold_count: .../tests/cases/hold_count/not_a_database.odb cannot be read: ORD-0054
   FAIL hold_count: .../tests/cases/hold_count/missing.odb cannot be read
   caught: holds no cells named
   caught: cannot be read: ORD-0054
   caught: missing.odb cannot be read

Not checked
-----------

* The slack before repair is an estimate from the routed layout, with the cells' delay taken off. The repair
  itself judged placement and global-route estimates, at both corners, in the flow's mode with both test inputs
  free. No run rebuilt the layout without the repair.
* Only the fast corner was analysed per endpoint. Hold at the slow corner is +17.3 ps against +9.8 ps, but an
  endpoint that the slow corner alone needed would be misread here.
* The cause of the output ports' cells at global routing was not found.
* The first repair round of the clock tree stage stopped at exactly 10,000 cells, which is also the repair's
  default limit of hold passes. The two rounds after it found 10 and 6 endpoints left, so little was lost, but
  whether the limit ended the round was not checked.
* The SRAM figures rest on the macros' typical-only views, whose 50 ps hold time sets that class, so they are
  estimates.
* The count is not part of ``make test``.
