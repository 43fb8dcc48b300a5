Run 14: ECO 1 on release 1.0's routed block
============================================

ECO 1 (every shadowed pixel flagged) was built on release 1.0's routed database, the layout of runs 10, 11 and 13, whose final DEF the build compared with run 10's (md5 3c715f7e12b97db149328838a86e2515) before the ECO. The patch is that of commit 4016ee6 and the ECO stage that of commit 0582f85; the configuration's frozen table is that of commit 73b0297. The figures below come from these runs on this layout, in the order they were made.

Patch
-----

``make eco-patch`` applied eco/shadow_flag.patch to a copy of the sources, synthesized it (44,684 instances, 8,665 registers) and compared the result with release 1.0's final netlist:

.. code-block:: text

   eco check: 28872 endpoints of the patched netlist equal the new netlist's on 4096 fresh random values
   eco patch: 4 registers, 4 gates added, 1 cells removed, 1 pins moved, 7 nets reused
   eco gate eco1_72385 sg13g2_a21oi_1 A1=eco1_04771 A2=_04335_ B1=eco1_04582 Y=eco1_36472
   eco gate eco1_40684 sg13g2_and2_1 A=_04765_ B=_03795_ X=eco1_04771
   eco gate eco1_40495 sg13g2_nand2_1 A=eco1_04580 B=_04581_ Y=eco1_04582
   eco gate eco1_04580__inv sg13g2_inv_1 A=_04580___inverted Y=eco1_04580
   eco pin u_loop.u_classify.l1_q[3]$_DFF_PP0_/D _32376_ -> u_loop.u_classify.c4_flag_q
   eco remove _68129_ sg13g2_or2_1

The flag's cone stops at five nets of release 1.0 that carry the low and dark tests (one of them through an inverter), so none of the threshold products was copied. The goals of signoff/pse_shadow_flag.toml were set from this difference (commit 967be79) before the first ECO stage ran: at most 13 cells added (8 in the patch, one clock buffer, one repair buffer for each new register's input path), 1 removed and 64 nets rerouted.

ECO stage
---------

``make eco-layout`` ran the stage in 28 s on four threads (eight for the router). It placed the eight cells between 415 and 533 um east and 421 and 471 um north, in the shadow loop's area, with every other cell locked; the largest move from a cell's target was 24.9 um. Each flop took the nearest leaf of the loop gate's tree with room: c1_flag_q a leaf of seven sinks (now eight), c2_flag_q to c4_flag_q a leaf of one (now four). The four flops went into chains 4, 2, 1 and 0, which grew from 1,102 to 1,103 flops. The stage touched 27 nets and routed them again with no router violation and no antenna violation.

.. code-block:: text

   eco start: setup 1.032 ns, hold 0.254 ns (slow) 0.087 ns (fast), cell area 1138600 um2
   eco clock net clknet_leaf_24__00688_: 4 sinks (limit 8), slew at the sinks 0.059 ns, capacitance 23.2 fF
   eco clock net clknet_leaf_25__00688_: 8 sinks (limit 8), slew at the sinks 0.054 ns, capacitance 47.7 fF
   eco electrical: 0 slew, 0 capacitance, 0 fanout misses in the block
   eco flag path to u_loop.u_classify.c1_flag_q$_DFF_PP0_/D: setup at slow, slack 1.630 ns
   eco flag path to u_loop.u_classify.c1_flag_q$_DFF_PP0_/D: hold at fast, slack 0.303 ns
   eco flag path to u_loop.u_classify.l1_q[3]$_DFF_PP0_/D: hold at fast, slack 0.211 ns
   eco final: setup 1.032 ns, hold 0.254 ns (slow) 0.083 ns (fast), cell area 1138875 um2
   eco final: setup=0 hold=0 slew=0 capacitance=0 fanout=0, 0 router violations, 0 wiring faults, 0 antenna violations, 0 clock net misses
   eco stage: setup loss 0.000 ns against release 1.0's 1.032 ns, band 0.100 ns: PASS

Nothing was left to repair, so the repair round did not run. It was tried once in a scratch folder with ``ECO_REPAIR=always``: it added five buffers on the touched nets, left no miss and kept the setup slack at 1.032 ns. The final DEF of the stage has md5 18a06cbd7803df1937597b8821975dda.

The project's checks
--------------------

