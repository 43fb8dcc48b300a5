Run 31: make signoff with the new testbench
===========================================

``make signoff`` on commit 8bb001e in the main build folder, whose stages were built again from placement with the flow library's single search for the capture registers (``make final``, 4.6 minutes before the run). The final DEF is release 1.4's byte for byte (md5 6ce5b2fb...), and the views equal those of run 28's clean build, the GDS apart from its dates. It took 30.8 minutes, and every project step passed, the crossing timing check and the four-period runs among them:

.. code-block:: text

   pass  hold_cells (5 s)               hold cells: 4110 (limit 4200): passed
   pass  clock_tree (189 s)
   pass  crossing_timing (4 s)
   pass  bench_periods (24 s)           bench periods: passed, 48 runs
   FAIL  signoff (1145 s)
   FAIL  signoff_140 (1140 s)
   19 passed, 2 failed

   SIGNOFF FAIL pse (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF FAIL pse_140 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults

Both configurations passed bench, gate simulations (24 of 24), mutants (27 of 30 and 19 of 20, survivors 3, 14, 21 and 94) and coverage (98.86% of lines, 98.40% of branches), at 8.51 ns and at 7.14 ns, and every check of timing, power and layout. The record check compared each of the 16 figures of run 27 and found it unchanged (setup +0.117431 and +1.487432 ns, hold +0.05073 ns, 95.551 and 83.013 mW, 1.0785e+06 um2, bench_cycles 43084 and 41455, line_cycles 1035). It failed on one item alone:

.. code-block:: text

   fail listed: 23 figures are not in runs/signoff.csv (--record writes them): bench_coef_busy_checked, ...

The testbench prints these figures of the crossing (durations judged, meet steps, reset offsets reached), and the sign-off command records every FIGURE line. ``signoff run signoff/NAME.toml --only design,bench --record``, for pse and then for pse_140, renewed the bench figures of runs/signoff.csv: the 46 rows were added, and the rows of run 27 kept their values. The release run (run 32) holds all of them.
