Layout flow
===========

The layout flow takes a synthesized netlist through floorplan, placement, clock tree, global and detailed routing and one ECO round to GDS and the hand-off views, in IHP SG13G2. It is a library of stage scripts made of OpenROAD commands (flow/lib), a kit set-up (flow/kit) and the make rules that run them (flow/flow.mk). A block adds its own set-up, floorplan, clock and ECO scripts in flow/BLOCK, its constraints, its design description and its sign-off configuration. ``pse_top`` (block ``pse``) is the first block built with it. Synthesis, the router, the simulator and the equivalence checker are the team's tools, and tools/README.rst lists which tool runs each step.

.. list-table::
   :header-rows: 1

   * - Folder
     - Contents
   * - flow/kit
     - the kit set-up, which reads the installed PDK and writes the cell lists, tracks and wire values that every session uses
   * - flow/lib
     - the stage scripts, common procedures, scan swap and stitching, power grid, GDS merge, pictures and views
   * - flow/BLOCK
     - the block's set-up, floorplan, clock network and ECO
   * - flow/flow.mk
     - the stages, the hand-off views and the flow's own checks as make rules, included by the root Makefile
   * - checks
     - the project's checks of the layout, with checks/checks.mk and the profiles of ``make ci`` and ``make signoff``
   * - constraints
     - the block's constraints, one file for each mode
   * - tools
     - everything that names the team's tools: the router's command line, the synthesis script and its make rules, the simulation rules

What a block provides
---------------------

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - flow/BLOCK/setup.tcl
     - the settings that every stage and check reads (below)
   * - flow/BLOCK/floorplan.tcl
     - outline, macro placement, halos, rows, blockages, placement regions, pin placement and the power-grid sizes, sourced by the floorplan stage once the netlist is linked
   * - flow/BLOCK/clock.tcl
     - the clock network, sourced by the clock-tree stage on the placed block before any repair
   * - flow/BLOCK/eco.tcl
     - the ECO stage, a stage script of its own
   * - constraints/BLOCK_func.sdc, constraints/BLOCK_shift.sdc
     - the functional constraints, which every stage reads, and the shift constraints, which only sign-off reads
   * - design.json
     - the design's description for the sign-off command: top, sources, clocks, resets, testbench, macros, platform, the flow's set-up and constraints, goal
   * - signoff/BLOCK.toml, signoff/BLOCK.limits.toml
     - the sign-off configuration (files, kit LEF, macros, modes and their constraints, ports inserted by the layout, power workload, crossings, decks) and the locked limits from the requirements
   * - design_140.json, signoff/pse_140.toml, signoff/pse_block.toml
     - pse's second speed grade: its design description with core_clk at 7.14 ns, so that every testbench, gate simulation and power run of the grade applies that period, and its configuration, whose functional mode sets core_clk_period_ns to 7.14 ns; both grades include pse_block.toml, which holds what they share

The block's setup.tcl is sourced by flow/lib/common.tcl at the start of every stage, so it holds plain settings only. common.tcl sets the constraints' core period, core_clk_period_ns, to the setup's ``flow_core_period`` (7.14 ns for pse), and synthesis takes the same period. The views step sets each grade's period itself. Its paths can be overridden from the environment (BUILD_DIR, KIT_TCL, NETLIST, SDC_FUNC, SDC_SHIFT), which flow.mk does for every stage.

.. list-table:: Settings of setup.tcl
   :header-rows: 1

   * - Setting
     - pse
     - Read by
   * - design, top
     - pse, pse_top
     - every stage
   * - build_dir, kit_tcl, netlist, sdc_func, sdc_shift
     - build/pse, build/kit/kit.tcl, build/pse/1_synth.v, the two constraint files
     - every stage
   * - core_utilization, aspect_ratio
     - 0.53, 1.6
     - block floorplan, placement targets check
   * - core_rows, core_sites
     - 409, 5,187: the outline fixed at RTL freeze, which the floorplan takes in place of the one that core_utilization gives
     - block floorplan
   * - flow_core_period
     - 7.14 ns
     - synthesis, every stage (through core_clk_period_ns)
   * - planned_macro, planned_latency
     - RM_IHPSG13_1P_512x64_c2_bm_bist, -0.30 ns on its clock pins and +0.15 ns on its capture registers
     - the capture-register search, for the planned latencies of placement and its stage records, the capture gates of the clock stage and the scan stitching
   * - min_signal_layer, max_signal_layer
     - Metal2, Metal5
     - every stage after the floorplan, placement targets check
   * - horizontal_pin_layer, vertical_pin_layer
     - Metal3, Metal4
     - block floorplan, placement targets check
   * - port_edges
     - edge of each port pattern
     - placement targets check
   * - asynchronous_ports, port_clocks
     - the resets, and the clock of each port pattern
     - scan stitching
   * - scan_enable_port, scan_in_port, scan_out_port
     - scan_en, scan_in, scan_out
     - scan swap and stitching
   * - scan_chain_clocks
     - seven chains on core_clk, one on reg_clk
     - scan stitching, placement targets check
   * - inverter_cell
     - sg13g2_inv_1
     - scan swap, for flops that drove Q_N
   * - place_density, tie_separation
     - 0.62, 2
     - placement, floorplan
   * - threads, router_threads
     - 4, 8
     - every session, detailed routing
   * - min_trunk_layer
     - Metal4
     - lowest layer of the clock nets from the clock tree on
   * - setup_margin, hold_uncertainty, hold_bands
     - 0.05 ns, core_clk 0.05 and reg_clk 0.6 ns, see Guard bands
     - repair (see Guard bands)
   * - guard_bands, place_setup_margin, cts_setup_margin
     - see Guard bands
     - stage record and repair targets

The block's floorplan.tcl must initialize the floorplan on the kit's site, source the kit's tracks, fix every macro, place the pins and set the power-grid sizes that flow/lib/power_grid.tcl reads (grid_rail_width, grid_top_width, grid_top_pitch, grid_top_offset, grid_metal5_width, grid_metal5_pitch, grid_metal5_offset, grid_macro_width, grid_macro_pitch, grid_macro_offset). The block's clock.tcl must leave the clock network complete, since the stage only repairs after it. pse's marks the finished network dont_touch, so that the repairs leave it alone. Its eco.tcl opens 5_route, writes 5_eco and records the stage ``eco``.

Every stage from the clock tree on reads the functional constraints with ``::clock_tree_built`` set, and the constraints must then set propagated clocks. The port delays count from the mean clock arrival at the registers through ``at_mean_arrival`` from the sign-off command's SDC procedures (/opt/signoff/sdc.tcl), which give a reference pin once the tree exists. That file is an input of the placement and clock-tree stamps.

Kit set-up
----------

``make kit`` runs flow/kit/make_kit.tcl in tclsh on the kit under PDK_ROOT and the platform's whole-net wire values under FLOW_HOME. It reruns only when the sums of its inputs change and writes build/kit.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
   * - kit.tcl
     - the ``::kit_*`` variables that every session sources: LEF files, Liberty files by corner, macros, corner names, RC files, cell lists, chosen cells, site, GDS files and tracks
   * - cells.txt
     - the cell lists and chosen cells, printed by ``make kit``
   * - tracks.tcl
     - one ``make_tracks`` for each routing layer
   * - rc.tcl
     - layer, via and whole-net wire values of every corner, each applied to the session's corner of that role or kit name; it stops with an error where the session defines none
   * - rc_CORNER.tcl
     - the values of one corner without ``-corner``, for sessions with a single corner (synthesis, the RC check)
   * - make_kit.log, inputs.md5
     - the log and the sums of the inputs

.. list-table:: Corners
   :header-rows: 1

   * - Role
     - Kit corner
     - Wires
     - Note
   * - slow
     - slow_1p08V_125C
     - max rules
     - setup, and hold with fast
   * - typ
     - typ_1p20V_25C
     - nominal rules
     - power, IR drop and clock slew at sign-off
   * - fast
     - fast_1p32V_m40C
     - min rules
     - the SRAMs' fast Liberty is at -55 C and stands in for -40 C

The lists are built from the slow Liberty file, the cell LEF and the kit's synthesis and layout exclude lists. The counts are those of the kit set-up of run 8.

.. list-table:: Cell lists
   :header-rows: 1

   * - List
     - Holds
     - Why
   * - dont use (15)
     - cells marked dont_use in the kit's Liberty or named in its exclude lists, cells without a LEF view or missing at a corner, and the delay cells
     - synthesis and repair must not pick cells that the kit bars or that cannot be placed or timed at every corner. The clock gate sg13g2_slgcp_1 is among them, so only the RTL places gates.
   * - clock cells (8)
     - buffers and inverters of drive strength 2 to 16 that are not barred, delay cells excepted
     - the only cells of the clock networks, the clock gates apart. The clock script's trunk, spurs, taps and balance chains and the tree builder take them from this list, no script adds to it, and the clock-tree check fails on any other cell in a network.
   * - hold cells (3)
     - buffers whose footprint names a delay cell
     - they are slow by design, so they are barred and released only while hold is repaired
   * - fill cells (4)
     - filler cells that are not decaps
     - filler placement before detailed routing and after the ECO
   * - scan cells (5)
     - cells with a test cell group
     - synthesis bars them, so the netlist holds plain flops and the layout swaps in the scan flop after the floorplan

.. list-table:: Chosen cells
   :header-rows: 1

   * - Variable
     - Cell (run 8)
     - Rule and use
   * - kit_scan_flop
     - sg13g2_sdfrbpq_1
     - the smallest usable scan flop with a clear and one output. Every flop becomes this cell.
   * - kit_plain_flop
     - sg13g2_dfrbpq_1
     - the scan flop's twin without SCD and SCE. No script reads it as the flow stands.
   * - kit_clock_gate
     - sg13g2_slgcp_1
     - the smallest positive-edge integrated clock gate with one test pin. The clock script and synthesis find the gates by this name.
   * - kit_tie_hi, kit_tie_lo
     - sg13g2_tiehi (L_HI), sg13g2_tielo (L_LO)
     - tie cells of synthesis, and the tie of RESET_B on flops that have no reset
   * - kit_antenna_cell
     - sg13g2_antennanp (A)
     - the diode of antenna repair
   * - kit_site
     - CoreSite
     - rows of the floorplan

