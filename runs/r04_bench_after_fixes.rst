Bench after the first linking and back-end fixes
================================================

The bench ran again on commit 1ecf300 (``signoff run signoff/hsce.toml --only lock,design,bench``), after
the fixes to frame completion in the linking unit, the status snapshot through a core reset, the seed hold
and the queue clock, and with the bench now driving its inputs from the falling edge. Four of eleven runs
pass: ``grating``, ``frames``, ``backpressure`` and ``reset_min``. Both vertical runs measure exactly 8,000
pixels per thousand cycles.

.. code-block:: text

   fail run/test=workload: frame 0 (case workload frame 0): 224 truncations reported
   fail run/test=boundary: frame 0 (case word_boundary frame 0): 28 truncations reported
   fail run/test=overlap: frame 0 (case overlap frame 0): 109 truncations reported
   fail run/test=input: frame 0 (case flat_peak frame 0): 156 truncations reported
   fail run/test=density: density_pixels_per_kcycle is 5784 pixels a kilocycle
   fail run/test=resets: frame 1 (case workload frame 0): 228 truncations reported
   fail run/test=transfer: watchdog: still running after 400000 cycles

The false truncations remain the main fault. They come with dense or diagonal edges and word-boundary
windows, not with vertical contours, which points at the truncation rule of the linkers rather than at the
rings. The transfer run hangs after a core reset 34 cycles after a frame-end record. Horizontal density is
unchanged at 5,784. All stay listed in signoff/pending.
