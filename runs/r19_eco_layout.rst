Late change: base nets for a scripted insertion
===============================================

The late change alters the tie-break of the successor choice (interface specification, Traces). On the routed
base the present layout stage has the design take on the whole resynthesized netlist, which adds or moves 7,811
cells against the limit of 150 and ends 257.5 ps short of the clock. We planned to replace it by a script that
makes the change where it enters: a few gates after the nets of ``next_direction``, so that a tie after a right
turn takes ``right_direction`` where the base takes ``left_direction`` (``next_direction`` + 2 modulo 8), the
24 turn-record flops on existing clock leaves and scan chains, ``next_turn`` into the records and the turn bits
of the park entry, and bit 4 of the block identity. Before writing the edit we looked for the base nets that it
needs by their function, and tested whether the rest of the choose stage reads ``next_direction``. It does not,
so the edit was not written. The base is the one that ``make views THREADS=8`` builds at 937ea38.

Method
------

``make eco-nets`` runs the analysis:

* Copies of the base RTL and of the patched RTL keep the wires of ``eco/keep.patch``: the open signals,
  ``next_direction``, ``found`` and the branch flag of the choose module, the linker's step directions and its
  branch, park and fire decisions, the contexts' load and step enables, ``task_turn`` and the identity decode.
  Both are synthesized with their module borders kept, because the flow's optimization across the borders
  drops kept wires.
* ``scripts/eco_nets.py`` evaluates these netlists and the routed netlist with the kit's Liberty functions on
  8,192 random states of registers, macro outputs and ports, 64 states a machine word. A kept wire and a base
  net are paired when their values are equal or complementary on every state. The cover registers are drawn
  near the centre, because on fully random states no neighbour is ever covered.
* Every base net that carries an engine's ``next_direction`` (89 nets with their buffered and inverted copies)
  then takes the patched copy's value, as an insertion that moves their loads would give, and the next states
  of all registers are compared with the patched synthesis again.

Random states reach only part of the change, so the register counts below are lower bounds.

Nets found
----------

.. list-table::
   :header-rows: 1

   * - Wire
     - Needed for
     - Base nets
   * - ``straight_open``, ``left_open``, ``right_open``
     - the tie condition
     - none in any engine
   * - ``next_direction[2:0]``
     - the insertion point
     - every engine, one to seven copies a bit
   * - ``neighbours[7:0]``, ``first_step``
     - building the tie condition
     - every engine
   * - ``successor_early``, the taken mask, ``want_branch``
     - the branch rule
     - none, but ``want_branch`` in engine 2
   * - load and step enables of each context
     - the turn records' inputs
     - none
   * - ``task_turn``
     - the turn records' inputs
     - none, nothing reads it in the base
   * - identity decode (address 0)
     - identity bit 4
     - present, inverted; bit 4 of the read value has no net

The wires that the change alters but whose base nets do not follow the inserted ``next_direction``, from the
report:

.. code-block:: text

   u_linking.u_link_g[0].u_linker.go_on: 3 of 3 nets, such as u_linking.u_link_g[0].u_linker._02993_
   u_linking.u_link_g[0].u_linker.park_pixel: 2 of 2 nets, such as u_linking.u_link_g[0].u_linker._03074_
   u_linking.u_link_g[0].u_linker.push_branch: 2 of 2 nets, such as u_linking.u_queues._3628_
   u_linking.u_link_g[0].u_linker.step_down: 1 of 1 nets, such as u_linking.u_link_g[0].u_linker._02983_
   u_linking.u_link_g[4].u_linker.fire: 18 of 18 nets, such as net18081
   u_linking.u_link_g[5].u_linker.step_up: 1 of 1 nets, such as u_linking.u_link_g[5].u_linker._03216_

A separate look-up on the same states found the travel direction of the chosen context and most of its
one-hot decodes as base nets too. In all, the step directions of engines 0, 1, 3 and 5 and the branch or park decisions of every engine are built
beside ``next_direction`` from the neighbours and the direction. Before the insertion 100 registers have
another next state than in the patched synthesis; after it 35 still do, in the branch entries, states, claims,
directions, columns and cover registers of the engines and in the queues' reservations and the truncation
count.

Cause
-----

Two things stand in the way. The branch rule leaves out the neighbours of the successor, so with the other
successor the branch flag changes too, and with it the branch and park pushes, ``go_on`` and the fire of the
step. And the base synthesis optimizes across module borders, so the choose module is folded into its
consumers: the open signals are gone, and the step directions and the branch flag are formed from the
neighbours directly. The choose module synthesized alone behaves the same way, since moving the loads of its
``next_direction`` outputs leaves its branch flag wrong.

An area synthesis with the flow's cells gives the size of the logic that an engine would need from nets that
the base has:

