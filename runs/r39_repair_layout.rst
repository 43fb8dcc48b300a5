Run 39: the repaired RTL laid out again, and its record
=======================================================

Release 1.7's RTL took a pixel into its two-entry input buffer at the port but judged it against RUN and ABORT only when it reached the head, with the state of that later cycle. A RUN change or an ABORT that reached the core while pixels waited behind drain slots, padding or held results was applied to pixels taken before it: a frame whose start-of-frame pixel was taken while running was dropped without an error bit, NO_SOF was lost, and an ABORT closed its frame two pixels early and threw those pixels away as stray. Separately, the register side's copy of the core reset was reset by the register reset to "core running", so a CTRL write in the first slot after a register reset inside a held core reset was taken and then undone, without REFUSED. The repair (commit db00f6c) stores the RUN of the taking cycle with each buffer entry, lets an ABORT act once the entries taken before it have left, counts a waiting pixel taken while running as work for IDLE and the configuration load, and resets the core reset copy from core_rst_n alone. Five new tests and the changed meet check fail on release 1.7's RTL (``make bench-release``) and pass on the repair. ECO 2's patch was folded into the sources first (commit 5c53f94), so the RTL is release 1.7's function with the repair, and the block was implemented again from synthesis.

Four layouts were built from it before one met every target. All were timed under signoff/pse_140.toml with ``--only slack,electrical`` in folders of their own, besides the project's checks.

.. list-table::
   :header-rows: 1

   * - Layout
     - Change against the flow of release 1.7
     - Setup at 7.14 ns, sign-off
     - Hold cells
     - reg_clk spare reach
     - Other
   * - reference, release 1.7's RTL
     - none (patch folded, no repair)
     - +0.100 ns
     - 4,082
     - not run
     - Metal2 capacitance 1.069
   * - A, commit db00f6c
     - none
     - +0.063 ns
     - 4,312 (limit 4,200)
     - 298.6 um, 2 registers beyond 250 um
     - Metal2 capacitance 1.130
   * - B
     - the core reset copy in a region beside core_rst_n
     - flow -0.013 ns
     - 4,217
     - passed
     - Metal2 capacitance 1.006
   * - C
     - B and the recovery's removal floor at 0.08 ns
     - +0.044 ns
     - 4,101
     - passed
     - core_clk skew 0.605 ns after routing (limit 0.6)
   * - D, commit e834ab6
     - the registers beyond spare reach pulled in before legalizing, and the recovery's floor at 0.08 ns
     - +0.069 ns
     - 4,033
     - 220.9 um
     - Metal2 capacitance 1.153

In layout A the two registers of the core reset copy sat at (306, 745) and (313, 741) um, about 300 um east of core_rst_n's pin and 560 um west of the register file. After the first placement, when the spare clocks are assigned, they had been beside the register file at (886, 639) um. The timing-driven placement then drew them towards the pin, because core_rst_n now drives their RESET_B, and left them 298.6 um from the nearest reg_clk spare flop. Release 1.7's copy took core_rst_n at D, and its first stage went to the pin, next to the group that covers the port. A region beside the pin (B) held them but gave a new draw of the whole placement, whose g_relax[1] reads lost their lead in routing (0.373 ns at slow against 0.45 to 0.50 ns for the others) and whose skew grew to 0.605 ns. Pulling only the registers that end beyond reach (D) keeps placement A apart from 89 registers moved by a few um and the copy's two by about 80 um.

Layout A also held 4,312 hold cells. The SRAM inputs took 1,192 (1,085 in the reference) and the ingress's input entries 66 at their D pins, where the reference padded the pixel ports ahead of their input buffers. The recovery had removed 218 of 4,434 candidates: a cell goes only where the smallest buffer in its place leaves 2.5 times that buffer's delay and at least 0.15 ns to spare, and 893 buf_1 hold cells of about 0.04 ns stayed behind the fixed floor. With the floor at 0.08 ns layout B's removals rose from 244 to 358 (layout C), the ECO stage still found one end below its band before its repair and none after, and the count fell from 4,217 to 4,101. Layout D removed 354 and holds 4,033.

Layout D was signed off under both configurations with ``--record`` on seven cores each (folders r39_pse and r39_pse_140), which wrote runs/signoff.csv. Both ended on SIGNOFF PASS with 29 checks passed, the record not applicable while it is written. ``make signoff`` then ran in the main build folder on the same layout with the new record.

