Run 3: port buffers and port-register clock balance
===================================================

The layout of run 2 was rebuilt from placement with buffer_ports in the placement stage and with the clock stage delaying any port register that leads the mean of the port registers by more than 0.25 ns (commit 8e9e9e7). The sign-off command's clock, electrical and slack checks were run on the routed layout:

.. code-block:: text

   PASS  electrical   19 of 19 items passed, 160 s
   PASS  slack        39 of 39 items passed, 161 s
           pass setup/func/slow_1p08V_125C: 0.20705 ns (at least 0), g_relax[1].u_relax.u_line_b.u_sram/A_DOUT[33] to g_relax[1].u_relax.u_fetch.capture[97]$_DFF_P_/D
           pass hold/func/fast_1p32V_m40C: 0.051564 ns (at least 0), u_regs.reg_rdata[18]$_DFF_PP0_/Q to u_regs.reg_rdata[21]$_DFF_PP0_/SCD
   PASS  clocks       16 of 16 items passed, 316 s
           pass port_skew/func/slow_1p08V_125C/core_clk: 0.11347 ns (at most 0.5), 0 of 127 port registers over

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 2
     - Run 3
   * - ports with no buffer
     - 3
     - 0
   * - core_clk port-register skew at slow
     - 0.554 ns
     - 0.113 ns
   * - setup WNS at slow (sign-off)
     - +0.235 ns
     - +0.207 ns
   * - hold WNS at fast (sign-off)
     - +0.028 ns
     - +0.052 ns

The flow RC check then passed on this layout with the layer values that the kit set-up derives from the OpenRCX rules (Metal2 1.062, Metal3 0.988, Metal4 0.991, Metal5 1.021 of OpenRCX's capacitance; worst of the 200 setup paths 2.0% apart), where the earlier values had missed on every layer (Metal5 at 0.72). A whole sign-off run was started on this layout, but the ECO stage was redone during it with the newer layer values, so its decks would have read a GDS older than the DEF. It was stopped after ir (every check up to then passed) and the layout was rebuilt whole for run 4.
