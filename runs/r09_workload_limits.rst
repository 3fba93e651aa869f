Workload rate limits
====================

The workload run (``+test=workload``) gives 4,294 pixels a kilocycle at c476bb1, from ``signoff run
signoff/hsce.toml --only lock,design,bench -j 3`` (bench 16 of 16 items). We counted where ``s_pix_tready`` is
held low with a probe bound into the bench outside the tree, in the same simulator build and plusargs, over
the cycles in which the bench measures.

.. code-block:: text

   FIGURE pixels_per_kcycle 4294
   FIGURE cycles 112470
   measured cycles 112470, s_pix_tvalid high 110631, s_pix_tready low with it 51239
   writer with a word: waits for the seed register 43142, on the overwrite guard 8097, completing 0
   seed ring: 134.8 of 160 entries on average, full at times
   engine requests 459887, refused 385545 (write-back bank 157081, window conflict 228464, writer 0)
   grants a cycle: none 46685, one 57340, two 8333, three 112
   merger: 59476 points taken, 5 cycles with a point waiting and none taken

Cause
-----

Every stall cycle is the input queue waiting on the lanes, which wait on the writer. The writer waits for
the seed register in 43,142 of them and on the overwrite guard at a row start in the other 8,097. The seed
ring is full because the contexts are. A seed was on offer in 75,716 cycles, with no idle context in 47,492 of
them and behind a waiting branch entry in 18,196. On average 8.6 of the twelve contexts are busy, and 5.1 of
those have a request in flight that the grant refuses.

The grant refuses 84% of the engines' requests, because the traces crowd into few rows. The stepping
contexts' centres lie two to six rows behind the writer in 93% of their cycles, and within five rows of each
other in 90% of the cycles with two or more of them. The seed ring stays above its nearly-full mark (134.8
entries on average), so seeds go out as soon as the row below them is written, and the writer only moves on
as the engines free seed entries. Every trace therefore works in the few rows just behind the writer.

A step holds the three banks of its window, and a claim holds its centre bank for its write-back in the next
cycle. Windows whose centre rows lie within two rows share a bank. Among the stepping contexts, the most
steps that could share a cycle was one in 39,752 cycles, two in 50,774 and three in 5,971. So a band of rows
gets about one step every two cycles: a claim is granted, in the next cycle its write-back bank keeps every
other window of the band out, and the cycle after that the next claim goes. The engines get 0.66 grants a
cycle (0.68 to 0.78 in the five workload frames). The workload needs 1.25 grants a linked pixel (74,342 for
59,501 pixels, isolated seeds included), so eight pixels a cycle, which is one linked pixel a cycle here,
need about 1.25 grants a cycle.

The record merger is not the limit. It takes 0.53 points a cycle and has a point waiting without taking it in
5 cycles. Engine point ports are held by a full slot in 7,479 of the 66,955 engine-cycles in which
they hold a point.

Bounds
------

Three changes were tried in scratch copies of the RTL, outside the tree, to bound what a fix can give. None is
a design. The first drops points, so the bench's record checks fail while its figure still prints. The second
gives each bank a second write port. The third keeps the seeds in two behavioural rings by bit 2 of their row
and hands the dispatcher the ring it did not take last, so that seed bands four rows apart alternate.

.. list-table::
   :header-rows: 1

   * - Change
     - pixels a kilocycle
   * - none (c476bb1)
     - 4,294
   * - output of unlimited rate, engines never held by their point port
     - 4,337
   * - write-back in a second macro port, the grant holds no bank for it
     - 5,545
   * - both
     - 5,710
   * - two seed rings by row, taken in turn
     - 4,248

A merger and an EPE intake of two points a cycle can give at most the first row's 1%, so they were not built.
A write-back buffer, which the claim protocol rules out today, can give at most the second row's 29%. Taking
seeds from two row bands in turn gives nothing, since with the ring full both bands lie in the few rows behind
the writer anyway. A fourth trial with a seed ring of 640 entries, so that seeds would wait
their eight rows, stopped with no transfer at row 33 of the first frame and was not followed up. Eight
thousand needs steps in the same rows to share a cycle, for example with each row spread over several banks
by column, and that changes the edge map's bank order, the writer's guard and the grant, with a review of the
claim protocol.

Once the banks allow it, the workload needs one point a cycle, the merger's whole rate, so the merger and
the EPE intake of review S8 must then take two points a cycle as well.

Not checked
-----------

The probe and the scratch changes are not in the tree. No layout was run, since no RTL changed. The figures of
the other bench runs were not taken with the probe.
