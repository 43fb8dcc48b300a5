Release notes
=============

Each release of ``pse_top`` is one commit, built from a clean checkout by one ``make release`` and judged by the sign-off command at its release bars. ``make release-build RELEASE=N`` rebuilds an earlier release from its commit and holds its final DEF to the signed-off one (runs/release_*_def.md5). The integration notes say what each release changes for the chip, and the run records hold the figures.

Release 1.9
-----------

Commit 19db248, run 44 (figures of run 43). Release 1.8's function with one repair, implemented again from synthesis and signed off for pse and pse_140: SIGNOFF PASS at the release bars and all 25 steps of make release passed. The register side samples core_rst_n by two reg_clk stages without a reset, so CORE_IN_RESET is set on the second reg_clk edge after the fall and no register of the register reset's domain takes data from a register that core_rst_n clears. Inside a held core reset a register reset still shows the core in reset from the first slot. The new test core_reset_fall fails on release 1.8's RTL (``make bench-release``). A register that drives an SRAM's inputs and that the first placement puts behind that SRAM joins the band in front of its pins, the kit set-up gives Metal2 a neighbour share of 0.16, the clock stage takes chain cells off a capture group that is past its aim, and the global-route SRAM hold band is 0.16 ns. Setup +0.096 ns at 7.14 ns and +1.466 ns at 8.51 ns, hold +0.044 ns, 84.28 and 97.04 mW, 3,853 hold cells, and the RC correlation check passes on every layer (Metal2 0.939). The outline, pins, SRAM places, power grid and constraints are release 1.8's.

Release 1.8
-----------

Commit 56166bb, run 40 (figures of run 39). Release 1.7's function with two repairs, implemented again from synthesis. The sign-off command passed for pse and pse_140 at its release bars, but the project's RC correlation check failed on Metal2, so release 1.8 is not signed off. The ingress stores the RUN state of the cycle in which each pixel was taken with the pixel, and an ABORT acts once the pixels taken before it have left the input buffer, so pixels are judged against RUN and ABORT in the order of taking whatever res_ready and the drain slots do. A pixel taken while running keeps IDLE at 0 and holds the configuration load back until it has left. The register side's copy of the core reset is reset by core_rst_n alone, so a register reset no longer shows the core as running inside a held core reset, and a CTRL write there is refused. ECO 2's patch is folded into the sources. Five new tests and the changed meet check fail on release 1.7's RTL (``make bench-release``). The placement pulls registers that end beyond reach of every spare flop of their clock back within it, and the hold recovery removes cells down to a floor of 0.08 ns. Setup +0.069 ns at 7.14 ns and +1.439 ns at 8.51 ns, hold +0.039 ns, 84.41 and 97.18 mW, 4,033 hold cells. The RC correlation check misses on Metal2 (1.153) and is open, so make release passed 24 of its 25 steps. The outline, pins, SRAM places, power grid and constraints are release 1.7's.

Release 1.7
-----------

Commit 1040de2, run 38 (figures of run 37). Release 1.6's routed block with ECO 2, made in metal alone on its spare cells: STATUS bit 14 (COEF_REFUSED, W1C) is set by a refused write to any coefficient register, and ID reads 0x50534532. SIGNOFF PASS for pse_coef_refused and pse_140_coef_refused at the release bars, each with a [frozen] table on release 1.6's DEF: no cell added, removed, moved or resized, the base layers, clock tree, pins and outline kept, and no layer above Metal3 changed. Twelve cells of one spare group (west_14) make the change, the only group with a reg_clk flop whose use keeps release 1.6's three reaches. The changed nets were routed on Metal2 and Metal3 with every other net held, and every unchanged net's wiring equals release 1.6's. Via1, Metal2, Via2 and Metal3 differ from release 1.6's GDS, four masks. The LEF and constraint views are release 1.6's, the timing views within 9.7 ps. The RTL and testbench change is eco/coef_refused.patch, and the sources stay release 1.6's. ``make release-build RELEASE=1.6`` still rebuilds release 1.6 with its final DEF.

Release 1.6
-----------

