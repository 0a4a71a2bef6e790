==================================================
Run 25: release 1.2 layout, SIGNOFF PASS, recorded
==================================================

1 Result
========

A clean clone of commit c32d5b6, with an empty build folder and an empty
home folder, ran ``make signoff SIGNOFF_FLAGS=--record``: every stage from
synthesis, the views, the sign-off command, which wrote its figures to
``runs/signoff.csv``, and every own check, in 2,110 seconds. Its final DEF
equals that of form 24d byte for byte. Commit db8d7a6 adds the recorded
figures and nothing else.

.. code-block:: text

   SIGNOFF PASS ttu: 27 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   signoff      PASS     1238 s
   skew_func    PASS       63 s
   skew_shift   PASS       66 s
   vt           PASS        5 s
   slew_func    PASS       68 s
   slew_shift   PASS       68 s
   scan_shift   PASS        3 s
   reset        PASS        0 s
   floorplan    PASS        3 s
   power_typ    PASS      220 s
   PASS: 10 checks

The worst setup end at SS in func is the clock gate enable of lane 0's
second action bank, at +13.98 ps, behind an SRAM read; no endpoint is
under 10 ps and one is under 15 ps. The worst hold is +7.36 ps in func and
+7.25 ps in shift, both at FF, on parser inputs.

2 Against run 23
================

Run 23's two failures are gone. No pin is over its slew limit: the
routed repair runs the design repair after its hold repair, and the
flavour stage put back no cell at a limit. The record, which held release
1.1's cell area, was written anew.

3 Not checked
=============

The release bars were not applied in this run; run 26 applies them.
