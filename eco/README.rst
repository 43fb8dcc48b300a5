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
   * - coef_refused.patch
     - 1.7
     - ECO 2, coefficient write refused flag: STATUS bit 14 (COEF_REFUSED, W1C) is set by a refused write to a coefficient register, and ID reads 0x50534532 (interface specification; specification, ECO 2)
     - release 1.8

shadow_flag.patch holds:

- rtl/pse_classify.sv: the flag formed at classification from the low and dark tests and the drain mark, carried by four registers of its own (c1_flag_q to c4_flag_q) beside the packed C1 to C4 words, on the loop gate's clock, and taken as the substituted pixel's shadow bit
- model/: the reference model with the new rule and its self-tests, and the case generator, which also prints each case's flag counts
- tb/: the case flags in both stalls runs, the plusarg ``+cases=DIR`` for the folder of the cases, and the testbench notes of release 1.1
- tests/cases/: the patched model's expected results for every case (only flags change), and the new case flags with its description

The expected results in the patch were written by the patched model, not by hand.

ECO 1 was folded into the sources at release 1.2: the patch was applied once with ``patch -p1``, so release 1.1's RTL, model, bench and expected results are the sources, and release 1.2 implements them from the netlist up. The make rules, stage script and sign-off configuration that built ECO 1 on release 1.0's database were retired with it. They stay in release 1.1's commit, which ``make release-build RELEASE=1.1`` rebuilds. The patch is kept as the record of the change and no longer applies to the sources.

coef_refused.patch holds:

- rtl/pse_regs.sv: the COEF_REFUSED register beside refused, cleared by a STATUS write with bit 14 at 1, bit 14 of the status value, and the identifier 0x50534532
- tb/: the identifier and STATUS bit 14 in the bench's package, the sticky bits that the bench clears and checks, the refused coefficient accesses of the access and reset runs expecting COEF_REFUSED, the test coef_refused (which ``+test`` now takes after access, separated by a comma), the reset check bench's identifier, and the testbench notes of release 1.7
- design.json and design_140.json: the access run of both grades runs coef_refused too, within the sign-off command's twelve runs

The reference model computes results, not registers, so it does not change. Release 1.7 built ECO 2 in metal alone on release 1.6's routed database (Metal-only ECOs in the flow reference), with the sources left as release 1.6's.

ECO 2 was folded into the sources at release 1.8, which repairs release 1.7's ingress and register side and is implemented again from synthesis: the patch was applied once with ``patch -p1`` and no longer applies. The ECO's make rules (flow/eco.mk), its stage and routing scripts (flow/pse/eco_coef_refused.tcl and flow/lib/eco_*), its picture script and its sign-off configurations (signoff/pse_coef_refused.toml, signoff/pse_140_coef_refused.toml and signoff/pse_coef_refused_block.toml) stay in the tree as the flow library's metal-only ECO, outside make ci, make signoff and make release. They run at release 1.7's commit, 1040de2, which ``make release-build RELEASE=1.7`` rebuilds.
