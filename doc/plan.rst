Plan of the hot-spot contour extractor
======================================

The extractor is one hardened level, ``hsce``, in ASAP7 at 909 ps. This note is its specification of
structure: units, clocking, floorplan and the budgets behind them. What is seen at the ports is in the
interface note.

Units
-----

The units sit west to east in the order of the data flow. All run on ``clk`` except the ring node.

.. list-table::
   :header-rows: 1

   * - Instance
     - Module
     - Work
   * - ``u_rst_core``, ``u_rst_ring``
     - ``hsce_reset_sync``
     - reset synchronisers, one stage with ``scan_mode`` high
   * - ``u_input``
     - ``hsce_input``
     - ``s_pix_`` port, beat and row count, side-band checks, frame open and close, the stop while five
       closed frames wait for their records
   * - ``u_linebuf``
     - ``hsce_line_buffers``
     - five image-row and three gradient-row macros (``image_g``, ``grad_g``) and their rotation
   * - ``u_lanes``
     - ``hsce_lane_array``
     - eight ``hsce_pixel_lane``: gradient, direction, suppression, thresholds, fit (``hsce_fit_divide``)
   * - ``u_writer``
     - ``hsce_edge_writer``
     - edge rows into the banks, seed entries, frame-end completion
   * - ``u_linking``
     - ``hsce_linking``
     - ``u_edge_map`` (32 ``hsce_bank_port``, ``bank_g``), ``u_grant``, ``u_link_g`` (``N_LINKERS``
       ``hsce_linker``, each with ``hsce_choose``), ``u_dispatch``, ``u_queues``
   * - ``u_epe``
     - ``hsce_epe``
     - gauge input, gauge buffers (``gauge_buf_g``), matching, statistics (``stats_g``), results
   * - ``u_out``
     - ``hsce_output``
     - record merger, skid buffer and ``m_rec_`` port
   * - ``u_ring``
     - ``hsce_ring_node``
     - ring node and registers on ``ring_clk``
   * - ``u_config``
     - ``hsce_config_sync``
     - configuration copies and status snapshot across the clocks

Wrappers: ``hsce_sram_256x128``, ``hsce_sram_256x64``, ``hsce_sram_256x32``, ``hsce_regfile_128x64``,
``hsce_clock_gate`` (``ICGx1_ASAP7_75t_R``), ``hsce_sync2`` and ``hsce_async_flop``.

Signals between units
---------------------

Core reset ``core_reset`` is active high and synchronous, from ``u_rst_core``. Every valid and ready pair
below follows the AXI4-Stream rule: a transfer happens at a rising edge where both are high, and a valid,
once high, holds its data until taken.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Use
   * - input, lanes
     - ``pix_valid``, ``pix_data[127:0]``, ``pix_beat[7:0]``, ``pix_row[11:0]``, ``pix_frame_bit``,
       ``pix_first``, ``pix_last``; ``front_ready`` back
     - accepted beats of an open frame, row and beat numbers, frame bit, first and last beat of the frame
   * - input, config
     - ``cfg_request``, ``cfg_request_bit``; ``cfg_ready[1:0]`` back
     - a copy is asked for when a frame opens; ``cfg_ready`` per frame bit
   * - config, lanes, EPE
     - ``cfg_t_low[1:0][13:0]``, ``cfg_t_high[1:0][13:0]``, ``cfg_tolerance[1:0][11:0]``
     - the two copies, indexed by frame bit
   * - input, output
     - ``input_error``
     - one pulse an input error
   * - lanes, writer
     - ``edge_valid``, ``edge_word[63:0]``, ``edge_strong[7:0]``, ``edge_row[11:0]``, ``edge_beat[7:0]``,
       ``edge_frame_bit``, ``edge_frame_last``
     - one edge-map word a cycle, in row order; the last beat of the frame's last computed row carries
       ``edge_frame_last``
   * - writer, linking
     - ``wr_valid``, ``wr_bank[4:0]``, ``wr_address[7:0]``, ``wr_row_start``, ``wr_data[63:0]``
     - one word a cycle, in its own bank (Edge-map bank order); word 0 of a row turns that slot's tag
   * - writer, linking
     - ``written_rows[12:0]``, ``written_words[7:0]``, ``written_frame_bit``, ``written_frame_done``
     - rows of the writer's frame fully written, words written of the row after them, that frame's bit,
       and all its rows written
   * - linking, writer
     - ``overwrite_ok[31:0]``
     - the row in slot *s* may be overwritten (no running trace, waiting seed or waiting branch entry reads it)
   * - writer, linking
     - ``seed_valid``, ``seed_entry[31:0]``; ``seed_ready`` back
     - seed entries (frame bit, row tag, 16-pixel group, strong mask) into the seed ring
   * - linking, output
     - ``point_valid[N-1:0]``, ``point_data[N-1:0][63:0]``; ``point_ready[N-1:0]`` back
     - point records as the interface note gives them, one port an engine
   * - linking, output
     - ``link_done``, ``link_done_bit``, ``link_contours[15:0]``, ``link_truncations[15:0]``
     - a pulse when the frame's last contour has ended
   * - output, linking
     - ``frame_released``
     - a pulse when the frame-end record has been sent; the next frame's seeds may go
   * - output, EPE
     - ``epe_point_valid``, ``epe_point[63:0]``; ``epe_point_ready`` back; ``epe_frame_done``,
       ``epe_frame_bit``
     - a copy of each point as it leaves; the frame's points are all sent
   * - EPE, output
     - ``gauge_valid``, ``gauge_beat[127:0]``; ``gauge_ready`` back; ``gauge_done``,
       ``gauge_errors[15:0]``, ``gauges_accepted[8:0]``
     - gauge result beats in gauge order, then the pulse that ends them
   * - output, config
     - ``status_update``, ``status_frames``, ``status_contours``, ``status_truncations``,
       ``status_input_errors``, ``status_gauge_errors`` (16 bits each)
     - a new snapshot after each frame-end record
   * - ring, config
     - ``ring_t_low``, ``ring_t_high``, ``ring_tolerance``; ``ring_status_*`` back
     - the ring side's registers and the status snapshot it reads

Wrapper ports
-------------

Every macro registers its read data at the rising edge of the access, so read data is valid in the next
cycle, 218 ps after the clock in the typical view.

.. list-table::
   :header-rows: 1

   * - Wrapper
     - Ports
   * - ``hsce_sram_256x128``, ``hsce_sram_256x64``, ``hsce_sram_256x32``
     - ``clk``, ``enable``, ``write``, ``address[7:0]``, ``write_data``, ``read_data`` (128, 64 or 32 bits)
   * - ``hsce_regfile_128x64``
     - ``clk``, ``read_enable``, ``read_address[6:0]``, ``read_data[63:0]``, ``write_enable``,
       ``write_address[6:0]``, ``write_data[63:0]``
   * - ``hsce_clock_gate``
     - ``clk``, ``enable``, ``test_enable``, ``gated_clk``
   * - ``hsce_sync2``
     - ``clk``, ``d``, ``q``
   * - ``hsce_async_flop``
     - ``clk``, ``clear_n``, ``d``, ``q``
   * - ``hsce_reset_sync``
     - ``clk``, ``reset_n_in``, ``scan_mode``, ``reset_n_out``

A write through a single-port wrapper writes the whole word. The seed entry is frame bit (31), row tag
(edge row modulo 256, 30:23), group (columns 16 *g* to 16 *g* + 15, 22:16) and strong mask (15:0).

Clocking
--------

