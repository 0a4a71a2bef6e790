=========
Run table
=========

1 Runs
======

Every run of the full design that decided something is listed below, one row
a run, with its record in this folder. Setup is read at SS, and hold is the
worst of the corners that the stage reads. A figure marked "not run" was not
measured in that run, and one marked "not recorded" was measured but not
kept.

.. list-table::
   :header-rows: 1
   :widths: 5 8 15 8 9 8 9 11 17 10

   * - Run
     - Commit
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Worst hold (ps)
     - Global-route overflow
     - DRC
     - Core (um), utilization
     - Cells
   * - 01
     - 6d25ecf
     - placement
     - -318.2
     - -18,954
     - -10.8
     - not run
     - not run
     - not recorded
     - 33,380 synthesized
   * - 02
     - 3e6f34b
     - global route, stopped on overflow
     - -44.8
     - -934.1
     - +1.2
     - 140 gcells
     - not run
     - not recorded
     - 52,608
   * - 03
     - 14b28b2
     - GDS
     - -38.4
     - not recorded
     - -5.6
     - 0
     - 0 router, deck not run
     - 283.2 x 236.0, not recorded
     - 49,230
   * - 04
     - 3998617
     - sign-off of run 03's layout
     - -45.6
     - -614.9
     - -6.7
     - 0 (run 03)
     - 924 deck (M4.S.2)
     - 283.2 x 236.0, not recorded
     - 49,230
   * - 05
     - 55faf3d
     - sign-off
     - -35.4
     - -643.7
     - -3.2
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, 62.8% placed, 64.0% routed
     - 49,275
   * - 06
     - 861c069 and changes
     - global route, stopped at the gate
     - -40.4
     - -2,064.7
     - +10.2
     - 1 edge flagged under capacity
     - not run
     - 283.2 x 236.0, not recorded
     - 50,323
   * - 07
     - 861c069 and changes
     - GDS
     - -13.6
     - -173.5
     - -40.6
     - 0
     - 0 router, deck not run
     - 283.2 x 236.0, 63% routed
     - 44,536
   * - 08
     - 861c069 and changes
     - GDS
     - -44.7
     - -1,598.8
     - +1.1
     - 0
     - 0 router, deck not run
     - 283.2 x 236.0, 63% routed
     - 44,055
   * - 09
     - 861c069 and changes
     - sign-off
     - +2.4
     - 0
     - -4.9
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, not recorded
     - 47,573
   * - 10
     - d7b0864
     - sign-off, SIGNOFF PASS
     - +0.3
     - 0
     - +5.8
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, 61.7% sized, 63.0% placed, 63.9% routed
     - 48,637
   * - 11
     - d7b0864 and a hold trim stage
     - GDS, not kept
     - -4.1
     - -13.0
     - +4.8
     - 0
     - 0 router, deck not run
     - 283.2 x 236.0, not recorded
     - 48,110
   * - 12
     - 268e9c8, release 1.0
     - sign-off from a clean clone, SIGNOFF PASS
     - +0.3
     - 0
     - +5.8
     - 0
     - 0 router, 0 deck
     - as run 10
     - 48,637
   * - 13a
     - bed548c and changes
     - sign-off, not kept
     - not recorded
     - not recorded
     - not recorded
     - 0
     - 14,050 deck (M3 Rect Only)
     - 283.2 x 236.0, not recorded
     - not recorded
   * - 13b
     - bed548c and changes
     - GDS, not kept
     - -6.1, -8.8
     - not recorded
     - not recorded
     - 0
     - 0 router, deck not run
     - 283.2 x 236.0, not recorded
     - not recorded
   * - 13c
     - bed548c and changes
     - GDS, not kept
     - -14.0
     - -111.1
     - not recorded
     - 0
     - 0 router, deck not run
     - 283.2 x 236.0, not recorded
     - not recorded
   * - 13
     - bed548c
     - sign-off, SIGNOFF PASS
     - +0.05
     - 0
     - +5.5
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, not recorded
     - 48,381
   * - 14
     - bed548c and changes
     - GDS; sign-off cut off
     - +2.7
     - 0
     - +3.5
     - 0
     - 0 router, deck not run
     - 283.2 x 236.0, not recorded
     - not recorded
   * - 15
     - 0dd81b4
     - sign-off, SIGNOFF PASS
     - +8.8
     - 0
     - +6.7
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, not recorded
     - 48,068
   * - 16
     - a99cf79
     - sign-off, SIGNOFF PASS; flow gate failed
     - +11.7
     - 0
     - +6.6
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, not recorded
     - 48,030
   * - 17
     - a99cf79 and a setup margin
     - GDS, not kept
     - -2.5
     - -10.6
     - +3.8
     - 0
     - 0 router, deck not run
     - 283.2 x 236.0, not recorded
     - not recorded
   * - 18
     - 95ff3d4
     - sign-off, SIGNOFF PASS
     - +11.7
     - 0
     - +6.6
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, 61.7% sized, 63.0% placed, 63.8% routed
     - 48,030
   * - 19
     - 01223a3, release 1.1
     - sign-off from a clean clone, SIGNOFF PASS
     - +11.7
     - 0
     - +6.6
     - 0
     - 0 router, 0 deck
     - as run 18
     - 48,030
   * - 20
     - 01223a3, release 1.1
     - power and hold cell analysis of run 19's layout
     - +11.7
     - 0
     - +6.6
     - 0
     - as run 19
     - as run 18
     - 48,030
   * - 21
     - 18fcb77 and an RVT step
     - flavour stage on run 19's routed layout, not signed off
     - +9.6
     - 0
     - +6.7
     - 0 (run 19)
     - not run
     - as run 18
     - 48,030
   * - 22
     - 18fcb77 and delay cells
     - GDS, forms 22a and 22b, not kept
     - -4.1 to +5.0
     - not recorded
     - not recorded
     - 0
     - 0 router, deck not run
     - 283.2 x 236.0, not recorded
     - 48,481 to 48,665
   * - 23
     - 18fcb77 and the window clock head
     - sign-off of form 23b; electrical and record failed
     - +10.1
     - 0
     - +5.4
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, not recorded
     - 47,345
   * - 24
     - 18fcb77 and hold repair of missed ends
     - GDS, forms 24a to 24d
     - +13.9
     - 0
     - +7.4
     - 0
     - 0 router, deck not run
     - 283.2 x 236.0, not recorded
     - 45,764
   * - 25
     - c32d5b6
     - sign-off from a clean clone with --record, SIGNOFF PASS
     - +14.0
     - 0
     - +7.3
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, 63.5% routed
     - 45,764
   * - 26
     - db8d7a6, release 1.2
     - sign-off from a clean clone, release bars
     - +14.0
     - 0
     - +7.3
     - 0
     - 0 router, 0 deck
     - as run 25
     - 45,764
   * - 27
     - 00b5cc6
     - rebuilt layout, sign-off timing and electrical groups
     - +14.8
     - 0
     - +8.7
     - 0
     - 0 router, deck not run
     - not recorded
     - 46,509
   * - 28
     - 997913e
     - sign-off from a clean clone with --record, SIGNOFF PASS
     - +14.8
     - 0
     - +8.7
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, 63.6% routed
     - 46,509
   * - 31
     - 08edf4d
     - sign-off from a clean clone with the release bars, SIGNOFF PASS;
       not the release
     - +14.8
     - 0
     - +8.7
     - 0
     - 0 router, 0 deck
     - as run 28
     - 46,509
   * - 32a
     - 08edf4d and a tree stage change
     - GDS, sign-off timing and electrical groups, not kept
     - -9.9
     - -18.3
     - +10.5
     - 0
     - 0 router, deck not run
     - 283.2 x 236.0, not recorded
     - 45,810
   * - 32b
     - 0dbc2d8
     - sign-off, SIGNOFF FAIL, not kept
     - +9.3
     - 0
     - +8.4
     - 0
     - 59 router, 6 deck
     - 283.2 x 236.0, not recorded
     - 46,428
   * - 33
     - 9fe210a
     - sign-off in the project's tree with --record, SIGNOFF PASS
     - +13.5
     - 0
     - +8.3
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, 63.6% routed
     - 46,428
   * - 34
     - 7b0c092, release 1.3
     - sign-off from a clean clone, SIGNOFF PASS
     - +13.5
     - 0
     - +8.3
     - 0
     - 0 router, 0 deck
     - as run 33
     - 46,428
   * - 35
     - 1552595
     - sign-off, SIGNOFF FAIL (goals: die area; record)
     - +6.7
     - 0
     - +9.7
     - 0
     - 0 router, 0 deck
     - 287.1 x 239.2, sized from the netlist
     - 52,034
   * - 36
     - 1552595 and changes
     - clock tree, not kept
     - -33.0
     - -696.6
     - +1.6
     - not run
     - not run
     - as run 35
     - 43,633 synthesized
   * - 37
     - 6ebb004 on 1552595's RTL
     - final, not kept
     - -14.9
     - -181.3
     - +28.5
     - 0
     - 0 router
     - as run 35
     - 52,162
   * - 38
     - 47da530 to 455b7b7
     - sign-off in the project's tree with --record
     - +3.0
     - 0
     - +6.4
     - 0
     - 0 router, 0 deck
     - 283.2 x 236.0, 63.3% placed
     - 49,579
   * - 40
     - 04c1f04, release 1.4
     - sign-off from a clean clone, SIGNOFF PASS
     - +3.0
     - 0
     - +6.4
     - 0
     - 0 router, 0 deck
     - as run 38
     - 49,579
   * - 41a
     - before aed63b3, 123 clusters, old output budgets
     - final, not kept
     - -6.8
     - not recorded
     - +5.5
     - 0
     - 0 router
     - as run 38
     - 51,723 with 2,091 spares
   * - 41
     - aed63b3
     - sign-off in the project's tree with --record
     - +1.5
     - 0
     - +7.9
     - 0
     - 0 router
     - as run 38, 64.8% routed with spares
     - 51,901 with 1,768 spares
   * - 43
     - 283db7e, release 1.5
     - sign-off from a clean clone, SIGNOFF PASS
     - +1.5
     - 0
     - +7.9
     - 0
     - 0 router, 0 deck
     - as run 41
     - 51,901 with 1,768 spares
   * - 44
     - b2f9937, on run 41's layout
     - flavour stage alone on a copy with the routed repair's downsizing set back, not kept
     - +13.3 layout
     - not recorded
     - not recorded
     - not run
     - not run
     - as run 41
     - 51,901 with 1,768 spares, 1,834 SLVT
   * - 45a
     - before d4dcbe7, 19 spares
     - ECO final, not kept
     - -31.0 layout
     - not recorded
     - not recorded
     - 0
     - 0 router
     - as run 41
     - 51,901, 19 spares in use
   * - 45b
     - before d4dcbe7, 18 spares
     - ECO final, not kept
     - +5.0 layout
     - 0
     - not recorded
     - 0
     - 0 router
     - as run 41
     - 51,901, 18 spares in use
   * - 45c
     - before d4dcbe7, 19 spares
     - ECO final, not kept
     - +8.2 layout
     - 0
     - not recorded
     - 0
     - 0 router
     - as run 41
     - 51,901, 19 spares in use
   * - 45d
     - before d4dcbe7, 18 spares
     - ECO sign-off, SIGNOFF FAIL (electrical: slew)
     - +1.6
     - 0
     - +8.3
     - 0
     - 0 router, 0 deck
     - as run 41
     - 51,901, 18 spares in use
   * - 45e
     - before d4dcbe7, 21 spares
     - ECO electrical and slack, FAIL (slew)
     - +1.6
     - 0
     - +8.3
     - 0
     - 0 router
     - as run 41
     - 51,901, 21 spares in use
   * - 45f
     - d4dcbe7
     - ECO sign-off with --record, SIGNOFF PASS
     - +1.5
     - 0
     - +8.1
     - 0
     - 0 router, 0 deck
     - as run 41
     - 51,901, 22 spares in use
   * - 45
     - 6afd1a0
     - ECO sign-off with --record, SIGNOFF PASS
     - +1.5
     - 0
     - +7.8
     - 0
     - 0 router, 0 deck
     - as run 41
     - 51,901, 22 spares in use
   * - 47
     - 9d02f85, release 1.6
     - sign-off of both levels from a clean clone, SIGNOFF PASS twice
     - +1.5, +1.5
     - 0
     - +7.9, +7.8
     - 0
     - 0 router, 0 deck
     - as run 41
     - 51,901, 22 spares in use at ``ttu_eco``
   * - 48
     - cc14c4c, fcdbcf8
     - CI alone from clean clones, both levels through the views
     - not run
     - not run
     - not run
     - 0
     - 0 router
     - as run 41
     - 51,901, 22 spares in use at ``ttu_eco``
   * - 49
     - 867d5cf, release 1.7
     - sign-off of both levels from a clean clone, SIGNOFF PASS twice
     - +1.5, +1.5
     - 0
     - +7.9, +7.8
     - 0
     - 0 router, 0 deck
     - as run 41
     - 51,901, 22 spares in use at ``ttu_eco``
   * - 50
     - e872ebc
     - views of the repaired RTL with the scan output gates; layout-side
       sign-off checks with --only
     - +9.4
     - 0
     - +3.2
     - 0
     - 0 router
     - as run 41, 63.1% placed scan netlist (a miss), 65.0% routed
     - 51,498 with 1,768 spares
   * - 52
     - 6f05dc7
     - sign-off in the project's tree with --record, SIGNOFF PASS; own
       checks but the floorplan check pass
     - +9.4
     - 0
     - +3.2
     - 0
     - 0 router, 0 deck
     - as run 50
     - 51,498 with 1,768 spares
   * - 53
     - 21c1389, release 1.8
     - sign-off from a clean clone, SIGNOFF PASS; own checks but the
       floorplan check pass
     - +9.4
     - 0
     - +3.2
     - 0
     - 0 router, 0 deck
     - as run 50
     - 51,498 with 1,768 spares

