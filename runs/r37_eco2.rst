Run 37: ECO 2 on release 1.6's layout, and its record
=====================================================

ECO 2 (STATUS bit 14 COEF_REFUSED and ID 0x50534532) was built on release 1.6's routed block in the main build folder, whose final DEF is release 1.6's (md5 37d3f138..., checked by the stage before it starts), and signed off under both of its configurations with ``--record``, each on seven cores in a folder of its own, which wrote the rows of pse_coef_refused and pse_140_coef_refused in runs/signoff.csv. The layout and its checks were built by the ECO stage of commit 6f3655d, whose stage scripts, rules and configurations this record's commit keeps.

.. code-block:: text

   eco term refuse: NOR of _00929_ and _00764_, inputs of _72257_
   eco: 12 spare cells used in group west_14, 11 new nets, 8 nets routed again, 9 nets tapped
   eco route: 57849 nets held as special wiring, 28 nets to route
   eco final: 0 wiring faults
   eco final: 0 router violations, 0 antenna violations
   eco wiring: 57849 unchanged nets identical to build/pse/6_final.def, 9 tapped nets keep their wiring, 19 nets changed as spliced; components, pins and special nets identical
   gds layers: passed, 4 of 34 layers differ, all allowed (Metal1 Via1 Metal2 Via2 Metal3)
   view comparison: 7 passed, 0 failed
   hold cells: 4075 (limit 4200), of which 2 spare delay cells: passed
   SIGNOFF PASS pse_coef_refused: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS pse_140_coef_refused: 30 passed; not applicable: rebuilt, levels, faults, record

Choice of spares
----------------

A group with a used cell counts as incomplete, so each of the 17 groups with a reg_clk flop was taken out of release 1.6's layout alone and the placement targets check run on it. Only west_14 kept all three reaches (246.2, 241.1 and 232.7 um, as before). west_20, the group nearest the register file, left row sites up to 277.9 um from a complete group, and the solve and integrator groups 277 to 372 um. With west_14 chosen, a second group for two more delay cells would have had to be one of west_07, west_09, west_10, west_16 or column_01, 470 um or more away. The sign-off timing showed that the STATUS read select needs no delay cell (+0.189 ns of hold at fast at reg_rdata[14]), so no second group is used.

What failed on the way
----------------------

.. list-table::
   :header-rows: 1

   * - Attempt
     - Result
     - Cause and fix
   * - branches of tapped nets joined at a pin of the net (the nearest load, then the driver)
     - the router found no access point on four small input and output pins (DRT-0073)
     - the held net's via covers the pin; the branch now ends on a pin placed on the net's own Metal2 or Metal3 segment nearest the load, and only the group's flop output, which has no such segment, is joined at its driver
   * - the first route with the router's defaults
     - the router's antenna cure added a diode cell (ANTENNA_3) to a branch
     - a cell added is no metal-only change; the route runs with -skip_antennas, and the final check found no antenna violation
   * - the final database read back from the spliced DEF
     - the LEF view put VDD and VSS first, and the ports' reference register of the constraint views moved (entry[38] to entry[48])
     - the routes are encoded into the edited database, which keeps release 1.6's order; the constraint views are release 1.6's resolved constraints read again (specification, ECO 2, Views)
   * - [frozen] layers set to Metal1, Via1, Metal2, Via2 and Metal3
     - the frozen check failed on exactly those layers
     - the check holds the layers that it names unchanged; they are now Via3 to TopMetal2
   * - a direct proof of the ECO's final netlist against the patched RTL by the equivalence checker
     - not decided after 30 minutes; stopped
     - the two-step proof through the synthesized patched RTL passed in 21 s and 29 s, and the sign-off rtl check passed
   * - the first sign-off runs of both configurations
     - the GDS was removed while they ran (the ECO stage was rebuilt under them), the copy's workload run was named without its case folder, and the 140 MHz copy lacked the new test
     - their drc, lvs, power and ir results were not used; the workload is named test=workload,cases=cases and design_140.json runs coef_refused; every other check passed
   * - the first record runs
     - both killed by the kernel out of memory after 30 minutes, beside release 1.6's rebuild and a proof
     - run again alone

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (run 34)
     - ECO 2 (this run)
   * - cells added, removed, moved, resized
     - 
     - 0, 0, 0, 0; frozen 13 of 13 items
   * - setup at slow, 7.14 ns and 8.51 ns
     - +0.075 and +1.445 ns
     - +0.075 and +1.445 ns
   * - hold, func slow, typical and fast; shift
     - +0.168, +0.099, +0.036; +0.277, +0.157, +0.037 ns
     - the same
   * - new endpoints at fast (func, 117.5 MHz)
     - 
     - flop_1/D +0.244, reg_rdata[14]/D +0.189, reg_rdata[0]/D +0.351, reg_rdata[1]/D +0.367 ns
   * - power at 117.5 and 140 MHz
     - 84.457 and 97.234 mW
     - 84.459 and 97.236 mW
   * - clock slew, skew (sign-off), IR drop
     - 103.2 ps, 0.486 ns, 0.111 and 0.132%
     - the same
   * - cell area
     - 1,049,763 um2
     - 1,049,763 um2
   * - hold cells
     - 4,073
     - 4,075, of which 2 spare delay cells
   * - mutants and coverage, both grades
     - 27 of 30, 19 of 20, 98.86%
     - the same, on the patched RTL and testbench
   * - sign-off run time, seven cores each, side by side
     - 
     - 19.8 and 19.4 minutes

The clock-tree check reads core_clk at 1.983 ns of insertion and 0.530 ns of skew at slow, as release 1.6, and reg_clk at 1.366 and 0.325 ns (1.365 and 0.324 ns before). The scan shift check passed 8 chains of 8,763 flops with every chain's order and length equal to release 1.6's, and the four-state reset check read STATUS 0x00000008 and ID 0x50534532 after reset on the ECO's final netlist and on the patched RTL. The views check passed 28 of 28 items with the used spares marked. The equivalence checker proved the patched RTL equal to its synthesis and that equal to the ECO's final netlist. The sign-off rtl check notes, as in release 1.6, that 371 of 28,608 compare points rest on 20,000 random cycles.

``make release-build RELEASE=1.6`` ran in a clean clone at the same time as the first record runs: release 1.6's own ``make release`` passed 23 of 23 steps and its final DEF checked against runs/release_1_6_def.md5 (``build/pse/6_final.def: OK``), in 60.5 minutes.

Not run: the kit's extra DRC rules and density rules, and ``make signoff`` as a whole, whose new steps run first in the release run (run 38).
