Run 25: the first layout built for 140 MHz
==========================================

Commit bced674 builds the layout at 7.14 ns, from synthesis: the flow sets core_clk_period_ns, placement sees the planned clock latencies (512x64 SRAM clock pins at -0.30 ns, their 430 capture registers at +0.15 ns), placement and clock tree repair to 0.25 and 0.15 ns, and the clock stage delays the four capture gates after the balance until they come within 0.05 ns of the latest unit. The scan chains were still stitched as in release 1.3. The layout was timed with ``signoff run signoff/pse_140.toml --only timing`` and ``signoff run signoff/pse.toml --only timing``, each in a folder of its own.

.. list-table:: Stage record (reports/stages.csv), setup at slow at 7.14 ns
   :header-rows: 1

   * - Stage
     - Setup WNS, ns
     - Cell area, um2
   * - placement
     - +0.244 (the reads, under the planned latencies)
     -
   * - clock tree
     - +0.021
     - 1,019,303
   * - global route
     - +0.032
     - 1,088,705
   * - detailed route
     - +0.049
     - 1,088,705
   * - ECO
     - +0.050
     - 1,081,613

Sign-off slack at slow was +0.093 ns at 7.14 ns, on the reads of relaxation stage 2, and +1.463 ns at 8.51 ns. Hold met at every corner in both modes (+0.263, +0.152 and +0.050 ns at slow, typical and fast). In the sign-off setup report at slow, the worst path at 7.14 ns that no 512x64 SRAM launches kept +1.077 ns, a reset recovery path from u_core_reset_sync. The routed leads of the SRAMs on their own capture registers were 0.414 to 0.516 ns at slow. The hold cells numbered 3,797 (2,437 reg_clk, 920 SRAM, 224 core, 216 other).

Left open by this run: the chains still entered the capture groups 45 times (DR32), and the capture gates' step left stage 2's group 0.04 ns short of its aim.
