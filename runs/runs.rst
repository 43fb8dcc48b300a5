Runs
====

One line for each run of the layout. Setup and hold are at the slow and fast corners with 5% derates; placed figures use ideal clocks and estimated wires, routed figures the sign-off command's extraction where it ran. Cell area excludes the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS, ns
     - TNS, ns
     - Hold WNS slow / fast, ns
     - Overflow
     - Router DRC
     - Cell area, um2
     - Record
   * - 1
     - cb12d12
     - placement
     - +0.117
     - 0
     - -0.701 / -0.474
     - not routed
     - not routed
     - 978,564
     - r01_first_placement.rst
   * - 2
     - 24ad9c8 and the next commit's flow
     - GDS, sign-off stopped in the decks
     - +0.235
     - 0
     - +0.265 / +0.028
     - 0
     - 0
     - 1,126,777
     - r02_first_signoff_attempt.rst
   * - 3
     - 8e9e9e7
     - GDS, clock, electrical and slack checks
     - +0.207
     - 0
     - not read / +0.052
     - 0
     - 0
     - 1,125,309
     - r03_port_fixes.rst
   * - 4
     - 6ad5c77
     - GDS, views, whole sign-off
     - +0.192
     - 0
     - +0.343 / +0.054
     - 0
     - 0
     - 1,130,524
     - r04_full_signoff.rst
   * - 5
     - 6187de9, clean checkout
     - whole make signoff
     - +0.192
     - 0
     - +0.343 / +0.054
     - 0
     - 0
     - 1,130,524
     - r05_clean_checkout.rst
   * - 6
     - 30753a0 to 9ff0b74, one build each
     - routed, flow extraction
     - +0.103 to +1.035
     - 0
     - see record
     - 0
     - 0
     - 1,115,660 to 1,136,139
     - r06_stage_losses.rst
   * - 7
     - 9ff0b74, clean checkout
     - whole make signoff
     - +1.062
     - 0
     - +0.098 / +0.017
     - 0
     - 0
     - 1,117,422
     - r07_signoff.rst
   * - 8
     - 09e8804, clean checkout
     - whole make signoff, SIGNOFF PASS
     - +1.062
     - 0
     - +0.098 / +0.017
     - 0
     - 0
     - 1,117,422
     - r08_signoff.rst
   * - 9
     - hold bands, first build (uncommitted)
     - routed, flow extraction
     - +1.022
     - 0
     - +0.301 / +0.036
     - 0
     - 0
     - 1,135,089
     - r09_hold_bands.rst
   * - 10
     - 9d584dc
     - GDS, whole sign-off, SIGNOFF PASS
     - +1.079
     - 0
     - +0.329 / +0.073
     - 0
     - 0
     - 1,138,600
     - r09_hold_bands.rst
   * - 11
     - 1548c30, clean checkout
     - whole make signoff, SIGNOFF PASS
     - +1.079
     - 0
     - +0.329 / +0.073
     - 0
     - 0
     - 1,138,600
     - r11_clean_signoff.rst
   * - 12
     - layouts of 9ff0b74 and 9d584dc
     - extra DRC rules only
     - 
     - 
     - 
     - 
     - 0 markers (862 rules)
     - 
     - r12_extra_rules.rst
   * - 13
     - d14b381 (release 1.0), clean checkout
     - whole make release, SIGNOFF PASS at the release bars
     - +1.079
     - 0
     - +0.329 / +0.073
     - 0
     - 0
     - 1,138,600
     - r13_release.rst
   * - 14
     - 0582f85 (ECO stage) with the patch of 4016ee6
     - ECO 1 on run 10's routed block, whole sign-off of pse_shadow_flag, SIGNOFF PASS
     - +1.079
     - 0
     - +0.329 / +0.073
     - 0
     - 0
     - 1,138,875
     - r14_eco1.rst
   * - 15
     - e2e5aa8 (release 1.1), clean checkout
     - whole make release of release 1.0 and ECO 1, SIGNOFF PASS at the release bars for pse and pse_shadow_flag
     - +1.079
     - 0
     - +0.329 / +0.073
     - 0
     - 0
     - 1,138,875
     - r15_release.rst
   * - 16
     - e2e5aa8 by make release-build of 28a91d3; cf40dd7 for the baseline
     - release 1.1 rebuilt from its commit, SIGNOFF PASS for both configurations; the folded RTL through release 1.1's flow, whole sign-off
     - +1.079; baseline +1.066
     - 0
     - +0.329 / +0.073; baseline +0.074 at fast
     - 0
     - 0
     - 1,138,875; baseline 1,140,060
     - r16_baseline.rst
   * - 17
     - 5085675 to a15491c
     - clock tree and hold changes, judged at the clock stage and on the flow's stage record, one whole sign-off (5085675)
     - +1.750 (sign-off of 5085675)
     - 0
     - flow only
     - 0
     - 0
     - 1,075,500 (sign-off of 5085675)
     - r17_recovery.rst
   * - 18
     - a15491c
     - whole sign-off with --record, SIGNOFF PASS; hold correlation
     - +1.237
     - 0
     - +0.196 / +0.045
     - 0
     - 0
     - 1,081,776
     - r18_signoff.rst
   * - 19
     - 73e00ee (release 1.2), clean checkout
     - whole make release, SIGNOFF PASS at the release bars, 3,985 hold cells
     - +1.237
     - 0
     - +0.196 / +0.045
     - 0
     - 0
     - 1,081,776
     - r19_release.rst
   * - 20
     - 73e00ee (release 1.2), rebuilt with make release-build
     - release 1.2 rebuilt, SIGNOFF PASS; the extended clock-tree check fails on it with 335 cells off the kit clock list
     - +1.237
     - 0
     - +0.196 / +0.045
     - 0
     - 0
     - 1,081,776
     - r20_release_1_2_clock_cells.rst
   * - 21
     - feb4235 to 33ac16a
     - kit-cell clock balance, five trials through the flow to the ECO
     - +1.04 to +1.245 (flow)
     - 0
     - flow only
     - 0
     - 0
     - 1,076,106 to 1,089,906 (flow)
     - r21_clock_balance.rst
   * - 22
     - 33ac16a
     - make signoff, SIGNOFF PASS; whole sign-off with --record on the same layout
     - +1.274
     - 0
     - +0.249 / +0.044
     - 0
     - 0
     - 1,084,734
     - r22_signoff.rst
   * - 23
     - 7900ae6 (release 1.3), clean checkout
     - whole make release, SIGNOFF PASS at the release bars, 3,820 hold cells
     - +1.274
     - 0
     - +0.249 / +0.044
     - 0
     - 0
     - 1,084,734
     - r23_release.rst
   * - 24
     - 8f2949c, release 1.3's layout
     - timing of the 140 MHz configuration only, SIGNOFF FAIL on the 64 grad line reads
     - -0.096 (7.14 ns)
     - -5.509
     - +0.249 / +0.044
     - 0
     - 0
     - 1,084,734
     - r24_baseline_140.rst
   * - 25
     - bced674
     - final layout built at 7.14 ns, timing of both grades
     - +0.093 (7.14 ns), +1.463 (8.51 ns)
     - 0
     - +0.263 / +0.050
     - 0
     - 0
     - 1,081,613 (flow)
     - r25_first_140.rst
   * - 26
     - 60ff6fd to 501862f
     - six trials of the capture gates and SRAM branches, each to the final layout, timing at 7.14 ns
     - -0.003 to +0.089 (7.14 ns)
     - 0
     - +0.04 to +0.05 at fast
     - 0
     - 0
     - 1,077,451 to 1,082,045 (flow)
     - r26_capture_skew.rst
   * - 27
     - 42775e6
     - make signoff of both grades; pse 29 passed, record apart; pse_140 open on the locked testbench's meet run; then --record of both on the same layout
     - +0.117 (7.14 ns), +1.487 (8.51 ns)
     - 0
     - +0.178 / +0.051
     - 0
     - 0
     - 1,078,507
     - r27_signoff.rst
   * - 28
     - 9e4ca4f (release 1.4), clean checkout
     - whole make release, 19 of 19 steps: pse SIGNOFF PASS at the release bars, pse_140 SIGNOFF OPEN on the locked testbench's meet run; 4,110 hold cells
     - +0.117 (7.14 ns), +1.487 (8.51 ns)
     - 0
     - +0.178 / +0.051
     - 0
     - 0
     - 1,078,507
     - r28_release.rst
   * - 29
     - a9549a9, main build (release 1.4's layout)
     - make hold-correlation on the released layout
     - +0.117 (7.14 ns), +1.487 (8.51 ns)
     - 0
     - +0.178 / +0.051
     - 0
     - 0
     - 1,078,507
     - r29_hold_correlation.rst
   * - 30
     - 8bb001e
     - testbench at four core periods (make bench-periods, 48 runs), broken crossing copies, mutants and coverage of both grades
     - not a layout run
     - none
     - none
     - none
     - none
     - none
     - r30_bench_periods.rst
   * - 31
     - 8bb001e
     - make signoff of both grades on release 1.4's DEF: 29 checks each, record failing only on the new bench figures, which were then recorded
     - +0.117 (7.14 ns), +1.487 (8.51 ns)
     - 0
     - +0.178 / +0.051
     - 0
     - 0
     - 1,078,507
     - r31_signoff.rst
   * - 32
     - 1be9833 (release 1.5), clean checkout
     - whole make release, 21 of 21 steps: SIGNOFF PASS at the release bars for pse and pse_140, 4,110 hold cells, final DEF release 1.4's
     - +0.117 (7.14 ns), +1.487 (8.51 ns)
     - 0
     - +0.178 / +0.051
     - 0
     - 0
     - 1,078,507
     - r32_release.rst
   * - 33
     - a87e9dc to a3f40cc
     - layouts with spare groups and shared tie cells: four flow faults mended, layouts A to D; A signed off but for its record, 998 um2 short of the area target; D the release's layout
     - +0.109 (7.14 ns, A); flow +0.037 (D)
     - 0
     - +0.033 / +0.033 (A)
     - 0
     - 0
     - 1,051,042 (A), 1,049,763 (D)
     - r33_spares_and_ties.rst
   * - 34
     - 810e881 and the record, layout D
     - make signoff, 23 of 23 steps, both grades SIGNOFF PASS with 30 checks; the record taken again with --record
     - +0.075 (7.14 ns), +1.445 (8.51 ns)
     - 0
     - +0.168 / +0.036
     - 0
     - 0
     - 1,049,763
     - r34_signoff.rst
   * - 35
     - layout D
     - make hold-correlation against run 34's sign-off: the SRAM and register bands at global route and the register band on the extraction fall short, listed open
     - not a layout run
     - none
     - none
     - none
     - none
     - none
     - r35_hold_correlation.rst
   * - 36
     - 53a3b55 (release 1.6), clean checkout
     - whole make release, 23 of 23 steps: SIGNOFF PASS at the release bars for pse and pse_140, 4,073 hold cells, final DEF layout D's
     - +0.075 (7.14 ns), +1.445 (8.51 ns)
     - 0
     - +0.168 / +0.036
     - 0
     - 0
     - 1,049,763
     - r36_release.rst
   * - 37
     - 6f3655d and the next commits (ECO 2 on release 1.6)
     - ECO 2 on release 1.6's routed block, metal only: SIGNOFF PASS for pse_coef_refused and pse_140_coef_refused with their record, 0 cells added, removed, moved or resized, four masks changed
     - +0.075 (7.14 ns), +1.445 (8.51 ns)
     - 0
     - +0.168 / +0.036
     - 0
     - 0
     - 1,049,763
     - r37_eco2.rst
   * - 38
     - 1040de2 (release 1.7), clean checkout
     - whole make release, 43 of 43 steps: SIGNOFF PASS at the release bars for pse, pse_140, pse_coef_refused and pse_140_coef_refused, ECO 2's final DEF run 37's
     - +0.075 (7.14 ns), +1.445 (8.51 ns)
     - 0
     - +0.168 / +0.036
     - 0
     - 0
     - 1,049,763
     - r38_release.rst
   * - 39
     - e834ab6 (layout D of four, repaired RTL)
     - whole flow to GDS and views: SIGNOFF PASS for pse and pse_140 with --record, 4,033 hold cells, RC correlation missed on Metal2 (1.153)
     - +0.069 (7.14 ns), +1.439 (8.51 ns)
     - 0
     - +0.170 / +0.039
     - 0
     - 0
     - 1,048,215
     - r39_repair_layout.rst
   * - 40
     - 56166bb (release 1.8), clean checkout
     - whole make release, 24 of 25 steps (rc_correlation failed on Metal2): SIGNOFF PASS at the release bars for pse and pse_140, final DEF run 39's
     - +0.069 (7.14 ns), +1.439 (8.51 ns)
     - 0
     - +0.170 / +0.039
     - 0
     - 0
     - 1,048,215
     - r40_release.rst
   * - 41
     - 79f711b, release 1.8's layout
     - make drc-extra: the kit's extra DRC rules, no marker, in 42.3 minutes; density not checked
     - not a layout run
     - none
     - none
     - none
     - 0
     - none
     - r41_extra_rules.rst
   * - 42
     - b8ff256 to 865c382 (layouts A to F2 of eight, the register side's reset view repaired)
     - whole flow to GDS for each layout, sign-off slack checks, RC correlation, clock tree and hold correlation where the record says
     - +0.018 to +0.096 (7.14 ns)
     - 0
     - +0.026 to +0.044 (fast)
     - 0
     - 0
     - 1,042,576 (F2)
     - r42_reset_view_layout.rst
   * - 43
     - 865c382 (layout F2 of run 42)
     - whole flow to GDS and views: SIGNOFF PASS for pse and pse_140 with --record and in make signoff (25 of 25 steps), RC correlation within 6.1% on every layer, every hold band covered, 3,853 hold cells
     - +0.096 (7.14 ns), +1.466 (8.51 ns)
     - 0
     - +0.161 / +0.044
     - 0
     - 0
     - 1,042,576
     - r43_signoff.rst
   * - 44
     - 19db248, release 1.9
     - make release from a clean checkout: 25 of 25 steps, SIGNOFF PASS for pse and pse_140 at the release bars, record 42 of 42, final DEF run 43's
     - +0.096 (7.14 ns), +1.466 (8.51 ns)
     - 0
     - +0.161 / +0.044
     - 0
     - 0
     - 1,042,576
     - r44_release.rst

runs/signoff.csv holds the main figures of run 43 for release 1.9's layout under both configurations, pse and pse_140, and of run 37 for ECO 2's layout under pse_coef_refused and pse_140_coef_refused, as the sign-off command recorded them (``signoff run signoff/pse.toml --record`` and the same for pse_140); run 39's record of release 1.8 is in release 1.8's commit, run 34's record of release 1.6 is in release 1.6's commit, the record of run 27 with run 31's testbench figures, for releases 1.4 and 1.5, is in release 1.5's commit, run 22's record of release 1.3 is in release 1.3's commit, and those of run 14 for release 1.1 under pse_shadow_flag, whose configuration is in release 1.1's commit. Release 1.2's record of run 18 is in its own commit. runs/release_1_0_def.md5 to runs/release_1_9_def.md5 hold the md5 sums of the final DEFs of runs 10, 14, 18, 22, 27, 32, 36, 38, 40 and 44 (those of runs 27 and 32 equal, and run 38's that of ECO 2's layout in build/eco/pse), written by md5sum, against which ``make release-build`` checks a rebuilt release. runs/release_1_1_pins.txt holds the pins of release 1.1's LEF view (checks/lef_pins.awk), against which make signoff checks the new views.
