Rainiera-PSE specification
==========================

The photometric stereo engine recovers surface height and albedo from the RGB stream of a web-inspection camera. Three lights of different colours and azimuths light the web at once, so each colour channel sees mostly one light. The engine takes one pixel per core clock cycle, repairs pixels in which one light is shadowed, solves each pixel for its albedo-scaled normal, turns the normal into surface gradients and integrates the gradients into height, all in one streaming pass.

The block is one flat level, ``pse``, with top module ``pse_top``. It is built from IHP SG13G2 standard cells and nine single-port SRAMs. Ports, registers and the behaviour seen at them are given in the interface specification (doc/interface.rst). This document gives the processing, the arithmetic of every datapath value, the memories, the clocking and the floorplan.

Processing
----------

Pixels pass through the units below in order. Every unit boundary has a registered ready and a skid buffer, except inside the shadow loop (classifier to forward array), which advances on one enable.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
   * - Ingress
     - pse_ingress
     - pixel skid buffer that keeps RUN and ABORT in order with the pixels, x and y counters, field zone, marker checks, padding and dropping, drain slots
   * - Classifier
     - pse_classify
     - chromaticity test, shadow case, substitution of the predicted value
   * - Solve array
     - pse_solve
     - coefficient read, nine 12x12 products, adder tree, rounding and saturation of g
   * - Forward array
     - pse_forward
     - prediction of the one channel that pixel p+8 has flagged, three 12x12 products
   * - Normalizer
     - pse_normalize
     - albedo, unit normal, slope clamp, gradients p and q
   * - Integrator
     - pse_integrate
     - divergence and seed height
   * - Relaxation stage
     - pse_relax
     - one Poisson relaxation sweep with one line of delay, RELAX_STAGES copies
   * - Egress
     - pse_egress
     - result skid buffer and markers
   * - Registers
     - pse_regs
     - register file on reg_clk, coefficient staging, status
   * - Crossing
     - pse_config_sync
     - toggle handshake between the clocks for configuration, commands and status

RELAX_STAGES is 3. The range 2 to 3 is supported, and only 3 gives the nine SRAMs of the plan.

Notation
~~~~~~~~

All values are integers in two's complement. ``a >>> n`` is an arithmetic shift right (rounding towards minus infinity), ``sat(v, lo, hi)`` clamps v to [lo, hi], ``satS16`` is ``sat(v, -32768, 32767)`` and ``satS12`` is ``sat(v, -2048, 2047)``. Widths of intermediate values are chosen so that nothing overflows before the stated saturation. A pixel's position is (x, y), with x from 0 to WIDTH-1 and y from 0 to HEIGHT-1.

Frames
~~~~~~

Downstream of the ingress every frame has exactly WIDTH x HEIGHT pixels in raster order. The ingress judges each pixel against RUN and ABORT in the order in which the pixel was taken at the pixel port. Each entry of its two-entry input buffer keeps the core's RUN of the cycle in which its pixel was taken, and a pixel taken while running is one taken while that RUN was 1. The rules are these:

* With no frame open, a pixel taken while stopped is discarded.
* With no frame open, a pixel taken while running opens a frame at (0, 0) if it has pix_sof. A pixel without it is discarded and sets NO_SOF.
* A line ends at x = WIDTH-1. If pix_eol comes earlier (a short line), the rest of the line is padded and SHORT_LINE is set. If the pixel at x = WIDTH-1 has no pix_eol (a long line), the following pixels are discarded up to and including the next pixel with pix_eol, and LONG_LINE is set. A pixel with pix_sof ends the discarding and is handled as below.
* A pixel with pix_sof while a frame is open closes that frame first: its remaining pixels are padded and EARLY_SOF is set. The pixel then opens the new frame if it was taken while running, and is discarded otherwise.
* An abort command acts once the pixels taken before it have left the input buffer, so those pixels belong to the frame that it closes. It then pads the remaining pixels of the open frame and ends the discarding of a long line's excess, so later pixels without pix_sof find no frame open, are discarded and set NO_SOF if taken while running. It sets no error bit, and it does nothing if no frame is open by then.
* The frame closes after the pixel at (WIDTH-1, HEIGHT-1). That pixel needs no pix_eol.

A padded pixel has r = g = b = 0. NO_SOF is set only by a pixel taken while running. An open frame takes pixels whatever RUN they were taken with, so a frame open when RUN is cleared is finished. The markers of a result are its position's: res_sof at (0, 0) and res_eol at x = WIDTH-1.

RUN and the abort of one snapshot reach the ingress in the same core cycle. A pixel taken in the cycle in which a new RUN or an abort arrives is judged with the new RUN and counts as taken before the abort. The abort marks the newest pixel in the buffer, one taken in that cycle included, and acts in a core cycle of its own after that pixel has left, or in the next cycle if no pixel stays in the buffer.

The ingress counts as empty only with no frame open, no drain slot or output entry pending, and no pixel taken while running in its buffer. Such a pixel keeps the core from reporting IDLE and holds back the loading of configuration until it has left the ingress, even where it is then discarded. Pixels taken while stopped with no frame open are discarded and leave IDLE at 1.

WIDTH must be even and in 16 to 1,024, HEIGHT in 2 to 4,095. Other values are not supported.

After the last pixel of each line the ingress issues ten drain slots, which advance the shadow loop without a pixel. A line of WIDTH pixels therefore occupies the ingress for at least WIDTH + 10 cycles, 1,034 for a full line, within the 1,040-cycle line period.

Classifier
~~~~~~~~~~

For a pixel with samples r, g, b (12 bits, unsigned):

* ``s = r + g + b`` (14 bits).
* The pixel is dark when ``s < DARK``.
* Channel c (r, g or b) is low when ``256 * c < T_c * s``, with T_c the 8-bit threshold of that channel (THRESH).
* The shadow case is 1, 2 or 3 when exactly one channel (r, g or b) is low and the pixel is not dark, and 0 otherwise. Two or three low channels give case 0, because no single light can be rebuilt.
* The first eight pixels of a line (x < 8) have no prediction, so their case is forced to 0.

Substitution replaces the low channel of a pixel whose case is not 0 by P(p-8), the prediction made from pixel p-8 of the same line (see Forward array).

The shadow flag (res_shadow) is 1 for every result pixel that is not dark and has at least one low channel, at any x. Pixels with two or three low channels and pixels at x < 8 are flagged too, but their case stays 0, so a flagged pixel with two low channels is not repaired. A padded pixel (r = g = b = 0) has no low channel, since ``256 * 0 < T_c * 0`` never holds, so it is never flagged. Drain slots give no result. The case, the substitution, the solve, the heights and the albedo do not depend on the flag.

Release 1.0 had the narrower rule: res_shadow was 1 exactly when the case was not 0 (one low channel, not dark, x at least 8). Release 1.1 widens it as above, as a functional ECO on release 1.0's layout (see the ECO section).

The field zone is ``zone = 4 * zy + zx``, with ``zx = (x >= ZX0) + (x >= ZX1) + (x >= ZX2)`` and ``zy = (y >= ZY0) + (y >= ZY1) + (y >= ZY2)``.

