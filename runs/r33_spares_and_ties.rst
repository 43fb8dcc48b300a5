Run 33: the first layouts with spare cells and shared tie cells
==============================================================

Release 1.5's RTL was laid out again with the spare groups and the shared tie cells of the specification (Floorplan, Tie cells and Spare cells), from the frozen synthesized netlist, with ``make final`` in the main build folder at the setup's thread counts. Each layout took about 6.5 minutes. Four faults of the flow came up on the way, and four layouts (A to D below) were judged.

Faults and fixes
----------------

- The power grid's channel repair stopped with "Unable to repair all channels" (PDN-0179) once a spare group stood in the column channel. The groups are now placed after the grid, and the floorplan connects their supply pins afterwards (a87e9dc).
- Design repair at placement split 1,614 of the 1,078 shared tie nets again, with the message that tie cells "held too many pins or too much wire", which gave 2,692 tie cells. The shared tie nets are dont_touch, and the repair now leaves 234 of them with a warning (a87e9dc).
- The hold recovery crashed on the spare delay cells, whose outputs are open, and on the next layout it resized a hold buffer into a wider delay cell, which overlapped its neighbour and left 16 router violations. The recovery now leaves dont_touch cells alone and never takes a wider master (a87e9dc).
- The sign-off command's netlist reader failed on ``tie_lo_926``, a tie net named as its instance and used in a bus concatenation ("Failed to detect width for identifier"). Tie nets are named after their instance with ``_net`` (cd2af3d).

The placement targets check then found one reg_clk register 614 um from every reg_clk spare flop: u_core_reset_seen.stage[0], the register side's copy of the core reset, which the timing-driven placement had moved 930 um from its place after the first placement to core_rst_n on the west edge. Over all 946 reg_clk registers the move had a median of 50 um and a 95th percentile of 102 um, and only this register and one register of reg_wdata moved more than 200 um, each towards its port. The input ports that reg_clk registers sample through buffers now count as registers when the spare flops' clocks are chosen, which put one more group's flop_1 on reg_clk (17 in all), and the check passed (cd2af3d).

Layouts
-------

Layout A (cd2af3d) was signed off under both configurations in a folder of its own. Every check passed but the record, whose cell area was release 1.5's:

.. code-block:: text

   pse_140: setup_slack_ns=0.10885 hold_slack_ns=0.033238 power_mw=97.226 cell_area_um2=1.051e+06
   pse:     setup_slack_ns=1.4789  hold_slack_ns=0.033238 power_mw=84.451 cell_area_um2=1.051e+06
   FAIL  record       40 of 41 items passed
           fail cell_area_um2: 1.051e+06, recorded as 1.0785e+06 (within 2.16e+04)

Its cell area without the spare groups, 1,034,505 um2, was 44,002 um2 below release 1.5's, 998 um2 short of the target. By ``make netlist-makeup``, the tie cells saved 49,032 um2 and the function cells 706 um2, while the clock networks grew by 2,967 um2 (the 98 spare flops are sinks of their own), the hold cells by 1,426 um2 (the global-route SRAM band of 0.14 ns and the spare flops' scan hops) and the repair cells by 1,345 um2.

Two changes were tried against that shortfall. Layout B took a tie span of 150 um and an ECO band of 0.05 ns on the SRAM inputs. It had 1,023 tie cells, but the new placement's repairs at global route cost 1,700 um2 more, and the layout came to 1,051,332 um2. Layout C took the ECO band alone, which changes nothing before the hold recovery, so its routed block is layout A's byte for byte. The recovery then gave back 1,650 um2 more, because the extraction reads the SRAM inputs at most 0.031 ns better than sign-off on layout A and 0.029 ns on release 1.4's layout (run 29), against a band of 0.10 ns (e3ed1bb).

The clock-tree check after the clock stage failed layout C at 0.605 ns of skew at slow, from g_relax[0]'s line B SRAM to a capture register of g_relax[2], against the limit of 0.6 ns. The stage had set that branch's lead at 0.576 ns on its own estimate, and the check's route read it 0.03 ns higher. The stage now aims the SRAM branches at 0.550 ns and caps them at 0.560 ns, and layout D is the result (a3f40cc). Its routed DEF was built twice, in a separate folder and in the main one, with the same md5 (37d3f138...).

.. list-table::
   :header-rows: 1

   * - Figure
     - A
     - B
     - C
     - D
   * - tie cells outside the spare groups
     - 1,088
     - 1,023
     - 1,088
     - 1,088
   * - cell area with the spares, um2
     - 1,051,042
     - 1,051,332
     - 1,049,393
     - 1,049,763
   * - below release 1.5, spares left out, um2
     - 44,002
     - 43,711
     - 45,650
     - 45,280
   * - hold cells
     - 4,134
     - 4,173
     - 4,082
     - 4,073
   * - flow setup at 7.14 ns after the ECO, ns
     - +0.062
     - +0.037
     - +0.063
     - +0.037
   * - clock-tree skew at slow after the clock stage, routed, ns
     - 0.605, passed
     - not run
     - 0.605, passed
     - 0.554, 0.530

Layout D meets the placement targets on its final database: 49 complete groups, every row site within 246.2 um of a group, every core_clk register within 241.1 um of a core_clk spare flop and every reg_clk register within 232.7 um of a reg_clk one, 1,088 tie cells, the largest tie net with 8 pins. Layout B was not signed off and its placement targets were not checked.
