Run 34: make signoff of release 1.6's layout, and its record
============================================================

Layout D of run 33 (commit a3f40cc, final DEF md5 37d3f138...) was signed off under both configurations with ``--record``, each on four cores in a folder of its own, which wrote runs/signoff.csv. Both ended on SIGNOFF PASS with 29 checks passed, the record not applicable while it is written. ``make signoff`` ran at the same time in the main build folder on the same layout, with the documents of commit 810e881 and the new record. It passed 23 of 23 steps in 39.7 minutes, and both of its sign-off runs passed 30 checks, the record 41 of 41.

.. code-block:: text

   pass  layout (50 s)
   pass  views (160 s)
   pass  placement_targets_final (3 s)
   pass  clock_tree (181 s)
   pass  rc_correlation (165 s)
   pass  scan_shift (40 s)
   pass  equivalence_final (30 s)
   pass  bench_periods (28 s)
   pass  signoff (1573 s)
   pass  signoff_140 (1579 s)
   pass  power_groups (8 s)

   23 passed, 0 failed
   SIGNOFF PASS pse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pse_140: 30 passed; not applicable: frozen, rebuilt, levels, faults

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (runs 31 and 32)
     - Release 1.6's layout
   * - instances of the final netlist
     - 63,274
     - 57,989 (1,127 of them spares)
   * - tie cells outside the spare groups
     - 7,844 (56,929 um2), one for every pin
     - 1,088 (7,896 um2), largest net 8 pins
   * - cell area (sign-off), and without the spares
     - 1,078,507 um2
     - 1,049,763 and 1,033,227 um2, 45,280 um2 lower
   * - setup at slow, 7.14 ns and 8.51 ns
     - +0.117 and +1.487 ns
     - +0.075 and +1.445 ns
   * - hold at slow, typical and fast (func), and in shift
     - +0.178, +0.139 and +0.051 ns
     - +0.168, +0.099 and +0.036 ns; +0.277, +0.157 and +0.037 ns
   * - core_clk insertion and skew at slow, routed
     - 2.003 and 0.550 ns
     - 1.983 and 0.530 ns (0.554 ns after the clock stage)
   * - power at 117.5 and 140 MHz
     - 83.01 and 95.55 mW
     - 84.46 and 97.23 mW, the spares 0.47 mW at 117.5 MHz
   * - clock network at 117.5 MHz
     - 10.94 mW in 2,534 cells
     - 11.96 mW in 2,699 cells
   * - hold cells
     - 4,110
     - 4,073: reg_clk 2,560, SRAM 1,076, core 238, other 199
   * - clock slew at typical, IR drop
     - 81.6 ps; 0.094% and 0.112%
     - 103.2 ps; 0.111% at 117.5 MHz and 0.132% at 140 MHz
   * - mutants, coverage
     - 27 of 30, 19 of 20; 98.86% and 98.40%
     - the same at both grades
   * - RC correlation, nets over 100 um
     - within 10% on every layer
     - Metal2 +1.4%, Metal3 +6.3%, Metal4 +5.4%, Metal5 +7.6%; the 200 worst setup paths within 1.9%
   * - stage losses against their guard bands
     - every stage within its band
     - placement 0.153 of 0.5, clock tree 0.278 of 0.3, global route -0.127 of 0.6, detailed route 0.052 of 0.2, recovery 0.003 of 0.1, ECO 0 of 0.1 ns

The worst setup path at 7.14 ns is a read of g_relax[0]'s SRAMs into capture[73]; the SRAM branches lead their capture registers by 0.39 to 0.44 ns at slow after routing, against 0.42 to 0.48 ns in release 1.5, because the clock stage now caps the lead 15 ps lower. The worst hold path at fast is g_relax[0]'s line memory B at A_DIN[8], which the ECO keeps at its SRAM band of 0.05 ns on the extraction.

The cell-area goal of both configurations comes down from 1,095,000 to 1,060,000 um2, the new figure and 1% for the repairs of a later layout. The hold cells' budgets by class are taken from this count (specification, Timing budgets). The kit's extra DRC rules and the density rules were not run on this layout.
