Run 11: make signoff of the hold-band layout from a clean checkout
==================================================================

``make signoff`` was run as one command in a fresh clone of commit 1548c30, with an empty build folder. It rebuilt every stage from synthesis, wrote the hand-off views, ran the project's checks and the whole sign-off command, and took 43.9 minutes:

.. code-block:: text

   pass  layout (222 s)
   pass  views (190 s)
   pass  views_selftest (59 s)
   pass  stage_guard_bands (0 s)
   pass  placement_targets (25 s)
   pass  sram_input_reset (3 s)
   pass  clock_tree (221 s)
   pass  rc_correlation (256 s)
   pass  scan_shift (47 s)
   pass  reset_x (3 s)
   pass  signoff (1609 s)
   11 passed, 0 failed

   PASS  goals        4 of 4 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The final DEF equals run 10's byte for byte, and every recorded figure equals run 10's (setup +1.0789 ns, hold +0.072677 ns at fast, power 87.31 mW, wire 3.3255 m, die aspect 1.6). The lock check reads N/A in a clone outside the project's folder. In the project's own checkout it passed in run 10 (2 of 2), with signoff/pending empty.

The views check, new in this profile, passed all 24 items, and its self-test failed on its bad views as it must (9 passed, 3 failed). The worst differences between the block's Liberty and the flat timing of the routed block, against limits of 3 ps on inputs and 10 ps on outputs:

.. list-table::
   :header-rows: 1

   * - Corner
     - Setup, ps
     - Hold, ps
     - Clock-to-output late, ps
     - Clock-to-output early, ps
   * - slow
     - -1.06
     - +0.98
     - +6.66
     - -4.51
   * - typ
     - +1.11
     - +0.81
     - +2.84
     - -3.32
   * - fast
     - -0.88
     - -0.87
     - +2.17
     - -2.57

The clock-tree check after routing read core_clk at 2.008 ns of insertion and 0.359 ns of skew at slow, and the RC correlation check Metal2 to Metal5 at 1.078, 1.072, 1.030 and 1.029 of OpenRCX on 35, 470, 261 and 623 nets over 100 um. Not run in this profile: the kit's extra DRC rules (run 12) and the self-tests of the RC correlation check, which take four to five minutes each and were run on run 8's layout.
