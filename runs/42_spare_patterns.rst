==============================================
Run 42: stuck-at patterns with the spare cells
==============================================

1 Run
=====

``make patterns-check`` and ``make patterns-mutants`` with eight threads read
the final netlist of run 41 (SHA-256 72ab4553...) with the generator of
commit 0ed9baf. The generator took 838.6 s, the proof with every SRAM word
unknown 346.6 s.

2 Coverage
==========

The generator's report gave the figures below, with release 1.4's (run 39)
beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 39
     - Run 42
   * - collapsed faults
     - 224,655
     - 230,896
   * - detected, chain
     - 157,571, 56,679
     - 158,162, 56,921
   * - bist, redundant, blocked
     - 1,009, 4,981, 166
     - 915, 4,983, 164
   * - unused (the spare cells)
     - none
     - 5,616 (11,232 uncollapsed)
   * - sram, off_chain, aborted
     - 4,176, 9, 64
     - 4,066, 9, 60
   * - test coverage
     - 97.60%
     - 97.71%
   * - test coverage with bist
     - 98.06%
     - 98.12%
   * - test coverage, blocked untested
     - 97.53%
     - 97.63%
   * - patterns, of three captures
     - 4,687, 496
     - 4,495, 492
   * - tester cycles, time at 200 MHz
     - 2,373,118, 11,865.6 us
     - 2,275,958, 11,379.8 us

The unused faults split into 3,744 of spare gates, 1,352 of spare
flip-flops, 312 of spare clock gates and 208 of tie cells. Counted as
undetected, they would take the test coverage with bist to 95.68% (215,998 of
225,749). The other classes differ from run 39's because the netlist is
that of the rebuilt layout. The generator on release 1.4's netlist, with four
threads, gave the same pattern and fault files with and without this commit.

.. code-block:: text

   spare               5616        0       0      0         0       0   5616      0         0       0        -         -
   unused         312  spare clock gate, clock tied low
   unused        1352  spare flip-flop, clock tied low, on no chain
   unused        3744  spare gate, output unconnected
   unused         208  spare tie cell, drives spare inputs only

3 Proof
=======

.. code-block:: text

   SUMMARY cycles 2275958 compares 39401120 mismatches 0 known 0 unknown 0 patterns_failing 0 aclk_misses 0
   faults: 5616 of the spare cells left out
   detected    injected  500  caught  500  missed    0
   chain       injected   50  caught   50  missed    0
   test logic  injected  200  caught  200  missed    0
   BIST_INJECTION injected 40 caught 40 missed 0
   test coverage 97.71%, with bist 98.12%, fault coverage 95.47%, 4495 patterns
   BIST injection: 40 injected, 40 caught, 0 missed; bound 98.00% on the test coverage with bist
   MUTANTS 9 caught 9 survived 0

Every pattern passes through the 16 chains, every injected fault is caught,
and the coverage bound of ``make signoff`` holds. The cases atpg_spares,
coverage_spares and injection_spare failed on their bad inputs, and
coverage_low, bist_missed and injection_missed still fail on theirs.

4 Not checked
=============

As in run 39, the patterns rest on the SRAMs' behavioural models in
zero-delay simulation, and the pattern set depends on the thread count.
