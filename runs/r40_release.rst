Run 40: make release of release 1.8
===================================

Commit 56166bb was cloned into an empty folder with an empty build folder and built by one ``make release``, with only PATH, PDK_ROOT and an empty HOME set. It ran 25 steps in 33.7 minutes and passed 24 of them. Both sign-off runs ended on SIGNOFF PASS at the sign-off command's release bars, each with 29 checks passed and the record 42 of 42 against run 39's rows. The lock check is not applicable in a clone without a locked copy beside it, and passed in run 39. The failed step is rc_correlation, which misses on Metal2 as in run 39 and is open (README).

.. code-block:: text

   pass  layout (349 s)
   pass  clock_tree (167 s)
   FAIL  rc_correlation (113 s)
   pass  bench_periods (27 s)
   pass  bench_release (4 s)
   pass  signoff (1028 s)
   pass  signoff_140 (1039 s)
   24 passed, 1 failed
   SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pse_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   rc correlation: FAILED (Metal2 capacitance ratio 1.153)

The final DEF is run 39's byte for byte (md5 1bf0a5a8..., runs/release_1_8_def.md5), so every figure of run 39 holds for the release: setup +0.069 ns at 7.14 ns and +1.439 ns at 8.51 ns, hold +0.039 ns at fast, 84.41 and 97.18 mW, 1,048,215 um2, 4,033 hold cells. ``make release-build RELEASE=1.8`` rebuilds it from its commit and checks that DEF. ``make ci`` on a clean clone of commit 28bf71a, whose sources and checks are release 1.8's and whose documents came before it, passed 25 of 25 steps in 12.9 minutes with an empty HOME, beside run 39's ``make signoff``.
