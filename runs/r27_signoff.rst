Run 27: sign-off of release 1.4 at both grades
==============================================

``make signoff`` at commit 42775e6 built the block from synthesis at 7.14 ns (the outline fixed at RTL freeze, the chains stitched by capture group, the capture gates and SRAM branches set by the clock stage and again after its repair, the setup repairs' hold buffers recorded) and ran every project check and the sign-off command under both configurations side by side, each with half the cores. It took 30.5 minutes. The same layout was then signed off once more with ``--record`` under each configuration, in folders of their own, which wrote runs/signoff.csv.

Before it, one ``make signoff`` of 2d9e344 was stopped: its hold count read 4,287 against the limit of 4,200, because 586 hold buffers that setup repair had added (329 of them at the clock stage, on placement estimates) were in no record and so out of the hold recovery's reach. The next commit records them, and the recovery then removed 218 cells against 81.

::

    pse:     29 passed; failed: record (setup_slack_ns 1.4874, recorded as 1.2744 for release 1.3)
    pse_140: 25 passed; open: bench, coverage, mutants, gatesim (tb/pending); failed: record (no row yet)
    figures (pse_140): power_mw=95.551 period_ns=7.14 setup_slack_ns=0.11743 hold_slack_ns=0.05073
    figures (pse):     power_mw=83.013 period_ns=8.51 setup_slack_ns=1.4874  hold_slack_ns=0.05073

The record check failed in both only because the layout is new; the runs with ``--record`` passed it.

.. list-table:: Release 1.3 (run 23) against release 1.4 (run 27)
   :header-rows: 1

   * - Figure
     - Release 1.3
     - Release 1.4
   * - setup at slow, 7.14 ns
     - -0.096 ns (run 24)
     - +0.117 ns
   * - worst read of a 512x64 SRAM at 7.14 ns
     - -0.096 ns (grad line)
     - +0.117 ns (stage 1, line A), +0.120 ns (stage 2)
   * - setup at slow, 8.51 ns
     - +1.274 ns
     - +1.487 ns
   * - hold at slow / typical / fast
     - +0.249 / +0.147 / +0.044 ns
     - +0.178 / +0.139 / +0.051 ns
   * - power, 117.5 MHz / 140 MHz
     - 82.81 mW / about 98.7 mW scaled
     - 83.01 mW / 95.55 mW
   * - clock network power at 117.5 MHz
     - 10.55 mW in 2,452 cells
     - 10.94 mW in 2,534 cells
   * - cell area
     - 1,084,734 um2
     - 1,078,507 um2
   * - hold cells
     - 3,820 (uncounted setup-repair buffers aside)
     - 4,110: reg_clk 2,507, SRAM 1,009, core 378, other 216
   * - core_clk insertion and skew at slow, routed
     - 1.903 and 0.525 ns
     - 2.003 and 0.550 ns
   * - SRAM lead on own capture registers at slow, routed
     - 0.217 to 0.429 ns
     - 0.419 to 0.475 ns
   * - balance cells by structure
     - 182 in 133 runs
     - 276 in 199 runs, longest 0.730 ns
   * - scan hops into the capture groups
     - 44
     - 4, one a group
   * - clock slew at typical, IR drop
     - 80.8 ps, 0.088%
     - 81.6 ps, 0.094% (117.5 MHz) and 0.112% (140 MHz)
   * - wire length
     - 3.344 m
     - 3.286 m

.. list-table:: Clock arrivals and leads at slow on the routed layout (clock-tree check, midway between early and late), and the clock path below the pocket's spur
   :header-rows: 1

   * - SRAM
     - SRAM clock pin / earliest capture register, ns
     - Lead, ns
     - Path to SRAM / capture, ns
     - Derate share, ns
     - Worth, ns
   * - u_grad_line
     - 1.827 / 2.302
     - 0.475
     - 1.072 / 1.547
     - 0.131
     - 0.344
   * - stage 0, line A and B
     - 1.800 / 2.219
     - 0.419
     - 1.016 / 1.434
     - 0.123
     - 0.296
   * - stage 1, line A and B
     - 1.823 / 2.253
     - 0.430
     - 1.040 / 1.470
     - 0.125
     - 0.305
   * - stage 2, line A and B
     - 1.818 / 2.268
     - 0.450
     - 1.060 / 1.510
     - 0.129
     - 0.322

The sign-off reports name only the worst paths of each group. ``make sram-reads`` (flow/lib/sram_reads.tcl) times each SRAM's reads on the sign-off run's slow extraction and layout, and reads them about 0.038 ns lower than the sign-off command on the same path (+0.079 against +0.117 ns for stage 1's line A), for a cause not found: the worst read of each SRAM kept +0.079 ns (stage 1 line A, stage 2 line A) to +0.109 ns (grad line) there, so every read keeps more than +0.05 ns on either reading.

.. list-table:: Stage record, reports/stages.csv, setup at slow at 7.14 ns
   :header-rows: 1

   * - Stage
     - Setup, ns
     - Loss, ns (band)
     - Hold slow / fast, ns
     - Cell area, um2
     - Seconds
   * - synthesis
     - +0.396
     -
     - -0.822 / -0.576
     - 772,142
     -
   * - placement
     - +0.243
     - 0.153 (0.5)
     - -0.611 / -0.430
     - 980,164
     -
   * - clock tree
     - -0.008
     - 0.251 (0.3)
     - -0.723 / -0.657
     - 1,021,981
     - 75
   * - global route
     - +0.106
     - -0.114 (0.6)
     - +0.126 / +0.048
     - 1,086,022
     - 26
   * - detailed route
     - +0.058
     - 0.048 (0.2)
     - +0.131 / +0.052
     - 1,086,022
     - 13
   * - hold recovery
     - +0.059
     - -0.001 (0.1)
     - +0.110 / +0.013
     - 1,078,329
     - 113
   * - ECO
     - +0.059
     - 0.000 (0.1)
     - +0.131 / +0.052
     - 1,078,507
     - 23

The placement and clock-tree rows are the reads under the planned latencies and then under the built tree on placement estimates. The clock stage's repair could not reach its target of 0.15 ns on the reads, which only the tree mends, and its loss sits within its band. Its run took 75 s against 33 s in release 1.3. The balance counts 276 cells by structure against 182, the capture gates' chain cells and the SRAM branches' own cells among them.

Every project check passed: the views and their self-test (each grade's functional view), the stage bands, the hold count (4,110), placement targets with each capture group one run, SRAM input reset, the clock tree's cells, insertion and skew after the clock stage and on the final layout, RC correlation, scan shift, four-state reset, equivalence, pins against release 1.1's, and power by group. Not run on this layout: the kit's extra DRC rules and density rules, and ``make hold-correlation``.