Tracks follow the kit's track file, except where it is finer than the layer's own LEF pitch in the preferred direction. In run 8's kit this gave TopMetal1 its LEF pitch of 3.28 um in x, where the track file has 2.28 um.

Wire values
~~~~~~~~~~~

The layer values are derived from the kit's OpenRCX rules, the rules that the detailed route, the ECO and sign-off extract with, so that estimated and extracted timing agree.

* Resistance is that of the narrowest wire in the nominal rules, the same at every corner, as sign-off extracts it.
* Capacitance is that of a minimum-width wire at its routing pitch in the nominal rules. Each side counts a neighbour on the next track with a chance of a quarter (``neighbour_share``), on the track after with a quarter of the rest, and so on. Metal2 takes a chance of 0.16 (``layer_neighbour_share``). A signal wire on Metal2 to Metal5 runs under the next layer up for half its length (``cover_share``). Metal4 is taken at its minimum pitch, because the router packs it there rather than on its tracks.
* The slow and fast values scale the nominal capacitance layer by layer by the ratio of the max and min rules to the nominal ones. A max ratio below 1 stops the set-up.
* A via takes the larger of its LEF resistance and the kit set-up's value.
* The whole-net values (``set_wire_rc``) are the platform's fitted values, scaled by the mean ratio of the signal layers.

Both shares were set on the routed pse_top with the RC correlation check (``make check-rc``), which compares the flow's values with OpenRCX on a routed layout. It allows 10% on the capacitance of each layer and 5% on the data arrival of the 200 worst paths. In run 8 the flow read 1.069, 1.048, 1.064 and 1.031 times OpenRCX on Metal2 to Metal5, and no path was 5% apart. Later layouts read Metal2 between 1.006 and 1.202 times OpenRCX with the quarter share, because the long Metal2 nets of one layout number only 20 to 30. Over the 1,231 nets of 30 um and more with 80% of their length on Metal2, in layout D of run 42, the flow read 1.123 times OpenRCX, and 0.986, 1.057 and 1.018 on Metal3 to Metal5, so Metal2 alone takes the share of 0.16 that brings its value 11% down. A new block should run the check on its first routed layout, with ``RC_MIN_LENGTH`` lowered to see a layer's bias over more nets than the limit judges.

Stages
------

Each stage opens the database of the stage before it, loads the corners it names, and saves its own database and DEF in build/BLOCK. The stages run in the router through ``PNR_RUN``, which tools/tools.mk sets. The checks and pictures run in OpenROAD, and the GDS merge in KLayout. A stage's stamp (STAGE.md5) holds the sums of its inputs, so a stage reruns when an input's content changes and not on file dates.

.. list-table::
   :header-rows: 1

   * - Stage
     - Target
     - Script
     - Corners
     - Saves
   * - synthesis
     - synth
     - tools/
     - slow
     - 1_synth.v
   * - floorplan
     - floorplan
     - flow/lib/floorplan.tcl, block floorplan.tcl
     - slow
     - 2_floorplan.odb, .def
   * - placement
     - place
     - flow/lib/place.tcl
     - slow, fast
     - 3_place.odb, .def, reports/3_place.log, 3_place.png
   * - stage record
     - stages
     - flow/lib/record.tcl
     - slow, fast
     - the synthesis and placement rows of reports/stages.csv
   * - clock tree
     - cts
     - flow/lib/cts.tcl, block clock.tcl
     - slow, fast
     - 4_cts.odb, .def, 4_cts_slow.spef and 4_cts_fast.spef (global-route estimates)
   * - global route
     - route
     - flow/lib/route.tcl (ROUTE_STEP=global)
     - slow, fast
     - 5_1_grt.odb, .def, 5_1_grt.guide
   * - detailed route
     - route
     - flow/lib/route.tcl (ROUTE_STEP=detailed)
     - slow, fast
     - 5_route.odb, .def, 5_route.spef
   * - hold recovery
     - recover
     - flow/lib/recover.tcl
     - slow, fast
     - 5_recover.odb, .def, .guide, 5_recover.spef, reports/hold_cells_removed.txt
   * - ECO
     - eco
     - block eco.tcl
     - slow, fast
     - 5_eco.odb, .def, 5_eco_before.spef, 5_eco.spef
   * - final
     - final
     - flow/lib/finish.tcl, flow/lib/gds.py, flow/lib/picture.tcl
     - slow, fast
     - 6_final.odb, .def, .v, .gds, .png
   * - views
     - views
     - flow/lib/views.tcl
     - one at a time
     - views/

Floorplan
   The netlist is linked on the slow corner and the block's floorplan is sourced. Every flop is then replaced by the scan flop under its own name, with RESET_B tied high where the flop had no reset and an inverter where it drove Q_N. Tie fanout is repaired, one tie cell for each load, and the power grid is built and checked: Metal1 rails, Metal5 straps, TopMetal1 stripes as the block's supply pins, and Metal5 straps over each macro's supply pins. The spare groups are then placed FIRM on a grid over each area of rows that the block's floorplan lists (``spare_areas``), the fewest that keep every point of the area within ``spare_reach`` of a group's centre once they are moved clear of the capture bands, and their supply pins are connected. Each group takes the cells of ``spare_layout`` in its rows and the tie connections of ``spare_ties``, and its gates, ties and tie nets are dont_touch (flow/lib/spares.tcl). They come after the grid because the grid's channel repair found no room beside a group in the column channel, and after the tie repair, which would give every spare input a tie cell of its own.

Placement
   The functional constraints are read with the block's planned clock latencies on the clock pins (``planned_latency``: the 512x64 SRAMs and the registers that capture their read data, see Capture registers), as ideal latencies. A first global placement gives the chain order. Each spare group's flop_1 then goes on the register clock where the group's area is in ``spare_register_areas`` or a register of that clock, or an input port that such a register samples through buffers, lies within ``spare_reach`` of the group, because the timing-driven placement moves a register that samples a port to its port. The flops of each clock are ordered along a Hilbert curve over the die and cut into chains of equal length, and a chain's last flop is never a synchronizer's first stage nor a flop that drives a port. The flops behind each capture gate form one block in that order at their members' median position, and a cut that falls inside a block moves the block wholly to the side that moves fewer flops across. The flops' scan enables were joined to scan_en at the swap, and the stitching joins every clock gate's test enable to it too. Each register that drives an SRAM's inputs, directly or through buffers and inverters, and that the first placement put behind that SRAM (on the side away from the region in front of its pins) joins that region's group, unless it drives a second SRAM, since the global route's estimate of a net round or over a macro can be far off the router's. Placement then runs again, timing-driven. That placement can still draw a register beyond reach of every spare flop of its clock, as it drew the register side's copy of the core reset, which core_rst_n resets, halfway from the register file to the pin. Each such register is pulled straight towards the nearest spare flop of its clock until it lies ``pull_margin`` inside ``spare_reach`` (``pull_into_spare_reach``), before anything is legalized. The tie loads are then shared (``share_tie_cells``): the pins of each polarity are taken in Hilbert order over the die, or along the pin edge for each SRAM, and cut into clusters of at most ``tie_fanout`` pins within ``tie_span`` of half perimeter, neighbouring clusters are merged where they still fit, and each cluster gets one tie cell at its centre, in front of the halo for an SRAM. The new tie nets are dont_touch, since design repair otherwise splits every tie net that it finds long. Every switching port gets a buffer of its own, and setup is repaired to ``place_setup_margin`` without pin swaps, because swapped pins on the arithmetic cones kept the equivalence proof of the placed netlist running for over half an hour.

Stage record
   The synthesized netlist is timed with ideal clocks and no wires once its large fanouts are buffered, and the placed block with wires estimated from the placement, both with the planned latencies. They give the first two rows of reports/stages.csv, which the clock tree needs for its setup target.

Clock tree
   The block's clock script builds the network from the kit's clock cells and the RTL's clock gates. It balances the network with chains of the smallest clock buffer, shared by the units that hang on one feeder and planned from the port down on global routes. It then delays each capture gate (the clock gate that drives the capture registers' clock pins), with chain cells of its own, until its registers are the latest sinks within 0.03 ns of their aim, and a gate whose registers are past the aim by more than that first gives its chain cells back, and sets each SRAM branch on the node of its chain, the cells of its own and the buffer size that bring its lead on the latest register nearest 0.550 ns, and at most 0.560 ns, on the estimate that the clock-tree check reads (specification, Clocking). No planned latency is read in this stage. The constraints are read again with propagated clocks, setup is repaired, and the block is placed legally. The block's ``trim_clock``, where it has one, then sets the capture gates and SRAM branches again on the placed repair, and the block is placed legally and saved. Hold is not repaired here, because placement estimates read hold up to 0.5 ns away from sign-off. A global route then writes wire estimates for the clock-tree check, one file for each corner.

Global route
   The route must fit the layers' whole capacity, or the stage stops. The guides for detailed routing come from a second route with capacity held back on Metal2 (65%), Metal3 (50%) and Metal4 to Metal5 (15%). Antenna diodes go in on the global routes, then the block is repaired (design rules, setup to its target, hold), setup is repaired once more on the new routes, and the rows are filled. This is the first hold repair of the flow.

Detailed route
   The router works on the guides with ``router_threads``. Its DRC and antenna counts are logged, and the database is saved before extraction. The extracted timing is recorded.