``clk`` (909 ps) drives every register but the ring node's. One tree from the south edge reaches all
flip-flops and all 48 macro clock pins (the two statistics macros have two each). The macro pins are sinks of
the register tree and not of a macro tree of their own, so the macros are clocked with the flip-flops that
feed them. The tree builder gives each macro clock pin a leaf buffer of its own beside the macro, because a
macro clock pin loads the tree like fifty flip-flops. At the fast corner every macro clock pin must be clocked
within 20 ps of the mean arrival at the registers that launch into its address, data and enable pins, and
the clock tree stage fails otherwise (``flow/macro_clocks.tcl``). The bound was 15 ps until run r45, whose
tree left two bank clocks 16 and 17 ps late. A later clock costs hold buffers on each
macro input, and an earlier one costs setup. Each unit has a clock gate
(``hsce_clock_gate``) enabled by its valid or busy state, and every enable is forced on while
``core_reset`` is high, so that the synchronous reset reaches an idle unit.

The queues' gate, which clocks the seed, branch and park rings, takes its enable from registers only: the
queues' own state and the push valids, which leave registers in the linkers, the dispatcher and the writer.
A push in the first cycle after the queues fall idle opens the clock for that same edge, so it is taken as
with a free clock. The engines' branch reserve and release pulses are formed late in the choose stage. They are
caught in registers on the free clock and reach the enable through the queues' busy state, which opens the
clock for the next edge, where the credits take them. No access is delayed, and the gate changes no timing
at the ports.

``ring_clk`` (10 ns) drives only the ring node and the ring side of the two handshakes. The clocks are
asynchronous. Two buses cross them, the configuration copy and the status snapshot. Each is held stable by
its sender from request to acknowledge, and only the request and acknowledge pass through two-stage
synchronisers (``hsce_sync2``). The receiver samples the bus once its synchronised request or acknowledge
has arrived, at least two cycles of its own clock after the bus settled. These are all the crossings:

.. list-table::
   :header-rows: 1

   * - Crossing
     - Source
     - Receiver
     - Structure
   * - configuration request
     - ``u_config.config_request`` (``clk``)
     - ``u_config.u_config_request_sync``
     - synchroniser
   * - configuration acknowledge
     - ``u_config.config_ack`` (``ring_clk``)
     - ``u_config.u_config_ack_sync``
     - synchroniser
   * - status request
     - ``u_config.status_request`` (``clk``)
     - ``u_config.u_status_request_sync``
     - synchroniser
   * - status acknowledge
     - ``u_config.status_ack`` (``ring_clk``)
     - ``u_config.u_status_ack_sync``
     - synchroniser
   * - ring reset into the core
     - ``u_rst_ring`` output (``ring_clk``)
     - ``u_config.u_ring_reset_sync``
     - synchroniser, clears the core side of the status handshake
   * - configuration set
     - ``u_config.held_t_low``, ``held_t_high``, ``held_tolerance`` (``ring_clk``)
     - ``u_config.cfg_t_low``, ``cfg_t_high``, ``cfg_tolerance``
     - loaded on the synchronised acknowledge
   * - status snapshot
     - ``u_config.held_frames``, ``held_contours``, ``held_truncations``, ``held_input_errors``,
       ``held_gauge_errors`` (``clk``)
     - ``u_config.ring_status_*``
     - loaded on the synchronised request
   * - core reset
     - ``rst_n`` pin
     - ``u_rst_core``
     - reset synchroniser
   * - ring reset
     - ``ring_rst_n`` pin
     - ``u_rst_ring``
     - reset synchroniser

Each reset asserts asynchronously and releases through ``hsce_reset_sync`` in its own domain. Every
register resets synchronously from that output, because ASAP7's scan flip-flops have no asynchronous
reset. The four handshake registers are the exception (see the interface note). With ``scan_mode`` high
the second stage loads 1 at the first edge after the pin rises, so the tester controls each reset with one
cycle of latency and the pin never reaches the logic around the flops' clears. In shift the reset pins are held
inactive by the tester and are not treated as crossings.

Timing
------

The design is one level, so flat timing is sign-off's own timing of ``hsce``. It is timed in two modes,
each at the slow corner (SS, 0.63 V, 100 C) and at the fast corner (FF).

.. list-table::
   :header-rows: 1

   * - Mode
     - ``clk``
     - ``ring_clk``
     - ``scan_en``, ``scan_mode``
   * - ``func``
     - 909 ps
     - 10 ns
     - 0, 0
   * - ``shift``
     - 10 ns
     - 10 ns
     - 1, 1

Uncertainty is 27 ps for setup and 8 ps for hold on both clocks. Cells and nets take a 5% derate, early and
late, and the macros 10%, since they have a typical view only. A path between the clocks is bounded to one
core period (909 ps), without a hold check. That bound is less than the two receiver cycles that pass before
the bus is sampled. ``rst_n`` is bounded to 909 ps and ``ring_rst_n`` to 5 ns, without a hold check, since
both are released through two synchroniser stages.

Power grid and drop
-------------------

Rails on M1 and M2 connect to straps on M5 to M9 that widen layer by layer. M8 and M9 carry VDD and VSS
straps of 1.6 um on a 10 um pitch, east-west and north-south. Each VDD and VSS pair is centred on a line of
a 10 um grid counted from the block's south-west corner, so that every bump stands over a crossing of its
own net's M8 and M9 straps. The SRAM supply pins on M4 join the grid through M5 straps over each macro. The
keep-out has no grid.

The die feeds the block through bumps on a 40 um grid, counted from the block's south-west corner. VDD bumps
stand at (20, 20) um and every 40 um from there, and VSS bumps half a pitch away at (40, 40) um. Each bump's
16 um pad lands on the M9 strap of its net that lies wholly under it, at its centre and at its north and
south edges. That gives 168 feed points on VDD and 141 on VSS. ``make feed-points`` writes the list from the
floorplan, and its copy in ``signoff/hsce_feed_points.toml`` is what sign-off reads. It is written again
whenever the outline or the M9 straps move.

Power is taken from the gate-level workload run (``+test=workload``) between its start and end figures, at
the typical corner, with the macros at 2.5 mW for each 256x128, 1.5 mW for each 256x64 and 1.0 mW for each
smaller macro. Static drop must stay within 2% of each rail, which is 14 mV at the typical corner's 0.7 V.
With one level, the block takes the whole 2%.

Floorplan
---------

The outline follows from the macro and cell areas at the starting utilisation of 58%.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - macros (8 of 16.72 x 84.0, 34 of 16.72 x 42.0, 2 of 8.36 x 42.0, 2 of 8.36 x 33.6 um)
     - 36,376 um2
   * - standard cells, 80,000 at about 0.14 um2 with scan
     - 11,200 um2
   * - area outside the keep-out at 58%
     - 82,028 um2
   * - core with the keep-out (a fifteenth of it) added back
     - 87,887 um2, 375 x 234 um at 1.6 to 1
   * - keep-out in the north-east corner
     - 75 x 78 um

Units lie west to east in data-flow order. The line buffers take the west 100 um as two facing pairs two
high, with the lanes in their pin channels and beside them. The edge-map array sits from about x = 105 to
290 um as two halves of 16 banks, north and south of a linker spine at least 46 um high. Each half is four
facing pairs of two-bank stacks, a mirrored stack (pins east) facing an unmirrored one (pins west) across a
pin channel of about 12 um. The north half stays west of the keep-out with its halo. The queues stand west of
the array beside the writer. The EPE unit with its gauge buffers and statistics macros lies near the south
edge under the keep-out, and the output merger against the east edge.

