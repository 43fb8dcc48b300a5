Run 43: sign-off of layout F2
=============================

Layout F2 of run 42 (commit 865c382) was signed off under both configurations with ``--record`` on seven cores each (folders r43_pse and r43_pse_140), which wrote runs/signoff.csv. Both ended on SIGNOFF PASS with 29 checks passed, the record not applicable while it is written. ``make signoff`` then rebuilt nothing of the layout (the final DEF's md5 d8e84ef0... is that of run 42's F2) and passed its 25 steps in 24.7 minutes, and both of its sign-off runs ended on SIGNOFF PASS with 30 checks, the record 42 of 42.

.. code-block:: text

   SIGNOFF PASS pse: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS pse_140: 30 passed; not applicable: frozen, rebuilt, levels, faults
   setup/func/slow_1p08V_125C   0.096264 ns, g_relax[0].u_relax.u_line_b.u_sram/A_DOUT[55] to g_relax[0].u_relax.u_fetch.capture[119]
   hold/func/fast_1p32V_m40C    0.043616 ns, g_relax[2].u_relax.u_line_a.wdata_q[6] to g_relax[2].u_relax.u_line_a.u_sram/A_DIN[6]
   lines 98.874 %, branches 98.418 %; mutants 27 of 30 and 19 of 20
   rc correlation: passed (Metal2 0.939, Metal3 1.032, Metal4 1.060, Metal5 1.022; 200 paths within 1.8%)
   core_clk slow after the clock stage 2.231 / 0.563 ns, after routing 2.002 / 0.549 ns
   25 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.8 (run 39)
     - Layout F2
   * - synthesized cells
     - 44,831
     - 44,842
   * - final netlist, cells with signal pins
     - 57,926
     - 57,761
   * - cell area without the SRAMs
     - 1,048,215 um2
     - 1,042,576 um2
   * - setup at slow, 7.14 and 8.51 ns
     - +0.069 and +1.439 ns
     - +0.096 and +1.466 ns
   * - hold at slow, typical and fast (func; shift)
     - +0.170, +0.107, +0.039 ns; +0.265, +0.141, +0.050 ns
     - +0.161, +0.101, +0.044 ns; +0.229, +0.157, +0.045 ns
   * - core_clk insertion and skew after routing, slow (reg_clk)
     - 1.981 and 0.506 ns (1.334 and 0.351 ns)
     - 2.002 and 0.549 ns (1.298 and 0.355 ns)
   * - SRAM leads on their capture registers at slow, after the clock stage and after routing
     - 0.49 to 0.51 and 0.40 to 0.48 ns
     - 0.47 to 0.52 and 0.40 to 0.46 ns
   * - power on the workload, typical, 117.5 and 140 MHz
     - 84.41 and 97.18 mW
     - 84.28 and 97.04 mW
   * - hold cells (reg_clk, SRAM, core_clk, other)
     - 4,033 (2,534, 1,050, 247, 202)
     - 3,853 (2,547, 988, 166, 152)
   * - clock slew at typical, static IR drop
     - 80.2 ps; 0.079 and 0.107%
     - 87.2 ps; 0.078 and 0.107%
   * - spare reach: row sites, core_clk and reg_clk registers
     - 246.2, 224.8 and 220.9 um
     - 246.2, 224.2 and 226.3 um
   * - tie cells outside the spare groups
     - 1,083
     - 1,080
   * - flow capacitance against OpenRCX, Metal2 to Metal5
     - +15.3, +5.2, +4.1, +4.3%
     - -6.1, +3.2, +6.0, +2.2%
   * - stage losses against their bands
     - within every band
     - placement 0.16 of 0.5, clock tree 0.207 of 0.3, global route -0.063 of 0.6, detailed route 0.047 of 0.2, recovery 0.001 and ECO 0 of 0.1 ns

``make hold-correlation`` then ran against make signoff's timing folder under signoff/pse.toml:

.. code-block:: text

   global_route
   corner class        ends    near   worst d      5% d  median d   worst s/o
   slow   sram          678     190    -0.132    -0.102    -0.026       0.161
   slow   register    19656      18    -0.011    -0.011     0.074       0.229
   fast   input         138     128    -0.075     0.004     0.038       0.136
   fast   sram          678     674    -0.126    -0.035    -0.006       0.044
   fast   register    19655   13737    -0.140    -0.008     0.007       0.045
   extracted
   fast   input         138     128    -0.006     0.008     0.027       0.136
   fast   sram          678     674    -0.036    -0.015    -0.001       0.044
   fast   register    19655   13737    -0.044    -0.005     0.007       0.045

Every band covers its measurement: at global route the ports 0.075 of 0.30, the SRAM inputs 0.132 of 0.16 and the other endpoints 0.011 of 0.06 ns at the 5th percentile, on the extraction 0.006 of 0.12, 0.036 of 0.05 and 0.044 of 0.05 ns.

Not run on layout F2: the kit's extra DRC and density rules, and a comparison of the timing views with release 1.8's.
