Run 15: release 1.1
===================

``make release`` was run as one command in a fresh clone of commit e2e5aa8, with an empty build folder. It rebuilt release 1.0 from synthesis to GDS and its views, checked that release 1.0's final DEF is run 10's, built ECO 1 on release 1.0's routed database with its own views, ran the project's checks on both blocks, and ended on the sign-off command's release bars for both configurations (``signoff run signoff/pse.toml --release`` and ``signoff run signoff/pse_shadow_flag.toml --release``), under which nothing may be open. It took 67.2 minutes:

.. code-block:: text

   pass  layout (241 s)
   pass  views (192 s)
   pass  views_selftest (62 s)
   pass  stage_guard_bands (0 s)
   pass  placement_targets (27 s)
   pass  sram_input_reset (3 s)
   pass  clock_tree (214 s)
   pass  rc_correlation (164 s)
   pass  scan_shift (31 s)
   pass  reset_x (3 s)
   pass  equivalence_final (40 s)
   pass  release_1_0_layout (0 s)
   pass  eco_layout (112 s)
   pass  eco_views (167 s)
   pass  eco_stage_guard_band (0 s)
   pass  eco_placement_targets (52 s)
   pass  eco_clock_tree (135 s)
   pass  eco_rc_correlation (152 s)
   pass  eco_scan_shift (38 s)
   pass  eco_reset_x (3 s)
   pass  eco_equivalence (51 s)
   pass  signoff (1121 s)
   pass  eco_signoff (1222 s)
   23 passed, 0 failed

The two sign-off runs ended:

.. code-block:: text

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

   PASS  frozen       7 of 7 items passed, 415 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_line_cycles=1035 bench_cycles=41455 synth_cells=44675 die_area_um2=3.9373e+06 core_area_um2=3.8492e+06 cell_area_um2=1.1389e+06 wire_length_um=3.3281e+06 power_mw=87.32 period_ns=8.51 setup_slack_ns=1.0789 hold_slack_ns=0.072677 timed_endpoints=41038 exceptions=20 excepted_endpoints=7744 max_delays_ns=68.51 die_aspect=1.6
   SIGNOFF PASS pse_shadow_flag: 30 passed; not applicable: lock, rebuilt, levels, faults

Both reports mark the run as a release, and signoff/pending is empty. The lock check reads N/A in a clone outside the project's folder; it passed in the project's checkout for pse_shadow_flag in run 14, and for pse in run 10. The frozen check counted 8 cells added, 1 removed, 0 resized, 0 moved and 30 nets rerouted, within the goals of at most 13, 1 and 64.

Release 1.0's final DEF equals run 10's byte for byte (md5 3c715f7e12b97db149328838a86e2515, step release_1_0_layout), so release 1.0 still builds as it was signed off, and every layout figure of pse is run 10's. The ECO's final DEF equals run 14's byte for byte (md5 18a06cbd7803df1937597b8821975dda), so the layout, timing and check figures of release 1.1 are run 14's, and its before-and-after table (runs/r14_eco1.rst) holds for this run. The ECO stage took 21 s here and 28 s in run 14; its figures were the same:

.. code-block:: text

   eco stage: setup loss 0.000 ns against release 1.0's 1.032 ns, band 0.100 ns: PASS

``make eco-views`` wrote the same twelve files for release 1.1 as ``make views`` for release 1.0 into build/eco/pse/views. The views check passed all 24 items on both.

Also run on this layout, outside the release run: the kit's extra DRC rules, with ``make drc-extra DRC_EXTRA_CONFIG=signoff/pse_shadow_flag.toml DRC_EXTRA_DIR=build/drc_extra_eco`` on the layout of run 14 (the same DEF): 862 rules, no marker, 57 minutes, with the SRAMs as the kit's black boxes. Not run: the kit's density rules, and the RC correlation self-tests, which ran on release 1.0's layouts.

``make ci`` on a clean clone of the same commit passed its 16 steps in 10.6 minutes, the ECO's function checks among them.
