Integration notes
=================

``pse_top`` is a hard macro of 2,509.92 x 1,568.70 um for the web-inspection camera controller. Its signal pins lie on its four edges on Metal3 and Metal4, its supply pins are TopMetal1 stripes, and TopMetal2 is left to the chip. The figures below are those of run 10, the layout of commit 9d584dc with the hold guard bands, signed off by a whole run of the sign-off command (run record "Runs 9 and 10: hold guard bands"). Its floorplan, placement, pins and scan chains equal those of run 8 (commit 09e8804), from which the pin and chain tables were first read. Each table names the check that measured it, so that a later run can replace its figures.

Release 1.9
-----------

Release 1.9 is release 1.8's function with one repair (interface specification, Registers and Resets), laid out again from synthesis. The outline, the pins (release 1.1's, ``make check-pins``), the SRAM places, the power grid, the constraints and both speed grades are release 1.8's. For the chip it changes this:

- The register side sees core_rst_n's fall through two reg_clk synchronizer stages. CORE_IN_RESET is set on the second reg_clk edge after the fall, and CORE_RESET, RUN and SYNC_PENDING change on the third. A register write acting on the first two edges after the fall is decided as if the core were running, where release 1.8 refused it or could store part of it. Inside a held core reset STATUS still reads 0x0000_010A from the first slot after a register reset, and a CTRL write there is refused.
- The cells are placed and routed anew, so the chip takes release 1.9's netlist, SPEF and timing views in full. The timing views were not compared with release 1.8's. Every port path meets the constraints of both grades at every corner (sign-off slack checks, run 43).
- The scan chains hold 8,769 flops (chains 0 to 5 of 1,115, chain 6 of 1,116 and chain 7 of 963 on reg_clk), so test patterns must be generated for the new chains.
- Power on the workload at typical is 84.28 mW at 117.5 MHz and 97.04 mW at 140 MHz (run 43).
- pse_top_spares.tsv lists the 1,127 spare cells of the new layout, all free. 82 spare flops are on core_clk and 16 on reg_clk.

Release 1.8
-----------

Release 1.8 is release 1.7's function with two repairs (interface specification, Registers, Resets and Where requests meet; specification, Frames), laid out again from synthesis. The outline, the pins (release 1.1's, ``make check-pins``), the SRAM places, the power grid, the constraints and both speed grades are release 1.7's. For the chip it changes this:

- Every pixel is judged against RUN and ABORT in the order in which it was taken at the pixel port. A frame whose start-of-frame pixel was taken while running is finished with its results even where RUN is cleared before the core reaches it, and pixels taken before an ABORT belong to the frame that it closes. Software that clears RUN or writes ABORT while the sensor streams sees the outcome that the order of the pixels and the write gives, whatever res_ready does.
- IDLE stays 0 while a pixel taken while running waits in the ingress, and the configuration loads only after it has left.
- Inside a held core reset, STATUS reads 0x0000_010A from the first slot after a register reset, and a CTRL write there is refused (REFUSED set, RUN 0). Release 1.7 took it and then cleared RUN.
- The cells are placed and routed anew, so the chip takes release 1.8's netlist, SPEF and timing views in full. The timing views were not compared with release 1.7's. Every port path meets the constraints of both grades at every corner (sign-off slack checks, run 39).
- The scan chains hold 8,769 flops (chains 0 to 6 of 1,115 or 1,114, chain 7 of 965 on reg_clk), so test patterns must be generated for the new chains.
- Power on the workload at typical is 84.41 mW at 117.5 MHz and 97.18 mW at 140 MHz (run 39).
- pse_top_spares.tsv lists the 1,127 spare cells of the new layout, all free.

Release 1.7
-----------

Release 1.7 is release 1.6's layout with ECO 2 made in metal alone on its spare cells (specification, ECO 2). It adds STATUS bit 14, COEF_REFUSED, which a refused write to a coefficient register sets, and ID reads 0x50534532, the first metal revision (interface specification, register table). No cell was added, removed, moved or resized, and the pins, outline, SRAM places, power grid, clock trees, constraints and scan chains are release 1.6's. For the chip it changes this:

