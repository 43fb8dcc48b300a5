Rainiera-PSE interface specification
====================================

This is what is seen at the ports and registers of ``pse_top``. The arithmetic behind the results is in the Rainiera-PSE specification.

Ports
-----

Every output is driven straight from a register, and no ready signal passes combinationally from one port to another.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Function
   * - core_clk
     - in
     - 1
     -
     - west
     - core clock, 117.5 MHz
   * - core_rst_n
     - in
     - 1
     - async
     - west
     - core reset, active low
   * - pix_valid, pix_ready
     - in, out
     - 1, 1
     - core_clk
     - west
     - pixel handshake
   * - pix_r, pix_g, pix_b
     - in
     - 12 each
     - core_clk
     - west
     - samples of one pixel, unsigned
   * - pix_sof, pix_eol
     - in
     - 1, 1
     - core_clk
     - west
     - first pixel of a frame, last pixel of a line
   * - res_valid, res_ready
     - out, in
     - 1, 1
     - core_clk
     - east
     - result handshake
   * - res_height
     - out
     - 16
     - core_clk
     - east
     - height, signed, Q11.4 (1/16 of the pixel pitch)
   * - res_albedo
     - out
     - 12
     - core_clk
     - east
     - albedo, unsigned
   * - res_shadow
     - out
     - 1
     - core_clk
     - east
     - the pixel is not dark and has at least one low channel, at any x (release 1.0: a channel of this pixel was replaced); see the specification's Classifier section
   * - res_sof, res_eol
     - out
     - 1, 1
     - core_clk
     - east
     - first result of a frame, last result of a line
   * - reg_clk
     - in
     - 1
     -
     - north
     - register clock, 50 MHz
   * - reg_rst_n
     - in
     - 1
     - async
     - north
     - register reset, active low
   * - reg_req, reg_ack
     - in, out
     - 1, 1
     - reg_clk
     - north
     - request and acknowledge
   * - reg_write
     - in
     - 1
     - reg_clk
     - north
     - 1 for a write
   * - reg_addr
     - in
     - 8
     - reg_clk
     - north
     - word address
   * - reg_wdata, reg_rdata
     - in, out
     - 32, 32
     - reg_clk
     - north
     - data
   * - scan_en, test_mode
     - in
     - 1, 1
     -
     - south
     - scan shift enable, test mode; 0 in functional use
   * - scan_in, scan_out
     - in, out
     - 8, 8
     -
     - south
     - scan chains

Pixel and result streams
------------------------

A pixel moves when pix_valid and pix_ready are both 1 at a rising edge of core_clk, and a result when res_valid and res_ready are. A result, once offered, stays on res_* unchanged until it is taken. The sender of pixels may raise or drop pix_valid in any cycle. The receiver of results may hold res_ready low for any time, and the engine then stops taking pixels once its buffers are full.

The engine gives exactly one result for every pixel of each frame as the specification defines frames (after padding and discarding), in raster order. Results do not depend on the timing of pixels or of res_ready.