Pixels enter on the west edge and records leave on the east. Gauges, the ring, scan, clocks and resets are
on the south edge. Macro pins are on M4. Signals route on M1 to M7, with the crossbar's long wires on M5 to
M7 over the macros. M8 and M9 carry only the power mesh.

RTL freeze
----------

We froze the RTL first at commit ``aa0d82e`` (run r10), with one edge row a bank. It is now frozen again at
commit ``94ea9fa``, which takes in the edge-map bank order, the merger and EPE intake of two points a cycle,
the linking changes of run r18 (sections Edge-map bank order and below) and the stalls and wake rules of run
r33 (section Stalls for the push register), which close review rows L1 and L2. That RTL gives 6,506 pixels a
kilocycle on the workload at the density limit, where the first freeze gives 2,663, and links the gratings of
256 and 268 lines and the ``held_branches`` image in full. It still misses the throughput target
(``signoff/pending``). A trial freeze on run r18's RTL alone (``f4a6567``, runs r27 to r29) was laid out but not
adopted, because the late change did not route on it. The RTL at later commits is the same until a change names
its reason (a sign-off report line, a review row or a failing test) in its commit message. The figures below
come from synthesis and floorplanning of each RTL, in runs r10, r27 and r36.

.. list-table::
   :header-rows: 1

   * - Item
     - First freeze (``aa0d82e``)
     - Trial (``f4a6567``)
     - Re-freeze (``94ea9fa``)
   * - synthesized cells, without the 46 macros
     - 93,368
     - 107,774
     - 106,262
   * - registers
     - 18,271
     - 20,265
     - 20,277
   * - standard-cell area after synthesis
     - 13,359 um2
     - 15,373 um2
     - 15,257 um2
   * - macro area (Liberty areas of the 46 macros)
     - 35,637 um2
     - 35,637 um2
     - 35,637 um2
   * - cells, macros and taps over the area outside the keep-out
     - 49,735 over 85,746 um2, 58.0%
     - 51,749 over 85,746 um2, 60.4%
     - 51,633 over 85,746 um2, 60.2%
   * - core, die
     - 383.3 x 239.2 um, 387.4 x 243.6 um
     - the same
     - the same
   * - keep-out in the north-east corner
     - 77.5 x 81.2 um
     - the same
     - the same

The outline stays as first frozen and is set by its die and core, no longer derived from the utilization, so the
re-frozen cells raise the utilization from 58.0% to 60.2%. The floorplan check holds the figure within one point
of 60%. During global placement a partial blockage holds the spine's east end to 75% of its rows, so that the
late change finds free sites beside the engines' cells there (run r34 found the crowding, and run r36 the figure
at which global routing leaves no edge over capacity). The clock tree, hold buffers and timing repair bring the
re-frozen RTL to 138,794 cells after routing, without taps, decap and fill (run r36), against 122,978 cells for
the first freeze (run r10).

Budgets
-------

Link loop
   At the slow corner a macro read takes 240 ps (218 ps in the typical view plus its 10% derate). The return
   crossbar with up to 240 um of wire takes about 300 ps. With setup, 27 ps of uncertainty and the 5%
   derate, about 250 ps remain for the successor choice in the data stage. The request stage holds the
   central grant and up to 210 um of wire to the bank port's registers, and the access stage only drives
   the macro pins into their 55 ps setup. Hold into the macro pins was planned at about five buffers an input.
   On the re-frozen layout the median is two and the most is five, for the macro views' 50 ps hold time, and
   two thirds of all hold buffers pad scan inputs instead (run r42).

Linker capacity
   Six engines of two contexts give three steps a cycle at four cycles a step, and about 2.8 when one step in
   four crosses a word boundary and takes five. At the density limit with six engines the block must trace
   1.5 pixels a cycle. The banks set the rate well before the contexts do when traces crowd into few rows. A
   step holds the three banks of its window in its grant cycle, and a claim holds its centre bank one cycle
   more for the write-back. Steps whose centre rows lie within two rows of each other therefore never share
   a cycle, and one band of rows gets about one step every two cycles. In the workload run the stepping
   contexts' centres usually span three to five rows, 84% of the requests are refused and the engines are
   granted 0.66 steps a cycle. Eight pixels a cycle there need about 1.25 steps a cycle, since a linked pixel
   takes 1.25 grants on average (run r09, review S7). The next revision spreads each row over the banks so
   that such steps can share a cycle (Edge-map bank order).

Output
   An isolated seed takes no step and leaves as one 64-bit record, and two records share a beat under
   back-pressure. Each engine's port into the merger has two slots behind a registered ready, so a single
   trace can send a point every cycle. The merger and the EPE unit take one point a cycle. In the workload
   run the merger takes 0.53 points a cycle and is never the limit, and an output of unlimited rate would
   raise the figure by 1% only (run r09). At eight pixels a cycle the same run needs one point a cycle, the
   merger's whole rate, and the full limit with six engines needs 1.5 (review S8). The next revision takes
   two points a cycle (Edge-map bank order).

Queues
   The seed rule leaves one seed for each vertical contour. Along a row every pixel of a strong edge is a
   seed, so the writer files entries only for the first two 16-pixel groups of a run of seeds, and a
   horizontal edge takes two entries rather than 128. Seeds wait eight rows, so 128 entries an edge row
   would fill the 160-entry seed ring at an edge every eight rows. One context then traces the edge at about
   0.5 points a cycle, so a 2,042-pixel edge takes about 16 rows, within the 19 rows before the writer needs
   the edge's banks again. A vertical grating at the limit (256 contours)
   parks and wakes each contour once every eight rows, 0.25 accesses a cycle on the park ring, and at most
   256 parked traces, which is the park macro's depth.

Power
   The macros take 75 mW at the specification's figures and the logic an estimated 60 mW, about
   1.5 W/mm2. Run r10 measured 252 mW at the typical corner on the workload: the macros' 75 mW, another
   135 mW from their Liberty clock energy, and 42 mW of flip-flops, clock tree and logic, about 2.7 W/mm2.
   The grid was drawn for that figure, and its drop is 1.16% a rail.

Edge-map bank order
-------------------

The first freeze stores edge row *e* in bank *e* mod 32. Run r09 shows that this order holds the workload to
4,294 pixels a kilocycle. The traces work in the few rows just behind the writer, two windows whose centre
rows lie within two rows share a bank, and a claim holds its centre bank one cycle more, so the engines are
granted 0.66 requests a cycle where 1.25 are needed (review S7). The re-frozen RTL keeps the 32 macros of
256x64 and the 32 rows of the map, but spreads each row over all 32 banks by word, so that windows in the
same rows and different columns can be granted in one cycle. It also takes two points a cycle through the
merger and the EPE unit (review S8). This section is that design, with the fixes of its review (S9 to S17).
Run r18 built it with four further changes to the linking (Linking changes of run r18), and the RTL is frozen
again on that build (commit ``f4a6567``, the RTL of ``4a9f984``). In this section "today" and "the frozen RTL"
mean the RTL first frozen, ``aa0d82e``, which the Budgets section above describes where they differ.

Mapping
~~~~~~~

Edge rows take the 32 row slots in turn across frames, so row *e* of a frame whose row 0 is in slot *o* has
the row slot *s* = (*o* + *e*) mod 32. Its word *w* (columns 8 *w* to 8 *w* + 7) is stored in bank
(*w* + 9 *s*) mod 32 at address 8 *s* + (*w* >> 5).

* A bank holds the eight words *w* of each row slot that have *w* + 9 *s* equal to the bank modulo 32. They
  differ in *w* >> 5, so each of the 8,192 words has an address of its own, and the 32 macros are full.
