=====================================================
Run 39: stuck-at patterns with the memory test logic
=====================================================

1 Run
=====

``make patterns`` with eight threads read the final netlist of run 38
(SHA-256 a14e9114...) with the generator of commit c2b4554, and ``make
patterns-check`` and ``make patterns-mutants`` then proved the patterns in
the gate-level bench of commit 41d5526, with every SRAM word unknown.

2 Coverage
==========

The generator's report gave the figures below.

.. code-block:: text

   faults, collapsed            224655     uncollapsed  380999
   detected                     157571
   chain                         56679
   bist                           1009
   redundant                      4981
   blocked                         166
   sram                           4176
   off_chain                         9
   aborted                          64
   test coverage                                    97.60%
   test coverage with bist                          98.06%
   test coverage, blocked untested                  97.53%
   patterns                       4687 (496 of three captures), 2373118 tester cycles, 11865.6 us

Against release 1.3 (run 33), the test coverage rose from 80.75% to 97.60%,
98.06% with the bist class, and the patterns from 1,408 to 4,687, with
tester time from 3.46 to 11.87 ms. The faults that hold the figure under
98% without the bist class are listed below.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Class
     - Faults
     - Cause
   * - sram
     - 3,064
     - logic behind the table subtables' direct lookup branches and at
       SRAM pins, beyond the write-read bound (3,022) or with no write-read
       pattern found (42)
   * - sram
     - 1,052
     - bypass select stuck at the memory value, beyond the write-read bound
       (951) or with no pattern found (101)
   * - bist
     - 1,009
     - A1 of a bypass mux stuck at 0, which only the March test reaches
   * - aborted
     - 64
     - 62 that only the chain test could show and did not, 2 at the
       solver's bound

The 405 aborted faults of release 1.3, scan enable pins stuck at 0 or 1
that no simulated shift showed, are settled: the generator simulates the
shift with each such fault, and all but the 62 listed are now detected or
chain faults. The faults on ``access`` fall in the memory test unit and
are detected through ``observe[2]`` (design review, R18).

3 Proof
=======

.. code-block:: text

   SUMMARY cycles 2373118 compares 41082319 mismatches 0 known 0 unknown 0 patterns_failing 0 aclk_misses 0
   2373118 cycles in 360.6 s, 6581 cycles/s, SRAM words x
   detected    injected  500  caught  500  missed    0
   chain       injected   50  caught   50  missed    0
   test logic  injected  200  caught  200  missed    0
   BIST_INJECTION injected 40 caught 40 missed 0
   MUTANTS 9 caught 9 survived 0
   test coverage 97.60%, with bist 98.06%, fault coverage 95.37%, 4687 patterns
   BIST injection: 40 injected, 40 caught, 0 missed; bound 98.00% on the test coverage with bist

Every pattern passes with every SRAM word and read register unknown before
the first pattern and before each injection job; no pattern kind needs known
words, since the write-read patterns write their own. Each of the 40 bist
faults drawn set its own wrapper's fail bit in the testbench's BIST run on
the netlist. The nine mutants of the test logic (the bypass select inverted,
one observe tree input tied, the test_mode gate of an observe register held,
each in a filter bank, a table subtable and an action bank) each made a
pattern mismatch on known values.

The two survivors of the sign-off mutant check, B1 of an update mux stuck at
1 and A2 of a lookup mux stuck at 1, were injected alone, each against the
pattern that the fault list names (538 and 479), and both were caught:

.. code-block:: text

   detected    injected    2  caught    2  missed    0

4 Attempts on the aim
=====================

The aim was reached, with the bist class, only through the design change:
three forms of the table subtables' lookup mux that would have reached the
compares missed cycle 4 (runs 35 to 37), and the write-read patterns aim at
what is left behind those branches up to the generator's bound of 640
faults and 160 select faults a kind, which ends the run in 835 s.

5 Not checked
=============

The proof is zero-delay on the SRAMs' behavioural models. The bist class
counts as detected on the strength of the injected sample, not of every
fault in it. Transition and path-delay faults are not tested.
