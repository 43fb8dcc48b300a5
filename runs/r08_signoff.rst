Run 8: make signoff of the recorded commit
==========================================

``make signoff`` was run as one command in a fresh clone of commit 09e8804, which carries run 7's figures in runs/signoff.csv, with an empty build folder. It took 31.6 minutes and ended with every step passed:

.. code-block:: text

   pass  layout (180 s)
   pass  stage_guard_bands (0 s)
   pass  placement_targets (19 s)
   pass  sram_input_reset (3 s)
   pass  clock_tree (196 s)
   pass  rc_correlation (191 s)
   pass  scan_shift (35 s)
   pass  reset_x (3 s)
   pass  signoff (1266 s)
   9 passed, 0 failed

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The layout is run 7's, and every figure equals run 7's (setup +1.0622 ns, hold +0.017081 ns at fast, power 86.873 mW, wire 3.3056 m). The lock check reads N/A in a clone outside the project's folder; run in the project's own checkout it passes (2 of 2 items). The continuous-integration script passed on the same commit (14 of 14 steps, 389 s).

The stricter antenna deck described in run 5 was run on this layout's GDS in 28.8 minutes and reported no marker. Not run: the kit's extra DRC rules and density.
