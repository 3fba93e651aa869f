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
     - reset synchronisers, bypassed by ``scan_mode``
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
       ``gauge_errors[7:0]``, ``gauges_accepted[8:0]``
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
