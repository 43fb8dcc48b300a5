Run 29: hold correlation on release 1.4's layout
===============================================

``make hold-correlation`` was run on commit a9549a9 in the main build folder, whose final DEF is release 1.4's (md5 6ce5b2fb..., the layout of runs 27 and 28). It timed every hold endpoint of 6_final with the three wire views of the repair stages and compared each with the slack in the sign-off timing folder of run 27's ``make signoff`` on the same DEF (signoff/pse.toml, 8.51 ns), over the endpoints with less than 0.3 ns at sign-off. It took 22 seconds. The previous measurement was release 1.2's (run 18), from which the bands of flow/pse/setup.tcl were set.

.. code-block:: text

   global_route
   corner class        ends    near   worst d      5% d  median d   worst s/o
   slow   input         135       0         -         -         -       0.421
   slow   sram          678       5    -0.134    -0.134    -0.059       0.266
   slow   register    19544      35    -0.058    -0.032     0.051       0.178
   fast   input         135     128    -0.058    -0.014     0.029       0.121
   fast   sram          678     667    -0.084    -0.049    -0.015       0.088
   fast   register    19544   13570    -0.087    -0.010     0.005       0.051
   fast   output         74      67     0.031     0.054     0.094       0.092
   extracted
   slow   sram          678       5     0.039     0.039     0.055       0.266
   slow   register    19544      35     0.021     0.038     0.051       0.178
   fast   input         135     128    -0.033    -0.022     0.022       0.121
   fast   sram          678     667    -0.029    -0.019    -0.002       0.088
   fast   register    19544   13570    -0.033    -0.004     0.007       0.051
   endpoints of sign-off with no flow slack: 0

d is sign-off's slack less the flow's, so a negative d is a flow that reads hold better than sign-off. The bands follow the rule of the flow reference (Hold repair): the worst difference for the port and SRAM classes, and the 5th percentile for the register class, at global route and on the extraction.

.. list-table::
   :header-rows: 1

   * - Stage and class
     - Band, ns
     - Measured, ns
     - Verdict
   * - global route, port (input)
     - 0.30
     - 0.058 (fast)
     - covered
   * - global route, SRAM
     - 0.10
     - 0.134 (slow, 5 endpoints), 0.084 (fast)
     - short by 0.034 ns at slow
   * - global route, register (5th percentile)
     - 0.06
     - 0.032 (slow), 0.010 (fast)
     - covered
   * - extracted, port (input)
     - 0.12
     - 0.033 (fast)
     - covered
   * - extracted, SRAM
     - 0.10
     - 0.029 (fast), none at slow
     - covered
   * - extracted, register (worst)
     - 0.05
     - 0.033 (fast)
     - covered

The SRAM band at global route falls 0.034 ns short of the measurement at the slow corner. The five SRAM endpoints within 0.3 ns of sign-off at slow keep at least +0.266 ns there, so nothing on this layout misses, and the ECO stage, whose SRAM band covers the extracted difference, sees each of them again. The bands stay as they are, since new bands would change the hold repair and with it the released layout (DEF byte for byte). The SRAM band of the global-route stage stands open for the next layout.

The placement view, which no stage repairs on, read the SRAM inputs up to 0.383 ns and the registers up to 0.325 ns better than sign-off at slow, in line with the note that placement estimates read hold far from sign-off.