* A step centred on word *w* of the row in slot *r* reads its upper row in bank
  *B* = (*w* + 9 (*r* - 1)) mod 32 (the base), its centre row in *B* + 9 and its lower row in *B* + 18. At a
  word boundary it also reads the far word of each row, in *B* + 1, *B* + 10 and *B* + 19 going east or
  *B* - 1, *B* + 8 and *B* + 17 going west. These six banks differ, so a boundary step is one request rather
  than two, and it takes four cycles.
* The dispatcher's word of a seed group lies in *B* + 9, with the rows above and below in *B* and *B* + 18,
  the same shape as a step's window.
* The writer writes word *b* of the row in slot *s* in bank (*b* + 9 *s*) mod 32. It moves one bank on with
  each word and ten banks on at the turn of a row.

The factor of the row decides which windows of different positions share a bank. Averaged over all
positions, any factor that keeps a window's banks apart gives the same odds: two three-bank windows meet in
5 of the 32 relative positions of their bases, 10 with one boundary window, and about 15 with two. The
factor does decide which near neighbours meet, and traces crowd. A row's seeds go out in column order, and
parallel contours are traced side by side. The table gives, for centre rows 0 to 4 rows apart, the smallest
word distance at which two windows that share no word still share a bank, and the longest run of cycles in
which the walking writer refuses one request.

.. list-table::
   :header-rows: 1

   * - Bank
     - Three-bank windows
     - One boundary window
     - Two boundary windows
     - Writer's run
     - Steps a cycle, clustered (run r14)
   * - *w* + 2 *e*
     - 2, 2, 2, 2, 4
     - 1, 1, 1, 1, 3
     - 1, 1, 1, 0, 2
     - 6
     - 1.36
   * - *w* + 5 *e*
     - 5, 5, 5, 5, 2
     - 4, 4, 4, 4, 1
     - 3, 3, 3, 3, 0
     - 3
     - 1.60
   * - *w* + 9 *e*
     - 9, 5, 4, 4, 4
     - 8, 4, 3, 3, 3
     - 7, 3, 2, 2, 2
     - 3
     - 1.79

With *w* + 2 *e* the windows of one row two and four words apart meet, which includes the traces of two
neighbouring seed groups. A boundary window then takes six consecutive banks, so the writer walking across
them refuses it for up to six cycles in a row. With *w* + 9 *e*, windows whose centres lie within four rows
of each other meet only four or more words apart, three when one of them is a boundary window and two when
both are. We take *w* + 9 *e*.

Rate at the density limit
~~~~~~~~~~~~~~~~~~~~~~~~~

Need. The workload took 74,342 grants for 59,501 linked pixels, 1.25 a pixel (run r09). At the six-engine
limit of 6 edge pixels in 32 the block links up to 1.5 pixels a cycle, which is 1.875 grants a cycle in
those terms. Run r09 counts a two-word step as two grants, and the new order grants it once. We assume, as the
budget does, that one step in four is at a word boundary. Then 1.25 grants are 1.0 step a pixel, and the
limit needs 1.5 steps a cycle, a quarter of them six-bank windows, where the workload needs 1.0. If none of
r09's grants was a second request, the limit needs 1.875 and the workload 1.25.

Supply. A context spends three cycles in access, data and choose, then waits in the request stage. With *p*
the share of request cycles that are granted, its own request waits *D* = 1 / *p* cycles, and it can also
wait behind the other context's request in the engine's one request register. Taking the two contexts as a
closed queue on that register (mean-value analysis), an engine whose contexts both have work makes

   *x* = 2 / (3 + *D* (1 + *D* / (3 + *D*)))

steps a cycle. With r09's *p* = 74,342 / 459,887 = 0.162 this gives 0.150 an engine, and 0.65 for the 8.6
contexts that were busy on average (4.3 engines' worth), against 0.66 measured.

In the new order a request is refused in a cycle for these reasons, taking positions as independent and
uniform over the banks, which is what spreading the columns achieves:

* The writer's word takes one bank a cycle and refuses 3.75 / 32 = 12% of the requests, since a window holds
  3.75 banks on average (six at a boundary). It refuses a claim in another 1 / 32 of the cycles, when it
  takes the claim's centre bank in the write-back cycle.
* The write-back banks of the cycle before, one a claim, refuse 1 - (1 - 3.75 / 32) ^ 1.9 = 21% at 1.9
  claims a cycle.
* A window granted ahead in the same pass refuses 23%, since two windows meet with that probability (5/32,
  10/32 and 15/32 weighted by the share of boundary windows) and about one is granted ahead of a request.

To first order *p* = (1 - 0.15) x 0.79 x 0.77 = 0.52. The grant model of run r14 gives 0.41, because a
refused request keeps its window while the others move on, and the same model gives 0.195 for the old order
against r09's 0.162. Scaled by that error, the new order has *p* = 0.34. With all twelve contexts busy:

.. list-table::
   :header-rows: 1

   * - Estimate of *p*
     - *p*
     - Steps a cycle
   * - first order
     - 0.52
     - 2.12
   * - grant model (run r14)
     - 0.41
     - 1.84 (the model itself gives 1.91)
   * - grant model scaled by its error on r09
     - 0.34
     - 1.62
   * - grant model, top rule on claims (below)
     - 0.425
     - 1.88 (1.67 scaled)

In the model two or more steps are granted in 67% of the cycles and three or more in 25%, where r09 had two or
more in 7% of the cycles and never four.

The estimates do not show that the block meets its throughput target at the density limit:

* The workload's 1.0 step a cycle (1.25) is covered by every estimate, with 30% or more in hand.
* The limit's 1.5 steps a cycle is covered with 8% to 40% in hand, but only if none of r09's grants was a
  second request. If all of them were, the limit needs 1.875, and the scaled estimates give 1.62 and 1.67,
  11% to 14% short.
* Content within the limit can need more steps a pixel than the workload. An X of five pixels takes seven
  steps: three claims along one diagonal, and a re-read of the centre's branch entry and a claim for each
  of the other two arms. X-shaped clusters at the limit therefore need 2.1 steps a cycle, above every
  estimate.
* All these estimates leave out the other waits of a busy context (the point port, ring pushes, the run
  emitter), which r09 had too.

The target stays as the interface note states it, 8,000 pixels a kilocycle while edge pixels are at most
``N_LINKERS`` in 32, with the output ready. Its acceptance test is the workload run on the new RTL with frames
at the six-engine limit, X-shaped clusters among them, judged by sign-off against 8,000. Until that run
passes, the target stays open in ``signoff/pending`` with the run's figure. If it falls short, the next steps
are those with the largest gain in the grant model (run r14): a one-entry write-back buffer in each bank port
(14% more) and a request register for each context (7% more). Each would need its own review and model check.

Write-back buffer and a request register a context
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The RTL of run r18 gives 6,471 pixels a kilocycle on the workload run. In its dense frames (5 to 7) the
grant gives 1.40 steps a cycle with 45% of the requests refused, 2.4 of the twelve contexts are idle, and a
ready seed waits behind offers that no context takes. The contexts are the limit, so the next changes make
each context's step shorter. We take the two with the largest gain in the grant model of run r14:

.. list-table::
   :header-rows: 1

   * - Change
     - Steps a cycle (run r14)
     - Gain
   * - none (order *w* + 9 *e*, top rule on claims)
     - 1.96
     -
   * - one-entry write-back buffer in each bank port
     - 2.24
     - 14%
   * - a request register for each context
     - 2.10
     - 7%

The model is optimistic by a third against run r09, and it has neither parking nor queues, so the gains
are taken as relative. Applied to r18's 1.40 they give about 1.60 and 1.50. The two were not modelled
together. We build the buffer first, then the request registers, and measure the workload after each.

Write-back buffer
   Each bank port keeps one entry: the address of a word (8 bits), the visited bits that claims have set
   in it (8 bits), and a valid bit. A claim's write-back goes to the macro, as today, when its data stage
   finds the bank free of an access and of the writer's word. Otherwise its visited bits go into the entry.
   The entry holds bits only. The rest of the word stays in the macro, which is never written from the
   entry without being read first.

   The entry drains by a read and a write in two consecutive cycles in which the bank has no access, no
   writer's word and no write-back. The read's word is written back with the entry's bits set, straight
   from the macro output as a claim's write-back is today. When the second cycle brings an access or the
   writer's word, the drain is dropped and starts again at the next free pair. A drain therefore never
   refuses a request.

   The grant needs the bank in a claim's write-back cycle only when the entry cannot take the claim. A
   claim may go without holding its centre bank when the port's entry is empty (a registered output of each
   port) and no claim in that bank was granted in either of the two cycles before, because the write-backs
   of those two could still fill the entry. Any other claim holds its centre bank in the cycle after its
   grant and is refused when the writer's word takes that bank in its write-back cycle, exactly as today.
   Such a claim writes back to the macro, never into the entry.

