Run 36: release 1.6
===================

Commit 53a3b55 was cloned into a fresh folder and built by one ``make release``, with an empty build folder and only PATH, PDK_ROOT and an empty HOME set. It built the block from synthesis to GDS and the views, ran every project check, the crossing timing check and the four-period runs, and then the sign-off command under both configurations side by side, each at the release bars. It took 50.8 minutes, since ``make release-build RELEASE=1.5`` shared the machine from its 20th minute, and passed 23 of 23 steps::

    pass  layout (383 s)
    pass  placement_targets_final (4 s)
    pass  clock_tree (220 s)
    pass  rc_correlation (185 s)
    pass  scan_shift (37 s)
    pass  equivalence_final (36 s)
    pass  bench_periods (33 s)
    pass  signoff (1768 s)
    pass  signoff_140 (1829 s)
    pass  power_groups (10 s)

    23 passed, 0 failed
    SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pse_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults

Both record checks passed 41 of 41 items against run 34's record, and both goal checks 7 of 7. The final DEF is layout D's byte for byte (md5 37d3f138..., runs/release_1_6_def.md5), as built in the main folder in runs 33 and 34. Every figure equals run 34's: setup +0.075 ns at 7.14 ns and +1.445 ns at 8.51 ns, hold +0.036 ns at fast, 97.23 mW at 140 MHz and 84.46 mW at 117.5 MHz, 1,049,763 um2, 4,073 hold cells, 28 of 28 view items, scan shift through 8 chains of 8,763 flops, the placement targets on the final database, and the RC correlation and stage losses of the README's table. The lock check is not applicable in a clone that has no locked copy beside it, and passed in run 34. The sign-off rtl check notes, as in release 1.5, that 371 of 28,605 compare points rest on 20,000 random cycles.

``make release-build RELEASE=1.5`` ran in the main folder at the same time. Release 1.5's own ``make release`` passed 21 of 21 steps in its worktree, and its final DEF checked against runs/release_1_5_def.md5 (``build/pse/6_final.def: OK``), in 55.8 minutes.
