=======================================
Run 49: release 1.7, SIGNOFF PASS twice
=======================================

1 Result
========

Release 1.7 is commit 867d5cf. A clean clone of it, with an empty build
folder and an empty home folder and no other run on the machine, ran ``make
signoff SIGNOFF_FLAGS=--release`` and then ``make handoff``. The sign-off
took 2 hours 0 minutes 11 seconds and the hand-off 8 seconds. Both levels
gave SIGNOFF PASS, with every own check passing.

.. code-block:: text

   SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   PASS: 15 checks
   SIGNOFF PASS ttu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 176 s
   PASS  record       20 of 20 items passed, 0 s
   PASS: 13 checks

The steps took the times below, read from the build folder's file times and
the lines that each level printed.

=====================================================  ===========
Step                                                   Time
=====================================================  ===========
Base layout, synthesis to views                        606 s
ECO layout, ``make eco`` to views                      339 s
Sign-off and own checks, level ``ttu``                 3,122 s
Sign-off and own checks, level ``ttu_eco``             3,144 s
Hand-off package, both levels                          8 s
=====================================================  ===========

The sign-off figures equal those of runs 41 and 45: setup +1.532 ps and
hold +7.928 ps at ``ttu``, setup +1.548 ps and hold +7.805 ps at
``ttu_eco``, 239.35 mW at the virus workload at both.

2 Layouts, netlists and patterns
================================

The files that the release must keep were compared with those of the runs
that made them, as listed below.

==========================  ===============  ===============  ==========
File                        Run 49           Earlier run      Result
==========================  ===============  ===============  ==========
base final DEF, MD5         495edae5...      run 41           equal
ECO final DEF, MD5          ccb5a822...      run 45           equal
base netlist, SHA-256       72ab4553...      runs 41 and 47   equal
ECO netlist, SHA-256        402307c5...      run 45           equal
base patterns, SHA-256      8e03927b...      run 42           equal
ECO patterns, SHA-256       49a13266...      run 46 318b565c  differs
==========================  ===============  ===============  ==========

The ECO's pattern file differs from run 46's, which run 47 had reproduced.
The generator's binary (SHA-256 770bc471...), the netlist, the edit table,
the seed and the thread count are those of runs 46 and 47. The two logs
agree line for line through the structure, chain test, random, single-frame
SAT and multi-frame random phases, and first part in the multi-frame SAT
phase, at its tenth round:

.. code-block:: text

   run 47    multi, SAT   detected 145015  sram 17259  aborted 2407
   run 49    multi, SAT   detected 145047  sram 17227  aborted 2407

The generator was then run twice at once on run 49's ECO netlist, with the
same binary, edit table, seed and eight threads each. The first run wrote
run 46's file (318b565c...) and the second run 49's (49a13266...), each
parting from the other at the same line as above. The generator therefore
writes one of at least two pattern sets from the same inputs, and run 46,
run 47 and run 49 each drew one of them.

.. code-block:: text

   repeat 1  final  detected 157389  chain 56942  bist 1541  sram 4241   318b565c...
   repeat 2  final  detected 157424  chain 56942  bist 1537  sram 4210   49a13266...

The multi-frame SAT phase hands its problems to eight worker processes from
a shared counter, so the worker that takes a problem depends on timing, and
each worker keeps its encoder's arrays from one problem to the next while
each problem gets a fresh solver context. Which of these makes a problem's
outcome depend on its worker was not found. The base's pattern file has
been equal in runs 42, 43, 47 and 49 and in the second CI run of run 48.

Run 49's ECO patterns passed every check of the release: the proof of all
4,455 patterns through the chains with SRAM words unknown, 500 detected, 50
chain, 200 test-logic and 54 edit-table faults injected and caught, 40 of 40
bist faults caught by the BIST run, the coverage bound and the test-logic
mutants. They are the patterns of release 1.7, and the hand-off package
carries them.

=====================================  ===============  ===============
Figure, ``ttu_eco``                    Run 46           Run 49
=====================================  ===============  ===============
patterns                               4,460            4,455
test coverage                          97.34%           97.36%
test coverage with the bist class      98.04%           98.06%
detected and chain faults              157,389, 56,942  157,424, 56,942
sram class                             4,241            4,210
=====================================  ===============  ===============

