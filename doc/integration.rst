Integration notes
=================

These notes are for the chip team that places ``pse_top`` in the web-inspection camera controller.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/pse/views/``. Each file is named after the top that the block's setup gives, and the folder holds nothing else. No view sources a file or names a path under /opt or the project's constraints, so the views can be used without the project's files.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - pse_top.gds
     - layout of the routed block, with the kit's cell and SRAM layouts merged in
   * - pse_top.lef
     - abstract with the die of 2,509.92 x 1,568.70 um, signal pins on Metal3 at the west and east edges and on Metal4 at the north and south edges, the supply pins VDD and VSS on TopMetal1, and obstructions over Metal1 to TopMetal1
   * - pse_top.v
     - routed netlist without the fill cells
   * - pse_top_pg.v
     - the same netlist with the ports VDD and VSS, to which the supply pins of every instance are joined, for LVS of the chip
   * - pse_top_func.sdc, pse_top_shift.sdc
     - constraints of functional use and of scan shift, resolved against this layout
   * - pse_top_slow.lib, pse_top_typ.lib, pse_top_fast.lib
     - timing models in functional use at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - pse_top_slow.spef, pse_top_typ.spef, pse_top_fast.spef
     - extracted wires of the routed block at each corner

The two SDC files are written from the routed database with the three corners and their parasitics loaded, and their clocks are propagated. Port delays count from the mean clock arrival at the registers (see Clocks and resets). In the views each port delay counts from the clock pin of one register (``-reference_pin``), the one whose clock arrives nearest the mean at all three corners together. The sign-off command picks that register at each corner alone, so its port budgets can differ from the views' by the gap between the two registers' clock arrivals. On the routed block of run 8, timed in OpenROAD at the slow corner with the views' SPEF, the worst slack of each kind of port path differs by up to 11.9 ps between the functional view and the project's constraints read for that corner alone (input hold 18.3 ps against 6.4 ps). Input drivers (sg13g2_buf_8 on the clocks, sg13g2_buf_2 on the other inputs) and output loads of 20 fF stand in for the chip.

Each timing model is written in a session that loads only its own corner, so the fast model carries the fast clock-to-output delays. It is made from the functional SDC without its driving cells, which would otherwise be counted into every arc. The setup and hold values of the inputs include the 5% derates of the constraints. The clock-to-output tables do not, so the timer that reads the model applies its own cell derate to them. The models leave out path exceptions given with ``-to`` or ``-through``, which in these constraints bound the clock crossings inside the block. Timing figures that rest on the SRAMs' Liberty views are estimates, because those views come from the kit's memory compiler and were not characterized here.

``make check-views`` checks the views as they stand and builds none. It prints one line for each item and ends on the line ``views check: N passed, M failed``. It passes only with exit code 0 and no failed item, and a view that it cannot read, or a session that stops early, fails it. The items are:

- the folder holds the twelve views above and nothing else, and no view names /opt or constraints/ or sources a file
- the LEF's size equals the die of the routed DEF, its signal pins are the netlist's ports with their directions, and each pin lies on the edge and layer that the floorplan gives its port (see Placement and power)
- the supply netlist has the netlist's ports with VDD and VSS, and every instance is joined to both
- at each corner, the Liberty has every port with its direction and is timed in OpenROAD as the one instance of a wrapper, and the SPEF annotates every net that has a load
- at each corner, the Liberty's setup and hold on the pixel, res_ready and register inputs, and its late and early clock-to-output on the pix_ready, result and register outputs, agree with the routed block timed flat in OpenROAD with the same SPEF and the functional SDC

For the last item each session gives every checked port a delay of 0 from its clock's edge at the clock pin and takes the worst path of each port and transition. The block's setup and hold are taken as the data delay against the clock latency and library check at the capturing register, as the Liberty gives them, and its clock-to-output as the arrival at the port. The model and the flat block are timed in separate sessions, each with one corner loaded.

The Liberty must agree with the flat timing within 3 ps on setup and hold and within 10 ps on clock-to-output. The input arcs are read at the zero slew that the check applies, so they differ mainly by the delay calculation of the router, which wrote them, against that of OpenROAD. The output arcs are interpolated in a table over the load, with the port's wire lumped into it, and differ more. Each limit is two to three times the worst difference measured on run 8's layout (below). In the Liberty figures of that run, all but one of the 592 checked arcs differ by more than 10 ps between any two corners, so a model of the wrong corner fails. ``make check-views-selftest`` runs the check on a copy of the views in which pix_r[0] is moved to Metal4 in the LEF and its setup and hold are swapped in the slow Liberty, and expects both faults.

.. list-table:: Worst difference of Liberty and flat timing, ps (make views check-views on the routed block of run 8)
   :header-rows: 1

   * - Corner
     - setup
     - hold
     - clock-to-output, late
     - clock-to-output, early
   * - slow
     - +1.12 (reg_addr[4])
     - -1.06 (reg_addr[4])
     - +4.40 (reg_rdata[6])
     - -3.28 (reg_rdata[27])
   * - typical
     - -0.66 (reg_wdata[28])
     - -0.60 (reg_wdata[25])
     - +2.88 (res_valid)
     - -1.94 (reg_rdata[3])
   * - fast
     - -0.75 (reg_wdata[28])
     - +0.77 (reg_wdata[28])
     - +2.11 (res_valid)
     - -1.48 (reg_rdata[13])

Placement and power
-------------------

The block is a hard macro with its outline fixed at RTL freeze (see Floorplan in the specification). Its pins face the data flow: pixels on the west edge, results on the east edge, the register port on the north edge and the test ports on the south edge. Signals use Metal1 to Metal5. The supply pins VDD and VSS are the block's TopMetal1 stripes, which the chip's grid joins from TopMetal2. TopMetal2 is free over the whole block.

The requirements allow 2.5% of static IR drop for each rail. In a hierarchy the drops of the levels add, so the chip's own grid must keep its share of the rail's budget to the block's pins.

Clocks and resets
-----------------

core_clk and reg_clk are asynchronous. The block's core clock tree has an insertion delay of at most 2.7 ns, to match the trees of the front end and of the frame-buffer writer. Port budgets count from the mean clock arrival at the registers: pixel inputs and pix_ready have 3.4 ns outside the block, results and res_ready 3.8 ns, and the register port 10 ns each way against reg_clk.

Each reset is asynchronous and active low, held low for at least 80 ns, and released inside the block through two synchronizer stages. The resets may be asserted in any order. The behaviour at each reset is given in the interface specification.

Test
----

scan_en and test_mode are 0 in functional use. In shift mode both are 1 and both clocks run at 25 MHz. Eight chains run from scan_in[i] to scan_out[i]: chains 0 to 6 on core_clk and chain 7 on reg_clk. Their lengths are printed by the placement stage. In test mode the reset pins drive the registers directly. Every SRAM is deselected while scan_en is 1, and the SRAMs' BIST ports are tied off inside the block.