- Five masks change: Metal1, Via1, Metal2, Via2 and Metal3. Every base layer, and Via3 and all above it, is release 1.6's. A chip on release 1.6's base layers takes release 1.7 by a new set of these five masks.
- The LEF view and the three constraint views (func, func_140, shift) are release 1.6's byte for byte, and so is the GDS of every cell. The timing views moved by at most 9.7 ps at slow, 5.9 ps at typical and 3.6 ps at fast on any port arc (reg_wdata[24] setup), and reg_clk's minimum period grew from 10.19 to 11.05 ns at slow, against its 20 ns period. A chip timed with release 1.6's views meets release 1.7's.
- The netlist views hold the same cells under the same names, with twelve spare cells of group west_14 wired into the register file. The spare list view marks them in its use column with the function each now serves, and lists every other spare as free. 1,115 spare cells remain, and every row site still lies within 250 um of a complete group, and every register within 250 um of an unused spare flop of its clock.
- The scan chains keep their order and length. spare_west_14_flop_1, now the COEF_REFUSED register, stays in chain 7 where it was, so release 1.6's test patterns hold, except that their expected values for that flop follow the register file.
- Power on the workload at typical is 84.46 mW at 117.5 MHz and 97.24 mW at 140 MHz (run 37).
- Software reads ID to tell the revision and may clear STATUS bit 14 by writing 1 to it. A write of 1 to bit 14 on release 1.6 has no effect.

Release 1.6
-----------

Release 1.6 is a new layout of release 1.5's RTL, with its tie cells shared by location and spare cells for metal-only ECOs (specification, Tie cells and Spare cells). The outline, the pins (release 1.1's, ``make check-pins``), the SRAM places, the power grid, the constraints and both speed grades are release 1.5's. The cells are placed and routed anew, so the chip takes release 1.6's views in full:

- The timing views moved against release 1.5's (``make compare-views``). At slow the core inputs' setup and hold requirements moved by up to 0.59 ns and their clock-to-output by 0.02 ns, the register interface by up to 0.66 ns either way, the scan ports by up to 0.54 ns, and the pixel and result ports by at most 0.14 ns. At fast the changes are about 40% of these. Every port path meets the constraints of both grades at every corner (sign-off slack checks, run 34).
- The scan chains hold the 98 spare flops besides the block's 8,665, so chains 0 to 6 hold 1,114 or 1,115 flops and chain 7 holds 963 (see Test). Test patterns must be generated for the new chains.
- Power on the workload at typical is 84.46 mW at 117.5 MHz and 97.23 mW at 140 MHz, of which the spare cells take 0.47 mW, almost all of it in the spare flops' clock pins (run 34).
- pse_top_spares.tsv lists the 1,127 spare cells with their masters, groups, places and clocks (see Views). A chip-level ECO uses only these cells and changes metal alone. A spare gate's inputs come off its group's tie net and its output is open, so a fix cuts the tie connections that it needs and wires the gate in. The spare flops are on the ungated trees of core_clk (81) and reg_clk (17) and in the scan chains, with D tied low and RESET_B tied high. A flop that stands in for a gated register keeps its value through one of the group's two mux2, with the unit's enable brought in. Each group has two delay cells, which a short path needs on reg_clk, where hold uncertainty is 0.6 ns. Every row site lies within 250 um of a group, and every register within 250 um of a spare flop of its own clock, measured round the macros.

Release 1.5
-----------

Release 1.5 is release 1.4's layout with both speed grades signed off. The final DEF is release 1.4's byte for byte, and so are the pins, netlist and views, the port budgets of both grades, the power figures and the scan chains, so a chip built around release 1.4 takes release 1.5 without change. What is new for the chip is in the documents:

- The 140 MHz grade is signed off at the sign-off command's release bars, with the same timing, power and layout figures as release 1.4 (runs 31 and 32).
- The interface specification states the crossing's timing in reg_clk cycles for core periods of 6.5 to 10 ns (Crossing timing): the round trip, the snapshot interval, and the shortest and longest COEF_BUSY and SYNC_PENDING. Software that polls STATUS can bound its waits by them. A coefficient command clears COEF_BUSY within 15 reg_clk cycles at 140 MHz and 16 at 117.5 MHz in simulation, and a system should allow two cycles more for the synchronizers in silicon.

Release 1.4
-----------

Release 1.4 is one layout of the block with two speed grades: 117.5 MHz (core_clk 8.51 ns) and 140 MHz (7.14 ns). The chip picks the grade by the clock that it supplies. The pins, outline, footprint, SRAM places, power grid and register clock are those of releases 1.1 to 1.3, and so are the RTL and its function. The layout was built anew from synthesis at 7.14 ns, with each 512x64 SRAM clocked ahead of its own read-data capture registers (specification, Clocking and Timing budgets). For the chip it changes this:

- The views hold one LEF, one netlist and one Liberty set for both grades, and a functional SDC for each: pse_top_func.sdc (8.51 ns) and pse_top_func_140.sdc (7.14 ns). Time the block with the SDC of the grade in use. The scan shift SDC is the same for both.
- The pixel, result and register port budgets are the same in ns at both grades. core_rst_n, scan_en, test_mode and the core clock's scan ports have a quarter of the period outside the block, 2.1275 ns at 117.5 MHz and 1.785 ns at 140 MHz, and one core period bounds the release of core_rst_n (Clocks, port table).
- Power is 83.01 mW at 117.5 MHz and 95.55 mW at 140 MHz (typical corner, the workload's activity at each grade's period), against 82.81 mW for release 1.3 at 117.5 MHz. The cell area is 1,078,507 um2 against 1,084,734 um2 (run 27).
- No pin moved. The LEF view's pins, with their order, layers and shapes, are release 1.1's (``make check-pins``).
- The core clock's insertion delay after routing is 2.003 ns at slow, 1.308 ns at typical and 0.909 ns at fast, against 1.903, 1.246 and 0.870 ns for release 1.3, and the timing views' arcs moved against release 1.3's (``make compare-views``): at slow by up to 0.60 ns on scan_out, 0.46 ns on the register interface's outputs, 0.24 ns on the results and 0.12 ns on pix_ready, and the inputs' setup and hold requirements by up to 0.88 ns on the register interface, 0.45 ns on the pixel inputs and 0.26 ns on the other core inputs. At fast the changes are about 40% of these. Every port path meets the constraints of both grades at every corner (sign-off slack checks, run 27), but a chip timed against release 1.3's Liberty views must read the new ones.
- The scan chains were stitched anew, and each 512x64 SRAM's capture registers form one run of one chain. A pattern set of release 1.3 must be regenerated.
- The instance names of the clock network's cells and of the repair and hold cells are new.

Release 1.3
-----------

Release 1.3 is release 1.2 with both clock networks built from the kit set-up's clock cells alone, apart from the clock gates. Release 1.2's clock networks held 335 buf_1 and delay cells, which its balance step had added. The RTL, ports, registers, constraints, outline, floorplan, SRAM places, power grid, placement and scan stitching are release 1.2's, and only the clock stage and what follows it were built again. For the chip it changes this:

- Power is 82.81 mW against 82.92 mW (typical corner, the workload's activity), of which the clock network takes 10.55 mW against 10.70 mW. The cell area is 1,084,734 um2 against 1,081,776 um2.
- No pin moved. The LEF view's pins, with their order, layers and shapes, are release 1.1's and release 1.2's (``make check-pins``).
- The core clock's insertion delay fell by about 0.28 ns at slow (1.903 ns against 2.185 ns after the ECO), so the timing views' clock-to-output arcs are earlier: at slow by up to 0.84 ns on scan_out, 0.52 ns on the results, 0.42 ns on the pixel interface's outputs and 0.30 ns on the register interface, which also has arcs up to 0.47 ns later. The inputs' setup and hold requirements moved by up to 0.49 ns either way. At fast the changes are about 40% of these (``make compare-views`` against release 1.2's views). Every port path meets the constraints of doc/interface.rst at every corner (sign-off slack check, run 22), but a chip timed against release 1.2's Liberty views must read the new ones.
- The scan chains' order and lengths are release 1.2's, since placement and stitching were not run again (3_place.def is release 1.2's byte for byte). A pattern set of release 1.2 holds.
- The instance names of the clock network's balance cells and of the hold cells are new.

Release 1.2
-----------

Release 1.2 is release 1.1's function implemented again from synthesis, with less power and area in the clock tree's leaves and in the hold repair. The RTL, ports, registers, behaviour and constraints are release 1.1's. For the chip it changes this:

- Power is 82.92 mW against 87.32 mW (typical corner, the workload's activity), of which the clock network takes 10.70 mW against 14.41 mW and the hold cells 0.37 mW against 1.07 mW. The cell area is 1,081,776 um2 against 1,138,875 um2.
- No pin moved. The LEF view's pins, with their order, layers and shapes, are release 1.1's (``make check-pins``), and the outline, the SRAMs' places and the power grid are unchanged. The antenna figures of the pins follow the new routing.
- The timing views changed on the ports' paths, because release 1.1 had padded them with hold cells. At the slow corner the register interface's clock-to-output fell by up to 2.83 ns (reg_rdata[10], 5.96 to 3.14 ns) and its inputs' hold requirement rose by up to 1.62 ns, and the pixel and scan inputs' setup and hold moved by up to 1.63 ns either way; the result outputs moved by at most 0.47 ns. At fast the changes are about 40% of these. Every port path still meets the constraints of doc/interface.rst at every corner (sign-off slack check, run 18), so a chip that met release 1.1's constraints meets release 1.2's, but a chip timed against release 1.1's Liberty views must read the new ones.
- The scan chains were stitched anew after the first placement of the folded RTL (Test). A pattern set of release 1.1 must be regenerated.
- The netlists hold ECO 1's four flag registers under the same names; every other instance name of the clock tree and the repairs is new.

Release 1.1 (commit e2e5aa8) is release 1.0's routed block with ECO 1 (every shadowed pixel flagged): res_shadow is 1 for every result pixel that is not dark and has at least one low channel, at any x. Its LEF and SDC views were release 1.0's byte for byte, and its timing views within 9.0 ps of them.

The figures in the sections below are release 1.0's unless a table names a later release. They hold for release 1.1 within the differences above, and for releases 1.2 to 1.4 apart from their port timing, power and scan chains.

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
   * - pse_top_func.sdc, pse_top_func_140.sdc, pse_top_shift.sdc
     - constraints of functional use at 117.5 MHz (8.51 ns) and at 140 MHz (7.14 ns), and of scan shift, resolved against this layout
   * - pse_top_slow.lib, pse_top_typ.lib, pse_top_fast.lib
     - timing models in functional use at slow_1p08V_125C, typ_1p20V_25C and fast_1p32V_m40C
   * - pse_top_slow.spef, pse_top_typ.spef, pse_top_fast.spef
     - extracted wires of the routed block at each corner
   * - pse_top_spares.tsv
     - the spare cells, one a row, for functional ECOs (see Spare cells below)

The two SDC files are written from the routed database with the three corners and their parasitics loaded, and their clocks are propagated. Port delays count from the mean clock arrival at the registers (see Clocks and resets). In the views each port delay counts from the clock pin of one register (``-reference_pin``), the one whose clock arrives nearest the mean at all three corners together. The sign-off command picks that register at each corner alone, so its port budgets can differ from the views' by the gap between the two registers' clock arrivals. On the routed block of run 8, timed in OpenROAD at the slow corner with the views' SPEF, the worst slack of each kind of port path differs by up to 11.9 ps between the functional view and the project's constraints read for that corner alone (input hold 18.3 ps against 6.4 ps). Input drivers (sg13g2_buf_8 on the clocks, sg13g2_buf_2 on the other inputs) and output loads of 20 fF stand in for the chip.

Each timing model is written in a session that loads only its own corner, so the fast model carries the fast clock-to-output delays. It is made from the functional SDC without its driving cells, which would otherwise be counted into every arc. The setup and hold values of the inputs include the 5% derates of the constraints. The clock-to-output tables do not, so the timer that reads the model applies its own cell derate to them. The models leave out path exceptions given with ``-to`` or ``-through``, which in these constraints bound the clock crossings inside the block. Timing figures that rest on the SRAMs' Liberty views are estimates, because those views come from the kit's memory compiler and were not characterized here.

``make check-views`` checks the views as they stand and builds none. It prints one line for each item and ends on the line ``views check: N passed, M failed``. It passes only with exit code 0 and no failed item, and a view that it cannot read, or a session that stops early, fails it. The items are:

- the folder holds the fourteen views above and nothing else, and no view names /opt or constraints/ or sources a file
- the spare list has its header and a row for every spare cell of the netlist, each once and nothing else, with the netlist's master, the group of its name, the place and orientation of the routed DEF, a clock port (core_clk or reg_clk) for a cell with a clock pin and ``-`` for any other. An empty list passes only where the netlist holds no spare cell, and the line gives both counts.
- the LEF's size equals the die of the routed DEF, its signal pins are the netlist's ports with their directions, and each pin lies on the edge and layer that the floorplan gives its port (see Placement and power)
- the supply netlist has the netlist's ports with VDD and VSS, and every instance is joined to both
- at each corner, the Liberty has every port with its direction and is timed in OpenROAD as the one instance of a wrapper, and the SPEF annotates every net that has a load
- at each corner, the Liberty's setup and hold on the pixel, res_ready and register inputs, and its late and early clock-to-output on the pix_ready, result and register outputs, agree with the routed block timed flat in OpenROAD with the same SPEF and the functional SDC

For the last item each session gives every checked port a delay of 0 from its clock's edge at the clock pin and takes the worst path of each port and transition. The block's setup and hold are taken as the data delay against the clock latency and library check at the capturing register, as the Liberty gives them, and its clock-to-output as the arrival at the port. The model and the flat block are timed in separate sessions, each with one corner loaded.

The Liberty must agree with the flat timing within 3 ps on setup and hold and within 10 ps on clock-to-output. The input arcs are read at the zero slew that the check applies, so they differ mainly by the delay calculation of the router, which wrote them, against that of OpenROAD. The output arcs are interpolated in a table over the load, with the port's wire lumped into it, and differ more. Each limit is two to three times the worst difference measured on run 8's layout. In the Liberty figures of that run, all but one of the 592 checked arcs differ by more than 10 ps between any two corners, so a model of the wrong corner fails. ``make check-views-selftest`` runs the check on a copy of the views in which pix_r[0] is moved to Metal4 in the LEF and its setup and hold are swapped in the slow Liberty, whose 140 MHz view gives scan_in[3] the 117.5 MHz budget and cuts pix_valid's, and whose spare list has a row for spare_west_99_inv_0, which no netlist holds, and expects every fault.

One Liberty set serves both grades. It is made from the 117.5 MHz view, and the 140 MHz view gives the same arcs to 0.01 ps. The views check also holds each grade's functional view to its period: core_clk at 8.51 or 7.14 ns, core_rst_n, scan_en, test_mode, scan_in[6:0] and scan_out[6:0] at a quarter of it, the release of core_rst_n bounded by one period, and every other port budget the same in ns in both.

The limits were set from run 8's layout, where the worst differences were +1.12 ps (setup), -1.06 ps (hold), +4.40 ps and -3.28 ps (clock-to-output late and early), all at slow. On the signed-off layout they are these:

.. list-table:: Worst difference of Liberty and flat timing, ps (make check-views in run 11, on the layout of run 10)
   :header-rows: 1

   * - Corner
     - setup
     - hold
     - clock-to-output, late
     - clock-to-output, early
   * - slow
     - -1.06 (reg_wdata[25])
     - +0.98 (reg_wdata[25])
     - +6.66 (reg_rdata[10])
     - -4.51 (reg_rdata[10])
   * - typical
     - +1.11 (reg_wdata[14])
     - +0.81 (reg_addr[3])
     - +2.84 (reg_rdata[27])
     - -3.32 (reg_rdata[10])
   * - fast
     - -0.88 (reg_wdata[27])
     - -0.87 (reg_wdata[29])
     - +2.17 (reg_rdata[27])
     - -2.57 (reg_rdata[10])

Spare cells
~~~~~~~~~~~

The spare cells lie in groups that the floorplan places over every area of rows, for functional ECOs on the routed block. Each group holds the same mix of cells, named spare_AREA_NN_KIND_I with NN counted from 00 within the area, and its gates have their inputs on the group's own tie cells and their outputs open. The spare flops are in the scan chains and on the ungated clock tree. pse_top_spares.tsv lists every spare cell with the columns below, in order of name. Release 1.5's layout has no spare cells, so its list holds the header alone.

.. list-table::
   :header-rows: 1

   * - Column
     - Content
   * - instance
     - instance name, such as spare_west_00_nand2_0
   * - master
     - cell of the kit
   * - group
     - area and number of its group, such as west_00
   * - area_um2
     - area of the cell
   * - x_um, y_um
     - origin of the cell as the routed DEF places it
   * - orientation
     - DEF orientation (N, S, FN, FS and so on)
   * - clock
     - for a flop, the clock port that its clock pin reaches through the tree, core_clk or reg_clk, and ``-`` for every other cell
   * - use
     - from release 1.7, the function that a cell used by an ECO now serves, and ``free`` for every other cell; the column stands only in a list of a layout with an ECO

Outline and pins
----------------

The outline is fixed at RTL freeze (see Floorplan in the specification), with its origin at the south-west corner. Signals route on Metal2 to Metal5 and the power grid uses Metal1, Metal5 and TopMetal1, so the chip routes nothing across the block below TopMetal2.

Each port's edge and layer are set by the block's flow set-up and checked on every placement by the placement targets check. The positions below are pin centres in the routed DEF of runs 8 and 10, which are equal. The order within an edge is the pin placer's and can change from run to run, so the abstract view is the reference for positions.

.. list-table:: Signal pins, runs 8 and 10
   :header-rows: 1

   * - Edge
     - Layer
     - Ports, in order along the edge
     - Centres, um
   * - west
     - Metal3
     - pix_b, pix_g, pix_r, pix_eol, pix_sof, pix_valid, pix_ready
     - y 396.48 to 472.08
   * - west
     - Metal3
     - core_rst_n, core_clk
     - y 753.48 and 802.20
   * - east
     - Metal3
     - res_sof, res_height, res_shadow, res_eol, res_ready, res_albedo, res_valid
     - y 664.44 to 696.36
   * - north
     - Metal4
     - reg_ack, reg_req, reg_clk, reg_wdata, reg_addr, reg_rdata, reg_write, reg_rst_n
     - x 776.64 to 849.60
   * - south
     - Metal4
     - scan_in
     - x 30.72 to 37.44
   * - south
     - Metal4
     - scan_out
     - x 579.84 to 586.56
   * - south
     - Metal4
     - test_mode, scan_en
     - x 848.64 and 849.60

Every pin is 0.20 um wide and reaches 0.72 um into the block. Pins are at least two tracks apart (0.84 um on the west and east edges, 0.96 um on the north and south edges), and the bits of a bus run in index order with bit 0 at the lowest coordinate.

Power
-----

The block has one supply, VDD and VSS. Inside it the SRAMs' VDD! and VDDARRAY! pins are joined to VDD and their VSS! pins to VSS. Metal1 rails feed the cells, Metal5 straps run east to west, and TopMetal1 stripes run north to south over the whole core. The TopMetal1 stripes are the supply pins.

.. list-table:: Supply pins, runs 8 and 10, routed DEF
   :header-rows: 1

   * - Net
     - Layer
     - Stripes
     - Width
     - Centres
     - Extent
   * - VDD
     - TopMetal1
     - 32
     - 2.2 um
     - x 68.48 to 2,449.28 um, every 76.8 um
     - y 11.12 to 1,557.99 um
   * - VSS
     - TopMetal1
     - 33, and four short pieces in the column channel at x 1,671.16 um
     - 2.2 um
     - x 30.08 to 2,487.68 um, every 76.8 um
     - y 10.71 to 1,557.58 um

The chip's grid joins the stripes from TopMetal2 through TopVia2. A stripe of 2.2 um holds one TopVia2 across, since the cut is 0.90 um and TopMetal1 must enclose it by 0.50 um (rules TV2.a and TV2.c, SG13G2 Layout Rules, Rev. 0.4, section 5.24, TopVia2).

TopMetal2 is free over the whole block. The chip's straps there must keep rule TM2.bR of the SG13G2 Layout Rules (Rev. 0.4, section 5.25, TopMetal2): two TopMetal2 lines must be at least 5.00 um apart if at least one of them is wider than 5.0 um and they run side by side for more than 50.0 um. The rule is not checked inside inductor (IND) regions. No net of the block reaches above TopMetal1 (sign-off routing check, run 10). Because the block draws no TopMetal2, the chip's straps and fill alone make up the TopMetal2 density over it, which must lie between 25% and 70% over the chip (TM2.c and TM2.d).

The requirements allow a static IR drop of 2.5% on each rail, 30 mV at the typical supply of 1.20 V. The drops of the block and of the chip's grid add, so the chip's grid must keep its own drop, from the supply to the block's pins, within what the block leaves.

.. list-table:: Static IR drop, run 10 (commit 9d584dc), sign-off ir check
   :header-rows: 1

   * - Rail
     - Limit
     - Drop in the block
     - Share of the limit used by the block
     - Left to the chip
   * - VDD
     - 2.5% (30 mV)
     - 0.100% (1.20 mV)
     - 4.0%
     - 2.40% (28.80 mV)
   * - VSS
     - 2.5% (30 mV)
     - 0.119% (1.43 mV)
     - 4.8%
     - 2.38% (28.57 mV)

The check solves the grid at the typical corner with the activity of the testbench's workload run (87.31 mW, of which 37.01 mW in the SRAMs) and with ideal supplies on every TopMetal1 pin shape. Both figures rest on the SRAMs' Liberty views in part and are estimates (see SRAMs).

Clocks
------

core_clk (8.51 ns at 117.5 MHz, 7.14 ns at 140 MHz) and reg_clk (20 ns) are asynchronous to each other. In scan shift both run at 40 ns. core_clk enters on the west edge and drives a scripted trunk with a tree below each tap, and reg_clk enters on the north edge and has its own small tree (see Clocking in the specification). The core_clk insertion stays within 2.7 ns at every corner, to match the trees of the front end and of the frame-buffer writer, and the skew within 0.6 ns.

.. list-table:: Insertion delay after routing, run 10 (commit 9d584dc)
   :header-rows: 1

   * - Clock
     - Corner
     - Mean at the registers, ns
     - Earliest pin, ns
     - Latest pin, ns
   * - core_clk
     - slow
     - 2.046
     - 1.859
     - 2.219
   * - core_clk
     - typ
     - 1.312
     - 1.202
     - 1.489
   * - core_clk
     - fast
     - 0.898
     - 0.844
     - 1.075
   * - reg_clk
     - slow
     - 1.333
     - 1.103
     - 1.433
   * - reg_clk
     - typ
     - 0.865
     - 0.731
     - 0.964
   * - reg_clk
     - fast
     - 0.599
     - 0.518
     - 0.699

The mean is the sign-off clocks check's mean arrival of the rising edge at the registers, with the SRAMs and clock gates left out, on the sign-off extraction of each corner. It is the figure to balance the chip's tree against. The earliest and latest pins are from the clock-tree check (``make check-clock``) on the routed layout and the flow's own extraction. They cover every register and the nine SRAM clock pins, which are clocked ahead of the registers on purpose. The timing views carry the block's earliest and latest clock paths on core_clk and reg_clk as well (min_clock_tree_path and max_clock_tree_path).

Port budgets count from the mean clock arrival at the registers, not from the clock pins. The constraints set every port delay against the register clock pin nearest that mean at every corner, so a chip register whose clock arrives at the same time as the block's mean has exactly the budget below. The minimum delay is 0 ns on every port, so an input must not change before that time. The ports' hold is repaired with a guard band (see Timing budgets in the specification). In run 10 the pixel inputs keep +0.294 ns of hold at the fast corner, and the block's worst hold at fast, +0.073 ns, is inside the register port logic (sign-off slack check).

.. list-table:: Time outside the block, ns, from the constraints
   :header-rows: 1

   * - Ports
     - Direction
     - Clock
     - Functional, 117.5 MHz
     - Functional, 140 MHz
     - Shift
   * - pix_valid, pix_sof, pix_eol, pix_r, pix_g, pix_b
     - in
     - core_clk
     - 3.4
     - 3.4
     - 10.0
   * - pix_ready
     - out
     - core_clk
     - 3.4
     - 3.4
     - 10.0
   * - res_ready
     - in
     - core_clk
     - 3.8
     - 3.8
     - 10.0
   * - res_valid, res_sof, res_eol, res_shadow, res_height, res_albedo
     - out
     - core_clk
     - 3.8
     - 3.8
     - 10.0
   * - reg_req, reg_write, reg_addr, reg_wdata
     - in
     - reg_clk
     - 10.0
     - 10.0
     - 10.0
   * - reg_ack, reg_rdata
     - out
     - reg_clk
     - 10.0
     - 10.0
     - 10.0
   * - core_rst_n, scan_en, test_mode, scan_in[6:0]
     - in
     - core_clk
     - 2.1275
     - 1.785
     - 10.0
   * - scan_out[6:0]
     - out
     - core_clk
     - 2.1275
     - 1.785
     - 10.0
   * - reg_rst_n, scan_in[7]
     - in
     - reg_clk
     - 5.0
     - 5.0
     - 10.0
   * - scan_out[7]
     - out
     - reg_clk
     - 5.0
     - 5.0
     - 10.0

The ports of the last four rows have a quarter of their clock's period outside the block, so core_rst_n, scan_en, test_mode and the core clock's scan ports have 2.1275 ns at 117.5 MHz and 1.785 ns at 140 MHz, and every port has a quarter of the 40 ns period in shift. One core period, 8.51 or 7.14 ns, bounds the release of core_rst_n. The constraints take sg13g2_buf_2 as the driver of every input (sg13g2_buf_8 for the clocks) and 20 fF on every output, with 5% derates and the uncertainties of the specification's Clocks and resets section.

Resets
------

core_rst_n and reg_rst_n are asynchronous and active low. Each must be held low for at least 80 ns (four reg_clk periods), and they may be asserted at any time and in any order, alone or together. Each is released inside the block through a two-stage synchronizer on its own clock, except in test mode, where the pins drive the registers directly. The interface specification (Resets, and Where requests meet) gives the behaviour of both sides in full.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clock
     - Asserted alone
   * - core_rst_n
     - core_clk
     - Every core register is reset at once. Pixels and results in flight and the open frame are lost, and pix_ready and res_valid stay 0 until the core leaves reset on the second core_clk edge after the release. pix_ready rises on the third. The register side keeps working. It sees the fall through two reg_clk synchronizer stages, so CORE_IN_RESET is set on the second reg_clk edge after core_rst_n falls and CORE_RESET on the third, where RUN is cleared, and a write acting on the first two edges is decided as if the core were running. It sends the whole register file again after the release.
   * - reg_rst_n
     - reg_clk
     - The register file is reset at once and leaves reset on the second reg_clk edge after the release, and a request raised before then is acknowledged on the fifth. The core finishes an open frame with its old settings and loads the reset values once it has stopped.

Test
----

.. list-table::
   :header-rows: 1

   * - Port
     - Functional
     - Scan shift
   * - scan_en
     - 0
     - 1
   * - test_mode
     - 0
     - 1
   * - core_clk, reg_clk
     - 117.5 MHz, 50 MHz
     - 25 MHz each
   * - core_rst_n, reg_rst_n
     - as needed
     - held at 1

scan_en selects the scan input of every flop, opens all 89 clock gates through their test enables (runs 8 and 10), and deselects every SRAM (A_MEN low), so shifting writes no memory. test_mode does one thing: it takes the reset synchronizers out of the path, so that core_rst_n and reg_rst_n drive the register resets directly. The reset pins must therefore stay high while the chains shift, or they clear every register that has a reset.

.. list-table:: Scan chains: release 1.0 from runs 8 and 10 (placement log and placement targets check), release 1.1 from run 14 (ECO stage log and placement targets check), release 1.2 from run 18 (placement log and placement targets check), release 1.6 from run 34 (placement targets check on the final database), spare flops included
   :header-rows: 1

   * - Chain
     - Input
     - Output
     - Clock
     - Flops, release 1.0
     - Flops, release 1.1
     - Flops, release 1.2
     - Flops, release 1.6
   * - 0
     - scan_in[0]
     - scan_out[0]
     - core_clk
     - 1,102
     - 1,103
     - 1,102
     - 1,114
   * - 1
     - scan_in[1]
     - scan_out[1]
     - core_clk
     - 1,102
     - 1,103
     - 1,103
     - 1,114
   * - 2
     - scan_in[2]
     - scan_out[2]
     - core_clk
     - 1,102
     - 1,103
     - 1,103
     - 1,114
   * - 3
     - scan_in[3]
     - scan_out[3]
     - core_clk
     - 1,102
     - 1,102
     - 1,102
     - 1,115
   * - 4
     - scan_in[4]
     - scan_out[4]
     - core_clk
     - 1,102
     - 1,103
     - 1,103
     - 1,114
   * - 5
     - scan_in[5]
     - scan_out[5]
     - core_clk
     - 1,102
     - 1,102
     - 1,103
     - 1,114
   * - 6
     - scan_in[6]
     - scan_out[6]
     - core_clk
     - 1,103
     - 1,103
     - 1,103
     - 1,115
   * - 7
     - scan_in[7]
     - scan_out[7]
     - reg_clk
     - 946
     - 946
     - 946
     - 963

The chains hold all 8,661 flops of release 1.0 and all 8,665 of releases 1.1 and 1.2, and release 1.6's chains hold its 8,665 flops and 98 spare flops, 81 on core_clk and 17 on reg_clk. Release 1.1's ECO put one flag flop into each of chains 0, 1, 2 and 4. The chains are stitched by location after the first placement, so their lengths and order belong to each run: release 1.2, placed anew from the folded RTL, has one flop fewer in chain 0 and one more in chain 5 than release 1.1, and every chain's order is new. No chain mixes clocks or inverts, and none ends on a synchronizer's first stage or on a flop that drives a port. In run 8 the scan-shift check shifted random bits, ones and zeros through all eight chains of the routed layout at 25 MHz in simulation.

SRAMs
-----

The nine SRAMs are the kit's RM_IHPSG13_1P_64x64_c2_bm_bist (two) and RM_IHPSG13_1P_512x64_c2_bm_bist (seven), behind the wrappers pse_sram_64x64 and pse_sram_512x64. The wrappers tie the pins below, so the block gives the chip no access to the memories' BIST. The select A_MEN comes from a register in the wrapper and is held low while scan_en is 1.

.. list-table::
   :header-rows: 1

   * - Pin
     - Tied to
     - Effect
   * - A_BIST_EN
     - 0
     - the functional port is always selected
   * - A_BIST_CLK, A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR, A_BIST_DIN, A_BIST_BM
     - 0
     - unused
   * - A_DLY
     - 1
     - internal timing at the setting that the kit's datasheet of each macro recommends (Macro Interface Signal List)
   * - A_BM
     - all ones
     - every write is a whole word

The SRAMs' Liberty views are the kit's own and were not characterized for this block, and the kit's fast view is at -55 C, which stands in for -40 C. The figures below rest on them in part and are estimates.

.. list-table:: Figures that rest on the SRAMs' Liberty views, run 10 (commit 9d584dc)
   :header-rows: 1

   * - Figure
     - Value
     - Part taken from the SRAM views
   * - setup slack at slow (sign-off slack check)
     - +1.079 ns
     - the worst path starts at u_integrate.u_grad_line A_DOUT[55], so it carries the SRAM's clock-to-output delay
   * - pulse width at slow (sign-off slack check)
     - +3.895 ns
     - the SRAM's minimum clock pulse width (u_loop.u_solve.u_coef_hi A_CLK)
   * - power at typical on the workload (sign-off power check)
     - 87.31 mW
     - 37.01 mW of SRAM power
   * - static IR drop (sign-off ir check)
     - 0.100% (VDD), 0.119% (VSS)
     - the SRAMs' share of the currents