Request register a context
   Today an engine has one request register. A context whose step is chosen while the other context's
   request holds the register waits (state ``WAIT``), and a refused request keeps the register, so one
   context waits behind the other's refusals.

   In the new RTL a refused request gives the register up. When an engine's request is refused and its
   other context waits, the next cycle offers the waiting context's request, and the refused context goes
   back to ``WAIT``. A waiting context keeps every field of its request in its own state (row, column,
   base, claim and direction), from which the request is formed again, so each context has its own request
   register in effect. The only field formed anew is the run bit, which depends on the branch ring's
   room at the time of the request, as today.

   The grant still sees one request an engine. Offering both to the grant would take its passes from seven
   requesters to thirteen, and their logic grows with the cube of that count, at 0 ps of estimated slack and
   107,774 cells against the 110,000 that sign-off fits on one machine (run r18). The swap gives less than
   the model's 7%, which offers both requests in one cycle. Should it fall well short, the full form is the
   next step.

Hazards and rules
   * A read that meets a buffered write-back must return its bits. When a read's access finds the entry
     holding its address, or a write-back enters the entry with its address in the same cycle, the port
     registers the entry's bits with the access and ORs them into the visited bits of the word in the data
     stage. A claim that reads such a word sees the earlier claims, and its own bits join the entry, or
     reach the macro with the entry's bits when it writes back there, which empties the entry. Reads keep
     the order of their accesses, so a read before a claim's access never sees that claim.
   * The writer's word against a buffered claim. The writer's macro write to the entry's address empties
     the entry, and a write-back that meets the writer's word at its own address is dropped. The row is
     being replaced, and its visited bits belong to the row before. Without this the drain would set
     visited bits in the new row. The writer's word in a drain's second cycle drops the drain. The guard
     need not count entries.
   * A frame's turn with a claim in the entry. Frame *n*'s last claims may wait in entries after its
     frame-end record. A drain before the writer reaches that word sets bits in frame *n*'s word, which no
     read of frame *n* + 1 sees, since reads of the new row wait for the writer's word and reads of the slot
     after its tag turned are lost. The writer's word then empties the entry. A claim whose read found its
     slot's tag turned writes back nothing and puts nothing in the entry, as today. Reset empties every
     entry.
   * The top-requester rule. A buffered claim no longer holds a bank, so it cannot refuse the top in the
     next cycle. A refused top keeps out of the rest of its pass only the claims that hold their centre
     bank and whose centre bank lies in its window. The top still waits at most one cycle apart from the
     writer's cycles. An engine on top keeps its request until it is granted and never swaps it, since a
     new window on top could be refused again by a claim that the old window did not keep out.
   * The edge map's clock gate stays open while any entry is valid, so that entries drain in idle
     periods.

Interface
   No port changes. In the note's table of where requests meet, a read granted after a claim still returns
   the visited bit set, now also from an entry. A request is refused for a bank in which a claim granted in
   the cycle before writes back only when that claim could not use the entry. Only the wait of the top is
   bounded, as today.

Cost and timing
   The entries are 17 flip-flops a bank, 544 in all, with an address compare for the bypass, one for the
   writer and the select of the macro's inputs, about 1,500 cells. The data stage gains one OR on each
   visited bit, with its select registered at the access, about 10 ps on the link loop's path from the
   macro. The grant's test of a claim gains the entry's state of its centre bank, selected by the centre
   bank in parallel with the window tests. The swap adds one input to the request register's select, which
   the grant drives late in the cycle already. Together about 2,000 cells, above r18's 107,774.

Model check and bench
   The pipeline model takes the entry, its drain, the bypass, the writer's clearing and the grant's rule for
   claims that may go without holding a bank. Besides its properties today it checks that no write-back is
   lost (an entry is never overwritten by another address), that every read returns the claims made before
   it in access order, and that no visited bit reaches a replaced row. Each counterexample becomes a bench
   case or a fix in this section. The bench runs of ``+test=claims``, ``+test=frames`` and ``+test=grating``
   cover claims meeting on one word, the frame's turn and the writer's walk. The workload, grating and
   density runs judge the rate.

Result
   Run r23 built both on the RTL of r18. The buffer took refusals in the dense frames from 44.5% to 30.9% of
   requests and the workload from 6,471 to 6,694 pixels a kilocycle, 3.4% against the model's 14%. The swap
   of the request register gave nothing (6,691). The two cost 6,327 cells, 114,101 in all, above what
   sign-off fits at this level, so neither joins the planned revision, and the RTL stays a patch beside the
   record. The review of this section (design review, Review of the write-back buffer) found the gains not
   supported by r18's own figures and the swap unbounded in a context's wait, among seven findings. In the
   dense frames a ready context now waits a third of its cycles, half of that for the park ring's push
   register, which is the next limit.

Queue capacity
~~~~~~~~~~~~~~

The rings keep the two 256x32 macros of the frozen RTL, seed entries (160) and branch entries (96) in one and
parked traces (256) in the other, because the count and kinds of the macros are the customer's. A trace parks
where its contour meets the writer's row and wakes eight rows later, so the park ring needs about one entry
for each contour open across the rows behind the writer that no context holds.

That need is not bounded by the density limit. A vertical grating of 384 lines at columns 3 + floor(5.32 *i*),
each line its own contour, is 6 edge pixels in 32, the limit of six engines. Its twelve contexts hold twelve
traces, and the other 372 wait in a ring of 256, so the ring fills and traces end with truncations. Since the
limit is an average over the input, a band of rows can carry more lines still, and no ring of a fixed size
holds every case.

We therefore narrow the interface note's promise of no truncation to what the rings can hold. A crossing of
row *r* is a run of linked pixels along the row of which at least one touches a linked pixel in row *r* + 1.
The promise holds, within the density limit and with the output ready, for frames in which no row has more
than 256 + 2 ``N_LINKERS`` crossings (268 with six engines), which is the park ring and one trace a context.
Beyond that, traces may end with counted truncations, as beyond the density limit. The bound is argued from
how traces park, not proved, and the bench checks it with gratings just inside and just outside it. It is
listed under Weaknesses, and the throughput target is not changed by it.

Linking changes of run r18
~~~~~~~~~~~~~~~~~~~~~~~~~~

