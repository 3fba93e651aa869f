First whole bench on the RTL
============================

The top-level bench ran its eleven runs on the whole RTL (``signoff run signoff/hsce.toml --only
lock,design,bench``, commit f71775e). Five of fifteen bench items passed, and ten runs failed. The failures
fall into four groups.

.. code-block:: text

   fail run/test=workload: frame 0 (case workload frame 0): 223 truncations reported
   fail run/test=frames: frame 1 (case back_to_back frame 0): 0 contours opened
   fail run/test=transfer: frame 0 (case single_frame frame 0): 4 gauges accepted, expected 5
   fail run/test=backpressure: watchdog: still running after 400000 cycles ... s_pix_tready 0

* Truncations on frames where no ring can fill and no trace climbs (workload, boundary, overlap, flat
  peaks). These cut the linked set and are a fault of the linking unit.
* A run's second frame ends at once with no points, so link completion does not wait for the writer to
  finish the frame.
* After a reset in mid-traffic the gauge results are shifted by one. The bench's gauge driver resumes a
  list that the reset should have dropped, so the bench's bookkeeping after a reset is under review as well
  as the design.
* A hang under output back-pressure with a long weak edge.

The horizontal-density run measured 5,752 pixels per thousand cycles against the target of 8,000, so the
straight-run claim does not yet remove the one-bank limit of review case S4.

Each failing run stays in the bench and is listed as pending in signoff/pending until it passes.
