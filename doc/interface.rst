Interface of the hot-spot contour extractor
===========================================

The extractor takes an image swath of 2,048 pixels a row on ``s_pix_``, finds edge pixels with sub-pixel
offsets, links them into contours, measures the contours against design-edge gauges that arrive on
``s_gauge_``, and sends point, gauge and frame records on ``m_rec_``. Configuration and status travel on a
byte-wide ring on its own clock. This note gives everything that is seen at the ports and in the registers,
so that a testbench can be written from it. Where two requests can meet on one address or resource, the
outcome is given, or the order is stated to be free.

Conventions
-----------

* Columns ``x`` run west to east from 0 to 2,047 and rows ``y`` run from 0 (the frame's first row) downwards.
* A beat is one transfer of an AXI4-Stream port (``tvalid`` and ``tready`` both high at a rising edge of ``clk``).
* Bit fields are given as ``[high:low]``; unnamed bits are zero on output and must be zero on input.
* Signed fields are two's complement. ``>>>`` is an arithmetic shift right (it rounds towards minus infinity).

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Clock
     - Use
   * - ``clk``
     - in
     - 1
     -
     - core clock, 909 ps
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``s_pix_tdata``
     - in
     - 128
     - clk
     - pixel *i* of the beat in bits 16 *i* + 11 to 16 *i*, bits 16 *i* + 15 to 16 *i* + 12 zero
   * - ``s_pix_tvalid``, ``s_pix_tready``
     - in, out
     - 1
     - clk
     - handshake
   * - ``s_pix_tlast``
     - in
     - 1
     - clk
     - last beat of a row (beat 255)
   * - ``s_pix_tuser``
     - in
     - 2
     - clk
     - bit 0 on the first beat of a frame, bit 1 on the last beat of a frame
   * - ``s_gauge_tdata``
     - in
     - 64
     - clk
     - one gauge a beat
   * - ``s_gauge_tvalid``, ``s_gauge_tready``, ``s_gauge_tlast``
     - in, out, in
     - 1
     - clk
     - handshake, ``tlast`` on the last gauge of a frame's list
   * - ``m_rec_tdata``
     - out
     - 128
     - clk
     - records
   * - ``m_rec_tvalid``, ``m_rec_tready``, ``m_rec_tlast``
     - out, in, out
     - 1
     - clk
     - handshake, ``tlast`` on the frame-end record
   * - ``ring_clk``
     - in
     - 1
     -
     - ring clock, 10 ns, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - 1
     - async
     - ring reset, active low
   * - ``ring_in_data``, ``ring_in_valid``
     - in
     - 8, 1
     - ring_clk
     - bytes from the previous extractor
   * - ``ring_out_data``, ``ring_out_valid``
     - out
     - 8, 1
     - ring_clk
     - bytes to the next extractor
   * - ``scan_en``, ``scan_mode``
     - in
     - 1
     -
     - shift enable, test mode; both 0 in functional operation
   * - ``scan_in``, ``scan_out``
     - in, out
     - 17
     - clk, ring_clk
     - chains 0 to 15 on ``clk``, chain 16 on ``ring_clk``

Every data and handshake output comes straight from a flip-flop, and no data or handshake input reaches an
output within a cycle. ``s_pix_tready``, ``s_gauge_tready``, ``m_rec_tvalid`` and ``ring_out_valid`` come from
asynchronous-clear flip-flops, which the reset clears at once (see Resets). The ring clock must run at no more
than a quarter of the ``clk`` frequency.

Pixel stream
------------

A row is 256 beats of eight pixels, beat *b* carrying columns 8 *b* to 8 *b* + 7. A frame is 1 to 4,096 rows.
The input stage counts accepted beats modulo 256 from reset, and this count alone decides where a row ends.
The side-band bits are checked against it:

* ``tlast`` must be high exactly on beat 255.
* ``tuser[0]`` must be high exactly on beat 0 of a frame's first row, and only between frames.
* ``tuser[1]`` must be high exactly on beat 255 of a frame's last row.

Between frames, beats are taken and discarded until beat 0 arrives with ``tuser[0]`` high, which opens the
frame. Inside a frame, ``tuser[0]`` is ignored, and ``tuser[1]`` on a beat other than 255 is ignored. A
frame that reaches 4,096 rows without ``tuser[1]`` is closed after row 4,095. Each of these cases counts one
input error, and faults on one beat count separately:

* a ``tlast`` mismatch, on any beat, discarded beats included;
* a ``tuser[0]`` that is ignored (inside a frame, or between frames on a beat other than 0);
* a ``tuser[1]`` that is ignored (inside a frame on a beat other than 255, or between frames);
* a discarded beat 0, one error a discarded row;
* a forced close.

The beat that opens a frame belongs to it. Errors from the beat after frame *n* - 1 closes up to frame *n*'s
closing beat are reported in frame *n*'s frame-end record, and all are counted in the status register
``input_errors``. Pixel bits 15:12 are ignored.

``s_pix_tready`` falls only for back-pressure from the linkers (see Flow control), while a frame's first
edge row is due and its configuration copy has not been taken, and while five closed frames wait. The first
edge row is due with beat 0 of row 3. That beat waits in the input stage, which accepts at most two beats
after it, and ``s_pix_tready`` stays low until the copy has been taken (see Configuration ring). Frame
*n* + 2 uses the same copy as frame *n*, so while frame *n*'s records are held, for example by a missing
gauge list, the input stops in frame *n* + 2's row 3.

A frame of one to three rows has no edge row and is not stopped there. Such frames can close while the
records of earlier frames wait, and every frame keeps its own input-error count until its frame-end
record is sent. At most five closed frames wait for their frame-end records at once, the oldest
included. While five wait, the input holds ``s_pix_tready`` low, whatever the frames' heights, so a sixth
frame closes only after the oldest frame-end record has been sent. The input takes beats again within four
cycles of that record's last transfer, unless another of the stops above holds it.

Edge detection
--------------

All arithmetic is exact integer arithmetic on the 12-bit pixels *p*\ (*x*, *y*) of one frame. The reference
model computes the same values bit for bit.

Gradient
   For every pixel with 2 <= *x* <= 2,045 and 2 <= *y* <= *H* - 3 (frame height *H*), with smoothing weights
   *s* = (1, 4, 6, 4, 1) and derivative weights *d* = (-1, -2, 0, 2, 1) over offsets -2 to +2:

   * ``gx`` = (sum over *i*, *j* of *s*\ [*i*] *d*\ [*j*] *p*\ (*x* + *j*, *y* + *i*)) >>> 6
   * ``gy`` = (sum over *i*, *j* of *d*\ [*i*] *s*\ [*j*] *p*\ (*x* + *j*, *y* + *i*)) >>> 6

   Both lie within -3,072 to +3,071. The magnitude is *m* = \|\ ``gx``\ \| + \|\ ``gy``\ \|, at most
   6,143, and is stored in 14 bits.

Direction code
   With *ax* = \|\ ``gx``\ \| and *ay* = \|\ ``gy``\ \|: code 0 when 256 *ay* < 106 *ax*; code 2 when
   256 *ay* > 618 *ax*; otherwise code 1 when ``gx`` and ``gy`` have the same sign (or either is zero), and
   code 3 when their signs differ. The constants are tan 22.5 and tan 67.5 degrees in eighths of a bit.

   .. list-table::
      :header-rows: 1

      * - Code
        - Gradient
        - Neighbour (-)
        - Neighbour (+)
        - Unit step *u*
      * - 0
        - 0 degrees
        - (*x* - 1, *y*)
        - (*x* + 1, *y*)
        - (1, 0)
      * - 1
        - 45 degrees
        - (*x* - 1, *y* - 1)
        - (*x* + 1, *y* + 1)
        - (1, 1)
      * - 2
        - 90 degrees
        - (*x*, *y* - 1)
        - (*x*, *y* + 1)
        - (0, 1)
      * - 3
        - 135 degrees
        - (*x* - 1, *y* + 1)
        - (*x* + 1, *y* - 1)
        - (1, -1)

Non-maximum suppression and thresholds
   A pixel with 3 <= *x* <= 2,044 and 3 <= *y* <= *H* - 4 is an edge pixel when *m*\ 0 >= *m*\ (-),
   *m*\ 0 >= *m*\ (+) and *m*\ 0 >= ``t_low``, where *m*\ 0 is its magnitude and *m*\ (-), *m*\ (+) those of
   the two neighbours of its direction code. It is strong when also *m*\ 0 >= ``t_high``. Every other pixel,
   and every pixel within three of the swath's or the frame's border, is not an edge. Because the tests are
   not strict, both pixels of an exact tie are edges.

Sub-pixel offset
   With *a* = *m*\ 0 - *m*\ (-) and *b* = *m*\ 0 - *m*\ (+), both at least 0: when *a* + *b* = 0 the pixel
   is a flat peak. Otherwise *q* = floor(16 \|\ *a* - *b*\ \| / (*a* + *b*)), the magnitude is
   (*q* + 1) >> 1, and the offset *o* takes the sign of *a* - *b*. *o* lies within -8 to +8 and points
   towards neighbour (+) when positive. The divide is a restoring divide, one quotient bit a stage, in the
   manner of the Zip CPU integer divide (its unsigned restoring step), with the last stage giving the round
   bit.

Edge map
--------

The edge map holds one byte a pixel in 32 row slots, which the edge rows take in turn across frames. A
frame's row 0 takes the slot after the last row of the frame before, and a frame of one to three rows takes
none. With row 0 in slot *o*, edge row *e* takes slot *s* = (*o* + *e*) mod 32. Its word *b* holds columns
8 *b* to 8 *b* + 7, pixel *i* of the word in bits 8 *i* + 7 to 8 *i*, and is stored in bank
(*b* + 9 *s*) mod 32 at address 8 *s* + (*b* >> 5). A step's window therefore takes three banks, six at a
word boundary, and the writer takes one bank a word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 7
     - visited, set when a linker claims the pixel
   * - 6:5
     - direction code
   * - 4:0
     - offset *o*; ``10000`` no edge, ``10001`` flat peak (offset taken as 0)

A pixel that is not an edge is stored as 0x10. The map is internal. It is seen through the point records, which carry the direction and offset fields as
stored.

Linking
-------

The linked set of a frame is every edge pixel that is joined to a strong pixel of the same frame by a path
of edge pixels, each step of the path to one of the eight neighbours. Every pixel of the linked set leaves in
exactly one point record, and no other pixel does, whenever the frame-end record reports no truncation. When
it reports truncations, the records are a subset of the linked set, still with no pixel twice.

Seeds
   A strong pixel none of whose three neighbours in the row above is strong is a seed. Every strong pixel
   is joined to a seed by strong pixels, so seeding only these changes nothing in the linked set.

   Not every seed starts a trace, since a run of seeds along a row is claimed by the trace from its first
   seed. Seeds are taken in 16-pixel groups (columns 16 *g* to 16 *g* + 15). Within a group, a seed whose
   west neighbour is a seed not yet visited starts no trace. A group whose seeds form one run from its
   first column, where that run continues from the group before and the group before also began with a
   run continued from its own predecessor, starts no trace at all. A horizontal edge therefore starts at
   most two traces.

Traces
   A context traces from a seed, or from a branch entry, one pixel a step. Each step claims its centre pixel.
   A claim that finds the pixel already visited ends the trace. Travel directions are numbered 0 to 7 as
   east, south-east, south, south-west, west, north-west, north and north-east. After claiming a pixel
   reached in direction *D*, the candidates are the straight neighbour (*D*), the left diagonal
   ((*D* + 7) mod 8) and the right diagonal ((*D* + 1) mod 8). An open pixel is an edge pixel whose
   visited bit was clear when its word was read.

   * The straight neighbour is taken when it is open.
   * Otherwise a diagonal is taken when it alone is open.
   * When both diagonals are open, the choice depends on the revision (see below).
   * When no candidate is open, the trace ends.

   At a seed, and at the first step of a branch entry, there is no travel direction: the first open
   neighbour in direction order 0 to 7 is taken.

   The block ships in two revisions, which differ only where the straight neighbour is closed and both
   diagonals are open. The base revision takes the left diagonal there. The second revision, a late change,
   takes the diagonal on the side toward which the trace's previous step turned, and the left diagonal after
   a straight step. Each context keeps a turn record of two bits for this:

   .. list-table::
      :header-rows: 1

      * - Turn record
        - Previous step
        - Tie goes to
      * - 00
        - straight, or a first step
        - left diagonal
      * - 01
        - left diagonal
        - left diagonal
      * - 10
        - right diagonal
        - right diagonal

   A first step, from a seed or from the re-read of a branch entry, has no travel direction and records
   straight. Each pixel of a straight run (see below) is a straight step, so a run leaves the record straight.
   A trace that parks saves its record in bits 28:27 of its park entry, and the woken trace restores it in
   whichever context takes it up. A park entry that holds a pixel to be re-read, as a branch entry is,
   restores straight instead, because its first step again has no travel direction. A claim whose successor
   needs a row not yet written parks as such a re-read of its own pixel, rather than parking the successor,
   when it would also push a branch entry, and a branch entry's re-read always parks that way. Only the tie
   reads the record. The linked set and every result that does not depend on arbitration are therefore the
   same in both revisions, and only the paths of traces, with the segments they emit, may differ.

   A claimed pixel pushes one branch entry into the branch ring when it leaves an open neighbour that is
   not taken and that neither of these rules leaves to another step:

   * A neighbour that touches the successor (is one of its eight neighbours) is left to the successor's
     own step, which reads it. Where the successor lies in the word across a boundary, the rule does not
     apply.
   * A neighbour that touches the pixel of the trace's last entry is left to that entry's re-read. The
     last entry is the one that the context pushed last for the trace, into the branch or the park ring,
     since it took the trace up.

   A branch entry is popped later and the window of its pixel is read again, without a claim. The first
   open neighbour is taken as above, and the entry is pushed again while any open neighbour other than the
   successor remains, since a re-read leaves nothing to its successor. Nothing is pushed when no other
   neighbour is open.

   A straight step east or west onto lanes 1 to 6 of a word claims, in the same access, the open pixels
   that follow it without a gap, up to lane 6 going east or lane 1 going west, while the branch ring is not
   crowded. Each pixel of such a run counts as a step of its own for the rules above, with two
   differences. No neighbour of a run pixel is left to an earlier entry, and the pixels before the run's
   last one follow a rule of their own. Such a pixel pushes its entry only when neither of the two run
   pixels before it pushed one, because that entry's re-read reads its neighbours too. A run therefore
   pushes at most one entry for every three pixels, and these entries do not count as the trace's last
   entry.

Isolated seeds
   A seed with no other edge pixel among its eight neighbours can be reached by no trace. The dispatcher
   hands it to a context, which sends it as a one-point segment without a step and without a claim, so its
   visited bit stays clear. To find such seeds the dispatcher may read the rows above and below with the
   seed row, granted together or not at all. A seed in the outer columns of its group (16 *g* or
   16 *g* + 15) is traced as usual, and its trace ends after the claim.

   Either way the seed leaves as one point record with ``first`` and ``last`` set and a contour number of
   its own. It counts in the frame-end record's contours opened and points sent, and it is folded into the
   gauge whose tile holds it, like every other point.

Contours and segments
   Each seed whose claim succeeds, and each isolated seed, opens a new contour number. A seed's number is
   assigned at the successor choice that follows its won claim, rather than at the claim or when its point
   is sent. An isolated seed takes its number when it is handed to a context. Numbers count up from 0 in
   each frame, modulo 65,536, in the order of these events. Within one cycle the engines take theirs in
   engine order and an isolated seed takes the next. A frame's numbers are therefore exactly 0 to *C* - 1,
   where *C* is the frame-end record's contours opened, and each of them is carried by at least one point.
   Which seed gets which number, and the order in which numbers first appear on ``m_rec_``, are free.

   Branch traces carry the number of the trace that pushed them. A segment is the run of points that one
   context emits without a break. It ends when the trace ends or parks, and a woken trace starts a new one.
   The first point of a segment has ``first`` set, its last point has ``last`` set, and a one-point segment
   has both. Within a segment each point is one of the eight neighbours of the one before and carries the
   same contour number. A segment starts at a seed, or at a pixel next to a point of the same contour in
   another segment. Contour boundaries, the split into segments, and the order of records within a frame
   depend on arbitration and are free.

Parking and truncation
   A trace whose next window needs a row not yet written parks. It wakes once eight rows (``LINK_LAG``)
   beyond it are written, and at the latest at the frame's end. It wakes sooner, once the row below its own
   is written, while the park ring is crowded or holds a re-read filed under a row at least 16 rows before
   the row filed ahead of it. A step along the row of a seed released early (see below) needs the row below
   written through the next window's far word, and parks as a re-read of its own pixel while that word is
   missing.

   A parked trace waits in its engine's push register until the park ring has room for it and a row marker.
   A trace that must park while that register is still taken waits in its context instead, and goes on once
   its row or word is written or the register frees. While the park ring has room such a wait is a stall,
   which the register ends by itself within a few cycles. Once the ring is full it is a hold. A branch entry
   that finds the branch ring full holds in its context before it overflows into the park ring as a
   re-read, and stalls in the same way while its register is taken and the park ring has room. A context
   may begin to hold for a full park ring, or for the branch ring, only while fewer than 2 ``N_LINKERS`` - 1
   contexts hold, so that a context is left for the seeds and woken traces that the writer and the park ring
   wait for. Stalls are not counted and never become holds. A context that holds goes on holding while the
   seed ring is not nearly full. No new hold begins, and none goes on, while the seed ring is nearly full
   (120 of its 160 entries). Woken traces go to idle contexts before branch entries while three quarters of
   the park ring's words are taken, and otherwise after them once half the branch ring is taken.

   While a frame is written, its row *r* counts as replaced once row *r* + 30 has been written. That is
   one row before the writer may start on the row's slot, which leaves one row of margin against the
   writer's latency. Once the frame's last row is written, its last 32 rows stay until the next frame
   starts their slots, and a slot counts as started from the first word of the next frame's row. The next
   frame's rows take the slots in the order that further rows of the frame would, oldest row first, so a
   frame's last rows stay for as many written rows as rows within a frame do.

   These cases end a trace with a truncation, and each counts one in the frame-end record:

   * a woken trace whose window holds a replaced row;
   * a step up whose window would take in a replaced row (a climb into a replaced row);
   * a trace that steps into a row slot that the next frame has already started, as a woken trace can at
     the end of a frame (a climb into the next frame);
   * a trace that must park, or whose branch entry must overflow, while its engine's push register is held
     by a full park ring, and that may not hold in its context.

   The first three cases depend on how far a trace has fallen behind the writer, and they limit how far a
   contour can climb. The seeds of row *s* are released once row *s* + 8 (*s* + ``LINK_LAG``) is written, which
   is shortly after the input has taken row *s* + 11. Rows *s* - 21 to *s* + 8 are then present: the 32 row
   slots less the row that the writer may start next (*s* + 9, in the slot of row *s* - 23) and the row of
   margin (*s* - 22). A claim's window takes in the row above its pixel, and the writer writes one word a
   cycle, so it takes at least 256 cycles a row. A trace that starts from such a seed, or from its branch
   entries, therefore finds a pixel *k* rows above row *s* (*k* at most 20) intact when it claims the pixel
   within 256 (21 - *k*) cycles of the seed's release, and claims no pixel above row *s* - 20. While the seed
   ring is nearly full, the seeds of group *g* of row *s* are released early, once row *s* + 1 is written
   through word 2 *g* + 2 (word 255 for group 127), and the figures are 256 (28 - *k*) cycles and 27 rows.
   The seeds of a frame's last eight rows are released once its last row is written, and its rows then stay
   as given above, so the same figures hold at a frame's end.

   A claim comes after the trace's wait and its steps. A released seed, and a branch entry, waits until one of
   the 2 ``N_LINKERS`` contexts is idle and is taken in the order given above, and no seed that needs a trace
   starts while a quarter of the branch ring is taken. A step takes four cycles, five at a word boundary, and
   one more for each cycle in which a bank of its window is granted to another requester. A trace that starts
   *W* cycles after its seed's release and claims a pixel *k* rows above the seed's row with its *n*-th step,
   after *c* cycles of such bank waits, therefore claims it intact when *W* + 5 *n* + *c* <= 256 (21 - *k*).

   Climbing is judged for each 8-connected component of the linked set. A component climbs *k* rows when each
   of its pixels can be reached from a strong pixel along a path that never rises more than *k* rows above the
   lowest row it has passed, and *k* is the least such number. A crossing of row *r* is a maximal run of
   linked pixels, adjacent along row *r*, of which at least one has a linked pixel among its three neighbours
   in row *r* + 1. The park ring holds 256 traces, and each context one while the push registers hold the
   traces that wait for ring room, so a frame is within the crossing bound when no row of it has more than
   256 + 2 ``N_LINKERS`` crossings (268 with six linkers). A dense cluster is a block of 16 x 16 pixels that
   holds more than 80 edge pixels. While edge pixels stay within the density limit given under Flow control
   and form no dense cluster, the frame is within the crossing bound and ``m_rec_tready`` is never low, no
   ring fills and:

   * a component links in full when each of its pixels is claimed within 256 (21 - *k*) cycles of the
     release of the seed that it is traced from, *k* being the pixel's height above that seed's row;
   * a pixel claimed later may be cut by a climb into a replaced row, with one truncation for each trace that
     is cut;
   * every gauge whose tile holds no unsent linked pixel gives the result that the whole linked set would
     give.

   The conditions are those of the frame itself, whatever the frames before and after it hold. The testbench
   checks a stricter form of these bounds, in which every component that climbs 20 rows or fewer above its
   topmost strong pixel links in full and one truncation is allowed for each component that climbs more.

   Beyond the density limit or the crossing bound, in a dense cluster of edge pixels, such as a patch of tied
   edge pixels, or while the output is held, any of the cases above may truncate anywhere. A vertical grating
   of 384 lines is within the density limit of six linkers but not within the crossing bound.

Gauges
------

Each frame has one gauge list on ``s_gauge_``, the *k*-th list after reset belonging to the *k*-th frame.
``tlast`` ends a list. A list holds up to 256 gauges. Frame *n* + 1's list can load while frame *n* is
measured, and ``s_gauge_tready`` is low while both lists are held. It is also low while a list loads, for as
long as point lookups take the gauge buffers' cycles.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 10:0
     - ``x``, column of the design-edge point
   * - 22:11
     - ``y``, row of the design-edge point
   * - 24:23
     - normal code *n*, as the direction codes
   * - 25
     - ``null``: the beat holds no gauge (for an empty list, with ``tlast``)
   * - 63:26
     - zero

A gauge's window is the 64 x 64 tile that holds (``x``, ``y``), tile index (``y`` >> 6) x 32 + (``x`` >> 6).
The tiles of a list must rise strictly. A gauge whose tile does not lie above the last accepted one, and a
gauge that comes after 256 have been accepted, is dropped and counts one gauge error. Null beats are skipped
wherever they stand, without an error. Accepted gauges are numbered 0 up in list order.

Every point whose pixel lies in a gauge's tile is folded into that gauge. With the point at sixteenths
*P* = (16 *x* + *o* *ux*, 16 *y* + *o* *uy*), where (*ux*, *uy*) is the unit step of its direction code and
*o* is 0 for a flat peak, and the gauge at *G* = (16 ``x``, 16 ``y``), *dx* = *Px* - *Gx* and
*dy* = *Py* - *Gy*. The deviation is:

.. list-table::
   :header-rows: 1

   * - *n*
     - Deviation *v*
   * - 0
     - *dx*
   * - 1
     - ((*dx* + *dy*) x 181) >>> 8
   * - 2
     - *dy*
   * - 3
     - ((*dx* - *dy*) x 181) >>> 8

Each gauge keeps the count, minimum, maximum and sum of *v* over its points, empty at the start of its frame.
A gauge is flagged when its count is 0, its minimum is below -``tolerance`` or its maximum is above
``tolerance``, with ``tolerance`` from that frame's configuration copy.

Records
-------

``m_rec_tdata`` carries two 64-bit halves. The kind field in bits 63:62 of the low half names the beat.

Point beat (kind 01)
   The low half is a point record and the high half a second point record, or zero.

   .. list-table::
      :header-rows: 1

      * - Bits of a half
        - Field
      * - 63:62
        - 01
      * - 61
        - ``first`` of a segment
      * - 60
        - ``last`` of a segment
      * - 59:56
        - context, 2 x engine + context within the engine
      * - 55
        - frame bit
      * - 54:39
        - contour number
      * - 38:27
        - row *y*
      * - 26:16
        - column *x*
      * - 15:14
        - direction code
      * - 13:9
        - offset field as stored in the edge map
      * - 8:0
        - zero

Gauge beat (kind 10)
   One a gauge, in gauge order, after the frame's last point.

   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 63:62
        - 10
      * - 61
        - flagged
      * - 60
        - frame bit
      * - 59:52
        - gauge number
      * - 51:39
        - count
      * - 38:26
        - minimum (signed; 0 when the count is 0)
      * - 25:13
        - maximum (signed; 0 when the count is 0)
      * - 87:64
        - sum (signed)

Frame-end beat (kind 11)
   The frame's last beat, with ``m_rec_tlast`` high.

   .. list-table::
      :header-rows: 1

      * - Bits
        - Field
      * - 63:62
        - 11
      * - 60
        - frame bit
      * - 59:44
        - frame number since reset (modulo 65,536)
      * - 43:28
        - contours opened (modulo 65,536)
      * - 27:12
        - truncations (modulo 65,536)
      * - 11:4
        - input errors of the frame, as given under Pixel stream (saturating at 255)
      * - 87:64
        - points sent
      * - 95:88
        - gauge errors of this frame's list (saturating at 255)
      * - 104:96
        - gauges accepted

The frame bit is 0 for the first frame after reset and alternates, and the frame number starts at 0, so its
bit 0 equals the frame bit. The number of contours opened lies between the number of 8-connected components of
the linked set and the number of seeds. Points of one context leave in the order that the context emits them,
the low half of a point beat before its high half, and points of different contexts interleave freely. All of
frame *n*'s records leave before frame *n* + 1's. A frame's gauge beats follow all of its point beats, and its
frame-end beat follows them. Point beats of a frame may come in any order. A frame's gauge beats and its
frame-end beat never leave before the frame's last beat on ``s_pix_`` (the beat that closes it) has been
accepted.

Flow control
------------

``m_rec_tready`` may be low for any time. Back-pressure reaches the linkers, then the seed queue, and then
``s_pix_tready``. A frame's records are sent once its gauge list has been taken, so a missing list holds the
frame.

The block accepts at least 8,000 pixels per 1,000 cycles in which ``s_pix_tvalid`` is high, provided that
edge pixels, weak and strong, are at most one in 32 per linker (``N_LINKERS`` in 32 of all pixels, border
rows included) and ``m_rec_tready`` is never low. This bound on edge pixels is the density limit that
the rest of this note refers to.

The bench's sustained workload run (``+test=workload``) measures the figure as ``pixels_per_kcycle``. It
plays the ``workload`` and ``speckle`` cases back to back with the output always ready and no input gaps.
It counts the accepted beats, at eight pixels each, and the cycles with ``s_pix_tvalid`` high, over both
cases together, and prints it for sign-off, which judges it against the limit of 8,000. The two cases as a
whole are within the density limit.

Configuration ring
------------------

A packet is four bytes on consecutive ``ring_clk`` cycles with ``ring_in_valid`` high. A byte counter counts
valid bytes 0 to 3 and is cleared by any cycle with ``ring_in_valid`` low, so a gap restarts framing.
Packets may follow each other without a gap.

.. list-table::
   :header-rows: 1

   * - Byte
     - Field
   * - 0
     - bits 7:6 operation (00 write, 01 read, 10 response, 11 reserved), bits 5:0 hop count
   * - 1
     - register address
   * - 2
     - data, bits 7:0
   * - 3
     - data, bits 15:8

A byte taken from ``ring_in_`` at a rising edge of ``ring_clk`` is on ``ring_out_`` from that edge to the
next, so the next extractor takes it one edge later. A write or read with a hop count above 0 is forwarded
with the count less one. One with a hop count of 0 is for this extractor: it is forwarded as a response
(operation 10, hop count 0) carrying, for a write, the data written and, for a read, the register's value.
Responses and reserved packets are forwarded unchanged. A write takes effect when its byte 3 arrives. A packet
cut short by a gap has no effect here.

.. list-table::
   :header-rows: 1

   * - Address
     - Register
     - Access
     - Reset
     - Use
   * - 0x00
     - ``ident``
     - read
     - 0x5CE0 + ``N_LINKERS``, 0x5CF0 + ``N_LINKERS`` in the second revision
     - block identity and revision
   * - 0x01
     - ``t_low``
     - read, write
     - 200
     - weak threshold, bits 13:0
   * - 0x02
     - ``t_high``
     - read, write
     - 600
     - strong threshold, bits 13:0
   * - 0x03
     - ``tolerance``
     - read, write
     - 16
     - gauge tolerance in sixteenths, bits 11:0
   * - 0x08
     - ``frames``
     - read
     - 0
     - frame-end records sent since ``rst_n``, modulo 65,536
   * - 0x09
     - ``contours``
     - read
     - 0
     - contours opened, from the last frame-end record sent
   * - 0x0A
     - ``truncations``
     - read
     - 0
     - truncations, from the last frame-end record sent
   * - 0x0B
     - ``input_errors``
     - read
     - 0
     - input errors counted since ``rst_n``, saturating at 65,535
   * - 0x0C
     - ``gauge_errors``
     - read
     - 0
     - gauge errors of the lists whose frames have sent their frame-end records since ``rst_n``,
       saturating at 65,535

Unused bits read as 0. Writes to read-only or unused addresses change nothing, and reads of unused
addresses give 0.

``contours`` and ``truncations`` are copies of those frame-end fields and wrap as they do.
``input_errors`` and ``gauge_errors`` stop at 65,535 and count every error, also past the 255 at which the
frame-end fields stop. ``input_errors`` holds every error counted at the input up to the frame-end transfer
that renewed the snapshot, so it can include errors that a later frame-end record reports.

The core takes a copy of ``t_low``, ``t_high`` and ``tolerance`` when a frame opens, by a request and
acknowledge handshake across the clocks, and keeps two copies selected by the frame bit. A copy stays in use
until its frame's frame-end record has been sent, also for a frame of one to three rows, which has no edge
row. When a frame opens while the frame two before it still uses its copy, the request waits until that record
has been sent. A request that comes while the request of the frame two before still waits joins it, so one
copy serves both frames and stays in use until the later of them has sent its frame-end record.

The copy is taken at most 4 ``ring_clk`` cycles and 7 ``clk`` cycles after its request, which is the beat that
opens the frame or, for a request that waits, the frame-end transfer that ends the wait. While the other
copy's handshake is under way, this can grow to 12 ``ring_clk`` cycles and 16 ``clk`` cycles. The copy holds,
for each register, the last write whose byte 3 arrived before the ring side answered the request. The status
registers are renewed after each frame-end record has been sent, by a second handshake, and each read gives
one whole snapshot. The snapshot is renewed at most 4 ``ring_clk`` cycles and 2 ``clk`` cycles after the
frame-end transfer, or 12 ``ring_clk`` cycles and 10 ``clk`` cycles while the renewal for an earlier record is
still under way.

Resets
------

Each reset asserts at once and is released through a two-stage synchroniser in its own clock domain. Both
stages are flip-flops with an asynchronous clear from the pin, so the pin reaches the logic only through
them. The logic behind a reset acts from the third rising edge of its clock after the pin rises. While
``scan_mode`` is high the second stage loads 1 at the first edge, and the logic acts from the second edge.
A ring byte that arrives at an earlier edge is dropped and not forwarded.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
     - Keeps
     - Minimum length
   * - ``rst_n``
     - all core state: frames in progress, gauge lists, queues, linkers, statistics, configuration copies
       (to the reset values of the registers), the pending records
     - the ring node and its registers, and the status snapshot of a frame whose frame-end record was sent,
       which is delivered after the reset
     - 4 ``clk`` cycles
   * - ``ring_rst_n``
     - the ring node: framing, the registers (to their reset values), the status snapshot, and a snapshot
       still on its way from the core
     - all core state and the configuration copies already taken
     - 4 ``ring_clk`` cycles

The minimum lengths cover the synchroniser, the clock gates, which are held open during reset, and the one
clock edge that every synchronous-reset register needs. Neither reset has to wait for a handshake across the
clocks. A request in flight when one side resets is answered once both sides are out of reset, and the
configuration copy it takes then holds the ring side's values at that moment.

No transfer completes at a rising edge of ``clk`` that comes 1.0 ns or more after ``rst_n`` falls, since
``s_pix_tready``, ``s_gauge_tready`` and ``m_rec_tvalid`` are then low. The same holds for ``ring_out_valid``
and a rising edge of ``ring_clk`` 1.0 ns or more after ``ring_rst_n`` falls. These flip-flops stay clear
until the synchroniser releases, so no port accepts a transfer while the logic behind it is in reset.
``s_pix_tready`` and ``s_gauge_tready`` rise at the first edge at which the logic acts.

Scan
----

With ``scan_mode`` high the reset synchronisers release as given under Resets, and the clock gates are
opened by ``scan_en``. With ``scan_en`` high, every scan flip-flop of chain *c* shifts from ``scan_in[c]``
to ``scan_out[c]`` on its clock's rising edge. Chains 0 to 15 run on ``clk`` and chain 16 on ``ring_clk``.
The asynchronous-clear handshake flip-flops and the reset synchronisers are on no chain.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Resource
     - Requests
     - Outcome
   * - edge-map banks
     - steps of several contexts, the writer and the seed dispatcher in one cycle
     - The writer's word takes its bank in the cycle in which it is written. One rotating priority order
       then grants whole requests only, and which step goes first is free. A request is refused for the
       writer's bank, for a bank in which a claim granted in the cycle before writes back and for a bank
       granted ahead of it, and a claim also when the writer's word takes its centre bank in the cycle of its
       write-back. The requester on top stays on top until it is granted. While it is refused, no claim below
       it whose write-back would fall in its window is granted in that cycle, so apart from the writer's
       cycles it waits at most one cycle. The writer refuses one request in at most three cycles in a row,
       within a frame and across its end, because it completes a frame's last rows one word a cycle and
       leaves out the last two words of the last row, whose two cycles pass without a word before the next
       frame's first.
   * - one pixel
     - two contexts claim it
     - Exactly one claim succeeds, and which one is free.
   * - one edge-map word
     - a claim, and a read of the same word by another step
     - There is no write-back buffer. A claim is written back in its data stage while the grant holds the
       bank in that cycle, so a read granted after the claim returns the visited bit set. A step at a word
       boundary reads its far words in the same access as its claim.
   * - edge row overwrite
     - the writer, and a running trace, a waiting seed entry or a waiting branch entry whose window, or one
       of the three rows above it, holds the row
     - The writer waits. It never waits for a parked trace. No claim is granted whose write-back would meet
       the writer's word in its bank, so no write-back is dropped.
   * - seed, branch and park rings
     - push and pop in one cycle
     - Taken on alternate cycles. Each ring is first in, first out.
   * - park ring room
     - parked traces of several engines while the ring has little room
     - Each waits in its engine's push register, and the ring takes them one at a time in rotating engine
       order, each once two words are free. A further trace of an engine whose register is taken waits in
       its context or ends with a truncation, as given under Parking and truncation.
   * - gauge statistics
     - two points of one gauge, in one cycle or in consecutive cycles, or consecutive points of one context
       and one gauge
     - Both fold in exactly as if one after the other, since count, minimum, maximum and sum do not depend
       on the order. Two points of one cycle, and a context's two consecutive points of one gauge, fold in
       as one update.
   * - gauge statistics
     - two updates of different gauges whose numbers have the same parity (one statistics macro), in one
       cycle
     - One of them folds in a cycle later, with the same result.
   * - gauge buffers
     - a loader word and the point lookups of one cycle
     - The lookups go first. The word is written into each buffer in a cycle that leaves that buffer free,
       and ``s_gauge_tready`` is low while four words wait.
   * - tile-row table
     - misses of both lookup lanes in one cycle
     - Both lanes wait. Lane 0's tile row is filled first and both look up again, so a double miss on one
       tile row takes one fill and on two tile rows two fills, one after the other. No result changes.
   * - output
     - point records of several contexts, gauge results, the frame-end record
     - Points in any order, up to two a beat, then gauges in order, then the frame-end record.
   * - frames
     - frame *n* + 1's rows and gauges while frame *n* is still linked
     - Frame *n* + 1's rows are written and its gauges loaded, but its seeds wait until frame *n*'s
       frame-end record has been sent. A step of frame *n* that reads a row slot already started by frame
       *n* + 1 ends with a truncation, and its claim is not written back when its centre row's slot had
       started, so no visited bit reaches frame *n* + 1's rows. No row of a later frame is written until
       frame *n*'s record has been sent, so frames of one to three rows in between, which take no row, can
       leave the writer waiting.
   * - registers
     - a ring write and a configuration copy
     - The copy holds every write whose byte 3 came before the answer.
