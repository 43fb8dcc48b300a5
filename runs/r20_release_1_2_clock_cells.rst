Run 20: the cells of release 1.2's clock networks
=================================================

The clock-tree check (checks/clock_tree.tcl, ``make check-clock``) was extended to read the cells of both clock networks as well as their arrivals. It traces each network from its port through buffers, inverters and clock gates, and it fails on any cell whose master is not on the kit set-up's clock list (sg13g2_buf and sg13g2_inv of strength 2 to 16) and is not a clock gate, whatever its name. It also finds the balance by structure: a run of buffers and inverters of which each drives one load is a delay chain, and the cells in such runs are the balance cells. The flow reference (Clock-tree check) describes it.

Release 1.2 was rebuilt from its commit with ``make release-build RELEASE=1.2`` in about 32 minutes. Its own ``make release`` passed 17 of 17 steps and ended on SIGNOFF PASS at the release bars (29 checks), and the final DEF matched runs/release_1_2_def.md5 (ea8ca9c1...). The extended check was then run on the rebuilt layouts with ``make clock-check-cts`` and ``make clock-check-routed``, which build nothing. It failed on both, as it must:

.. code-block:: text

   FAIL core_clk: 321 cells off the kit clock list: sg13g2_buf_1 208, sg13g2_dlygate4sd1_1 77, sg13g2_dlygate4sd3_1 36
   FAIL reg_clk: 14 cells off the kit clock list: sg13g2_buf_1 13, sg13g2_dlygate4sd1_1 1
   balance cells: 423 in 190 runs (core_clk 378, reg_clk 45), longest 1.962 ns ahead of u_ingress.read_index$_DFFE_PP0P_
   clock tree: 335 cells off the kit clock list; insertion within 2.7 ns and skew within 0.6 ns at every corner

The 335 cells are the balance step's chains (221 buf_1, 78 dlygate4sd1_1 and 36 dlygate4sd3_1), every one named clock_balance*. They stand ahead of 98 units on core_clk, up to eight ahead of one west-strip register tap, and ahead of 9 units on reg_clk. The structural count adds 88 cells of the list that drive a single load, such as taps and leaves with one register, to make 423 balance cells. The clock gates are counted as the stated exception: 60 on core_clk and 29 on reg_clk, all sg13g2_slgcp_1.

.. list-table:: Release 1.2, rebuilt (check-clock)
   :header-rows: 1

   * - Figure
     - After the tree (4_cts.def, global-route estimates)
     - After the ECO (5_eco.def, extracted)
   * - cells off the kit clock list
     - 335
     - 335, the same cells
   * - balance cells by structure
     - 423 in 190 runs, longest 2.028 ns (7 cells)
     - 423 in 190 runs, longest 1.962 ns
   * - core_clk insertion and skew at slow
     - 2.463 and 0.479 ns
     - 2.185 and 0.443 ns
   * - SRAM clock pins ahead of the latest register at slow
     - 0.431 to 0.479 ns
     - 0.382 to 0.443 ns

The check's self-test (``make check-clock-cells-selftest``, in CI and in make signoff) runs it on a small hand-written block (tests/cases/clock_cells.v), which must pass, and on a copy in which a sed script makes two delay cells (one still named clock_tap_gate), two buf_1 and a NAND gate on a clock net, which must fail with those five cells listed under their units. Both held.

The logs and tables are written by the two make rules to the check folder of the build (clock_tree_cts.log, clock_tree_routed.log, and the offenders and runs tables of each).
