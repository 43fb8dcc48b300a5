Run 30: the testbench's meeting cases at four core periods
=========================================================

Release 1.4's testbench stopped its meet run at 7.14 ns with "case not reached": it wrote COEF_CMD, then CTRL with RUN, and read STATUS about ten reg_clk edges after the COEF_CMD write, expecting COEF_BUSY still set. COEF_BUSY lasts at least 9 edges at 7.14 ns (interface specification, Crossing timing), so the CTRL write always met the pending command, and the phase decided only whether the answer came before that read. The testbench now derives the crossing's bounds for its period from the specification, judges every COEF_BUSY and SYNC_PENDING duration against them, and reaches the meeting cases by replayed trials that step the first write one edge at a time over the longest snapshot interval (testbench notes, Crossing timing and Meeting requests).

Before and after
----------------

``make bench-periods`` runs meet, access and resets at 6.5, 7.14, 8.51 and 9.97 ns with four seeds each. Built from release 1.4's testbench, which has no ``+reg_phase_ns`` and so ran at the seeds' own reg_clk offsets, it failed 1 of the 48 runs on the testbench itself:

.. code-block:: text

   BENCH FAIL [162721.5 ns] meet: RUN set with a coefficient write pending: command done before the CTRL write, case not reached
   (meet, 7.14 ns, seed 1, reg_clk from 1.48 ns)

With the new testbench (commit 8bb001e, and again as a step of make signoff, below) every run passes, each seed's reg_clk starting at its own quarter of a core period:

.. list-table::
   :header-rows: 1

   * - Figure (FIGURE lines, table.tsv)
     - 6.5 ns
     - 7.14 ns
     - 8.51 ns
     - 9.97 ns
   * - runs passed
     - 12 of 12
     - 12 of 12
     - 12 of 12
     - 12 of 12
   * - meet: stepped trials, write and read case
     - 8
     - 8
     - 9
     - 10
   * - meet: steps that join both writes in one snapshot by the stated bounds
     - 1
     - 1
     - 2
     - 2
   * - meet: configuration write trials on a launch edge
     - 1
     - 1
     - 1
     - 1
   * - meet: padding left after the ABORT's SYNC_PENDING cleared, core cycles
     - 166 to 167
     - 163
     - 171 to 172
     - 175 to 176
   * - resets: core and register reset offsets reached, of the span
     - 44 of 44
     - 43 of 43
     - 39 of 39
     - 36 of 36
   * - COEF_BUSY and SYNC_PENDING durations judged, all runs
     - 1,732 and 1,188
     - 1,732 and 1,177
     - 1,748 and 1,152
     - 1,764 and 1,114
   * - longest run, wall time
     - 7.8 s
     - 6.5 s
     - 6.6 s
     - 6.4 s

The span of the reset sweep is the snapshot interval in flight plus the longest transfer, in core cycles (ceil(7 x 20 / 7.14) + 23 = 43 at 7.14 ns). The refused configuration write and the refused second command of the access run are sampled 5 and 6 edges after the write that makes them refused, inside the shortest SYNC_PENDING (7) and COEF_BUSY (9).

Broken copies
-------------

``make bench-periods-selftest`` builds two copies of the RTL whose register-side answer synchronizer has two or four stages, so that COEF_BUSY and SYNC_PENDING clear one reg_clk edge early or late, and runs meet at 7.14 and 8.51 ns with two seeds. Every run fails on a duration, for example::

   BENCH FAIL [81721.5 ns] meet: coefficient write 0: COEF_BUSY reads 0 in a read 9 edges after the write, so it lasts less than the shortest 9
   BENCH FAIL [219240.3 ns] meet: coefficient write 4: COEF_BUSY reads 1 in a read 17 edges after the write, so it lasts more than the longest 16

Run on all twelve runs at the four periods, either copy fails eleven or twelve runs, always with a duration message, and the workload run, which keeps release 1.1's coarse polling so that its figures stay as recorded, passes on seven of the eight (testbench notes, Broken crossing copies). The stepped trials alone miss the early copy at 7.14 ns, where the shortest COEF_BUSY falls inside the CTRL write's access, and at 9.97 ns, where it occurs only when a core edge follows the launch within 0.3 ns. The other commands of the run catch it there.

Mutants and coverage
--------------------

The sign-off command's function checks, ``signoff run signoff/NAME.toml --only design,bench,mutants,coverage``, on the new testbench:

.. list-table::
   :header-rows: 1

   * - Figure
     - pse, 8.51 ns
     - pse_140, 7.14 ns
     - Bar
   * - bench, twelve runs
     - pass
     - pass (release 1.4: meet fails)
     - every run
   * - mutants, whole design
     - 27 of 30
     - 27 of 30
     - 26 of 30
   * - mutants, control
     - 19 of 20
     - 19 of 20
     - 14 of 20
   * - coverage, lines and branches
     - 98.86% and 98.40%
     - 98.86% and 98.40%
     - 90%

The survivors of the default draw are nos. 3, 14, 21 and 94 at both grades, the four that ``make prove-mutants`` proves equal to the design. Of the draws of seeds 1 to 4 at 8.51 ns, seed 2 now also catches no. 95 (coef_outstanding inverted when a response ends a command) through the access run's COEF_BUSY check, and seed 1's no. 107 still survives (testbench notes, Mutant draws).

Not checked
-----------

The testbench checks SYNC_PENDING only after CTRL writes. Its durations after a reset release are checked by ``make check-crossing-timing`` inside the RTL, and the testbench checks only that SYNC_PENDING is set in the first access after a release.