2 Readings
==========

The figures of each row come from the stage named in it, so rows of
different stages do not compare directly.

====  =====================================================================
Run   Source of the figures
====  =====================================================================
01    placement with ideal clocks and the flow's constraints
02    global route with estimated wires and the flow's constraints
03    routed and extracted layout under the sign-off constraints, read one
      corner at a time
04    the sign-off command, whose TNS sums the missing setup endpoints of
      the func mode at SS and whose DRC counts the judged deck markers
05    the sign-off command as in run 04, utilization placed from the
      floorplan check
06    global route with estimated wires and the flow's constraints
07    the flow's final report, both corners in one session
08    OpenROAD on the flow's SPEF under the func constraints, one corner a
      session; TNS from the flow's final report
09    the sign-off command as in run 04
10    the sign-off command as in run 04; utilization sized and placed from
      the floorplan check, routed from the sign-off command
11    the flow's final report, one corner a session
12    the sign-off command with its release bars, as run 10
13a   the sign-off command's DRC deck
13b   the flow's final report, one corner a session
13c   the flow's final report, one corner a session
13    the sign-off command as in run 04
14    the flow's final report under the flow's constraints, one corner a
      session
15    the sign-off command as in run 04
16    the sign-off command as in run 04
17    the flow's final report under the flow's constraints, one corner a
      session
