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
     - ``s_pix_`` port, beat and row count, side-band checks, frame open and close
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
     - ``wr_valid``, ``wr_bank[4:0]``, ``wr_word[7:0]``, ``wr_data[63:0]``
     - the writer's word for the bank it holds; the writer holds bank ``wr_bank`` for a whole row
   * - writer, linking
     - ``written_rows[12:0]``, ``written_frame_bit``, ``written_frame_done``
     - rows of the writer's frame fully written, that frame's bit, and all its rows written
   * - linking, writer
     - ``overwrite_ok[31:0]``
     - the row in bank *b* may be overwritten (no running trace, waiting seed or waiting branch entry reads it)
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
within 15 ps of the mean arrival at the registers that launch into its address, data and enable pins, and
the clock tree stage fails otherwise (``flow/macro_clocks.tcl``). A later clock costs hold buffers on each
macro input, and an earlier one costs setup. Each unit has a clock gate
(``hsce_clock_gate``) enabled by its valid or busy state, and every enable is forced on while
``core_reset`` is high, so that the synchronous reset reaches an idle unit.

The queues' gate, which clocks the seed, branch and park rings, takes its enable from registers only: the
queues' own state and the push valids, which leave registers in the linkers, the dispatcher and the writer.
A push in the first cycle after the queues fall idle opens the clock for that same edge, so it is taken as
with a free clock. The engines' reserve and release pulses are formed late in the choose stage. They are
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

We freeze the RTL at commit ``aa0d82e``. The RTL at later commits is the same until a change names its reason
(a sign-off report line, a review row or a failing test) in its commit message. The figures below come from
synthesis and floorplanning of that RTL in run r10.

.. list-table::
   :header-rows: 1

   * - Item
     - Figure
   * - synthesized cells, without the 46 macros
     - 93,368
   * - standard-cell area after synthesis
     - 13,359 um2
   * - macro area (Liberty areas of the 46 macros)
     - 35,637 um2
   * - cells, macros and taps over the area outside the keep-out
     - 49,735 over 85,746 um2, 58.0%
   * - core, die
     - 383.3 x 239.2 um, 387.4 x 243.6 um
   * - keep-out in the north-east corner
     - 77.5 x 81.2 um

The cell count is 17% above the plan's 80,000, which the six linker engines and the isolated-seed path
account for. The clock tree, hold buffers and timing repair bring it to 122,978 cells after routing, without
taps and fill, at 59% utilization (run r10).

Budgets
-------

Link loop
   At the slow corner a macro read takes 240 ps (218 ps in the typical view plus its 10% derate). The return
   crossbar with up to 240 um of wire takes about 300 ps. With setup, 27 ps of uncertainty and the 5%
   derate, about 250 ps remain for the successor choice in the data stage. The request stage holds the
   central grant and up to 210 um of wire to the bank port's registers, and the access stage only drives
   the macro pins into their 55 ps setup. Hold into the macro pins needs about five buffers an input.

Linker capacity
   Six engines of two contexts give three steps a cycle at four cycles a step, and about 2.8 when one step in
   four crosses a word boundary and takes five. At the density limit with six engines the block must trace
   1.5 pixels a cycle. The banks set the rate well before the contexts do when traces crowd into few rows. A
   step holds the three banks of its window in its grant cycle, and a claim holds its centre bank one cycle
   more for the write-back. Steps whose centre rows lie within two rows of each other therefore never share
   a cycle, and one band of rows gets about one step every two cycles. In the workload run the stepping
   contexts' centres usually span three to five rows, 84% of the requests are refused and the engines are
   granted 0.66 steps a cycle. Eight pixels a cycle there need about 1.25 steps a cycle, since a linked pixel
   takes 1.25 grants on average (run r09, review S7).

Output
   An isolated seed takes no step and leaves as one 64-bit record, and two records share a beat under
   back-pressure. Each engine's port into the merger has two slots behind a registered ready, so a single
   trace can send a point every cycle. The merger and the EPE unit take one point a cycle. In the workload
   run the merger takes 0.53 points a cycle and is never the limit, and an output of unlimited rate would
   raise the figure by 1% only (run r09). At eight pixels a cycle the same run needs one point a cycle, the
   merger's whole rate, and the full limit with six engines needs 1.5 (review S8).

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
