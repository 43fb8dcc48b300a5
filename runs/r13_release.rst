Run 13: release 1.0
===================

``make release`` was run as one command in a fresh clone of commit d14b381, with an empty build folder. It rebuilt every stage from synthesis to GDS and the hand-off views, ran the project's checks and ended on the sign-off command's release bars (``signoff run signoff/pse.toml --release``), under which nothing may be open. It took 34.4 minutes:

.. code-block:: text

   pass  layout (206 s)
   pass  views (172 s)
   pass  views_selftest (56 s)
   pass  stage_guard_bands (0 s)
   pass  placement_targets (17 s)
   pass  sram_input_reset (2 s)
   pass  clock_tree (189 s)
   pass  rc_correlation (162 s)
   pass  scan_shift (34 s)
   pass  reset_x (3 s)
   pass  signoff (1222 s)
   11 passed, 0 failed

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   figures: bench_line_cycles=1035 bench_cycles=41455 synth_cells=44511 die_area_um2=3.9373e+06 core_area_um2=3.8492e+06 cell_area_um2=1.1386e+06 wire_length_um=3.3255e+06 power_mw=87.31 period_ns=8.51 setup_slack_ns=1.0789 hold_slack_ns=0.072677 timed_endpoints=41014 exceptions=20 excepted_endpoints=7736 max_delays_ns=68.51 die_aspect=1.6
   SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The report marks the run as a release. signoff/pending is empty, and the lock check, which reads N/A in a clone outside the project's folder, passed in the project's checkout (run 10). The final DEF equals that of runs 10 and 11 byte for byte, so every layout figure is theirs. The testbench is the one with the new mutant tests, and on it the default mutant draw scores 27 of 30 and 19 of 20, with the four survivors proved by ``make prove-mutants`` (tb/README.rst), and coverage is 98.85% of lines and 98.39% of branches. The views check passed all 24 items and failed on its bad views.

``make views`` wrote twelve files into build/pse/views: pse_top.gds, pse_top.lef, pse_top.v, pse_top_pg.v, pse_top_func.sdc, pse_top_shift.sdc, and a Liberty and a SPEF file for each of slow, typ and fast.

Not in the release run: the kit's extra DRC rules, which the release bars leave out at this size and which ran on the same layout in run 12 with no marker, the kit's density rules, and the RC correlation self-tests.
