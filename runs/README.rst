====
Runs
====

Every run that decided something is listed here, failed ones too, with a
short record beside this table. A run on a working tree between two commits
names both. Slacks are at ss_100C_1v60 (hold at ff_n40C_1v95) in ns; cell
area excludes macros, taps and fill.

.. list-table::
   :header-rows: 1
   :widths: 8 16 14 9 9 9 11 8 13

   * - run
     - source
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - cell area (um2)
   * - r01
     - after c0ee15a
     - synthesis
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 343,870
   * - r02
     - after c0ee15a
     - placement
     - +0.63
     - 0
     - not run
     - not run
     - n/a
     - 497,721
   * - r03
     - after 0554b77
     - global route
     - n/a
     - n/a
     - n/a
     - 43-47 % of the die
     - n/a
     - about 500,000
   * - r04
     - after 48b2e4c
     - sign-off (partial)
     - -2.50
     - -14.0 (func)
     - -0.75
     - none
     - 0
     - 572,000
   * - r05
     - fbd7a57
     - full sign-off
     - -2.50
     - -14.0 (func)
     - -0.75
     - none
     - 0
     - 572,000
   * - r06
     - 646b7a9
     - full sign-off
     - -3.55
     - -41.7 (func)
     - -0.98
     - none
     - 0
     - 575,449
   * - r07
     - ac222c4
     - full sign-off
     - -3.55
     - -41.7 (func)
     - -0.98
     - none
     - 0
     - 575,449
   * - r08
     - after aa9439b
     - partial sign-off
     - -0.62
     - n/a
     - -1.05
     - none
     - 0
     - not read
   * - r09
     - da53bd9
     - full sign-off
     - -0.43
     - -41.0 (func)
     - -0.24
     - none
     - 0
     - 580,360
   * - r10
     - after da53bd9
     - partial sign-off
     - -0.11
     - -3.9 (func)
     - -0.06
     - none
     - 0
     - not read
   * - r11
     - 75eb29f
     - ECO stage (stopped)
     - n/a
     - n/a
     - n/a
     - none
     - 15 after ECO
     - n/a
   * - r12
     - b93e794
     - full sign-off
     - -0.003
     - -0.003 (func)
     - -0.08
     - none
     - 0
     - 622,220
   * - r13
     - 5e31863
     - full sign-off
     - -0.003
     - -0.003 (func)
     - -0.08
     - none
     - 0
     - 622,220
   * - r14
     - 09da2ee to d887157
     - routed, partial sign-off
     - +0.100
     - 0
     - +0.142
     - none
     - 0
     - 595,700
   * - r15
     - fa7e04b
     - full sign-off
     - +0.100
     - 0
     - +0.142
     - none
     - 0
     - 595,701
   * - r16
     - after 0c2ca34
     - estimates against r15's extraction
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r17
     - 7f3f868 to b6561bd
     - ten layouts, partial sign-off
     - +0.21 to +0.35
     - 0
     - -0.031 to +0.020
     - none
     - n/a
     - 527,851 to 553,921
   * - r18
     - ba18544
     - full sign-off
     - +0.225
     - 0
     - +0.016
     - none
     - 0
     - 553,921
   * - r19
     - 870a70a to ee11e90
     - five layouts, partial sign-off
     - +0.016 to +0.224
     - 0
     - +0.019 to +0.025
     - none
     - 0
     - 532,760 to 537,935 (diodes apart)
   * - r20
     - ee11e90
     - full sign-off
     - +0.016
     - 0
     - +0.025
     - none
     - 0
     - 533,821
   * - r21a
     - after 658a8cd
     - ECO, stopped
     - not kept
     - not kept
     - not kept
     - none
     - router 0
     - 527,995 at global route
   * - r21b
     - after 658a8cd
     - ECO, stopped
     - +0.239 at global route
     - 0
     - +0.113 at global route
     - none
     - router 0
     - 530,025 at global route
   * - r21c
     - after 658a8cd
     - ECO, stopped
     - -0.051 routed, +0.039 after the ECO's func round
     - -0.1 routed, 0 after it
     - +0.113 at global route
     - none
     - router 0
     - 525,981 at global route
   * - r22
     - between 68e8f53 and e9623f7
     - global route, stopped
     - n/a
     - n/a
     - n/a
     - 86,178 to 413,604 tracks at the first pass (trials a to g)
     - n/a
     - 497,458 to 601,099 at placement (513,888 in trial g)
   * - r23a
     - between e9623f7 and c7f61b3
     - final
     - +0.330 (sign-off)
     - 0
     - -0.0004 (shift, ff)
     - none
     - router 0
     - not counted
   * - r23b
     - between e9623f7 and c7f61b3
     - final
     - +0.349 (sign-off)
     - 0
     - +0.007
     - none
     - router 0
     - not counted
   * - r23d
     - c7f61b3
     - final
     - +0.093 (sign-off)
     - 0
     - +0.031
     - none
     - router 0
     - 503,290 at placement
   * - r24
     - c7f61b3
     - full sign-off (release 2.0 candidate)
     - +0.093
     - 0
     - +0.031
     - none
     - 0
     - 509,153
   * - r25
     - ad98f5a
     - full sign-off (release 2.0)
     - +0.367
     - 0
     - +0.032
     - none
     - 0
     - 507,387
   * - r26
     - ad98f5a
     - measurement on r25
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r27a
     - 13bddf9
     - metal-only change, sign-off timing
     - +0.367
     - 0
     - +0.032
     - none
     - router 0
     - 507,387 (48 slew misses)
   * - r27g
     - 179a7cd
     - metal-only change, sign-off timing
     - +0.367
     - 0
     - +0.032
     - none
     - router 0
     - 507,407
   * - r28
     - f07d9b7
     - full sign-off (release 2.1, both configurations)
     - +0.367
     - 0
     - +0.032
     - none
     - 0
     - 507,407
   * - r29
     - 039c16e
     - full sign-off (release 2.1's change in the RTL, release 2.0's flow)
     - +0.327
     - 0
     - +0.006
     - none
     - 0
     - 517,296
   * - r30
     - f07d9b7 (r28's netlist)
     - capture bench on the routed netlist, traced
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r31
     - after aeb40e8
     - placement and tree (controller trial, placed-tree gate)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
   * - r32a-f
     - after aeb40e8 to e4f4c92
     - route and ECO, clock report
     - -0.296 to +0.103
     - \-
     - \-
     - none
     - router 0
     - \-
   * - r33
     - 06b6dce
     - full sign-off (first release run of 3.0, failed)
     - +0.085
     - 0
     - -0.0001
     - none
     - 0
     - 523,095
   * - r34
     - 4bf042c
     - full sign-off (release 3.0)
     - +0.082
     - 0
     - +0.002
     - none
     - 0
     - 524,294
   * - r35
     - fb97e23 (r34's layout), 43d69ea
     - measurement (DFI output paths)
     - +0.031
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r36
     - 4bf042c, ad98f5a
     - measurement on r34 and on release 2.0 rebuilt (hold buffers, estimate gap)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r37a-h
     - after fb97e23 to 47d40f2
     - route and ECO, clock report (DFI subtrees)
     - -0.125 to +0.126
     - \-
     - \-
     - none
     - router 0
     - 523,520 (h)
   * - r38
     - bd6013c
     - full sign-off (release 3.1)
     - +0.231
     - 0
     - +0.106
     - none
     - 0
     - 523,520
   * - r39
     - 7aa27dd, 0a24321
     - route and ECO, layout checks, bench and mutants (release 4.0's RTL)
     - +0.112
     - 0
     - +0.066
     - none
     - router 0
     - 524,510
   * - r40
     - 460b9bf
     - full sign-off (release 4.0 on release 3.1's tree, superseded)
     - +0.112
     - 0
     - +0.066
     - none
     - 0
     - 524,510
   * - r41
     - after 78be74f
     - tree, route and ECO, layout checks (far runs within 300 um)
     - +0.124
     - 0
     - +0.115
     - none
     - router 0
     - 521,690
   * - r42
     - 433e154
     - full sign-off (release 4.0)
     - +0.124
     - 0
     - +0.115
     - none
     - 0
     - 521,690
   * - r43
     - be6fb9a
     - final layout, slack and clock checks (release 4.1's RTL)
     - +0.220
     - 0
     - +0.102
     - none
     - not run
     - 522,003
   * - r44
     - 1130a92
     - full sign-off (release 4.1, superseded by r45)
     - +0.220
     - 0
     - +0.102
     - none
     - 0
     - 522,003
   * - r45
     - f1aa418
     - full sign-off (release 4.1)
     - +0.220
     - 0
     - +0.102
     - none
     - 0
     - 522,003
   * - r46
     - f1aa418
     - grade 2 bench and timing on r45's layout (measured)
     - -1.427
     - -62.54
     - +0.102
     - none
     - n/a
     - 522,003
   * - r47a to r47d
     - 6fc3122 (and diffs)
     - global route (clk_core tree trials)
     - n/a
     - n/a
     - n/a
     - 3,410 tracks over adjusted capacity (r47a), all with free tracks
     - n/a
     - n/a
   * - r47e
     - 2564df5
     - final layout, sign-off's slack, electrical and clocks
     - +0.359
     - 0
     - +0.094
     - none
     - 0
     - 521,849 (own count)
   * - r48
     - after 3a95e16
     - the project's checks at both grades on release 4.1's layout (grade 1 / grade 2)
     - +0.220 / -1.427
     - 0 / -62.54
     - +0.102
     - none
     - n/a
     - n/a
   * - r49
     - fe68495 to 4ea81e7
     - final layout with ``SCAN_MAX_LENGTH=550``, one chain across domains (test run)
     - +0.256
     - 0
     - +0.080
     - none
     - not run
     - 522,288
   * - r50
     - 5ada135
     - final, clock report, timing at both grades (``scan_en`` tree)
     - +0.258
     - 0
     - +0.100
     - none
     - 0
     - 521,401 (final database count)
   * - r51a
     - 6ff8fd1, chain bound 620
     - timing at both grades on the final layout (grade 1 / grade 2)
     - +0.170 / +0.023
     - 0
     - +0.083
     - 1,788
     - 0
     - 550,811
   * - r51b
     - 4f0267c
     - timing at both grades on the final layout (grade 1 / grade 2)
     - +0.208 / +0.208
     - 0
     - +0.091
     - 805
     - 0
     - 551,778
   * - r52
     - 784aff5
     - release run, both grades (grade 1 / grade 2)
     - +0.335 / +0.254
     - 0
     - +0.101
     - none
     - 2 (deck, ct.1_b)
     - 552,504
   * - r53
     - 2259146
     - release run, both grades (grade 1 / grade 2)
     - +0.335 / +0.254
     - 0
     - +0.101
     - none
     - 0
     - 552,504
   * - r54
     - 2f38814 on r45's and r53's builds
     - area and power account by source (no layout run)
     - n/a
     - n/a
     - n/a
     - n/a
     - n/a
     - 522,003 / 552,504
   * - r55
     - cdd552d, f62bead
     - proof of two DRAM spacings, test-mode bench at 7.5 ns (no layout)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r56
     - r52's database, fe9a6db
     - ECO contact round, final, DRC (grade 1)
     - not run
     - not run
     - not run
     - none
     - 0
     - r52's (no cell changed)
   * - r57
     - 5.0's database to routing, ECO recovery, eight layouts (h: d878362)
     - final; sign-off slack, electrical, clocks, power (h)
     - +0.232 (h)
     - 0
     - +0.029 (h)
     - none
     - not run
     - 525,861 (h)
   * - r58
     - release 5.1, d878362
     - sign-off, both grades
     - +0.232
     - 0
     - +0.029
     - none
     - 0
     - 525,861
   * - r59
     - release 5.1, c2db11e; 5.1's RTL with the 0.5 ns SRAM view
     - sign-off (5.1); final (trial, four threads)
     - +0.232
     - 0
     - +0.029
     - none
     - 0
     - 525,861
   * - r60
     - repaired RTL, three layouts (C: 8bf9f4b)
     - final; sign-off slack, electrical, power
     - -0.121 (A), -0.093 (B), +0.057 (C)
     - 0 (C)
     - -0.017 (B), +0.098 (C)
     - none
     - not run
     - 527,183 (C)
   * - r61
     - release 5.2, 41dfecf
     - sign-off, both grades
     - +0.057
     - 0
     - +0.098
     - none
     - 0
     - 527,183
   * - r62
     - f8821b9
     - RTL bench with a scratch monitor, reset cycle counts (no layout)
     - \-
     - \-
     - \-
     - \-
     - \-
     - \-
   * - r63
     - f8821b9
     - sign-off, both grades (rebuild of r61)
     - +0.057
     - 0
     - +0.098
     - none
     - 0
     - 527,183

Records: ``r01_first_synthesis.rst``, ``r02_trial_placement.rst``,
``r03_channel_overflow.rst``, ``r04_first_route.rst``,
``r05_first_signoff.rst``, ``r06_signoff_after_fixes.rst``,
``r07_clean_rebuild.rst``, ``r08_clock_tree_rework.rst``,
``r09_signoff_new_tree.rst``, ``r10_shared_trunks.rst``,
``r11_eco_left_shorts.rst``, ``r12_signoff_shared_trunks.rst``,
``r13_signoff_open.rst``, ``r14_outline_and_tree.rst``,
``r15_release.rst``, ``r15_reset_noise.rst``, ``r16_estimate_gap.rst``,
``r17_release_1_1_layouts.rst``, ``r18_release_1_1.rst``,
``r19_area_recovery.rst``, ``r20_release_1_1.rst``,
``r21_area_attempt.rst``, ``r22_floorplan_regions.rst``,
``r23_release_2_layouts.rst``, ``r24_release_2.rst``, ``r25_release_2.rst``, ``r26_estimate_gap.rst``,
``r27_metal_change_layouts.rst``, ``r28_release_2_1.rst``,
``r29_folded_rtl.rst``, ``r30_capture_bench_trace.rst``,
``r31_controller_and_placed_tree.rst``, ``r32_release_3_layouts.rst``,
``r33_release_3_attempt.rst``, ``r34_release_3.rst``,
``r35_dfi_output_paths.rst``, ``r36_hold_buffers.rst``,
``r37_release_3_1_layouts.rst``, ``r38_release_3_1.rst``,
``r39_functional_change_layout.rst``, ``r40_release_4_0.rst``,
``r41_far_runs.rst``, ``r42_release_4_0.rst``,
``r43_ddr4_fix_layout.rst``, ``r44_release_4_1_attempt.rst``,
``r45_release_4_1.rst``, ``r46_grade_2_measurement.rst``,
``r47_clock_core_attempt.rst``, ``r48_grade_checks.rst``,
``r49_scan_crossing_test.rst``, ``r50_scan_en_tree.rst``,
``r51_channel_floorplan.rst``, ``r52_release_5_0_attempt.rst``,
``r53_release_5_0.rst``, ``r54_area_power_account.rst``,
``r55_dram_spacing.rst``, ``r56_contact_query.rst``,
``r57_recovery_layouts.rst``, ``r58_release_5_1.rst``,
``r59_sram_pin_slew.rst``, ``r60_release_5_2_layouts.rst``,
``r61_release_5_2.rst``, ``r62_reset_edges.rst``,
``r63_release_5_2_rebuild.rst``.
``signoff.csv`` holds the main figures of r61 at both grades for sign-off's
record check, written by that run (``--record``).
The hold column of r08 to r15 is the worst of hold and removal in any mode;
cell area includes the clock tree and repair cells.
