Integration notes
=================

These notes are for the chip team that places ``pse_top`` in the web-inspection camera controller.

Views
-----

``make views`` writes the hand-off views of the routed block into ``build/pse/views/``.

.. list-table::
   :header-rows: 1

   * - View
     - File
   * - layout
     - pse_top.gds
   * - abstract
     - pse_top.lef
   * - timing, one file for each corner
     - pse_top_slow_1p08V_125C.lib, pse_top_typ_1p20V_25C.lib, pse_top_fast_1p32V_m40C.lib
   * - netlist
     - pse_top.v
   * - parasitics, one file for each corner
     - pse_top_CORNER.spef
   * - constraints
     - pse_func.sdc, pse_shift.sdc

Each timing view is written in a session that loads only its own corner, so the fast view carries the fast clock-to-output delays. Timing figures that rest on the SRAMs' Liberty views are estimates, because those views come from the kit's memory compiler and were not characterized here.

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