res_shadow of a result is 1 when its pixel is not dark and at least one of its channels is low, at any x, whatever the number of low channels; a padded pixel gives 0 (the specification's Classifier section gives the tests). This is the rule of release 1.1. In release 1.0, res_shadow was 1 only for a pixel with exactly one low channel, not dark and at x of 8 or more, which is the pixel whose channel was replaced. The other result fields are the same in both releases.

Throughput: with res_ready held at 1, a frame of full 1,024-pixel lines is taken at one line every 1,040 core cycles or faster, measured between the first accepted pixels of consecutive lines, provided the next frame starts at least one line period after the last line of the previous one.

Register port
-------------

An access is a four-phase handshake on reg_clk. The master raises reg_req with reg_write, reg_addr and reg_wdata stable, and holds them until reg_ack is 1. The engine raises reg_ack, with reg_rdata valid for a read, two or three cycles after it first samples reg_req high, and holds it until it samples reg_req low. It then drops reg_ack within two cycles. The next request may start once reg_ack is 0. The register side leaves reset on the second reg_clk edge after reg_rst_n rises, through its synchronizer, and a request raised before then is first sampled on the next edge. No access waits for the core clock, so the port never hangs. A write to an undefined address is ignored and a read returns 0. reg_rdata is 0 after a register reset and from a write's acknowledge until the next read, and otherwise keeps the data of the last read.

Registers
---------

Addresses are word addresses. Fields not listed read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Bits
     - Access
     - Reset
     - Function
   * - 0x00
     - ID
     - 31:0
     - RO
     - 0x50534532
     - block identifier; it reads 0x50534532 (PSE2) from release 1.7, the first metal revision, and read 0x50534531 (PSE1) up to release 1.6
   * - 0x01
     - CTRL
     - 0 RUN, 1 ABORT
     - RW, W1
     - 0
     - RUN starts and stops the engine; writing 1 to ABORT closes the open frame (reads 0)
   * - 0x02
     - STATUS
     - see below
     - RO, W1C
     - 0x0000_0008
     - state and sticky errors
   * - 0x04
     - WIDTH
     - 10:0
     - RW, config
     - 1024
     - pixels per line, even, 16 to 1,024
   * - 0x05
     - HEIGHT
     - 11:0
     - RW, config
     - 1024
     - lines per frame, 2 to 4,095
   * - 0x06
     - ZONE_X01
     - 10:0 ZX0, 26:16 ZX1
     - RW, config
     - 256, 512
     - zone boundaries in x
   * - 0x07
     - ZONE_X2
     - 10:0 ZX2
     - RW, config
     - 768
     - zone boundary in x
   * - 0x08
     - ZONE_Y01
     - 11:0 ZY0, 27:16 ZY1
     - RW, config
     - 256, 512
     - zone boundaries in y
   * - 0x09
     - ZONE_Y2
     - 11:0 ZY2
     - RW, config
     - 768
     - zone boundary in y
   * - 0x0A
     - THRESH
     - 7:0 T_R, 15:8 T_G, 23:16 T_B
     - RW, config
     - 32, 32, 32
     - chromaticity thresholds, in 1/256
   * - 0x0B
     - DARK
     - 13:0
     - RW, config
     - 64
     - dark level for r + g + b
   * - 0x0C
     - NZ_MIN
     - 13:0
     - RW, config
     - 2048
     - least nz in Q1.14; values below 1,024 act as 1,024
   * - 0x0D
     - LEAK_SHIFT
     - 3:0
     - RW, config
     - 6
     - leak of the seed integration; 0 turns it off
   * - 0x0E
     - RELAX_W01
     - 8:0 W0, 24:16 W1
     - RW, config
     - 256, 256
     - relaxation weights of stages 0 and 1, in 1/256
   * - 0x0F
     - RELAX_W2
     - 8:0 W2
     - RW, config
     - 256
     - relaxation weight of stage 2
   * - 0x10 to 0x18
     - FWD0 to FWD8
     - 11:0
     - RW, config
     - 1024 on FWD0, FWD4, FWD8, else 0
     - forward matrix, signed Q2.10, row-major
   * - 0x20
     - COEF_ADDR
     - 5:0
     - RW, coefficient
     - 0
     - coefficient word address {zone, case}
   * - 0x21 to 0x24
     - COEF_DATA0 to COEF_DATA3
     - 31:0
     - RW, coefficient
     - 0
     - bits 31:0 to 127:96 of the staged coefficient word
   * - 0x25
     - COEF_CMD
     - 0 WRITE, 1 READ
     - W1, coefficient
     - 0
     - WRITE stores COEF_DATA at COEF_ADDR, READ loads the word at COEF_ADDR into COEF_DATA, and WRITE wins if both are 1 (reads 0)

STATUS bits:

.. list-table::
   :header-rows: 1

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - IDLE
     - RO
     - the core last reported itself stopped: RUN clear in the core, no frame open and every unit empty, with no pixel taken while running left in the ingress. Pixels taken and discarded while RUN is 0 in the core leave it at 1, so the engine can be configured while a sensor streams.
   * - 1
     - CORE_IN_RESET
     - RO
     - the core reset is asserted, as the register side sees it through two reg_clk synchronizer stages. It is set on the second reg_clk edge after core_rst_n falls and cleared on the second reg_clk edge after it rises, whatever the register reset does.
   * - 2
     - COEF_BUSY
     - RO
     - a coefficient command is on its way to the core or back
   * - 3
     - SYNC_PENDING
     - RO
     - the register side waits for a status that the core sent after the last CTRL write or reset
   * - 8
     - CORE_RESET
     - W1C
     - a core reset has been seen, set on every reg_clk edge while CORE_IN_RESET is 1
   * - 9
     - REFUSED
     - W1C
     - an access was refused (see below)
   * - 10
     - SHORT_LINE
     - W1C
     - a line ended early and was padded
   * - 11
     - LONG_LINE
     - W1C
     - a line other than the last had no pix_eol at x = WIDTH-1, whether or not excess pixels followed
   * - 12
     - EARLY_SOF
     - W1C
     - a start of frame closed an open frame, which was padded
   * - 13
     - NO_SOF
     - W1C
     - a pixel arrived with no frame open and was discarded
   * - 14
     - COEF_REFUSED
     - W1C
     - a write to a coefficient register was refused (see below); from release 1.7, and always 0 up to release 1.6

The engine counts as stopped when RUN is 0, IDLE is 1, and CORE_IN_RESET and SYNC_PENDING are 0. A write to a configuration register or a coefficient register while the engine is not stopped, a COEF_CMD write while COEF_BUSY is 1, and a CTRL write while CORE_IN_RESET is 1 complete at once without effect and set REFUSED. Reads are never refused. A write is decided by the state just before the edge on which it acts, which a read in the same slot returns. Configuration written while stopped reaches the core before RUN does, so no frame mixes two settings. A frame open when RUN is cleared is finished, with its results, before the core reports IDLE. With no frame open the core stops as soon as its units are empty. A pixel taken while RUN was 1 in the core counts as unfinished work until it has left the ingress, so it keeps IDLE at 0 and holds back the loading of configuration, even where it is then discarded.

COEF_REFUSED (STATUS bit 14, from release 1.7) is set on the edge on which a write to any coefficient register (COEF_ADDR, COEF_DATA0 to COEF_DATA3 or COEF_CMD, addresses 0x20 to 0x25) is refused, whatever the cause: the engine not stopped (RUN 1, IDLE 0, CORE_IN_RESET 1 or SYNC_PENDING 1), or COEF_BUSY 1 for a COEF_CMD write. REFUSED is set by the same write, as before. A refused configuration write or CTRL write sets REFUSED alone and leaves COEF_REFUSED as it was. Addresses 0x26 and 0x27 are not registers: a write to them is never refused and never sets either bit. Reads never set it. COEF_REFUSED stays set until a STATUS write with bit 14 at 1 clears it, on the edge on which that write takes effect; a STATUS write with bit 9 at 1 and bit 14 at 0 clears REFUSED alone, and bit 14 at 1 with bit 9 at 0 clears COEF_REFUSED alone. A register reset clears it, and a core reset alone leaves it as it was. STATUS reads 0x0000_0008 after a register reset while the core is running, as in release 1.6. Up to release 1.6, bit 14 read 0 and a refused coefficient write set REFUSED alone, so software could not tell a lost coefficient word from a lost setting. A refused COEF_ADDR or COEF_DATA write loses its word as surely as a refused COEF_CMD write, because a later command can be accepted once SYNC_PENDING clears and then stores stale data.

A coefficient command is acknowledged at once and sets COEF_BUSY. It uses COEF_ADDR and COEF_DATA as they stand when it is written, and later writes change only the registers. COEF_BUSY clears when the core has carried it out. The word of a READ replaces all of COEF_DATA on the edge on which COEF_BUSY clears, and a COEF_DATA write that acts on that edge is lost.

Clock-domain crossing
---------------------

The register side carries a snapshot of RUN, an abort count bit, the whole configuration and the pending coefficient command to the core by a toggle handshake, and the core answers with its status, its line-error events since its last answer and the read coefficient word. The register side starts a new transfer as soon as the previous one is answered, so status is never more than one snapshot interval old (see Crossing timing). The snapshot is held stable until it is answered. The core loads configuration only while it is stopped. Within one transfer it applies the configuration and a coefficient command before RUN. Each toggle passes three synchronizer stages and the other domain's reset at most two, so a reset is always seen before the toggle that it clears.

Crossing timing
~~~~~~~~~~~~~~~

The figures below hold for a core_clk period of 6.5 to 10 ns with reg_clk at 20 ns. They count reg_clk edges and follow from the synchronizer stages and the core's cycles in the RTL, with each synchronizer stage taking a changed input on the first edge of its own clock after the change. ``make check-crossing-timing`` measures every figure inside the RTL at the four periods, eight reg_clk offsets each, and fails where a measured range is not the stated one. A register access acts on the reg_clk edge after the one that first samples reg_req high: a write takes effect on that edge, and a read returns the state just before it. reg_ack rises one edge later, so it comes two cycles after the first sampling edge in this release.

The register side launches a snapshot on a reg_clk edge by toggling its request. A write is carried by the first snapshot launched at least one edge after the write took effect. The core sees the request after its three synchronizer stages, decides in two core cycles and answers on the next edge. A coefficient command adds five core cycles, in which the command is issued, the coefficient memories are accessed and the word is read back. The answer toggle passes three register-side stages, the answer fields are loaded on the next edge, and STATUS shows the answer, with the next snapshot launched, on the edge after that.

Let x be the time from the launch edge to the core edge that toggles the answer: x = d + 5 Tc without a command and x = d + 10 Tc with one, where Tc is the core period and d, with 0 < d <= Tc, is the time from the launch to the first core edge that samples the request (d = Tc where a core edge falls exactly on the launch edge, since that edge still samples the old request). The snapshot interval, from one launch to the next, is 5 + floor(x / 20 ns) reg_clk cycles, and the round trip, from the launch to the edge on which the register side loads the answer, is one cycle less. The phase of the two clocks sets d, and it drifts from one transfer to the next unless the periods have a small common multiple.

Transfers run back to back, so a snapshot is always in flight, and a write goes with the first snapshot launched at least one edge after it takes effect. A coefficient command takes effect on edge A and is launched on edge L, at least one edge and at most the interval in flight later (a snapshot interval without a command, since a second command is refused while COEF_BUSY is 1), because a snapshot launched on edge A does not yet hold it. COEF_BUSY clears when the answer to that snapshot reaches STATUS, which is one command interval after L. Its duration D counts the edges from A to the edge on which COEF_BUSY clears. Since a write and a read both act on the edge after their first sampling edge, a STATUS read first sampled k edges after the COEF_CMD write was first sampled returns COEF_BUSY = 1 for k from 1 to D, and 0 after. A CTRL write sets SYNC_PENDING in the same way and clears when the answer to the snapshot that carries it reaches STATUS. Its duration lies between one edge plus the shortest interval and the interval in flight plus the interval that carries the write. A coefficient command can ride in one of the two, and then its interval counts.

.. list-table::
   :header-rows: 1

   * - Figure, in reg_clk cycles
     - 6.5 ns
     - 7.14 ns
     - 8.51 ns
     - 9.97 ns
     - 6.5 to 10 ns
   * - round trip, no command
     - 5
     - 5 to 6
     - 6
     - 6
     - 5 to 7
   * - round trip, with a command
     - 7
     - 7
     - 8
     - 8 to 9
     - 7 to 9
   * - snapshot interval, no command
     - 6
     - 6 to 7
     - 7
     - 7
     - 6 to 8
   * - snapshot interval, with a command
     - 8
     - 8
     - 9
     - 9 to 10
     - 8 to 10
   * - COEF_BUSY, from the write taking effect to clearing
     - 9 to 14
     - 9 to 15
     - 10 to 16
     - 10 to 17
     - 9 to 18
   * - SYNC_PENDING after a CTRL write, no command in either snapshot
     - 7 to 12
     - 7 to 14
     - 8 to 14
     - 8 to 14
     - 7 to 16
   * - SYNC_PENDING after a CTRL write, a command in one of them
     - 7 to 14
     - 7 to 15
     - 8 to 16
     - 8 to 17
     - 7 to 18
   * - SYNC_PENDING after a core reset, from the edge on which CORE_IN_RESET clears
     - 7
     - 7 to 8
     - 8
     - 8
     - 7 to 9
   * - SYNC_PENDING after a register reset, from the edge on which the register side leaves reset
     - 9
     - 9 to 10
     - 10
     - 10
     - 9 to 11

After a core reset, the register side sees the release on the second reg_clk edge after core_rst_n rises (CORE_IN_RESET clears) and launches on the next edge. After a register reset with the core running, it launches on the third edge after it leaves reset. Both first snapshots carry no command.

In core cycles, the longest transfer, a snapshot interval with a command at the table's upper end for the period, lasts 25 cycles at 6.5 ns, 23 at 7.14 ns, 22 at 8.51 ns, 21 at 9.97 ns and 20 at 10 ns, rounded up to whole cycles. A sequence that must place an event in every core cycle of a transfer spans that many cycles from the launch, and the launch itself lies up to the longest snapshot interval without a command after the write that the transfer carries.

In the last column, a snapshot interval of 8 cycles without a command, and the upper ends that follow from it (COEF_BUSY 18, SYNC_PENDING 16 and 18, and 9 and 11 after resets), occur only at 10 ns when a core edge falls exactly on a reg_clk edge. In silicon a synchronizer stage can take an input that changes at its sampling edge one edge later. That adds up to one core cycle to x and one reg_clk cycle to each interval, so a system that waits on these bits should allow two cycles beyond the upper ends.

Resets
------

Each reset must be held low for at least 80 ns (four reg_clk periods). That covers two synchronizer stages and one sampling cycle of the slower clock, so that the other domain sees every reset, plus one cycle to clear the handshake. Both may be asserted together, in any order and at any time.

.. list-table::
   :header-rows: 1

   * - Event
     - Core side
     - Register side
   * - core_rst_n low
     - Every core register is reset at once, so pix_ready and res_valid are 0. The core leaves reset on the second core_clk edge after core_rst_n rises, through its synchronizer, as the register side does on reg_clk, and first acts on the third edge, on which pix_ready rises. Pixels and results in flight and the open frame are lost. The core holds the reset values of the configuration and RUN = 0. It counts itself stopped from the ninth core_clk edge after core_rst_n rises. A snapshot whose request it takes earlier is answered with IDLE = 0 and loads no configuration, and the configuration loads with the next snapshot. The coefficient memory keeps its words. A WRITE that the reset cuts is stored if its word had reached the memory's input registers, one core_clk edge after the core issued it, when core_rst_n fell, and is lost otherwise.
     - CORE_IN_RESET is set on the second reg_clk edge after core_rst_n falls. On the next edge CORE_RESET is set, RUN is cleared, a pending coefficient command is cancelled (COEF_BUSY clears, COEF_DATA keeps its value) and SYNC_PENDING is set. A write that acts on either of the first two edges is decided as if the core were running, so a write taken there is kept, and a RUN that it sets is cleared with the others. In silicon the first stage can take a fall that comes just before its sampling edge one edge later, and everything here then happens one edge later. The handshake restarts after the release and sends the whole register file. The register port keeps working.
   * - reg_rst_n low
     - The core keeps running with its settings and ignores the handshake while it sees the register reset. It then receives RUN = 0 and the reset values, finishes an open frame and loads the reset values once stopped. The coefficient memory keeps its words. A WRITE that the core had issued to the memory before it saw the register reset is stored, and one that it had not is dropped.
     - Every register is reset at once and reg_ack is 0 until the release. SYNC_PENDING is 1 after the release until the core answers. CORE_IN_RESET keeps following core_rst_n.
   * - both low
     - as for the core reset
     - as for the register reset

After a core reset the register side clears RUN and sends the configuration again, so the core's settings always equal the register file once SYNC_PENDING has cleared and the engine is stopped. The register side launches the first snapshot on the third reg_clk edge after core_rst_n rises, at least 40 ns after the rise, and the core takes it on its fourth edge after the launch. Where five core_clk periods exceed 40 ns, as at 117.5 MHz, that can be the eighth edge after the rise, so STATUS can show SYNC_PENDING 0 with IDLE 0 for one snapshot interval, in which configuration and coefficient writes are refused. At 140 MHz the first snapshot always reaches the core in time to load. After a register reset alone the core finishes its frame with the old settings, then takes the reset values. Either reset clears COEF_BUSY whether or not a WRITE that it cut was stored, so software repeats a WRITE that was pending.

The first access after a release is served as any other. Right after a release SYNC_PENDING is 1, so a configuration write in the first cycle is refused and sets REFUSED, and a read returns the register's value. While the core reset is held, STATUS reads 0x0000_010A (CORE_IN_RESET, SYNC_PENDING and CORE_RESET) from the first slot after a register reset, so a CTRL write in that slot is refused, which sets REFUSED and leaves RUN at 0. Pixels offered right after a core reset are accepted and discarded, because RUN is 0.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - write to a W1C bit in the cycle in which its event arrives
     - the bit stays set
   * - configuration or coefficient write acting on the edge on which SYNC_PENDING clears or IDLE rises, COEF_CMD write acting on the edge on which COEF_BUSY clears, or CTRL write acting on the edge on which CORE_IN_RESET clears
     - refused
   * - RUN set while a coefficient command is pending
     - the command is carried out first
   * - ABORT and RUN = 0 in one write
     - the open frame takes the pixels taken before the write reached the core, is padded, and the core stops after it
   * - RUN = 0 reaches the core while pixels taken while running wait in the ingress
     - they are handled as taken while running, and IDLE stays 0 until they have left the ingress and any frame that they open is finished
   * - pixel with pix_sof in the middle of a frame, taken while running, and an ABORT that reaches the core after it
     - the old frame is padded and EARLY_SOF is set. The pixel opens the new frame, which the ABORT closes after the pixels taken before it and pads. Pixels without pix_sof taken after the ABORT find no frame open and are discarded, and set NO_SOF if taken while running.
   * - pixel with pix_sof in the middle of a frame, taken while RUN is 0
     - the frame is padded, EARLY_SOF is set, and no new frame opens. The pixel is discarded.
   * - configuration write while the snapshot is in flight
     - goes with the next snapshot (refused if the engine is not stopped)
   * - both resets at once
     - both sides start from reset values, as after a power-up

Test ports
----------

scan_en and test_mode are 0 in functional use. In shift mode both are 1, both clocks run at 25 MHz, every clock gate is open and every SRAM is deselected. scan_in[i] feeds chain i and scan_out[i] ends it. Chains 0 to 6 are on core_clk and chain 7 on reg_clk.
