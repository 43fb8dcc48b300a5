ECO patches
===========

Release 1.0's sources (rtl/, model/, tb/, tests/cases/ and design.json) stay as they were signed off, so that make still rebuilds release 1.0's routed block byte for byte. Each later change to them is one patch here, for ``patch -p1`` from the repository root, which make applies to a copy of the sources in build/eco/src. A patch that does not apply fails the build.

.. list-table::
   :header-rows: 1

   * - Patch
     - Release
     - Change
   * - shadow_flag.patch
     - 1.1
     - ECO 1, every shadowed pixel flagged: res_shadow is 1 for every result pixel that is not dark and has a low channel, at any x (specification, Classifier)

shadow_flag.patch holds:

- rtl/pse_classify.sv: the flag formed at classification from the low and dark tests and the drain mark, carried by four registers of its own (c1_flag_q to c4_flag_q) beside the packed C1 to C4 words, on the loop gate's clock, and taken as the substituted pixel's shadow bit
- model/: the reference model with the new rule and its self-tests, and the case generator, which also prints each case's flag counts
- tb/: the case flags in both stalls runs, the plusarg ``+cases=DIR`` for the folder of the cases, and the testbench notes of release 1.1
- tests/cases/: the patched model's expected results for every case (only flags change), and the new case flags with its description

The expected results in the patch are written by the patched model, not by hand. To change them, apply the patch to a copy, run ``python3 model/gen_cases.py`` in that copy, and write the patch again as the difference between release 1.0's sources and the copy.

make relocates the copy (flow/lib/relocate_design.py): its design.json and rtl/files.f name the copy's files, and every bench run gets ``+cases=build/eco/src/tests/cases``, because the sign-off command runs the bench from the repository root. ``make eco-src`` applies the patch, and the ECO's sign-off configuration, signoff/pse_shadow_flag.toml, reads the copy.
