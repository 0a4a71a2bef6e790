=====================================
Run 48: CI alone, 73.5 and 42.3 min
=====================================

1 Result
========

``.ci/run`` was timed twice, each time on a clean clone with an empty build
folder and an empty home folder, with no other run on the machine's 15
cores. The first run, on commit cc14c4c (release 1.6 and its record), passed
its 53 steps in 4,410 s, 73 minutes 30 seconds. The second, on commit
fcdbcf8, passed its 60 steps in 2,537 s, 42 minutes 17 seconds. Both ran the
flow at full size from synthesis, and each built the base's final DEF equal
to run 41's (MD5 495edae5...) and the ECO's equal to run 45's (MD5
ccb5a822...); the second run's pattern file equals run 42's (SHA-256
8e03927b...).

.. code-block:: text

   cc14c4c   53 passed, 0 failed   4410 s
   fcdbcf8   60 passed, 0 failed   2537 s

Editing of documents and the hand-off script, with two short runs of the
hand-off on an older build, went on beside the first run in its first ten
minutes. Nothing ran beside the second.

2 Cause
=======

In the first run, CI ran every step in series, and its step ``make
measure`` ran the whole of ``make signoff``'s own checks (1,884 s) after the
flow. That step repeated what a release run does in full: the pattern
generation of 1,032 s with the generator's build, the proof of every
pattern with its fault injections (114 s and 44 s), and the power of the
traffic test on the final netlist. It
also ran again the crossing order, the reach check and the pattern mutants,
which CI ran as steps of their own. The GDS comparison of the ECO's base
layers took 278 s more. The own checks of the base level took the times
below.

.. code-block:: text

   skew_func    PASS       75 s
   skew_shift   PASS       71 s
   vt           PASS        4 s
   slew_func    PASS       83 s
   slew_shift   PASS       77 s
   scan_shift   PASS        3 s
   reset        PASS        0 s
   crossing     PASS       10 s
   floorplan    PASS        3 s
   spare_reach  PASS        2 s
   power_typ    PASS      312 s
   patterns     PASS     1233 s
   mutants_scan PASS       11 s

3 Fix
=====

The steps that repeat a release run in full now run in ``make signoff``
alone, where every release runs them, and CI keeps the bounded form where
one exists. The steps moved are listed below with their times in the first
run.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Step
     - Time
     - Where it runs now
   * - Power of the traffic test (``power_typ``)
     - 312 s
     - ``make signoff``, both levels
   * - Proof of every pattern, with 500 detected, 50 chain and 200
       test-logic faults injected
     - 158 s
     - ``make signoff``, both levels; CI proves the first 40 patterns with
       80 faults injected, with the BIST injection and the coverage bound
       (48 s)
   * - GDS comparison of the ECO's base layers
     - 278 s
     - ``make signoff`` at ``ttu_eco``; CI keeps its case
       ``gds_base_changed``
   * - Crossing order, reach check and pattern mutants inside ``make
       measure``
     - 23 s
     - their own CI steps, no longer run twice

The remaining steps of ``make measure`` run as CI steps of their own: the
skew, slew and SLVT checks, the scan shift, the four-state reset simulation
and the floorplan check. The pattern generation stays in CI, since the
bounded proof and many bad-input cases read its files, but runs in the
background beside the own checks and the ECO. The sign-off command's
function checks run in the background beside the flow. The bad-input cases
wait for the patterns, then run in series.

The second run's steps took the times below. The function checks and the
pattern generation ran beside the steps listed after them, and the wait is
the run's time less that of its steps.

==========================================  ==========  =================================
Steps                                       Time        Beside
==========================================  ==========  =================================
Flow through the views                      594 s       function checks, 201 s
Crossing, gate, early run, equivalence      91 s
Own checks on the final layout, 9 steps     327 s       pattern generation, 1,059 s
ECO, 7 steps                                550 s       pattern generation
Wait for the pattern generation             182 s
Bad-input cases, 35                         731 s
Bounded pattern proof and mutants           62 s
==========================================  ==========  =================================

The steps common to both runs took the same time within 10%, so the
background steps did not slow the steps beside them noticeably. The ECO's
own steps fell from 807 s to 550 s, within the design review's estimate of
about ten minutes (row R29).

4 Not checked
=============

The times are those of this machine with no other run. The landing check
runs on another machine whose core count was not read. The first run had
document editing beside it for ten minutes, which is not separated out of
its times.
