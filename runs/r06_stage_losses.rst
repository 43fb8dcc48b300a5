Run 6: stage losses, the gated clock branches and the stage channels
====================================================================

Run 4 lost more setup slack than the flow's guard bands allow at placement (0.786 ns against 0.5), at the clock tree (0.489 against 0.3) and at global route (0.645 against 0.6), and the clock check right after the tree read 2.899 ns of core_clk insertion at slow against 2.7 ns. The layout was rebuilt from the floorplan for each step below, and each step was judged at the clock tree and global route before the block was routed. The rows are the flow's own figures (reports/stages.csv): setup at slow, placement on placement estimates, the clock tree on placement estimates with propagated clocks, global route on global-route estimates, and the routed block on the flow's extraction after the ECO stage.

.. list-table::
   :header-rows: 1

   * - Flow
     - Loss at placement, ns
     - Loss at the clock tree, ns
     - Loss at global route, ns
     - Routed WNS, ns
     - core_clk after the tree / routed, ns
   * - run 4 (6ad5c77)
     - 0.786
     - 0.489
     - 0.645
     - +0.126
     - 2.899 / 2.623
   * - repair targets from the bands (30753a0)
     - 0.492
     - 0.424
     - 0.675
     - +0.103
     - not read
   * - and a tap for each area of a gate (18ebbd8)
     - 0.492
     - 0.226
     - 0.065
     - +0.697
     - 2.302 / 2.050
   * - placement repair without pin swaps (3c5b3f9)
     - 0.492
     - 0.100
     - 0.668
     - +0.144
     - 2.306 / 2.076
   * - 250 um stage channels and read capture bands (21fdd44)
     - 0.228
     - 0.470
     - -0.272
     - +1.035
     - not read
   * - setup target of each stage from its band (9ff0b74)
     - 0.228
     - 0.279
     - -0.138
     - +1.014
     - 2.258 / 2.007

Placement did no setup repair in run 4. It now repairs to at least 0.9 ns, the bands of the clock tree and global route together, and the clock tree to at least 0.6 ns. The hold repair after the tree had spent what the setup repair won (4,952 hold buffers took the clock-tree stage from +0.49 to +0.04 ns), so every hold repair now keeps its stage's setup target.

The clock tree's insertion was set by the clock gates whose registers lie in several areas. Their trees ran round the macros five and six levels deep, and the balance step padded every other branch towards them:

.. code-block:: text

   clock balance core_clk round 0: 75 units from 0.761 to 3.401 ns, target 3.051 ns, 68 early    (run 4)
   clock balance core_clk round 0: 117 units from 0.300 to 2.808 ns, target 2.458 ns, 82 early   (9ff0b74)

Each such gate now drives one tap in each area through buffers beside it, and a gate that drives other gates feeds them directly.

With pin swaps at placement, the equivalence proof of the placed netlist had not ended after 27 minutes (it was stopped), and without them it proves in under a minute, so placement repairs by sizing and buffering alone. The global-route loss of that layout (0.668 ns) came from SRAM read nets and relaxation paths that ran round a macro's end. One capture register of stage 1 stood behind its macro, 0.583 pF and 0.494 ns of wire away from the read buffer after routing:

.. code-block:: text

   g_relax[1].u_relax.u_line_b.u_sram/A_DOUT[53] (RM_IHPSG13_1P_512x64_c2_bm_bist)   6.821   8.953
   rebuffer22360/Y (sg13g2_inv_16)      cap 0.583   slew 0.075   9.120
   g_relax[1].u_relax.u_fetch.capture[117]$_DFF_P_/D   slew 0.936   delay 0.494   9.614
   slack (MET) 0.144

Counting the cells by place showed the cause. A relaxation stage holds 0.09 mm2 of cells with scan, and its 150 um channel gives only 0.10 mm2 of rows, so the placer put 40 to 60% of each stage's registers behind one of its macros. The stage channels are now 250 um, taken from the egress gap and the integrator channel, and the registers behind each SRAM's read data stay in a 30 um band before its pins. The clock tree, which then started from a placed slack of 1.088 ns, repaired only to its 0.6 ns reserve and lost 0.47 ns, so each stage now also repairs until its loss is within its band.

Tried and dropped: a placement region that held each relaxation stage's registers and the gates that feed only them inside its channel. The netlist is flat, so gates shared with the settings and the neighbouring units stayed outside, and placement ended at -0.9 to -4.5 ns on paths between the two. A clean build of 3c5b3f9 with ``make signoff`` was stopped during the sign-off command once the later flow was ready. Its own checks had run: the stage check missed at global route (0.668 ns), and the RC correlation missed on Metal2, where the 30 nets over 100 um read 1.147 of OpenRCX's capacitance (run 4: 0.993). The layout of 9ff0b74 reads 1.069 there, on 39 nets.
