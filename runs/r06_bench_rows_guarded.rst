Bench after the row guards
==========================

Commit d9216a3 guards three rows above every waiting window from the writer, parks a claim that needs a row as a
re-read and counts a bank present until the next frame turns its tag. The bench
(``signoff run signoff/hsce.toml --only lock,design,bench -j 4``) then passes eight of twelve runs
(``grating``, ``boundary``, ``frames``, ``input``, ``overlap``, ``backpressure``, ``reset_min``, ``transfer``).

.. list-table::
   :header-rows: 1

   * - Run
     - Result at d9216a3
   * - workload
     - 3,702 pixels a kilocycle against 8,000, and one truncation in each of frames 0 to 3 of the workload case
   * - resets
     - one truncation in frame 1 (workload frame 0)
   * - claims
     - twelve truncations in frame 3 (the blobs case)
   * - density, horizontal edge every eight rows
     - 5,547 pixels a kilocycle against 8,000
   * - grating and vertical edges
     - 8,000 pixels a kilocycle each

The lost pixel under random output stalls and the reset hang of r05 no longer show. The four failures stay
listed in signoff/pending.
