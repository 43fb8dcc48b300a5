Run 7: make signoff from a clean checkout of the closed flow
=============================================================

``make signoff`` was run as one command in a fresh clone of commit 9ff0b74 (the flow of run 6's last row), with an empty build folder, in 25.7 minutes. Every own check passed:

.. code-block:: text

   pass  layout (196 s)
   pass  stage_guard_bands (0 s)
   pass  placement_targets (27 s)
   pass  sram_input_reset (4 s)
   pass  clock_tree (183 s)
   pass  rc_correlation (123 s)
   pass  scan_shift (29 s)
   pass  reset_x (3 s)
   FAIL  signoff

The sign-off command passed every check but one, ``record``, which compares the run's main figures with runs/signoff.csv. That file still held run 4's figures, and the layout had changed since:

.. code-block:: text

   FAIL  record       15 of 17 items passed, 0 s
           fail setup_slack_ns: 1.0622, recorded as 0.19197 (within 0.17)
           fail wire_length_um: 3.3056e+06, recorded as 3.5594e+06 (within 7.12e+04)
   SIGNOFF FAIL pse (not signed off): 28 passed; failed: record

The sign-off command was then run again on the same layout with ``--record`` (16.6 minutes), which wrote runs/signoff.csv from this layout:

.. code-block:: text

   N/A   record       15 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pse: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record
 The flow rebuilds this layout exactly (its DEF equals that of the work tree's build of the same commit byte for byte), so a later ``make signoff`` of this commit reads the same figures.

Report lines of the first run:

.. code-block:: text

   PASS  slack        39 of 39 items passed
           pass setup/func/slow_1p08V_125C: 1.0622 ns (at least 0), u_integrate.u_grad_line.u_sram/A_DOUT[55] to u_integrate.u_fetch.capture[55]$_DFF_P_/D
           pass hold/func/slow_1p08V_125C: 0.098285 ns (at least 0), pix_b[9] to u_ingress.g_entry[1].stored[9]$_DFF_PP0_/D
           pass hold/func/fast_1p32V_m40C: 0.017081 ns (at least 0), pix_b[9] to u_ingress.g_entry[1].stored[9]$_DFF_PP0_/D
   PASS  clocks       16 of 16 items passed
           pass port_skew/func/slow_1p08V_125C/core_clk: 0.11657 ns (at most 0.5), 0 of 127 port registers over
           pass slew/func/typ_1p20V_25C: 51.482 ps (at most 150), 0 of 8661 pins over
   PASS  ir           2 of 2 items passed
           pass drop/VDD: 0.077667 % (at most 2.5), 0.932 mV at clock_trunk_west_314851 (1690.8, 552.387)
           pass drop/VSS: 0.12392 % (at most 2.5), 1.49 mV at clock_trunk_west_314851 (1690.8, 555.27)
   PASS  lvs          11 of 11 items passed
   PASS  drc          3 of 3 items passed
           note: the kit's extra rules were not run: decks.extra_rules is false in a design of over 10,000 cells
           note: density was not checked

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 4
     - Run 7
   * - setup WNS at slow / typical / fast (sign-off, extracted, 5% derates)
     - +0.192 / +3.31 / +3.71 ns
     - +1.062 / +3.177 / +3.623 ns
   * - hold WNS at slow / typical / fast
     - +0.343 / +0.204 / +0.054 ns
     - +0.098 / +0.060 / +0.017 ns
   * - core_clk insertion and skew at slow, after the tree (global-route estimate)
     - 2.899 / 0.450 ns
     - 2.258 / 0.456 ns
   * - core_clk insertion and skew at slow, routed (own check)
     - 2.623 / 0.447 ns
     - 2.007 / 0.336 ns
   * - clock latency / skew / port skew (sign-off, slow)
     - 2.663 / 0.472 / 0.200 ns
     - 2.045 / 0.362 / 0.117 ns
   * - stage losses: placement / clock tree / global route
     - 0.786 / 0.489 / 0.645 ns
     - 0.228 / 0.279 / -0.138 ns
   * - IR drop VDD / VSS
     - 0.079% / 0.066%
     - 0.078% / 0.124%
   * - power on the workload (typical)
     - 88.44 mW
     - 86.87 mW
   * - placed cells / cell area
     - 67,315 / 1,130,520 um2
     - 65,278 / 1,117,422 um2
   * - utilization at the end
     - 59.3%
     - 58.95%
   * - wire length
     - 3.56 m
     - 3.31 m
   * - flow RC against OpenRCX, Metal2 to Metal5
     - 0.993, 0.989, 0.977, 1.009
     - 1.069, 1.048, 1.064, 1.031 (worst of 200 paths under 5%)

Hold at the fast corner has 17 ps left on the pixel inputs, whose hold is timed from an input delay of 0 ns; it was 54 ps in run 4, when the mean clock arrival at the fast corner was 0.27 ns later.

Not run: the kit's extra DRC rules and density, and the strict antenna deck on this layout (it found nothing on run 4's).