Hold recovery
   The routed block is timed on its extraction with the ECO's bands, and every hold cell is visited, the one on the path with the most slack first. A cell takes the smallest delay of the ladder that keeps every path through it at its band plus 0.02 ns at slow and fast, or keeps its own cell. A cell never takes a wider master, which would overlap its neighbours, and dont_touch cells such as the spares are left alone. The ladder is the kit's smallest buffer (buf_1) and then its delay cells (dlygate4sd1_1, dlygate4sd2_1 and dlygate4sd3_1), both taken from the kit set-up's lists and library, as the hold repair takes its buffers. A cell that hold repair added is removed where the smallest buffer in its place leaves 2.5 times that buffer's own delay at the fast corner to spare, and at least 0.08 ns (``removal_delay``). The bound covers the slow corner and the slew that the loads see without the cell. One removal missed by 0.14 ns when the spare was a fixed 0.15 ns behind a cell that drove 0.16 pF (run 17), which the load-dependent term now covers, and a floor of 0.15 ns kept 893 buf_1 hold cells of about 0.04 ns on release 1.8's RTL (run 39). A removed cell's arc is timed at zero from then on, so that the cells in series with it see the loss. Delay cells that other repairs made only shrink. The removed cells' loads move onto their input nets by odb, every net at a changed cell loses its wires, and only those nets are routed again, globally on the stage's guides and in detail. The stage writes its own guides for the ECO, lists the removed cells, and records its row, held to the ``recovery`` band. It runs on the setup's thread counts (``threads`` and ``router_threads``) and repeats exactly. The judgement keeps the routed wires of the nets that it changes, so a net that is rerouted shorter after a removal makes its driver faster than judged. In run 19 this left the SRAM input A_DIN[62] of g_relax[2]'s line memory B 0.09 ns short at slow (buf_2 rebuffer9933 fell from 0.524 to 0.224 ns once hold17538 was removed), and the ECO mended it and the other ends below their band with 33 cells.

ECO
   pse's ECO extracts the routed block and counts what is left: setup below 0, hold below its class's ECO band at slow or fast, and slew, capacitance and fanout violations. If anything is left, one round repairs it on the extracted wires, routes the touched nets again globally and in detail, and fills the rows again. The stage is saved, extracted and recorded in every case.

Final
   The database gets its supply connections and is checked for placement and wiring, then the netlist is written without fill cells. The GDS is merged in KLayout from the final DEF with the kit's own layouts in place of the LEF views of cells and SRAMs.

Views
   Each corner's timing view and parasitics are written in a session that loads that corner alone, from constraints without driving cells. The abstract, netlist and constraints are written in a typical session, the functional constraints once for each of pse's grades (pse_top_func.sdc at 8.51 ns and pse_top_func_140.sdc at 7.14 ns), each with the period that the view step sets itself. One Liberty set serves both grades, written from the 117.5 MHz view.

Every timed stage appends its run time to reports/run_times.txt, and ``make stages`` prints it with reports/stages.csv.

Capture registers
~~~~~~~~~~~~~~~~~

The registers that capture the read data of the planned SRAMs are found by one procedure, ``sram_capture_registers master`` in flow/lib/common.tcl, which every stage sources. For each macro of the master it follows every connected output pin through cells with one input and one output (buffers, inverters and delay cells), at most 15 in series, to the D pins of registers. It gives the registers of each macro, and it stops the stage with an error where the read data of a macro reaches no register. The flow calls it with ``planned_macro`` wherever the capture registers are needed, so the planned latencies, the capture gates and the scan stitching see the same registers.

.. list-table::
   :header-rows: 1

   * - Use
     - Procedure
     - Netlist
     - Takes
   * - planned latencies
     - ``model_clock_plan`` through ``planned_clock_pins`` (stage.tcl)
     - the synthesized netlist (stage record), 2_floorplan.odb (placement), 3_place.odb (stage record and placement report)
     - the clock pin of each register
   * - capture gates
     - ``planned_clock_pins``, in the block's clock script
     - 3_place.odb, before the tree is built
     - the clock gate that drives each register's clock pin, which must be the kit's clock gate
   * - scan stitching
     - ``capture_groups`` (scan.tcl)
     - the floorplan's netlist after the first global placement
     - the clock gate above each register, through buffers and inverters, whose flops form one capture group

On pse it finds 430 registers for the seven 512x64 SRAMs behind four capture gates (``clock plan`` and ``scan group`` lines of 3_place.log, ``make place``). The placement targets check and the clock-tree check search for the capture registers on their own, so that a fault in the flow's search cannot pass them.

Guard bands
-----------

Setup
~~~~~

Each stage may lose setup slack at the slow corner against the stage before it up to its guard band. The bands follow from what each stage changes in the timing (Timing budgets in the specification). The stage record writes each stage's slack, loss, band and verdict into reports/stages.csv, and ``make check-stages`` fails on a stage that missed its band or has no row.

.. list-table::
   :header-rows: 1

   * - Stage
     - Band, ns
     - Reason
   * - synthesis
     - 0.0
     - the reference, with ideal clocks and no wires
   * - placement
     - 0.5
     - placed wires and the scan muxes (about 0.18 ns a path) replace the ideal wires
   * - clock tree
     - 0.3
     - propagated clocks replace ideal ones, within half of the skew limit
   * - global route
     - 0.6
     - global routes detour round the macro columns and read about 0.6 ns worse than the placement estimate
   * - detailed route
     - 0.2
     - extraction replaces the global-route estimate
   * - hold recovery
     - 0.1
     - hold cells are only removed or shrunk, which setup can only gain from
   * - ECO
     - 0.1
     - an ECO round only repairs

A stage that repairs setup takes the target ``max(previous - band, reserve)``, where previous is the slack of the stage before it. The reserve is the slack that the later stages on estimated wires may still lose. The flow builds pse at 7.14 ns (``flow_core_period``), and its reserves follow the losses measured in run 22 (specification, Timing budgets). Releases 1.0 to 1.3 were built at 8.51 ns with reserves of 0.9 and 0.6 ns.

.. list-table::
   :header-rows: 1

   * - Stage
     - Repairs setup to
     - Value (pse)
   * - placement
     - ``place_setup_margin``
     - 0.25 ns
   * - clock tree
     - the target, with the reserve ``cts_setup_margin``
     - reserve 0.15 ns
   * - global route
     - the target, with the reserve ``setup_margin``
     - reserve 0.05 ns
   * - detailed route
     - no repair
     -
   * - ECO
     - ``setup_margin``
     - 0.05 ns

.. list-table:: Setup slack at slow by stage, run 10 (commit 9d584dc), reports/stages.csv
   :header-rows: 1

   * - Stage
     - Slack, ns
     - Loss, ns
     - Band, ns
     - Target, ns
   * - synthesis
     - 1.316
     -
     - 0.0
     -
   * - placement
     - 1.088
     - 0.228
     - 0.5
     - 0.9
   * - clock tree
     - 0.791
     - 0.297
     - 0.3
     - 0.788
   * - global route
     - 0.914
     - -0.123
     - 0.6
     - 0.191
   * - detailed route
     - 1.032
     - -0.118
     - 0.2
     -
   * - ECO
     - 1.032
     - 0.000
     - 0.1
     - 0.05

The flow's slack comes from its own estimates and extraction. Sign-off read +1.079 ns on the same layout. The clock tree's loss of 0.297 ns sits at its band, because that stage repairs setup only to the target that the band gives. Run 10 was built at 8.51 ns; the stage table of release 1.4 is in the run records (run 27).

Hold
~~~~

Hold is repaired at global route and in the ECO, at slow and fast together, on global-route estimates and on the extraction. Neither the placement nor the clock tree repairs hold, because the clocks are ideal before the tree and its placement estimates read hold far from sign-off. Every change to the clock tree is made in the clock stage, before the first hold repair, so that no later tree change undoes a repair. Each repair keeps a hold band beyond the clock's uncertainty, set per stage and per endpoint class in ``hold_bands``: registers that capture from a data or scan input port (``port``), SRAM inputs (``sram``), and every other endpoint (``register``). The bands and the measured differences that they cover are in the specification (Timing budgets).

The register band is the repair's ``-hold_margin``, and a repair mends only the ends that miss it (``-hold_missed_only``). The SRAM band's excess over the register band is added to core_clk's own hold uncertainty on the SRAM clock pins. The port band's excess goes onto the ports' minimum input delay (``apply_hold_bands`` in flow/lib/stage.tcl), so that it pads only the paths from the ports. Carried as extra uncertainty on the capturing registers' clock pins, as in releases 1.0 and 1.1, it padded every other path into those registers too, chain 7's scan hops among them. The port classes follow ``port_clocks`` and the scan inputs of ``scan_chain_clocks``, and the constraints are read again afterwards to restore the ports' own delays.

Each repair runs twice (``repair_hold``). The first pass may use dlygate4sd3_1 alone, so that a path that needs much delay takes few cells: a reg_clk scan hop, which needs about 0.5 ns at fast under reg_clk's 0.6 ns uncertainty, takes two of them. The second pass frees the smaller delay cells and the buffers for what is left. Every hold repair keeps the stage's setup target, because the hold cells otherwise spend the slack that the setup repair has just won. The names of the cells that a repair adds are written to reports/hold_cells_STAGE.txt, whatever the router names them. Setup repair also pads hold on its own as it goes, with buffers that the router names hold*, at placement and the clock stage on estimates that read hold far from sign-off. Each setup repair (``repair_setup``) writes those to reports/hold_cells_STAGE_setup.txt, so that the hold recovery may remove them and the hold count sees them, and drops from every such record the names that a later repair has taken out, those that the recovery lists as removed apart.

After detailed routing, the hold recovery removes or shrinks the hold cells that routed timing does not need (Hold recovery, above). The ECO then runs a round whenever an endpoint has less slack than its class's ECO band.

``make hold-correlation`` measures the bands on a routed block. It times every hold endpoint of 6_final with placement estimates, global routes and the flow's extraction (flow/lib/hold_slacks.tcl) and compares each with the slack of the sign-off run's timing folder on the same layout (flow/lib/hold_compare.tcl), by class and corner, over the endpoints with less than 0.3 ns at sign-off. A new block should run it once its first layout has passed sign-off, and set its bands from the worst difference for the port and SRAM classes and from the 5th percentile for the register class at the clock tree and global route.

.. list-table:: Hold slack by stage, run 10 (commit 9d584dc), reports/stages.csv and sign-off
   :header-rows: 1

   * - Stage
     - Slow, ns
     - Fast, ns
   * - placement (ideal clocks)
     - -0.627
     - -0.435
   * - clock tree
     - +0.219
     - +0.050
   * - global route
     - +0.279
     - +0.061
   * - detailed route
     - +0.191
     - +0.034
   * - ECO
     - +0.254
     - +0.087
   * - sign-off
     - +0.329
     - +0.073

