Design review
=============

The plan was reviewed against the requirements before any design work, by working concrete cases through it. A second reading of the plan added DR11 to DR14, and the review of ECO 1 (every shadowed pixel flagged, release 1.1) added DR15 to DR19, which concern how the ECO is built and checked rather than the block's function. The review of the power and area recovery of release 1.2 added DR20 to DR23, which concern the clock tree and the hold repair, the review of release 1.3, which takes the clock networks from the kit's clock cells alone, added DR24 to DR28, the review of release 1.4, a 140 MHz speed grade on the same block, added DR29 to DR33, the review of release 1.5, which signs the 140 MHz grade off on release 1.4's layout with a testbench that reaches every meeting case by construction, added DR34 to DR40, the review of release 1.6, a new layout with shared tie cells and spare cells, added DR41 to DR44, and the review of release 1.7, the first metal-only ECO on those spares, added DR45 to DR48. The table gives each failing case, its severity, the fix now in the specification and the test or run that covers it. Bench runs are named as in the testbench's run list.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR1
     - With a registered handshake at each unit boundary inside the loop, a one-cycle result stall reached the solve array a cycle before the classifier, and pixel 30 was repaired with P(21). An idle input cycle after twelve pixels gave pixels 12 and 13 the predictions P(5) and P(6).
     - serious
     - C1 to L8 advance on one enable, with handshakes only at the loop's entry and exit.
     - bench runs stalls (random pix_valid gaps and res_ready stalls over shadowed pixels, checked pixel by pixel against the model)
   * - DR2
     - A coefficient read in a bubble left another word on A_DOUT, so a pixel was solved with matrix 40 in place of matrix 5, and pixel p+8 inherited the error.
     - serious
     - Each SRAM output is caught on the edge after its read, and the coefficient memory is accessed only while the engine is stopped.
     - bench runs stalls (a gap after every pixel) and access (coefficient access while running is refused)
   * - DR3
     - The relaxation stages kept the previous frame's last lines, so a setting applied at a frame start changed them, a width change lost pixels and misplaced res_eol, and three lines of the last frame never left.
     - serious
     - A stage gives out a frame's last line by itself; the next frame may start one line period later; configuration changes only while stopped.
     - bench run frames (no gap, minimum gap, a frame followed by silence, a width change between stopped runs)
   * - DR4
     - Forced bubbles for coefficient commands during dense lines took a line to 1,054 cycles against 1,040.
     - moderate
     - No forced bubbles; coefficient access only while stopped.
     - bench run workload (FIGURE line_cycles at most 1,040, with a STATUS read during the workload)
   * - DR5
     - A 64-word coefficient reload took about three lines, so one frame was solved with old and new matrices.
     - moderate
     - As DR2 and DR3: configuration and coefficients change only while stopped.
     - bench run access
   * - DR6
     - A reset of one domain alone unbalanced the toggle handshake: after an even number of transfers the core ran on reset values while the register file read back programmed ones, and after an odd number the core took stale data as a new transfer.
     - serious
     - Each side synchronizes the other's reset, both sides clear their handshake on either reset, and after a core reset the register side clears RUN and the pending command and sends the whole configuration again.
     - bench runs resets (each reset alone after odd and even transfer counts, in each cycle of a transfer, at 80 ns, with an access in the first cycle after release)
   * - DR7
     - An asynchronous reset 0.3 ns before an edge during a write could move A_MEN or A_WEN inside their window and corrupt a word that survives the reset.
     - moderate
     - Every SRAM input comes from a register with no asynchronous reset, and A_MEN is cleared synchronously.
     - the SRAM-input reset check in the flow, seen to fail once on a netlist with one reset register on an SRAM pin
   * - DR8
     - Hold into the SRAMs was budgeted at the fast corner, but at the slow corner A_DIN needs up to 1.11 ns, leaving about -0.75 ns behind a scan flop; the read margin used a 0.15 ns setup where the scan flop needs 0.3 ns.
     - serious
     - Macros clocked up to 0.4 ns early within the skew limit, hold padded at the pin edges, A_BM tied high.
     - hold at slow and fast in placed and routed timing, the flow's insertion and skew report
   * - DR9
     - The instance estimate was about a quarter too low (a 12x12 product costs about 650 cells without a full-adder cell), which would have dropped a relaxation stage and two SRAMs.
     - serious
     - Estimates rebased to about 38,000, three forward products in place of nine, RELAX_STAGES kept at 3.
     - first synthesis counts RELAX_STAGES 3 and 2
   * - DR10
     - A stock clock tree from the west edge to the far macro pocket estimated 2.9 to 3.05 ns of insertion against 2.7 ns.
     - moderate
     - A scripted trunk along the west strip and the column channel with a spur into each pocket; the tree builder works below the spurs.
     - the flow's insertion and skew report at every corner after the tree and after routing
   * - DR11
     - Pixel A (zone 0) is followed by pixel B (zone 1). The macro reads B's word while A waits in L3; if the loop stalls, a capture register that loads on the edge after each read takes B's word, and A is multiplied by B's matrix.
     - serious
     - A holding register catches each read, and the multipliers' coefficient register loads only on an advance, from the macro or from the holding register.
     - bench runs stalls (a gap after every pixel, zones and cases changing every pixel)
   * - DR12
     - After an odd number of transfers, a register reset alone cleared the core's two toggles asynchronously at slightly different times; a core edge between them looked like a new request and loaded staging registers that were being reset.
     - serious
     - Assertion and release of the other domain's reset are both synchronized, the request toggle passes one more stage than that reset, and loads are blocked while it is seen.
     - bench runs resets (register reset alone after odd and even transfer counts, in each cycle of a transfer)
   * - DR13
     - After a register reset alone the register file read run = 0 and reset values while the core kept running with its old settings, so either firmware's writes changed settings in mid-frame or every write was refused with RUN already clear.
     - serious
     - After a register reset the register side treats the core as running (SYNC_PENDING) until the core answers; the core gets RUN = 0 and the reset values and loads them once stopped.
     - bench runs resets (register reset during a frame: the frame finishes with the old settings, then the core's settings equal the register file)
   * - DR14
     - The sensor stops after line 500 of 1,000 and RUN is cleared; the core waits for a frame end that never comes, and every configuration access is refused until a core reset.
     - moderate
     - With no frame open the core stops once empty; ABORT pads and closes an open frame.
     - bench run access (stop with no frame open) and markers (abort of an open frame)
   * - DR15
     - A flag bit inside the packed C1 to C4 words moves the pixel, samples and case of each word up by one bit, and the netlist names the packed registers by flat bit index, so about 38 registers a stage change their names and about 80 cones (the L1 substitution, the coefficient address and request, row_case, busy) are rewired by the ECO instead of four flops.
     - serious
     - The flag has registers of its own, c1_flag_q to c4_flag_q, beside the packed words, so no release 1.0 register changes its name.
     - the sign-off frozen check of pse_shadow_flag, whose placement and clock_tree items allow only the four flag flops and the removed OR gate; the cells_added goal (8 added, at most 13)
   * - DR16
     - Copying the flag's fan-in cone from the new netlist reaches back through the three 8x14 threshold products and the 22-bit compares, about 1,500 cells, and doubles the load on the sum and sample nets of a loop path.
     - moderate
     - The ECO patch (flow/lib/eco_patch.py) matches every net of the new netlist to the nets of release 1.0's netlist that carry the same function, on 4,096 simulated values of the shared registers, and copies only the gates above the nearest matches: four gates on five reused nets. The patched netlist is simulated again against the new one on fresh values, and the equivalence checker proves the final netlist equal to the patched synthesis and that equal to the patched RTL.
     - the cells_added goal; the flag's paths at slow after routing (+1.629 ns into c1_flag_q)
   * - DR17
     - The gated trees are built with clusters of up to eight sinks, so four new flops on the nearest full leaf give it twelve, over the fanout limit of 8, while insertion and skew still pass.
     - serious
     - Each new flop goes to the nearest leaf of the loop gate's tree with fewer than eight sinks, counting the flops already placed on it, or else to one added clock buffer. c1_flag_q went to a leaf of seven and c2_flag_q to c4_flag_q to a leaf of one.
     - the sign-off electrical check of pse_shadow_flag; the ECO stage's reading of sinks, slew and capacitance on both clock nets that it touched; the clock-tree check at every corner
   * - DR18
     - The core flops are cut into seven chains of equal length, and four flops in one chain make it four longer than the others, which the placement targets check fails.
     - moderate
     - One flop goes into each of the four shortest core chains, the chains and insertion points chosen together for the shortest detour. Chains 0, 1, 2 and 4 grew from 1,102 to 1,103 flops, beside 1,102 (chains 3 and 5) and 1,103 (chain 6).
     - the placement targets check and the scan shift simulation on the ECO's routed netlist
   * - DR19
     - The patched bench would compare against release 1.0's expected results. In the committed case shadow (THRESH 32, DARK 64), 58 of 512 flags change under the new rule, 55 of them at x < 8 and 3 with two low channels, starting with result 0.
     - moderate
     - The ECO patch carries the patched model's expected results for every case (nine cases change, only in the flag), and the released cases stay as they are. The new case flags has 216 flags, 151 of which release 1.0's rule does not set (65 at x < 8, 86 with two or three low channels).
     - every bench run of pse_shadow_flag; the hand mutants that drop the x < 8 term or the two- and three-channel term, which fail 12 and 11 of the 12 runs
   * - DR20
     - The SRAM inputs' hold cannot move into the clock tree within the skew limit. The clock-tree check counts the nine SRAM clock pins among the core sinks, so an SRAM may lead the latest register by 0.6 ns at most. At slow, u_grad_line led it by only 0.29 ns less than that in release 1.1, while A_DIN still needed a median 0.79 ns of data delay. Clocking the registers that drive the SRAM inputs late would move the cells onto their own inputs, since 390 of the 613 have only 0.134 to 0.224 ns of hold at fast.
     - serious
     - Each SRAM branch is delayed only until it leads the latest register by 0.55 ns on the clock stage's estimate, and is otherwise left as early as the tree makes it. After routing the SRAMs led by 0.44 ns at slow, within the limit with 0.16 ns to spare. The registers that drive the SRAM inputs stay on the normal tree, and the remaining cells on A_DIN and A_ADDR are counted in the budget.
     - the clock-tree check at every corner after the tree and after the ECO; the hold cells on SRAM inputs in the class report (run 17, run 18)
   * - DR21
     - Most scan hold cells come from reg_clk's 0.6 ns hold uncertainty, which re-stitching the chains by clock arrival cannot reach: 941 of chain 7's 946 hops carried cells, and only 168 of the 7,715 core hops needed any delay at sign-off. A perfect re-stitch would save about 250 cells and lengthen the scan wire from 220 to about 394 mm.
     - serious
     - The chains keep their order. Hold is repaired with dlygate4sd3_1 first, so that a reg_clk hop takes two delay cells, and the count target is set from a budget by class (2,400 reg_clk, 900 SRAM, 500 core, 400 other): at most 4,200.
     - the hold cell count by capture clock and class on the final netlist in make signoff; the scan shift simulation (run 18)
   * - DR22
     - A tree change after the hold repair breaks hops that the repair has just met: core hops without hold cells had 0.09 to 0.14 ns of slack above the band at fast, and release 1.1's core skew moved from 0.454 ns on estimates to 0.359 ns after routing.
     - moderate
     - Every tree change (leaf sizing, SRAM lead, balance) is made in the clock stage, which no longer repairs hold. The first hold repair is on global routes, and the recovery judges on the routed extraction.
     - the stage records, with the cells that each hold repair adds in reports/hold_cells_STAGE.txt (run 17)
   * - DR23
     - The clock power baseline left out a quarter of the clock network: the tree builder's cells alone gave 1,577 buffers at 10.54 mW, while the network traced from the clock ports holds 2,159 buffers and inverters at 14.40 mW, the script-built trunk, spurs, taps and gate branches and 430 balance buffers included. A change to those would have read as a logic saving.
     - moderate
     - Clock power is summed over the network traced from the clock ports (flow/lib/clock_power.py), by level, with the balance cells on a line of their own, and every traced cell is counted in exactly one level. The balance step leaves the SRAMs' lead in place.
     - the clock power report of release 1.1 and release 1.2 in the run records, 14.41 mW for release 1.1 (run 16, run 18)
   * - DR24
     - Release 1.2's clock networks hold cells that are not clock cells. Its clock script added sg13g2_buf_1, dlygate4sd1_1 and dlygate4sd3_1 to its own clock list, and the balance step built 335 of them into the networks (core_clk 208 buf_1, 77 dlygate4sd1_1, 36 dlygate4sd3_1; reg_clk 13 buf_1, 1 dlygate4sd1_1). The kit set-up's clock list holds the buffers and inverters of strength 2 to 16, clock trees may take only clock buffers and inverters, and delay cells serve hold repair alone. No check read the cells' types, so the release passed.
     - serious
     - The clock networks take cells of the kit set-up's clock list alone, apart from the clock gates. The clock script takes its cells from that list and the clock gate, and the hold recovery takes its ladder from the kit's hold cells and its smallest buffer. The clock-tree check reads the master of every traced cell after the clock stage and on the final layout.
     - the clock-tree check in make signoff, which failed on release 1.2's rebuilt layouts with the 335 cells (run 20) and passes on release 1.3's with none (runs 22 and 23); its self-test on a hand-written block in CI
   * - DR25
     - Taking the west strip's units later removes only a third of release 1.2's balance delay, which totals 61.3 ns at slow on core_clk in 98 chains. The latest units, inner clock gates two gate levels below a spur, set the target for every other, and one west-strip tap alone had a 1.134 ns chain, so short chains of clock buffers cannot hold the skew within 0.6 ns.
     - serious
     - The latest units are made earlier first: the first rounds of the balance put only the heads of the chains in place, which take the early units' loads off the nets that the latest units share, and the latest unit's arrival fell from 2.962 to 2.584 ns at slow before the target was set. Chains are shared by feeder and planned from the port down, and the balance cells are the smallest clock buffer with each chain's last cell sized for its loads.
     - the balance lines of the clock stage's log and the clock-tree check's balance report by structure (runs 21 and 22)
   * - DR26
     - The SRAM branches cannot keep their lead on a short chain of clock buffers: each carried 0.91 to 1.01 ns of delay cells, four clock buffers give 0.49 ns, and hung below its register tap a branch would lead by only about 0.3 ns, which would raise the SRAM inputs' hold cells past the count's limit.
     - serious
     - Each SRAM branch is a unit of the balance and hangs from its pocket's shared chain. It is then set on its own node, the node above, or the node above behind a cell of its own, with the buffer size that brings its lead nearest 0.57 ns at slow on the clock stage's estimate, at most 0.58 ns, as the clock-tree check reads it after the stage.
     - the clock-tree check's SRAM lead at every corner after the tree and after the ECO, and the SRAM class of the hold count (runs 21 and 22)
   * - DR27
     - The balance was counted by instance name. The clock power report took each traced cell's level from the first name rule that matched, so a chain rebuilt from cells named clock_branch or clock_tap would show no balance at all, and no chain length was reported.
     - moderate
     - The clock-tree check finds delay chains by structure, as runs of buffers and inverters that each drive one load, and reports their cells and the longest run ahead of each unit with its delay at slow. The power report takes its balance level from the same rule.
     - the check's balance report on release 1.2 (423 cells in 190 runs, run 20) and on release 1.3 (runs 22 and 23); the self-tests of the check and of the power report on hand-written blocks
   * - DR28
     - The clock gates are cells that the kit bars: sg13g2_slgcp_1 and sg13g2_lgcp_1 are dont_use in all three Liberty files and named in the kit's synthesis and layout exclude lists, and the design holds 89 gates (60 on core_clk, 29 on reg_clk) through the clock-gate wrapper.
     - moderate
     - The specification, the flow reference and the README state the gates as the one exception to the kit's lists, with its reason: the requirements ask for clock gating and the kit has no integrated clock gate outside its exclusions. The kit set-up keeps sg13g2_slgcp_1 dont_use, so only the RTL places it. The clock-tree check counts the gates as that exception.
     - the clock-tree check's report of the gates by count (runs 20, 22 and 23)
   * - DR29
     - The read margin at 140 MHz left out the derates on the clock paths. On release 1.3's layout the grad line SRAM's clock arrives at 1.840 ns late and its capture registers' at 1.872 ns early at slow, and the two share only the path to their pocket's spur, so a nominal lead of 0.218 ns is worth 0.111 ns at sign-off. With about 2.2 to 2.4 ns of path unshared, about 0.12 ns of any lead is lost, and the SRAM's clock-to-output grows by about 0.07 ns if its clock slew rises from 0.06 to 0.35 ns.
     - serious
     - Each 512x64 SRAM's capture registers are delayed until they are the latest sinks, and each SRAM leads them by about the skew window. The chains enter each capture group once (DR32). Each read is budgeted on its nominal lead less 5% of the clock path below the last common node on each side, with the SRAM clock slew at slow, and its margin is its sign-off setup slack at 7.14 ns, at least +0.05 ns.
     - sign-off of pse_140, whose worst read keeps +0.117 ns (run 27); the clock-tree check's lead on the capture registers with the path below the common node and its derate share, after the clock stage and on the final layout (runs 26 and 27)
   * - DR30
     - A routed lead of 0.50 to 0.55 ns cannot pass the clock-tree check after the clock stage. That check holds the skew, SRAM pins included, within 0.6 ns on global-route estimates, which read 0.04 to 0.1 ns longer than the extraction, and release 1.3's aim of 0.57 ns gave 0.434 to 0.525 ns after routing. Once the capture registers are the latest sinks and the SRAM the earliest, the lead equals the skew.
     - moderate
     - The target is each read's sign-off slack at 7.14 ns, and the lead is reported. The SRAM branches aim at 0.565 ns on the check's estimate (at most 0.575 ns), and both they and the capture gates are set again once the clock stage's setup repair is placed.
     - sign-off of pse_140 and the clock-tree check after the clock stage and on the final layout, with routed leads of 0.42 to 0.48 ns at slow (runs 26 and 27)
   * - DR31
     - pse_140 would run its bench at 8.51 ns. The sign-off command adds the design description's first clock period to every bench run, last, and the bench takes the first period it finds, so with a shared design description the bench, gate simulation, mutants and power of pse_140 would all run at 8.51 ns. Power would read about 82.8 mW against the 101.3 mW goal and pass, and no crossing or reset would be simulated at 140 MHz.
     - serious
     - pse_140 has its own design description with core_clk at 7.14 ns, and its functional mode sets the constraints' core period to 7.14 ns. Its bench, gate simulation and power run at 7.14 ns, and pse's stay at 8.51 ns.
     - pse_140's bench check, whose runs apply +period_ns=7.14 and which finds that the locked testbench's meet run cannot reach its case at 7.14 ns (tb/pending), and its power check on the workload at 7.14 ns, 95.55 mW (run 27)
   * - DR32
     - Scan hops into the late capture groups would fail hold in shift. Release 1.3's chains entered the capture groups 44 times from other registers, with +0.090 to +0.114 ns of hold at fast in shift, and a capture clock 0.26 ns later at slow is about 0.12 ns later at fast.
     - moderate
     - The chains are stitched again so that each capture group is one run of one chain, with the chains still balanced within one register. The chains enter the groups 4 times, once each, against 45 on the same flow before, and the hold cells that this costs count within the limit of 4,200.
     - the placement targets check, which fails a group entered more than once or split over chains and is seen to fail on a DEF with two scan inputs swapped; the scan shift simulation; the hold count by class (runs 26 and 27)
   * - DR33
     - The budgets of seventeen ports are not the same in ns at both grades. The functional constraints give core_rst_n, scan_en, test_mode, scan_in and scan_out a quarter of the period each way (2.128 ns at 8.51 ns, 1.785 ns at 7.14 ns), and one core period bounds the release of core_rst_n.
     - low
     - The views carry each grade's functional constraints, and the integration notes list these budgets for each grade. The pixel, result and register port budgets are the same in ns at both grades.
     - the views check on each grade's functional constraints, and its self-test on a 140 MHz view with one scan input at the 117.5 MHz budget (run 27)
   * - DR34
     - The confirming STATUS read of the meet run came too late to decide the meeting. COEF_CMD is taken near reg_clk edge 1, CTRL near edge 5 and STATUS sampled near edge 9, and COEF_BUSY lasts at least one round trip, so the CTRL write meets a pending command at every period and phase, and the phase decided only whether the answer landed before edge 9. At 7.14 ns it did, and the run stopped with "case not reached".
     - serious
     - The interface specification states the round trip, the snapshot interval and the shortest and longest COEF_BUSY and SYNC_PENDING in reg_clk cycles for core periods of 6.5 to 10 ns (Crossing timing). The meet run reaches its case by those bounds: replayed trials, which all see the same snapshot launches, step the COEF_CMD write one edge at a time over the longest snapshot interval with CTRL in the next access, and at least the shortest interval less the two writes' distance of those steps join both writes in one snapshot.
     - ``make check-crossing-timing``, which measures every figure of the table inside the RTL and holds it to the stated range; the meet run at 6.5, 7.14, 8.51 and 9.97 ns (``make bench-periods``), with 1, 1, 2 and 2 steps joining both writes by the bounds (runs 30 and 31)
   * - DR35
     - Stepping the write offset absorbs faults that move the crossing's latency. A fault that clears COEF_BUSY when the core receives the command, or adds a wait state, only changes which offset reaches the case, and a testbench that steps until one confirms passes it.
     - serious
     - The testbench checks every COEF_BUSY after an accepted command and every SYNC_PENDING after a CTRL write against the stated bounds for its period, with a read placed exactly at the shortest duration and one just past the longest, runs every step and checks each outcome.
     - copies of the RTL whose answer synchronizer has one stage fewer or more fail the meet run on their durations at 7.14 and 8.51 ns (``make bench-periods-selftest``), and every testbench run but the workload at all four periods; the mutant draws of both grades, 27 of 30 and 19 of 20 at 8.51 and 7.14 ns (run 31)
   * - DR36
     - New hold bands contradict a layout kept byte for byte. The hold repair and the recovery read the bands, so bands measured again on release 1.4's layout and applied would change the hold cells and the DEF, and keeping the DEF while changing the bands would leave a flow that no longer rebuilds the released layout.
     - serious
     - ``make hold-correlation`` is run and recorded, the bands stay, and a band that falls short is listed open for the next layout.
     - run 29: every band covers its measurement but the SRAM band at global route, 0.10 ns against 0.134 ns at slow on five endpoints that keep +0.266 ns at sign-off, which is open; the final DEF against release 1.4's md5 (runs 31 and 32)
   * - DR37
     - The reset sweep did not follow the clock ratio. The requirements ask for each reset in each cycle of a transfer between clocks, and a round trip is about 19 core cycles at 8.51 ns, 22 at 7.14 ns, 25 at 6.5 ns and 16 at 10 ns. Twenty-four resets 25 ns apart over 600 ns skip core cycles at every period, and the resets run had no check of what it reached.
     - serious
     - The sweep steps each reset one core cycle at a time from a write's edge over the snapshot interval in flight and the longest transfer that the specification states for the period, counts the offsets that it reached, and fails on a gap. It runs for core resets and for register resets.
     - the resets runs at the four periods (``make bench-periods``), every offset reached: 44, 43, 39 and 36 core cycles for core and register resets (run 30)
   * - DR38
     - A miss at another period would reach nobody, since the four-period runs were a make target outside make signoff, with no key for an open item.
     - low
     - ``make signoff`` and ``make release`` run ``make bench-periods`` as a step, and a miss stands in signoff/pending under a key of its own (``periods:test=NAME,period_ns=P,seed=N``), which the step accepts outside a release and never at one.
     - make signoff and make release (runs 31 and 32)
   * - DR39
     - At 10 ns the clocks never drift against each other. With reg_clk at 20 ns and core_clk at 10 ns each seed tests one phase, and stepping by whole reg_clk cycles never changes it.
     - low
     - 9.97 ns stands for 10 ns, and each of the four seeds starts reg_clk at its own quarter of a core period (``+reg_phase_ns``).
     - ``make bench-periods``, 48 runs
   * - DR40
     - A report of the worst paths can leave a SRAM's reads out. At 7.14 ns the sign-off timing report lists 20 paths, among them the reads of three SRAMs only, and the project's own timing of each SRAM's reads read about 0.04 ns below the sign-off command.
     - low
     - The own read timing (``make sram-reads``) is removed. The read target stands on the sign-off command's worst setup slack at 7.14 ns, which bounds every read, and each SRAM's own figure is its lead in the clock-tree check.
     - the slack check and setup goal of pse_140 (+0.117 ns against +0.05 ns, runs 31 and 32); the clock-tree check's leads
   * - DR41
     - A metal-only fix on a short reg_clk path cannot meet hold. reg_clk has 0.6 ns of hold uncertainty and its registers about 0.21 ns of clock-to-output, so a short register-to-register path needs about 0.4 ns of added delay at the fast corner. A spare gate gives a few hundredths of a ns and the group's buf_4 about 0.04 ns.
     - serious
     - Every group carries two delay cells (sg13g2_dlygate4sd3_1, about 0.28 ns each at fast), also where both flops are on core_clk, so that the mix is the same everywhere.
     - the placement targets check counts both delay cells in every group of the final layout (``make check-place-final``); the sign-off hold check of the first metal-only ECO
   * - DR42
     - The reach rule left an area of rows out and measured through macros. The integrator channel was not listed, Manhattan distance passed a site in a stage channel that lies 1.7 mm from a group by any route round the stage's macro, and a group of either clock counted for every register.
     - serious
     - Every area of rows has its own grid of groups, reach is measured along a path that crosses no macro, and it is met by the flops of each clock. flop_1 is on reg_clk in the solve and integrator channels and wherever a reg_clk register, or a port that one samples, lies within reach after the first placement.
     - the placement targets check on the final layout: every row site, every core_clk register and every reg_clk register within 250 um round the macros (``make check-place-final``, runs 33 and 34); its self-test with one group removed
   * - DR43
     - The tie target lay below the fanout floor. The kit's Liberty gives a default fanout limit of 8, which sign-off applies, so the 6,551 tied-high and 1,293 tied-low pins need at least 981 tie cells, and a target of 1,000 that counted the spare groups' ties too could not be met.
     - moderate
     - At most 1,200 tie cells outside the spare groups and none over eight pins. Clusters of at most eight pins within 100 um of half perimeter, their nets dont_touch so that design repair does not split them again.
     - the placement targets check's tie count and largest tie net, and the sign-off electrical check (runs 33 and 34)
   * - DR44
     - An ungated spare flop cannot stand in for a gated register. A spare flop on the ungated tree loads D in every stalled cycle, so a register of the shadow loop's gated clock, such as ECO 1's flags, would be overwritten.
     - moderate
     - Every group has two mux2, one for the hold path of each flop, and a gated use brings the unit's enable in through the mux.
     - the placement targets check on the group mix; the testbench of the first metal-only ECO
   * - DR45
     - The route of the changed nets could not hold the other wiring. An incremental route on the routed block with Metal3 as the top layer stops at the untouched nets' old Metal4 and Metal5 guides, and with the top layer left at Metal5 it moves neighbours and clock trunks, whatever their wire type, so Metal4 and above would change and a moved core_clk trunk could break the skew or the reads. Destroying a tapped net's wiring would lose its upper-metal segments.
     - serious
     - The changed nets are routed in a scratch session from the edited DEF in which every other net is special, with its shapes as special wires, on Metal2 and Metal3 only, and spliced into the edited database. A net that gains a load keeps its wiring and gains a branch that joins one of its own Metal2 or Metal3 segments. Every unchanged net's wiring is compared with release 1.6's DEF before the GDS is written.
     - the ECO stage's wiring comparison (57,849 unchanged nets equal); the GDS layer comparison; the [frozen] check (layers above Metal3, clock tree); the clock-tree check and sign-off setup at both grades
   * - DR46
     - COEF_REFUSED as first planned missed refused COEF_ADDR and COEF_DATA writes. After a CTRL write or a register reset SYNC_PENDING is 1 for several cycles, a coefficient word written then is refused, and the command after it can be accepted and store a stale word, with COEF_REFUSED still 0.
     - serious
     - COEF_REFUSED is set by a refused write to any coefficient register, 0x20 to 0x25 (interface specification, STATUS). 0x26 and 0x27 are never refused.
     - the bench's coef_refused test: refused COEF_ADDR and COEF_DATA writes inside SYNC_PENDING after a CTRL write and after a register reset, placed by the stated bounds, at the four core periods (``make eco-bench-periods``)
   * - DR47
     - Taking the nearest spares breaks release 1.6's reach. A group with a used cell no longer counts, and taken out alone, west_20, the group nearest the register file, leaves 244 row-site points up to 277.9 um from a complete group and 19 reg_clk registers beyond 250 um of a reg_clk spare flop.
     - moderate
     - The choice is checked before the edit with any group that has a used cell counted incomplete. Of the 17 groups with a reg_clk flop only west_14 keeps all three reaches when taken out, and it holds every cell that ECO 2 needs, so it is the only group used.
     - the placement targets check on the planned choice (in make eco-layout) and on the ECO's final layout (``make eco-check-place``): reaches 246.2, 241.1 and 232.7 um as in release 1.6
   * - DR48
     - The spare tie nets are dont_touch and some ties are at the fanout limit. Reconnecting a spare's pins stops at dont_touch, every group's tiehi_0 drives eight pins already, and a reset leaf can hold eight loads too.
     - moderate
     - dont_touch is cleared on the used spares and the edited nets and set again on the tie nets. A constant comes only from a tie whose load the ECO frees (tiehi_0 drives four pins after ECO 2), the register's reset goes to a leaf with at most seven loads, and the stage fails before routing on any touched net over eight loads.
     - the ECO stage's fanout check; the placement targets check's largest tie net; sign-off electrical at both grades