.. list-table::
   :header-rows: 1

   * - Logic of one engine
     - Cells
   * - tie condition from the neighbours and the direction decodes, new ``next_direction``, ``next_turn`` and
       the inputs of the two contexts' turn records
     - 40
   * - the same without the turn records, with the branch flag rebuilt for the tie from the neighbours
     - 74
   * - the patched choose module alone, for comparison (the base's is 80)
     - 79

Six engines need 240 cells for the first row, and 24 turn-record flops, before the step directions, the
branch flag and the decisions that bypass ``next_direction`` are rebuilt. The limit of 150 cannot be met by an
insertion on this base. A synthesis of the patched RTL that follows the base synthesis' own choice of
operators (480 of 560 operators as in the base) left 10,343 cells without a function in the base, against
10,081 for the plain synthesis, so it was not laid out either.

Trial: a base that holds both revisions
---------------------------------------

The change fits the limit if the base already holds its logic. ``r19_revision_select_rtl.patch`` beside this
record applies the patch of the late change to the frozen RTL behind a revision select: the tie of the choice
and the turn record's value follow the turn only while ``revision`` is set, and bit 4 of the identity gives
it. The select comes from one kept tie cell behind a wrapper (``hsce_revision``), so synthesis can't fold it,
and is registered once in each clock domain. A first version fed the tie cell to the logic directly. The
floorplan step then split it by load into 21 tie cells, and timing took their constant for granted, so the
second revision's paths were never repaired: swapping those 21 cells left setup at -155.0 ps. Registered,
the select is two tie cells, and both revisions are timed.

We built the registered version from a copy of the tree in a build folder of its own, at eight threads, and
swapped its two tie cells with ``r19_revision_swap.tcl`` (beside this record), which finds them at the data
inputs of the revision registers, routes the two nets again and finishes as the late change's stage does. The
copy bounded the macro clock check at 17 ps and let one gcell edge over capacity pass, after the first version
stopped on them. The registered version needs neither: its macro clock pins lie within -6.4 to +9.4 ps and
its global route leaves no edge over capacity.

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Base with the revision select
     - Its late change (two tie cells swapped)
   * - synthesized cells, registers
     - 93,414, 18,271
     - 93,226, 18,297
     - -
   * - synthesized area (um2)
     - 48,996.1
     - 49,016.4
     - -
   * - setup, slow corner (ps)
     - +14.4
     - +14.5
     - +14.5
   * - hold, slow and fast corners (ps)
     - +25.8, +12.0
     - +12.4, +6.4
     - +12.4, +6.4
   * - router violations
     - 0
     - 0
     - 0
   * - standard cells added or moved
     - -
     - -
     - 0 (2 resized)

.. code-block:: text

   logic  added 0  removed 0  moved 0  resized 2
   scan flops in chains: 18289 before, 18289 after
   PASS eco_count: 0 standard cells added or moved, limit 150

The paired proof of the swapped layout against the synthesized patched RTL names the two revision registers
as registers without a partner, since the patched RTL has none. With each of them replaced in the netlist by
the value that it holds from the first clock on (its data input is the tie cell), the same proof passes:

.. code-block:: text

   Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode strict, register by register, assuming inputs held at constants: scan_en=0; ...

Not run on this trial: the bench and the proofs of its RTL, the sign-off checks of either layout, the scan
flush, the four-state reset (the revision registers are unknown until the first clock edge) and the views.

The stage as it stands
----------------------

``make eco-layout THREADS=7`` at 937ea38 on the same base, ``make check-eco-count`` and ``make eco-equiv``:

.. code-block:: text

   logic  added 5613  removed 2631  moved 2198  resized 7509
   scan chains, flops before and after: ... 8: 1129 1149, ... 10: 1128 1132, ...
   scan flops in chains: 18263 before, 18287 after
   FAIL eco_count: 7811 standard cells added or moved, limit 150
   PASS equiv eco_synth: .../eco/hsce/results/asap7/hsce/base/1_2_yosys.v equals the RTL
   PASS equiv eco_layout: .../eco/hsce/results/asap7/hsce/eco/6_final.def equals .../base/1_2_yosys.v

.. list-table::
   :header-rows: 1

   * - Figure
     - Base
     - Late change
   * - setup, slow corner (ps)
     - +14.4
     - -257.5 (total -258,987.5)
   * - hold, slow and fast corners (ps)
     - +25.8, +12.0
     - +23.2, +9.5
   * - shortest clock period (ps)
     - 894.6
     - 1,166.5
   * - router violations
     - 0
     - 0
   * - standard cells added or moved
     - -
     - 7,811
   * - equivalence with the patched RTL
     - -
     - both proofs pass

The 24 turn-record flops join the clock leaves of their engines and chains 8 and 10. ``signoff run
signoff/hsce-eco.toml --only lock,frozen,equiv,goals --out build/signoff/eco-partial -j 2`` on this layout:

.. code-block:: text

   PASS  lock         1 of 1 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 165 s
   FAIL  frozen       6 of 7 items passed, 246 s
           fail placement: 4829 changes: hold21279 (was 222.696 71.01 MX, is 222.264 70.74 R0), ...
           note: clock_tree: frozen.except allows 24 changes
   FAIL  goals        0 of 3 items passed, 0 s
           fail eco_cells_added_moved: 7811 (at most 150)

The other two goals (throughput and die area) take figures of checks that this partial run leaves out.

``--only slack,electrical --out build/signoff/eco-timing -j 2``, with extracted parasitics and 5% OCV:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 1096 s
   OPEN  slack        47 of 48 items passed, 1098 s
           fail setup/func/SS: -0.23781 ns (at least 0), u_linking.u_link_g[5].u_linker.state[0][0]$_DFFE_PP_/QN to u_linking.u_link_g[5].u_linker.request_word_q[0]$_DFFE_PP_/D; 2710 of 40212 endpoints miss, by 221 ns in all
   figures: period_ns=0.909 setup_slack_ns=-0.23781 hold_slack_ns=0.009169

The miss is the link loop of the engines, from a context's state through the new choice to the next request.

Open
----

* The cell count of the late change, 7,811 of at most 150 added or moved, and its setup slack of -257.5 ps
  are listed in ``signoff/pending``. The change fits the limit only on a base that already holds its logic,
  as in the trial above, where the late change swaps two tie cells, keeps setup at +14.5 ps and is proved
  equal to the patched RTL. That changes the frozen RTL and layout and needs a new base sign-off, so it is a
  decision for the project, not part of this run.
* Not run: the scripted edit, its layout and proofs, and a new frozen table for it.
