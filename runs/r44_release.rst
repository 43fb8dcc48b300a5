Run 44: make release of release 1.9
===================================

Commit 19db248 was cloned into an empty folder with an empty build folder and built by one ``make release``, with only PATH, PDK_ROOT and an empty HOME set. It ran 25 steps in 30.4 minutes and passed all of them. Both sign-off runs ended on SIGNOFF PASS at the sign-off command's release bars, each with 30 checks passed and the record 42 of 42 against run 43's rows.

.. code-block:: text

   pass  layout (313 s)
   pass  clock_tree (138 s)
   pass  rc_correlation (94 s)
   pass  bench_periods (26 s)
   pass  bench_release (5 s)
   pass  signoff (904 s)
   pass  signoff_140 (926 s)
   25 passed, 0 failed
   SIGNOFF PASS pse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pse_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

The final DEF is run 43's byte for byte (md5 d8e84ef0..., runs/release_1_9_def.md5), so every figure of run 43 holds for the release: setup +0.096 ns at 7.14 ns and +1.466 ns at 8.51 ns, hold +0.044 ns at fast, 84.28 and 97.04 mW, 1,042,576 um2, 3,853 hold cells, and the flow's capacitance within 6.1% of OpenRCX on every layer. ``make release-build RELEASE=1.9`` rebuilds it from its commit and checks that DEF, and was not run. ``make ci`` on a clean clone of the same commit passed 25 of 25 steps in 12.4 minutes with an empty HOME, beside this run.
