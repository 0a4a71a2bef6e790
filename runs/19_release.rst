=================================
Run 19: release 1.1, SIGNOFF PASS
=================================

1 Result
========

Release 1.1 is commit 01223a3. A clean clone of it, with an empty build
folder and an empty home folder, ran ``make signoff
SIGNOFF_FLAGS=--release`` once: synthesis, every layout stage, the GDS
merge and the views in 431 seconds, then the sign-off command with its
release bars, then every own check, in 33 minutes 28 seconds in all. The layout is the
same, cell for cell and place for place, as that of run 18.

The first try, on commit 978c13e, also asked the sign-off command for
``--record``, which it refuses in a release run, so that run failed after
building the layout. The figures were then recorded in a run of their own
on that clean clone's layout, ``signoff run signoff/ttu.toml --record``,
which gave SIGNOFF PASS and wrote ``runs/signoff.csv``; commit 01223a3
adds that file and nothing else, and the release run compared its figures
with it.

.. code-block:: text

   SIGNOFF PASS ttu: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       20 of 20 items passed, 0 s
   signoff      PASS     1281 s
   skew_func    PASS       66 s
   skew_shift   PASS       68 s
   vt           PASS        5 s
   slew_func    PASS       75 s
   slew_shift   PASS       75 s
   scan_shift   PASS        3 s
   reset        PASS        0 s
   floorplan    PASS        4 s
   PASS: 9 checks

The lock check does not apply in a clone outside the project's own tree.
Run there on the release commit, ``signoff lock`` gives the lines below.

.. code-block:: text

   pass files: 0 of 9 locked files are missing or changed
   pass pending: 0 pending rows are not on the locked list
   LOCK PASS

2 Release 1.0 and 1.1
=====================

The table compares release 1.0 (runs 10 and 12) with release 1.1. Timing,
power and drop are the sign-off command's; skew, slew and the Vt mix the own
scripts'; clock buffers and hold cells are counted in the final layout, and
the times are those of each release run from a clean clone.

==============================================  ===================  ===================
Figure                                          Release 1.0          Release 1.1
==============================================  ===================  ===================
Drop VDD                                        11.60 mV, 1.66%      8.48 mV, 1.21%
Drop VSS                                        10.04 mV, 1.43%      8.07 mV, 1.15%
WNS func, SS (ps)                               +0.3                 +11.7
TNS func, SS (ps)                               0                    0
WNS shift, SS (ps)                              +210                 +223.8
TNS shift, SS (ps)                              0                    0
Worst hold func, FF (ps)                        +8.3                 +6.6
Worst hold shift, FF (ps)                       +5.8                 +6.6
Parser endpoints under 5 / 10 ps, func SS       155 / 409            0 / 0
Skew func, SS / FF (ps)                         37.1 / 29.4          46.1 / 35.0
Skew shift, SS / FF (ps)                        44.2 / 29.4          46.1 / 35.0
Clock-pin slew, TT (ps)                         25.2                 24.8
Clock buffers                                   535, 101.6 um2       535, 101.7 um2
Clock buffers x4 / x8 / x12 / x24               45 / 377 / 90 / 23   45 / 376 / 91 / 23
SLVT share                                      8.5% (4,151)         7.1% (3,414)
Hold cells                                      4,221, 349.9 um2     4,365, 363.0 um2
Cells                                           48,637               48,030
Power at the virus workload (mW)                239.15               238.77
Flow and views (s)                              344                  431
Sign-off command (s)                            980                  1281
Release run in all                              26 min 46 s          33 min 28 s
==============================================  ===================  ===================

The six regions that release 1.0 named are listed below with their drop and
the drop above the median of the eight bins around each, in mV. Each is now
within 1 mV of its neighbours, which clears it.

