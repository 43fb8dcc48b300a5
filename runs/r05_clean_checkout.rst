Run 5: make signoff from a clean checkout
=========================================

``make signoff`` was run as one command in a fresh clone of commit 6187de9, with an empty build folder. It built the kit set-up, synthesis and every layout stage to GDS and the hand-off views, ran the project's own checks and then the whole sign-off command, in 28.6 minutes (layout 200 s, sign-off command 1,172 s). Its step summary:

.. code-block:: text

   pass  layout (200 s)
   FAIL  stage_guard_bands (0 s)
   pass  placement_targets (17 s)
   pass  sram_input_reset (2 s)
   FAIL  clock_tree (183 s)
   pass  rc_correlation (155 s)
   pass  scan_shift (28 s)
   pass  reset_x (2 s)
   pass  signoff (1172 s)
   7 passed, 2 failed

The sign-off command ended on ``SIGNOFF PASS pse: 29 passed``. Its lock check reads N/A in a clone outside the project's own folder, since the locked limits are not beside it. Every figure equals run 4's to the last digit (setup 0.19197 ns, hold 0.053822 ns, core_clk insertion 2.899 ns after the tree and 2.623 ns routed, stage losses 0.786, 0.489 and 0.645 ns), so the layout rebuilds exactly from the committed files at a fixed thread count. The two failed steps are the two open items of run 4.

A stricter copy of the kit's antenna deck, which drops the credit for a diode that only a higher metal joins to the gate, was run on run 4's GDS in KLayout. It took 28.5 minutes and reported no marker in any of its rules (Ant.a to Ant.i, every metal and via layer). The SRAM views carry antenna gate areas on their inputs, so the router's own antenna check already sees the nets into the macros.

Not run: the kit's extra DRC rules and density, which the sign-off command leaves out above 10,000 cells even at a release.
