=========================================
Run 17: setup margin in repairs, not kept
=========================================

1 Result
========

Run 17 took commit a99cf79 and gave the repair stage's setup and hold
repairs a setup margin of 3 ps, on the reading that run 16's scan output
had lost 1.5 ps to the extraction of its rerouted nets. The flow's final
report then read five scan outputs short at SS, worst -2.5 ps, with a TNS
of -10.6 ps, against -0.1 ps in run 16. The landing gate failed, the
sign-off command's run on the layout was stopped, and the change was not
kept.

.. code-block:: text

   worst setup slack slow -2.5
   FAIL: negative setup slack at slow not listed in signoff/pending

2 Cause
=======

The worst path, ``L1.u_edit.edit_hit`` to ``scan_out[0]``, ran through a
BUFx2 of the regular set as port buffer, 34.1 ps, where the repair stage
puts a BUFx3 of the low-threshold set. The repairs had resized the scan
output buffers: run 15's layout kept all 16 as chosen, run 16's held six
BUFx2 and four BUFx4 of the regular set, and run 17's three BUFx2 and two
BUFx4. The setup repair resizes down and across the threshold sets where it
reads slack to spare, and the flow's timer reads the scan outputs
differently in the repair session, with both corners loaded, than in the
final report, with one: the repair stage read +4.5 ps after its repairs.
Extraction had no part in it, so the margin was the wrong fix.

The flow's timer counts an output's budget from another reference pin than
the sign-off command does. The sign-off command reads every scan output
with more than 11.7 ps of setup at SS in func and 22.9 ps of hold at FF,
where the flow reads them at -2.5 ps and +3.5 ps.

3 Fix
=====

Run 18 drops the margin and holds the scan output buffers and their port
nets as chosen through the setup and hold repairs.

4 Figures
=========

The table compares runs 16 and 17 in the flow's final report, under the
flow's constraints.

=========================================  ======  ======
Figure                                     Run 16  Run 17
=========================================  ======  ======
Worst setup, SS (ps)                       -0.1    -2.5
Setup TNS, SS (ps)                         -0.1    -10.6
Worst hold, FF (ps)                        +3.5    +3.8
Scan output buffers resized                10      5
=========================================  ======  ======

5 Not checked
=============

The sign-off command did not finish on this layout.
