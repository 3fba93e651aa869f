Trial synthesis and the engine count
====================================

We synthesized the whole block at full size with all 46 macros, at the slow corner and 909 ps, once with four
linker engines and once with six, from the RTL of commit f71775e. The cell counts below are the synthesized
netlist's, with registers kept by name and every register followed by an inverter where the kit's flip-flop
has only an inverted output.

.. list-table::
   :header-rows: 1

   * - Unit
     - Four engines
     - Six engines
   * - linker engines (``u_link_g``)
     - 17,307
     - 24,886
   * - pixel lanes
     - 17,036
     - 16,561
   * - rest of linking (grant, dispatch, return crossbar)
     - 8,850
     - 11,825
   * - edge map bank ports
     - 7,710
     - 8,090
   * - EPE unit
     - 5,572
     - 5,430
   * - queues
     - 3,759
     - 3,755
   * - writer
     - 3,304
     - 3,261
   * - output
     - 2,873
     - 3,117
   * - line buffers, input, configuration, ring, top
     - 5,833
     - 5,547
   * - total
     - 72,244
     - 82,472

An engine costs about 5,100 cells with its share of the crossbar, so five engines would give about 77,400.
Six come nearest the planned 80,000, and we set ``N_LINKERS`` to 6 (commit 503ff1d). Cell and macro area is
47,662 um2 with six engines, of which 36,376 um2 are macros, which matches the 11,200 um2 of logic that the
floorplan assumed.

The synthesis estimate named the status bus across the clocks as its latest path (-199 ps). That path is
bounded by a maximum delay of one core period and is one flip-flop and two gates. After placement it meets
with 145 ps or more (run r02), so the estimate overstates it.
