Run 41: the kit's extra DRC rules on release 1.8's layout
=========================================================

``make drc-extra`` ran the kit's extra DRC rules on release 1.8's GDS in the main build folder (final DEF md5 1bf0a5a8..., run 39's and run 40's) through the sign-off command with its drc check alone, on four cores. It took 42.3 minutes and found no marker. The SRAMs are black boxes to the decks, and density was not checked.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2539 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_512x64_c2_bm_bist, RM_IHPSG13_1P_64x64_c2_bm_bist (the kit's)
           note: density was not checked
