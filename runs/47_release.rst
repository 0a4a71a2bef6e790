=======================================
Run 47: release 1.6, SIGNOFF PASS twice
=======================================

1 Result
========

Release 1.6 is commit 9d02f85. A clean clone of it, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--release``
once: synthesis and every layout stage of the base, its GDS merge and views,
then ``make eco`` on the base's routed database (patches, synthesis of the
patched RTL, edits, routing of the table's nets, splice, GDS and views);
then the sign-off command at level ``ttu`` with every own check of the base,
and at level ``ttu_eco`` with every own check of the ECO, the pattern proof,
the BIST injection and the test-logic mutants of each netlist included. It
took 2 hours 8 minutes 45 seconds; ``.ci/run`` ran beside it on a second
clone for its first 78 minutes, so both shared the 15 cores.

The steps took the times below, read from the build folder's file times.

=====================================================  ===========
Step                                                   Minutes
=====================================================  ===========
Base layout, synthesis to views                        10
ECO layout, ``make eco`` to views                      5
Sign-off and own checks, level ``ttu``                 56
Sign-off and own checks, level ``ttu_eco``             57
=====================================================  ===========

The base's final DEF equals run 41's byte for byte (MD5 495edae5...), so
the record check at ``ttu`` compared every figure with it. The ECO's
netlist equals run 45's (SHA-256 402307c5...), and its final DEF has the
MD5 ccb5a822....

.. code-block:: text

   SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ttu_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
   PASS  frozen       6 of 6 items passed, 158 s
   PASS  record       20 of 20 items passed, 0 s

The sign-off figures at SS are those of runs 41 and 45: setup +1.532 ps and
hold +7.928 ps at ``ttu``, setup +1.548 ps and hold +7.805 ps at
``ttu_eco``.

2 Own checks
============

Every own check passed at both levels, as printed at the end of the run.

.. code-block:: text

   level ttu                                level ttu_eco
   signoff      PASS     1338 s             signoff      PASS     1264 s
   ir_maps      PASS        2 s             ir_maps      PASS        2 s
   skew_func    PASS       75 s             skew_func    PASS       77 s
   skew_shift   PASS       75 s             skew_shift   PASS       81 s
   vt           PASS        4 s             vt           PASS        6 s
   slew_func    PASS       85 s             slew_func    PASS       95 s
   slew_shift   PASS       85 s             slew_shift   PASS       90 s
   scan_shift   PASS        3 s             scan_shift   PASS        4 s
   reset        PASS        0 s             base_layers  PASS      274 s
   crossing     PASS        7 s             spare_reach  PASS        2 s
   floorplan    PASS        3 s             power_typ    PASS      317 s
   spare_reach  PASS        2 s             patterns     PASS     1194 s
   power_typ    PASS      347 s             mutants_scan PASS       11 s
   patterns     PASS     1334 s             PASS: 13 checks
   mutants_scan PASS       16 s
   PASS: 15 checks

At the ECO level the run printed the two reasons below for the checks that
it leaves out.

.. code-block:: text

   reset and crossing: not run at the ECO level, whose RTL changes only the identification constant
   floorplan: not run at the ECO level, whose placement is the base's (frozen base layers)

The base-layer comparison and the reach check at the ECO level gave these
lines.

.. code-block:: text

   PASS: no change below M1, 13 metal and via layers changed
   PASS: every logic cell within 20 um of a spare of each function

The pattern checks of the ECO netlist gave the lines below. The pattern
file equals run 46's (SHA-256 318b565c...), and the base's equals run 42's
(8e03927b...), whose lines are those of run 43.

.. code-block:: text

   SUMMARY cycles 2258248 compares 39104245 mismatches 0 known 0 unknown 0 patterns_failing 0 aclk_misses 0
   detected    injected  500  caught  500  missed    0
   chain       injected   50  caught   50  missed    0
   test logic  injected  200  caught  200  missed    0
   edit table  injected   54  caught   54  missed    0
   BIST_INJECTION injected 40 caught 40 missed 0
   test coverage 97.34%, with bist 98.04%, fault coverage 95.09%, 4460 patterns
   unused (spare cells): 5523 collapsed and 11010 uncollapsed faults, outside the denominators
   MUTANTS 9 caught 9 survived 0

3 Lock
======

The lock check does not apply in a clone outside the project's own tree.
Run there on commit 9d02f85, ``signoff lock`` gives the lines below; the
ECO level's limits file is the new locked file.

.. code-block:: text

   pass files: 0 of 33 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

4 CI
====

``.ci/run`` on a clean clone of the same commit, with an empty home folder,
passed its 53 steps in 1 hour 18 minutes 30 seconds (4,710 s), the release
run beside it throughout. Of the 19 steps that are not bad-input cases, the
8 of the ECO took 858 s, of which ``make eco`` 361 s and the base-layer
comparison 278 s; the 34 bad-input cases, 8 of them new, took 794 s.

.. code-block:: text

   === flow: pass in 586 s
   === measure: pass in 2123 s
   === eco: pass in 361 s
   === eco_base_layers: pass in 278 s
   === case_eco_bench_base: pass in 3 s
   53 passed, 0 failed

The design review's row R29 estimated the ECO's share of CI at about ten
minutes. With the cores shared it took 1,055 s, 17 minutes 35 seconds: the
8 ECO steps and the 8 new cases (197 s). The whole run took 23 minutes more
than release 1.5's 55 minutes 20 seconds, which had the release run beside
it for 30 minutes only.

5 Not checked
=============

As in release 1.5, the patterns are proved zero-delay on the SRAMs'
behavioural models, and power, IR and SRAM paths rest on typical-only SRAM
views. At the ECO level the reset simulation, the crossing order and the
floorplan check are not run, for the reasons printed above, and the
coupling of the ECO's new wires is judged by run 45's path classes, not by
a noise analysis. ``.ci/run`` was not timed alone on idle cores.
