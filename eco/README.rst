ECO patches
===========

A change to a released block's function is written as one patch for ``patch -p1`` from the repository root, holding its RTL, model, bench and expected results. It is applied to a copy of the released sources and built as a functional ECO on the released routed database (Functional ECOs in the flow reference).

.. list-table::
   :header-rows: 1

   * - Patch
     - Release
     - Change
     - Folded
   * - shadow_flag.patch
     - 1.1
     - ECO 1, every shadowed pixel flagged: res_shadow is 1 for every result pixel that is not dark and has a low channel, at any x (specification, Classifier)
     - release 1.2

shadow_flag.patch holds:

- rtl/pse_classify.sv: the flag formed at classification from the low and dark tests and the drain mark, carried by four registers of its own (c1_flag_q to c4_flag_q) beside the packed C1 to C4 words, on the loop gate's clock, and taken as the substituted pixel's shadow bit
- model/: the reference model with the new rule and its self-tests, and the case generator, which also prints each case's flag counts
- tb/: the case flags in both stalls runs, the plusarg ``+cases=DIR`` for the folder of the cases, and the testbench notes of release 1.1
- tests/cases/: the patched model's expected results for every case (only flags change), and the new case flags with its description

The expected results in the patch were written by the patched model, not by hand.

ECO 1 was folded into the sources at release 1.2: the patch was applied once with ``patch -p1``, so release 1.1's RTL, model, bench and expected results are the sources, and release 1.2 implements them from the netlist up. The make rules, stage script and sign-off configuration that built ECO 1 on release 1.0's database were retired with it. They stay in release 1.1's commit, which ``make release-build RELEASE=1.1`` rebuilds. The patch is kept as the record of the change and no longer applies to the sources.
