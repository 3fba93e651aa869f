Runs
====

Every run that decided something, newest last. Slack is in ps at the slow corner for setup and at the fast
corner for hold, with ideal clocks before the clock tree and extracted wires after routing. A dash means the stage was not reached.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC
     - Area (um2)
     - Record
   * - r01 trial synthesis, four engines
     - f71775e
     - synthesis
     - -170 (estimate)
     - -
     - -
     - -
     - -
     - 46,153
     - ``r01_trial_synthesis.rst``
   * - r01 trial synthesis, six engines
     - f71775e
     - synthesis
     - -199 (estimate)
     - -
     - -
     - -
     - -
     - 47,662
     - ``r01_trial_synthesis.rst``
   * - r02 placement, six engines
     - 503ff1d
     - detailed placement
     - +3.2
     - 0
     - -8.2
     - -
     - -
     - 50,670
     - ``r02_placement.rst``
   * - r03 first whole bench
     - f71775e
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r03_first_bench.rst``
   * - r04 bench after first fixes
     - 1ecf300
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r04_bench_after_fixes.rst``
   * - r05 bench, fewer branch entries
     - 8eb795f
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r05_bench_fewer_branches.rst``
   * - r06 bench, row guards
     - d9216a3
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r06_bench_rows_guarded.rst``
   * - r07 bench, horizontal density
     - 767245d
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r07_bench_density.rst``
   * - r08 first routed design, whole sign-off at d1472aa
     - aa0d82e
     - GDS
     - +7.7
     - 0
     - +8.3
     - 0
     - 0
     - -
     - ``r08_first_routed.rst``
   * - r09 workload rate limits
     - c476bb1
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r09_workload_limits.rst``
   * - r10 whole sign-off, SIGNOFF OPEN (throughput goal)
     - 187fcaf
     - GDS, sign-off
     - +14.8
     - 0
     - +12.8
     - 0
     - 0
     - 53,657
     - ``r10_whole_signoff.rst``
   * - r11 workload at the density limit of six linkers
     - 2bf5f73
     - RTL simulation
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r11_workload_density.rst``
   * - r12 hold repair on the r10 layout, clock tree stage rebuilt to before repair
     - 187fcaf
     - clock tree (analysis)
     - -
     - -
     - -95.2 before repair
     - -
     - -
     - -
     - ``r12_hold_repair.rst``
   * - r13 macro clocks on the register tree, partial sign-off (lock, slack, clocks, electrical)
     - 0095fe5
     - GDS, views
     - +22.0
     - 0
     - +11.1
     - 0
     - 0
     - 53,790 (final report)
     - ``r13_macro_clock.rst``
   * - r14 grant model of the edge-map bank order
     - b6fb62a
     - model outside the tree
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r14_grant_model.rst``
   * - r16 whole sign-off with the macro clocks on the tree, SIGNOFF OPEN (workload at the limit)
     - ffe4d27
     - GDS, sign-off
     - +22.0
     - 0
     - +11.1
     - 0
     - 0
     - 53,790
     - ``r16_whole_signoff.rst``
   * - r15 bank order in the RTL (trial, not laid out)
     - 928f4f3 (patch in runs/)
     - RTL simulation, synthesis
     - +7.0 estimate
     - -
     - -
     - -
     - -
     - 100,444 cells
     - ``r15_bank_order_rtl.rst``
   * - r17 two-point merger and EPE intake in the RTL (trial, not laid out)
     - 7160d78 (patch in runs/)
     - RTL simulation, synthesis
     - +1 estimate
     - -
     - -
     - -
     - -
     - 101,062 cells
     - ``r17_two_point_intake.rst``
   * - r18 bank order, two-point intake and linking fixes in the RTL (trial, global route only)
     - 4a9f984 (patch in runs/)
     - RTL simulation, synthesis
     - 0 estimate
     - -
     - -
     - -
     - -
     - 107,774 cells
     - ``r18_linking_rate.rst``
   * - r19 late change on the routed base: nets for a scripted insertion, and the stage that takes on the
       whole netlist (7,811 cells added or moved)
     - d67b3bd
     - analysis; GDS of the late change
     - -257.5
     - -258,987.5
     - +9.5
     - 0
     - 0
     - -
     - ``r19_eco_layout.rst``
   * - r19 trial base with a registered revision select, and its late change of two swapped tie cells
     - 5aa7a7e (patch and swap script in runs/)
     - GDS of both, outside the tree
     - +14.5
     - 0
     - +6.4
     - 0
     - 0
     - 49,016 synthesized
     - ``r19_eco_layout.rst``
   * - r20 whole sign-off with the review's bench cases, SIGNOFF OPEN (workload, grating and density runs)
     - 23583b9
     - GDS, sign-off
     - +22.0
     - 0
     - +11.1
     - 0
     - 0
     - 53,790
     - ``r20_whole_signoff.rst``
   * - r21 late change with the timing repair in steps (7,811 to 17,342 cells added or moved)
     - see record
     - GDS of the late change
     - -67.6
     - -33,992.4
     - +13.1
     - 0
     - 0
     - -
     - ``r21_eco_staged_repair.rst``
   * - r22 whole sign-off of the late change, SIGNOFF OPEN (slack, frozen, goals and the base's bench rows)
     - c938e9a
     - GDS, sign-off
     - -56.2
     - -20,150
     - +10.8
     - 0
     - 0
     - -
     - ``r22_eco_signoff.rst``
   * - r23 write-back buffer and a request register a context in the RTL of r18 (trial, not laid out)
     - fef02fb (patch in runs/)
     - RTL simulation, synthesis
     - +6 estimate
     - -
     - -
     - -
     - -
     - 114,101 cells
     - ``r23_write_back_buffer.rst``
   * - r24 late change: its own cells legalized between the repair's steps (15,603 cells added or moved)
     - 317f150
     - GDS of the late change
     - -53.7
     - -7,300.0
     - +12.4
     - 0
     - 0
     - -
     - ``r24_eco_timing.rst``
   * - r25 release run, ``make signoff`` from a clean checkout: base SIGNOFF OPEN, late change FAIL on its stale record
     - 9e05697
     - GDS, sign-off of both revisions
     - +22.0 (late change -39.1)
     - 0 (late change -2,538)
     - +11.1 (late change +9.8)
     - 0
     - 0
     - 53,790
     - ``r25_release_run.rst``
   * - r26 the late change's sign-off with --record on r25's build, SIGNOFF OPEN
     - ca949e7
     - sign-off
     - -39.1
     - -2,538
     - +9.8
     - 0
     - 0
     - -
     - ``r25_release_run.rst``
   * - r27 layout of the RTL frozen again on run r18 (trial): outline by die and core, tree evened out for two SRAM clocks, M6 whole over the SRAMs
     - b70eda6
     - GDS, views
     - +1.6
     - 0
     - +9.7
     - 0
     - 0
     - 56,448
     - ``r27_refreeze_layout.rst``
   * - r28 whole sign-off of that base with --record, SIGNOFF OPEN (trial)
     - 7ffc230
     - sign-off
     - +12.8
     - 0
     - +11.0
     - 0
     - 0
     - -
     - ``r28_refreeze_signoff.rst``
   * - r29 the late change on that base: detailed routing stops with unrouted nets, re-freeze not adopted
     - 2bb76c6
     - detailed route
     - -119.3 (global routes)
     - -
     - -
     - 499 edges
     - 2,095
     - -
     - ``r29_eco_refreeze.rst``
   * - r31 holds kept only under the allowance in the re-frozen RTL (trial, not laid out)
     - d49df56 (patch in runs/)
     - RTL simulation, synthesis
     - +1 estimate
     - -
     - -
     - -
     - -
     - 105,618 cells
     - ``r31_hold_fix.rst``
   * - r32 CI time: ``make test`` with its steps side by side within six threads, on the RTL of e5ca01f and the re-frozen RTL
     - 605d6ef
     - GDS of both revisions (e5ca01f's RTL), global route (re-frozen RTL)
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r32_ci_time.rst``
   * - r33 stalls for the park push register, the park macro written in every free cycle, woken traces first in a crowded park ring and an early wake for late re-reads (re-frozen RTL, not laid out)
     - 94ea9fa
     - RTL simulation, synthesis
     - +1 estimate
     - -
     - -
     - -
     - -
     - 106,262 cells
     - ``r33_linking_holds.rst``
   * - r34 room at the spine's east end in the re-frozen base (draw 6 of the placer): the late change routes on it
     - 2e296aa
     - GDS of both revisions
     - +5.7 (late change -12.1)
     - 0 (late change -45.2)
     - +10.9 (late change +8.6)
     - 0 (late change 124 edges on its global routes)
     - 0 (late change 0)
     - 56,214
     - ``r34_spine_room.rst``
   * - r35 the choice's border kept in synthesis: the late change brings in 1,195 cells (flow 4,739), no new flops
     - 28140dc
     - synthesis
     - -1 (estimate)
     - -
     - -
     - -
     - -
     - 51,053
     - ``r35_choose_border.rst``
   * - r36 the re-freeze adopted: run r33's RTL laid out with the spine's east end at 75%, whole sign-off with --record, SIGNOFF OPEN
     - 227ed5b
     - sign-off
     - +20.7
     - 0
     - +9.4
     - 0
     - 0
     - 56,243
     - ``r36_refreeze_adopted.rst``
   * - r37 the late change on that base: routes with no violation; useful skew on 33 registers met setup (trial, not kept: it changes the clock tree)
     - 94e6897 (trial c21271b)
     - sign-off
     - -26.1 (trial -2.4 in the flow, met in sign-off)
     - -87.1
     - +9.4
     - 0
     - 0
     - -
     - ``r37_eco_refrozen.rst``
   * - r38 CI on the re-frozen tree from a clean clone: 33 of 33 steps in 1,700 s (1,872 s with the skew trial)
     - 94e6897
     - GDS of both revisions
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r38_ci_refrozen.rst``
   * - r40 the late change's setup miss by sizing on its routed layout: no gain (-26.9 in sign-off), the stage not kept
     - 8bfe68a
     - sign-off's slack check
     - -26.9 (-26.1 as kept)
     - -95.2 (-87.1 as kept)
     - +9.4
     - 0
     - 0
     - -
     - ``r40_eco_setup.rst``
   * - r41 ``held_branches`` on the late change: a tie at a run's end fixed in the patch; the image's truncations follow the park ring's margin on both revisions (not laid out)
     - ec6a99f
     - RTL simulation, synthesis
     - +1 estimate
     - -
     - -
     - -
     - -
     - 106,797 cells
     - ``r41_eco_claims.rst``
   * - r42 hold repair on the adopted base counted by endpoint: 9,705 of 14,234 cells on scan inputs, 1,601 on SRAM inputs for their 50 ps hold time, macro clocks -3.8 to +8.6 ps from their launching registers
     - e5cd84d (layout 227ed5b)
     - routed (analysis)
     - -
     - -
     - +9.8 (flow's final report)
     - -
     - -
     - -
     - ``r42_hold_count.rst``
   * - r43 the late change laid out with the run-end fix: from the run's last lane it lengthens the link loop (565 endpoints miss), read from the window it gives -39.9 (flow); truncation bits counted after the register tried, not kept
     - 2b440e4
     - routed (late change)
     - -39.9 (flow)
     - -1,594.5 (flow)
     - +9.2 (flow)
     - 0
     - 0
     - -
     - ``r43_eco_run_end.rst``
   * - r39 release run: make signoff from a clean checkout of e36ca2e, both revisions; base SIGNOFF OPEN as r36, the late change's sign-off run again alone after a memory kill
     - e36ca2e (7989416 for the late change's sign-off)
     - routed, whole sign-off of both revisions
     - +20.7 (base), -30.1 (late change)
     - 0 (base), -359.9 (late change)
     - +9.4 (base), +9.3 (late change)
     - 0
     - 0
     - -
     - ``r39_release_refrozen.rst``
   * - r44 the climbing bound by anchored holds (trial, not adopted): the climb cases improve, the horizontal density frames fall to 6,154 pixels a kilocycle and global routing leaves two edges a track over
     - dbcf951 (patch in runs/)
     - global route (base)
     - +12.2 (estimate)
     - -
     - met (estimate)
     - 2
     - -
     - -
     - ``r44_climb_holds.rst``
   * - r45 both revisions laid out on the tall-frame and writer mends, whole sign-off of both with --record; base SIGNOFF OPEN, late change SIGNOFF FAIL on one port buffer (now listed)
     - 79f78bc (8ebb5d6 for the late change)
     - routed, whole sign-off of both revisions
     - +16.0 (base), -19.6 (late change)
     - 0 (base), -47.6 (late change)
     - +6.0 (base), +12.1 (late change)
     - 0
     - 0
     - 19,542 (base cells)
     - ``r45_mended_layout.rst``
   * - r46 the late change laid out again on r45's base with its ports' and clock tree's cells kept out of the repairs and its SLVT share bounded after the route; SIGNOFF OPEN, 22 checks pass
     - 5964e51
     - routed, whole sign-off of the late change
     - -13.9 (late change)
     - -55.9 (late change)
     - +10.6 (late change)
     - 0
     - 0
     - 19,870 (late change's cells)
     - ``r46_eco_ports_clock.rst``
   * - r47 the climbing bound and the dense-cluster figure judged on single frames after reset (climbing bars, tied patches and strips) with six and one engines
     - 79f78bc (bench of r45's sign-off)
     - bench, scratch cases
     - -
     - -
     - -
     - -
     - -
     - -
     - ``r47_climb_cluster_figures.rst``
   * - r48 both revisions laid out on the frame mends (row slots across frames, short frames, shared copies, frame numbers and heights), M5 and M7 with all their global routing tracks; whole sign-off of both with --record, base SIGNOFF OPEN with 23 checks passing, late change SIGNOFF OPEN with 22
     - 8b93200
     - routed, whole sign-off of both revisions
     - +5.4 (base), -17.7 (late change)
     - 0 (base), -41.6 (late change)
     - +10.1 (base), +10.8 (late change)
     - 0
     - 0
     - 19,600 (base cells)
     - ``r48_frame_mends.rst``
   * - r49 the input held while five closed frames wait (short_frames_pile and the pile check in every run); both revisions laid out again and signed off with --record, base SIGNOFF OPEN with 23 checks passing, late change SIGNOFF OPEN with 23 and meeting setup
     - e0b163d
     - routed, whole sign-off of both revisions
     - +22.2 (base), +12.9 (late change)
     - 0 (base), 0 (late change)
     - +11.8 (base), +11.9 (late change)
     - 0
     - 0
     - 19,769 (base cells)
     - ``r49_short_frame_hold.rst``