Solve array
~~~~~~~~~~~

The coefficient memory holds 64 words of 128 bits, addressed by ``{zone, case}`` (zone in bits 5 to 2). A word holds nine 12-bit signed coefficients ``m0`` to ``m8`` in row-major order (``mk`` in bits 12k+11 to 12k), an output shift ``sh`` in bits 111 to 108, and 16 reserved bits 127 to 112, which are stored and read back but unused.

With ``I = (r', g', b')`` the substituted samples (unsigned) and ``rnd = 2^(sh-1)`` for ``sh > 0``, else 0:

``g_i = satS12((m(3i) * r' + m(3i+1) * g' + m(3i+2) * b' + rnd) >>> sh)``, for i = 0, 1, 2.

g = (gx, gy, gz) = (g0, g1, g2) is the albedo-scaled normal in 12-bit signed values.

Forward array
~~~~~~~~~~~~~

The forward matrix F holds nine 12-bit signed coefficients in Q2.10 (FWD0 to FWD8, row-major, row c for channel c). For a pixel p whose case c is not 0, the prediction of channel c is made from the solved vector of the pixel eight positions earlier in the same line:

``P = sat((F(c,0) * g0 + F(c,1) * g1 + F(c,2) * g2 + 512) >>> 10, 0, 4095)``

where g is g(p-8) and F(c, j) is row c-1 of the registers for case c.

Normalizer
~~~~~~~~~~

The reciprocal square root and the reciprocal use a 64-entry table and one Newton step each. The tables are

* ``RSQ[i]``, for i = 16 to 63: the integer nearest to ``16384 / sqrt(i + 0.5)``.
* ``REC[i]``, for i = 0 to 63: ``floor(2^19 / (129 + 2i) + 1/2)``.

Albedo and unit normal, from g:

#. ``n2 = gx^2 + gy^2 + gz^2`` (24 bits, unsigned). If n2 = 0, albedo, p and q are 0 and the steps below are skipped.
#. k is the largest value in 0 to 11 for which ``m = n2 << 2k`` is below 2^24.
#. ``y0 = RSQ[m >> 18]``.
#. ``s = y0 * y0``, ``w = (m >> 12) * (s >> 12)``, ``e = w >> 10``, ``v = max(0, 12288 - e)``, ``y1 = min(65535, (y0 * v) >> 9)``.
#. ``albedo = min(4095, ((m >> 8) * y1 + 2^(18+k)) >> (19 + k))``.
#. ``n_i = sat((g_i * y1 + 2^(12-k)) >>> (13 - k), -16384, 16384)`` for the three components (nx, ny, nz, in Q1.14).

Slope clamp and gradients:

#. ``nzc = max(nz, max(NZ_MIN, 1024))``, so slopes stay within 16.
#. j is the smallest value in 0 to 4 for which ``z = nzc << j`` is at least 2^14.
#. ``y0 = REC[(z >> 8) & 63]``.
#. ``t = (z >> 3) * y0``, ``e = t >> 11``, ``v = max(0, 8192 - e)``, ``y1 = min(65535, (y0 * v) >> 8)``.
#. ``p = satS16(-((nx * y1 + 2^(19-j)) >>> (20 - j)))`` and ``q = satS16(-((ny * y1 + 2^(19-j)) >>> (20 - j)))``, in Q5.10.

Integrator
~~~~~~~~~~

Heights are 16-bit signed values in Q11.4 (units of 1/16 of the pixel pitch). For each pixel:

* ``pr = (p + 32) >>> 6`` and ``qr = (q + 32) >>> 6``.
* ``dp = p(x,y) - p(x-1,y)`` for x > 0, else 0. ``dq = q(x,y) - q(x,y-1)`` for y > 0, else 0.
* ``div = satS16((dp + dq + 32) >>> 6)``.
* The path sum is

  * 0 at (0, 0),
  * ``2 * (h(x-1,0) + pr)`` on the first line,
  * ``2 * (h(0,y-1) + qr)`` in the first column,
  * ``h(x-1,y) + pr + h(x,y-1) + qr`` elsewhere.

* With ``L = LEAK_SHIFT``, ``lk = sum`` if L = 0, else ``lk = sum - (sum >>> L)``.
* ``h = satS16(lk >>> 1)``.

The seed height h, div, the albedo and the shadow flag go to the first relaxation stage. The gradient-line memory holds q and h of the previous line.

Relaxation stage
~~~~~~~~~~~~~~~~

Stage n takes h, div, albedo and shadow flag in raster order and gives them out one line later, with h relaxed. For the output pixel (x, y), with ``hin`` the stage's input heights and ``hout`` its outputs:

* ``C = hin(x,y)``.
* ``W = hin(x-1,y)`` for x > 0, else ``hin(1,y)``. ``E = hin(x+1,y)`` for x < WIDTH-1, else ``hin(WIDTH-2,y)``.
* ``N = hout(x,y-1)`` for y > 0, else ``hin(x,1)``.
* ``S = hin(x,y+1)`` for y < HEIGHT-1, else ``hout(x,HEIGHT-2)``.
* ``r = N + S + W + E - div(x,y)`` and ``d = r - 4C``.
* ``hout(x,y) = satS16(C + ((RELAX_Wn * d + 512) >>> 10))``, with the stage's weight RELAX_Wn (9 bits, unsigned, 256 for a full Jacobi step).

div, albedo and the shadow flag pass through unchanged. Line A of a stage holds hin and div of line y, and line B holds hout of line y-1 together with the albedo and shadow flag of line y.

A stage gives out line y-1 while line y comes in. Once the last line of a frame has come in, the stage gives out that line by itself and holds its input ready low while it owes more output than its input brings. The next frame can therefore start one line period after the last line of the previous one without slowing the result stream. A shorter gap is absorbed by pix_ready.

Results
~~~~~~~

res_height is hout of the last stage, res_albedo the albedo and res_shadow the shadow flag, one result per pixel of each frame in raster order.

Shadow loop
-----------

The loop section (classifier C1 to forward array L8) advances only when a pixel or a drain slot enters it, so "eight pixels back" is exactly eight advances. Its stages are given below.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - F1
     - ingress register, counters, zone
   * - C1
     - classification, registered with the pixel (the registered input of the loop)
   * - C2 to C4
     - pixel and case delayed. The case in C2 selects the forward row for the pixel then in L6. The shadow flag travels beside them in a register of its own in each of C1 to C4, on the same gated clock, so a stalled pixel keeps its own flag.
   * - L1
     - substitution by P(p-8), coefficient address {zone, case} to both coefficient SRAMs; the flag in C4 becomes the pixel's shadow bit
   * - L2
     - coefficient read, SRAM output captured at the macro
   * - L3, L4
     - nine 12x12 products
   * - L5
     - adder tree, rounding, saturation, g registered
   * - L6 to L8
     - forward products, sum and clamp, P registered

L1 of pixel p+8 follows L1 of pixel p by eight advances. Counted from the registered input of pixel p, P(p) is ready eight cycles later, so the loop has no spare stage, and any retiming must keep L1 to L8 at eight registers.

The coefficient word read for a pixel must stay with that pixel while the loop is stalled. The SRAM output is valid in the cycle after the read, so it is caught by a holding register on the edge after each read, and the multipliers' coefficient register loads only on an advance, from the SRAM output or from the holding register after a stall. A stall between two pixels of different zones or cases therefore never mixes their matrices.

The enable reaches about 1,000 registers and the two coefficient macros, so it is built from registered terms and distributed through the loop section's clock gates. The exit buffer towards the normalizer is deep enough for the enable's register lag.

Memories
--------

Each line-buffer word holds two adjacent pixels (x even and x+1), so a pixel pair costs one read and one write and a single-port macro keeps up with one pixel per cycle.

.. list-table::
   :header-rows: 1

   * - Instance
     - Macro
     - Unit
     - Word
   * - u_coef_lo, u_coef_hi
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - solve
     - bits 63 to 0 and 127 to 64 of a coefficient word
   * - u_grad_line
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - integrator
     - two pixels of {q, h} of the previous line
   * - u_line_a (per stage)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - relaxation
     - two pixels of {hin, div} of line y-1
   * - u_line_b (per stage)
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - relaxation
     - two pixels of {hout of line y-2, albedo, shadow flag of line y-1}

The SRAMs sit behind the wrappers pse_sram_64x64 and pse_sram_512x64. The wrappers tie the BIST inputs off, A_BM high (every write is a whole word) and A_DLY to 1. Every SRAM input is driven from a register with no asynchronous reset, and A_MEN is cleared synchronously from the synchronized reset, so a reset never moves an SRAM pin inside its setup and hold window. In scan shift A_MEN is held low by scan_en, so shifting writes nothing.

Configuration, the coefficient memory included, changes only while the engine is stopped.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Uncertainty, setup and hold
     - Mode
   * - core_clk
     - 8.51 ns (117.5 MHz) or 7.14 ns (140 MHz)
     - 0.25 ns, 0.05 ns
     - func
   * - reg_clk
     - 20 ns (50 MHz)
     - 0.6 ns, 0.6 ns
     - func
   * - core_clk, reg_clk
     - 40 ns (25 MHz)
     - as in func
     - shift

The block has two speed grades on one layout, which differ only in the core clock's period: 117.5 MHz and 140 MHz. The chip picks the grade by the clock it supplies. The functional constraints take the period from the Tcl variable core_clk_period_ns, 8.51 ns when it is not set, and the layout is built at 7.14 ns and signed off at both periods.

The clocks are asynchronous. Each reset is asserted asynchronously and released through a two-stage synchronizer in its own domain. Each domain sees the other domain's reset pin only as data, through two stages of its own clock, so no register of one domain takes data from a register that the other domain's reset clears, other than the first stage of a synchronizer. In test mode the synchronizers are bypassed, so the reset pins control the registers directly. A reset of one domain alone leaves the other running. Behaviour at resets and their minimum length are given in the interface specification.

The modes are func and shift. In shift both clocks run at 25 MHz, scan_en and test_mode are 1, every clock gate is open through its test enable, and every SRAM is deselected.

Clock gates are sg13g2_slgcp_1 cells behind the wrapper pse_clock_gate, with scan_en on the test enable. They gate each unit when it is idle, the shadow loop on its enable, and the register file's write enables. Synchronizers are behind the wrapper pse_sync.

Test
----

Every register is a scan flop (sg13g2_sdfrbpq_1), swapped in after the floorplan. Eight chains are stitched by location: chains 0 to 6 hold the core domain and chain 7 the register domain, so no chain mixes clocks. The chains of a domain differ in length by one flop at most. No chain ends on a synchronizer's first stage. The read-data capture registers of each 512x64 SRAM, which are clocked late, form one run of one chain, so that a chain enters each such group once. The scan ports stand in the RTL, with scan_out tied low there.

Size
----

The first synthesis counted both values of RELAX_STAGES on the same RTL (slow corner, registers kept, clock gates as instantiated). The counted size of 44,520 instances with three stages is the planned size. It is above the early estimate of about 32,000, mostly in the twelve 12x12 products of the loop, the fourteen products of the normalizer and the registers that the three-cycle SRAM read latency needs in each relaxation stage.

.. list-table::
   :header-rows: 1

   * - RELAX_STAGES
     - Instances
     - Without mapping buffers
     - Registers
     - Clock gates
     - SRAMs
     - Cell area, um2
   * - 2
     - 40,755
     - 39,533
     - 7,629
     - 79
     - 7
     - 1,541,390
   * - 3
     - 44,520
     - 43,216
     - 8,661
     - 89
     - 9
     - 1,917,242

The cell area column includes the SRAMs. RELAX_STAGES stays 3, which gives the nine SRAMs of the requirements.

The layout adds scan, the clock networks, tie cells, repair and spare cells to the synthesized netlist. Release 1.6's final netlist holds 57,989 cells with signal pins (``make netlist-makeup``, run 34), besides 133,000 fill cells. Spare cells are counted first, by name, then the hold cells as ``make hold-cells`` counts them, the clock trees' buffers and inverters, and the tie cells. Every other cell of the floorplan's netlist, which is the synthesized one after the scan swap, counts as function, and the rest as repair.

.. list-table::
   :header-rows: 1

   * - Row
     - Cells
     - Area, um2
   * - function (8,665 scan flops, 89 clock gates, 9 SRAMs among them)
     - 43,273
     - 2,034,983
   * - tie cells
     - 1,088
     - 7,896
   * - clock networks
     - 2,699
     - 41,713
   * - hold cells
     - 4,073
     - 58,460
   * - repair buffers and cells
     - 5,729
     - 41,869
   * - spare cells, 49 groups
     - 1,127
     - 16,536
   * - total
     - 57,989
     - 2,201,458 (1,049,763 without the SRAMs)

Release 1.5's final netlist held 63,274 cells, 7,844 of them tie cells of 56,929 um2, one for every tied pin.

Floorplan
---------

The outline is a rectangle of 1.6:1 whose core holds the starting netlist at 53% utilization. The starting netlist is the synthesized one with every register counted as the scan flop sg13g2_sdfrbpq_1.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Value
   * - standard cells at the starting point
     - 891,427 um2
   * - nine SRAMs
     - 1,151,695 um2
   * - core, at 53%
     - 2,489.76 x 1,546.02 um (3.849 mm2, 53.08%)
   * - die
     - 2,509.92 x 1,568.70 um (3.937 mm2, 1.600:1)
   * - margin, core to die
     - 10.08 um east and west (21 sites), 11.34 um north and south (3 rows)

The margins are whole sites and rows and whole routing pitches (0.48 um across, 0.42 um up), so everything snapped to the core stays on the tracks. The outline is fixed at RTL freeze from these figures.

The core is divided into a west logic strip and two macro columns of 784.48 um with a 60 um channel between them. The west strip (about 860 um) holds the ingress, the classifier, the forward array, the normalizer and the registers. The middle column holds the coefficient pair at its south edge, facing each other across the solve array's channel of about 240 um, the gradient-line macro facing the integrator, and stage 0 at its north edge. The east column holds stage 1 at its north edge and stage 2 at its south edge, with the egress between them at the east edge. Each stage's two macros face each other across a channel of 250 um. Every macro is in R0 (pins south) or MX (pins north), so its pins face the logic that it serves, and no signal has to cross a macro from south to north. Macros keep a halo of 10 um at their pin edges and 5 um at their sides.

A relaxation stage holds about 0.09 mm2 of cells with scan flops, and the clock tree and the repairs add about a fifth. At the placement density of 0.62 it needs about 0.17 mm2 of rows, which a channel of 250 um gives (230 um of rows between the halos, 784 um wide). A narrower channel does not hold the stage, and the placer then puts part of it behind one of the stage's macros, where its paths must run round the macro's end. The registers that take an SRAM's read data, directly or through buffers, are kept by a placement region in a band 30 um deep in front of that SRAM's pins, because the read path leaves only about 1.1 ns for that wire (see Timing budgets). A register that drives an SRAM's inputs, directly or through buffers, and that the first placement puts behind that SRAM joins the same band before the timing-driven placement, unless it drives a second SRAM. Left free, the placer drew write data registers of the south macros of stages 1 and 2 and of coef_hi towards their loads' loads behind the macro (114 in run 42), and the global route's estimate of their nets, round or over the macro, read up to 1.39 ns more hold slack at an SRAM input than the extraction of the router's wires. All such registers in the band (layout P of run 42) cost the reads 30 ps at 7.14 ns, and only those behind (106 registers, layout D) none.

Pins are placed by interface: the pixel port, core_clk and core_rst_n on the west edge, the result port on the east edge, the register port with reg_clk and reg_rst_n on the north edge, and the scan and test ports on the south edge.

The power grid uses Metal1 rails, Metal5 stripes running east to west and TopMetal1 stripes running north to south. The TopMetal1 stripes are the block's supply pins. Over each SRAM a macro grid of Metal5 stripes, 4 um wide every 50.4 um, crosses the macro's Metal4 supply pins (VDD!, VDDARRAY! and VSS!). TopMetal2 is left to the chip and stays empty, so the kit's TM2.bR spacing rule has nothing to act on.

Signals route on Metal1 to Metal5.

Tie cells
~~~~~~~~~

The kit's only scan flop has a reset pin, so every register without a reset ties RESET_B high. With the SRAMs' unused mask and BIST inputs and a few constant register inputs, the block ties 7,844 pins: 6,551 high and 1,293 low. The Liberty files give every output a default fanout limit of 8, which sign-off applies, so the tied pins need at least 819 tie-high and 162 tie-low cells (981 in all).

Tie cells are shared by location once the loads are placed, after the timing-driven global placement. The pins of each polarity are taken in Hilbert-curve order over the die, or along the pin edge for each SRAM, and cut into clusters of at most 8 pins whose bounding box has a half perimeter of at most 100 um. Neighbouring clusters that still fit together are merged. Each cluster gets one tie cell at the centre of its box, or for an SRAM in the first row in front of its halo. The tie nets are dont_touch, because design repair would otherwise split every tie net that it finds long.

A tie net carries no transition, so the span is limited by the wire that it adds, not by timing. A cluster within 100 um of half perimeter has a tree of about 150 um, which is about 29 fF at 0.19 fF/um. With eight RESET_B pins of 4.8 fF it loads its tie with about 68 fF, under a quarter of the default limit of 0.3 pF. On release 1.5's placement, the rule gave 1,427 tie cells with a span of 60 um, 1,156 with 80 um, 1,086 with 100 um and 1,025 with 150 um. 100 um is the shortest span that keeps clear of the target of 1,200 with room for a new placement. The tie nets then hold about 60 mm of wire, or 2% of the block's 3.3 m.

Spare cells
~~~~~~~~~~~

Spare cells stand in groups for metal-only fixes after release. Every group has the same 23 cells in four rows, 23.0 x 15.1 um and 337.5 um2.

.. list-table::
   :header-rows: 1

   * - Cells
     - Master
     - Use
   * - flop_0, flop_1
     - sg13g2_sdfrbpq_1
     - registers, flop_0 on core_clk and flop_1 on core_clk or reg_clk
   * - mux2_0, mux2_1
     - sg13g2_mux2_1
     - hold path of a flop that stands in for a gated register, one for each flop
   * - nand2_0, nand2_1, nor2_0, nor2_1, inv_0, inv_1
     - sg13g2_nand2_1, sg13g2_nor2_1, sg13g2_inv_1
     - logic
   * - xor2_0, a21oi_0, o21ai_0, and2_0, or2_0
     - sg13g2_xor2_1, sg13g2_a21oi_1, sg13g2_o21ai_1, sg13g2_and2_1, sg13g2_or2_1
     - logic
   * - buf4_0
     - sg13g2_buf_4
     - drive
   * - dly_0, dly_1
     - sg13g2_dlygate4sd3_1
     - hold delay
   * - tiehi_0, tielo_0 to tielo_3
     - sg13g2_tiehi, sg13g2_tielo
     - the group's own ties

Cells are named spare_AREA_NN_CELL, for example spare_west_07_mux2_1, where AREA is one of west, solve, integrator, stage0, column, stage1, stage2 and egress and NN counts the area's groups from 00. Every gate input is on one of the group's ties, every gate output is open, and the gates and ties are dont_touch. The ties take eight pins each at most, so a group needs five: tiehi_0 drives both flops' reset pins and the nand2 and and2 inputs, and the four tie-low cells drive the rest. The flops have D low and RESET_B inactive, are clocked straight from their clock's ungated tree and are stitched into the scan chains by location like every other register. They are not dont_touch, because the tree builder stops at a dont_touch sink. An ECO register that stands in for a gated one keeps its value through one of the group's mux2, with the unit's enable brought in, since the scan flop has no enable.

A register on reg_clk, whose hold uncertainty is 0.6 ns, needs about 0.4 ns of added delay at the fast corner behind a short path, so every group has two delay cells (about 0.28 ns each at fast). The second is kept in every group so that the mix does not depend on the flops' clocks.

Groups stand on a grid over each area of rows: the west strip, the solve, integrator and stage 0 channels of the middle column, the column channel, and the stage 1, stage 2 and egress channels of the east column. An area of W by H um with an nx by ny grid leaves no point farther than W/(2 nx) + H/(2 ny) from a group's centre, and each area takes the smallest grid that keeps this within 250 um once the groups are moved clear of the capture bands and onto whole rows. Inside one area this distance is a path that crosses no macro.

.. list-table::
   :header-rows: 1

   * - Area
     - Rows, um
     - Grid
     - Groups
     - Farthest point, um
   * - west strip
     - 855 x 1,546
     - 4 x 6
     - 24
     - 236
   * - solve channel
     - 784 x 222
     - 3 x 1
     - 3
     - 242
   * - integrator channel
     - 784 x 320
     - 5 x 1
     - 5
     - 239
   * - stage 0, 1 and 2 channels
     - 784 x 231
     - 3 x 1
     - 3 each
     - 247
   * - column channel
     - 50 x 1,546
     - 1 x 4
     - 4
     - 248
   * - egress
     - 784 x 257
     - 4 x 1
     - 4
     - 226

The 49 groups hold 1,127 cells and 16,536 um2, 1.6% of the cell area. flop_1 is on reg_clk in every group of the solve and integrator channels, which hold most of the register domain outside the west strip, and in every other group within 250 um of a reg_clk register or of a port that such a register samples after the first placement. The timing-driven placement moves a register that samples a port next to that port, by up to 930 um, and a register that still ends beyond reach of every spare flop of its clock is pulled to 30 um inside the reach before legalizing. Every core_clk register then lies within 250 um of a core_clk spare flop and every reg_clk register within 250 um of a reg_clk spare flop, measured round the macros. The placement targets check holds the mix, the ties, the open outputs, dont_touch and the three reaches on the final layout.

Clocking
--------

core_clk enters on the west edge. The clock pins of a macro column lie in pockets closed by macros, which block Metal1 to Metal4, and Metal5 runs only east to west over them, so no trunk can run down the column's centre line. The trunk is therefore built by script: strong clock buffers about every 0.6 mm along the west strip and the column channel, and a spur from east to west into each pocket from its open end. The tree builder builds only below the spurs. A clock gate whose registers lie in one area (the west strip or one pocket) is placed at the centre of its registers. A gate whose registers lie in several areas drives one tap in each area, and a gate that drives other gates feeds them directly, both through clock buffers beside the gate, because one tree over several areas runs round the macros and comes out five or six levels deep. Every cell of both clock networks is a buffer or an inverter of the kit set-up's clock list (sg13g2_buf and sg13g2_inv of drive strength 2 to 16), apart from the clock gates, and delay cells serve hold repair alone. The clock gates are the one exception. The kit marks both of its integrated clock gates (sg13g2_lgcp_1 and sg13g2_slgcp_1) dont_use and names them in its synthesis and layout exclude lists, while the block needs clock gating and the kit has no other integrated gate. The kit set-up therefore keeps sg13g2_slgcp_1 on its dont-use list, so that synthesis and repair never pick it, and only the RTL places it, behind the clock-gate wrapper (89 gates). The clock-tree check fails on any other cell in a network whose master is not on the list.

Every register tap, every gate and every tap or inner gate of a split gate is a unit of the balance step, and so is each SRAM branch. The balance delays the early units towards the latest with chains of the smallest clock buffer, whose last cell is sized for its loads. Units with one feeder share one chain and leave it at the node where their own need ends, so that one chain behind a spur serves its pocket's register taps and SRAM branch, and one behind a gate buffer serves that gate's taps. The first cells of each chain take the early units' loads off the nets that the latest units share, which makes the latest units earlier before the rest is delayed. The budget is about 2.0 ns of insertion at slow against the limit of 2.7 ns. The strong buffers (buf_16) carry the trunk and the spurs, and the taps where their first wires are long. The tree builder's levels take cells up to size 8, and its leaves buf_2, buf_4, inv_2 and inv_4 for a slew of at most 0.2 ns at the slow corner, against the clock slew limit of 150 ps at the typical corner. The nine SRAMs hang on their own branches and are clocked ahead of the registers, by at most 0.58 ns at slow on the estimate that the clock-tree check reads after the clock stage, within the skew limit of 0.6 ns that counts their clock pins among the core sinks. Routing took 0.04 to 0.09 ns off that lead in release 1.3, which leaves 0.43 to 0.53 ns at slow. The early clock takes about 0.45 ns of the SRAM inputs' hold requirement at the slow corner (up to 1.1 ns on A_DIN), and delay cells at the pin edges take the rest. The registers that drive the SRAM inputs stay on the normal tree, since most have only 0.13 to 0.22 ns of hold at fast on their own inputs. reg_clk enters on the north edge and has its own small tree.

The skew at the 512x64 SRAMs is planned, so that each leads its own read-data capture registers by about the skew window. The capture registers of a line prefetch sit behind one clock gate: the integrator's serves u_grad_line, and each relaxation stage's serves both of that stage's SRAMs. After the balance, each of the four capture gates takes chain cells of the smallest clock buffer ahead of its clock pin while its earliest register is more than 0.03 ns short of the aim: the latest register outside the capture groups plus 0.05 ns, or the latest capture group where that is later. Each cell takes the size that brings the group nearest the aim, and a cell that still passes the aim by more than 0.03 ns is taken back, because a group past the aim would take the lead from every other SRAM. The capture groups are then the latest sinks, within about 0.06 ns of each other on the clock stage's estimate. Each SRAM branch then leads the latest register by 0.550 ns at slow on the clock-tree check's estimate, at most 0.560 ns, from its own node or the node above, straight or behind up to three chain cells of its own. The cap lies 40 ps under the skew limit, because the check's own route after the stage read a lead 0.03 ns above the stage's in run 33. Both steps are taken again once the clock stage's setup repair is placed, whose cell moves shifted one capture group 0.035 ns earlier and the others up to 0.04 ns later, and both come before the first hold repair. A capture path and its SRAM's part at the pocket's spur. A relaxation stage's capture gate is among the latest units even before it is delayed, because it lies two gate levels below the spur, so no chain above the stage's gate can be shared with the SRAM's. The clock-tree check reports each SRAM's lead on its own capture registers at every corner, with the path below the last common node on each side and what the derates take of it.

Timing budgets
--------------

The 512x64 SRAM gives read data 6.42 to 6.56 ns after its clock at the slow corner, 6.89 ns with the 5% derate. With the scan flop's setup of 0.32 ns and the uncertainty of 0.25 ns, a read needs 7.46 ns at zero skew, which 8.51 ns gives and 7.14 ns does not. At 140 MHz each 512x64 SRAM is therefore clocked ahead of its own capture registers, whose reads must keep at least 0.05 ns of setup slack at slow. The sign-off command's worst setup slack at 7.14 ns bounds every read, so the goal of signoff/pse_140.toml on that slack stands for the target, and each SRAM's own figure is its lead on its capture registers in the clock-tree check. A nominal lead L of the SRAM's clock on its capture registers' is worth less at sign-off, because the derates take the SRAM's clock path late and the capture registers' early below the last node that the two share. With P the clock path below that node on each side, a read keeps about

    slack = L - 0.05 (P_SRAM + P_capture) - 0.32 ns

at 7.14 ns. The skew limit of 0.6 ns counts the SRAM clock pins among the core sinks, so L is at most the skew once the capture registers are the latest sinks and the SRAM the earliest. The clock stage set it to about 0.56 ns on its estimate in release 1.4, which routing cut to 0.42 to 0.48 ns at slow in run 27, and the reads kept +0.117 ns at worst at sign-off. Release 1.6's clock stage sets it to about 0.55 ns, routing cuts it to 0.39 to 0.44 ns, and the reads keep +0.075 ns (run 34). The two paths part at the pocket's spur, P_SRAM + P_capture is 2.45 to 2.62 ns, and the derates take 0.12 to 0.13 ns of the lead. The SRAM's clock-to-output grows by about 0.07 ns if its clock slew rises from 0.06 to 0.35 ns, and the branch buffers hold it near 0.07 ns.

140 MHz is the fastest round grade that single-cycle reads of this macro allow. 150 MHz (6.67 ns) would need about 0.8 ns of nominal lead, beyond the skew limit, and would leave the coefficient read inside the shadow loop at about +0.002 ns. It would need a two-cycle read, which changes the architecture and rests on the macro holding its output through a write cycle.

On release 1.3's layout, every other setup path kept at least +0.56 ns at 7.14 ns, the input ports +1.19 ns (pix_valid), the outputs +2.33 ns, the reset recovery +1.1 ns and the coefficient reads +0.47 ns. The capture registers' own fan-out pays for their later clock and keeps +0.42 ns or more. The SRAM inputs are captured earlier, which costs setup on paths with several ns in hand and helps hold. The 64x64 SRAM gives 5.2 ns and leaves about 2.4 ns at 8.51 ns. Pixel inputs have 3.4 ns outside the block and results 3.8 ns at both grades, which leaves 4.6 and 4.4 ns inside at 8.51 ns and 3.23 and 3.03 ns at 7.14 ns, so the port registers stand at their edges. The reset, test and scan ports have a quarter of the period outside the block (2.128 ns at 8.51 ns, 1.785 ns at 7.14 ns), and one core period bounds the release of core_rst_n. Port budgets count from the mean clock arrival at the registers.

Each stage of the flow may lose setup slack at the slow corner against the stage before it up to a guard band. The bands follow from what each stage changes in the timing.

.. list-table::
   :header-rows: 1

   * - Stage
     - Guard band, ns
     - Reason
   * - placement
     - 0.5
     - placed wires and the scan muxes (about 0.18 ns a path) replace the ideal wires of synthesis
   * - clock tree
     - 0.3
     - propagated clocks replace ideal ones, within half of the skew limit
   * - global route
     - 0.6
     - global routes detour round the macro columns, and their estimate reads about 0.6 ns worse than the placement estimate
   * - detailed route
     - 0.2
     - extraction replaces the global-route estimate
   * - hold recovery
     - 0.1
     - hold cells are only removed or shrunk
   * - ECO
     - 0.1
     - an ECO round only repairs

The flow builds at 7.14 ns, where the logic keeps about 0.5 ns after placement. Placement repairs setup to at least 0.25 ns and the clock tree to at least 0.15 ns. In run 22 the stages after placement lost at most 0.02 ns on the logic and global route gained 0.16 ns, so these reserves cover the later stages with room, while the reserves of releases 1.0 to 1.3 (0.9 and 0.6 ns, the bands added up) would upsize logic that has no need of it at 7.14 ns. Until the tree is built, placement and its stage records see the planned clock as ideal latencies on the clock pins: -0.30 ns on the 512x64 SRAMs and +0.15 ns on their 430 capture registers, so that repair does not chase reads that the tree mends. The clock stage reads none of them, and neither does sign-off. Beyond the reserves, the clock tree and global route repair until their loss is within their band, and every hold repair keeps the setup target of its stage. The clock stage's loss against placement is mostly the reads, whose planned lead the placement estimate prices at about 0.45 ns.

Hold is repaired at global route and in the ECO, each time at the slow and fast corners together and on that stage's own wire estimate. The clock stage repairs only setup, because its placement estimates read hold up to 0.5 ns away from sign-off, and every change to the clock tree is made before the first hold repair. Each repair keeps a hold guard band beyond the clock's hold uncertainty, which covers how much better the stage's estimate reads than sign-off on the routed block, and mends only the ends that miss it, with the largest delay cell (dlygate4sd3_1) first. After detailed routing, the hold recovery removes or shrinks every hold cell whose paths keep the ECO band at slow and fast without it, and the ECO mends what is left. The bands were measured by ``make hold-correlation``, which times every hold endpoint with each stage's wire estimate and compares it with the sign-off run's slack on the same layout. Endpoints fall into three classes: registers that capture from a data or scan input port, SRAM inputs, and every other endpoint (register to register and output ports).

.. list-table:: Hold guard bands, ns, and the differences measured on release 1.2's layout (run 18), release 1.6's (run 35) and release 1.9's (run 43)
   :header-rows: 1

   * - Stage
     - Port captures
     - SRAM inputs
     - Other endpoints
     - Run 18 (port, SRAM, other)
     - Run 35 (port, SRAM, other)
     - Run 43 (port, SRAM, other)
   * - global route
     - 0.30
     - 0.16
     - 0.06
     - 0.13 at worst, 0.04 at the 5th percentile (1.20 at worst), 0.01 at the 5th percentile (0.10 at worst)
     - 0.12 at worst, 0.24 at worst (0.12 at the 5th percentile), 0.08 at the 5th percentile
     - 0.08 at worst, 0.13 at worst, 0.01 at the 5th percentile (0.14 at worst)
   * - ECO and hold recovery
     - 0.12
     - 0.05
     - 0.05
     - 0.02, 0.03, 0.03 at worst
     - 0.03, 0.03, 0.05 at worst
     - 0.01, 0.04, 0.04 at worst

The register band at global route covers 95% of the difference, since a band that covered the last few paths would pad thousands, and the ECO, whose band covers the worst difference on extracted wires, repairs what is left. The SRAM band at global route is the worst difference over the three layouts of run 42 whose input registers stand in front of their SRAMs' pins (0.157 ns at slow), and the ECO's SRAM band the worst on the extraction of runs 29 and 33 (0.031 ns). Earlier layouts held write data registers behind their SRAMs, where the global route's estimate of the nets round the macro read up to 1.39 ns better than sign-off at a single input (run 42, and 1.297 ns on release 1.8's layout in run 39), and on release 1.6's layout the band of 0.14 ns then used fell short of the worst difference, 0.24 ns at slow (run 35). On release 1.6's layout the register band at global route also fell 0.016 ns short at slow, where only 19 endpoints come within 0.3 ns of sign-off, and the ECO's register band 0.001 ns short at fast. Sign-off's hold slack stays positive at every corner, at least +0.044 ns on release 1.9's layout (run 43), because the ECO and the recovery judge the extraction. The port band covers the worst difference at both stages. The port captures read best in the flow because their port delays count from a reference register that the constraints choose nearest the mean clock arrival at every corner loaded. The flow loads the slow and fast corners together, and the register that suits both can differ from the one that sign-off, which loads one corner at a time, chooses. On release 1.1's layout, with hold repaired at the clock stage, the port captures read 0.55 to 0.72 ns better on placement estimates.

A port band's excess over that of the other endpoints is applied to the ports' minimum input delay while hold is repaired or judged, so that it pads only the paths from the ports. The SRAM band's excess is applied as extra hold uncertainty on the SRAMs' clock pins. Releases 1.0 and 1.1 carried the port band as extra uncertainty on the capturing registers' clock pins, which also padded every register-to-register path into them, chain 7's scan hops among them.

A hold cell is every delay cell and every buffer that a hold repair added, whatever its name (each repair records them). Setup repair also pads hold on its own with buffers named hold*, which each setup repair records as well, so that the hold recovery may remove them and the count sees them. The count on the final netlist is held to at most 4,200. Its budget by class follows the figures measured on release 1.6's layout (run 34):

.. list-table::
   :header-rows: 1

   * - Class
     - Budget
     - Measured
     - Reason
   * - reg_clk paths
     - 2,590
     - 2,560
     - 963 scan hops on chain 7, the 17 spare flops on reg_clk among them, each about 0.43 ns short at fast under reg_clk's 0.6 ns uncertainty, which two dlygate4sd3_1 give, and a third cell on about a third of them for reg_clk's skew
   * - SRAM inputs
     - 1,100
     - 1,076
     - 678 pins, A_DIN needing up to 1.05 ns at slow, of which the early SRAM clock covers about 0.45 ns, and the global-route band of 0.16 ns
   * - core_clk registers
     - 260
     - 238
     - the measured count with room, the setup repairs' own hold buffers from before the tree among them
   * - other logic and ports
     - 250
     - 199
     - the rest of the limit of 4,200

Release 1.4's layout held 2,507, 1,009, 378 and 216 against budgets of 2,530, 1,030, 400 and 240 (run 27). Releases 1.2 and 1.3 held budgets of 2,400, 900, 500 and 400 and did not count the buffers of setup repair, and release 1.3's reg_clk and SRAM classes (2,447 and 933) stood over them. The clock networks hold no delay cells.

Parasitics
----------

Until extraction, the flow estimates parasitics from per-layer wire and via values that the kit set-up derives from the kit's extraction rules for each corner. On the routed block these values are compared with OpenRCX at the slow corner, within the limits below.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Judged on
     - Limit
   * - wire capacitance, summed by signal layer (Metal2 to Metal5)
     - signal nets over 100 um with at least 80% of their length on that layer
     - within 10% of OpenRCX
   * - data arrival
     - the 200 worst setup paths
     - within 5% of OpenRCX

Every signal layer must have at least one net to judge, and a layer without one fails the comparison. For each layer the RC correlation check reports the number of nets behind its figure and the 5th percentile, median and 95th percentile of the per-net capacitance ratio.

The kit set-up's wire capacitance assumes that each further track beside a wire holds a neighbour with a chance of a quarter (the neighbour share), or 0.16 on Metal2, and that the next signal layer up covers half of the wire's length (the cover share). The shares were fitted on routed layouts of pse_top with this comparison, Metal2's on the 1,231 nets of 30 um and more that run mostly on Metal2 in layout D of run 42, where the quarter read 1.123. The layout that the block signs off is judged on its own nets over 100 um, so the per-layer figure is measured on a block of the same design as the fit but not on the same wires. Every new layout must be compared again. Single nets spread far more widely than the layer sums, so the 10% limit applies to the sums only.

ECO 1: every shadowed pixel flagged
-----------------------------------

Release 1.1 widened the shadow flag (see Classifier) by a functional ECO on release 1.0's routed block, with release 1.0's sources, constraints and flow scripts as they were signed off. The change to the RTL, the reference model, the testbench and the expected results is one patch (eco/shadow_flag.patch). Release 1.2 folded the patch into the sources, so the RTL below is release 1.1's, and implemented it again from synthesis. The rest of this section describes release 1.1's layout.

The flag is formed at classification as not dark, not a drain slot and any channel low, from the same low and dark tests that the case uses. It travels from C1 to C4 in four registers of its own (c1_flag_q to c4_flag_q), beside the packed C1 to C4 words, so that no register of release 1.0 changes its name. They are clocked by the loop's gated clock and load on the same advance as the case, so a stalled pixel keeps its own flag. The substituted pixel's shadow bit in L1 takes the flag from C4 in place of "case not 0". No port, register of the register file, memory, clock or budget changes.

In the layout the flag is made from nets of release 1.0's netlist that already carry the low and dark tests, so the threshold products are not copied: four gates and the four flops are added and the one gate that formed the old flag is removed. Every other cell stays where it was. Each new flop hangs on a leaf of the loop gate's tree that keeps at most eight sinks, and joins one of the four shortest core chains, so the core chains stay within one flop of each other (1,102 or 1,103 flops). The layout flow's ECO stage and its checks are described in the flow reference (Functional ECOs). Release 1.1 was signed off under the same limits as release 1.0, with a frozen table on release 1.0's routed block and bounds on the cells added and removed and on the nets rerouted (signoff/pse_shadow_flag.toml in release 1.1's commit).

ECO 2: coefficient write refused flag
-------------------------------------

Release 1.7 is release 1.6's routed block with ECO 2, made in metal alone on the spare cells. It adds STATUS bit 14 (COEF_REFUSED) and the metal revision in ID, as the interface specification states them. The RTL and testbench changes are one patch (eco/coef_refused.patch), which release 1.7's flow applied to a copy of release 1.6's sources, and release 1.7 was built from release 1.6's final database, whose DEF was checked against the signed-off sum first. Release 1.8 folded the patch into the sources and implemented the block again from synthesis, and the ECO's make rules and scripts run at release 1.7's commit. The rest of this section describes release 1.7's layout.

Function
~~~~~~~~

In the RTL the change is one reg_clk register beside refused, bit 14 of the status value and the ID constant:

.. code-block:: systemverilog

   coef_refused <= (refuse && (is_coef_reg || is_coef_cmd)) || (coef_refused && !status_clear[14]);

refuse is 1 only for addresses that can be refused, so the coefficient match is the same as addr_sample[7:3] = 00100. No port, clock, memory, budget or crossing changes.

Terms
~~~~~

The layout takes its terms from release 1.6's netlist, found by simulation from the registers that use them, and builds only the difference. Each term is a net whose value equals the RTL expression on the same values of the register file's registers, searched in the fan-in of the register named.

.. list-table::
   :header-rows: 1

   * - Term
     - Traced from
     - Net
   * - refuse
     - the gate at refused's D
     - NOR of _00929_ and _00764_, two inputs of that gate
   * - coefficient address match
     - refused's D
     - _00770_, inverted
   * - STATUS write strobe (accept of a STATUS write)
     - refused's D, through the bit 9 clear
     - _04601_, inverted
   * - wdata_sample[14]
     - the register's output buffers
     - net19046, behind two hold buffers
   * - STATUS read select, no write
     - reg_rdata[9]'s D
     - _02465_
   * - ID read select, no write
     - reg_rdata[0]'s D
     - _02454_

The read data registers are reached on their input chains. Bits 0 and 1 are changed ahead of the last delay cell of their chain (nets net19049 and net19176), so the ID select reaches D through that cell, and bit 14 at D (net18710). Each of these nets loses its old load and is routed again, which is allowed only for a net wired on Metal1 to Metal3. A dropped term (the old ID's bit 0) is cut with a mux2 whose other input is on a tie cell of the group.

Choice of spares
~~~~~~~~~~~~~~~~

The spares are taken from one group, west_14 in the west strip's register area, whose flop_1 is on reg_clk. A group with a used cell no longer counts as complete, and its flops leave the flop reaches. Each of the 17 groups with a reg_clk flop was tried alone on release 1.6's layout with the placement targets check, and only west_14 keeps all three reaches of release 1.6. Every other one leaves row sites, core_clk registers or reg_clk registers beyond 250 um (west_20, the group nearest the register file, leaves 244 row-site points up to 277.9 um away). One group holds all the gates that the change needs, so no second group is used.

.. list-table::
   :header-rows: 1

   * - Cell
     - Function
   * - or2_0
     - refusal, inverted: OR of _00929_ and _00764_
   * - o21ai_0
     - COEF_REFUSED next state
   * - inv_0
     - STATUS write strobe
   * - nand2_0
     - STATUS bit 14 clear, inverted (strobe and wdata_sample[14])
   * - nand2_1
     - hold term, inverted (COEF_REFUSED and no clear)
   * - flop_1
     - the COEF_REFUSED register
   * - dly_0, dly_1
     - hold delay on the register's output
   * - a21oi_0, inv_1
     - read data bit 14 with STATUS bit 14
   * - mux2_0
     - read data bit 0 without the ID's old bit (input A1 on tielo_1)
   * - mux2_1
     - read data bit 1 with the ID's new bit (input A1 on tiehi_0)

The next state is o21ai(or2(_00929_, _00764_), _00770_, nand2(delayed COEF_REFUSED, nand2(inv(_04601_), net19046))), which is refuse and the coefficient match, or COEF_REFUSED without a bit 14 clear. The register keeps its clock, SCE and SCD, so the reg_clk tree and chain 7 keep their order and length, and its RESET_B goes to net12623, the leaf of the register side's reset tree (rooted at _00761_) nearest the group with at most seven loads (209 um away, eight loads after the ECO). The cells' list, with each function, is the ECO's used spare list (reports/eco_spares.tsv), which the spare list view repeats in its use column.

After the ECO, 48 groups are complete. The reach of row sites to a complete group stays 246.2 um, of core_clk registers to a core_clk spare flop 241.1 um, and of reg_clk registers to a reg_clk spare flop 232.7 um, as in release 1.6. The remaining reach of each kind, from a row site to the nearest unused cell of that kind (to a register of the flop's clock for the flops), is reported by the placement targets check and not held:

.. list-table::
   :header-rows: 1

   * - Kind
     - Unused cells
     - Worst reach, um
   * - nand2, nor2, inverters, mux2, delay cells
     - 96, 98, 96, 96, 96
     - 248.2, 247.6, 247.8, 248.8, 248.1
   * - xor2, a21oi, o21ai, and2, or2, buf_4
     - 49, 48, 48, 49, 48, 49
     - 249.4, 258.5, 256.1, 253.7, 251.3, 251.5
   * - flops on core_clk, on reg_clk
     - 81, 16
     - 241.1, 232.7

The kinds that a group holds once are measured to the cell, which lies off the group's centre, so a few row sites near the die's east edge are just over 250 um from one, as in release 1.6.

Hold
~~~~

The new paths are on reg_clk, whose hold uncertainty is 0.6 ns. The register's own loop and its output into reg_rdata[14] run through its two delay cells. The terms into its D are the refused register's own, with one more gate, and the ID select reaches bits 0 and 1 through their existing delay cells.

.. list-table::
   :header-rows: 1

   * - Endpoint
     - Worst hold path from
     - Slack at fast, ns
     - Setup slack at slow, ns
   * - flop_1/D (COEF_REFUSED)
     - its own output, through dly_0 and dly_1
     - +0.244
     - +11.40
   * - reg_rdata[14]/D
     - write_sample, through the STATUS read select
     - +0.189
     - +8.40
   * - reg_rdata[0]/D
     - write_sample, through the ID read select, mux2_0 and hold19440
     - +0.351
     - +9.27
   * - reg_rdata[1]/D
     - write_sample, through the ID read select, mux2_1 and hold19567
     - +0.367
     - +9.72

The figures are the sign-off command's, in the functional mode of the 117.5 MHz configuration. The register's loop is the same as that of refused, which release 1.6 pads with two hold cells on its output, so the loop and the read of the register run through the group's two delay cells. The STATUS read select arrives at 1.01 ns at fast in release 1.6's own timing and needs none. The ECO's two delay cells count in the hold cell limit (4,075 hold cells, 2 of them spare delay cells).

Routing and masks
~~~~~~~~~~~~~~~~~

A changed net is a new net, a net that lost a pin (routed again whole), or an existing net that only gained a load (tapped). ECO 2 has 11 new nets, 8 routed again (net18710, net19049, net19176 and the group's five tie nets) and 9 tapped. The router moves neighbouring wires and clock trunks in an incremental route of a routed block, so the changed nets are routed in a scratch session opened from the edited DEF, in which every other net (57,849) is special, with its shapes as special wires. Only the changed nets are routed there, on Metal2 and Metal3 with vias down to the pins. A tapped net keeps its wiring: its new loads form a branch net whose other end is a pin on the net's own Metal2 or Metal3 segment nearest the first new load, and the branch joins the net there. The group's flop output, whose net has no such segment, is joined at its driver. The branches' routes lose any piece that lies inside that segment. The wiring is then encoded into the edited database, so that the order of nets, pins and cells stays release 1.6's, and every unchanged net's wiring is compared with release 1.6's DEF, which must hold it byte for byte.

.. image:: eco2_cells.png
   :width: 600
   :alt: group west_14 of the spare cells, with the twelve used cells in magenta and the changed nets in yellow

The picture (drawn by flow/lib/eco_picture.tcl from the ECO's final DEF) shows group west_14 with its used cells in magenta and every changed net in yellow, the tapped nets with all their wiring. The changed nets take 5,321 um of wire (1,332 um on Metal2 and 3,989 um on Metal3) and 199 vias, routed in 6 s. No net is routed above Metal3. The GDS then differs from release 1.6's on Metal1 (the vias' bottom enclosures), Via1, Metal2, Via2 and Metal3 alone, five masks, and every base layer and Metal4 and above are release 1.6's. The sign-off command's [frozen] table holds the cells, the clock tree, the pins and the outline, and every layer above Metal3.

Views
~~~~~

The LEF view and the three constraint views are release 1.6's byte for byte. The constraint views are release 1.6's resolved constraints, read again on the ECO's layout, because the clock tree and the ports are frozen. Resolving the constraints anew picks as the ports' reference the register nearest the mean clock arrival, and the ECO's new wires moved core_clk's mean by about 0.16 ps, enough to pick entry[48] of u_integrate.u_fetch for entry[38], which lies 0.13 ps from it.

The timing views are held to release 1.6's within 0.02 ns or 0.5% at every point of every table (make eco-compare-views). The largest change is +9.7 ps at slow (reg_wdata[24] setup), +5.9 ps at typical and +3.6 ps at fast. A clock's minimum period in the timing views is the block's worst internal path of that clock, so it is held to the clock's period instead. reg_clk's grew from 10.19 to 11.05 ns at slow on the new register-file paths, against its 20 ns period, and core_clk's is unchanged.
