=================================
Run 43: release 1.5, SIGNOFF PASS
=================================

1 Result
========

Release 1.5 is commit 283db7e. A clean clone of it, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--release``
once: synthesis, every layout stage with the spare cells, the GDS merge and
the views, then the sign-off command with its release bars, then every own
check, the spare reach check, the stuck-at patterns, their proof, the BIST
injection and the test-logic mutants included, in 59 minutes 38 seconds. For
its last 30 minutes ``.ci/run`` ran beside it on a second clone. The final
DEF equals run 41's byte for byte (MD5 495edae5...), so the record check
compared every figure with it.

.. code-block:: text

   SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   signoff      PASS     1059 s
   skew_func    PASS       66 s
   skew_shift   PASS       66 s
   vt           PASS        4 s
   slew_func    PASS       72 s
   slew_shift   PASS       70 s
   scan_shift   PASS        2 s
   reset        PASS        0 s
   crossing     PASS        7 s
   floorplan    PASS        3 s
   spare_reach  PASS        2 s
   power_typ    PASS      217 s
   patterns     PASS     1446 s
   mutants_scan PASS       18 s
   PASS: 14 checks

The lock check does not apply in a clone outside the project's own tree.
Run there on commit 283db7e, ``signoff lock`` gives the lines below; the RTL
is now among the locked files.

.. code-block:: text

   pass files: 0 of 32 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The pattern checks gave the lines below.

.. code-block:: text

   SUMMARY cycles 2275958 compares 39401120 mismatches 0 known 0 unknown 0 patterns_failing 0 aclk_misses 0
   detected    injected  500  caught  500  missed    0
   chain       injected   50  caught   50  missed    0
   test logic  injected  200  caught  200  missed    0
   BIST_INJECTION injected 40 caught 40 missed 0
   test coverage 97.71%, with bist 98.12%, fault coverage 95.47%, 4495 patterns
   unused (spare cells): 5616 collapsed and 11232 uncollapsed faults, outside the denominators
   MUTANTS 9 caught 9 survived 0

The pattern file equals run 42's (SHA-256 8e03927b...), from the same netlist
(72ab4553...).

``.ci/run`` on a clean clone of the same commit, with an empty home folder,
passed its 37 steps in 55 minutes 20 seconds (3,320 s), the release run
beside it for its first 30 minutes.

.. code-block:: text

   === flow: pass in 529 s
   === spare_reach: pass in 2 s
   === measure: pass in 1978 s
   === case_spare_reach_far: pass in 14 s
   37 passed, 0 failed

2 What changed since release 1.4
================================

1. Spare cells: 104 clusters of 17 LVT cells on a grid over the floorplan's
   regions, placed after global placement, locked and dont_touch, and
   compared with their placement after every stage (run 41).
2. The flow's constraints read output budgets as sign-off reads them, and
   the flavour stage's setup floor takes port paths (run 41).
3. The own checks leave the spares out and print how many, each with a case
   in which an unclocked or unchained flip-flop without the prefix still
   fails; the spare reach check in ``make signoff`` and CI.
4. The pattern generator classes the spares' faults as unused (run 42).

3 Not checked
=============

As in release 1.4, the patterns are proved zero-delay on the SRAMs'
behavioural models, and power, IR and SRAM paths rest on typical-only SRAM
views. The metal-only ECO that would use the spares has not been run.
