Run 23: release 1.3
===================

``make release`` was run as one command in a fresh clone of commit 7900ae6, with an empty build folder and an environment of PATH, PDK_ROOT and an empty HOME alone. It built the block from synthesis to GDS and its views, ran the project's checks, counted the hold cells, and ended on the sign-off command's release bars (``signoff run signoff/pse.toml --release``), under which nothing may be open, and the power groups. It took 32.2 minutes:

.. code-block:: text

   pass  layout (250 s)
   pass  views (150 s)
   pass  views_selftest (52 s)
   pass  stage_guard_bands (0 s)
   pass  hold_cells (5 s)
   pass  placement_targets (20 s)
   pass  sram_input_reset (2 s)
   pass  clock_tree (169 s)
   pass  clock_cells_selftest (1 s)
   pass  rc_correlation (159 s)
   pass  scan_shift (28 s)
   pass  reset_x (2 s)
   pass  equivalence_synth (17 s)
   pass  equivalence_final (22 s)
   pass  pins (1 s)
   pass  pins_selftest (4 s)
   pass  signoff (1044 s)
   pass  power_groups (8 s)
   18 passed, 0 failed

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   hold cells: 3820 (limit 4200): passed

The final DEF is byte for byte that of run 22 (md5 82fe0408..., runs/release_1_3_def.md5), so run 22's recorded figures hold for this layout. The lock check reads N/A in a clone, as in runs 13, 15 and 19. A clean clone of the same commit passed ``make ci`` (17 steps, about 7 minutes).

Release 1.3 against release 1.2
-------------------------------

Release 1.2's figures are those of its rebuild in run 20 and its run 19, with the clock power classed by the structural rule of the clock-tree check (run 20). Release 1.3's are those of runs 22 and 23.

.. list-table:: Clock networks (clock-tree check and ``make clock-power``)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - cells off the kit clock list, clock gates apart
     - 335 (buf_1 221, dlygate4sd1_1 78, dlygate4sd3_1 36)
     - none
   * - clock gates (sg13g2_slgcp_1), the stated exception
     - 60 on core_clk, 29 on reg_clk
     - the same
   * - cells by master, both networks
     - 2,665: inv_4 859, buf_4 852, buf_1 221, buf_8 213, inv_8 174, buf_16 113, buf_2 79, dlygate4sd1_1 78, inv_2 40, dlygate4sd3_1 36
     - 2,452: buf_4 859, inv_4 859, buf_8 220, buf_2 182, inv_8 174, buf_16 118, inv_2 40
   * - balance cells by structure
     - 423 in 190 runs (core_clk 378, reg_clk 45)
     - 182 in 133 runs (core_clk 139, reg_clk 43)
   * - core_clk run lengths, cells: runs
     - 1: 79, 2: 9, 3: 17, 4: 15, 5: 21, 6: 6, 7: 3, 8: 1
     - 1: 74, 2: 9, 3: 11, 4: 2, 6: 1
   * - longest run at slow, after the ECO
     - 1.962 ns, 7 cells ahead of u_ingress.read_index; 1.765 ns, 8 cells ahead of a west-strip register tap
     - 0.642 ns, 6 buf_2 ahead of the node of pocket west_0552's chain; 0.613 ns, 5 cells ahead of reg_clk's register tap
   * - latest unit at the clock stage, script's estimate
     - 2.962 ns, balanced towards 2.612 ns
     - 2.962 ns, made 2.584 ns by the chain heads, balanced towards 2.234 ns

.. list-table:: Clock power by level, mW (cells), typical corner, workload activity
   :header-rows: 1

   * - Level
     - Release 1.2
     - Release 1.3
   * - trunk and spurs
     - 0.401 (11)
     - 0.338 (11)
   * - taps and gate branches
     - 2.074 (141)
     - 2.115 (141)
   * - tree levels, chain nodes that drive several loads included
     - 2.278 (380)
     - 2.640 (408)
   * - leaves
     - 4.959 (1,710)
     - 4.960 (1,710)
   * - balance cells
     - 0.992 (423)
     - 0.499 (182)
   * - clock network
     - 10.704 (2,665)
     - 10.552 (2,452)

