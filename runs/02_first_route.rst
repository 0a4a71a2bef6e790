=========================================
Run 02: first global route, 140 overflows
=========================================

1 Result
========

The full design placed with WNS +8.6 ps at SS and ideal clocks. After the
clock tree (3,476 hold cells) the flow constraints gave -28.9 ps, and global
routing left 140 overflowing gcells with WNS -44.8 ps, so the flow stopped
before detailed routing. The congestion report lines are typical of the
whole set.

.. code-block:: text

   violation type: Horizontal congestion
       comment: capacity:25 usage:27 congestion:2
       bbox = (103.1700, 1.7100) - (103.7400, 2.2800) on Layer -
   violation type: Vertical congestion
       comment: capacity:35 usage:37 congestion:2
       bbox = (109.4400, 22.2300) - (110.0100, 22.8000) on Layer -

2 Cause
=======

Every overflow lay between x = 101 and 113 um and y = 0 and 26 um, at the
south mouth of lane 1's filter-double pair channel and in the 2.16 um die
margin beside it. The macros block M1 to M4, so past a macro row M2 and M4
run only in that margin, and the wires of the register-port and test pins
on the south edge share it with the channel's own logic, which holds the
executor's reads of both table pairs at about 45% of the channel's area.
The global router also held back 20% of M2 and 10% of M3, and 2,508 more
hold buffers arrived during repair at global route.

3 Fix
=====

The following run held back 5% of M2 and none of M3 and widened the die
margin to 4.32 um with the core unchanged (run 03). Higher placement density
limits were tried and rejected: a target density of 0.45 moved the overflow
to (155, 14) um and cost 33 ps of setup.

======================  =========  ===============
Figure                  Run 02     Run 03
======================  =========  ===============
Overflowing gcells      140        0
Cells after repair      52,608     54,596
Setup at global route   -44.8 ps   -63.4 ps
======================  =========  ===============

4 Not checked
=============

Detailed routing, extraction and the sign-off timing were not run here.