The bound counts one trace a context, so traces must be able to wait in the contexts and in the engines'
push registers when the ring is full. Run r18 chose these changes from the stall counts of a probe. They
replace the frozen RTL's reservation of two park words an engine at the choose stage, and its rule that no
seed starts while a branch entry waits.

Push register
   A parked trace goes into its engine's push register at once and waits there until the park ring has two
   words free, for the entry and a row marker. The ring takes the registers in rotating engine order, one
   at a time, and the two words are taken as the entry is accepted. A marker's word comes back when no
   marker was needed, and every word comes back when it is read.

Holds
   A trace that must park while its engine's push register is still taken stays in its context in the
   choose stage, and tries again each time it is chosen. While the ring has room the register drains within
   a few cycles, so such a trace always waits, as a stall and not a hold (Stalls for the push register,
   below). While the ring is full it waits (a hold) only when the linking unit allows a hold, and is
   truncated otherwise. A branch entry that finds the branch ring full holds in the same way, under the same
   allowance, before it overflows into the park ring as a re-read.

   A context that holds keeps its hold while the seed ring is not nearly full. A new hold is allowed while
   fewer than 2 ``N_LINKERS`` - 1 contexts hold, counting the holds registered in the cycle before and one
   more for each engine ahead in engine order that has a context in the choose stage, since each of those
   may begin a hold in the same cycle. The context left over takes the seeds and woken traces that the
   writer and the park ring wait for. While the seed ring is nearly full (120 entries) no hold is allowed or
   kept, because the contexts are then needed for seeds. A held window keeps its guard.

Seeds and branch entries
   Woken traces go first, then branch entries, then seeds, and branch entries go before woken traces once
   half the branch ring is taken, unless the park ring is crowded (run r33). A seed that needs a trace waits while a quarter of the branch ring (24
   entries) is taken, and below that mark it goes whenever no branch entry is at the ring's head, so that
   entries on their way through the queue macro do not hold idle contexts off the seeds. An isolated seed
   waits only for a branch entry at the head.

Step along a row
   A seed released early by words (Seed dispatcher, below) works on a row whose lower row is still being
   written. A step along that row needs the lower row written through the next window's far word, at most
   two words on from the centre word, and parks as a re-read of its own pixel while it is missing, or holds.
   Steps down need the whole row below, and steps up rows already written, so only the step along the row
   takes the word count.

The grating of 256 lines links in full with the holds, and the grating of 268 lines, at the bound, with the
push registers (run r18). As first built, the allowance did not keep a context free of holds. A wait for
the push register that began while the park ring had room was not counted against it, and the context's
held bit then kept it as a hold, so every context could come to hold for the branch ring, and the
context-hold model deadlocked (design review, L1). The bench's ``held_branches`` image, within the density
limit and the crossing bound, also filled the park ring and truncated 24 traces (design review, L2). The
next section changes both.

Stalls for the push register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Run r33 found both causes with a probe of the ``held_branches`` frame and changed the linking in four
places.

Stall
   A trace that finds its engine's push register taken while the park ring has room stalls in the choose
   stage, as it does for a taken point register. The register drains without any context, so the stall
   needs no allowance and is not a hold. The held bit is set only for a hold that the allowance admitted (a
   hold for branch room, or for a full park ring), and is cleared by a stall. At most 2 ``N_LINKERS`` - 1
   contexts therefore hold, and the context left over takes the seeds and woken traces.

Drain
   The queue takes the registers one at a time through its holding register, and the park macro used to be
   written only in every other cycle, two writes for an entry with a row marker. It is now written in every
   cycle that does not read it, and the holding register takes the next push in the cycle that writes its
   entry. A register then waits one or two cycles for each push ahead of it while the ring has room. Reads
   keep their cycles, since they go only in read phases and only while the output stage has room.

Woken traces in a crowded ring
   With the writer stopped by the seed ring's guard, overflowed branch entries and their row markers filled
   three quarters of the park ring, and the woken re-reads among them were not taken while branch entries
   went first. Woken traces now go before branch entries while the park ring is crowded (three quarters of
   its words taken), the same mark at which its head wakes early.

Late re-reads
   A re-read of a row far behind the writer can be filed behind entries of much later rows. The ring wakes
   its head by the head's own row, so such a re-read reached the head only after its rows were replaced.
   The queue now marks a re-read whose row marker follows a marker 16 or more rows later, in a turn bit
   that re-reads do not use, and counts the marked entries in the ring. While one waits, the head wakes
   once the row below its filed row is written, as in a crowded ring, so the entries ahead leave in time.
   This adds a 9-bit count and a flag, and synthesis gives 12 registers more.

The frame then links in full with no truncation with the output ready, against 24 truncations and 407
unsent pixels before, and the claims run passes. Under output stalls it truncates 52 traces, which the run
allows. The context-hold model takes the stall, the admitted holds and the turn of woken traces, and checks
that the holds stay within the allowance. It has no ring order, so the late re-reads are covered by the
bench alone. The workload gives 6,506 pixels a kilocycle against 6,471 (run r33).

What changes
~~~~~~~~~~~~

Writer
   Each word goes to its own bank, one bank a cycle. ``wr_bank`` changes with every word, ``wr_address``
   (8 *s* + (*b* >> 5)) takes the place of ``wr_word``, and ``wr_row_start`` marks word 0. The writer
   holds no bank for a row any more, so the traces share every bank with it. The edge map registers the
   writer's word three times instead of twice, so that the grant sees each word's bank two cycles before its
   macro write as well as one cycle before. A row's last word then lands one cycle before the earliest read
   that ``written_rows`` allows, where today it lands two cycles before.

   The writer also counts the words written of the row that it is writing (``written_words``), counted at
   the same stage as ``written_rows``, so every word lands one cycle before the earliest read that the count
   allows. The dispatcher and the engines take a window as written when its lowest row is below
   ``written_rows``, or is the row being written and its last word, far word included, is below
   ``written_words``.

   At a frame's last beat the writer completes the frame's remaining rows as no-edge rows, one word a cycle
   in row and word order like any other row. It then leaves at least two cycles without a word before the
   next frame's word 0, which lies in the slot after the frame's last row, so the walk turns there as at a
   row's turn. The walk moves one bank on with each word and ten at a row's turn, so it meets a window, which
   holds at most two neighbouring banks of each row, in at most three cycles in a row. The idle cycles take
   the place of the last two words of the frame's last row, which no window takes in, since a frame's edge
   pixels lie at least three rows above its last row. The completion then ends as the next frame's first
   edge word arrives with back-to-back input, so the idle cycles cost the input nothing. A frame of one to
   three rows writes no row.

Overwrite guard
   ``overwrite_ok`` and the protect masks of the engines, the dispatcher and the queues count row slots
   where they count banks today, with the same rows and timing. The writer starts a row when its slot is
   clear. The floor, the row of margin and the truncation rules stay as they are.

Frame tags
   The edge map keeps one tag per row slot (32 flip-flops) in place of one per bank port. The macro write of
   a row's word 0 turns it. Each bank port samples the tag of the slot that it reads, at the read, so a read
   after the turn is marked lost, as today, even where its own word is still the old one. ``slot_present``
   takes the place of ``bank_present``.