3 Hand-off package
==================

``make handoff`` wrote 21 files and a manifest for each level, 598.6 MB for
``ttu`` and 598.3 MB for ``ttu_eco``. The head of each manifest is given
below; the tool lines are equal at both levels.

.. code-block:: text

   Almansa-TTU hand-off package, level ttu

   Release
     commit   867d5cf0bb1d2827355f07cc207031f68303a3ea
     tree     clean

   Sign-off
     signoff.log          SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
     signoff_summary.log  PASS: 15 checks

   Tools
     gatesyn --version  gatesyn 0.19.0 source=058d8684d804 build=rules
     laypnr --version   laypnr 0.25.0 source=a6fef608b6be build=plain
     poppy --version    poppy 2026-12-14 3b6340a265dc
     eqcheck --version  eqcheck 0.14.0 source=38f893b5e77d checker=44eafcd0906e
     openroad -version  26Q2
     klayout -v         KLayout 0.30.8
     signoff --version  signoff 1.6d
     rumur --version    not on the path

   Almansa-TTU hand-off package, level ttu_eco
   ...
     signoff.log          SIGNOFF PASS ttu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
     signoff_summary.log  PASS: 13 checks

The files of each level, with the first eight digits of their SHA-256, are
listed below. The three SPEF files of a level are equal, since the kit has
one set of extraction rules, and of all files only ``ttu.lef`` is equal
between the levels.

.. code-block:: text

   file                      ttu                    ttu_eco
   ttu.gds               103505482 2b410d25    103613788 c65f2ba0
   ttu.lef                  242635 94710e53       242635 94710e53
   ttu.v                  11809234 72ab4553     11810269 402307c5
   ttu_func_slow.lib       3768955 f534a0cd      3731437 2dc86bbe
   ttu_func_typical.lib    3777218 ff543302      3738072 8d7d1c33
   ttu_func_fast.lib       3745388 9d286f7f      3707458 54bd8380
   ttu_shift_slow.lib      3791037 79559d4b      3790695 dcd60f42
   ttu_shift_fast.lib      3764605 90ac229b      3764322 1dfeb186
   ttu_slow.spef         122325574 e0e6db66    122484532 e1e73952
   ttu_typical.spef      122325574 e0e6db66    122484532 e1e73952
   ttu_fast.spef         122325574 e0e6db66    122484532 e1e73952
   ttu_func.sdc             653935 c62f5a3c       647043 2b9381c0
   ttu_shift.sdc            651020 4f2ada4f       592388 35955831
   ir_VDD.png                15665 0a1b7ab1        15652 e46906c6
   ir_VSS.png                15716 535c7967        15714 553fdcf1
   ir_worst_regions.rst       7619 bd377a50         7619 dbcfbd50
   ttu.patterns           82913800 8e03927b     82179590 49a13266
   faults.txt             12945541 0fb54dff     12940808 e6d4d6fa
   coverage.rpt               6471 7c113401         6876 7688ac2c
   signoff.log                6232 2e88f65e         6273 61f29246
   signoff_summary.log        1057 1596d289         1161 ce8248ee

The GDS of the base differs from release 1.6's file (b4f476af...) in
1,626 bytes, the first thirty of them in the date fields of the library's
and the cells' headers, which the merge fills with the time of the run; its
DEF is run 41's.

4 Lock
======

Run in the project's tree on commit 867d5cf, ``signoff lock`` gives the
lines below.

.. code-block:: text

   pass files: 0 of 33 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

5 Not checked
=============

As in release 1.6, the patterns are proved zero-delay on the SRAMs'
behavioural models, and power, IR and SRAM paths rest on typical-only SRAM
views. At the ECO level the reset simulation, the crossing order and the
floorplan check are not run, for the reasons printed. The cause of the ECO
pattern file's change is narrowed to the multi-frame SAT phase as above,
and the generator was not changed to make that phase independent of its
workers' timing.
