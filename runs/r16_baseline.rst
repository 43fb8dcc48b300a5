Run 16: release 1.1 rebuilt, and the baseline of release 1.2
============================================================

Release 1.1 was rebuilt from its own commit by ``make release-build RELEASE=1.1`` (commit 28a91d3 of the target): a worktree of e2e5aa8 under build/releases/1.1 ran that commit's ``make release`` with an empty build folder. All 23 steps passed in 70.4 minutes, both configurations ended on SIGNOFF PASS at the release bars, the ECO's final DEF has run 14's md5 sum (runs/release_1_1_def.md5), and the pins of its LEF view, in order and with their shapes, are those of runs/release_1_1_pins.txt.

.. code-block:: text

   build/eco/pse/6_final.def: OK
   SIGNOFF PASS pse: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   SIGNOFF PASS pse_shadow_flag: 30 passed; not applicable: lock, rebuilt, levels, faults
   release 1.1 rebuilt from e2e5aa8: its final DEF is the one signed off

The two measuring scripts (flow/lib/hold_cells.py and flow/lib/clock_power.py, commit e4d167b) read the rebuilt layout. Release 1.1 has no record of the cells that its hold repair added, so the count takes the buffers named ``hold*`` as those. It gives 7,651 hold cells (5,653 delay cells, 109 of them not named ``hold*``, and 1,998 hold buffers, 105,671 um2), and fails the limit of 4,200 as it must. The power table of the release's sign-off run gives the clock network, traced from core_clk and reg_clk, as 2,159 cells and 14.41 mW, and the groups add up to the sign-off figure of 87.32 mW. Each script also failed on its bad inputs (``make hold-cells-selftest``, ``make clock-power-selftest``), and on release 1.1 the count failed on a record that names a cell missing from the netlist and the power groups on a table without one balance buffer's row.

The baseline is the folded sources (commit cf40dd7, ECO 1's patch applied to rtl/, model/, tb/ and tests/cases/) through the unchanged flow of release 1.1, in a clone of its own. A whole sign-off run passed every check but the record, whose figures were release 1.1's: the folded RTL has 7,744 excepted endpoints against the recorded 7,736.

.. list-table:: Release 1.1 and the baseline, sign-off figures and the two scripts
   :header-rows: 1

   * - Figure
     - Release 1.1 (run 16 rebuild)
     - Baseline
   * - power, mW
     - 87.32
     - 87.02
   * - SRAMs / registers, mW
     - 37.01 / 26.13
     - 37.01 / 26.18
   * - clock network, cells / mW
     - 2,159 / 14.41
     - 2,247 / 14.22
   * - trunk and spurs, mW
     - 0.46 (13 buf_16)
     - 0.47 (13 buf_16)
   * - taps and gate branches, mW
     - 2.32 (139 cells)
     - 2.47 (152 cells)
   * - tree levels above the leaves, mW
     - 2.95 (295 cells)
     - 2.74 (304 cells)
   * - leaves, mW
     - 7.59 (1,282 cells, 765 of them buf_16 or buf_8)
     - 7.31 (1,274 cells, 711 of them buf_16 or buf_8)
   * - balance cells, mW
     - 1.08 (430 buf_2)
     - 1.23 (504 buf_2)
   * - clock gates / hold cells / other logic, mW
     - 0.26 / 1.07 / 8.45
     - 0.26 / 1.11 / 8.26
   * - hold cells
     - 7,651
     - 8,201
   * - reg_clk / SRAM / core / other
     - 3,367 / 1,715 / 1,902 / 667
     - 3,310 / 1,811 / 2,393 / 687
   * - cell area, um2
     - 1,138,875
     - 1,140,060
   * - setup WNS at slow, ns
     - +1.079
     - +1.066
   * - hold WNS, ns
     - +0.073
     - +0.074

In the baseline the clock stage's hold repair added 6,174 cells named ``hold*``, global route 1,102 more and the ECO 867 more, so most of the count was set on placement estimates. The clock gates' units ran from 0.78 to 2.79 ns before balancing, which took 504 buf_2.

Not run here: the extra DRC rules, hold-correlation (the baseline is not a release layout).
