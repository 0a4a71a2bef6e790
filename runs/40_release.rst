=================================
Run 40: release 1.4, SIGNOFF PASS
=================================

1 Result
========

Release 1.4 is commit 04c1f04. A clean clone of it, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--release``
once: synthesis, every layout stage, the GDS merge and the views, then the
sign-off command with its release bars, then every own check, the stuck-at
patterns, their proof, the BIST injection and the test-logic mutants
included, in 56 minutes 0 seconds. The final DEF equals run 38's byte for byte (MD5
1d070ad7...), so the record check compared every figure with it.

.. code-block:: text

   SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   signoff      PASS     1079 s
   skew_func    PASS       63 s
   skew_shift   PASS       70 s
   vt           PASS        4 s
   slew_func    PASS       70 s
   slew_shift   PASS       70 s
   scan_shift   PASS        3 s
   reset        PASS        0 s
   crossing     PASS        7 s
   floorplan    PASS        2 s
   power_typ    PASS      217 s
   patterns     PASS     1259 s
   mutants_scan PASS       17 s
   PASS: 13 checks

The lock check does not apply in a clone outside the project's own tree.
Run there, ``signoff lock`` gives the lines below.

.. code-block:: text

   pass files: 0 of 9 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The pattern proof of the ``patterns`` check gave the lines below.

.. code-block:: text

   SUMMARY cycles 2373118 compares 41082319 mismatches 0 known 0 unknown 0 patterns_failing 0 aclk_misses 0
   detected    injected  500  caught  500  missed    0
   chain       injected   50  caught   50  missed    0
   test logic  injected  200  caught  200  missed    0
   BIST_INJECTION injected 40 caught 40 missed 0
   test coverage 97.60%, with bist 98.06%, fault coverage 95.37%, 4687 patterns
   BIST injection: 40 injected, 40 caught, 0 missed; bound 98.00% on the test coverage with bist
   MUTANTS 9 caught 9 survived 0

The pattern file equals run 39's (SHA-256 c9341de3...), from the same
netlist (a14e9114...).

2 What changed since release 1.3
================================

1. Memory test logic in the SRAM wrappers: bypass muxes on every read
   branch but the table subtables' lookup branches, bypass registers,
   observe registers and registered collar groups (runs 35 to 38).
2. The layout flow: the frozen outline, SRAM clock moves inside the skew
   window, chain ends clocked near the mean, hold padding off failing
   paths, buffered bypass select nets, delayed early port register leaves,
   the SLVT floor of the flavour stage, and the final timing in sign-off's
   timer (run 38).
3. The pattern generator's classes and select-fault patterns, the proof with
   unknown SRAM words, the test-logic injection and mutants, and the BIST
   injection (run 39).
4. ``make final`` stops on router violations; the crossing-order check has
   its bad-input case.

3 Not checked
=============

The patterns are proved zero-delay on the SRAMs' behavioural models. The
bist class counts as detected on the strength of its injected sample of 40.
