Run 12: the kit's extra DRC rules
=================================

The sign-off command runs the kit's main DRC rules (590 rules). Its extra rules (latch-up spacing, metal slits, the fill rules and the rest of the kit's maximum rule set) are left out of a design of over 10,000 cells, even at a release, and had never run on this block. They were run twice, outside ``make signoff``, with a copy of signoff/pse.toml that sets ``extra_rules = true``, each with its own output folder and four cores. The copy that ``make drc-extra`` now writes and runs differs from the one used only in two comment lines:

- on the GDS of run 8 (layout of commit 9ff0b74, before the hold guard bands), 77 minutes;
- on the GDS of run 10 (layout of commit 9d584dc, the signed-off layout), 75 minutes. Its DEF was checked byte for byte against the one that the whole sign-off run of run 10 read.

Both found no marker:

.. code-block:: text

   PASS  drc          3 of 3 items passed, 4512 s
   deck | ran 862 KLayout rules; markers in .../drc
   Rule LBE.f: 0 error(s)
   Number of DRC errors for maximum rule set: 0

The rule set splits into the main tables and six parts of the maximum set, and the longest part (extra0, which holds the pad, seal ring, bipolar and device rules) took 66 minutes alone. The two SRAMs are the kit's black boxes, so their insides were not checked. The density rules were not run: the block has no fill, and its TopMetal2 density is the chip's (see the integration notes).