====  ==============  ===========  ===========  ===========  ===========
Rail  Place (um)      1.0 drop     1.0 above    1.1 drop     1.1 above
====  ==============  ===========  ===========  ===========  ===========
VDD   (107.5, 177.5)  11.6         3.69         7.42         0.57
VDD   (72.5, 37.5)    10.9         1.22         7.81         -0.27
VDD   (67.5, 222.5)   10.1         1.94         7.62         0.69
VSS   (157.5, 172.5)  10.0         3.64         5.65         0.03
VSS   (222.5, 7.5)    9.5          2.35         6.35         0.01
VSS   (147.5, 22.5)   8.8          1.75         5.38         -0.07
====  ==============  ===========  ===========  ===========  ===========

The next worst regions in the new maps are the following.

====  ==============  =======  =====  ==========================================
Rail  Place (um)      Drop     Above  What lies there
====  ==============  =======  =====  ==========================================
VDD   (67.5, 27.5)    8.48 mV  0.68   lane 1 ingress, leaf buffer BUFx8
VDD   (152.5, 22.5)   7.14 mV  1.34   lane 1 update logic, tree buffer BUFx12
VSS   (112.5, 237.5)  8.07 mV  1.91   clock gate root buffer BUFx24, north edge
VSS   (112.5, 2.5)    7.91 mV  1.07   clock gate root buffer BUFx24, south edge
VSS   (22.5, 237.5)   7.80 mV  1.66   clock gate root buffer BUFx24, north edge
====  ==============  =======  =====  ==========================================

Each of these root buffers drives a filter bank's clock gate from the mouth
of the channel beside the bank, at the die's north or south edge, where the
row-end straps do not reach; they were not moved.

3 Figures that moved the wrong way
==================================

Three figures are worse than in release 1.0, each for a stated cause.

- Skew, 46.1 ps against 37.1 ps at SS. Both ends are SRAM clock pins. The
  clock tree stage's SRAM balance step read the inputs of lane 0's second
  action bank at -2.7 ps and delayed its clock by 32.8 ps with one buffer,
  to 357.0 ps against 313.0 ps in release 1.0; it is now the latest pin.
- Hold cells, 4,365 against 4,221. The global route stage's hold repair
  added 1,007 hold buffers against 370, spread over every unit, after the
  tree stage moved its large buffers off the row ends; the repair stage's
  trim took 490 off the parser inputs (run 16).
- Worst hold in func at FF, +6.6 ps against +8.3 ps. It is a parser input:
  the trim keeps 7 ps of hold on each in the flow's reading, which sign-off
  reads 0.4 ps lower, and gives the setup margin back at SS.

4 Final netlist runs
====================

Memory BIST over all 20 SRAMs and the virus workload pass on the final
netlist, as do the nine other bench runs. The sign-off report's lines follow.

.. code-block:: text

   gatesim final/test=bist   pass  passes from seed1, seed2, seed3, ones
   gatesim final/test=virus  pass  passes from seed1, seed2, seed3, ones

5 Hand-off constraints
======================

``make views`` reads the handed-off ``ttu_func.sdc`` and ``ttu_shift.sdc``
back into the timer with the final netlist and its SPEF, one mode a
session, as it does the LEF and the Liberty models. Every object that the
files name is matched, and no endpoint is unconstrained; the counts are
below.

=====  ========  =======  ===========  ===========  ======  =============
Mode   Commands  Objects  Endpoints    Constrained  Unused  Unconstrained
=====  ========  =======  ===========  ===========  ======  =============
func   4,218     1,408    19,049       19,032       16      0
shift  4,212     1,405    26,896       26,879       16      0
=====  ========  =======  ===========  ===========  ======  =============

The 16 unused endpoints are the parser tag inputs that the netlist leaves
unconnected, and one more in each mode is the ``aclk_out`` clock output.
Two endpoints in each mode, behind ``rst_n`` and ``s_axi_aresetn``, are
bounded by their maximum delay alone.

6 Not checked
=============

Power, drop and every SRAM path rest on the SRAMs' typical-only views. The
timers were compared on shift hold at FF only. The DRC deck ran on 150 of
the die's 750 windows, as the sign-off command draws them.
