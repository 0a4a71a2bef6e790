=================================
Run 26: release 1.2, SIGNOFF PASS
=================================

1 Result
========

Release 1.2 is commit db8d7a6. A clean clone of it, with an empty build
folder and an empty home folder, ran ``make signoff SIGNOFF_FLAGS=--release``
once: synthesis, every layout stage, the GDS merge and the views in 411
seconds, then the sign-off command with its release bars, then every own
check, in 41 minutes 17 seconds in all. The final DEF equals run 25's byte
for byte, and the record check compared every figure with it. The own
checks now include the typical-workload power, 328 seconds of the run.

.. code-block:: text

   SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   signoff      PASS     1382 s
   skew_func    PASS       90 s
   skew_shift   PASS       79 s
   vt           PASS        4 s
   slew_func    PASS       89 s
   slew_shift   PASS       86 s
   scan_shift   PASS        4 s
   reset        PASS        0 s
   floorplan    PASS        4 s
   power_typ    PASS      328 s
   PASS: 10 checks

The lock check does not apply in a clone outside the project's own tree.
Run there on the release commit, ``signoff lock`` gives the lines below.

.. code-block:: text

   pass files: 0 of 9 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

The sign-off command's bench on the final netlist gave, among its 22
items:

.. code-block:: text

   final/test=virus        pass   passes from seed1, seed2, seed3, ones
   final/test=bist         pass   passes from seed1, seed2, seed3, ones

2 What changed
==============

The RTL, the outline, the pins, the macro placement and the grid are those
of release 1.1. The layout flow changed in four places (runs 21 to 24):

1. The flavour stage takes LVT cells to RVT on the routed layout where 20
   ps of setup slack stays, checks each mode at SS and FF, and puts back
   any swapped cell at a pin over its slew or load limit.
2. Hold repair may use the kit's LVT delay cells, pads only the ends that
   miss, and leaves the parser inputs to a second pass with buffers; the
   global route stage leaves them to the routed repair.
3. The buffer above the window registers' clock leaves hangs one level
   higher in the tree, which brings them to the mean arrival.
4. The routed repair keeps 12 ps of setup margin, pads hold to 7 ps and
   repairs slew after its hold repair.

3 Release 1.1 and 1.2
=====================

