=============================================================
Run 53: release 1.8 from a clean clone, CI from a clean clone
=============================================================

1 Release run
=============

``make signoff SIGNOFF_FLAGS=--release`` ran from a clean clone of commit
21c1389, with an empty build folder and an empty home folder, in 2 hours 5
minutes 38 seconds. It built the layout, gave SIGNOFF PASS under the
release bars (record 20 of 20), and ran every own check; all passed but the
floorplan check, which ended open on the listed utilization, so the target
failed naming it, as it must while the miss stands.

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   floorplan    OPEN        4 s  build/ttu/reports/signoff/floorplan.log
                FLOORPLAN CHECK OPEN: 1 listed in signoff/pending
   patterns     PASS     3842 s  build/ttu/reports/signoff/patterns.log
   FAIL: floorplan (16 checks, logs in build/ttu/reports/signoff)

The lock check is not applicable in a clone outside the project's
workspace, where the lock's folder is absent; it passed in run 52. The
final DEF and netlist equal those of run 50 (DEF MD5 94e5d05a...,
netlist SHA-256 3ce3f031...), and the pattern file equals run 51's, generated again in 2,948 s.

2 CI
====

``.ci/run`` ran from a clean clone of commit 1bf6041 with an empty home
folder, beside the release run, in 84 minutes 21 seconds: 48 steps passed
and two cases failed. ``scan_broken`` applied the release 1.6 edit table to
the current netlist, and ``handoff_missing`` called the removed target
``handoff-level``. Commit 975ee95 mends both, and both passed when run
again in that clone at that commit. The generator's write-read step with
640 select faults made the pattern step the longest; CI's time was not
taken alone.

3 Not checked
=============

CI was not run again whole after commit 975ee95. ``make handoff`` then
wrote the package of 21 files with its manifest, which carries the
``FAIL: floorplan`` verdict line of the summary.