.. list-table:: Insertion delay and skew after the ECO, ns (clock-tree check, extracted)
   :header-rows: 1

   * - Clock, corner
     - Release 1.2
     - Release 1.3
   * - core_clk, slow
     - 2.185, 0.443
     - 1.903, 0.525
   * - core_clk, typical
     - 1.429, 0.296
     - 1.246, 0.397
   * - core_clk, fast
     - 0.995, 0.206
     - 0.870, 0.332
   * - reg_clk, slow
     - 1.226, 0.345
     - 1.212, 0.349
   * - reg_clk, typical
     - 0.824, 0.238
     - 0.813, 0.242
   * - reg_clk, fast
     - 0.591, 0.175
     - 0.583, 0.176
   * - SRAM clock pins ahead of the latest register, slow
     - 0.382 to 0.443
     - 0.434 to 0.525

The skew at every corner is set by the SRAMs' lead in both releases.

.. list-table:: Power by group, mW, typical corner, workload activity (sign-off per-instance power, ``make clock-power``)
   :header-rows: 1

   * - Group
     - Release 1.2
     - Release 1.3
   * - SRAMs
     - 37.01
     - 37.01
   * - registers (8,665)
     - 26.13
     - 26.11
   * - clock network
     - 10.70
     - 10.55
   * - clock gates (89)
     - 0.26
     - 0.26
   * - hold cells off the clock network
     - 0.37
     - 0.35
   * - other logic
     - 8.46
     - 8.53
   * - total (sign-off power_mw)
     - 82.92
     - 82.81

.. list-table:: Hold cells by capture clock and load class, core_clk / reg_clk (``make hold-cells``)
   :header-rows: 1

   * - Class
     - Release 1.2
     - Release 1.3
   * - SRAM inputs
     - 940 / -
     - 933 / -
   * - D and SCD on one net
     - 5 / 1,101
     - 12 / 1,080
   * - SCD only
     - 148 / 1,147
     - 180 / 1,153
   * - D only
     - 102 / 223
     - 79 / 214
   * - other logic
     - 248 (114 of them the clock network's balance delay cells)
     - 144
   * - output ports
     - 71
     - 25
   * - total
     - 3,985
     - 3,820

.. list-table:: Timing, area and wires (sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - setup WNS, func, slow / typ / fast, ns
     - +1.237 / +3.281 / +3.704
     - +1.274 / +3.436 / +3.808
   * - setup WNS, shift, slow / typ / fast, ns
     - +22.082 / +25.048 / +26.761
     - +22.514 / +25.367 / +26.989
   * - hold WNS, func, slow / typ / fast, ns
     - +0.196 / +0.128 / +0.045
     - +0.249 / +0.147 / +0.044
   * - hold WNS, shift, slow / typ / fast, ns
     - +0.196 / +0.128 / +0.045
     - +0.261 / +0.147 / +0.044
   * - clock slew at the register clock pins, typical, ps
     - 80.3
     - 80.8
   * - cell area, um2
     - 1,081,776
     - 1,084,734
   * - placed cells
     - 63,717
     - 64,148
   * - wire length, m (Metal2 / Metal3 / Metal4 / Metal5)
     - 3.317 (0.785 / 1.123 / 0.614 / 0.794)
     - 3.344 (0.791 / 1.132 / 0.614 / 0.807)
   * - vias
     - 432,738
     - 435,044
   * - IR drop, VDD / VSS
     - 0.098% / 0.119%
     - 0.088% / 0.108%

.. list-table:: Stage run times, seconds, at the setup's thread counts
   :header-rows: 1

   * - Stage
     - Release 1.2 (run 19)
     - Release 1.3 (run 23)
   * - clock tree
     - 60
     - 32
   * - global route
     - 46
     - 29
   * - detailed route
     - 21
     - 17
   * - hold recovery
     - 72
     - 59
   * - ECO
     - 36
     - 24

Run 23 shared the machine with the extra DRC rules on run 22's layout.

Release 1.3's cell area is 2,958 um2 above release 1.2's. The repair on global routes inserted 779 buffers and resized 2,046 cells for setup and design rules, against 295 and 1,789 in release 1.2, and the recovery then removed 62 hold cells against 22. Why that repair inserted more was not traced; run 21's trials moved the area by up to 14,000 um2 with the SRAMs' lead.

Not run on this layout: ``make hold-correlation`` (the bands are release 1.2's), the clock power by level after the clock stage and global route, and the density rules.
