Run 19: release 1.2
===================

``make release`` was run as one command in a fresh clone of commit 73e00ee, with an empty build folder. It built the block from synthesis to GDS and its views, ran the project's checks, counted the hold cells, and ended on the sign-off command's release bars (``signoff run signoff/pse.toml --release``), under which nothing may be open, and the power groups. It took 37.0 minutes:

.. code-block:: text

   pass  layout (374 s)
   pass  views (199 s)
   pass  views_selftest (56 s)
   pass  stage_guard_bands (0 s)
   pass  hold_cells (6 s)
   pass  placement_targets (23 s)
   pass  sram_input_reset (2 s)
   pass  clock_tree (180 s)
   pass  rc_correlation (150 s)
   pass  scan_shift (29 s)
   pass  reset_x (3 s)
   pass  equivalence_synth (17 s)
   pass  equivalence_final (24 s)
   pass  pins (2 s)
   pass  pins_selftest (3 s)
   pass  signoff (1140 s)
   pass  power_groups (9 s)
   17 passed, 0 failed

.. code-block:: text

   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       18 of 18 items passed, 0 s
   SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   hold cells: 3985 (limit 4200): passed

The final DEF and netlist are byte for byte those of run 18 (md5 ea8ca9c1... for the DEF, runs/release_1_2_def.md5), so run 18's recorded figures, hold correlation and views comparison hold for this layout. The lock check reads N/A in a clone, as in runs 13 and 15. A clean clone of the same commit passed ``make ci`` (16 steps, 9.0 minutes).

Release 1.2 against release 1.1
-------------------------------

Release 1.1's figures are those of its rebuild in run 16, its sign-off run of pse_shadow_flag and the two scripts with hold cells named ``hold*``.

.. list-table:: Power by group, mW, typical corner, workload activity (sign-off per-instance power, ``make clock-power``)
   :header-rows: 1

   * - Group
     - Release 1.1
     - Release 1.2
   * - SRAMs
     - 37.01
     - 37.01
   * - registers (8,665)
     - 26.13
     - 26.13
   * - clock network, traced from the clock ports
     - 14.41 (2,159 cells)
     - 10.70 (2,665 cells)
   * - trunk and spurs
     - 0.46 (13 buf_16)
     - 0.47 (13 buf_16)
   * - taps and gate branches
     - 2.32 (139; buf_16 134)
     - 2.09 (145; buf_16 100, buf_8 25, buf_4 4, buf_2 16)
   * - tree levels above the leaves
     - 2.95 (295; buf_16 103, inv_16 58)
     - 2.41 (422; up to size 8)
   * - leaves
     - 7.59 (1,282; buf_8 497, inv_8 337, buf_16 268; 6.7 sinks each)
     - 5.01 (1,750; inv_4 835, buf_4 823; 4.9 sinks each)
   * - balance cells
     - 1.08 (430 buf_2)
     - 0.73 (221 buf_1, 78 dlygate4sd1_1, 36 dlygate4sd3_1)
   * - clock gates (89)
     - 0.26
     - 0.26
   * - hold cells off the clock network
     - 1.07 (7,651)
     - 0.37 (3,871)
   * - other logic
     - 8.45
     - 8.46
   * - total (sign-off power_mw)
     - 87.32
     - 82.92

.. list-table:: Hold cells by capture clock and load class (``make hold-cells``)
   :header-rows: 1

   * - Class
     - Release 1.1, core_clk / reg_clk
     - Release 1.2, core_clk / reg_clk
   * - SRAM inputs
     - 1,715 / -
     - 940 / -
   * - D and SCD on one net
     - 61 / 1,036
     - 5 / 1,101
   * - SCD only
     - 1,365 / 1,540
     - 148 / 1,147
   * - D only
     - 476 / 791
     - 102 / 223
   * - other logic
     - 559
     - 248 (114 of them the clock network's balance delay cells)
   * - output ports
     - 108
     - 71
   * - total
     - 7,651 (105,671 um2)
     - 3,985

.. list-table:: Timing, area and wires (sign-off)
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - setup WNS, func, slow / typ / fast, ns
     - +1.079 / +3.002 / +3.639
     - +1.237 / +3.281 / +3.704
   * - setup WNS, shift, slow / typ / fast, ns
     - +21.358 / +24.667 / +26.551
     - +23.092 / +25.694 / +27.176
   * - hold WNS, func, slow / typ / fast, ns
     - +0.329 / +0.208 / +0.073
     - +0.196 / +0.128 / +0.045
   * - hold WNS, shift, slow / typ / fast, ns
     - +0.329 / +0.208 / +0.073
     - +0.196 / +0.128 / +0.045
   * - core_clk insertion and skew, slow / typ / fast, ns (SRAM clock pins among the sinks)
     - 2.008, 0.359 / 1.318, 0.287 / 0.925, 0.232
     - 2.185, 0.443 / 1.429, 0.296 / 0.995, 0.206
   * - reg_clk insertion and skew, slow / typ / fast, ns
     - 1.302, 0.330 / 0.868, 0.232 / 0.618, 0.181
     - 1.226, 0.345 / 0.824, 0.238 / 0.591, 0.175
   * - clock slew at register clock pins, typ, ps
     - 51.2
     - 80.3
   * - cell area, um2
     - 1,138,875
     - 1,081,776
   * - wire length, m
     - 3.3281
     - 3.3167
   * - IR drop VDD / VSS
     - 0.100% / 0.119%
     - 0.098% / 0.119%

The worst setup path moved from u_grad_line's read data (+1.079 ns) to g_relax[2]'s line memory B (+1.237 ns), since the SRAMs' clocks now lead the registers by more. Hold at fast is lowest on u_regs.thresh_g[6] to thresh_b[4] (scan input, reg_clk). The hold recovery left hold missed by up to 0.09 ns at slow on its own extraction, and the ECO mended it with 33 cells (run 17).

.. list-table:: Stage run times, s (reports/run_times.txt; release 1.1 from its run 16 rebuild, whose ECO 1 stage ran on top)
   :header-rows: 1

   * - Stage
     - Release 1.1
     - Release 1.2
   * - clock tree
     - 25
     - 60
   * - global route
     - 20
     - 46
   * - detailed route
     - 16
     - 21
   * - hold recovery
     - -
     - 72
   * - ECO
     - 17
     - 36
   * - final
     - 2
     - 1

The clock stage now sizes its cells and balances with more rounds, global route holds the first hold repair, and the hold recovery reroutes 2,380 nets. make release took 37.0 minutes against release 1.1's 70.4, which built two layouts and ran two sign-off runs.

The kit's extra DRC rules ran on their own on run 18's layout, which is this one (``make drc-extra``, 57 minutes): 862 rules, no marker, and the GDS holds every shape and cell of the database. Density rules were not run. The scan chains' order is new, so pattern sets must be regenerated (integration notes, Release 1.2).
