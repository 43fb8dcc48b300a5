Run 22: sign-off of the kit-cell clock networks
===============================================

Commit 33ac16a holds the clock script of run 21's committed form: chains of the smallest clock buffer, heads first, a target that follows the latest unit, and each SRAM branch set on its chain node and buffer size on the estimate that the clock-tree check reads, at 0.57 ns and at most 0.58 ns. The hold repair and recovery take their buffers and their ladder from the kit set-up's lists (d58b465). ``make signoff`` was run on that commit in the project's build folder, which rebuilt the clock stage and everything after it from release 1.2's placement:

.. code-block:: text

   pass  layout (207 s)
   pass  views (195 s)
   pass  views_selftest (62 s)
   pass  stage_guard_bands (0 s)
   pass  hold_cells (6 s)
   pass  placement_targets (22 s)
   pass  sram_input_reset (3 s)
   pass  clock_tree (182 s)
   pass  clock_cells_selftest (2 s)
   pass  rc_correlation (145 s)
   pass  scan_shift (34 s)
   pass  reset_x (3 s)
   pass  equivalence_synth (0 s)
   pass  equivalence_final (27 s)
   pass  pins (2 s)
   pass  pins_selftest (4 s)
   pass  signoff (1063 s)
   pass  power_groups (8 s)
   18 passed, 0 failed

The sign-off command's run in it ended on ``SIGNOFF PASS pse: 30 passed`` (goals 7 of 7; the lock check passes in the project checkout) at 82.814 mW, and the power groups put 10.552 mW in the clock network's 2,452 cells.

The same commit built in a second folder gave a final DEF of the same md5 (82fe0408...), and ``signoff run signoff/pse.toml --record`` on it ended on SIGNOFF PASS (29 checks, goals 7 of 7) and wrote runs/signoff.csv:

.. code-block:: text

   figures: ... cell_area_um2=1.0847e+06 wire_length_um=3.3443e+06 power_mw=82.814 period_ns=8.51 setup_slack_ns=1.2743 hold_slack_ns=0.0441 ...
   SIGNOFF PASS pse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The clock-tree check read no cell off the kit clock list on either layout, and 182 balance cells in 133 runs:

.. code-block:: text

   core_clk: 2077 cells on the kit clock list, 0 off it, 60 clock gates, 7719 register and 9 SRAM clock pins
   reg_clk: 375 cells on the kit clock list, 0 off it, 29 clock gates, 946 register and 0 SRAM clock pins
   balance cells: 182 in 133 runs (core_clk 139, reg_clk 43), longest 0.642 ns ahead of clock_balance14687
   core_clk slow: 9 SRAM clock pins lead the latest register by 0.434 to 0.525 ns
   clock tree: every cell on the kit clock list or a clock gate; insertion within 2.7 ns and skew within 0.6 ns at every corner

The SRAM leads after routing, 0.434 to 0.525 ns at slow, fall short of the 0.50 to 0.55 ns that the plan aims at for most branches (run 21). The hold count was 3,820 (reg_clk 2,447, SRAM inputs 933, core 271, other 169), over the class budgets of reg_clk (2,400) and SRAM inputs (900) as in release 1.2.

The hold class report was read after the clock stage, after global route and on the final netlist, for release 1.2 (run 20's rebuild) and this layout. The clock stage repairs no hold, so its count is the delay cells alone: release 1.2's 114 were the clock network's balance cells.

.. list-table:: Hold cells by budget group after each stage (flow/lib/hold_cells.py, netlists written from each stage's database)
   :header-rows: 1

   * - Stage
     - Release 1.2: reg_clk / SRAM / core / other = total
     - Release 1.3
   * - clock tree
     - 0 / 0 / 0 / 114 = 114
     - 0 / 0 / 0 / 0 = 0
   * - global route
     - 2,488 / 933 / 228 / 333 = 3,982
     - 2,475 / 929 / 268 / 210 = 3,882
   * - final
     - 2,471 / 940 / 255 / 319 = 3,985
     - 2,447 / 933 / 271 / 169 = 3,820

``make drc-extra`` then ran the kit's 862 extra DRC rules on the same layout's GDS, through the sign-off command with only its drc check, in 52 minutes with no marker (``PASS  drc  3 of 3 items passed, 3138 s``).

The clock power by level was read on the final layout only, since the per-instance power table comes from the sign-off run. Release 1.3's figures against release 1.2's are in run 23.
