Run 21: balancing the clock networks with clock buffers
=======================================================

Release 1.2's balance step delayed each early unit with its own chain of buf_1, dlygate4sd1_1 and dlygate4sd3_1, which are not clock cells (run 20). The balance was rebuilt from the kit's clock list alone and judged at the clock stage, then through the flow to the ECO, the clock-tree check and the hold count. Placement, the scan stitching, the trunk, spurs, taps, gate branches and the tree builder's trees are release 1.2's. Each trial ran in its own build folder from release 1.2's placement (3_place.def md5 2661bc6f...).

At the clock stage of release 1.2 the 107 core_clk units arrived from 0.787 to 2.962 ns at slow, on the script's own estimate. The latest were the taps of relaxation stage 2's product, residual and output gates, two gate levels below the spur of pocket east_0328, and the earliest the west strip's register taps on the first trunk points.

.. list-table:: Trials, each through the flow to the ECO
   :header-rows: 1

   * - Trial
     - Chain cells (core_clk + reg_clk)
     - Latest unit at the clock stage, ns
     - Check after the tree, core_clk skew at slow
     - After the ECO, core_clk skew at slow
     - Hold cells (SRAM inputs)
     - Cell area, um2 (flow)
   * - A: shared chains of buf_2 towards release 1.2's target (2.612 ns), last cells sized for 0.08 ns
     - 189 + 15
     - 2.962 to 2.869
     - 0.344
     - 0.327
     - 3,837 (937)
     - 1,080,112
   * - B: chain heads first, target following the latest unit
     - 121 + 12
     - 2.962 to 2.677
     - 0.517
     - 0.471
     - 3,771 (890)
     - 1,079,711
   * - C: B with the SRAM branches aimed 0.66 ns ahead on the script's estimate
     - 123 + 12
     - 2.962 to 2.677
     - 0.568
     - 0.539
     - 3,676 (782)
     - 1,081,127
   * - D: last cells sized for 0.16 ns, heads only ahead of needs over 0.5 ns, SRAM node and size chosen on the script's estimate
     - 109 + 12
     - 2.962 to 2.584
     - 0.651, fails
     - 0.557
     - 3,747 (812)
     - 1,076,106
   * - E: D with the SRAM branches judged as the check judges them, aim 0.56 ns, at most 0.58
     - 111 + 12
     - 2.962 to 2.584
     - 0.563
     - 0.521 (SRAM leads 0.428 to 0.521)
     - 3,837 (928)
     - 1,089,906

Trial A showed that the chains' first cells took the heavy loads of the early units off the spurs, gate buffers and trunk points that the latest units share, so the latest unit came 0.1 to 0.3 ns earlier during the balance, after the target had been fixed from it. Every unit was then balanced to a target 0.3 ns too late. Trial B puts only the first two cells of each chain in place in the first rounds, sets the target once the latest unit stops gaining, and lets it only fall after. It needed 133 chain cells against A's 204. Its power on the sign-off command's per-instance table was 83.08 mW, of which 10.86 mW in the clock network, because the chains' last cells, sized for the taps' 0.08 ns slew aim, included 24 buf_16.

Trial D sizes every chain cell for the leaves' 0.16 ns aim, since a slower edge at a tap only adds to the delay that the chain is there to give, and keeps units that need less than 0.5 ns out of the first rounds. Without that rule the first rounds had delayed the pocket of u_loop.u_solve.u_hold_gate for a target that then fell by 0.38 ns, and its registers became the latest, 0.666 ns behind the earliest SRAM in the check after the tree. Its chains have 121 cells and the latest unit came to 2.584 ns. D also lets each SRAM branch move to the node above its own, straight or behind one chain cell of its own, and take the buffer size that brings its lead nearest the aim. A first version that could only move up overshot to 0.72 and 0.82 ns, because a node above can hold a cell of 0.2 ns. The script judged D's leads on late arrivals of its incremental global routes, at up to 0.68 ns, and the check after the tree read 0.651 ns on its fresh global route and failed.

Trial E judges the branches as the check does, at slow midway between early and late arrival on a fresh global route, and holds each lead at 0.58 ns at most. The check after the tree then read 0.525 to 0.563 ns. After routing the leads were 0.428 to 0.521 ns, below the 0.50 to 0.55 ns aim for most branches, since routing took 0.04 to 0.1 ns off them. The SRAM inputs took 928 hold cells against D's 812 and C's 782, and the repair on global routes inserted 521 buffers for setup, which raised the area by 14,000 um2 over D. The check after the tree holds the SRAM lead to the skew limit on the global-route estimate, which reads it longer than the extraction, so the lead after routing cannot reach the aim without failing that check.

The committed script (run 22) aims at 0.57 ns, at most 0.58 ns, and judges each branch again once all are set, because a branch drifted by up to 0.02 ns as the others were set. An aim of 0.58 ns, at most 0.59 ns, failed the check after the tree at 0.617 ns.

The chains hold buffers alone. On a buf_2 load at the slow corner a buf_2 gives 0.126 ns and a pair of inv_2 0.089 ns in two cells (kit Liberty, OpenSTA, 0.08 ns input slew), so inverter pairs would take more cells for the same delay.

Not run: the power of trials C to E (only B had a sign-off power run, and C a whole make signoff, 18 of 18 steps at 83.10 mW), and any trial that changes the trunk, the gate branches or the tree builder's trees.
