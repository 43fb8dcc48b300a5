Run 35: hold correlation on release 1.6's layout
================================================

``make hold-correlation`` was run on layout D (runs 33 and 34) in the main build folder, against the timing folder of run 34's ``make signoff`` under signoff/pse.toml, over the endpoints with less than 0.3 ns of hold at sign-off. It took 4.5 minutes.

.. code-block:: text

   global_route
   corner class        ends    near   worst d      5% d  median d   worst s/o
   slow   sram          678     240    -0.240    -0.115    -0.045       0.168
   slow   register    19642      19    -0.076    -0.076    -0.023       0.277
   fast   input         135     129    -0.122    -0.018     0.001       0.118
   fast   sram          678     673    -0.115    -0.047    -0.014       0.036
   fast   register    19642   13682    -0.153    -0.011     0.003       0.037
   extracted
   slow   sram          678     240     0.015     0.026     0.051       0.168
   fast   input         135     129    -0.030    -0.013    -0.011       0.118
   fast   sram          678     673    -0.030    -0.017    -0.001       0.036
   fast   register    19642   13682    -0.051    -0.005     0.004       0.037

d is sign-off's slack less the flow's. The bands follow the rule of the flow reference: the worst difference for the port and SRAM classes and the 5th percentile for the register class at global route, and the worst difference on the extraction.

.. list-table::
   :header-rows: 1

   * - Stage and class
     - Band, ns
     - Measured, ns
     - Verdict
   * - global route, port (input)
     - 0.30
     - 0.122 (fast)
     - covered
   * - global route, SRAM
     - 0.14
     - 0.240 (slow, worst of 240 endpoints; 0.115 at the 5th percentile), 0.115 (fast)
     - short by 0.100 ns at slow, open
   * - global route, register (5th percentile)
     - 0.06
     - 0.076 (slow, 19 endpoints), 0.011 (fast)
     - short by 0.016 ns at slow, open
   * - extracted, port (input)
     - 0.12
     - 0.030 (fast)
     - covered
   * - extracted, SRAM
     - 0.05
     - 0.030 (fast), none at slow
     - covered
   * - extracted, register (worst)
     - 0.05
     - 0.051 (fast)
     - short by 0.001 ns at fast, open

The global-route SRAM band of 0.14 ns covers run 29's 0.134 ns but not this layout's worst, whose 240 near endpoints at slow keep at least +0.168 ns at sign-off. Both register bands fall short by a few ps. The extracted band judges the ECO and the recovery, so the sign-off hold slack stays positive at every corner (+0.036 ns at fast, run 34). The three shortfalls are listed open. Setting them anew would build another layout, which the release does not wait for.