.. code-block:: text

   SIGNOFF PASS pse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS pse_140: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   setup/func/slow_1p08V_125C   0.068714 ns, g_relax[2].u_relax.u_line_a.u_sram/A_DOUT[63] to g_relax[2].u_relax.u_fetch.capture[63]
   hold/func/fast_1p32V_m40C    0.038901 ns, g_relax[2].u_relax.u_line_b.wdata_q[17] to g_relax[2].u_relax.u_line_b.u_sram/A_DIN[17]
   lines 98.874 %, branches 98.418 %; mutants 27 of 30 and 19 of 20
   rc correlation: FAILED (Metal2 capacitance ratio 1.153)

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.7 (runs 34 and 37)
     - Layout D
   * - synthesized cells
     - 44,715
     - 44,831
   * - final netlist, cells with signal pins
     - 57,989
     - 57,926
   * - cell area without the SRAMs
     - 1,049,763 um2
     - 1,048,215 um2
   * - setup at slow, 7.14 and 8.51 ns
     - +0.075 and +1.445 ns
     - +0.069 and +1.439 ns
   * - hold at slow, typical and fast (func; shift)
     - +0.168, +0.099, +0.036 ns; +0.277, +0.157, +0.037 ns
     - +0.170, +0.107, +0.039 ns; +0.265, +0.141, +0.050 ns
   * - core_clk insertion and skew after routing, slow (reg_clk)
     - 1.983 and 0.530 ns (1.366 and 0.325 ns)
     - 1.981 and 0.506 ns (1.334 and 0.351 ns)
   * - power on the workload, typical, 117.5 and 140 MHz
     - 84.46 and 97.24 mW
     - 84.41 and 97.18 mW
   * - hold cells (reg_clk, SRAM, core_clk, other)
     - 4,075
     - 4,033 (2,534, 1,050, 247, 202)
   * - clock slew at typical, static IR drop
     - 103.2 ps; 0.111 and 0.132%
     - 80.2 ps; 0.079 and 0.107%
   * - spare reach: row sites, core_clk and reg_clk registers
     - 246.2, 241.1 and 232.7 um
     - 246.2, 224.8 and 220.9 um
   * - tie cells outside the spare groups
     - 1,088
     - 1,083
   * - flow capacitance against OpenRCX, Metal2 to Metal5
     - +1.4, +6.3, +5.4, +7.6%
     - +15.3, +5.2, +4.1, +4.3%
   * - 200 worst setup paths, flow against OpenRCX
     - within 1.9%
     - within 1.8%
   * - stage losses against their bands
     - within every band
     - placement 0.16 of 0.5, clock tree 0.213 of 0.3, global route -0.043 of 0.6, detailed route 0.053 of 0.2, recovery -0.001 and ECO 0 of 0.1 ns

The RC correlation check fails on Metal2 in layouts A and D and passed in the reference and in B: the flow's Metal2 value read 1.153 times OpenRCX's over the 31 nets with 80% of their length on Metal2, and single nets up to 1.52 times (net14141, an input buffer's output of 449 um). The long Metal2 nets of these draws run where Metal2 has few neighbours (pixel input buffers, scan enable and reset buffers, part of the normalizer), so the flow's value, a wire at its routing pitch with a neighbour on a quarter of the next tracks, is pessimistic for them. The other layers read 4.1 to 5.2% high and the 200 worst paths agree within 1.8%. The flow's values were not changed, because every layout of the block would move with them, and the item stays open.

``make signoff`` passed 24 of 25 steps, with rc_correlation failed, and both of its sign-off runs ended on SIGNOFF PASS with 30 checks, the record 42 of 42. ``make hold-correlation`` then ran against its timing folder under signoff/pse.toml, by the rule of run 35:

.. code-block:: text

   global_route
   corner class        ends    near   worst d      5% d  median d   worst s/o
   slow   sram          678     236    -1.297    -0.100    -0.041       0.170
   slow   register    19657      10    -0.017    -0.017     0.028       0.265
   fast   input         136     130    -0.126    -0.024     0.008       0.125
   fast   sram          678     672    -0.456    -0.041    -0.009       0.039
   extracted
   fast   input         136     130    -0.016    -0.009     0.023       0.125
   fast   sram          678     672    -0.028    -0.016    -0.001       0.039
   fast   register    19657   13536    -0.049    -0.005     0.006       0.050

The global-route SRAM band (0.14 ns) falls short. Its worst endpoint, A_DIN[45] of g_relax[2]'s line memory B, had 1.589 ns of hold at slow at global route and 0.292 ns at sign-off, because the recovery took the cells that it did not need, and the next endpoint is 0.159 ns apart. The register bands at global route (0.06 ns against 0.017 ns) and on the extraction (0.05 ns against 0.049 ns), short on release 1.6's layout, now cover theirs, and so do the port bands and the extracted SRAM band.

The kit's extra DRC and density rules were not run on layout D, and its timing views were not compared with release 1.7's, whose views are not on this machine.