The flow's figures in this table are without the class bands. Sign-off's worst hold at fast is a register-to-register path on reg_clk, and the pixel inputs read +0.294 ns there.

.. list-table:: Release 1.2 by stage, run 19 (commit 73e00ee), reports/stages.csv and sign-off
   :header-rows: 1

   * - Stage
     - Setup, ns
     - Hold slow / fast, ns
     - Cell area, um2
     - Seconds
   * - placement
     - +1.096
     - -0.623 / -0.432
     - 979,145
     -
   * - clock tree (no hold repair)
     - +1.033
     - -0.815 / -0.704
     - 1,020,206
     - 56
   * - global route (first hold repair)
     - +1.100
     - +0.173 / +0.046
     - 1,087,606
     - 46
   * - detailed route
     - +1.187
     - +0.086 / +0.009
     - 1,087,606
     - 21
   * - hold recovery
     - +1.188
     - -0.090 / -0.034
     - 1,081,092
     - 72
   * - ECO
     - +1.188
     - +0.131 / +0.051
     - 1,081,776
     - 36
   * - sign-off
     - +1.237
     - +0.196 / +0.045
     - 1,081,776
     -

The hold recovery's row is read on its own extraction without the class bands: it left hold missed by up to 0.09 ns at slow, which the ECO mended with 33 cells.