18    the sign-off command as in run 10
19    the sign-off command with its release bars, as run 10
20    the sign-off command's figures of run 19; hold cells by the own
      script on the sign-off command's parasitics
21    the flavour stage's own summary under the flow's constraints
22    the flow's final report, one corner a session; the range spans the
      forms of the record
23    the sign-off command as in run 04
24    the flow's final report of form 24d, one corner a session
25    the sign-off command as in run 10
26    the sign-off command with its release bars, as run 10
27    the sign-off command's slack and electrical groups
28    the sign-off command as in run 10
35    the sign-off command as in run 10
36    the clock tree stage's estimate from placement
37    the flow's final report in OpenROAD's timer, one corner a session
38    the sign-off command as in run 10, on the layout of the last pass
40    the sign-off command with its release bars, as run 10
48    CI's gate on the flow's final reports of both levels, without the
      sign-off command's timing
50    the sign-off command's slack and electrical groups, with the
      layout-side checks; utilization placed from the floorplan check and
      routed from the sign-off command
52    the sign-off command as in run 10
53    the sign-off command with its release bars, as run 10
====  =====================================================================

Run 01 ran on the tree of commit 6d25ecf with flow scripts that were not yet
committed; commit 0d2439e holds its fix. Runs 06 to 09 ran on the tree of
commit 861c069 with flow changes that commits 58d7c6f and d4baefa hold in
their final form, and run 11's stage was not committed. Forms 13a to 13c
of run 13 are described in its record and were not committed; run 14 ran on
the tree of commit bed548c with the changes that commit 8a0677a holds, and
run 17's margin was not committed. Runs 03 and 04 share one layout, and the
layout of run 05 also carries the scan chain-end ECO of commit
320254a. The cell counts are standard cells after the last stage, taps and
fill aside. The core is 283.176 x 235.980 um from run 03 on, as the
floorplan sizes it from the synthesized netlist of 33,823 cells. Runs 21 to
24 ran on the tree of commit 18fcb77 with flow changes that commits 4b1ceb9
and add6aa5 hold in their final form; the forms that were not kept were not
committed.

