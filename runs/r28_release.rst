Run 28: release 1.4 from a clean checkout
=========================================

Commit 9e4ca4f was cloned into a fresh folder and built by one ``make release``, with an empty build folder and only PATH, PDK_ROOT and an empty HOME set. It built the block from synthesis to GDS and the views, ran every project check, and then the sign-off command under both configurations side by side: pse at the release bars, and pse_140 without them, since its five items of the locked testbench's meet run stand open in tb/pending and the release bars allow no open item. It took 34.0 minutes and passed 19 of 19 steps::

    pass  layout (307 s)
    pass  clock_tree (160 s)
    pass  signoff (1142 s)
    pass  signoff_140 (1117 s)
    19 passed, 0 failed

    SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF OPEN pse_140 (not signed off): 25 passed; open: bench, coverage, mutants, gatesim; not applicable: lock, frozen, rebuilt, levels, faults

Both record checks passed (18 of 18 against run 27's figures), and both goal checks (7 of 7). The final DEF is run 27's byte for byte (md5 6ce5b2fb..., runs/release_1_4_def.md5), and the hold count read 4,110 of 4,200. The lock check is not applicable in a clone that has no locked copy beside it; it passed in run 27.

The figures are run 27's: setup +0.117 ns at 7.14 ns and +1.487 ns at 8.51 ns, hold +0.051 ns at fast, 83.01 mW at 117.5 MHz and 95.55 mW at 140 MHz, 1,078,507 um2.

``make drc-extra`` then ran the kit's 862 extra DRC rules on run 27's GDS in the main build folder, whose DEF is the one above, through the sign-off command with its drc check alone: 53.8 minutes, no marker (``PASS  drc  3 of 3 items passed, 3226 s``).

``make release-build RELEASE=1.3`` on commit ff1b9b3 checked release 1.3's commit 7900ae6 out in a worktree and ran its ``make release``: 18 of 18 steps in about 32 minutes, SIGNOFF PASS (29 checks), and its final DEF is release 1.3's byte for byte (``build/pse/6_final.def: OK`` against runs/release_1_3_def.md5). The three runs shared the machine, so their times are longer than alone.