Commit 53a3b55, run 36 (figures of runs 34 and 35). A new layout of release 1.5's RTL, with the tie cells shared by location and spare cells for metal-only ECOs, SIGNOFF PASS for pse and pse_140 at the release bars. The tied pins share 1,088 tie cells of at most eight pins each, where release 1.5 gave each of its 7,844 tied pins a cell of its own, and the cell area without the spares fell by 45,280 um2. 49 spare groups of 23 cells stand on a grid over every area of rows: two scan flops (on core_clk, and on reg_clk in 17 groups), two each of nand2, nor2, inverters and mux2, an xor2, a21oi, o21ai, and2, or2, buf_4, two delay cells and five ties. Every row site lies within 250 um of a group and every register within 250 um of a spare flop of its own clock, round the macros. The placement targets check holds the groups on the final database, and the hand-off views list every spare cell. Both speed grades are signed off on the new layout: setup +0.075 ns at 7.14 ns and +1.445 ns at 8.51 ns, 84.46 and 97.23 mW, 4,073 hold cells. The flow's clock stage caps each SRAM's lead 15 ps lower, and the hold recovery and the ECO keep 0.05 ns on the SRAM inputs, as their extraction measured. Three hold bands fall a few ps to 0.1 ns short of their measurement on the new layout and are open. The outline, pins, SRAM places, power grid, constraints and testbench are release 1.5's.

Release 1.5
-----------

Commit 1be9833, run 32 (figures of runs 27 and 31). Release 1.4's layout, byte for byte, with both speed grades signed off at the sign-off command's release bars (SIGNOFF PASS for pse and pse_140, nothing open). The interface specification states the crossing's timing (round trip, snapshot interval, and the shortest and longest COEF_BUSY and SYNC_PENDING for core periods of 6.5 to 10 ns), and ``make check-crossing-timing`` holds the RTL to it. The testbench, written from that statement, judges every COEF_BUSY and SYNC_PENDING duration, reaches the meeting cases of the crossing by replayed trials that step a write one edge at a time over the longest snapshot interval, sweeps each reset over every core cycle of a transfer, and runs at 6.5, 7.14, 8.51 and 9.97 ns in ``make bench-periods``. Every change against release 1.1's testbench is listed in the testbench notes. The flow library finds the SRAM capture registers with one procedure, and the own read timing of each SRAM is gone. The hold bands were measured on the released layout and kept (run 29).

Release 1.4
-----------

Commit 9e4ca4f, run 28 (figures of run 27). One layout, built from synthesis at 7.14 ns, with two speed grades judged by their own configurations: signoff/pse.toml (117.5 MHz, core_clk 8.51 ns) and signoff/pse_140.toml (140 MHz, 7.14 ns). Each 512x64 SRAM is clocked ahead of its own read-data capture registers, the capture gates are delayed after the balance, placement sees the clock plan as ideal latencies, the scan chains keep each capture group one run, and the setup repairs' hold buffers are recorded and counted. The outline, pins, SRAM places, power grid, RTL and testbench are release 1.3's, and the functional constraints take the core period from one variable.

117.5 MHz was signed off (SIGNOFF PASS at the release bars, 4,110 hold cells). 140 MHz ended SIGNOFF OPEN: every check of the layout, timing (+0.117 ns of setup at slow), power (95.55 mW) and logic passed, but the testbench, locked at that time, stopped its meet run at 7.14 ns with "case not reached", because its confirming STATUS read came after the coefficient command had been answered. Release 1.5 answers it.

Release 1.3
-----------

Commit 7900ae6, run 23. Release 1.2 with both clock networks built from the kit set-up's clock cells alone, the clock gates apart. Only the clock stage and what follows it were built again. Setup +1.274 ns at 8.51 ns, 82.81 mW, 1,084,734 um2, 3,820 hold cells, SIGNOFF PASS at the release bars. On this layout the 140 MHz grade missed setup by 0.096 ns on the integrator's line memory reads (run 24), which release 1.4 answered.

Release 1.2
-----------

Commit 73e00ee, run 19. Release 1.1's function implemented again from synthesis with less power and area in the clock tree's leaves and in the hold repair: 82.92 mW, 1,081,776 um2, setup +1.237 ns, 3,985 hold cells, SIGNOFF PASS at the release bars. It is superseded by release 1.3, because its clock networks hold 335 cells that are not on the kit set-up's clock list (run 20).

Release 1.1
-----------

Commit e2e5aa8, run 15. Release 1.0's routed block with ECO 1 (every shadowed pixel flagged), applied as a patch and an ECO script on release 1.0's routed database and judged by its own configuration with a frozen table. Its LEF and SDC views are release 1.0's, and its timing views within 9.0 ps of them. The RTL, model, testbench and expected results of ECO 1 were folded into the sources afterwards, and releases 1.2 to 1.4 carry them.

Release 1.0
-----------

Commit d14b381, run 13 (figures of run 10). The first signed-off layout at 117.5 MHz: setup +1.079 ns, hold +0.073 ns at fast, 1,138,600 um2, SIGNOFF PASS at the release bars.
