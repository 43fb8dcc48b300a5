Run 38: release 1.7
===================

Commit 1040de2 was cloned into a fresh folder and built by one ``make release``, with an empty build folder and only PATH, PDK_ROOT and an empty HOME set. It built release 1.6's block from synthesis to GDS and the views and ran its checks and both of its sign-off configurations, then applied ECO 2's patch, built the ECO on that block, ran the ECO's checks and signed off both ECO configurations, each sign-off at the release bars. It took 67.7 minutes, with ``make ci`` of the same commit in another clone for its first 15 minutes, and passed 43 of 43 steps::

    pass  layout (353 s)
    pass  signoff (1121 s)
    pass  signoff_140 (1113 s)
    pass  eco_layout (101 s)
    pass  eco_gds_layers (12 s)
    pass  eco_views_release (6 s)
    pass  eco_placement_targets (5 s)
    pass  eco_scan_shift (66 s)
    pass  eco_equivalence (51 s)
    pass  eco_signoff (1230 s)
    pass  eco_signoff_140 (1201 s)

    43 passed, 0 failed
    SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pse_140: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
    SIGNOFF PASS pse_coef_refused: 30 passed; not applicable: lock, rebuilt, levels, faults
    SIGNOFF PASS pse_140_coef_refused: 30 passed; not applicable: lock, rebuilt, levels, faults

Every record check passed 41 of 41 items (release 1.6's against run 34's record, the ECO's against run 37's), and both ECO configurations passed their frozen check (13 of 13 items) and goals (11 of 11). Release 1.6's final DEF is md5 37d3f138..., and ECO 2's is md5 cf7fcb0a... (runs/release_1_7_def.md5), the same as run 37's in the main folder. The ECO's project checks gave run 37's figures::

    eco wiring: 57849 unchanged nets identical to build/pse/6_final.def, 9 tapped nets keep their wiring, 19 nets changed as spliced; components, pins and special nets identical
    gds layers: passed, 4 of 34 layers differ, all allowed (Metal1 Via1 Metal2 Via2 Metal3)
    view comparison: 7 passed, 0 failed
    hold cells: 4075 (limit 4200), of which 2 spare delay cells: passed
    eco: every scan chain has release 1.6's flops in release 1.6's order
    reset check passed: 942 core and 400 register edges, STATUS 0x00000008 then 0x00000001, ID 0x50534532
    power groups: 84.459 mW in 191600 rows, clock network 11.959 mW in 2699 cells: passed

The lock check is not applicable in a clone that has no locked copy beside it, and passed in run 37.

``make ci`` of commit 1040de2, in a clean clone with an empty HOME, passed 28 of 28 steps in 15.5 minutes while the release ran beside it, among them the ECO's lock, design and bench (pse_coef_refused), the patched bench at four periods and the patched bench against release 1.6's RTL.

``make ci`` of commit aeba26d, which adds this record, passed 28 of 28 steps in 15.5 minutes in a clean clone with an empty HOME. The next commit renames the ECO's final equivalence folder to build/eco/equivalence_final; ``make eco-check-equivalence`` passed with it in the main folder, where the ECO was built again with the same final DEF (md5 cf7fcb0a...).