Grant
   * An engine's request carries its base, its far side (none, east or west), its upper row slot and the
     high bits of its centre and far words. Its banks follow from the base and the far side.
   * Two engines' requests conflict when their banks meet, a function of the base difference and the two
     shapes, which takes the place of today's distance test. The dispatcher's banks, the write-back banks
     and the writer's bank are compared as masks, as today.
   * A request is refused for the bank of the writer's word in its access cycle, a bank in which a claim
     granted in the cycle before writes back, or a bank granted ahead of it in the pass. A claim is also
     refused when the writer's word takes its centre bank in its write-back cycle, so no write-back meets
     the writer's word and none is dropped.
   * A refused top keeps out of the rest of the pass only the claims whose centre bank lies in its window,
     where today it keeps out every request that touches its window. A read granted in its banks is over
     before the top's next access, so only those claims could refuse it in the next cycle, and the wait
     bound stays. The grant model gives 3% more steps with it.
   * Each granted bank gets its owner and its place in the owner's window (row 0 to 2, centre or far word).

Claim protocol
   * The claim's write-back stays in the data stage, and the grant still holds the centre bank in the cycle
     after the claim's grant.
   * A boundary step reads all six words in one access, so its far word is as new as its claim. The second
     request, with the far word read first, goes.
   * ``hsce_choose`` keeps its rule that a neighbour is not left to a successor in the far word. With the far
     word read in the claim's access the rule is no longer needed for ownership, but the module and the late
     change's patch stay as they are. Dropping the rule is left to the model check.
   * A claim writes back only when its centre row's slot showed the linking frame's tag at the read.

Bank ports and request crossbar
   A bank port registers its owner's upper row slot, the high bits of the centre and far words, its place,
   and the claim's lane, run and west bits. In the access stage it forms the macro address,
   8 ((upper slot + row) mod 32) + the word's high bits, and samples the slot's tag. The late crossbar of
   the request stage carries 19 bits a bank instead of 13.

Return crossbar
   Each engine registers, in its access stage, the banks of its three rows and of their far words, computed
   from the base. The data stage selects the three centre words and the centre word's fields from these
   registers, where today it adds one and two to the base in the stage, and takes each row's far column
   through a one-bit select beside them. A boundary step's window is complete after one data cycle, so the
   merge of a second word goes.

Seed dispatcher
   It reads a group's low and high word in one access, of the seed row's two banks or of six with the rows
   beside them. The high word's banks lie one on from the low word's in each row, as a boundary window's far
   words do, so the grant takes the read as one request with far words east, all or nothing. The returned
   words are selected by banks registered in the access stage, and each bank's edge bits are formed once
   before the selects. Run r18 first read the two words in two grants, and a ready seed head then waited
   4.3 cycles a group in ``speckle``.

   The seeds of row *s* go once row *s* + 8 is written. While the seed ring is nearly full, group *g* of row
   *s* goes as soon as row *s* + 1 is written through word 2 *g* + 2 (word 255 for the last group), the last
   word of that row that a window of its seeds takes in. Today such a group waits for the whole of row
   *s* + 1, and by that rule alone the ring can deadlock far below the density limit. With an isolated strong
   pixel in every group of two rows (columns 16 *g* + 2 in row *s* and 16 *g* + 10 in row *s* + 1), row *s*
   files 128 entries that wait for row *s* + 1, and row *s* + 1's 33rd entry finds the 160-entry ring full at
   word 65. The writer then waits for a ring that only its own row can drain. The frozen RTL escapes by
   moving such groups into the park ring, where they take the room that parked traces need.

   With the release by words, the head of a full ring can always go. When group *k* of row *s* is the head
   and still waits, row *s* + 1 is written through fewer than 2 *k* + 3 words, so the ring holds at most
   128 - *k* entries of row *s* and *k* + 1 of row *s* + 1, 129 in all. A cycle model of the ring (run r14)
   writes 78 rows in 20,000 cycles of that image, where the whole-row rule writes one. The dispatcher no
   longer moves groups into the park ring, and that path goes, so the park ring holds parked traces only.

Linker engines
   The choose stage forms the next base from nine candidates (the base plus -1, 0 or +1 for the word and -9,
   0 or +9 for the row), picked by the selects that pick the next row and word today, and the far side from
   the next lane.

   A task's first base is not among those candidates. A context that takes up a seed, a branch entry or a
   woken trace forms it from the task's row *r* and column *x* as ((*x* >> 3) + 9 (*r* - 1)) mod 32, a
   five-bit sum, in the cycle in which it loads the task's row and column. That cycle lies before the task's
   first request and outside the link loop, and the entries keep their fields.

The signals between the units change as follows.

.. list-table::
   :header-rows: 1

   * - From, to
     - Signals
     - Use
   * - writer, linking
     - ``wr_valid``, ``wr_bank[4:0]``, ``wr_address[7:0]``, ``wr_row_start``, ``wr_data[63:0]``
     - one word a cycle, in its own bank; word 0 of a row turns that slot's tag
   * - writer, linking
     - ``written_words[7:0]``
     - words written of the row being written
   * - linking, writer
     - ``overwrite_ok[31:0]``
     - the row in slot *s* may be overwritten
   * - output, EPE
     - ``epe_point_valid[1:0]``, ``epe_point[1:0][63:0]``; ``epe_point_ready`` back
     - up to two points a cycle, taken only while the EPE has room for two

Timing
~~~~~~

The link loop keeps its four stages, and no stage of it gains a level of logic on the path from the macro's
read data. The figures are estimates before synthesis.

.. list-table::
   :header-rows: 1

   * - Stage
     - Change
     - Estimate at the slow corner
   * - choose
     - next base picked from nine candidates instead of three
     - one more select level, about 15 ps
   * - request
     - shape tables, the writer's two banks, the top rule on claims, 19 bits a bank through the late crossbar
     - about 20 ps more, mainly fan-out of the bank selects
   * - access
     - macro address formed from slot, row and word; the slot's tag sampled
     - about 100 ps of logic before the macro pins, which today have only wire, hold buffers and 55 ps of
       setup; the logic also takes the place of some hold buffers
   * - data
     - selects from registered banks, far column through one-bit selects, no merge of a second word
     - shorter than today
   * - writer to macro
     - one more register stage
     - none

Should the request stage fall short, each bank port can take its fields in the access stage from a registered
copy of every granted request, so that the late crossbar carries only each bank's owner and place.

Merger and EPE intake at two points a cycle
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

At the limit the linked pixels need 1.5 point records a cycle, and today the merger and the EPE unit take
one (review S8).

Merger
   Each cycle it takes up to two points from the engines' slots: the first in the rotating order as today,
   the second from the next engine in that order that has one. It takes at most one point an engine a
   cycle, so each context's points keep their order. Both points form one beat, the first in the low half,
   and a lone point still joins a held beat as its high half. The EPE copy has two ports, and points are
   taken only while the EPE has room for two.

