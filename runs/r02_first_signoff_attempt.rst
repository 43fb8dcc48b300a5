Run 2: first whole sign-off run, not valid
==========================================

The sign-off command was started on the first routed layout (commit 24ad9c8 with the flow stages of the next commit in the work tree). The layout was rebuilt by a clock-tree and ECO iteration while the run was in its decks, so the DEF and GDS that the later checks read differed from those that the earlier ones read. The run was stopped during the extra DRC rules and counts as no result. Its lines are kept here because they showed the two faults that the next layout fixes, and because every other check that finished had passed.

.. code-block:: text

   FAIL  electrical   18 of 19 items passed, 220 s
           fail port_buffers: 3 ports meet logic with no buffer or pad between: pix_valid, res_ready, scan_in[3]
   FAIL  clocks       15 of 16 items passed, 417 s
           fail port_skew/func/slow_1p08V_125C/core_clk: 0.55449 ns (at most 0.5), u_egress.u_result.valid_head$_DFF_PP0_/CLK at 2.109, mean 2.664; 3 of 127 port registers over
   PASS  slack        39 of 39 items passed, 230 s
           pass setup/func/slow_1p08V_125C: 0.23454 ns (at least 0)
           pass hold/func/fast_1p32V_m40C: 0.027701 ns (at least 0)
   PASS  ir           2 of 2 items passed, 797 s
           pass drop/VDD: 0.081667 % (at most 2.5)
   PASS  routing      6 of 6 items passed, 876 s
   PASS  lvs          11 of 11 items passed, 1302 s

Diagnosis:

- The placement stage never runs buffer_ports. Most ports got a buffer from repair_design for slew or fanout, and these three, each with a light load, got none.
- The egress registers at the east edge sit at the end of a short branch and are clocked 0.55 ns before the mean of the port registers at the slow corner (0.35 ns at typical, 0.23 ns at fast). The port-register skew bound with macros is 0.5 ns.

Also read from this run: coverage 98.4% of lines and 97.3% of branches, mutants passed, gate simulation of both netlists passed (22 items), crossings, equivalence and the RTL comparison passed, power 88.04 mW on the workload at the typical corner.
