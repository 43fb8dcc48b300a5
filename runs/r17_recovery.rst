Run 17: clock tree and hold recovery
====================================

The folded sources were taken through the flow again after each change to the clock tree and the hold repair, judged at the clock stage and on the flow's own figures, and then by sign-off. Each step below kept or dropped a change. The figures are those of the flow's stage record and of ``make hold-cells`` and ``make clock-power`` on the step's layout.

Clock tree
----------

The baseline's leaves were mostly buf_8, buf_16 and inv_8 with 6.7 sinks each. The tree builder now takes its leaves from buf_2, buf_4, inv_2 and inv_4 for a slew aim of 0.2 ns at the slow corner, and the script's own cells that drive register or SRAM clock pins take the smallest cell of their polarity that keeps 0.16 ns there. Sizing the taps and gate branches for the same slew was tried first and dropped: the latest unit came to 3.36 ns, the balance target to 3.01 ns and the insertion delay over the 2.7 ns limit. With taps sized for 0.12 ns the insertion came to 2.69 ns, also dropped. The taps and gate branches are now sized for 0.08 ns, which keeps 100 of them at buf_16 where they drive the trees' long first wires, and the tree builder's own levels take cells up to size 8.

Balance buffers of buf_1 in place of buf_2 took 1,032 cells, because every early gate needed about 1.6 ns. The balance step now builds each delay from the largest cells that fit (dlygate4sd3_1 at 0.59 ns, dlygate4sd1_1 at 0.23 ns, buf_1 at 0.12 ns at slow), which took 267 to 335 cells.

.. code-block:: text

   clock drivers sized: 20 sg13g2_buf_8, 100 sg13g2_buf_16, 16 sg13g2_buf_2, 4 sg13g2_buf_4
   clock balance core_clk round 0: 107 units from 0.787 to 2.962 ns, target 2.612 ns, 86 early
   clock macro branch west_0552: leads the latest register (2.770 ns) by 0.512 ns

The SRAM branches are delayed only until they lead the latest register by 0.55 ns on the clock stage's estimate. After routing, the lead was 0.44 ns at slow, so routing took about 0.04 ns off the estimate's skew (0.479 ns) and the limit of 0.6 ns keeps 0.16 ns.

Hold
----

The clock stage no longer repairs hold. Global route repairs with dlygate4sd3_1 alone, then with every delay cell and buffer, and the ECO the same way. Both record their cells. The first recovery stage asked the router to remove its cells, which it refused for every one (RSZ-0097), and the ECO then added 767 cells: 6,378 in all. Repair without ``-hold_missed_only`` had also padded ends that met their band: global route added 5,464 cells with it and 4,118 without.

The recovery's removal was judged with a buf_1 in the cell's place and a fixed 0.15 ns to spare. On u_regs.g_coef_data[3].value[20] it removed a dlygate4sd3_1 of 0.62 ns that drove 0.16 pF, and the path then missed hold by 0.138 ns at fast:

.. code-block:: text

   0.248    0.973 ^ _38739_/Y (sg13g2_nand2_2)
   0.623    1.596 ^ hold17275/X (sg13g2_dlygate4sd3_1)
   0.158    1.753 v _38740_/Y (sg13g2_o21ai_1)
   ...
  -0.138   slack (VIOLATED)   after the recovery

The spare is now 2.5 times the buf_1's own delay on the cell's load at the fast corner, and at least 0.15 ns. The removed cells' loads are moved onto their input nets by odb.

The first whole sign-off (run r1 below, commit 5085675) passed every check but the record. The project's clock-tree check on the routed block then failed: u_grad_line's clock led the latest register by 1.07 ns at slow. The recovery had shrunk the SRAM branches' balance cells to buf_1, since they are delay cells too. It now leaves every cell that drives a dont_touch net alone, and the routed core skew is 0.443 ns at slow. The pins check failed on the same layouts: the pin groups placed the folded netlist's pins up to 10 um from release 1.1's, on 159 of 170 pins. The floorplan now puts every pin back at release 1.1's place.

.. list-table:: Steps, flow figures after the ECO stage
   :header-rows: 1

   * - Step
     - Hold cells (reg_clk / SRAM / core / other)
     - Power, mW
     - Cell area, um2
     - Setup, ns
   * - baseline (run 16)
     - 8,201 (3,310 / 1,811 / 2,393 / 687)
     - 87.02
     - 1,140,060
     - +1.022
   * - small leaves, delay-cell balance, recovery refused by the router
     - 6,378
     - not run
     - 1,107,586
     - +1.576
   * - removal by odb, repair of missed ends only
     - 3,709 (2,484 / 647 / 306 / 272)
     - 83.48 (sign-off r1)
     - 1,075,516
     - +1.522 (sign-off +1.750)
   * - tree levels up to size 8, taps for 0.08 ns
     - 3,521 (2,468 / 459 / 327 / 267)
     - 83.03 (sign-off, power only)
     - 1,073,138
     - +1.584
   * - recovery leaves the clock network alone, pins of release 1.1, SRAM lead 0.55 ns
     - 3,985 (2,471 / 940 / 255 / 319)
     - see run 18
     - 1,081,776
     - +1.188

The last step's count rose because the earlier ones owed part of their SRAM figure to the shrunk balance cells, which had put the SRAMs' clock up to 0.8 ns earlier than the skew limit allows. The recovery then removed 22 cells and shrank 1,220, and left hold missed by up to 0.09 ns at slow on its own extraction, which the ECO mended with 33 cells. The worst was g_relax[2]'s line memory B at A_DIN[62]: the recovery removed hold17538 (dlygate4sd3_1, 0.875 ns at slow) and shrank hold17539 to dlygate4sd1_1 against 1.383 ns of slack, judged with the routed wires, and the rerouted net made the driving buf_2 0.30 ns faster than judged.

Hold correlation on the final layout is in run 18.
