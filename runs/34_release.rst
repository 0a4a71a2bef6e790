=================================
Run 34: release 1.3, SIGNOFF PASS
=================================

1 Result
========

Release 1.3 is commit 7b0c092. A clean clone of it, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--release``
once: synthesis, every layout stage, the GDS merge and the views, then the
sign-off command with its release bars, then every own check, the stuck-at
patterns and their proof included, in 50 minutes 54 seconds. The final DEF
equals run 33's byte for byte, the record check compared every figure with
it, and the pattern file equals run 33's (SHA-256 1095919a...).

.. code-block:: text

   SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   signoff      PASS     1146 s
   skew_func    PASS       81 s
   skew_shift   PASS       83 s
   vt           PASS        7 s
   slew_func    PASS       80 s
   slew_shift   PASS       73 s
   scan_shift   PASS        3 s
   reset        PASS        0 s
   crossing     PASS        7 s
   floorplan    PASS        2 s
   power_typ    PASS      233 s
   patterns     PASS      854 s
   PASS: 12 checks

The lock check does not apply in a clone outside the project's own tree.
Run there on the release commit, ``signoff lock`` gives the lines below.

.. code-block:: text

   pass files: 0 of 7 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The pattern proof of the ``patterns`` check gave the lines below.

.. code-block:: text

   SUMMARY cycles 692279 compares 11926225 mismatches 0 known 0 unknown 0 patterns_failing 0 aclk_misses 0
   fault-free runs: 130 patterns, 0 with mismatches
   class detected  injected  500  caught  500  missed    0
   class chain     injected   50  caught   50  missed    0
   test coverage 80.75%, fault coverage 78.58%, 1408 patterns, bound 80.70%

The sign-off command's bench on the final netlist passed all 24 items, among
them ``final/test=virus``, ``final/test=bist`` and ``final/test=bist_reset``.

2 What changed since release 1.2
================================

1. The register port's reset changes only at ``clk`` edges on which ACLK
   falls (run 27), and the layout was rebuilt from synthesis (run 28).
2. The routed repair stage clocks the ACLK divider from the root buffer,
   and ACLK's mean arrival equals ``clk``'s at SS (runs 32 and 33).
3. The stuck-at pattern generator, the pattern bench and the ``patterns``
   check (runs 29 to 31 and 33).
4. The bench's new cases for the Interface document's sections 9 and 10, the
   timed checks of the register port's reset edges and the crossing order
   run (run 27).

The figures of the release layout against release 1.2 are those of run 33.

3 Not checked
=============

The default patterns were proved only with every SRAM word set to 0 before
them. The gate-level simulation of the patterns is zero-delay, and the SRAM
models are behavioural.