The table compares release 1.1 (run 19) with release 1.2. Timing, the
virus power and drop are the sign-off command's; the breakdown and the
typical workload are ``make power-breakdown`` and ``make power-typical``
(run 20's method) on the sign-off command's parasitics; skew, slew and the
Vt mix are the own scripts'; cells, hold cells and clock buffers are
counted in the final layout; the times are those of each release run from
a clean clone.

==============================================  ===================  ===================
Figure                                          Release 1.1          Release 1.2
==============================================  ===================  ===================
Power, virus, TT (mW)                           238.77               237.13
SRAMs, estimate and Liberty (mW)                198.92               198.90
Logic without the SRAMs (mW)                    39.84                38.23
Clock network: tree, gates, wires (mW)          8.13                 8.08
Clock network: register clock pins (mW)         12.98                12.68
Hold cells (mW)                                 1.65                 1.09
Leakage, TT, all (mW)                           2.675                2.638
Power, traffic test, TT, timer (mW)             72.22                70.70
Power, traffic test, with SRAM estimate (mW)    204.22               202.70
Standard-cell leakage, TT (uW)                  97.4                 59.8
Standard-cell leakage, SS 100 C (uW)            796.0                454.6
Standard cells                                  48,030               45,764
Cell area (um2)                                 6,472.0              6,258.3
Hold cells                                      4,365                2,272
Hold cell area (um2)                            363.0                200.0
Clock buffers                                   535 (101.7 um2)      534 (101.4 um2)
Clock buffers BUFx4 / x8 / x12 / x24            45 / 376 / 91 / 23   44 / 378 / 89 / 23
RVT / LVT / SLVT share                          0 / 92.9 / 7.1%      64.4 / 28.5 / 7.1%
WNS func, SS (ps)                               +11.7                +14.0
Ends under 5 / 10 / 15 ps, func SS              0 / 0 / 64           0 / 0 / 1
TNS func and shift, SS (ps)                     0, 0                 0, 0
WNS shift, SS (ps)                              +223.8               +140.0
Worst hold func, FF (ps)                        +6.6                 +7.4
Worst hold shift, FF (ps)                       +6.6                 +7.3
Skew func and shift, SS / FF (ps)               46.1 / 35.0          52.7 / 33.5
Port register skew (ps)                         24.2                 29.8
Clock-pin slew, TT (ps)                         24.8                 24.4
Drop VDD                                        8.48 mV, 1.21%       8.48 mV, 1.21%
Drop VSS                                        8.07 mV, 1.15%       8.29 mV, 1.18%
Build and views (s)                             431                  411
Sign-off command (s)                            1,281                1,382
Whole release run                               33 min 28 s          41 min 17 s
==============================================  ===================  ===================

The hold cells by the endpoint they pad, in cells and um2, on each
release's final layout (``make hold-cells``):

=================  ===============  ===============
Class              Release 1.1      Release 1.2
=================  ===============  ===============
Parser inputs      2,639 / 218.32   1,705 / 157.25
Scan SI links      247 / 20.40      93 / 6.46
Scan inputs        73 / 8.81        32 / 2.77
SRAM pins          28 / 2.13        60 / 4.78
Register port      1 / 0.10         1 / 0.06
Other D pins       371 / 29.67      95 / 6.20
Other              897 / 74.47      273 / 21.40
Fan-out            109 / 9.05       13 / 1.08
Total              4,365 / 362.95   2,272 / 199.99
=================  ===============  ===============

The clock network draws 20.76 mW of release 1.2's 38.23 mW of logic power
at the virus workload: 12.68 mW in the register clock pins and 8.08 mW in
the tree's buffers, gates and wires. No buffer size was set on purpose:
the tree builder and the repairs chose them, as in release 1.1.

By inserting stage the cells that remain are 3,189, 972 and 204 (clock
tree, global route, routed repair) in release 1.1, and 1,648, 74 and 550 in
release 1.2.

4 Against the aims
==================

Hold cells fell by 47.9% and their area by 44.9%, against an aim of a
quarter. Standard-cell leakage at SS fell by 42.9%, against an aim of a
third. The SRAMs' 2,578 uW of leakage is that of their one typical view and
did not change, so all leakage together fell from 3,374.0 to 3,032.6 uW at
SS. The cells that keep SLVT are named by class in the flavour stage's
summary: 1,765 on paths between lane update registers, 512 from SRAM reads
into clock gate enables and 432 from SRAM reads into SRAM inputs lead its
list. The parser inputs keep none, against 160 in release 1.1, since their
padding is a buffer shorter.

The downsizing step of the routed repair took its changes back in this
layout (run 24); the cell area fell by the hold cells alone.

5 Worse than release 1.1, with cause
====================================

- Skew at SS, 52.7 against 46.1 ps, and the port register skew, 29.8
  against 24.2 ps: the window registers now arrive one buffer earlier and
  are the earliest clock pins at SS (304.8 ps), where the latest stays a
  lane update register (357.5 ps). At FF the skew fell to 33.5 ps.
- Shift setup at SS, +140.0 against +223.8 ps: the flavour stage spends
  the slack of the shift paths above its 20 ps margin.
- VSS drop, 8.29 against 8.07 mV: the worst bin is still the one at the
  clock root buffer of lane 0's filter bank b gate at the north channel
  mouth, now 2.17 mV above its neighbours against 1.91 mV; the buffer did
  not move, and the cause in its neighbourhood was not traced. The same
  region at the other north mouth rose from 7.80 to 7.98 mV, and the two
  south mouths fell, to 7.58 and 7.82 mV.

6 Not checked
=============

The clock network was measured but not changed beyond the window head:
leaf buffer sizes, clock gate placement and the root buffers at the channel
mouths were not tried. The typical workload ran one seed at TT. The power
of glitches is not counted. Power, drop and every path through an SRAM
rest on the SRAMs' typical-only views and the specification's read powers.
