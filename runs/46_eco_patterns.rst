=====================================
Run 46: stuck-at patterns of the ECO
=====================================

1 Run
=====

``make eco-patterns-check`` and ``make eco-patterns-mutants`` with eight
threads read run 45's netlist (SHA-256 402307c5...) with the generator of
commit 4b5610f and the edit table ``eco/edits.tsv``. The generator took
772.1 s; the proof, the fault injection, the BIST injection and the mutants
took 22 minutes together, with the CI run of another clone sharing the
cores. The pattern file's SHA-256 is 318b565c....

The generator treats the 22 spares of the table as logic, and with them the
16 tie cells whose nets still hold some of their inputs, since a tie output
stuck at 1 would open an AO22's unused pair and force its scan output high.
Every other spare stays in the unused class. The chain tracer passes each
scan gate, whose ``test_mode`` input the shift holds at 1 and whose B pair
the tie holds at 0, so the 16 chains trace to their ports with the lengths
of release 1.5.

2 Coverage
==========

The generator's report gave the figures below, with run 42's on the base
beside them.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Run 42, base
     - Run 46, ECO
   * - collapsed faults
     - 230,896
     - 230,923
   * - detected, chain
     - 158,162, 56,921
     - 157,389, 56,942
   * - bist, redundant, blocked
     - 915, 4,983, 164
     - 1,541, 5,033, 183
   * - unused (the spare cells out of use)
     - 5,616
     - 5,523
   * - sram, off_chain, aborted
     - 4,066, 9, 60
     - 4,241, 9, 62
   * - test coverage
     - 97.71%
     - 97.34%
   * - test coverage with bist
     - 98.12%
     - 98.04%
   * - test coverage with bist, blocked untested
     - 98.05%
     - 97.96%
   * - patterns, of them three captures
     - 4,495, 492
     - 4,460, 492
   * - tester time at 200 MHz
     - 11,379.8 us
     - 11,291.2 us

The spares in use and their tie cells hold 121 collapsed faults, 93 fewer
unused than in the base. Of the blocked class, 19 are the scan gates'
``test_mode`` inputs stuck at 1, which no test can show since ``test_mode``
is 1 in every shift and capture; the report gives them their own cause.

.. code-block:: text

   blocked         19  ECO gate input that test_mode holds at the stuck value in every test
   blocked        163  a test needs test_mode at 0, scan_en at 1 or scan_in driven in capture

The test coverage falls by 0.37 points against run 42: 773 fewer faults
are detected, and the bist and sram classes, which hold faults of the
memory test logic, grow by 626 and 175. The ECO changes no cell of that
logic, so the move is one of the generator's search, whose order follows
the netlist and the thread count: at four threads the same generator gave
97.49% and 98.11% with bist on the base, and 97.57% and 98.09% on the ECO.
The test coverage with bist holds the bound of 98.0% by 0.04 points.

3 Proof
=======

Every check of the proof passed.

.. code-block:: text

   SUMMARY cycles 2258248 compares 39104245 mismatches 0 known 0 unknown 0 patterns_failing 0 aclk_misses 0
   detected    injected  500  caught  500  missed    0
   chain       injected   50  caught   50  missed    0
   test logic  injected  200  caught  200  missed    0
   edit table  injected   54  caught   54  missed    0
   BIST injection: 40 injected, 40 caught, 0 missed; bound 98.00% on the test coverage with bist
   MUTANTS 9 caught 9 survived 0

The proof loads every pattern through the chains and the gated scan outputs
with every SRAM word unknown. The injection draws, beside the samples of
release 1.5, every detected and chain fault of the spares in use (54 of
their 121), each caught by the pattern that the fault list names.

4 Not checked
=============

The patterns rest on zero-delay simulation and the SRAMs' behavioural
models, as in release 1.5. The scan gates' ``test_mode`` inputs stuck at 1
are untested by construction. The pattern set depends on the generator's
thread count, as before; eight threads made the hand-off file.