Gauge lookup
   Today each point reads its gauge's entry from the measured frame's buffer, one read a cycle. The two
   gauge buffers become copies of each other, and each holds both lists, one in each half (address bit 7 is
   the list's frame bit). A list packs four 14-bit entries a word in 64 words and its tile-row records in
   64 more. Point lane 0 reads one buffer and lane 1 the other.

   The loader writes every word into both buffers, but never takes a lane from a point. Its words wait in a
   queue of four, and each word is written into each buffer in a cycle in which no lookup or fill reads
   that buffer, into the two buffers in the same cycle or in different ones. A cycle's lone point goes to
   the lane whose buffer the loader is not writing. ``s_gauge_tready`` is low while the queue holds four
   words. A list of 256 gauges over 64 tile rows is 128 words. Written with priority over the lanes,
   they would hold both lanes for half the cycles of a list that arrives at a gauge a cycle, and the intake
   would fall to one point a cycle while it loads. At 1.5 points a cycle at least half the
   cycles leave a buffer free, so such a list loads in about 512 cycles. It loads while the frame before it
   is measured, and its own points are taken only once it is complete, as today.

Tile-row table
   It gets a second lookup port. A miss in either lane holds both lanes until its fill has landed, and one
   fill is made at a time, read from the missing lane's own buffer. When both lanes miss in one cycle, lane
   0's tile row is filled first and both look up again, so two misses on one tile row take one fill and
   misses on two tile rows take two fills in turn. The table keeps four tile rows by their two low bits,
   and the 32 rows that traces can reach span at most two tile rows, so two lanes never contend for a slot.

Projection
   The five stages of matching and projection are built twice, one copy a lane.

Statistics
   Each statistics macro (even and odd gauges) gets its own update pipeline, today's read, fold and write
   with forwarding from the three results behind it.

   Before the issue stage, a pairing stage holds one projected point for each context (2 ``N_LINKERS``
   slots of gauge and deviation), which it selects by the point's context field. A point whose gauge equals
   that of the point held for its context goes on with it as one update of two points: count plus two,
   minimum and maximum over both, and the sum of both. Otherwise the held point goes on alone and the new
   one takes the slot. The two lanes never carry the same context in one cycle, because the merger takes at
   most one point an engine a cycle. Every held point goes on once the frame's points have all been sent
   (``epe_frame_done``), before the results are read.

   An issue stage holds up to four updates. Each cycle it issues the oldest and the oldest other one that
   belongs to the other macro or to the same gauge, and two updates of one gauge go as one. Count, minimum,
   maximum and sum do not depend on the order of folding, so each result is exactly as if the points had
   been folded one after the other.

A trace stays in one 64 x 64 tile for many points, so nearly every second point of a context pairs, and 1.5
points a cycle need about 0.75 updates a cycle, less than one pipeline takes alone. Without the pairing stage
the intake fell to one point a cycle when the traced gauges had one parity, for example with one gauge a tile
and twelve contexts on twelve even gauges, since four waiting points from four contexts then had no partner.
With it, the intake falls below two points a cycle only while updates of one parity come faster than one a
cycle. That needs most contexts to change gauge at nearly every point between gauges of one parity, as a
trace does that runs along the boundary of two tile rows whose gauges differ by an even number.

Cost
~~~~

Estimates before synthesis, at the block's average of 0.15 um2 a cell:

.. list-table::
   :header-rows: 1

   * - Part
     - Change
     - Cells
   * - edge map and grant
     - address forming in 32 bank ports, slot tags and their selects, wider request crossbar, shape tables,
       writer stage
     - 3,700
   * - writer and dispatcher
     - word count of the row being written and its compare in twelve contexts and the dispatcher, two idle
       cycles at a frame's turn, less the dispatcher's path into the park ring
     - 200
   * - six engines
     - nine base candidates, the base at take-up, registered banks, far-column selects, less two-word logic
     - 1,850
   * - merger
     - second pick and slot select, second EPE port
     - 400
   * - EPE unit
     - second lookup and projection lane, pairing stage of twelve slots, issue stage, second statistics
       pipeline, four-entry loader words, loader queue of four words
     - 2,850
   * - total
     -
     - 9,000, about 1,350 um2

The floorplan check measures the synthesized cells, the taps and the macros over the area outside the
keep-out. For the first freeze it is 49,735 over 85,746 um2, 58.0%, and the revision's estimated 1,350 um2
would bring it to about 59.6%. The outline is locked (die 387.4 x 243.6 um, at most 94,400 um2), so the core
cannot grow, and the utilization rises instead. The re-frozen RTL synthesized to 2,014 um2 more than the first
freeze, 60.4% (RTL freeze, above), and the check now holds that figure.

The macros, their placement and the clock tree stay. The late change's patch touches only ``hsce_choose``,
which keeps its ports, so it applies to the new RTL as it does to the frozen one, while its layout step
must be made again on the new layout.

Interface
~~~~~~~~~

No port, field or protocol changes. These statements of the interface note change:

* A boundary step's far word is read in the claim's own access, no longer before it (stronger).
* No claim's write-back meets the writer's word, so none is dropped (stronger).
* The requester on top is also refused in the cycles in which the walking writer takes one of its banks, at
  most three cycles in a row, across a frame's end as well. Apart from the writer's cycles it still waits
  at most one cycle.
* While the seed ring is nearly full, a seed group goes once the words of the next row beside it are
  written, and such seeds climb 28 rows where they climbed 27 (stronger). No seed group waits in the park
  ring.
* The promise of no truncation, beyond the climbing rule, holds only for frames in which no row has more
  than 256 + 2 ``N_LINKERS`` crossings (weaker, Queue capacity above).
* A trace is truncated for want of park or branch room only when its engine's push register is held by a
  full park ring and it may not wait in its context (stronger, Linking changes of run r18 above).
* ``s_gauge_tready`` is also low while the loader's queue holds four words, for as long as points take the
  buffers' cycles or the gauges open tile rows quickly (weaker).

The note adds the order of the two points of a beat, what happens when two points of one cycle meet on one
gauge or one statistics macro, and the outcome of two tile-row misses in one cycle. The throughput target
stays as it is.

Models and bench
~~~~~~~~~~~~~~~~

Both claim models move to the new order at the smallest size at which a boundary step's six words lie in
different banks, six banks with bank = (word + 2 row) mod 6. They take the walking writer with its two idle
cycles at a frame's turn, the refusal of a claim whose write-back would meet the writer's word, the boundary
step in one request, tags per row slot sampled at the read, and the top rule on claims. Besides today's
properties they check that no write-back meets a writer's word and that the top waits at most one cycle apart
from the writer's cycles. Four new failing cases are each caught by one property: a grant that ignores the
writer's word in the write-back cycle (no lost visited bit), a tag kept per bank (no visited bit carried into
a replaced row), a refused top that lets claims below it take its banks (the wait bound), and a writer that
starts the next frame without idle cycles (the writer's run). A model that runs past five minutes is cut
down, and the note says what it leaves out.

The bench keeps its runs and adds these:

* the workload at the six-engine limit (6 edge pixels in 32, output always ready), X-shaped clusters of five
  pixels among its frames, which measures ``pixels_per_kcycle`` against 8,000;
* frames of 44 and 100 rows back to back with boundary steps at the frame's turn, under an assertion on the
  grant that the writer refuses no request more than three cycles in a row;
* isolated strong pixels in every group of neighbouring rows (columns 16 *g* + 2 and 16 *g* + 10), which
  must link in full without the writer stopping;
* vertical gratings of 268 lines (within the crossing bound, no truncation allowed) and 384 lines (beyond
  it), with the model writing each frame's largest count of crossings in a row;
* a frame whose traced gauges have one parity, one gauge a tile, at the six-engine limit;
* a list of 256 gauges over 64 tile rows that loads at a gauge a cycle while the frame before it is measured
  at the limit, and two points of one cycle that miss on one tile row and on two;
* boundary steps at words 31 and 32, where a far word's high address bits differ from its centre word's.

Weaknesses
~~~~~~~~~~

* The promise of no truncation is narrowed to frames of at most 256 + 2 ``N_LINKERS`` crossings in a row,
  because the park ring cannot grow. That bound is argued from how traces park and is not proved, and
  branch entries that overflow into the park ring break it (design review, L2).
* Every context can come to hold for the branch ring as built, and the linking can then stop (design
  review, L1).
* The estimates do not show eight pixels a cycle at the density limit. Only the workload run at the limit
  on the new RTL can, and until it does the target is open.
* The synthesized cells take 60.4% of the area outside the keep-out, where the first freeze took 58.0%, with
  the outline locked. The layout closes at that figure (run r27).
* The EPE intake still falls to one point a cycle when most contexts change between gauges of one parity at
  nearly every point.
