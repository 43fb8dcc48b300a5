Runs
====

One line for each run of the layout. Setup and hold are at the slow and fast corners with 5% derates; placed figures use ideal clocks and estimated wires, routed figures the sign-off command's extraction where it ran. Cell area excludes the SRAMs.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - Setup WNS, ns
     - TNS, ns
     - Hold WNS slow / fast, ns
     - Overflow
     - Router DRC
     - Cell area, um2
     - Record
   * - 1
     - cb12d12
     - placement
     - +0.117
     - 0
     - -0.701 / -0.474
     - not routed
     - not routed
     - 978,564
     - r01_first_placement.rst
   * - 2
     - 24ad9c8 and the next commit's flow
     - GDS, sign-off stopped in the decks
     - +0.235
     - 0
     - +0.265 / +0.028
     - 0
     - 0
     - 1,126,777
     - r02_first_signoff_attempt.rst
   * - 3
     - 8e9e9e7
     - GDS, clock, electrical and slack checks
     - +0.207
     - 0
     - not read / +0.052
     - 0
     - 0
     - 1,125,309
     - r03_port_fixes.rst
   * - 4
     - 6ad5c77
     - GDS, views, whole sign-off
     - +0.192
     - 0
     - +0.343 / +0.054
     - 0
     - 0
     - 1,130,524
     - r04_full_signoff.rst
   * - 5
     - 6187de9, clean checkout
     - whole make signoff
     - +0.192
     - 0
     - +0.343 / +0.054
     - 0
     - 0
     - 1,130,524
     - r05_clean_checkout.rst
   * - 6
     - 30753a0 to 9ff0b74, one build each
     - routed, flow extraction
     - +0.103 to +1.035
     - 0
     - see record
     - 0
     - 0
     - 1,115,660 to 1,136,139
     - r06_stage_losses.rst
   * - 7
     - 9ff0b74, clean checkout
     - whole make signoff
     - +1.062
     - 0
     - +0.098 / +0.017
     - 0
     - 0
     - 1,117,422
     - r07_signoff.rst
   * - 8
     - 09e8804, clean checkout
     - whole make signoff, SIGNOFF PASS
     - +1.062
     - 0
     - +0.098 / +0.017
     - 0
     - 0
     - 1,117,422
     - r08_signoff.rst
   * - 9
     - hold bands, first build (uncommitted)
     - routed, flow extraction
     - +1.022
     - 0
     - +0.301 / +0.036
     - 0
     - 0
     - 1,135,089
     - r09_hold_bands.rst
   * - 10
     - 9d584dc
     - GDS, whole sign-off, SIGNOFF PASS
     - +1.079
     - 0
     - +0.329 / +0.073
     - 0
     - 0
     - 1,138,600
     - r09_hold_bands.rst
   * - 11
     - 1548c30, clean checkout
     - whole make signoff, SIGNOFF PASS
     - +1.079
     - 0
     - +0.329 / +0.073
     - 0
     - 0
     - 1,138,600
     - r11_clean_signoff.rst
   * - 12
     - layouts of 9ff0b74 and 9d584dc
     - extra DRC rules only
     - 
     - 
     - 
     - 
     - 0 markers (862 rules)
     - 
     - r12_extra_rules.rst
   * - 13
     - d14b381 (release 1.0), clean checkout
     - whole make release, SIGNOFF PASS at the release bars
     - +1.079
     - 0
     - +0.329 / +0.073
     - 0
     - 0
     - 1,138,600
     - r13_release.rst
   * - 14
     - 0582f85 (ECO stage) with the patch of 4016ee6
     - ECO 1 on run 10's routed block, whole sign-off of pse_shadow_flag, SIGNOFF PASS
     - +1.079
     - 0
     - +0.329 / +0.073
     - 0
     - 0
     - 1,138,875
     - r14_eco1.rst
   * - 15
     - e2e5aa8 (release 1.1), clean checkout
     - whole make release of release 1.0 and ECO 1, SIGNOFF PASS at the release bars for pse and pse_shadow_flag
     - +1.079
     - 0
     - +0.329 / +0.073
     - 0
     - 0
     - 1,138,875
     - r15_release.rst

runs/signoff.csv holds the main figures of run 10 as the sign-off command recorded them (``signoff run signoff/pse.toml --record``), and those of run 14 for release 1.1 (``signoff run signoff/pse_shadow_flag.toml --record``). runs/release_1_0_def.md5 holds the md5 sum of run 10's final DEF, written by md5sum, against which make signoff and make release check release 1.0's rebuilt layout.
