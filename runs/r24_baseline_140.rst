Run 24: release 1.3's layout at 140 MHz
=======================================

Release 1.3's final layout (DEF md5 82fe0408..., runs/release_1_3_def.md5) was timed under the new configuration of the 140 MHz grade, signoff/pse_140.toml with core_clk at 7.14 ns, at commit 8f2949c: ``signoff run signoff/pse_140.toml --only timing,design``. Nothing was built again.

Only the 64 reads of the integrator's line memory fail setup, at slow::

    FAIL  slack        38 of 39 items passed, 113 s
            fail setup/func/slow_1p08V_125C: -0.095651 ns (at least 0), u_integrate.u_grad_line.u_sram/A_DOUT[23]
            to u_integrate.u_fetch.capture[23]$_DFF_P_/D; 64 of 18082 endpoints miss, by 5.509 ns in all
    figures: period_ns=7.14 setup_slack_ns=-0.095651 hold_slack_ns=0.0441

The path shows why. The SRAM's clock comes through the pocket's spur (0.826 ns) and seven balance cells to 1.840 ns, late, and the capture registers' through the same spur, the integrator's clock gate, its gate buffer, the capture gate and three tree levels to 1.872 ns, early. The two share only the path to the spur, so the derates take about 0.1 ns of a lead of about 0.2 ns, and the capture registers are not among the latest sinks, since the balance left their unit between the target and the latest unit. The clock-tree check gives the same picture on release 1.3's routed layout: the grad line SRAM leads its 64 capture registers by 0.217 ns at slow, worth 0.110 ns after the derates, and the relaxation stages' SRAMs lead theirs by 0.33 to 0.43 ns.

The design, parasitics, electrical, corners, constrained, exceptions, clocks and sdc checks passed. The other groups were not run.

Release 1.3's global-route repair
---------------------------------

Release 1.3's global-route stage inserted 779 buffers against release 1.2's 295, which added 2,685 of the 2,958 um2 by which its cell area grew. The logs of both releases (5_1_grt.log) and the DEFs of their clock and global-route stages were read, and the global-route steps up to the first setup repair were replayed read-only on copies of each release's 4_cts.odb, which gave the logs' counts exactly.

The extra buffers come from the first setup repair of the stage, not from hold repair (3,628 and 3,634 delay cells) or repair_design (118 and 97 buffers). Both repairs insert the same 295 and 296 rebuffer cells at first. Release 1.2 then kept a rebuild of 158 logic cones and added nothing more. In release 1.3 the rebuild and the finishing step were taken back, and the closing step, which sizes all cells together for slack and area, added 483 buffers named fanout* (378 buf_1, 93 buf_2, 2 buf_4). They split logic nets of seven and eight sinks driven by buf_1 and inv_1, 85 of them onto reset pins, on paths that already met setup by at least +1.149 ns (median +3.2 ns) against a target of 0.48 ns. The two releases enter this repair from different clock trees: release 1.3's balance of clock buffers lowered the mean clock arrival at the port registers from 2.628 to 2.264 ns, and global route started from +0.530 ns of setup against +0.321 ns, and the repair took the other branch from there. The flow scripts and constraints of the stage are the same in both releases. With -skip_buffering the same call inserts 296 buffers and ends 0.29 ns better, but that variant was not carried through the rest of the flow, so its effect on the final figures is unknown, and the stage was not changed.
