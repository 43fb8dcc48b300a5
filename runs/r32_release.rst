Run 32: release 1.5 from a clean checkout
=========================================

Commit 1be9833 was cloned into a fresh folder and built by one ``make release``, with an empty build folder and only PATH, PDK_ROOT and an empty HOME set. It built the block from synthesis to GDS and the views, ran every project check, the crossing timing check and the four-period runs (at the release, no miss may stand open), and then the sign-off command under both configurations side by side, each at the release bars. It took 34.5 minutes and passed 21 of 21 steps::

    pass  layout (331 s)
    pass  hold_cells (4 s)            hold cells: 4110 (limit 4200): passed
    pass  clock_tree (163 s)
    pass  crossing_timing (4 s)
    pass  bench_periods (23 s)        bench periods: passed, 48 runs
    pass  signoff (1098 s)
    pass  signoff_140 (1115 s)
    21 passed, 0 failed

    PASS  bench        16 of 16 items passed, 366 s
    PASS  coverage     3 of 3 items passed, 601 s
    PASS  gatesim      24 of 24 items passed, 603 s
    PASS  mutants      2 of 2 items passed, 1106 s
    PASS  record       41 of 41 items passed, 0 s
    SIGNOFF PASS pse_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

The lines above the verdicts are pse_140's. Both record checks passed 41 of 41 items against runs/signoff.csv, that is run 27's figures with the testbench figures of run 31, and both goal checks 7 of 7. The final DEF is release 1.4's byte for byte (md5 6ce5b2fb..., runs/release_1_4_def.md5 and runs/release_1_5_def.md5). The figures are run 27's: setup +0.117 ns at 7.14 ns and +1.487 ns at 8.51 ns, hold +0.051 ns at fast, 95.55 mW at 140 MHz and 83.01 mW at 117.5 MHz, 1,078,507 um2. The lock check is not applicable in a clone that has no locked copy beside it.

``make release-build RELEASE=1.4``, run on commit 009a750 of the same sources, checked release 1.4's commit 9e4ca4f out in a worktree and ran its own ``make release``: 19 of 19 steps in 34.9 minutes, pse SIGNOFF PASS at the release bars and pse_140 SIGNOFF OPEN on release 1.4's testbench, as in run 28, and its final DEF is release 1.4's byte for byte (``build/pse/6_final.def: OK``). The release builds shared the machine with other runs, so their times are longer than alone.
