Runs 9 and 10: hold guard bands
===============================

Run 8 met hold at every corner, but at the fast corner by only 17 ps, on pix_b[9] into the ingress. The flow repaired hold with no band beyond the 50 ps uncertainty, and its ECO to 30 ps on its own extraction, where it read +0.066 ns.

Measurement
-----------

``make hold-correlation`` was run on run 8's routed layout against run 8's sign-off timing folder. It times every hold endpoint with the three wire estimates that the repair stages use and takes sign-off's slack less the flow's, over the endpoints with less than 0.3 ns at sign-off:

.. code-block:: text

   placement (clock tree stage)
   corner class        ends    near   worst d      5% d  median d   worst s/o
   slow   input         126      77    -0.719    -0.638    -0.556       0.098
   fast   input         126     124    -0.554    -0.384    -0.355       0.017
   fast   sram          678     434    -0.227    -0.119     0.000       0.194
   fast   register    19541   13458    -0.369    -0.038     0.003       0.053
   fast   output         74      33    -0.133    -0.108    -0.012       0.129
   global_route
   slow   input         129      77    -0.274    -0.235    -0.182       0.098
   fast   input         129     127    -0.206    -0.132    -0.101       0.017
   fast   sram          678     434    -0.499    -0.051    -0.007       0.194
   fast   register    19538   13455    -0.106    -0.011     0.004       0.053
   extracted (ECO stage)
   slow   input         130      77    -0.097    -0.097    -0.093       0.098
   fast   input         130     128    -0.105    -0.091    -0.087       0.017
   fast   sram          678     434    -0.032    -0.018     0.006       0.194
   fast   register    19537   13454    -0.041    -0.004     0.007       0.053

The input class reads about 0.09 ns better in the flow even on extracted wires. Timing pix_b[9] with the flow's extraction in a session with only the fast corner loaded gave -0.018 ns, against +0.104 ns with both corners loaded. The path's input external delay was 0.852 ns in the first session and 0.974 ns in the second. The constraints take the reference register of the port delays nearest the mean clock arrival at every corner loaded (``at_mean_arrival``), and with both corners the register chosen (in g_relax[2]) arrives 0.12 ns later at the fast corner than the one chosen with the fast corner alone (in u_egress). Sign-off loads one corner at a time, so the flow, which repairs with both, read every port capture about 0.1 ns too well at fast. The other classes agree with sign-off within 41 ps on extracted wires.

Run 9
-----

Bands per stage and class went into flow/pse/setup.tcl (``hold_bands``), applied as extra hold uncertainty on the clock pins of the SRAMs and of the registers that capture from ports. The first build set each pin's hold uncertainty to core_clk's 0.05 ns plus the extra. A value set on a pin takes the place of the clock's, so the reg_clk port captures went from reg_clk's 0.6 ns to 0.12 ns while hold was judged, and the ECO passed a path that its band should have caught:

.. code-block:: text

   none: slow 0.301 fast 0.036
   eco:  slow 0.301 fast 0.086        (bands applied: slack rose)

The build was not signed off. The bands now add the extra to each clock's own uncertainty (``hold_uncertainty`` per clock), and the scan inputs joined the port class.

Run 10
------

Commit 9d584dc, built from the placement on (``make final``, 3.0 minutes) and timed by the sign-off command (slack, clocks, parasitics and corners, then a whole run, below). Every stage met its setup band; the clock tree's loss was 0.297 ns against 0.3.

.. list-table:: Cost of the hold bands, run 8 against run 10
   :header-rows: 1

   * - Figure
     - Run 8
     - Run 10
   * - hold buffers (instances named hold*) / of them delay cells
     - 6,200 / 4,180
     - 7,542 / 5,653
   * - cell area after the ECO, um2 (reports/stages.csv)
     - 1,117,422
     - 1,138,600 (+1.9%)
   * - setup WNS slow / typ / fast, ns (sign-off)
     - +1.062 / +3.177 / +3.623
     - +1.079 / +3.002 / +3.639
   * - hold WNS slow / typ / fast, ns (sign-off)
     - +0.098 / +0.060 / +0.017
     - +0.329 / +0.208 / +0.073
   * - worst hold at fast
     - pix_b[9] into u_ingress
     - u_regs.nz_min[2] to nz_min[3] (reg_clk)
   * - core_clk skew / mean insertion at slow, ns (sign-off)
     - 0.362 / 2.045
     - 0.381 / 2.046

``make hold-correlation`` on run 10's layout against its own sign-off timing shows what is left. The port captures now have +0.294 ns at fast at sign-off, and only three of them are under 0.3 ns:

.. code-block:: text

   extracted
   fast   input         134       3    -0.082    -0.082    -0.082       0.294
   fast   sram          678      71    -0.033    -0.028    -0.007       0.165
   fast   register    19533   13147    -0.035    -0.004     0.007       0.073
   fast   output         74      26    -0.009    -0.004     0.007       0.158

A whole run of the sign-off command on this layout (``signoff run signoff/pse.toml --record``, 34 minutes at six cores) passed under the locked limits with their new outline goals, and wrote runs/signoff.csv:

.. code-block:: text

   PASS  slack        39 of 39 items passed, 773 s
   PASS  ir           2 of 2 items passed, 2013 s
   PASS  goals        4 of 4 items passed, 0 s
   figures: ... die_area_um2=3.9373e+06 ... power_mw=87.31 period_ns=8.51 setup_slack_ns=1.0789 hold_slack_ns=0.072677 ... die_aspect=1.6
   SIGNOFF PASS pse: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The RC correlation check on the same layout (``make check-rc``) passed, with the number of nets over 100 um behind each layer's figure and the spread of the per-net ratio. The flow's neighbour and cover shares were fitted on this block with this check, so the figure is measured on the block that it was fitted on.

.. code-block:: text

   layer      nets    flow_pf  openrcx_pf   ratio within_10%      p5  median     p95
   Metal2       35      0.775       0.719   1.078        26%   0.677   1.158   1.465
   Metal3      470     13.758      12.839   1.072        39%   0.796   1.049   1.473
   Metal4      261     12.759      12.388   1.030        30%   0.764   1.026   1.566
   Metal5      623     28.232      27.446   1.029        30%   0.697   1.052   1.504
   200 worst setup paths, 0 with data arrival more than 5% apart

Not done: the reference register of the port delays is still chosen against both corners in the flow, so the flow's port figures stay about 0.1 ns optimistic at fast and the bands carry that. Choosing it per corner would need port delays per corner, which one constraint set in one session cannot hold.
