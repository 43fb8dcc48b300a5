Run 1: first placement of the full-size design
==============================================

The whole RTL was synthesized at RELAX_STAGES = 3, floorplanned at 53% and placed with scan flops, eight stitched chains and clock gates, at the slow corner with 5% derates and ideal clocks.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - instances after synthesis (without mapping buffers)
     - 44,520 (43,216)
   * - registers, clock gates, SRAMs
     - 8,661, 89, 9
   * - outline
     - die 2,509.92 x 1,568.70 um, core 2,489.76 x 1,546.02 um
   * - starting utilization
     - 53.08%
   * - setup WNS, TNS at slow
     - +0.117 ns, 0 ns
   * - hold WNS at slow, fast
     - -0.701 ns, -0.474 ns
   * - worst hold into the 678 SRAM inputs at slow, fast
     - -0.701 ns, -0.295 ns
   * - scan chains
     - 1,102 to 1,103 flops on core_clk (0 to 6), 946 on reg_clk (7)
   * - scan_en tree
     - 1,500 buffers, fanout at most 8

The worst setup path is the recovery check of the core reset tree from u_core_reset_sync into u_loop.u_forward (5.28 ns of arrival through 17 buffers), which the clock-tree stage's repair will have to rebuild with stronger buffers:

.. code-block:: text

   Startpoint: u_core_reset_sync.stage[1]$_DFF_PN0_
   Endpoint: u_loop.u_forward.high_q[6]$_DFF_PP0_ (recovery check against rising-edge clock core_clk)
   ...
        6    0.061    0.390    0.479    5.276 ^ rebuffer12344/X (sg13g2_buf_1)
                      0.390    0.009    5.284 ^ u_loop.u_forward.high_q[6]$_DFF_PP0_/RESET_B (sg13g2_sdfrbpq_1)

The hold misses are the SRAM inputs' (DR8), as planned before the early SRAM clocks and hold repair of the clock-tree stage. The placed netlist, scan included, was proved equal to the RTL, and the early sign-off run passed lock, sdc, constrained and exceptions in both modes.

Not run at this stage: clock tree, routing, extraction, the full sign-off command.
