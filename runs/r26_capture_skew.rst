Run 26: late capture registers on the stitched chains
=====================================================

The chains were stitched again so that each SRAM capture group is one run (DR32): the chains now enter the groups 4 times, once each, against 45 (grad line 8, stage 0 13, stage 1 11, stage 2 13) with the same flow before, and every chain keeps its length. That changed the placement, and with it the clock stage's starting point. Each trial below ran the flow from the clock stage to the final layout and was timed with ``signoff run signoff/pse_140.toml --only slack``; the leads are from the clock-tree check on the routed layout, at slow.

.. list-table:: Trials, each from the clock stage to the final layout
   :header-rows: 1

   * - Trial
     - Sign-off setup at 7.14 ns, ns
     - Routed lead on own capture registers, ns
     - Check after the clock stage
   * - A: capture gates within 0.05 ns of the latest unit; SRAM branches may also take a chain cell of their own on their own node
     - +0.0002 (stage 2)
     - stage 2 0.300, others 0.41 to 0.59
     - failed, skew 0.609 ns
   * - B: A with the capture gates aimed at the latest unit
     - +0.047 (stage 0)
     - stage 0 0.377, others 0.38 to 0.57
     - passed, skew 0.576 ns
   * - C: capture gates' earliest register aimed 0.1 ns past the latest register outside the groups
     - -0.003 (stage 2)
     - stage 2 0.314, others 0.41 to 0.49
     - passed, skew 0.560 ns
   * - D: C at 0.05 ns, with the last chain cell sized
     - +0.001 (stage 2)
     - stage 2 0.32, others 0.42 to 0.49
     - passed, skew 0.562 ns
   * - E: D with the capture gates and SRAM branches set again once the stage's setup repair is placed
     - +0.062
     - stage 0 0.361, others 0.43 to 0.49
     - failed, skew 0.607 ns
   * - F: E with the nearer chain count kept, up to three cells of its own on an SRAM branch, aim 0.565 ns at most 0.575 ns
     - +0.089 (stage 2)
     - 0.390 to 0.579
     - passed, skew 0.585 ns

Each SRAM may lead the latest sink by the skew window at most, so its lead on its own capture registers is that window less the gap between its group and the latest sink. In A to D one group was left 0.1 to 0.15 ns below the others after routing and its reads missed the +0.05 ns target, while the others had room. Two things caused the gap. A chain cell moves a group by about 0.1 to 0.12 ns, so a stopping rule can leave a group almost a cell short (stage 2 in A and C stopped 0.026 to 0.038 ns short of its aim on the script's estimate). And the clock stage's setup repair, which moves cells off sagging rails and legalizes, moved stage 2's group 0.035 ns earlier and the others up to 0.04 ns later after the groups had been set. On top of that the relaxation stages' capture trees lost 0.29 to 0.33 ns from the clock stage's estimate to extraction against 0.26 ns for the integrator's, and their SRAMs 0.20 to 0.24 ns.

Trial A also failed the check after the clock stage at 0.609 ns, and its cause was not traced. Trial E sets the groups and branches again after the repair, and F keeps the chain count whose arrival is nearer the aim and lets a branch take up to three chain cells of its own, so that a branch can follow the groups where they end late. The lower aim of 0.565 ns keeps the check after the clock stage at 0.585 ns, where E's 0.58 ns cap gave 0.607 ns. F is the committed script (commit 501862f).

.. list-table:: Trial F, leads at slow (ns) and the clock path below the last common node
   :header-rows: 1

   * - SRAM
     - After the clock stage
     - Routed
     - Path to SRAM / capture, routed
     - Derate share
   * - u_grad_line
     - 0.569
     - 0.579
     - 0.897 / 1.476
     - 0.119
   * - stage 0, line A and B
     - 0.542, 0.538
     - 0.431, 0.440
     - 0.931 / 1.362 to 1.371
     - 0.115
   * - stage 1, line A and B
     - 0.525, 0.521
     - 0.467, 0.469
     - 0.882 / 1.349 to 1.351
     - 0.112
   * - stage 2, line A and B
     - 0.507, 0.510
     - 0.395, 0.390
     - 0.986 / 1.376 to 1.380
     - 0.118

The paths part at each pocket's spur. Unchecked in this run: power, hold at sign-off beyond the slack check's figure (+0.050 ns at fast), and the other sign-off groups, which run 27 ran.
