Grant model of the edge-map bank order
======================================

We modelled the central grant cycle by cycle in a short scratch model, outside the tree, to choose the bank
order of the next revision and to estimate the steps a cycle that it gives (plan, Edge-map bank order).
Nothing of the RTL was run.

The model holds six engines of two contexts, one request register an engine and a step of four cycles from
a grant to the context's next request. It follows the grant of the frozen RTL: one rotating order, a top that
stays until it is granted, a refused top's window kept out of the rest of the pass, the writer's bank held in
every cycle it writes, and each claim's centre bank held in the cycle after its grant. In the new order the
writer takes the next bank with every word, and a claim is also refused when the writer's word takes its
centre bank in its write-back cycle. One step in four is at a word boundary, which is two requests of three
banks in the old order and one request of six in the new. Step centres lie in a band of five rows, two to six
rows behind the writer, as run r09 found. Their columns are either uniform over the swath or follow a walk in
which nine new traces in ten start within five words and two rows of another context. Every context has work
unless a row says otherwise. Each figure is the mean of three seeds of 100,000 cycles.

Calibration
-----------

Against the workload run of r09, with nine contexts busy where r09 had 8.6 on average:

.. list-table::
   :header-rows: 1

   * - One row a bank
     - r09, measured
     - model
   * - grants a cycle
     - 0.66
     - 0.88
   * - requests a cycle
     - 4.09
     - 4.51
   * - share of request cycles granted (*p*)
     - 0.162
     - 0.195
   * - cycles with none, one, two grants
     - 42%, 51%, 7%
     - 23%, 66%, 11%
   * - refusals for a window, for a write-back
     - 59%, 41%
     - 54%, 46%

The model is optimistic by a third in grants and by a sixth in *p*. It leaves out the contexts' waits outside
the grant (the point port, ring pushes, the run emitter, parking) and the dispatcher's reads.

Results
-------

.. code-block:: text

   order            columns    contexts  top rule   steps/cycle  requests/cycle  p
   row              uniform    9         window     0.70         4.51            0.195
   row              uniform    12        window     0.71         5.87            0.151
   word + 2 row     uniform    12        window     1.83         4.71            0.389
   word + 9 row     uniform    12        window     1.91         4.67            0.408
   word + 9 row     uniform    12        claims     1.96         4.61            0.425
   word + 9 row     uniform    9         window     1.62         3.35            0.485
   word + 2 row     walk       12        window     1.36         5.14            0.265
   word + 5 row     walk       12        window     1.60         4.91            0.326
   word + 9 row     walk       12        window     1.79         4.70            0.381
   word + 9 row     walk       12        claims     1.82         4.67            0.390

With the order word + 9 row, uniform columns and every context busy, the grant gives none, one, two, three and
four steps in 5%, 28%, 42%, 21% and 4% of the cycles. A request cycle is refused, per cycle, 1.07 times for a
write-back bank, 1.02 times for a window granted ahead in the pass, 0.60 times for the writer's bank and 0.08
times for the writer's word in a claim's write-back cycle.

Three changes beyond the order were tried, each with the top rule on claims (a refused top keeps out only the
claims whose write-back would fall in its window):

.. list-table::
   :header-rows: 1

   * - Change
     - steps a cycle
   * - none
     - 1.96
   * - the dispatcher reads a window of six banks in a quarter of the cycles
     - 1.90
   * - a request register for each context, one grant an engine
     - 2.10
   * - a one-entry write-back buffer in each bank port, drained in a cycle without access
     - 2.24

Decision
--------

The plan takes the order word + 9 row and the top rule on claims. With uniform columns every order that keeps
a window's banks apart gives about the same rate. With clustered traces, word + 2 row loses a quarter of it,
because windows of the same rows two and four words apart share banks, and a boundary window's six
consecutive banks keep it from the walking writer for up to six cycles in a row. The write-back buffer is
left to the density-limit run of the new RTL.

Checks of the review's fixes
----------------------------

Three more scratch models, also outside the tree, checked figures that the plan's fixes after its review rest
on. They model the bank order and the seed ring only.

The writer's run at a frame's turn. Every base, every window shape (three banks, or six at an east or west
boundary) and every frame height from 4 to 35 rows was enumerated, with the last row completed one word a
cycle and followed by the next frame's first three rows. A request counts as refused when the writer's word
takes one of its banks, or the writer's next word takes its centre bank. The longest run of refused cycles:

.. code-block:: text

   idle cycles before the next frame's word 0   0   1   2   3
   longest run of refusals                      6   6   3   3

Word distances. For centre rows 0 to 4 rows apart, the smallest word distance at which two windows that share
no word share a bank:

.. code-block:: text

   order          three-bank windows   one boundary window   two boundary windows
   word + 2 row   2, 2, 2, 2, 4        1, 1, 1, 1, 3         1, 1, 1, 0, 2
   word + 5 row   5, 5, 5, 5, 2        4, 4, 4, 4, 1         3, 3, 3, 3, 0
   word + 9 row   9, 5, 4, 4, 4        8, 4, 3, 3, 3         7, 3, 2, 2, 2

The seed ring. A ring of 160 entries, nearly full at 120, a writer of one word a cycle that files one entry a
group at the group's second word and waits while the ring is full, and a dispatcher that takes one group every
two cycles with contexts always free. Every row has an isolated seed in every group, the worst case of two
neighbouring rows repeated:

.. code-block:: text

   groups a row   early release                         rows written in 20,000 cycles
   81             once row s + 1 is written             1
   81             once row s + 1 is written to 2g + 2   78
   128            once row s + 1 is written             1
   128            once row s + 1 is written to 2g + 2   78

Not checked
-----------

The model is not in the tree and no RTL, bench or synthesis was run. The walk is a guess at how traces
cluster, not a measurement of the workload. The model has no frame turns, parking, queues or output, and
the dispatcher appears only in one row of the second table. Every figure here is an estimate.