3 Pattern runs
==============

Every run of the stuck-at pattern generator that decided something is listed
below, with the final netlist it read, its test coverage over collapsed
faults, the pattern count and the outcome of the gate-level proof and fault
injection (``make patterns-check``).

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 12 10 48

   * - Run
     - Commit
     - Netlist
     - Test coverage
     - Patterns
     - Proof and injection
   * - 29
     - e849798
     - run 27
     - 74.36%
     - 1,197
     - every pattern passes; 52 of 500 injected detected faults missed,
       a defect of the fault model
   * - 30a
     - before c8451f2, single capture
     - run 27
     - 74.23%
     - 1,207
     - every pattern passes; every injected fault caught (500 detected and
       50 chain with seeds 1 and 2, 500 on shared-net pins)
   * - 30b
     - before c8451f2, read patterns
     - run 27
     - 76.40%
     - 1,234
     - every pattern passes with zeroed SRAMs, 23 of 27 read patterns fail
       without; every injected fault caught
   * - 30c
     - before c8451f2, write-read patterns
     - run 27
     - 81.54%
     - 1,355
     - every pattern passes; every injected fault caught
   * - 31
     - c8451f2, 08edf4d
     - run 27
     - 81.03%
     - 1,430
     - every pattern passes; every injected fault caught (500 detected
       and 50 chain, seed 1), in the clean-clone run of 08edf4d
   * - 33
     - 9fe210a
     - run 33
     - 80.75%
     - 1,408
     - every pattern passes; every injected fault caught (500 detected
       and 50 chain, seed 1)
   * - 34
     - 7b0c092
     - run 33
     - 80.75%
     - 1,408
     - equal to run 33's file; every pattern passes; every injected fault
       caught (500 detected and 50 chain, seed 1)
   * - 39
     - c2b4554, 41d5526
     - run 38
     - 97.60%, 98.06% with the bist class
     - 4,687
     - every pattern passes with SRAM words unknown; every injected fault
       caught (500 detected, 50 chain, 200 test logic, seed 1); 40 of 40
       bist faults caught in the BIST run; 9 of 9 mutants caught
   * - 40
     - 04c1f04
     - run 38
     - 97.60%, 98.06% with the bist class
     - 4,687
     - equal to run 39's file; every check of run 39 passes again
   * - 42
     - 0ed9baf
     - run 41
     - 97.71%, 98.12% with the bist class; 5,616 unused
     - 4,495
     - every pattern passes with SRAM words unknown; every injected fault
       caught (500 detected, 50 chain, 200 test logic, seed 1; spare
       faults never drawn); 40 of 40 bist faults caught; 9 of 9 mutants
       caught
   * - 43
     - 283db7e
     - run 41
     - 97.71%, 98.12% with the bist class; 5,616 unused
     - 4,495
     - equal to run 42's file; every check of run 42 passes again
   * - 46
     - 4b5610f
     - run 45
     - 97.34%, 98.04% with the bist class; 5,523 unused, 19 blocked by
       ``test_mode`` at the scan gates
     - 4,460
     - every pattern passes with SRAM words unknown; every injected fault
       caught (500 detected, 50 chain, 200 test logic and 54 of the spares
       in use, seed 1); 40 of 40 bist faults caught; 9 of 9 mutants caught
   * - 47
     - 9d02f85
     - runs 41 and 45
     - as runs 42 and 46
     - 4,495 and 4,460
     - equal to the files of runs 42 and 46; every check of both passes
       again
   * - 49
     - 867d5cf
     - runs 41 and 45
     - base as run 42; ECO 97.36%, 98.06% with the bist class
     - 4,495 and 4,455
     - base equal to run 42's file; the ECO's differs from run 46's, the
       generator giving either set from the same inputs; every pattern
       passes with SRAM words unknown; every injected fault caught (500
       detected, 50 chain, 200 test logic, 54 edit table); 40 of 40 bist
       faults caught; 9 of 9 mutants caught
   * - 51a
     - e872ebc, 160 select faults
     - run 50
     - 97.43%, 97.89% with the bist class
     - 4,539
     - not run; the bound of 98.0% missed
   * - 51
     - 6f05dc7
     - run 50
     - 97.64%, 98.11% with the bist class
     - 4,661
     - every pattern passes with SRAM words unknown; every injected fault
       caught (500 detected, 50 chain, 200 test logic, seed 1); 40 of 40
       bist faults caught; 9 of 9 mutants caught (run 52)

Runs 30a to 30c ran on uncommitted forms of the generator that commit
c8451f2 holds in its final form: the fault-model fix of run 30a, and the
read and write-read patterns of runs 30b and 30c, whose SAT step was then
bound by time and is bound by counts in that commit.
