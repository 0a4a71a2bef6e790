===========================================
Run 29: single-capture stuck-at patterns
===========================================

1 Run
=====

The pattern generator of commit e849798 ran through ``make patterns`` on the
final netlist of run 27 (46,509 standard cells, 7,827 scan flip-flops), on 8
threads, and ``make patterns-check`` of commit 997913e proved its file. Each
pattern is one load, one capture and the unload; the SRAMs' read data and the
ACLK divider are unknown. The generator's run on the release 1.2 netlist
gave the same picture, 73.99% test coverage with 1,147 patterns.

.. code-block:: text

   faults, uncollapsed          339638
   faults, collapsed            197961
   detected                        90598       177305
   chain                           55583        61992
   untestable                       1373         1615
   sram                            49988        98288
   off_chain                           9           19
   aborted                           410          419
   test coverage                  74.36%       70.79%
   fault coverage                 73.84%       70.46%
   patterns                       1197
   tester time at 200 MHz       2941.1 us
   run time                      415.9 s on 8 threads

The coverage by unit shows where the sram class lies: the filter (10.2%),
the table (29.5%), the action banks (3.4%), the resolve stage (68.0%), the
lane update (83.7%) and the SRAM clock branches in clock and reset (31.9%).
Every other unit is above 97%.

2 Proof through the chains
==========================

Every pattern passed through the real chains in gate-level simulation of the
final netlist, and fault injection then drew 500 detected and 50 chain-test
faults with seed 1:

.. code-block:: text

   SUMMARY cycles 588216 compares 9938313 mismatches 0 known 0 unknown 0 patterns_failing 0 aclk_misses 0
   faults: 90598 detected, 55583 chain in build/ttu/patterns/faults.txt; injecting 500 and 50
   SUMMARY cycles 507933 compares 3220154 mismatches 560 known 518 unknown 42 patterns_failing 0 aclk_misses 0
   FAIL: fault injection found misses or fault-free mismatches

All 50 chain-test faults were caught, and 52 of the 500 detected faults were
not. Each of the 52 sits on an input pin whose net also feeds another input of
the same cell, such as an AO32 with A2 and A3 on one net. The generator put
the stuck value on every pin of the cell on that net, where the injected
fault, like the physical one, holds only its own pin. Most of those faults
are redundant: A2 stuck at 1 of that AO32 cannot change its output.

3 Cause and what followed
=========================

The miss is a defect of the generator's fault model, not of the bench. Run
30 holds the fix and the first attempt on the sram class. The check failed as
it must, and ``make signoff`` of the record run (run 28) failed its
``patterns`` check on this generator for the same reason.

4 What limits coverage
======================

The sram class, 49,988 collapsed faults or 25.3% of all, is out of reach of
single-capture patterns: a capture sees no known read data, and a fault that
only an SRAM input shows is never observed. 1,024 random patterns with the
read data free and the SRAM inputs observed split it as below.

.. code-block:: text

   at the SRAM inputs only               18016
   through read data only                11160
   either way                                0
   by neither                            20812
