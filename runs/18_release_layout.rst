=======================================================
Run 18: scan output buffers held, layout of release 1.1
=======================================================

1 Result
========

Run 18 is commit 95ff3d4: run 16's flow with the scan output buffers and
their port nets held as chosen through the repair stage's setup and hold
repairs, and without run 17's margin. ``make signoff`` rebuilt the layout
from the repair stage on and gave SIGNOFF PASS with 29 checks passed and
every own check passing; the landing gate on the flow's reports passes. Its
layout is that of release 1.1.

.. code-block:: text

   SIGNOFF PASS ttu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   signoff      PASS     1214 s
   PASS: 9 checks
   worst setup slack slow 8.5
   worst hold slack fast 3.5

2 Cause and fix
===============

The repair stage chooses a BUFx3 of the low-threshold set as each scan
output's port buffer. Its setup repair then resized some of them down to
BUFx2 and BUFx4 of the regular set (runs 16 and 17), since the flow's timer,
with both corners loaded, read slack to spare on them that its final report,
one corner a session, did not. The repair stage now marks the 16 buffers
and their port nets as not to be touched until its hold repair is done; all
16 stay BUFx3 of the low-threshold set, and the final report reads the scan
outputs at +8.5 ps of setup at SS and +3.5 ps of hold at FF. The sign-off
command reads them with more than 11.7 and 22.9 ps.

3 Figures
=========

The table compares run 16 and run 18, from the sign-off command and the
own scripts, and the flow's final report in its last row.

=============================================  ================  ================
Figure                                         Run 16            Run 18
=============================================  ================  ================
Setup func, SS (ps)                            +11.7             +11.7
Worst path, func, SS                           prs0_window[161]  prs0_window[161]
Parser endpoints under 5 / 10 ps, SS           0 / 0             0 / 0
Setup shift, SS (ps)                           +223.8            +223.8
Hold func, FF (ps)                             +6.6              +6.6
Hold shift, FF (ps)                            +6.6              +6.6
Skew func and shift, SS / FF (ps)              46.1 / 34.9       46.1 / 35.0
Clock-pin slew, TT (ps)                        24.8              24.8
SLVT share                                     7.1% (3,400)      7.1% (3,414)
Hold cells                                     4,365             4,365
Cells                                          48,030            48,030
Power at the virus workload (mW)               238.77            238.77
Flow's final report, setup SS (ps)             -0.1              +8.5
=============================================  ================  ================

The static drop is 8.48 mV (1.21%) on VDD and 8.07 mV (1.15%) on VSS, and
each of release 1.0's six regions lies within 0.7 mV of the bins around it,
as in run 13. The release record compares every figure with release 1.0.

4 Not checked
=============

The scan outputs' buffers are held by name of their port; a scan output
without a buffer would not be held, and none exists.
