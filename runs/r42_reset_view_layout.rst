Run 42: the register side's view of the core reset, and the layouts of the repair
=================================================================================

Release 1.8's register side took the fall of core_rst_n straight from the pin: u_core_reset_seen was cleared by core_rst_n, and its output fed the register file's write decisions, sticky bits and clock-gate enables as data in the register reset's domain. A write acting on the reg_clk edge next to the fall could be stored and refused, dropped and not refused, or half stored. Commit b8ff256 samples core_rst_n by the same two reg_clk stages without a reset, so the view falls and rises on reg_clk edges and a register reset leaves it following the pin. CORE_IN_RESET is now set on the second reg_clk edge after the fall.

A structural listing on the floorplan database (registers whose data cone holds a register cleared by the other domain's reset pin, through combinational cells, with reset domains traced from RESET_B back to core_rst_n and reg_rst_n) gave, besides the two toggle synchronizers' first stages that the crossing is built on:

.. code-block:: text

   release 1.8's RTL (56166bb)   152 register bits of the register reset's domain <- u_core_reset_seen.stage[1]
   b8ff256                        0

The listing was made once for this record and is not a project check. The testbench's core_reset_fall test fails on release 1.8's RTL in all 16 of its four-period runs (first "WIDTH write acting on edge 1 after core_rst_n fell 1 ps before edge 1: STATUS 0x0000030a in the held reset, expected 0x0000010a") and passes on b8ff256. ``make bench-release`` now runs it on release 1.8's RTL.

Layouts
-------

Every layout below is built from synthesis with b8ff256's RTL. Setup and hold are the sign-off command's slack checks of pse_140 and pse on each layout. The RC figure is ``make check-rc``'s Metal2 ratio, the hold difference ``make hold-correlation``'s worst global-route difference at an SRAM input, and the skew ``make check-clock``'s core_clk skew at slow after the clock stage.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change
     - Setup 7.14 / 8.51 ns
     - Hold
     - Metal2
     - SRAM hold difference
     - Skew after the clock stage
   * - A
     - release 1.8's flow
     - +0.082 / +1.452
     - +0.026
     - 1.008
     - 1.391 (fast)
     - not run
   * - P
     - every register that drives an SRAM's inputs in its capture band
     - +0.049 / +1.419
     - +0.038
     - 1.137
     - 0.151
     - not run
   * - P2
     - P, Metal2 neighbour share 0.20
     - +0.018
     - +0.032
     - 1.075
     - not run
     - not run
   * - D
     - only the input registers that the first placement put behind their SRAM join its band
     - +0.080 / +1.450
     - +0.042
     - 1.202
     - 0.157
     - 0.607
   * - E
     - D, Metal2 neighbour share 0.16
     - +0.094
     - +0.028
     - 1.016
     - not run
     - 0.606
   * - E2
     - D, neighbour shares 0.16, 0.26, 0.21 and 0.24 on Metal2 to Metal5
     - +0.048
     - +0.044
     - 1.006
     - not run
     - 0.643
   * - F
     - E, capture groups give back their chain cells
     - +0.088 / +1.458
     - +0.037
     - 0.967
     - 0.149
     - 0.563
   * - F2, commit 865c382
     - F, global-route SRAM hold band 0.16 ns
     - +0.096 / +1.466
     - +0.044
     - 0.939
     - 0.132
     - 0.563

Layout A's worst SRAM input read 1.545 ns of hold at fast on the global route's estimate and 0.154 ns at sign-off (g_relax[1]'s line memory B, A_DIN[40]). Its write data register sat at (2174, 888) um, south of the macro, whose pins face north into stage 1's channel. The global route laid the 130 by 270 um net from the register's buffer to a delay cell round the north edge of the die, 0.72 pF at slow, while the router crossed over the macro. 46 write data registers of that macro, 46 of stage 2's line memory B (pins south, registers north in the egress channel) and 22 of coef_hi sat behind their SRAMs, pulled towards their loads' loads. In release 1.8's layout the same kind of endpoint read 1.297 ns (run 39).

Putting every input register into its SRAM's capture band (P) emptied the back of the macros but cost the reads 30 ps, since the band then holds 130 to 140 registers where it held 58 to 64. Only the registers that the first placement puts behind (106 in D) join the band in D and later layouts, and the reads kept their slack.

The Metal2 ratio moved from 1.008 to 1.202 between layouts of the same flow, because only 20 to 30 long nets count for it. Over the 1,231 nets of 30 um and more that run mostly on Metal2 in layout D (``RC_MIN_LENGTH=30``) the flow read 1.123 times OpenRCX, Metal3 0.986, Metal4 1.057 and Metal5 1.018, so Metal2's own value was 12% high. A Metal2 share of 0.16 takes 11% off (E). Fitting all four layers (E2) cost 46 ps of setup with no gain on the check, and a share of 0.20 on layout P (P2) 31 ps. E's lighter Metal2 made its setup better, not worse.

Layouts D and E failed ``make check-clock`` after the clock stage (core_clk 0.607 and 0.606 ns at slow, limit 0.6), while routing brought E to 0.582 ns. The clock stage delays the capture groups to 0.05 ns after the latest other register, and trims them again after the setup repair behind the tree. That repair took the latest other register from 2.677 to 2.535 ns on the stage's estimate, but the groups kept the two chain cells of the first aim, and the trim could only add. With groups past the aim giving their cells back first (F), they moved from 2.70 to 2.57 to 2.61 ns, and the skew read 0.563 ns after the stage and 0.546 ns after routing.

The global-route SRAM band of 0.14 ns fell short by 9 to 17 ps on layouts P, D and F (0.151, 0.157 and 0.149 ns, all at slow), with no single endpoint standing out. The band is now 0.16 ns, the worst of the three, and layout F2 reads 0.132 ns.

Not run on these layouts: the whole sign-off command, power, the DRC decks, the views and the four-period runs (see run 43 for layout F2). P2's and E2's hold differences were not measured.
