Bench after fewer branch entries
================================

Commit 8eb795f pushes fewer branch entries, shares the park row markers and widens the branch ring. The bench
(``make signoff-function`` in a clean clone) then passes three of eleven runs (``grating``, ``frames``,
``reset_min``), and false truncations fall to about a third.

.. list-table::
   :header-rows: 1

   * - Run
     - r04 (1ecf300)
     - r05 (8eb795f)
   * - workload truncations
     - 224
     - 71
   * - boundary truncations
     - 28
     - 4
   * - overlap truncations
     - 109
     - 14
   * - flat-peak truncations
     - 156
     - 66
   * - horizontal density, pixels a kilocycle
     - 5,784
     - 5,609
   * - backpressure
     - pass
     - one pixel of 5,655 not sent, with no truncation reported

The lost pixel under random output stalls is a new fault: the specification allows a shorter linked set only
with a truncation reported. The reset hang of ``transfer`` remains. All stay listed in signoff/pending.
