Run 4: whole sign-off of the routed block
=========================================

The layout was rebuilt from placement to GDS and views from committed files (commit 6ad5c77, layer RC derived from the kit's OpenRCX rules), and the sign-off command ran every check on it in 23.5 minutes (``signoff run signoff/pse.toml --record``). Its verdict:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 253 s
           pass setup/func/slow_1p08V_125C: 0.19197 ns (at least 0), g_relax[1].u_relax.u_line_b.u_sram/A_DOUT[14] to g_relax[1].u_relax.u_fetch.capture[78]$_DFF_P_/D
           pass hold/func/slow_1p08V_125C: 0.34306 ns (at least 0)
           pass hold/func/fast_1p32V_m40C: 0.053822 ns (at least 0), u_regs.thresh_b[6]$_DFF_PP0_/Q to u_regs.thresh_b[5]$_DFF_PP1_/SCD
   PASS  clocks       16 of 16 items passed, 484 s
   PASS  electrical   19 of 19 items passed, 241 s
   PASS  ir           2 of 2 items passed, 888 s
           pass drop/VDD: 0.078833 % (at most 2.5), 0.946 mV at rebuffer12002 (1290.79, 794.077)
           pass drop/VSS: 0.066333 % (at most 2.5), 0.796 mV at clkbuf_leaf_14__00709_ (2063.48, 1296.84)
   PASS  routing      6 of 6 items passed, 840 s
   PASS  lvs          11 of 11 items passed, 1382 s
   PASS  drc          3 of 3 items passed, 1400 s
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked
   PASS  goals        1 of 1 items passed, 0 s
           pass bench_line_cycles: 1035 (at most 1040)
   SIGNOFF PASS pse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

Other figures of the run: coverage 98.4% of lines and 97.7% of branches, mutants 90% (27 of 30) and 95% (19 of 20) in control logic, 43,205 logic cells after synthesis, 67,315 placed cells (1,130,520 um2 without the SRAMs), utilization 59.3% at the end, wire 3.56 m, power 88.44 mW on the workload at the typical corner, clock latency 2.663 ns and port skew 0.200 ns at slow. The main figures are in runs/signoff.csv.

The project's own checks on the same layout:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - placement targets (utilization 53.08%, outline 1.600:1, macros, ports, chains, layers)
     - pass
   * - SRAM inputs from registers without a reset (2,526 pins)
     - pass
   * - scan shift through the eight chains of the final layout (3,375 shifts)
     - pass
   * - four-state reset check, RTL and synthesized netlist
     - pass
   * - flow RC against OpenRCX (Metal2 0.993, Metal3 0.989, Metal4 0.977, Metal5 1.009; worst of 200 paths 1.8%)
     - pass
   * - clock tree after routing, extracted (core_clk 2.623 ns insertion, 0.447 ns skew at slow)
     - pass
   * - clock tree right after the tree, on global-route estimates (core_clk 2.899 ns at slow)
     - miss
   * - slack loss by stage (placement 0.786 against 0.5, clock tree 0.489 against 0.3, global route 0.645 against 0.6)
     - miss

The two misses stand in signoff/pending. The estimate after the tree reads about 0.28 ns above the extracted insertion, and the guard bands were set before the first routed run; both need a tighter trunk or reasoned bands, and no such attempt was made yet. Not run: the kit's extra DRC rules and density (left out of routine runs, as at a release), and the strict antenna deck that the closing notes describe.