.. list-table:: Release 1.3 by stage, run 22 (commit 33ac16a, the same layout as release 1.3's run 23), reports/stages.csv and sign-off
   :header-rows: 1

   * - Stage
     - Setup, ns
     - Hold slow / fast, ns
     - Cell area, um2
     - Seconds
   * - placement
     - +1.096
     - -0.623 / -0.432
     - 979,145
     -
   * - clock tree (no hold repair)
     - +1.080
     - -0.934 / -0.698
     - 1,021,006
     - 33
   * - global route (first hold repair)
     - +1.238
     - +0.136 / +0.021
     - 1,091,091
     - 24
   * - detailed route
     - +1.244
     - +0.005 / -0.023
     - 1,091,091
     - 15
   * - hold recovery
     - +1.245
     - +0.002 / -0.028
     - 1,084,344
     - 54
   * - ECO
     - +1.245
     - +0.204 / +0.051
     - 1,084,734
     - 24
   * - sign-off
     - +1.274
     - +0.249 / +0.044
     - 1,084,734
     -

Run 22 shared the machine with other runs, so its stage times are not comparable with run 19's.

Hold cells and clock power
--------------------------

Three scripts measure a final layout, so that the cells spent on hold repair, the power of the clock tree and the make-up of the netlist can be compared from one layout to the next. flow/lib/hold_cells.py counts the hold cells, flow/lib/clock_power.py splits the sign-off power into groups, with the clock network by level, and flow/lib/netlist_makeup.py splits the cells by origin. All three read the final netlist (6_final.v) with the pin directions of the typical Liberty files of the cells and of the two SRAMs, and the cell areas from the cell LEF. A master that no file describes, a line that cannot be parsed and a missing file fail them. They read their inputs as they stand and build none.

Hold cells
~~~~~~~~~~

A hold cell is every delay cell of the kit set-up's ``kit_hold_cells`` (sg13g2_dlygate4sd1_1, sg13g2_dlygate4sd2_1 and sg13g2_dlygate4sd3_1), whatever its name, and every cell that a hold repair inserted. The script reads the list from the kit set-up given with ``--kit`` and fails if it cannot. Each stage that repairs hold writes the names of the cells that its repair added to reports/hold_cells_STAGE.txt, one a line, and a stage that removes such cells lists them in reports/hold_cells_removed.txt. A recorded cell counts whatever its master is now. A recorded name that is neither in the netlist nor removed fails the count. The setup repairs' own hold buffers are recorded too (reports/hold_cells_STAGE_setup.txt). With ``--setup-prefix hold``, which the make rule passes, any buffer named hold* that no record lists is counted as well and the report gives their number, which the records leave at none. Releases 1.2 and 1.3 counted without those buffers, 241 of them on a layout of run 26. Layouts built before the records, release 1.1 among them, are counted with ``--inserted-prefix hold`` instead, which takes every buffer named hold*. Exactly one of the records and that prefix must be given.

Spare cells are never hold cells, the spare delay cells (sg13g2_dlygate4sd3_1, named spare_*_dly_*) included. A spare cell is known by its name alone, which must match ``spare_name_pattern`` of the block's setup::

   ^spare_(west|solve|integrator|stage[0-9]|column|egress)_[0-9]{2}_[a-z0-9]+_[0-9]$

The make rules pass the pattern with ``--spares``. Spare cells are left out of every count and of the table, and the report gives their number apart. A hold cell that repair inserted on a scan hop into or out of a spare flop is an ordinary inserted cell and is counted, with the spare flop as its load.

A metal-only ECO wires spare cells into the logic, and spare delay cells can then fix hold on its new paths. The ECO stage lists the spare cells that it used in a tab-separated file with the header line ``cell<TAB>function`` and one row an instance, giving what the cell now serves (reports/eco_spares.tsv in the ECO's build folder). Given this list in ``SPARES_USED``, the count takes every listed delay cell as a hold cell of origin ``spare delay cell``, within the same limit, and its last line reads ``hold cells: N (limit L), of which S spare delay cells: passed``. The other listed cells and every unlisted spare cell stay out. A listed name that is no spare cell of the netlist, a name listed twice, a row without a function and a list without rows fail the count. Without the list, the default, nothing changes.

A hold cell is classed by the loads that it delays: from its output through any further hold cells to the first loads that are not hold cells. A cell whose loads fall into several classes takes the first of them in the table.

.. list-table:: Load classes, in order of precedence
   :header-rows: 1

   * - Class
     - Loads
   * - output ports
     - an output port of the block
   * - SRAM inputs
     - any input of a macro other than its clock pins (A_DIN, A_ADDR, A_BM, A_WEN, A_REN, A_MEN and the rest)
   * - D and SCD
     - register data inputs and scan inputs together
   * - SCD only
     - scan inputs without a data input
   * - D only
     - data inputs without a scan input
   * - other logic
     - every other pin, the register pins other than D and SCD included

Registers are the cells with a flip-flop in their Liberty description (sg13g2_sdfrbpq_* and sg13g2_dfrbp_*). The capture clock of a register or SRAM load is found by tracing its clock pin back through clock gates (CLK to GCLK) and through every cell with one input and one output to an input port. The budget groups follow from class and clock: ``reg_clk`` holds the register classes with a load on reg_clk, ``core`` those with all loads on core_clk, ``sram`` the SRAM inputs, and ``other`` the output ports, other logic and registers whose clock reaches no port. The count fails above its limit (``HOLD_CELL_LIMIT``, 4,200). The budgets of 2,590 (reg_clk), 1,100 (sram), 260 (core) and 250 (other), derived in the specification (Timing budgets) from run 34's count, are printed beside the groups and fail nothing.

The report (reports/hold_cells.rpt) has the count by class and capture clock, by class and origin (recorded or named, or a delay cell only), by budget group and by master with its area, and ends on ``hold cells: N (limit L): passed`` or ``FAILED``. reports/hold_cells.tsv lists every hold cell with its master, origin, class, clock, group and number of loads, for comparing runs.

Power by group
~~~~~~~~~~~~~~

clock_power.py reads the per-instance power table of a sign-off run (power/instances.tsv, in W). Every instance of the netlist must have a row with the same master. Rows that are not in the netlist are accepted only for cells without signal pins (fillers and decaps), which are counted in other logic, and any other difference fails and names the instance. Each instance goes to the first group that applies, and the groups must add up to the table's total.

.. list-table:: Power groups, in order of precedence
   :header-rows: 1

   * - Group
     - Instances
   * - spares
     - the spare cells, known by name as for the hold cells, the spare flops and ties included
   * - SRAMs
     - macros (a memory in their Liberty description)
   * - registers
     - flip-flops
   * - clock network
     - the buffers and inverters of the clock trace, by level
   * - clock gates
     - clock gates on the clock trace
   * - hold cells
     - as counted by hold_cells.py, with the same records or prefix
   * - other logic
     - the rest: logic, ties, antenna diodes, clock gates off the trace and fillers

The clock trace starts at core_clk and reg_clk and goes forward through clock gates and through every cell with one input and one output, and it stops at register and macro clock pins. The clock network is the trace and nothing else, so a clock cell that the trace misses is not counted as clock power. A buffer or inverter whose output has exactly one load, an instance input and no port, is a balance cell whatever its name. This is the run of the clock-tree check (Clock-tree check, Balance cells), so both count the same cells. Every other traced cell takes the level of the first name rule that it matches. A traced cell that matches none is a leaf if it drives a register or macro clock pin and a tree level otherwise.

.. list-table:: Clock levels of the cells outside runs, in order of the name rules
   :header-rows: 1

   * - Level
     - Names
   * - leaves
     - clock_leaf*, clkbuf_leaf_*
   * - trunk and spurs
     - clock_trunk*, clock_branch*, clock_spur*
   * - taps and gate branches
     - clock_tap*, clock_gate_buffer*, clock_macro*
   * - tree levels
     - clkbuf_*

The report (reports/power_groups.rpt) gives cells, area and power of every group, with the spares' groups and masters on a line of their own, then cells, power and masters of every level, the mean fanout of the leaves (the loads on their outputs over their number) and the sinks reached, the spare flops' clock pins apart. It ends on ``power groups: P mW in R rows, clock network C mW in N cells: passed``. reports/power_groups.tsv holds the groups and levels with internal, switching, leakage and total power in mW, and the groups with their area in um2. Areas come from the cell LEF and, for the SRAMs, from their Liberty files. A master without an area fails the script.

Netlist make-up
~~~~~~~~~~~~~~~

flow/lib/netlist_makeup.py splits the instances of the final netlist into six rows by where they came from, and gives the cells and area of each. Each instance takes the first row that applies.

.. list-table:: Rows of the netlist make-up, in order of precedence
   :header-rows: 1

   * - Row
     - Instances
   * - spares used by ECOs
     - the spare cells of the ECO's used list, a row only where SPARES_USED gives the list
   * - spares
     - the spare cells, known by name as for the hold cells
   * - hold cells
     - the hold cells as hold_cells.py counts them, with the same records or prefix
   * - clock network
     - the cells of the clock trace of the power groups (Power by group), and a clock gate that is not in the floorplan
   * - tie cells
     - cells with an output and no input (sg13g2_tiehi and sg13g2_tielo) outside the spare groups, whatever their origin
   * - function
     - every other cell of the floorplan's database (2_floorplan.def), which holds the synthesized netlist after its scan swap, the scan flops included
   * - repair cells
     - the rest, which repair added outside hold repair and the clock tree: port buffers, design and timing repair, remapped logic and antenna diodes

An ECO's spare cells are shown apart from the unused ones when the ECO's list of used spares is given (SPARES_USED, see Hold cells). Their row gives their cells and area beside the spares, and the report names their masters. A listed delay cell stays in this row although the hold count takes it, so the report also gives how many of the row the hold count takes. The rows still add up to the final DEF.

The clock gates are instantiated in the RTL, so they stay in the function row, which names their number. A synthesized cell that repair resized keeps its name and stays in the function row, and one that repair removed is simply absent. The report breaks the rows down by kind (scan flops, clock gates, SRAMs, buffers, inverters, logic, antenna diodes), the tie cells by master, the repair cells also by the leading word of their names (rebuffer, fanout, input and the like), and the spares by master. It also gives the area without the SRAMs, the figure that the release notes quote as cell area.

The total comes from the final DEF. Its cells without signal pins (fill, decap and tap cells) are not counted, and the report names them by master. This kit needs no tap cells, and the layout uses no decap cells. Every other component of the DEF must be an instance of the netlist with the same master and the reverse, and the rows must add up to the DEF's count and area, or the script fails and names the first 20 differences. The report (reports/netlist_makeup.rpt) ends on ``netlist make-up: N cells, A um2, as in the final DEF: passed``, and reports/netlist_makeup.tsv holds the rows with their cells and area.

.. list-table:: Release 1.5's layout (make netlist-makeup)
   :header-rows: 1

   * - Row
     - Cells
     - Area, um2
   * - function
     - 43,398 (8,665 scan flops, 89 clock gates, 9 SRAMs)
     - 2,036,668.7
   * - tie cells
     - 7,844 (6,551 sg13g2_tiehi, 1,293 sg13g2_tielo)
     - 56,928.6
   * - clock network
     - 2,534
     - 38,710.2
   * - hold cells
     - 4,110
     - 58,528.9
   * - repair cells
     - 5,388 (3,565 buffers, 1,709 inverters, 113 logic, 1 antenna diode)
     - 39,365.2
   * - spares
     - 0
     - 0
   * - total
     - 63,274, with 134,578 fill cells in the DEF not counted
     - 2,230,201.7 (1,078,506.6 without the SRAMs)

Running them
~~~~~~~~~~~~

``make hold-cells``, ``make clock-power`` and ``make netlist-makeup`` run the scripts on FLOW_BUILD/6_final.v. The make variables below let them measure another layout. Release 1.1, which has no records, is measured after ``make release-build RELEASE=1.1`` as follows (run 16)::

   R=build/releases/1.1/source/build
   make hold-cells HOLD_NETLIST=$R/eco/pse/6_final.v HOLD_PREFIX=hold HOLD_OUT=build/measure/release_1_1_hold
   make clock-power POWER_NETLIST=$R/eco/pse/6_final.v POWER_TABLE=$R/signoff/pse_shadow_flag/power/instances.tsv \
     HOLD_PREFIX=hold POWER_OUT=build/measure/release_1_1_power

.. list-table:: Make variables of the measurements
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - HOLD_NETLIST, POWER_NETLIST
     - FLOW_BUILD/6_final.v
     - the final netlist
   * - HOLD_RECORDS
     - FLOW_BUILD/reports/hold_cells_*.txt but the removed list, none if HOLD_PREFIX is set
     - records of the cells that hold repair inserted
   * - HOLD_REMOVED
     - FLOW_BUILD/reports/hold_cells_removed.txt if it exists, none if HOLD_PREFIX is set
     - recorded cells that a later stage removed
   * - HOLD_PREFIX
     - empty
     - name prefix of the inserted buffers, for layouts without records
   * - HOLD_CELL_LIMIT
     - 4200
     - most hold cells allowed
   * - SPARES_USED
     - empty
     - the ECO's list of the spare cells that it used, for the hold count, the netlist make-up and the spare list view
   * - POWER_TABLE
     - build/signoff/FLOW_BLOCK/power/instances.tsv
     - the sign-off run's power table
   * - MAKEUP_NETLIST, MAKEUP_DEF, MAKEUP_REFERENCE
     - FLOW_BUILD/6_final.v, FLOW_BUILD/6_final.def, FLOW_BUILD/2_floorplan.def
     - the final netlist, the final DEF for the total, and the floorplan's DEF whose cells are the function
   * - HOLD_OUT, POWER_OUT, MAKEUP_OUT
     - FLOW_BUILD/reports/hold_cells, FLOW_BUILD/reports/power_groups, FLOW_BUILD/reports/netlist_makeup
     - report, table and log, without their extensions
   * - MEASURE_LIBS, MEASURE_LEF
     - the typical Liberty files of the cells and both SRAMs, the cell LEF
     - pin directions and areas

``make hold-cells-selftest`` and ``make clock-power-selftest`` need no layout. They run the two rules on a small hand-written block in tests/cases (measure_small.v, its power table and its records), which has 8 hold cells, 11 clock cells (6 of them balance cells in runs), one clock gate and five cells of a spare group (a flop, a delay cell, a NAND gate and its two ties). The hold cell hold3 feeds the spare flop's scan input. The hold count must pass at a limit of 8 with the spare delay cell left out, count 9 and fail once that cell is renamed out of the spare pattern, count the same 9 under a used list that names the spare delay cell and the NAND gate (measure_small_spares_used.tsv), pass with it at a limit of 9 and fail at 8, fail on that list with a row for hold1, fail at a limit of 7, fail on a record that names a cell which is neither in the netlist nor removed, and fail on a build folder without records. The power groups must give the five spare cells a group of their own, 101.6 um2 and 0.001 mW, with 7 registers and 8 hold cells beside it, and 8 registers and 9 hold cells under a pattern that names no spare. They must fail on the table without the row of clock_balance1 and on a row for a cell that the netlist lacks. ``make netlist-makeup-selftest`` reads the block with a final DEF (measure_small.def, the 39 cells and three fill cells) and a floorplan DEF (measure_small_floorplan.def). The block must split into 11 function cells, 2 tie cells, 11 clock cells, 8 hold cells, 2 repair cells and 5 spares, and under the used list into the same rows with 3 spares and 2 spares used by ECOs. A copy of the final DEF without fanout3 must fail. Each failure is matched on its message.

Release 1.1's clock levels below were classed when balance cells were still found by name (clock_balance*).

.. list-table:: Release 1.1 (run 16: its final netlist, hold cells named hold*, the power table of its pse_shadow_flag sign-off run)
   :header-rows: 1

   * - Measure
     - Result
   * - hold cells
     - 7,651 (5,653 delay cells and 1,998 buffers), 105,671 um2, over the limit of 4,200
   * - by budget group
     - reg_clk 3,367, sram 1,715, core 1,902, other 667
   * - by class
     - output ports 108, SRAM inputs 1,715, D and SCD 1,097, SCD only 2,905, D only 1,267, other logic 559
   * - power
     - 87.320 mW: SRAMs 37.009, registers 26.132 (8,665), clock network 14.409 (2,159 cells), clock gates 0.258 (89), hold cells 1.068, other logic 8.445
   * - clock levels
     - trunk and spurs 0.464 mW (13), taps and gate branches 2.320 (139), tree levels 2.951 (295), leaves 7.591 (1,282, mean fanout 6.7), balance cells 1.083 (430 buf_2)

Clock-tree check
----------------

checks/clock_tree.tcl reads a layout with its parasitics and judges both clock networks, core_clk and reg_clk, on their timing and on their cells. ``make check-clock`` runs it on the clock-tree stage's layout (4_cts.def with the global-route estimates of slow and fast) and on the ECO's (5_eco.def, extracted, every corner). Both layouts are checked before the rule fails on either. Each run writes its log and two tables to FLOW_BUILD/checks.

Insertion and skew
~~~~~~~~~~~~~~~~~~

The arrival of the rising edge at each register and SRAM clock pin is taken midway between its early and late arrival. The insertion delay of a clock is the mean of these arrivals and the skew is their spread. Each must stay within its limit (2.7 ns and 0.6 ns) at every loaded corner. The log also gives, at each corner, how far the SRAM clock pins lead the latest register, the figure that the clock script's SRAM branches aim at.

For each SRAM of ``CLOCK_CAPTURE_MACROS`` (the 512x64 macro by default) the check also finds its capture registers, the registers on its clock whose D pins its read-data pins reach directly or through buffers and inverters, and gives at each corner its lead on them: the earliest capture register's arrival less the SRAM pin's, and the mean. It names the deepest clock cell that drives both, gives the clock path from that cell's output to the SRAM pin and to the earliest capture register, and the share of it that the derates take (``CLOCK_DERATE`` of 0.05 times the sum of both paths), with the lead less that share as the lead's worth. These figures bound nothing, but an SRAM without capture registers or a missing arrival fails the check. The lines follow the SRAM lead lines in the log, and FLOW_BUILD/checks/clock_tree_STAGE_captures.tsv holds them as a table. ``make check-clock-capture-selftest``, which the cell self-test runs first, passes a hand-written block with one capture register behind a buffer on a 64x64 SRAM and fails its bad copy, whose buffer no longer reaches the read data.

Cells
~~~~~

Each network is traced forward from its clock port. Every instance with an input pin on a traced net is in the network. The trace goes on through buffers and inverters, which are known by their Liberty function and not by their names, and through clock gates that are met on their clock pin. It stops at register and SRAM clock pins. Every instance that the trace meets is classed as follows.

.. list-table::
   :header-rows: 1

   * - Class
     - Instances
     - Verdict
   * - on the kit clock list
     - buffers and inverters whose master is in ``kit_clock_cells`` (sg13g2_buf_2, _4, _8, _16 and sg13g2_inv_2, _4, _8, _16)
     - passes
   * - clock gate
     - ``kit_clock_gate`` (sg13g2_slgcp_1) or a Liberty cell marked clock_gating_integrated_cell, met on its clock pin
     - passes, counted
   * - sink
     - register and SRAM clock pins
     - passes, counted
   * - off the list
     - every other instance, whatever its name, a logic gate that a clock net drives on another pin included
     - fails the check

The kit marks its clock gates dont_use, but the RTL places them behind a wrapper because the requirements ask for clock gating, so they are the one stated exception to the list. The trace continues through buffers and inverters that are off the list, so the cells behind them are still classed.

Cells off the list are counted by master and grouped by the unit that they feed. The unit of a cell is the first instance at or after it that is not a single-load buffer or inverter: a clock gate, a cell that drives more than one load, a register or SRAM clock pin, or a cell that is no buffer at all. The log lists the 20 units with the most such cells.

Balance cells
~~~~~~~~~~~~~

A run is a maximal chain of network buffers and inverters, of any master, in which the output net of each cell has exactly one load, an instance input and no port. Clock gates are never part of a run. The run ends at the load of its last cell, the unit that it is ahead of. The cells in runs are the balance cells, whatever their names. The delay of a run is the late arrival of the rising clock edge at the unit's pin less that at the input of the first cell, at the slow corner. Where slow is not loaded, the log names the corner that it used instead.

The log gives the runs of each clock with their cells by master and a histogram of their lengths, the 20 longest runs by delay, and one line for run records::

   balance cells: 423 in 190 runs (core_clk 378, reg_clk 45), longest 2.028 ns ahead of u_ingress.read_index$_DFFE_PP0P_

Output
~~~~~~

The log ends on ``clock tree:`` with the cell verdict and the timing verdict. The check passes only on exit code 0, which needs every cell on the list or a clock gate and every clock within both limits. A clock port that is missing, a clock that reaches no register or SRAM, or a run without arrivals also fails it.

.. list-table::
   :header-rows: 1

   * - File (check-clock)
     - Columns or content
   * - clock_tree_cts.log, clock_tree_routed.log
     - the output of each layout's run
   * - clock_tree_cts_offenders.tsv, clock_tree_routed_offenders.tsv
     - clock, instance, master, unit, unit_master of every cell off the list
   * - clock_tree_cts_runs.tsv, clock_tree_routed_runs.tsv
     - clock, unit, unit_master, cells, masters (in order from the clock port), delay_slow_ns of every run

.. list-table:: Settings (environment of checks/clock_tree.tcl)
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - CLOCK_DESIGN
     - none
     - DEF of the layout
   * - CLOCK_SPEF
     - none
     - parasitics, with CORNER standing for the corner's name. Without it the layout is extracted with CLOCK_RULES or, failing those, estimated from placement.
   * - CLOCK_NETLIST, CLOCK_TOP
     - none
     - a Verilog netlist and its top module, read in place of CLOCK_DESIGN without parasitics
   * - CLOCK_SDC
     - constraints/pse_func.sdc
     - constraints
   * - CLOCK_NAMES, CLOCK_CORNERS
     - core_clk reg_clk, slow typ fast
     - clocks and corners to check
   * - CLOCK_MAX_INSERTION, CLOCK_MAX_SKEW
     - 2.7, 0.6
     - limits in ns
   * - CLOCK_REPORT
     - clock_tree in the working folder
     - path and stem of the two tables

``make check-clock-cells-selftest`` needs only the kit set-up. It runs the check on a small hand-written block, tests/cases/clock_cells.v, with its own constraints and no layout. Its core_clk trunk (buf_16) feeds a buf_4 tap ahead of a clock gate, a run of three buf_2 ahead of a register tap (buf_8) and a pair of inv_2 ahead of the SRAM's A_CLK, and reg_clk has a buf_4 spur ahead of its leaf. The block must pass with 7 balance cells in 4 runs. tests/cases/clock_cells_bad.sed turns the gate's tap (keeping its name clock_tap_gate) and the middle buf_2 into sg13g2_dlygate4sd3_1, the last buf_2 and the reg_clk spur into sg13g2_buf_1, and connects the trunk to an input of a NAND gate. The bad copy must fail with these 5 cells off the list, each under its unit, and with the run lengths unchanged.

.. list-table:: Release 1.2 (rebuilt, run 20) and release 1.3 (run 22), check-clock
   :header-rows: 1

   * - Layout
     - Cells off the list
     - Clock gates
     - Balance cells
     - Longest run
   * - release 1.2, clock tree (4_cts.def)
     - 335: core_clk 321 (buf_1 208, dlygate4sd1_1 77, dlygate4sd3_1 36), reg_clk 14 (buf_1 13, dlygate4sd1_1 1)
     - 60 and 29
     - 423 in 190 runs (core_clk 378, reg_clk 45)
     - 2.028 ns, 7 cells ahead of u_ingress.read_index$_DFFE_PP0P_
   * - release 1.2, ECO (5_eco.def)
     - 335, the same cells
     - 60 and 29
     - 423 in 190 runs, the same
     - 1.962 ns, the same run
   * - release 1.3, clock tree and ECO
     - none
     - 60 and 29
     - 182 in 133 runs (core_clk 139, reg_clk 43)
     - 0.664 ns after the tree and 0.642 ns after the ECO, 6 cells ahead of the chain node from which pocket west_0552's SRAM branch and two further chains hang

Every one of the 335 cells off the list is named clock_balance*. The balance cells by structure add 88 cells of the list to them, such as leaf buffers that drive a single register.

Spare cells in use
------------------

A metal-only ECO wires spare cells into the function: their inputs leave the group's ties for functional nets, their outputs drive functional loads, and a spare flop's D and RESET_B leave the ties. The placement targets check (checks/spare_targets.tcl, which checks/place_targets.tcl sources) then holds the unused spares to the rules of the layout flow and leaves the used ones free. It learns which cells are used from a tab-separated list with the header line ``cell<TAB>function`` and one row for each used spare, the instance name followed by a short description of what the cell now serves. The same list states the planned choice before the edit. ``SPARE_USED`` names the file, for the script and for ``make check-place`` and ``make check-place-final``::

   make check-place-final SPARE_USED=FILE

Without a list every spare must be unused, as in release 1.6.

.. list-table::
   :header-rows: 1

   * - Cells
     - Rule
   * - unused spares
     - the group's mix and masters, every gate input on a tie of the group, every gate output open, gates and ties dont_touch, a flop's D on a tielo and RESET_B on the tiehi of the group, SCE on scan_en and CLK on an ungated tree, flop_0 on core_clk and flop_1 on reg_clk in the groups of ``spare_register_areas`` (solve and integrator)
   * - every spare flop
     - not dont_touch
   * - listed cells
     - in the layout, named as spares, with the master of their kind in the mix. Their connections and dont_touch marks are not checked, so a listed cell may still be in its spare state, and a plan is checked on the layout before the edit by the same rules.
   * - unlisted cells off their spare connections
     - fail as a used spare missing from the list

The dont_touch marks are read only from a database (PLACE_DB), which check-place-final gives, and a DEF leaves them unchecked with a skip line. A list line that is not a cell and a function, a cell listed twice and a missing file fail the check.

A group with a used cell is incomplete. Its line ends on ``incomplete, used:`` and the used cells, and it leaves the reach of row sites. A used flop is no spare flop any more, so it leaves the flop reaches and counts as a register of its clock. The three reaches are held at 250 um, or at ``SPARE_REACH_LIMIT`` in um where an ECO states another target. Each area holds the fewest groups that meet 250 um, so one used cell in almost any group breaks that limit. On release 1.6's layout only column_01, west_07 to west_10 and west_13 to west_16 can take a used cell without the row sites passing 250 um. With one used cell the row sites reach 320.3 to 371.9 um in a solve group and 277.3 to 316.4 um in an integrator group.

The log also gives the remaining reach of every spare kind in lines that begin with ``info`` and fail nothing: the worst distance from a row site to the nearest unused cell of each gate kind, and from a register to the nearest unused spare flop of its clock. Both cells of a kind that a group holds twice count. The ties are left out. A kind with one cell in each group reaches a little over 250 um, because its cell lies off the group's centre, from which the row-site reach is measured.

.. list-table:: Remaining reach of release 1.6's layout, no spare used
   :header-rows: 1

   * - Kind
     - Unused cells
     - Worst, um
   * - nand2, nor2, inv, mux2, dly
     - 98 each
     - 248.2, 247.6, 247.8, 248.8, 248.1
   * - xor2, a21oi, o21ai, and2, or2, buf4
     - 49 each
     - 249.4, 258.5, 256.1, 253.7, 251.3, 251.5
   * - core_clk spare flops
     - 81
     - 241.1, from 7,719 registers
   * - reg_clk spare flops
     - 17
     - 232.7, from 946 registers

``make check-spare-selftest`` runs the check on release 1.6's final database and on copies that tests/cases/spare_used_bad.tcl writes. The database must pass with an empty list. A copy with input A of solve_00's nand2_0 moved from its tie onto the nearest register output must fail with that cell missing from the list, and fail the row-site reach at 250 um once tests/cases/spare_used.tsv lists it. With the list and a limit of 360 um it must pass with solve_00 incomplete and nand2_0 rewired, and the unchanged database must pass with nand2_0 in the spare state. A list that names a clock gate of the design, a copy with solve_00's flop_1 on a core_clk leaf and a copy with west_02's flop_0 dont_touch must fail. Each failure is matched on its message.

GDS layer comparison
--------------------

checks/gds_layers.py compares two GDS files layer by layer, the top cell with its whole hierarchy, so that a metal-only change is shown to leave the other layers as they were. It runs in PYTHON_EXE, which has the klayout module. Each layer and datatype is named by the kit's KLayout layer properties (ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp under PDK_ROOT), which are read at run time and list the layers from the substrate up. The layers ahead of Metal1 (Substrate, Activ, GatPoly, PolyRes, NWell, nBuLay, PWell, pSD, nSD, SalBlock, ThickGateOx and Cont) are the base layers and must be identical. Of the others only the allowed layers may differ, in every datatype. An allowed list that names a base layer or a layer that the properties lack is refused.

KLayout's layout comparison first goes through both hierarchies cell by cell and names every shape and instance that differs. Outside their boxes, taken up to the top cell, both files hold the same shapes. Each layer that the comparison names is therefore compared flat inside its boxes alone, area both ways and label by label, because regions leave labels out. A layer with more than 20,000 boxes is compared over the whole block in tiles of 250 um on four threads. On a made-up change with 800 Metal2 and Metal3 wires and 800 via instances the windowed comparison gave the same lines as the tiled one over the whole block.

Each layer that differs gets one line with the number of polygons in its difference and the area added and removed, or the number of labels, and its verdict::

   Activ.drawing 1/0: 1 shape, 1.000 um2 added, 0.000 um2 removed, base layer, not allowed

A line with the run times follows, and the last line reads ``gds layers: passed`` or ``gds layers: FAILED``. The check passes only on exit code 0 and that line. A missing or unreadable file, layer properties without Metal1, different database units and different top cells fail it.

.. list-table:: Make variables of check-gds-layers
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - GDS_REFERENCE
     - FLOW_BUILD/6_final.gds
     - the released GDS
   * - GDS_CHANGED
     - none, must be given
     - the GDS after the change
   * - GDS_ALLOWED
     - Metal1 Via1 Metal2 Via2 Metal3
     - layers that may differ, by name
   * - GDS_LAYER_PROPERTIES
     - PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp
     - the layer names
   * - GDS_LAYERS_LOG
     - FLOW_BUILD/checks/gds_layers.log
     - the output

.. list-table:: Run times on release 1.6's GDS (71.6 MB)
   :header-rows: 1

   * - Changed file
     - Layers compared flat
     - Time
   * - the reference itself
     - none
     - 8 s
   * - one 1 um square added on Activ, Metal4 or Metal2
     - the one layer
     - 9 to 12 s
   * - 800 Metal2 and Metal3 wires and 800 via instances added
     - 15
     - 29 s, against 5.4 min when the same layers are compared in tiles over the whole block

``make check-gds-layers-selftest`` compares release 1.6's GDS with itself, which must pass with no layer differing, and with copies that tests/cases/gds_extra_shape.py writes with a 1 um square at (2, 2) um. The copy with the square on Activ must fail naming Activ.drawing 1/0 as a base layer, the one on Metal4 must fail naming Metal4.drawing 50/0, and the one on Metal2 must pass and list Metal2.drawing 10/0. An allowed list with Cont must be refused. The self-test takes 40 s.

Make targets
------------

``make`` alone builds the kit set-up. Each target below builds what it needs first.

.. list-table::
   :header-rows: 1

   * - Target
     - Builds or checks
   * - kit
     - the kit set-up in build/kit
   * - synth, synth-count
     - the synthesized netlist, and the counts of both values of RELAX_STAGES side by side
   * - floorplan, place, cts, route, recover, eco, final
     - the stages up to the one named
   * - stages
     - the stage record, printed with the run times
   * - views
     - the hand-off views in build/BLOCK/views, the spare list among them, with the ECO's used spares marked where SPARES_USED gives them
   * - check-equivalence-synth, check-equivalence-place
     - the synthesized and the placed netlist against the RTL
   * - check-place
     - the placement targets: starting utilization, outline, macros, port edges and layers, routing layers, chains, spare groups and tie cells. A spare group must hold its whole mix with every pin where the layout flow puts it, lie outside the macro halos and capture bands and measure at most 25 um each way. The reach of the groups and of their flops is measured on a 5 um grid round the macros.
   * - check-place-final
     - the same on the final layout, read from the router's database so that the dont_touch marks of the spare cells are checked too (a DEF does not carry them, and check-place says so). Both take the used spares (SPARE_USED) and another reach target (SPARE_REACH_LIMIT), see Spare cells in use.
   * - check-spare-selftest
     - the spare rules with used spares on copies of the final database, see Spare cells in use
   * - check-gds-layers, check-gds-layers-selftest
     - every layer of GDS_CHANGED against GDS_REFERENCE, only the allowed metal layers differing, and the check on copies with one shape added, see GDS layer comparison
   * - check-sram-reset
     - that every SRAM input comes from a register without a reset, or is tied
   * - check-clock
     - insertion within 2.7 ns and skew within 0.6 ns after the tree (global-route estimates, slow and fast) and after the ECO (extracted, every corner), every clock cell on the kit clock list or a clock gate, the balance cells by run, and each 512x64 SRAM's lead on its own capture registers
   * - check-rc, check-rc-layer-selftest
     - the flow's wire values against OpenRCX on the routed layout, and the check on a length threshold that leaves a layer without a net
   * - check-views, check-views-selftest
     - the hand-off views against the netlist, the floorplan and the routed block, the spare list included, and the check on bad views
   * - hold-correlation
     - the flow's hold slack at each repair stage's wire estimate against the sign-off run's, by endpoint class
   * - hold-cells, hold-cells-selftest
     - the hold cells of the final netlist by capture clock and load class, failing over 4,200 (HOLD_CELL_LIMIT), and the count on bad inputs
   * - clock-power, clock-power-selftest
     - power and area by group from the sign-off run's per-instance power, with the spares apart and the clock network by level, and the script on bad inputs
   * - netlist-makeup, netlist-makeup-selftest
     - the final netlist's cells and area split into function, tie cells, clock network, hold cells, repair cells and spares, adding up to the final DEF less its fill cells, and the script on a DEF that lacks a cell
   * - check-pins, check-pins-selftest
     - the LEF view's pins, in order and with their shapes, against release 1.1's (runs/release_1_1_pins.txt), and the check on a reference with two pins swapped
   * - compare-views
     - the timing views against another release's (VIEWS_REFERENCE), arc by arc at each corner
   * - compare-views-release, compare-views-release-selftest
     - the LEF and SDC views equal to another release's and every Liberty table point within COMPARE_MARGIN_NS (0.02 ns) or COMPARE_MARGIN_PERCENT (0.5%), for a metal-only ECO, and the comparison on copies with a point moved, a pin moved and the version line changed
   * - release-build
     - release 1.0, 1.1, 1.2, 1.3 or 1.4 (RELEASE) rebuilt by its own commit's make release in a worktree under build/releases, its final DEF compared with the signed-off one
   * - drc-extra
     - the kit's extra DRC rules on the final GDS, through the sign-off command, from copies of pse.toml and of pse_block.toml with the extra rules turned on
   * - check-stages
     - every stage within its guard band
   * - check-scan-shift, check-reset-x
     - scan shift through every chain, and the four-state reset of the RTL and the synthesized netlist, in the simulator
   * - check-crossing-timing
     - the crossing's round trips, snapshot intervals, COEF_BUSY and SYNC_PENDING measured inside the RTL at 6.5, 7.14, 8.51 and 9.97 ns (tb/crossing_timing_tb.sv, eight reg_clk offsets each), each range held to the interface specification's Crossing timing table
   * - bench-periods
     - the testbench's meet, access and resets runs at 6.5, 7.14, 8.51 and 9.97 ns (BENCH_PERIODS), four seeds each with reg_clk started at its own quarter of a core period, tabulated with their FIGURE lines in build/v2/bench_periods/runs/table.tsv; a miss fails unless signoff/pending lists it as ``periods:test=NAME,period_ns=P,seed=N``, and fails at a release (BENCH_PERIODS_RELEASE) in any case
   * - check-selftest, check-clock-selftest, check-clock-cells-selftest, check-clock-capture-selftest, check-rc-selftest, check-stages-selftest, check-scan-shift-selftest, check-reset-x-selftest, check-crossing-timing-selftest, bench-periods-selftest
     - each check run on its bad input from tests/cases, which must fail
   * - ci
     - model tests, the sign-off command's function checks of both grades (lock, design and bench only at 140 MHz), synthesis, placement, equivalence, the early sign-off of both grades, the crossing timing, the four-period runs and the checks with their self-tests
   * - signoff
     - every stage to the views, the project's checks, the hold cell count, the netlist make-up, the crossing timing, the four-period runs and the whole sign-off command under pse.toml and pse_140.toml side by side, then the power groups
   * - release
     - the same from an empty build folder, with both configurations at the sign-off command's release bars and no four-period miss accepted
   * - check-equivalence-final
     - the final netlist proved equal to the synthesized one, which with check-equivalence-synth proves it equal to the RTL

.. list-table:: Make variables
   :header-rows: 1

   * - Variable
     - Default
     - Meaning
   * - FLOW_BLOCK
     - pse
     - the block's folder under flow/
   * - FLOW_BUILD
     - build/FLOW_BLOCK
     - the stage databases, reports and views
   * - FLOW_KIT, FLOW_NETLIST, FLOW_SDC
     - build/kit/kit.tcl, FLOW_BUILD/1_synth.v, constraints/pse_func.sdc
     - kit set-up, netlist and functional constraints of the stages
   * - PDK_ROOT, FLOW_HOME
     - /opt/pdk, /opt/orfs/flow
     - the installed kit and platform files
   * - PNR_RUN
     - set in tools/
     - the router's command line
   * - OPENROAD, PYTHON_EXE
     - openroad, python3
     - checks and pictures, and the GDS merge (with the klayout module)

Functional ECOs
---------------

A change to a signed-off block can be made as a functional ECO on its routed database, so that only the cells and nets of the change move. pse's first, ECO 1 (every shadowed pixel flagged), was built this way as release 1.1, by the make rules, stage script and sign-off configuration of release 1.1's commit (flow/eco.mk, flow/pse/eco_shadow_flag.tcl, signoff/pse_shadow_flag.toml). Release 1.2 folded its patch into the sources and retired those files. The library keeps the two general parts, and release 1.1 is rebuilt from its own commit (see Releases).

Patch
   The change's RTL, model, bench and expected results are one patch for ``patch -p1`` (eco/shadow_flag.patch for ECO 1), applied to a copy of the sources, which is synthesized by the same rules as the released RTL. flow/lib/eco_patch.py reads the released block's final netlist and the new one, which share their register, macro and port names, and simulates both on the same 4,096 random values of those sources. Every new register, and every register or port whose input changed its function, is an end of the patch. From each end it walks back through the new netlist and stops at the nearest net whose function a net of the routed block already carries (either polarity, the other through one inverter), so logic that the block already has is reused and not copied. Gates of the routed block that drive nothing once the changed pins move are removed. The patch is simulated again against the new netlist on fresh values, and any difference at a register, macro or port fails the step. It is written as JSON and as Tcl lists for the stage. For ECO 1 it held 4 registers, 4 gates and 1 removed gate, with 7 reused nets.

Stage
   The block's ECO stage opens the released 6_final.odb with its extraction, takes the fill out and starts an incremental global route on the released guides. It removes the dead gates, creates the new cells, places them at the mean of the cells that they connect to and legalizes them with every released cell locked. New flops join the shortest scan chains, and only the nets whose pins changed lose their wires and are routed again. A repair round runs only if the extracted block misses setup, hold, slew, capacitance or fanout. ECO 1's stage took 21 to 28 s and added 8 cells.

Picture
   flow/lib/eco_picture.tcl draws a close view of the changed cells and rerouted nets on the routed block (doc/eco1_cells.png for ECO 1).

Spare list
   The ECO's own views mark the spare cells that it used. Given the ECO's list of used spares (SPARES_USED, see Hold cells), ``make views`` adds a last column, use, to pse_top_spares.tsv. It holds the function from the list for each listed cell and ``free`` for every other, so ``free`` is refused as a function. ``make check-views`` with the same list holds the column to the list: every listed cell must be a spare cell of the netlist view and carry its function exactly, and every other cell must be free. Without the list the spare list keeps its eight columns as released, and the check fails a list with a use column. A list that is given, changed or dropped remakes the spare list. ``make check-views-selftest`` writes the spare list afresh from the final database under tests/cases/views_spares_used.tsv, which names the NAND gate and a delay cell of group west_00. Its bad copy must fail with that NAND gate marked free and the group's NOR gate marked in use, beside the row for a cell that no netlist holds.

Views
   A metal-only ECO must leave the block's abstract and constraints as they are and may move its timing only a little. ``make compare-views-release VIEWS_REFERENCE=DIR`` holds the LEF view and the three SDC views to those of the released views in DIR byte for byte. Only the first line of each is left out where it is the router's version line (VIEW_STAMP, set in tools/). Every point of every table of the three Liberty views must lie within COMPARE_MARGIN_NS or COMPARE_MARGIN_PERCENT of the reference's value, and a pin or arc that only one side has fails. Where a table's index differs from the reference's, the table is read at the reference's index. The log (FLOW_BUILD/checks/compare_views_release.log) gives the largest difference of each corner with its arc.

   Release 1.6's views, rebuilt from its final database, equal the released ones byte for byte. A copy of its layout with two spare cells wired in (the delay cell of integrator_00 into the D path of u_regs.refused, and its NAND gate onto that register's output, five nets routed again) moved the Liberty tables by the amounts below. Nearly all of it is core_clk's insertion delay, up to 3 ps longer at slow because the new wires couple to the clock wires, and it moves every core_clk arc alike. The margin of 0.02 ns is about six times this. A clock's minimum period is one value in the model, taken from the block's worst internal path of that clock, so it moves with any ECO that lengthens that path and no small margin holds it. The relative margin of 0.5% adds room only on points above 4 ns, the slow clock-to-output tables at their largest loads.

   .. list-table:: Largest difference of the Liberty tables against release 1.6, two spare cells wired in
      :header-rows: 1

      * - Corner
        - Largest difference
        - Arc and point
      * - slow
        - +3.2 ps
        - res_ready hold, rise, at the largest slews (1.337 ns)
      * - typical
        - +2.3 ps
        - res_ready hold, rise, at the smallest slews (0.801 ns)
      * - fast
        - +1.8 ps
        - res_ready hold, rise (0.596 ns)

   Note that the same copy failed on its SDC views. Their port delays count from the clock pin of the register nearest the mean clock arrival, and the few picoseconds of insertion delay made that register u_integrate.u_fetch.g_entry[0].entry[39] in place of entry[38], in 180 lines of each view. An ECO can therefore fail the comparison on its constraints while every budget is unchanged, and the register must then be looked at before the views are handed off.

   ``make compare-views-release-selftest`` compares the block's views with copies of themselves. The views themselves must pass, and so must a copy whose slow Liberty has the first setup point of reg_wdata[3] moved by 0.015 ns (tests/cases/views_lib_shift.awk), while the same point moved by 0.03 ns must fail. A LEF with pix_r[0] on Metal4 must fail. A LEF whose version line names another build of the router must pass, and fail once no version line is left out.

Metal-only ECOs
~~~~~~~~~~~~~~~

A change after the base layers are fixed uses the spare cells alone and changes metal only. pse's first, ECO 2 (coefficient write refused flag), was built as release 1.7 on release 1.6's routed block by flow/eco.mk, flow/pse/eco_coef_refused.tcl and the library's eco_terms.py, eco_route.tcl, eco_splice.py and eco_finish.tcl. Release 1.8 folded its patch into the sources and is implemented again from synthesis, so the Makefile no longer includes flow/eco.mk and make ci, make signoff and make release leave these steps out. The files stay in the library as written and run at release 1.7's commit (1040de2), which make release-build RELEASE=1.7 rebuilds. There make eco-layout runs these steps:

Start
   Release 1.6's routed block is built as before in build/pse, and its final DEF is held to the signed-off sum (runs/release_1_6_def.md5) before anything else runs. The patch (eco/coef_refused.patch) is applied to a copy of the sources in build/eco/src, which is synthesized by the same rules for the equivalence proofs.

Terms
   eco_terms.py simulates release 1.6's final netlist on values of the register file's registers that reach the rare accesses (addresses drawn mostly from those of the registers that matter, requests and writes often), and finds the nets whose values equal the terms of the RTL, each in the fan-in of the register that uses it. A term that no single net carries (refuse) is found as a function of two inputs of the gate that merges it. The read data registers' input chains are listed from D backwards for the insertion points. The terms go to build/eco/terms.tcl.

Plan
   The stage script names the spare cells that it will use and what each serves. It first writes this list alone, and the placement targets check runs on release 1.6's database with the listed cells counted as used, so a choice that breaks a reach fails before any edit.

Edit
   The script opens release 1.6's database, clears dont_touch on the used spares and on every net that it must edit (and sets it again on the tie nets), and reconnects pins: gate inputs leave the group's tie nets, outputs drive new nets, and the inserted cells take over the loads of the nets where they stand. A net that loses a pin must have been wired on Metal1 to Metal3 alone, since its wiring is taken out and routed again whole, and no touched net may drive more than eight pins. It writes the edited database and DEF, the changed nets by class (new, routed again, tapped) and the used spare list.

Route
   The router moves neighbouring wires and clock trunks on an incremental route of a routed block, whatever their wire type, and a lower top layer stops at the old guides. So the changed nets are routed in a scratch session opened from the edited DEF, in which every other net is made special, with its shapes as special wires. The global and detailed routes then see the held nets as fixed shapes and route the changed nets alone, on Metal2 and Metal3 with vias down to the pins, and without the router's antenna cure, which would add diodes. A tapped net is held too: its new loads form a branch net whose other end is a pin placed on the net's own Metal2 or Metal3 segment nearest the first load, with that segment left out of the held wiring. A net without such a segment (at least 2 um long) is joined at its driver. Pins of cells are too small to take a second via beside a held one.

Splice
   eco_splice.py takes the changed nets' routes from the scratch DEF. A net routed again whole takes its new route, and a tapped net gains its branch's, less any piece that lies inside the joined segment. The routes are also written as Tcl lists of encoder items.

Final
   eco_finish.tcl encodes the routes into the edited database, as the DEF reader would, so that the order of nets, pins and cells stays release 1.6's (a database read back from the spliced DEF put the supply pins first in the LEF view). It checks the wiring, the router's rules and antennas over the whole block, extracts and times both corners, and writes 6_final.odb, .def, .v and .spef. eco_splice.py then compares the final DEF with release 1.6's: every unchanged net must hold its pins and wiring byte for byte, a tapped net its old wiring ahead of the branch, the components, pins and special nets must be equal, and each changed net must hold its spliced wiring. Any difference fails the stage, before the GDS is written. The GDS, pictures and views follow by the flow's own rules on build/eco/pse.

The constraint views of a metal-only ECO are the released constraint views read again, since the clock tree and the ports are frozen (see the specification, ECO 2, Views). The checks of the changed block are make eco-check-place, eco-check-clock, eco-check-scan-shift (every chain's order against release 1.6's), eco-check-reset-x, eco-check-equivalence, eco-check-gds-layers, eco-check-views, eco-compare-views, eco-hold-cells and eco-netlist-makeup, and the sign-off configurations pse_coef_refused and pse_140_coef_refused, whose [frozen] table starts from release 1.6's DEF. For ECO 2 the whole of make eco-layout takes about a minute.

Names fixed to pse
------------------

Some names in the library still belong to pse_top. The synthesis rules of the root Makefile name constraints/pse_func.sdc and build/pse, the scan-shift check fixes its top and its eight chain clocks, and the clock-tree check defaults to pse's constraints, clocks and limits. The scripts take ``pse`` as the block where BLOCK is not set. A second block needs them changed as well as FLOW_BLOCK.