.. list-table::
   :header-rows: 1

   * - Check
     - Result on the ECO's layout
   * - placement targets (``make eco-check-place``)
     - all met; starting utilization 53.12%; core chains 1,102 or 1,103 flops, chain 7 946
   * - stage band (``make eco-check-stage``)
     - loss 0.000 ns, band 0.1 ns
   * - scan shift (``make eco-check-scan-shift``)
     - passed, 8 chains of 8,665 flops, 3,375 shifts
   * - four-state reset (``make eco-check-reset-x``)
     - passed on the patched RTL and the patched synthesis
   * - clock tree (``make eco-check-clock``)
     - core_clk at slow 2.008 ns insertion, 0.359 ns skew (typ 1.318 / 0.287, fast 0.925 / 0.232); reg_clk 1.302 / 0.330 at slow; the same as release 1.0's routed figures
   * - RC correlation (``make eco-check-rc``)
     - passed: Metal2 1.078 (35 nets), Metal3 1.071 (471), Metal4 1.029 (261), Metal5 1.029 (624) of OpenRCX; no path 5% apart
   * - views (``make eco-check-views``)
     - 24 passed; worst clock-to-output difference 6.66 ps (limit 10 ps), setup and hold 1.06 ps (limit 3 ps)

Sign-off
--------

``signoff run signoff/pse_shadow_flag.toml --only lock,design,bench,mutants,coverage`` passed all five checks in 4.7 minutes: 16 bench items, the default mutant draw at 27 of 30 and 19 of 20 with release 1.0's four survivors (3, 14, 21 and 94, which ``make prove-mutants`` proves again on the patched sources), and coverage at 98.86% of lines and 98.40% of branches.

A first whole run on this layout, before the patch held the bench, failed only where the bench and the frozen table were not yet right: every bench run compared against release 1.0's flags, and the except list named ``eco1_*``, which matches no change that the frozen check counts. Every layout, timing and deck check passed. The whole run with ``--record`` after both were fixed took 28.2 minutes:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 648 s
   PASS  goals        7 of 7 items passed, 0 s
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: bench_line_cycles=1035 bench_cycles=41455 synth_cells=44675 die_area_um2=3.9373e+06 core_area_um2=3.8492e+06 cell_area_um2=1.1389e+06 wire_length_um=3.3281e+06 power_mw=87.32 period_ns=8.51 setup_slack_ns=1.0789 hold_slack_ns=0.072677 timed_endpoints=41038 exceptions=20 excepted_endpoints=7744 max_delays_ns=68.51 die_aspect=1.6
   SIGNOFF PASS pse_shadow_flag: 30 passed; not applicable: rebuilt, levels, faults, record

The frozen check counted 8 cells added, 1 removed, 0 resized, 0 moved and 30 nets rerouted, all within the goals.

Before and after
----------------

Release 1.0's column is run 10's whole sign-off run, release 1.1's this run's. Slack is the sign-off slack check's, with the sign-off extraction and 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0
     - Release 1.1
   * - cells added / removed / resized / moved
     - 
     - 8 / 1 / 0 / 0
   * - nets rerouted
     - 
     - 30
   * - setup, func, slow / typ / fast (ns)
     - +1.079 / +3.002 / +3.639
     - +1.079 / +3.002 / +3.639
   * - setup, shift, slow / typ / fast (ns)
     - +20.665 / +24.266 / +26.233
     - +20.665 / +24.266 / +26.233
   * - hold, func, slow / typ / fast (ns)
     - +0.329 / +0.208 / +0.073
     - +0.329 / +0.208 / +0.073
   * - hold, shift, slow / typ / fast (ns)
     - +0.329 / +0.208 / +0.073
     - +0.329 / +0.208 / +0.073
   * - core_clk latency and skew at slow, sign-off clocks check (ns)
     - 2.046 / 0.381
     - 2.046 / 0.381
   * - power, of it SRAMs (mW)
     - 87.31, 37.01
     - 87.32, 37.01
   * - static IR drop, worst rail
     - 0.119%
     - 0.119%
   * - cell area (um2)
     - 1,138,600
     - 1,138,875
   * - wire length (m)
     - 3.3255
     - 3.3281
   * - core chains (flops)
     - six of 1,102, one of 1,103
     - two of 1,102, five of 1,103
   * - ECO stage run time
     - 
     - 28 s

Chains 0, 1, 2, 4 and 6 hold 1,103 flops after the ECO and chains 3 and 5 hold 1,102; chain 7 (reg_clk) holds 946 in both releases.

Equivalence
-----------

``make eco-check-equivalence`` proved the ECO's final netlist equal to the patched RTL in two proofs of the equivalence checker, 57 s together: the patched RTL against its synthesis (21 s), and that synthesis against the final netlist (25 s), both with the scan outputs off and scan_en held at 0. With the flag's AND gate eco1_40684 turned into an OR gate in a copy of the final netlist, the second proof ended NOT-EQUIVALENT and named c1_flag_q's data input.

Compared directly with the patched RTL, the final netlist had no answer after 1,800 s, nor did release 1.0's own final netlist against its RTL after 300 s, and both runs were stopped. The hints of synthesis lead the checker to the synthesized netlist, and the repairs after the clock tree leave that behind: release 1.0's netlist after the clock tree was proved against the RTL in about a minute, and its final netlist against the clock-tree netlist in under two. Release 1.0's final netlist against its synthesis took 29 s (``make check-equivalence-final``), which make signoff now runs as well.
