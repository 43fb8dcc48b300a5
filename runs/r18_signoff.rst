Run 18: sign-off of the changed flow
====================================

The layout of commit a15491c (the flow of run 17's last step) was built with ``make final views``, passed every project check, and a whole sign-off run recorded its figures into runs/signoff.csv (``signoff run signoff/pse.toml --record``):

.. code-block:: text

   PASS  goals        7 of 7 items passed
   N/A   record       16 figures were written to runs/signoff.csv, not compared
   figures: ... cell_area_um2=1.0818e+06 wire_length_um=3.3167e+06 power_mw=82.922 period_ns=8.51 setup_slack_ns=1.2367 hold_slack_ns=0.045305 ...
   SIGNOFF PASS pse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The project's checks on the same layout: views (24 items) and their self-test, pins against release 1.1 and their self-test, stage bands, hold cells (3,985, limit 4,200), placement targets, SRAM input reset, clock tree after the tree and after the ECO, RC correlation, scan shift through all eight chains, four-state reset, and the equivalence of the synthesized netlist with the RTL and of the final netlist with the synthesized one (247 s). All passed.

Hold correlation
----------------

``make hold-correlation`` compared the flow's hold slack on this layout with the sign-off run's, endpoint by endpoint, over the endpoints with less than 0.3 ns at sign-off (difference = sign-off less flow, ns):

.. code-block:: text

   global_route
   fast   input         131     126    -0.126    -0.046    -0.025       0.127
   fast   sram          678     665    -1.199    -0.041    -0.007       0.095
   fast   register    19548   13869    -0.099    -0.010     0.006       0.045
   extracted
   fast   input         131     126    -0.020    -0.017    -0.012       0.127
   fast   sram          678     665    -0.028    -0.014     0.005       0.095
   fast   register    19548   13869    -0.031    -0.004     0.008       0.045

The bands hold every measured difference by the flow's rule: the global-route bands (port 0.30, SRAM 0.10, register 0.06 ns) cover the port captures' worst difference and the 5th percentile of the others, and the ECO bands (0.12, 0.10, 0.05 ns), which the recovery also keeps, cover the worst on the extraction. Without the clock stage's repair the port captures now read 0.13 ns better on global routes at worst, against 0.27 ns at the 5th percentile on release 1.1's layout. The bands were left as they were. One SRAM input reads 1.2 ns better on global routes than at sign-off; the ECO's band covers it on the extraction.

Hold cells
----------

.. code-block:: text

   class         core_clk  reg_clk  logic  port  total
   output ports         -        -      -    71     71
   SRAM inputs        940        -      -     -    940
   D and SCD            5     1101      -     -   1106
   SCD only           148     1147      -     -   1295
   D only             102      223      -     -    325
   other logic          -        -    248     -    248
   total             1195     2471    248    71   3985

By budget group: reg_clk 2,471 (budget 2,400), SRAM 940 (900), core 255 (500), other 319 (400). The other logic holds the clock network's 114 balance delay cells. The SRAM figure is over its budget by 40 cells and reg_clk by 71: chain 7's hops take two dlygate4sd3_1 each, and reg_clk's port and register-file paths the rest.

Power by group (sign-off's per-instance power, typical corner, workload activity): SRAMs 37.01 mW, registers 26.13 mW, clock network 10.70 mW (2,665 cells: trunk and spurs 0.47, taps and gate branches 2.09, tree levels 2.41, leaves 5.01, balance cells 0.73), clock gates 0.26 mW, hold cells 0.37 mW, other logic 8.46 mW, 82.92 mW in all.
