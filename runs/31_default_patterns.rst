==============================================
Run 31: write-read patterns with count bounds
==============================================

1 Run
=====

The generator of commit c8451f2 ran through ``make patterns`` on the final
netlist of run 28 (SHA-256 c1d09850...), on 8 threads, with its defaults:
single-capture patterns, then write-read patterns of three captures for the
sram class. Run 30's write-read run stopped its SAT step after 240 s, so its
figures depended on the machine's load. This run bounds the step by counts
instead: 1,000 conflicts a problem, the first 3,072 faults of the list, and
at most 64 batches of random fills of the merged cubes.

.. code-block:: text

   faults, uncollapsed          339638
   faults, collapsed            192107
   detected                        95863       200135
   chain                           55622        62032
   untestable                       5169        11187
   sram                            35040        65852
   off_chain                           9           19
   aborted                           404          413
   test coverage                  81.03%       79.82%
   fault coverage                 78.85%       77.19%
   patterns                       1430
   tester time at 200 MHz       3515.3 us
   run time                      441.3 s on 8 threads

Of the 1,430 patterns, 223 have three captures; with the chain test and
1,206 single-capture patterns they take 1,875 capture cycles and 703,065
tester cycles. The three-capture SAT step gave 1,928 problems to the solver:
333 satisfied, 1,537 unsatisfied and 58 at the bound.

2 Outcome
=========

Against run 30's write-read run, the count bounds gave the SAT step 3,072
faults where the time bound had given it 1,792, and the random fills of the
merged cubes were added. The test coverage is still 0.51 points below that
run's 81.54%. The two runs differ in thread count (8 against 7), which
changes the order in which faults reach the solver and the random stream of
the fills, as well as in their bounds; the difference was not traced
further. The coverage bound of ``make patterns-check`` was set to 81.0 from this run.

The gate-level proof of this file was started and cut off when the machine
shut down. A clean clone of commit 08edf4d, with an empty build folder and an
empty home folder, then ran ``make signoff SIGNOFF_FLAGS=--release`` on run
28's layout in 56 minutes 17 seconds. Its final netlist equals run 28's, and
its generator wrote a pattern file equal to this run's (SHA-256
22438138...), so the counts above repeat at 8 threads. Every check passed,
the proof included:

.. code-block:: text

   SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   SUMMARY cycles 703065 compares 12103842 mismatches 0 known 0 unknown 0 patterns_failing 0 aclk_misses 0
   fault-free runs: 141 patterns, 0 with mismatches
   class detected  injected  500  caught  500  missed    0
   class chain     injected   50  caught   50  missed    0
   test coverage 81.03%, fault coverage 78.85%, 1430 patterns, bound 81.00%
   PASS: 12 checks

That run did not become the release: the ACLK divider was moved back to the
clock root (run 32), which changed the layout.

3 By unit
=========

The test coverage by unit is listed below; every unit not named lies at
99.2% or above.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Unit
     - Test coverage
   * - action
     - 9.16%
   * - clock and reset
     - 33.36%
   * - filter
     - 33.70%
   * - table
     - 61.15%
   * - resolve
     - 71.49%
   * - lane update
     - 89.99%
   * - update
     - 97.29%

Random patterns of one capture with the read data free and the SRAM inputs
observed split the 35,040 sram faults into 10,273 seen at the SRAM inputs
only, 7,176 through read data only and 17,591 by neither alone.
